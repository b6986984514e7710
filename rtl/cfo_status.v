// Dsp-side status: event counters, burst results with their snapshot, and the registered read value.

module cfo_status #(
    parameter N_ENGINES = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        drop_no_grant,
    input  wire        drop_spacing,
    input  wire        drop_short,
    input  wire        drop_idle,
    input  wire [2:0]  discarded,
    input  wire        missing_word,
    input  wire        burst_accepted,
    input  wire        result_valid,
    input  wire [23:0] result_frequency,   // held by the selector until its next result
    input  wire [23:0] result_phase,
    input  wire [19:0] result_error,
    input  wire [2:0]  result_engine,
    input  wire [63:0] result_grant,
    input  wire        change_pending,
    input  wire        idle,
    input  wire        active_enable,
    input  wire [9:0]  active_head,
    input  wire [7:0]  clear_request,      // one cfg cycle per counter write
    input  wire        read_request,       // one cfg cycle per register read
    input  wire [5:0]  read_index,
    output reg  [31:0] read_value
);

  localparam INDEX_STATUS = 6'h03;
  localparam INDEX_INFO = 6'h10;

  // REQUEST EDGES
  // The cfg requests last two dsp cycles and are taken on their first.
  reg [7:0] clear_seen;
  reg       read_seen;

  always @(posedge clk) begin
    clear_seen <= clear_request;
    read_seen <= read_request;
  end

  wire [7:0] clear_now = clear_request & ~clear_seen;
  wire       read_now = read_request && !read_seen;
  wire       snapshot_now = read_now && read_index == INDEX_INFO && !rst;

  // RESULTS
  // The selector's outputs change in the cycle its valid is high, so a result
  // arriving in that cycle is already the current one for a snapshot.
  reg [15:0] sequence_number;
  reg [2:0]  engine;
  reg [63:0] grant;
  reg        fresh;
  reg        present;                   // a result arrived since the dsp reset
  reg [63:0] snapshot_grant;
  reg [23:0] snapshot_frequency;
  reg [23:0] snapshot_phase;
  reg [19:0] snapshot_error;

  wire [15:0] sequence_now = result_valid ? sequence_number + 16'd1 : sequence_number;
  wire [2:0]  engine_now = result_valid ? result_engine : engine;
  wire [63:0] grant_now = result_valid ? result_grant : grant;
  wire        fresh_now = result_valid || fresh;
  wire        overwritten = result_valid && fresh;
  wire        present_now = result_valid || present;

  always @(posedge clk) begin
    if (rst) begin
      sequence_number <= 16'd0;
      engine <= 3'd0;
      grant <= 64'd0;
      fresh <= 1'b0;
      present <= 1'b0;
      snapshot_grant <= 64'd0;
      snapshot_frequency <= 24'd0;
      snapshot_phase <= 24'd0;
      snapshot_error <= 20'd0;
    end else begin
      sequence_number <= sequence_now;
      engine <= engine_now;
      grant <= grant_now;
      fresh <= fresh_now && !snapshot_now;
      present <= present_now;

      // The selector keeps its last result through a dsp reset, so the
      // snapshot takes zeros until a result has arrived since the reset.
      if (snapshot_now) begin
        snapshot_grant <= grant_now;
        snapshot_frequency <= present_now ? result_frequency : 24'd0;
        snapshot_phase <= present_now ? result_phase : 24'd0;
        snapshot_error <= present_now ? result_error : 20'd0;
      end
    end
  end

  // COUNTERS
  wire [23:0] increments = {
    2'd0, overwritten,
    2'd0, burst_accepted,
    2'd0, missing_word,
    discarded,
    2'd0, drop_idle,
    2'd0, drop_short,
    2'd0, drop_spacing,
    2'd0, drop_no_grant
  };
  wire [127:0] counts;

  genvar i;

  generate
    for (i = 0; i < 8; i = i + 1) begin : counter
      cfo_counter u_counter (
          .clk      (clk),
          .rst      (rst),
          .clear    (clear_now[i]),
          .increment(increments[3*i+:3]),
          .count    (counts[16*i+:16])
      );
    end
  endgenerate

  // READ VALUE
  // Only a new read loads the value, so it is stable when the cfg side takes it.
  wire [2:0] engine_count = N_ENGINES[2:0];
  wire [31:0] status_word = {
    6'd0, rst ? 10'd0 : active_head, 7'd0, active_enable && !rst, 1'b0, engine_count, 1'b0, rst, idle && !rst, change_pending
  };

  always @(posedge clk) begin
    if (read_now) begin
      if (rst && read_index != INDEX_STATUS) begin
        read_value <= 32'd0;
      end else begin
        case (read_index)
          6'h03: read_value <= status_word;
          6'h04: read_value <= {16'd0, counts[15:0]};
          6'h05: read_value <= {16'd0, counts[31:16]};
          6'h06: read_value <= {16'd0, counts[47:32]};
          6'h07: read_value <= {16'd0, counts[63:48]};
          6'h08: read_value <= {16'd0, counts[79:64]};
          6'h09: read_value <= {16'd0, counts[95:80]};
          6'h0A: read_value <= {16'd0, counts[111:96]};
          6'h0B: read_value <= {16'd0, counts[127:112]};
          6'h10: read_value <= {7'd0, fresh_now, 5'd0, engine_now, sequence_now};
          6'h11: read_value <= snapshot_grant[31:0];
          6'h12: read_value <= snapshot_grant[63:32];
          6'h13: read_value <= {{8{snapshot_frequency[23]}}, snapshot_frequency};
          6'h14: read_value <= {8'd0, snapshot_phase};
          6'h15: read_value <= {12'd0, snapshot_error};
          default: read_value <= 32'd0;
        endcase
      end
    end
  end

endmodule
