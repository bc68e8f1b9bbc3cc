// Symbol sequencer that follows every stream at the west input stage and starts or drops each symbol once.
module rud_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       packet_start,
  input  logic [3:0] active_subblocks,

  input  logic [7:0] tone_valid,       // west input registers
  input  logic [7:0] tone_sop,

  output logic [7:0] forward_valid,    // to the first spine stage, with the tones
  output logic [7:0] forward_slot,

  output logic       sym_start,
  output logic       sym_drop,
  output logic       sym_slot,
  output logic       sym_first
);

  localparam int STREAMS = 8;
  localparam logic [9:0] LAST_BUT_ONE = 10'd1022;   // tones counted before the last of 1,024
  localparam logic [8:0] SKEW_LIMIT = 9'd256;

  // A stream's latest symbol, counted from the symbol being collected
  localparam logic [8:0] BEHIND = 9'd0;
  localparam logic [8:0] CURRENT = 9'd1;
  localparam logic [8:0] NEXT = 9'd2;
  localparam logic [8:0] AFTER_NEXT = 9'd3;
  localparam logic [8:0] FARTHEST = 9'd511;

  // STATE
  logic             start_pending;              // packet start, registered at the west end
  logic [7:0]       stream_active;
  logic [7:0]       stream_busy;                // inside a symbol, between fft_sop and its last tone
  logic [7:0]       stream_orphan;              // the symbol lacks its fft_sop, so its tones are discarded
  logic [7:0]       stream_last;                // the next tone ends the symbol
  logic [7:0]       stream_stray;               // the symbol began with a tone without fft_sop
  logic [7:0]       stream_short;               // at most 256 tones of the symbol sent
  logic [7:0]       stream_late;                // began its symbol after another stream had sent 256 tones of it
  logic [8:0]       stream_position [STREAMS];
  logic [9:0]       stream_count [STREAMS];

  logic             collect_first;
  logic             current_named;              // an active stream's fft_sop has given the symbol its slot
  logic             current_slot;
  logic             next_named;
  logic             next_slot;
  logic             after_named;
  logic             after_slot;
  logic [8:0]       after_position;             // latest symbol begun past the next one
  logic             last_slot;                  // slot named most recently
  logic [1:0]       slot_pending;               // named, and its start or drop not yet sent
  logic             reading_valid;              // a started slot that may still be read
  logic             reading_slot;
  logic             flush_next;                 // drop of the symbol after the collected one, at packet start
  logic             flush_slot;
  logic             current_dropped;            // the collected symbol's sym_drop has been sent
  logic             doomed_current;             // a fault was seen in this symbol before it was collected
  logic             doomed_next;
  logic             doomed_after_next;
  logic             current_ended;              // an active stream has sent the collected symbol's last tone
  logic             skew_running;
  logic [8:0]       skew_count;
  logic             skew_expired;

  // STREAM EVENTS
  logic [8:0] new_position [STREAMS];
  logic [7:0] begins;
  logic [7:0] continues;
  logic [7:0] moves;
  logic [7:0] holds;
  logic [7:0] skips;
  logic [7:0] at_after;
  logic [7:0] beyond;
  logic [7:0] cut_short;
  logic [7:0] missing_sop;
  logic [7:0] deep_current;
  logic [7:0] deep_next;
  logic [7:0] started_early;
  logic [7:0] rematch;
  logic [7:0] delivered;
  logic [7:0] fault_current;
  logic [7:0] fault_next;
  logic [7:0] fault_after_direct;
  logic [7:0] opens_after_stray;
  logic       extend;
  logic [8:0] after_target;                     // the latest symbol past the next one, after this cycle

  // An active stream that has sent more than 256 tones of its symbol, or
  // has ended it, is deep in that symbol.
  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      deep_current[p] = stream_active[p] & (stream_position[p] == CURRENT) & (~stream_busy[p] | ~stream_short[p]);
      deep_next[p] = stream_active[p] & (stream_position[p] == NEXT) & (~stream_busy[p] | ~stream_short[p]);
    end
  end

  // Streams are matched to symbols by time. Once an active stream has sent
  // the collected symbol's last tone, a stream that has not begun it could
  // not end 1,024 tones within the skew bound, so its next symbol is the one
  // after. An fft_sop that cuts short a symbol opened by a tone without
  // fft_sop begins that same symbol, which the stray tone has already cost,
  // while no other active stream has sent more than 256 of that symbol's
  // tones, and otherwise the symbol after it, since it could not begin that
  // symbol within the skew bound. The collected symbol's last tone counts
  // as well, even when the stream that sent it has moved on. How far the
  // other streams are into a symbol is followed at the collected symbol and
  // the next one, as for a late start (begins_late); a stray symbol further
  // ahead is held.
  // A stream that began the collected symbol after another active stream had
  // sent more than 256 of its tones, and has itself sent at most 256 by then,
  // has skipped it and begun the one after early, so it is moved on to that
  // one. A stream that began it in time and was cut stays, and its next
  // fft_sop decides the cut.
  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      begins[p] = tone_valid[p] & tone_sop[p];
      continues[p] = tone_valid[p] & ~tone_sop[p];
      moves[p] = begins[p] | (continues[p] & ~stream_busy[p]);
      holds[p] = stream_busy[p] & stream_stray[p] & (stream_position[p] != BEHIND)
               & ~(current_ended & (stream_position[p] == CURRENT))
               & ~((stream_position[p] == CURRENT) & (|(deep_current & ~(8'd1 << p))))
               & ~((stream_position[p] == NEXT) & (|(deep_next & ~(8'd1 << p))));
      skips[p] = current_ended & (stream_position[p] == BEHIND);
      at_after[p] = moves[p] & ~holds[p] & (stream_position[p] == after_position);
    end
  end

  // A stream that begins a symbol past the latest one opens it as the new
  // latest, and the symbols between the next one and it are all dropped,
  // since that stream cut each of them. Past the farthest position a stream
  // is held and its tones are refused.
  assign extend = ~start_pending & (after_position != FARTHEST) & (|(stream_active & at_after));
  assign after_target = extend ? after_position + 9'd1 : after_position;

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      if (holds[p]) begin
        new_position[p] = stream_position[p];
      end else if (skips[p]) begin
        new_position[p] = NEXT;
      end else if (at_after[p] & ~extend) begin
        new_position[p] = stream_position[p];
      end else begin
        new_position[p] = stream_position[p] + 9'd1;
      end
      beyond[p] = begins[p] & at_after[p] & ~extend;
      opens_after_stray[p] = extend & stream_active[p] & at_after[p] & ~begins[p];
      cut_short[p] = stream_active[p] & begins[p] & stream_busy[p] & ~holds[p];
      missing_sop[p] = stream_active[p] & continues[p] & ~stream_busy[p];
      started_early[p] = current_ended & stream_active[p] & stream_busy[p] & stream_short[p] & stream_late[p]
                       & (stream_position[p] == CURRENT);
      rematch[p] = started_early[p] & ~begins[p];
    end
  end

  // A cut counts against the stream's own symbol, a missing fft_sop against
  // the one after it, and a skip against the collected one. A re-match costs
  // both, since the stream has written tones of the later symbol into the
  // collected one's slot. Faults of a symbol behind the collected one, and of
  // one already dropped between the next and the latest, are void.
  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      delivered[p] = (stream_position[p] >= NEXT)
                   | ((stream_position[p] == CURRENT) & (~stream_busy[p] | (continues[p] & stream_last[p])));
      fault_current[p] = (cut_short[p] & (stream_position[p] == CURRENT)) | (missing_sop[p] & (stream_position[p] == BEHIND))
                       | (stream_active[p] & begins[p] & skips[p]) | rematch[p];
      fault_next[p] = (cut_short[p] & (stream_position[p] == NEXT)) | (missing_sop[p] & ((stream_position[p] == CURRENT) | skips[p]))
                    | rematch[p];
      fault_after_direct[p] = (stream_active[p] & beyond[p])
                            | (missing_sop[p] & (stream_position[p] >= NEXT) & (stream_position[p] + 9'd1 == after_position));
    end
  end

  // DECISION
  // A symbol is dropped as soon as a fault is seen, but it stays the
  // collected one until every active stream has moved past it or the skew
  // bound runs out. Streams that begin it late are then still counted in
  // step with the others. At packet start the collected symbol is dropped
  // if a stream has begun it, and the one after it in the next cycle.
  logic all_delivered;
  logic fault_drop;
  logic flush_current;
  logic drop;
  logic complete;
  logic advance;
  logic any_delivered;
  logic current_begun;
  logic next_begun;
  logic drop_slot;

  assign all_delivered = (|stream_active) & (&(delivered | ~stream_active));
  assign fault_drop = ~current_dropped & ~flush_next & ((|fault_current) | doomed_current | skew_expired);
  assign complete = all_delivered & ~current_dropped & ~fault_drop & ~flush_next;
  logic [7:0] past_behind;
  logic [7:0] past_current;

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      past_behind[p] = stream_position[p] != BEHIND;
      past_current[p] = stream_position[p] >= NEXT;
    end
  end

  assign current_begun = |(stream_active & past_behind);
  assign next_begun = |(stream_active & past_current);
  assign flush_current = start_pending & ~current_dropped & current_begun & ~complete & ~fault_drop;
  assign drop = fault_drop | flush_current | flush_next;
  assign advance = all_delivered | skew_expired;
  assign any_delivered = |(delivered & stream_active);

  // A drop of a symbol without a slot names one that no other symbol holds.
  assign drop_slot = flush_next ? flush_slot : (current_named | ~slot_pending[current_slot]) ? current_slot : ~current_slot;

  // SLOT NAMING
  // A symbol takes its slot at the first fft_sop of an active stream: a slot
  // that holds no other symbol and is not being read, the one not named last
  // if both are free. A drop frees its slot in its own cycle. A started slot
  // counts as read until an active stream ends a later symbol, which cannot
  // happen before the longest read is over.
  logic [1:0] slot_free;
  logic       candidate;
  logic       none_free;
  logic [7:0] enters_current;
  logic [7:0] enters_next;
  logic [7:0] enters_after;
  logic [7:0] enters_between;
  logic [7:0] fault_after_next;
  logic [7:0] suppress;
  logic       release_next;
  logic       release_after;
  logic       after_open;
  logic       after_granted;
  logic       after_doomed;
  logic       name_current;
  logic       name_next;
  logic       name_after;
  logic       any_last;

  // A symbol after the collected one gives up its slot in the cycle in which
  // its drop is decided, although its sym_drop waits for its turn.
  assign release_next = next_named & (|fault_next);
  assign release_after = after_named & (extend | (|fault_after_direct));

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = ~(reading_valid & (reading_slot == 1'(s)))
                   & (~slot_pending[s] | (drop & (drop_slot == 1'(s))) | (release_next & (next_slot == 1'(s)))
                      | (release_after & (after_slot == 1'(s))));
    end
  end

  assign candidate = slot_free[~last_slot] ? ~last_slot : last_slot;
  assign none_free = ~|slot_free;
  assign any_last = |(stream_active & continues & stream_busy & stream_last);

  // The latest symbol past the next one takes a slot only once the drop of
  // the symbol before it is decided, and only while the collected symbol
  // holds its own or is dropped, so that one symbol at most is named in a
  // cycle. The symbols between the next one and the latest are dropped
  // already.
  assign after_open = (current_named | current_dropped | drop)
                    & (extend | (after_position != AFTER_NEXT) | doomed_next | (|fault_next));
  assign after_granted = (after_named & ~extend) | (after_open & ~none_free);
  assign after_doomed = extend ? |opens_after_stray : (doomed_after_next | (|fault_after_direct));

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      enters_current[p] = begins[p] & (start_pending | (new_position[p] == CURRENT));
      enters_next[p] = begins[p] & ~start_pending & (new_position[p] == NEXT);
      enters_after[p] = begins[p] & ~start_pending & (new_position[p] == after_target) & ~beyond[p];
      enters_between[p] = begins[p] & ~start_pending & (new_position[p] >= AFTER_NEXT) & (new_position[p] < after_target);
      fault_after_next[p] = (extend ? opens_after_stray[p] : fault_after_direct[p])
                          | (stream_active[p] & enters_after[p] & ~after_granted);
    end
  end

  // A symbol that is dropped by the cycle of a stream's fft_sop is not
  // forwarded on that stream, so that a partition never starts writing a
  // symbol whose drop follows one cycle behind. A drop one cycle after an
  // fft_sop of the same slot is then always the previous symbol's.
  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      suppress[p] = ~start_pending & begins[p]
                  & ((enters_current[p] & (current_dropped | drop))
                   | (enters_next[p] & (doomed_next | (|fault_next) | (~next_named & none_free)))
                   | (enters_after[p] & (after_doomed | ~after_granted))
                   | beyond[p] | enters_between[p]);
    end
  end

  assign name_current = ~current_named & (|(stream_active & enters_current & ~suppress));
  assign name_next = ~next_named & (|(stream_active & enters_next & ~suppress));
  assign name_after = (~after_named | extend) & (|(stream_active & enters_after & ~suppress));

  // FORWARDED TONES
  // Tones of a stream that lacks its fft_sop stop here, and so do those of a
  // symbol that was dropped before the stream began it.
  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      forward_valid[p] = tone_valid[p] & ((tone_sop[p] & ~suppress[p]) | (~tone_sop[p] & stream_busy[p] & ~stream_orphan[p]));
      if (enters_after[p]) begin
        forward_slot[p] = (after_named & ~extend) ? after_slot : candidate;
      end else if (enters_next[p]) begin
        forward_slot[p] = next_named ? next_slot : candidate;
      end else begin
        forward_slot[p] = (current_named & ~start_pending) ? current_slot : candidate;
      end
    end
  end

  // STREAM UPDATE
  logic [8:0] moved_position [STREAMS];
  logic [7:0] begins_late;

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      begins_late[p] = ~start_pending
                     & (((new_position[p] == CURRENT) & (|(deep_current & ~(8'd1 << p))))
                      | ((new_position[p] == NEXT) & (|(deep_next & ~(8'd1 << p)))));
      if (rematch[p]) begin
        moved_position[p] = NEXT;
      end else if (moves[p]) begin
        moved_position[p] = new_position[p];
      end else begin
        moved_position[p] = stream_position[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      stream_active <= '0;
      stream_busy <= '0;
      stream_orphan <= '0;
      stream_last <= '0;
      stream_stray <= '0;
      stream_short <= '0;
      stream_late <= '0;
      for (int p = 0; p < STREAMS; p++) begin
        stream_position[p] <= BEHIND;
        stream_count[p] <= '0;
      end
    end else begin
      start_pending <= packet_start;
      stream_active <= {active_subblocks, active_subblocks};
      for (int p = 0; p < STREAMS; p++) begin
        if (start_pending) begin
          stream_position[p] <= begins[p] ? CURRENT : BEHIND;
        end else if (advance && moved_position[p] != BEHIND) begin
          stream_position[p] <= moved_position[p] - 9'd1;
        end else begin
          stream_position[p] <= moved_position[p];
        end
        if (begins[p]) begin
          stream_busy[p] <= 1'b1;
          stream_orphan[p] <= suppress[p];
          stream_last[p] <= 1'b0;
          stream_stray[p] <= 1'b0;
          stream_short[p] <= 1'b1;
          stream_late[p] <= begins_late[p];
          stream_count[p] <= 10'd1;
        end else if (continues[p] && stream_busy[p]) begin
          stream_busy[p] <= ~stream_last[p];
          stream_orphan[p] <= (stream_orphan[p] | start_pending) & ~stream_last[p];
          stream_last[p] <= (stream_count[p] == LAST_BUT_ONE);
          stream_stray[p] <= stream_stray[p] & ~stream_last[p];
          stream_short[p] <= ~stream_count[p][9] & ~stream_count[p][8];
          stream_count[p] <= stream_count[p] + 10'd1;
        end else if (start_pending) begin
          stream_orphan[p] <= stream_busy[p];
        end else if (continues[p]) begin
          stream_busy[p] <= 1'b1;
          stream_orphan[p] <= 1'b1;
          stream_last[p] <= 1'b0;
          stream_stray[p] <= 1'b1;
          stream_short[p] <= 1'b1;
          stream_late[p] <= 1'b0;
          stream_count[p] <= 10'd1;
        end
      end
    end
  end

  // COLLECTOR UPDATE
  // A packet start is applied at the end of its cycle, so that it stays off
  // the decision path. Tones of the old packet in that cycle are judged as
  // before it. When the collected symbol moves on, the latest symbol becomes
  // the next one if it was just past it, and otherwise the first of the
  // dropped symbols between them does.
  logic after_is_third;
  logic doomed_after_kept;

  assign after_is_third = after_target == AFTER_NEXT;
  assign doomed_after_kept = (doomed_after_next & ~extend) | (|fault_after_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_first <= 1'b1;
      current_dropped <= 1'b0;
      doomed_current <= 1'b0;
      doomed_next <= 1'b0;
      doomed_after_next <= 1'b0;
      after_position <= AFTER_NEXT;
      flush_next <= 1'b0;
      flush_slot <= 1'b0;
    end else if (start_pending) begin
      collect_first <= 1'b1;
      current_dropped <= 1'b0;
      doomed_current <= 1'b0;
      doomed_next <= 1'b0;
      doomed_after_next <= 1'b0;
      after_position <= AFTER_NEXT;
      flush_next <= next_begun;
      flush_slot <= next_named ? next_slot : ~drop_slot;
    end else if (advance && !flush_next) begin
      collect_first <= 1'b0;
      current_dropped <= 1'b0;
      doomed_current <= doomed_next | (|fault_next);
      doomed_next <= after_is_third ? doomed_after_kept : 1'b1;
      doomed_after_next <= after_is_third ? 1'b0 : doomed_after_kept;
      after_position <= after_is_third ? AFTER_NEXT : after_target - 9'd1;
      flush_next <= 1'b0;
    end else begin
      current_dropped <= current_dropped | fault_drop;
      doomed_current <= flush_next & (doomed_current | (|fault_current));
      doomed_next <= doomed_next | (|fault_next);
      doomed_after_next <= doomed_after_kept;
      after_position <= after_target;
      flush_next <= 1'b0;
    end
  end

  // SLOT STATE
  logic       next_current_named;
  logic       next_current_slot;
  logic [1:0] pending_cleared;

  always_comb begin
    pending_cleared = slot_pending;
    if (complete) begin
      pending_cleared[current_slot] = 1'b0;
    end
    if (drop) begin
      pending_cleared[drop_slot] = 1'b0;
    end
    if (release_next) begin
      pending_cleared[next_slot] = 1'b0;
    end
    if (release_after || (start_pending && after_named)) begin
      pending_cleared[after_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_named <= 1'b0;
      current_slot <= 1'b0;
      next_named <= 1'b0;
      next_slot <= 1'b1;
      after_named <= 1'b0;
      after_slot <= 1'b0;
      last_slot <= 1'b1;
      slot_pending <= '0;
      reading_valid <= 1'b0;
      reading_slot <= 1'b0;
    end else begin
      slot_pending <= pending_cleared;
      if (name_current || name_next || name_after) begin
        slot_pending[candidate] <= 1'b1;
        last_slot <= candidate;
      end

      // The symbol after next was left unnamed at a packet start, so its
      // slot is released there without a command and counts in neither packet.
      if (start_pending) begin
        current_named <= name_current;
        current_slot <= candidate;
        next_named <= 1'b0;
        after_named <= 1'b0;
      end else if (advance && !flush_next) begin
        current_named <= (next_named & ~release_next) | name_next;
        if (name_next) begin
          current_slot <= candidate;
        end else if (next_named) begin
          current_slot <= next_slot;
        end else begin
          current_slot <= (current_dropped | drop) ? current_slot : ~current_slot;
        end
        if (after_is_third) begin
          next_named <= (after_named & ~release_after) | name_after;
          if (name_after) begin
            next_slot <= candidate;
          end else if (after_named) begin
            next_slot <= after_slot;
          end
          after_named <= 1'b0;
        end else begin
          next_named <= 1'b0;
          if (name_after) begin
            after_named <= 1'b1;
            after_slot <= candidate;
          end else if (release_after) begin
            after_named <= 1'b0;
          end
        end
      end else begin
        if (name_current) begin
          current_named <= 1'b1;
          current_slot <= candidate;
        end
        if (name_next) begin
          next_named <= 1'b1;
          next_slot <= candidate;
        end else if (release_next) begin
          next_named <= 1'b0;
        end
        if (name_after) begin
          after_named <= 1'b1;
          after_slot <= candidate;
        end else if (release_after) begin
          after_named <= 1'b0;
        end
      end

      if (complete) begin
        reading_valid <= 1'b1;
        reading_slot <= current_slot;
      end else if (any_last) begin
        reading_valid <= 1'b0;
      end
    end
  end

  // SKEW BOUND
  // The count starts when an active stream has delivered the collected
  // symbol, by its last tone or by beginning a later symbol. At 257 cycles
  // the symbol is dropped, even if the last stream ends in that cycle.
  logic [7:0] ends_current;
  logic [7:0] ends_next;

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      ends_current[p] = stream_active[p] & continues[p] & stream_busy[p] & stream_last[p] & (stream_position[p] == CURRENT);
      ends_next[p] = stream_active[p] & continues[p] & stream_busy[p] & stream_last[p] & (stream_position[p] == NEXT);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_pending || flush_next) begin
      current_ended <= 1'b0;
    end else if (advance) begin
      current_ended <= |ends_next;
    end else begin
      current_ended <= current_ended | (|ends_current);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew_running <= 1'b0;
      skew_count <= '0;
      skew_expired <= 1'b0;
    end else if (advance || start_pending || flush_next) begin
      skew_running <= 1'b0;
      skew_count <= '0;
      skew_expired <= 1'b0;
    end else if (any_delivered || skew_running) begin
      skew_running <= 1'b1;
      skew_count <= skew_count + 9'd1;
      skew_expired <= (skew_count == SKEW_LIMIT);
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_start <= 1'b0;
      sym_drop <= 1'b0;
      sym_slot <= 1'b0;
      sym_first <= 1'b0;
    end else begin
      sym_start <= complete;
      sym_drop <= drop;
      sym_slot <= complete ? current_slot : drop_slot;
      sym_first <= collect_first & ~flush_next & ~flush_current;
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
  // A symbol starts one cycle behind the tone that completes it.
  a_start_behind_tone: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    !sym_start || $past(|(continues & stream_busy & stream_last)));
  a_one_command: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    !(sym_start && sym_drop));

  // At most one symbol is named in a cycle, and a started slot is one that was named.
  a_one_naming: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    $onehot0({name_current, name_next, name_after}));
  a_start_named: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    !complete || (current_named && slot_pending[current_slot]));

  // A symbol whose drop is decided holds no slot, only one symbol waits
  // beyond the collected one with a slot, and a drop without a slot finds
  // one that no symbol holds.
  a_decided_unnamed: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    !(next_named && doomed_next) && !(after_named && doomed_after_next));
  a_one_waiting: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    !(next_named && after_named));
  a_unheld_drop_slot: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    !(drop && !flush_next && !current_named && slot_pending[drop_slot]));

  // No active stream is counted past the latest symbol.
  logic within_latest;

  always_comb begin
    within_latest = 1'b1;
    for (int p = 0; p < STREAMS; p++) begin
      if (stream_active[p] && stream_position[p] > after_position) begin
        within_latest = 1'b0;
      end
    end
  end

  a_within_latest: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    within_latest);

  // A stream that has begun the following symbol early is moved on at once.
  a_rematch_at_once: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    !(|(started_early & $past(started_early))));

  // The skew count stays within its bound, with the expiry flag in agreement.
  logic skew_settled;

  assign skew_settled = (skew_count <= SKEW_LIMIT + 9'd1) && (skew_expired == (skew_count == SKEW_LIMIT + 9'd1));

  a_no_skew_overrun: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
    skew_settled);

endmodule
