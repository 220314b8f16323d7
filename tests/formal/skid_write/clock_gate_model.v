// The skid write pointer runs on clk. In this check the gated function's
// entry gates pass clk, since which edges reach the skid words does not
// bear on the pointer.
module hre_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);
    assign gclk = clk;
endmodule
