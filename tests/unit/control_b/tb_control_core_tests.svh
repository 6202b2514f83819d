// Directed tests of tb_control_core, run in sequence with a reset between them

  task automatic start_test(input string name);
    test_name = name;
    $display("TEST %s", name);
    reset_all();
  endtask

  function automatic void expect_idle_slots(input string where);
    if (slot_busy != '0) begin
      fail($sformatf("%s: slots still busy %h", where, slot_busy));
    end
  endfunction

  // capsule without data and capsules with in-capsule data in one and in two blocks
  task automatic test_capsules();
    start_test("capsules");
    configure(0, 4096, 0, 1, 1);
    give_credit(0, 20000);
    post(5, 0, 8'h12, 0, 0, 64'h1000, 0, 0, 0, 0);
    post(6, 0, 8'h00, 3000, 1, 64'h1040, 0, 64'h2000_0013, 3000, 0);
    post_two_blocks(7, 0, 1500, 64'h1080, 64'h3000_01F0, 700, 64'h4000_0005, 900);
    wait_idle(2000);
    expect_equal(capsule_count, 3, "capsules");
    expect_equal(pdu_count, 3, "PDUs");
    expect_idle_slots("capsules");
  endtask

  // R2T for a write in one Data Block, split at MAXH2CDATA, with the latency bound on the first R2T
  task automatic test_r2t_block();
    start_test("r2t_block");
    configure(1, 4096, 0, 1, 1);
    give_credit(1, 40000);
    post(9, 1, 8'h77, 10000, 0, 64'h5000, 0, 64'h6000_0007, 10000, 0);
    wait_idle(500);
    expect_busy(9, 1, "after capsule");
    open_r2t(9, 16'h0A0B, 0, 6000);
    wait_idle(1000);
    expect_latency("r2t_block first R2T");
    open_r2t(9, 16'h0A0C, 6000, 4000);
    wait_idle(1000);
    expect_latency("r2t_block second R2T");
    expect_equal(h2c_count, 3, "H2C PDUs");
    expect_idle_slots("r2t_block");
  endtask

  // chained lists of 1 KiB blocks at an odd skew, R2Ts that skip ahead of the known blocks
  task automatic test_r2t_list();
    start_test("r2t_list");
    configure(2, 4096, 3, 0, 1);
    give_credit(2, 60000);
    build_list(20, 64'h7000_0000, 64'h8000_0000, 9, 1024, 3, 3);
    post(20, 2, 8'h01, 9216, 0, 64'h9000, 2, 64'h7000_0000, 48, 0);
    wait_idle(1000);
    open_r2t(20, 1, 0, 1000);
    wait_idle(1000);
    open_r2t(20, 2, 5000, 3000);
    wait_idle(2000);
    open_r2t(20, 3, 8000, 1216);
    wait_idle(2000);
    if (command[20].r2t_open || h2c_count < 3) begin
      fail($sformatf("r2t_list: %0d H2C PDUs, R2T open %0d", h2c_count, command[20].r2t_open));
    end
    expect_idle_slots("r2t_list");
  endtask

  // dropped R2Ts: each rule of the acceptance check, then a good one
  task automatic test_bad_r2t();
    start_test("bad_r2t");
    configure(3, 4096, 0, 1, 1);
    configure(4, 4096, 0, 1, 1);
    give_credit(3, 40000);
    send_r2t(3, 16'h0033, 1, 0, 100);
    wait_idle(200);
    post(33, 3, 8'h44, 2000, 0, 64'hA000, 0, 64'hB000_0000, 4000, 0);
    wait_idle(500);
    send_r2t(4, 16'h4421, 1, 0, 100);
    send_r2t(3, 16'h4521, 1, 0, 100);
    send_r2t(3, 16'h4421, 1, 1900, 101);
    send_r2t(3, 16'h4421, 1, 100, 0);
    send_r2t(3, 16'h4421, 1, 32'h0100_0000, 10);
    wait_idle(500);
    expect_equal(bad_r2t_count, 6, "bad R2Ts");
    expect_busy(33, 1, "after bad R2Ts");
    open_r2t(33, 7, 0, 1000);
    send_r2t(3, 16'h4421, 8, 1000, 1000);
    wait_idle(1000);
    expect_equal(bad_r2t_count, 7, "bad R2Ts with one for an ACTIVE slot");
    open_r2t(33, 9, 1000, 1000);
    wait_idle(1000);
    expect_equal(h2c_count, 2, "H2C PDUs");
    expect_idle_slots("bad_r2t");
  endtask

  // window exhaustion, credits a byte at a time, and a credit in the grant cycle
  task automatic test_window();
    int hd;
    start_test("window");
    configure(5, 4096, 0, 1, 1);
    post(40, 5, 0, 0, 0, 64'hC000, 0, 0, 0, 0);
    repeat (40) tick();
    expect_equal(pdu_count, 0, "PDUs without window");
    give_credit(5, 75);
    repeat (40) tick();
    expect_equal(pdu_count, 0, "PDUs with one byte short");
    give_credit(5, 1);
    wait_idle(200);
    expect_equal(pdu_count, 1, "PDUs with the window exact");
    post(41, 5, 0, 8192, 0, 64'hC040, 0, 64'hD000_0000, 8192, 0);
    for (int i = 0; i < 76; i++) begin
      give_credit(5, 1);
    end
    wait_idle(400);
    open_r2t(41, 3, 0, 8192);
    for (int i = 0; i < 300; i++) begin
      give_credit(5, 28);
      tick();
    end
    give_credit(5, 100000 - 8400);
    wait_idle(2000);
    expect_equal(h2c_count, 2, "H2C PDUs");
    status_connection <= 6'd5;
    repeat (3) tick();
    expect_equal(int'(status_window), credit_total[5] - plen_total[5], "window after the run");
    expect_idle_slots("window");
  endtask

  // SLOT_RELEASE in each state
  task automatic test_release();
    start_test("release");
    configure(6, 4096, 0, 1, 1);
    release_and_wait(100);
    expect_busy(100, 0, "release of a FREE slot");

    // CAPSULE: freed when the capsule is issued, without waiting for an R2T
    post(101, 6, 0, 5000, 0, 64'hE000, 0, 64'hE100_0000, 5000, 0);
    repeat (10) tick();
    release_and_wait(101);
    expect_busy(101, 1, "release in CAPSULE");
    give_credit(6, 76);
    wait_idle(300);
    expect_busy(101, 0, "capsule of a released slot issued");

    // WAIT: freed at once
    post(102, 6, 0, 5000, 0, 64'hE040, 0, 64'hE200_0000, 5000, 0);
    give_credit(6, 76);
    wait_idle(300);
    expect_busy(102, 1, "WAIT");
    release_and_wait(102);
    repeat (2) tick();
    expect_busy(102, 0, "release in WAIT");
    send_r2t(6, 102, 1, 0, 100);
    wait_idle(300);
    expect_equal(bad_r2t_count, 1, "R2T after release");

    // ACTIVE with a ready plan: no PDU after the release
    post(103, 6, 0, 12288, 0, 64'hE080, 0, 64'hE300_0000, 12288, 0);
    give_credit(6, 76 + 4128);
    wait_idle(300);
    open_r2t(103, 5, 0, 12288);
    wait_idle(400);
    expect_equal(h2c_count, 1, "H2C PDUs before the release");
    release_and_wait(103);
    give_credit(6, 20000);
    wait_idle(400);
    expect_equal(h2c_count, 1, "H2C PDUs after the release");
    expect_busy(103, 0, "release in ACTIVE");
    command[103].r2t_open = 1'b0;

    // FAILED by a descriptor read error, then released
    host_descriptor[64'hF000_0000] = descriptor(0, 64'hF100_0000, 4096);
    descriptor_error[64'hF000_0000] = 1'b1;
    post(104, 6, 0, 4096, 0, 64'hE0C0, 3, 64'hF000_0000, 16, 0);
    wait_idle(400);
    expect_busy(104, 1, "FAILED");
    release_and_wait(104);
    repeat (2) tick();
    expect_busy(104, 0, "release in FAILED");

    // M2: a release with a descriptor read in flight waits for the read
    host_descriptor[64'hF200_0000] = descriptor(0, 64'hF300_0000, 4096);
    walker_fill_delay[105] = 400;
    post(105, 6, 0, 4096, 0, 64'hE100, 3, 64'hF200_0000, 16, 0);
    wait_idle(100);
    repeat (60) tick();
    release_and_wait(105);
    repeat (20) tick();
    expect_busy(105, 1, "release with a descriptor read in flight");
    wait_idle(1000);
    expect_busy(105, 0, "after the descriptor read returned");
    expect_idle_slots("release");
  endtask

  // an SGL error found by the builder: the record is set up FAILED, its capsule still leaves without data
  task automatic test_failed_setup();
    start_test("failed_setup");
    configure(11, 4096, 0, 1, 0);
    give_credit(11, 1000);
    post(120, 11, 0, 4096, 0, 64'h1_1000, 0, 0, 0, 1);
    wait_idle(300);
    expect_equal(capsule_count, 1, "capsules of the failed command");
    expect_busy(120, 1, "FAILED after its capsule");
    send_r2t(11, 120, 1, 0, 100);
    wait_idle(300);
    expect_equal(bad_r2t_count, 1, "R2T for a FAILED slot");
    expect_equal(h2c_count, 0, "H2C PDUs of a FAILED slot");
    release_and_wait(120);
    tick();
    tick();
    expect_busy(120, 0, "released FAILED slot");
  endtask

  // an abort in mid-flight, then the engine starts afresh
  task automatic test_abort();
    start_test("abort");
    configure(7, 4096, 0, 1, 1);
    configure(8, 4096, 0, 1, 1);
    give_credit(7, 100000);
    give_credit(8, 100000);
    post(110, 7, 0, 20000, 0, 64'h1_0000, 0, 64'h1100_0000, 20000, 0);
    post(111, 8, 0, 20000, 0, 64'h1_0040, 0, 64'h1200_0000, 20000, 0);
    wait_idle(400);
    open_r2t(110, 1, 0, 20000);
    open_r2t(111, 2, 0, 20000);
    tracker_stall = 1'b1;
    repeat (30) tick();
    abort <= 1'b1;
    enabled <= '0;
    repeat (5) tick();
    abort <= 1'b0;
    tracker_stall = 1'b0;
    tick();
    expect_idle_slots("abort");
    status_connection <= 6'd7;
    repeat (3) tick();
    expect_equal(int'(status_window), 0, "window after abort");
    jobs.delete();
    reads.delete();
    read_started = 1'b0;
    command[110].active = 1'b0;
    command[111].active = 1'b0;
    credit_total[7] = 0;
    plen_total[7] = 0;
    enable(7);
    give_credit(7, 10000);
    h2c_count = 0;
    post(110, 7, 1, 3000, 0, 64'h1_0080, 0, 64'h1300_0000, 3000, 0);
    wait_idle(400);
    open_r2t(110, 3, 0, 3000);
    wait_idle(400);
    expect_equal(h2c_count, 1, "H2C PDUs after abort");
    expect_idle_slots("after abort");
  endtask

  // credits of a disabled connection are dropped, and every enable zeroes the window
  task automatic test_enable();
    start_test("enable");
    status_connection <= 6'd9;
    give_dropped_credit(9, 5000);
    repeat (10) tick();
    expect_equal(int'(status_window), 0, "window of a disabled connection after a credit");
    configure(9, 4096, 0, 1, 1);
    give_credit(9, 3000);
    repeat (10) tick();
    expect_equal(int'(status_window), 3000, "window after enable and credit");
    enabled[9] <= 1'b0;
    give_dropped_credit(9, 700);
    repeat (10) tick();
    expect_equal(int'(status_window), 3000, "window kept by a disable, credit dropped");
    enable(9);
    repeat (10) tick();
    expect_equal(int'(status_window), 0, "window after a second enable");
    give_credit(9, 500);
    repeat (10) tick();
    enable(9);
    repeat (10) tick();
    expect_equal(int'(status_window), 0, "window after an enable of an enabled connection");
    credit_total[9] = 0;

    // a credit right behind the enable counts on the zeroed window
    enabled[9] <= 1'b0;
    give_dropped_credit(9, 900);
    repeat (10) tick();
    enable(9);
    give_credit(9, 76);
    repeat (10) tick();
    expect_equal(int'(status_window), 76, "window after credits around an enable");
    post(50, 9, 0, 0, 0, 64'hE000, 0, 0, 0, 0);
    wait_idle(200);
    expect_equal(pdu_count, 1, "capsule on the credit after the enable");
    expect_idle_slots("enable");
  endtask

  // A disabled connection's jobs leave its list without PDUs: a released CAPSULE or ACTIVE slot is freed, even behind
  // another job, and a slot without a release fails and waits for one.
  task automatic test_disable();
    start_test("disable");
    configure(12, 4096, 0, 1, 1);
    give_credit(12, 76);
    post(130, 12, 0, 12288, 0, 64'h1_2000, 0, 64'h1400_0000, 12288, 0);
    wait_idle(300);
    open_r2t(130, 7, 0, 12288);
    post(131, 12, 0, 0, 0, 64'h1_2040, 0, 0, 0, 0);
    post(132, 12, 0, 0, 0, 64'h1_2080, 0, 0, 0, 0);
    wait_idle(300);
    expect_equal(pdu_count, 1, "PDUs before the disable");
    enabled[12] <= 1'b0;
    repeat (2) tick();
    release_and_wait(131);
    release_and_wait(130);
    wait_idle(200);
    expect_busy(130, 0, "ACTIVE slot released on a disabled connection");
    expect_busy(131, 0, "CAPSULE slot behind it released");
    expect_busy(132, 1, "CAPSULE slot of a disabled connection without a release");
    release_and_wait(132);
    repeat (2) tick();
    expect_busy(132, 0, "dropped CAPSULE slot released");
    expect_equal(pdu_count, 1, "PDUs after the disable");
    command[130].r2t_open = 1'b0;
    command[131].active = 1'b0;
    command[132].active = 1'b0;

    // the connection's next life sends only its own capsule
    enable(12);
    give_credit(12, 1000);
    post(131, 12, 1, 0, 0, 64'h1_20C0, 0, 0, 0, 0);
    wait_idle(300);
    expect_equal(pdu_count, 2, "PDUs after the enable");

    // The drain that an enable waits for ends only when the list is empty and the connection's PDUs have reached
    // the assembler, which the bench counts as written. The sequencer takes two, and the third capsule is dropped.
    assembler_stall = 1'b1;
    post(132, 12, 1, 0, 0, 64'h1_2100, 0, 0, 0, 0);
    post(133, 12, 1, 0, 0, 64'h1_2140, 0, 0, 0, 0);
    post(134, 12, 1, 0, 0, 64'h1_2180, 0, 0, 0, 0);
    repeat (40) tick();
    enabled[12] <= 1'b0;
    drain_start <= 1'b1;
    drain_connection <= 6'd12;
    tick();
    drain_start <= 1'b0;
    repeat (60) tick();
    expect_equal(int'(drained), 0, "drained with PDUs of the connection in the sequencer");
    expect_busy(134, 1, "dropped capsule's slot");
    assembler_stall = 1'b0;
    wait_idle(300);
    expect_equal(int'(drained), 1, "drained once the PDUs have gone");
    expect_equal(pdu_count, 4, "PDUs of a connection disabled with two granted");
    release_and_wait(134);
    command[134].active = 1'b0;
    repeat (2) tick();
    expect_idle_slots("disable");
  endtask

  // M1: a FAILED slot with its capsule job queued keeps its release until the capsule is issued
  task automatic test_m1();
    start_test("m1_failed_release");
    configure(0, 4096, 0, 1, 1);
    post(0, 0, 0, 0, 0, 64'h2_0000, 0, 0, 0, 0);
    host_descriptor[64'h2100_0000] = descriptor(0, 64'h2200_0000, 4096);
    descriptor_error[64'h2100_0000] = 1'b1;
    post(1, 0, 0, 8192, 0, 64'h2_0040, 3, 64'h2100_0000, 16, 0);
    wait_idle(300);
    release_and_wait(1);
    repeat (20) tick();
    expect_busy(1, 1, "FAILED slot with its capsule queued");
    command[1].failed = 1'b1;
    give_credit(0, 76 * 2);
    wait_idle(400);
    expect_busy(1, 0, "after the failed capsule");
    expect_equal(capsule_count, 2, "capsules");
    give_credit(0, 76);
    post(1, 0, 1, 0, 0, 64'h2_0080, 0, 0, 0, 0);
    wait_idle(300);
    expect_equal(capsule_count, 3, "capsules after reuse");
    expect_idle_slots("m1");
  endtask

  // M5: the slot's descriptor read returns 1, 2 or 3 cycles after the R2T leaves the FIFO
  task automatic test_m5();
    for (int delay = 1; delay <= 3; delay++) begin
      int pop;
      start_test($sformatf("m5_fill_after_%0d", delay));
      configure(2, 4096, 0, 1, 1);
      give_credit(2, 60000);
      build_list(30, 64'h3000_0030, 64'h3100_0000, 4, 1024, 0, 8);
      walker_hold_slot = 30;
      walker_hold_from = 1;
      walker_hold_until = cycle + 100000;
      post(30, 2, 0, 4096, 0, 64'h3_0000, 3, 64'h3000_0030, 64, 0);
      wait_idle(300);
      // the first read brings both blocks, and a PDU that ends inside the second has the slot read again
      open_r2t(30, 1, 0, 1536);
      wait_idle(600);
      expect_equal(fill_queue.size(), 1, "descriptor reads held");
      fill_seen_slot = 30;
      // the intake's register hands the R2T to the idle table in the cycle after it is offered
      walker_hold_until = cycle + delay + 1;
      open_r2t(30, 2, 1536, 256);
      tick();
      while (r2t_pop_cycle.size() < 2) begin
        tick();
      end
      pop = r2t_pop_cycle[$];
      wait_idle(600);
      expect_equal(fill_seen_cycle - pop, delay, "cycles from the R2T pop to the fill");
      expect_latency($sformatf("m5 fill after %0d", delay));
      open_r2t(30, 3, 1792, 2304);
      wait_idle(1500);
      expect_idle_slots("m5");
    end
  endtask

  // M6: the R2T starts in the current block and runs past the known blocks
  task automatic test_m6();
    start_test("m6_partial_plan");
    configure(3, 4096, 0, 1, 1);
    give_credit(3, 60000);
    build_list(40, 64'h4000_0030, 64'h4100_0000, 5, 1024, 0, 8);
    walker_hold_slot = 40;
    walker_hold_from = 1;
    walker_hold_until = cycle + 100000;
    post(40, 3, 0, 5120, 0, 64'h4_0000, 3, 64'h4000_0030, 80, 0);
    wait_idle(300);
    open_r2t(40, 1, 512, 4096);
    wait_idle(300);
    expect_latency("m6");
    expect_equal(h2c_count, 1, "H2C PDUs with the next block unknown");
    walker_hold_until = 0;
    wait_idle(2000);
    expect_equal(h2c_count, 3, "H2C PDUs once the blocks are known");
    open_r2t(40, 2, 4608, 512);
    wait_idle(1000);
    expect_idle_slots("m6");
  endtask

  // M3: a setup waits while an R2T is in the FIFO, so a stale R2T meets the old slot
  task automatic test_m3();
    bit refused;
    start_test("m3_stale_r2t");
    configure(4, 4096, 0, 1, 1);
    give_credit(4, 60000);
    post(50, 4, 0, 4000, 0, 64'h5_0000, 0, 64'h5100_0000, 4000, 0);
    wait_idle(300);
    release_and_wait(50);
    repeat (2) tick();
    expect_busy(50, 0, "released");
    tracker_stall = 1'b1;
    send_r2t(4, 16'h0032, 1, 0, 4000);
    setup_watch = 1'b1;
    setup_during_r2t = 1'b0;
    post(50, 4, 0, 4000, 0, 64'h5_0040, 0, 64'h5200_0000, 4000, 0);
    setup_watch = 1'b0;
    refused = !setup_during_r2t;
    if (!refused) begin
      fail("setup taken while an R2T was pending");
    end
    tracker_stall = 1'b0;
    wait_idle(400);
    expect_equal(bad_r2t_count, 1, "stale R2T dropped");
    expect_equal(h2c_count, 0, "H2C PDUs of the stale R2T");
    open_r2t(50, 2, 0, 4000);
    wait_idle(800);
    expect_equal(h2c_count, 1, "H2C PDUs of the new command");
    expect_idle_slots("m3");
  endtask

  // M7: the last PDU frees the slot while its release is on the way; the next command is not hit
  task automatic test_m7();
    start_test("m7_release_after_free");
    configure(5, 4096, 0, 1, 1);
    give_credit(5, 60000);
    post(3, 5, 0, 2000, 0, 64'h6_0000, 0, 64'h6100_0000, 2000, 0);
    wait_idle(300);
    open_r2t(3, 1, 0, 2000);
    wait_idle(300);
    release_and_wait(3);
    post(3, 5, 1, 2000, 0, 64'h6_0040, 0, 64'h6200_0000, 2000, 0);
    wait_idle(300);
    open_r2t(3, 2, 0, 2000);
    wait_idle(300);
    expect_equal(h2c_count, 2, "H2C PDUs");
    expect_equal(bad_r2t_count, 0, "bad R2Ts");
    expect_idle_slots("m7");
  endtask

  // MAXH2CDATA of 8 KiB with CPDA 23, and one without digests
  task automatic test_split();
    start_test("split");
    configure(9, 8192, 23, 1, 1);
    configure(10, 4096, 1, 0, 0);
    give_credit(9, 100000);
    give_credit(10, 100000);
    post(60, 9, 0, 20000, 0, 64'h7_0000, 0, 64'h7100_0011, 20000, 0);
    post(61, 10, 0, 9000, 0, 64'h7_0040, 0, 64'h7200_0000, 9000, 0);
    wait_idle(400);
    open_r2t(60, 1, 0, 20000);
    open_r2t(61, 1, 0, 9000);
    wait_idle(3000);
    expect_equal(h2c_count, 6, "H2C PDUs");
    expect_idle_slots("split");
  endtask

  // Reads across a 16 MiB boundary, which carries into address[63:24]: in a later read of an H2C PDU's block,
  // at the start of a block's later reads, and in the next block of a capsule, at the start and in a later read
  task automatic test_carry();
    start_test("carry");
    configure(11, 8192, 0, 1, 1);
    configure(12, 8192, 0, 0, 1);
    give_credit(11, 100000);
    give_credit(12, 100000);
    post(70, 11, 0, 6000, 0, 64'h8_0000, 0, 64'h0000_00FF_FFFF_F811, 6000, 0);
    post(71, 12, 0, 5000, 0, 64'h8_0040, 0, 64'h0000_0AFF_FFFF_FC07, 5000, 0);
    post_two_blocks(72, 11, 3200, 64'h8_0080, 64'h0000_0B00_0000_0040, 200, 64'h0000_0BFF_FFFF_FA20, 3000);
    post_two_blocks(73, 12, 2200, 64'h8_00C0, 64'h0000_0C00_0000_0000, 100, 64'h0000_0CFF_FFFF_FE20, 2100);
    wait_idle(2000);
    open_r2t(70, 1, 0, 6000);
    open_r2t(71, 1, 0, 5000);
    wait_idle(3000);
    expect_equal(capsule_count, 4, "capsules");
    expect_equal(h2c_count, 2, "H2C PDUs");
    expect_idle_slots("carry");
  endtask

  // A plan that starts while an R2T of another connection waits on its busy slot takes its own connection's
  // MAXH2CDATA and overhead. The dropped R2Ts keep one waiting in every cycle that the port is free.
  task automatic test_plan_setting();
    start_test("plan_setting");
    configure(6, 4096, 0, 0, 0);
    configure(7, 8192, 23, 1, 1);
    give_credit(6, 60000);
    build_list(70, 64'h5000_0030, 64'h5100_0000, 5, 1024, 0, 8);
    walker_hold_slot = 70;
    walker_hold_from = 1;
    walker_hold_until = cycle + 100000;
    post(70, 6, 0, 5120, 0, 64'h5_8000, 3, 64'h5000_0030, 80, 0);
    wait_idle(300);
    open_r2t(70, 1, 0, 5120);
    wait_idle(300);
    expect_equal(h2c_count, 1, "H2C PDUs with the later blocks unknown");
    for (int i = 0; i < 60; i++) begin
      send_r2t(7, 16'h0050, i, 0, 100);
    end
    walker_hold_until = 0;
    wait_idle(2000);
    expect_equal(bad_r2t_count, 60, "dropped R2Ts");
    if (command[70].r2t_open) begin
      fail("plan_setting: R2T still open");
    end
    expect_idle_slots("plan_setting");
  endtask

  // many connections and commands at once, with random credits, stalls and list shapes
  task automatic test_mix();
    int slots_done;
    bit all_done;
    start_test("mix");
    for (int c = 0; c < 12; c++) begin
      configure(c, c % 3 == 0 ? 8192 : 4096, c % 5, c % 2, 1);
    end
    mix_run = 1'b1;
    mix_r2t = 1'b1;
    for (int s = 0; s < 36; s++) begin
      int connection;
      int length;
      connection = s % 12;
      length = 1000 + (s * 1777) % 15000;
      if (s % 4 == 0) begin
        post(s, connection, s, length, 0, 64'h10_0000 + 64 * s, 0, 64'h2000_0000 + 64'h10_0000 * s + s,
             length, 0);
      end else if (s % 4 == 1) begin
        post(s, connection, s, length % 3000 + 1, 1, 64'h10_0000 + 64 * s, 0,
             64'h2000_0000 + 64'h10_0000 * s + 7, length % 3000 + 1, 0);
      end else begin
        int blocks;
        int per_list;
        blocks = (length + 1023) / 1024;
        per_list = s % 4 == 2 ? 3 : 64;
        command[s].block_address.delete();
        command[s].block_length.delete();
        build_list(s, 64'h4000_0000 + 64'h100_0000 * s, 64'h6000_0000 + 64'h100_0000 * s, blocks, 1024,
                   s % 32, per_list);
        post_list(s, connection, blocks * 1024, 64'h10_0000 + 64 * s, 64'h4000_0000 + 64'h100_0000 * s,
                  blocks, per_list);
      end
    end
    repeat (8000) tick();
    mix_run = 1'b0;
    for (int c = 0; c < 12; c++) begin
      give_credit(c, 100000);
    end
    wait_idle(20000);
    repeat (200) tick();
    wait_idle(20000);
    mix_r2t = 1'b0;
    slots_done = 0;
    for (int s = 0; s < 36; s++) begin
      if (!slot_busy[s]) begin
        slots_done++;
      end
    end
    expect_equal(slots_done, 36, "commands finished");
    for (int s = 0; s < 36; s++) begin
      if (slot_busy[s]) begin
        $display("  busy slot %0d conn %0d length %0d capsules %0d h2c %0d r2t open %0d end %0d next %0d plan %0d empty %0d head %0d window %0d fits %0d", s,
                 command[s].connection, command[s].data_length, command[s].capsules, command[s].h2c_pdus,
                 command[s].r2t_open, command[s].r2t_end, command[s].r2t_next,
                 u_scheduler.plan_state[command[s].connection], u_scheduler.empty[command[s].connection],
                 u_scheduler.head[command[s].connection], u_scheduler.window[command[s].connection],
                 u_scheduler.fits[command[s].connection]);
      end
    end
    $display("  mix: %0d capsules, %0d H2C PDUs, %0d fills offered right behind another", capsule_count,
             h2c_count, fill_back_to_back);
  endtask

  bit mix_run = 1'b0;
  bit mix_r2t = 1'b0;
  bit setup_watch = 1'b0;
  bit setup_during_r2t = 1'b0;

  always @(posedge clock) begin
    if (setup_watch && setup_valid && setup_ready && r2t_queue.size() != 0) begin
      setup_during_r2t = 1'b1;
    end
  end

  initial begin
    forever begin
      tick();
      if (mix_run) begin
        for (int i = 0; i < 3000 && mix_run; i++) begin
          give_credit(i % 12, 100 + (i * 37) % 900);
          repeat (1 + i % 2) tick();
        end
        while (mix_run) begin
          tick();
        end
      end
    end
  end

  initial begin
    forever begin
      tick();
      if (mix_run) begin
        for (int i = 0; i < 6000 && mix_run; i++) begin
          tracker_stall = (i % 17) < 3;
          assembler_stall = (i % 29) < 5;
          tick();
        end
        tracker_stall = 1'b0;
        assembler_stall = 1'b0;
        while (mix_run) begin
          tick();
        end
      end
    end
  end

  // R2Ts in two halves, each once the slot waits for it
  initial begin
    forever begin
      repeat (25) tick();
      if (mix_r2t) begin
        for (int s = 0; s < 36; s++) begin
          if (command[s].active && !command[s].in_capsule && command[s].capsules != 0 && !command[s].r2t_open
              && command[s].r2t_end < command[s].data_length && slot_busy[s]) begin
            int half;
            half = command[s].data_length / 2;
            if (command[s].r2t_end == 0) begin
              open_r2t(s, s, 0, half);
            end else begin
              open_r2t(s, s + 100, half, command[s].data_length - half);
            end
          end
        end
      end
    end
  end

  initial begin
    test_capsules();
    test_r2t_block();
    test_r2t_list();
    test_bad_r2t();
    test_window();
    test_release();
    test_failed_setup();
    test_abort();
    test_enable();
    test_disable();
    test_m1();
    test_m5();
    test_m6();
    test_m3();
    test_m7();
    test_split();
    test_carry();
    test_plan_setting();
    test_mix();
    if (errors == 0) begin
      $display("PASS tb_control_core");
    end else begin
      $display("FAIL tb_control_core: %0d errors", errors);
    end
    $finish;
  end
