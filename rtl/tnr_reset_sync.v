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
    // the kit's multiplexer is placed here because a selection built of gates
    // ahead of the clear pins could pulse when scan_mode and an input change together
    sg13g2_mux2_1 u_bypass (
        .A0(sync_q),
        .A1(rst_n_in),
        .S(scan_mode),
        .X(rst_n_out)
    );

endmodule
