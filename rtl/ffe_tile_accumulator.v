// ============================================================================
// ffe_tile_accumulator.v
// Tap accumulators, LMS step and coefficients
// ============================================================================

module ffe_tile_accumulator (
    clk,
    gated_clk,
    reset,
    count,
    update,
    mu,
    tap_write,
    tap_clear,
    tap_select,
    write_data,
    tap_values,
    coefficient_values
);

`include "ffe_params.vh"

    input                              clk;
    input                              gated_clk;
    input                              reset;
    input  [5*TAPS_PER_TILE-1:0]       count;
    input                              update;
    input  [2:0]                       mu;
    input                              tap_write;
    input                              tap_clear;
    input  [1:0]                       tap_select;
    input  [15:0]                      write_data;
    output [16*TAPS_PER_TILE-1:0]      tap_values;
    output [7*TAPS_PER_TILE-1:0]       coefficient_values;

    genvar t;
    generate
        for (t = 0; t < TAPS_PER_TILE; t = t + 1) begin : tap
            localparam [1:0] INDEX = t;

            // LMS step
            wire [4:0]  agreements = count[5*t +: 5];
            wire [13:0] direction  = {8'd0, agreements, 1'b0} - 14'd24;
            wire [13:0] step       = direction << mu;
            reg  [15:0] value;
            wire [16:0] difference = {value[15], value} - {{3{step[13]}}, step};
            wire        overflow   = difference[16] != difference[15];
            wire [15:0] saturated  = overflow ? {difference[16], {15{~difference[16]}}} : difference[15:0];

            // A write lands after a clear in the same cycle, so it wins on its
            // own tap. Both also win over the update, which the flush blocks.
            always @(posedge gated_clk) begin
                if (reset) begin
                    value <= 16'd0;
                end else if (tap_write && tap_select == INDEX) begin
                    value <= write_data;
                end else if (tap_clear) begin
                    value <= 16'd0;
                end else if (update) begin
                    value <= saturated;
                end
            end

            assign tap_values[16*t +: 16] = value;

            // Coefficient, rounded half up
            wire [6:0]  rounded  = value[15:9] + {6'd0, value[8]};
            wire        saturate = value[15:8] == 8'h7f;
            reg  [6:0]  coefficient;

            always @(posedge clk) begin
                if (reset) begin
                    coefficient <= 7'd0;
                end else if (saturate) begin
                    coefficient <= 7'd63;
                end else begin
                    coefficient <= rounded;
                end
            end

            assign coefficient_values[7*t +: 7] = coefficient;
        end
    endgenerate

endmodule
