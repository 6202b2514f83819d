// The R2T intake, slot table, issue scheduler and read sequencer connected as the block connects them, for timing
module ntw_control_b_core
  import ntw_pkg::*;
(
  input  logic                   clock,
  input  logic                   core_reset_intake,
  input  logic                   core_reset_slot_table,
  input  logic                   core_reset_scheduler,
  input  logic                   core_reset_sequencer,
  input  logic                   abort_intake,
  input  logic                   abort_slot_table,
  input  logic                   abort_scheduler,
  input  logic                   abort_sequencer,
  input  logic                   scan_en,
  input  logic                   r2t_valid,
  output logic                   r2t_ready,
  input  r2t_t                   r2t,
  output logic                   bad_r2t,
  input  logic                   config_write_valid,
  input  logic [5:0]             config_write_connection,
  input  connection_config_t     config_write,
  input  logic                   setup_valid,
  output logic                   setup_ready,
  input  setup_request_t         setup_request,
  output logic [SLOTS-1:0]       slot_busy,
  input  logic                   walk_valid,
  output logic                   walk_ready,
  input  walk_request_t          walk_request,
  output logic                   walk_response_valid,
  output walk_response_t         walk_response,
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  fill_request_t          fill_request,
  output logic                   fetch_wanted_valid,
  output logic [7:0]             fetch_wanted_slot,
  input  logic                   release_valid,
  input  logic [7:0]             release_slot,
  output logic                   release_done,
  output logic                   table_sgl_error,
  input  logic [63:0]            enabled,
  input  logic                   enable_valid,
  input  logic [5:0]             enable_connection,
  input  logic                   disable_valid,
  input  logic [5:0]             disable_connection,
  output logic                   drained,
  input  logic                   pdu_written,
  input  logic                   credit_valid,
  output logic                   credit_ready,
  input  credit_t                credit,
  input  logic [5:0]             selected_connection,
  output logic [WINDOW_WIDTH-1:0] selected_window,
  output logic                   data_request_valid,
  input  logic                   data_request_ready,
  output data_request_t          data_request,
  output logic                   job_valid,
  input  logic                   job_ready,
  output pdu_job_t               job
);
  // ---------------------------------------------------------------------------------------------------------------
  // R2T intake, slot table, issue scheduler and read sequencer

  logic                   check_valid;
  logic                   check_ready;
  r2t_check_t             check;
  logic                   result_valid;
  logic                   result_accepted;
  logic [5:0]             window_query_connection;
  logic [WINDOW_WIDTH-1:0] window_query;
  logic                   window_query_stale;
  logic                   plan_valid;
  logic                   plan_ready;
  logic [5:0]             plan_connection;
  logic [7:0]             plan_slot;
  logic                   plan_drop;
  logic                   issue_valid;
  logic                   issue_ready;
  logic [5:0]             issue_connection;
  logic [7:0]             issue_slot;
  logic [LENGTH_WIDTH-1:0] issue_length;
  logic                   issue_capsule;
  logic                   window_query_valid;
  logic                   push_valid;
  job_push_t              push;
  logic                   head_valid;
  head_event_t            head_event;
  logic                   next_valid;
  head_event_t            next_event;
  logic                   granted_valid;
  granted_reads_t         granted_reads;
  pdu_job_t               granted_job;
  logic                   grant;
  logic                   sequencer_can_take;

  ntw_r2t_intake u_r2t_intake (
    .clock(clock),
    .reset(core_reset_intake),
    .abort(abort_intake),
    .fifo_valid(r2t_valid),
    .fifo_ready(r2t_ready),
    .fifo_data(r2t),
    .check_valid(check_valid),
    .check_ready(check_ready),
    .check(check),
    .result_valid(result_valid),
    .result_accepted(result_accepted),
    .bad_r2t(bad_r2t)
  );

  ntw_slot_table u_slot_table (
    .clock(clock),
    .reset(core_reset_slot_table),
    .abort(abort_slot_table),
    .scan_enable(scan_en),
    .config_write_valid(config_write_valid),
    .config_write_connection(config_write_connection),
    .config_write(config_write),
    .setup_valid(setup_valid),
    .setup_ready(setup_ready),
    .setup_request(setup_request),
    .r2t_pending(r2t_valid),
    .slot_busy(slot_busy),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_request(walk_request),
    .walk_response_valid(walk_response_valid),
    .walk_response(walk_response),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_request(fill_request),
    .fetch_wanted_valid(fetch_wanted_valid),
    .fetch_wanted_slot(fetch_wanted_slot),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .release_done(release_done),
    .r2t_valid(check_valid),
    .r2t_ready(check_ready),
    .r2t_check(check),
    .r2t_result_valid(result_valid),
    .r2t_result_accepted(result_accepted),
    .window_query_valid(window_query_valid),
    .window_query_connection(window_query_connection),
    .window_query(window_query),
    .window_query_stale(window_query_stale),
    .plan_valid(plan_valid),
    .plan_ready(plan_ready),
    .plan_connection(plan_connection),
    .plan_slot(plan_slot),
    .plan_drop(plan_drop),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_connection(issue_connection),
    .issue_slot(issue_slot),
    .issue_length(issue_length),
    .issue_capsule(issue_capsule),
    .push_valid(push_valid),
    .push(push),
    .head_valid(head_valid),
    .head_event(head_event),
    .next_valid(next_valid),
    .next_event(next_event),
    .granted_valid(granted_valid),
    .granted_reads(granted_reads),
    .granted_job(granted_job),
    .sgl_error(table_sgl_error)
  );

  ntw_issue_scheduler u_issue_scheduler (
    .clock(clock),
    .reset(core_reset_scheduler),
    .abort(abort_scheduler),
    .scan_enable(scan_en),
    .enabled(enabled),
    .enable_valid(enable_valid),
    .enable_connection(enable_connection),
    .credit_valid(credit_valid),
    .credit_ready(credit_ready),
    .credit(credit),
    .push_valid(push_valid),
    .push(push),
    .head_valid(head_valid),
    .head_event(head_event),
    .next_valid(next_valid),
    .next_event(next_event),
    .plan_valid(plan_valid),
    .plan_ready(plan_ready),
    .plan_connection(plan_connection),
    .plan_slot(plan_slot),
    .plan_drop(plan_drop),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_connection(issue_connection),
    .issue_slot(issue_slot),
    .issue_length(issue_length),
    .issue_capsule(issue_capsule),
    .fill_valid(fill_valid),
    .fill_request(fill_request),
    .window_query_connection(window_query_connection),
    .window_query(window_query),
    .window_query_stale(window_query_stale),
    .sequencer_can_take(sequencer_can_take),
    .grant(grant),
    .pdu_written(pdu_written),
    .drain_start(disable_valid),
    .drain_connection(disable_connection),
    .drained(drained),
    .status_connection(selected_connection),
    .status_window(selected_window)
  );

  ntw_read_sequencer u_read_sequencer (
    .clock(clock),
    .reset(core_reset_sequencer),
    .abort(abort_sequencer),
    .scan_enable(scan_en),
    .grant(grant),
    .can_take(sequencer_can_take),
    .granted_valid(granted_valid),
    .granted_reads(granted_reads),
    .granted_job(granted_job),
    .data_request_valid(data_request_valid),
    .data_request_ready(data_request_ready),
    .data_request(data_request),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job)
  );

endmodule
