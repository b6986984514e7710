// Masbate-CFO burst-mode blind carrier-frequency acquirer.

module masbate_cfo #(
    parameter N_ENGINES = 2
) (
    input  wire         dsp_clk,
    input  wire         mac_clk,
    output wire         cfg_clk_out,
    input  wire         dsp_rst_n,
    input  wire         cfg_rst_n,
    input  wire         mac_rst_n,
    input  wire [127:0] s_axis_tdata,
    input  wire [4:0]   s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    output reg  [127:0] m_axis_tdata,
    output reg  [24:0]  m_axis_tuser,
    output reg          m_axis_tvalid,
    output reg          m_axis_tlast,
    input  wire [63:0]  mac_grant_data,
    input  wire         mac_grant_valid,
    output wire         mac_grant_ready,
    input  wire [7:0]   s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [7:0]   s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

  // CLOCKS
  wire dsp_clock;
  wire cfg_clock;
  wire mac_clock;

  cfo_clocks u_clocks (
      .dsp_clk    (dsp_clk),
      .mac_clk    (mac_clk),
      .scan_clk   (scan_clk),
      .test_mode  (test_mode),
      .dsp_rst_n  (dsp_rst_n),
      .cfg_rst_n  (cfg_rst_n),
      .dsp_clock  (dsp_clock),
      .cfg_clock  (cfg_clock),
      .mac_clock  (mac_clock),
      .cfg_clk_out(cfg_clk_out)
  );

  // RESETS
  // Either a dsp or a mac reset flushes both sides of the grant FIFO.
  wire grant_rst_n = dsp_rst_n & mac_rst_n;
  wire dsp_rst;
  wire cfg_rst;
  wire mac_rst;
  wire flush_rst;

  cfo_reset_sync u_dsp_reset (
      .clk  (dsp_clock),
      .rst_n(dsp_rst_n),
      .rst  (dsp_rst)
  );

  cfo_reset_sync u_cfg_reset (
      .clk  (cfg_clock),
      .rst_n(cfg_rst_n),
      .rst  (cfg_rst)
  );

  cfo_reset_sync u_mac_reset (
      .clk  (mac_clock),
      .rst_n(grant_rst_n),
      .rst  (mac_rst)
  );

  cfo_reset_sync u_flush_reset (
      .clk  (dsp_clock),
      .rst_n(grant_rst_n),
      .rst  (flush_rst)
  );

  // SCAN
  assign scan_out = 16'd0;

  // GRANT FIFO
  wire [255:0] grant_slots;
  wire [1:0]   grant_head;
  wire [2:0]   grant_waiting;
  wire [2:0]   grant_remove;

  cfo_grant_fifo u_grant_fifo (
      .mac_clk    (mac_clock),
      .mac_rst    (mac_rst),
      .grant_data (mac_grant_data),
      .grant_valid(mac_grant_valid),
      .grant_ready(mac_grant_ready),
      .clk        (dsp_clock),
      .rst        (flush_rst),
      .slots      (grant_slots),
      .head_slot  (grant_head),
      .waiting    (grant_waiting),
      .remove     (grant_remove)
  );

  // REGISTERS
  wire                    ctrl_enable;
  wire [9:0]              head_register;
  wire [N_ENGINES*16-1:0] gain_registers;
  wire [7:0]              clear_request;
  wire                    read_request;
  wire [5:0]              read_index;
  wire [31:0]             status_value;

  cfo_regs #(
      .N_ENGINES(N_ENGINES)
  ) u_regs (
      .clk           (cfg_clock),
      .rst           (cfg_rst),
      .s_axil_awaddr (s_axil_awaddr),
      .s_axil_awvalid(s_axil_awvalid),
      .s_axil_awready(s_axil_awready),
      .s_axil_wdata  (s_axil_wdata),
      .s_axil_wstrb  (s_axil_wstrb),
      .s_axil_wvalid (s_axil_wvalid),
      .s_axil_wready (s_axil_wready),
      .s_axil_bresp  (s_axil_bresp),
      .s_axil_bvalid (s_axil_bvalid),
      .s_axil_bready (s_axil_bready),
      .s_axil_araddr (s_axil_araddr),
      .s_axil_arvalid(s_axil_arvalid),
      .s_axil_arready(s_axil_arready),
      .s_axil_rdata  (s_axil_rdata),
      .s_axil_rresp  (s_axil_rresp),
      .s_axil_rvalid (s_axil_rvalid),
      .s_axil_rready (s_axil_rready),
      .ctrl_enable   (ctrl_enable),
      .head_length   (head_register),
      .gains         (gain_registers),
      .clear_request (clear_request),
      .read_request  (read_request),
      .read_index    (read_index),
      .status_value  (status_value)
  );

  // CAPTURE
  wire [127:0] head_word;
  wire         word_write;
  wire         word_load;
  wire         burst_start;
  wire         burst_accepted;
  wire [63:0]  burst_grant;
  wire         head_load;
  wire         head_last;
  wire         accept_enabled;
  wire [9:0]   active_head;
  wire         drop_no_grant;
  wire         drop_spacing;
  wire         drop_short;
  wire         drop_idle;
  wire [2:0]   discarded;
  wire         missing_word;

  cfo_capture u_capture (
      .clk           (dsp_clock),
      .rst           (dsp_rst),
      .s_axis_tdata  (s_axis_tdata),
      .s_axis_tuser  (s_axis_tuser),
      .s_axis_tvalid (s_axis_tvalid),
      .s_axis_tready (s_axis_tready),
      .grant_slots   (grant_slots),
      .grant_head    (grant_head),
      .grant_waiting (grant_waiting),
      .grant_remove  (grant_remove),
      .accept_enabled(accept_enabled),
      .head_length   (active_head),
      .head_register (head_register),
      .word          (head_word),
      .word_write    (word_write),
      .word_load     (word_load),
      .burst_start   (burst_start),
      .burst_accepted(burst_accepted),
      .burst_grant   (burst_grant),
      .head_load     (head_load),
      .head_last     (head_last),
      .drop_no_grant (drop_no_grant),
      .drop_spacing  (drop_spacing),
      .drop_short    (drop_short),
      .drop_idle     (drop_idle),
      .discarded     (discarded),
      .missing_word  (missing_word)
  );

  // SEQUENCER
  wire                    active_enable;
  wire                    change_pending;
  wire                    idle;
  wire [10:0]             ring_cycle;
  wire                    replay_valid;
  wire                    replay_first;
  wire                    replay_last;
  wire [10:0]             forward_address;
  wire [10:0]             backward_address;
  wire                    derotate_valid;
  wire                    derotate_first;
  wire                    derotate_last;
  wire [10:0]             derotate_address;
  wire                    replay_arrive;
  wire                    replay_first_out;
  wire                    replay_last_out;
  wire                    derotate_arrive;
  wire                    derotate_first_out;
  wire                    derotate_last_out;
  wire [N_ENGINES*16-1:0] burst_gains;
  wire [63:0]             result_grant;
  wire                    coarse_enable;
  wire                    engine_enable;
  wire                    derotator_enable;

  cfo_sequencer #(
      .N_ENGINES(N_ENGINES)
  ) u_sequencer (
      .clk             (dsp_clock),
      .rst             (dsp_rst),
      .ctrl_enable     (ctrl_enable),
      .head_register   (head_register),
      .gain_registers  (gain_registers),
      .active_enable   (active_enable),
      .active_head     (active_head),
      .change_pending  (change_pending),
      .accept_enabled  (accept_enabled),
      .idle            (idle),
      .burst_accepted  (burst_accepted),
      .burst_grant     (burst_grant),
      .head_load       (head_load),
      .head_last       (head_last),
      .ring_cycle      (ring_cycle),
      .replay_valid    (replay_valid),
      .replay_first    (replay_first),
      .replay_last     (replay_last),
      .forward_address (forward_address),
      .backward_address(backward_address),
      .derotate_valid  (derotate_valid),
      .derotate_first  (derotate_first),
      .derotate_last   (derotate_last),
      .derotate_address(derotate_address),
      .replay_arrive   (replay_arrive),
      .derotate_arrive (derotate_arrive),
      .east_last       (m_axis_tvalid && m_axis_tlast),
      .burst_gains     (burst_gains),
      .result_grant    (result_grant),
      .coarse_enable   (coarse_enable),
      .engine_enable   (engine_enable),
      .derotator_enable(derotator_enable)
  );

  // RING
  wire [127:0] forward_word;
  wire [127:0] backward_word;
  wire [127:0] derotate_word;

  cfo_ring u_ring (
      .clk               (dsp_clock),
      .rst               (dsp_rst),
      .cycle             (ring_cycle),
      .write_valid       (word_write),
      .write_load        (word_load),
      .write_word        (head_word),
      .replay_valid      (replay_valid),
      .replay_first      (replay_first),
      .replay_last       (replay_last),
      .forward_address   (forward_address),
      .backward_address  (backward_address),
      .derotate_valid    (derotate_valid),
      .derotate_first    (derotate_first),
      .derotate_last     (derotate_last),
      .derotate_address  (derotate_address),
      .forward_word      (forward_word),
      .backward_word     (backward_word),
      .replay_valid_out  (replay_arrive),
      .replay_first_out  (replay_first_out),
      .replay_last_out   (replay_last_out),
      .derotate_word     (derotate_word),
      .derotate_valid_out(derotate_arrive),
      .derotate_first_out(derotate_first_out),
      .derotate_last_out (derotate_last_out)
  );

  // COARSE ESTIMATOR
  wire        coarse_clock;
  wire        seed_valid;
  wire [23:0] seed;

  cfo_clock_gate u_coarse_gate (
      .clk        (dsp_clock),
      .enable     (coarse_enable),
      .scan_enable(scan_en),
      .gated_clk  (coarse_clock)
  );

  cfo_coarse u_coarse (
      .clk       (coarse_clock),
      .rst       (dsp_rst),
      .start     (burst_start),
      .last      (head_last),
      .data      (head_word),
      .seed_valid(seed_valid),
      .seed      (seed)
  );

  // LOOP ENGINES
  wire [N_ENGINES-1:0]    engine_done;
  wire [N_ENGINES*24-1:0] engine_frequencies;
  wire [N_ENGINES*24-1:0] engine_phases;
  wire [N_ENGINES*20-1:0] engine_errors;

  genvar i;

  generate
    for (i = 0; i < N_ENGINES; i = i + 1) begin : engine
      wire engine_clock;

      cfo_clock_gate u_gate (
          .clk        (dsp_clock),
          .enable     (engine_enable),
          .scan_enable(scan_en),
          .gated_clk  (engine_clock)
      );

      cfo_loop_engine #(
          .LANE    (i % 4),
          .BACKWARD(i % 2)
      ) u_engine (
          .clk      (engine_clock),
          .rst      (dsp_rst),
          .start    (replay_first_out),
          .last     (replay_last_out),
          .data     ((i % 2 == 1) ? backward_word : forward_word),
          .seed     (seed),
          .kp       (burst_gains[16*i+:8]),
          .ki       (burst_gains[16*i+8+:8]),
          .done     (engine_done[i]),
          .frequency(engine_frequencies[24*i+:24]),
          .phase    (engine_phases[24*i+:24]),
          .error    (engine_errors[20*i+:20])
      );
    end
  endgenerate

  // SELECTOR
  wire        selection_valid;
  wire [23:0] selected_frequency;
  wire [23:0] selected_phase;
  wire [19:0] selected_error;
  wire [2:0]  selected_engine;

  cfo_selector #(
      .N_ENGINES(N_ENGINES)
  ) u_selector (
      .clk        (dsp_clock),
      .rst        (dsp_rst),
      .done       (engine_done[0]),
      .frequencies(engine_frequencies),
      .phases     (engine_phases),
      .errors     (engine_errors),
      .head_length(active_head),
      .valid      (selection_valid),
      .frequency  (selected_frequency),
      .phase      (selected_phase),
      .error      (selected_error),
      .engine     (selected_engine)
  );

  // DEROTATOR
  wire         derotator_clock;
  wire         east_valid;
  wire         east_first;
  wire         east_last;
  wire [127:0] east_word;
  wire [23:0]  east_frequency;

  cfo_clock_gate u_derotator_gate (
      .clk        (dsp_clock),
      .enable     (derotator_enable),
      .scan_enable(scan_en),
      .gated_clk  (derotator_clock)
  );

  cfo_derotator u_derotator (
      .clk          (derotator_clock),
      .rst          (dsp_rst),
      .in_valid     (derotate_arrive),
      .in_first     (derotate_first_out),
      .in_last      (derotate_last_out),
      .in_data      (derotate_word),
      .frequency    (selected_frequency),
      .phase        (selected_phase),
      .out_valid    (east_valid),
      .out_first    (east_first),
      .out_last     (east_last),
      .out_data     (east_word),
      .out_frequency(east_frequency)
  );

  // EAST PORT
  always @(posedge dsp_clock) begin
    if (dsp_rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 25'd0;
      m_axis_tdata <= 128'd0;
    end else begin
      m_axis_tvalid <= east_valid;
      m_axis_tlast <= east_last;
      m_axis_tuser <= {east_first, east_frequency};
      m_axis_tdata <= east_word;
    end
  end

  // STATUS
  cfo_status #(
      .N_ENGINES(N_ENGINES)
  ) u_status (
      .clk             (dsp_clock),
      .rst             (dsp_rst),
      .drop_no_grant   (drop_no_grant),
      .drop_spacing    (drop_spacing),
      .drop_short      (drop_short),
      .drop_idle       (drop_idle),
      .discarded       (discarded),
      .missing_word    (missing_word),
      .burst_accepted  (burst_accepted),
      .result_valid    (selection_valid),
      .result_frequency(selected_frequency),
      .result_phase    (selected_phase),
      .result_error    (selected_error),
      .result_engine   (selected_engine),
      .result_grant    (result_grant),
      .change_pending  (change_pending),
      .idle            (idle),
      .active_enable   (active_enable),
      .active_head     (active_head),
      .clear_request   (clear_request),
      .read_request    (read_request),
      .read_index      (read_index),
      .read_value      (status_value)
  );

endmodule
