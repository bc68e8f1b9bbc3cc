// Staging registers of the partition configuration map and the sticky status flags.
module rud_partition_config (
  input  logic         clk,
  input  logic         rst_n,

  // CONFIGURATION BUS
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [15:0]  cfg_data,

  // STAGING REGISTERS
  output logic         active,
  output logic         dcm,
  output logic [6:0]   pilot_offset,
  output logic [9:0]   data_tones,
  output logic [4:0]   map_distance,
  output logic [9:0]   rows,
  output logic [2:0]   segment_count,
  output logic [4:0]   pilot_count,
  output logic [23:0]  pilot_use,
  output logic [39:0]  segment_first,      // segment s in bits 10s+9:10s
  output logic [39:0]  segment_last,
  output logic [239:0] pilot_position,     // position p in bits 10p+9:10p

  // STATUS
  input  logic [3:0]   status_event,
  output logic [3:0]   status
);

  localparam logic [5:0] RU_CONTROL = 6'h00;
  localparam logic [5:0] N_SD = 6'h01;
  localparam logic [5:0] D_TM = 6'h02;
  localparam logic [5:0] ROWS = 6'h03;
  localparam logic [5:0] SEGMENT_COUNT = 6'h04;
  localparam logic [5:0] PILOT_COUNT = 6'h05;
  localparam logic [5:0] PILOT_USE_LOW = 6'h06;
  localparam logic [5:0] PILOT_USE_HIGH = 6'h07;
  localparam logic [5:0] SEGMENT_FIRST = 6'h08;
  localparam logic [5:0] SEGMENT_LAST = 6'h0C;
  localparam logic [5:0] PILOT_POSITION = 6'h10;
  localparam logic [5:0] STATUS_CLEAR = 6'h3E;

  // SCALAR FIELDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      dcm <= 1'b0;
      pilot_offset <= '0;
      data_tones <= '0;
      map_distance <= '0;
      rows <= '0;
      segment_count <= '0;
      pilot_count <= '0;
      pilot_use <= '0;
    end else if (cfg_valid) begin
      case (cfg_addr)
        RU_CONTROL: begin
          active <= cfg_data[0];
          dcm <= cfg_data[1];
          pilot_offset <= cfg_data[8:2];
        end
        N_SD: data_tones <= cfg_data[9:0];
        D_TM: map_distance <= cfg_data[4:0];
        ROWS: rows <= cfg_data[9:0];
        SEGMENT_COUNT: segment_count <= cfg_data[2:0];
        PILOT_COUNT: pilot_count <= cfg_data[4:0];
        PILOT_USE_LOW: pilot_use[15:0] <= cfg_data;
        PILOT_USE_HIGH: pilot_use[23:16] <= cfg_data[7:0];
        default: ;
      endcase
    end
  end

  // SEGMENT BOUNDS
  for (genvar s = 0; s < 4; s++) begin : g_segment
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        segment_first[10*s +: 10] <= '0;
        segment_last[10*s +: 10] <= '0;
      end else if (cfg_valid) begin
        if (cfg_addr == SEGMENT_FIRST + 6'(s)) begin
          segment_first[10*s +: 10] <= cfg_data[9:0];
        end
        if (cfg_addr == SEGMENT_LAST + 6'(s)) begin
          segment_last[10*s +: 10] <= cfg_data[9:0];
        end
      end
    end
  end

  // PILOT POSITIONS
  for (genvar p = 0; p < 24; p++) begin : g_pilot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pilot_position[10*p +: 10] <= '0;
      end else if (cfg_valid && cfg_addr == PILOT_POSITION + 6'(p)) begin
        pilot_position[10*p +: 10] <= cfg_data[9:0];
      end
    end
  end

  // STICKY STATUS
  // An event in the same cycle as a clear of its bit wins, so that no event is lost.
  logic [3:0] status_clear;

  assign status_clear = (cfg_valid && cfg_addr == STATUS_CLEAR) ? cfg_data[3:0] : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_event;
    end
  end

endmodule
