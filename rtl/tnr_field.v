module tnr_field (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        clear_start,
    output wire        clear_done,

    input  wire        entry_rd_valid,
    output wire        entry_rd_ready,
    input  wire [6:0]  entry_rd_bx,
    input  wire [5:0]  entry_rd_by,
    output wire        entry_data_valid,
    output wire [8:0]  entry_data,

    input  wire        entry_wr_valid,
    input  wire [6:0]  entry_wr_bx,
    input  wire [5:0]  entry_wr_by,
    input  wire [8:0]  entry_wr_vector,

    input  wire        row_rd_valid,
    output wire        row_rd_ready,
    input  wire [5:0]  row_rd_by0,
    input  wire [5:0]  row_rd_by1,
    input  wire [4:0]  row_rd_word,
    output wire        row_data_valid,
    output wire [35:0] row_data0,
    output wire [35:0] row_data1
);

    // word address of a block row and a group of four columns
    function automatic [8:0] word_address;
        input [4:0] row_pair;
        input [4:0] word;
        begin
            word_address = {row_pair, 4'b0000} + {2'b00, row_pair, 2'b00} + {4'b0000, word};
        end
    endfunction

    // clear
    reg        clearing_q;
    reg        cleared_q;
    reg  [8:0] clear_addr_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing_q <= 1'b0;
            cleared_q <= 1'b0;
        end else if (clear_start) begin
            clearing_q <= 1'b1;
            cleared_q <= 1'b0;
        end else if (clearing_q & (clear_addr_q == 9'd459)) begin
            clearing_q <= 1'b0;
            cleared_q <= 1'b1;
        end
    end

    wire       clear_clock;

    tnr_clock_gate u_gate_clear (
        .clk(clk),
        .enable(clear_start | clearing_q),
        .test_enable(scan_en),
        .gclk(clear_clock)
    );

    always @(posedge clear_clock or negedge rst_n) begin
        if (!rst_n) begin
            clear_addr_q <= 9'd0;
        end else if (clear_start) begin
            clear_addr_q <= 9'd0;
        end else begin
            clear_addr_q <= clear_addr_q + 9'd1;
        end
    end

    assign clear_done = cleared_q;

    // arbitration: clear, then winner write, then entry read, then row read
    assign entry_rd_ready = ~clearing_q & ~entry_wr_valid;
    assign row_rd_ready = ~clearing_q & ~entry_wr_valid & ~entry_rd_valid;

    wire entry_read = entry_rd_valid & entry_rd_ready;
    wire row_read = row_rd_valid & row_rd_ready;
    wire row_same = row_rd_by0 == row_rd_by1;

    wire [8:0]  write_addr = word_address(entry_wr_by[5:1], entry_wr_bx[6:2]);
    wire [5:0]  write_shift = {entry_wr_bx[1:0], 3'b000} + {4'b0000, entry_wr_bx[1:0]};
    wire [63:0] write_mask = {55'd0, 9'h1ff} << write_shift;
    wire [63:0] write_data = {28'd0, {4{entry_wr_vector}}};
    wire [8:0]  entry_addr = word_address(entry_rd_by[5:1], entry_rd_bx[6:2]);
    wire [8:0]  row_addr0 = word_address(row_rd_by0[5:1], row_rd_word);
    wire [8:0]  row_addr1 = word_address(row_rd_by1[5:1], row_rd_word);

    // bank b holds the block rows with by mod 2 = b
    reg         bank_enable [0:1];
    reg         bank_write [0:1];
    reg  [8:0]  bank_addr [0:1];
    reg  [63:0] bank_mask [0:1];
    reg  [63:0] bank_wdata [0:1];
    integer     bank;

    always @(*) begin
        for (bank = 0; bank < 2; bank = bank + 1) begin
            bank_enable[bank] = 1'b0;
            bank_write[bank] = 1'b0;
            bank_addr[bank] = entry_addr;
            bank_mask[bank] = write_mask;
            bank_wdata[bank] = write_data;
            if (clearing_q) begin
                bank_enable[bank] = 1'b1;
                bank_write[bank] = 1'b1;
                bank_addr[bank] = clear_addr_q;
                bank_mask[bank] = {64{1'b1}};
                bank_wdata[bank] = 64'd0;
            end else if (entry_wr_valid) begin
                bank_enable[bank] = entry_wr_by[0] == bank[0];
                bank_write[bank] = 1'b1;
                bank_addr[bank] = write_addr;
            end else if (entry_read) begin
                bank_enable[bank] = entry_rd_by[0] == bank[0];
            end else if (row_read) begin
                if (row_rd_by0[0] == bank[0]) begin
                    bank_enable[bank] = 1'b1;
                    bank_addr[bank] = row_addr0;
                end else if (!row_same) begin
                    bank_enable[bank] = 1'b1;
                    bank_addr[bank] = row_addr1;
                end
            end
        end
    end

    // entries fill bits 35:0 of a field word
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] bank0_rdata;
    wire [63:0] bank1_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    tnr_sram u_bank0 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(bank_enable[0]),
        .write(bank_write[0]),
        .wmask(bank_mask[0]),
        .addr(bank_addr[0]),
        .wdata(bank_wdata[0]),
        .rdata(bank0_rdata)
    );

    tnr_sram u_bank1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(bank_enable[1]),
        .write(bank_write[1]),
        .wmask(bank_mask[1]),
        .addr(bank_addr[1]),
        .wdata(bank_wdata[1]),
        .rdata(bank1_rdata)
    );

    // read tracking until the capture registers hold the words
    reg  [2:0] entry_track_q;
    reg  [2:0] row_track_q;
    reg  [2:0] select_q [0:2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_track_q <= 3'b000;
            row_track_q <= 3'b000;
        end else begin
            entry_track_q <= {entry_track_q[1:0], entry_read};
            row_track_q <= {row_track_q[1:0], row_read};
        end
    end

    // entry reads keep {bank, column mod 4}, row reads {bank of row 0, bank of row 1}
    always @(posedge clk) begin
        if (entry_read) begin
            select_q[0] <= {entry_rd_by[0], entry_rd_bx[1:0]};
        end else begin
            select_q[0] <= {1'b0, row_rd_by0[0], row_rd_by1[0]};
        end
        select_q[1] <= select_q[0];
        select_q[2] <= select_q[1];
    end

    wire [2:0]  capture_select = select_q[2];
    wire [35:0] entry_word = capture_select[2] ? bank1_rdata[35:0] : bank0_rdata[35:0];
    reg  [8:0]  entry_selected;

    always @(*) begin
        case (capture_select[1:0])
            2'd0: entry_selected = entry_word[8:0];
            2'd1: entry_selected = entry_word[17:9];
            2'd2: entry_selected = entry_word[26:18];
            default: entry_selected = entry_word[35:27];
        endcase
    end

    reg         entry_valid_q;
    reg  [8:0]  entry_data_q;
    reg         row_valid_q;
    reg  [35:0] row_data0_q;
    reg  [35:0] row_data1_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid_q <= 1'b0;
            row_valid_q <= 1'b0;
        end else begin
            entry_valid_q <= entry_track_q[2];
            row_valid_q <= row_track_q[2];
        end
    end

    wire        entry_clock;
    wire        row_clock;

    tnr_clock_gate u_gate_entry (
        .clk(clk),
        .enable(entry_track_q[2]),
        .test_enable(scan_en),
        .gclk(entry_clock)
    );

    tnr_clock_gate u_gate_row (
        .clk(clk),
        .enable(row_track_q[2]),
        .test_enable(scan_en),
        .gclk(row_clock)
    );

    always @(posedge entry_clock) begin
        entry_data_q <= entry_selected;
    end

    always @(posedge row_clock) begin
        row_data0_q <= capture_select[1] ? bank1_rdata[35:0] : bank0_rdata[35:0];
        row_data1_q <= capture_select[0] ? bank1_rdata[35:0] : bank0_rdata[35:0];
    end

    assign entry_data_valid = entry_valid_q;
    assign entry_data = entry_data_q;
    assign row_data_valid = row_valid_q;
    assign row_data0 = row_data0_q;
    assign row_data1 = row_data1_q;

    // every entry touched lies below 3600
    always @(posedge clk) begin
        if (rst_n && entry_wr_valid) begin
            assert (!clearing_q)
            else $error("tnr_field: winner written during the clear");
            assert (entry_wr_by < 6'd45 && entry_wr_bx < 7'd80)
            else $error("tnr_field: written entry out of the field");
        end
        if (rst_n && entry_read) begin
            assert (entry_rd_by < 6'd45 && entry_rd_bx < 7'd80)
            else $error("tnr_field: read entry out of the field");
        end
        if (rst_n && row_read) begin
            assert (row_rd_by0 < 6'd45 && row_rd_by1 < 6'd45 && row_rd_word < 5'd20)
            else $error("tnr_field: row read out of the field");
        end
        if (rst_n && (row_read && !row_same)) begin
            assert (row_rd_by0[0] != row_rd_by1[0])
            else $error("tnr_field: two rows of one bank in a row read");
        end
    end

endmodule
