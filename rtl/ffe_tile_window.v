// ============================================================================
// ffe_tile_window.v
// Five-row sample window
// ============================================================================

module ffe_tile_window (
    clk,
    reset,
    row_data,
    row_valid,
    window_samples,
    window_valid
);

    input            clk;
    input            reset;
    input  [143:0]   row_data;
    input            row_valid;
    output [719:0]   window_samples;
    output [4:0]     window_valid;

    reg    [4:0]     window_valid;

    // Row valid bits
    always @(posedge clk) begin
        if (reset) begin
            window_valid <= 5'd0;
        end else begin
            window_valid <= {window_valid[3:0], row_valid};
        end
    end

    // --------------------------------------------------------------------------
    // Sample slices
    // --------------------------------------------------------------------------

    // Slice j holds sample j of rows w0 (the pin register) to w4. The window
    // is numbered from the oldest row, so w4 lands in the lowest 24 samples.
    genvar j;
    generate
        for (j = 0; j < 24; j = j + 1) begin : slice
            reg [5:0] row0;
            reg [5:0] row1;
            reg [5:0] row2;
            reg [5:0] row3;
            reg [5:0] row4;

            always @(posedge clk) begin
                if (reset) begin
                    row0 <= 6'd0;
                    row1 <= 6'd0;
                    row2 <= 6'd0;
                    row3 <= 6'd0;
                    row4 <= 6'd0;
                end else begin
                    row0 <= row_data[6*j +: 6];
                    row1 <= row0;
                    row2 <= row1;
                    row3 <= row2;
                    row4 <= row3;
                end
            end

            assign window_samples[6*j        +: 6] = row4;
            assign window_samples[6*(24+j)   +: 6] = row3;
            assign window_samples[6*(48+j)   +: 6] = row2;
            assign window_samples[6*(72+j)   +: 6] = row1;
            assign window_samples[6*(96+j)   +: 6] = row0;
        end
    endgenerate

endmodule
