// Output lane that merges both chains of one subblock and carries the pairs to the east port.
module rud_output_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chain0_valid,     // partition s
  input  logic         chain0_sop,
  input  logic         chain0_eop,
  input  logic [63:0]  chain0_data,
  input  logic         chain1_valid,     // partition 4 + s
  input  logic         chain1_sop,
  input  logic         chain1_eop,
  input  logic [63:0]  chain1_data,

  output logic         eq_valid,
  output logic         eq_sop,
  output logic         eq_eop,
  output logic [127:0] eq_data
);

  localparam int WIDTH = 131;

  // STAGES
  // Both chains of a lane run in step, so chain 0 gives the lane's controls.
  logic [WIDTH-1:0] merged;
  logic [WIDTH-1:0] merge_stage;
  logic [WIDTH-1:0] spine_stage;
  logic [WIDTH-1:0] port_stage;

  assign merged = {chain1_data, chain0_data, chain0_eop, chain0_sop, chain0_valid};

  rud_spine_stage #(
    .WIDTH         (WIDTH),
    .CONTROL_WIDTH (3)
  ) u_merge_stage (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (merged),
    .q     (merge_stage)
  );

  rud_spine_stage #(
    .WIDTH         (WIDTH),
    .CONTROL_WIDTH (3)
  ) u_spine_stage (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (merge_stage),
    .q     (spine_stage)
  );

  rud_spine_stage #(
    .WIDTH         (WIDTH),
    .CONTROL_WIDTH (3)
  ) u_port_stage (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spine_stage),
    .q     (port_stage)
  );

  assign eq_valid = port_stage[0];
  assign eq_sop = port_stage[1];
  assign eq_eop = port_stage[2];
  assign eq_data = port_stage[WIDTH-1:3];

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

  // ASSERTIONS
  a_lane_valid: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    chain0_valid == chain1_valid);
  a_lane_sop: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    !chain0_valid || chain0_sop == chain1_sop);
  a_lane_eop: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    !chain0_valid || chain0_eop == chain1_eop);
  a_lane_depth: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    eq_valid == $past(chain0_valid, 3));
  a_lane_data: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    !eq_valid || eq_data == $past({chain1_data, chain0_data}, 3));

endmodule
