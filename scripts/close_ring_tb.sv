`timescale 1ns/1ps

// CLOSE RING MONITOR
// Every close that a page table decides must leave its slice on the close link, in the
// order decided and unchanged, and reach the sequencer less than 4,096 positions behind the
// count. Its ring word {page, position[12], count} must then be written into its slot, the
// even bank for position[0] = 0 at address position[11:1] and the odd bank otherwise,
// while the count is at most WRITE_LIMIT past its position. A forced close must be decided
// at least FORCE_DISTANCE behind the count and wait at most WAIT_LIMIT cycles at the
// sequencer after the first cycle in which it could be written. A shadow of the ring, kept
// from the closes, gives the pages that a walk must send.
module tpf_close_ring_monitor #(
  parameter int FORCE_DISTANCE = 2048,
  parameter int WRITE_LIMIT = 3571,
  parameter int WAIT_LIMIT = 103
) (
  input          clk,
  input          rst_n,
  input          ring_ready,
  input  [15:0]  count,

  // CLOSE EVENTS OF THE PAGE TABLES, SLICE s AT [s]
  input  [3:0]   event_valid,
  input  [3:0]   event_forced,
  input  [135:0] event_page,
  input  [63:0]  event_position,
  input  [15:0]  event_count,

  // CLOSE LINKS
  input  [3:0]   close_valid,
  input  [3:0]   close_ready,
  input  [135:0] close_page,
  input  [63:0]  close_position,
  input  [15:0]  close_count,

  // RING MACRO PINS
  input          even_ce,
  input          even_we,
  input  [10:0]  even_addr,
  input  [38:0]  even_wdata,
  input          odd_ce,
  input          odd_we,
  input  [10:0]  odd_addr,
  input  [38:0]  odd_wdata,

  // TRIGGERS AND FINE LOOKUPS
  input  [3:0]   trig_valid,
  input  [3:0]   trig_ready,
  input  [135:0] trig_page,
  input  [3:0]   fine_valid,
  input  [3:0]   fine_ready,
  input  [135:0] fine_page,
  input  [7:0]   fine_depth,

  // SLICE CLOSE BUFFERS
  input  [15:0]  slice_buffer,          // thermometer code, four bits a slice

  // TOUCHES AND POSITIONS IN THE PAGE TABLES
  input  [3:0]   touch_valid,
  input  [3:0]   touch_open,
  input  [135:0] touch_page,
  input  [15:0]  touch_entry,
  input  [3:0]   place_valid,
  input  [15:0]  place_entry,
  input  [63:0]  place_position
);

  typedef struct {
    int        slice;
    bit [33:0] page;
    bit [15:0] position;
    bit [3:0]  lines;
    bit        forced;
    longint    decided;
    longint    handed;
    int        decided_behind;          // count minus position in the deciding cycle
    int        handed_behind;
    longint    written;
    int        written_behind;
    int        wait_cycles;             // at the sequencer, past the first cycle it could be written
  } close_t;

  localparam int RING = 4096;
  localparam int PRINT_LIMIT = 12;      // lines of each kind

  longint    cycle = 0;
  bit        armed = 1'b0;
  close_t    in_slice[4][$];            // decided, not yet on the link
  close_t    at_ring[$];                // handed over, not yet written
  bit [38:0] shadow[RING];
  int        shadow_position[RING];     // position whose close last wrote the slot, -1 before any
  bit [15:0] last_position[bit [33:0]];

  // FIGURES
  int        failures = 0;
  int        printed[3];                // 0 other, 1 bounds, 2 skipped, late or a wrong walk
  int        decided[4];
  int        forced[4];
  int        handed[4];
  int        written[4];
  int        dropped[4];
  int        skipped = 0;
  int        late = 0;                  // written 4,096 or more behind the count
  int        over = 0;                  // past one of the bounds
  int        slice_peak[4];
  int        sequencer_peak[4];         // closes handed over and not yet written
  int        waited[4];                 // closes not written in the cycle after they reached the sequencer
  int        worst_any_written = -1;    // of every close, behind the count at its ring write
  longint    last_event = 0;            // last close decided, trigger or fine lookup
  bit [15:0] count_before = '0;         // count in the cycle before, the deciding cycle of a close on the link

  // WORST FORCED CLOSES
  close_t    worst_decided;
  close_t    earliest_decided;
  close_t    worst_handed;
  close_t    worst_written;
  close_t    worst_waited;
  bit [15:0] forced_behind_of[bit [33:0]];  // page to the distance at its last forced decision

  // WALK RECORD
  bit        recording = 1'b0;
  bit [33:0] fine_seen[$];
  bit [1:0]  fine_seen_depth[$];
  bit [33:0] trig_seen[$];
  int        walks = 0;
  int        walk_pages = 0;

  // WATCHED PAGE
  bit        watching = 1'b0;
  bit [33:0] watched = '0;
  int        watch_slice = 0;
  bit [3:0]  watch_entry = '0;
  bit        watch_open = 1'b0;
  int        watch_position = -1;       // -1 until the open's position arrives
  int        watch_first = -1;
  longint    touch_cycle[$];
  bit        touch_opened[$];
  int        touch_held[$];             // behind the count for a touch of the open page, else -1
  int        touch_from_first[$];       // first position behind the count, -1 before it arrives
  longint    forced_cycle[$];
  int        forced_position[$];
  int        forced_behind[$];
  longint    written_at[bit [49:0]];    // {page, position} to the cycle of its ring write

  initial begin
    foreach (shadow[i]) begin
      shadow[i] = '0;
      shadow_position[i] = -1;
    end
    foreach (printed[k])
      printed[k] = 0;
    for (int s = 0; s < 4; s++) begin
      decided[s] = 0;
      forced[s] = 0;
      handed[s] = 0;
      written[s] = 0;
      dropped[s] = 0;
      slice_peak[s] = 0;
      sequencer_peak[s] = 0;
      waited[s] = 0;
    end
    worst_decided.decided_behind = -1;
    earliest_decided.decided_behind = -1;
    worst_handed.handed_behind = -1;
    worst_written.written_behind = -1;
    worst_waited.wait_cycles = -1;
  end

  // Each kind of line is limited on its own, so that a run of one kind never hides another
  function automatic void report(string text, int kind = 0);
    failures++;
    if (printed[kind]++ < PRINT_LIMIT)
      $display("FAIL close ring: cycle %0d: %s", cycle, text);
  endfunction

  function automatic string named(close_t close);
    return $sformatf("slice %0d page %h position %0d (%s, decided at cycle %0d)", close.slice, close.page,
                     close.position, close.forced ? "forced" : "eviction", close.decided);
  endfunction

  function automatic bit [38:0] word_of(close_t close);
    return {close.page, close.position[12], close.lines};
  endfunction

  // A write must match the slot and the word of a close waiting at the ring
  function automatic void ring_write(bit odd, bit [10:0] addr, bit [38:0] data);
    for (int i = 0; i < at_ring.size(); i++) begin
      if (at_ring[i].position[0] == odd && at_ring[i].position[11:1] == addr && word_of(at_ring[i]) == data) begin
        close_t close = at_ring[i];
        at_ring.delete(i);
        close.written = cycle;
        close.written_behind = behind(close.position);
        close.wait_cycles = int'(cycle - close.handed) - 1;
        written[close.slice]++;
        if (close.wait_cycles > 0)
          waited[close.slice]++;
        written_at[{close.page, close.position}] = cycle;
        if (close.written_behind > worst_any_written)
          worst_any_written = close.written_behind;
        if (close.forced && close.written_behind > worst_written.written_behind)
          worst_written = close;
        if (close.forced && close.wait_cycles > worst_waited.wait_cycles)
          worst_waited = close;
        if (close.written_behind >= RING) begin
          late++;
          report($sformatf("close written late: %s, written %0d positions behind the count, after its slot passed to position %0d",
                           named(close), close.written_behind, 16'(close.position + RING)), 2);
        end else if (close.written_behind > WRITE_LIMIT) begin
          over++;
          report($sformatf("%s written %0d positions behind the count, more than %0d", named(close),
                           close.written_behind, WRITE_LIMIT), 1);
        end
        if (close.forced && close.wait_cycles > WAIT_LIMIT) begin
          over++;
          report($sformatf("%s waited %0d cycles at the sequencer, more than %0d", named(close), close.wait_cycles,
                           WAIT_LIMIT), 1);
        end
        return;
      end
    end
    report($sformatf("%s bank write at address %0d, word %h, matches no close waiting at the ring",
                     odd ? "odd" : "even", addr, data));
  endfunction

  // A close on the link must be the oldest one that its slice decided. Older ones were dropped.
  function automatic void hand_over(int s, bit [33:0] page, bit [15:0] position, bit [3:0] lines);
    int     found = -1;
    close_t close;
    for (int i = 0; i < in_slice[s].size(); i++) begin
      if (in_slice[s][i].page == page && in_slice[s][i].position == position && in_slice[s][i].lines == lines) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      report($sformatf("slice %0d handed over page %h position %0d with %0d lines, which no close of the slice carried",
                       s, page, position, lines));
      return;
    end
    for (int i = 0; i < found; i++) begin
      dropped[s]++;
      report($sformatf("close dropped before the ring: %s, and a later close of the slice was handed over",
                       named(in_slice[s][0])));
      void'(in_slice[s].pop_front());
    end
    close = in_slice[s].pop_front();
    close.handed = cycle;
    close.handed_behind = int'(16'(count - position));
    handed[s]++;
    if (close.forced && close.handed_behind > worst_handed.handed_behind)
      worst_handed = close;
    if (close.handed_behind >= RING) begin
      skipped++;
      report($sformatf("close skipped at the ring: %s reached the sequencer %0d positions behind the count",
                       named(close), close.handed_behind), 2);
      return;
    end
    shadow[position[11:0]] = word_of(close);
    shadow_position[position[11:0]] = int'(position);
    at_ring.push_back(close);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      armed = 1'b0;
      for (int s = 0; s < 4; s++)
        in_slice[s].delete();
      at_ring.delete();
    end else if (!armed) begin
      armed = ring_ready;
    end else begin
      // ring writes
      if (even_ce && even_we)
        ring_write(1'b0, even_addr, even_wdata);
      if (odd_ce && odd_we)
        ring_write(1'b1, odd_addr, odd_wdata);

      // handovers, then the closes decided at this edge
      for (int s = 0; s < 4; s++)
        if (close_valid[s] && close_ready[s])
          hand_over(s, close_page[34*s +: 34], close_position[16*s +: 16], close_count[4*s +: 4]);
      for (int s = 0; s < 4; s++) begin
        if (event_valid[s]) begin
          close_t close;
          close.slice = s;
          close.page = event_page[34*s +: 34];
          close.position = event_position[16*s +: 16];
          close.lines = event_count[4*s +: 4];
          close.forced = event_forced[s];
          close.decided = cycle;
          close.handed = -1;
          close.decided_behind = int'(16'(count_before - close.position));
          close.handed_behind = -1;
          close.written = -1;
          close.written_behind = -1;
          close.wait_cycles = -1;
          in_slice[s].push_back(close);
          last_event = cycle;
          last_position[close.page] = close.position;
          decided[s]++;
          if (close.forced) begin
            forced[s]++;
            forced_behind_of[close.page] = 16'(close.decided_behind);
            if (close.decided_behind > worst_decided.decided_behind)
              worst_decided = close;
            if (earliest_decided.decided_behind < 0 || close.decided_behind < earliest_decided.decided_behind)
              earliest_decided = close;
            if (close.decided_behind < FORCE_DISTANCE) begin
              over++;
              report($sformatf("%s decided %0d positions behind the count, fewer than %0d", named(close),
                               close.decided_behind, FORCE_DISTANCE), 1);
            end
          end
          if (watching && close.page == watched) begin
            watch_open = 1'b0;
            if (close.forced) begin
              forced_cycle.push_back(cycle);
              forced_position.push_back(int'(close.position));
              forced_behind.push_back(behind(close.position));
            end
          end
        end
      end

      // watched page
      for (int s = 0; s < 4; s++) begin
        if (watching && touch_valid[s] && touch_page[34*s +: 34] == watched) begin
          touch_cycle.push_back(cycle);
          touch_opened.push_back(touch_open[s]);
          touch_held.push_back(!touch_open[s] && watch_position >= 0 ? behind(16'(watch_position)) : -1);
          touch_from_first.push_back(watch_first >= 0 ? behind(16'(watch_first)) : -1);
          if (touch_open[s]) begin
            watch_slice = s;
            watch_entry = touch_entry[4*s +: 4];
            watch_open = 1'b1;
            watch_position = -1;
          end
        end
      end
      if (watch_open && watch_position < 0 && place_valid[watch_slice]
          && place_entry[4*watch_slice +: 4] == watch_entry) begin
        watch_position = int'(place_position[16*watch_slice +: 16]);
        if (watch_first < 0)
          watch_first = watch_position;
      end

      // occupancy
      for (int s = 0; s < 4; s++) begin
        int held;
        held = 0;
        if ($countones(slice_buffer[4*s +: 4]) > slice_peak[s])
          slice_peak[s] = $countones(slice_buffer[4*s +: 4]);
        foreach (at_ring[i])
          if (at_ring[i].slice == s)
            held++;
        if (held > sequencer_peak[s])
          sequencer_peak[s] = held;
      end

      // walks
      for (int s = 0; s < 4; s++) begin
        if (trig_valid[s] && trig_ready[s]) begin
          last_event = cycle;
          if (recording)
            trig_seen.push_back(trig_page[34*s +: 34]);
        end
        if (fine_valid[s] && fine_ready[s]) begin
          last_event = cycle;
          if (recording) begin
            fine_seen.push_back(fine_page[34*s +: 34]);
            fine_seen_depth.push_back(fine_depth[2*s +: 2]);
          end
        end
      end
    end
    count_before = count;
  end

  // BENCH ACCESS
  // No close in flight, and no close, trigger or fine lookup for a while
  function automatic bit settled(int quiet);
    if (cycle - last_event < quiet || at_ring.size() > 0)
      return 1'b0;
    for (int s = 0; s < 4; s++)
      if (in_slice[s].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int behind(bit [15:0] position);
    return int'(16'(count - position));
  endfunction

  // Distance behind the count at the page's last forced close decision, -1 if never forced
  function automatic int forced_behind_at(bit [33:0] page);
    return forced_behind_of.exists(page) ? int'(forced_behind_of[page]) : -1;
  endfunction

  function automatic int worst_forced_decided();
    return worst_decided.decided_behind;
  endfunction

  function automatic int worst_forced_handed();
    return worst_handed.handed_behind;
  endfunction

  function automatic int position_of(bit [33:0] page);
    return last_position.exists(page) ? int'(last_position[page]) : -1;
  endfunction

  function automatic int closes(bit only_forced);
    int total = 0;
    for (int s = 0; s < 4; s++)
      total += only_forced ? forced[s] : decided[s];
    return total;
  endfunction

  // Touches, forced closes and ring writes of one page from now on
  function automatic void watch(bit [33:0] page);
    watching = 1'b1;
    watched = page;
    watch_open = 1'b0;
    watch_position = -1;
    watch_first = -1;
    touch_cycle.delete();
    touch_opened.delete();
    touch_held.delete();
    touch_from_first.delete();
    forced_cycle.delete();
    forced_position.delete();
    forced_behind.delete();
  endfunction

  function automatic bit watched_touch(int n, output longint at, output bit opened, output int held,
                                       output int from_first);
    if (n >= touch_cycle.size())
      return 1'b0;
    at = touch_cycle[n];
    opened = touch_opened[n];
    held = touch_held[n];
    from_first = touch_from_first[n];
    return 1'b1;
  endfunction

  function automatic bit watched_forced(int n, output longint at, output int position, output int distance);
    if (n >= forced_cycle.size())
      return 1'b0;
    at = forced_cycle[n];
    position = forced_position[n];
    distance = forced_behind[n];
    return 1'b1;
  endfunction

  function automatic int watched_position();
    return watch_first;
  endfunction

  function automatic longint written_cycle(bit [33:0] page, bit [15:0] position);
    return written_at.exists({page, position}) ? written_at[{page, position}] : -1;
  endfunction

  function automatic void begin_walk();
    fine_seen.delete();
    fine_seen_depth.delete();
    trig_seen.delete();
    recording = 1'b1;
  endfunction

  function automatic bit current(bit [15:0] position);
    return shadow_position[position[11:0]] == int'(position);
  endfunction

  // Pages that a walk from position start must send, as the ring stands now: the current
  // words after it, up to the count, 4,096 behind it, or the budget. A word is current
  // only if its close was written for that very position, so a slot whose close was
  // skipped is not current a lap later even where the ring's lap bit would match.
  function automatic void expected_walk(bit [15:0] start, int budget, ref bit [15:0] positions[$]);
    bit [15:0] position = start + 16'd1;
    positions.delete();
    while (position != count && 16'(count - position) < 16'(RING) && positions.size() < budget) begin
      if (current(position))
        positions.push_back(position);
      position++;
    end
  endfunction

  // A page that the walk should not have sent, named by the slot it came from if a slot
  // that is not current holds it
  function automatic void wrong_page(bit [33:0] page, bit [15:0] start, bit [33:0] sent, bit [1:0] depth);
    for (bit [15:0] position = start + 16'd1; position != count && 16'(position - start) <= 16'd64; position++)
      if (!current(position) && shadow[position[11:0]][38:5] == sent) begin
        int older = shadow_position[position[11:0]];
        report($sformatf("the walk from page %h at position %0d sent page %h at depth %0d from the slot of position %0d, which is not current: it holds %s",
                         page, start, sent, depth, position,
                         older < 0 ? "the word written at initialization" : $sformatf("the word of position %0d", older)), 2);
        return;
      end
    report($sformatf("the walk from page %h at position %0d sent page %h at depth %0d, which no slot it crossed holds", page,
                     start, sent, depth), 2);
  endfunction

  // The trigger page's own word must hold it, and the walk must send exactly the pages
  // that the shadow gives. Returns the last position the walk reached.
  function automatic int end_walk(bit [33:0] page, bit [15:0] start, int budget);
    bit [15:0] positions[$];
    bit [38:0] word;
    bit        triggered = 1'b0;
    recording = 1'b0;
    walks++;
    foreach (trig_seen[i])
      if (trig_seen[i] == page)
        triggered = 1'b1;
    if (!triggered) begin
      report($sformatf("no trigger for page %h at position %0d, so no walk crossed the slots after it", page, start));
      return int'(start);
    end
    word = shadow[start[11:0]];
    if (word[38:5] != page || !current(start))
      report($sformatf("page %h at position %0d was never written into its ring slot", page, start));
    expected_walk(start, budget, positions);
    foreach (positions[i]) begin
      int found = -1;
      word = shadow[positions[i][11:0]];
      foreach (fine_seen[k])
        if (fine_seen[k] == word[38:5]) begin
          found = k;
          break;
        end
      if (found < 0)
        report($sformatf("the walk from page %h at position %0d did not send page %h (position %0d, %0d lines)", page,
                         start, word[38:5], positions[i], word[3:0]));
      else begin
        if (fine_seen_depth[found] != (i == 0 ? 2'd1 : i == 1 ? 2'd2 : 2'd3))
          report($sformatf("the walk from page %h at position %0d sent page %h (position %0d) at depth %0d, expected %0d",
                           page, start, word[38:5], positions[i], fine_seen_depth[found], i < 3 ? i + 1 : 3));
        fine_seen.delete(found);
        fine_seen_depth.delete(found);
      end
    end
    foreach (fine_seen[k])
      wrong_page(page, start, fine_seen[k], fine_seen_depth[k]);
    walk_pages += positions.size();
    return positions.size() > 0 ? int'(positions[positions.size() - 1]) : int'(start);
  endfunction

  function automatic void finish_report();
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < in_slice[s].size(); i++)
        report($sformatf("%s never handed over", named(in_slice[s][i])));
    foreach (at_ring[i])
      report($sformatf("%s, handed over at cycle %0d, never written into its ring slot", named(at_ring[i]),
                       at_ring[i].handed));
    // A probe that the simulator could not resolve may read 0 without an error.
    for (int s = 0; s < 4; s++)
      if (handed[s] > 0 && slice_peak[s] == 0)
        report($sformatf("slice %0d handed over %0d closes, but its close buffer never read occupied", s, handed[s]));
    for (int s = 0; s < 4; s++)
      $display("CHECK close ring slice %0d: %0d closes decided (%0d forced), %0d handed over, %0d written (%0d after waiting for a bank), %0d dropped",
               s, decided[s], forced[s], handed[s], written[s], waited[s], dropped[s]);
    $display("CHECK close buffers: peak occupancy of the slice close buffers %0d %0d %0d %0d (of 4), peak closes held at the sequencer %0d %0d %0d %0d",
             slice_peak[0], slice_peak[1], slice_peak[2], slice_peak[3], sequencer_peak[0], sequencer_peak[1],
             sequencer_peak[2], sequencer_peak[3]);
    if (worst_decided.decided_behind < 0)
      $display("CHECK close ring forced closes: none decided");
    else begin
      $display("CHECK close ring forced closes at the decision: from %0d to %0d behind the count (at least %0d), the worst slice %0d page %h position %0d at cycle %0d",
               earliest_decided.decided_behind, worst_decided.decided_behind, FORCE_DISTANCE, worst_decided.slice,
               worst_decided.page, worst_decided.position, worst_decided.decided - 1);
      $display("CHECK close ring forced closes at the sequencer: worst %0d behind the count, slice %0d page %h position %0d at cycle %0d",
               worst_handed.handed_behind, worst_handed.slice, worst_handed.page, worst_handed.position,
               worst_handed.handed);
      if (worst_written.written_behind >= 0)
        $display("CHECK close ring forced closes at the ring write: worst %0d behind the count (at most %0d), slice %0d page %h position %0d at cycle %0d; worst wait at the sequencer %0d cycles (at most %0d), slice %0d page %h position %0d",
                 worst_written.written_behind, WRITE_LIMIT, worst_written.slice, worst_written.page,
                 worst_written.position, worst_written.written, worst_waited.wait_cycles, WAIT_LIMIT,
                 worst_waited.slice, worst_waited.page, worst_waited.position);
    end
    $display("CHECK close ring: %0d skipped, %0d written late, %0d past a bound, every close written at most %0d behind the count (at most %0d), %0d walks sent %0d pages, %0d failures",
             skipped, late, over, worst_any_written, WRITE_LIMIT, walks, walk_pages, failures);
  endfunction

endmodule

bind tpf_top tpf_close_ring_monitor u_close_ring (
  .clk            (clk_core),
  .rst_n          (core_rst_n),
  .ring_ready     (ring_init_done && !quiesce),
  .count          (pos_count),
  .event_valid    ({u_slice3.u_page_table.close_valid, u_slice2.u_page_table.close_valid,
                    u_slice1.u_page_table.close_valid, u_slice0.u_page_table.close_valid}),
  .event_forced   ({u_slice3.u_page_table.sending, u_slice2.u_page_table.sending,
                    u_slice1.u_page_table.sending, u_slice0.u_page_table.sending}),
  .event_page     ({u_slice3.u_page_table.close_page, u_slice2.u_page_table.close_page,
                    u_slice1.u_page_table.close_page, u_slice0.u_page_table.close_page}),
  .event_position ({u_slice3.u_page_table.close_position, u_slice2.u_page_table.close_position,
                    u_slice1.u_page_table.close_position, u_slice0.u_page_table.close_position}),
  .event_count    ({u_slice3.u_page_table.close_record[3:0], u_slice2.u_page_table.close_record[3:0],
                    u_slice1.u_page_table.close_record[3:0], u_slice0.u_page_table.close_record[3:0]}),
  .close_valid    (close_valid),
  .close_ready    (close_ready),
  .close_page     (close_page),
  .close_position (close_position),
  .close_count    (close_count),
  .even_ce        (u_history.u_ring_even.u_sram.g_macro.u_macro.ce_in),
  .even_we        (u_history.u_ring_even.u_sram.g_macro.u_macro.we_in),
  .even_addr      (u_history.u_ring_even.u_sram.g_macro.u_macro.addr_in),
  .even_wdata     (u_history.u_ring_even.u_sram.g_macro.u_macro.wd_in),
  .odd_ce         (u_history.u_ring_odd.u_sram.g_macro.u_macro.ce_in),
  .odd_we         (u_history.u_ring_odd.u_sram.g_macro.u_macro.we_in),
  .odd_addr       (u_history.u_ring_odd.u_sram.g_macro.u_macro.addr_in),
  .odd_wdata      (u_history.u_ring_odd.u_sram.g_macro.u_macro.wd_in),
  .trig_valid     (trig_valid),
  .trig_ready     (trig_ready),
  .trig_page      (trig_page),
  .fine_valid     (fine_valid),
  .fine_ready     (fine_ready),
  .fine_page      (fine_page),
  .fine_depth     (fine_depth),
  .slice_buffer   ({u_slice3.u_close.u_buffer.occupied, u_slice2.u_close.u_buffer.occupied,
                    u_slice1.u_close.u_buffer.occupied, u_slice0.u_close.u_buffer.occupied}),
  .touch_valid    ({u_slice3.u_page_table.obs_valid_q, u_slice2.u_page_table.obs_valid_q,
                    u_slice1.u_page_table.obs_valid_q, u_slice0.u_page_table.obs_valid_q}),
  .touch_open     ({u_slice3.u_page_table.open, u_slice2.u_page_table.open,
                    u_slice1.u_page_table.open, u_slice0.u_page_table.open}),
  .touch_page     ({u_slice3.u_page_table.obs_page_q, u_slice2.u_page_table.obs_page_q,
                    u_slice1.u_page_table.obs_page_q, u_slice0.u_page_table.obs_page_q}),
  .touch_entry    ({u_slice3.u_page_table.target_index, u_slice2.u_page_table.target_index,
                    u_slice1.u_page_table.target_index, u_slice0.u_page_table.target_index}),
  .place_valid    ({u_slice3.u_page_table.pos_valid_q, u_slice2.u_page_table.pos_valid_q,
                    u_slice1.u_page_table.pos_valid_q, u_slice0.u_page_table.pos_valid_q}),
  .place_entry    ({u_slice3.u_page_table.pos_entry_q, u_slice2.u_page_table.pos_entry_q,
                    u_slice1.u_page_table.pos_entry_q, u_slice0.u_page_table.pos_entry_q}),
  .place_position ({u_slice3.u_page_table.pos_position_q, u_slice2.u_page_table.pos_position_q,
                    u_slice1.u_page_table.pos_position_q, u_slice0.u_page_table.pos_position_q})
);

// CLOSE PATH UNDER RING BANK CONTENTION
// The engine alone, trained from the first observation, with one observation a cycle and
// the monitor above on every close. +test names the workload.
module tpf_close_ring_tb;

  localparam int PAGES = 12;
  localparam int FORCE_BEHIND = 2048;
  localparam int WRITE_LIMIT = 3571;
  localparam int BUDGET = 15;
  localparam int SETTLE_LIMIT = 1000;
  localparam int SETTLE_QUIET = 100;
  localparam int WALK_WAIT = 120;
  localparam int WALK_WINDOW = 4096 - 2 * BUDGET;  // a walk from further behind the count ends early

  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] WALK_BUDGET = 12'h010;
  localparam bit [11:0] STATUS = 12'h014;
  localparam bit [11:0] OPENED = 12'h108;

  localparam int SKIP_BEHIND = 4096;
  localparam int HOT_BEHIND = 4156;
  localparam int HOT_NEW_PAGES = 4160;
  localparam int PLAN_LIMIT = 40000;
  localparam int IDLE_CYCLES = 200;

  // CLOCKS AND PORTS
  real         core_period = 1.176;
  real         ahb_period = 2.0;
  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        obs_valid = 1'b0;
  wire         obs_ready;
  logic [39:0] obs_line = '0;
  logic        obs_hit = 1'b0;
  wire         pf_valid;
  wire  [39:0] pf_line;
  wire  [1:0]  pf_depth;
  wire         fb_ready;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  tpf_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .obs_valid     (obs_valid),
    .obs_ready     (obs_ready),
    .obs_line      (obs_line),
    .obs_hit       (obs_hit),
    .obs_demand    (1'b1),
    .obs_source    (6'd0),
    .pf_valid      (pf_valid),
    .pf_ready      (1'b1),
    .pf_line       (pf_line),
    .pf_confidence (),
    .pf_depth      (pf_depth),
    .fb_valid      (1'b0),
    .fb_ready      (fb_ready),
    .fb_line       (40'd0),
    .fb_kind       (2'd0),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (3'd2),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (60'd0),
    .scan_out      ()
  );

  // STATE
  string     test_name = "";
  longint    cycle = 0;
  longint    watchdog_cycles = 40000;
  int        errors = 0;
  bit        trained = 1'b0;
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;
  bit [17:0] next_tag = 18'h00400;
  bit [39:0] obs_q[$];
  bit        hit_q[$];
  bit        presenting = 1'b0;
  bit [33:0] stale_pages[$];              // pages left to be closed by force
  int        expected_forced = 0;
  longint    seed_value = 0;
  bit        planned = 1'b0;              // the stream was laid out with the page table model
  bit [39:0] prefetched[$];
  bit [1:0]  prefetched_depth[$];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("FAIL close ring bench: cycle %0d: %s", cycle, text);
  endfunction

  function automatic int unsigned rnd();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int pick(int n);
    return int'(rnd() % n);
  endfunction

  // PAGES
  // A page below 2^28 with the home slice, set and partial tag given, by the hashes of the
  // interface specification
  function automatic bit [33:0] page_in(int slice, bit [7:0] set);
    bit [33:0] page = '0;
    bit [1:0]  slice_bits = 2'(slice);
    next_tag++;
    page[27:10] = next_tag;
    page[9:2] = set ^ page[19:12] ^ page[29:22];
    page[1:0] = slice_bits ^ page[11:10] ^ page[21:20] ^ page[31:30];
    return page;
  endfunction

  function automatic bit [33:0] new_page(int slice);
    return page_in(slice, 8'(rnd()));
  endfunction

  // Row r of an array with 16 KB rows, one line a row, in slice 0. Each run of 256 rows
  // takes the 4 KB column block that keeps its pages at home in slice 0.
  function automatic bit [33:0] array_page(int row);
    bit [33:0] page = {2'b10, 32'(row) << 2};
    page[1:0] = page[11:10] ^ page[21:20] ^ page[31:30];
    return page;
  endfunction

  // OBSERVATIONS, ONE A CYCLE
  function automatic void push(bit [33:0] page, bit [5:0] offset, bit hit);
    obs_q.push_back({page, offset});
    hit_q.push_back(hit);
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the test did not finish, %0d observations queued", obs_q.size()));
      finish();
    end
    if (trained && (!obs_ready || !fb_ready))
      fail($sformatf("obs_ready %b fb_ready %b after initialization", obs_ready, fb_ready));
    if (pf_valid) begin
      prefetched.push_back(pf_line);
      prefetched_depth.push_back(pf_depth);
    end
    if (obs_valid && obs_ready) begin
      void'(obs_q.pop_front());
      void'(hit_q.pop_front());
    end
    presenting = obs_q.size() > 0;
    obs_valid <= presenting;
    if (presenting) begin
      obs_line <= obs_q[0];
      obs_hit <= hit_q[0];
    end
  end

  task automatic tick(int n = 1);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic drain();
    while (obs_q.size() > 0 || obs_valid)
      tick();
  endtask

  task automatic settle();
    int waited = 0;
    drain();
    while (!dut.u_close_ring.settled(SETTLE_QUIET) && waited < SETTLE_LIMIT) begin
      tick();
      waited++;
    end
    tick(8);
  endtask

  // AHB-LITE
  task automatic ahb(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] rdata);
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'd2;
    haddr <= address;
    hwrite <= write;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'd0;
    hwrite <= 1'b0;
    hwdata <= data;
    @(negedge hclk);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    rdata = hrdata;
    if (hresp !== 1'b0)
      fail($sformatf("ERROR response at %h", address));
  endtask

  task automatic start_up();
    bit [31:0] status;
    repeat (16) @(posedge clk_core);
    @(posedge hclk);
    #(ahb_period * 0.25);
    hresetn = 1'b1;
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    $asserton;
    ahb(1'b1, CTRL, 32'h7, status);
    ahb(1'b1, WALK_BUDGET, BUDGET, status);
    do
      ahb(1'b0, STATUS, 32'd0, status);
    while (status[5] || !status[0]);
    tick();
    trained = 1'b1;
  endtask

  // WALK CHECKS
  // Each stale page, once closed, is a trigger page: a miss on it hits its index entry and
  // starts a walk from its position. Pages are taken in position order, each from where the
  // last walk ended, so the walks cross every slot behind the stale pages that a budget of
  // 15 reaches.
  task automatic walk_checks(bit [33:0] pages[$]);
    typedef struct {
      bit [33:0] page;
      int        position;
    } stale_t;
    stale_t ordered[$];
    stale_t one;
    int     reached = -1;
    foreach (pages[i]) begin
      one.page = pages[i];
      one.position = dut.u_close_ring.position_of(pages[i]);
      if (one.position < 0)
        fail($sformatf("stale page %h was never closed", one.page));
      else
        ordered.push_back(one);
    end
    ordered.sort() with (item.position);
    foreach (ordered[i]) begin
      if (i + 1 < ordered.size() && ordered[i + 1].position <= reached)
        continue;
      if (dut.u_close_ring.behind(16'(ordered[i].position)) >= WALK_WINDOW) begin
        fail($sformatf("page %h at position %0d is too old for a walk check", ordered[i].page, ordered[i].position));
        continue;
      end
      dut.u_close_ring.begin_walk();
      push(ordered[i].page, 6'd63, 1'b0);
      drain();
      tick(WALK_WAIT);
      reached = dut.u_close_ring.end_walk(ordered[i].page, 16'(ordered[i].position), BUDGET);
    end
  endtask

  // WORKLOAD 1: STRIDE
  // Twelve pages of each idle slice at consecutive positions, interleaved over the slices,
  // then one new page of slice 0 a cycle. Slice 0 evicts in every cycle, to the two banks in
  // turn, while the idle pages go stale and are closed by force.
  task automatic stride(bit [3:1] idle, int opens, bit array);
    int opened = 0;
    for (int i = 0; i < PAGES; i++)
      for (int s = 1; s < 4; s++)
        if (idle[s]) begin
          bit [33:0] page = page_in(s, 8'(20 * i + s));
          stale_pages.push_back(page);
          push(page, 6'(rnd()), 1'b1);
          opened++;
        end
    if (array)
      foreach (stale_pages[i])
        for (int k = pick(3); k > 0; k--)
          push(stale_pages[i], 6'(rnd()), 1'b1);
    expected_forced = stale_pages.size();
    for (int row = 0; opened < opens; row++, opened++)
      push(array ? array_page(row) : new_page(0), array ? 6'd5 : 6'(rnd()), 1'b1);
    settle();
    walk_checks(stale_pages);
  endtask

  // WORKLOAD 2: THE CONTENTION CASE OF THE DESIGN REVIEW (V4)
  // Slice 2's and slice 1's pages at positions of one parity, then slice 3 alone until slice
  // 2's first page is four positions past the forced close distance. Slice 1 then evicts its
  // twelve pages in twelve cycles while slice 2's pages are closed by force, all on one bank.
  task automatic review_case();
    bit [33:0] page;
    int        first = -1;
    int        opened = 0;
    for (int i = 0; i < PAGES; i++) begin
      page = page_in(2, 8'(20 * i + 2));
      stale_pages.push_back(page);
      push(page, 6'd1, 1'b1);
      push(new_page(3), 6'd1, 1'b1);
    end
    for (int i = 0; i < PAGES; i++) begin
      push(page_in(1, 8'(20 * i + 1)), 6'd1, 1'b1);
      push(new_page(3), 6'd1, 1'b1);
    end
    opened = 4 * PAGES;
    for (; opened < FORCE_BEHIND + 4; opened++)
      push(new_page(3), 6'd1, 1'b1);
    for (int i = 0; i < PAGES; i++)
      push(new_page(1), 6'd1, 1'b1);
    for (int i = 0; i < PAGES; i++)
      push(new_page(3), 6'd1, 1'b1);
    expected_forced = PAGES;
    settle();
    walk_checks(stale_pages);
  endtask

  // WORKLOAD 3: RANDOM STRESS
  // Rounds that end 100 to 160 opens past the forced close distance. In each, a random set
  // of slices is idle and the others evict, at a rate of 70 to 100% of cycles: mostly new
  // pages, some lines of open pages, and now and then a miss on a closed page, which starts
  // a walk. Early in the round each idle slice opens 1 to 12 pages. Those, and the pages the
  // slice left open when it last evicted, go stale late in the round and are closed by
  // force among the evictions, and the round ends with walks from the idle pages.
  task automatic stress(int rounds);
    bit [33:0] recent[4][$];
    bit [33:0] closed_pages[$];
    bit [33:0] idle_pages[$];
    bit [33:0] walk_pages[$];
    bit        reopened[bit [33:0]];      // touched near or after its forced close, so it may be open again
    int        idle_due[$];
    bit [3:0]  idle;
    int        rate;
    int        opened;
    int        length;
    int        slice;
    int        choice;
    bit [33:0] page;
    for (int round = 0; round < rounds; round++) begin
      do
        idle = 4'(rnd());
      while (idle == 4'h0 || idle == 4'hF);
      rate = 70 + pick(31);
      length = FORCE_BEHIND + 100 + pick(60);
      idle_due.delete();
      for (int s = 0; s < 4; s++)
        if (idle[s])
          for (int k = 1 + pick(PAGES); k > 0; k--)
            idle_due.insert(pick(idle_due.size() + 1), s);
      expected_forced += idle_due.size();
      idle_pages.delete();
      reopened.delete();
      opened = 0;
      for (int step = 0; opened < length; step++) begin
        tick();
        if (idle_due.size() > 0 && (step >= 60 || pick(3) > 0)) begin
          slice = idle_due.pop_front();
          page = page_in(slice, 8'(20 * idle_pages.size() + slice));
          idle_pages.push_back(page);
          push(page, 6'(rnd()), 1'b1);
          opened++;
          continue;
        end
        if (idle_pages.size() > 0 && pick(100) == 0) begin
          int touched = pick(idle_pages.size());
          push(idle_pages[touched], 6'(rnd()), 1'b1);
          if (opened > FORCE_BEHIND - 100)
            reopened[idle_pages[touched]] = 1'b1;
          continue;
        end
        if (pick(100) >= rate)
          continue;
        do
          slice = pick(4);
        while (idle[slice]);
        choice = pick(100);
        if (choice < 10 && recent[slice].size() > 0)
          push(recent[slice][pick(recent[slice].size())], 6'(rnd()), 1'b1);
        else if (choice < 13 && closed_pages.size() > 0) begin
          push(closed_pages[pick(closed_pages.size())], 6'(rnd()), 1'b0);
          opened++;
        end else begin
          page = new_page(slice);
          push(page, 6'(rnd()), 1'b1);
          opened++;
          recent[slice].push_back(page);
          if (recent[slice].size() > PAGES)
            closed_pages.push_back(recent[slice].pop_front());
          if (closed_pages.size() > 64)
            void'(closed_pages.pop_front());
        end
      end
      settle();
      walk_pages = idle_pages.find(page) with (!reopened.exists(page));
      walk_checks(walk_pages);
    end
  endtask

  // WORKLOAD 4: A PAGE KEPT OPEN IN A BUSY SLICE
  // Page X of slice 0, then new pages of slice 0 with X after every spacing - 1 of them,
  // all hits, until X's first position is 4,156 behind the count. Past the eleventh new
  // page every new page evicts, yet X must be closed by force from FORCE_BEHIND to
  // WRITE_LIMIT behind the count, and open again at its next touch.
  task automatic hot_page(int spacing);
    bit [33:0] hot;
    bit [31:0] opened_start;
    bit [31:0] opened_end;
    longint    at;
    longint    first_at = -1;
    longint    first_written = -1;
    longint    held_at = -1;
    bit        opened;
    int        held;
    int        from_first;
    int        position;
    int        distance;
    int        first_position = -1;
    int        first_distance = -1;
    int        held_most = -1;
    int        reach = -1;
    int        touches = 0;
    int        reopened = 0;
    int        forced_count = 0;
    int        new_pages = 0;

    // first open, then the counter before the busy stretch
    hot = new_page(0);
    dut.u_close_ring.watch(hot);
    push(hot, 6'd0, 1'b1);
    settle();
    ahb(1'b0, OPENED, 32'd0, opened_start);

    while (new_pages < HOT_NEW_PAGES) begin
      for (int i = 1; i < spacing; i++, new_pages++)
        push(new_page(0), 6'(rnd()), 1'b1);
      push(hot, 6'(rnd()), 1'b1);
    end
    expected_forced = 1;
    settle();
    ahb(1'b0, OPENED, 32'd0, opened_end);

    // touches of X
    while (dut.u_close_ring.watched_touch(touches, at, opened, held, from_first)) begin
      if (touches > 0 && opened)
        reopened++;
      if (held > held_most) begin
        held_most = held;
        held_at = at;
      end
      reach = from_first;
      touches++;
    end
    if (touches == 0 || !dut.u_close_ring.watched_touch(0, at, opened, held, from_first) || !opened) begin
      fail($sformatf("page X %h: the page tables showed no open of it, so its touches cannot be judged", hot));
      return;
    end
    if (reach < HOT_BEHIND)
      fail($sformatf("page X %h: its first position was %0d behind the count at its last touch, the workload must reach %0d",
                     hot, reach, HOT_BEHIND));

    // first forced close within the window
    if (dut.u_close_ring.watched_forced(0, first_at, first_position, first_distance))
      first_written = dut.u_close_ring.written_cycle(hot, 16'(first_position));
    if (first_distance < FORCE_BEHIND || first_distance > WRITE_LIMIT)
      fail($sformatf("page X %h of slice 0 was still open %0d positions behind the count at its touch in cycle %0d, and %s; expected a forced close from %0d to %0d behind and an open at its next touch",
                     hot, held_most, held_at,
                     first_at >= 0 ? $sformatf("was closed by force at cycle %0d, %0d behind", first_at, first_distance)
                                   : "was never closed by force",
                     FORCE_BEHIND, WRITE_LIMIT));

    // every forced close written, and opened again by the next touch
    while (dut.u_close_ring.watched_forced(forced_count, at, position, distance)) begin
      longint next_at = -1;
      bit     next_opened = 1'b0;
      forced_count++;
      for (int n = 0; dut.u_close_ring.watched_touch(n, next_at, next_opened, held, from_first); n++)
        if (next_at >= at)
          break;
      if (next_at < at)
        fail($sformatf("page X %h, closed by force at cycle %0d, was not touched again", hot, at));
      else if (!next_opened)
        fail($sformatf("page X %h, closed by force at cycle %0d %0d behind the count, was still open at its next touch in cycle %0d, expected an open",
                       hot, at, distance, next_at));
      if (dut.u_close_ring.written_cycle(hot, 16'(position)) < 0)
        fail($sformatf("page X %h, closed by force at cycle %0d %0d behind the count, was never written at ring slot %0d",
                       hot, at, distance, 12'(position)));
    end

    // pages opened, by the counter
    if (opened_end - opened_start != 32'(new_pages + reopened))
      fail($sformatf("the pages opened counter rose by %0d, expected %0d for %0d new pages and %0d reopenings of page X %h",
                     opened_end - opened_start, new_pages + reopened, new_pages, reopened, hot));

    $display("CHECK close ring hot page %s: page X %h at position %0d, %0d touches, open at most %0d behind the count, %0d closes by force",
             test_name, hot, dut.u_close_ring.watched_position(), touches, held_most, forced_count);
    $display("CHECK close ring hot page %s: first close by force at cycle %0d, %0d behind the count, ring slot %0d written at cycle %0d; first position %0d behind at the last touch; pages opened rose by %0d (%0d new pages, %0d reopenings)",
             test_name, first_at, first_distance, 12'(first_position), first_written, reach,
             opened_end - opened_start, new_pages, reopened);
  endtask

  // PAGE TABLE MODEL
  // The four page tables and the forced close path as an unbroken stream of observations
  // reaches them, one a cycle: LRU ages, opens and their positions, the forced close
  // decision and its three cycles to the sequencer's register, and the ring bank turns,
  // evictions' closes first and forced closes round robin. A pile workload chooses each
  // observation from this state and queues the whole stream before it starts. The stream
  // ends with idle cycles in the model, in which pages that are already due still close.
  bit        model_valid[4][PAGES];
  bit [33:0] model_page[4][PAGES];
  int        model_position[4][PAGES];
  int        model_age[4][PAGES];
  longint    model_known[4][PAGES];       // first cycle with the position in the entry
  bit        model_stale[4][PAGES];
  longint    model_cycle;
  int        model_distance;
  int        model_base;
  int        model_count;
  int        model_count_before;
  int        model_opens;
  bit        model_opened[2];             // opens one and two cycles back
  int        model_decided[2][4];         // position decided one and two cycles back, else -1
  bit [33:0] model_decided_page[2][4];
  int        model_register[4];           // position in the sequencer's forced close register, else -1
  bit [33:0] model_register_page[4];
  bit        model_register_skip[4];      // leaves in the next cycle without a bank
  int        model_evicted[2];            // bank of an eviction's close one and two cycles back, else -1
  int        model_last[2];               // round robin of each bank
  int        model_forced;                // forced closes decided in every slice
  bit        model_watched[bit [33:0]];   // pile pages
  int        model_watched_done;          // written, skipped or evicted
  int        model_worst_decided;         // of every forced close, count minus position
  int        model_worst_handed;

  function automatic void model_reset(int distance, int base);
    for (int y = 0; y < 4; y++) begin
      for (int e = 0; e < PAGES; e++) begin
        model_valid[y][e] = 1'b0;
        model_page[y][e] = '0;
        model_position[y][e] = 0;
        model_age[y][e] = e;
        model_known[y][e] = 0;
        model_stale[y][e] = 1'b0;
      end
      for (int k = 0; k < 2; k++) begin
        model_decided[k][y] = -1;
        model_decided_page[k][y] = '0;
      end
      model_register[y] = -1;
      model_register_page[y] = '0;
      model_register_skip[y] = 1'b0;
    end
    for (int k = 0; k < 2; k++) begin
      model_opened[k] = 1'b0;
      model_evicted[k] = -1;
      model_last[k] = 3;
    end
    planned = 1'b1;
    model_cycle = 0;
    model_distance = distance;
    model_base = base;
    model_count = model_base;
    model_count_before = model_base;
    model_opens = 0;
    model_forced = 0;
    model_watch_clear();
  endfunction

  // DISTANCE OF THE PAGE TABLES
  // The model's forced close distance is measured on the engine, so that a page table that
  // closes early or late still meets the stream built for it. A probe page opens alone in
  // the slice while the other slices open new pages in turn, one a cycle, until the monitor
  // sees the probe closed by force. The model then takes the distance at which it closes
  // the probe in the same cycle. The probe's slice is empty again afterwards, with its
  // entries in the order of reset.
  task automatic model_start(int slice);
    int        slices[$];
    bit [33:0] pages[$];
    bit [33:0] probe = new_page(slice);
    int        base = int'(dut.u_close_ring.count);
    int        seen;
    int        trial;
    int        turn = 0;
    slices.push_back(slice);
    pages.push_back(probe);
    push(probe, 6'(rnd()), 1'b1);
    while (dut.u_close_ring.forced_behind_at(probe) < 0 && pages.size() < PLAN_LIMIT) begin
      int y = (slice + 1 + turn++ % 3) % 4;
      slices.push_back(y);
      pages.push_back(new_page(y));
      push(pages[pages.size() - 1], 6'(rnd()), 1'b1);
      tick();
    end
    seen = dut.u_close_ring.forced_behind_at(probe);
    if (seen < 0)
      fail($sformatf("the probe page %h of slice %0d was not closed by force within %0d opens", probe, slice, PLAN_LIMIT));

    // The page tables see the count a few cycles late, so the probe closes a fixed number
    // of positions past the distance. A first replay at a shorter distance gives that number.
    trial = seen - 16;
    model_replay(trial, base, slices, pages);
    model_replay(seen - (model_worst_decided - trial), base, slices, pages);
    if (model_worst_decided != seen || model_forced != 1)
      fail($sformatf("the model closes the probe page %h %0d behind the count with %0d forced closes, the page tables closed it %0d behind",
                     probe, model_worst_decided, model_forced, seen));
    settle();
    $display("CHECK close ring distance %s: probe page %h of slice %0d closed by force %0d behind the count, so the page tables close at %0d behind",
             test_name, probe, slice, seen, model_distance);
  endtask

  function automatic void model_replay(int distance, int base, int slices[$], bit [33:0] pages[$]);
    model_reset(distance, base);
    foreach (pages[i])
      model_step(slices[i], pages[i]);
    model_idle();
  endfunction

  // Idle cycles after a stream, enough for every close that is due to reach the ring
  function automatic void model_idle();
    for (int i = 0; i < IDLE_CYCLES; i++)
      model_step(0, '0, 1'b0);
  endfunction

  function automatic void model_watch_clear();
    model_watched.delete();
    model_watched_done = 0;
    model_worst_decided = -1;
    model_worst_handed = -1;
  endfunction

  function automatic int model_next_position();
    return model_base + model_opens;
  endfunction

  // One cycle, with an observation of page in slice, or none
  function automatic void model_step(int slice, bit [33:0] page, bit observed = 1'b1);
    int hit = -1;
    int free_entry = -1;
    int victim = -1;
    int target;
    int touched_age;
    bit open;
    bit evict;
    int evicted_bank = -1;
    int forced[4];
    bit stale_next[4][PAGES];

    // page compare and target
    for (int e = 0; e < PAGES; e++) begin
      if (model_valid[slice][e] && model_page[slice][e] == page)
        hit = e;
      if (!model_valid[slice][e] && free_entry < 0)
        free_entry = e;
      if (model_age[slice][e] == PAGES - 1)
        victim = e;
    end
    open = observed && hit < 0;
    evict = open && free_entry < 0;
    target = hit >= 0 ? hit : free_entry >= 0 ? free_entry : victim;
    if (evict) begin
      evicted_bank = model_position[slice][victim] % 2;
      if (model_watched.exists(model_page[slice][victim]))
        model_watched_done++;
    end

    // forced close decisions, lowest stale entry first
    for (int y = 0; y < 4; y++) begin
      forced[y] = -1;
      if (!(evict && y == slice) && model_decided[0][y] < 0 && model_decided[1][y] < 0 && model_register[y] < 0)
        for (int e = PAGES - 1; e >= 0; e--)
          if (model_stale[y][e] && model_valid[y][e] && model_cycle >= model_known[y][e])
            forced[y] = e;
    end

    // skipped closes leave, then each bank takes an eviction's close from two cycles back
    // or else a forced close
    for (int y = 0; y < 4; y++)
      if (model_register_skip[y]) begin
        model_register[y] = -1;
        model_register_skip[y] = 1'b0;
      end
    for (int bank = 0; bank < 2; bank++) begin
      bit granted = 1'b0;
      if (model_evicted[1] != bank)
        for (int k = 1; k <= 4; k++) begin
          int y = (model_last[bank] + k) % 4;
          if (!granted && model_register[y] >= 0 && model_register[y] % 2 == bank) begin
            granted = 1'b1;
            if (model_watched.exists(model_register_page[y]))
              model_watched_done++;
            model_register[y] = -1;
            model_last[bank] = y;
          end
        end
    end

    // registers take the closes decided two cycles back
    for (int y = 0; y < 4; y++)
      if (model_decided[1][y] >= 0) begin
        int behind = model_count - model_decided[1][y];
        if (behind > model_worst_handed)
          model_worst_handed = behind;
        if (model_watched.exists(model_decided_page[1][y]) && behind >= SKIP_BEHIND)
          model_watched_done++;
        model_register[y] = model_decided[1][y];
        model_register_page[y] = model_decided_page[1][y];
        model_register_skip[y] = behind >= SKIP_BEHIND;
      end

    // stale flags from the registered count
    for (int y = 0; y < 4; y++)
      for (int e = 0; e < PAGES; e++)
        stale_next[y][e] = model_valid[y][e] && model_cycle >= model_known[y][e]
                           && model_count_before - model_position[y][e] >= model_distance;

    // ages and entries
    touched_age = model_age[slice][target];
    for (int e = 0; e < PAGES; e++)
      if (!observed)
        break;
      else if (e == target)
        model_age[slice][e] = 0;
      else if (model_age[slice][e] < touched_age)
        model_age[slice][e]++;
    if (open) begin
      model_valid[slice][target] = 1'b1;
      model_page[slice][target] = page;
      model_position[slice][target] = model_next_position();
      model_known[slice][target] = model_cycle + 5;
    end
    for (int y = 0; y < 4; y++) begin
      model_decided[1][y] = model_decided[0][y];
      model_decided_page[1][y] = model_decided_page[0][y];
      model_decided[0][y] = -1;
      if (forced[y] >= 0) begin
        int behind = model_count - model_position[y][forced[y]];
        model_forced++;
        model_decided[0][y] = model_position[y][forced[y]];
        model_decided_page[0][y] = model_page[y][forced[y]];
        model_valid[y][forced[y]] = 1'b0;
        if (behind > model_worst_decided)
          model_worst_decided = behind;
      end
    end

    // the count takes an open three cycles later
    model_evicted[1] = model_evicted[0];
    model_evicted[0] = evicted_bank;
    model_stale = stale_next;
    model_count_before = model_count;
    model_count += model_opened[1];
    model_opened[1] = model_opened[0];
    model_opened[0] = open;
    if (open)
      model_opens++;
    model_cycle++;
  endfunction

  // Bank of the slice's forced close if it is still in the sequencer's register two
  // cycles on, where the observation queued now can take its bank, else -1
  function automatic int model_waiting_bank(int slice);
    int registers[4];
    int last[2];
    registers = model_register;
    last = model_last;
    for (int step = 0; step < 2; step++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bit granted = 1'b0;
        if (model_evicted[1 - step] != bank)
          for (int k = 1; k <= 4; k++) begin
            int y = (last[bank] + k) % 4;
            if (!granted && registers[y] >= 0 && registers[y] % 2 == bank) begin
              granted = 1'b1;
              registers[y] = -1;
              last[bank] = y;
            end
          end
      end
      for (int y = 0; y < 4; y++)
        if (model_decided[1 - step][y] >= 0)
          registers[y] = model_decided[1 - step][y];
    end
    return registers[slice] >= 0 ? registers[slice] % 2 : -1;
  endfunction

  // The slice decides a forced close in this cycle unless it evicts
  function automatic bit model_deciding(int slice);
    if (model_decided[0][slice] >= 0 || model_decided[1][slice] >= 0 || model_register[slice] >= 0)
      return 1'b0;
    for (int e = 0; e < PAGES; e++)
      if (model_stale[slice][e] && model_valid[slice][e] && model_cycle >= model_known[slice][e])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit model_open(int slice, bit [33:0] page);
    for (int e = 0; e < PAGES; e++)
      if (model_valid[slice][e] && model_page[slice][e] == page)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit model_full(int slice);
    for (int e = 0; e < PAGES; e++)
      if (!model_valid[slice][e])
        return 1'b0;
    return 1'b1;
  endfunction

  // Entry of the slice at the given age, -1 if that entry is free
  function automatic int model_at_age(int slice, int age);
    for (int e = 0; e < PAGES; e++)
      if (model_age[slice][e] == age)
        return model_valid[slice][e] ? e : -1;
    return -1;
  endfunction

  // A new page in the slice evicts one whose position has this parity
  function automatic bit model_evicts_at(int slice, int parity);
    int lru = model_at_age(slice, PAGES - 1);
    return model_full(slice) && lru >= 0 && model_position[slice][lru] % 2 == parity;
  endfunction

  function automatic bit model_evicts_own(int slice);
    int lru = model_at_age(slice, PAGES - 1);
    return model_full(slice) && lru >= 0 && !model_watched.exists(model_page[slice][lru]);
  endfunction

  function automatic int model_pages_at(int slice, int parity);
    int total = 0;
    for (int e = 0; e < PAGES; e++)
      if (model_valid[slice][e] && model_position[slice][e] % 2 == parity)
        total++;
    return total;
  endfunction

  // Pile pages not yet closed, with a limit on the stream, so that a workload that never
  // closes them fails instead of planning forever
  function automatic bit model_piles_open();
    if (model_watched_done >= model_watched.num())
      return 1'b0;
    if (model_cycle < PLAN_LIMIT)
      return 1'b1;
    fail($sformatf("the model's pile pages were not all closed within %0d cycles", PLAN_LIMIT));
    return 1'b0;
  endfunction

  // Queue one observation, a hit, and step the model with it
  function automatic void queue_step(int slice, bit [33:0] page, int offset = -1);
    model_step(slice, page);
    push(page, offset < 0 ? 6'(rnd()) : 6'(offset), 1'b1);
  endfunction

  function automatic void queue_new(int slice);
    queue_step(slice, new_page(slice));
  endfunction

  // The slice's page at the given age again, which changes no LRU order at age 0
  function automatic void queue_touch(int slice, int age);
    int e = model_at_age(slice, age);
    if (e < 0)
      queue_new(slice);
    else
      queue_step(slice, model_page[slice][e]);
  endfunction

  // Pile figures against the model's, after the stream
  function automatic void pile_report(string shape, int slice);
    int decided = dut.u_close_ring.worst_forced_decided();
    int handed = dut.u_close_ring.worst_forced_handed();
    foreach (stale_pages[i])
      if (dut.u_close_ring.forced_behind_at(stale_pages[i]) < 0)
        fail($sformatf("pile page %h of slice %0d was never closed by force", stale_pages[i], slice));
    if (decided != model_worst_decided || handed != model_worst_handed)
      fail($sformatf("the worst forced close was %0d behind the count at the decision and %0d at the sequencer, the model of the stream gives %0d and %0d",
                     decided, handed, model_worst_decided, model_worst_handed));
    $display("CHECK close ring pile %s: %0d pages of slice %0d %s, the worst forced close %0d behind the count at the decision and %0d at the sequencer, the model %0d and %0d",
             test_name, stale_pages.size(), slice, shape, decided, handed, model_worst_decided, model_worst_handed);
  endfunction

  // WORKLOAD 5: A PILE OF STALE PAGES ON ONE RING BANK
  // Twelve pages of one slice at positions of one parity, two apart. Junk pages touched in
  // order first put the oldest pile page into entry 10 and the next into entry 11, so that
  // the oldest goes stale and is closed alone, and the second oldest is closed last. The
  // other slices churn until 72 positions before the pile goes stale, then take twelve
  // pages each at the pile's parity, the last slice with its churn pages touched behind
  // them. While a forced close of the pile waits at the sequencer, every observation evicts
  // a page of that parity from another slice. A page that opens at a position of that
  // parity goes to the slice with the fewest such pages, any other to the slice with the
  // most, which brings pages of the parity back to the LRU ends sooner. The observations
  // in between evict pages of the other parity, fill the pile's slice or touch it. With
  // runs, the slice fills its free entries first, touches the stale pages at its LRU end
  // when it can then evict at least twice as many of its own newer pages, and evicts those
  // in the cycles where it would decide its next forced close.
  function automatic int pile_evict(int slice, int parity, bit same);
    int chosen = -1;
    int pages_chosen = 0;
    bit fewest = (model_next_position() % 2 == parity) == same;
    for (int x = 0; x < 4; x++)
      if (x != slice && model_evicts_at(x, same ? parity : 1 - parity)) begin
        int pages = model_pages_at(x, parity);
        if (chosen < 0 || (fewest ? pages < pages_chosen : pages > pages_chosen)) begin
          chosen = x;
          pages_chosen = pages;
        end
      end
    return chosen;
  endfunction

  // The oldest of the stale pages nearest the LRU end, if the newer pages right behind
  // them are at least twice as many, else -1
  function automatic int pile_touch(int slice);
    int stale = 0;
    int newer = 0;
    int oldest = -1;
    bit ended = 1'b0;
    if (!model_full(slice))
      return -1;
    for (int age = PAGES - 1; age >= 0; age--) begin
      int e = model_at_age(slice, age);
      bit stale_page = model_watched.exists(model_page[slice][e]);
      if (stale_page && newer > 0)
        ended = 1'b1;
      else if (stale_page && !ended) begin
        if (oldest < 0)
          oldest = e;
        stale++;
      end else if (!stale_page && stale > 0 && !ended)
        newer++;
    end
    return stale > 0 && newer >= 2 * stale ? oldest : -1;
  endfunction

  function automatic void pile_slot(int slice, int parity, bit runs);
    int touched = runs ? pile_touch(slice) : -1;
    int x = pile_evict(slice, parity, 1'b0);
    if (touched >= 0)
      queue_step(slice, model_page[slice][touched]);
    else if (runs && !model_full(slice))
      queue_new(slice);
    else if (x >= 0)
      queue_new(x);
    else if (!model_full(slice))
      queue_new(slice);
    else
      queue_touch(slice, 0);
  endfunction

  task automatic pile(int slice, bit runs);
    int        others[3];
    bit [33:0] junk[PAGES];
    bit [33:0] page;
    int        parity;
    int        first;
    int        churn = 0;
    int        count = 0;
    for (int y = 0; y < 4; y++)
      if (y != slice)
        others[count++] = y;
    model_start(slice);

    // junk pages, LRU order 10, 11, 9 down to 0
    for (int i = 0; i < PAGES; i++) begin
      junk[i] = new_page(slice);
      queue_step(slice, junk[i]);
    end
    queue_step(slice, junk[10]);
    queue_step(slice, junk[11]);
    for (int i = PAGES - 3; i >= 0; i--)
      queue_step(slice, junk[i]);

    // the pile, other slices' pages between
    parity = model_next_position() % 2;
    first = model_next_position();
    while (stale_pages.size() < PAGES) begin
      if (model_next_position() % 2 == parity) begin
        page = new_page(slice);
        stale_pages.push_back(page);
        model_watched[page] = 1'b1;
        queue_step(slice, page);
      end else
        queue_new(others[churn++ % 3]);
    end
    expected_forced = PAGES;

    // churn, then twelve pages of the pile's parity in each other slice, the first two
    // with the other parity's pages in the third, which then keeps them behind its own
    while (model_next_position() < first + model_distance - 6 * PAGES)
      queue_new(others[churn++ % 3]);
    for (int stage = 2; stage >= 0; stage--) begin
      bit [33:0] stock[$];
      while (stock.size() < PAGES) begin
        if (model_next_position() % 2 == parity) begin
          page = new_page(others[stage]);
          stock.push_back(page);
          queue_step(others[stage], page);
        end else begin
          queue_new(others[0]);
          if (stage == 0)
            foreach (stock[i])
              queue_step(others[0], stock[i]);
        end
      end
    end

    // up to the pile going stale, then one forced close after another
    while (model_piles_open()) begin
      int x = pile_evict(slice, parity, 1'b1);
      if (model_waiting_bank(slice) == parity && x >= 0)
        queue_new(x);
      else if (model_waiting_bank(slice) == parity)
        pile_slot(slice, parity, runs);
      else if (model_watched_done == 0 && model_next_position() < first + model_distance)
        queue_new(x >= 0 ? x : others[0]);
      else if (runs && model_deciding(slice) && model_evicts_own(slice))
        queue_new(slice);
      else
        pile_slot(slice, parity, runs);
    end
    model_idle();
    settle();
    pile_report($sformatf("at %s positions from %0d", parity ? "odd" : "even", first), slice);
    walk_checks(stale_pages);
  endtask

  // WORKLOAD 6: RANDOM PILES ON ONE RING BANK
  // Rounds of about 4,200 positions in one unbroken stream. In each, one slice opens a
  // pile of 4 to 12 pages at positions of one parity, and each other slice with
  // probability 1/3 a pile of twelve at that parity too, which competes for the bank's
  // turns. The remaining slices churn and, over the last 24 to 80 positions before the
  // piles go stale, take pages of the pile's parity at random. While a pile page's forced
  // close waits at the sequencer, most observations evict a page of its bank's parity. In
  // between they evict other pages, fill, touch, or, when the pile's slice would decide,
  // evict its own newer pages.
  function automatic int search_evict(int slice, int parity, bit same);
    int candidates[$];
    for (int x = 0; x < 4; x++)
      if (x != slice && model_evicts_at(x, same ? parity : 1 - parity))
        candidates.push_back(x);
    if (candidates.size() == 0)
      return -1;
    if (pick(2) == 0)
      return pile_evict(slice, parity, same);
    return candidates[pick(candidates.size())];
  endfunction

  function automatic void search_slot(int slice, int parity);
    int x = -1;
    int choice = pick(100);
    if (choice < 50)
      x = search_evict(slice, parity, 1'b0);
    else if (choice < 70) begin
      for (int y = 0; y < 4; y++)
        if (x < 0 && !model_full(y))
          x = y;
    end else if (choice < 80)
      x = search_evict(slice, parity, 1'b1);
    else if (choice < 90)
      x = pick(4);
    if (x >= 0)
      queue_new(x);
    else
      queue_touch(pick(100) < 70 ? slice : pick(4), pick(PAGES));
  endfunction

  task automatic pile_search(int rounds);
    int worst_decided;
    int worst_handed;
    model_start(0);
    worst_decided = model_worst_decided;
    worst_handed = model_worst_handed;
    for (int round = 0; round < rounds; round++) begin
      int slice = pick(4);
      int size = 4 + pick(PAGES - 3);
      int parity = model_next_position() % 2;
      int first = model_next_position();
      int stock = 24 + pick(57);
      int wanted[4];
      int churning[$];
      int piled[$];
      model_watch_clear();
      for (int y = 0; y < 4; y++)
        wanted[y] = y == slice ? size : pick(3) == 0 ? PAGES : 0;
      if (wanted[0] + wanted[1] + wanted[2] + wanted[3] == size + 3 * PAGES)
        wanted[(slice + 1 + pick(3)) % 4] = 0;
      for (int y = 0; y < 4; y++)
        if (wanted[y] == 0)
          churning.push_back(y);
        else
          piled.push_back(y);

      // piles at one parity, churn between
      while (piled.size() > 0) begin
        if (model_next_position() % 2 == parity) begin
          int k = pick(piled.size());
          bit [33:0] page = new_page(piled[k]);
          model_watched[page] = 1'b1;
          queue_step(piled[k], page);
          if (--wanted[piled[k]] == 0)
            piled.delete(k);
        end else
          queue_new(churning[pick(churning.size())]);
      end

      // churn, then pages of the parity at random in the churning slices, the other
      // parity's mostly into the first
      while (model_next_position() < first + model_distance - stock)
        queue_new(churning[pick(churning.size())]);
      while (model_next_position() < first + model_distance) begin
        int y = churning[pick(churning.size())];
        if (churning.size() > 1 && model_next_position() % 2 == parity)
          y = churning[1 + pick(churning.size() - 1)];
        else if (churning.size() > 1 && pick(4) > 0)
          y = churning[0];
        queue_new(y);
      end

      // the piles go stale and close
      while (model_piles_open()) begin
        int bank = model_waiting_bank(slice);
        int x = -1;
        for (int y = 0; y < 4; y++)
          if (bank < 0)
            bank = model_waiting_bank(y);
        if (bank >= 0 && pick(100) < 85)
          x = search_evict(slice, bank, 1'b1);
        if (x >= 0)
          queue_new(x);
        else if (model_deciding(slice) && model_evicts_own(slice) && pick(2) == 0)
          queue_new(slice);
        else
          search_slot(slice, parity);
      end
      $display("CHECK close ring pile search seed %0d round %0d: %0d pages of slice %0d and %0d other piles of %0d at %s positions from %0d, the worst forced close %0d behind the count at the decision and %0d at the sequencer in the model",
               seed_value, round, size, slice, 3 - churning.size(), PAGES, parity ? "odd" : "even", first,
               model_worst_decided, model_worst_handed);
      if (model_worst_decided > worst_decided)
        worst_decided = model_worst_decided;
      if (model_worst_handed > worst_handed)
        worst_handed = model_worst_handed;
    end
    model_idle();
    if (model_worst_decided > worst_decided)
      worst_decided = model_worst_decided;
    if (model_worst_handed > worst_handed)
      worst_handed = model_worst_handed;
    settle();
    if (dut.u_close_ring.worst_forced_decided() != worst_decided || dut.u_close_ring.worst_forced_handed() != worst_handed)
      fail($sformatf("the worst forced close was %0d behind the count at the decision and %0d at the sequencer, the model of the stream gives %0d and %0d",
                     dut.u_close_ring.worst_forced_decided(), dut.u_close_ring.worst_forced_handed(), worst_decided,
                     worst_handed));
    $display("CHECK close ring pile search seed %0d: %0d rounds, the worst forced close %0d behind the count at the decision and %0d at the sequencer",
             seed_value, rounds, dut.u_close_ring.worst_forced_decided(), dut.u_close_ring.worst_forced_handed());
  endtask

  // WORKLOAD 7: A PILE WHOSE FORCED CLOSES ALTERNATE BETWEEN THE BANKS
  // Twelve pages of one slice at consecutive positions, put into entries by junk pages so
  // that the oldest is closed alone and the others then alternate between the banks, the
  // second oldest last. One other slice keeps pages at the pile's parity, one at the other
  // parity, and the third starts with the pile's parity. While a forced close waits, each
  // observation evicts a page of its bank's parity: from the keeper of that parity when
  // the new page takes the same parity, else from the third slice, which so turns over to
  // the other parity in time for the next close. Other observations go to the keeper of
  // their own parity and change nothing. The model's forced closes start the pattern, so it
  // meets the pile at whatever distance the page tables close it.
  //
  // With walk, the pile's last two closes (entries 9 and 11) get pages a lap later: W at
  // q + 4,095 and V at q + 4,097 in other slices, which then evict them, and Z at q + 4,096
  // in the pile's slice, which stays open. W and V go where the pattern would put a new
  // page, so that they still hold the waiting close's bank. A miss on W with a walk budget
  // of 1 must skip Z's slot, which is not current, and send V at depth 1. Were q's close
  // skipped, the slot would still hold an older word whose lap bit matches q + 4,096.
  int        planted[int];                // W 0, Z 1 or V 2 at a position
  bit [33:0] walk_page[int];
  int        walk_slice[int];
  bit [5:0]  walk_offset[int];

  function automatic bit queue_planted(int pile_slice, int slice);
    int position = model_next_position();
    if (!planted.exists(position))
      return 1'b0;
    if (planted[position] == 1)
      slice = pile_slice;
    walk_page[position] = new_page(slice);
    walk_slice[position] = slice;
    walk_offset[position] = 6'(10 + planted[position]);
    queue_step(slice, walk_page[position], walk_offset[position]);
    return 1'b1;
  endfunction

  task automatic pile_mixed(int slice, bit walk);
    int        others[3];
    int        keeper[2];
    int        turning;
    int        order[PAGES];
    bit [33:0] junk[PAGES];
    bit [33:0] page;
    int        parity;
    int        first;
    int        last_planted = 0;
    int        walk_from[$];              // positions of W
    int        count = 0;
    for (int y = 0; y < 4; y++)
      if (y != slice)
        others[count++] = y;
    model_start(slice);

    // junk pages, LRU order so that the pile takes entries 10, 11, 1, 0, 3, 2 and so on
    order = '{10, 11, 1, 0, 3, 2, 5, 4, 7, 6, 9, 8};
    for (int i = 0; i < PAGES; i++) begin
      junk[i] = new_page(slice);
      queue_step(slice, junk[i]);
    end
    foreach (order[i])
      queue_step(slice, junk[order[i]]);
    parity = model_next_position() % 2;
    first = model_next_position();
    for (int i = 0; i < PAGES; i++) begin
      page = new_page(slice);
      stale_pages.push_back(page);
      model_watched[page] = 1'b1;
      queue_step(slice, page);
    end
    expected_forced = PAGES;

    // W, Z and V a lap after the last two closes
    foreach (order[i])
      if (walk && (order[i] == 9 || order[i] == 11)) begin
        int q = first + i;
        walk_from.push_back(q + 4095);
        for (int k = 0; k < 3; k++)
          planted[q + 4095 + k] = k;
        last_planted = q + 4097 > last_planted ? q + 4097 : last_planted;
      end
    walk_from.sort();

    // keepers and the turning slice
    keeper[parity] = others[0];
    keeper[1 - parity] = others[1];
    turning = others[2];
    while (model_next_position() < first + model_distance - 3) begin
      int now = model_next_position() % 2;
      queue_new(now != parity || (model_next_position() / 2) % 2 ? keeper[now] : turning);
    end

    while (model_piles_open()) begin
      int now = model_next_position() % 2;
      int bank = model_waiting_bank(slice);
      int x = -1;
      if (bank >= 0 && now == bank && model_evicts_at(keeper[bank], bank))
        x = keeper[bank];
      else if (bank >= 0 && model_evicts_at(turning, bank))
        x = turning;
      else if (bank < 0 && model_evicts_at(keeper[now], now))
        x = keeper[now];
      for (int y = 0; y < 3; y++)
        if (x < 0 && model_full(others[y]) && !model_evicts_at(others[y], bank))
          x = others[y];
      if (queue_planted(slice, x >= 0 ? x : others[0]))
        continue;
      if (x >= 0)
        queue_new(x);
      else
        queue_touch(slice, 0);
    end

    // up to the last of W, Z and V, then twelve new pages in each other slice, which evict
    // every W and V
    if (walk) begin
      while (model_next_position() <= last_planted)
        if (!queue_planted(slice, others[count % 3]))
          queue_new(others[count++ % 3]);
      for (int i = 0; i < 3 * PAGES; i++)
        queue_new(others[i % 3]);
    end
    model_idle();
    settle();
    pile_report($sformatf("at positions %0d to %0d", first, first + PAGES - 1), slice);

    // The budget crosses from the AHB-Lite clock a few cycles after the write ends.
    if (walk) begin
      bit [31:0] status;
      ahb(1'b1, WALK_BUDGET, 32'd1, status);
      tick(WALK_WAIT);
    end
    foreach (walk_from[i])
      walk_over_open(walk_from[i]);
  endtask

  // The walk from W at position start over Z's open slot to V, judged at the fine lookup
  // links against the shadow ring and at the prefetch port
  task automatic walk_over_open(int start);
    bit [33:0] trigger = walk_page[start];
    bit [33:0] open_page = walk_page[start + 1];
    bit [33:0] next_page = walk_page[start + 2];
    bit [39:0] next_line = {next_page, walk_offset[start + 2]};
    bit        sent = 1'b0;
    if (!model_open(walk_slice[start + 1], open_page))
      fail($sformatf("page Z %h at position %0d was closed before the walk over its slot", open_page, start + 1));
    if (model_open(walk_slice[start], trigger) || model_open(walk_slice[start + 2], next_page))
      fail($sformatf("page W %h or page V %h was still open at the walk", trigger, next_page));
    if (dut.u_close_ring.position_of(trigger) != start || dut.u_close_ring.position_of(next_page) != start + 2)
      fail($sformatf("pages W %h and V %h were closed at positions %0d and %0d, expected %0d and %0d", trigger,
                     next_page, dut.u_close_ring.position_of(trigger), dut.u_close_ring.position_of(next_page), start,
                     start + 2));
    prefetched.delete();
    prefetched_depth.delete();
    dut.u_close_ring.begin_walk();
    push(trigger, 6'd63, 1'b0);
    drain();
    tick(WALK_WAIT);
    void'(dut.u_close_ring.end_walk(trigger, 16'(start), 1));
    foreach (prefetched[i])
      if (prefetched[i] == next_line && prefetched_depth[i] == 2'd1)
        sent = 1'b1;
      else if (prefetched_depth[i] != 2'd0)
        fail($sformatf("the walk from page W %h at position %0d prefetched line %h at depth %0d, expected only page V's line %h at depth 1",
                       trigger, start, prefetched[i], prefetched_depth[i], next_line));
    if (!sent)
      fail($sformatf("the walk from page W %h at position %0d prefetched no line %h of page V at depth 1", trigger, start,
                     next_line));
    $display("CHECK close ring walk %s: from page W %h at position %0d over page Z %h, still open at position %0d, to page V %h: %s",
             test_name, trigger, start, open_page, start + 1, next_page,
             sent ? "line of V prefetched at depth 1" : "no line of V at depth 1");
  endtask

  task automatic finish();
    dut.u_close_ring.finish_report();
    if (dut.u_close_ring.closes(1'b1) < expected_forced)
      fail($sformatf("%0d forced closes, the workload makes at least %0d", dut.u_close_ring.closes(1'b1),
                     expected_forced));
    if (planned && dut.u_close_ring.closes(1'b1) != model_forced)
      fail($sformatf("%0d forced closes, the model of the stream makes %0d", dut.u_close_ring.closes(1'b1),
                     model_forced));
    $display("CHECK close ring bench %s: %0d core cycles, %0d failures", test_name, cycle,
             errors + dut.u_close_ring.failures);
    $finish;
  endtask

  // MAIN
  initial begin
    string  text;
    longint seed;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    if ($value$plusargs("hclk_period_ns=%s", text))
      ahb_period = text.atoreal();
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 1);
      seed_value = seed;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    // A random start state can trip the design's assertions before the resets act.
    $assertoff;

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(0.37);
        forever begin
          #(ahb_period / 2.0);
          hclk = ~hclk;
        end
      end
    join_none

    #(0.05);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    start_up();

    case (test_name)
      "stride":       stride(3'b001, 4000, 1'b0);
      "stride_three": stride(3'b111, 4000, 1'b0);
      "stride_array": stride(3'b111, 4000, 1'b1);
      "review_case":  review_case();
      "hot_sixth":    hot_page(6);
      "hot_second":   hot_page(2);
      "pile_bank":    pile(2, 1'b0);
      "pile_runs":    pile(2, 1'b1);
      "pile_search":  pile_search(2);
      "pile_mixed":   pile_mixed(2, 1'b0);
      "pile_walk":    pile_mixed(2, 1'b1);
      "stress":       begin watchdog_cycles = 60000; stress(3); end
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish();
  end

endmodule
