// Integrated clock gate of the kit, enabled by the unit's work or by scan shift.

module cfo_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_enable,
    output wire gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
      .CLK (clk),
      .ENA (enable),
      .SE  (scan_enable),
      .GCLK(gated_clk)
  );

endmodule
