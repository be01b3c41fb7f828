// ============================================================================
// ffe_tile_adder.v
// Running sum of the tap products
// ============================================================================

module ffe_tile_adder (
    clk,
    reset,
    enable,
    products,
    sum_in_data,
    sum_out_data
);

`include "ffe_params.vh"

    input                              clk;
    input                              reset;
    input                              enable;
    input  [13*24*TAPS_PER_TILE-1:0]   products;
    input  [431:0]                     sum_in_data;
    output [431:0]                     sum_out_data;

    genvar j;
    generate
        for (j = 0; j < 24; j = j + 1) begin : slice
            wire [17:0] sum_in = sum_in_data[18*j +: 18];
            reg  [17:0] product_sum;
            reg  [17:0] running_sum;
            integer     t;

            // The products are summed first and sum_in_data joins last,
            // because it arrives from the neighbouring tile late in the cycle.
            always @(*) begin
                product_sum = 18'd0;
                for (t = 0; t < TAPS_PER_TILE; t = t + 1) begin
                    product_sum = product_sum + {{5{products[13*(TAPS_PER_TILE*j+t)+12]}}, products[13*(TAPS_PER_TILE*j+t) +: 13]};
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    running_sum <= 18'd0;
                end else begin
                    running_sum <= sum_in + (product_sum & {18{enable}});
                end
            end

            assign sum_out_data[18*j +: 18] = running_sum;
        end
    endgenerate

endmodule
