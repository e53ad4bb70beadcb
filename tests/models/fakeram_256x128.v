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

  // Optional faults for BIST runs. With macro_fault, bit 100 of address 8'h5a reads as 0.
  // With read_fault, a read of address 8'hff right after another read returns bit 100 as 1,
  // which March C- meets only at the last read of its last element.
  reg fault;
  reg read_fault;
  reg read_before;
  reg [127:0] read_word;

  initial begin
    fault = $test$plusargs("macro_fault");
    read_fault = $test$plusargs("read_fault");
    read_before = 1'b0;
  end

  always @(*) begin
    read_word = memory[addr_in];
    if (fault && addr_in == 8'h5a)
      read_word[100] = 1'b0;
    if (read_fault && read_before && addr_in == 8'hff)
      read_word[100] = 1'b1;
  end

  // write overwrites the word, read data is registered
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= read_word;
    end
    read_before <= ce_in && !we_in;
  end

endmodule
