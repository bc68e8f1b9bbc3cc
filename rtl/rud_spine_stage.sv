// Pipeline register stage of a spine bus.
module rud_spine_stage #(
  parameter int WIDTH = 32,
  parameter int CONTROL_WIDTH = 1    // low bits that take a reset, 1 to WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // CONTROL BITS
  logic [CONTROL_WIDTH-1:0] control;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= d[CONTROL_WIDTH-1:0];
    end
  end

  assign q[CONTROL_WIDTH-1:0] = control;

  // DATA BITS
  // Data bits take no reset: a valid among the control bits qualifies them.
  if (WIDTH > CONTROL_WIDTH) begin : gen_data
    logic [WIDTH-1:CONTROL_WIDTH] data;

    always_ff @(posedge clk) begin
      data <= d[WIDTH-1:CONTROL_WIDTH];
    end

    assign q[WIDTH-1:CONTROL_WIDTH] = data;
  end

endmodule
