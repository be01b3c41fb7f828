// ============================================================================
// ffe_clock_gate.v
// Integrated clock gate wrapper
// ============================================================================

module ffe_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_R icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
