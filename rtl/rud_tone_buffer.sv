// Four tone SRAMs as two slots of two banks, shared by the writer and the gather.
module rud_tone_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // WRITE PORT
  input  logic         write_valid,
  input  logic         write_slot,
  input  logic         write_bank,
  input  logic [7:0]   write_address,
  input  logic [63:0]  write_data,

  // READ PORT
  input  logic         read_slot,
  input  logic [1:0]   read_enable,       // one per bank
  input  logic [7:0]   read_address0,
  input  logic [7:0]   read_address1,
  output logic [255:0] read_data,         // SRAM n in bits 64n+63:64n
  input  logic         collision          // write and read slot are the same, flagged
);

  logic [3:0] write_hit;
  logic [3:0] read_hit;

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

  // PORT MUXING
  // On a flagged slot collision the write takes the port, since the write goes ahead.
  for (genvar n = 0; n < 4; n++) begin : g_sram
    localparam logic SLOT = 1'(n / 2);
    localparam logic BANK = 1'(n % 2);

    logic [7:0] address;

    assign write_hit[n] = write_valid && write_slot == SLOT && write_bank == BANK;
    assign read_hit[n] = read_enable[BANK] && read_slot == SLOT;
    assign address = write_hit[n] ? write_address : (BANK ? read_address1 : read_address0);

    rud_sram u_sram (
      .clk          (clk),
      .chip_enable  (write_hit[n] || read_hit[n]),
      .write_enable (write_hit[n]),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[64*n +: 64])
    );

    // ASSERTIONS
    a_single_access: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n) collision || !(write_hit[n] && read_hit[n]));
  end

endmodule
