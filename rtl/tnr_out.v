module tnr_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         luma_valid,
    input  wire [319:0] luma_data,
    input  wire [3:0]   luma_tag,
    input  wire         chroma_valid,
    input  wire [319:0] chroma_data,
    output wire         row_ready,

    output wire [39:0]  dma_out_tdata,
    output wire         dma_out_tvalid,
    input  wire         dma_out_tready,
    output wire         dma_out_tlast,
    output wire [2:0]   dma_out_tuser
);

    // two rows of both planes, each a register of its own on its own gated clock
    wire [319:0] luma_q [0:1];
    wire [319:0] chroma_q [0:1];
    wire [3:0]  tag_q [0:1];
    reg  [1:0]  count_q;
    reg         write_index_q;
    reg         read_index_q;
    reg  [3:0]  beat_q;

    reg  [39:0] tdata_q;
    reg         tvalid_q;
    reg         tlast_q;
    reg  [2:0]  tuser_q;

    wire        row_take = luma_valid & chroma_valid & (count_q != 2'd2);
    wire        beat_load = (count_q != 2'd0) & (~tvalid_q | dma_out_tready);
    wire        row_done = beat_load & (beat_q == 4'd15);

    assign row_ready = row_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 2'd0;
            write_index_q <= 1'b0;
            read_index_q <= 1'b0;
        end else begin
            count_q <= count_q + {1'b0, row_take} - {1'b0, row_done};
            if (row_take) begin
                write_index_q <= ~write_index_q;
            end
            if (row_done) begin
                read_index_q <= ~read_index_q;
            end
        end
    end

    // row store, a gate a word
    genvar word;
    generate
        for (word = 0; word < 2; word = word + 1) begin : gen_word
            wire word_clock;

            tnr_clock_gate u_gate (
                .clk(clk),
                .enable(row_take & (write_index_q == word)),
                .test_enable(scan_en),
                .gclk(word_clock)
            );

            reg  [319:0] luma_row_q;
            reg  [319:0] chroma_row_q;
            reg  [3:0]  tag_row_q;

            always @(posedge word_clock) begin
                luma_row_q <= luma_data;
                chroma_row_q <= chroma_data;
                tag_row_q <= luma_tag;
            end

            assign luma_q[word] = luma_row_q;
            assign chroma_q[word] = chroma_row_q;
            assign tag_q[word] = tag_row_q;
        end
    endgenerate

    // pixel pair: Y0, Cb, Y1, Cr from bit 0 up
    wire [319:0] luma_row = luma_q[read_index_q];
    wire [319:0] chroma_row = chroma_q[read_index_q];
    wire [3:0]  row_tag = tag_q[read_index_q];
    wire [19:0] luma_pair = luma_row[20*beat_q +: 20];
    wire [19:0] chroma_pair = chroma_row[20*beat_q +: 20];
    wire [39:0] beat = {chroma_pair[19:10], luma_pair[19:10], chroma_pair[9:0], luma_pair[9:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tvalid_q <= 1'b0;
        end else if (beat_load) begin
            tvalid_q <= 1'b1;
        end else if (dma_out_tready) begin
            tvalid_q <= 1'b0;
        end
    end

    // next beat
    wire        beat_clock;

    // open in reset as well, so that the reset value is taken at a clock edge in a
    // two-state simulation, which sees no reset edge when it starts in reset
    tnr_clock_gate u_gate_beat (
        .clk(clk),
        .enable(~rst_n | beat_load),
        .test_enable(scan_en),
        .gclk(beat_clock)
    );

    always @(posedge beat_clock or negedge rst_n) begin
        if (!rst_n) begin
            beat_q <= 4'd0;
            tlast_q <= 1'b0;
            tuser_q <= 3'd0;
        end else begin
            beat_q <= beat_q + 4'd1;
            tlast_q <= row_tag[0] & (beat_q == 4'd15);
            tuser_q <= {row_tag[2:1], row_tag[3] & (beat_q == 4'd0)};
        end
    end

    always @(posedge beat_clock) begin
        tdata_q <= beat;
    end

    assign dma_out_tdata = tdata_q;
    assign dma_out_tvalid = tvalid_q;
    assign dma_out_tlast = tlast_q;
    assign dma_out_tuser = tuser_q;

endmodule
