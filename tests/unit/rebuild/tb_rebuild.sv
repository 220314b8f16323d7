`timescale 1ns / 1ps

module tb_rebuild;

    localparam HEADER      = 32'hC0DE_0000;
    localparam END_OF_FILE = 32'hFFFF_FFFF;
    localparam MEMORY_SIZE = 1 << 17;

    localparam RANDOM_OUT_READY = 8;
    localparam RANDOM_INS_READY = 9;
    localparam VALID_GAPS       = 10;
    localparam MEASURE          = 11;
    localparam ABORT            = 12;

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

    wire [1:0]  rb_ins_valid;
    wire [11:0] rb_ins_pos0, rb_ins_pos1;
    wire [15:0] rb_ins_key0, rb_ins_key1;
    reg  [1:0]  rb_ins_ready = 2'b11;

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
        .rb_ins_valid      (rb_ins_valid),
        .rb_ins_pos0       (rb_ins_pos0),
        .rb_ins_key0       (rb_ins_key0),
        .rb_ins_pos1       (rb_ins_pos1),
        .rb_ins_key1       (rb_ins_key1),
        .rb_ins_ready      (rb_ins_ready),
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
        rb_out_ready    <= case_flags[RANDOM_OUT_READY] ? ($urandom % 3 != 0) : 1'b1;
        rb_ins_ready[0] <= case_flags[RANDOM_INS_READY] ? ($urandom % 2 != 0) : 1'b1;
        rb_ins_ready[1] <= case_flags[RANDOM_INS_READY] ? ($urandom % 3 == 0) : 1'b1;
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
    localparam WINDOW = 1024;
    reg     seen [0:WINDOW-1];
    integer insert_count = 0;
    integer insert_low;

    task automatic check_insert(input [11:0] pos12, input [15:0] key);
        integer x;
        x = insert_low + ((int'(pos12) - insert_low) % 4096 + 4096) % 4096;
        if (x >= case_n - 1 || x < insert_low) begin
            $display("case %0d: insert at %0d outside the final window", case_index, pos12);
            errors = errors + 1;
        end else if (key != {expected(x), expected(x + 1)}) begin
            $display("case %0d: insert of %0d has key %04x, expected %02x%02x",
                     case_index, x, key, expected(x), expected(x + 1));
            errors = errors + 1;
        end else if (seen[x - insert_low]) begin
            $display("case %0d: insert of %0d offered twice", case_index, x);
            errors = errors + 1;
        end else begin
            seen[x - insert_low] = 1'b1;
            insert_count = insert_count + 1;
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && rb_ins_valid[0] && rb_ins_ready[0]) begin
            check_insert(rb_ins_pos0, rb_ins_key0);
        end
        if (rst_n && rb_ins_valid[1] && rb_ins_ready[1]) begin
            check_insert(rb_ins_pos1, rb_ins_key1);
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

        limit = 30 * case_words + 4000;
        finished = 1'b0;
        for (waited = 0; waited < limit && !finished; waited = waited + 1) begin
            if (case_flags[ABORT] && waited == case_abort) begin
                rb_abort = 1'b1;
            end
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
        if (errors == 0) begin
            $display("PASS %0d cases", count);
        end else begin
            $display("FAIL %0d errors in %0d cases", errors, count);
        end
        $finish;
    end

endmodule
