module tnr_sram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [63:0] wmask,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    reg        enable_q;
    reg        write_q;
    reg [8:0]  addr_q;
    reg [63:0] wdata_q;
    reg [63:0] wmask_q;
    reg        capture_q;
    reg [63:0] rdata_q;
    wire [63:0] macro_dout;

    // pin registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
            capture_q <= 1'b0;
        end else begin
            enable_q <= enable;
            write_q <= write;
            capture_q <= enable_q & ~write_q;
        end
    end

    always @(posedge clk) begin
        addr_q <= addr;
        wdata_q <= wdata;
        wmask_q <= wmask;
    end

    // capture the read word once, in the cycle after the read
    wire read_data_clock;

    tnr_clock_gate u_gate_read_data (
        .clk(clk),
        .enable(capture_q),
        .test_enable(scan_en),
        .gclk(read_data_clock)
    );

    always @(posedge read_data_clock) begin
        rdata_q <= macro_dout;
    end

    assign rdata = rdata_q;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable_q),
        .A_WEN(enable_q & write_q),
        .A_REN(enable_q & ~write_q),
        .A_ADDR(addr_q),
        .A_DIN(wdata_q),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(wmask_q),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

endmodule
