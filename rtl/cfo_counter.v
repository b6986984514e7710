// Saturating 16-bit event counter with a clear that wins over the count.

module cfo_counter (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire [2:0]  increment,
    output reg  [15:0] count
);

  wire [16:0] sum = {1'b0, count} + {14'd0, increment};

  always @(posedge clk) begin
    if (rst || clear) begin
      count <= 16'd0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
