module tnr_cur (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [39:0]  isp_tdata,
    input  wire         isp_tvalid,
    output wire         isp_tready,
    input  wire         isp_tlast,
    input  wire [2:0]   isp_tuser,

    input  wire         enable,
    input  wire         hunt,
    output wire         sof_waiting,
    output wire [1:0]   sof_number,
    input  wire         sof_accept,
    input  wire         sof_drop,

    output wire         tile_ready,
    output wire         tile_first,
    output wire [1:0]   tile_number,
    input  wire         tile_take,

    input  wire         rd_valid,
    output wire         rd_ready,
    input  wire         rd_chroma,
    input  wire [4:0]   rd_row,
    input  wire         rd_half,
    output wire         rd_data_valid,
    output wire         rd_data_chroma,
    output wire         rd_data_half,
    output wire [159:0] rd_data
);

    // two-beat port fifo behind a registered tready
    reg  [1:0]  fifo_count_q;
    reg  [43:0] fifo_head_q;
    reg  [43:0] fifo_tail_q;
    reg         tready_q;

    wire        head_valid = (fifo_count_q != 2'd0);
    wire        push = isp_tvalid & tready_q;
    wire        pop;
    wire [43:0] beat_in = {isp_tlast, isp_tuser, isp_tdata};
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

    assign isp_tready = tready_q;

    wire [39:0] head_data = fifo_head_q[39:0];
    wire        head_sof = fifo_head_q[40];
    wire [1:0]  head_number = fifo_head_q[42:41];
    wire        head_last = fifo_head_q[43];

    // frame-start hunt
    wire        hunting = hunt & ~sof_accept;
    wire        hunt_discard = hunting & head_valid & (~head_sof | sof_drop);

    assign sof_waiting = hunting & head_valid & head_sof;
    assign sof_number = head_number;

    // tile assembly
    reg         fill_bank_q;
    reg         full_q;
    reg  [8:0]  beat_q;
    reg  [39:0] luma_part_q;
    reg  [39:0] chroma_part_q;
    reg         first_q;
    reg  [1:0]  number_q;

    wire        take_beat = enable & ~hunting & head_valid & ~full_q;

    assign pop = enable & (hunt_discard | take_beat);

    wire [4:0]  beat_row = beat_q[8:4];
    wire        beat_half = beat_q[3];
    wire [2:0]  beat_pair = beat_q[2:0];
    wire [1:0]  word_index = (beat_pair < 3'd3) ? 2'd0 : (beat_pair < 3'd6) ? 2'd1 : 2'd2;
    wire [1:0]  pair_in_word = (word_index == 2'd0) ? beat_pair[1:0] : (word_index == 2'd1) ? beat_pair[1:0] - 2'd3 : beat_pair[1:0] - 2'd2;
    wire        word_done = (pair_in_word == 2'd2) | (beat_pair == 3'd7);
    wire        tile_done = (beat_q == 9'd511);

    wire [19:0] luma_pair = {head_data[29:20], head_data[9:0]};
    wire [19:0] chroma_pair = {head_data[39:30], head_data[19:10]};

    wire [59:0] luma_word = (pair_in_word == 2'd2) ? {luma_pair, luma_part_q} : {20'd0, luma_pair, luma_part_q[19:0]};
    wire [59:0] chroma_word = (pair_in_word == 2'd2) ? {chroma_pair, chroma_part_q} : {20'd0, chroma_pair, chroma_part_q[19:0]};

    wire [5:0]  half_row = {beat_row, beat_half};
    wire [7:0]  word_address = {1'b0, half_row, 1'b0} + {2'd0, half_row} + {6'd0, word_index};

    wire        beat_clock;

    // open in reset as well, so that the reset value is taken at a clock edge in a
    // two-state simulation, which sees no reset edge when it starts in reset
    tnr_clock_gate u_gate_beat (
        .clk(clk),
        .enable(~rst_n | take_beat),
        .test_enable(scan_en),
        .gclk(beat_clock)
    );

    always @(posedge beat_clock or negedge rst_n) begin
        if (!rst_n) begin
            beat_q <= 9'd0;
        end else begin
            beat_q <= beat_q + 9'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_bank_q <= 1'b0;
            full_q <= 1'b0;
            first_q <= 1'b0;
            number_q <= 2'd0;
        end else begin
            if (take_beat) begin
                if (beat_q == 9'd0) begin
                    first_q <= head_sof;
                    number_q <= head_number;
                end
            end
            if (tile_take) begin
                fill_bank_q <= ~fill_bank_q;
                full_q <= 1'b0;
            end else if (take_beat & tile_done) begin
                full_q <= 1'b1;
            end
        end
    end

    wire        part_low_clock;
    wire        part_high_clock;

    tnr_clock_gate u_gate_part_low (
        .clk(clk),
        .enable(take_beat & ~word_done & (pair_in_word == 2'd0)),
        .test_enable(scan_en),
        .gclk(part_low_clock)
    );

    tnr_clock_gate u_gate_part_high (
        .clk(clk),
        .enable(take_beat & ~word_done & (pair_in_word != 2'd0)),
        .test_enable(scan_en),
        .gclk(part_high_clock)
    );

    always @(posedge part_low_clock) begin
        luma_part_q[19:0] <= luma_pair;
        chroma_part_q[19:0] <= chroma_pair;
    end

    always @(posedge part_high_clock) begin
        luma_part_q[39:20] <= luma_pair;
        chroma_part_q[39:20] <= chroma_pair;
    end

    always @(posedge clk) begin
        if (rst_n && take_beat) begin
            assert (head_last == tile_done) else $error("isp tlast does not mark beat 511 of the tile");
        end
        if (rst_n && tile_take) begin
            assert (full_q) else $error("tile taken before it is complete");
        end
    end

    assign tile_ready = full_q;
    assign tile_first = first_q;
    assign tile_number = number_q;

    // chroma word follows its luma word a cycle later
    reg         chroma_pending_q;
    reg         chroma_bank_q;
    reg  [7:0]  chroma_address_q;
    reg  [59:0] chroma_word_q;

    wire        luma_write = take_beat & word_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chroma_pending_q <= 1'b0;
        end else begin
            chroma_pending_q <= luma_write;
        end
    end

    wire        chroma_clock;

    tnr_clock_gate u_gate_chroma (
        .clk(clk),
        .enable(luma_write),
        .test_enable(scan_en),
        .gclk(chroma_clock)
    );

    always @(posedge chroma_clock) begin
        chroma_bank_q <= fill_bank_q;
        chroma_address_q <= word_address;
        chroma_word_q <= chroma_word;
    end

    // read side: three words of one half row from the bank last taken
    reg         rd_busy_q;
    reg  [1:0]  rd_word_q;
    reg  [8:0]  rd_base_q;
    reg         rd_chroma_q;
    reg         rd_half_q;

    wire        rd_accept = rd_valid & rd_ready;
    wire [5:0]  rd_half_row = {rd_row, rd_half};
    wire [8:0]  rd_base = (rd_chroma ? 9'd192 : 9'd0) + {2'd0, rd_half_row, 1'b0} + {3'd0, rd_half_row};

    assign rd_ready = ~rd_busy_q | (rd_word_q == 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_busy_q <= 1'b0;
            rd_word_q <= 2'd0;
        end else if (rd_accept) begin
            rd_busy_q <= 1'b1;
            rd_word_q <= 2'd0;
        end else if (rd_busy_q) begin
            rd_word_q <= rd_word_q + 2'd1;
            if (rd_word_q == 2'd2) begin
                rd_busy_q <= 1'b0;
            end
        end
    end

    wire        request_clock;

    tnr_clock_gate u_gate_request (
        .clk(clk),
        .enable(rd_accept),
        .test_enable(scan_en),
        .gclk(request_clock)
    );

    always @(posedge request_clock or negedge rst_n) begin
        if (!rst_n) begin
            rd_chroma_q <= 1'b0;
            rd_half_q <= 1'b0;
        end else begin
            rd_chroma_q <= rd_chroma;
            rd_half_q <= rd_half;
        end
    end

    always @(posedge request_clock) begin
        rd_base_q <= rd_base;
    end

    // read pipeline, three cycles to the capture register
    reg  [2:0]  pipe_valid_q;
    reg  [5:0]  pipe_word_q;
    reg  [2:0]  pipe_bank_q;
    reg  [2:0]  pipe_chroma_q;
    reg  [2:0]  pipe_half_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid_q <= 3'd0;
            pipe_chroma_q <= 3'd0;
            pipe_half_q <= 3'd0;
        end else begin
            pipe_valid_q <= {pipe_valid_q[1:0], rd_busy_q};
            pipe_chroma_q <= {pipe_chroma_q[1:0], rd_chroma_q};
            pipe_half_q <= {pipe_half_q[1:0], rd_half_q};
        end
    end

    always @(posedge clk) begin
        pipe_word_q <= {pipe_word_q[3:0], rd_word_q};
        pipe_bank_q <= {pipe_bank_q[1:0], ~fill_bank_q};
    end

    wire [63:0] bank0_rdata;
    wire [63:0] bank1_rdata;
    // bits 63:60 of a tile word are never written
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_word = pipe_bank_q[2] ? bank1_rdata : bank0_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [59:0] word0_q;
    reg  [59:0] word1_q;

    wire        word0_clock;
    wire        word1_clock;

    tnr_clock_gate u_gate_word0 (
        .clk(clk),
        .enable(pipe_valid_q[2] & (pipe_word_q[5:4] == 2'd0)),
        .test_enable(scan_en),
        .gclk(word0_clock)
    );

    tnr_clock_gate u_gate_word1 (
        .clk(clk),
        .enable(pipe_valid_q[2] & (pipe_word_q[5:4] == 2'd1)),
        .test_enable(scan_en),
        .gclk(word1_clock)
    );

    always @(posedge word0_clock) begin
        word0_q <= read_word[59:0];
    end

    always @(posedge word1_clock) begin
        word1_q <= read_word[59:0];
    end

    assign rd_data_valid = pipe_valid_q[2] & (pipe_word_q[5:4] == 2'd2);
    assign rd_data_chroma = pipe_chroma_q[2];
    assign rd_data_half = pipe_half_q[2];
    assign rd_data = {read_word[39:0], word1_q, word0_q};

    // bank ports
    wire        read_now = rd_busy_q;
    wire [8:0]  read_address = rd_base_q + {7'd0, rd_word_q};
    wire [8:0]  write_address = luma_write ? {1'b0, word_address} : 9'd192 + {1'b0, chroma_address_q};
    wire [63:0] write_word = luma_write ? {4'd0, luma_word} : {4'd0, chroma_word_q};

    wire        bank0_write = (luma_write & ~fill_bank_q) | (chroma_pending_q & ~chroma_bank_q);
    wire        bank1_write = (luma_write & fill_bank_q) | (chroma_pending_q & chroma_bank_q);
    wire        bank0_read = read_now & fill_bank_q;
    wire        bank1_read = read_now & ~fill_bank_q;

    always @(posedge clk) begin
        if (rst_n && (bank0_write | bank1_write)) begin
            assert (~(bank0_write & bank0_read) & ~(bank1_write & bank1_read)) else $error("cur bank written and read in one cycle");
        end
    end

    tnr_sram u_bank0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(bank0_write | bank0_read),
        .write(bank0_write),
        .wmask({64{1'b1}}),
        .addr(bank0_write ? write_address : read_address),
        .wdata(write_word),
        .rdata(bank0_rdata)
    );

    tnr_sram u_bank1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(bank1_write | bank1_read),
        .write(bank1_write),
        .wmask({64{1'b1}}),
        .addr(bank1_write ? write_address : read_address),
        .wdata(write_word),
        .rdata(bank1_rdata)
    );

endmodule
