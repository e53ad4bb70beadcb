// Mask requests and tag comparison
//
// Each opened group takes the table entry of the next sequence number, and its mask
// request leaves in group order once the top's queue for this port has room. The group's
// mask and its expected mask (the finished GHASH XORed with the MAC, bits 127:32) reach the
// entry in either order; the first is stored and the second is compared with it. Returns
// whose number is not outstanding are dropped, and the results leave as tag_valid and
// tag_match in group order.

module tag_check
  import ide_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // group open
  input  logic         grp_open_valid,
  input  logic [7:0]   grp_slot,
  input  logic [5:0]   grp_stream,
  input  logic [1:0]   grp_substream,
  input  logic [63:0]  grp_counter,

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

  // GHASH results
  input  logic         result_valid,
  input  logic [127:0] result_hash,
  input  logic [95:0]  result_mac,
  output logic         result_ready,

  // tags
  output logic         tag_valid,
  output logic         tag_match,

  // room for new groups
  input  logic [5:0]   key_groups_free,
  input  logic         queue_room,
  output logic [5:0]   crypto_groups_free
);

  localparam int ENTRIES = MASK_OUTSTANDING;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  logic [MASK_SEQ_WIDTH-1:0] issue_q;
  logic [MASK_SEQ_WIDTH-1:0] emit_q;
  logic [MASK_SEQ_WIDTH-1:0] hash_q;
  logic [MASK_SEQ_WIDTH-1:0] groups_used;
  logic [5:0]                table_free;
  logic [INDEX_WIDTH-1:0]    issue_index;
  logic [INDEX_WIDTH-1:0]    emit_index;
  logic [INDEX_WIDTH-1:0]    return_index;

  logic [ENTRIES-1:0]        used_q;
  logic [ENTRIES-1:0]        upper_q;
  logic [ENTRIES-1:0]        returned_q;
  logic [ENTRIES-1:0]        stored_q;
  logic [ENTRIES-1:0]        done_q;
  logic [ENTRIES-1:0]        match_q;
  logic [95:0]               value_q [ENTRIES];

  logic                      return_valid_q;
  logic [MASK_SEQ_WIDTH-1:0] return_seq_q;
  logic [95:0]               return_mask_q;
  logic                      accept;
  logic                      skid_valid_q;
  logic [INDEX_WIDTH-1:0]    skid_index_q;
  logic [95:0]               skid_mask_q;

  logic                      serve_hash;
  logic                      serve_return;
  logic                      operation;
  logic [INDEX_WIDTH-1:0]    operation_index;
  logic [95:0]               operation_value;

  logic                      apply_q;
  logic [INDEX_WIDTH-1:0]    apply_index_q;
  logic [95:0]               apply_value_q;
  logic [95:0]               other_value_q;
  logic                      apply_store;
  logic                      apply_compare;
  logic                      apply_match;
  logic                      emit;

  assign issue_index = issue_q[INDEX_WIDTH-1:0];
  assign emit_index = emit_q[INDEX_WIDTH-1:0];
  assign return_index = return_seq_q[INDEX_WIDTH-1:0];

  // The top queues MASK_QUEUE_DEPTH requests of this port. A request counts against that
  // queue from the cycle it is sent until its taken pulse is back, which is longer than its
  // stay there, so the queue never overflows. A request that finds the queue full waits
  // in the hold queue, which the credit rule of the front keeps from overflowing.
  localparam int HOLD_DEPTH = 4;
  localparam int HOLD_WIDTH = $clog2(HOLD_DEPTH);
  localparam int REQUEST_WIDTH = 8 + 6 + 2 + 64;

  logic [REQUEST_WIDTH-1:0]  open_request;
  logic [REQUEST_WIDTH-1:0]  send_request;
  logic [REQUEST_WIDTH-1:0]  hold_q [HOLD_DEPTH];
  logic [HOLD_WIDTH-1:0]     hold_write_q;
  logic [HOLD_WIDTH-1:0]     hold_read_q;
  logic [HOLD_WIDTH:0]       held_q;
  logic [HOLD_WIDTH:0]       held_d;
  logic [5:0]                untaken_q;
  logic [5:0]                untaken_d;
  logic [MASK_SEQ_WIDTH-1:0] send_q;
  logic                      top_room;
  logic                      send;
  logic                      hold_push;
  logic                      hold_pop;

  assign open_request = {grp_slot, grp_stream, grp_substream, grp_counter};
  assign send_request = held_q != '0 ? hold_q[hold_read_q] : open_request;

  assign top_room = untaken_q < 6'(MASK_QUEUE_DEPTH) || mask_req_taken;
  assign send = top_room && (held_q != '0 || grp_open_valid);
  assign hold_pop = send && held_q != '0;
  assign hold_push = grp_open_valid && !(send && held_q == '0);
  assign held_d = held_q + (HOLD_WIDTH+1)'(hold_push) - (HOLD_WIDTH+1)'(hold_pop);
  assign untaken_d = untaken_q + 6'(send) - 6'(mask_req_taken);

  for (genvar i = 0; i < HOLD_DEPTH; i++) begin : g_hold
    logic                     request_clk;
    logic [REQUEST_WIDTH-1:0] request;

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (hold_push && hold_write_q == HOLD_WIDTH'(i)),
      .test_enable (scan_en),
      .gclk        (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request <= open_request;
    end

    assign hold_q[i] = request;
  end

  // Requests leave in group order, so the count of those sent is the sequence number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_req_valid <= 1'b0;
      issue_q <= '0;
      send_q <= '0;
      hold_write_q <= '0;
      hold_read_q <= '0;
      held_q <= '0;
      untaken_q <= '0;
    end else begin
      mask_req_valid <= send;
      if (grp_open_valid) begin
        issue_q <= issue_q + 1'b1;
      end
      if (send) begin
        send_q <= send_q + 1'b1;
      end
      if (hold_push) begin
        hold_write_q <= hold_write_q + 1'b1;
      end
      if (hold_pop) begin
        hold_read_q <= hold_read_q + 1'b1;
      end
      held_q <= held_d;
      untaken_q <= untaken_d;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      mask_req_seq <= send_q;
      {mask_req_slot, mask_req_stream, mask_req_substream, mask_req_counter} <= send_request;
    end
  end

  // returns are registered before they reach the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= mask_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_rsp_valid) begin
      return_seq_q <= mask_rsp_seq;
      return_mask_q <= mask_rsp_mask;
    end
  end

  // A return is taken when its entry waits for exactly that number and has no mask yet.
  assign accept = return_valid_q && used_q[return_index] && upper_q[return_index] == return_seq_q[MASK_SEQ_WIDTH-1] && !returned_q[return_index];

  // The table has one port. A waiting return goes first, then a GHASH result, then a new
  // return; a new return that cannot go waits one cycle in the skid register. The skid
  // register holds the GHASH result back, so no return is ever lost.
  assign result_ready = !skid_valid_q;
  assign serve_hash = !skid_valid_q && result_valid;
  assign serve_return = !skid_valid_q && !result_valid && accept;
  assign operation = skid_valid_q || result_valid || accept;

  always_comb begin
    if (skid_valid_q) begin
      operation_index = skid_index_q;
      operation_value = skid_mask_q;
    end else if (result_valid) begin
      operation_index = hash_q[INDEX_WIDTH-1:0];
      operation_value = result_hash[127:32] ^ result_mac;
    end else begin
      operation_index = return_index;
      operation_value = return_mask_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      hash_q <= '0;
    end else begin
      skid_valid_q <= accept && !serve_return;
      if (serve_hash) begin
        hash_q <= hash_q + 1'b1;
      end
    end
  end

  // a waiting return always goes in the next cycle
  always_ff @(posedge clk) begin
    skid_index_q <= return_index;
    skid_mask_q <= return_mask_q;
  end

  // Operation stage: read the entry. An entry sees exactly two operations, so when the
  // previous one was for the same entry it was the store, and its value is taken instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_q <= 1'b0;
    end else begin
      apply_q <= operation;
    end
  end

  always_ff @(posedge clk) begin
    apply_index_q <= operation_index;
    apply_value_q <= operation_value;
    if (apply_q && apply_index_q == operation_index) begin
      other_value_q <= apply_value_q;
    end else begin
      other_value_q <= value_q[operation_index];
    end
  end

  // apply stage: the first value of a group is stored, the second is compared with it
  assign apply_store = apply_q && !stored_q[apply_index_q];
  assign apply_compare = apply_q && stored_q[apply_index_q];
  assign apply_match = other_value_q == apply_value_q;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        value_clk;
    logic [95:0] value;

    clock_gate u_value_gate (
      .clk         (clk),
      .enable      (apply_store && apply_index_q == INDEX_WIDTH'(i)),
      .test_enable (scan_en),
      .gclk        (value_clk)
    );

    always_ff @(posedge value_clk) begin
      value <= apply_value_q;
    end

    assign value_q[i] = value;
  end

  // entry flags
  assign emit = done_q[emit_index] && used_q[emit_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      upper_q <= '0;
      returned_q <= '0;
      stored_q <= '0;
      done_q <= '0;
      match_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (grp_open_valid && issue_index == INDEX_WIDTH'(i)) begin
          used_q[i] <= 1'b1;
          upper_q[i] <= issue_q[MASK_SEQ_WIDTH-1];
          returned_q[i] <= 1'b0;
          stored_q[i] <= 1'b0;
          done_q[i] <= 1'b0;
        end else begin
          if (emit && emit_index == INDEX_WIDTH'(i)) begin
            used_q[i] <= 1'b0;
          end
          if (accept && return_index == INDEX_WIDTH'(i)) begin
            returned_q[i] <= 1'b1;
          end
          if (apply_store && apply_index_q == INDEX_WIDTH'(i)) begin
            stored_q[i] <= 1'b1;
          end
          if (apply_compare && apply_index_q == INDEX_WIDTH'(i)) begin
            done_q[i] <= 1'b1;
            match_q[i] <= apply_match;
          end
        end
      end
    end
  end

  // tags in group order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_q <= '0;
      tag_valid <= 1'b0;
      tag_match <= 1'b0;
    end else begin
      tag_valid <= emit;
      if (emit) begin
        emit_q <= emit_q + 1'b1;
        tag_match <= match_q[emit_index];
      end
    end
  end

  // room for new groups
  logic [5:0] request_free;

  assign groups_used = issue_q - emit_q;
  assign table_free = 6'(ENTRIES) - 6'(groups_used);
  assign request_free = 6'(MASK_QUEUE_DEPTH + HOLD_DEPTH) - 6'(held_d) - untaken_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crypto_groups_free <= '0;
    end else if (!queue_room) begin
      crypto_groups_free <= '0;
    end else if (key_groups_free < table_free && key_groups_free < request_free) begin
      crypto_groups_free <= key_groups_free;
    end else if (table_free < request_free) begin
      crypto_groups_free <= table_free;
    end else begin
      crypto_groups_free <= request_free;
    end
  end

endmodule
