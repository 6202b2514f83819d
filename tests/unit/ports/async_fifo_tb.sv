// Unit bench: ntw_async_fifo under random traffic, a reset of each side in mid-traffic, and layout delays
`timescale 1ns / 1ps
module async_fifo_bench #(
  parameter int  DEPTH = 4,
  parameter real WRITE_PERIOD = 1.25,
  parameter real READ_PERIOD = 0.888,
  parameter int  SEED = 1,
  parameter bit  OUTPUT_REGISTER = 1'b0
) (
  output logic done,
  output int   errors
);

  localparam int WIDTH = 16;
  localparam real SLOW_PERIOD = (WRITE_PERIOD > READ_PERIOD) ? WRITE_PERIOD : READ_PERIOD;

  logic write_clock = 1'b0;
  logic read_clock = 1'b0;
  always #(WRITE_PERIOD / 2.0) write_clock = ~write_clock;
  always #(READ_PERIOD / 2.0) read_clock = ~read_clock;

  // raw resets and their synchronized copies, as the top builds them
  logic write_reset_n = 1'b0;
  logic read_reset_n = 1'b0;
  logic write_own_reset;
  logic read_own_reset;
  logic read_reset_in_write;
  logic write_reset_in_read;
  logic write_reset;
  logic read_reset;

  ntw_reset_sync write_own (.clock(write_clock), .async_reset_n(write_reset_n), .reset(write_own_reset));
  ntw_reset_sync read_in_write (.clock(write_clock), .async_reset_n(read_reset_n), .reset(read_reset_in_write));
  ntw_reset_sync read_own (.clock(read_clock), .async_reset_n(read_reset_n), .reset(read_own_reset));
  ntw_reset_sync write_in_read (.clock(read_clock), .async_reset_n(write_reset_n), .reset(write_reset_in_read));

  assign write_reset = write_own_reset | read_reset_in_write;
  assign read_reset = read_own_reset | write_reset_in_read;

  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_valid;
  logic             read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;

  ntw_async_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH),
    .OUTPUT_REGISTER(OUTPUT_REGISTER)
  ) dut (
    .scan_enable(1'b0),
    .write_clock(write_clock),
    .write_reset(write_reset),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data (write_data),
    .read_clock (read_clock),
    .read_reset (read_reset),
    .read_valid (read_valid),
    .read_ready (read_ready),
    .read_data  (read_data)
  );

  // values are {epoch, sequence}; every reset starts a new epoch at sequence 0
  logic [3:0]  epoch = 4'd0;
  logic [11:0] write_sequence = '0;
  logic [15:0] expected = '0;
  int          received = 0;
  int          write_chance = 70;
  int          read_chance = 70;
  bit          traffic = 1'b1;
  bit          offer;

  initial errors = 0;

  // writer
  always @(posedge write_clock) begin
    if (write_reset) begin
      write_valid <= 1'b0;
      write_sequence <= '0;
      if (write_ready) begin
        errors++;
        $display("async_fifo DEPTH=%0d: write_ready high in reset", DEPTH);
      end
    end else begin
      if (write_valid && write_ready) begin
        write_sequence <= write_sequence + 1'b1;
      end
      // junk on write_data while nothing is offered, which must never be read
      if (!write_valid || write_ready) begin
        offer = traffic && ($urandom_range(0, 99) < write_chance);
        write_valid <= offer;
        if (offer) begin
          write_data <= {epoch, write_sequence + ((write_valid && write_ready) ? 12'd1 : 12'd0)};
        end else begin
          write_data <= WIDTH'($urandom);
        end
      end
    end
  end

  // reader
  always @(posedge read_clock) begin
    read_ready <= $urandom_range(0, 99) < read_chance;
    if (read_reset) begin
      expected <= {epoch, 12'd0};
      if (read_valid) begin
        errors++;
        $display("async_fifo DEPTH=%0d: read_valid high in reset", DEPTH);
      end
    end else if (read_valid && read_ready) begin
      received++;
      if (read_data !== expected) begin
        errors++;
        if (errors < 10) $display("async_fifo DEPTH=%0d: read %h, expected %h", DEPTH, read_data, expected);
      end
      expected <= read_data + 1'b1;
    end
  end

  task automatic pulse_reset(input bit write_side);
    // at least 8 cycles of the slower clock
    epoch = epoch + 1'b1;
    if (write_side) write_reset_n = 1'b0;
    else read_reset_n = 1'b0;
    #(10 * SLOW_PERIOD);
    write_reset_n = 1'b1;
    read_reset_n = 1'b1;
  endtask

  int seed = SEED;

  initial begin
    void'($urandom(seed));
    done = 1'b0;
    #(10 * SLOW_PERIOD);
    write_reset_n = 1'b1;
    read_reset_n = 1'b1;

    // random traffic
    #(2000 * SLOW_PERIOD);
    if (received < 500) begin
      errors++;
      $display("async_fifo DEPTH=%0d: only %0d values passed", DEPTH, received);
    end

    // write side reset in mid-traffic, then read side
    pulse_reset(1'b1);
    #(500 * SLOW_PERIOD);
    pulse_reset(1'b0);
    #(500 * SLOW_PERIOD);

    // a fast reader and a fast writer
    write_chance = 100;
    read_chance = 100;
    #(500 * SLOW_PERIOD);

    // drain and check that every value written after the last reset arrived
    traffic = 1'b0;
    #(100 * SLOW_PERIOD);
    if (expected !== {epoch, write_sequence}) begin
      errors++;
      $display("async_fifo DEPTH=%0d: drained to %h, writer at %h", DEPTH, expected, {epoch, write_sequence});
    end
    if (write_sequence < 200) begin
      errors++;
      $display("async_fifo DEPTH=%0d: too little traffic after the resets", DEPTH);
    end
    $display("async_fifo DEPTH=%0d write %.3f ns read %.3f ns: %0d values, %0d errors", DEPTH, WRITE_PERIOD, READ_PERIOD, received, errors);
    done = 1'b1;
  end

endmodule

// One word at a time through the output register, with the write-side delays that a layout adds. The bench
// moves each entry's value and the write pointer to the read side later than the RTL does: the entry by its
// clock gate's latency, the clock skew of both trees and the entry path at the bound that the constraints give
// it, the pointer by its own path. A word read before its entry has arrived shows the entry's old content.
module async_fifo_crossing_bench #(
  parameter int    DEPTH = 4,
  parameter bit    PICK = 1'b0,
  parameter real   WRITE_PERIOD = 1.25,
  parameter real   READ_PERIOD = 0.888,
  parameter real   GATE_LATENCY = 0.080,
  parameter real   TREE_SKEW = 0.0,
  parameter real   POINTER_DELAY = 0.040,
  parameter string BOUND = "r2t_entry_bound_ps",
  parameter int    WORDS = 400,
  parameter int    SEED = 1
) (
  output logic done,
  output int   errors
);

  localparam int SHOWN_WIDTH = 16;
  localparam int WIDTH = PICK ? 2 * SHOWN_WIDTH + 1 : SHOWN_WIDTH;
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  logic write_clock = 1'b0;
  logic read_clock = 1'b0;
  always #(WRITE_PERIOD / 2.0) write_clock = ~write_clock;
  always #(READ_PERIOD / 2.0) read_clock = ~read_clock;

  logic             write_reset = 1'b1;
  logic             read_reset = 1'b1;
  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;

  ntw_async_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH),
    .OUTPUT_REGISTER(1'b1),
    .PICK_WIDTH(PICK ? SHOWN_WIDTH : 0)
  ) dut (
    .scan_enable(1'b0),
    .write_clock(write_clock),
    .write_reset(write_reset),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data (write_data),
    .read_clock (read_clock),
    .read_reset (read_reset),
    .read_valid (read_valid),
    .read_ready (1'b1),
    .read_data  (read_data)
  );

  // entry bound from the constraints, in ps
  integer bound_ps;
  bit     bound_given;
  real    entry_delay;

  initial begin
    bound_given = $value$plusargs({BOUND, "=%d"}, bound_ps) && !$isunknown(bound_ps) && bound_ps > 0;
    if (!bound_given) begin
      $display("async_fifo crossing: no +%s given", BOUND);
      bound_ps = 0;
    end
    entry_delay = GATE_LATENCY + TREE_SKEW + bound_ps / 1000.0;
  end

  // entries and the write pointer as the read side sees them
  logic [WIDTH-1:0]       arrived [DEPTH];
  logic [ADDRESS_WIDTH:0] pointer_arrived;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_arrival
    always @(dut.g_entry[entry].value) begin
      arrived[entry] <= #(entry_delay) dut.g_entry[entry].value;
    end
  end

  // The pointer register's output is replaced by a copy that follows write_binary later, since the
  // synchronizer's input port is the same net in the simulator.
  always @(dut.write_binary) begin
    pointer_arrived <= #(POINTER_DELAY) dut.write_binary ^ (dut.write_binary >> 1);
  end

  // Every index copy holds the same value, so the first one stands for all.
  logic [WIDTH-1:0] even_arrived;
  logic [WIDTH-1:0] odd_arrived;

  assign even_arrived = arrived[{dut.g_output_register.even_index[0], 1'b0}];
  assign odd_arrived = arrived[{dut.g_output_register.odd_index[0], 1'b1}];

  initial begin
    force dut.write_gray = pointer_arrived;
    force dut.g_output_register.even_entry = even_arrived;
    force dut.g_output_register.odd_entry = odd_arrived;
  end

  // The reader takes the shown candidate, so an entry carries the word in it and its inverse in the other
  function automatic logic [SHOWN_WIDTH-1:0] shown(logic [WIDTH-1:0] value);
    if (PICK && value[WIDTH-1]) return value[2*SHOWN_WIDTH-1:SHOWN_WIDTH];
    return value[SHOWN_WIDTH-1:0];
  endfunction

  function automatic logic [WIDTH-1:0] entry_of(logic [SHOWN_WIDTH-1:0] word);
    logic pick;
    if (!PICK) return WIDTH'(word);
    pick = 1'($urandom);
    return WIDTH'(pick ? {1'b1, word, ~word} : {1'b0, ~word, word});
  endfunction

  // Words carry 4'hA in their top bits and the entries' junk 4'h5, so the two cannot be confused.
  logic [SHOWN_WIDTH-1:0] old_content [WORDS];
  int                     taken = 0;
  int                     stale = 0;
  int                     seed = SEED;

  initial begin
    done = 1'b0;
    errors = 0;
    void'($urandom(seed));
    repeat (10) @(posedge write_clock);
    write_reset <= 1'b0;
    @(posedge read_clock);
    read_reset <= 1'b0;

    for (int word = 0; word < WORDS; word++) begin
      @(posedge write_clock);
      write_valid <= 1'b1;
      write_data <= entry_of({4'hA, 12'(word)});
      @(posedge write_clock);
      while (!write_ready) @(posedge write_clock);
      old_content[word] = shown(dut.storage[word % DEPTH]);
      write_valid <= 1'b0;
      write_data <= entry_of({4'h5, 12'($urandom)});
      wait (taken > word);
      repeat ($urandom_range(0, 3)) begin
        @(posedge write_clock);
        write_data <= entry_of({4'h5, 12'($urandom)});
      end
    end

    repeat (10) @(posedge write_clock);
    if (!bound_given) errors++;
    if (taken != WORDS) begin
      errors++;
      $display("async_fifo crossing DEPTH=%0d: %0d words read, %0d written", DEPTH, taken, WORDS);
    end
    $display({"async_fifo crossing DEPTH=%0d write %.3f ns read %.3f ns, entry path %0d ps, gate %0.0f ps, ",
              "skew %0.0f ps, pointer %0.0f ps: %0d words, %0d read with the entry's old content, %0d errors"},
             DEPTH, WRITE_PERIOD, READ_PERIOD, bound_ps, 1000.0 * GATE_LATENCY, 1000.0 * TREE_SKEW,
             1000.0 * POINTER_DELAY, taken, stale, errors);
    done = 1'b1;
  end

  always @(posedge read_clock) begin
    if (!read_reset && read_valid) begin
      if (shown(read_data) !== {4'hA, 12'(taken)}) begin
        errors++;
        if (taken < WORDS && shown(read_data) === old_content[taken]) stale++;
        if (errors < 4) begin
          $display("async_fifo crossing DEPTH=%0d: word %0d read %h, expected %h", DEPTH, taken, shown(read_data),
                   {4'hA, 12'(taken)});
        end
      end
      taken++;
    end
  end

endmodule

module async_fifo_tb;

  logic done_slow_writer;
  logic done_fast_writer;
  logic done_registered;
  logic done_r2t_crossing;
  logic done_ar_crossing;
  int   errors_slow_writer;
  int   errors_fast_writer;
  int   errors_registered;
  int   errors_r2t_crossing;
  int   errors_ar_crossing;

  async_fifo_bench #(.DEPTH(4), .WRITE_PERIOD(1.25), .READ_PERIOD(0.888), .SEED(3)) slow_writer (
    .done(done_slow_writer), .errors(errors_slow_writer));
  async_fifo_bench #(.DEPTH(8), .WRITE_PERIOD(0.888), .READ_PERIOD(1.0), .SEED(5)) fast_writer (
    .done(done_fast_writer), .errors(errors_fast_writer));
  async_fifo_bench #(.DEPTH(4), .WRITE_PERIOD(1.25), .READ_PERIOD(0.888), .SEED(7), .OUTPUT_REGISTER(1'b1)) registered (
    .done(done_registered), .errors(errors_registered));

  // the R2T FIFO, net_clk to core_clk
  async_fifo_crossing_bench #(.DEPTH(4), .WRITE_PERIOD(1.25), .READ_PERIOD(0.888), .BOUND("r2t_entry_bound_ps"),
    .SEED(11)) r2t_crossing (.done(done_r2t_crossing), .errors(errors_r2t_crossing));

  // The AR FIFO, core_clk to host_clk. Its reader's period is 112 ps above the bound, so the skew of both trees
  // (80 ps each) is counted here to judge it.
  async_fifo_crossing_bench #(.DEPTH(8), .PICK(1'b1), .WRITE_PERIOD(0.888), .READ_PERIOD(1.0), .TREE_SKEW(0.160),
    .BOUND("ar_entry_bound_ps"), .SEED(13)) ar_crossing (.done(done_ar_crossing), .errors(errors_ar_crossing));

  initial begin
    #20000;
    $display("FAIL async_fifo: watchdog");
    $finish;
  end

  initial begin
    wait (done_slow_writer === 1'b1 && done_fast_writer === 1'b1 && done_registered === 1'b1
          && done_r2t_crossing === 1'b1 && done_ar_crossing === 1'b1);
    if (errors_slow_writer == 0 && errors_fast_writer == 0 && errors_registered == 0
        && errors_r2t_crossing == 0 && errors_ar_crossing == 0) $display("PASS async_fifo");
    else $display("FAIL async_fifo");
    $finish;
  end

endmodule
