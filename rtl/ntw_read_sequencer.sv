// Read sequencer: turns each issued PDU into its host reads, one per cycle, and queues its job for the assembler.
//
// The issue operation hands over the PDU's first read ready made, which goes straight to the tracker when the
// sequencer is idle, and the rest as at most two block ranges. A preparation cycle works out the first read of
// the second range and aligns what is left of both, so every later read starts 32-byte aligned and takes
// min(1024, bytes left). The scheduler reserves a program and a job place at each grant, so neither queue can
// overflow.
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

  // from the slot table's issue operation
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

  typedef struct packed {
    logic                    valid;
    logic [58:0]             base;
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
  logic [1:0] programs_reserved;
  logic [1:0] jobs_reserved;
  logic program_finished;
  logic job_taken;

  assign out_free = !data_request_valid || data_request_ready;
  assign job_taken = job_valid && job_ready;
  assign can_take = programs_reserved != 2'(PROGRAMS) && jobs_reserved != 2'(JOBS);

  // ---------------------------------------------------------------------------------------------------------------
  // preparation register and program queue

  logic prepare_valid;
  logic prepare_first_sent;
  granted_reads_t prepare;

  prepared_t queue [PROGRAMS];
  logic queue_read;
  logic queue_write;
  logic [1:0] queue_count;
  logic idle;
  logic direct;
  logic direct_only;

  assign idle = !prepare_valid && queue_count == 2'd0;
  assign direct = granted_valid && idle && out_free;
  assign direct_only = !granted_reads.second_valid && !granted_reads.rest_valid && !granted_reads.tail_valid;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      prepare_valid <= 1'b0;
      prepare_first_sent <= 1'b0;
    end else begin
      prepare_valid <= granted_valid && !(direct && direct_only);
      prepare_first_sent <= direct;
    end
  end

  logic prepare_clock;

  ntw_clock_gate u_prepare_gate (
    .clock(clock),
    .enable(granted_valid),
    .test_enable(scan_enable),
    .gated_clock(prepare_clock)
  );

  always_ff @(posedge prepare_clock) begin
    prepare <= granted_reads;
  end

  // alignment of the ranges: what the first read of a range leaves starts at the next 32-byte boundary
  prepared_t prepared;

  always_comb begin
    logic [LENGTH_WIDTH:0] rest_left;
    logic [LENGTH_WIDTH:0] tail_left;

    prepared.first_pending = !prepare_first_sent;
    prepared.first = prepare.first;
    prepared.second_pending = prepare.second_valid;
    prepared.second = prepare.second;

    rest_left = {1'b0, prepare.rest_length} + {20'd0, prepare.rest_skew} - (LENGTH_WIDTH + 1)'(1024);
    prepared.rest.valid = prepare.rest_valid;
    prepared.rest.base = {prepare.rest_address[63:10] + 54'd1, prepare.rest_address[9:5]};
    prepared.rest.left = rest_left[LENGTH_WIDTH-1:0];

    tail_left = {1'b0, prepare.tail_length} + {20'd0, prepare.tail_address[4:0]} - (LENGTH_WIDTH + 1)'(1024);
    prepared.tail_pending = prepare.tail_valid;
    prepared.tail.address = prepare.tail_address;
    if (prepare.tail_length <= READ_LIMIT) begin
      prepared.tail.bytes = prepare.tail_length[10:0];
    end else begin
      prepared.tail.bytes = 11'd1024 - {6'd0, prepare.tail_address[4:0]};
    end
    prepared.tail_rest.valid = prepare.tail_valid && prepare.tail_length > READ_LIMIT;
    prepared.tail_rest.base = {prepare.tail_address[63:10] + 54'd1, prepare.tail_address[9:5]};
    prepared.tail_rest.left = tail_left[LENGTH_WIDTH-1:0];
  end

  // ---------------------------------------------------------------------------------------------------------------
  // emission from the queue head

  prepared_t head;
  prepared_t head_after;
  logic emit;
  read_piece_t piece;
  logic piece_last;

  assign head = queue[queue_read];

  function automatic logic range_last(input aligned_range_t range);
    return range.left <= READ_LIMIT;
  endfunction

  function automatic read_piece_t range_piece(input aligned_range_t range);
    read_piece_t result;
    result.address = {range.base, 5'd0};
    result.bytes = range_last(range) ? range.left[10:0] : 11'd1024;
    return result;
  endfunction

  function automatic aligned_range_t range_step(input aligned_range_t range);
    aligned_range_t result;
    result.valid = !range_last(range);
    result.base = range.base + 59'd32;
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

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= '0;
    end else begin
      if (prepare_valid) begin
        queue_write <= !queue_write;
      end
      if (emit && piece_last) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(prepare_valid) - 2'(emit && piece_last);
    end
  end

  for (genvar e = 0; e < PROGRAMS; e++) begin : g_queue
    logic load;
    logic queue_clock;
    prepared_t value;

    assign load = prepare_valid && queue_write == 1'(e);

    ntw_clock_gate u_queue_gate (
      .clock(clock),
      .enable(load || (emit && queue_read == 1'(e))),
      .test_enable(scan_enable),
      .gated_clock(queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      value <= load ? prepared : head_after;
    end

    assign queue[e] = value;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // read output

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      data_request_valid <= 1'b0;
      data_request <= '0;
    end else if (direct) begin
      data_request_valid <= 1'b1;
      data_request.address <= granted_reads.first.address;
      data_request.bytes <= granted_reads.first.bytes;
      data_request.pdu_last <= direct_only;
    end else if (emit) begin
      data_request_valid <= 1'b1;
      data_request.address <= piece.address;
      data_request.bytes <= piece.bytes;
      data_request.pdu_last <= piece_last;
    end else if (data_request_ready) begin
      data_request_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // job queue to the assembler

  pdu_job_t job_queue [JOBS];
  logic job_read;
  logic job_write;
  logic [1:0] job_count;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      job_read <= 1'b0;
      job_write <= 1'b0;
      job_count <= '0;
    end else begin
      if (granted_valid) begin
        job_write <= !job_write;
      end
      if (job_taken) begin
        job_read <= !job_read;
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
  assign job = job_queue[job_read];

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
    end
  end
`endif

endmodule
