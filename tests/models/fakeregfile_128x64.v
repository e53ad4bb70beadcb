// Simulation model of the 128x64 two-port register file macro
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

  reg [63:0] memory [0:127];

  // masked write, bits outside the mask keep their old value
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // optional fault for BIST runs, bit 23 of address 7'h6b reads as 1
  reg fault;
  reg [63:0] read_word;

  initial fault = $test$plusargs("macro_fault");

  always @(*) begin
    read_word = memory[raddr_in];
    if (fault && raddr_in == 7'h6b)
      read_word[23] = 1'b1;
  end

  // registered read
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= read_word;
  end

endmodule
