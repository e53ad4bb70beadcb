// Netlist bench of ide_rx for the scan shift through every chain, scan capture, and memory BIST
// through the TAP. Every run reaches the test logic only through the top's ports, except that the
// parallel capture run also writes and reads the scan flops' states. The scan run sets
// test mode in the TAP, shifts a pattern into all 32 chains and measures each chain from the first bit
// that leaves it. The capture run loads the chains from a vector file, pulses each capture clock once
// and compares what it unloads. The parallel capture run writes each scan flop's state, shifts a few
// cycles on each side of the capture and compares the states and scan_out. The BIST run starts
// March C- with the TAP's BIST register and reads the result back. The TAP edge run watches the
// TAP's update registers through Update-IR and Update-DR with a slow TCK.
`timescale 1ns/1ps

module ide_rx_gate_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real REG_PERIOD = 5.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real SHIFT_PERIOD = 5.0;

  localparam int CHAINS = 32;
  localparam int MACROS = 21;
  localparam int BIST_DR_LENGTH = 212;
  localparam int BIST_CYCLE_LIMIT = 50000;

  localparam bit [3:0] IR_TEST_MODE = 4'b0010;
  localparam bit [3:0] IR_BIST = 4'b0011;

  // clocks; in shift the register clock is the core clock, and in capture the bench pulses it
  logic core_clock = 1'b0;
  logic reg_clock = 1'b0;
  logic reg_capture_clock = 1'b0;
  logic tck = 1'b0;
  bit shift_clocks = 1'b0;
  bit capture_clocks = 1'b0;
  bit core_running = 1'b0;
  bit tck_running = 1'b1;
  wire clk_core = core_clock;
  wire clk_reg = capture_clocks ? reg_capture_clock : (shift_clocks ? core_clock : reg_clock);

  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  // idle traffic inputs
  logic [3:0] rx_valid = '0;
  logic [3:0] rx_sop = '0;
  logic [3:0] rx_eop = '0;
  logic [63:0] rx_data [4] = '{default: '0};
  logic [3:0] sw_ready = '1;
  logic cx_req_ready = 1'b1;
  logic cx_rsp_valid = 1'b0;
  logic [7:0] cx_rsp_tag = '0;
  logic [127:0] cx_rsp_mask = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;

  wire [3:0] rx_credit;
  wire [3:0] rx_active;
  wire [3:0] sw_valid;
  wire [3:0] sw_sop;
  wire [3:0] sw_eop;
  wire [63:0] sw_data [4];
  wire cx_req_valid;
  wire [7:0] cx_req_tag;
  wire [7:0] cx_req_slot;
  wire [5:0] cx_req_stream;
  wire [1:0] cx_req_substream;
  wire [63:0] cx_req_counter;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;
  wire [31:0] scan_out;
  wire tdo;

  ide_rx dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .trst_n           (trst_n),
    .tdo              (tdo),
    .rx0_valid        (rx_valid[0]),
    .rx0_sop          (rx_sop[0]),
    .rx0_eop          (rx_eop[0]),
    .rx0_data         (rx_data[0]),
    .rx0_credit       (rx_credit[0]),
    .rx0_active       (rx_active[0]),
    .sw0_valid        (sw_valid[0]),
    .sw0_sop          (sw_sop[0]),
    .sw0_eop          (sw_eop[0]),
    .sw0_data         (sw_data[0]),
    .sw0_ready        (sw_ready[0]),
    .rx1_valid        (rx_valid[1]),
    .rx1_sop          (rx_sop[1]),
    .rx1_eop          (rx_eop[1]),
    .rx1_data         (rx_data[1]),
    .rx1_credit       (rx_credit[1]),
    .rx1_active       (rx_active[1]),
    .sw1_valid        (sw_valid[1]),
    .sw1_sop          (sw_sop[1]),
    .sw1_eop          (sw_eop[1]),
    .sw1_data         (sw_data[1]),
    .sw1_ready        (sw_ready[1]),
    .rx2_valid        (rx_valid[2]),
    .rx2_sop          (rx_sop[2]),
    .rx2_eop          (rx_eop[2]),
    .rx2_data         (rx_data[2]),
    .rx2_credit       (rx_credit[2]),
    .rx2_active       (rx_active[2]),
    .sw2_valid        (sw_valid[2]),
    .sw2_sop          (sw_sop[2]),
    .sw2_eop          (sw_eop[2]),
    .sw2_data         (sw_data[2]),
    .sw2_ready        (sw_ready[2]),
    .rx3_valid        (rx_valid[3]),
    .rx3_sop          (rx_sop[3]),
    .rx3_eop          (rx_eop[3]),
    .rx3_data         (rx_data[3]),
    .rx3_credit       (rx_credit[3]),
    .rx3_active       (rx_active[3]),
    .sw3_valid        (sw_valid[3]),
    .sw3_sop          (sw_sop[3]),
    .sw3_eop          (sw_eop[3]),
    .sw3_data         (sw_data[3]),
    .sw3_ready        (sw_ready[3]),
    .cx_req_valid     (cx_req_valid),
    .cx_req_tag       (cx_req_tag),
    .cx_req_slot      (cx_req_slot),
    .cx_req_stream    (cx_req_stream),
    .cx_req_substream (cx_req_substream),
    .cx_req_counter   (cx_req_counter),
    .cx_req_ready     (cx_req_ready),
    .cx_rsp_valid     (cx_rsp_valid),
    .cx_rsp_tag       (cx_rsp_tag),
    .cx_rsp_mask      (cx_rsp_mask),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_err          (reg_err),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // clock generators
  always begin
    #((shift_clocks ? SHIFT_PERIOD : CORE_PERIOD) / 2.0);
    if (core_running) begin
      core_clock = ~core_clock;
    end
  end

  always begin
    #(REG_PERIOD / 2.0);
    reg_clock = ~reg_clock;
  end

  // +tck_period_ns slows TCK for the edge run
  real tck_period = TCK_PERIOD;

  initial begin
    if (!$value$plusargs("tck_period_ns=%f", tck_period)) begin
      tck_period = TCK_PERIOD;
    end
  end

  always begin
    #(tck_period / 2.0);
    if (tck_running) begin
      tck = ~tck;
    end
  end

  longint core_cycles = 0;
  always @(posedge clk_core) begin
    core_cycles++;
  end

  // Progress of long runs, with +progress_ns
  initial begin
    real interval;
    if ($value$plusargs("progress_ns=%f", interval)) begin
      forever begin
        #(interval);
        $display("PROGRESS %0t ps, %0d core cycles", $time, core_cycles);
      end
    end
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  // --------------------------------------------------------------------------
  // TAP host, which changes TMS and TDI on the falling edge of TCK and reads TDO on the rising edge

  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (6) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a shift of the instruction or data register to Exit1
  longint capture_cycle;

  task automatic tap_scan(input bit instruction, input int length, input logic [255:0] data_in,
                          output logic [255:0] data_out);
    logic value;
    data_out = '0;
    tap_step(1'b1, 1'b0, value);
    if (instruction) begin
      tap_step(1'b1, 1'b0, value);
    end
    tap_step(1'b0, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
    capture_cycle = core_cycles;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], value);
      data_out[i] = value;
    end
  endtask

  // The same through Update and back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int length, input logic [255:0] data_in,
                           output logic [255:0] data_out);
    logic value;
    tap_scan(instruction, length, data_in, data_out);
    tap_step(1'b1, 1'b0, value);
    tap_step(1'b0, 1'b0, value);
  endtask

  task automatic tap_instruction(input bit [3:0] code);
    logic [255:0] captured;
    tap_shift(1'b1, 4, 256'(code), captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("TAP instruction capture %b, expected 0001", captured[3:0]));
    end
  endtask

  // Test mode through the TAP, with the core and register clocks stopped. The TAP then rests in
  // Run-Test/Idle and holds test mode with TCK stopped.
  task automatic set_test_mode();
    logic [255:0] tap_out;
    trst_n = 1'b0;
    #(tck_period);
    trst_n = 1'b1;
    tap_reset();
    tap_instruction(IR_TEST_MODE);
    tap_shift(1'b0, 1, 256'd1, tap_out);
    tap_shift(1'b0, 1, 256'd1, tap_out);
    if (tap_out[0] !== 1'b1) begin
      fail($sformatf("test-mode register reads %b after it was set", tap_out[0]));
    end
    $display("SCAN test mode set through the TAP at %0t", $time);
    @(negedge tck);
    tck_running = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Identification, which changes with each release of the top: the IDCODE through the TAP, from
  // Run-Test/Idle after a TAP reset, and the ID register through the register port. The expected
  // values come from +idcode and +block_id.

  function automatic void check_idcode(logic [31:0] value);
    bit [31:0] expected;
    if (!$value$plusargs("idcode=%h", expected)) begin
      fail("no +idcode given");
    end else if (value !== expected) begin
      fail($sformatf("IDCODE reads %h, expected %h", value, expected));
    end else begin
      $display("IDENT IDCODE %h", value);
    end
  endfunction

  task automatic read_idcode();
    logic [255:0] tap_out;
    tap_shift(1'b0, 32, 256'd0, tap_out);
    check_idcode(tap_out[31:0]);
  endtask

  localparam int REG_ACCESS_LIMIT = 64;

  task automatic read_block_id();
    bit [31:0] expected;
    int cycles;
    if (!$value$plusargs("block_id=%h", expected)) begin
      fail("no +block_id given");
      return;
    end
    @(negedge reg_clock);
    reg_we = 1'b0;
    reg_addr = 16'h0000;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge reg_clock);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < REG_ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("ID read: no reg_ack within %0d clk_reg cycles", REG_ACCESS_LIMIT));
    end else if (reg_err !== 1'b0 || reg_rdata !== expected) begin
      fail($sformatf("ID register reads %h with reg_err %b, expected %h", reg_rdata, reg_err, expected));
    end else begin
      $display("IDENT ID register %h", reg_rdata);
    end
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge reg_clock);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < REG_ACCESS_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail("ID read: reg_ack stays high after reg_req fell");
    end
  endtask

  // --------------------------------------------------------------------------
  // Scan shift

  // Each chain gets a start bit, a walking one through eight 8-bit frames, its own number and its
  // complement, then 0011 repeated, so a chain whose data leaves at another chain's output fails.
  localparam int PATTERN_LENGTH = 1 + 64 + 10 + 32;

  function automatic bit pattern_bit(int chain, int index);
    if (index == 0) begin
      return 1'b1;
    end
    index -= 1;
    if (index < 64) begin
      return (index % 8) == (index / 8);
    end
    index -= 64;
    if (index < 5) begin
      return chain[index];
    end
    if (index < 10) begin
      return !chain[index - 5];
    end
    index -= 10;
    return (index % 4) >= 2;
  endfunction

  task automatic run_scan_shift();
    int flush;
    int cycles;
    int lengths [CHAINS];
    bit [CHAINS-1:0] polarity;
    logic [CHAINS-1:0] observed [];
    int shortest;
    int longest;

    // Zeros fill every chain first; the flush must exceed the longest chain
    if (!$value$plusargs("flush=%d", flush)) begin
      flush = 4000;
    end
    cycles = 2 * flush + PATTERN_LENGTH;
    observed = new[cycles];

    set_test_mode();
    scan_en = 1'b1;
    shift_clocks = 1'b1;
    #(SHIFT_PERIOD);
    core_running = 1'b1;

    // New data follows each falling edge, the outputs are read just ahead of each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= flush && cycle < flush + PATTERN_LENGTH) begin
          scan_in[chain] = pattern_bit(chain, cycle - flush);
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      #(SHIFT_PERIOD / 2.0 - 0.1);
      observed[cycle] = scan_out;
    end
    core_running = 1'b0;

    // Each chain: the level after the flush gives its polarity, the first change its length, and
    // every bit from there must be the pattern with that polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic level;
      int first_change;
      int mismatches;
      int first_mismatch;
      level = observed[flush][chain];
      lengths[chain] = -1;
      if (level === 1'bx || level === 1'bz) begin
        fail($sformatf("chain %0d: scan_out[%0d] still unknown after %0d cycles of flush", chain, chain, flush));
        continue;
      end
      first_change = -1;
      for (int cycle = flush; cycle < cycles; cycle++) begin
        if (observed[cycle][chain] !== level) begin
          first_change = cycle;
          break;
        end
      end
      if (first_change < 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] never left %b", chain, chain, level));
        continue;
      end
      lengths[chain] = first_change - flush;
      polarity[chain] = level;
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = flush; cycle < cycles; cycle++) begin
        int index;
        logic expected;
        index = cycle - flush - lengths[chain];
        expected = level;
        if (index >= 0 && index < PATTERN_LENGTH) begin
          expected = pattern_bit(chain, index) ^ level;
        end
        if (observed[cycle][chain] !== expected) begin
          if (first_mismatch < 0) begin
            first_mismatch = index;
          end
          mismatches++;
        end
      end
      if (mismatches > 0) begin
        fail($sformatf("chain %0d: %0d bits differ from the pattern, the first at pattern bit %0d", chain,
                       mismatches, first_mismatch));
      end
      if (level != lengths[chain] % 2) begin
        fail($sformatf("chain %0d: polarity %0d for %0d flops, every scan flop inverts", chain, level,
                       lengths[chain]));
      end
    end

    // lengths and balance
    shortest = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d inverted %0d", chain, lengths[chain], polarity[chain]);
      if (lengths[chain] > 0) begin
        if (shortest == 0 || lengths[chain] < shortest) begin
          shortest = lengths[chain];
        end
        if (lengths[chain] > longest) begin
          longest = lengths[chain];
        end
      end
    end
    if (longest > 0) begin
      $display("SCAN lengths from %0d to %0d, spread %.2f%% of the longest", shortest, longest,
               100.0 * (longest - shortest) / longest);
    end
  endtask

  // --------------------------------------------------------------------------
  // Scan load, capture and unload

  // Each line of the vector file holds one shift cycle: scan_in, the expected scan_out, the bits
  // to compare, and the scan_out that a pure shift would give. Block b of the file loads pattern b
  // and unloads pattern b - 1.
  localparam int VECTOR_LIMIT = 32768;
  localparam real SCAN_EN_SETTLE = 5.0;

  logic [127:0] scan_vectors [VECTOR_LIMIT];

  // Core first, then register, each clock low while the other pulses
  task automatic pulse_capture_clocks();
    scan_en = 1'b0;
    capture_clocks = 1'b1;
    #(SCAN_EN_SETTLE);
    core_clock = 1'b1;
    #(CORE_PERIOD / 2.0);
    core_clock = 1'b0;
    #(REG_PERIOD / 2.0);
    reg_capture_clock = 1'b1;
    #(REG_PERIOD / 2.0);
    reg_capture_clock = 1'b0;
    #(REG_PERIOD / 2.0);
    capture_clocks = 1'b0;
    scan_en = 1'b1;
    #(SCAN_EN_SETTLE);
  endtask

  task automatic run_scan_capture();
    string file;
    int cycles;
    int patterns;
    int compared [CHAINS];
    int mismatches [CHAINS];
    int differs [CHAINS];
    int total_compared;
    int total_differs;
    longint start_cycle;

    if (!$value$plusargs("scan_vectors=%s", file) || !$value$plusargs("scan_cycles=%d", cycles) ||
        !$value$plusargs("scan_patterns=%d", patterns)) begin
      fail("scan_capture needs +scan_vectors, +scan_cycles and +scan_patterns");
      return;
    end
    if ((patterns + 1) * cycles > VECTOR_LIMIT) begin
      fail($sformatf("%0d patterns of %0d cycles exceed the bench's %0d vectors", patterns, cycles, VECTOR_LIMIT));
      return;
    end
    for (int i = 0; i < VECTOR_LIMIT; i++) begin
      scan_vectors[i] = 'x;
    end
    $readmemh(file, scan_vectors);
    if ($isunknown(scan_vectors[(patterns + 1) * cycles - 1])) begin
      fail($sformatf("vector file %s holds fewer than %0d lines", file, (patterns + 1) * cycles));
      return;
    end
    compared = '{default: 0};
    mismatches = '{default: 0};
    differs = '{default: 0};

    set_test_mode();
    scan_en = 1'b1;
    shift_clocks = 1'b1;
    #(SHIFT_PERIOD);
    start_cycle = core_cycles;

    // New data at the start of each cycle with the clock low, scan_out read just ahead of the rising edge
    for (int block = 0; block <= patterns; block++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        logic [127:0] vector;
        logic [CHAINS-1:0] expected;
        logic [CHAINS-1:0] compare;
        logic [CHAINS-1:0] shifted;
        vector = scan_vectors[block * cycles + cycle];
        scan_in = vector[127:96];
        expected = vector[95:64];
        compare = vector[63:32];
        shifted = vector[31:0];
        #(SHIFT_PERIOD / 2.0 - 0.1);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (compare[chain]) begin
            compared[chain]++;
            if (scan_out[chain] !== expected[chain]) begin
              mismatches[chain]++;
              if (mismatches[chain] <= 3) begin
                $display("CAPTURE chain %0d pattern %0d unload cycle %0d: scan_out %b, expected %b", chain, block - 1,
                         cycle, scan_out[chain], expected[chain]);
              end
            end
            if (scan_out[chain] !== shifted[chain]) begin
              differs[chain]++;
            end
          end
        end
        #0.1;
        core_clock = 1'b1;
        #(SHIFT_PERIOD / 2.0);
        core_clock = 1'b0;
      end
      $display("CAPTURE block %0d of %0d shifted at %0t", block, patterns, $time);
      if (block < patterns) begin
        pulse_capture_clocks();
      end
    end
    $display("CAPTURE %0d patterns, %0d shift cycles per load, %0d core cycles in all", patterns, cycles,
             core_cycles - start_cycle);

    // Each chain must match, and must show a capture through the logic in some bit
    total_compared = 0;
    total_differs = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CAPTURE chain %0d compared %0d mismatches %0d captured-differs %0d", chain, compared[chain],
               mismatches[chain], differs[chain]);
      total_compared += compared[chain];
      total_differs += differs[chain];
      if (mismatches[chain] > 0) begin
        fail($sformatf("chain %0d: %0d of %0d unloaded bits differ from the expected response", chain,
                       mismatches[chain], compared[chain]));
      end else if (differs[chain] == 0) begin
        fail($sformatf("chain %0d: no unloaded bit differs from a pure shift", chain));
      end
    end
    $display("CAPTURE %0d bits compared, %0d of them differ from a pure shift", total_compared, total_differs);
  endtask

  // --------------------------------------------------------------------------
  // Scan capture with a parallel load

  // The bench writes every scan flop's state a few shift cycles before the end of the load, shifts
  // those cycles, captures, reads every state, and unloads a few cycles. The names of the states
  // come from a file that the pattern script writes, which the build includes with SCAN_STATES.
`ifdef SCAN_STATES
  `include "scan_states.svh"

  localparam int SCAN_SERIAL_CYCLES = SCAN_LOAD_SHIFT + SCAN_UNLOAD_SHIFT;

  logic [7:0] scan_flop_data [SCAN_PATTERNS * SCAN_FLOPS];
  logic [127:0] scan_serial [SCAN_PATTERNS * SCAN_SERIAL_CYCLES];

  function automatic int chain_of(int flop);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (flop < SCAN_CHAIN_FIRST[chain + 1]) begin
        return chain;
      end
    end
    return CHAINS;
  endfunction

  // Shift cycles from one line each of the serial file, scan_out read just ahead of the rising edge
  task automatic shift_serial(input int pattern, input int first, input int count, input string stage,
                              inout int compared [CHAINS], inout int mismatches [CHAINS]);
    for (int cycle = first; cycle < first + count; cycle++) begin
      logic [127:0] vector;
      logic [CHAINS-1:0] expected;
      logic [CHAINS-1:0] compare;
      vector = scan_serial[pattern * SCAN_SERIAL_CYCLES + cycle];
      scan_in = vector[127:96];
      expected = vector[95:64];
      compare = vector[63:32];
      #(SHIFT_PERIOD / 2.0 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (compare[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== expected[chain]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("TIMED chain %0d pattern %0d %s cycle %0d: scan_out %b, expected %b", chain, pattern, stage,
                       cycle - first, scan_out[chain], expected[chain]);
            end
          end
        end
      end
      #0.1;
      core_clock = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      core_clock = 1'b0;
    end
  endtask

  // Every state against one field of the data file; bit value and bit known
  task automatic compare_states(input int pattern, input int value_bit, input int known_bit, input string stage,
                                inout int compared [CHAINS], inout int mismatches [CHAINS],
                                inout int differs [CHAINS]);
    scan_states_read();
    for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
      logic [7:0] data;
      int chain;
      data = scan_flop_data[pattern * SCAN_FLOPS + flop];
      if (known_bit >= 0 && !data[known_bit]) begin
        continue;
      end
      chain = chain_of(flop);
      compared[chain]++;
      if (scan_state[flop] !== data[value_bit]) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 3) begin
          $display("TIMED chain %0d pattern %0d %s flop %0d: state %b, expected %b", chain, pattern, stage,
                   flop - SCAN_CHAIN_FIRST[chain], scan_state[flop], data[value_bit]);
        end
      end
      if (scan_state[flop] !== data[1]) begin
        differs[chain]++;
      end
    end
  endtask

  // As pulse_capture_clocks, with the core clock pulsed one or more times at its period, so that
  // the last core pulse captures what the one before launched
  task automatic pulse_capture_clocks_at_speed(input int core_pulses);
    scan_en = 1'b0;
    capture_clocks = 1'b1;
    #(SCAN_EN_SETTLE);
    for (int pulse = 0; pulse < core_pulses; pulse++) begin
      if (pulse > 0) begin
        #(CORE_PERIOD / 2.0);
      end
      core_clock = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clock = 1'b0;
    end
    #(REG_PERIOD / 2.0);
    reg_capture_clock = 1'b1;
    #(REG_PERIOD / 2.0);
    reg_capture_clock = 1'b0;
    #(REG_PERIOD / 2.0);
    capture_clocks = 1'b0;
    scan_en = 1'b1;
    #(SCAN_EN_SETTLE);
  endtask

  task automatic run_scan_capture_parallel();
    string states_file;
    string serial_file;
    int core_pulses;
    int load_out [CHAINS];
    int load_out_mismatches [CHAINS];
    int loaded [CHAINS];
    int load_mismatches [CHAINS];
    int captured [CHAINS];
    int capture_mismatches [CHAINS];
    int differs [CHAINS];
    int unloaded [CHAINS];
    int unload_mismatches [CHAINS];
    int shifted [CHAINS];
    int shift_mismatches [CHAINS];
    int unused [CHAINS];
    int masked [CHAINS];
    int total [6];

    if (!$value$plusargs("scan_states=%s", states_file) || !$value$plusargs("scan_serial=%s", serial_file) ||
        !$value$plusargs("core_pulses=%d", core_pulses)) begin
      fail("scan_capture_parallel needs +scan_states, +scan_serial and +core_pulses");
      return;
    end
    for (int i = 0; i < SCAN_PATTERNS * SCAN_FLOPS; i++) begin
      scan_flop_data[i] = 'x;
    end
    for (int i = 0; i < SCAN_PATTERNS * SCAN_SERIAL_CYCLES; i++) begin
      scan_serial[i] = 'x;
    end
    $readmemh(states_file, scan_flop_data);
    $readmemh(serial_file, scan_serial);
    if ($isunknown(scan_flop_data[SCAN_PATTERNS * SCAN_FLOPS - 1]) ||
        $isunknown(scan_serial[SCAN_PATTERNS * SCAN_SERIAL_CYCLES - 1])) begin
      fail($sformatf("%s or %s holds fewer lines than %0d patterns need", states_file, serial_file, SCAN_PATTERNS));
      return;
    end
    foreach (load_out[chain]) begin
      load_out[chain] = 0;
      load_out_mismatches[chain] = 0;
      loaded[chain] = 0;
      load_mismatches[chain] = 0;
      captured[chain] = 0;
      capture_mismatches[chain] = 0;
      differs[chain] = 0;
      unloaded[chain] = 0;
      unload_mismatches[chain] = 0;
      shifted[chain] = 0;
      shift_mismatches[chain] = 0;
      unused[chain] = 0;
      masked[chain] = 0;
    end

    set_test_mode();
    scan_en = 1'b1;
    shift_clocks = 1'b1;
    #(SHIFT_PERIOD);

    for (int pattern = 0; pattern < SCAN_PATTERNS; pattern++) begin
      // the states of the load, less its last shift cycles, with the clocks low
      for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
        scan_state[flop] = scan_flop_data[pattern * SCAN_FLOPS + flop][0];
      end
      scan_states_write();
      $display("TIMED pattern %0d states written at %0t", pattern, $time);
      #(2 * SHIFT_PERIOD);

      shift_serial(pattern, 0, SCAN_LOAD_SHIFT, "load", load_out, load_out_mismatches);
      compare_states(pattern, 1, -1, "load", loaded, load_mismatches, unused);
      pulse_capture_clocks_at_speed(core_pulses);
      compare_states(pattern, 2, 3, "capture", captured, capture_mismatches, differs);
      shift_serial(pattern, SCAN_LOAD_SHIFT, SCAN_UNLOAD_SHIFT, "unload", unloaded, unload_mismatches);
      #(SHIFT_PERIOD);
      compare_states(pattern, 4, 5, "unload", shifted, shift_mismatches, unused);
      $display("TIMED pattern %0d done at %0t", pattern, $time);
    end

    // Each chain must match at every step, and must show a capture through the logic
    total = '{default: 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      masked[chain] = SCAN_PATTERNS * (SCAN_CHAIN_FIRST[chain + 1] - SCAN_CHAIN_FIRST[chain]) - captured[chain];
      $display("TIMED chain %0d captured compared %0d masked %0d mismatches %0d captured-differs %0d, unload at scan_out %0d mismatches %0d, load at scan_out %0d mismatches %0d, state after load %0d mismatches %0d, state after unload %0d mismatches %0d",
               chain, captured[chain], masked[chain], capture_mismatches[chain], differs[chain], unloaded[chain],
               unload_mismatches[chain], load_out[chain], load_out_mismatches[chain], loaded[chain],
               load_mismatches[chain], shifted[chain], shift_mismatches[chain]);
      total[0] += captured[chain];
      total[1] += masked[chain];
      total[2] += differs[chain];
      total[3] += unloaded[chain] + load_out[chain];
      total[4] += loaded[chain] + shifted[chain];
      if (capture_mismatches[chain] > 0) begin
        fail($sformatf("chain %0d: %0d of %0d captured states differ from the expected response", chain,
                       capture_mismatches[chain], captured[chain]));
      end else if (differs[chain] == 0) begin
        fail($sformatf("chain %0d: no captured state differs from its load", chain));
      end
      if (unload_mismatches[chain] + load_out_mismatches[chain] > 0) begin
        fail($sformatf("chain %0d: %0d of %0d bits at scan_out differ from the expected shift", chain,
                       unload_mismatches[chain] + load_out_mismatches[chain], unloaded[chain] + load_out[chain]));
      end
      if (load_mismatches[chain] + shift_mismatches[chain] > 0) begin
        fail($sformatf("chain %0d: %0d of %0d states after a shift differ from the expected ones", chain,
                       load_mismatches[chain] + shift_mismatches[chain], loaded[chain] + shifted[chain]));
      end
    end
    $display("TIMED %0d patterns, %0d clk_core capture pulses, %0d captured states compared, %0d masked, %0d differ from the load; %0d bits compared at scan_out, %0d states after the shifts",
             SCAN_PATTERNS, core_pulses, total[0], total[1], total[2], total[3], total[4]);
  endtask
`endif

  // --------------------------------------------------------------------------
  // Memory BIST through the TAP

  // First failing address of each macro type's faulty model, in the order of the BIST register
  function automatic bit [7:0] faulty_address(int macro);
    if (macro < 16) begin
      case (macro % 4)
        0: return 8'h21;
        1: return 8'h80;
        2: return 8'h80;
        default: return 8'h11;
      endcase
    end
    return (macro == 20) ? 8'h80 : 8'h40;
  endfunction

  task automatic run_bist();
    bit [MACROS-1:0] faulty;
    logic [255:0] tap_in;
    logic [255:0] tap_out;
    longint start;
    longint running_capture;
    int polls;

    // Macros that run on a faulty model, by their place in the BIST register
    if (!$value$plusargs("faulty_macros=%h", faulty)) begin
      faulty = '0;
    end

    // resets at twice the specification's minimum lengths
    trst_n = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_running = 1'b1;
    repeat (16) @(posedge clk_core);
    trst_n = 1'b1;
    repeat (8) @(posedge reg_clock);
    #0.1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (200) @(posedge clk_core);

    read_block_id();
    tap_reset();
    read_idcode();

    tap_reset();
    tap_instruction(IR_BIST);
    tap_in = '0;
    tap_in[0] = 1'b1;
    tap_shift(1'b0, BIST_DR_LENGTH, tap_in, tap_out);
    start = core_cycles;
    $display("BIST requested at %0t", $time);

    // Each poll clears the request again, since only a core reset leaves BIST. The result is
    // captured at the start of a poll, so done lies between the last two captures.
    tap_in = '0;
    polls = 0;
    running_capture = start;
    do begin
      tap_shift(1'b0, BIST_DR_LENGTH, tap_in, tap_out);
      polls++;
      if (tap_out[1] !== 1'b1) begin
        running_capture = capture_cycle;
      end
    end while (tap_out[1] !== 1'b1 && capture_cycle - start < BIST_CYCLE_LIMIT);
    if (tap_out[1] !== 1'b1 || capture_cycle - start > BIST_CYCLE_LIMIT) begin
      fail($sformatf("BIST not done within %0d core cycles", BIST_CYCLE_LIMIT));
    end else begin
      $display("BIST done between %0d and %0d core cycles after the request (%0d polls)", running_capture - start,
               capture_cycle - start, polls);
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      logic [9:0] field;
      string name;
      field = tap_out[2 + 10 * macro +: 10];
      name = macro < 16 ? $sformatf("port %0d macro %0d", macro / 4, macro % 4) : $sformatf("top macro %0d", macro - 16);
      $display("BIST %s done %b fail %b address %02h", name, field[0], field[1], field[9:2]);
      if (field[0] !== 1'b1) begin
        fail($sformatf("BIST %s not done", name));
      end
      if (!faulty[macro] && field[1] !== 1'b0) begin
        fail($sformatf("BIST %s failed at %02h on a good model", name, field[9:2]));
      end
      if (faulty[macro] && (field[1] !== 1'b1 || field[9:2] !== faulty_address(macro))) begin
        fail($sformatf("BIST %s on a faulty model: fail %b at %02h, expected a fail at %02h", name, field[1],
                       field[9:2], faulty_address(macro)));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Update edge of the TAP's instruction, TEST_MODE and BIST request registers

  // IEEE 1149.1 updates them on the falling edge of TCK in Update-IR and Update-DR. The bench
  // reads each flop's state from the netlist and checks that it keeps its old value from the start
  // of the load up to that falling edge and holds the new one a margin ahead of the rising edge
  // that leaves the state. tap_flops.svh, which the build includes with TAP_FLOPS, names the six
  // flops in tap_update_q: instruction[3:0], then test_mode, then bist_request.
`ifdef TAP_FLOPS
  `include "tap_flops.svh"

  localparam real EDGE_MARGIN = 1.0;

  int tap_update_changes [6] = '{default: 0};
  realtime tap_update_changed_at [6];

  for (genvar flop = 0; flop < 6; flop++) begin : g_tap_watch
    always @(tap_update_q[flop]) begin
      tap_update_changes[flop]++;
      tap_update_changed_at[flop] = $realtime;
    end
  end

  int edge_updates = 0;
  int edge_changes = 0;

  // One load through Update-IR or Update-DR, with the six flops' expected values after it
  task automatic tap_load_watched(input string step, input bit instruction, input int length,
                                  input logic [255:0] data_in, input logic [5:0] expected,
                                  output logic [255:0] data_out);
    logic value;
    logic [5:0] old;
    logic [5:0] late;
    int changes [6];
    realtime entry;
    realtime fall;
    realtime leave;
    old = tap_update_q;
    changes = tap_update_changes;
    tap_scan(instruction, length, data_in, data_out);
    if (instruction && data_out[3:0] !== 4'b0001) begin
      fail($sformatf("tap edge %s: instruction capture %b, expected 0001", step, data_out[3:0]));
    end
    tap_step(1'b1, 1'b0, value);
    entry = $realtime;

    // old values up to the falling edge, in the time step of that edge
    @(negedge tck);
    fall = $realtime;
    tms = 1'b0;
    for (int flop = 0; flop < 6; flop++) begin
      if (tap_update_changes[flop] != changes[flop] || tap_update_q[flop] !== old[flop]) begin
        fail($sformatf("tap edge %s: %s changed at %0.3f ns, before the falling edge at %0.3f ns in Update (entered at %0.3f ns)",
                       step, TAP_FLOP_NAMES[flop], tap_update_changed_at[flop], fall, entry));
      end
    end

    // new values ahead of the rising edge that leaves the state
    #(tck_period / 2.0 - EDGE_MARGIN);
    edge_updates++;
    late = '0;
    for (int flop = 0; flop < 6; flop++) begin
      if (tap_update_q[flop] !== expected[flop]) begin
        late[flop] = 1'b1;
        fail($sformatf("tap edge %s: %s reads %b at %0.3f ns, expected %b before the rising edge that leaves Update (falling edge at %0.3f ns)",
                       step, TAP_FLOP_NAMES[flop], tap_update_q[flop], $realtime, expected[flop], fall));
      end else if (old[flop] !== expected[flop]) begin
        edge_changes++;
        $display("EDGE %s: %s %b to %b at %0.3f ns, %0.3f ns after the falling edge", step, TAP_FLOP_NAMES[flop],
                 old[flop], expected[flop], tap_update_changed_at[flop], tap_update_changed_at[flop] - fall);
      end
    end

    // A quarter period on, so that a late update lands before the next load takes its old values
    @(posedge tck);
    leave = $realtime;
    #(tck_period / 4.0);
    for (int flop = 0; flop < 6; flop++) begin
      if (late[flop] && tap_update_changes[flop] != changes[flop]) begin
        $display("EDGE LATE %s: %s changed at %0.3f ns, %0.3f ns after the rising edge that leaves Update", step,
                 TAP_FLOP_NAMES[flop], tap_update_changed_at[flop], tap_update_changed_at[flop] - leave);
      end
    end
  endtask

  task automatic run_tap_edge();
    logic [5:0] expected;
    logic [255:0] tap_in;
    logic [255:0] tap_out;

    $display("EDGE TCK period %0.1f ns; flops %s %s %s %s %s %s", tck_period, TAP_FLOP_NAMES[0], TAP_FLOP_NAMES[1],
             TAP_FLOP_NAMES[2], TAP_FLOP_NAMES[3], TAP_FLOP_NAMES[4], TAP_FLOP_NAMES[5]);

    // every domain reset, then the core clock stops, so that only the TAP and clk_reg run
    trst_n = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_running = 1'b1;
    repeat (16) @(posedge clk_core);
    trst_n = 1'b1;
    repeat (8) @(posedge reg_clock);
    #0.1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (200) @(posedge clk_core);
    core_running = 1'b0;

    // IDCODE after trst_n, test mode and BIST request off
    expected = {1'b0, 1'b0, 4'b0001};
    if (tap_update_q !== expected) begin
      fail($sformatf("tap edge: update registers %b after trst_n, expected %b", tap_update_q, expected));
    end
    tap_reset();

    // Every flop changes both ways: IR IDCODE, TEST_MODE, BIST, BYPASS and IDCODE again, and the
    // TEST_MODE and BIST request bits written 1 and then 0
    tap_load_watched("Update-DR IDCODE", 1'b0, 32, 256'd0, expected, tap_out);
    check_idcode(tap_out[31:0]);

    expected[3:0] = IR_TEST_MODE;
    tap_load_watched("Update-IR TEST_MODE", 1'b1, 4, 256'(IR_TEST_MODE), expected, tap_out);
    expected[4] = 1'b1;
    tap_load_watched("Update-DR TEST_MODE 1", 1'b0, 1, 256'd1, expected, tap_out);
    expected[4] = 1'b0;
    tap_load_watched("Update-DR TEST_MODE 0", 1'b0, 1, 256'd0, expected, tap_out);
    if (tap_out[0] !== 1'b1) begin
      fail($sformatf("tap edge: TEST_MODE register captured %b after it was written 1", tap_out[0]));
    end

    expected[3:0] = IR_BIST;
    tap_load_watched("Update-IR BIST", 1'b1, 4, 256'(IR_BIST), expected, tap_out);
    tap_in = '0;
    tap_in[0] = 1'b1;
    expected[5] = 1'b1;
    tap_load_watched("Update-DR BIST request 1", 1'b0, BIST_DR_LENGTH, tap_in, expected, tap_out);
    expected[5] = 1'b0;
    tap_load_watched("Update-DR BIST request 0", 1'b0, BIST_DR_LENGTH, 256'd0, expected, tap_out);

    expected[3:0] = 4'b1111;
    tap_load_watched("Update-IR BYPASS", 1'b1, 4, 256'hf, expected, tap_out);
    expected[3:0] = 4'b0001;
    tap_load_watched("Update-IR IDCODE", 1'b1, 4, 256'd1, expected, tap_out);

    $display("EDGE %0d updates checked, %0d flop changes seen after their falling edge", edge_updates, edge_changes);
  endtask
`endif

  // --------------------------------------------------------------------------

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "scan_shift";
    end
    if (test == "scan_shift") begin
      run_scan_shift();
    end else if (test == "scan_capture") begin
      run_scan_capture();
    end else if (test == "scan_capture_parallel") begin
`ifdef SCAN_STATES
      run_scan_capture_parallel();
`else
      fail("scan_capture_parallel needs the scan flop names, which the build includes with SCAN_STATES");
`endif
    end else if (test == "bist") begin
      run_bist();
    end else if (test == "tap_edge") begin
`ifdef TAP_FLOPS
      run_tap_edge();
`else
      fail("tap_edge needs the TAP's update flops, which the build includes with TAP_FLOPS");
`endif
    end else begin
      fail($sformatf("unknown test %s", test));
    end
    if (errors != 0) begin
      $fatal(1, "GATE FAIL %s: %0d errors", test, errors);
    end
    $display("GATE PASS %s", test);
    $finish;
  end

endmodule
