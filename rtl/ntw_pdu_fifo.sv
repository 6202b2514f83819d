// PDU FIFO: assembled PDU beats from the core clock to the network clock
//
// The 256-bit data sits in four two-clock register files and the byte
// count, last, connection and error of each beat in flops beside them. The
// net side reads the head entry every cycle that it is not taken, so the
// registered memory output keeps showing it, and reads the next entry in the
// cycle the head is taken. That gives one beat per cycle with no output
// registers; an entry is released to the writer only once it is taken.
module ntw_pdu_fifo
  import ntw_pkg::*;
(
  input  logic      write_clock,
  input  logic      write_reset,
  input  logic      write_valid,
  output logic      write_ready,
  input  pdu_beat_t write_beat,
  input  logic      read_clock,
  input  logic      read_reset,
  output logic      read_valid,
  input  logic      read_ready,
  output pdu_beat_t read_beat
);

  localparam int ADDRESS_WIDTH = $clog2(PDU_FIFO_DEPTH);
  localparam logic [ADDRESS_WIDTH:0] FULL_MASK = {2'b11, {(ADDRESS_WIDTH - 1){1'b0}}};

  function automatic logic [ADDRESS_WIDTH:0] to_gray(logic [ADDRESS_WIDTH:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  typedef struct packed {
    logic [5:0] bytes;
    logic       last;
    logic [5:0] connection;
    logic       error;
  } sideband_t;

  sideband_t sideband [PDU_FIFO_DEPTH];

  // pointers that cross
  logic [ADDRESS_WIDTH:0] write_gray;
  logic [ADDRESS_WIDTH:0] head_gray;

  // write side
  logic [ADDRESS_WIDTH:0] write_binary;
  logic [ADDRESS_WIDTH:0] write_binary_following;
  logic [ADDRESS_WIDTH:0] write_gray_following;
  logic [ADDRESS_WIDTH:0] full_pattern;
  logic [ADDRESS_WIDTH:0] head_gray_sync;
  logic                   write_full;
  logic                   write_accept;

  assign write_ready = ~write_full & ~write_reset;
  assign write_accept = write_valid & write_ready;
  assign write_binary_following = write_binary + 1'b1;
  assign write_gray_following = to_gray(write_binary_following);
  assign full_pattern = head_gray_sync ^ FULL_MASK;

  ntw_sync #(
    .WIDTH(ADDRESS_WIDTH + 1)
  ) head_pointer_sync (
    .clock   (write_clock),
    .reset   (write_reset),
    .data_in (head_gray),
    .data_out(head_gray_sync)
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

  always_ff @(posedge write_clock) begin
    if (write_accept) begin
      sideband[write_binary[ADDRESS_WIDTH-1:0]] <= {write_beat.bytes, write_beat.last, write_beat.connection, write_beat.error};
    end
  end

  // data memories
  logic                     fetch;
  logic [ADDRESS_WIDTH-1:0] fetch_address;
  logic [255:0]             fetched_data;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    ntw_sram_2c_64x64 memory (
      .write_clock  (write_clock),
      .write_enable (write_accept),
      .write_address(write_binary[ADDRESS_WIDTH-1:0]),
      .write_data   (write_beat.data[64*lane +: 64]),
      .read_clock   (read_clock),
      .read_enable  (fetch),
      .read_address (fetch_address),
      .read_data    (fetched_data[64*lane +: 64])
    );
  end

  // read side
  logic [ADDRESS_WIDTH:0] head_binary;
  logic [ADDRESS_WIDTH:0] following_binary;
  logic [ADDRESS_WIDTH:0] write_gray_sync;
  logic                   shown;
  sideband_t              shown_sideband;
  logic                   take;

  ntw_sync #(
    .WIDTH(ADDRESS_WIDTH + 1)
  ) write_pointer_sync (
    .clock   (read_clock),
    .reset   (read_reset),
    .data_in (write_gray),
    .data_out(write_gray_sync)
  );

  // Both candidates are worked out from registers so that read_ready only
  // drives the final selects.
  assign following_binary = head_binary + 1'b1;
  assign take = read_valid & read_ready;
  assign fetch = ~read_reset & (take ? (to_gray(following_binary) != write_gray_sync) : (head_gray != write_gray_sync));
  assign fetch_address = take ? following_binary[ADDRESS_WIDTH-1:0] : head_binary[ADDRESS_WIDTH-1:0];

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      head_binary <= '0;
      head_gray <= '0;
      shown <= 1'b0;
    end else begin
      if (take) begin
        head_binary <= following_binary;
        head_gray <= to_gray(following_binary);
      end
      shown <= fetch;
    end
  end

  always_ff @(posedge read_clock) begin
    if (fetch) begin
      shown_sideband <= sideband[fetch_address];
    end
  end

  assign read_valid = shown & ~read_reset;

  always_comb begin
    read_beat.data = fetched_data;
    read_beat.bytes = shown_sideband.bytes;
    read_beat.last = shown_sideband.last;
    read_beat.connection = shown_sideband.connection;
    read_beat.error = shown_sideband.error;
  end

endmodule
