// Slot record table: the three slot record memories behind one port, and every operation on a record.
//
// Seven requesters share the port, in the priority issue, R2T, fill, walk, plan, setup, release, and the arbiter
// starts at most one operation per cycle. An operation reads the record in its first cycle, registers it with
// the differences it needs in its second, and in its third decides, writes the record back and reports to the
// scheduler, the walker and the read sequencer. An operation waits while another one on its slot is in its
// second or third cycle, and nothing starts while a writing operation is in its third cycle, so each operation
// sees what the one before it wrote. Only the walk operation leaves the record alone. The issue operation's
// next plan takes a fourth and a fifth cycle outside the port.
module ntw_slot_table
  import ntw_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         abort,
  input  logic                         scan_enable,

  // connection configuration, loaded at enable
  input  logic                         config_write_valid,
  input  logic [5:0]                   config_write_connection,
  input  connection_config_t           config_write,

  // capsule builder
  input  logic                         setup_valid,
  output logic                         setup_ready,
  input  setup_request_t               setup_request,
  input  logic                         r2t_pending,
  output logic [SLOTS-1:0]             slot_busy,

  // segment walker
  input  logic                         walk_valid,
  output logic                         walk_ready,
  input  walk_request_t                walk_request,
  output logic                         walk_response_valid,
  output walk_response_t               walk_response,
  input  logic                         fill_valid,
  output logic                         fill_ready,
  input  fill_request_t                fill_request,
  output logic                         fetch_wanted_valid,
  output logic [7:0]                   fetch_wanted_slot,

  // slot release from the registers
  input  logic                         release_valid,
  input  logic [7:0]                   release_slot,
  output logic                         release_done,

  // R2T intake
  input  logic                         r2t_valid,
  output logic                         r2t_ready,
  input  r2t_check_t                   r2t_check,
  output logic                         r2t_result_valid,
  output logic                         r2t_result_accepted,

  // window of the R2T's connection, from the scheduler
  output logic                         window_query_valid,
  output logic [5:0]                   window_query_connection,
  input  logic [WINDOW_WIDTH-1:0]      window_query,
  input  logic                         window_query_stale,

  // scheduler requests
  input  logic                         plan_valid,
  output logic                         plan_ready,
  input  logic [5:0]                   plan_connection,
  input  logic [7:0]                   plan_slot,
  input  logic                         plan_drop,
  input  logic                         issue_valid,
  output logic                         issue_ready,
  input  logic [5:0]                   issue_connection,
  input  logic [7:0]                   issue_slot,
  input  logic [LENGTH_WIDTH-1:0]      issue_length,
  input  logic                         issue_capsule,

  // reports to the scheduler
  output logic                         push_valid,
  output job_push_t                    push,
  output logic                         head_valid,
  output head_event_t                  head_event,
  output logic                         next_valid,
  output head_event_t                  next_event,

  // granted PDU to the read sequencer, in the cycle after the issue operation's third
  output logic                         granted_valid,
  output granted_reads_t               granted_reads,
  output pdu_job_t                     granted_job,

  output logic                         sgl_error
);

  typedef enum logic [2:0] {
    OP_ISSUE,
    OP_R2T,
    OP_FILL,
    OP_WALK,
    OP_PLAN,
    OP_SETUP,
    OP_RELEASE
  } operation_t;

  localparam logic [LENGTH_WIDTH-1:0] READ_LIMIT = LENGTH_WIDTH'(1024);
  localparam logic [LENGTH_WIDTH-1:0] LENGTH_MAX = {LENGTH_WIDTH{1'b1}};

  // ---------------------------------------------------------------------------------------------------------------
  // connection configuration

  // MAXH2CDATA is a multiple of 4 from 4096 to 131072, so its copy keeps bits 17 to 2
  typedef struct packed {
    logic [15:0]             max_h2c_words;
    logic [4:0]              cpda;
    logic                    header_digest;
    logic                    data_digest;
  } connection_setting_t;

  function automatic logic [LENGTH_WIDTH-1:0] max_h2c_bytes(input logic [15:0] words);
    return {6'd0, words, 2'b00};
  endfunction

  typedef struct packed {
    logic [LENGTH_WIDTH-1:0] max_h2c_data;
    logic                    header_digest;
    logic                    data_digest;
    logic [7:0]              h2c_offset;
    logic [7:0]              h2c_overhead;
    logic [7:0]              capsule_offset;
    logic [7:0]              capsule_overhead;
  } operation_setting_t;

  // PDO: HLEN plus the header digest, rounded up to a multiple of 4 (CPDA + 1); header ends are at most 76
  function automatic logic [7:0] data_offset(input logic [7:0] header_end, input logic [4:0] cpda);
    logic [11:0] alignment;
    logic [11:0] product;
    logic [7:0] result;
    alignment = {5'd0, cpda, 2'b00} + 12'd4;
    result = '0;
    for (int multiple = 19; multiple >= 1; multiple--) begin
      product = 12'(multiple) * alignment;
      if (product >= {4'd0, header_end}) begin
        result = product[7:0];
      end
    end
    return result;
  endfunction

  connection_setting_t setting [CONNECTIONS];
  logic config_pending;
  logic [5:0] config_connection;
  connection_config_t config_value;
  connection_setting_t config_stored;

  always_ff @(posedge clock) begin
    if (reset) begin
      config_pending <= 1'b0;
      config_connection <= '0;
      config_value <= '0;
    end else begin
      config_pending <= config_write_valid;
      if (config_write_valid) begin
        config_connection <= config_write_connection;
        config_value <= config_write;
      end
    end
  end

  always_comb begin
    config_stored.max_h2c_words = config_value.max_h2c_data[17:2];
    config_stored.cpda = config_value.cpda;
    config_stored.header_digest = config_value.header_digest;
    config_stored.data_digest = config_value.data_digest;
  end

  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_setting
    logic setting_clock;
    connection_setting_t value;

    ntw_clock_gate u_setting_gate (
      .clock(clock),
      .enable(reset || (config_pending && config_connection == 6'(c))),
      .test_enable(scan_enable),
      .gated_clock(setting_clock)
    );

    always_ff @(posedge setting_clock) begin
      value <= reset ? '0 : config_stored;
    end

    assign setting[c] = value;
  end

  // one-hot of a slot number from two 16-way predecodes
  function automatic logic [SLOTS-1:0] slot_decode(input logic [7:0] slot);
    logic [15:0] high;
    logic [15:0] low;
    logic [SLOTS-1:0] result;
    for (int i = 0; i < 16; i++) begin
      high[i] = slot[7:4] == 4'(i);
      low[i] = slot[3:0] == 4'(i);
    end
    for (int s = 0; s < SLOTS; s++) begin
      result[s] = high[s / 16] && low[s % 16];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // slot state vectors

  logic [SLOTS-1:0] descriptor_pending;
  logic busy_clear;
  logic [7:0] busy_clear_slot;
  logic pending_set;
  logic pending_clear;

  // ---------------------------------------------------------------------------------------------------------------
  // release queue, four deep

  logic [7:0] release_queue [4];
  logic [1:0] release_read;
  logic [1:0] release_write;
  logic [2:0] release_count;
  logic release_start;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      release_read <= '0;
      release_write <= '0;
      release_count <= '0;
    end else begin
      if (release_valid && release_count != 3'd4) begin
        release_write <= release_write + 2'd1;
      end
      if (release_start) begin
        release_read <= release_read + 2'd1;
      end
      release_count <= release_count + 3'(release_valid && release_count != 3'd4) - 3'(release_start);
    end
  end

  always_ff @(posedge clock) begin
    if (release_valid) begin
      release_queue[release_write] <= release_slot;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // pipeline registers

  logic s2_valid;
  logic s2_capsule;
  operation_t s2_kind;
  logic [7:0] s2_slot;
  // Copies of s2_slot for the two 256-way lookups, so their selects do not load the arbiter's stall compares. Each
  // copy selects one half of one flag array, about 128 loads.
  logic [3:0][7:0] s2_lookup_slot;
  logic [5:0] s2_connection;

  logic s2_drop;

  logic s3_valid;
  operation_t s3_kind;
  logic [7:0] s3_slot;
  logic [5:0] s3_connection;
  logic s3_busy;
  logic s3_pending;

  // operands held from the start of an operation
  r2t_check_t r2t_hold;
  logic [WINDOW_WIDTH-1:0] r2t_window;
  logic r2t_window_stale;
  connection_setting_t operation_setting;
  logic [LENGTH_WIDTH-1:0] issue_length_hold;

  logic [1:0] fill_count;
  logic fill_error;
  logic [1:0][3:0] fill_type;
  logic [1:0][LENGTH_WIDTH-1:0] fill_length;
  logic [1:0][63:0] fill_address;
  logic [LENGTH_WIDTH:0] fill_sum;
  logic fill_bad;
  logic fill_pointer;
  logic fill_first_data;
  logic fill_second_data;
  list_pointer_t fill_list;

  slot_entry_t setup_hold;

  // ---------------------------------------------------------------------------------------------------------------
  // arbiter

  logic port_held;
  logic r2t_in_pipeline;
  logic [7:0] r2t_slot;
  logic [7:0] release_head;
  logic fill_blocked;

  logic issue_start;
  logic r2t_start;
  logic fill_start;
  logic walk_start;
  logic plan_start;
  logic setup_start;
  logic any_start;
  logic [7:0] start_slot;

  function automatic logic slot_stalled(input logic [7:0] slot);
    return (s2_valid && s2_slot == slot) || (s3_valid && s3_slot == slot);
  endfunction

  assign port_held = s3_valid && s3_kind != OP_WALK;
  assign r2t_in_pipeline = (s2_valid && s2_kind == OP_R2T) || (s3_valid && s3_kind == OP_R2T);
  assign r2t_slot = r2t_check.command_id[7:0];
  assign release_head = release_queue[release_read];

  // A fill starts only in the second cycle of its offer. The scheduler keeps a connection out of the grant while
  // a fill for its head slot is offered, so no grant of that slot comes in the fill's first two cycles, and the
  // issue of an earlier grant starts ahead of the fill. A job pushed with a ready plan can still win the grant's
  // bypass, and holds the fill in the cycle of its push.
  logic fill_offered;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      fill_offered <= 1'b0;
    end else begin
      fill_offered <= fill_valid && !fill_ready;
    end
  end

  assign fill_blocked = !fill_offered || (push_valid && push.plan_ready && push.slot == fill_request.slot);

  // A setup waits for every R2T already in the engine, so a stale R2T meets the old record or a FREE slot.
  logic issue_can;
  logic r2t_can;
  logic fill_can;
  logic walk_can;
  logic plan_can;
  logic setup_can;
  logic release_can;

  // An R2T does not start while the issue request waits on its slot, nor a plan while either of them waits, so
  // the connection settings for the second cycle are picked by the request valids alone.
  assign issue_can = issue_valid && !slot_stalled(issue_slot);
  assign r2t_can = r2t_valid && !issue_valid && !slot_stalled(r2t_slot);
  // The descriptors are held for the fill's third cycle, so a second fill waits while one is in its second.
  assign fill_can = fill_valid && !slot_stalled(fill_request.slot) && !fill_blocked
                 && !(s2_valid && s2_kind == OP_FILL);
  assign walk_can = walk_valid && !slot_stalled(walk_request.slot);
  assign plan_can = plan_valid && !issue_valid && !r2t_valid && !slot_stalled(plan_slot);
  assign setup_can = setup_valid && !r2t_pending && !r2t_valid && !r2t_in_pipeline
                  && !slot_stalled(setup_request.slot);
  assign release_can = release_count != 3'd0 && !slot_stalled(release_head);

  // The priority is worked out as one-hot choices side by side, each the AND of its own request and the
  // absence of those ahead, and the slot and kind are AND-OR selects of them. The last choice is taken when no
  // other request can start, so the fields below follow the release queue's head then.
  logic [6:0] choice;
  logic start_allowed;

  always_comb begin
    choice[0] = issue_can;
    choice[1] = !issue_can && r2t_can;
    choice[2] = !issue_can && !r2t_can && fill_can;
    choice[3] = !issue_can && !r2t_can && !fill_can && walk_can;
    choice[4] = !issue_can && !r2t_can && !fill_can && !walk_can && plan_can;
    choice[5] = !issue_can && !r2t_can && !fill_can && !walk_can && !plan_can && setup_can;
    choice[6] = !issue_can && !r2t_can && !fill_can && !walk_can && !plan_can && !setup_can;
  end

  assign start_allowed = !port_held && !abort && !reset;
  assign issue_start = start_allowed && choice[0];
  assign r2t_start = start_allowed && choice[1];
  assign fill_start = start_allowed && choice[2];
  assign walk_start = start_allowed && choice[3];
  assign plan_start = start_allowed && choice[4];
  assign setup_start = start_allowed && choice[5];
  assign release_start = start_allowed && choice[6] && release_can;

  assign any_start = issue_start || r2t_start || fill_start || walk_start || plan_start || setup_start
                  || release_start;

  // The memories read whenever a request could start, also in a cycle where the port is held or an abort stops
  // it. The extra read is never used, and the enable needs neither term.
  logic any_can;

  assign any_can = issue_can || r2t_can || fill_can || walk_can || plan_can || setup_can || release_can;

  assign start_slot = ({8{choice[0]}} & issue_slot)
                    | ({8{choice[1]}} & r2t_slot)
                    | ({8{choice[2]}} & fill_request.slot)
                    | ({8{choice[3]}} & walk_request.slot)
                    | ({8{choice[4]}} & plan_slot)
                    | ({8{choice[5]}} & setup_request.slot)
                    | ({8{choice[6]}} & release_head);

  assign issue_ready = issue_start;
  assign r2t_ready = r2t_start;
  assign fill_ready = fill_start;
  assign walk_ready = walk_start;
  assign plan_ready = plan_start;
  assign setup_ready = setup_start;

  // ---------------------------------------------------------------------------------------------------------------
  // first cycle: memory read and operands

  logic memory_write;
  logic [7:0] memory_address;
  slot_entry_t memory_write_data;
  slot_entry_t memory_read_data;
  logic write_back;
  slot_entry_t write_record;

  assign memory_write = write_back;
  assign memory_address = write_back ? s3_slot : start_slot;
  assign memory_write_data = write_record;

  ntw_sram_256x128 u_command_context (
    .clock(clock),
    .enable(any_can || write_back),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_write_data[127:0]),
    .read_data(memory_read_data[127:0])
  );

  ntw_sram_256x128 u_inline_a (
    .clock(clock),
    .enable(any_can || write_back),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_write_data[255:128]),
    .read_data(memory_read_data[255:128])
  );

  ntw_sram_256x128 u_inline_b (
    .clock(clock),
    .enable(any_can || write_back),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_write_data[383:256]),
    .read_data(memory_read_data[383:256])
  );

  // The configuration of the operation that may start: the issue first, then an R2T, then a plan. The choice
  // follows the request valids, which come from registers, because an R2T or plan never starts in place of a
  // waiting request ahead of it. The three connection numbers are decoded from their registers.
  connection_setting_t start_setting;
  logic [CONNECTIONS-1:0] issue_connection_hot;
  logic [CONNECTIONS-1:0] r2t_connection_hot;
  logic [CONNECTIONS-1:0] plan_connection_hot;
  logic [CONNECTIONS-1:0] setting_select;
  logic use_issue_setting;
  logic use_r2t_setting;
  logic use_plan_setting;

  assign use_issue_setting = issue_valid;
  assign use_r2t_setting = !issue_valid && r2t_valid;
  assign use_plan_setting = !issue_valid && !r2t_valid;

  always_comb begin
    for (int c = 0; c < CONNECTIONS; c++) begin
      issue_connection_hot[c] = issue_connection == 6'(c);
      r2t_connection_hot[c] = r2t_check.connection == 6'(c);
      plan_connection_hot[c] = plan_connection == 6'(c);
    end
    setting_select = ({CONNECTIONS{use_issue_setting}} & issue_connection_hot)
                   | ({CONNECTIONS{use_r2t_setting}} & r2t_connection_hot)
                   | ({CONNECTIONS{use_plan_setting}} & plan_connection_hot);
    start_setting = '0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      start_setting = start_setting | (setting_select[c] ? setting[c] : '0);
    end
  end
  assign window_query_valid = r2t_valid;
  assign window_query_connection = r2t_check.connection;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= any_start;
    end
  end

  // The second-cycle fields load in every cycle from the requests' priority alone, without the port and abort
  // terms of the start, and count only with s2_valid. The connection is used by the plan and issue operations.
  always_ff @(posedge clock) begin
    if (reset) begin
      s2_kind <= OP_RELEASE;
      s2_slot <= '0;
      s2_lookup_slot <= '0;
      s2_connection <= '0;
      s2_capsule <= 1'b0;
      s2_drop <= 1'b0;
    end else begin
      s2_drop <= plan_drop;
      s2_slot <= start_slot;
      s2_lookup_slot <= {4{start_slot}};
      s2_capsule <= issue_can && issue_capsule;
      s2_connection <= issue_can ? issue_connection : plan_connection;
      s2_kind <= operation_t'(({3{choice[1]}} & 3'(OP_R2T))
                            | ({3{choice[2]}} & 3'(OP_FILL))
                            | ({3{choice[3]}} & 3'(OP_WALK))
                            | ({3{choice[4]}} & 3'(OP_PLAN))
                            | ({3{choice[5]}} & 3'(OP_SETUP))
                            | ({3{choice[6]}} & 3'(OP_RELEASE)));
    end
  end

  logic r2t_clock;
  logic setting_clock;
  logic issue_clock;
  logic fill_clock;
  logic setup_clock;
  logic stage3_clock;

  ntw_clock_gate u_r2t_gate (
    .clock(clock),
    .enable(r2t_start),
    .test_enable(scan_enable),
    .gated_clock(r2t_clock)
  );

  ntw_clock_gate u_operation_gate (
    .clock(clock),
    .enable(issue_start || r2t_start || plan_start),
    .test_enable(scan_enable),
    .gated_clock(setting_clock)
  );

  ntw_clock_gate u_issue_gate (
    .clock(clock),
    .enable(issue_start),
    .test_enable(scan_enable),
    .gated_clock(issue_clock)
  );

  ntw_clock_gate u_fill_gate (
    .clock(clock),
    .enable(fill_start),
    .test_enable(scan_enable),
    .gated_clock(fill_clock)
  );

  ntw_clock_gate u_setup_gate (
    .clock(clock),
    .enable(setup_start),
    .test_enable(scan_enable),
    .gated_clock(setup_clock)
  );

  ntw_clock_gate u_stage3_gate (
    .clock(clock),
    .enable(s2_valid),
    .test_enable(scan_enable),
    .gated_clock(stage3_clock)
  );

  always_ff @(posedge r2t_clock) begin
    r2t_hold <= r2t_check;
    r2t_window <= window_query;
    r2t_window_stale <= window_query_stale;
  end

  always_ff @(posedge setting_clock) begin
    operation_setting <= start_setting;
  end

  always_ff @(posedge issue_clock) begin
    issue_length_hold <= issue_length;
  end

  // descriptors as the walker packs them: identifier in [127:120], length in [87:64], address in [63:0]
  always_ff @(posedge fill_clock) begin
    fill_count <= fill_request.count;
    fill_error <= fill_request.error;
    fill_type[0] <= fill_request.descriptor[0][127:124];
    fill_length[0] <= fill_request.descriptor[0][87:64];
    fill_address[0] <= fill_request.descriptor[0][63:0];
    fill_type[1] <= fill_request.descriptor[1][127:124];
    fill_length[1] <= fill_request.descriptor[1][87:64];
    fill_address[1] <= fill_request.descriptor[1][63:0];
  end

  // setup record in the stored form, except that the second block holds its length until the next cycle
  always_ff @(posedge setup_clock) begin
    setup_hold <= '0;
    setup_hold.state <= setup_request.record.state;
    setup_hold.release_request <= 1'b0;
    setup_hold.capsule_pending <= 1'b1;
    setup_hold.queued <= 1'b1;
    setup_hold.connection <= setup_request.record.connection;
    setup_hold.command_id_high <= setup_request.record.command_id_high;
    setup_hold.data_length <= setup_request.record.data_length;
    setup_hold.in_capsule <= setup_request.record.in_capsule;
    setup_hold.sqe_or_transfer <= setup_request.record.sqe_or_transfer;
    setup_hold.current_offset <= '0;
    setup_hold.block[0].valid <= setup_request.record.block[0].valid;
    setup_hold.block[0].address <= setup_request.record.block[0].address;
    setup_hold.block[0].end_offset <= setup_request.record.block[0].length;
    setup_hold.block[1].valid <= setup_request.record.block[1].valid;
    setup_hold.block[1].address <= setup_request.record.block[1].address;
    setup_hold.block[1].end_offset <= setup_request.record.block[1].length;
    setup_hold.list <= setup_request.record.list;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // second cycle: register the record with the differences the decision needs

  // A 24-bit difference right after the memory read is registered in halves: the low 12 bits with their borrow,
  // and the high half both without and with that borrow. The third cycle picks the high half, so the carry
  // chain behind the 229 ps read is 12 bits long.
  typedef struct packed {
    logic [12:0] high;
    logic [12:0] high_less;
    logic        borrow;
    logic [11:0] low;
  } split_difference_t;

  function automatic split_difference_t split_subtract(input logic [LENGTH_WIDTH-1:0] minuend,
                                                       input logic [LENGTH_WIDTH-1:0] subtrahend);
    split_difference_t result;
    logic [12:0] low;
    low = {1'b0, minuend[11:0]} - {1'b0, subtrahend[11:0]};
    result.low = low[11:0];
    result.borrow = low[12];
    result.high = {1'b0, minuend[23:12]} - {1'b0, subtrahend[23:12]};
    result.high_less = {1'b0, minuend[23:12]} - {1'b0, subtrahend[23:12]} - 13'd1;
    return result;
  endfunction

  function automatic logic [LENGTH_WIDTH:0] split_join(input split_difference_t difference);
    return {difference.borrow ? difference.high_less : difference.high, difference.low};
  endfunction

  // A length against a split difference, as an unsigned 25-bit compare (bit 0: at least, bit 1: at most). The
  // upper half is compared with both choices side by side and the borrow picks the result, so no compare waits
  // for the join.
  function automatic logic [1:0] split_order(input logic [LENGTH_WIDTH-1:0] value,
                                             input split_difference_t difference);
    logic [12:0] upper;
    logic above_high;
    logic same_high;
    logic above_less;
    logic same_less;
    logic lower_least;
    logic lower_most;
    logic [1:0] result;
    upper = {1'b0, value[LENGTH_WIDTH-1:12]};
    above_high = upper > difference.high;
    same_high = upper == difference.high;
    above_less = upper > difference.high_less;
    same_less = upper == difference.high_less;
    lower_least = value[11:0] >= difference.low;
    lower_most = value[11:0] <= difference.low;
    if (difference.borrow) begin
      result[0] = above_less || (same_less && lower_least);
      result[1] = !above_less && (!same_less || lower_most);
    end else begin
      result[0] = above_high || (same_high && lower_least);
      result[1] = !above_high && (!same_high || lower_most);
    end
    return result;
  endfunction

  // Carries into the four upper bytes of address[63:24] + 1 (step 1) or + 2 (step 2), from the second cycle, so
  // that the third cycle's increments are a byte wide.
  function automatic logic [4:1] byte_carries(input logic [39:0] high, input int step);
    logic [4:1] result;
    logic ones;
    ones = 1'b1;
    for (int b = 0; b < 32; b++) begin
      if (b >= step - 1) begin
        ones = ones && high[b];
      end
      if (b % 8 == 7) begin
        result[b / 8 + 1] = ones;
      end
    end
    return result;
  endfunction

  // The same for the list pointer plus a fill's count of 1 or 2: carries into its seven upper bytes for each count.
  function automatic logic [7:1] list_carries(input logic [59:0] address, input int step);
    logic [7:1] result;
    logic ones;
    ones = 1'b1;
    for (int b = 0; b < 56; b++) begin
      if (b >= step - 1) begin
        ones = ones && address[b];
      end
      if (b % 8 == 7) begin
        result[b / 8 + 1] = ones;
      end
    end
    return result;
  endfunction

  function automatic logic [39:0] byte_increment(input logic [39:0] high, input logic [4:1] carries,
                                                 input logic [7:0] step);
    logic [39:0] result;
    result[7:0] = high[7:0] + step;
    for (int g = 1; g < 5; g++) begin
      result[8*g +: 8] = carries[g] ? high[8*g +: 8] + 8'd1 : high[8*g +: 8];
    end
    return result;
  endfunction

  slot_entry_t record2;
  transfer_t transfer2;
  slot_entry_t setup_record;
  logic [LENGTH_WIDTH:0] setup_second_end;

  // the second block's end is the sum of both lengths
  always_comb begin
    setup_second_end = {1'b0, setup_hold.block[0].end_offset} + {1'b0, setup_hold.block[1].end_offset};
    setup_record = setup_hold;
    setup_record.block[1].end_offset = setup_second_end[LENGTH_WIDTH] ? LENGTH_MAX
                                                                        : setup_second_end[LENGTH_WIDTH-1:0];
  end
  logic [LENGTH_WIDTH-1:0] offset2;
  logic [7:0] capsule_offset2;
  logic [7:0] h2c_offset2;
  logic [7:0] h2c_overhead2;

  // PDO of both PDU kinds, and the H2CData overhead (PDO plus data digest), from the connection's CPDA
  assign capsule_offset2 = data_offset(operation_setting.header_digest ? 8'd76 : 8'd72, operation_setting.cpda);
  assign h2c_offset2 = data_offset(operation_setting.header_digest ? 8'd28 : 8'd24, operation_setting.cpda);
  assign h2c_overhead2 = h2c_offset2 + (operation_setting.data_digest ? 8'd4 : 8'd0);

  assign record2 = memory_read_data;
  assign transfer2 = record2.sqe_or_transfer;

  // The offset the operation works from: the R2T's, the transfer's next byte, or 0 for a capsule's data. The
  // choice comes from flops, so the memory data only passes one AND-OR before the subtractions.
  logic use_r2t_offset;
  logic use_next_offset;

  assign use_r2t_offset = s2_kind == OP_R2T;
  assign use_next_offset = s2_kind != OP_R2T && !s2_capsule;

  assign offset2 = ({LENGTH_WIDTH{use_r2t_offset}} & r2t_hold.offset)
                 | ({LENGTH_WIDTH{use_next_offset}} & transfer2.next_offset);

  slot_entry_t record_in2;

  assign record_in2 = (s2_kind == OP_SETUP) ? setup_record : record2;

  slot_entry_t s3_record;
  logic [LENGTH_WIDTH:0] s3_to_end0;
  logic [LENGTH_WIDTH:0] s3_to_end1;
  logic [LENGTH_WIDTH:0] s3_to_skip;
  split_difference_t s3_split_end0;
  // copies of the first block's distance and of the issued length for the issue's block compares, because the
  // originals drive the plan, the write-back and the next plan as well
  split_difference_t s3_order_end0;
  split_difference_t s3_order_end1;
  logic [LENGTH_WIDTH+1:0] s3_first_sum;
  logic [LENGTH_WIDTH+1:0] s3_first_carry;
  logic [LENGTH_WIDTH+1:0] s3_both_sum;
  logic [LENGTH_WIDTH+1:0] s3_both_carry;
  logic [LENGTH_WIDTH-1:0] s3_order_length;
  split_difference_t s3_split_end1;
  split_difference_t s3_split_skip;
  logic [LENGTH_WIDTH-1:0] s3_transfer_left;
  logic [LENGTH_WIDTH-1:0] s3_offset;
  logic [LENGTH_WIDTH-1:0] s3_max_h2c;
  logic [7:0] s3_overhead;
  logic [LENGTH_WIDTH-1:0] s3_length;
  logic [LENGTH_WIDTH:0] s3_max_plus;
  logic [LENGTH_WIDTH:0] s3_r2t_plus;
  logic [LENGTH_WIDTH+1:0] s3_window_less;
  logic [WINDOW_WIDTH-1:0] s3_window;
  logic s3_window_stale;
  r2t_check_t s3_r2t;
  logic [LENGTH_WIDTH:0] s3_r2t_end;
  logic s3_fill_open;
  logic s3_fill_list_left;
  operation_setting_t s3_setting;
  logic [LENGTH_WIDTH-1:0] s3_granted_length;
  logic s3_capsule;
  logic s3_drop;
  logic [4:1] s3_carry0_one;
  logic [4:1] s3_carry0_two;
  logic [4:1] s3_carry1_one;
  logic [7:1] s3_list_carry_one;
  logic [7:1] s3_list_carry_two;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge stage3_clock) begin
    logic [LENGTH_WIDTH+1:0] first_x;
    logic [LENGTH_WIDTH+1:0] first_y;
    logic [LENGTH_WIDTH+1:0] first_z;
    logic [LENGTH_WIDTH+1:0] both_x;
    logic [LENGTH_WIDTH+1:0] both_y;
    logic [LENGTH_WIDTH+1:0] both_z;
    logic [LENGTH_WIDTH+1:0] both_sum;
    logic [LENGTH_WIDTH+1:0] both_carry;

    s3_kind <= s2_kind;
    s3_slot <= s2_slot;
    s3_connection <= s2_connection;
    s3_busy <= s2_lookup_slot[0][7] ? slot_busy[{1'b1, s2_lookup_slot[1][6:0]}]
                                    : slot_busy[{1'b0, s2_lookup_slot[0][6:0]}];
    s3_pending <= s2_lookup_slot[2][7] ? descriptor_pending[{1'b1, s2_lookup_slot[3][6:0]}]
                                       : descriptor_pending[{1'b0, s2_lookup_slot[2][6:0]}];
    s3_record <= record_in2;
    s3_offset <= offset2;
    s3_carry0_one <= byte_carries(record_in2.block[0].address[63:24], 1);
    s3_carry0_two <= byte_carries(record_in2.block[0].address[63:24], 2);
    s3_carry1_one <= byte_carries(record_in2.block[1].address[63:24], 1);
    s3_list_carry_one <= list_carries(record_in2.list.address, 1);
    s3_list_carry_two <= list_carries(record_in2.list.address, 2);

    // distances from the offset to the ends of the blocks and of the transfer
    s3_split_end0 <= split_subtract(record2.block[0].end_offset, offset2);
    s3_order_end0 <= split_subtract(record2.block[0].end_offset, offset2);
    s3_order_end1 <= split_subtract(record2.block[1].end_offset, offset2);
    s3_split_end1 <= split_subtract(record2.block[1].end_offset, offset2);
    s3_split_skip <= split_subtract(offset2, record2.current_offset);
    if (s2_kind == OP_R2T) begin
      s3_transfer_left <= r2t_hold.length;
    end else if (s2_capsule) begin
      s3_transfer_left <= record2.data_length;
    end else begin
      s3_transfer_left <= transfer2.bytes_left;
    end
    s3_capsule <= s2_capsule;
    s3_drop <= s2_drop;
    fill_sum <= {1'b0, fill_length[0]} + {1'b0, fill_length[1]};

    // a fill's block ends less DATA_LENGTH, in carry-save form; the subtraction adds the inverse and a carry in
    first_x = {2'b0, record_in2.block[0].valid ? record_in2.block[0].end_offset : record_in2.current_offset};
    first_y = {2'b0, fill_length[0]};
    first_z = ~{2'b0, record_in2.data_length};
    s3_first_sum <= first_x ^ first_y ^ first_z;
    s3_first_carry <= {(first_x[LENGTH_WIDTH:0] & first_y[LENGTH_WIDTH:0])
                       | (first_x[LENGTH_WIDTH:0] & first_z[LENGTH_WIDTH:0])
                       | (first_y[LENGTH_WIDTH:0] & first_z[LENGTH_WIDTH:0]), 1'b1};
    both_x = {2'b0, record_in2.current_offset};
    both_y = {2'b0, fill_length[0]};
    both_z = {2'b0, fill_length[1]};
    both_sum = both_x ^ both_y ^ both_z;
    both_carry = {(both_x[LENGTH_WIDTH:0] & both_y[LENGTH_WIDTH:0]) | (both_x[LENGTH_WIDTH:0] & both_z[LENGTH_WIDTH:0])
                  | (both_y[LENGTH_WIDTH:0] & both_z[LENGTH_WIDTH:0]), 1'b0};
    s3_both_sum <= both_sum ^ both_carry ^ first_z;
    s3_both_carry <= {(both_sum[LENGTH_WIDTH:0] & both_carry[LENGTH_WIDTH:0])
                      | (both_sum[LENGTH_WIDTH:0] & first_z[LENGTH_WIDTH:0])
                      | (both_carry[LENGTH_WIDTH:0] & first_z[LENGTH_WIDTH:0]), 1'b1};

    // whether a fill leaves a block empty and the list with entries, for the fetch request
    s3_fill_open <= record2.block[0].valid ? !record2.block[1].valid && !fill_first_data
                                           : !(fill_first_data && fill_second_data);
    s3_fill_list_left <= fill_pointer ? fill_list.count != '0 : record2.list.count != 9'(fill_count);

    // plan inputs; the R2T path also precomputes the terms of its window check
    s3_r2t <= r2t_hold;
    s3_r2t_end <= {1'b0, r2t_hold.offset} + {1'b0, r2t_hold.length};
    s3_window <= r2t_window;
    s3_window_stale <= r2t_window_stale;
    s3_granted_length <= issue_length_hold;
    s3_max_h2c <= max_h2c_bytes(operation_setting.max_h2c_words);
    s3_overhead <= h2c_overhead2;
    s3_setting.max_h2c_data <= max_h2c_bytes(operation_setting.max_h2c_words);
    s3_setting.header_digest <= operation_setting.header_digest;
    s3_setting.data_digest <= operation_setting.data_digest;
    s3_setting.h2c_overhead <= h2c_overhead2;
    s3_setting.h2c_offset <= h2c_offset2;
    s3_setting.capsule_offset <= capsule_offset2;
    s3_setting.capsule_overhead <= capsule_offset2 + (operation_setting.data_digest ? 8'd4 : 8'd0);
    s3_max_plus <= {1'b0, max_h2c_bytes(operation_setting.max_h2c_words)} + {17'd0, h2c_overhead2};
    s3_r2t_plus <= {1'b0, r2t_hold.length} + {17'd0, h2c_overhead2};
    s3_window_less <= {2'b0, r2t_window} - {18'd0, h2c_overhead2};
    if (s2_capsule) begin
      s3_length <= (record2.state == SLOT_CAPSULE && record2.in_capsule) ? record2.data_length : '0;
      s3_order_length <= (record2.state == SLOT_CAPSULE && record2.in_capsule) ? record2.data_length : '0;
    end else begin
      s3_length <= issue_length_hold - {16'd0, h2c_overhead2};
      s3_order_length <= issue_length_hold - {16'd0, h2c_overhead2};
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // third cycle: decide, write back and report

  assign s3_to_end0 = split_join(s3_split_end0);
  assign s3_to_end1 = split_join(s3_split_end1);
  assign s3_to_skip = split_join(s3_split_skip);

  slot_entry_t record;
  transfer_t transfer;

  // a slot that is not busy is FREE whatever the memory holds, which also covers the memories after an abort
  always_comb begin
    record = s3_record;
    if (!s3_busy && s3_kind != OP_SETUP) begin
      record.state = SLOT_FREE;
    end
  end

  assign transfer = record.sqe_or_transfer;

  // H2C plan from the distances: the smallest of MAXH2CDATA, the bytes left in the transfer and the bytes up to
  // the end of the known blocks, plus the overhead. The three candidates are compared and summed side by side.
  logic plan_drop0;
  logic plan_drop1;
  logic plan_found;
  logic [LENGTH_WIDTH-1:0] plan_known;
  logic [LENGTH_WIDTH-1:0] plan_length;
  logic plan_fits;

  always_comb begin
    logic known_reaches;
    logic max_below_transfer;
    logic max_below_known;
    logic transfer_below_known;
    logic window_covers_known;
    logic [LENGTH_WIDTH:0] transfer_total;
    logic [LENGTH_WIDTH:0] known_total;
    logic [1:0] max_below_end;
    logic [1:0] transfer_below_end;
    logic [1:0] window_covers_end;
    logic [1:0][LENGTH_WIDTH:0] end_total;

    plan_drop0 = record.block[0].valid && (s3_to_end0[LENGTH_WIDTH] || s3_to_end0 == '0);
    plan_drop1 = plan_drop0 && record.block[1].valid && (s3_to_end1[LENGTH_WIDTH] || s3_to_end1 == '0);
    known_reaches = record.block[0].valid && !s3_to_skip[LENGTH_WIDTH]
                 && (!plan_drop0 || (record.block[1].valid && !plan_drop1));
    plan_found = known_reaches;
    plan_known = record.block[1].valid ? s3_to_end1[LENGTH_WIDTH-1:0] : s3_to_end0[LENGTH_WIDTH-1:0];

    // both block ends side by side, and the second block's valid picks the results last
    max_below_transfer = s3_max_h2c <= s3_transfer_left;
    max_below_end[0] = s3_max_h2c <= s3_to_end0[LENGTH_WIDTH-1:0];
    max_below_end[1] = s3_max_h2c <= s3_to_end1[LENGTH_WIDTH-1:0];
    transfer_below_end[0] = s3_transfer_left <= s3_to_end0[LENGTH_WIDTH-1:0];
    transfer_below_end[1] = s3_transfer_left <= s3_to_end1[LENGTH_WIDTH-1:0];
    window_covers_end[0] = s3_window_less[LENGTH_WIDTH:0] >= {1'b0, s3_to_end0[LENGTH_WIDTH-1:0]};
    window_covers_end[1] = s3_window_less[LENGTH_WIDTH:0] >= {1'b0, s3_to_end1[LENGTH_WIDTH-1:0]};

    transfer_total = {1'b0, s3_transfer_left} + {17'd0, s3_overhead};
    end_total[0] = {1'b0, s3_to_end0[LENGTH_WIDTH-1:0]} + {17'd0, s3_overhead};
    end_total[1] = {1'b0, s3_to_end1[LENGTH_WIDTH-1:0]} + {17'd0, s3_overhead};

    max_below_known = record.block[1].valid ? max_below_end[1] : max_below_end[0];
    transfer_below_known = record.block[1].valid ? transfer_below_end[1] : transfer_below_end[0];
    window_covers_known = record.block[1].valid ? window_covers_end[1] : window_covers_end[0];
    known_total = record.block[1].valid ? end_total[1] : end_total[0];

    if (max_below_transfer && max_below_known) begin
      plan_length = s3_max_plus[LENGTH_WIDTH-1:0];
    end else if (!max_below_transfer && transfer_below_known) begin
      plan_length = transfer_total[LENGTH_WIDTH-1:0];
    end else begin
      plan_length = known_total[LENGTH_WIDTH-1:0];
    end

    // window >= min(a, b, c) as three compares: the window less the overhead against the known distance
    plan_fits = !s3_window_stale
             && ({1'b0, s3_window} >= s3_max_plus
                 || {1'b0, s3_window} >= s3_r2t_plus
                 || (!s3_window_less[LENGTH_WIDTH + 1] && window_covers_known));
  end

  // The first read's address, block address plus the distance from the block's start, added in 12-bit halves.
  // The upper half is summed for both halves of the split distance and both carries side by side, and the
  // borrow and the carry pick the result.
  logic [LENGTH_WIDTH:0] issue_low_sum;

  always_comb begin
    logic [12:0] lower;
    logic [3:0][12:0] upper;
    logic [12:0] address_high;
    address_high = {1'b0, s3_record.block[0].address[23:12]};
    lower = {1'b0, s3_record.block[0].address[11:0]} + {1'b0, s3_split_skip.low};
    upper[0] = address_high + s3_split_skip.high;
    upper[1] = address_high + s3_split_skip.high + 13'd1;
    upper[2] = address_high + s3_split_skip.high_less;
    upper[3] = address_high + s3_split_skip.high_less + 13'd1;
    issue_low_sum = {upper[{s3_split_skip.borrow, lower[12]}], lower[11:0]};
  end

  logic [1:0] issue_order0;
  logic [1:0] issue_order1;

  assign issue_order0 = split_order(s3_order_length, s3_order_end0);
  assign issue_order1 = split_order(s3_order_length, s3_order_end1);

  // issue: the PDU's data range in the current block and, when it runs on, in the next
  logic [LENGTH_WIDTH-1:0] issue_data;
  logic issue_within0;
  logic issue_uses0;
  logic issue_uses1;
  logic [LENGTH_WIDTH-1:0] issue_part0;
  logic [LENGTH_WIDTH-1:0] issue_part1;
  logic [63:0] issue_address0;
  logic [39:0] issue_high_after0;
  logic [39:0] tail_high_after;
  logic [4:0] issue_skew0;
  logic [10:0] issue_first_bytes;
  logic issue_done;
  logic [LENGTH_WIDTH-1:0] issue_next_offset;
  logic capsule_job;
  logic capsule_data;

  always_comb begin
    logic data_small;
    logic part_small;
    logic [LENGTH_WIDTH:0] data_minus_end0;
    logic [10:0] to_boundary;
    logic [LENGTH_WIDTH:0] low_sum;
    logic [39:0] high_next;

    issue_data = s3_length;
    capsule_job = s3_kind == OP_ISSUE ? s3_capsule : record.capsule_pending;
    capsule_data = capsule_job && record.state == SLOT_CAPSULE && record.in_capsule;
    issue_within0 = issue_order0[1];
    issue_uses0 = issue_order0[0];
    issue_uses1 = record.block[1].valid && issue_order1[0];
    data_minus_end0 = {1'b0, issue_data} - s3_to_end0;
    issue_part0 = issue_within0 ? issue_data : s3_to_end0[LENGTH_WIDTH-1:0];
    issue_part1 = issue_within0 ? '0 : data_minus_end0[LENGTH_WIDTH-1:0];
    low_sum = issue_low_sum;
    high_next = byte_increment(record.block[0].address[63:24], s3_carry0_one, 8'd1);
    issue_address0 = {low_sum[24] ? high_next : record.block[0].address[63:24], low_sum[23:0]};

    // address[63:24] + 1 of the first read and of the next block, so the sequencer's later reads need no adder
    // on the high bits
    issue_high_after0 = low_sum[24] ? byte_increment(record.block[0].address[63:24], s3_carry0_two, 8'd2)
                                    : high_next;
    tail_high_after = byte_increment(record.block[1].address[63:24], s3_carry1_one, 8'd1);
    issue_skew0 = record.block[0].address[4:0] + s3_to_skip[4:0];
    to_boundary = 11'd1024 - {6'd0, issue_skew0};
    data_small = issue_data <= READ_LIMIT;
    part_small = s3_to_end0[LENGTH_WIDTH-1:0] <= READ_LIMIT;
    if (issue_within0) begin
      issue_first_bytes = data_small ? issue_data[10:0] : to_boundary;
    end else begin
      issue_first_bytes = part_small ? s3_to_end0[10:0] : to_boundary;
    end
    issue_done = issue_data == s3_transfer_left;
    issue_next_offset = s3_offset + issue_data;
  end

  // fill: the descriptors in list order
  always_comb begin
    logic [1:0] data_kind;
    logic [1:0] pointer_kind;
    logic [1:0] bad_kind;
    logic [1:0] present;
    logic pointer_bad;
    logic [3:0] pointer_type;
    logic [LENGTH_WIDTH-1:0] pointer_length;
    logic [63:0] pointer_address;

    present[0] = 1'b1;
    present[1] = fill_count == 2'd2;
    for (int d = 0; d < 2; d++) begin
      data_kind[d] = fill_type[d] == SGL_DATA_BLOCK;
      pointer_kind[d] = fill_type[d] == SGL_SEGMENT || fill_type[d] == SGL_LAST_SEGMENT;
      bad_kind[d] = present[d] && (!(data_kind[d] || pointer_kind[d]) || (data_kind[d] && fill_length[d] == '0));
    end

    // a pointer must end the list, may not sit in a Last Segment's list, and must describe a proper list
    fill_pointer = present[1] ? pointer_kind[1] : pointer_kind[0];
    pointer_type = present[1] ? fill_type[1] : fill_type[0];
    pointer_length = present[1] ? fill_length[1] : fill_length[0];
    pointer_address = present[1] ? fill_address[1] : fill_address[0];
    pointer_bad = fill_pointer
               && ({7'd0, fill_count} != record.list.count
                   || record.list.last
                   || pointer_length == '0
                   || pointer_length[3:0] != 4'd0
                   || pointer_length > LENGTH_WIDTH'(4096)
                   || pointer_address[3:0] != 4'd0);
    fill_bad = (present[1] && pointer_kind[0]) || bad_kind[0] || bad_kind[1] || pointer_bad;

    fill_first_data = data_kind[0];
    fill_second_data = present[1] && data_kind[1];

    fill_list.address = pointer_address[63:4];
    fill_list.count = pointer_length[12:4];
    fill_list.last = pointer_type == SGL_LAST_SEGMENT;
  end

  // block ends that a fill creates, from the first empty block on
  logic [LENGTH_WIDTH-1:0] fill_base;
  logic [LENGTH_WIDTH:0] fill_end_first;
  logic [LENGTH_WIDTH:0] fill_end_both;

  assign fill_base = s3_record.block[0].valid ? s3_record.block[0].end_offset : s3_record.current_offset;
  assign fill_end_first = {1'b0, fill_base} + {1'b0, fill_length[0]};
  assign fill_end_both = {1'b0, s3_record.current_offset} + fill_sum;

  // Whether the new blocks reach DATA_LENGTH, as the sign of the block end less DATA_LENGTH. The second cycle
  // reduces each sum to a sum and a carry vector, and this cycle adds them in 13-bit halves for the sign alone.
  function automatic logic split_negative(input logic [LENGTH_WIDTH+1:0] sum, input logic [LENGTH_WIDTH+1:0] carry);
    logic [13:0] lower;
    logic [12:0] upper;
    logic [12:0] upper_carry;
    lower = {1'b0, sum[12:0]} + {1'b0, carry[12:0]};
    upper = sum[LENGTH_WIDTH+1:13] + carry[LENGTH_WIDTH+1:13];
    upper_carry = sum[LENGTH_WIDTH+1:13] + carry[LENGTH_WIDTH+1:13] + 13'd1;
    return lower[13] ? upper_carry[12] : upper[12];
  endfunction

  logic fill_first_covers;
  logic fill_both_covers;

  assign fill_first_covers = !split_negative(s3_first_sum, s3_first_carry);
  assign fill_both_covers = s3_record.block[0].valid ? s3_record.data_length == '0
                                                      : !split_negative(s3_both_sum, s3_both_carry);

  // the list pointer after a fill's descriptors, by bytes from the registered carries
  logic [59:0] list_advanced;

  always_comb begin
    logic [7:1] carries;
    logic [59:0] pointer;
    pointer = s3_record.list.address;
    carries = (fill_count == 2'd2) ? s3_list_carry_two : (fill_count == 2'd1) ? s3_list_carry_one : '0;
    list_advanced[7:0] = pointer[7:0] + 8'(fill_count);
    for (int g = 1; g < 7; g++) begin
      list_advanced[8*g +: 8] = carries[g] ? pointer[8*g +: 8] + 8'd1 : pointer[8*g +: 8];
    end
    list_advanced[59:56] = carries[7] ? pointer[59:56] + 4'd1 : pointer[59:56];
  end

  // outcome of the operation in its third cycle
  slot_entry_t updated;
  logic retire;
  logic keep_released;
  logic report_head;
  head_event_t head_next;
  logic report_push;
  job_push_t push_next;
  logic report_walk;
  walk_response_t walk_next;
  logic report_r2t;
  logic r2t_accept;
  logic report_release;
  logic report_sgl_error;
  logic report_granted;
  logic issue_keep;
  logic want_fetch;

  function automatic logic [LENGTH_WIDTH-1:0] clamp(input logic [LENGTH_WIDTH:0] value);
    return value[LENGTH_WIDTH] ? LENGTH_MAX : value[LENGTH_WIDTH-1:0];
  endfunction

  // Known data reaches DATA_LENGTH, after any drop too, because a drop keeps the known end. Only the walk
  // response and the fetch request, both registered, depend on it. Each end is compared on its own, and the block
  // valids then select one bit instead of 24.
  logic covered;
  logic second_covers;
  logic first_covers;
  logic offset_covers;

  assign second_covers = record.block[1].end_offset >= record.data_length;
  assign first_covers = record.block[0].end_offset >= record.data_length;
  assign offset_covers = record.current_offset >= record.data_length;
  assign covered = record.block[1].valid ? second_covers
                 : record.block[0].valid ? first_covers
                 : offset_covers;

  // blocks wholly before the offset leave, and the next block becomes the current one
  function automatic slot_entry_t drop_blocks(input slot_entry_t entry, input logic drop0, input logic drop1);
    slot_entry_t result;
    result = entry;
    if (drop0 && !drop1 && entry.block[1].valid) begin
      result.current_offset = entry.block[0].end_offset;
      result.block[0] = entry.block[1];
      result.block[1] = '0;
    end else if (drop0) begin
      result.current_offset = entry.block[1].valid ? entry.block[1].end_offset : entry.block[0].end_offset;
      result.block[0] = '0;
      result.block[1] = '0;
    end
    return result;
  endfunction

  always_comb begin
    logic list_done;
    logic [LENGTH_WIDTH-1:0] new_end_a;
    logic [LENGTH_WIDTH-1:0] new_end_b;
    logic fill_covers;
    transfer_t new_transfer;

    updated = record;
    retire = 1'b0;
    report_head = 1'b0;
    head_next = '0;
    head_next.connection = record.connection;
    head_next.slot = s3_slot;
    report_push = 1'b0;
    push_next = '0;
    push_next.connection = record.connection;
    push_next.slot = s3_slot;
    report_walk = 1'b0;
    walk_next = '0;
    walk_next.slot = s3_slot;
    report_r2t = 1'b0;
    r2t_accept = 1'b0;
    report_release = 1'b0;
    report_sgl_error = 1'b0;
    report_granted = 1'b0;
    issue_keep = 1'b0;
    pending_set = 1'b0;
    pending_clear = 1'b0;
    new_transfer = transfer;
    list_done = record.list.count == '0;
    new_end_a = '0;
    new_end_b = '0;
    fill_covers = 1'b0;

    case (s3_kind)
      OP_SETUP: begin
        report_push = 1'b1;
      end

      OP_WALK: begin
        report_walk = 1'b1;
        walk_next.address = {record.list.address, 4'd0};
        if ((record.state == SLOT_CAPSULE || record.state == SLOT_WAIT || record.state == SLOT_ACTIVE)
            && !record.release_request && !list_done && !covered) begin
          if (!record.block[0].valid && record.list.count != 9'd1) begin
            walk_next.count = 2'd2;
          end else if (!record.block[0].valid || !record.block[1].valid) begin
            walk_next.count = 2'd1;
          end
        end
        pending_set = walk_next.count != 2'd0;
      end

      OP_FILL: begin
        pending_clear = 1'b1;
        if (record.state == SLOT_CAPSULE || record.state == SLOT_WAIT || record.state == SLOT_ACTIVE) begin
          if (fill_error || fill_bad) begin
            updated.state = SLOT_FAILED;
            report_sgl_error = !fill_error;
          end else begin
            // data blocks go into the empty blocks in order
            if (!record.block[0].valid) begin
              new_end_a = clamp(fill_end_first);
              new_end_b = clamp(fill_end_both);
              if (fill_first_data) begin
                updated.block[0].valid = 1'b1;
                updated.block[0].address = fill_address[0];
                updated.block[0].end_offset = new_end_a;
              end
              if (fill_second_data) begin
                updated.block[1].valid = 1'b1;
                updated.block[1].address = fill_address[1];
                updated.block[1].end_offset = new_end_b;
              end
            end else if (fill_first_data) begin
              new_end_a = clamp(fill_end_first);
              updated.block[1].valid = 1'b1;
              updated.block[1].address = fill_address[0];
              updated.block[1].end_offset = new_end_a;
            end
            if (fill_pointer) begin
              updated.list = fill_list;
            end else begin
              updated.list.address = list_advanced;
              updated.list.count = record.list.count - 9'(fill_count);
            end

            // data blocks that end before DATA_LENGTH; without a pointer the fill has a data block
            fill_covers = fill_second_data ? fill_both_covers : fill_first_covers;
            if (!fill_pointer && updated.list.count == '0 && !fill_covers) begin
              updated.state = SLOT_FAILED;
              report_sgl_error = 1'b1;
            end
          end

          // a fill that adds blocks to a waiting head job has the scheduler plan it again
          if (record.state == SLOT_ACTIVE) begin
            report_head = 1'b1;
            head_next.action = HEAD_REPLAN;
          end
        end
        if (record.state != SLOT_FREE && record.release_request && !record.queued) begin
          retire = 1'b1;
        end
      end

      OP_RELEASE: begin
        report_release = 1'b1;
        case (record.state)
          SLOT_WAIT, SLOT_FAILED: begin
            if (record.queued || s3_pending) begin
              updated.release_request = 1'b1;
            end else begin
              retire = 1'b1;
            end
          end
          SLOT_ACTIVE: begin
            updated.release_request = 1'b1;
            report_head = 1'b1;
            head_next.action = HEAD_CLEAR;
          end
          SLOT_CAPSULE: begin
            updated.release_request = 1'b1;
          end
          default: begin
          end
        endcase
      end

      OP_R2T: begin
        report_r2t = 1'b1;
        r2t_accept = record.state == SLOT_WAIT
                  && !record.release_request
                  && record.connection == s3_r2t.connection
                  && record.command_id_high == s3_r2t.command_id[15:8]
                  && !s3_r2t.range_bad
                  && s3_r2t_end <= {1'b0, record.data_length}
                  && !s3_to_skip[LENGTH_WIDTH];
        if (r2t_accept) begin
          updated = drop_blocks(record, plan_drop0, plan_drop1);
          updated.state = SLOT_ACTIVE;
          updated.queued = 1'b1;
          new_transfer.tag = s3_r2t.tag;
          new_transfer.next_offset = s3_r2t.offset;
          new_transfer.bytes_left = s3_r2t.length;
          updated.sqe_or_transfer = new_transfer;
          updated.transfer_to_end = s3_r2t_end == {1'b0, record.data_length};
          report_push = 1'b1;
          push_next.plan_valid = 1'b1;
          push_next.plan_ready = plan_found;
          push_next.plan_fits = plan_fits;
          push_next.plan_length = plan_length;
        end
      end

      OP_PLAN: begin
        report_head = 1'b1;
        head_next.connection = s3_connection;
        if (s3_drop) begin
          // a job of a disabled connection leaves its list without a PDU, and its command fails
          head_next.action = HEAD_POP;
          updated.queued = 1'b0;
          updated.capsule_pending = 1'b0;
          if (record.release_request) begin
            retire = 1'b1;
          end else if (record.state == SLOT_CAPSULE || record.state == SLOT_ACTIVE) begin
            updated.state = SLOT_FAILED;
          end
        end else if (record.capsule_pending && (record.state == SLOT_CAPSULE || record.state == SLOT_FAILED)) begin
          head_next.action = HEAD_READY;
          head_next.capsule = 1'b1;
          if (capsule_data) begin
            head_next.plan_length = record.data_length + {16'd0, s3_setting.capsule_overhead};
          end else begin
            head_next.plan_length = s3_setting.header_digest ? LENGTH_WIDTH'(76) : LENGTH_WIDTH'(72);
          end
        end else if (record.state == SLOT_ACTIVE && !record.release_request) begin
          updated = drop_blocks(record, plan_drop0, plan_drop1);
          if (plan_found) begin
            head_next.action = HEAD_READY;
          end else begin
            head_next.action = HEAD_WAIT;
          end
          head_next.plan_length = plan_length;
        end else begin
          // a FAILED H2C job or a released one leaves its list without a PDU
          head_next.action = HEAD_POP;
          updated.queued = 1'b0;
          if (record.state == SLOT_ACTIVE || record.release_request) begin
            retire = 1'b1;
          end
        end
      end

      OP_ISSUE: begin
        report_granted = 1'b1;
        report_head = 1'b1;
        head_next.connection = s3_connection;
        if (capsule_job) begin
          head_next.action = HEAD_POP;
          updated.capsule_pending = 1'b0;
          updated.queued = 1'b0;
          if (record.state == SLOT_CAPSULE) begin
            if (capsule_data || record.data_length == '0 || record.release_request) begin
              retire = 1'b1;
            end else begin
              updated.state = SLOT_WAIT;
            end
          end else if (record.release_request) begin
            retire = 1'b1;
          end
        end else begin
          updated = drop_blocks(record, issue_uses0, issue_uses1);
          new_transfer.next_offset = issue_next_offset;
          new_transfer.bytes_left = s3_transfer_left - issue_data;
          updated.sqe_or_transfer = new_transfer;
          if (issue_done || record.release_request) begin
            head_next.action = HEAD_POP;
            updated.queued = 1'b0;
            if ((issue_done && record.transfer_to_end) || record.release_request) begin
              retire = 1'b1;
            end else begin
              updated.state = SLOT_WAIT;
            end
          end else begin
            report_head = 1'b0;
            issue_keep = 1'b1;
          end
        end
      end

      default: begin
      end
    endcase

    // a slot with a descriptor read in flight is freed when the read returns
    keep_released = retire && s3_pending && s3_kind != OP_FILL;
    if (keep_released) begin
      updated.release_request = 1'b1;
      updated.queued = 1'b0;
      if (updated.state == SLOT_ACTIVE || updated.state == SLOT_CAPSULE) begin
        updated.state = SLOT_WAIT;
      end
    end else if (retire) begin
      updated.state = SLOT_FREE;
    end

    // Connections decoded for the scheduler's lists. The push sends its valid in copies instead, because
    // report_push comes late from the R2T checks.
    push_next.connection_one_hot = connection_decode(push_next.connection);
    push_next.connection_below = connection_mask_below(push_next.connection);
    push_next.valid_copy = {8{s3_valid && report_push && !reset && !abort}};
    head_next.connection_one_hot = connection_select(s3_valid && report_head && !reset && !abort,
                                                     head_next.connection);
    head_next.slot_copy = {2{head_next.slot}};
  end

  // The walker reads on while a block is empty, the list has entries and the data does not reach DATA_LENGTH.
  // After a fill the request comes from its descriptors alone, ahead of the fill's checks and block ends, so a fill
  // that fails the slot or reaches DATA_LENGTH may ask for a walk, and the walk operation then answers with nothing.
  // The other operations only leave the list alone, drop blocks or retire the slot, so their request follows the
  // record as read and the drop of the current block, apart from the fill's path to the updated record.
  logic record_live;
  logic fetch_drop;

  assign record_live = (record.state == SLOT_CAPSULE || record.state == SLOT_WAIT || record.state == SLOT_ACTIVE)
                    && !record.release_request;

  always_comb begin
    case (s3_kind)
      OP_R2T: fetch_drop = r2t_accept && plan_drop0;
      OP_PLAN: fetch_drop = record.state == SLOT_ACTIVE && plan_drop0;
      OP_ISSUE: fetch_drop = !capsule_job && issue_uses0;
      default: fetch_drop = 1'b0;
    endcase

    case (s3_kind)
      OP_FILL: begin
        want_fetch = s3_valid && record_live && s3_fill_open && s3_fill_list_left;
      end
      OP_SETUP, OP_R2T, OP_PLAN, OP_ISSUE: begin
        want_fetch = s3_valid
                  && record_live
                  && !retire
                  && !(s3_kind == OP_PLAN && s3_drop)
                  && (!record.block[0].valid || !record.block[1].valid || fetch_drop)
                  && record.list.count != '0
                  && !covered;
      end
      default: begin
        want_fetch = 1'b0;
      end
    endcase
  end

  assign write_back = s3_valid && s3_kind != OP_WALK && !abort;
  assign write_record = updated;

  // SLOT_BUSY clears a cycle after the write; the next operation on the slot looks it up a cycle later still. A
  // busy slot's record is never FREE, so the slot is written FREE exactly when it retires without a descriptor
  // read in flight, and the flag is taken from that term rather than from the written state.
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      busy_clear <= 1'b0;
      busy_clear_slot <= '0;
    end else begin
      busy_clear <= write_back && s3_busy && retire && !(s3_pending && s3_kind != OP_FILL);
      busy_clear_slot <= s3_slot;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // slot vectors

  logic [SLOTS-1:0] setup_one_hot;
  logic [SLOTS-1:0] clear_one_hot;
  logic [SLOTS-1:0] pending_one_hot;

  // A slot's descriptor-pending bit changes a cycle after the decision, off the decision's path to 256 flops. The
  // next operation on the slot reads the bit in its second cycle, which is never earlier than that.
  logic pending_update_set;
  logic pending_update_clear;
  logic [7:0] pending_slot;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      pending_update_set <= 1'b0;
      pending_update_clear <= 1'b0;
      pending_slot <= '0;
    end else begin
      pending_update_set <= s3_valid && pending_set;
      pending_update_clear <= s3_valid && pending_clear;
      pending_slot <= s3_slot;
    end
  end

  // the late setup start enters only the predecode of the high slot bits, so it drives 16 gates, not 256
  always_comb begin
    logic [15:0] setup_high;
    logic [15:0] setup_low;
    for (int i = 0; i < 16; i++) begin
      setup_high[i] = setup_start && setup_request.slot[7:4] == 4'(i);
      setup_low[i] = setup_request.slot[3:0] == 4'(i);
    end
    for (int s = 0; s < SLOTS; s++) begin
      setup_one_hot[s] = setup_high[s / 16] && setup_low[s % 16];
    end
  end
  assign clear_one_hot = slot_decode(busy_clear_slot);
  assign pending_one_hot = slot_decode(pending_slot);

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      slot_busy <= '0;
      descriptor_pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (setup_one_hot[s]) begin
          slot_busy[s] <= 1'b1;
        end else if (busy_clear && clear_one_hot[s]) begin
          slot_busy[s] <= 1'b0;
        end
        if (pending_update_set && pending_one_hot[s]) begin
          descriptor_pending[s] <= 1'b1;
        end else if (pending_update_clear && pending_one_hot[s]) begin
          descriptor_pending[s] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // reports, registered

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      push_valid <= 1'b0;
      head_valid <= 1'b0;
      walk_response_valid <= 1'b0;
      fetch_wanted_valid <= 1'b0;
      r2t_result_valid <= 1'b0;
      release_done <= 1'b0;
      sgl_error <= 1'b0;
    end else begin
      push_valid <= s3_valid && report_push;
      head_valid <= s3_valid && report_head;
      walk_response_valid <= s3_valid && report_walk;
      fetch_wanted_valid <= want_fetch;
      r2t_result_valid <= s3_valid && report_r2t;
      release_done <= s3_valid && report_release;
      sgl_error <= s3_valid && report_sgl_error;
    end
  end

  always_ff @(posedge clock) begin
    push <= push_next;
    head_event <= head_next;
    walk_response <= walk_next;
    fetch_wanted_slot <= s3_slot;
    r2t_result_accepted <= r2t_accept;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // granted PDU: job and reads, registered for the read sequencer

  granted_reads_t reads_next;
  pdu_job_t job_next;
  logic granted_clock;

  always_comb begin
    reads_next = '0;
    job_next = '0;

    job_next.connection = record.connection;
    job_next.header_digest = s3_setting.header_digest;
    job_next.data_digest = s3_setting.data_digest;
    job_next.pdu_length = s3_granted_length;
    job_next.has_reads = 1'b1;
    job_next.command_id = {record.command_id_high, s3_slot};
    job_next.command_length = record.data_length;

    if (capsule_job) begin
      job_next.kind = PDU_KIND_CAPSULE;
      job_next.in_capsule = capsule_data;
      job_next.data_length = capsule_data ? record.data_length : '0;
      job_next.data_offset = capsule_data ? s3_setting.capsule_offset : 8'd0;
      job_next.pdu_length = s3_granted_length;

      // the SQE again, then the in-capsule data from the blocks
      reads_next.first.address = {record.sqe_or_transfer[63:6], 6'd0};
      reads_next.first.bytes = 11'd64;
      reads_next.second_valid = capsule_data;
      reads_next.second.address = issue_address0;
      reads_next.second.bytes = issue_first_bytes;
    end else begin
      job_next.kind = PDU_KIND_H2C;
      job_next.data_length = issue_data;
      job_next.data_offset = s3_setting.h2c_offset;
      job_next.transfer_tag = transfer.tag;
      job_next.transfer_offset = s3_offset;
      job_next.last_pdu = issue_done;
      reads_next.first.address = issue_address0;
      reads_next.first.bytes = issue_first_bytes;
    end

    // what the first read of the current block leaves, and the next block
    reads_next.rest_valid = (capsule_job ? capsule_data : 1'b1) && issue_part0 > READ_LIMIT;
    reads_next.rest_address = issue_address0;
    reads_next.rest_high_next = issue_high_after0;
    reads_next.rest_length = issue_part0;
    reads_next.rest_skew = issue_skew0;
    reads_next.tail_valid = (capsule_job ? capsule_data : 1'b1) && !issue_within0;
    reads_next.tail_address = record.block[1].address;
    reads_next.tail_high_next = tail_high_after;
    reads_next.tail_length = issue_part1;
  end

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      granted_valid <= 1'b0;
    end else begin
      granted_valid <= s3_valid && report_granted;
    end
  end

  ntw_clock_gate u_granted_gate (
    .clock(clock),
    .enable(s3_valid && report_granted),
    .test_enable(scan_enable),
    .gated_clock(granted_clock)
  );

  always_ff @(posedge granted_clock) begin
    granted_reads <= reads_next;
    granted_job <= job_next;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // fourth and fifth cycles of an issue that keeps the head: the plan of the connection's next PDU

  logic s4_valid;
  logic [5:0] s4_connection;
  logic [7:0] s4_slot;
  logic s4_valid0;
  logic s4_valid1;
  logic [LENGTH_WIDTH:0] s4_to_end0;
  logic [LENGTH_WIDTH:0] s4_to_end1;
  logic [LENGTH_WIDTH-1:0] s4_transfer_left;
  logic [LENGTH_WIDTH-1:0] s4_max_h2c;
  logic [LENGTH_WIDTH:0] s4_max_total;
  logic [7:0] s4_overhead;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && issue_keep;
    end
  end

  // The fourth-cycle registers load only in an issue's third cycle, so they still hold in the fifth: the next
  // issue's third cycle comes at least three cycles later, because its grant waits for this issue's start.
  logic s4_clock;

  ntw_clock_gate u_s4_gate (
    .clock(clock),
    .enable(s3_valid && s3_kind == OP_ISSUE),
    .test_enable(scan_enable),
    .gated_clock(s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    logic [LENGTH_WIDTH:0] after0;
    logic [LENGTH_WIDTH:0] after1;
    after0 = s3_to_end0 - {1'b0, issue_data};
    after1 = s3_to_end1 - {1'b0, issue_data};
    s4_connection <= s3_connection;
    s4_slot <= s3_slot;
    // the blocks after the issue's drop, as drop_blocks leaves them; only an issue that keeps the head uses them
    s4_valid0 <= issue_uses0 ? record.block[1].valid && !issue_uses1 : record.block[0].valid;
    s4_valid1 <= !issue_uses0 && record.block[1].valid;
    s4_to_end0 <= issue_uses0 ? after1 : after0;
    s4_to_end1 <= after1;
    s4_transfer_left <= s3_transfer_left - issue_data;
    s4_max_h2c <= s3_max_h2c;
    s4_max_total <= s3_max_plus;
    s4_overhead <= s3_overhead;
  end

  // Both block ends are compared and summed side by side in the fourth cycle, and the fifth picks the results by
  // the second block's valid, so the compares end at registers.
  logic s5_valid;
  logic s5_ready;
  logic s5_max_below_transfer;
  logic s5_max_below_known;
  logic s5_transfer_below_known;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      s5_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      next_valid <= s5_valid;
    end
  end

  always_ff @(posedge clock) begin
    s5_ready <= s4_valid0 && !s4_to_end0[LENGTH_WIDTH] && s4_to_end0 != '0;
    s5_max_below_transfer <= s4_max_h2c <= s4_transfer_left;
    s5_max_below_known <= s4_valid1 ? s4_max_h2c <= s4_to_end1[LENGTH_WIDTH-1:0]
                                    : s4_max_h2c <= s4_to_end0[LENGTH_WIDTH-1:0];
    s5_transfer_below_known <= s4_valid1 ? s4_transfer_left <= s4_to_end1[LENGTH_WIDTH-1:0]
                                         : s4_transfer_left <= s4_to_end0[LENGTH_WIDTH-1:0];
  end

  // the fifth cycle adds the overhead to the length that the compares chose, from the held fourth-cycle registers
  always_ff @(posedge clock) begin
    logic [LENGTH_WIDTH-1:0] base;

    if (!s5_max_below_transfer && s5_transfer_below_known) begin
      base = s4_transfer_left;
    end else if (s4_valid1) begin
      base = s4_to_end1[LENGTH_WIDTH-1:0];
    end else begin
      base = s4_to_end0[LENGTH_WIDTH-1:0];
    end

    next_event.connection <= s4_connection;
    next_event.connection_one_hot <= connection_select(s5_valid && !reset && !abort, s4_connection);
    next_event.slot <= s4_slot;
    next_event.slot_copy <= {2{s4_slot}};
    next_event.capsule <= 1'b0;
    if (s5_ready) begin
      next_event.action <= HEAD_READY;
    end else begin
      next_event.action <= HEAD_WAIT;
    end
    if (s5_max_below_transfer && s5_max_below_known) begin
      next_event.plan_length <= s4_max_total[LENGTH_WIDTH-1:0];
    end else begin
      next_event.plan_length <= base + {16'd0, s4_overhead};
    end
  end

`ifndef SYNTHESIS
  logic exact_fetch;

  function automatic logic [LENGTH_WIDTH-1:0] next_plan_length(
      input logic valid1, input logic [LENGTH_WIDTH:0] to_end0, input logic [LENGTH_WIDTH:0] to_end1,
      input logic [LENGTH_WIDTH-1:0] transfer_left, input logic [LENGTH_WIDTH-1:0] max_h2c,
      input logic [LENGTH_WIDTH:0] max_total, input logic [7:0] overhead);
    logic [LENGTH_WIDTH-1:0] known;
    known = valid1 ? to_end1[LENGTH_WIDTH-1:0] : to_end0[LENGTH_WIDTH-1:0];
    if (max_h2c <= transfer_left && max_h2c <= known) begin
      return max_total[LENGTH_WIDTH-1:0];
    end else if (!(max_h2c <= transfer_left) && transfer_left <= known) begin
      return transfer_left + {16'd0, overhead};
    end
    return known + {16'd0, overhead};
  endfunction

  assign exact_fetch = (updated.state == SLOT_CAPSULE || updated.state == SLOT_WAIT || updated.state == SLOT_ACTIVE)
                    && !updated.release_request
                    && (!updated.block[0].valid || !updated.block[1].valid)
                    && updated.list.count != '0
                    && (s3_kind == OP_FILL || !covered);

  // same-slot rule: no two operations on one slot in their second and third cycles
  always @(posedge clock) begin
    if (!reset && !abort) begin
      assert (!(s2_valid && s3_valid && s2_slot == s3_slot))
        else $error("two operations on slot %0d in flight", s2_slot);
      // the next plan against the fourth-cycle registers, which still hold when it is reported
      if (next_valid) begin
        assert (next_event.plan_length == next_plan_length(s4_valid1, s4_to_end0, s4_to_end1, s4_transfer_left,
                                                           s4_max_h2c, s4_max_total, s4_overhead)
                && next_event.slot == s4_slot)
          else $error("next plan of slot %0d differs from its fourth-cycle registers", next_event.slot);
      end
      if (s3_valid) begin
        assert (s3_order_end0 == s3_split_end0 && s3_order_end1 == s3_split_end1 && s3_order_length == s3_length)
          else $error("copies of the issue compare operands differ");
      end
      assert ($onehot(choice))
        else $error("arbiter choice %b is not one-hot", choice);
      if (s3_valid && s3_kind == OP_FILL) begin
        assert (fill_first_covers == ({2'b0, fill_base} + {2'b0, fill_length[0]} >= {2'b0, s3_record.data_length})
                && (s3_record.block[0].valid
                    || fill_both_covers == ({2'b0, s3_record.current_offset} + {1'b0, fill_sum}
                                            >= {2'b0, s3_record.data_length})))
          else $error("fill of slot %0d: carry-save block end compares differ", s3_slot);
        assert (list_advanced == s3_record.list.address + 60'(fill_count))
          else $error("fill of slot %0d: byte-wise list pointer differs", s3_slot);
      end
      assert (!(issue_start && !use_issue_setting) && !(r2t_start && !use_r2t_setting)
              && !(plan_start && !use_plan_setting))
        else $error("operation started with the settings of another request");
      assert (!(issue_valid && ((s2_valid && s2_kind == OP_FILL && s2_slot == issue_slot)
                                || (s3_valid && s3_kind == OP_FILL && s3_slot == issue_slot))))
        else $error("issue of slot %0d waits for a fill of the slot", issue_slot);
      if (setup_start) begin
        assert (!slot_busy[setup_request.slot])
          else $error("setup of busy slot %0d", setup_request.slot);
      end
      if (s3_valid && s3_kind == OP_PLAN) begin
        assert (record.queued || record.state == SLOT_FREE)
          else $error("plan of slot %0d without a queued job", s3_slot);
      end
      // the fetch request from the record as read against the one from the updated record
      if (s3_valid && s3_kind != OP_WALK && s3_kind != OP_RELEASE) begin
        if (s3_kind == OP_FILL) begin
          assert (want_fetch || !exact_fetch)
            else $error("fill of slot %0d without its fetch request", s3_slot);
        end else begin
          assert (want_fetch == exact_fetch)
            else $error("fetch request of slot %0d is %0d after operation %0d", s3_slot, want_fetch, s3_kind);
        end
      end
      if (s3_valid && s3_busy) begin
        assert (s3_record.state != SLOT_FREE)
          else $error("busy slot %0d with a FREE record", s3_slot);
      end
      if (write_back && s3_busy) begin
        assert ((updated.state == SLOT_FREE) == (retire && !(s3_pending && s3_kind != OP_FILL)))
          else $error("busy clear of slot %0d differs from the state written", s3_slot);
      end
      if (s3_valid && s3_kind == OP_ISSUE) begin
        assert (issue_order0 == {{1'b0, s3_length} <= s3_to_end0, {1'b0, s3_length} >= s3_to_end0}
                && issue_order1[0] == ({1'b0, s3_length} >= s3_to_end1))
          else $error("issue of slot %0d: split compares differ", s3_slot);
        assert (issue_low_sum == {1'b0, record.block[0].address[23:0]} + s3_to_skip)
          else $error("issue of slot %0d: split address sum differs", s3_slot);
        assert (byte_increment(record.block[0].address[63:24], s3_carry0_one, 8'd1)
                   == record.block[0].address[63:24] + 40'd1
                && byte_increment(record.block[0].address[63:24], s3_carry0_two, 8'd2)
                   == record.block[0].address[63:24] + 40'd2
                && tail_high_after == record.block[1].address[63:24] + 40'd1)
          else $error("issue of slot %0d: byte-wise address increments differ", s3_slot);
      end
      if (s3_valid && issue_keep) begin
        assert ((issue_uses0 ? record.block[1].valid && !issue_uses1 : record.block[0].valid) == updated.block[0].valid
                && (!issue_uses0 && record.block[1].valid) == updated.block[1].valid)
          else $error("next plan of slot %0d sees other blocks than the record written", s3_slot);
      end
      if (s3_valid && s3_kind == OP_ISSUE && !capsule_job) begin
        assert (record.state == SLOT_ACTIVE && issue_data != '0 && {1'b0, issue_data} <= s3_to_end1 + {1'b0, LENGTH_MAX})
          else $error("issue of slot %0d in state %0d", s3_slot, record.state);
      end
    end
  end
`endif

endmodule
