// Walk of the LDPC tone-mapper order that places the two data tones of each pair in the SRAMs.
module rud_gather_walker (
  input  logic        clk,                // gated clock of the read pipeline
  input  logic        start,
  input  logic        load,               // the request stage takes the next pair

  // READ PARAMETERS
  input  logic        dcm,
  input  logic [4:0]  distance,           // D_TM
  input  logic [9:0]  rows,               // R
  input  logic [8:0]  pair_total,
  output logic        pair_ready,         // the walk holds a pair for the request stage

  // REQUEST STAGE
  output logic        request_first,
  output logic        request_last,
  output logic        request_straddle,   // second tone comes from the save register
  output logic        request_same_word,
  output logic        request_two_cycle,
  output logic        request_column_top, // first tone opens a column
  output logic        request_bank0,
  output logic [7:0]  request_address0,
  output logic        request_half0,
  output logic [9:0]  request_index0,     // data tone d
  output logic        request_bank1,
  output logic [7:0]  request_address1,
  output logic        request_half1,
  output logic [9:0]  request_index1
);

  typedef struct packed {
    logic [5:0] group;                    // tone t = 20*group + offset
    logic [4:0] offset;
  } tone_t;

  typedef struct packed {
    logic [1:0] group;                    // step of 20*group + offset tones
    logic [4:0] offset;
  } increment_t;

  typedef struct packed {
    logic [5:0] chunk;                    // tone t = 18*chunk + position
    logic [4:0] position;
  } chunk_tone_t;

  typedef struct packed {
    logic       bank;
    logic [7:0] address;
    logic       half;
    logic [9:0] index;
  } location_t;

  localparam increment_t ONE_STEP = '{group: 2'd0, offset: 5'd1};

  // Increments come split into groups of 20, so a step carries at most once.
  function automatic tone_t step(tone_t tone, increment_t increment);
    tone_t result;
    logic [5:0] sum;
    sum = 6'(tone.offset) + 6'(increment.offset);
    if (sum >= 6'd20) begin
      result.group = tone.group + 6'(increment.group) + 6'd1;
      result.offset = 5'(sum - 6'd20);
    end else begin
      result.group = tone.group + 6'(increment.group);
      result.offset = 5'(sum);
    end
    return result;
  endfunction

  // A value of 0 to 63 in groups of 20
  function automatic increment_t split(logic [5:0] value);
    increment_t result;
    if (value >= 6'd60) begin
      result = '{group: 2'd3, offset: 5'(value - 6'd60)};
    end else if (value >= 6'd40) begin
      result = '{group: 2'd2, offset: 5'(value - 6'd40)};
    end else if (value >= 6'd20) begin
      result = '{group: 2'd1, offset: 5'(value - 6'd20)};
    end else begin
      result = '{group: 2'd0, offset: 5'(value)};
    end
    return result;
  endfunction

  // Steps of at most 18 carry at most once past 18.
  function automatic chunk_tone_t advance(chunk_tone_t tone, logic [4:0] increment);
    chunk_tone_t result;
    logic [5:0] sum;
    sum = 6'(tone.position) + 6'(increment);
    if (sum >= 6'd18) begin
      result.chunk = tone.chunk + 6'd1;
      result.position = 5'(sum - 6'd18);
    end else begin
      result.chunk = tone.chunk;
      result.position = 5'(sum);
    end
    return result;
  endfunction

  // Bank, address and half of a data tone, as the writer placed it.
  function automatic location_t locate(tone_t tone, chunk_tone_t chunk_tone, logic dcm_mode, logic nine_mode);
    location_t result;
    logic [3:0] pair;
    pair = tone.offset[4:1];
    if (nine_mode) begin
      result.bank = chunk_tone.chunk[0] ^ (chunk_tone.position >= 5'd10);
      result.address = 8'({chunk_tone.chunk[5:1], 3'b000}) + 8'(chunk_tone.chunk[5:1]) + 8'(chunk_tone.position[4:1]);
    end else begin
      result.bank = dcm_mode ? tone.offset >= 5'd10 : tone.group[0] ^ tone.offset[1];
      result.address = 8'({tone.group, 2'b00}) + 8'(tone.group)
                     + (dcm_mode ? 8'(pair >= 4'd5 ? 4'(pair - 4'd5) : pair) : 8'(tone.offset[4:2]));
    end
    result.half = tone.offset[0];
    result.index = 10'({tone.group, 4'b0000}) + 10'({tone.group, 2'b00}) + 10'(tone.offset);
    return result;
  endfunction

  // WALK STATE
  tone_t      tone0;
  tone_t      partner;
  tone_t      partner_base;
  logic [9:0] row;
  tone_t      column_next;                // top tone of the next column
  logic       last_row;
  logic       next_to_last_row;
  logic [8:0] generated;
  logic       nine;                       // chunks-of-nine bank rule
  increment_t distance_step;              // t(n+1) - t(n) within a column
  increment_t pair_step;                  // from one pair's first tone to the next

  // STEPS OF THE WALK
  // With R = 1 and no DCM, t(n) = n whatever D_TM is, so the walk runs as one column of step 1. The
  // steps are registered at the start to keep the D_TM multiplexers off the walk's path.
  logic       single_row;
  increment_t distance_step_next;
  increment_t pair_step_next;

  assign single_row = !dcm && rows == 10'd1;

  always_comb begin
    distance_step_next = split(6'(distance));
    pair_step_next = split(6'(distance) + 6'(distance));
    if (dcm) begin
      pair_step_next = distance_step_next;
    end else if (single_row) begin
      distance_step_next = ONE_STEP;
      pair_step_next = '{group: 2'd0, offset: 5'd2};
    end
  end

  // HALF OF N_SD IN GROUPS OF 20
  // floor(x/20) is floor(floor(x/4) * 205 / 1024), exact for x below 512.
  tone_t half_tone;

  assign half_tone.group = 6'((15'(pair_total[8:2]) * 15'd205) >> 10);
  assign half_tone.offset = 5'(pair_total - 9'(half_tone.group) * 9'd20);

  // CURRENT PAIR
  tone_t tone1;

  always_comb begin
    if (dcm) begin
      tone1 = partner;
    end else if (last_row) begin
      tone1 = column_next;
    end else begin
      tone1 = step(tone0, distance_step);
    end
  end

  assign pair_ready = generated != pair_total;

  // CHUNK FORM OF THE WALK
  // The chunks-of-nine rule holds only without DCM and with D_TM = 9, so this copy of the walk
  // takes the low bits of the steps (9 and 18, or 1 and 2 in a single row) and ignores the DCM partner.
  chunk_tone_t chunk_tone0;
  chunk_tone_t chunk_column_next;
  chunk_tone_t chunk_tone1;
  chunk_tone_t chunk_tone0_next;

  assign chunk_column_next = '{chunk: 6'd0, position: column_next.offset};
  assign chunk_tone1 = last_row ? chunk_column_next : advance(chunk_tone0, distance_step.offset);

  always_comb begin
    if (last_row) begin
      chunk_tone0_next = advance(chunk_column_next, distance_step.offset);
    end else if (next_to_last_row) begin
      chunk_tone0_next = chunk_column_next;
    end else begin
      chunk_tone0_next = advance(chunk_tone0, pair_step.offset);
    end
  end

  // NEXT PAIR
  tone_t      tone0_next;
  tone_t      partner_next;
  tone_t      partner_base_next;
  logic [9:0] row_next;
  logic       column_change;

  always_comb begin
    tone0_next = step(tone0, pair_step);
    partner_next = step(partner, distance_step);
    partner_base_next = partner_base;
    row_next = row + 10'd2;
    column_change = 1'b0;
    if (dcm) begin
      row_next = row + 10'd1;
      if (last_row) begin
        tone0_next = column_next;
        partner_base_next = step(partner_base, ONE_STEP);
        partner_next = partner_base_next;
        row_next = '0;
        column_change = 1'b1;
      end
    end else if (last_row) begin
      tone0_next = step(column_next, distance_step);
      row_next = 10'd1;
      column_change = 1'b1;
    end else if (next_to_last_row) begin
      tone0_next = column_next;
      row_next = '0;
      column_change = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tone0 <= '0;
      partner <= half_tone;
      partner_base <= half_tone;
      row <= '0;
      column_next <= '{group: 6'd0, offset: 5'd1};
      last_row <= rows == 10'd1 && !single_row;
      next_to_last_row <= rows == 10'd2;
      generated <= '0;
      chunk_tone0 <= '0;
      nine <= !dcm && distance == 5'd9;
      distance_step <= distance_step_next;
      pair_step <= pair_step_next;
    end else if (load) begin
      tone0 <= tone0_next;
      chunk_tone0 <= chunk_tone0_next;
      partner <= partner_next;
      partner_base <= partner_base_next;
      row <= row_next;
      if (column_change) begin
        column_next <= step(column_next, ONE_STEP);
      end
      last_row <= row_next == rows - 10'd1;
      next_to_last_row <= row_next == rows - 10'd2;
      generated <= generated + 9'd1;
    end
  end

  // REQUEST STAGE
  location_t location0;
  location_t location1;
  logic      straddle;
  logic      same_word;

  assign location0 = locate(tone0, chunk_tone0, dcm, nine);
  assign location1 = locate(tone1, chunk_tone1, dcm, nine);
  assign straddle = !dcm && last_row;
  assign same_word = tone0.group == tone1.group && tone0.offset[4:1] == tone1.offset[4:1];

  always_ff @(posedge clk) begin
    if (load) begin
      request_first <= generated == 9'd0;
      request_last <= generated == pair_total - 9'd1;
      request_straddle <= straddle;
      request_same_word <= same_word;
      request_two_cycle <= !straddle && !same_word && location0.bank == location1.bank;
      request_column_top <= row == 10'd0;
      {request_bank0, request_address0, request_half0, request_index0} <= location0;
      {request_bank1, request_address1, request_half1, request_index1} <= location1;
    end
  end

endmodule
