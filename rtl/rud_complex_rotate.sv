// Rotates a complex sample by cosine - j*sine over two stages, rounding and saturating each part.
module rud_complex_rotate (
    input  logic clk,
    input  logic [31:0] sample,     // {Q, I}
    input  logic [15:0] cosine,
    input  logic [15:0] sine,
    output logic [31:0] rotated     // {Q, I}, from the second stage without a register
);

    // EXACT PRODUCT PLUS HALF AN OUTPUT STEP
    // The low 15 bits only carry into the kept bits inside the multiplier.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [32:0] real_part;
    logic signed [32:0] imaginary_part;
    /* verilator lint_on UNUSEDSIGNAL */

    rud_complex_multiply u_multiply (
        .clk(clk),
        .sample(sample),
        .coefficient({sine, cosine}),
        .bias(16'd16384),
        .real_part(real_part),
        .imaginary_part(imaginary_part)
    );

    // SHIFT AND SATURATE
    function automatic logic [15:0] saturate(input logic [17:0] value);
        if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
            return value[15:0];
        end
        return value[17] ? 16'h8000 : 16'h7fff;
    endfunction

    assign rotated = {saturate(imaginary_part[32:15]), saturate(real_part[32:15])};

endmodule
