// Net port: PDU stream, window credits and R2T headers in net_clk
//
// PDU beats leave the PDU FIFO through a register stage that drives every
// net_pdu_* output. For each beat loaded there we track the PDU's remaining
// length and keep a running CRC32C of its data bytes, two cycles behind.
// When a core reset flushes the FIFO in the middle of a PDU, we finish that
// PDU to its PLEN with zero bytes, put the inverse of the data digest into
// its last four bytes when DDGSTF is set, and mark its last beat with
// net_pdu_error.
module ntw_net_port
  import ntw_pkg::*;
(
  input  logic         scan_enable,
  input  logic         net_clock,
  input  logic         net_reset,
  input  logic         core_reset_in_net,
  input  logic         net_crossing_reset,
  output logic         net_pdu_valid,
  input  logic         net_pdu_ready,
  output logic [255:0] net_pdu_data,
  output logic [5:0]   net_pdu_bytes,
  output logic         net_pdu_last,
  output logic [5:0]   net_pdu_conn,
  output logic         net_pdu_error,
  input  logic         net_win_valid,
  output logic         net_win_ready,
  input  logic [5:0]   net_win_conn,
  input  logic [19:0]  net_win_bytes,
  input  logic         net_r2t_valid,
  output logic         net_r2t_ready,
  input  logic [5:0]   net_r2t_conn,
  input  logic [127:0] net_r2t_data,
  input  logic         core_clock,
  input  logic         core_reset,
  input  logic         net_reset_in_core,
  input  logic         pdu_valid,
  output logic         pdu_ready,
  input  pdu_beat_t    pdu_beat,
  output logic         r2t_valid,
  input  logic         r2t_ready,
  output r2t_t         r2t,
  output logic         credit_valid,
  input  logic         credit_ready,
  output credit_t      credit
);

  // Crossing resets. net_crossing_reset equals net_side_reset from a flop of its own, and resets the write
  // sides of the R2T and credit FIFOs alone, so that net_r2t_ready and net_win_ready see a light load.
  logic net_side_reset;
  logic core_side_reset;

  assign net_side_reset = net_reset | core_reset_in_net;
  assign core_side_reset = core_reset | net_reset_in_core;

  // PDU FIFO, core to net
  logic      queued_valid;
  logic      queued_take;
  pdu_beat_t queued;
  logic [6:0] queued_count;

  ntw_pdu_fifo pdu_fifo (
    .scan_enable(scan_enable),
    .write_clock(core_clock),
    .write_reset(core_side_reset),
    .write_valid(pdu_valid),
    .write_ready(pdu_ready),
    .write_beat (pdu_beat),
    .read_clock (net_clock),
    .read_reset (net_side_reset),
    .read_valid (queued_valid),
    .read_ready (queued_take),
    .read_beat  (queued),
    .read_count (queued_count)
  );

  // R2T and credit FIFOs, net to core
  ntw_async_fifo #(
    .WIDTH($bits(r2t_t)),
    .DEPTH(4),
    .OUTPUT_REGISTER(1'b1)
  ) r2t_fifo (
    .scan_enable(scan_enable),
    .write_clock(net_clock),
    .write_reset(net_crossing_reset),
    .write_valid(net_r2t_valid),
    .write_ready(net_r2t_ready),
    .write_data ({net_r2t_conn, net_r2t_data}),
    .read_clock (core_clock),
    .read_reset (core_side_reset),
    .read_valid (r2t_valid),
    .read_ready (r2t_ready),
    .read_data  (r2t)
  );

  ntw_async_fifo #(
    .WIDTH($bits(credit_t)),
    .DEPTH(4)
  ) credit_fifo (
    .scan_enable(scan_enable),
    .write_clock(net_clock),
    .write_reset(net_crossing_reset),
    .write_valid(net_win_valid),
    .write_ready(net_win_ready),
    .write_data ({net_win_conn, net_win_bytes}),
    .read_clock (core_clock),
    .read_reset (core_side_reset),
    .read_valid (credit_valid),
    .read_ready (credit_ready),
    .read_data  (credit)
  );

  // finishing state
  typedef enum logic [1:0] {
    FINISH_IDLE,
    FINISH_FILL,
    FINISH_DIGEST
  } finish_t;

  finish_t    finish;
  logic [8:0] filling;

  // PDU position, counted at load
  logic                    open;
  logic                    pdu_digest;
  logic                    pdu_has_data;
  logic [LENGTH_WIDTH-1:0] pdu_left;
  logic [5:0]              digest_left;
  logic [7:0]              header_left;

  // data digest of the PDU on the stream
  logic        data_started;
  logic        fold_pending;
  logic        fold_restart;
  logic        fold_zero;
  logic [4:0]  fold_first;
  logic [5:0]  fold_count;
  logic        term_valid;
  logic        term_restart;
  logic [31:0] term;
  logic [4:0]  term_trailing;
  logic [31:0] digest_state;
  logic [4:0]  trailing;
  logic        digest_busy;

  // fill beats
  logic         fill_has_digest;
  logic [5:0]   fill_bytes;
  logic [255:0] fill_data;
  logic [6:0]   digest_index [32];

  assign fill_bytes = (pdu_left > LENGTH_WIDTH'(BEAT_BYTES)) ? 6'(BEAT_BYTES) : pdu_left[5:0];
  assign fill_has_digest = pdu_digest & (pdu_left < LENGTH_WIDTH'(BEAT_BYTES + 4));

  // Digest byte k of the PDU sits at beat byte pdu_left - 4 + k. The digest
  // state is the CRC32C before its final inversion, so it is already the
  // inverse of the correct digest. The byte lanes take their own copy of
  // pdu_left, so that the copy in the load arithmetic keeps a light load.
  always_comb begin
    fill_data = '0;
    for (int index = 0; index < BEAT_BYTES; index++) begin
      digest_index[index] = 7'(index) + 7'd4 - {1'b0, digest_left};
      if (fill_has_digest && digest_index[index] < 7'd4) begin
        fill_data[8*index +: 8] = digest_state[8*digest_index[index][1:0] +: 8];
      end
    end
  end

  // load into the output register
  logic                    output_free;
  logic                    load_queued;
  logic                    load_fill;
  logic                    load_digest;
  logic                    load;
  logic                    preview;
  logic                    from_queue;
  logic                    load_first;
  logic [5:0]              load_bytes;
  logic                    load_last;
  logic                    start_allowed;

  assign output_free = ~net_pdu_valid | net_pdu_ready;
  assign load_queued = output_free & queued_valid & (finish == FINISH_IDLE) & start_allowed;
  assign load_fill = output_free & (finish == FINISH_FILL) & ~fill_has_digest;
  assign load_digest = output_free & (finish == FINISH_DIGEST) & ~digest_busy;
  assign load = load_queued | load_fill | load_digest;
  assign preview = (finish == FINISH_FILL) & fill_has_digest & ~digest_busy;
  assign queued_take = output_free & (finish == FINISH_IDLE) & start_allowed;

  // The beat that a load would take follows from registers alone, so that
  // net_pdu_ready only drives the load gate and a few enables.
  assign from_queue = finish == FINISH_IDLE;
  assign load_first = from_queue & ~open;
  assign load_bytes = from_queue ? queued.bytes : fill_bytes;
  assign load_last = from_queue ? queued.last : (pdu_left <= LENGTH_WIDTH'(BEAT_BYTES));

  // Data bytes of this beat. The header fields come from a PDU's first beat.
  // We compare the remaining length only against beat-sized values, so no
  // long carry chain sits behind the memory output.
  logic [LENGTH_WIDTH-1:0] header_length;
  logic [7:0]              header_offset;
  logic                    header_digest;
  logic [LENGTH_WIDTH-1:0] current_left;
  logic [7:0]              current_header;
  logic                    current_digest;
  logic                    current_has_data;
  logic [2:0]              tail;
  logic                    data_ends;
  logic [5:0]              data_end;
  logic                    in_header;
  logic [5:0]              data_start;
  logic [4:0]              beat_first;
  logic [5:0]              beat_count;

  assign header_length = queued.data[32 +: LENGTH_WIDTH];
  assign header_offset = queued.data[24 +: 8];
  assign header_digest = queued.data[8 + FLAG_DDGSTF];

  // A PDU starts on the stream only once START_BEATS of its beats, or all of them, are in the FIFO. The
  // landing side delivers one beat per host_clk cycle, with bubbles and interleaved control beats, so a PDU
  // started on its first beat would show idle cycles even though its data keeps ahead of the stream.
  localparam int START_BEATS = 8;

  assign start_allowed = open | (queued_count >= 7'(START_BEATS)) | (header_length <= LENGTH_WIDTH'({queued_count, 5'b0}));

  assign current_left = load_first ? header_length : pdu_left;
  assign current_header = load_first ? header_offset : header_left;
  assign current_digest = load_first ? header_digest : pdu_digest;
  assign current_has_data = load_first ? (header_offset != 8'd0) : pdu_has_data;
  assign tail = {current_digest, 2'b00};

  // data ends inside this beat when fewer than bytes + tail remain
  assign data_ends = (current_left[LENGTH_WIDTH-1:6] == '0) && ({1'b0, current_left[5:0]} < {1'b0, load_bytes} + 7'(tail));

  always_comb begin
    if (!data_ends) begin
      data_end = load_bytes;
    end else if (current_left[5:0] > 6'(tail)) begin
      data_end = current_left[5:0] - 6'(tail);
    end else begin
      data_end = 6'd0;
    end
  end

  assign in_header = current_header >= {2'b00, load_bytes};
  assign data_start = in_header ? load_bytes : current_header[5:0];
  assign beat_first = data_start[4:0];
  assign beat_count = (current_has_data && data_end > data_start) ? data_end - data_start : 6'd0;

  always_ff @(posedge net_clock) begin
    if (net_reset) begin
      open <= 1'b0;
    end else if (load) begin
      open <= ~load_last;
    end
  end

  // The output register and the PDU position are clocked through a gate enabled by load, so that
  // net_pdu_ready, which arrives late from the TCP engine, reaches one gate instead of the enables of
  // some 300 flops. Their data inputs follow from registers alone.
  logic load_clock;

  ntw_clock_gate u_load_gate (
    .clock      (net_clock),
    .enable     (load),
    .test_enable(scan_enable),
    .gated_clock(load_clock)
  );

  always_ff @(posedge load_clock) begin
    pdu_left <= current_left - LENGTH_WIDTH'(load_bytes);
    digest_left <= current_left[5:0] - load_bytes;
    header_left <= in_header ? current_header - {2'b00, load_bytes} : 8'd0;
  end

  always_ff @(posedge net_clock) begin
    if (load_queued && load_first) begin
      pdu_digest <= header_digest;
      pdu_has_data <= header_offset != 8'd0;
    end
  end

  // output register
  always_ff @(posedge net_clock) begin
    if (net_reset) begin
      net_pdu_valid <= 1'b0;
    end else if (load) begin
      net_pdu_valid <= 1'b1;
    end else if (net_pdu_ready) begin
      net_pdu_valid <= 1'b0;
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_output_data
    always_ff @(posedge load_clock) begin
      net_pdu_data[32*slice +: 32] <= filling[slice] ? fill_data[32*slice +: 32] : queued.data[32*slice +: 32];
    end
  end

  always_ff @(posedge load_clock) begin
    if (filling[8]) begin
      net_pdu_bytes <= fill_bytes;
      net_pdu_last <= load_last;
      net_pdu_error <= load_last;
    end else begin
      net_pdu_bytes <= queued.bytes;
      net_pdu_last <= queued.last;
      net_pdu_conn <= queued.connection;
      net_pdu_error <= queued.error;
    end
  end

  // Finishing. A digest-bearing fill beat first folds its own zero data
  // bytes (preview) and is loaded once that fold has landed, so the digest
  // covers every data byte up to PLEN-5.
  finish_t    next_finish;

  always_comb begin
    next_finish = finish;
    unique case (finish)
      FINISH_IDLE: begin
        if (core_reset_in_net && open) begin
          next_finish = FINISH_FILL;
        end
      end
      FINISH_FILL: begin
        if (preview) begin
          next_finish = FINISH_DIGEST;
        end else if (load_fill && load_last) begin
          next_finish = FINISH_IDLE;
        end
      end
      FINISH_DIGEST: begin
        if (load_digest && load_last) begin
          next_finish = FINISH_IDLE;
        end else if (load_digest) begin
          next_finish = FINISH_FILL;
        end
      end
    endcase
  end

  // filling copies finish != FINISH_IDLE, once per 32 bits of the output data and once for its fields
  always_ff @(posedge net_clock) begin
    if (net_reset) begin
      finish <= FINISH_IDLE;
      filling <= '0;
    end else begin
      finish <= next_finish;
      filling <= {9{next_finish != FINISH_IDLE}};
    end
  end

  // Running CRC32C. Every beat is folded whole, with the bytes outside the
  // data region as zeros, starting from a zero state; zeros ahead of the data
  // then change nothing and the init value enters as a separate term for the
  // beat holding the first data byte. Zeros after the data end (trailing) are
  // taken out again one byte per cycle once the data has ended. This keeps
  // the loop down to one fixed 32-byte step. Every beat but the last of a
  // PDU must carry 32 bytes.
  always_ff @(posedge net_clock) begin
    if (net_reset) begin
      data_started <= 1'b0;
      fold_pending <= 1'b0;
    end else begin
      if (load_queued && load_first) begin
        data_started <= beat_count != 6'd0;
      end else if ((load_queued || load_fill || preview) && beat_count != 6'd0) begin
        data_started <= 1'b1;
      end
      fold_pending <= (load_queued | load_fill | preview) & (beat_count != 6'd0);
    end
  end

  always_ff @(posedge net_clock) begin
    if (load_queued || load_fill || preview) begin
      fold_restart <= load_first | ~data_started;
      fold_zero <= preview;
      fold_first <= beat_first;
      fold_count <= beat_count;
    end
  end

  // fold terms, the cycle after the load
  logic [5:0]   fold_end;
  logic [31:0]  fold_used;
  logic [255:0] fold_data;
  logic [31:0]  data_term;
  logic [31:0]  start_term;

  assign fold_end = {1'b0, fold_first} + fold_count;
  assign fold_used = (32'hFFFF_FFFF << fold_first) & ~(32'hFFFF_FFFF << fold_end);

  for (genvar index = 0; index < BEAT_BYTES; index++) begin : fold_mask
    assign fold_data[8*index +: 8] = net_pdu_data[8*index +: 8] & {8{fold_used[index] & ~fold_zero}};
  end

  ntw_crc32c_update data_fold (
    .state     (32'h0),
    .data      (fold_data),
    .first_byte(5'd0),
    .count     (6'(BEAT_BYTES)),
    .next_state(data_term)
  );

  // the init value carried over the rest of the beat
  ntw_crc32c_update start_fold (
    .state     (32'hFFFF_FFFF),
    .data      (256'h0),
    .first_byte(5'd0),
    .count     (6'(BEAT_BYTES) - {1'b0, fold_first}),
    .next_state(start_term)
  );

  always_ff @(posedge net_clock) begin
    if (net_reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= fold_pending;
    end
  end

  always_ff @(posedge net_clock) begin
    if (fold_pending) begin
      term <= data_term ^ (fold_restart ? start_term : 32'h0);
      term_restart <= fold_restart;
      term_trailing <= 5'(6'(BEAT_BYTES) - fold_end);
    end
  end

  // digest state: one 32-byte step per folded beat, then trailing zeros out
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  function automatic logic [31:0] rewind_byte(logic [31:0] value);
    logic [31:0] result;
    logic low;
    result = value;
    for (int step = 0; step < 8; step++) begin
      low = result[31];
      result = ((result ^ (low ? POLYNOMIAL : 32'h0)) << 1) | {31'b0, low};
    end
    return result;
  endfunction

  logic [31:0] advanced;

  ntw_crc32c_update advance (
    .state     (digest_state),
    .data      (256'h0),
    .first_byte(5'd0),
    .count     (6'(BEAT_BYTES)),
    .next_state(advanced)
  );

  always_ff @(posedge net_clock) begin
    if (net_reset) begin
      trailing <= '0;
    end else if (term_valid) begin
      trailing <= term_trailing;
    end else if (trailing != 5'd0) begin
      trailing <= trailing - 1'b1;
    end
  end

  always_ff @(posedge net_clock) begin
    if (term_valid) begin
      digest_state <= (term_restart ? 32'h0 : advanced) ^ term;
    end else if (trailing != 5'd0) begin
      digest_state <= rewind_byte(digest_state);
    end
  end

  assign digest_busy = fold_pending | term_valid | (trailing != 5'd0);

endmodule
