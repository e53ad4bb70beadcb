-- Replay check pipeline around the single-port state memory, cycle by cycle

const
  -- sizes
  INDICES : 2;
  WRITE_DELAY : 3;              -- cycles from the read at the counter beat to the write-back
  VERSIONS : 4;                 -- state values, counted modulo
  VERDICT_STAGE : 2;
  BIST_CYCLES : 2;
  DRAIN_LIMIT : WRITE_DELAY + BIST_CYCLES + 3;  -- idle cycles in which every access must finish
  SHORT_TLPS : true;            -- the link may send malformed TLPs of two and three beats

  -- choice: true lets a write-back that meets a read wait one cycle instead of being dropped
  WRITE_WAITS : false;

  -- switches, design value first
  FORWARD : true;               -- false: the read data is used as it is
  FORWARD_NEWEST : true;        -- false: the oldest matching update is forwarded
  READ_WINS : true;             -- false: a counter beat and a write-back may meet on the port
  BIST_WAITS_FOR_DRAIN : true;  -- false: BIST starts in the cycle after bist_mode
  UNCHECKED_IN_PIPE : true;     -- false: a TLP that is not checked reports its verdict at once
  REGISTER_ERROR_IN_BIST : true; -- false: register accesses wait in BIST mode, and BIST waits for them

type
  index_t : 0..INDICES-1;
  value_t : 0..VERSIONS-1;
  stage_t : 1..WRITE_DELAY;
  beats_t : 0..4;
  kind_t : enum { CHECKED, UNCHECKED };
  link_t : enum { IDLE, BEAT, HEADER, HEADER_SUB3 };
  request_t : enum { NO_REQUEST, READ_REQUEST, WRITE_REQUEST, CONFIG_WRITE };
  bist_t : enum { BIST_OFF, BIST_DRAIN, BIST_RUN, BIST_DONE };

  -- value: read data in stage 1, the updated state from stage 2 on
  -- accepted and long serve only a dropped write-back, so the waiting scheme keeps neither
  entry_t : record
    valid : boolean;
    kind : kind_t;
    index : index_t;
    value : value_t;
    accepted : boolean;
    dropped : boolean;
    long : boolean;
    reported : boolean;
  end;

var
  -- state memory, configuration memory and the pipeline
  memory : array [index_t] of value_t;
  enabled : boolean;
  stages : array [stage_t] of entry_t;
  held : entry_t;

  -- link: beats of the current TLP so far, its kind and index
  beats : beats_t;
  tlp_kind : kind_t;
  tlp_index : index_t;

  -- register port request, waiting for a free cycle
  request : request_t;
  request_index : index_t;
  request_value : value_t;
  request_enable : boolean;

  -- BIST
  bist : bist_t;
  bist_count : 0..BIST_CYCLES;

  -- checking only: state after every earlier TLP, and indices left open by a register write
  reference : array [index_t] of value_t;
  unknown : array [index_t] of boolean;
  draining : boolean;
  drain_cycles : 0..DRAIN_LIMIT;


function in_flight(i : index_t) : boolean;
begin
  for k : stage_t do
    if stages[k].valid & stages[k].kind = CHECKED then
      if stages[k].index = i & !stages[k].dropped then
        return true;
      end;
    end;
  end;
  return held.valid & held.index = i;
end;


function pipeline_empty() : boolean;
begin
  for k : stage_t do
    if stages[k].valid then
      return false;
    end;
  end;
  return !held.valid;
end;


function quiet() : boolean;
begin
  return pipeline_empty() & request = NO_REQUEST & (bist = BIST_OFF | bist = BIST_DONE);
end;


-- A verdict leaves; every older TLP must have reported already
procedure report(k : stage_t; var reported_now : boolean);
begin
  assert !reported_now "order: two verdicts in one cycle";
  for older : stage_t do
    if older > k & stages[older].valid then
      assert stages[older].reported "order: verdict ahead of an older TLP's";
    end;
  end;
  stages[k].reported := true;
  reported_now := true;
end;


procedure empty_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;


procedure core_reset();
begin
  for k : stage_t do
    empty_entry(stages[k]);
  end;
  empty_entry(held);
  beats := 0;
  undefine tlp_kind;
  undefine tlp_index;
  request := NO_REQUEST;
  undefine request_index;
  undefine request_value;
  undefine request_enable;
  bist := BIST_OFF;
  undefine bist_count;
  for i : index_t do
    reference[i] := memory[i];
    unknown[i] := false;
  end;
end;


-- One clock cycle with the link's beat and the verdict of the TLP at stage 1
ruleset link : link_t; header_index : index_t; reject : boolean do
  rule "cycle"
    (link = BEAT -> (beats >= 1 & beats < 4))
    & (link != HEADER | bist = BIST_OFF)
    & (link != HEADER_SUB3 | (bist = BIST_OFF & header_index = 0))
    & (link = HEADER | header_index = 0)
    & (SHORT_TLPS | link = BEAT | link = IDLE | beats = 0 | beats = 4)
    & (!draining | link = IDLE)
    & (reject -> (stages[1].valid & stages[1].kind = CHECKED))
  ==>
  var
    value : value_t;
    found : boolean;
    read_now : boolean;
    write_now : boolean;
    held_write : boolean;
    waits : boolean;
    dropped_now : boolean;
    leaving : entry_t;
    register_now : boolean;
    config_read_now : boolean;
    config_write_now : boolean;
    bist_now : boolean;
    reported_now : boolean;
    accesses : 0..5;
  begin
    reported_now := false;

    -- stage 1: forwarding from the newest in-flight update, then the check
    alias e : stages[1] do
      if e.valid & e.kind = CHECKED then
        value := e.value;
        found := false;
        if FORWARD then
          for k : stage_t do
            if (!found | !FORWARD_NEWEST) & k >= 2 & stages[k].valid & stages[k].kind = CHECKED then
              if stages[k].index = e.index & !stages[k].dropped then
                cover stages[k].value != e.value "data: forwarding replaced the read data";
                value := stages[k].value;
                found := true;
              end;
            end;
          end;
          if (!found | !FORWARD_NEWEST) & held.valid then
            if held.index = e.index then
              value := held.value;
              found := true;
            end;
          end;
        end;
        if !unknown[e.index] then
          assert value = reference[e.index] "data: a TLP read a state other than the one left by the TLPs before it";
        end;
        if !WRITE_WAITS then
          e.accepted := !reject;
        end;
        if !reject then
          value := (value + 1) % VERSIONS;
        end;
        e.value := value;
        if !unknown[e.index] then
          reference[e.index] := value;
        end;
      end;
    end;

    -- verdicts
    if stages[VERDICT_STAGE].valid & !stages[VERDICT_STAGE].reported then
      report(VERDICT_STAGE, reported_now);
    end;

    -- port requests of this cycle
    read_now := link = BEAT & beats = 1 & tlp_kind = CHECKED;
    held_write := held.valid;
    write_now := false;
    waits := false;
    dropped_now := false;
    alias w : stages[WRITE_DELAY] do
      if w.valid & w.kind = CHECKED & !w.dropped then
        write_now := true;
        if (read_now | held_write) & WRITE_WAITS then
          assert !held_write "ownership: two write-backs due in one cycle";
          waits := true;
          write_now := false;
        elsif read_now & READ_WINS then
          -- only a TLP of fewer than four beats may lose its write-back
          assert !w.long "ownership: a complete TLP lost its write-back to a read";
          w.dropped := true;
          dropped_now := true;
          write_now := false;
          if !unknown[w.index] then
            assert reference[w.index] = w.value "data: a dropped update was already used by a later TLP";
            if w.accepted then
              reference[w.index] := (reference[w.index] + VERSIONS - 1) % VERSIONS;
            end;
          end;
        end;
      end;
    end;
    cover waits | (read_now & dropped_now) "ownership: a write-back met a counter beat's read";
    bist_now := bist = BIST_RUN;
    register_now := (request = READ_REQUEST | request = WRITE_REQUEST)
                    & bist = BIST_OFF & !read_now & !write_now & !held_write & !bist_now;

    accesses := 0;
    if read_now then accesses := accesses + 1; end;
    if write_now then accesses := accesses + 1; end;
    if held_write then accesses := accesses + 1; end;
    if register_now then accesses := accesses + 1; end;
    if bist_now then accesses := accesses + 1; end;
    assert accesses <= 1 "ownership: two accesses to the state memory in one cycle";

    -- configuration memory: read at every header beat, written in a free cycle
    config_read_now := link = HEADER | link = HEADER_SUB3;
    config_write_now := request = CONFIG_WRITE & bist = BIST_OFF & !config_read_now & !bist_now;
    accesses := 0;
    if config_read_now then accesses := accesses + 1; end;
    if config_write_now then accesses := accesses + 1; end;
    if bist_now then accesses := accesses + 1; end;
    assert accesses <= 1 "ownership: two accesses to the configuration memory in one cycle";

    -- write-back
    if write_now then
      memory[stages[WRITE_DELAY].index] := stages[WRITE_DELAY].value;
    end;
    if held_write then
      memory[held.index] := held.value;
    end;

    -- register access in a free cycle
    if register_now then
      if request = READ_REQUEST then
        if !unknown[request_index] & !in_flight(request_index) then
          assert memory[request_index] = reference[request_index] "data: a register read returned a stale state";
        end;
      else
        memory[request_index] := request_value;
        if in_flight(request_index) then
          cover !enabled "software rule: a state write to a disabled stream meets a TLP in flight";
          unknown[request_index] := true;
        else
          reference[request_index] := request_value;
        end;
      end;
      request := NO_REQUEST;
      undefine request_index;
      undefine request_value;
    end;

    if config_write_now then
      enabled := request_enable;
      request := NO_REQUEST;
      undefine request_enable;
    end;

    -- register accesses in BIST mode complete with an error
    if request != NO_REQUEST & bist != BIST_OFF & REGISTER_ERROR_IN_BIST then
      request := NO_REQUEST;
      undefine request_index;
      undefine request_value;
      undefine request_enable;
    end;

    -- BIST owns the port; a passing March C- leaves zeros
    if bist_now then
      memory[bist_count % INDICES] := 0;
      bist_count := bist_count + 1;
      if bist_count = BIST_CYCLES then
        bist := BIST_DONE;
        undefine bist_count;
      end;
    end;

    -- every entry must have reported before it leaves
    if stages[WRITE_DELAY].valid then
      assert stages[WRITE_DELAY].reported "order: a TLP left the pipeline without a verdict";
    end;

    -- advance the pipeline
    leaving := stages[WRITE_DELAY];
    for k := WRITE_DELAY to 2 by -1 do
      stages[k] := stages[k - 1];
    end;
    empty_entry(stages[1]);
    if held_write then
      empty_entry(held);
    end;
    if waits then
      held := leaving;
    end;
    if link = BEAT & beats = 1 then
      stages[1].valid := true;
      stages[1].kind := tlp_kind;
      stages[1].dropped := false;
      stages[1].reported := false;
      if !WRITE_WAITS then
        stages[1].long := false;
      end;
      if tlp_kind = CHECKED then
        stages[1].index := tlp_index;
        stages[1].value := memory[tlp_index];
      else
        if !UNCHECKED_IN_PIPE then
          report(1, reported_now);
        end;
      end;
    end;

    -- link framing
    switch link
    case IDLE:
    case BEAT:
      beats := beats + 1;
      if beats = 4 & !WRITE_WAITS then
        -- the newest entry is the current TLP's
        found := false;
        for k : stage_t do
          if !found & stages[k].valid then
            stages[k].long := true;
            found := true;
          end;
        end;
      end;
    case HEADER:
      beats := 1;
      tlp_kind := CHECKED;
      tlp_index := header_index;
    case HEADER_SUB3:
      beats := 1;
      tlp_kind := UNCHECKED;
      undefine tlp_index;
    end;

    -- an index left open by a register write is known again once nothing is in flight
    for i : index_t do
      if unknown[i] & !in_flight(i) then
        unknown[i] := false;
        reference[i] := memory[i];
      end;
    end;

    -- BIST starts once the port is drained
    if bist = BIST_DRAIN then
      if !BIST_WAITS_FOR_DRAIN | (pipeline_empty() & request = NO_REQUEST) then
        bist := BIST_RUN;
        bist_count := 0;
      end;
    end;

    if draining & drain_cycles < DRAIN_LIMIT then
      drain_cycles := drain_cycles + 1;
    end;
  end;
end;


-- Register port request arrives from the register clock domain
ruleset i : index_t; v : value_t; write : boolean do
  rule "register request"
    request = NO_REQUEST & !draining & (!write -> v = 0)
  ==>
  begin
    request := write ? WRITE_REQUEST : READ_REQUEST;
    request_index := i;
    if write then
      request_value := v;
    end;
  end;
end;

ruleset enable : boolean do
  rule "register configuration write"
    request = NO_REQUEST & !draining
  ==>
  begin
    request := CONFIG_WRITE;
    request_enable := enable;
  end;
end;


-- BIST request through the TAP; the port drops rx_active and discards the TLP in progress
rule "BIST request"
  bist = BIST_OFF & !draining
==>
begin
  cover !pipeline_empty() "ownership: BIST requested with updates in flight";
  bist := BIST_DRAIN;
  beats := 0;
  undefine tlp_kind;
  undefine tlp_index;
end;


-- Core reset, also the only way out of BIST
rule "core reset"
  !draining
==>
begin
  core_reset();
end;


-- From here on the link is idle and nothing new is asked
rule "drain"
  !draining
==>
begin
  draining := true;
  drain_cycles := 0;
end;


startstate "after reset and initialisation"
begin
  for i : index_t do
    memory[i] := 0;
  end;
  enabled := true;
  core_reset();
  draining := false;
  undefine drain_cycles;
end;


invariant "deadlock: every access and BIST finish within the drain limit"
  (draining & drain_cycles = DRAIN_LIMIT) -> quiet();
