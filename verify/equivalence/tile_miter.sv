// ============================================================================
// tile_miter.sv
// Tile against its mutated copy from reset
// ============================================================================

module tile_miter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [143:0] row_data,
    input  wire         row_valid,
    input  wire [23:0]  err_sign,
    input  wire         err_valid,
    input  wire         cfg_enable,
    input  wire         cfg_adapt,
    input  wire [2:0]   cfg_mu,
    input  wire [6:0]   cfg_offset,
    input  wire [4:0]   cfg_history_depth,
    input  wire         cfg_tap_write,
    input  wire         cfg_tap_clear,
    input  wire [1:0]   cfg_tap_select,
    input  wire [15:0]  cfg_tap_data,
    input  wire         cfg_step,
    input  wire [431:0] sum_in_data
);

    wire [15:0]  reference_tap;
    wire [431:0] reference_sum;
    wire [3:0]   reference_scan;
    wire [15:0]  candidate_tap;
    wire [431:0] candidate_sum;
    wire [3:0]   candidate_scan;

    reference_design reference (
        .clk (clk), .rst_n (rst_n), .row_data (row_data), .row_valid (row_valid),
        .err_sign (err_sign), .err_valid (err_valid), .cfg_enable (cfg_enable),
        .cfg_adapt (cfg_adapt), .cfg_mu (cfg_mu), .cfg_offset (cfg_offset),
        .cfg_history_depth (cfg_history_depth), .cfg_tap_write (cfg_tap_write),
        .cfg_tap_clear (cfg_tap_clear), .cfg_tap_select (cfg_tap_select),
        .cfg_tap_data (cfg_tap_data), .cfg_step (cfg_step), .tap_data (reference_tap),
        .sum_in_data (sum_in_data), .sum_out_data (reference_sum),
        .scan_en (1'b0), .scan_in (4'd0), .scan_out (reference_scan)
    );

    candidate_design candidate (
        .clk (clk), .rst_n (rst_n), .row_data (row_data), .row_valid (row_valid),
        .err_sign (err_sign), .err_valid (err_valid), .cfg_enable (cfg_enable),
        .cfg_adapt (cfg_adapt), .cfg_mu (cfg_mu), .cfg_offset (cfg_offset),
        .cfg_history_depth (cfg_history_depth), .cfg_tap_write (cfg_tap_write),
        .cfg_tap_clear (cfg_tap_clear), .cfg_tap_select (cfg_tap_select),
        .cfg_tap_data (cfg_tap_data), .cfg_step (cfg_step), .tap_data (candidate_tap),
        .sum_in_data (sum_in_data), .sum_out_data (candidate_sum),
        .scan_en (1'b0), .scan_in (4'd0), .scan_out (candidate_scan)
    );

    // ------------------------------------------------------------------------
    // Reset rule
    // ------------------------------------------------------------------------

    // Comparison starts once rst_n has been low for eight samples, and every
    // later pulse lasts eight cycles too. Pulses before that are left free,
    // because the synchronizers upstream can glitch at power-up.
    reg [3:0] low_run = 4'd0;
    reg       armed   = 1'b0;
    reg       rst_n_1 = 1'b1;
    reg       rst_n_2 = 1'b1;

    always @(posedge clk) begin
        if (rst_n) begin
            low_run <= 4'd0;
        end else if (low_run != 4'd15) begin
            low_run <= low_run + 4'd1;
        end
        if (!rst_n && low_run == 4'd7) begin
            armed <= 1'b1;
        end
        rst_n_1 <= rst_n;
        rst_n_2 <= rst_n_1;
    end

    always @(*) begin
        if (armed && low_run != 4'd0 && low_run < 4'd8) begin
            assume (!rst_n);
        end

`ifdef COLUMN_FOOT
        // The column foot resets its strobes with the tile, so no tap write
        // reaches the pins in the tile's first cycle out of reset.
        if (!rst_n_2) begin
            assume (!cfg_tap_write);
        end
`endif

        if (armed) begin
            assert (reference_tap == candidate_tap);
            assert (reference_sum == candidate_sum);
            assert (reference_scan == candidate_scan);
        end
    end

endmodule
