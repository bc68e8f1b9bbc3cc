// Cosine and sine of a 16-bit angle from a quarter-wave table.
module rud_sine_table #(
    parameter int SINE_DEPTH = 256,     // 128, 256 or 512
    parameter bit NEGATE_SINE = 1'b0    // give -sin, for a rotation by exp(+j*a)
) (
    // The angle bits below the table's resolution are not read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] angle,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] cosine,
    output logic [15:0] sine
);

    `include "rud_sine_values.svh"

    localparam int TABLE = (SINE_DEPTH == 128) ? 0 : (SINE_DEPTH == 256) ? 1 : 2;
    localparam int INDEX_BITS = TABLE + 7;

    // QUADRANT AND ENTRY
    logic [1:0] quadrant;
    logic [INDEX_BITS-1:0] entry;
    logic upper_half;
    logic [INDEX_BITS-2:0] folded_entry;

    assign quadrant = angle[15:14];
    assign entry = angle[13 -: INDEX_BITS];
    assign upper_half = entry[INDEX_BITS-1];
    assign folded_entry = entry[INDEX_BITS-2:0] ^ {(INDEX_BITS - 1){upper_half}};

    // TABLE READS
    // u = S[j] and v = S[D-1-j] are always the pair S[m], S[D-1-m] with m below D/2, so two
    // reads of half the table each give both, swapped by the upper half and the quadrant.
    logic [14:0] lower_value;
    logic [14:0] upper_value;
    logic swap;
    logic [14:0] cosine_magnitude;
    logic [14:0] sine_magnitude;

    assign lower_value = SINE_VALUES[TABLE][9'({1'b0, folded_entry})];
    assign upper_value = SINE_VALUES[TABLE][9'({1'b1, ~folded_entry})];
    assign swap = quadrant[0] ^ upper_half;
    assign cosine_magnitude = swap ? lower_value : upper_value;
    assign sine_magnitude = swap ? upper_value : lower_value;

    // SIGNS
    logic cosine_negative;
    logic sine_negative;

    assign cosine_negative = quadrant[1] ^ quadrant[0];
    assign sine_negative = quadrant[1] ^ NEGATE_SINE;

    assign cosine = cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    assign sine = sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};

endmodule
