`timescale 1ns / 1ps

module tb_rebuild;

    localparam HEADER      = 32'hC0DE_0000;
    localparam END_OF_FILE = 32'hFFFF_FFFF;
    localparam MEMORY_SIZE = 1 << 18;

    localparam RANDOM_OUT_READY = 8;
    localparam RANDOM_INS_READY = 9;
    localparam VALID_GAPS       = 10;
    localparam MEASURE          = 11;
    localparam ABORT            = 12;
    localparam SLOW_INSERTS     = 13;
    localparam STARVE_BANK0     = 14;
    localparam CLEAR_RUNS       = 15;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #4.348 clk = ~clk;

    // DUT PORTS
    reg  [31:0] rdbk_tdata = 32'd0;
    reg         rdbk_tlast = 1'b0;
    reg         rdbk_tvalid = 1'b0;
    wire        rdbk_tready;
    reg         rb_start = 1'b0;
    reg  [31:0] n_pos = 32'd0;
    reg         rb_abort = 1'b0;
    reg         rb_flush = 1'b0;
    wire        rb_active;
    wire        rb_done;
    wire [4:0]  rb_err;
    wire        rb_drained;
    wire [23:0] rb_cycles;

    wire        stage_a_men, stage_a_wen, stage_a_ren;
    wire [8:0]  stage_a_addr;
    wire [31:0] stage_a_din, stage_a_bm;
    wire        stage_b_men, stage_b_wen, stage_b_ren;
    wire [8:0]  stage_b_addr;
    wire [31:0] stage_b_din, stage_b_bm;
    wire [31:0] stage_b_raw;
    wire [31:0] stage_b_dout;

    wire        h3_b_men, h3_b_ren;
    wire [7:0]  h3_b_addr;
    wire [31:0] h3_b_raw;
    wire [31:0] h3_b_dout;
    wire        h3_a_wen;
    wire [7:0]  h3_a_addr;
    wire [31:0] h3_a_din, h3_a_bm;

    reg          clr_busy = 1'b0;
    wire [3:0]   rb_ins_valid;
    wire [111:0] rb_ins_entry;
    wire [3:0]   rb_ins_starved;
    wire [3:0]   rb_ins_grant;

    wire        rb_out_valid;
    wire [31:0] rb_out_pos;
    wire [2:0]  rb_out_cnt;
    wire [31:0] rb_out_data;
    reg         rb_out_ready = 1'b1;

    hre_rebuild u_dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .rdbk_tdata        (rdbk_tdata),
        .rdbk_tkeep        (4'b1111),
        .rdbk_tlast        (rdbk_tlast),
        .rdbk_tvalid       (rdbk_tvalid),
        .rdbk_tready       (rdbk_tready),
        .rb_start          (rb_start),
        .n_pos             (n_pos),
        .rb_abort          (rb_abort),
        .rb_flush          (rb_flush),
        .rb_active         (rb_active),
        .rb_done           (rb_done),
        .rb_err            (rb_err),
        .rb_drained        (rb_drained),
        .rb_cycles         (rb_cycles),
        .rdbk_stage_a_men  (stage_a_men),
        .rdbk_stage_a_wen  (stage_a_wen),
        .rdbk_stage_a_ren  (stage_a_ren),
        .rdbk_stage_a_addr (stage_a_addr),
        .rdbk_stage_a_din  (stage_a_din),
        .rdbk_stage_a_bm   (stage_a_bm),
        .rdbk_stage_b_men  (stage_b_men),
        .rdbk_stage_b_wen  (stage_b_wen),
        .rdbk_stage_b_ren  (stage_b_ren),
        .rdbk_stage_b_addr (stage_b_addr),
        .rdbk_stage_b_din  (stage_b_din),
        .rdbk_stage_b_bm   (stage_b_bm),
        .rdbk_stage_b_dout (stage_b_dout),
        .rb_h3_b_men       (h3_b_men),
        .rb_h3_b_ren       (h3_b_ren),
        .rb_h3_b_addr      (h3_b_addr),
        .hist3_b_dout      (h3_b_dout),
        .rb_h3_a_wen       (h3_a_wen),
        .rb_h3_a_addr      (h3_a_addr),
        .rb_h3_a_din       (h3_a_din),
        .rb_h3_a_bm        (h3_a_bm),
        .clr_busy          (clr_busy),
        .rb_ins_valid      (rb_ins_valid),
        .rb_ins_entry      (rb_ins_entry),
        .rb_ins_starved    (rb_ins_starved),
        .rb_ins_grant      (rb_ins_grant),
        .rb_out_valid      (rb_out_valid),
        .rb_out_pos        (rb_out_pos),
        .rb_out_cnt        (rb_out_cnt),
        .rb_out_data       (rb_out_data),
        .rb_out_ready      (rb_out_ready)
    );

    // MEMORIES
    wire [31:0] unused_stage_a_dout;
    wire [31:0] unused_h3_a_dout;

    hre_sram_512x32 u_stage (
        .clk    (clk),
        .a_men  (stage_a_men),
        .a_wen  (stage_a_wen),
        .a_ren  (stage_a_ren),
        .a_addr (stage_a_addr),
        .a_din  (stage_a_din),
        .a_bm   (stage_a_bm),
        .a_dout (unused_stage_a_dout),
        .b_men  (stage_b_men),
        .b_wen  (stage_b_wen),
        .b_ren  (stage_b_ren),
        .b_addr (stage_b_addr),
        .b_din  (stage_b_din),
        .b_bm   (stage_b_bm),
        .b_dout (stage_b_raw)
    );

    hre_sram_256x32 u_hist3 (
        .clk    (clk),
        .a_men  (h3_a_wen),
        .a_wen  (h3_a_wen),
        .a_ren  (1'b0),
        .a_addr (h3_a_addr),
        .a_din  (h3_a_din),
        .a_bm   (h3_a_bm),
        .a_dout (unused_h3_a_dout),
        .b_men  (h3_b_men),
        .b_wen  (1'b0),
        .b_ren  (h3_b_ren),
        .b_addr (h3_b_addr),
        .b_din  (32'd0),
        .b_bm   (32'd0),
        .b_dout (h3_b_raw)
    );

    // The macros have no conflict handling, so a read of a word written at the same edge is spoiled
    reg stage_poison = 1'b0;
    reg h3_poison = 1'b0;
    always @(posedge clk) begin
        if (stage_b_men && stage_b_ren) begin
            stage_poison <= stage_a_men && stage_a_wen && (stage_a_addr == stage_b_addr);
        end
        if (h3_b_men && h3_b_ren) begin
            h3_poison <= h3_a_wen && (h3_a_addr == h3_b_addr);
        end
    end
    assign stage_b_dout = stage_b_raw ^ (stage_poison ? 32'h5A5A_A5A5 : 32'd0);
    assign h3_b_dout    = h3_b_raw ^ (h3_poison ? 32'hA5A5_5A5A : 32'd0);

    // HASH SIDE
    // The hash unit's grant rule: a bank head goes in when no encoder lane
    // claims its bank, or when it is starved, and never while the clear runs.
    // The encoder claims banks at random in the cases that ask for it.
    reg  [3:0] claim = 4'd0;
    assign rb_ins_grant = rb_ins_valid & {4{~clr_busy}} & (~claim | rb_ins_starved);

    // CASE STORE
    reg [31:0] store [0:MEMORY_SIZE-1];

    integer errors = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    integer case_index;
    integer case_n;
    integer case_words;
    integer case_bytes;
    integer case_flags;
    integer case_delay;
    integer case_abort;
    integer case_label;
    integer word_base;
    integer byte_base;

    function automatic [7:0] expected(input integer position);
        expected = 8'(store[byte_base + position / 4] >> (8 * (position % 4)));
    endfunction

    // READBACK FEEDER
    integer feed_next = 0;
    integer feed_count = 0;
    reg     feeding = 1'b0;
    reg     gaps = 1'b0;
    reg     rdbk_tready_seen = 1'b0;

    always @(negedge clk) begin
        if (feeding && rdbk_tvalid && rdbk_tready_seen) begin
            feed_next = feed_next + 1;
        end
        if (feeding && feed_next < feed_count && !(gaps && ($urandom % 4 == 0))) begin
            rdbk_tvalid <= 1'b1;
            rdbk_tdata  <= store[word_base + feed_next];
            rdbk_tlast  <= (feed_next == feed_count - 1);
        end else begin
            rdbk_tvalid <= 1'b0;
            rdbk_tlast  <= 1'b0;
        end
        rb_out_ready <= case_flags[RANDOM_OUT_READY] ? ($urandom % 3 != 0) : 1'b1;
        if (case_flags[STARVE_BANK0]) begin
            claim <= 4'b0001;
        end else if (case_flags[SLOW_INSERTS]) begin
            claim <= {($urandom % 8 != 0), ($urandom % 8 != 0), ($urandom % 6 != 0), ($urandom % 8 != 0)};
        end else if (case_flags[RANDOM_INS_READY]) begin
            claim <= {($urandom % 4 != 0), ($urandom % 3 == 0), ($urandom % 3 != 0), ($urandom % 2 == 0)};
        end else begin
            claim <= 4'd0;
        end
    end

    always @(posedge clk) begin
        rdbk_tready_seen <= 1'b0;
        if (rdbk_tvalid && rdbk_tready) begin
            rdbk_tready_seen <= 1'b1;
        end
    end

    // LANDING CHECK
    integer land_next = 0;
    integer k;
    always @(posedge clk) begin
        if (rst_n && rb_out_valid && rb_out_ready) begin
            if (rb_out_pos != 32'(land_next) || rb_out_cnt == 3'd0 || rb_out_cnt > 3'd4) begin
                $display("case %0d: landing group at %0d count %0d, expected position %0d",
                         case_index, rb_out_pos, rb_out_cnt, land_next);
                errors = errors + 1;
            end

            // Whole words at lane 0, a partial word only at N
            if (rb_out_pos[1:0] != 2'd0 || (rb_out_cnt != 3'd4 && int'(rb_out_pos) + int'(rb_out_cnt) != case_n)) begin
                $display("case %0d: landing word at %0d with %0d bytes, N = %0d",
                         case_index, rb_out_pos, rb_out_cnt, case_n);
                errors = errors + 1;
            end
            for (k = 0; k < 4; k = k + 1) begin
                if (k < int'(rb_out_cnt) && land_next + k < case_bytes
                    && rb_out_data[8*k +: 8] != expected(land_next + k)) begin
                    if (errors < 20) begin
                        $display("case %0d: landed byte %0d is %02x, expected %02x",
                                 case_index, land_next + k, rb_out_data[8*k +: 8], expected(land_next + k));
                    end
                    errors = errors + 1;
                end
            end
            land_next = land_next + int'(rb_out_cnt);
        end
    end

    // INSERT CHECK
    // Every key is checked as the hash unit takes it. A bank head must hold
    // until it is granted, must be starved by its 16th waiting cycle, and
    // may be starved only after its bank has held a key for 16 cycles since
    // the grant before last, not counting the cycles of a hash clear.
    localparam WINDOW = 1024;
    reg     seen [0:WINDOW-1];
    integer insert_count = 0;
    integer insert_low;
    integer bank_last [0:3];
    integer head_waited [0:3];
    integer held_since [0:3][0:1];       // bank cycles counted at the last two grants
    integer held_cycles [0:3];
    reg [3:0]   hold_next = 4'd0;
    reg [27:0]  entry_before [0:3];
    reg         was_active = 1'b0;
    reg         stopped = 1'b0;
    integer     max_head_wait = 0;
    integer     starved_grants = 0;
    integer     stops_with_heads = 0;

    // Grant cycles of bank 0 in the starved cases, for the two-per-17 rule
    integer starve_grant [0:2];
    integer starve_pairs = 0;
    reg     starve_gap [0:2];

    task automatic check_key(input integer bank, input [27:0] entry);
        integer x;
        reg [11:0] pos12;
        reg [7:0]  first_byte;
        reg [7:0]  second_byte;
        pos12       = entry[27:16];
        second_byte = entry[15:8];
        first_byte  = entry[7:0] ^ {second_byte[5:0], second_byte[7:6]};
        x = insert_low + ((int'(pos12) - insert_low) % 4096 + 4096) % 4096;
        if (int'(first_byte[1:0] ^ second_byte[1:0]) != bank) begin
            $display("case %0d: key of %0d offered by bank %0d, its bank is %0d",
                     case_index, x, bank, first_byte[1:0] ^ second_byte[1:0]);
            errors = errors + 1;
        end
        if (x >= case_n - 1 || x < insert_low) begin
            $display("case %0d: insert at %0d outside the final window", case_index, pos12);
            errors = errors + 1;
        end else if ({first_byte, second_byte} != {expected(x), expected(x + 1)}) begin
            $display("case %0d: insert of %0d has key %02x%02x, expected %02x%02x",
                     case_index, x, first_byte, second_byte, expected(x), expected(x + 1));
            errors = errors + 1;
        end else if (seen[x - insert_low]) begin
            $display("case %0d: insert of %0d offered twice", case_index, x);
            errors = errors + 1;
        end else begin
            if (x <= bank_last[bank]) begin
                $display("case %0d: insert of %0d in bank %0d after the insert of %0d",
                         case_index, x, bank, bank_last[bank]);
                errors = errors + 1;
            end
            bank_last[bank] = x;
            seen[x - insert_low] = 1'b1;
            insert_count = insert_count + 1;
        end
    endtask

    integer b;
    always @(posedge clk) begin
        if (rst_n) begin
            if (rb_start) begin
                stopped = 1'b0;
            end else if (was_active && !rb_active && !rb_done) begin
                stopped = 1'b1;
            end
            was_active = rb_active;
            if (u_dut.stop && rb_active && rb_ins_valid != 4'd0) begin
                stops_with_heads = stops_with_heads + 1;
            end

            // A stopped rebuild offers nothing, and a finished one has no key left
            if ((stopped || rb_done) && rb_ins_valid != 4'd0) begin
                $display("case %0d: bank heads %b after the rebuild ended", case_index, rb_ins_valid);
                errors = errors + 1;
            end

            for (b = 0; b < 4; b = b + 1) begin
                if (hold_next[b] && (!rb_ins_valid[b] || rb_ins_entry[28*b +: 28] != entry_before[b])) begin
                    $display("case %0d: bank %0d head %07x changed to %0d %07x before its grant",
                             case_index, b, entry_before[b], rb_ins_valid[b], rb_ins_entry[28*b +: 28]);
                    errors = errors + 1;
                end
                if (rb_ins_starved[b] && !rb_ins_valid[b]) begin
                    $display("case %0d: bank %0d starved without a head", case_index, b);
                    errors = errors + 1;
                end
                if (rb_ins_starved[b] && held_cycles[b] - held_since[b][0] < 16) begin
                    $display("case %0d: bank %0d starved after %0d cycles with a key since the grant before last",
                             case_index, b, held_cycles[b] - held_since[b][0]);
                    errors = errors + 1;
                end
                if (rb_ins_grant[b]) begin
                    check_key(b, rb_ins_entry[28*b +: 28]);
                    if (rb_ins_starved[b]) begin
                        starved_grants = starved_grants + 1;
                    end
                end

                // Waiting time of the head, and the bank's count of cycles with a key
                if (!rb_ins_valid[b] || rb_ins_grant[b]) begin
                    head_waited[b] = 0;
                end else if (!clr_busy) begin
                    head_waited[b] = head_waited[b] + 1;
                end
                if (head_waited[b] > 16) begin
                    $display("case %0d: bank %0d head not starved after %0d cycles", case_index, b, head_waited[b]);
                    errors = errors + 1;
                end
                if (head_waited[b] > max_head_wait) begin
                    max_head_wait = head_waited[b];
                end
                if (rb_ins_valid[b] && !clr_busy) begin
                    held_cycles[b] = held_cycles[b] + 1;
                end
                if (rb_ins_grant[b]) begin
                    held_since[b][0] = held_since[b][1];
                    held_since[b][1] = held_cycles[b];
                end

                entry_before[b] = rb_ins_entry[28*b +: 28];
            end
            hold_next = rb_ins_valid & ~rb_ins_grant & ~{4{u_dut.stop | rb_start}};

            // Under an encoder that claims bank 0 in every cycle, the bank takes two keys every 17 cycles
            if (case_flags[STARVE_BANK0] && rb_active) begin
                if (!rb_ins_valid[0]) begin
                    starve_gap[2] = 1'b1;
                end
                if (rb_ins_grant[0]) begin
                    starve_grant[0] = starve_grant[1];
                    starve_grant[1] = starve_grant[2];
                    starve_grant[2] = cycle;
                    starve_gap[0] = starve_gap[1];
                    starve_gap[1] = starve_gap[2];
                    starve_gap[2] = 1'b0;
                    if (starve_grant[0] >= 0 && !starve_gap[1] && !starve_gap[2]) begin
                        starve_pairs = starve_pairs + 1;
                        if (starve_grant[2] - starve_grant[0] > 17) begin
                            $display("case %0d: bank 0 took keys at cycles %0d, %0d and %0d", case_index,
                                     starve_grant[0], starve_grant[1], starve_grant[2]);
                            errors = errors + 1;
                        end
                    end
                end
            end
        end
    end

    // HIST3 WRITES
    // Whole words in address order, and a partial word only for the bytes below N
    integer h3_words = 0;
    integer w;
    always @(posedge clk) begin
        integer base;
        integer fill;
        if (rst_n && h3_a_wen) begin
            base = 4 * h3_words;
            fill = (h3_a_bm == 32'hFFFF_FFFF) ? 4 : (h3_a_bm == 32'h00FF_FFFF) ? 3 :
                   (h3_a_bm == 32'h0000_FFFF) ? 2 : (h3_a_bm == 32'h0000_00FF) ? 1 : 0;
            if (h3_a_addr != 8'(h3_words) || fill == 0 || (fill < 4 && base + fill != case_n)) begin
                $display("case %0d: hist3 write to word %0d mask %08x, expected word %0d of N = %0d",
                         case_index, h3_a_addr, h3_a_bm, h3_words % 256, case_n);
                errors = errors + 1;
            end
            for (w = 0; w < fill; w = w + 1) begin
                if (base + w >= case_bytes) begin
                    $display("case %0d: hist3 write of position %0d past the %0d decoded bytes",
                             case_index, base + w, case_bytes);
                    errors = errors + 1;
                end else if (h3_a_din[8*w +: 8] != expected(base + w)) begin
                    if (errors < 20) begin
                        $display("case %0d: hist3 write of position %0d is %02x, expected %02x",
                                 case_index, base + w, h3_a_din[8*w +: 8], expected(base + w));
                    end
                    errors = errors + 1;
                end
            end
            h3_words = h3_words + 1;
        end
    end

    // HIST3 CHECK
    task automatic check_hist3;
        integer address;
        integer position;
        reg [31:0] word;
        for (address = 0; address < WINDOW; address = address + 1) begin
            if (address < case_n) begin
                position = address + WINDOW * ((case_n - 1 - address) / WINDOW);
                word = u_hist3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address / 4];
                if (word[8*(address%4) +: 8] != expected(position)) begin
                    if (errors < 20) begin
                        $display("case %0d: hist3 address %0d holds %02x, expected %02x (position %0d)",
                                 case_index, address, word[8*(address%4) +: 8], expected(position), position);
                    end
                    errors = errors + 1;
                end
            end
        end
    endtask

    // RUN ONE CASE
    task automatic run_case(inout integer next);
        integer limit;
        integer waited;
        integer expect_inserts;
        integer base;
        reg     finished;
        base       = next;
        case_index = int'(store[base] & 32'hFFFF);
        case_n     = int'(store[base + 1]);
        case_words = int'(store[base + 2]);
        case_bytes = int'(store[base + 3]);
        case_flags = int'(store[base + 4]);
        case_delay = int'(store[base + 5]);
        case_abort = int'(store[base + 6]);
        case_label = int'(store[base + 7]);
        word_base  = base + 8;
        byte_base  = word_base + case_words;
        next       = byte_base + (case_bytes + 3) / 4;

        insert_low = (case_n > WINDOW) ? case_n - WINDOW : 0;
        expect_inserts = (case_n > 1) ? case_n - 1 - insert_low : 0;
        for (waited = 0; waited < WINDOW; waited = waited + 1) begin
            seen[waited] = 1'b0;
        end
        insert_count = 0;
        land_next = 0;
        h3_words = 0;
        for (waited = 0; waited < 4; waited = waited + 1) begin
            bank_last[waited] = -1;
            head_waited[waited] = 0;
            held_cycles[waited] = 0;
            held_since[waited][0] = -1000;
            held_since[waited][1] = -1000;
        end
        for (waited = 0; waited < 3; waited = waited + 1) begin
            starve_grant[waited] = -1;
            starve_gap[waited] = 1'b0;
        end
        starve_pairs = 0;

        @(negedge clk);
        rb_flush = 1'b1;
        n_pos    = 32'(case_n);
        @(negedge clk);
        rb_flush   = 1'b0;
        feed_next  = 0;
        feed_count = case_words;
        gaps       = case_flags[VALID_GAPS];
        feeding    = 1'b1;
        repeat (case_delay) @(negedge clk);
        rb_start = 1'b1;
        @(negedge clk);
        rb_start = 1'b0;

        limit = 30 * case_words + 10 * case_n + 4000;
        finished = 1'b0;
        for (waited = 0; waited < limit && !finished; waited = waited + 1) begin
            if (case_flags[ABORT] && waited == case_abort) begin
                rb_abort = 1'b1;
            end
            clr_busy = case_flags[CLEAR_RUNS] && waited >= case_abort && waited < case_abort + 128;
            @(negedge clk);
            rb_abort = 1'b0;
            if (rb_done || rb_drained) begin
                finished = 1'b1;
            end
        end
        repeat (4) @(negedge clk);
        feeding = 1'b0;

        if (!finished) begin
            $display("case %0d (label %0d): no end after %0d cycles, %0d of %0d words taken, %0d bytes landed",
                     case_index, case_label, limit, feed_next, case_words, land_next);
            errors = errors + 1;
        end else if ((case_flags & 31) != 0 || case_flags[ABORT]) begin
            if (!rb_drained || rb_err != 5'(case_flags & 31) || feed_next != case_words || rb_active) begin
                $display("case %0d (label %0d): error %b drained %0d, expected error %b, %0d of %0d words taken",
                         case_index, case_label, rb_err, rb_drained, 5'(case_flags & 31), feed_next, case_words);
                errors = errors + 1;
            end
        end else begin
            if (rb_err != 5'd0 || land_next != case_n || insert_count != expect_inserts || rb_active) begin
                $display("case %0d (label %0d): error %b, %0d of %0d bytes landed, %0d of %0d inserts",
                         case_index, case_label, rb_err, land_next, case_n, insert_count, expect_inserts);
                errors = errors + 1;
            end
            if (case_flags[STARVE_BANK0]) begin
                $display("FIGURE rebuild_cycles_starved %0d  (%0d keys, %0d pairs of grants checked)",
                         rb_cycles, insert_count, starve_pairs);
                if (starve_pairs < expect_inserts / 2) begin
                    $display("case %0d: only %0d pairs of bank 0 grants checked", case_index, starve_pairs);
                    errors = errors + 1;
                end
            end
            check_hist3();
            if (case_flags[MEASURE]) begin
                $display("FIGURE rebuild_cycles_%0d %0d  (%0d bytes, %0d words)",
                         case_label, rb_cycles, case_n, case_words);
            end
        end
    endtask

    // SEQUENCE
    integer next;
    integer count;
    reg [8*256-1:0] path;
    initial begin
        if (!$value$plusargs("cases=%s", path)) begin
            path = "cases.hex";
        end
        $readmemh(path, store);
        case_flags = 0;
        repeat (8) @(negedge clk);
        if (rdbk_tready) begin
            $display("rdbk_tready is high in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        next = 0;
        count = 0;
        while (store[next] != END_OF_FILE) begin
            if ((store[next] & 32'hFFFF_0000) != HEADER) begin
                $display("case store out of step at %0d", next);
                $finish;
            end
            run_case(next);
            count = count + 1;
        end
        $display("bank heads: %0d starved grants, longest wait %0d, %0d stops with keys waiting",
                 starved_grants, max_head_wait, stops_with_heads);
        if (starved_grants == 0 || stops_with_heads < 2) begin
            $display("no bank head was starved, or fewer than two stops found keys waiting");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("PASS %0d cases", count);
        end else begin
            $display("FAIL %0d errors in %0d cases", errors, count);
        end
        $finish;
    end

endmodule
