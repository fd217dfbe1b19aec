// read_liberty leaves out integrated clock gates, so this model follows the cell's
// latch_posedge_precontrol function: the enable latch is open while CLK is low
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;

  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule
