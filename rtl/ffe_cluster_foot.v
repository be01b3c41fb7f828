// ============================================================================
// ffe_cluster_foot.v
// Registers at the foot of one cluster column
// ============================================================================

module ffe_cluster_foot (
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
    input  wire [15:0]  tap_value,

    output reg          tile_rst_n,
    output reg  [143:0] launch_data,
    output reg          launch_valid,
    output reg  [23:0]  repeat_err_sign,
    output reg          repeat_err_valid,
    output reg  [3:0]   cfg_enable,
    output reg  [3:0]   cfg_adapt,
    output reg  [2:0]   cfg_mu,
    output reg  [3:0]   cfg_tap_write,
    output reg  [3:0]   cfg_tap_clear,
    output reg  [1:0]   cfg_tap_select,
    output reg  [15:0]  cfg_tap_data
);

    wire launch_keep = row_valid & ~mute;

    // Tile reset stage
    always @(posedge clk) begin
        tile_rst_n <= core_sync_rst_n;
    end

    // The foot's own reset register is loaded from the tile reset stage, which
    // holds the same value as the top's shared stage, so the foot needs no
    // second reset wire from the top.
    reg rst_n;

    always @(posedge clk) begin
        rst_n <= tile_rst_n;
    end

    // ------------------------------------------------------------------------
    // Row launch and error repeater
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            launch_data      <= 144'd0;
            launch_valid     <= 1'b0;
            repeat_err_sign  <= 24'd0;
            repeat_err_valid <= 1'b0;
        end else begin
            launch_data      <= row_data & {144{launch_keep}};
            launch_valid     <= launch_keep;
            repeat_err_sign  <= err_sign;
            repeat_err_valid <= err_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration and strobes
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_enable    <= 4'd0;
            cfg_adapt     <= 4'd0;
            cfg_mu        <= 3'd0;
            cfg_tap_write <= 4'd0;
            cfg_tap_clear <= 4'd0;
        end else begin
            cfg_enable    <= tile_enable;
            cfg_adapt     <= adapt_enable;
            cfg_mu        <= mu;
            cfg_tap_write <= tap_write;
            cfg_tap_clear <= tap_clear;
        end
    end

    // Write data
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_tap_select <= 2'd0;
            cfg_tap_data   <= 16'd0;
        end else if (|tap_write) begin
            cfg_tap_select <= tap_select;
            cfg_tap_data   <= tap_value;
        end
    end

endmodule
