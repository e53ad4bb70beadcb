-- Replay window, MAC groups, insecure flag and in-order release of one port

const
  -- sizes
  WINDOW : 4;
  MAX_COUNTER : 5;
  GROUP_TLPS : 2;
  BUFFER_TLPS : 3;
  BUFFER_GROUPS : 2;

  -- switches, design value first
  TOO_OLD_AT_WINDOW : true;      -- false: distance WINDOW counts as inside the window
  DEFER_CLEAR : true;            -- false: a re-key clears the flag at once
  TAGS_IN_GROUP_ORDER : true;    -- false: tags leave the hash side in any order
  ENFORCE_GROUP_BOUND : true;    -- false: TLPs past the bound are stored
  END_FAILED_GROUPS : true;      -- false: a failed group gets no group end
  CHECK_CONSISTENCY : true;      -- false: group consistency is not checked
  CLEAR_AFTER_FAILURE : false;   -- true: a re-key clears the flag although a group it waited for failed

type
  sub_t : 0..1;
  counter_t : 0..MAX_COUNTER;
  expected_t : 0..MAX_COUNTER+1;
  distance_t : 0..WINDOW-1;
  tlp_index_t : 0..BUFFER_TLPS-1;
  tlp_count_t : 0..BUFFER_TLPS;
  group_index_t : 0..BUFFER_GROUPS-1;
  group_count_t : 0..BUFFER_GROUPS;
  verdict_t : enum { ACCEPT, DUPLICATE, TOO_OLD };
  tag_t : enum { TAG_WAIT, TAG_MATCH, TAG_MISMATCH };
  failure_t : enum { NO_FAILURE, INCONSISTENT, BOUND };

  window_t : record
    hw : counter_t;
    bitmap : array [distance_t] of boolean;
  end;

  -- watched and follows are kept for accepted TLPs only
  -- watched: a TLP of sub-stream 0 with the watched counter
  -- follows: its counter is the first TLP's plus its position, in its sub-stream
  tlp_t : record
    accepted : boolean;
    watched : boolean;
    follows : boolean;
  end;

  -- sub and next_counter are kept only while the group is open
  group_t : record
    sub : sub_t;
    next_counter : expected_t;
    failure : failure_t;
    tag : tag_t;
    stored : tlp_count_t;
    tlps : array [tlp_index_t] of tlp_t;
    -- checking only
    -- fresh: a re-key was written after the previous group began and before this one
    -- forbidden: a failed group ahead had no re-key between its leaving and this one's start
    mac_good : boolean;
    fresh : boolean;
    forbidden : boolean;
  end;

var
  -- replay state of sub-stream 0
  window : window_t;

  -- release buffer, oldest group first
  groups : array [group_index_t] of group_t;
  group_count : group_count_t;
  tlp_count : tlp_count_t;
  group_open : boolean;

  -- insecure flag and pending re-key
  -- rekey_failed: a group that the pending re-key waits for has failed
  insecure : boolean;
  rekey_pending : boolean;
  rekey_wait : group_count_t;
  rekey_failed : boolean;

  -- hash side
  hash_open : boolean;
  tag_queue : array [group_index_t] of boolean;
  tag_count : group_count_t;

  -- checking only
  -- stale: the next group to begin would be forbidden
  draining : boolean;
  watch_counter : counter_t;
  watch_released : boolean;
  stale : boolean;
  rekey_since_begin : boolean;


-- Replay check of one counter, with the update of the window
function replay_check(counter : counter_t) : verdict_t;
var
  distance : 0..MAX_COUNTER;
  shift : 0..MAX_COUNTER;
begin

  -- ahead of the window
  if counter > window.hw then
    shift := counter - window.hw;
    for d := WINDOW-1 to 1 by -1 do
      if d >= shift then
        window.bitmap[d] := window.bitmap[d - shift];
      else
        window.bitmap[d] := false;
      end;
    end;
    window.bitmap[0] := true;
    window.hw := counter;
    return ACCEPT;
  end;

  -- inside or behind the window
  distance := window.hw - counter;
  if distance >= WINDOW then
    if TOO_OLD_AT_WINDOW | distance > WINDOW then
      return TOO_OLD;
    end;
    return ACCEPT;
  end;
  if window.bitmap[distance] then
    return DUPLICATE;
  end;
  window.bitmap[distance] := true;
  return ACCEPT;
end;


-- Room for the next TLP, whatever it turns out to be
function link_has_credit() : boolean;
begin
  if group_open then
    if ENFORCE_GROUP_BOUND & groups[group_count - 1].stored = GROUP_TLPS then
      return true;
    end;
    return tlp_count < BUFFER_TLPS;
  end;
  return tlp_count < BUFFER_TLPS & group_count < BUFFER_GROUPS;
end;


-- The buffer and the hash side are emptied and every stream is insecure again
procedure core_reset();
begin
  undefine groups;
  group_count := 0;
  tlp_count := 0;
  group_open := false;
  insecure := true;
  rekey_pending := false;
  undefine rekey_wait;
  undefine rekey_failed;
  hash_open := false;
  undefine tag_queue;
  tag_count := 0;
  stale := true;
  rekey_since_begin := false;
end;


-- Hash side receives a group start
procedure hash_group_open();
begin
  if hash_open then
    error "hash side: group start while a group is open";
  end;
  hash_open := true;
end;


-- Hash side receives a group end with its MAC
procedure hash_group_end(mac_good : boolean);
begin
  if !hash_open then
    error "hash side: group end without a group";
  end;
  hash_open := false;
  tag_queue[tag_count] := mac_good;
  tag_count := tag_count + 1;
end;


-- A group that is sure to be skipped keeps only its size
procedure forget_contents(g : group_index_t);
begin
  undefine groups[g].tlps;
  undefine groups[g].mac_good;
  undefine groups[g].forbidden;
  if groups[g].tag != TAG_WAIT then
    groups[g].tag := TAG_MISMATCH;
  end;
end;


-- Every group behind a failed head group began before it left, so no re-key can have come
-- between, and the next group to begin needs a re-key first
procedure mark_after_failure();
var
  seen : boolean;
begin
  seen := false;
  for j : group_index_t do
    if j >= 1 & j < group_count then
      seen := seen | groups[j].fresh;
      if !isundefined(groups[j].forbidden) then
        groups[j].forbidden := true;
      end;
    end;
  end;
  cover seen "re-key: a group behind a failed one began after a re-key";
  stale := true;
end;


-- Link sends one TLP. Sub-stream 1 has no window: its TLPs get any verdict,
-- which covers every window it could have, and its counter is only told
-- apart as the next one of its group (0) or another (1).
ruleset sub : sub_t; counter : counter_t; last : boolean; mac_good : boolean; any_accept : boolean do
  rule "link sends a TLP"
    (last | !mac_good)
    & (sub = 0 -> any_accept)
    & (sub = 1 -> (counter = 0 | group_open))
    & (sub = 1 -> counter <= 1)
    & (!draining | (group_open & last))
    & link_has_credit()
  ==>
  var
    accepted : boolean;
    follows : boolean;
    g : group_index_t;
  begin

    -- every TLP is checked against its own sub-stream
    if sub = 0 then
      accepted := replay_check(counter) = ACCEPT;
    else
      accepted := any_accept;
    end;

    -- group start
    if !group_open then
      g := group_count;
      groups[g].sub := sub;
      if sub = 0 then
        groups[g].next_counter := counter;
      end;
      groups[g].failure := NO_FAILURE;
      groups[g].tag := TAG_WAIT;
      groups[g].stored := 0;
      groups[g].fresh := rekey_since_begin;
      groups[g].forbidden := stale;
      rekey_since_begin := false;
      group_count := group_count + 1;
      group_open := true;
      hash_group_open();
    else
      g := group_count - 1;
    end;

    alias grp : groups[g] do

      -- group consistency
      if sub = 0 then
        follows := grp.sub = 0 & counter = grp.next_counter;
      else
        follows := grp.sub = 1 & counter = 0;
      end;
      if !follows & grp.failure = NO_FAILURE then
        grp.failure := INCONSISTENT;
      end;
      if grp.sub = 0 & grp.next_counter <= MAX_COUNTER then
        grp.next_counter := grp.next_counter + 1;
      end;

      -- store up to the group bound
      if grp.stored = GROUP_TLPS then
        grp.failure := BOUND;
      end;
      if grp.stored < GROUP_TLPS | !ENFORCE_GROUP_BOUND then
        if tlp_count = BUFFER_TLPS then
          error "port: TLP arrives with no room";
        end;
        grp.tlps[grp.stored].accepted := accepted;
        if accepted then
          grp.tlps[grp.stored].watched := sub = 0 & counter = watch_counter;
          grp.tlps[grp.stored].follows := follows;
        end;
        grp.stored := grp.stored + 1;
        tlp_count := tlp_count + 1;
      end;

      -- group end
      if last then
        undefine grp.sub;
        undefine grp.next_counter;
        grp.mac_good := mac_good;
        group_open := false;
        if END_FAILED_GROUPS | grp.failure = NO_FAILURE then
          hash_group_end(mac_good);
        else
          grp.tag := TAG_MISMATCH;
        end;
        if grp.failure = BOUND | (CHECK_CONSISTENCY & grp.failure = INCONSISTENT) then
          forget_contents(g);
        end;
      end;

    end;
  end;
end;


-- Hash side returns a tag
ruleset k : group_index_t do
  rule "tag returns"
    k < tag_count & (TAGS_IN_GROUP_ORDER -> k = 0)
  ==>
  var
    found : boolean;
    good : boolean;
  begin
    good := tag_queue[k];
    for i : group_index_t do
      if i >= k & i + 1 < tag_count then
        tag_queue[i] := tag_queue[i + 1];
      end;
    end;
    undefine tag_queue[tag_count - 1];
    tag_count := tag_count - 1;

    found := false;
    for j : group_index_t do
      if !found & j < group_count & (j + 1 < group_count | !group_open) then
        if groups[j].tag = TAG_WAIT then
          found := true;
          if groups[j].failure = BOUND | (CHECK_CONSISTENCY & groups[j].failure = INCONSISTENT) then
            groups[j].tag := TAG_MISMATCH;
          else
            groups[j].tag := good ? TAG_MATCH : TAG_MISMATCH;
            if !good then
              forget_contents(j);
            end;
          end;
        end;
      end;
    end;
    if !found then
      error "port: tag with no group waiting for it";
    end;
  end;
end;


-- Register port writes the stream configuration (a re-key)
rule "re-key write"
  !rekey_pending & !draining
==>
begin
  stale := false;
  rekey_since_begin := true;
  if DEFER_CLEAR & group_count > 0 then
    rekey_pending := true;
    rekey_wait := group_count;
    rekey_failed := false;
  else
    insecure := false;
  end;
end;


-- Head group leaves, released or skipped
rule "head group leaves"
  group_count > 0
  & (group_count > 1 | !group_open)
  & groups[0].tag != TAG_WAIT
==>
var
  pass : boolean;
begin
  alias head : groups[0] do

    pass := head.tag = TAG_MATCH
            & head.failure != BOUND
            & !(CHECK_CONSISTENCY & head.failure = INCONSISTENT)
            & !insecure;

    if pass then
      for i : tlp_index_t do
        if i < head.stored then
          if head.tlps[i].accepted then
            assert !(head.tlps[i].watched & watch_released) "replay: counter released twice";
            assert head.mac_good "tag: released TLP of a group whose MAC did not match";
            assert !head.forbidden "re-key: group released after a failure with no re-key between";
            assert head.tlps[i].follows "group consistency: released TLP does not follow its group's first TLP";
            cover head.tlps[i].watched "replay: the watched counter released";
            watch_released := watch_released | head.tlps[i].watched;
          end;
        end;
      end;
    else
      cover head.tag = TAG_MATCH & head.failure = NO_FAILURE "re-key: a good group skipped for the flag alone";
      insecure := true;
      mark_after_failure();
    end;

    tlp_count := tlp_count - head.stored;

  end;

  -- Deferred clear once every group begun before the write has left. A failure of any of
  -- them uses the re-key up, and the flag stays set.
  if rekey_pending then
    cover !pass "re-key: a group that a re-key waited for failed";
    rekey_failed := rekey_failed | !pass;
    rekey_wait := rekey_wait - 1;
    if rekey_wait = 0 then
      if !rekey_failed | CLEAR_AFTER_FAILURE then
        insecure := false;
      end;
      rekey_pending := false;
      undefine rekey_wait;
      undefine rekey_failed;
    end;
  end;

  for j : group_index_t do
    if j + 1 < group_count then
      groups[j] := groups[j + 1];
    end;
  end;
  undefine groups[group_count - 1];
  group_count := group_count - 1;
end;


-- Core reset, with the replay state memory keeping its contents
rule "core reset"
  !draining & (group_count > 0 | !insecure)
==>
begin
  core_reset();
end;


-- From here on the link only ends its open group and software stays quiet
rule "drain"
  !draining
==>
begin
  draining := true;
end;


-- Everything has left, so nothing is stuck
rule "drained"
  draining & group_count = 0
==>
begin
end;


-- Each start watches one counter of sub-stream 0, so together they watch all
ruleset watched : counter_t do
  startstate "after reset"
  begin
    window.hw := 0;
    for d : distance_t do
      window.bitmap[d] := false;
    end;
    core_reset();
    draining := false;
    watch_counter := watched;
    watch_released := false;
  end;
end;


invariant "deadlock: a pending re-key waits only for groups in the buffer"
  rekey_pending -> (rekey_wait > 0 & rekey_wait <= group_count);

invariant "messages: no tag or open hash group without a group in the buffer"
  group_count = 0 -> (tag_count = 0 & !hash_open);
