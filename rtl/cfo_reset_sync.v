// Reset synchronizer with asynchronous assertion, followed by a two-stage reset pipeline.

module cfo_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

  // SYNCHRONIZER
  reg release_meta;
  reg release_sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  // PIPELINE
  reg [1:0] pipeline;

  always @(posedge clk) begin
    pipeline <= {pipeline[0], ~release_sync};
  end

  assign rst = pipeline[1];

endmodule
