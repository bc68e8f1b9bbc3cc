// Adds the pilot sums of the four partitions on one half of the spine.
module rud_half_node (
    input  logic clk,
    input  logic rst_n,
    input  logic [3:0] sum_valid,
    input  logic [4*48-1:0] sum_plain,       // partition j in slice j, {Q, I}
    input  logic [4*56-1:0] sum_weighted,    // partition j in slice j, {Q, I}
    output logic half_valid,
    output logic [51:0] half_plain,          // {Q, I}
    output logic [59:0] half_weighted        // {Q, I}
);

    // INPUT REGISTER
    logic input_valid;
    logic [4*48-1:0] input_plain;
    logic [4*56-1:0] input_weighted;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= sum_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        input_plain <= sum_plain;
        input_weighted <= sum_weighted;
    end

    // SUM OF FOUR
    logic signed [25:0] plain_real;
    logic signed [25:0] plain_imaginary;
    logic signed [29:0] weighted_real;
    logic signed [29:0] weighted_imaginary;

    always_comb begin
        plain_real = '0;
        plain_imaginary = '0;
        weighted_real = '0;
        weighted_imaginary = '0;
        for (int j = 0; j < 4; j++) begin
            plain_real += 26'(signed'(input_plain[48 * j +: 24]));
            plain_imaginary += 26'(signed'(input_plain[48 * j + 24 +: 24]));
            weighted_real += 30'(signed'(input_weighted[56 * j +: 28]));
            weighted_imaginary += 30'(signed'(input_weighted[56 * j + 28 +: 28]));
        end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            half_valid <= 1'b0;
        end else begin
            half_valid <= input_valid;
        end
    end

    always_ff @(posedge clk) begin
        half_plain <= {plain_imaginary, plain_real};
        half_weighted <= {weighted_imaginary, weighted_real};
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
    // The partitions are started together, so their sums arrive in one cycle.
    a_sums_together: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n) sum_valid == 4'b0000 || sum_valid == 4'b1111);

endmodule
