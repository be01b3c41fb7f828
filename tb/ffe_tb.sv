// ============================================================================
// ffe_tb.sv
// Vector player and port checker for ffe_top
// ============================================================================

`timescale 1ns / 1ps

module ffe_tb;

    // ------------------------------------------------------------------------
    // Vector layout
    // ------------------------------------------------------------------------

    localparam integer WIDTH     = 236;
    localparam integer MAX_LINES = 16384;
    localparam integer MAX_FAILS = 8;
    localparam [31:0]  MAGIC     = 32'h4646455F;

    // input word
    localparam integer I_RST_N      = 0;
    localparam integer I_CTRL_RST_N = 1;
    localparam integer I_SMP_VALID  = 2;
    localparam integer I_SMP_DATA   = 3;
    localparam integer I_AWADDR     = 147;
    localparam integer I_AWVALID    = 159;
    localparam integer I_WDATA      = 160;
    localparam integer I_WSTRB      = 192;
    localparam integer I_WVALID     = 196;
    localparam integer I_BREADY     = 197;
    localparam integer I_ARADDR     = 198;
    localparam integer I_ARVALID    = 210;
    localparam integer I_RREADY     = 211;
    localparam integer I_SCAN_EN    = 212;
    localparam integer I_SCAN_IN    = 213;
    localparam integer I_WINDOW     = 231;
    localparam integer I_PROBE      = 232;

    // output word
    localparam integer O_DEC_DATA   = 0;
    localparam integer O_DEC_VALID  = 192;
    localparam integer O_AWREADY    = 193;
    localparam integer O_WREADY     = 194;
    localparam integer O_BRESP      = 195;
    localparam integer O_BVALID     = 197;
    localparam integer O_ARREADY    = 198;
    localparam integer O_RDATA      = 199;
    localparam integer O_RRESP      = 231;
    localparam integer O_RVALID     = 233;
    localparam integer O_MASK_DEC   = 234;
    localparam integer O_MASK_AXI   = 235;

    reg [WIDTH-1:0] in_vectors  [0:MAX_LINES+1];
    reg [WIDTH-1:0] out_vectors [0:MAX_LINES+1];

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg          clk;
    reg          ctrl_clk;
    reg          rst_n;
    reg          ctrl_rst_n;
    reg  [143:0] smp_data;
    reg          smp_valid;
    reg  [11:0]  s_axi_awaddr;
    reg          s_axi_awvalid;
    reg  [31:0]  s_axi_wdata;
    reg  [3:0]   s_axi_wstrb;
    reg          s_axi_wvalid;
    reg          s_axi_bready;
    reg  [11:0]  s_axi_araddr;
    reg          s_axi_arvalid;
    reg          s_axi_rready;
    reg          scan_en;
    reg  [17:0]  scan_in;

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
    // Run state
    // ------------------------------------------------------------------------

    string  test;
    string  vectors;
    string  in_file;
    string  out_file;
    real    period_ns;
    real    deadline_ns;
    integer line_count;
    integer line;
    integer fails;
    integer window_lines;
    integer window_rows;
    real    window_start_ns;
    real    window_end_ns;
    integer probe_line;
    integer latency;
    reg     [191:0] probe_baseline;
    reg     finished;

    reg [WIDTH-1:0] stimulus;
    reg [WIDTH-1:0] expected;

    task automatic fail_line(input string port, input [191:0] want, input [191:0] got);
        fails = fails + 1;
        if (fails <= MAX_FAILS)
            $display("BENCH FAIL test %s cycle %0d port %s expected 0x%0h got 0x%0h",
                     test, line, port, want, got);
    endtask

    task automatic check_port(input string port, input [191:0] want, input [191:0] got);
        if (want !== got)
            fail_line(port, want, got);
    endtask

    // The delay after $finish keeps the caller from running on in this time step.
    task automatic abort(input string reason);
        $display("BENCH FAIL test %s %s", test, reason);
        finished = 1'b1;
        $finish;
        #1;
    endtask

    // ------------------------------------------------------------------------
    // Stimulus and comparison
    // ------------------------------------------------------------------------

    task automatic apply(input [WIDTH-1:0] word);
        rst_n         = word[I_RST_N];
        ctrl_rst_n    = word[I_CTRL_RST_N];
        smp_valid     = word[I_SMP_VALID];
        smp_data      = word[I_SMP_DATA +: 144];
        s_axi_awaddr  = word[I_AWADDR +: 12];
        s_axi_awvalid = word[I_AWVALID];
        s_axi_wdata   = word[I_WDATA +: 32];
        s_axi_wstrb   = word[I_WSTRB +: 4];
        s_axi_wvalid  = word[I_WVALID];
        s_axi_bready  = word[I_BREADY];
        s_axi_araddr  = word[I_ARADDR +: 12];
        s_axi_arvalid = word[I_ARVALID];
        s_axi_rready  = word[I_RREADY];
        scan_en       = word[I_SCAN_EN];
        scan_in       = word[I_SCAN_IN +: 18];
    endtask

    task automatic compare(input [WIDTH-1:0] want);
        integer symbol;
        if (want[O_MASK_DEC]) begin
            if (dec_data !== want[O_DEC_DATA +: 192])
                for (symbol = 0; symbol < 24; symbol = symbol + 1)
                    check_port($sformatf("dec_data[symbol %0d]", symbol),
                               192'(want[O_DEC_DATA + 8 * symbol +: 8]),
                               192'(dec_data[8 * symbol +: 8]));
            check_port("dec_valid", 192'(want[O_DEC_VALID]), 192'(dec_valid));
        end
        if (want[O_MASK_AXI]) begin
            check_port("s_axi_awready", 192'(want[O_AWREADY]), 192'(s_axi_awready));
            check_port("s_axi_wready", 192'(want[O_WREADY]), 192'(s_axi_wready));
            check_port("s_axi_bresp", 192'(want[O_BRESP +: 2]), 192'(s_axi_bresp));
            check_port("s_axi_bvalid", 192'(want[O_BVALID]), 192'(s_axi_bvalid));
            check_port("s_axi_arready", 192'(want[O_ARREADY]), 192'(s_axi_arready));
            check_port("s_axi_rdata", 192'(want[O_RDATA +: 32]), 192'(s_axi_rdata));
            check_port("s_axi_rresp", 192'(want[O_RRESP +: 2]), 192'(s_axi_rresp));
            check_port("s_axi_rvalid", 192'(want[O_RVALID]), 192'(s_axi_rvalid));
        end
    endtask

    // Throughput and cursor latency, from the ports alone
    task automatic measure(input [WIDTH-1:0] word);
        if (word[I_WINDOW]) begin
            if (window_lines == 0)
                window_start_ns = $realtime;
            window_end_ns = $realtime;
            window_lines = window_lines + 1;
            window_rows = window_rows + (dec_valid === 1'b1 ? 1 : 0);
        end
        if (probe_line >= 0 && latency < 0 && line > probe_line && dec_data !== probe_baseline)
            latency = line - probe_line;
        if (word[I_PROBE]) begin
            if (probe_line >= 0)
                abort("has two probe lines");
            probe_line = line;
            probe_baseline = dec_data;
        end
    endtask

    // ------------------------------------------------------------------------
    // Player
    // ------------------------------------------------------------------------

    // Both clocks are driven from this one process so that ctrl_clk rises in
    // the same time step as every even clk edge, with no race between them.
    initial begin : player
        real    half_ns;
        real    lead_ns;

        finished       = 1'b0;
        fails          = 0;
        window_lines   = 0;
        window_rows    = 0;
        probe_line     = -1;
        latency        = -1;
        deadline_ns    = 0.0;
        clk            = 1'b0;
        ctrl_clk       = 1'b0;

        if (!$value$plusargs("test=%s", test))
            abort("needs +test=NAME");
        if (!$value$plusargs("period_ns=%f", period_ns))
            abort("needs +period_ns");
        if (period_ns <= 0.0)
            abort("has a period of zero");
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "build/vectors";
        in_file  = {vectors, "/", test, ".in.hex"};
        out_file = {vectors, "/", test, ".out.hex"};

        // Load
        $readmemh(in_file, in_vectors);
        $readmemh(out_file, out_vectors);
        if (in_vectors[0][63:32] !== MAGIC || out_vectors[0] !== in_vectors[0])
            abort({"has no readable vectors ", in_file, " and ", out_file});
        line_count = in_vectors[0][31:0];
        if (line_count < 1 || line_count > MAX_LINES)
            abort($sformatf("has a cycle count of %0d", line_count));
        if (in_vectors[line_count + 1] !== in_vectors[0] || out_vectors[line_count + 1] !== out_vectors[0])
            abort("has truncated vectors");

        half_ns     = period_ns / 2.0;
        lead_ns     = period_ns / 8.0;
        deadline_ns = (line_count + 64) * period_ns;

        // Cycle c: inputs after the falling edge, outputs checked just before rising edge c
        for (line = 0; line < line_count; line = line + 1) begin
            stimulus = in_vectors[line + 1];
            expected = out_vectors[line + 1];
            apply(stimulus);
            #(half_ns - lead_ns);
            compare(expected);
            measure(stimulus);
            if (fails >= MAX_FAILS)
                abort($sformatf("stopped after %0d mismatches", fails));
            #(lead_ns);
            clk = 1'b1;
            ctrl_clk = (line % 2 == 0);
            #(half_ns);
            clk = 1'b0;
        end

        // Figures
        $display("FIGURE cycles %0d", line_count);
        if (window_lines > 0) begin
            $display("FIGURE symbols_per_cycle %0.3f", 24.0 * window_rows / window_lines);
            $display("FIGURE sustained_start_ns %0.3f", window_start_ns);
            $display("FIGURE sustained_end_ns %0.3f", window_end_ns);
        end
        if (probe_line >= 0) begin
            if (latency < 0)
                abort("saw no decision for the probe pulse");
            $display("FIGURE cursor_latency_cycles %0d", latency);
        end

        finished = 1'b1;
        if (fails > 0)
            $display("BENCH FAIL test %s %0d mismatches", test, fails);
        else
            $display("BENCH PASS");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin : watchdog
        #1;
        wait (deadline_ns > 0.0);
        #(deadline_ns);
        if (!finished) begin
            $display("BENCH FAIL test %s watchdog at %0.1f ns, cycle %0d", test, $realtime, line);
            $finish;
        end
    end

endmodule
