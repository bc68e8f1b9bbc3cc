// Read-side state of one buffer slot, recorded while its symbol is written.
module rud_slot_state (
  input  logic         clk,
  input  logic         rst_n,

  // DESCRIPTOR AT FFT_SOP
  input  logic         load,
  input  logic         load_active,
  input  logic         load_dcm,
  input  logic [6:0]   load_pilot_offset,
  input  logic [9:0]   load_data_tones,
  input  logic [4:0]   load_map_distance,
  input  logic [9:0]   load_rows,

  // CORRELATED PILOTS
  input  logic         pilot_write,
  input  logic [3:0]   pilot_number,
  input  logic [9:0]   pilot_tone_index,

  // BREAKPOINT TABLE
  input  logic         break_write,
  input  logic [4:0]   break_entry,
  input  logic [9:0]   break_data_index,
  input  logic [9:0]   break_offset_value,

  // STATE
  output logic         active,
  output logic         dcm,
  output logic [6:0]   pilot_offset,
  output logic [9:0]   data_tones,
  output logic [4:0]   map_distance,
  output logic [9:0]   rows,
  output logic [4:0]   pilot_count,
  output logic [159:0] pilot_tone,      // pilot c in bits 10c+9:10c
  output logic [27:0]  break_valid,
  output logic [279:0] break_first,     // D[e] in bits 10e+9:10e
  output logic [279:0] break_offset     // F[e] in bits 10e+9:10e
);

  // DESCRIPTOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      dcm <= 1'b0;
      pilot_offset <= '0;
      data_tones <= '0;
      map_distance <= '0;
      rows <= '0;
    end else if (load) begin
      active <= load_active;
      dcm <= load_dcm;
      pilot_offset <= load_pilot_offset;
      data_tones <= load_data_tones;
      map_distance <= load_map_distance;
      rows <= load_rows;
    end
  end

  // CORRELATED PILOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_count <= '0;
    end else if (load) begin
      pilot_count <= '0;
    end else if (pilot_write) begin
      pilot_count <= 5'(pilot_number) + 5'd1;
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_pilot
    always_ff @(posedge clk) begin
      if (pilot_write && pilot_number == 4'(c)) begin
        pilot_tone[10*c +: 10] <= pilot_tone_index;
      end
    end
  end

  // BREAKPOINT TABLE
  for (genvar e = 0; e < 28; e++) begin : g_break
    logic hit;

    assign hit = break_write && break_entry == 5'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        break_valid[e] <= 1'b0;
      end else if (load) begin
        break_valid[e] <= 1'b0;
      end else if (hit) begin
        break_valid[e] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (hit) begin
        break_first[10*e +: 10] <= break_data_index;
        break_offset[10*e +: 10] <= break_offset_value;
      end
    end
  end

endmodule
