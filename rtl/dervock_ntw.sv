// Dervock-NTW, NVMe/TCP host write engine of one 200GbE port
module dervock_ntw
  import ntw_pkg::*;
#(
  parameter int READ_TRACKER_DEPTH = 44
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         host_clk,
  input  logic         net_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         host_rst_n,
  input  logic         net_rst_n,
  input  logic         reg_rst_n,

  // AXI4 read master
  output logic         host_axi_arvalid,
  input  logic         host_axi_arready,
  output logic [0:0]   host_axi_arid,
  output logic [63:0]  host_axi_araddr,
  output logic [7:0]   host_axi_arlen,
  output logic [2:0]   host_axi_arsize,
  output logic [1:0]   host_axi_arburst,
  output logic [3:0]   host_axi_arcache,
  output logic [2:0]   host_axi_arprot,
  input  logic         host_axi_rvalid,
  output logic         host_axi_rready,
  input  logic [0:0]   host_axi_rid,
  input  logic [255:0] host_axi_rdata,
  input  logic [1:0]   host_axi_rresp,
  input  logic         host_axi_rlast,

  // doorbells
  input  logic         host_db_valid,
  output logic         host_db_ready,
  input  logic [5:0]   host_db_conn,
  input  logic [15:0]  host_db_tail,

  // PDU stream
  output logic         net_pdu_valid,
  input  logic         net_pdu_ready,
  output logic [255:0] net_pdu_data,
  output logic [5:0]   net_pdu_bytes,
  output logic         net_pdu_last,
  output logic [5:0]   net_pdu_conn,
  output logic         net_pdu_error,

  // window credits
  input  logic         net_win_valid,
  output logic         net_win_ready,
  input  logic [5:0]   net_win_conn,
  input  logic [19:0]  net_win_bytes,

  // R2T headers
  input  logic         net_r2t_valid,
  output logic         net_r2t_ready,
  input  logic [5:0]   net_r2t_conn,
  input  logic [127:0] net_r2t_data,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // The flow swaps in scan flops and stitches the chains after placement, and rewires these outputs then
  assign scan_out = '0;

  // ---------------------------------------------------------------------------------------------------------------
  // clock muxes, one beside each clock port

  logic core_clock;
  logic host_clock;
  logic net_clock;
  logic reg_clock;

  ntw_clock_mux u_core_clock_mux (.functional_clock(core_clk), .scan_clock(scan_clk), .test_mode(test_mode), .clock(core_clock));
  ntw_clock_mux u_host_clock_mux (.functional_clock(host_clk), .scan_clock(scan_clk), .test_mode(test_mode), .clock(host_clock));
  ntw_clock_mux u_net_clock_mux (.functional_clock(net_clk), .scan_clock(scan_clk), .test_mode(test_mode), .clock(net_clock));
  ntw_clock_mux u_reg_clock_mux (.functional_clock(reg_clk), .scan_clock(scan_clk), .test_mode(test_mode), .clock(reg_clock));

  // ---------------------------------------------------------------------------------------------------------------
  // resets, each in its own domain and in every domain it shares a crossing with

  logic core_reset;
  logic host_reset;
  logic net_reset;
  logic reg_reset;
  logic core_reset_in_host;
  logic core_reset_in_net;
  logic core_reset_in_reg;
  logic host_reset_in_core;
  logic net_reset_in_core;
  logic reg_reset_in_core;

  ntw_reset_sync u_core_reset (.clock(core_clock), .async_reset_n(core_rst_n), .reset(core_reset));
  ntw_reset_sync u_host_reset (.clock(host_clock), .async_reset_n(host_rst_n), .reset(host_reset));
  ntw_reset_sync u_net_reset (.clock(net_clock), .async_reset_n(net_rst_n), .reset(net_reset));
  ntw_reset_sync u_reg_reset (.clock(reg_clock), .async_reset_n(reg_rst_n), .reset(reg_reset));
  ntw_reset_sync u_core_reset_in_host (.clock(host_clock), .async_reset_n(core_rst_n), .reset(core_reset_in_host));
  ntw_reset_sync u_core_reset_in_net (.clock(net_clock), .async_reset_n(core_rst_n), .reset(core_reset_in_net));
  ntw_reset_sync u_core_reset_in_reg (.clock(reg_clock), .async_reset_n(core_rst_n), .reset(core_reset_in_reg));
  ntw_reset_sync u_host_reset_in_core (.clock(core_clock), .async_reset_n(host_rst_n), .reset(host_reset_in_core));
  ntw_reset_sync u_net_reset_in_core (.clock(core_clock), .async_reset_n(net_rst_n), .reset(net_reset_in_core));
  ntw_reset_sync u_reg_reset_in_core (.clock(core_clock), .async_reset_n(reg_rst_n), .reset(reg_reset_in_core));

  // Reset leaves. Each unit takes every reset from a register of its own, one stage behind the synchronizer,
  // so that no synchronizer drives the whole die through a buffer chain, and every unit still leaves a reset
  // in the same cycle. A host or net reset seen in the core aborts all work, and the abort leaves are taken
  // from both synchronizers directly, so they are no deeper than the others.
  logic core_reset_host_port;
  logic core_reset_net_port;
  logic core_reset_reg_port;
  logic core_reset_regs;
  logic core_reset_builder;
  logic core_reset_walker;
  logic core_reset_tracker;
  logic core_reset_assembler;
  logic core_reset_intake;
  logic core_reset_slot_table;
  logic core_reset_scheduler;
  logic core_reset_sequencer;
  logic host_abort_host_port;
  logic host_abort_regs;
  logic host_abort_assembler;
  logic net_abort_net_port;
  logic net_abort_regs;
  logic net_abort_assembler;
  logic reg_reset_in_core_leaf;
  logic abort_builder;
  logic abort_walker;
  logic abort_tracker;
  logic abort_intake;
  logic abort_slot_table;
  logic abort_scheduler;
  logic abort_sequencer;

  always_ff @(posedge core_clock) begin
    core_reset_host_port <= core_reset;
    core_reset_net_port <= core_reset;
    core_reset_reg_port <= core_reset;
    core_reset_regs <= core_reset;
    core_reset_builder <= core_reset;
    core_reset_walker <= core_reset;
    core_reset_tracker <= core_reset;
    core_reset_assembler <= core_reset;
    core_reset_intake <= core_reset;
    core_reset_slot_table <= core_reset;
    core_reset_scheduler <= core_reset;
    core_reset_sequencer <= core_reset;
    host_abort_host_port <= host_reset_in_core;
    host_abort_regs <= host_reset_in_core;
    host_abort_assembler <= host_reset_in_core;
    net_abort_net_port <= net_reset_in_core;
    net_abort_regs <= net_reset_in_core;
    net_abort_assembler <= net_reset_in_core;
    reg_reset_in_core_leaf <= reg_reset_in_core;
    abort_builder <= host_reset_in_core || net_reset_in_core;
    abort_walker <= host_reset_in_core || net_reset_in_core;
    abort_tracker <= host_reset_in_core || net_reset_in_core;
    abort_intake <= host_reset_in_core || net_reset_in_core;
    abort_slot_table <= host_reset_in_core || net_reset_in_core;
    abort_scheduler <= host_reset_in_core || net_reset_in_core;
    abort_sequencer <= host_reset_in_core || net_reset_in_core;
  end

  // the other domains' leaves, one stage deep as well
  logic host_reset_leaf;
  logic core_reset_in_host_leaf;
  logic net_reset_leaf;
  logic core_reset_in_net_leaf;
  logic net_crossing_reset_leaf;
  logic reg_reset_leaf;
  logic core_reset_in_reg_leaf;

  always_ff @(posedge host_clock) begin
    host_reset_leaf <= host_reset;
    core_reset_in_host_leaf <= core_reset_in_host;
  end

  always_ff @(posedge net_clock) begin
    net_reset_leaf <= net_reset;
    core_reset_in_net_leaf <= core_reset_in_net;
    net_crossing_reset_leaf <= net_reset || core_reset_in_net;
  end

  always_ff @(posedge reg_clock) begin
    reg_reset_leaf <= reg_reset;
    core_reset_in_reg_leaf <= core_reset_in_reg;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // host side: AXI read master, doorbells, AR and landing FIFOs

  logic          ar_valid;
  logic          ar_ready;
  ar_pair_t      ar_pair;
  logic          landing_valid;
  logic          landing_ready;
  landing_beat_t landing_beat;
  logic          doorbell_valid;
  logic          doorbell_ready;
  doorbell_t     doorbell;

  ntw_host_port u_host_port (
    .scan_enable(scan_en),
    .host_clock(host_clock),
    .host_reset(host_reset_leaf),
    .core_reset_in_host(core_reset_in_host_leaf),
    .host_axi_arvalid(host_axi_arvalid),
    .host_axi_arready(host_axi_arready),
    .host_axi_arid(host_axi_arid),
    .host_axi_araddr(host_axi_araddr),
    .host_axi_arlen(host_axi_arlen),
    .host_axi_arsize(host_axi_arsize),
    .host_axi_arburst(host_axi_arburst),
    .host_axi_arcache(host_axi_arcache),
    .host_axi_arprot(host_axi_arprot),
    .host_axi_rvalid(host_axi_rvalid),
    .host_axi_rready(host_axi_rready),
    .host_axi_rid(host_axi_rid),
    .host_axi_rdata(host_axi_rdata),
    .host_axi_rresp(host_axi_rresp),
    .host_axi_rlast(host_axi_rlast),
    .host_db_valid(host_db_valid),
    .host_db_ready(host_db_ready),
    .host_db_conn(host_db_conn),
    .host_db_tail(host_db_tail),
    .core_clock(core_clock),
    .core_reset(core_reset_host_port),
    .host_reset_in_core(host_abort_host_port),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_pair(ar_pair),
    .landing_valid(landing_valid),
    .landing_ready(landing_ready),
    .landing_beat(landing_beat),
    .doorbell_valid(doorbell_valid),
    .doorbell_ready(doorbell_ready),
    .doorbell(doorbell)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // network side: PDU stream, R2T and credit FIFOs

  logic      pdu_valid;
  logic      pdu_ready;
  pdu_beat_t pdu_beat;
  logic      r2t_valid;
  logic      r2t_ready;
  r2t_t      r2t;
  logic      credit_valid;
  logic      credit_ready;
  credit_t   credit;

  ntw_net_port u_net_port (
    .scan_enable(scan_en),
    .net_clock(net_clock),
    .net_reset(net_reset_leaf),
    .core_reset_in_net(core_reset_in_net_leaf),
    .net_crossing_reset(net_crossing_reset_leaf),
    .net_pdu_valid(net_pdu_valid),
    .net_pdu_ready(net_pdu_ready),
    .net_pdu_data(net_pdu_data),
    .net_pdu_bytes(net_pdu_bytes),
    .net_pdu_last(net_pdu_last),
    .net_pdu_conn(net_pdu_conn),
    .net_pdu_error(net_pdu_error),
    .net_win_valid(net_win_valid),
    .net_win_ready(net_win_ready),
    .net_win_conn(net_win_conn),
    .net_win_bytes(net_win_bytes),
    .net_r2t_valid(net_r2t_valid),
    .net_r2t_ready(net_r2t_ready),
    .net_r2t_conn(net_r2t_conn),
    .net_r2t_data(net_r2t_data),
    .core_clock(core_clock),
    .core_reset(core_reset_net_port),
    .net_reset_in_core(net_abort_net_port),
    .pdu_valid(pdu_valid),
    .pdu_ready(pdu_ready),
    .pdu_beat(pdu_beat),
    .r2t_valid(r2t_valid),
    .r2t_ready(r2t_ready),
    .r2t(r2t),
    .credit_valid(credit_valid),
    .credit_ready(credit_ready),
    .credit(credit)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // register port

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  ntw_reg_port u_reg_port (
    .reg_clock(reg_clock),
    .reg_reset(reg_reset_leaf),
    .core_reset_in_reg(core_reset_in_reg_leaf),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .core_clock(core_clock),
    .core_reset(core_reset_reg_port),
    .reg_reset_in_core(reg_reset_in_core_leaf),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // core signals between units

  logic [63:0]            enabled;
  logic                   context_read_valid;
  logic [5:0]             context_read_connection;
  logic [255:0]           context_read_data;
  logic                   enable_valid;
  logic [5:0]             enable_connection;
  logic                   disable_valid;
  logic [5:0]             disable_connection;
  logic                   drained;
  logic                   config_write_valid;
  logic [5:0]             config_write_connection;
  connection_config_t     config_write;
  logic [5:0]             selected_connection;
  logic [15:0]            status_head;
  logic [15:0]            status_fetch;
  logic [15:0]            status_tail;
  logic [WINDOW_WIDTH-1:0] selected_window;
  logic                   release_valid;
  logic [7:0]             release_slot;
  logic                   release_done;

  logic                   builder_request_valid;
  logic                   builder_request_ready;
  control_request_t       builder_request;
  logic                   walker_request_valid;
  logic                   walker_request_ready;
  control_request_t       walker_request;
  logic                   control_beat_valid;
  control_beat_t          control_beat;
  logic                   data_request_valid;
  logic                   data_request_ready;
  data_request_t          data_request;
  logic                   data_beat_valid;
  logic                   data_beat_ready;
  data_beat_t             data_beat;
  logic [$clog2(READ_TRACKER_DEPTH + 1) - 1:0]  tracker_data_entries;
  logic [$clog2(CONTROL_QUEUE_DEPTH + 1) - 1:0] tracker_control_entries;

  logic                   setup_valid;
  logic                   setup_ready;
  setup_request_t         setup_request;
  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0]       walk_in_flight;
  logic                   walk_valid;
  logic                   walk_ready;
  walk_request_t          walk_request;
  logic                   walk_response_valid;
  walk_response_t         walk_response;
  logic                   fill_valid;
  logic                   fill_ready;
  fill_request_t          fill_request;
  logic                   fetch_wanted_valid;
  logic [7:0]             fetch_wanted_slot;

  logic                   job_valid;
  logic                   job_ready;
  pdu_job_t               job;
  logic                   sqe_taken;
  logic [5:0]             sqe_connection;
  logic                   capsule_sent;
  logic                   h2c_sent;
  logic [5:0]             sent_connection;

  logic                   cid_wait;
  logic                   bad_r2t;
  logic                   data_read_error;
  logic                   sqe_read_error;
  logic [5:0]             sqe_read_error_connection;
  logic                   builder_descriptor_read_error;
  logic                   walker_descriptor_read_error;
  logic                   builder_sgl_error;
  logic                   table_sgl_error;

  // ---------------------------------------------------------------------------------------------------------------
  // register file and connection contexts

  ntw_regs #(
    .READ_TRACKER_DEPTH(READ_TRACKER_DEPTH)
  ) u_regs (
    .clock(core_clock),
    .reset(core_reset_regs),
    .scan_enable(scan_en),
    .host_abort(host_abort_regs),
    .net_abort(net_abort_regs),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .context_read_valid(context_read_valid),
    .context_read_connection(context_read_connection),
    .context_read_data(context_read_data),
    .enable_valid(enable_valid),
    .enable_connection(enable_connection),
    .disable_valid(disable_valid),
    .disable_connection(disable_connection),
    .drained(drained),
    .config_write_valid(config_write_valid),
    .config_write_connection(config_write_connection),
    .config_write(config_write),
    .selected_connection(selected_connection),
    .enabled(enabled),
    .sq_head(status_head),
    .sq_fetch(status_fetch),
    .sq_tail(status_tail),
    .window(selected_window),
    .slot_busy(slot_busy),
    .tracker_data_entries(8'(tracker_data_entries)),
    .tracker_control_entries(8'(tracker_control_entries)),
    .cid_wait(cid_wait),
    .bad_r2t(bad_r2t),
    .capsule_sent(capsule_sent),
    .h2c_sent(h2c_sent),
    .data_read_error(data_read_error),
    .sqe_read_error(sqe_read_error),
    .sqe_read_error_connection(sqe_read_error_connection),
    .builder_descriptor_read_error(builder_descriptor_read_error),
    .walker_descriptor_read_error(walker_descriptor_read_error),
    .builder_sgl_error(builder_sgl_error),
    .table_sgl_error(table_sgl_error),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .release_done(release_done)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // capsule builder

  ntw_capsule_builder u_capsule_builder (
    .clock(core_clock),
    .reset(core_reset_builder),
    .abort(abort_builder),
    .scan_enable(scan_en),
    .doorbell_valid(doorbell_valid),
    .doorbell_ready(doorbell_ready),
    .doorbell(doorbell),
    .enable_valid(enable_valid),
    .enable_connection(enable_connection),
    .disable_valid(disable_valid),
    .disable_connection(disable_connection),
    .enabled(enabled),
    .context_read_valid(context_read_valid),
    .context_read_connection(context_read_connection),
    .context_read_data(context_read_data),
    .control_request_valid(builder_request_valid),
    .control_request_ready(builder_request_ready),
    .control_request(builder_request),
    .control_beat_valid(control_beat_valid),
    .control_beat(control_beat),
    .setup_valid(setup_valid),
    .setup_ready(setup_ready),
    .setup_request(setup_request),
    .slot_busy(slot_busy),
    .walk_in_flight(walk_in_flight),
    .sqe_taken_valid(sqe_taken),
    .sqe_taken_connection(sqe_connection),
    .status_connection(selected_connection),
    .status_head(status_head),
    .status_fetch(status_fetch),
    .status_tail(status_tail),
    .cid_wait(cid_wait),
    .sqe_read_error(sqe_read_error),
    .sqe_read_error_connection(sqe_read_error_connection),
    .descriptor_read_error(builder_descriptor_read_error),
    .sgl_error(builder_sgl_error)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // segment walker

  ntw_segment_walker u_segment_walker (
    .clock(core_clock),
    .reset(core_reset_walker),
    .abort(abort_walker),
    .scan_enable(scan_en),
    .fetch_wanted_valid(fetch_wanted_valid),
    .fetch_wanted_slot(fetch_wanted_slot),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_request(walk_request),
    .walk_response_valid(walk_response_valid),
    .walk_response(walk_response),
    .control_request_valid(walker_request_valid),
    .control_request_ready(walker_request_ready),
    .control_request(walker_request),
    .control_beat_valid(control_beat_valid),
    .control_beat(control_beat),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_request(fill_request),
    .walk_in_flight(walk_in_flight),
    .descriptor_read_error(walker_descriptor_read_error)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // read tracker

  ntw_read_tracker #(
    .READ_TRACKER_DEPTH(READ_TRACKER_DEPTH)
  ) u_read_tracker (
    .clock(core_clock),
    .reset(core_reset_tracker),
    .abort(abort_tracker),
    .scan_enable(scan_en),
    .data_request_valid(data_request_valid),
    .data_request_ready(data_request_ready),
    .data_request(data_request),
    .builder_request_valid(builder_request_valid),
    .builder_request_ready(builder_request_ready),
    .builder_request(builder_request),
    .walker_request_valid(walker_request_valid),
    .walker_request_ready(walker_request_ready),
    .walker_request(walker_request),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_pair(ar_pair),
    .landing_valid(landing_valid),
    .landing_ready(landing_ready),
    .landing_beat(landing_beat),
    .control_beat_valid(control_beat_valid),
    .control_beat(control_beat),
    .data_beat_valid(data_beat_valid),
    .data_beat_ready(data_beat_ready),
    .data_beat(data_beat),
    .data_entries(tracker_data_entries),
    .control_entries(tracker_control_entries)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // PDU assembler

  ntw_pdu_assembler u_pdu_assembler (
    .clock(core_clock),
    .reset(core_reset_assembler),
    .scan_enable(scan_en),
    .abort_host(host_abort_assembler),
    .abort_net(net_abort_assembler),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job),
    .data_beat_valid(data_beat_valid),
    .data_beat_ready(data_beat_ready),
    .data_beat(data_beat),
    .pdu_valid(pdu_valid),
    .pdu_ready(pdu_ready),
    .pdu_beat(pdu_beat),
    .sqe_taken(sqe_taken),
    .sqe_connection(sqe_connection),
    .capsule_sent(capsule_sent),
    .h2c_sent(h2c_sent),
    .sent_connection(sent_connection),
    .data_read_error(data_read_error)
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
    .clock(core_clock),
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
    .clock(core_clock),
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
    .clock(core_clock),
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
    .pdu_written(capsule_sent || h2c_sent),
    .drain_start(disable_valid),
    .drain_connection(disable_connection),
    .drained(drained),
    .status_connection(selected_connection),
    .status_window(selected_window)
  );

  ntw_read_sequencer u_read_sequencer (
    .clock(core_clock),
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
