// Cosine and sine of a 24-bit phase, two cycles from phase to result.

module cfo_sincos (
    input  wire              clk,
    input  wire [23:0]       phase,
    output reg  signed [9:0] cosine,
    output reg  signed [9:0] sine
);

  // QUARTER-WAVE LOOKUP
  wire [1:0] quadrant = phase[23:22];
  wire [7:0] offset = phase[21:14];
  wire [8:0] near_value;
  wire [8:0] far_value;

  cfo_cosine_table near_table (
      .index({1'b0, offset}),
      .value(near_value)
  );

  cfo_cosine_table far_table (
      .index(9'd256 - {1'b0, offset}),
      .value(far_value)
  );

  reg [1:0] quadrant_q;
  reg [8:0] near_q;
  reg [8:0] far_q;

  always @(posedge clk) begin
    quadrant_q <= quadrant;
    near_q <= near_value;
    far_q <= far_value;
  end

  // QUADRANT SIGNS
  wire signed [9:0] near_pos = {1'b0, near_q};
  wire signed [9:0] far_pos = {1'b0, far_q};

  always @(posedge clk) begin
    case (quadrant_q)
      2'd0: begin
        cosine <= near_pos;
        sine <= far_pos;
      end
      2'd1: begin
        cosine <= -far_pos;
        sine <= near_pos;
      end
      2'd2: begin
        cosine <= -near_pos;
        sine <= -far_pos;
      end
      default: begin
        cosine <= far_pos;
        sine <= -near_pos;
      end
    endcase
  end

endmodule
