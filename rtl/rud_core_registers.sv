// Core-side APB registers, answering the request and acknowledge handshake from the pclk side.
module rud_core_registers (
  input  logic        clk,
  input  logic        rst_n,

  // HANDSHAKE FROM THE PCLK SIDE
  input  logic        request,                  // pclk domain
  input  logic [9:0]  request_address,          // word address, held while request is high
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,         // held from acknowledge until the next request

  // CORE RESET FLAG
  output logic        core_reset_flag,
  input  logic        core_reset_acknowledge,   // pclk domain

  // LOOP SETTINGS
  output logic        phase_enable,
  output logic        slope_enable,
  output logic [15:0] phase_kp,
  output logic [15:0] phase_ki,
  output logic [15:0] slope_kp,
  output logic [15:0] slope_ki,
  output logic [26:0] hold_floor,

  // EVENTS AND STATE
  input  logic        symbol_dropped,
  input  logic [31:0] partition_status,
  input  logic        allocation_error,
  input  logic        corr_valid,
  input  logic        loop_hold,                // with corr_valid
  input  logic [15:0] corr_phase,
  input  logic [17:0] corr_slope,

  // CONFIGURATION WINDOW
  output logic        window_write_valid,
  output logic [2:0]  window_write_partition,
  output logic [5:0]  window_write_address,
  output logic [15:0] window_write_data,
  input  logic        window_write_ready
);

  // Word addresses of the core-side registers
  localparam logic [8:0] EVENTS = 9'h002;
  localparam logic [8:0] PARTITION_STATUS = 9'h003;
  localparam logic [8:0] LOOP_CONTROL = 9'h004;
  localparam logic [8:0] PHASE_GAIN = 9'h005;
  localparam logic [8:0] SLOPE_GAIN = 9'h006;
  localparam logic [8:0] HOLD_FLOOR = 9'h007;
  localparam logic [8:0] LOOP_STATE = 9'h008;
  localparam logic [8:0] LOOP_SLOPE = 9'h009;

  // SYNCHRONIZERS
  logic request_seen;
  logic flag_acknowledged;

  rud_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_reset_acknowledge, request}),
    .q     ({flag_acknowledged, request_seen})
  );

  // CORE RESET FLAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (flag_acknowledged) begin
      core_reset_flag <= 1'b0;
    end
  end

  // REQUEST FROM BEFORE RESET
  // A request seen before the APB side has acknowledged the core reset flag
  // may be one that the core answered before its reset, or one that the APB
  // side ends with an error when it sees the flag. It is never answered: the
  // core waits for the request to fall. The acknowledge passes the same
  // synchronizer as the request, so it also shows that the request's copy has
  // settled after reset.
  logic stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b1;
    end else if (flag_acknowledged && !request_seen) begin
      stale <= 1'b0;
    end
  end

  // HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    WINDOW,
    ANSWER
  } state_t;

  state_t      state;
  logic        capture;
  logic [9:0]  captured_address;
  logic        captured_write;
  logic [31:0] captured_data;
  logic        window_access;
  logic        register_write;

  assign capture = (state == IDLE) & request_seen & ~acknowledge & ~stale;
  assign window_access = captured_address[9];
  assign register_write = (state == ACCESS) & ~stale & captured_write & ~window_access;

  // The held request is copied once the synchronized request qualifies it.
  always_ff @(posedge clk) begin
    if (capture) begin
      captured_address <= request_address;
      captured_write <= request_write;
      captured_data <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      window_write_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (!stale && captured_write && window_access) begin
            state <= WINDOW;
            window_write_valid <= 1'b1;
          end else begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        WINDOW: begin
          if (window_write_ready) begin
            state <= ANSWER;
            window_write_valid <= 1'b0;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  assign window_write_partition = captured_address[8:6];
  assign window_write_address = captured_address[5:0];
  assign window_write_data = captured_data[15:0];

  // SETTINGS
  logic [1:0]  loop_control;
  logic [31:0] phase_gain;
  logic [31:0] slope_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_control <= 2'b11;
      phase_gain <= 32'h0000_8000;
      slope_gain <= 32'h0000_0000;
      hold_floor <= 27'h100;
    end else if (register_write) begin
      case (captured_address[8:0])
        LOOP_CONTROL: loop_control <= captured_data[1:0];
        PHASE_GAIN: phase_gain <= captured_data;
        SLOPE_GAIN: slope_gain <= captured_data;
        HOLD_FLOOR: hold_floor <= captured_data[26:0];
        default: ;
      endcase
    end
  end

  assign phase_enable = loop_control[0];
  assign slope_enable = loop_control[1];
  assign phase_kp = phase_gain[15:0];
  assign phase_ki = phase_gain[31:16];
  assign slope_kp = slope_gain[15:0];
  assign slope_ki = slope_gain[31:16];

  // EVENTS
  logic [31:0] status_seen;
  logic        allocation_seen;
  logic [3:0]  events;
  logic [3:0]  event_set;
  logic [3:0]  event_clear;

  assign event_set[0] = symbol_dropped;
  assign event_set[1] = |(partition_status & ~status_seen);
  assign event_set[2] = allocation_error & ~allocation_seen;
  assign event_set[3] = corr_valid & loop_hold;
  assign event_clear = (register_write && captured_address[8:0] == EVENTS) ? captured_data[3:0] : 4'b0000;

  // A new event wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_seen <= '0;
      allocation_seen <= 1'b0;
      events <= '0;
    end else begin
      status_seen <= partition_status;
      allocation_seen <= allocation_error;
      events <= (events & ~event_clear) | event_set;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!window_access) begin
      case (captured_address[8:0])
        EVENTS: read_value = {28'b0, events};
        PARTITION_STATUS: read_value = status_seen;
        LOOP_CONTROL: read_value = {30'b0, loop_control};
        PHASE_GAIN: read_value = phase_gain;
        SLOPE_GAIN: read_value = slope_gain;
        HOLD_FLOOR: read_value = {5'b0, hold_floor};
        LOOP_STATE: read_value = {corr_slope[15:0], corr_phase};
        LOOP_SLOPE: read_value = {{14{corr_slope[17]}}, corr_slope};
        default: read_value = '0;
      endcase
    end
  end

  // Loaded only for a captured request and kept through a core reset, so the
  // answer stays unchanged until the APB side has dropped its request.
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      acknowledge_data <= read_value;
    end
  end

endmodule
