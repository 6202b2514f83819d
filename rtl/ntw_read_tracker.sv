// Host read tracker: records every read in flight in one queue per AXI ID and steers the returning
// beats. Data reads (ID 0) come from the read sequencer and go back to the PDU assembler with the valid
// byte range of each beat. SQE and descriptor reads (ID 1) come from the capsule builder and the segment
// walker and go back to whichever issued them. Each ID returns in issue order, so each queue is a FIFO
// whose head entry counts off the 32-byte words that its read touches.
module ntw_read_tracker
  import ntw_pkg::*;
#(
  parameter int READ_TRACKER_DEPTH = 32
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             abort,

  input  logic             data_request_valid,
  output logic             data_request_ready,
  input  data_request_t    data_request,

  input  logic             builder_request_valid,
  output logic             builder_request_ready,
  input  control_request_t builder_request,

  input  logic             walker_request_valid,
  output logic             walker_request_ready,
  input  control_request_t walker_request,

  output logic             ar_valid,
  input  logic             ar_ready,
  output ar_entry_t        ar_entry,

  input  logic             landing_valid,
  output logic             landing_ready,
  input  landing_beat_t    landing_beat,

  output logic             control_beat_valid,
  output control_beat_t    control_beat,

  output logic             data_beat_valid,
  input  logic             data_beat_ready,
  output data_beat_t       data_beat,

  output logic [$clog2(READ_TRACKER_DEPTH + 1) - 1:0]  data_entries,
  output logic [$clog2(CONTROL_QUEUE_DEPTH + 1) - 1:0] control_entries
);

  localparam int DATA_POINTER_WIDTH = $clog2(READ_TRACKER_DEPTH);
  localparam int CONTROL_POINTER_WIDTH = $clog2(CONTROL_QUEUE_DEPTH);

  // a data read of up to 2047 bytes touches up to 65 words
  typedef struct packed {
    logic [4:0] first_byte;
    logic [6:0] last_word;
    logic [5:0] end_bytes;
    logic       pdu_last;
  } data_entry_t;

  // a control read of up to 64 bytes touches up to 3 words
  typedef struct packed {
    consumer_t  consumer;
    logic [7:0] tag;
    logic [4:0] first_byte;
    logic [1:0] last_word;
  } control_entry_t;

  // ---------------------------------------------------------------------------------------------
  // request arbitration: data first, then builder and walker in turn

  logic data_has_room;
  logic control_has_room;
  logic data_pick;
  logic builder_eligible;
  logic walker_eligible;
  logic walker_pick;
  logic walker_turn;
  logic data_accept;
  logic builder_accept;
  logic walker_accept;
  logic control_accept;

  logic data_full;
  logic control_full;
  logic halt;

  assign halt = reset || abort;

  assign data_has_room = !data_full;
  assign control_has_room = !control_full;

  assign data_pick = data_request_valid && data_has_room;
  assign builder_eligible = builder_request_valid && control_has_room;
  assign walker_eligible = walker_request_valid && control_has_room;
  assign walker_pick = walker_eligible && (walker_turn || !builder_eligible);

  assign ar_valid = !halt && (data_pick || builder_eligible || walker_eligible);

  always_comb begin
    if (data_pick) begin
      ar_entry.id = ID_DATA;
      ar_entry.address = data_request.address;
      ar_entry.bytes = data_request.bytes;
    end else if (walker_pick) begin
      ar_entry.id = ID_CONTROL;
      ar_entry.address = walker_request.address;
      ar_entry.bytes = 11'(walker_request.bytes);
    end else begin
      ar_entry.id = ID_CONTROL;
      ar_entry.address = builder_request.address;
      ar_entry.bytes = 11'(builder_request.bytes);
    end
  end

  assign data_request_ready = !halt && ar_ready && data_has_room;
  assign walker_request_ready = !halt && ar_ready && !data_pick && walker_pick;
  assign builder_request_ready = !halt && ar_ready && !data_pick && builder_eligible && !walker_pick;

  assign data_accept = data_request_valid && data_request_ready;
  assign builder_accept = builder_request_valid && builder_request_ready;
  assign walker_accept = walker_request_valid && walker_request_ready;
  assign control_accept = builder_accept || walker_accept;

  always_ff @(posedge clock) begin
    if (reset) begin
      walker_turn <= 1'b0;
    end else if (builder_accept) begin
      walker_turn <= 1'b1;
    end else if (walker_accept) begin
      walker_turn <= 1'b0;
    end
  end

  // words touched by each new read
  data_entry_t    new_data_entry;
  control_entry_t new_control_entry;
  logic [11:0]    data_end;
  logic [6:0]     control_end;

  always_comb begin
    data_end = {7'd0, data_request.address[4:0]} + {1'b0, data_request.bytes} - 1'b1;
    new_data_entry.first_byte = data_request.address[4:0];
    new_data_entry.last_word = data_end[11:5];
    new_data_entry.end_bytes = {1'b0, data_end[4:0]} + 1'b1;
    new_data_entry.pdu_last = data_request.pdu_last;
  end

  always_comb begin
    if (walker_pick) begin
      control_end = {2'd0, walker_request.address[4:0]} + walker_request.bytes - 1'b1;
      new_control_entry.consumer = walker_request.consumer;
      new_control_entry.tag = walker_request.tag;
      new_control_entry.first_byte = walker_request.address[4:0];
    end else begin
      control_end = {2'd0, builder_request.address[4:0]} + builder_request.bytes - 1'b1;
      new_control_entry.consumer = builder_request.consumer;
      new_control_entry.tag = builder_request.tag;
      new_control_entry.first_byte = builder_request.address[4:0];
    end
    new_control_entry.last_word = control_end[6:5];
  end

  // ---------------------------------------------------------------------------------------------
  // Queues. The entry at the read pointer is also kept in a head register, loaded from the entry
  // behind it on a pop or from the new entry when the queue was empty, so that the beat logic starts
  // from flops instead of a read multiplexer. data_read_next points one entry behind the head.

  data_entry_t                      data_queue [READ_TRACKER_DEPTH];
  logic [DATA_POINTER_WIDTH-1:0]    data_write_pointer;
  logic [DATA_POINTER_WIDTH-1:0]    data_read_next;
  logic [6:0]                       data_word;
  control_entry_t                   control_queue [CONTROL_QUEUE_DEPTH];
  logic [CONTROL_POINTER_WIDTH-1:0] control_write_pointer;
  logic [CONTROL_POINTER_WIDTH-1:0] control_read_pointer;
  logic [1:0]                       control_word;

  data_entry_t    data_head;
  control_entry_t control_head;
  logic           data_pop;
  logic           control_pop;
  logic           data_single;
  logic           control_single;

  assign data_single = data_entries == ($clog2(READ_TRACKER_DEPTH + 1))'(1);
  assign control_single = control_entries == ($clog2(CONTROL_QUEUE_DEPTH + 1))'(1);

  // The slot at the write pointer is free, or holds the head, which lives on in its register. It is
  // written whenever a request is offered, so the write does not wait for the arbitration.
  always_ff @(posedge clock) begin
    if (data_request_valid) begin
      data_queue[data_write_pointer] <= new_data_entry;
    end
    if (builder_request_valid || walker_request_valid) begin
      control_queue[control_write_pointer] <= new_control_entry;
    end
  end

  always_ff @(posedge clock) begin
    if (data_pop && !data_single) begin
      data_head <= data_queue[data_read_next];
    end else if (data_accept && ((data_entries == '0) || (data_pop && data_single))) begin
      data_head <= new_data_entry;
    end
    if (control_pop && !control_single) begin
      control_head <= control_queue[control_read_pointer + 1'b1];
    end else if (control_accept && ((control_entries == '0) || (control_pop && control_single))) begin
      control_head <= new_control_entry;
    end
  end

  always_ff @(posedge clock) begin
    if (halt) begin
      data_write_pointer <= '0;
      data_read_next <= DATA_POINTER_WIDTH'(1);
      data_entries <= '0;
      data_full <= 1'b0;
    end else begin
      if (data_accept) begin
        if (data_write_pointer == DATA_POINTER_WIDTH'(READ_TRACKER_DEPTH - 1)) begin
          data_write_pointer <= '0;
        end else begin
          data_write_pointer <= data_write_pointer + 1'b1;
        end
      end
      if (data_pop) begin
        if (data_read_next == DATA_POINTER_WIDTH'(READ_TRACKER_DEPTH - 1)) begin
          data_read_next <= '0;
        end else begin
          data_read_next <= data_read_next + 1'b1;
        end
      end
      if (data_accept && !data_pop) begin
        data_entries <= data_entries + 1'b1;
        data_full <= data_entries == ($clog2(READ_TRACKER_DEPTH + 1))'(READ_TRACKER_DEPTH - 1);
      end else if (data_pop && !data_accept) begin
        data_entries <= data_entries - 1'b1;
        data_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (halt) begin
      control_write_pointer <= '0;
      control_read_pointer <= '0;
      control_entries <= '0;
      control_full <= 1'b0;
    end else begin
      if (control_accept) begin
        control_write_pointer <= control_write_pointer + 1'b1;
      end
      if (control_pop) begin
        control_read_pointer <= control_read_pointer + 1'b1;
      end
      if (control_accept && !control_pop) begin
        control_entries <= control_entries + 1'b1;
        control_full <= control_entries == ($clog2(CONTROL_QUEUE_DEPTH + 1))'(CONTROL_QUEUE_DEPTH - 1);
      end else if (control_pop && !control_accept) begin
        control_entries <= control_entries - 1'b1;
        control_full <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // beat steering

  logic       steer;
  logic       steer_data;
  logic       steer_control;
  logic       data_first_word;
  logic       data_last_word;
  logic       control_last_word;
  logic [4:0] data_first_byte;
  logic [5:0] data_end_bytes;
  logic       beat_error;

  // A data beat waiting for the assembler holds back the landing FIFO, control beats included,
  // because both kinds share the beat register.
  assign landing_ready = halt || !(data_beat_valid && !data_beat_ready);
  assign steer = landing_valid && landing_ready && !halt;
  assign steer_data = steer && (landing_beat.id == ID_DATA) && (data_entries != '0);
  assign steer_control = steer && (landing_beat.id == ID_CONTROL) && (control_entries != '0);

  assign data_first_word = data_word == '0;
  assign data_last_word = data_word == data_head.last_word;
  assign control_last_word = control_word == control_head.last_word;
  assign data_first_byte = data_first_word ? data_head.first_byte : 5'd0;
  assign data_end_bytes = data_last_word ? data_head.end_bytes : 6'd32;
  assign data_pop = steer_data && data_last_word;
  assign control_pop = steer_control && control_last_word;
  assign beat_error = landing_beat.response[1];

  always_ff @(posedge clock) begin
    if (halt) begin
      data_word <= '0;
      control_word <= '0;
    end else begin
      if (steer_data) begin
        data_word <= data_last_word ? 7'd0 : data_word + 1'b1;
      end
      if (steer_control) begin
        control_word <= control_last_word ? 2'd0 : control_word + 1'b1;
      end
    end
  end

  logic [255:0] beat_data;

  always_ff @(posedge clock) begin
    if (steer) begin
      beat_data <= landing_beat.data;
    end
  end

  always_ff @(posedge clock) begin
    if (halt) begin
      data_beat_valid <= 1'b0;
      control_beat_valid <= 1'b0;
    end else begin
      if (steer_data) begin
        data_beat_valid <= 1'b1;
      end else if (data_beat_ready) begin
        data_beat_valid <= 1'b0;
      end
      control_beat_valid <= steer_control;
    end
  end

  logic [4:0] data_beat_first_byte;
  logic [5:0] data_beat_valid_bytes;
  logic       data_beat_read_last;
  logic       data_beat_pdu_last;
  logic       data_beat_error;
  consumer_t  control_beat_consumer;
  logic [7:0] control_beat_tag;
  logic [4:0] control_beat_first_byte;
  logic       control_beat_first;
  logic       control_beat_last;
  logic       control_beat_error;

  always_ff @(posedge clock) begin
    if (steer_data) begin
      data_beat_first_byte <= data_first_byte;
      data_beat_valid_bytes <= data_end_bytes - {1'b0, data_first_byte};
      data_beat_read_last <= data_last_word;
      data_beat_pdu_last <= data_last_word && data_head.pdu_last;
      data_beat_error <= beat_error;
    end
    if (steer_control) begin
      control_beat_consumer <= control_head.consumer;
      control_beat_tag <= control_head.tag;
      control_beat_first_byte <= (control_word == '0) ? control_head.first_byte : 5'd0;
      control_beat_first <= control_word == '0;
      control_beat_last <= control_last_word;
      control_beat_error <= beat_error;
    end
  end

  always_comb begin
    data_beat.data = beat_data;
    data_beat.first_byte = data_beat_first_byte;
    data_beat.valid_bytes = data_beat_valid_bytes;
    data_beat.read_last = data_beat_read_last;
    data_beat.pdu_last = data_beat_pdu_last;
    data_beat.error = data_beat_error;
    control_beat.consumer = control_beat_consumer;
    control_beat.tag = control_beat_tag;
    control_beat.data = beat_data;
    control_beat.first_byte = control_beat_first_byte;
    control_beat.first = control_beat_first;
    control_beat.last = control_beat_last;
    control_beat.error = control_beat_error;
  end

endmodule
