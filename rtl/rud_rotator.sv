// Rotators A and B: removes the common phase and the phase slope from each pair of data tones.
module rud_rotator #(
    parameter int SINE_DEPTH = 256
) (
    input  logic clk,
    input  logic rst_n,
    input  logic test_enable,

    input  logic corr_valid,
    input  logic [15:0] corr_phase,
    input  logic [17:0] corr_slope,

    input  logic pair_valid,
    input  logic [63:0] pair_data,
    input  logic [11:0] pair_index0,
    input  logic [11:0] pair_index1,
    input  logic pair_sop,
    input  logic pair_eop,
    output logic pair_pop,

    output logic out_valid,
    output logic out_sop,
    output logic out_eop,
    output logic [63:0] out_data
);

    // PAIR FLOW
    // The first pair of the next symbol waits at the head for its own correction, which
    // also covers a symbol that sent no pairs at all.
    logic draining;

    assign pair_pop = pair_valid && (corr_valid || (draining && !pair_sop));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            draining <= 1'b0;
        end else if (pair_pop && pair_eop) begin
            draining <= 1'b0;
        end else if (corr_valid) begin
            draining <= 1'b1;
        end
    end

    // STAGE CONTROL
    logic [5:1] stage_valid;
    logic [5:1] stage_sop;
    logic [5:1] stage_eop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_sop <= '0;
            stage_eop <= '0;
            out_valid <= 1'b0;
            out_sop <= 1'b0;
            out_eop <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[4:1], pair_pop};
            stage_sop <= {stage_sop[4:1], pair_pop && pair_sop};
            stage_eop <= {stage_eop[4:1], pair_pop && pair_eop};
            out_valid <= stage_valid[5];
            out_sop <= stage_sop[5];
            out_eop <= stage_eop[5];
        end
    end

    // CLOCK GATES
    logic pipe_clk;
    logic correction_clk;
    logic output_clk;

    rud_clock_gate u_pipe_gate (
        .clk(clk),
        .enable(pair_pop | (|stage_valid[4:1])),
        .test_enable(test_enable),
        .gated_clk(pipe_clk)
    );

    rud_clock_gate u_correction_gate (
        .clk(clk),
        .enable(corr_valid),
        .test_enable(test_enable),
        .gated_clk(correction_clk)
    );

    rud_clock_gate u_output_gate (
        .clk(clk),
        .enable(stage_valid[5] | !rst_n),
        .test_enable(test_enable),
        .gated_clk(output_clk)
    );

    // STAGE 1: SINE LOOKUP FOR A, AND k * corr_slope FIRST HALF
    // A's lookup borrows tone 0's table of B in the cycle of corr_valid, when no pair is
    // in stage 2 to use it.
    logic [15:0] table_angle [2];
    logic [15:0] table_cosine [2];
    logic [15:0] table_sine [2];
    logic [15:0] cosine_a;
    logic [15:0] sine_a;
    logic [17:0] held_slope;

    always_ff @(posedge correction_clk) begin
        cosine_a <= table_cosine[0];
        sine_a <= table_sine[0];
        held_slope <= corr_slope;
    end

    // The first pair is taken in the cycle of corr_valid, before the slope is held.
    logic [17:0] slope;
    logic signed [9:0] slope_high;
    logic signed [8:0] slope_low;

    assign slope = corr_valid ? corr_slope : held_slope;
    assign slope_high = slope[17:8];
    assign slope_low = {1'b0, slope[7:0]};

    logic [63:0] stage1_data;
    logic [13:0] angle_high [2];
    logic signed [13:0] angle_low [2];
    logic signed [11:0] tone_index [2];

    assign tone_index[0] = pair_index0;
    assign tone_index[1] = pair_index1;

    // Only bits 21:6 of k * slope are kept: the high partial product needs its low 14 bits,
    // and the low one can drop its 6 bits below the cut, which carry into nothing.
    always_ff @(posedge pipe_clk) begin
        stage1_data <= pair_data;
        for (int tone = 0; tone < 2; tone++) begin
            angle_high[tone] <= 14'(tone_index[tone] * 14'(slope_high));
            angle_low[tone] <= 14'((20'(tone_index[tone]) * 20'(slope_low)) >>> 6);
        end
    end

    // STAGES 2 AND 3: ROTATOR A, AND k * corr_slope SECOND HALF, THEN THE SINE LOOKUP FOR B
    logic [31:0] rotated_a [2];
    logic [15:0] angle_b [2];
    logic [31:0] stage3_data [2];
    logic [15:0] cosine_b [2];
    logic [15:0] sine_b [2];

    for (genvar tone = 0; tone < 2; tone++) begin : g_rotator_a
        logic [15:0] angle_sum;

        assign angle_sum = {angle_high[tone], 2'd0} + 16'(angle_low[tone]);

        rud_complex_rotate u_rotate_a (
            .clk(pipe_clk),
            .sample(stage1_data[32 * tone +: 32]),
            .cosine(cosine_a),
            .sine(sine_a),
            .rotated(rotated_a[tone])
        );

        if (tone == 0) begin : g_shared_angle
            assign table_angle[tone] = corr_valid ? corr_phase : angle_b[tone];
        end else begin : g_angle
            assign table_angle[tone] = angle_b[tone];
        end

        rud_sine_table #(
            .SINE_DEPTH(SINE_DEPTH)
        ) u_sine_table (
            .angle(table_angle[tone]),
            .cosine(table_cosine[tone]),
            .sine(table_sine[tone])
        );

        always_ff @(posedge pipe_clk) begin
            angle_b[tone] <= angle_sum;
            stage3_data[tone] <= rotated_a[tone];
            cosine_b[tone] <= table_cosine[tone];
            sine_b[tone] <= table_sine[tone];
        end
    end

    // STAGES 4 AND 5: ROTATOR B
    logic [31:0] rotated_b [2];
    logic [63:0] stage5_data;

    for (genvar tone = 0; tone < 2; tone++) begin : g_rotator_b
        rud_complex_rotate u_rotate_b (
            .clk(pipe_clk),
            .sample(stage3_data[tone]),
            .cosine(cosine_b[tone]),
            .sine(sine_b[tone]),
            .rotated(rotated_b[tone])
        );
    end

    always_ff @(posedge pipe_clk) begin
        stage5_data <= {rotated_b[1], rotated_b[0]};
    end

    // OUTPUT REGISTER
    always_ff @(posedge output_clk) begin
        if (!rst_n) begin
            out_data <= '0;
        end else begin
            out_data <= stage5_data;
        end
    end

    // ASSERTION ARMING
    // The checks start once reset has been low at three edges in a row, the shortest
    // reset that the synchronizer passes. A random start can leave the registered
    // resets low for up to two edges before the real reset, and checks armed by that
    // would judge random state.
    /* verilator lint_off PROCASSINIT */
    bit [2:0] reset_history = 3'b000;   // random starts keep a declared value
    /* verilator lint_on PROCASSINIT */
    logic     assertions_armed;

    always_ff @(posedge clk) begin
        if (!assertions_armed) begin
            reset_history <= {reset_history[1:0], !rst_n};
        end
    end

    assign assertions_armed = &reset_history;

    // ASSERTIONS
    // A's lookup borrows tone 0's table in the cycle of corr_valid, so no pair is in stage 2 then.
    a_table_free: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
        !corr_valid || !stage_valid[2]);

endmodule
