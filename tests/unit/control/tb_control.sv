`timescale 1ps / 1ps

module tb_control;

    localparam int CLK_PERIOD  = 8696;
    localparam int PCLK_PERIOD = 20000;

    localparam [11:0] ADDR_ID             = 12'h000;
    localparam [11:0] ADDR_COMMAND        = 12'h004;
    localparam [11:0] ADDR_STATUS         = 12'h008;
    localparam [11:0] ADDR_APPEND_N       = 12'h00C;
    localparam [11:0] ADDR_ERROR          = 12'h010;
    localparam [11:0] ADDR_IRQ_ENABLE     = 12'h014;
    localparam [11:0] ADDR_IRQ_STATUS     = 12'h018;
    localparam [11:0] ADDR_REBUILD_CYCLES = 12'h01C;
    localparam [11:0] ADDR_BYTES_IN       = 12'h020;

    localparam int STATUS_BUSY       = 0;
    localparam int STATUS_OPEN       = 1;
    localparam int STATUS_REBUILDING = 2;
    localparam int STATUS_REBUILT    = 3;
    localparam int STATUS_DRAINED    = 4;
    localparam int STATUS_ERROR      = 5;

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_raw_n = 1'b1;
    logic presetn_raw = 1'b1;
    logic rst_n;
    logic presetn_sync;
    logic test_mode = 1'b1;
    int   pclk_offset;

    initial begin
        forever begin
            #(CLK_PERIOD / 2);
            clk = ~clk;
        end
    end

    initial begin
        if (!$value$plusargs("pclk_offset=%d", pclk_offset)) begin
            pclk_offset = 3100;
        end
        #(pclk_offset);
        forever begin
            #(PCLK_PERIOD / 2);
            pclk = ~pclk;
        end
    end

    hre_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_raw_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    hre_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_in_n  (presetn_raw),
        .test_mode (test_mode),
        .rst_out_n (presetn_sync)
    );

    // DUT
    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        apb_irq;

    logic        enc_restart;
    logic        append;
    logic [31:0] n_pos;
    logic [31:0] start_pos;
    logic        al_enable;
    logic        al_discard;
    logic        cmd_valid;
    logic [3:0]  cmd_code;
    logic        clr_req;
    logic        rb_start;
    logic        rb_abort;
    logic        rb_flush;
    logic        enc_ce;
    logic        dec_ce;
    logic        out_ce;

    logic        cmd_ready;
    logic        clr_done;
    logic        al_discard_done;
    logic        pk_idle;
    logic        scheme2;
    logic [31:0] bytes_in;
    logic        rb_active;
    logic        rb_done;
    logic [4:0]  rb_err;
    logic        rb_drained;
    logic [23:0] rb_cycles;

    hre_control dut (
        .clk             (clk),
        .core_rst_n      (rst_n),
        .pclk            (pclk),
        .apb_rst_n       (presetn_sync),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .apb_irq         (apb_irq),
        .enc_restart     (enc_restart),
        .append          (append),
        .n_pos           (n_pos),
        .start_pos       (start_pos),
        .al_enable       (al_enable),
        .al_discard      (al_discard),
        .cmd_valid       (cmd_valid),
        .cmd_code        (cmd_code),
        .clr_req         (clr_req),
        .rb_start        (rb_start),
        .rb_abort        (rb_abort),
        .rb_flush        (rb_flush),
        .enc_ce          (enc_ce),
        .dec_ce          (dec_ce),
        .out_ce          (out_ce),
        .cmd_ready       (cmd_ready),
        .clr_done        (clr_done),
        .al_discard_done (al_discard_done),
        .pk_idle         (pk_idle),
        .pk_ctl          (token_pipe[7]),
        .pk_ctl_code     (4'd0),
        .scheme2         (scheme2),
        .bytes_in        (bytes_in),
        .rb_active       (rb_active),
        .rb_done         (rb_done),
        .rb_err          (rb_err),
        .rb_drained      (rb_drained),
        .rb_cycles       (rb_cycles)
    );

    // GATED CLOCKS
    // The neighbours run on the clocks that the enables gate, so a missing
    // enable shows up as a lost pulse or a hang.
    logic enc_clk;
    logic dec_clk;
    logic out_clk;

    hre_clock_gate u_enc_gate (.clk(clk), .enable(enc_ce), .test_enable(1'b0), .gclk(enc_clk));
    hre_clock_gate u_dec_gate (.clk(clk), .enable(dec_ce), .test_enable(1'b0), .gclk(dec_clk));
    hre_clock_gate u_out_gate (.clk(clk), .enable(out_ce), .test_enable(1'b0), .gclk(out_clk));

    // ERRORS
    int failures = 0;
    int passed = 0;
    int failed = 0;
    int case_failures;

    task automatic fail(input string message);
        failures++;
        $display("FAIL at %0t ps: %s", $time, message);
    endtask

    task automatic begin_case(input string name);
        case_failures = failures;
        $display("CASE %s", name);
    endtask

    task automatic end_case(input string name);
        if (failures == case_failures) begin
            passed++;
        end else begin
            failed++;
            $display("CASE %s failed", name);
        end
    endtask

    // ALIGNER MODEL
    logic       accept_slot;
    logic [3:0] discard_wait;
    logic       discard_active;
    int         header_tokens;
    int         flush_tokens;
    int         file_mark_tokens;
    int         accept_percent = 30;

    assign cmd_ready = cmd_valid & accept_slot & ~pipe_hold;

    always @(posedge enc_clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_slot     <= 1'b0;
            al_discard_done <= 1'b0;
            discard_wait    <= 4'd0;
            discard_active  <= 1'b0;
            bytes_in        <= 32'd0;
        end else begin
            accept_slot     <= ($urandom_range(99) < accept_percent);
            al_discard_done <= 1'b0;
            if (enc_restart) begin
                bytes_in <= 32'd0;
            end else if (al_enable && !al_discard) begin
                bytes_in <= bytes_in + 32'd2;
            end
            if (al_discard && !discard_active && !al_discard_done) begin
                discard_active <= 1'b1;
                discard_wait   <= 4'($urandom_range(12, 1));
            end else if (discard_active) begin
                if (discard_wait == 4'd0) begin
                    discard_active  <= 1'b0;
                    al_discard_done <= 1'b1;
                end else begin
                    discard_wait <= discard_wait - 4'd1;
                end
            end
        end
    end

    // HASH CLEAR MODEL
    logic [7:0] clear_count;
    logic       clear_active;

    always @(posedge enc_clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b0;
            clear_count  <= 8'd0;
            clr_done     <= 1'b0;
        end else begin
            clr_done <= 1'b0;
            if (clr_req) begin
                clear_active <= 1'b1;
                clear_count  <= 8'd127;
            end else if (clear_active) begin
                if (clear_count == 8'd0) begin
                    clear_active <= 1'b0;
                    clr_done     <= 1'b1;
                end else begin
                    clear_count <= clear_count - 8'd1;
                end
            end
        end
    end

    // ENCODER PIPELINE AND PACKER MODEL
    // A taken token reaches the packer eight encoder cycles later, or later
    // when the watermark holds the pipeline, and keeps it busy for a few
    // output cycles.
    logic [7:0] token_pipe;
    logic [7:0] flush_pipe;
    logic [3:0] packer_busy;
    logic       closing_flush_out;
    logic       pipe_hold;
    int         hold_percent = 0;

    always @(posedge enc_clk or negedge rst_n) begin
        if (!rst_n) begin
            token_pipe <= 8'd0;
            flush_pipe <= 8'd0;
        end else if (enc_restart) begin
            token_pipe <= 8'd0;
            flush_pipe <= 8'd0;
        end else if (pipe_hold) begin
            token_pipe[7] <= 1'b0;
            flush_pipe[7] <= 1'b0;
        end else begin
            token_pipe <= {token_pipe[6:0], cmd_valid & cmd_ready};
            flush_pipe <= {flush_pipe[6:0], cmd_valid & cmd_ready & (cmd_code == 4'd0) & ~al_enable};
        end
    end

    // The aligner takes no command while the pipeline is held.
    always @(posedge enc_clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_hold <= 1'b0;
        end else begin
            pipe_hold <= ($urandom_range(99) < hold_percent);
        end
    end

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            packer_busy       <= 4'd0;
            pk_idle           <= 1'b1;
            closing_flush_out <= 1'b0;
        end else if (enc_restart) begin
            packer_busy       <= 4'd0;
            pk_idle           <= 1'b1;
            closing_flush_out <= 1'b0;
        end else begin
            if (token_pipe[7]) begin
                packer_busy <= 4'($urandom_range(9, 3));
            end else if (packer_busy != 4'd0) begin
                packer_busy <= packer_busy - 4'd1;
            end
            // Like the packer's own, this sees nothing still in the encoder.
            pk_idle <= (packer_busy == 4'd0) & ~token_pipe[7];
            if (flush_pipe[7]) begin
                closing_flush_out <= 1'b1;
            end
        end
    end

    // DECODER MODEL
    int         decode_length = 40;
    int         drain_length = 20;
    logic [4:0] decode_error = 5'd0;
    int         decode_count;
    logic       draining;

    // rb_flush stops the decoder and ends a drain, as the decoder does.
    always @(posedge dec_clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_active    <= 1'b0;
            rb_done      <= 1'b0;
            rb_err       <= 5'd0;
            rb_drained   <= 1'b0;
            rb_cycles    <= 24'd0;
            draining     <= 1'b0;
            decode_count <= 0;
        end else if (rb_flush) begin
            rb_active <= 1'b0;
            rb_done   <= 1'b0;
            draining  <= 1'b0;
        end else if (rb_start) begin
            rb_active    <= 1'b1;
            rb_done      <= 1'b0;
            rb_err       <= 5'd0;
            rb_drained   <= 1'b0;
            rb_cycles    <= 24'd0;
            draining     <= 1'b0;
            decode_count <= 0;
        end else begin
            rb_done <= 1'b0;
            if (rb_abort) begin
                rb_active    <= 1'b0;
                draining     <= 1'b1;
                decode_count <= 0;
            end else if (rb_active) begin
                rb_cycles    <= rb_cycles + 24'd1;
                decode_count <= decode_count + 1;
                if (decode_count == decode_length) begin
                    rb_active <= 1'b0;
                    if (decode_error != 5'd0) begin
                        rb_err       <= decode_error;
                        draining     <= 1'b1;
                        decode_count <= 0;
                    end else begin
                        rb_done <= 1'b1;
                    end
                end
            end else if (draining) begin
                decode_count <= decode_count + 1;
                if (decode_count == drain_length) begin
                    draining   <= 1'b0;
                    rb_drained <= 1'b1;
                end
            end
        end
    end

    // CORE SIDE MONITORS
    int   restarts = 0;
    int   clears = 0;
    int   flushes = 0;
    int   aborts = 0;
    int   starts = 0;
    logic clear_done_seen = 1'b0;
    logic header_seen = 1'b0;
    logic flushed = 1'b0;
    logic [31:0] expect_n;

    always @(negedge clk) begin
        if (rst_n) begin
            if ((enc_restart || clr_req || cmd_valid || al_enable) && !enc_ce) begin
                fail("encoder work without enc_ce");
            end
            if ((rb_start || rb_flush || rb_abort || rb_active || draining) && !dec_ce) begin
                fail("decoder work without dec_ce");
            end
            if (!pk_idle && !out_ce) begin
                fail("packer busy without out_ce");
            end
            if (rb_abort && !rb_active) begin
                fail("rb_abort while the decoder is idle");
            end
            if (rb_flush && (draining || rb_abort)) begin
                fail("rb_flush cuts a readback drain short");
            end
            if (rb_flush) begin
                flushed = 1'b1;
            end
            if (rb_start) begin
                if (!flushed) begin
                    fail("rb_start without a flush after the last stream");
                end
                flushed = 1'b0;
            end
            if (enc_restart) begin
                restarts++;
                clear_done_seen = 1'b0;
                header_seen = 1'b0;
                if (al_enable || cmd_valid || clr_req) begin
                    fail("enc_restart overlaps other start steps");
                end
            end
            if (rb_flush) begin
                flushes++;
            end
            if (rb_abort) begin
                aborts++;
            end
            if (clr_req) begin
                clears++;
            end
            if (clr_done) begin
                clear_done_seen = 1'b1;
            end
            if (cmd_valid && cmd_ready) begin
                if (!header_seen) begin
                    header_seen = 1'b1;
                    header_tokens++;
                    if (!clear_done_seen) begin
                        fail("first token before clr_done");
                    end
                    if (al_enable) begin
                        fail("host port open before the first token");
                    end
                    if (append && cmd_code != 4'd1) begin
                        fail($sformatf("append header code %0d", cmd_code));
                    end
                    if (!append && cmd_code != 4'd5 && cmd_code != 4'd6) begin
                        fail($sformatf("dataset header code %0d", cmd_code));
                    end
                end else if (cmd_code == 4'd0) begin
                    flush_tokens++;
                end else if (cmd_code == 4'd3) begin
                    file_mark_tokens++;
                end else begin
                    fail($sformatf("unexpected token code %0d", cmd_code));
                end
            end
            if (rb_start) begin
                starts++;
                if (!append || n_pos != expect_n || start_pos != expect_n) begin
                    fail($sformatf("rb_start with append %0d n_pos %0d start_pos %0d", append, n_pos, start_pos));
                end
            end
            if (al_enable && !header_seen) begin
                fail("al_enable before the first token");
            end
        end
    end

    // LINK WRITE TRACKING
    // Every write that the core serves must match one write that the APB
    // side launched, in order, and no launched write is served twice.
    logic [33:0] launched [$];
    int          ghost_writes = 0;

    always @(negedge pclk) begin
        if (dut.u_apb_regs.write_send) begin
            launched.push_back(dut.u_apb_regs.write_data);
        end
    end

    always @(negedge clk) begin
        if (rst_n && dut.u_cdc_registers.request) begin
            automatic bit found = 1'b0;
            while (launched.size() > 0 && !found) begin
                if (launched[0] == dut.u_cdc_registers.request_data) begin
                    found = 1'b1;
                end
                void'(launched.pop_front());
            end
            if (!found) begin
                ghost_writes++;
                fail($sformatf("core served a write never launched: %h", dut.u_cdc_registers.request_data));
            end
        end
    end

    // APB BUS FUNCTIONAL MODEL
    int max_wait = 0;
    int wait_limit = 200;

    // Drives one cycle after each rising edge and samples at the falling
    // edge, so the testbench never races the flops it talks to.
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits,
                              output bit aborted, input bit now = 1'b0);
        waits = 0;
        aborted = 1'b0;
        if (!now) begin
            @(posedge pclk);
            #1;
        end
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = wdata;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        forever begin
            @(negedge pclk);
            if (!presetn_raw) begin
                aborted = 1'b1;
                break;
            end
            if (apb_pready) begin
                break;
            end
            waits++;
            if (waits > wait_limit) begin
                fail($sformatf("APB access to %h never completed", address));
                aborted = 1'b1;
                break;
            end
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        bit error;
        int waits;
        bit aborted;
        apb_access(1'b1, address, wdata, rdata, error, waits, aborted);
        if (error || aborted) begin
            fail($sformatf("write %h error %0d aborted %0d", address, error, aborted));
        end
        if (waits > max_wait) begin
            max_wait = waits;
            $display("longest wait so far: %0d cycles writing %h at %0t ps", waits, address, $time);
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
        bit error;
        int waits;
        bit aborted;
        apb_access(1'b0, address, 32'd0, rdata, error, waits, aborted);
        if (error || aborted) begin
            fail($sformatf("read %h error %0d aborted %0d", address, error, aborted));
        end
        if (waits > max_wait) begin
            max_wait = waits;
        end
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
        logic [31:0] rdata;
        apb_read(address, rdata);
        if ((rdata & mask) !== (value & mask)) begin
            fail($sformatf("read %h gave %h, expected %h under mask %h", address, rdata, value, mask));
        end
    endtask

    task automatic idle_pclk(input int cycles);
        repeat (cycles) @(posedge pclk);
    endtask

    task automatic wait_status(input int bit_index, input bit level, input int limit);
        logic [31:0] rdata;
        int tries = 0;
        forever begin
            apb_read(ADDR_STATUS, rdata);
            if (rdata[bit_index] == level) begin
                break;
            end
            tries++;
            if (tries > limit) begin
                fail($sformatf("STATUS bit %0d never reached %0d", bit_index, level));
                break;
            end
            idle_pclk(4);
        end
    endtask

    // Polls until the APB side sees the core out of reset and has a copy.
    task automatic wait_core_up();
        logic [31:0] rdata;
        bit error;
        int waits;
        bit aborted;
        int tries = 0;
        forever begin
            apb_access(1'b0, ADDR_STATUS, 32'd0, rdata, error, waits, aborted);
            if (!error && !aborted) begin
                break;
            end
            tries++;
            if (tries > 100) begin
                fail("core never came out of reset on the APB side");
                break;
            end
        end
    endtask

    // RESETS
    task automatic core_reset_pulse(input int cycles);
        rst_raw_n = 1'b0;
        #(cycles * CLK_PERIOD);
        rst_raw_n = 1'b1;
    endtask

    task automatic apb_reset_pulse(input int cycles);
        presetn_raw = 1'b0;
        #(cycles * PCLK_PERIOD);
        presetn_raw = 1'b1;
    endtask

    task automatic start_dataset(input bit reset2);
        expect_n = 32'd0;
        apb_write(ADDR_COMMAND, {23'd0, reset2, 8'h01});
        wait_status(STATUS_OPEN, 1'b1, 200);
    endtask

    task automatic start_append(input logic [31:0] n);
        expect_n = n;
        apb_write(ADDR_APPEND_N, n);
        apb_write(ADDR_COMMAND, 32'h0000_0002);
        wait_status(STATUS_OPEN, 1'b1, 200);
    endtask

    // DRAIN ORDER CHECK
    always @(negedge clk) begin
        if (rst_n && dut.u_core_ctrl.drain_done) begin
            if (!closing_flush_out || packer_busy != 4'd0 || !rb_drained) begin
                fail("drain reported before the closing Flush left the packer and the readback drained");
            end
        end
        if (rst_n && rb_start && draining) begin
            fail("rb_start while the decoder still drains");
        end
    end

    // SWEEPS
    int unique_value = 32'h1000;

    task automatic sweep_core_reset(input int offset, input bit command);
        logic [31:0] rdata;
        bit error;
        int waits;
        bit aborted;
        int restarts_before;
        int restarts_after;
        restarts_before = restarts;
        unique_value++;
        if ($test$plusargs("trace")) $display("sweep core reset offset %0d at %0t", offset, $time);
        fork
            begin
                if (command) begin
                    apb_access(1'b1, ADDR_COMMAND, 32'h0000_0001, rdata, error, waits, aborted);
                end else begin
                    apb_access(1'b1, ADDR_APPEND_N, unique_value, rdata, error, waits, aborted);
                end
            end
            begin
                #(offset);
                core_reset_pulse(8);
            end
        join
        @(posedge pclk);
        wait_core_up();
        restarts_after = restarts;
        if (restarts_after - restarts_before > 1) begin
            fail($sformatf("core reset at %0d ps: %0d restarts for one command", offset, restarts_after - restarts_before));
        end
        if (!command && restarts_after != restarts_before) begin
            fail($sformatf("core reset at %0d ps: a restart from an APPEND_N write", offset));
        end
        expect_read(ADDR_APPEND_N, 32'hFFFF_FFFF, 32'd0);
        expect_read(ADDR_STATUS, 32'h0000_003F, 32'd0);
        idle_pclk(10);
        if (restarts != restarts_after) begin
            fail($sformatf("core reset at %0d ps: a restart after recovery", offset));
        end
        unique_value++;
        apb_write(ADDR_APPEND_N, unique_value);
        expect_read(ADDR_APPEND_N, 32'hFFFF_FFFF, unique_value);
        start_dataset(1'b0);
        if (restarts != restarts_after + 1) begin
            fail($sformatf("core reset at %0d ps: %0d restarts for the recovery command", offset, restarts - restarts_after));
        end
    endtask

    task automatic sweep_apb_reset(input int offset, input bit command);
        logic [31:0] rdata;
        bit error;
        int waits;
        bit aborted;
        int restarts_before;
        logic [31:0] old_value;
        restarts_before = restarts;
        old_value = unique_value;
        unique_value++;
        fork
            begin
                if (command) begin
                    apb_access(1'b1, ADDR_COMMAND, 32'h0000_0001, rdata, error, waits, aborted);
                end else begin
                    apb_access(1'b1, ADDR_APPEND_N, unique_value, rdata, error, waits, aborted);
                end
            end
            begin
                #(offset);
                apb_reset_pulse(4);
            end
        join
        @(posedge pclk);
        if (apb_irq) begin
            fail("apb_irq high after presetn");
        end
        expect_read(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0);
        if (command) begin
            if (restarts - restarts_before > 1) begin
                fail($sformatf("APB reset at %0d ps: %0d restarts for one command", offset, restarts - restarts_before));
            end
            wait_status(STATUS_OPEN, 1'b1, 200);
        end else begin
            apb_read(ADDR_APPEND_N, rdata);
            if (rdata != old_value && rdata != unique_value) begin
                fail($sformatf("APB reset at %0d ps: APPEND_N %h", offset, rdata));
            end
            if (restarts != restarts_before) begin
                fail($sformatf("APB reset at %0d ps: the core restarted", offset));
            end
            expect_read(ADDR_STATUS, 32'h0000_0003, 32'h0000_0002);
        end
        unique_value++;
        apb_write(ADDR_APPEND_N, unique_value);
        expect_read(ADDR_APPEND_N, 32'hFFFF_FFFF, unique_value);
        old_value = unique_value;
    endtask

    task automatic sweep_both_resets(input int offset, input int skew);
        logic [31:0] rdata;
        bit error;
        int waits;
        bit aborted;
        unique_value++;
        fork
            begin
                apb_access(1'b1, ADDR_APPEND_N, unique_value, rdata, error, waits, aborted);
            end
            begin
                #(offset + (skew < 0 ? -skew : 0));
                core_reset_pulse(8);
            end
            begin
                #(offset + (skew > 0 ? skew : 0));
                apb_reset_pulse(4);
            end
        join
        @(posedge pclk);
        wait_core_up();
        expect_read(ADDR_APPEND_N, 32'hFFFF_FFFF, 32'd0);
        expect_read(ADDR_STATUS, 32'h0000_003F, 32'd0);
        expect_read(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0);
        unique_value++;
        apb_write(ADDR_APPEND_N, unique_value);
        expect_read(ADDR_APPEND_N, 32'hFFFF_FFFF, unique_value);
    endtask

    // TEST SEQUENCE
    initial begin : main
        logic [31:0] rdata;
        bit error;
        int waits;
        bit aborted;
        int count_before;
        int seed_value;

        if (!$value$plusargs("seed=%d", seed_value)) begin
            seed_value = 1;
        end
        void'($urandom(seed_value));
        scheme2 = 1'b1;

        // Both resets fall at 1 ps through the test_mode bypass, so that every
        // flop behind the synchronizers sees an edge whatever its start value.
        #1;
        rst_raw_n = 1'b0;
        presetn_raw = 1'b0;
        #1;
        test_mode = 1'b0;

        // RESET RELEASE AND FIRST ACCESS
        begin_case("first access after reset");
        #(5 * CLK_PERIOD + 1234);
        if ($isunknown({enc_restart, append, n_pos, start_pos, al_enable, al_discard, cmd_valid, cmd_code,
                        clr_req, rb_start, rb_abort, rb_flush, enc_ce, dec_ce, out_ce,
                        apb_prdata, apb_pready, apb_pslverr, apb_irq})) begin
            fail("an output is unknown in reset");
        end
        rst_raw_n = 1'b1;
        #(10 * CLK_PERIOD);
        @(posedge pclk);
        #1;
        presetn_raw = 1'b1;
        apb_access(1'b0, ADDR_STATUS, 32'd0, rdata, error, waits, aborted, 1'b1);
        if (error || aborted || rdata != 32'h0000_0040) begin
            fail($sformatf("first STATUS read %h error %0d", rdata, error));
        end
        apb_access(1'b0, ADDR_ID, 32'd0, rdata, error, waits, aborted);
        if (error || rdata != 32'h4852_4501 || waits != 0) begin
            fail($sformatf("ID read %h error %0d waits %0d", rdata, error, waits));
        end
        if ($isunknown({enc_restart, append, n_pos, start_pos, al_enable, al_discard, cmd_valid, cmd_code,
                        clr_req, rb_start, rb_abort, rb_flush, enc_ce, dec_ce, out_ce,
                        apb_prdata, apb_pready, apb_pslverr, apb_irq})) begin
            fail("an output is unknown after reset");
        end
        end_case("first access after reset");

        // REGISTER ACCESS
        begin_case("register access");
        expect_read(ADDR_ID, 32'hFFFF_FFFF, 32'h4852_4501);
        expect_read(ADDR_COMMAND, 32'hFFFF_FFFF, 32'd0);
        expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0040);
        expect_read(ADDR_APPEND_N, 32'hFFFF_FFFF, 32'd0);
        expect_read(ADDR_ERROR, 32'hFFFF_FFFF, 32'd0);
        expect_read(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0);
        expect_read(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0);
        expect_read(ADDR_REBUILD_CYCLES, 32'hFFFF_FFFF, 32'd0);
        expect_read(ADDR_BYTES_IN, 32'hFFFF_FFFF, 32'd0);
        expect_read(12'h024, 32'hFFFF_FFFF, 32'd0);
        expect_read(12'hFFC, 32'hFFFF_FFFF, 32'd0);
        apb_write(ADDR_APPEND_N, 32'hA5C3_0F96);
        expect_read(ADDR_APPEND_N, 32'hFFFF_FFFF, 32'hA5C3_0F96);
        expect_read(ADDR_APPEND_N + 12'h001, 32'hFFFF_FFFF, 32'hA5C3_0F96);
        apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF5);
        expect_read(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0005);
        apb_write(ADDR_IRQ_ENABLE, 32'd0);
        apb_write(ADDR_ID, 32'd0);
        apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
        apb_write(ADDR_REBUILD_CYCLES, 32'hFFFF_FFFF);
        apb_write(ADDR_BYTES_IN, 32'hFFFF_FFFF);
        apb_write(ADDR_ERROR, 32'hFFFF_FFFF);
        apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
        apb_write(12'h040, 32'hFFFF_FFFF);
        expect_read(ADDR_ID, 32'hFFFF_FFFF, 32'h4852_4501);
        expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0040);
        expect_read(ADDR_REBUILD_CYCLES, 32'hFFFF_FFFF, 32'd0);
        expect_read(ADDR_BYTES_IN, 32'hFFFF_FFFF, 32'd0);
        expect_read(12'h040, 32'hFFFF_FFFF, 32'd0);
        if (restarts != 0 || clears != 0) begin
            fail("register writes started the core");
        end
        end_case("register access");

        // NEW DATASET
        begin_case("new dataset");
        apb_write(ADDR_IRQ_ENABLE, 32'h0000_0008);
        apb_write(ADDR_COMMAND, 32'h0000_0001);
        expect_read(ADDR_STATUS, 32'h0000_0003, 32'h0000_0001);
        wait_status(STATUS_OPEN, 1'b1, 200);
        if (restarts != 1 || clears != 1 || flushes != 1 || header_tokens != 1) begin
            fail($sformatf("start counts %0d %0d %0d %0d", restarts, clears, flushes, header_tokens));
        end
        expect_read(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0000_0008);
        idle_pclk(2);
        if (!apb_irq) begin
            fail("start-done interrupt missing");
        end
        apb_write(ADDR_IRQ_STATUS, 32'h0000_0008);
        @(negedge pclk);
        if (apb_irq) begin
            fail("apb_irq still high after its W1C");
        end
        expect_read(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0);
        apb_read(ADDR_BYTES_IN, rdata);
        if (rdata == 32'd0) begin
            fail("BYTES_IN does not count");
        end
        apb_write(ADDR_COMMAND, 32'h0000_0101);
        wait_status(STATUS_OPEN, 1'b1, 200);
        if (restarts != 2 || dut.cmd_code != 4'd6) begin
            fail("Reset 2 dataset did not start");
        end
        end_case("new dataset");

        // FLUSH AND FILE MARK
        begin_case("flush and file mark");
        accept_percent = 0;
        count_before = flush_tokens;
        apb_write(ADDR_COMMAND, 32'h0000_0004);
        expect_read(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001);
        apb_write(ADDR_COMMAND, 32'h0000_0001);
        apb_write(ADDR_COMMAND, 32'h0000_0008);
        accept_percent = 30;
        wait_status(STATUS_BUSY, 1'b0, 200);
        if (flush_tokens != count_before + 1 || restarts != 2 || file_mark_tokens != 0) begin
            fail($sformatf("a command while BUSY was not ignored: flush %0d restarts %0d file marks %0d", flush_tokens - count_before, restarts, file_mark_tokens));
        end
        apb_write(ADDR_COMMAND, 32'h0000_0008);
        wait_status(STATUS_BUSY, 1'b0, 200);
        if (file_mark_tokens != 1) begin
            fail("FILE_MARK token missing");
        end
        apb_write(ADDR_COMMAND, 32'h0000_0005);
        apb_write(ADDR_COMMAND, 32'h0000_000C);
        apb_write(ADDR_COMMAND, 32'h0000_0000);
        idle_pclk(20);
        if (restarts != 2 || flush_tokens != count_before + 1 || file_mark_tokens != 1) begin
            fail("a command with several bits was not ignored");
        end
        expect_read(ADDR_STATUS, 32'h0000_0003, 32'h0000_0002);
        end_case("flush and file mark");

        // APPEND AND REBUILD
        begin_case("append and rebuild");
        apb_write(ADDR_IRQ_ENABLE, 32'h0000_0002);
        apb_write(ADDR_IRQ_STATUS, 32'h0000_000F);
        decode_length = 300;
        decode_error = 5'd0;
        start_append(32'd5000);
        if (starts != 1) begin
            fail("rb_start missing");
        end
        expect_read(ADDR_STATUS, 32'h0000_000F, 32'h0000_0006);
        wait_status(STATUS_REBUILT, 1'b1, 200);
        expect_read(ADDR_STATUS, 32'h0000_000F, 32'h0000_000A);
        expect_read(ADDR_REBUILD_CYCLES, 32'hFFFF_FFFF, {8'd0, rb_cycles});
        expect_read(ADDR_IRQ_STATUS, 32'h0000_0002, 32'h0000_0002);
        if (!apb_irq) begin
            fail("rebuild-done interrupt missing");
        end
        apb_write(ADDR_IRQ_STATUS, 32'h0000_000F);
        end_case("append and rebuild");

        // ERROR AND DRAIN
        begin_case("error and drain");
        apb_write(ADDR_IRQ_ENABLE, 32'h0000_0005);
        decode_length = 60;
        decode_error = 5'b00100;
        drain_length = 150;
        hold_percent = 70;
        count_before = flush_tokens;
        start_append(32'd777);
        wait_status(STATUS_DRAINED, 1'b1, 400);
        expect_read(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0000_0004);
        expect_read(ADDR_STATUS, 32'h0000_003F, 32'h0000_0030);
        expect_read(ADDR_IRQ_STATUS, 32'h0000_0005, 32'h0000_0005);
        if (flush_tokens != count_before + 1) begin
            fail("closing Flush token missing");
        end
        if (!apb_irq) begin
            fail("error interrupt missing");
        end
        apb_write(ADDR_ERROR, 32'h0000_0004);
        apb_write(ADDR_IRQ_STATUS, 32'h0000_000F);
        expect_read(ADDR_STATUS, 32'h0000_0020, 32'd0);
        @(negedge pclk);
        if (apb_irq) begin
            fail("apb_irq high after clearing");
        end
        decode_error = 5'b10000;
        drain_length = 5;
        start_append(32'd64);
        wait_status(STATUS_DRAINED, 1'b1, 400);
        expect_read(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0000_0010);
        apb_write(ADDR_ERROR, 32'h0000_001F);
        decode_error = 5'd0;
        hold_percent = 0;
        start_dataset(1'b0);
        expect_read(ADDR_STATUS, 32'h0000_0030, 32'd0);
        end_case("error and drain");

        // RESTART DURING REBUILD
        begin_case("restart during rebuild");
        decode_length = 3000;
        drain_length = 400;
        count_before = aborts;
        start_append(32'd9000);
        apb_write(ADDR_COMMAND, 32'h0000_0001);
        wait_status(STATUS_OPEN, 1'b1, 200);
        if (aborts != count_before + 1) begin
            fail("rb_abort missing for a restart during rebuild");
        end
        count_before = starts;
        decode_length = 50;
        start_append(32'd100);
        if (starts != count_before + 1) begin
            fail("append after an abort did not start the rebuild");
        end
        wait_status(STATUS_REBUILT, 1'b1, 200);
        decode_length = 30;
        decode_error = 5'b00001;
        drain_length = 300;
        count_before = flushes;
        start_append(32'd2048);
        wait_status(STATUS_ERROR, 1'b1, 100);
        start_dataset(1'b0);
        if (flushes != count_before + 1) begin
            fail("a start during a drain flushed the readback");
        end
        decode_error = 5'd0;
        start_append(32'd300);
        if (flushes != count_before + 2) begin
            fail($sformatf("%0d flushes for a start after a drain", flushes - count_before - 1));
        end
        wait_status(STATUS_REBUILT, 1'b1, 200);
        apb_write(ADDR_ERROR, 32'h0000_001F);
        end_case("restart during rebuild");

        // WRITE LATENCY
        begin_case("write latency");
        $display("longest APB wait with the core running: %0d pclk cycles", max_wait);
        if (max_wait > 10) begin
            fail($sformatf("an APB access waited %0d pclk cycles", max_wait));
        end
        end_case("write latency");

        // CORE RESET
        begin_case("core reset");
        apb_write(ADDR_IRQ_ENABLE, 32'h0000_0008);
        start_dataset(1'b1);
        rst_raw_n = 1'b0;
        idle_pclk(4);
        apb_access(1'b0, ADDR_STATUS, 32'd0, rdata, error, waits, aborted);
        if (!error) begin
            fail("STATUS read during a core reset without pslverr");
        end
        apb_access(1'b1, ADDR_APPEND_N, 32'h1234_5678, rdata, error, waits, aborted);
        if (!error) begin
            fail("APPEND_N write during a core reset without pslverr");
        end
        apb_access(1'b1, ADDR_COMMAND, 32'h0000_0001, rdata, error, waits, aborted);
        if (!error) begin
            fail("COMMAND write during a core reset without pslverr");
        end
        apb_access(1'b0, ADDR_ID, 32'd0, rdata, error, waits, aborted);
        if (error || rdata != 32'h4852_4501) begin
            fail("ID read during a core reset failed");
        end
        apb_access(1'b0, ADDR_IRQ_ENABLE, 32'd0, rdata, error, waits, aborted);
        if (error || rdata != 32'h0000_0008) begin
            fail("IRQ_ENABLE lost in a core reset");
        end
        if (apb_irq || enc_ce || al_enable || cmd_valid) begin
            fail("outputs active during a core reset");
        end
        @(posedge pclk);
        #1;
        rst_raw_n = 1'b1;
        apb_access(1'b1, ADDR_APPEND_N, 32'h0BAD_0BAD, rdata, error, waits, aborted, 1'b1);
        if (!error) begin
            apb_access(1'b0, ADDR_APPEND_N, 32'd0, rdata, error, waits, aborted);
            if (error || rdata != 32'h0BAD_0BAD) begin
                fail("write in the first cycle after the core reset lost");
            end
        end else begin
            wait_core_up();
            expect_read(ADDR_APPEND_N, 32'hFFFF_FFFF, 32'd0);
        end
        wait_core_up();
        expect_read(ADDR_STATUS, 32'h0000_003F, 32'd0);
        expect_read(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0);
        expect_read(ADDR_ERROR, 32'hFFFF_FFFF, 32'd0);
        start_dataset(1'b0);
        end_case("core reset");

        // APB RESET
        begin_case("apb reset");
        apb_write(ADDR_IRQ_ENABLE, 32'h0000_0008);
        idle_pclk(4);
        if (!apb_irq) begin
            fail("start-done interrupt missing count_before the APB reset");
        end
        count_before = restarts;
        @(posedge pclk);
        #1;
        presetn_raw = 1'b0;
        idle_pclk(4);
        #1;
        presetn_raw = 1'b1;
        apb_access(1'b0, ADDR_IRQ_STATUS, 32'd0, rdata, error, waits, aborted, 1'b1);
        if (error || rdata != 32'h0000_0008) begin
            fail($sformatf("IRQ_STATUS after an APB reset %h error %0d", rdata, error));
        end
        if (apb_irq) begin
            fail("apb_irq high with IRQ_ENABLE cleared");
        end
        expect_read(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0);
        expect_read(ADDR_STATUS, 32'h0000_0003, 32'h0000_0002);
        if (restarts != count_before) begin
            fail("the APB reset restarted the core");
        end
        apb_write(ADDR_IRQ_STATUS, 32'h0000_000F);
        end_case("apb reset");

        // RESET SWEEPS
        wait_limit = 40;
        begin_case("core reset in each cycle of a crossing");
        for (int offset = 0; offset < 180000; offset += 2300) begin
            sweep_core_reset(offset, offset % 4600 == 0);
        end
        end_case("core reset in each cycle of a crossing");

        begin_case("APB reset in each cycle of a crossing");
        for (int offset = 0; offset < 180000; offset += 2300) begin
            sweep_apb_reset(offset, offset % 4600 == 0);
        end
        end_case("APB reset in each cycle of a crossing");

        begin_case("both resets in each cycle of a crossing");
        for (int offset = 0; offset < 180000; offset += 2300) begin
            sweep_both_resets(offset, int'($urandom_range(40000)) - 20000);
            if (offset % 9200 == 0) begin
                start_dataset(1'b0);
            end
        end
        end_case("both resets in each cycle of a crossing");

        begin_case("no ghost writes");
        if (ghost_writes != 0) begin
            fail($sformatf("%0d ghost writes", ghost_writes));
        end
        end_case("no ghost writes");

        $display("control: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "control unit test failed");
        end
        $finish;
    end

    initial begin
        #(2_000_000_000);
        $fatal(1, "control unit test timed out");
    end

endmodule
