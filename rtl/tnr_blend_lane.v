module tnr_blend_lane #(
    parameter FX = 0
) (
    input  wire         clk,
    input  wire         scan_en,

    input  wire         mul_valid,
    input  wire [9:0]   sample,
    input  wire         fx_high,
    input  wire         fx_near,
    input  wire [4:0]   wy,

    input  wire         acc_valid,
    input  wire [1:0]   acc_group,
    input  wire         acc_first,
    input  wire         row_load,

    input  wire         cur_load,
    input  wire         cur_half,
    input  wire [9:0]   cur_low,
    input  wire [9:0]   cur_high,

    input  wire         mix_valid,
    input  wire [1:0]   mix_group,
    input  wire [5:0]   mix_floor,
    input  wire [95:0]  ktab,
    input  wire         scale_valid,
    input  wire         out_valid,
    input  wire [1:0]   out_group,
    output wire [39:0]  out
);

    // weight of this lane's pixel, sixteenths in each direction
    localparam [4:0] FX_LOW = FX[4:0];
    localparam [4:0] FX_HIGH = FX_LOW + 5'd8;

    wire [4:0]  fx = fx_high ? FX_HIGH : FX_LOW;
    wire [4:0]  wx = fx_near ? fx : 5'd16 - fx;
    wire [8:0]  weight = wx * wy;

    // product stage
    reg  [17:0] product_q;
    wire [17:0] product = sample * weight;
    wire        product_clock;

    tnr_clock_gate u_gate_product (
        .clk(clk),
        .enable(mul_valid),
        .test_enable(scan_en),
        .gclk(product_clock)
    );

    always @(posedge product_clock) begin
        product_q <= product;
    end

    // accumulators, preloaded with the rounding constant
    // each word is a register of its own on its own gated clock
    wire [17:0] acc_q [0:3];
    wire [17:0] acc_base = acc_first ? 18'd128 : acc_q[acc_group];

    wire [17:0] acc_sum = acc_base + product_q;

    genvar      word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : gen_accumulator
            wire accumulator_clock;

            tnr_clock_gate u_gate (
                .clk(clk),
                .enable(acc_valid & (acc_group == word)),
                .test_enable(scan_en),
                .gclk(accumulator_clock)
            );

            reg  [17:0] value_q;

            always @(posedge accumulator_clock) begin
                value_q <= acc_sum;
            end

            assign acc_q[word] = value_q;
        end
    endgenerate

    // prediction and current samples of the row being mixed
    reg  [9:0]  pred_q [0:3];
    wire [9:0]  cur_q [0:3];
    integer     group;
    wire        prediction_clock;

    tnr_clock_gate u_gate_prediction (
        .clk(clk),
        .enable(row_load),
        .test_enable(scan_en),
        .gclk(prediction_clock)
    );

    always @(posedge prediction_clock) begin
        for (group = 0; group < 4; group = group + 1) begin
            pred_q[group] <= acc_q[group][17:8];
        end
    end

    // current samples, two words a half
    genvar      half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : gen_half
            wire half_clock;

            tnr_clock_gate u_gate (
                .clk(clk),
                .enable(cur_load & (cur_half == half)),
                .test_enable(scan_en),
                .gclk(half_clock)
            );

            reg  [9:0]  low_q;
            reg  [9:0]  high_q;

            always @(posedge half_clock) begin
                low_q <= cur_low;
                high_q <= cur_high;
            end

            assign cur_q[2 * half] = low_q;
            assign cur_q[2 * half + 1] = high_q;
        end
    endgenerate

    // strength from the table and the block floor
    wire [9:0]  mix_pred = pred_q[mix_group];
    wire [9:0]  mix_cur = cur_q[mix_group];
    wire [10:0] above = {1'b0, mix_cur} - {1'b0, mix_pred};
    wire [10:0] below = {1'b0, mix_pred} - {1'b0, mix_cur};
    // the two low bits of |c - p| do not take part in the table index
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] magnitude = above[10] ? below : above;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  index = (magnitude[10:6] != 5'd0) ? 4'd15 : magnitude[5:2];
    wire [5:0]  strength_table = ktab[6*index +: 6];
    wire [5:0]  strength = (strength_table > mix_floor) ? strength_table : mix_floor;

    reg  [5:0]  strength_q;
    reg  [10:0] difference_q;
    wire        mix_clock;

    tnr_clock_gate u_gate_mix (
        .clk(clk),
        .enable(mix_valid),
        .test_enable(scan_en),
        .gclk(mix_clock)
    );

    always @(posedge mix_clock) begin
        strength_q <= strength;
        difference_q <= above;
    end

    // k x (c - p)
    reg  signed [16:0] scaled_q;
    wire signed [16:0] scaled = $signed({1'b0, strength_q}) * $signed(difference_q);
    wire        scale_clock;

    tnr_clock_gate u_gate_scale (
        .clk(clk),
        .enable(scale_valid),
        .test_enable(scan_en),
        .gclk(scale_clock)
    );

    always @(posedge scale_clock) begin
        scaled_q <= scaled;
    end

    // round half up, add back to the prediction, clip
    // the shift by 6 drops the low bits of the rounded product
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [16:0] rounded = scaled_q + 17'sd32;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [10:0] step = rounded[16:6];
    wire signed [11:0] sum = $signed({2'b00, pred_q[out_group]}) + step;
    wire [9:0]  clipped = sum[11] ? 10'd0 : sum[10] ? 10'd1023 : sum[9:0];

    wire [9:0]  out_q [0:3];

    generate
        for (word = 0; word < 4; word = word + 1) begin : gen_output
            wire output_clock;

            tnr_clock_gate u_gate (
                .clk(clk),
                .enable(out_valid & (out_group == word)),
                .test_enable(scan_en),
                .gclk(output_clock)
            );

            reg  [9:0]  value_q;

            always @(posedge output_clock) begin
                value_q <= clipped;
            end

            assign out_q[word] = value_q;
        end
    endgenerate

    assign out = {out_q[3], out_q[2], out_q[1], out_q[0]};

endmodule
