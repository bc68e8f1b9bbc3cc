// Logic that the pilot gating ECO adds to the routed partition, on the nets that the layout has.
module eco_pilot_gating_logic (
    // Inverted register outputs, as the scan flops' QN pins give them
    input  logic [31:0] sample_lane0_n,
    input  logic [31:0] sample_lane1_n,
    input  logic [7:0] threshold_n,
    input  logic cfg_valid_n,
    input  logic [5:0] cfg_addr_n,
    input  logic [7:0] cfg_data_n,
    input  logic [1:0] gated_n,

    input  logic reset,                 // active high, a net of the partition's reset tree
    input  logic [1:0] enable,          // next state of term_enable in the base

    output logic [7:0] threshold_next,
    output logic [1:0] below,
    output logic [1:0] enable_next
);

    localparam logic [5:0] PILOT_THRESHOLD = 6'h28;

    // THRESHOLD REGISTER
    logic load;

    assign load = !cfg_valid_n && ~cfg_addr_n == PILOT_THRESHOLD;
    assign threshold_next = reset ? 8'd0 : load ? ~cfg_data_n : ~threshold_n;

    // COMPARE, ONE A LANE
    rud_pilot_gate u_gate0 (
        .sample(~sample_lane0_n),
        .threshold(~threshold_n),
        .below(below[0])
    );

    rud_pilot_gate u_gate1 (
        .sample(~sample_lane1_n),
        .threshold(~threshold_n),
        .below(below[1])
    );

    // TERM ENABLE
    assign enable_next = enable & gated_n;

endmodule
