module tnr_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg meta_q;
    reg sync_q;

    // both edges of the reset pass the two stages, so that the domain enters
    // reset just after a clock edge and the handshake outputs to running
    // neighbours fall like any other clocked output
    always @(posedge clk) begin
        meta_q <= rst_n_in;
        sync_q <= meta_q;
    end

    // the tester drives the reset directly while the chains shift
    assign rst_n_out = scan_mode ? rst_n_in : sync_q;

endmodule
