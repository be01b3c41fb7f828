// ============================================================================
// ffe_tile_history.v
// Rotator sign history and depth select
// ============================================================================

module ffe_tile_history (
    clk,
    reset,
    flush,
    rotator_signs,
    rotator_valid,
    depth,
    history_signs,
    history_valid
);

`include "ffe_params.vh"

    localparam ROTATOR_SAMPLES = 23 + TAPS_PER_TILE;
    localparam STAGES          = 20;

    input                              clk;
    input                              reset;
    input                              flush;
    input  [ROTATOR_SAMPLES-1:0]       rotator_signs;
    input                              rotator_valid;
    input  [4:0]                       depth;
    output [ROTATOR_SAMPLES-1:0]       history_signs;
    output                             history_valid;

    // --------------------------------------------------------------------------
    // Shift register
    // --------------------------------------------------------------------------

    // Stage k sits at index k - 1 of both vectors
    reg    [STAGES*ROTATOR_SAMPLES-1:0] stage_signs;
    reg    [STAGES-1:0]                 stage_valid;

    always @(posedge clk) begin
        if (reset) begin
            stage_signs <= {STAGES*ROTATOR_SAMPLES{1'b0}};
            stage_valid <= {STAGES{1'b0}};
        end else begin
            stage_signs <= {stage_signs[(STAGES-1)*ROTATOR_SAMPLES-1:0], rotator_signs};
            if (flush) begin
                stage_valid <= {STAGES{1'b0}};
            end else begin
                stage_valid <= {stage_valid[STAGES-2:0], rotator_valid};
            end
        end
    end

    // --------------------------------------------------------------------------
    // Depth select
    // --------------------------------------------------------------------------

    // Depths 0 and 21 to 31 select an invalid all-zero word, so no update
    // can follow from them.
    wire   [ROTATOR_SAMPLES:0]         stage_word [0:31];

    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : word
            if (k >= 1 && k <= STAGES) begin : stage
                assign stage_word[k] = {stage_valid[k-1], stage_signs[(k-1)*ROTATOR_SAMPLES +: ROTATOR_SAMPLES]};
            end else begin : unused
                assign stage_word[k] = {(ROTATOR_SAMPLES+1){1'b0}};
            end
        end
    endgenerate

    assign {history_valid, history_signs} = stage_word[depth];

endmodule
