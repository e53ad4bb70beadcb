// Receive port partition: one link port checked, held and released toward the switch core
//
// Beats pass from the receive boundary through the parser, which feeds the release buffer,
// the replay check and the crypto unit. The release buffer decides each group at its head
// once the crypto unit's tag is back. In BIST the port drains first, and only then hands its
// four macros to the BIST engine.
module ide_rx_port
  import ide_rx_pkg::*;
#(
  parameter int DIGIT_WIDTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // receive
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [63:0]  rx_data,
  output logic         rx_credit,
  output logic         rx_active,

  // switch core
  output logic         sw_valid,
  output logic         sw_sop,
  output logic         sw_eop,
  output logic [63:0]  sw_data,
  input  logic         sw_ready,

  // key lookup
  output logic         key_req_valid,
  output logic [7:0]   key_req_slot,
  input  logic         key_rsp_valid,
  input  logic [127:0] key_rsp_key,

  // mask request and return
  output logic         mask_req_valid,
  output logic [5:0]   mask_req_seq,
  output logic [7:0]   mask_req_slot,
  output logic [5:0]   mask_req_stream,
  output logic [1:0]   mask_req_substream,
  output logic [63:0]  mask_req_counter,
  input  logic         mask_rsp_valid,
  input  logic [5:0]   mask_rsp_seq,
  input  logic [95:0]  mask_rsp_mask,
  input  logic         mask_req_taken,

  // drop events
  output logic         evt_valid,
  output logic [63:0]  evt_data,

  // configuration link
  input  logic         cfg_req_valid,
  input  logic         cfg_req_we,
  input  logic [10:0]  cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic         cfg_rsp_err,
  output logic [31:0]  cfg_rsp_rdata,

  // BIST
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_idle,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  output logic [31:0]  bist_fail_addr
);

  // Store sizes. Behind a 256-beat group at line rate up to 48 one-TLP groups or 72 TLPs
  // wait, and the release buffer keeps 36 groups, 20 first counters and 16 TLPs for what
  // the credits could bring. The crypto side must keep room for 10 groups.
  localparam int GROUP_DEPTH = 88;
  localparam int COUNTER_DEPTH = 72;
  localparam int TLP_DEPTH = 96;
  localparam int EGRESS_DEPTH = 4;
  localparam int CRYPTO_RESERVE = 10;

  // scan is stitched in the layout
  assign scan_out = 8'd0;

  // static controls
  logic test_mode_buffered;
  logic bist_mode_buffered;

  ctrl_buf u_test_mode_buf (
    .a (test_mode),
    .y (test_mode_buffered)
  );

  ctrl_buf u_bist_mode_buf (
    .a (bist_mode),
    .y (bist_mode_buffered)
  );

  // receive boundary
  logic        beat_valid;
  logic        beat_sop;
  logic        beat_eop;
  logic [63:0] beat_data;
  logic        buffer_room;
  logic [5:0]  crypto_groups_free;
  logic        replay_starved;
  logic        units_idle;
  logic        drain;
  logic        drained;

  rx_ingress #(
    .CRYPTO_RESERVE (CRYPTO_RESERVE)
  ) u_rx_ingress (
    .clk                (clk),
    .rst_n              (rst_n),
    .bist_mode          (bist_mode_buffered),
    .rx_valid           (rx_valid),
    .rx_sop             (rx_sop),
    .rx_eop             (rx_eop),
    .rx_data            (rx_data),
    .rx_credit          (rx_credit),
    .rx_active          (rx_active),
    .beat_valid         (beat_valid),
    .beat_sop           (beat_sop),
    .beat_eop           (beat_eop),
    .beat_data          (beat_data),
    .buffer_room        (buffer_room),
    .crypto_groups_free (crypto_groups_free),
    .hold_credits       (replay_starved),
    .units_idle         (units_idle),
    .drain              (drain),
    .drained            (drained)
  );

  // The macros stay with their units until the port has drained in BIST. The selection is a
  // register, so that bist_mode's wire from the top ends at one flop and not at every macro pin.
  logic bist_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
    end else begin
      bist_select <= bist_mode_buffered && drained;
    end
  end

  // parser
  logic        cfg_read;
  logic [5:0]  cfg_read_stream;
  logic        cfg_valid;
  logic        cfg_enable;
  logic [7:0]  cfg_slot;
  logic        replay_read;
  logic [7:0]  replay_index;
  logic [63:0] replay_counter;
  logic        store_valid;
  logic        store_first;
  logic [63:0] store_data;
  logic        tlp_valid;
  logic [8:0]  tlp_count;
  logic        group_begin;
  logic [7:0]  groups_begun;
  logic        counter_begin;
  logic        group_valid;
  logic [2:0]  group_error;
  logic        group_crypto;
  logic        group_has_counter;
  logic [3:0]  group_tlps;
  logic [5:0]  group_stream;
  logic [1:0]  group_substream;
  logic [47:0] group_counter;
  logic        grp_open_valid;
  logic [7:0]  grp_slot;
  logic [5:0]  grp_stream;
  logic [1:0]  grp_substream;
  logic [63:0] grp_counter;
  logic        hash_valid;
  logic [63:0] hash_data;
  logic        hash_tlp_last;
  logic        hash_group_end;
  logic [95:0] hash_mac;
  logic        parser_idle;

  parser u_parser (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_valid        (beat_valid),
    .beat_sop          (beat_sop),
    .beat_eop          (beat_eop),
    .beat_data         (beat_data),
    .drain             (drain),
    .cfg_read          (cfg_read),
    .cfg_read_stream   (cfg_read_stream),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_slot          (cfg_slot),
    .replay_read       (replay_read),
    .replay_index      (replay_index),
    .replay_counter    (replay_counter),
    .store_valid       (store_valid),
    .store_first       (store_first),
    .store_data        (store_data),
    .tlp_valid         (tlp_valid),
    .tlp_count         (tlp_count),
    .group_begin       (group_begin),
    .groups_begun      (groups_begun),
    .counter_begin     (counter_begin),
    .group_valid       (group_valid),
    .group_error       (group_error),
    .group_crypto      (group_crypto),
    .group_has_counter (group_has_counter),
    .group_tlps        (group_tlps),
    .group_stream      (group_stream),
    .group_substream   (group_substream),
    .group_counter     (group_counter),
    .grp_open_valid    (grp_open_valid),
    .grp_slot          (grp_slot),
    .grp_stream        (grp_stream),
    .grp_substream     (grp_substream),
    .grp_counter       (grp_counter),
    .hash_valid        (hash_valid),
    .hash_data         (hash_data),
    .hash_tlp_last     (hash_tlp_last),
    .hash_group_end    (hash_group_end),
    .hash_mac          (hash_mac),
    .idle              (parser_idle)
  );

  // BIST engine side of the collars
  logic        ram_bist_ce;
  logic        ram_bist_we;
  logic [7:0]  ram_bist_addr;
  logic        ram_bist_data;
  logic        ram_bist_cmp;
  logic        cfg_bist_ce;
  logic        cfg_bist_we;
  logic [5:0]  cfg_bist_addr;
  logic        cfg_bist_data;
  logic        cfg_bist_cmp;
  logic [3:0]  bist_mismatch;

  // configuration targets
  logic        stream_req;
  logic        replay_req;
  logic        req_we;
  logic [6:0]  stream_addr;
  logic [7:0]  replay_reg_index;
  logic [1:0]  replay_reg_word;
  logic [31:0] req_wdata;
  logic        stream_rsp_valid;
  logic        stream_rsp_err;
  logic [31:0] stream_rsp_rdata;
  logic        replay_rsp_valid;
  logic [31:0] replay_rsp_rdata;

  // stream configuration and flags
  logic [63:0] insecure;
  logic        clear_now;
  logic [5:0]  clear_stream;
  logic        flag_set;
  logic [5:0]  flag_set_stream;
  logic        hold_decisions;
  logic [7:0]  groups_done;
  logic [7:0]  groups_left;
  logic        stream_idle;

  stream_cfg u_stream_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_select     (bist_select),
    .read            (cfg_read),
    .read_stream     (cfg_read_stream),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_slot        (cfg_slot),
    .reg_req         (stream_req),
    .reg_we          (req_we),
    .reg_addr        (stream_addr),
    .reg_wdata       (req_wdata[CFG_WIDTH-1:0]),
    .reg_rsp_valid   (stream_rsp_valid),
    .reg_rsp_err     (stream_rsp_err),
    .reg_rsp_rdata   (stream_rsp_rdata),
    .flag_set        (flag_set),
    .flag_set_stream (flag_set_stream),
    .groups_begun    (groups_begun),
    .groups_done     (groups_done),
    .groups_left     (groups_left),
    .insecure        (insecure),
    .clear_now       (clear_now),
    .clear_stream    (clear_stream),
    .hold_decisions  (hold_decisions),
    .idle            (stream_idle),
    .bist_ce         (cfg_bist_ce),
    .bist_we         (cfg_bist_we),
    .bist_addr       (cfg_bist_addr),
    .bist_data       (cfg_bist_data),
    .bist_cmp        (cfg_bist_cmp),
    .bist_mismatch   (bist_mismatch[3])
  );

  // replay window
  logic [1:0]  verdict;
  logic        replay_idle;

  replay_check u_replay_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_select   (bist_select),
    .read          (replay_read),
    .index         (replay_index),
    .counter       (replay_counter),
    .verdict       (verdict),
    .reg_req       (replay_req),
    .reg_we        (req_we),
    .reg_index     (replay_reg_index),
    .reg_word      (replay_reg_word),
    .reg_wdata     (req_wdata),
    .reg_rsp_valid (replay_rsp_valid),
    .reg_rsp_rdata (replay_rsp_rdata),
    .reg_starved   (replay_starved),
    .idle          (replay_idle),
    .bist_ce       (ram_bist_ce),
    .bist_we       (ram_bist_we),
    .bist_addr     (ram_bist_addr),
    .bist_data     (ram_bist_data),
    .bist_cmp      (ram_bist_cmp),
    .bist_mismatch (bist_mismatch[0])
  );

  // crypto path
  logic         tag_valid;
  logic         tag_match;
  logic         unit_key_req_valid;
  logic [7:0]   unit_key_req_slot;
  logic         unit_key_rsp_valid;
  logic [127:0] unit_key_rsp_key;
  logic         unit_mask_req_valid;
  logic [5:0]   unit_mask_req_seq;
  logic [7:0]   unit_mask_req_slot;
  logic [5:0]   unit_mask_req_stream;
  logic [1:0]   unit_mask_req_substream;
  logic [63:0]  unit_mask_req_counter;
  logic         unit_mask_rsp_valid;
  logic [5:0]   unit_mask_rsp_seq;
  logic [95:0]  unit_mask_rsp_mask;
  logic         unit_mask_req_taken;

  crypto_unit #(
    .DIGIT_WIDTH (DIGIT_WIDTH)
  ) u_crypto_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .grp_open_valid     (grp_open_valid),
    .grp_slot           (grp_slot),
    .grp_stream         (grp_stream),
    .grp_substream      (grp_substream),
    .grp_counter        (grp_counter),
    .hash_valid         (hash_valid),
    .hash_data          (hash_data),
    .hash_tlp_last      (hash_tlp_last),
    .hash_group_end     (hash_group_end),
    .hash_mac           (hash_mac),
    .tag_valid          (tag_valid),
    .tag_match          (tag_match),
    .crypto_groups_free (crypto_groups_free),
    .key_req_valid      (unit_key_req_valid),
    .key_req_slot       (unit_key_req_slot),
    .key_rsp_valid      (unit_key_rsp_valid),
    .key_rsp_key        (unit_key_rsp_key),
    .mask_req_valid     (unit_mask_req_valid),
    .mask_req_seq       (unit_mask_req_seq),
    .mask_req_slot      (unit_mask_req_slot),
    .mask_req_stream    (unit_mask_req_stream),
    .mask_req_substream (unit_mask_req_substream),
    .mask_req_counter   (unit_mask_req_counter),
    .mask_rsp_valid     (unit_mask_rsp_valid),
    .mask_rsp_seq       (unit_mask_rsp_seq),
    .mask_rsp_mask      (unit_mask_rsp_mask),
    .mask_req_taken     (unit_mask_req_taken)
  );

  // release buffer and switch-core port
  logic        out_valid;
  logic        out_sop;
  logic        out_eop;
  logic [63:0] out_data;
  logic        egress_pop;
  logic        unit_evt_valid;
  logic [63:0] unit_evt_data;
  logic        release_idle;
  logic        egress_idle;

  release_buf #(
    .GROUP_DEPTH   (GROUP_DEPTH),
    .COUNTER_DEPTH (COUNTER_DEPTH),
    .TLP_DEPTH     (TLP_DEPTH),
    .EGRESS_SPACE  (EGRESS_DEPTH + 1)
  ) u_release_buf (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_mode_buffered),
    .bist_select        (bist_select),
    .store_valid        (store_valid),
    .store_first        (store_first),
    .store_data         (store_data),
    .tlp_valid          (tlp_valid),
    .tlp_count          (tlp_count),
    .group_begin        (group_begin),
    .counter_begin      (counter_begin),
    .group_valid        (group_valid),
    .group_error        (group_error),
    .group_crypto       (group_crypto),
    .group_has_counter  (group_has_counter),
    .group_tlps         (group_tlps),
    .group_stream       (group_stream),
    .group_substream    (group_substream),
    .group_counter      (group_counter),
    .verdict            (verdict),
    .tag_valid          (tag_valid),
    .tag_match          (tag_match),
    .insecure           (insecure),
    .clear_now          (clear_now),
    .clear_stream       (clear_stream),
    .hold_decisions     (hold_decisions),
    .flag_set           (flag_set),
    .flag_set_stream    (flag_set_stream),
    .groups_done        (groups_done),
    .groups_left        (groups_left),
    .room               (buffer_room),
    .out_valid          (out_valid),
    .out_sop            (out_sop),
    .out_eop            (out_eop),
    .out_data           (out_data),
    .egress_pop         (egress_pop),
    .evt_valid          (unit_evt_valid),
    .evt_data           (unit_evt_data),
    .idle               (release_idle),
    .bist_ce            (ram_bist_ce),
    .bist_we            (ram_bist_we),
    .bist_addr          (ram_bist_addr),
    .bist_data          (ram_bist_data),
    .bist_cmp           (ram_bist_cmp),
    .bist_mismatch_even (bist_mismatch[1]),
    .bist_mismatch_odd  (bist_mismatch[2])
  );

  sw_egress #(
    .DEPTH (EGRESS_DEPTH)
  ) u_sw_egress (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (out_valid),
    .in_sop   (out_sop),
    .in_eop   (out_eop),
    .in_data  (out_data),
    .pop      (egress_pop),
    .sw_valid (sw_valid),
    .sw_sop   (sw_sop),
    .sw_eop   (sw_eop),
    .sw_data  (sw_data),
    .sw_ready (sw_ready),
    .idle     (egress_idle)
  );

  assign units_idle = parser_idle && release_idle && egress_idle && replay_idle && stream_idle;

  // link registers
  logic        unit_bist_start;
  logic        unit_bist_done;
  logic [3:0]  unit_bist_fail;
  logic [31:0] unit_bist_fail_addr;

  port_link u_port_link (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .bist_mode               (bist_mode_buffered),
    .key_req_valid           (key_req_valid),
    .key_req_slot            (key_req_slot),
    .key_rsp_valid           (key_rsp_valid),
    .key_rsp_key             (key_rsp_key),
    .mask_req_valid          (mask_req_valid),
    .mask_req_seq            (mask_req_seq),
    .mask_req_slot           (mask_req_slot),
    .mask_req_stream         (mask_req_stream),
    .mask_req_substream      (mask_req_substream),
    .mask_req_counter        (mask_req_counter),
    .mask_rsp_valid          (mask_rsp_valid),
    .mask_rsp_seq            (mask_rsp_seq),
    .mask_rsp_mask           (mask_rsp_mask),
    .mask_req_taken          (mask_req_taken),
    .evt_valid               (evt_valid),
    .evt_data                (evt_data),
    .cfg_req_valid           (cfg_req_valid),
    .cfg_req_we              (cfg_req_we),
    .cfg_req_addr            (cfg_req_addr),
    .cfg_req_wdata           (cfg_req_wdata),
    .cfg_rsp_valid           (cfg_rsp_valid),
    .cfg_rsp_err             (cfg_rsp_err),
    .cfg_rsp_rdata           (cfg_rsp_rdata),
    .bist_start              (bist_start),
    .bist_idle               (bist_idle),
    .bist_done               (bist_done),
    .bist_fail               (bist_fail),
    .bist_fail_addr          (bist_fail_addr),
    .unit_key_req_valid      (unit_key_req_valid),
    .unit_key_req_slot       (unit_key_req_slot),
    .unit_key_rsp_valid      (unit_key_rsp_valid),
    .unit_key_rsp_key        (unit_key_rsp_key),
    .unit_mask_req_valid     (unit_mask_req_valid),
    .unit_mask_req_seq       (unit_mask_req_seq),
    .unit_mask_req_slot      (unit_mask_req_slot),
    .unit_mask_req_stream    (unit_mask_req_stream),
    .unit_mask_req_substream (unit_mask_req_substream),
    .unit_mask_req_counter   (unit_mask_req_counter),
    .unit_mask_rsp_valid     (unit_mask_rsp_valid),
    .unit_mask_rsp_seq       (unit_mask_rsp_seq),
    .unit_mask_rsp_mask      (unit_mask_rsp_mask),
    .unit_mask_req_taken     (unit_mask_req_taken),
    .unit_evt_valid          (unit_evt_valid),
    .unit_evt_data           (unit_evt_data),
    .stream_req              (stream_req),
    .replay_req              (replay_req),
    .req_we                  (req_we),
    .stream_addr             (stream_addr),
    .replay_reg_index        (replay_reg_index),
    .replay_reg_word         (replay_reg_word),
    .req_wdata               (req_wdata),
    .stream_rsp_valid        (stream_rsp_valid),
    .stream_rsp_err          (stream_rsp_err),
    .stream_rsp_rdata        (stream_rsp_rdata),
    .replay_rsp_valid        (replay_rsp_valid),
    .replay_rsp_rdata        (replay_rsp_rdata),
    .unit_bist_start         (unit_bist_start),
    .unit_bist_idle          (drained),
    .unit_bist_done          (unit_bist_done),
    .unit_bist_fail          (unit_bist_fail),
    .unit_bist_fail_addr     (unit_bist_fail_addr)
  );

  port_bist u_port_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_mode      (bist_mode_buffered),
    .bist_start     (unit_bist_start),
    .bist_done      (unit_bist_done),
    .bist_fail      (unit_bist_fail),
    .bist_fail_addr (unit_bist_fail_addr),
    .ram_bist_ce    (ram_bist_ce),
    .ram_bist_we    (ram_bist_we),
    .ram_bist_addr  (ram_bist_addr),
    .ram_bist_data  (ram_bist_data),
    .ram_bist_cmp   (ram_bist_cmp),
    .cfg_bist_ce    (cfg_bist_ce),
    .cfg_bist_we    (cfg_bist_we),
    .cfg_bist_addr  (cfg_bist_addr),
    .cfg_bist_data  (cfg_bist_data),
    .cfg_bist_cmp   (cfg_bist_cmp),
    .bist_mismatch  (bist_mismatch)
  );

endmodule
