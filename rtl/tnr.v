module tnr #(
    parameter LANES = 8
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [39:0] isp_tdata,
    input  wire        isp_tvalid,
    output wire        isp_tready,
    input  wire        isp_tlast,
    input  wire [2:0]  isp_tuser,

    input  wire [39:0] dma_ref_tdata,
    input  wire        dma_ref_tvalid,
    output wire        dma_ref_tready,
    input  wire        dma_ref_tlast,
    input  wire [2:0]  dma_ref_tuser,

    output wire [39:0] dma_out_tdata,
    output wire        dma_out_tvalid,
    input  wire        dma_out_tready,
    output wire        dma_out_tlast,
    output wire [2:0]  dma_out_tuser,

    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // resets
    wire core_reset_n;
    wire cfg_reset_n;

    tnr_reset_sync u_core_reset_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(core_reset_n)
    );

    tnr_reset_sync u_cfg_reset_sync (
        .clk(cfg_clk),
        .rst_n_in(cfg_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(cfg_reset_n)
    );

    // scan chains are stitched after placement
    assign scan_out = 8'd0;

    // register port and shadow
    wire        set_valid;
    wire        copy_pending;
    wire        copy_allow;
    wire        core_busy;
    wire [5:0]  width_units;
    wire [5:0]  height_units;
    wire [47:0] penalties;
    wire [3:0]  floor_shift;
    wire [71:0] upd_table;
    wire [95:0] ktab;
    wire [1:0]  tile_number;
    wire        tile_take;
    wire [31:0] fsad;

    tnr_regs u_regs (
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_reset_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .copy_allow(copy_allow),
        .core_busy(core_busy),
        .tile_start(tile_take),
        .tile_number(tile_number),
        .fsad(fsad),
        .set_valid(set_valid),
        .copy_pending(copy_pending),
        .width_units(width_units),
        .height_units(height_units),
        .penalties(penalties),
        .floor_shift(floor_shift),
        .upd_table(upd_table),
        .ktab(ktab)
    );

    // sequencer
    wire        field_clear_start;
    wire        field_clear_done;
    wire        cur_enable;
    wire        cur_hunt;
    wire        cur_sof_waiting;
    wire [1:0]  cur_sof_number;
    wire        cur_sof_accept;
    wire        cur_sof_drop;
    wire        tile_ready;
    wire        tile_first;
    wire        fill_enable;
    wire        fill_hunt;
    wire        fill_sof_waiting;
    wire [1:0]  fill_sof_number;
    wire        fill_sof_accept;
    wire        fill_sof_drop;
    wire [11:0] fill_strip;
    wire [5:0]  fill_line;
    wire        line_allow;
    wire [11:0] strips_done;
    wire [5:0]  lines_done;
    wire        search_start;
    wire        search_done;
    wire [5:0]  tile_x;
    wire [4:0]  tile_y;
    wire [6:0]  blocks_w;
    wire [5:0]  blocks_h;
    wire [6:0]  slot_base;
    wire [2:0]  upd_index;
    wire        win_row0_ok;
    wire        win_row1_ok;
    wire [5:0]  win_lines;
    wire        median_start;
    wire        median_done;
    wire        blend_start;
    wire        padded;
    wire [3:0]  row_tag;
    wire        luma_blend_done;
    wire        chroma_blend_done;
    wire [5:0]  luma_rows_read;
    wire [5:0]  chroma_rows_read;
    wire        blend_owner;
    wire        luma_wr_valid;

    tnr_seq u_seq (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .set_valid(set_valid),
        .copy_pending(copy_pending),
        .width_units(width_units),
        .height_units(height_units),
        .copy_allow(copy_allow),
        .core_busy(core_busy),
        .field_clear_start(field_clear_start),
        .field_clear_done(field_clear_done),
        .cur_enable(cur_enable),
        .cur_hunt(cur_hunt),
        .cur_sof_waiting(cur_sof_waiting),
        .cur_sof_number(cur_sof_number),
        .cur_sof_accept(cur_sof_accept),
        .cur_sof_drop(cur_sof_drop),
        .tile_ready(tile_ready),
        .tile_first(tile_first),
        .tile_number(tile_number),
        .tile_take(tile_take),
        .fill_enable(fill_enable),
        .fill_hunt(fill_hunt),
        .fill_sof_waiting(fill_sof_waiting),
        .fill_sof_number(fill_sof_number),
        .fill_sof_accept(fill_sof_accept),
        .fill_sof_drop(fill_sof_drop),
        .fill_strip(fill_strip),
        .fill_line(fill_line),
        .line_allow(line_allow),
        .strips_done(strips_done),
        .lines_done(lines_done),
        .window_write(luma_wr_valid),
        .search_start(search_start),
        .search_done(search_done),
        .tile_x(tile_x),
        .tile_y(tile_y),
        .blocks_w(blocks_w),
        .blocks_h(blocks_h),
        .slot_base(slot_base),
        .upd_index(upd_index),
        .win_row0_ok(win_row0_ok),
        .win_row1_ok(win_row1_ok),
        .win_lines(win_lines),
        .median_start(median_start),
        .median_done(median_done),
        .blend_start(blend_start),
        .padded(padded),
        .row_tag(row_tag),
        .luma_blend_done(luma_blend_done),
        .chroma_blend_done(chroma_blend_done),
        .luma_rows_read(luma_rows_read),
        .chroma_rows_read(chroma_rows_read),
        .blend_owner(blend_owner)
    );

    // current tile
    wire         cur_rd_valid;
    wire         cur_rd_ready;
    wire         cur_rd_chroma;
    wire [4:0]   cur_rd_row;
    wire         cur_rd_half;
    wire         cur_data_valid;
    wire         cur_data_chroma;
    wire         cur_data_half;
    wire [159:0] cur_data;

    tnr_cur u_cur (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .isp_tdata(isp_tdata),
        .isp_tvalid(isp_tvalid),
        .isp_tready(isp_tready),
        .isp_tlast(isp_tlast),
        .isp_tuser(isp_tuser),
        .enable(cur_enable),
        .hunt(cur_hunt),
        .sof_waiting(cur_sof_waiting),
        .sof_number(cur_sof_number),
        .sof_accept(cur_sof_accept),
        .sof_drop(cur_sof_drop),
        .tile_ready(tile_ready),
        .tile_first(tile_first),
        .tile_number(tile_number),
        .tile_take(tile_take),
        .rd_valid(cur_rd_valid),
        .rd_ready(cur_rd_ready),
        .rd_chroma(cur_rd_chroma),
        .rd_row(cur_rd_row),
        .rd_half(cur_rd_half),
        .rd_data_valid(cur_data_valid),
        .rd_data_chroma(cur_data_chroma),
        .rd_data_half(cur_data_half),
        .rd_data(cur_data)
    );

    // window fill
    wire [8:0]  luma_wr_addr0;
    wire [8:0]  luma_wr_addr1;
    wire [63:0] luma_wr_data0;
    wire [63:0] luma_wr_data1;
    wire [63:0] luma_wr_mask0;
    wire [63:0] luma_wr_mask1;
    wire        chroma_wr_valid;
    wire [8:0]  chroma_wr_addr0;
    wire [8:0]  chroma_wr_addr1;
    wire [63:0] chroma_wr_data0;
    wire [63:0] chroma_wr_data1;
    wire [63:0] chroma_wr_mask0;
    wire [63:0] chroma_wr_mask1;

    tnr_fill u_fill (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .dma_ref_tdata(dma_ref_tdata),
        .dma_ref_tvalid(dma_ref_tvalid),
        .dma_ref_tready(dma_ref_tready),
        .dma_ref_tlast(dma_ref_tlast),
        .dma_ref_tuser(dma_ref_tuser),
        .enable(fill_enable),
        .hunt(fill_hunt),
        .sof_waiting(fill_sof_waiting),
        .sof_number(fill_sof_number),
        .sof_accept(fill_sof_accept),
        .sof_drop(fill_sof_drop),
        .strip(fill_strip),
        .line(fill_line),
        .line_allow(line_allow),
        .strips_done(strips_done),
        .lines_done(lines_done),
        .luma_wr_valid(luma_wr_valid),
        .luma_wr_addr0(luma_wr_addr0),
        .luma_wr_addr1(luma_wr_addr1),
        .luma_wr_data0(luma_wr_data0),
        .luma_wr_data1(luma_wr_data1),
        .luma_wr_mask0(luma_wr_mask0),
        .luma_wr_mask1(luma_wr_mask1),
        .chroma_wr_valid(chroma_wr_valid),
        .chroma_wr_addr0(chroma_wr_addr0),
        .chroma_wr_addr1(chroma_wr_addr1),
        .chroma_wr_data0(chroma_wr_data0),
        .chroma_wr_data1(chroma_wr_data1),
        .chroma_wr_mask0(chroma_wr_mask0),
        .chroma_wr_mask1(chroma_wr_mask1)
    );

    // luma window, read by the search and then by the luma blend
    wire         search_win_rd_valid;
    wire [5:0]   search_win_rd_line;
    wire [6:0]   search_win_rd_slot;
    wire [1:0]   search_win_rd_reads;
    wire [9:0]   search_win_rd_tag;
    wire         luma_blend_win_rd_valid;
    wire [5:0]   luma_blend_win_rd_line;
    wire [6:0]   luma_blend_win_rd_slot;
    wire [1:0]   luma_blend_win_rd_reads;
    wire [9:0]   luma_blend_win_rd_tag;
    wire         chroma_blend_win_rd_valid;
    wire [5:0]   chroma_blend_win_rd_line;
    wire [6:0]   chroma_blend_win_rd_slot;
    wire [1:0]   chroma_blend_win_rd_reads;
    wire [9:0]   chroma_blend_win_rd_tag;

    wire         luma_rd_ready;
    wire         luma_run_valid;
    wire [239:0] luma_run_data;
    wire [9:0]   luma_run_tag;
    wire         luma_wr_ready;
    wire         chroma_rd_ready;
    wire         chroma_run_valid;
    wire [239:0] chroma_run_data;
    wire [9:0]   chroma_run_tag;
    wire         chroma_wr_ready;

    // both blends take a window read in the same cycle
    wire         blend_rd_ready = luma_rd_ready & chroma_rd_ready;
    wire         luma_rd_valid = blend_owner ? (luma_blend_win_rd_valid & chroma_rd_ready) : search_win_rd_valid;
    wire [5:0]   luma_rd_line = blend_owner ? luma_blend_win_rd_line : search_win_rd_line;
    wire [6:0]   luma_rd_slot = blend_owner ? luma_blend_win_rd_slot : search_win_rd_slot;
    wire [1:0]   luma_rd_reads = blend_owner ? luma_blend_win_rd_reads : search_win_rd_reads;
    wire [9:0]   luma_rd_tag = blend_owner ? luma_blend_win_rd_tag : search_win_rd_tag;
    wire         chroma_rd_valid = blend_owner & chroma_blend_win_rd_valid & luma_rd_ready;

    tnr_extract #(
        .TAGW(10)
    ) u_luma_extract (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .rd_valid(luma_rd_valid),
        .rd_ready(luma_rd_ready),
        .rd_line(luma_rd_line),
        .rd_slot(luma_rd_slot),
        .rd_reads(luma_rd_reads),
        .rd_tag(luma_rd_tag),
        .run_valid(luma_run_valid),
        .run_data(luma_run_data),
        .run_tag(luma_run_tag),
        .wr_valid(luma_wr_valid),
        .wr_addr0(luma_wr_addr0),
        .wr_addr1(luma_wr_addr1),
        .wr_data0(luma_wr_data0),
        .wr_data1(luma_wr_data1),
        .wr_mask0(luma_wr_mask0),
        .wr_mask1(luma_wr_mask1),
        .wr_ready(luma_wr_ready)
    );

    tnr_extract #(
        .TAGW(10)
    ) u_chroma_extract (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .rd_valid(chroma_rd_valid),
        .rd_ready(chroma_rd_ready),
        .rd_line(chroma_blend_win_rd_line),
        .rd_slot(chroma_blend_win_rd_slot),
        .rd_reads(chroma_blend_win_rd_reads),
        .rd_tag(chroma_blend_win_rd_tag),
        .run_valid(chroma_run_valid),
        .run_data(chroma_run_data),
        .run_tag(chroma_run_tag),
        .wr_valid(chroma_wr_valid),
        .wr_addr0(chroma_wr_addr0),
        .wr_addr1(chroma_wr_addr1),
        .wr_data0(chroma_wr_data0),
        .wr_data1(chroma_wr_data1),
        .wr_mask0(chroma_wr_mask0),
        .wr_mask1(chroma_wr_mask1),
        .wr_ready(chroma_wr_ready)
    );

    // runs go back by the tag's owner bit
    wire search_run_valid = luma_run_valid & ~luma_run_tag[9];
    wire luma_blend_run_valid = luma_run_valid & luma_run_tag[9];

    // current-tile read port, owned by the search and then by the luma blend
    wire         search_cur_rd_valid;
    wire [4:0]   search_cur_rd_row;
    wire         search_cur_rd_half;
    wire         luma_blend_cur_rd_valid;
    wire         luma_blend_cur_rd_chroma;
    wire [4:0]   luma_blend_cur_rd_row;
    wire         luma_blend_cur_rd_half;
    wire         chroma_blend_cur_rd_valid;
    wire         chroma_blend_cur_rd_chroma;
    wire [4:0]   chroma_blend_cur_rd_row;
    wire         chroma_blend_cur_rd_half;

    assign cur_rd_valid = blend_owner ? luma_blend_cur_rd_valid : search_cur_rd_valid;
    assign cur_rd_chroma = blend_owner & luma_blend_cur_rd_chroma;
    assign cur_rd_row = blend_owner ? luma_blend_cur_rd_row : search_cur_rd_row;
    assign cur_rd_half = blend_owner ? luma_blend_cur_rd_half : search_cur_rd_half;

    wire search_cur_data_valid = cur_data_valid & ~blend_owner;
    wire blend_cur_data_valid = cur_data_valid & blend_owner;

    // search and vector field
    wire [71:0]  win_sad;
    wire         entry_rd_valid;
    wire         entry_rd_ready;
    wire [6:0]   entry_rd_bx;
    wire [5:0]   entry_rd_by;
    wire         entry_data_valid;
    wire [8:0]   entry_data;
    wire         entry_wr_valid;
    wire [6:0]   entry_wr_bx;
    wire [5:0]   entry_wr_by;
    wire [8:0]   entry_wr_vector;

    tnr_search #(
        .LANES(LANES)
    ) u_search (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .start(search_start),
        .tile_x(tile_x),
        .tile_y(tile_y),
        .blocks_w(blocks_w),
        .blocks_h(blocks_h),
        .slot_base(slot_base),
        .upd_index(upd_index),
        .penalties(penalties),
        .upd_table(upd_table),
        .win_row0_ok(win_row0_ok),
        .win_row1_ok(win_row1_ok),
        .done(search_done),
        .win_sad(win_sad),
        .win_rd_valid(search_win_rd_valid),
        .win_rd_ready(luma_rd_ready & ~blend_owner),
        .win_rd_line(search_win_rd_line),
        .win_rd_slot(search_win_rd_slot),
        .win_rd_reads(search_win_rd_reads),
        .win_rd_tag(search_win_rd_tag),
        .win_run_valid(search_run_valid),
        .win_run_data(luma_run_data[159:0]),
        .win_run_tag(luma_run_tag),
        .cur_rd_valid(search_cur_rd_valid),
        .cur_rd_ready(cur_rd_ready & ~blend_owner),
        .cur_rd_row(search_cur_rd_row),
        .cur_rd_half(search_cur_rd_half),
        .cur_rd_data_valid(search_cur_data_valid),
        .cur_rd_data(cur_data),
        .entry_rd_valid(entry_rd_valid),
        .entry_rd_ready(entry_rd_ready),
        .entry_rd_bx(entry_rd_bx),
        .entry_rd_by(entry_rd_by),
        .entry_data_valid(entry_data_valid),
        .entry_data(entry_data),
        .entry_wr_valid(entry_wr_valid),
        .entry_wr_bx(entry_wr_bx),
        .entry_wr_by(entry_wr_by),
        .entry_wr_vector(entry_wr_vector)
    );

    // frame SAD statistic
    tnr_frame_sad u_frame_sad (
        .clk(clk),
        .rst_n(core_reset_n),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_reset_n),
        .scan_en(scan_en),
        .block_valid(entry_wr_valid),
        .block_x(entry_wr_bx),
        .block_y(entry_wr_by),
        .block_sads(win_sad),
        .blocks_w(blocks_w),
        .blocks_h(blocks_h),
        .frame_number(row_tag[2:1]),
        .fsad(fsad)
    );

    wire         row_rd_valid;
    wire         row_rd_ready;
    wire [5:0]   row_rd_by0;
    wire [5:0]   row_rd_by1;
    wire [4:0]   row_rd_word;
    wire         row_data_valid;
    wire [35:0]  row_data0;
    wire [35:0]  row_data1;

    tnr_field u_field (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .clear_start(field_clear_start),
        .clear_done(field_clear_done),
        .entry_rd_valid(entry_rd_valid),
        .entry_rd_ready(entry_rd_ready),
        .entry_rd_bx(entry_rd_bx),
        .entry_rd_by(entry_rd_by),
        .entry_data_valid(entry_data_valid),
        .entry_data(entry_data),
        .entry_wr_valid(entry_wr_valid),
        .entry_wr_bx(entry_wr_bx),
        .entry_wr_by(entry_wr_by),
        .entry_wr_vector(entry_wr_vector),
        .row_rd_valid(row_rd_valid),
        .row_rd_ready(row_rd_ready),
        .row_rd_by0(row_rd_by0),
        .row_rd_by1(row_rd_by1),
        .row_rd_word(row_rd_word),
        .row_data_valid(row_data_valid),
        .row_data0(row_data0),
        .row_data1(row_data1)
    );

    // median
    wire [143:0] vectors;

    tnr_median u_median (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .start(median_start),
        .tile_x(tile_x),
        .tile_y(tile_y),
        .blocks_w(blocks_w),
        .blocks_h(blocks_h),
        .done(median_done),
        .vectors(vectors),
        .row_rd_valid(row_rd_valid),
        .row_rd_ready(row_rd_ready),
        .row_rd_by0(row_rd_by0),
        .row_rd_by1(row_rd_by1),
        .row_rd_word(row_rd_word),
        .row_data_valid(row_data_valid),
        .row_data0(row_data0),
        .row_data1(row_data1)
    );

    // blends
    wire         row_ready;
    wire         luma_row_valid;
    wire [319:0] luma_row_data;
    wire [3:0]   luma_row_tag;
    wire         chroma_row_valid;
    wire [319:0] chroma_row_data;
    wire [3:0]   chroma_row_tag;

    tnr_blend #(
        .CHROMA(0),
        .LANES(LANES)
    ) u_luma_blend (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .start(blend_start),
        .slot_base(slot_base),
        .vectors(vectors),
        .win_sad(win_sad),
        .padded(padded),
        .win_lines(win_lines),
        .ktab(ktab),
        .floor_shift(floor_shift),
        .row_tag_in(row_tag),
        .done(luma_blend_done),
        .rows_read(luma_rows_read),
        .win_rd_valid(luma_blend_win_rd_valid),
        .win_rd_ready(blend_rd_ready & blend_owner),
        .win_rd_line(luma_blend_win_rd_line),
        .win_rd_slot(luma_blend_win_rd_slot),
        .win_rd_reads(luma_blend_win_rd_reads),
        .win_rd_tag(luma_blend_win_rd_tag),
        .win_run_valid(luma_blend_run_valid),
        .win_run_data(luma_run_data),
        .win_run_tag(luma_run_tag),
        .cur_rd_valid(luma_blend_cur_rd_valid),
        .cur_rd_ready(cur_rd_ready & blend_owner),
        .cur_rd_chroma(luma_blend_cur_rd_chroma),
        .cur_rd_row(luma_blend_cur_rd_row),
        .cur_rd_half(luma_blend_cur_rd_half),
        .cur_data_valid(blend_cur_data_valid),
        .cur_data_chroma(cur_data_chroma),
        .cur_data_half(cur_data_half),
        .cur_data(cur_data),
        .row_valid(luma_row_valid),
        .row_ready(row_ready),
        .row_data(luma_row_data),
        .row_tag(luma_row_tag)
    );

    // the luma blend reads the current tile for both planes
    tnr_blend #(
        .CHROMA(1),
        .LANES(LANES)
    ) u_chroma_blend (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .start(blend_start),
        .slot_base(slot_base),
        .vectors(vectors),
        .win_sad(win_sad),
        .padded(padded),
        .win_lines(win_lines),
        .ktab(ktab),
        .floor_shift(floor_shift),
        .row_tag_in(row_tag),
        .done(chroma_blend_done),
        .rows_read(chroma_rows_read),
        .win_rd_valid(chroma_blend_win_rd_valid),
        .win_rd_ready(blend_rd_ready & blend_owner),
        .win_rd_line(chroma_blend_win_rd_line),
        .win_rd_slot(chroma_blend_win_rd_slot),
        .win_rd_reads(chroma_blend_win_rd_reads),
        .win_rd_tag(chroma_blend_win_rd_tag),
        .win_run_valid(chroma_run_valid),
        .win_run_data(chroma_run_data),
        .win_run_tag(chroma_run_tag),
        .cur_rd_valid(chroma_blend_cur_rd_valid),
        .cur_rd_ready(1'b0),
        .cur_rd_chroma(chroma_blend_cur_rd_chroma),
        .cur_rd_row(chroma_blend_cur_rd_row),
        .cur_rd_half(chroma_blend_cur_rd_half),
        .cur_data_valid(blend_cur_data_valid),
        .cur_data_chroma(cur_data_chroma),
        .cur_data_half(cur_data_half),
        .cur_data(cur_data),
        .row_valid(chroma_row_valid),
        .row_ready(row_ready),
        .row_data(chroma_row_data),
        .row_tag(chroma_row_tag)
    );

    // output packer
    tnr_out u_out (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .luma_valid(luma_row_valid),
        .luma_data(luma_row_data),
        .luma_tag(luma_row_tag),
        .chroma_valid(chroma_row_valid),
        .chroma_data(chroma_row_data),
        .row_ready(row_ready),
        .dma_out_tdata(dma_out_tdata),
        .dma_out_tvalid(dma_out_tvalid),
        .dma_out_tready(dma_out_tready),
        .dma_out_tlast(dma_out_tlast),
        .dma_out_tuser(dma_out_tuser)
    );

endmodule
