// Bit length of a magnitude and the reciprocal square of its leading five bits.
module rud_reciprocal_table (
    input  logic [17:0] magnitude,
    output logic [4:0] length,
    output logic [14:0] reciprocal    // round(2^22 / u^2)
);

    // Entry u - 16 for u = 16 to 31, rounded half up.
    function automatic logic [16*15-1:0] reciprocal_table();
        logic [16*15-1:0] table_bits;
        int square;
        for (int u = 16; u < 32; u++) begin
            square = u * u;
            table_bits[15 * (u - 16) +: 15] = 15'((2 ** 23 + square) / (2 * square));
        end
        return table_bits;
    endfunction

    localparam logic [16*15-1:0] RECIPROCAL = reciprocal_table();

    // BIT LENGTH
    always_comb begin
        length = '0;
        for (int position = 0; position < 18; position++) begin
            if (magnitude[position]) begin
                length = 5'(position + 1);
            end
        end
    end

    // LEADING FIVE BITS
    // u = floor(M * 32 / 2^L) is 16 to 31 for any M above 0. M is 0 only when X0 is 0, and then C is 0
    // whatever entry is read.
    logic [3:0] entry;

    assign entry = 4'({magnitude, 5'd0} >> length);
    assign reciprocal = RECIPROCAL[15 * entry +: 15];

endmodule
