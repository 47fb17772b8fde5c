// One slice of the prefetch engine: open pages, index, records and replay streams.
module tpf_slice #(
  parameter REPLAY_STREAMS = 8
) (
  input         clk_core,
  input         rst_n,              // synchronous, registered at the top
  input         test_mode,
  input         scan_en,
  input  [11:0] scan_in,
  output [11:0] scan_out,

  // OBSERVATION FROM THE INTAKE
  input         obs_valid,
  output        obs_ready,
  input  [33:0] obs_page,
  input  [5:0]  obs_offset,
  input  [7:0]  obs_set,
  input  [17:0] obs_tag,
  input         obs_miss,

  // FEEDBACK FROM THE INTAKE
  input         fb_valid,
  output        fb_ready,
  input  [7:0]  fb_set,
  input  [17:0] fb_tag,
  input  [1:0]  fb_kind,

  // PAGE OPEN AND RING POSITION
  output        open_valid,
  input         open_ready,
  output [3:0]  open_entry,
  input         pos_valid,
  output        pos_ready,
  input  [3:0]  pos_entry,
  input  [15:0] pos_position,
  input  [15:0] pos_count,          // reservation count, broadcast every cycle

  // PAGE CLOSE
  output        close_valid,
  input         close_ready,
  output [33:0] close_page,
  output [15:0] close_position,
  output [3:0]  close_count,

  // TRIGGER TO THE HISTORY SEQUENCER
  output        trig_valid,
  input         trig_ready,
  output [33:0] trig_page,
  output [11:0] trig_position,

  // FINE LOOKUP FROM A WALKER
  input         fine_valid,
  output        fine_ready,
  input  [33:0] fine_page,
  input  [7:0]  fine_set,
  input  [17:0] fine_tag,
  input  [1:0]  fine_depth,

  // REPLAY LINES TO THE ISSUE STAGE
  output        rpl_valid,
  input         rpl_ready,
  output [39:0] rpl_line,
  output [1:0]  rpl_confidence,
  output [1:0]  rpl_depth,

  // STATIC CONFIGURATION
  input         cfg_own_replay,

  // MEMORY BIST
  input         bist_start,
  output        bist_done,
  output [3:0]  bist_fail,          // index way 0, index way 1, record way 0, record way 1
  output [31:0] bist_fail_addr,     // 8 bits each, same order

  // DROP EVENTS FOR THE COUNTERS
  output [2:0]  stat_drops,

  output        init_done
);

endmodule
