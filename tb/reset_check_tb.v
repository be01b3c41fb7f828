// ============================================================================
// reset_check_tb.v
// Four-state check of outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_check_tb;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg clk      = 1'b0;
    reg ctrl_clk = 1'b0;

    // Both clocks change in one process, so that they rise in one time step
    initial begin
        forever begin
            #5;
            clk      = 1'b1;
            ctrl_clk = ~ctrl_clk;
            #5;
            clk      = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    reg          rst_n         = 1'b0;
    reg          ctrl_rst_n    = 1'b0;
    reg  [143:0] smp_data      = 144'd0;
    reg          smp_valid     = 1'b0;
    reg  [11:0]  s_axi_awaddr  = 12'd0;
    reg          s_axi_awvalid = 1'b0;
    reg  [31:0]  s_axi_wdata   = 32'd0;
    reg  [3:0]   s_axi_wstrb   = 4'hf;
    reg          s_axi_wvalid  = 1'b0;
    reg          s_axi_bready  = 1'b1;
    reg  [11:0]  s_axi_araddr  = 12'd0;
    reg          s_axi_arvalid = 1'b0;
    reg          s_axi_rready  = 1'b1;
    reg          scan_en       = 1'b0;
    reg  [17:0]  scan_in       = 18'd0;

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
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------

    reg     checking = 1'b0;
    integer failures = 0;
    integer checked  = 0;

    wire [9:0] control_outputs = {dec_valid, s_axi_awready, s_axi_wready, s_axi_bresp,
                                  s_axi_bvalid, s_axi_arready, s_axi_rvalid, s_axi_rresp[0]};

    always @(negedge clk) begin
        if (checking) begin
            checked = checked + 1;
            if ((^control_outputs === 1'bx) || (^dec_data === 1'bx) || (^s_axi_rresp === 1'bx)) begin
                failures = failures + 1;
                if (failures <= 5) begin
                    $display("RESET CHECK unknown output at %0t: control %b dec_data %h",
                             $time, control_outputs, dec_data);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------

    integer seed = 7;
    integer symbol;

    always @(negedge clk) begin
        if (smp_valid) begin
            for (symbol = 0; symbol < 24; symbol = symbol + 1) begin
                smp_data[6*symbol +: 6] <= $random(seed);
            end
        end
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite master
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

    task axi_read(input [11:0] address);
        begin
            @(negedge ctrl_clk);
            s_axi_araddr  = address;
            s_axi_arvalid = 1'b1;
            @(posedge ctrl_clk);
            while (!(s_axi_arready === 1'b1)) @(posedge ctrl_clk);
            @(negedge ctrl_clk);
            s_axi_arvalid = 1'b0;
            @(posedge ctrl_clk);
            while (!(s_axi_rvalid === 1'b1)) @(posedge ctrl_clk);
            if (^s_axi_rdata === 1'bx) begin
                failures = failures + 1;
                $display("RESET CHECK unknown read data at %0t from 0x%h: %h", $time, address, s_axi_rdata);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer tile;
    integer tap;

    initial begin
        // Both resets at their minimum length from an unknown start
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n      = 1'b1;
        ctrl_rst_n = 1'b1;
        repeat (6) @(posedge clk);
        checking = 1'b1;

        // Traffic with every tile disabled and adaptation off
        smp_valid = 1'b1;
        repeat (100) @(posedge clk);

        // Tiles and adaptation on, one cursor tap
        axi_write(12'h1f0, 32'h0000_3000);
        axi_write(12'h004, 32'h0000_ffff);
        axi_write(12'h008, 32'h0000_ffff);
        repeat (300) @(posedge clk);

        // Every tap reads back known
        for (tile = 0; tile < 16; tile = tile + 1) begin
            for (tap = 0; tap < 3; tap = tap + 1) begin
                axi_read(12'h100 + 16 * tile + 4 * tap);
            end
        end

        repeat (20) @(posedge clk);
        if (failures == 0 && checked > 0) begin
            $display("RESET CHECK PASS: %0d cycles with every output known", checked);
        end else begin
            $display("RESET CHECK FAIL: %0d unknown outputs in %0d cycles", failures, checked);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #200000;
        $display("RESET CHECK FAIL: watchdog");
        $finish;
    end

endmodule
