module tnr_search #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    input  wire [5:0]   tile_x,
    input  wire [4:0]   tile_y,
    input  wire [6:0]   blocks_w,
    input  wire [5:0]   blocks_h,
    input  wire [6:0]   slot_base,
    input  wire [2:0]   upd_index,
    input  wire [47:0]  penalties,
    input  wire [71:0]  upd_table,
    input  wire         win_row0_ok,
    input  wire         win_row1_ok,
    output wire         done,
    output wire [71:0]  win_sad,

    output wire         win_rd_valid,
    input  wire         win_rd_ready,
    output wire [5:0]   win_rd_line,
    output wire [6:0]   win_rd_slot,
    output wire [1:0]   win_rd_reads,
    output wire [9:0]   win_rd_tag,
    input  wire         win_run_valid,
    input  wire [159:0] win_run_data,
    input  wire [9:0]   win_run_tag,

    output wire         cur_rd_valid,
    input  wire         cur_rd_ready,
    output wire [4:0]   cur_rd_row,
    output wire         cur_rd_half,
    input  wire         cur_rd_data_valid,
    input  wire [159:0] cur_rd_data,

    output wire         entry_rd_valid,
    input  wire         entry_rd_ready,
    output wire [6:0]   entry_rd_bx,
    output wire [5:0]   entry_rd_by,
    input  wire         entry_data_valid,
    input  wire [8:0]   entry_data,
    output wire         entry_wr_valid,
    output wire [6:0]   entry_wr_bx,
    output wire [5:0]   entry_wr_by,
    output wire [8:0]   entry_wr_vector
);

    localparam HALVES = 16 / LANES;

    genvar word;

    // an elaboration error in every tool (USERERROR in Verilator)
    generate
        if (LANES != 8 && LANES != 16) begin : gen_lanes_check
            $error("tnr_search: LANES must be 8 or 16");
        end
    endgenerate

    // candidates of a row in issue order: those that wait for the block
    // before come last (left and update 1 of blocks 1 and 3, above-right and
    // update 2 of block 2)
    function automatic [2:0] issue_rank;
        input [1:0] block;
        input [2:0] position;
        begin
            if (block == 2'd2) begin
                case (position)
                    3'd0: issue_rank = 3'd0;
                    3'd1: issue_rank = 3'd2;
                    3'd2: issue_rank = 3'd3;
                    3'd3: issue_rank = 3'd4;
                    3'd4: issue_rank = 3'd6;
                    3'd5: issue_rank = 3'd1;
                    default: issue_rank = 3'd5;
                endcase
            end else begin
                case (position)
                    3'd0: issue_rank = 3'd1;
                    3'd1: issue_rank = 3'd2;
                    3'd2: issue_rank = 3'd3;
                    3'd3: issue_rank = 3'd5;
                    3'd4: issue_rank = 3'd6;
                    3'd5: issue_rank = 3'd0;
                    default: issue_rank = 3'd4;
                endcase
            end
        end
    endfunction

    function automatic [11:0] rank_penalty;
        input [2:0]  rank;
        input [47:0] set;
        begin
            case (rank)
                3'd0, 3'd1: rank_penalty = set[11:0];
                3'd2, 3'd3: rank_penalty = set[23:12];
                3'd4, 3'd5: rank_penalty = set[35:24];
                default: rank_penalty = set[47:36];
            endcase
        end
    endfunction

    // vector plus update step, clamped to the search range
    function automatic [8:0] add_clamp;
        input [8:0] vector;
        input [8:0] step;
        reg   [5:0] x;
        reg   [4:0] y;
        begin
            x = {vector[4], vector[4:0]} + {step[4], step[4:0]};
            y = {vector[8], vector[8:5]} + {step[8], step[8:5]};
            if (x[5] != x[4]) begin
                x[4:0] = x[5] ? 5'b10000 : 5'b01111;
            end
            if (y[4] != y[3]) begin
                y[3:0] = y[4] ? 4'b1000 : 4'b0111;
            end
            add_clamp = {y[3:0], x[4:0]};
        end
    endfunction

    // vector of a rank from one table's ranks 0 to 5, zero for the others
    function automatic [8:0] candidate;
        input [53:0] entries;
        input [2:0]  rank;
        begin
            case (rank)
                3'd0: candidate = entries[8:0];
                3'd1: candidate = entries[17:9];
                3'd2: candidate = entries[26:18];
                3'd3: candidate = entries[35:27];
                3'd4: candidate = entries[44:36];
                3'd5: candidate = entries[53:45];
                default: candidate = 9'd0;
            endcase
        end
    endfunction

    // clamp a signed block coordinate into 0..limit-1
    function automatic [6:0] clamp_block;
        input [7:0] value;
        input [6:0] limit;
        begin
            if (value[7]) begin
                clamp_block = 7'd0;
            end else if (value[6:0] >= limit) begin
                clamp_block = limit - 7'd1;
            end else begin
                clamp_block = value[6:0];
            end
        end
    endfunction

    function automatic [5:0] clamp_row;
        input [7:0] value;
        input [5:0] limit;
        begin
            if (value[7]) begin
                clamp_row = 6'd0;
            end else if (value[6:0] >= {1'b0, limit}) begin
                clamp_row = limit - 6'd1;
            end else begin
                clamp_row = value[5:0];
            end
        end
    endfunction


    // tile
    reg        running_q;
    reg  [5:0] tile_x_q;
    reg  [4:0] tile_y_q;
    reg  [6:0] blocks_w_q;
    reg  [5:0] blocks_h_q;
    reg  [6:0] slot_base_q;
    reg  [2:0] upd_index_q;
    reg        four_blocks_q;

    wire [1:0] last_block = four_blocks_q ? 2'd3 : 2'd1;
    wire       tile_clock;

    tnr_clock_gate u_gate_tile (
        .clk(clk),
        .enable(start),
        .test_enable(scan_en),
        .gclk(tile_clock)
    );

    always @(posedge tile_clock) begin
        tile_x_q <= tile_x;
        tile_y_q <= tile_y;
        blocks_w_q <= blocks_w;
        blocks_h_q <= blocks_h;
        slot_base_q <= slot_base;
        upd_index_q <= upd_index;
        four_blocks_q <= {tile_y, 1'b1} < blocks_h;
    end

    // candidate vectors, two tables by block parity, rank 6 is zero
    wire [8:0] vector_q [0:15];
    wire [53:0] table_even = {vector_q[5], vector_q[4], vector_q[3], vector_q[2], vector_q[1], vector_q[0]};
    wire [53:0] table_odd = {vector_q[13], vector_q[12], vector_q[11], vector_q[10], vector_q[9], vector_q[8]};
    reg  [1:0] table_ready_q;
    reg  [1:0] plain_ready_q;
    reg  [1:0] update_ready_q;

    // field prefetch: block k+2 once block k is written, blocks 0 and 1 at start
    reg  [3:0] fetch_pending_q;
    reg        fetch_busy_q;
    reg  [1:0] fetch_block_q;
    reg  [2:0] fetch_sent_q;
    reg  [1:0] fetch_got_q;

    wire [6:0] fetch_bx = {tile_x_q, fetch_block_q[0]};
    wire [5:0] fetch_by = {tile_y_q, fetch_block_q[1]};
    wire       fetch_linked_left = fetch_block_q[0];
    wire       fetch_linked_above = fetch_block_q == 2'd2;
    wire [2:0] fetch_count = upd_index_q + {1'b0, fetch_block_q};
    wire [2:0] fetch_count_far = fetch_count + 3'd4;
    wire [8:0] step_near = upd_table[9*fetch_count +: 9];
    wire [8:0] step_far = upd_table[9*fetch_count_far +: 9];
    reg  [7:0] fetch_x;
    reg  [7:0] fetch_y;

    always @(*) begin
        case (fetch_sent_q[1:0])
            2'd0: begin
                fetch_x = {1'b0, fetch_bx} - 8'd1;
                fetch_y = {2'b00, fetch_by};
            end
            2'd1: begin
                fetch_x = {1'b0, fetch_bx} + 8'd1;
                fetch_y = {2'b00, fetch_by} - 8'd1;
            end
            2'd2: begin
                fetch_x = {1'b0, fetch_bx};
                fetch_y = {2'b00, fetch_by} + 8'd1;
            end
            default: begin
                fetch_x = {1'b0, fetch_bx} + 8'd1;
                fetch_y = {2'b00, fetch_by} + 8'd1;
            end
        endcase
    end

    wire [6:0] fetch_column = clamp_block(fetch_x, blocks_w_q);
    wire [5:0] fetch_row = clamp_row(fetch_y, blocks_h_q);
    reg        fetch_request_q;
    reg  [6:0] fetch_column_q;
    reg  [5:0] fetch_row_q;
    wire       fetch_free = ~fetch_request_q | entry_rd_ready;
    wire       fetch_load = fetch_free & fetch_busy_q & ~fetch_sent_q[2];
    wire       fetch_take = fetch_busy_q & entry_data_valid;
    wire       fetch_last = fetch_take & (fetch_got_q == 2'd3);
    wire       fetch_skip = (fetch_got_q == 2'd0) ? fetch_linked_left :
                            (fetch_got_q == 2'd1) ? fetch_linked_above : 1'b0;
    wire [1:0] fetch_next = fetch_pending_q[0] ? 2'd0 :
                            fetch_pending_q[1] ? 2'd1 :
                            fetch_pending_q[2] ? 2'd2 : 2'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_request_q <= 1'b0;
        end else if (fetch_free) begin
            fetch_request_q <= fetch_busy_q & ~fetch_sent_q[2];
        end
    end

    wire       fetch_clock;

    tnr_clock_gate u_gate_fetch (
        .clk(clk),
        .enable(fetch_load),
        .test_enable(scan_en),
        .gclk(fetch_clock)
    );

    always @(posedge fetch_clock) begin
        fetch_column_q <= fetch_column;
        fetch_row_q <= fetch_row;
    end

    assign entry_rd_valid = fetch_request_q;
    assign entry_rd_bx = fetch_column_q;
    assign entry_rd_by = fetch_row_q;

    // issue of window reads
    reg        issue_active_q;
    reg  [1:0] issue_block_q;
    reg  [3:0] issue_row_q;
    reg  [2:0] issue_position_q;
    reg        request_valid_q;
    reg  [5:0] request_line_q;
    reg  [6:0] request_slot_q;
    reg  [9:0] request_tag_q;
    reg  [6:0] cur_arrived_q;

    wire [2:0] issue_rank_now = issue_rank(issue_block_q, issue_position_q);
    wire       issue_table = issue_block_q[0];
    wire       issue_plain = (issue_block_q != 2'd0) & (issue_position_q == 3'd5);
    wire       issue_update = (issue_block_q != 2'd0) & (issue_position_q == 3'd6);
    wire       vectors_ok = table_ready_q[issue_table] & (~issue_plain | plain_ready_q[issue_table])
                            & (~issue_update | update_ready_q[issue_table]);
    wire       current_ok = {1'b0, issue_block_q, issue_row_q} < cur_arrived_q;
    wire       window_ok = issue_block_q[1] ? win_row1_ok : win_row0_ok;
    wire       issue_go = issue_active_q & vectors_ok & current_ok & window_ok;
    wire       request_free = ~request_valid_q | win_rd_ready;
    wire       issue_load = request_free & issue_go;
    wire       request_accept = request_valid_q & win_rd_ready;

    // window column and line of the candidate row
    wire [8:0] issue_vector = candidate(issue_table ? table_odd : table_even, issue_rank_now);
    wire [6:0] issue_sum = slot_base_q + {2'b00, issue_table, 4'b0000} + 7'd16
                           + {{2{issue_vector[4]}}, issue_vector[4:0]};
    wire [6:0] issue_slot = (issue_sum >= 7'd96) ? issue_sum - 7'd96 : issue_sum;
    wire [5:0] issue_line = 6'd8 + {1'b0, issue_block_q[1], 4'b0000} + {2'b00, issue_row_q}
                            + {{2{issue_vector[8]}}, issue_vector[8:5]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid_q <= 1'b0;
        end else if (request_free) begin
            request_valid_q <= issue_go;
        end
    end

    wire       request_clock;

    tnr_clock_gate u_gate_request (
        .clk(clk),
        .enable(issue_load),
        .test_enable(scan_en),
        .gclk(request_clock)
    );

    always @(posedge request_clock) begin
        request_line_q <= issue_line;
        request_slot_q <= issue_slot;
        request_tag_q <= {1'b0, issue_block_q, issue_rank_now, issue_row_q};
    end

    assign win_rd_valid = request_valid_q;
    assign win_rd_line = request_line_q;
    assign win_rd_slot = request_slot_q;
    assign win_rd_reads = 2'd2;
    assign win_rd_tag = request_tag_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active_q <= 1'b0;
            issue_block_q <= 2'd0;
            issue_row_q <= 4'd0;
            issue_position_q <= 3'd0;
        end else if (start) begin
            issue_active_q <= 1'b1;
            issue_block_q <= 2'd0;
            issue_row_q <= 4'd0;
            issue_position_q <= 3'd0;
        end else if (issue_load) begin
            if (issue_position_q == 3'd6) begin
                issue_position_q <= 3'd0;
                issue_row_q <= issue_row_q + 4'd1;
                if (issue_row_q == 4'd15) begin
                    issue_block_q <= issue_block_q + 2'd1;
                    if (issue_block_q == last_block) begin
                        issue_active_q <= 1'b0;
                    end
                end
            end else begin
                issue_position_q <= issue_position_q + 3'd1;
            end
        end
    end

    // current block rows, three held ahead of the lanes
    reg  [6:0]   cur_sent_q;
    reg  [6:0]   cur_accepted_q;
    reg  [6:0]   cur_popped_q;
    reg          cur_request_valid_q;
    reg  [4:0]   cur_request_row_q;
    reg          cur_request_half_q;
    wire [159:0] current_q [0:2];

    wire [6:0] cur_rows = four_blocks_q ? 7'd64 : 7'd32;
    wire [6:0] cur_held = cur_sent_q - cur_popped_q;
    wire       cur_go = running_q & (cur_sent_q != cur_rows) & (cur_held < 7'd3);
    wire       cur_free = ~cur_request_valid_q | cur_rd_ready;
    wire       cur_load = cur_free & cur_go;
    wire       cur_accept = cur_request_valid_q & cur_rd_ready;
    wire       row_push = cur_rd_data_valid & (cur_accepted_q != cur_arrived_q);
    wire       row_pop;
    wire [1:0] queue_count = cur_arrived_q[1:0] - cur_popped_q[1:0];
    wire [1:0] push_slot = queue_count - {1'b0, row_pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_request_valid_q <= 1'b0;
        end else if (cur_free) begin
            cur_request_valid_q <= cur_go;
        end
    end

    always @(posedge clk) begin
        if (cur_load) begin
            cur_request_row_q <= {cur_sent_q[5], cur_sent_q[3:0]};
            cur_request_half_q <= cur_sent_q[4];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_sent_q <= 7'd0;
            cur_accepted_q <= 7'd0;
            cur_arrived_q <= 7'd0;
            cur_popped_q <= 7'd0;
        end else if (start) begin
            cur_sent_q <= 7'd0;
            cur_accepted_q <= 7'd0;
            cur_arrived_q <= 7'd0;
            cur_popped_q <= 7'd0;
        end else begin
            if (cur_load) begin
                cur_sent_q <= cur_sent_q + 7'd1;
            end
            if (cur_accept) begin
                cur_accepted_q <= cur_accepted_q + 7'd1;
            end
            if (row_push) begin
                cur_arrived_q <= cur_arrived_q + 7'd1;
            end
            if (row_pop) begin
                cur_popped_q <= cur_popped_q + 7'd1;
            end
        end
    end

    // row queue: a push goes ahead of the shift into the same word
    generate
        for (word = 0; word < 3; word = word + 1) begin : gen_current_word
            localparam [1:0] SLOT = word;
            wire push_here = row_push & (push_slot == SLOT);
            wire current_clock;

            tnr_clock_gate u_gate (
                .clk(clk),
                .enable(push_here | (row_pop & (SLOT != 2'd2))),
                .test_enable(scan_en),
                .gclk(current_clock)
            );

            reg  [159:0] row_q;

            if (word < 2) begin : gen_shift
                always @(posedge current_clock) begin
                    row_q <= push_here ? cur_rd_data : current_q[word + 1];
                end
            end else begin : gen_last
                always @(posedge current_clock) begin
                    row_q <= cur_rd_data;
                end
            end

            assign current_q[word] = row_q;
        end
    endgenerate

    assign cur_rd_valid = cur_request_valid_q;
    assign cur_rd_row = cur_request_row_q;
    assign cur_rd_half = cur_request_half_q;

    // lanes: samples 0 to 7 when the run arrives and 8 to 15 in the next
    // cycle, for which the extractor holds run_data
    wire       run_take = win_run_valid & ~win_run_tag[9];
    reg        second_half_q;
    reg        difference_valid_q;
    reg        difference_half_q;
    reg  [8:0] difference_tag_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_half_q <= 1'b0;
            difference_valid_q <= 1'b0;
        end else begin
            second_half_q <= (HALVES == 2) & run_take;
            difference_valid_q <= run_take | second_half_q;
        end
    end

    always @(posedge clk) begin
        difference_half_q <= second_half_q;
    end

    wire       difference_tag_clock;

    tnr_clock_gate u_gate_difference_tag (
        .clk(clk),
        .enable(run_take),
        .test_enable(scan_en),
        .gclk(difference_tag_clock)
    );

    always @(posedge difference_tag_clock) begin
        difference_tag_q <= win_run_tag[8:0];
    end

    wire        lane_enable = run_take | second_half_q;
    wire [4:0]  lane_tag = run_take ? win_run_tag[8:4] : difference_tag_q[8:4];
    wire        lane_last = (HALVES == 1) ? run_take : second_half_q;
    wire [2:0]  lane_row_end = (lane_tag[4:3] == 2'd2) ? 3'd5 : 3'd4;
    wire [10*LANES-1:0] lane_difference;

    assign row_pop = lane_last & (lane_tag[2:0] == lane_row_end);

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            wire [10*HALVES-1:0] current_samples;
            wire [10*HALVES-1:0] reference_samples;

            if (HALVES == 2) begin : gen_split
                assign current_samples = {current_q[0][10*(lane+8) +: 10], current_q[0][10*lane +: 10]};
                assign reference_samples = {win_run_data[10*(lane+8) +: 10], win_run_data[10*lane +: 10]};
            end else begin : gen_whole
                assign current_samples = current_q[0][10*lane +: 10];
                assign reference_samples = win_run_data[10*lane +: 10];
            end

            tnr_sad_lane #(
                .SAMPLES(HALVES)
            ) u_lane (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .enable(lane_enable),
                .run_start(run_take),
                .current_samples(current_samples),
                .reference_samples(reference_samples),
                .difference(lane_difference[10*lane +: 10])
            );
        end
    endgenerate

    // adder tree
    wire [11*LANES/2-1:0] level1;
    wire [12*LANES/4-1:0] level2;
    wire [13*LANES/8-1:0] level3;
    wire [13:0]           tree_total;

    genvar pair;
    generate
        for (pair = 0; pair < LANES / 2; pair = pair + 1) begin : gen_level1
            assign level1[11*pair +: 11] = {1'b0, lane_difference[20*pair +: 10]}
                                           + {1'b0, lane_difference[20*pair+10 +: 10]};
        end
        for (pair = 0; pair < LANES / 4; pair = pair + 1) begin : gen_level2
            assign level2[12*pair +: 12] = {1'b0, level1[22*pair +: 11]} + {1'b0, level1[22*pair+11 +: 11]};
        end
        for (pair = 0; pair < LANES / 8; pair = pair + 1) begin : gen_level3
            assign level3[13*pair +: 13] = {1'b0, level2[24*pair +: 12]} + {1'b0, level2[24*pair+12 +: 12]};
        end
        if (LANES == 16) begin : gen_level4
            assign tree_total = {1'b0, level3[12:0]} + {1'b0, level3[25:13]};
        end else begin : gen_level3_total
            assign tree_total = {1'b0, level3[12:0]};
        end
    endgenerate

    // run sums: with two halves the first waits in half_sum_q, which holds
    // until the next run's first half, and each run reaches its accumulator once
    reg  [12:0] half_sum_q;
    reg         run_sum_valid_q;
    reg  [8:0]  run_sum_tag_q;
    reg  [13:0] run_sum_q;
    reg  [18:0] operand_q;
    wire        run_sum_load = difference_valid_q & ((HALVES == 1) | difference_half_q);
    wire [12:0] first_half = (HALVES == 1) ? 13'd0 : half_sum_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_sum_valid_q <= 1'b0;
        end else begin
            run_sum_valid_q <= run_sum_load;
        end
    end

    wire        half_sum_clock;
    wire        run_sum_clock;

    tnr_clock_gate u_gate_half_sum (
        .clk(clk),
        .enable(difference_valid_q & ~difference_half_q),
        .test_enable(scan_en),
        .gclk(half_sum_clock)
    );

    always @(posedge half_sum_clock) begin
        half_sum_q <= tree_total[12:0];
    end

    // accumulators, preloaded with the penalty by the first row of a block
    wire [18:0] accumulator_q [0:6];
    reg  [18:0] accumulator_word;

    // rank 7 never occurs, and reads as zero rather than past the array
    always @(*) begin
        case (difference_tag_q[6:4])
            3'd0: accumulator_word = accumulator_q[0];
            3'd1: accumulator_word = accumulator_q[1];
            3'd2: accumulator_word = accumulator_q[2];
            3'd3: accumulator_word = accumulator_q[3];
            3'd4: accumulator_word = accumulator_q[4];
            3'd5: accumulator_word = accumulator_q[5];
            3'd6: accumulator_word = accumulator_q[6];
            default: accumulator_word = 19'd0;
        endcase
    end

    tnr_clock_gate u_gate_run_sum (
        .clk(clk),
        .enable(run_sum_load),
        .test_enable(scan_en),
        .gclk(run_sum_clock)
    );

    always @(posedge run_sum_clock) begin
        run_sum_q <= tree_total;
        run_sum_tag_q <= difference_tag_q;
        operand_q <= (difference_tag_q[3:0] == 4'd0) ? {7'd0, rank_penalty(difference_tag_q[6:4], penalties)}
                                                     : accumulator_word;
    end

    wire [1:0]  sum_block = run_sum_tag_q[8:7];
    wire [2:0]  sum_rank = run_sum_tag_q[6:4];
    wire        sum_final = run_sum_tag_q[3:0] == 4'd15;
    wire [18:0] sum_total = operand_q + {5'd0, run_sum_q} + {6'd0, first_half};
    wire        accumulate = run_sum_valid_q & ~sum_final;

    generate
        for (word = 0; word < 7; word = word + 1) begin : gen_accumulator_word
            localparam [2:0] RANK = word;
            wire accumulator_clock;

            tnr_clock_gate u_gate (
                .clk(clk),
                .enable(accumulate & (sum_rank == RANK)),
                .test_enable(scan_en),
                .gclk(accumulator_clock)
            );

            reg  [18:0] value_q;

            always @(posedge accumulator_clock) begin
                value_q <= sum_total;
            end

            assign accumulator_q[word] = value_q;
        end
    endgenerate

    // score register
    reg         score_valid_q;
    reg  [18:0] score_q;
    reg  [2:0]  score_rank_q;
    reg  [1:0]  score_block_q;
    reg  [8:0]  score_vector_q;
    reg         score_first_q;
    reg         score_last_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            score_valid_q <= 1'b0;
        end else begin
            score_valid_q <= run_sum_valid_q & sum_final;
        end
    end

    wire        score_clock;

    tnr_clock_gate u_gate_score (
        .clk(clk),
        .enable(run_sum_valid_q & sum_final),
        .test_enable(scan_en),
        .gclk(score_clock)
    );

    always @(posedge score_clock) begin
        score_q <= sum_total;
        score_rank_q <= sum_rank;
        score_block_q <= sum_block;
        score_vector_q <= candidate(sum_block[0] ? table_odd : table_even, sum_rank);
        score_first_q <= sum_rank == issue_rank(sum_block, 3'd0);
        score_last_q <= sum_rank == issue_rank(sum_block, 3'd6);
    end

    // compare {score, rank} and update the best in one cycle
    reg  [18:0] best_score_q;
    reg  [2:0]  best_rank_q;
    reg         finish_q;
    reg  [1:0]  finish_block_q;

    // the best vector and penalty follow from the rank, since the block's
    // candidates stay in their table until the block ends
    wire [8:0]  best_vector = candidate(score_block_q[0] ? table_odd : table_even, best_rank_q);
    wire        score_last = score_last_q;
    wire        better = score_first_q | ({score_q, score_rank_q} < {best_score_q, best_rank_q});
    wire [8:0]  winner_vector = better ? score_vector_q : best_vector;
    wire        link_plain = score_valid_q & score_last & (score_block_q != last_block);
    wire [1:0]  link_block = score_block_q + 2'd1;

    always @(posedge clk) begin
        if (score_valid_q & better) begin
            best_score_q <= score_q;
            best_rank_q <= score_rank_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_q <= 1'b0;
        end else begin
            finish_q <= score_valid_q & score_last;
        end
    end

    always @(posedge clk) begin
        finish_block_q <= score_block_q;
    end

    // block end: winner to the field, its SAD, the next block's linked update
    wire        finish_more = finish_block_q != last_block;
    wire [1:0]  finish_next = finish_block_q + 2'd1;
    wire [2:0]  finish_count = upd_index_q + {1'b0, finish_next} + ((finish_next == 2'd2) ? 3'd4 : 3'd0);
    wire [8:0]  finish_vector = candidate(finish_block_q[0] ? table_odd : table_even, best_rank_q);
    wire [8:0]  finish_step = upd_table[9*finish_count +: 9];
    wire [8:0]  finish_update = add_clamp(finish_vector, finish_step);
    wire [17:0] finish_sad = best_score_q[17:0] - {6'd0, rank_penalty(best_rank_q, penalties)};

    reg         write_valid_q;
    reg  [6:0]  write_bx_q;
    reg  [5:0]  write_by_q;
    reg  [8:0]  write_vector_q;
    wire [17:0] win_sad_q [0:3];
    reg         done_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            write_valid_q <= finish_q;
            done_q <= finish_q & (finish_block_q == last_block);
        end
    end

    wire        write_clock;

    tnr_clock_gate u_gate_write (
        .clk(clk),
        .enable(finish_q),
        .test_enable(scan_en),
        .gclk(write_clock)
    );

    always @(posedge write_clock) begin
        write_bx_q <= {tile_x_q, finish_block_q[0]};
        write_by_q <= {tile_y_q, finish_block_q[1]};
        write_vector_q <= finish_vector;
    end

    // winning SADs, cleared at start
    generate
        for (word = 0; word < 4; word = word + 1) begin : gen_win_sad_word
            localparam [1:0] BLOCK = word;
            wire win_sad_clock;

            tnr_clock_gate u_gate (
                .clk(clk),
                .enable(start | (finish_q & (finish_block_q == BLOCK))),
                .test_enable(scan_en),
                .gclk(win_sad_clock)
            );

            reg  [17:0] value_q;

            always @(posedge win_sad_clock) begin
                value_q <= start ? 18'd0 : finish_sad;
            end

            assign win_sad_q[word] = value_q;
        end
    endgenerate

    assign entry_wr_valid = write_valid_q;
    assign entry_wr_bx = write_bx_q;
    assign entry_wr_by = write_by_q;
    assign entry_wr_vector = write_vector_q;
    assign win_sad = {win_sad_q[3], win_sad_q[2], win_sad_q[1], win_sad_q[0]};
    assign done = done_q;

    // tile state and the prefetch
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            table_ready_q <= 2'b00;
            plain_ready_q <= 2'b00;
            update_ready_q <= 2'b00;
            fetch_pending_q <= 4'b0000;
            fetch_busy_q <= 1'b0;
            fetch_block_q <= 2'd0;
            fetch_sent_q <= 3'd0;
            fetch_got_q <= 2'd0;
        end else if (start) begin
            running_q <= 1'b1;
            table_ready_q <= 2'b00;
            plain_ready_q <= 2'b00;
            update_ready_q <= 2'b00;
            fetch_pending_q <= 4'b0010;
            fetch_busy_q <= 1'b1;
            fetch_block_q <= 2'd0;
            fetch_sent_q <= 3'd0;
            fetch_got_q <= 2'd0;
        end else begin
            if (done_q) begin
                running_q <= 1'b0;
            end

            if (!fetch_busy_q && fetch_pending_q != 4'b0000) begin
                fetch_busy_q <= 1'b1;
                fetch_block_q <= fetch_next;
                fetch_sent_q <= 3'd0;
                fetch_got_q <= 2'd0;
                fetch_pending_q[fetch_next] <= 1'b0;
            end
            if (fetch_load) begin
                fetch_sent_q <= fetch_sent_q + 3'd1;
            end
            if (fetch_take) begin
                fetch_got_q <= fetch_got_q + 2'd1;
            end
            if (fetch_last) begin
                fetch_busy_q <= 1'b0;
                table_ready_q[fetch_block_q[0]] <= 1'b1;
            end

            if (link_plain) begin
                plain_ready_q[link_block[0]] <= 1'b1;
            end
            if (finish_q) begin
                table_ready_q[finish_block_q[0]] <= 1'b0;
                plain_ready_q[finish_block_q[0]] <= 1'b0;
                update_ready_q[finish_block_q[0]] <= 1'b0;
                if (finish_more) begin
                    update_ready_q[finish_next[0]] <= 1'b1;
                end
                if (four_blocks_q && !finish_block_q[1]) begin
                    fetch_pending_q[{1'b1, finish_block_q[0]}] <= 1'b1;
                end
            end
        end
    end

    // table writes: field entries and their updates, then the linked
    // candidates of the next block, which never share an entry
    wire [3:0] fetch_word = {fetch_block_q[0], 1'b0, fetch_got_q};
    wire [3:0] near_word = {fetch_block_q[0], 3'd4};
    wire [3:0] far_word = {fetch_block_q[0], 3'd5};
    wire [3:0] link_word = {link_block[0], 2'b00, link_block == 2'd2};
    wire [3:0] update_word = {finish_next[0], 2'b10, finish_next == 2'd2};
    wire       fetch_write = fetch_take & ~fetch_skip;
    wire       near_write = fetch_last & ~fetch_linked_left;
    wire       far_write = fetch_last & ~fetch_linked_above;
    wire       update_write = finish_q & finish_more;
    wire [8:0] near_update = add_clamp(fetch_block_q[0] ? vector_q[8] : vector_q[0], step_near);
    wire [8:0] far_update = add_clamp(fetch_block_q[0] ? vector_q[9] : vector_q[1], step_far);

    generate
        for (word = 0; word < 16; word = word + 1) begin : gen_vector_word
            localparam [3:0] INDEX = word;

            if (word % 8 < 6) begin : gen_entry
                wire fetch_here = fetch_write & (fetch_word == INDEX);
                wire near_here = near_write & (near_word == INDEX);
                wire far_here = far_write & (far_word == INDEX);
                wire link_here = link_plain & (link_word == INDEX);
                wire update_here = update_write & (update_word == INDEX);
                wire load = fetch_here | near_here | far_here | link_here | update_here;
                reg  [8:0] value_q;
                wire [8:0] data = update_here ? finish_update :
                                  link_here ? winner_vector :
                                  far_here ? far_update :
                                  near_here ? near_update : entry_data;

                // entries 1 and 8 take the winner in the compare cycle, so they
                // keep their selection like the best score and rank
                if (word == 1 || word == 8) begin : gen_linked
                    always @(posedge clk) begin
                        if (load) begin
                            value_q <= data;
                        end
                    end
                end else begin : gen_gated
                    wire vector_clock;

                    tnr_clock_gate u_gate (
                        .clk(clk),
                        .enable(load),
                        .test_enable(scan_en),
                        .gclk(vector_clock)
                    );

                    always @(posedge vector_clock) begin
                        value_q <= data;
                    end
                end

                assign vector_q[word] = value_q;
            end else begin : gen_unused
                assign vector_q[word] = 9'd0;
            end
        end
    endgenerate

    // eleven-cycle bound from the last window read of a block to the first
    // read of a candidate linked to its winner, less the cycles that writes
    // or the gates took; the last read is four cycles before its run returns
    reg        accepted_q;
    reg  [9:0] lost_total_q;
    reg  [39:0] lost_history_q;
    reg        bound_armed_q;
    reg  [9:0] bound_cycles_q;
    reg  [9:0] bound_lost_q;

    wire       window_lost = (request_valid_q & ~win_rd_ready & ~accepted_q)
                             | (request_free & issue_active_q & vectors_ok & ~(current_ok & window_ok));
    wire       block_end_returns = run_take & (win_run_tag[3:0] == 4'd15)
                                   & (win_run_tag[6:4] == issue_rank(win_run_tag[8:7], 3'd6))
                                   & (win_run_tag[8:7] != last_block);
    wire       linked_read = request_accept & (request_tag_q[3:0] == 4'd0) & (request_tag_q[8:7] != 2'd0)
                             & (request_tag_q[6:4] == issue_rank(request_tag_q[8:7], 3'd5));
    wire [9:0] bound_lost_now = lost_total_q - bound_lost_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted_q <= 1'b0;
            lost_total_q <= 10'd0;
            lost_history_q <= 40'd0;
            bound_armed_q <= 1'b0;
            bound_cycles_q <= 10'd0;
            bound_lost_q <= 10'd0;
        end else begin
            accepted_q <= request_accept;
            lost_total_q <= lost_total_q + {9'd0, window_lost};
            lost_history_q <= {lost_history_q[29:0], lost_total_q};
            if (block_end_returns) begin
                bound_armed_q <= 1'b1;
                bound_cycles_q <= 10'd5;
                bound_lost_q <= lost_history_q[39:30];
            end else if (linked_read) begin
                bound_armed_q <= 1'b0;
            end else if (bound_armed_q && bound_cycles_q != 10'd1023) begin
                bound_cycles_q <= bound_cycles_q + 10'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && (linked_read && bound_armed_q && bound_cycles_q != 10'd1023)) begin
            assert (bound_cycles_q - bound_lost_now <= 10'd11)
            else $error("tnr_search: linked candidate read %0d cycles after the last read of its block",
                        bound_cycles_q - bound_lost_now);
        end
        if (rst_n && run_take) begin
            assert (!second_half_q)
            else $error("tnr_search: run arrived during the second half of the previous one");
        end
        if (rst_n && start) begin
            assert (!running_q)
            else $error("tnr_search: start during a search");
        end
    end

endmodule
