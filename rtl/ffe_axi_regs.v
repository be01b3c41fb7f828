// ============================================================================
// ffe_axi_regs.v
// AXI4-Lite slave and control-side registers
// ============================================================================

module ffe_axi_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        gate_rst_n,

    // Byte address bits and reserved data bits are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,

    input  wire        core_clk,
    input  wire        core_reset_stage_n,
    input  wire [31:0] readback,
    output wire [6:0]  read_word,
    output reg         request_valid,
    output wire [6:0]  request_word,
    output wire [15:0] request_data,

    output reg  [15:0] tile_enable,
    output reg  [15:0] adapt_enable,
    output reg  [2:0]  mu,
    output reg  [13:0] level,
    output reg  [3:0]  soft_shift,
    output reg  [3:0]  search_enable,
    output reg  [5:0]  search_threshold,
    output reg  [15:0] search_dwell
);

`include "ffe_params.vh"

    localparam [31:0] IDENTITY = 32'h46464500 + TAPS_PER_TILE;
    localparam [1:0]  TAP_END  = TAPS_PER_TILE;
    localparam [1:0]  OKAY     = 2'b00;
    localparam [1:0]  SLVERR   = 2'b10;

    localparam [9:0]  WORD_ID               = 10'h000;
    localparam [9:0]  WORD_TILE_ENABLE      = 10'h001;
    localparam [9:0]  WORD_ADAPT_ENABLE     = 10'h002;
    localparam [9:0]  WORD_MU               = 10'h003;
    localparam [9:0]  WORD_LEVEL            = 10'h004;
    localparam [9:0]  WORD_SOFT_SHIFT       = 10'h005;
    localparam [9:0]  WORD_SEARCH_ENABLE    = 10'h006;
    localparam [9:0]  WORD_SEARCH_THRESHOLD = 10'h007;
    localparam [9:0]  WORD_SEARCH_DWELL     = 10'h008;
    localparam [9:0]  WORD_STATUS           = 10'h010;
    localparam [9:0]  WORD_DEPTH_1          = 10'h014;
    localparam [9:0]  WORD_DEPTH_3          = 10'h016;
    localparam [9:0]  WORD_TAP_CLEAR        = 10'h017;
    localparam [9:0]  WORD_OFFSET_0         = 10'h020;
    localparam [9:0]  WORD_OFFSET_15        = 10'h02f;
    localparam [9:0]  WORD_TAP_0            = 10'h040;
    localparam [9:0]  WORD_TAP_LAST         = 10'h07f;

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------

    function control_side;
        input [9:0] word;
        begin
            control_side = word <= WORD_SEARCH_DWELL;
        end
    endfunction

    // STATUS to TAP_CLEAR, OFFSETi, and TAPi_t below the tap count
    function core_side;
        input [9:0] word;
        begin
            core_side = (word >= WORD_STATUS && word <= WORD_TAP_CLEAR) ||
                        (word >= WORD_OFFSET_0 && word <= WORD_OFFSET_15) ||
                        (word >= WORD_TAP_0 && word <= WORD_TAP_LAST && word[1:0] < TAP_END);
        end
    endfunction

    function read_only;
        input [9:0] word;
        begin
            read_only = (word == WORD_ID) || (word >= WORD_DEPTH_1 && word <= WORD_DEPTH_3);
        end
    endfunction

    // This copy of the core reset register is the module's only flip-flop on
    // the core clock. It is kept here so that it is placed in the north band,
    // beside the view below.
    reg core_rst_n;

    always @(posedge core_clk) begin
        core_rst_n <= core_reset_stage_n;
    end

    // Control side's view of the core reset
    reg core_view_n;

    always @(posedge clk) begin
        core_view_n <= core_rst_n;
    end

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------

    reg        write_ready;
    reg        write_stage_1;
    reg [9:0]  write_word_1;
    reg [15:0] write_data_1;
    reg [3:0]  write_strobe_1;
    reg        write_stage_2;
    reg [6:0]  write_word_2;
    reg [15:0] write_data_2;
    reg        write_core_2;
    reg        write_fault_2;
    reg        write_response;

    wire write_idle      = !write_ready && !write_stage_1 && !write_stage_2 && !write_response;
    wire write_handshake = write_ready && s_axi_awvalid && s_axi_wvalid;
    wire write_error     = write_fault_2 || (write_core_2 && !core_view_n);
    wire write_done      = write_stage_2 && !write_error;
    wire write_control   = write_done && !write_core_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ready   <= 1'b0;
            write_stage_1 <= 1'b0;
            write_stage_2 <= 1'b0;
        end else begin
            write_ready   <= write_idle && s_axi_awvalid && s_axi_wvalid;
            write_stage_1 <= write_handshake;
            write_stage_2 <= write_stage_1;
        end
    end

    // Stage 1, capture
    always @(posedge clk) begin
        if (write_handshake) begin
            write_word_1    <= s_axi_awaddr[11:2];
            write_data_1    <= s_axi_wdata[15:0];
            write_strobe_1  <= s_axi_wstrb;
        end
    end

    // Stage 2, decode
    always @(posedge clk) begin
        if (write_stage_1) begin
            write_word_2  <= write_word_1[6:0];
            write_data_2  <= write_data_1;
            write_core_2  <= core_side(write_word_1);
            write_fault_2 <= !(control_side(write_word_1) || core_side(write_word_1)) ||
                             read_only(write_word_1) ||
                             (write_strobe_1 != 4'hf);
        end
    end

    // Response, at the edge that performs the write
    always @(posedge clk) begin
        if (!rst_n) begin
            write_response <= 1'b0;
            s_axi_bresp    <= OKAY;
        end else if (write_stage_2) begin
            write_response <= 1'b1;
            s_axi_bresp    <= write_error ? SLVERR : OKAY;
        end else if (s_axi_bready) begin
            write_response <= 1'b0;
        end
    end

    // Core-side write, held for one control cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= write_done && write_core_2;
        end
    end

    assign request_word = write_word_2;
    assign request_data = write_data_2;

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_enable      <= 16'd0;
            adapt_enable     <= 16'd0;
            mu               <= 3'd4;
            level            <= 14'd256;
            soft_shift       <= 4'd4;
            search_enable    <= 4'd0;
            search_threshold <= 6'd4;
            search_dwell     <= 16'd1024;
        end else if (write_control) begin
            case ({3'd0, write_word_2})
                WORD_TILE_ENABLE:      tile_enable      <= write_data_2[15:0];
                WORD_ADAPT_ENABLE:     adapt_enable     <= write_data_2[15:0];
                WORD_MU:               mu               <= write_data_2[2:0];
                WORD_LEVEL:            level            <= write_data_2[13:0];
                WORD_SOFT_SHIFT:       soft_shift       <= write_data_2[3:0];
                WORD_SEARCH_ENABLE:    search_enable    <= write_data_2[3:0];
                WORD_SEARCH_THRESHOLD: search_threshold <= write_data_2[5:0];
                WORD_SEARCH_DWELL:     search_dwell     <= write_data_2[15:0];
                default:               ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    reg        read_ready;
    reg        read_pending;
    reg [9:0]  read_address;
    reg        read_response;
    reg [31:0] control_data;

    wire read_idle      = !read_ready && !read_pending && !read_response;
    wire read_handshake = read_ready && s_axi_arvalid;
    wire read_core      = core_side(read_address);
    wire read_error     = !(control_side(read_address) || read_core) || (read_core && !core_view_n);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_ready   <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            read_ready   <= read_idle && s_axi_arvalid;
            read_pending <= read_handshake;
        end
    end

    always @(posedge clk) begin
        if (read_handshake) begin
            read_address <= s_axi_araddr[11:2];
        end
    end

    assign read_word = read_address[6:0];

    always @(*) begin
        case (read_address)
            WORD_ID:               control_data = IDENTITY;
            WORD_TILE_ENABLE:      control_data = {16'd0, tile_enable};
            WORD_ADAPT_ENABLE:     control_data = {16'd0, adapt_enable};
            WORD_MU:               control_data = {29'd0, mu};
            WORD_LEVEL:            control_data = {18'd0, level};
            WORD_SOFT_SHIFT:       control_data = {28'd0, soft_shift};
            WORD_SEARCH_ENABLE:    control_data = {28'd0, search_enable};
            WORD_SEARCH_THRESHOLD: control_data = {26'd0, search_threshold};
            WORD_SEARCH_DWELL:     control_data = {16'd0, search_dwell};
            default:               control_data = 32'd0;
        endcase
    end

    // Core-side data comes from the core readback register
    always @(posedge clk) begin
        if (!rst_n) begin
            read_response <= 1'b0;
            s_axi_rdata   <= 32'd0;
            s_axi_rresp   <= OKAY;
        end else if (read_pending) begin
            read_response <= 1'b1;
            s_axi_rdata   <= read_error ? 32'd0 : read_core ? readback : control_data;
            s_axi_rresp   <= read_error ? SLVERR : OKAY;
        end else if (s_axi_rready) begin
            read_response <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Handshake outputs
    // ------------------------------------------------------------------------

    assign s_axi_awready = write_ready & gate_rst_n;
    assign s_axi_wready  = write_ready & gate_rst_n;
    assign s_axi_bvalid  = write_response & gate_rst_n;
    assign s_axi_arready = read_ready & gate_rst_n;
    assign s_axi_rvalid  = read_response & gate_rst_n;

endmodule
