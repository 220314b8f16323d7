--- a/rtl/hre_apb_regs.v
+++ b/rtl/hre_apb_regs.v
@@ -23,7 +23,7 @@
     input  wire         core_in_reset
 );
 
-    localparam [31:0] ID_VALUE = 32'h4852_4503;
+    localparam [31:0] ID_VALUE = 32'h4852_4504;
 
     localparam [1:0] SELECT_COMMAND    = 2'd0;
     localparam [1:0] SELECT_APPEND_N   = 2'd1;
--- a/rtl/hre_host_align.v
+++ b/rtl/hre_host_align.v
@@ -247,4 +247,97 @@
         end
     end
 
+    // DECISION LATENCY TAGS
+    // Every stored byte is tagged with the cycle of its host handshake. When
+    // a token leaves cycle 0, its first byte's age and a quiet flag go into a
+    // table by token number, which the parser's latency assertion reads by
+    // name. This logic drives no output and is not built.
+    // A hold, a missing output credit or a port left idle inside a record
+    // clears the flag of every byte here. A byte stored behind a byte
+    // without the flag gets none either, because that backlog can delay it.
+    reg [7:0]  tag_time;
+    reg [7:0]  byte_time [0:15];
+    reg [15:0] byte_quiet;
+    reg [3:0]  byte_head;
+    reg [3:0]  byte_tail;
+    reg [4:0]  byte_count;
+    reg [7:0]  pair_time;
+    reg        pair_quiet;
+    reg [3:0]  token_number;
+    reg [7:0]  token_age [0:15];
+    reg [15:0] token_quiet;
+    integer    slot;
+    integer    lane;
+
+    wire       stall = hold | ~credit_ok | (ready_q & ~beat_taken & host_in_record);
+    wire [4:0] byte_pop = pair_take ? (pair_two ? 5'd2 : 5'd1) : 5'd0;
+    wire [4:0] byte_left = byte_count - byte_pop;
+    wire       byte_behind = (byte_left != 5'd0) & ~byte_quiet[byte_tail - 4'd1];
+    wire       token_leaves = p0_valid & ~hold & ~enc_restart;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            tag_time <= 8'd0;
+            byte_quiet <= 16'd0;
+            byte_head <= 4'd0;
+            byte_tail <= 4'd0;
+            byte_count <= 5'd0;
+            pair_quiet <= 1'b0;
+            token_number <= 4'd0;
+            token_quiet <= 16'd0;
+        end else begin
+            tag_time <= tag_time + 8'd1;
+            if (stall) begin
+                byte_quiet <= 16'd0;
+            end
+            if (flush) begin
+                byte_head <= byte_tail;
+                byte_count <= 5'd0;
+            end else begin
+                byte_head <= byte_head + byte_pop[3:0];
+                byte_tail <= byte_tail + (beat_store ? {1'b0, host_count} : 4'd0);
+                byte_count <= byte_left + (beat_store ? {2'b00, host_count} : 5'd0);
+                for (slot = 0; slot < 4; slot = slot + 1) begin
+                    if (beat_store & (slot < host_count)) begin
+                        byte_quiet[byte_tail + slot[3:0]] <= ~stall & ~byte_behind;
+                    end
+                end
+            end
+            if (pair_take) begin
+                pair_quiet <= byte_quiet[byte_head] & ~stall;
+            end else if (stall) begin
+                pair_quiet <= 1'b0;
+            end
+            if (enc_restart) begin
+                token_number <= 4'd0;
+            end else if (token_leaves) begin
+                token_number <= token_number + 4'd1;
+                token_quiet[token_number] <= pair_quiet;
+            end
+        end
+    end
+
+    always @(posedge clk) begin
+        for (lane = 0; lane < 4; lane = lane + 1) begin
+            if (beat_store & (lane < host_count)) begin
+                byte_time[byte_tail + lane[3:0]] <= tag_time;
+            end
+        end
+        if (pair_take) begin
+            pair_time <= byte_time[byte_head];
+        end
+        if (token_leaves) begin
+            token_age[token_number] <= tag_time - pair_time;
+        end
+    end
+
+    // The tags must follow the bytes of the beat register and the queue
+    always @(posedge clk) begin
+        if (rst_n) begin
+            assert (byte_count == {1'b0, queue_count} + (beat_valid ? {2'b00, beat_count} : 5'd0))
+                else $error("%m: %0d byte tags for %0d bytes", byte_count,
+                            {1'b0, queue_count} + (beat_valid ? {2'b00, beat_count} : 5'd0));
+        end
+    end
+
 endmodule
--- a/rtl/hre_out_fifo.v
+++ b/rtl/hre_out_fifo.v
@@ -99,6 +99,14 @@
         end
     end
 
+    // Depths that the packer's credit limits rest on
+    always @(posedge clk) begin
+        if (rst_n && !enc_restart) begin
+            assert (marks_next <= 5'd16) else $error("%m: mark FIFO overflowed");
+            assert (stored_next <= 10'd512) else $error("%m: staging FIFO overflowed");
+        end
+    end
+
     // READ PORT
     // A read is issued only when the output register and the skid buffer can
     // take it and every word still in flight, so comp_tready never reaches
@@ -197,8 +205,10 @@
             comp_tlast <= 1'b0;
             comp_tvalid <= 1'b0;
         end else if (enc_restart) begin
-            comp_tlast <= 1'b0;
-            comp_tvalid <= 1'b0;
+            if (out_free) begin
+                comp_tlast <= 1'b0;
+                comp_tvalid <= 1'b0;
+            end
         end else if (out_free) begin
             if (skid_count != 2'd0) begin
                 out_word <= skid_head[31:0];
--- a/rtl/hre_packer.v
+++ b/rtl/hre_packer.v
@@ -34,19 +34,20 @@
 
     // CREDIT LIMITS
     // When credit_ok is computed, the words of the pair on the pk_ inputs are
-    // known. Nine more pairs can still arrive, seven inside the encoder and
-    // the two the aligner can take before it sees credit_ok fall. Each gives
-    // up to three words and one comp_tlast word, and the queue passes at
-    // least ten words to the staging FIFO while they arrive.
+    // known. Ten more pairs can still arrive, eight between the aligner's
+    // pair register and these inputs and the two the aligner can take before
+    // it sees credit_ok fall. Each gives up to three words and one comp_tlast
+    // word, and the queue passes a word to the staging FIFO in every cycle in
+    // which it holds one.
     // The parser's second byte token is always a literal of at most 9 bits,
     // so a pair holds at most 32 bits of byte tokens and gives three words
     // only at a pad after a fill of 20 bits or more. A pad leaves a fill of
-    // 13, and raising it to 20 takes a pair of one word or none, so the nine
-    // pairs give at most 2 * 9 + 1 = 19 words. The queue needs
-    // 10 - 1 + 19 - 9 = 19 entries.
+    // 13, and raising it to 20 takes a pair of one word or none, so the ten
+    // pairs give at most 2 * 10 + 1 = 21 words. The queue needs
+    // 11 - 1 + 21 - 10 = 21 entries.
     localparam integer QUEUE_ROWS    = 7;
     localparam integer QUEUE_DEPTH   = 3 * QUEUE_ROWS;
-    localparam integer PAIRS_UNSEEN  = 9;
+    localparam integer PAIRS_UNSEEN  = 10;
     localparam integer QUEUE_LIMIT   = PAIRS_UNSEEN + 1;
     localparam integer STORE_LIMIT   = 512 - 3 * PAIRS_UNSEEN;
     localparam integer MARK_LIMIT    = 16 - PAIRS_UNSEEN;
--- a/rtl/hre_parser.v
+++ b/rtl/hre_parser.v
@@ -231,45 +231,48 @@
     end
 
     // DECISION LATENCY CHECK
-    // A token is tagged with the count of unheld cycles when it leaves cycle 0.
-    // On entering cycle 5 the tag gives its age less the cycles it was held,
-    // and every cycle counts from there to the decision, which must come no
-    // later than cycle 8. This logic drives no output and is not built.
-    reg [3:0] run_time;
-    reg [3:0] wall_time;
-    reg [3:0] accept_tag [0:7];
+    // A byte must be decided no later than cycle 14, counted from its host
+    // handshake, when nothing stalled it. The aligner keeps each token's age
+    // at cycle 0 and whether it got there unstalled, by token number, and
+    // the assertion reads that table by name. A hold while the token is in
+    // cycles 1 to 4 takes it out of the check. This logic drives no output
+    // and is not built.
+    localparam [8:0] DECISION_LIMIT = 9'd14;
+
+    reg [7:0] wall_time;
+    reg [3:0] token_number;
+    reg [3:0] accept_token [0:7];
+    reg [7:0] accept_time [0:7];
+    reg [7:0] accept_quiet;
     reg [2:0] accept_head;
     reg [2:0] accept_tail;
     reg [3:0] accept_count;
-    reg [3:0] entry_age [0:3];
-    reg [3:0] entry_time [0:3];
+    reg [3:0] entry_token [0:3];
+    reg [7:0] entry_time [0:3];
+    reg [3:0] entry_quiet;
     reg [1:0] entry_head;
     reg [1:0] entry_tail;
     reg [2:0] entry_count;
-    integer i;
 
     wire       accept_push = p0_valid & ~hold;
-    wire [3:0] accept_age = run_time - accept_tag[accept_head];
-    wire [3:0] decision_age = entry_age[entry_head] + (wall_time - entry_time[entry_head]);
+    wire [3:0] decided_token = entry_token[entry_head];
+    wire [8:0] decision_wait = {1'b0, wall_time - entry_time[entry_head]};
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            run_time <= 4'd0;
-            wall_time <= 4'd0;
+            wall_time <= 8'd0;
+            token_number <= 4'd0;
+            accept_quiet <= 8'd0;
             accept_head <= 3'd0;
             accept_tail <= 3'd0;
             accept_count <= 4'd0;
+            entry_quiet <= 4'd0;
             entry_head <= 2'd0;
             entry_tail <= 2'd0;
             entry_count <= 3'd0;
-            for (i = 0; i < 8; i = i + 1) begin
-                accept_tag[i] <= 4'd0;
-            end
-            for (i = 0; i < 4; i = i + 1) begin
-                entry_age[i] <= 4'd0;
-                entry_time[i] <= 4'd0;
-            end
         end else if (enc_restart) begin
+            wall_time <= wall_time + 8'd1;
+            token_number <= 4'd0;
             accept_head <= 3'd0;
             accept_tail <= 3'd0;
             accept_count <= 4'd0;
@@ -277,16 +280,18 @@
             entry_tail <= 2'd0;
             entry_count <= 3'd0;
         end else begin
-            run_time <= run_time + {3'd0, ~hold};
-            wall_time <= wall_time + 4'd1;
+            wall_time <= wall_time + 8'd1;
+            if (hold) begin
+                accept_quiet <= 8'd0;
+            end
             if (accept_push) begin
-                accept_tag[accept_tail] <= run_time;
+                token_number <= token_number + 4'd1;
+                accept_quiet[accept_tail] <= 1'b1;
                 accept_tail <= accept_tail + 3'd1;
             end
             if (c5_valid) begin
                 accept_head <= accept_head + 3'd1;
-                entry_age[entry_tail] <= accept_age;
-                entry_time[entry_tail] <= wall_time;
+                entry_quiet[entry_tail] <= accept_quiet[accept_head];
                 entry_tail <= entry_tail + 2'd1;
             end
             if (c7_valid) begin
@@ -298,11 +303,28 @@
     end
 
     always @(posedge clk) begin
+        if (accept_push) begin
+            accept_token[accept_tail] <= token_number;
+            accept_time[accept_tail] <= wall_time;
+        end
+        if (c5_valid) begin
+            entry_token[entry_tail] <= accept_token[accept_head];
+            entry_time[entry_tail] <= accept_time[accept_head];
+        end
+    end
+
+    always @(posedge clk) begin
         if (~enc_restart & c5_valid) begin
             assert (accept_count != 4'd0);
         end
         if (~enc_restart & c7_valid) begin
-            assert ((entry_count != 3'd0) && (decision_age <= 4'd8));
+            assert (entry_count != 3'd0);
+        end
+        if (~enc_restart & c7_valid & ~c7_cmd & entry_quiet[entry_head]) begin
+            assert (~hebe_hre.u_align.token_quiet[decided_token]
+                    | ({1'b0, hebe_hre.u_align.token_age[decided_token]} + decision_wait <= DECISION_LIMIT))
+                else $error("%m: byte decided %0d cycles after its host handshake",
+                            {1'b0, hebe_hre.u_align.token_age[decided_token]} + decision_wait);
         end
     end
 
--- a/rtl/hre_rebuild.v
+++ b/rtl/hre_rebuild.v
@@ -88,6 +88,7 @@
 
     reg         draining;
     reg         ended;
+    reg  [31:0] rb_n_pos;               // N of the running rebuild
 
     // CONTROL
     wire error_now = rb_active & (err_valid | keep_bad);
@@ -153,6 +154,19 @@
         end
     end
 
+    // REBUILD N
+    // n_pos takes the next start's N at the edge that registers rb_abort. The
+    // copy holds while a rebuild is active, so that an aborted rebuild checks
+    // and lands its last cycle against its own N. Otherwise it follows n_pos,
+    // which a start sets several cycles before its rb_start.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            rb_n_pos <= 32'd0;
+        end else if (!rb_active) begin
+            rb_n_pos <= n_pos;
+        end
+    end
+
     // STAGING FIFO
     hre_rdbk_fifo u_fifo (
         .clk               (clk),
@@ -192,7 +206,7 @@
         .stop          (stop),
         .drain         (draining),
         .flush         (rb_flush),
-        .n_pos         (n_pos),
+        .n_pos         (rb_n_pos),
         .word_valid    (word_valid),
         .word_bits     (word_bits),
         .word_last     (word_last),
@@ -253,7 +267,7 @@
         .rst_n        (rst_n),
         .start        (rb_start),
         .clear        (stop),
-        .n_pos        (n_pos),
+        .n_pos        (rb_n_pos),
         .word_valid   (assembled_valid),
         .word_data    (assembled_word),
         .out_count    (out_count),
