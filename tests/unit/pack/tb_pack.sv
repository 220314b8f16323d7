`timescale 1ns/1ps

module tb_pack;

    localparam int LATENCY = 8;           // aligner decision to pk_ inputs
    localparam int QUEUE_DEPTH = 21;      // the packer's word queue

    localparam int MODE_RANDOM = 0;
    localparam int MODE_SHORT = 1;
    localparam int MODE_WORST = 2;
    localparam int MODE_LONG = 3;
    localparam int MODE_SWEEP = 4;

    typedef struct packed {
        logic [1:0]  n;
        logic [4:0]  len0;
        logic [4:0]  len1;
        logic [22:0] bits0;
        logic [22:0] bits1;
        logic        ctl;
        logic [3:0]  code;
        logic        scheme2;
    } token_t;

    // DUT AND STAGING SRAM
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic enc_restart = 1'b0;
    logic comp_tready = 1'b0;
    token_t line [LATENCY];

    wire [31:0] comp_tdata;
    wire [3:0]  comp_tkeep;
    wire        comp_tlast;
    wire        comp_tvalid;
    wire        credit_ok;
    wire        pk_idle;
    wire        a_men, a_wen, b_men, b_ren;
    wire [8:0]  a_addr, b_addr;
    wire [31:0] a_din, b_dout;

    always #4.348 clk = ~clk;

    hre_packer dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .enc_restart      (enc_restart),
        .pk_n             (line[LATENCY-1].n),
        .pk_len0          (line[LATENCY-1].len0),
        .pk_len1          (line[LATENCY-1].len1),
        .pk_bits0         (line[LATENCY-1].bits0),
        .pk_bits1         (line[LATENCY-1].bits1),
        .pk_ctl           (line[LATENCY-1].ctl),
        .pk_ctl_code      (line[LATENCY-1].code),
        .pk_ctl_scheme2   (line[LATENCY-1].scheme2),
        .comp_tdata       (comp_tdata),
        .comp_tkeep       (comp_tkeep),
        .comp_tlast       (comp_tlast),
        .comp_tvalid      (comp_tvalid),
        .comp_tready      (comp_tready),
        .credit_ok        (credit_ok),
        .pk_idle          (pk_idle),
        .out_stage_a_men  (a_men),
        .out_stage_a_wen  (a_wen),
        .out_stage_a_addr (a_addr),
        .out_stage_a_din  (a_din),
        .out_stage_b_men  (b_men),
        .out_stage_b_ren  (b_ren),
        .out_stage_b_addr (b_addr),
        .out_stage_b_dout (b_dout)
    );

    hre_sram_512x32 out_stage (
        .clk    (clk),
        .a_men  (a_men),
        .a_wen  (a_wen),
        .a_ren  (1'b0),
        .a_addr (a_addr),
        .a_din  (a_din),
        .a_bm   (32'hffffffff),
        .a_dout (),
        .b_men  (b_men),
        .b_wen  (1'b0),
        .b_ren  (b_ren),
        .b_addr (b_addr),
        .b_din  (32'd0),
        .b_bm   (32'd0),
        .b_dout (b_dout)
    );

    // REFERENCE PACKER
    bit     model_bits[$];
    longint model_last[$];
    longint bits_total;
    longint words_out;
    bit     model_tail_only;
    int     pad_seen [32];
    int     errors;
    int     checks;

    task automatic model_clear();
        model_bits.delete();
        model_last.delete();
        bits_total = 0;
        words_out = 0;
        model_tail_only = 1'b0;
    endtask

    task automatic push_bits(input logic [25:0] value, input int length);
        for (int i = length - 1; i >= 0; i--) begin
            model_bits.push_back(value[i]);
        end
        bits_total += length;
    endtask

    task automatic model_apply(input token_t t);
        int pad;
        if (t.n >= 2'd1) begin
            push_bits({3'b000, t.bits0}, int'(t.len0));
        end
        if (t.n >= 2'd2) begin
            push_bits({3'b000, t.bits1}, int'(t.len1));
        end
        if (t.n != 2'd0 || t.ctl) begin
            model_tail_only = 1'b0;
        end
        if (t.ctl) begin
            push_bits({13'd0, 9'h1ff, t.code}, 13);
            if (t.code == 4'd5 || t.code == 4'd6) begin
                push_bits({13'd0, 9'h1ff, t.scheme2 ? 4'd2 : 4'd1}, 13);
            end else if (t.code == 4'd0 || t.code == 4'd3 || t.code == 4'd4) begin
                pad = int'((32 - bits_total % 32) % 32);
                pad_seen[pad]++;
                push_bits(26'd0, pad);
                model_last.push_back(bits_total / 32 - 1);
                push_bits({13'd0, 9'h1ff, t.scheme2 ? 4'd2 : 4'd1}, 13);
                model_tail_only = 1'b1;
            end
        end
    endtask

    task automatic check_word(input logic [31:0] data, input logic last);
        logic [31:0] expected;
        logic expected_last;
        if (model_bits.size() < 32) begin
            $display("ERROR word %0d sent with only %0d bits due", words_out, model_bits.size());
            errors++;
            return;
        end
        for (int i = 0; i < 32; i++) begin
            expected[8 * (i / 8) + 7 - (i % 8)] = model_bits.pop_front();
        end
        expected_last = model_last.size() != 0 && model_last[0] == words_out;
        if (expected_last) begin
            void'(model_last.pop_front());
        end
        if (data !== expected || last !== expected_last) begin
            if (errors < 10) begin
                $display("ERROR word %0d: tdata %08x tlast %0d, expected %08x tlast %0d",
                         words_out, data, last, expected, expected_last);
            end
            errors++;
        end
        words_out++;
        checks++;
    endtask

    // TOKEN SOURCES
    int     mode;
    int     ready_percent;
    int     restart_per_million;
    bit     generate_on;
    int     record_left;
    int     match_left;
    bit     long_scheme2;
    bit     long_scheme2_runs [2] = '{1'b0, 1'b1};
    bit     restart_request = 1'b0;
    bit     close_request = 1'b0;
    bit     dense = 1'b0;

    function automatic logic [22:0] random_bits();
        return 23'($urandom());
    endfunction

    function automatic logic [4:0] random_length();
        return 5'($urandom_range(8, 23));
    endfunction

    function automatic token_t random_token();
        token_t t;
        int pick;
        t.n = 2'($urandom_range(0, 2));
        t.len0 = random_length();
        t.len1 = 5'($urandom_range(8, 9));
        t.bits0 = random_bits();
        t.bits1 = random_bits();
        t.ctl = $urandom_range(0, 5) == 0;
        pick = $urandom_range(0, 6);
        t.code = 4'(pick);
        t.scheme2 = $urandom_range(0, 1) == 1;
        if (t.code == 4'd1 || t.code == 4'd2) begin
            t.scheme2 = t.code == 4'd2;
        end
        return t;
    endfunction

    // One- and two-byte records back to back, each with its End of Record.
    function automatic token_t short_token();
        token_t t = random_token();
        t.ctl = 1'b1;
        t.code = 4'd4;
        case ($urandom_range(0, 2))
            0: begin
                t.n = 2'd1;
                t.len0 = 5'd9;
            end
            1: begin
                t.n = 2'd2;
                t.len0 = 5'd9;
                t.len1 = 5'd9;
            end
            default: begin
                t.n = 2'd1;
                t.len0 = 5'($urandom_range(13, 23));
            end
        endcase
        return t;
    endfunction

    // A long copy and a literal before each pad, and now and then a lone
    // literal that leaves 22 bits, so that the next pad gives three words.
    function automatic token_t worst_token();
        token_t t = random_token();
        t.n = 2'd2;
        t.len0 = 5'd23;
        t.len1 = 5'd9;
        t.ctl = 1'b1;
        t.code = $urandom_range(0, 1) == 0 ? 4'd4 : 4'd0;
        if ($urandom_range(0, 3) == 0) begin
            t.n = 2'd1;
            t.len0 = 5'd9;
            t.ctl = 1'b0;
        end
        if (dense) begin
            t.ctl = $urandom_range(0, 99) == 0;
        end
        return t;
    endfunction

    // Long records shaped like the parser's output: a match covers at least
    // two bytes and gives its copy pointer at its last byte.
    function automatic logic [4:0] long_position(output bit token);
        token = 1'b1;
        record_left--;
        if (long_scheme2) begin
            return $urandom_range(0, 7) == 0 ? 5'd9 : 5'd8;
        end
        if (match_left > 0) begin
            match_left--;
            if (match_left == 0 || record_left == 0) begin
                match_left = 0;
                return 5'($urandom_range(13, 23));
            end
            token = 1'b0;
            return 5'd0;
        end
        if (record_left > 0 && $urandom_range(0, 1) == 0) begin
            match_left = $urandom_range(1, 12);
            token = 1'b0;
            return 5'd0;
        end
        return 5'd9;
    endfunction

    function automatic token_t long_token();
        token_t t = random_token();
        logic [4:0] length [2];
        bit token [2];
        int count;
        int lengths_taken;
        if (record_left == 0) begin
            record_left = $urandom_range(200, 3000);
            match_left = 0;
        end
        count = record_left == 1 ? 1 : 2;
        length[1] = 5'd0;
        token[1] = 1'b0;
        for (int k = 0; k < count; k++) begin
            length[k] = long_position(token[k]);
        end
        lengths_taken = 0;
        for (int k = 0; k < count; k++) begin
            if (token[k]) begin
                if (lengths_taken == 0) begin
                    t.len0 = length[k];
                end else begin
                    t.len1 = length[k];
                end
                lengths_taken++;
            end
        end
        t.n = 2'(lengths_taken);
        t.ctl = record_left == 0;
        t.code = 4'd4;
        t.scheme2 = long_scheme2;
        return t;
    endfunction

    // After a pad the scheme symbol leaves 13 bits, so the byte tokens of
    // each step set where the next File Mark ends, through all 32 positions.
    int sweep_step;

    function automatic token_t sweep_token();
        token_t t = random_token();
        int total;
        total = sweep_step % 33;
        t.ctl = 1'b1;
        t.code = 4'd3;
        if (total > 23) begin
            t.n = 2'd2;
            t.len0 = 5'(total - 9);
            t.len1 = 5'd9;
        end else if (total > 0) begin
            t.n = 2'd1;
            t.len0 = 5'(total);
        end else begin
            t.n = 2'd0;
        end
        sweep_step++;
        return t;
    endfunction

    function automatic token_t flush_token();
        token_t t = '0;
        t.ctl = 1'b1;
        t.code = 4'd0;
        return t;
    endfunction

    function automatic token_t next_token();
        case (mode)
            MODE_SHORT: return short_token();
            MODE_WORST: return worst_token();
            MODE_LONG: return long_token();
            MODE_SWEEP: return sweep_token();
            default: return random_token();
        endcase
    endfunction

    // CLOCKED BENCH
    token_t empty_token;
    int     queue_peak;
    int     stored_peak;
    int     marks_peak;
    longint cycle;
    longint credit_low_cycles;
    longint sent_words;
    longint reset_valid_cycles;

    assign empty_token = '0;

    bit          held_word = 1'b0;
    logic [31:0] held_data;
    logic        held_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_word = 1'b0;
            for (int k = 0; k < LATENCY; k++) begin
                line[k] <= '0;
            end
            comp_tready <= 1'b0;
            enc_restart <= 1'b0;
            if (comp_tvalid) begin
                reset_valid_cycles++;
            end
        end else begin
            cycle++;

            // output check
            if (comp_tvalid && comp_tready) begin
                if (held_word) begin
                    if (comp_tdata !== held_data || comp_tlast !== held_last) begin
                        $display("ERROR held word sent as %08x tlast %0d, offered as %08x tlast %0d",
                                 comp_tdata, comp_tlast, held_data, held_last);
                        errors++;
                    end
                    held_word = 1'b0;
                end else begin
                    check_word(comp_tdata, comp_tlast);
                end
                sent_words++;
            end
            if (comp_tkeep !== 4'hf) begin
                $display("ERROR comp_tkeep %b", comp_tkeep);
                errors++;
            end

            // reference input
            // A word on offer when enc_restart comes stays on the port until
            // it is taken, so it is checked against the old stream here.
            if (enc_restart) begin
                if (comp_tvalid && !comp_tready && !held_word) begin
                    check_word(comp_tdata, comp_tlast);
                    held_word = 1'b1;
                    held_data = comp_tdata;
                    held_last = comp_tlast;
                end
                model_clear();
            end else if (line[LATENCY-1].n != 2'd0 || line[LATENCY-1].ctl) begin
                model_apply(line[LATENCY-1]);
            end

            // storage bounds
            if (int'(dut.queue_count) > queue_peak) begin
                queue_peak = int'(dut.queue_count);
            end
            if (int'(dut.u_out_fifo.stored) > stored_peak) begin
                stored_peak = int'(dut.u_out_fifo.stored);
            end
            if (int'(dut.u_out_fifo.mark_count) > marks_peak) begin
                marks_peak = int'(dut.u_out_fifo.mark_count);
            end
            if (!credit_ok) begin
                credit_low_cycles++;
            end

            // token line from the aligner decision to the pk_ inputs
            if (enc_restart) begin
                for (int k = 0; k < LATENCY; k++) begin
                    line[k] <= '0;
                end
            end else begin
                for (int k = 1; k < LATENCY; k++) begin
                    line[k] <= line[k-1];
                end
                if (credit_ok && generate_on) begin
                    line[0] <= next_token();
                end else if (credit_ok && close_request) begin
                    line[0] <= flush_token();
                    close_request = 1'b0;
                end else begin
                    line[0] <= empty_token;
                end
            end

            comp_tready <= $urandom_range(0, 99) < ready_percent;
            enc_restart <= restart_request || $urandom_range(0, 999999) < restart_per_million;
        end
    end

    // PHASES
    int phases_passed;
    int phases_failed;

    task automatic restart();
        @(negedge clk);
        restart_request = 1'b1;
        @(negedge clk);
        restart_request = 1'b0;
    endtask

    task automatic drain(input string name);
        int quiet;
        generate_on = 1'b0;
        close_request = 1'b1;
        restart_per_million = 0;
        ready_percent = 100;
        quiet = 0;
        @(negedge clk);
        repeat (20000) begin
            @(negedge clk);
            quiet = pk_idle ? quiet + 1 : 0;
            if (quiet == LATENCY + 4) begin
                break;
            end
        end
        if (quiet < LATENCY + 4) begin
            $display("ERROR %s: pk_idle never rose", name);
            errors++;
        end
        if (model_bits.size() >= 32 || model_last.size() != 0) begin
            $display("ERROR %s: %0d bits and %0d last words never sent", name, model_bits.size(), model_last.size());
            errors++;
        end
        if (model_bits.size() != 0 && !model_tail_only) begin
            $display("ERROR %s: pk_idle with %0d bits that are not a scheme symbol after a pad", name, model_bits.size());
            errors++;
        end
    endtask

    task automatic finish_phase(input string name, input int errors_before);
        if (errors == errors_before) begin
            phases_passed++;
            $display("PASS %s", name);
        end else begin
            phases_failed++;
            $display("FAIL %s", name);
        end
    endtask

    task automatic run(input string name, input int run_mode, input int ready, input int restarts, input int cycles);
        mode = run_mode;
        ready_percent = ready;
        restart_per_million = restarts;
        generate_on = 1'b1;
        repeat (cycles) @(negedge clk);
    endtask

    initial begin
        int seed;
        int errors_before;
        longint words_before;
        longint cycles_before;
        longint credit_before;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        model_clear();
        generate_on = 1'b0;
        ready_percent = 0;
        restart_per_million = 0;
        long_scheme2 = 1'b0;

        // reset
        errors_before = errors;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        if (reset_valid_cycles != 0 || comp_tvalid || !pk_idle || !credit_ok) begin
            $display("ERROR reset: comp_tvalid %0d cycles, pk_idle %0d, credit_ok %0d", reset_valid_cycles, pk_idle, credit_ok);
            errors++;
        end
        finish_phase("reset", errors_before);

        // random tokens under backpressure
        errors_before = errors;
        restart();
        run("random", MODE_RANDOM, 60, 0, 20000);
        run("random", MODE_RANDOM, 20, 0, 10000);
        run("random", MODE_RANDOM, 95, 0, 10000);
        drain("random");
        finish_phase("random tokens, random comp_tready", errors_before);

        // back-to-back short records, comp_tready high
        errors_before = errors;
        restart();
        run("short", MODE_SHORT, 100, 0, 500);
        words_before = sent_words;
        cycles_before = cycle;
        run("short", MODE_SHORT, 100, 0, 10000);
        $display("INFO short records: %0d words in %0d cycles", sent_words - words_before, cycle - cycles_before);
        if (sent_words - words_before < cycle - cycles_before - 2) begin
            $display("ERROR short records: the output port was left idle");
            errors++;
        end
        run("short", MODE_SHORT, 50, 0, 10000);
        drain("short");
        finish_phase("back-to-back one- and two-byte records", errors_before);

        // three words a cycle into a stopped output, then a restart with the FIFO full
        errors_before = errors;
        restart();
        queue_peak = 0;
        stored_peak = 0;
        marks_peak = 0;
        run("worst", MODE_WORST, 0, 0, 2000);
        run("worst", MODE_WORST, 3, 0, 4000);
        $display("INFO worst case: queue peak %0d of %0d, staging peak %0d of 512, marks peak %0d of 16",
                 queue_peak, QUEUE_DEPTH, stored_peak, marks_peak);
        if (queue_peak > QUEUE_DEPTH || stored_peak > 512 || marks_peak > 16) begin
            $display("ERROR worst case: storage overflowed");
            errors++;
        end
        dense = 1'b1;
        run("worst", MODE_WORST, 0, 0, 2000);
        run("worst", MODE_WORST, 5, 0, 4000);
        $display("INFO dense tokens: staging peak %0d of 512", stored_peak);
        if (stored_peak > 512 || stored_peak < 480) begin
            $display("ERROR dense tokens: staging peak out of range");
            errors++;
        end
        dense = 1'b0;
        run("worst", MODE_WORST, 0, 0, 100);
        restart();
        run("worst", MODE_WORST, 100, 0, 3000);
        drain("worst");
        finish_phase("credit at three words a cycle", errors_before);

        // long records at two bytes a cycle keep credit_ok high
        errors_before = errors;
        restart();
        record_left = 0;
        foreach (long_scheme2_runs[k]) begin
            long_scheme2 = long_scheme2_runs[k];
            run("long", MODE_LONG, 100, 0, 1000);
            credit_before = credit_low_cycles;
            run("long", MODE_LONG, 100, 0, 20000);
            if (credit_low_cycles != credit_before) begin
                $display("ERROR long records: credit_ok low for %0d cycles", credit_low_cycles - credit_before);
                errors++;
            end
        end
        drain("long");
        finish_phase("long records keep credit_ok high", errors_before);

        // pad lengths 0 to 31
        errors_before = errors;
        restart();
        sweep_step = 0;
        run("sweep", MODE_SWEEP, 100, 0, 2000);
        drain("sweep");
        for (int pad = 0; pad < 32; pad++) begin
            if (pad_seen[pad] == 0) begin
                $display("ERROR no pad of %0d bits", pad);
                errors++;
            end
        end
        finish_phase("pads ending at every bit position", errors_before);

        // enc_restart in mid-stream
        errors_before = errors;
        restart();
        run("restart", MODE_RANDOM, 70, 2000, 20000);
        run("restart", MODE_SHORT, 30, 2000, 10000);
        run("restart", MODE_WORST, 10, 1000, 10000);
        restart();
        drain("restart");
        finish_phase("enc_restart in mid-stream", errors_before);

        $display("INFO %0d words checked, %0d cycles with credit_ok low", checks, credit_low_cycles);
        $display("pack: %0d passed, %0d failed", phases_passed, phases_failed);
        if (phases_failed != 0) begin
            $fatal(1, "pack unit test failed");
        end
        $finish;
    end

endmodule
