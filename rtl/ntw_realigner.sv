// 256-bit byte realigner of the PDU assembler.
// Each item is rotated so that its first valid byte lands on the next free lane of the beat under
// assembly, then merged with the bytes held back from earlier items. On emit the merged beat leaves,
// and the lanes of the rotated item that overflowed it are held as the start of the next beat.
// Rotation and merge are one pipeline stage each. The clock is the assembler's gated pipeline clock,
// so every edge is a pipeline step.
module ntw_realigner (
  input  logic         clock,

  input  logic [255:0] item_data,
  input  logic [4:0]   rotation,
  input  logic [5:0]   held_lanes,
  input  logic [5:0]   zero_end,
  input  logic         emit,

  output logic [255:0] merged
);

  // rotation, one lane step per bit
  logic [255:0] rotate_stage [6];

  assign rotate_stage[0] = item_data;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_rotate
    localparam int SHIFT = 8 * (1 << bit_index);
    assign rotate_stage[bit_index + 1] = rotation[bit_index]
        ? {rotate_stage[bit_index][255 - SHIFT:0], rotate_stage[bit_index][255 -: SHIFT]}
        : rotate_stage[bit_index];
  end

  // lane selects
  logic [31:0] held_select;
  logic [31:0] zero_select;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      held_select[lane] = lane < held_lanes;
      zero_select[lane] = (lane >= held_lanes) && (lane < zero_end);
    end
  end

  // rotation stage
  logic [255:0] rotated;
  logic [31:0]  rotated_held;
  logic [31:0]  rotated_zero;
  logic         rotated_emit;

  always_ff @(posedge clock) begin
    rotated <= rotate_stage[5];
    rotated_held <= held_select;
    rotated_zero <= zero_select;
    rotated_emit <= emit;
  end

  // merge stage
  logic [255:0] held;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if (rotated_held[lane]) begin
        merged[8 * lane +: 8] = held[8 * lane +: 8];
      end else if (rotated_zero[lane]) begin
        merged[8 * lane +: 8] = 8'd0;
      end else begin
        merged[8 * lane +: 8] = rotated[8 * lane +: 8];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (rotated_emit) begin
      held <= rotated;
    end else begin
      held <= merged;
    end
  end

endmodule
