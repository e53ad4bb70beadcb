// Faulty model of the 256x128 SRAM macro: bit 5 of address 0x21 stuck at 1
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  localparam [7:0] STUCK_ADDRESS = 8'h21;
  localparam [127:0] STUCK_MASK = 128'h1 << 5;

  reg [127:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else if (addr_in == STUCK_ADDRESS)
        rd_out <= memory[addr_in] | STUCK_MASK;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
