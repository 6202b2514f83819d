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
  logic [CONNECTIONS-1:0] tail_zero;
  logic [CONNECTIONS-1:0] fetch_zero;
  logic [CONNECTIONS-1:0] head_zero;

  // ---------------------------------------------------------------------------------------------------------------
  // fetch pipeline

  typedef enum logic [2:0] {
    FETCH_GROUP,
    FETCH_PICK,
    FETCH_READ,
    FETCH_CHECK,
    FETCH_CONTEXT,
    FETCH_DATA,
    FETCH_ADDRESS,
    FETCH_ISSUE
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [CONNECTIONS-1:0] fetch_select;
  logic [CONNECTIONS-1:0] tail_select;
  logic [2:0] fetch_group;
  logic [7:0] group_select;
  logic [7:0] member_above;
  logic [2:0] group_previous;
  logic [2:0] member_previous [8];
  logic [5:0] fetch_connection;
  logic [15:0] fetch_position;
  logic [15:0] position_copy;
  logic [15:0] position_next;
  logic [57:0] fetch_base;
  logic [15:0] fetch_entries;
  logic [15:0] copy_entries;
  logic [23:0] fetch_icd_size;
  logic [57:0] fetch_address;
  logic [15:0] fetch_next;
  logic [15:0] check_tail;
  logic check_stale;
  logic fetch_enabled;
  logic fetch_cancel;

  logic [7:0] group_request;
  logic group_found;
  logic [2:0] group_choice;
  logic member_found;
  logic [7:0] member_request;
  logic [7:0] member_grant;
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
  logic [15:0] error_position;

  // completed SQEs in parse order
  logic [2:0] queue_entry [BUFFERS];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [3:0] queue_count;
  logic queue_pop;
  logic [BUFFERS-1:0] head_buffer [4];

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
  logic parse_drop;
  logic [15:0] parse_command_id;
  logic [31:0] parse_data_length;
  logic [31:0] list_data_length;
  logic [127:0] parse_sgl;
  logic list_offset_high;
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
  logic [25:0] second_block_low;
  logic second_block_carry;
  logic [12:0] low_block_next;
  logic low_block_ones;
  logic [12:0] middle_block_next;
  logic middle_block_ones;
  logic [31:0] second_block_high;
  logic [16:0] high_low_next;
  logic [15:0] high_high_next;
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
  logic list_short;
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
  logic decode_list_candidate;
  logic read_list_decode;

  // ---------------------------------------------------------------------------------------------------------------
  // doorbells and connection commands

  assign doorbell_ready = !reset;

  // An enable is registered with its connection decoded, so the abort and the register file's command logic stay
  // off the paths into the 256 index clock gates. It then acts one cycle late, so every other event of its cycle
  // on the same connection is taken as coming after it: a doorbell is kept, an SQE read error or a disable wins.
  logic enable_now;
  logic [5:0] enable_held_connection;
  logic [CONNECTIONS-1:0] enable_select;
  logic [CONNECTIONS-1:0] disable_select;

  always_ff @(posedge clock) begin
    if (reset) begin
      enable_now <= 1'b0;
    end else begin
      enable_now <= enable_valid && !abort;
    end
  end

  always_ff @(posedge clock) begin
    enable_held_connection <= enable_connection;
    for (int c = 0; c < CONNECTIONS; c++) begin
      enable_select[c] <= enable_connection == 6'(c);
    end
  end

  always_comb begin
    for (int c = 0; c < CONNECTIONS; c++) begin
      disable_select[c] = disable_connection == 6'(c);
    end
  end

  // doorbells, straight from the FIFO
  logic doorbell_accept;
  logic [CONNECTIONS-1:0] doorbell_select;

  assign doorbell_accept = doorbell_valid && doorbell_ready;

  always_comb begin
    for (int c = 0; c < CONNECTIONS; c++) begin
      doorbell_select[c] = doorbell.connection == 6'(c);
    end
  end

  // A doorbell's tail is written a cycle after the FIFO hands it over, so the FIFO's read multiplexer drives 16
  // flops instead of the 1,024 tail flops and their clock gates. The tail read takes the held value of a write still
  // pending, so every read sees the same tails as with a direct write.
  logic [CONNECTIONS-1:0] tail_write;
  logic [15:0] tail_write_value;

  always_ff @(posedge clock) begin
    if (reset) begin
      tail_write <= '0;
    end else begin
      for (int c = 0; c < CONNECTIONS; c++) begin
        tail_write[c] <= doorbell_accept && doorbell_select[c] && (enabled[c] || (enable_now && enable_select[c]));
      end
    end
  end

  always_ff @(posedge clock) begin
    tail_write_value <= doorbell.tail;
  end

  // head advance, registered once
  logic taken_valid;
  logic [5:0] taken_connection;
  logic [CONNECTIONS-1:0] taken_select;
  logic [CONNECTIONS-1:0] entries_select;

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

  // The read selects are loaded every cycle and the zero bits mask every read in reset, so they need no reset.
  always_ff @(posedge clock) begin
    for (int c = 0; c < CONNECTIONS; c++) begin
      taken_select[c] <= (sqe_taken_valid ? sqe_taken_connection : status_connection) == 6'(c);
      entries_select[c] <= (sqe_taken_valid ? sqe_taken_connection : status_connection) == 6'(c);
    end
  end

  // Index read ports. Each array has one 64-way read, shared between its own use and the status outputs, which
  // follow the selected connection in the cycles the port is free.
  logic [15:0] fetch_read;
  logic [15:0] tail_read;
  logic [15:0] head_read;
  logic [15:0] entries_read;
  logic check_empty;

  // One-hot selects, so each read is an AND-OR tree without a select decode. Every read has its own select copy,
  // and the zero bits are read as one more bit that masks the result.
  logic [15:0] fetch_raw;
  logic [15:0] tail_raw;
  logic [15:0] head_raw;
  logic fetch_masked;
  logic tail_masked;
  logic tail_forward;

  always_comb begin
    fetch_raw = '0;
    tail_raw = '0;
    head_raw = '0;
    entries_read = '0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      fetch_raw |= fetch_index[c] & {16{fetch_select[c]}};
      tail_raw |= tail[c] & {16{tail_select[c]}};
      head_raw |= head[c] & {16{taken_select[c]}};
      entries_read |= entries_copy[c] & {16{entries_select[c]}};
    end
  end

  assign fetch_masked = |(fetch_select & fetch_zero);
  assign tail_masked = |(tail_select & tail_zero);
  assign tail_forward = |(tail_select & tail_write);
  assign head_read = head_raw & {16{!(|(taken_select & head_zero))}};
  assign fetch_read = fetch_raw & {16{!fetch_masked}};
  assign tail_read = tail_forward ? tail_write_value : tail_raw & {16{!tail_masked}};

  // Head advance in three steps: read, increment, write. An advance still in the later steps for the same
  // connection is forwarded into the read, and an enable of the connection drops the advances in flight.
  logic advance_valid;
  logic [5:0] advance_connection;
  logic [15:0] advance_head;
  logic [15:0] advance_entries;
  logic [15:0] advance_next;
  logic head_write_valid;
  logic [5:0] head_write_connection;
  logic [15:0] head_write_value;

  assign advance_next = (advance_head >= advance_entries) ? 16'd0 : advance_head + 16'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      advance_valid <= 1'b0;
      head_write_valid <= 1'b0;
    end else begin
      advance_valid <= taken_valid && !(enable_now && enable_held_connection == taken_connection);
      head_write_valid <= advance_valid && !(enable_now && enable_held_connection == advance_connection);
    end
  end

  always_ff @(posedge clock) begin
    advance_connection <= taken_connection;
    advance_entries <= entries_read;
    if (advance_valid && advance_connection == taken_connection) begin
      advance_head <= advance_next;
    end else if (head_write_valid && head_write_connection == taken_connection) begin
      advance_head <= head_write_value;
    end else begin
      advance_head <= head_read;
    end
    head_write_connection <= advance_connection;
    head_write_value <= advance_next;
  end

  // enabled bits
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      enabled <= '0;
    end else begin
      for (int c = 0; c < CONNECTIONS; c++) begin
        if (disable_valid && disable_select[c]) begin
          enabled[c] <= 1'b0;
        end else if (error_now && error_connection == 6'(c)) begin
          enabled[c] <= 1'b0;
        end else if (enable_now && enable_select[c]) begin
          enabled[c] <= 1'b1;
        end
      end
    end
  end

  // SQ indices, one clock gate per register of each connection; an abort leaves them as they are
  logic [15:0] fetch_write;

  // One write value serves every fetch index, because a hand-off waits out a cycle with an SQE read error.
  assign fetch_write = error_now ? error_position : fetch_next;

  // An enable or reset does not write the indices. It sets a zero bit per index instead, which masks the index in
  // every read until its next write, so the 3,072 index flops take the shared write values without a clear gate.
  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_connection
    logic enable_here;
    logic doorbell_here;
    logic error_here;
    logic handoff_here;
    logic head_here;
    logic tail_clock;
    logic fetch_clock;
    logic head_clock;
    logic entries_clock;
    logic [15:0] tail_value;
    logic [15:0] fetch_value;
    logic [15:0] head_value;
    logic [15:0] entries_value;

    assign enable_here = enable_now && enable_select[c];
    assign doorbell_here = doorbell_accept && doorbell_select[c] && (enabled[c] || enable_here);
    assign error_here = error_now && error_connection == 6'(c);
    assign handoff_here = fetch_handoff && fetch_connection == 6'(c);
    assign head_here = head_write_valid && head_write_connection == 6'(c);

    always_ff @(posedge clock) begin
      if (reset) begin
        tail_zero[c] <= 1'b1;
        fetch_zero[c] <= 1'b1;
        head_zero[c] <= 1'b1;
      end else begin
        if (doorbell_here) begin
          tail_zero[c] <= 1'b0;
        end else if (enable_here) begin
          tail_zero[c] <= 1'b1;
        end
        if (error_here) begin
          fetch_zero[c] <= 1'b0;
        end else if (enable_here) begin
          fetch_zero[c] <= 1'b1;
        end else if (handoff_here) begin
          fetch_zero[c] <= 1'b0;
        end
        if (enable_here) begin
          head_zero[c] <= 1'b1;
        end else if (head_here) begin
          head_zero[c] <= 1'b0;
        end
      end
    end

    ntw_clock_gate u_tail_gate (
      .clock(clock),
      .enable(tail_write[c]),
      .test_enable(scan_enable),
      .gated_clock(tail_clock)
    );

    ntw_clock_gate u_fetch_gate (
      .clock(clock),
      .enable(error_here || handoff_here),
      .test_enable(scan_enable),
      .gated_clock(fetch_clock)
    );

    ntw_clock_gate u_head_gate (
      .clock(clock),
      .enable(head_here),
      .test_enable(scan_enable),
      .gated_clock(head_clock)
    );

    // SQ size for the head wrap, copied at each fetch from the registered context word
    ntw_clock_gate u_entries_gate (
      .clock(clock),
      .enable(fetch_state == FETCH_ADDRESS && fetch_connection == 6'(c)),
      .test_enable(scan_enable),
      .gated_clock(entries_clock)
    );

    always_ff @(posedge tail_clock) begin
      tail_value <= tail_write_value;
    end

    always_ff @(posedge fetch_clock) begin
      fetch_value <= fetch_write;
    end

    always_ff @(posedge head_clock) begin
      head_value <= head_write_value;
    end

    always_ff @(posedge entries_clock) begin
      entries_value <= copy_entries;
    end

    assign tail[c] = tail_value;
    assign fetch_index[c] = fetch_value;
    assign head[c] = head_value;
    assign entries_copy[c] = entries_value;
  end

  // Connections that may have SQEs to fetch. A doorbell or a fetch sets the bit, and the fetch pipeline clears it
  // when it finds the fetch index equal to the tail, so the pick needs no comparator per connection.
  assign check_empty = fetch_state == FETCH_CHECK && !check_stale && fetch_position == check_tail;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      sq_pending <= '0;
    end else begin
      for (int c = 0; c < CONNECTIONS; c++) begin
        if (disable_valid && disable_select[c]) begin
          sq_pending[c] <= 1'b0;
        end else if (error_now && error_connection == 6'(c)) begin
          sq_pending[c] <= 1'b0;
        end else if (doorbell_accept && doorbell_select[c] && (enabled[c] || (enable_now && enable_select[c]))) begin
          sq_pending[c] <= 1'b1;
        end else if (enable_now && enable_select[c]) begin
          sq_pending[c] <= 1'b0;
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
      if (fetch_state != FETCH_READ) begin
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

  // Second level inside the chosen group, as a one-hot grant: the lowest request above the previous winner, else
  // the lowest request. The group arrives one-hot and the previous winner as a mask, both registered with the group.
  function automatic logic [7:0] lowest(input logic [7:0] request);
    for (int i = 0; i < 8; i++) begin
      lowest[i] = request[i] && (request & ~(8'hFF << i)) == 8'd0;
    end
  endfunction

  logic [7:0] member_upper;

  always_comb begin
    member_request = '0;
    for (int g = 0; g < 8; g++) begin
      member_request |= sq_pending[8*g +: 8] & {8{group_select[g]}};
    end
  end

  assign member_found = |member_request;
  assign member_upper = member_request & member_above;
  assign member_grant = (|member_upper) ? lowest(member_upper) : lowest(member_request);

  always_comb begin
    member_choice = '0;
    for (int m = 0; m < 8; m++) begin
      member_choice |= 3'(m) & {3{member_grant[m]}};
    end
  end

  // a command or an SQE read error on the connection being fetched cancels the fetch
  assign fetch_hit = (enable_now && enable_held_connection == fetch_connection)
                  || (disable_valid && disable_connection == fetch_connection)
                  || (error_now && error_connection == fetch_connection);
  assign fetch_cancel_now = fetch_cancel || fetch_hit || !fetch_enabled;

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
            fetch_state <= FETCH_READ;
          end else begin
            fetch_state <= FETCH_GROUP;
          end
        end
        FETCH_READ: begin
          fetch_cancel <= fetch_cancel || fetch_hit;
          fetch_state <= FETCH_CHECK;
        end
        FETCH_CHECK: begin
          fetch_cancel <= fetch_cancel || fetch_hit;

          // a doorbell that came during the read leaves the pending bit set and the pick is made again
          if (fetch_position == check_tail) begin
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
      group_previous <= '0;
      for (int g = 0; g < 8; g++) begin
        member_previous[g] <= '0;
      end
      fetch_connection <= '0;
    end else if (fetch_state == FETCH_PICK && member_found) begin
      fetch_connection <= {fetch_group, member_choice};
      group_previous <= fetch_group;
      member_previous[fetch_group] <= member_choice;
    end
  end

  // The fetch state is FETCH_GROUP in reset, so the group registers are loaded in reset and need no reset of their
  // own. The read results are used only after the read cycle that loads them.
  always_ff @(posedge clock) begin
    if (fetch_state == FETCH_GROUP) begin
      fetch_group <= group_choice;
      for (int g = 0; g < 8; g++) begin
        group_select[g] <= group_choice == 3'(g);
      end
      for (int m = 0; m < 8; m++) begin
        member_above[m] <= 3'(m) > member_previous[group_choice];
      end
    end

    // the index port reads the picked connection in the read cycle, the selected one otherwise
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (fetch_state == FETCH_PICK && member_found) begin
        fetch_select[c] <= group_select[c / 8] && member_grant[c % 8];
        tail_select[c] <= group_select[c / 8] && member_grant[c % 8];
      end else begin
        fetch_select[c] <= status_connection == 6'(c);
        tail_select[c] <= status_connection == 6'(c);
      end
    end

    if (fetch_state == FETCH_READ) begin
      fetch_position <= fetch_read;
      position_copy <= fetch_read;
      check_tail <= tail_read;
      check_stale <= doorbell_accept && doorbell.connection == fetch_connection;
    end
  end

  // Every change of the fetched connection's enabled bit after its pick also cancels the fetch, so a copy one
  // cycle old serves the cancel.
  always_ff @(posedge clock) begin
    fetch_enabled <= enabled[fetch_connection];
  end

  // Context word straight from the memory, registered before any arithmetic. These registers and the address
  // below are written before every use, so they have no reset and stay off the reset tree.
  logic fetch_context_clock;
  logic fetch_address_clock;

  ntw_clock_gate u_fetch_context_gate (
    .clock(clock),
    .enable(fetch_state == FETCH_DATA),
    .test_enable(scan_enable),
    .gated_clock(fetch_context_clock)
  );

  always_ff @(posedge fetch_context_clock) begin
    fetch_base <= context_read_data[CONTEXT_SQ_BASE_LSB + 6 +: 58];
    fetch_entries <= context_read_data[CONTEXT_SQ_ENTRIES_LSB +: 16];
    fetch_icd_size <= context_read_data[CONTEXT_ICD_SIZE_LSB +: 24];

    // a second register feeds the 64 copies, so the wrap compare keeps a light load
    copy_entries <= context_read_data[CONTEXT_SQ_ENTRIES_LSB +: 16];
  end

  // SQE address and the next fetch index
  ntw_clock_gate u_fetch_address_gate (
    .clock(clock),
    .enable(fetch_state == FETCH_ADDRESS),
    .test_enable(scan_enable),
    .gated_clock(fetch_address_clock)
  );

  // The address is added in pieces that are each short: two bytes of the index sum, the upper byte with both
  // carries in, and three 14-bit increments of the upper base. The carries pick among them after the register,
  // so no carry runs over 58 bits in the address cycle.
  logic [8:0] sum_low;
  logic [8:0] sum_middle;
  logic [8:0] sum_middle_carry;
  logic [41:0] base_high_next;
  logic [2:0] base_high_ones;
  logic carry_middle;
  logic [2:0] carry_high;

  always_ff @(posedge fetch_address_clock) begin
    sum_low <= {1'b0, fetch_base[7:0]} + {1'b0, position_copy[7:0]};
    sum_middle <= {1'b0, fetch_base[15:8]} + {1'b0, position_copy[15:8]};
    sum_middle_carry <= {1'b0, fetch_base[15:8]} + {1'b0, position_copy[15:8]} + 9'd1;
    for (int k = 0; k < 3; k++) begin
      base_high_next[14*k +: 14] <= fetch_base[16 + 14*k +: 14] + 14'd1;
      base_high_ones[k] <= &fetch_base[16 + 14*k +: 14];
    end
    fetch_next <= less_than({16'd0, position_copy}, {16'd0, fetch_entries}) ? position_next : 16'd0;
  end

  // the index increment is taken while the context is read
  always_ff @(posedge clock) begin
    if (fetch_state == FETCH_CONTEXT) begin
      position_next <= position_copy + 16'd1;
    end
  end

  assign carry_middle = sum_low[8] ? sum_middle_carry[8] : sum_middle[8];
  assign carry_high[0] = carry_middle;
  assign carry_high[1] = carry_middle && base_high_ones[0];
  assign carry_high[2] = carry_middle && base_high_ones[0] && base_high_ones[1];

  always_comb begin
    fetch_address[7:0] = sum_low[7:0];
    fetch_address[15:8] = sum_low[8] ? sum_middle_carry[7:0] : sum_middle[7:0];
    for (int k = 0; k < 3; k++) begin
      fetch_address[16 + 14*k +: 14] = carry_high[k] ? base_high_next[14*k +: 14] : fetch_base[16 + 14*k +: 14];
    end
  end

  assign context_read_valid = fetch_state == FETCH_CONTEXT;
  assign context_read_connection = fetch_connection;

  // ---------------------------------------------------------------------------------------------------------------
  // control read output, list reads first

  logic output_free;
  assign output_free = !control_request_valid || control_request_ready;

  // An SQE read is handed off only into an empty output register, so the read tracker's ready reaches no index.
  assign fetch_handoff = fetch_state == FETCH_ISSUE && !fetch_cancel_now && !control_request_valid
                      && !list_request_valid && !error_now;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      control_request_valid <= 1'b0;
    end else if (output_free) begin
      control_request_valid <= list_request_valid || fetch_handoff;
    end
  end

  // The request fields have no reset and are clocked only on a load, so the tracker's ready reaches one clock
  // gate instead of the select of every field.
  logic request_clock;

  ntw_clock_gate u_request_gate (
    .clock(clock),
    .enable((list_request_valid && output_free) || fetch_handoff),
    .test_enable(scan_enable),
    .gated_clock(request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (list_request_valid) begin
      control_request <= list_request;
    end else begin
      control_request.consumer <= CONSUMER_BUILDER;
      control_request.tag <= {5'd0, buffer_allocate};
      control_request.address <= {fetch_address, 6'd0};
      control_request.bytes <= 7'd64;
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

  // buffers of the connection that a disable or an SQE read error stops
  logic [BUFFERS-1:0] stop_here;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      stop_here[b] = (disable_valid && buffer_connection[b] == disable_connection)
                  || (error_now && buffer_connection[b] == error_connection);
    end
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

          // SQEs of a disabled or failed connection are dropped, as they return or when the parser takes them
          if ((buffer_reading[b] || buffer_ready[b]) && stop_here[b]) begin
            buffer_drop[b] <= 1'b1;
          end
        end

        // the parser copies the fields it needs, so the buffer is free once popped
        if (queue_pop && head_buffer[3][b]) begin
          buffer_ready[b] <= 1'b0;
        end
      end
    end
  end

  // last beat of an SQE read, handled the cycle after
  // The buffer's connection, position and drop bit are registered with the completion, so an SQE read error
  // reaches the indices from flops. An SQE read has two beats, so the drop that an error sets is in place before
  // the next last beat arrives.

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      completion_valid <= 1'b0;
      completion_buffer <= '0;
      completion_error <= 1'b0;
      completion_drop <= 1'b0;
      error_connection <= '0;
      error_position <= '0;
    end else begin
      completion_valid <= sqe_beat && control_beat.last;
      completion_buffer <= beat_buffer;
      completion_error <= buffer_error[beat_buffer] || control_beat.error;
      completion_drop <= buffer_drop[beat_buffer];
      error_connection <= buffer_connection[beat_buffer];
      error_position <= buffer_position[beat_buffer];
    end
  end

  assign error_now = completion_valid && completion_error && !completion_drop;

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

  // Parse order queue. The pointer after the read pointer and the queue's non-empty flag are kept in flops, so a
  // pop needs no adder or count compare.
  logic queue_push;
  logic queue_filled;
  logic [2:0] read_after;
  logic [3:0] count_next;

  assign queue_push = completion_valid && !completion_drop && !completion_error;
  assign queue_pop = parse_state == PARSE_IDLE && queue_filled;
  assign count_next = queue_count + 4'(queue_push) - 4'(queue_pop);

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      queue_write <= '0;
      queue_read <= '0;
      read_after <= 3'd1;
      queue_count <= '0;
      queue_filled <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= read_after;
        read_after <= read_after + 3'd1;
      end
      queue_count <= count_next;
      queue_filled <= count_next != 4'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (completion_valid && !completion_drop && !completion_error) begin
      queue_entry[queue_write] <= completion_buffer;
    end
  end

  // The buffer at the head of the queue is kept one-hot a cycle ahead, so a pop reads the SQE fields through one
  // AND-OR level. It is meaningful whenever the queue is not empty. Four copies share the 300 field bits.
  // Both candidates for the next head are decoded before the pop picks one.
  logic [2:0] head_stay;
  logic [2:0] head_after;

  always_comb begin
    head_stay = queue_entry[queue_read];
    if (queue_push && queue_write == queue_read) begin
      head_stay = completion_buffer;
    end
    head_after = queue_entry[read_after];
    if (queue_push && queue_write == read_after) begin
      head_after = completion_buffer;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int k = 0; k < 4; k++) begin
        head_buffer[k] <= '0;
      end
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        for (int k = 0; k < 4; k++) begin
          head_buffer[k][b] <= queue_pop ? head_after == 3'(b) : head_stay == 3'(b);
        end
      end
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
          if (decode_list_candidate) begin
            parse_state <= PARSE_LIST_ISSUE;
          end else begin
            parse_state <= PARSE_SLOT;
          end
        end
        PARSE_LIST_ISSUE: begin
          if (!read_list) begin
            parse_state <= PARSE_SLOT;
          end else if (output_free && (list_issue_second || !list_split)) begin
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
          if (parse_drop) begin
            parse_state <= PARSE_IDLE;
          end else if (!slot_taken) begin
            parse_state <= PARSE_SETUP;
          end
        end
        PARSE_SETUP: begin
          if (setup_ready || parse_drop) begin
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
  logic [15:0] popped_command_id;
  logic [31:0] popped_data_length;
  logic [127:0] popped_sgl;
  logic [5:0] popped_connection;
  logic [57:0] popped_address;
  logic [23:0] popped_icd_size;

  always_comb begin
    popped_command_id = '0;
    popped_data_length = '0;
    popped_sgl = '0;
    popped_connection = '0;
    popped_address = '0;
    popped_icd_size = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      popped_command_id |= buffer_command_id[b] & {16{head_buffer[0][b]}};
      popped_data_length |= buffer_data_length[b] & {32{head_buffer[0][b]}};
      popped_connection |= buffer_connection[b] & {6{head_buffer[0][b]}};
      popped_sgl[63:0] |= buffer_sgl_low[b] & {64{head_buffer[1][b]}};
      popped_icd_size |= buffer_icd_size[b] & {24{head_buffer[1][b]}};
      popped_sgl[127:64] |= buffer_sgl_high[b] & {64{head_buffer[2][b]}};
      popped_address |= buffer_address[b] & {58{head_buffer[3][b]}};
    end
  end

  // An SQE is dropped before its slot check or setup when its connection is disabled or fails while the parser
  // has it, or had already when it was popped. A list read of its own is still awaited.
  logic popped_drop;
  logic popped_stop;

  assign popped_drop = |(buffer_drop & head_buffer[0]);
  assign popped_stop = (disable_valid && popped_connection == disable_connection)
                    || (error_now && popped_connection == error_connection);

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      parse_drop <= 1'b0;
    end else if (queue_pop) begin
      parse_drop <= popped_drop || popped_stop;
    end else if ((disable_valid && parse_connection == disable_connection)
                 || (error_now && parse_connection == error_connection)) begin
      parse_drop <= 1'b1;
    end
  end

  // In reset the parse and decode registers are clocked with the empty head select, so they take zeros (and the
  // decode of zeros) from the second reset cycle on, with the reset on two clock gates instead of 400 flops.
  logic parse_clock;

  ntw_clock_gate u_parse_gate (
    .clock(clock),
    .enable(reset || queue_pop),
    .test_enable(scan_enable),
    .gated_clock(parse_clock)
  );

  always_ff @(posedge parse_clock) begin
    parse_command_id <= popped_command_id;
    parse_data_length <= popped_data_length;
    list_data_length <= popped_data_length;
    parse_sgl <= popped_sgl;
    parse_connection <= popped_connection;
    parse_address <= popped_address;
    parse_icd_size <= popped_icd_size;

    // a copy of SGL1 address bit 4 for the list data select only
    list_offset_high <= popped_sgl[4];
  end

  // SGL1 checks

  // The decode compares feed the next state, so they are written as a tree of bit-pair results instead of a
  // borrow chain.
  function automatic logic less_than(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] less;
    logic [31:0] equal;
    less = ~left & right;
    equal = ~(left ^ right);
    for (int span = 1; span < 32; span *= 2) begin
      for (int i = 0; i < 32; i += 2 * span) begin
        less[i] = less[i+span] || (equal[i+span] && less[i]);
        equal[i] = equal[i+span] && equal[i];
      end
    end
    return less[0];
  endfunction

  assign decode_has_data = parse_data_length != 32'd0;
  assign decode_data_block = sgl_type == SGL_DATA_BLOCK;
  assign decode_segment = sgl_type == SGL_SEGMENT;
  assign decode_last_segment = sgl_type == SGL_LAST_SEGMENT;
  assign decode_type_bad = !(decode_data_block || decode_segment || decode_last_segment);
  assign decode_list_bad = sgl_length == 32'd0
                        || sgl_length[3:0] != 4'd0
                        || sgl_length > 32'd4096
                        || sgl_address[3:0] != 4'd0;
  assign decode_block_bad = sgl_length == 32'd0 || less_than(sgl_length, parse_data_length);

  // a data length of 2^24 or more cannot be described by the engine and is taken as an SGL error
  assign decode_sgl_bad = decode_has_data
                       && (parse_data_length[31:24] != 8'd0
                           || decode_type_bad
                           || (decode_data_block && decode_block_bad)
                           || ((decode_segment || decode_last_segment) && decode_list_bad));
  assign decode_fits = !less_than({8'd0, parse_icd_size}, {8'd0, parse_data_length[23:0]});
  assign decode_short_list = decode_last_segment && (sgl_length == 32'd16 || sgl_length == 32'd32);

  // A short Last Segment list with no SGL error goes to the list issue state before its in-capsule compare is
  // known, so that the compare stays out of the state decision. The list read then waits for read_list, and the
  // state passes on to the slot check in the next cycle when the data does not fit.
  assign decode_list_candidate = decode_has_data && decode_short_list && sgl_address[3:0] == 4'd0
                              && parse_data_length[31:24] == 8'd0;
  assign read_list_decode = decode_list_candidate && decode_fits;

  logic decode_clock;

  ntw_clock_gate u_decode_gate (
    .clock(clock),
    .enable(reset || parse_state == PARSE_DECODE),
    .test_enable(scan_enable),
    .gated_clock(decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    has_data <= decode_has_data;
    fits <= decode_fits;
    is_data_block <= decode_data_block;
    is_list <= decode_segment || decode_last_segment;
    is_last_segment <= decode_last_segment;
    read_list <= read_list_decode;
    list_two <= sgl_length == 32'd32;

    // a 32-byte list at offset 48 of its 64-byte block is read as two 16-byte reads
    list_split <= sgl_length == 32'd32 && sgl_address[5:4] == 2'b11;
    low_block_next <= sgl_address[18:6] + 13'd1;
    low_block_ones <= &sgl_address[18:6];
    middle_block_next <= sgl_address[31:19] + 13'd1;
    middle_block_ones <= &sgl_address[31:19];
    high_low_next <= {1'b0, sgl_address[47:32]} + 17'd1;
    high_high_next <= sgl_address[63:48] + 16'd1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sgl_bad <= 1'b0;
    end else if (parse_state == PARSE_DECODE) begin
      sgl_bad <= decode_sgl_bad;
    end else if (parse_state == PARSE_LIST_CHECK) begin
      sgl_bad <= !list_read_failed && (list_entry_bad || list_short);
    end
  end

  // The next block's address is added in pieces: the increments of two 13-bit pieces and of both halves of the
  // upper word are taken at decode, and the carries pick between them while the first list read waits to issue, so
  // no carry runs over more than 16 bits in one cycle.
  // The second read never issues before the cycle after the first.
  assign second_block_carry = low_block_ones && middle_block_ones;

  always_ff @(posedge clock) begin
    if (parse_state == PARSE_LIST_ISSUE && !list_issue_second) begin
      second_block_low <= {low_block_ones ? middle_block_next : sgl_address[31:19], low_block_next};
      if (!second_block_carry) begin
        second_block_high <= sgl_address[63:32];
      end else if (high_low_next[16]) begin
        second_block_high <= {high_high_next, 16'd0};
      end else begin
        second_block_high <= {sgl_address[63:48], high_low_next[15:0]};
      end
    end
  end

  assign list_second_block = {second_block_high, second_block_low};

  // list read requests
  assign list_request_valid = parse_state == PARSE_LIST_ISSUE && read_list;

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
    end else if (list_request_valid && output_free && list_split) begin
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

  // When its clock runs, each register takes the upper half exactly when its load condition names it, so the data
  // selects reduce to a register bit and the first-beat flags.
  always_ff @(posedge list_clock_first) begin
    list_first <= list_offset_high ? {beat_high[127:124], beat_high[95:0]} : {beat_low[127:124], beat_low[95:0]};
  end

  always_ff @(posedge list_clock_second) begin
    if (control_beat.first && !list_receive_second) begin
      list_second <= {beat_high[127:124], beat_high[95:0]};
    end else begin
      list_second <= {beat_low[127:124], beat_low[95:0]};
    end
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

  // List contents: Data Blocks only, none empty, together at least DATA_LENGTH. The two halves of the sum are
  // added apart, with both carries into the upper half. The check compares with its own copy of DATA_LENGTH,
  // which keeps the decode compares' load light.
  logic [31:0] list_second_length;
  logic [16:0] list_sum_low;
  logic [16:0] list_sum_high;
  logic [16:0] list_sum_high_carry;

  assign list_second_length = list_two ? list_length[1] : 32'd0;

  // both sums are compared, and the lower carry picks the result
  logic short_without_carry;
  logic short_with_carry;

  assign short_without_carry = !list_sum_high[16]
                            && less_than({list_sum_high[15:0], list_sum_low[15:0]}, list_data_length);
  assign short_with_carry = !list_sum_high_carry[16]
                         && less_than({list_sum_high_carry[15:0], list_sum_low[15:0]}, list_data_length);
  assign list_short = list_sum_low[16] ? short_with_carry : short_without_carry;

  always_ff @(posedge clock) begin
    if (reset) begin
      list_sum_low <= '0;
      list_sum_high <= '0;
      list_sum_high_carry <= '0;
      list_entry_bad <= 1'b0;
      list_read_failed <= 1'b0;
    end else if (parse_state == PARSE_DECODE) begin
      list_read_failed <= 1'b0;
    end else if (parse_state == PARSE_LIST_SUM) begin
      list_sum_low <= {1'b0, list_length[0][15:0]} + {1'b0, list_second_length[15:0]};
      list_sum_high <= {1'b0, list_length[0][31:16]} + {1'b0, list_second_length[31:16]};
      list_sum_high_carry <= {1'b0, list_length[0][31:16]} + {1'b0, list_second_length[31:16]} + 17'd1;
      list_entry_bad <= list_type[0] != SGL_DATA_BLOCK
                     || list_length[0] == 32'd0
                     || (list_two && (list_type[1] != SGL_DATA_BLOCK || list_length[1] == 32'd0));
      list_read_failed <= list_error;
    end
  end

  // Slot check, registered from the current slot every cycle. The slot number is taken with the parse registers as
  // three one-hot fields, and each quarter of the 256 slots has its own copy of the two lower ones, so the read is
  // an AND-OR tree and no select bit drives more than eight gates.
  logic [7:0] check_low [4];
  logic [7:0] check_middle [4];
  logic [3:0] check_quarter;
  logic [SLOTS-1:0] slot_held;
  logic [3:0] quarter_taken;

  always_ff @(posedge parse_clock) begin
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 8; i++) begin
        check_low[q][i] <= popped_command_id[2:0] == 3'(i);
        check_middle[q][i] <= popped_command_id[5:3] == 3'(i);
      end
      check_quarter[q] <= popped_command_id[7:6] == 2'(q);
    end
  end

  assign slot_held = slot_busy | walk_in_flight;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_taken[q] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        quarter_taken[q] |= check_middle[q][j] && |(slot_held[64*q + 8*j +: 8] & check_low[q]);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_taken <= 1'b1;
    end else begin
      slot_taken <= |(quarter_taken & check_quarter);
    end
  end

  assign cid_wait = parse_state == PARSE_SLOT && slot_taken && !parse_drop;

  // ---------------------------------------------------------------------------------------------------------------
  // slot record

  // The record's selects are registered while the parser waits on the slot, so the record leaves through one
  // multiplexer level.
  logic failed;
  logic in_capsule;
  logic use_sgl_block;
  logic use_list_blocks;
  logic use_list_two;
  logic use_list_pointer;

  always_ff @(posedge clock) begin
    if (reset) begin
      failed <= 1'b0;
      in_capsule <= 1'b0;
      use_sgl_block <= 1'b0;
      use_list_blocks <= 1'b0;
      use_list_two <= 1'b0;
      use_list_pointer <= 1'b0;
    end else if (parse_state == PARSE_SLOT) begin
      failed <= sgl_bad || list_read_failed;
      in_capsule <= !(sgl_bad || list_read_failed) && has_data && fits && (read_list || is_data_block);
      use_sgl_block <= !(sgl_bad || list_read_failed) && has_data && is_data_block;
      use_list_blocks <= !(sgl_bad || list_read_failed) && read_list;
      use_list_two <= !(sgl_bad || list_read_failed) && read_list && list_two;
      use_list_pointer <= !(sgl_bad || list_read_failed) && has_data && is_list && !read_list;
    end
  end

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

    if (use_sgl_block) begin
      setup_request.record.block[0].valid = 1'b1;
      setup_request.record.block[0].address = sgl_address;
      setup_request.record.block[0].length = block_length(sgl_length);
    end else if (use_list_blocks) begin
      setup_request.record.block[0].valid = 1'b1;
      setup_request.record.block[0].address = list_address[0];
      setup_request.record.block[0].length = block_length(list_length[0]);
    end

    if (use_list_two) begin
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

  assign setup_valid = parse_state == PARSE_SETUP && !parse_drop;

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
