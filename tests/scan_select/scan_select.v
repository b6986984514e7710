// Two scan flops with one D and SE, and SI free on each; differ is high when their outputs part.
module scan_select (
    input  wire clk,
    input  wire d,
    input  wire se,
    input  wire si_a,
    input  wire si_b,
    output wire differ
);

  wire qn_a;
  wire qn_b;

  SDFHx1_ASAP7_75t_L flop_a (.CLK(clk), .D(d), .SE(se), .SI(si_a), .QN(qn_a));
  SDFHx1_ASAP7_75t_L flop_b (.CLK(clk), .D(d), .SE(se), .SI(si_b), .QN(qn_b));

  assign differ = qn_a ^ qn_b;

endmodule
