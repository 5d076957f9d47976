module tnr_seq (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        set_valid,
    input  wire        copy_pending,
    input  wire [5:0]  width_units,
    input  wire [5:0]  height_units,
    output wire        copy_allow,
    output wire        core_busy,

    output wire        field_clear_start,
    input  wire        field_clear_done,

    output wire        cur_enable,
    output wire        cur_hunt,
    input  wire        cur_sof_waiting,
    input  wire [1:0]  cur_sof_number,
    output wire        cur_sof_accept,
    output wire        cur_sof_drop,
    input  wire        tile_ready,
    input  wire        tile_first,
    input  wire [1:0]  tile_number,
    output wire        tile_take,

    output wire        fill_enable,
    output wire        fill_hunt,
    input  wire        fill_sof_waiting,
    input  wire [1:0]  fill_sof_number,
    output wire        fill_sof_accept,
    output wire        fill_sof_drop,
    input  wire [11:0] fill_strip,
    input  wire [5:0]  fill_line,
    output wire        line_allow,
    input  wire [11:0] strips_done,
    input  wire [5:0]  lines_done,
    input  wire        window_write,

    output wire        search_start,
    input  wire        search_done,
    output wire [5:0]  tile_x,
    output wire [4:0]  tile_y,
    output wire [6:0]  blocks_w,
    output wire [5:0]  blocks_h,
    output wire [6:0]  slot_base,
    output wire [2:0]  upd_index,
    output wire        win_row0_ok,
    output wire        win_row1_ok,
    output wire [5:0]  win_lines,

    output wire        median_start,
    input  wire        median_done,

    output wire        blend_start,
    output wire        padded,
    output wire [3:0]  row_tag,
    input  wire        luma_blend_done,
    input  wire        chroma_blend_done,
    input  wire [5:0]  luma_rows_read,
    input  wire [5:0]  chroma_rows_read,
    output wire        blend_owner
);

    localparam [3:0] STATE_WAIT_SET = 4'd0;
    localparam [3:0] STATE_CLEAR = 4'd1;
    localparam [3:0] STATE_CLEAR_WAIT = 4'd2;
    localparam [3:0] STATE_HUNT = 4'd3;
    localparam [3:0] STATE_HUNT_SETTLE = 4'd4;
    localparam [3:0] STATE_ACCEPT = 4'd5;
    localparam [3:0] STATE_WAIT_TILE = 4'd6;
    localparam [3:0] STATE_SEARCH = 4'd7;
    localparam [3:0] STATE_MEDIAN = 4'd8;
    localparam [3:0] STATE_BLEND = 4'd9;

    reg  [3:0]  state_q;
    reg  [1:0]  settle_q;
    reg  [5:0]  tile_x_q;
    reg  [4:0]  tile_y_q;
    reg  [11:0] strip_base_q;
    reg  [1:0]  slot_class_q;
    reg  [2:0]  block_count_q;
    reg         frame_first_q;
    reg  [1:0]  frame_number_q;
    reg         luma_done_q;
    reg         chroma_done_q;

    reg         clear_start_q;
    reg         cur_accept_q;
    reg         fill_accept_q;
    reg         cur_drop_q;
    reg         fill_drop_q;

    // frame geometry
    wire        first_tile = (tile_x_q == 6'd0) & (tile_y_q == 5'd0);
    wire        last_column = ({1'b0, tile_x_q} + 7'd1 == {1'b0, width_units});
    wire [6:0]  next_block_row = {1'b0, tile_y_q, 1'b0} + 7'd2;
    wire        last_row = (next_block_row >= {1'b0, height_units});
    wire        tile_padded = (next_block_row - 7'd1 >= {1'b0, height_units});

    // frame numbers at the hunt: the stream that is behind drops its frame
    wire        both_waiting = cur_sof_waiting & fill_sof_waiting;
    wire [1:0]  number_difference = cur_sof_number - fill_sof_number;
    wire        numbers_match = (number_difference == 2'd0);
    wire        reference_behind = (number_difference == 2'd1) | (number_difference == 2'd2);

    // tile order
    wire        blend_finished = (luma_done_q | luma_blend_done) & (chroma_done_q | chroma_blend_done);
    wire        start_allowed = tile_ready & ~(first_tile & copy_pending);
    wire        tile_start = (state_q == STATE_WAIT_TILE) & start_allowed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= STATE_WAIT_SET;
            settle_q <= 2'd0;
            clear_start_q <= 1'b0;
            cur_accept_q <= 1'b0;
            fill_accept_q <= 1'b0;
            cur_drop_q <= 1'b0;
            fill_drop_q <= 1'b0;
            luma_done_q <= 1'b0;
            chroma_done_q <= 1'b0;
        end else begin
            clear_start_q <= 1'b0;
            cur_accept_q <= 1'b0;
            fill_accept_q <= 1'b0;
            cur_drop_q <= 1'b0;
            fill_drop_q <= 1'b0;
            case (state_q)
                STATE_WAIT_SET: begin
                    if (set_valid) begin
                        clear_start_q <= 1'b1;
                        state_q <= STATE_CLEAR;
                    end
                end
                STATE_CLEAR: begin
                    state_q <= STATE_CLEAR_WAIT;
                end
                STATE_CLEAR_WAIT: begin
                    if (field_clear_done) begin
                        state_q <= STATE_HUNT;
                    end
                end
                STATE_HUNT: begin
                    if (both_waiting) begin
                        settle_q <= 2'd2;
                        if (numbers_match) begin
                            cur_accept_q <= 1'b1;
                            fill_accept_q <= 1'b1;
                            state_q <= STATE_ACCEPT;
                        end else begin
                            cur_drop_q <= ~reference_behind;
                            fill_drop_q <= reference_behind;
                            state_q <= STATE_HUNT_SETTLE;
                        end
                    end
                end
                STATE_HUNT_SETTLE: begin
                    settle_q <= settle_q - 2'd1;
                    if (settle_q == 2'd1) begin
                        state_q <= STATE_HUNT;
                    end
                end
                STATE_ACCEPT: begin
                    state_q <= STATE_WAIT_TILE;
                end
                STATE_WAIT_TILE: begin
                    if (start_allowed) begin
                        state_q <= STATE_SEARCH;
                    end
                end
                STATE_SEARCH: begin
                    if (search_done) begin
                        state_q <= STATE_MEDIAN;
                    end
                end
                STATE_MEDIAN: begin
                    if (median_done) begin
                        luma_done_q <= 1'b0;
                        chroma_done_q <= 1'b0;
                        state_q <= STATE_BLEND;
                    end
                end
                default: begin
                    if (luma_blend_done) begin
                        luma_done_q <= 1'b1;
                    end
                    if (chroma_blend_done) begin
                        chroma_done_q <= 1'b1;
                    end
                    if (blend_finished) begin
                        state_q <= STATE_WAIT_TILE;
                    end
                end
            endcase
        end
    end

    // tile, strip and block counters advance when a tile's blend ends
    wire tile_end = (state_q == STATE_BLEND) & blend_finished;
    wire counters_clock;

    // open in reset, so that a two-state simulation also takes the reset values
    tnr_clock_gate u_gate_counters (
        .clk(clk),
        .enable(tile_end | ~rst_n),
        .test_enable(scan_en),
        .gclk(counters_clock)
    );

    always @(posedge counters_clock or negedge rst_n) begin
        if (!rst_n) begin
            tile_x_q <= 6'd0;
            strip_base_q <= 12'd0;
            slot_class_q <= 2'd0;
            block_count_q <= 3'd0;
        end else begin
            if (last_column) begin
                tile_x_q <= 6'd0;
                strip_base_q <= strip_base_q + 12'd2;
                slot_class_q <= (slot_class_q == 2'd0) ? 2'd2 : slot_class_q - 2'd1;
            end else begin
                tile_x_q <= tile_x_q + 6'd1;
                strip_base_q <= strip_base_q + 12'd1;
                slot_class_q <= (slot_class_q == 2'd2) ? 2'd0 : slot_class_q + 2'd1;
            end
            if (last_column & last_row) begin
                block_count_q <= 3'd0;
            end else if (tile_padded) begin
                block_count_q <= block_count_q + 3'd2;
            end else begin
                block_count_q <= block_count_q + 3'd4;
            end
        end
    end

    // tile row, at the last column only
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_y_q <= 5'd0;
        end else if (tile_end & last_column) begin
            if (last_row) begin
                tile_y_q <= 5'd0;
            end else begin
                tile_y_q <= tile_y_q + 5'd1;
            end
        end
    end

    // tags of the tile taken from the current-tile buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_first_q <= 1'b0;
            frame_number_q <= 2'd0;
        end else if (tile_start) begin
            frame_first_q <= first_tile;
            frame_number_q <= tile_number;
        end
    end

    always @(posedge clk) begin
        if (rst_n && tile_start) begin
            assert (tile_first == first_tile) else $error("ISP frame start does not match the tile counters");
        end
    end

    // search gates from the strips that have landed
    wire [11:0] row1_margin = strips_done - (strip_base_q + 12'd2);
    wire [11:0] row0_margin = strips_done - (strip_base_q + 12'd1);
    wire        row1_landed = ~row1_margin[11];
    wire        row0_landed = row1_landed | ((row0_margin == 12'd0) & (lines_done >= 6'd32));

    // window lines of strip s + 1 that the blend may read. A padded tile searches
    // only block row 0, so its blend can reach lines 32 to 46 before they land.
    reg  [5:0]  lines_landed_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_landed_q <= 6'd0;
        end else if (row1_landed) begin
            lines_landed_q <= 6'd48;
        end else if (row0_margin == 12'd0) begin
            lines_landed_q <= lines_done;
        end else begin
            lines_landed_q <= 6'd0;
        end
    end

    // fill gate: line l of strip k waits for every tile with s <= k - 3 to blend row min(l, 31)
    wire [11:0] strip_lead = fill_strip - strip_base_q;
    // a blend clears its row count with its done pulse, so a finished plane counts all 32 rows
    wire [5:0]  luma_rows = (luma_done_q | luma_blend_done) ? 6'd32 : luma_rows_read;
    wire [5:0]  chroma_rows = (chroma_done_q | chroma_blend_done) ? 6'd32 : chroma_rows_read;
    wire [5:0]  rows_read = (luma_rows < chroma_rows) ? luma_rows : chroma_rows;
    wire [5:0]  rows_blended = (state_q == STATE_BLEND) ? rows_read : 6'd0;
    wire [5:0]  needed_row = (fill_line > 6'd31) ? 6'd31 : fill_line;
    wire        row_blended = (rows_blended > needed_row);
    wire        lead_small = strip_lead[11] | (strip_lead < 12'd3);
    wire        lead_three = (strip_lead == 12'd3);
    wire        lead_four = (strip_lead == 12'd4);

    assign line_allow = lead_small | (lead_three & row_blended) | (lead_four & last_column & row_blended);

    always @(posedge clk) begin
        if (rst_n && window_write) begin
            assert (lead_small | ((lead_three | lead_four) & row_blended)) else $error("window write into slots that the current tile still reads");
        end
    end

    // outputs
    assign copy_allow = (state_q == STATE_WAIT_SET) | (state_q == STATE_CLEAR) | (state_q == STATE_CLEAR_WAIT)
                      | (state_q == STATE_HUNT) | (state_q == STATE_HUNT_SETTLE) | (state_q == STATE_ACCEPT)
                      | ((state_q == STATE_WAIT_TILE) & first_tile);
    assign core_busy = (state_q == STATE_CLEAR) | (state_q == STATE_CLEAR_WAIT)
                     | (state_q == STATE_SEARCH) | (state_q == STATE_MEDIAN) | (state_q == STATE_BLEND);

    assign field_clear_start = clear_start_q;

    wire streams_on = (state_q == STATE_HUNT) | (state_q == STATE_HUNT_SETTLE) | (state_q == STATE_ACCEPT)
                    | (state_q == STATE_WAIT_TILE) | (state_q == STATE_SEARCH) | (state_q == STATE_MEDIAN)
                    | (state_q == STATE_BLEND);
    wire hunting = (state_q == STATE_HUNT) | (state_q == STATE_HUNT_SETTLE) | (state_q == STATE_ACCEPT);

    assign cur_enable = streams_on;
    assign fill_enable = streams_on;
    assign cur_hunt = hunting;
    assign fill_hunt = hunting;
    assign cur_sof_accept = cur_accept_q;
    assign fill_sof_accept = fill_accept_q;
    assign cur_sof_drop = cur_drop_q;
    assign fill_sof_drop = fill_drop_q;
    assign tile_take = tile_start;

    assign search_start = tile_start;
    assign tile_x = tile_x_q;
    assign tile_y = tile_y_q;
    assign blocks_w = {width_units, 1'b0};
    assign blocks_h = height_units;
    assign slot_base = {slot_class_q, 5'd0};
    assign upd_index = block_count_q;
    assign win_row0_ok = row0_landed;
    assign win_row1_ok = row1_landed;
    assign win_lines = lines_landed_q;

    assign median_start = (state_q == STATE_SEARCH) & search_done;

    assign blend_start = (state_q == STATE_MEDIAN) & median_done;
    assign padded = tile_padded;
    assign row_tag = {frame_first_q, frame_number_q, 1'b0};
    assign blend_owner = (state_q == STATE_BLEND);

endmodule
