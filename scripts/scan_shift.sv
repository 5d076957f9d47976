`timescale 1ns / 1ps

module scan_shift_tb;

    // shift clock of 25 MHz on both clock ports
    localparam real PERIOD = 40.0;

    `include "scan_chains.svh"

    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;

    wire isp_tready;
    wire dma_ref_tready;
    wire [39:0] dma_out_tdata;
    wire dma_out_tvalid;
    wire dma_out_tlast;
    wire [2:0] dma_out_tuser;
    wire reg_ack;
    wire [31:0] reg_rdata;

    // resets held off: scan_mode takes them straight from the ports while the chains shift
    tnr dut (
        .clk(clk),
        .rst_n(1'b1),
        .isp_tdata(40'd0),
        .isp_tvalid(1'b0),
        .isp_tready(isp_tready),
        .isp_tlast(1'b0),
        .isp_tuser(3'd0),
        .dma_ref_tdata(40'd0),
        .dma_ref_tvalid(1'b0),
        .dma_ref_tready(dma_ref_tready),
        .dma_ref_tlast(1'b0),
        .dma_ref_tuser(3'd0),
        .dma_out_tdata(dma_out_tdata),
        .dma_out_tvalid(dma_out_tvalid),
        .dma_out_tready(1'b0),
        .dma_out_tlast(dma_out_tlast),
        .dma_out_tuser(dma_out_tuser),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(1'b1),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr(8'd0),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // one random bit a chain a shift; two chain lengths, so every flop passes at least a chain's worth of bits
    localparam int SHIFTS = 2 * LONGEST;
    // every flop is read on this many shifts once the chains are full, so that two swapped flops that happen
    // to hold equal bits are still found
    localparam int SNAPSHOTS = 16;
    bit pattern [CHAINS][SHIFTS];
    int out_wrong [CHAINS];
    int out_checked [CHAINS];
    int position_wrong [CHAINS];
    int position_reported [CHAINS];

    task automatic check_position(input int chain, input int position, input logic value, input int shifts);
        logic expected;
        expected = pattern[chain][shifts - 1 - position];
        if (value !== expected) begin
            position_wrong[chain]++;
            if (position_reported[chain] < 5) begin
                position_reported[chain]++;
                $display("scan_shift: chain %0d position %0d holds %b after %0d shifts, expected %b",
                         chain, position, value, shifts, expected);
            end
        end
    endtask

    int seed = 1;
    int failed = 0;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        foreach (pattern[chain, shift]) pattern[chain][shift] = $urandom() & 1;

        // bit k goes in while the clocks are low and leaves the last flop on edge k + length - 1
        #(PERIOD / 2);
        for (int shift = 0; shift < SHIFTS; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][shift];
            #(PERIOD / 2);
            clk = 1'b1;
            cfg_clk = 1'b1;
            #(PERIOD / 2);
            clk = 1'b0;
            cfg_clk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shift >= LENGTH[chain] - 1) begin
                    out_checked[chain]++;
                    if (scan_out[chain] !== pattern[chain][shift - LENGTH[chain] + 1]) begin
                        if (out_wrong[chain] < 5)
                            $display("scan_shift: chain %0d gives %b after shift %0d, expected bit %0d (%b)", chain,
                                     scan_out[chain], shift, shift - LENGTH[chain] + 1,
                                     pattern[chain][shift - LENGTH[chain] + 1]);
                        out_wrong[chain]++;
                    end
                end
            end
            if (shift >= LONGEST - 1 && shift < LONGEST - 1 + SNAPSHOTS) check_positions(shift + 1);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_shift: chain %0d (%s), %0d flops, %0d bits out with %0d wrong, %0d wrong readings in chain order",
                     chain, CHAIN_CLOCK[chain], LENGTH[chain], out_checked[chain], out_wrong[chain],
                     position_wrong[chain]);
            if (out_wrong[chain] != 0 || position_wrong[chain] != 0 || out_checked[chain] <= LENGTH[chain]) failed++;
        end
        if (failed != 0) $error("scan_shift: %0d chains failed", failed);
        $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
        $finish;
    end

endmodule
