// Clock gates of the kit, whose Liberty views carry no function that yosys can read. The enable is
// taken on the falling edge rather than through a latch that is open while the clock is low,
// because with zero delays and the latch the top-level testbench fails on the partition netlist
// under Verilator, and passes with this model. The two agree while the enable changes only after
// rising edges, as every enable of this design comes from registers on the gate's own clock.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable_low;

  always @(negedge CLK)
    enable_low <= GATE | SCE;

  assign GCLK = CLK & enable_low;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;
  reg enable_low;

  always @(negedge CLK)
    enable_low <= GATE;

  assign GCLK = CLK & enable_low;
endmodule
