// Ring of eight SRAM banks with the forward, backward and derotator read networks.

module cfo_ring (
    input  wire         clk,
    input  wire         rst,
    output reg  [10:0]  cycle,              // ring address of a write requested now
    input  wire         write_valid,
    input  wire         write_load,         // at least write_valid, decided a cycle earlier
    input  wire [127:0] write_word,
    input  wire         replay_valid,
    input  wire         replay_first,
    input  wire         replay_last,
    input  wire [10:0]  forward_address,
    input  wire [10:0]  backward_address,
    input  wire         derotate_valid,
    input  wire         derotate_first,
    input  wire         derotate_last,
    input  wire [10:0]  derotate_address,
    output reg  [127:0] forward_word,
    output reg  [127:0] backward_word,
    output reg          replay_valid_out,
    output reg          replay_first_out,
    output reg          replay_last_out,
    output reg  [127:0] derotate_word,
    output reg          derotate_valid_out,
    output reg          derotate_first_out,
    output reg          derotate_last_out
);

  // PIN CYCLE
  always @(posedge clk) begin
    if (rst) begin
      cycle <= 11'd0;
    end else begin
      cycle <= cycle + 11'd1;
    end
  end

  // BANK SELECTION
  wire [7:0] write_hit = {8{write_valid}} & (8'd1 << cycle[2:0]);
  wire [7:0] forward_hit = {8{replay_valid}} & (8'd1 << forward_address[2:0]);
  wire [7:0] backward_hit = {8{replay_valid}} & (8'd1 << backward_address[2:0]);
  wire [7:0] derotate_hit = {8{derotate_valid}} & (8'd1 << derotate_address[2:0]);

  // BANK CONFLICT CHECK
  wire [7:0] bank_conflict = (write_hit & (forward_hit | backward_hit | derotate_hit))
                           | (forward_hit & (backward_hit | derotate_hit))
                           | (backward_hit & derotate_hit);

  always @(posedge clk) begin
    if (!rst) begin
      assert (bank_conflict == 8'd0);
    end
  end

  // BANK REGISTERS
  reg [7:0]   bank_enable;
  reg [7:0]   bank_write;
  reg [63:0]  bank_row;
  reg [127:0] write_word_q;
  integer     b;

  always @(posedge clk) begin
    if (rst) begin
      bank_enable <= 8'd0;
      bank_write <= 8'd0;
    end else begin
      bank_enable <= write_hit | forward_hit | backward_hit | derotate_hit;
      bank_write <= write_hit;
    end
  end

  // A bank without a read takes the write row, so that the late write
  // decision only reaches the enables.
  always @(posedge clk) begin
    for (b = 0; b < 8; b = b + 1) begin
      bank_row[8*b+:8] <= ({8{forward_hit[b]}} & forward_address[10:3])
                        | ({8{backward_hit[b]}} & backward_address[10:3])
                        | ({8{derotate_hit[b]}} & derotate_address[10:3])
                        | ({8{!(forward_hit[b] || backward_hit[b] || derotate_hit[b])}} & cycle[10:3]);
    end
  end

  always @(posedge clk) begin
    if (write_load) begin
      write_word_q <= write_word;
    end
  end

  // BANKS
  wire [1023:0] read_word;

  cfo_sram u_bank0 (
      .clk       (clk),
      .enable    (bank_enable[0]),
      .write     (bank_write[0]),
      .row       (bank_row[7:0]),
      .write_word(write_word_q),
      .read_word (read_word[127:0])
  );

  cfo_sram u_bank1 (
      .clk       (clk),
      .enable    (bank_enable[1]),
      .write     (bank_write[1]),
      .row       (bank_row[15:8]),
      .write_word(write_word_q),
      .read_word (read_word[255:128])
  );

  cfo_sram u_bank2 (
      .clk       (clk),
      .enable    (bank_enable[2]),
      .write     (bank_write[2]),
      .row       (bank_row[23:16]),
      .write_word(write_word_q),
      .read_word (read_word[383:256])
  );

  cfo_sram u_bank3 (
      .clk       (clk),
      .enable    (bank_enable[3]),
      .write     (bank_write[3]),
      .row       (bank_row[31:24]),
      .write_word(write_word_q),
      .read_word (read_word[511:384])
  );

  cfo_sram u_bank4 (
      .clk       (clk),
      .enable    (bank_enable[4]),
      .write     (bank_write[4]),
      .row       (bank_row[39:32]),
      .write_word(write_word_q),
      .read_word (read_word[639:512])
  );

  cfo_sram u_bank5 (
      .clk       (clk),
      .enable    (bank_enable[5]),
      .write     (bank_write[5]),
      .row       (bank_row[47:40]),
      .write_word(write_word_q),
      .read_word (read_word[767:640])
  );

  cfo_sram u_bank6 (
      .clk       (clk),
      .enable    (bank_enable[6]),
      .write     (bank_write[6]),
      .row       (bank_row[55:48]),
      .write_word(write_word_q),
      .read_word (read_word[895:768])
  );

  cfo_sram u_bank7 (
      .clk       (clk),
      .enable    (bank_enable[7]),
      .write     (bank_write[7]),
      .row       (bank_row[63:56]),
      .write_word(write_word_q),
      .read_word (read_word[1023:896])
  );

  // READ SELECTS
  // A bank's read data is valid only in the cycle after its read, so each
  // stream carries its one-hot bank select along to that cycle.
  reg [7:0] forward_select_pins;
  reg [7:0] forward_select;
  reg [7:0] backward_select_pins;
  reg [7:0] backward_select;
  reg [7:0] derotate_select_pins;
  reg [7:0] derotate_select;

  always @(posedge clk) begin
    forward_select_pins <= forward_hit;
    forward_select <= forward_select_pins;
    backward_select_pins <= backward_hit;
    backward_select <= backward_select_pins;
    derotate_select_pins <= derotate_hit;
    derotate_select <= derotate_select_pins;
  end

  // READ NETWORKS
  reg [127:0] forward_pick;
  reg [127:0] backward_pick;
  reg [127:0] derotate_pick;
  integer     k;

  always @(*) begin
    forward_pick = 128'd0;
    backward_pick = 128'd0;
    derotate_pick = 128'd0;
    for (k = 0; k < 8; k = k + 1) begin
      forward_pick = forward_pick | ({128{forward_select[k]}} & read_word[128*k+:128]);
      backward_pick = backward_pick | ({128{backward_select[k]}} & read_word[128*k+:128]);
      derotate_pick = derotate_pick | ({128{derotate_select[k]}} & read_word[128*k+:128]);
    end
  end

  reg [127:0] forward_stage;
  reg [127:0] backward_stage;
  reg [127:0] derotate_stage;

  always @(posedge clk) begin
    forward_stage <= forward_pick;
    backward_stage <= backward_pick;
    derotate_stage <= derotate_pick;
    forward_word <= forward_stage;
    backward_word <= backward_stage;
    derotate_word <= derotate_stage;
  end

  // STREAM TAGS
  reg [8:0] replay_tags;
  reg [8:0] derotate_tags;

  always @(posedge clk) begin
    if (rst) begin
      replay_tags <= 9'd0;
      derotate_tags <= 9'd0;
      replay_valid_out <= 1'b0;
      replay_first_out <= 1'b0;
      replay_last_out <= 1'b0;
      derotate_valid_out <= 1'b0;
      derotate_first_out <= 1'b0;
      derotate_last_out <= 1'b0;
    end else begin
      replay_tags <= {replay_tags[5:0], replay_valid, replay_first, replay_last};
      derotate_tags <= {derotate_tags[5:0], derotate_valid, derotate_first, derotate_last};
      {replay_valid_out, replay_first_out, replay_last_out} <= replay_tags[8:6];
      {derotate_valid_out, derotate_first_out, derotate_last_out} <= derotate_tags[8:6];
    end
  end

endmodule
