--- a/tb/hebe_hre_tb.sv
+++ b/tb/hebe_hre_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [11:0] REG_REBUILD_CYCLES = 12'h01C;
   localparam logic [11:0] REG_BYTES_IN       = 12'h020;
 
-  localparam logic [31:0] ID_VALUE = 32'h4852_4503;
+  localparam logic [31:0] ID_VALUE = 32'h4852_4504;
 
   localparam int COMMAND_NEW       = 1;
   localparam int COMMAND_APPEND    = 2;
--- a/tests/hebe_hre_apb_tb.sv
+++ b/tests/hebe_hre_apb_tb.sv
@@ -20,7 +20,7 @@
   localparam int LISTED_COUNT = 9;
   localparam int WORD_COUNT   = 1024;
 
-  localparam logic [31:0] ID_VALUE = 32'h4852_4503;
+  localparam logic [31:0] ID_VALUE = 32'h4852_4504;
 
   localparam int COMMAND_NEW       = 1;
   localparam int COMMAND_APPEND    = 2;
--- a/tests/hebe_hre_rebuild_tb.sv
+++ b/tests/hebe_hre_rebuild_tb.sv
@@ -15,6 +15,7 @@
   localparam logic [11:0] REG_REBUILD_CYCLES = 12'h01C;
   localparam logic [11:0] REG_BYTES_IN       = 12'h020;
 
+  localparam int COMMAND_NEW    = 1;
   localparam int COMMAND_APPEND = 2;
 
   localparam int STATUS_BUSY       = 1;
@@ -743,6 +744,189 @@
       fail($sformatf("tests/cases/%s.hex holds no dataset", name));
   endtask
 
+  // ABORTED REBUILDS
+  // decoder_abort holds the aborted append, whose host records are the data
+  // of the new dataset in abort_new, and the append that follows it in
+  // abort_append. The start comes at a spread of moments after the readback
+  // begins or ends, and the aborted rebuild must never set ERROR.
+  localparam int ABORT_NEW_FIRST    = 5;
+  localparam int ABORT_APPEND_FIRST = 0;
+  localparam int ABORT_LAST         = 400;
+  localparam int ABORT_STEP         = 11;
+
+  logic [31:0] aborted_word [$];
+  bit          aborted_last [$];
+  longint      aborted_n;
+  longint      aborted_cycles;
+  logic [31:0] next_word [$];
+  bit          next_last [$];
+  int          abort_points;
+  int          abort_running;
+  int          abort_errors;
+
+  // Each point is judged on its own, so the bits are cleared after it.
+  task automatic check_no_error(input string what);
+    logic [31:0] error;
+    logic [31:0] irq;
+    settle();
+    apb_read(REG_ERROR, error);
+    apb_read(REG_IRQ_STATUS, irq);
+    if (error[5:0] != 0 || (irq & IRQ_ERROR) != 0 || apb_irq !== 1'b0) begin
+      abort_errors++;
+      fail($sformatf("%s: ERROR %02h, IRQ_STATUS %01h and apb_irq %b after the abort", what,
+                     error[5:0], irq[3:0], apb_irq));
+    end
+    apb_write(REG_ERROR, 32'h3F);
+    apb_write(REG_IRQ_STATUS, 32'hF);
+  endtask
+
+  task automatic start_aborted(input string what);
+    clear_output();
+    readback_word = aborted_word;
+    readback_last = aborted_last;
+    wait_status(STATUS_BUSY, 0, 3000, {what, " BUSY before the aborted append"});
+    fork
+      drive_readback();
+    join_none
+    apb_write(REG_APPEND_N, 32'(aborted_n));
+    core_quiet = 1'b0;
+    apb_write(REG_COMMAND, COMMAND_APPEND);
+  endtask
+
+  // The aborted append once to its end, for the length of its rebuild
+  task automatic measure_aborted();
+    logic [31:0] cycles;
+    start_aborted("rebuild length");
+    wait (readback_done);
+    wait_status(STATUS_REBUILT | STATUS_REBUILDING | STATUS_ERROR, STATUS_REBUILT, 3000,
+                "aborted append without an abort");
+    apb_read(REG_REBUILD_CYCLES, cycles);
+    aborted_cycles = cycles[23:0];
+    $display("N %0d rebuilt in %0d cycles without an abort", aborted_n, aborted_cycles);
+  endtask
+
+  // NEW (Reset 1) while the readback is taken. The rest of the readback is
+  // dropped through rdbk_tlast, and DRAINED stays low because no error
+  // came. The new dataset's output decodes to its host records.
+  task automatic run_abort_new(input int delay);
+    string  what;
+    longint taken_at_new;
+    longint new_end [$];
+    what = $sformatf("%s, NEW %0d cycles after the first readback word", case_name, delay);
+    start_aborted(what);
+    wait (readback_words_taken > 0);
+    repeat (delay) @(posedge clk);
+    apb_write(REG_COMMAND, COMMAND_NEW);
+    taken_at_new = readback_words_taken;
+    abort_points++;
+    if (taken_at_new < readback_word.size()) abort_running++;
+    got_word.delete();
+    got_last.delete();
+    got_time.delete();
+    got_tlasts = 0;
+    drive_host();
+    wait (readback_done);
+    wait_outputs(item_code.size(), what);
+    repeat (200) @(posedge clk);
+    foreach (item_end[index])
+      new_end.push_back(item_end[index] - case_n);
+    decoder.clear();
+    stream_check::check_decoded(decoder, what, 1, got_word, got_last, host_bytes, item_code,
+                                new_end, 0, 1'b0, 1'b0);
+    if (readback_words_taken != readback_word.size())
+      fail($sformatf("%s: %0d of %0d readback words taken", what, readback_words_taken,
+                     readback_word.size()));
+    if (rdbk_tready !== 1'b0)
+      fail($sformatf("%s: rdbk_tready is high after the drain", what));
+    expect_register(REG_STATUS, STATUS_BUSY | STATUS_OPEN | STATUS_REBUILDING | STATUS_REBUILT
+                    | STATUS_DRAINED | STATUS_ERROR, STATUS_OPEN, {what, " STATUS"});
+    expect_register(REG_IRQ_STATUS, IRQ_DRAINED, 0, {what, " IRQ_STATUS"});
+    check_no_error(what);
+    $display("%s: %0d of %0d readback words taken at the NEW", what, taken_at_new,
+             readback_word.size());
+  endtask
+
+  // APPEND at N2 after the aborted readback has been taken through
+  // rdbk_tlast, while its decoder may still work through the staged words.
+  // The second rebuild ends with REBUILT and its output is the model's.
+  task automatic run_abort_append(input int delay);
+    string  what;
+    int     data_start;
+    longint rebuild_end;
+    longint command_cycle;
+    logic [31:0] cycles;
+    what = $sformatf("%s, APPEND %0d cycles after rdbk_tlast", case_name, delay);
+    readback_word = next_word;
+    readback_last = next_last;
+    prepare_append(data_start);
+    start_aborted(what);
+    wait (readback_done);
+    rebuild_end = readback_open_cycle - 1 + aborted_cycles;
+    repeat (delay) @(posedge clk);
+
+    clear_output();
+    readback_word = next_word;
+    readback_last = next_last;
+    fork
+      drive_readback();
+      begin
+        wait (readback_done);
+        wait_status(STATUS_REBUILT, STATUS_REBUILT, 3000, {what, " rebuild before host data"});
+        drive_host();
+      end
+    join_none
+    apb_write(REG_APPEND_N, 32'(case_n));
+    apb_write(REG_COMMAND, COMMAND_APPEND);
+    command_cycle = cycle;
+    abort_points++;
+    if (command_cycle < rebuild_end) abort_running++;
+    wait (host_done && readback_done);
+    wait_outputs(item_code.size(), what);
+    repeat (200) @(posedge clk);
+    check_output(data_start, 1'b0);
+    stream_check::compare_exact(what, got_word, got_last, got_time, loopback_word, loopback_last);
+    wait_status(STATUS_REBUILT | STATUS_REBUILDING, STATUS_REBUILT, 3000, {what, " rebuild end"});
+    expect_register(REG_STATUS, STATUS_DRAINED, 0, {what, " STATUS.DRAINED"});
+    expect_register(REG_BYTES_IN, 32'hFFFF_FFFF, host_bytes.size(), {what, " BYTES_IN"});
+    apb_read(REG_REBUILD_CYCLES, cycles);
+    check_no_error(what);
+    $display("%s: APPEND at cycle %0d, the aborted rebuild would end at %0d, N %0d rebuilt in %0d cycles",
+             what, command_cycle, rebuild_end, case_n, cycles[23:0]);
+  endtask
+
+  task automatic run_aborts(input bit append_next);
+    open_file("decoder_abort");
+    if (!next_dataset())
+      fail("tests/cases/decoder_abort.hex holds no dataset");
+    aborted_word = readback_word;
+    aborted_last = readback_last;
+    aborted_n = case_n;
+    $display("%s: N %0d, %0d readback words", case_name, aborted_n, aborted_word.size());
+    abort_points = 0;
+    abort_running = 0;
+    abort_errors = 0;
+    apb_write(REG_IRQ_ENABLE, IRQ_ERROR | IRQ_DRAINED);
+    if (append_next) begin
+      if (!next_dataset())
+        fail("tests/cases/decoder_abort.hex holds no append after the aborted one");
+      next_word = readback_word;
+      next_last = readback_last;
+      measure_aborted();
+      check_no_error("aborted append without an abort");
+      for (int delay = ABORT_APPEND_FIRST; delay <= ABORT_LAST; delay += ABORT_STEP)
+        run_abort_append(delay);
+    end else begin
+      for (int delay = ABORT_NEW_FIRST; delay <= ABORT_LAST; delay += ABORT_STEP)
+        run_abort_new(delay);
+    end
+    apb_write(REG_IRQ_ENABLE, 0);
+    datasets_run += abort_points;
+    $display("%0d aborts, %0d of them while the rebuild ran, %0d set an error", abort_points,
+             abort_running, abort_errors);
+    if (abort_running == 0)
+      fail("no abort came while the rebuild ran");
+  endtask
+
   // MAIN
   int watchdog_cycles;
 
@@ -809,6 +993,8 @@
       end
       "reset":  run_file("decoder_reset");
       "pause":  run_file("decoder_pause");
+      "abort_new":    run_aborts(1'b0);
+      "abort_append": run_aborts(1'b1);
       default:  fail($sformatf("unknown test %s", test_name));
     endcase
 
