// Spine register stages that carry tones, references, symbol commands, configuration and corrections to the partitions.
module rud_spine (
  input  logic         clk,
  input  logic         rst_n,

  // FROM THE WEST INPUT STAGE AND THE SEQUENCER
  input  logic [7:0]   tone_valid,
  input  logic [7:0]   tone_sop,
  input  logic [7:0]   tone_slot,
  input  logic [255:0] tone_data,
  input  logic         reference_valid,
  input  logic [2:0]   reference_partition,
  input  logic [3:0]   reference_index,
  input  logic [31:0]  reference_data,
  input  logic         sym_start,
  input  logic         sym_drop,
  input  logic         sym_slot,
  input  logic         sym_first,

  // FROM THE CENTRE
  input  logic [7:0]   cfg_valid,
  input  logic [5:0]   cfg_address,
  input  logic [15:0]  cfg_data,
  input  logic         corr_valid,
  input  logic [15:0]  corr_phase,
  input  logic [17:0]  corr_slope,

  // TO THE PARTITION PINS
  output logic [7:0]   partition_fft_valid,
  output logic [7:0]   partition_fft_sop,
  output logic [7:0]   partition_fft_slot,
  output logic [255:0] partition_fft_data,
  output logic [7:0]   partition_pilot_ref_valid,
  output logic [31:0]  partition_pilot_ref_index,
  output logic [255:0] partition_pilot_ref_data,
  output logic [7:0]   partition_sym_start,
  output logic [7:0]   partition_sym_drop,
  output logic [7:0]   partition_sym_slot,
  output logic [7:0]   partition_sym_first,
  output logic [7:0]   partition_cfg_valid,
  output logic [47:0]  partition_cfg_address,
  output logic [127:0] partition_cfg_data,
  output logic [7:0]   partition_corr_valid,
  output logic [127:0] partition_corr_phase,
  output logic [143:0] partition_corr_slope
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
      reset_history <= {reset_history[1:0], !rst_n};
    end
  end

  assign assertions_armed = &reset_history;

  // TONES
  // Each stream has its own two stages, so every partition sees the tones at
  // the same depth wherever its column lies.
  for (genvar p = 0; p < 8; p++) begin : gen_tones
    logic [34:0] stage_one;
    logic [34:0] stage_two;

    rud_spine_stage #(
      .WIDTH         (35),
      .CONTROL_WIDTH (3)
    ) u_tone_stage_one (
      .clk   (clk),
      .rst_n (rst_n),
      .d     ({tone_data[32*p +: 32], tone_slot[p], tone_sop[p], tone_valid[p]}),
      .q     (stage_one)
    );

    rud_spine_stage #(
      .WIDTH         (35),
      .CONTROL_WIDTH (3)
    ) u_tone_stage_two (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (stage_one),
      .q     (stage_two)
    );

    assign partition_fft_valid[p] = stage_two[0];
    assign partition_fft_sop[p] = stage_two[1];
    assign partition_fft_slot[p] = stage_two[2];
    assign partition_fft_data[32*p +: 32] = stage_two[34:3];

    a_tone_data: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
      !stage_two[0] || stage_two[34:3] == $past(tone_data[32*p +: 32], 2));
  end

  // REFERENCES AND SYMBOL COMMANDS
  // One shared first stage, then one second stage for each column. The
  // reference's partition is decoded into valids before the first stage.
  logic [7:0]  reference_targets;
  logic [47:0] shared_stage;

  assign reference_targets = reference_valid ? (8'b0000_0001 << reference_partition) : 8'b0000_0000;

  rud_spine_stage #(
    .WIDTH         (48),
    .CONTROL_WIDTH (12)
  ) u_reference_stage_one (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({reference_data, reference_index, reference_targets, sym_first, sym_slot, sym_drop, sym_start}),
    .q     (shared_stage)
  );

  for (genvar s = 0; s < 4; s++) begin : gen_columns
    logic [41:0] reference_stage;
    logic [23:0] cfg_stage;
    logic [34:0] corr_stage;

    rud_spine_stage #(
      .WIDTH         (42),
      .CONTROL_WIDTH (6)
    ) u_reference_stage_two (
      .clk   (clk),
      .rst_n (rst_n),
      .d     ({shared_stage[47:12], shared_stage[8 + s], shared_stage[4 + s], shared_stage[3:0]}),
      .q     (reference_stage)
    );

    // CONFIGURATION AND CORRECTIONS
    rud_spine_stage #(
      .WIDTH         (24),
      .CONTROL_WIDTH (2)
    ) u_cfg_stage (
      .clk   (clk),
      .rst_n (rst_n),
      .d     ({cfg_data, cfg_address, cfg_valid[4 + s], cfg_valid[s]}),
      .q     (cfg_stage)
    );

    rud_spine_stage #(
      .WIDTH         (35),
      .CONTROL_WIDTH (1)
    ) u_corr_stage (
      .clk   (clk),
      .rst_n (rst_n),
      .d     ({corr_slope, corr_phase, corr_valid}),
      .q     (corr_stage)
    );

    // Both chains of the column take the same registers.
    for (genvar c = 0; c < 2; c++) begin : gen_chains
      localparam int P = 4 * c + s;

      assign partition_sym_start[P] = reference_stage[0];
      assign partition_sym_drop[P] = reference_stage[1];
      assign partition_sym_slot[P] = reference_stage[2];
      assign partition_sym_first[P] = reference_stage[3];
      assign partition_pilot_ref_valid[P] = reference_stage[4 + c];
      assign partition_pilot_ref_index[4*P +: 4] = reference_stage[9:6];
      assign partition_pilot_ref_data[32*P +: 32] = reference_stage[41:10];
      assign partition_cfg_valid[P] = cfg_stage[c];
      assign partition_cfg_address[6*P +: 6] = cfg_stage[7:2];
      assign partition_cfg_data[16*P +: 16] = cfg_stage[23:8];
      assign partition_corr_valid[P] = corr_stage[0];
      assign partition_corr_phase[16*P +: 16] = corr_stage[16:1];
      assign partition_corr_slope[18*P +: 18] = corr_stage[34:17];
    end
  end

  // ASSERTIONS
  // Tones and references are two stages from the west input stage, and the
  // symbol commands two from the sequencer's register. The partition's own
  // input register adds the third.
  a_tone_depth: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    partition_fft_valid == $past(tone_valid, 2));
  a_reference_depth: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    partition_pilot_ref_valid == $past(reference_targets, 2));
  a_start_depth: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    partition_sym_start == {8{$past(sym_start, 2)}});
  a_drop_depth: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    partition_sym_drop == {8{$past(sym_drop, 2)}});
  a_cfg_depth: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    partition_cfg_valid == $past(cfg_valid));
  a_corr_depth: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    partition_corr_valid == {8{$past(corr_valid)}});

endmodule
