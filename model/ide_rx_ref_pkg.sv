// Reference model of the receive integrity checker
`timescale 1ns/1ps

package ide_rx_ref_pkg;

  // event types
  localparam bit [3:0] EVT_DUPLICATE = 4'd1;
  localparam bit [3:0] EVT_TOO_OLD = 4'd2;
  localparam bit [3:0] EVT_TAG_MISMATCH = 4'd3;
  localparam bit [3:0] EVT_GROUP_BOUND = 4'd4;
  localparam bit [3:0] EVT_GROUP_INCONSISTENT = 4'd5;
  localparam bit [3:0] EVT_STREAM_DISABLED = 4'd6;
  localparam bit [3:0] EVT_MALFORMED = 4'd7;
  localparam bit [3:0] EVT_INSECURE = 4'd8;

  // replay verdicts
  localparam int VERDICT_ACCEPT = 0;
  localparam int VERDICT_DUPLICATE = 1;
  localparam int VERDICT_TOO_OLD = 2;

  // group bounds
  localparam int MAX_GROUP_TLPS = 8;
  localparam int MAX_GROUP_BEATS = 256;

  // GF(2^128) product as in NIST SP 800-38D section 6.3
  // Bit 127 of the vector is the leftmost bit, the coefficient of x^0.
  function automatic bit [127:0] gf_mult(bit [127:0] x, bit [127:0] y);
    bit [127:0] z;
    bit [127:0] v;
    z = '0;
    v = y;
    for (int i = 127; i >= 0; i--) begin
      if (x[i]) begin
        z = z ^ v;
      end
      if (v[0]) begin
        v = (v >> 1) ^ {8'he1, 120'd0};
      end else begin
        v = v >> 1;
      end
    end
    return z;
  endfunction

  // multiplicative inverse, a^(2^128 - 2)
  function automatic bit [127:0] gf_inverse(bit [127:0] a);
    bit [127:0] result;
    result = {1'b1, 127'd0};
    for (int i = 127; i >= 0; i--) begin
      result = gf_mult(result, result);
      if (i != 0) begin
        result = gf_mult(result, a);
      end
    end
    return result;
  endfunction

  function automatic bit [127:0] ghash_step(bit [127:0] y, bit [127:0] x, bit [127:0] h);
    return gf_mult(y ^ x, h);
  endfunction

  // splitmix64 finalizer
  function automatic bit [63:0] mix64(bit [63:0] x);
    bit [63:0] z;
    z = x + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // Stand-in for the crypto cluster's mask. Any deterministic function of the
  // request serves, because the bench computes the expected tag with the same one.
  function automatic bit [127:0] crypto_mask(bit [7:0] slot, bit [5:0] stream, bit [1:0] sub_stream,
                                             bit [63:0] counter);
    bit [63:0] seed;
    bit [63:0] high;
    bit [63:0] low;
    seed = {46'h1de0_0000_0000, slot, stream, sub_stream, 2'b00} ^ mix64(counter);
    high = mix64(seed);
    low = mix64(high ^ 64'h5a5a_0f0f_3c3c_a5a5);
    return {high, low};
  endfunction

  function automatic bit [63:0] event_word(bit [3:0] kind, bit [1:0] port, bit [5:0] stream,
                                           bit [1:0] sub_stream, bit [63:0] counter);
    return {kind, port, stream, sub_stream, 2'b00, counter[47:0]};
  endfunction

  // xorshift64* generator, the same sequence in every simulator
  class ref_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed ^ 64'h0123_4567_89ab_cdef);
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function bit [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low) begin
        return low;
      end
      value = next64();
      return low + int'(value[62:0] % 63'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One TLP as sent by the link layer
  class ref_tlp;
    bit [5:0] stream;
    bit [1:0] sub_stream;
    bit last_in_group;
    bit [54:0] reserved;
    bit [63:0] counter;
    bit [63:0] stored[$];
    int verdict;

    function bit [63:0] header();
      return {reserved, last_in_group, sub_stream, stream};
    endfunction
  endclass

  // One beat on the receive link
  typedef struct packed {
    bit [63:0] data;
    bit sop;
    bit eop;
    int group_id;
    bit mac_beat;
    bit mac_high;
    bit group_end;
    bit group_start;
  } link_beat_t;

  // One beat expected on the switch-core output
  typedef struct packed {
    bit [63:0] data;
    bit sop;
    bit eop;
    int group_id;
  } out_beat_t;

  // One event expected in the log; allowed is a mask of acceptable types
  typedef struct packed {
    bit [63:0] word;
    bit [15:0] allowed;
  } exp_event_t;

  // A MAC group with its outcome
  class ref_group;
    int id;
    int port;
    int arrival;
    ref_tlp tlps[$];
    bit bad_mac;
    bit lazy;
    bit lazy_resolved;
    bit [7:0] slot;
    bit [7:0] slot_allowed_old;
    bit [7:0] slot_allowed_new;
    bit [127:0] ghash_key;
    bit [127:0] ghash_value;
    bit [95:0] mac;
    bit [15:0] errors;
    bit released;
    bit [3:0] drop_kind;
    realtime first_beat_time;
    realtime last_beat_time;
    int stored_total;

    function int total_stored();
      int total;
      total = 0;
      foreach (tlps[i]) begin
        total += tlps[i].stored.size();
      end
      return total;
    endfunction
  endclass

  // GHASH of a group: each TLP's stored beats padded to whole blocks, then the length block
  function automatic bit [127:0] ghash_group(ref_group group, bit [127:0] h);
    bit [127:0] y;
    bit [63:0] beats[$];
    int total;
    y = '0;
    total = 0;
    foreach (group.tlps[t]) begin
      beats = group.tlps[t].stored;
      total += beats.size();
      if (beats.size() % 2 == 1) begin
        beats.push_back(64'd0);
      end
      for (int j = 0; j < beats.size(); j += 2) begin
        y = ghash_step(y, {beats[j], beats[j + 1]}, h);
      end
    end
    y = ghash_step(y, {64'd0, 64'(total) * 64'd64}, h);
    return y;
  endfunction

  // Per-port state of the model
  class ref_port;
    int port;
    bit [20:0] config_word[64];
    bit insecure[64];
    bit [63:0] high_water[256];
    bit [63:0] bitmap[256];
    bit uncertain[256];
    bit [63:0] max_sent[256];
    bit sent_any[256];
    bit [63:0] next_counter[256];
    link_beat_t link_queue[$];
    out_beat_t out_queue[$];
    exp_event_t event_queue[$];

    // failed groups in arrival order whose decision the bench has not seen yet
    int arrivals;
    ref_group unseen_failures[$];

    function new(int index);
      port = index;
      arrivals = 0;
      for (int s = 0; s < 64; s++) begin
        config_word[s] = '0;
        insecure[s] = 1'b1;
      end
      for (int i = 0; i < 256; i++) begin
        high_water[i] = '0;
        bitmap[i] = '0;
        uncertain[i] = 1'b1;
        max_sent[i] = '0;
        sent_any[i] = 1'b0;
        next_counter[i] = 64'd1;
      end
    endfunction

    // core reset: flags all set, stored groups and events gone, replay macro kept
    function void core_reset();
      for (int s = 0; s < 64; s++) begin
        insecure[s] = 1'b1;
      end
      for (int i = 0; i < 256; i++) begin
        if (sent_any[i]) begin
          uncertain[i] = 1'b1;
        end
      end
      link_queue.delete();
      out_queue.delete();
      event_queue.delete();
      unseen_failures.delete();
    endfunction

    // The bench saw this group and every earlier one decided, for example when the group's beat
    // reached the switch core
    function void saw_decided(ref_group group);
      while (unseen_failures.size() > 0 && unseen_failures[0].arrival <= group.arrival) begin
        void'(unseen_failures.pop_front());
      end
    endfunction

    function void saw_all_decided();
      unseen_failures.delete();
    endfunction

    // A re-key written now waits for a failed group of its stream
    function bit rekey_meets_failure(int stream);
      foreach (unseen_failures[i]) begin
        if (int'(unseen_failures[i].tlps[0].stream) == stream) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // replay state written through the register port
    function void write_replay(int index, bit [63:0] hw, bit [63:0] map);
      high_water[index] = hw;
      bitmap[index] = map;
      uncertain[index] = 1'b0;
      sent_any[index] = 1'b0;
      max_sent[index] = hw;
      next_counter[index] = hw + 64'd1;
    endfunction

    // window check of section "Replay window"
    function int replay_check(int index, bit [63:0] counter);
      bit [63:0] distance;
      if (uncertain[index]) begin
        // Only a counter far above everything sent makes the state known again
        high_water[index] = counter;
        bitmap[index] = 64'd1;
        uncertain[index] = 1'b0;
        return VERDICT_ACCEPT;
      end
      if (counter > high_water[index]) begin
        distance = counter - high_water[index];
        if (distance >= 64) begin
          bitmap[index] = 64'd1;
        end else begin
          bitmap[index] = (bitmap[index] << distance) | 64'd1;
        end
        high_water[index] = counter;
        return VERDICT_ACCEPT;
      end
      distance = high_water[index] - counter;
      if (distance >= 64) begin
        return VERDICT_TOO_OLD;
      end
      if (bitmap[index][distance[5:0]]) begin
        return VERDICT_DUPLICATE;
      end
      bitmap[index][distance[5:0]] = 1'b1;
      return VERDICT_ACCEPT;
    endfunction

    function void note_sent(int index, bit [63:0] counter);
      if (!sent_any[index] || counter > max_sent[index]) begin
        max_sent[index] = counter;
      end
      sent_any[index] = 1'b1;
    endfunction

    // a counter that is accepted whatever the uncertain state holds
    function bit [63:0] safe_counter(int index);
      if (uncertain[index]) begin
        return max_sent[index] + 64'd100;
      end
      return next_counter[index];
    endfunction
  endclass

  // Whole-block model
  class ref_model;
    ref_port ports[4];
    bit [127:0] key[256];
    ref_group groups[int];
    ref_random rng;
    int group_count;

    function new(bit [63:0] seed);
      rng = new(seed);
      for (int p = 0; p < 4; p++) begin
        ports[p] = new(p);
      end
      for (int s = 0; s < 256; s++) begin
        key[s] = '0;
      end
      group_count = 0;
    endfunction

    function bit [7:0] slot_of(int port, int stream);
      return ports[port].config_word[stream][8:1];
    endfunction

    // MAC that makes the group pass with the given slot
    function bit [95:0] good_mac(ref_group group, bit [7:0] slot);
      bit [127:0] hash;
      bit [127:0] mask;
      ref_tlp first;
      first = group.tlps[0];
      hash = ghash_group(group, key[slot]);
      mask = crypto_mask(slot, first.stream, first.sub_stream, first.counter);
      group.ghash_key = key[slot];
      group.ghash_value = hash;
      return (hash ^ mask) >> 32;
    endfunction

    // Build a group's TLPs; counters follow the sub-stream unless given
    function ref_group make_group(int port, int stream, int sub_stream, int tlp_count, int stored_beats,
                                  bit [63:0] first_counter = 64'd0, bit explicit_counter = 1'b0);
      ref_group group;
      ref_tlp tlp;
      int index;
      bit [63:0] counter;
      group = new();
      group.id = group_count;
      group_count++;
      group.port = port;
      index = stream * 4 + sub_stream;
      if (explicit_counter) begin
        counter = first_counter;
      end else begin
        counter = ports[port].safe_counter(index);
      end
      for (int t = 0; t < tlp_count; t++) begin
        tlp = new();
        tlp.stream = 6'(stream);
        tlp.sub_stream = 2'(sub_stream);
        tlp.last_in_group = (t == tlp_count - 1);
        tlp.reserved = 55'(rng.next64());
        tlp.counter = counter + 64'(t);
        for (int b = 0; b < stored_beats; b++) begin
          tlp.stored.push_back(rng.next64());
        end
        group.tlps.push_back(tlp);
      end
      return group;
    endfunction

    // Judge a group in arrival order and queue its beats and expected results
    function void add_group(ref_group group);
      ref_port state;
      ref_tlp first;
      int index;
      bit any_error;
      bit [3:0] kind;
      bit [7:0] slot;
      state = ports[group.port];
      first = group.tlps[0];
      group.stored_total = group.total_stored();
      group.arrival = state.arrivals;
      state.arrivals++;

      // group errors
      group.errors = '0;
      foreach (group.tlps[t]) begin
        if (group.tlps[t].stored.size() < 2 || group.tlps[t].sub_stream == 2'd3) begin
          group.errors[EVT_MALFORMED] = 1'b1;
        end
        if (group.tlps[t].stream != first.stream || group.tlps[t].sub_stream != first.sub_stream ||
            group.tlps[t].counter != first.counter + 64'(t)) begin
          group.errors[EVT_GROUP_INCONSISTENT] = 1'b1;
        end
      end
      if (group.tlps.size() > MAX_GROUP_TLPS || group.stored_total > MAX_GROUP_BEATS) begin
        group.errors[EVT_GROUP_BOUND] = 1'b1;
      end
      if (!state.config_word[first.stream][0]) begin
        group.errors[EVT_STREAM_DISABLED] = 1'b1;
      end
      any_error = (group.errors != 0);

      // replay window, updated when each TLP is checked
      foreach (group.tlps[t]) begin
        index = int'(group.tlps[t].stream) * 4 + int'(group.tlps[t].sub_stream);
        if (any_error) begin
          group.tlps[t].verdict = VERDICT_ACCEPT;
          state.uncertain[index] = 1'b1;
        end else begin
          group.tlps[t].verdict = state.replay_check(index, group.tlps[t].counter);
        end
        state.note_sent(index, group.tlps[t].counter);
        if (group.tlps[t].counter + 64'd1 > state.next_counter[index]) begin
          state.next_counter[index] = group.tlps[t].counter + 64'd1;
        end
      end

      // tag
      slot = slot_of(group.port, first.stream);
      group.slot = slot;
      if (!group.lazy) begin
        group.mac = good_mac(group, slot);
        if (group.bad_mac) begin
          group.mac[group.id % 96] = ~group.mac[group.id % 96];
        end
      end

      // release decision at the head of the buffer
      kind = 4'd0;
      if (any_error) begin
        kind = EVT_GROUP_BOUND;
      end else if (group.bad_mac) begin
        kind = EVT_TAG_MISMATCH;
      end else if (state.insecure[first.stream]) begin
        kind = EVT_INSECURE;
      end
      if (kind != 0) begin
        exp_event_t entry;
        group.released = 1'b0;
        group.drop_kind = kind;
        entry.word = event_word(kind, 2'(group.port), first.stream, first.sub_stream, first.counter);
        entry.allowed = any_error ? group.errors : (16'd1 << kind);
        state.event_queue.push_back(entry);
        state.insecure[first.stream] = 1'b1;
        state.unseen_failures.push_back(group);
      end else begin
        group.released = 1'b1;
        foreach (group.tlps[t]) begin
          if (group.tlps[t].verdict == VERDICT_ACCEPT) begin
            for (int b = 0; b < group.tlps[t].stored.size(); b++) begin
              out_beat_t beat;
              beat.data = group.tlps[t].stored[b];
              beat.sop = (b == 0);
              beat.eop = (b == group.tlps[t].stored.size() - 1);
              beat.group_id = group.id;
              state.out_queue.push_back(beat);
            end
          end else begin
            exp_event_t entry;
            kind = (group.tlps[t].verdict == VERDICT_DUPLICATE) ? EVT_DUPLICATE : EVT_TOO_OLD;
            entry.word = event_word(kind, 2'(group.port), group.tlps[t].stream, group.tlps[t].sub_stream,
                                    group.tlps[t].counter);
            entry.allowed = 16'd1 << kind;
            state.event_queue.push_back(entry);
          end
        end
      end

      // link beats
      foreach (group.tlps[t]) begin
        link_beat_t beat;
        beat = '0;
        beat.group_id = group.id;
        beat.data = group.tlps[t].header();
        beat.sop = 1'b1;
        beat.group_start = (t == 0);
        state.link_queue.push_back(beat);
        beat = '0;
        beat.group_id = group.id;
        beat.data = group.tlps[t].counter;
        state.link_queue.push_back(beat);
        for (int b = 0; b < group.tlps[t].stored.size(); b++) begin
          beat = '0;
          beat.group_id = group.id;
          beat.data = group.tlps[t].stored[b];
          beat.eop = (b == group.tlps[t].stored.size() - 1) && !group.tlps[t].last_in_group;
          beat.group_end = beat.eop && (t == group.tlps.size() - 1);
          state.link_queue.push_back(beat);
        end
        if (group.tlps[t].last_in_group) begin
          beat = '0;
          beat.group_id = group.id;
          beat.mac_beat = 1'b1;
          beat.data = group.mac[63:0];
          state.link_queue.push_back(beat);
          beat.mac_high = 1'b1;
          beat.data = {32'd0, group.mac[95:64]};
          beat.eop = 1'b1;
          beat.group_end = (t == group.tlps.size() - 1);
          state.link_queue.push_back(beat);
        end
      end
      groups[group.id] = group;
    endfunction

    // Register write of STREAM_CFG, placed between the groups sent before and after it. The
    // re-key waits for every group sent before it, except those that the bench saw decided, and
    // the head decides no later group until it ends. When one of them of this stream failed
    // (meets_failure, from rekey_meets_failure as the write was issued), the flag stays set and
    // the re-key is used up.
    function void write_config(int port, int stream, bit [20:0] value, bit meets_failure);
      ports[port].config_word[stream] = value;
      if (!meets_failure) begin
        ports[port].insecure[stream] = 1'b0;
      end
    endfunction

    function ref_group find_group(int id);
      if (groups.exists(id)) begin
        return groups[id];
      end
      return null;
    endfunction

    // lazy group: the MAC follows the slot seen on the mask request
    function void resolve_lazy(ref_group group, bit [7:0] slot);
      group.slot = slot;
      group.mac = good_mac(group, slot);
      group.lazy_resolved = 1'b1;
    endfunction
  endclass

endpackage
