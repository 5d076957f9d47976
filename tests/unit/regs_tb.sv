`timescale 1ns/1ps

module regs_tb;

    localparam [7:0] ADDR_ID = 8'h00;
    localparam [7:0] ADDR_SIZE = 8'h01;
    localparam [7:0] ADDR_PEN_ST = 8'h02;
    localparam [7:0] ADDR_PEN_UZ = 8'h03;
    localparam [7:0] ADDR_FLOOR = 8'h04;
    localparam [7:0] ADDR_COMMIT = 8'h20;
    localparam [7:0] ADDR_STATUS = 8'h21;

    localparam real CFG_PERIOD = 20.0;
    localparam real CLK_PERIOD = 8.51;

    reg         cfg_clk = 1'b0;
    reg         clk = 1'b0;
    reg         cfg_rst_n = 1'b0;
    reg         rst_n = 1'b0;
    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    reg         copy_allow = 1'b1;
    reg         core_busy = 1'b0;
    reg         tile_start = 1'b0;
    reg  [1:0]  tile_number = 2'd0;
    wire        set_valid;
    wire        copy_pending;
    wire [5:0]  width_units;
    wire [5:0]  height_units;
    wire [47:0] penalties;
    wire [3:0]  floor_shift;
    wire [71:0] upd_table;
    wire [95:0] ktab;

    integer errors = 0;
    integer copies = 0;

    always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
    always #(CLK_PERIOD / 2.0) clk = ~clk;

    // both resets reach the unit through the synchronizers of the top
    wire cfg_reset_n;
    wire core_reset_n;

    tnr_reset_sync u_cfg_reset_sync (
        .clk(cfg_clk),
        .rst_n_in(cfg_rst_n),
        .scan_mode(1'b0),
        .rst_n_out(cfg_reset_n)
    );

    tnr_reset_sync u_core_reset_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .scan_mode(1'b0),
        .rst_n_out(core_reset_n)
    );

    tnr_regs dut (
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
        .scan_en(1'b0),
        .copy_allow(copy_allow),
        .core_busy(core_busy),
        .tile_start(tile_start),
        .tile_number(tile_number),
        .set_valid(set_valid),
        .copy_pending(copy_pending),
        .width_units(width_units),
        .height_units(height_units),
        .penalties(penalties),
        .floor_shift(floor_shift),
        .upd_table(upd_table),
        .ktab(ktab)
    );

    // core side model: a copy shows as a change of the shadow, which must be a whole set
    wire [231:0] shadow = {width_units, height_units, penalties, floor_shift, upd_table, ktab};
    reg  [231:0] shadow_before;
    reg  [231:0] copied [0:15];

    always @(posedge clk) begin
        shadow_before <= shadow;
        if (core_reset_n && shadow_before !== shadow) begin
            copied[copies % 16] = shadow;
            copies = copies + 1;
        end
    end

    // the register side is in reset from the second cfg_clk edge after cfg_rst_n
    // falls to the second edge after it rises
    reg [1:0] cfg_stages = 2'b00;
    wire      cfg_in_reset = !cfg_stages[1];

    always @(posedge cfg_clk) begin
        cfg_stages <= {cfg_stages[0], cfg_rst_n};
    end

    // the acknowledge never waits more than three cycles, and is low in reset
    integer wait_cycles = 0;

    always @(posedge cfg_clk) begin
        if (reg_req && !reg_ack && !cfg_in_reset) begin
            wait_cycles = wait_cycles + 1;
            if (wait_cycles > 3) begin
                $error("reg_ack late for address %h", reg_addr);
                errors = errors + 1;
            end
        end else begin
            wait_cycles = 0;
        end
        if (cfg_in_reset && reg_ack) begin
            $error("reg_ack high with the register side in reset");
            errors = errors + 1;
        end
    end

    // reg_ack changes only at a rising cfg_clk edge
    realtime cfg_edge_time = 0.0;

    always @(posedge cfg_clk) begin
        cfg_edge_time = $realtime;
    end

    always @(reg_ack) begin
        if ($realtime > 100.0 && $realtime != cfg_edge_time) begin
            $error("reg_ack went to %b at %.3f ns, between cfg_clk edges", reg_ack, $realtime);
            errors = errors + 1;
        end
    end

    task automatic access(input reg write, input reg [7:0] address, input reg [31:0] data, output reg [31:0] value);
        begin
            @(posedge cfg_clk);
            #1;
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            reg_req = 1'b1;
            while (!reg_ack) begin
                @(posedge cfg_clk);
                #1;
            end
            value = reg_rdata;
            reg_req = 1'b0;
            while (reg_ack) begin
                @(posedge cfg_clk);
                #1;
            end
        end
    endtask

    task automatic write_register(input reg [7:0] address, input reg [31:0] data);
        reg [31:0] unused;
        begin
            access(1'b1, address, data, unused);
        end
    endtask

    task automatic expect_register(input reg [7:0] address, input reg [31:0] expected, input string what);
        reg [31:0] value;
        begin
            access(1'b0, address, 32'd0, value);
            if (value !== expected) begin
                $error("%s: address %h reads %h, expected %h", what, address, value, expected);
                errors = errors + 1;
            end
        end
    endtask

    task automatic wait_cfg(input integer cycles);
        begin
            repeat (cycles) @(posedge cfg_clk);
        end
    endtask

    // the sequencer starts a tile outside the copy window
    task automatic start_tile(input reg [1:0] number);
        reg allow;
        begin
            @(posedge clk);
            #1;
            allow = copy_allow;
            copy_allow = 1'b0;
            tile_start = 1'b1;
            tile_number = number;
            @(posedge clk);
            #1;
            tile_start = 1'b0;
            copy_allow = allow;
        end
    endtask

    // the core has copied the set and holds the acknowledge until its first tile
    task automatic expect_copied_not_acknowledged(input reg [231:0] expected, input string what);
        reg [31:0] value;
        begin
            wait_cfg(20);
            if (copy_pending !== 1'b0 || set_valid !== 1'b1 || shadow !== expected) begin
                $error("%s: copy_pending %b set_valid %b shadow %h", what, copy_pending, set_valid, shadow);
                errors = errors + 1;
            end
            access(1'b0, ADDR_COMMIT, 32'd0, value);
            if (value[0] !== 1'b1) begin
                $error("%s: COMMIT reads %h before the first tile", what, value);
                errors = errors + 1;
            end
        end
    endtask

    task automatic wait_commit_done(output reg [31:0] value);
        integer tries;
        begin
            tries = 0;
            value = 32'd1;
            while (value[0] && tries < 200) begin
                access(1'b0, ADDR_COMMIT, 32'd0, value);
                tries = tries + 1;
            end
            if (value[0]) begin
                $error("commit still pending");
                errors = errors + 1;
            end
        end
    endtask

    // a commit completes at the tile start, and STATUS then gives that tile's frame
    task automatic finish_commit(input reg [1:0] number, input reg [31:0] commit_expected, input string what);
        reg [31:0] value;
        begin
            start_tile(number);
            wait_commit_done(value);
            if (value !== commit_expected) begin
                $error("%s: COMMIT reads %h once done, expected %h", what, value, commit_expected);
                errors = errors + 1;
            end
            wait_cfg(6);
            access(1'b0, ADDR_STATUS, 32'd0, value);
            if (value[0] !== 1'b1 || value[3:2] !== number || value[31:4] !== 28'd0) begin
                $error("%s: STATUS reads %h, expected first frame %0d", what, value, number);
                errors = errors + 1;
            end
        end
    endtask

    localparam [71:0] RESET_UPD = {9'h1C0, 9'h01D, 9'h1E0, 9'h01F, 9'h040, 9'h003, 9'h020, 9'h001};
    localparam [95:0] RESET_KTAB = {6'd63, 6'd56, 6'd52, 6'd48, 6'd44, 6'd40, 6'd36, 6'd32,
                                    6'd28, 6'd24, 6'd20, 6'd16, 6'd12, 6'd8, 6'd6, 6'd4};
    localparam [231:0] RESET_SET = {6'd40, 6'd45, 12'd32, 12'd64, 12'd16, 12'd0, 4'd8, RESET_UPD, RESET_KTAB};

    // set A: 128x64, set B: 256x48
    localparam [231:0] SET_A = {6'd4, 6'd4, 12'd32, 12'd64, 12'd16, 12'd0, 4'd8, RESET_UPD, RESET_KTAB};
    localparam [231:0] SET_B = {6'd8, 6'd3, 12'd32, 12'd64, 12'd16, 12'd5, 4'd3, RESET_UPD, RESET_KTAB};

    reg [31:0] value;
    integer    index;
    integer    copies_before;
    reg [231:0] commit_set_before;

    initial begin
        #55;
        cfg_rst_n = 1'b1;
        rst_n = 1'b1;
        wait_cfg(4);

        // reset values
        expect_register(ADDR_ID, 32'h544E5201, "reset ID");
        expect_register(ADDR_SIZE, 32'h02D00500, "reset SIZE");
        expect_register(ADDR_PEN_ST, 32'h00100000, "reset PEN_ST");
        expect_register(ADDR_PEN_UZ, 32'h00200040, "reset PEN_UZ");
        expect_register(ADDR_FLOOR, 32'h00000008, "reset FLOOR");
        expect_register(8'h08, 32'h001, "reset UPD0");
        expect_register(8'h09, 32'h100, "reset UPD1");
        expect_register(8'h0A, 32'h003, "reset UPD2");
        expect_register(8'h0B, 32'h200, "reset UPD3");
        expect_register(8'h0C, 32'h01F, "reset UPD4");
        expect_register(8'h0D, 32'hF00, "reset UPD5");
        expect_register(8'h0E, 32'h01D, "reset UPD6");
        expect_register(8'h0F, 32'hE00, "reset UPD7");
        expect_register(8'h10, 32'h0C080604, "reset KTAB0");
        expect_register(8'h11, 32'h1C181410, "reset KTAB1");
        expect_register(8'h12, 32'h2C282420, "reset KTAB2");
        expect_register(8'h13, 32'h3F383430, "reset KTAB3");
        expect_register(ADDR_COMMIT, 32'd0, "reset COMMIT");
        expect_register(ADDR_STATUS, 32'd0, "reset STATUS");
        expect_register(8'h05, 32'd0, "unlisted 05");
        expect_register(8'hFF, 32'd0, "unlisted FF");
        if (set_valid !== 1'b0) begin
            $error("core holds a set before the first commit");
            errors = errors + 1;
        end

        // fields and unlisted bits
        write_register(ADDR_PEN_ST, 32'hFFFF_FFFF);
        expect_register(ADDR_PEN_ST, 32'h0FFF0FFF, "PEN_ST fields");
        write_register(8'h0B, 32'hFFFF_FFFF);
        expect_register(8'h0B, 32'h00000F1F, "UPD3 fields");
        write_register(8'h12, 32'hFFFF_FFFF);
        expect_register(8'h12, 32'h3F3F3F3F, "KTAB2 fields");
        write_register(8'h05, 32'hFFFF_FFFF);
        expect_register(8'h05, 32'd0, "unlisted write");
        write_register(ADDR_ID, 32'd0);
        expect_register(ADDR_ID, 32'h544E5201, "ID read only");

        // SIZE clamp
        write_register(ADDR_SIZE, (32'd1 << 5) | (32'd0 << 20));
        expect_register(ADDR_SIZE, (32'd4 << 5) | (32'd1 << 20), "SIZE clamp low");
        write_register(ADDR_SIZE, (32'd3 << 5) | (32'd1 << 20));
        expect_register(ADDR_SIZE, (32'd4 << 5) | (32'd1 << 20), "SIZE clamp below 128");
        write_register(ADDR_SIZE, (32'd63 << 5) | (32'd63 << 20));
        expect_register(ADDR_SIZE, (32'd40 << 5) | (32'd45 << 20), "SIZE clamp high");
        write_register(ADDR_SIZE, 32'hFFFF_FFFF);
        expect_register(ADDR_SIZE, (32'd40 << 5) | (32'd45 << 20), "SIZE all ones");
        write_register(ADDR_SIZE, 32'd128 | (32'd48 << 16));
        expect_register(ADDR_SIZE, 32'd128 | (32'd48 << 16), "SIZE 128x48");

        // plain commit with the core idle: copied at once, acknowledged at the first tile
        write_register(ADDR_SIZE, 32'd128 | (32'd64 << 16));
        write_register(ADDR_PEN_ST, 32'h00100000);
        write_register(8'h0B, 32'h200);
        write_register(8'h12, 32'h2C282420);
        copies_before = copies;
        write_register(ADDR_COMMIT, 32'd1);
        expect_register(ADDR_COMMIT, 32'd1, "COMMIT pending");
        expect_copied_not_acknowledged(SET_A, "commit A");
        finish_commit(2'd2, 32'd0, "commit A");
        if (shadow !== SET_A || copies != copies_before + 1) begin
            $error("commit A: shadow %h, %0d copies", shadow, copies - copies_before);
            errors = errors + 1;
        end

        // a commit that finds the core in a frame waits for copy_allow, and one
        // written meanwhile is ignored along with the registers written after it
        @(posedge clk);
        #1;
        copy_allow = 1'b0;
        core_busy = 1'b1;
        write_register(ADDR_SIZE, 32'd256 | (32'd48 << 16));
        write_register(ADDR_PEN_ST, 32'h00100005);
        write_register(ADDR_FLOOR, 32'd3);
        copies_before = copies;
        write_register(ADDR_COMMIT, 32'd1);
        wait_cfg(20);
        expect_register(ADDR_STATUS, 32'h0B, "STATUS busy");
        if (copy_pending !== 1'b1 || shadow !== SET_A) begin
            $error("commit B copied while copy_allow is low");
            errors = errors + 1;
        end
        write_register(ADDR_SIZE, 32'd128 | (32'd64 << 16));
        write_register(ADDR_COMMIT, 32'd1);
        expect_register(ADDR_COMMIT, 32'd3, "COMMIT ignored");
        write_register(ADDR_PEN_ST, 32'h00100000);
        write_register(ADDR_FLOOR, 32'd8);
        @(posedge clk);
        #1;
        copy_allow = 1'b1;
        core_busy = 1'b0;
        expect_copied_not_acknowledged(SET_B, "commit B");
        finish_commit(2'd3, 32'd2, "commit B");
        if (copies != copies_before + 1 || shadow !== SET_B) begin
            $error("ignored commit: %0d copies, shadow %h", copies - copies_before, shadow);
            errors = errors + 1;
        end

        // the next commit that is taken clears the ignored bit
        copies_before = copies;
        write_register(ADDR_COMMIT, 32'd1);
        expect_register(ADDR_COMMIT, 32'd1, "COMMIT taken after an ignored one");
        expect_copied_not_acknowledged(SET_A, "commit A again");
        finish_commit(2'd0, 32'd0, "commit A again");

        // register reset while a commit is pending, asserted with an access
        // acknowledged: reg_ack holds through the first cfg_clk edge and falls at
        // the second, and the core keeps its set
        @(posedge clk);
        #1;
        copy_allow = 1'b0;
        write_register(ADDR_SIZE, 32'd256 | (32'd48 << 16));
        write_register(ADDR_COMMIT, 32'd1);
        write_register(ADDR_COMMIT, 32'd1);
        wait_cfg(3);
        copies_before = copies;
        @(posedge cfg_clk);
        #1;
        reg_write = 1'b0;
        reg_addr = ADDR_ID;
        reg_req = 1'b1;
        while (!reg_ack) begin
            @(posedge cfg_clk);
            #1;
        end
        #(CFG_PERIOD - 1.1);
        cfg_rst_n = 1'b0;
        @(posedge cfg_clk);
        #1;
        if (reg_ack !== 1'b1) begin
            $error("reg_ack fell at the first cfg_clk edge of the register reset");
            errors = errors + 1;
        end
        @(posedge cfg_clk);
        #1;
        if (reg_ack !== 1'b0) begin
            $error("reg_ack still high after the second cfg_clk edge of the register reset");
            errors = errors + 1;
        end
        reg_req = 1'b0;
        #40;
        @(posedge clk);
        #1;
        copy_allow = 1'b1;
        wait_cfg(10);
        if (copies != copies_before || shadow !== SET_A) begin
            $error("register reset during a commit: shadow %h", shadow);
            errors = errors + 1;
        end

        // first access right after the register reset ends
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        reg_write = 1'b0;
        reg_addr = ADDR_SIZE;
        reg_req = 1'b1;
        @(posedge cfg_clk);
        #1;
        index = 0;
        while (!reg_ack && index < 6) begin
            @(posedge cfg_clk);
            #1;
            index = index + 1;
        end
        if (!reg_ack || reg_rdata !== 32'h02D00500) begin
            $error("first access after register reset: ack %b data %h", reg_ack, reg_rdata);
            errors = errors + 1;
        end
        reg_req = 1'b0;
        wait_cfg(2);
        expect_register(ADDR_COMMIT, 32'd0, "COMMIT after register reset");

        // a register reset in the cycle the core copies: whole old or whole new set
        copies_before = copies;
        write_register(ADDR_SIZE, 32'd256 | (32'd48 << 16));
        write_register(ADDR_PEN_ST, 32'h00100005);
        write_register(ADDR_FLOOR, 32'd3);
        write_register(ADDR_COMMIT, 32'd1);
        @(posedge copy_pending);
        #1;
        cfg_rst_n = 1'b0;
        #80;
        cfg_rst_n = 1'b1;
        wait_cfg(10);
        if (shadow !== SET_A && shadow !== SET_B) begin
            $error("register reset at the copy gave a mixed set %h", shadow);
            errors = errors + 1;
        end
        start_tile(2'd1);
        wait_cfg(10);
        expect_register(ADDR_COMMIT, 32'd0, "COMMIT after a register reset at the copy");

        // after a register reset, a core reset leaves the core without a set
        rst_n = 1'b0;
        #30;
        rst_n = 1'b1;
        wait_cfg(20);
        if (set_valid !== 1'b0 || shadow !== RESET_SET) begin
            $error("core reset after register reset: set_valid %b", set_valid);
            errors = errors + 1;
        end

        // accesses while the core is held in reset, a second commit ignored
        rst_n = 1'b0;
        write_register(ADDR_SIZE, 32'd128 | (32'd64 << 16));
        write_register(ADDR_PEN_ST, 32'h00100000);
        write_register(ADDR_FLOOR, 32'd8);
        expect_register(ADDR_SIZE, 32'd128 | (32'd64 << 16), "SIZE in core reset");
        write_register(ADDR_COMMIT, 32'd1);
        expect_register(ADDR_COMMIT, 32'd1, "COMMIT pending in core reset");
        expect_register(ADDR_STATUS, 32'd0, "STATUS in core reset");
        write_register(8'h10, 32'h0C080604);
        write_register(ADDR_COMMIT, 32'd1);
        expect_register(ADDR_COMMIT, 32'd3, "second COMMIT in core reset");
        wait_cfg(10);
        if (set_valid !== 1'b0) begin
            $error("set taken in core reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        expect_copied_not_acknowledged(SET_A, "commit made in core reset");
        finish_commit(2'd1, 32'd2, "commit made in core reset");

        // core reset alone: the set is offered again, COMMIT bit 0 reads 1 until
        // the first tile after it
        wait_cfg(4);
        #2;
        rst_n = 1'b0;
        #50;
        rst_n = 1'b1;
        expect_copied_not_acknowledged(SET_A, "re-offer after core reset");
        finish_commit(2'd3, 32'd2, "re-offer after core reset");

        // core reset during a pending commit: completes after the reset
        @(posedge clk);
        #1;
        copy_allow = 1'b0;
        write_register(ADDR_SIZE, 32'd256 | (32'd48 << 16));
        write_register(ADDR_PEN_ST, 32'h00100005);
        write_register(ADDR_FLOOR, 32'd3);
        write_register(ADDR_COMMIT, 32'd1);
        wait_cfg(5);
        rst_n = 1'b0;
        #50;
        rst_n = 1'b1;
        @(posedge clk);
        #1;
        copy_allow = 1'b1;
        expect_copied_not_acknowledged(SET_B, "core reset during a commit");
        finish_commit(2'd2, 32'd0, "core reset during a commit");

        // a commit written while the core is held in reset, after earlier commits,
        // is taken, and the core copies it once the reset ends
        wait_cfg(4);
        rst_n = 1'b0;
        wait_cfg(100);
        expect_register(ADDR_COMMIT, 32'd0, "COMMIT in a core reset after earlier commits");
        write_register(ADDR_SIZE, 32'd128 | (32'd64 << 16));
        write_register(ADDR_PEN_ST, 32'h00100000);
        write_register(ADDR_FLOOR, 32'd8);
        copies_before = copies;
        write_register(ADDR_COMMIT, 32'd1);
        expect_register(ADDR_COMMIT, 32'd1, "commit written in a core reset after earlier commits");
        wait_cfg(20);
        rst_n = 1'b1;
        expect_copied_not_acknowledged(SET_A, "commit written in a core reset after earlier commits");
        finish_commit(2'd1, 32'd0, "commit written in a core reset after earlier commits");
        if (copies != copies_before + 1) begin
            $error("commit written in a core reset: %0d copies", copies - copies_before);
            errors = errors + 1;
        end

        // a COMMIT write raised a cycle before a register reset and held across it
        // leaves the commit set as the last taken commit wrote it
        write_register(ADDR_SIZE, 32'd320 | (32'd64 << 16));
        write_register(ADDR_COMMIT, 32'd1);
        wait_cfg(20);
        finish_commit(2'd2, 32'd0, "commit of width 10");
        if (dut.set_width_q !== 6'd10) begin
            $error("commit of width 10: commit set holds width %0d", dut.set_width_q);
            errors = errors + 1;
        end
        commit_set_before = {dut.set_width_q, dut.set_height_q, dut.set_penalties_q, dut.set_floor_q,
                             dut.set_upd_q, dut.set_ktab_q};
        @(posedge cfg_clk);
        #1;
        reg_write = 1'b1;
        reg_addr = ADDR_COMMIT;
        reg_wdata = 32'd1;
        reg_req = 1'b1;
        @(posedge cfg_clk);
        #1;
        cfg_rst_n = 1'b0;
        for (index = 0; index < 10; index = index + 1) begin
            @(posedge cfg_clk);
            #1;
            if ({dut.set_width_q, dut.set_height_q, dut.set_penalties_q, dut.set_floor_q,
                 dut.set_upd_q, dut.set_ktab_q} !== commit_set_before) begin
                $error("COMMIT write held across a register reset: commit set changed %0d cfg_clk cycles into the reset, width %0d",
                       index + 1, dut.set_width_q);
                errors = errors + 1;
                index = 10;
            end
        end
        reg_req = 1'b0;
        cfg_rst_n = 1'b1;

        wait_cfg(10);
        if (errors == 0) begin
            $display("regs_tb: 1 passed, 0 failed");
        end else begin
            $display("regs_tb: 0 passed, 1 failed (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $error("regs_tb timed out");
        $display("regs_tb: 0 passed, 1 failed (timeout)");
        $finish;
    end

endmodule
