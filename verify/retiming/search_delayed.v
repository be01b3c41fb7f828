// ============================================================================
// search_delayed.v
// Reference search controller behind one tap register stage
// ============================================================================

module search_delayed (
    clk,
    reset_stage_n,
    tap_data,
    search_enable,
    search_threshold,
    search_dwell,
    software_write,
    software_touch,
    step_refused,
    pairing,
    move,
    move_tile,
    move_offset,
    step,
    restart
);

`include "ffe_params.vh"

    localparam TAP_BITS = 16 * TAPS_PER_TILE;

    input                    clk;
    input                    reset_stage_n;
    input  [16*TAP_BITS-1:0] tap_data;
    input  [3:0]             search_enable;
    input  [5:0]             search_threshold;
    input  [15:0]            search_dwell;
    input                    software_write;
    input  [15:0]            software_touch;
    input  [3:1]             step_refused;
    input                    pairing;
    output                   move;
    output [3:0]             move_tile;
    output [6:0]             move_offset;
    output [3:1]             step;
    output                   restart;

    // Same reset timing as the controller's own reset register
    reg                   late_reset_n;
    reg [16*TAP_BITS-1:0] tap_late;

    always @(posedge clk) begin
        late_reset_n <= reset_stage_n;
    end

    always @(posedge clk) begin
        if (!late_reset_n) begin
            tap_late <= {16*TAP_BITS{1'b0}};
        end else begin
            tap_late <= tap_data;
        end
    end

    ffe_search u_search (
        .clk              (clk),
        .reset_stage_n    (reset_stage_n),
        .tap_data         (tap_late),
        .search_enable    (search_enable),
        .search_threshold (search_threshold),
        .search_dwell     (search_dwell),
        .software_write   (software_write),
        .software_touch   (software_touch),
        .step_refused     (step_refused),
        .pairing          (pairing),
        .move             (move),
        .move_tile        (move_tile),
        .move_offset      (move_offset),
        .step             (step),
        .restart          (restart)
    );

endmodule
