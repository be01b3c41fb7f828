// ============================================================================
// ffe_tile.v
// Adaptive FFE tile, one tap group
// ============================================================================

module ffe_tile (
    clk,
    rst_n,
    row_data,
    row_valid,
    err_sign,
    err_valid,
    cfg_enable,
    cfg_adapt,
    cfg_mu,
    cfg_offset,
    cfg_history_depth,
    cfg_tap_write,
    cfg_tap_clear,
    cfg_tap_select,
    cfg_tap_data,
    cfg_step,
    tap_data,
    sum_in_data,
    sum_out_data,
    scan_en,
    scan_in,
    scan_out
);

`include "ffe_params.vh"

    localparam ROTATOR_SAMPLES = 23 + TAPS_PER_TILE;

    input                              clk;
    input                              rst_n;
    input  [143:0]                     row_data;
    input                              row_valid;
    input  [23:0]                      err_sign;
    input                              err_valid;
    input                              cfg_enable;
    input                              cfg_adapt;
    input  [2:0]                       cfg_mu;
    input  [6:0]                       cfg_offset;
    input  [4:0]                       cfg_history_depth;
    input                              cfg_tap_write;
    input                              cfg_tap_clear;
    input  [1:0]                       cfg_tap_select;
    input  [15:0]                      cfg_tap_data;
    input                              cfg_step;
    output [16*TAPS_PER_TILE-1:0]      tap_data;
    input  [431:0]                     sum_in_data;
    output [431:0]                     sum_out_data;
    input                              scan_en;
    input  [3:0]                       scan_in;
    output [3:0]                       scan_out;

    // Chains are stitched after placement
    assign scan_out = 4'd0;

    // --------------------------------------------------------------------------
    // Pin registers
    // --------------------------------------------------------------------------

    reg                                reset;
    reg    [23:0]                      error_sign;
    reg                                error_valid;
    reg                                enable;
    reg                                adapt;
    reg    [2:0]                       mu;
    reg    [6:0]                       offset;
    reg    [4:0]                       history_depth;
    reg                                tap_write;
    reg                                tap_clear;
    reg    [1:0]                       tap_select;
    reg    [15:0]                      write_data;
    reg                                step;

    always @(posedge clk) begin
        reset <= ~rst_n;
    end

    always @(posedge clk) begin
        if (reset) begin
            error_sign    <= 24'd0;
            error_valid   <= 1'b0;
            enable        <= 1'b0;
            adapt         <= 1'b0;
            mu            <= 3'd0;
            offset        <= 7'd0;
            history_depth <= 5'd0;
            tap_write     <= 1'b0;
            tap_clear     <= 1'b0;
            tap_select    <= 2'd0;
            write_data    <= 16'd0;
            step          <= 1'b0;
        end else begin
            error_sign    <= err_sign;
            error_valid   <= err_valid;
            enable        <= cfg_enable;
            adapt         <= cfg_adapt;
            mu            <= cfg_mu;
            offset        <= cfg_offset;
            history_depth <= cfg_history_depth;
            tap_write     <= cfg_tap_write;
            tap_clear     <= cfg_tap_clear;
            tap_select    <= cfg_tap_select;
            write_data    <= cfg_tap_data;
            step          <= cfg_step;
        end
    end

    // --------------------------------------------------------------------------
    // Enable delays and flush
    // --------------------------------------------------------------------------

    reg                                enable_d1;
    reg                                enable_d2;
    reg                                adapt_d1;
    reg    [6:0]                       offset_d1;

    always @(posedge clk) begin
        if (reset) begin
            enable_d1 <= 1'b0;
            enable_d2 <= 1'b0;
            adapt_d1  <= 1'b0;
            offset_d1 <= 7'd0;
        end else begin
            enable_d1 <= enable;
            enable_d2 <= enable_d1;
            adapt_d1  <= adapt;
            offset_d1 <= offset;
        end
    end

    wire flush = tap_write | tap_clear | step | (offset != offset_d1) | (enable & ~enable_d1) | (adapt & ~adapt_d1);

    // --------------------------------------------------------------------------
    // Clock gates
    // --------------------------------------------------------------------------

    wire rotator_clk;
    wire product_clk;
    wire count_clk;
    wire accumulator_clk;

    ffe_clock_gate rotator_gate (
        .clk       (clk),
        .enable    (enable | reset),
        .scan_en   (scan_en),
        .gated_clk (rotator_clk)
    );

    ffe_clock_gate product_gate (
        .clk       (clk),
        .enable    (enable_d1 | reset),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    ffe_clock_gate count_gate (
        .clk       (clk),
        .enable    (adapt | reset),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    ffe_clock_gate accumulator_gate (
        .clk       (clk),
        .enable    (adapt | tap_write | tap_clear | reset),
        .scan_en   (scan_en),
        .gated_clk (accumulator_clk)
    );

    // --------------------------------------------------------------------------
    // Datapath
    // --------------------------------------------------------------------------

    wire   [719:0]                     window_samples;
    wire   [4:0]                       window_valid;
    wire   [6*ROTATOR_SAMPLES-1:0]     rotator_samples;
    wire                               rotator_valid;
    wire   [7*TAPS_PER_TILE-1:0]       coefficient_values;
    wire   [13*24*TAPS_PER_TILE-1:0]   products;

    ffe_tile_window window (
        .clk            (clk),
        .reset          (reset),
        .row_data       (row_data),
        .row_valid      (row_valid),
        .window_samples (window_samples),
        .window_valid   (window_valid)
    );

    ffe_tile_rotator rotator (
        .clk             (clk),
        .gated_clk       (rotator_clk),
        .reset           (reset),
        .window_samples  (window_samples),
        .window_valid    (window_valid),
        .enable          (enable),
        .offset          (offset),
        .rotator_samples (rotator_samples),
        .rotator_valid   (rotator_valid)
    );

    ffe_tile_multiply multiply (
        .gated_clk          (product_clk),
        .reset              (reset),
        .rotator_samples    (rotator_samples),
        .coefficient_values (coefficient_values),
        .products           (products)
    );

    ffe_tile_adder adder (
        .clk          (clk),
        .reset        (reset),
        .enable       (enable_d2),
        .products     (products),
        .sum_in_data  (sum_in_data),
        .sum_out_data (sum_out_data)
    );

    // --------------------------------------------------------------------------
    // Sign-sign LMS
    // --------------------------------------------------------------------------

    wire   [ROTATOR_SAMPLES-1:0]       rotator_signs;
    wire   [ROTATOR_SAMPLES-1:0]       history_signs;
    wire                               history_valid;
    wire   [5*TAPS_PER_TILE-1:0]       count;
    wire                               count_valid;

    genvar i;
    generate
        for (i = 0; i < ROTATOR_SAMPLES; i = i + 1) begin : sign
            assign rotator_signs[i] = rotator_samples[6*i+5];
        end
    endgenerate

    ffe_tile_history history (
        .clk             (clk),
        .reset           (reset),
        .flush           (flush),
        .rotator_signs   (rotator_signs),
        .rotator_valid   (rotator_valid),
        .depth           (history_depth),
        .history_signs   (history_signs),
        .history_valid   (history_valid)
    );

    ffe_tile_agreement agreement (
        .clk           (clk),
        .gated_clk     (count_clk),
        .reset         (reset),
        .flush         (flush),
        .error_sign    (error_sign),
        .error_valid   (error_valid),
        .history_signs (history_signs),
        .history_valid (history_valid),
        .count         (count),
        .count_valid   (count_valid)
    );

    wire update = count_valid & enable & adapt & ~flush;

    ffe_tile_accumulator accumulator (
        .clk                (clk),
        .gated_clk          (accumulator_clk),
        .reset              (reset),
        .count              (count),
        .update             (update),
        .mu                 (mu),
        .tap_write          (tap_write),
        .tap_clear          (tap_clear),
        .tap_select         (tap_select),
        .write_data         (write_data),
        .tap_values         (tap_data),
        .coefficient_values (coefficient_values)
    );

endmodule
