// Four-entry grant FIFO from mac_clk to the dsp clock with every waiting entry visible.

module cfo_grant_fifo (
    input  wire         mac_clk,
    input  wire         mac_rst,
    input  wire [63:0]  grant_data,
    input  wire         grant_valid,
    output wire         grant_ready,
    input  wire         clk,
    input  wire         rst,
    output wire [255:0] slots,        // entry s in [64s+63:64s]
    output wire [1:0]   head_slot,    // entry of the first waiting grant
    output wire [2:0]   waiting,      // grants waiting from head_slot on, 0 to 4
    input  wire [2:0]   remove        // grants taken off the head this cycle
);

  // WRITE SIDE
  reg [255:0] entries;
  reg [2:0]   write_pointer;
  reg [2:0]   write_gray;
  wire [2:0]  read_gray;
  wire [2:0]  read_gray_mac;

  cfo_sync #(
      .WIDTH(3)
  ) u_read_sync (
      .clk(mac_clk),
      .d  (read_gray),
      .q  (read_gray_mac)
  );

  wire [2:0] read_pointer_mac = {
    read_gray_mac[2],
    read_gray_mac[2] ^ read_gray_mac[1],
    read_gray_mac[2] ^ read_gray_mac[1] ^ read_gray_mac[0]
  };
  wire full = (write_pointer[2] != read_pointer_mac[2]) && (write_pointer[1:0] == read_pointer_mac[1:0]);
  wire push = grant_valid && !mac_rst && !full;
  wire [2:0] write_next = write_pointer + 3'd1;

  assign grant_ready = !mac_rst && !full;

  always @(posedge mac_clk) begin
    if (mac_rst) begin
      write_pointer <= 3'd0;
      write_gray <= 3'd0;
    end else if (push) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ {1'b0, write_next[2:1]};
    end
  end

  // Each entry has its own write enable. A part-select at a variable offset
  // reads differently in the simulators once Yosys has turned it into a shift.
  genvar slot;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : entry
      always @(posedge mac_clk) begin
        if (push && write_pointer[1:0] == slot) begin
          entries[64*slot+:64] <= grant_data;
        end
      end
    end
  endgenerate

  assign slots = entries;

  // READ SIDE
  // The look pointer is the logical head after every decided removal. The read
  // pointer follows it one grant a cycle and frees the entries to the mac side.
  wire [2:0] write_gray_dsp;

  cfo_sync #(
      .WIDTH(3)
  ) u_write_sync (
      .clk(clk),
      .d  (write_gray),
      .q  (write_gray_dsp)
  );

  wire [2:0] write_pointer_dsp = {
    write_gray_dsp[2],
    write_gray_dsp[2] ^ write_gray_dsp[1],
    write_gray_dsp[2] ^ write_gray_dsp[1] ^ write_gray_dsp[0]
  };

  reg  [2:0] look_pointer;
  reg  [2:0] read_pointer;
  reg  [2:0] read_gray_q;
  wire [2:0] read_next = read_pointer + 3'd1;

  always @(posedge clk) begin
    if (rst) begin
      look_pointer <= 3'd0;
      read_pointer <= 3'd0;
      read_gray_q <= 3'd0;
    end else begin
      look_pointer <= look_pointer + remove;
      if (read_pointer != look_pointer) begin
        read_pointer <= read_next;
        read_gray_q <= read_next ^ {1'b0, read_next[2:1]};
      end
    end
  end

  assign read_gray = read_gray_q;
  assign head_slot = look_pointer[1:0];
  assign waiting = rst ? 3'd0 : write_pointer_dsp - look_pointer;

endmodule
