`timescale 1ns/1ps

module cur_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b1;
    reg  [39:0]  isp_tdata = 40'd0;
    reg          isp_tvalid = 1'b0;
    wire         isp_tready;
    reg          isp_tlast = 1'b0;
    reg  [2:0]   isp_tuser = 3'd0;
    reg          enable = 1'b0;
    reg          hunt = 1'b0;
    wire         sof_waiting;
    wire [1:0]   sof_number;
    reg          sof_accept = 1'b0;
    reg          sof_drop = 1'b0;
    wire         tile_ready;
    wire         tile_first;
    wire [1:0]   tile_number;
    reg          tile_take = 1'b0;
    reg          rd_valid = 1'b0;
    wire         rd_ready;
    reg          rd_chroma = 1'b0;
    reg  [4:0]   rd_row = 5'd0;
    reg          rd_half = 1'b0;
    wire         rd_data_valid;
    wire         rd_data_chroma;
    wire         rd_data_half;
    wire [159:0] rd_data;

    integer passes = 0;
    integer errors = 0;
    integer cycle = 0;

    always #4.255 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    tnr_cur dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .isp_tdata(isp_tdata),
        .isp_tvalid(isp_tvalid),
        .isp_tready(isp_tready),
        .isp_tlast(isp_tlast),
        .isp_tuser(isp_tuser),
        .enable(enable),
        .hunt(hunt),
        .sof_waiting(sof_waiting),
        .sof_number(sof_number),
        .sof_accept(sof_accept),
        .sof_drop(sof_drop),
        .tile_ready(tile_ready),
        .tile_first(tile_first),
        .tile_number(tile_number),
        .tile_take(tile_take),
        .rd_valid(rd_valid),
        .rd_ready(rd_ready),
        .rd_chroma(rd_chroma),
        .rd_row(rd_row),
        .rd_half(rd_half),
        .rd_data_valid(rd_data_valid),
        .rd_data_chroma(rd_data_chroma),
        .rd_data_half(rd_data_half),
        .rd_data(rd_data)
    );

    // ramp tiles with every sample of a plane distinct
    function automatic [9:0] luma_sample(input integer tile, input integer row, input integer column);
        luma_sample = (row * 32 + column + tile * 37) % 1024;
    endfunction

    function automatic [9:0] chroma_sample(input integer tile, input integer row, input integer column);
        chroma_sample = 1023 - ((row * 32 + column + tile * 53) % 1024);
    endfunction

    function automatic [39:0] tile_beat(input integer tile, input integer index);
        integer row;
        integer pair;
        row = index / 16;
        pair = index % 16;
        tile_beat = {chroma_sample(tile, row, 2 * pair + 1), luma_sample(tile, row, 2 * pair + 1),
                     chroma_sample(tile, row, 2 * pair), luma_sample(tile, row, 2 * pair)};
    endfunction

    // one beat, presented at the falling edge, with random gaps when paced
    task automatic send_beat(input [39:0] data, input last, input [2:0] user, input paced);
        begin
            if (paced) begin
                while (($urandom % 4) == 0) begin
                    isp_tvalid = 1'b0;
                    @(negedge clk);
                end
            end
            isp_tdata = data;
            isp_tlast = last;
            isp_tuser = user;
            isp_tvalid = 1'b1;
            while (!isp_tready) begin
                @(negedge clk);
            end
            @(negedge clk);
        end
    endtask

    task automatic send_tile(input integer tile, input first, input [1:0] number, input paced);
        integer index;
        begin
            for (index = 0; index < 512; index = index + 1) begin
                send_beat(tile_beat(tile, index), index == 511, {number, first & (index == 0)}, paced & (index != 0));
            end
            isp_tvalid = 1'b0;
        end
    endtask

    // read requests in flight, checked in order
    reg  [6:0]   pending_request [0:15];
    integer      pending_cycle [0:15];
    integer      pending_write = 0;
    integer      pending_read = 0;
    integer      check_tile = 0;

    always @(posedge clk) begin
        if (rd_valid && rd_ready) begin
            pending_request[pending_write % 16] <= {rd_chroma, rd_row, rd_half};
            pending_cycle[pending_write % 16] <= cycle;
            pending_write <= pending_write + 1;
        end
    end

    always @(posedge clk) begin
        reg [6:0] request;
        reg [9:0] expected;
        integer   sample;
        integer   wrong;
        if (rd_data_valid) begin
            if (pending_read == pending_write) begin
                $error("read data without a request");
                errors = errors + 1;
            end else begin
                request = pending_request[pending_read % 16];
                wrong = 0;
                for (sample = 0; sample < 16; sample = sample + 1) begin
                    if (request[6]) begin
                        expected = chroma_sample(check_tile, request[5:1], 16 * request[0] + sample);
                    end else begin
                        expected = luma_sample(check_tile, request[5:1], 16 * request[0] + sample);
                    end
                    if (rd_data[10*sample +: 10] !== expected) begin
                        wrong = wrong + 1;
                        if (wrong == 1) begin
                            $error("tile %0d %s row %0d half %0d sample %0d: read %0d, expected %0d", check_tile,
                                   request[6] ? "chroma" : "luma", request[5:1], request[0], sample, rd_data[10*sample +: 10], expected);
                        end
                    end
                end
                if (rd_data_chroma !== request[6] || rd_data_half !== request[0]) begin
                    $error("read echo %b %b for request %b %b", rd_data_chroma, rd_data_half, request[6], request[0]);
                    wrong = wrong + 1;
                end
                if (cycle - pending_cycle[pending_read % 16] != 6) begin
                    $error("read latency %0d cycles", cycle - pending_cycle[pending_read % 16]);
                    wrong = wrong + 1;
                end
                if (wrong == 0) begin
                    passes = passes + 1;
                end else begin
                    errors = errors + 1;
                end
                pending_read = pending_read + 1;
            end
        end
    end

    // all 64 luma and 64 chroma half rows, in the given order
    task automatic read_tile(input integer tile, input reversed, input paced);
        integer step;
        integer index;
        begin
            check_tile = tile;
            for (step = 0; step < 128; step = step + 1) begin
                index = reversed ? 127 - step : step;
                if (paced) begin
                    while (($urandom % 3) == 0) begin
                        rd_valid = 1'b0;
                        @(negedge clk);
                    end
                end
                rd_valid = 1'b1;
                rd_chroma = index[6];
                rd_row = index[5:1];
                rd_half = index[0];
                while (!rd_ready) begin
                    @(negedge clk);
                end
                @(negedge clk);
            end
            rd_valid = 1'b0;
            while (pending_read != pending_write) begin
                @(negedge clk);
            end
        end
    endtask

    task automatic take_tile(input first, input [1:0] number);
        begin
            while (!tile_ready) begin
                @(negedge clk);
            end
            if (tile_first !== first || tile_number !== number) begin
                $error("tile tags %b %0d, expected %b %0d", tile_first, tile_number, first, number);
                errors = errors + 1;
            end else begin
                passes = passes + 1;
            end
            tile_take = 1'b1;
            @(negedge clk);
            tile_take = 1'b0;
        end
    endtask

    // drop other frames and accept the wanted one with hunt still high, as the sequencer does
    task automatic accept_frame(input [1:0] number);
        begin
            while (!(sof_waiting && sof_number == number)) begin
                if (sof_waiting) begin
                    sof_drop = 1'b1;
                    @(negedge clk);
                    sof_drop = 1'b0;
                    repeat (2) @(negedge clk);
                end else begin
                    @(negedge clk);
                end
            end
            sof_accept = 1'b1;
            @(negedge clk);
            sof_accept = 1'b0;
            hunt = 1'b0;
        end
    endtask

    integer index;
    integer start_cycle;

    initial begin
        // the reset falls after time 0 because flops behind a clock gate see no clock edge in reset
        #1;
        rst_n = 1'b0;

        // a beat held across the end of the reset
        @(negedge clk);
        isp_tvalid = 1'b1;
        repeat (4) @(negedge clk);
        if (isp_tready !== 1'b0) begin
            $error("isp_tready high in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        enable = 1'b1;
        hunt = 1'b1;

        // stray beats and a frame to drop before frame 3
        fork
            begin
                for (index = 0; index < 5; index = index + 1) begin
                    send_beat(40'h12345 + index, 1'b0, 3'd0, 1'b1);
                end
                send_beat(40'hfffff, 1'b0, 3'b011, 1'b0);
                for (index = 0; index < 20; index = index + 1) begin
                    send_beat(40'h55555 + index, 1'b0, 3'b010, 1'b1);
                end
                start_cycle = cycle;
                send_tile(0, 1'b1, 2'd3, 1'b0);
                if (cycle - start_cycle > 530) begin
                    $error("tile of back-to-back beats took %0d cycles", cycle - start_cycle);
                    errors = errors + 1;
                end
                send_tile(1, 1'b0, 2'd3, 1'b1);
            end
            accept_frame(2'd3);
        join_any

        // tile 0 is read while tile 1 streams in
        take_tile(1'b1, 2'd3);
        read_tile(0, 1'b0, 1'b0);
        wait fork;

        // with both banks full the next tile's beats wait
        fork
            send_tile(2, 1'b0, 2'd3, 1'b1);
        join_none
        repeat (20) @(negedge clk);
        if (isp_tready !== 1'b0) begin
            $error("isp_tready high with both banks full");
            errors = errors + 1;
        end
        take_tile(1'b0, 2'd3);
        read_tile(1, 1'b1, 1'b1);

        // core reset in mid-tile, then a new frame whose first beat is held across the reset
        repeat (50) @(negedge clk);
        disable fork;
        rst_n = 1'b0;
        hunt = 1'b0;
        isp_tvalid = 1'b1;
        isp_tdata = tile_beat(3, 0);
        isp_tuser = 3'b001;
        isp_tlast = 1'b0;
        repeat (3) @(negedge clk);
        if (isp_tready !== 1'b0) begin
            $error("isp_tready high in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        hunt = 1'b1;
        fork
            send_tile(3, 1'b1, 2'd0, 1'b1);
            accept_frame(2'd0);
        join
        take_tile(1'b1, 2'd0);
        read_tile(3, 1'b0, 1'b1);

        repeat (10) @(negedge clk);
        $display("cur_tb: %0d passed, %0d failed", passes, errors);
        $finish;
    end

    initial begin
        #2000000;
        $error("cur_tb: timeout");
        $finish;
    end

endmodule
