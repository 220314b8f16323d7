`timescale 1ns / 1ps

module tb_hash;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.348 clk = ~clk;

    // DUT INPUTS
    logic        enc_restart = 1'b0;
    logic [31:0] start_pos = 32'd0;
    logic        al_enable = 1'b0;
    logic        al_discard = 1'b0;
    logic        credit_ok = 1'b1;
    logic        hold = 1'b0;
    logic        cmd_valid = 1'b0;
    logic [3:0]  cmd_code = 4'd0;
    logic [31:0] host_tdata = 32'd0;
    logic [3:0]  host_tkeep = 4'd0;
    logic        host_tlast = 1'b0;
    logic        host_tvalid = 1'b0;
    logic        clr_req = 1'b0;
    logic [3:0]  rb_ins_valid = 4'd0;
    logic [27:0] rb_ins_entry [0:3];      // {pos, check, row}
    logic [3:0]  rb_ins_starved = 4'd0;

    // DUT OUTPUTS
    wire         al_discard_done;
    wire         cmd_ready;
    wire         host_tready;
    wire         p0_valid;
    wire         p0_cmd;
    wire  [3:0]  p0_code;
    wire         p0_two;
    wire  [7:0]  p0_b0;
    wire  [7:0]  p0_b1;
    wire  [7:0]  p0_b2;
    wire         p0_la;
    wire         p0_last;
    wire  [31:0] p0_pos;
    wire  [31:0] bytes_in;
    wire         ew_valid;
    wire  [31:0] ew_pos;
    wire         ew_two;
    wire  [7:0]  ew_b0;
    wire  [7:0]  ew_b1;
    wire         s4_valid;
    wire         s4_cmd;
    wire  [3:0]  s4_code;
    wire         s4_two;
    wire  [7:0]  s4_b0;
    wire  [7:0]  s4_b1;
    wire  [7:0]  s4_b2;
    wire         s4_la;
    wire         s4_last;
    wire  [31:0] s4_pos;
    wire  [1:0]  s4_lk;
    wire  [11:0] s4_pos0_l0;
    wire  [11:0] s4_pos1_l0;
    wire         s4_chk_l0;
    wire  [11:0] s4_pos0_l1;
    wire  [11:0] s4_pos1_l1;
    wire         s4_chk_l1;
    wire         clr_busy;
    wire         clr_done;
    wire  [3:0]  rb_ins_grant;

    // SRAM PORTS
    wire         a_men [0:3];
    wire         a_wen [0:3];
    wire         a_ren [0:3];
    wire  [7:0]  a_addr [0:3];
    wire  [31:0] a_din [0:3];
    wire  [31:0] a_bm [0:3];
    wire  [31:0] a_dout [0:3];
    wire         b_men [0:3];
    wire         b_wen [0:3];
    wire         b_ren [0:3];
    wire  [7:0]  b_addr [0:3];
    wire  [31:0] b_din [0:3];
    wire  [31:0] b_bm [0:3];
    wire  [31:0] b_dout [0:3];

    hre_host_align u_align (
        .clk             (clk),
        .rst_n           (rst_n),
        .enc_restart     (enc_restart),
        .start_pos       (start_pos),
        .al_enable       (al_enable),
        .al_discard      (al_discard),
        .al_discard_done (al_discard_done),
        .credit_ok       (credit_ok),
        .hold            (hold),
        .cmd_valid       (cmd_valid),
        .cmd_code        (cmd_code),
        .cmd_ready       (cmd_ready),
        .host_tdata      (host_tdata),
        .host_tkeep      (host_tkeep),
        .host_tlast      (host_tlast),
        .host_tvalid     (host_tvalid),
        .host_tready     (host_tready),
        .p0_valid        (p0_valid),
        .p0_cmd          (p0_cmd),
        .p0_code         (p0_code),
        .p0_two          (p0_two),
        .p0_b0           (p0_b0),
        .p0_b1           (p0_b1),
        .p0_b2           (p0_b2),
        .p0_la           (p0_la),
        .p0_last         (p0_last),
        .p0_pos          (p0_pos),
        .bytes_in        (bytes_in)
    );

    hre_hash u_hash (
        .clk          (clk),
        .rst_n        (rst_n),
        .enc_restart  (enc_restart),
        .hold         (hold),
        .p0_valid     (p0_valid),
        .p0_cmd       (p0_cmd),
        .p0_code      (p0_code),
        .p0_two       (p0_two),
        .p0_b0        (p0_b0),
        .p0_b1        (p0_b1),
        .p0_b2        (p0_b2),
        .p0_la        (p0_la),
        .p0_last      (p0_last),
        .p0_pos       (p0_pos),
        .ew_valid     (ew_valid),
        .ew_pos       (ew_pos),
        .ew_two       (ew_two),
        .ew_b0        (ew_b0),
        .ew_b1        (ew_b1),
        .s4_valid     (s4_valid),
        .s4_cmd       (s4_cmd),
        .s4_code      (s4_code),
        .s4_two       (s4_two),
        .s4_b0        (s4_b0),
        .s4_b1        (s4_b1),
        .s4_b2        (s4_b2),
        .s4_la        (s4_la),
        .s4_last      (s4_last),
        .s4_pos       (s4_pos),
        .s4_lk        (s4_lk),
        .s4_pos0_l0   (s4_pos0_l0),
        .s4_pos1_l0   (s4_pos1_l0),
        .s4_chk_l0    (s4_chk_l0),
        .s4_pos0_l1   (s4_pos0_l1),
        .s4_pos1_l1   (s4_pos1_l1),
        .s4_chk_l1    (s4_chk_l1),
        .clr_req      (clr_req),
        .clr_busy     (clr_busy),
        .clr_done     (clr_done),
        .rb_ins_valid   (rb_ins_valid),
        .rb_ins_entry   ({rb_ins_entry[3], rb_ins_entry[2], rb_ins_entry[1], rb_ins_entry[0]}),
        .rb_ins_starved (rb_ins_starved),
        .rb_ins_grant   (rb_ins_grant),
        .hash0_a_men  (a_men[0]),
        .hash0_a_wen  (a_wen[0]),
        .hash0_a_ren  (a_ren[0]),
        .hash0_a_addr (a_addr[0]),
        .hash0_a_din  (a_din[0]),
        .hash0_a_bm   (a_bm[0]),
        .hash0_a_dout (a_dout[0]),
        .hash0_b_men  (b_men[0]),
        .hash0_b_wen  (b_wen[0]),
        .hash0_b_ren  (b_ren[0]),
        .hash0_b_addr (b_addr[0]),
        .hash0_b_din  (b_din[0]),
        .hash0_b_bm   (b_bm[0]),
        .hash0_b_dout (b_dout[0]),
        .hash1_a_men  (a_men[1]),
        .hash1_a_wen  (a_wen[1]),
        .hash1_a_ren  (a_ren[1]),
        .hash1_a_addr (a_addr[1]),
        .hash1_a_din  (a_din[1]),
        .hash1_a_bm   (a_bm[1]),
        .hash1_a_dout (a_dout[1]),
        .hash1_b_men  (b_men[1]),
        .hash1_b_wen  (b_wen[1]),
        .hash1_b_ren  (b_ren[1]),
        .hash1_b_addr (b_addr[1]),
        .hash1_b_din  (b_din[1]),
        .hash1_b_bm   (b_bm[1]),
        .hash1_b_dout (b_dout[1]),
        .hash2_a_men  (a_men[2]),
        .hash2_a_wen  (a_wen[2]),
        .hash2_a_ren  (a_ren[2]),
        .hash2_a_addr (a_addr[2]),
        .hash2_a_din  (a_din[2]),
        .hash2_a_bm   (a_bm[2]),
        .hash2_a_dout (a_dout[2]),
        .hash2_b_men  (b_men[2]),
        .hash2_b_wen  (b_wen[2]),
        .hash2_b_ren  (b_ren[2]),
        .hash2_b_addr (b_addr[2]),
        .hash2_b_din  (b_din[2]),
        .hash2_b_bm   (b_bm[2]),
        .hash2_b_dout (b_dout[2]),
        .hash3_a_men  (a_men[3]),
        .hash3_a_wen  (a_wen[3]),
        .hash3_a_ren  (a_ren[3]),
        .hash3_a_addr (a_addr[3]),
        .hash3_a_din  (a_din[3]),
        .hash3_a_bm   (a_bm[3]),
        .hash3_a_dout (a_dout[3]),
        .hash3_b_men  (b_men[3]),
        .hash3_b_wen  (b_wen[3]),
        .hash3_b_ren  (b_ren[3]),
        .hash3_b_addr (b_addr[3]),
        .hash3_b_din  (b_din[3]),
        .hash3_b_bm   (b_bm[3]),
        .hash3_b_dout (b_dout[3])
    );

    hre_sram_256x32 u_sram0 (.clk(clk), .a_men(a_men[0]), .a_wen(a_wen[0]), .a_ren(a_ren[0]), .a_addr(a_addr[0]), .a_din(a_din[0]), .a_bm(a_bm[0]), .a_dout(a_dout[0]),
                             .b_men(b_men[0]), .b_wen(b_wen[0]), .b_ren(b_ren[0]), .b_addr(b_addr[0]), .b_din(b_din[0]), .b_bm(b_bm[0]), .b_dout(b_dout[0]));
    hre_sram_256x32 u_sram1 (.clk(clk), .a_men(a_men[1]), .a_wen(a_wen[1]), .a_ren(a_ren[1]), .a_addr(a_addr[1]), .a_din(a_din[1]), .a_bm(a_bm[1]), .a_dout(a_dout[1]),
                             .b_men(b_men[1]), .b_wen(b_wen[1]), .b_ren(b_ren[1]), .b_addr(b_addr[1]), .b_din(b_din[1]), .b_bm(b_bm[1]), .b_dout(b_dout[1]));
    hre_sram_256x32 u_sram2 (.clk(clk), .a_men(a_men[2]), .a_wen(a_wen[2]), .a_ren(a_ren[2]), .a_addr(a_addr[2]), .a_din(a_din[2]), .a_bm(a_bm[2]), .a_dout(a_dout[2]),
                             .b_men(b_men[2]), .b_wen(b_wen[2]), .b_ren(b_ren[2]), .b_addr(b_addr[2]), .b_din(b_din[2]), .b_bm(b_bm[2]), .b_dout(b_dout[2]));
    hre_sram_256x32 u_sram3 (.clk(clk), .a_men(a_men[3]), .a_wen(a_wen[3]), .a_ren(a_ren[3]), .a_addr(a_addr[3]), .a_din(a_din[3]), .a_bm(a_bm[3]), .a_dout(a_dout[3]),
                             .b_men(b_men[3]), .b_wen(b_wen[3]), .b_ren(b_ren[3]), .b_addr(b_addr[3]), .b_din(b_din[3]), .b_bm(b_bm[3]), .b_dout(b_dout[3]));

    // BOOKKEEPING
    int errors = 0;
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, what);
    endtask

    // KNOBS
    int gap_percent = 30;
    int hold_percent = 0;
    int credit_percent = 0;
    int insert_percent = 0;
    int alphabet = 4;

    // HASH OF A KEY
    function automatic logic [1:0] key_bank(input logic [7:0] a, input logic [7:0] c);
        return a[1:0] ^ c[1:0];
    endfunction

    function automatic logic [7:0] key_row(input logic [7:0] a, input logic [7:0] c);
        return a ^ {c[5:0], c[7:6]};
    endfunction

    // EXPECTED PAIR STREAM
    typedef struct packed {
        logic        optional;
        logic        cmd;
        logic [3:0]  code;
        logic        two;
        logic [7:0]  b0;
        logic [7:0]  b1;
        logic [7:0]  b2;
        logic        la;
        logic        last;
        logic [31:0] pos;
    } item_t;

    item_t expected_items [$];
    logic [31:0] model_pos = 32'd0;
    longint bytes_sent = 0;
    int pairs_seen = 0;
    int commands_seen = 0;

    task automatic expect_record(input byte unsigned data [], input bit optional);
        int q;
        item_t it;
        q = 0;
        while (q < data.size()) begin
            it = '0;
            it.optional = optional;
            it.b0 = data[q];
            it.pos = model_pos + q;
            if (q + 1 < data.size()) begin
                it.two = 1'b1;
                it.b1 = data[q + 1];
                if (q + 2 < data.size()) begin
                    it.la = 1'b1;
                    it.b2 = data[q + 2];
                end else begin
                    it.last = 1'b1;
                end
                q += 2;
            end else begin
                it.last = 1'b1;
                q += 1;
            end
            expected_items.push_back(it);
        end
        model_pos += data.size();
    endtask

    task automatic expect_command(input logic [3:0] code);
        item_t it;
        it = '0;
        it.cmd = 1'b1;
        it.code = code;
        expected_items.push_back(it);
    endtask

    // HASH MODEL
    logic [31:0] bucket [0:3][0:255];

    typedef struct packed {
        item_t       pair;
        logic [1:0]  lk;
        logic [11:0] pos0_l0;
        logic [11:0] pos1_l0;
        logic        chk_l0;
        logic [11:0] pos0_l1;
        logic [11:0] pos1_l1;
        logic        chk_l1;
    } result_t;

    result_t expected_results [$];

    // Pair as the model issues it, when it moves into cycle 1.
    item_t shadow;
    logic  hold_before = 1'b0;
    int    wait_cycles [0:3] = '{0, 0, 0, 0};   // saturates at 16
    int    ungranted [0:3] = '{0, 0, 0, 0};
    int    max_wait = 0;

    // COVERAGE
    int seen_same_bucket = 0;
    int seen_same_bank = 0;
    int seen_back_to_back = 0;
    int seen_drops = 0;
    int seen_starved = 0;
    int seen_starved_over_lane = 0;
    int seen_inserts = 0;
    int seen_clear_waits = 0;
    int seen_insert_back_to_back = 0;
    int seen_lookups = 0;
    int seen_collisions = 0;
    int seen_held_results = 0;
    logic [9:0] previous_bucket = 10'h3ff;

    task automatic model_issue(input logic [3:0] granted, input logic [3:0] starved);
        item_t p;
        result_t r;
        logic key0, key1, same_bank, same_bucket, drop0, drop1;
        logic [1:0] bank0, bank1;
        logic [7:0] row0, row1;
        logic [31:0] w;
        p = shadow;
        r = '0;
        r.pair = p;
        key0 = !p.cmd && p.two;
        key1 = key0 && p.la;
        bank0 = key_bank(p.b0, p.b1);
        row0 = key_row(p.b0, p.b1);
        bank1 = key_bank(p.b1, p.b2);
        row1 = key_row(p.b1, p.b2);
        same_bank = key1 && bank0 == bank1;
        same_bucket = same_bank && row0 == row1;
        drop0 = granted[bank0];
        drop1 = granted[bank1];
        if (key0 && drop0) begin
            seen_drops++;
            if (!hold_before && !starved[bank0])
                fail("rebuild insert took an encoder bank without being starved (lane 0)");
        end
        if (key1 && !same_bank && drop1) begin
            seen_drops++;
            if (!hold_before && !starved[bank1])
                fail("rebuild insert took an encoder bank without being starved (lane 1)");
        end
        if (same_bucket) seen_same_bucket++;
        if (same_bank && !same_bucket) seen_same_bank++;
        if (key0 && !drop0) begin
            r.lk[0] = 1'b1;
            w = bucket[bank0][row0];
            r.pos0_l0 = w[11:0];
            r.pos1_l0 = w[23:12];
            r.chk_l0 = w[31:24] == p.b1;
            bucket[bank0][row0] = {p.b1, w[11:0], p.pos[11:0]};
            seen_lookups++;
            if ({bank0, row0} == previous_bucket) seen_back_to_back++;
        end
        if (key1 && (same_bucket ? !drop0 : (!same_bank && !drop1))) begin
            r.lk[1] = 1'b1;
            w = bucket[bank1][row1];
            r.pos0_l1 = w[11:0];
            r.pos1_l1 = w[23:12];
            r.chk_l1 = w[31:24] == p.b2;
            bucket[bank1][row1] = {p.b2, w[11:0], p.pos[11:0] + 12'd1};
            seen_lookups++;
        end
        previous_bucket = r.lk[1] ? {bank1, row1} : r.lk[0] ? {bank0, row0} : 10'h3ff;
        expected_results.push_back(r);
    endtask

    task automatic model_insert(input int bank);
        logic [7:0] row;
        logic [31:0] w;
        row = rb_ins_entry[bank][7:0];
        w = bucket[bank][row];
        bucket[bank][row] = {rb_ins_entry[bank][15:8], w[11:0], rb_ins_entry[bank][27:16]};
        seen_inserts++;
        if (rb_ins_starved[bank]) seen_starved++;
    endtask

    // The banks that the encoder lanes claim in this cycle, as the hash unit
    // must see them: keys of the pair in cycle 0 under the lane rule, none
    // while the clear runs or in the cycle after a hold.
    function automatic logic [3:0] lane_claim();
        logic key0, key1;
        logic [1:0] bank0, bank1;
        logic [3:0] claim;
        key0 = p0_valid && !p0_cmd && p0_two;
        key1 = key0 && p0_la;
        bank0 = key_bank(p0_b0, p0_b1);
        bank1 = key_bank(p0_b1, p0_b2);
        claim = 4'd0;
        if (key0) claim[bank0] = 1'b1;
        if (key1 && bank1 != bank0) claim[bank1] = 1'b1;
        if (clr_busy || hold_before) claim = 4'd0;
        return claim;
    endfunction

    // MONITOR AT THE CLOCK EDGE
    logic check_s4 = 1'b0;
    int busy_run = 0;
    logic [3:0] last_granted = 4'd0;      // for the driver, cleared at the falling edge
    logic [3:0] granted_before = 4'd0;
    logic beat_accepted = 1'b0;
    logic command_accepted = 1'b0;
    int clears_seen = 0;
    item_t issued_writes [$];

    always @(posedge clk) begin
        logic [3:0] granted;
        logic [3:0] claim;
        logic [3:0] expected_grant;
        item_t it;
        if (rst_n) begin
            // Grant rule: a bank head goes in when no lane claims its bank,
            // or when it is starved, and never while the clear runs
            granted = rb_ins_grant;
            claim = lane_claim();
            expected_grant = rb_ins_valid & {4{!clr_busy}} & (~claim | rb_ins_starved);
            if (granted != expected_grant)
                fail($sformatf("rebuild grants %b, expected %b (valid %b, starved %b, claim %b, clear %0d)",
                               granted, expected_grant, rb_ins_valid, rb_ins_starved, claim, clr_busy));
            if (|granted && clr_busy) fail("rebuild insert granted during a clear");
            if (|(granted & claim & rb_ins_starved)) seen_starved_over_lane++;
            if (|(granted & granted_before)) seen_insert_back_to_back++;
            granted_before = granted;
            if (clr_busy && |rb_ins_valid) seen_clear_waits++;

            // A pair issues as it moves from cycle 0 into cycle 1.
            if (enc_restart) begin
                expected_results.delete();
            end else if (!hold && p0_valid) begin
                shadow.optional = 1'b0;
                shadow.cmd = p0_cmd;
                shadow.code = p0_code;
                shadow.two = p0_two;
                shadow.b0 = p0_b0;
                shadow.b1 = p0_b1;
                shadow.b2 = p0_b2;
                shadow.la = p0_la;
                shadow.last = p0_last;
                shadow.pos = p0_pos;
                check_pair(shadow);
                model_issue(granted, rb_ins_starved);
                if (!p0_cmd) issued_writes.push_back(shadow);
            end
            for (int k = 0; k < 4; k++) begin
                if (granted[k]) model_insert(k);
            end
            last_granted = granted;
            beat_accepted = host_tvalid && host_tready;
            command_accepted = cmd_valid && cmd_ready;

            // Clear length
            if (clr_busy) busy_run++;
            else if (busy_run != 0) begin
                if (busy_run != 128) fail($sformatf("clear busy for %0d cycles", busy_run));
                clears_seen++;
                busy_run = 0;
            end

            // Rebuild waiting time, which stands still while the clear runs
            for (int k = 0; k < 4; k++) begin
                if (!rb_ins_valid[k] || granted[k]) wait_cycles[k] = 0;
                else if (!clr_busy && wait_cycles[k] < 16) wait_cycles[k]++;
                if (!rb_ins_valid[k] || granted[k]) ungranted[k] = 0;
                else if (!clr_busy) ungranted[k]++;
                if (ungranted[k] > max_wait) max_wait = ungranted[k];
            end
            hold_before = hold;

            // Encoder write port
            if (ew_valid) begin
                if (issued_writes.size() == 0) fail("unexpected encoder write");
                else begin
                    it = issued_writes.pop_front();
                    if (ew_pos != it.pos || ew_two != it.two || ew_b0 != it.b0 || (it.two && ew_b1 != it.b1))
                        fail($sformatf("encoder write pos %0d two %0d b0 %02x b1 %02x, expected pos %0d two %0d b0 %02x b1 %02x",
                                       ew_pos, ew_two, ew_b0, ew_b1, it.pos, it.two, it.b0, it.b1));
                end
            end

            // Lookups that finish while the pipeline is held
            if (hold && u_hash.merge_lookup) seen_held_results++;

            // Read-write collisions on one row
            for (int k = 0; k < 4; k++) begin
                if (a_men[k] && !a_wen[k] && b_men[k] && b_wen[k] && a_addr[k] == b_addr[k]) seen_collisions++;
            end

            check_s4 = !hold && !enc_restart;
        end
    end

    // Cycle 4 register changes after an edge where the pipeline moved.
    always @(negedge clk) begin
        result_t r;
        if (rst_n && check_s4 && s4_valid) begin
            if (expected_results.size() == 0) fail("unexpected cycle 4 bundle");
            else begin
                r = expected_results.pop_front();
                if (s4_cmd != r.pair.cmd || s4_pos != r.pair.pos || s4_two != r.pair.two || s4_b0 != r.pair.b0
                    || s4_b1 != r.pair.b1 || s4_b2 != r.pair.b2 || s4_la != r.pair.la || s4_last != r.pair.last
                    || s4_code != r.pair.code)
                    fail($sformatf("cycle 4 pair pos %0d differs from pos %0d", s4_pos, r.pair.pos));
                if (s4_lk != r.lk) fail($sformatf("pos %0d lookup flags %b, expected %b", s4_pos, s4_lk, r.lk));
                if (r.lk[0] && (s4_pos0_l0 != r.pos0_l0 || s4_pos1_l0 != r.pos1_l0 || s4_chk_l0 != r.chk_l0))
                    fail($sformatf("pos %0d lane 0 got %0d %0d %0d, expected %0d %0d %0d", s4_pos,
                                   s4_pos0_l0, s4_pos1_l0, s4_chk_l0, r.pos0_l0, r.pos1_l0, r.chk_l0));
                if (r.lk[1] && (s4_pos0_l1 != r.pos0_l1 || s4_pos1_l1 != r.pos1_l1 || s4_chk_l1 != r.chk_l1))
                    fail($sformatf("pos %0d lane 1 got %0d %0d %0d, expected %0d %0d %0d", s4_pos,
                                   s4_pos0_l1, s4_pos1_l1, s4_chk_l1, r.pos0_l1, r.pos1_l1, r.chk_l1));
            end
        end
        check_s4 = 1'b0;
    end

    // PAIR CHECK
    task automatic check_pair(input item_t seen);
        item_t it;
        forever begin
            if (expected_items.size() == 0) begin
                fail($sformatf("unexpected item at pos %0d", seen.pos));
                return;
            end
            it = expected_items[0];
            if (it.optional && (seen.cmd || seen.pos != it.pos || seen.b0 != it.b0)) begin
                void'(expected_items.pop_front());
                continue;
            end
            void'(expected_items.pop_front());
            break;
        end
        if (seen.cmd) begin
            commands_seen++;
            if (!it.cmd || seen.code != it.code) fail($sformatf("command %0d out of order, head cmd %0d code %0d pos %0d, %0d left", seen.code, it.cmd, it.code, it.pos, expected_items.size()));
        end else begin
            pairs_seen++;
            if (it.cmd) fail($sformatf("pair at pos %0d where command %0d was expected", seen.pos, it.code));
            else if (seen.pos != it.pos || seen.two != it.two || seen.b0 != it.b0 || seen.b1 != it.b1 || seen.b2 != it.b2
                     || seen.la != it.la || seen.last != it.last)
                fail($sformatf("pair pos %0d two %0d la %0d last %0d %02x %02x %02x, expected pos %0d two %0d la %0d last %0d %02x %02x %02x",
                               seen.pos, seen.two, seen.la, seen.last, seen.b0, seen.b1, seen.b2,
                               it.pos, it.two, it.la, it.last, it.b0, it.b1, it.b2));
        end
    endtask

    // HOST DRIVER
    task automatic send_record(input byte unsigned data [], input int pattern);
        int q, n, width;
        q = 0;
        while (q < data.size()) begin
            case (pattern)
                0: width = 4;
                1: width = 1;
                2: width = 2;
                3: width = 3;
                default: width = $urandom_range(1, 4);
            endcase
            n = (data.size() - q < width) ? data.size() - q : width;
            while (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
                host_tvalid = 1'b0;
                @(negedge clk);
            end
            host_tvalid = 1'b1;
            host_tdata = $urandom;
            for (int b = 0; b < n; b++) host_tdata[8 * b +: 8] = data[q + b];
            host_tkeep = (4'b1 << n) - 4'b1;
            host_tlast = (q + n == data.size());
            do @(negedge clk); while (!beat_accepted);
            bytes_sent += n;
            q += n;
            host_tvalid = 1'b0;
        end
    endtask

    function automatic void random_bytes(ref byte unsigned data [], input int length);
        data = new[length];
        for (int b = 0; b < length; b++) data[b] = (alphabet >= 256) ? $urandom_range(0, 255) : $urandom_range(0, alphabet - 1) * 8'h41;
    endfunction

    task automatic record(input int length, input int pattern);
        byte unsigned data [];
        random_bytes(data, length);
        expect_record(data, 1'b0);
        send_record(data, pattern);
    endtask

    task automatic command(input logic [3:0] code);
        expect_command(code);
        cmd_code = code;
        cmd_valid = 1'b1;
        fork
            begin
                do @(negedge clk); while (!command_accepted);
                cmd_valid = 1'b0;
            end
        join_none
        @(negedge clk);
    endtask

    // REBUILD INSERT DRIVER
    // Each bank head stands for the decoder's: it holds its key until the
    // grant and is starved once it has waited 16 cycles outside a clear.
    int insert_bank_bias = -1;
    int starve_percent = 0;

    always @(negedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (last_granted[k]) rb_ins_valid[k] = 1'b0;
            if (!rb_ins_valid[k] && insert_percent > 0 && $urandom_range(0, 99) < insert_percent
                && (insert_bank_bias < 0 || insert_bank_bias == k)) begin
                logic [7:0] a, c;
                a = $urandom_range(0, alphabet - 1) * 8'h41;
                c = $urandom_range(0, alphabet - 1) * 8'h41;
                if (insert_bank_bias >= 0 || key_bank(a, c) != k[1:0]) begin
                    a = 8'($urandom);
                    c = 8'($urandom);
                    c[1:0] = a[1:0] ^ k[1:0];
                end
                rb_ins_entry[k] = {12'($urandom), c, key_row(a, c)};
                rb_ins_valid[k] = 1'b1;
            end
            rb_ins_starved[k] = rb_ins_valid[k] && (wait_cycles[k] >= 16
                                || (starve_percent > 0 && $urandom_range(0, 99) < starve_percent));
        end
        last_granted = 4'd0;
    end

    // HOLD AND CREDIT
    always @(negedge clk) begin
        hold = (hold_percent > 0) && ($urandom_range(0, 99) < hold_percent);
        credit_ok = !((credit_percent > 0) && ($urandom_range(0, 99) < credit_percent));
    end

    // SEQUENCES
    task automatic restart(input logic [31:0] position);
        @(negedge clk);
        enc_restart = 1'b1;
        start_pos = position;
        @(negedge clk);
        enc_restart = 1'b0;
        model_pos = position;
        bytes_sent = 0;
        expected_items.delete();
        issued_writes.delete();
    endtask

    task automatic drain();
        int quiet;
        int saved_insert;
        saved_insert = insert_percent;
        insert_percent = 0;
        host_tvalid = 1'b0;
        quiet = 0;
        while (quiet < 12) begin
            @(negedge clk);
            if (expected_items.size() == 0 && rb_ins_valid == 4'd0) quiet++;
            else quiet = 0;
        end
        if (expected_items.size() != 0) fail($sformatf("%0d expected items never came", expected_items.size()));
        if (expected_results.size() != 0) fail($sformatf("%0d expected lookups never came", expected_results.size()));
        if (bytes_in != bytes_sent) fail($sformatf("bytes_in %0d, sent %0d", bytes_in, bytes_sent));
        insert_percent = saved_insert;
    endtask

    task automatic clear_banks(input logic [31:0] position);
        int saved_insert, saved_hold;
        saved_insert = insert_percent;
        saved_hold = hold_percent;
        insert_percent = 0;
        hold_percent = 0;
        drain();
        @(negedge clk);
        clr_req = 1'b1;
        @(negedge clk);
        clr_req = 1'b0;
        restart(position);
        while (!clr_done) @(negedge clk);
        for (int k = 0; k < 4; k++) begin
            for (int r = 0; r < 256; r++) begin
                bucket[k][r] = 32'd0;
            end
        end
        for (int r = 0; r < 256; r++) begin
            if (u_sram0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[r] != 0 || u_sram1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[r] != 0
                || u_sram2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[r] != 0 || u_sram3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[r] != 0)
                fail($sformatf("row %0d not cleared", r));
        end
        insert_percent = saved_insert;
        hold_percent = saved_hold;
    endtask

    // A clear while every bank head holds a key: no grant until it ends,
    // and the waits stand still, so no head is starved by the clear.
    task automatic clear_with_inserts(input logic [31:0] position);
        int saved_hold;
        saved_hold = hold_percent;
        hold_percent = 0;
        insert_percent = 0;
        drain();
        @(negedge clk);
        clr_req = 1'b1;
        @(negedge clk);
        clr_req = 1'b0;
        insert_percent = 100;
        restart(position);
        while (!clr_done) @(negedge clk);
        insert_percent = 0;
        for (int k = 0; k < 4; k++) begin
            for (int r = 0; r < 256; r++) begin
                bucket[k][r] = 32'd0;
            end
        end
        for (int r = 0; r < 256; r++) begin
            if (u_sram0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[r] != 0 || u_sram1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[r] != 0
                || u_sram2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[r] != 0 || u_sram3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[r] != 0)
                fail($sformatf("row %0d not cleared", r));
        end
        if (rb_ins_valid != 4'hF) fail($sformatf("bank heads %b after a clear, all four expected to wait", rb_ins_valid));
        if (rb_ins_starved != 4'd0) fail($sformatf("bank heads starved %b by a clear", rb_ins_starved));
        hold_percent = saved_hold;
    endtask

    // RATE
    task automatic rate_test();
        byte unsigned data [];
        int taken, window;
        gap_percent = 0;
        random_bytes(data, 6000);
        expect_record(data, 1'b0);
        taken = 0;
        window = 0;
        fork
            send_record(data, 0);
            begin
                repeat (300) @(negedge clk);
                repeat (1000) begin
                    @(negedge clk);
                    if (beat_accepted) taken += 4;
                end
            end
        join
        $display("rate: %0d bytes in 1000 cycles", taken);
        if (taken != 2000) fail($sformatf("rate %0d bytes per 1000 cycles", taken));
        gap_percent = 30;
    endtask

    // DISCARD
    task automatic discard_test(input bit idle_host);
        byte unsigned first [], second [];
        int wait_done;
        random_bytes(first, 11);
        expect_record(first, 1'b0);
        send_record(first, 4);
        if (idle_host) begin
            repeat (20) @(negedge clk);
            al_discard = 1'b1;
            wait_done = 0;
            @(negedge clk);
            while (!al_discard_done && wait_done < 4) begin
                @(negedge clk);
                wait_done++;
            end
            if (!al_discard_done) fail("discard with an idle host did not finish at once");
        end else begin
            random_bytes(second, 40);
            expect_record(second, 1'b1);
            fork
                send_record(second, 0);
                begin
                    repeat (8) @(negedge clk);
                    al_discard = 1'b1;
                end
            join
            // The done pulse follows the beat that carries host_tlast.
            if (!al_discard_done) fail("no discard done after the record's last beat");
        end
        command(4'd0);
        repeat (4) @(negedge clk);
        al_discard = 1'b0;
        drain();
    endtask

    // MAIN
    int seed = 1;

    initial begin
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        for (int k = 0; k < 4; k++) begin
            rb_ins_entry[k] = 28'd0;
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        al_enable = 1'b1;
        clear_banks(32'd0);
        command(4'd5);

        // records of every length, all beat widths
        for (int length = 1; length <= 12; length++) begin
            for (int pattern = 0; pattern < 5; pattern++) begin
                record(length, pattern);
            end
        end
        command(4'd3);
        for (int n = 0; n < 20; n++) record($urandom_range(13, 80), 4);
        drain();
        $display("phase lengths done, %0d pairs", pairs_seen);

        // back to back with no gaps, commands between records
        gap_percent = 0;
        for (int n = 0; n < 60; n++) begin
            record($urandom_range(1, 9), 4);
            if (n % 7 == 3) command(4'd0);
        end
        gap_percent = 30;
        drain();

        // repeated bytes hit one bucket every cycle
        alphabet = 1;
        for (int n = 0; n < 6; n++) record(64, 0);
        drain();
        alphabet = 2;
        for (int n = 0; n < 6; n++) record(64, 0);
        drain();
        $display("phase buckets done, %0d back-to-back", seen_back_to_back);

        // random traffic with bubbles, holds, credit and rebuild inserts
        alphabet = 4;
        hold_percent = 20;
        credit_percent = 10;
        insert_percent = 30;
        starve_percent = 5;
        for (int n = 0; n < 150; n++) begin
            record($urandom_range(1, 40), 4);
            if (n % 23 == 5) command(4'd3);
        end
        drain();
        alphabet = 256;
        for (int n = 0; n < 100; n++) record($urandom_range(1, 60), 4);
        starve_percent = 0;
        drain();
        $display("phase random done, %0d lookups, %0d inserts, %0d drops", seen_lookups, seen_inserts, seen_drops);

        // starvation on a bank that the encoder holds every cycle
        alphabet = 1;
        hold_percent = 0;
        credit_percent = 0;
        gap_percent = 0;
        insert_percent = 100;
        insert_bank_bias = 0;
        for (int n = 0; n < 10; n++) record(200, 0);
        insert_bank_bias = -1;
        insert_percent = 0;
        drain();
        gap_percent = 30;
        $display("phase starvation done, %0d starved inserts, longest wait %0d", seen_starved, max_wait);
        if (seen_starved == 0) fail("no insert reached the 16-cycle rule");
        if (max_wait > 16) fail($sformatf("a rebuild insert waited %0d cycles", max_wait));

        // a clear in the middle of use, then lookups of a cleared table
        alphabet = 4;
        clear_banks(32'd1000);
        for (int n = 0; n < 30; n++) record($urandom_range(1, 30), 4);
        drain();

        // rebuild keys waiting through a clear, then lookups that find them
        clear_with_inserts(32'd2000);
        for (int n = 0; n < 30; n++) record($urandom_range(1, 30), 4);
        drain();
        $display("phase clear done, %0d cycles with keys waiting in a clear", seen_clear_waits);
        if (seen_clear_waits < 100) fail("rebuild keys did not wait through a clear");

        // discard in a record and with the host idle
        discard_test(1'b0);
        restart(32'd77);
        discard_test(1'b1);
        restart(32'd0);

        // sustained rate
        alphabet = 256;
        rate_test();
        drain();

        $display("coverage: same bucket %0d, same bank %0d, back-to-back %0d, read-write collisions %0d, drops %0d, starved %0d, starved over a lane %0d, inserts back to back %0d, held results %0d",
                 seen_same_bucket, seen_same_bank, seen_back_to_back, seen_collisions, seen_drops, seen_starved,
                 seen_starved_over_lane, seen_insert_back_to_back, seen_held_results);
        if (seen_same_bucket == 0 || seen_same_bank == 0 || seen_collisions == 0 || seen_drops == 0 || seen_held_results == 0
            || seen_starved_over_lane == 0 || seen_insert_back_to_back == 0)
            fail("a required case was not reached");
        $display("%0d pairs, %0d commands, %0d lookups, %0d rebuild inserts", pairs_seen, commands_seen, seen_lookups, seen_inserts);
        if (errors == 0) $display("TEST PASS");
        else $display("TEST FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("TEST FAIL (watchdog)");
        $finish;
    end

endmodule
