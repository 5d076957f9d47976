`timescale 1ns/1ps

module extract_tb;

    localparam TAGW = 10;
    localparam RING = 64;

    reg             clk = 1'b0;
    reg             rst_n = 1'b0;
    reg             rd_valid = 1'b0;
    wire            rd_ready;
    reg  [5:0]      rd_line = 6'd0;
    reg  [6:0]      rd_slot = 7'd0;
    reg  [1:0]      rd_reads = 2'd2;
    reg  [TAGW-1:0] rd_tag = {TAGW{1'b0}};
    wire            run_valid;
    wire [239:0]    run_data;
    wire [TAGW-1:0] run_tag;
    reg             wr_valid = 1'b0;
    reg  [8:0]      wr_addr0 = 9'd0;
    reg  [8:0]      wr_addr1 = 9'd0;
    reg  [63:0]     wr_data0 = 64'd0;
    reg  [63:0]     wr_data1 = 64'd0;
    reg  [63:0]     wr_mask0 = 64'd0;
    reg  [63:0]     wr_mask1 = 64'd0;
    wire            wr_ready;

    always #4.255 clk = ~clk;

    tnr_extract #(
        .TAGW(TAGW)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .rd_valid(rd_valid),
        .rd_ready(rd_ready),
        .rd_line(rd_line),
        .rd_slot(rd_slot),
        .rd_reads(rd_reads),
        .rd_tag(rd_tag),
        .run_valid(run_valid),
        .run_data(run_data),
        .run_tag(run_tag),
        .wr_valid(wr_valid),
        .wr_addr0(wr_addr0),
        .wr_addr1(wr_addr1),
        .wr_data0(wr_data0),
        .wr_data1(wr_data1),
        .wr_mask0(wr_mask0),
        .wr_mask1(wr_mask1),
        .wr_ready(wr_ready)
    );

    // window model: bank b, address line x 8 + word / 2
    reg  [63:0] window [0:1][0:511];

    // expected runs: the words each read saw when it was performed
    reg  [63:0]     seen [0:RING-1][0:5];
    reg  [5:0]      run_first_word [0:RING-1];
    reg  [2:0]      run_offset [0:RING-1];
    reg  [4:0]      run_samples [0:RING-1];
    reg  [TAGW-1:0] run_tags [0:RING-1];
    integer         run_due [0:RING-1];
    integer         issued = 0;
    integer         returned = 0;
    integer         passed = 0;
    integer         errors = 0;
    integer         cycle = 0;

    // read engine as specified: the first read in the accepting cycle, the
    // others in the next cycles without a write
    reg             model_busy = 1'b0;
    integer         model_index = 0;
    integer         model_reads = 0;
    integer         model_line = 0;
    integer         model_word = 0;
    integer         model_run = 0;

    // samples per request, chosen by the driver
    reg  [4:0]      request_samples = 5'd16;

    task automatic perform_read(input integer run, input integer line, input integer word, input integer index);
        integer w;
        begin
            w = (word + 2 * index) % 16;
            seen[run % RING][2 * index] = window[w % 2][line * 8 + w / 2];
            w = (word + 2 * index + 1) % 16;
            seen[run % RING][2 * index + 1] = window[w % 2][line * 8 + w / 2];
        end
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            // ready as specified
            if (rd_ready !== (!wr_valid && !model_busy)) begin
                $display("extract_tb: cycle %0d rd_ready %b, expected %b", cycle, rd_ready, !wr_valid && !model_busy);
                errors = errors + 1;
            end
            if (wr_ready !== 1'b1) begin
                $display("extract_tb: cycle %0d wr_ready low", cycle);
                errors = errors + 1;
            end

            if (wr_valid) begin
                window[0][wr_addr0] = (window[0][wr_addr0] & ~wr_mask0) | (wr_data0 & wr_mask0);
                window[1][wr_addr1] = (window[1][wr_addr1] & ~wr_mask1) | (wr_data1 & wr_mask1);
            end else if (model_busy) begin
                perform_read(model_run, model_line, model_word, model_index);
                model_index = model_index + 1;
                if (model_index == model_reads) begin
                    model_busy = 1'b0;
                    run_due[model_run % RING] = cycle + 4;
                end
            end else if (rd_valid && rd_ready) begin
                model_run = issued;
                model_line = int'(rd_line);
                model_word = int'(rd_slot) / 6;
                model_reads = int'(rd_reads);
                run_first_word[issued % RING] = 6'(rd_slot / 6);
                run_offset[issued % RING] = 3'(rd_slot % 6);
                run_samples[issued % RING] = request_samples;
                run_tags[issued % RING] = rd_tag;
                perform_read(issued, model_line, model_word, 0);
                model_index = 1;
                model_busy = 1'b1;
                issued = issued + 1;
            end

            if (run_valid) begin
                check_run(returned % RING);
                returned = returned + 1;
            end
        end
        cycle = cycle + 1;
    end

    task automatic check_run(input integer slot);
        integer i;
        integer position;
        reg [9:0] expected;
        reg       good;
        begin
            good = 1'b1;
            if (returned >= issued) begin
                $display("extract_tb: cycle %0d run with no request", cycle);
                good = 1'b0;
            end else begin
                if (run_due[slot] != cycle) begin
                    $display("extract_tb: run %0d at cycle %0d, expected %0d", returned, cycle, run_due[slot]);
                    good = 1'b0;
                end
                if (run_tag !== run_tags[slot]) begin
                    $display("extract_tb: run %0d tag %h, expected %h", returned, run_tag, run_tags[slot]);
                    good = 1'b0;
                end
                for (i = 0; i < run_samples[slot]; i = i + 1) begin
                    position = int'(run_offset[slot]) + i;
                    expected = seen[slot][position / 6][10 * (position % 6) +: 10];
                    if (run_data[10 * i +: 10] !== expected) begin
                        $display("extract_tb: run %0d (word %0d, offset %0d) sample %0d is %0d, expected %0d",
                                 returned, run_first_word[slot], run_offset[slot], i, run_data[10 * i +: 10], expected);
                        good = 1'b0;
                    end
                end
            end
            if (good) begin
                passed = passed + 1;
            end else begin
                errors = errors + 1;
            end
        end
    endtask

    // stimulus, changed after the falling edge
    function automatic [63:0] random_word();
        reg [63:0] word;
        integer    i;
        begin
            word = 64'd0;
            for (i = 0; i < 6; i = i + 1) begin
                word[10 * i +: 10] = 10'($urandom_range(1023, 0));
            end
            random_word = word;
        end
    endfunction

    task automatic write_pair(input integer address0, input integer address1, input reg [63:0] mask);
        begin
            wr_valid = 1'b1;
            wr_addr0 = 9'(address0);
            wr_addr1 = 9'(address1);
            wr_data0 = random_word();
            wr_data1 = random_word();
            wr_mask0 = mask;
            wr_mask1 = mask;
        end
    endtask

    task automatic set_request(input integer line, input integer slot, input integer samples);
        begin
            rd_valid = 1'b1;
            rd_line = 6'(line);
            rd_slot = 7'(slot);
            rd_reads = (samples == 24) ? 2'd3 : 2'd2;
            rd_tag = TAGW'($urandom());
            request_samples = 5'(samples);
        end
    endtask

    // hold a request until it is taken, with writes at the given rate in percent
    task automatic request(input integer line, input integer slot, input integer samples, input integer write_rate);
        reg taken;
        begin
            set_request(line, slot, samples);
            taken = 1'b0;
            while (!taken) begin
                if (($urandom() % 100) < write_rate) begin
                    write_pair($urandom() % 384, $urandom() % 384, {$urandom(), $urandom()});
                end else begin
                    wr_valid = 1'b0;
                end
                @(posedge clk);
                taken = rd_valid && rd_ready;
                @(negedge clk);
            end
            rd_valid = 1'b0;
            wr_valid = 1'b0;
        end
    endtask

    task automatic idle(input integer cycles, input integer write_rate);
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1) begin
                if (($urandom() % 100) < write_rate) begin
                    write_pair($urandom() % 384, $urandom() % 384, {$urandom(), $urandom()});
                end else begin
                    wr_valid = 1'b0;
                end
                @(negedge clk);
            end
            wr_valid = 1'b0;
        end
    endtask

    integer line;
    integer slot;
    integer length;
    integer n;
    integer start_cycle;
    integer reads_total;
    integer last_reads;
    integer lengths [0:2];

    initial begin
        lengths[0] = 8;
        lengths[1] = 16;
        lengths[2] = 24;
        for (n = 0; n < 512; n = n + 1) begin
            window[0][n] = 64'd0;
            window[1][n] = 64'd0;
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        // fill all 48 lines, one double write a cycle
        for (line = 0; line < 48; line = line + 1) begin
            for (n = 0; n < 8; n = n + 1) begin
                write_pair(line * 8 + n, line * 8 + n, {64{1'b1}});
                @(negedge clk);
            end
        end
        wr_valid = 1'b0;
        @(negedge clk);

        // every slot, every length, back to back with no write: one read a cycle
        // (the last request is taken, not finished, when the loop ends)
        start_cycle = cycle;
        reads_total = 0;
        for (length = 0; length < 3; length = length + 1) begin
            for (slot = 0; slot < 96; slot = slot + 1) begin
                request((slot * 7 + length) % 48, slot, lengths[length], 0);
                last_reads = (lengths[length] == 24) ? 3 : 2;
                reads_total = reads_total + last_reads;
            end
        end
        if (cycle - start_cycle != reads_total - last_reads + 1) begin
            $display("extract_tb: %0d reads took %0d cycles", reads_total, cycle - start_cycle + last_reads - 1);
            errors = errors + 1;
        end
        idle(10, 0);

        // every slot again with writes in between, lengths mixed back to back
        for (slot = 0; slot < 96; slot = slot + 1) begin
            for (length = 0; length < 3; length = length + 1) begin
                request($urandom() % 48, slot, lengths[(slot + length) % 3], 30);
            end
        end
        idle(10, 0);

        // random traffic with gaps and writes
        for (n = 0; n < 3000; n = n + 1) begin
            request($urandom() % 48, $urandom() % 96, lengths[$urandom() % 3], 20);
            if (($urandom() % 4) == 0) begin
                idle($urandom() % 4, 50);
            end
        end
        idle(12, 0);

        if (returned != issued) begin
            $display("extract_tb: %0d runs requested, %0d returned", issued, returned);
            errors = errors + 1;
        end
        $display("extract_tb: %0d passed, %0d failed", passed, errors);
        $finish;
    end

endmodule
