// ============================================================================
// update_latency_tb.v
// Decision-to-update latency of every tile
// ============================================================================

`timescale 1ns/1ps

module update_latency_tb;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg clk      = 1'b0;
    reg ctrl_clk = 1'b0;

    initial begin
        forever begin
            #5;
            clk      = 1'b1;
            ctrl_clk = ~ctrl_clk;
            #5;
            clk      = 1'b0;
        end
    end

    integer cycle = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    reg          rst_n         = 1'b0;
    reg          ctrl_rst_n    = 1'b0;
    reg  [143:0] smp_data      = {24{6'd5}};
    reg          smp_valid     = 1'b0;
    reg  [11:0]  s_axi_awaddr  = 12'd0;
    reg          s_axi_awvalid = 1'b0;
    reg  [31:0]  s_axi_wdata   = 32'd0;
    reg          s_axi_wvalid  = 1'b0;

    wire [191:0] dec_data;
    wire         dec_valid;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    wire [17:0]  scan_out;

    ffe_top dut (
        .clk           (clk),
        .ctrl_clk      (ctrl_clk),
        .rst_n         (rst_n),
        .ctrl_rst_n    (ctrl_rst_n),
        .smp_data      (smp_data),
        .smp_valid     (smp_valid),
        .dec_data      (dec_data),
        .dec_valid     (dec_valid),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (4'hf),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .scan_en       (1'b0),
        .scan_in       (18'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Tap readback of every tile
    // ------------------------------------------------------------------------

    wire [47:0] taps [0:15];

    assign taps[0]  = dut.u_tile_00.tap_data;
    assign taps[1]  = dut.u_tile_01.tap_data;
    assign taps[2]  = dut.u_tile_02.tap_data;
    assign taps[3]  = dut.u_tile_03.tap_data;
    assign taps[4]  = dut.u_tile_04.tap_data;
    assign taps[5]  = dut.u_tile_05.tap_data;
    assign taps[6]  = dut.u_tile_06.tap_data;
    assign taps[7]  = dut.u_tile_07.tap_data;
    assign taps[8]  = dut.u_tile_08.tap_data;
    assign taps[9]  = dut.u_tile_09.tap_data;
    assign taps[10] = dut.u_tile_10.tap_data;
    assign taps[11] = dut.u_tile_11.tap_data;
    assign taps[12] = dut.u_tile_12.tap_data;
    assign taps[13] = dut.u_tile_13.tap_data;
    assign taps[14] = dut.u_tile_14.tap_data;
    assign taps[15] = dut.u_tile_15.tap_data;

    // ------------------------------------------------------------------------
    // AXI4-Lite write
    // ------------------------------------------------------------------------

    task axi_write(input [11:0] address, input [31:0] data);
        begin
            @(negedge ctrl_clk);
            s_axi_awaddr  = address;
            s_axi_awvalid = 1'b1;
            s_axi_wdata   = data;
            s_axi_wvalid  = 1'b1;
            @(posedge ctrl_clk);
            while (!(s_axi_awready === 1'b1)) @(posedge ctrl_clk);
            @(negedge ctrl_clk);
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
            @(posedge ctrl_clk);
            while (!(s_axi_bvalid === 1'b1)) @(posedge ctrl_clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Measurement
    // ------------------------------------------------------------------------

    // The slicer's error register is forced, so that exactly one decision row
    // carries a valid error. With every sample positive and every error
    // negative, each tile's update is +24 << MU, so the first change of a
    // tile's taps marks the arrival of that one row.

    reg  [47:0] reference [0:15];
    integer     latency   [0:15];
    integer     slicer_cycle;
    integer     tile;
    integer     worst;
    integer     limit;

    initial begin
        if (!$value$plusargs("limit=%d", limit)) limit = 9;

        force dut.u_slicer.err_valid = 1'b0;

        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n      = 1'b1;
        ctrl_rst_n = 1'b1;
        smp_valid  = 1'b1;

        axi_write(12'h004, 32'h0000_ffff);
        axi_write(12'h008, 32'h0000_ffff);
        repeat (100) @(posedge clk);

        for (tile = 0; tile < 16; tile = tile + 1) begin
            reference[tile] = taps[tile];
            latency[tile]   = -1;
        end

        @(posedge clk);
        #1;
        force dut.u_slicer.err_valid = 1'b1;
        force dut.u_slicer.err_sign  = 24'hff_ffff;
        slicer_cycle = cycle;
        @(posedge clk);
        #1;
        force dut.u_slicer.err_valid = 1'b0;

        repeat (30) begin
            @(negedge clk);
            for (tile = 0; tile < 16; tile = tile + 1) begin
                if (latency[tile] < 0 && taps[tile] !== reference[tile]) begin
                    latency[tile] = cycle - slicer_cycle;
                end
            end
        end

        worst = 0;
        for (tile = 0; tile < 16; tile = tile + 1) begin
            $display("UPDATE LATENCY tile %0d: %0d cycles", tile, latency[tile]);
            if (latency[tile] < 0) worst = 1000;
            else if (latency[tile] > worst) worst = latency[tile];
        end

        if (worst <= limit) begin
            $display("UPDATE LATENCY PASS: worst %0d cycles, limit %0d", worst, limit);
        end else if (worst == 1000) begin
            $display("UPDATE LATENCY FAIL: a tile never updated");
        end else begin
            $display("UPDATE LATENCY FAIL: worst %0d cycles, limit %0d", worst, limit);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("UPDATE LATENCY FAIL: watchdog");
        $finish;
    end

endmodule
