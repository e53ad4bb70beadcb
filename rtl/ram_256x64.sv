// 256x64 single-port SRAM with its BIST collar.
// In BIST mode the collar drives every macro pin, writes the background bit into every
// data bit and compares each read word with the expected bit. A mismatch is flagged in the
// second cycle after the read request, from a register.
module ram_256x64 (
  input  logic        clk,
  input  logic        bist_mode,

  // functional port
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST port
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  output logic        bist_mismatch
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        compare_pending;
  logic        expected_bit;

  // pin selection
  always_comb begin
    if (bist_mode) begin
      macro_ce = bist_ce;
      macro_we = bist_we;
      macro_addr = bist_addr;
      macro_wdata = {64{bist_data}};
    end else begin
      macro_ce = ce;
      macro_we = we;
      macro_addr = addr;
      macro_wdata = wdata;
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // read compare
  always_ff @(posedge clk) begin
    compare_pending <= bist_mode & bist_cmp;
    expected_bit <= bist_data;
  end

  always_ff @(posedge clk) begin
    bist_mismatch <= compare_pending & (|(rdata ^ {64{expected_bit}}));
  end

endmodule
