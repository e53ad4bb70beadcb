// Memory BIST of a port partition.
// One March C- engine drives the three 256-deep macros (replay state and both release
// buffer halves) in lockstep, and a second one the 64-deep stream configuration macro.
// Both start on bist_start in BIST mode, and done is reported once both have finished.
module port_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        bist_start,

  // results in macro order
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  output logic [31:0] bist_fail_addr,

  // 256-deep collars
  output logic        ram_bist_ce,
  output logic        ram_bist_we,
  output logic [7:0]  ram_bist_addr,
  output logic        ram_bist_data,
  output logic        ram_bist_cmp,

  // 64x21 collar
  output logic        cfg_bist_ce,
  output logic        cfg_bist_we,
  output logic [5:0]  cfg_bist_addr,
  output logic        cfg_bist_data,
  output logic        cfg_bist_cmp,

  input  logic [3:0]  bist_mismatch
);

  logic        start;
  logic        ram_done;
  logic [2:0]  ram_fail;
  logic [23:0] ram_fail_addr;
  logic        cfg_done;
  logic        cfg_fail;
  logic [5:0]  cfg_fail_addr;

  assign start = bist_mode && bist_start;

  // replay state and release buffer
  march_engine #(
    .ADDR_WIDTH  (8),
    .MACRO_COUNT (3)
  ) u_ram_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .mem_ce    (ram_bist_ce),
    .mem_we    (ram_bist_we),
    .mem_addr  (ram_bist_addr),
    .mem_data  (ram_bist_data),
    .mem_cmp   (ram_bist_cmp),
    .mismatch  (bist_mismatch[2:0]),
    .done      (ram_done),
    .fail      (ram_fail),
    .fail_addr (ram_fail_addr)
  );

  // stream configuration
  march_engine #(
    .ADDR_WIDTH  (6),
    .MACRO_COUNT (1)
  ) u_cfg_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .mem_ce    (cfg_bist_ce),
    .mem_we    (cfg_bist_we),
    .mem_addr  (cfg_bist_addr),
    .mem_data  (cfg_bist_data),
    .mem_cmp   (cfg_bist_cmp),
    .mismatch  (bist_mismatch[3]),
    .done      (cfg_done),
    .fail      (cfg_fail),
    .fail_addr (cfg_fail_addr)
  );

  assign bist_done = ram_done && cfg_done;
  assign bist_fail = {cfg_fail, ram_fail};
  assign bist_fail_addr = {2'b00, cfg_fail_addr, ram_fail_addr};

endmodule
