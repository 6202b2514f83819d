// Read sequencer: turns each issued PDU into its host reads, one per cycle, and queues its job for the assembler.
//
// The slot table hands over each PDU from its own registers: the first read ready made, which goes straight to
// the tracker when the sequencer is idle, and the rest as at most two block ranges. In that same cycle the
// sequencer works out the first read of the second range and aligns what is left of both, so every later read
// starts 32-byte aligned and takes min(1024, bytes left). The scheduler reserves a program and a job place at each
// grant, so neither queue can overflow.
module ntw_read_sequencer
  import ntw_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  abort,
  input  logic                  scan_enable,

  // reservations at the grant
  input  logic                  grant,
  output logic                  can_take,

  // from the slot table's issue operation, registered
  input  logic                  granted_valid,
  input  granted_reads_t        granted_reads,
  input  pdu_job_t              granted_job,

  // reads to the tracker
  output logic                  data_request_valid,
  input  logic                  data_request_ready,
  output data_request_t         data_request,

  // jobs to the assembler
  output logic                  job_valid,
  input  logic                  job_ready,
  output pdu_job_t              job
);

  localparam int PROGRAMS = 2;
  localparam int JOBS = 2;
  localparam logic [LENGTH_WIDTH-1:0] READ_LIMIT = LENGTH_WIDTH'(1024);

  // A range's address is kept as address[63:24] (high), address[23:10] (low) and address[9:5] (lane), with
  // high + 1 from the slot table. Each read adds 1 KiB to low, and a range is shorter than 2^24 bytes, so its
  // reads cross at most one 16 MiB boundary and high needs no adder of its own. A range whose start already
  // crossed one never reaches the next, so its high + 1 is never used.
  typedef struct packed {
    logic                    valid;
    logic                    last;
    logic [39:0]             high;
    logic [39:0]             high_next;
    logic [13:0]             low;
    logic [4:0]              lane;
    logic [LENGTH_WIDTH-1:0] left;
  } aligned_range_t;

  typedef struct packed {
    logic           first_pending;
    read_piece_t    first;
    logic           second_pending;
    read_piece_t    second;
    aligned_range_t rest;
    logic           tail_pending;
    read_piece_t    tail;
    aligned_range_t tail_rest;
  } prepared_t;

  logic out_free;
  logic held_valid;
  logic [1:0] programs_reserved;
  logic [1:0] jobs_reserved;
  logic program_finished;
  logic job_taken;

  assign out_free = !held_valid || data_request_ready;
  assign job_taken = job_valid && job_ready;
  assign can_take = programs_reserved != 2'(PROGRAMS) && jobs_reserved != 2'(JOBS);

  // ---------------------------------------------------------------------------------------------------------------
  // program queue; the table's registered hand-over serves as the preparation stage

  logic prepare_valid;
  logic prepare_first_sent;
  granted_reads_t prepare;

  prepared_t queue [PROGRAMS];
  logic queue_read;
  logic [5:0] head_select;
  logic queue_write;
  logic [1:0] queue_count;
  logic halt;
  logic idle;
  logic direct;
  logic direct_now;
  logic direct_held;
  logic direct_only;

  assign halt = reset || abort;
  assign idle = queue_count == 2'd0;
  assign direct_only = !granted_reads.second_valid && !granted_reads.rest_valid && !granted_reads.tail_valid;

  // The first read goes to the tracker in the cycle it arrives when nothing is held, or into the output register
  // when the read held there leaves in this cycle.
  assign direct_now = granted_valid && idle && !held_valid && !halt;
  assign direct_held = granted_valid && idle && held_valid && data_request_ready && !halt;
  assign direct = direct_now || direct_held;

  assign prepare_valid = granted_valid && !(direct && direct_only) && !halt;
  assign prepare_first_sent = direct;
  assign prepare = granted_reads;

  // alignment of the ranges: what the first read of a range leaves starts at the next 32-byte boundary
  prepared_t prepared;

  function automatic aligned_range_t range_start(input logic [63:0] address, input logic [39:0] high_next);
    aligned_range_t result;
    logic [14:0] low_sum;
    result = '0;
    low_sum = {1'b0, address[23:10]} + 15'd1;
    result.high = low_sum[14] ? high_next : address[63:24];
    result.high_next = high_next;
    result.low = low_sum[13:0];
    result.lane = address[9:5];
    return result;
  endfunction

  always_comb begin
    logic [LENGTH_WIDTH:0] rest_left;
    logic [LENGTH_WIDTH:0] tail_left;
    aligned_range_t rest_start;
    aligned_range_t tail_start;

    prepared.first_pending = !prepare_first_sent;
    prepared.first = prepare.first;
    prepared.second_pending = prepare.second_valid;
    prepared.second = prepare.second;

    rest_left = {1'b0, prepare.rest_length} + {20'd0, prepare.rest_skew} - (LENGTH_WIDTH + 1)'(1024);
    rest_start = range_start(prepare.rest_address, prepare.rest_high_next);
    prepared.rest = rest_start;
    prepared.rest.valid = prepare.rest_valid;
    prepared.rest.left = rest_left[LENGTH_WIDTH-1:0];
    prepared.rest.last = rest_left[LENGTH_WIDTH-1:0] <= READ_LIMIT;

    tail_left = {1'b0, prepare.tail_length} + {20'd0, prepare.tail_address[4:0]} - (LENGTH_WIDTH + 1)'(1024);
    prepared.tail_pending = prepare.tail_valid;
    prepared.tail.address = prepare.tail_address;
    if (prepare.tail_length <= READ_LIMIT) begin
      prepared.tail.bytes = prepare.tail_length[10:0];
    end else begin
      prepared.tail.bytes = 11'd1024 - {6'd0, prepare.tail_address[4:0]};
    end
    tail_start = range_start(prepare.tail_address, prepare.tail_high_next);
    prepared.tail_rest = tail_start;
    prepared.tail_rest.valid = prepare.tail_valid && prepare.tail_length > READ_LIMIT;
    prepared.tail_rest.left = tail_left[LENGTH_WIDTH-1:0];
    prepared.tail_rest.last = tail_left[LENGTH_WIDTH-1:0] <= READ_LIMIT;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // emission from the queue head

  prepared_t head;
  prepared_t head_after;
  logic emit;
  read_piece_t piece;
  logic piece_last;

  // Each group of head fields has its own copy of the read pointer, because one flop would drive the select of
  // some 400 multiplexers.
  prepared_t head_flags;
  prepared_t head_first;
  prepared_t head_second;
  prepared_t head_rest;
  prepared_t head_tail;
  prepared_t head_tail_rest;

  assign head_flags = queue[head_select[0]];
  assign head_first = queue[head_select[1]];
  assign head_second = queue[head_select[2]];
  assign head_rest = queue[head_select[3]];
  assign head_tail = queue[head_select[4]];
  assign head_tail_rest = queue[head_select[5]];

  always_comb begin
    head.first_pending = head_flags.first_pending;
    head.second_pending = head_flags.second_pending;
    head.tail_pending = head_flags.tail_pending;
    head.first = head_first.first;
    head.second = head_second.second;
    head.rest = head_rest.rest;
    head.tail = head_tail.tail;
    head.tail_rest = head_tail_rest.tail_rest;
  end

  // a range's last read is known a read ahead, so the pick of the piece waits for no compare
  function automatic read_piece_t range_piece(input aligned_range_t range);
    read_piece_t result;
    result.address = {range.high, range.low, range.lane, 5'd0};
    result.bytes = range.last ? range.left[10:0] : 11'd1024;
    return result;
  endfunction

  function automatic aligned_range_t range_step(input aligned_range_t range);
    aligned_range_t result;
    logic [14:0] low_sum;
    result = range;
    low_sum = {1'b0, range.low} + 15'd1;
    result.valid = !range.last;
    result.last = range.left <= LENGTH_WIDTH'(2048);
    result.low = low_sum[13:0];
    if (low_sum[14]) begin
      result.high = range.high_next;
    end
    result.left = range.left - READ_LIMIT;
    return result;
  endfunction

  always_comb begin
    head_after = head;
    piece = head.first;
    if (head.first_pending) begin
      piece = head.first;
      head_after.first_pending = 1'b0;
    end else if (head.second_pending) begin
      piece = head.second;
      head_after.second_pending = 1'b0;
    end else if (head.rest.valid) begin
      piece = range_piece(head.rest);
      head_after.rest = range_step(head.rest);
    end else if (head.tail_pending) begin
      piece = head.tail;
      head_after.tail_pending = 1'b0;
    end else begin
      piece = range_piece(head.tail_rest);
      head_after.tail_rest = range_step(head.tail_rest);
    end
    piece_last = !head_after.first_pending && !head_after.second_pending && !head_after.rest.valid
              && !head_after.tail_pending && !head_after.tail_rest.valid;
  end

  assign emit = queue_count != 2'd0 && out_free;
  assign program_finished = (emit && piece_last) || (direct && direct_only);

  // An entry loads a new program exactly when it is the write entry and the queue is not full, because a full
  // queue takes no program and the only entry of a one-program queue is never the write entry. Each entry keeps
  // that choice in five registers of its own, one per group of fields, loaded from the next pointer and count,
  // so the late prepare_valid reaches only the clock gates and these registers.
  logic queue_write_next;
  logic [1:0] queue_count_next;
  logic [PROGRAMS-1:0][4:0] take_prepared;

  always_comb begin
    queue_write_next = queue_write ^ prepare_valid;
    queue_count_next = queue_count + 2'(prepare_valid) - 2'(emit && piece_last);
  end

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      queue_read <= 1'b0;
      head_select <= '0;
      queue_write <= 1'b0;
      queue_count <= '0;
      take_prepared[0] <= '1;
      take_prepared[1] <= '0;
    end else begin
      queue_write <= queue_write_next;
      if (emit && piece_last) begin
        queue_read <= !queue_read;
        head_select <= ~head_select;
      end
      queue_count <= queue_count_next;
      for (int e = 0; e < PROGRAMS; e++) begin
        take_prepared[e] <= {5{queue_write_next == 1'(e) && queue_count_next != 2'(PROGRAMS)}};
      end
    end
  end

  for (genvar e = 0; e < PROGRAMS; e++) begin : g_queue
    logic load;
    logic queue_clock;
    prepared_t value;
    prepared_t value_next;

    assign load = prepare_valid && queue_write == 1'(e);

    ntw_clock_gate u_queue_gate (
      .clock(clock),
      .enable(load || (emit && queue_read == 1'(e))),
      .test_enable(scan_enable),
      .gated_clock(queue_clock)
    );

    always_comb begin
      value_next.first_pending = take_prepared[e][0] ? prepared.first_pending : head_after.first_pending;
      value_next.first = take_prepared[e][0] ? prepared.first : head_after.first;
      value_next.second_pending = take_prepared[e][0] ? prepared.second_pending : head_after.second_pending;
      value_next.tail_pending = take_prepared[e][0] ? prepared.tail_pending : head_after.tail_pending;
      value_next.second = take_prepared[e][1] ? prepared.second : head_after.second;
      value_next.rest = take_prepared[e][2] ? prepared.rest : head_after.rest;
      value_next.tail = take_prepared[e][3] ? prepared.tail : head_after.tail;
      value_next.tail_rest = take_prepared[e][4] ? prepared.tail_rest : head_after.tail_rest;
    end

    always_ff @(posedge queue_clock) begin
      value <= value_next;
    end

    assign queue[e] = value;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // read output

  data_request_t held;
  data_request_t direct_request;
  logic [1:0] held_select;

  assign direct_request.address = granted_reads.first.address;
  assign direct_request.bytes = granted_reads.first.bytes;
  assign direct_request.pdu_last = direct_only;

  // Two copies of held_valid select the output multiplexer, each for about 40 bits, so that the valid's own
  // flop drives only the handshake logic.
  always_ff @(posedge clock) begin
    if (halt) begin
      held_valid <= 1'b0;
      held_select <= '0;
      held <= '0;
    end else if ((direct_now && !data_request_ready) || direct_held) begin
      held_valid <= 1'b1;
      held_select <= '1;
      held <= direct_request;
    end else if (emit) begin
      held_valid <= 1'b1;
      held_select <= '1;
      held.address <= piece.address;
      held.bytes <= piece.bytes;
      held.pdu_last <= piece_last;
    end else if (data_request_ready) begin
      held_valid <= 1'b0;
      held_select <= '0;
    end
  end

  assign data_request_valid = held_valid || direct_now;

  always_comb begin
    data_request = held_select[0] ? held : direct_request;
    data_request.address[63:32] = held_select[1] ? held.address[63:32] : direct_request.address[63:32];
  end

  // ---------------------------------------------------------------------------------------------------------------
  // job queue to the assembler

  localparam int JOB_BITS = $bits(pdu_job_t);

  pdu_job_t job_queue [JOBS];
  logic job_read;
  // The read pointer selects the job in four copies, each for a quarter of the job's bits, because the
  // assembler's first stage decodes the job early in the cycle.
  logic [3:0] job_select;
  logic job_write;
  logic [1:0] job_count;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      job_read <= 1'b0;
      job_select <= '0;
      job_write <= 1'b0;
      job_count <= '0;
    end else begin
      if (granted_valid) begin
        job_write <= !job_write;
      end
      if (job_taken) begin
        job_read <= !job_read;
        job_select <= ~job_select;
      end
      job_count <= job_count + 2'(granted_valid) - 2'(job_taken);
    end
  end

  for (genvar e = 0; e < JOBS; e++) begin : g_job
    logic job_clock;
    pdu_job_t value;

    ntw_clock_gate u_job_gate (
      .clock(clock),
      .enable(granted_valid && job_write == 1'(e)),
      .test_enable(scan_enable),
      .gated_clock(job_clock)
    );

    always_ff @(posedge job_clock) begin
      value <= granted_job;
    end

    assign job_queue[e] = value;
  end

  assign job_valid = job_count != 2'd0;
  always_comb begin
    logic [JOB_BITS-1:0] even;
    logic [JOB_BITS-1:0] odd;
    logic [JOB_BITS-1:0] shown;
    even = job_queue[0];
    odd = job_queue[1];
    for (int b = 0; b < JOB_BITS; b++) begin
      shown[b] = job_select[b * 4 / JOB_BITS] ? odd[b] : even[b];
    end
    job = shown;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // reservations

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      programs_reserved <= '0;
      jobs_reserved <= '0;
    end else begin
      programs_reserved <= programs_reserved + 2'(grant) - 2'(program_finished);
      jobs_reserved <= jobs_reserved + 2'(grant) - 2'(job_taken);
    end
  end

`ifndef SYNTHESIS
  always @(posedge clock) begin
    if (!reset && !abort) begin
      assert (!(prepare_valid && queue_count == 2'(PROGRAMS)))
        else $error("read sequencer program queue overflow");
      assert (!(granted_valid && job_count == 2'(JOBS)))
        else $error("read sequencer job queue overflow");
      assert (!(grant && !can_take))
        else $error("grant without sequencer room");
      assert (held_select == {2{held_valid}})
        else $error("copies of held_valid differ");
      assert (job_select == {4{job_read}})
        else $error("copies of the job read pointer differ");
      // the load choice counts only in a cycle that clocks its entry
      for (int e = 0; e < PROGRAMS; e++) begin
        if ((prepare_valid && queue_write == 1'(e)) || (emit && queue_read == 1'(e))) begin
          assert (take_prepared[e] == {5{queue_write == 1'(e) && queue_count != 2'(PROGRAMS)}})
            else $error("load choice of program entry %0d differs from the write pointer", e);
          assert (take_prepared[e] == {5{prepare_valid && queue_write == 1'(e)}})
            else $error("program entry %0d loaded and read in one cycle", e);
        end
      end
      // the split address steps by exactly 1 KiB
      if (emit && !head.first_pending && !head.second_pending) begin
        if (head.rest.valid) begin
          assert ({head_after.rest.high, head_after.rest.low, head_after.rest.lane}
                  == {head.rest.high, head.rest.low, head.rest.lane} + 59'd32 || head.rest.last)
            else $error("read sequencer range address step");
        end else if (!head.tail_pending) begin
          assert ({head_after.tail_rest.high, head_after.tail_rest.low, head_after.tail_rest.lane}
                  == {head.tail_rest.high, head.tail_rest.low, head.tail_rest.lane} + 59'd32 || head.tail_rest.last)
            else $error("read sequencer range address step");
        end
      end
    end
  end
`endif

endmodule
