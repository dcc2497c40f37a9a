// Three reads that can pass the end of five-entry arrays, and one that cannot.
module index_reads_five (
  input  wire [2:0] first,
  input  wire [2:0] second,
  input  wire [4:0] flags,
  input  wire [9:0] modes,
  input  wire [7:0] codes,
  output wire       first_flag,
  output wire       second_flag,
  output wire [1:0] first_mode,
  output wire       first_code
);

  assign first_flag = flags[first];
  assign second_flag = flags[second];
  assign first_mode = modes[2*first+1 -: 2];
  assign first_code = codes[first];

endmodule
