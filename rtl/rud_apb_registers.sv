// APB slave on pclk with the APB-side registers and the handshake master towards the core.
module rud_apb_registers (
  input  logic        pclk,
  input  logic        rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,           // word address of the byte address
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // HANDSHAKE TO THE CORE
  output logic        request,
  output logic [9:0]  request_address,          // word address, held while request is high
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,              // clk domain
  input  logic [31:0] acknowledge_data,         // held from acknowledge until the next request

  // CORE RESET
  input  logic        core_reset_flag,          // clk domain
  output logic        core_reset_acknowledge,
  input  logic        core_rst_n                // clk domain, from the core reset synchronizer
);

  localparam logic [31:0] IDENTITY = 32'h5255_0100;
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] EVENTS = 10'h002;
  localparam logic [9:0] LOOP_STATE = 10'h008;
  localparam logic [9:0] LOOP_SLOPE = 10'h009;

  // SYNCHRONIZERS
  logic acknowledge_seen;
  logic flag_seen;
  logic core_running;

  rud_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     ({core_rst_n, core_reset_flag, acknowledge}),
    .q     ({core_running, flag_seen, acknowledge_seen})
  );

  // The synchronizers read low for two cycles after reset, so a core-side
  // access waits until they have settled.
  logic [1:0] settle;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // ADDRESS DECODE
  logic [9:0]  word;
  logic        core_side;
  logic [31:0] local_value;
  logic        core_reset;

  assign word = apb_paddr[11:2];
  assign core_side = word[9] | (word >= EVENTS && word <= LOOP_SLOPE);

  always_comb begin
    case (word)
      ID: local_value = IDENTITY;
      STATUS: local_value = {31'b0, core_reset};
      default: local_value = '0;
    endcase
  end

  // TRANSFERS
  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;
  logic   decide;
  logic   complete;
  logic   request_delayed;
  logic   flag_delayed;
  logic   flag_busy;

  assign decide = (state == IDLE && apb_psel) || state == HOLD;
  assign complete = (state == RESPOND) & apb_psel & apb_penable;

  // A request is raised only after the flag and its acknowledge have been low
  // for two cycles. An acknowledge of an earlier flag could otherwise reach a
  // core that has just been reset again, and let it answer a request that this
  // side then ends with an error.
  assign flag_busy = flag_seen | core_reset_acknowledge | flag_delayed;

  // APB-side registers answer at once. A core-side access waits for the
  // handshake, or gets an error at once while the core is seen in reset.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (decide) begin
      if (!core_side) begin
        state <= RESPOND;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b0;
        apb_prdata <= local_value;
      end else if (!settle[1] || acknowledge_seen || (core_running && flag_busy)) begin
        state <= HOLD;
      end else if (!core_running) begin
        state <= RESPOND;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else begin
        state <= REQUEST;
        request <= 1'b1;
      end
    end else if (state == REQUEST) begin
      // The core does not answer a request that it sees before this side has
      // acknowledged its reset flag. A flag seen in the request's first cycle
      // was set before the request, so the request is dropped and raised again
      // once the flag's handshake is over. A later flag means that the core was
      // reset while the request was pending, which ends the access in an error.
      if (flag_seen) begin
        request <= 1'b0;
        if (request_delayed) begin
          state <= RESPOND;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else begin
          state <= HOLD;
        end
      end else if (acknowledge_seen) begin
        state <= RESPOND;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b0;
        apb_prdata <= acknowledge_data;
      end
    end else if (complete) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // The request's address and data need no reset: the core reads them only
  // while request is high, and they change only while it is low.
  always_ff @(posedge pclk) begin
    if (decide) begin
      request_address <= word;
      request_write <= apb_pwrite;
      request_data <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request_delayed <= 1'b0;
    end else begin
      request_delayed <= request;
    end
  end

  // STATUS AND THE CORE RESET FLAG
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      core_reset <= 1'b0;
      core_reset_acknowledge <= 1'b0;
      flag_delayed <= 1'b0;
    end else begin
      core_reset_acknowledge <= flag_seen;
      flag_delayed <= core_reset_acknowledge;
      if (flag_seen) begin
        core_reset <= 1'b1;
      end else if (complete && apb_pwrite && word == STATUS && apb_pwdata[0]) begin
        core_reset <= 1'b0;
      end
    end
  end

  // ASSERTION ARMING
  // The checks start once reset has been low at three edges in a row, the shortest
  // reset that the synchronizer passes. A random start can leave the registered
  // resets low for up to two edges before the real reset, and checks armed by that
  // would judge random state.
  /* verilator lint_off PROCASSINIT */
  bit [2:0] reset_history = 3'b000;   // random starts keep a declared value
  /* verilator lint_on PROCASSINIT */
  logic     assertions_armed;

  always_ff @(posedge pclk) begin
    if (!assertions_armed) begin
      reset_history <= {reset_history[1:0], !rst_n};
    end
  end

  assign assertions_armed = &reset_history;

  // ASSERTIONS
  a_request_held: assert property (@(posedge pclk) disable iff (!assertions_armed || !rst_n)
    !($past(request) && request && request_address != $past(request_address)));

  a_error_without_data: assert property (@(posedge pclk) disable iff (!assertions_armed || !rst_n)
    !(apb_pready && apb_pslverr && apb_prdata != '0));

endmodule
