module tnr_extract #(
    parameter TAGW = 8
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,

    input  wire            rd_valid,
    output wire            rd_ready,
    input  wire [5:0]      rd_line,
    input  wire [6:0]      rd_slot,
    input  wire [1:0]      rd_reads,
    input  wire [TAGW-1:0] rd_tag,

    output wire            run_valid,
    output wire [239:0]    run_data,
    output wire [TAGW-1:0] run_tag,

    input  wire            wr_valid,
    input  wire [8:0]      wr_addr0,
    input  wire [8:0]      wr_addr1,
    input  wire [63:0]     wr_data0,
    input  wire [63:0]     wr_data1,
    input  wire [63:0]     wr_mask0,
    input  wire [63:0]     wr_mask1,
    output wire            wr_ready
);

    // A run accepted in cycle c reads in c, c+1 (and c+2) and is on run_data
    // from cycle c+5 (c+6 for three reads). Every write cycle before the last
    // read adds one cycle.
    /* verilator lint_off UNUSEDPARAM */
    localparam RUN_LATENCY = 5;
    /* verilator lint_on UNUSEDPARAM */

    // request decode
    /* verilator lint_off WIDTHTRUNC */
    // the word of a slot below 96 fits in four bits
    wire [3:0] slot_word = rd_slot / 7'd6;
    /* verilator lint_on WIDTHTRUNC */
    wire [2:0] slot_offset = rd_slot[2:0] - slot_word[2:0] * 3'd6;

    // read sequencer
    reg            busy_q;
    reg  [1:0]     index_q;
    reg  [1:0]     reads_q;
    reg  [5:0]     line_q;
    reg  [2:0]     pair_q;
    reg            odd_q;
    reg  [2:0]     offset_q;
    reg  [TAGW-1:0] tag_q;

    wire           accept = rd_valid & rd_ready;
    wire           read_now = ~wr_valid & (busy_q | rd_valid);

    wire [5:0]     read_line = busy_q ? line_q : rd_line;
    wire [2:0]     read_pair = busy_q ? pair_q + {1'b0, index_q} : slot_word[3:1];
    wire           read_odd = busy_q ? odd_q : slot_word[0];
    wire [1:0]     read_index = busy_q ? index_q : 2'd0;
    wire [1:0]     read_count = busy_q ? reads_q : rd_reads;
    wire [2:0]     read_offset = busy_q ? offset_q : slot_offset;
    wire [TAGW-1:0] read_tag = busy_q ? tag_q : rd_tag;
    wire           read_last = read_index == read_count - 2'd1;

    assign rd_ready = ~wr_valid & ~busy_q;
    assign wr_ready = 1'b1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            index_q <= 2'd0;
        end else if (accept) begin
            busy_q <= 1'b1;
            index_q <= 2'd1;
        end else if (busy_q & ~wr_valid) begin
            busy_q <= ~read_last;
            index_q <= index_q + 2'd1;
        end
    end

    wire request_clock;

    tnr_clock_gate u_gate_request (
        .clk(clk),
        .enable(accept),
        .test_enable(scan_en),
        .gclk(request_clock)
    );

    always @(posedge request_clock) begin
        reads_q <= rd_reads;
        line_q <= rd_line;
        pair_q <= slot_word[3:1];
        odd_q <= slot_word[0];
        offset_q <= slot_offset;
        tag_q <= rd_tag;
    end

    // bank ports, writes first
    wire [8:0] read_addr0 = {read_line, read_pair + {2'b00, read_odd}};
    wire [8:0] read_addr1 = {read_line, read_pair};
    wire       bank_enable = wr_valid | read_now;
    // bits 63:60 of a window word are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] bank0_rdata;
    wire [63:0] bank1_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    tnr_sram u_bank0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(bank_enable),
        .write(wr_valid),
        .wmask(wr_mask0),
        .addr(wr_valid ? wr_addr0 : read_addr0),
        .wdata(wr_data0),
        .rdata(bank0_rdata)
    );

    tnr_sram u_bank1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(bank_enable),
        .write(wr_valid),
        .wmask(wr_mask1),
        .addr(wr_valid ? wr_addr1 : read_addr1),
        .wdata(wr_data1),
        .rdata(bank1_rdata)
    );

    // read tracking until the capture registers hold the word pair
    reg  [2:0]      track_valid_q;
    reg  [1:0]      track_index_q [0:2];
    reg  [2:0]      track_last_q;
    reg  [1:0]      track_count_q [0:2];
    reg  [2:0]      track_odd_q;
    reg  [2:0]      track_offset_q [0:2];
    reg  [TAGW-1:0] track_tag_q [0:2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_valid_q <= 3'b000;
        end else begin
            track_valid_q <= {track_valid_q[1:0], read_now};
        end
    end

    always @(posedge clk) begin
        track_index_q[0] <= read_index;
        track_last_q[0] <= read_last;
        track_count_q[0] <= read_count;
        track_odd_q[0] <= read_odd;
        track_offset_q[0] <= read_offset;
        track_tag_q[0] <= read_tag;
        track_index_q[1] <= track_index_q[0];
        track_last_q[1] <= track_last_q[0];
        track_count_q[1] <= track_count_q[0];
        track_odd_q[1] <= track_odd_q[0];
        track_offset_q[1] <= track_offset_q[0];
        track_tag_q[1] <= track_tag_q[0];
        track_index_q[2] <= track_index_q[1];
        track_last_q[2] <= track_last_q[1];
        track_count_q[2] <= track_count_q[1];
        track_odd_q[2] <= track_odd_q[1];
        track_offset_q[2] <= track_offset_q[1];
        track_tag_q[2] <= track_tag_q[1];
    end

    wire            capture_valid = track_valid_q[2];
    wire [1:0]      capture_index = track_index_q[2];
    wire            capture_last = track_last_q[2];
    wire [1:0]      capture_count = track_count_q[2];
    wire            capture_odd = track_odd_q[2];
    wire [2:0]      capture_offset = track_offset_q[2];
    wire [TAGW-1:0] capture_tag = track_tag_q[2];

    // earlier reads of a run are kept until its last read is captured, one
    // register a bank so that bit i stands by pin i
    reg  [59:0]  first_bank0_q;
    reg  [59:0]  first_bank1_q;
    reg  [59:0]  second_bank0_q;
    reg  [59:0]  second_bank1_q;
    wire [119:0] capture_pair = {bank1_rdata[59:0], bank0_rdata[59:0]};

    wire first_clock;
    wire second_clock;

    tnr_clock_gate u_gate_first (
        .clk(clk),
        .enable(capture_valid & ~capture_last & (capture_index == 2'd0)),
        .test_enable(scan_en),
        .gclk(first_clock)
    );

    tnr_clock_gate u_gate_second (
        .clk(clk),
        .enable(capture_valid & ~capture_last & (capture_index == 2'd1)),
        .test_enable(scan_en),
        .gclk(second_clock)
    );

    always @(posedge first_clock) begin
        first_bank0_q <= bank0_rdata[59:0];
        first_bank1_q <= bank1_rdata[59:0];
    end

    always @(posedge second_clock) begin
        second_bank0_q <= bank0_rdata[59:0];
        second_bank1_q <= bank1_rdata[59:0];
    end

    // word select
    wire [119:0] pair0 = {first_bank1_q, first_bank0_q};
    wire [119:0] pair1 = (capture_count == 2'd2) ? capture_pair : {second_bank1_q, second_bank0_q};
    wire [119:0] pair2 = capture_pair;
    wire [119:0] words0 = capture_odd ? {pair0[59:0], pair0[119:60]} : pair0;
    wire [119:0] words1 = capture_odd ? {pair1[59:0], pair1[119:60]} : pair1;
    wire [69:0]  words2 = capture_odd ? {pair2[9:0], pair2[119:60]} : pair2[69:0];
    wire [309:0] samples = {words2, words1, words0};

    // shift by 0 to 5 samples
    wire [299:0] shift1 = capture_offset[0] ? samples[309:10] : samples[299:0];
    wire [279:0] shift2 = capture_offset[1] ? shift1[299:20] : shift1[279:0];
    wire [239:0] shift4 = capture_offset[2] ? shift2[279:40] : shift2[239:0];

    // run register
    reg            run_valid_q;
    reg  [239:0]   run_data_q;
    reg  [TAGW-1:0] run_tag_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_valid_q <= 1'b0;
        end else begin
            run_valid_q <= capture_valid & capture_last;
        end
    end

    wire run_clock;

    tnr_clock_gate u_gate_run (
        .clk(clk),
        .enable(capture_valid & capture_last),
        .test_enable(scan_en),
        .gclk(run_clock)
    );

    always @(posedge run_clock) begin
        run_data_q <= shift4;
        run_tag_q <= capture_tag;
    end

    assign run_valid = run_valid_q;
    assign run_data = run_data_q;
    assign run_tag = run_tag_q;

    // request checks
    always @(posedge clk) begin
        if (rst_n && accept) begin
            assert (rd_slot < 7'd96 && rd_line < 6'd48 && rd_reads >= 2'd2)
            else $error("tnr_extract: read request out of range");
        end
    end

endmodule
