// Workload run of the block's testbench with the switching activity of one scope dumped.
`timescale 1ns/1ps

module zpe_power_tb;

  zpe_tb bench ();

  initial begin
    string file;
    if (!$value$plusargs("activity=%s", file)) begin
      file = "activity.saif";
    end
    $dumpfile(file);
`ifdef POWER_TOP
    $dumpvars(0, bench.dut);
`else
    $dumpvars(0, bench.dut.u_tile_r0_c0);
`endif
  end

endmodule
