// Shifts a random pattern through every scan chain of a netlist and checks it at the outputs.
`timescale 1ns/1ps
module scan_flush_tb;

    localparam int CHAINS = 8;
    localparam int LONGEST = 2000;
    localparam int PATTERN = 3 * LONGEST;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    bit   pattern [CHAINS][PATTERN];
    int   length  [CHAINS];
    int   errors = 0;

    always #20 clk = ~clk;

    // DESIGN IN SHIFT MODE
    hebe_hre dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .pclk          (clk),
        .presetn       (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .host_tdata    ('0),
        .host_tkeep    ('0),
        .host_tlast    (1'b0),
        .host_tvalid   (1'b0),
        .host_tready   (),
        .rdbk_tdata    ('0),
        .rdbk_tkeep    ('0),
        .rdbk_tlast    (1'b0),
        .rdbk_tvalid   (1'b0),
        .rdbk_tready   (),
        .comp_tdata    (),
        .comp_tkeep    (),
        .comp_tlast    (),
        .comp_tvalid   (),
        .comp_tready   (1'b1),
        .apb_paddr     ('0),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_pwdata    ('0),
        .apb_prdata    (),
        .apb_pready    (),
        .apb_pslverr   (),
        .apb_irq       ()
    );

    // PATTERN
    // Each chain gets zeros for its first LONGEST bits, so that the first one
    // seen at its output gives the chain's length.
    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            length[c] = -1;
            for (int i = 0; i < PATTERN; i++) begin
                pattern[c][i] = (i == LONGEST) ? 1'b1 : (i > LONGEST) ? 1'($urandom) : 1'b0;
            end
        end
    end

    // SHIFT AND COMPARE
    initial begin
        for (int cycle = 0; cycle < PATTERN + LONGEST; cycle++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = (cycle < PATTERN) ? pattern[c][cycle] : 1'b0;
            end
            @(posedge clk);
            #1;
            for (int c = 0; c < CHAINS; c++) begin
                if (length[c] < 0) begin
                    if (scan_out[c] === 1'b1) begin
                        length[c] = cycle - LONGEST + 1;
                    end else if (scan_out[c] !== 1'b0 && cycle >= LONGEST) begin
                        $display("chain %0d: output %b in cycle %0d", c, scan_out[c], cycle);
                        errors++;
                    end
                end else if (cycle - length[c] + 1 < PATTERN) begin
                    if (scan_out[c] !== pattern[c][cycle - length[c] + 1]) begin
                        if (errors < 20) begin
                            $display("chain %0d: bit %0d is %b, shifted in as %b", c, cycle - length[c] + 1,
                                     scan_out[c], pattern[c][cycle - length[c] + 1]);
                        end
                        errors++;
                    end
                end
            end
        end

        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] < 0) begin
                $display("chain %0d: the pattern never came out", c);
                errors++;
            end else begin
                $display("chain %0d: %0d flops", c, length[c]);
            end
        end
        if (errors == 0) begin
            $display("SCAN FLUSH PASS");
        end else begin
            $display("SCAN FLUSH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
