// Host port: AXI4 read master and doorbell intake in host_clk
//
// Read requests cross from the core in the AR FIFO and leave as one burst,
// or as two when they cross a 4 KiB page. Read data is registered at the
// port and written into the landing FIFO, and host_axi_rready is a flop
// that is raised only when the FIFO has room for every beat already on its
// way. After a core reset we keep host_axi_rready high and drop read data
// until every burst issued before it has returned its last beat, because AXI
// gives a master no way to abandon a burst.
module ntw_host_port
  import ntw_pkg::*;
(
  input  logic          host_clock,
  input  logic          host_reset,
  input  logic          core_reset_in_host,
  output logic          host_axi_arvalid,
  input  logic          host_axi_arready,
  output logic [0:0]    host_axi_arid,
  output logic [63:0]   host_axi_araddr,
  output logic [7:0]    host_axi_arlen,
  output logic [2:0]    host_axi_arsize,
  output logic [1:0]    host_axi_arburst,
  output logic [3:0]    host_axi_arcache,
  output logic [2:0]    host_axi_arprot,
  input  logic          host_axi_rvalid,
  output logic          host_axi_rready,
  input  logic [0:0]    host_axi_rid,
  input  logic [255:0]  host_axi_rdata,
  input  logic [1:0]    host_axi_rresp,
  input  logic          host_axi_rlast,
  input  logic          host_db_valid,
  output logic          host_db_ready,
  input  logic [5:0]    host_db_conn,
  input  logic [15:0]   host_db_tail,
  input  logic          core_clock,
  input  logic          core_reset,
  input  logic          host_reset_in_core,
  input  logic          ar_valid,
  output logic          ar_ready,
  input  ar_entry_t     ar_entry,
  output logic          landing_valid,
  input  logic          landing_ready,
  output landing_beat_t landing_beat,
  output logic          doorbell_valid,
  input  logic          doorbell_ready,
  output doorbell_t     doorbell
);

  // crossing resets
  logic host_side_reset;
  logic core_side_reset;

  assign host_side_reset = host_reset | core_reset_in_host;
  assign core_side_reset = core_reset | host_reset_in_core;

  // AR FIFO, core to host
  logic      request_valid;
  logic      request_take;
  ar_entry_t request;

  ntw_async_fifo #(
    .WIDTH($bits(ar_entry_t)),
    .DEPTH(8)
  ) ar_fifo (
    .write_clock(core_clock),
    .write_reset(core_side_reset),
    .write_valid(ar_valid),
    .write_ready(ar_ready),
    .write_data (ar_entry),
    .read_clock (host_clock),
    .read_reset (host_side_reset),
    .read_valid (request_valid),
    .read_ready (request_take),
    .read_data  (request)
  );

  // fixed AR attributes: 32-byte beats, incrementing, modifiable and bufferable
  assign host_axi_arsize = 3'b101;
  assign host_axi_arburst = 2'b01;
  assign host_axi_arcache = 4'b0011;
  assign host_axi_arprot = 3'b000;

  // burst lengths; request.bytes is at least 1 and below 4 KiB, so a request
  // crosses at most one page boundary
  logic [7:0] request_end;
  logic       request_crosses;
  logic [6:0] request_length;

  // word of the last byte within the page, bit 7 set when it lies in the next page
  assign request_end = 8'(({1'b0, request.address[11:0]} + {2'b00, request.bytes} - 13'd1) >> 5);
  assign request_crosses = request_end[7];
  assign request_length = request_crosses ? ~request.address[11:5] : request_end[6:0] - request.address[11:5];

  // AR output register and the second burst of a split request
  logic        discard;
  logic        address_free;
  logic        split_pending;
  logic        split_prepared;
  logic [25:0] split_page_low;
  logic [25:0] split_page_high;
  logic        split_carry;
  logic [6:0]  split_length;
  logic        split_issue;

  assign address_free = ~host_axi_arvalid | host_axi_arready;
  assign split_issue = address_free & split_pending & split_prepared & ~core_reset_in_host;
  assign request_take = address_free & ~split_pending & ~discard & request_valid;

  // An address already presented stays valid through a core reset, as AXI
  // requires; the discard logic then drops its data.
  always_ff @(posedge host_clock) begin
    if (host_reset) begin
      host_axi_arvalid <= 1'b0;
      split_pending <= 1'b0;
    end else begin
      if (address_free) begin
        host_axi_arvalid <= split_issue | request_take;
      end
      if (core_reset_in_host) begin
        split_pending <= 1'b0;
      end else if (request_take) begin
        split_pending <= request_crosses;
      end else if (split_issue) begin
        split_pending <= 1'b0;
      end
    end
  end

  // The next page is worked out over two cycles, low half first, to keep a
  // 52-bit carry chain out of one cycle. The first burst is on the bus in
  // the meantime, so this costs at most one cycle on a split.
  always_ff @(posedge host_clock) begin
    if (request_take) begin
      split_prepared <= 1'b0;
      split_page_low <= request.address[37:12];
    end else if (split_pending && !split_prepared) begin
      split_prepared <= 1'b1;
      split_page_low <= split_page_low + 26'd1;
      split_carry <= &split_page_low;
    end
  end

  always_ff @(posedge host_clock) begin
    if (split_issue) begin
      host_axi_araddr <= {split_page_high + {25'd0, split_carry}, split_page_low, 12'h000};
      host_axi_arlen <= {1'b0, split_length};
    end else if (request_take) begin
      host_axi_araddr <= request.address;
      host_axi_arlen <= {1'b0, request_length};
      host_axi_arid <= request.id;
      split_page_high <= request.address[63:38];
      split_length <= request_end[6:0];
    end
  end

  // read data port register
  logic          beat_valid;
  landing_beat_t beat;
  logic          read_accept;

  assign read_accept = host_axi_rvalid & host_axi_rready;

  always_ff @(posedge host_clock) begin
    if (host_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_accept;
    end
  end

  always_ff @(posedge host_clock) begin
    beat.id <= host_axi_rid;
    beat.data <= host_axi_rdata;
    beat.response <= host_axi_rresp;
    beat.last <= host_axi_rlast;
  end

  // outstanding bursts and the discard after a core reset
  logic [7:0] outstanding;

  always_ff @(posedge host_clock) begin
    if (host_reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {7'b0, host_axi_arvalid & host_axi_arready} - {7'b0, beat_valid & beat.last};
    end
  end

  always_ff @(posedge host_clock) begin
    if (host_reset) begin
      discard <= 1'b0;
    end else begin
      discard <= core_reset_in_host | (discard & ((outstanding != 8'd0) | host_axi_arvalid));
    end
  end

  // landing FIFO, host to core
  logic [7:0] landing_used;
  logic [8:0] landing_due;

  ntw_landing_fifo landing_fifo (
    .write_clock(host_clock),
    .write_reset(host_side_reset),
    .write_valid(beat_valid & ~discard),
    .write_beat (beat),
    .write_used (landing_used),
    .read_clock (core_clock),
    .read_reset (core_side_reset),
    .read_valid (landing_valid),
    .read_ready (landing_ready),
    .read_beat  (landing_beat)
  );

  // A beat accepted in the next cycle is written two cycles from now, after
  // the one in the port register and the one accepted now. While we discard,
  // the landing FIFO is empty, so this also keeps host_axi_rready high then.
  assign landing_due = {1'b0, landing_used} + {8'b0, beat_valid} + {8'b0, read_accept};

  always_ff @(posedge host_clock) begin
    if (host_reset) begin
      host_axi_rready <= 1'b0;
    end else begin
      host_axi_rready <= landing_due < 9'(LANDING_DEPTH);
    end
  end

  // doorbell FIFO, host to core
  ntw_async_fifo #(
    .WIDTH($bits(doorbell_t)),
    .DEPTH(4)
  ) doorbell_fifo (
    .write_clock(host_clock),
    .write_reset(host_side_reset),
    .write_valid(host_db_valid),
    .write_ready(host_db_ready),
    .write_data ({host_db_conn, host_db_tail}),
    .read_clock (core_clock),
    .read_reset (core_side_reset),
    .read_valid (doorbell_valid),
    .read_ready (doorbell_ready),
    .read_data  (doorbell)
  );

endmodule
