// Decision-directed carrier loop over the head of a burst, on one symbol lane.

module cfo_loop_engine #(
    parameter LANE = 0,
    parameter BACKWARD = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire         last,
    input  wire [127:0] data,
    input  wire [23:0]  seed,
    input  wire [7:0]   kp,
    input  wire [7:0]   ki,
    output reg          done,
    output reg  [23:0]  frequency,
    output reg  [23:0]  phase,
    output reg  [19:0]  error
);

  // STEP CONTROL
  reg       active;
  reg [4:0] step_valid;                 // bit k: step n - k is a head step
  reg [8:0] last_delay;                 // bit k: n = H - 1 + k

  wire step_in = start | active;

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step_valid <= 5'd0;
      last_delay <= 9'd0;
      done <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (last) begin
        active <= 1'b0;
      end
      step_valid <= {step_valid[3:0], step_in};
      last_delay <= {last_delay[7:0], last};
      done <= last_delay[8];
    end
  end

  // GAINS
  // Reset the held gains so that the zero error ahead of the first burst
  // multiplies a known value in simulation as well.
  reg [7:0] kp_hold;
  reg [7:0] ki_hold;

  always @(posedge clk) begin
    if (rst) begin
      kp_hold <= 8'd0;
      ki_hold <= 8'd0;
    end else if (start) begin
      kp_hold <= kp;
      ki_hold <= ki;
    end
  end

  // LANE SYMBOLS
  reg [31:0] lane_at_nco;
  reg [31:0] lane_at_table;
  reg [31:0] lane_at_multiply;

  always @(posedge clk) begin
    lane_at_nco <= data[32*LANE +: 32];
    lane_at_table <= lane_at_nco;
    lane_at_multiply <= lane_at_table;
  end

  wire signed [7:0] x_i = lane_at_multiply[7:0];
  wire signed [7:0] x_q = lane_at_multiply[15:8];
  wire signed [7:0] y_i = lane_at_multiply[23:16];
  wire signed [7:0] y_q = lane_at_multiply[31:24];

  // NCO
  reg        [23:0] nco_phase;          // phi[n]
  reg        [23:0] nco_frequency;      // f[n + 1]
  reg        [23:0] nco_step;           // 4 f[n] + 16 kp u[n]
  reg signed [17:0] proportional;       // kp u[n + 1]
  reg signed [17:0] integral;           // ki u[n + 1]

  wire [23:0] start_frequency = BACKWARD ? 24'd0 - seed : seed;

  always @(posedge clk) begin
    if (start) begin
      nco_phase <= 24'd0;
      nco_frequency <= start_frequency;
      nco_step <= {start_frequency[21:0], 2'b00};
    end else begin
      nco_phase <= nco_phase + nco_step;
      nco_frequency <= nco_frequency + {{6{integral[17]}}, integral};
      nco_step <= {nco_frequency[21:0], 2'b00} + {{2{proportional[17]}}, proportional, 4'b0000};
    end
  end

  wire signed [9:0] cosine;
  wire signed [9:0] sine;

  cfo_sincos nco_table (
      .clk(clk),
      .phase(nco_phase),
      .cosine(cosine),
      .sine(sine)
  );

  // DEROTATION
  reg signed [16:0] x_i_cosine;
  reg signed [16:0] x_q_sine;
  reg signed [16:0] x_q_cosine;
  reg signed [16:0] x_i_sine;
  reg signed [16:0] y_i_cosine;
  reg signed [16:0] y_q_sine;
  reg signed [16:0] y_q_cosine;
  reg signed [16:0] y_i_sine;

  always @(posedge clk) begin
    x_i_cosine <= x_i * cosine;
    x_q_sine <= x_q * sine;
    x_q_cosine <= x_q * cosine;
    x_i_sine <= x_i * sine;
    y_i_cosine <= y_i * cosine;
    y_q_sine <= y_q * sine;
    y_q_cosine <= y_q * cosine;
    y_i_sine <= y_i * sine;
  end

  // The table keeps cosine and sine inside a radius of 511, so a and b stay
  // within 181 and ex and ey within 181 too. Nine bits hold all four exactly.
  wire signed [17:0] x_a_sum = x_i_cosine + x_q_sine + 18'sd256;
  wire signed [17:0] x_b_sum = x_q_cosine - x_i_sine + 18'sd256;
  wire signed [17:0] y_a_sum = y_i_cosine + y_q_sine + 18'sd256;
  wire signed [17:0] y_b_sum = y_q_cosine - y_i_sine + 18'sd256;

  reg signed [8:0] x_a;
  reg signed [8:0] x_b;
  reg signed [8:0] y_a;
  reg signed [8:0] y_b;

  always @(posedge clk) begin
    x_a <= x_a_sum[17:9];
    x_b <= x_b_sum[17:9];
    y_a <= y_a_sum[17:9];
    y_b <= y_b_sum[17:9];
  end

  // PHASE ERROR
  wire signed [8:0] x_error = (x_a[8] ? -x_b : x_b) - (x_b[8] ? -x_a : x_a);
  wire signed [8:0] y_error = (y_a[8] ? -y_b : y_b) - (y_b[8] ? -y_a : y_a);
  wire signed [9:0] step_error_sum = {x_error[8], x_error} + {y_error[8], y_error};

  reg signed [9:0] step_error;          // e[m]
  reg signed [8:0] x_error_hold;
  reg signed [8:0] y_error_hold;

  // Zero the error of every step outside the head. This gives u[n] = 0 before
  // step 7 and after step H + 6, and keeps stray data out of the loop.
  always @(posedge clk) begin
    if (step_valid[4]) begin
      step_error <= step_error_sum;
      x_error_hold <= x_error;
      y_error_hold <= y_error;
    end else begin
      step_error <= 10'sd0;
      x_error_hold <= 9'sd0;
      y_error_hold <= 9'sd0;
    end
  end

  // LOOP GAINS
  always @(posedge clk) begin
    proportional <= $signed({1'b0, kp_hold}) * step_error;
    integral <= $signed({1'b0, ki_hold}) * step_error;
  end

  // ERROR MEASURE
  wire [8:0] x_magnitude = x_error_hold[8] ? -x_error_hold : x_error_hold;
  wire [8:0] y_magnitude = y_error_hold[8] ? -y_error_hold : y_error_hold;

  reg  [8:0] measure;
  reg [19:0] measure_sum;

  always @(posedge clk) begin
    measure <= x_magnitude + y_magnitude;
  end

  always @(posedge clk) begin
    if (start) begin
      measure_sum <= 20'd0;
    end else begin
      measure_sum <= measure_sum + {11'd0, measure};
    end
  end

  // RESULTS
  reg [23:0] last_phase;

  always @(posedge clk) begin
    if (last_delay[0]) begin
      last_phase <= nco_phase;
    end
  end

  // Both sums take only zeros after step H - 1, so the frequency register,
  // already at f[H + 8] here, still equals f_out = f[H + 7].
  always @(posedge clk) begin
    if (last_delay[8]) begin
      frequency <= nco_frequency;
      phase <= last_phase;
      error <= measure_sum;
    end
  end

endmodule
