// Two register stages that carry the synchronized core reset to its loads.
module rud_reset_tree #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst_n,          // from the core reset synchronizer
  output logic [WIDTH-1:0] branch_rst_n
);

  logic trunk_rst_n;

  // Both stages assert on the synchronizer's output directly, so reset reaches
  // every branch one cycle after it is synchronized and leaves two cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_rst_n <= 1'b0;
      branch_rst_n <= '0;
    end else begin
      trunk_rst_n <= 1'b1;
      branch_rst_n <= {WIDTH{trunk_rst_n}};
    end
  end

endmodule
