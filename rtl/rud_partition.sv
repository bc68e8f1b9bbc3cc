// Hardened partition of the resource-unit demapper for one receive chain and one 80 MHz subblock.
module rud_partition #(
  parameter int SINE_DEPTH = 256
) (
  input  logic         clk,
  input  logic         rst_n,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,           // no test logic inside the partition uses it
  input  logic [3:0]   scan_in,             // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic [1:0]   subblock,

  // TONE STREAM
  input  logic         fft_valid,
  input  logic         fft_sop,
  input  logic         fft_slot,
  input  logic [31:0]  fft_data,

  // PILOT REFERENCES
  input  logic         pilot_ref_valid,
  input  logic [3:0]   pilot_ref_index,
  input  logic [31:0]  pilot_ref_data,

  // CONFIGURATION
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [15:0]  cfg_data,

  // SYMBOL COMMANDS
  input  logic         sym_start,
  input  logic         sym_drop,
  input  logic         sym_slot,
  input  logic         sym_first,

  // PILOT SUMS AND CORRECTIONS
  output logic         pilot_sum_valid,
  output logic [47:0]  pilot_sum_plain,
  output logic [55:0]  pilot_sum_weighted,
  input  logic         corr_valid,
  input  logic [15:0]  corr_phase,
  input  logic [17:0]  corr_slope,

  // OUTPUT PAIRS
  output logic         out_valid,
  output logic         out_sop,
  output logic         out_eop,
  output logic [63:0]  out_data,

  output logic [3:0]   status
);

  // SCAN CHAINS
  // The layout stitches the chains and rewires scan_out, which stays low until then.
  assign scan_out = '0;

  // RESET
  // The reset is registered beside its pin so that its fan-out tree has a whole cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  logic [1:0]  subblock_q;
  logic        fft_valid_q;
  logic        fft_sop_q;
  logic        fft_slot_q;
  logic [31:0] fft_data_q;
  logic        pilot_ref_valid_q;
  logic [3:0]  pilot_ref_index_q;
  logic [31:0] pilot_ref_data_q;
  logic        cfg_valid_q;
  logic [5:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;
  logic        sym_start_q;
  logic        sym_drop_q;
  logic        sym_slot_q;
  logic        sym_first_q;
  logic        corr_valid_q;
  logic [15:0] corr_phase_q;
  logic [17:0] corr_slope_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fft_valid_q <= 1'b0;
      fft_sop_q <= 1'b0;
      pilot_ref_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      sym_start_q <= 1'b0;
      sym_drop_q <= 1'b0;
      corr_valid_q <= 1'b0;
    end else begin
      fft_valid_q <= fft_valid;
      fft_sop_q <= fft_sop && fft_valid;
      pilot_ref_valid_q <= pilot_ref_valid;
      cfg_valid_q <= cfg_valid;
      sym_start_q <= sym_start;
      sym_drop_q <= sym_drop;
      corr_valid_q <= corr_valid;
    end
  end

  always_ff @(posedge clk) begin
    subblock_q <= subblock;
    fft_slot_q <= fft_slot;
    fft_data_q <= fft_data;
    pilot_ref_index_q <= pilot_ref_index;
    pilot_ref_data_q <= pilot_ref_data;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    sym_slot_q <= sym_slot;
    sym_first_q <= sym_first;
    corr_phase_q <= corr_phase;
    corr_slope_q <= corr_slope;
  end

  // CONFIGURATION AND STATUS
  logic         staged_active;
  logic         staged_dcm;
  logic [6:0]   staged_pilot_offset;
  logic [9:0]   staged_data_tones;
  logic [4:0]   staged_map_distance;
  logic [9:0]   staged_rows;
  logic [2:0]   staged_segment_count;
  logic [4:0]   staged_pilot_count;
  logic [23:0]  staged_pilot_use;
  logic [39:0]  staged_segment_first;
  logic [39:0]  staged_segment_last;
  logic [239:0] staged_pilot_position;
  logic         overrun_event;
  logic         collision_event;
  logic         descriptor_event;
  logic         corr_unexpected;

  rud_partition_config u_config (
    .clk            (clk),
    .rst_n          (reset_n),
    .cfg_valid      (cfg_valid_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_data       (cfg_data_q),
    .active         (staged_active),
    .dcm            (staged_dcm),
    .pilot_offset   (staged_pilot_offset),
    .data_tones     (staged_data_tones),
    .map_distance   (staged_map_distance),
    .rows           (staged_rows),
    .segment_count  (staged_segment_count),
    .pilot_count    (staged_pilot_count),
    .pilot_use      (staged_pilot_use),
    .segment_first  (staged_segment_first),
    .segment_last   (staged_segment_last),
    .pilot_position (staged_pilot_position),
    .status_event   ({corr_unexpected, descriptor_event, collision_event, overrun_event}),
    .status         (status)
  );

  // WRITE SIDE
  logic         start_accept;
  logic         drop_accept;
  logic         reading;
  logic         read_slot;
  logic         write_valid;
  logic         write_slot;
  logic         write_bank;
  logic [7:0]   write_address;
  logic [63:0]  write_data;
  logic         collision;
  logic         read_active;
  logic         read_dcm;
  logic [6:0]   read_pilot_offset;
  logic [9:0]   read_data_tones;
  logic [4:0]   read_map_distance;
  logic [9:0]   read_rows;
  logic [4:0]   read_pilot_count;
  logic [159:0] read_pilot_tone;
  logic [27:0]  read_break_valid;
  logic [279:0] read_break_first;
  logic [279:0] read_break_offset;

  rud_tone_writer u_writer (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .fft_valid             (fft_valid_q),
    .fft_sop               (fft_sop_q),
    .fft_slot              (fft_slot_q),
    .fft_data              (fft_data_q),
    .staged_active         (staged_active),
    .staged_dcm            (staged_dcm),
    .staged_pilot_offset   (staged_pilot_offset),
    .staged_data_tones     (staged_data_tones),
    .staged_map_distance   (staged_map_distance),
    .staged_rows           (staged_rows),
    .staged_segment_count  (staged_segment_count),
    .staged_pilot_count    (staged_pilot_count),
    .staged_pilot_use      (staged_pilot_use),
    .staged_segment_first  (staged_segment_first),
    .staged_segment_last   (staged_segment_last),
    .staged_pilot_position (staged_pilot_position),
    .start_accept          (start_accept),
    .drop_accept           (drop_accept),
    .command_slot          (sym_slot_q),
    .reading               (reading),
    .read_slot             (read_slot),
    .write_valid           (write_valid),
    .write_slot            (write_slot),
    .write_bank            (write_bank),
    .write_address         (write_address),
    .write_data            (write_data),
    .collision             (collision),
    .collision_event       (collision_event),
    .descriptor_event      (descriptor_event),
    .read_active           (read_active),
    .read_dcm              (read_dcm),
    .read_pilot_offset     (read_pilot_offset),
    .read_data_tones       (read_data_tones),
    .read_map_distance     (read_map_distance),
    .read_rows             (read_rows),
    .read_pilot_count      (read_pilot_count),
    .read_pilot_tone       (read_pilot_tone),
    .read_break_valid      (read_break_valid),
    .read_break_first      (read_break_first),
    .read_break_offset     (read_break_offset)
  );

  // TONE BUFFER
  logic [1:0]   read_enable;
  logic [7:0]   read_address0;
  logic [7:0]   read_address1;
  logic [255:0] read_data;

  rud_tone_buffer u_tone_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .reading       (reading),
    .read_slot     (read_slot),
    .read_enable   (read_enable),
    .read_address0 (read_address0),
    .read_address1 (read_address1),
    .read_data     (read_data),
    .collision     (collision)
  );

  // GATHER
  logic        pilot_read_last;
  logic        pilot_sample_valid;
  logic [2:0]  pilot_sample_index;
  logic [31:0] pilot_sample_lane0;
  logic [31:0] pilot_sample_lane1;
  logic        pair_valid;
  logic [63:0] pair_data;
  logic [11:0] pair_index0;
  logic [11:0] pair_index1;
  logic        pair_sop;
  logic        pair_eop;
  logic        pair_pop;

  rud_gather u_gather (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_enable        (scan_en),
    .subblock           (subblock_q),
    .next_sym_start     (sym_start),
    .next_sym_slot      (sym_slot),
    .sym_start          (sym_start_q),
    .sym_drop           (sym_drop_q),
    .sym_slot           (sym_slot_q),
    .start_accept       (start_accept),
    .drop_accept        (drop_accept),
    .overrun_event      (overrun_event),
    .reading            (reading),
    .read_slot          (read_slot),
    .corr_valid         (corr_valid_q),
    .read_active        (read_active),
    .read_dcm           (read_dcm),
    .read_data_tones    (read_data_tones),
    .read_map_distance  (read_map_distance),
    .read_rows          (read_rows),
    .read_break_valid   (read_break_valid),
    .read_break_first   (read_break_first),
    .read_break_offset  (read_break_offset),
    .read_enable        (read_enable),
    .read_address0      (read_address0),
    .read_address1      (read_address1),
    .read_data          (read_data),
    .pilot_read_last    (pilot_read_last),
    .pilot_sample_valid (pilot_sample_valid),
    .pilot_sample_index (pilot_sample_index),
    .pilot_sample_lane0 (pilot_sample_lane0),
    .pilot_sample_lane1 (pilot_sample_lane1),
    .pair_valid         (pair_valid),
    .pair_data          (pair_data),
    .pair_index0        (pair_index0),
    .pair_index1        (pair_index1),
    .pair_sop           (pair_sop),
    .pair_eop           (pair_eop),
    .pair_pop           (pair_pop)
  );

  // PILOT CORRELATOR
  rud_pilot_correlator #(
    .SINE_DEPTH (SINE_DEPTH)
  ) u_correlator (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .test_enable           (scan_en),
    .subblock              (subblock_q),
    .reference_write_valid (pilot_ref_valid_q),
    .reference_write_index (pilot_ref_index_q),
    .reference_write_data  (pilot_ref_data_q),
    .symbol_command        (start_accept || drop_accept),
    .symbol_command_first  (sym_first_q),
    .symbol_start          (start_accept),
    .pilot_sample_valid    (pilot_sample_valid),
    .pilot_sample_index    (pilot_sample_index),
    .pilot_sample_lane0    (pilot_sample_lane0),
    .pilot_sample_lane1    (pilot_sample_lane1),
    .read_active           (read_active),
    .read_pilot_count      (read_pilot_count),
    .read_pilot_tone       (read_pilot_tone),
    .read_pilot_offset     (read_pilot_offset),
    .corr_valid            (corr_valid_q),
    .corr_phase            (corr_phase_q),
    .corr_slope            (corr_slope_q),
    .pilot_sum_valid       (pilot_sum_valid),
    .pilot_sum_plain       (pilot_sum_plain),
    .pilot_sum_weighted    (pilot_sum_weighted),
    .corr_unexpected       (corr_unexpected)
  );

  // ROTATORS
  rud_rotator #(
    .SINE_DEPTH (SINE_DEPTH)
  ) u_rotator (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .corr_valid  (corr_valid_q),
    .corr_phase  (corr_phase_q),
    .corr_slope  (corr_slope_q),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_index0 (pair_index0),
    .pair_index1 (pair_index1),
    .pair_sop    (pair_sop),
    .pair_eop    (pair_eop),
    .pair_pop    (pair_pop),
    .out_valid   (out_valid),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_data    (out_data)
  );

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
      reset_history <= {reset_history[1:0], !reset_n};
    end
  end

  assign assertions_armed = &reset_history;

  // ASSERTIONS
  // The last pilot read is sampled at E0, so its flag is seen at E0 and the sums register at E0 + 5.
  a_pilot_sums: assert property (@(posedge clk) disable iff (!assertions_armed || !reset_n) pilot_sum_valid == $past(pilot_read_last, 6));

endmodule
