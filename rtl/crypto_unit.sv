// Crypto path of one port: subkey lookup, hash queue, GHASH and tag check

module crypto_unit #(
  parameter int DIGIT_WIDTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // groups from the front
  input  logic         grp_open_valid,
  input  logic [7:0]   grp_slot,
  input  logic [5:0]   grp_stream,
  input  logic [1:0]   grp_substream,
  input  logic [63:0]  grp_counter,
  input  logic         hash_valid,
  input  logic [63:0]  hash_data,
  input  logic         hash_tlp_last,
  input  logic         hash_group_end,
  input  logic [95:0]  hash_mac,

  // tags to the front
  output logic         tag_valid,
  output logic         tag_match,
  output logic [5:0]   crypto_groups_free,

  // subkey lookup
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
  input  logic         mask_req_taken
);

  // Back-to-back groups of one minimum TLP open every six cycles, faster than one
  // lookup's round trip, so two lookups are kept in flight. The top holds two for each
  // port and answers them in order.
  localparam int KEY_LOOKUPS = 2;

  // Queue room covers what the link can still send once no room is reported: 32 credits,
  // up to 12 beats inside the front and 3 cycles until the report stops the credits. Each
  // TLP brings two beats that are not hashed, so those 47 beats fill at most 23 blocks, plus
  // one split at the window's start. The other 8 entries hold the blocks that wait for a
  // subkey at line rate.
  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_ROOM = 24;

  logic         key_valid;
  logic [127:0] key_value;
  logic         key_take;
  logic [5:0]   key_groups_free;

  logic         block_valid;
  logic [127:0] block_data;
  logic         block_final;
  logic         block_take;
  logic         queue_room;

  logic         result_valid;
  logic [127:0] result_hash;
  logic [95:0]  result_mac;
  logic         result_ready;

  key_fetch #(
    .LOOKUPS (KEY_LOOKUPS)
  ) u_key_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .grp_open_valid  (grp_open_valid),
    .grp_slot        (grp_slot),
    .key_req_valid   (key_req_valid),
    .key_req_slot    (key_req_slot),
    .key_rsp_valid   (key_rsp_valid),
    .key_rsp_key     (key_rsp_key),
    .key_valid       (key_valid),
    .key_value       (key_value),
    .key_take        (key_take),
    .key_groups_free (key_groups_free)
  );

  hash_queue #(
    .DEPTH (QUEUE_DEPTH),
    .ROOM  (QUEUE_ROOM)
  ) u_hash_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hash_valid     (hash_valid),
    .hash_data      (hash_data),
    .hash_tlp_last  (hash_tlp_last),
    .hash_group_end (hash_group_end),
    .hash_mac       (hash_mac),
    .block_valid    (block_valid),
    .block_data     (block_data),
    .block_final    (block_final),
    .block_take     (block_take),
    .queue_room     (queue_room)
  );

  ghash #(
    .DIGIT_WIDTH (DIGIT_WIDTH)
  ) u_ghash (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .block_valid  (block_valid),
    .block_data   (block_data),
    .block_final  (block_final),
    .block_take   (block_take),
    .key_valid    (key_valid),
    .key_value    (key_value),
    .key_take     (key_take),
    .result_valid (result_valid),
    .result_hash  (result_hash),
    .result_mac   (result_mac),
    .result_ready (result_ready)
  );

  tag_check u_tag_check (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .grp_open_valid     (grp_open_valid),
    .grp_slot           (grp_slot),
    .grp_stream         (grp_stream),
    .grp_substream      (grp_substream),
    .grp_counter        (grp_counter),
    .mask_req_valid     (mask_req_valid),
    .mask_req_seq       (mask_req_seq),
    .mask_req_slot      (mask_req_slot),
    .mask_req_stream    (mask_req_stream),
    .mask_req_substream (mask_req_substream),
    .mask_req_counter   (mask_req_counter),
    .mask_rsp_valid     (mask_rsp_valid),
    .mask_rsp_seq       (mask_rsp_seq),
    .mask_rsp_mask      (mask_rsp_mask),
    .mask_req_taken     (mask_req_taken),
    .result_valid       (result_valid),
    .result_hash        (result_hash),
    .result_mac         (result_mac),
    .result_ready       (result_ready),
    .tag_valid          (tag_valid),
    .tag_match          (tag_match),
    .key_groups_free    (key_groups_free),
    .queue_room         (queue_room),
    .crypto_groups_free (crypto_groups_free)
  );

endmodule
