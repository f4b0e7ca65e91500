Windowren-HZF ports and registers
=================================

Windowren-HZF takes draw chunks on its west edge and sends routed chunks east to the draw router against credits. Each
of the four graphics dies feeds its depth bounds over its own link, and an AXI4-Lite slave holds the registers. Every
port is sampled and launched on the rising edge of its clock unless stated otherwise, and every control port is active
high unless its name ends in ``_n``. The function behind the ports is given in the specification (Windowren-HZF
specification).

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Width
     - Dir
     - Clock
     - Description
   * - core_clk
     - 1
     - in
     - 
     - core clock, 888.8 ps
   * - core_rst_n
     - 1
     - in
     - asynchronous
     - core reset, active low, synchronized inside
   * - chunk_in_valid
     - 1
     - in
     - core_clk
     - a chunk is offered
   * - chunk_in_ready
     - 1
     - out
     - core_clk
     - the filter takes the offered chunk at this edge
   * - chunk_in_data
     - 120
     - in
     - core_clk
     - chunk, see Chunk format
   * - route_out_valid
     - 1
     - out
     - core_clk
     - one-cycle pulse for each routed chunk
   * - route_out_data
     - 128
     - out
     - core_clk
     - routed chunk, valid while route_out_valid is high
   * - route_out_credit
     - 1
     - in
     - core_clk
     - one credit for each cycle in which it is high
   * - route_out_up
     - 1
     - out
     - core_clk
     - the output side is out of reset and counts credits
   * - axi_clk
     - 1
     - in
     - 
     - register clock, core_clk divided by two, rising edges aligned
   * - axi_rst_n
     - 1
     - in
     - asynchronous
     - register slave reset, active low, synchronized inside
   * - s_axi_awaddr
     - 12
     - in
     - axi_clk
     - write address (byte address, word aligned)
   * - s_axi_awvalid
     - 1
     - in
     - axi_clk
     - write address valid
   * - s_axi_awready
     - 1
     - out
     - axi_clk
     - write address ready
   * - s_axi_wdata
     - 32
     - in
     - axi_clk
     - write data
   * - s_axi_wstrb
     - 4
     - in
     - axi_clk
     - byte strobes
   * - s_axi_wvalid
     - 1
     - in
     - axi_clk
     - write data valid
   * - s_axi_wready
     - 1
     - out
     - axi_clk
     - write data ready
   * - s_axi_bresp
     - 2
     - out
     - axi_clk
     - write response, OKAY (00) or SLVERR (10)
   * - s_axi_bvalid
     - 1
     - out
     - axi_clk
     - write response valid
   * - s_axi_bready
     - 1
     - in
     - axi_clk
     - write response ready
   * - s_axi_araddr
     - 12
     - in
     - axi_clk
     - read address (byte address, word aligned)
   * - s_axi_arvalid
     - 1
     - in
     - axi_clk
     - read address valid
   * - s_axi_arready
     - 1
     - out
     - axi_clk
     - read address ready
   * - s_axi_rdata
     - 32
     - out
     - axi_clk
     - read data, 0 with SLVERR
   * - s_axi_rresp
     - 2
     - out
     - axi_clk
     - read response, OKAY (00) or SLVERR (10)
   * - s_axi_rvalid
     - 1
     - out
     - axi_clk
     - read data valid
   * - s_axi_rready
     - 1
     - in
     - axi_clk
     - read data ready
   * - linkN_clk
     - 1
     - in
     - 
     - clock of die N's link, 1000 ps, asynchronous
   * - linkN_rst_n
     - 1
     - in
     - asynchronous
     - reset of die N's link, active low, synchronized inside
   * - linkN_valid
     - 1
     - in
     - linkN_clk
     - a message is offered
   * - linkN_ready
     - 1
     - out
     - linkN_clk
     - the filter takes the offered message at this edge
   * - linkN_data
     - 48
     - in
     - linkN_clk
     - message, see Link messages
   * - scan_clk
     - 1
     - in
     - 
     - tester clock, 2500 ps, used in shift and capture
   * - test_mode
     - 1
     - in
     - static
     - selects scan_clk and bypasses the reset synchronizers
   * - scan_en
     - 1
     - in
     - scan_clk
     - shift enable, see the scan section of the specification
   * - scan_in
     - 38
     - in
     - scan_clk
     - chain inputs, group B bits on the falling edge
   * - scan_out
     - 38
     - out
     - scan_clk
     - chain outputs, group B bits on the falling edge

N is 0 to 3 and every link has its own flat set of ports (``link0_clk`` to ``link3_data``). Scan bit 8p+i belongs to
chain i of partition p and bit 32+j to top chain j. Group B is partitions 1 and 3 (bits 8 to 15 and 24 to 31) and top
chains 3 to 5 (bits 35 to 37).

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Width
     - Dir
     - Clock
     - Description
   * - core_clk
     - 1
     - in
     - 
     - core clock of the partition's stagger group
   * - core_rst_n
     - 1
     - in
     - core_clk
     - core reset, active low, already synchronized by the top
   * - link_clk
     - 1
     - in
     - 
     - the die's link clock
   * - link_rst_n
     - 1
     - in
     - asynchronous
     - the die's link reset straight from the top port, synchronized inside
   * - link_valid
     - 1
     - in
     - link_clk
     - a message taken by the top's port register is written into the FIFO at this edge
   * - link_ready
     - 1
     - out
     - link_clk
     - look-ahead ready, registered by the top into linkN_ready, see Links
   * - link_data
     - 48
     - in
     - link_clk
     - message, from the top's port register
   * - req_valid
     - 1
     - in
     - core_clk
     - test requested for this die
   * - req_window
     - 1
     - in
     - core_clk
     - 1 for the window test, 0 for the region test
   * - req_tile_x_min
     - 7
     - in
     - core_clk
     - first tile column of the chunk
   * - req_tile_x_max
     - 7
     - in
     - core_clk
     - last tile column
   * - req_tile_y_min
     - 6
     - in
     - core_clk
     - first tile row
   * - req_tile_y_max
     - 6
     - in
     - core_clk
     - last tile row
   * - req_z_near
     - 15
     - in
     - core_clk
     - nearest depth of the chunk
   * - req_clear_number
     - 8
     - in
     - core_clk
     - the chunk's clear number
   * - rsp_hidden
     - 1
     - out
     - core_clk
     - registered verdict, 6 cycles after the request
   * - cfg_die
     - 2
     - in
     - static
     - die index, tied to p for u_partp
   * - cfg_reverse_z
     - 1
     - in
     - core_clk
     - applied depth direction
   * - cfg_block_shift
     - 2
     - in
     - core_clk
     - applied checker size
   * - cfg_die_map
     - 8
     - in
     - core_clk
     - applied die for each checker phase
   * - cfg_invalidate
     - 1
     - in
     - core_clk
     - one-cycle pulse at the edge that applies a new configuration
   * - sts_store_valid
     - 1
     - out
     - core_clk
     - the store-valid flag
   * - sts_sweep_busy
     - 1
     - out
     - core_clk
     - at least one of the eight sweeps runs
   * - sts_link_error
     - 1
     - out
     - core_clk
     - one-cycle pulse for each dropped message
   * - test_mode
     - 1
     - in
     - static
     - bypasses the reset synchronizers
   * - scan_en
     - 1
     - in
     - core_clk
     - shift enable, also holds off the macro enables
   * - scan_in
     - 8
     - in
     - core_clk
     - chain inputs
   * - scan_out
     - 8
     - out
     - core_clk
     - chain outputs, tied low in RTL and driven once the chains are stitched

The top raises ``req_valid`` for a die when the chunk is valid, the ownership is known, the die is in the route mask, the
filter is enabled, the die's bit of CTRL.die_bypass read at decode is clear (from release 1.2), the bounds are not
reversed and one of the two tests fits. ``req_window`` is 1 when the window test fits. The request is
launched by the top's edge-1 register at edge n and captured by the partition at edge n + 1. ``rsp_hidden`` is launched
by the partition's edge-7 register at edge n + 6, exactly six core cycles later, and captured by the top's gather register
at edge n + 7. It is 1 only when ``req_valid`` was 1, both store-valid samples were set, ``req_clear_number`` equalled the
die's applied clear number at edge n + 1, no clear was applied after that edge and the die is hidden.

The ``cfg_`` ports change only at the edge at which ``cfg_invalidate`` is high, and the top drains every request out of
the partitions before that edge.

Chunk format
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - x_min
     - first pixel column, 0 to 4095
   * - 23:12
     - x_max
     - last pixel column
   * - 34:24
     - y_min
     - first pixel row, 0 to 2047
   * - 45:35
     - y_max
     - last pixel row
   * - 60:46
     - z_near
     - nearest depth
   * - 68:61
     - clear_number
     - number of the last depth clear issued before the chunk, modulo 256, passed through unchanged
   * - 119:69
     - tag
     - passed through unchanged

Routed chunk format
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 119:0
     - chunk
     - the chunk as received
   * - 123:120
     - route mask
     - bit d is set when die d keeps the chunk after filtering
   * - 127:124
     - removed
     - bit d is set when the filter removed die d

The route mask is the ownership mask with the removed dies cleared, and a chunk whose route mask would be empty is
dropped and never leaves. The first of these rules that applies to a chunk decides its fields:

1. A chunk with reversed bounds leaves with route mask 1111 and removed 0000.
2. While the ownership is unknown (STATUS.checker_written as applied by the core is 0), every chunk leaves with route
   mask 1111 and removed 0000, whatever filter_enable and die_bypass hold.
3. With the filter disabled the route mask is the ownership mask and removed is 0000.
4. For each die d whose bit of CTRL.die_bypass applies to the chunk, removed bit d is 0, and route mask bit d is set
   exactly when die d owns a region under the chunk.
5. For every other die, the tests decide as described in the specification (Depth tests).

Chunks leave in the order in which they were taken.

Link messages
-------------

The kind is in bits 47:46.

.. list-table::
   :header-rows: 1

   * - Kind
     - Message
     - Bits 45:30
     - Bits 29:15
     - Bits 14:0
   * - 00
     - tile update
     - tile x [45:39], tile y [38:33], zero [32:30]
     - zmin
     - zmax
   * - 01
     - region update
     - region x [45:41], region y [40:37], zero [36:30]
     - zmin
     - zmax
   * - 10
     - clear
     - zero
     - zero
     - zero [14:8], clear number [7:0]
   * - 11
     - reserved
     - 
     - 
     - 

Bits marked zero are ignored whatever their value. A tile update or region update for a tile or region that the die does
not own under the applied configuration, and any message of the reserved kind, is dropped and sets the die's bit in
ERROR. While the ownership is unknown the same messages are dropped without setting ERROR, because no map is known to
judge them by. Messages of one link take effect in the order in which they were sent, and within an epoch a die sends
only bounds that move nearer.

Clear numbers
~~~~~~~~~~~~~

The front end numbers its depth clears modulo 256 and writes the number of the last clear that it issued into every
chunk (clear_number). Each die sends the same number in its clear message. A partition keeps the number of the last clear
that it has applied, and removes a die from a chunk's route mask only when the chunk's clear number equals it. Chunks and
clears travel by different paths, so a chunk of a new frame can reach the filter before the die's clear has arrived, or
while the clear waits for an earlier sweep. Such a chunk is then kept for that die instead of being tested against the
bounds of the frame before. The chunks that reach the filter and a die's applied clear must never be 256 or more clears
apart, so that two live numbers never match by wrapping. A die that clears its depth buffer on its own sends the number that it has
already applied, and its chunks are then tested under the epoch rules alone.

Registers
---------

The register slave is AXI4-Lite with a 12-bit byte address and 32-bit data. Registers are word aligned, and an address whose
bits 1:0 are not zero is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x00000000
     - [0] filter_enable, [1] reverse_z, [7:4] die_bypass of die 3 to 0 (from release 1.2)
   * - 0x004
     - CHECKER
     - RW
     - 0x0000E400
     - [1:0] block_shift, [15:8] die_map
   * - 0x008
     - STATUS
     - RO
     - 0x00000000, 0x00000C00 from release 2.2
     - [3:0] store_valid of die 3 to 0, [7:4] sweep_busy of die 3 to 0, [8] apply_pending, [9] checker_written,
       [10] idle and [11] idle_present (from release 2.2)
   * - 0x00C
     - ERROR
     - W1C
     - 0x00000000
     - [3:0] link error of die 3 to 0, [4] credit overflow, all sticky
   * - 0x010
     - COUNTER_CLEAR
     - WO
     - 
     - [0] write 1 to clear every counter, reads as 0
   * - 0x020 + 8d
     - KEPT_d
     - RO
     - 0x00000000
     - chunks that left with die d in the route mask, 32 bits, wrapping
   * - 0x024 + 8d
     - DROPPED_d
     - RO
     - 0x00000000
     - chunks from whose route mask die d was removed, 32 bits, wrapping

d is 0 to 3, so the counters lie at 0x020 to 0x03C. Unused bits read 0 and writes to them are ignored.

* Every other address answers SLVERR on a read or a write, and a read with SLVERR returns 0.
* Every register write loads its register at the rising edge of axi_clk at which s_axi_bvalid rises (edge W), one axi
  edge after the later of the address and data handshakes. When the write sets apply_pending, chunk_in_ready is low
  from the core edge after W.
* A write to STATUS, KEPT_d or DROPPED_d answers SLVERR and changes nothing.
* A write updates only the bytes whose strobes are set. A write with no strobe set to CTRL, CHECKER, ERROR or
  COUNTER_CLEAR answers OKAY and changes nothing.
* A CHECKER write whose resulting die_map is not a permutation of 0 to 3 answers SLVERR and keeps the whole old value.
* A write to ERROR clears each bit that is written with 1 in a strobed byte.
* A write to COUNTER_CLEAR clears all eight counters when byte 0 is strobed and wdata[0] is 1. The counters clear at
  the two core edges after edge W.
* KEPT_d and DROPPED_d count in the core domain at edge 9. A dropped chunk counts in DROPPED_d for each removed die and
  in no KEPT_d.
* STATUS shows the partitions' flags directly. apply_pending is set while CHECKER, checker_written or CTRL.reverse_z
  differs from the configuration that the core has applied.
* STATUS.idle is 1 when no chunk is inside the filter: none in the input register, the decode and descriptor
  registers, the descriptor delay lines, the gather register or the output queue, and no queue read in flight. A chunk
  in the output register has already been sent and does not count.
* STATUS.idle lags the other flags by two core cycles. A read's data is loaded at the axi edge that follows the edge at
  which its address is taken (s_axi_arvalid and s_axi_arready both high), two core cycles later. The other flags show
  the core cycle that ends at that load edge, while idle shows the core cycle that ends at the address edge.
* STATUS.idle follows the core and has no reset of its own, so an AXI reset does not change it. A core reset empties
  the filter at the third core edge at which core_rst_n is seen low, and every read whose address is taken at the
  fourth such edge or later reads idle 1 (the second in the test modes). From power-up idle is unknown until then.
  After a core reset alone CHECKER stays written, so STATUS reads 0x00000E00 until a die's clear sets its sweep_busy
  bit, as each die's first clear after the reset does before any chunk is taken.
* STATUS.idle_present reads 1 on every STATUS read from release 2.2 on, so software can tell whether idle exists before
  it polls it. Releases 1.2 and 2.1 read 0 in bits 10 and 11.
* checker_written is 0 after an AXI reset and is set by a CHECKER write that answers OKAY with byte 0 or byte 1 strobed.
  Until the core has applied it, the ownership is unknown. The filter then routes every chunk to all four dies without a
  test and sets no link error bit, because the reset value of CHECKER need not match the dies' checkerboard.
* filter_enable and die_bypass take effect at once for the chunks that are decoded after the write. reverse_z,
  block_shift, die_map and checker_written take effect through the apply sequence under Configuration changes.
* A chunk is decoded in the core cycle that follows the edge at which it was taken. A chunk taken at a CTRL write's
  edge W or later is therefore filtered under the new filter_enable and die_bypass, and a chunk taken at any earlier
  edge under the old ones. That includes the chunks decoded in the write's own axi_clk cycle, which ends at W, and the
  chunk taken at the core edge in its middle.
* For every chunk to which die_bypass[d] applies (taken at W or later, until a write that clears the bit), the top
  sends partition d no test request, so die d is not removed from it. Die d's tile store, link and clears are handled
  as before. KEPT_d and DROPPED_d follow the route mask and removed bits, so each such chunk that die d owns counts in
  KEPT_d and is not dropped. A chunk taken before W is still filtered under the old bits and can be removed from die
  d and dropped after CTRL already reads the new value.

Handshakes
----------

Chunk intake
~~~~~~~~~~~~

A chunk is taken at a rising edge of core_clk at which chunk_in_valid and chunk_in_ready are both high. chunk_in_ready
does not depend on chunk_in_valid, and the source may raise and drop chunk_in_valid at any edge. chunk_in_ready is low
while the core is in reset, while a configuration change is pending, and whenever the output queue lacks room for every
chunk already in flight plus one more. A chunk whose route mask ends empty still counts as in flight until it is dropped.
Without credits the filter therefore holds at most 128 routed chunks. With credits and room the intake takes one chunk
per core cycle without a gap.

Routed chunks and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

route_out_valid is a one-cycle pulse for each routed chunk and route_out_data is valid in that cycle. There is no ready.
The filter sends a chunk only while it holds a credit, and each chunk sent uses one.

The credit counter has 8 bits and is 0 after core reset. Every cycle in which route_out_credit is high adds one credit,
and pulses may come in consecutive cycles. route_out_credit is registered at the port. A pulse sampled at edge e can
launch a chunk from edge e + 2 on through the bypass, and from e + 3 on out of the queue. A pulse sampled at edge e and
a chunk launched at e + 1 through the bypass, or at e + 2 out of the queue, both apply, so the count is unchanged, at 255
as well. Any other pulse that would take the count past 255 is dropped and sets ERROR[4].

A chunk taken at edge n with the queue empty, and a credit held or a pulse sampled by edge n + 7, is launched on
route_out_data at edge n + 9 and sampled by the router at edge n + 10. This is the latency of 9 core cycles. Otherwise the chunk waits in the queue, which is read
in order as credits arrive.

route_out_up is low while the output side is in reset and rises one cycle after it leaves reset. When the router sees it
rise, it announces its free buffers by credit pulses. Credit pulses sent while route_out_up is low may be lost, so the
router sends none then. The router must not be reset alone while route_out_up is high, because the filter would keep
credits for buffers that the router then counts as free.

Links
~~~~~

A message is taken at a rising edge of linkN_clk at which linkN_valid and linkN_ready are both high. linkN_ready does not
depend on linkN_valid, and the source may raise and drop linkN_valid at any edge. Both are registered at the top, beside the port: a register on linkN_clk drives linkN_ready, and a
port register holds the message that was taken and writes it into the die's 16-entry FIFO at the next edge. The
partition's link_ready, registered by the top at the next edge, lets the top take a message at the edge after that. It is
low when the link side of the FIFO will be in reset in the next cycle, and when the FIFO would not have room for one more message after the ones
already taken, the one in the port register and one that may be taken at the coming edge. linkN_ready is therefore low
while the link side of the FIFO is in reset and while fewer than three FIFO entries are free, as the link side counts
them. Otherwise the link takes one message per link cycle. A clear that waits for a running sweep waits in the update
stage's decode register, the next message in the message register behind it, and every later one in the FIFO. The
link therefore takes up to 18 messages from the waiting clear on (the clear, one in the message register and 16 in the
FIFO) before linkN_ready stays low, and 17 when the next message arrives after the clear has moved on. In the test modes, where the resets bypass their synchronizers, the
link side of the FIFO enters reset at the first link edge of a reset and linkN_ready is low from the second. Neither
the ready register nor the port register has a reset, and the ready register is a scan flop behind the scan-enable
registers, which have none either. From a random power-up state the first edge of each group can still shift, so
linkN_ready is known from the third link edge on.

AXI4-Lite
~~~~~~~~~

The slave keeps the AXI4-Lite rules. It takes one write and one read at a time. The write address and the write data are
taken in either order or in the same cycle, and the response follows once both are taken. The read and write channels
are independent and may both complete in one cycle. Responses are OKAY or SLVERR only. The master must hold each valid
until it is taken, as AXI requires.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

The core keeps its own applied copy of block_shift, die_map, checker_written and reverse_z, which loads from the
registers in every cycle while core reset is asserted. When the registers differ from the applied copy, after a write or an AXI reset, the
following happens:

1. apply_pending is set and chunk_in_ready goes low.
2. Every chunk already taken drains through the pipeline to the gather register and on to the output.
3. At the first edge with no chunk from the input register to the gather register, the copy loads from the registers
   and cfg_invalidate clears every partition's store-valid flag.
4. apply_pending clears and the intake opens again.

Chunks taken before the change are routed and tested with the old configuration. A link message is checked for
ownership as it moves from the update stage's message register into its decode register, under the configuration
applied then, so a message that the die sent under the old map can be dropped with a link error. A change written back
before step 3 ends the sequence without an apply. Each die's store is used again only after its first clear following the change.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - AXI read and write of one register in one cycle
     - The read returns the value from before the write. This also holds for ERROR, COUNTER_CLEAR and the counters.
   * - counter increment in a cycle of a counter clear
     - The clear wins and the increment is lost, in both core cycles of the clear.
   * - AXI read of a counter in the cycle of an increment
     - The order is free. The read returns the count from before or after the increment.
   * - STATUS read whose address is taken at the edge at which a chunk enters the input register (release 2.2)
     - idle shows the cycle before that edge and reads 1 if nothing else was inside. The chunk shows from the read
       whose address is taken at the next axi edge, which reads 0.
   * - STATUS read around the edge at which the last chunk moves from the gather register into a queue without credits
       (release 2.2)
     - idle reads 0 whichever edge takes the address. Up to that edge the gather register holds the chunk and after it
       the queue does, and both terms of idle come from the same core cycle.
   * - STATUS read as the queue drains (release 2.2)
     - idle reads 1 from the read whose address is taken at the edge at which the router samples the last routed
       chunk, and 0 before it. A chunk read from the queue counts as inside until it is in the output register.
   * - ERROR bit set by an event and cleared by a W1C write in one cycle
     - The set wins and the bit stays 1.
   * - several events for one ERROR bit
     - The bit is set once. ERROR keeps no count.
   * - test and update of one tile
     - The order is free. The test sees the old or the new bound, and both are conservative within an epoch.
   * - test and update of one region entry
     - The order is free, as for a tile.
   * - sweep write and tile update of one word in one cycle
     - The update takes the write port. The sweep writes that word later and returns both its tiles to far.
   * - read and write of one macro word in one cycle
     - The word's lanes read as far and cannot hide the chunk.
   * - test during a sweep
     - Words not yet swept hold an older epoch and read as far, so only tiles updated in the new epoch can hide.
   * - test and clear in one cycle
     - The order is free. The test uses the old epoch's bounds or reads far.
   * - chunk of a new frame before the die has applied that frame's clear
     - The clear numbers differ, so the die is kept in the route mask. This holds while the clear is still on the link,
       in the FIFO or waiting for an earlier sweep.
   * - chunk of an old frame after the die has applied a later clear
     - The clear numbers differ and the die is kept.
   * - clear while a sweep runs
     - The clear waits in the update stage's decode register until all eight sweeps have ended, and the next message
       in the message register. The link keeps filling the FIFO until it is full, up to 18 messages from the clear on.
   * - configuration write during traffic
     - Intake is held, the pipeline drains, the configuration is applied and every store is invalidated, as under
       Configuration changes.
   * - register write in the cycle of an apply
     - The order is free. The copy loads the registers' value from before or after the write, and a remaining difference
       starts another apply.
   * - credit pulse sampled at edge e and a chunk launched at e + 1 through the bypass or at e + 2 out of the queue
     - Both apply and the count is unchanged, at 255 as well.
   * - credit pulse beyond 255
     - The pulse is dropped and ERROR[4] is set.
   * - message taken by a link shortly before a core reset or a link reset reaches the link side
     - The message is discarded with the FIFO. A message taken at the edge before the link side enters reset is lost from
       the port register.

Resets
------

Every flop has a synchronous reset or none, so every clock must run for the whole of a reset, the link clocks during a
core reset and core_clk during a link reset included. Each reset input passes a two-flop synchronizer in its own domain,
which test_mode bypasses. Resets may be asserted and released in any order and may overlap. No port takes a transfer
while the logic behind it is in reset, and a port may take one from the first cycle after that logic has left reset.
Sources must wait for ready rather than count cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 36 26 24

   * - Reset
     - Clears
     - Keeps
     - Ports held off
   * - core_rst_n
     - chunk pipeline, output queue (chunks in it are lost), credit counter, KEPT_d and DROPPED_d, every partition's epoch,
       sweeps and store-valid flag, every link's messages in its FIFO and in the update stage's message and decode
       registers, a waiting clear included (all are lost). The applied copy loads from the registers.
     - CTRL, CHECKER, ERROR, the store contents
     - chunk_in_ready, route_out_valid and route_out_up low, every linkN_ready low once the reset has reached the link side
   * - axi_rst_n
     - CTRL, CHECKER, checker_written and ERROR to their reset values, and ERROR drops the events of the edges given
       below. A transaction in progress is abandoned without a response.
     - all core state and the counters
     - every AXI ready and valid output low
   * - linkN_rst_n
     - link N's messages in its FIFO and in the update stage's message and decode registers, a waiting clear included
       (all are lost), die N's store-valid flag
     - everything else, the other links included
     - linkN_ready low

After an AXI reset alone the filter stops removing dies at once, because filter_enable is 0. checker_written is then 0,
so the apply sequence follows, and from the apply on every chunk goes to all four dies until CHECKER is written again.
Routing by the reset value of CHECKER could send a chunk only to a die that does not own its regions. After a link reset alone the
die's store is used again only after the die's next clear has been swept. The AXI master must be reset with the slave,
as AXI requires.

Each reset must be held low for at least its minimum length, with every clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Needed by the logic
   * - core_rst_n
     - 18 core cycles (16.0 ns), and at least 10 cycles of the slowest link clock plus 6 core cycles
     - 5 cycles of the slowest link clock and 3 core cycles, 9 core cycles at the rated clocks
   * - axi_rst_n
     - 9 axi cycles (16.0 ns)
     - 2 axi cycles
   * - linkN_rst_n
     - 16 link cycles (16 ns), and at least 6 link cycles plus 8 core cycles
     - 3 link cycles and 4 core cycles, 7 link cycles at the rated clocks

The synchronizer at the input delays the start and the end of a reset alike, so it does not shorten it. A crossing into
another clock takes up to three cycles of that clock (two flops and one for the sampling phase), and a synchronous reset
acts at one edge.

In func mode a synchronizer passes a change of its input at the second edge of its clock, and the logic behind it follows
at the next edge. The ports therefore follow each reset at the edges below, except s_axi_bvalid and s_axi_rvalid, which
axi_rst_n also holds low directly, in every mode, for as long as it is low. Edges are counted on the port's own clock
among those at which the reset input is seen low, or high for the end of the reset, and a range includes both ends. The
core reset reaches the link side through the top's synchronizer, so the link edges are counted after the second core
edge at which core_rst_n is seen low or high. In the test modes the synchronizers are bypassed and each port counts on
its group's edge of scan_clk. A core reset then reaches the link side with no synchronizer, so linkN_ready counts the
edges at which core_rst_n itself is seen low or high.

.. list-table::
   :header-rows: 1
   :widths: 13 31 28 28

   * - Reset
     - Port
     - Held off at, func
     - Held off at, test modes
   * - core_rst_n
     - chunk_in_ready low
     - the third core edge low to the second high
     - every edge at which the reset is seen low
   * - core_rst_n
     - route_out_valid and route_out_up low
     - the fourth core edge low to the third high, and route_out_up is high from the fourth
     - the second edge low to the first high, and route_out_up is high from the second
   * - core_rst_n
     - every linkN_ready low
     - the fourth link edge low to the third high
     - the second edge low to the first high
   * - axi_rst_n
     - s_axi_awready, s_axi_wready and s_axi_arready low
     - the third axi edge low to the second high
     - every edge at which the reset is seen low
   * - axi_rst_n
     - s_axi_bvalid and s_axi_rvalid low
     - from the assertion of axi_rst_n, with no edge, to the third axi edge high, and no response follows for a
       transaction from before the reset
     - from the assertion to the first edge high, and no response follows for a transaction from before the reset
   * - axi_rst_n
     - ERROR held at 0, so an event sampled at these edges is lost
     - the third axi edge low to the second high
     - every edge at which the reset is seen low
   * - linkN_rst_n
     - linkN_ready low
     - the fourth link edge low to the third high
     - the second edge low to the first high
   * - linkN_rst_n
     - die N's store-valid flag clear, seen by the verdict of edge 7
     - from the edge after the third core edge low
     - from the edge after the first core edge low

A message taken at the third link edge of a reset is lost from the port register, as under Concurrent requests.

A core reset must also reset the link side of every FIFO and let the zeroed write pointer reach the core side before the
core side leaves reset. That takes 4 link cycles (4.0 ns) to carry the reset into the link domain (two synchronizer
flops, one cycle for the sampling phase and the link side's reset register), 1 link cycle (1.0 ns) to apply it and 3 core
cycles (2.7 ns) to carry the zero pointer back, 7.7 ns or 9 core cycles in all. The chunk pipeline holds 10 stages (edges
0 to 9), and 18 core cycles would flush it even through stages without a reset.

A link reset must reset the core side of its FIFO and let the zeroed read pointer reach the link side before the link
side leaves reset. That takes 3 core cycles (2.7 ns) to carry the reset into the core domain, 1 core cycle (0.9 ns) to
apply it and 3 link cycles (3.0 ns) to carry the zero pointer back, 6.6 ns or 7 link cycles in all.

An AXI reset needs one edge to reset the registers and one cycle for the sampling phase of the raw input, 2 axi cycles in
all. Nothing has to cross into another clock, because the core reads the registers over ordinary synchronous paths.

The minimum lengths hold the core and link resets for at least twice their need at every ratio of the clocks, and the
AXI reset for 16.0 ns, as long as the core reset at the rated clocks.
