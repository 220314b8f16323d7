`timescale 1ns/1ps

module tb_verify;

    localparam int MAX_LINES = 65536;

    typedef struct packed {
        logic        valid;
        logic        cmd;
        logic [3:0]  code;
        logic        two;
        logic [7:0]  b0;
        logic [7:0]  b1;
        logic [7:0]  b2;
        logic        la;
        logic        last;
        logic [31:0] pos;
        logic [1:0]  lk;
        logic [11:0] pos0_l0;
        logic [11:0] pos1_l0;
        logic        chk_l0;
        logic [11:0] pos0_l1;
        logic [11:0] pos1_l1;
        logic        chk_l1;
    } token_t;

    typedef struct packed {
        logic [7:0]  addr;
        logic [31:0] data;
        logic [31:0] mask;
    } word_t;

    typedef struct packed {
        logic [31:0] pos;
        logic [7:0]  data;
    } byte_t;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    // DUT INPUTS
    logic        enc_restart = 1'b0;
    logic [31:0] start_pos = 32'd0;
    logic        append = 1'b0;
    logic [31:0] n_pos = 32'd0;
    logic [31:0] wmark = 32'd0;
    logic        landed = 1'b1;
    logic        slot3_enable = 1'b1;
    token_t      p0 = '0;
    token_t      c1 = '0;
    token_t      c2 = '0;
    token_t      c3 = '0;
    token_t      s4 = '0;

    wire         hold;
    wire [3:0]   b_men;
    wire [3:0]   b_ren;
    wire [7:0]   b_addr [0:3];
    wire [31:0]  b_dout [0:3];
    wire [1:0]   pk_n;
    wire [4:0]   pk_len0;
    wire [22:0]  pk_bits0;
    wire [4:0]   pk_len1;
    wire [22:0]  pk_bits1;
    wire         pk_ctl;
    wire [3:0]   pk_ctl_code;
    wire         pk_ctl_scheme2;
    wire         scheme2;

    logic        a_men = 1'b0;
    logic [7:0]  a_addr = 8'd0;
    logic [31:0] a_din = 32'd0;
    logic [31:0] a_bm = 32'd0;

    hre_verify u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .enc_restart    (enc_restart),
        .s4_valid       (s4.valid),
        .s4_cmd         (s4.cmd),
        .s4_code        (s4.code),
        .s4_two         (s4.two),
        .s4_b0          (s4.b0),
        .s4_b1          (s4.b1),
        .s4_b2          (s4.b2),
        .s4_la          (s4.la),
        .s4_last        (s4.last),
        .s4_pos         (s4.pos),
        .s4_lk          (s4.lk),
        .s4_pos0_l0     (s4.pos0_l0),
        .s4_pos1_l0     (s4.pos1_l0),
        .s4_chk_l0      (s4.chk_l0),
        .s4_pos0_l1     (s4.pos0_l1),
        .s4_pos1_l1     (s4.pos1_l1),
        .s4_chk_l1      (s4.chk_l1),
        .p0_valid       (p0.valid),
        .start_pos      (start_pos),
        .append         (append),
        .n_pos          (n_pos),
        .wmark          (wmark),
        .landed         (landed),
        .slot3_enable   (slot3_enable),
        .hold           (hold),
        .hist0_b_men    (b_men[0]),
        .hist0_b_ren    (b_ren[0]),
        .hist0_b_addr   (b_addr[0]),
        .hist0_b_dout   (b_dout[0]),
        .hist1_b_men    (b_men[1]),
        .hist1_b_ren    (b_ren[1]),
        .hist1_b_addr   (b_addr[1]),
        .hist1_b_dout   (b_dout[1]),
        .hist2_b_men    (b_men[2]),
        .hist2_b_ren    (b_ren[2]),
        .hist2_b_addr   (b_addr[2]),
        .hist2_b_dout   (b_dout[2]),
        .hist3_b_men    (b_men[3]),
        .hist3_b_ren    (b_ren[3]),
        .hist3_b_addr   (b_addr[3]),
        .hist3_b_dout   (b_dout[3]),
        .pk_n           (pk_n),
        .pk_len0        (pk_len0),
        .pk_bits0       (pk_bits0),
        .pk_len1        (pk_len1),
        .pk_bits1       (pk_bits1),
        .pk_ctl         (pk_ctl),
        .pk_ctl_code    (pk_ctl_code),
        .pk_ctl_scheme2 (pk_ctl_scheme2),
        .scheme2        (scheme2)
    );

    // HISTORY COPIES
    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : g_hist
            wire [31:0] a_dout;
            hre_sram_256x32 u_hist (
                .clk    (clk),
                .a_men  (a_men),
                .a_wen  (a_men),
                .a_ren  (1'b0),
                .a_addr (a_addr),
                .a_din  (a_din),
                .a_bm   (a_bm),
                .a_dout (a_dout),
                .b_men  (b_men[h]),
                .b_wen  (1'b0),
                .b_ren  (b_ren[h]),
                .b_addr (b_addr[h]),
                .b_din  (32'd0),
                .b_bm   (32'd0),
                .b_dout (b_dout[h])
            );
        end
    endgenerate

    // TEST STATE
    logic [31:0] stim [0:MAX_LINES-1][0:14];
    logic [31:0] expect_line [0:MAX_LINES-1][0:8];
    int          stim_count;
    int          expect_count;
    int          expect_index = 0;
    int          segment = 0;
    int          kind = 0;
    int          bubbles = 0;
    int          errors = 0;
    int          outputs = 0;
    int          hold_cycles = 0;
    int          out_file;
    token_t      feed [$];
    word_t       preload [$];
    byte_t       pending [$];
    logic [31:0] pushed_end = 32'd0;         // positions below this were handed to the write queue
    logic [7:0]  window [0:1023];
    logic [7:0]  stale [0:1023];
    logic        landing = 1'b0;
    logic        land_wait = 1'b0;
    logic [31:0] land_next = 32'd0;

    logic        hold_mid = 1'b0;           // hold as seen in the middle of the cycle

    wire pipe_busy = p0.valid | c1.valid | c2.valid | c3.valid | s4.valid;

    // CYCLES 0 TO 3 AND THE WRITE PORT
    always @(posedge clk) begin
        if (enc_restart) begin
            p0 <= '0;
            c1 <= '0;
            c2 <= '0;
            c3 <= '0;
            s4 <= '0;
            pending.delete();
        end else if (!hold_mid) begin
            if (p0.valid && !p0.cmd) begin
                pending.push_back({p0.pos, p0.b0});
                if (p0.two) begin
                    pending.push_back({p0.pos + 32'd1, p0.b1});
                end
                pushed_end = p0.pos + (p0.two ? 32'd2 : 32'd1);
            end
            s4 <= c3;
            c3 <= c2;
            c2 <= c1;
            c1 <= p0;
            if (feed.size() > 0 && $urandom_range(99) >= bubbles) begin
                token_t next;
                next = feed.pop_front();
                p0 <= next;
            end else begin
                p0 <= '0;
            end
        end

        if (hold_mid) begin
            hold_cycles++;
        end

        a_men <= 1'b0;
        if (land_wait) begin
            wmark <= land_next;
            landed <= (land_next == n_pos);
            land_wait <= 1'b0;
        end
        if (preload.size() > 0) begin
            word_t w;
            w = preload.pop_front();
            a_men <= 1'b1;
            a_addr <= w.addr;
            a_din <= w.data;
            a_bm <= w.mask;
        end else if (pending.size() > 0) begin
            byte_t first;
            logic [31:0] data;
            logic [31:0] mask;
            first = pending[0];
            data = 32'd0;
            mask = 32'd0;
            while (pending.size() > 0 && pending[0].pos[9:2] == first.pos[9:2]) begin
                data[pending[0].pos[1:0]*8 +: 8] = pending[0].data;
                mask[pending[0].pos[1:0]*8 +: 8] = 8'hff;
                void'(pending.pop_front());
            end
            a_men <= 1'b1;
            a_addr <= first.pos[9:2];
            a_din <= data;
            a_bm <= mask;
        end else if (landing && !land_wait && wmark != n_pos && $urandom_range(99) < 20) begin
            logic [31:0] next;
            logic [31:0] data;
            logic [31:0] mask;
            next = {wmark[31:2] + 30'd1, 2'b00};
            if (next > n_pos) begin
                next = n_pos;
            end
            data = 32'd0;
            mask = 32'd0;
            for (logic [31:0] p = wmark; p < next; p++) begin
                if (p + 32'd1024 >= pushed_end) begin
                    data[p[1:0]*8 +: 8] = window[p[9:0]];
                    mask[p[1:0]*8 +: 8] = 8'hff;
                end
            end
            a_men <= 1'b1;
            a_addr <= wmark[9:2];
            a_din <= data;
            a_bm <= mask;
            land_next <= next;
            land_wait <= 1'b1;
        end
    end

    // TOKEN MONITOR
    always @(negedge clk) begin
        hold_mid <= hold;
        if (rst_n && (pk_n != 2'd0 || pk_ctl)) begin
            outputs++;
            $fwrite(out_file, "%0h %0h %0h %0h %0h %0h %0h %0h %0h\n", segment, pk_n, pk_len0, pk_bits0, pk_len1, pk_bits1,
                    pk_ctl, pk_ctl_code, pk_ctl_scheme2);
            if (kind != 2) begin
                if (expect_line[expect_index][0] != 0) begin
                    errors++;
                    $display("segment %0d: unexpected output n=%0d ctl=%0d", segment, pk_n, pk_ctl);
                end else begin
                    logic [31:0] e [0:8];
                    logic        bad;
                    e = expect_line[expect_index];
                    bad = (pk_n != e[1][1:0]) || (pk_ctl != e[6][0]);
                    if (pk_n >= 2'd1) begin
                        bad |= (pk_len0 != e[2][4:0]) || (pk_bits0 != e[3][22:0]);
                    end
                    if (pk_n == 2'd2) begin
                        bad |= (pk_len1 != e[4][4:0]) || (pk_bits1 != e[5][22:0]);
                    end
                    if (pk_ctl) begin
                        bad |= (pk_ctl_code != e[7][3:0]) || (pk_ctl_scheme2 != e[8][0]);
                    end
                    if (bad) begin
                        errors++;
                        if (errors < 10) begin
                            $display("segment %0d output %0d: got n=%0d %0d:%h %0d:%h ctl=%0d/%0d/%0d, expected n=%0d %0d:%h %0d:%h ctl=%0d/%0d/%0d",
                                     segment, expect_index, pk_n, pk_len0, pk_bits0, pk_len1, pk_bits1, pk_ctl, pk_ctl_code,
                                     pk_ctl_scheme2, e[1], e[2], e[3], e[4], e[5], e[6], e[7], e[8]);
                        end
                    end
                    expect_index++;
                end
            end
        end
    end

    // SEQUENCE
    task automatic read_files();
        string path;
        int    fd;
        int    got;
        if (!$value$plusargs("stim=%s", path)) begin
            $fatal(1, "no +stim");
        end
        fd = $fopen(path, "r");
        stim_count = 0;
        while (!$feof(fd)) begin
            got = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                          stim[stim_count][0], stim[stim_count][1], stim[stim_count][2], stim[stim_count][3],
                          stim[stim_count][4], stim[stim_count][5], stim[stim_count][6], stim[stim_count][7],
                          stim[stim_count][8], stim[stim_count][9], stim[stim_count][10], stim[stim_count][11],
                          stim[stim_count][12], stim[stim_count][13], stim[stim_count][14]);
            if (got == 15) begin
                stim_count++;
            end
        end
        $fclose(fd);
        if (!$value$plusargs("expect=%s", path)) begin
            $fatal(1, "no +expect");
        end
        fd = $fopen(path, "r");
        expect_count = 0;
        while (!$feof(fd)) begin
            got = $fscanf(fd, "%h %h %h %h %h %h %h %h %h\n",
                          expect_line[expect_count][0], expect_line[expect_count][1], expect_line[expect_count][2],
                          expect_line[expect_count][3], expect_line[expect_count][4], expect_line[expect_count][5],
                          expect_line[expect_count][6], expect_line[expect_count][7], expect_line[expect_count][8]);
            if (got == 9) begin
                expect_count++;
            end
        end
        $fclose(fd);
        if (!$value$plusargs("out=%s", path)) begin
            $fatal(1, "no +out");
        end
        out_file = $fopen(path, "w");
    endtask

    function automatic token_t make_token(int line);
        token_t t;
        t = '0;
        t.valid = 1'b1;
        if (stim[line][0] == 2) begin
            t.cmd = 1'b1;
            t.code = stim[line][1][3:0];
        end else begin
            t.pos = stim[line][1];
            t.two = stim[line][2][0];
            t.b0 = stim[line][3][7:0];
            t.b1 = stim[line][4][7:0];
            t.b2 = stim[line][5][7:0];
            t.la = stim[line][6][0];
            t.last = stim[line][7][0];
            t.lk = stim[line][8][1:0];
            t.pos0_l0 = stim[line][9][11:0];
            t.pos1_l0 = stim[line][10][11:0];
            t.chk_l0 = stim[line][11][0];
            t.pos0_l1 = stim[line][12][11:0];
            t.pos1_l1 = stim[line][13][11:0];
            t.chk_l1 = stim[line][14][0];
        end
        return t;
    endfunction

    initial begin
        int line;
        int cut;
        int fed;
        int wait_cycles;
        read_files();
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        line = 0;
        while (line < stim_count) begin
            logic [31:0] low;

            // SEGMENT SETTINGS
            start_pos = stim[line][1];
            append = stim[line][2][0];
            n_pos = stim[line][3];
            slot3_enable = stim[line][4][0];
            kind = stim[line][5];
            bubbles = stim[line][6];
            cut = stim[line][7];
            line++;
            low = (n_pos > 32'd1024) ? n_pos - 32'd1024 : 32'd0;
            wmark = (kind == 2) ? low : n_pos;
            landed = (kind != 2);
            landing = (kind == 2);
            hold_cycles = 0;
            feed.delete();
            enc_restart = 1'b1;
            @(negedge clk);
            enc_restart = 1'b0;

            // PRE-APPEND WINDOW
            // The copies start with stale bytes, which the landing replaces.
            while (stim[line][0] == 3) begin
                window[stim[line][1][9:0]] = stim[line][2][7:0];
                stale[stim[line][1][9:0]] = stim[line][3][7:0];
                line++;
            end
            if (append) begin
                for (logic [31:0] p = {low[31:2], 2'b00}; p < n_pos; p += 4) begin
                    word_t w;
                    w.addr = p[9:2];
                    w.data = 32'd0;
                    w.mask = 32'd0;
                    for (int i = 0; i < 4; i++) begin
                        logic [31:0] b;
                        b = p + i;
                        if (b >= low && b < n_pos) begin
                            w.data[i*8 +: 8] = (kind == 2) ? stale[b[9:0]] : window[b[9:0]];
                            w.mask[i*8 +: 8] = 8'hff;
                        end
                    end
                    preload.push_back(w);
                end
                while (preload.size() > 0) begin
                    @(negedge clk);
                end
                @(negedge clk);
            end

            // TOKENS
            fed = 0;
            while (stim[line][0] != 4) begin
                if (cut == 0 || fed < cut) begin
                    feed.push_back(make_token(line));
                end
                fed++;
                line++;
            end
            line++;
            wait_cycles = 0;
            while (feed.size() > 0 && wait_cycles < 400000) begin
                @(negedge clk);
                wait_cycles++;
            end
            if (cut == 0) begin
                while ((pipe_busy || pending.size() > 0) && wait_cycles < 400000) begin
                    @(negedge clk);
                    wait_cycles++;
                end
                repeat (8) @(negedge clk);
            end
            if (wait_cycles >= 400000) begin
                errors++;
                $display("segment %0d: no progress, hold=%0d", segment, hold);
            end

            // SEGMENT END
            // A cut segment restarts with its last tokens still in flight,
            // and what had come out by then must match the start of the
            // expected outputs.
            if (cut != 0) begin
                enc_restart = 1'b1;
                @(negedge clk);
                enc_restart = 1'b0;
            end
            if (cut != 0 || kind == 2) begin
                while (expect_line[expect_index][0] != 1) begin
                    expect_index++;
                end
            end
            if (expect_line[expect_index][0] != 1) begin
                errors++;
                $display("segment %0d: outputs missing at expected line %0d", segment, expect_index);
                while (expect_line[expect_index][0] != 1) begin
                    expect_index++;
                end
            end
            expect_index++;
            $display("segment %0d: kind %0d, %0d hold cycles, %0d outputs so far, scheme2 %0d", segment, kind, hold_cycles,
                     outputs, scheme2);
            segment++;
        end
        $fclose(out_file);
        if (errors != 0) begin
            $display("FAIL: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS: %0d segments, %0d outputs compared", segment, outputs);
        $finish;
    end

endmodule
