// Capsule builder: SQ fetch, SQE parsing and command slot set-up.
//
// The fetch side picks an enabled connection that may have SQEs to read (round robin over 64 in two levels),
// compares its fetch index with its tail, reads its SQ fields from the connection context and issues a 64-byte
// control read into one of eight SQE buffers. Only one fetch is in the pipeline at a time, which keeps the
// per-connection indices free of hazards and leaves the context port idle at least every other cycle. SQEs are
// parsed one at a time in the order their reads complete: the parser checks SGL1, reads a 16 or 32-byte Last
// Segment list for an in-capsule write, waits while the command slot is busy, and sends the slot record to the
// table, which queues the capsule job.
module ntw_capsule_builder
  import ntw_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   abort,
  input  logic                   scan_enable,

  // doorbells
  input  logic                   doorbell_valid,
  output logic                   doorbell_ready,
  input  doorbell_t              doorbell,

  // connection commands
  input  logic                   enable_valid,
  input  logic [5:0]             enable_connection,
  input  logic                   disable_valid,
  input  logic [5:0]             disable_connection,
  output logic [63:0]            enabled,

  // connection context read port, data the cycle after the request
  output logic                   context_read_valid,
  output logic [5:0]             context_read_connection,
  input  logic [255:0]           context_read_data,

  // control reads
  output logic                   control_request_valid,
  input  logic                   control_request_ready,
  output control_request_t       control_request,
  input  logic                   control_beat_valid,
  input  control_beat_t          control_beat,

  // slot table
  output logic                   setup_valid,
  input  logic                   setup_ready,
  output setup_request_t         setup_request,
  input  logic [SLOTS-1:0]       slot_busy,
  input  logic [SLOTS-1:0]       walk_in_flight,

  // head advance from the assembler
  input  logic                   sqe_taken_valid,
  input  logic [5:0]             sqe_taken_connection,

  // status and events
  input  logic [5:0]             status_connection,
  output logic [15:0]            status_head,
  output logic [15:0]            status_fetch,
  output logic [15:0]            status_tail,
  output logic                   cid_wait,
  output logic                   sqe_read_error,
  output logic [5:0]             sqe_read_error_connection,
  output logic                   descriptor_read_error,
  output logic                   sgl_error
);

  localparam int BUFFERS = SQE_BUFFERS;

  // tag bit 7 marks a list read, bits 2:0 name the SQE buffer
  localparam int TAG_LIST_BIT = 7;

  // ---------------------------------------------------------------------------------------------------------------
  // per-connection SQ indices

  logic [15:0] tail [CONNECTIONS];
  logic [15:0] fetch_index [CONNECTIONS];
  logic [15:0] head [CONNECTIONS];
  logic [15:0] entries_copy [CONNECTIONS];
  logic [CONNECTIONS-1:0] sq_pending;

  // ---------------------------------------------------------------------------------------------------------------
  // fetch pipeline

  typedef enum logic [2:0] {
    FETCH_GROUP,
    FETCH_PICK,
    FETCH_CHECK,
    FETCH_CONTEXT,
    FETCH_DATA,
    FETCH_ADDRESS,
    FETCH_ISSUE
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [5:0] index_connection;
  logic [2:0] fetch_group;
  logic [2:0] group_previous;
  logic [2:0] member_previous [8];
  logic [5:0] fetch_connection;
  logic [15:0] fetch_position;
  logic [57:0] fetch_base;
  logic [15:0] fetch_entries;
  logic [23:0] fetch_icd_size;
  logic [57:0] fetch_address;
  logic [15:0] fetch_next;
  logic fetch_cancel;

  logic [7:0] group_request;
  logic group_found;
  logic [2:0] group_choice;
  logic member_found;
  logic [2:0] member_choice;
  logic fetch_hit;
  logic fetch_cancel_now;
  logic fetch_handoff;

  // ---------------------------------------------------------------------------------------------------------------
  // SQE buffers

  logic [BUFFERS-1:0] buffer_reading;
  logic [BUFFERS-1:0] buffer_ready;
  logic [BUFFERS-1:0] buffer_drop;
  logic [BUFFERS-1:0] buffer_error;
  logic [BUFFERS-1:0] buffer_free;
  logic buffer_free_any;
  logic [2:0] buffer_allocate;

  // loaded when the read is issued
  logic [5:0] buffer_connection [BUFFERS];
  logic [15:0] buffer_position [BUFFERS];
  logic [57:0] buffer_address [BUFFERS];
  logic [23:0] buffer_icd_size [BUFFERS];

  // SQE bytes 2 to 3, 16 to 19 and 24 to 31 from the first beat, 32 to 39 from the second
  logic [15:0] buffer_command_id [BUFFERS];
  logic [31:0] buffer_data_length [BUFFERS];
  logic [63:0] buffer_sgl_low [BUFFERS];
  logic [63:0] buffer_sgl_high [BUFFERS];

  logic beat_for_builder;
  logic sqe_beat;
  logic list_beat;
  logic [2:0] beat_buffer;

  logic completion_valid;
  logic [2:0] completion_buffer;
  logic completion_error;
  logic completion_drop;
  logic error_now;
  logic [5:0] error_connection;

  // completed SQEs in parse order
  logic [2:0] queue_entry [BUFFERS];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [3:0] queue_count;
  logic queue_pop;

  // ---------------------------------------------------------------------------------------------------------------
  // parser

  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_DECODE,
    PARSE_LIST_ISSUE,
    PARSE_LIST_WAIT,
    PARSE_LIST_SUM,
    PARSE_LIST_CHECK,
    PARSE_SLOT,
    PARSE_SETUP
  } parse_state_t;

  parse_state_t parse_state;
  logic [15:0] parse_command_id;
  logic [31:0] parse_data_length;
  logic [127:0] parse_sgl;
  logic [5:0] parse_connection;
  logic [57:0] parse_address;
  logic [23:0] parse_icd_size;

  logic [3:0] sgl_type;
  logic [31:0] sgl_length;
  logic [63:0] sgl_address;

  // decode results
  logic has_data;
  logic fits;
  logic is_data_block;
  logic is_list;
  logic is_last_segment;
  logic read_list;
  logic list_two;
  logic list_split;
  logic [57:0] list_second_block;
  logic sgl_bad;
  logic list_read_failed;

  // in-capsule list read
  logic list_issue_second;
  logic list_receive_second;
  logic list_done;
  logic list_error;
  logic [63:0] list_address [2];
  logic [31:0] list_length [2];
  logic [3:0] list_type [2];
  logic [99:0] list_first;
  logic [99:0] list_second;
  logic [32:0] list_sum;
  logic list_entry_bad;
  logic list_request_valid;
  control_request_t list_request;

  logic slot_taken;
  logic [7:0] parse_slot;

  logic decode_has_data;
  logic decode_data_block;
  logic decode_segment;
  logic decode_last_segment;
  logic decode_type_bad;
  logic decode_list_bad;
  logic decode_block_bad;
  logic decode_sgl_bad;
  logic decode_fits;
  logic decode_short_list;
  logic read_list_decode;

  // ---------------------------------------------------------------------------------------------------------------
  // doorbells and connection commands

  assign doorbell_ready = !reset;

  logic doorbell_accept;
  assign doorbell_accept = doorbell_valid && doorbell_ready;

  logic enable_now;
  assign enable_now = enable_valid && !abort;

  // head advance, registered once
  logic taken_valid;
  logic [5:0] taken_connection;

  always_ff @(posedge clock) begin
    if (reset) begin
      taken_valid <= 1'b0;
      taken_connection <= '0;
    end else begin
      taken_valid <= sqe_taken_valid;

      // the head port shows the selected connection when no advance is due
      taken_connection <= sqe_taken_valid ? sqe_taken_connection : status_connection;
    end
  end

  // Index read ports. Each array has one 64-way read, shared between its own use and the status outputs, which
  // follow the selected connection in the cycles the port is free.
  logic [15:0] fetch_read;
  logic [15:0] tail_read;
  logic [15:0] head_read;
  logic [15:0] entries_read;
  logic [15:0] taken_next;
  logic check_empty;

  assign fetch_read = fetch_index[index_connection];
  assign tail_read = tail[index_connection];
  assign head_read = head[taken_connection];
  assign entries_read = entries_copy[taken_connection];

  // one head advance per cycle
  assign taken_next = (head_read >= entries_read) ? 16'd0 : head_read + 16'd1;

  // enabled bits
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      enabled <= '0;
    end else begin
      for (int c = 0; c < CONNECTIONS; c++) begin
        if (enable_now && enable_connection == 6'(c)) begin
          enabled[c] <= 1'b1;
        end else if (disable_valid && disable_connection == 6'(c)) begin
          enabled[c] <= 1'b0;
        end else if (error_now && error_connection == 6'(c)) begin
          enabled[c] <= 1'b0;
        end
      end
    end
  end

  // SQ indices, one clock gate per register of each connection; an abort leaves them as they are
  logic [15:0] error_position;
  logic [15:0] fetch_write;

  assign error_position = buffer_position[completion_buffer];

  // One write value serves every fetch index, because a hand-off waits out a cycle with an SQE read error.
  assign fetch_write = error_now ? error_position : fetch_next;

  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_connection
    logic clear;
    logic doorbell_here;
    logic error_here;
    logic handoff_here;
    logic taken_here;
    logic tail_clock;
    logic fetch_clock;
    logic head_clock;
    logic entries_clock;
    logic [15:0] tail_value;
    logic [15:0] fetch_value;
    logic [15:0] head_value;
    logic [15:0] entries_value;

    assign clear = reset || (enable_now && enable_connection == 6'(c));
    assign doorbell_here = doorbell_accept && doorbell.connection == 6'(c) && enabled[c];
    assign error_here = error_now && error_connection == 6'(c);
    assign handoff_here = fetch_handoff && fetch_connection == 6'(c);
    assign taken_here = taken_valid && taken_connection == 6'(c);

    ntw_clock_gate u_tail_gate (
      .clock(clock),
      .enable(clear || doorbell_here),
      .test_enable(scan_enable),
      .gated_clock(tail_clock)
    );

    ntw_clock_gate u_fetch_gate (
      .clock(clock),
      .enable(clear || error_here || handoff_here),
      .test_enable(scan_enable),
      .gated_clock(fetch_clock)
    );

    ntw_clock_gate u_head_gate (
      .clock(clock),
      .enable(clear || taken_here),
      .test_enable(scan_enable),
      .gated_clock(head_clock)
    );

    // SQ size for the head wrap, loaded at each fetch
    ntw_clock_gate u_entries_gate (
      .clock(clock),
      .enable(fetch_state == FETCH_DATA && fetch_connection == 6'(c)),
      .test_enable(scan_enable),
      .gated_clock(entries_clock)
    );

    always_ff @(posedge tail_clock) begin
      tail_value <= clear ? 16'd0 : doorbell.tail;
    end

    always_ff @(posedge fetch_clock) begin
      fetch_value <= clear ? 16'd0 : fetch_write;
    end

    always_ff @(posedge head_clock) begin
      head_value <= clear ? 16'd0 : taken_next;
    end

    always_ff @(posedge entries_clock) begin
      entries_value <= context_read_data[CONTEXT_SQ_ENTRIES_LSB +: 16];
    end

    assign tail[c] = tail_value;
    assign fetch_index[c] = fetch_value;
    assign head[c] = head_value;
    assign entries_copy[c] = entries_value;
  end

  // Connections that may have SQEs to fetch. A doorbell or a fetch sets the bit, and the fetch pipeline clears it
  // when it finds the fetch index equal to the tail, so the pick needs no comparator per connection.
  logic doorbell_taken;

  assign doorbell_taken = doorbell_accept && enabled[doorbell.connection];
  assign check_empty = fetch_state == FETCH_CHECK && fetch_read == tail_read;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      sq_pending <= '0;
    end else begin
      for (int c = 0; c < CONNECTIONS; c++) begin
        if (enable_now && enable_connection == 6'(c)) begin
          sq_pending[c] <= 1'b0;
        end else if (disable_valid && disable_connection == 6'(c)) begin
          sq_pending[c] <= 1'b0;
        end else if (error_now && error_connection == 6'(c)) begin
          sq_pending[c] <= 1'b0;
        end else if (doorbell_taken && doorbell.connection == 6'(c)) begin
          sq_pending[c] <= 1'b1;
        end else if (fetch_handoff && fetch_connection == 6'(c)) begin
          sq_pending[c] <= 1'b1;
        end else if (check_empty && fetch_connection == 6'(c)) begin
          sq_pending[c] <= 1'b0;
        end
      end
    end
  end

  // status of the selected connection
  always_ff @(posedge clock) begin
    if (reset) begin
      status_head <= '0;
      status_fetch <= '0;
      status_tail <= '0;
    end else begin
      if (!taken_valid) begin
        status_head <= head_read;
      end
      if (fetch_state != FETCH_CHECK) begin
        status_fetch <= fetch_read;
        status_tail <= tail_read;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // fetch pick, first level over eight groups of eight

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_request[g] = |sq_pending[8*g +: 8];
    end
  end

  ntw_round_robin #(.WIDTH(8)) u_group_pick (
    .request(group_request),
    .previous(group_previous),
    .found(group_found),
    .choice(group_choice)
  );

  // second level inside the chosen group
  ntw_round_robin #(.WIDTH(8)) u_member_pick (
    .request(sq_pending[8*fetch_group +: 8]),
    .previous(member_previous[fetch_group]),
    .found(member_found),
    .choice(member_choice)
  );

  // a command or an SQE read error on the connection being fetched cancels the fetch
  assign fetch_hit = (enable_valid && enable_connection == fetch_connection)
                  || (disable_valid && disable_connection == fetch_connection)
                  || (error_now && error_connection == fetch_connection);
  assign fetch_cancel_now = fetch_cancel || fetch_hit || !enabled[fetch_connection];

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      fetch_state <= FETCH_GROUP;
      fetch_cancel <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_GROUP: begin
          fetch_cancel <= 1'b0;
          if (group_found && buffer_free_any) begin
            fetch_state <= FETCH_PICK;
          end
        end
        FETCH_PICK: begin
          if (member_found) begin
            fetch_state <= FETCH_CHECK;
          end else begin
            fetch_state <= FETCH_GROUP;
          end
        end
        FETCH_CHECK: begin
          fetch_cancel <= fetch_cancel || fetch_hit;
          if (check_empty) begin
            fetch_state <= FETCH_GROUP;
          end else begin
            fetch_state <= FETCH_CONTEXT;
          end
        end
        FETCH_CONTEXT: begin
          fetch_cancel <= fetch_cancel || fetch_hit;
          fetch_state <= FETCH_DATA;
        end
        FETCH_DATA: begin
          fetch_cancel <= fetch_cancel || fetch_hit;
          fetch_state <= FETCH_ADDRESS;
        end
        FETCH_ADDRESS: begin
          fetch_cancel <= fetch_cancel || fetch_hit;
          if (fetch_cancel_now) begin
            fetch_state <= FETCH_GROUP;
          end else begin
            fetch_state <= FETCH_ISSUE;
          end
        end
        FETCH_ISSUE: begin
          fetch_cancel <= fetch_cancel || fetch_hit;
          if (fetch_cancel_now || fetch_handoff) begin
            fetch_state <= FETCH_GROUP;
          end
        end
        default: begin
          fetch_state <= FETCH_GROUP;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      fetch_group <= '0;
      index_connection <= '0;
      group_previous <= '0;
      for (int g = 0; g < 8; g++) begin
        member_previous[g] <= '0;
      end
      fetch_connection <= '0;
      fetch_position <= '0;
    end else begin
      if (fetch_state == FETCH_GROUP) begin
        fetch_group <= group_choice;
      end
      // the index port reads the picked connection in the check cycle, the selected one otherwise
      if (fetch_state == FETCH_PICK && member_found) begin
        index_connection <= {fetch_group, member_choice};
      end else begin
        index_connection <= status_connection;
      end
      if (fetch_state == FETCH_PICK && member_found) begin
        fetch_connection <= {fetch_group, member_choice};
        group_previous <= fetch_group;
        member_previous[fetch_group] <= member_choice;
      end
      if (fetch_state == FETCH_CHECK) begin
        fetch_position <= fetch_read;
      end
    end
  end

  // context word straight from the memory, registered before any arithmetic
  logic fetch_context_clock;
  logic fetch_address_clock;

  ntw_clock_gate u_fetch_context_gate (
    .clock(clock),
    .enable(reset || fetch_state == FETCH_DATA),
    .test_enable(scan_enable),
    .gated_clock(fetch_context_clock)
  );

  always_ff @(posedge fetch_context_clock) begin
    if (reset) begin
      fetch_base <= '0;
      fetch_entries <= '0;
      fetch_icd_size <= '0;
    end else begin
      fetch_base <= context_read_data[CONTEXT_SQ_BASE_LSB + 6 +: 58];
      fetch_entries <= context_read_data[CONTEXT_SQ_ENTRIES_LSB +: 16];
      fetch_icd_size <= context_read_data[CONTEXT_ICD_SIZE_LSB +: 24];
    end
  end

  // SQE address and the next fetch index
  ntw_clock_gate u_fetch_address_gate (
    .clock(clock),
    .enable(reset || fetch_state == FETCH_ADDRESS),
    .test_enable(scan_enable),
    .gated_clock(fetch_address_clock)
  );

  always_ff @(posedge fetch_address_clock) begin
    if (reset) begin
      fetch_address <= '0;
      fetch_next <= '0;
    end else begin
      fetch_address <= fetch_base + 58'(fetch_position);
      fetch_next <= (fetch_position >= fetch_entries) ? 16'd0 : fetch_position + 16'd1;
    end
  end

  assign context_read_valid = fetch_state == FETCH_CONTEXT;
  assign context_read_connection = fetch_connection;

  // ---------------------------------------------------------------------------------------------------------------
  // control read output, list reads first

  logic output_free;
  assign output_free = !control_request_valid || control_request_ready;
  assign fetch_handoff = fetch_state == FETCH_ISSUE && !fetch_cancel_now && output_free && !list_request_valid && !error_now;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      control_request_valid <= 1'b0;
      control_request <= '0;
    end else if (output_free) begin
      if (list_request_valid) begin
        control_request_valid <= 1'b1;
        control_request <= list_request;
      end else if (fetch_handoff) begin
        control_request_valid <= 1'b1;
        control_request.consumer <= CONSUMER_BUILDER;
        control_request.tag <= {5'd0, buffer_allocate};
        control_request.address <= {fetch_address, 6'd0};
        control_request.bytes <= 7'd64;
      end else begin
        control_request_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // buffer allocation

  assign buffer_free = ~(buffer_reading | buffer_ready);
  assign buffer_free_any = |buffer_free;

  always_comb begin
    buffer_allocate = '0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (buffer_free[b]) begin
        buffer_allocate = 3'(b);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // returning beats

  assign beat_for_builder = control_beat_valid && control_beat.consumer == CONSUMER_BUILDER && !abort;
  assign list_beat = beat_for_builder && control_beat.tag[TAG_LIST_BIT];
  assign beat_buffer = control_beat.tag[2:0];
  assign sqe_beat = beat_for_builder && !control_beat.tag[TAG_LIST_BIT] && buffer_reading[beat_buffer];

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic meta_clock;
    logic first_clock;
    logic second_clock;

    ntw_clock_gate u_meta_gate (
      .clock(clock),
      .enable(fetch_handoff && buffer_allocate == 3'(b)),
      .test_enable(scan_enable),
      .gated_clock(meta_clock)
    );

    ntw_clock_gate u_first_gate (
      .clock(clock),
      .enable(sqe_beat && beat_buffer == 3'(b) && control_beat.first),
      .test_enable(scan_enable),
      .gated_clock(first_clock)
    );

    ntw_clock_gate u_second_gate (
      .clock(clock),
      .enable(sqe_beat && beat_buffer == 3'(b) && !control_beat.first),
      .test_enable(scan_enable),
      .gated_clock(second_clock)
    );

    logic [103:0] meta;
    logic [111:0] first_beat;
    logic [63:0] second_beat;

    always_ff @(posedge meta_clock) begin
      meta <= {fetch_connection, fetch_position, fetch_address, fetch_icd_size};
    end

    always_ff @(posedge first_clock) begin
      first_beat <= {control_beat.data[8*2 +: 16], control_beat.data[8*16 +: 32], control_beat.data[8*24 +: 64]};
    end

    always_ff @(posedge second_clock) begin
      second_beat <= control_beat.data[8*0 +: 64];
    end

    assign {buffer_connection[b], buffer_position[b], buffer_address[b], buffer_icd_size[b]} = meta;
    assign {buffer_command_id[b], buffer_data_length[b], buffer_sgl_low[b]} = first_beat;
    assign buffer_sgl_high[b] = second_beat;
  end

  // buffer states
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      buffer_reading <= '0;
      buffer_ready <= '0;
      buffer_drop <= '0;
      buffer_error <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (fetch_handoff && buffer_allocate == 3'(b)) begin
          buffer_reading[b] <= 1'b1;
          buffer_drop[b] <= 1'b0;
          buffer_error[b] <= 1'b0;
        end else begin
          if (sqe_beat && beat_buffer == 3'(b) && control_beat.error) begin
            buffer_error[b] <= 1'b1;
          end
          if (completion_valid && completion_buffer == 3'(b)) begin
            buffer_reading[b] <= 1'b0;
            buffer_ready[b] <= !completion_drop && !completion_error;
          end

          // SQE reads of the failed connection still under way are dropped as they return
          if (error_now && buffer_reading[b] && buffer_connection[b] == error_connection) begin
            buffer_drop[b] <= 1'b1;
          end
        end

        // the parser copies the fields it needs, so the buffer is free once popped
        if (queue_pop && queue_entry[queue_read] == 3'(b)) begin
          buffer_ready[b] <= 1'b0;
        end
      end
    end
  end

  // last beat of an SQE read, handled the cycle after
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      completion_valid <= 1'b0;
      completion_buffer <= '0;
      completion_error <= 1'b0;
    end else begin
      completion_valid <= sqe_beat && control_beat.last;
      completion_buffer <= beat_buffer;
      completion_error <= buffer_error[beat_buffer] || control_beat.error;
    end
  end

  assign completion_drop = buffer_drop[completion_buffer];
  assign error_now = completion_valid && completion_error && !completion_drop;
  assign error_connection = buffer_connection[completion_buffer];

  always_ff @(posedge clock) begin
    if (reset) begin
      sqe_read_error <= 1'b0;
      sqe_read_error_connection <= '0;
    end else begin
      sqe_read_error <= error_now;
      if (error_now) begin
        sqe_read_error_connection <= error_connection;
      end
    end
  end

  // parse order queue
  assign queue_pop = parse_state == PARSE_IDLE && queue_count != 4'd0;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (completion_valid && !completion_drop && !completion_error) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count
                   + 4'(completion_valid && !completion_drop && !completion_error)
                   - 4'(queue_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (completion_valid && !completion_drop && !completion_error) begin
      queue_entry[queue_write] <= completion_buffer;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // parser

  assign sgl_type = parse_sgl[127:124];
  assign sgl_length = parse_sgl[95:64];
  assign sgl_address = parse_sgl[63:0];
  assign parse_slot = parse_command_id[7:0];

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      parse_state <= PARSE_IDLE;
    end else begin
      case (parse_state)
        PARSE_IDLE: begin
          if (queue_pop) begin
            parse_state <= PARSE_DECODE;
          end
        end
        PARSE_DECODE: begin
          if (read_list_decode) begin
            parse_state <= PARSE_LIST_ISSUE;
          end else begin
            parse_state <= PARSE_SLOT;
          end
        end
        PARSE_LIST_ISSUE: begin
          if (output_free && (list_issue_second || !list_split)) begin
            parse_state <= PARSE_LIST_WAIT;
          end
        end
        PARSE_LIST_WAIT: begin
          if (list_done) begin
            parse_state <= PARSE_LIST_SUM;
          end
        end
        PARSE_LIST_SUM: begin
          parse_state <= PARSE_LIST_CHECK;
        end
        PARSE_LIST_CHECK: begin
          parse_state <= PARSE_SLOT;
        end
        PARSE_SLOT: begin
          if (!slot_taken) begin
            parse_state <= PARSE_SETUP;
          end
        end
        PARSE_SETUP: begin
          if (setup_ready) begin
            parse_state <= PARSE_IDLE;
          end
        end
        default: begin
          parse_state <= PARSE_IDLE;
        end
      endcase
    end
  end

  // SQE fields of the popped buffer
  logic parse_clock;

  ntw_clock_gate u_parse_gate (
    .clock(clock),
    .enable(reset || queue_pop),
    .test_enable(scan_enable),
    .gated_clock(parse_clock)
  );

  always_ff @(posedge parse_clock) begin
    if (reset) begin
      parse_command_id <= '0;
      parse_data_length <= '0;
      parse_sgl <= '0;
      parse_connection <= '0;
      parse_address <= '0;
      parse_icd_size <= '0;
    end else begin
      parse_command_id <= buffer_command_id[queue_entry[queue_read]];
      parse_data_length <= buffer_data_length[queue_entry[queue_read]];
      parse_sgl <= {buffer_sgl_high[queue_entry[queue_read]], buffer_sgl_low[queue_entry[queue_read]]};
      parse_connection <= buffer_connection[queue_entry[queue_read]];
      parse_address <= buffer_address[queue_entry[queue_read]];
      parse_icd_size <= buffer_icd_size[queue_entry[queue_read]];
    end
  end

  // SGL1 checks
  assign decode_has_data = parse_data_length != 32'd0;
  assign decode_data_block = sgl_type == SGL_DATA_BLOCK;
  assign decode_segment = sgl_type == SGL_SEGMENT;
  assign decode_last_segment = sgl_type == SGL_LAST_SEGMENT;
  assign decode_type_bad = !(decode_data_block || decode_segment || decode_last_segment);
  assign decode_list_bad = sgl_length == 32'd0
                        || sgl_length[3:0] != 4'd0
                        || sgl_length > 32'd4096
                        || sgl_address[3:0] != 4'd0;
  assign decode_block_bad = sgl_length == 32'd0 || sgl_length < parse_data_length;

  // a data length of 2^24 or more cannot be described by the engine and is taken as an SGL error
  assign decode_sgl_bad = decode_has_data
                       && (parse_data_length[31:24] != 8'd0
                           || decode_type_bad
                           || (decode_data_block && decode_block_bad)
                           || ((decode_segment || decode_last_segment) && decode_list_bad));
  assign decode_fits = parse_data_length[23:0] <= parse_icd_size;
  assign decode_short_list = decode_last_segment && (sgl_length == 32'd16 || sgl_length == 32'd32);
  assign read_list_decode = decode_has_data && !decode_sgl_bad && decode_fits && decode_short_list;

  logic decode_clock;

  ntw_clock_gate u_decode_gate (
    .clock(clock),
    .enable(reset || parse_state == PARSE_DECODE),
    .test_enable(scan_enable),
    .gated_clock(decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    if (reset) begin
      has_data <= 1'b0;
      fits <= 1'b0;
      is_data_block <= 1'b0;
      is_list <= 1'b0;
      is_last_segment <= 1'b0;
      read_list <= 1'b0;
      list_two <= 1'b0;
      list_split <= 1'b0;
      list_second_block <= '0;
    end else begin
      has_data <= decode_has_data;
      fits <= decode_fits;
      is_data_block <= decode_data_block;
      is_list <= decode_segment || decode_last_segment;
      is_last_segment <= decode_last_segment;
      read_list <= read_list_decode;
      list_two <= sgl_length == 32'd32;

      // a 32-byte list at offset 48 of its 64-byte block is read as two 16-byte reads
      list_split <= sgl_length == 32'd32 && sgl_address[5:4] == 2'b11;
      list_second_block <= sgl_address[63:6] + 58'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sgl_bad <= 1'b0;
    end else if (parse_state == PARSE_DECODE) begin
      sgl_bad <= decode_sgl_bad;
    end else if (parse_state == PARSE_LIST_CHECK) begin
      sgl_bad <= !list_read_failed && (list_entry_bad || list_sum < {1'b0, parse_data_length});
    end
  end

  // list read requests
  assign list_request_valid = parse_state == PARSE_LIST_ISSUE;

  always_comb begin
    list_request.consumer = CONSUMER_BUILDER;
    list_request.tag = 8'h80;
    if (list_issue_second) begin
      list_request.address = {list_second_block, 6'd0};
      list_request.bytes = 7'd16;
    end else begin
      list_request.address = sgl_address;
      list_request.bytes = (list_two && !list_split) ? 7'd32 : 7'd16;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      list_issue_second <= 1'b0;
    end else if (parse_state == PARSE_LIST_ISSUE && output_free && list_split) begin
      list_issue_second <= !list_issue_second;
    end
  end

  // list beats: descriptor 0 from the first beat of the first read, descriptor 1 from wherever it lies
  logic [127:0] beat_low;
  logic [127:0] beat_high;
  logic load_first_high;
  logic load_first_low;
  logic load_second_high;
  logic load_second_low;

  assign beat_low = control_beat.data[127:0];
  assign beat_high = control_beat.data[255:128];
  assign load_first_high = list_beat && control_beat.first && !list_receive_second && sgl_address[4];
  assign load_first_low = list_beat && control_beat.first && !list_receive_second && !sgl_address[4];
  assign load_second_high = load_first_low && list_two;
  assign load_second_low = list_beat && !(control_beat.first && !list_receive_second);

  logic list_clock_first;
  logic list_clock_second;

  ntw_clock_gate u_list_gate_first (
    .clock(clock),
    .enable(load_first_high || load_first_low),
    .test_enable(scan_enable),
    .gated_clock(list_clock_first)
  );

  ntw_clock_gate u_list_gate_second (
    .clock(clock),
    .enable(load_second_high || load_second_low),
    .test_enable(scan_enable),
    .gated_clock(list_clock_second)
  );

  always_ff @(posedge list_clock_first) begin
    list_first <= load_first_high ? {beat_high[127:124], beat_high[95:0]} : {beat_low[127:124], beat_low[95:0]};
  end

  always_ff @(posedge list_clock_second) begin
    list_second <= load_second_high ? {beat_high[127:124], beat_high[95:0]} : {beat_low[127:124], beat_low[95:0]};
  end

  assign {list_type[0], list_length[0], list_address[0]} = list_first;
  assign {list_type[1], list_length[1], list_address[1]} = list_second;

  always_ff @(posedge clock) begin
    if (reset || abort || parse_state == PARSE_DECODE) begin
      list_receive_second <= 1'b0;
      list_done <= 1'b0;
      list_error <= 1'b0;
    end else if (list_beat) begin
      if (control_beat.error) begin
        list_error <= 1'b1;
      end
      if (control_beat.last) begin
        if (list_split && !list_receive_second) begin
          list_receive_second <= 1'b1;
        end else begin
          list_done <= 1'b1;
        end
      end
    end
  end

  // list contents: Data Blocks only, none empty, together at least DATA_LENGTH
  always_ff @(posedge clock) begin
    if (reset) begin
      list_sum <= '0;
      list_entry_bad <= 1'b0;
      list_read_failed <= 1'b0;
    end else if (parse_state == PARSE_DECODE) begin
      list_read_failed <= 1'b0;
    end else if (parse_state == PARSE_LIST_SUM) begin
      list_sum <= {1'b0, list_length[0]} + (list_two ? {1'b0, list_length[1]} : 33'd0);
      list_entry_bad <= list_type[0] != SGL_DATA_BLOCK
                     || list_length[0] == 32'd0
                     || (list_two && (list_type[1] != SGL_DATA_BLOCK || list_length[1] == 32'd0));
      list_read_failed <= list_error;
    end
  end

  // slot check, registered from the current slot every cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      slot_taken <= 1'b1;
    end else begin
      slot_taken <= slot_busy[parse_slot] || walk_in_flight[parse_slot];
    end
  end

  assign cid_wait = parse_state == PARSE_SLOT && slot_taken;

  // ---------------------------------------------------------------------------------------------------------------
  // slot record

  logic failed;
  logic in_capsule;
  logic use_list_blocks;
  logic use_list_pointer;

  assign failed = sgl_bad || list_read_failed;
  assign in_capsule = !failed && has_data && fits && (read_list || is_data_block);
  assign use_list_blocks = !failed && read_list;
  assign use_list_pointer = !failed && has_data && is_list && !read_list;

  function automatic logic [LENGTH_WIDTH-1:0] block_length(input logic [31:0] length);
    return (length[31:LENGTH_WIDTH] != '0) ? {LENGTH_WIDTH{1'b1}} : length[LENGTH_WIDTH-1:0];
  endfunction

  always_comb begin
    setup_request = '0;
    setup_request.slot = parse_slot;
    if (failed) begin
      setup_request.record.state = SLOT_FAILED;
    end else begin
      setup_request.record.state = SLOT_CAPSULE;
    end
    setup_request.record.release_request = 1'b0;
    setup_request.record.connection = parse_connection;
    setup_request.record.command_id_high = parse_command_id[15:8];
    setup_request.record.data_length = parse_data_length[LENGTH_WIDTH-1:0];
    setup_request.record.in_capsule = in_capsule;
    setup_request.record.sqe_or_transfer = {parse_address, 6'd0};
    setup_request.record.current_offset = '0;
    setup_request.record.current_select = 1'b0;

    if (!failed && has_data && is_data_block) begin
      setup_request.record.block[0].valid = 1'b1;
      setup_request.record.block[0].address = sgl_address;
      setup_request.record.block[0].length = block_length(sgl_length);
    end else if (use_list_blocks) begin
      setup_request.record.block[0].valid = 1'b1;
      setup_request.record.block[0].address = list_address[0];
      setup_request.record.block[0].length = block_length(list_length[0]);
    end

    if (use_list_blocks && list_two) begin
      setup_request.record.block[1].valid = 1'b1;
      setup_request.record.block[1].address = list_address[1];
      setup_request.record.block[1].length = block_length(list_length[1]);
    end

    if (use_list_pointer) begin
      setup_request.record.list.address = sgl_address[63:4];
      setup_request.record.list.count = sgl_length[12:4];
      setup_request.record.list.last = is_last_segment;
    end else begin
      setup_request.record.list.last = 1'b1;
    end
  end

  assign setup_valid = parse_state == PARSE_SETUP;

  // error events, one per SQE when its setup is taken
  always_ff @(posedge clock) begin
    if (reset) begin
      sgl_error <= 1'b0;
      descriptor_read_error <= 1'b0;
    end else begin
      sgl_error <= setup_valid && setup_ready && sgl_bad;
      descriptor_read_error <= setup_valid && setup_ready && list_read_failed;
    end
  end

endmodule
