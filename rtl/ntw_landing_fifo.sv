// Landing FIFO: host read data into the core clock
//
// The 256-bit data sits in four two-clock register files and the id,
// response and last of each beat in flops beside them. The core side reads
// an entry once the synchronized write pointer shows it, and holds up to two
// beats in its own registers, so with the registered SRAM read it can hand
// out one beat per core cycle while keeping every output a flop.
module ntw_landing_fifo
  import ntw_pkg::*;
(
  input  logic          write_clock,
  input  logic          write_reset,
  input  logic          write_valid,
  input  landing_beat_t write_beat,
  output logic [7:0]    write_used,
  input  logic          read_clock,
  input  logic          read_reset,
  output logic          read_valid,
  input  logic          read_ready,
  output landing_beat_t read_beat
);

  localparam int ADDRESS_WIDTH = $clog2(LANDING_DEPTH);

  function automatic logic [ADDRESS_WIDTH:0] to_gray(logic [ADDRESS_WIDTH:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDRESS_WIDTH:0] to_binary(logic [ADDRESS_WIDTH:0] gray);
    logic [ADDRESS_WIDTH:0] binary;
    binary[ADDRESS_WIDTH] = gray[ADDRESS_WIDTH];
    for (int index = ADDRESS_WIDTH - 1; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  typedef struct packed {
    logic       id;
    logic [1:0] response;
    logic       last;
  } sideband_t;

  sideband_t sideband [LANDING_DEPTH];

  // pointers that cross
  logic [ADDRESS_WIDTH:0] write_gray;
  logic [ADDRESS_WIDTH:0] fetch_gray;

  // write side
  logic [ADDRESS_WIDTH:0] write_binary;
  logic [ADDRESS_WIDTH:0] fetch_gray_sync;
  logic [ADDRESS_WIDTH:0] fetch_binary_seen;
  logic                   write_accept;

  // The writer keeps within the room that write_used shows; a write into a
  // full FIFO is dropped rather than overwrite an unread entry.
  assign write_used = write_binary - fetch_binary_seen;
  assign write_accept = write_valid & ~write_used[ADDRESS_WIDTH] & ~write_reset;

  ntw_sync #(
    .WIDTH(ADDRESS_WIDTH + 1)
  ) fetch_pointer_sync (
    .clock   (write_clock),
    .reset   (write_reset),
    .data_in (fetch_gray),
    .data_out(fetch_gray_sync)
  );

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
      fetch_binary_seen <= '0;
    end else begin
      write_binary <= write_binary + {{ADDRESS_WIDTH{1'b0}}, write_accept};
      write_gray <= to_gray(write_binary + {{ADDRESS_WIDTH{1'b0}}, write_accept});
      fetch_binary_seen <= to_binary(fetch_gray_sync);
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_accept) begin
      sideband[write_binary[ADDRESS_WIDTH-1:0]] <= {write_beat.id, write_beat.response, write_beat.last};
    end
  end

  // data memories
  logic                   fetch;
  logic [ADDRESS_WIDTH:0] fetch_binary;
  logic [255:0]           fetched_data;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    ntw_sram_2c_128x64 memory (
      .write_clock  (write_clock),
      .write_enable (write_accept),
      .write_address(write_binary[ADDRESS_WIDTH-1:0]),
      .write_data   (write_beat.data[64*lane +: 64]),
      .read_clock   (read_clock),
      .read_enable  (fetch),
      .read_address (fetch_binary[ADDRESS_WIDTH-1:0]),
      .read_data    (fetched_data[64*lane +: 64])
    );
  end

  // read side
  logic [ADDRESS_WIDTH:0] write_gray_sync;
  logic                   available;
  logic                   in_flight;
  sideband_t              in_flight_sideband;
  landing_beat_t          arriving;
  logic                   out_valid;
  landing_beat_t          out_beat;
  logic                   skid_valid;
  landing_beat_t          skid_beat;
  logic                   take;
  logic [1:0]             held;

  ntw_sync #(
    .WIDTH(ADDRESS_WIDTH + 1)
  ) write_pointer_sync (
    .clock   (read_clock),
    .reset   (read_reset),
    .data_in (write_gray),
    .data_out(write_gray_sync)
  );

  // A read lands in the cycle after it is issued and must be stored then,
  // because the memory drives no valid data after a cycle without a read.
  // We therefore issue only when the two registers can hold everything in
  // flight even if the consumer stalls from the next cycle on.
  assign available = fetch_gray != write_gray_sync;
  assign take = read_valid & read_ready;
  assign held = {1'b0, out_valid} + {1'b0, skid_valid} + {1'b0, in_flight};
  assign fetch = available & ~read_reset & (held <= {1'b0, take} + 2'd1);

  always_comb begin
    arriving.id = in_flight_sideband.id;
    arriving.data = fetched_data;
    arriving.response = in_flight_sideband.response;
    arriving.last = in_flight_sideband.last;
  end

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      fetch_binary <= '0;
      fetch_gray <= '0;
      in_flight <= 1'b0;
    end else begin
      fetch_binary <= fetch_binary + {{ADDRESS_WIDTH{1'b0}}, fetch};
      fetch_gray <= to_gray(fetch_binary + {{ADDRESS_WIDTH{1'b0}}, fetch});
      in_flight <= fetch;
    end
  end

  always_ff @(posedge read_clock) begin
    if (fetch) begin
      in_flight_sideband <= sideband[fetch_binary[ADDRESS_WIDTH-1:0]];
    end
  end

  // two-entry output queue, out_beat at its head
  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (take) begin
      out_valid <= skid_valid | in_flight;
      skid_valid <= skid_valid & in_flight;
    end else if (!out_valid) begin
      out_valid <= in_flight;
    end else if (in_flight) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge read_clock) begin
    if (take && skid_valid) begin
      out_beat <= skid_beat;
    end else if (in_flight && (take || !out_valid)) begin
      out_beat <= arriving;
    end
  end

  always_ff @(posedge read_clock) begin
    if (in_flight && out_valid && (skid_valid || !take)) begin
      skid_beat <= arriving;
    end
  end

  assign read_valid = out_valid & ~read_reset;
  assign read_beat = out_beat;

endmodule
