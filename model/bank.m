-- One slice's index banks and their arbiter, cycle by cycle.
--
-- Two ways, three pages whose tags share set 0, and a fourth page in set 1
-- that only ever comes as a fine lookup and never enters the index. It shares
-- the banks and the arbiter with set 0, which is what the write-back rule and
-- the per-set locks are about. Confidence saturates at 1, and every queue
-- holds one request. Every rule is one clock cycle with up to MAX_ARRIVALS
-- new requests in it.

const
  SETS: 2;
  PAGES: 3;                -- pages of set 0
  OTHER: PAGES;            -- the page of set 1
  CONF_MAX: 1;
  KINDS: 1;                -- feedback lowers only; 2 adds raising
  COARSE_DEPTH: 1;
  CLOSE_DEPTH: 1;
  FINE_DEPTH: 1;
  FEEDBACK_DEPTH: 1;
  QUEUE_MAX: 1;
  MAX_ARRIVALS: 2;
  DRAIN_LIMIT: 16;         -- cycles for every queue to empty once arrivals stop
  FAULT: 0;                -- 0 is the design; others are seeded faults

type
  set_t: 0..SETS-1;
  way_t: 0..1;
  page_t: 0..PAGES;
  conf_t: 0..CONF_MAX;
  kind_t: enum { COARSE, CLOSE, FINE, FEEDBACK };
  feedback_t: enum { LOWER, RAISE };     -- useless; useful or late

  entry_t: record
    valid: boolean;
    tag: page_t;
    conf: conf_t;
    used: boolean;
  end;

  set_words_t: array [way_t] of entry_t;

  request_t: record
    page: page_t;
    feedback: feedback_t;
  end;

  stage_t: record
    kind: kind_t;
    page: page_t;
    hit: boolean;
    way: way_t;
    words: set_words_t;     -- words an update writes back
  end;

  queue_t: record
    items: array [0..QUEUE_MAX-1] of request_t;
    count: 0..QUEUE_MAX;
  end;

  input_t: 0..PAGES;               -- PAGES means no request
  fine_input_t: 0..PAGES+1;        -- OTHER is set 1, PAGES + 1 no request
  feedback_input_t: 0..KINDS*PAGES;    -- KINDS * PAGES means no request

var
  index: array [set_t] of set_words_t;
  record_page: array [set_t] of array [way_t] of page_t;   -- ghost: page whose close wrote the record
  reference: array [set_t] of set_words_t;                  -- ghost: updates applied at once, in start order

  queues: array [kind_t] of queue_t;

  stage1: stage_t;          -- started last cycle
  stage2: stage_t;          -- started two cycles ago

  initialized: boolean;
  sweep_set: set_t;
  drain: 0..DRAIN_LIMIT;    -- cycles since arrivals stopped, undefined while they run

-- FUNCTIONS

function set_of(p: page_t): set_t;
begin
  if p = OTHER then
    return 1;
  end;
  return 0;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  e.tag := 0;
  e.conf := 0;
  e.used := false;
end;

function is_update(k: kind_t): boolean;
begin
  return k = CLOSE | k = FEEDBACK;
end;

function locked(s: set_t): boolean;
begin
  return (!isundefined(stage1.kind) & is_update(stage1.kind) & set_of(stage1.page) = s)
       | (!isundefined(stage2.kind) & is_update(stage2.kind) & set_of(stage2.page) = s);
end;

function update_blocked(s: set_t): boolean;
begin
  if FAULT = 2 then
    return false;
  end;
  return locked(s);
end;

function hit_way_found(words: set_words_t; p: page_t): boolean;
begin
  return exists w: way_t do words[w].valid & words[w].tag = p end;
end;

function hit_way(words: set_words_t; p: page_t): way_t;
begin
  for w: way_t do
    if words[w].valid & words[w].tag = p then
      return w;
    end;
  end;
  error "no hit way";
end;

-- close update way choice: own tag, else an invalid way, else not recently used
function close_way(words: set_words_t; p: page_t): way_t;
begin
  if FAULT != 5 & hit_way_found(words, p) then
    return hit_way(words, p);
  end;
  for w: way_t do
    if !words[w].valid then
      return w;
    end;
  end;
  if !words[0].used & words[1].used then
    return 0;
  end;
  if words[0].used & !words[1].used then
    return 1;
  end;
  if FAULT = 5 then
    return 0;
  end;
  error "full set without exactly one recently used way";
end;

procedure apply_close(var words: set_words_t; p: page_t; w: way_t);
var
  kept: boolean;
  conf: conf_t;
begin
  kept := words[w].valid & words[w].tag = p;
  if kept then
    conf := words[w].conf;
  else
    conf := 1;
  end;
  words[w].valid := true;
  words[w].tag := p;
  words[w].conf := conf;
  words[w].used := true;
  words[1 - w].used := false;
end;

procedure apply_feedback(var words: set_words_t; w: way_t; f: feedback_t);
begin
  if f = RAISE then
    if words[w].conf < CONF_MAX then
      words[w].conf := words[w].conf + 1;
    end;
  else
    if words[w].conf > 0 then
      words[w].conf := words[w].conf - 1;
    end;
  end;
end;

function writes_banks(st: stage_t): boolean;
begin
  if isundefined(st.kind) then
    return false;
  end;
  return st.kind = CLOSE | (st.kind = FEEDBACK & st.hit);
end;

procedure clear_stage(var st: stage_t);
begin
  undefine st;
end;

function depth(k: kind_t): 0..QUEUE_MAX;
begin
  switch k
  case COARSE: return COARSE_DEPTH;
  case CLOSE: return CLOSE_DEPTH;
  case FINE: return FINE_DEPTH;
  case FEEDBACK: return FEEDBACK_DEPTH;
  end;
end;

procedure pop(k: kind_t);
var i: 0..QUEUE_MAX;
begin
  i := 0;
  while i + 1 < queues[k].count do
    queues[k].items[i] := queues[k].items[i + 1];
    i := i + 1;
  end;
  undefine queues[k].items[queues[k].count - 1];
  queues[k].count := queues[k].count - 1;
end;

-- a full queue pushes out its oldest entry
procedure push(k: kind_t; r: request_t);
begin
  if queues[k].count = depth(k) then
    pop(k);
  end;
  queues[k].items[queues[k].count] := r;
  queues[k].count := queues[k].count + 1;
end;

function head_ready(k: kind_t): boolean;
begin
  if queues[k].count = 0 then
    return false;
  end;
  if is_update(k) then
    return !update_blocked(set_of(queues[k].items[0].page));
  end;
  return true;
end;

-- START

ruleset g0: 0..PAGES; g1: 0..PAGES do
  startstate "index left over from before reset"
  begin
    for s: set_t do
      clear_entry(index[s][0]);
      clear_entry(index[s][1]);
      clear_entry(reference[s][0]);
      clear_entry(reference[s][1]);
      undefine record_page[s];
    end;

    -- Leftover words in set 0, duplicates among them. The sweep must clear
    -- them before anything reads the banks.
    if g0 < PAGES then
      index[0][0].valid := true;
      index[0][0].tag := g0;
      index[0][0].conf := 1;
    end;
    if g1 < PAGES then
      index[0][1].valid := true;
      index[0][1].tag := g1;
      index[0][1].conf := 1;
    end;

    for k: kind_t do
      queues[k].count := 0;
      undefine queues[k].items;
    end;
    clear_stage(stage1);
    clear_stage(stage2);

    undefine drain;
    initialized := FAULT = 4;
    if FAULT = 4 then
      undefine sweep_set;
    else
      sweep_set := 0;
    end;
  end;
end;

-- SWEEP

rule "sweep one set"
  !initialized
==>
begin
  clear_entry(index[sweep_set][0]);
  clear_entry(index[sweep_set][1]);
  if sweep_set = SETS - 1 then
    initialized := true;
    undefine sweep_set;
  else
    sweep_set := sweep_set + 1;
  end;
end;

-- DRAIN

-- From any state, with no further arrivals, everything must drain within
-- DRAIN_LIMIT cycles. This stands for freedom from deadlock and from
-- starvation beyond the fixed priority.
rule "arrivals stop"
  initialized & isundefined(drain)
  & !((forall k: kind_t do queues[k].count = 0 end)
      & isundefined(stage1.kind) & isundefined(stage2.kind))
==>
begin
  drain := 0;
end;

-- CYCLE

ruleset coarse_in: input_t; close_in: input_t; fine_in: fine_input_t; feedback_in: feedback_input_t do
  rule "cycle"
    initialized
    & (coarse_in < PAGES ? 1 : 0) + (close_in < PAGES ? 1 : 0) + (fine_in <= OTHER ? 1 : 0)
      + (feedback_in < KINDS * PAGES ? 1 : 0) <= MAX_ARRIVALS
    & (!isundefined(drain) -> (coarse_in = PAGES & close_in = PAGES & fine_in = PAGES + 1
                               & feedback_in = KINDS * PAGES))
  ==>
  var
    write_slot: boolean;
    started: boolean;
    bypass: boolean;
    op: stage_t;
    s: set_t;
    words: set_words_t;
    request: request_t;
    change: feedback_t;
  begin

    -- A: one start a cycle, none in a write-back cycle. The locks of the
    -- requests in A+1 and A+2 still hold.
    write_slot := writes_banks(stage2);
    started := false;
    bypass := false;
    undefine op;
    if !write_slot | FAULT = 3 then
      if queues[COARSE].count > 0 then
        if head_ready(COARSE) then
          op.kind := COARSE;
          started := true;
        end;
      elsif coarse_in < PAGES then
        op.kind := COARSE;
        op.page := coarse_in;
        started := true;
        bypass := true;
      end;

      if !started & head_ready(CLOSE) then
        op.kind := CLOSE;
        started := true;
      end;

      if !started then
        if queues[FINE].count > 0 then
          if head_ready(FINE) then
            op.kind := FINE;
            started := true;
          end;
        elsif fine_in <= OTHER then
          op.kind := FINE;
          op.page := fine_in;
          started := true;
          bypass := true;
        end;
      end;

      if !started & head_ready(FEEDBACK) then
        op.kind := FEEDBACK;
        started := true;
      end;
    end;

    -- Nothing starts only in a write-back cycle or with every waiting head
    -- on a locked set.
    if !started & !write_slot then
      if exists k: kind_t do head_ready(k) end then
        error "banks idle with a request that could start";
      end;
    end;

    -- A+2: write back, or read the hit way's record
    if !isundefined(stage2.kind) then
      s := set_of(stage2.page);
      switch stage2.kind
      case CLOSE:
        index[s] := stage2.words;
        record_page[s][stage2.way] := stage2.page;
        if index[s] != reference[s] then
          error "close update lost or out of order";
        end;
      case FEEDBACK:
        if stage2.hit then
          index[s][stage2.way] := stage2.words[stage2.way];
          if index[s] != reference[s] then
            error "feedback update lost or out of order";
          end;
        end;
      -- An update that started one cycle before the lookup has written by
      -- now. The record is loaded only if the way still holds the lookup's tag.
      case COARSE, FINE:
        if stage2.hit then
          if FAULT = 1 | (index[s][stage2.way].valid & index[s][stage2.way].tag = stage2.page) then
            if record_page[s][stage2.way] != stage2.page then
              error "lookup read another page's record";
            end;
          end;
        end;
      end;
    end;

    -- A: read both ways and take the decisions of A+1 from them
    if started then
      if write_slot then
        error "index banks read and written in one cycle";
      end;

      if !bypass then
        request := queues[op.kind].items[0];
        op.page := request.page;
        pop(op.kind);
      end;

      s := set_of(op.page);
      words := index[s];

      switch op.kind
      case COARSE, FINE:
        op.hit := hit_way_found(words, op.page);
        if op.hit then
          op.way := hit_way(words, op.page);
        end;

      case CLOSE:
        op.way := close_way(words, op.page);
        op.hit := true;
        apply_close(words, op.page, op.way);
        op.words := words;
        apply_close(reference[s], op.page, close_way(reference[s], op.page));

      case FEEDBACK:
        change := request.feedback;
        op.hit := hit_way_found(words, op.page);
        if op.hit then
          op.way := hit_way(words, op.page);
          apply_feedback(words, op.way, change);
          op.words := words;
        end;
        if hit_way_found(reference[s], op.page) then
          apply_feedback(reference[s], hit_way(reference[s], op.page), change);
        end;
      end;
    end;

    stage2 := stage1;
    if started then
      stage1 := op;
    else
      clear_stage(stage1);
    end;

    -- arrivals join their queues after the head has left
    if coarse_in < PAGES & !(bypass & op.kind = COARSE) then
      undefine request;
      request.page := coarse_in;
      push(COARSE, request);
    end;
    if close_in < PAGES then
      undefine request;
      request.page := close_in;
      push(CLOSE, request);
    end;
    if fine_in <= OTHER & !(bypass & op.kind = FINE) then
      undefine request;
      request.page := fine_in;
      push(FINE, request);
    end;
    if feedback_in < KINDS * PAGES then
      undefine request;
      request.page := feedback_in / KINDS;
      if feedback_in % KINDS = 0 then
        request.feedback := LOWER;
      else
        request.feedback := RAISE;
      end;
      push(FEEDBACK, request);
    end;

    if !isundefined(drain) then
      if (forall k: kind_t do queues[k].count = 0 end)
         & isundefined(stage1.kind) & isundefined(stage2.kind) then
        undefine drain;
      elsif drain = DRAIN_LIMIT then
        error "queues did not drain";
      else
        drain := drain + 1;
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "a set holds one tag twice"
  initialized ->
    forall s: set_t do
      !(index[s][0].valid & index[s][1].valid & index[s][0].tag = index[s][1].tag)
    end;

invariant "both ways recently used"
  initialized -> forall s: set_t do !(index[s][0].used & index[s][1].used) end;
