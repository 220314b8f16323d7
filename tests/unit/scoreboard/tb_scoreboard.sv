`timescale 1ns / 1ps

module tb_scoreboard;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // DUT PORTS

    logic        enc_restart = 1'b0;
    logic        append = 1'b0;
    logic [31:0] n_pos = 32'd0;
    logic        rb_active = 1'b0;
    logic        ew_valid = 1'b0;
    logic [31:0] ew_pos = 32'd0;
    logic        ew_two = 1'b0;
    logic [7:0]  ew_b0 = 8'd0;
    logic [7:0]  ew_b1 = 8'd0;
    logic        rb_h3_a_wen = 1'b0;
    logic [7:0]  rb_h3_a_addr = 8'd0;
    logic [31:0] rb_h3_a_din = 32'd0;
    logic [31:0] rb_h3_a_bm = 32'd0;
    logic        rb_out_valid = 1'b0;
    logic [31:0] rb_out_pos = 32'd0;
    logic [2:0]  rb_out_cnt = 3'd0;
    logic [31:0] rb_out_data = 32'd0;
    wire         rb_out_ready;
    wire  [31:0] wmark;
    wire         landed;
    wire         slot3_enable;

    wire        a_men  [0:3];
    wire        a_wen  [0:3];
    wire        a_ren  [0:3];
    wire [7:0]  a_addr [0:3];
    wire [31:0] a_din  [0:3];
    wire [31:0] a_bm   [0:3];
    logic       b_ren  [0:3];
    logic [7:0] b_addr [0:3];
    wire [31:0] b_dout [0:3];
    wire [31:0] unused_a_dout [0:3];

    hre_scoreboard dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .enc_restart  (enc_restart),
        .append       (append),
        .n_pos        (n_pos),
        .rb_active    (rb_active),
        .ew_valid     (ew_valid),
        .ew_pos       (ew_pos),
        .ew_two       (ew_two),
        .ew_b0        (ew_b0),
        .ew_b1        (ew_b1),
        .rb_h3_a_wen  (rb_h3_a_wen),
        .rb_h3_a_addr (rb_h3_a_addr),
        .rb_h3_a_din  (rb_h3_a_din),
        .rb_h3_a_bm   (rb_h3_a_bm),
        .rb_out_valid (rb_out_valid),
        .rb_out_pos   (rb_out_pos),
        .rb_out_cnt   (rb_out_cnt),
        .rb_out_data  (rb_out_data),
        .rb_out_ready (rb_out_ready),
        .wmark        (wmark),
        .landed       (landed),
        .slot3_enable (slot3_enable),
        .hist0_a_men  (a_men[0]),
        .hist0_a_wen  (a_wen[0]),
        .hist0_a_ren  (a_ren[0]),
        .hist0_a_addr (a_addr[0]),
        .hist0_a_din  (a_din[0]),
        .hist0_a_bm   (a_bm[0]),
        .hist1_a_men  (a_men[1]),
        .hist1_a_wen  (a_wen[1]),
        .hist1_a_ren  (a_ren[1]),
        .hist1_a_addr (a_addr[1]),
        .hist1_a_din  (a_din[1]),
        .hist1_a_bm   (a_bm[1]),
        .hist2_a_men  (a_men[2]),
        .hist2_a_wen  (a_wen[2]),
        .hist2_a_ren  (a_ren[2]),
        .hist2_a_addr (a_addr[2]),
        .hist2_a_din  (a_din[2]),
        .hist2_a_bm   (a_bm[2]),
        .hist3_a_men  (a_men[3]),
        .hist3_a_wen  (a_wen[3]),
        .hist3_a_ren  (a_ren[3]),
        .hist3_a_addr (a_addr[3]),
        .hist3_a_din  (a_din[3]),
        .hist3_a_bm   (a_bm[3])
    );

    for (genvar h = 0; h < 4; h = h + 1) begin : g_hist
        hre_sram_256x32 u_hist (
            .clk    (clk),
            .a_men  (a_men[h]),
            .a_wen  (a_wen[h]),
            .a_ren  (a_ren[h]),
            .a_addr (a_addr[h]),
            .a_din  (a_din[h]),
            .a_bm   (a_bm[h]),
            .a_dout (unused_a_dout[h]),
            .b_men  (b_ren[h]),
            .b_wen  (1'b0),
            .b_ren  (b_ren[h]),
            .b_addr (b_addr[h]),
            .b_din  (32'd0),
            .b_bm   (32'd0),
            .b_dout (b_dout[h])
        );
    end

    function automatic logic [31:0] peek(int h, int word);
        case (h)
            0: peek = g_hist[0].u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
            1: peek = g_hist[1].u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
            2: peek = g_hist[2].u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
            default: peek = g_hist[3].u_hist.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
        endcase
    endfunction

    function automatic logic [7:0] peek_byte(int h, int position);
        logic [31:0] word;
        word = peek(h, (position % 1024) / 4);
        peek_byte = word[8 * (position % 4) +: 8];
    endfunction

    // Every position has its own byte, and p and p + 1024 always differ.
    function automatic logic [7:0] byte_of(int position);
        byte_of = 8'(position * 151 + (position / 1024) * 77 + 90);
    endfunction

    // SCENARIO SETTINGS

    int errors = 0;
    int total_checks = 0;
    int cycle = 0;

    int   scenario_n;
    bit   scenario_append;
    int   enc_bytes;              // encoder bytes in the run
    int   enc_start_delay;        // cycles before the first pair
    int   pair_percent;           // chance of a pair in a free cycle
    int   one_percent;            // chance that a pair has one byte
    int   group_percent;          // chance of a landing group_size in a cycle
    int   dec_start_delay;
    int   dec_slow_until;         // landing positions below this trickle in
    int   dec_late_last;          // cycles the last group_size is held back
    int   dec_stop_at;            // the rebuild stops early at this position
    int   read_mode;              // 0 none, 1 random, 2 encoder bytes only, 3 edge distances, 4 boundary word
    int   read_percent;
    bit   expect_dropped;
    bit   expect_boundary;

    // ENCODER AND VERIFIER MODEL

    typedef struct {
        bit valid;
        int pos;
        bit two;
        int distance;
    } pair_t;

    pair_t stage [1:4];
    bit    fresh;
    int    enc_next;              // next position the encoder sends
    int    enc_seen;              // bytes the scoreboard has been given
    int    start_pos;
    int    first_land;
    int    read_pending;          // a read was issued in the last cycle
    int    read_sources [0:1];
    int    read_count;
    bit    read_bad [0:3];
    bit    read_slot3;
    int    stall_cycles;
    int    boundary_stalls;
    int    hazard_collisions;     // reads a byte-only watermark rule would have let meet a write
    int    used_reads;
    int    dropped_words;
    int    enc_after_rebuild;

    // DECODER MODEL

    int dec_next;
    int h3_next;
    int dec_wait;
    int rb_cycles;
    bit rb_done;

    // WATERMARK CHECK STATE

    int  last_wmark;
    bit  slot3_seen;

    function automatic bit boundary_word(int source);
        return (scenario_n % 4 != 0) && (source / 4 == (scenario_n - 1) / 4) && (wmark < scenario_n);
    endfunction

    bit byte_rule;               // the watermark rule without the boundary word

    function automatic bit needs_stall(int source);
        if (!scenario_append) return 1'b0;
        if (source >= int'(wmark) && source < scenario_n) return 1'b1;
        return !byte_rule && boundary_word(source);
    endfunction

    function automatic int last_source(pair_t p);
        return p.two ? p.pos + 1 - p.distance : p.pos - p.distance;
    endfunction

    function automatic int pick_distance(int q);
        int d;
        int lo;
        int hi;
        case (read_mode)
            1: d = 16 + int'($urandom_range(0, 992));
            2: begin
                lo = 16;
                hi = q - (scenario_n + 3) / 4 * 4;
                if (hi > 1008) hi = 1008;
                if (hi < lo) return 0;
                d = int'($urandom_range(lo, hi));
            end
            3: d = ($urandom_range(0, 1) == 0) ? 16 : 1008;
            4: begin
                d = q - scenario_n - int'($urandom_range(0, 3 - scenario_n % 4));
                if (d < 16 || d > 1008) return 0;
            end
            default: return 0;
        endcase
        if (int'($urandom_range(0, 99)) >= read_percent) return 0;
        if (q - d < 0) return 0;
        if (q - d < start_pos && !scenario_append) return 0;
        return d;
    endfunction

    task automatic fail(string what);
        errors++;
        if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    // ONE DATASET

    task automatic run_dataset(string name);
        int limit;
        int h;
        int source;
        int word;
        bit hold;
        bit want_read;
        int rword;
        int group_size;
        int lane;
        logic [31:0] expect_word;
        int newest;
        bit end_seen;
        int rb_end_wait;

        // restart
        @(posedge clk);
        #1;
        append = scenario_append;
        n_pos = scenario_n;
        enc_restart = 1'b1;
        @(posedge clk);
        #1;
        enc_restart = 1'b0;
        for (int s = 1; s <= 4; s++) stage[s].valid = 1'b0;
        fresh = 1'b0;
        start_pos = scenario_append ? scenario_n : 0;
        first_land = (scenario_n > 1024) ? scenario_n - 1024 : 0;
        enc_next = start_pos;
        enc_seen = start_pos;
        read_pending = 0;
        stall_cycles = 0;
        boundary_stalls = 0;
        hazard_collisions = 0;
        used_reads = 0;
        dropped_words = 0;
        enc_after_rebuild = 0;
        dec_next = 0;
        h3_next = 0;
        dec_wait = dec_start_delay;
        rb_cycles = 0;
        rb_done = !scenario_append;
        rb_active = 1'b0;
        last_wmark = int'(wmark);
        slot3_seen = 1'b0;
        end_seen = 1'b0;
        rb_end_wait = 0;
        if (scenario_append && wmark != first_land) fail($sformatf("%s: W starts at %0d, not %0d", name, wmark, first_land));
        if (!scenario_append && wmark != scenario_n) fail($sformatf("%s: W is %0d for a new dataset", name, wmark));
        if (landed != (!scenario_append || scenario_n == 0)) fail($sformatf("%s: landed is %0d at the start", name, landed));
        if (slot3_enable == scenario_append) fail($sformatf("%s: slot3_enable is %0d at the start", name, slot3_enable));

        limit = 200000;
        for (int t = 0; t < limit; t++) begin
            cycle++;

            // check the read issued in the last cycle
            if (read_pending != 0) begin
                for (h = 0; h < 4; h++) begin
                    if (h == 3 && !read_slot3) continue;
                    for (int r = 0; r < read_count; r++) begin
                        source = read_sources[r];
                        total_checks++;
                        if (read_bad[h]) fail($sformatf("%s: hist%0d read of %0d meets a write", name, h, source));
                        else if (b_dout[h][8 * (source % 4) +: 8] != byte_of(source))
                            fail($sformatf("%s: hist%0d byte %0d reads %02x, expected %02x", name, h, source,
                                           b_dout[h][8 * (source % 4) +: 8], byte_of(source)));
                    end
                end
                used_reads++;
            end
            read_pending = 0;
            for (h = 0; h < 4; h++) b_ren[h] = 1'b0;

            // watermark rules
            if (int'(wmark) < last_wmark) fail($sformatf("%s: W falls from %0d to %0d", name, last_wmark, wmark));
            if (int'(wmark) > scenario_n) fail($sformatf("%s: W %0d passes N", name, wmark));
            if (landed != (int'(wmark) == scenario_n)) fail($sformatf("%s: landed %0d with W %0d", name, landed, wmark));
            if (int'(wmark) != last_wmark && scenario_append) begin
                for (int p = last_wmark; p < int'(wmark); p++) begin
                    if (p < first_land || p + 1024 < enc_seen) continue;
                    if (p >= dec_next) continue;
                    for (h = 0; h < 3; h++) begin
                        total_checks++;
                        if (peek_byte(h, p) != byte_of(p))
                            fail($sformatf("%s: W passes %0d before it lands in hist%0d", name, p, h));
                    end
                end
                if (int'(wmark) > dec_next && int'(wmark) != scenario_n)
                    fail($sformatf("%s: W %0d ahead of the landing stream at %0d", name, wmark, dec_next));
                if (int'(wmark) > dec_next && rb_active)
                    fail($sformatf("%s: W %0d reaches N while the rebuild runs", name, wmark));
            end
            last_wmark = int'(wmark);
            if (slot3_enable && !slot3_seen) slot3_seen = 1'b1;

            // write port rules
            for (h = 0; h < 4; h++) begin
                if (a_men[h] && a_wen[h] && a_bm[h] == 32'd0) fail($sformatf("%s: hist%0d written with no byte", name, h));
            end
            if (append && rb_active) begin
                if (a_men[3] != rb_h3_a_wen || (rb_h3_a_wen && (a_addr[3] != rb_h3_a_addr || a_din[3] != rb_h3_a_din || a_bm[3] != rb_h3_a_bm)))
                    fail($sformatf("%s: hist3 port not passed to the decoder", name));
            end

            // cycle-4 watermark check and stall
            hold = 1'b0;
            want_read = 1'b0;
            if (stage[4].valid && stage[4].distance > 0) begin
                rword = last_source(stage[4]) / 4;
                read_count = 0;
                for (int i = 0; i < 2; i++) begin
                    if (i == 1 && !stage[4].two) continue;
                    source = stage[4].pos + i - stage[4].distance;
                    if (source / 4 != rword) continue;
                    if (needs_stall(source)) begin
                        hold = 1'b1;
                        if (boundary_word(source) && source >= scenario_n) boundary_stalls++;
                    end
                    read_sources[read_count] = source;
                    read_count++;
                end
                want_read = !hold && read_count > 0;
            end
            if (hold) stall_cycles++;

            // history read at the end of cycle 4
            if (want_read) begin
                read_slot3 = slot3_enable;
                for (h = 0; h < 4; h++) begin
                    b_ren[h] = (h < 3) || slot3_enable;
                    b_addr[h] = 8'((rword % 256));
                    read_bad[h] = a_men[h] && a_wen[h] && a_addr[h] == b_addr[h];
                end
                read_pending = 1;
            end

            // decoder landing stream and its own hist3 writes
            rb_h3_a_wen = 1'b0;
            if (rb_out_valid && rb_out_ready) begin
                rb_out_valid = 1'b0;
            end
            if (scenario_append && !rb_done) begin
                if (!rb_active && dec_wait == 0) rb_active = 1'b1;
                if (dec_wait > 0) dec_wait--;
                if (rb_active) rb_cycles++;
                if (rb_active && !rb_out_valid && dec_next < scenario_n && dec_next < dec_stop_at && dec_wait == 0) begin
                    if ((dec_next < dec_slow_until) ? ($urandom_range(0, 99) < 2) : ($urandom_range(0, 99) < group_percent)) begin
                        group_size = int'($urandom_range(1, 4));
                        if (dec_next + group_size > scenario_n) group_size = scenario_n - dec_next;
                        if (dec_next + group_size >= scenario_n && dec_late_last > 0) begin
                            dec_wait = dec_late_last;
                            dec_late_last = 0;
                        end else begin
                            rb_out_valid = 1'b1;
                            rb_out_pos = dec_next;
                            rb_out_cnt = 3'(group_size);
                            rb_out_data = 32'd0;
                            for (int k = 0; k < group_size; k++) begin
                                rb_out_data[8 * k +: 8] = byte_of(dec_next + k);
                            end
                            dec_next += group_size;
                        end
                    end
                end

                // the decoder writes its own window one word a cycle
                if (rb_active && h3_next < dec_next) begin
                    rb_h3_a_wen = 1'b1;
                    rb_h3_a_addr = 8'(((h3_next % 1024) / 4));
                    rb_h3_a_bm = 32'd0;
                    rb_h3_a_din = 32'd0;
                    word = h3_next / 4;
                    while (h3_next < dec_next && h3_next / 4 == word) begin
                        lane = h3_next % 4;
                        rb_h3_a_bm[8 * lane +: 8] = 8'hff;
                        rb_h3_a_din[8 * lane +: 8] = byte_of(h3_next);
                        h3_next++;
                    end
                end
                if (rb_active && !rb_out_valid && h3_next == dec_next && (dec_next >= scenario_n || dec_next >= dec_stop_at)) begin
                    rb_end_wait++;
                    if (rb_end_wait > 3) begin
                        rb_active = 1'b0;
                        rb_done = 1'b1;
                        for (int p = first_land; p < dec_next; p++) begin
                            total_checks++;
                            if (peek_byte(3, p) != byte_of(p)) fail($sformatf("%s: hist3 lacks decoded byte %0d", name, p));
                        end
                    end
                end
            end

            // encoder write at cycle 1
            ew_valid = stage[1].valid && fresh;
            ew_pos = stage[1].pos;
            ew_two = stage[1].two;
            ew_b0 = byte_of(stage[1].pos);
            ew_b1 = byte_of(stage[1].pos + 1);
            if (ew_valid) enc_seen += stage[1].two ? 2 : 1;
            if (ew_valid && rb_done) enc_after_rebuild += stage[1].two ? 2 : 1;
            if (dut.land2 && !dut.u_port0.write_q) dropped_words++;

            // pipeline advance
            if (!hold) begin
                stage[4] = stage[3];
                if (stage[4].valid) stage[4].distance = pick_distance(stage[4].pos);
                stage[3] = stage[2];
                stage[2] = stage[1];
                stage[1].valid = 1'b0;
                fresh = 1'b0;
                if (t >= enc_start_delay && enc_next < start_pos + enc_bytes && $urandom_range(0, 99) < pair_percent) begin
                    stage[1].valid = 1'b1;
                    stage[1].pos = enc_next;
                    stage[1].two = ($urandom_range(0, 99) >= one_percent) && (enc_next + 1 < start_pos + enc_bytes);
                    stage[1].distance = 0;
                    enc_next += stage[1].two ? 2 : 1;
                    fresh = 1'b1;
                end
            end else begin
                fresh = 1'b0;
            end

            @(posedge clk);
            #1;

            if (enc_next >= start_pos + enc_bytes && !stage[1].valid && !stage[2].valid && !stage[3].valid
                && !stage[4].valid && rb_done && read_pending == 0 && landed) begin
                if (end_seen) break;
                end_seen = 1'b1;
            end
        end

        // drain the write port
        ew_valid = 1'b0;
        for (h = 0; h < 4; h++) b_ren[h] = 1'b0;
        repeat (6) @(posedge clk);
        #1;

        if (!landed) fail($sformatf("%s: never landed, W %0d of N %0d", name, wmark, scenario_n));

        // final window in hist0 to hist2, and hist3 once slot 3 is back
        for (int a = 0; a < 1024; a++) begin
            newest = -1;
            for (int p = enc_next - 1; p >= 0 && p >= enc_next - 1024; p--) begin
                if (p % 1024 == a) begin
                    newest = p;
                    break;
                end
            end
            if (newest < 0) continue;
            if (newest < start_pos && (newest < first_land || newest >= dec_next)) continue;
            for (h = 0; h < 4; h++) begin
                if (h == 3 && scenario_append && !(slot3_enable && newest >= enc_next - 1008)) continue;
                if (h == 3 && scenario_append && newest < start_pos) continue;
                total_checks++;
                if (peek_byte(h, newest) != byte_of(newest))
                    fail($sformatf("%s: hist%0d holds %02x for position %0d, expected %02x", name, h,
                                   peek_byte(h, newest), newest, byte_of(newest)));
            end
        end
        if (scenario_append && enc_after_rebuild >= 1100 && !slot3_enable)
            fail($sformatf("%s: slot 3 did not come back", name));

        if (expect_dropped && dropped_words == 0) fail($sformatf("%s: no landing word was dropped whole", name));
        if (expect_boundary && boundary_stalls == 0) fail($sformatf("%s: the boundary word never stalled", name));
        $display("%-26s N %5d  bytes %4d  rebuild %5d  stalls %5d  boundary %4d  dropped %3d  reads %5d  slot3 %0d",
                 name, scenario_n, enc_bytes, rb_cycles, stall_cycles, boundary_stalls, dropped_words, used_reads, slot3_enable);
    endtask

    task automatic defaults();
        scenario_append = 1'b1;
        enc_bytes = 3000;
        enc_start_delay = 0;
        pair_percent = 80;
        one_percent = 20;
        group_percent = 60;
        dec_start_delay = 0;
        dec_slow_until = 0;
        dec_late_last = 0;
        dec_stop_at = 1 << 30;
        read_mode = 1;
        read_percent = 60;
        expect_dropped = 1'b0;
        expect_boundary = 1'b0;
    endtask

    initial begin
        for (int h = 0; h < 4; h++) begin
            b_ren[h] = 1'b0;
            b_addr[h] = 8'd0;
        end
        byte_rule = $test$plusargs("byte_rule");
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;

        defaults();
        scenario_append = 1'b0;
        scenario_n = 0;
        read_mode = 1;
        run_dataset("new dataset");

        defaults();
        scenario_n = 0;
        run_dataset("append at N = 0");

        defaults();
        scenario_n = 701;
        run_dataset("append below 1024");

        defaults();
        scenario_n = 5003;
        run_dataset("append above 4096");

        defaults();
        scenario_n = 6000;
        read_mode = 2;
        group_percent = 3;
        enc_bytes = 4000;
        run_dataset("encoder far ahead");

        defaults();
        scenario_n = 4097;
        enc_start_delay = 3000;
        run_dataset("encoder far behind");

        defaults();
        scenario_n = 2050;
        read_mode = 4;
        read_percent = 100;
        dec_late_last = 300;
        enc_start_delay = 1000;
        enc_bytes = 1500;
        one_percent = 100;
        expect_boundary = 1'b1;
        run_dataset("boundary word");

        defaults();
        scenario_n = 3001;
        read_mode = 2;
        dec_slow_until = 3001;
        enc_bytes = 2400;
        pair_percent = 100;
        expect_dropped = 1'b1;
        run_dataset("dropped landing words");

        defaults();
        scenario_n = 1999;
        read_mode = 3;
        read_percent = 100;
        one_percent = 100;
        run_dataset("edge distances one-byte");

        defaults();
        scenario_n = 2222;
        read_mode = 3;
        read_percent = 100;
        one_percent = 0;
        pair_percent = 100;
        run_dataset("edge distances full rate");

        defaults();
        scenario_n = 3333;
        dec_stop_at = 3000;
        read_mode = 2;
        run_dataset("rebuild stops early");

        for (int i = 0; i < 12; i++) begin
            defaults();
            scenario_n = int'($urandom_range(0, 9000));
            pair_percent = int'($urandom_range(20, 100));
            one_percent = int'($urandom_range(0, 100));
            group_percent = int'($urandom_range(5, 100));
            dec_start_delay = int'($urandom_range(0, 300));
            enc_start_delay = int'($urandom_range(0, 300));
            read_percent = int'($urandom_range(0, 100));
            enc_bytes = int'($urandom_range(200, 3000));
            run_dataset($sformatf("random %0d", i));
        end

        $display("%0d checks, %0d errors", total_checks, errors);
        if (errors == 0) $display("1 passed, 0 failed");
        else $display("0 passed, 1 failed");
        $finish;
    end

endmodule
