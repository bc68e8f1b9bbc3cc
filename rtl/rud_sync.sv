// Two-flop synchronizer for signals that come from another clock domain.
module rud_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_one;   // feeds the second stage and nothing else

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_one <= '0;
      q <= '0;
    end else begin
      stage_one <= d;
      q <= stage_one;
    end
  end

endmodule
