`timescale 1ps / 1fs

module reset_xcheck_tb;

  localparam real DSP_HALF = 470.588;
  localparam real MAC_HALF = 1280.0;
  localparam real MAC_PHASE = 311.0;
  localparam real RESET_ASSERT = 1000.0;
  localparam real RESET_LENGTH = 40960.0;     // 16 mac cycles, above every minimum

  localparam IDLE_CYCLES = 400;
  localparam TAIL_CYCLES = 300;
  localparam HANDSHAKE_LIMIT = 64;
  localparam EAST_LIMIT = 400;
  localparam ARM_LIMIT = 100;
  localparam real RUN_LIMIT = 20000000.0;

  localparam [9:0]  HEAD = 10'd32;
  localparam [15:0] BURST_LENGTH = 16'd40;
  localparam [3:0]  BURST_NUMBER = 4'd5;

  localparam [7:0] ADDRESS_ID = 8'h00;
  localparam [7:0] ADDRESS_CTRL = 8'h04;
  localparam [7:0] ADDRESS_HEAD = 8'h08;
  localparam [7:0] ADDRESS_STATUS = 8'h0C;
  localparam [7:0] ADDRESS_BURSTS = 8'h28;

  // PORTS
  reg          dsp_clk = 1'b0;
  reg          mac_clk = 1'b0;
  reg          scan_clk = 1'b0;
  reg          dsp_rst_n = 1'bx;
  reg          cfg_rst_n = 1'bx;
  reg          mac_rst_n = 1'bx;
  reg  [127:0] s_axis_tdata = 128'd0;
  reg  [4:0]   s_axis_tuser = 5'd0;
  reg          s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [24:0]  m_axis_tuser;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  reg  [63:0]  mac_grant_data = 64'd0;
  reg          mac_grant_valid = 1'b0;
  wire         mac_grant_ready;
  wire         cfg_clk_out;
  reg  [7:0]   s_axil_awaddr = 8'd0;
  reg          s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  reg  [31:0]  s_axil_wdata = 32'd0;
  reg  [3:0]   s_axil_wstrb = 4'd0;
  reg          s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  reg          s_axil_bready = 1'b0;
  reg  [7:0]   s_axil_araddr = 8'd0;
  reg          s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  reg          s_axil_rready = 1'b0;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;

  masbate_cfo dut (
      .dsp_clk       (dsp_clk),
      .mac_clk       (mac_clk),
      .cfg_clk_out   (cfg_clk_out),
      .dsp_rst_n     (dsp_rst_n),
      .cfg_rst_n     (cfg_rst_n),
      .mac_rst_n     (mac_rst_n),
      .s_axis_tdata  (s_axis_tdata),
      .s_axis_tuser  (s_axis_tuser),
      .s_axis_tvalid (s_axis_tvalid),
      .s_axis_tready (s_axis_tready),
      .m_axis_tdata  (m_axis_tdata),
      .m_axis_tuser  (m_axis_tuser),
      .m_axis_tvalid (m_axis_tvalid),
      .m_axis_tlast  (m_axis_tlast),
      .mac_grant_data(mac_grant_data),
      .mac_grant_valid(mac_grant_valid),
      .mac_grant_ready(mac_grant_ready),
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
      .scan_clk      (scan_clk),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
  );

  // CLOCKS
  always #(DSP_HALF) dsp_clk = ~dsp_clk;

  initial begin
    #(MAC_PHASE);
    forever #(MAC_HALF) mac_clk = ~mac_clk;
  end

  // POWER-ON RESET
  // The resets start unknown and fall after time 0, so that the flops with an
  // asynchronous reset see a falling edge. The cfg synchronizer has no other way
  // into reset, since cfg_clk stays unknown until the joint release.
  reg released = 1'b0;

  initial begin
    #(RESET_ASSERT);
    dsp_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    #(RESET_LENGTH);
    dsp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    released = 1'b1;
  end

  // RELEASE BOUNDS
  // Checking starts after the last edge by which the specification wants each
  // domain out of reset: the 6th dsp edge, the 6th cfg edge and the 8th mac edge.
  integer dsp_edges = 0;
  integer cfg_edges = 0;
  integer mac_edges = 0;
  reg     cfg_previous = 1'bx;

  always @(posedge dsp_clk) begin
    if (released) begin
      dsp_edges = dsp_edges + 1;
    end
  end

  always @(cfg_clk_out) begin
    if (released && cfg_previous === 1'b0 && cfg_clk_out === 1'b1) begin
      cfg_edges = cfg_edges + 1;
    end
    cfg_previous = cfg_clk_out;
  end

  always @(posedge mac_clk) begin
    if (released) begin
      mac_edges = mac_edges + 1;
    end
  end

  wire dsp_armed = dsp_edges >= 6;
  wire cfg_armed = cfg_edges >= 6;
  wire mac_armed = mac_edges >= 8;

  always @(posedge dsp_armed) $display("dsp outputs checked from %0.3f ns", $realtime / 1000.0);
  always @(posedge cfg_armed) $display("cfg outputs checked from %0.3f ns", $realtime / 1000.0);
  always @(posedge mac_armed) $display("mac outputs checked from %0.3f ns", $realtime / 1000.0);

  // CHECKED OUTPUTS
  // The first CONTROLS entries are checked in every cycle. The East data is
  // defined in every cycle too, as zero while m_axis_tvalid is low, and the
  // read data only while s_axil_rvalid is high. scan_out is not checked: on a
  // stitched netlist it carries the last flop of each chain, which is data.
  localparam CONTROLS = 13;
  localparam ENTRIES = 16;

  reg [8*40-1:0] entry_name [0:ENTRIES-1];
  integer        entry_samples [0:ENTRIES-1];
  integer        entry_unknown [0:ENTRIES-1];
  integer        e;

  initial begin
    entry_name[0] = "cfg_clk_out";
    entry_name[1] = "s_axis_tready";
    entry_name[2] = "m_axis_tvalid";
    entry_name[3] = "m_axis_tlast";
    entry_name[4] = "m_axis_tuser[24]";
    entry_name[5] = "mac_grant_ready";
    entry_name[6] = "s_axil_awready";
    entry_name[7] = "s_axil_wready";
    entry_name[8] = "s_axil_bvalid";
    entry_name[9] = "s_axil_bresp";
    entry_name[10] = "s_axil_arready";
    entry_name[11] = "s_axil_rvalid";
    entry_name[12] = "s_axil_rresp";
    entry_name[13] = "m_axis_tdata";
    entry_name[14] = "m_axis_tuser[23:0]";
    entry_name[15] = "s_axil_rdata while s_axil_rvalid high";
    for (e = 0; e < ENTRIES; e = e + 1) begin
      entry_samples[e] = 0;
      entry_unknown[e] = 0;
    end
  end

  task sample;
    input integer index;
    input         unknown;
    begin
      entry_samples[index] = entry_samples[index] + 1;
      if (unknown) begin
        if (entry_unknown[index] == 0) begin
          $display("UNKNOWN %0s at %0.3f ns", entry_name[index], $realtime / 1000.0);
        end
        entry_unknown[index] = entry_unknown[index] + 1;
      end
    end
  endtask

  // SAMPLING
  // Outputs are sampled at the falling edge of their clock. The cfg outputs
  // are sampled on dsp_clk as well, since every cfg edge is a dsp edge and a
  // stopped or unknown cfg clock must not stop the sampling.
  always @(negedge dsp_clk) begin
    if (dsp_armed) begin
      sample(0, (^cfg_clk_out) === 1'bx);
      sample(1, (^s_axis_tready) === 1'bx);
      sample(2, (^m_axis_tvalid) === 1'bx);
      sample(3, (^m_axis_tlast) === 1'bx);
      sample(4, (^m_axis_tuser[24]) === 1'bx);
      sample(13, (^m_axis_tdata) === 1'bx);
      sample(14, (^m_axis_tuser[23:0]) === 1'bx);
    end
    if (cfg_armed) begin
      sample(6, (^s_axil_awready) === 1'bx);
      sample(7, (^s_axil_wready) === 1'bx);
      sample(8, (^s_axil_bvalid) === 1'bx);
      sample(9, (^s_axil_bresp) === 1'bx);
      sample(10, (^s_axil_arready) === 1'bx);
      sample(11, (^s_axil_rvalid) === 1'bx);
      sample(12, (^s_axil_rresp) === 1'bx);
      if (s_axil_rvalid === 1'b1) begin
        sample(15, (^s_axil_rdata) === 1'bx);
      end
    end
  end

  always @(negedge mac_clk) begin
    if (mac_armed) begin
      sample(5, (^mac_grant_ready) === 1'bx);
    end
  end

  // AXI4-LITE OUTPUTS AFTER THE JOINT RELEASE
  // cfg_clk has no known edge until the joint release clears the divider, and its first rise is dsp edge 4. With
  // the valid inputs low, the ready outputs are low from that cfg edge on. The valid outputs wait for the reset
  // pipeline, which reaches the register file on the third cfg edge (dsp edge 8). Each must be known and low
  // from its edge until the cfg outputs are checked in full.
  localparam READY_KNOWN_EDGE = 4;
  localparam VALID_KNOWN_EDGE = 8;

  integer ready_samples = 0;
  integer valid_samples = 0;
  integer window_failures = 0;

  task window_check;
    input [8*16-1:0] name;
    input            value;
    begin
      if (value !== 1'b0) begin
        if (window_failures == 0) begin
          $display("FAIL %0s is %b after dsp edge %0d of the joint release, expected known and low", name, value,
                   dsp_edges);
        end
        window_failures = window_failures + 1;
      end
    end
  endtask

  always @(negedge dsp_clk) begin
    if (released && !cfg_armed) begin
      if (dsp_edges >= READY_KNOWN_EDGE) begin
        ready_samples = ready_samples + 1;
        window_check("s_axil_awready", s_axil_awready);
        window_check("s_axil_wready", s_axil_wready);
        window_check("s_axil_arready", s_axil_arready);
      end
      if (dsp_edges >= VALID_KNOWN_EDGE) begin
        valid_samples = valid_samples + 1;
        window_check("s_axil_bvalid", s_axil_bvalid);
        window_check("s_axil_rvalid", s_axil_rvalid);
      end
    end
  end

  // EAST PORT
  integer east_words = 0;
  integer east_first = 0;
  integer east_last = 0;

  always @(negedge dsp_clk) begin
    if (dsp_armed && m_axis_tvalid === 1'b1) begin
      east_words = east_words + 1;
      if (m_axis_tuser[24] === 1'b1) begin
        east_first = east_first + 1;
      end
      if (m_axis_tlast === 1'b1) begin
        east_last = east_last + 1;
      end
    end
  end

  // BENCH FAILURES
  integer failures = 0;
  integer sram_unknown = 0;

  task fail;
    input [8*64-1:0] message;
    begin
      $display("FAIL %0s at %0.3f ns", message, $realtime / 1000.0);
      failures = failures + 1;
    end
  endtask

  task dsp_cycles;
    input integer count;
    integer n;
    begin
      for (n = 0; n < count; n = n + 1) begin
        @(negedge dsp_clk);
      end
    end
  endtask

  // AXI4-LITE MASTER
  // Requests change at falling dsp edges, which lie between cfg edges.
  reg [31:0] read_data;
  integer    waited;

  task axil_write;
    input [7:0]  address;
    input [31:0] data;
    begin
      @(negedge dsp_clk);
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      waited = 0;
      while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < HANDSHAKE_LIMIT) begin
        @(negedge dsp_clk);
        waited = waited + 1;
      end
      if (waited == HANDSHAKE_LIMIT) begin
        fail("write address and data never taken");
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      waited = 0;
      while (s_axil_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
        @(negedge dsp_clk);
        waited = waited + 1;
      end
      if (waited == HANDSHAKE_LIMIT) begin
        fail("no write response");
      end
      waited = 0;
      while (s_axil_bvalid !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
        @(negedge dsp_clk);
        waited = waited + 1;
      end
      s_axil_bready = 1'b0;
    end
  endtask

  task axil_read;
    input [7:0] address;
    begin
      @(negedge dsp_clk);
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      read_data = 32'hxxxxxxxx;
      waited = 0;
      while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
        @(negedge dsp_clk);
        waited = waited + 1;
      end
      if (waited == HANDSHAKE_LIMIT) begin
        fail("read address never taken");
      end
      s_axil_arvalid = 1'b0;
      waited = 0;
      while (s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
        @(negedge dsp_clk);
        waited = waited + 1;
      end
      if (waited == HANDSHAKE_LIMIT) begin
        fail("no read data");
      end
      read_data = s_axil_rdata;
      waited = 0;
      while (s_axil_rvalid !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
        @(negedge dsp_clk);
        waited = waited + 1;
      end
      s_axil_rready = 1'b0;
    end
  endtask

  // GRANT
  task push_grant;
    input [63:0] descriptor;
    begin
      @(negedge mac_clk);
      mac_grant_data = descriptor;
      mac_grant_valid = 1'b1;
      waited = 0;
      @(posedge mac_clk);
      while (mac_grant_ready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
        @(posedge mac_clk);
        waited = waited + 1;
      end
      if (waited == HANDSHAKE_LIMIT) begin
        fail("grant never taken");
      end
      @(negedge mac_clk);
      mac_grant_valid = 1'b0;
      mac_grant_data = 64'd0;
    end
  endtask

  // WEST BURST
  // QPSK symbols of amplitude 64 with signs from a 16-bit LFSR.
  reg [15:0] lfsr = 16'hACE1;
  integer    word_index;
  integer    byte_index;

  task send_burst;
    begin
      for (word_index = 0; word_index < BURST_LENGTH; word_index = word_index + 1) begin
        @(negedge dsp_clk);
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          s_axis_tdata[8*byte_index+:8] = lfsr[0] ? 8'hC0 : 8'h40;
        end
        s_axis_tvalid = 1'b1;
        s_axis_tuser = word_index == 0 ? {BURST_NUMBER, 1'b1} : 5'd0;
      end
      @(negedge dsp_clk);
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 5'd0;
      s_axis_tdata = 128'd0;
    end
  endtask

  initial begin
    #(RUN_LIMIT);
    $display("FAIL bench still running at %0.3f ns", $realtime / 1000.0);
    $finish;
  end

  // SEQUENCE
  integer polls;
  integer total_samples;
  integer total_unknown;

  initial begin
    wait (released);
    waited = 0;
    while (!(dsp_armed && cfg_armed && mac_armed) && waited < ARM_LIMIT) begin
      @(negedge dsp_clk);
      waited = waited + 1;
    end
    if (waited == ARM_LIMIT) begin
      fail("a domain did not leave reset");
    end

    // idle traffic
    dsp_cycles(IDLE_CYCLES);
    if (s_axis_tready !== 1'b1) begin
      fail("s_axis_tready not high after reset");
    end
    if (mac_grant_ready !== 1'b1) begin
      fail("mac_grant_ready not high after reset");
    end

    // settings for a short head
    axil_read(ADDRESS_ID);
    if (read_data !== 32'h43464F01) begin
      $display("FAIL ID read %h", read_data);
      failures = failures + 1;
    end
    axil_write(ADDRESS_HEAD, {22'd0, HEAD});
    axil_write(ADDRESS_CTRL, 32'd1);
    polls = 0;
    read_data = 32'd1;
    while (!(read_data[0] === 1'b0 && read_data[8] === 1'b1) && polls < 8) begin
      dsp_cycles(8);
      axil_read(ADDRESS_STATUS);
      polls = polls + 1;
    end
    if (polls == 8) begin
      fail("settings never became active");
    end

    // one burst
    push_grant({20'h5A5A5, 10'd17, 14'd1234, BURST_NUMBER, BURST_LENGTH});
    dsp_cycles(24);
    send_burst;
    waited = 0;
    while (east_last == 0 && waited < EAST_LIMIT) begin
      @(negedge dsp_clk);
      waited = waited + 1;
    end
    if (east_words != BURST_LENGTH || east_first != 1 || east_last != 1) begin
      $display("FAIL East port sent %0d words, %0d first and %0d last flags, expected %0d, 1 and 1",
               east_words, east_first, east_last, BURST_LENGTH);
      failures = failures + 1;
    end
    axil_read(ADDRESS_BURSTS);
    if (read_data !== 32'd1) begin
      $display("FAIL BURSTS read %h", read_data);
      failures = failures + 1;
    end

    // idle traffic again
    $display("East port sent %0d words of the burst", east_words);
    dsp_cycles(TAIL_CYCLES);

    // VERDICT
    total_samples = 0;
    total_unknown = 0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      $display("%-44s %6d samples %6d unknown", entry_name[e], entry_samples[e], entry_unknown[e]);
      if (entry_samples[e] == 0) begin
        $display("FAIL %0s never sampled", entry_name[e]);
        failures = failures + 1;
      end
      total_samples = total_samples + entry_samples[e];
      total_unknown = total_unknown + entry_unknown[e];
    end
    $display("AXI4-Lite outputs in reset: %0d samples from dsp edge %0d, %0d from dsp edge %0d, %0d not known and low",
             ready_samples, READY_KNOWN_EDGE, valid_samples, VALID_KNOWN_EDGE, window_failures);
    if (ready_samples == 0 || valid_samples == 0) begin
      fail("AXI4-Lite outputs in reset not sampled");
    end
    if (window_failures != 0) begin
      failures = failures + 1;
    end
    if (sram_unknown != 0) begin
      $display("FAIL %0d SRAM accesses with an unknown enable, write or row", sram_unknown);
      failures = failures + 1;
    end
    $display("dsp cycles after release: %0d", dsp_edges);
    if (total_unknown == 0 && failures == 0) begin
      $display("FIGURE four_state_reset %0d", CONTROLS);
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL (%0d unknown samples, %0d bench failures)", total_unknown, failures);
    end
    $finish;
  end

endmodule


// The kit's SRAM model has a specify path that Icarus cannot parse. This one
// keeps its unknown power-on contents, its unknown read while disabled and its
// corruption on an unknown access, and writes the word as given, where the
// kit's model ORs it into the old word. An unknown access counts as a failure
// once the dsp domain is out of reset.
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

  reg [127:0] mem [0:255];
  integer     row;

  always @(posedge clk) begin
    if ((^{ce_in, we_in, addr_in}) === 1'bx && ce_in !== 1'b0) begin
      if (reset_xcheck_tb.dsp_armed) begin
        $display("UNKNOWN SRAM control in %m at %0.3f ns", $realtime / 1000.0);
        reset_xcheck_tb.sram_unknown = reset_xcheck_tb.sram_unknown + 1;
      end
      for (row = 0; row < 256; row = row + 1) begin
        mem[row] <= 128'bx;
      end
      rd_out <= 128'bx;
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
