// Phase and slope tracking loops at the spine centre, from the two half sums to the corrections.
module rud_tracking_loop (
    input  logic clk,
    input  logic rst_n,
    input  logic test_enable,
    input  logic [1:0] half_valid,
    input  logic [2*52-1:0] half_plain,         // west half in slice 0, {Q, I}
    input  logic [2*60-1:0] half_weighted,      // west half in slice 0, {Q, I}
    input  logic packet_start,
    input  logic phase_enable,
    input  logic slope_enable,
    input  logic [15:0] phase_kp,
    input  logic [15:0] phase_ki,
    input  logic [15:0] slope_kp,
    input  logic [15:0] slope_ki,
    input  logic [26:0] hold_floor,
    output logic corr_valid,
    output logic [15:0] corr_phase,
    output logic [17:0] corr_slope,
    output logic loop_hold,
    output logic [15:0] previous_phase,
    output logic first_symbol
);

    // The loops need no clock gate: their registers toggle only when a symbol's sums pass.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_test_enable;
    assign unused_test_enable = test_enable;
    /* verilator lint_on UNUSEDSIGNAL */

    // CONTROL PIPELINE
    // Bit k describes the update whose registers were loaded at edge E0 + k. An update is stale when a
    // packet started after its sums entered: it still sends corr_valid, but changes no loop state.
    logic [17:8] update_valid;
    logic [17:8] update_stale;
    logic [17:10] update_hold;
    logic below_floor;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= '0;
            update_stale <= '0;
            update_hold <= '0;
        end else begin
            update_valid <= {update_valid[16:8], half_valid[0]};
            update_stale <= {update_stale[16:8] | {9{packet_start}}, packet_start};
            update_hold <= {update_hold[16:10], below_floor};
        end
    end

    // CENTRE INPUT REGISTER (E0 + 8)
    logic [2*52-1:0] input_plain;
    logic [2*60-1:0] input_weighted;

    always_ff @(posedge clk) begin
        input_plain <= half_plain;
        input_weighted <= half_weighted;
    end

    // CENTRE SUM AND NORMALIZATION (E0 + 9)
    // Bit k of the excess is set where bit 17 + k of S0 differs from its sign, so the shift s that
    // brings S0 within 18 signed bits is the bit length of the excess.
    logic signed [26:0] plain_real_sum;
    logic signed [26:0] plain_imaginary_sum;
    logic signed [30:0] weighted_real_sum;
    logic signed [30:0] weighted_imaginary_sum;
    logic [8:0] excess;
    logic [3:0] shift;
    logic signed [30:0] weighted_real_shifted;
    logic signed [30:0] weighted_imaginary_shifted;

    assign plain_real_sum = 27'(signed'(input_plain[25:0])) + 27'(signed'(input_plain[77:52]));
    assign plain_imaginary_sum = 27'(signed'(input_plain[51:26])) + 27'(signed'(input_plain[103:78]));
    assign weighted_real_sum = 31'(signed'(input_weighted[29:0])) + 31'(signed'(input_weighted[89:60]));
    assign weighted_imaginary_sum = 31'(signed'(input_weighted[59:30])) + 31'(signed'(input_weighted[119:90]));
    assign excess = (plain_real_sum[25:17] ^ {9{plain_real_sum[26]}})
        | (plain_imaginary_sum[25:17] ^ {9{plain_imaginary_sum[26]}});

    always_comb begin
        shift = '0;
        for (int position = 0; position < 9; position++) begin
            if (excess[position]) begin
                shift = 4'(position + 1);
            end
        end
    end

    assign weighted_real_shifted = weighted_real_sum >>> shift;
    assign weighted_imaginary_shifted = weighted_imaginary_sum >>> shift;

    function automatic logic signed [23:0] saturate_24(input logic signed [30:0] value);
        if (value[30:23] == '0 || value[30:23] == '1) begin
            return value[23:0];
        end
        return value[30] ? 24'sh800000 : 24'sh7fffff;
    endfunction

    logic signed [17:0] x0_real_next;
    logic signed [17:0] x0_imaginary_next;
    logic signed [23:0] x1_real;
    logic signed [23:0] x1_imaginary;
    logic signed [26:0] plain_real;
    logic signed [26:0] plain_imaginary;
    logic signed [17:0] x0_real;
    logic signed [17:0] x0_imaginary;

    assign x0_real_next = 18'(plain_real_sum >>> shift);
    assign x0_imaginary_next = 18'(plain_imaginary_sum >>> shift);
    assign x1_real = saturate_24(weighted_real_shifted);
    assign x1_imaginary = saturate_24(weighted_imaginary_shifted);

    always_ff @(posedge clk) begin
        plain_real <= plain_real_sum;
        plain_imaginary <= plain_imaginary_sum;
    end

    // X0 is held until the next update, since the magnitude estimate and the bit length that follow it
    // are read until E0 + 14. X1 goes straight into the bank's operand registers.
    always_ff @(posedge clk) begin
        if (update_valid[8]) begin
            x0_real <= x0_real_next;
            x0_imaginary <= x0_imaginary_next;
        end
    end

    // HOLD TEST (E0 + 10)
    logic [26:0] plain_real_magnitude;
    logic [26:0] plain_imaginary_magnitude;

    assign plain_real_magnitude = plain_real[26] ? 27'(-plain_real) : 27'(plain_real);
    assign plain_imaginary_magnitude = plain_imaginary[26] ? 27'(-plain_imaginary) : 27'(plain_imaginary);
    assign below_floor = plain_real_magnitude < hold_floor && plain_imaginary_magnitude < hold_floor;

    // PHASE AT THE CENTROID (E0 + 10 TO E0 + 14, ANGLE AT E0 + 15)
    logic [15:0] angle;

    rud_cordic_vectoring u_cordic (
        .clk(clk),
        .vector_real(x0_real),
        .vector_imaginary(x0_imaginary),
        .angle(angle)
    );

    // MULTIPLIER BANK
    // One update is in flight at a time, so C, C * RT[u], the filters' products and the centroid term
    // take turns on four 24 x 10 multipliers, one use a cycle, with the products registered at:
    //   E0 + 11  C.Q            E0 + 15  slope filter
    //   E0 + 12  C.I            E0 + 16  phase filter
    //   E0 + 13  C.Q * RT[u]    E0 + 17  kc times the new and the predicted slope
    //   E0 + 14  C.I * RT[u]
    // The operands of each use are selected and registered a cycle ahead, so that the multipliers have
    // their stage to themselves, and those of C.Q are loaded with X0 and X1 at E0 + 9 and held. Each
    // product is split over two stages: the bank registers the products of the operands' high and low
    // parts, and the user adds them in the next cycle.
    logic signed [23:0] factor_a [4];
    logic signed [9:0] factor_b [4];
    logic signed [23:0] factor_a_next [4];
    logic signed [9:0] factor_b_next [4];
    logic signed [33:0] product [4];

    always_ff @(posedge clk) begin
        for (int unit = 0; unit < 4; unit++) begin
            factor_a[unit] <= factor_a_next[unit];
            factor_b[unit] <= factor_b_next[unit];
            product[unit] <= factor_a[unit] * factor_b[unit];
        end
    end

    // MAGNITUDE ESTIMATE (E0 + 11)
    logic [17:0] x0_real_magnitude;
    logic [17:0] x0_imaginary_magnitude;
    logic [17:0] larger;
    logic [17:0] smaller;
    logic [17:0] magnitude;

    assign x0_real_magnitude = x0_real[17] ? 18'(-x0_real) : 18'(x0_real);
    assign x0_imaginary_magnitude = x0_imaginary[17] ? 18'(-x0_imaginary) : 18'(x0_imaginary);
    assign larger = x0_real_magnitude > x0_imaginary_magnitude ? x0_real_magnitude : x0_imaginary_magnitude;
    assign smaller = x0_real_magnitude > x0_imaginary_magnitude ? x0_imaginary_magnitude : x0_real_magnitude;

    always_ff @(posedge clk) begin
        magnitude <= larger + (smaller >> 2) + (smaller >> 3);
    end

    // RECIPROCAL SQUARE (E0 + 12)
    // RT[u] is registered only as the bank's operands.
    logic [4:0] table_length;
    logic [14:0] reciprocal;
    logic [4:0] length;

    rud_reciprocal_table u_reciprocal (
        .magnitude(magnitude),
        .length(table_length),
        .reciprocal(reciprocal)
    );

    always_ff @(posedge clk) begin
        length <= table_length;
    end

    // CROSS PRODUCT C = X1 * conj(X0) (C.Q AT E0 + 12, C.I AT E0 + 13)
    // With X0 split at bit 9, C.Q comes first as (p0 - p1) * 2^9 + p2 - p3, then C.I as
    // (p0 + p1) * 2^9 + p2 + p3. C is registered only as the bank's operands.
    logic signed [42:0] cross_sum_high;
    logic signed [42:0] cross_sum_low;
    logic signed [42:0] cross_product;

    assign cross_sum_high = update_valid[12] ? 43'(product[0]) + 43'(product[1]) : 43'(product[0]) - 43'(product[1]);
    assign cross_sum_low = update_valid[12] ? 43'(product[2]) + 43'(product[3]) : 43'(product[2]) - 43'(product[3]);
    assign cross_product = (cross_sum_high <<< 9) + cross_sum_low;

    // SLOPE ERROR (E0 + 14), CENTROID AND PHASE ERROR (E0 + 15)
    // C * RT[u] = p0 * 2^32 + p1 * 2^23 + p2 * 2^9 + p3, with C split at bit 23 and RT[u] at bit 9.
    // e_s = sat16(R >>> (2L - 1)) and kc = sat12(R >>> (2L + 5)) of this product R; a result fits where
    // the bits of R above it all equal the sign, which is tested on R itself while the shifter picks it.
    logic signed [57:0] scaled;
    logic [57:0] scaled_excess;
    logic [57:0] slope_mask;
    logic [57:0] centroid_mask;
    logic [5:0] double_length;
    logic signed [15:0] slope_shifted;
    logic signed [11:0] centroid_shifted;

    assign scaled = (58'(product[0]) <<< 32) + (58'(product[1]) <<< 23) + (58'(product[2]) <<< 9) + 58'(product[3]);
    assign scaled_excess = scaled ^ {58{scaled[57]}};
    assign double_length = {length, 1'b0};
    assign slope_mask = {58{1'b1}} << (double_length + 6'd14);
    assign centroid_mask = {58{1'b1}} << (double_length + 6'd16);
    assign slope_shifted = 16'({scaled, 1'd0} >>> double_length);
    assign centroid_shifted = 12'((scaled >>> 5) >>> double_length);

    logic signed [15:0] slope_error;
    logic signed [11:0] centroid;
    logic signed [15:0] phase_error;

    // e_s is registered only as the bank's operands.
    always_comb begin
        if ((scaled_excess & slope_mask) == '0) begin
            slope_error = slope_shifted;
        end else begin
            slope_error = scaled[57] ? 16'sh8000 : 16'sh7fff;
        end
    end

    // e_p and kc are loaded once per update and held, since later stages read them. The bank takes e_p
    // from the CORDIC in the cycle that it is loaded.
    always_ff @(posedge clk) begin
        if (update_valid[14]) begin
            phase_error <= angle;
            if ((scaled_excess & centroid_mask) == '0) begin
                centroid <= centroid_shifted;
            end else begin
                centroid <= scaled[57] ? 12'sh800 : 12'sh7ff;
            end
        end
    end

    // LOOP STATE
    // Q and P, beside the outputs C and the previous phase.
    logic [15:0] older_phase;
    logic [17:0] older_slope;
    logic [15:0] predicted_phase;
    logic [17:0] predicted_slope;

    // LOOP FILTERS (SLOPE AT E0 + 16, PHASE AT E0 + 17)
    // Both filters share one datapath, a cycle apart. A held or stale update, the first update of a
    // packet and a disabled loop leave the integrator.
    logic signed [23:0] slope_integrator;
    logic signed [23:0] phase_integrator;
    logic signed [23:0] filter_integrator;
    logic signed [23:0] filter_integrator_next;
    logic signed [16:0] filter_delta;
    logic slope_update;
    logic phase_update;

    assign filter_integrator = update_valid[16] ? phase_integrator : slope_integrator;

    rud_loop_filter u_filter (
        .integrator(filter_integrator),
        .integral_high(product[0][23:0]),
        .integral_low(product[1][23:8]),
        .proportional_high(product[2][23:0]),
        .proportional_low(product[3][23:8]),
        .integrator_next(filter_integrator_next),
        .delta(filter_delta)
    );

    assign slope_update = update_valid[15] && !update_hold[15] && !update_stale[15] && !first_symbol && slope_enable;
    assign phase_update = update_valid[16] && !update_hold[16] && !update_stale[16] && !first_symbol && phase_enable;

    always_ff @(posedge clk) begin
        if (!rst_n || packet_start) begin
            slope_integrator <= '0;
            phase_integrator <= '0;
        end else begin
            if (slope_update) begin
                slope_integrator <= filter_integrator_next;
            end
            if (phase_update) begin
                phase_integrator <= filter_integrator_next;
            end
        end
    end

    // SLOPE UPDATE (E0 + 16)
    // The first update of a packet moves only the phase, by e_p itself.
    logic signed [16:0] slope_delta;
    logic signed [18:0] slope_sum;
    logic signed [17:0] slope_saturated;
    logic signed [17:0] slope_next;

    assign slope_delta = (slope_enable && !first_symbol) ? filter_delta : '0;
    assign slope_sum = 19'(signed'(predicted_slope)) + 19'(slope_delta);

    always_comb begin
        if (slope_sum[18] == slope_sum[17]) begin
            slope_saturated = slope_sum[17:0];
        end else begin
            slope_saturated = slope_sum[18] ? 18'sh20000 : 18'sh1ffff;
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid[15]) begin
            slope_next <= slope_saturated;
        end
    end

    // PHASE UPDATE (E0 + 17)
    logic [15:0] phase_delta;
    logic [15:0] phase_base;

    always_comb begin
        if (!phase_enable) begin
            phase_delta = '0;
        end else if (first_symbol) begin
            phase_delta = phase_error;
        end else begin
            phase_delta = 16'(filter_delta);
        end
    end

    always_ff @(posedge clk) begin
        phase_base <= predicted_phase + phase_delta;
    end

    // CENTROID TERM (E0 + 18)
    // (kc * delta_s') >>> 6 is formed as kc times the new slope less kc times the predicted one, so that no
    // subtraction stands between the slope update and the products.
    logic [21:0] centroid_change;
    logic [15:0] phase_next;

    assign centroid_change = 22'((product[0] - product[2]) <<< 8) + 22'(product[1]) - 22'(product[3]);
    assign phase_next = phase_base - 16'(centroid_change >> 6);

    // BANK OPERANDS
    logic signed [9:0] x0_real_high;
    logic signed [9:0] x0_imaginary_high;
    logic signed [9:0] x0_real_low;
    logic signed [9:0] x0_imaginary_low;
    logic signed [23:0] cross_operand_high;
    logic signed [23:0] cross_operand_low;
    logic signed [9:0] reciprocal_high;
    logic signed [9:0] reciprocal_low;
    logic signed [23:0] slope_kp_signed;
    logic signed [23:0] slope_ki_signed;
    logic signed [23:0] phase_kp_signed;
    logic signed [23:0] phase_ki_signed;
    logic signed [9:0] slope_error_high;
    logic signed [9:0] slope_error_low;
    logic signed [9:0] phase_error_high;
    logic signed [9:0] phase_error_low;
    logic signed [23:0] centroid_signed;
    logic signed [9:0] slope_high;
    logic signed [9:0] slope_low;
    logic signed [9:0] slope_next_high;
    logic signed [9:0] slope_next_low;

    assign x0_real_high = 10'(signed'(x0_real_next[17:9]));
    assign x0_imaginary_high = 10'(signed'(x0_imaginary_next[17:9]));
    assign x0_real_low = {1'b0, x0_real_next[8:0]};
    assign x0_imaginary_low = {1'b0, x0_imaginary_next[8:0]};
    assign cross_operand_high = 24'(signed'(cross_product[42:23]));
    assign cross_operand_low = {1'b0, cross_product[22:0]};
    assign reciprocal_high = {4'd0, reciprocal[14:9]};
    assign reciprocal_low = {1'b0, reciprocal[8:0]};
    assign slope_kp_signed = {8'd0, slope_kp};
    assign slope_ki_signed = {8'd0, slope_ki};
    assign phase_kp_signed = {8'd0, phase_kp};
    assign phase_ki_signed = {8'd0, phase_ki};
    assign slope_error_high = 10'(signed'(slope_error[15:8]));
    assign slope_error_low = {2'b00, slope_error[7:0]};
    assign phase_error_high = 10'(signed'(angle[15:8]));
    assign phase_error_low = {2'b00, angle[7:0]};
    assign centroid_signed = 24'(centroid);
    assign slope_high = predicted_slope[17:8];
    assign slope_low = {2'b00, predicted_slope[7:0]};
    assign slope_next_high = slope_saturated[17:8];
    assign slope_next_low = {2'b00, slope_saturated[7:0]};

    // Bit k of update_valid loads the operands of the products registered at E0 + k + 2, and those of
    // C.Q, loaded by bit 8, are held by bit 9. The selects are one-hot, so the operands are ORed rather
    // than chained by priority, which leaves the late ones (X0 and X1, C, e_s, e_p and the new slope) an
    // AND and an OR away from their registers. The operands are 0 while the bank is idle.
    always_comb begin
        for (int unit = 0; unit < 4; unit++) begin
            factor_a_next[unit] = '0;
            factor_b_next[unit] = '0;
        end

        // C.Q = X1.Q * X0.I - X1.I * X0.Q
        if (update_valid[8]) begin
            factor_a_next[0] |= x1_imaginary;
            factor_b_next[0] |= x0_real_high;
            factor_a_next[1] |= x1_real;
            factor_b_next[1] |= x0_imaginary_high;
            factor_a_next[2] |= x1_imaginary;
            factor_b_next[2] |= x0_real_low;
            factor_a_next[3] |= x1_real;
            factor_b_next[3] |= x0_imaginary_low;
        end
        if (update_valid[9]) begin
            factor_a_next[0] |= factor_a[0];
            factor_b_next[0] |= factor_b[0];
            factor_a_next[1] |= factor_a[1];
            factor_b_next[1] |= factor_b[1];
            factor_a_next[2] |= factor_a[2];
            factor_b_next[2] |= factor_b[2];
            factor_a_next[3] |= factor_a[3];
            factor_b_next[3] |= factor_b[3];
        end

        // C.I = X1.I * X0.I + X1.Q * X0.Q, with the parts of X1 swapped in pairs
        if (update_valid[10]) begin
            factor_a_next[0] |= factor_a[1];
            factor_b_next[0] |= factor_b[0];
            factor_a_next[1] |= factor_a[0];
            factor_b_next[1] |= factor_b[1];
            factor_a_next[2] |= factor_a[3];
            factor_b_next[2] |= factor_b[2];
            factor_a_next[3] |= factor_a[2];
            factor_b_next[3] |= factor_b[3];
        end

        // C.Q * RT[u], then C.I * RT[u]
        if (update_valid[11] || update_valid[12]) begin
            factor_a_next[0] |= cross_operand_high;
            factor_b_next[0] |= reciprocal_high;
            factor_a_next[1] |= cross_operand_high;
            factor_b_next[1] |= reciprocal_low;
            factor_a_next[2] |= cross_operand_low;
            factor_b_next[2] |= reciprocal_high;
            factor_a_next[3] |= cross_operand_low;
            factor_b_next[3] |= reciprocal_low;
        end

        // Slope filter, then phase filter: KI * e_high, KI * e_low, KP * e_high, KP * e_low
        if (update_valid[13]) begin
            factor_a_next[0] |= slope_ki_signed;
            factor_b_next[0] |= slope_error_high;
            factor_a_next[1] |= slope_ki_signed;
            factor_b_next[1] |= slope_error_low;
            factor_a_next[2] |= slope_kp_signed;
            factor_b_next[2] |= slope_error_high;
            factor_a_next[3] |= slope_kp_signed;
            factor_b_next[3] |= slope_error_low;
        end
        if (update_valid[14]) begin
            factor_a_next[0] |= phase_ki_signed;
            factor_b_next[0] |= phase_error_high;
            factor_a_next[1] |= phase_ki_signed;
            factor_b_next[1] |= phase_error_low;
            factor_a_next[2] |= phase_kp_signed;
            factor_b_next[2] |= phase_error_high;
            factor_a_next[3] |= phase_kp_signed;
            factor_b_next[3] |= phase_error_low;
        end

        // kc times the new slope and the predicted one. A packet start that clears the prediction after it
        // is read also makes the update stale.
        if (update_valid[15]) begin
            factor_a_next[0] |= centroid_signed;
            factor_b_next[0] |= slope_next_high;
            factor_a_next[1] |= centroid_signed;
            factor_b_next[1] |= slope_next_low;
            factor_a_next[2] |= centroid_signed;
            factor_b_next[2] |= slope_high;
            factor_a_next[3] |= centroid_signed;
            factor_b_next[3] |= slope_low;
        end
    end

    // CORRECTIONS C AND Q (E0 + 18)
    // A packet start clears the loops, and wins over an update that ends in the same cycle. A held
    // update sends the prediction. Q takes the old C, and at the packet's first correction the
    // prediction takes C in place of Q, which keeps a select off this stage.
    logic commit;
    logic correction_first;
    logic older_current;                    // Q stands for the new C

    assign commit = update_valid[17] && !update_stale[17] && !packet_start;

    always_ff @(posedge clk) begin
        if (!rst_n || packet_start) begin
            corr_phase <= '0;
            corr_slope <= '0;
            older_phase <= '0;
            older_slope <= '0;
            previous_phase <= '0;
            first_symbol <= 1'b1;
            correction_first <= 1'b1;
            older_current <= 1'b0;
        end else if (commit) begin
            older_phase <= corr_phase;
            older_slope <= corr_slope;
            previous_phase <= corr_phase;
            correction_first <= 1'b0;
            older_current <= correction_first;
            if (update_hold[17]) begin
                corr_phase <= predicted_phase;
                corr_slope <= predicted_slope;
            end else begin
                corr_phase <= phase_next;
                corr_slope <= slope_next;
                first_symbol <= 1'b0;
            end
        end
    end

    // PREDICTION P = 2C - Q (E0 + 19)
    // P is formed in the cycle after the correction, off the loop path, since the next update reads
    // it no earlier than its slope stage.
    logic prediction_load;
    logic [15:0] base_phase;
    logic [17:0] base_slope;
    logic signed [19:0] slope_extrapolated;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prediction_load <= 1'b0;
        end else begin
            prediction_load <= commit;
        end
    end

    assign base_phase = older_current ? corr_phase : older_phase;
    assign base_slope = older_current ? corr_slope : older_slope;
    assign slope_extrapolated = {corr_slope[17], corr_slope, 1'b0} - 20'(signed'(base_slope));

    always_ff @(posedge clk) begin
        if (!rst_n || packet_start) begin
            predicted_phase <= '0;
            predicted_slope <= '0;
        end else if (prediction_load) begin
            predicted_phase <= {corr_phase[14:0], 1'b0} - base_phase;
            if (slope_extrapolated[19:17] == 3'b000 || slope_extrapolated[19:17] == 3'b111) begin
                predicted_slope <= slope_extrapolated[17:0];
            end else begin
                predicted_slope <= slope_extrapolated[19] ? 18'sh20000 : 18'sh1ffff;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            corr_valid <= 1'b0;
            loop_hold <= 1'b0;
        end else begin
            corr_valid <= update_valid[17];
            loop_hold <= commit && update_hold[17];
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

    // CHECKS
    // Both halves are started together, and symbols are far enough apart that one update is in flight
    // at a time, which lets the later stages read the loop state without a bypass.
    a_halves_together: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n) half_valid[0] == half_valid[1]);
    a_one_update: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n) !half_valid[0] || update_valid[17:8] == '0);

endmodule
