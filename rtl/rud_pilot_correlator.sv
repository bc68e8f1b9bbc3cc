// Pilot correlator: reference files, reference rotation, plain and tone-weighted pilot sums.
module rud_pilot_correlator #(
    parameter int SINE_DEPTH = 256
) (
    input  logic clk,
    input  logic rst_n,
    input  logic test_enable,
    input  logic [1:0] subblock,

    input  logic reference_write_valid,
    input  logic [3:0] reference_write_index,
    input  logic [31:0] reference_write_data,

    input  logic symbol_command,            // a start or a drop, in order
    input  logic symbol_command_first,
    input  logic symbol_start,

    input  logic pilot_sample_valid,
    input  logic [2:0] pilot_sample_index,
    input  logic [31:0] pilot_sample_lane0,
    input  logic [31:0] pilot_sample_lane1,

    input  logic read_active,
    input  logic [4:0] read_pilot_count,
    input  logic [159:0] read_pilot_tone,
    input  logic [6:0] read_pilot_offset,

    input  logic corr_valid,
    input  logic [15:0] corr_phase,
    input  logic [17:0] corr_slope,

    output logic pilot_sum_valid,
    output logic [47:0] pilot_sum_plain,
    output logic [55:0] pilot_sum_weighted,
    output logic corr_unexpected
);

    localparam logic [7:0] PSI_NEGATIVE = 8'b0001_1000;    // PSI = (1, 1, 1, -1, -1, 1, 1, 1)

    function automatic logic [15:0] saturate(input logic [17:0] value);
        if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
            return value[15:0];
        end
        return value[17] ? 16'h8000 : 16'h7fff;
    endfunction

    function automatic logic [17:0] saturate_slope(input logic [19:0] value);
        if (value[19:17] == 3'b000 || value[19:17] == 3'b111) begin
            return value[17:0];
        end
        return value[19] ? 18'h20000 : 18'h1ffff;
    endfunction

    // Tone index k = i + 1024*b - 2048 of correlated pilot c.
    logic [11:0] pilot_tone [16];

    for (genvar pilot = 0; pilot < 16; pilot++) begin : g_tone
        assign pilot_tone[pilot] = {~subblock[1], subblock[0], read_pilot_tone[10 * pilot +: 10]};
    end

    // CONTROL
    logic select_running;
    logic [2:0] select_count;
    logic select_valid;
    logic [2:0] select_index;
    logic stage_valid;
    logic [2:0] stage_index;
    logic operand_valid;
    logic [2:0] operand_index;
    logic product_valid;
    logic [2:0] product_index;
    logic term_valid;
    logic term_first;
    logic term_last;
    logic term_negative;
    logic [1:0] term_enable;
    logic accumulate_last;
    logic polarity_negative;
    logic [2:0] symbol_phase;
    logic rotation_running;
    logic rotation_hold;
    logic [3:0] rotation_count;
    logic [3:0] rotation_valid;
    logic [3:0] rotation_index [4];
    logic rotation_write;
    logic prediction_load;

    // CLOCK GATES
    logic pilot_clk;
    logic multiplier_clk;
    logic rotation_clk;
    logic correction_clk;
    logic prediction_clk;
    logic sum_clk;

    rud_clock_gate u_pilot_gate (
        .clk(clk),
        .enable(select_valid | stage_valid | product_valid | term_valid),
        .test_enable(test_enable),
        .gated_clk(pilot_clk)
    );

    rud_clock_gate u_multiplier_gate (
        .clk(clk),
        .enable(pilot_sample_valid | (rotation_valid[2] & !rotation_hold)),
        .test_enable(test_enable),
        .gated_clk(multiplier_clk)
    );

    rud_clock_gate u_rotation_gate (
        .clk(clk),
        .enable((rotation_running | rotation_valid[0] | rotation_valid[1]) & !rotation_hold),
        .test_enable(test_enable),
        .gated_clk(rotation_clk)
    );

    rud_clock_gate u_correction_gate (
        .clk(clk),
        .enable(corr_valid),
        .test_enable(test_enable),
        .gated_clk(correction_clk)
    );

    rud_clock_gate u_prediction_gate (
        .clk(clk),
        .enable(prediction_load),
        .test_enable(test_enable),
        .gated_clk(prediction_clk)
    );

    rud_clock_gate u_sum_gate (
        .clk(clk),
        .enable(accumulate_last | !rst_n),
        .test_enable(test_enable),
        .gated_clk(sum_clk)
    );

    // REFERENCE FILES
    // Entries hold no reset. An entry reads as zero until its first write after reset, which
    // is what a reset to zero would give, since the rotation of zero is zero.
    logic [31:0] loaded_reference [16];
    logic [31:0] rotated_reference [16];
    logic [15:0] reference_written;
    logic [31:0] rotation_result;
    logic [31:0] rotated_write_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reference_written <= '0;
        end else if (reference_write_valid) begin
            reference_written[reference_write_index] <= 1'b1;
        end
    end

    // The rotation holds in a cycle with a reference write, so the write owns the data path.
    assign rotated_write_data = reference_write_valid ? reference_write_data : rotation_result;

    for (genvar pilot = 0; pilot < 16; pilot++) begin : g_reference
        logic write_hit;
        logic rotation_hit;
        logic loaded_clk;
        logic rotated_clk;
        logic [31:0] loaded_value;
        logic [31:0] rotated_value;

        assign write_hit = reference_write_valid && reference_write_index == 4'(pilot);
        assign rotation_hit = rotation_write && rotation_index[3] == 4'(pilot);

        rud_clock_gate u_loaded_gate (
            .clk(clk),
            .enable(write_hit),
            .test_enable(test_enable),
            .gated_clk(loaded_clk)
        );

        rud_clock_gate u_rotated_gate (
            .clk(clk),
            .enable(write_hit | rotation_hit),
            .test_enable(test_enable),
            .gated_clk(rotated_clk)
        );

        always_ff @(posedge loaded_clk) begin
            loaded_value <= reference_write_data;
        end

        always_ff @(posedge rotated_clk) begin
            rotated_value <= rotated_write_data;
        end

        assign loaded_reference[pilot] = loaded_value;
        assign rotated_reference[pilot] = rotated_value;
    end

    // REFERENCE SELECT FOR READ CYCLES 0 TO 7
    assign select_valid = symbol_start | select_running;
    assign select_index = select_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_running <= 1'b0;
            select_count <= '0;
        end else if (select_valid) begin
            select_running <= select_index != 3'd7;
            select_count <= select_index + 3'd1;
        end
    end

    // WEIGHTED REFERENCE, STAGE 1: PARTIAL PRODUCTS OF f AND k
    logic [31:0] stage_reference [2];
    logic signed [21:0] stage_weight_high [2][2];
    logic signed [21:0] stage_weight_low [2][2];

    for (genvar lane = 0; lane < 2; lane++) begin : g_weight_stage
        logic [3:0] pilot;
        logic [31:0] reference;
        logic [11:0] tone;
        logic signed [5:0] tone_high;
        logic signed [6:0] tone_low;

        assign pilot = {1'(lane), select_index};
        assign reference = reference_written[pilot] ? rotated_reference[pilot] : '0;
        assign tone = pilot_tone[pilot];
        assign tone_high = tone[11:6];
        assign tone_low = {1'b0, tone[5:0]};

        always_ff @(posedge pilot_clk) begin
            stage_reference[lane] <= reference;
            for (int part = 0; part < 2; part++) begin
                stage_weight_high[lane][part] <= 22'(signed'(reference[16 * part +: 16])) * 22'(tone_high);
                stage_weight_low[lane][part] <= 22'(signed'(reference[16 * part +: 16])) * 22'(tone_low);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_index <= '0;
        end else begin
            stage_valid <= select_valid;
            stage_index <= select_index;
        end
    end

    // WEIGHTED REFERENCE, STAGE 2: w = sat16((f * k) >>> 11)
    logic [31:0] operand_reference [2];
    logic [31:0] operand_weight [2];

    for (genvar lane = 0; lane < 2; lane++) begin : g_weight_sum
        logic signed [27:0] weight_product [2];

        for (genvar part = 0; part < 2; part++) begin : g_part
            logic signed [27:0] high_shifted;

            assign high_shifted = {stage_weight_high[lane][part], 6'd0};
            assign weight_product[part] = high_shifted + 28'(stage_weight_low[lane][part]);
        end

        always_ff @(posedge pilot_clk) begin
            operand_reference[lane] <= stage_reference[lane];
            operand_weight[lane] <= {saturate(18'(signed'(weight_product[1][27:11]))), saturate(18'(signed'(weight_product[0][27:11])))};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_index <= '0;
        end else begin
            operand_valid <= stage_valid;
            operand_index <= stage_index;
        end
    end

    // PLAIN AND WEIGHTED PRODUCTS x * conj(f) AND x * conj(w)
    // Lane 0's plain multiplier also rotates the references, since the rotation runs in the
    // data phase while the pilot multipliers idle.
    logic signed [32:0] plain_real [2];
    logic signed [32:0] plain_imaginary [2];
    logic signed [32:0] weighted_real [2];
    logic signed [32:0] weighted_imaginary [2];
    logic [31:0] rotation_sample;
    logic [15:0] rotation_cosine;
    logic [15:0] rotation_sine;
    logic [31:0] shared_sample;
    logic [31:0] shared_coefficient;
    logic [15:0] shared_bias;

    assign shared_sample = rotation_valid[2] ? rotation_sample : pilot_sample_lane0;
    assign shared_coefficient = rotation_valid[2] ? {rotation_sine, rotation_cosine} : operand_reference[0];
    assign shared_bias = rotation_valid[2] ? 16'd16384 : 16'd0;

    rud_complex_multiply u_plain_lane0 (
        .clk(multiplier_clk),
        .sample(shared_sample),
        .coefficient(shared_coefficient),
        .bias(shared_bias),
        .real_part(plain_real[0]),
        .imaginary_part(plain_imaginary[0])
    );

    rud_complex_multiply u_plain_lane1 (
        .clk(multiplier_clk),
        .sample(pilot_sample_lane1),
        .coefficient(operand_reference[1]),
        .bias(16'd0),
        .real_part(plain_real[1]),
        .imaginary_part(plain_imaginary[1])
    );

    rud_complex_multiply u_weighted_lane0 (
        .clk(multiplier_clk),
        .sample(pilot_sample_lane0),
        .coefficient(operand_weight[0]),
        .bias(16'd0),
        .real_part(weighted_real[0]),
        .imaginary_part(weighted_imaginary[0])
    );

    rud_complex_multiply u_weighted_lane1 (
        .clk(multiplier_clk),
        .sample(pilot_sample_lane1),
        .coefficient(operand_weight[1]),
        .bias(16'd0),
        .real_part(weighted_real[1]),
        .imaginary_part(weighted_imaginary[1])
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_index <= '0;
        end else begin
            product_valid <= pilot_sample_valid;
            product_index <= pilot_sample_index;
        end
    end

    // PRODUCT TERMS
    // The sign P is applied in the accumulator: -s >>> m is ~(s >>> m) plus one when the
    // dropped bits of s are all zero, which keeps the negation off the multiplier stages.
    // The I and Q index is packed here and in the accumulators, because front ends number an unpacked
    // inner index in opposite orders, and register names must pair between the RTL and the netlist.
    logic [1:0][19:0] plain_quotient [2];   // [lane][I, Q]
    logic [1:0] plain_exact [2];
    logic [1:0][23:0] weighted_quotient [2];
    logic [1:0] weighted_exact [2];

    for (genvar lane = 0; lane < 2; lane++) begin : g_terms
        always_ff @(posedge pilot_clk) begin
            plain_quotient[lane][0] <= plain_real[lane][32:13];
            plain_quotient[lane][1] <= plain_imaginary[lane][32:13];
            plain_exact[lane][0] <= plain_real[lane][12:0] == '0;
            plain_exact[lane][1] <= plain_imaginary[lane][12:0] == '0;
            weighted_quotient[lane][0] <= weighted_real[lane][32:9];
            weighted_quotient[lane][1] <= weighted_imaginary[lane][32:9];
            weighted_exact[lane][0] <= weighted_real[lane][8:0] == '0;
            weighted_exact[lane][1] <= weighted_imaginary[lane][8:0] == '0;
        end
    end

    rud_pilot_sign u_pilot_sign (
        .clk(clk),
        .rst_n(rst_n),
        .symbol_command(symbol_command),
        .symbol_command_first(symbol_command_first),
        .symbol_start(symbol_start),
        .pilot_offset(read_pilot_offset),
        .polarity_negative(polarity_negative),
        .symbol_phase(symbol_phase)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            term_first <= 1'b0;
            term_last <= 1'b0;
            term_negative <= 1'b0;
            term_enable <= '0;
        end else begin
            term_valid <= product_valid;
            term_first <= product_valid && product_index == 3'd0;
            term_last <= product_valid && product_index == 3'd7;
            term_negative <= polarity_negative ^ PSI_NEGATIVE[product_index + symbol_phase];
            term_enable[0] <= product_valid && read_active && {2'b00, product_index} < read_pilot_count;
            term_enable[1] <= product_valid && read_active && {2'b01, product_index} < read_pilot_count;
        end
    end

    // LANE ACCUMULATORS
    logic [1:0][22:0] plain_accumulator [2];
    logic [1:0][26:0] weighted_accumulator [2];

    for (genvar lane = 0; lane < 2; lane++) begin : g_accumulate
        for (genvar part = 0; part < 2; part++) begin : g_part
            logic [22:0] plain_term;
            logic [22:0] plain_base;
            logic plain_carry;
            logic [26:0] weighted_term;
            logic [26:0] weighted_base;
            logic weighted_carry;

            assign plain_term = term_enable[lane] ? 23'(signed'(plain_quotient[lane][part])) ^ {23{term_negative}} : '0;
            assign plain_carry = term_enable[lane] && term_negative && plain_exact[lane][part];
            assign plain_base = term_first ? '0 : plain_accumulator[lane][part];
            assign weighted_term = term_enable[lane] ? 27'(signed'(weighted_quotient[lane][part])) ^ {27{term_negative}} : '0;
            assign weighted_carry = term_enable[lane] && term_negative && weighted_exact[lane][part];
            assign weighted_base = term_first ? '0 : weighted_accumulator[lane][part];

            always_ff @(posedge pilot_clk) begin
                plain_accumulator[lane][part] <= plain_base + plain_term + 23'(plain_carry);
                weighted_accumulator[lane][part] <= weighted_base + weighted_term + 27'(weighted_carry);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accumulate_last <= 1'b0;
        end else begin
            accumulate_last <= term_last;
        end
    end

    // LANE SUM AND OUTPUT REGISTERS
    always_ff @(posedge sum_clk) begin
        if (!rst_n) begin
            pilot_sum_plain <= '0;
            pilot_sum_weighted <= '0;
        end else begin
            for (int part = 0; part < 2; part++) begin
                pilot_sum_plain[24 * part +: 24] <= 24'(signed'(plain_accumulator[0][part])) + 24'(signed'(plain_accumulator[1][part]));
                pilot_sum_weighted[28 * part +: 28] <= 28'(signed'(weighted_accumulator[0][part])) + 28'(signed'(weighted_accumulator[1][part]));
            end
        end
    end

    // A correction counts as expected when a pilot sum left since the previous one.
    logic sum_sent;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pilot_sum_valid <= 1'b0;
            sum_sent <= 1'b0;
            corr_unexpected <= 1'b0;
        end else begin
            pilot_sum_valid <= accumulate_last;
            sum_sent <= pilot_sum_valid || (sum_sent && !corr_valid);
            corr_unexpected <= corr_valid && !sum_sent;
        end
    end

    // LAST TWO CORRECTIONS
    // The first correction after a packet's first symbol command sets both, as the loops do.
    logic correction_first;
    logic [15:0] correction_phase;
    logic [17:0] correction_slope;
    logic [15:0] older_phase;
    logic [17:0] older_slope;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            correction_first <= 1'b1;
        end else if (symbol_command && symbol_command_first) begin
            correction_first <= 1'b1;
        end else if (corr_valid) begin
            correction_first <= 1'b0;
        end
    end

    always_ff @(posedge correction_clk) begin
        correction_phase <= corr_phase;
        correction_slope <= corr_slope;
        older_phase <= correction_first ? corr_phase : correction_phase;
        older_slope <= correction_first ? corr_slope : correction_slope;
    end

    // PREDICTION P = 2C - Q
    // P is formed in the cycle after the correction, and the rotation starts once it is loaded.
    logic [15:0] predicted_phase;
    logic [17:0] predicted_slope;
    logic [19:0] slope_extrapolated;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prediction_load <= 1'b0;
        end else begin
            prediction_load <= corr_valid;
        end
    end

    assign slope_extrapolated = {correction_slope[17], correction_slope, 1'b0} - 20'(signed'(older_slope));

    always_ff @(posedge prediction_clk) begin
        predicted_phase <= {correction_phase[14:0], 1'b0} - older_phase;
        predicted_slope <= saturate_slope(slope_extrapolated);
    end

    // REFERENCE ROTATION CONTROL
    // A reference write holds the rotation for a cycle. An entry whose loaded value is
    // rewritten after the rotation read it is dropped, so that the write sets both files.
    assign rotation_hold = reference_write_valid;

    // Only the correlated pilots of an active slot are rotated; the other entries keep their value.
    logic rotation_used;

    assign rotation_used = read_active && {1'b0, rotation_count} < read_pilot_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rotation_running <= 1'b0;
            rotation_count <= '0;
            rotation_valid <= '0;
            for (int stage = 0; stage < 4; stage++) begin
                rotation_index[stage] <= '0;
            end
        end else begin
            if (prediction_load) begin
                rotation_running <= 1'b1;
                rotation_count <= '0;
            end else if (rotation_running && !rotation_hold) begin
                rotation_running <= rotation_count != 4'd15;
                rotation_count <= rotation_count + 4'd1;
            end

            if (rotation_hold) begin
                for (int stage = 2; stage < 4; stage++) begin
                    rotation_valid[stage] <= rotation_valid[stage] && reference_write_index != rotation_index[stage];
                end
            end else begin
                rotation_valid <= {rotation_valid[2:0], rotation_running && rotation_used};
                rotation_index[0] <= rotation_count;
                for (int stage = 1; stage < 4; stage++) begin
                    rotation_index[stage] <= rotation_index[stage - 1];
                end
            end
        end
    end

    assign rotation_write = rotation_valid[3] && !rotation_hold;

    // REFERENCE ROTATION, STAGE 1: PARTIAL PRODUCTS OF k AND P.slope
    logic [11:0] rotation_tone;
    logic signed [11:0] rotation_tone_signed;
    logic signed [9:0] slope_high;
    logic signed [8:0] slope_low;
    logic [13:0] angle_high;
    logic signed [13:0] angle_low;

    assign rotation_tone = pilot_tone[rotation_count];
    assign rotation_tone_signed = rotation_tone;
    assign slope_high = predicted_slope[17:8];
    assign slope_low = {1'b0, predicted_slope[7:0]};

    // Only bits 21:6 of k * slope are kept: the high partial product needs its low 14 bits,
    // and the low one can drop its 6 bits below the cut, which carry into nothing.
    always_ff @(posedge rotation_clk) begin
        angle_high <= 14'(rotation_tone_signed * 14'(slope_high));
        angle_low <= 14'((20'(rotation_tone_signed) * 20'(slope_low)) >>> 6);
    end

    // REFERENCE ROTATION, STAGE 2: ANGLE P.phase + ((k * P.slope) >>> 6)
    logic [15:0] rotation_angle;

    always_ff @(posedge rotation_clk) begin
        rotation_angle <= {angle_high, 2'd0} + 16'(angle_low) + predicted_phase;
    end

    // REFERENCE ROTATION, STAGE 3: SINE LOOKUP AND LOADED ENTRY
    logic [15:0] table_cosine;
    logic [15:0] table_sine;

    rud_sine_table #(
        .SINE_DEPTH(SINE_DEPTH),
        .NEGATE_SINE(1'b1)
    ) u_sine_table (
        .angle(rotation_angle),
        .cosine(table_cosine),
        .sine(table_sine)
    );

    always_ff @(posedge rotation_clk) begin
        rotation_cosine <= table_cosine;
        rotation_sine <= table_sine;
        rotation_sample <= loaded_reference[rotation_index[1]];
    end

    // REFERENCE ROTATION, STAGES 4 AND 5: ROTATE BY exp(+j*angle) INTO THE ROTATED FILE
    // The shared multiplier adds half an output step; its sum is rounded here.
    assign rotation_result = {saturate(plain_imaginary[0][32:15]), saturate(plain_real[0][32:15])};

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
    // The gather's read r must meet the reference operands of pilots r and 8 + r.
    a_operands_ready: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
        !pilot_sample_valid || (operand_valid && operand_index == pilot_sample_index));

    // The pilot reads and the reference rotation never share a cycle.
    a_rotation_apart: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
        !(pilot_sample_valid && rotation_valid[2]));

endmodule
