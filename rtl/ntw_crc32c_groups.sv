// CRC32C contribution of each 4-byte group of a beat, taken to the end of the beat
module ntw_crc32c_groups
  import ntw_crc32c_pkg::*;
(
  input  logic [255:0] beat,
  output logic [255:0] partials
);

  for (genvar group = 0; group < 8; group++) begin : g_group
    localparam crc_matrix_t MATRIX = group_matrix(group);
    assign partials[32 * group +: 32] = multiply(MATRIX, beat[32 * group +: 32]);
  end

endmodule
