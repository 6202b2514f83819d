// CRC32C (Castagnoli, reflected) matrices for the 256-bit digest pipeline
package ntw_crc32c_pkg;

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;
  localparam logic [31:0] SEED = 32'hFFFFFFFF;

  // 32 x 32 matrix over GF(2), row i in bits [32 * i +: 32]
  typedef logic [1023:0] crc_matrix_t;

  // register after a number of zero bits
  function automatic logic [31:0] shift_forward(input logic [31:0] state, input int bits);
    logic [31:0] value;
    value = state;
    for (int step = 0; step < bits; step++) begin
      if (value[0]) begin
        value = (value >> 1) ^ POLYNOMIAL;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  // register before a number of zero bits
  function automatic logic [31:0] shift_back(input logic [31:0] state, input int bits);
    logic [31:0] value;
    value = state;
    for (int step = 0; step < bits; step++) begin
      if (value[31]) begin
        value = ((value ^ POLYNOMIAL) << 1) | 32'd1;
      end else begin
        value = value << 1;
      end
    end
    return value;
  endfunction

  // zero-byte shift, forward for positive counts and backward for negative ones
  function automatic crc_matrix_t shift_matrix(input int bytes);
    crc_matrix_t matrix;
    logic [31:0] column;
    matrix = '0;
    for (int j = 0; j < 32; j++) begin
      if (bytes >= 0) begin
        column = shift_forward(32'd1 << j, 8 * bytes);
      end else begin
        column = shift_back(32'd1 << j, -8 * bytes);
      end
      for (int i = 0; i < 32; i++) begin
        matrix[32 * i + j] = column[i];
      end
    end
    return matrix;
  endfunction

  // contribution of bytes 4g to 4g+3 of a 32-byte beat to the register at the end of the beat
  function automatic crc_matrix_t group_matrix(input int group);
    crc_matrix_t matrix;
    logic [31:0] column;
    matrix = '0;
    for (int j = 0; j < 32; j++) begin
      column = shift_forward(POLYNOMIAL, 255 - 32 * group - j);
      for (int i = 0; i < 32; i++) begin
        matrix[32 * i + j] = column[i];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0] multiply(input crc_matrix_t matrix, input logic [31:0] value);
    logic [31:0] product;
    for (int i = 0; i < 32; i++) begin
      product[i] = ^(matrix[32 * i +: 32] & value);
    end
    return product;
  endfunction

  // Register value that stands for the seed placed just before byte START of a beat, taken to the
  // end of that beat. Bytes below START must then enter the beat as zeros.
  function automatic logic [31:0] start_value(input int start);
    return shift_forward(SEED, 8 * (32 - start));
  endfunction

endpackage
