// ============================================================================
// ffe_tile_agreement.v
// Sign agreement counts for the LMS update
// ============================================================================

module ffe_tile_agreement (
    clk,
    gated_clk,
    reset,
    flush,
    error_sign,
    error_valid,
    history_signs,
    history_valid,
    count,
    count_valid
);

`include "ffe_params.vh"

    localparam ROTATOR_SAMPLES = 23 + TAPS_PER_TILE;

    input                              clk;
    input                              gated_clk;
    input                              reset;
    input                              flush;
    input  [23:0]                      error_sign;
    input                              error_valid;
    input  [ROTATOR_SAMPLES-1:0]       history_signs;
    input                              history_valid;
    output [5*TAPS_PER_TILE-1:0]       count;
    output                             count_valid;

    reg                                partial_valid;
    reg                                count_valid;

    function [2:0] ones;
        input [5:0] bits;
        integer b;
        begin
            ones = 3'd0;
            for (b = 0; b < 6; b = b + 1) begin
                ones = ones + {2'd0, bits[b]};
            end
        end
    endfunction

    // --------------------------------------------------------------------------
    // Valid bits
    // --------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            partial_valid <= 1'b0;
            count_valid   <= 1'b0;
        end else if (flush) begin
            partial_valid <= 1'b0;
            count_valid   <= 1'b0;
        end else begin
            partial_valid <= error_valid & history_valid;
            count_valid   <= partial_valid;
        end
    end

    // --------------------------------------------------------------------------
    // Counts per tap
    // --------------------------------------------------------------------------

    genvar t;
    genvar j;
    generate
        for (t = 0; t < TAPS_PER_TILE; t = t + 1) begin : tap
            wire [23:0] agree;
            reg  [11:0] partial;
            reg  [4:0]  total;

            for (j = 0; j < 24; j = j + 1) begin : symbol
                assign agree[j] = ~(error_sign[j] ^ history_signs[j+TAPS_PER_TILE-1-t]);
            end

            // Four groups of six symbols
            always @(posedge gated_clk) begin
                if (reset) begin
                    partial <= 12'd0;
                    total   <= 5'd0;
                end else begin
                    partial <= {ones(agree[23:18]), ones(agree[17:12]), ones(agree[11:6]), ones(agree[5:0])};
                    total   <= {2'd0, partial[2:0]} + {2'd0, partial[5:3]} + {2'd0, partial[8:6]} + {2'd0, partial[11:9]};
                end
            end

            assign count[5*t +: 5] = total;
        end
    endgenerate

endmodule
