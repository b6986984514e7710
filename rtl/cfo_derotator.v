// Burst derotation by the selected frequency and phase, four symbols a word.

module cfo_derotator (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire         in_first,
    input  wire         in_last,
    input  wire [127:0] in_data,
    input  wire [23:0]  frequency,
    input  wire [23:0]  phase,
    output reg          out_valid,
    output reg          out_first,
    output reg          out_last,
    output reg  [127:0] out_data,
    output reg  [23:0]  out_frequency
);

  function [7:0] saturate;
    input [8:0] value;
    saturate = (value[8] == value[7]) ? value[7:0] : {value[8], {7{~value[8]}}};
  endfunction

  // CONTROL PIPELINE
  reg [4:0] valid_delay;
  reg [4:0] first_delay;
  reg [4:0] last_delay;

  always @(posedge clk) begin
    if (rst) begin
      valid_delay <= 5'd0;
      first_delay <= 5'd0;
      last_delay <= 5'd0;
    end else begin
      valid_delay <= {valid_delay[3:0], in_valid};
      first_delay <= {first_delay[3:0], in_valid & in_first};
      last_delay <= {last_delay[3:0], in_valid & in_last};
    end
  end

  // WORD PHASE
  reg [23:0] burst_frequency;
  reg [23:0] word_phase;                        // phi_0 + 4 w f_sel

  always @(posedge clk) begin
    if (in_valid & in_first) begin
      burst_frequency <= frequency;
      word_phase <= phase;
    end else if (in_valid) begin
      word_phase <= word_phase + {burst_frequency[21:0], 2'b00};
    end
  end

  // SYMBOL PHASES
  // Only the ten bits that address the cosine table are kept.
  reg [9:0] symbol_phase_0;
  reg [9:0] symbol_phase_1;
  reg [9:0] symbol_phase_2;
  reg [9:0] symbol_phase_3;

  wire [23:0] phase_1 = word_phase + burst_frequency;
  wire [23:0] phase_2 = word_phase + {burst_frequency[22:0], 1'b0};
  wire [23:0] phase_3 = word_phase + {burst_frequency[22:0], 1'b0} + burst_frequency;

  always @(posedge clk) begin
    symbol_phase_0 <= word_phase[23:14];
    symbol_phase_1 <= phase_1[23:14];
    symbol_phase_2 <= phase_2[23:14];
    symbol_phase_3 <= phase_3[23:14];
  end

  // DATA ALIGNMENT
  reg [127:0] data_1;
  reg [127:0] data_2;
  reg [127:0] data_3;
  reg [127:0] data_4;

  always @(posedge clk) begin
    data_1 <= in_data;
    data_2 <= data_1;
    data_3 <= data_2;
    data_4 <= data_3;
  end

  // COSINE AND SINE
  wire [39:0] symbol_phases = {symbol_phase_3, symbol_phase_2, symbol_phase_1, symbol_phase_0};
  wire [127:0] derotated;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : symbol
      wire signed [9:0] cosine;
      wire signed [9:0] sine;

      cfo_sincos rotation (
          .clk(clk),
          .phase({symbol_phases[10*k +: 10], 14'd0}),
          .cosine(cosine),
          .sine(sine)
      );

      // products
      // The rounding constant is added after the register as ((sum >>> 8) + 1) >>> 1. This
      // equals (sum + 256) >>> 9 and keeps the constant out of the multiplier stage.
      wire signed [7:0] x_i = data_4[32*k +: 8];
      wire signed [7:0] x_q = data_4[32*k + 8 +: 8];
      wire signed [7:0] y_i = data_4[32*k + 16 +: 8];
      wire signed [7:0] y_q = data_4[32*k + 24 +: 8];

      wire signed [17:0] x_a = x_i * cosine + x_q * sine;
      wire signed [17:0] x_b = x_q * cosine - x_i * sine;
      wire signed [17:0] y_a = y_i * cosine + y_q * sine;
      wire signed [17:0] y_b = y_q * cosine - y_i * sine;

      reg signed [9:0] x_a_q;
      reg signed [9:0] x_b_q;
      reg signed [9:0] y_a_q;
      reg signed [9:0] y_b_q;

      always @(posedge clk) begin
        x_a_q <= x_a[17:8];
        x_b_q <= x_b[17:8];
        y_a_q <= y_a[17:8];
        y_b_q <= y_b[17:8];
      end

      // rounding and saturation
      wire signed [9:0] x_a_round = (x_a_q + 10'sd1) >>> 1;
      wire signed [9:0] x_b_round = (x_b_q + 10'sd1) >>> 1;
      wire signed [9:0] y_a_round = (y_a_q + 10'sd1) >>> 1;
      wire signed [9:0] y_b_round = (y_b_q + 10'sd1) >>> 1;

      wire [7:0] x_a_sat = saturate(x_a_round[8:0]);
      wire [7:0] x_b_sat = saturate(x_b_round[8:0]);
      wire [7:0] y_a_sat = saturate(y_a_round[8:0]);
      wire [7:0] y_b_sat = saturate(y_b_round[8:0]);

      assign derotated[32*k +: 32] = {y_b_sat, y_a_sat, x_b_sat, x_a_sat};
    end
  endgenerate

  // OUTPUT
  wire output_enable = valid_delay[4] & ~rst;

  always @(posedge clk) begin
    out_valid <= output_enable;
    out_first <= output_enable & first_delay[4];
    out_last <= output_enable & last_delay[4];
    out_data <= output_enable ? derotated : 128'd0;
  end

  // Load the frequency from burst_frequency as the first word leaves and hold it. Bursts are
  // at least H >= 32 words long, so the next burst has not replaced it by then.
  always @(posedge clk) begin
    if (~output_enable) begin
      out_frequency <= 24'd0;
    end else if (first_delay[4]) begin
      out_frequency <= burst_frequency;
    end
  end

endmodule
