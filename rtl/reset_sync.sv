// Reset synchronizer, asserted asynchronously and released on the clock
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic release_meta;
  logic release_sync;

  // These two flops clear asynchronously, so they are kept off the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  // raw reset for the tester in test mode
  assign rst_out_n = test_mode ? rst_in_n : release_sync;

endmodule
