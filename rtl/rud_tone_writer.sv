// Tone classification and word writes into the tone buffer, with each slot's read-side state.
module rud_tone_writer (
  input  logic         clk,
  input  logic         rst_n,

  // TONE STREAM
  input  logic         fft_valid,
  input  logic         fft_sop,
  input  logic         fft_slot,
  input  logic [31:0]  fft_data,

  // STAGING REGISTERS
  input  logic         staged_active,
  input  logic         staged_dcm,
  input  logic [6:0]   staged_pilot_offset,
  input  logic [9:0]   staged_data_tones,
  input  logic [4:0]   staged_map_distance,
  input  logic [9:0]   staged_rows,
  input  logic [2:0]   staged_segment_count,
  input  logic [4:0]   staged_pilot_count,
  input  logic [23:0]  staged_pilot_use,
  input  logic [39:0]  staged_segment_first,
  input  logic [39:0]  staged_segment_last,
  input  logic [239:0] staged_pilot_position,

  // SYMBOL COMMANDS AND READ SIDE
  input  logic         start_accept,
  input  logic         drop_accept,
  input  logic         command_slot,
  input  logic         reading,             // a read is in progress or starts now
  input  logic         read_slot,           // slot of that read

  // TONE BUFFER WRITE PORT
  output logic         write_valid,
  output logic         write_slot,
  output logic         write_bank,
  output logic [7:0]   write_address,
  output logic [63:0]  write_data,

  // EVENTS
  output logic         collision,           // write and read share a slot, flagged
  output logic         collision_event,
  output logic         descriptor_event,

  // STATE OF THE READ SLOT
  output logic         read_active,
  output logic         read_dcm,
  output logic [6:0]   read_pilot_offset,
  output logic [9:0]   read_data_tones,
  output logic [4:0]   read_map_distance,
  output logic [9:0]   read_rows,
  output logic [4:0]   read_pilot_count,
  output logic [159:0] read_pilot_tone,
  output logic [27:0]  read_break_valid,
  output logic [279:0] read_break_first,
  output logic [279:0] read_break_offset
);

  localparam int LAST_TONE = 1023;
  localparam int MAX_DATA_TONES = 980;
  localparam int MAX_PILOTS = 16;

  // INPUT STAGE
  logic       symbol_active;
  logic       symbol_slot;
  logic [9:0] tone_count;
  logic       sop_accept;
  logic       tone_accept;
  logic       drop_write;
  logic [9:0] tone_position;

  logic       sop_refused;
  logic       sop_previous;               // the write of symbol_slot began in the cycle before
  logic       drop_here;

  // A drop in the cycle after an fft_sop of its slot belongs to the symbol before, which the
  // sequencer dropped in the cycle that it named the slot again, so it leaves the new write alone.
  // A drop that names the slot being read leaves that slot alone too.
  assign drop_here = drop_accept && !(reading && command_slot == read_slot);
  assign drop_write = drop_here && command_slot == symbol_slot && symbol_active && !sop_previous;

  // An fft_sop that names the slot being read is refused: that symbol is not written here, and
  // the slot keeps the state of the symbol being read.
  assign sop_refused = fft_valid && fft_sop && reading && fft_slot == read_slot;
  assign sop_accept = fft_valid && fft_sop && !sop_refused;
  assign tone_accept = fft_valid && (sop_accept || (!fft_sop && symbol_active && !drop_write));
  assign tone_position = fft_sop ? 10'd0 : tone_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_active <= 1'b0;
      symbol_slot <= 1'b0;
      sop_previous <= 1'b0;
      tone_count <= '0;
    end else begin
      sop_previous <= sop_accept;
      if (sop_accept) begin
        symbol_slot <= fft_slot;
      end
      if (tone_accept) begin
        symbol_active <= tone_position != 10'(LAST_TONE);
        tone_count <= tone_position + 10'd1;
      end else if (drop_write || sop_refused) begin
        symbol_active <= 1'b0;
      end
    end
  end

  // WRITE DESCRIPTOR
  logic             descriptor_active;
  logic             descriptor_dcm;
  logic             descriptor_nine;     // chunks-of-nine bank rule
  logic [9:0]       descriptor_data_tones;
  logic [2:0]       descriptor_segment_count;
  logic [4:0]       descriptor_pilot_count;
  logic [23:0]      descriptor_pilot_use;
  logic [3:0][9:0]  descriptor_segment_first;
  logic [3:0][9:0]  descriptor_segment_last;
  logic [23:0][9:0] descriptor_pilot_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_active <= 1'b0;
      descriptor_segment_count <= '0;
      descriptor_pilot_count <= '0;
    end else if (sop_accept) begin
      descriptor_active <= staged_active;
      descriptor_segment_count <= staged_segment_count;
      descriptor_pilot_count <= staged_pilot_count;
    end
  end

  always_ff @(posedge clk) begin
    if (sop_accept) begin
      descriptor_dcm <= staged_dcm;
      descriptor_nine <= !staged_dcm && staged_map_distance == 5'd9;
      descriptor_data_tones <= staged_data_tones;
      descriptor_pilot_use <= staged_pilot_use;
      descriptor_segment_first <= staged_segment_first;
      descriptor_segment_last <= staged_segment_last;
      descriptor_pilot_position <= staged_pilot_position;
    end
  end

  // CLASSIFICATION STAGE
  logic        tone_valid;
  logic        tone_last;
  logic [9:0]  tone_index;
  logic [31:0] tone_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= tone_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_accept) begin
      tone_index <= tone_position;
      tone_data <= fft_data;
    end
  end

  assign tone_last = tone_index == 10'(LAST_TONE);

  // Segment and pilot pointers step on equality, since tone indices arrive in order without gaps.
  // The next bounds and pilot position wait in registers.
  logic       within_segment;
  logic [2:0] segment_index;
  logic [9:0] segment_first_next;
  logic [9:0] segment_last_next;
  logic [4:0] pilot_index;
  logic [9:0] pilot_next;
  logic [9:0] segment_first_following;
  logic [9:0] segment_last_following;
  logic [9:0] pilot_following;
  logic       pilot_used;

  logic in_segment;
  logic segment_leave;
  logic pilot_hit;
  logic data_tone;
  logic correlated;

  assign in_segment = within_segment || (segment_index < descriptor_segment_count && tone_index == segment_first_next);
  assign segment_leave = in_segment && tone_index == segment_last_next;
  assign pilot_hit = pilot_index < descriptor_pilot_count && pilot_index < 5'd24 && tone_index == pilot_next;
  assign data_tone = tone_valid && descriptor_active && in_segment && !pilot_hit;
  assign correlated = tone_valid && descriptor_active && in_segment && pilot_hit && pilot_used;

  always_comb begin
    segment_first_following = '0;
    segment_last_following = '0;
    for (int s = 0; s < 3; s++) begin
      if (segment_index == 3'(s)) begin
        segment_first_following = descriptor_segment_first[s + 1];
        segment_last_following = descriptor_segment_last[s + 1];
      end
    end
  end

  always_comb begin
    pilot_following = '0;
    pilot_used = 1'b0;
    for (int p = 0; p < 24; p++) begin
      if (pilot_index == 5'(p)) begin
        pilot_used = descriptor_pilot_use[p];
        if (p < 23) begin
          pilot_following = descriptor_pilot_position[p + 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      within_segment <= 1'b0;
      segment_index <= '0;
      pilot_index <= '0;
    end else if (sop_accept) begin
      within_segment <= 1'b0;
      segment_index <= '0;
      pilot_index <= '0;
    end else if (tone_valid) begin
      within_segment <= in_segment && !segment_leave;
      if (segment_leave) begin
        segment_index <= segment_index + 3'd1;
      end
      if (pilot_hit) begin
        pilot_index <= pilot_index + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sop_accept) begin
      segment_first_next <= staged_segment_first[9:0];
      segment_last_next <= staged_segment_last[9:0];
      pilot_next <= staged_pilot_position[9:0];
    end else if (tone_valid) begin
      if (segment_leave) begin
        segment_first_next <= segment_first_following;
        segment_last_next <= segment_last_following;
      end
      if (pilot_hit) begin
        pilot_next <= pilot_following;
      end
    end
  end

  // DATA AND PILOT COUNTS
  // The data index is also kept as group and offset (d = 20*group + offset) and as chunk and
  // position (d = 18*chunk + position), from which the bank and address follow without a divider.
  logic [10:0] data_count;
  logic [5:0]  data_group;
  logic [4:0]  data_offset;
  logic [5:0]  data_chunk;
  logic [4:0]  data_position;
  logic [4:0]  pilot_number;
  logic [4:0]  break_count;
  logic        previous_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_count <= '0;
      data_group <= '0;
      data_offset <= '0;
      data_chunk <= '0;
      data_position <= '0;
      pilot_number <= '0;
      break_count <= '0;
      previous_data <= 1'b0;
    end else if (sop_accept) begin
      data_count <= '0;
      data_group <= '0;
      data_offset <= '0;
      data_chunk <= '0;
      data_position <= '0;
      pilot_number <= '0;
      break_count <= '0;
      previous_data <= 1'b0;
    end else if (tone_valid) begin
      previous_data <= data_tone;
      if (data_tone) begin
        data_count <= data_count + 11'd1;
        if (data_offset == 5'd19) begin
          data_offset <= '0;
          data_group <= data_group + 6'd1;
        end else begin
          data_offset <= data_offset + 5'd1;
        end
        if (data_position == 5'd17) begin
          data_position <= '0;
          data_chunk <= data_chunk + 6'd1;
        end else begin
          data_position <= data_position + 5'd1;
        end
      end
      if (correlated) begin
        pilot_number <= pilot_number + 5'd1;
      end
      if (data_tone && !previous_data) begin
        break_count <= break_count + 5'd1;
      end
    end
  end

  // WORD ASSEMBLY
  logic [31:0] data_low;
  logic [31:0] pilot_low;
  logic        data_word;
  logic        data_last_odd;
  logic        pilot_word;
  logic        data_bank;
  logic [7:0]  data_address;
  logic [3:0]  data_pair;
  logic        chunk_bank;
  logic [7:0]  chunk_address;

  // A word is written at its second tone. Data tone N_SD - 1 of an odd N_SD writes its word alone,
  // and every correlated pilot writes its word, so that no tone is left waiting for a second half.
  // An even pilot's copy in bits 63:32 is overwritten by the next pilot if there is one.
  assign data_last_odd = descriptor_data_tones[0] && data_count[10:1] == 10'(descriptor_data_tones[9:1]);
  assign data_word = data_tone && (data_count[0] || data_last_odd) && data_group < 6'(MAX_DATA_TONES / 20);
  assign pilot_word = correlated && pilot_number < 5'(MAX_PILOTS);
  assign data_pair = data_offset[4:1];
  assign chunk_bank = data_chunk[0] ^ (data_position >= 5'd10);
  assign chunk_address = 8'({data_chunk[5:1], 3'b000}) + 8'(data_chunk[5:1]) + 8'(data_position[4:1]);
  assign data_bank = descriptor_dcm ? data_offset >= 5'd10
                   : descriptor_nine ? chunk_bank : data_group[0] ^ data_offset[1];
  assign data_address = descriptor_nine ? chunk_address
                      : 8'({data_group, 2'b00}) + 8'(data_group)
                      + (descriptor_dcm ? 8'(data_pair >= 4'd5 ? 4'(data_pair - 4'd5) : data_pair) : 8'(data_offset[4:2]));

  always_ff @(posedge clk) begin
    if (data_tone && !data_count[0]) begin
      data_low <= tone_data;
    end
    if (correlated && !pilot_number[0]) begin
      pilot_low <= tone_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= data_word || pilot_word;
    end
  end

  always_ff @(posedge clk) begin
    if (data_word) begin
      write_slot <= symbol_slot;
      write_bank <= data_bank;
      write_address <= data_address;
      write_data <= {tone_data, data_count[0] ? data_low : tone_data};
    end else if (pilot_word) begin
      write_slot <= symbol_slot;
      write_bank <= pilot_number[3];
      write_address <= {6'b111110, pilot_number[2:1]};
      write_data <= {tone_data, pilot_number[0] ? pilot_low : tone_data};
    end
  end

  // EVENTS
  logic sop_collision;
  logic start_collision;
  logic collision_flag;
  logic count_error;

  // Only an active write descriptor can collide. The stream of an inactive partition is outside the
  // sequencer's checks, so its symbols may start, stop or be skewed at any time.
  assign sop_collision = sop_refused && staged_active;
  assign start_collision = start_accept && symbol_active && descriptor_active && command_slot == symbol_slot;
  assign collision_event = sop_collision || start_collision;
  assign collision = collision_flag || collision_event;
  assign count_error = tone_valid && tone_last && descriptor_active
                    && data_count + 11'(data_tone) != 11'(descriptor_data_tones);
  assign descriptor_event = (sop_accept && staged_active && staged_data_tones > 10'(MAX_DATA_TONES))
                         || (correlated && pilot_number == 5'(MAX_PILOTS))
                         || count_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collision_flag <= 1'b0;
    end else begin
      collision_flag <= collision_event || (collision_flag && reading);
    end
  end

  // SLOT STATES
  logic [1:0]        state_active;
  logic [1:0]        state_dcm;
  logic [1:0][6:0]   state_pilot_offset;
  logic [1:0][9:0]   state_data_tones;
  logic [1:0][4:0]   state_map_distance;
  logic [1:0][9:0]   state_rows;
  logic [1:0][4:0]   state_pilot_count;
  logic [1:0][159:0] state_pilot_tone;
  logic [1:0][27:0]  state_break_valid;
  logic [1:0][279:0] state_break_first;
  logic [1:0][279:0] state_break_offset;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    rud_slot_state u_state (
      .clk                (clk),
      .rst_n              (rst_n),
      .load               (sop_accept && fft_slot == 1'(s)),
      .load_active        (staged_active),
      .load_dcm           (staged_dcm),
      .load_pilot_offset  (staged_pilot_offset),
      .load_data_tones    (staged_data_tones),
      .load_map_distance  (staged_map_distance),
      .load_rows          (staged_rows),
      .pilot_write        (correlated && pilot_number < 5'(MAX_PILOTS) && symbol_slot == 1'(s)),
      .pilot_number       (pilot_number[3:0]),
      .pilot_tone_index   (tone_index),
      .break_write        (data_tone && !previous_data && symbol_slot == 1'(s)),
      .break_entry        (break_count),
      .break_data_index   (data_count[9:0]),
      .break_offset_value (tone_index - data_count[9:0]),
      .active             (state_active[s]),
      .dcm                (state_dcm[s]),
      .pilot_offset       (state_pilot_offset[s]),
      .data_tones         (state_data_tones[s]),
      .map_distance       (state_map_distance[s]),
      .rows               (state_rows[s]),
      .pilot_count        (state_pilot_count[s]),
      .pilot_tone         (state_pilot_tone[s]),
      .break_valid        (state_break_valid[s]),
      .break_first        (state_break_first[s]),
      .break_offset       (state_break_offset[s])
    );
  end

  // WRITTEN FLAGS
  // A slot is written from the fft_sop that names it until the start or drop that uses it. A slot
  // that no fft_sop has named since reads as inactive, so that a silent stream reads nothing stale.
  // The read keeps the flag that its slot had at the start.
  logic [1:0] written;
  logic       read_written;

  for (genvar s = 0; s < 2; s++) begin : g_written
    logic named;
    logic used;

    assign named = sop_accept && fft_slot == 1'(s);
    assign used = (start_accept || (drop_here && !(sop_previous && symbol_slot == 1'(s)))) && command_slot == 1'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written[s] <= 1'b0;
      end else if (named) begin
        written[s] <= 1'b1;
      end else if (used) begin
        written[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_written <= 1'b0;
    end else if (start_accept) begin
      read_written <= written[read_slot];
    end
  end

  // READ SLOT SELECT
  assign read_active = state_active[read_slot] && (start_accept ? written[read_slot] : read_written);
  assign read_dcm = state_dcm[read_slot];
  assign read_pilot_offset = state_pilot_offset[read_slot];
  assign read_data_tones = state_data_tones[read_slot];
  assign read_map_distance = state_map_distance[read_slot];
  assign read_rows = state_rows[read_slot];
  assign read_pilot_count = state_pilot_count[read_slot];
  assign read_pilot_tone = state_pilot_tone[read_slot];
  assign read_break_valid = state_break_valid[read_slot];
  assign read_break_first = state_break_first[read_slot];
  assign read_break_offset = state_break_offset[read_slot];

endmodule
