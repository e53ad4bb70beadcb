// Replay window check of every TLP against its sub-stream's state
//
// The 128-bit state {hw, bitmap} of the TLP's index is read from the single-port macro in
// the cycle after beat 1, checked in two stages and written back as soon as the macro is
// free, five or six cycles after the read. TLPs of one index can be checked two cycles
// apart, so the state read from the macro is replaced by the newest update still in
// flight: the one leaving the last check stage, or one of the two previous results.
// Register accesses to the state use the cycles that the pipeline leaves free.
module replay_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_select,

  // checks from the parser
  input  logic         read,
  input  logic [7:0]   index,
  input  logic [63:0]  counter,
  output logic [1:0]   verdict,

  // register access
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_index,
  input  logic [1:0]   reg_word,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_rdata,
  output logic         reg_starved,

  output logic         idle,

  // BIST collar
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  output logic         bist_mismatch
);

  localparam logic [1:0] VERDICT_ACCEPT = 2'd0;
  localparam logic [1:0] VERDICT_DUPLICATE = 2'd1;
  localparam logic [1:0] VERDICT_TOO_OLD = 2'd2;
  localparam int STARVED_CYCLES = 16;

  // pipeline stages
  logic         s1_valid;
  logic [7:0]   s1_index;
  logic [63:0]  s1_counter;
  logic         s2_valid;
  logic [7:0]   s2_index;
  logic [63:0]  s2_counter;
  logic         s3_valid;
  logic [7:0]   s3_index;
  logic [63:0]  s3_counter;
  logic [127:0] s3_state;
  logic         s4_valid;
  logic [7:0]   s4_index;
  logic [63:0]  s4_counter;
  logic [63:0]  s4_hw;
  logic [63:0]  s4_bitmap;
  logic         s4_ahead;
  logic [57:0]  s4_ahead_high;
  logic [57:0]  s4_behind_high;
  logic         s4_low_ahead;
  logic         s4_low_behind;
  logic [63:0]  s4_shifted_coarse;
  logic [2:0]   s4_shift_fine;
  logic [63:0]  s4_marked;
  logic [5:0]   s4_behind_low;

  // results, newest first
  logic         r1_valid;
  logic         r1_written;
  logic         r1_forward;
  logic [7:0]   r1_index;
  logic [127:0] r1_state;
  logic         r2_valid;
  logic         r2_forward;
  logic [7:0]   r2_index;
  logic [127:0] r2_state;

  // macro
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic [127:0] rdata_q;

  // register side
  logic         reg_pending;
  logic         reg_pending_we;
  logic [7:0]   reg_pending_index;
  logic [1:0]   reg_pending_word;
  logic [31:0]  staging [3];
  logic [31:0]  commit_high;
  logic         reg_read_s1;
  logic         reg_read_s2;
  logic [1:0]   reg_word_s1;
  logic [1:0]   reg_word_s2;
  logic         reg_done;
  logic [4:0]   wait_count;

  // macro arbitration: pipeline read, then write-back, then register access
  logic         write_go;
  logic         reg_go;

  assign write_go = r1_valid && !r1_written && !read;
  assign reg_go = reg_pending && !read && !(r1_valid && !r1_written);

  always_comb begin
    ram_ce = read || write_go || reg_go;
    ram_we = !read && (write_go || (reg_go && reg_pending_we));
    if (read) begin
      ram_addr = index;
    end else if (write_go) begin
      ram_addr = r1_index;
    end else begin
      ram_addr = reg_pending_index;
    end
    if (write_go) begin
      ram_wdata = r1_state;
    end else begin
      ram_wdata = {commit_high, staging[2], staging[1], staging[0]};
    end
  end

  ram_256x128 u_replay_ram (
    .clk           (clk),
    .bist_mode     (bist_select),
    .ce            (ram_ce),
    .we            (ram_we),
    .addr          (ram_addr),
    .wdata         (ram_wdata),
    .rdata         (ram_rdata),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_mismatch (bist_mismatch)
  );

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= read;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // macro data registered before any logic
  always_ff @(posedge clk) begin
    if (s1_valid || reg_read_s1) begin
      rdata_q <= ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      s1_index <= index;
      s1_counter <= counter;
    end
    if (s1_valid) begin
      s2_index <= s1_index;
      s2_counter <= s1_counter;
    end
  end

  // Newest state of the index. The check leaving stage 4 in this cycle is the TLP just
  // before, two cycles ahead, so its new state is taken straight from the stage's logic.
  logic [127:0] s4_state_next;
  logic         match_s4;
  logic         match_r1;
  logic         match_r2;
  logic [127:0] older_state;

  always_comb begin
    match_s4 = s4_valid && s4_index == s2_index;
    match_r1 = r1_valid && r1_forward && r1_index == s2_index;
    match_r2 = r2_valid && r2_forward && r2_index == s2_index;
    if (match_r1) begin
      older_state = r1_state;
    end else if (match_r2) begin
      older_state = r2_state;
    end else begin
      older_state = rdata_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_index <= s2_index;
      s3_counter <= s2_counter;
      s3_state <= match_s4 ? s4_state_next : older_state;
    end
  end

  // Stage 3: the differences of counter and hw in both directions, split at bit 6. The
  // shift and the new bit use only the low six bits, from their own small subtractions,
  // so they start here; the shift is split, by multiples of eight here and by the rest in
  // stage 4. A difference of 64 or more shows in the high part alone, or in a high part
  // of one together with the low bits' order.
  logic [63:0]  s3_hw;
  logic [63:0]  s3_bitmap;
  logic         ahead;
  logic [5:0]   ahead_low;
  logic [5:0]   behind_low;
  logic [57:0]  ahead_high;
  logic [57:0]  behind_high;

  always_comb begin
    s3_hw = s3_state[127:64];
    s3_bitmap = s3_state[63:0];
    ahead = s3_counter > s3_hw;
    ahead_low = s3_counter[5:0] - s3_hw[5:0];
    behind_low = s3_hw[5:0] - s3_counter[5:0];
    ahead_high = s3_counter[63:6] - s3_hw[63:6];
    behind_high = s3_hw[63:6] - s3_counter[63:6];
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_index <= s3_index;
      s4_counter <= s3_counter;
      s4_hw <= s3_hw;
      s4_bitmap <= s3_bitmap;
      s4_ahead <= ahead;
      s4_ahead_high <= ahead_high;
      s4_behind_high <= behind_high;
      s4_low_ahead <= s3_counter[5:0] >= s3_hw[5:0];
      s4_low_behind <= s3_hw[5:0] >= s3_counter[5:0];
      s4_shifted_coarse <= s3_bitmap << {ahead_low[5:3], 3'b000};
      s4_shift_fine <= ahead_low[2:0];
      s4_marked <= s3_bitmap | (64'd1 << behind_low);
      s4_behind_low <= behind_low;
    end
  end

  // Stage 4: window decision. The bit test only decides the verdict, because setting a
  // bit that is already set leaves the state as it was.
  logic         far_ahead;
  logic         far_behind;
  logic         s4_seen;
  logic [63:0]  s4_shifted;
  logic [1:0]   s4_verdict;

  always_comb begin
    far_ahead = (|s4_ahead_high[57:1]) || (s4_ahead_high[0] && s4_low_ahead);
    far_behind = (|s4_behind_high[57:1]) || (s4_behind_high[0] && s4_low_behind);
    s4_seen = s4_bitmap[s4_behind_low];
    s4_shifted = s4_shifted_coarse << s4_shift_fine;
    if (s4_ahead) begin
      s4_verdict = VERDICT_ACCEPT;
      s4_state_next[127:64] = s4_counter;
      s4_state_next[63:0] = far_ahead ? 64'd1 : (s4_shifted | 64'd1);
    end else if (far_behind) begin
      s4_verdict = VERDICT_TOO_OLD;
      s4_state_next = {s4_hw, s4_bitmap};
    end else begin
      s4_verdict = s4_seen ? VERDICT_DUPLICATE : VERDICT_ACCEPT;
      s4_state_next = {s4_hw, s4_marked};
    end
  end

  // results and write-back
  logic         reg_write_go;

  assign reg_write_go = reg_go && reg_pending_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_written <= 1'b0;
      r1_forward <= 1'b0;
      r2_valid <= 1'b0;
      r2_forward <= 1'b0;
      verdict <= VERDICT_ACCEPT;
    end else begin
      if (s4_valid) begin
        r1_valid <= 1'b1;
        r1_written <= 1'b0;
        r1_forward <= 1'b1;
        r2_valid <= r1_valid;
        r2_forward <= r1_forward && !(reg_write_go && reg_pending_index == r1_index);
        verdict <= s4_verdict;
      end else begin
        if (write_go) begin
          r1_written <= 1'b1;
        end
        if (reg_write_go && reg_pending_index == r1_index) begin
          r1_forward <= 1'b0;
        end
        if (reg_write_go && reg_pending_index == r2_index) begin
          r2_forward <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      r1_index <= s4_index;
      r1_state <= s4_state_next;
      r2_index <= r1_index;
      r2_state <= r1_state;
    end
  end

  // register accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
      reg_read_s1 <= 1'b0;
      reg_read_s2 <= 1'b0;
      reg_done <= 1'b0;
      wait_count <= 5'd0;
      staging[0] <= 32'd0;
      staging[1] <= 32'd0;
      staging[2] <= 32'd0;
    end else begin
      reg_read_s1 <= reg_go && !reg_pending_we;
      reg_read_s2 <= reg_read_s1;
      reg_done <= 1'b0;
      if (reg_req && reg_we && reg_word != 2'd3) begin
        staging[reg_word] <= reg_wdata;
        reg_done <= 1'b1;
      end else if (reg_req) begin
        reg_pending <= 1'b1;
      end
      if (reg_go) begin
        reg_pending <= 1'b0;
        reg_done <= reg_pending_we;
      end
      if (reg_go || !reg_pending) begin
        wait_count <= 5'd0;
      end else if (wait_count != 5'(STARVED_CYCLES)) begin
        wait_count <= wait_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_pending_we <= reg_we;
      reg_pending_index <= reg_index;
      reg_pending_word <= reg_word;
      commit_high <= reg_wdata;
    end
    if (reg_go) begin
      reg_word_s1 <= reg_pending_word;
    end
    reg_word_s2 <= reg_word_s1;
  end

  // A register access that has waited this long holds the link's credits back until the
  // pipeline leaves the macro a free cycle. Only malformed TLPs of two or three beats can
  // keep the macro busy in every cycle.
  assign reg_starved = wait_count == 5'(STARVED_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_rdata <= 32'd0;
    end else begin
      reg_rsp_valid <= reg_done || reg_read_s2;
      if (reg_read_s2) begin
        reg_rsp_rdata <= rdata_q[32 * reg_word_s2 +: 32];
      end else begin
        reg_rsp_rdata <= 32'd0;
      end
    end
  end

  assign idle = !s1_valid && !s2_valid && !s3_valid && !s4_valid && !(r1_valid && !r1_written)
                && !reg_pending && !reg_read_s1 && !reg_read_s2;

endmodule
