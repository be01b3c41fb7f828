// ============================================================================
// ffe_tile_rotator.v
// Fine-offset sample rotator
// ============================================================================

module ffe_tile_rotator (
    clk,
    gated_clk,
    reset,
    window_samples,
    window_valid,
    enable,
    offset,
    rotator_samples,
    rotator_valid
);

`include "ffe_params.vh"

    localparam ROTATOR_SAMPLES = 23 + TAPS_PER_TILE;

    input                              clk;
    input                              gated_clk;
    input                              reset;
    input  [719:0]                     window_samples;
    input  [4:0]                       window_valid;
    input                              enable;
    input  [6:0]                       offset;
    output [6*ROTATOR_SAMPLES-1:0]     rotator_samples;
    output                             rotator_valid;

    reg    [6*ROTATOR_SAMPLES-1:0]     rotator_samples;
    reg                                rotator_valid;

    // --------------------------------------------------------------------------
    // Shift network
    // --------------------------------------------------------------------------

    // Stage k moves the window down by 2^k samples when offset bit k is set,
    // largest step first, so the later stages only carry the samples still
    // reachable. A position whose source lies past the window end keeps its
    // own sample instead of zero. Only an offset above 97 - T can reach it.
    wire   [719:0]                     level [0:7];

    assign level[7] = window_samples;

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : stage
            localparam STEP = 6 * (1 << k);

            assign level[k] = offset[k] ? {level[k+1][719 -: STEP], level[k+1][719:STEP]} : level[k+1];
        end
    endgenerate

    // --------------------------------------------------------------------------
    // Rotator registers
    // --------------------------------------------------------------------------

    always @(posedge gated_clk) begin
        if (reset) begin
            rotator_samples <= {6*ROTATOR_SAMPLES{1'b0}};
        end else begin
            rotator_samples <= level[0][6*ROTATOR_SAMPLES-1:0];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            rotator_valid <= 1'b0;
        end else begin
            rotator_valid <= &window_valid & enable;
        end
    end

endmodule
