// One ring bank, a 256-word by 128-bit single-port SRAM macro.

module cfo_sram (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   row,
    input  wire [127:0] write_word,
    output wire [127:0] read_word
);

  fakeram_256x128 u_macro (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(row),
      .wd_in  (write_word),
      .rd_out (read_word)
  );

endmodule
