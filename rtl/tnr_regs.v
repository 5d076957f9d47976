module tnr_regs (
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        copy_allow,
    input  wire        core_busy,
    input  wire        tile_start,
    input  wire [1:0]  tile_number,
    input  wire [31:0] fsad,
    output wire        set_valid,
    output wire        copy_pending,
    output wire [5:0]  width_units,
    output wire [5:0]  height_units,
    output wire [47:0] penalties,
    output wire [3:0]  floor_shift,
    output wire [71:0] upd_table,
    output wire [95:0] ktab
);

    localparam [31:0] IDENTITY = 32'h544E5201;

    localparam [7:0] ADDR_ID = 8'h00;
    localparam [7:0] ADDR_SIZE = 8'h01;
    localparam [7:0] ADDR_PEN_ST = 8'h02;
    localparam [7:0] ADDR_PEN_UZ = 8'h03;
    localparam [7:0] ADDR_FLOOR = 8'h04;
    localparam [7:0] ADDR_COMMIT = 8'h20;
    localparam [7:0] ADDR_STATUS = 8'h21;
    localparam [7:0] ADDR_FSAD = 8'h22;

    localparam [5:0] WIDTH_MIN = 6'd4;
    localparam [5:0] WIDTH_MAX = 6'd40;
    localparam [5:0] HEIGHT_MIN = 6'd1;
    localparam [5:0] HEIGHT_MAX = 6'd45;

    localparam [5:0] RESET_WIDTH = 6'd40;
    localparam [5:0] RESET_HEIGHT = 6'd45;
    localparam [47:0] RESET_PENALTIES = {12'd32, 12'd64, 12'd16, 12'd0};
    localparam [3:0] RESET_FLOOR = 4'd8;
    localparam [71:0] RESET_UPD = {9'h1C0, 9'h01D, 9'h1E0, 9'h01F, 9'h040, 9'h003, 9'h020, 9'h001};
    localparam [95:0] RESET_KTAB = {6'd63, 6'd56, 6'd52, 6'd48, 6'd44, 6'd40, 6'd36, 6'd32,
                                    6'd28, 6'd24, 6'd20, 6'd16, 6'd12, 6'd8, 6'd6, 6'd4};

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_ARM = 2'd1;
    localparam [1:0] STATE_REQUEST = 2'd2;
    localparam [1:0] STATE_RELEASE = 2'd3;

    // register port
    reg         ack_q;
    reg  [31:0] rdata_q;
    reg  [5:0]  width_q;
    reg  [5:0]  height_q;
    reg  [47:0] penalties_q;
    reg  [3:0]  floor_q;
    reg  [71:0] upd_q;
    reg  [95:0] ktab_q;

    wire        access = reg_req & ~ack_q;
    wire        write_access = access & reg_write;
    wire        commit_write = write_access & (reg_addr == ADDR_COMMIT) & reg_wdata[0];
    wire        commit_busy;
    // no commit is taken while the register side is in reset, so that a write held
    // across the reset leaves the commit set as it stands
    wire        commit_taken = commit_write & ~commit_busy & cfg_rst_n;
    wire        commit_ignored = commit_write & commit_busy;

    wire [5:0]  write_width = reg_wdata[10:5];
    wire [5:0]  write_height = reg_wdata[25:20];
    reg  [5:0]  clamped_width;
    reg  [5:0]  clamped_height;

    always @(*) begin
        clamped_width = write_width;
        if (write_width < WIDTH_MIN) begin
            clamped_width = WIDTH_MIN;
        end
        if (write_width > WIDTH_MAX) begin
            clamped_width = WIDTH_MAX;
        end
        clamped_height = write_height;
        if (write_height < HEIGHT_MIN) begin
            clamped_height = HEIGHT_MIN;
        end
        if (write_height > HEIGHT_MAX) begin
            clamped_height = HEIGHT_MAX;
        end
    end

    // commit state, cfg side
    reg  [1:0]  state_q;
    reg         ignored_q;
    reg         offer_valid_q;
    reg         request_q;
    reg  [1:0]  first_frame_q;
    wire        ack_seen;
    wire        reoffer_seen;
    wire [1:0]  status_seen;
    reg  [1:0]  used_frame_q;

    // read data
    reg  [31:0] read_value;
    wire        upd_select = (reg_addr[7:3] == 5'b00001);
    wire        ktab_select = (reg_addr[7:2] == 6'b000100);

    always @(*) begin
        read_value = 32'd0;
        case (reg_addr)
            ADDR_ID: begin
                read_value = IDENTITY;
            end
            ADDR_SIZE: begin
                read_value[10:5] = width_q;
                read_value[25:20] = height_q;
            end
            ADDR_PEN_ST: begin
                read_value[11:0] = penalties_q[11:0];
                read_value[27:16] = penalties_q[23:12];
            end
            ADDR_PEN_UZ: begin
                read_value[11:0] = penalties_q[35:24];
                read_value[27:16] = penalties_q[47:36];
            end
            ADDR_FLOOR: begin
                read_value[3:0] = floor_q;
            end
            ADDR_COMMIT: begin
                read_value[0] = commit_busy;
                read_value[1] = ignored_q;
            end
            ADDR_STATUS: begin
                read_value[1:0] = status_seen;
                read_value[3:2] = first_frame_q;
            end
            ADDR_FSAD: begin
                read_value = fsad;
            end
            default: begin
                if (upd_select) begin
                    read_value[4:0] = upd_q[9 * reg_addr[2:0] +: 5];
                    read_value[11:8] = upd_q[9 * reg_addr[2:0] + 5 +: 4];
                end
                if (ktab_select) begin
                    read_value[5:0] = ktab_q[24 * reg_addr[1:0] +: 6];
                    read_value[13:8] = ktab_q[24 * reg_addr[1:0] + 6 +: 6];
                    read_value[21:16] = ktab_q[24 * reg_addr[1:0] + 12 +: 6];
                    read_value[29:24] = ktab_q[24 * reg_addr[1:0] + 18 +: 6];
                end
            end
        endcase
    end

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            ack_q <= 1'b0;
        end else begin
            if (access) begin
                ack_q <= 1'b1;
            end else if (!reg_req) begin
                ack_q <= 1'b0;
            end
        end
    end

    wire read_data_clock;

    tnr_clock_gate u_gate_read_data (
        .clk(cfg_clk),
        .enable(access),
        .test_enable(scan_en),
        .gclk(read_data_clock)
    );

    always @(posedge read_data_clock or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            rdata_q <= 32'd0;
        end else begin
            rdata_q <= reg_write ? 32'd0 : read_value;
        end
    end

    assign reg_ack = ack_q;
    assign reg_rdata = rdata_q;

    // size
    // the gates of registers whose reset value is read stay open in reset,
    // because a two-state simulation sees no reset edge at time zero and takes
    // the reset values only at clock edges
    wire size_clock;

    tnr_clock_gate u_gate_size (
        .clk(cfg_clk),
        .enable(~cfg_rst_n | (write_access & (reg_addr == ADDR_SIZE))),
        .test_enable(scan_en),
        .gclk(size_clock)
    );

    always @(posedge size_clock or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            width_q <= RESET_WIDTH;
            height_q <= RESET_HEIGHT;
        end else begin
            width_q <= clamped_width;
            height_q <= clamped_height;
        end
    end

    // penalties
    wire penalties_st_clock;
    wire penalties_uz_clock;

    tnr_clock_gate u_gate_penalties_st (
        .clk(cfg_clk),
        .enable(~cfg_rst_n | (write_access & (reg_addr == ADDR_PEN_ST))),
        .test_enable(scan_en),
        .gclk(penalties_st_clock)
    );

    always @(posedge penalties_st_clock or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            penalties_q[23:0] <= RESET_PENALTIES[23:0];
        end else begin
            penalties_q[11:0] <= reg_wdata[11:0];
            penalties_q[23:12] <= reg_wdata[27:16];
        end
    end

    tnr_clock_gate u_gate_penalties_uz (
        .clk(cfg_clk),
        .enable(~cfg_rst_n | (write_access & (reg_addr == ADDR_PEN_UZ))),
        .test_enable(scan_en),
        .gclk(penalties_uz_clock)
    );

    always @(posedge penalties_uz_clock or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            penalties_q[47:24] <= RESET_PENALTIES[47:24];
        end else begin
            penalties_q[35:24] <= reg_wdata[11:0];
            penalties_q[47:36] <= reg_wdata[27:16];
        end
    end

    // floor shift
    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            floor_q <= RESET_FLOOR;
        end else if (write_access && reg_addr == ADDR_FLOOR) begin
            floor_q <= reg_wdata[3:0];
        end
    end

    // update table, one gate an entry
    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : gen_update
            wire entry_clock;

            tnr_clock_gate u_gate (
                .clk(cfg_clk),
                .enable(~cfg_rst_n | (write_access & upd_select & (reg_addr[2:0] == entry))),
                .test_enable(scan_en),
                .gclk(entry_clock)
            );

            always @(posedge entry_clock or negedge cfg_rst_n) begin
                if (!cfg_rst_n) begin
                    upd_q[9 * entry +: 9] <= RESET_UPD[9 * entry +: 9];
                end else begin
                    upd_q[9 * entry +: 5] <= reg_wdata[4:0];
                    upd_q[9 * entry + 5 +: 4] <= reg_wdata[11:8];
                end
            end
        end
    endgenerate

    // strength table, one gate a word of four entries
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : gen_ktab
            wire word_clock;

            tnr_clock_gate u_gate (
                .clk(cfg_clk),
                .enable(~cfg_rst_n | (write_access & ktab_select & (reg_addr[1:0] == entry))),
                .test_enable(scan_en),
                .gclk(word_clock)
            );

            always @(posedge word_clock or negedge cfg_rst_n) begin
                if (!cfg_rst_n) begin
                    ktab_q[24 * entry +: 24] <= RESET_KTAB[24 * entry +: 24];
                end else begin
                    ktab_q[24 * entry +: 6] <= reg_wdata[5:0];
                    ktab_q[24 * entry + 6 +: 6] <= reg_wdata[13:8];
                    ktab_q[24 * entry + 12 +: 6] <= reg_wdata[21:16];
                    ktab_q[24 * entry + 18 +: 6] <= reg_wdata[29:24];
                end
            end
        end
    endgenerate

    // commit handshake, cfg side
    // a commit written while a handshake runs is ignored, because loading the
    // commit set then could catch a setup that is still being written
    assign commit_busy = (state_q != STATE_IDLE);

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            state_q <= STATE_IDLE;
            request_q <= 1'b0;
            ignored_q <= 1'b0;
            offer_valid_q <= 1'b0;
            first_frame_q <= 2'd0;
        end else begin
            if (commit_taken) begin
                offer_valid_q <= 1'b1;
                ignored_q <= 1'b0;
            end
            if (commit_ignored) begin
                ignored_q <= 1'b1;
            end
            case (state_q)
                STATE_IDLE: begin
                    if (commit_taken | (reoffer_seen & offer_valid_q)) begin
                        state_q <= STATE_ARM;
                    end
                end
                STATE_ARM: begin
                    if (!ack_seen) begin
                        request_q <= 1'b1;
                        state_q <= STATE_REQUEST;
                    end
                end
                STATE_REQUEST: begin
                    if (ack_seen) begin
                        request_q <= 1'b0;
                        first_frame_q <= used_frame_q;
                        state_q <= STATE_RELEASE;
                    end
                end
                default: begin
                    if (!ack_seen) begin
                        state_q <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // commit set, stable between commits so that the core can copy it
    reg [5:0]  set_width_q;
    reg [5:0]  set_height_q;
    reg [47:0] set_penalties_q;
    reg [3:0]  set_floor_q;
    reg [71:0] set_upd_q;
    reg [95:0] set_ktab_q;

    wire       commit_set_clock;

    tnr_clock_gate u_gate_commit_set (
        .clk(cfg_clk),
        .enable(commit_taken),
        .test_enable(scan_en),
        .gclk(commit_set_clock)
    );

    always @(posedge commit_set_clock) begin
        set_width_q <= width_q;
        set_height_q <= height_q;
        set_penalties_q <= penalties_q;
        set_floor_q <= floor_q;
        set_upd_q <= upd_q;
        set_ktab_q <= ktab_q;
    end

    // crossings into cfg_clk
    reg        core_ack_q;
    reg        reoffer_q;
    reg  [1:0] status_q;

    tnr_sync u_ack_sync (
        .clk(cfg_clk),
        .rst_n(cfg_rst_n),
        .d(core_ack_q),
        .q(ack_seen)
    );

    tnr_sync u_reoffer_sync (
        .clk(cfg_clk),
        .rst_n(cfg_rst_n),
        .d(reoffer_q),
        .q(reoffer_seen)
    );

    tnr_sync #(
        .WIDTH(2)
    ) u_status_sync (
        .clk(cfg_clk),
        .rst_n(cfg_rst_n),
        .d(status_q),
        .q(status_seen)
    );

    // commit handshake, core side
    // the acknowledge waits for the first tile processed with the copy, so
    // that the register side can report that tile's frame number
    wire request_seen;
    reg  copied_q;
    reg  started_q;
    wire copy = request_seen & ~copied_q & ~core_ack_q & copy_allow;
    reg  set_valid_q;

    tnr_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request_q),
        .q(request_seen)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copied_q <= 1'b0;
            core_ack_q <= 1'b0;
            used_frame_q <= 2'd0;
            reoffer_q <= 1'b0;
            started_q <= 1'b0;
            set_valid_q <= 1'b0;
            status_q <= 2'b00;
        end else begin
            // the set is offered again only once the core runs, so that the register
            // side takes a commit written while the core is held in reset
            started_q <= 1'b1;
            if (~started_q) begin
                reoffer_q <= 1'b1;
            end
            if (copy) begin
                copied_q <= 1'b1;
                reoffer_q <= 1'b0;
                set_valid_q <= 1'b1;
            end else if (copied_q & ~request_seen) begin
                copied_q <= 1'b0;
            end else if (copied_q & tile_start) begin
                copied_q <= 1'b0;
                core_ack_q <= 1'b1;
                used_frame_q <= tile_number;
            end
            if (core_ack_q & ~request_seen) begin
                core_ack_q <= 1'b0;
            end
            status_q <= {core_busy, set_valid_q};
        end
    end

    always @(posedge clk) begin
        if (rst_n && copy) begin
            assert (~tile_start) else $error("shadow copied in the cycle a tile starts");
        end
    end

    assign set_valid = set_valid_q;
    assign copy_pending = request_seen & ~copied_q & ~core_ack_q;

    // shadow
    reg [5:0]  shadow_width_q;
    reg [5:0]  shadow_height_q;
    reg [47:0] shadow_penalties_q;
    reg [3:0]  shadow_floor_q;
    reg [71:0] shadow_upd_q;
    reg [95:0] shadow_ktab_q;
    wire       shadow_clock;

    tnr_clock_gate u_gate_shadow (
        .clk(clk),
        .enable(copy),
        .test_enable(scan_en),
        .gclk(shadow_clock)
    );

    always @(posedge shadow_clock or negedge rst_n) begin
        if (!rst_n) begin
            shadow_width_q <= RESET_WIDTH;
            shadow_height_q <= RESET_HEIGHT;
            shadow_penalties_q <= RESET_PENALTIES;
            shadow_floor_q <= RESET_FLOOR;
            shadow_upd_q <= RESET_UPD;
            shadow_ktab_q <= RESET_KTAB;
        end else begin
            shadow_width_q <= set_width_q;
            shadow_height_q <= set_height_q;
            shadow_penalties_q <= set_penalties_q;
            shadow_floor_q <= set_floor_q;
            shadow_upd_q <= set_upd_q;
            shadow_ktab_q <= set_ktab_q;
        end
    end

    assign width_units = shadow_width_q;
    assign height_units = shadow_height_q;
    assign penalties = shadow_penalties_q;
    assign floor_shift = shadow_floor_q;
    assign upd_table = shadow_upd_q;
    assign ktab = shadow_ktab_q;

endmodule
