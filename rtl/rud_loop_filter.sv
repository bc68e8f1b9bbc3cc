// Next integrator and delta of a proportional and integral loop filter, from the products of its gains.
module rud_loop_filter (
    input  logic signed [23:0] integrator,          // 8 fractional bits
    input  logic signed [23:0] integral_high,       // KI * e_high
    input  logic [15:0] integral_low,               // (KI * e_low) >> 8
    input  logic signed [23:0] proportional_high,   // KP * e_high
    input  logic [15:0] proportional_low,           // (KP * e_low) >> 8
    output logic signed [23:0] integrator_next,
    output logic signed [16:0] delta
);

    // With e = 256 * e_high + e_low, (KI * e) >>> 8 is KI * e_high + ((KI * e_low) >> 8) exactly, and
    // (KP * e) >>> 16 is (KP * e_high + ((KP * e_low) >> 8)) >>> 8.

    // INTEGRATOR, SATURATED
    logic signed [25:0] integrator_sum;

    assign integrator_sum = 26'(integrator) + 26'(integral_high) + 26'(integral_low);

    always_comb begin
        if (integrator_sum[25:23] == 3'b000 || integrator_sum[25:23] == 3'b111) begin
            integrator_next = integrator_sum[23:0];
        end else if (integrator_sum[25]) begin
            integrator_next = 24'sh800000;
        end else begin
            integrator_next = 24'sh7fffff;
        end
    end

    // DELTA
    logic signed [24:0] proportional_sum;
    logic signed [15:0] proportional_term;
    logic signed [15:0] integral_term;

    assign proportional_sum = 25'(proportional_high) + 25'(proportional_low);
    assign proportional_term = 16'(proportional_sum >>> 8);
    assign integral_term = integrator_next[23:8];
    assign delta = 17'(proportional_term) + 17'(integral_term);

endmodule
