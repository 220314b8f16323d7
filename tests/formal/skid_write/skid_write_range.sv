// The output FIFO's skid write pointer counts 0, 1, 2 and wraps, so no
// state reached from reset holds 3. Bound into hre_out_fifo; the check's
// only assertion.
module skid_write_range (
    input logic [1:0] skid_write
);
    always_comb assert (skid_write != 2'd3);
endmodule

bind hre_out_fifo skid_write_range u_skid_write_range (.skid_write(skid_write));
