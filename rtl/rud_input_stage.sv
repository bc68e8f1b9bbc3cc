// West input registers for the FFT tones and the pilot references.
module rud_input_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   fft_valid,
  input  logic [7:0]   fft_sop,
  input  logic [255:0] fft_data,
  input  logic         pilot_ref_valid,
  input  logic [2:0]   pilot_ref_partition,
  input  logic [3:0]   pilot_ref_index,
  input  logic [31:0]  pilot_ref_data,

  output logic [7:0]   tone_valid,
  output logic [7:0]   tone_sop,              // only with tone_valid
  output logic [255:0] tone_data,
  output logic         reference_valid,
  output logic [2:0]   reference_partition,
  output logic [3:0]   reference_index,
  output logic [31:0]  reference_data
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid <= '0;
      tone_sop <= '0;
      reference_valid <= 1'b0;
    end else begin
      tone_valid <= fft_valid;
      tone_sop <= fft_sop & fft_valid;
      reference_valid <= pilot_ref_valid;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    tone_data <= fft_data;
    reference_partition <= pilot_ref_partition;
    reference_index <= pilot_ref_index;
    reference_data <= pilot_ref_data;
  end

endmodule
