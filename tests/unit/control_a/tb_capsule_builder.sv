// Unit testbench of the capsule builder, with stand-ins for the context port, the read tracker and the slot table
`timescale 1ns / 1ps

module tb_capsule_builder;
  import ntw_pkg::*;

  logic clock = 1'b0;
  always #0.5 clock = !clock;

  // Stimulus from the initial block moves a little after the edge. Verilator runs flops on a gated clock after
  // the nonblocking updates of a process resumed at the same edge, so a change right at the edge would reach them
  // one cycle early.
  task automatic tick();
    @(posedge clock);
    #0.1;
  endtask

  logic reset;
  logic abort;
  logic doorbell_valid;
  logic doorbell_ready;
  doorbell_t doorbell;
  logic enable_valid;
  logic [5:0] enable_connection;
  logic disable_valid;
  logic [5:0] disable_connection;
  logic [63:0] enabled;
  logic context_read_valid;
  logic [5:0] context_read_connection;
  logic [255:0] context_read_data;
  logic control_request_valid;
  logic control_request_ready;
  control_request_t control_request;
  logic control_beat_valid;
  control_beat_t control_beat;
  logic setup_valid;
  logic setup_ready;
  setup_request_t setup_request;
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] walk_in_flight;
  logic sqe_taken_valid;
  logic [5:0] sqe_taken_connection;
  logic [5:0] status_connection;
  logic [15:0] status_head;
  logic [15:0] status_fetch;
  logic [15:0] status_tail;
  logic cid_wait;
  logic sqe_read_error;
  logic [5:0] sqe_read_error_connection;
  logic descriptor_read_error;
  logic sgl_error;

  ntw_capsule_builder dut (
    .clock(clock),
    .reset(reset),
    .abort(abort),
    .scan_enable(1'b0),
    .doorbell_valid(doorbell_valid),
    .doorbell_ready(doorbell_ready),
    .doorbell(doorbell),
    .enable_valid(enable_valid),
    .enable_connection(enable_connection),
    .disable_valid(disable_valid),
    .disable_connection(disable_connection),
    .enabled(enabled),
    .context_read_valid(context_read_valid),
    .context_read_connection(context_read_connection),
    .context_read_data(context_read_data),
    .control_request_valid(control_request_valid),
    .control_request_ready(control_request_ready),
    .control_request(control_request),
    .control_beat_valid(control_beat_valid),
    .control_beat(control_beat),
    .setup_valid(setup_valid),
    .setup_ready(setup_ready),
    .setup_request(setup_request),
    .slot_busy(slot_busy),
    .walk_in_flight(walk_in_flight),
    .sqe_taken_valid(sqe_taken_valid),
    .sqe_taken_connection(sqe_taken_connection),
    .status_connection(status_connection),
    .status_head(status_head),
    .status_fetch(status_fetch),
    .status_tail(status_tail),
    .cid_wait(cid_wait),
    .sqe_read_error(sqe_read_error),
    .sqe_read_error_connection(sqe_read_error_connection),
    .descriptor_read_error(descriptor_read_error),
    .sgl_error(sgl_error)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // connection context port

  logic [255:0] context_memory [64];
  logic context_read_last = 1'b0;

  always @(posedge clock) begin
    context_read_data <= context_read_valid ? context_memory[context_read_connection] : {256{1'b1}};
    context_read_last <= context_read_valid;
    if (context_read_valid && context_read_last) begin
      fail("context port requested in two consecutive cycles");
    end
  end

  longint unsigned sq_base [64];
  int sq_entries [64];

  task automatic set_context(input int connection, input longint unsigned base, input int entries,
                             input int icd_size);
    logic [255:0] word;
    word = '0;
    word[CONTEXT_SQ_BASE_LSB +: 64] = base;
    word[CONTEXT_SQ_ENTRIES_LSB +: 16] = 16'(entries);
    word[CONTEXT_ICD_SIZE_LSB +: 24] = 24'(icd_size);
    context_memory[connection] = word;
    sq_base[connection] = base;
    sq_entries[connection] = entries;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // host memory and read tracker

  logic [7:0] host [longint unsigned];
  bit bad_word [longint unsigned];
  bit tracker_random_ready = 1'b1;
  bit walker_noise = 1'b1;

  typedef struct {
    control_beat_t beat;
    longint due;
  } timed_beat_t;

  timed_beat_t beat_queue [$];
  longint last_due = 0;
  int builder_reads = 0;

  function automatic logic [7:0] host_byte(input longint unsigned address);
    return host.exists(address) ? host[address] : 8'h00;
  endfunction

  task automatic host_write(input longint unsigned address, input int count, input logic [511:0] value);
    for (int i = 0; i < count; i++) begin
      host[address + i] = value[8*i +: 8];
    end
  endtask

  always @(posedge clock) begin
    control_request_ready <= tracker_random_ready ? ($urandom % 4 != 0) : 1'b1;
    if (!reset && !abort && control_request_valid && control_request_ready) begin
      longint unsigned address;
      longint unsigned first_word;
      longint unsigned last_word;
      longint due;
      address = control_request.address;
      builder_reads++;
      if (control_request.consumer != CONSUMER_BUILDER) begin
        fail("read from the builder with the walker's consumer code");
      end
      if (control_request.bytes == 0 || control_request.bytes > 64
          || (address >> 6) != ((address + control_request.bytes - 1) >> 6)) begin
        fail($sformatf("control read of %0d bytes at %h leaves its 64-byte block", control_request.bytes, address));
      end
      first_word = address >> 5;
      last_word = (address + control_request.bytes - 1) >> 5;
      due = cycle + 10 + ($urandom % 20);
      if (due < last_due) begin
        due = last_due;
      end
      for (longint unsigned word = first_word; word <= last_word; word++) begin
        timed_beat_t entry;
        entry.beat.consumer = CONSUMER_BUILDER;
        entry.beat.tag = control_request.tag;
        for (int i = 0; i < 32; i++) begin
          entry.beat.data[8*i +: 8] = host_byte(word * 32 + i);
        end
        entry.beat.first_byte = (word == first_word) ? address[4:0] : 5'd0;
        entry.beat.first = word == first_word;
        entry.beat.last = word == last_word;
        entry.beat.error = bad_word.exists(word);
        entry.due = due;
        beat_queue.push_back(entry);
        due++;
      end
      last_due = due;
    end

    // the tracker drops everything on an abort
    if (abort || reset) begin
      beat_queue.delete();
      control_beat_valid <= 1'b0;
    end else if (beat_queue.size() != 0 && beat_queue[0].due <= cycle) begin
      timed_beat_t head;
      head = beat_queue.pop_front();
      control_beat_valid <= 1'b1;
      control_beat <= head.beat;
    end else if (walker_noise && $urandom % 6 == 0) begin
      control_beat_t noise;
      noise.consumer = CONSUMER_WALKER;
      noise.tag = 8'($urandom);
      noise.data = {8{$urandom}};
      noise.first_byte = '0;
      noise.first = 1'($urandom);
      noise.last = 1'($urandom);
      noise.error = 1'($urandom);
      control_beat_valid <= 1'b1;
      control_beat <= noise;
    end else begin
      control_beat_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // slot table

  bit random_phase = 1'b0;
  bit checking = 1'b1;
  bit [7:0] free_slots [$];
  logic [SLOTS-1:0] busy = '0;
  logic [SLOTS-1:0] walk_busy = '0;
  bit table_random_ready = 1'b1;
  bit auto_release = 1'b1;
  setup_request_t received [$];
  int setups = 0;

  typedef struct {
    int slot;
    longint due;
  } timed_release_t;

  timed_release_t release_queue [$];

  assign slot_busy = busy;
  assign walk_in_flight = walk_busy;

  always @(posedge clock) begin
    setup_ready <= table_random_ready ? ($urandom % 3 != 0) : 1'b1;
    if (setup_valid && setup_ready) begin
      if (busy[setup_request.slot] || walk_busy[setup_request.slot]) begin
        fail($sformatf("setup of busy slot %0d", setup_request.slot));
      end
      busy[setup_request.slot] <= 1'b1;
      received.push_back(setup_request);
      setups++;
      if (auto_release) begin
        timed_release_t entry;
        entry.slot = setup_request.slot;
        entry.due = cycle + 5 + ($urandom % 40);
        release_queue.push_back(entry);
      end
    end
    for (int i = 0; i < release_queue.size(); i++) begin
      if (release_queue[i].due <= cycle) begin
        busy[release_queue[i].slot] <= 1'b0;
        if (random_phase) begin
          free_slots.push_back(8'(release_queue[i].slot));
        end
        release_queue.delete(i);
        break;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // event counts

  int sgl_events = 0;
  int descriptor_events = 0;
  int sqe_error_events = 0;
  int last_error_connection = -1;

  always @(posedge clock) begin
    if (sgl_error) begin
      sgl_events++;
    end
    if (descriptor_read_error) begin
      descriptor_events++;
    end
    if (sqe_read_error) begin
      sqe_error_events++;
      last_error_connection = sqe_read_error_connection;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // stimulus helpers

  task automatic ring(input int connection, input int tail);
    doorbell_valid <= 1'b1;
    doorbell.connection <= 6'(connection);
    doorbell.tail <= 16'(tail);
    tick();
    while (!doorbell_ready) begin
      tick();
    end
    doorbell_valid <= 1'b0;
  endtask

  task automatic enable(input int connection);
    enable_valid <= 1'b1;
    enable_connection <= 6'(connection);
    tick();
    enable_valid <= 1'b0;
  endtask

  task automatic disable_connection_command(input int connection);
    disable_valid <= 1'b1;
    disable_connection <= 6'(connection);
    tick();
    disable_valid <= 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  function automatic longint unsigned sqe_address(input int connection, input int index);
    return sq_base[connection] + 64 * index;
  endfunction

  // SQE with the fields the builder reads; byte 0 holds a write opcode
  task automatic write_sqe(input int connection, input int index, input logic [15:0] command_id,
                           input logic [31:0] data_length, input logic [7:0] identifier,
                           input logic [63:0] address, input logic [31:0] length);
    logic [511:0] sqe;
    sqe = '0;
    sqe[7:0] = 8'h01;
    sqe[8*2 +: 16] = command_id;
    sqe[8*16 +: 32] = data_length;
    sqe[8*20 +: 32] = 32'hA5A5_A5A5;
    sqe[8*24 +: 64] = address;
    sqe[8*32 +: 32] = length;
    sqe[8*39 +: 8] = identifier;
    host_write(sqe_address(connection, index), 64, sqe);
  endtask

  task automatic write_descriptor(input longint unsigned where, input logic [7:0] identifier,
                                  input logic [63:0] address, input logic [31:0] length);
    logic [511:0] value;
    value = '0;
    value[63:0] = address;
    value[95:64] = length;
    value[127:120] = identifier;
    host_write(where, 16, value);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // expected records

  setup_request_t expected [$];

  function automatic setup_request_t base_record(input int connection, input int index, input logic [15:0] command_id,
                                                 input logic [31:0] data_length);
    setup_request_t request;
    request = '0;
    request.slot = command_id[7:0];
    request.record.state = SLOT_CAPSULE;
    request.record.connection = 6'(connection);
    request.record.command_id_high = command_id[15:8];
    request.record.data_length = data_length[23:0];
    request.record.sqe_or_transfer = sqe_address(connection, index);
    request.record.list.last = 1'b1;
    return request;
  endfunction

  function automatic setup_request_t failed_record(input setup_request_t request);
    setup_request_t result;
    result = request;
    result.record.state = SLOT_FAILED;
    return result;
  endfunction

  function automatic data_block_t block(input logic [63:0] address, input logic [31:0] length);
    data_block_t result;
    result.valid = 1'b1;
    result.address = address;
    result.length = (length > 32'h00FF_FFFF) ? 24'hFF_FFFF : length[23:0];
    return result;
  endfunction

  function automatic string describe(input setup_request_t request);
    return $sformatf("slot %0d state %0d conn %0d cid_high %h length %0d icd %0d sqe %h b0 %0d/%h/%0d b1 %0d/%h/%0d list %h/%0d/%0d",
                     request.slot, request.record.state, request.record.connection, request.record.command_id_high,
                     request.record.data_length, request.record.in_capsule, request.record.sqe_or_transfer,
                     request.record.block[0].valid, request.record.block[0].address, request.record.block[0].length,
                     request.record.block[1].valid, request.record.block[1].address, request.record.block[1].length,
                     request.record.list.address, request.record.list.count, request.record.list.last);
  endfunction

  // each received setup must match the oldest expected one of its slot
  int last_index [64];
  int checked = 0;

  always @(posedge clock) begin
    while (received.size() != 0) begin
      setup_request_t got;
      int found;
      got = received.pop_front();
      if (!checking) begin
        continue;
      end
      found = -1;
      for (int i = 0; i < expected.size(); i++) begin
        if (expected[i].slot == got.slot) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail({"unexpected setup: ", describe(got)});
      end else begin
        if (expected[found] != got) begin
          fail({"setup mismatch\n  got      ", describe(got), "\n  expected ", describe(expected[found])});
        end
        expected.delete(found);
        checked++;
      end
    end
  end

  task automatic wait_expected(input int limit);
    int count;
    count = 0;
    while (expected.size() != 0 && count < limit) begin
      tick();
      count++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d setups missing, first %s", expected.size(), describe(expected[0])));
      expected.delete();
    end
  endtask

  task automatic check_status(input int connection, input int head, input int fetch, input int tail);
    status_connection <= 6'(connection);
    wait_cycles(3);
    if (status_head != 16'(head) || status_fetch != 16'(fetch) || status_tail != 16'(tail)) begin
      fail($sformatf("connection %0d indices head %0d fetch %0d tail %0d, expected %0d %0d %0d", connection,
                     status_head, status_fetch, status_tail, head, fetch, tail));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // head advance: one sqe_taken per queued connection, at random spacing, or one entry per cycle in a burst,
  // where -1 stands for an idle cycle

  int taken_queue [$];
  bit taken_enable = 1'b1;
  bit taken_burst = 1'b0;

  always @(posedge clock) begin
    sqe_taken_valid <= 1'b0;
    if (taken_enable && taken_queue.size() != 0 && (taken_burst || $urandom % 3 == 0)) begin
      int c;
      c = taken_queue.pop_front();
      if (c >= 0) begin
        sqe_taken_valid <= 1'b1;
        sqe_taken_connection <= 6'(c);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // directed SGL cases on one connection

  int case_index;

  task automatic add_case(input int connection, input logic [15:0] command_id, input logic [31:0] data_length,
                          input logic [7:0] identifier, input logic [63:0] address, input logic [31:0] length,
                          input setup_request_t expect_request);
    write_sqe(connection, case_index, command_id, data_length, identifier, address, length);
    expected.push_back(expect_request);
    case_index++;
  endtask

  task automatic directed_cases();
    setup_request_t request;
    int connection;
    int start_sgl;
    int start_descriptor;
    longint unsigned list;
    connection = 1;
    case_index = 0;
    start_sgl = sgl_events;
    start_descriptor = descriptor_events;
    set_context(connection, 64'h0000_0012_3400_0000, 63, 4096);
    enable(connection);

    // no data, SGL1 ignored
    request = base_record(connection, case_index, 16'h1101, 0);
    add_case(connection, 16'h1101, 0, 8'hF0, 64'h3, 0, request);

    // Data Block within the in-capsule size
    request = base_record(connection, case_index, 16'h1102, 100);
    request.record.in_capsule = 1'b1;
    request.record.block[0] = block(64'h0000_0040_0000_1003, 512);
    add_case(connection, 16'h1102, 100, 8'h00, 64'h0000_0040_0000_1003, 512, request);

    // Data Block exactly the in-capsule size
    request = base_record(connection, case_index, 16'h1103, 4096);
    request.record.in_capsule = 1'b1;
    request.record.block[0] = block(64'h0000_0040_0000_2000, 4096);
    add_case(connection, 16'h1103, 4096, 8'h00, 64'h0000_0040_0000_2000, 4096, request);

    // Data Block above the in-capsule size goes by R2T, with a length above 2^24 clipped
    request = base_record(connection, case_index, 16'h1104, 8192);
    request.record.block[0] = block(64'h0000_0040_0001_0000, 32'h0100_0000);
    add_case(connection, 16'h1104, 8192, 8'h00, 64'h0000_0040_0001_0000, 32'h0100_0000, request);

    // Last Segment of 16 bytes read at once
    list = 64'h0000_0050_0000_0100;
    write_descriptor(list, 8'h00, 64'h0000_0060_0000_0000, 300);
    request = base_record(connection, case_index, 16'h1105, 200);
    request.record.in_capsule = 1'b1;
    request.record.block[0] = block(64'h0000_0060_0000_0000, 300);
    add_case(connection, 16'h1105, 200, 8'h30, list, 16, request);

    // Last Segment of 32 bytes in one beat
    list = 64'h0000_0050_0000_0200;
    write_descriptor(list, 8'h00, 64'h0000_0060_0000_1000, 1000);
    write_descriptor(list + 16, 8'h00, 64'h0000_0060_0000_3000, 2000);
    request = base_record(connection, case_index, 16'h1106, 3000);
    request.record.in_capsule = 1'b1;
    request.record.block[0] = block(64'h0000_0060_0000_1000, 1000);
    request.record.block[1] = block(64'h0000_0060_0000_3000, 2000);
    add_case(connection, 16'h1106, 3000, 8'h30, list, 32, request);

    // Last Segment of 32 bytes across two beats
    list = 64'h0000_0050_0000_0310;
    write_descriptor(list, 8'h01, 64'h0000_0060_0000_5000, 64);
    write_descriptor(list + 16, 8'h01, 64'h0000_0060_0000_6000, 4032);
    request = base_record(connection, case_index, 16'h1107, 4096);
    request.record.in_capsule = 1'b1;
    request.record.block[0] = block(64'h0000_0060_0000_5000, 64);
    request.record.block[1] = block(64'h0000_0060_0000_6000, 4032);
    add_case(connection, 16'h1107, 4096, 8'h30, list, 32, request);

    // Last Segment of 32 bytes across a 64-byte block, read as two reads
    list = 64'h0000_0050_0000_0430;
    write_descriptor(list, 8'h00, 64'h0000_0060_0000_7000, 10);
    write_descriptor(list + 16, 8'h00, 64'h0000_0060_0000_8000, 20);
    request = base_record(connection, case_index, 16'h1108, 30);
    request.record.in_capsule = 1'b1;
    request.record.block[0] = block(64'h0000_0060_0000_7000, 10);
    request.record.block[1] = block(64'h0000_0060_0000_8000, 20);
    add_case(connection, 16'h1108, 30, 8'h30, list, 32, request);

    // the same, where the second read's address carries into bit 32
    list = 64'h0000_0050_FFFF_FFF0;
    write_descriptor(list, 8'h00, 64'h0000_0060_0000_7100, 11);
    write_descriptor(list + 16, 8'h00, 64'h0000_0060_0000_8100, 21);
    request = base_record(connection, case_index, 16'h1120, 32);
    request.record.in_capsule = 1'b1;
    request.record.block[0] = block(64'h0000_0060_0000_7100, 11);
    request.record.block[1] = block(64'h0000_0060_0000_8100, 21);
    add_case(connection, 16'h1120, 32, 8'h30, list, 32, request);

    // two lengths whose sum carries out of bit 15 cover a short write
    list = 64'h0000_0050_0000_0C00;
    write_descriptor(list, 8'h00, 64'h0000_0060_0001_0000, 32'h0000_FFF0);
    write_descriptor(list + 16, 8'h00, 64'h0000_0060_0003_0000, 32'h0000_0020);
    request = base_record(connection, case_index, 16'h1121, 100);
    request.record.in_capsule = 1'b1;
    request.record.block[0] = block(64'h0000_0060_0001_0000, 32'h0000_FFF0);
    request.record.block[1] = block(64'h0000_0060_0003_0000, 32'h0000_0020);
    add_case(connection, 16'h1121, 100, 8'h30, list, 32, request);

    // Last Segment of 64 bytes goes by R2T with its list
    list = 64'h0000_0050_0000_0500;
    request = base_record(connection, case_index, 16'h1109, 1000);
    request.record.list.address = list[63:4];
    request.record.list.count = 9'd4;
    request.record.list.last = 1'b1;
    add_case(connection, 16'h1109, 1000, 8'h30, list, 64, request);

    // Segment of the largest size goes by R2T
    list = 64'h0000_0050_0001_0000;
    request = base_record(connection, case_index, 16'h110A, 100);
    request.record.list.address = list[63:4];
    request.record.list.count = 9'd256;
    request.record.list.last = 1'b0;
    add_case(connection, 16'h110A, 100, 8'h20, list, 4096, request);

    // Last Segment of 16 bytes above the in-capsule size goes by R2T
    list = 64'h0000_0050_0000_0600;
    request = base_record(connection, case_index, 16'h110B, 5000);
    request.record.list.address = list[63:4];
    request.record.list.count = 9'd1;
    request.record.list.last = 1'b1;
    add_case(connection, 16'h110B, 5000, 8'h30, list, 16, request);

    // SGL errors at parse time
    request = failed_record(base_record(connection, case_index, 16'h110C, 100));
    add_case(connection, 16'h110C, 100, 8'h50, 64'h1000, 16, request);
    request = failed_record(base_record(connection, case_index, 16'h110D, 100));
    add_case(connection, 16'h110D, 100, 8'h00, 64'h1000, 0, request);
    request = failed_record(base_record(connection, case_index, 16'h110E, 100));
    add_case(connection, 16'h110E, 100, 8'h00, 64'h1000, 99, request);
    request = failed_record(base_record(connection, case_index, 16'h110F, 100));
    add_case(connection, 16'h110F, 100, 8'h20, 64'h1000, 0, request);
    request = failed_record(base_record(connection, case_index, 16'h1110, 100));
    add_case(connection, 16'h1110, 100, 8'h20, 64'h1000, 24, request);
    request = failed_record(base_record(connection, case_index, 16'h1111, 100));
    add_case(connection, 16'h1111, 100, 8'h20, 64'h1000, 4112, request);
    request = failed_record(base_record(connection, case_index, 16'h1112, 100));
    add_case(connection, 16'h1112, 100, 8'h30, 64'h1008, 16, request);
    request = failed_record(base_record(connection, case_index, 16'h1113, 32'h0100_0000));
    add_case(connection, 16'h1113, 32'h0100_0000, 8'h00, 64'h1000, 32'h0200_0000, request);

    // in-capsule list with a Segment inside
    list = 64'h0000_0050_0000_0700;
    write_descriptor(list, 8'h00, 64'h0000_0060_0000_9000, 50);
    write_descriptor(list + 16, 8'h20, 64'h0000_0060_0000_A000, 32);
    request = failed_record(base_record(connection, case_index, 16'h1114, 100));
    add_case(connection, 16'h1114, 100, 8'h30, list, 32, request);

    // in-capsule list that ends before DATA_LENGTH
    list = 64'h0000_0050_0000_0800;
    write_descriptor(list, 8'h00, 64'h0000_0060_0000_B000, 50);
    write_descriptor(list + 16, 8'h00, 64'h0000_0060_0000_C000, 49);
    request = failed_record(base_record(connection, case_index, 16'h1115, 100));
    add_case(connection, 16'h1115, 100, 8'h30, list, 32, request);

    // in-capsule list with an empty block
    list = 64'h0000_0050_0000_0900;
    write_descriptor(list, 8'h00, 64'h0000_0060_0000_D000, 0);
    request = failed_record(base_record(connection, case_index, 16'h1116, 100));
    add_case(connection, 16'h1116, 100, 8'h30, list, 16, request);

    // in-capsule list read that returns SLVERR
    list = 64'h0000_0050_0000_0A00;
    write_descriptor(list, 8'h00, 64'h0000_0060_0000_E000, 500);
    bad_word[list >> 5] = 1'b1;
    request = failed_record(base_record(connection, case_index, 16'h1117, 100));
    add_case(connection, 16'h1117, 100, 8'h30, list, 16, request);

    // a good one after the errors
    request = base_record(connection, case_index, 16'h1118, 64);
    request.record.in_capsule = 1'b1;
    request.record.block[0] = block(64'h0000_0070_0000_0000, 64);
    add_case(connection, 16'h1118, 64, 8'h00, 64'h0000_0070_0000_0000, 64, request);

    ring(connection, case_index);
    wait_expected(3000);
    wait_cycles(5);
    if (sgl_events - start_sgl != 11) begin
      fail($sformatf("%0d SGL error events, expected 11", sgl_events - start_sgl));
    end
    if (descriptor_events - start_descriptor != 1) begin
      fail($sformatf("%0d descriptor read error events, expected 1", descriptor_events - start_descriptor));
    end
    check_status(connection, 0, case_index, case_index);
    $display("directed SGL cases: %0d setups checked", case_index);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // SQE read error

  task automatic sqe_error_case();
    int connection;
    int setups_before;
    setup_request_t request;
    connection = 2;
    set_context(connection, 64'h0000_0022_0000_0000, 15, 0);
    enable(connection);
    for (int i = 0; i < 5; i++) begin
      write_sqe(connection, i, 16'h2200 + 16'(i), 64, 8'h00, 64'h0000_0070_0001_0000, 64);
    end
    bad_word[(sqe_address(connection, 1) >> 5) + 1] = 1'b1;
    request = base_record(connection, 0, 16'h2200, 64);
    request.record.block[0] = block(64'h0000_0070_0001_0000, 64);
    expected.push_back(request);
    ring(connection, 5);
    wait_expected(2000);
    setups_before = setups;
    wait_cycles(100);
    if (sqe_error_events != 1 || last_error_connection != connection) begin
      fail($sformatf("%0d SQE read error events, last on connection %0d", sqe_error_events, last_error_connection));
    end
    if (enabled[connection]) begin
      fail("connection still enabled after its SQE read error");
    end
    check_status(connection, 0, 1, 5);
    if (setups != setups_before) begin
      fail("setups after the failed SQE");
    end
    $display("SQE read error: connection disabled, fetch index back at 1");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // SQE addresses that carry into the upper address bits

  task automatic address_carry_case();
    longint unsigned bases [4];
    setup_request_t request;
    logic [15:0] command_id;
    int connection;

    // carries out of address bits 21, 35 and 49, and one that wraps to address zero
    bases[0] = 64'h0000_0000_003F_FF00;
    bases[1] = 64'h0000_000F_FFFF_FF00;
    bases[2] = 64'h0003_FFFF_FFFF_FF00;
    bases[3] = 64'hFFFF_FFFF_FFFF_FF00;
    for (int k = 0; k < 4; k++) begin
      connection = 24 + k;
      set_context(connection, bases[k], 7, 0);
      enable(connection);
      for (int i = 0; i < 6; i++) begin
        command_id = {8'h5A, 8'hD0 + 8'(8 * k + i)};
        write_sqe(connection, i, command_id, 0, 8'hF0, 64'h3, 0);
        request = base_record(connection, i, command_id, 0);
        expected.push_back(request);
      end
      ring(connection, 6);
      wait_expected(2000);
    end
    $display("SQE address carries: 24 setups checked");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // CID collision and walker reads in flight

  task automatic cid_wait_case();
    setup_request_t request;
    int waited;
    int setups_before;
    auto_release = 1'b0;
    set_context(3, 64'h0000_0033_0000_0000, 7, 4096);
    set_context(4, 64'h0000_0044_0000_0000, 7, 4096);
    enable(3);
    enable(4);
    write_sqe(3, 0, 16'h0177, 0, 8'h00, 0, 0);
    expected.push_back(base_record(3, 0, 16'h0177, 0));
    ring(3, 1);
    wait_expected(500);

    // same slot on another connection waits, and so does everything behind it
    write_sqe(4, 0, 16'h0277, 0, 8'h00, 0, 0);
    write_sqe(3, 1, 16'h0178, 0, 8'h00, 0, 0);
    setups_before = setups;
    ring(4, 1);
    wait_cycles(60);
    ring(3, 2);
    wait_cycles(200);
    if (!cid_wait) begin
      fail("CID_WAIT low while slot 0x77 is busy");
    end
    if (setups != setups_before) begin
      fail("setup went out while its slot was busy");
    end
    expected.push_back(base_record(4, 0, 16'h0277, 0));
    expected.push_back(base_record(3, 1, 16'h0178, 0));
    busy[8'h77] <= 1'b0;
    wait_expected(500);
    if (cid_wait) begin
      fail("CID_WAIT still high");
    end

    // A disable drops the SQE that waits on its slot and the connection's SQE read behind it, and the other
    // connections' SQEs go on.
    set_context(10, 64'h0000_00AA_0000_0000, 7, 4096);
    enable(10);
    write_sqe(3, 2, 16'h0377, 0, 8'h00, 0, 0);
    write_sqe(3, 3, 16'h037B, 0, 8'h00, 0, 0);
    write_sqe(10, 0, 16'h0A7A, 0, 8'h00, 0, 0);
    setups_before = setups;
    ring(3, 4);
    wait_cycles(100);
    ring(10, 1);
    wait_cycles(100);
    if (!cid_wait || setups != setups_before) begin
      fail("SQE on busy slot 0x77 did not wait");
    end
    disable_connection_command(3);
    wait_cycles(4);
    if (cid_wait) begin
      fail("CID_WAIT still high after the waiting SQE's connection was disabled");
    end
    expected.push_back(base_record(10, 0, 16'h0A7A, 0));
    wait_expected(500);
    wait_cycles(50);
    if (setups != setups_before + 1) begin
      fail($sformatf("%0d setups after the disable, expected only connection 10's", setups - setups_before));
    end
    enable(3);

    // a walker read in flight keeps a free slot busy
    busy[8'h77] <= 1'b0;
    busy[8'h78] <= 1'b0;
    walk_busy[8'h79] <= 1'b1;
    write_sqe(4, 1, 16'h0479, 0, 8'h00, 0, 0);
    setups_before = setups;
    ring(4, 2);
    waited = 0;
    while (!cid_wait && waited < 500) begin
      tick();
      waited++;
    end
    if (!cid_wait) begin
      fail("CID_WAIT low while a walker read is in flight");
    end
    wait_cycles(20);
    expected.push_back(base_record(4, 1, 16'h0479, 0));
    if (setups != setups_before) begin
      fail("setup went out while a walker read was in flight");
    end
    walk_busy[8'h79] <= 1'b0;
    wait_expected(200);
    busy <= '0;
    auto_release = 1'b1;
    $display("CID collision and walker-busy waits checked");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // a doorbell or a disable in each cycle around the pick that follows a hand-off

  task automatic fetch_race_case();
    for (int offset = 0; offset < 4; offset++) begin
      logic [15:0] first_id;
      logic [15:0] second_id;
      first_id = 16'h5AE0 + 16'(2 * offset);
      second_id = first_id + 16'd1;
      set_context(5, 64'h0000_0055_0000_0000, 15, 0);
      enable(5);
      write_sqe(5, 0, first_id, 0, 8'h00, 0, 0);
      write_sqe(5, 1, second_id, 0, 8'h00, 0, 0);
      expected.push_back(base_record(5, 0, first_id, 0));
      expected.push_back(base_record(5, 1, second_id, 0));
      ring(5, 1);
      while (!dut.fetch_handoff) begin
        tick();
      end
      repeat (offset + 1) tick();
      ring(5, 2);
      wait_expected(500);
      check_status(5, 0, 2, 2);
    end

    // the SQE whose read is under way at the disable is dropped when it returns
    for (int offset = 0; offset < 4; offset++) begin
      logic [15:0] first_id;
      int reads_before;
      int setups_before;
      first_id = 16'h6AE8 + 16'(offset);
      set_context(6, 64'h0000_0066_0000_0000, 15, 0);
      enable(6);
      write_sqe(6, 0, first_id, 0, 8'h00, 0, 0);
      write_sqe(6, 1, first_id + 16'h0100, 0, 8'h00, 0, 0);
      reads_before = builder_reads;
      setups_before = setups;
      ring(6, 2);
      while (!dut.fetch_handoff) begin
        tick();
      end
      repeat (offset + 1) tick();
      disable_connection_command(6);
      wait_expected(500);
      wait_cycles(50);
      if (builder_reads != reads_before + 1) begin
        fail($sformatf("%0d SQE reads for a connection disabled %0d cycles after its first hand-off",
                       builder_reads - reads_before, offset + 1));
      end
      if (setups != setups_before) begin
        fail($sformatf("setup of an SQE whose connection was disabled %0d cycles after its hand-off", offset + 1));
      end
    end
    $display("doorbell and disable races around the index check checked");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // random traffic on several connections with SQ wrap and head advance

  int produced [64];
  int consumed [64];
  int random_connections [$];

  // the SQE of a setup, by slot, to know which connection and index it belongs to
  int slot_connection [256];

  task automatic random_traffic(input int count, input int first_connection, input int connections);
    int issued;
    int limit;
    issued = 0;
    while (release_queue.size() != 0) begin
      tick();
    end
    free_slots.delete();
    for (int s = 0; s < 256; s++) begin
      if (s != 8'h77 && s != 8'h78 && s != 8'h79) begin
        free_slots.push_back(8'(s));
      end
    end
    free_slots.shuffle();
    for (int c = first_connection; c < first_connection + connections; c++) begin
      set_context(c, 64'h0000_0100_0000_0000 + 64'(c) * 64'h10_0000 + 64'(c) * 64, (c % 2) ? 3 : 6,
                  (c % 3) ? 4096 : 0);
      enable(c);
      produced[c] = 0;
      consumed[c] = 0;
      last_index[c] = sq_entries[c];
    end
    limit = 0;
    while (issued < count && limit < 200000) begin
      int c;
      int ring_size;
      limit++;
      c = first_connection + int'($urandom % connections);
      ring_size = sq_entries[c] + 1;
      if (produced[c] - consumed[c] < ring_size - 1 && free_slots.size() != 0 && $urandom % 2 == 0) begin
        int index;
        logic [15:0] command_id;
        logic [31:0] data_length;
        setup_request_t request;
        int kind;
        logic [7:0] slot;
        index = produced[c] % ring_size;
        slot = free_slots.pop_front();
        command_id = {8'($urandom), slot};
        kind = $urandom % 4;
        data_length = (kind == 0) ? 0 : 1 + ($urandom % 8192);
        request = base_record(c, index, command_id, data_length);
        if (kind == 3) begin
          write_sqe(c, index, command_id, data_length, 8'h20, 64'h0000_0200_0000_0040, 48);
          request.record.list.address = 60'h0000_0200_0000_004;
          request.record.list.count = 9'd3;
          request.record.list.last = 1'b0;
        end else if (kind != 0) begin
          write_sqe(c, index, command_id, data_length, 8'h00, 64'h0000_0300_0000_0000 + 64'(index), data_length);
          request.record.block[0] = block(64'h0000_0300_0000_0000 + 64'(index), data_length);
          request.record.in_capsule = (c % 3 != 0) && data_length <= 4096;
        end else begin
          write_sqe(c, index, command_id, 0, 8'h00, 0, 0);
        end
        expected.push_back(request);
        slot_connection[command_id[7:0]] = c;
        produced[c]++;
        issued++;
        ring(c, produced[c] % ring_size);
      end else begin
        tick();
      end
    end
    wait_expected(20000);
  endtask

  // setups of the random phase release their slot later and advance the head, in order per connection

  always @(posedge clock) begin
    if (random_phase && setup_valid && setup_ready) begin
      int c;
      int index;
      c = setup_request.record.connection;
      taken_queue.push_back(c);
      index = int'((setup_request.record.sqe_or_transfer - sq_base[c]) / 64);
      if (index != (last_index[c] + 1) % (sq_entries[c] + 1)) begin
        fail($sformatf("connection %0d set up SQE %0d after %0d", c, index, last_index[c]));
      end
      last_index[c] = index;
    end
  end

  always @(posedge clock) begin
    if (random_phase && sqe_taken_valid) begin
      consumed[sqe_taken_connection]++;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------

  int reset_setups;

  initial begin
    reset = 1'b1;
    abort = 1'b0;
    doorbell_valid = 1'b0;
    doorbell = '0;
    enable_valid = 1'b0;
    enable_connection = '0;
    disable_valid = 1'b0;
    disable_connection = '0;
    sqe_taken_valid = 1'b0;
    sqe_taken_connection = '0;
    status_connection = '0;
    control_beat_valid = 1'b0;
    control_beat = '0;
    for (int c = 0; c < 64; c++) begin
      set_context(c, 64'h0000_0F00_0000_0000 + 64'(c) * 64'h1000, 7, 0);
    end
    wait_cycles(5);
    if (doorbell_ready) begin
      fail("doorbell_ready high in reset");
    end
    reset <= 1'b0;
    tick();

    directed_cases();
    sqe_error_case();
    address_carry_case();
    cid_wait_case();
    fetch_race_case();

    // disable in mid-fetch: reads stop, SQEs already read are dropped, later doorbells are discarded
    begin
      int reads_before;
      int setups_before;
      auto_release = 1'b1;
      set_context(21, 64'h0000_0210_0000_0000, 63, 0);
      enable(21);
      for (int i = 0; i < 40; i++) begin
        write_sqe(21, i, {8'h21, 8'(i + 20)}, 0, 8'h00, 0, 0);
      end
      checking = 1'b0;
      ring(21, 40);
      wait_cycles(25);
      disable_connection_command(21);
      wait_cycles(1);
      reads_before = builder_reads;
      wait_cycles(300);
      if (enabled[21]) begin
        fail("connection 21 enabled after disable");
      end
      if (builder_reads > reads_before + 1) begin
        fail($sformatf("%0d SQE reads after disable", builder_reads - reads_before));
      end
      status_connection <= 6'd21;
      wait_cycles(3);
      if (status_fetch == 0 || status_fetch == 40 || status_tail != 40) begin
        fail($sformatf("connection 21 fetch %0d tail %0d after disable", status_fetch, status_tail));
      end
      setups_before = setups;
      ring(21, 45);
      wait_cycles(100);
      check_status(21, 0, status_fetch, 40);
      if (setups != setups_before) begin
        fail("setups after disable and a discarded doorbell");
      end
      checking = 1'b1;
      $display("disable in mid-fetch: %0d SQEs fetched before it", status_fetch);
    end

    // doorbell to a disabled connection is discarded
    ring(20, 5);
    wait_cycles(50);
    check_status(20, 0, 0, 0);
    if (enabled[20]) begin
      fail("disabled connection enabled");
    end

    // random traffic with SQ wrap on eight connections
    random_phase = 1'b1;
    random_traffic(600, 8, 8);
    while (taken_queue.size() != 0) begin
      tick();
    end
    wait_cycles(10);
    for (int c = 8; c < 16; c++) begin
      int ring_size;
      ring_size = sq_entries[c] + 1;
      check_status(c, consumed[c] % ring_size, produced[c] % ring_size, produced[c] % ring_size);
    end

    // head advances back to back and one or two cycles apart, on one connection and on two, across the wrap
    begin
      int burst [] = '{9, 9, 9, 9, 9, -1, 8, 9, 8, 8, -1, 8, -1, -1, 8, 9, -1, 9, 8, 8, 8, 8, 8, 8, 8, 8};
      taken_burst = 1'b1;
      foreach (burst[i]) begin
        taken_queue.push_back(burst[i]);
      end
      while (taken_queue.size() != 0) begin
        tick();
      end
      taken_burst = 1'b0;
      wait_cycles(10);
      for (int c = 8; c < 10; c++) begin
        check_status(c, consumed[c] % (sq_entries[c] + 1), produced[c] % (sq_entries[c] + 1),
                     produced[c] % (sq_entries[c] + 1));
      end
      if (consumed[8] % (sq_entries[8] + 1) == 0) begin
        fail("head of connection 8 at 0 before the re-enable");
      end
      enable(8);
      check_status(8, 0, 0, 0);
      produced[8] = 0;
      consumed[8] = 0;
      $display("head advance bursts checked");
    end
    random_phase = 1'b0;
    $display("random traffic: %0d setups checked in all", checked);

    // abort in mid-traffic: SQE buffers and enables cleared, indices kept
    begin
      int fetch_before [64];
      int setups_before;
      for (int c = 30; c < 34; c++) begin
        set_context(c, 64'h0000_0400_0000_0000 + 64'(c) * 64'h1000, 31, 4096);
        enable(c);
        for (int i = 0; i < 20; i++) begin
          write_sqe(c, i, {8'hAB, 8'(c * 20 + i - 500)}, 0, 8'h00, 0, 0);
        end
      end
      busy <= '0;
      auto_release = 1'b0;
      checking = 1'b0;
      for (int c = 30; c < 34; c++) begin
        ring(c, 20);
      end
      wait_cycles(40);
      abort <= 1'b1;
      wait_cycles(2);
      received.delete();
      expected.delete();
      for (int c = 30; c < 34; c++) begin
        status_connection <= 6'(c);
        wait_cycles(2);
        fetch_before[c] = status_fetch;
      end
      wait_cycles(10);
      if (enabled != '0) begin
        fail("connections still enabled during abort");
      end
      if (control_request_valid || setup_valid || context_read_valid) begin
        fail("requests during abort");
      end
      enable(31);
      if (enabled[31]) begin
        fail("enable taken during abort");
      end
      abort <= 1'b0;
      setups_before = setups;
      wait_cycles(50);
      if (setups != setups_before || control_request_valid || context_read_valid) begin
        fail("activity after abort without enabled connections");
      end
      for (int c = 30; c < 34; c++) begin
        check_status(c, 0, fetch_before[c], 20);
      end

      // re-enable: indices back to 0, and SQEs flow again
      checking = 1'b1;
      busy <= '0;
      auto_release = 1'b1;
      enable(30);
      check_status(30, 0, 0, 0);
      for (int i = 0; i < 3; i++) begin
        write_sqe(30, i, {8'hCD, 8'(i + 10)}, 0, 8'h00, 0, 0);
        expected.push_back(base_record(30, i, {8'hCD, 8'(i + 10)}, 0));
      end
      ring(30, 3);
      wait_expected(2000);
      $display("abort in mid-traffic checked");
    end

    // core reset in mid-traffic, then a doorbell in the first cycle after it
    checking = 1'b0;
    set_context(40, 64'h0000_0500_0000_0000, 15, 0);
    enable(40);
    for (int i = 0; i < 10; i++) begin
      write_sqe(40, i, {8'hEE, 8'(200 + i)}, 0, 8'h00, 0, 0);
    end
    ring(40, 10);
    wait_cycles(30);
    reset <= 1'b1;
    wait_cycles(3);
    received.delete();
    busy <= '0;
    reset <= 1'b0;
    reset_setups = setups;
    doorbell_valid <= 1'b1;
    doorbell.connection <= 6'd40;
    doorbell.tail <= 16'd3;
    tick();
    if (!doorbell_ready) begin
      fail("doorbell not taken in the first cycle after reset");
    end
    doorbell_valid <= 1'b0;
    wait_cycles(40);
    if (enabled != '0 || setups != reset_setups) begin
      fail("state left after reset");
    end
    check_status(40, 0, 0, 0);

    wait_cycles(20);
    if (errors == 0) begin
      $display("PASS tb_capsule_builder: %0d setups checked, %0d control reads", checked, builder_reads);
    end else begin
      $display("FAIL tb_capsule_builder: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_capsule_builder: time-out");
    $finish;
  end

endmodule
