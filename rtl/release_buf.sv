// Release buffer: stored beats, TLP and group descriptors, and the in-order release decision
//
// Stored beats go into a 512-beat circular buffer made of two 256x64 macros interleaved by
// beat address. The cycles alternate between the two, so that in each cycle one macro may be
// written and the other read, and a beat waits at most one cycle for its write slot. A
// descriptor for each TLP (stored beat count and replay verdict) and for each group
// (outcome of its framing checks, stream and first counter) is kept in flop queues. The
// group at the head is decided once its tag is back: released TLPs leave toward the
// switch-core port, everything else is skipped, and the events are produced in order.
module release_buf
  import ide_rx_pkg::*;
#(
  parameter int GROUP_DEPTH = 88,
  parameter int COUNTER_DEPTH = 72,
  parameter int TLP_DEPTH = 96,
  parameter int EGRESS_SPACE = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        bist_select,

  // from the parser
  input  logic        store_valid,
  input  logic        store_first,
  input  logic [63:0] store_data,
  input  logic        tlp_valid,
  input  logic [8:0]  tlp_count,
  input  logic        group_begin,
  input  logic        counter_begin,
  input  logic        group_valid,
  input  logic [2:0]  group_error,
  input  logic        group_crypto,
  input  logic        group_has_counter,
  input  logic [3:0]  group_tlps,
  input  logic [5:0]  group_stream,
  input  logic [1:0]  group_substream,
  input  logic [47:0] group_counter,

  // replay verdict of the latest check
  input  logic [1:0]  verdict,

  // tags, one per crypto group in order
  input  logic        tag_valid,
  input  logic        tag_match,

  // insecure flags
  input  logic [63:0] insecure,
  input  logic        clear_now,
  input  logic [5:0]  clear_stream,
  input  logic        hold_decisions,
  output logic        flag_set,
  output logic [5:0]  flag_set_stream,
  output logic [7:0]  groups_done,
  output logic [7:0]  groups_left,

  // storage room for what the link's credits could bring
  output logic        room,

  // beats toward the switch-core port
  output logic        out_valid,
  output logic        out_sop,
  output logic        out_eop,
  output logic [63:0] out_data,
  input  logic        egress_pop,

  // drop events
  output logic        evt_valid,
  output logic [63:0] evt_data,

  output logic        idle,

  // BIST collars of both macros
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  output logic        bist_mismatch_even,
  output logic        bist_mismatch_odd
);

  // Room kept for what the 32 credits and the beats already in the pipeline could bring:
  // a beat each, a group each, a first counter for every two beats and a TLP with stored
  // beats for every three beats.
  localparam int BEAT_RESERVE = 40;
  localparam int TLP_RESERVE = 16;
  localparam int GROUP_RESERVE = 36;
  localparam int COUNTER_RESERVE = 20;
  localparam int RECORD_DELAY = 5;
  localparam int GROUP_WIDTH = $clog2(GROUP_DEPTH);
  localparam int COUNTER_WIDTH = $clog2(COUNTER_DEPTH);
  localparam int TLP_WIDTH = $clog2(TLP_DEPTH);
  localparam logic [1:0] VERDICT_ACCEPT = 2'd0;
  localparam logic [1:0] VERDICT_DUPLICATE = 2'd1;
  localparam logic [2:0] ERROR_ABORT = 3'd1;

  // TLP records wait until their replay verdict is out
  logic [RECORD_DELAY-1:0] delay_valid;
  logic [8:0]              delay_count [RECORD_DELAY];
  logic                    tlp_push;
  logic [9:0]              tlp_push_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[RECORD_DELAY-2:0], tlp_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_count[0] <= tlp_count;
    for (int i = 1; i < RECORD_DELAY; i++) begin
      delay_count[i] <= delay_count[i - 1];
    end
  end

  assign tlp_push = delay_valid[RECORD_DELAY-1];
  assign tlp_push_entry = {delay_count[RECORD_DELAY-1][7:0] - 8'd1, verdict};

  // TLP descriptor queue: entries {stored beats - 1, verdict}, two prefetched at the head
  logic [9:0]           tlp_entry [TLP_DEPTH];
  logic [TLP_WIDTH-1:0] tlp_write;
  logic [TLP_WIDTH-1:0] tlp_read;
  logic [TLP_WIDTH:0]   tlp_stored_count;
  logic                 tlp_head_valid [2];
  logic [9:0]           tlp_head [2];
  logic                 tlp_pop;
  logic                 tlp_load;
  logic                 tlp_slot_free;

  for (genvar i = 0; i < TLP_DEPTH; i++) begin : g_tlp_entry
    logic       entry_clk;
    logic [9:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tlp_push && tlp_write == TLP_WIDTH'(i)),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= tlp_push_entry;
    end

    assign tlp_entry[i] = entry_q;
  end

  assign tlp_slot_free = !tlp_head_valid[1] || tlp_pop;
  assign tlp_load = tlp_stored_count != '0 && tlp_slot_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlp_write <= '0;
      tlp_read <= '0;
      tlp_stored_count <= '0;
      tlp_head_valid[0] <= 1'b0;
      tlp_head_valid[1] <= 1'b0;
    end else begin
      if (tlp_push) begin
        tlp_write <= (tlp_write == TLP_WIDTH'(TLP_DEPTH - 1)) ? '0 : tlp_write + 1'b1;
      end
      if (tlp_load) begin
        tlp_read <= (tlp_read == TLP_WIDTH'(TLP_DEPTH - 1)) ? '0 : tlp_read + 1'b1;
      end
      tlp_stored_count <= tlp_stored_count + (TLP_WIDTH+1)'(tlp_push) - (TLP_WIDTH+1)'(tlp_load);

      // head shift and refill
      if (tlp_pop) begin
        tlp_head_valid[0] <= tlp_head_valid[1] || tlp_load;
        tlp_head_valid[1] <= tlp_head_valid[1] && tlp_load;
      end else if (tlp_load) begin
        tlp_head_valid[0] <= 1'b1;
        tlp_head_valid[1] <= tlp_head_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tlp_pop) begin
      tlp_head[0] <= tlp_head_valid[1] ? tlp_head[1] : tlp_entry[tlp_read];
      tlp_head[1] <= tlp_entry[tlp_read];
    end else if (tlp_load) begin
      if (tlp_head_valid[0]) begin
        tlp_head[1] <= tlp_entry[tlp_read];
      end else begin
        tlp_head[0] <= tlp_entry[tlp_read];
      end
    end
  end

  // Group descriptor queue, two prefetched at the head. Only groups whose first TLP had
  // a counter beat keep a counter, in a queue of its own.
  logic [16:0]            group_push_entry;
  logic [16:0]            group_entry [GROUP_DEPTH];
  logic [GROUP_WIDTH-1:0] group_write;
  logic [GROUP_WIDTH-1:0] group_read;
  logic [GROUP_WIDTH:0]   group_stored_count;
  logic                   group_head_valid [2];
  logic [16:0]            group_head [2];
  logic                   group_pop;
  logic                   group_load;

  assign group_push_entry = {group_error, group_crypto, group_has_counter, group_tlps, group_stream, group_substream};

  for (genvar i = 0; i < GROUP_DEPTH; i++) begin : g_group_entry
    logic        entry_clk;
    logic [16:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_valid && group_write == GROUP_WIDTH'(i)),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= group_push_entry;
    end

    assign group_entry[i] = entry_q;
  end

  // The prefetch refills in the cycle after a pop, so the decision never reaches the
  // queue's pointers. A decision takes at least two cycles, which hides the refill.
  assign group_load = group_stored_count != '0 && !group_head_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_write <= '0;
      group_read <= '0;
      group_stored_count <= '0;
      group_head_valid[0] <= 1'b0;
      group_head_valid[1] <= 1'b0;
    end else begin
      if (group_valid) begin
        group_write <= (group_write == GROUP_WIDTH'(GROUP_DEPTH - 1)) ? '0 : group_write + 1'b1;
      end
      if (group_load) begin
        group_read <= (group_read == GROUP_WIDTH'(GROUP_DEPTH - 1)) ? '0 : group_read + 1'b1;
      end
      group_stored_count <= group_stored_count + (GROUP_WIDTH+1)'(group_valid) - (GROUP_WIDTH+1)'(group_load);

      if (group_pop) begin
        group_head_valid[0] <= group_head_valid[1] || group_load;
        group_head_valid[1] <= group_head_valid[1] && group_load;
      end else if (group_load) begin
        group_head_valid[0] <= 1'b1;
        group_head_valid[1] <= group_head_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_pop) begin
      group_head[0] <= group_head_valid[1] ? group_head[1] : group_entry[group_read];
      group_head[1] <= group_entry[group_read];
    end else if (group_load) begin
      if (group_head_valid[0]) begin
        group_head[1] <= group_entry[group_read];
      end else begin
        group_head[0] <= group_entry[group_read];
      end
    end
  end

  // first counters
  logic [47:0]              counter_entry [COUNTER_DEPTH];
  logic                     counter_push;
  logic [COUNTER_WIDTH-1:0] counter_write;
  logic [COUNTER_WIDTH-1:0] counter_read;
  logic [COUNTER_WIDTH:0]   counter_stored_count;
  logic                     counter_head_valid;
  logic [47:0]              counter_head;
  logic                     counter_pop;
  logic                     counter_load;

  assign counter_push = group_valid && group_has_counter;

  for (genvar i = 0; i < COUNTER_DEPTH; i++) begin : g_counter_entry
    logic        entry_clk;
    logic [47:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_push && counter_write == COUNTER_WIDTH'(i)),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= group_counter;
    end

    assign counter_entry[i] = entry_q;
  end

  assign counter_load = counter_stored_count != '0 && !counter_head_valid;

  always_ff @(posedge clk) begin
    if (counter_load) begin
      counter_head <= counter_entry[counter_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_write <= '0;
      counter_read <= '0;
      counter_stored_count <= '0;
      counter_head_valid <= 1'b0;
    end else begin
      if (counter_push) begin
        counter_write <= (counter_write == COUNTER_WIDTH'(COUNTER_DEPTH - 1)) ? '0 : counter_write + 1'b1;
      end
      if (counter_load) begin
        counter_read <= (counter_read == COUNTER_WIDTH'(COUNTER_DEPTH - 1)) ? '0 : counter_read + 1'b1;
      end
      counter_stored_count <= counter_stored_count + (COUNTER_WIDTH+1)'(counter_push) - (COUNTER_WIDTH+1)'(counter_load);
      if (counter_load) begin
        counter_head_valid <= 1'b1;
      end else if (counter_pop) begin
        counter_head_valid <= 1'b0;
      end
    end
  end

  // tags, in the order of the crypto groups
  logic [GROUP_DEPTH-1:0] tag_bits;
  logic [GROUP_WIDTH-1:0] tag_write;
  logic [GROUP_WIDTH-1:0] tag_read;
  logic [GROUP_WIDTH:0]   tag_stored_count;
  logic                   tag_head_valid;
  logic                   tag_head_match;
  logic                   tag_pop;
  logic                   tag_load;

  assign tag_load = tag_stored_count != '0 && !tag_head_valid;

  always_ff @(posedge clk) begin
    if (tag_valid) begin
      tag_bits[tag_write] <= tag_match;
    end
    if (tag_load) begin
      tag_head_match <= tag_bits[tag_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_stored_count <= '0;
      tag_head_valid <= 1'b0;
    end else begin
      if (tag_valid) begin
        tag_write <= (tag_write == GROUP_WIDTH'(GROUP_DEPTH - 1)) ? '0 : tag_write + 1'b1;
      end
      if (tag_load) begin
        tag_read <= (tag_read == GROUP_WIDTH'(GROUP_DEPTH - 1)) ? '0 : tag_read + 1'b1;
      end
      tag_stored_count <= tag_stored_count + (GROUP_WIDTH+1)'(tag_valid) - (GROUP_WIDTH+1)'(tag_load);
      if (tag_load) begin
        tag_head_valid <= 1'b1;
      end else if (tag_pop) begin
        tag_head_valid <= 1'b0;
      end
    end
  end

  // Beat buffer. In a cycle of phase p, macro p (even or odd address) may be written and
  // the other one read. The macro pins are registered, so the choice for the next cycle is
  // made here: a write goes to macro !phase and a read to macro phase.
  logic        phase;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        staged_valid;
  logic [63:0] staged_data;
  logic [7:0]  staged_row;
  logic        write_now;
  logic [7:0]  write_row;
  logic [63:0] write_data;
  logic        read_now;

  always_comb begin
    if (staged_valid) begin
      write_now = 1'b1;
      write_row = staged_row;
      write_data = staged_data;
    end else begin
      write_now = store_valid && write_pointer[0] == !phase;
      write_row = write_pointer[8:1];
      write_data = store_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      write_pointer <= 10'd0;
      staged_valid <= 1'b0;
    end else begin
      phase <= !phase;
      if (store_valid) begin
        write_pointer <= write_pointer + 10'd1;
      end
      staged_valid <= store_valid && (staged_valid || write_pointer[0] == phase);
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      staged_data <= store_data;
      staged_row <= write_pointer[8:1];
    end
  end

  // macro pins
  logic        even_ce;
  logic        even_we;
  logic [7:0]  even_addr;
  logic        odd_ce;
  logic        odd_we;
  logic [7:0]  odd_addr;
  logic [63:0] ram_wdata;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_ce <= 1'b0;
      even_we <= 1'b0;
      odd_ce <= 1'b0;
      odd_we <= 1'b0;
    end else begin
      even_ce <= phase ? write_now : read_now;
      even_we <= phase && write_now;
      odd_ce <= phase ? read_now : write_now;
      odd_we <= !phase && write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      even_addr <= write_row;
      odd_addr <= read_pointer[8:1];
    end else begin
      even_addr <= read_pointer[8:1];
      odd_addr <= write_row;
    end
    if (write_now) begin
      ram_wdata <= write_data;
    end
  end

  ram_256x64 u_release_ram_even (
    .clk           (clk),
    .bist_mode     (bist_select),
    .ce            (even_ce),
    .we            (even_we),
    .addr          (even_addr),
    .wdata         (ram_wdata),
    .rdata         (even_rdata),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_mismatch (bist_mismatch_even)
  );

  ram_256x64 u_release_ram_odd (
    .clk           (clk),
    .bist_mode     (bist_select),
    .ce            (odd_ce),
    .we            (odd_we),
    .addr          (odd_addr),
    .wdata         (ram_wdata),
    .rdata         (odd_rdata),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_mismatch (bist_mismatch_odd)
  );

  // release engine
  typedef enum logic {
    STATE_HEAD,
    STATE_RUN
  } state_t;

  state_t      state;
  logic        current_release;
  logic [3:0]  current_left;
  logic [47:0] current_counter;
  logic [5:0]  current_stream;
  logic [1:0]  current_substream;
  logic        reading;
  logic [7:0]  read_left;
  logic        read_first;
  logic [3:0]  egress_space;

  // head group fields
  logic [2:0]  head_error;
  logic        head_crypto;
  logic        head_has_counter;
  logic [3:0]  head_tlps;
  logic [5:0]  head_stream;
  logic [1:0]  head_substream;
  logic [47:0] head_counter;

  assign head_error = group_head[0][16:14];
  assign head_crypto = group_head[0][13];
  assign head_has_counter = group_head[0][12];
  assign head_tlps = group_head[0][11:8];
  assign head_stream = group_head[0][7:2];
  assign head_substream = group_head[0][1:0];
  assign head_counter = head_has_counter ? counter_head : 48'd0;

  // decision at the head
  logic        decide;
  logic        head_insecure;
  logic [3:0]  head_event;
  logic        head_abort;

  always_comb begin
    decide = state == STATE_HEAD && group_head_valid[0] && (!head_crypto || tag_head_valid)
             && (!head_has_counter || counter_head_valid) && !hold_decisions;
    head_insecure = insecure[head_stream] && !(clear_now && clear_stream == head_stream);
    head_abort = head_error == ERROR_ABORT;
    if (head_error[2]) begin
      head_event = {1'b0, head_error};
    end else if (head_crypto && !tag_head_match) begin
      head_event = EVT_TAG_MISMATCH;
    end else if (head_insecure) begin
      head_event = EVT_INSECURE;
    end else begin
      head_event = 4'd0;
    end
  end

  assign group_pop = decide;
  assign tag_pop = decide && head_crypto;
  assign counter_pop = decide && head_has_counter;

  // TLP at the head of the current group; counts are kept as beats minus one
  logic [7:0]  head_last_beat;
  logic [1:0]  head_verdict;
  logic        tlp_start;
  logic        tlp_skip;
  logic        last_read;
  logic        group_done;

  always_comb begin
    head_last_beat = tlp_head[0][9:2];
    head_verdict = tlp_head[0][1:0];
    read_now = reading && egress_space != 4'd0 && read_pointer[0] == phase;
    last_read = read_now && read_left == 8'd0;
    tlp_start = state == STATE_RUN && !reading && current_left != 4'd0 && tlp_head_valid[0]
                && current_release && head_verdict == VERDICT_ACCEPT;
    tlp_skip = state == STATE_RUN && !reading && current_left != 4'd0 && tlp_head_valid[0]
               && !(current_release && head_verdict == VERDICT_ACCEPT);
    group_done = state == STATE_RUN && ((!reading && current_left == 4'd0) || (last_read && current_left == 4'd0)
                 || (tlp_skip && current_left == 4'd1));
  end

  assign tlp_pop = tlp_start || tlp_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_HEAD;
      reading <= 1'b0;
      current_release <= 1'b0;
      current_left <= 4'd0;
      read_pointer <= 10'd0;
      read_left <= 8'd0;
      read_first <= 1'b0;
    end else begin
      if (decide) begin
        state <= STATE_RUN;
        current_release <= head_event == 4'd0 && !head_abort;
        current_left <= head_tlps;
      end else if (group_done) begin
        state <= STATE_HEAD;
      end

      if (tlp_start) begin
        reading <= 1'b1;
        read_left <= head_last_beat;
        read_first <= 1'b1;
      end else if (read_now) begin
        reading <= !last_read;
        read_left <= read_left - 8'd1;
        read_first <= 1'b0;
      end

      if (tlp_start || tlp_skip) begin
        current_left <= current_left - 4'd1;
      end

      if (read_now) begin
        read_pointer <= read_pointer + 10'd1;
      end else if (tlp_skip) begin
        read_pointer <= read_pointer + {2'b00, head_last_beat} + 10'd1;
      end
    end
  end

  // counter of the current TLP, the group's first plus its index
  always_ff @(posedge clk) begin
    if (decide) begin
      current_counter <= head_counter;
    end else if (tlp_pop) begin
      current_counter <= current_counter + 48'd1;
    end
    if (decide) begin
      current_stream <= head_stream;
      current_substream <= head_substream;
    end
  end

  // events and flags
  logic [3:0]  rejected_event;

  assign rejected_event = head_verdict == VERDICT_DUPLICATE ? EVT_DUPLICATE : EVT_TOO_OLD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      flag_set <= 1'b0;
      groups_done <= 8'd0;
    end else begin
      evt_valid <= (decide && head_event != 4'd0 && !head_abort) || (tlp_skip && current_release);
      flag_set <= decide && head_event != 4'd0 && !head_abort;
      if (group_done) begin
        groups_done <= groups_done + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      evt_data <= {head_event, 2'b00, head_stream, head_substream, 2'b00, head_counter};
      flag_set_stream <= head_stream;
    end else begin
      evt_data <= {rejected_event, 2'b00, current_stream, current_substream, 2'b00, current_counter};
    end
  end

  // beats toward the switch-core port, two cycles after the read is decided
  logic       read_valid_1;
  logic       read_sop_1;
  logic       read_eop_1;
  logic       read_odd_1;
  logic       read_odd_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_valid_1 <= read_now;
      out_valid <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_sop_1 <= read_first;
    read_eop_1 <= last_read;
    read_odd_1 <= read_pointer[0];
    out_sop <= read_sop_1;
    out_eop <= read_eop_1;
    read_odd_2 <= read_odd_1;
  end

  assign out_data = read_odd_2 ? odd_rdata : even_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_space <= 4'(EGRESS_SPACE);
    end else begin
      egress_space <= egress_space - 4'(read_now) + 4'(egress_pop);
    end
  end

  // A group has left once the switch core has taken its last released beat. Each completed
  // group waits for the count of beats issued up to its end; groups completed with no new
  // beat share one entry.
  localparam int LEAVE_DEPTH = 8;

  logic [3:0] beats_issued;
  logic [3:0] beats_taken;
  logic [3:0] leave_mark [LEAVE_DEPTH];
  logic [6:0] leave_groups [LEAVE_DEPTH];
  logic [2:0] leave_write;
  logic [2:0] leave_read;
  logic [3:0] leave_count;
  logic [3:0] done_mark;
  logic [2:0] leave_tail;
  logic       leaving;
  logic       merge;

  always_comb begin
    done_mark = beats_issued + 4'(read_now);
    leave_tail = leave_write - 3'd1;
    leaving = leave_count != 4'd0 && leave_mark[leave_read] == beats_taken;
    merge = leave_count != 4'd0 && leave_mark[leave_tail] == done_mark && !(leaving && leave_tail == leave_read);
  end

  always_ff @(posedge clk) begin
    if (group_done && merge) begin
      leave_groups[leave_tail] <= leave_groups[leave_tail] + 7'd1;
    end else if (group_done) begin
      leave_mark[leave_write] <= done_mark;
      leave_groups[leave_write] <= 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_issued <= 4'd0;
      beats_taken <= 4'd0;
      leave_write <= 3'd0;
      leave_read <= 3'd0;
      leave_count <= 4'd0;
      groups_left <= 8'd0;
    end else begin
      beats_issued <= done_mark;
      beats_taken <= beats_taken + 4'(egress_pop);
      if (group_done && !merge) begin
        leave_write <= leave_write + 3'd1;
      end
      if (leaving) begin
        leave_read <= leave_read + 3'd1;
        groups_left <= groups_left + {1'b0, leave_groups[leave_read]};
      end
      leave_count <= leave_count + 4'(group_done && !merge) - 4'(leaving);
    end
  end

  // room for the next credit
  logic [9:0]           beats_used;
  logic [TLP_WIDTH:0]     tlps_used;
  logic [GROUP_WIDTH:0]   groups_used;
  logic [COUNTER_WIDTH:0] counters_used;

  assign beats_used = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlps_used <= '0;
      groups_used <= '0;
      counters_used <= '0;
      room <= 1'b0;
    end else begin
      tlps_used <= tlps_used + (TLP_WIDTH+1)'(store_first) - (TLP_WIDTH+1)'(tlp_pop);
      groups_used <= groups_used + (GROUP_WIDTH+1)'(group_begin) - (GROUP_WIDTH+1)'(group_done);
      counters_used <= counters_used + (COUNTER_WIDTH+1)'(counter_begin) - (COUNTER_WIDTH+1)'(counter_pop);
      room <= beats_used <= 10'(512 - BEAT_RESERVE)
              && tlps_used <= (TLP_WIDTH+1)'(TLP_DEPTH - TLP_RESERVE)
              && groups_used <= (GROUP_WIDTH+1)'(GROUP_DEPTH - GROUP_RESERVE)
              && counters_used <= (COUNTER_WIDTH+1)'(COUNTER_DEPTH - COUNTER_RESERVE);
    end
  end

  assign idle = state == STATE_HEAD && groups_used == '0 && beats_used == 10'd0 && delay_valid == '0
                && !staged_valid && !read_valid_1 && !out_valid && leave_count == 4'd0;

endmodule
