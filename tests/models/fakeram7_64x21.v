// Simulation model of the 64x21 single-port SRAM macro
module fakeram7_64x21 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [5:0]  addr_in,
  input  wire [20:0] wd_in,
  output reg  [20:0] rd_out
);

  reg [20:0] memory [0:63];

  // optional fault for BIST runs, bit 17 of address 6'h2c reads as 0
  reg fault;
  reg [20:0] read_word;

  initial fault = $test$plusargs("macro_fault");

  always @(*) begin
    read_word = memory[addr_in];
    if (fault && addr_in == 6'h2c)
      read_word[17] = 1'b0;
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
