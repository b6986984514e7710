// Per-burst schedule of the ring streams, settings copy, idle tracking and unit clock enables.

module cfo_sequencer #(
    parameter N_ENGINES = 4
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    ctrl_enable,
    input  wire [9:0]              head_register,
    input  wire [N_ENGINES*16-1:0] gain_registers,
    output reg                     active_enable,
    output reg  [9:0]              active_head,
    output wire                    change_pending,
    output wire                    accept_enabled,
    output reg                     idle,
    input  wire                    burst_accepted,   // one cycle after the accept decision
    input  wire [63:0]             burst_grant,
    input  wire                    head_load,
    input  wire                    head_last,
    input  wire [10:0]             ring_cycle,
    output reg                     replay_valid,
    output wire                    replay_first,
    output wire                    replay_last,
    output reg  [10:0]             forward_address,
    output reg  [10:0]             backward_address,
    output reg                     derotate_valid,
    output wire                    derotate_first,
    output wire                    derotate_last,
    output reg  [10:0]             derotate_address,
    input  wire                    replay_arrive,
    input  wire                    derotate_arrive,
    input  wire                    east_last,
    output reg  [N_ENGINES*16-1:0] burst_gains,
    output reg  [63:0]             result_grant,
    output wire                    coarse_enable,
    output wire                    engine_enable,
    output wire                    derotator_enable
);

  // SETTINGS COPY
  // Loading the copy in the cycle a burst is accepted is harmless, because a
  // burst is only accepted when the copy equals the registers. The cycle after
  // it must not load, since the burst is counted in flight only from then on.
  reg  [1:0] in_flight;
  wire [1:0] in_flight_next = in_flight + {1'b0, burst_accepted} - {1'b0, east_last};

  assign change_pending = active_enable != ctrl_enable || active_head != head_register;
  assign accept_enabled = active_enable && !change_pending;

  always @(posedge clk) begin
    if (rst) begin
      in_flight <= 2'd0;
      idle <= 1'b0;
      active_enable <= 1'b0;
      active_head <= 10'd0;
    end else begin
      in_flight <= in_flight_next;
      idle <= in_flight_next == 2'd0;
      if (in_flight == 2'd0 && !burst_accepted) begin
        active_enable <= ctrl_enable;
        active_head <= head_register;
      end
    end
  end

  // BURST RECORDS
  // Record A holds the newest accepted burst until its replay starts, record B
  // the burst between replay and result. At most one burst waits in each.
  reg [10:0] start_a;
  reg [63:0] grant_a;
  reg [10:0] start_b;
  reg [9:0]  replay_wait;

  always @(posedge clk) begin
    if (burst_accepted) begin
      start_a <= ring_cycle - 11'd1;
      grant_a <= burst_grant;
      burst_gains <= gain_registers;
    end
    if (replay_wait == 10'd1) begin
      start_b <= start_a;
      result_grant <= grant_a;
    end
  end

  // FORWARD AND BACKWARD REPLAY
  reg [9:0] replay_left;
  reg       replay_opening;

  always @(posedge clk) begin
    if (rst) begin
      replay_wait <= 10'd0;
      replay_valid <= 1'b0;
      replay_opening <= 1'b0;
      replay_left <= 10'd0;
    end else begin
      if (burst_accepted) begin
        replay_wait <= active_head + 10'd24;
      end else if (replay_wait != 10'd0) begin
        replay_wait <= replay_wait - 10'd1;
      end
      replay_opening <= replay_wait == 10'd1;
      if (replay_wait == 10'd1) begin
        replay_valid <= 1'b1;
        replay_left <= active_head - 10'd1;
      end else if (replay_valid) begin
        replay_valid <= replay_left != 10'd0;
        replay_left <= replay_left - 10'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (replay_wait == 10'd1) begin
      forward_address <= start_a;
      backward_address <= start_a + {1'b0, active_head} - 11'd1;
    end else begin
      forward_address <= forward_address + 11'd1;
      backward_address <= backward_address - 11'd1;
    end
  end

  assign replay_first = replay_opening;
  assign replay_last = replay_valid && replay_left == 10'd0;

  // DEROTATOR READ
  // The first derotator read comes 19 cycles after the last replay read.
  reg [4:0]  derotate_wait;
  reg [15:0] derotate_left;
  reg        derotate_opening;

  always @(posedge clk) begin
    if (rst) begin
      derotate_wait <= 5'd0;
      derotate_valid <= 1'b0;
      derotate_opening <= 1'b0;
      derotate_left <= 16'd0;
    end else begin
      if (replay_last) begin
        derotate_wait <= 5'd18;
      end else if (derotate_wait != 5'd0) begin
        derotate_wait <= derotate_wait - 5'd1;
      end
      derotate_opening <= derotate_wait == 5'd1;
      if (derotate_wait == 5'd1) begin
        derotate_valid <= 1'b1;
        derotate_left <= result_grant[15:0] - 16'd1;
      end else if (derotate_valid) begin
        derotate_valid <= derotate_left != 16'd0;
        derotate_left <= derotate_left - 16'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (derotate_wait == 5'd1) begin
      derotate_address <= start_b;
    end else begin
      derotate_address <= derotate_address + 11'd1;
    end
  end

  assign derotate_first = derotate_opening;
  assign derotate_last = derotate_valid && derotate_left == 16'd0;

  // CLOCK ENABLES
  // Each gated unit keeps its clock for its pipeline depth after its last
  // input, so that its valid pulse returns to zero, and always during reset.
  // The coarse gate opens on every marked word, ahead of the accept decision,
  // whose logic is too deep for the gate's early clock. Extra cycles are
  // harmless, since the estimator's control runs on its own delay lines.
  reg [4:0] coarse_hold;
  reg [3:0] engine_hold;
  reg [2:0] derotator_hold;

  always @(posedge clk) begin
    if (rst) begin
      coarse_hold <= 5'd0;
      engine_hold <= 4'd0;
      derotator_hold <= 3'd0;
    end else begin
      if (head_last) begin
        coarse_hold <= 5'd26;
      end else if (coarse_hold != 5'd0) begin
        coarse_hold <= coarse_hold - 5'd1;
      end
      if (replay_arrive) begin
        engine_hold <= 4'd10;
      end else if (engine_hold != 4'd0) begin
        engine_hold <= engine_hold - 4'd1;
      end
      if (derotate_arrive) begin
        derotator_hold <= 3'd6;
      end else if (derotator_hold != 3'd0) begin
        derotator_hold <= derotator_hold - 3'd1;
      end
    end
  end

  assign coarse_enable = rst || head_load || coarse_hold != 5'd0;
  assign engine_enable = rst || replay_arrive || engine_hold != 4'd0;
  assign derotator_enable = rst || derotate_arrive || derotator_hold != 3'd0;

endmodule
