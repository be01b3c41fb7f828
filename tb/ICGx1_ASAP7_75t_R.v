// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Clock gate model for four-state simulation
// ============================================================================

// The kit's model takes its delayed pins from timing checks, which Icarus
// leaves undriven, so the project's own scripts use this one.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;
endmodule
