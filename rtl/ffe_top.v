// ============================================================================
// ffe_top.v
// Dillonet-FFE top level
// ============================================================================

module ffe_top (
    input  wire         clk,
    input  wire         ctrl_clk,
    // Each reset feeds a synchronous and an asynchronous synchronizer
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_n,
    input  wire         ctrl_rst_n,
    /* verilator lint_on SYNCASYNCNET */

    input  wire [143:0] smp_data,
    input  wire         smp_valid,
    output wire [191:0] dec_data,
    output wire         dec_valid,

    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [17:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [17:0]  scan_out
);

`include "ffe_params.vh"

    localparam TAP_BITS = 16 * TAPS_PER_TILE;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_sync_rst_n;
    wire core_gate_rst_n;
    wire ctrl_sync_rst_n;
    wire ctrl_gate_rst_n;

    ffe_reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .sync_rst_n (core_sync_rst_n),
        .gate_rst_n (core_gate_rst_n)
    );

    ffe_reset_sync u_ctrl_reset_sync (
        .clk        (ctrl_clk),
        .rst_n      (ctrl_rst_n),
        .sync_rst_n (ctrl_sync_rst_n),
        .gate_rst_n (ctrl_gate_rst_n)
    );

    // Two stages, matching the column foot and tile reset registers, so the
    // whole core enters and leaves reset together. Every unit holds its own
    // copy of the second stage so that it is placed beside the unit, and
    // core_rst_n here serves only the sample register and the FIFO pointers.
    // The copies sit inside the units' modules because Yosys merges equal
    // registers within one module, even under a keep attribute.
    reg core_reset_stage;
    reg core_rst_n;

    always @(posedge clk) begin
        core_reset_stage <= core_sync_rst_n;
        core_rst_n       <= core_reset_stage;
    end

    // ------------------------------------------------------------------------
    // Sample register and FIFO pointers
    // ------------------------------------------------------------------------

    reg [143:0] sample_data;
    reg         sample_valid;
    reg [5:0]   write_pointer;
    reg [6:0]   fill_count;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            sample_data  <= 144'd0;
            sample_valid <= 1'b0;
        end else begin
            sample_data  <= smp_data;
            sample_valid <= smp_valid;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            write_pointer <= 6'd0;
            fill_count    <= 7'd0;
        end else begin
            write_pointer <= write_pointer + 6'd1;
            if (!fill_count[6]) begin
                fill_count <= fill_count + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------------

    wire [15:0]          tile_enable;
    wire [15:0]          adapt_enable;
    wire [2:0]           mu;
    wire [13:0]          level;
    wire [3:0]           soft_shift;
    wire [3:0]           search_enable;
    wire [5:0]           search_threshold;
    wire [15:0]          search_dwell;

    wire                 request_valid;
    wire [6:0]           request_word;
    wire [15:0]          request_data;
    wire [6:0]           read_word;
    wire [31:0]          readback;

    wire [5:0]           depth_1;
    wire [5:0]           depth_2;
    wire [5:0]           depth_3;
    wire [3:1]           step_refused;
    wire                 pairing;
    wire [111:0]         offset;
    wire [3:1]           mute;
    wire [3:1]           step;
    wire [15:0]          tap_write;
    wire [15:0]          tap_clear;
    wire [1:0]           tap_select;
    wire [15:0]          tap_value;
    wire [16*TAP_BITS-1:0] tap_data;

    wire                 software_write;
    wire [15:0]          software_touch;
    wire                 search_move;
    wire [3:0]           search_tile;
    wire [6:0]           search_offset;
    wire [3:1]           search_step;
    wire                 search_restart;

    wire [23:0]          slicer_err_sign;
    wire                 slicer_err_valid;

    // ------------------------------------------------------------------------
    // Delay FIFOs
    // ------------------------------------------------------------------------

    wire [143:0] fifo_1_data;
    wire         fifo_1_valid;

    wire [143:0] fifo_2_data;
    wire         fifo_2_valid;

    wire [143:0] fifo_3_data;
    wire         fifo_3_valid;

    ffe_fifo u_fifo_1 (
        .clk           (clk),
        .reset_stage_n (core_reset_stage),
        .write_pointer (write_pointer),
        .fill_count    (fill_count),
        .depth         (depth_1),
        .write_data    (sample_data),
        .write_valid   (sample_valid),
        .read_data     (fifo_1_data),
        .read_valid    (fifo_1_valid)
    );

    ffe_fifo u_fifo_2 (
        .clk           (clk),
        .reset_stage_n (core_reset_stage),
        .write_pointer (write_pointer),
        .fill_count    (fill_count),
        .depth         (depth_2),
        .write_data    (fifo_1_data),
        .write_valid   (fifo_1_valid),
        .read_data     (fifo_2_data),
        .read_valid    (fifo_2_valid)
    );

    ffe_fifo u_fifo_3 (
        .clk           (clk),
        .reset_stage_n (core_reset_stage),
        .write_pointer (write_pointer),
        .fill_count    (fill_count),
        .depth         (depth_3),
        .write_data    (fifo_2_data),
        .write_valid   (fifo_2_valid),
        .read_data     (fifo_3_data),
        .read_valid    (fifo_3_valid)
    );

    // ------------------------------------------------------------------------
    // Cluster column feet
    // ------------------------------------------------------------------------

    wire         c0_rst_n;
    wire [143:0] c0_row_data;
    wire         c0_row_valid;
    wire [23:0]  c0_err_sign;
    wire         c0_err_valid;
    wire [3:0]   c0_enable;
    wire [3:0]   c0_adapt;
    wire [2:0]   c0_mu;
    wire [3:0]   c0_tap_write;
    wire [3:0]   c0_tap_clear;
    wire [1:0]   c0_tap_select;
    wire [15:0]  c0_tap_data;
    wire         c0_step = 1'b0;

    wire         c1_rst_n;
    wire [143:0] c1_row_data;
    wire         c1_row_valid;
    wire [23:0]  c1_err_sign;
    wire         c1_err_valid;
    wire [3:0]   c1_enable;
    wire [3:0]   c1_adapt;
    wire [2:0]   c1_mu;
    wire [3:0]   c1_tap_write;
    wire [3:0]   c1_tap_clear;
    wire [1:0]   c1_tap_select;
    wire [15:0]  c1_tap_data;
    wire         c1_step = step[1];

    wire         c2_rst_n;
    wire [143:0] c2_row_data;
    wire         c2_row_valid;
    wire [23:0]  c2_err_sign;
    wire         c2_err_valid;
    wire [3:0]   c2_enable;
    wire [3:0]   c2_adapt;
    wire [2:0]   c2_mu;
    wire [3:0]   c2_tap_write;
    wire [3:0]   c2_tap_clear;
    wire [1:0]   c2_tap_select;
    wire [15:0]  c2_tap_data;
    wire         c2_step = step[2];

    wire         c3_rst_n;
    wire [143:0] c3_row_data;
    wire         c3_row_valid;
    wire [23:0]  c3_err_sign;
    wire         c3_err_valid;
    wire [3:0]   c3_enable;
    wire [3:0]   c3_adapt;
    wire [2:0]   c3_mu;
    wire [3:0]   c3_tap_write;
    wire [3:0]   c3_tap_clear;
    wire [1:0]   c3_tap_select;
    wire [15:0]  c3_tap_data;
    wire         c3_step = step[3];

    ffe_cluster_foot u_foot_0 (
        .clk              (clk),
        .core_sync_rst_n  (core_sync_rst_n),
        .row_data         (sample_data),
        .row_valid        (sample_valid),
        .mute             (1'b0),
        .err_sign         (slicer_err_sign),
        .err_valid        (slicer_err_valid),
        .tile_enable      (tile_enable[15:12]),
        .adapt_enable     (adapt_enable[15:12]),
        .mu               (mu),
        .tap_write        (tap_write[15:12]),
        .tap_clear        (tap_clear[15:12]),
        .tap_select       (tap_select),
        .tap_value        (tap_value),
        .tile_rst_n       (c0_rst_n),
        .launch_data      (c0_row_data),
        .launch_valid     (c0_row_valid),
        .repeat_err_sign  (c0_err_sign),
        .repeat_err_valid (c0_err_valid),
        .cfg_enable       (c0_enable),
        .cfg_adapt        (c0_adapt),
        .cfg_mu           (c0_mu),
        .cfg_tap_write    (c0_tap_write),
        .cfg_tap_clear    (c0_tap_clear),
        .cfg_tap_select   (c0_tap_select),
        .cfg_tap_data     (c0_tap_data)
    );

    ffe_cluster_foot u_foot_1 (
        .clk              (clk),
        .core_sync_rst_n  (core_sync_rst_n),
        .row_data         (fifo_1_data),
        .row_valid        (fifo_1_valid),
        .mute             (mute[1]),
        .err_sign         (slicer_err_sign),
        .err_valid        (slicer_err_valid),
        .tile_enable      (tile_enable[11:8]),
        .adapt_enable     (adapt_enable[11:8]),
        .mu               (mu),
        .tap_write        (tap_write[11:8]),
        .tap_clear        (tap_clear[11:8]),
        .tap_select       (tap_select),
        .tap_value        (tap_value),
        .tile_rst_n       (c1_rst_n),
        .launch_data      (c1_row_data),
        .launch_valid     (c1_row_valid),
        .repeat_err_sign  (c1_err_sign),
        .repeat_err_valid (c1_err_valid),
        .cfg_enable       (c1_enable),
        .cfg_adapt        (c1_adapt),
        .cfg_mu           (c1_mu),
        .cfg_tap_write    (c1_tap_write),
        .cfg_tap_clear    (c1_tap_clear),
        .cfg_tap_select   (c1_tap_select),
        .cfg_tap_data     (c1_tap_data)
    );

    ffe_cluster_foot u_foot_2 (
        .clk              (clk),
        .core_sync_rst_n  (core_sync_rst_n),
        .row_data         (fifo_2_data),
        .row_valid        (fifo_2_valid),
        .mute             (mute[2]),
        .err_sign         (slicer_err_sign),
        .err_valid        (slicer_err_valid),
        .tile_enable      (tile_enable[7:4]),
        .adapt_enable     (adapt_enable[7:4]),
        .mu               (mu),
        .tap_write        (tap_write[7:4]),
        .tap_clear        (tap_clear[7:4]),
        .tap_select       (tap_select),
        .tap_value        (tap_value),
        .tile_rst_n       (c2_rst_n),
        .launch_data      (c2_row_data),
        .launch_valid     (c2_row_valid),
        .repeat_err_sign  (c2_err_sign),
        .repeat_err_valid (c2_err_valid),
        .cfg_enable       (c2_enable),
        .cfg_adapt        (c2_adapt),
        .cfg_mu           (c2_mu),
        .cfg_tap_write    (c2_tap_write),
        .cfg_tap_clear    (c2_tap_clear),
        .cfg_tap_select   (c2_tap_select),
        .cfg_tap_data     (c2_tap_data)
    );

    ffe_cluster_foot u_foot_3 (
        .clk              (clk),
        .core_sync_rst_n  (core_sync_rst_n),
        .row_data         (fifo_3_data),
        .row_valid        (fifo_3_valid),
        .mute             (mute[3]),
        .err_sign         (slicer_err_sign),
        .err_valid        (slicer_err_valid),
        .tile_enable      (tile_enable[3:0]),
        .adapt_enable     (adapt_enable[3:0]),
        .mu               (mu),
        .tap_write        (tap_write[3:0]),
        .tap_clear        (tap_clear[3:0]),
        .tap_select       (tap_select),
        .tap_value        (tap_value),
        .tile_rst_n       (c3_rst_n),
        .launch_data      (c3_row_data),
        .launch_valid     (c3_row_valid),
        .repeat_err_sign  (c3_err_sign),
        .repeat_err_valid (c3_err_valid),
        .cfg_enable       (c3_enable),
        .cfg_adapt        (c3_adapt),
        .cfg_mu           (c3_mu),
        .cfg_tap_write    (c3_tap_write),
        .cfg_tap_clear    (c3_tap_clear),
        .cfg_tap_select   (c3_tap_select),
        .cfg_tap_data     (c3_tap_data)
    );

    // ------------------------------------------------------------------------
    // Tiles, in running-sum order
    // ------------------------------------------------------------------------

    wire [431:0] sum_00;
    wire [431:0] sum_01;
    wire [431:0] sum_02;
    wire [431:0] sum_03;
    wire [431:0] sum_04;
    wire [431:0] sum_05;
    wire [431:0] sum_06;
    wire [431:0] sum_07;
    wire [431:0] sum_08;
    wire [431:0] sum_09;
    wire [431:0] sum_10;
    wire [431:0] sum_11;
    wire [431:0] sum_12;
    wire [431:0] sum_13;
    wire [431:0] sum_14;
    wire [431:0] sum_15;

    wire [3:0]   scan_00;
    wire [3:0]   scan_01;
    wire [3:0]   scan_02;
    wire [3:0]   scan_04;
    wire [3:0]   scan_05;
    wire [3:0]   scan_06;
    wire [3:0]   scan_08;
    wire [3:0]   scan_09;
    wire [3:0]   scan_10;
    wire [3:0]   scan_12;
    wire [3:0]   scan_13;
    wire [3:0]   scan_14;

    ffe_tile u_tile_00 (
        .clk               (clk),
        .rst_n             (c3_rst_n),
        .row_data          (c3_row_data),
        .row_valid         (c3_row_valid),
        .err_sign          (c3_err_sign),
        .err_valid         (c3_err_valid),
        .cfg_enable        (c3_enable[0]),
        .cfg_adapt         (c3_adapt[0]),
        .cfg_mu            (c3_mu),
        .cfg_offset        (offset[6:0]),
        .cfg_history_depth (5'd20),
        .cfg_tap_write     (c3_tap_write[0]),
        .cfg_tap_clear     (c3_tap_clear[0]),
        .cfg_tap_select    (c3_tap_select),
        .cfg_tap_data      (c3_tap_data),
        .cfg_step          (c3_step),
        .tap_data          (tap_data[TAP_BITS*0 +: TAP_BITS]),
        .sum_in_data       (432'd0),
        .sum_out_data      (sum_00),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_00)
    );

    ffe_tile u_tile_01 (
        .clk               (clk),
        .rst_n             (c3_rst_n),
        .row_data          (c3_row_data),
        .row_valid         (c3_row_valid),
        .err_sign          (c3_err_sign),
        .err_valid         (c3_err_valid),
        .cfg_enable        (c3_enable[1]),
        .cfg_adapt         (c3_adapt[1]),
        .cfg_mu            (c3_mu),
        .cfg_offset        (offset[13:7]),
        .cfg_history_depth (5'd19),
        .cfg_tap_write     (c3_tap_write[1]),
        .cfg_tap_clear     (c3_tap_clear[1]),
        .cfg_tap_select    (c3_tap_select),
        .cfg_tap_data      (c3_tap_data),
        .cfg_step          (c3_step),
        .tap_data          (tap_data[TAP_BITS*1 +: TAP_BITS]),
        .sum_in_data       (sum_00),
        .sum_out_data      (sum_01),
        .scan_en           (scan_en),
        .scan_in           (scan_00),
        .scan_out          (scan_01)
    );

    ffe_tile u_tile_02 (
        .clk               (clk),
        .rst_n             (c3_rst_n),
        .row_data          (c3_row_data),
        .row_valid         (c3_row_valid),
        .err_sign          (c3_err_sign),
        .err_valid         (c3_err_valid),
        .cfg_enable        (c3_enable[2]),
        .cfg_adapt         (c3_adapt[2]),
        .cfg_mu            (c3_mu),
        .cfg_offset        (offset[20:14]),
        .cfg_history_depth (5'd18),
        .cfg_tap_write     (c3_tap_write[2]),
        .cfg_tap_clear     (c3_tap_clear[2]),
        .cfg_tap_select    (c3_tap_select),
        .cfg_tap_data      (c3_tap_data),
        .cfg_step          (c3_step),
        .tap_data          (tap_data[TAP_BITS*2 +: TAP_BITS]),
        .sum_in_data       (sum_01),
        .sum_out_data      (sum_02),
        .scan_en           (scan_en),
        .scan_in           (scan_01),
        .scan_out          (scan_02)
    );

    ffe_tile u_tile_03 (
        .clk               (clk),
        .rst_n             (c3_rst_n),
        .row_data          (c3_row_data),
        .row_valid         (c3_row_valid),
        .err_sign          (c3_err_sign),
        .err_valid         (c3_err_valid),
        .cfg_enable        (c3_enable[3]),
        .cfg_adapt         (c3_adapt[3]),
        .cfg_mu            (c3_mu),
        .cfg_offset        (offset[27:21]),
        .cfg_history_depth (5'd17),
        .cfg_tap_write     (c3_tap_write[3]),
        .cfg_tap_clear     (c3_tap_clear[3]),
        .cfg_tap_select    (c3_tap_select),
        .cfg_tap_data      (c3_tap_data),
        .cfg_step          (c3_step),
        .tap_data          (tap_data[TAP_BITS*3 +: TAP_BITS]),
        .sum_in_data       (sum_02),
        .sum_out_data      (sum_03),
        .scan_en           (scan_en),
        .scan_in           (scan_02),
        .scan_out          (scan_out[15:12])
    );

    ffe_tile u_tile_04 (
        .clk               (clk),
        .rst_n             (c2_rst_n),
        .row_data          (c2_row_data),
        .row_valid         (c2_row_valid),
        .err_sign          (c2_err_sign),
        .err_valid         (c2_err_valid),
        .cfg_enable        (c2_enable[0]),
        .cfg_adapt         (c2_adapt[0]),
        .cfg_mu            (c2_mu),
        .cfg_offset        (offset[34:28]),
        .cfg_history_depth (5'd16),
        .cfg_tap_write     (c2_tap_write[0]),
        .cfg_tap_clear     (c2_tap_clear[0]),
        .cfg_tap_select    (c2_tap_select),
        .cfg_tap_data      (c2_tap_data),
        .cfg_step          (c2_step),
        .tap_data          (tap_data[TAP_BITS*4 +: TAP_BITS]),
        .sum_in_data       (sum_03),
        .sum_out_data      (sum_04),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_04)
    );

    ffe_tile u_tile_05 (
        .clk               (clk),
        .rst_n             (c2_rst_n),
        .row_data          (c2_row_data),
        .row_valid         (c2_row_valid),
        .err_sign          (c2_err_sign),
        .err_valid         (c2_err_valid),
        .cfg_enable        (c2_enable[1]),
        .cfg_adapt         (c2_adapt[1]),
        .cfg_mu            (c2_mu),
        .cfg_offset        (offset[41:35]),
        .cfg_history_depth (5'd15),
        .cfg_tap_write     (c2_tap_write[1]),
        .cfg_tap_clear     (c2_tap_clear[1]),
        .cfg_tap_select    (c2_tap_select),
        .cfg_tap_data      (c2_tap_data),
        .cfg_step          (c2_step),
        .tap_data          (tap_data[TAP_BITS*5 +: TAP_BITS]),
        .sum_in_data       (sum_04),
        .sum_out_data      (sum_05),
        .scan_en           (scan_en),
        .scan_in           (scan_04),
        .scan_out          (scan_05)
    );

    ffe_tile u_tile_06 (
        .clk               (clk),
        .rst_n             (c2_rst_n),
        .row_data          (c2_row_data),
        .row_valid         (c2_row_valid),
        .err_sign          (c2_err_sign),
        .err_valid         (c2_err_valid),
        .cfg_enable        (c2_enable[2]),
        .cfg_adapt         (c2_adapt[2]),
        .cfg_mu            (c2_mu),
        .cfg_offset        (offset[48:42]),
        .cfg_history_depth (5'd14),
        .cfg_tap_write     (c2_tap_write[2]),
        .cfg_tap_clear     (c2_tap_clear[2]),
        .cfg_tap_select    (c2_tap_select),
        .cfg_tap_data      (c2_tap_data),
        .cfg_step          (c2_step),
        .tap_data          (tap_data[TAP_BITS*6 +: TAP_BITS]),
        .sum_in_data       (sum_05),
        .sum_out_data      (sum_06),
        .scan_en           (scan_en),
        .scan_in           (scan_05),
        .scan_out          (scan_06)
    );

    ffe_tile u_tile_07 (
        .clk               (clk),
        .rst_n             (c2_rst_n),
        .row_data          (c2_row_data),
        .row_valid         (c2_row_valid),
        .err_sign          (c2_err_sign),
        .err_valid         (c2_err_valid),
        .cfg_enable        (c2_enable[3]),
        .cfg_adapt         (c2_adapt[3]),
        .cfg_mu            (c2_mu),
        .cfg_offset        (offset[55:49]),
        .cfg_history_depth (5'd13),
        .cfg_tap_write     (c2_tap_write[3]),
        .cfg_tap_clear     (c2_tap_clear[3]),
        .cfg_tap_select    (c2_tap_select),
        .cfg_tap_data      (c2_tap_data),
        .cfg_step          (c2_step),
        .tap_data          (tap_data[TAP_BITS*7 +: TAP_BITS]),
        .sum_in_data       (sum_06),
        .sum_out_data      (sum_07),
        .scan_en           (scan_en),
        .scan_in           (scan_06),
        .scan_out          (scan_out[11:8])
    );

    ffe_tile u_tile_08 (
        .clk               (clk),
        .rst_n             (c1_rst_n),
        .row_data          (c1_row_data),
        .row_valid         (c1_row_valid),
        .err_sign          (c1_err_sign),
        .err_valid         (c1_err_valid),
        .cfg_enable        (c1_enable[0]),
        .cfg_adapt         (c1_adapt[0]),
        .cfg_mu            (c1_mu),
        .cfg_offset        (offset[62:56]),
        .cfg_history_depth (5'd12),
        .cfg_tap_write     (c1_tap_write[0]),
        .cfg_tap_clear     (c1_tap_clear[0]),
        .cfg_tap_select    (c1_tap_select),
        .cfg_tap_data      (c1_tap_data),
        .cfg_step          (c1_step),
        .tap_data          (tap_data[TAP_BITS*8 +: TAP_BITS]),
        .sum_in_data       (sum_07),
        .sum_out_data      (sum_08),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_08)
    );

    ffe_tile u_tile_09 (
        .clk               (clk),
        .rst_n             (c1_rst_n),
        .row_data          (c1_row_data),
        .row_valid         (c1_row_valid),
        .err_sign          (c1_err_sign),
        .err_valid         (c1_err_valid),
        .cfg_enable        (c1_enable[1]),
        .cfg_adapt         (c1_adapt[1]),
        .cfg_mu            (c1_mu),
        .cfg_offset        (offset[69:63]),
        .cfg_history_depth (5'd11),
        .cfg_tap_write     (c1_tap_write[1]),
        .cfg_tap_clear     (c1_tap_clear[1]),
        .cfg_tap_select    (c1_tap_select),
        .cfg_tap_data      (c1_tap_data),
        .cfg_step          (c1_step),
        .tap_data          (tap_data[TAP_BITS*9 +: TAP_BITS]),
        .sum_in_data       (sum_08),
        .sum_out_data      (sum_09),
        .scan_en           (scan_en),
        .scan_in           (scan_08),
        .scan_out          (scan_09)
    );

    ffe_tile u_tile_10 (
        .clk               (clk),
        .rst_n             (c1_rst_n),
        .row_data          (c1_row_data),
        .row_valid         (c1_row_valid),
        .err_sign          (c1_err_sign),
        .err_valid         (c1_err_valid),
        .cfg_enable        (c1_enable[2]),
        .cfg_adapt         (c1_adapt[2]),
        .cfg_mu            (c1_mu),
        .cfg_offset        (offset[76:70]),
        .cfg_history_depth (5'd10),
        .cfg_tap_write     (c1_tap_write[2]),
        .cfg_tap_clear     (c1_tap_clear[2]),
        .cfg_tap_select    (c1_tap_select),
        .cfg_tap_data      (c1_tap_data),
        .cfg_step          (c1_step),
        .tap_data          (tap_data[TAP_BITS*10 +: TAP_BITS]),
        .sum_in_data       (sum_09),
        .sum_out_data      (sum_10),
        .scan_en           (scan_en),
        .scan_in           (scan_09),
        .scan_out          (scan_10)
    );

    ffe_tile u_tile_11 (
        .clk               (clk),
        .rst_n             (c1_rst_n),
        .row_data          (c1_row_data),
        .row_valid         (c1_row_valid),
        .err_sign          (c1_err_sign),
        .err_valid         (c1_err_valid),
        .cfg_enable        (c1_enable[3]),
        .cfg_adapt         (c1_adapt[3]),
        .cfg_mu            (c1_mu),
        .cfg_offset        (offset[83:77]),
        .cfg_history_depth (5'd9),
        .cfg_tap_write     (c1_tap_write[3]),
        .cfg_tap_clear     (c1_tap_clear[3]),
        .cfg_tap_select    (c1_tap_select),
        .cfg_tap_data      (c1_tap_data),
        .cfg_step          (c1_step),
        .tap_data          (tap_data[TAP_BITS*11 +: TAP_BITS]),
        .sum_in_data       (sum_10),
        .sum_out_data      (sum_11),
        .scan_en           (scan_en),
        .scan_in           (scan_10),
        .scan_out          (scan_out[7:4])
    );

    ffe_tile u_tile_12 (
        .clk               (clk),
        .rst_n             (c0_rst_n),
        .row_data          (c0_row_data),
        .row_valid         (c0_row_valid),
        .err_sign          (c0_err_sign),
        .err_valid         (c0_err_valid),
        .cfg_enable        (c0_enable[0]),
        .cfg_adapt         (c0_adapt[0]),
        .cfg_mu            (c0_mu),
        .cfg_offset        (offset[90:84]),
        .cfg_history_depth (5'd8),
        .cfg_tap_write     (c0_tap_write[0]),
        .cfg_tap_clear     (c0_tap_clear[0]),
        .cfg_tap_select    (c0_tap_select),
        .cfg_tap_data      (c0_tap_data),
        .cfg_step          (c0_step),
        .tap_data          (tap_data[TAP_BITS*12 +: TAP_BITS]),
        .sum_in_data       (sum_11),
        .sum_out_data      (sum_12),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_12)
    );

    ffe_tile u_tile_13 (
        .clk               (clk),
        .rst_n             (c0_rst_n),
        .row_data          (c0_row_data),
        .row_valid         (c0_row_valid),
        .err_sign          (c0_err_sign),
        .err_valid         (c0_err_valid),
        .cfg_enable        (c0_enable[1]),
        .cfg_adapt         (c0_adapt[1]),
        .cfg_mu            (c0_mu),
        .cfg_offset        (offset[97:91]),
        .cfg_history_depth (5'd7),
        .cfg_tap_write     (c0_tap_write[1]),
        .cfg_tap_clear     (c0_tap_clear[1]),
        .cfg_tap_select    (c0_tap_select),
        .cfg_tap_data      (c0_tap_data),
        .cfg_step          (c0_step),
        .tap_data          (tap_data[TAP_BITS*13 +: TAP_BITS]),
        .sum_in_data       (sum_12),
        .sum_out_data      (sum_13),
        .scan_en           (scan_en),
        .scan_in           (scan_12),
        .scan_out          (scan_13)
    );

    ffe_tile u_tile_14 (
        .clk               (clk),
        .rst_n             (c0_rst_n),
        .row_data          (c0_row_data),
        .row_valid         (c0_row_valid),
        .err_sign          (c0_err_sign),
        .err_valid         (c0_err_valid),
        .cfg_enable        (c0_enable[2]),
        .cfg_adapt         (c0_adapt[2]),
        .cfg_mu            (c0_mu),
        .cfg_offset        (offset[104:98]),
        .cfg_history_depth (5'd6),
        .cfg_tap_write     (c0_tap_write[2]),
        .cfg_tap_clear     (c0_tap_clear[2]),
        .cfg_tap_select    (c0_tap_select),
        .cfg_tap_data      (c0_tap_data),
        .cfg_step          (c0_step),
        .tap_data          (tap_data[TAP_BITS*14 +: TAP_BITS]),
        .sum_in_data       (sum_13),
        .sum_out_data      (sum_14),
        .scan_en           (scan_en),
        .scan_in           (scan_13),
        .scan_out          (scan_14)
    );

    ffe_tile u_tile_15 (
        .clk               (clk),
        .rst_n             (c0_rst_n),
        .row_data          (c0_row_data),
        .row_valid         (c0_row_valid),
        .err_sign          (c0_err_sign),
        .err_valid         (c0_err_valid),
        .cfg_enable        (c0_enable[3]),
        .cfg_adapt         (c0_adapt[3]),
        .cfg_mu            (c0_mu),
        .cfg_offset        (offset[111:105]),
        .cfg_history_depth (5'd5),
        .cfg_tap_write     (c0_tap_write[3]),
        .cfg_tap_clear     (c0_tap_clear[3]),
        .cfg_tap_select    (c0_tap_select),
        .cfg_tap_data      (c0_tap_data),
        .cfg_step          (c0_step),
        .tap_data          (tap_data[TAP_BITS*15 +: TAP_BITS]),
        .sum_in_data       (sum_14),
        .sum_out_data      (sum_15),
        .scan_en           (scan_en),
        .scan_in           (scan_14),
        .scan_out          (scan_out[3:0])
    );

    // Own chains of the two domains are stitched after placement
    assign scan_out[17:16] = 2'b00;

    // ------------------------------------------------------------------------
    // Slicer
    // ------------------------------------------------------------------------

    ffe_slicer u_slicer (
        .clk           (clk),
        .reset_stage_n (core_reset_stage),
        .gate_rst_n    (core_gate_rst_n),
        .sample_valid  (sample_valid),
        .sum_data      (sum_15),
        .level         (level),
        .soft_shift    (soft_shift),
        .err_sign      (slicer_err_sign),
        .err_valid     (slicer_err_valid),
        .dec_data      (dec_data),
        .dec_valid     (dec_valid)
    );

    // ------------------------------------------------------------------------
    // Search controller and core-side registers
    // ------------------------------------------------------------------------

    ffe_search u_search (
        .clk              (clk),
        .reset_stage_n    (core_reset_stage),
        .tap_data         (tap_data),
        .search_enable    (search_enable),
        .search_threshold (search_threshold),
        .search_dwell     (search_dwell),
        .software_write   (software_write),
        .software_touch   (software_touch),
        .step_refused     (step_refused),
        .pairing          (pairing),
        .mute             (mute),
        .move             (search_move),
        .move_tile        (search_tile),
        .move_offset      (search_offset),
        .step             (search_step),
        .restart          (search_restart)
    );

    ffe_core_regs u_core_regs (
        .clk            (clk),
        .reset_stage_n  (core_reset_stage),
        .request_valid  (request_valid),
        .request_word   (request_word),
        .request_data   (request_data),
        .read_word      (read_word),
        .readback       (readback),
        .tap_data       (tap_data),
        .search_move    (search_move),
        .search_tile    (search_tile),
        .search_offset  (search_offset),
        .search_step    (search_step),
        .search_restart (search_restart),
        .software_write (software_write),
        .software_touch (software_touch),
        .depth_1        (depth_1),
        .depth_2        (depth_2),
        .depth_3        (depth_3),
        .step_refused   (step_refused),
        .pairing        (pairing),
        .offset         (offset),
        .mute           (mute),
        .step           (step),
        .tap_write      (tap_write),
        .tap_clear      (tap_clear),
        .tap_select     (tap_select),
        .tap_value      (tap_value)
    );

    // ------------------------------------------------------------------------
    // AXI4-Lite register file
    // ------------------------------------------------------------------------

    ffe_axi_regs u_axi_regs (
        .clk                (ctrl_clk),
        .rst_n              (ctrl_sync_rst_n),
        .gate_rst_n         (ctrl_gate_rst_n),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .core_clk           (clk),
        .core_reset_stage_n (core_reset_stage),
        .readback           (readback),
        .read_word          (read_word),
        .request_valid      (request_valid),
        .request_word       (request_word),
        .request_data       (request_data),
        .tile_enable        (tile_enable),
        .adapt_enable       (adapt_enable),
        .mu                 (mu),
        .level              (level),
        .soft_shift         (soft_shift),
        .search_enable      (search_enable),
        .search_threshold   (search_threshold),
        .search_dwell       (search_dwell)
    );

endmodule
