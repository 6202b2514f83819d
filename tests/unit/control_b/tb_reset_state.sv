// Four-state check: after reset no control output of the scheduler-side units is unknown
`timescale 1ns / 1ps

module tb_reset_state;
  import ntw_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;
  int errors = 0;

  always #0.444 clock = !clock;

  // inputs idle; data inputs left unknown where a valid guards them
  r2t_t fifo_data = 'x;
  connection_config_t config_write = 'x;
  setup_request_t setup_request = 'x;
  walk_request_t walk_request = 'x;
  fill_request_t fill_request = 'x;
  credit_t credit = 'x;

  logic fifo_ready;
  logic check_valid;
  logic check_ready;
  r2t_check_t check;
  logic result_valid;
  logic result_accepted;
  logic bad_r2t;
  logic setup_ready;
  logic [SLOTS-1:0] slot_busy;
  logic walk_ready;
  logic walk_response_valid;
  walk_response_t walk_response;
  logic fill_ready;
  logic fetch_wanted_valid;
  logic [7:0] fetch_wanted_slot;
  logic release_done;
  logic window_query_valid;
  logic [5:0] window_query_connection;
  logic [WINDOW_WIDTH-1:0] window_query;
  logic window_query_stale;
  logic plan_valid;
  logic plan_ready;
  logic [5:0] plan_connection;
  logic [7:0] plan_slot;
  logic issue_valid;
  logic issue_ready;
  logic [5:0] issue_connection;
  logic [7:0] issue_slot;
  logic [LENGTH_WIDTH-1:0] issue_length;
  logic issue_capsule;
  logic push_valid;
  job_push_t push;
  logic head_valid;
  head_event_t head_event;
  logic next_valid;
  head_event_t next_event;
  logic granted_valid;
  granted_reads_t granted_reads;
  pdu_job_t granted_job;
  logic sgl_error;
  logic credit_ready;
  logic can_take;
  logic grant;
  logic plan_drop;
  logic drained;
  logic [WINDOW_WIDTH-1:0] status_window;
  logic data_request_valid;
  data_request_t data_request;
  logic job_valid;
  pdu_job_t job;

  ntw_r2t_intake u_intake (
    .clock(clock), .reset(reset), .abort(1'b0),
    .fifo_valid(1'b0), .fifo_ready(fifo_ready), .fifo_data(fifo_data),
    .check_valid(check_valid), .check_ready(check_ready), .check(check),
    .result_valid(result_valid), .result_accepted(result_accepted), .bad_r2t(bad_r2t)
  );

  ntw_slot_table u_table (
    .clock(clock), .reset(reset), .abort(1'b0), .scan_enable(1'b0),
    .config_write_valid(1'b0), .config_write_connection(6'd0), .config_write(config_write),
    .setup_valid(1'b0), .setup_ready(setup_ready), .setup_request(setup_request), .r2t_pending(1'b0),
    .slot_busy(slot_busy),
    .walk_valid(1'b0), .walk_ready(walk_ready), .walk_request(walk_request),
    .walk_response_valid(walk_response_valid), .walk_response(walk_response),
    .fill_valid(1'b0), .fill_ready(fill_ready), .fill_request(fill_request),
    .fetch_wanted_valid(fetch_wanted_valid), .fetch_wanted_slot(fetch_wanted_slot),
    .release_valid(1'b0), .release_slot(8'd0), .release_done(release_done),
    .r2t_valid(check_valid), .r2t_ready(check_ready), .r2t_check(check),
    .r2t_result_valid(result_valid), .r2t_result_accepted(result_accepted),
    .window_query_valid(window_query_valid), .window_query_connection(window_query_connection),
    .window_query(window_query), .window_query_stale(window_query_stale),
    .plan_valid(plan_valid), .plan_ready(plan_ready), .plan_connection(plan_connection), .plan_slot(plan_slot),
    .plan_drop(plan_drop),
    .issue_valid(issue_valid), .issue_ready(issue_ready), .issue_connection(issue_connection),
    .issue_slot(issue_slot), .issue_length(issue_length), .issue_capsule(issue_capsule),
    .push_valid(push_valid), .push(push), .head_valid(head_valid), .head_event(head_event),
    .next_valid(next_valid), .next_event(next_event),
    .granted_valid(granted_valid), .granted_reads(granted_reads), .granted_job(granted_job),
    .sgl_error(sgl_error)
  );

  ntw_issue_scheduler u_scheduler (
    .clock(clock), .reset(reset), .abort(1'b0), .scan_enable(1'b0),
    .enabled(64'd0), .enable_valid(1'b0), .enable_connection(6'd0),
    .credit_valid(1'b0), .credit_ready(credit_ready), .credit(credit),
    .push_valid(push_valid), .push(push), .head_valid(head_valid), .head_event(head_event),
    .next_valid(next_valid), .next_event(next_event),
    .plan_valid(plan_valid), .plan_ready(plan_ready), .plan_connection(plan_connection), .plan_slot(plan_slot),
    .plan_drop(plan_drop),
    .issue_valid(issue_valid), .issue_ready(issue_ready), .issue_connection(issue_connection),
    .issue_slot(issue_slot), .issue_length(issue_length), .issue_capsule(issue_capsule),
    .fill_valid(1'b0),
    .fill_request(fill_request),
    .window_query_connection(window_query_connection),
    .window_query(window_query), .window_query_stale(window_query_stale),
    .sequencer_can_take(can_take), .grant(grant),
    .pdu_written(1'b0), .drain_start(1'b0), .drain_connection(6'd0), .drained(drained),
    .status_connection(6'd0), .status_window(status_window)
  );

  ntw_read_sequencer u_sequencer (
    .clock(clock), .reset(reset), .abort(1'b0), .scan_enable(1'b0),
    .grant(grant), .can_take(can_take),
    .granted_valid(granted_valid), .granted_reads(granted_reads), .granted_job(granted_job),
    .data_request_valid(data_request_valid), .data_request_ready(1'b1), .data_request(data_request),
    .job_valid(job_valid), .job_ready(1'b1), .job(job)
  );

  task automatic check_known(input string name, input logic [511:0] value, input int width);
    for (int b = 0; b < width; b++) begin
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        $display("ERROR %s bit %0d is unknown", name, b);
        errors++;
        return;
      end
    end
  endtask

  initial begin
    repeat (6) @(posedge clock);
    reset <= 1'b0;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(negedge clock);
      check_known("fifo_ready", fifo_ready, 1);
      check_known("bad_r2t", bad_r2t, 1);
      check_known("setup_ready", setup_ready, 1);
      check_known("slot_busy", slot_busy, SLOTS);
      check_known("walk_ready", walk_ready, 1);
      check_known("walk_response_valid", walk_response_valid, 1);
      check_known("fill_ready", fill_ready, 1);
      check_known("fetch_wanted_valid", fetch_wanted_valid, 1);
      check_known("release_done", release_done, 1);
      check_known("sgl_error", sgl_error, 1);
      check_known("push_valid", push_valid, 1);
      check_known("head_valid", head_valid, 1);
      check_known("next_valid", next_valid, 1);
      check_known("granted_valid", granted_valid, 1);
      check_known("plan_valid", plan_valid, 1);
      check_known("plan_drop", plan_drop, 1);
      check_known("drained", drained, 1);
      check_known("issue_valid", issue_valid, 1);
      check_known("credit_ready", credit_ready, 1);
      check_known("grant", grant, 1);
      check_known("can_take", can_take, 1);
      check_known("status_window", status_window, WINDOW_WIDTH);
      check_known("data_request_valid", data_request_valid, 1);
      check_known("job_valid", job_valid, 1);
    end
    if (errors == 0) begin
      $display("PASS tb_reset_state");
    end else begin
      $display("FAIL tb_reset_state: %0d errors", errors);
    end
    $finish;
  end

endmodule
