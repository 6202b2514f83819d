// Host port: AXI4 read master and doorbell intake in host_clk
//
// Read requests cross from the core in the AR FIFO and leave as one burst,
// or as two when they cross a 4 KiB page, through an output register with a
// one-entry skid buffer, so host_axi_arready only loads those registers.
// Read data is registered at the port and written into the landing FIFO,
// and host_axi_rready is a flop that is raised only when the FIFO has room
// for every beat already on its way. After a core reset we keep host_axi_rready high and drop read data
// until every burst issued before it has returned its last beat, because AXI
// gives a master no way to abandon a burst.
module ntw_host_port
  import ntw_pkg::*;
(
  input  logic          scan_enable,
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
  input  ar_pair_t      ar_pair,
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
  logic                   request_valid;
  logic                   request_take;
  logic [$bits(ar_pair_t)-1:0] request_pair;
  logic [$bits(ar_pair_t)-1:0] request_even;
  logic [$bits(ar_pair_t)-1:0] request_odd;
  logic                   request_shown_odd;
  ar_entry_t              request;

  // The output register ends the crossing at flops of host_clk, so that the
  // burst arithmetic below starts from a register. Each entry keeps both of
  // the tracker's candidates, and the pick is made on the host side, because
  // the tracker's pick of a data read comes late from the sequencer. The pick
  // selects have one copy per 16 bits, so the copy that feeds the burst
  // arithmetic drives little else.
  ntw_async_fifo #(
    .WIDTH($bits(ar_pair_t)),
    .DEPTH(8),
    .OUTPUT_REGISTER(1'b1),
    .PICK_WIDTH($bits(ar_entry_t)),
    .SELECT_SLICE(16)
  ) ar_fifo (
    .scan_enable(scan_enable),
    .write_clock(core_clock),
    .write_reset(core_side_reset),
    .write_valid(ar_valid),
    .write_ready(ar_ready),
    .write_data (ar_pair),
    .read_clock (host_clock),
    .read_reset (host_side_reset),
    .read_valid (request_valid),
    .read_ready (request_take),
    .read_data  (request_pair),
    .read_even_data(request_even),
    .read_odd_data(request_odd),
    .read_shown_odd(request_shown_odd)
  );

  assign request = request_pair[$bits(ar_entry_t)-1:0];

  // fixed AR attributes: 32-byte beats, incrementing, modifiable and bufferable
  assign host_axi_arsize = 3'b101;
  assign host_axi_arburst = 2'b01;
  assign host_axi_arcache = 4'b0011;
  assign host_axi_arprot = 3'b000;

  // Burst lengths. request.bytes is at least 1 and below 4 KiB, so a request crosses at most one page
  // boundary. The lengths are worked out for both registers at the FIFO's output, and the FIFO's pick
  // selects among the results, so the pick's load stays off the arithmetic.
  typedef struct packed {
    logic       crosses;
    logic [6:0] last_word;
    logic [6:0] length;
  } burst_shape_t;

  function automatic burst_shape_t shape_of(input ar_entry_t entry);
    logic [7:0]  page_end;
    logic [11:0] span;

    // word of the last byte within the page, bit 7 set when it lies in the next page
    page_end = 8'(({1'b0, entry.address[11:0]} + {2'b00, entry.bytes} - 13'd1) >> 5);

    // Words after the first, taken from the offset within the first word alone, so that the length
    // needs no subtraction after the page sum. It equals page_end minus the first word whenever the
    // request stays in its page.
    span = {7'd0, entry.address[4:0]} + {1'b0, entry.bytes} - 12'd1;
    shape_of.crosses = page_end[7];
    shape_of.last_word = page_end[6:0];
    shape_of.length = page_end[7] ? ~entry.address[11:5] : span[11:5];
  endfunction

  burst_shape_t even_shape;
  burst_shape_t odd_shape;
  burst_shape_t request_shape;
  logic         request_crosses;
  logic [6:0]   request_length;

  assign even_shape = shape_of(request_even[$bits(ar_entry_t)-1:0]);
  assign odd_shape = shape_of(request_odd[$bits(ar_entry_t)-1:0]);
  assign request_shape = request_shown_odd ? odd_shape : even_shape;
  assign request_crosses = request_shape.crosses;
  assign request_length = request_shape.length;

  // bursts and the second burst of a split request
  logic        discard;
  logic        stage_free;
  logic        split_pending;
  logic        split_prepared;
  logic [25:0] split_page_low;
  logic [25:0] split_page_high;
  logic        split_carry;
  logic [6:0]  split_length;
  logic        split_issue;
  logic        burst_push;
  logic [63:0] burst_address;
  logic [7:0]  burst_length;
  logic [0:0]  burst_id;
  logic [0:0]  split_id;

  assign split_issue = stage_free & split_pending & split_prepared & ~core_reset_in_host;
  assign request_take = stage_free & ~split_pending & ~discard & request_valid;
  assign burst_push = split_issue | request_take;

  // split_pending has two copies that select the burst fields, the high address half and the rest
  logic [1:0]  split_select;
  logic [63:0] split_address;

  assign split_address = {split_page_high + {25'd0, split_carry}, split_page_low, 12'h000};

  always_comb begin
    burst_address[63:32] = split_select[1] ? split_address[63:32] : request.address[63:32];
    if (split_select[0]) begin
      burst_address[31:0] = split_address[31:0];
      burst_length = {1'b0, split_length};
      burst_id = split_id;
    end else begin
      burst_address[31:0] = request.address[31:0];
      burst_length = {1'b0, request_length};
      burst_id = request.id;
    end
  end

  always_ff @(posedge host_clock) begin
    if (host_reset) begin
      split_pending <= 1'b0;
      split_select <= '0;
    end else if (core_reset_in_host) begin
      split_pending <= 1'b0;
      split_select <= '0;
    end else if (request_take) begin
      split_pending <= request_crosses;
      split_select <= {2{request_crosses}};
    end else if (split_issue) begin
      split_pending <= 1'b0;
      split_select <= '0;
    end
  end

  // The next page is worked out over two cycles, low half first, to keep a
  // 52-bit carry chain out of one cycle. The first burst is on the bus in
  // the meantime, so this costs at most one cycle on a split.
  always_ff @(posedge host_clock) begin
    if (request_take) begin
      split_prepared <= 1'b0;
      split_page_low <= request.address[37:12];
      split_page_high <= request.address[63:38];
      split_length <= request_shape.last_word;
      split_id <= request.id;
    end else if (split_pending && !split_prepared) begin
      split_prepared <= 1'b1;
      split_page_low <= split_page_low + 26'd1;
      split_carry <= &split_page_low;
    end
  end

  // AR output register and skid buffer. A burst is pushed only while the
  // skid is empty. An address already presented stays valid through a core
  // reset, as AXI requires, and the discard logic then drops its data; a
  // burst still in the skid is dropped with the reset.
  logic        skid_valid;
  logic [63:0] skid_address;
  logic [7:0]  skid_length;
  logic [0:0]  skid_id;
  logic        address_free;
  logic        address_accepted;

  assign stage_free = ~skid_valid;
  assign address_free = ~host_axi_arvalid | host_axi_arready;

  // skid_valid has two copies that select the output fields, as split_pending does
  logic [1:0] skid_select;

  always_ff @(posedge host_clock) begin
    if (host_reset) begin
      host_axi_arvalid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= '0;
      address_accepted <= 1'b0;
    end else begin
      if (address_free) begin
        host_axi_arvalid <= (skid_valid & ~core_reset_in_host) | burst_push;
      end
      if (core_reset_in_host || address_free) begin
        skid_valid <= 1'b0;
        skid_select <= '0;
      end else if (burst_push) begin
        skid_valid <= 1'b1;
        skid_select <= '1;
      end
      address_accepted <= host_axi_arvalid & host_axi_arready;
    end
  end

  always_ff @(posedge host_clock) begin
    if (address_free) begin
      host_axi_araddr[63:32] <= skid_select[1] ? skid_address[63:32] : burst_address[63:32];
      if (skid_select[0]) begin
        host_axi_araddr[31:0] <= skid_address[31:0];
        host_axi_arlen <= skid_length;
        host_axi_arid <= skid_id;
      end else begin
        host_axi_araddr[31:0] <= burst_address[31:0];
        host_axi_arlen <= burst_length;
        host_axi_arid <= burst_id;
      end
    end
  end

  always_ff @(posedge host_clock) begin
    if (burst_push) begin
      skid_address <= burst_address;
      skid_length <= burst_length;
      skid_id <= burst_id;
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
      outstanding <= outstanding + {7'b0, address_accepted} - {7'b0, beat_valid & beat.last};
    end
  end

  always_ff @(posedge host_clock) begin
    if (host_reset) begin
      discard <= 1'b0;
    end else begin
      discard <= core_reset_in_host | (discard & ((outstanding != 8'd0) | host_axi_arvalid | address_accepted));
    end
  end

  // landing FIFO, host to core
  logic [7:0] landing_used;
  logic [8:0] landing_due;

  ntw_landing_fifo landing_fifo (
    .scan_enable(scan_enable),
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
  // Both outcomes are compared from registers and host_axi_rvalid picks one
  // last, because it arrives late in the cycle.
  assign landing_due = {1'b0, landing_used} + {8'b0, beat_valid};

  always_ff @(posedge host_clock) begin
    if (host_reset) begin
      host_axi_rready <= 1'b0;
    end else begin
      host_axi_rready <= (landing_due < 9'(LANDING_DEPTH - 1)) | ((landing_due == 9'(LANDING_DEPTH - 1)) & ~read_accept);
    end
  end

  // doorbell FIFO, host to core
  ntw_async_fifo #(
    .WIDTH($bits(doorbell_t)),
    .DEPTH(4)
  ) doorbell_fifo (
    .scan_enable(scan_enable),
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
