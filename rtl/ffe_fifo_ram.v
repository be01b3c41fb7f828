// ============================================================================
// ffe_fifo_ram.v
// Wrapper of one 64x64 register file macro
// ============================================================================

module ffe_fifo_ram (
    input  wire        clk,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data
);

    // One write and one read in every cycle
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (1'b1),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (1'b1),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
