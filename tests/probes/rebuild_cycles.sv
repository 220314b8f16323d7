// Every empty byte slot of a rebuild cycle is charged to the cause that left it empty.
module hre_rebuild_cycles_probe (
    input wire        clk,
    input wire        rst_n,
    input wire        rb_start,
    input wire        rb_flush,
    input wire        rb_active,
    input wire        rb_done,
    input wire [23:0] rb_cycles,
    input wire [31:0] n_pos,

    // unpacker
    input wire        unpack_running,
    input wire        unpack_room,
    input wire        unpack_word,
    input wire        unpack_data,
    input wire        unpack_ctrl,
    input wire        unpack_end,
    input wire        unpack_scheme2,
    input wire [2:0]  unpack_count,
    input wire        unpack_copy,
    input wire [3:0]  unpack_ctrl_at,
    input wire [3:0]  unpack_esc_at,

    // planner
    input wire        first_valid,
    input wire        second_valid,
    input wire        issue,
    input wire [2:0]  bytes_now,
    input wire        copy_busy,
    input wire        done0,
    input wire        take1,
    input wire        done1,
    input wire        e1_copy,
    input wire        e1_near,
    input wire        read0,
    input wire        reuse1,
    input wire [2:0]  slots1,
    input wire [2:0]  copy1,
    input wire [2:0]  lit1,
    input wire        early,

    // assembly, word queue, landing and bank heads
    input wire [2:0]  stages,
    input wire [1:0]  fill,
    input wire        word_head,
    input wire        keys_left,
    input wire        landing_left,
    input wire [3:0]  bank_heads,
    input wire [3:0]  bank_refused
);

    typedef enum int {
        START, SYMBOL_BITS, SYMBOL_RATE, SYMBOL_ROOM, CONTROL, TWO_ENTRIES, FIRST_READ, READ_AGAIN,
        SECOND_FAR, INSERTS, LANDING, FINISH, OTHER, CAUSES
    } cause_t;

    string names [CAUSES] = '{
        "start latency",
        "readback bits short",
        "unpacker, one entry a cycle",
        "symbol queue room",
        "control symbols",
        "two entries a group",
        "far copy, first read not early",
        "far copy, read again after a stall",
        "second far copy, read port taken",
        "word queue held by inserts",
        "word queue held by landing",
        "end latency",
        "other"
    };

    // What the unpacker did in a cycle
    typedef enum logic [2:0] {
        UNPACK_DATA, UNPACK_SHORT, UNPACK_CTRL, UNPACK_END, UNPACK_FULL, UNPACK_BITS, UNPACK_EMPTY, UNPACK_IDLE
    } unpack_t;

    typedef enum int {
        END_PIPELINE, END_PARTIAL, END_KEYS, END_LANDING, END_BANKS, END_CLOSE, END_PARTS
    } end_t;

    string end_names [END_PARTS] = '{
        "groups in flight", "partial word", "keys of the last words", "landing", "bank heads", "closing symbols"
    };

    longint lost [CAUSES];              // byte slots, four a cycle
    longint end_lost [END_PARTS];
    longint bits_lost [3];              // group cut short, bits held, readback FIFO empty
    longint refused_lost;               // inserts while the encoder kept a bank head waiting
    longint ideal;
    longint counted;
    longint issued;
    longint early_reads;
    bit     active_seen;

    unpack_t unpack_now;
    unpack_t unpack_before [2];
    cause_t  blocker;
    cause_t  last_blocker;
    end_t    end_now;

    // UNPACKER STATE
    // A data group is short when the symbol after it does not fit in the bits held
    wire next_is_control = unpack_scheme2 ? unpack_esc_at[unpack_count[1:0]] : unpack_ctrl_at[unpack_count[1:0]];
    wire cut_by_bits     = (unpack_count < 3'd4) & ~unpack_copy & ~next_is_control;

    always @(*) begin
        if (!unpack_running) begin
            unpack_now = UNPACK_IDLE;
        end else if (unpack_data) begin
            unpack_now = cut_by_bits ? UNPACK_SHORT : UNPACK_DATA;
        end else if (unpack_ctrl) begin
            unpack_now = UNPACK_CTRL;
        end else if (unpack_end) begin
            unpack_now = UNPACK_END;
        end else if (!unpack_room) begin
            unpack_now = UNPACK_FULL;
        end else begin
            unpack_now = unpack_word ? UNPACK_BITS : UNPACK_EMPTY;
        end
    end

    // WORD QUEUE BLOCKER
    always @(*) begin
        if (word_head && keys_left) begin
            blocker = INSERTS;
        end else if (word_head && landing_left) begin
            blocker = LANDING;
        end else begin
            blocker = OTHER;
        end

        if (stages != 3'd0) begin
            end_now = END_PIPELINE;
        end else if (word_head && keys_left) begin
            end_now = END_KEYS;
        end else if (word_head && landing_left) begin
            end_now = END_LANDING;
        end else if (fill != 2'd0) begin
            end_now = END_PARTIAL;
        end else if (bank_heads != 4'd0) begin
            end_now = END_BANKS;
        end else begin
            end_now = END_CLOSE;
        end
    end

    // An entry reaches the planner two cycles after the unpacker issues it,
    // through the check stage, so a missing entry is charged to what the
    // unpacker did two cycles before.
    function automatic cause_t missing_entry(input int bytes);
        case (unpack_before[1])
            UNPACK_DATA:  return SYMBOL_RATE;
            UNPACK_SHORT: return SYMBOL_BITS;
            UNPACK_BITS:  return SYMBOL_BITS;
            UNPACK_EMPTY: return SYMBOL_BITS;
            UNPACK_CTRL:  return CONTROL;
            UNPACK_FULL:  return SYMBOL_ROOM;
            default:      return (issued + bytes >= longint'(n_pos)) ? FINISH : OTHER;
        endcase
    endfunction

    // A cycle takes the first cause that applies: start and end, then in an
    // issuing cycle the reason that the group stopped short, in a stalled
    // cycle what holds the word queue, and with an empty symbol queue what
    // the unpacker did.
    function automatic cause_t classify(input int bytes);
        if (issued == 0 && bytes == 0) begin
            return START;
        end
        if (issued >= longint'(n_pos)) begin
            return FINISH;
        end
        if (issue) begin
            // The oldest entry goes on only when its far copy ran out of bytes
            if (!done0) begin
                return copy_busy ? READ_AGAIN : FIRST_READ;
            end
            if (!second_valid) begin
                return missing_entry(bytes);
            end
            if (take1 && e1_copy && !e1_near && (copy1 == 3'd0) && read0 && (slots1 > lit1)) begin
                return SECOND_FAR;
            end
            if (take1 && e1_copy && !e1_near && !done1 && !reuse1) begin
                return FIRST_READ;
            end
            if (take1 && done1) begin
                return TWO_ENTRIES;
            end
            return OTHER;
        end
        if (first_valid) begin
            return (blocker != OTHER) ? blocker : last_blocker;
        end
        return missing_entry(bytes);
    endfunction

    function automatic string cycles_text(input longint slots);
        return $sformatf("%0d.%02d", slots / 4, (slots % 4) * 25);
    endfunction

    // The name is padded by hand, because a left-justified string width
    // upsets the fields after it in the simulator.
    function automatic string table_line(input string name, input longint slots);
        string padded;
        padded = name;
        while (padded.len() < 36) begin
            padded = {padded, " "};
        end
        return $sformatf("PROBE   %s %6d.%02d %6.1f%%", padded, slots / 4, (slots % 4) * 25,
                         100.0 * real'(slots) / (4.0 * real'(rb_cycles)));
    endfunction

    // PER CYCLE
    // The decoder clock stops in a core reset, so the reset is taken as it comes.
    always @(posedge clk or negedge rst_n) begin
        int     bytes;
        cause_t cause;

        if (!rst_n) begin
            active_seen = 1'b0;
        end else begin
            bytes = issue ? int'(bytes_now) : 0;

            // A flush ends the rebuild without a count, so it gets no table
            if (rb_flush) begin
                active_seen = 1'b0;
            end else if (rb_start) begin
                foreach (lost[index]) begin
                    lost[index] = 0;
                end
                foreach (end_lost[index]) begin
                    end_lost[index] = 0;
                end
                foreach (bits_lost[index]) begin
                    bits_lost[index] = 0;
                end
                refused_lost = 0;
                ideal = 0;
                counted = 1;
                issued = 0;
                early_reads = 0;
                last_blocker = OTHER;
                lost[START] += 4;
                active_seen = 1'b1;
            end else if (rb_active) begin
                if (bytes < 4) begin
                    cause = classify(bytes);
                    lost[cause] += 4 - bytes;
                    if (cause == FINISH) begin
                        end_lost[end_now] += 4 - bytes;
                    end
                    if (cause == INSERTS && bank_refused != 4'd0) begin
                        refused_lost += 4 - bytes;
                    end
                    if (cause == SYMBOL_BITS) begin
                        bits_lost[(unpack_before[1] == UNPACK_SHORT) ? 0 : (unpack_before[1] == UNPACK_BITS) ? 1 : 2] += 4 - bytes;
                    end
                end
                ideal += bytes;
                issued += bytes;
                counted++;
                if (issue && early) begin
                    early_reads++;
                end
            end else if (active_seen) begin
                report();
                active_seen = 1'b0;
            end

            if (blocker != OTHER) begin
                last_blocker = blocker;
            end
            unpack_before[1] = unpack_before[0];
            unpack_before[0] = unpack_now;
        end
    end

    // REPORT
    task automatic report();
        longint total;
        string  text;
        $display("PROBE rebuild N %0d, REBUILD_CYCLES %0d, %0d early reads", n_pos, rb_cycles, early_reads);
        $display("PROBE   cause                                   cycles   share");
        $display("%s", table_line("ideal, four bytes a cycle", ideal));
        total = ideal;
        foreach (lost[index]) begin
            $display("%s", table_line(names[index], lost[index]));
            total += lost[index];
        end
        $display("%s", table_line("total", total));
        text = "PROBE   end latency by what is left:";
        foreach (end_lost[index]) begin
            text = {text, (index == 0) ? " " : ", ", end_names[index], " ", cycles_text(end_lost[index])};
        end
        $display("%s", text);
        $display("PROBE   readback bits short: data group cut short %s, waiting with a word held %s, readback FIFO empty %s",
                 cycles_text(bits_lost[0]), cycles_text(bits_lost[1]), cycles_text(bits_lost[2]));
        $display("PROBE   word queue held by inserts: %s of it with a bank head refused for an encoder lane",
                 cycles_text(refused_lost));

        // The causes must account for every counted cycle
        if (counted != longint'(rb_cycles) || total != 4 * longint'(rb_cycles)
            || (rb_done && issued != longint'(n_pos))) begin
            $display("BENCH FAIL rebuild cycles probe: %0d cycles counted, causes add up to %s, %0d bytes issued, REBUILD_CYCLES %0d, N %0d",
                     counted, cycles_text(total), issued, rb_cycles, n_pos);
            $error("rebuild cycles probe: the causes do not add up to REBUILD_CYCLES");
        end
    endtask

endmodule

bind hre_rebuild hre_rebuild_cycles_probe u_rebuild_cycles_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .rb_start       (rb_start),
    .rb_flush       (rb_flush),
    .rb_active      (rb_active),
    .rb_done        (rb_done),
    .rb_cycles      (rb_cycles),
    .n_pos          (n_pos),
    .unpack_running (u_unpack.running),
    .unpack_room    (u_unpack.sym_room),
    .unpack_word    (u_unpack.word_valid),
    .unpack_data    (u_unpack.issue_data),
    .unpack_ctrl    (u_unpack.issue_ctrl),
    .unpack_end     (u_unpack.issue_end),
    .unpack_scheme2 (u_unpack.scheme2),
    .unpack_count   (u_unpack.data_count),
    .unpack_copy    (u_unpack.data_copy),
    .unpack_ctrl_at (u_unpack.ctrl),
    .unpack_esc_at  ({u_unpack.esc4, u_unpack.esc3, u_unpack.esc2, u_unpack.esc1}),
    .first_valid    (u_expand.first_valid),
    .second_valid   (u_expand.second_valid),
    .issue          (u_expand.issue),
    .bytes_now      (u_expand.bytes_now),
    .copy_busy      (u_expand.copy_busy),
    .done0          (u_expand.done0),
    .take1          (u_expand.take1),
    .done1          (u_expand.done1),
    .e1_copy        (u_expand.e1_copy),
    .e1_near        (u_expand.e1_near),
    .read0          (u_expand.read0),
    .reuse1         (u_expand.reuse1),
    .slots1         (u_expand.slots1),
    .copy1          (u_expand.copy1),
    .lit1           (u_expand.lit1),
    .early          (u_expand.early),
    .stages         ({u_expand.stage3_valid, u_expand.stage2_valid, u_expand.stage1_valid}),
    .fill           (u_expand.fill),
    .word_head      (u_out.head_valid),
    .keys_left      (u_out.pending_next[3:0] != 4'd0),
    .landing_left   (~u_out.land_sent & ~u_out.land_now),
    .bank_heads     (u_out.bank_valid),
    .bank_refused   (rb_ins_valid & ~rb_ins_grant)
);
