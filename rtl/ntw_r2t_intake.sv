// R2T intake: takes R2Ts from the core side of the R2T FIFO into the slot table's R2T operation and counts the
// ones the table drops. The header fields go to the table as they are, and the table adds up the end of the range.
module ntw_r2t_intake
  import ntw_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        abort,

  // core side of the R2T FIFO
  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  r2t_t        fifo_data,

  // slot table R2T operation
  output logic        check_valid,
  input  logic        check_ready,
  output r2t_check_t  check,
  input  logic        result_valid,
  input  logic        result_accepted,

  output logic        bad_r2t
);

  logic [31:0] offset_word;
  logic [31:0] length_word;
  r2t_check_t arriving;

  assign offset_word = fifo_data.header[63:32];
  assign length_word = fifo_data.header[95:64];

  // R2TO and R2TL of 2^24 or more can never lie inside a command, so they are only flagged
  always_comb begin
    arriving.connection = fifo_data.connection;
    arriving.command_id = fifo_data.header[15:0];
    arriving.tag = fifo_data.header[31:16];
    arriving.offset = offset_word[LENGTH_WIDTH-1:0];
    arriving.length = length_word[LENGTH_WIDTH-1:0];
    arriving.range_bad = offset_word[31:LENGTH_WIDTH] != '0
                      || length_word[31:LENGTH_WIDTH] != '0
                      || length_word == 32'd0;
  end

  // Each R2T waits here until the table takes it. While the core aborts, R2Ts are taken from the FIFO and
  // discarded uncounted with the rest of the aborted work.
  //
  // The register loads only while it is empty, so the table's late R2T accept reaches one flop and not the 81
  // of the header or the FIFO's read side. An R2T right behind an accepted one waits one more cycle.
  logic held_valid;
  logic load;

  assign load = !reset && (abort || !held_valid);
  assign fifo_ready = load;
  assign check_valid = held_valid && !abort;

  always_ff @(posedge clock) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (load) begin
      held_valid <= fifo_valid && !abort;
    end else if (check_ready) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (load && fifo_valid) begin
      check <= arriving;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      bad_r2t <= 1'b0;
    end else begin
      bad_r2t <= result_valid && !result_accepted && !abort;
    end
  end

endmodule
