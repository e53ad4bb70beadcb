// Receive integrity and replay-window checker for four ports
//
// Four port partitions check and release the traffic, and this level holds what
// they share: the key table, the mask requests to the crypto cluster, the event
// log, the register port, the BIST controller and the TAP. The receive and
// switch pins connect straight to the partitions, which register them beside
// their own edges, while the crypto-cluster and register pins are registered
// at this level.
module ide_rx
  import ide_rx_pkg::*;
(
  // clocks and resets
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_reg,
  input  logic rst_reg_n,

  // test access port
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  input  logic trst_n,
  output logic tdo,

  // port 0, receive
  input  logic rx0_valid,
  input  logic rx0_sop,
  input  logic rx0_eop,
  input  logic [63:0] rx0_data,
  output logic rx0_credit,
  output logic rx0_active,

  // port 0, switch core
  output logic sw0_valid,
  output logic sw0_sop,
  output logic sw0_eop,
  output logic [63:0] sw0_data,
  input  logic sw0_ready,

  // port 1, receive
  input  logic rx1_valid,
  input  logic rx1_sop,
  input  logic rx1_eop,
  input  logic [63:0] rx1_data,
  output logic rx1_credit,
  output logic rx1_active,

  // port 1, switch core
  output logic sw1_valid,
  output logic sw1_sop,
  output logic sw1_eop,
  output logic [63:0] sw1_data,
  input  logic sw1_ready,

  // port 2, receive
  input  logic rx2_valid,
  input  logic rx2_sop,
  input  logic rx2_eop,
  input  logic [63:0] rx2_data,
  output logic rx2_credit,
  output logic rx2_active,

  // port 2, switch core
  output logic sw2_valid,
  output logic sw2_sop,
  output logic sw2_eop,
  output logic [63:0] sw2_data,
  input  logic sw2_ready,

  // port 3, receive
  input  logic rx3_valid,
  input  logic rx3_sop,
  input  logic rx3_eop,
  input  logic [63:0] rx3_data,
  output logic rx3_credit,
  output logic rx3_active,

  // port 3, switch core
  output logic sw3_valid,
  output logic sw3_sop,
  output logic sw3_eop,
  output logic [63:0] sw3_data,
  input  logic sw3_ready,

  // crypto cluster
  output logic cx_req_valid,
  output logic [7:0] cx_req_tag,
  output logic [7:0] cx_req_slot,
  output logic [5:0] cx_req_stream,
  output logic [1:0] cx_req_substream,
  output logic [63:0] cx_req_counter,
  input  logic cx_req_ready,
  input  logic cx_rsp_valid,
  input  logic [7:0] cx_rsp_tag,
  input  logic [127:0] cx_rsp_mask,

  // register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic reg_err,
  output logic [31:0] reg_rdata,

  // scan, stitched in the layout
  input  logic scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  assign scan_out = 32'd0;

  // test controls
  logic tap_test_mode;
  logic test_mode;
  logic bist_ctrl_mode;
  logic bist_mode;

  ctrl_buf u_test_mode_buf (
    .a (tap_test_mode),
    .y (test_mode)
  );

  ctrl_buf u_bist_mode_buf (
    .a (bist_ctrl_mode),
    .y (bist_mode)
  );

  // resets
  logic core_rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // Each partition gets its own registered copy of the core reset beside its
  // reset pin, and leaves reset one cycle after the shared logic.
  logic [3:0] port_rst_n;

  always_ff @(posedge clk_core) begin
    port_rst_n <= {4{core_rst_n}};
  end

  // partition links
  logic [3:0] key_req_valid;
  logic [3:0][7:0] key_req_slot;
  logic [3:0] key_rsp_valid;
  logic [3:0][127:0] key_rsp_key;
  logic [3:0] mask_req_valid;
  logic [3:0][MASK_SEQ_WIDTH-1:0] mask_req_seq;
  logic [3:0][7:0] mask_req_slot;
  logic [3:0][5:0] mask_req_stream;
  logic [3:0][1:0] mask_req_substream;
  logic [3:0][63:0] mask_req_counter;
  logic [3:0] mask_rsp_valid;
  logic [MASK_SEQ_WIDTH-1:0] mask_rsp_seq;
  logic [95:0] mask_rsp_mask;
  logic [3:0] mask_req_taken;
  logic [3:0] evt_valid;
  logic [3:0][63:0] evt_data;
  logic [3:0] cfg_req_valid;
  logic [3:0] cfg_req_we;
  logic [3:0][10:0] cfg_req_addr;
  logic [3:0][31:0] cfg_req_wdata;
  logic [3:0] cfg_rsp_valid;
  logic [3:0] cfg_rsp_err;
  logic [3:0][31:0] cfg_rsp_rdata;
  logic bist_start;
  logic [3:0] port_bist_idle;
  logic [3:0] port_bist_done;
  logic [3:0][3:0] port_bist_fail;
  logic [3:0][31:0] port_bist_fail_addr;
  logic [3:0][7:0] port_scan_out;

  // port partitions, west to east
  ide_rx_port u_port0 (
    .clk                (clk_core),
    .rst_n              (port_rst_n[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (8'd0),
    .scan_out           (port_scan_out[0]),
    .rx_valid           (rx0_valid),
    .rx_sop             (rx0_sop),
    .rx_eop             (rx0_eop),
    .rx_data            (rx0_data),
    .rx_credit          (rx0_credit),
    .rx_active          (rx0_active),
    .sw_valid           (sw0_valid),
    .sw_sop             (sw0_sop),
    .sw_eop             (sw0_eop),
    .sw_data            (sw0_data),
    .sw_ready           (sw0_ready),
    .key_req_valid      (key_req_valid[0]),
    .key_req_slot       (key_req_slot[0]),
    .key_rsp_valid      (key_rsp_valid[0]),
    .key_rsp_key        (key_rsp_key[0]),
    .mask_req_valid     (mask_req_valid[0]),
    .mask_req_seq       (mask_req_seq[0]),
    .mask_req_slot      (mask_req_slot[0]),
    .mask_req_stream    (mask_req_stream[0]),
    .mask_req_substream (mask_req_substream[0]),
    .mask_req_counter   (mask_req_counter[0]),
    .mask_rsp_valid     (mask_rsp_valid[0]),
    .mask_rsp_seq       (mask_rsp_seq),
    .mask_rsp_mask      (mask_rsp_mask),
    .mask_req_taken     (mask_req_taken[0]),
    .evt_valid          (evt_valid[0]),
    .evt_data           (evt_data[0]),
    .cfg_req_valid      (cfg_req_valid[0]),
    .cfg_req_we         (cfg_req_we[0]),
    .cfg_req_addr       (cfg_req_addr[0]),
    .cfg_req_wdata      (cfg_req_wdata[0]),
    .cfg_rsp_valid      (cfg_rsp_valid[0]),
    .cfg_rsp_err        (cfg_rsp_err[0]),
    .cfg_rsp_rdata      (cfg_rsp_rdata[0]),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_idle          (port_bist_idle[0]),
    .bist_done          (port_bist_done[0]),
    .bist_fail          (port_bist_fail[0]),
    .bist_fail_addr     (port_bist_fail_addr[0])
  );

  ide_rx_port u_port1 (
    .clk                (clk_core),
    .rst_n              (port_rst_n[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (8'd0),
    .scan_out           (port_scan_out[1]),
    .rx_valid           (rx1_valid),
    .rx_sop             (rx1_sop),
    .rx_eop             (rx1_eop),
    .rx_data            (rx1_data),
    .rx_credit          (rx1_credit),
    .rx_active          (rx1_active),
    .sw_valid           (sw1_valid),
    .sw_sop             (sw1_sop),
    .sw_eop             (sw1_eop),
    .sw_data            (sw1_data),
    .sw_ready           (sw1_ready),
    .key_req_valid      (key_req_valid[1]),
    .key_req_slot       (key_req_slot[1]),
    .key_rsp_valid      (key_rsp_valid[1]),
    .key_rsp_key        (key_rsp_key[1]),
    .mask_req_valid     (mask_req_valid[1]),
    .mask_req_seq       (mask_req_seq[1]),
    .mask_req_slot      (mask_req_slot[1]),
    .mask_req_stream    (mask_req_stream[1]),
    .mask_req_substream (mask_req_substream[1]),
    .mask_req_counter   (mask_req_counter[1]),
    .mask_rsp_valid     (mask_rsp_valid[1]),
    .mask_rsp_seq       (mask_rsp_seq),
    .mask_rsp_mask      (mask_rsp_mask),
    .mask_req_taken     (mask_req_taken[1]),
    .evt_valid          (evt_valid[1]),
    .evt_data           (evt_data[1]),
    .cfg_req_valid      (cfg_req_valid[1]),
    .cfg_req_we         (cfg_req_we[1]),
    .cfg_req_addr       (cfg_req_addr[1]),
    .cfg_req_wdata      (cfg_req_wdata[1]),
    .cfg_rsp_valid      (cfg_rsp_valid[1]),
    .cfg_rsp_err        (cfg_rsp_err[1]),
    .cfg_rsp_rdata      (cfg_rsp_rdata[1]),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_idle          (port_bist_idle[1]),
    .bist_done          (port_bist_done[1]),
    .bist_fail          (port_bist_fail[1]),
    .bist_fail_addr     (port_bist_fail_addr[1])
  );

  ide_rx_port u_port2 (
    .clk                (clk_core),
    .rst_n              (port_rst_n[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (8'd0),
    .scan_out           (port_scan_out[2]),
    .rx_valid           (rx2_valid),
    .rx_sop             (rx2_sop),
    .rx_eop             (rx2_eop),
    .rx_data            (rx2_data),
    .rx_credit          (rx2_credit),
    .rx_active          (rx2_active),
    .sw_valid           (sw2_valid),
    .sw_sop             (sw2_sop),
    .sw_eop             (sw2_eop),
    .sw_data            (sw2_data),
    .sw_ready           (sw2_ready),
    .key_req_valid      (key_req_valid[2]),
    .key_req_slot       (key_req_slot[2]),
    .key_rsp_valid      (key_rsp_valid[2]),
    .key_rsp_key        (key_rsp_key[2]),
    .mask_req_valid     (mask_req_valid[2]),
    .mask_req_seq       (mask_req_seq[2]),
    .mask_req_slot      (mask_req_slot[2]),
    .mask_req_stream    (mask_req_stream[2]),
    .mask_req_substream (mask_req_substream[2]),
    .mask_req_counter   (mask_req_counter[2]),
    .mask_rsp_valid     (mask_rsp_valid[2]),
    .mask_rsp_seq       (mask_rsp_seq),
    .mask_rsp_mask      (mask_rsp_mask),
    .mask_req_taken     (mask_req_taken[2]),
    .evt_valid          (evt_valid[2]),
    .evt_data           (evt_data[2]),
    .cfg_req_valid      (cfg_req_valid[2]),
    .cfg_req_we         (cfg_req_we[2]),
    .cfg_req_addr       (cfg_req_addr[2]),
    .cfg_req_wdata      (cfg_req_wdata[2]),
    .cfg_rsp_valid      (cfg_rsp_valid[2]),
    .cfg_rsp_err        (cfg_rsp_err[2]),
    .cfg_rsp_rdata      (cfg_rsp_rdata[2]),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_idle          (port_bist_idle[2]),
    .bist_done          (port_bist_done[2]),
    .bist_fail          (port_bist_fail[2]),
    .bist_fail_addr     (port_bist_fail_addr[2])
  );

  ide_rx_port u_port3 (
    .clk                (clk_core),
    .rst_n              (port_rst_n[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (8'd0),
    .scan_out           (port_scan_out[3]),
    .rx_valid           (rx3_valid),
    .rx_sop             (rx3_sop),
    .rx_eop             (rx3_eop),
    .rx_data            (rx3_data),
    .rx_credit          (rx3_credit),
    .rx_active          (rx3_active),
    .sw_valid           (sw3_valid),
    .sw_sop             (sw3_sop),
    .sw_eop             (sw3_eop),
    .sw_data            (sw3_data),
    .sw_ready           (sw3_ready),
    .key_req_valid      (key_req_valid[3]),
    .key_req_slot       (key_req_slot[3]),
    .key_rsp_valid      (key_rsp_valid[3]),
    .key_rsp_key        (key_rsp_key[3]),
    .mask_req_valid     (mask_req_valid[3]),
    .mask_req_seq       (mask_req_seq[3]),
    .mask_req_slot      (mask_req_slot[3]),
    .mask_req_stream    (mask_req_stream[3]),
    .mask_req_substream (mask_req_substream[3]),
    .mask_req_counter   (mask_req_counter[3]),
    .mask_rsp_valid     (mask_rsp_valid[3]),
    .mask_rsp_seq       (mask_rsp_seq),
    .mask_rsp_mask      (mask_rsp_mask),
    .mask_req_taken     (mask_req_taken[3]),
    .evt_valid          (evt_valid[3]),
    .evt_data           (evt_data[3]),
    .cfg_req_valid      (cfg_req_valid[3]),
    .cfg_req_we         (cfg_req_we[3]),
    .cfg_req_addr       (cfg_req_addr[3]),
    .cfg_req_wdata      (cfg_req_wdata[3]),
    .cfg_rsp_valid      (cfg_rsp_valid[3]),
    .cfg_rsp_err        (cfg_rsp_err[3]),
    .cfg_rsp_rdata      (cfg_rsp_rdata[3]),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_idle          (port_bist_idle[3]),
    .bist_done          (port_bist_done[3]),
    .bist_fail          (port_bist_fail[3]),
    .bist_fail_addr     (port_bist_fail_addr[3])
  );

  // key table
  logic key_stage_valid;
  logic [7:0] key_stage_slot;
  logic [127:0] key_stage_key;
  logic key_commit_valid;
  logic rf_bist_re;
  logic [6:0] rf_bist_raddr;
  logic rf_bist_we;
  logic [6:0] rf_bist_waddr;
  logic rf_bist_data;
  logic rf_bist_cmp;
  logic [3:0] rf_mismatch;

  // The top's register files and log memory stay with their units until every port has drained in
  // BIST, since the ports' last complete groups still look up their keys. bist_start follows at
  // least a cycle after this register is set.
  logic macro_bist_select;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      macro_bist_select <= 1'b0;
    end else begin
      macro_bist_select <= bist_mode && (&port_bist_idle);
    end
  end

  key_table u_key_table (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .bist_mode      (macro_bist_select),
    .lookup_valid   (key_req_valid),
    .lookup_slot    (key_req_slot),
    .response_valid (key_rsp_valid),
    .response_key   (key_rsp_key),
    .stage_valid    (key_stage_valid),
    .stage_slot     (key_stage_slot),
    .stage_key      (key_stage_key),
    .commit_valid   (key_commit_valid),
    .rf_bist_re     (rf_bist_re),
    .rf_bist_raddr  (rf_bist_raddr),
    .rf_bist_we     (rf_bist_we),
    .rf_bist_waddr  (rf_bist_waddr),
    .rf_bist_data   (rf_bist_data),
    .rf_bist_cmp    (rf_bist_cmp),
    .rf_mismatch    (rf_mismatch)
  );

  // mask requests and returns
  logic [3:0] request_taken;

  mask_arb u_mask_arb (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request_valid     (mask_req_valid),
    .request_seq       (mask_req_seq),
    .request_slot      (mask_req_slot),
    .request_stream    (mask_req_stream),
    .request_substream (mask_req_substream),
    .request_counter   (mask_req_counter),
    .cx_req_valid      (cx_req_valid),
    .cx_req_tag        (cx_req_tag),
    .cx_req_slot       (cx_req_slot),
    .cx_req_stream     (cx_req_stream),
    .cx_req_substream  (cx_req_substream),
    .cx_req_counter    (cx_req_counter),
    .cx_req_ready      (cx_req_ready),
    .cx_rsp_valid      (cx_rsp_valid),
    .cx_rsp_tag        (cx_rsp_tag),
    .cx_rsp_mask       (cx_rsp_mask),
    .return_valid      (mask_rsp_valid),
    .return_seq        (mask_rsp_seq),
    .return_mask       (mask_rsp_mask),
    .request_taken     (request_taken)
  );

  // The taken pulses leave from flops, like every other link toward the
  // partitions. The extra cycle only makes the partitions' count of untaken
  // requests more cautious.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      mask_req_taken <= 4'b0000;
    end else begin
      mask_req_taken <= request_taken;
    end
  end

  // event log
  logic event_pop_request;
  logic event_pop_done;
  logic event_pop_error;
  logic [63:0] event_holding;
  logic [8:0] event_count;
  logic [15:0] event_overflow;
  logic log_bist_ce;
  logic log_bist_we;
  logic [7:0] log_bist_addr;
  logic log_bist_data;
  logic log_bist_cmp;
  logic log_mismatch;

  event_log u_event_log (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bist_mode      (macro_bist_select),
    .event_valid    (evt_valid),
    .event_data     (evt_data),
    .pop_request    (event_pop_request),
    .pop_done       (event_pop_done),
    .pop_error      (event_pop_error),
    .holding        (event_holding),
    .entry_count    (event_count),
    .overflow_count (event_overflow),
    .log_bist_ce    (log_bist_ce),
    .log_bist_we    (log_bist_we),
    .log_bist_addr  (log_bist_addr),
    .log_bist_data  (log_bist_data),
    .log_bist_cmp   (log_bist_cmp),
    .log_mismatch   (log_mismatch)
  );

  // register port
  logic cross_req;
  logic cross_we;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic [127:0] key_data;
  logic cross_ack;
  logic cross_err;
  logic [31:0] cross_rdata;

  reg_port u_reg_port (
    .clk            (clk_reg),
    .rst_n          (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .test_mode      (test_mode),
    .rst_core_n     (rst_core_n),
    .core_bist_mode (bist_mode),
    .cross_req      (cross_req),
    .cross_we       (cross_we),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .key_data       (key_data),
    .cross_ack      (cross_ack),
    .cross_err      (cross_err),
    .cross_rdata    (cross_rdata)
  );

  reg_core u_reg_core (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .bist_mode         (bist_mode),
    .cross_req         (cross_req),
    .cross_we          (cross_we),
    .cross_addr        (cross_addr),
    .cross_wdata       (cross_wdata),
    .key_data          (key_data),
    .cross_ack         (cross_ack),
    .cross_err         (cross_err),
    .cross_rdata       (cross_rdata),
    .key_stage_valid   (key_stage_valid),
    .key_stage_slot    (key_stage_slot),
    .key_stage_key     (key_stage_key),
    .key_commit_valid  (key_commit_valid),
    .event_pop_request (event_pop_request),
    .event_pop_done    (event_pop_done),
    .event_pop_error   (event_pop_error),
    .event_holding     (event_holding),
    .event_count       (event_count),
    .event_overflow    (event_overflow),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_we        (cfg_req_we),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_err       (cfg_rsp_err),
    .cfg_rsp_rdata     (cfg_rsp_rdata)
  );

  // BIST controller and TAP
  logic bist_request;
  logic results_done;
  logic [209:0] results;

  bist_ctrl u_bist_ctrl (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .bist_request   (bist_request),
    .bist_mode      (bist_ctrl_mode),
    .bist_start     (bist_start),
    .port_idle      (port_bist_idle),
    .port_done      (port_bist_done),
    .port_fail      (port_bist_fail),
    .port_fail_addr (port_bist_fail_addr),
    .rf_bist_re     (rf_bist_re),
    .rf_bist_we     (rf_bist_we),
    .rf_bist_raddr  (rf_bist_raddr),
    .rf_bist_waddr  (rf_bist_waddr),
    .rf_bist_data   (rf_bist_data),
    .rf_bist_cmp    (rf_bist_cmp),
    .rf_mismatch    (rf_mismatch),
    .log_bist_ce    (log_bist_ce),
    .log_bist_we    (log_bist_we),
    .log_bist_addr  (log_bist_addr),
    .log_bist_data  (log_bist_data),
    .log_bist_cmp   (log_bist_cmp),
    .log_mismatch   (log_mismatch),
    .results_done   (results_done),
    .results        (results)
  );

  tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (tap_test_mode),
    .bist_request (bist_request),
    .results_done (results_done),
    .results      (results)
  );

endmodule
