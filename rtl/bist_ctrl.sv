// BIST controller of the top level, in the core clock domain.
// A request from the TAP is synchronized and sets bist_mode, which stays set until the
// next core reset. Once every port has drained and reported idle, one bist_start pulse
// starts the ports' engines and the controller's own engines for the key table and the
// event log. The results of all 21 macros are collected and held for the TAP.
module bist_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_request,

  // port partitions
  output logic         bist_mode,
  output logic         bist_start,
  input  logic [3:0]   port_idle,
  input  logic [3:0]   port_done,
  input  logic [15:0]  port_fail,
  input  logic [127:0] port_fail_addr,

  // key table register files
  output logic         rf_bist_re,
  output logic         rf_bist_we,
  output logic [6:0]   rf_bist_raddr,
  output logic [6:0]   rf_bist_waddr,
  output logic         rf_bist_data,
  output logic         rf_bist_cmp,
  input  logic [3:0]   rf_mismatch,

  // event log
  output logic         log_bist_ce,
  output logic         log_bist_we,
  output logic [7:0]   log_bist_addr,
  output logic         log_bist_data,
  output logic         log_bist_cmp,
  input  logic         log_mismatch,

  // results to the TAP
  output logic         results_done,
  output logic [209:0] results
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    FINISHED
  } bist_state_t;

  localparam int MACROS = 21;

  bist_state_t       state;
  logic              request_sync;
  logic [3:0]        port_idle_q;
  logic [209:0]      results_next;
  logic [MACROS-1:0] done_bits;
  logic              all_done;

  logic              rf_ce;
  logic              rf_we;
  logic [6:0]        rf_addr;
  logic              rf_done;
  logic [3:0]        rf_fail;
  logic [27:0]       rf_fail_addr;
  logic              log_done;
  logic              log_fail;
  logic [7:0]        log_fail_addr;

  // request from the TAP clock domain
  sync_2ff #(
    .W (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_request),
    .q     (request_sync)
  );

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
      port_idle_q <= '0;
      results_done <= 1'b0;
    end else begin
      port_idle_q <= port_idle;
      bist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= DRAIN;
            bist_mode <= 1'b1;
          end
        end
        DRAIN: begin
          if (&port_idle_q) begin
            state <= RUN;
            bist_start <= 1'b1;
          end
        end
        RUN: begin
          if (all_done) begin
            state <= FINISHED;
            results_done <= 1'b1;
          end
        end
        // finished, held until the next core reset
        default: begin
        end
      endcase
    end
  end

  // key table engine, both ports of all four register files
  march_engine #(
    .ADDR_WIDTH  (7),
    .MACRO_COUNT (4)
  ) u_rf_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .mem_ce    (rf_ce),
    .mem_we    (rf_we),
    .mem_addr  (rf_addr),
    .mem_data  (rf_bist_data),
    .mem_cmp   (rf_bist_cmp),
    .mismatch  (rf_mismatch),
    .done      (rf_done),
    .fail      (rf_fail),
    .fail_addr (rf_fail_addr)
  );

  assign rf_bist_re = rf_ce && !rf_we;
  assign rf_bist_we = rf_ce && rf_we;
  assign rf_bist_raddr = rf_addr;
  assign rf_bist_waddr = rf_addr;

  // event log engine
  march_engine #(
    .ADDR_WIDTH  (8),
    .MACRO_COUNT (1)
  ) u_log_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .mem_ce    (log_bist_ce),
    .mem_we    (log_bist_we),
    .mem_addr  (log_bist_addr),
    .mem_data  (log_bist_data),
    .mem_cmp   (log_bist_cmp),
    .mismatch  (log_mismatch),
    .done      (log_done),
    .fail      (log_fail),
    .fail_addr (log_fail_addr)
  );

  // result words {fail_addr, fail, done}
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int macro = 0; macro < 4; macro++) begin
        results_next[10*(4*port+macro) +: 10] = {port_fail_addr[32*port+8*macro +: 8], port_fail[4*port+macro], port_done[port]};
      end
    end
    for (int macro = 0; macro < 4; macro++) begin
      results_next[10*(16+macro) +: 10] = {1'b0, rf_fail_addr[7*macro +: 7], rf_fail[macro], rf_done};
    end
    results_next[10*20 +: 10] = {log_fail_addr, log_fail, log_done};
  end

  // A macro's fail flag and address are final once its done bit is set, so the held
  // results are final in the cycle before results_done rises and never change after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results <= '0;
    end else if (state == RUN) begin
      results <= results_next;
    end
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      done_bits[macro] = results[10*macro];
    end
  end

  assign all_done = &done_bits;

endmodule
