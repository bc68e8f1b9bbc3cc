// Crossbar from the read slot's SRAM words, save register and four-pair read-ahead buffer.
module rud_pair_buffer (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [1:0]   subblock,

  // READ ISSUE
  input  logic         reserve,             // first read of a pair, takes the tail entry
  input  logic         write_low,
  input  logic         write_high,
  input  logic [7:0]   low_select,          // one-hot: SRAM n, half h at bit 2n+h
  input  logic [8:0]   high_select,         // as low_select, bit 8 the save register
  input  logic         save_capture,
  input  logic [3:0]   save_select,         // one-hot: high half of SRAM n
  input  logic [9:0]   data_index0,
  input  logic [9:0]   data_index1,
  input  logic [9:0]   offset0,
  input  logic [9:0]   offset1,
  input  logic         first,
  input  logic         last,
  output logic         room,

  // READ DATA
  input  logic [255:0] read_data,

  // HEAD
  input  logic         pop,
  output logic         head_valid,
  output logic [63:0]  head_data,
  output logic [11:0]  head_index0,
  output logic [11:0]  head_index1,
  output logic         head_sop,
  output logic         head_eop
);

  // ENTRY ALLOCATION
  logic [1:0] tail;
  logic [1:0] head;
  logic [2:0] reserved;
  logic [3:0] valid;

  assign room = reserved != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      reserved <= '0;
    end else if (clear) begin
      tail <= '0;
      head <= '0;
      reserved <= '0;
    end else begin
      if (reserve) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      reserved <= reserved + 3'(reserve) - 3'(pop);
    end
  end

  // READ STAGE
  logic       stage_write_low;
  logic       stage_write_high;
  logic       stage_save;
  logic [1:0] stage_entry;
  logic       stage_first;
  logic       stage_last;
  logic [7:0] stage_low_select;
  logic [8:0] stage_high_select;
  logic [3:0] stage_save_select;
  logic [9:0] stage_data_index0;
  logic [9:0] stage_data_index1;
  logic [9:0] stage_offset0;
  logic [9:0] stage_offset1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_low <= 1'b0;
      stage_write_high <= 1'b0;
      stage_save <= 1'b0;
      stage_entry <= '0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_write_low <= write_low;
      stage_write_high <= write_high;
      stage_save <= save_capture;
      stage_entry <= reserve ? tail : tail - 2'd1;
      stage_first <= first;
      stage_last <= last;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_low_select <= low_select;
    stage_high_select <= high_select;
    stage_save_select <= save_select;
    stage_data_index0 <= data_index0;
    stage_data_index1 <= data_index1;
    stage_offset0 <= offset0;
    stage_offset1 <= offset1;
  end

  // CROSSBAR
  // One AND-OR level from the SRAM outputs, whose selects are all registered.
  logic [31:0] low_tone;
  logic [31:0] high_tone;
  logic [31:0] save_tone;
  logic [31:0] saved;

  always_comb begin
    low_tone = '0;
    high_tone = stage_high_select[8] ? saved : '0;
    save_tone = '0;
    for (int n = 0; n < 4; n++) begin
      for (int h = 0; h < 2; h++) begin
        low_tone = low_tone | (read_data[64*n + 32*h +: 32] & {32{stage_low_select[2*n + h]}});
        high_tone = high_tone | (read_data[64*n + 32*h +: 32] & {32{stage_high_select[2*n + h]}});
      end
      save_tone = save_tone | (read_data[64*n + 32 +: 32] & {32{stage_save_select[n]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_save) begin
      saved <= save_tone;
    end
  end

  // TONE INDICES
  logic [11:0] index0;
  logic [11:0] index1;

  assign index0 = {~subblock[1], subblock[0], stage_data_index0 + stage_offset0};
  assign index1 = {~subblock[1], subblock[0], stage_data_index1 + stage_offset1};

  // ENTRIES
  logic [3:0][63:0] entry_data;
  logic [3:0][11:0] entry_index0;
  logic [3:0][11:0] entry_index1;
  logic [3:0]       entry_sop;
  logic [3:0]       entry_eop;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic low_hit;
    logic high_hit;

    assign low_hit = stage_write_low && stage_entry == 2'(e);
    assign high_hit = stage_write_high && stage_entry == 2'(e);

    always_ff @(posedge gated_clk) begin
      if (low_hit) begin
        entry_data[e][31:0] <= low_tone;
        entry_index0[e] <= index0;
      end
      if (high_hit) begin
        entry_data[e][63:32] <= high_tone;
        entry_index1[e] <= index1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
        entry_sop[e] <= 1'b0;
        entry_eop[e] <= 1'b0;
      end else if (clear) begin
        valid[e] <= 1'b0;
      end else if (high_hit) begin
        valid[e] <= 1'b1;
        entry_sop[e] <= stage_first;
        entry_eop[e] <= stage_last;
      end else if (pop && head == 2'(e)) begin
        valid[e] <= 1'b0;
      end
    end
  end

  // HEAD
  assign head_valid = valid[head];
  assign head_data = entry_data[head];
  assign head_index0 = entry_index0[head];
  assign head_index1 = entry_index1[head];
  assign head_sop = entry_sop[head];
  assign head_eop = entry_eop[head];

endmodule
