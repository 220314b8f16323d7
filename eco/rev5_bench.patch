--- a/tb/hebe_hre_tb.sv
+++ b/tb/hebe_hre_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] REG_REBUILD_CYCLES = 12'h01C;
   localparam logic [11:0] REG_BYTES_IN       = 12'h020;
 
-  localparam logic [31:0] ID_VALUE = 32'h4852_4504;
+  localparam logic [31:0] ID_VALUE = 32'h4852_4505;
 
   localparam int COMMAND_NEW       = 1;
   localparam int COMMAND_APPEND    = 2;
--- a/tests/hebe_hre_apb_tb.sv
+++ b/tests/hebe_hre_apb_tb.sv
@@ -20,7 +20,7 @@
   localparam int LISTED_COUNT = 9;
   localparam int WORD_COUNT   = 1024;
 
-  localparam logic [31:0] ID_VALUE = 32'h4852_4504;
+  localparam logic [31:0] ID_VALUE = 32'h4852_4505;
 
   localparam int COMMAND_NEW       = 1;
   localparam int COMMAND_APPEND    = 2;
--- a/tests/hebe_hre_rebuild_tb.sv
+++ b/tests/hebe_hre_rebuild_tb.sv
@@ -927,6 +927,446 @@
       fail("no abort came while the rebuild ran");
   endtask
 
+  // STARTS IN THE FIRST CYCLE OF AN APPEND
+  // NEW, or an APPEND at N2, written so that the core takes it around the
+  // first cycle of the aborted append's open host port, the cycle in which
+  // host_tready first rises. The readback is offered from before the
+  // command at full rate, and an APPEND's own readback waits behind the
+  // aborted one. The write moves one clk cycle per point. A point hits that
+  // cycle when host_tready is high in it alone. A start that meets BUSY is
+  // ignored, and the aborted append then runs to its end before the start
+  // is written again. The aborted readback must be taken through rdbk_tlast
+  // at every point, and no point may set ERROR.
+  localparam int OPEN_BEFORE    = 8;
+  localparam int OPEN_AFTER     = 1;
+  localparam int READBACK_LIMIT = 20000;
+
+  bit     open_watch;
+  longint open_rise;
+  longint open_fall;
+  longint open_delay;
+  int     open_hits;
+  int     open_ignored;
+
+  // host_tready may still be high from the dataset before, so the rise
+  // counts only after the port has been seen closed.
+  bit     open_closed;
+
+  always @(posedge clk) begin
+    if (open_watch) begin
+      if (host_tready !== 1'b1) open_closed = 1'b1;
+      if (host_tready === 1'b1 && open_closed && open_rise < 0) open_rise = cycle;
+      if (host_tready !== 1'b1 && open_rise >= 0 && open_fall < 0) open_fall = cycle;
+    end
+  end
+
+  // The APPEND write starts on the pclk falling edge whose number modulo 5
+  // is the phase, so that the points meet the clk edges at five offsets.
+  task automatic align_pclk(input int phase);
+    do @(negedge pclk); while ((longint'($time / 20.0ns) + 1) % 5 != phase);
+  endtask
+
+  task automatic watch_open();
+    open_rise = -1;
+    open_fall = -1;
+    open_closed = 1'b0;
+    open_watch = 1'b1;
+  endtask
+
+  // A readback that stops for good ends the sweep, since nothing takes its
+  // rest.
+  task automatic wait_readback(input string what, output bit stalled);
+    int waited;
+    waited = 0;
+    while (!readback_done && waited < READBACK_LIMIT) begin
+      @(posedge clk);
+      waited++;
+    end
+    stalled = !readback_done;
+    if (stalled)
+      fail($sformatf("%s: %0d of %0d readback words taken, rdbk_tready %b, after %0d cycles", what,
+                     readback_words_taken, readback_word.size(), rdbk_tready, READBACK_LIMIT));
+  endtask
+
+  // The start is taken when BUSY is high once the registers have settled,
+  // since the start sequence keeps it high far longer than that.
+  task automatic start_taken(output bit taken);
+    logic [31:0] status;
+    settle();
+    apb_read(REG_STATUS, status);
+    taken = (status & STATUS_BUSY) != 0;
+  endtask
+
+  // Where in the sequence the point fell, for the log and the count.
+  task automatic judge_open(input string what, input bit taken, input int delay);
+    string where;
+    if (!taken) begin
+      open_ignored++;
+      where = "ignored while BUSY";
+    end else if (open_rise >= 0 && open_fall - open_rise == 1) begin
+      open_hits++;
+      where = "taken in the cycle the host port opened";
+    end else if (open_rise >= 0 && open_fall >= 0) begin
+      where = $sformatf("taken with the host port open %0d cycles", open_fall - open_rise);
+    end else begin
+      where = "taken before the host port opened";
+    end
+    $display("%s: %s", what, where);
+  endtask
+
+  task automatic run_open_new(input int delay, input int phase, output bit stalled);
+    string  what;
+    longint written;
+    bit     taken;
+    longint new_end [$];
+    what = $sformatf("%s, NEW %0d cycles after the APPEND, phase %0d", case_name, delay, phase);
+    clear_output();
+    readback_word = aborted_word;
+    readback_last = aborted_last;
+    wait_status(STATUS_BUSY, 0, 3000, {what, " BUSY before the aborted append"});
+    fork
+      drive_readback();
+    join_none
+    apb_write(REG_APPEND_N, 32'(aborted_n));
+    align_pclk(phase);
+    watch_open();
+    core_quiet = 1'b0;
+    apb_write(REG_COMMAND, COMMAND_APPEND);
+    written = cycle;
+    while (cycle < written + delay) @(posedge clk);
+    apb_write(REG_COMMAND, COMMAND_NEW);
+    start_taken(taken);
+    open_watch = 1'b0;
+    judge_open(what, taken, delay);
+    if (!taken) begin
+      wait_readback({what, ", the append after the ignored NEW"}, stalled);
+      if (stalled) return;
+      wait_status(STATUS_REBUILT | STATUS_REBUILDING | STATUS_ERROR, STATUS_REBUILT, 3000,
+                  {what, ", the append after the ignored NEW"});
+      apb_write(REG_COMMAND, COMMAND_NEW);
+    end
+    abort_points++;
+    got_word.delete();
+    got_last.delete();
+    got_time.delete();
+    got_tlasts = 0;
+    drive_host();
+    wait_readback(what, stalled);
+    if (stalled) return;
+    wait_outputs(item_code.size(), what);
+    repeat (200) @(posedge clk);
+    foreach (item_end[index])
+      new_end.push_back(item_end[index] - case_n);
+    decoder.clear();
+    stream_check::check_decoded(decoder, what, 1, got_word, got_last, host_bytes, item_code,
+                                new_end, 0, 1'b0, 1'b0);
+    if (rdbk_tready !== 1'b0)
+      fail($sformatf("%s: rdbk_tready is high after the drain", what));
+    expect_register(REG_STATUS, STATUS_BUSY | STATUS_OPEN | STATUS_REBUILDING | STATUS_REBUILT
+                    | STATUS_DRAINED | STATUS_ERROR, STATUS_OPEN, {what, " STATUS"});
+    expect_register(REG_IRQ_STATUS, IRQ_DRAINED, 0, {what, " IRQ_STATUS"});
+    check_no_error(what);
+  endtask
+
+  task automatic run_open_append(input int delay, input int phase, output bit stalled);
+    string  what;
+    int     data_start;
+    longint written;
+    bit     taken;
+    logic [31:0] cycles;
+    what = $sformatf("%s, APPEND %0d cycles after the first APPEND, phase %0d", case_name, delay,
+                     phase);
+    readback_word = next_word;
+    readback_last = next_last;
+    prepare_append(data_start);
+    clear_output();
+    readback_word = {aborted_word, next_word};
+    readback_last = {aborted_last, next_last};
+    wait_status(STATUS_BUSY, 0, 3000, {what, " BUSY before the aborted append"});
+    fork
+      drive_readback();
+    join_none
+    apb_write(REG_APPEND_N, 32'(aborted_n));
+    align_pclk(phase);
+    watch_open();
+    core_quiet = 1'b0;
+    apb_write(REG_COMMAND, COMMAND_APPEND);
+    written = cycle;
+    apb_write(REG_APPEND_N, 32'(case_n));
+    if (cycle >= written + delay)
+      fail($sformatf("%s: APPEND_N written only %0d cycles after the first APPEND", what,
+                     cycle - written));
+    while (cycle < written + delay) @(posedge clk);
+    apb_write(REG_COMMAND, COMMAND_APPEND);
+    start_taken(taken);
+    open_watch = 1'b0;
+    judge_open(what, taken, delay);
+    if (!taken) begin
+      wait (readback_words_taken >= aborted_word.size());
+      wait_status(STATUS_REBUILT | STATUS_REBUILDING | STATUS_ERROR, STATUS_REBUILT, 3000,
+                  {what, ", the first append after the ignored APPEND"});
+      apb_write(REG_COMMAND, COMMAND_APPEND);
+    end
+    abort_points++;
+    wait_readback(what, stalled);
+    if (stalled) return;
+    wait_status(STATUS_REBUILT | STATUS_REBUILDING | STATUS_ERROR, STATUS_REBUILT, 3000,
+                {what, " rebuild before host data"});
+    drive_host();
+    wait_outputs(item_code.size(), what);
+    repeat (200) @(posedge clk);
+    check_output(data_start, 1'b0);
+    stream_check::compare_exact(what, got_word, got_last, got_time, loopback_word, loopback_last);
+    expect_register(REG_STATUS, STATUS_DRAINED, 0, {what, " STATUS.DRAINED"});
+    expect_register(REG_BYTES_IN, 32'hFFFF_FFFF, host_bytes.size(), {what, " BYTES_IN"});
+    apb_read(REG_REBUILD_CYCLES, cycles);
+    check_no_error(what);
+    $display("%s: N %0d rebuilt in %0d cycles from its own readback", what, case_n, cycles[23:0]);
+  endtask
+
+  task automatic run_opens(input bit append_next);
+    longint open_at;
+    bit     stalled;
+    open_file("decoder_abort");
+    if (!next_dataset())
+      fail("tests/cases/decoder_abort.hex holds no dataset");
+    aborted_word = readback_word;
+    aborted_last = readback_last;
+    aborted_n = case_n;
+    abort_points = 0;
+    abort_errors = 0;
+    open_hits = 0;
+    open_ignored = 0;
+    apb_write(REG_IRQ_ENABLE, IRQ_ERROR | IRQ_DRAINED);
+    if (append_next) begin
+      if (!next_dataset())
+        fail("tests/cases/decoder_abort.hex holds no append after the aborted one");
+      next_word = readback_word;
+      next_last = readback_last;
+    end
+    // Where the host port opens, counted from the end of the APPEND write
+    watch_open();
+    start_aborted("host port timing");
+    open_delay = cycle;
+    wait (open_rise >= 0);
+    open_delay = open_rise - open_delay;
+    open_watch = 1'b0;
+    wait (readback_done);
+    wait_status(STATUS_REBUILT | STATUS_REBUILDING | STATUS_ERROR, STATUS_REBUILT, 3000,
+                "host port timing");
+    check_no_error("host port timing");
+    $display("the host port opens %0d cycles after the APPEND write", open_delay);
+    stalled = 1'b0;
+    for (longint delay = open_delay - OPEN_BEFORE; delay <= open_delay + OPEN_AFTER && !stalled;
+         delay++) begin
+      for (int phase = 0; phase < 5 && !stalled; phase++) begin
+        if (append_next) run_open_append(int'(delay), phase, stalled);
+        else run_open_new(int'(delay), phase, stalled);
+      end
+    end
+    apb_write(REG_IRQ_ENABLE, 0);
+    datasets_run += abort_points;
+    $display("%0d starts, %0d of them in the cycle the host port opened, %0d ignored while BUSY, %0d set an error",
+             abort_points, open_hits, open_ignored, abort_errors);
+    if (open_hits == 0)
+      fail("no start was taken in the cycle in which the host port opened");
+  endtask
+
+  // STARTS AS AN APPEND'S HOST PORT OPENS AFTER A DRAIN
+  // An append A0 runs with the last word of its readback held back, and an
+  // APPEND A1 aborts it, so that A1's start waits for A0's drain and A1's
+  // host port opens a fixed number of cycles after the held word is taken.
+  // NEW, or an APPEND at N2, is then written at a fixed moment while the
+  // held word is offered one clk cycle later at each point, which moves the
+  // opening of A1's host port across the cycle in which the start is taken,
+  // at either clock ratio. A1's readback waits behind A0's, and an APPEND's
+  // own readback behind A1's.
+  localparam int DRAIN_WRITE = 12;
+  localparam int DRAIN_FIRST = 0;
+  localparam int DRAIN_LAST  = 8;
+
+  bit hold_release;
+
+  // The readback with the word at hold_index kept back until hold_release
+  task automatic drive_readback_held(input int hold_index);
+    longint taken_before;
+    @(negedge clk);
+    for (int index = 0; index < readback_word.size(); index++) begin
+      if (index == hold_index) begin
+        rdbk_tvalid = 1'b0;
+        while (!hold_release) @(negedge clk);
+      end
+      rdbk_tvalid = 1'b1;
+      rdbk_tdata = readback_word[index];
+      rdbk_tlast = readback_last[index];
+      taken_before = readback_words_taken;
+      do @(negedge clk); while (readback_words_taken == taken_before);
+    end
+    rdbk_tvalid = 1'b0;
+    rdbk_tlast = 1'b0;
+    readback_done = 1'b1;
+  endtask
+
+  // The start and the release of the held word count from a clk edge that
+  // follows a pclk falling edge by less than a fifth of the clk period, so
+  // that only the release moves from point to point, though the two clocks
+  // drift.
+  task automatic release_and_write(input int release_at, input logic [31:0] command);
+    realtime fell;
+    forever begin
+      @(negedge pclk);
+      fell = $realtime;
+      @(posedge clk);
+      if ($realtime - fell < period_ns / 5.0) break;
+    end
+    fork
+      begin
+        repeat (release_at) @(posedge clk);
+        hold_release = 1'b1;
+      end
+    join_none
+    repeat (DRAIN_WRITE) @(posedge clk);
+    apb_write(REG_COMMAND, command);
+  endtask
+
+  // A0 and A1 on the aborted dataset's readback, A1 left waiting for the drain
+  task automatic start_held(input string what, input bit append_next);
+    clear_output();
+    hold_release = 1'b0;
+    readback_word = {aborted_word, aborted_word};
+    readback_last = {aborted_last, aborted_last};
+    if (append_next) begin
+      readback_word = {readback_word, next_word};
+      readback_last = {readback_last, next_last};
+    end
+    wait_status(STATUS_BUSY, 0, 3000, {what, " BUSY before the held append"});
+    fork
+      drive_readback_held(aborted_word.size() - 1);
+    join_none
+    apb_write(REG_APPEND_N, 32'(aborted_n));
+    core_quiet = 1'b0;
+    apb_write(REG_COMMAND, COMMAND_APPEND);
+    wait (readback_words_taken >= 64);
+    apb_write(REG_COMMAND, COMMAND_APPEND);
+    watch_open();
+    if (append_next) apb_write(REG_APPEND_N, 32'(case_n));
+    wait (readback_words_taken == aborted_word.size() - 1);
+    repeat (400) @(posedge clk);
+    if (open_rise >= 0)
+      fail($sformatf("%s: A1's host port opened before the held word was offered", what));
+  endtask
+
+  task automatic run_drain_new(input int release_at, output bit stalled);
+    string  what;
+    bit     taken;
+    longint new_end [$];
+    what = $sformatf("%s, NEW with the held word offered %0d cycles after the reference edge",
+                     case_name, release_at);
+    start_held(what, 1'b0);
+    release_and_write(release_at, COMMAND_NEW);
+    start_taken(taken);
+    open_watch = 1'b0;
+    judge_open(what, taken, release_at);
+    if (!taken) begin
+      wait_readback({what, ", A1 after the ignored NEW"}, stalled);
+      if (stalled) return;
+      wait_status(STATUS_REBUILT | STATUS_REBUILDING | STATUS_ERROR, STATUS_REBUILT, 3000,
+                  {what, ", A1 after the ignored NEW"});
+      apb_write(REG_COMMAND, COMMAND_NEW);
+    end
+    abort_points++;
+    got_word.delete();
+    got_last.delete();
+    got_time.delete();
+    got_tlasts = 0;
+    drive_host();
+    wait_readback(what, stalled);
+    if (stalled) return;
+    wait_outputs(item_code.size(), what);
+    repeat (200) @(posedge clk);
+    foreach (item_end[index])
+      new_end.push_back(item_end[index] - case_n);
+    decoder.clear();
+    stream_check::check_decoded(decoder, what, 1, got_word, got_last, host_bytes, item_code,
+                                new_end, 0, 1'b0, 1'b0);
+    if (rdbk_tready !== 1'b0)
+      fail($sformatf("%s: rdbk_tready is high after the drain", what));
+    expect_register(REG_STATUS, STATUS_BUSY | STATUS_OPEN | STATUS_REBUILDING | STATUS_REBUILT
+                    | STATUS_DRAINED | STATUS_ERROR, STATUS_OPEN, {what, " STATUS"});
+    expect_register(REG_IRQ_STATUS, IRQ_DRAINED, 0, {what, " IRQ_STATUS"});
+    check_no_error(what);
+  endtask
+
+  task automatic run_drain_append(input int release_at, output bit stalled);
+    string  what;
+    int     data_start;
+    bit     taken;
+    logic [31:0] cycles;
+    what = $sformatf("%s, APPEND with the held word offered %0d cycles after the reference edge",
+                     case_name, release_at);
+    readback_word = next_word;
+    readback_last = next_last;
+    prepare_append(data_start);
+    start_held(what, 1'b1);
+    release_and_write(release_at, COMMAND_APPEND);
+    start_taken(taken);
+    open_watch = 1'b0;
+    judge_open(what, taken, release_at);
+    if (!taken) begin
+      wait (readback_words_taken >= 2 * aborted_word.size());
+      wait_status(STATUS_REBUILT | STATUS_REBUILDING | STATUS_ERROR, STATUS_REBUILT, 3000,
+                  {what, ", A1 after the ignored APPEND"});
+      apb_write(REG_COMMAND, COMMAND_APPEND);
+    end
+    abort_points++;
+    wait_readback(what, stalled);
+    if (stalled) return;
+    wait_status(STATUS_REBUILT | STATUS_REBUILDING | STATUS_ERROR, STATUS_REBUILT, 3000,
+                {what, " rebuild before host data"});
+    drive_host();
+    wait_outputs(item_code.size(), what);
+    repeat (200) @(posedge clk);
+    check_output(data_start, 1'b0);
+    stream_check::compare_exact(what, got_word, got_last, got_time, loopback_word, loopback_last);
+    expect_register(REG_STATUS, STATUS_DRAINED, 0, {what, " STATUS.DRAINED"});
+    expect_register(REG_BYTES_IN, 32'hFFFF_FFFF, host_bytes.size(), {what, " BYTES_IN"});
+    apb_read(REG_REBUILD_CYCLES, cycles);
+    check_no_error(what);
+    $display("%s: N %0d rebuilt in %0d cycles from its own readback", what, case_n, cycles[23:0]);
+  endtask
+
+  task automatic run_drains(input bit append_next);
+    bit stalled;
+    open_file("decoder_abort");
+    if (!next_dataset())
+      fail("tests/cases/decoder_abort.hex holds no dataset");
+    aborted_word = readback_word;
+    aborted_last = readback_last;
+    aborted_n = case_n;
+    abort_points = 0;
+    abort_errors = 0;
+    open_hits = 0;
+    open_ignored = 0;
+    apb_write(REG_IRQ_ENABLE, IRQ_ERROR | IRQ_DRAINED);
+    if (append_next) begin
+      if (!next_dataset())
+        fail("tests/cases/decoder_abort.hex holds no append after the aborted one");
+      next_word = readback_word;
+      next_last = readback_last;
+    end
+    stalled = 1'b0;
+    for (int release_at = DRAIN_FIRST; release_at <= DRAIN_LAST && !stalled; release_at++) begin
+      if (append_next) run_drain_append(release_at, stalled);
+      else run_drain_new(release_at, stalled);
+    end
+    apb_write(REG_IRQ_ENABLE, 0);
+    datasets_run += abort_points;
+    $display("%0.3f ns clock: %0d starts, %0d of them in the cycle the host port opened, %0d ignored while BUSY, %0d set an error",
+             period_ns, abort_points, open_hits, open_ignored, abort_errors);
+    if (open_hits == 0)
+      fail("no start was taken in the cycle in which the host port opened");
+  endtask
+
   // MAIN
   int watchdog_cycles;
 
@@ -934,6 +1374,8 @@
     $timeformat(-9, 1, " ns", 12);
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.696;
     if (!$value$plusargs("test=%s", test_name)) test_name = "lanes";
+    // The runs named _130 take the period of the 130 MHz grade.
+    if (test_name == "drain_new_130" || test_name == "drain_append_130") period_ns = 7.692;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("dataset=%d", only_dataset)) only_dataset = -1;
     random_state = 32'h2545_F491 ^ (seed * 32'h0101_0101);
@@ -995,6 +1437,10 @@
       "pause":  run_file("decoder_pause");
       "abort_new":    run_aborts(1'b0);
       "abort_append": run_aborts(1'b1);
+      "open_new":     run_opens(1'b0);
+      "open_append":  run_opens(1'b1);
+      "drain_new", "drain_new_130":       run_drains(1'b0);
+      "drain_append", "drain_append_130": run_drains(1'b1);
       default:  fail($sformatf("unknown test %s", test_name));
     endcase
 
