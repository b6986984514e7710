// Two scan flops of the kit cell CELL that share SE and the pin SHARED, with the pin FREE free on each;
// differ is high when their outputs part. tests/prove_scan_select.sh fills in the three names.
module scan_pair (
    input  wire clk,
    input  wire se,
    input  wire shared,
    input  wire free_a,
    input  wire free_b,
    output wire differ
);

  wire qn_a;
  wire qn_b;

  CELL flop_a (.CLK(clk), .SE(se), .SHARED(shared), .FREE(free_a), .QN(qn_a));
  CELL flop_b (.CLK(clk), .SE(se), .SHARED(shared), .FREE(free_b), .QN(qn_b));

  assign differ = qn_a ^ qn_b;

endmodule
