VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 5 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 9000 * )
      NEW M3 ( 9000 1000 ) ( * 6000 )
      NEW M2 ( 9000 1000 ) VIA23 ;
    - b\[0\] ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 2000 2000 ) ( 12000 * ) ;
    - c ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M3 ( 4000 1000 ) ( * 8000 ) ;
    - d ( u4 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 3000 3000 ) ( 6000 * ) VIA23 ( * 5000 ) ;
    - clk ( PIN clk ) ( u1 CLK ) + USE CLOCK
      + ROUTED M4 ( 0 0 ) ( 5000 * ) ;
END NETS
END DESIGN
