`timescale 1ns/1ps

// The low-power layout's packer: every word queue entry has a register
// clock gate of its own (eco/clock_gates.patch). The packer's unit test
// runs unchanged on it, and this top adds one check: an entry loads only
// at a rising edge of clk. Each entry's word is taken 1 ns after every
// rising edge and compared 1 ns after the next falling edge. An entry
// whose gate passed a falling edge (its clock inverted) loads half a cycle
// early and fails here, where no port of the block shows it. Every entry
// must also load a new word at least once, so that each gate is exercised.
module tb_entry_edges;

    localparam int BANKS = 3;
    localparam int ROWS = 7;

    tb_pack u_tb ();

    wire [31:0] words [BANKS][ROWS];
    logic [31:0] taken [BANKS][ROWS];
    int loads [BANKS][ROWS];
    int misses = 0;
    bit started = 1'b0;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        for (genvar row = 0; row < ROWS; row++) begin : g_row
            assign words[bank][row] = u_tb.dut.g_queue_bank[bank].g_queue_row[row].word;
        end
    end

    always @(posedge u_tb.clk) begin
        #1;
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int row = 0; row < ROWS; row++) begin
                if (started && words[bank][row] !== taken[bank][row]) begin
                    loads[bank][row]++;
                end
                taken[bank][row] = words[bank][row];
            end
        end
        started = 1'b1;
    end

    always @(negedge u_tb.clk) begin
        #1;
        if (started) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                for (int row = 0; row < ROWS; row++) begin
                    if (words[bank][row] !== taken[bank][row]) begin
                        if (misses < 10) begin
                            $display("FAIL entry bank %0d row %0d changed after a falling edge at %t", bank, row, $time);
                        end
                        misses++;
                    end
                end
            end
        end
    end

    final begin
        int idle = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int row = 0; row < ROWS; row++) begin
                if (loads[bank][row] == 0) begin
                    $display("FAIL entry bank %0d row %0d never loaded a new word", bank, row);
                    idle++;
                end
            end
        end
        if (misses == 0 && idle == 0) begin
            $display("PASS entry edges: %0d entries, each loaded only at rising edges", BANKS * ROWS);
        end else begin
            $display("FAIL entry edges: %0d changes after falling edges, %0d entries never loaded", misses, idle);
        end
    end

endmodule
