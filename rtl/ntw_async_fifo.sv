// Asynchronous FIFO with flop storage and Gray pointers
module ntw_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit OUTPUT_REGISTER = 1'b0,
  parameter int PICK_WIDTH = 0,
  parameter int SELECT_SLICE = 64
) (
  input  logic             scan_enable,
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clock,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [WIDTH-1:0] read_even_data,
  output logic [WIDTH-1:0] read_odd_data,
  output logic             read_shown_odd
);

  // Each side's reset must already include the other side's reset seen in its
  // own clock. A side that resets clears its pointer, which the other side
  // ignores because its reset copy arrives no later than the pointer change
  // while neither clock is more than twice the period of the other.

  // With PICK_WIDTH set, an entry holds two candidates and a pick bit, {pick_first, first, second}, and the
  // reader sees the picked one in the low PICK_WIDTH bits of read_data. The writer can then store both
  // candidates before its late pick is known, and the pick loads one flop per entry instead of a wide
  // multiplexer. The pick is made on the read side ahead of the output register.
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int SHOWN_WIDTH = (PICK_WIDTH != 0) ? PICK_WIDTH : WIDTH;

  if (PICK_WIDTH != 0 && (WIDTH != 2 * PICK_WIDTH + 1 || !OUTPUT_REGISTER)) begin : g_bad_pick
    $error("PICK_WIDTH needs WIDTH = 2 * PICK_WIDTH + 1 and the output register");
  end
  localparam logic [ADDRESS_WIDTH:0] FULL_MASK = {2'b11, {(ADDRESS_WIDTH - 1){1'b0}}};

  function automatic logic [ADDRESS_WIDTH:0] to_gray(logic [ADDRESS_WIDTH:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // pointers that cross
  logic [ADDRESS_WIDTH:0] write_gray;
  logic [ADDRESS_WIDTH:0] read_gray;

  // write side
  logic [ADDRESS_WIDTH:0] write_binary;
  logic [ADDRESS_WIDTH:0] write_binary_following;
  logic [ADDRESS_WIDTH:0] write_gray_following;
  logic [ADDRESS_WIDTH:0] full_pattern;
  logic [ADDRESS_WIDTH:0] read_gray_sync;
  logic                   write_full;
  logic                   write_accept;

  assign write_ready = ~write_full & ~write_reset;
  assign write_accept = write_valid & write_ready;
  assign write_binary_following = write_binary + 1'b1;
  assign write_gray_following = to_gray(write_binary_following);
  assign full_pattern = read_gray_sync ^ FULL_MASK;

  ntw_sync #(
    .WIDTH(ADDRESS_WIDTH + 1)
  ) read_pointer_sync (
    .clock   (write_clock),
    .reset   (write_reset),
    .data_in (read_gray),
    .data_out(read_gray_sync)
  );

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
      write_full <= 1'b0;
    end else begin
      if (write_accept) begin
        write_binary <= write_binary_following;
        write_gray <= write_gray_following;
      end
      write_full <= write_accept ? (write_gray_following == full_pattern) : (write_gray == full_pattern);
    end
  end

  // The entry at the write pointer takes write_data in every cycle that the FIFO is not full, whether
  // or not it is accepted, because the reader cannot see that entry until the write pointer moves past
  // it. write_valid, which often comes late from the producer, then reaches only the pointers instead of
  // the enable of every storage bit. Nothing is written in reset, because the reader may still take
  // entries until its own copy of this reset arrives. Each entry has its own clock gate in place of an
  // enable multiplexer on every bit.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    ntw_clock_gate u_entry_gate (
      .clock(write_clock),
      .enable(write_ready && write_binary[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(entry)),
      .test_enable(scan_enable),
      .gated_clock(entry_clock)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clock) begin
      value <= write_data;
    end

    assign storage[entry] = value;
  end

  // read side
  logic [ADDRESS_WIDTH:0] read_binary;
  logic [ADDRESS_WIDTH:0] read_binary_following;
  logic [ADDRESS_WIDTH:0] write_gray_sync;
  logic [ADDRESS_WIDTH:0] write_gray_shown;
  logic                   stored;
  logic                   advance;

  ntw_sync #(
    .WIDTH(ADDRESS_WIDTH + 1)
  ) write_pointer_sync (
    .clock   (read_clock),
    .reset   (read_reset),
    .data_in (write_gray),
    .data_out(write_gray_sync)
  );

  assign stored = read_gray != write_gray_shown;
  assign read_binary_following = read_binary + 1'b1;

  // read_ready often arrives late from the consumer, so it only enables the
  // pointer registers and the increment is worked out from them beforehand
  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (advance) begin
      read_binary <= read_binary_following;
      read_gray <= to_gray(read_binary_following);
    end
  end

  localparam int SLICE = SELECT_SLICE;
  localparam int SLICES = (SHOWN_WIDTH + SLICE - 1) / SLICE;

  assign read_valid = stored & ~read_reset;
  assign advance = read_valid & read_ready;

  if (OUTPUT_REGISTER) begin : g_output_register
    // The head entry and the one after it lie in different halves, even and odd addresses (DEPTH is 4 or
    // more). Each half is read in every cycle, at an index held in registers, into a register of the read
    // clock, and the head's lowest pointer bit picks between the two. The crossing therefore ends at these
    // registers. Indices and the pick are kept in one copy per 64 bits of the data.
    //
    // These registers load in every cycle, so the synchronized write pointer goes through one more flop
    // before it shows an entry. The sample that the reader uses is then taken one read cycle after the
    // synchronizer first shows the entry, and the entry has two read periods less its clock gate's latency
    // to arrive, which the crossing's clock-pair bound covers.
    always_ff @(posedge read_clock) begin
      if (read_reset) begin
        write_gray_shown <= '0;
      end else begin
        write_gray_shown <= write_gray_sync;
      end
    end

    logic [ADDRESS_WIDTH:0]   following;
    logic [ADDRESS_WIDTH:0]   after_following;
    logic [ADDRESS_WIDTH-2:0] even_index [SLICES];
    logic [ADDRESS_WIDTH-2:0] odd_index [SLICES];
    logic [SLICES-1:0]        shown_odd;
    logic [SHOWN_WIDTH-1:0]   even_data;
    logic [SHOWN_WIDTH-1:0]   odd_data;
    logic [WIDTH-1:0]         even_entry;
    logic [WIDTH-1:0]         odd_entry;

    assign following = read_binary_following;
    assign after_following = read_binary + 2'd2;

    always_ff @(posedge read_clock) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (read_reset) begin
          even_index[slice] <= '0;
          odd_index[slice] <= '0;
          shown_odd[slice] <= 1'b0;
        end else if (advance) begin
          even_index[slice] <= after_following[ADDRESS_WIDTH-1:1];
          odd_index[slice] <= following[ADDRESS_WIDTH-1:1];
          shown_odd[slice] <= following[0];
        end
      end
    end

    always_comb begin
      for (int index = 0; index < WIDTH; index++) begin
        even_entry[index] = storage[{even_index[(index % SHOWN_WIDTH) / SLICE], 1'b0}][index];
        odd_entry[index] = storage[{odd_index[(index % SHOWN_WIDTH) / SLICE], 1'b1}][index];
      end
    end

    always_ff @(posedge read_clock) begin
      for (int index = 0; index < SHOWN_WIDTH; index++) begin
        if (PICK_WIDTH != 0) begin
          even_data[index] <= even_entry[WIDTH-1] ? even_entry[PICK_WIDTH + index] : even_entry[index];
          odd_data[index] <= odd_entry[WIDTH-1] ? odd_entry[PICK_WIDTH + index] : odd_entry[index];
        end else begin
          even_data[index] <= even_entry[index];
          odd_data[index] <= odd_entry[index];
        end
      end
    end

    always_comb begin
      read_data = '0;
      read_even_data = '0;
      read_odd_data = '0;
      for (int index = 0; index < SHOWN_WIDTH; index++) begin
        read_data[index] = shown_odd[index / SLICE] ? odd_data[index] : even_data[index];
        read_even_data[index] = even_data[index];
        read_odd_data[index] = odd_data[index];
      end
    end

    // Both registers and the pick also go out, so that a reader can work on both entries before the pick.
    assign read_shown_odd = shown_odd[0];
  end else begin : g_direct
    assign write_gray_shown = write_gray_sync;

    // The read multiplexer is selected one-hot, with one copy of the select per 64 bits of the data, so
    // that no pointer flop drives the whole width.
    logic [DEPTH-1:0] read_select [SLICES];

    always_ff @(posedge read_clock) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (read_reset) begin
          read_select[slice] <= DEPTH'(1);
        end else if (advance) begin
          read_select[slice] <= {read_select[slice][DEPTH-2:0], read_select[slice][DEPTH-1]};
        end
      end
    end

    always_comb begin
      read_data = '0;
      for (int index = 0; index < WIDTH; index++) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          read_data[index] = read_data[index] | (read_select[index / SLICE][entry] & storage[entry][index]);
        end
      end
    end

    assign read_even_data = read_data;
    assign read_odd_data = read_data;
    assign read_shown_odd = 1'b0;
  end

endmodule
