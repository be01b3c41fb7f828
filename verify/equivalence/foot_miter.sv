// ============================================================================
// foot_miter.sv
// Column foot against its mutated copy
// ============================================================================

module foot_miter (
    input  wire         clk,
    input  wire         core_sync_rst_n,
    input  wire [143:0] row_data,
    input  wire         row_valid,
    input  wire         mute,
    input  wire [23:0]  err_sign,
    input  wire         err_valid,
    input  wire [3:0]   tile_enable,
    input  wire [3:0]   adapt_enable,
    input  wire [2:0]   mu,
    input  wire [3:0]   tap_write,
    input  wire [3:0]   tap_clear,
    input  wire [1:0]   tap_select,
    input  wire [15:0]  tap_value
);

    wire         reference_tile_rst_n;
    wire [143:0] reference_launch_data;
    wire         reference_launch_valid;
    wire [23:0]  reference_err_sign;
    wire         reference_err_valid;
    wire [3:0]   reference_enable;
    wire [3:0]   reference_adapt;
    wire [2:0]   reference_mu;
    wire [3:0]   reference_tap_write;
    wire [3:0]   reference_tap_clear;
    wire [1:0]   reference_tap_select;
    wire [15:0]  reference_tap_data;

    wire         candidate_tile_rst_n;
    wire [143:0] candidate_launch_data;
    wire         candidate_launch_valid;
    wire [23:0]  candidate_err_sign;
    wire         candidate_err_valid;
    wire [3:0]   candidate_enable;
    wire [3:0]   candidate_adapt;
    wire [2:0]   candidate_mu;
    wire [3:0]   candidate_tap_write;
    wire [3:0]   candidate_tap_clear;
    wire [1:0]   candidate_tap_select;
    wire [15:0]  candidate_tap_data;

    reference_design reference (
        .clk (clk), .core_sync_rst_n (core_sync_rst_n), .row_data (row_data),
        .row_valid (row_valid), .mute (mute), .err_sign (err_sign), .err_valid (err_valid),
        .tile_enable (tile_enable), .adapt_enable (adapt_enable), .mu (mu),
        .tap_write (tap_write), .tap_clear (tap_clear), .tap_select (tap_select),
        .tap_value (tap_value),
        .tile_rst_n (reference_tile_rst_n), .launch_data (reference_launch_data),
        .launch_valid (reference_launch_valid), .repeat_err_sign (reference_err_sign),
        .repeat_err_valid (reference_err_valid), .cfg_enable (reference_enable),
        .cfg_adapt (reference_adapt), .cfg_mu (reference_mu),
        .cfg_tap_write (reference_tap_write), .cfg_tap_clear (reference_tap_clear),
        .cfg_tap_select (reference_tap_select), .cfg_tap_data (reference_tap_data)
    );

    candidate_design candidate (
        .clk (clk), .core_sync_rst_n (core_sync_rst_n), .row_data (row_data),
        .row_valid (row_valid), .mute (mute), .err_sign (err_sign), .err_valid (err_valid),
        .tile_enable (tile_enable), .adapt_enable (adapt_enable), .mu (mu),
        .tap_write (tap_write), .tap_clear (tap_clear), .tap_select (tap_select),
        .tap_value (tap_value),
        .tile_rst_n (candidate_tile_rst_n), .launch_data (candidate_launch_data),
        .launch_valid (candidate_launch_valid), .repeat_err_sign (candidate_err_sign),
        .repeat_err_valid (candidate_err_valid), .cfg_enable (candidate_enable),
        .cfg_adapt (candidate_adapt), .cfg_mu (candidate_mu),
        .cfg_tap_write (candidate_tap_write), .cfg_tap_clear (candidate_tap_clear),
        .cfg_tap_select (candidate_tap_select), .cfg_tap_data (candidate_tap_data)
    );

    // ------------------------------------------------------------------------
    // Reset rule
    // ------------------------------------------------------------------------

    reg [3:0] low_run = 4'd0;
    reg       armed   = 1'b0;
    reg       sync_1  = 1'b1;
    reg       sync_2  = 1'b1;
    reg       sync_3  = 1'b1;
    reg       tile_1  = 1'b1;
    reg       tile_2  = 1'b1;

    always @(posedge clk) begin
        if (core_sync_rst_n) begin
            low_run <= 4'd0;
        end else if (low_run != 4'd15) begin
            low_run <= low_run + 4'd1;
        end
        if (!core_sync_rst_n && low_run == 4'd7) begin
            armed <= 1'b1;
        end
        sync_1 <= core_sync_rst_n;
        sync_2 <= sync_1;
        sync_3 <= sync_2;
        tile_1 <= reference_tile_rst_n;
        tile_2 <= tile_1;
    end

    // ------------------------------------------------------------------------
    // Foot inputs
    // ------------------------------------------------------------------------

    always @(*) begin
        if (armed && low_run != 4'd0 && low_run < 4'd8) begin
            assume (!core_sync_rst_n);
        end

`ifdef CURSOR_INPUTS
        // Foot 0 has no mute, and every other input but the control-side
        // enables and step size comes from a register that the core reset
        // clears in step with the foot's own reset register.
        assume (!mute);
        if (!sync_2 && !sync_3) begin
            assume (row_data == 144'd0 && !row_valid);
            assume (err_sign == 24'd0 && !err_valid);
            assume (tap_write == 4'd0 && tap_clear == 4'd0);
            assume (tap_select == 2'd0 && tap_value == 16'd0);
        end
`endif
    end

    // ------------------------------------------------------------------------
    // Outputs as the tiles take them
    // ------------------------------------------------------------------------

    // A tile ignores its pins while its own reset register is set (tile_1
    // low). In its first cycle out of reset (tile_1 high, tile_2 low) the
    // reference outputs hold their reset values, and the mutated foot may
    // differ only on the control-side enables and step size. Select and data
    // are used only with a write strobe, which loads them in the same edge.
    wire first_cycle = tile_1 && !tile_2;
    wire later_cycle = tile_1 && tile_2;

    always @(*) begin
        if (armed) begin
            assert (reference_tile_rst_n == candidate_tile_rst_n);
            if (first_cycle) begin
                assert (reference_launch_data == 144'd0 && !reference_launch_valid);
                assert (reference_err_sign == 24'd0 && !reference_err_valid);
                assert (reference_enable == 4'd0 && reference_adapt == 4'd0 && reference_mu == 3'd0);
                assert (reference_tap_write == 4'd0 && reference_tap_clear == 4'd0);
                assert (reference_tap_select == 2'd0 && reference_tap_data == 16'd0);
            end
            if (first_cycle || later_cycle) begin
                assert (reference_launch_data == candidate_launch_data);
                assert (reference_launch_valid == candidate_launch_valid);
                assert (reference_err_sign == candidate_err_sign);
                assert (reference_err_valid == candidate_err_valid);
                assert (reference_tap_write == candidate_tap_write);
                assert (reference_tap_clear == candidate_tap_clear);
                if (reference_tap_write != 4'd0) begin
                    assert (reference_tap_select == candidate_tap_select);
                    assert (reference_tap_data == candidate_tap_data);
                end
            end
            if (later_cycle) begin
                assert (reference_enable == candidate_enable);
                assert (reference_adapt == candidate_adapt);
                assert (reference_mu == candidate_mu);
            end
        end
    end

endmodule
