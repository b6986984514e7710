// West input register, grant matching, drop rules and ring write requests.

module cfo_capture (
    input  wire         clk,
    input  wire         rst,
    input  wire [127:0] s_axis_tdata,
    input  wire [4:0]   s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire [255:0] grant_slots,
    input  wire [1:0]   grant_head,
    input  wire [2:0]   grant_waiting,
    output wire [2:0]   grant_remove,
    input  wire         accept_enabled,   // enabled and no settings change waiting
    input  wire [9:0]   head_length,      // working copy
    input  wire [9:0]   head_register,    // equals the working copy whenever a burst can be accepted
    output reg  [127:0] word,             // capture register
    output wire         word_write,
    output wire         word_load,        // word_write or a marked word, without the accept decision
    output wire         burst_start,
    output reg          burst_accepted,   // burst_start one cycle later
    output reg  [63:0]  burst_grant,      // valid with burst_accepted
    output wire         head_load,        // a head word or a marked word, without the accept decision
    output wire         head_last,
    output reg          drop_no_grant,
    output reg          drop_spacing,
    output reg          drop_short,
    output reg          drop_idle,
    output reg  [2:0]   discarded,
    output reg          missing_word
);

  // CAPTURE REGISTER
  reg       word_valid;
  reg       marked;
  reg [3:0] burst_number;

  always @(posedge clk) begin
    word <= s_axis_tvalid ? s_axis_tdata : 128'd0;
    burst_number <= s_axis_tuser[4:1];
  end

  always @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      marked <= 1'b0;
    end else begin
      word_valid <= s_axis_tvalid;
      marked <= s_axis_tvalid && s_axis_tuser[0];
    end
  end

  assign s_axis_tready = !rst;

  // GRANT CLASSES PER ENTRY
  // The classes of all four entries are registered on every dsp edge, the
  // entry that the mac side is writing included. A class counts only where
  // the waiting count includes its entry, and that count comes from the
  // write pointer's second synchronizer stage, loaded at the same edge. So
  // an entry's class is taken one dsp edge after the first stage took the
  // pointer of its write: the entry has one dsp period from that edge, as
  // the functional constraints bound it.
  reg        last_valid;
  reg  [3:0] last_number;
  reg  [3:0] slot_equal;
  reg  [3:0] slot_earlier;
  reg  [3:0] slot_stale;
  reg  [3:0] slot_long;
  reg  [3:0] equal_next;
  reg  [3:0] earlier_next;
  reg  [3:0] stale_next;
  reg  [3:0] long_next;
  reg  [3:0] difference;
  reg  [3:0] stale_difference;
  wire [3:0] last_next = marked ? burst_number : last_number;
  integer    s;

  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      difference = s_axis_tuser[4:1] - grant_slots[64*s+16+:4];
      stale_difference = last_next - grant_slots[64*s+16+:4];
      equal_next[s] = difference == 4'd0;
      earlier_next[s] = !difference[3] && difference != 4'd0;
      stale_next[s] = !stale_difference[3];
      long_next[s] = grant_slots[64*s+:16] >= {6'd0, head_register};
    end
  end

  always @(posedge clk) begin
    slot_equal <= equal_next;
    slot_earlier <= earlier_next;
    slot_stale <= stale_next;
    slot_long <= long_next;
  end

  // HEAD ORDER
  function [3:0] from_head;
    input [3:0] per_slot;
    input [1:0] head;
    reg   [7:0] twice;
    begin
      twice = {per_slot, per_slot} >> head;
      from_head = twice[3:0];
    end
  endfunction

  function [3:0] to_slots;
    input [3:0] per_position;
    input [1:0] head;
    reg   [7:0] twice;
    begin
      twice = {per_position, per_position} << head;
      to_slots = twice[7:4];
    end
  endfunction

  wire [3:0] at_equal = from_head(slot_equal, grant_head);
  wire [3:0] at_earlier = from_head(slot_earlier, grant_head);
  wire [3:0] at_long = from_head(slot_long, grant_head);
  wire       head_stale = slot_stale[grant_head];
  wire [3:0] at_valid = {grant_waiting > 3'd3, grant_waiting > 3'd2, grant_waiting > 3'd1, grant_waiting > 3'd0};

  // MATCHING
  wire [3:0] leading;
  wire [3:0] own_at;

  assign leading[0] = at_valid[0] && at_earlier[0];
  assign leading[1] = leading[0] && at_valid[1] && at_earlier[1];
  assign leading[2] = leading[1] && at_valid[2] && at_earlier[2];
  assign leading[3] = leading[2] && at_valid[3] && at_earlier[3];
  assign own_at[0] = at_valid[0] && at_equal[0];
  assign own_at[1] = leading[0] && at_valid[1] && at_equal[1];
  assign own_at[2] = leading[1] && at_valid[2] && at_equal[2];
  assign own_at[3] = leading[2] && at_valid[3] && at_equal[3];

  wire       found = |own_at;
  wire       own_long = |(own_at & at_long);
  wire [2:0] leading_count = {2'd0, leading[0]} + {2'd0, leading[1]} + {2'd0, leading[2]} + {2'd0, leading[3]};
  wire       stale = !marked && last_valid && at_valid[0] && head_stale;

  // The own grant is read from its entry in the cycle after the match. The
  // entry cannot be written again before the mac side sees it freed.
  reg  [3:0] own_slot;
  integer    t;

  always @(posedge clk) begin
    own_slot <= to_slots(own_at, grant_head);
  end

  always @(*) begin
    burst_grant = 64'd0;
    for (t = 0; t < 4; t = t + 1) begin
      burst_grant = burst_grant | ({64{own_slot[t]}} & grant_slots[64*t+:64]);
    end
  end

  assign grant_remove = marked ? leading_count + {2'd0, found} : {2'd0, stale};

  always @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      last_number <= 4'd0;
    end else begin
      last_valid <= last_valid || marked;
      last_number <= last_next;
    end
  end

  // BURST TRACKING
  // The length is loaded from the registered grant a cycle after the accept,
  // which keeps the grant multiplexer and the length arithmetic off the
  // accept decision. Word 1 is covered by burst_accepted.
  reg [15:0] words_left;
  reg [9:0]  spacing_wait;
  reg [9:0]  head_left;
  wire       in_burst = burst_accepted || words_left[15:1] != 15'd0;
  wire       spacing_ok = spacing_wait == 10'd0 && !in_burst;

  // DROP RULES
  wire no_grant = marked && accept_enabled && !found;
  wire short = marked && accept_enabled && found && !own_long;
  wire close = marked && accept_enabled && found && own_long && !spacing_ok;

  assign burst_start = marked && accept_enabled && found && own_long && spacing_ok;

  // EVENTS
  always @(posedge clk) begin
    if (rst) begin
      burst_accepted <= 1'b0;
      drop_idle <= 1'b0;
      drop_no_grant <= 1'b0;
      drop_short <= 1'b0;
      drop_spacing <= 1'b0;
      discarded <= 3'd0;
      missing_word <= 1'b0;
    end else begin
      burst_accepted <= burst_start;
      drop_idle <= marked && !accept_enabled;
      drop_no_grant <= no_grant;
      drop_short <= short;
      drop_spacing <= close;
      discarded <= marked ? leading_count : {2'd0, stale};
      missing_word <= in_burst && !word_valid;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      words_left <= 16'd0;
    end else if (burst_accepted) begin
      words_left <= burst_grant[15:0] - 16'd1;
    end else if (words_left[15:1] != 15'd0) begin
      words_left <= words_left - 16'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      spacing_wait <= 10'd0;
      head_left <= 10'd0;
    end else if (burst_start) begin
      spacing_wait <= head_length + 10'd31;
      head_left <= head_length - 10'd1;
    end else begin
      if (spacing_wait != 10'd0) begin
        spacing_wait <= spacing_wait - 10'd1;
      end
      if (head_left != 10'd0) begin
        head_left <= head_left - 10'd1;
      end
    end
  end

  // RING WRITE AND HEAD
  assign word_write = burst_start || in_burst;
  assign word_load = marked || in_burst;
  assign head_load = marked || head_left != 10'd0;
  assign head_last = head_left == 10'd1;

endmodule
