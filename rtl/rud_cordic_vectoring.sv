// Vectoring CORDIC over five stages of two iterations; the last direction and the angle follow unregistered.
module rud_cordic_vectoring (
    input  logic clk,
    input  logic signed [17:0] vector_real,
    input  logic signed [17:0] vector_imaginary,
    output logic [15:0] angle                       // a full turn is 65,536
);

    localparam logic [12*16-1:0] ARCTANGENT = {
        16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd163,
        16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    // Angle of four iterations for each pattern of their directions, bit k set for a positive turn.
    function automatic logic [16*16-1:0] group_table(input int first);
        logic [16*16-1:0] table_bits;
        logic [15:0] sum;
        logic [3:0] pattern;
        for (int entry = 0; entry < 16; entry++) begin
            pattern = 4'(entry);
            sum = '0;
            for (int k = 0; k < 4; k++) begin
                if (pattern[k]) begin
                    sum += ARCTANGENT[16 * (first + k) +: 16];
                end else begin
                    sum -= ARCTANGENT[16 * (first + k) +: 16];
                end
            end
            table_bits[16 * entry +: 16] = sum;
        end
        return table_bits;
    endfunction

    localparam logic [16*16-1:0] GROUP_0 = group_table(0);
    localparam logic [16*16-1:0] GROUP_1 = group_table(4);
    localparam logic [16*16-1:0] GROUP_2 = group_table(8);

    // ITERATION
    // Iteration i turns by A[i] towards y = 0, positively while y is not negative.
    function automatic logic signed [19:0] next_x(input logic signed [19:0] x, input logic signed [19:0] y, input int step);
        return y[19] ? x - (y >>> step) : x + (y >>> step);
    endfunction

    function automatic logic signed [19:0] next_y(input logic signed [19:0] x, input logic signed [19:0] y, input int step);
        return y[19] ? y + (x >>> step) : y - (x >>> step);
    endfunction

    function automatic logic next_turn(input logic signed [19:0] x, input logic signed [19:0] y, input int step);
        return next_y(x, y, step) >= 20'sd0;
    endfunction

    // STAGE 1: PRE-ROTATION AND ITERATIONS 0 AND 1
    // The negation of the pre-rotation is folded into iteration 0 as inverted operands and carries,
    // so that the stage holds two adds in a row and not three.
    logic signed [19:0] input_real;
    logic signed [19:0] input_imaginary;
    logic negate;
    logic turn_0;
    logic flip_imaginary;
    logic signed [19:0] x_1;
    logic signed [19:0] y_1;

    assign input_real = 20'(vector_real);
    assign input_imaginary = 20'(vector_imaginary);
    assign negate = vector_real[17];
    assign turn_0 = negate ? (vector_imaginary[17] || vector_imaginary == '0) : !vector_imaginary[17];
    assign flip_imaginary = negate ^ !turn_0;
    assign x_1 = (input_real ^ {20{negate}}) + (input_imaginary ^ {20{flip_imaginary}}) + 20'(negate) + 20'(flip_imaginary);
    assign y_1 = (input_imaginary ^ {20{negate}}) + (input_real ^ {20{!flip_imaginary}}) + 20'(negate) + 20'(!flip_imaginary);

    logic signed [19:0] x_2;
    logic signed [19:0] y_2;
    logic stage_1_negate;
    logic [1:0] stage_1_turns;

    always_ff @(posedge clk) begin
        x_2 <= next_x(x_1, y_1, 1);
        y_2 <= next_y(x_1, y_1, 1);
        stage_1_negate <= negate;
        stage_1_turns <= {!y_1[19], turn_0};
    end

    // STAGE 2: ITERATIONS 2 AND 3
    logic signed [19:0] x_3;
    logic signed [19:0] y_3;

    assign x_3 = next_x(x_2, y_2, 2);
    assign y_3 = next_y(x_2, y_2, 2);

    logic signed [19:0] x_4;
    logic signed [19:0] y_4;
    logic stage_2_negate;
    logic [3:0] stage_2_turns;

    always_ff @(posedge clk) begin
        x_4 <= next_x(x_3, y_3, 3);
        y_4 <= next_y(x_3, y_3, 3);
        stage_2_negate <= stage_1_negate;
        stage_2_turns <= {!y_3[19], !y_2[19], stage_1_turns};
    end

    // STAGE 3: ITERATIONS 4 AND 5, ANGLE OF ITERATIONS 0 TO 3
    // The angle is summed a group of four directions at a time, a stage after the group is known, so
    // that only the last group is added after the last stage.
    logic signed [19:0] x_5;
    logic signed [19:0] y_5;

    assign x_5 = next_x(x_4, y_4, 4);
    assign y_5 = next_y(x_4, y_4, 4);

    logic signed [19:0] x_6;
    logic signed [19:0] y_6;
    logic [1:0] stage_3_turns;
    logic [15:0] stage_3_angle;

    always_ff @(posedge clk) begin
        x_6 <= next_x(x_5, y_5, 5);
        y_6 <= next_y(x_5, y_5, 5);
        stage_3_turns <= {!y_5[19], !y_4[19]};
        stage_3_angle <= GROUP_0[16 * stage_2_turns +: 16] ^ {stage_2_negate, 15'd0};
    end

    // STAGE 4: ITERATIONS 6 AND 7
    logic signed [19:0] x_7;
    logic signed [19:0] y_7;

    assign x_7 = next_x(x_6, y_6, 6);
    assign y_7 = next_y(x_6, y_6, 6);

    logic signed [19:0] x_8;
    logic signed [19:0] y_8;
    logic [3:0] stage_4_turns;
    logic [15:0] stage_4_angle;

    always_ff @(posedge clk) begin
        x_8 <= next_x(x_7, y_7, 7);
        y_8 <= next_y(x_7, y_7, 7);
        stage_4_turns <= {!y_7[19], !y_6[19], stage_3_turns};
        stage_4_angle <= stage_3_angle;
    end

    // STAGE 5: ITERATIONS 8 AND 9, ANGLE OF ITERATIONS 0 TO 7
    logic signed [19:0] x_9;
    logic signed [19:0] y_9;

    assign x_9 = next_x(x_8, y_8, 8);
    assign y_9 = next_y(x_8, y_8, 8);

    logic signed [19:0] x_10;
    logic signed [19:0] y_10;
    logic [1:0] stage_5_turns;
    logic [15:0] stage_5_angle;

    always_ff @(posedge clk) begin
        x_10 <= next_x(x_9, y_9, 9);
        y_10 <= next_y(x_9, y_9, 9);
        stage_5_turns <= {!y_9[19], !y_8[19]};
        stage_5_angle <= stage_4_angle + GROUP_1[16 * stage_4_turns +: 16];
    end

    // ANGLE
    // Iteration 11 needs only its direction, the sign of y after iteration 10. Both angles for that
    // direction are formed while it is found, so that only a choice follows the last add.
    logic turn_11;
    logic [15:0] angle_turned;
    logic [15:0] angle_not_turned;

    assign turn_11 = next_turn(x_10, y_10, 10);
    assign angle_turned = stage_5_angle + GROUP_2[16 * {1'b1, !y_10[19], stage_5_turns} +: 16];
    assign angle_not_turned = stage_5_angle + GROUP_2[16 * {1'b0, !y_10[19], stage_5_turns} +: 16];
    assign angle = turn_11 ? angle_turned : angle_not_turned;

endmodule
