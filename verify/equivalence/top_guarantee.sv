// ============================================================================
// top_guarantee.sv
// What the top promises the tile and foot proofs
// ============================================================================

module top_guarantee (
    input  wire         clk,
    input  wire         ctrl_clk,
    input  wire         rst_n,
    input  wire         ctrl_rst_n,
    input  wire [143:0] smp_data,
    input  wire         smp_valid
);

    wire         core_sync_rst_n;
    wire [3:0]   cluster_rst_n;
    wire [15:0]  cluster_tap_write;
    wire [143:0] sample_data;
    wire         sample_valid;
    wire [23:0]  slicer_err_sign;
    wire         slicer_err_valid;
    wire [15:0]  tap_write;
    wire [15:0]  tap_clear;
    wire [1:0]   tap_select;
    wire [15:0]  tap_value;

    // The AXI4-Lite inputs are left open, so the solver drives them freely
    checked_design top (
        .clk (clk), .ctrl_clk (ctrl_clk), .rst_n (rst_n), .ctrl_rst_n (ctrl_rst_n),
        .smp_data (smp_data), .smp_valid (smp_valid), .scan_en (1'b0), .scan_in (18'd0),
        .core_sync_rst_n (core_sync_rst_n),
        .c0_rst_n (cluster_rst_n[0]), .c1_rst_n (cluster_rst_n[1]),
        .c2_rst_n (cluster_rst_n[2]), .c3_rst_n (cluster_rst_n[3]),
        .c0_tap_write (cluster_tap_write[3:0]), .c1_tap_write (cluster_tap_write[7:4]),
        .c2_tap_write (cluster_tap_write[11:8]), .c3_tap_write (cluster_tap_write[15:12]),
        .sample_data (sample_data), .sample_valid (sample_valid),
        .slicer_err_sign (slicer_err_sign), .slicer_err_valid (slicer_err_valid),
        .tap_write (tap_write), .tap_clear (tap_clear),
        .tap_select (tap_select), .tap_value (tap_value)
    );

    // ------------------------------------------------------------------------
    // Reset rule of the specification
    // ------------------------------------------------------------------------

    reg [3:0] cycle   = 4'd0;
    reg [3:0] low_run = 4'd0;

    always @(posedge clk) begin
        if (cycle != 4'd15) begin
            cycle <= cycle + 4'd1;
        end
        if (rst_n) begin
            low_run <= 4'd0;
        end else if (low_run != 4'd15) begin
            low_run <= low_run + 4'd1;
        end
    end

    always @(*) begin
        if (cycle < 4'd8) begin
            assume (!rst_n);
        end
        if (low_run != 4'd0 && low_run < 4'd8) begin
            assume (!rst_n);
        end
    end

    // ------------------------------------------------------------------------
    // Reset pulses seen by the foot and the tiles
    // ------------------------------------------------------------------------

    // Once a reset has lasted eight samples, every later pulse lasts as long
    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : pulse
            wire      level = (k == 4) ? core_sync_rst_n : cluster_rst_n[k];
            reg [3:0] run   = 4'd0;
            reg       armed = 1'b0;

            always @(posedge clk) begin
                if (level) begin
                    run <= 4'd0;
                end else if (run != 4'd15) begin
                    run <= run + 4'd1;
                end
                if (!level && run == 4'd7) begin
                    armed <= 1'b1;
                end
            end

            always @(*) begin
                if (armed && run != 4'd0 && run < 4'd8) begin
                    assert (!level);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tap write strobes at the tile pins
    // ------------------------------------------------------------------------

    reg [3:0] cluster_rst_n_1 = 4'hf;
    reg [3:0] cluster_rst_n_2 = 4'hf;

    always @(posedge clk) begin
        cluster_rst_n_1 <= cluster_rst_n;
        cluster_rst_n_2 <= cluster_rst_n_1;
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : strobe
            always @(*) begin
                if (!cluster_rst_n_2[k]) begin
                    assert (cluster_tap_write[4*k +: 4] == 4'd0);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Inputs of column foot 0
    // ------------------------------------------------------------------------

    reg sync_1 = 1'b1;
    reg sync_2 = 1'b1;
    reg sync_3 = 1'b1;

    always @(posedge clk) begin
        sync_1 <= core_sync_rst_n;
        sync_2 <= sync_1;
        sync_3 <= sync_2;
    end

    always @(*) begin
        if (!sync_2 && !sync_3) begin
            assert (sample_data == 144'd0 && !sample_valid);
            assert (slicer_err_sign == 24'd0 && !slicer_err_valid);
            assert (tap_write[15:12] == 4'd0 && tap_clear[15:12] == 4'd0);
            assert (tap_select == 2'd0 && tap_value == 16'd0);
        end
    end

endmodule
