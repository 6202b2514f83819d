// One CRC32C step (Castagnoli, reflected 0x82F63B78) over bytes [first_byte, first_byte + count) of a beat
module ntw_crc32c_update (
  input  logic [31:0]  state,
  input  logic [255:0] data,
  input  logic [4:0]   first_byte,
  input  logic [5:0]   count,
  output logic [31:0]  next_state
);

  // We move the used bytes to the end of a 32-byte window with zeros ahead of
  // them, which a CRC from a zero state ignores, and XOR the state into the
  // first four used bytes. State bytes that fall past the window (count below
  // 4) go straight to the result. One fixed XOR matrix then serves every
  // first_byte and count. first_byte + count must not exceed 32.

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  typedef logic [32*256-1:0] matrix_t;

  // row r: window bits that feed bit r of the CRC of the window from a zero state
  function automatic matrix_t window_matrix();
    matrix_t rows;
    logic [31:0] column;
    logic feedback;
    rows = '0;
    for (int position = 0; position < 256; position++) begin
      column = '0;
      for (int step = position; step < 256; step++) begin
        feedback = column[0] ^ (step == position);
        column = (column >> 1) ^ (feedback ? POLYNOMIAL : 32'h0);
      end
      for (int row = 0; row < 32; row++) begin
        rows[256*row + position] = column[row];
      end
    end
    return rows;
  endfunction

  localparam matrix_t WINDOW_MATRIX = window_matrix();

  // used bytes to the end of the window
  logic [5:0]   end_byte;
  logic [31:0]  used;
  logic [255:0] masked;
  logic [8:0]   state_shift;
  logic [8:0]   data_shift;
  logic [255:0] aligned;

  assign end_byte = {1'b0, first_byte} + count;
  assign used = (32'hFFFF_FFFF << first_byte) & ~(32'hFFFF_FFFF << end_byte);

  for (genvar index = 0; index < 32; index++) begin : mask
    assign masked[8*index +: 8] = data[8*index +: 8] & {8{used[index]}};
  end

  assign state_shift = {6'd32 - count, 3'b000};
  assign data_shift = {6'd32 - end_byte, 3'b000};
  assign aligned = masked << data_shift;

  // state over the first used bytes
  logic [287:0] placed_state;
  logic [287:0] window;

  assign placed_state = {256'b0, state} << state_shift;
  assign window = {32'b0, aligned} ^ placed_state;

  for (genvar row = 0; row < 32; row++) begin : fold
    assign next_state[row] = ^(window[255:0] & WINDOW_MATRIX[256*row +: 256]) ^ window[256 + row];
  end

endmodule
