// Own models for the gate-level bench

// Integrated clock gate
// The enable latch is open while CLK is low, so GCLK takes the enable that
// was set up before the rising edge.
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule

// Analog supply pad
// Its pads carry only the PLL's analog supply, so the stand-in has no function.
module sg13g2_IOPadAnalog (input iovdd, input iovss, input vdd, input vss, input pad, input padres);
endmodule

// Bond pad, a physical cell
module bondpad_70x70 (input pad);
endmodule
