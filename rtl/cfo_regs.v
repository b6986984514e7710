// AXI4-Lite register file on the cfg clock.

module cfo_regs #(
    parameter N_ENGINES = 2
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire [7:0]              s_axil_awaddr,
    input  wire                    s_axil_awvalid,
    output reg                     s_axil_awready,
    input  wire [31:0]             s_axil_wdata,
    input  wire [3:0]              s_axil_wstrb,
    input  wire                    s_axil_wvalid,
    output wire                    s_axil_wready,
    output reg  [1:0]              s_axil_bresp,
    output reg                     s_axil_bvalid,
    input  wire                    s_axil_bready,
    input  wire [7:0]              s_axil_araddr,
    input  wire                    s_axil_arvalid,
    output reg                     s_axil_arready,
    output reg  [31:0]             s_axil_rdata,
    output reg  [1:0]              s_axil_rresp,
    output reg                     s_axil_rvalid,
    input  wire                    s_axil_rready,
    output reg                     ctrl_enable,
    output wire [9:0]              head_length,
    output wire [N_ENGINES*16-1:0] gains,           // engine i: ki in [16i+15:16i+8], kp in [16i+7:16i]
    output reg  [7:0]              clear_request,   // counters 0x10 to 0x2C
    output wire                    read_request,
    output reg  [5:0]              read_index,
    input  wire [31:0]             status_value     // dsp-side value of read_index
);

  localparam [23:0] IDENTIFIER = 24'h43464F;
  localparam [1:0] OKAY = 2'd0;
  localparam [1:0] SLVERR = 2'd2;

  // METAL REVISION
  wire [7:0] revision;

  cfo_revision u_revision (
      .revision(revision)
  );

  // DEFAULT GAINS
  localparam [95:0] DEFAULT_GAINS = {
    8'd4, 8'd16, 8'd4, 8'd16,
    8'd16, 8'd64, 8'd16, 8'd64,
    8'd8, 8'd32, 8'd8, 8'd32
  };

  // WRITE CHANNEL
  // A write is taken into holding registers and applied in the cycle after,
  // so that a read taken in the same cycle returns the value before the write.
  reg  [5:0]  write_index;
  reg  [15:0] write_data;
  reg  [3:0]  write_strobe;
  wire        write_accept = s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !s_axil_bvalid;

  assign s_axil_wready = s_axil_awready;

  always @(posedge clk) begin
    if (write_accept) begin
      write_index <= s_axil_awaddr[7:2];
      write_data <= s_axil_wdata[15:0];
      write_strobe <= s_axil_wstrb;
    end
  end

  wire write_mapped = write_index <= 6'h0B
                   || (write_index >= 6'h10 && write_index <= 6'h15)
                   || (write_index >= 6'h20 && write_index <= 6'h25);
  wire apply = s_axil_awready;

  always @(posedge clk) begin
    if (rst) begin
      s_axil_awready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      s_axil_awready <= write_accept;
      if (apply) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_mapped ? OKAY : SLVERR;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // CONTROL AND HEAD
  reg  [6:0] head_eighths;
  wire [9:0] head_merged = {
    write_strobe[1] ? write_data[9:8] : head_eighths[6:5],
    write_strobe[0] ? write_data[7:0] : {head_eighths[4:0], 3'd0}
  };
  wire [6:0] head_legal = head_merged < 10'd32 ? 7'd4 : head_merged > 10'd512 ? 7'd64 : head_merged[9:3];

  assign head_length = {head_eighths, 3'd0};

  always @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      head_eighths <= 7'd16;
    end else if (apply) begin
      if (write_index == 6'h01 && write_strobe[0]) begin
        ctrl_enable <= write_data[0];
      end
      if (write_index == 6'h02 && write_strobe[1:0] != 2'd0) begin
        head_eighths <= head_legal;
      end
    end
  end

  // COUNTER CLEARS
  wire counter_write = apply && write_strobe != 4'd0 && write_index >= 6'h04 && write_index <= 6'h0B;

  always @(posedge clk) begin
    if (rst) begin
      clear_request <= 8'd0;
    end else begin
      clear_request <= {8{counter_write}} & (8'd1 << (write_index[2:0] - 3'd4));
    end
  end

  // GAINS
  reg  [N_ENGINES*16-1:0] gain_registers;
  wire [5:0]              write_gain = write_index - 6'h20;
  integer                 i;

  always @(posedge clk) begin
    if (rst) begin
      gain_registers <= DEFAULT_GAINS[N_ENGINES*16-1:0];
    end else if (apply) begin
      for (i = 0; i < N_ENGINES; i = i + 1) begin
        if (write_gain == i[5:0] && write_strobe[0]) begin
          gain_registers[16*i+:8] <= write_data[7:0];
        end
        if (write_gain == i[5:0] && write_strobe[1]) begin
          gain_registers[16*i+8+:8] <= write_data[15:8];
        end
      end
    end
  end

  assign gains = gain_registers;

  // READ CHANNEL
  // The dsp side loads status_value in the cycle after a read is taken,
  // which is the cycle before the read data register takes it.
  wire read_accept = s_axil_arvalid && !s_axil_arready && !s_axil_rvalid;
  wire read_mapped = read_index <= 6'h0B
                  || (read_index >= 6'h10 && read_index <= 6'h15)
                  || (read_index >= 6'h20 && read_index <= 6'h25);
  wire [5:0] read_gain = read_index - 6'h20;
  reg [31:0] read_word;
  integer    j;

  assign read_request = s_axil_arready;

  always @(posedge clk) begin
    if (read_accept) begin
      read_index <= s_axil_araddr[7:2];
    end
  end

  always @(*) begin
    read_word = 32'd0;
    case (read_index)
      6'h00: read_word = {IDENTIFIER, revision};
      6'h01: read_word = {31'd0, ctrl_enable};
      6'h02: read_word = {22'd0, head_length};
      default: begin
        if (read_index <= 6'h15) begin
          read_word = status_value;
        end
        for (j = 0; j < N_ENGINES; j = j + 1) begin
          if (read_gain == j[5:0]) begin
            read_word = {16'd0, gain_registers[16*j+:16]};
          end
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= 32'd0;
    end else begin
      s_axil_arready <= read_accept;
      if (s_axil_arready) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= read_mapped ? OKAY : SLVERR;
        s_axil_rdata <= read_mapped ? read_word : 32'd0;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
