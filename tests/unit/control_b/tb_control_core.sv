// Unit bench of the slot table, R2T intake, issue scheduler and read sequencer, with stand-ins for the rest
`timescale 1ns / 1ps

module tb_control_core;
  import ntw_pkg::*;

  // ---------------------------------------------------------------------------------------------------------------
  // clock, reset, abort

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic abort = 1'b0;
  int cycle = 0;
  int errors = 0;
  string test_name = "none";

  always #0.444 clock = !clock;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // bench processes drive just after the rising edge, so the design never sees a change at its own edge
  task automatic tick();
    @(posedge clock);
    #0.1;
  endtask

  function automatic void fail(input string text);
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, text);
    errors++;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // design

  logic config_write_valid = 1'b0;
  logic [5:0] config_write_connection = '0;
  connection_config_t config_write = '0;

  logic setup_valid = 1'b0;
  logic setup_ready;
  setup_request_t setup_request = '0;
  logic [SLOTS-1:0] slot_busy;

  logic walk_valid = 1'b0;
  logic walk_ready;
  walk_request_t walk_request = '0;
  logic walk_response_valid;
  walk_response_t walk_response;
  logic fill_valid = 1'b0;
  logic fill_ready;
  fill_request_t fill_request = '0;
  logic fetch_wanted_valid;
  logic [7:0] fetch_wanted_slot;

  logic release_valid = 1'b0;
  logic [7:0] release_slot = '0;
  logic release_done;

  logic r2t_fifo_valid;
  logic r2t_fifo_ready;
  r2t_t r2t_fifo_data;
  logic check_valid;
  logic check_ready;
  r2t_check_t check;
  logic result_valid;
  logic result_accepted;
  logic bad_r2t;

  logic window_query_valid;
  logic [5:0] window_query_connection;
  logic [WINDOW_WIDTH-1:0] window_query;
  logic window_query_stale;

  logic plan_valid;
  logic plan_ready;
  logic [5:0] plan_connection;
  logic [7:0] plan_slot;
  logic issue_valid;
  logic issue_ready;
  logic [5:0] issue_connection;
  logic [7:0] issue_slot;
  logic [LENGTH_WIDTH-1:0] issue_length;
  logic issue_capsule;

  logic push_valid;
  job_push_t push;
  logic head_valid;
  head_event_t head_event;
  logic next_valid;
  head_event_t next_event;

  logic granted_valid;
  granted_reads_t granted_reads;
  pdu_job_t granted_job;
  logic sgl_error;

  logic [CONNECTIONS-1:0] enabled = '0;
  logic enable_valid = 1'b0;
  logic [5:0] enable_connection = '0;
  logic credit_fifo_valid;
  logic credit_fifo_ready;
  credit_t credit_fifo_data;
  logic sequencer_can_take;
  logic plan_drop;
  logic drain_start = 1'b0;
  logic [5:0] drain_connection = '0;
  logic drained;
  logic grant;
  logic [5:0] status_connection = '0;
  logic [WINDOW_WIDTH-1:0] status_window;

  logic data_request_valid;
  logic data_request_ready;
  data_request_t data_request;
  logic job_valid;
  logic job_ready;
  pdu_job_t job;

  ntw_r2t_intake u_intake (
    .clock(clock), .reset(reset), .abort(abort),
    .fifo_valid(r2t_fifo_valid), .fifo_ready(r2t_fifo_ready), .fifo_data(r2t_fifo_data),
    .check_valid(check_valid), .check_ready(check_ready), .check(check),
    .result_valid(result_valid), .result_accepted(result_accepted),
    .bad_r2t(bad_r2t)
  );

  ntw_slot_table u_table (
    .clock(clock), .reset(reset), .abort(abort), .scan_enable(1'b0),
    .config_write_valid(config_write_valid), .config_write_connection(config_write_connection),
    .config_write(config_write),
    .setup_valid(setup_valid), .setup_ready(setup_ready), .setup_request(setup_request),
    .r2t_pending(r2t_fifo_valid), .slot_busy(slot_busy),
    .walk_valid(walk_valid), .walk_ready(walk_ready), .walk_request(walk_request),
    .walk_response_valid(walk_response_valid), .walk_response(walk_response),
    .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_request(fill_request),
    .fetch_wanted_valid(fetch_wanted_valid), .fetch_wanted_slot(fetch_wanted_slot),
    .release_valid(release_valid), .release_slot(release_slot), .release_done(release_done),
    .r2t_valid(check_valid), .r2t_ready(check_ready), .r2t_check(check),
    .r2t_result_valid(result_valid), .r2t_result_accepted(result_accepted),
    .window_query_valid(window_query_valid), .window_query_connection(window_query_connection),
    .window_query(window_query),
    .window_query_stale(window_query_stale),
    .plan_valid(plan_valid), .plan_ready(plan_ready), .plan_connection(plan_connection), .plan_slot(plan_slot),
    .plan_drop(plan_drop),
    .issue_valid(issue_valid), .issue_ready(issue_ready), .issue_connection(issue_connection),
    .issue_slot(issue_slot), .issue_length(issue_length), .issue_capsule(issue_capsule),
    .push_valid(push_valid), .push(push), .head_valid(head_valid), .head_event(head_event),
    .next_valid(next_valid), .next_event(next_event),
    .granted_valid(granted_valid), .granted_reads(granted_reads), .granted_job(granted_job),
    .sgl_error(sgl_error)
  );

  ntw_issue_scheduler u_scheduler (
    .clock(clock), .reset(reset), .abort(abort), .scan_enable(1'b0),
    .enabled(enabled), .enable_valid(enable_valid), .enable_connection(enable_connection),
    .credit_valid(credit_fifo_valid), .credit_ready(credit_fifo_ready), .credit(credit_fifo_data),
    .push_valid(push_valid), .push(push), .head_valid(head_valid), .head_event(head_event),
    .next_valid(next_valid), .next_event(next_event),
    .plan_valid(plan_valid), .plan_ready(plan_ready), .plan_connection(plan_connection), .plan_slot(plan_slot),
    .plan_drop(plan_drop),
    .issue_valid(issue_valid), .issue_ready(issue_ready), .issue_connection(issue_connection),
    .issue_slot(issue_slot), .issue_length(issue_length), .issue_capsule(issue_capsule),
    .fill_valid(fill_valid),
    .fill_request(fill_request),
    .window_query_connection(window_query_connection),
    .window_query(window_query),
    .window_query_stale(window_query_stale),
    .sequencer_can_take(sequencer_can_take), .grant(grant),
    .pdu_written(job_valid && job_ready), .drain_start(drain_start), .drain_connection(drain_connection),
    .drained(drained),
    .status_connection(status_connection), .status_window(status_window)
  );

  ntw_read_sequencer u_sequencer (
    .clock(clock), .reset(reset), .abort(abort), .scan_enable(1'b0),
    .grant(grant), .can_take(sequencer_can_take),
    .granted_valid(granted_valid), .granted_reads(granted_reads), .granted_job(granted_job),
    .data_request_valid(data_request_valid), .data_request_ready(data_request_ready),
    .data_request(data_request),
    .job_valid(job_valid), .job_ready(job_ready), .job(job)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // connection settings as the bench knows them

  int max_h2c [CONNECTIONS];
  int cpda [CONNECTIONS];
  bit header_digest [CONNECTIONS];
  bit data_digest [CONNECTIONS];

  function automatic int pdo_of(input int header_end, input int code);
    int alignment;
    alignment = 4 * (code + 1);
    return ((header_end + alignment - 1) / alignment) * alignment;
  endfunction

  task automatic configure(input int connection, input int max_data, input int code, input bit hd, input bit dd);
    max_h2c[connection] = max_data;
    cpda[connection] = code;
    header_digest[connection] = hd;
    data_digest[connection] = dd;
    tick();
    config_write_valid <= 1'b1;
    config_write_connection <= 6'(connection);
    config_write.max_h2c_data <= LENGTH_WIDTH'(max_data);
    config_write.cpda <= 5'(code);
    config_write.header_digest <= hd;
    config_write.data_digest <= dd;
    tick();
    config_write_valid <= 1'b0;
    tick();
    enable(connection);
  endtask

  // enable command as the builder sees it: the pulse, then the enabled bit a cycle later
  task automatic enable(input int connection);
    enable_valid <= 1'b1;
    enable_connection <= 6'(connection);
    tick();
    enable_valid <= 1'b0;
    enabled[connection] <= 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // commands as the bench knows them

  typedef struct {
    bit active;
    int connection;
    int command_id;
    int data_length;
    bit in_capsule;
    bit failed;
    longint sqe_address;
    longint block_address [$];
    int block_length [$];
    int r2t_tag;
    int r2t_next;
    int r2t_end;
    bit r2t_open;
    int capsules;
    int h2c_pdus;
  } command_t;

  command_t command [SLOTS];

  // host memory of descriptor lists, 16 bytes per address
  logic [127:0] host_descriptor [longint];
  bit descriptor_error [longint];

  function automatic logic [127:0] descriptor(input int kind, input longint address, input int length);
    return {4'(kind), 4'd0, 24'd0, 32'(length), address[63:0]};
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // R2T FIFO and credit FIFO stand-ins

  r2t_t r2t_queue [$];
  credit_t credit_queue [$];
  int r2t_pop_cycle [$];
  int credit_total [CONNECTIONS];
  int plen_total [CONNECTIONS];

  assign r2t_fifo_valid = r2t_queue.size() != 0;
  assign r2t_fifo_data = r2t_queue.size() != 0 ? r2t_queue[0] : '0;
  assign credit_fifo_valid = credit_queue.size() != 0;
  assign credit_fifo_data = credit_queue.size() != 0 ? credit_queue[0] : '0;

  // the queues feed the FIFO outputs, so a taken entry leaves just after the edge of its handshake
  bit r2t_taken = 1'b0;
  bit credit_taken = 1'b0;
  int r2t_taken_cycle = 0;

  // The intake registers the FIFO's read data as the crossing's last stage, so an R2T leaves the crossing when
  // that register hands it to the table; latencies count from there.
  bit r2t_left = 1'b0;

  always @(posedge clock) begin
    r2t_taken <= r2t_fifo_valid && r2t_fifo_ready;
    r2t_left <= u_intake.check_valid && u_intake.check_ready;
    r2t_taken_cycle <= cycle;
    credit_taken <= credit_fifo_valid && credit_fifo_ready;
  end

  initial begin
    forever begin
      tick();
      if (r2t_taken) begin
        void'(r2t_queue.pop_front());
      end
      if (r2t_left) begin
        r2t_pop_cycle.push_back(r2t_taken_cycle);
      end
      if (credit_taken) begin
        void'(credit_queue.pop_front());
      end
    end
  end

  task automatic send_r2t(input int connection, input int command_id, input int tag, input int offset,
                          input int length);
    r2t_t value;
    value.connection = 6'(connection);
    value.header = {32'd0, 32'(length), 32'(offset), 16'(tag), 16'(command_id)};
    r2t_queue.push_back(value);
  endtask

  task automatic give_credit(input int connection, input int bytes);
    credit_t value;
    value.connection = 6'(connection);
    value.bytes = 20'(bytes);
    credit_queue.push_back(value);
    credit_total[connection] += bytes;
  endtask

  // a credit for a disabled connection, which the scheduler drops
  task automatic give_dropped_credit(input int connection, input int bytes);
    credit_t value;
    value.connection = 6'(connection);
    value.bytes = 20'(bytes);
    credit_queue.push_back(value);
  endtask

  int bad_r2t_count = 0;
  int fill_back_to_back = 0;
  bit fill_taken_last = 1'b0;

  always @(posedge clock) begin
    if (fill_valid && fill_taken_last) begin
      fill_back_to_back++;
    end
    fill_taken_last <= fill_valid && fill_ready;
  end
  int sgl_error_count = 0;

  always @(posedge clock) begin
    if (bad_r2t) begin
      bad_r2t_count++;
    end
    if (sgl_error) begin
      sgl_error_count++;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // capsule builder stand-in

  task automatic post(input int slot, input int connection, input int command_id_high, input int data_length,
                      input bit in_capsule, input longint sqe_address, input int sgl_kind,
                      input longint sgl_address, input int sgl_length, input bit failed);
    slot_record_t record;
    record = '0;
    record.state = failed ? SLOT_FAILED : SLOT_CAPSULE;
    record.connection = 6'(connection);
    record.command_id_high = 8'(command_id_high);
    record.data_length = LENGTH_WIDTH'(data_length);
    record.in_capsule = in_capsule;
    record.sqe_or_transfer = {sqe_address[63:6], 6'd0};
    record.list.last = 1'b1;
    if (!failed && data_length != 0) begin
      if (sgl_kind == 0) begin
        record.block[0].valid = 1'b1;
        record.block[0].address = sgl_address;
        record.block[0].length = LENGTH_WIDTH'(sgl_length);
      end else begin
        record.list.address = sgl_address[63:4];
        record.list.count = 9'(sgl_length / 16);
        record.list.last = sgl_kind == 3;
      end
    end
    command[slot].active = 1'b1;
    command[slot].connection = connection;
    command[slot].command_id = (command_id_high << 8) | slot;
    command[slot].data_length = data_length;
    command[slot].in_capsule = in_capsule;
    command[slot].failed = failed;
    command[slot].sqe_address = {sqe_address[63:6], 6'd0};
    command[slot].r2t_open = 1'b0;
    command[slot].capsules = 0;
    command[slot].h2c_pdus = 0;
    command[slot].r2t_end = 0;
    if (sgl_kind == 0) begin
      command[slot].block_address.delete();
      command[slot].block_length.delete();
    end
    if (!failed && data_length != 0 && sgl_kind == 0) begin
      command[slot].block_address.push_back(sgl_address);
      command[slot].block_length.push_back(sgl_length);
    end
    while (slot_busy[slot]) begin
      tick();
    end
    setup_valid <= 1'b1;
    setup_request.slot <= 8'(slot);
    setup_request.record <= record;
    @(negedge clock);
    while (!setup_ready) begin
      @(negedge clock);
    end
    tick();
    setup_valid <= 1'b0;
  endtask

  // in-capsule write whose data sits in two blocks known at parse time
  task automatic post_two_blocks(input int slot, input int connection, input int data_length,
                                 input longint sqe_address, input longint first_address, input int first_length,
                                 input longint second_address, input int second_length);
    slot_record_t record;
    record = '0;
    record.state = SLOT_CAPSULE;
    record.connection = 6'(connection);
    record.data_length = LENGTH_WIDTH'(data_length);
    record.in_capsule = 1'b1;
    record.sqe_or_transfer = {sqe_address[63:6], 6'd0};
    record.list.last = 1'b1;
    record.block[0].valid = 1'b1;
    record.block[0].address = first_address;
    record.block[0].length = LENGTH_WIDTH'(first_length);
    record.block[1].valid = 1'b1;
    record.block[1].address = second_address;
    record.block[1].length = LENGTH_WIDTH'(second_length);
    command[slot].active = 1'b1;
    command[slot].connection = connection;
    command[slot].command_id = slot;
    command[slot].data_length = data_length;
    command[slot].in_capsule = 1'b1;
    command[slot].failed = 1'b0;
    command[slot].sqe_address = {sqe_address[63:6], 6'd0};
    command[slot].capsules = 0;
    command[slot].h2c_pdus = 0;
    command[slot].block_address = '{first_address, second_address};
    command[slot].block_length = '{first_length, second_length};
    while (slot_busy[slot]) begin
      tick();
    end
    setup_valid <= 1'b1;
    setup_request.slot <= 8'(slot);
    setup_request.record <= record;
    @(negedge clock);
    while (!setup_ready) begin
      @(negedge clock);
    end
    tick();
    setup_valid <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // segment walker stand-in: one read per slot in flight, a settable latency, fills in read order

  bit walker_pending [SLOTS];
  bit walker_in_flight [SLOTS];
  int walker_latency = 20;
  int walker_hold_slot = -1;
  int walker_hold_until = 0;
  int walker_hold_from = 0;
  int walker_fills_taken [SLOTS];
  int fill_seen_slot = -1;
  int fill_seen_cycle = -1;

  always @(posedge clock) begin
    if (fill_valid && fill_request.slot == 8'(fill_seen_slot) && fill_seen_cycle < 0) begin
      fill_seen_cycle <= cycle;
    end
  end
  int walker_fill_delay [SLOTS];

  typedef struct {
    int slot;
    int due;
    fill_request_t request;
  } fill_entry_t;

  fill_entry_t fill_queue [$];

  always @(posedge clock) begin
    if (fetch_wanted_valid) begin
      walker_pending[fetch_wanted_slot] = 1'b1;
    end
  end

  initial begin
    forever begin
      int picked;
      tick();
      if (reset || abort) begin
        continue;
      end
      picked = -1;
      for (int s = 0; s < SLOTS; s++) begin
        if (walker_pending[s] && !walker_in_flight[s] && picked < 0) begin
          picked = s;
        end
      end
      if (picked < 0) begin
        continue;
      end
      walker_pending[picked] = 1'b0;
      walker_in_flight[picked] = 1'b1;
      walk_valid <= 1'b1;
      walk_request.slot <= 8'(picked);
      @(negedge clock);
      while (!walk_ready) begin
        @(negedge clock);
      end
      tick();
      walk_valid <= 1'b0;
      while (!walk_response_valid) begin
        @(negedge clock);
        if (abort) begin
          break;
        end
      end
      if (abort) begin
        continue;
      end
      if (walk_response.count == 2'd0) begin
        walker_in_flight[picked] = 1'b0;
      end else begin
        fill_entry_t entry;
        longint address;
        int count;
        address = walk_response.address;
        count = walk_response.count == 2'd2 ? 2 : 1;
        entry.slot = picked;
        entry.due = cycle + walker_latency + walker_fill_delay[picked];
        entry.request = '0;
        entry.request.slot = 8'(picked);
        entry.request.lookup_slot = {2{8'(picked)}};
        entry.request.count = 2'(count);
        for (int d = 0; d < count; d++) begin
          logic [127:0] raw;
          raw = host_descriptor.exists(address + 16 * d) ? host_descriptor[address + 16 * d] : '1;
          entry.request.descriptor[d] = {raw[127:120], 32'd0, raw[95:88] != 0 ? 24'hFF_FFFF : raw[87:64],
                                         raw[63:0]};
          if (descriptor_error.exists(address + 16 * d)) begin
            entry.request.error = 1'b1;
          end
        end
        fill_queue.push_back(entry);
        if (trace) $display("%0d walker queued fill slot %0d due %0d", cycle, picked, entry.due);
      end
    end
  end

  // fills are offered back to back when they are due
  initial begin
    bit offering;
    bit taken;
    offering = 1'b0;
    taken = 1'b0;
    forever begin
      tick();
      if (reset || abort) begin
        fill_valid <= 1'b0;
        offering = 1'b0;
        taken = 1'b0;
        continue;
      end
      if (taken) begin
        walker_in_flight[fill_request.slot] = 1'b0;
        walker_fills_taken[fill_request.slot]++;
        void'(fill_queue.pop_front());
        offering = 1'b0;
        taken = 1'b0;
      end
      if (!offering && fill_queue.size() != 0 && fill_queue[0].due <= cycle
          && !(fill_queue[0].slot == walker_hold_slot && walker_fills_taken[walker_hold_slot] >= walker_hold_from
               && cycle < walker_hold_until)) begin
        offering = 1'b1;
        fill_request <= fill_queue[0].request;
      end
      fill_valid <= offering;
      @(negedge clock);
      taken = fill_valid && fill_ready;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // tracker and assembler stand-ins, with the checks of every PDU

  bit tracker_stall = 1'b0;
  bit assembler_stall = 1'b0;
  assign data_request_ready = !tracker_stall && !reset && !abort;
  assign job_ready = !assembler_stall;

  pdu_job_t jobs [$];
  data_request_t reads [$];
  int read_cycles [$];
  int pdu_count = 0;
  int capsule_count = 0;
  int h2c_count = 0;
  int first_read_cycle [$];
  bit read_started = 1'b0;

  // host ranges of a command's data bytes [offset, offset + length)
  task automatic expected_ranges(input int slot, input int offset, input int length, output longint address [$],
                                 output int bytes [$]);
    int start;
    address.delete();
    bytes.delete();
    start = 0;
    for (int b = 0; b < command[slot].block_length.size() && length > 0; b++) begin
      int block_end;
      block_end = start + command[slot].block_length[b];
      if (offset < block_end) begin
        int take;
        take = block_end - offset;
        if (take > length) begin
          take = length;
        end
        address.push_back(command[slot].block_address[b] + (offset - start));
        bytes.push_back(take);
        offset += take;
        length -= take;
      end
      start = block_end;
    end
    if (length > 0) begin
      fail($sformatf("slot %0d: data range beyond the bench's blocks", slot));
    end
  endtask

  task automatic check_reads(input string what, input int slot, input int offset, input int length,
                             input data_request_t pieces [$], input int first);
    longint address [$];
    int bytes [$];
    int piece;
    expected_ranges(slot, offset, length, address, bytes);
    piece = first;
    for (int r = 0; r < address.size(); r++) begin
      longint at;
      int left;
      at = address[r];
      left = bytes[r];
      while (left > 0) begin
        if (piece >= pieces.size()) begin
          fail($sformatf("%s slot %0d: reads end %0d bytes early", what, slot, left));
          return;
        end
        if (pieces[piece].address != at) begin
          fail($sformatf("%s slot %0d: read %0d at %h, expected %h", what, slot, piece, pieces[piece].address, at));
          return;
        end
        if (pieces[piece].bytes > 1024 || pieces[piece].bytes == 0 || pieces[piece].bytes > left) begin
          fail($sformatf("%s slot %0d: read %0d of %0d bytes with %0d left in the block", what, slot, piece,
                         pieces[piece].bytes, left));
          return;
        end
        if (pieces[piece].bytes != left && ((at + pieces[piece].bytes) % 32) != 0) begin
          fail($sformatf("%s slot %0d: read %0d ends at %h, not 32-byte aligned", what, slot, piece,
                         at + pieces[piece].bytes));
        end
        at += pieces[piece].bytes;
        left -= pieces[piece].bytes;
        piece++;
      end
    end
    if (piece != pieces.size()) begin
      fail($sformatf("%s slot %0d: %0d reads too many", what, slot, pieces.size() - piece));
    end
  endtask

  task automatic check_pdu(input pdu_job_t pdu, input data_request_t pieces [$]);
    int slot;
    int connection;
    int hd;
    int dd;
    int offset;
    slot = pdu.command_id[7:0];
    connection = pdu.connection;
    hd = header_digest[connection] ? 4 : 0;
    dd = data_digest[connection] ? 4 : 0;
    if (!command[slot].active) begin
      fail($sformatf("PDU for slot %0d without a command", slot));
      return;
    end
    if (pdu.command_id != 16'(command[slot].command_id) || connection != command[slot].connection) begin
      fail($sformatf("PDU for slot %0d names CID %h on %0d", slot, pdu.command_id, connection));
    end
    if (pdu.kind == PDU_KIND_CAPSULE) begin
      capsule_count++;
      command[slot].capsules++;
      if (pieces.size() == 0 || pieces[0].address != command[slot].sqe_address || pieces[0].bytes != 64) begin
        fail($sformatf("capsule of slot %0d: first read is not its SQE", slot));
      end
      if (command[slot].in_capsule && !command[slot].failed) begin
        offset = pdo_of(72 + hd, cpda[connection]);
        if (!pdu.in_capsule || pdu.data_length != LENGTH_WIDTH'(command[slot].data_length)
            || pdu.data_offset != 8'(offset)
            || pdu.pdu_length != LENGTH_WIDTH'(offset + command[slot].data_length + dd)) begin
          fail($sformatf("capsule of slot %0d: data %0d offset %0d length %0d", slot, pdu.data_length,
                         pdu.data_offset, pdu.pdu_length));
        end
        check_reads("capsule", slot, 0, command[slot].data_length, pieces, 1);
      end else begin
        if (pdu.in_capsule || pdu.data_length != '0 || pdu.pdu_length != LENGTH_WIDTH'(72 + hd)
            || pieces.size() != 1) begin
          fail($sformatf("capsule of slot %0d without data: length %0d, %0d reads", slot, pdu.pdu_length,
                         pieces.size()));
        end
      end
      if (pdu.command_length != LENGTH_WIDTH'(command[slot].data_length)) begin
        fail($sformatf("capsule of slot %0d: command length %0d", slot, pdu.command_length));
      end
    end else begin
      h2c_count++;
      command[slot].h2c_pdus++;
      offset = pdo_of(24 + hd, cpda[connection]);
      if (!command[slot].r2t_open) begin
        fail($sformatf("H2C PDU of slot %0d without an open R2T", slot));
        return;
      end
      if (pdu.transfer_tag != 16'(command[slot].r2t_tag) || pdu.transfer_offset != LENGTH_WIDTH'(command[slot].r2t_next)) begin
        fail($sformatf("H2C PDU of slot %0d: tag %h offset %0d, expected %h %0d", slot, pdu.transfer_tag,
                       pdu.transfer_offset, command[slot].r2t_tag, command[slot].r2t_next));
      end
      if (pdu.data_length == '0 || pdu.data_length > LENGTH_WIDTH'(max_h2c[connection])
          || command[slot].r2t_next + int'(pdu.data_length) > command[slot].r2t_end) begin
        fail($sformatf("H2C PDU of slot %0d: data length %0d", slot, pdu.data_length));
      end
      if (pdu.data_offset != 8'(offset) || pdu.pdu_length != pdu.data_length + LENGTH_WIDTH'(offset + dd)) begin
        fail($sformatf("H2C PDU of slot %0d: PDO %0d PLEN %0d", slot, pdu.data_offset, pdu.pdu_length));
      end
      check_reads("H2C", slot, command[slot].r2t_next, pdu.data_length, pieces, 0);
      command[slot].r2t_next += pdu.data_length;
      if (pdu.last_pdu != (command[slot].r2t_next == command[slot].r2t_end)) begin
        fail($sformatf("H2C PDU of slot %0d: LAST_PDU %0d at %0d of %0d", slot, pdu.last_pdu,
                       command[slot].r2t_next, command[slot].r2t_end));
      end
      if (command[slot].r2t_next == command[slot].r2t_end) begin
        command[slot].r2t_open = 1'b0;
      end
    end
    if (pdu.header_digest != header_digest[connection] || pdu.data_digest != data_digest[connection]) begin
      fail($sformatf("PDU of slot %0d: digest flags", slot));
    end
  endtask

  always @(posedge clock) begin
    if (!reset && !abort) begin
      if (job_valid && job_ready) begin
        jobs.push_back(job);
        plen_total[job.connection] += job.pdu_length;
        if (plen_total[job.connection] > credit_total[job.connection]) begin
          fail($sformatf("connection %0d granted %0d bytes with %0d of credit", job.connection,
                         plen_total[job.connection], credit_total[job.connection]));
        end
      end
      if (data_request_valid && data_request_ready) begin
        if (!read_started) begin
          first_read_cycle.push_back(cycle);
        end
        read_started = !data_request.pdu_last;
        reads.push_back(data_request);
        if (data_request.pdu_last) begin
          pdu_count++;
        end
      end
    end
  end

  // PDUs are checked once both the job and its last read are in
  initial begin
    forever begin
      @(negedge clock);
      while (jobs.size() != 0) begin
        int last;
        data_request_t pieces [$];
        last = -1;
        pieces.delete();
        for (int r = 0; r < reads.size(); r++) begin
          if (reads[r].pdu_last && last < 0) begin
            last = r;
          end
        end
        if (last < 0) begin
          break;
        end
        for (int r = 0; r <= last; r++) begin
          pieces.push_back(reads.pop_front());
        end
        check_pdu(jobs.pop_front(), pieces);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // register stand-in: SLOT_RELEASE with its acknowledge

  task automatic release_and_wait(input int slot);
    int start;
    tick();
    release_valid <= 1'b1;
    release_slot <= 8'(slot);
    tick();
    release_valid <= 1'b0;
    start = cycle;
    while (!release_done) begin
      tick();
      if (cycle - start > 50) begin
        fail($sformatf("no release_done for slot %0d", slot));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // helpers

  task automatic reset_all();
    reset <= 1'b1;
    enabled <= '0;
    enable_valid <= 1'b0;
    r2t_queue.delete();
    credit_queue.delete();
    fill_queue.delete();
    jobs.delete();
    reads.delete();
    first_read_cycle.delete();
    r2t_pop_cycle.delete();
    read_started = 1'b0;
    tracker_stall = 1'b0;
    assembler_stall = 1'b0;
    walker_latency = 20;
    walker_hold_slot = -1;
    walker_hold_from = 0;
    fill_seen_slot = -1;
    fill_seen_cycle = -1;
    host_descriptor.delete();
    descriptor_error.delete();
    for (int s = 0; s < SLOTS; s++) begin
      walker_pending[s] = 1'b0;
      walker_in_flight[s] = 1'b0;
      walker_fill_delay[s] = 0;
      walker_fills_taken[s] = 0;
      command[s].active = 1'b0;
      command[s].r2t_open = 1'b0;
      command[s].block_address.delete();
      command[s].block_length.delete();
    end
    for (int c = 0; c < CONNECTIONS; c++) begin
      credit_total[c] = 0;
      plen_total[c] = 0;
    end
    pdu_count = 0;
    fill_back_to_back = 0;
    capsule_count = 0;
    h2c_count = 0;
    bad_r2t_count = 0;
    sgl_error_count = 0;
    repeat (4) tick();
    reset <= 1'b0;
    repeat (2) tick();
  endtask

  task automatic wait_idle(input int limit);
    int quiet;
    quiet = 0;
    for (int t = 0; t < limit && quiet < 40; t++) begin
      tick();
      if (r2t_queue.size() == 0 && credit_queue.size() == 0 && !data_request_valid && !job_valid
          && fill_queue.size() == 0 && !issue_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic open_r2t(input int slot, input int tag, input int offset, input int length);
    command[slot].r2t_tag = tag;
    command[slot].r2t_next = offset;
    command[slot].r2t_end = offset + length;
    command[slot].r2t_open = 1'b1;
    send_r2t(command[slot].connection, command[slot].command_id, tag, offset, length);
  endtask

  function automatic void expect_busy(input int slot, input bit busy, input string where);
    if (slot_busy[slot] != busy) begin
      fail($sformatf("%s: SLOT_BUSY[%0d] is %0d", where, slot, slot_busy[slot]));
    end
  endfunction

  function automatic void expect_equal(input int value, input int expected, input string what);
    if (value != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, value, expected));
    end
  endfunction

  // a list of one-kilobyte blocks at a given skew, linked by Segment descriptors every few entries
  task automatic build_list(input int slot, input longint list_address, input longint data_address,
                            input int blocks, input int block_length, input int skew, input int per_list);
    longint at;
    int in_list;
    at = list_address;
    in_list = 0;
    for (int b = 0; b < blocks; b++) begin
      longint block_address;
      block_address = data_address + b * 4096 + skew;
      if (in_list == per_list - 1 && b != blocks - 1) begin
        longint next_list;
        int left;
        next_list = list_address + 64'h1_0000 * (b + 1);
        left = blocks - b;
        host_descriptor[at] = descriptor(left <= per_list ? 3 : 2, next_list, 16 * (left < per_list ? left : per_list));
        at = next_list;
        in_list = 0;
      end
      host_descriptor[at] = descriptor(0, block_address, block_length);
      command[slot].block_address.push_back(block_address);
      command[slot].block_length.push_back(block_length);
      at += 16;
      in_list++;
    end
  endtask

  // a write described by a list: a Last Segment when the list fits, else a Segment to the first of several
  task automatic post_list(input int slot, input int connection, input int data_length, input longint sqe_address,
                           input longint list_address, input int blocks, input int per_list);
    longint address [$];
    int length [$];
    address = command[slot].block_address;
    length = command[slot].block_length;
    if (blocks <= per_list) begin
      post(slot, connection, slot, data_length, 0, sqe_address, 3, list_address, 16 * blocks, 0);
    end else begin
      post(slot, connection, slot, data_length, 0, sqe_address, 2, list_address, 16 * per_list, 0);
    end
    command[slot].block_address = address;
    command[slot].block_length = length;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // latency watch: R2T FIFO pop to the tracker taking the first read of the R2T's first PDU

  task automatic expect_latency(input string what);
    int start;
    int first;
    if (r2t_pop_cycle.size() == 0 || first_read_cycle.size() == 0) begin
      fail($sformatf("%s: no R2T pop or no read", what));
      return;
    end
    start = r2t_pop_cycle[$];
    first = -1;
    foreach (first_read_cycle[i]) begin
      if (first_read_cycle[i] >= start && first < 0) begin
        first = first_read_cycle[i];
      end
    end
    if (first - start != 7) begin
      fail($sformatf("%s: first read taken %0d cycles after the R2T pop, expected 7", what, first - start));
    end else begin
      $display("  %s: R2T pop at %0d, first read into the AR FIFO in cycle 7", what, start);
    end
  endtask

  // event trace with +trace
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge clock) begin
    if (trace && !reset) begin
      if (u_table.s3_valid) begin
        $display("%0d table op %0d slot %0d state %0d", cycle, u_table.s3_kind, u_table.s3_slot, u_table.record.state);
      end
      if (push_valid) begin
        $display("%0d push conn %0d slot %0d plan %0d ready %0d fits %0d len %0d", cycle, push.connection, push.slot,
                 push.plan_valid, push.plan_ready, push.plan_fits, push.plan_length);
      end
      if (head_valid) begin
        $display("%0d head conn %0d slot %0d action %0d len %0d", cycle, head_event.connection, head_event.slot,
                 head_event.action, head_event.plan_length);
      end
      if (next_valid) begin
        $display("%0d next conn %0d slot %0d action %0d len %0d", cycle, next_event.connection, next_event.slot,
                 next_event.action, next_event.plan_length);
      end
      if (plan_valid) begin
        $display("%0d plan request conn %0d slot %0d ready %0d", cycle, plan_connection, plan_slot, plan_ready);
      end
      if (fill_valid && fill_ready) begin
        $display("%0d fill slot %0d count %0d error %0d", cycle, fill_request.slot, fill_request.count, fill_request.error);
      end
      if (walk_response_valid) begin
        $display("%0d walk response slot %0d count %0d at %h", cycle, walk_response.slot, walk_response.count, walk_response.address);
      end
      if (fetch_wanted_valid) begin
        $display("%0d fetch wanted %0d", cycle, fetch_wanted_slot);
      end
      if (grant) begin
        $display("%0d grant conn %0d slot %0d", cycle, u_scheduler.winner_index, u_scheduler.winner_slot);
      end
      if (data_request_valid && data_request_ready) begin
        $display("%0d read %h %0d last %0d", cycle, data_request.address, data_request.bytes, data_request.pdu_last);
      end
    end
  end

  `include "tb_control_core_tests.svh"

endmodule
