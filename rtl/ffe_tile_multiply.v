// ============================================================================
// ffe_tile_multiply.v
// Sample by coefficient products
// ============================================================================

module ffe_tile_multiply (
    gated_clk,
    reset,
    rotator_samples,
    coefficient_values,
    products
);

`include "ffe_params.vh"

    localparam ROTATOR_SAMPLES = 23 + TAPS_PER_TILE;

    input                              gated_clk;
    input                              reset;
    input  [6*ROTATOR_SAMPLES-1:0]     rotator_samples;
    input  [7*TAPS_PER_TILE-1:0]       coefficient_values;
    output [13*24*TAPS_PER_TILE-1:0]   products;

    // Tap 0 takes the newest of the T samples of symbol j
    genvar j;
    genvar t;
    generate
        for (j = 0; j < 24; j = j + 1) begin : symbol
            for (t = 0; t < TAPS_PER_TILE; t = t + 1) begin : tap
                wire [5:0]  sample = rotator_samples[6*(j+TAPS_PER_TILE-1-t) +: 6];
                wire [6:0]  weight = coefficient_values[7*t +: 7];
                wire [12:0] sample_wide = {{7{sample[5]}}, sample};
                wire [12:0] weight_wide = {{6{weight[6]}}, weight};
                reg  [12:0] product;

                always @(posedge gated_clk) begin
                    if (reset) begin
                        product <= 13'd0;
                    end else begin
                        product <= sample_wide * weight_wide;
                    end
                end

                assign products[13*(TAPS_PER_TILE*j+t) +: 13] = product;
            end
        end
    endgenerate

endmodule
