// ============================================================================
// ffe_fifo.v
// Echo delay FIFO of three macros
// ============================================================================

module ffe_fifo (
    input  wire         clk,
    input  wire         reset_stage_n,
    input  wire [5:0]   write_pointer,
    input  wire [6:0]   fill_count,
    input  wire [5:0]   depth,
    input  wire [143:0] write_data,
    input  wire         write_valid,
    output reg  [143:0] read_data,
    output reg          read_valid
);

    // A read never meets the write on one address, because depth is 1 to 63
    wire [5:0]   read_address = write_pointer - depth;
    wire [191:0] write_word   = {47'd0, write_valid, write_data};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [191:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    reg          filled;

    // Local core reset register
    reg          rst_n;

    always @(posedge clk) begin
        rst_n <= reset_stage_n;
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    ffe_fifo_ram u_ram_0 (
        .clk           (clk),
        .write_address (write_pointer),
        .write_data    (write_word[63:0]),
        .read_address  (read_address),
        .read_data     (read_word[63:0])
    );

    ffe_fifo_ram u_ram_1 (
        .clk           (clk),
        .write_address (write_pointer),
        .write_data    (write_word[127:64]),
        .read_address  (read_address),
        .read_data     (read_word[127:64])
    );

    ffe_fifo_ram u_ram_2 (
        .clk           (clk),
        .write_address (write_pointer),
        .write_data    (write_word[191:128]),
        .read_address  (read_address),
        .read_data     (read_word[191:128])
    );

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    // Fill check, taken in the cycle of the read address
    always @(posedge clk) begin
        if (!rst_n) begin
            filled <= 1'b0;
        end else begin
            filled <= fill_count >= {1'b0, depth};
        end
    end

    // The macro read spends most of the period, so the data is registered here
    always @(posedge clk) begin
        if (!rst_n) begin
            read_data  <= 144'd0;
            read_valid <= 1'b0;
        end else begin
            read_data  <= read_word[143:0];
            read_valid <= read_word[144] & filled;
        end
    end

endmodule
