// Top of the RU demapper: eight partitions astride the spine, with the shared pipelines, loops and registers.
module ternion_rud (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // FFT AND PILOT REFERENCES, WEST
  input  logic [7:0]   fft_valid,
  input  logic [7:0]   fft_sop,
  input  logic [255:0] fft_data,
  input  logic         pilot_ref_valid,
  input  logic [2:0]   pilot_ref_partition,
  input  logic [3:0]   pilot_ref_index,
  input  logic [31:0]  pilot_ref_data,

  // SIGNALING, NORTH
  input  logic         sig_valid,
  input  logic [3:0]   sig_field,
  input  logic [15:0]  sig_value,
  input  logic         sig_done,

  // APB, NORTH
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,   // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // EQUALIZER, EAST
  output logic [3:0]   eq_valid,
  output logic [3:0]   eq_sop,
  output logic [3:0]   eq_eop,
  output logic [511:0] eq_data,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,     // the top's chains 32 to 35 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // RESETS
  // The top's core registers take the last stage of the reset tree, like the
  // partitions, so inputs are ignored for four cycles after rst_n rises.
  logic       core_sync_rst_n;
  logic       apb_rst_n;
  logic [8:0] branch_rst_n;
  logic       core_rst_n;

  rud_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_sync_rst_n)
  );

  rud_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .rst_n       (apb_rst_n)
  );

  rud_reset_tree #(
    .WIDTH (9)
  ) u_reset_tree (
    .clk          (clk),
    .rst_n        (core_sync_rst_n),
    .branch_rst_n (branch_rst_n)
  );

  assign core_rst_n = branch_rst_n[8];

  // WEST INPUT STAGE AND SEQUENCER
  logic [7:0]   tone_valid;
  logic [7:0]   tone_sop;
  logic [255:0] tone_data;
  logic         reference_valid;
  logic [2:0]   reference_partition;
  logic [3:0]   reference_index;
  logic [31:0]  reference_data;
  logic [7:0]   forward_valid;
  logic [7:0]   forward_slot;
  logic         sym_start;
  logic         sym_drop;
  logic         sym_slot;
  logic         sym_first;
  logic         packet_start;
  logic [3:0]   active_subblocks;

  rud_input_stage u_input_stage (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .fft_valid           (fft_valid),
    .fft_sop             (fft_sop),
    .fft_data            (fft_data),
    .pilot_ref_valid     (pilot_ref_valid),
    .pilot_ref_partition (pilot_ref_partition),
    .pilot_ref_index     (pilot_ref_index),
    .pilot_ref_data      (pilot_ref_data),
    .tone_valid          (tone_valid),
    .tone_sop            (tone_sop),
    .tone_data           (tone_data),
    .reference_valid     (reference_valid),
    .reference_partition (reference_partition),
    .reference_index     (reference_index),
    .reference_data      (reference_data)
  );

  rud_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .packet_start     (packet_start),
    .active_subblocks (active_subblocks),
    .tone_valid       (tone_valid),
    .tone_sop         (tone_sop),
    .forward_valid    (forward_valid),
    .forward_slot     (forward_slot),
    .sym_start        (sym_start),
    .sym_drop         (sym_drop),
    .sym_slot         (sym_slot),
    .sym_first        (sym_first)
  );

  // CONTROL
  logic        phase_enable;
  logic        slope_enable;
  logic [15:0] phase_kp;
  logic [15:0] phase_ki;
  logic [15:0] slope_kp;
  logic [15:0] slope_ki;
  logic [26:0] hold_floor;
  logic        corr_valid;
  logic [15:0] corr_phase;
  logic [17:0] corr_slope;
  logic        loop_hold;
  logic [31:0] partition_status;
  logic [7:0]  cfg_valid;
  logic [5:0]  cfg_address;
  logic [15:0] cfg_data;

  rud_control u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_sync_rst_n  (core_sync_rst_n),
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .sig_valid        (sig_valid),
    .sig_field        (sig_field),
    .sig_value        (sig_value),
    .sig_done         (sig_done),
    .packet_start     (packet_start),
    .active_subblocks (active_subblocks),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr[11:2]),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .phase_enable     (phase_enable),
    .slope_enable     (slope_enable),
    .phase_kp         (phase_kp),
    .phase_ki         (phase_ki),
    .slope_kp         (slope_kp),
    .slope_ki         (slope_ki),
    .hold_floor       (hold_floor),
    .corr_valid       (corr_valid),
    .corr_phase       (corr_phase),
    .corr_slope       (corr_slope),
    .loop_hold        (loop_hold),
    .symbol_dropped   (sym_drop),
    .partition_status (partition_status),
    .cfg_valid        (cfg_valid),
    .cfg_address      (cfg_address),
    .cfg_data         (cfg_data)
  );

  // SPINE
  logic [7:0]   partition_fft_valid;
  logic [7:0]   partition_fft_sop;
  logic [7:0]   partition_fft_slot;
  logic [255:0] partition_fft_data;
  logic [7:0]   partition_pilot_ref_valid;
  logic [31:0]  partition_pilot_ref_index;
  logic [255:0] partition_pilot_ref_data;
  logic [7:0]   partition_sym_start;
  logic [7:0]   partition_sym_drop;
  logic [7:0]   partition_sym_slot;
  logic [7:0]   partition_sym_first;
  logic [7:0]   partition_cfg_valid;
  logic [47:0]  partition_cfg_address;
  logic [127:0] partition_cfg_data;
  logic [7:0]   partition_corr_valid;
  logic [127:0] partition_corr_phase;
  logic [143:0] partition_corr_slope;

  rud_spine u_spine (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .tone_valid                (forward_valid),
    .tone_sop                  (tone_sop),
    .tone_slot                 (forward_slot),
    .tone_data                 (tone_data),
    .reference_valid           (reference_valid),
    .reference_partition       (reference_partition),
    .reference_index           (reference_index),
    .reference_data            (reference_data),
    .sym_start                 (sym_start),
    .sym_drop                  (sym_drop),
    .sym_slot                  (sym_slot),
    .sym_first                 (sym_first),
    .cfg_valid                 (cfg_valid),
    .cfg_address               (cfg_address),
    .cfg_data                  (cfg_data),
    .corr_valid                (corr_valid),
    .corr_phase                (corr_phase),
    .corr_slope                (corr_slope),
    .partition_fft_valid       (partition_fft_valid),
    .partition_fft_sop         (partition_fft_sop),
    .partition_fft_slot        (partition_fft_slot),
    .partition_fft_data        (partition_fft_data),
    .partition_pilot_ref_valid (partition_pilot_ref_valid),
    .partition_pilot_ref_index (partition_pilot_ref_index),
    .partition_pilot_ref_data  (partition_pilot_ref_data),
    .partition_sym_start       (partition_sym_start),
    .partition_sym_drop        (partition_sym_drop),
    .partition_sym_slot        (partition_sym_slot),
    .partition_sym_first       (partition_sym_first),
    .partition_cfg_valid       (partition_cfg_valid),
    .partition_cfg_address     (partition_cfg_address),
    .partition_cfg_data        (partition_cfg_data),
    .partition_corr_valid      (partition_corr_valid),
    .partition_corr_phase      (partition_corr_phase),
    .partition_corr_slope      (partition_corr_slope)
  );

  // PARTITIONS
  logic [7:0]   pilot_sum_valid;
  logic [383:0] pilot_sum_plain;
  logic [447:0] pilot_sum_weighted;
  logic [7:0]   out_valid;
  logic [7:0]   out_sop;
  logic [7:0]   out_eop;
  logic [511:0] out_data;

  rud_partition u_chain0_sub0 (
    .clk (clk), .rst_n (branch_rst_n[0]), .subblock (2'd0),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in[3:0]), .scan_out (scan_out[3:0]),
    .fft_valid (partition_fft_valid[0]), .fft_sop (partition_fft_sop[0]), .fft_slot (partition_fft_slot[0]), .fft_data (partition_fft_data[31:0]),
    .pilot_ref_valid (partition_pilot_ref_valid[0]), .pilot_ref_index (partition_pilot_ref_index[3:0]), .pilot_ref_data (partition_pilot_ref_data[31:0]),
    .cfg_valid (partition_cfg_valid[0]), .cfg_addr (partition_cfg_address[5:0]), .cfg_data (partition_cfg_data[15:0]),
    .sym_start (partition_sym_start[0]), .sym_drop (partition_sym_drop[0]), .sym_slot (partition_sym_slot[0]), .sym_first (partition_sym_first[0]),
    .pilot_sum_valid (pilot_sum_valid[0]), .pilot_sum_plain (pilot_sum_plain[47:0]), .pilot_sum_weighted (pilot_sum_weighted[55:0]),
    .corr_valid (partition_corr_valid[0]), .corr_phase (partition_corr_phase[15:0]), .corr_slope (partition_corr_slope[17:0]),
    .out_valid (out_valid[0]), .out_sop (out_sop[0]), .out_eop (out_eop[0]), .out_data (out_data[63:0]),
    .status (partition_status[3:0])
  );

  rud_partition u_chain0_sub1 (
    .clk (clk), .rst_n (branch_rst_n[1]), .subblock (2'd1),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in[7:4]), .scan_out (scan_out[7:4]),
    .fft_valid (partition_fft_valid[1]), .fft_sop (partition_fft_sop[1]), .fft_slot (partition_fft_slot[1]), .fft_data (partition_fft_data[63:32]),
    .pilot_ref_valid (partition_pilot_ref_valid[1]), .pilot_ref_index (partition_pilot_ref_index[7:4]), .pilot_ref_data (partition_pilot_ref_data[63:32]),
    .cfg_valid (partition_cfg_valid[1]), .cfg_addr (partition_cfg_address[11:6]), .cfg_data (partition_cfg_data[31:16]),
    .sym_start (partition_sym_start[1]), .sym_drop (partition_sym_drop[1]), .sym_slot (partition_sym_slot[1]), .sym_first (partition_sym_first[1]),
    .pilot_sum_valid (pilot_sum_valid[1]), .pilot_sum_plain (pilot_sum_plain[95:48]), .pilot_sum_weighted (pilot_sum_weighted[111:56]),
    .corr_valid (partition_corr_valid[1]), .corr_phase (partition_corr_phase[31:16]), .corr_slope (partition_corr_slope[35:18]),
    .out_valid (out_valid[1]), .out_sop (out_sop[1]), .out_eop (out_eop[1]), .out_data (out_data[127:64]),
    .status (partition_status[7:4])
  );

  rud_partition u_chain0_sub2 (
    .clk (clk), .rst_n (branch_rst_n[2]), .subblock (2'd2),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in[11:8]), .scan_out (scan_out[11:8]),
    .fft_valid (partition_fft_valid[2]), .fft_sop (partition_fft_sop[2]), .fft_slot (partition_fft_slot[2]), .fft_data (partition_fft_data[95:64]),
    .pilot_ref_valid (partition_pilot_ref_valid[2]), .pilot_ref_index (partition_pilot_ref_index[11:8]), .pilot_ref_data (partition_pilot_ref_data[95:64]),
    .cfg_valid (partition_cfg_valid[2]), .cfg_addr (partition_cfg_address[17:12]), .cfg_data (partition_cfg_data[47:32]),
    .sym_start (partition_sym_start[2]), .sym_drop (partition_sym_drop[2]), .sym_slot (partition_sym_slot[2]), .sym_first (partition_sym_first[2]),
    .pilot_sum_valid (pilot_sum_valid[2]), .pilot_sum_plain (pilot_sum_plain[143:96]), .pilot_sum_weighted (pilot_sum_weighted[167:112]),
    .corr_valid (partition_corr_valid[2]), .corr_phase (partition_corr_phase[47:32]), .corr_slope (partition_corr_slope[53:36]),
    .out_valid (out_valid[2]), .out_sop (out_sop[2]), .out_eop (out_eop[2]), .out_data (out_data[191:128]),
    .status (partition_status[11:8])
  );

  rud_partition u_chain0_sub3 (
    .clk (clk), .rst_n (branch_rst_n[3]), .subblock (2'd3),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in[15:12]), .scan_out (scan_out[15:12]),
    .fft_valid (partition_fft_valid[3]), .fft_sop (partition_fft_sop[3]), .fft_slot (partition_fft_slot[3]), .fft_data (partition_fft_data[127:96]),
    .pilot_ref_valid (partition_pilot_ref_valid[3]), .pilot_ref_index (partition_pilot_ref_index[15:12]), .pilot_ref_data (partition_pilot_ref_data[127:96]),
    .cfg_valid (partition_cfg_valid[3]), .cfg_addr (partition_cfg_address[23:18]), .cfg_data (partition_cfg_data[63:48]),
    .sym_start (partition_sym_start[3]), .sym_drop (partition_sym_drop[3]), .sym_slot (partition_sym_slot[3]), .sym_first (partition_sym_first[3]),
    .pilot_sum_valid (pilot_sum_valid[3]), .pilot_sum_plain (pilot_sum_plain[191:144]), .pilot_sum_weighted (pilot_sum_weighted[223:168]),
    .corr_valid (partition_corr_valid[3]), .corr_phase (partition_corr_phase[63:48]), .corr_slope (partition_corr_slope[71:54]),
    .out_valid (out_valid[3]), .out_sop (out_sop[3]), .out_eop (out_eop[3]), .out_data (out_data[255:192]),
    .status (partition_status[15:12])
  );

  rud_partition u_chain1_sub0 (
    .clk (clk), .rst_n (branch_rst_n[4]), .subblock (2'd0),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in[19:16]), .scan_out (scan_out[19:16]),
    .fft_valid (partition_fft_valid[4]), .fft_sop (partition_fft_sop[4]), .fft_slot (partition_fft_slot[4]), .fft_data (partition_fft_data[159:128]),
    .pilot_ref_valid (partition_pilot_ref_valid[4]), .pilot_ref_index (partition_pilot_ref_index[19:16]), .pilot_ref_data (partition_pilot_ref_data[159:128]),
    .cfg_valid (partition_cfg_valid[4]), .cfg_addr (partition_cfg_address[29:24]), .cfg_data (partition_cfg_data[79:64]),
    .sym_start (partition_sym_start[4]), .sym_drop (partition_sym_drop[4]), .sym_slot (partition_sym_slot[4]), .sym_first (partition_sym_first[4]),
    .pilot_sum_valid (pilot_sum_valid[4]), .pilot_sum_plain (pilot_sum_plain[239:192]), .pilot_sum_weighted (pilot_sum_weighted[279:224]),
    .corr_valid (partition_corr_valid[4]), .corr_phase (partition_corr_phase[79:64]), .corr_slope (partition_corr_slope[89:72]),
    .out_valid (out_valid[4]), .out_sop (out_sop[4]), .out_eop (out_eop[4]), .out_data (out_data[319:256]),
    .status (partition_status[19:16])
  );

  rud_partition u_chain1_sub1 (
    .clk (clk), .rst_n (branch_rst_n[5]), .subblock (2'd1),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in[23:20]), .scan_out (scan_out[23:20]),
    .fft_valid (partition_fft_valid[5]), .fft_sop (partition_fft_sop[5]), .fft_slot (partition_fft_slot[5]), .fft_data (partition_fft_data[191:160]),
    .pilot_ref_valid (partition_pilot_ref_valid[5]), .pilot_ref_index (partition_pilot_ref_index[23:20]), .pilot_ref_data (partition_pilot_ref_data[191:160]),
    .cfg_valid (partition_cfg_valid[5]), .cfg_addr (partition_cfg_address[35:30]), .cfg_data (partition_cfg_data[95:80]),
    .sym_start (partition_sym_start[5]), .sym_drop (partition_sym_drop[5]), .sym_slot (partition_sym_slot[5]), .sym_first (partition_sym_first[5]),
    .pilot_sum_valid (pilot_sum_valid[5]), .pilot_sum_plain (pilot_sum_plain[287:240]), .pilot_sum_weighted (pilot_sum_weighted[335:280]),
    .corr_valid (partition_corr_valid[5]), .corr_phase (partition_corr_phase[95:80]), .corr_slope (partition_corr_slope[107:90]),
    .out_valid (out_valid[5]), .out_sop (out_sop[5]), .out_eop (out_eop[5]), .out_data (out_data[383:320]),
    .status (partition_status[23:20])
  );

  rud_partition u_chain1_sub2 (
    .clk (clk), .rst_n (branch_rst_n[6]), .subblock (2'd2),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in[27:24]), .scan_out (scan_out[27:24]),
    .fft_valid (partition_fft_valid[6]), .fft_sop (partition_fft_sop[6]), .fft_slot (partition_fft_slot[6]), .fft_data (partition_fft_data[223:192]),
    .pilot_ref_valid (partition_pilot_ref_valid[6]), .pilot_ref_index (partition_pilot_ref_index[27:24]), .pilot_ref_data (partition_pilot_ref_data[223:192]),
    .cfg_valid (partition_cfg_valid[6]), .cfg_addr (partition_cfg_address[41:36]), .cfg_data (partition_cfg_data[111:96]),
    .sym_start (partition_sym_start[6]), .sym_drop (partition_sym_drop[6]), .sym_slot (partition_sym_slot[6]), .sym_first (partition_sym_first[6]),
    .pilot_sum_valid (pilot_sum_valid[6]), .pilot_sum_plain (pilot_sum_plain[335:288]), .pilot_sum_weighted (pilot_sum_weighted[391:336]),
    .corr_valid (partition_corr_valid[6]), .corr_phase (partition_corr_phase[111:96]), .corr_slope (partition_corr_slope[125:108]),
    .out_valid (out_valid[6]), .out_sop (out_sop[6]), .out_eop (out_eop[6]), .out_data (out_data[447:384]),
    .status (partition_status[27:24])
  );

  rud_partition u_chain1_sub3 (
    .clk (clk), .rst_n (branch_rst_n[7]), .subblock (2'd3),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in[31:28]), .scan_out (scan_out[31:28]),
    .fft_valid (partition_fft_valid[7]), .fft_sop (partition_fft_sop[7]), .fft_slot (partition_fft_slot[7]), .fft_data (partition_fft_data[255:224]),
    .pilot_ref_valid (partition_pilot_ref_valid[7]), .pilot_ref_index (partition_pilot_ref_index[31:28]), .pilot_ref_data (partition_pilot_ref_data[255:224]),
    .cfg_valid (partition_cfg_valid[7]), .cfg_addr (partition_cfg_address[47:42]), .cfg_data (partition_cfg_data[127:112]),
    .sym_start (partition_sym_start[7]), .sym_drop (partition_sym_drop[7]), .sym_slot (partition_sym_slot[7]), .sym_first (partition_sym_first[7]),
    .pilot_sum_valid (pilot_sum_valid[7]), .pilot_sum_plain (pilot_sum_plain[383:336]), .pilot_sum_weighted (pilot_sum_weighted[447:392]),
    .corr_valid (partition_corr_valid[7]), .corr_phase (partition_corr_phase[127:112]), .corr_slope (partition_corr_slope[143:126]),
    .out_valid (out_valid[7]), .out_sop (out_sop[7]), .out_eop (out_eop[7]), .out_data (out_data[511:448]),
    .status (partition_status[31:28])
  );

  // PILOT SUMS AND TRACKING LOOPS
  logic [1:0]   half_valid;
  logic [103:0] half_plain;
  logic [119:0] half_weighted;

  rud_half_node u_half_west (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sum_valid     ({pilot_sum_valid[5:4], pilot_sum_valid[1:0]}),
    .sum_plain     ({pilot_sum_plain[287:192], pilot_sum_plain[95:0]}),
    .sum_weighted  ({pilot_sum_weighted[335:224], pilot_sum_weighted[111:0]}),
    .half_valid    (half_valid[0]),
    .half_plain    (half_plain[51:0]),
    .half_weighted (half_weighted[59:0])
  );

  rud_half_node u_half_east (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sum_valid     ({pilot_sum_valid[7:6], pilot_sum_valid[3:2]}),
    .sum_plain     ({pilot_sum_plain[383:288], pilot_sum_plain[191:96]}),
    .sum_weighted  ({pilot_sum_weighted[447:336], pilot_sum_weighted[223:112]}),
    .half_valid    (half_valid[1]),
    .half_plain    (half_plain[103:52]),
    .half_weighted (half_weighted[119:60])
  );

  // The previous phase and the first-symbol flag are left for the
  // loss-of-tracking check.
  /* verilator lint_off PINCONNECTEMPTY */
  rud_tracking_loop u_tracking_loop (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .half_valid     (half_valid),
    .half_plain     (half_plain),
    .half_weighted  (half_weighted),
    .packet_start   (packet_start),
    .phase_enable   (phase_enable),
    .slope_enable   (slope_enable),
    .phase_kp       (phase_kp),
    .phase_ki       (phase_ki),
    .slope_kp       (slope_kp),
    .slope_ki       (slope_ki),
    .hold_floor     (hold_floor),
    .corr_valid     (corr_valid),
    .corr_phase     (corr_phase),
    .corr_slope     (corr_slope),
    .loop_hold      (loop_hold),
    .previous_phase (),
    .first_symbol   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // OUTPUT LANES
  for (genvar s = 0; s < 4; s++) begin : gen_lanes
    rud_output_stage u_output_stage (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .chain0_valid (out_valid[s]),
      .chain0_sop   (out_sop[s]),
      .chain0_eop   (out_eop[s]),
      .chain0_data  (out_data[64*s +: 64]),
      .chain1_valid (out_valid[4 + s]),
      .chain1_sop   (out_sop[4 + s]),
      .chain1_eop   (out_eop[4 + s]),
      .chain1_data  (out_data[64*(4 + s) +: 64]),
      .eq_valid     (eq_valid[s]),
      .eq_sop       (eq_sop[s]),
      .eq_eop       (eq_eop[s]),
      .eq_data      (eq_data[128*s +: 128])
    );
  end

  // SCAN
  assign scan_out[35:32] = 4'b0000;

endmodule
