// Arbiter of the partition configuration buses between RU-decode writes and APB window writes.
module rud_config_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        decode_write_valid,
  input  logic [1:0]  decode_write_subblock,
  input  logic [5:0]  decode_write_address,
  input  logic [15:0] decode_write_data,
  output logic        decode_write_ready,

  input  logic        window_write_valid,
  input  logic [2:0]  window_write_partition,
  input  logic [5:0]  window_write_address,
  input  logic [15:0] window_write_data,
  output logic        window_write_ready,

  output logic [7:0]  cfg_valid,             // one a partition
  output logic [5:0]  cfg_address,
  output logic [15:0] cfg_data
);

  // GRANT
  logic window_turn;       // the window write goes first when both wait
  logic grant_window;
  logic grant_decode;

  assign grant_window = window_write_valid & (~decode_write_valid | window_turn);
  assign grant_decode = decode_write_valid & ~grant_window;
  assign decode_write_ready = grant_decode;
  assign window_write_ready = grant_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_turn <= 1'b0;
    end else if (grant_decode) begin
      window_turn <= 1'b1;
    end else if (grant_window) begin
      window_turn <= 1'b0;
    end
  end

  // OUTPUT REGISTER
  // A decode write goes to both chains' partitions of its subblock.
  logic [7:0] decode_targets;
  logic [7:0] window_targets;

  assign decode_targets = 8'b0001_0001 << decode_write_subblock;
  assign window_targets = 8'b0000_0001 << window_write_partition;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else if (grant_window) begin
      cfg_valid <= window_targets;
    end else if (grant_decode) begin
      cfg_valid <= decode_targets;
    end else begin
      cfg_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_window) begin
      cfg_address <= window_write_address;
      cfg_data <= window_write_data;
    end else begin
      cfg_address <= decode_write_address;
      cfg_data <= decode_write_data;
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

  always_ff @(posedge clk) begin
    if (!assertions_armed) begin
      reset_history <= {reset_history[1:0], !rst_n};
    end
  end

  assign assertions_armed = &reset_history;

  // ASSERTIONS
  // A held window write waits at most two cycles.
  logic window_waiting;

  assign window_waiting = window_write_valid & ~window_write_ready;

  a_window_wait: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    !(window_waiting && $past(window_waiting) && $past(window_waiting, 2)));

endmodule
