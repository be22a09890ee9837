// Clock gate models for gate-level runs

// The enable latch is open while the clock is low, so the gated clock only ever passes whole high phases.
module eru_gate_latch (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule

// Cells with a scan enable
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  eru_gate_latch latch (.CLK(CLK), .GATE(GATE | SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  eru_gate_latch latch (.CLK(CLK), .GATE(GATE | SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  eru_gate_latch latch (.CLK(CLK), .GATE(GATE | SCE), .GCLK(GCLK));
endmodule

// Cells without
module sky130_fd_sc_hd__dlclkp_1 (input CLK, input GATE, output GCLK);
  eru_gate_latch latch (.CLK(CLK), .GATE(GATE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input CLK, input GATE, output GCLK);
  eru_gate_latch latch (.CLK(CLK), .GATE(GATE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input CLK, input GATE, output GCLK);
  eru_gate_latch latch (.CLK(CLK), .GATE(GATE), .GCLK(GCLK));
endmodule
