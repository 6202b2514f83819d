// Unit bench: ntw_host_port bursts, the 4 KiB split, landing backpressure, and the discard after a core reset
`timescale 1ns / 1ps
module host_port_tb;
  import ntw_pkg::*;

  localparam real HOST_PERIOD = 1.0;
  localparam real CORE_PERIOD = 0.888;

  logic host_clock = 1'b0;
  logic core_clock = 1'b0;
  always #(HOST_PERIOD / 2.0) host_clock = ~host_clock;
  always #(CORE_PERIOD / 2.0) core_clock = ~core_clock;

  logic host_reset_n = 1'b0;
  logic core_reset_n = 1'b0;
  logic host_reset;
  logic core_reset;
  logic core_reset_in_host;
  logic scan_enable = 1'b0;
  logic host_reset_in_core;

  ntw_reset_sync host_own (.clock(host_clock), .async_reset_n(host_reset_n), .reset(host_reset));
  ntw_reset_sync core_in_host (.clock(host_clock), .async_reset_n(core_reset_n), .reset(core_reset_in_host));
  ntw_reset_sync core_own (.clock(core_clock), .async_reset_n(core_reset_n), .reset(core_reset));
  ntw_reset_sync host_in_core (.clock(core_clock), .async_reset_n(host_reset_n), .reset(host_reset_in_core));

  logic          host_axi_arvalid;
  logic          host_axi_arready = 1'b0;
  logic [0:0]    host_axi_arid;
  logic [63:0]   host_axi_araddr;
  logic [7:0]    host_axi_arlen;
  logic [2:0]    host_axi_arsize;
  logic [1:0]    host_axi_arburst;
  logic [3:0]    host_axi_arcache;
  logic [2:0]    host_axi_arprot;
  logic          host_axi_rvalid = 1'b0;
  logic          host_axi_rready;
  logic [0:0]    host_axi_rid = '0;
  logic [255:0]  host_axi_rdata = '0;
  logic [1:0]    host_axi_rresp = '0;
  logic          host_axi_rlast = 1'b0;
  logic          host_db_valid = 1'b0;
  logic          host_db_ready;
  logic [5:0]    host_db_conn = '0;
  logic [15:0]   host_db_tail = '0;
  logic          ar_valid = 1'b0;
  logic          ar_ready;
  ar_entry_t     ar_entry;
  ar_pair_t      ar_pair;
  logic          landing_valid;
  logic          landing_ready = 1'b0;
  landing_beat_t landing_beat;
  logic          doorbell_valid;
  logic          doorbell_ready = 1'b1;
  doorbell_t     doorbell;

  // the tracker's two candidates, the one not picked with its bits inverted, which the port must ignore
  assign ar_pair.data_picked = ar_entry.id == 1'b0;
  assign ar_pair.data = ar_entry.id ? ~ar_entry : ar_entry;
  assign ar_pair.control = ar_entry.id ? ar_entry : ~ar_entry;

  ntw_host_port dut (.*);

  int errors = 0;

  function automatic logic [255:0] word_data(logic [63:0] address);
    logic [63:0] word;
    word = {address[63:5], 5'b0};
    return {4{word}} ^ {8{32'h5A5A_0F0F}};
  endfunction

  // expected ARs and landing beats, from the entries the core side has written
  logic [72:0]  expected_ars [$];
  logic [257:0] expected_beats [$];

  task automatic expect_entry(input ar_entry_t entry);
    logic [63:0] first_word;
    logic [63:0] last_word;
    logic [63:0] page_end;
    first_word = {entry.address[63:5], 5'b0};
    last_word = {(entry.address + entry.bytes - 64'd1) >> 5, 5'b0};
    page_end = {entry.address[63:12], 12'hFE0};
    if (last_word > page_end) begin
      expected_ars.push_back({entry.id, entry.address, 8'((page_end - first_word) >> 5)});
      expected_ars.push_back({entry.id, page_end + 64'd32, 8'((last_word - page_end - 64'd32) >> 5)});
    end else begin
      expected_ars.push_back({entry.id, entry.address, 8'((last_word - first_word) >> 5)});
    end
    for (logic [63:0] word = first_word; word <= last_word; word += 64'd32) begin
      expected_beats.push_back({entry.id, word_data(word), (word == last_word) || (word == page_end)});
    end
  endtask

  // core side: entries to write
  logic [75:0] entries [$];
  int          entry_count = 0;
  int          landing_chance = 100;
  int          landing_seen = 0;
  bit          core_was_reset = 1'b0;

  always @(posedge core_clock) begin
    if (core_reset || host_reset_in_core) begin
      ar_valid <= 1'b0;
      expected_ars.delete();
      expected_beats.delete();
      core_was_reset <= 1'b1;
      if (ar_ready || landing_valid || doorbell_valid) begin
        errors++;
        $display("host_port: core side active in reset");
      end
    end else begin
      core_was_reset <= 1'b0;
      if (ar_valid && ar_ready) begin
        expect_entry(ar_entry);
        void'(entries.pop_front());
        entry_count = entries.size();
      end
      if (!ar_valid || ar_ready) begin
        ar_valid <= entries.size() > 0;
        if (entries.size() > 0) ar_entry <= entries[0];
      end
      landing_ready <= $urandom_range(0, 99) < landing_chance;
      if (landing_valid && landing_ready) begin
        landing_seen++;
        if (expected_beats.size() == 0 || {landing_beat.id, landing_beat.data, landing_beat.last} !== expected_beats[0]) begin
          errors++;
          if (errors < 10) $display("host_port: unexpected landing beat %h", landing_beat.data[63:0]);
        end else if (landing_beat.response !== 2'b00) begin
          errors++;
          $display("host_port: landing beat with response %b", landing_beat.response);
        end
        if (expected_beats.size() > 0) void'(expected_beats.pop_front());
      end
    end
  end

  task automatic add_entry(input logic id, input logic [63:0] address, input logic [10:0] bytes);
    entries.push_back({id, address, bytes});
    entry_count = entries.size();
  endtask

  // host memory: in-order AXI slave with a set latency
  int          latency = 30;
  int          arready_chance = 70;
  int          rvalid_chance = 80;
  longint      now = 0;
  logic [72:0] bursts [$];
  longint      burst_time [$];
  int          beat_index = 0;
  int          outstanding = 0;
  bit          discard_window = 1'b0;
  bit          old_ar_allowed = 1'b0;
  logic [72:0] old_ar;
  int          max_outstanding_at_reset = 0;
  logic [72:0] presented;
  logic [72:0] head_burst;
  int          ar_accepted = 0;

  bit host_reset_seen = 1'b0;

  always @(posedge host_clock) begin
    host_reset_seen <= host_reset;
  end

  always @(posedge host_clock) begin
    now++;
    if (host_reset) begin
      host_axi_arready <= 1'b0;
      host_axi_rvalid <= 1'b0;
      bursts.delete();
      burst_time.delete();
      beat_index = 0;
      outstanding = 0;
      discard_window = 1'b0;
      // the output flops fall at the first edge in reset
      if ((host_reset_seen && (host_axi_arvalid || host_axi_rready)) || host_db_ready) begin
        errors++;
        $display("host_port: host port active in host reset");
      end
    end else begin
      presented = {host_axi_arid, host_axi_araddr, host_axi_arlen};
      if (core_reset_in_host && !discard_window) begin
        discard_window = 1'b1;
        old_ar_allowed = host_axi_arvalid;
        old_ar = presented;
        if (outstanding > max_outstanding_at_reset) max_outstanding_at_reset = outstanding;
      end

      // address channel
      if (host_axi_arvalid && host_axi_arready) begin
        if (host_axi_arsize !== 3'b101 || host_axi_arburst !== 2'b01 || host_axi_arcache !== 4'b0011 || host_axi_arprot !== 3'b000) begin
          errors++;
          $display("host_port: wrong fixed AR attributes");
        end
        if (old_ar_allowed && presented === old_ar) begin
          old_ar_allowed = 1'b0;
        end else begin
          if (discard_window) begin
            errors++;
            $display("host_port: AR %h issued before the old bursts returned", host_axi_araddr);
          end
          if (expected_ars.size() == 0 || presented !== expected_ars[0]) begin
            errors++;
            $display("host_port: AR id %0d address %h length %0d not expected", host_axi_arid, host_axi_araddr, host_axi_arlen);
          end
          if (expected_ars.size() > 0) void'(expected_ars.pop_front());
        end
        bursts.push_back(presented);
        burst_time.push_back(now + latency);
        outstanding++;
        ar_accepted++;
      end
      host_axi_arready <= $urandom_range(0, 99) < arready_chance;

      // data channel
      if (discard_window && !host_axi_rready) begin
        errors++;
        $display("host_port: rready low while old bursts return");
      end
      if (host_axi_rvalid && host_axi_rready) begin
        if (host_axi_rlast) begin
          void'(bursts.pop_front());
          void'(burst_time.pop_front());
          beat_index = 0;
          outstanding--;
        end else begin
          beat_index++;
        end
      end
      if (discard_window && !core_reset_in_host && outstanding == 0 && !(old_ar_allowed && host_axi_arvalid)) begin
        discard_window = 1'b0;
        old_ar_allowed = 1'b0;
      end
      if (!host_axi_rvalid || host_axi_rready) begin
        if (bursts.size() > 0) head_burst = bursts[0];
        if (bursts.size() > 0 && burst_time[0] <= now && $urandom_range(0, 99) < rvalid_chance) begin
          host_axi_rvalid <= 1'b1;
          host_axi_rid <= head_burst[72];
          host_axi_rdata <= word_data(head_burst[71:8] + 64'(32 * beat_index));
          host_axi_rresp <= 2'b00;
          host_axi_rlast <= beat_index == head_burst[7:0];
        end else begin
          host_axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // AR stability: a presented address holds until it is taken
  logic [72:0] last_presented;
  logic        last_waiting = 1'b0;

  always @(posedge host_clock) begin
    if (last_waiting && !host_reset && (!host_axi_arvalid || {host_axi_arid, host_axi_araddr, host_axi_arlen} !== last_presented)) begin
      errors++;
      $display("host_port: AR withdrawn or changed before arready");
    end
    last_waiting <= host_axi_arvalid && !host_axi_arready && !host_reset;
    last_presented <= {host_axi_arid, host_axi_araddr, host_axi_arlen};
  end

  // doorbells
  int doorbells_sent = 0;
  int doorbells_seen = 0;
  int doorbell_limit = 0;

  always @(posedge host_clock) begin
    if (!host_reset && !core_reset_in_host) begin
      if (host_db_valid && host_db_ready) doorbells_sent++;
      if (!host_db_valid || host_db_ready) begin
        host_db_valid <= doorbells_sent < doorbell_limit;
        host_db_conn <= 6'(doorbells_sent);
        host_db_tail <= 16'(doorbells_sent * 3);
      end
    end else if (host_db_ready) begin
      errors++;
      $display("host_port: host_db_ready high in reset");
    end
  end

  always @(posedge core_clock) begin
    doorbell_ready <= $urandom_range(0, 1);
    if (doorbell_valid && doorbell_ready) begin
      if (doorbell.connection !== 6'(doorbells_seen) || doorbell.tail !== 16'(doorbells_seen * 3)) begin
        errors++;
        $display("host_port: doorbell %0d wrong", doorbells_seen);
      end
      doorbells_seen++;
    end
  end

  task automatic wait_idle();
    while (entries.size() != 0) @(posedge host_clock);
    #(200 * HOST_PERIOD);
    while (expected_beats.size() != 0 || expected_ars.size() != 0 || outstanding != 0) @(posedge host_clock);
  endtask

  int ready_high;
  int accepted_beats;

  initial begin
    #20;
    host_reset_n = 1'b1;
    core_reset_n = 1'b1;
    #20;

    // page splits and random requests on both IDs
    add_entry(1'b0, 64'h0000_0000_0000_1FE0, 11'd64);
    add_entry(1'b0, 64'h0000_0000_0000_0FF0, 11'd1024);
    add_entry(1'b1, 64'h0000_0012_3456_7FC4, 11'd64);
    add_entry(1'b0, 64'h0000_0000_0000_2000, 11'd1024);
    add_entry(1'b0, 64'h0000_0000_0000_3C10, 11'd1008);
    add_entry(1'b0, 64'hFFFF_FFFF_FFFF_F010, 11'd2047);
    for (int index = 0; index < 60; index++) begin
      add_entry(1'($urandom_range(0, 1)), {$urandom, $urandom}, 11'($urandom_range(1, 2047)));
    end
    doorbell_limit = 10;
    landing_chance = 50;
    wait_idle();
    $display("host_port: %0d landing beats after the page and random cases", landing_seen);

    // landing FIFO full: rready must fall and nothing may be lost
    landing_chance = 0;
    for (int index = 0; index < 12; index++) begin
      add_entry(1'b0, 64'(64'h10000 + 1024 * index), 11'd1024);
    end
    #(600 * HOST_PERIOD);
    ready_high = host_axi_rready;
    if (ready_high) begin
      errors++;
      $display("host_port: rready still high with the landing FIFO full");
    end
    landing_chance = 100;
    wait_idle();

    // core reset with bursts outstanding
    latency = 300;
    landing_chance = 100;
    for (int index = 0; index < 8; index++) begin
      add_entry(1'(index % 2), 64'(64'h40000 + 1024 * index), 11'd1024);
    end
    #(150 * HOST_PERIOD);
    core_reset_n = 1'b0;
    #(12 * HOST_PERIOD);
    entries.delete();
    entry_count = 0;
    core_reset_n = 1'b1;
    wait (core_reset === 1'b0);
    latency = 30;
    add_entry(1'b0, 64'h0000_0000_0008_0040, 11'd256);
    @(posedge core_clock);
    #0.1;
    if (!ar_valid || !ar_ready) begin
      errors++;
      $display("host_port: no entry taken in the first core cycle after reset");
    end
    wait_idle();
    if (max_outstanding_at_reset < 2) begin
      errors++;
      $display("host_port: the core reset hit only %0d outstanding bursts", max_outstanding_at_reset);
    end

    // core reset with an address held on the bus: its data must be dropped too
    latency = 100;
    ar_accepted = 0;
    for (int index = 0; index < 4; index++) begin
      add_entry(1'b0, 64'(64'h60000 + 1024 * index), 11'd512);
    end
    // This loop may see the count an edge late, and arready is drawn an edge ahead, so two more ARs can pass
    // after it. Stopping after the first leaves one of the four held.
    while (ar_accepted < 1) @(posedge host_clock);
    arready_chance = 0;
    #(20 * HOST_PERIOD);
    if (!host_axi_arvalid) begin
      errors++;
      $display("host_port: no address held for the held-address case");
    end
    core_reset_n = 1'b0;
    #(12 * HOST_PERIOD);
    entries.delete();
    entry_count = 0;
    core_reset_n = 1'b1;
    #(200 * HOST_PERIOD);
    arready_chance = 70;
    latency = 30;
    add_entry(1'b1, 64'h0000_0000_0007_0020, 11'd96);
    wait_idle();

    // host reset with bursts outstanding
    latency = 200;
    for (int index = 0; index < 6; index++) begin
      add_entry(1'b0, 64'(64'h90000 + 1024 * index), 11'd1000);
    end
    #(100 * HOST_PERIOD);
    host_reset_n = 1'b0;
    #(12 * HOST_PERIOD);
    entries.delete();
    entry_count = 0;
    host_reset_n = 1'b1;
    wait (host_reset_in_core === 1'b0);
    latency = 30;
    add_entry(1'b1, 64'h0000_0000_000A_0000, 11'd64);
    wait_idle();

    #(100 * HOST_PERIOD);
    if (doorbells_seen != doorbells_sent || doorbells_sent != 10) begin
      errors++;
      $display("host_port: %0d doorbells sent, %0d seen", doorbells_sent, doorbells_seen);
    end
    $display("host_port: %0d landing beats, %0d bursts outstanding at the core reset, %0d errors", landing_seen, max_outstanding_at_reset, errors);
    if (errors == 0) $display("PASS host_port");
    else $display("FAIL host_port");
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL host_port: watchdog");
    $finish;
  end

endmodule
