// Self-checking top-level testbench of ide_rx
`timescale 1ns/1ps

// failures of the port checks, which the bench's verdict counts, and what the answer check saw
package port_check_pkg;
  int failures = 0;
  int answer_checks = 0;
  int answers_held = 0;
  int answers_held_in_reset = 0;
endpackage

module ide_rx_tb;
  import ide_rx_ref_pkg::*;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic trst_n = 1'b0;

  // receive links
  logic rx_valid [4];
  logic rx_sop [4];
  logic rx_eop [4];
  logic [63:0] rx_data [4];
  wire rx_credit [4];
  wire rx_active [4];

  // switch core
  wire sw_valid [4];
  wire sw_sop [4];
  wire sw_eop [4];
  wire [63:0] sw_data [4];
  logic sw_ready [4];

  // crypto cluster
  wire cx_req_valid;
  wire [7:0] cx_req_tag;
  wire [7:0] cx_req_slot;
  wire [5:0] cx_req_stream;
  wire [1:0] cx_req_substream;
  wire [63:0] cx_req_counter;
  logic cx_req_ready = 1'b0;
  logic cx_rsp_valid = 1'b0;
  logic [7:0] cx_rsp_tag = '0;
  logic [127:0] cx_rsp_mask = '0;

  // register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;

  // scan and TAP
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;

  ide_rx dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), .tdo(tdo),
    .rx0_valid(rx_valid[0]), .rx0_sop(rx_sop[0]), .rx0_eop(rx_eop[0]), .rx0_data(rx_data[0]),
    .rx0_credit(rx_credit[0]), .rx0_active(rx_active[0]),
    .rx1_valid(rx_valid[1]), .rx1_sop(rx_sop[1]), .rx1_eop(rx_eop[1]), .rx1_data(rx_data[1]),
    .rx1_credit(rx_credit[1]), .rx1_active(rx_active[1]),
    .rx2_valid(rx_valid[2]), .rx2_sop(rx_sop[2]), .rx2_eop(rx_eop[2]), .rx2_data(rx_data[2]),
    .rx2_credit(rx_credit[2]), .rx2_active(rx_active[2]),
    .rx3_valid(rx_valid[3]), .rx3_sop(rx_sop[3]), .rx3_eop(rx_eop[3]), .rx3_data(rx_data[3]),
    .rx3_credit(rx_credit[3]), .rx3_active(rx_active[3]),
    .sw0_valid(sw_valid[0]), .sw0_sop(sw_sop[0]), .sw0_eop(sw_eop[0]), .sw0_data(sw_data[0]),
    .sw0_ready(sw_ready[0]),
    .sw1_valid(sw_valid[1]), .sw1_sop(sw_sop[1]), .sw1_eop(sw_eop[1]), .sw1_data(sw_data[1]),
    .sw1_ready(sw_ready[1]),
    .sw2_valid(sw_valid[2]), .sw2_sop(sw_sop[2]), .sw2_eop(sw_eop[2]), .sw2_data(sw_data[2]),
    .sw2_ready(sw_ready[2]),
    .sw3_valid(sw_valid[3]), .sw3_sop(sw_sop[3]), .sw3_eop(sw_eop[3]), .sw3_data(sw_data[3]),
    .sw3_ready(sw_ready[3]),
    .cx_req_valid(cx_req_valid), .cx_req_tag(cx_req_tag), .cx_req_slot(cx_req_slot),
    .cx_req_stream(cx_req_stream), .cx_req_substream(cx_req_substream), .cx_req_counter(cx_req_counter),
    .cx_req_ready(cx_req_ready),
    .cx_rsp_valid(cx_rsp_valid), .cx_rsp_tag(cx_rsp_tag), .cx_rsp_mask(cx_rsp_mask),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_err(reg_err), .reg_rdata(reg_rdata),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // register map
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_KEY_DATA0 = 16'h0010;
  localparam bit [15:0] ADDR_KEY_COMMIT = 16'h0020;
  localparam bit [15:0] ADDR_EVT_STATUS = 16'h0030;
  localparam bit [15:0] ADDR_EVT_LO = 16'h0034;
  localparam bit [15:0] ADDR_EVT_HI = 16'h0038;

  // identifiers of release 1.1
  localparam bit [31:0] BLOCK_ID = 32'h1de0_0101;
  localparam bit [31:0] IDCODE = 32'h21de_0001;

  // TAP instructions
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_TEST_MODE = 4'b0010;
  localparam bit [3:0] IR_BIST = 4'b0011;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam int BIST_DR_LENGTH = 212;

  // run control
  string test_name;
  int seed;
  real core_period_ns;
  longint watchdog_cycles;
  ref_model model;
  ref_random bench_rng;
  int error_count = 0;
  longint cycle = 0;
  bit trace_crypto = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL %s (test %s, time %0t, core cycle %0d)", message, test_name, $realtime, cycle);
    end
  endfunction

  function automatic string hex64(bit [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  // plusargs and clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    trace_crypto = $test$plusargs("trace_crypto");
  end

  // As a tester does for a scan capture, the bench can hold the core clock low and then give it
  // single pulses
  bit core_clock_held = 1'b0;
  int core_clock_pulses = 0;

  // Phases differ per seed, because the three clocks are asynchronous
  initial begin
    real phase;
    #0.001;
    phase = 0.05 + 0.013 * (seed % 29);
    #(phase);
    forever begin
      #(core_period_ns / 2.0);
      if (clk_core) begin
        clk_core = 1'b0;
      end else if (!core_clock_held) begin
        clk_core = 1'b1;
      end else if (core_clock_pulses > 0) begin
        core_clock_pulses--;
        clk_core = 1'b1;
      end
    end
  end

  initial begin
    real phase;
    #0.001;
    phase = 0.37 + 0.171 * (seed % 23);
    #(phase);
    forever begin
      #2.5;
      clk_reg = ~clk_reg;
    end
  end

  // The TAP's update-edge checks stop TCK and give its edges themselves, on the same 10 ns grid
  bit tck_manual = 1'b0;
  event tck_tick;

  initial begin
    real phase;
    #0.001;
    phase = 1.3 + 0.77 * (seed % 17);
    #(phase);
    forever begin
      #10.0;
      if (!tck_manual) begin
        tck = ~tck;
      end
      ->tck_tick;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Reset tracking

  // From a random start state, a domain's outputs mean nothing until its reset has been low long
  // enough to reach every flop. The core reset passes a synchronizer and a registered copy before
  // it reaches the partitions' flops, so the core monitors start at the fifth cycle of the first
  // core reset, where the quiet checks begin. The register and TAP hosts likewise wait for their
  // own resets. Later resets start from a known state and are judged throughout.
  localparam int RESET_SETTLE_CYCLES = 4;

  bit core_settled = 1'b0;
  bit reg_settled = 1'b0;
  bit tap_settled = 1'b0;
  int reg_reset_cycles = 0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_cycles++;
      if (reg_reset_cycles >= RESET_SETTLE_CYCLES) begin
        reg_settled <= 1'b1;
      end
    end else begin
      reg_reset_cycles = 0;
    end
  end

  // A flop model that saw no falling trst_n at time zero clears at the first TCK edge in reset,
  // so the TAP host waits for one
  always @(posedge tck) begin
    if (!trst_n) begin
      tap_settled <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Link layer: one credit counter per port, cleared while rx_active is low

  int credits [4];
  bit link_enable [4];
  int link_gap_percent [4];
  bit link_was_active [4];
  bit link_in_group [4];
  int link_group [4];
  longint link_beats [4];
  longint link_stall_cycles [4];
  longint link_max_stall [4];
  longint link_stall_run [4];
  bit stall_check [4];
  longint checked_stalls [4];
  longint first_checked_stall [4];
  longint window_start_cycle;
  longint window_end_cycle;
  longint window_beats [4];
  int abandoned_groups [4][$];
  bit partial_group_dropped [4];
  longint group_end_cycle [int];
  longint active_fall_cycle [4];
  longint active_rise_cycle [4];
  longint reset_rise_cycle;
  int initial_credit_count [4];

  // a port whose count is not negative sends only that many more beats
  int link_stop_beats [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      rx_valid[p] = 1'b0;
      rx_sop[p] = 1'b0;
      rx_eop[p] = 1'b0;
      rx_data[p] = '0;
      sw_ready[p] = 1'b1;
      credits[p] = 0;
      link_enable[p] = 1'b1;
      link_gap_percent[p] = 0;
      link_was_active[p] = 1'b0;
      link_in_group[p] = 1'b0;
      link_beats[p] = 0;
      link_stall_cycles[p] = 0;
      link_max_stall[p] = 0;
      link_stall_run[p] = 0;
      stall_check[p] = 1'b0;
      checked_stalls[p] = 0;
      window_beats[p] = 0;
      partial_group_dropped[p] = 1'b0;
      active_fall_cycle[p] = 0;
      active_rise_cycle[p] = 0;
      initial_credit_count[p] = 0;
      link_stop_beats[p] = -1;
    end
    window_start_cycle = -1;
    window_end_cycle = -1;
    reset_rise_cycle = 0;
  end

  always @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      link_beat_t beat;
      ref_group group;
      bit ready;
      if (model == null || !core_settled) begin
        rx_valid[p] <= 1'b0;
      end else if (rx_active[p] !== 1'b1) begin
        if (link_was_active[p]) begin
          // abandon the group in progress and everything queued behind it
          active_fall_cycle[p] = cycle;
          partial_group_dropped[p] = link_in_group[p];
          if (link_in_group[p]) begin
            abandoned_groups[p].push_back(link_group[p]);
          end
          while (model.ports[p].link_queue.size() > 0) begin
            beat = model.ports[p].link_queue.pop_front();
            if (beat.group_start && !(link_in_group[p] && beat.group_id == link_group[p])) begin
              abandoned_groups[p].push_back(beat.group_id);
            end
          end
          link_in_group[p] = 1'b0;
        end
        link_was_active[p] = 1'b0;
        if (rx_credit[p] === 1'b1) begin
          fail($sformatf("port %0d returned a credit while rx_active is low", p));
        end
        credits[p] = 0;
        rx_valid[p] <= 1'b0;
        link_stall_run[p] = 0;
      end else begin
        if (!link_was_active[p]) begin
          active_rise_cycle[p] = cycle;
          initial_credit_count[p] = 0;
          if (rst_core_n && (cycle - reset_rise_cycle < 160 || cycle - reset_rise_cycle > 170)) begin
            fail($sformatf("port %0d rx_active rose %0d cycles after the core reset, not 160 to 170",
                           p, cycle - reset_rise_cycle));
          end
        end
        link_was_active[p] = 1'b1;
        if (rx_credit[p] === 1'b1) begin
          credits[p]++;
        end

        // the initial 32 credits come one a cycle, from the cycle after rx_active rises
        if (cycle - active_rise_cycle[p] <= 32) begin
          initial_credit_count[p] += (rx_credit[p] === 1'b1);
          if (cycle - active_rise_cycle[p] == 32 && initial_credit_count[p] != 32) begin
            fail($sformatf("port %0d returned %0d credits in the 32 cycles after rx_active rose", p,
                           initial_credit_count[p]));
          end
        end
        if (credits[p] > 32) begin
          fail($sformatf("port %0d link holds %0d credits, more than 32", p, credits[p]));
          credits[p] = 32;
        end
        ready = 1'b0;
        if (link_enable[p] && model.ports[p].link_queue.size() > 0) begin
          beat = model.ports[p].link_queue[0];
          ready = 1'b1;
          if (beat.mac_beat) begin
            group = model.find_group(beat.group_id);
            if (group.lazy && !group.lazy_resolved) begin
              ready = 1'b0;
            end
          end
          if (link_gap_percent[p] > 0 && bench_rng.chance(link_gap_percent[p])) begin
            ready = 1'b0;
          end
          if (link_stop_beats[p] == 0) begin
            ready = 1'b0;
          end
        end
        if (ready && credits[p] > 0) begin
          beat = model.ports[p].link_queue.pop_front();
          if (beat.mac_beat) begin
            group = model.find_group(beat.group_id);
            beat.data = beat.mac_high ? {32'd0, group.mac[95:64]} : group.mac[63:0];
          end
          if (trace_crypto && (beat.group_start || beat.group_end || beat.mac_beat)) begin
            $display("port %0d group %0d %s at cycle %0d", p, beat.group_id,
                     beat.group_start ? "first beat" : (beat.mac_beat ? "MAC beat" : "last stored beat"), cycle);
          end
          if (beat.group_start) begin
            group = model.find_group(beat.group_id);
            group.first_beat_time = $realtime;
            link_in_group[p] = 1'b1;
            link_group[p] = beat.group_id;
          end
          if (beat.group_end) begin
            group_end_cycle[beat.group_id] = cycle;
            link_in_group[p] = 1'b0;
          end
          credits[p]--;
          if (link_stop_beats[p] > 0) begin
            link_stop_beats[p]--;
          end
          rx_valid[p] <= 1'b1;
          rx_sop[p] <= beat.sop;
          rx_eop[p] <= beat.eop;
          rx_data[p] <= beat.data;
          link_beats[p]++;
          if (cycle >= window_start_cycle && cycle < window_end_cycle) begin
            window_beats[p]++;
          end
          link_stall_run[p] = 0;
        end else begin
          rx_valid[p] <= 1'b0;
          rx_sop[p] <= 1'b0;
          rx_eop[p] <= 1'b0;
          rx_data[p] <= bench_rng.next64();
          if (ready) begin
            link_stall_cycles[p]++;
            link_stall_run[p]++;
            if (link_stall_run[p] > link_max_stall[p]) begin
              link_max_stall[p] = link_stall_run[p];
            end
            if (stall_check[p]) begin
              if (checked_stalls[p] == 0) begin
                first_checked_stall[p] = cycle;
              end
              checked_stalls[p]++;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Switch core: ready patterns and the output check

  int sw_ready_percent [4];
  bit sw_hold_low [4];
  bit prev_stalled [4];
  bit [65:0] prev_beat [4];
  longint out_beats [4];
  bit optional_group [int];

  // While a port's output is recorded, its beats are kept for a later comparison instead of
  // being checked one by one
  bit out_record [4];
  bit [65:0] recorded_beats [4][$];

  initial begin
    for (int p = 0; p < 4; p++) begin
      sw_ready_percent[p] = 100;
      sw_hold_low[p] = 1'b0;
      out_record[p] = 1'b0;
      prev_stalled[p] = 1'b0;
      out_beats[p] = 0;
    end
  end

  always @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      bit done;
      out_beat_t expected;
      int drop_id;

      // data held while stalled
      if (prev_stalled[p] && rst_core_n) begin
        if (sw_valid[p] !== 1'b1 || {sw_sop[p], sw_eop[p], sw_data[p]} !== prev_beat[p]) begin
          fail($sformatf("port %0d switch output changed while stalled", p));
        end
      end
      prev_stalled[p] = core_settled && (sw_valid[p] === 1'b1) && !sw_ready[p];
      prev_beat[p] = {sw_sop[p], sw_eop[p], sw_data[p]};

      if (out_record[p] && core_settled && sw_valid[p] === 1'b1 && sw_ready[p]) begin
        recorded_beats[p].push_back({sw_sop[p], sw_eop[p], sw_data[p]});
      end else if (model != null && core_settled && sw_valid[p] === 1'b1 && sw_ready[p]) begin
        out_beats[p]++;
        done = 1'b0;
        while (!done) begin
          if (model.ports[p].out_queue.size() == 0) begin
            fail($sformatf("port %0d unexpected output beat sop %0b eop %0b data %s", p, sw_sop[p],
                           sw_eop[p], hex64(sw_data[p])));
            done = 1'b1;
          end else begin
            expected = model.ports[p].out_queue[0];
            if (expected.data === sw_data[p] && expected.sop === sw_sop[p] && expected.eop === sw_eop[p]) begin
              void'(model.ports[p].out_queue.pop_front());
              model.ports[p].saw_decided(model.find_group(expected.group_id));
              done = 1'b1;
            end else if (optional_group.exists(expected.group_id)) begin
              drop_id = expected.group_id;
              while (model.ports[p].out_queue.size() > 0 && model.ports[p].out_queue[0].group_id == drop_id) begin
                void'(model.ports[p].out_queue.pop_front());
              end
            end else begin
              fail($sformatf("port %0d output beat: expected sop %0b eop %0b data %s (group %0d), got sop %0b eop %0b data %s",
                             p, expected.sop, expected.eop, hex64(expected.data), expected.group_id,
                             sw_sop[p], sw_eop[p], hex64(sw_data[p])));
              void'(model.ports[p].out_queue.pop_front());
              done = 1'b1;
            end
          end
        end
      end

      // ready for the next cycle
      if (sw_hold_low[p]) begin
        sw_ready[p] <= 1'b0;
      end else if (sw_ready_percent[p] >= 100) begin
        sw_ready[p] <= 1'b1;
      end else begin
        sw_ready[p] <= bench_rng.chance(sw_ready_percent[p]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crypto cluster: accepts within 8 cycles, returns each mask within 128 cycles, out of order

  typedef struct {
    longint due;
    longint accepted;
    bit [7:0] tag;
    bit [127:0] mask;
  } pending_mask_t;

  pending_mask_t pending_masks [$];
  int cx_latency_min = 6;
  int cx_latency_max = 60;
  int cx_ready_percent = 80;
  int cx_accept_delay = -1;
  int cx_presented_cycles = 0;
  bit cx_hold_in_reset = 1'b0;
  int cx_low_run = 0;
  longint cx_requests = 0;
  longint cx_late_returns = 0;
  bit cx_prev_waiting = 1'b0;
  bit [87:0] cx_prev_request;
  ref_group lazy_groups [4][$];
  realtime rekey_start_time [4];
  realtime rekey_end_time [4];
  bit [7:0] rekey_old_slot [4];
  bit [7:0] rekey_new_slot [4];
  int rekey_stream [4];

  // In burst mode the masks of one port are held and then returned back to back, oldest
  // first. They leave on request, or at the latest when the last of them would come back
  // 124 cycles after its acceptance.
  localparam longint CX_HELD = 64'h7fff_ffff_ffff_ffff;
  localparam int CX_BURST_LIMIT = 124;
  int cx_burst_port = -1;
  bit cx_release_held = 1'b0;
  longint cx_bursts = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      rekey_start_time[p] = 0;
      rekey_end_time[p] = 0;
      rekey_stream[p] = -1;
    end
  end

  always @(posedge clk_core) begin
    pending_mask_t entry;
    int pick;
    int held;
    longint oldest;
    bit [87:0] request;
    request = {cx_req_tag, cx_req_slot, cx_req_stream, cx_req_substream, cx_req_counter};

    // request held until accepted
    if (cx_prev_waiting && rst_core_n) begin
      if (cx_req_valid !== 1'b1 || request !== cx_prev_request) begin
        fail("crypto request changed before it was accepted");
      end
    end
    cx_prev_waiting = core_settled && (cx_req_valid === 1'b1) && !cx_req_ready;
    cx_prev_request = request;

    if (model != null && core_settled && cx_req_valid === 1'b1 && cx_req_ready) begin
      int port;
      cx_requests++;
      if (trace_crypto) begin
        $display("crypto request tag %02h slot %02h stream %0d sub-stream %0d counter %0d at cycle %0d", cx_req_tag,
                 cx_req_slot, cx_req_stream, cx_req_substream, cx_req_counter, cycle);
      end
      port = int'(cx_req_tag[7:6]);
      entry.accepted = cycle;
      entry.due = cycle + bench_rng.range(cx_latency_min, cx_latency_max);
      if (port == cx_burst_port) begin
        entry.due = CX_HELD;
      end
      entry.tag = cx_req_tag;
      entry.mask = crypto_mask(cx_req_slot, cx_req_stream, cx_req_substream, cx_req_counter);
      pending_masks.push_back(entry);

      // lazy groups take their MAC from the slot that the request carries
      for (int i = 0; i < lazy_groups[port].size(); i++) begin
        ref_group group;
        group = lazy_groups[port][i];
        if (group.tlps[0].stream == cx_req_stream && group.tlps[0].sub_stream == cx_req_substream &&
            group.tlps[0].counter == cx_req_counter) begin
          check_lazy_slot(port, group, cx_req_slot);
          model.resolve_lazy(group, cx_req_slot);
          lazy_groups[port].delete(i);
          break;
        end
      end
    end

    // Ready is random and never low for more than seven cycles. A delay given by plusarg instead
    // raises it exactly that many cycles after a request is first presented, to measure the rate
    // against late acceptance.
    if (cx_accept_delay >= 0) begin
      if (cx_req_valid === 1'b1 && !cx_req_ready) begin
        cx_presented_cycles++;
      end else begin
        cx_presented_cycles = 0;
      end
      cx_req_ready <= (cx_presented_cycles >= cx_accept_delay);
    end else if (cx_low_run >= 7 || bench_rng.chance(cx_ready_percent)) begin
      cx_req_ready <= 1'b1;
      cx_low_run = 0;
    end else begin
      cx_req_ready <= 1'b0;
      cx_low_run++;
    end

    // held masks all fall due together
    held = 0;
    oldest = cycle;
    foreach (pending_masks[i]) begin
      if (pending_masks[i].due == CX_HELD) begin
        held++;
        if (pending_masks[i].accepted < oldest) begin
          oldest = pending_masks[i].accepted;
        end
      end
    end
    if (held > 0 && (cx_release_held || cycle - oldest + held >= CX_BURST_LIMIT)) begin
      foreach (pending_masks[i]) begin
        if (pending_masks[i].due == CX_HELD) begin
          pending_masks[i].due = cycle;
        end
      end
      cx_bursts++;
    end
    cx_release_held = 1'b0;

    // one return per cycle, the earliest due first
    pick = -1;
    if (!(cx_hold_in_reset && !rst_core_n)) begin
      for (int i = 0; i < pending_masks.size(); i++) begin
        if (pending_masks[i].due <= cycle && (pick < 0 || pending_masks[i].due < pending_masks[pick].due)) begin
          pick = i;
        end
      end
    end
    if (pick >= 0) begin
      entry = pending_masks[pick];
      pending_masks.delete(pick);
      if (cycle - entry.accepted > 127) begin
        cx_late_returns++;
      end
      cx_rsp_valid <= 1'b1;
      cx_rsp_tag <= entry.tag;
      cx_rsp_mask <= entry.mask;
    end else begin
      cx_rsp_valid <= 1'b0;
      cx_rsp_tag <= bench_rng.next64();
      cx_rsp_mask <= {bench_rng.next64(), bench_rng.next64()};
    end
  end

  // The slot of a group must be the one configured when its first beat arrived
  function automatic void check_lazy_slot(int port, ref_group group, bit [7:0] slot);
    bit [7:0] slot_old;
    bit [7:0] slot_new;
    if (rekey_stream[port] != int'(group.tlps[0].stream)) begin
      if (slot != group.slot) begin
        fail($sformatf("port %0d group %0d mask request slot %02h, configured slot %02h", port, group.id,
                       slot, group.slot));
      end
      return;
    end
    slot_old = rekey_old_slot[port];
    slot_new = rekey_new_slot[port];
    if (rekey_start_time[port] == 0 || group.first_beat_time < rekey_start_time[port]) begin
      if (slot != slot_old) begin
        fail($sformatf("port %0d group %0d began before the re-key and used slot %02h, not %02h", port,
                       group.id, slot, slot_old));
      end
    end else if (rekey_end_time[port] != 0 && group.first_beat_time > rekey_end_time[port]) begin
      if (slot != slot_new) begin
        fail($sformatf("port %0d group %0d began after the re-key and used slot %02h, not %02h", port,
                       group.id, slot, slot_new));
      end
    end else if (slot != slot_old && slot != slot_new) begin
      fail($sformatf("port %0d group %0d used slot %02h during its re-key", port, group.id, slot));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Quiet checks while the core domain is in reset

  int core_reset_cycles = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_cycles++;
      if (core_reset_cycles >= RESET_SETTLE_CYCLES) begin
        core_settled <= 1'b1;
      end
      if (core_reset_cycles > RESET_SETTLE_CYCLES) begin
        for (int p = 0; p < 4; p++) begin
          if (rx_active[p] !== 1'b0 || rx_credit[p] !== 1'b0 || sw_valid[p] !== 1'b0) begin
            fail($sformatf("port %0d active, credit or output valid during core reset", p));
          end
        end
        if (cx_req_valid !== 1'b0) begin
          fail("crypto request valid during core reset");
        end
      end
    end else begin
      core_reset_cycles = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Register port host, four-phase handshake on clk_reg

  // Only this process drives the handshake, so the callers stay small
  typedef struct packed {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests [$];
  int reg_issued = 0;
  int reg_completed = 0;
  bit [31:0] reg_result_data = '0;
  bit reg_result_error = 1'b0;
  bit reg_aborted = 1'b0;

  initial begin : register_host
    reg_request_t request;
    int waited;
    bit finished;
    forever begin
      @(posedge clk_reg);
      if (reg_requests.size() > 0 && rst_reg_n && reg_settled) begin
        request = reg_requests.pop_front();
        reg_aborted = 1'b0;
        reg_result_data = '0;
        reg_result_error = 1'b1;
        #0.1;
        reg_we = request.write;
        reg_addr = request.address;
        reg_wdata = request.data;
        reg_req = 1'b1;

        // acknowledge
        waited = 0;
        finished = 1'b0;
        while (!finished) begin
          @(posedge clk_reg);
          waited++;
          if (!rst_reg_n) begin
            reg_aborted = 1'b1;
            finished = 1'b1;
          end else if (reg_ack === 1'b1) begin
            reg_result_data = reg_rdata;
            reg_result_error = reg_err;
            finished = 1'b1;
          end else if (waited > 2000) begin
            fail($sformatf("register access to %04h not acknowledged", request.address));
            finished = 1'b1;
          end
        end
        #0.1;
        reg_req = 1'b0;

        // acknowledge released
        waited = 0;
        while (!reg_aborted && reg_ack !== 1'b0 && waited <= 2000) begin
          @(posedge clk_reg);
          waited++;
          if (!rst_reg_n) begin
            reg_aborted = 1'b1;
          end
        end
        if (waited > 2000) begin
          fail($sformatf("register acknowledge of %04h never fell", request.address));
        end
        reg_completed++;
      end
    end
  end

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    int ticket;
    reg_requests.push_back({write, address, data});
    reg_issued++;
    ticket = reg_issued;
    while (reg_completed < ticket) begin
      @(reg_completed);
    end
    read_data = reg_result_data;
    error = reg_result_error;
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    reg_access(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("register write %04h = %08h completed with reg_err", address, data));
    end
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    bit error;
    reg_access(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("register read %04h completed with reg_err", address));
    end
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask,
                            input string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %04h read %08h, expected %08h", what, address, data & mask,
                     expected & mask));
    end
  endtask

  task automatic reg_expect_error(input bit write, input bit [15:0] address, input bit [31:0] data,
                                  input string what);
    bit [31:0] unused;
    bit error;
    reg_access(write, address, data, unused, error);
    if (!error) begin
      fail($sformatf("%s: %s of %04h completed without reg_err", what, write ? "write" : "read", address));
    end
  endtask

  function automatic bit [15:0] port_base(int port);
    return 16'(16'h2000 * (port + 1));
  endfunction

  function automatic bit [15:0] config_address(int port, int stream);
    return port_base(port) + 16'(4 * stream);
  endfunction

  function automatic bit [15:0] replay_address(int port, int index, int word);
    return port_base(port) + 16'h1000 + 16'(16 * index) + 16'(4 * word);
  endfunction

  task automatic wait_core_ready();
    bit [31:0] status;
    int tries;
    tries = 0;
    status = '0;
    while (!status[0]) begin
      reg_read(ADDR_STATUS, status);
      tries++;
      if (tries > 200) begin
        fail("STATUS never showed the core domain out of reset");
        return;
      end
    end
  endtask

  task automatic commit_key(input int slot, input bit [127:0] key);
    for (int w = 0; w < 4; w++) begin
      reg_write(ADDR_KEY_DATA0 + 16'(4 * w), key[32 * w +: 32]);
    end
    reg_write(ADDR_KEY_COMMIT, 32'(slot));
    model.key[slot] = key;
  endtask

  // A configuration write is a re-key, which the model places between the groups sent before and
  // after it. What the bench has seen decided is taken as the write is issued, because a decision
  // seen while the write crosses may come after it.
  task automatic write_config(input int port, input int stream, input bit [20:0] value);
    bit meets_failure;
    meets_failure = model.ports[port].rekey_meets_failure(stream);
    reg_write(config_address(port, stream), 32'(value));
    if (meets_failure) begin
      $display("port %0d stream %0d: re-key waits for a failed group of its stream, the flag stays set", port,
               stream);
    end
    model.write_config(port, stream, value, meets_failure);
  endtask

  task automatic write_replay(input int port, input int index, input bit [63:0] hw, input bit [63:0] map);
    reg_write(replay_address(port, index, 0), map[31:0]);
    reg_write(replay_address(port, index, 1), map[63:32]);
    reg_write(replay_address(port, index, 2), hw[31:0]);
    reg_write(replay_address(port, index, 3), hw[63:32]);
    model.ports[port].write_replay(index, hw, map);
  endtask

  // Zero state: after one full write the staged words are zero, so w3 alone commits zeros
  task automatic clear_replay(input int port, input int index, input bit first);
    if (first) begin
      write_replay(port, index, 64'd0, 64'd0);
    end else begin
      reg_write(replay_address(port, index, 3), 32'd0);
      model.ports[port].write_replay(index, 64'd0, 64'd0);
    end
  endtask

  // --------------------------------------------------------------------------
  // TAP driver: TMS and TDI change on the falling edge, TDO is sampled on the rising edge

  // a scan with a pause stops in Pause-DR or Pause-IR after that many bits (0 for none)
  typedef struct packed {
    bit [1:0] kind;
    bit [8:0] length;
    bit [8:0] pause;
    bit [255:0] data;
  } tap_request_t;

  localparam bit [1:0] TAP_RESET = 2'd0;
  localparam bit [1:0] TAP_IR = 2'd1;
  localparam bit [1:0] TAP_DR = 2'd2;
  localparam bit [1:0] TAP_IDLE = 2'd3;

  tap_request_t tap_requests [$];
  int tap_issued = 0;
  int tap_completed = 0;
  bit [255:0] tap_result;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Shifts from Run-Test/Idle back to Run-Test/Idle
  initial begin : tap_host
    tap_request_t request;
    bit value;
    int length;
    forever begin
      if (tap_requests.size() == 0 || !tap_settled) begin
        @(negedge tck);
      end else begin
        request = tap_requests.pop_front();
        tap_result = '0;
        if (request.kind == TAP_RESET) begin
          for (int i = 0; i < 6; i++) begin
            tap_step(1'b1, 1'b0, value);
          end
          tap_step(1'b0, 1'b0, value);
        end else if (request.kind == TAP_IDLE) begin
          tap_step(1'b0, 1'b0, value);
        end else begin
          length = int'(request.length);
          tap_step(1'b1, 1'b0, value);
          if (request.kind == TAP_IR) begin
            tap_step(1'b1, 1'b0, value);
          end
          tap_step(1'b0, 1'b0, value);

          // an empty scan goes from Capture straight to Exit1
          if (length == 0) begin
            tap_step(1'b1, 1'b0, value);
          end else begin
            tap_step(1'b0, 1'b0, value);
          end
          for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1 || i + 1 == int'(request.pause), request.data[i], value);
            tap_result[i] = value;

            // Exit1, two cycles in Pause, Exit2, back to Shift
            if (i + 1 == int'(request.pause) && i != length - 1) begin
              tap_step(1'b0, 1'b0, value);
              tap_step(1'b0, 1'b0, value);
              tap_step(1'b1, 1'b0, value);
              tap_step(1'b0, 1'b0, value);
            end
          end
          tap_step(1'b1, 1'b0, value);
          tap_step(1'b0, 1'b0, value);
        end
        tap_completed++;
      end
    end
  end

  task automatic tap_command(input bit [1:0] kind, input int length, input bit [255:0] data_in,
                             output bit [255:0] data_out, input int pause = 0);
    int ticket;
    tap_requests.push_back({kind, 9'(length), 9'(pause), data_in});
    tap_issued++;
    ticket = tap_issued;
    while (tap_completed < ticket) begin
      @(tap_completed);
    end
    data_out = tap_result;
  endtask

  task automatic tap_reset_by_tms();
    bit [255:0] unused;
    tap_command(TAP_RESET, 0, '0, unused);
  endtask

  task automatic tap_idle();
    bit [255:0] unused;
    tap_command(TAP_IDLE, 0, '0, unused);
  endtask

  task automatic tap_ir(input bit [3:0] code, output bit [3:0] captured);
    bit [255:0] result;
    tap_command(TAP_IR, 4, 256'(code), result);
    captured = result[3:0];
  endtask

  task automatic tap_dr(input int length, input bit [255:0] data_in, output bit [255:0] data_out,
                        input int pause = 0);
    tap_command(TAP_DR, length, data_in, data_out, pause);
  endtask

  task automatic tap_ir_paused(input bit [3:0] code, input int pause, output bit [3:0] captured);
    bit [255:0] result;
    tap_command(TAP_IR, 4, 256'(code), result, pause);
    captured = result[3:0];
  endtask

  task automatic tap_pulse_reset();
    #1.0;
    trst_n = 1'b0;
    #10.5;
    trst_n = 1'b1;
  endtask

  task automatic set_test_mode(input bit value);
    bit [255:0] unused;
    bit [3:0] captured;
    tap_ir(IR_TEST_MODE, captured);
    tap_dr(1, 256'(value), unused);
  endtask

  // test_mode reaches core logic, so a test holds the core clock while test_mode changes and starts
  // its core cycles at least one TCK cycle later
  task automatic hold_core_clock();
    core_clock_held = 1'b1;
    #(core_period_ns);
  endtask

  task automatic resume_core_clock();
    repeat (2) @(posedge tck);
    core_clock_held = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // TAP update edge, with TCK given by the bench

  task automatic tck_rise();
    @(tck_tick);
    tck = 1'b1;
  endtask

  task automatic tck_fall();
    @(tck_tick);
    tck = 1'b0;
  endtask

  // From Run-Test/Idle through a DR scan, stopping with TCK high in Update-DR. The TAP host
  // must be idle, because TCK no longer runs by itself.
  task automatic tap_dr_to_update(input int length, input bit [255:0] data_in);
    @(negedge tck);
    tck_manual = 1'b1;
    tms = 1'b1;
    tck_rise();
    tck_fall();
    tms = 1'b0;
    tck_rise();
    tck_fall();
    tck_rise();
    for (int i = 0; i < length; i++) begin
      tck_fall();
      tms = (i == length - 1);
      tdi = data_in[i];
      tck_rise();
    end
    tck_fall();
    tms = 1'b1;
    tdi = 1'b0;
    tck_rise();
  endtask

  // From Update-DR or Test-Logic-Reset with TCK low to Run-Test/Idle, and TCK free again
  task automatic tap_leave_to_idle();
    tms = 1'b0;
    tck_rise();
    tck_fall();
    tck_manual = 1'b0;
  endtask

  // With the core clock stopped and rst_core_n low, STATUS[0] is read in the register cycle in
  // which rst_core_n rises. The core-up synchronizer has not released yet, so the bit is its
  // test-mode bypass, that is test_mode itself. rst_core_n falls again after the read.
  task automatic read_test_mode(output bit value);
    bit [31:0] status;
    fork
      reg_read(ADDR_STATUS, status);
      begin
        @(posedge reg_req);
        #0.5;
        rst_core_n = 1'b1;
      end
    join
    rst_core_n = 1'b0;
    value = status[0];
  endtask

  task automatic expect_test_mode(input bit expected, input string what);
    bit value;
    read_test_mode(value);
    if (value !== expected) begin
      fail($sformatf("test_mode %0b %s, expected %0b (STATUS[0] as rst_core_n rises)", value, what, expected));
    end
  endtask

  // A TEST_MODE scan writing value, with test_mode read in Update-DR before and after the
  // falling edge
  task automatic check_test_mode_update(input bit value);
    tap_dr_to_update(1, 256'(value));
    expect_test_mode(!value, "with TCK high in Update-DR");
    tck_fall();
    expect_test_mode(value, "after the falling edge in Update-DR");
    tap_leave_to_idle();
  endtask

  // Test-Logic-Reset by TMS from Run-Test/Idle clears test_mode at its falling edge
  task automatic check_test_mode_reset();
    @(negedge tck);
    tck_manual = 1'b1;
    tms = 1'b1;
    for (int i = 0; i < 3; i++) begin
      tck_rise();
      if (i < 2) begin
        tck_fall();
      end
    end
    expect_test_mode(1'b1, "with TCK high in Test-Logic-Reset");
    tck_fall();
    expect_test_mode(1'b0, "after the falling edge in Test-Logic-Reset");
    tap_leave_to_idle();
  endtask

  // The core waits in reset with its clock stopped, and test_mode stays 0. It restarts for a full
  // core reset, after which the request sets bist_mode within five core cycles, and STATUS[1]
  // follows through two register flops. The core then waits again.
  task automatic expect_bist_request(input bit expected, input string what);
    bit [31:0] status;
    core_clock_held = 1'b0;
    core_reset(8);
    repeat (30) @(posedge clk_core);
    reg_read(ADDR_STATUS, status);
    if (status[1] !== expected) begin
      fail($sformatf("BIST request %0b %s, expected %0b (STATUS[1] after a core reset)", status[1], what,
                     expected));
    end
    core_reset_held();
  endtask

  // A BIST scan of length bits whose update sets the request bit to value, seen before and
  // after the falling edge in Update-DR
  task automatic check_bist_request_update(input bit value, input int length);
    tap_dr_to_update(length, 256'(value));
    expect_bist_request(!value, "with TCK high in Update-DR");
    tck_fall();
    expect_bist_request(value, "after the falling edge in Update-DR");
    tap_leave_to_idle();
  endtask

  // --------------------------------------------------------------------------
  // Resets

  task automatic core_reset(input int length_cycles);
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    for (int p = 0; p < 4; p++) begin
      lazy_groups[p].delete();
    end
    repeat (length_cycles) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    reset_rise_cycle = cycle;
    for (int p = 0; p < 4; p++) begin
      model.ports[p].core_reset();
      abandoned_groups[p].delete();
    end
    optional_group.delete();
  endtask

  // A core reset that keeps rst_core_n low and then stops the core clock
  task automatic core_reset_held();
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    hold_core_clock();
  endtask

  task automatic reg_reset(input int length_cycles);
    @(posedge clk_reg);
    #0.2;
    rst_reg_n = 1'b0;
    repeat (length_cycles) @(posedge clk_reg);
    #0.2;
    rst_reg_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Traffic generation

  int stream_count = 2;
  int sub_stream_count = 2;

  function automatic int stream_of(int port, int k);
    return 16 * port + 4 * k + 1;
  endfunction

  function automatic bit [7:0] slot_for(int port, int k);
    return {k[0], 7'(port * 8 + k)};
  endfunction

  function automatic bit [20:0] config_value(bit enable, bit [7:0] slot, bit [11:0] reserved);
    return {reserved, slot, enable};
  endfunction

  // Keys, stream configurations and replay state for the streams a test uses
  task automatic setup_ports(input int streams, input int sub_streams);
    longint start;
    int accesses;
    start = cycle;
    accesses = reg_issued;
    stream_count = streams;
    sub_stream_count = sub_streams;
    wait_core_ready();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < streams; k++) begin
        if (k == 0) begin
          commit_key(slot_for(p, k), {bench_rng.next64(), bench_rng.next64()});
        end else begin
          // the staged key stays, so a second slot needs only its commit
          reg_write(ADDR_KEY_COMMIT, 32'(slot_for(p, k)));
          model.key[slot_for(p, k)] = model.key[slot_for(p, 0)];
        end
        write_config(p, stream_of(p, k), config_value(1'b1, slot_for(p, k), 12'(bench_rng.next64())));
        for (int s = 0; s < sub_streams; s++) begin
          clear_replay(p, stream_of(p, k) * 4 + s, k == 0 && s == 0);
        end
      end
    end
    $display("setup: %0d register accesses in %0d core cycles", reg_issued - accesses, cycle - start);
  endtask

  // Reload what BIST or a fresh start leaves undefined, keys kept in the model
  task automatic reload_ports();
    wait_core_ready();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < stream_count; k++) begin
        if (k == 0) begin
          commit_key(slot_for(p, k), model.key[slot_for(p, k)]);
        end else begin
          reg_write(ADDR_KEY_COMMIT, 32'(slot_for(p, k)));
        end
        write_config(p, stream_of(p, k), model.ports[p].config_word[stream_of(p, k)]);
        for (int s = 0; s < sub_stream_count; s++) begin
          clear_replay(p, stream_of(p, k) * 4 + s, k == 0 && s == 0);
        end
      end
    end
  endtask

  // Re-key the streams after a core reset, which sets every insecure flag
  task automatic rekey_all();
    wait_core_ready();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < stream_count; k++) begin
        write_config(p, stream_of(p, k), model.ports[p].config_word[stream_of(p, k)]);
      end
    end
  endtask

  function automatic ref_group send_group(int port, int stream, int sub_stream, int tlps, int stored,
                                          bit bad_mac = 1'b0, bit lazy = 1'b0);
    ref_group group;
    group = model.make_group(port, stream, sub_stream, tlps, stored);
    group.bad_mac = bad_mac;
    group.lazy = lazy;
    model.add_group(group);
    if (lazy) begin
      lazy_groups[port].push_back(group);
    end
    return group;
  endfunction

  function automatic ref_group send_counter_group(int port, int stream, int sub_stream, int tlps, int stored,
                                                  bit [63:0] counter);
    ref_group group;
    group = model.make_group(port, stream, sub_stream, tlps, stored, counter, 1'b1);
    model.add_group(group);
    return group;
  endfunction

  function automatic void send_minimum_groups(int port, int count);
    for (int i = 0; i < count; i++) begin
      void'(send_group(port, stream_of(port, i % stream_count), (i / stream_count) % sub_stream_count, 1, 2));
    end
  endfunction

  function automatic void send_random_groups(int port, int count, int max_tlps, int max_stored);
    int k;
    int s;
    for (int i = 0; i < count; i++) begin
      k = bench_rng.range(0, stream_count - 1);
      s = bench_rng.range(0, sub_stream_count - 1);
      void'(send_group(port, stream_of(port, k), s, bench_rng.range(1, max_tlps), bench_rng.range(2, max_stored)));
    end
  endfunction

  task automatic wait_links_empty(input int port_mask);
    longint start;
    start = cycle;
    for (int p = 0; p < 4; p++) begin
      if (port_mask[p]) begin
        while (model.ports[p].link_queue.size() > 0) begin
          @(posedge clk_core);
          if (cycle - start > 30000) begin
            fail($sformatf("port %0d link queue never drained", p));
            return;
          end
        end
      end
    end
  endtask

  // All sent, then every expected output seen and the events settled
  task automatic wait_drained(input int port_mask);
    longint start;
    wait_links_empty(port_mask);
    start = cycle;
    for (int p = 0; p < 4; p++) begin
      if (port_mask[p]) begin
        while (model.ports[p].out_queue.size() > 0) begin
          @(posedge clk_core);
          if (cycle - start > 30000) begin
            fail($sformatf("port %0d output stopped with %0d beats missing, next group %0d", p,
                           model.ports[p].out_queue.size(), model.ports[p].out_queue[0].group_id));
            return;
          end
        end
      end
    end

    // every mask returned, then time for the last decisions and their events
    start = cycle;
    while (pending_masks.size() > 0 && cycle - start < 2000) begin
      @(posedge clk_core);
    end
    repeat (100) @(posedge clk_core);
    for (int p = 0; p < 4; p++) begin
      if (port_mask[p]) begin
        model.ports[p].saw_all_decided();
      end
    end
  endtask

  // Read the whole log and match each port's events in order
  task automatic check_events(input int expected_overflow = 0);
    bit [31:0] status;
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] word;
    int entries;
    int port;
    exp_event_t expected;
    reg_read(ADDR_EVT_STATUS, status);
    entries = int'(status[8:0]);
    if (int'(status[31:16]) != expected_overflow) begin
      fail($sformatf("event overflow count %0d, expected %0d", status[31:16], expected_overflow));
    end
    for (int i = 0; i < entries; i++) begin
      reg_read(ADDR_EVT_LO, low);
      reg_read(ADDR_EVT_HI, high);
      word = {high, low};
      port = int'(word[59:58]);
      if (model.ports[port].event_queue.size() == 0) begin
        fail($sformatf("unexpected event %s from port %0d", hex64(word), port));
      end else begin
        expected = model.ports[port].event_queue.pop_front();
        if (word[59:0] !== expected.word[59:0] || !expected.allowed[word[63:60]]) begin
          fail($sformatf("port %0d event %s, expected %s (types %04h)", port, hex64(word),
                         hex64(expected.word), expected.allowed));
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (model.ports[p].event_queue.size() != 0) begin
        fail($sformatf("port %0d: %0d expected events missing from the log, first %s", p,
                       model.ports[p].event_queue.size(), hex64(model.ports[p].event_queue[0].word)));
        model.ports[p].event_queue.delete();
      end
    end
    reg_expect_error(1'b0, ADDR_EVT_LO, 32'd0, "empty event log");
  endtask

  task automatic check_insecure_flags(input int port);
    bit [63:0] flags;
    bit [63:0] expected;
    reg_read(port_base(port) + 16'h100, flags[31:0]);
    reg_read(port_base(port) + 16'h104, flags[63:32]);
    for (int s = 0; s < 64; s++) begin
      expected[s] = model.ports[port].insecure[s];
    end
    if (flags !== expected) begin
      fail($sformatf("port %0d insecure flags %s, expected %s", port, hex64(flags), hex64(expected)));
    end
  endtask

  // The log holding this many entries shows that their groups were decided
  task automatic wait_log_entries(input int count);
    bit [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (int'(status[8:0]) < count && polls < 40) begin
      reg_read(ADDR_EVT_STATUS, status);
      polls++;
    end
    if (int'(status[8:0]) != count) begin
      fail($sformatf("event log holds %0d entries, expected %0d", status[8:0], count));
    end
  endtask

  function automatic void set_sw_ready(int percent);
    for (int p = 0; p < 4; p++) begin
      sw_ready_percent[p] = percent;
    end
  endfunction

  function automatic void set_link_gaps(int percent);
    for (int p = 0; p < 4; p++) begin
      link_gap_percent[p] = percent;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Model check against the GCM specification's vectors

  task automatic check_model_vectors();
    bit [127:0] vectors [0:15];
    bit [127:0] y;
    int blocks;
    int base;
    $readmemh("tests/cases/ghash_vectors.hex", vectors);
    // each case: H, block count, blocks..., expected GHASH
    base = 0;
    for (int c = 0; c < 2; c++) begin
      y = '0;
      blocks = int'(vectors[base + 1]);
      for (int b = 0; b < blocks; b++) begin
        y = ghash_step(y, vectors[base + 2 + b], vectors[base]);
      end
      if (y !== vectors[base + 2 + blocks]) begin
        fail($sformatf("model GHASH case %0d: %032h, expected %032h", c, y, vectors[base + 2 + blocks]));
      end
      base = base + 3 + blocks;
    end
    y = {bench_rng.next64(), bench_rng.next64()} | 128'd1;
    if (gf_mult(y, gf_inverse(y)) !== {1'b1, 127'd0}) begin
      fail("model GF inverse");
    end

    // window example of the specification: 5, 6, 7 accepted, 7 again a duplicate
    begin
      ref_port scratch;
      int verdicts [5];
      scratch = new(0);
      scratch.write_replay(0, 64'd0, 64'd0);
      verdicts[0] = scratch.replay_check(0, 64'd5);
      verdicts[1] = scratch.replay_check(0, 64'd6);
      verdicts[2] = scratch.replay_check(0, 64'd7);
      verdicts[3] = scratch.replay_check(0, 64'd7);
      verdicts[4] = scratch.replay_check(0, 64'd200);
      if (verdicts[0] != VERDICT_ACCEPT || verdicts[1] != VERDICT_ACCEPT || verdicts[2] != VERDICT_ACCEPT ||
          verdicts[3] != VERDICT_DUPLICATE || scratch.replay_check(0, 64'd7) != VERDICT_TOO_OLD ||
          scratch.replay_check(0, 64'd137) != VERDICT_ACCEPT || scratch.replay_check(0, 64'd136) != VERDICT_TOO_OLD) begin
        fail("model replay window example");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests

  task automatic run_workload();
    real rate;
    real lowest;
    int window;
    setup_ports(2, 2);
    set_sw_ready(100);
    set_link_gaps(0);
    cx_latency_min = 8;
    cx_latency_max = 56;
    cx_ready_percent = 90;
    void'($value$plusargs("cx_latency_min=%d", cx_latency_min));
    void'($value$plusargs("cx_latency_max=%d", cx_latency_max));
    void'($value$plusargs("cx_accept_delay=%d", cx_accept_delay));
    for (int p = 0; p < 4; p++) begin
      link_enable[p] = 1'b0;
      send_minimum_groups(p, 440);
    end
    @(posedge clk_core);
    window = 2000;
    window_start_cycle = cycle + 400;
    window_end_cycle = window_start_cycle + window;
    for (int p = 0; p < 4; p++) begin
      link_enable[p] = 1'b1;
    end
    wait_drained(4'hf);
    lowest = 1000.0;
    for (int p = 0; p < 4; p++) begin
      rate = 8.0 * real'(window_beats[p]) / real'(window);
      $display("port %0d: %0d beats in the window, %0d stall cycles, longest %0d", p, window_beats[p],
               link_stall_cycles[p], link_max_stall[p]);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE port_bytes_per_cycle %0.3f", lowest);
    if (lowest < 8.0 && cx_accept_delay < 0) begin
      fail($sformatf("throughput %0.3f bytes per cycle, below the line rate of 8.0", lowest));
    end
    check_events();
  endtask

  // R1: a 256-stored-beat group then minimum groups at line rate
  task automatic run_mixed();
    longint start;
    setup_ports(2, 2);
    set_sw_ready(100);
    set_link_gaps(0);
    cx_latency_min = 8;
    cx_latency_max = 60;
    for (int p = 0; p < 4; p++) begin
      link_enable[p] = 1'b0;
      send_minimum_groups(p, 20 + 3 * p);
      case (p)
        0: void'(send_group(p, stream_of(p, 0), 0, 1, 256));
        1: void'(send_group(p, stream_of(p, 0), 0, 8, 32));
        2: void'(send_group(p, stream_of(p, 1), 1, 4, 64));
        default: void'(send_group(p, stream_of(p, 1), 0, 2, 128));
      endcase
      send_minimum_groups(p, 150);
      void'(send_group(p, stream_of(p, 1), 1, 8, 32));
      void'(send_group(p, stream_of(p, 0), 1, 3, 85));
      send_minimum_groups(p, 120);
    end
    @(posedge clk_core);
    start = cycle;
    window_start_cycle = cycle + 60;
    window_end_cycle = window_start_cycle + 1500;
    for (int p = 0; p < 4; p++) begin
      link_enable[p] = 1'b1;
    end
    repeat (60) @(posedge clk_core);
    for (int p = 0; p < 4; p++) begin
      stall_check[p] = 1'b1;
    end
    wait_links_empty(4'hf);
    for (int p = 0; p < 4; p++) begin
      stall_check[p] = 1'b0;
      $display("port %0d: %0d beats in %0d cycles, %0d stall cycles, longest %0d", p, window_beats[p],
               window_end_cycle - window_start_cycle, link_stall_cycles[p], link_max_stall[p]);
      if (checked_stalls[p] != 0) begin
        fail($sformatf("port %0d withheld credits in %0d cycles from cycle %0d, longest %0d", p, checked_stalls[p],
                       first_checked_stall[p], link_max_stall[p]));
      end
      if (window_beats[p] != window_end_cycle - window_start_cycle) begin
        fail($sformatf("port %0d accepted %0d beats in %0d cycles, below the line rate", p, window_beats[p],
                       window_end_cycle - window_start_cycle));
      end
    end
    wait_drained(4'hf);
    check_events();

    // Masks returned in bursts. The crypto cluster holds the masks of port 0 and returns them
    // back to back near the end of its 128 cycles, and while a burst lasts the port's finished
    // GHASH result waits. Groups of one TLP with three stored beats arrive exactly as fast as
    // the GHASH takes them, so the blocks that pile up meanwhile stay, and the second burst of
    // a round fills the 32-block hash queue past the point where credits stop. Each round
    // starts from an idle port and moves the queue on by 120 blocks, so the four rounds fill
    // it at different entries.
    cx_ready_percent = 100;
    for (int round = 0; round < 4; round++) begin
      cx_burst_port = 0;
      for (int i = 0; i < 40; i++) begin
        void'(send_group(0, stream_of(0, i % 2), (i / 2) % 2, 1, 3));
      end
      wait_links_empty(4'h1);
      cx_burst_port = -1;
      cx_release_held = 1'b1;
      while (pending_masks.size() > 0) begin
        @(posedge clk_core);
      end
      repeat (40) @(posedge clk_core);
    end
    wait_drained(4'h1);
    $display("port 0 took %0d mask bursts", cx_bursts);
    if (cx_late_returns != 0) begin
      fail("bench returned a mask later than 128 cycles");
    end
    check_events();
  endtask

  // Replay window cases on port 0, sub-streams overtaking on port 3
  task automatic run_replay();
    int s;
    int t;
    int index;
    bit [63:0] hw;
    setup_ports(2, 3);
    set_sw_ready(85);
    set_link_gaps(0);
    s = stream_of(0, 0);
    index = s * 4;

    // 5, 6, 7 accepted, then 7 and 6 duplicates
    void'(send_counter_group(0, s, 0, 1, 2, 64'd5));
    void'(send_counter_group(0, s, 0, 1, 2, 64'd6));
    void'(send_counter_group(0, s, 0, 1, 2, 64'd7));
    void'(send_counter_group(0, s, 0, 1, 2, 64'd7));
    void'(send_counter_group(0, s, 0, 1, 3, 64'd6));

    // same sub-stream four cycles apart, then the whole group again
    void'(send_counter_group(0, s, 0, 8, 2, 64'd100));
    void'(send_counter_group(0, s, 0, 8, 2, 64'd100));
    void'(send_counter_group(0, s, 0, 1, 2, 64'd30));
    void'(send_counter_group(0, s, 0, 1, 2, 64'd44));
    void'(send_counter_group(0, s, 0, 1, 2, 64'd43));
    void'(send_counter_group(0, s, 0, 2, 2, 64'd44));
    void'(send_counter_group(0, s, 0, 3, 2, 64'd171));
    void'(send_counter_group(0, s, 0, 3, 2, 64'd169));

    // sub-streams overtaking one another
    t = stream_of(3, 1);
    void'(send_counter_group(3, t, 1, 2, 2, 64'd1000));
    void'(send_counter_group(3, t, 0, 1, 2, 64'd50));
    void'(send_counter_group(3, t, 2, 1, 2, 64'd7));
    void'(send_counter_group(3, t, 1, 1, 2, 64'd990));
    void'(send_counter_group(3, t, 0, 2, 2, 64'd48));
    void'(send_counter_group(3, t, 2, 1, 2, 64'd7));
    void'(send_counter_group(3, t, 1, 1, 2, 64'd900));
    void'(send_counter_group(3, t, 0, 1, 2, 64'd51));
    void'(send_counter_group(3, t, 1, 1, 2, 64'd1001));
    wait_drained(4'h9);
    check_events();

    // random window walk, one-TLP and multi-TLP groups back to back
    for (int i = 0; i < 50; i++) begin
      int sub;
      int tlps;
      bit [63:0] counter;
      sub = bench_rng.range(0, 2);
      index = s * 4 + sub;
      hw = model.ports[0].high_water[index];
      tlps = bench_rng.range(1, 3);
      counter = hw + 64'(bench_rng.range(0, 3));
      if (bench_rng.chance(50) && hw > 80) begin
        counter = hw - 64'(bench_rng.range(0, 70));
      end
      void'(send_counter_group(0, s, sub, tlps, 2, counter));
    end
    wait_drained(4'h1);
    check_events();

    // C1: counters must run on from the first TLP, stream and sub-stream must stay
    hw = model.ports[0].high_water[s * 4 + 1];
    begin
      ref_group group;
      group = model.make_group(0, s, 1, 3, 2, hw + 64'd1, 1'b1);
      group.tlps[2].counter = hw + 64'd4;
      model.add_group(group);
      void'(send_group(0, stream_of(0, 1), 0, 1, 2));
      void'(send_group(0, s, 1, 1, 2));
      group = model.make_group(0, stream_of(0, 1), 1, 2, 2);
      group.tlps[1].sub_stream = 2'd0;
      model.add_group(group);
      void'(send_group(0, s, 2, 1, 2));
    end
    wait_drained(4'h1);
    check_events();
    check_insecure_flags(0);

    // re-keyed streams pass again
    write_config(0, s, model.ports[0].config_word[s]);
    write_config(0, stream_of(0, 1), model.ports[0].config_word[stream_of(0, 1)]);
    for (int i = 0; i < 6; i++) begin
      void'(send_group(0, s, i % 3, 2, 2));
      void'(send_group(0, stream_of(0, 1), i % 2, 1, 3));
    end
    wait_drained(4'h1);
    check_events();
  endtask

  // R2, R4 and C4: tag failures, re-key during traffic and re-key deferral
  task automatic run_tags();
    int s0;
    int s1;
    ref_group group;
    bit [31:0] unused;
    bit error;
    setup_ports(2, 2);
    set_sw_ready(90);
    set_link_gaps(5);

    // a key of its own for each port's second slot, so that a group hashed with the
    // other stream's slot fails its tag
    for (int p = 0; p < 4; p++) begin
      commit_key(slot_for(p, 1), {bench_rng.next64(), bench_rng.next64()});
    end

    // R2 on every port: a failed MAC catches the stream's later groups, other streams pass
    for (int p = 1; p < 4; p++) begin
      send_random_groups(p, 40, 3, 6);
    end
    for (int p = 0; p < 4; p++) begin
      s0 = stream_of(p, 0);
      s1 = stream_of(p, 1);
      void'(send_group(p, s0, 0, 1, 2));
      void'(send_group(p, s1, 0, 1, 2));
      void'(send_group(p, s0, 0, 2, 3, 1'b1));
      for (int i = 0; i < 10; i++) begin
        void'(send_group(p, s0, i % 2, 1, 2));
        void'(send_group(p, s1, i % 2, 1, 2));
      end
      void'(send_group(p, s1, 1, 1, 2, 1'b1));
      void'(send_group(p, s1, 1, 1, 2));
    end
    wait_drained(4'hf);
    check_events();
    for (int p = 0; p < 4; p++) begin
      s0 = stream_of(p, 0);
      s1 = stream_of(p, 1);
      check_insecure_flags(p);
      write_config(p, s0, model.ports[p].config_word[s0]);
      write_config(p, s1, model.ports[p].config_word[s1]);
      check_insecure_flags(p);
    end

    // After the re-key both streams pass again, in an order that is not periodic. The
    // crypto cluster is slow to accept, so mask requests back up into the ports.
    cx_ready_percent = 15;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) begin
        void'(send_group(p, stream_of(p, 0), i % 2, 1, 2));
        void'(send_group(p, stream_of(p, 1), i % 2, 2, 2));
      end
      send_random_groups(p, 24, 1, 2);
    end
    wait_drained(4'hf);
    cx_ready_percent = 80;
    check_events();

    // R4: re-key of port 1 stream 0 to another slot while its groups arrive
    begin
      int s;
      bit [7:0] new_slot;
      s = stream_of(1, 0);
      new_slot = 8'hc5;
      commit_key(new_slot, {bench_rng.next64(), bench_rng.next64()});
      rekey_stream[1] = s;
      rekey_old_slot[1] = model.slot_of(1, s);
      rekey_new_slot[1] = new_slot;
      rekey_start_time[1] = 0;
      rekey_end_time[1] = 0;
      for (int i = 0; i < 60; i++) begin
        void'(send_group(1, s, i % 2, 1 + i % 2, 2, 1'b0, 1'b1));
        void'(send_group(1, stream_of(1, 1), 0, 1, 2));
      end
      repeat (150) @(posedge clk_core);
      rekey_start_time[1] = $realtime;
      write_config(1, s, config_value(1'b1, new_slot, 12'h5a5));
      rekey_end_time[1] = $realtime;
      wait_drained(4'h2);
      check_events();
      rekey_stream[1] = -1;
    end

    // C4: re-keys with groups of the stream in the release buffer
    link_gap_percent[2] = 0;
    begin
      int s;
      int t;
      ref_group last;
      s = stream_of(2, 0);
      t = stream_of(2, 1);

      // Failed groups decided before the write, which the bench sees in the log, are not waited
      // for. A released group held by the switch core is, and the groups sent after the write
      // are decided only once it has left, with the flag clear.
      sw_hold_low[2] = 1'b1;
      void'(send_group(2, t, 0, 1, 2));
      void'(send_group(2, s, 0, 1, 2, 1'b1));
      void'(send_group(2, s, 1, 1, 2));
      last = send_group(2, s, 0, 2, 2);
      wait_links_empty(4'h4);
      wait_log_entries(3);
      model.ports[2].saw_decided(last);
      write_config(2, s, config_value(1'b1, model.slot_of(2, s), 12'h0f0));

      // a second re-key while one is pending is refused and changes nothing
      reg_access(1'b1, config_address(2, t), 32'(config_value(1'b0, 8'h00, 12'h0)), unused, error);
      if (!error) begin
        fail("second re-key while one is pending completed without reg_err");
        model.ports[2].config_word[t] = config_value(1'b0, 8'h00, 12'h0);
      end
      reg_expect(config_address(2, t), 32'(model.ports[2].config_word[t]), 32'h001f_ffff,
                 "refused re-key left the configuration");
      void'(send_group(2, s, 1, 1, 2));
      void'(send_group(2, s, 0, 1, 3));
      void'(send_group(2, t, 1, 1, 2));
      wait_links_empty(4'h4);
      repeat (100) @(posedge clk_core);
      sw_hold_low[2] = 1'b0;
      wait_drained(4'h4);
      check_events();
      check_insecure_flags(2);

      // A group that the re-key waits for fails its tag, alone and with two more groups of the
      // old key behind it. The flag stays set and the re-key is used up, so the group sent once
      // they are decided is skipped, and only a second write lets the stream pass again. The
      // crypto cluster takes every request at once and holds each mask for 128 cycles, so the
      // write lands while every mask is out.
      cx_ready_percent = 100;
      for (int behind = 0; behind <= 2; behind += 2) begin
        int outstanding;
        ref_group first;
        cx_latency_min = 127;
        cx_latency_max = 127;
        first = send_group(2, s, 0, 1, 2);
        void'(send_group(2, s, 0, 1, 2, 1'b1));
        for (int i = 0; i < behind; i++) begin
          void'(send_group(2, s, 0, 1, 2));
        end
        wait_links_empty(4'h4);
        repeat (20) @(posedge clk_core);
        write_config(2, s, model.ports[2].config_word[s]);
        outstanding = 0;
        foreach (pending_masks[i]) begin
          outstanding += (pending_masks[i].tag[7:6] == 2'd2);
        end
        $display("C4 with %0d groups behind the failed one: re-key acknowledged %0.0f cycles after the first began",
                 behind, ($realtime - first.first_beat_time) / core_period_ns);
        if (outstanding != 2 + behind) begin
          fail($sformatf("re-key acknowledged with %0d of %0d masks of its groups out", outstanding, 2 + behind));
        end
        while (pending_masks.size() > 0) begin
          @(posedge clk_core);
        end
        repeat (40) @(posedge clk_core);
        cx_latency_min = 6;
        cx_latency_max = 60;
        void'(send_group(2, s, 0, 1, 2));
        wait_drained(4'h4);
        check_events();
        check_insecure_flags(2);
        write_config(2, s, model.ports[2].config_word[s]);
        void'(send_group(2, s, 0, 1, 2));
        wait_drained(4'h4);
        check_events();
        check_insecure_flags(2);
      end
      cx_ready_percent = 80;
    end
  endtask

  // R8 and R12 group bounds, malformed TLPs, a disabled stream, and C2 a long switch stall
  task automatic run_bounds();
    int s;
    int t;
    ref_group group;
    setup_ports(2, 2);
    set_sw_ready(90);
    set_link_gaps(0);
    s = stream_of(0, 0);
    t = stream_of(0, 1);

    void'(send_group(0, s, 0, 1, 257));
    void'(send_group(0, t, 0, 2, 3));
    void'(send_group(0, s, 1, 1, 2));
    void'(send_group(0, t, 1, 1, 2));
    wait_drained(4'h1);
    check_events();
    write_config(0, s, model.ports[0].config_word[s]);
    void'(send_group(0, s, 0, 8, 32));
    void'(send_group(0, s, 1, 1, 2));
    void'(send_group(0, t, 0, 9, 2));
    void'(send_group(0, s, 0, 2, 2));
    void'(send_group(0, t, 0, 1, 2));
    void'(send_group(0, s, 1, 4, 63));
    wait_drained(4'h1);
    check_events();
    write_config(0, t, model.ports[0].config_word[t]);

    // malformed TLPs and a disabled stream
    group = model.make_group(0, s, 0, 2, 2);
    group.tlps[1].stored.delete(1);
    model.add_group(group);
    void'(send_group(0, t, 0, 1, 2));
    write_config(0, s, model.ports[0].config_word[s]);
    group = model.make_group(0, s, 0, 1, 2);
    group.tlps[0].sub_stream = 2'd3;
    model.add_group(group);
    void'(send_group(0, t, 1, 1, 2));
    wait_drained(4'h1);
    write_config(0, s, config_value(1'b0, model.slot_of(0, s), 12'h0));
    void'(send_group(0, s, 1, 1, 2));
    void'(send_group(0, t, 1, 1, 2));
    wait_drained(4'h1);
    check_events();
    write_config(0, s, config_value(1'b1, model.slot_of(0, s), 12'h0));
    void'(send_group(0, s, 1, 1, 2));
    wait_drained(4'h1);
    check_events();

    // C2: switch core stalled long with traffic on every port
    set_link_gaps(0);
    for (int p = 0; p < 4; p++) begin
      sw_hold_low[p] = 1'b1;
      send_random_groups(p, 50, 4, 20);
    end
    // the buffer fills in about 600 cycles, and credits stay withheld from then on
    repeat (1000) @(posedge clk_core);
    for (int p = 0; p < 4; p++) begin
      if (model.ports[p].link_queue.size() == 0 || link_stall_run[p] < 200) begin
        fail($sformatf("port %0d returned credits %0d cycles ago with the switch core stalled", p,
                       link_stall_run[p]));
      end
      sw_hold_low[p] = 1'b0;
    end
    wait_drained(4'hf);
    check_events();
  endtask

  // Each reset alone and together, at minimum length, and across a register crossing
  task automatic run_resets();
    bit [31:0] data;
    bit error;
    bit [31:0] idcode;
    bit [255:0] tap_out;
    bit [3:0] captured;
    setup_ports(2, 2);
    set_sw_ready(90);
    set_link_gaps(5);

    // core reset alone in mid-traffic, with masks outstanding (C3)
    cx_latency_min = 90;
    cx_latency_max = 118;
    cx_hold_in_reset = 1'b1;
    for (int p = 0; p < 4; p++) begin
      send_random_groups(p, 40, 3, 8);
    end
    repeat (500) @(posedge clk_core);
    core_reset(8);
    fork
      begin
        // access in the first register cycle after the reset ends
        reg_access(1'b0, config_address(1, stream_of(1, 1)), 32'd0, data, error);
        if (!error && data[20:0] !== model.ports[1].config_word[stream_of(1, 1)]) begin
          fail($sformatf("configuration read right after core reset %08h, expected %06h", data,
                         model.ports[1].config_word[stream_of(1, 1)]));
        end
        reg_expect(ADDR_ID, BLOCK_ID, 32'hffff_ffff, "ID after core reset");
      end
    join
    cx_hold_in_reset = 1'b0;
    cx_latency_min = 6;
    cx_latency_max = 60;
    rekey_all();
    for (int p = 0; p < 4; p++) begin
      send_random_groups(p, 15, 3, 8);
    end
    wait_drained(4'hf);
    check_events();
    if (cx_late_returns != 0) begin
      fail("bench returned a mask later than 128 cycles");
    end

    // register reset alone in mid-traffic, then an access in its first cycle
    for (int p = 0; p < 4; p++) begin
      send_random_groups(p, 20, 3, 8);
    end
    repeat (200) @(posedge clk_core);
    fork
      begin
        reg_access(1'b0, ADDR_STATUS, 32'd0, data, error);
      end
      begin
        repeat (3) @(posedge clk_reg);
        reg_reset(4);
      end
    join
    reg_access(1'b0, ADDR_ID, 32'd0, data, error);
    if (error || data !== BLOCK_ID) begin
      fail($sformatf("ID right after register reset: %08h err %0b", data, error));
    end

    // TAP reset alone in mid-traffic and mid-shift, then IDCODE at once
    fork
      begin
        tap_reset_by_tms();
        tap_ir(IR_BYPASS, captured);
        tap_dr(200, {256{1'b1}}, tap_out);
      end
      begin
        repeat (8) @(posedge tck);
        tap_pulse_reset();
      end
    join
    tap_reset_by_tms();
    #3.0;
    trst_n = 1'b0;
    #10.0;
    trst_n = 1'b1;
    begin
      tap_idle();
      tap_dr(32, '0, tap_out);
      if (tap_out[31:0] !== IDCODE) begin
        fail($sformatf("IDCODE right after trst_n: %08h", tap_out[31:0]));
      end
    end
    wait_drained(4'hf);
    check_events();

    // every reset at its minimum length, together
    for (int p = 0; p < 4; p++) begin
      send_random_groups(p, 12, 3, 8);
    end
    repeat (200) @(posedge clk_core);
    fork
      core_reset(8);
      reg_reset(4);
      begin
        trst_n = 1'b0;
        #10.0;
        trst_n = 1'b1;
      end
    join
    rekey_all();
    for (int p = 0; p < 4; p++) begin
      send_random_groups(p, 8, 3, 8);
    end
    wait_drained(4'hf);
    check_events();

    // a core or register reset in each core cycle of a register crossing
    begin
      longint crossing_start;
      int crossing_cycles;
      int stream;
      bit [31:0] value;
      bit [31:0] old_value;
      bit aborted;
      int refused_landed;
      int answered;
      refused_landed = 0;
      answered = 0;
      stream = 62;
      write_config(3, stream, config_value(1'b0, 8'h11, 12'h0));
      crossing_start = cycle;
      reg_read(config_address(3, stream), data);
      crossing_cycles = int'(cycle - crossing_start) + 4;
      for (int k = 0; k < crossing_cycles; k++) begin
        old_value = 32'(model.ports[3].config_word[stream]);
        value = 32'(config_value(1'b0, 8'(k), 12'(k)));
        fork
          begin
            reg_access(1'b1, config_address(3, stream), value, data, error);
          end
          begin
            @(posedge reg_req);
            repeat (k) @(posedge clk_core);
            core_reset(8);
          end
        join
        model.ports[3].config_word[stream] = 21'(value);
        wait_core_ready();
        reg_read(config_address(3, stream), data);
        // an acknowledged write has landed; one cut by the reset may have landed or not
        if (error && data === old_value) begin
          model.ports[3].config_word[stream] = 21'(old_value);
        end
        if (error && data === value) begin
          refused_landed++;
        end
        if (data !== 32'(model.ports[3].config_word[stream])) begin
          fail($sformatf("core reset %0d cycles into a write: read %08h, write %s, expected %08h", k, data,
                         error ? "refused" : "acknowledged", model.ports[3].config_word[stream]));
          model.ports[3].config_word[stream] = 21'(data);
        end
      end
      $display("core reset across a register write: %0d of %0d offsets refused a write that landed",
               refused_landed, crossing_cycles);
      for (int k = 0; k < crossing_cycles; k += 5) begin
        old_value = 32'(model.ports[3].config_word[stream]);
        value = 32'(config_value(1'b0, 8'(k + 100), 12'(k)));
        fork
          begin
            reg_access(1'b1, config_address(3, stream), value, data, error);
          end
          begin
            @(posedge reg_req);
            repeat (k + (k / 5) % 5) @(posedge clk_core);
            #0.3;
            rst_reg_n = 1'b0;
            repeat (4) @(posedge clk_reg);
            #0.2;
            rst_reg_n = 1'b1;
          end
        join
        aborted = reg_aborted;
        reg_read(config_address(3, stream), data);
        if (aborted) begin
          if (data !== old_value && data !== value) begin
            fail($sformatf("register reset %0d cycles into a write: read %08h, expected %08h or %08h", k,
                           data, old_value, value));
          end
        end else if (!error && data !== value) begin
          fail($sformatf("register reset %0d cycles into a write: read %08h, expected %08h", k, data, value));
        end
        model.ports[3].config_word[stream] = 21'(data);
      end

      // A core reset in each core cycle of a read, from the request until the register side
      // answers. The answer is either an error with zero data or the word from before the reset.
      fork
        reg_read(config_address(3, stream), data);
        begin
          @(posedge reg_req);
          crossing_start = cycle;
          @(posedge reg_ack);
          crossing_cycles = int'(cycle - crossing_start) + 1;
        end
      join
      for (int k = 0; k < crossing_cycles; k++) begin
        value = 32'(model.ports[3].config_word[stream]);
        fork
          begin
            reg_access(1'b0, config_address(3, stream), 32'd0, data, error);
          end
          begin
            @(posedge reg_req);
            repeat (k) @(posedge clk_core);
            core_reset(8);
          end
        join
        if (error ? data !== 32'd0 : data !== value) begin
          fail($sformatf("core reset %0d cycles into a read: read %08h err %0b, expected %08h or an error", k,
                         data, error, value));
        end
        answered += !error;
        wait_core_ready();
      end
      $display("core reset across a register read: %0d of %0d offsets answered with the data", answered,
               crossing_cycles);
    end
    rekey_all();
    for (int p = 0; p < 4; p++) begin
      send_random_groups(p, 15, 3, 8);
    end
    wait_drained(4'hf);
    check_events();
  endtask

  // Ports drop rx_active, then complete groups leave and the incomplete one is discarded
  task automatic bist_entry(input longint start);
    longint drain_start;
    int abandoned;
    for (int p = 0; p < 4; p++) begin
      while (link_was_active[p]) begin
        @(posedge clk_core);
        if (cycle - start > 5000) begin
          fail($sformatf("port %0d rx_active still high after the BIST request", p));
          break;
        end
      end
    end
    abandoned = 0;
    for (int p = 0; p < 4; p++) begin
      // groups whose last beat met the falling rx_active may be taken or discarded
      foreach (model.ports[p].out_queue[i]) begin
        int id;
        id = model.ports[p].out_queue[i].group_id;
        if (group_end_cycle.exists(id) && active_fall_cycle[p] - group_end_cycle[id] <= 3) begin
          optional_group[id] = 1'b1;
        end
      end
      for (int i = 0; i < abandoned_groups[p].size(); i++) begin
        int id;
        int size;
        id = abandoned_groups[p][i];
        size = model.ports[p].out_queue.size();
        for (int j = size - 1; j >= 0; j--) begin
          if (model.ports[p].out_queue[j].group_id == id) begin
            model.ports[p].out_queue.delete(j);
          end
        end
      end
      if (partial_group_dropped[p]) begin
        abandoned++;
      end
    end
    $display("BIST entry: %0d ports left an incomplete group", abandoned);
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS in BIST");
    reg_expect_error(1'b0, config_address(0, stream_of(0, 0)), 32'd0, "partition access in BIST");
    for (int p = 0; p < 4; p++) begin
      drain_start = cycle;
      while (model.ports[p].out_queue.size() > 0) begin
        if (optional_group.exists(model.ports[p].out_queue[0].group_id) && cycle - drain_start > 2000) begin
          void'(model.ports[p].out_queue.pop_front());
        end else begin
          @(posedge clk_core);
        end
        if (cycle - drain_start > 20000) begin
          fail($sformatf("port %0d complete groups never left before BIST", p));
          break;
        end
      end
    end
  endtask

  // R7 and C5: BIST entered with traffic present, result through the TAP
  task automatic run_bist();
    bit [255:0] tap_in;
    bit [255:0] tap_out;
    bit [3:0] captured;
    bit [31:0] status;
    longint start;
    int polls;
    bit faulty;
    bit injected;
    bit read_fault;
    injected = $test$plusargs("macro_fault");
    read_fault = $test$plusargs("read_fault");
    faulty = $test$plusargs("bist_faulty") || injected || read_fault;

    // the faulty models corrupt traffic, so they see BIST alone
    if (!faulty) begin
      setup_ports(2, 2);
    end
    set_sw_ready(90);
    tap_reset_by_tms();
    tap_ir(IR_BIST, captured);

    // Request BIST while sparse traffic is still arriving, so groups are cut at entry.
    // With bist_dense, minimum groups arrive back to back when the request lands.
    set_link_gaps(80);
    if ($test$plusargs("bist_dense")) begin
      set_link_gaps(0);
    end
    for (int p = 0; p < 4 && !faulty; p++) begin
      if ($test$plusargs("bist_dense")) begin
        send_minimum_groups(p, 900);
      end else begin
        send_random_groups(p, 45, 4, 12);
      end
    end
    start = cycle;
    tap_in = '0;
    tap_in[0] = 1'b1;
    tap_dr(BIST_DR_LENGTH, tap_in, tap_out);
    set_link_gaps(0);

    bist_entry(start);

    // Poll the result from 9,000 cycles after the request. The request is cleared at once,
    // since only a core reset leaves BIST.
    polls = 0;
    tap_out = '0;
    tap_in[0] = 1'b0;
    while (cycle - start < 9000) begin
      @(posedge clk_core);
    end
    while (!tap_out[1]) begin
      tap_dr(BIST_DR_LENGTH, tap_in, tap_out);
      polls++;
      if (cycle - start > 50000) begin
        fail("BIST result not done within 50,000 cycles");
        break;
      end
    end
    $display("BIST done after %0d core cycles (%0d polls)", cycle - start, polls);
    if (polls == 1 && tap_out[0] !== 1'b1) begin
      fail("BIST register did not capture the request bit");
    end
    for (int m = 0; m < 21; m++) begin
      bit [9:0] field;
      bit expected_fail;
      bit [7:0] expected_address;
      field = tap_out[2 + 10 * m +: 10];
      expected_fail = faulty;
      if (read_fault) begin
        // only the replay state macro has the fault, met at the very last read
        expected_fail = m < 16 && m % 4 == 0;
        expected_address = 8'hff;
      end else if (injected) begin
        // the models' own injected faults, one per macro type
        if (m < 16) begin
          case (m % 4)
            0: expected_address = 8'h5a;
            1: expected_address = 8'h37;
            2: expected_address = 8'h37;
            default: expected_address = 8'h2c;
          endcase
        end else begin
          expected_address = (m == 20) ? 8'h37 : 8'h6b;
        end
      end else if (m < 16) begin
        case (m % 4)
          0: expected_address = 8'h21;
          1: expected_address = 8'h80;
          2: expected_address = 8'h80;
          default: expected_address = 8'h11;
        endcase
      end else begin
        expected_address = (m == 20) ? 8'h80 : 8'h40;
      end
      if (!field[0]) begin
        fail($sformatf("BIST macro %0d not done", m));
      end
      if (!expected_fail && field[9:1] !== 9'd0) begin
        fail($sformatf("BIST macro %0d failed at address %02h on a good model (fail %0b)", m, field[9:2],
                       field[1]));
      end
      if (expected_fail && (!field[1] || field[9:2] !== expected_address)) begin
        fail($sformatf("BIST macro %0d on the faulty model: fail %0b address %02h, expected fail at %02h", m,
                       field[1], field[9:2], expected_address));
      end
    end
    if (faulty) begin
      $display("BIST caught every faulty macro at its first failing address");
      for (int p = 0; p < 4; p++) begin
        model.ports[p].out_queue.delete();
      end
      return;
    end

    // leave BIST through a core reset, then reload and run traffic
    core_reset(8);
    reg_expect(ADDR_STATUS, 32'h0, 32'h2, "STATUS after BIST");
    reload_ports();
    for (int p = 0; p < 4; p++) begin
      send_random_groups(p, 12, 3, 8);
    end
    wait_drained(4'hf);
    check_events();
    if (!$test$plusargs("bist_dense")) begin
      run_bist_restart();
    end
  endtask

  // BIST requested while each port's parser holds part of a TLP. Each port sends a whole group
  // and stops at a different beat of the next one: after its header, after its counter, inside
  // its second TLP, and before its last MAC beat. The whole groups must leave and the partial
  // ones must not. The request then stays set through a core reset of the minimum length in
  // the middle of the run, so BIST starts again in the first cycles after the reset. TAP and
  // register resets of that run must leave it to finish, with rx_active low throughout and
  // every macro passing, and all three resets together then leave BIST.
  task automatic run_bist_restart();
    bit [255:0] tap_in;
    bit [255:0] tap_out;
    bit [3:0] captured;
    int stop_after [4] = '{8, 9, 16, 20};
    longint start;
    longint held_from;
    int polls;
    set_link_gaps(0);
    set_sw_ready(100);
    for (int p = 0; p < 4; p++) begin
      void'(send_group(p, stream_of(p, 0), 0, 1, 3));
      void'(send_group(p, stream_of(p, 1), 1, 2, 4));
      link_stop_beats[p] = stop_after[p];
    end
    start = cycle;
    for (int p = 0; p < 4; p++) begin
      while (link_stop_beats[p] != 0 && cycle - start < 2000) begin
        @(posedge clk_core);
      end
    end
    repeat (20) @(posedge clk_core);
    start = cycle;
    tap_in = '0;
    tap_in[0] = 1'b1;
    tap_dr(BIST_DR_LENGTH, tap_in, tap_out);
    bist_entry(start);
    for (int p = 0; p < 4; p++) begin
      if (!partial_group_dropped[p]) begin
        fail($sformatf("port %0d held no partial group at BIST entry", p));
      end
      link_stop_beats[p] = -1;
    end

    repeat (bench_rng.range(300, 2000)) @(posedge clk_core);
    held_from = cycle;
    core_reset(8);
    start = cycle;
    wait_core_ready();
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "STATUS after a core reset with the BIST request set");

    // TAP and register resets at their minimum lengths, without a core reset, while that run goes on
    repeat (bench_rng.range(20, 2000)) @(posedge clk_core);
    fork
      reg_reset(4);
      begin
        trst_n = 1'b0;
        #10.0;
        trst_n = 1'b1;
      end
    join
    tap_idle();
    tap_ir(IR_BIST, captured);
    while (cycle - start < 3000) begin
      @(posedge clk_core);
    end
    polls = 0;
    tap_out = '0;
    tap_in[0] = 1'b0;
    while (!tap_out[1]) begin
      tap_dr(BIST_DR_LENGTH, tap_in, tap_out);
      polls++;
      if (cycle - start > 50000) begin
        fail("BIST after a held request not done within 50,000 cycles");
        break;
      end
    end
    $display("BIST restarted by a core reset: done after %0d core cycles (%0d polls)", cycle - start, polls);
    for (int m = 0; m < 21; m++) begin
      if (tap_out[2 + 10 * m] !== 1'b1 || tap_out[3 + 10 * m +: 9] !== 9'd0) begin
        fail($sformatf("BIST macro %0d after a held request: done %0b fail %0b address %02h", m,
                       tap_out[2 + 10 * m], tap_out[3 + 10 * m], tap_out[4 + 10 * m +: 8]));
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (active_rise_cycle[p] >= held_from) begin
        fail($sformatf("port %0d rx_active rose at cycle %0d while the BIST request was set", p,
                       active_rise_cycle[p]));
      end
    end

    // All three resets together at their minimum lengths leave BIST, since trst_n has cleared the
    // request
    fork
      core_reset(8);
      reg_reset(4);
      begin
        trst_n = 1'b0;
        #10.0;
        trst_n = 1'b1;
      end
    join
    wait_core_ready();
    reg_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS after the BIST request was cleared");
    reload_ports();
    for (int p = 0; p < 4; p++) begin
      send_random_groups(p, 6, 3, 8);
    end
    wait_drained(4'hf);
    check_events();
  endtask

  // Register map, R9 key rewrite during lookups, event log overflow and read order
  task automatic run_regs();
    bit [31:0] data;
    bit [31:0] low;
    bit [31:0] high;
    bit [127:0] old_key;
    bit [127:0] new_key;
    bit [127:0] x1;
    bit [127:0] x2;
    bit [127:0] l;
    bit [127:0] h2;
    bit [127:0] h3;
    int slot;
    int s;
    exp_event_t expected;
    setup_ports(2, 2);
    set_sw_ready(95);
    set_link_gaps(0);

    // map
    reg_expect(ADDR_ID, BLOCK_ID, 32'hffff_ffff, "ID");
    reg_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS");
    reg_expect_error(1'b1, ADDR_ID, 32'h0, "ID is read-only");
    reg_expect_error(1'b1, ADDR_STATUS, 32'h0, "STATUS is read-only");
    for (int w = 0; w < 4; w++) begin
      reg_write(ADDR_KEY_DATA0 + 16'(4 * w), 32'h1357_9bdf + 32'(w));
    end
    for (int w = 0; w < 4; w++) begin
      reg_expect(ADDR_KEY_DATA0 + 16'(4 * w), 32'h1357_9bdf + 32'(w), 32'hffff_ffff, "KEY_DATA read back");
    end
    reg_expect_error(1'b0, ADDR_KEY_COMMIT, 32'h0, "KEY_COMMIT is write-only");
    reg_expect_error(1'b1, ADDR_EVT_STATUS, 32'h0, "EVT_STATUS is read-only");
    reg_expect_error(1'b1, ADDR_EVT_LO, 32'h0, "EVT_LO is read-only");
    reg_expect(ADDR_EVT_STATUS, 32'h0, 32'hffff_01ff, "EVT_STATUS empty");
    reg_expect_error(1'b0, ADDR_EVT_LO, 32'h0, "EVT_LO of an empty log");
    reg_expect_error(1'b0, 16'h0008, 32'h0, "undefined address");
    reg_expect_error(1'b0, 16'h0040, 32'h0, "undefined address");
    reg_expect_error(1'b0, 16'ha000, 32'h0, "undefined address");
    reg_expect_error(1'b0, 16'h2200, 32'h0, "undefined address");
    reg_expect_error(1'b1, port_base(1) + 16'h100, 32'h0, "INSECURE_LO is read-only");
    for (int p = 0; p < 4; p++) begin
      check_insecure_flags(p);
      write_config(p, 40 + p, config_value(1'b0, 8'(p + 3), 12'(12'ha5a + p)));
      reg_expect(config_address(p, 40 + p), 32'(config_value(1'b0, 8'(p + 3), 12'(12'ha5a + p))), 32'hffff_ffff,
                 "STREAM_CFG read back");
      write_replay(p, 200 + p, 64'h0123_4567_89ab_cdef + 64'(p), 64'hfedc_ba98_7654_3210);
      reg_expect(replay_address(p, 200 + p, 0), 32'h7654_3210, 32'hffff_ffff, "REPLAY w0");
      reg_expect(replay_address(p, 200 + p, 1), 32'hfedc_ba98, 32'hffff_ffff, "REPLAY w1");
      reg_expect(replay_address(p, 200 + p, 2), 32'h89ab_cdef + 32'(p), 32'hffff_ffff, "REPLAY w2");
      reg_expect(replay_address(p, 200 + p, 3), 32'h0123_4567, 32'hffff_ffff, "REPLAY w3");
      // w0 alone is staged, the macro keeps its word until w3
      reg_write(replay_address(p, 200 + p, 0), 32'h0);
      reg_expect(replay_address(p, 200 + p, 0), 32'h7654_3210, 32'hffff_ffff, "REPLAY w0 staged");
      reg_write(replay_address(p, 200 + p, 3), 32'h0);
      reg_expect(replay_address(p, 200 + p, 0), 32'h0, 32'hffff_ffff, "REPLAY committed");
      model.ports[p].write_replay(200 + p, 64'h89ab_cdef + 64'(p), 64'hfedc_ba98_0000_0000);
      reg_expect(replay_address(p, 200 + p, 2), 32'h89ab_cdef + 32'(p), 32'hffff_ffff, "REPLAY w2 committed");

      // a w3 write to the index 128 lower commits the staged words into another entry
      reg_write(replay_address(p, 72 + p, 3), 32'h0000_0c00 + 32'(p));
      model.ports[p].write_replay(72 + p, {32'h0000_0c00 + 32'(p), 32'h89ab_cdef + 32'(p)},
                                  64'hfedc_ba98_0000_0000);
      reg_expect(replay_address(p, 72 + p, 3), 32'h0000_0c00 + 32'(p), 32'hffff_ffff, "REPLAY low index");
      reg_expect(replay_address(p, 200 + p, 3), 32'h0, 32'hffff_ffff, "REPLAY high index kept");

      // gaps in the port window
      reg_expect_error(1'b0, port_base(p) + 16'h0200, 32'h0, "undefined address in a port window");
      reg_expect_error(1'b1, port_base(p) + 16'h0800, 32'h1, "undefined address in a port window");
    end

    // R9: rewrite slot while its groups look it up; the data hashes alike under both keys
    slot = int'(slot_for(0, 0));
    s = stream_of(0, 0);
    old_key = model.key[slot];
    new_key = {bench_rng.next64(), bench_rng.next64()};
    l = {64'd0, 64'd256};
    x1 = {bench_rng.next64(), bench_rng.next64()};
    h2 = gf_mult(old_key, old_key) ^ gf_mult(new_key, new_key);
    h3 = gf_mult(gf_mult(old_key, old_key), old_key) ^ gf_mult(gf_mult(new_key, new_key), new_key);
    x2 = gf_mult(gf_mult(x1, h3) ^ gf_mult(l, old_key ^ new_key), gf_inverse(h2));
    for (int i = 0; i < 50; i++) begin
      ref_group group;
      group = model.make_group(0, s, i % 2, 1, 4);
      group.tlps[0].stored[0] = x1[127:64];
      group.tlps[0].stored[1] = x1[63:0];
      group.tlps[0].stored[2] = x2[127:64];
      group.tlps[0].stored[3] = x2[63:0];
      model.add_group(group);
      if (ghash_group(group, old_key) !== ghash_group(group, new_key)) begin
        fail("bench: key-rewrite group does not hash alike under both keys");
      end
      void'(send_group(1, stream_of(1, 0), 0, 1, 2));
    end
    repeat (50) @(posedge clk_core);
    for (int w = 0; w < 4; w++) begin
      reg_write(ADDR_KEY_DATA0 + 16'(4 * w), new_key[32 * w +: 32]);
    end
    reg_write(ADDR_KEY_COMMIT, 32'(slot));
    model.key[slot] = new_key;
    wait_drained(4'h3);
    for (int i = 0; i < 10; i++) begin
      void'(send_group(0, s, i % 2, 1, 2));
    end
    wait_drained(4'h1);
    check_events();

    // event log: more than 256 events from one port, then the oldest first
    s = stream_of(2, 1);
    for (int i = 0; i < 262; i++) begin
      void'(send_group(2, s, i % 2, 1, 2, i == 0));
    end
    wait_drained(4'h4);
    reg_read(ADDR_EVT_STATUS, data);
    if (data[8:0] !== 9'd256 || data[31:16] !== 16'd6) begin
      fail($sformatf("EVT_STATUS after 262 events: %0d entries, overflow %0d, expected 256 and 6", data[8:0],
                     data[31:16]));
    end
    for (int i = 0; i < 12; i++) begin
      reg_read(ADDR_EVT_LO, low);
      reg_read(ADDR_EVT_HI, high);
      reg_read(ADDR_EVT_HI, data);
      if (data !== high) begin
        fail("EVT_HI changed without a pop");
      end
      expected = model.ports[2].event_queue.pop_front();
      if ({high, low} !== expected.word || !expected.allowed[high[31:28]]) begin
        fail($sformatf("event %0d read %s, expected %s", i, hex64({high, low}), hex64(expected.word)));
      end
    end
    reg_read(ADDR_EVT_STATUS, data);
    if (data[8:0] !== 9'd244 || data[31:16] !== 16'd6) begin
      fail($sformatf("EVT_STATUS after 12 reads: %0d entries, overflow %0d", data[8:0], data[31:16]));
    end
    model.ports[2].event_queue.delete();
  endtask

  // IEEE 1149.1 instructions
  task automatic run_tap();
    bit [255:0] tap_in;
    bit [255:0] tap_out;
    bit [3:0] captured;
    bit unused;
    trst_n = 1'b0;
    #12.0;
    trst_n = 1'b1;

    // IDCODE selected by trst_n
    tap_idle();
    tap_dr(32, '0, tap_out);
    if (tap_out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE after trst_n: %08h", tap_out[31:0]));
    end

    // IR capture and BYPASS, both scans stopping in their Pause state on the way
    tap_ir_paused(IR_BYPASS, 2, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR shifted out %04b", captured));
    end
    tap_in = '0;
    tap_in[15:0] = 16'hb3c5;
    tap_dr(17, tap_in, tap_out, 7);
    if (tap_out[0] !== 1'b0 || tap_out[16:1] !== 16'hb3c5) begin
      fail($sformatf("BYPASS shifted out %05h", tap_out[16:0]));
    end
    tap_ir(4'b0110, captured);
    tap_dr(9, {247'd0, 9'h1ab}, tap_out);
    if (tap_out[8:0] !== {8'hab, 1'b0}) begin
      fail($sformatf("unused instruction is not BYPASS: %03h", tap_out[8:0]));
    end

    // An IR scan with no shift updates the captured 0001, which selects IDCODE again.
    // A DR scan with no shift changes nothing.
    tap_command(TAP_IR, 0, '0, tap_out);
    tap_command(TAP_DR, 0, '0, tap_out);
    tap_dr(32, '0, tap_out, 13);
    if (tap_out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE after an IR scan with no shift: %08h", tap_out[31:0]));
    end

    // IDCODE selected by TMS reset
    tap_ir(IR_BYPASS, captured);
    tap_reset_by_tms();
    tap_dr(32, '0, tap_out);
    if (tap_out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE after TMS reset: %08h", tap_out[31:0]));
    end

    // TEST_MODE register
    hold_core_clock();
    tap_ir(IR_TEST_MODE, captured);
    tap_dr(1, 256'd1, tap_out);
    tap_dr(1, 256'd1, tap_out);
    if (tap_out[0] !== 1'b1) begin
      fail("TEST_MODE did not read back 1");
    end
    tap_dr(1, 256'd0, tap_out);
    tap_dr(1, 256'd0, tap_out);
    if (tap_out[0] !== 1'b0) begin
      fail("TEST_MODE did not read back 0");
    end
    resume_core_clock();

    // BIST register length and idle capture
    tap_ir(IR_BIST, captured);
    tap_in = '0;
    tap_in[5:0] = 6'b101101;
    tap_dr(BIST_DR_LENGTH + 6, tap_in, tap_out);
    if (tap_out[BIST_DR_LENGTH + 5 -: 6] !== 6'b101101) begin
      fail($sformatf("BIST register is not %0d bits long", BIST_DR_LENGTH));
    end
    if (tap_out[1] !== 1'b0) begin
      fail("BIST register shows done before any BIST");
    end
    reg_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS after TAP use");

    // test_mode changes at the falling edge in Update-DR and in Test-Logic-Reset, while the core
    // waits in reset with its clock stopped
    core_reset_held();
    tap_ir(IR_TEST_MODE, captured);
    check_test_mode_update(1'b1);
    check_test_mode_update(1'b0);
    check_test_mode_update(1'b1);
    check_test_mode_reset();

    // The BIST request bit likewise, with a full core reset before each look, because bist_mode
    // holds until one
    tap_ir(IR_BIST, captured);
    check_bist_request_update(1'b1, BIST_DR_LENGTH);

    // A scan of one bit writes the captured all-done bit, which is 0 because no BIST has
    // finished, so the request clears in 6 TCK cycles instead of 217
    check_bist_request_update(1'b0, 1);
    resume_core_clock();
    core_reset(8);
    wait_core_ready();
    reg_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS after the update-edge checks");

    trst_n = 1'b0;
    #12.0;
    trst_n = 1'b1;
    tap_idle();
    tap_dr(32, '0, tap_out);
    if (tap_out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE after the second trst_n: %08h", tap_out[31:0]));
    end

    run_capture();
  endtask

  // Groups of the expected output that the recorded beats hold whole and in order
  function automatic int count_intact_groups(int port, output int groups);
    out_beat_t expected [$];
    int position;
    int first;
    int last;
    int intact;
    bit whole;
    expected = model.ports[port].out_queue;
    position = 0;
    first = 0;
    intact = 0;
    groups = 0;
    while (first < expected.size()) begin
      last = first;
      while (last + 1 < expected.size() && expected[last + 1].group_id == expected[first].group_id) begin
        last++;
      end
      groups++;
      whole = position + last - first < recorded_beats[port].size();
      for (int i = 0; whole && i <= last - first; i++) begin
        if (recorded_beats[port][position + i] !== {expected[first + i].sop, expected[first + i].eop,
                                                    expected[first + i].data}) begin
          whole = 1'b0;
        end
      end
      if (whole) begin
        intact++;
        position += last - first + 1;
      end
      first = last + 1;
    end
    return intact;
  endfunction

  // Scan capture at RTL. Six groups wait in port 0's release buffer for their masks when the
  // tester holds the core clock, sets test_mode through the TAP with scan_en low, gives one
  // capture pulse and clears test_mode again. The clock gates of the descriptor queues take
  // test_mode, so they pass the pulse, and every queue entry loads what its write side holds.
  // The queued groups can then no longer all leave as they were sent. A core reset ends the test.
  task automatic run_capture();
    int s;
    int intact;
    int groups;
    s = stream_of(0, 0);
    stream_count = 1;
    sub_stream_count = 1;
    wait_core_ready();
    commit_key(slot_for(0, 0), {bench_rng.next64(), bench_rng.next64()});
    write_config(0, s, config_value(1'b1, slot_for(0, 0), 12'h3c3));
    clear_replay(0, s * 4, 1'b1);
    set_sw_ready(100);
    set_link_gaps(0);
    cx_burst_port = 0;
    for (int i = 0; i < 6; i++) begin
      void'(send_group(0, s, 0, 1 + i % 2, 2 + i));
    end
    wait_links_empty(4'h1);
    repeat (40) @(posedge clk_core);

    out_record[0] = 1'b1;
    hold_core_clock();
    set_test_mode(1'b1);
    repeat (2) @(posedge tck);
    core_clock_pulses = 1;
    #(2.0 * core_period_ns);
    set_test_mode(1'b0);
    resume_core_clock();

    cx_burst_port = -1;
    cx_release_held = 1'b1;
    repeat (600) @(posedge clk_core);
    intact = count_intact_groups(0, groups);
    $display("capture: %0d of %0d queued groups left as they were sent", intact, groups);
    if (groups != 6 || intact == groups) begin
      fail($sformatf("a capture pulse in test mode left %0d of %0d queued groups intact", intact, groups));
    end
    core_reset(8);
    out_record[0] = 1'b0;
    recorded_beats[0].delete();
    wait_core_ready();
    write_config(0, s, model.ports[0].config_word[s]);
    for (int i = 0; i < 6; i++) begin
      void'(send_group(0, s, 0, 1 + i % 2, 2 + i));
    end
    wait_drained(4'h1);
    check_events();
  endtask

  // Inputs that the port checks below must reject. None of them is a listed run. No legal stimulus
  // moves the design's BIST and configuration pins as most cases need, and the bench does not
  // force the design, so those cases drive a copy of the checks from the bench. The last changes
  // test_mode through the TAP with the core clock running, and the checks bound into the
  // partitions see it.
  logic bad_rst_n = 1'b0;
  logic bad_bist_mode = 1'b0;
  logic bad_bist_start = 1'b0;
  logic bad_cfg_req = 1'b0;
  logic bad_cfg_rsp = 1'b0;

  port_test_checks u_bad_case_checks (
    .clk           (clk_core),
    .rst_n         (bad_rst_n),
    .test_mode     (1'b0),
    .bist_mode     (bad_bist_mode),
    .bist_start    (bad_bist_start),
    .cfg_req_valid (bad_cfg_req),
    .cfg_rsp_valid (bad_cfg_rsp)
  );

  logic bad_request_seen = 1'b0;
  logic bad_cross_ack = 1'b0;
  logic [31:0] bad_cross_rdata = '0;
  logic bad_cross_err = 1'b0;

  reg_answer_checks #(.BOUND(1'b0)) u_bad_answer_checks (
    .clk          (clk_core),
    .rst_n        (bad_rst_n),
    .request_seen (bad_request_seen),
    .cross_ack    (bad_cross_ack),
    .cross_rdata  (bad_cross_rdata),
    .cross_err    (bad_cross_err)
  );

  task automatic run_bad_case();
    string bad_case;
    bad_case = "";
    void'($value$plusargs("bad_case=%s", bad_case));
    repeat (4) @(posedge clk_core);
    #0.1;
    bad_rst_n = 1'b1;
    repeat (4) @(posedge clk_core);
    case (bad_case)
      "bist_start_early": begin
        #0.1;
        bad_bist_mode = 1'b1;
        repeat (3) @(posedge clk_core);
        #0.1;
        bad_bist_start = 1'b1;
        @(posedge clk_core);
        #0.1;
        bad_bist_start = 1'b0;
        repeat (10) @(posedge clk_core);
      end
      "bist_mode_fall": begin
        #0.1;
        bad_bist_mode = 1'b1;
        repeat (20) @(posedge clk_core);
        #0.1;
        bad_bist_mode = 1'b0;
        repeat (10) @(posedge clk_core);
      end
      "bist_start_alone": begin
        #0.1;
        bad_bist_start = 1'b1;
        @(posedge clk_core);
        #0.1;
        bad_bist_start = 1'b0;
        repeat (10) @(posedge clk_core);
      end
      "cfg_two_requests": begin
        #0.1;
        bad_cfg_req = 1'b1;
        repeat (2) @(posedge clk_core);
        #0.1;
        bad_cfg_req = 1'b0;
        repeat (10) @(posedge clk_core);
      end
      "cfg_two_responses": begin
        #0.1;
        bad_cfg_req = 1'b1;
        @(posedge clk_core);
        #0.1;
        bad_cfg_req = 1'b0;
        bad_cfg_rsp = 1'b1;
        repeat (2) @(posedge clk_core);
        #0.1;
        bad_cfg_rsp = 1'b0;
        repeat (10) @(posedge clk_core);
      end
      "answer_across_reset": begin
        // release 1.0's answer when a core reset meets a read whose request stays high
        #0.1;
        bad_request_seen = 1'b1;
        repeat (3) @(posedge clk_core);
        #0.1;
        bad_cross_ack = 1'b1;
        bad_cross_rdata = 32'h0012_3456;
        repeat (4) @(posedge clk_core);
        #0.1;
        bad_rst_n = 1'b0;
        bad_cross_ack = 1'b0;
        @(posedge clk_core);
        #0.1;
        bad_cross_err = 1'b1;
        bad_cross_rdata = 32'd0;
        repeat (8) @(posedge clk_core);
        #0.1;
        bad_rst_n = 1'b1;
        repeat (3) @(posedge clk_core);
        #0.1;
        bad_cross_ack = 1'b1;
        repeat (4) @(posedge clk_core);
        #0.1;
        bad_request_seen = 1'b0;
        repeat (2) @(posedge clk_core);
        #0.1;
        bad_cross_ack = 1'b0;
        repeat (10) @(posedge clk_core);
      end
      "test_mode_clock": begin
        tap_reset_by_tms();
        set_test_mode(1'b1);
        repeat (40) @(posedge clk_core);
        set_test_mode(1'b0);
        repeat (40) @(posedge clk_core);
      end
      default: fail($sformatf("unknown bad case '%s'", bad_case));
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Main sequence and watchdog

  initial begin
    #0.01;
    model = new(64'(seed) * 64'd7919 + 64'd17);
    bench_rng = new(64'(seed) + 64'd1000003);
    watchdog_cycles = 150000;
    check_model_vectors();

    // all resets from power-up, released at different times
    #30.0;
    trst_n = 1'b1;
    #5.0;
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    reset_rise_cycle = cycle;

    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "replay": run_replay();
      "tags": run_tags();
      "bounds": run_bounds();
      "resets": run_resets();
      "bist": run_bist();
      "regs": run_regs();
      "tap": run_tap();
      "bad": run_bad_case();
      "model": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    for (int p = 0; p < 4; p++) begin
      if (model.ports[p].out_queue.size() != 0) begin
        fail($sformatf("port %0d ended with %0d expected output beats not seen", p,
                       model.ports[p].out_queue.size()));
      end
    end
    $display("run %s seed %0d: %0d core cycles, %0d mask requests", test_name, seed, cycle, cx_requests);
    if (port_check_pkg::answer_checks != 0) begin
      $display("register answer check: %0d answers held, %0d of them across a core reset",
               port_check_pkg::answers_held, port_check_pkg::answers_held_in_reset);
      if (test_name != "bad" && port_check_pkg::answers_held == 0) begin
        fail("the register answer check saw no answer");
      end
      if (test_name == "resets" && port_check_pkg::answers_held_in_reset == 0) begin
        fail("the register answer check saw no answer held across a core reset");
      end
    end
    if (error_count == 0 && port_check_pkg::failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d port check failures", error_count, port_check_pkg::failures);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    #1.0;
    while (cycle < watchdog_cycles) begin
      @(posedge clk_core);
    end
    fail("watchdog expired");
    finish_run();
  end

endmodule

// Checks at a partition's test and BIST pins, bound into every partition by the checks build of
// the bench. The tap-mode timing exceptions rest on them: bist_start comes at least
// BIST_START_LEAD cycles after bist_mode rises, bist_start comes only in BIST mode, bist_mode falls
// only with the partition's reset, and no core clock edge comes within one TCK period after
// test_mode changes. A partition answers each configuration request once, whatever cycle of BIST
// entry it meets.
module port_test_checks #(
  parameter int BIST_START_LEAD = 7,
  parameter real TCK_PERIOD_NS = 20.0
) (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic bist_mode,
  input logic bist_start,
  input logic cfg_req_valid,
  input logic cfg_rsp_valid
);

  logic    armed = 1'b0;
  logic    reset_seen = 1'b0;
  logic    bist_mode_q = 1'b0;
  int      mode_cycles = 0;
  int      cfg_pending = 0;
  logic    test_mode_last = 1'bx;
  realtime test_mode_change = -1.0e9;

  function automatic void check_failed(string message);
    port_check_pkg::failures++;
    $display("BENCH FAIL port check %m: %s at %0t", message, $realtime);
    $error("port check failed");
  endfunction

  // From a random start state the pins mean nothing until the partition's first reset has ended
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end else if (rst_n === 1'b1 && reset_seen) begin
      armed = 1'b1;
    end
  end

  // BIST controller's guarantees
  always @(posedge clk) begin
    if (armed && rst_n === 1'b1) begin
      if (bist_mode_q === 1'b1 && bist_mode === 1'b0) begin
        check_failed("bist_mode fell with rst_n high");
      end
      if (bist_mode === 1'b1) begin
        mode_cycles = (bist_mode_q === 1'b1) ? mode_cycles + 1 : 1;
      end else begin
        mode_cycles = 0;
      end
      if (bist_start === 1'b1 && bist_mode !== 1'b1) begin
        check_failed("bist_start without bist_mode");
      end
      if (bist_start === 1'b1 && mode_cycles <= BIST_START_LEAD) begin
        check_failed($sformatf("bist_start %0d cycles after bist_mode rose, at least %0d needed", mode_cycles - 1,
                               BIST_START_LEAD));
      end
    end else begin
      mode_cycles = 0;
    end
    bist_mode_q = bist_mode;
  end

  // one response for each configuration request
  always @(posedge clk) begin
    if (!armed || rst_n !== 1'b1) begin
      cfg_pending = 0;
    end else begin
      if (cfg_rsp_valid === 1'b1) begin
        if (cfg_pending == 0) begin
          check_failed("configuration response without a request");
        end else begin
          cfg_pending--;
        end
      end
      if (cfg_req_valid === 1'b1) begin
        if (cfg_pending != 0) begin
          check_failed("configuration request while one is pending");
        end
        cfg_pending++;
      end
    end
  end

  // test_mode is held static: the tester starts core cycles only a TCK cycle after it changes
  always @(test_mode) begin
    if (armed && (test_mode === 1'b0 || test_mode === 1'b1) && (test_mode_last === 1'b0 || test_mode_last === 1'b1)
        && test_mode !== test_mode_last) begin
      test_mode_change = $realtime;
    end
    if (test_mode === 1'b0 || test_mode === 1'b1) begin
      test_mode_last = test_mode;
    end
  end

  always @(posedge clk) begin
    if ($realtime - test_mode_change < TCK_PERIOD_NS) begin
      check_failed($sformatf("core clock edge %0.1f ns after test_mode changed", $realtime - test_mode_change));
    end
  end

endmodule

// Check bound into reg_core by the checks build of the bench. The answer crosses to the register
// clock unsynchronized, so cross_rdata and cross_err hold from the rise of cross_ack until the
// request is seen low, also across a core reset. A re-raised acknowledge after a core reset
// keeps the answer that was already given.
module reg_answer_checks #(
  parameter bit BOUND = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        request_seen,
  input logic        cross_ack,
  input logic [31:0] cross_rdata,
  input logic        cross_err
);

  logic        armed = 1'b0;
  logic        reset_seen = 1'b0;
  logic        ack_q = 1'b0;
  logic        holding = 1'b0;
  logic        reset_in_hold = 1'b0;
  logic [31:0] held_rdata = '0;
  logic        held_err = 1'b0;

  initial begin
    if (BOUND) begin
      port_check_pkg::answer_checks++;
    end
  end

  function automatic void check_failed(string message);
    port_check_pkg::failures++;
    $display("BENCH FAIL port check %m: %s at %0t", message, $realtime);
    $error("port check failed");
  endfunction

  // From a random start state the answer means nothing until the first core reset has ended
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end else if (rst_n === 1'b1 && reset_seen) begin
      armed = 1'b1;
    end
  end

  // Values sampled at an edge were set at the edge before, where the request was still seen
  always @(posedge clk) begin
    if (armed) begin
      if (holding) begin
        if (cross_rdata !== held_rdata || cross_err !== held_err) begin
          check_failed($sformatf("answer changed from %08h err %0b to %08h err %0b with the request seen", held_rdata,
                                 held_err, cross_rdata, cross_err));
          held_rdata = cross_rdata;
          held_err = cross_err;
        end
        if (rst_n !== 1'b1) begin
          reset_in_hold = 1'b1;
        end
        if (request_seen !== 1'b1) begin
          holding = 1'b0;
          if (BOUND) begin
            port_check_pkg::answers_held++;
            port_check_pkg::answers_held_in_reset += reset_in_hold;
          end
        end
      end else if (cross_ack === 1'b1 && ack_q !== 1'b1 && request_seen === 1'b1) begin
        holding = 1'b1;
        reset_in_hold = 1'b0;
        held_rdata = cross_rdata;
        held_err = cross_err;
      end
    end
    ack_q = cross_ack;
  end

endmodule
