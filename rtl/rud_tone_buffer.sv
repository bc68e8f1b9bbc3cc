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
  input  logic         reading,           // a read is in progress or starts now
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

  // HELD WRITES
  // A write to the slot being read waits in an entry, so that no read of the gather is lost. The
  // last tone of a symbol reaches the partition's input register a cycle before its sym_start at the
  // latest and is written two cycles later, and an fft_sop that names the slot being read is refused.
  // So at most the first two read cycles bring such a write, and two entries always suffice.
  // Entry 0 is the older one and goes to its SRAM in the first cycle in which its slot is not read.
  logic [1:0]       held_valid;
  logic [1:0]       held_slot;
  logic [1:0]       held_bank;
  logic [1:0][7:0]  held_address;
  logic [1:0][63:0] held_data;
  logic [1:0]       held_remaining;
  logic             hold_write;
  logic             release_write;

  // On a flagged slot collision the write takes the port, since the write goes ahead. A write to a
  // slot with a held write waits behind it to keep the order.
  assign hold_write = write_valid && ((reading && write_slot == read_slot && !collision)
                                      || (held_valid[0] && held_slot[0] == write_slot)
                                      || (held_valid[1] && held_slot[1] == write_slot));
  assign release_write = held_valid[0] && !(reading && held_slot[0] == read_slot);
  assign held_remaining = release_write ? {1'b0, held_valid[1]} : held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= held_remaining | ({2{hold_write}} & (held_remaining[0] ? 2'b10 : 2'b01));
    end
  end

  always_ff @(posedge clk) begin
    if (release_write) begin
      held_slot[0] <= held_slot[1];
      held_bank[0] <= held_bank[1];
      held_address[0] <= held_address[1];
      held_data[0] <= held_data[1];
    end
    if (hold_write && !held_remaining[0]) begin
      held_slot[0] <= write_slot;
      held_bank[0] <= write_bank;
      held_address[0] <= write_address;
      held_data[0] <= write_data;
    end
    if (hold_write && held_remaining[0]) begin
      held_slot[1] <= write_slot;
      held_bank[1] <= write_bank;
      held_address[1] <= write_address;
      held_data[1] <= write_data;
    end
  end

  // READ FORWARDING
  // A read of a held word, or of the word that the writer holds in the cycle after the read, takes
  // that word instead of the SRAM's, newest first. The writer's word is a tone that arrived before
  // the sym_start, whose write reaches the port a cycle after the first pilot read.
  logic            forward_slot;
  logic [1:0][7:0] forward_address;
  logic [1:0]      forward_hit;
  logic [1:0][63:0] forward_data;

  always_ff @(posedge clk) begin
    forward_slot <= read_slot;
    forward_address <= {read_address1, read_address0};
  end

  for (genvar b = 0; b < 2; b++) begin : g_forward
    logic   from_writer;
    logic [1:0] from_held;

    assign from_writer = write_valid && write_slot == forward_slot && write_bank == 1'(b)
                      && write_address == forward_address[b];
    for (genvar e = 0; e < 2; e++) begin : g_entry
      assign from_held[e] = held_valid[e] && held_slot[e] == forward_slot && held_bank[e] == 1'(b)
                         && held_address[e] == forward_address[b];
    end

    assign forward_hit[b] = from_writer || (|from_held);
    assign forward_data[b] = from_writer ? write_data : from_held[1] ? held_data[1] : held_data[0];
  end

  // PORT MUXING
  logic [1:0][63:0] slot_write_data;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_write_data[s] = release_write && held_slot[0] == 1'(s) ? held_data[0] : write_data;
  end

  for (genvar n = 0; n < 4; n++) begin : g_sram
    localparam logic SLOT = 1'(n / 2);
    localparam logic BANK = 1'(n % 2);

    logic        release_hit;
    logic        direct_hit;
    logic [7:0]  address;
    logic [63:0] sram_data;

    assign release_hit = release_write && held_slot[0] == SLOT && held_bank[0] == BANK;
    assign direct_hit = write_valid && !hold_write && write_slot == SLOT && write_bank == BANK;
    assign write_hit[n] = release_hit || direct_hit;
    assign read_hit[n] = read_enable[BANK] && read_slot == SLOT;
    assign address = release_hit ? held_address[0] : direct_hit ? write_address : (BANK ? read_address1 : read_address0);

    rud_sram u_sram (
      .clk          (clk),
      .chip_enable  (write_hit[n] || read_hit[n]),
      .write_enable (write_hit[n]),
      .address      (address),
      .write_data   (slot_write_data[SLOT]),
      .read_data    (sram_data)
    );

    assign read_data[64*n +: 64] = forward_hit[BANK] && forward_slot == SLOT ? forward_data[BANK] : sram_data;

    // ASSERTIONS
    a_single_access: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n) collision || !(write_hit[n] && read_hit[n]));
  end

  // A write that must wait always finds a free entry, so no word is lost.
  a_held_room: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n) !(hold_write && &held_remaining));

endmodule
