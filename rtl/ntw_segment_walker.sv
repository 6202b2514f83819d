// Segment walker: fetches SGL descriptors from host memory for slots whose inline blocks have room.
//
// The slot table flags a slot with fetch_wanted, which sets its bit in a 256-bit pending vector. A two-level
// round robin picks a pending slot that has no read in flight, asks the table what to read (walk request), and
// issues one control read of 16 or 32 bytes. Up to 16 reads are outstanding in a queue that follows the issue
// order, which is also the order in which the tracker returns their beats, and each completed read goes to the
// table as a fill. A slot stays in walk_in_flight from its pick until its fill is taken.
module ntw_segment_walker
  import ntw_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 abort,
  input  logic                 scan_enable,

  // slots that need descriptors
  input  logic                 fetch_wanted_valid,
  input  logic [7:0]           fetch_wanted_slot,

  // what to read, from the slot table
  output logic                 walk_valid,
  input  logic                 walk_ready,
  output walk_request_t        walk_request,
  input  logic                 walk_response_valid,
  input  walk_response_t       walk_response,

  // control reads
  output logic                 control_request_valid,
  input  logic                 control_request_ready,
  output control_request_t     control_request,
  input  logic                 control_beat_valid,
  input  control_beat_t        control_beat,

  // descriptors back to the slot table
  output logic                 fill_valid,
  input  logic                 fill_ready,
  output fill_request_t        fill_request,

  output logic [SLOTS-1:0]     walk_in_flight,
  output logic                 descriptor_read_error
);

  localparam int READS = 16;
  localparam int GROUPS = 16;

  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] candidate;

  // ---------------------------------------------------------------------------------------------------------------
  // walk sequence, one slot at a time from pick to issue

  typedef enum logic [2:0] {
    WALK_GROUP,
    WALK_PICK,
    WALK_REQUEST,
    WALK_RESPONSE,
    WALK_ISSUE
  } walk_state_t;

  walk_state_t walk_state;
  logic [3:0] group;
  logic [15:0] group_candidate;
  logic [3:0] group_previous;
  logic [3:0] member_previous [GROUPS];
  logic [7:0] walk_slot;
  logic walk_two;

  logic [GROUPS-1:0] group_request;
  logic group_found;
  logic [3:0] group_choice;
  logic member_found;
  logic [3:0] member_choice;
  logic [7:0] picked_slot;
  logic pick;
  logic response_empty;
  logic issue;

  // ---------------------------------------------------------------------------------------------------------------
  // read queue

  logic [3:0] queue_head;
  logic [3:0] queue_receive;
  logic [3:0] queue_tail;
  logic [4:0] queue_used;
  logic [4:0] queue_unreceived;

  logic [7:0] read_slot [READS];
  logic [READS-1:0] read_high;
  logic [READS-1:0] read_two;
  logic [READS-1:0] read_error;
  logic [READS-1:0] read_done;

  // Descriptors are kept as identifier, length and address (96 bits). Reserved bytes 12 to 14 are passed on as
  // zero, and a length of 2^24 or more as 0x00FFFFFF, which every SGL check and the 24-bit block length treat alike.
  logic [95:0] descriptor [READS][2];
  logic [95:0] first_in;
  logic [95:0] second_in;

  logic beat;
  logic beat_load_first;
  logic beat_load_second_high;
  logic beat_load_second_low;
  logic [127:0] beat_low;
  logic [127:0] beat_high;
  logic [95:0] packed_low;
  logic [95:0] packed_high;
  logic fill_load;
  logic fill_accept;

  // ---------------------------------------------------------------------------------------------------------------
  // pending slots; a new fetch_wanted in the cycle of its own pick keeps the bit

  assign candidate = pending & ~walk_in_flight;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (fetch_wanted_valid && fetch_wanted_slot == 8'(s)) begin
          pending[s] <= 1'b1;
        end else if (pick && picked_slot == 8'(s)) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      walk_in_flight <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (pick && picked_slot == 8'(s)) begin
          walk_in_flight[s] <= 1'b1;
        end else if (response_empty && walk_slot == 8'(s)) begin
          walk_in_flight[s] <= 1'b0;
        end else if (fill_accept && fill_request.slot == 8'(s)) begin
          walk_in_flight[s] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // pick: a group of sixteen first, then a slot inside it from the group's registered candidates

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_request[g] = |candidate[16*g +: 16];
    end
  end

  ntw_round_robin #(.WIDTH(GROUPS)) u_group_pick (
    .request(group_request),
    .previous(group_previous),
    .found(group_found),
    .choice(group_choice)
  );

  ntw_round_robin #(.WIDTH(16)) u_member_pick (
    .request(group_candidate),
    .previous(member_previous[group]),
    .found(member_found),
    .choice(member_choice)
  );

  assign picked_slot = {group, member_choice};
  assign pick = walk_state == WALK_PICK && member_found;
  assign response_empty = walk_state == WALK_RESPONSE && walk_response_valid && walk_response.count == 2'd0;
  assign issue = walk_state == WALK_ISSUE && control_request_ready;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      walk_state <= WALK_GROUP;
    end else begin
      case (walk_state)
        WALK_GROUP: begin
          if (group_found && queue_used != 5'(READS)) begin
            walk_state <= WALK_PICK;
          end
        end
        WALK_PICK: begin
          if (member_found) begin
            walk_state <= WALK_REQUEST;
          end else begin
            walk_state <= WALK_GROUP;
          end
        end
        WALK_REQUEST: begin
          if (walk_ready) begin
            walk_state <= WALK_RESPONSE;
          end
        end
        WALK_RESPONSE: begin
          if (walk_response_valid) begin
            if (walk_response.count == 2'd0) begin
              walk_state <= WALK_GROUP;
            end else begin
              walk_state <= WALK_ISSUE;
            end
          end
        end
        WALK_ISSUE: begin
          if (control_request_ready) begin
            walk_state <= WALK_GROUP;
          end
        end
        default: begin
          walk_state <= WALK_GROUP;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      group <= '0;
      group_candidate <= '0;
      group_previous <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        member_previous[g] <= '0;
      end
      walk_slot <= '0;
    end else begin
      if (walk_state == WALK_GROUP) begin
        group <= group_choice;
        group_candidate <= candidate[16*group_choice +: 16];
      end
      if (pick) begin
        walk_slot <= picked_slot;
        group_previous <= group;
        member_previous[group] <= member_choice;
      end
    end
  end

  // read request, loaded from the table's response
  logic request_clock;

  ntw_clock_gate u_request_gate (
    .clock(clock),
    .enable(reset || (walk_state == WALK_RESPONSE && walk_response_valid)),
    .test_enable(scan_enable),
    .gated_clock(request_clock)
  );

  // two descriptors must not cross a 64-byte block, so the second is left for the next read
  always_ff @(posedge request_clock) begin
    if (reset) begin
      walk_two <= 1'b0;
      control_request <= '0;
    end else begin
      walk_two <= walk_response.count == 2'd2 && walk_response.address[5:4] != 2'b11;
      control_request.consumer <= CONSUMER_WALKER;
      control_request.tag <= walk_slot;
      control_request.address <= walk_response.address;
      control_request.bytes <= (walk_response.count == 2'd2 && walk_response.address[5:4] != 2'b11) ? 7'd32 : 7'd16;
    end
  end

  assign walk_valid = walk_state == WALK_REQUEST;
  assign walk_request.slot = walk_slot;
  assign control_request_valid = walk_state == WALK_ISSUE;

  // ---------------------------------------------------------------------------------------------------------------
  // read queue: issue at the tail, beats at the receive pointer, fills from the head

  assign beat = control_beat_valid && control_beat.consumer == CONSUMER_WALKER && !abort && queue_unreceived != 5'd0;
  assign beat_low = control_beat.data[127:0];
  assign beat_high = control_beat.data[255:128];

  function automatic logic [95:0] pack(input logic [127:0] raw);
    logic [23:0] length;
    length = (raw[95:88] != 8'd0) ? 24'hFF_FFFF : raw[87:64];
    return {raw[127:120], length, raw[63:0]};
  endfunction

  assign packed_low = pack(beat_low);
  assign packed_high = pack(beat_high);

  // the first descriptor sits in the upper half of the first beat when the read starts at offset 16
  assign first_in = read_high[queue_receive] ? packed_high : packed_low;
  assign second_in = control_beat.first ? packed_high : packed_low;
  assign beat_load_first = beat && control_beat.first;
  assign beat_load_second_high = beat && control_beat.first && !read_high[queue_receive] && read_two[queue_receive];
  assign beat_load_second_low = beat && !control_beat.first;

  assign fill_accept = fill_valid && fill_ready;
  assign fill_load = read_done[queue_head] && queue_used != 5'd0 && (!fill_valid || fill_ready);

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      queue_head <= '0;
      queue_receive <= '0;
      queue_tail <= '0;
      queue_used <= '0;
      queue_unreceived <= '0;
      read_done <= '0;
      read_error <= '0;
    end else begin
      if (issue) begin
        queue_tail <= queue_tail + 4'd1;
        read_done[queue_tail] <= 1'b0;
        read_error[queue_tail] <= 1'b0;
      end
      if (beat) begin
        if (control_beat.error) begin
          read_error[queue_receive] <= 1'b1;
        end
        if (control_beat.last) begin
          read_done[queue_receive] <= 1'b1;
          queue_receive <= queue_receive + 4'd1;
        end
      end
      if (fill_load) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_used <= queue_used + 5'(issue) - 5'(fill_load);
      queue_unreceived <= queue_unreceived + 5'(issue) - 5'(beat && control_beat.last);
    end
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      read_slot[queue_tail] <= walk_slot;
      read_high[queue_tail] <= control_request.address[4];
      read_two[queue_tail] <= walk_two;
    end
  end

  for (genvar r = 0; r < READS; r++) begin : g_read
    logic first_clock;
    logic second_clock;
    logic [95:0] first_descriptor;
    logic [95:0] second_descriptor;

    ntw_clock_gate u_first_gate (
      .clock(clock),
      .enable(beat_load_first && queue_receive == 4'(r)),
      .test_enable(scan_enable),
      .gated_clock(first_clock)
    );

    ntw_clock_gate u_second_gate (
      .clock(clock),
      .enable((beat_load_second_high || beat_load_second_low) && queue_receive == 4'(r)),
      .test_enable(scan_enable),
      .gated_clock(second_clock)
    );

    always_ff @(posedge first_clock) begin
      first_descriptor <= first_in;
    end

    always_ff @(posedge second_clock) begin
      second_descriptor <= second_in;
    end

    assign descriptor[r][0] = first_descriptor;
    assign descriptor[r][1] = second_descriptor;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // fill output, held until the table takes it

  logic fill_clock;

  ntw_clock_gate u_fill_gate (
    .clock(clock),
    .enable(reset || abort || fill_load),
    .test_enable(scan_enable),
    .gated_clock(fill_clock)
  );

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      fill_valid <= 1'b0;
    end else if (fill_load) begin
      fill_valid <= 1'b1;
    end else if (fill_ready) begin
      fill_valid <= 1'b0;
    end
  end

  always_ff @(posedge fill_clock) begin
    if (reset || abort) begin
      fill_request <= '0;
    end else begin
      fill_request.slot <= read_slot[queue_head];
      fill_request.count <= read_two[queue_head] ? 2'd2 : 2'd1;
      fill_request.error <= read_error[queue_head];
      fill_request.descriptor[0] <= {descriptor[queue_head][0][95:88], 32'd0, descriptor[queue_head][0][87:0]};
      fill_request.descriptor[1] <= {descriptor[queue_head][1][95:88], 32'd0, descriptor[queue_head][1][87:0]};
    end
  end

`ifndef SYNTHESIS
  // the table answers the walk request of this slot, and beats come back in issue order
  always @(posedge clock) begin
    if (!reset && !abort) begin
      if (walk_response_valid) begin
        assert (walk_state == WALK_RESPONSE && walk_response.slot == walk_slot)
          else $error("walk response for slot %0d out of turn", walk_response.slot);
      end
      if (beat) begin
        assert (control_beat.tag == read_slot[queue_receive])
          else $error("descriptor beat for slot %0d, expected %0d", control_beat.tag, read_slot[queue_receive]);
      end
    end
  end
`endif

  always_ff @(posedge clock) begin
    if (reset) begin
      descriptor_read_error <= 1'b0;
    end else begin
      descriptor_read_error <= fill_accept && fill_request.error;
    end
  end

endmodule
