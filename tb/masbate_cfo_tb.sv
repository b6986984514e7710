`timescale 1ns/1ps

module masbate_cfo_tb;

  // OPERATIONS OF A CASE FILE
  localparam int OP_WEST = 1;
  localparam int OP_GRANT = 2;
  localparam int OP_RESET = 3;
  localparam int OP_WRITE = 4;
  localparam int OP_READ = 5;
  localparam int OP_EAST = 6;
  localparam int OP_SCAN = 7;
  localparam int OP_RANDOM = 8;
  localparam int OP_END = 9;

  localparam int MAX_OPS = 4096;
  localparam int MAX_WEST = 8192;
  localparam int MAX_EAST = 16384;

  // PORTS
  logic         dsp_clk = 1'b0;
  logic         mac_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         dsp_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         mac_rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic [4:0]   s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [24:0]  m_axis_tuser;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic [63:0]  mac_grant_data = '0;
  logic         mac_grant_valid = 1'b0;
  wire          mac_grant_ready;
  wire          cfg_clk_out;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  masbate_cfo dut (
      .dsp_clk(dsp_clk),
      .mac_clk(mac_clk),
      .cfg_clk_out(cfg_clk_out),
      .dsp_rst_n(dsp_rst_n),
      .cfg_rst_n(cfg_rst_n),
      .mac_rst_n(mac_rst_n),
      .s_axis_tdata(s_axis_tdata),
      .s_axis_tuser(s_axis_tuser),
      .s_axis_tvalid(s_axis_tvalid),
      .s_axis_tready(s_axis_tready),
      .m_axis_tdata(m_axis_tdata),
      .m_axis_tuser(m_axis_tuser),
      .m_axis_tvalid(m_axis_tvalid),
      .m_axis_tlast(m_axis_tlast),
      .mac_grant_data(mac_grant_data),
      .mac_grant_valid(mac_grant_valid),
      .mac_grant_ready(mac_grant_ready),
      .s_axil_awaddr(s_axil_awaddr),
      .s_axil_awvalid(s_axil_awvalid),
      .s_axil_awready(s_axil_awready),
      .s_axil_wdata(s_axil_wdata),
      .s_axil_wstrb(s_axil_wstrb),
      .s_axil_wvalid(s_axil_wvalid),
      .s_axil_wready(s_axil_wready),
      .s_axil_bresp(s_axil_bresp),
      .s_axil_bvalid(s_axil_bvalid),
      .s_axil_bready(s_axil_bready),
      .s_axil_araddr(s_axil_araddr),
      .s_axil_arvalid(s_axil_arvalid),
      .s_axil_arready(s_axil_arready),
      .s_axil_rdata(s_axil_rdata),
      .s_axil_rresp(s_axil_rresp),
      .s_axil_rvalid(s_axil_rvalid),
      .s_axil_rready(s_axil_rready),
      .scan_clk(scan_clk),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  // CASE DATA
  logic [255:0] script [0:MAX_OPS-1];
  logic [127:0] west_pool [0:MAX_WEST-1];
  logic [127:0] east_pool [0:MAX_EAST-1];

  logic [7:0]  op_code  [0:MAX_OPS-1];
  int unsigned op_cycle [0:MAX_OPS-1];
  logic [31:0] op_a [0:MAX_OPS-1];
  logic [31:0] op_b [0:MAX_OPS-1];
  logic [31:0] op_c [0:MAX_OPS-1];
  logic [31:0] op_d [0:MAX_OPS-1];
  logic [23:0] op_e [0:MAX_OPS-1];
  logic [63:0] op_x [0:MAX_OPS-1];

  int west_list [0:MAX_OPS-1];
  int grant_list [0:MAX_OPS-1];
  int reset_list [0:MAX_OPS-1];
  int write_list [0:MAX_OPS-1];
  int read_list [0:MAX_OPS-1];
  int east_list [0:MAX_OPS-1];
  int event_list [0:MAX_OPS-1];
  int west_n = 0;
  int grant_n = 0;
  int reset_n = 0;
  int write_n = 0;
  int read_n = 0;
  int east_n = 0;
  int event_n = 0;
  int unsigned end_cycle = 0;
  int figure_flag = 0;
  int fill_mode = 0;
  string test_name = "";

  // BENCH STATE
  real dsp_period = 0.941176;
  int unsigned edge_count = 0;
  int unsigned mac_cycle = 0;
  int unsigned cfg_count = 0;
  int errors = 0;
  bit checks_on = 1'b0;
  bit checks_armed = 1'b0;
  int unsigned checks_from = 0;
  bit scan_active = 1'b0;
  bit random_active = 1'b0;
  int unsigned random_until = 0;

  int unsigned dsp_low_edge = 0;
  int unsigned dsp_high_edge = 0;
  int unsigned dsp_low_mac = 0;
  int unsigned dsp_high_mac = 0;
  int unsigned mac_low_mac = 0;
  int unsigned mac_high_mac = 0;
  int unsigned cfg_low_cfg = 0;
  int unsigned cfg_high_cfg = 0;
  int unsigned release_edge = 0;
  bit lead_seen = 1'b0;
  int follow_shift = 0;
  int unsigned cfg_out_rises = 0;
  logic cfg_previous = 1'b0;

  always @(posedge dsp_clk) edge_count <= edge_count + 1;
  always @(posedge mac_clk) mac_cycle <= mac_cycle + 1;
  always @(posedge cfg_clk_out) cfg_out_rises <= cfg_out_rises + 1;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR edge %0d: %s", edge_count, text);
  endtask

  // FOLLOWING SEGMENTS
  // A burst flagged to follow the lead grant is placed by the generator at a nominal cycle and moved by the
  // difference between the edge the grant was actually taken and its nominal edge.
  localparam int unsigned NEVER = 32'h7000_0000;

  function automatic int unsigned west_cycle(input int op);
    if (!op_c[op][11])
      return op_cycle[op];
    return lead_seen ? int'(op_cycle[op]) + follow_shift : NEVER;
  endfunction

  function automatic int unsigned east_cycle(input int op);
    if (!op_x[op][31])
      return op_cycle[op];
    return lead_seen ? int'(op_cycle[op]) + follow_shift : NEVER;
  endfunction

  // LOADING
  task automatic load_case();
    string path;
    int index;
    for (index = 0; index < MAX_OPS; index = index + 1)
      script[index] = '0;
    for (index = 0; index < MAX_WEST; index = index + 1)
      west_pool[index] = '0;
    for (index = 0; index < MAX_EAST; index = index + 1)
      east_pool[index] = '0;
    path = $sformatf("tests/cases/%s.hex", test_name);
    $readmemh(path, script);
    $readmemh("tests/cases/west_words.hex", west_pool);
    $readmemh("tests/cases/east_words.hex", east_pool);
    for (index = 0; index < MAX_OPS; index = index + 1) begin
      op_code[index] = script[index][255:248];
      op_cycle[index] = script[index][247:216];
      op_a[index] = script[index][215:184];
      op_b[index] = script[index][183:152];
      op_c[index] = script[index][151:120];
      op_d[index] = script[index][119:88];
      op_e[index] = script[index][87:64];
      op_x[index] = script[index][63:0];
      case (op_code[index])
        OP_WEST: begin west_list[west_n] = index; west_n = west_n + 1; end
        OP_GRANT: begin grant_list[grant_n] = index; grant_n = grant_n + 1; end
        OP_RESET: begin reset_list[reset_n] = index; reset_n = reset_n + 1; end
        OP_WRITE: begin write_list[write_n] = index; write_n = write_n + 1; end
        OP_READ: begin read_list[read_n] = index; read_n = read_n + 1; end
        OP_EAST: begin east_list[east_n] = index; east_n = east_n + 1; end
        OP_SCAN, OP_RANDOM: begin event_list[event_n] = index; event_n = event_n + 1; end
        OP_END: begin
          end_cycle = op_cycle[index];
          figure_flag = op_a[index];
          fill_mode = op_b[index];
        end
        default: ;
      endcase
    end
  endtask

  // RESETS
  task automatic apply_reset(input int mask, input int duration_ps, input int offset_ps);
    fork
      begin
        #(offset_ps * 0.001);
        if (mask[0]) begin
          dsp_rst_n = 1'b0;
          dsp_low_edge = edge_count + 1;
          dsp_low_mac = mac_cycle + 1;
        end
        if (mask[1]) begin
          cfg_rst_n = 1'b0;
          cfg_low_cfg = cfg_count + 1;
        end
        if (mask[2]) begin
          mac_rst_n = 1'b0;
          mac_low_mac = mac_cycle + 1;
        end
        #(duration_ps * 0.001);
        if (mask[0]) begin
          dsp_rst_n = 1'b1;
          dsp_high_edge = edge_count + 1;
          dsp_high_mac = mac_cycle + 1;
          release_edge = edge_count + 1;
          checks_armed = 1'b1;
          checks_from = edge_count + 12;
        end
        if (mask[1]) begin
          cfg_rst_n = 1'b1;
          cfg_high_cfg = cfg_count + 1;
          release_edge = edge_count + 1;
        end
        if (mask[2]) begin
          mac_rst_n = 1'b1;
          mac_high_mac = mac_cycle + 1;
        end
      end
    join_none
  endtask

  // CFG CLOCK PHASE AFTER A JOINT RELEASE
  // Edge 1 is the first dsp_clk rising edge at which dsp_rst_n or cfg_rst_n is seen high after both were seen
  // low. The divider keeps its old phase through edges 1 and 2, is cleared on edge 3 and so first rises in its
  // fixed phase on edge 4. The level is sampled half a cycle after each edge.
  localparam int JOINT_EDGES = 8;

  bit joint_low = 1'b0;
  int joint_step = 0;
  int unsigned joint_edge = 0;
  logic cfg_settled = 1'b0;
  logic cfg_before_joint = 1'b0;

  always @(posedge dsp_clk) begin
    if (dsp_rst_n === 1'b0 && cfg_rst_n === 1'b0) begin
      joint_low = 1'b1;
      joint_step = 0;
    end else if (joint_low) begin
      joint_low = 1'b0;
      joint_step = 1;
      joint_edge = edge_count + 1;
      cfg_before_joint = cfg_settled;
    end else if (joint_step > 0 && joint_step < JOINT_EDGES) begin
      joint_step = joint_step + 1;
    end else begin
      joint_step = 0;
    end
  end

  always @(negedge dsp_clk) begin
    logic expected;
    if (joint_step > 0 && !scan_active) begin
      case (joint_step)
        1: expected = ~cfg_before_joint;
        2: expected = cfg_before_joint;
        default: expected = (joint_step % 2 == 0);
      endcase
      if (cfg_clk_out !== expected)
        fail($sformatf("cfg_clk_out %b after edge %0d of the joint release at edge %0d, expected %b",
                       cfg_clk_out, joint_step, joint_edge, expected));
      else if (joint_step == JOINT_EDGES)
        $display("NOTE joint reset released at edge %0d, cfg_clk_out low after its edge 3 and rising on edge 4",
                 joint_edge);
    end
    cfg_settled = cfg_clk_out;
  end

  // SCAN SHIFT
  task automatic scan_shift(input int cycles);
    fork
      begin
        int unsigned rises_before;
        int unsigned rises;
        scan_active = 1'b1;
        checks_on = 1'b0;
        checks_armed = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        #20.0;
        rises_before = cfg_out_rises;
        repeat (cycles) begin
          scan_in = $urandom;
          #5.0 scan_clk = 1'b1;
          #5.0 scan_clk = 1'b0;
        end
        rises = cfg_out_rises - rises_before;
        $display("NOTE cfg_clk_out rose %0d times in %0d scan_clk cycles", rises, cycles);
        if (!((rises + 2 >= cycles && rises <= cycles + 2) || (rises + 2 >= cycles / 2 && rises <= cycles / 2 + 2)))
          fail($sformatf("cfg_clk_out rose %0d times in %0d scan_clk cycles", rises, cycles));
        #20.0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        scan_active = 1'b0;
      end
    join_none
  endtask

  // WEST PORT
  int west_i = 0;
  bit west_reactive_taken = 1'b0;

  task automatic drive_fill();
    if (fill_mode == 1) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_axis_tuser = {4'($urandom), 1'b0};
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = '0;
      s_axis_tuser = '0;
    end
  endtask

  task automatic drive_west(input int unsigned n);
    int op;
    int unsigned k;
    if (random_active) begin
      s_axis_tvalid = 1'($urandom);
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_axis_tuser = 5'($urandom);
      return;
    end
    while (west_i < west_n) begin
      op = west_list[west_i];
      if (op_c[op][10] ? west_reactive_taken : (n >= west_cycle(op) + op_a[op])) begin
        west_i = west_i + 1;
        west_reactive_taken = 1'b0;
      end else begin
        break;
      end
    end
    if (west_i < west_n && n >= west_cycle(west_list[west_i])) begin
      op = west_list[west_i];
      k = n - west_cycle(op);
      if (op_c[op][10]) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = west_pool[op_b[op]];
        s_axis_tuser = {op_c[op][4:1], 1'b1};
      end else if (op_c[op][8]) begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
        s_axis_tuser = {4'($urandom), op_c[op][9]};
      end else begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = west_pool[op_b[op] + k];
        if (k == 0 && op_c[op][0])
          s_axis_tuser = {op_c[op][4:1], 1'b1};
        else
          s_axis_tuser = {4'($urandom), 1'b0};
      end
    end else begin
      drive_fill();
    end
  endtask

  task automatic sample_west(input int unsigned n);
    int op;
    if (west_i < west_n && n >= west_cycle(west_list[west_i])) begin
      op = west_list[west_i];
      if (op_c[op][10] && s_axis_tready === 1'b1) begin
        west_reactive_taken = 1'b1;
        $display("NOTE marked word taken at edge %0d, %0d edges after dsp_rst_n rose", n, n - dsp_high_edge + 1);
      end
    end
  endtask

  // READY AFTER RESET
  // A released reset passes two synchronizer flops and two pipeline flops, so a ready cannot rise before the
  // fourth edge of its domain after the reset input rises.
  task automatic check_tready(input int unsigned n);
    if (!dsp_rst_n) begin
      if (n >= dsp_low_edge + 5 && s_axis_tready !== 1'b0)
        fail("s_axis_tready high while the dsp domain is in reset");
      if (n >= dsp_low_edge + 5 && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high while the dsp domain is in reset");
    end else if (n >= dsp_high_edge + 6 && s_axis_tready !== 1'b1) begin
      fail("s_axis_tready low with the dsp domain out of reset");
    end else if (n < dsp_high_edge + 4 && s_axis_tready === 1'b1) begin
      fail("s_axis_tready high before the dsp reset release passed its synchronizer and pipeline");
    end
  endtask

  // EAST PORT
  int east_i = 0;
  bit east_cut_seen = 1'b0;
  int first_seen = 0;
  int overhead_worst = -1000000;
  int unsigned sustained_words = 0;

  task automatic check_east(input int unsigned n);
    int op;
    int unsigned first;
    int unsigned k;
    bit expected;
    logic [127:0] word;
    logic [24:0] user;
    logic last;
    int overhead;
    while (east_i < east_n && n >= east_cycle(east_list[east_i]) + op_a[east_list[east_i]]) begin
      east_i = east_i + 1;
      east_cut_seen = 1'b0;
    end
    expected = 1'b0;
    k = 0;
    op = 0;
    if (east_i < east_n && n >= east_cycle(east_list[east_i])) begin
      op = east_list[east_i];
      first = east_cycle(op);
      k = n - first;
      expected = 1'b1;
      if (op_c[op] != 0 && n >= op_c[op]) begin
        if (n > op_d[op] || east_cut_seen) begin
          expected = 1'b0;
        end else if (m_axis_tvalid !== 1'b1) begin
          expected = 1'b0;
          east_cut_seen = 1'b1;
        end
      end
    end
    if (expected) begin
      word = (op_x[op][63:48] != 0 && k >= op_x[op][63:48]) ? '0 : east_pool[op_b[op] + k];
      user = {k == 0, op_e[op]};
      last = (k == op_a[op] - 1);
    end else begin
      word = '0;
      user = '0;
      last = 1'b0;
    end
    if (m_axis_tvalid !== expected || m_axis_tdata !== word || m_axis_tuser !== user || m_axis_tlast !== last) begin
      fail($sformatf("East expected valid %0d word %0d first %0d last %0d tag %06h data %032h, seen valid %b first %b last %b tag %06h data %032h",
                     expected, k, user[24], last, user[23:0], word, m_axis_tvalid, m_axis_tuser[24], m_axis_tlast,
                     m_axis_tuser[23:0], m_axis_tdata));
    end

    // figures
    if (m_axis_tvalid === 1'b1 && m_axis_tuser[24] === 1'b1 && first_seen < east_n) begin
      op = east_list[first_seen];
      overhead = int'(n) - int'(op_x[op][30:0]) - (op_x[op][31] ? follow_shift : 0) - 2 * int'(op_x[op][47:32]);
      if (overhead > overhead_worst)
        overhead_worst = overhead;
      first_seen = first_seen + 1;
    end
    if (east_n > 0 && m_axis_tvalid === 1'b1 && n >= east_cycle(east_list[0])
        && n < east_cycle(east_list[east_n-1]) + op_a[east_list[east_n-1]])
      sustained_words = sustained_words + 1;
  endtask

  // AXI4-LITE MASTER
  int write_i = 0;
  int write_address_op = -1;
  int write_response_op = -1;
  int unsigned write_presented = 0;
  int write_wait = 0;
  bit write_expect_b = 1'b0;
  bit write_b_seen = 1'b0;
  int unsigned paired_write_cfg = 0;
  int read_i = 0;
  int read_address_op = -1;
  int read_response_op = -1;
  int unsigned read_presented = 0;
  int read_wait = 0;
  bit read_expect_r = 1'b0;
  bit read_r_seen = 1'b0;
  logic [31:0] read_held_data = '0;
  logic [1:0] read_held_resp = '0;
  bit last_alternative = 1'b0;

  task automatic axi_drive(input int unsigned n);
    int op;
    if (random_active) begin
      s_axil_awvalid = 1'($urandom);
      s_axil_wvalid = 1'($urandom);
      s_axil_arvalid = 1'($urandom);
      s_axil_bready = 1'($urandom);
      s_axil_rready = 1'($urandom);
      s_axil_awaddr = 8'($urandom);
      s_axil_araddr = 8'($urandom);
      s_axil_wdata = $urandom;
      s_axil_wstrb = 4'($urandom);
      return;
    end

    // write channel
    if (write_address_op < 0 && write_response_op < 0 && write_i < write_n
        && op_cycle[write_list[write_i]] <= n) begin
      op = write_list[write_i];
      write_i = write_i + 1;
      write_address_op = op;
      write_presented = cfg_count;
      if (!op_c[op][10] && n > op_cycle[op] + 16)
        fail($sformatf("AXI write to %02h started %0d edges late", op_a[op], n - op_cycle[op]));
    end
    if (write_address_op >= 0) begin
      op = write_address_op;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_awaddr = op_a[op][7:0];
      s_axil_wdata = op_b[op];
      s_axil_wstrb = op_c[op][3:0];
    end else begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_awaddr = 8'($urandom);
      s_axil_wdata = $urandom;
      s_axil_wstrb = 4'($urandom);
    end
    if (write_response_op >= 0 && write_b_seen && write_wait > 0)
      write_wait = write_wait - 1;
    s_axil_bready = (write_response_op >= 0 && write_wait == 0);

    // read channel
    if (read_address_op < 0 && read_response_op < 0 && read_i < read_n && op_cycle[read_list[read_i]] <= n) begin
      op = read_list[read_i];
      read_i = read_i + 1;
      read_address_op = op;
      read_presented = cfg_count;
      if (!op_e[op][5] && n > op_cycle[op] + 16)
        fail($sformatf("AXI read of %02h started %0d edges late", op_a[op], n - op_cycle[op]));
    end
    if (read_address_op >= 0) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = op_a[read_address_op][7:0];
    end else begin
      s_axil_arvalid = 1'b0;
      s_axil_araddr = 8'($urandom);
    end
    if (read_response_op >= 0 && read_r_seen && read_wait > 0)
      read_wait = read_wait - 1;
    s_axil_rready = (read_response_op >= 0 && read_wait == 0);
  endtask

  task automatic check_read_data(input int op);
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] expected;
    bit good;
    mask = op_c[op];
    value = s_axil_rdata & mask;
    good = 1'b1;
    expected = op_b[op] & mask;
    case (op_e[op][1:0])
      2'd0: good = (value == expected);
      2'd1: begin
        if (value == expected) begin
          last_alternative = 1'b0;
        end else if (value == (op_d[op] & mask)) begin
          last_alternative = 1'b1;
        end else begin
          good = 1'b0;
        end
        $display("NOTE read of %02h returned %08h, outcome %0d", op_a[op], s_axil_rdata, last_alternative);
      end
      2'd2: begin
        expected = (last_alternative ? op_d[op] : op_b[op]) & mask;
        good = (value == expected);
      end
      default: good = (value >= op_b[op] && value <= op_d[op]);
    endcase
    if (!good)
      fail($sformatf("read of %02h returned %08h, expected %08h (alternative %08h, mask %08h, mode %0d)",
                     op_a[op], s_axil_rdata, op_b[op], op_d[op], mask, op_e[op][1:0]));
    if (s_axil_rresp !== (op_e[op][4] ? 2'b10 : 2'b00))
      fail($sformatf("read of %02h answered %0d", op_a[op], s_axil_rresp));
  endtask

  task automatic axi_sample();
    int op;
    if (random_active || !checks_on)
      return;

    // reset
    if (!cfg_rst_n && cfg_count >= cfg_low_cfg + 4) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
        fail("AXI4-Lite ready or valid high while cfg is in reset");
    end

    // write response
    if (s_axil_bvalid === 1'b1) begin
      if (write_response_op < 0) begin
        fail("s_axil_bvalid without a write");
      end else begin
        write_b_seen = 1'b1;
        if (s_axil_bready) begin
          op = write_response_op;
          if (s_axil_bresp !== (op_c[op][8] ? 2'b10 : 2'b00))
            fail($sformatf("write to %02h answered %0d", op_a[op], s_axil_bresp));
          write_response_op = -1;
          write_b_seen = 1'b0;
        end
      end
    end else if (write_expect_b || write_b_seen) begin
      fail("s_axil_bvalid not high from the cycle after the write until taken");
    end
    write_expect_b = 1'b0;

    // write address and data
    if (s_axil_awready !== s_axil_wready)
      fail("s_axil_awready and s_axil_wready differ");
    if (s_axil_awready === 1'b1) begin
      if (write_address_op < 0) begin
        fail("s_axil_awready without a write request");
      end else if (write_response_op >= 0) begin
        fail("write taken while its predecessor's response waits");
      end else begin
        op = write_address_op;
        if (op_c[op][10]) begin
          if (!cfg_rst_n)
            fail("write taken during cfg reset");
          else if (cfg_count > cfg_high_cfg + 7)
            fail("write not taken within 6 cfg cycles after cfg reset");
        end
        write_response_op = op;
        write_address_op = -1;
        write_expect_b = 1'b1;
        write_b_seen = 1'b0;
        write_wait = op_c[op][19:12];
        if (op_c[op][9])
          paired_write_cfg = cfg_count;
      end
    end else if (write_address_op >= 0) begin
      op = write_address_op;
      if (op_c[op][10]) begin
        if (cfg_rst_n && cfg_count > cfg_high_cfg + 7)
          fail("write not taken within 6 cfg cycles after cfg reset");
      end else if (cfg_count >= write_presented + 3) begin
        fail($sformatf("write to %02h not taken", op_a[op]));
        write_address_op = -1;
      end
    end

    // read data
    if (s_axil_rvalid === 1'b1) begin
      if (read_response_op < 0) begin
        fail("s_axil_rvalid without a read");
      end else begin
        op = read_response_op;
        if (read_r_seen && (s_axil_rdata !== read_held_data || s_axil_rresp !== read_held_resp))
          fail("read data changed while waiting for s_axil_rready");
        read_r_seen = 1'b1;
        read_held_data = s_axil_rdata;
        read_held_resp = s_axil_rresp;
        if (s_axil_rready) begin
          check_read_data(op);
          read_response_op = -1;
          read_r_seen = 1'b0;
        end
      end
    end else if (read_expect_r || read_r_seen) begin
      fail("s_axil_rvalid not high from the cycle after the read until taken");
    end
    read_expect_r = 1'b0;

    // read address
    if (s_axil_arready === 1'b1) begin
      if (read_address_op < 0) begin
        fail("s_axil_arready without a read request");
      end else if (read_response_op >= 0) begin
        fail("read taken while its predecessor's data waits");
      end else begin
        op = read_address_op;
        if (op_e[op][5]) begin
          if (!cfg_rst_n)
            fail("read taken during cfg reset");
          else if (cfg_count > cfg_high_cfg + 7)
            fail("read not taken within 6 cfg cycles after cfg reset");
          else
            $display("NOTE read held through cfg reset taken %0d cfg cycles after cfg_rst_n rose",
                     cfg_count - cfg_high_cfg + 1);
        end
        if (op_e[op][6] && paired_write_cfg != cfg_count)
          fail("paired write and read not taken in the same cycle");
        read_response_op = op;
        read_address_op = -1;
        read_expect_r = 1'b1;
        read_r_seen = 1'b0;
        read_wait = op_e[op][15:8];
      end
    end else if (read_address_op >= 0) begin
      op = read_address_op;
      if (op_e[op][5]) begin
        if (cfg_rst_n && cfg_count > cfg_high_cfg + 7)
          fail("read not taken within 6 cfg cycles after cfg reset");
      end else if (cfg_count >= read_presented + 3) begin
        fail($sformatf("read of %02h not taken", op_a[op]));
        read_address_op = -1;
      end
    end
  endtask

  // GRANTS
  int grant_i = 0;
  int grant_op = -1;
  int unsigned grant_presented = 0;
  int post_reset_count = -1;
  int post_reset_op = -1;

  task automatic mac_drive();
    int op;
    if (random_active) begin
      mac_grant_valid = 1'($urandom);
      mac_grant_data = {$urandom, $urandom};
      return;
    end
    if (post_reset_count == 0) begin
      op = post_reset_op;
      apply_reset(op_c[op][10:8], op_d[op], 0);
      post_reset_count = -1;
    end else if (post_reset_count > 0) begin
      post_reset_count = post_reset_count - 1;
    end
    if (grant_op < 0 && grant_i < grant_n && op_cycle[grant_list[grant_i]] <= edge_count + 1) begin
      grant_op = grant_list[grant_i];
      grant_i = grant_i + 1;
      grant_presented = mac_cycle;
    end
    if (grant_op >= 0) begin
      mac_grant_valid = 1'b1;
      mac_grant_data = op_x[grant_op];
    end else begin
      mac_grant_valid = 1'b0;
      mac_grant_data = {$urandom, $urandom};
    end
  endtask

  task automatic mac_sample();
    int op;
    int unsigned later;
    if (random_active || !checks_on)
      return;
    if ((!mac_rst_n && mac_cycle >= mac_low_mac + 5) || (!dsp_rst_n && mac_cycle >= dsp_low_mac + 10)) begin
      if (mac_grant_ready !== 1'b0)
        fail("mac_grant_ready high while a grant FIFO side is in reset");
    end
    later = (mac_high_mac > dsp_high_mac) ? mac_high_mac : dsp_high_mac;
    if (mac_rst_n && dsp_rst_n && mac_cycle < later + 3 && mac_grant_ready === 1'b1)
      fail("mac_grant_ready high before the reset release passed its synchronizer and pipeline");
    if (grant_op < 0)
      return;
    op = grant_op;
    if (mac_grant_ready === 1'b1) begin
      if (op_a[op][1] && edge_count + 1 < op_b[op])
        fail($sformatf("grant taken at edge %0d while the FIFO should be full", edge_count + 1));
      if (op_a[op][2]) begin
        if (!mac_rst_n || !dsp_rst_n)
          fail("grant taken during reset");
        else if (mac_cycle > later + 8)
          fail("grant not taken within 8 mac cycles after reset");
        else
          $display("NOTE held grant taken %0d mac cycles after the later reset rose", mac_cycle - later + 1);
      end
      if (op_a[op][3]) begin
        lead_seen = 1'b1;
        follow_shift = int'(edge_count + 1) - int'(op_b[op]);
        $display("NOTE lead grant taken before edge %0d, %0d edges from its nominal edge", edge_count + 1,
                 follow_shift);
        if (follow_shift > 24 || follow_shift < -24)
          fail($sformatf("lead grant taken %0d edges from its nominal edge", follow_shift));
      end
      if (op_c[op][11]) begin
        post_reset_count = op_c[op][7:0];
        post_reset_op = op;
      end
      grant_op = -1;
    end else if (op_a[op][2]) begin
      if (mac_rst_n && dsp_rst_n && mac_cycle > later + 8)
        fail("grant not taken within 8 mac cycles after reset");
    end else if (op_a[op][0] && mac_cycle >= grant_presented + 4) begin
      fail($sformatf("grant %016h not taken", op_x[op]));
      grant_op = -1;
    end
  endtask

  // SCHEDULED RESETS, SCAN AND RANDOM INPUTS
  int reset_i = 0;
  int event_i = 0;

  task automatic start_events(input int unsigned n);
    int op;
    while (reset_i < reset_n && op_cycle[reset_list[reset_i]] <= n) begin
      op = reset_list[reset_i];
      apply_reset(op_a[op], op_b[op], op_e[op]);
      reset_i = reset_i + 1;
    end
    while (event_i < event_n && op_cycle[event_list[event_i]] <= n) begin
      op = event_list[event_i];
      if (op_code[op] == OP_SCAN) begin
        scan_shift(op_a[op]);
      end else begin
        random_active = 1'b1;
        random_until = n + op_a[op];
      end
      event_i = event_i + 1;
    end
    if (random_active && n >= random_until) begin
      random_active = 1'b0;
      s_axis_tvalid = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      mac_grant_valid = 1'b0;
    end
  endtask

  // END OF RUN
  task automatic finish_run();
    if (west_i < west_n)
      fail($sformatf("%0d West segments not driven", west_n - west_i));
    if (grant_i < grant_n || grant_op >= 0)
      fail("grants left unsent");
    if (write_i < write_n || write_address_op >= 0 || write_response_op >= 0)
      fail("AXI writes left unfinished");
    if (read_i < read_n || read_address_op >= 0 || read_response_op >= 0)
      fail("AXI reads left unfinished");
    if (first_seen < east_n)
      fail($sformatf("%0d of %0d East bursts never started", east_n - first_seen, east_n));
    $display("FIGURE first_word_overhead %0d", first_seen > 0 ? overhead_worst : 9999);

    // Derotated words out per dsp cycle, counted from the first word of the first burst to the last word of the
    // last burst of the run. Back-to-back bursts at the minimum spacing with L = H + 32 give exactly 1.0.
    if (figure_flag[0] && east_n > 0)
      $display("FIGURE words_per_cycle %0.4f", real'(sustained_words)
               / real'(op_cycle[east_list[east_n-1]] + op_a[east_list[east_n-1]] - op_cycle[east_list[0]]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // MAIN LOOPS
  initial begin
    int unsigned n;
    bit cfg_point;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", dsp_period))
      $display("NOTE no +period_ns given, dsp_clk at %0.6f ns", dsp_period);
    load_case();
    if (end_cycle == 0 || west_n == 0 || east_n == 0) begin
      $display("BENCH FAIL case %s is missing or empty", test_name);
      $finish;
    end
    $display("NOTE run %s: %0d West segments, %0d grants, %0d writes, %0d reads, %0d East bursts, %0d edges",
             test_name, west_n, grant_n, write_n, read_n, east_n, end_cycle);
    fork
      forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
      begin
        #0.37;
        forever #1.28 mac_clk = ~mac_clk;
      end
      begin
        #((end_cycle + 3000) * dsp_period);
        $display("ERROR watchdog expired at edge %0d", edge_count);
        $display("BENCH FAIL watchdog");
        $finish;
      end
      forever begin
        @(negedge mac_clk);
        mac_drive();
        #0.64;
        mac_sample();
      end
    join_none

    // power-on or random start
    for (int r = 0; r < reset_n; r = r + 1) begin
      if (op_cycle[reset_list[r]] == 0) begin
        apply_reset(op_a[reset_list[r]], op_b[reset_list[r]], 0);
        reset_i = r + 1;
      end
    end

    forever begin
      @(negedge dsp_clk);
      n = edge_count + 1;
      cfg_point = (cfg_clk_out === 1'b0) && !scan_active;
      if (cfg_point)
        cfg_count = cfg_count + 1;
      if (checks_armed && n >= checks_from && !scan_active)
        checks_on = 1'b1;
      start_events(n);
      if (!scan_active) begin
        drive_west(n);
        if (cfg_point)
          axi_drive(n);
      end
      #(dsp_period / 4.0);
      if (checks_on) begin
        sample_west(n);
        check_tready(n);
        check_east(n);
        if (cfg_clk_out === cfg_previous && n > release_edge + 16)
          fail("cfg_clk_out is not dsp_clk divided by two");
      end
      cfg_previous = cfg_clk_out;
      if (cfg_point)
        axi_sample();
      if (n >= end_cycle)
        finish_run();
    end
  end

endmodule
