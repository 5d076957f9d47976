module tnr_median (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    input  wire [5:0]   tile_x,
    input  wire [4:0]   tile_y,
    input  wire [6:0]   blocks_w,
    input  wire [5:0]   blocks_h,
    output wire         done,
    output wire [143:0] vectors,

    output wire         row_rd_valid,
    input  wire         row_rd_ready,
    output wire [5:0]   row_rd_by0,
    output wire [5:0]   row_rd_by1,
    output wire [4:0]   row_rd_word,
    input  wire         row_data_valid,
    input  wire [35:0]  row_data0,
    input  wire [35:0]  row_data1
);

    // median of five in two steps, on offset-binary values: the second and
    // fourth of a, b, c, d bound the median, which then clamps e
    function automatic [14:0] bounds_x;
        input [4:0] a;
        input [4:0] b;
        input [4:0] c;
        input [4:0] d;
        input [4:0] e;
        reg   [4:0] low_ab;
        reg   [4:0] high_ab;
        reg   [4:0] low_cd;
        reg   [4:0] high_cd;
        begin
            low_ab = (a < b) ? a : b;
            high_ab = (a < b) ? b : a;
            low_cd = (c < d) ? c : d;
            high_cd = (c < d) ? d : c;
            bounds_x = {(low_ab < low_cd) ? low_cd : low_ab, (high_ab < high_cd) ? high_ab : high_cd, e};
        end
    endfunction

    function automatic [11:0] bounds_y;
        input [3:0] a;
        input [3:0] b;
        input [3:0] c;
        input [3:0] d;
        input [3:0] e;
        reg   [3:0] low_ab;
        reg   [3:0] high_ab;
        reg   [3:0] low_cd;
        reg   [3:0] high_cd;
        begin
            low_ab = (a < b) ? a : b;
            high_ab = (a < b) ? b : a;
            low_cd = (c < d) ? c : d;
            high_cd = (c < d) ? d : c;
            bounds_y = {(low_ab < low_cd) ? low_cd : low_ab, (high_ab < high_cd) ? high_ab : high_cd, e};
        end
    endfunction

    function automatic [4:0] clamp_x;
        input [14:0] bounds;
        reg   [4:0]  lower;
        reg   [4:0]  upper;
        begin
            lower = (bounds[14:10] < bounds[9:5]) ? bounds[14:10] : bounds[9:5];
            upper = (bounds[14:10] < bounds[9:5]) ? bounds[9:5] : bounds[14:10];
            clamp_x = (bounds[4:0] < lower) ? lower : (upper < bounds[4:0]) ? upper : bounds[4:0];
        end
    endfunction

    function automatic [3:0] clamp_y;
        input [11:0] bounds;
        reg   [3:0]  lower;
        reg   [3:0]  upper;
        begin
            lower = (bounds[11:8] < bounds[7:4]) ? bounds[11:8] : bounds[7:4];
            upper = (bounds[11:8] < bounds[7:4]) ? bounds[7:4] : bounds[11:8];
            clamp_y = (bounds[3:0] < lower) ? lower : (upper < bounds[3:0]) ? upper : bounds[3:0];
        end
    endfunction

    // bounds of the component-wise median of five field entries
    function automatic [26:0] vector_bounds;
        input [8:0] centre;
        input [8:0] left;
        input [8:0] right;
        input [8:0] up;
        input [8:0] down;
        begin
            vector_bounds = {bounds_y({~left[8], left[7:5]}, {~right[8], right[7:5]}, {~up[8], up[7:5]},
                                      {~down[8], down[7:5]}, {~centre[8], centre[7:5]}),
                             bounds_x({~left[4], left[3:0]}, {~right[4], right[3:0]}, {~up[4], up[3:0]},
                                      {~down[4], down[3:0]}, {~centre[4], centre[3:0]})};
        end
    endfunction

    function automatic [8:0] vector_median;
        input [26:0] bounds;
        reg   [4:0]  x;
        reg   [3:0]  y;
        begin
            x = clamp_x(bounds[14:0]);
            y = clamp_y(bounds[26:15]);
            vector_median = {~y[3], y[2:0], ~x[4], x[3:0]};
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

    // tile geometry, decoded from the inputs at start
    wire [7:0] first_column = {1'b0, tile_x, 1'b0} - 8'd2;
    wire [7:0] first_row = {2'b00, tile_y, 1'b0} - 8'd2;
    wire [6:0] rows_limit = {1'b0, blocks_h};

    // columns of the 6x6 neighbourhood, clamped, as {second word, entry}
    reg  [6:0] column [0:5];
    reg  [2:0] column_select [0:5];
    reg  [6:0] row_even [0:2];
    reg  [6:0] row_odd [0:2];
    integer    u;
    integer    p;

    always @(*) begin
        for (u = 0; u < 6; u = u + 1) begin
            column[u] = clamp_block(first_column + u[7:0], blocks_w);
        end
        for (u = 0; u < 6; u = u + 1) begin
            column_select[u] = {column[u][6:2] != column[0][6:2], column[u][1:0]};
        end
        for (p = 0; p < 3; p = p + 1) begin
            row_even[p] = clamp_block(first_row + {p[6:0], 1'b0}, rows_limit);
            row_odd[p] = clamp_block(first_row + {p[6:0], 1'b1}, rows_limit);
        end
    end

    // medians of blocks outside the frame repeat the nearest block inside it
    wire       top_outside = tile_y == 5'd0;
    wire       lower_padded = {1'b0, tile_y, 1'b0} + 7'd1 >= rows_limit;
    wire       bottom_outside = {1'b0, tile_y, 1'b0} + 7'd2 >= rows_limit;

    reg  [17:0] column_select_q;
    reg  [4:0]  word_first_q;
    reg  [4:0]  word_last_q;
    reg  [17:0] row_pairs_q [0:1];
    reg         left_outside_q;
    reg         right_outside_q;
    reg  [7:0]  source_row_q;
    wire        tile_clock;

    tnr_clock_gate u_gate_tile (
        .clk(clk),
        .enable(start),
        .test_enable(scan_en),
        .gclk(tile_clock)
    );

    always @(posedge tile_clock) begin
        column_select_q <= {column_select[5], column_select[4], column_select[3],
                            column_select[2], column_select[1], column_select[0]};
        word_first_q <= column[0][6:2];
        word_last_q <= column[5][6:2];
        row_pairs_q[0] <= {row_even[2][5:0], row_even[1][5:0], row_even[0][5:0]};
        row_pairs_q[1] <= {row_odd[2][5:0], row_odd[1][5:0], row_odd[0][5:0]};
        left_outside_q <= tile_x == 6'd0;
        right_outside_q <= {tile_x, 1'b0} + 7'd2 >= blocks_w;
        source_row_q <= {lower_padded ? 2'd1 : bottom_outside ? 2'd2 : 2'd3,
                         lower_padded ? 2'd1 : 2'd2,
                         2'd1,
                         top_outside ? 2'd1 : 2'd0};
    end

    // field reads: word pairs (first, last) of row pairs 0, 1, 2
    reg        busy_q;
    reg        reading_q;
    reg  [2:0] read_index_q;
    reg  [2:0] data_index_q;
    reg        computing_q;
    reg  [1:0] compute_row_q;
    reg        finishing_q;
    reg  [1:0] finish_row_q;
    reg        done_q;

    wire       read_accept = reading_q & row_rd_ready;
    wire       data_take = busy_q & row_data_valid;
    wire [1:0] read_pair = read_index_q[2:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            reading_q <= 1'b0;
            read_index_q <= 3'd0;
            data_index_q <= 3'd0;
            computing_q <= 1'b0;
            compute_row_q <= 2'd0;
            finishing_q <= 1'b0;
            finish_row_q <= 2'd0;
            done_q <= 1'b0;
        end else begin
            finishing_q <= computing_q;
            finish_row_q <= compute_row_q;
            done_q <= finishing_q & (finish_row_q == 2'd3);
            if (start) begin
                busy_q <= 1'b1;
                reading_q <= 1'b1;
                read_index_q <= 3'd0;
                data_index_q <= 3'd0;
            end else begin
                if (read_accept) begin
                    read_index_q <= read_index_q + 3'd1;
                    if (read_index_q == 3'd5) begin
                        reading_q <= 1'b0;
                    end
                end
                if (data_take) begin
                    data_index_q <= data_index_q + 3'd1;
                    if (data_index_q == 3'd5) begin
                        busy_q <= 1'b0;
                        computing_q <= 1'b1;
                        compute_row_q <= 2'd0;
                    end
                end
                if (computing_q) begin
                    compute_row_q <= compute_row_q + 2'd1;
                    if (compute_row_q == 2'd3) begin
                        computing_q <= 1'b0;
                    end
                end
            end
        end
    end

    // read_pair reaches 3 only after the last read, and then repeats pair 2
    reg  [5:0] row_by0;
    reg  [5:0] row_by1;

    always @(*) begin
        case (read_pair)
            2'd0: begin
                row_by0 = row_pairs_q[0][5:0];
                row_by1 = row_pairs_q[1][5:0];
            end
            2'd1: begin
                row_by0 = row_pairs_q[0][11:6];
                row_by1 = row_pairs_q[1][11:6];
            end
            default: begin
                row_by0 = row_pairs_q[0][17:12];
                row_by1 = row_pairs_q[1][17:12];
            end
        endcase
    end

    assign row_rd_valid = reading_q;
    assign row_rd_by0 = row_by0;
    assign row_rd_by1 = row_by1;
    assign row_rd_word = read_index_q[0] ? word_last_q : word_first_q;

    // neighbourhood grid, one row of six entries a register
    reg  [71:0] first_words_q;
    wire [53:0] grid_q [0:5];
    wire [71:0] even_words = {row_data0, first_words_q[35:0]};
    wire [71:0] odd_words = {row_data1, first_words_q[71:36]};
    reg  [53:0] even_cells;
    reg  [53:0] odd_cells;

    always @(*) begin
        for (u = 0; u < 6; u = u + 1) begin
            even_cells[9*u +: 9] = even_words[9*column_select_q[3*u +: 3] +: 9];
            odd_cells[9*u +: 9] = odd_words[9*column_select_q[3*u +: 3] +: 9];
        end
    end

    wire        first_words_clock;

    tnr_clock_gate u_gate_first_words (
        .clk(clk),
        .enable(data_take & ~data_index_q[0]),
        .test_enable(scan_en),
        .gclk(first_words_clock)
    );

    always @(posedge first_words_clock) begin
        first_words_q <= {row_data1, row_data0};
    end

    // grid rows: the second word of a pair fills two rows, and the shift
    // while computing goes ahead of it
    genvar word;
    generate
        for (word = 0; word < 6; word = word + 1) begin : gen_grid_word
            localparam [2:0] INDEX = word;
            wire fill = data_take & data_index_q[0] & (data_index_q[2:1] == INDEX[2:1]);
            wire [53:0] cells = (word % 2 == 0) ? even_cells : odd_cells;
            wire shift = (word < 5) & computing_q;
            wire grid_clock;

            tnr_clock_gate u_gate (
                .clk(clk),
                .enable(fill | shift),
                .test_enable(scan_en),
                .gclk(grid_clock)
            );

            reg  [53:0] row_q;

            if (word < 5) begin : gen_shift
                always @(posedge grid_clock) begin
                    row_q <= shift ? grid_q[word + 1] : cells;
                end
            end else begin : gen_last
                always @(posedge grid_clock) begin
                    row_q <= cells;
                end
            end

            assign grid_q[word] = row_q;
        end
    endgenerate

    // one row of four medians a cycle, from grid rows 0 to 2, in two stages
    reg  [107:0] bounds_q;
    reg  [8:0]   median [0:3];
    reg  [35:0]  median_row;
    integer      i;

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            bounds_q[27*i +: 27] <= vector_bounds(grid_q[1][9*(i+1) +: 9], grid_q[1][9*i +: 9], grid_q[1][9*(i+2) +: 9],
                                                  grid_q[0][9*(i+1) +: 9], grid_q[2][9*(i+1) +: 9]);
        end
    end

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            median[i] = vector_median(bounds_q[27*i +: 27]);
        end
        median_row = {right_outside_q ? median[2] : median[3], median[2], median[1],
                      left_outside_q ? median[1] : median[0]};
    end

    wire [35:0] vectors_q [0:3];

    generate
        for (word = 0; word < 4; word = word + 1) begin : gen_vectors_word
            wire vectors_clock;

            tnr_clock_gate u_gate (
                .clk(clk),
                .enable(finishing_q & (finish_row_q == source_row_q[2*word +: 2])),
                .test_enable(scan_en),
                .gclk(vectors_clock)
            );

            reg  [35:0] row_q;

            always @(posedge vectors_clock) begin
                row_q <= median_row;
            end

            assign vectors_q[word] = row_q;
        end
    endgenerate

    assign vectors = {vectors_q[3], vectors_q[2], vectors_q[1], vectors_q[0]};
    assign done = done_q;

endmodule
