-- Slices and history sequencer, one message at a time.
--
-- Sizes are cut down to the smallest at which requests collide: two slices
-- with one page-table entry each, three pages (0 and 2 homed on slice 0, 1 on
-- slice 1), a ring of four slots with the lap bit at position bit 2, a
-- reservation count modulo two laps and one walker with a budget of two. The
-- forced-close age keeps one position of margin below the ring size. The design
-- keeps 2,048 below 4,096, which covers the worst wait of a pile of forced
-- closes on the close path.

const
  SLICES: 2;
  PAGES: 3;
  RING: 4;
  SPAN: 8;                 -- count modulo, two laps
  FORCE_AGE: 3;
  WALKERS: 1;
  BUDGET: 2;
  CLOSE_DEPTH: 2;
  WALK_LAG: 4;             -- a walker may fall RING behind, where it stops
  FAULT: 0;                -- 0 is the design; others are seeded faults

type
  slice_t: 0..SLICES-1;
  page_t: 0..PAGES-1;
  pos_t: 0..SPAN-1;
  slot_t: 0..RING-1;
  lap_t: 0..1;
  walker_t: 0..WALKERS-1;
  depth_t: 0..CLOSE_DEPTH;
  sent_t: 0..BUDGET;

  word_t: record
    page: page_t;
    lap: lap_t;
    owed: boolean;         -- ghost: newest position in the slot not yet written
  end;

  entry_state_t: enum { FREE, OPENING, OPEN };

  entry_t: record
    state: entry_state_t;
    page: page_t;
    pos: pos_t;
  end;

  close_t: record
    page: page_t;
    pos: pos_t;
  end;

  trigger_t: record
    page: page_t;
    slot: slot_t;
  end;

  slice_state_t: record
    entry: entry_t;
    closes: array [0..CLOSE_DEPTH-1] of close_t;
    close_count: depth_t;
    trigger: trigger_t;                  -- slice trigger flop
    index: array [page_t] of slot_t;     -- index entry position per page
    position: pos_t;                     -- pos_ link
    fine: page_t;                        -- fine lookup flop in the sequencer
  end;

  walker_state_t: enum { IDLE, WALK, SEND };

  walker_rec_t: record
    state: walker_state_t;
    pos: pos_t;              -- next position to read
    page: page_t;            -- page waiting for its fine flop
    sent: sent_t;
  end;

var
  count: pos_t;              -- reservation count C
  reached: boolean;          -- C has reached 2 * RING once
  ring: array [slot_t] of word_t;
  slices: array [slice_t] of slice_state_t;
  open_order: array [0..SLICES-1] of slice_t;   -- opens in the order made
  open_count: 0..SLICES;
  walkers: array [walker_t] of walker_rec_t;

-- FUNCTIONS

function home(p: page_t): slice_t;
begin
  return p % SLICES;
end;

function age(q: pos_t): pos_t;
begin
  return (count + SPAN - q) % SPAN;
end;

function lap_of(q: pos_t): lap_t;
begin
  return (q / RING) % 2;
end;

function current(q: pos_t): boolean;
begin
  if FAULT = 2 then
    return true;
  end;
  return ring[q % RING].lap = lap_of(q);
end;

procedure push_close(s: slice_t; p: page_t; q: pos_t);
begin
  if slices[s].close_count = CLOSE_DEPTH then
    error "close buffer overflow";
  end;
  slices[s].closes[slices[s].close_count].page := p;
  slices[s].closes[slices[s].close_count].pos := q;
  slices[s].close_count := slices[s].close_count + 1;

  -- The index update is taken as written at once, ahead of the ring word,
  -- the order in which a trigger can meet a word not yet written.
  slices[s].index[p] := q % RING;
end;

procedure close_entry(s: slice_t);
begin
  push_close(s, slices[s].entry.page, slices[s].entry.pos);
  slices[s].entry.state := FREE;
  undefine slices[s].entry.page;
  undefine slices[s].entry.pos;
end;

-- Timing the message model cannot see. Every close reaches the ring before
-- its position is RING behind the count, and a walker is never held for more
-- than WALK_LAG reservations. The forced-close margin and the close path's
-- latency must keep the first true in the design.
function timely_after_open(): boolean;
begin
  for s: slice_t do
    if FAULT != 3 then
      if slices[s].entry.state = OPEN & age(slices[s].entry.pos) + 1 >= RING then
        return false;
      end;
      if !isundefined(slices[s].position) & age(slices[s].position) + 1 >= RING then
        return false;
      end;
      for i: 0..CLOSE_DEPTH-1 do
        if i < slices[s].close_count & age(slices[s].closes[i].pos) + 1 >= RING then
          return false;
        end;
      end;
    end;
  end;
  for w: walker_t do
    if walkers[w].state != IDLE & age(walkers[w].pos) + 1 > WALK_LAG then
      return false;
    end;
  end;
  return true;
end;

-- Opens reach the sequencer in the order they were made, one a cycle, when
-- every slice has the same latency to it. The seeded fault takes them in
-- slice order instead, as a longer path to one slice would.
function next_open(): slice_t;
begin
  if FAULT = 4 then
    for s: slice_t do
      for i: 0..SLICES-1 do
        if i < open_count & open_order[i] = s then
          return s;
        end;
      end;
    end;
  end;
  return open_order[0];
end;

-- START

startstate
begin
  count := RING;
  reached := false;
  for i: slot_t do
    ring[i].page := 0;
    ring[i].lap := 0;
    ring[i].owed := false;
  end;
  for s: slice_t do
    slices[s].entry.state := FREE;
    undefine slices[s].entry.page;
    undefine slices[s].entry.pos;
    undefine slices[s].closes;
    slices[s].close_count := 0;
    undefine slices[s].trigger;
    undefine slices[s].index;
    undefine slices[s].position;
    undefine slices[s].fine;
  end;
  undefine open_order;
  open_count := 0;
  for w: walker_t do
    walkers[w].state := IDLE;
    undefine walkers[w].pos;
    undefine walkers[w].page;
    undefine walkers[w].sent;
  end;
end;

-- SEEDED FAULT: RING LEFT UNCLEARED

ruleset i: slot_t; p: page_t; l: lap_t do
  rule "ring word left over from before reset"
    FAULT = 5 & count = RING & open_count = 0 & slices[0].entry.state = FREE
      & slices[1].entry.state = FREE & ring[i].page = 0 & ring[i].lap = 0
      & (p != 0 | l != 0)
  ==>
  begin
    ring[i].page := p;
    ring[i].lap := l;
  end;
end;

-- PAGE TABLE

-- A training observation to a page that is not open. One entry a slice, so
-- every open of a new page evicts. An entry still waiting for its position is
-- never evicted, which twelve entries and one observation a cycle give.
ruleset p: page_t do
  rule "observation opens page"
    slices[home(p)].entry.state != OPENING
    & !(slices[home(p)].entry.state = OPEN & slices[home(p)].entry.page = p)
    & slices[home(p)].close_count < CLOSE_DEPTH
  ==>
  var s: slice_t;
  begin
    s := home(p);

    if slices[s].entry.state = OPEN then
      close_entry(s);
    end;

    slices[s].entry.state := OPENING;
    slices[s].entry.page := p;
    open_order[open_count] := s;
    open_count := open_count + 1;

    -- coarse lookup on a miss, newest trigger wins
    if !isundefined(slices[s].index[p]) then
      slices[s].trigger.page := p;
      slices[s].trigger.slot := slices[s].index[p];
    end;
  end;
end;

ruleset s: slice_t do
  rule "position arrives"
    !isundefined(slices[s].position)
  ==>
  begin
    if slices[s].entry.state != OPENING then
      error "position for an entry that is not opening";
    end;
    slices[s].entry.state := OPEN;
    slices[s].entry.pos := slices[s].position;
    undefine slices[s].position;
  end;

  -- one place in the close buffer is kept for an eviction
  rule "forced close"
    FAULT != 6
    & slices[s].entry.state = OPEN & age(slices[s].entry.pos) >= FORCE_AGE
    & slices[s].close_count < CLOSE_DEPTH - 1
  ==>
  begin
    close_entry(s);
  end;

  rule "fine lookup taken"
    !isundefined(slices[s].fine)
  ==>
  begin
    if home(slices[s].fine) != s then
      error "fine lookup at the wrong slice";
    end;
    undefine slices[s].fine;
  end;
end;

-- SEQUENCER

ruleset s: slice_t do
  rule "open reserves a position"
    open_count > 0 & s = next_open() & timely_after_open()
  ==>
  begin
    if open_order[0] != s then
      error "positions out of open order";
    end;
    for i: 0..SLICES-2 do
      if i + 1 < open_count then
        open_order[i] := open_order[i + 1];
      end;
    end;
    undefine open_order[open_count - 1];
    open_count := open_count - 1;

    if !isundefined(slices[s].position) then
      error "position link overrun";
    end;
    slices[s].position := count;
    ring[count % RING].owed := true;
    count := (count + 1) % SPAN;
    if count = 0 then
      reached := true;
    end;
  end;

  rule "close written to the ring"
    slices[s].close_count > 0
  ==>
  var p: page_t;
    q: pos_t;
  begin
    p := slices[s].closes[0].page;
    q := slices[s].closes[0].pos;
    for i: 0..CLOSE_DEPTH-2 do
      if i + 1 < slices[s].close_count then
        slices[s].closes[i] := slices[s].closes[i + 1];
      end;
    end;
    undefine slices[s].closes[slices[s].close_count - 1];
    slices[s].close_count := slices[s].close_count - 1;

    if age(q) = 0 then
      error "close of a position not yet reserved";
    end;
    if age(q) < RING then
      if !ring[q % RING].owed then
        error "ring word written twice";
      end;
      ring[q % RING].page := p;
      ring[q % RING].lap := lap_of(q);
      ring[q % RING].owed := false;
    elsif FAULT != 3 then
      error "close skipped at the ring";
    end;
  end;

  rule "trigger taken"
    !isundefined(slices[s].trigger.page)
  ==>
  var t: trigger_t;
    w: walker_t;
    found: boolean;
    p: pos_t;
  begin
    t := slices[s].trigger;
    undefine slices[s].trigger;

    found := false;
    for i: walker_t do
      if !found & walkers[i].state = IDLE then
        found := true;
        w := i;
      end;
    end;

    if found then
      -- position rebuild
      p := (count / RING) * RING + t.slot;
      if p >= count then
        p := (p + SPAN - RING) % SPAN;
      end;

      -- trigger check
      if (reached | p >= RING) & current(p) & ring[p % RING].page = t.page then
        if ring[p % RING].owed then
          error "trigger checked against a word not written for its position";
        end;
        walkers[w].state := WALK;
        walkers[w].pos := (p + 1) % SPAN;
        walkers[w].sent := 0;
      end;
    end;
  end;
end;

-- WALKERS

ruleset w: walker_t do
  rule "walker reads a position"
    walkers[w].state = WALK
  ==>
  var q: pos_t;
  begin
    q := walkers[w].pos;
    if age(q) = 0 | (FAULT != 1 & age(q) >= RING) then
      walkers[w].state := IDLE;
      undefine walkers[w].pos;
      undefine walkers[w].sent;
    elsif !current(q) then
      walkers[w].pos := (q + 1) % SPAN;
    else
      if age(q) >= RING then
        error "walker read outside the ring window";
      end;
      if ring[q % RING].owed then
        error "fine lookup from a word not written for its position";
      end;
      walkers[w].state := SEND;
      walkers[w].page := ring[q % RING].page;
      walkers[w].pos := (q + 1) % SPAN;
    end;
  end;

  -- walkers that want one fine lookup flop take turns, lowest first
  rule "walker sends a fine lookup"
    walkers[w].state = SEND
    & isundefined(slices[home(walkers[w].page)].fine)
    & forall v: walker_t do
        (v < w & walkers[v].state = SEND) -> home(walkers[v].page) != home(walkers[w].page)
      end
  ==>
  begin
    slices[home(walkers[w].page)].fine := walkers[w].page;
    undefine walkers[w].page;
    walkers[w].sent := walkers[w].sent + 1;
    if walkers[w].sent = BUDGET then
      walkers[w].state := IDLE;
      undefine walkers[w].pos;
      undefine walkers[w].sent;
    else
      walkers[w].state := WALK;
    end;
  end;
end;

-- PROPERTIES

invariant "walker behind the count"
  forall w: walker_t do
    walkers[w].state != IDLE -> age(walkers[w].pos) <= WALK_LAG
  end;

invariant "one open in flight a slice"
  forall s: slice_t do
    (exists i: 0..SLICES-1 do i < open_count & open_order[i] = s end)
      -> (slices[s].entry.state = OPENING & isundefined(slices[s].position))
  end;

liveness "everything drains"
  open_count = 0
  & forall s: slice_t do
      slices[s].close_count = 0 & isundefined(slices[s].position)
      & isundefined(slices[s].trigger.page) & isundefined(slices[s].fine)
    end
  & forall w: walker_t do walkers[w].state = IDLE end;
