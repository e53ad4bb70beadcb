// Faulty model of the 64x21 SRAM macro: bit 3 of address 0x11 stuck at 1
module fakeram7_64x21 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [5:0]  addr_in,
  input  wire [20:0] wd_in,
  output reg  [20:0] rd_out
);

  localparam [5:0] STUCK_ADDRESS = 6'h11;
  localparam [20:0] STUCK_MASK = 21'h1 << 3;

  reg [20:0] memory [0:63];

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
