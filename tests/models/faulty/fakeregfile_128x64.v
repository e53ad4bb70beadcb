// Faulty model of the 128x64 register file macro: bit 63 of address 0x40 stuck at 0
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  localparam [6:0] STUCK_ADDRESS = 7'h40;
  localparam [63:0] STUCK_MASK = 64'h1 << 63;

  reg [63:0] memory [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (raddr_in == STUCK_ADDRESS)
        rdata_out <= memory[raddr_in] & ~STUCK_MASK;
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
