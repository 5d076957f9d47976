module tnr_fill (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [39:0]  dma_ref_tdata,
    input  wire         dma_ref_tvalid,
    output wire         dma_ref_tready,
    input  wire         dma_ref_tlast,
    input  wire [2:0]   dma_ref_tuser,

    input  wire         enable,
    input  wire         hunt,
    output wire         sof_waiting,
    output wire [1:0]   sof_number,
    input  wire         sof_accept,
    input  wire         sof_drop,

    output wire [11:0]  strip,
    output wire [5:0]   line,
    input  wire         line_allow,
    output wire [11:0]  strips_done,
    output wire [5:0]   lines_done,

    output wire         luma_wr_valid,
    output wire [8:0]   luma_wr_addr0,
    output wire [8:0]   luma_wr_addr1,
    output wire [63:0]  luma_wr_data0,
    output wire [63:0]  luma_wr_data1,
    output wire [63:0]  luma_wr_mask0,
    output wire [63:0]  luma_wr_mask1,
    output wire         chroma_wr_valid,
    output wire [8:0]   chroma_wr_addr0,
    output wire [8:0]   chroma_wr_addr1,
    output wire [63:0]  chroma_wr_data0,
    output wire [63:0]  chroma_wr_data1,
    output wire [63:0]  chroma_wr_mask0,
    output wire [63:0]  chroma_wr_mask1
);

    // two-beat port fifo behind a registered tready
    reg  [1:0]  fifo_count_q;
    reg  [43:0] fifo_head_q;
    reg  [43:0] fifo_tail_q;
    reg         tready_q;

    wire        head_valid = (fifo_count_q != 2'd0);
    wire        push = dma_ref_tvalid & tready_q;
    wire        pop;
    wire [43:0] beat_in = {dma_ref_tlast, dma_ref_tuser, dma_ref_tdata};
    wire [1:0]  fifo_count_next = fifo_count_q + {1'b0, push} - {1'b0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count_q <= 2'd0;
            tready_q <= 1'b0;
        end else begin
            fifo_count_q <= fifo_count_next;
            tready_q <= enable & (fifo_count_next != 2'd2);
        end
    end

    wire        head_from_tail = pop & (fifo_count_q == 2'd2);
    wire        head_from_port = push & ((fifo_count_q == 2'd0) | pop);
    wire        head_clock;
    wire        tail_clock;

    tnr_clock_gate u_gate_head (
        .clk(clk),
        .enable(head_from_tail | head_from_port),
        .test_enable(scan_en),
        .gclk(head_clock)
    );

    tnr_clock_gate u_gate_tail (
        .clk(clk),
        .enable(push & (fifo_count_q == 2'd1) & ~pop),
        .test_enable(scan_en),
        .gclk(tail_clock)
    );

    always @(posedge head_clock) begin
        if (head_from_tail) begin
            fifo_head_q <= fifo_tail_q;
        end else begin
            fifo_head_q <= beat_in;
        end
    end

    always @(posedge tail_clock) begin
        fifo_tail_q <= beat_in;
    end

    assign dma_ref_tready = tready_q;

    wire [39:0] head_data = fifo_head_q[39:0];
    wire        head_sof = fifo_head_q[40];
    wire [1:0]  head_number = fifo_head_q[42:41];
    wire        head_last = fifo_head_q[43];

    // frame-start hunt
    wire        hunting = hunt & ~sof_accept;
    wire        hunt_discard = hunting & head_valid & (~head_sof | sof_drop);

    assign sof_waiting = hunting & head_valid & head_sof;
    assign sof_number = head_number;

    // position of the head beat in its strip line
    reg  [3:0]  beat_q;
    reg  [5:0]  line_q;
    reg  [11:0] strip_q;
    reg  [1:0]  phase_q;
    reg         closing_q;

    wire [4:0]  pair = {1'b0, beat_q} + {3'd0, phase_q};
    wire [1:0]  word_pair = (pair < 5'd6) ? 2'd0 : (pair < 5'd12) ? 2'd1 : 2'd2;
    wire [2:0]  position = (word_pair == 2'd0) ? pair[2:0] : (word_pair == 2'd1) ? pair[2:0] - 3'd6 : pair[2:0] - 3'd4;
    wire        line_end = (beat_q == 4'd15);
    wire        completes = (position == 3'd5) | line_end;
    wire        first_write = completes & (word_pair == 2'd0);
    wire        write_allowed = ~closing_q & (~first_write | line_allow);

    // the phase of the next strip takes effect only after the last write of this one
    wire        strip_closing = closing_q & (line_q == 6'd47);
    wire        take_beat = enable & ~hunting & head_valid & ~strip_closing & (~completes | write_allowed);
    wire        write_beat = take_beat & completes;

    assign pop = enable & (hunt_discard | take_beat);

    // pair buffer, one word pair of both planes
    reg  [99:0] luma_buffer_q;
    reg  [99:0] chroma_buffer_q;

    wire [19:0] luma_pair = {head_data[29:20], head_data[9:0]};
    wire [19:0] chroma_pair = {head_data[39:30], head_data[19:10]};

    genvar slot;
    generate
        for (slot = 0; slot < 5; slot = slot + 1) begin : gen_buffer
            // slot 4 also takes any higher position
            wire slot_hit = (slot < 4) ? (position == slot) : position[2];
            wire slot_clock;

            tnr_clock_gate u_gate (
                .clk(clk),
                .enable(take_beat & ~completes & slot_hit),
                .test_enable(scan_en),
                .gclk(slot_clock)
            );

            always @(posedge slot_clock) begin
                luma_buffer_q[20*slot +: 20] <= luma_pair;
                chroma_buffer_q[20*slot +: 20] <= chroma_pair;
            end
        end
    endgenerate

    // the completing beat joins the buffer on its way to the write registers
    wire [119:0] luma_words;
    wire [119:0] chroma_words;

    generate
        for (slot = 0; slot < 5; slot = slot + 1) begin : gen_merge
            assign luma_words[20*slot +: 20] = (position == slot) ? luma_pair : luma_buffer_q[20*slot +: 20];
            assign chroma_words[20*slot +: 20] = (position == slot) ? chroma_pair : chroma_buffer_q[20*slot +: 20];
        end
    endgenerate

    assign luma_words[119:100] = luma_pair;
    assign chroma_words[119:100] = chroma_pair;

    // registered double write
    reg         wr_valid_q;
    reg  [1:0]  wr_phase_q;
    reg  [1:0]  wr_pair_q;
    reg  [8:0]  wr_addr0_q;
    reg  [8:0]  wr_addr1_q;
    reg  [59:0] luma_even_q;
    reg  [59:0] luma_odd_q;
    reg  [59:0] chroma_even_q;
    reg  [59:0] chroma_odd_q;

    wire [2:0]  bank0_offset = (phase_q == 2'd0) ? 3'd0 : (phase_q == 2'd1) ? 3'd3 : 3'd5;
    wire [2:0]  bank1_offset = (phase_q == 2'd0) ? 3'd0 : (phase_q == 2'd1) ? 3'd2 : 3'd5;
    wire [8:0]  line_address = {line_q, 3'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid_q <= 1'b0;
        end else begin
            wr_valid_q <= write_beat;
        end
    end

    wire        write_clock;

    tnr_clock_gate u_gate_write (
        .clk(clk),
        .enable(write_beat),
        .test_enable(scan_en),
        .gclk(write_clock)
    );

    always @(posedge write_clock) begin
        wr_phase_q <= phase_q;
        wr_pair_q <= word_pair;
        wr_addr0_q <= line_address + {6'd0, bank0_offset} + {7'd0, word_pair};
        wr_addr1_q <= line_address + {6'd0, bank1_offset} + {7'd0, word_pair};
        luma_even_q <= luma_words[59:0];
        luma_odd_q <= luma_words[119:60];
        chroma_even_q <= chroma_words[59:0];
        chroma_odd_q <= chroma_words[119:60];
    end

    // masks keep the strip's own 32 samples; bits 63:60 are written as zero
    reg  [63:0] even_mask;
    reg  [63:0] odd_mask;
    integer     sample;
    integer     index;
    integer     offset;

    always @(*) begin
        even_mask = 64'd0;
        odd_mask = 64'd0;
        even_mask[63:60] = 4'hf;
        odd_mask[63:60] = 4'hf;
        offset = 2 * wr_phase_q;
        for (sample = 0; sample < 6; sample = sample + 1) begin
            index = 12 * wr_pair_q + sample;
            if ((index >= offset) && (index < offset + 32)) begin
                even_mask[10*sample +: 10] = 10'h3ff;
            end
            if ((index + 6 >= offset) && (index + 6 < offset + 32)) begin
                odd_mask[10*sample +: 10] = 10'h3ff;
            end
        end
    end

    // word 5 of the window is odd, so a strip in phase 1 starts in bank 1
    wire        swap = (wr_phase_q == 2'd1);

    assign luma_wr_valid = wr_valid_q;
    assign luma_wr_addr0 = wr_addr0_q;
    assign luma_wr_addr1 = wr_addr1_q;
    assign luma_wr_data0 = {4'd0, swap ? luma_odd_q : luma_even_q};
    assign luma_wr_data1 = {4'd0, swap ? luma_even_q : luma_odd_q};
    assign luma_wr_mask0 = swap ? odd_mask : even_mask;
    assign luma_wr_mask1 = swap ? even_mask : odd_mask;

    assign chroma_wr_valid = wr_valid_q;
    assign chroma_wr_addr0 = wr_addr0_q;
    assign chroma_wr_addr1 = wr_addr1_q;
    assign chroma_wr_data0 = {4'd0, swap ? chroma_odd_q : chroma_even_q};
    assign chroma_wr_data1 = {4'd0, swap ? chroma_even_q : chroma_odd_q};
    assign chroma_wr_mask0 = swap ? odd_mask : even_mask;
    assign chroma_wr_mask1 = swap ? even_mask : odd_mask;

    // the line advances once its last write has been presented
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_q <= 4'd0;
            line_q <= 6'd0;
            closing_q <= 1'b0;
        end else begin
            if (take_beat) begin
                beat_q <= beat_q + 4'd1;
            end
            closing_q <= write_beat & line_end;
            if (closing_q) begin
                if (line_q == 6'd47) begin
                    line_q <= 6'd0;
                end else begin
                    line_q <= line_q + 6'd1;
                end
            end
        end
    end

    // strip advance
    wire        strip_clock;

    // open in reset as well, so that the reset value is taken at a clock edge in a
    // two-state simulation, which sees no reset edge when it starts in reset
    tnr_clock_gate u_gate_strip (
        .clk(clk),
        .enable(~rst_n | (closing_q & (line_q == 6'd47))),
        .test_enable(scan_en),
        .gclk(strip_clock)
    );

    always @(posedge strip_clock or negedge rst_n) begin
        if (!rst_n) begin
            strip_q <= 12'd0;
            phase_q <= 2'd0;
        end else begin
            strip_q <= strip_q + 12'd1;
            phase_q <= (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && take_beat) begin
            assert (head_last == (line_end & (line_q == 6'd47))) else $error("reference tlast does not mark beat 767 of the strip");
        end
    end

    assign strip = strip_q;
    assign line = line_q;
    assign strips_done = strip_q;
    assign lines_done = line_q;

endmodule
