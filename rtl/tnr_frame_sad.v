module tnr_frame_sad (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        scan_en,
    input  wire        block_valid,
    input  wire [6:0]  block_x,
    input  wire [5:0]  block_y,
    input  wire [71:0] block_sads,
    input  wire [6:0]  blocks_w,
    input  wire [5:0]  blocks_h,
    input  wire [1:0]  frame_number,
    output wire [31:0] fsad
);

    // decided block
    wire [1:0]  block_index = {block_y[0], block_x[0]};
    wire [17:0] block_sad = block_sads[18 * block_index +: 18];
    wire        frame_first = (block_x == 7'd0) & (block_y == 6'd0);
    wire        frame_last = (block_x == blocks_w - 7'd1) & (block_y == blocks_h - 6'd1);

    // frame sum
    reg  [29:0] sum_q;
    wire [29:0] sum_next = (frame_first ? 30'd0 : sum_q) + {12'd0, block_sad};
    wire        sum_clock;

    tnr_clock_gate u_gate_sum (
        .clk(clk),
        .enable(block_valid),
        .test_enable(scan_en),
        .gclk(sum_clock)
    );

    always @(posedge sum_clock or negedge rst_n) begin
        if (!rst_n) begin
            sum_q <= 30'd0;
        end else begin
            sum_q <= sum_next;
        end
    end

    // held word and request, core side
    reg         request_q;
    reg  [31:0] held_q;
    wire        ack_seen;
    wire        hold = block_valid & frame_last & ~request_q & ~ack_seen;
    wire        held_clock;

    tnr_clock_gate u_gate_held (
        .clk(clk),
        .enable(hold),
        .test_enable(scan_en),
        .gclk(held_clock)
    );

    always @(posedge held_clock) begin
        held_q <= {frame_number, sum_next};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
        end else if (hold) begin
            request_q <= 1'b1;
        end else if (ack_seen) begin
            request_q <= 1'b0;
        end
    end

    // the handshake's synchronizers have no reset, so that each side sees the
    // other's level as soon as its own reset ends
    wire request_seen;

    tnr_sync u_request_sync (
        .clk(cfg_clk),
        .rst_n(1'b1),
        .d(request_q),
        .q(request_seen)
    );

    reg ack_q;

    tnr_sync u_ack_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(ack_q),
        .q(ack_seen)
    );

    // acknowledge and FSAD, register side
    // a request that stands across a register reset is acknowledged without
    // loading, so that the first value after the reset comes from a later frame
    reg         armed_q;
    reg  [31:0] fsad_q;
    wire        take = request_seen & ~ack_q;
    wire        fsad_clock;

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            ack_q <= 1'b0;
            armed_q <= 1'b0;
        end else begin
            if (take) begin
                ack_q <= 1'b1;
            end else if (!request_seen) begin
                ack_q <= 1'b0;
            end
            if (!request_seen) begin
                armed_q <= 1'b1;
            end
        end
    end

    // open in reset, since a two-state simulation sees no reset edge at time zero
    tnr_clock_gate u_gate_fsad (
        .clk(cfg_clk),
        .enable(~cfg_rst_n | (take & armed_q)),
        .test_enable(scan_en),
        .gclk(fsad_clock)
    );

    always @(posedge fsad_clock or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            fsad_q <= 32'd0;
        end else begin
            fsad_q <= held_q;
        end
    end

    assign fsad = fsad_q;

endmodule
