// 128x64 two-port register file with its BIST collar.
// Both macro clocks come from clk. In BIST mode the collar drives both ports, writes the
// background bit into every data bit and compares each read word with the expected bit.
// A mismatch is flagged in the second cycle after the read request, from a register.
module rf_128x64 (
  input  logic        clk,
  input  logic        bist_mode,

  // functional read port
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  // functional write port
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,

  // BIST port
  input  logic        bist_re,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_we,
  input  logic [6:0]  bist_waddr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  output logic        bist_mismatch
);

  logic        macro_re;
  logic [6:0]  macro_raddr;
  logic        macro_we;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        compare_pending;
  logic        expected_bit;

  // pin selection
  always_comb begin
    if (bist_mode) begin
      macro_re = bist_re;
      macro_raddr = bist_raddr;
      macro_we = bist_we;
      macro_waddr = bist_waddr;
      macro_wdata = {64{bist_data}};
    end else begin
      macro_re = re;
      macro_raddr = raddr;
      macro_we = we;
      macro_waddr = waddr;
      macro_wdata = wdata;
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_re),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_we),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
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
