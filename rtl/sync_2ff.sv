// Two-flop synchronizer
module sync_2ff #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic [W-1:0] q_meta;
  logic [W-1:0] q_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_meta <= '0;
      q_sync <= '0;
    end else begin
      q_meta <= d;
      q_sync <= q_meta;
    end
  end

  assign q = q_sync;

endmodule
