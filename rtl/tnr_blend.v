module tnr_blend #(
    parameter CHROMA = 0,
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    input  wire [6:0]   slot_base,
    input  wire [143:0] vectors,
    input  wire [71:0]  win_sad,
    input  wire         padded,
    input  wire [5:0]   win_lines,
    input  wire [95:0]  ktab,
    input  wire [3:0]   floor_shift,
    // bit 0 of the tile tag is a zero pad
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   row_tag_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         done,
    output wire [5:0]   rows_read,

    output wire         win_rd_valid,
    input  wire         win_rd_ready,
    output wire [5:0]   win_rd_line,
    output wire [6:0]   win_rd_slot,
    output wire [1:0]   win_rd_reads,
    output wire [9:0]   win_rd_tag,
    input  wire         win_run_valid,
    input  wire [239:0] win_run_data,
    input  wire [9:0]   win_run_tag,

    output wire         cur_rd_valid,
    // only the luma blend fetches current samples
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         cur_rd_ready,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         cur_rd_chroma,
    output wire [4:0]   cur_rd_row,
    output wire         cur_rd_half,
    input  wire         cur_data_valid,
    input  wire         cur_data_chroma,
    input  wire         cur_data_half,
    input  wire [159:0] cur_data,

    output wire         row_valid,
    input  wire         row_ready,
    output wire [319:0] row_data,
    output wire [3:0]   row_tag
);

    // one lane per sample of an eight-sample slice
    generate
        if (LANES != 8) begin : gen_lanes_check
            tnr_blend_supports_only_8_lanes u_unsupported ();
        end
    endgenerate

    reg         active_q;
    reg  [5:0]  rows_out_q;
    reg         first_frame_q;
    reg  [1:0]  frame_number_q;

    wire        handoff = row_valid & row_ready;
    wire        finish = handoff & (rows_out_q == 6'd31);

    // window runs, columns 1, 2, 0, 3 of each block row
    reg         req_active_q;
    reg  [4:0]  req_row_q;
    reg  [2:0]  req_run_q;
    reg  [5:0]  req_line_q;
    reg  [6:0]  req_slot_q;
    reg  [1:0]  req_reads_q;
    reg  [9:0]  req_tag_q;

    // a row starts once the row two before it is with the output packer, so the
    // prediction and output registers are free by the time it ends
    wire        row_gate = (req_run_q != 3'd0) | ({1'b0, rows_out_q} + 7'd1 >= {2'd0, req_row_q});
    // a run waits until its window line has landed
    wire        line_gate = (req_line_q < win_lines);
    wire        req_valid = req_active_q & row_gate & line_gate;
    wire        req_accept = req_valid & win_rd_ready;
    wire        req_final = (req_row_q == 5'd31) & (req_run_q == 3'd7);

    wire [4:0]  next_row = start ? 5'd0 : (req_run_q == 3'd7) ? req_row_q + 5'd1 : req_row_q;
    wire [2:0]  next_run = start ? 3'd0 : req_run_q + 3'd1;
    wire        next_block_row = next_run[2];
    wire [1:0]  next_column = (next_run[1:0] == 2'd0) ? 2'd1 : (next_run[1:0] == 2'd1) ? 2'd2 : (next_run[1:0] == 2'd2) ? 2'd0 : 2'd3;
    wire [1:0]  row_band = (next_row < 5'd8) ? 2'd0 : (next_row < 5'd24) ? 2'd1 : 2'd2;
    wire [1:0]  vector_row = row_band + {1'b0, next_block_row};
    wire [3:0]  vector_index = {vector_row, next_column};
    wire [8:0]  vector = vectors[9*vector_index +: 9];
    wire [4:0]  vector_x = (CHROMA != 0) ? {vector[4:1], 1'b0} : vector[4:0];
    wire [3:0]  vector_y = vector[8:5];
    wire [4:0]  column_start = (next_column == 2'd2) ? 5'd8 : (next_column == 2'd3) ? 5'd24 : 5'd0;

    // slot = base + 16 + x + vx, within 0 to 119
    wire [7:0]  slot_sum = {1'b0, slot_base} + 8'd16 + {3'd0, column_start} + {{3{vector_x[4]}}, vector_x};
    wire [6:0]  slot = (slot_sum >= 8'd96) ? slot_sum[6:0] - 7'd96 : slot_sum[6:0];
    wire [5:0]  line_sum = {1'b0, next_row} + 6'd8 + {{2{vector_y[3]}}, vector_y};
    wire        next_last = next_block_row & (next_column == 2'd3);
    wire [4:0]  fy = {1'b0, ~next_row[3], next_row[2:0]};
    wire [4:0]  wy = next_block_row ? fy : 5'd16 - fy;

    wire        request_clock;

    // open in reset as well, so that the reset value is taken at a clock edge in a
    // two-state simulation, which sees no reset edge when it starts in reset
    tnr_clock_gate u_gate_request (
        .clk(clk),
        .enable(~rst_n | start | req_accept),
        .test_enable(scan_en),
        .gclk(request_clock)
    );

    always @(posedge request_clock or negedge rst_n) begin
        if (!rst_n) begin
            req_active_q <= 1'b0;
            req_row_q <= 5'd0;
            req_run_q <= 3'd0;
        end else if (start) begin
            req_active_q <= 1'b1;
            req_row_q <= 5'd0;
            req_run_q <= 3'd0;
        end else begin
            req_active_q <= ~req_final;
            req_row_q <= next_row;
            req_run_q <= next_run;
        end
    end

    always @(posedge request_clock) begin
        req_line_q <= line_sum;
        req_slot_q <= slot;
        req_reads_q <= ((next_column == 2'd1) | (next_column == 2'd2)) ? 2'd3 : 2'd2;
        req_tag_q <= {1'b1, wy, next_block_row, next_column, next_last};
    end

    assign win_rd_valid = req_valid;
    assign win_rd_line = req_line_q;
    assign win_rd_slot = req_slot_q;
    assign win_rd_reads = req_reads_q;
    assign win_rd_tag = req_tag_q;

    // returned runs stay on win_run_data until the next run arrives, so only the
    // third slice of a 24-sample run is copied; an 8-sample run that meets it waits a cycle
    wire        run_in = win_run_valid & win_run_tag[9] & active_q;
    wire [4:0]  run_wy = win_run_tag[8:4];
    wire        run_lower = win_run_tag[3];
    wire [1:0]  run_column = win_run_tag[2:1];
    wire        run_last = win_run_tag[0];
    wire        run_long = run_column[0] ^ run_column[1];

    reg  [1:0]  long_left_q;
    reg         long_right_q;
    reg         long_lower_q;
    reg  [4:0]  long_wy_q;
    reg  [79:0] tail_q;
    reg         short_wait_q;
    reg  [5:0]  rows_read_q;

    wire        issue_new_long = run_in & run_long;
    wire        issue_long = ~issue_new_long & (long_left_q != 2'd0);
    wire        issue_short = ~issue_new_long & ~issue_long & ((run_in & ~run_long) | short_wait_q);
    wire        issue = issue_new_long | issue_long | issue_short;
    wire [1:0]  issue_slice = issue_long ? ((long_left_q == 2'd2) ? 2'd1 : 2'd2) : 2'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            long_left_q <= 2'd0;
            short_wait_q <= 1'b0;
            rows_read_q <= 6'd0;
        end else begin
            if (issue_new_long) begin
                long_left_q <= 2'd2;
            end else if (issue_long) begin
                long_left_q <= long_left_q - 2'd1;
            end
            short_wait_q <= (run_in & ~run_long & ~issue_short) | (short_wait_q & ~issue_short);
            if (start | finish) begin
                rows_read_q <= 6'd0;
            end else if (run_in & run_last) begin
                rows_read_q <= rows_read_q + 6'd1;
            end
        end
    end

    wire        long_run_clock;

    tnr_clock_gate u_gate_long_run (
        .clk(clk),
        .enable(issue_new_long),
        .test_enable(scan_en),
        .gclk(long_run_clock)
    );

    always @(posedge long_run_clock) begin
        long_right_q <= run_column[1];
        long_lower_q <= run_lower;
        long_wy_q <= run_wy;
        tail_q <= win_run_data[239:160];
    end

    always @(posedge clk) begin
        if (rst_n && run_in) begin
            assert (~short_wait_q & ((long_left_q == 2'd0) | (~run_long & (long_left_q == 2'd1))))
            else $error("run arrived before the previous one was issued");
        end
    end

    // slice issue
    wire        slice_right = issue_long ? long_right_q : run_column[1];
    wire        slice_lower = issue_long ? long_lower_q : run_lower;
    wire        slice_long = issue_long | issue_new_long;
    wire [1:0]  issue_group = slice_long ? (issue_slice + {1'b0, slice_right}) : {slice_right, slice_right};
    wire        issue_near = slice_long ? (slice_right ? (issue_group != 2'd3) : (issue_group == 2'd0)) : slice_right;
    wire        issue_first = slice_long & ~slice_lower & (~slice_right | (issue_slice == 2'd2));
    wire        issue_last = issue_short & run_last;
    wire [4:0]  issue_wy = issue_long ? long_wy_q : run_wy;

    reg         acc_valid_q;
    reg  [1:0]  acc_group_q;
    reg         acc_first_q;
    reg         acc_last_q;
    reg         row_load_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid_q <= 1'b0;
            acc_last_q <= 1'b0;
            row_load_q <= 1'b0;
        end else begin
            acc_valid_q <= issue;
            acc_last_q <= issue_last;
            row_load_q <= acc_valid_q & acc_last_q;
        end
    end

    always @(posedge clk) begin
        acc_group_q <= issue_group;
        acc_first_q <= issue_first;
    end

    // current samples, fetched by the luma blend for both planes
    wire        cur_in = cur_data_valid & (cur_data_chroma == (CHROMA != 0)) & active_q;

    reg  [1:0]  cur_full_q;
    reg         pred_full_q;
    reg  [4:0]  mix_row_q;
    reg         x1_valid_q;
    reg  [1:0]  x1_group_q;
    reg         x1_lower_q;
    reg  [5:0]  x1_floor_q;
    reg         x2_valid_q;
    reg  [1:0]  x2_group_q;
    reg         x3_valid_q;
    reg  [1:0]  x3_group_q;
    reg         row_valid_q;

    wire        mix_idle = ~x1_valid_q & ~x2_valid_q & ~x3_valid_q;
    wire        mix_start = pred_full_q & (cur_full_q == 2'b11) & mix_idle & (~row_valid_q | row_ready);

    // floor from the winning SAD of the pixel's block; padded blocks use the block above
    wire        floor_lower = mix_start ? mix_row_q[4] : x1_lower_q;
    wire [1:0]  floor_group = mix_start ? 2'd0 : x1_group_q + 2'd1;
    wire [1:0]  floor_block = {floor_lower & ~padded, floor_group[1]};
    wire [17:0] block_sad = win_sad[18*floor_block +: 18];
    wire [17:0] shifted_sad = block_sad >> floor_shift;
    wire [5:0]  floor_value = (shifted_sad[17:6] != 12'd0) ? 6'd63 : shifted_sad[5:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_full_q <= 2'b00;
            pred_full_q <= 1'b0;
            mix_row_q <= 5'd0;
            x1_valid_q <= 1'b0;
            x2_valid_q <= 1'b0;
            x3_valid_q <= 1'b0;
            row_valid_q <= 1'b0;
        end else begin
            if (start) begin
                cur_full_q <= 2'b00;
                pred_full_q <= 1'b0;
                mix_row_q <= 5'd0;
            end else begin
                if (mix_start) begin
                    cur_full_q <= 2'b00;
                end else if (cur_in) begin
                    cur_full_q[cur_data_half] <= 1'b1;
                end
                if (mix_start) begin
                    pred_full_q <= 1'b0;
                    mix_row_q <= mix_row_q + 5'd1;
                end else if (row_load_q) begin
                    pred_full_q <= 1'b1;
                end
            end
            if (mix_start) begin
                x1_valid_q <= 1'b1;
            end else if (x1_valid_q & (x1_group_q == 2'd3)) begin
                x1_valid_q <= 1'b0;
            end
            x2_valid_q <= x1_valid_q;
            x3_valid_q <= x2_valid_q;
            if (x3_valid_q & (x3_group_q == 2'd3)) begin
                row_valid_q <= 1'b1;
            end else if (row_ready) begin
                row_valid_q <= 1'b0;
            end
        end
    end

    wire        mix_clock;

    tnr_clock_gate u_gate_mix (
        .clk(clk),
        .enable(mix_start | x1_valid_q),
        .test_enable(scan_en),
        .gclk(mix_clock)
    );

    // each lane selects its samples with a copy of the group of its own: one register that drove the
    // selections of all eight lanes was the worst path at 7.24 ns
    reg  [2*LANES-1:0] lane_group_q;

    always @(posedge mix_clock) begin
        x1_group_q <= floor_group;
        x1_lower_q <= floor_lower;
        x1_floor_q <= floor_value;
        lane_group_q <= {LANES{floor_group}};
    end

    always @(posedge clk) begin
        x2_group_q <= x1_group_q;
        x3_group_q <= x2_group_q;
    end

    always @(posedge clk) begin
        if (rst_n && cur_in) begin
            assert (~cur_full_q[cur_data_half] & ~x1_valid_q) else $error("current samples overwritten before the mix read them");
        end
        if (rst_n && row_load_q) begin
            assert (~pred_full_q & mix_idle) else $error("row finished while the previous row still waits for its mix");
        end
        if (rst_n && start) begin
            assert (~active_q) else $error("blend started while busy");
        end
    end

    // lanes
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            wire [9:0]  sample = (issue_slice == 2'd2) ? tail_q[10*lane +: 10] : (issue_slice == 2'd1) ? win_run_data[10*(lane + 8) +: 10] : win_run_data[10*lane +: 10];
            wire [39:0] lane_out;

            // chroma weights follow the even luma column of the pixel pair
            tnr_blend_lane #(
                .FX((CHROMA != 0) ? lane - lane % 2 : lane)
            ) u_lane (
                .clk(clk),
                .scan_en(scan_en),
                .mul_valid(issue),
                .sample(sample),
                .fx_high(~issue_group[0]),
                .fx_near(issue_near),
                .wy(issue_wy),
                .acc_valid(acc_valid_q),
                .acc_group(acc_group_q),
                .acc_first(acc_first_q),
                .row_load(row_load_q),
                .cur_load(cur_in),
                .cur_half(cur_data_half),
                .cur_low(cur_data[10*lane +: 10]),
                .cur_high(cur_data[10*(lane + 8) +: 10]),
                .mix_valid(x1_valid_q),
                .mix_group(lane_group_q[2*lane +: 2]),
                .mix_floor(x1_floor_q),
                .ktab(ktab),
                .scale_valid(x2_valid_q),
                .out_valid(x3_valid_q),
                .out_group(x3_group_q),
                .out(lane_out)
            );

            assign row_data[10*lane +: 10] = lane_out[9:0];
            assign row_data[10*(lane + 8) +: 10] = lane_out[19:10];
            assign row_data[10*(lane + 16) +: 10] = lane_out[29:20];
            assign row_data[10*(lane + 24) +: 10] = lane_out[39:30];
        end
    endgenerate

    // current-sample fetch for the next row starts with this row's mix
    generate
        if (CHROMA == 0) begin : gen_fetch
            reg  [4:0]  fetch_row_q;
            reg  [2:0]  fetch_left_q;
            reg  [1:0]  fetch_index_q;

            wire        fetch_accept = (fetch_left_q != 3'd0) & cur_rd_ready;
            wire        fetch_next = mix_start & (mix_row_q != 5'd31);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fetch_row_q <= 5'd0;
                    fetch_left_q <= 3'd0;
                    fetch_index_q <= 2'd0;
                end else if (start | fetch_next) begin
                    fetch_row_q <= start ? 5'd0 : mix_row_q + 5'd1;
                    fetch_left_q <= 3'd4;
                    fetch_index_q <= 2'd0;
                end else if (fetch_accept) begin
                    fetch_left_q <= fetch_left_q - 3'd1;
                    fetch_index_q <= fetch_index_q + 2'd1;
                end
            end

            always @(posedge clk) begin
                if (rst_n && fetch_next) begin
                    assert (fetch_left_q == 3'd0) else $error("current-sample fetch still busy at the next row");
                end
            end

            assign cur_rd_valid = (fetch_left_q != 3'd0);
            assign cur_rd_chroma = fetch_index_q[1];
            assign cur_rd_half = fetch_index_q[0];
            assign cur_rd_row = fetch_row_q;
        end else begin : gen_no_fetch
            assign cur_rd_valid = 1'b0;
            assign cur_rd_chroma = 1'b0;
            assign cur_rd_half = 1'b0;
            assign cur_rd_row = 5'd0;
        end
    endgenerate

    // rows to the output packer
    reg         done_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            rows_out_q <= 6'd0;
            done_q <= 1'b0;
            first_frame_q <= 1'b0;
            frame_number_q <= 2'd0;
        end else begin
            done_q <= finish;
            if (start) begin
                active_q <= 1'b1;
                rows_out_q <= 6'd0;
                first_frame_q <= row_tag_in[3];
                frame_number_q <= row_tag_in[2:1];
            end else begin
                if (finish) begin
                    active_q <= 1'b0;
                end
                if (handoff) begin
                    rows_out_q <= rows_out_q + 6'd1;
                end
            end
        end
    end

    assign row_valid = row_valid_q;
    assign row_tag = {first_frame_q & (rows_out_q == 6'd0), frame_number_q, rows_out_q == 6'd31};
    assign done = done_q;
    assign rows_read = rows_read_q;

endmodule
