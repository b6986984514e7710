// Picks the loop engine with the lowest error and refers its phase to symbol 0.

module cfo_selector #(
    parameter N_ENGINES = 4
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     done,
    input  wire [N_ENGINES*24-1:0]  frequencies,
    input  wire [N_ENGINES*24-1:0]  phases,
    input  wire [N_ENGINES*20-1:0]  errors,
    input  wire [9:0]               head_length,
    output reg                      valid,
    output reg  [23:0]              frequency,
    output reg  [23:0]              phase,
    output reg  [19:0]              error,
    output reg  [2:0]               engine
);

  // The engines hold their results from done to the next done and the head
  // length stays put until valid, so each stage reads them again instead of
  // carrying them down the pipeline.

  // STAGE CONTROL
  reg [3:0] stage_valid;

  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= 4'd0;
      valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], done};
      valid <= stage_valid[3];
    end
  end

  // LOWEST ERROR
  wire [N_ENGINES*N_ENGINES-1:0] keeps; // bit N i + j: engine j does not beat engine i

  genvar i;
  genvar j;
  generate
    for (i = 0; i < N_ENGINES; i = i + 1) begin : row
      for (j = 0; j < N_ENGINES; j = j + 1) begin : column
        if (i == j) begin : self
          assign keeps[N_ENGINES*i+j] = 1'b1;
        end else if (i < j) begin : later
          assign keeps[N_ENGINES*i+j] = errors[20*i +: 20] <= errors[20*j +: 20];
        end else begin : earlier
          assign keeps[N_ENGINES*i+j] = ~keeps[N_ENGINES*j+i];
        end
      end
    end
  endgenerate

  integer k;
  reg [N_ENGINES-1:0] wins;
  reg [2:0]           wins_index;

  always @(*) begin
    wins_index = 3'd0;
    for (k = 0; k < N_ENGINES; k = k + 1) begin
      wins[k] = &keeps[N_ENGINES*k +: N_ENGINES];
      if (wins[k]) begin
        wins_index = k[2:0];
      end
    end
  end

  reg [N_ENGINES-1:0] winner;           // one-hot
  reg [2:0]           winner_index;

  always @(posedge clk) begin
    winner <= wins;
    winner_index <= wins_index;
  end

  // WINNER RESULTS
  reg [23:0] winner_frequency;
  reg [23:0] winner_phase;
  reg [19:0] winner_error;

  integer m;

  always @(*) begin
    winner_frequency = 24'd0;
    winner_phase = 24'd0;
    winner_error = 20'd0;
    for (m = 0; m < N_ENGINES; m = m + 1) begin
      winner_frequency = winner_frequency | ({24{winner[m]}} & frequencies[24*m +: 24]);
      winner_phase = winner_phase | ({24{winner[m]}} & phases[24*m +: 24]);
      winner_error = winner_error | ({20{winner[m]}} & errors[20*m +: 20]);
    end
  end

  // DIRECTION AND SYMBOL COUNT
  // Odd engines run backward. H is at most 512, so H - 1 fits nine bits.
  wire       backward = winner_index[0];
  wire [1:0] lane = winner_index[1:0];
  wire [8:0] head_end = head_length[8:0] - 9'd1;

  reg [23:0] selected_frequency;        // f_sel
  reg [23:0] selected_phase;            // phi_out
  reg [10:0] symbol_count;              // symbols from symbol 0 to the one of phi_out

  always @(posedge clk) begin
    selected_phase <= winner_phase;
    if (backward) begin
      selected_frequency <= 24'd0 - winner_frequency;
      symbol_count <= {9'd0, lane};
    end else begin
      selected_frequency <= winner_frequency;
      symbol_count <= {head_end, lane};
    end
  end

  // PHASE SHIFT PRODUCT
  reg [23:0] low_product;
  reg [19:0] middle_product;
  reg [15:0] high_product;
  reg [23:0] phase_shift;

  always @(posedge clk) begin
    low_product <= selected_frequency * symbol_count[3:0];
    middle_product <= selected_frequency[19:0] * symbol_count[7:4];
    high_product <= selected_frequency[15:0] * symbol_count[10:8];
  end

  always @(posedge clk) begin
    phase_shift <= low_product + {middle_product, 4'd0} + {high_product, 8'd0};
  end

  // RESULT
  always @(posedge clk) begin
    if (stage_valid[3]) begin
      frequency <= selected_frequency;
      phase <= selected_phase - phase_shift;
      error <= winner_error;
      engine <= winner_index;
    end
  end

endmodule
