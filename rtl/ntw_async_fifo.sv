// Asynchronous FIFO with flop storage and Gray pointers
module ntw_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clock,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  // Each side's reset must already include the other side's reset seen in its
  // own clock. A side that resets clears its pointer, which the other side
  // ignores because its reset copy arrives no later than the pointer change
  // while neither clock is more than twice the period of the other.

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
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

  always_ff @(posedge write_clock) begin
    if (write_accept) begin
      storage[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  // read side
  logic [ADDRESS_WIDTH:0] read_binary;
  logic [ADDRESS_WIDTH:0] read_binary_next;
  logic [ADDRESS_WIDTH:0] write_gray_sync;
  logic                   read_take;

  ntw_sync #(
    .WIDTH(ADDRESS_WIDTH + 1)
  ) write_pointer_sync (
    .clock   (read_clock),
    .reset   (read_reset),
    .data_in (write_gray),
    .data_out(write_gray_sync)
  );

  assign read_valid = (read_gray != write_gray_sync) & ~read_reset;
  assign read_take = read_valid & read_ready;
  assign read_binary_next = read_binary + {{ADDRESS_WIDTH{1'b0}}, read_take};
  assign read_data = storage[read_binary[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= to_gray(read_binary_next);
    end
  end

endmodule
