// Metal revision field of kit tie cells, one tie-high and tie-low pair for each bit.

module cfo_revision #(
    parameter [7:0] REVISION = 8'h01
) (
    output wire [7:0] revision
);

  genvar i;

  generate
    for (i = 0; i < 8; i = i + 1) begin : bit_cell
      wire high;
      wire low;

      // Both cells stay in the layout whatever the bit reads, so that a later revision is set by moving
      // one via or strap from one output to the other.
      (* keep *)
      TIEHIx1_ASAP7_75t_L u_high (
          .H(high)
      );

      (* keep *)
      TIELOx1_ASAP7_75t_L u_low (
          .L(low)
      );

      assign revision[i] = REVISION[i] ? high : low;
    end
  endgenerate

endmodule
