// Pilot reads of a symbol and the sample register that hands each read to the correlator.
module rud_pilot_reader (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         start,               // accepted sym_start
  input  logic         read_slot,
  input  logic [255:0] read_data,

  // READ SEQUENCE
  output logic         active,
  output logic [2:0]   step,
  output logic         read_last,           // the SRAMs sample the last pilot read at the next edge
  output logic         sample_last,         // the last read reaches the sample register at the next edge

  // SAMPLE REGISTER
  output logic         pilot_sample_valid,
  output logic [2:0]   pilot_sample_index,
  output logic [31:0]  pilot_sample_lane0,
  output logic [31:0]  pilot_sample_lane1
);

  // READ SEQUENCE
  // Read r takes pilot r from bank 0 and pilot 8+r from bank 1. Read 0 goes out in the cycle of
  // the accepted sym_start, from the idle step count.
  assign read_last = active && step == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= 3'd1;
    end else if (active) begin
      active <= !read_last;
      step <= step + 3'd1;
    end
  end

  // READ STAGE
  logic       stage_valid;
  logic [2:0] stage_index;
  logic [3:0] stage_select;                 // one-hot: slot s, half h at bit 2s+h
  logic [2:0] index;

  assign index = start ? 3'd0 : step;
  assign sample_last = stage_valid && stage_index == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_index <= '0;
      stage_select <= '0;
      pilot_sample_valid <= 1'b0;
      pilot_sample_index <= '0;
    end else begin
      stage_valid <= start || active;
      stage_index <= index;
      stage_select <= (start || active) ? 4'(1) << {read_slot, index[0]} : '0;
      pilot_sample_valid <= stage_valid;
      pilot_sample_index <= stage_index;
    end
  end

  // SAMPLE REGISTER
  logic [31:0] lane0;
  logic [31:0] lane1;

  always_comb begin
    lane0 = '0;
    lane1 = '0;
    for (int s = 0; s < 2; s++) begin
      for (int h = 0; h < 2; h++) begin
        lane0 = lane0 | (read_data[128*s + 32*h +: 32] & {32{stage_select[2*s + h]}});
        lane1 = lane1 | (read_data[128*s + 64 + 32*h +: 32] & {32{stage_select[2*s + h]}});
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid) begin
      pilot_sample_lane0 <= lane0;
      pilot_sample_lane1 <= lane1;
    end
  end

endmodule
