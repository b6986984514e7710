// Clock mux of kit cells that passes the tester clock in test mode.

module cfo_clock_mux (
    input  wire clock0,
    input  wire clock1,
    input  wire select,
    output wire clock
);

  wire select_n;

  INVx1_ASAP7_75t_L u_select_inverter (
      .A(select),
      .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
      .A1(clock0),
      .A2(select_n),
      .B1(clock1),
      .B2(select),
      .Y (clock)
  );

endmodule
