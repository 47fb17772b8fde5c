`timescale 1ns/1ps

// The design's REPLAY_STREAMS comes from this module's parameter, which the simulator sets
// from its command line, and the bench is told the value.
module tpf_tb_replay_streams #(parameter int STREAMS = 12) ();
  defparam tpf_tb.dut.REPLAY_STREAMS = STREAMS;

  initial tpf_tb.replay_streams = STREAMS;
endmodule
