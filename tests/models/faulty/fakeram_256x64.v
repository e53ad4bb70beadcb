// Faulty model of the 256x64 SRAM macro: bit 0 of address 0x80 stuck at 0
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  localparam [7:0] STUCK_ADDRESS = 8'h80;
  localparam [63:0] STUCK_MASK = 64'h1;

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else if (addr_in == STUCK_ADDRESS)
        rd_out <= memory[addr_in] & ~STUCK_MASK;
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
