// Two-flop synchronizer of kit flops for level and Gray-coded crossings.

module cfo_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

  genvar i;

  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : channel
      wire first_n;

      // Two inverting flops in series give the true value.
      DFFHQNx1_ASAP7_75t_L u_first (
          .CLK(clk),
          .D  (d[i]),
          .QN (first_n)
      );

      DFFHQNx1_ASAP7_75t_L u_second (
          .CLK(clk),
          .D  (first_n),
          .QN (q[i])
      );
    end
  endgenerate

endmodule
