// ============================================================================
// ffe_reset_sync.v
// Reset synchronizers of one clock domain
// ============================================================================

module ffe_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire sync_rst_n,
    output wire gate_rst_n
);

    reg sync_first;
    reg sync_second;
    reg gate_first;
    reg gate_second;

    // Synchronous assertion and release
    always @(posedge clk) begin
        sync_first  <= rst_n;
        sync_second <= sync_first;
    end

    // Asynchronous assertion, for the handshake gates only
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_first  <= 1'b0;
            gate_second <= 1'b0;
        end else begin
            gate_first  <= 1'b1;
            gate_second <= gate_first;
        end
    end

    assign sync_rst_n = sync_second;
    assign gate_rst_n = gate_second;

endmodule
