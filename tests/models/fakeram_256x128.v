// Simulation model of the 256x128 single-port SRAM macro
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];

  // optional fault for BIST runs, bit 100 of address 8'h5a reads as 0
  reg fault;
  reg [127:0] read_word;

  initial fault = $test$plusargs("macro_fault");

  always @(*) begin
    read_word = memory[addr_in];
    if (fault && addr_in == 8'h5a)
      read_word[100] = 1'b0;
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
