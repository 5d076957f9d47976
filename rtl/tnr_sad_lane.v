module tnr_sad_lane #(
    parameter SAMPLES = 2
) (
    input  wire                  clk,
    // reset and run start serve only a lane of two samples
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                  rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                  scan_en,
    input  wire                  enable,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                  run_start,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [10*SAMPLES-1:0] current_samples,
    input  wire [10*SAMPLES-1:0] reference_samples,
    output wire [9:0]            difference
);

    // every register of the lane loads under enable
    wire difference_clock;

    // open in reset as well, so that the reset value is taken at a clock edge in a
    // two-state simulation, which sees no reset edge when it starts in reset
    tnr_clock_gate u_gate_difference (
        .clk(clk),
        .enable(~rst_n | enable),
        .test_enable(scan_en),
        .gclk(difference_clock)
    );

    // sample of this cycle: with two, the first when the run arrives and the
    // second in the next cycle, selected by a register of the lane's own
    wire [9:0] current_sample;
    wire [9:0] reference_sample;

    generate
        if (SAMPLES == 2) begin : gen_split
            reg second_q;

            always @(posedge difference_clock or negedge rst_n) begin
                if (!rst_n) begin
                    second_q <= 1'b0;
                end else begin
                    second_q <= run_start;
                end
            end

            assign current_sample = second_q ? current_samples[19:10] : current_samples[9:0];
            assign reference_sample = second_q ? reference_samples[19:10] : reference_samples[9:0];
        end else begin : gen_whole
            assign current_sample = current_samples[9:0];
            assign reference_sample = reference_samples[9:0];
        end
    endgenerate

    // absolute difference, both subtractions side by side
    wire [10:0] forward = {1'b0, current_sample} - {1'b0, reference_sample};
    wire [9:0]  backward = reference_sample - current_sample;
    wire [9:0]  magnitude = forward[10] ? backward : forward[9:0];

    reg  [9:0]  difference_q;

    always @(posedge difference_clock) begin
        difference_q <= magnitude;
    end

    assign difference = difference_q;

endmodule
