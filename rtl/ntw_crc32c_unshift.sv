// CRC32C register taken back over 0 to 3 times STEP_BYTES zero bytes
module ntw_crc32c_unshift
  import ntw_crc32c_pkg::*;
#(
  parameter int STEP_BYTES = 1
) (
  input  logic [31:0] value,
  input  logic [1:0]  steps,
  output logic [31:0] result
);

  localparam crc_matrix_t BACK_ONE = shift_matrix(-STEP_BYTES);
  localparam crc_matrix_t BACK_TWO = shift_matrix(-2 * STEP_BYTES);
  localparam crc_matrix_t BACK_THREE = shift_matrix(-3 * STEP_BYTES);

  always_comb begin
    case (steps)
      2'd1: result = multiply(BACK_ONE, value);
      2'd2: result = multiply(BACK_TWO, value);
      2'd3: result = multiply(BACK_THREE, value);
      default: result = value;
    endcase
  end

endmodule
