=====================================
Ternion-RUD interface specification
=====================================

This document gives every port and register of both levels, and the rules of
each bus, fully enough to verify the block from. Arithmetic, the tone plan
and the latency budgets are in the specification (doc/specification.rst).
All buses are sampled on the rising edge of their clock. Multi-bit complex
values put I in the low half and Q in the high half, both two's complement.

Block ports (``ternion_rud``)
=============================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``fft_valid``
     - in
     - 8
     - clk
     - a tone of stream ``p`` is present
   * - ``fft_sop``
     - in
     - 8
     - clk
     - first tone of a symbol on stream ``p``, with ``fft_valid[p]``
   * - ``fft_data``
     - in
     - 256
     - clk
     - tone of stream ``p`` in bits ``32p+31 : 32p`` (I 16, Q 16)
   * - ``pilot_ref_valid``
     - in
     - 1
     - clk
     - a reference write
   * - ``pilot_ref_partition``
     - in
     - 3
     - clk
     - partition ``p`` that takes it
   * - ``pilot_ref_index``
     - in
     - 4
     - clk
     - correlated pilot ``c``
   * - ``pilot_ref_data``
     - in
     - 32
     - clk
     - channel estimate at that pilot (I 16, Q 16)
   * - ``sig_valid``
     - in
     - 1
     - clk
     - a signaling field
   * - ``sig_field``
     - in
     - 4
     - clk
     - field code
   * - ``sig_value``
     - in
     - 16
     - clk
     - field value
   * - ``sig_done``
     - in
     - 1
     - clk
     - end of the signaling fields; starts a packet
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB (AMBA APB protocol specification, APB3 transfers)
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, 0 with ``apb_pslverr``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer failed
   * - ``eq_valid``
     - out
     - 4
     - clk
     - lane ``s`` holds a pair
   * - ``eq_sop``, ``eq_eop``
     - out
     - 4
     - clk
     - first and last pair of a symbol on lane ``s``, low without
       ``eq_valid[s]``
   * - ``eq_data``
     - out
     - 512
     - clk
     - lane ``s`` in bits ``128s+127 : 128s``: chain 0 first and second
       tone, then chain 1 first and second tone, 32 bits each
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36 each
     - clk, pclk
     - chains ``4p`` to ``4p+3`` are partition ``p``'s, 32 to 34 the
       top's ``clk`` chains, 35 the ``pclk`` chain

FFT streams
-----------

- A symbol is exactly 1,024 tones per stream, tone index 0 first, at most
  one tone a cycle, with gaps allowed and no back-pressure. ``fft_sop[p]``
  comes with the first tone.
- The FFT delivers the eight streams aligned. The last tones of one symbol
  on any two active streams lie at most 256 cycles apart.
- Streams are matched to symbols by time. An ``fft_sop`` that comes after
  another active stream has sent the last tone of the symbol being
  collected begins the symbol after it, if its own stream has not begun
  that symbol. A stream that began the collected symbol after another
  active stream had sent more than 256 of its tones, and that has sent no
  more than 256 of its own by then, has skipped it, so that symbol and the
  next are dropped and the stream is in step from the one after. A stream
  that began the symbol with the others and was cut stays in it. A
  tone between symbols drops its stream's next symbol, and the stream's
  following ``fft_sop`` begins the same symbol while no other active stream
  has sent more than 256 of its tones, and otherwise the symbol after it
  (specification, "Symbols and slots").
- A symbol is dropped in every partition, and ``EVENTS.SYMBOL_DROPPED`` is
  set, when a stream cuts it short, lacks its ``fft_sop``, or breaks the
  skew bound (specification, "Symbols and slots"). Every other symbol is
  delivered on the equalizer port.
- Streams of partitions with no RU tones in the packet are ignored: their
  faults drop nothing, and their partitions write nothing and set no
  status. Such a stream may also stay silent for the whole packet; its
  partitions then read nothing (specification, "Configuration and
  descriptors").
- After ``sig_done`` the first data symbol's ``fft_sop`` may come no
  earlier than 512 cycles later, so that the RU decode has written every
  descriptor. A symbol that starts earlier uses the descriptor that the
  partition held at its ``fft_sop``.
- ``sig_done`` of a packet comes no earlier than 540 cycles after the last
  tone of the previous packet, so that the previous packet's last symbol
  has been read. Between packets on air there are many thousand cycles. A
  symbol still in collection at ``sig_done`` belongs to the old packet and
  is dropped, and ``EVENTS.SYMBOL_DROPPED`` is set (specification, "Packet
  start").

Pilot references
----------------

One write a cycle sets entry ``pilot_ref_index`` of partition
``pilot_ref_partition``. References are loaded once per packet, after
``sig_done`` and before the last tone of the packet's first data symbol. A
write sets both the loaded and the rotated reference (specification,
"Pilot correlator"). A write in the same cycle as the correlator reads that
entry gives the correlator the old value; the write takes effect for the
next symbol.

Signaling fields
----------------

``sig_valid`` writes ``sig_value`` into the field that ``sig_field`` names.
Fields keep their value until written again or the core is reset (reset
value 0). ``sig_done`` starts a packet and the RU decode, from the fields as
they stand in that cycle; a ``sig_valid`` in the same cycle is taken first.
The signaling decoder upstream finds this station's user field and its RU,
so the port carries the RU itself. Unused codes are ignored.

.. list-table::
   :header-rows: 1

   * - Code
     - Field
     - Bits
     - Meaning
   * - 0
     - ``BANDWIDTH``
     - 2:0
     - 2: 80 MHz, 3: 160 MHz, 4: 320 MHz; others unsupported
   * - 1
     - ``PUNCTURING``
     - 15:0
     - bit ``i`` set: 20 MHz channel ``i`` (242-tone block ``i mod 4`` of
       subblock ``floor(i/4)``) is punctured
   * - 2
     - ``RU_ALLOCATION``
     - 3:0, 11:4
     - RU kind, and index within the 320 MHz channel
   * - 3
     - ``DCM``
     - 0
     - dual-carrier modulation
   * - 4
     - ``PILOT_OFFSET``
     - 6:0
     - pilot-sequence offset ``z``

Bits outside those listed are ignored.

.. list-table:: RU kinds
   :header-rows: 1

   * - Kind
     - RU
     - Index
     - Where
   * - 0
     - RU26
     - 0 to 143
     - block ``index / 9``, local ``index mod 9``
   * - 1
     - RU52
     - 0 to 63
     - block ``index / 4``, local ``index mod 4``
   * - 2
     - RU106
     - 0 to 31
     - block ``index / 2``, local ``index mod 2``
   * - 3
     - RU242
     - 0 to 15
     - block ``index``
   * - 4
     - RU484
     - 0 to 7
     - subblock ``index / 2``, half ``index mod 2``
   * - 5
     - RU996
     - 0 to 3
     - subblock ``index``
   * - 6
     - RU2x996
     - 0 to 1
     - subblocks ``2*index`` and ``2*index + 1``
   * - 7
     - RU4x996
     - 0
     - every subblock
   * - 8
     - MRU52+26
     - 0 to 31
     - block ``index / 2``, local ``index mod 2``
   * - 9
     - MRU106+26
     - 0 to 31
     - block ``index / 2``, local ``index mod 2``
   * - 10
     - MRU484+242
     - 0 to 15
     - subblock ``index / 4``, without block ``index mod 4``

Block ``g`` of the channel is block ``g mod 4`` of subblock ``floor(g/4)``.
Puncturing applies to kinds 5 to 7 only, and must be 0 for the others.
There, each subblock keeps its unpunctured 242-tone blocks: all four give
RU996, three give MRU484+242, blocks 0 and 1 or 2 and 3 give RU484, one
gives RU242, and none leaves the subblock inactive. Any other pattern, an
RU outside the bandwidth (subblocks 0 and 1 at 160 MHz, subblock 0 at
80 MHz), an index out of range, or an unsupported kind or bandwidth is
unsupported: every subblock is inactive and
``EVENTS.ALLOCATION_ERROR`` is set. Puncturing bits of subblocks outside
the RU are ignored.

Equalizer lanes
---------------

Lane ``s`` carries subblock ``s``: each cycle with ``eq_valid[s]``, one pair
of tones from chain 0 and the same pair from chain 1. The pairs of a symbol
come in LDPC order (specification, "Gather"), ``eq_sop[s]`` with the first
and ``eq_eop[s]`` with the last. The lanes of an RU that spans subblocks
start in the same cycle; lanes whose subblocks carry the same RU shape run
in step to the end, and a lane with fewer pairs or more two-read pairs (for
example MRU484+242 in a punctured 4x996) ends at its own cycle. Symbols leave in the order in which they were completed. A symbol of
RU996 leaves its last pair at most 540 cycles after its last tone was
registered (specification, "Pipeline and latency budgets").

APB registers
=============

APB-side registers answer with no wait state. Core-side registers take the
handshake and answer with ``apb_pready`` low for a few ``pclk`` cycles.
Addresses not listed read 0 and ignore writes, without an error. Reserved
bits read 0. Every transfer completes exactly once. A transfer that
completes with ``apb_pslverr = 1`` returns ``apb_prdata = 0`` and changes
nothing, except a write that a core reset interrupts after the core has
answered it (see "Requests that meet").

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Side
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x5255_0100
   * - 0x004
     - ``STATUS``
     - W1C
     - APB
     - bit 0 ``CORE_RESET`` (0): the core was reset
   * - 0x008
     - ``EVENTS``
     - W1C
     - core
     - bit 0 ``SYMBOL_DROPPED``, bit 1 ``PARTITION_ERROR``, bit 2
       ``ALLOCATION_ERROR``, bit 3 ``LOOP_HOLD`` (all 0); 31:4 reserved.
       ECO revision: bit 4 ``TRACKING_LOST`` (0), 31:5 reserved
   * - 0x00C
     - ``PARTITION_STATUS``
     - RO
     - core
     - bits ``4p+3 : 4p``: partition ``p``'s ``status``
   * - 0x010
     - ``LOOP_CONTROL``
     - RW
     - core
     - bit 0 ``PHASE_ENABLE`` (1), bit 1 ``SLOPE_ENABLE`` (1)
   * - 0x014
     - ``PHASE_GAIN``
     - RW
     - core
     - 15:0 ``KP`` (0x8000), 31:16 ``KI`` (0)
   * - 0x018
     - ``SLOPE_GAIN``
     - RW
     - core
     - 15:0 ``KP`` (0), 31:16 ``KI`` (0)
   * - 0x01C
     - ``HOLD_FLOOR``
     - RW
     - core
     - 26:0 (0x100)
   * - 0x020
     - ``LOOP_STATE``
     - RO
     - core
     - 15:0 ``corr_phase``, 31:16 ``corr_slope[15:0]`` of the last update,
       0 from ``sig_done`` until the packet's first update
   * - 0x024
     - ``LOOP_SLOPE``
     - RO
     - core
     - 17:0 ``corr_slope`` of the last update, sign-extended through bit 31,
       0 from ``sig_done`` until the packet's first update
   * - 0x800 to 0xFFC
     - ``CONFIG_WINDOW``
     - WO
     - core
     - a write sets configuration address ``paddr[7:2]`` of partition
       ``paddr[10:8]`` to ``pwdata[15:0]``; reads return 0 (an error while
       the core is in reset, as for every core-side address). Both
       partitions of a subblock (``s`` and ``4 + s``) must hold the same
       descriptor.

Every core reset sets ``STATUS.CORE_RESET``, power-on included, so the bit
reads 1 after power-on. The core's flag reaches the APB side
through the APB reset synchronizer and the flag's own synchronizer, so the
bit is 1 from the fifth rising ``pclk`` edge after ``presetn`` rises. A read
returns the bit as it stands in its setup phase: a read whose setup phase
is at the sixth rising edge or later returns 1, and an earlier one 0.
Firmware clears the bit by writing 1 before it relies on it.

``EVENTS`` bits are set in the core by their event (a dropped symbol, a
partition status bit that rises, an unsupported allocation, a loop hold) and
cleared by writing 1. In the ECO revision ``TRACKING_LOST`` is set when
``corr_phase`` moves by more than 4,096 units (22.5 degrees) between two
compared updates of a packet (specification, "Loss-of-tracking flag (ECO
revision)"). A partition status bit that stays set does not set
``PARTITION_ERROR`` again. The status bits are cleared through the window
(configuration address 0x3E).

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A reference write and the correlator's read of that entry, same cycle
     - The correlator gets the old value.
   * - An RU-decode write and an APB window write, both waiting
     - The arbiter alternates. The APB write waits at most two core cycles.
   * - Order of an RU-decode burst and an APB window write to the same
       partition address
     - Free. The later write wins, and either order can occur.
   * - The write slot and the read slot
     - They are always different: the sequencer names only a slot that
       holds no other symbol and is not being read (specification, "Symbols
       and slots"). An ``fft_slot`` that names the slot being read is
       refused: that symbol is not written in the partition, and status bit
       1 is set.
   * - A configuration write and ``fft_sop`` in the same cycle
     - The write lands in the staging registers after the copy, so it
       applies from the next symbol.
   * - A configuration write during a symbol
     - It applies from the next ``fft_sop``. The symbol being written and
       every symbol already buffered keep the descriptor that they were
       written with.
   * - ``sym_start`` while the gather is still reading
     - Partition status bit 0 is set. The new command is ignored, and the
       symbol count does not move.
   * - ``sym_drop`` for the slot being read
     - The symbol count moves on, and the slot and its read are left alone.
       The sequencer sends it only for a symbol that holds no slot when its
       drop is sent: one that found no free slot, or one whose slot a later
       symbol took after the drop was decided.
   * - ``sym_drop`` for the other slot while the gather is reading
     - Normal: the writer stops writing that slot and the symbol count
       moves on. A drop can come at any time while the next symbol is being
       collected.
   * - ``sym_drop`` in the cycle after an ``fft_sop`` of the same slot
     - The drop is the previous symbol's: the symbol count moves on, and
       the new symbol is written. A drop decided earlier and sent later
       never names a slot that a later symbol holds.
   * - ``sym_start`` and ``sym_drop`` in the same cycle
     - Never sent. If they come, the start wins.
   * - ``sig_valid`` and ``sig_done`` in the same cycle
     - The field is written first.
   * - A write of 1 to an ``EVENTS`` bit in the cycle that its event sets
       it (``TRACKING_LOST`` too, in the ECO revision)
     - The set wins, and the bit reads 1 afterwards.
   * - An APB access to a core-side register while the core is in reset
     - Completes with ``apb_pslverr = 1`` and changes nothing.
   * - An APB access to a core-side register pending when the core is reset
     - If the APB side takes the core's answer before it learns of the reset
       through the core reset flag, the access completes with that answer
       (a read returns the register's value, without an error), and the
       reset then returns the register to its reset value. Otherwise, and
       also when both arrive in the same ``pclk`` cycle, the access completes
       with ``apb_pslverr = 1``, whether or not the core had answered. A
       write that the core had answered may have landed, and the reset then
       returns the register to its reset value. The core does not answer the
       access after its reset. ``STATUS.CORE_RESET`` records the reset in
       both cases.
   * - An APB access in the first cycle after ``presetn`` rises
     - ``apb_pready`` stays low while the APB side leaves reset (two
       ``pclk`` cycles), then the access completes normally.
   * - A core-side access in the first cycles after ``rst_n`` rises
     - The APB side still sees the core in reset for two or three ``pclk``
       cycles and answers with ``apb_pslverr = 1``. After that the access
       waits until the handshake of the core reset flag is over, which
       takes a few ``pclk`` cycles, and then completes normally. This holds
       too after a reset so short that the APB side never sees the core in
       reset, for an access set up one and a half ``pclk`` cycles or more
       after ``rst_n`` falls.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n`` alone
     - Every core and partition register returns to its reset value:
       configuration, references, loop state, signaling fields, sequencer.
       Tones, references and signaling are ignored while the core is in
       reset and for four cycles after ``rst_n`` rises, so a symbol that
       starts then is dropped. The equalizer port is idle, and ``eq_data``
       holds the output registers' reset values, as after power-on. The APB side
       keeps working, answers core-side accesses with an error, and sets
       ``STATUS.CORE_RESET``. Firmware must then write its configuration
       again.
   * - ``presetn`` alone
     - Every APB-side register returns to its reset value, and an access in
       progress is abandoned. ``STATUS.CORE_RESET`` then reads 0 until a core
       reset sets it. ``apb_pready`` is low while the APB side is in
       reset. The core keeps the last configuration it received and keeps
       processing symbols. A core-side write that the APB side took before
       it saw the reset may still take effect.

Partition ports (``rud_partition``)
===================================

Every input is registered next to its pin and every output comes from a
register. All pins are on the south edge of the master.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, and reset synchronous to it
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - scan
   * - ``subblock``
     - in
     - 2
     - tied at the top
   * - ``fft_valid``, ``fft_sop``, ``fft_slot``, ``fft_data``
     - in
     - 1, 1, 1, 32
     - tone stream; ``fft_slot`` with ``fft_sop`` names the buffer slot
   * - ``pilot_ref_valid``, ``pilot_ref_index``, ``pilot_ref_data``
     - in
     - 1, 4, 32
     - reference writes for this partition
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 6, 16
     - write-only configuration bus
   * - ``sym_start``, ``sym_drop``, ``sym_slot``, ``sym_first``
     - in
     - 1 each
     - read or discard slot ``sym_slot``; ``sym_first`` marks the first
       data symbol of a packet
   * - ``pilot_sum_valid``, ``pilot_sum_plain``, ``pilot_sum_weighted``
     - out
     - 1, 48, 56
     - pilot correlations (I 24 and Q 24; I 28 and Q 28)
   * - ``corr_valid``, ``corr_phase``, ``corr_slope``
     - in
     - 1, 16, 18
     - total phase and slope for the symbol being read
   * - ``out_valid``, ``out_sop``, ``out_eop``, ``out_data``
     - out
     - 1, 1, 1, 64
     - two corrected tones a cycle
   * - ``status``
     - out
     - 4
     - sticky flags: 0 read overrun, 1 slot collision (a write refused or
       a start of a slot being written), 2 descriptor error, 3 correction
       without a symbol

The plan's ``chain`` input is left out: nothing in the partition depends on
the chain.

Partition configuration map
---------------------------

Writes go to staging registers, which the partition copies at each
accepted ``fft_sop``. ``PILOT_THRESHOLD``, which the pilot gating ECO adds,
is the exception: it applies from the next pilot read. Addresses not listed
are ignored. Tone indices are 0 to 1023.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Meaning
   * - 0x00
     - ``RU_CONTROL``
     - 0, 1, 8:2
     - active, DCM, pilot-sequence offset ``z``
   * - 0x01
     - ``N_SD``
     - 9:0
     - data tones
   * - 0x02
     - ``D_TM``
     - 4:0
     - tone-mapping distance (with DCM, the DCM value)
   * - 0x03
     - ``ROWS``
     - 9:0
     - ``R``
   * - 0x04
     - ``SEGMENT_COUNT``
     - 2:0
     - segments in use, 1 to 4
   * - 0x05
     - ``PILOT_COUNT``
     - 4:0
     - pilot positions in use, 0 to 24
   * - 0x06, 0x07
     - ``PILOT_USE``
     - 15:0, 7:0
     - bit ``e``: pilot position ``e`` is correlated (at most 16 set)
   * - 0x08 to 0x0B
     - ``SEGMENT_FIRST``
     - 9:0
     - first tone index of segment 0 to 3
   * - 0x0C to 0x0F
     - ``SEGMENT_LAST``
     - 9:0
     - last tone index of segment 0 to 3
   * - 0x10 to 0x27
     - ``PILOT_POSITION``
     - 9:0
     - tone index of pilot position 0 to 23, ascending
   * - 0x28
     - ``PILOT_THRESHOLD``
     - 7:0
     - pilot gating threshold ``T``, reset 0 (gates nothing); not staged
       (ECO revision, specification, "Pilot gating (ECO revision)")
   * - 0x3E
     - ``STATUS_CLEAR``
     - 3:0
     - writing 1 clears that status bit, at once

Segments are ascending and do not overlap. The partition sets status bit 2
when a symbol's data tones do not number ``N_SD``, when more than 16 pilots
are correlated, or when ``N_SD`` exceeds 980; the symbol is still written
and read. The count is checked at tone 1023, so a symbol that is cut short,
or dropped before that tone, sets no status bit for its count.

Partition timing
----------------

- A tone in the input register is written within three cycles. A word of
  the slot being read waits until the reads of that slot end, and reads
  take it from where it waits.
- The first pilot read is in the cycle after ``sym_start`` reaches the input
  register. Pilot sums leave five cycles after the last pilot read.
- ``corr_valid`` may come at any time after ``pilot_sum_valid``. The first
  corrected pair leaves six cycles after ``corr_valid`` reaches the input
  register, if the read-ahead buffer holds it, and one pair leaves every
  cycle after that, except where a pair needs two reads.
- A partition whose slot is inactive, or was not written since its last
  start or drop, sends ``pilot_sum_valid`` with zero sums and no output
  pairs.
