// Round-robin pick among four requests, starting after the last one served.
module tpf_round_robin (
  input  [3:0] request,
  input  [1:0] last,
  output       any,
  output [1:0] pick
);

  wire [1:0] first = last + 2'd1;
  wire [1:0] second = last + 2'd2;
  wire [1:0] third = last + 2'd3;

  assign any = |request;
  assign pick = request[first]  ? first :
                request[second] ? second :
                request[third]  ? third :
                last;

endmodule
