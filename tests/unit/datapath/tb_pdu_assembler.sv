// PDU assembler unit bench: drives jobs and data beats from the stimulus files with random gaps, stalls
// the PDU FIFO at random and logs every transfer for the reference model to check.
module tb_pdu_assembler;
  import ntw_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #1 clock = ~clock;

  logic       abort_host = 1'b0;
  logic       abort_net = 1'b0;
  logic       job_valid = 1'b0;
  logic       job_ready;
  pdu_job_t   job;
  logic       data_beat_valid = 1'b0;
  logic       data_beat_ready;
  data_beat_t data_beat;
  logic       pdu_valid;
  logic       pdu_ready = 1'b0;
  pdu_beat_t  pdu_beat;
  logic       sqe_taken;
  logic [5:0] sqe_connection;
  logic       capsule_sent;
  logic       h2c_sent;
  logic [5:0] sent_connection;
  logic       data_read_error;

  ntw_pdu_assembler u_dut (
    .clock           (clock),
    .reset           (reset),
    .abort_host      (abort_host),
    .abort_net       (abort_net),
    .scan_enable     (1'b0),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job             (job),
    .data_beat_valid (data_beat_valid),
    .data_beat_ready (data_beat_ready),
    .data_beat       (data_beat),
    .pdu_valid       (pdu_valid),
    .pdu_ready       (pdu_ready),
    .pdu_beat        (pdu_beat),
    .sqe_taken       (sqe_taken),
    .sqe_connection  (sqe_connection),
    .capsule_sent    (capsule_sent),
    .h2c_sent        (h2c_sent),
    .sent_connection (sent_connection),
    .data_read_error (data_read_error)
  );

  // stimulus
  pdu_job_t     jobs [$];
  data_beat_t   beats [$];
  int           beat_job [$];
  int           beat_number [$];

  string prefix;
  int    log_file;
  int    job_gap;
  int    beat_gap;
  int    stall;
  int    abort_host_rate;
  int    abort_net_rate;
  int    gate_beats;
  int    max_cycles;

  initial begin
    int file;
    int count;
    int job_index;
    int previous_job;
    int number;
    logic [147:0] job_bits;
    int first_byte;
    int valid_bytes;
    int read_last;
    int pdu_last;
    int error;
    logic [255:0] data;
    data_beat_t beat;
    int seed;

    if (!$value$plusargs("prefix=%s", prefix)) $fatal(1, "no +prefix");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("job_gap=%d", job_gap)) job_gap = 30;
    if (!$value$plusargs("beat_gap=%d", beat_gap)) beat_gap = 30;
    if (!$value$plusargs("stall=%d", stall)) stall = 30;
    if (!$value$plusargs("abort_host=%d", abort_host_rate)) abort_host_rate = 0;
    if (!$value$plusargs("abort_net=%d", abort_net_rate)) abort_net_rate = 0;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 2000000;
    gate_beats = (abort_host_rate != 0) || (abort_net_rate != 0);
    void'($urandom(seed));

    file = $fopen({prefix, "jobs.hex"}, "r");
    if (file == 0) $fatal(1, "cannot open %sjobs.hex", prefix);
    while ($fscanf(file, "%h\n", job_bits) == 1) begin
      jobs.push_back(pdu_job_t'(job_bits));
    end
    $fclose(file);

    file = $fopen({prefix, "beats.hex"}, "r");
    if (file == 0) $fatal(1, "cannot open %sbeats.hex", prefix);
    previous_job = -1;
    number = 0;
    while (1) begin
      count = $fscanf(file, "%d %d %d %d %d %d %h\n", job_index, first_byte, valid_bytes, read_last,
                      pdu_last, error, data);
      if (count != 7) break;
      beat.data = data;
      beat.first_byte = 5'(first_byte);
      beat.valid_bytes = 6'(valid_bytes);
      beat.read_last = 1'(read_last);
      beat.pdu_last = 1'(pdu_last);
      beat.error = 1'(error);
      number = (job_index == previous_job) ? number + 1 : 0;
      previous_job = job_index;
      beats.push_back(beat);
      beat_job.push_back(job_index);
      beat_number.push_back(number);
    end
    $fclose(file);
    if (jobs.size() == 0) $fatal(1, "no jobs read");

    log_file = $fopen({prefix, "log.txt"}, "w");
    repeat (4) @(posedge clock);
    reset <= 1'b0;
  end

  // driving and logging
  int cycle = 0;
  int job_pointer = 0;
  int beat_pointer = 0;
  int accepted_jobs = 0;
  int idle_cycles = 0;
  int abort_cycles_left = 0;
  int abort_start = 0;
  int abort_kind = 0;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  always @(posedge clock) begin
    if (!reset) begin
      cycle <= cycle + 1;

      // transfers of this cycle
      if (job_valid && job_ready) begin
        $fwrite(log_file, "J %0d %0d\n", cycle, job_pointer);
        job_pointer = job_pointer + 1;
        accepted_jobs = job_pointer;
      end
      if (data_beat_valid && data_beat_ready) begin
        $fwrite(log_file, "B %0d %0d %0d\n", cycle, beat_job[beat_pointer], beat_number[beat_pointer]);
        beat_pointer = beat_pointer + 1;
      end
      if (pdu_valid && pdu_ready) begin
        $fwrite(log_file, "O %0d %0d %0d %0d %0d %064h\n", cycle, pdu_beat.bytes, pdu_beat.last,
                pdu_beat.connection, pdu_beat.error, pdu_beat.data);
      end
      if (sqe_taken) $fwrite(log_file, "S %0d %0d\n", cycle, sqe_connection);
      if (capsule_sent) $fwrite(log_file, "C %0d %0d\n", cycle, sent_connection);
      if (h2c_sent) $fwrite(log_file, "H %0d %0d\n", cycle, sent_connection);
      if (data_read_error) $fwrite(log_file, "E %0d\n", cycle);

      // aborts: the beats of every job taken so far will never come
      if (abort_cycles_left > 0) begin
        abort_cycles_left = abort_cycles_left - 1;
        if (abort_cycles_left == 0) begin
          if (abort_kind == 1) $fwrite(log_file, "A %0d %0d\n", abort_start, cycle + 1);
          abort_kind = 0;
          while ((beat_pointer < beats.size()) && (beat_job[beat_pointer] < accepted_jobs)) begin
            beat_pointer = beat_pointer + 1;
          end
        end
      end else if ((abort_host_rate != 0) && (($urandom % 10000) < abort_host_rate)) begin
        abort_kind = 1;
        abort_start = cycle + 1;
        abort_cycles_left = 1 + ($urandom % 20);
      end else if ((abort_net_rate != 0) && (($urandom % 10000) < abort_net_rate)) begin
        abort_kind = 2;
        $fwrite(log_file, "N %0d\n", cycle + 1);
        abort_cycles_left = 1 + ($urandom % 20);
      end
      abort_host <= abort_kind == 1;
      abort_net <= abort_kind == 2;

      // next valids, held until taken; jobs may still come during a host abort
      if (abort_kind == 2) begin
        job_valid <= 1'b0;
      end else if (!(job_valid && !job_ready)) begin
        job_valid <= (job_pointer < jobs.size()) && !chance(job_gap);
        if (job_pointer < jobs.size()) job <= jobs[job_pointer];
      end

      if (abort_kind != 0) begin
        data_beat_valid <= 1'b0;
      end else if (!(data_beat_valid && !data_beat_ready)) begin
        data_beat_valid <= (beat_pointer < beats.size()) && !chance(beat_gap)
                           && (!gate_beats || (beat_job[beat_pointer] < accepted_jobs));
        if (beat_pointer < beats.size()) data_beat <= beats[beat_pointer];
      end

      pdu_ready <= !chance(stall);

      // end of the run
      if ((job_pointer == jobs.size()) && (beat_pointer == beats.size()) && !pdu_valid) begin
        idle_cycles = idle_cycles + 1;
      end else begin
        idle_cycles = 0;
      end
      if (idle_cycles == 300) begin
        $fwrite(log_file, "END %0d\n", cycle);
        $fclose(log_file);
        $finish;
      end
      if (cycle == max_cycles) begin
        $fwrite(log_file, "TIMEOUT %0d jobs %0d beats %0d\n", cycle, job_pointer, beat_pointer);
        $fclose(log_file);
        $display("TIMEOUT");
        $finish;
      end
    end
  end

endmodule
