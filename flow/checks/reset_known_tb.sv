// Checks that no control output of a netlist is unknown in the last reset cycles and after both resets.
`timescale 1ns/1ps
module hebe_hre_reset_tb;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    int   errors = 0;

    wire        host_tready;
    wire        rdbk_tready;
    wire        comp_tvalid;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        apb_irq;

    always #4.348 clk = ~clk;
    always #10 pclk = ~pclk;

    // DESIGN
    hebe_hre dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       ('0),
        .scan_out      (),
        .host_tdata    ('0),
        .host_tkeep    ('0),
        .host_tlast    (1'b0),
        .host_tvalid   (1'b0),
        .host_tready   (host_tready),
        .rdbk_tdata    ('0),
        .rdbk_tkeep    ('0),
        .rdbk_tlast    (1'b0),
        .rdbk_tvalid   (1'b0),
        .rdbk_tready   (rdbk_tready),
        .comp_tdata    (),
        .comp_tkeep    (),
        .comp_tlast    (),
        .comp_tvalid   (comp_tvalid),
        .comp_tready   (1'b1),
        .apb_paddr     ('0),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_pwdata    ('0),
        .apb_prdata    (),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .apb_irq       (apb_irq)
    );

    // CONTROL OUTPUTS
    task automatic check(string phase);
        logic [5:0] control;
        control = {host_tready, rdbk_tready, comp_tvalid, apb_pready, apb_pslverr, apb_irq};
        if ($isunknown(control)) begin
            $display("%s: control outputs %b (host_tready rdbk_tready comp_tvalid apb_pready apb_pslverr apb_irq)",
                     phase, control);
            errors++;
        end
    endtask

    // RESETS
    // Both resets are held well past their minimum lengths, then released,
    // and the outputs are sampled in every core cycle.
    initial begin
        repeat (16) @(posedge clk);
        for (int cycle = 0; cycle < 8; cycle++) begin
            @(negedge clk);
            check("in reset");
        end
        rst_n = 1'b1;
        presetn = 1'b1;
        for (int cycle = 0; cycle < 200; cycle++) begin
            @(negedge clk);
            check($sformatf("cycle %0d after reset", cycle));
        end
        if (errors == 0) begin
            $display("RESET KNOWN PASS");
        end else begin
            $error("RESET KNOWN FAIL: %0d cycles with an unknown control output", errors);
        end
        $finish;
    end

endmodule
