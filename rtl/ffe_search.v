// ============================================================================
// ffe_search.v
// Search controller for weak tap groups
// ============================================================================

module ffe_search (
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
    mute,
    move,
    move_tile,
    move_offset,
    step,
    restart
);

`include "ffe_params.vh"

    localparam TAP_BITS  = 16 * TAPS_PER_TILE;
    localparam SLOTS     = 24 / TAPS_PER_TILE;
    localparam SLOT_BITS = (SLOTS > 16) ? 5 : (SLOTS > 8) ? 4 : 3;

    localparam [SLOT_BITS:0] SLOT_COUNT = SLOTS[SLOT_BITS:0];

    input                        clk;
    input                        reset_stage_n;
    // Only the coefficient bits of each accumulator are used
    /* verilator lint_off UNUSEDSIGNAL */
    input      [16*TAP_BITS-1:0] tap_data;
    /* verilator lint_on UNUSEDSIGNAL */
    input      [3:0]             search_enable;
    input      [5:0]             search_threshold;
    input      [15:0]            search_dwell;
    input                        software_write;
    input      [15:0]            software_touch;
    input      [3:1]             step_refused;
    input                        pairing;
    input      [3:1]             mute;
    output                       move;
    output reg [3:0]             move_tile;
    output     [6:0]             move_offset;
    output     [3:1]             step;
    output                       restart;

    reg  [15:0]             strong_tile;
    reg  [11:0]             fresh_tile;
    reg  [255:0]            dwell;
    reg  [16*SLOT_BITS-1:0] slot;
    reg  [3*SLOTS-1:0]      visited;

    wire [15:0]             expired;
    wire [111:0]            next_offset;

    // Local core reset register
    reg rst_n;

    always @(posedge clk) begin
        rst_n <= reset_stage_n;
    end

    // ------------------------------------------------------------------------
    // Action choice
    // ------------------------------------------------------------------------

    wire [3:1] full;
    wire [3:1] all_weak;
    wire [3:1] ready;
    wire [3:1] can_step;

    genvar k;
    generate
        for (k = 1; k <= 3; k = k + 1) begin : g_condition
            assign full[k]     = &visited[SLOTS*(k-1) +: SLOTS];
            assign all_weak[k] = ~|(strong_tile[4*(3-k) +: 4] | fresh_tile[4*(3-k) +: 4]);
            assign ready[k]    = search_enable[k] && full[k] && all_weak[k] && !pairing;
            assign can_step[k] = ready[k] && !step_refused[k];
        end
    endgenerate

    // A restart needs every step refused, so it never meets a step
    wire restart_ready = (&ready) && (&step_refused);

    assign restart = !software_write && restart_ready;
    assign step[1] = !software_write && can_step[1];
    assign step[2] = !software_write && !can_step[1] && can_step[2];
    assign step[3] = !software_write && !can_step[1] && !can_step[2] && can_step[3];
    assign move    = !software_write && !restart_ready && !(|can_step) && (|expired);

    // Lowest-numbered expired tile
    integer n;

    always @(*) begin
        move_tile = 4'd0;
        for (n = 15; n >= 0; n = n - 1) begin
            if (expired[n]) begin
                move_tile = n[3:0];
            end
        end
    end

    wire [SLOT_BITS-1:0] move_from    = slot[SLOT_BITS*move_tile +: SLOT_BITS];
    wire [SLOTS-1:0]     move_mark    = {{(SLOTS-1){1'b0}}, 1'b1} << move_from;
    wire [1:0]           move_cluster = 2'd3 - move_tile[3:2];

    assign move_offset = next_offset[7*move_tile +: 7];

    // ------------------------------------------------------------------------
    // Visited slots per echo cluster
    // ------------------------------------------------------------------------

    generate
        for (k = 1; k <= 3; k = k + 1) begin : g_visited
            localparam [1:0] INDEX = k;

            always @(posedge clk) begin
                if (!rst_n || !search_enable[k] || restart || step[k]) begin
                    visited[SLOTS*(k-1) +: SLOTS] <= {SLOTS{1'b0}};
                end else if (move && (move_cluster == INDEX)) begin
                    visited[SLOTS*(k-1) +: SLOTS] <= visited[SLOTS*(k-1) +: SLOTS] | move_mark;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Per tile strength, dwell and slot
    // ------------------------------------------------------------------------

    // Threshold bounds on the raw upper byte
    wire signed [8:0] strong_above = $signed({2'd0, search_threshold, 1'b0}) - 9'sd1;
    wire signed [8:0] strong_below = -$signed({2'd0, search_threshold, 1'b0});

    genvar i;
    genvar t;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_tile
            localparam [3:0]           TILE      = i;
            localparam                 CLUSTER   = 3 - i / 4;
            localparam                 FIRST     = 4 * (i / 4);
            localparam [SLOT_BITS-1:0] HOME_SLOT = {{(SLOT_BITS-2){1'b0}}, TILE[1:0]};
            localparam [6:0]           ROW_START = 97 - TAPS_PER_TILE - 24 * (i % 4);
            localparam [6:0]           SLOT_STEP = TAPS_PER_TILE;

            wire [TAPS_PER_TILE-1:0] tap_strong;
            wire [15:0]              dwell_here = dwell[16*i +: 16];
            wire [SLOT_BITS-1:0]     slot_here  = slot[SLOT_BITS*i +: SLOT_BITS];
            wire                     enabled    = search_enable[CLUSTER];
            wire                     muted;
            wire                     moved      = move && (move_tile == TILE);
            wire                     reset_slot;
            wire                     touched;

            // The upper byte of each tap is registered where the tile's long
            // wire arrives, and strength is judged from that register one
            // cycle later.
            //
            // The rounded coefficient ceil(u/2) of the upper byte u has a
            // magnitude of at least T exactly when u >= 2T-1 or u <= -2T.
            // The raw byte is compared against both bounds, so that the
            // compare needs no adder. Saturation is left out because it only
            // takes +64 to 63, and both pass every threshold.
            for (t = 0; t < TAPS_PER_TILE; t = t + 1) begin : g_tap
                reg         [7:0] coefficient;
                wire signed [8:0] upper = $signed({coefficient[7], coefficient});

                always @(posedge clk) begin
                    if (!rst_n) begin
                        coefficient <= 8'd0;
                    end else begin
                        coefficient <= tap_data[TAP_BITS*i + 16*t + 8 +: 8];
                    end
                end

                assign tap_strong[t] = (upper >= strong_above) || (upper <= strong_below);
            end

            if (i < 12) begin : g_echo
                assign reset_slot = restart;
                assign touched    = software_touch[i] || moved || step[CLUSTER] || restart;
                assign muted      = mute[CLUSTER];

                // A software write reaches the strength register only at
                // n + 6, so for cycles n + 1 to n + 5 the tile does not count
                // as weak for a step or a restart. The flag equals
                // fresh_count != 0.
                reg [2:0] fresh_count;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        fresh_count   <= 3'd0;
                        fresh_tile[i] <= 1'b0;
                    end else if (software_touch[i]) begin
                        fresh_count   <= 3'd5;
                        fresh_tile[i] <= 1'b1;
                    end else if (fresh_count != 3'd0) begin
                        fresh_count   <= fresh_count - 3'd1;
                        fresh_tile[i] <= fresh_count != 3'd1;
                    end
                end
            end else begin : g_cursor
                assign reset_slot = 1'b0;
                assign touched    = software_touch[i] || moved;
                assign muted      = 1'b0;
            end

            // A muted cluster cannot adapt, so its tiles neither count nor expire
            assign expired[i] = enabled && !muted && !strong_tile[i] && (dwell_here == search_dwell);

            always @(posedge clk) begin
                if (!rst_n) begin
                    strong_tile[i] <= 1'b0;
                end else begin
                    strong_tile[i] <= |tap_strong;
                end
            end

            always @(posedge clk) begin
                if (!rst_n || strong_tile[i] || !enabled || muted || touched) begin
                    dwell[16*i +: 16] <= 16'd0;
                end else if (dwell_here < search_dwell) begin
                    dwell[16*i +: 16] <= dwell_here + 16'd1;
                end else begin
                    dwell[16*i +: 16] <= search_dwell;
                end
            end

            // Next slot that no other tile of the cluster holds. Three tiles
            // hold at most three slots, so four candidates are enough.
            reg [SLOT_BITS-1:0] free_slot;
            reg [SLOT_BITS:0]   candidate;
            reg                 found;
            reg                 held;
            integer             ahead;
            integer             other;

            always @(*) begin
                free_slot = slot_here;
                found     = 1'b0;
                for (ahead = 1; ahead <= 4; ahead = ahead + 1) begin
                    candidate = {1'b0, slot_here} + ahead[SLOT_BITS:0];
                    if (candidate >= SLOT_COUNT) begin
                        candidate = candidate - SLOT_COUNT;
                    end
                    held = 1'b0;
                    for (other = FIRST; other < FIRST + 4; other = other + 1) begin
                        if ((other != i) && (slot[SLOT_BITS*other +: SLOT_BITS] == candidate[SLOT_BITS-1:0])) begin
                            held = 1'b1;
                        end
                    end
                    if (!found && !held) begin
                        free_slot = candidate[SLOT_BITS-1:0];
                        found     = 1'b1;
                    end
                end
            end

            assign next_offset[7*i +: 7] = ROW_START - SLOT_STEP * {{(7-SLOT_BITS){1'b0}}, free_slot};

            always @(posedge clk) begin
                if (!rst_n || reset_slot) begin
                    slot[SLOT_BITS*i +: SLOT_BITS] <= HOME_SLOT;
                end else if (moved) begin
                    slot[SLOT_BITS*i +: SLOT_BITS] <= free_slot;
                end
            end
        end
    endgenerate

endmodule
