`timescale 1ns / 1ps

module xcheck_tb;

    localparam real CLK_PERIOD = 8.51;
    localparam real CFG_PERIOD = 20.0;
    localparam logic [7:0] ADDR_SIZE = 8'h01;
    localparam logic [7:0] ADDR_COMMIT = 8'h20;
    localparam logic [7:0] ADDR_STATUS = 8'h21;
    localparam logic [7:0] ADDR_FSAD = 8'h22;

    // 128 x 64: four tiles a row, two tile rows, five strips a row
    localparam logic [31:0] SIZE_128X64 = (32'd4 << 5) | (32'd4 << 20);
    localparam int ISP_FRAME_BEATS = 8 * 512;
    localparam int REF_FRAME_BEATS = 10 * 768;

    // cycles of traffic before the core reset, after it, and after the register reset
    localparam int TRAFFIC_CYCLES = 20000;
    localparam int AFTER_CORE_RESET = 8000;
    localparam int AFTER_CFG_RESET = 300;

    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic rst_n = 1'b1;
    logic cfg_rst_n = 1'b1;
    longint cycle = 0;

    initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #3.3;
        forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
    end

    always @(posedge clk) cycle <= cycle + 1;

    // ports
    logic [39:0] isp_tdata = '0;
    logic isp_tvalid = 1'b0;
    logic isp_tlast = 1'b0;
    logic [2:0] isp_tuser = '0;
    wire isp_tready;
    logic [39:0] dma_ref_tdata = '0;
    logic dma_ref_tvalid = 1'b0;
    logic dma_ref_tlast = 1'b0;
    logic [2:0] dma_ref_tuser = '0;
    wire dma_ref_tready;
    wire [39:0] dma_out_tdata;
    wire dma_out_tvalid;
    logic dma_out_tready = 1'b0;
    wire dma_out_tlast;
    wire [2:0] dma_out_tuser;
    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0] scan_out;

    tnr dut (
        .clk(clk),
        .rst_n(rst_n),
        .isp_tdata(isp_tdata),
        .isp_tvalid(isp_tvalid),
        .isp_tready(isp_tready),
        .isp_tlast(isp_tlast),
        .isp_tuser(isp_tuser),
        .dma_ref_tdata(dma_ref_tdata),
        .dma_ref_tvalid(dma_ref_tvalid),
        .dma_ref_tready(dma_ref_tready),
        .dma_ref_tlast(dma_ref_tlast),
        .dma_ref_tuser(dma_ref_tuser),
        .dma_out_tdata(dma_out_tdata),
        .dma_out_tvalid(dma_out_tvalid),
        .dma_out_tready(dma_out_tready),
        .dma_out_tlast(dma_out_tlast),
        .dma_out_tuser(dma_out_tuser),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // control outputs, sampled mid-cycle from the first edge after the resets fall
    wire [6:0] core_controls = {isp_tready, dma_ref_tready, dma_out_tvalid, dma_out_tlast, dma_out_tuser};
    string core_names [7] = '{"isp_tready", "dma_ref_tready", "dma_out_tvalid", "dma_out_tlast",
                              "dma_out_tuser[2]", "dma_out_tuser[1]", "dma_out_tuser[0]"};
    bit checking = 1'b0;
    int samples = 0;
    int unknown = 0;
    int fsad_wrong = 0;
    int unknown_by_output [string];
    bit failed;

    task automatic note_unknown(input string name, input string domain);
        if (!unknown_by_output.exists(name)) begin
            unknown_by_output[name] = 0;
            $display("xcheck: %s unknown at %0.3f ns (clk cycle %0d, sampled on %s)", name, $realtime, cycle, domain);
        end
        unknown_by_output[name]++;
        unknown++;
    endtask

    always @(negedge clk) begin
        if (checking) begin
            samples++;
            for (int i = 0; i < 7; i++) begin
                if ($isunknown(core_controls[6 - i])) note_unknown(core_names[i], "clk");
            end
        end
    end

    always @(negedge cfg_clk) begin
        if (checking) begin
            samples++;
            if ($isunknown(reg_ack)) note_unknown("reg_ack", "cfg_clk");
        end
    end

    // streams: random samples, known framing, frame numbers counting on
    int isp_beat = 0;
    int isp_frame = 0;
    int ref_beat = 0;
    int ref_frame = 0;
    bit streams_on = 1'b0;

    // the handshake as the block saw it at the edge
    logic isp_tready_sampled;
    logic ref_tready_sampled;
    always @(posedge clk) begin
        isp_tready_sampled <= isp_tready;
        ref_tready_sampled <= dma_ref_tready;
    end

    // traffic seen, so that a run that moved nothing does not pass
    int isp_taken = 0;
    int ref_taken = 0;
    int out_sent = 0;
    always @(posedge clk) begin
        if (isp_tvalid && isp_tready === 1'b1) isp_taken++;
        if (dma_ref_tvalid && dma_ref_tready === 1'b1) ref_taken++;
        if (dma_out_tvalid === 1'b1 && dma_out_tready) out_sent++;
    end

    always @(posedge clk) begin
        #1;
        if (isp_tvalid && isp_tready_sampled) begin
            isp_beat = (isp_beat + 1) % ISP_FRAME_BEATS;
            if (isp_beat == 0) isp_frame = (isp_frame + 1) % 4;
        end
        if (dma_ref_tvalid && ref_tready_sampled) begin
            ref_beat = (ref_beat + 1) % REF_FRAME_BEATS;
            if (ref_beat == 0) ref_frame = (ref_frame + 1) % 4;
        end
        if (!isp_tvalid || isp_tready_sampled) begin
            isp_tvalid = streams_on;
            isp_tdata = {10'($urandom()), 10'($urandom()), 10'($urandom()), 10'($urandom())};
            isp_tlast = (isp_beat % 512) == 511;
            isp_tuser = {isp_frame[1:0], isp_beat == 0};
        end
        if (!dma_ref_tvalid || ref_tready_sampled) begin
            dma_ref_tvalid = streams_on;
            dma_ref_tdata = {10'($urandom()), 10'($urandom()), 10'($urandom()), 10'($urandom())};
            dma_ref_tlast = (ref_beat % 768) == 767;
            dma_ref_tuser = {ref_frame[1:0], ref_beat == 0};
        end
        // the DMA takes no output until the streams start, so that a handshake flop left out of reset keeps
        // its unknown value instead of being cleared by a ready during reset
        dma_out_tready = streams_on && ($urandom() % 4) != 0;
    end

    task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data);
        @(posedge cfg_clk);
        #1;
        reg_write = write;
        reg_addr = addr;
        reg_wdata = data;
        reg_req = 1'b1;
        for (int edges = 0; edges < 16 && reg_ack !== 1'b1; edges++) begin
            @(posedge cfg_clk);
            #1;
        end
        if (reg_ack !== 1'b1) $error("xcheck: no reg_ack for address 0x%02h", addr);
        reg_req = 1'b0;
        for (int edges = 0; edges < 16 && reg_ack !== 1'b0; edges++) begin
            @(posedge cfg_clk);
            #1;
        end
    endtask

    // FSAD is known from its reset on, and reads 0 until a frame is reported
    task automatic read_fsad(input bit after_reset);
        reg_access(1'b0, ADDR_FSAD, 32'd0);
        if ($isunknown(reg_rdata)) begin
            note_unknown("reg_rdata (FSAD)", "cfg_clk");
        end else if (after_reset && reg_rdata !== 32'd0) begin
            $error("xcheck: FSAD reads 0x%08h after reset, expected 0", reg_rdata);
            fsad_wrong++;
        end
    endtask

    task automatic clk_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    initial begin
        // both resets fall before the first edge; each domain enters reset on the second edge of its clock,
        // so the outputs are judged from the eighth clk edge, after the third cfg_clk edge
        #1;
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        clk_cycles(8);
        checking = 1'b1;
        #2.1;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;

        // settings, commit, then both streams
        read_fsad(1'b1);
        reg_access(1'b1, ADDR_SIZE, SIZE_128X64);
        reg_access(1'b1, ADDR_COMMIT, 32'd1);
        streams_on = 1'b1;
        clk_cycles(TRAFFIC_CYCLES);

        // core reset alone, in mid-traffic
        #2.7;
        rst_n = 1'b0;
        clk_cycles(4);
        #1.3;
        rst_n = 1'b1;
        clk_cycles(AFTER_CORE_RESET);

        // register reset alone, then a status read in the first cycle after it
        @(posedge cfg_clk);
        #4.1;
        cfg_rst_n = 1'b0;
        repeat (3) @(posedge cfg_clk);
        #2.2;
        cfg_rst_n = 1'b1;
        reg_access(1'b0, ADDR_STATUS, 32'd0);
        read_fsad(1'b1);
        clk_cycles(AFTER_CFG_RESET);
        read_fsad(1'b0);

        $display("xcheck: %0d ISP beats and %0d reference beats taken, %0d output beats sent", isp_taken, ref_taken, out_sent);
        $display("xcheck: %0d samples of the control outputs, %0d unknown", samples, unknown);
        foreach (unknown_by_output[name]) $display("xcheck: %s unknown in %0d samples", name, unknown_by_output[name]);
        if (isp_taken == 0 || ref_taken == 0 || out_sent == 0) $error("xcheck: a stream moved no traffic");
        if (unknown != 0) $error("xcheck: control outputs unknown after reset");
        failed = unknown != 0 || fsad_wrong != 0 || isp_taken == 0 || ref_taken == 0 || out_sent == 0;
        $display("xcheck: %0d passed, %0d failed", !failed, failed);
        $finish;
    end

endmodule
