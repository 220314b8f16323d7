// Bank arbiter that fits rebuild inserts around the encoder lanes.
module hre_hash_arbiter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       clr_busy,
    input  wire [3:0] encoder_claim,
    input  wire [1:0] insert_valid,
    input  wire [1:0] insert_bank0,
    input  wire [1:0] insert_bank1,
    output wire [1:0] insert_grant,
    output wire [3:0] insert_taken
);

    localparam [4:0] PATIENCE = 5'd16;

    reg  [4:0] wait0;
    reg  [4:0] wait1;

    // ELIGIBILITY
    wire       starved0 = wait0 == PATIENCE;
    wire       starved1 = wait1 == PATIENCE;
    wire       free0 = ~encoder_claim[insert_bank0] | starved0;
    wire       free1 = ~encoder_claim[insert_bank1] | starved1;
    wire       eligible0 = insert_valid[0] & ~clr_busy & free0;
    wire       eligible1 = insert_valid[1] & ~clr_busy & free1;

    // ONE INSERT PER BANK
    wire       collide = eligible0 & eligible1 & (insert_bank0 == insert_bank1);
    wire       second_first = wait1 > wait0;

    assign insert_grant[0] = eligible0 & ~(collide & second_first);
    assign insert_grant[1] = eligible1 & ~(collide & ~second_first);

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_taken
            localparam [1:0] BANK = k;
            assign insert_taken[k] = (insert_grant[0] & (insert_bank0 == BANK))
                                   | (insert_grant[1] & (insert_bank1 == BANK));
        end
    endgenerate

    // WAITING TIME
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait0 <= 5'd0;
            wait1 <= 5'd0;
        end else begin
            if (!insert_valid[0] || insert_grant[0]) begin
                wait0 <= 5'd0;
            end else if (!clr_busy && !starved0) begin
                wait0 <= wait0 + 5'd1;
            end
            if (!insert_valid[1] || insert_grant[1]) begin
                wait1 <= 5'd0;
            end else if (!clr_busy && !starved1) begin
                wait1 <= wait1 + 5'd1;
            end
        end
    end

endmodule
