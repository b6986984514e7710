// Zero-delay models of the kit cells that the RTL's wrappers hold, for Verilator, which ignores the kit models' specify blocks.

module AO22x2_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module BUFx4_ASAP7_75t_L (output Y, input A);
  assign Y = A;
endmodule

module INVx1_ASAP7_75t_L (output Y, input A);
  assign Y = ~A;
endmodule

module TIEHIx1_ASAP7_75t_L (output H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (output L);
  assign L = 1'b0;
endmodule

module DFFHQNx1_ASAP7_75t_L (output QN, input CLK, input D);
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

// Enable latch open while the clock is low
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
