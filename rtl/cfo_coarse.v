// Coarse frequency seed from the fourth power of the head's lag-one products.

module cfo_coarse (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire         last,
    input  wire [127:0] data,
    output reg          seed_valid,
    output reg  [23:0]  seed
);

  // CONTROL PIPELINE
  reg [7:0] start_delay;
  reg [24:0] last_delay;

  always @(posedge clk) begin
    if (rst) begin
      start_delay <= 8'd0;
      last_delay <= 25'd0;
      seed_valid <= 1'b0;
    end else begin
      start_delay <= {start_delay[6:0], start};
      last_delay <= {last_delay[23:0], last};
      seed_valid <= last_delay[24];
    end
  end

  // INPUT REGISTER
  // The capture register's word reaches this unit over a long, loaded route, so it is taken
  // into a register of its own before any arithmetic.
  reg [127:0] word;

  always @(posedge clk) begin
    word <= data;
  end

  // FOURTH POWER PER LANE
  // Lanes 0 and 1 take X and Y of symbols (0, 1), lanes 2 and 3 those of symbols (2, 3).
  // The sat_18 steps of the specification are left out because they never act. The lag-one
  // product has |p| <= 2^15, so |q| <= 2^16 and |r| stays within 2^16 + 2.
  // Each square splits its operand into high and low parts, p = p_high 2^9 + p_low. The
  // squared parts use a^2 - b^2 = (a + b)(a - b), and the real and imaginary middle terms
  // share the product middle_shared. The four symbol products take a stage, the lag-one
  // product with the first square's part sums the next, and the second square's part sums
  // a stage of their own.
  wire [18*4-1:0] lane_real;
  wire [18*4-1:0] lane_imag;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : fourth_power
      localparam integer EARLY = 64 * (lane / 2) + 16 * (lane % 2);
      localparam integer LATE = EARLY + 32;

      wire signed [7:0] early_i = word[EARLY +: 8];
      wire signed [7:0] early_q = word[EARLY + 8 +: 8];
      wire signed [7:0] late_i = word[LATE +: 8];
      wire signed [7:0] late_q = word[LATE + 8 +: 8];

      // symbol products
      reg signed [15:0] real_real;
      reg signed [15:0] imag_imag;
      reg signed [15:0] imag_real;
      reg signed [15:0] real_imag;

      always @(posedge clk) begin
        real_real <= late_i * early_i;
        imag_imag <= late_q * early_q;
        imag_real <= late_q * early_i;
        real_imag <= late_i * early_q;
      end

      // lag-one product
      wire signed [16:0] lag_real = real_real + imag_imag;
      wire signed [16:0] lag_imag = imag_real - real_imag;

      // part sums
      wire signed [7:0] lag_real_high = lag_real[16:9];
      wire signed [7:0] lag_imag_high = lag_imag[16:9];
      wire signed [9:0] lag_real_low = {1'b0, lag_real[8:0]};
      wire signed [9:0] lag_imag_low = {1'b0, lag_imag[8:0]};

      reg signed [16:0] product_real;
      reg signed [16:0] product_imag;
      reg signed [8:0] high_sum;
      reg signed [8:0] high_difference;
      reg signed [10:0] low_sum;
      reg signed [9:0] low_difference;

      always @(posedge clk) begin
        product_real <= lag_real;
        product_imag <= lag_imag;
        high_sum <= lag_real_high + lag_imag_high;
        high_difference <= lag_real_high - lag_imag_high;
        low_sum <= lag_real_low + lag_imag_low;
        low_difference <= lag_real_low - lag_imag_low;
      end

      // first square, partial products
      wire signed [7:0] real_high = product_real[16:9];
      wire signed [9:0] real_low = {1'b0, product_real[8:0]};
      wire signed [7:0] imag_high = product_imag[16:9];
      wire signed [9:0] imag_low = {1'b0, product_imag[8:0]};

      reg signed [13:0] square_high;
      reg signed [19:0] square_low;           // with the rounding constant
      reg signed [13:0] cross_high;
      reg signed [19:0] cross_low;            // with the rounding constant
      reg signed [17:0] middle_shared;        // real_low (real_high + imag_high)
      reg signed [17:0] middle_real;          // imag_high (real_low + imag_low)
      reg signed [16:0] middle_imag;          // real_high (real_low - imag_low)

      always @(posedge clk) begin
        square_high <= high_sum * high_difference;
        square_low <= low_sum * low_difference + 20'sd8192;
        cross_high <= real_high * imag_high;
        cross_low <= real_low * imag_low + 20'sd4096;
        middle_shared <= real_low * high_sum;
        middle_real <= imag_high * low_sum;
        middle_imag <= real_high * low_difference;
      end

      // first square, rounded
      wire signed [32:0] square_total = (square_high <<< 18) + (middle_shared <<< 10)
                                      - (middle_real <<< 10) + square_low;
      wire signed [31:0] cross_total = (cross_high <<< 18) + (middle_shared <<< 9)
                                     - (middle_imag <<< 9) + cross_low;

      reg signed [17:0] square_real;
      reg signed [17:0] square_imag;

      always @(posedge clk) begin
        square_real <= square_total[31:14];
        square_imag <= cross_total[30:13];
      end

      // second square, part sums
      wire signed [8:0] square_real_high = square_real[17:9];
      wire signed [8:0] square_imag_high = square_imag[17:9];
      wire signed [9:0] square_real_low = {1'b0, square_real[8:0]};
      wire signed [9:0] square_imag_low = {1'b0, square_imag[8:0]};

      reg signed [17:0] first_real;
      reg signed [17:0] first_imag;
      reg signed [9:0] second_high_sum;
      reg signed [9:0] second_high_difference;
      reg signed [10:0] second_low_sum;
      reg signed [9:0] second_low_difference;

      always @(posedge clk) begin
        first_real <= square_real;
        first_imag <= square_imag;
        second_high_sum <= square_real_high + square_imag_high;
        second_high_difference <= square_real_high - square_imag_high;
        second_low_sum <= square_real_low + square_imag_low;
        second_low_difference <= square_real_low - square_imag_low;
      end

      // second square, partial products
      wire signed [8:0] first_real_high = first_real[17:9];
      wire signed [9:0] first_real_low = {1'b0, first_real[8:0]};
      wire signed [8:0] first_imag_high = first_imag[17:9];
      wire signed [9:0] first_imag_low = {1'b0, first_imag[8:0]};

      reg signed [15:0] second_square_high;
      reg signed [19:0] second_square_low;    // with the rounding constant
      reg signed [15:0] second_cross_high;
      reg signed [19:0] second_cross_low;     // with the rounding constant
      reg signed [17:0] second_middle_shared;
      reg signed [17:0] second_middle_real;
      reg signed [16:0] second_middle_imag;

      always @(posedge clk) begin
        second_square_high <= second_high_sum * second_high_difference;
        second_square_low <= second_low_sum * second_low_difference + 20'sd32768;
        second_cross_high <= first_real_high * first_imag_high;
        second_cross_low <= first_real_low * first_imag_low + 20'sd16384;
        second_middle_shared <= first_real_low * second_high_sum;
        second_middle_real <= first_imag_high * second_low_sum;
        second_middle_imag <= first_real_high * second_low_difference;
      end

      // second square, rounded
      wire signed [34:0] second_square_total = (second_square_high <<< 18)
                                             + (second_middle_shared <<< 10)
                                             - (second_middle_real <<< 10)
                                             + second_square_low;
      wire signed [33:0] second_cross_total = (second_cross_high <<< 18)
                                            + (second_middle_shared <<< 9)
                                            - (second_middle_imag <<< 9)
                                            + second_cross_low;

      reg signed [17:0] second_real;
      reg signed [17:0] second_imag;

      always @(posedge clk) begin
        second_real <= second_square_total[33:16];
        second_imag <= second_cross_total[32:15];
      end

      assign lane_real[18*lane +: 18] = second_real;
      assign lane_imag[18*lane +: 18] = second_imag;
    end
  endgenerate

  // ACCUMULATION OVER THE HEAD
  wire signed [17:0] real_0 = lane_real[17:0];
  wire signed [17:0] real_1 = lane_real[35:18];
  wire signed [17:0] real_2 = lane_real[53:36];
  wire signed [17:0] real_3 = lane_real[71:54];
  wire signed [17:0] imag_0 = lane_imag[17:0];
  wire signed [17:0] imag_1 = lane_imag[35:18];
  wire signed [17:0] imag_2 = lane_imag[53:36];
  wire signed [17:0] imag_3 = lane_imag[71:54];

  reg signed [29:0] sum_real;
  reg signed [29:0] sum_imag;

  always @(posedge clk) begin
    sum_real <= (start_delay[7] ? 30'sd0 : sum_real) + real_0 + real_1 + real_2 + real_3;
    sum_imag <= (start_delay[7] ? 30'sd0 : sum_imag) + imag_0 + imag_1 + imag_2 + imag_3;
  end

  // CORDIC START AND ITERATION 0
  // x never goes negative and stays below 2^28 for H <= 512, since |A| <= 2048 (2^16 + 2)
  // and the CORDIC gain is 1.65. y entering iteration i obeys |y| <= (x >> (i - 1)) + i,
  // so it is kept in 31 - i bits. The narrower words give the same results as the
  // specification's 32-bit x and y.
  localparam [23:0] ANGLE_0 = 24'd2097152;

  wire real_negative = sum_real[29];
  wire imag_negative = sum_imag[29];
  wire imag_zero = sum_imag == 30'sd0;
  wire start_positive = real_negative ? (imag_negative | imag_zero) : ~imag_negative;

  // Both signs of |Ai| - |Ar| are formed, so the zero test only drives the final select.
  wire real_positive = ~real_negative;
  wire imag_positive = ~imag_negative;
  wire [29:0] imag_less_real = (sum_imag ^ {30{imag_negative}}) + (sum_real ^ {30{real_positive}})
                             + imag_negative + real_positive;
  wire [29:0] real_less_imag = (sum_real ^ {30{real_negative}}) + (sum_imag ^ {30{imag_positive}})
                             + real_negative + imag_positive;

  reg [27:0] x_start;
  reg signed [29:0] y_start;
  reg [23:0] z_start;

  always @(posedge clk) begin
    if (last_delay[8]) begin
      x_start <= (sum_real ^ {30{real_negative}}) + (sum_imag ^ {30{imag_negative}})
               + real_negative + imag_negative;
      y_start <= start_positive ? imag_less_real : real_less_imag;
      z_start <= {real_negative, 23'd0} + (start_positive ? ANGLE_0 : -ANGLE_0);
    end
  end

  // CORDIC ITERATIONS 1 TO 15
  // t_i = floor(atan(2^-i) / (2 pi) * 2^24 + 0.5), i = 1 .. 17
  localparam [24*17-1:0] ANGLES = {
    24'd20, 24'd41, 24'd81, 24'd163, 24'd326, 24'd652, 24'd1304, 24'd2608,
    24'd5215, 24'd10430, 24'd20860, 24'd41718, 24'd83416, 24'd166669, 24'd332050, 24'd654136,
    24'd1238021
  };

  // Every iteration gets a stage, which fills the 26-cycle latency exactly.
  wire [28*16-1:0] x_chain;
  wire [30*16-1:0] y_chain;                    // entry i holds y in its low 30 - i bits
  wire [24*16-1:0] z_chain;

  assign x_chain[27:0] = x_start;
  assign y_chain[29:0] = y_start;
  assign z_chain[23:0] = z_start;

  genvar i;
  generate
    for (i = 1; i <= 15; i = i + 1) begin : iteration
      wire [27:0] x = x_chain[28*(i-1) +: 28];
      wire signed [30-i:0] y = y_chain[30*(i-1) +: 31-i];
      wire [23:0] z = z_chain[24*(i-1) +: 24];
      wire [23:0] angle = ANGLES[24*(i-1) +: 24];
      wire negative = y[30-i];
      wire positive = ~negative;

      // One adder each for x and y, with the subtrahend inverted and a carry in.
      wire signed [28:0] x_wide = {1'b0, x};
      wire signed [28:0] x_shifted = {1'b0, x >> i};
      wire signed [28:0] y_shifted = y >>> i;
      wire signed [28:0] x_sum = x_wide + (y_shifted ^ {29{negative}}) + negative;

      reg [27:0] x_q;
      reg signed [29-i:0] y_q;
      reg [23:0] z_q;

      always @(posedge clk) begin
        x_q <= x_sum[27:0];
        y_q <= y + (x_shifted ^ {29{positive}}) + positive;
        z_q <= positive ? z + angle : z - angle;
      end

      assign x_chain[28*i +: 28] = x_q;
      assign y_chain[30*i +: 30] = {{i{y_q[29-i]}}, y_q};
      assign z_chain[24*i +: 24] = z_q;
    end
  endgenerate

  // ITERATIONS 16 AND 17 AND SEED
  wire [27:0] x_16 = x_chain[28*15 +: 28];
  wire signed [14:0] y_16 = y_chain[30*15 +: 15];
  wire [23:0] z_16 = z_chain[24*15 +: 24];
  wire negative_16 = y_16[14];
  wire positive_16 = ~negative_16;
  wire signed [14:0] x_16_shifted = {3'b000, x_16[27:16]};
  wire signed [13:0] y_17 = y_16 + (x_16_shifted ^ {15{positive_16}}) + positive_16;

  wire [23:0] angle_16 = ANGLES[24*15 +: 24];
  wire [23:0] angle_17 = ANGLES[24*16 +: 24];
  wire [23:0] z_17 = z_16 + (angle_16 ^ {24{negative_16}}) + negative_16;
  wire [23:0] z_above = z_17 + angle_17;
  wire [23:0] z_below = z_17 - angle_17;
  wire [23:0] z_final = y_17[13] ? z_below : z_above;

  always @(posedge clk) begin
    if (last_delay[24]) begin
      seed <= {{2{z_final[23]}}, z_final[23:2]};
    end
  end

endmodule
