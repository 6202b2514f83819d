// Unit testbench of the register file, with the context memory model and stand-ins for the builder and scheduler
`timescale 1ns / 1ps

`define PULSE(signal) signal <= 1'b1; tick(); signal <= 1'b0;

module tb_regs;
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
  logic host_abort;
  logic net_abort;
  logic access_valid;
  logic access_write;
  logic [9:0] access_address;
  logic [31:0] access_write_data;
  logic access_done;
  logic [31:0] access_read_data;
  logic context_read_valid;
  logic [5:0] context_read_connection;
  logic [255:0] context_read_data;
  logic enable_valid;
  logic [5:0] enable_connection;
  logic disable_valid;
  logic [5:0] disable_connection;
  logic drained;
  logic config_write_valid;
  logic [5:0] config_write_connection;
  connection_config_t config_write;
  logic [5:0] selected_connection;
  logic [63:0] enabled;
  logic [15:0] sq_head;
  logic [15:0] sq_fetch;
  logic [15:0] sq_tail;
  logic [WINDOW_WIDTH-1:0] window;
  logic [SLOTS-1:0] slot_busy;
  logic [7:0] tracker_data_entries;
  logic [7:0] tracker_control_entries;
  logic cid_wait;
  logic bad_r2t;
  logic capsule_sent;
  logic h2c_sent;
  logic data_read_error;
  logic sqe_read_error;
  logic [5:0] sqe_read_error_connection;
  logic builder_descriptor_read_error;
  logic walker_descriptor_read_error;
  logic builder_sgl_error;
  logic table_sgl_error;
  logic release_valid;
  logic [7:0] release_slot;
  logic release_done;
  logic [2:0] release_delay;

  // table stand-in: answers a release three cycles after it is asked
  always_ff @(posedge clock) begin
    if (reset) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[1:0], release_valid};
    end
  end

  assign release_done = release_delay[2];

  ntw_regs #(.READ_TRACKER_DEPTH(32)) dut (
    .clock(clock),
    .reset(reset),
    .scan_enable(1'b0),
    .host_abort(host_abort),
    .net_abort(net_abort),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .context_read_valid(context_read_valid),
    .context_read_connection(context_read_connection),
    .context_read_data(context_read_data),
    .enable_valid(enable_valid),
    .enable_connection(enable_connection),
    .disable_valid(disable_valid),
    .disable_connection(disable_connection),
    .drained(drained),
    .config_write_valid(config_write_valid),
    .config_write_connection(config_write_connection),
    .config_write(config_write),
    .selected_connection(selected_connection),
    .enabled(enabled),
    .sq_head(sq_head),
    .sq_fetch(sq_fetch),
    .sq_tail(sq_tail),
    .window(window),
    .slot_busy(slot_busy),
    .tracker_data_entries(tracker_data_entries),
    .tracker_control_entries(tracker_control_entries),
    .cid_wait(cid_wait),
    .bad_r2t(bad_r2t),
    .capsule_sent(capsule_sent),
    .h2c_sent(h2c_sent),
    .data_read_error(data_read_error),
    .sqe_read_error(sqe_read_error),
    .sqe_read_error_connection(sqe_read_error_connection),
    .builder_descriptor_read_error(builder_descriptor_read_error),
    .walker_descriptor_read_error(walker_descriptor_read_error),
    .builder_sgl_error(builder_sgl_error),
    .table_sgl_error(table_sgl_error),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .release_done(release_done)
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

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // register access, as the register port makes it

  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    access_valid <= 1'b1;
    access_write <= write;
    access_address <= address;
    access_write_data <= data;
    tick();
    access_valid <= 1'b0;
    waited = 0;
    while (!access_done && waited < 50) begin
      tick();
      waited++;
    end
    if (!access_done) begin
      fail($sformatf("no done for access at %h", address));
    end
    read_data = access_read_data;
    tick();
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, value));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // builder and scheduler stand-ins

  bit builder_traffic = 1'b0;
  logic [255:0] context_model [64];
  bit context_known [64];
  logic builder_read_last = 1'b0;
  logic [5:0] builder_connection_last;
  int builder_reads = 0;

  // builder fetches: never two cycles in a row
  always @(posedge clock) begin
    context_read_valid <= 1'b0;
    if (builder_traffic && !context_read_valid && $urandom % 2 == 0) begin
      context_read_valid <= 1'b1;
      context_read_connection <= 6'($urandom);
    end
    builder_read_last <= context_read_valid;
    builder_connection_last <= context_read_connection;
    if (builder_read_last && context_known[builder_connection_last]) begin
      builder_reads++;
      if (context_read_data !== context_model[builder_connection_last]) begin
        fail($sformatf("builder read of connection %0d returned wrong data", builder_connection_last));
      end
    end
  end

  // enables, as the builder keeps them
  always @(posedge clock) begin
    if (reset) begin
      enabled <= '0;
    end else begin
      if (enable_valid) begin
        enabled[enable_connection] <= 1'b1;
      end
      if (disable_valid) begin
        enabled[disable_connection] <= 1'b0;
      end
    end
  end

  // The scheduler reports the earlier life gone some cycles after a disable, and never in the disable's own cycle.
  int drain_cycles = 6;
  bit drain_hold = 1'b0;
  int drain_left = 0;
  logic drain_done;

  always @(posedge clock) begin
    if (reset) begin
      drain_done <= 1'b1;
      drain_left = 0;
    end else if (disable_valid) begin
      drain_done <= 1'b0;
      drain_left = drain_cycles;
    end else if (drain_left > 0) begin
      drain_left--;
    end else if (!drain_hold) begin
      drain_done <= 1'b1;
    end
  end

  assign drained = drain_done && !disable_valid;

  // status of the selected connection, registered once as the builder and scheduler do
  always @(posedge clock) begin
    sq_head <= 16'h1000 + 16'(selected_connection);
    sq_fetch <= 16'h2000 + 16'(selected_connection);
    sq_tail <= 16'h3000 + 16'(selected_connection);
    window <= 24'hA00000 + 24'(selected_connection) * 24'h101;
  end

  // command outputs
  int enables = 0;
  int disables = 0;
  int configs = 0;
  int releases = 0;
  logic [5:0] last_enable;
  logic [5:0] last_disable;
  logic [5:0] last_config_connection;
  connection_config_t last_config;
  logic [7:0] last_release;
  longint config_cycle;
  longint disable_cycle;

  always @(posedge clock) begin
    if (enable_valid) begin
      enables++;
      last_enable = enable_connection;
      if (cycle != config_cycle + 1) begin
        fail("enable did not follow its configuration write");
      end
      if (last_disable != enable_connection || cycle <= disable_cycle + drain_cycles) begin
        fail("enable did not wait for the disable of its connection to drain");
      end
    end
    if (disable_valid) begin
      disables++;
      last_disable = disable_connection;
      disable_cycle = cycle;
    end
    if (config_write_valid) begin
      configs++;
      last_config_connection = config_write_connection;
      last_config = config_write;
      config_cycle = cycle;
    end
    if (release_valid) begin
      releases++;
      last_release = release_slot;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------

  task automatic write_context_word(input int connection, input logic [255:0] word);
    logic [31:0] data;
    write_register(10'h010, 32'(connection));
    for (int w = 0; w < 8; w++) begin
      write_register(10'h040 + 10'(4 * w), word[32*w +: 32]);
    end
    write_register(10'h014, 32'd2);
    poll_command();
    context_model[connection] = word;
    context_known[connection] = 1'b1;
  endtask

  task automatic poll_command();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read_register(10'h014, data);
      polls++;
    end while (data[0] && polls < 20);
    if (data[0]) begin
      fail("CONN_COMMAND stays busy");
    end
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  initial begin
    logic [31:0] data;
    logic [255:0] word;
    logic [31:0] context_before;
    int count;
    reset = 1'b1;
    host_abort = 1'b0;
    net_abort = 1'b0;
    access_valid = 1'b0;
    access_write = 1'b0;
    access_address = '0;
    access_write_data = '0;
    slot_busy = '0;
    tracker_data_entries = '0;
    tracker_control_entries = '0;
    cid_wait = 1'b0;
    bad_r2t = 1'b0;
    capsule_sent = 1'b0;
    h2c_sent = 1'b0;
    data_read_error = 1'b0;
    sqe_read_error = 1'b0;
    sqe_read_error_connection = '0;
    builder_descriptor_read_error = 1'b0;
    walker_descriptor_read_error = 1'b0;
    builder_sgl_error = 1'b0;
    table_sgl_error = 1'b0;
    wait_cycles(5);
    reset <= 1'b0;
    tick();

    // reset values of every register
    expect_register(10'h000, 32'h4E54_5731, "ID");
    expect_register(10'h004, 32'h0001_0000, "VERSION");
    expect_register(10'h008, 32'h0008_2020, "PARAMETERS");
    expect_register(10'h010, 0, "CONN_SELECT");
    expect_register(10'h014, 0, "CONN_COMMAND");
    expect_register(10'h018, 0, "CONN_STATE");
    expect_register(10'h01C, 32'h2000_1000, "CONN_SQ_HEAD");
    expect_register(10'h020, 32'h0000_3000, "CONN_SQ_TAIL");
    expect_register(10'h024, 32'h00A0_0000, "CONN_WINDOW");
    for (int w = 0; w < 8; w++) begin
      expect_register(10'h040 + 10'(4 * w), 0, "CONTEXT_DATA");
    end
    expect_register(10'h060, 0, "ENABLED_LOW");
    expect_register(10'h064, 0, "ENABLED_HIGH");
    expect_register(10'h080, 0, "SLOT_RELEASE");
    for (int w = 0; w < 8; w++) begin
      expect_register(10'h0A0 + 10'(4 * w), 0, "SLOT_BUSY");
    end
    for (int a = 10'h0C0; a <= 10'h0D4; a += 4) begin
      expect_register(10'(a), 0, "status and counters");
    end
    $display("reset values checked");

    // unlisted addresses read 0 and ignore writes; bits 1:0 of the address are ignored
    for (int a = 0; a < 1024; a += 4) begin
      if (!(a inside {10'h000, 10'h004, 10'h008, 10'h010, 10'h014, 10'h018, 10'h01C, 10'h020, 10'h024,
                      [10'h040 : 10'h05C], 10'h060, 10'h064, 10'h080, [10'h0A0 : 10'h0BC],
                      [10'h0C0 : 10'h0D4]})) begin
        write_register(10'(a), 32'hFFFF_FFFF);
        expect_register(10'(a), 0, "unlisted");
      end
    end
    expect_register(10'h003, 32'h4E54_5731, "ID at byte address 3");
    expect_register(10'h000, 32'h4E54_5731, "ID after writes");
    expect_register(10'h014, 0, "CONN_COMMAND after writes");
    if (configs != 0 || enables != 0 || disables != 0 || releases != 0) begin
      fail("writes to unlisted addresses had effects");
    end
    $display("unlisted addresses checked");

    // read-write registers
    write_register(10'h010, 32'hFFFF_FFEA);
    expect_register(10'h010, 32'h0000_002A, "CONN_SELECT");
    expect_register(10'h01C, 32'h202A_102A, "CONN_SQ_HEAD of 42");
    expect_register(10'h020, 32'h0000_302A, "CONN_SQ_TAIL of 42");
    expect_register(10'h024, 32'h00A0_2A2A, "CONN_WINDOW of 42");
    for (int w = 0; w < 8; w++) begin
      write_register(10'h040 + 10'(4 * w), 32'h1111_1111 * (w + 1));
    end
    for (int w = 0; w < 8; w++) begin
      expect_register(10'h040 + 10'(4 * w), 32'h1111_1111 * (w + 1), "CONTEXT_DATA");
    end

    // context write and read commands, with the builder's fetches in between
    builder_traffic = 1'b1;
    for (int c = 0; c < 64; c++) begin
      write_context_word(c, random_word());
    end
    for (int c = 63; c >= 0; c -= 5) begin
      write_register(10'h010, 32'(c));
      write_register(10'h014, 32'd1);
      poll_command();
      for (int w = 0; w < 8; w++) begin
        expect_register(10'h040 + 10'(4 * w), context_model[c][32*w +: 32], "CONTEXT_DATA after read");
      end
    end
    wait_cycles(200);
    if (builder_reads < 100) begin
      fail($sformatf("only %0d builder reads checked", builder_reads));
    end
    $display("context commands checked with %0d builder reads in between", builder_reads);

    // enable: configuration to the scheduler, then the enable, and busy while it runs
    word = random_word();
    word[CONTEXT_MAX_H2C_LSB +: 24] = 24'd131072;
    word[CONTEXT_HDGST_BIT] = 1'b1;
    word[CONTEXT_DDGST_BIT] = 1'b0;
    word[CONTEXT_CPDA_LSB +: 5] = 5'd23;
    write_context_word(37, word);
    write_register(10'h010, 32'd37);
    write_register(10'h014, 32'd3);
    write_register(10'h014, 32'd4);
    poll_command();
    if (configs != 1 || enables != 1 || last_enable != 37 || last_config_connection != 37) begin
      fail($sformatf("enable: %0d configs, %0d enables, connection %0d", configs, enables, last_enable));
    end
    if (disables != 1) begin
      fail("enable sent no disable first, or a disable written while busy was taken");
    end
    if (last_config.max_h2c_data != 24'd131072 || last_config.cpda != 5'd23 || !last_config.header_digest
        || last_config.data_digest) begin
      fail("configuration fields wrong");
    end
    expect_register(10'h018, 1, "CONN_STATE of 37");
    expect_register(10'h064, 32'h0000_0020, "ENABLED_HIGH");
    write_register(10'h010, 32'd3);
    write_register(10'h014, 32'd3);
    read_register(10'h014, data);
    if (!data[0]) begin
      fail("CONN_COMMAND not busy right after enable");
    end
    poll_command();
    expect_register(10'h060, 32'h0000_0008, "ENABLED_LOW");

    // an enable stays busy until the scheduler reports the connection's earlier life gone
    drain_hold = 1'b1;
    write_register(10'h014, 32'd3);
    wait_cycles(100);
    read_register(10'h014, data);
    if (!data[0] || enables != 2) begin
      fail("enable did not wait for the drain");
    end
    drain_hold = 1'b0;
    poll_command();
    if (enables != 3 || disables != 3) begin
      fail($sformatf("enable after the drain: %0d enables, %0d disables", enables, disables));
    end
    write_register(10'h010, 32'd37);
    write_register(10'h014, 32'd4);
    poll_command();
    if (disables != 4 || last_disable != 37) begin
      fail("disable not sent");
    end
    expect_register(10'h018, 0, "CONN_STATE of 37 after disable");
    write_register(10'h014, 32'd7);
    poll_command();
    write_register(10'h014, 32'd0);
    poll_command();
    if (configs != 3 || enables != 3 || disables != 4) begin
      fail("unknown command codes had effects");
    end

    // enable while either abort is seen is ignored
    host_abort <= 1'b1;
    write_register(10'h014, 32'd3);
    poll_command();
    host_abort <= 1'b0;
    net_abort <= 1'b1;
    write_register(10'h014, 32'd3);
    poll_command();
    net_abort <= 1'b0;
    if (enables != 3) begin
      fail("enable taken during an abort");
    end
    $display("connection commands checked");

    write_register(10'h0C0, 32'h7F);

    // slot release and busy bits
    write_register(10'h080, 32'h0000_01C5);
    wait_cycles(2);
    if (releases != 1 || last_release != 8'hC5) begin
      fail("SLOT_RELEASE not sent");
    end
    expect_register(10'h080, 0, "SLOT_RELEASE read");
    for (int w = 0; w < 8; w++) begin
      slot_busy[32*w +: 32] = 32'h0101_0101 * (w + 1) ^ 32'h8000_0000;
    end
    for (int w = 0; w < 8; w++) begin
      expect_register(10'h0A0 + 10'(4 * w), 32'h0101_0101 * (w + 1) ^ 32'h8000_0000, "SLOT_BUSY");
    end

    // error bits, the live CID_WAIT, and write-one-to-clear
    `PULSE(data_read_error)
    expect_register(10'h0C0, 32'h01, "DATA_READ_ERROR");
    sqe_read_error_connection <= 6'd51;
    `PULSE(sqe_read_error)
    expect_register(10'h0C0, 32'h03, "SQE_READ_ERROR");
    expect_register(10'h0D4, 32'd51, "ERROR_CONNECTION");
    `PULSE(walker_descriptor_read_error)
    expect_register(10'h0C0, 32'h07, "DESCRIPTOR_READ_ERROR");
    `PULSE(bad_r2t)
    expect_register(10'h0C0, 32'h0F, "BAD_R2T");
    `PULSE(table_sgl_error)
    expect_register(10'h0C0, 32'h1F, "SGL_ERROR");
    `PULSE(host_abort)
    expect_register(10'h0C0, 32'h3F, "HOST_RESET_ABORT");
    `PULSE(net_abort)
    expect_register(10'h0C0, 32'h7F, "NET_RESET_ABORT");
    cid_wait <= 1'b1;
    expect_register(10'h0C0, 32'h17F, "CID_WAIT");
    cid_wait <= 1'b0;
    write_register(10'h0C0, 32'h0000_0155);
    expect_register(10'h0C0, 32'h2A, "after clearing 0x55");
    write_register(10'h0C0, 32'hFFFF_FFFF);
    expect_register(10'h0C0, 0, "after clearing all");
    `PULSE(builder_descriptor_read_error)
    `PULSE(builder_sgl_error)
    expect_register(10'h0C0, 32'h14, "builder error events");
    write_register(10'h0C0, 32'h14);

    // an event in the cycle of the clearing write stays set
    access_valid <= 1'b1;
    access_write <= 1'b1;
    access_address <= 10'h0C0;
    access_write_data <= 32'h01;
    data_read_error <= 1'b1;
    tick();
    access_valid <= 1'b0;
    data_read_error <= 1'b0;
    wait_cycles(4);
    expect_register(10'h0C0, 32'h01, "event during clear");
    write_register(10'h0C0, 32'h01);
    $display("error bits checked");

    // counters
    expect_register(10'h0C4, 1, "BAD_R2T_COUNT after one bad R2T");
    write_register(10'h0C4, 0);
    for (int i = 0; i < 5; i++) begin
      `PULSE(bad_r2t)
    end
    for (int i = 0; i < 7; i++) begin
      `PULSE(capsule_sent)
    end
    h2c_sent <= 1'b1;
    wait_cycles(9);
    h2c_sent <= 1'b0;
    expect_register(10'h0C4, 5, "BAD_R2T_COUNT");
    expect_register(10'h0C8, 7, "CAPSULE_COUNT");
    expect_register(10'h0CC, 9, "H2C_COUNT");
    write_register(10'h0C8, 32'h1234);
    expect_register(10'h0C8, 0, "CAPSULE_COUNT after write");
    expect_register(10'h0C4, 5, "BAD_R2T_COUNT after another write");
    write_register(10'h0C4, 0);
    write_register(10'h0CC, 0);
    expect_register(10'h0C4, 0, "BAD_R2T_COUNT after write");
    expect_register(10'h0CC, 0, "H2C_COUNT after write");

    // saturation of BAD_R2T_COUNT, from a count loaded close to the top
    dut.bad_r2t_count = 32'hFFFF_FFFE;
    for (int i = 0; i < 3; i++) begin
      `PULSE(bad_r2t)
    end
    expect_register(10'h0C4, 32'hFFFF_FFFF, "BAD_R2T_COUNT saturated");
    write_register(10'h0C4, 0);
    write_register(10'h0C0, 32'h7F);

    // tracker occupancy and peaks
    tracker_data_entries <= 8'd20;
    tracker_control_entries <= 8'd7;
    wait_cycles(3);
    tracker_data_entries <= 8'd3;
    tracker_control_entries <= 8'd31;
    wait_cycles(3);
    expect_register(10'h0D0, 32'h1F14_1F03, "TRACKER_STATUS");
    write_register(10'h0D0, 0);
    expect_register(10'h0D0, 32'h1F03_1F03, "TRACKER_STATUS after clearing peaks");
    $display("counters checked");

    // aborts leave the registers, a core reset restores them
    read_register(10'h040, context_before);
    write_register(10'h010, 32'd9);
    `PULSE(capsule_sent)
    host_abort <= 1'b1;
    net_abort <= 1'b1;
    wait_cycles(20);
    host_abort <= 1'b0;
    net_abort <= 1'b0;
    expect_register(10'h010, 9, "CONN_SELECT after aborts");
    expect_register(10'h0C8, 1, "CAPSULE_COUNT after aborts");
    expect_register(10'h0C0, 32'h60, "abort bits");
    expect_register(10'h040, context_before, "CONTEXT_DATA0 after aborts");

    // reset during a command, then an access in the first cycle after it
    write_register(10'h014, 32'd3);
    reset <= 1'b1;
    wait_cycles(4);
    reset <= 1'b0;
    access_valid <= 1'b1;
    access_write <= 1'b0;
    access_address <= 10'h010;
    tick();
    access_valid <= 1'b0;
    count = 0;
    while (!access_done && count < 10) begin
      tick();
      count++;
    end
    if (!access_done || access_read_data != 0) begin
      fail("first access after reset");
    end
    tick();
    expect_register(10'h0C8, 0, "CAPSULE_COUNT after reset");
    expect_register(10'h0C0, 0, "ERROR_STATUS after reset");
    expect_register(10'h014, 0, "CONN_COMMAND after reset");
    expect_register(10'h040, 0, "CONTEXT_DATA0 after reset");
    write_register(10'h010, 32'd12);
    write_register(10'h014, 32'd1);
    poll_command();
    expect_register(10'h044, context_model[12][63:32], "context memory kept over reset");
    $display("aborts and reset checked");

    builder_traffic = 1'b0;
    wait_cycles(10);
    if (errors == 0) begin
      $display("PASS tb_regs");
    end else begin
      $display("FAIL tb_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL tb_regs: time-out");
    $finish;
  end

endmodule
