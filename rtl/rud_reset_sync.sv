// Reset synchronizer of one clock domain.
module rud_reset_sync (
  input  logic clk,
  input  logic async_rst_n,   // asynchronous, active low
  output logic rst_n
);

  logic stage_one;

  // The raw reset acts as a synchronous reset on both flops, because no scan
  // flop of the kit has an asynchronous one. Reset must therefore be held for
  // at least three clock cycles.
  always_ff @(posedge clk) begin
    if (!async_rst_n) begin
      stage_one <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage_one <= 1'b1;
      rst_n <= stage_one;
    end
  end

endmodule
