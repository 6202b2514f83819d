// Four-state check of the three control units: after a core reset with idle inputs, no control output is unknown
`timescale 1ns / 1ps

module tb_reset_state;
  import ntw_pkg::*;

  logic clock = 1'b0;
  always #0.5 clock = !clock;

  logic reset = 1'b1;
  int errors = 0;

  // builder
  logic builder_doorbell_ready;
  logic [63:0] builder_enabled;
  logic builder_context_read_valid;
  logic [5:0] builder_context_read_connection;
  logic builder_control_request_valid;
  control_request_t builder_control_request;
  logic builder_setup_valid;
  setup_request_t builder_setup_request;
  logic [15:0] builder_status_head;
  logic [15:0] builder_status_fetch;
  logic [15:0] builder_status_tail;
  logic builder_cid_wait;
  logic builder_sqe_read_error;
  logic [5:0] builder_sqe_read_error_connection;
  logic builder_descriptor_read_error;
  logic builder_sgl_error;

  ntw_capsule_builder u_builder (
    .clock(clock),
    .reset(reset),
    .abort(1'b0),
    .scan_enable(1'b0),
    .doorbell_valid(1'b0),
    .doorbell_ready(builder_doorbell_ready),
    .doorbell('0),
    .enable_valid(1'b0),
    .enable_connection(6'd0),
    .disable_valid(1'b0),
    .disable_connection(6'd0),
    .enabled(builder_enabled),
    .context_read_valid(builder_context_read_valid),
    .context_read_connection(builder_context_read_connection),
    .context_read_data('0),
    .control_request_valid(builder_control_request_valid),
    .control_request_ready(1'b0),
    .control_request(builder_control_request),
    .control_beat_valid(1'b0),
    .control_beat('0),
    .setup_valid(builder_setup_valid),
    .setup_ready(1'b0),
    .setup_request(builder_setup_request),
    .slot_busy('0),
    .walk_in_flight('0),
    .sqe_taken_valid(1'b0),
    .sqe_taken_connection(6'd0),
    .status_connection(6'd0),
    .status_head(builder_status_head),
    .status_fetch(builder_status_fetch),
    .status_tail(builder_status_tail),
    .cid_wait(builder_cid_wait),
    .sqe_read_error(builder_sqe_read_error),
    .sqe_read_error_connection(builder_sqe_read_error_connection),
    .descriptor_read_error(builder_descriptor_read_error),
    .sgl_error(builder_sgl_error)
  );

  // walker
  logic walker_walk_valid;
  walk_request_t walker_walk_request;
  logic walker_control_request_valid;
  control_request_t walker_control_request;
  logic walker_fill_valid;
  fill_request_t walker_fill_request;
  logic [SLOTS-1:0] walker_walk_in_flight;
  logic walker_descriptor_read_error;

  ntw_segment_walker u_walker (
    .clock(clock),
    .reset(reset),
    .abort(1'b0),
    .scan_enable(1'b0),
    .fetch_wanted_valid(1'b0),
    .fetch_wanted_slot(8'd0),
    .walk_valid(walker_walk_valid),
    .walk_ready(1'b0),
    .walk_request(walker_walk_request),
    .walk_response_valid(1'b0),
    .walk_response('0),
    .control_request_valid(walker_control_request_valid),
    .control_request_ready(1'b0),
    .control_request(walker_control_request),
    .control_beat_valid(1'b0),
    .control_beat('0),
    .fill_valid(walker_fill_valid),
    .fill_ready(1'b0),
    .fill_request(walker_fill_request),
    .walk_in_flight(walker_walk_in_flight),
    .descriptor_read_error(walker_descriptor_read_error)
  );

  // register file
  logic regs_access_done;
  logic [31:0] regs_access_read_data;
  logic [255:0] regs_context_read_data;
  logic regs_enable_valid;
  logic [5:0] regs_enable_connection;
  logic regs_disable_valid;
  logic [5:0] regs_disable_connection;
  logic regs_config_write_valid;
  logic [5:0] regs_config_write_connection;
  connection_config_t regs_config_write;
  logic [5:0] regs_selected_connection;
  logic regs_release_valid;
  logic [7:0] regs_release_slot;

  ntw_regs u_regs (
    .clock(clock),
    .reset(reset),
    .scan_enable(1'b0),
    .host_abort(1'b0),
    .net_abort(1'b0),
    .access_valid(1'b0),
    .access_write(1'b0),
    .access_address(10'd0),
    .access_write_data(32'd0),
    .access_done(regs_access_done),
    .access_read_data(regs_access_read_data),
    .context_read_valid(1'b0),
    .context_read_connection(6'd0),
    .context_read_data(regs_context_read_data),
    .enable_valid(regs_enable_valid),
    .enable_connection(regs_enable_connection),
    .disable_valid(regs_disable_valid),
    .disable_connection(regs_disable_connection),
    .drained(1'b1),
    .config_write_valid(regs_config_write_valid),
    .config_write_connection(regs_config_write_connection),
    .config_write(regs_config_write),
    .selected_connection(regs_selected_connection),
    .enabled(64'd0),
    .sq_head(16'd0),
    .sq_fetch(16'd0),
    .sq_tail(16'd0),
    .window(24'd0),
    .slot_busy('0),
    .tracker_data_entries(8'd0),
    .tracker_control_entries(8'd0),
    .cid_wait(1'b0),
    .bad_r2t(1'b0),
    .capsule_sent(1'b0),
    .h2c_sent(1'b0),
    .data_read_error(1'b0),
    .sqe_read_error(1'b0),
    .sqe_read_error_connection(6'd0),
    .builder_descriptor_read_error(1'b0),
    .walker_descriptor_read_error(1'b0),
    .builder_sgl_error(1'b0),
    .table_sgl_error(1'b0),
    .release_valid(regs_release_valid),
    .release_slot(regs_release_slot)
  );

  task automatic check(input string name, input logic [1023:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        $display("ERROR: %s bit %0d is %b after reset", name, i, value[i]);
        errors++;
        break;
      end
    end
  endtask

  // Data payloads beside a low valid may be unknown; valids, readies, events, status and the addresses and
  // tags that name a unit are checked.
  task automatic check_all(input string when);
    check({when, " builder doorbell_ready"}, builder_doorbell_ready, 1);
    check({when, " builder enabled"}, builder_enabled, 64);
    check({when, " builder context_read_valid"}, builder_context_read_valid, 1);
    check({when, " builder context_read_connection"}, builder_context_read_connection, 6);
    check({when, " builder control_request_valid"}, builder_control_request_valid, 1);
    check({when, " builder setup_valid"}, builder_setup_valid, 1);
    check({when, " builder setup_request"}, builder_setup_request, $bits(setup_request_t));
    check({when, " builder status"}, {builder_status_head, builder_status_fetch, builder_status_tail}, 48);
    check({when, " builder events"}, {builder_cid_wait, builder_sqe_read_error, builder_descriptor_read_error,
                                      builder_sgl_error, builder_sqe_read_error_connection}, 10);
    check({when, " walker walk_valid"}, walker_walk_valid, 1);
    check({when, " walker walk_request"}, walker_walk_request, $bits(walk_request_t));
    check({when, " walker control_request_valid"}, walker_control_request_valid, 1);
    check({when, " walker fill_valid"}, walker_fill_valid, 1);
    check({when, " walker walk_in_flight"}, walker_walk_in_flight, SLOTS);
    check({when, " walker descriptor_read_error"}, walker_descriptor_read_error, 1);
    check({when, " regs access"}, {regs_access_done, regs_access_read_data}, 33);
    check({when, " regs commands"}, {regs_enable_valid, regs_enable_connection, regs_disable_valid,
                                     regs_disable_connection, regs_config_write_valid,
                                     regs_config_write_connection, regs_config_write}, 52);
    check({when, " regs selected_connection"}, regs_selected_connection, 6);
    check({when, " regs release"}, {regs_release_valid, regs_release_slot}, 9);
  endtask

  initial begin
    repeat (4) @(posedge clock);
    #0.1;
    check_all("in reset");
    reset = 1'b0;
    repeat (20) @(posedge clock);
    #0.1;
    check_all("after reset");
    if (errors == 0) begin
      $display("PASS tb_reset_state");
    end else begin
      $display("FAIL tb_reset_state: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
