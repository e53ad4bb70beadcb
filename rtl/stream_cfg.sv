// Stream configuration and insecure flags of one port
//
// The 64x21 macro holds each stream's enable bit and key slot. The parser reads it at the
// first sop of a group, and register accesses take the cycles it leaves free. A write is a
// re-key: the stream's insecure flag clears only once every group that had begun before the
// write has left the release buffer, which is seen as the count of groups that left reaching
// the count of groups begun at the write, and only if none of those groups of the stream
// failed. One re-key may be pending at a time.
module stream_cfg
  import ide_rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_select,

  // pipeline read
  input  logic        read,
  input  logic [5:0]  read_stream,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [7:0]  cfg_slot,

  // register access: words 0 to 63 configuration, 64 and 65 insecure flags
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [6:0]  reg_addr,
  input  logic [20:0] reg_wdata,
  output logic        reg_rsp_valid,
  output logic        reg_rsp_err,
  output logic [31:0] reg_rsp_rdata,

  // insecure flags
  input  logic        flag_set,
  input  logic [5:0]  flag_set_stream,
  input  logic [7:0]  groups_begun,
  input  logic [7:0]  groups_done,
  input  logic [7:0]  groups_left,
  output logic [63:0] insecure,
  output logic        clear_now,
  output logic [5:0]  clear_stream,
  output logic        hold_decisions,

  output logic        idle,

  // BIST collar
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  output logic        bist_mismatch
);

  localparam logic [6:0] ADDR_INSECURE_LO = 7'h40;
  localparam logic [6:0] ADDR_INSECURE_HI = 7'h41;

  logic        ram_ce;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [20:0] ram_rdata;

  logic        pending;
  logic        pending_we;
  logic [5:0]  pending_stream;
  logic [20:0] pending_word;
  logic        go;
  logic        read_q;
  logic        reg_read_q;
  logic        rekey_pending;
  logic [5:0]  rekey_stream;
  logic [7:0]  rekey_target;
  logic        rekey_failed;
  logic        rekey_failing;
  logic        rekey_done;

  // macro: the pipeline read goes first
  assign go = pending && !read;

  always_comb begin
    ram_ce = read || go;
    ram_we = !read && go && pending_we;
    ram_addr = read ? read_stream : pending_stream;
  end

  ram_64x21 u_cfg_ram (
    .clk           (clk),
    .bist_mode     (bist_select),
    .ce            (ram_ce),
    .we            (ram_we),
    .addr          (ram_addr),
    .wdata         (pending_word),
    .rdata         (ram_rdata),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_mismatch (bist_mismatch)
  );

  // pipeline result, registered from the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      read_q <= read;
      cfg_valid <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      cfg_enable <= ram_rdata[CFG_ENABLE_BIT];
      cfg_slot <= ram_rdata[CFG_SLOT_LSB +: 8];
    end
  end

  // register accesses
  logic        is_config;
  logic        is_flags;
  logic        rejected;

  always_comb begin
    is_config = !reg_addr[6];
    is_flags = reg_addr == ADDR_INSECURE_LO || reg_addr == ADDR_INSECURE_HI;
    rejected = (!is_config && !is_flags) || (is_flags && reg_we) || (is_config && reg_we && rekey_pending);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      reg_read_q <= 1'b0;
      reg_rsp_valid <= 1'b0;
      reg_rsp_err <= 1'b0;
      reg_rsp_rdata <= 32'd0;
    end else begin
      reg_read_q <= go && !pending_we;
      reg_rsp_valid <= 1'b0;
      reg_rsp_err <= 1'b0;
      reg_rsp_rdata <= 32'd0;
      if (reg_req && (rejected || is_flags)) begin
        reg_rsp_valid <= 1'b1;
        reg_rsp_err <= rejected;
        if (!rejected) begin
          reg_rsp_rdata <= reg_addr[0] ? insecure[63:32] : insecure[31:0];
        end
      end else if (reg_req) begin
        pending <= 1'b1;
      end
      if (go) begin
        pending <= 1'b0;
        reg_rsp_valid <= pending_we;
      end
      if (reg_read_q) begin
        reg_rsp_valid <= 1'b1;
        reg_rsp_rdata <= {11'd0, ram_rdata};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      pending_we <= reg_we;
      pending_stream <= reg_addr[5:0];
      pending_word <= reg_wdata;
    end
  end

  // re-key and flags
  // A failure is flagged one cycle after its decision, and a group leaves two or more cycles
  // after it, so a failed waited-for group of the stream is recorded before the re-key ends.
  // The re-key then ends without clearing the flag.
  assign rekey_failing = rekey_pending && flag_set && flag_set_stream == rekey_stream;
  assign rekey_done = rekey_pending && groups_left == rekey_target;
  assign clear_now = rekey_done && !rekey_failed;
  assign clear_stream = rekey_stream;

  // Once the last group begun before the write is decided, later groups wait for it to
  // leave, so that they meet the flag as the re-key leaves it.
  assign hold_decisions = rekey_pending && groups_done == rekey_target && !rekey_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rekey_pending <= 1'b0;
      rekey_failed <= 1'b0;
      rekey_stream <= 6'd0;
      rekey_target <= 8'd0;
    end else begin
      if (go && pending_we) begin
        rekey_pending <= 1'b1;
        rekey_failed <= 1'b0;
        rekey_stream <= pending_stream;
        rekey_target <= groups_begun;
      end else if (rekey_done) begin
        rekey_pending <= 1'b0;
      end else if (rekey_failing) begin
        rekey_failed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insecure <= '1;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (flag_set && flag_set_stream == 6'(s)) begin
          insecure[s] <= 1'b1;
        end else if (clear_now && rekey_stream == 6'(s)) begin
          insecure[s] <= 1'b0;
        end
      end
    end
  end

  assign idle = !pending && !reg_read_q;

endmodule
