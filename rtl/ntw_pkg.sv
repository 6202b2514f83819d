// Dervock-NTW shared sizes, codes and unit interfaces
package ntw_pkg;

  // sizes
  localparam int CONNECTIONS = 64;
  localparam int SLOTS = 256;
  localparam int BEAT_BYTES = 32;
  localparam int LENGTH_WIDTH = 24;
  localparam int WINDOW_WIDTH = 24;
  localparam int SCAN_CHAINS = 8;
  localparam int CONTROL_QUEUE_DEPTH = 32;
  localparam int LANDING_DEPTH = 128;
  localparam int PDU_FIFO_DEPTH = 64;

  // AXI read IDs
  localparam logic ID_DATA = 1'b0;
  localparam logic ID_CONTROL = 1'b1;

  // AXI response codes
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // NVMe/TCP PDU types and header lengths
  localparam logic [7:0] PDU_CAPSULE_CMD = 8'h04;
  localparam logic [7:0] PDU_H2C_DATA = 8'h06;
  localparam logic [7:0] HLEN_CAPSULE_CMD = 8'd72;
  localparam logic [7:0] HLEN_H2C_DATA = 8'd24;

  // common header flags
  localparam int FLAG_HDGSTF = 0;
  localparam int FLAG_DDGSTF = 1;
  localparam int FLAG_LAST_PDU = 2;

  // SGL descriptor identifiers, type in [7:4], subtype in [3:0]
  localparam logic [3:0] SGL_DATA_BLOCK = 4'h0;
  localparam logic [3:0] SGL_SEGMENT = 4'h2;
  localparam logic [3:0] SGL_LAST_SEGMENT = 4'h3;
  localparam logic [7:0] SGL_ID_IN_CAPSULE = 8'h01;
  localparam logic [7:0] SGL_ID_TRANSPORT = 8'h5A;

  // read request from a core unit to the tracker
  typedef struct packed {
    logic [63:0] address;
    logic [10:0] bytes;
  } read_request_t;

  // one entry of the AR FIFO (core to host)
  typedef struct packed {
    logic        id;
    logic [63:0] address;
    logic [10:0] bytes;
  } ar_entry_t;

  // AR request from the tracker: both candidates and the pick, which the AR FIFO stores as they are
  typedef struct packed {
    logic      data_picked;
    ar_entry_t data;
    ar_entry_t control;
  } ar_pair_t;

  // one entry of the landing FIFO (host to core)
  typedef struct packed {
    logic         id;
    logic [255:0] data;
    logic [1:0]   response;
    logic         last;
  } landing_beat_t;

  // control read consumers
  typedef enum logic {
    CONSUMER_BUILDER = 1'b0,
    CONSUMER_WALKER = 1'b1
  } consumer_t;

  // control read request (SQE or descriptor list), at most 64 bytes in one 64-byte block
  typedef struct packed {
    consumer_t   consumer;
    logic [7:0]  tag;
    logic [63:0] address;
    logic [6:0]  bytes;
  } control_request_t;

  // control read beat back to its consumer
  typedef struct packed {
    consumer_t    consumer;
    logic [7:0]   tag;
    logic [255:0] data;
    logic [4:0]   first_byte;
    logic         first;
    logic         last;
    logic         error;
  } control_beat_t;

  // data read issued by the read sequencer
  typedef struct packed {
    logic [63:0] address;
    logic [10:0] bytes;
    logic        pdu_last;
  } data_request_t;

  // data beat to the assembler, bytes [first_byte, first_byte + valid_bytes) are valid
  typedef struct packed {
    logic [255:0] data;
    logic [4:0]   first_byte;
    logic [5:0]   valid_bytes;
    logic         read_last;
    logic         pdu_last;
    logic         error;
  } data_beat_t;

  typedef enum logic {
    PDU_KIND_CAPSULE = 1'b0,
    PDU_KIND_H2C = 1'b1
  } pdu_kind_t;

  // PDU job from the scheduler to the assembler, in grant order
  typedef struct packed {
    pdu_kind_t                 kind;
    logic [5:0]                connection;
    logic                      header_digest;
    logic                      data_digest;
    logic [7:0]                data_offset;
    logic [LENGTH_WIDTH-1:0]   pdu_length;
    logic [LENGTH_WIDTH-1:0]   data_length;
    logic                      has_reads;
    logic [15:0]               command_id;
    logic                      in_capsule;
    logic [LENGTH_WIDTH-1:0]   command_length;
    logic [15:0]               transfer_tag;
    logic [LENGTH_WIDTH-1:0]   transfer_offset;
    logic                      last_pdu;
  } pdu_job_t;

  // beat into the PDU FIFO and out on the PDU stream
  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   bytes;
    logic         last;
    logic [5:0]   connection;
    logic         error;
  } pdu_beat_t;

  typedef struct packed {
    logic [5:0]  connection;
    logic [15:0] tail;
  } doorbell_t;

  typedef struct packed {
    logic [5:0]   connection;
    logic [127:0] header;
  } r2t_t;

  typedef struct packed {
    logic [5:0]  connection;
    logic [19:0] bytes;
  } credit_t;

  // command slot record, 384 bits over the command context and both inline segment memories
  typedef enum logic [2:0] {
    SLOT_FREE = 3'd0,
    SLOT_CAPSULE = 3'd1,
    SLOT_WAIT = 3'd2,
    SLOT_ACTIVE = 3'd3,
    SLOT_FAILED = 3'd4
  } slot_state_t;

  typedef struct packed {
    logic                    valid;
    logic [63:0]             address;
    logic [LENGTH_WIDTH-1:0] length;
  } data_block_t;

  typedef struct packed {
    logic [59:0] address;
    logic [8:0]  count;
    logic        last;
  } list_pointer_t;

  typedef struct packed {
    logic [15:0]             tag;
    logic [LENGTH_WIDTH-1:0] next_offset;
    logic [LENGTH_WIDTH-1:0] bytes_left;
  } transfer_t;

  typedef struct packed {
    slot_state_t             state;
    logic                    release_request;
    logic [5:0]              connection;
    logic [7:0]              command_id_high;
    logic [LENGTH_WIDTH-1:0] data_length;
    logic                    in_capsule;
    logic [63:0]             sqe_or_transfer;
    logic [LENGTH_WIDTH-1:0] current_offset;
    logic                    current_select;
    data_block_t [1:0]       block;
    list_pointer_t           list;
  } slot_record_t;

  // setup of a slot by the capsule builder; the table sets the slot busy when it accepts this
  typedef struct packed {
    logic [7:0]   slot;
    slot_record_t record;
  } setup_request_t;

  // walker asks what to fetch for a slot
  typedef struct packed {
    logic [7:0] slot;
  } walk_request_t;

  // table answers a walk request: read count descriptors (0, 1 or 2) at address
  typedef struct packed {
    logic [7:0]  slot;
    logic [63:0] address;
    logic [1:0]  count;
  } walk_response_t;

  // descriptors returned for a slot, in list order, with two copies of the slot for the scheduler's compares
  // with the head slots, one for each half of the connections
  typedef struct packed {
    logic [7:0]       slot;
    logic [1:0][7:0]  lookup_slot;
    logic [1:0]       count;
    logic [1:0][127:0] descriptor;
    logic             error;
  } fill_request_t;

  // Slot record as the table stores it, 384 bits: [127:0] in u_command_context, [255:128] in u_inline_a,
  // [383:256] in u_inline_b. Block 0 is the current block. A block keeps the data offset just past its last
  // byte, so the known end of the data is an end offset, not a sum. An accepted R2T keeps its next offset and
  // the bytes it has left (transfer_t in sqe_or_transfer), and transfer_to_end marks an R2T that ends at
  // DATA_LENGTH.
  typedef struct packed {
    logic                    valid;
    logic [63:0]             address;
    logic [LENGTH_WIDTH-1:0] end_offset;
  } stored_block_t;

  typedef struct packed {
    logic [1:0]              spare;
    logic                    transfer_to_end;
    slot_state_t             state;
    logic                    release_request;
    logic                    capsule_pending;
    logic                    queued;
    logic [5:0]              connection;
    logic [7:0]              command_id_high;
    logic [LENGTH_WIDTH-1:0] data_length;
    logic                    in_capsule;
    logic [63:0]             sqe_or_transfer;
    logic [LENGTH_WIDTH-1:0] current_offset;
    stored_block_t [1:0]     block;
    list_pointer_t           list;
  } slot_entry_t;

  localparam int SLOT_ENTRY_BITS = 384;

  // R2T as the intake hands it to the table's R2T operation
  typedef struct packed {
    logic [5:0]              connection;
    logic [15:0]             command_id;
    logic [15:0]             tag;
    logic [LENGTH_WIDTH-1:0] offset;
    logic [LENGTH_WIDTH-1:0] length;
    logic                    range_bad;
  } r2t_check_t;

  // job pushed into a connection's list, with the first plan of an H2C job for the bypass into the grant. The
  // connection also comes decoded and as a mask of the connections numbered below it, and the valid once for
  // every eight connections, all registered, so that no single bit drives every list of the scheduler.
  typedef struct packed {
    logic [5:0]              connection;
    logic [CONNECTIONS-1:0]  connection_one_hot;
    logic [CONNECTIONS-1:0]  connection_below;
    logic [7:0]              valid_copy;
    logic [7:0]              slot;
    logic                    plan_valid;
    logic                    plan_ready;
    logic                    plan_fits;
    logic [LENGTH_WIDTH-1:0] plan_length;
  } job_push_t;

  typedef enum logic [2:0] {
    HEAD_READY = 3'd0,
    HEAD_WAIT = 3'd1,
    HEAD_POP = 3'd2,
    HEAD_CLEAR = 3'd3,
    HEAD_REPLAN = 3'd4,
    HEAD_KEEP = 3'd5
  } head_action_t;

  // what an operation did to the head job of a connection, with the connection also decoded with the valid (zero
  // without a report) and the slot once more for each half of the scheduler's head compares
  typedef struct packed {
    head_action_t            action;
    logic [5:0]              connection;
    logic [CONNECTIONS-1:0]  connection_one_hot;
    logic [7:0]              slot;
    logic [1:0][7:0]         slot_copy;
    logic                    capsule;
    logic [LENGTH_WIDTH-1:0] plan_length;
  } head_event_t;

  // one host read of a granted PDU
  typedef struct packed {
    logic [63:0] address;
    logic [10:0] bytes;
  } read_piece_t;

  // what the issue operation hands to the read sequencer; the two high fields are address[63:24] + 1 of the
  // rest and tail addresses
  typedef struct packed {
    read_piece_t             first;
    logic                    second_valid;
    read_piece_t             second;
    logic                    rest_valid;
    logic [63:0]             rest_address;
    logic [39:0]             rest_high_next;
    logic [LENGTH_WIDTH-1:0] rest_length;
    logic [4:0]              rest_skew;
    logic                    tail_valid;
    logic [63:0]             tail_address;
    logic [39:0]             tail_high_next;
    logic [LENGTH_WIDTH-1:0] tail_length;
  } granted_reads_t;

  // connection fields that the scheduler keeps in flops, loaded at enable
  typedef struct packed {
    logic [LENGTH_WIDTH-1:0] max_h2c_data;
    logic [4:0]              cpda;
    logic                    header_digest;
    logic                    data_digest;
  } connection_config_t;

  // connection context word fields
  localparam int CONTEXT_SQ_BASE_LSB = 0;
  localparam int CONTEXT_SQ_ENTRIES_LSB = 64;
  localparam int CONTEXT_MAX_H2C_LSB = 96;
  localparam int CONTEXT_ICD_SIZE_LSB = 128;
  localparam int CONTEXT_HDGST_BIT = 160;
  localparam int CONTEXT_DDGST_BIT = 161;
  localparam int CONTEXT_CPDA_LSB = 162;

  // SQE buffers of the capsule builder
  localparam int SQE_BUFFERS = 8;

  // one-hot of a connection, the same with a valid that enters only the eight-way predecode of the high bits,
  // and the mask of the connections numbered below it
  function automatic logic [CONNECTIONS-1:0] connection_decode(input logic [5:0] connection);
    logic [CONNECTIONS-1:0] result;
    for (int c = 0; c < CONNECTIONS; c++) begin
      result[c] = connection == 6'(c);
    end
    return result;
  endfunction

  function automatic logic [CONNECTIONS-1:0] connection_select(input logic valid, input logic [5:0] connection);
    logic [7:0] high;
    logic [7:0] low;
    logic [CONNECTIONS-1:0] result;
    for (int i = 0; i < 8; i++) begin
      high[i] = valid && connection[5:3] == 3'(i);
      low[i] = connection[2:0] == 3'(i);
    end
    for (int c = 0; c < CONNECTIONS; c++) begin
      result[c] = high[c / 8] && low[c % 8];
    end
    return result;
  endfunction

  function automatic logic [CONNECTIONS-1:0] connection_mask_below(input logic [5:0] connection);
    logic [CONNECTIONS-1:0] result;
    for (int c = 0; c < CONNECTIONS; c++) begin
      result[c] = 6'(c) < connection;
    end
    return result;
  endfunction

endpackage
