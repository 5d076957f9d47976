module tnr_sad_lane (
    input  wire       clk,
    input  wire       scan_en,
    input  wire       enable,
    input  wire [9:0] current_sample,
    input  wire [9:0] reference_sample,
    output wire [9:0] difference
);

    wire gclk;

    tnr_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gclk(gclk)
    );

    // absolute difference
    wire [10:0] delta = {1'b0, current_sample} - {1'b0, reference_sample};
    wire [9:0]  magnitude = delta[10] ? 10'd0 - delta[9:0] : delta[9:0];

    reg  [9:0]  difference_q;

    always @(posedge gclk) begin
        difference_q <= magnitude;
    end

    assign difference = difference_q;

endmodule
