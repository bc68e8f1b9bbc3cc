// Offset F[e] of the last breakpoint entry at or below a data tone index.
module rud_breakpoint_lookup (
  input  logic [9:0]   data_index,
  input  logic [27:0]  break_valid,
  input  logic [279:0] break_first,
  input  logic [279:0] break_offset,
  output logic [9:0]   offset
);

  // Entries ascend in D[e], so the matches form a thermometer code and its top bit picks F[e].
  logic [28:0] reached;
  logic [27:0] select;

  assign reached[28] = 1'b0;

  for (genvar e = 0; e < 28; e++) begin : g_entry
    assign reached[e] = break_valid[e] && break_first[10*e +: 10] <= data_index;
    assign select[e] = reached[e] && !reached[e + 1];
  end

  always_comb begin
    offset = '0;
    for (int e = 0; e < 28; e++) begin
      offset = offset | (break_offset[10*e +: 10] & {10{select[e]}});
    end
  end

endmodule
