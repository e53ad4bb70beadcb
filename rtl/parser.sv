// Link beat parser and MAC group tracker
//
// Each beat is taken as an IDE header, a counter, a stored beat or a MAC beat. In a TLP that
// ends its group the last two beats are the MAC, so its stored beats are held two deep and
// leave two beats late. The parser follows the open group, checks its bounds and its
// consistency, and emits in arrival order the stored beats, a record at the end of each TLP
// and of each group, and the replay requests. Toward the crypto side a group is opened at
// its fourth beat, the last one before the MAC in the smallest legal group, so that the
// link's 32 credits can open at most ten groups there; its open and hash events wait in a
// queue until then, and are dropped if the group ends sooner, which makes it malformed.
module parser
  import ide_rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // beats from the receive boundary
  input  logic        beat_valid,
  input  logic        beat_sop,
  input  logic        beat_eop,
  input  logic [63:0] beat_data,
  input  logic        drain,

  // stream configuration, read in the cycle of a group's first sop
  output logic        cfg_read,
  output logic [5:0]  cfg_read_stream,
  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_slot,

  // replay window, read in the cycle after beat 1
  output logic        replay_read,
  output logic [7:0]  replay_index,
  output logic [63:0] replay_counter,

  // stored beats and records toward the release buffer
  output logic        store_valid,
  output logic        store_first,
  output logic [63:0] store_data,
  output logic        tlp_valid,
  output logic [8:0]  tlp_count,
  output logic        group_begin,
  output logic [7:0]  groups_begun,
  output logic        counter_begin,
  output logic        group_valid,
  output logic [2:0]  group_error,
  output logic        group_crypto,
  output logic        group_has_counter,
  output logic [3:0]  group_tlps,
  output logic [5:0]  group_stream,
  output logic [1:0]  group_substream,
  output logic [47:0] group_counter,

  // events toward the crypto side
  output logic        grp_open_valid,
  output logic [7:0]  grp_slot,
  output logic [5:0]  grp_stream,
  output logic [1:0]  grp_substream,
  output logic [63:0] grp_counter,
  output logic        hash_valid,
  output logic [63:0] hash_data,
  output logic        hash_tlp_last,
  output logic        hash_group_end,
  output logic [95:0] hash_mac,

  output logic        idle
);

  localparam logic [2:0] ERROR_NONE = 3'd0;
  localparam logic [2:0] ERROR_ABORT = 3'd1;

  // header fields
  logic [5:0]  header_stream;
  logic [1:0]  header_substream;
  logic        header_last;

  assign header_stream = beat_data[5:0];
  assign header_substream = beat_data[7:6];
  assign header_last = beat_data[8];

  // TLP state
  logic        in_tlp;
  logic [1:0]  tlp_beats;
  logic        tlp_last_in_group;
  logic        tlp_substream_bad;
  logic [5:0]  tlp_stream;
  logic [1:0]  tlp_substream;
  logic [2:0]  tlp_payload;
  logic [8:0]  tlp_stored;
  logic        tlp_in_bound;
  logic [1:0]  hold_count;
  logic [63:0] hold_old;
  logic [63:0] hold_new;

  // group state
  logic        open;
  logic        first_tlp;
  logic [5:0]  open_stream;
  logic [1:0]  open_substream;
  logic [47:0] open_counter;
  logic [63:0] counter_expected;
  logic        expected_update;
  logic [3:0]  open_tlps;
  logic [3:0]  open_records;
  logic [8:0]  open_stored;
  logic        open_malformed;
  logic        open_bound;
  logic        open_inconsistent;
  logic        open_disabled;
  logic        open_has_counter;
  logic        open_sent;
  logic [2:0]  open_length;
  logic [7:0]  open_slot;
  logic [7:0]  begun_count;

  // group records that could not leave in their own cycle
  logic        skid_valid;
  logic [5:0]  skid_stream;
  logic [1:0]  skid_substream;

  // crypto events of the current beat
  logic        event_open;
  logic [5:0]  event_open_stream;
  logic [1:0]  event_open_substream;
  logic        event_hash;
  logic [63:0] event_hash_data;
  logic        event_hash_last;
  logic        event_end;
  logic [95:0] event_end_mac;
  logic        event_release;
  logic        event_drop;

  // beat classes
  logic        start;
  logic        continued;
  logic        orphan;
  logic        abort;
  logic        counter_beat;
  logic        payload_beat;
  logic        eop_end;
  logic        cut;
  logic        old_end;
  logic        old_well_formed;
  logic [2:0]  payload_next;

  always_comb begin
    start = beat_valid && beat_sop;
    continued = beat_valid && !beat_sop && in_tlp;
    orphan = beat_valid && !beat_sop && !in_tlp;
    abort = drain && !skid_valid && (in_tlp || open);
    counter_beat = continued && tlp_beats == 2'd1;
    payload_beat = continued && tlp_beats[1];
    eop_end = continued && beat_eop;
    cut = in_tlp && (start || abort);
    old_end = cut || eop_end;
    payload_next = tlp_payload + {2'b00, payload_beat && tlp_payload != 3'd4};
    if (tlp_last_in_group) begin
      old_well_formed = eop_end && !tlp_substream_bad && payload_next == 3'd4;
    end else begin
      old_well_formed = eop_end && !tlp_substream_bad && payload_next >= 3'd2;
    end
  end

  // stored beat of this cycle
  logic        emit;
  logic [63:0] emit_data;
  logic        stored;
  logic        past_bound;
  logic [8:0]  stored_next;

  always_comb begin
    emit = payload_beat && (!tlp_last_in_group || (hold_count == 2'd2));
    emit_data = tlp_last_in_group ? hold_old : beat_data;
    stored = emit && tlp_in_bound && open_stored != 9'(MAX_GROUP_BEATS);
    past_bound = emit && !stored;
    stored_next = tlp_stored + {8'd0, stored};
  end

  // group ends
  logic        old_group_end;
  logic        new_group;
  logic        joins;
  logic        one_beat;
  logic        joined_end;
  logic        open_end;
  logic        new_end;
  logic        counter_now;
  logic        counter_mismatch;
  logic [2:0]  length_next;
  logic        opening;
  logic        drop_now;

  always_comb begin
    old_group_end = (old_end && tlp_last_in_group) || abort;
    new_group = start && (!open || old_group_end);
    joins = start && open && !old_group_end;
    one_beat = start && beat_eop;
    joined_end = joins && one_beat && header_last;
    open_end = old_group_end || joined_end;
    new_end = new_group && one_beat && header_last;
    counter_now = counter_beat && first_tlp;
    counter_mismatch = counter_beat && !first_tlp && beat_data != counter_expected;
    length_next = open_length + {2'b00, (joins || continued) && open_length != 3'd4};
  end

  // outcome of the open group with this cycle's beat
  logic        final_malformed;
  logic        final_bound;
  logic        final_inconsistent;
  logic        final_has_counter;
  logic        final_crypto;
  logic [3:0]  final_records;
  logic [47:0] final_counter;
  logic [2:0]  final_error;
  logic [95:0] end_mac;

  always_comb begin
    // a beat outside any TLP fails the open group, and is dropped when none is open
    final_malformed = open_malformed || orphan || (old_end && !old_well_formed);
    final_malformed = final_malformed || (joins && (one_beat || header_substream == 2'd3));
    final_bound = open_bound || past_bound || (joins && open_tlps >= 4'(MAX_GROUP_TLPS));
    final_inconsistent = open_inconsistent || counter_mismatch;
    final_inconsistent = final_inconsistent || (joins && (header_stream != open_stream || header_substream != open_substream));
    final_has_counter = open_has_counter || counter_now;
    opening = open && final_has_counter && !open_sent && length_next == 3'd4;
    final_crypto = open_sent || opening;
    drop_now = open_end && final_has_counter && !final_crypto;
    final_records = open_records + {3'd0, old_end && stored_next != 9'd0};
    final_counter = counter_now ? beat_data[47:0] : open_counter;

    if (abort) begin
      final_error = ERROR_ABORT;
    end else if (final_malformed) begin
      final_error = EVT_MALFORMED[2:0];
    end else if (final_bound) begin
      final_error = EVT_GROUP_BOUND[2:0];
    end else if (final_inconsistent) begin
      final_error = EVT_GROUP_INCONSISTENT[2:0];
    end else if (open_disabled) begin
      final_error = EVT_STREAM_DISABLED[2:0];
    end else begin
      final_error = ERROR_NONE;
    end

    if (eop_end && tlp_last_in_group) begin
      end_mac = {beat_data[31:0], hold_new};
    end else begin
      end_mac = 96'd0;
    end
  end

  // Configuration read of a group's first TLP. The macro is addressed from the beat
  // register in this cycle, so that the key slot is back before the group's first
  // counter reaches the crypto side. A one-beat TLP reads nothing, so reads stay at
  // least two cycles apart and register writes always find a free cycle.
  assign cfg_read = new_group && !beat_eop;
  assign cfg_read_stream = header_stream;

  // TLP state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tlp <= 1'b0;
      tlp_beats <= 2'd0;
      tlp_last_in_group <= 1'b0;
      tlp_substream_bad <= 1'b0;
      tlp_payload <= 3'd0;
      tlp_stored <= 9'd0;
      tlp_in_bound <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      if (start) begin
        in_tlp <= !beat_eop;
        tlp_beats <= 2'd1;
        tlp_last_in_group <= header_last;
        tlp_substream_bad <= header_substream == 2'd3;
        tlp_payload <= 3'd0;
        tlp_stored <= 9'd0;
        tlp_in_bound <= new_group || open_tlps < 4'(MAX_GROUP_TLPS);
        hold_count <= 2'd0;
      end else if (abort || eop_end) begin
        in_tlp <= 1'b0;
        hold_count <= 2'd0;
      end else if (continued) begin
        if (tlp_beats != 2'd3) begin
          tlp_beats <= tlp_beats + 2'd1;
        end
        tlp_payload <= payload_next;
        tlp_stored <= stored_next;
        if (payload_beat && tlp_last_in_group && hold_count != 2'd2) begin
          hold_count <= hold_count + 2'd1;
        end
      end
    end
  end

  // beats of a group's last TLP held two deep, newest in hold_new
  always_ff @(posedge clk) begin
    if (payload_beat && tlp_last_in_group) begin
      hold_old <= hold_new;
      hold_new <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tlp_stream <= header_stream;
      tlp_substream <= header_substream;
    end
  end

  // group state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      first_tlp <= 1'b0;
      open_tlps <= 4'd0;
      open_records <= 4'd0;
      open_stored <= 9'd0;
      open_malformed <= 1'b0;
      open_bound <= 1'b0;
      open_inconsistent <= 1'b0;
      open_disabled <= 1'b0;
      open_has_counter <= 1'b0;
      open_sent <= 1'b0;
      open_length <= 3'd0;
      open_counter <= 48'd0;
      begun_count <= 8'd0;
      expected_update <= 1'b0;
    end else begin
      expected_update <= counter_beat;

      if (new_group) begin
        open <= !new_end;
        first_tlp <= 1'b1;
        open_tlps <= 4'd1;
        open_records <= 4'd0;
        open_stored <= 9'd0;
        open_malformed <= header_substream == 2'd3 || beat_eop;
        open_bound <= 1'b0;
        open_inconsistent <= 1'b0;
        open_disabled <= 1'b0;
        open_has_counter <= 1'b0;
        open_sent <= 1'b0;
        open_length <= 3'd1;
        open_counter <= 48'd0;
        begun_count <= begun_count + 8'd1;
      end else if (open_end) begin
        open <= 1'b0;
      end else begin
        if (joins) begin
          first_tlp <= 1'b0;
          if (open_tlps <= 4'(MAX_GROUP_TLPS)) begin
            open_tlps <= open_tlps + 4'd1;
          end
        end
        open_records <= final_records;
        open_stored <= open_stored + {8'd0, stored};
        open_malformed <= final_malformed;
        open_bound <= final_bound;
        open_inconsistent <= final_inconsistent;
        open_has_counter <= final_has_counter;
        open_sent <= final_crypto;
        open_length <= length_next;
        open_counter <= final_counter;
        // A configuration read returns two cycles after its sop. A group that starts in
        // that cycle is a newer one, so the word is not taken for it.
        if (cfg_valid && open && !cfg_enable) begin
          open_disabled <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_group) begin
      open_stream <= header_stream;
      open_substream <= header_substream;
    end
    if (cfg_valid && !new_group) begin
      open_slot <= cfg_slot;
    end
    if (expected_update) begin
      counter_expected <= replay_counter + 64'd1;
    end
  end

  assign groups_begun = begun_count;
  assign counter_begin = event_open;

  // replay requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_read <= 1'b0;
    end else begin
      replay_read <= counter_beat && !tlp_substream_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_beat) begin
      replay_index <= {tlp_stream, tlp_substream};
      replay_counter <= beat_data;
    end
  end

  // stored beats and TLP records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_first <= 1'b0;
      tlp_valid <= 1'b0;
      group_begin <= 1'b0;
    end else begin
      store_valid <= stored;
      store_first <= stored && tlp_stored == 9'd0;
      tlp_valid <= old_end && stored_next != 9'd0;
      group_begin <= new_group;
    end
  end

  always_ff @(posedge clk) begin
    if (stored) begin
      store_data <= emit_data;
    end
    if (old_end) begin
      tlp_count <= stored_next;
    end
  end

  // Group records. A cycle can close two groups, when a one-beat TLP with last-in-group
  // cuts a TLP that ended its group. The second record leaves in the next cycle, which
  // never closes two groups of its own, because nothing is open after such a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      group_valid <= skid_valid || open_end || new_end;
      skid_valid <= (skid_valid || open_end) && new_end;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      group_error <= EVT_MALFORMED[2:0];
      group_crypto <= 1'b0;
      group_has_counter <= 1'b0;
      group_tlps <= 4'd0;
      group_stream <= skid_stream;
      group_substream <= skid_substream;
      group_counter <= 48'd0;
    end else if (open_end) begin
      group_error <= final_error;
      group_crypto <= final_crypto;
      group_has_counter <= final_has_counter;
      group_tlps <= final_records;
      group_stream <= open_stream;
      group_substream <= open_substream;
      group_counter <= final_counter;
    end else begin
      group_error <= EVT_MALFORMED[2:0];
      group_crypto <= 1'b0;
      group_has_counter <= 1'b0;
      group_tlps <= 4'd0;
      group_stream <= header_stream;
      group_substream <= header_substream;
      group_counter <= 48'd0;
    end
    if (new_end) begin
      skid_stream <= header_stream;
      skid_substream <= header_substream;
    end
  end

  // crypto events of this beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      event_hash <= 1'b0;
      event_end <= 1'b0;
      event_release <= 1'b0;
      event_drop <= 1'b0;
    end else begin
      event_open <= counter_now;
      event_hash <= stored && open_has_counter && !drop_now;
      event_end <= open_end && final_crypto;
      event_release <= opening;
      event_drop <= drop_now;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_now) begin
      event_open_stream <= open_stream;
      event_open_substream <= open_substream;
    end
    // the 256th stored beat of a group is the last hashed beat of its TLP
    if (stored) begin
      event_hash_data <= emit_data;
      event_hash_last <= beat_eop || open_stored == 9'(MAX_GROUP_BEATS - 1);
    end
    if (open_end) begin
      event_end_mac <= end_mac;
    end
  end

  // Crypto event queue, entries {kind, tlp last, slot, stream, sub-stream, data}. The
  // entries of a group that is not yet open are held from its open event on; they are
  // released when the group reaches its fourth beat and removed when it ends before.
  localparam int QUEUE_DEPTH = 8;
  localparam logic [1:0] KIND_OPEN = 2'd0;
  localparam logic [1:0] KIND_HASH = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  logic [114:0] queue [QUEUE_DEPTH];
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic [3:0]   queue_count;
  logic         holding;
  logic [2:0]   hold_first;
  logic [114:0] open_entry;
  logic [114:0] hash_entry;
  logic [114:0] end_entry;
  logic         push_first;
  logic         push_second;
  logic [114:0] first_entry;
  logic         queue_out;

  always_comb begin
    open_entry = {KIND_OPEN, 1'b0, cfg_valid ? cfg_slot : open_slot, event_open_stream, event_open_substream,
                  32'd0, replay_counter};
    hash_entry = {KIND_HASH, event_hash_last, 16'd0, 32'd0, event_hash_data};
    end_entry = {KIND_END, 1'b0, 16'd0, event_end_mac};
    push_first = !event_drop && (event_open || event_hash || event_end);
    push_second = !event_drop && event_hash && event_end;
    if (event_open) begin
      first_entry = open_entry;
    end else if (event_hash) begin
      first_entry = hash_entry;
    end else begin
      first_entry = end_entry;
    end
    queue_out = queue_count != 4'd0 && !(holding && queue_read == hold_first);
  end

  always_ff @(posedge clk) begin
    if (push_first) begin
      queue[queue_write] <= first_entry;
    end
    if (push_second) begin
      queue[queue_write + 3'd1] <= end_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      holding <= 1'b0;
      hold_first <= 3'd0;
    end else begin
      if (event_drop) begin
        if (!event_open) begin
          queue_write <= hold_first;
          queue_count <= {1'b0, hold_first - queue_read} - 4'(queue_out);
        end else begin
          queue_count <= queue_count - 4'(queue_out);
        end
        holding <= 1'b0;
      end else begin
        queue_write <= queue_write + 3'(push_first) + 3'(push_second);
        queue_count <= queue_count + 4'(push_first) + 4'(push_second) - 4'(queue_out);
        if (event_open) begin
          hold_first <= queue_write;
          holding <= 1'b1;
        end
        if (event_release) begin
          holding <= 1'b0;
        end
      end
      if (queue_out) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  // one crypto event a cycle
  logic [114:0] queue_head;

  assign queue_head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_open_valid <= 1'b0;
      hash_valid <= 1'b0;
      hash_group_end <= 1'b0;
    end else begin
      grp_open_valid <= queue_out && queue_head[114:113] == KIND_OPEN;
      hash_valid <= queue_out && queue_head[114:113] == KIND_HASH;
      hash_group_end <= queue_out && queue_head[114:113] == KIND_END;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_out) begin
      grp_slot <= queue_head[111:104];
      grp_stream <= queue_head[103:98];
      grp_substream <= queue_head[97:96];
      grp_counter <= queue_head[63:0];
      hash_data <= queue_head[63:0];
      hash_tlp_last <= queue_head[112];
      hash_mac <= queue_head[95:0];
    end
  end

  // nothing open and nothing on its way out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !in_tlp && !open && !skid_valid && !beat_valid
              && !event_open && !event_hash && !event_end && queue_count == 4'd0;
    end
  end

endmodule
