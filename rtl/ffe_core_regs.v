// ============================================================================
// ffe_core_regs.v
// Core-side registers, delays and tap strobes
// ============================================================================

module ffe_core_regs (
    clk,
    reset_stage_n,
    request_valid,
    request_word,
    request_data,
    read_word,
    readback,
    tap_data,
    search_move,
    search_tile,
    search_offset,
    search_step,
    search_restart,
    software_write,
    software_touch,
    depth_1,
    depth_2,
    depth_3,
    step_refused,
    pairing,
    offset,
    mute,
    step,
    tap_write,
    tap_clear,
    tap_select,
    tap_value
);

`include "ffe_params.vh"

    localparam TAP_BITS = 16 * TAPS_PER_TILE;

    input                       clk;
    input                       reset_stage_n;
    input                       request_valid;
    input      [6:0]            request_word;
    input      [15:0]           request_data;
    input      [6:0]            read_word;
    output     [31:0]           readback;
    input      [16*TAP_BITS-1:0] tap_data;
    input                       search_move;
    input      [3:0]            search_tile;
    input      [6:0]            search_offset;
    input      [3:1]            search_step;
    input                       search_restart;
    output                      software_write;
    output     [15:0]           software_touch;
    output     [5:0]            depth_1;
    output     [5:0]            depth_2;
    output     [5:0]            depth_3;
    output     [3:1]            step_refused;
    output                      pairing;
    output reg [111:0]          offset;
    output     [3:1]            mute;
    output reg [3:1]            step;
    output reg [15:0]           tap_write;
    output reg [15:0]           tap_clear;
    output reg [1:0]            tap_select;
    output reg [15:0]           tap_value;

    localparam [6:0] OFFSET_LIMIT   = 97 - TAPS_PER_TILE;
    localparam [1:0] TAP_END        = TAPS_PER_TILE;
    localparam [5:0] TAP_COUNT      = TAPS_PER_TILE;
    localparam [6:0] WORD_STATUS    = 7'h10;
    localparam [6:0] WORD_TAP_CLEAR = 7'h17;

    // Local core reset register
    reg rst_n;

    always @(posedge clk) begin
        rst_n <= reset_stage_n;
    end

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------

    // The request is held for two core cycles, and the core acts in the first
    reg request_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_valid;
        end
    end

    wire act             = request_valid && !request_seen;
    wire write_status    = act && (request_word == WORD_STATUS);
    wire write_delay     = act && (request_word[6:2] == 5'b00100) && (request_word[1:0] != 2'd0);
    wire write_tap_clear = act && (request_word == WORD_TAP_CLEAR);
    wire write_offset    = act && (request_word[6:4] == 3'b010);
    wire write_tap       = act && request_word[6];

    assign software_write = act;

    // ------------------------------------------------------------------------
    // Delay change checks
    // ------------------------------------------------------------------------

    reg  [23:0] delay;
    reg  [17:0] depth;
    reg  [3:1]  depth_is_max;
    reg  [3:2]  depth_is_min;
    reg  [6:0]  pair_count;
    reg  [1:0]  pair_target;
    reg  [3:2]  settling;

    wire [31:0] delay_bus   = {delay, 8'd0};
    wire [1:0]  delay_index = request_word[1:0];
    wire [7:0]  delay_value = request_data[7:0];

    reg  [7:0]  delay_below;
    reg  [7:0]  delay_now;
    reg  [7:0]  delay_above;

    always @(*) begin
        case (delay_index)
            2'd1: begin
                delay_below = 8'd0;
                delay_now   = delay[7:0];
                delay_above = delay[15:8];
            end
            2'd2: begin
                delay_below = delay[7:0];
                delay_now   = delay[15:8];
                delay_above = delay[23:16];
            end
            default: begin
                delay_below = delay[15:8];
                delay_now   = delay[23:16];
                delay_above = 8'd0;
            end
        endcase
    end

    // New depths, negative results wrap above 63
    wire [8:0]  depth_low  = {1'b0, delay_value} - {1'b0, delay_below};
    wire [8:0]  depth_high = {1'b0, delay_above} - {1'b0, delay_value};
    wire        low_fits   = (depth_low != 9'd0) && (depth_low[8:6] == 3'd0);
    wire        high_fits  = (delay_index == 2'd3) || ((depth_high != 9'd0) && (depth_high[8:6] == 3'd0));

    wire delay_change  = write_delay && (delay_value != delay_now);
    wire delay_raise   = delay_value > delay_now;
    wire [3:1] settle_at = {settling, 1'b0};
    wire settle_hit    = delay_raise && settle_at[delay_index];
    wire delay_accept  = delay_change && !pairing && !settle_hit && low_fits && high_fits;
    wire delay_refused = delay_change && !delay_accept;

    // A decrease mutes its own cluster and every cluster behind it
    wire [3:1] lowered = (delay_accept && !delay_raise) ? (3'b001 << (delay_index - 2'd1)) : 3'b000;

    wire offset_fits    = request_data[6:0] <= OFFSET_LIMIT;
    wire offset_accept  = write_offset && offset_fits;
    wire offset_refused = write_offset && !offset_fits;

    // ------------------------------------------------------------------------
    // Pairing
    // ------------------------------------------------------------------------

    wire       pair_from_write = delay_accept && delay_raise && (delay_index != 2'd3);
    wire       pair_start      = pair_from_write || search_step[1] || search_step[2];
    wire [1:0] pair_source     = pair_from_write ? delay_index : (search_step[1] ? 2'd1 : 2'd2);
    wire [5:0] pair_depth      = (pair_source == 2'd1) ? depth[6 +: 6] : depth[12 +: 6];

    // The lowered depth takes effect two edges after the repeated rows enter the next FIFO
    always @(posedge clk) begin
        if (!rst_n) begin
            pair_count  <= 7'd0;
            pair_target <= 2'd0;
        end else if (pair_start) begin
            pair_count  <= {1'b0, pair_depth} + 7'd2;
            pair_target <= pair_source + 2'd1;
        end else if (pairing) begin
            pair_count  <= pair_count - 7'd1;
        end
    end

    // pairing is held in a register of its own, equal to pair_count != 0,
    // because the decode sat at the head of the search's step paths
    reg pairing_flag;

    always @(posedge clk) begin
        if (!rst_n) begin
            pairing_flag <= 1'b0;
        end else if (pair_start) begin
            pairing_flag <= 1'b1;
        end else if (pair_count == 7'd1) begin
            pairing_flag <= 1'b0;
        end
    end

    assign pairing = pairing_flag;

    // After a raise of DELAY_(k-1) FIFO k holds words from before the
    // repeated rows until edge c + 65, so a software raise of DELAY_k is
    // refused in cycles c to c + 63 (specification 6.4). settling[k] equals
    // settle_count[k] != 0.
    genvar f;
    generate
        for (f = 2; f <= 3; f = f + 1) begin : g_settle
            localparam [1:0] TARGET = f;

            reg [6:0] settle_count;

            always @(posedge clk) begin
                if (!rst_n) begin
                    settle_count <= 7'd0;
                    settling[f]  <= 1'b0;
                end else if (pair_start && (pair_source + 2'd1 == TARGET)) begin
                    settle_count <= 7'd64;
                    settling[f]  <= 1'b1;
                end else if (settle_count != 7'd0) begin
                    settle_count <= settle_count - 7'd1;
                    settling[f]  <= settle_count != 7'd1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Delays, depths, mute and step per echo cluster
    // ------------------------------------------------------------------------

    genvar k;
    generate
        for (k = 1; k <= 3; k = k + 1) begin : g_cluster
            localparam [1:0] INDEX = k;
            localparam [7:0] HOME  = k;

            reg  [8:0] mute_count;
            reg        mute_flag;
            reg  [3:0] step_count;

            wire [7:0] delay_here  = delay[8*(k-1) +: 8];
            wire [5:0] delay_prior = delay_bus[8*(k-1) +: 6];
            wire [5:0] depth_here  = depth[6*(k-1) +: 6];

            wire set_here   = delay_accept && (delay_index == INDEX);
            wire from_below = (k > 1) && delay_accept && !delay_raise && (delay_index == INDEX - 2'd1);
            wire pair_here  = (k > 1) && (pair_count == 7'd1) && (pair_target == INDEX);
            wire step_start = (set_here && delay_raise) || search_step[k];
            wire mute_start = search_restart || (|lowered[k:1]);

            always @(posedge clk) begin
                if (!rst_n || search_restart) begin
                    delay[8*(k-1) +: 8] <= HOME;
                end else if (set_here) begin
                    delay[8*(k-1) +: 8] <= delay_value;
                end else if (search_step[k]) begin
                    delay[8*(k-1) +: 8] <= delay_here + 8'd1;
                end
            end

            wire [5:0] depth_paired = delay_here[5:0] - delay_prior;

            always @(posedge clk) begin
                if (!rst_n || search_restart) begin
                    depth[6*(k-1) +: 6] <= 6'd1;
                end else if (set_here) begin
                    depth[6*(k-1) +: 6] <= depth_low[5:0];
                end else if (from_below) begin
                    depth[6*(k-1) +: 6] <= depth_high[5:0];
                end else if (search_step[k]) begin
                    depth[6*(k-1) +: 6] <= depth_here + 6'd1;
                end else if (pair_here) begin
                    depth[6*(k-1) +: 6] <= depth_paired;
                end
            end

            // The depth limits are registered beside the depth, each decoded
            // from the source of its branch, so that the search's step test
            // starts at a register and not behind a six-bit compare.
            always @(posedge clk) begin
                if (!rst_n || search_restart) begin
                    depth_is_max[k] <= 1'b0;
                end else if (set_here) begin
                    depth_is_max[k] <= depth_low[5:0] == 6'd63;
                end else if (from_below) begin
                    depth_is_max[k] <= depth_high[5:0] == 6'd63;
                end else if (search_step[k]) begin
                    depth_is_max[k] <= depth_here == 6'd62;
                end else if (pair_here) begin
                    depth_is_max[k] <= depth_paired == 6'd63;
                end
            end

            if (k > 1) begin : g_lower
                always @(posedge clk) begin
                    if (!rst_n || search_restart) begin
                        depth_is_min[k] <= 1'b1;
                    end else if (set_here) begin
                        depth_is_min[k] <= depth_low[5:0] == 6'd1;
                    end else if (from_below) begin
                        depth_is_min[k] <= depth_high[5:0] == 6'd1;
                    end else if (search_step[k]) begin
                        depth_is_min[k] <= depth_here == 6'd0;
                    end else if (pair_here) begin
                        depth_is_min[k] <= depth_paired == 6'd1;
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    mute_count <= 9'd0;
                end else if (mute_start) begin
                    mute_count <= 9'd256;
                end else if (mute_count != 9'd0) begin
                    mute_count <= mute_count - 9'd1;
                end
            end

            // Equal to mute_count != 0, registered for the feet's launch paths
            always @(posedge clk) begin
                if (!rst_n) begin
                    mute_flag <= 1'b0;
                end else if (mute_start) begin
                    mute_flag <= 1'b1;
                end else if (mute_count == 9'd1) begin
                    mute_flag <= 1'b0;
                end
            end

            // cfg_step stays high for nine cycles from the delay change. Its
            // register stands here rather than at the column foot, so that
            // the wire across the array follows the register.
            always @(posedge clk) begin
                if (!rst_n) begin
                    step_count <= 4'd0;
                    step[k]    <= 1'b0;
                end else begin
                    step[k]    <= step_start || (step_count != 4'd0);
                    if (step_start) begin
                        step_count <= 4'd8;
                    end else if (step_count != 4'd0) begin
                        step_count <= step_count - 4'd1;
                    end
                end
            end

            assign mute[k] = mute_flag;
        end
    endgenerate

    assign depth_1 = depth[5:0];
    assign depth_2 = depth[11:6];
    assign depth_3 = depth[17:12];

    // A step is refused at depth_k = 63 or depth_(k+1) = 1
    assign step_refused[1] = depth_is_max[1] || depth_is_min[2];
    assign step_refused[2] = depth_is_max[2] || depth_is_min[3];
    assign step_refused[3] = depth_is_max[3];

    // ------------------------------------------------------------------------
    // STATUS
    // ------------------------------------------------------------------------

    reg refused;
    reg restarted;

    always @(posedge clk) begin
        if (!rst_n) begin
            refused <= 1'b0;
        end else if (delay_refused || offset_refused) begin
            refused <= 1'b1;
        end else if (write_status && request_data[0]) begin
            refused <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            restarted <= 1'b0;
        end else if (search_restart) begin
            restarted <= 1'b1;
        end else if (write_status && request_data[1]) begin
            restarted <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Offsets and tap strobes per tile
    // ------------------------------------------------------------------------

    wire [15:0] tap_write_next;
    wire [15:0] tap_clear_next;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_tile
            localparam [3:0] TILE     = i;
            localparam       POSITION = i % 4;
            localparam [6:0] HOME     = 97 - TAPS_PER_TILE - 24 * POSITION - TAPS_PER_TILE * POSITION;

            wire moved   = search_move && (search_tile == TILE);
            wire cleared = write_tap_clear && request_data[i];
            wire written = offset_accept && (request_word[3:0] == TILE);
            wire stepped;
            wire restarted_to;

            if (i < 12) begin : g_echo
                assign stepped      = search_step[3 - i / 4];
                assign restarted_to = search_restart;
            end else begin : g_cursor
                assign stepped      = 1'b0;
                assign restarted_to = 1'b0;
            end

            always @(posedge clk) begin
                if (!rst_n || restarted_to) begin
                    offset[7*i +: 7] <= HOME;
                end else if (moved) begin
                    offset[7*i +: 7] <= search_offset;
                end else if (written) begin
                    offset[7*i +: 7] <= request_data[6:0];
                end
            end

            assign tap_write_next[i] = write_tap && (request_word[5:2] == TILE);
            assign tap_clear_next[i] = cleared || moved || stepped || restarted_to;
            assign software_touch[i] = tap_write_next[i] || cleared || written;
        end
    endgenerate

    // The column feet lie up to 600 um from here, so the tap strobes take
    // one register stage of their own before the foot's.
    always @(posedge clk) begin
        if (!rst_n) begin
            tap_write  <= 16'd0;
            tap_clear  <= 16'd0;
            tap_select <= 2'd0;
            tap_value  <= 16'd0;
        end else begin
            tap_write  <= tap_write_next;
            tap_clear  <= tap_clear_next;
            tap_select <= request_word[1:0];
            tap_value  <= request_data[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Readback
    // ------------------------------------------------------------------------

    reg  [31:0] readback_next;
    reg  [31:0] register_readback;
    reg  [16*TAP_BITS-1:0] tap_snapshot;
    wire [3:0]  read_tile = read_word[5:2];
    wire [1:0]  read_tap  = read_word[1:0];
    wire [5:0]  tap_index = TAP_COUNT * {2'd0, read_tile} + {4'd0, read_tap};
    wire [15:0] tap_read  = tap_snapshot[16*tap_index +: 16];
    wire        tap_word  = read_word[6] && (read_tap < TAP_END);

    always @(*) begin
        readback_next = 32'd0;
        if (read_word == WORD_STATUS) begin
            readback_next = {25'd0, mute, 1'b0, pairing, restarted, refused};
        end else if (read_word[6:2] == 5'b00100) begin
            readback_next = {24'd0, delay_bus[8*read_word[1:0] +: 8]};
        end else if ((read_word[6:2] == 5'b00101) && (read_word[1:0] != 2'd3)) begin
            readback_next = {26'd0, depth[6*read_word[1:0] +: 6]};
        end else if (read_word[6:4] == 3'b010) begin
            readback_next = {25'd0, offset[7*read_word[3:0] +: 7]};
        end
    end

    // Both load at every edge without reset, so a read returns the value of
    // the cycle before. The tap values are taken whole and selected after
    // the register, because the read address reaches every tile column too
    // late for one core cycle. The select has the whole control cycle.
    always @(posedge clk) begin
        register_readback <= readback_next;
        tap_snapshot      <= tap_data;
    end

    assign readback = tap_word ? {{16{tap_read[15]}}, tap_read} : register_readback;

endmodule
