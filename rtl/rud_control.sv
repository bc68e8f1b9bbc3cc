// Control at the spine centre: the signaling input stage, the RU decode, the configuration arbiter and the registers on both clocks.
module rud_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_sync_rst_n,          // core reset synchronizer, seen by the APB side
  input  logic        pclk,
  input  logic        apb_rst_n,

  // SIGNALING
  input  logic        sig_valid,
  input  logic [3:0]  sig_field,
  input  logic [15:0] sig_value,
  input  logic        sig_done,
  output logic        packet_start,
  output logic [3:0]  active_subblocks,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // LOOPS
  output logic        phase_enable,
  output logic        slope_enable,
  output logic [15:0] phase_kp,
  output logic [15:0] phase_ki,
  output logic [15:0] slope_kp,
  output logic [15:0] slope_ki,
  output logic [26:0] hold_floor,
  input  logic        corr_valid,
  input  logic [15:0] corr_phase,
  input  logic [17:0] corr_slope,
  input  logic        loop_hold,

  // EVENTS
  input  logic        symbol_dropped,
  input  logic [31:0] partition_status,

  // CONFIGURATION BUSES
  output logic [7:0]  cfg_valid,
  output logic [5:0]  cfg_address,
  output logic [15:0] cfg_data
);

  // SIGNALING AND RU DECODE
  logic [21:0] signal_stage;
  logic        allocation_error;
  logic        decode_write_valid;
  logic [1:0]  decode_write_subblock;
  logic [5:0]  decode_write_address;
  logic [15:0] decode_write_data;
  logic        decode_write_ready;

  rud_spine_stage #(
    .WIDTH         (22),
    .CONTROL_WIDTH (2)
  ) u_signal_stage (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({sig_value, sig_field, sig_done, sig_valid}),
    .q     (signal_stage)
  );

  rud_ru_decode u_ru_decode (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .sig_valid             (signal_stage[0]),
    .sig_field             (signal_stage[5:2]),
    .sig_value             (signal_stage[21:6]),
    .sig_done              (signal_stage[1]),
    .packet_start          (packet_start),
    .active_subblocks      (active_subblocks),
    .allocation_error      (allocation_error),
    .decode_write_valid    (decode_write_valid),
    .decode_write_subblock (decode_write_subblock),
    .decode_write_address  (decode_write_address),
    .decode_write_data     (decode_write_data),
    .decode_write_ready    (decode_write_ready)
  );

  // REGISTERS AND CROSSINGS
  // Only the handshake, the core reset flag with its acknowledge, and the
  // core-in-reset level cross between pclk and clk.
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        core_reset_flag;
  logic        core_reset_acknowledge;
  logic        window_write_valid;
  logic [2:0]  window_write_partition;
  logic [5:0]  window_write_address;
  logic [15:0] window_write_data;
  logic        window_write_ready;

  rud_apb_registers u_apb_registers (
    .pclk                   (pclk),
    .rst_n                  (apb_rst_n),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .request                (request),
    .request_address        (request_address),
    .request_write          (request_write),
    .request_data           (request_data),
    .acknowledge            (acknowledge),
    .acknowledge_data       (acknowledge_data),
    .core_reset_flag        (core_reset_flag),
    .core_reset_acknowledge (core_reset_acknowledge),
    .core_rst_n             (core_sync_rst_n)
  );

  rud_core_registers u_core_registers (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .request                (request),
    .request_address        (request_address),
    .request_write          (request_write),
    .request_data           (request_data),
    .acknowledge            (acknowledge),
    .acknowledge_data       (acknowledge_data),
    .core_reset_flag        (core_reset_flag),
    .core_reset_acknowledge (core_reset_acknowledge),
    .phase_enable           (phase_enable),
    .slope_enable           (slope_enable),
    .phase_kp               (phase_kp),
    .phase_ki               (phase_ki),
    .slope_kp               (slope_kp),
    .slope_ki               (slope_ki),
    .hold_floor             (hold_floor),
    .symbol_dropped         (symbol_dropped),
    .partition_status       (partition_status),
    .allocation_error       (allocation_error),
    .corr_valid             (corr_valid),
    .loop_hold              (loop_hold),
    .corr_phase             (corr_phase),
    .corr_slope             (corr_slope),
    .window_write_valid     (window_write_valid),
    .window_write_partition (window_write_partition),
    .window_write_address   (window_write_address),
    .window_write_data      (window_write_data),
    .window_write_ready     (window_write_ready)
  );

  // CONFIGURATION ARBITER

  rud_config_arbiter u_config_arbiter (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .decode_write_valid     (decode_write_valid),
    .decode_write_subblock  (decode_write_subblock),
    .decode_write_address   (decode_write_address),
    .decode_write_data      (decode_write_data),
    .decode_write_ready     (decode_write_ready),
    .window_write_valid     (window_write_valid),
    .window_write_partition (window_write_partition),
    .window_write_address   (window_write_address),
    .window_write_data      (window_write_data),
    .window_write_ready     (window_write_ready),
    .cfg_valid              (cfg_valid),
    .cfg_address            (cfg_address),
    .cfg_data               (cfg_data)
  );

endmodule
