// Issue scheduler: per-connection job lists, head plans and windows, and the round-robin grant of whole PDUs.
//
// Each connection keeps a FIFO of slots (head, tail and a 256-entry next table) and the plan of its head job. A
// connection is eligible when it is enabled, its plan is ready and its window covers the plan's PLEN, which is
// kept as a registered compare. The grant over 64 connections clears the winner's ready bit in the same cycle
// and hands the head slot to the slot table's issue operation; the window is reduced by the PLEN in the cycle
// after. A job that the R2T operation puts into an empty list takes part in the grant of the cycle it arrives.
module ntw_issue_scheduler
  import ntw_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         abort,
  input  logic                         scan_enable,

  input  logic [CONNECTIONS-1:0]       enabled,

  // core side of the credit FIFO
  input  logic                         credit_valid,
  output logic                         credit_ready,
  input  credit_t                      credit,

  // reports from the slot table
  input  logic                         push_valid,
  input  job_push_t                    push,
  input  logic                         head_valid,
  input  head_event_t                  head_event,
  input  logic                         next_valid,
  input  head_event_t                  next_event,

  // requests to the slot table
  output logic                         plan_valid,
  input  logic                         plan_ready,
  output logic [5:0]                   plan_connection,
  output logic [7:0]                   plan_slot,
  output logic                         issue_valid,
  input  logic                         issue_ready,
  output logic [5:0]                   issue_connection,
  output logic [7:0]                   issue_slot,
  output logic [LENGTH_WIDTH-1:0]      issue_length,
  output logic                         issue_capsule,
  output logic [SLOTS-1:0]             slot_planned,

  // window of the R2T's connection, looked up while an R2T waits
  input  logic                         window_query_valid,
  input  logic [5:0]                   window_query_connection,
  output logic [WINDOW_WIDTH-1:0]      window_query,
  output logic                         window_query_stale,

  // read sequencer
  input  logic                         sequencer_can_take,
  output logic                         grant,

  // window of the selected connection for the registers
  input  logic [5:0]                   status_connection,
  output logic [WINDOW_WIDTH-1:0]      status_window
);

  typedef enum logic [2:0] {
    PLAN_NONE,
    PLAN_BUSY,
    PLAN_READY,
    PLAN_WAIT,
    PLAN_GRANTED,
    PLAN_ISSUING
  } plan_state_t;

  localparam logic [WINDOW_WIDTH-1:0] WINDOW_MAX = {WINDOW_WIDTH{1'b1}};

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

  plan_state_t plan_state [CONNECTIONS];
  logic [CONNECTIONS-1:0] ready;
  logic [CONNECTIONS-1:0] fits;
  logic [CONNECTIONS-1:0][LENGTH_WIDTH-1:0] plan_length;
  logic [CONNECTIONS-1:0] plan_capsule;
  logic [CONNECTIONS-1:0][WINDOW_WIDTH-1:0] window;

  logic [CONNECTIONS-1:0][7:0] head;
  logic [CONNECTIONS-1:0][7:0] tail;
  logic [CONNECTIONS-1:0] empty;
  logic [7:0] next_slot [SLOTS];

  // ---------------------------------------------------------------------------------------------------------------
  // grant

  logic [CONNECTIONS-1:0] bypass;
  logic [CONNECTIONS-1:0] eligible;
  logic [CONNECTIONS-1:0][8:0] candidate;
  logic [CONNECTIONS-1:0] winner;
  logic [5:0] winner_index;
  logic [7:0] winner_slot;
  logic winner_capsule;
  logic grant_found;
  logic grant_allowed;
  logic [CONNECTIONS-1:0] grant_after;
  logic [5:0] last_winner;
  logic last_winner_valid;

  logic push_empty;

  assign push_empty = empty[push.connection];

  always_comb begin
    for (int c = 0; c < CONNECTIONS; c++) begin
      bypass[c] = push_valid && push.connection == 6'(c) && empty[c] && push.plan_valid && push.plan_ready
               && push.plan_fits && enabled[c];
      candidate[c] = (push_valid && push.connection == 6'(c) && empty[c]) ? {1'b0, push.slot}
                                                                           : {plan_capsule[c], head[c]};
    end
  end

  assign grant_allowed = !issue_valid && sequencer_can_take && !abort && !reset;
  assign eligible = grant_allowed ? ((ready & fits & enabled) | bypass) : '0;

  ntw_round_robin_64 #(.PAYLOAD_WIDTH(9)) u_grant (
    .request(eligible),
    .after_previous(grant_after),
    .payload(candidate),
    .found(grant_found),
    .grant(winner),
    .index(winner_index),
    .chosen({winner_capsule, winner_slot})
  );

  assign grant = grant_found;

  // The mask of connections after the last winner is worked out in the cycle after a grant, when no grant can
  // follow, because the issue request is still waiting.
  always_ff @(posedge clock) begin
    if (reset) begin
      last_winner <= '0;
      last_winner_valid <= 1'b0;
      grant_after <= '0;
    end else begin
      last_winner_valid <= grant_found;
      if (grant_found) begin
        last_winner <= winner_index;
      end
      if (last_winner_valid) begin
        for (int c = 0; c < CONNECTIONS; c++) begin
          grant_after[c] <= 6'(c) > last_winner;
        end
      end
    end
  end

  // issue request, held until the table starts the issue operation
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      issue_valid <= 1'b0;
      issue_connection <= '0;
      issue_slot <= '0;
      issue_capsule <= 1'b0;
    end else if (grant_found) begin
      issue_valid <= 1'b1;
      issue_connection <= winner_index;
      issue_slot <= winner_slot;
      issue_capsule <= winner_capsule;
    end else if (issue_ready) begin
      issue_valid <= 1'b0;
    end
  end

  assign issue_length = plan_length[issue_connection];

  // ---------------------------------------------------------------------------------------------------------------
  // plan requests for head jobs without a plan

  logic [CONNECTIONS-1:0] needs_plan;
  logic [CONNECTIONS-1:0] plan_after;
  logic [5:0] plan_pick_index;
  logic [7:0] plan_pick_slot;
  logic plan_pick_found;
  logic plan_accept;

  always_comb begin
    for (int c = 0; c < CONNECTIONS; c++) begin
      needs_plan[c] = !empty[c] && plan_state[c] == PLAN_NONE;
    end
  end

  ntw_round_robin_64 #(.PAYLOAD_WIDTH(8)) u_plan_pick (
    .request(needs_plan),
    .after_previous(plan_after),
    .payload(head),
    .found(plan_pick_found),
    .grant(),
    .index(plan_pick_index),
    .chosen(plan_pick_slot)
  );

  assign plan_accept = plan_valid && plan_ready;

  // After an accept the request drops for a cycle, so the next pick sees the connection's new state.
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      plan_valid <= 1'b0;
      plan_connection <= '0;
      plan_slot <= '0;
      plan_after <= '0;
    end else if (plan_accept) begin
      plan_valid <= 1'b0;
      for (int c = 0; c < CONNECTIONS; c++) begin
        plan_after[c] <= 6'(c) > plan_connection;
      end
    end else if (!plan_valid) begin
      plan_valid <= plan_pick_found;
      plan_connection <= plan_pick_index;
      plan_slot <= plan_pick_slot;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // job lists

  logic head_pop;
  logic pop_single;
  logic push_append;
  logic [7:0] pop_next;

  assign head_pop = head_valid && head_event.action == HEAD_POP;
  assign pop_single = tail[head_event.connection] == head_event.slot;
  assign pop_next = next_slot[head_event.slot];

  // a push appends unless the list is empty, or its only job leaves in this cycle
  assign push_append = push_valid && !push_empty
                    && !(head_pop && head_event.connection == push.connection && pop_single);

  logic [SLOTS-1:0] append_one_hot;

  assign append_one_hot = slot_decode(tail[push.connection]);

  for (genvar s = 0; s < SLOTS; s++) begin : g_next
    logic next_clock;

    ntw_clock_gate u_next_gate (
      .clock(clock),
      .enable(push_append && append_one_hot[s]),
      .test_enable(scan_enable),
      .gated_clock(next_clock)
    );

    logic [7:0] value;

    always_ff @(posedge next_clock) begin
      value <= push.slot;
    end

    assign next_slot[s] = value;
  end

  // head and tail only change with a push or a pop of their connection, and empty marks stale values
  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_list
    logic push_here;
    logic pop_here;
    logic list_clock;

    assign push_here = push_valid && push.connection == 6'(c);
    assign pop_here = head_pop && head_event.connection == 6'(c);

    ntw_clock_gate u_list_gate (
      .clock(clock),
      .enable(push_here || pop_here),
      .test_enable(scan_enable),
      .gated_clock(list_clock)
    );

    logic [7:0] head_value;
    logic [7:0] tail_value;

    always_ff @(posedge list_clock) begin
      if (push_here && (empty[c] || (pop_here && pop_single))) begin
        head_value <= push.slot;
        tail_value <= push.slot;
      end else begin
        if (pop_here && !pop_single) begin
          head_value <= pop_next;
        end
        if (push_here) begin
          tail_value <= push.slot;
        end
      end
    end

    assign head[c] = head_value;
    assign tail[c] = tail_value;

    logic empty_value;

    always_ff @(posedge clock) begin
      if (reset || abort) begin
        empty_value <= 1'b1;
      end else if (push_here && (empty_value || (pop_here && pop_single))) begin
        empty_value <= 1'b0;
      end else if (pop_here && pop_single) begin
        empty_value <= 1'b1;
      end
    end

    assign empty[c] = empty_value;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // head plans

  logic [CONNECTIONS-1:0][LENGTH_WIDTH-1:0] incoming_length;
  logic [CONNECTIONS-1:0] incoming;
  logic [CONNECTIONS-1:0] incoming_capsule;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      for (int c = 0; c < CONNECTIONS; c++) begin
        plan_state[c] <= PLAN_NONE;
      end
      ready <= '0;
    end else begin
      for (int c = 0; c < CONNECTIONS; c++) begin
        plan_state_t state;
        logic head_here;
        logic at_head;
        state = plan_state[c];
        head_here = head_valid && head_event.connection == 6'(c);
        at_head = head[c] == head_event.slot && !empty[c];
        if (issue_ready && issue_connection == 6'(c)) begin
          state = PLAN_ISSUING;
        end
        if (plan_accept && plan_connection == 6'(c)) begin
          state = PLAN_BUSY;
        end
        if (next_valid && next_event.connection == 6'(c)) begin
          if (next_event.action == HEAD_READY) begin
            state = PLAN_READY;
          end else begin
            state = PLAN_WAIT;
          end
        end
        if (head_here) begin
          case (head_event.action)
            HEAD_READY: state = PLAN_READY;
            HEAD_WAIT: state = PLAN_WAIT;
            HEAD_POP: state = PLAN_NONE;
            HEAD_CLEAR: begin
              if (at_head && (plan_state[c] == PLAN_READY || plan_state[c] == PLAN_WAIT)) begin
                state = PLAN_NONE;
              end
            end
            HEAD_REPLAN: begin
              if (at_head && plan_state[c] == PLAN_WAIT) begin
                state = PLAN_NONE;
              end
            end
            default: begin
            end
          endcase
        end
        if (push_valid && push.connection == 6'(c) && empty[c]) begin
          if (!push.plan_valid) begin
            state = PLAN_NONE;
          end else begin
            if (push.plan_ready) begin
              state = PLAN_READY;
            end else begin
              state = PLAN_WAIT;
            end
          end
        end
        if (winner[c]) begin
          state = PLAN_GRANTED;
        end
        plan_state[c] <= state;
        ready[c] <= state == PLAN_READY;
      end
    end
  end

  // New PLENs: from a plan operation or with a job that enters an empty list (one table operation reports per
  // cycle, so these two share a bus), or from the issue's next plan.
  logic [LENGTH_WIDTH-1:0] report_length;
  logic report_capsule;

  assign report_length = head_valid ? head_event.plan_length : push.plan_length;
  assign report_capsule = head_valid && head_event.capsule;

  always_comb begin
    for (int c = 0; c < CONNECTIONS; c++) begin
      logic from_report;
      logic from_next;
      from_report = (head_valid && head_event.connection == 6'(c) && head_event.action == HEAD_READY)
                 || (push_valid && push.connection == 6'(c) && empty[c] && push.plan_valid);
      from_next = next_valid && next_event.connection == 6'(c) && next_event.action == HEAD_READY;
      incoming[c] = from_report || from_next;
      incoming_length[c] = from_next ? next_event.plan_length : report_length;
      incoming_capsule[c] = !from_next && report_capsule;
    end
  end

  // a PLEN is only used while its ready bit is set, so the bank needs no reset
  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_plan
    logic plan_clock;

    ntw_clock_gate u_plan_gate (
      .clock(clock),
      .enable(incoming[c]),
      .test_enable(scan_enable),
      .gated_clock(plan_clock)
    );

    logic [LENGTH_WIDTH-1:0] length_value;
    logic capsule_value;

    always_ff @(posedge plan_clock) begin
      length_value <= incoming_length[c];
      capsule_value <= incoming_capsule[c];
    end

    assign plan_length[c] = length_value;
    assign plan_capsule[c] = capsule_value;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // windows: a credit adds, a grant's PLEN is taken off in the following cycle

  logic [CONNECTIONS-1:0] decrement;
  logic credit_held;
  logic [CONNECTIONS-1:0] credit_target;
  logic [19:0] credit_bytes;
  logic credit_apply;

  // A credit that meets a decrement of its connection waits one cycle, so each window adds one operand per cycle.
  assign credit_apply = credit_held && !(|(credit_target & decrement));
  assign credit_ready = !credit_held || credit_apply || abort || reset;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      credit_held <= 1'b0;
      credit_target <= '0;
      credit_bytes <= '0;
    end else if (credit_ready) begin
      credit_held <= credit_valid;
      for (int c = 0; c < CONNECTIONS; c++) begin
        credit_target[c] <= credit.connection == 6'(c);
      end
      credit_bytes <= credit.bytes;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      decrement <= '0;
    end else begin
      decrement <= winner;
    end
  end

  for (genvar c = 0; c < CONNECTIONS; c++) begin : g_window
    logic window_clock;
    logic [WINDOW_WIDTH-1:0] operand;
    logic [WINDOW_WIDTH:0] sum;

    assign operand = decrement[c] ? ~plan_length[c] : {4'd0, credit_bytes};
    assign sum = {1'b0, window[c]} + {1'b0, operand} + (WINDOW_WIDTH + 1)'(decrement[c]);

    ntw_clock_gate u_window_gate (
      .clock(clock),
      .enable(reset || abort || decrement[c] || (credit_apply && credit_target[c])),
      .test_enable(scan_enable),
      .gated_clock(window_clock)
    );

    logic [WINDOW_WIDTH-1:0] window_value;

    always_ff @(posedge window_clock) begin
      if (reset || abort) begin
        window_value <= '0;
      end else if (decrement[c]) begin
        window_value <= sum[WINDOW_WIDTH-1:0];
      end else begin
        window_value <= sum[WINDOW_WIDTH] ? WINDOW_MAX : sum[WINDOW_WIDTH-1:0];
      end
    end

    assign window[c] = window_value;

    // The compare works on the registers, so it lags a new PLEN or window by a cycle. A new plan, a grant or a
    // pending decrement keeps the connection out until the compare has caught up.
    logic fits_value;

    always_ff @(posedge clock) begin
      if (reset || abort) begin
        fits_value <= 1'b0;
      end else begin
        fits_value <= window[c] >= plan_length[c] && !incoming[c] && !decrement[c] && !winner[c];
      end
    end

    assign fits[c] = fits_value;
  end

  // One read port serves the R2T operation and, when no R2T waits, the registers' slow status read.
  logic [5:0] window_read_connection;

  assign window_read_connection = window_query_valid ? window_query_connection : status_connection;
  assign window_query = window[window_read_connection];
  assign window_query_stale = decrement[window_read_connection];

  always_ff @(posedge clock) begin
    if (reset) begin
      status_window <= '0;
    end else if (!window_query_valid) begin
      status_window <= window_query;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // slots whose head plan is ready or granted, where the table holds fills back

  logic plan_set;
  logic push_set;
  logic head_clear;
  logic next_clear;
  logic [SLOTS-1:0] plan_one_hot;
  logic [SLOTS-1:0] push_one_hot;
  logic [SLOTS-1:0] head_one_hot;
  logic [SLOTS-1:0] next_one_hot;

  assign plan_set = plan_accept;
  assign push_set = push_valid && push_empty && push.plan_valid && push.plan_ready;
  assign head_clear = head_valid
                   && (head_event.action == HEAD_WAIT || head_event.action == HEAD_POP
                       || (head_event.action == HEAD_CLEAR && plan_state[head_event.connection] != PLAN_GRANTED
                           && plan_state[head_event.connection] != PLAN_ISSUING
                           && !winner[head_event.connection]));
  assign next_clear = next_valid && next_event.action == HEAD_WAIT;
  assign plan_one_hot = slot_decode(plan_slot);
  assign push_one_hot = slot_decode(push.slot);
  assign head_one_hot = slot_decode(head_event.slot);
  assign next_one_hot = slot_decode(next_event.slot);

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      slot_planned <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((plan_set && plan_one_hot[s]) || (push_set && push_one_hot[s])) begin
          slot_planned[s] <= 1'b1;
        end else if ((head_clear && head_one_hot[s]) || (next_clear && next_one_hot[s])) begin
          slot_planned[s] <= 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clock) begin
    if (!reset && !abort) begin
      if (head_valid && head_event.action == HEAD_READY) begin
        assert (plan_state[head_event.connection] == PLAN_BUSY)
          else $error("plan result for connection %0d without a plan operation", head_event.connection);
      end
      if (next_valid) begin
        assert (plan_state[next_event.connection] == PLAN_ISSUING)
          else $error("next plan for connection %0d that is not issuing", next_event.connection);
      end
      if (head_pop) begin
        assert (!empty[head_event.connection] && head[head_event.connection] == head_event.slot)
          else $error("pop of slot %0d that is not the head of connection %0d", head_event.slot,
                      head_event.connection);
      end
      if (grant_found) begin
        assert (bypass[winner_index] || plan_state[winner_index] == PLAN_READY)
          else $error("grant of connection %0d without a ready plan", winner_index);
        assert (bypass[winner_index] || window[winner_index] >= plan_length[winner_index])
          else $error("grant of connection %0d beyond its window", winner_index);
      end
    end
  end
`endif

endmodule
