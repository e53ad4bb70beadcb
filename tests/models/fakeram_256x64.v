// Simulation model of the 256x64 single-port SRAM macro
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // optional fault for BIST runs, bit 41 of address 8'h37 reads as 1
  reg fault;
  reg [63:0] read_word;

  initial fault = $test$plusargs("macro_fault");

  always @(*) begin
    read_word = memory[addr_in];
    if (fault && addr_in == 8'h37)
      read_word[41] = 1'b1;
  end

  // write overwrites the word, read data is registered
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= read_word;
    end
  end

endmodule
