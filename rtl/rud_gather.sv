// Reads of a buffered symbol: pilots first, then data pairs in LDPC order into the read-ahead buffer.
module rud_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [1:0]   subblock,

  // SYMBOL COMMANDS
  input  logic         next_sym_start,       // what the input register takes at the next edge
  input  logic         next_sym_slot,
  input  logic         sym_start,
  input  logic         sym_drop,
  input  logic         sym_slot,
  output logic         start_accept,
  output logic         drop_accept,
  output logic         overrun_event,
  output logic         reading,              // a read is in progress or starts now
  output logic         read_slot,            // slot of that read
  input  logic         corr_valid,

  // STATE OF THE READ SLOT
  input  logic         read_active,
  input  logic         read_dcm,
  input  logic [9:0]   read_data_tones,
  input  logic [4:0]   read_map_distance,
  input  logic [9:0]   read_rows,
  input  logic [27:0]  read_break_valid,
  input  logic [279:0] read_break_first,
  input  logic [279:0] read_break_offset,

  // TONE BUFFER READ PORT
  output logic [1:0]   read_enable,
  output logic [7:0]   read_address0,
  output logic [7:0]   read_address1,
  input  logic [255:0] read_data,

  // PILOT SAMPLES
  output logic         pilot_read_last,      // the SRAMs sample the last pilot read at the next edge
  output logic         pilot_sample_valid,
  output logic [2:0]   pilot_sample_index,
  output logic [31:0]  pilot_sample_lane0,
  output logic [31:0]  pilot_sample_lane1,

  // PAIRS
  output logic         pair_valid,
  output logic [63:0]  pair_data,
  output logic [11:0]  pair_index0,
  output logic [11:0]  pair_index1,
  output logic         pair_sop,
  output logic         pair_eop,
  input  logic         pair_pop
);

  localparam logic [5:0] PILOT_ROW = 6'b111110;   // pilot words at addresses 248 to 251

  // COMMANDS
  // Acceptance of a sym_start and the read slot are decided a cycle early, from the command entering
  // the input register, so that both come from registers. The slot drives the wide slot-state
  // multiplexers, whose pilot tones the correlator uses in the cycle of the command.
  logic busy;
  logic busy_next;
  logic busy_end;
  logic accept_next;

  assign busy_next = start_accept || (busy && !busy_end);
  assign accept_next = next_sym_start && !busy_next;
  // Every drop counts in the symbol sequence. One that names the slot being read leaves that slot
  // alone, which the tone writer sees from the read slot.
  assign drop_accept = sym_drop && !sym_start;
  assign overrun_event = sym_start && busy;
  assign reading = busy || start_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      start_accept <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      busy <= busy_next;
      start_accept <= accept_next;
      if (accept_next) begin
        read_slot <= next_sym_slot;
      end
    end
  end

  // CLOCK GATE
  logic gated_clk;

  rud_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // READ PARAMETERS
  logic       parameter_active;
  logic       parameter_dcm;
  logic [9:0] parameter_data_tones;
  logic [4:0] parameter_distance;
  logic [9:0] parameter_rows;
  logic [8:0] pair_total;
  logic       has_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parameter_active <= 1'b0;
      parameter_dcm <= 1'b0;
      parameter_data_tones <= '0;
      parameter_distance <= '0;
      parameter_rows <= '0;
    end else if (start_accept) begin
      parameter_active <= read_active;
      parameter_dcm <= read_dcm;
      parameter_data_tones <= read_data_tones;
      parameter_distance <= read_map_distance;
      parameter_rows <= read_rows;
    end
  end

  assign pair_total = parameter_data_tones[9:1];
  assign has_data = parameter_active && pair_total != 9'd0;

  // PILOT READS
  logic       pilot_active;
  logic [2:0] pilot_step;
  logic       pilot_sample_last;
  logic       data_phase;
  logic       walker_start;
  logic       walker_ready;

  rud_pilot_reader u_pilot_reader (
    .clk                (clk),
    .gated_clk          (gated_clk),
    .rst_n              (rst_n),
    .start              (start_accept),
    .read_slot          (read_slot),
    .read_data          (read_data),
    .active             (pilot_active),
    .step               (pilot_step),
    .read_last          (pilot_read_last),
    .sample_last        (pilot_sample_last),
    .pilot_sample_valid (pilot_sample_valid),
    .pilot_sample_index (pilot_sample_index),
    .pilot_sample_lane0 (pilot_sample_lane0),
    .pilot_sample_lane1 (pilot_sample_lane1)
  );

  assign walker_start = pilot_active && pilot_step == 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
      walker_ready <= 1'b0;
    end else begin
      if (pilot_read_last) begin
        data_phase <= has_data;
      end else if (busy_end) begin
        data_phase <= 1'b0;
      end
      if (walker_start) begin
        walker_ready <= 1'b1;
      end else if (busy_end) begin
        walker_ready <= 1'b0;
      end
    end
  end

  // LDPC WALK AND REQUEST STAGE
  logic       walk_ready;
  logic       request_load;
  logic       request_valid;
  logic       request_first;
  logic       request_last;
  logic       request_straddle;
  logic       request_same_word;
  logic       request_two_cycle;
  logic       request_column_top;
  logic       request_bank0;
  logic [7:0] request_address0;
  logic       request_half0;
  logic [9:0] request_index0;
  logic       request_bank1;
  logic [7:0] request_address1;
  logic       request_half1;
  logic [9:0] request_index1;

  rud_gather_walker u_walker (
    .clk                (gated_clk),
    .start              (walker_start),
    .load               (request_load),
    .dcm                (parameter_dcm),
    .distance           (parameter_distance),
    .rows               (parameter_rows),
    .pair_total         (pair_total),
    .pair_ready         (walk_ready),
    .request_first      (request_first),
    .request_last       (request_last),
    .request_straddle   (request_straddle),
    .request_same_word  (request_same_word),
    .request_two_cycle  (request_two_cycle),
    .request_column_top (request_column_top),
    .request_bank0      (request_bank0),
    .request_address0   (request_address0),
    .request_half0      (request_half0),
    .request_index0     (request_index0),
    .request_bank1      (request_bank1),
    .request_address1   (request_address1),
    .request_half1      (request_half1),
    .request_index1     (request_index1)
  );

  // READ SCHEDULE
  // A pair takes one read cycle when its tones share a word, lie in opposite banks, or its second
  // tone waits in the save register. Otherwise it takes two, the first for the first tone.
  logic room;
  logic second_read_pending;
  logic issue;
  logic first_read;
  logic second_read;
  logic request_done;
  logic both_banks;

  assign issue = data_phase && request_valid && (second_read_pending || room);
  assign first_read = issue && !second_read_pending;
  assign second_read = issue && second_read_pending;
  assign request_done = issue && (second_read_pending || !request_two_cycle);
  assign request_load = walker_ready && walk_ready && (!request_valid || request_done);
  assign both_banks = !request_two_cycle && !request_straddle && !request_same_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      second_read_pending <= 1'b0;
    end else if (start_accept) begin
      request_valid <= 1'b0;
      second_read_pending <= 1'b0;
    end else begin
      if (request_load) begin
        request_valid <= 1'b1;
      end else if (request_done) begin
        request_valid <= 1'b0;
      end
      if (first_read && request_two_cycle) begin
        second_read_pending <= 1'b1;
      end else if (second_read) begin
        second_read_pending <= 1'b0;
      end
    end
  end

  // SRAM REQUESTS
  logic [1:0] data_read;
  logic [7:0] pilot_address;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      data_read[b] = (first_read && (request_bank0 == 1'(b) || (both_banks && request_bank1 == 1'(b))))
                  || (second_read && request_bank1 == 1'(b));
    end
  end

  assign pilot_address = {PILOT_ROW, pilot_step[2:1]};
  assign read_enable = {2{start_accept || pilot_active}} | data_read;
  assign read_address0 = !data_phase ? pilot_address
                       : (!second_read_pending && request_bank0 == 1'b0) ? request_address0 : request_address1;
  assign read_address1 = !data_phase ? pilot_address
                       : (!second_read_pending && request_bank0 == 1'b1) ? request_address0 : request_address1;

  // TONE INDEX LOOKUP
  logic [9:0] offset0;
  logic [9:0] offset1;

  rud_breakpoint_lookup u_lookup0 (
    .data_index   (request_index0),
    .break_valid  (read_break_valid),
    .break_first  (read_break_first),
    .break_offset (read_break_offset),
    .offset       (offset0)
  );

  rud_breakpoint_lookup u_lookup1 (
    .data_index   (request_index1),
    .break_valid  (read_break_valid),
    .break_first  (read_break_first),
    .break_offset (read_break_offset),
    .offset       (offset1)
  );

  // CROSSBAR SELECTS
  logic [1:0] sram0;
  logic [1:0] sram1;
  logic [7:0] low_select;
  logic [8:0] high_select;
  logic [3:0] save_select;
  logic       write_high;
  logic       save_capture;

  assign sram0 = {read_slot, request_bank0};
  assign sram1 = {read_slot, request_bank1};
  assign write_high = second_read || (first_read && !request_two_cycle);
  assign save_capture = first_read && request_column_top && !parameter_dcm;

  always_comb begin
    low_select = '0;
    high_select = '0;
    save_select = '0;
    low_select[{sram0, request_half0}] = first_read;
    if (request_straddle) begin
      high_select[8] = write_high;
    end else begin
      high_select[4'({sram1, request_half1})] = write_high;
    end
    save_select[sram0] = save_capture;
  end

  // READ-AHEAD BUFFER
  logic head_valid;
  logic released;
  logic pop;

  assign pair_valid = head_valid && (released || corr_valid);
  assign pop = pair_pop && pair_valid;
  assign busy_end = (pop && pair_eop) || (pilot_sample_last && !data_phase);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else if (start_accept) begin
      released <= 1'b0;
    end else if (busy && corr_valid) begin
      released <= 1'b1;
    end
  end

  rud_pair_buffer u_buffer (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .clear        (start_accept),
    .subblock     (subblock),
    .reserve      (first_read),
    .write_low    (first_read),
    .write_high   (write_high),
    .low_select   (low_select),
    .high_select  (high_select),
    .save_capture (save_capture),
    .save_select  (save_select),
    .data_index0  (request_index0),
    .data_index1  (request_index1),
    .offset0      (offset0),
    .offset1      (offset1),
    .first        (request_first),
    .last         (request_last),
    .room         (room),
    .read_data    (read_data),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_data    (pair_data),
    .head_index0  (pair_index0),
    .head_index1  (pair_index1),
    .head_sop     (pair_sop),
    .head_eop     (pair_eop)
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

  // ASSERTIONS
  // Full rate is proven for RU996's descriptors only, whose pairs all take one read cycle. Other
  // descriptors can take two-cycle pairs, which may leave the read-ahead buffer empty while draining.
  logic draining;
  logic full_rate;

  assign full_rate = parameter_active && parameter_data_tones == 10'd980
                  && (parameter_dcm ? parameter_distance == 5'd14 && parameter_rows == 10'd35
                                    : parameter_distance == 5'd20 && parameter_rows == 10'd49);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else if (pop) begin
      draining <= !pair_eop;
    end
  end

  a_accept: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n) start_accept == (sym_start && !busy));

  a_read_slot: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n) !start_accept || read_slot == sym_slot);

  a_first_pilot_read: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    !start_accept || (read_enable == 2'b11 && read_address0 == {PILOT_ROW, 2'b00} && read_address1 == {PILOT_ROW, 2'b00}));

  a_pilot_reads: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n) pilot_read_last == $past(start_accept, 7));

  a_full_rate: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    !(draining && full_rate) || pair_valid);

endmodule
