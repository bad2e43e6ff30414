// Read data of one SRAM pair, selected in the pair's channel.
module read_pair (
  input  logic             select,      // 1 for the right SRAM
  input  logic [1:0][31:0] read_data,   // capture registers, left SRAM in 0
  output logic [31:0]      pair_data
);

  assign pair_data = read_data[select];

endmodule
