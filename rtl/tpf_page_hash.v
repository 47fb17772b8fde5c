// Home slice, index set and partial tag of a page number.
module tpf_page_hash (
  input  [33:0] page,
  output [1:0]  home,
  output [7:0]  set,
  output [17:0] tag
);

  assign home = page[1:0] ^ page[11:10] ^ page[21:20] ^ page[31:30];
  assign set = page[9:2] ^ page[19:12] ^ page[29:22];
  assign tag = page[27:10] ^ {page[33:28], 12'b0};

endmodule
