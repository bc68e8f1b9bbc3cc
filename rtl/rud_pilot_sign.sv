// Data-symbol count and the pilot polarity p[(n + z) mod 127] of the started symbol.
module rud_pilot_sign (
    input  logic clk,
    input  logic rst_n,
    input  logic symbol_command,
    input  logic symbol_command_first,
    input  logic symbol_start,
    input  logic [6:0] pilot_offset,        // z
    output logic polarity_negative,         // p[(n + z) mod 127] is -1 for the started symbol
    output logic [2:0] symbol_phase         // n mod 8 of the started symbol
);

    // Bit m is set where p[m] is -1: the x^7 + x^4 + 1 scrambler from the all-ones state.
    localparam logic [127:0] POLARITY = 128'h7f1d8a5f_542de72b_306d7464_40934f70;

    // SYMBOL COUNT
    logic [6:0] symbol_count;   // n mod 127
    logic [2:0] phase_count;    // n mod 8

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            symbol_count <= '0;
            phase_count <= '0;
        end else if (symbol_command) begin
            if (symbol_command_first) begin
                symbol_count <= '0;
                phase_count <= '0;
            end else begin
                symbol_count <= (symbol_count == 7'd126) ? 7'd0 : symbol_count + 7'd1;
                phase_count <= phase_count + 3'd1;
            end
        end
    end

    // POLARITY OF THE STARTED SYMBOL
    // Taken once, in the cycle after the start, when the count includes the start. A drop of the
    // other slot that follows within the pilot products steps the count but not these registers.
    logic [7:0] sequence_sum;
    logic [6:0] sequence_index;
    logic start_counted;

    assign sequence_sum = {1'b0, symbol_count} + {1'b0, pilot_offset};
    assign sequence_index = (sequence_sum >= 8'd127) ? 7'(sequence_sum - 8'd127) : sequence_sum[6:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_counted <= 1'b0;
            polarity_negative <= 1'b0;
            symbol_phase <= '0;
        end else begin
            start_counted <= symbol_start;
            if (start_counted) begin
                polarity_negative <= POLARITY[sequence_index];
                symbol_phase <= phase_count;
            end
        end
    end

endmodule
