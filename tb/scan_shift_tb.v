// ============================================================================
// scan_shift_tb.v
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam WIDTH = 18;

    reg              clk;
    reg              ctrl_clk;
    reg              scan_en;
    reg  [WIDTH-1:0] scan_in;
    wire [WIDTH-1:0] scan_out;

    `include "scan_shift_dut.vh"

    // ------------------------------------------------------------------------
    // Chain table and pattern state
    // ------------------------------------------------------------------------

    reg [31:0] chain_table [0:WIDTH-1];
    reg [30:0] source      [0:WIDTH-1];
    reg [30:0] expected    [0:WIDTH-1];
    integer    checked     [0:WIDTH-1];
    integer    mismatches  [0:WIDTH-1];
    integer    unknown     [0:WIDTH-1];
    integer    first_error [0:WIDTH-1];

    reg [1023:0] table_file;
    integer      chains;
    integer      cycles;
    integer      pattern;
    integer      seed;
    integer      edge_count;
    integer      chain;
    integer      length;
    reg          want;

    function [30:0] prbs_step(input [30:0] state);
        prbs_step = {state[29:0], state[30] ^ state[27]};
    endfunction

    function [30:0] prbs_seed(input integer chain_index, input integer run_seed);
        begin
            prbs_seed = 31'h2545F491 ^ (chain_index * 31'h09E3779B) ^ run_seed[30:0];
            if (prbs_seed == 31'd0) begin
                prbs_seed = 31'd1;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Each pattern bit is driven 1.25 ns after a rising edge and is expected
    // at scan_out, with the chain's polarity, exactly length edges later.
    initial begin
        if (!$value$plusargs("table=%s", table_file) || !$value$plusargs("chains=%d", chains)
                || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%d", pattern)) begin
            $display("SCAN SHIFT ERROR: +table, +chains, +cycles and +pattern are required");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        for (chain = 0; chain < WIDTH; chain = chain + 1) begin
            chain_table[chain] = 32'd0;
        end
        $readmemh(table_file, chain_table, 0, chains - 1);

        clk      = 1'b0;
        ctrl_clk = 1'b0;
        scan_en  = 1'b1;
        scan_in  = {WIDTH{1'b0}};
        for (chain = 0; chain < WIDTH; chain = chain + 1) begin
            source[chain]      = prbs_seed(chain, seed);
            expected[chain]    = prbs_seed(chain, seed);
            checked[chain]     = 0;
            mismatches[chain]  = 0;
            unknown[chain]     = 0;
            first_error[chain] = -1;
            scan_in[chain]     = source[chain][30];
        end

        for (edge_count = 1; edge_count <= cycles; edge_count = edge_count + 1) begin
            #2.5;
            clk      = 1'b1;
            ctrl_clk = 1'b1;
            #1.25;

            for (chain = 0; chain < chains; chain = chain + 1) begin
                length = chain_table[chain][31:1];
                if (length != 0 && edge_count >= length && edge_count - length < pattern) begin
                    want = expected[chain][30] ^ chain_table[chain][0];
                    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                        unknown[chain] = unknown[chain] + 1;
                        if (first_error[chain] < 0) first_error[chain] = edge_count;
                    end else if (scan_out[chain] !== want) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (first_error[chain] < 0) first_error[chain] = edge_count;
                    end
                    checked[chain]  = checked[chain] + 1;
                    expected[chain] = prbs_step(expected[chain]);
                end
                source[chain]  = prbs_step(source[chain]);
                scan_in[chain] = source[chain][30];
            end

            #1.25;
            clk      = 1'b0;
            ctrl_clk = 1'b0;
        end

        // ------------------------------------------------------------------------
        // Results
        // ------------------------------------------------------------------------

        for (chain = 0; chain < chains; chain = chain + 1) begin
            $display("CHAIN %0d length %0d checked %0d mismatches %0d unknown %0d first %0d",
                     chain, chain_table[chain][31:1], checked[chain], mismatches[chain],
                     unknown[chain], first_error[chain]);
        end
        $display("SCAN SHIFT DONE edges %0d pattern %0d seed %0d", cycles, pattern, seed);
        $finish;
    end

endmodule
