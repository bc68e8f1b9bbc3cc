// Multiplies a complex sample by the conjugate of a complex coefficient over two stages.
module rud_complex_multiply (
    input  logic clk,
    input  logic [31:0] sample,         // {Q, I}
    input  logic [31:0] coefficient,    // {Q, I}
    input  logic [15:0] bias,           // added to both parts, for rounding
    output logic signed [32:0] real_part,
    output logic signed [32:0] imaginary_part
);

    // OPERANDS
    logic signed [15:0] sample_real;
    logic signed [15:0] sample_imaginary;
    logic signed [7:0] coefficient_real_high;
    logic signed [7:0] coefficient_imaginary_high;
    logic signed [8:0] coefficient_real_low;
    logic signed [8:0] coefficient_imaginary_low;

    assign sample_real = sample[15:0];
    assign sample_imaginary = sample[31:16];
    assign coefficient_real_high = coefficient[15:8];
    assign coefficient_imaginary_high = coefficient[31:24];
    assign coefficient_real_low = {1'b0, coefficient[7:0]};
    assign coefficient_imaginary_low = {1'b0, coefficient[23:16]};

    logic signed [25:0] bias_extended;

    assign bias_extended = {10'd0, bias};

    // STAGE 1: PARTIAL SUMS OF THE HIGH AND LOW COEFFICIENT BYTES
    logic signed [24:0] real_high;
    logic signed [25:0] real_low;
    logic signed [24:0] imaginary_high;
    logic signed [25:0] imaginary_low;

    always_ff @(posedge clk) begin
        real_high <= 25'(sample_real) * 25'(coefficient_real_high) + 25'(sample_imaginary) * 25'(coefficient_imaginary_high);
        real_low <= 26'(sample_real) * 26'(coefficient_real_low) + 26'(sample_imaginary) * 26'(coefficient_imaginary_low) + bias_extended;
        imaginary_high <= 25'(sample_imaginary) * 25'(coefficient_real_high) - 25'(sample_real) * 25'(coefficient_imaginary_high);
        imaginary_low <= 26'(sample_imaginary) * 26'(coefficient_real_low) - 26'(sample_real) * 26'(coefficient_imaginary_low) + bias_extended;
    end

    // STAGE 2: FULL SUMS
    logic signed [32:0] real_high_shifted;
    logic signed [32:0] imaginary_high_shifted;

    assign real_high_shifted = {real_high, 8'd0};
    assign imaginary_high_shifted = {imaginary_high, 8'd0};
    assign real_part = real_high_shifted + 33'(real_low);
    assign imaginary_part = imaginary_high_shifted + 33'(imaginary_low);

endmodule
