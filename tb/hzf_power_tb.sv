module hzf_power_tb;

  hzf_tb bench ();

  initial begin
    string path;
    if ($value$plusargs("dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, bench);
    end
  end

endmodule
