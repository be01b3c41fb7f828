// ============================================================================
// ffe_slicer.v
// PAM4 slicer, error signs and decision output
// ============================================================================

module ffe_slicer (
    input  wire         clk,
    input  wire         reset_stage_n,
    input  wire         gate_rst_n,
    input  wire         sample_valid,
    input  wire [431:0] sum_data,
    input  wire [13:0]  level,
    input  wire [3:0]   soft_shift,
    output reg  [23:0]  err_sign,
    output reg          err_valid,
    output reg  [191:0] dec_data,
    output wire         dec_valid
);

    reg  [4:0]   valid_delay;
    reg  [383:0] slicer_sum;
    reg  [47:0]  slicer_gray;
    reg          output_valid;

    wire [383:0] next_sum;
    wire [47:0]  next_gray;
    wire [23:0]  next_sign;
    wire [191:0] next_decision;

    // Local core reset register
    reg          rst_n;

    always @(posedge clk) begin
        rst_n <= reset_stage_n;
    end

    // ------------------------------------------------------------------------
    // Thresholds
    // ------------------------------------------------------------------------

    // LEVEL and SOFT_SHIFT come from the control register file on the far
    // side of the die, so they are registered here once and every compare
    // runs against ready-made constants.
    reg signed [17:0] level_once;
    reg signed [17:0] level_twice;
    reg signed [17:0] level_thrice;
    reg signed [17:0] minus_once;
    reg signed [17:0] minus_twice;
    reg signed [17:0] minus_thrice;
    reg        [3:0]  shift;

    always @(posedge clk) begin
        if (!rst_n) begin
            level_once   <= 18'sd0;
            level_twice  <= 18'sd0;
            level_thrice <= 18'sd0;
            minus_once   <= 18'sd0;
            minus_twice  <= 18'sd0;
            minus_thrice <= 18'sd0;
            shift        <= 4'd0;
        end else begin
            level_once   <= {4'd0, level};
            level_twice  <= {3'd0, level, 1'b0};
            level_thrice <= {4'd0, level} + {3'd0, level, 1'b0};
            minus_once   <= -{4'd0, level};
            minus_twice  <= -{3'd0, level, 1'b0};
            minus_thrice <= -({4'd0, level} + {3'd0, level, 1'b0});
            shift        <= soft_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Decision per symbol
    // ------------------------------------------------------------------------

    genvar j;
    generate
        for (j = 0; j < 24; j = j + 1) begin : g_symbol
            wire signed [17:0] sum      = sum_data[18*j +: 18];
            wire               in_range = (sum[17:15] == 3'b000) || (sum[17:15] == 3'b111);
            wire signed [15:0] slice    = in_range ? sum[15:0] : {sum[17], {15{~sum[17]}}};
            wire signed [17:0] wide     = {{2{slice[15]}}, slice};

            wire below_low  = wide < minus_twice;
            wire below_high = wide < level_twice;
            wire negative   = slice[15];

            // Error sign against each level in parallel, then one select
            wire below_level_0 = wide < minus_thrice;
            wire below_level_1 = wide < minus_once;
            wire below_level_2 = wide < level_once;
            wire below_level_3 = wide < level_thrice;
            wire error_negative = below_low  ? below_level_0 :
                                  negative   ? below_level_1 :
                                  below_high ? below_level_2 :
                                               below_level_3;

            assign next_sum[16*j +: 16] = slice;
            assign next_gray[2*j +: 2]  = {~negative, ~below_low & below_high};
            assign next_sign[j]         = error_negative;

            // Soft value from the slicer register
            wire signed [15:0] held       = slicer_sum[16*j +: 16];
            wire signed [15:0] shifted    = held >>> shift;
            wire               fits       = (shifted[15:5] == 11'd0) || (shifted[15:5] == 11'h7ff);
            wire        [5:0]  soft_value = fits ? shifted[5:0] : {shifted[15], {5{~shifted[15]}}};

            assign next_decision[8*j +: 8] = {soft_value, slicer_gray[2*j +: 2]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Row valid, from the sample register to the slicer
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_delay <= 5'd0;
        end else begin
            valid_delay <= {valid_delay[3:0], sample_valid};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slicer_sum  <= 384'd0;
            slicer_gray <= 48'd0;
            err_sign    <= 24'd0;
            err_valid   <= 1'b0;
        end else begin
            slicer_sum  <= next_sum;
            slicer_gray <= next_gray;
            err_sign    <= next_sign;
            err_valid   <= valid_delay[4];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            dec_data     <= 192'd0;
            output_valid <= 1'b0;
        end else begin
            dec_data     <= next_decision;
            output_valid <= err_valid;
        end
    end

    assign dec_valid = output_valid & gate_rst_n;

endmodule
