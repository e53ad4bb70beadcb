// Four-state reset check of ide_rx: no control output is unknown after reset
`timescale 1ns/1ps

module reset_x_tb;

  // clocks and the specification's minimum reset lengths
  localparam real CORE_PERIOD = 1.0;
  localparam real REG_PERIOD = 5.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam real TAP_RESET_NS = 10.0;

  // Every core-domain flop is reset by the third clk_core edge after the
  // resets fall, and the register outputs by the first clk_reg edge, so the
  // check starts there, still inside the reset. It runs on for 600 cycles
  // after rst_core_n rises, past the rise of rxP_active and its 32 credits.
  localparam int CHECK_FROM_EDGES = 3;
  localparam int CHECK_CYCLES = 600;
  localparam int REPORT_LIMIT = 20;

  // The resets fall just after time 0. A level held since power-up has no edge
  // in simulation, and the asynchronous clears act on the edge from X.
  localparam real RESET_AT = 0.1;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;
  logic trst_n;

  // idle inputs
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

  // TMS and TDI are held high, as the 1149.1 pull-ups hold them on an idle board
  logic tms = 1'b1;
  logic tdi = 1'b1;

  // outputs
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

  // run options
  bit tck_running;
  string skip_reset;
  string tck_option;

  initial begin
    if (!$value$plusargs("tck=%s", tck_option)) begin
      tck_option = "stopped";
    end
    if (tck_option != "stopped" && tck_option != "running") begin
      $fatal(1, "RESET X FAIL +tck=%s is neither stopped nor running", tck_option);
    end
    tck_running = (tck_option == "running");
    if (!$value$plusargs("skip_reset=%s", skip_reset)) begin
      skip_reset = "none";
    end
    if (skip_reset != "none" && skip_reset != "core" && skip_reset != "reg" && skip_reset != "tap") begin
      $fatal(1, "RESET X FAIL +skip_reset=%s is not core, reg or tap", skip_reset);
    end
  end

  // clocks
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(REG_PERIOD / 2.0) clk_reg = !clk_reg;

  // TCK edges stay a quarter cycle clear of the core clock's edges
  initial begin
    #(CORE_PERIOD / 4.0);
    if (tck_running) begin
      forever #(TCK_PERIOD / 2.0) tck = !tck;
    end
  end

  // resets at their minimum lengths
  // A skipped reset stays high from the start, so its domain is never reset.
  initial begin
    #(RESET_AT);
    rst_core_n = (skip_reset == "core");
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    rst_core_n = 1'b1;
  end

  initial begin
    #(RESET_AT);
    rst_reg_n = (skip_reset == "reg");
    #(REG_RESET_CYCLES * REG_PERIOD);
    rst_reg_n = 1'b1;
  end

  // With TCK stopped, trst_n stays low into the middle of the check and then
  // rises with TCK still stopped, so both levels are checked.
  initial begin
    #(RESET_AT);
    trst_n = (skip_reset == "tap");
    if (tck_running) begin
      #(TAP_RESET_NS);
    end else begin
      #((CORE_RESET_CYCLES + CHECK_CYCLES / 2) * CORE_PERIOD);
    end
    trst_n = 1'b1;
  end

  // check results
  int samples = 0;
  int unknown_count = 0;
  string first_unknown = "";
  int unknown_samples [string];
  real unknown_from [string];
  real unknown_until [string];

  task automatic note_unknown(string name, string value);
    unknown_count++;
    if (first_unknown == "") begin
      first_unknown = $sformatf("%s at %0.1f ns", name, $realtime);
    end
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      unknown_from[name] = $realtime;
    end
    unknown_samples[name]++;
    unknown_until[name] = $realtime;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("RESET X unknown %s = %s at %0.1f ns", name, value, $realtime);
    end
  endtask

  task automatic check_control(string name, logic value);
    if ($isunknown(value)) begin
      note_unknown(name, $sformatf("%b", value));
    end
  endtask

  // Data outputs (swP_data, the other cx_req_ fields and reg_rdata) need not
  // be known while their valid is low, so they are checked only with it.
  task automatic check_data(string name, logic valid, logic [63:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      note_unknown(name, $sformatf("%h", value));
    end
  endtask

  // swP_sop and swP_eop come from the unreset output register of the switch
  // port, which loads the empty queue's value some edges into the reset. The
  // specification gives them no reset value, so they are checked from the
  // release of rst_core_n on.
  task automatic check_outputs(bit core_released);
    samples++;

    // receive and switch-core ports
    for (int port = 0; port < 4; port++) begin
      check_control($sformatf("rx%0d_credit", port), rx_credit[port]);
      check_control($sformatf("rx%0d_active", port), rx_active[port]);
      check_control($sformatf("sw%0d_valid", port), sw_valid[port]);
      if (core_released) begin
        check_control($sformatf("sw%0d_sop", port), sw_sop[port]);
        check_control($sformatf("sw%0d_eop", port), sw_eop[port]);
      end
      check_data($sformatf("sw%0d_data", port), sw_valid[port], sw_data[port]);
    end

    // crypto cluster
    check_control("cx_req_valid", cx_req_valid);
    check_data("cx_req_tag", cx_req_valid, {56'd0, cx_req_tag});
    check_data("cx_req_slot", cx_req_valid, {56'd0, cx_req_slot});
    check_data("cx_req_stream", cx_req_valid, {58'd0, cx_req_stream});
    check_data("cx_req_substream", cx_req_valid, {62'd0, cx_req_substream});
    check_data("cx_req_counter", cx_req_valid, cx_req_counter);

    // register port
    check_control("reg_ack", reg_ack);
    check_control("reg_err", reg_err);
    check_data("reg_rdata", reg_ack, {32'd0, reg_rdata});

    // TAP
    check_control("tdo", tdo);

    // test controls and synchronized resets inside the top and the partitions
    check_control("dut.u_test_mode_buf.y", dut.u_test_mode_buf.y);
    check_control("dut.u_bist_mode_buf.y", dut.u_bist_mode_buf.y);
    check_control("dut.core_rst_n", dut.core_rst_n);
    check_control("dut.reg_rst_n", dut.reg_rst_n);
    check_control("dut.u_port0.u_test_mode_buf.y", dut.u_port0.u_test_mode_buf.y);
    check_control("dut.u_port0.u_bist_mode_buf.y", dut.u_port0.u_bist_mode_buf.y);
    check_control("dut.u_port1.u_test_mode_buf.y", dut.u_port1.u_test_mode_buf.y);
    check_control("dut.u_port1.u_bist_mode_buf.y", dut.u_port1.u_bist_mode_buf.y);
    check_control("dut.u_port2.u_test_mode_buf.y", dut.u_port2.u_test_mode_buf.y);
    check_control("dut.u_port2.u_bist_mode_buf.y", dut.u_port2.u_bist_mode_buf.y);
    check_control("dut.u_port3.u_test_mode_buf.y", dut.u_port3.u_test_mode_buf.y);
    check_control("dut.u_port3.u_bist_mode_buf.y", dut.u_port3.u_bist_mode_buf.y);
  endtask

  // activity seen in the window, to show that it covers the credit return
  int active_cycle = -1;
  int credit_pulses = 0;

  // Outputs are sampled on every falling core edge, clear of every rising edge
  // and every TCK edge.
  initial begin
    int released_cycles;

    released_cycles = -1;
    #(RESET_AT);
    $display("RESET X run: TCK %s, reset skipped: %s, checked from clk_core edge %0d to %0d cycles after rst_core_n rises",
             tck_option, skip_reset, CHECK_FROM_EDGES, CHECK_CYCLES);
    repeat (CHECK_FROM_EDGES) @(posedge clk_core);

    while (released_cycles < CHECK_CYCLES) begin
      @(negedge clk_core);
      if (rst_core_n === 1'b1) begin
        released_cycles++;
      end
      check_outputs(released_cycles >= 0);
      if (released_cycles >= 0) begin
        if (active_cycle < 0 && rx_active[0] === 1'b1) begin
          active_cycle = released_cycles;
        end
        if (rx_credit[0] === 1'b1) begin
          credit_pulses++;
        end
      end
    end

    $display("RESET X %0d samples up to %0.1f ns; rx0_active rose %0d cycles after rst_core_n, then %0d credits on rx0_credit",
             samples, $realtime, active_cycle, credit_pulses);
    if (unknown_count == 0) begin
      $display("RESET X PASS");
      $finish;
    end else begin
      foreach (unknown_samples[name]) begin
        $display("RESET X unknown %s in %0d samples from %0.1f ns to %0.1f ns",
                 name, unknown_samples[name], unknown_from[name], unknown_until[name]);
      end
      $display("RESET X FAIL %0d unknown output samples, first %s", unknown_count, first_unknown);
      $fatal(1, "control outputs unknown after reset");
    end
  end

endmodule
