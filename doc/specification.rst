=====================================
Ternion-RUD specification
=====================================

Ternion-RUD demaps the resource units (RUs) of a 2x2, 320 MHz Wi-Fi 7 station
receiver. It takes FFT tones for two receive chains and four 80 MHz
subblocks, buffers each symbol, reads the tones back in inverse LDPC
tone-mapper order, removes common phase error and sampling-drift slope with
corrections from two pilot tracking loops, and hands four lanes of two tones
per cycle, both chains in each lane, to the equalizer. The kit is ASAP7 and
the core clock is 900 MHz at the SS corner (0.63 V, 100 C).

The block is built as one top, ``ternion_rud``, that places eight copies of
one hardened partition, ``rud_partition``. Ports, registers and bus rules are
in the interface specification (doc/interface.rst). This document fixes the
function, the arithmetic that the reference model (model/) follows bit for
bit, the pipeline, the clocking, the floorplan and the budgets.

.. contents::
   :local:
   :depth: 1

Levels and names
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Cells at RTL freeze
     - Routing layers
   * - Partition
     - ``rud_partition``
     - 8 placements of one master
     - 42,019 (27,000 planned)
     - M1 to M6
   * - Top
     - ``ternion_rud``
     - 1
     - 21,714 own cells (18,000 planned)
     - M1 to M7

The partition instances are ``u_chain0_sub0`` to ``u_chain0_sub3`` in the
north row (orientation R0) and ``u_chain1_sub0`` to ``u_chain1_sub3`` in the
south row (MX), subblock 0 at the west end. The partition index
``p = 4*chain + subblock`` orders every per-partition vector at the top.

The parameter ``SINE_DEPTH`` sets the entries of each quarter-wave sine
table (128, 256 or 512). It changes phase resolution only, never throughput
or latency. Its setting and the measured cell counts are recorded under
`Size`_.

Data flow
=========

Each partition receives one stream of 1,024 tones per OFDM symbol (one
receive chain, one 80 MHz subblock), keeps the tones that belong to this
station's RU, and writes them into one of two buffer slots. When every active
stream has delivered a complete symbol, the top sends ``sym_start`` to all
eight partitions in the same cycle. Each partition then reads its 16 pilots,
correlates them with the channel estimates, and sends two sums to the top.
The top adds the sums of all partitions, runs the phase and slope loops, and
returns one phase and one slope correction to every partition. Meanwhile the
partition has started reading data tones in inverse tone-mapper order. It
rotates each tone by the corrections and sends two tones a cycle to the top,
which merges the two chains of each subblock into one equalizer lane.

Tone plan
=========

Tones are numbered within a subblock by the tone index ``i = s + 512``, where
``s`` is the subcarrier of the 80 MHz subblock (-512 to 511). The index of a
tone within the 320 MHz channel is ``k = i + 1024*b - 2048`` for subblock
``b``, so that ``k`` runs from -2048 to 2047 with the channel centre at 0.

The subblock follows the structure of the 80 MHz tone plan of IEEE Std
802.11be, clause "Resource unit, guard and DC subcarriers": four 242-tone
blocks, and a 996-tone RU that spans the subblock less five DC tones. The
positions below are the design's own, regular form of that plan. They were
not compared with the standard's tables tone by tone, and that comparison is
an open item of the interface to the FFT and the channel estimator.

242-tone blocks
---------------

Block ``q`` (0 to 3) starts at tone index ``B[q]`` = 12, 259, 524 and 771
(subcarriers -500, -253, 12 and 259) and spans 242 tones. Offsets ``o``
below count from ``B[q]``.

.. list-table:: RUs within one 242-tone block
   :header-rows: 1

   * - RU
     - Local index
     - Tones (offsets)
     - Pilots (offsets)
   * - RU26
     - 0 to 8
     - ``r .. r+25`` with ``r`` = 1, 27, 53, 79, 108, 137, 163, 189, 215
     - ``r+5``, ``r+19``
   * - RU52
     - 0 to 3
     - the RU26 pairs (0,1), (2,3), (5,6), (7,8)
     - both RU26s' pilots
   * - RU106
     - 0
     - 0 .. 105
     - 6, 32, 58, 84
   * - RU106
     - 1
     - 136 .. 241
     - 156, 182, 208, 234
   * - RU242
     - 0
     - 0 .. 241
     - the eight pilots of both RU106s
   * - MRU52+26
     - 0
     - RU52 1 and RU26 4
     - their six pilots
   * - MRU52+26
     - 1
     - RU26 4 and RU52 2
     - their six pilots
   * - MRU106+26
     - 0
     - RU106 0 and RU26 4
     - their six pilots
   * - MRU106+26
     - 1
     - RU26 4 and RU106 1
     - their six pilots

Larger RUs
----------

- RU484 ``h`` (0 or 1) within a subblock is blocks ``2h`` and ``2h+1``, 16
  pilots.
- RU996 is tone indices 12 to 509 and 515 to 1012 (subcarriers -500 to -3
  and 3 to 500). Its 16 pilots are at subcarriers +-24, +-92, +-158, +-226,
  +-266, +-334, +-400 and +-468.
- MRU484+242 is the three blocks other than block ``q``. It has 24 pilots.
  Only the 16 of its complete 484-tone half are correlated, and the 8 of the
  lone 242-tone block are neither data nor correlated.
- RUs of 2x996 and 4x996 tones are RU996 in each of their subblocks.
  Puncturing removes 242-tone blocks from them, which gives the large MRUs
  (996+484, 996+484+242, 2x996+484, 3x996, 3x996+484) as combinations of
  RU996, MRU484+242, RU484 and RU242 per subblock.

Data tones and LDPC tone mapping
--------------------------------

The data tones of an RU within one subblock are its tones less its pilots,
numbered ``d`` = 0 to ``N_SD - 1`` in ascending tone order. The partition
demaps them with the LDPC tone mapper of IEEE Std 802.11be, clause "LDPC tone
mapper": with ``R = N_SD / D_TM`` rows, LDPC position ``n`` carries data tone
``t(n) = D_TM * (n mod R) + floor(n / R)``. Under dual-carrier modulation
(DCM) the mapper covers the lower half, ``R = (N_SD/2) / D_TM``, and data
tone ``t(n) + N_SD/2`` is the DCM partner of ``t(n)``.

.. list-table:: Per-subblock RU parameters
   :header-rows: 1

   * - RU
     - N_SD
     - D_TM
     - D_TM with DCM
     - Pilots (correlated)
   * - RU26
     - 24
     - 1
     - 1
     - 2
   * - RU52
     - 48
     - 3
     - 1
     - 4
   * - RU106
     - 102
     - 6
     - 3
     - 4
   * - RU242
     - 234
     - 9
     - 9
     - 8
   * - RU484
     - 468
     - 12
     - 9
     - 16
   * - RU996
     - 980
     - 20
     - 14
     - 16
   * - MRU52+26
     - 72
     - 3
     - 1
     - 6
   * - MRU106+26
     - 126
     - 6
     - 3
     - 6
   * - MRU484+242
     - 702
     - 9
     - 9
     - 24 (16)

The RU values follow the standard's table of LDPC tone-mapping distances.
The three MRU values are the design's choice, each a divisor of its
``N_SD`` (and of ``N_SD/2``); they were not compared with the standard.

Pilot values
------------

Correlated pilots are numbered ``c`` = 0 to 15 in ascending tone order. In
data symbol ``n`` of a packet (``n`` = 0 for the first), pilot ``c`` carries
``P = p[(n + z) mod 127] * PSI[(c + n) mod 8]``, where ``z`` is the
pilot-sequence offset from the signaling field, ``PSI`` = (1, 1, 1, -1, -1,
1, 1, 1), and ``p`` is the pilot polarity sequence of IEEE Std 802.11,
clause "Pilot subcarriers": the output of the scrambler ``x^7 + x^4 + 1``
started in the all-ones state, with 0 read as +1 and 1 as -1 (``p[0]`` to
``p[3]`` are +1 and ``p[4]`` is -1). ``n`` counts every data symbol of the
packet, whether it was read or dropped.

Symbols and slots
=================

Every stream delivers symbols of exactly 1,024 tones in ascending tone order,
at most one tone a cycle, with gaps allowed and no back-pressure. The top's
sequencer sits at the west input stage, where it sees all eight streams, and
names the slot of each symbol. Each partition has two slots.

- A symbol takes its slot at the first ``fft_sop`` of an active stream. The
  slot travels with ``fft_sop`` as ``fft_slot`` and with ``sym_start`` and
  ``sym_drop`` as ``sym_slot``.
- Streams are matched to symbols by time. An ``fft_sop`` normally begins the
  symbol after the one that its stream began last. Once an active stream has
  sent the last tone of the symbol being collected, a stream that has not
  begun that symbol could no longer deliver its 1,024 tones within the skew
  bound. Its next ``fft_sop`` therefore begins the symbol after the collected
  one, and the collected symbol is dropped for lacking that stream.
- By the cycle in which the first active stream sends the collected
  symbol's last tone, a stream within the skew bound has sent at least 768
  of its tones. A stream whose ``fft_sop`` came after another active stream
  had sent more than 256 tones of the collected symbol, and which has itself
  sent no more than 256 by then, has skipped that symbol and begun the
  following one early. In the next cycle it is counted in the following
  symbol, and both symbols are dropped, the collected one for lacking the
  stream and the following one because the stream's first tones of it were
  written into the collected symbol's slot. The stream is in step again
  from the symbol after, so a skip with a lead of up to 256 cycles costs two
  symbols. A stream that has sent more than 256 tones stays in the
  collected symbol, so a lag past the skew bound of up to 767 tones costs
  that symbol only. A stream that began the collected symbol within 256
  tones of the others and was then cut also stays in it, and its next
  ``fft_sop`` drops the collected symbol as a cut and begins the next one.
- The slot is one that holds no other symbol and is not being read. When
  both are free the symbol takes the one not named last, so symbols
  alternate between the slots in normal operation. A drop frees its slot in
  the cycle in which it is decided, and a symbol named in that cycle or later
  takes it. A started slot counts as being read until an active stream ends
  a later symbol, which cannot happen before the longest read is over.
- A symbol is complete when every active stream has delivered all 1,024
  tones after its ``fft_sop``. The sequencer then sends ``sym_start`` with
  the slot, one cycle behind the last tone, down the same pipeline as the
  tones, so every partition starts reading in the same cycle.
- A symbol is dropped in every partition, with ``sym_drop`` and a sticky
  status bit, when a stream cuts it short (a new ``fft_sop`` before 1,024
  tones), when a stream lacks its ``fft_sop`` (a tone arrives on a stream
  that is between symbols), or when the last active stream's last tone comes
  more than 256 cycles after the first active stream's last tone. The skew
  count starts with the first active stream's last tone of the collected
  symbol, or in the cycle after an active stream's ``fft_sop`` of a later
  symbol if that comes first, and the symbol is dropped when the count
  passes 256. The drop
  is decided in the cycle in which the fault is seen. For the symbol being
  collected, ``sym_drop`` is sent one cycle after that, like ``sym_start``.
  The sequencer moves on to the next symbol when every active stream has
  delivered the collected one or begun a later one, or when the skew bound
  runs out, even if the collected symbol is already dropped. A drop decided
  earlier for the next symbol is sent two cycles after that, which is one
  cycle after the ``sym_start`` of a complete predecessor. A partition that
  is still writing the dropped slot ignores the symbol's remaining tones.
  Tones of a stream that lacks its ``fft_sop`` are not forwarded, and
  neither are those of a symbol that was already dropped when the stream
  began it.
- A tone between symbols costs its stream's next symbol once. The tone
  drops that symbol, and the stream's following ``fft_sop`` begins that
  same symbol while no other active stream has sent more than 256 of its
  tones, and otherwise the symbol after it. The stream stays in step with
  the others.
- A drop that is sent after a later symbol has taken the dropped symbol's
  slot names a slot that no symbol holds, normally the one being read, so
  that it stops no write. A partition that still receives tones of the
  dropped symbol writes them into the old slot until its own ``fft_sop`` of
  the later symbol begins that slot again.
- While the collected symbol waits for a lagging stream, a stream that
  cuts its symbols can run several symbols ahead. Each cut symbol is
  dropped when its cut is seen, and its ``sym_drop`` follows in order once
  the symbols before it are started or dropped. A symbol that begins while
  two or more symbols before it are still being collected takes a slot
  only when the drop of the symbol before it is already decided and the
  collected symbol has been named or is dropped, in that cycle or earlier.
  Otherwise it finds no free slot and is dropped. With single faults this
  does not happen. The sequencer follows a stream up to 510 symbols past
  the collected one. An ``fft_sop`` of a stream that far ahead is refused
  and drops the latest symbol.
- Symbols are started or dropped exactly once each, in order, and every
  start and every drop advances the symbol count of the pilot polarity by
  one. ``sym_first`` marks the first data symbol of a packet, started or
  dropped.
- The active streams are those of the subblocks that the RU decode made
  active. The sequencer judges only those. It still forwards the tones of
  the other streams, since firmware can make a partition active through
  the configuration window, and a partition whose descriptor is inactive
  writes nothing and flags nothing. A stream of an inactive subblock may
  also stay silent.

Packet start
------------

``sig_done`` starts a packet. A symbol that is in collection when it comes,
that is, one that an active stream has begun and that is not yet started or
dropped, belongs to the old packet, since its descriptor was latched at its
``fft_sop``. The sequencer drops it at the packet start like any other drop:
``sym_drop`` without ``sym_first``, the sticky drop status, its slot freed,
and the remaining tones of its streams ignored until their next ``fft_sop``.
A second symbol in collection is dropped in the next cycle. Such a symbol
counts in neither packet's symbol count, since the old packet has no later
symbol and the new count starts at the new packet's first symbol. That
first symbol is the first whose ``fft_sop`` is sampled two or more cycles
after ``sig_done``. The interface asks for ``sig_done`` between packets, so
in normal operation nothing is in collection.

Slot safety in the partition
----------------------------

The partition protects its slots on its own as well:

- An ``fft_sop`` that names the slot being read is refused. The symbol is
  not written in that partition, status bit 1 is set, and the slot keeps
  the state of the symbol being read.
- A ``sym_drop`` that names the slot being read counts in the symbol
  sequence and leaves that slot alone.
- A ``sym_drop`` belongs to the oldest symbol that is neither started nor
  dropped, and it stops only a write of the slot that it names.
- A ``sym_drop`` in the cycle after an ``fft_sop`` of the same slot belongs
  to the symbol before it, which the sequencer dropped in the cycle that it
  named the slot again. It counts, and leaves the new write alone. A drop
  sent in any later cycle never names a slot that a later symbol holds.
- A ``sym_start`` while the gather is still reading sets status bit 0 and
  is ignored, and the symbol count does not move.

Partition
=========

Configuration and descriptors
-----------------------------

The configuration bus writes the staging registers of the RU descriptor
(interface specification, partition configuration map). At every accepted
``fft_sop`` the partition copies the staging registers into its write
descriptor, so a descriptor written before a symbol's first tone applies to
the whole of that symbol, writing and reading. While it writes a symbol the
partition records, in the slot's own state, what the read side needs: the
active and DCM bits, ``N_SD``, ``D_TM``, ``R``, ``z``, the number of
correlated pilots, their tone indices, and the breakpoint table described
below. The gather, correlator and rotators use the state of the slot that
they read.

Each slot also holds a written flag. The ``fft_sop`` that names the slot
sets it, and the ``sym_start`` or ``sym_drop`` that uses the slot clears it.
A read takes the flag as it stands at its ``sym_start``, and a slot that no
``fft_sop`` has named since its last start or drop reads as inactive: zero
pilot sums and no pairs. A partition whose stream stays silent for a packet
therefore reads nothing of the packet before, whatever its slots held.

Write side
----------

Tones arrive in ascending tone index. A tone belongs to the RU if it lies in
one of the descriptor's segments. A tone of the RU that equals a listed
pilot position is a pilot; it is correlated if its bit in the pilot use mask
is set, and it is then stored as pilot ``c``. Every other tone of the RU is
data tone ``d``.

- Data word ``w = floor(d/2)`` holds tones ``2w`` (bits 31:0) and ``2w+1``
  (bits 63:32). The partition writes a word when its second tone arrives.
  With an odd ``N_SD``, data tone ``N_SD - 1`` writes its word alone.
- Data word ``w`` is placed by one of the three bank rules in the table
  below, chosen by the DCM bit and ``D_TM`` that the slot latched at
  ``fft_sop``, so that writing and reading a slot use the same rule.
- Correlated pilot ``c`` is in bank ``floor(c/8)`` at address ``248 +
  floor((c mod 8)/2)``, bits 31:0 for even ``c`` and 63:32 for odd. Every
  correlated pilot writes its word, so the last pilot of an odd count is
  stored too. An even pilot's word carries a copy of its sample in bits
  63:32 until the next pilot is written.
- Slot ``s`` is SRAM ``2s`` (bank 0) and SRAM ``2s+1`` (bank 1).
- The breakpoint table gives the tone index of each data tone: entry ``e``
  holds the first data index ``D[e]`` after a gap (a segment start or a
  pilot) and the offset ``F[e] = i - d`` that applies from there on. A data
  tone's index is ``d + F[e]`` for the last entry with ``D[e] <= d``. It
  holds at most 28 entries (four segments and 24 pilots).

.. list-table:: Bank rules
   :header-rows: 1

   * - Rule
     - Used when
     - Bank of word ``w``
     - Address of word ``w``
   * - Groups of ten
     - no DCM, ``D_TM`` other than 9
     - ``(floor(w/10) + w mod 10) mod 2``
     - ``floor(w/2)``
   * - Alternating five
     - DCM
     - ``floor(w/5) mod 2``
     - ``5*floor(w/10) + w mod 5``
   * - Chunks of nine
     - no DCM, ``D_TM`` = 9
     - ``(a + [j >= 5]) mod 2``
     - ``9*floor(a/2) + j``

Under chunks of nine, word ``w`` is at position ``j = w mod 9`` of chunk
``a = floor(w/9)``, and ``[j >= 5]`` is 1 for positions 5 to 8. With
alternating five, groups of ten data tones alternate between the banks, so
DCM partners (``N_SD/2`` apart) lie in opposite banks when ``N_SD/2`` is an
odd multiple of 10, as for RU996.

Each SRAM has a single port, which the gather's reads keep. A write to
the slot being read waits in one of two held entries and is written in the
first cycle in which that slot is not read. A read of a held word, or of
the word that the writer presents in the cycle after the read, takes that
word instead of the SRAM's. The last tone of a symbol reaches the input
register one cycle before ``sym_start`` at the latest and is written two
cycles later, and an ``fft_sop`` that names the slot being read is
refused. So only the writes of the last two tones can fall in the read of
their slot, in its first two cycles, and two entries always suffice. The
pilot reads and the data reads keep their cycles. On a flagged slot
collision the write takes the port and the read is lost.

The largest RU uses 490 data words and four pilot words, 249 of the 256
words in each bank. Under chunks of nine the highest data address is 179
for MRU484+242, and 246 for any ``N_SD`` up to 980.

Gather
------

On ``sym_start`` the gather reads the 16 pilot slots in 8 cycles, two a
cycle: in read cycle ``r`` (0 to 7) lane 0 reads pilot ``r`` from bank 0 and
lane 1 reads pilot ``8 + r`` from bank 1. The first read is in the cycle
after ``sym_start`` reaches the partition's input register. It reads these 8
cycles for every RU, so the loop latency never depends on the RU.

It then reads data tones two at a time in LDPC order, as pairs:

- Without DCM, pair ``m`` is LDPC positions ``2m`` and ``2m+1``, that is data
  tones ``t(2m)`` and ``t(2m+1)``.
- With DCM, pair ``m`` is data tone ``t(m)`` and its partner
  ``t(m) + N_SD/2``.

Each pair is read in one cycle when its two tones lie in one word or in
words of opposite banks. Otherwise it takes two cycles, the first for the
first tone. Without DCM and with an odd ``R``, a pair straddles two columns
at every even column ``j``: its second tone is ``j+1``, whose word was read
at the top of column ``j``. The gather keeps that half-word in a save
register when it reads tone ``j``, and takes the straddling pair's second
tone from there. With ``R`` = 1, ``t(n) = n``, so both tones of every pair
share one word and no pair uses the save register. For RU996 this leaves
every one of the 490 pairs in one cycle, which the reference model proves
for both modes.

Without DCM and with ``D_TM`` = 9 (RU242 and MRU484+242), ``R`` is even and
pair ``m`` is data tones ``t`` and ``t + 9`` with ``t mod 18`` below 9. Each
chunk of 18 data tones therefore holds nine whole pairs on its nine words,
and those pairs join the nine words in one cycle of odd length. No rule over
two banks can read all nine in one cycle each. Chunks of nine leave one
pair of every chunk in a single bank, the pair that starts at the chunk's
first tone, so MRU484+242 takes 39 two-cycle pairs and RU242 13. The
reference model proves both counts and the odd cycles. The cycle counts of
every RU are in `Latency of every RU`_.

Each tone carries its 320 MHz tone index ``k``, from the breakpoint table.
Reads go into a read-ahead buffer of four pairs. Data reads start right
after the pilot reads and stop when the buffer is full. The buffer is
drained one pair a cycle once the correction has arrived.

The output runs at full rate, one pair a cycle from the first corrected
pair to the last, for the descriptors of RU996: ``N_SD`` = 980 with
``D_TM`` = 20 and ``R`` = 49 without DCM, or ``D_TM`` = 14 and ``R`` = 35
with DCM. The reference model proves that each of their pairs takes one
read cycle, and an RTL assertion checks the rate. Every other descriptor may
take two-cycle pairs, and the output then pauses whenever the buffer runs
empty. For the RUs in `Latency of every RU`_ the symbol latency stays within
the limit of 540 cycles. That rule covers those RUs only. Other values that
the configuration map accepts are read in the same order and give correct
pairs, but the limit does not apply to them. With ``N_SD`` = 980,
``D_TM`` = 14 and ``R`` = 70 without DCM, for example, 336 of the 490 pairs
take two cycles and the symbol latency is 866 cycles by the rule of that
section.

Pilot correlator
----------------

The correlator keeps two files of 16 references: the loaded file, written by
the pilot-reference bus, and the rotated file that it reads. A reference
write sets the entry in both files. After every correction the partition
rotates each loaded entry below the slot's count of correlated pilots by the
prediction ``P`` for the next symbol (see `Pilot sums and tracking loops`_)
at the pilot's tone in the slot just read and writes the result to the
rotated file, one entry a cycle, off the loop path. An inactive slot
rotates nothing. The pilots of
the next symbol are then correlated against references that already include
the predicted correction, so the loops see only the residual. The partition
keeps the last two corrections it received for the prediction; the first
correction after a ``sym_first`` command sets both. A reference write in the same cycle as the correlator reads that
entry gives the correlator the old value.

For pilot ``c`` with received value ``x``, rotated reference ``f``, tone
index ``k``, and sign ``P`` (see `Pilot values`_):

- weighted reference ``w = sat16((f * k) >>> 11)``, component by component,
  formed ahead of the pilot's arrival because the read order is fixed,
- plain product ``P * (x * conj(f)) >>> 13``, 20 bits for each of I and Q,
- weighted product ``P * (x * conj(w)) >>> 9``, 24 bits each.

Here ``>>>`` is an arithmetic shift (floor), applied after the sign, and
``sat16`` saturates to -32768 to 32767. Each lane accumulates its eight
products with its own enable (pilot ``c`` is used when ``c`` is below the
slot's count of correlated pilots), and the two lane sums are added in the
output cycle: ``pilot_sum_plain`` is 24 bits for each of I and Q and
``pilot_sum_weighted`` 28 bits. A partition whose slot is inactive sends
zero sums, with ``pilot_sum_valid`` at the same time as the others.

The symbol count ``n`` is set to 0 by a ``sym_start`` or ``sym_drop`` with
``sym_first``, and counts up by one at every other ``sym_start`` and
``sym_drop``.

Pilot gating (ECO revision)
---------------------------

This revision of the partition is made as an ECO on the frozen design (the
patches ``eco/pilot_gating_rtl.patch`` and ``eco/pilot_gating_model.patch``).
The frozen RTL has no threshold and correlates every pilot below the slot's
count.

Each partition can leave out a pilot whose received sample is faded. A pilot
is gated when the magnitude of its sample ``x`` from the SRAM falls below the
partition's threshold ``T`` (``PILOT_THRESHOLD``, interface specification,
partition configuration map). A gated pilot adds nothing to either lane sum,
plain or weighted, just as a pilot at or above the slot's count. Its
reference is still rotated after the correction, and the data tones are not
affected.

The magnitude is formed from the upper bits of each component:

- ``a`` is ``x.I`` for a non-negative ``x.I`` and ``-x.I - 1`` for a
  negative one (the one's complement), and ``b`` is the same for ``x.Q``.
- ``e = floor(a / 32) + floor(b / 32)``, 11 bits (0 to 2,046).
- The pilot is gated when ``e < T``.

So ``T`` is compared with bits 16:5 of ``|I| + |Q|``, in steps of 32, and
being 8 bits it reaches sums up to 8,160 (bits 12:5). Bits 4:0 of each
component and the carry of the negation are left out, which keeps the adder
at 10 bits and the compare within the cycle in which the sample also enters
the first multiplier stage. The cost is a band of two steps: every pilot with ``|I| + |Q| < 32*T`` is gated, none
with ``|I| + |Q| >= 32*(T + 2)`` is, and one in between may go either way,
as the reference model (``gated`` in model/partition.py) decides bit for
bit. The step of 32 sets the range where fades lie. A unit pilot at an FFT
output 12 to 18 dB below full scale has ``|I| + |Q|`` of about 4,100 to
11,600, so a fade of 20 dB is a threshold of about 13 to 36 and one of 30 dB
about 4 to 11, while the top of the range reaches an unfaded pilot.

``T`` resets to 0, and no ``e`` is below 0, so the reset value gates
nothing. ``PILOT_THRESHOLD`` is not staged with the descriptor: a write
applies from the next pilot read, so a write during a symbol's pilot reads
can split them. Firmware writes it between packets.

The compare reads the sample register in the cycle in which the first
multiplier stage takes the same sample, and its result is registered beside
that stage (``product_gated``, at ``E0 + 2`` for the last pilot), so the
lane enables take it at ``E0 + 3`` as before. The pilot loop stays at 26
cycles and the RU996 symbol latency at 530, against the limits of 28 and
540, as the bench's workload measured on the ECO revision's RTL (run 010).

When every correlated pilot of every partition is gated, or when a
partition's gated pilots leave the total small, ``S0`` falls below
``HOLD_FLOOR`` and the loops hold (see `Pilot sums and tracking loops`_):
the correction is the prediction ``C = P``, ``EVENTS.LOOP_HOLD`` is set, a
first-symbol flag that is still set stays set, and ``corr_valid`` goes out
as for any started symbol. With every pilot gated, ``S0`` and ``S1`` are
exactly 0, and the hold then needs ``HOLD_FLOOR`` of 1 or more (its reset
value is 256). With ``HOLD_FLOOR`` at 0 the loops would vector a zero sum
and return a fixed angle, so firmware must not clear it while it gates
pilots. A symbol with only some pilots gated is measured on the rest, and
the centroid ``kc`` moves toward them.

Rotators
--------

The sine table ``S`` has ``SINE_DEPTH = D`` entries, ``S[j] = round(32767 *
sin(pi/2 * (j + 0.5) / D))``. An angle ``a`` is 16 bits, a full turn being
65,536. Its top two bits are the quadrant ``q`` and the next ``log2(D)``
bits are ``j``. With ``u = S[j]`` and ``v = S[D-1-j]``, (cos, sin) is
(``v``, ``u``), (``-u``, ``v``), (``-v``, ``-u``) and (``u``, ``-v``) for
``q`` = 0 to 3.

``rot(x, a, +1)`` multiplies ``x`` by ``exp(+j*a)`` and ``rot(x, a, -1)`` by
``exp(-j*a)``, each component computed exactly and then rounded as
``sat16((y + 2^14) >>> 15)``.

- Rotator A: ``y = rot(x, corr_phase, -1)``.
- Rotator B: ``z = rot(y, ((k * corr_slope) >>> 6) mod 2^16, -1)``.
- Reference rotation: ``f = rot(ref, (P.phase + ((k * P.slope) >>> 6)) mod
  2^16, +1)``.

``corr_phase`` is signed 16-bit, in turns times 2^16, and ``corr_slope`` is
signed 18-bit, in turns per tone times 2^22 (see `Slope range`_).

Output
------

The partition sends one pair a cycle on ``out_data`` (first tone in bits
31:0, second in 63:32, each with I in the low 16 bits), ``out_sop`` with the
first pair and ``out_eop`` with the last. An inactive slot sends nothing.

Top
===

Input pipelines and sequencer
-----------------------------

``fft_*`` and ``pilot_ref_*`` are registered within 30 um of the west edge
(the west input stage), then carried along the spine in two more register
stages of at most 200 um each to the partitions' input registers. Every
partition sees the same depth: a tone registered at the west input stage at
edge ``T`` is in its partition's input register at ``T + 3``. ``sym_start``
and ``sym_drop`` follow one cycle behind, at ``T + 4`` for the last tone of
a symbol. The pilot-reference bus reaches only the partition that
``pilot_ref_partition`` names.

Pilot sums and tracking loops
-----------------------------

Each half of the spine adds its four partitions' sums at a node beside
subblocks 1 and 2, and the spine centre adds the two halves, giving ``S0``
(plain, 27 bits each for I and Q) and ``S1`` (weighted, 31 bits each). The
detectors and filters follow, all at the centre.

The loops keep the correction sent for the last symbol, ``C`` (phase and
slope), the one before it, ``Q``, and from them the prediction for the next
symbol, ``P``: ``P.phase = (2*C.phase - Q.phase) mod 2^16`` and ``P.slope =
sat18(2*C.slope - Q.slope)``. Every partition keeps the same two
corrections, from the ``corr_*`` values it receives, and rotates its
references by ``P`` (see `Pilot correlator`_). The pilots of a symbol are
then measured against the prediction, so a drift ramp leaves no lag. At the
first correction of a packet both sides set ``Q`` equal to the new ``C``.

1. Hold test. The loops hold when ``max(|S0.I|, |S0.Q|)`` is below
   ``HOLD_FLOOR``, and the new correction is then the prediction, ``C =
   P``. That covers a symbol whose pilots are all faded or gated, where
   CORDIC vectoring of zero would return a fixed wrong angle.
2. Normalization. ``s`` is the least shift that leaves both components of
   ``S0 >>> s`` within 18 signed bits. ``X0 = S0 >>> s`` and ``X1 =
   sat24(S1 >>> s)``.
3. Phase at the centroid. CORDIC vectoring of ``X0``: if ``X0.I < 0`` both
   components are negated and the angle starts at 32,768, else at 0. Twelve
   iterations ``i`` = 0 to 11 then follow: with ``y >= 0``, ``x += y >>> i``,
   ``y -= x >>> i`` (with the old ``x``) and the angle grows by ``A[i]``;
   otherwise the signs flip. ``A`` = 8192, 4836, 2555, 1297, 651, 326, 163,
   81, 41, 20, 10, 5. The angle, modulo 2^16 and read as signed, is the
   phase error ``e_p`` at the pilot centroid, against the prediction.
4. Slope and centroid. ``G = X1 * conj(X0)``, with ``X0`` from step 2,
   before the negation of step 3. The magnitude estimate is
   ``M = max + (min >>> 2) + (min >>> 3)`` of ``|X0.I|`` and ``|X0.Q|``. With
   ``L`` the bit length of ``M`` and ``u = floor(M * 32 / 2^L)`` (16 to 31),
   ``RT[u] = round(2^22 / u^2)``. The centroid is ``kc = sat12((G.I * RT[u])
   >>> (2L + 5))`` in tones and the slope error ``e_s = sat16((G.Q * RT[u])
   >>> (2L - 1))``, a left shift when ``2L - 1`` is negative. With ``M = 0``,
   ``G`` is 0 and so are both results. ``kc`` is the amplitude-weighted mean
   tone index of the pilots, and ``e_s`` is about ``64 * sigma * Var`` for a
   residual slope of ``sigma`` radians per tone over pilots whose tone
   indices have the weighted variance ``Var``. The scale leaves room for a
   residual of about 230 slope units on a 4x996 RU before ``e_s``
   saturates, twice the step of a 20 ppm drift.
5. Filters. Each loop keeps an integrator ``f`` of 24 bits (8 fractional).
   For error ``e`` and gains ``KP``, ``KI`` (16-bit unsigned registers):
   ``f = sat24(f + ((KI * e) >>> 8))`` and ``delta = ((KP * e) >>> 16) + (f
   >>> 8)``, where ``delta`` uses the updated ``f``. The integrator
   saturates rather than wraps. With the
   prediction above, the integrator is needed only against a bias, and its
   gains reset to 0.
6. New slope. ``C.slope = sat18(P.slope + delta_s)``, and ``delta_s'`` is the
   change actually applied, ``C.slope - P.slope``.
7. Phase at tone 0. ``C.phase = (P.phase + delta_p - ((kc * delta_s') >>>
   6)) mod 2^16``. The phase is filtered where it was measured, at the pilot
   centroid, and only then moved to tone 0 with the slope change. Referring
   it to tone 0 before the filters would turn slope noise on a narrow RU far
   from tone 0 into a large rotation of its data.
8. First symbol. The first update after a packet starts that does not
   hold sets ``delta_p = e_p`` and ``delta_s = 0``, leaves the integrators
   at zero, and clears the first-symbol flag. A held update leaves the flag
   set.
9. Enables. With ``PHASE_ENABLE`` or ``SLOPE_ENABLE`` clear, that loop's
   delta is 0 and its integrator holds, on the first symbol too.
10. Previous phase. Every update, held or not, copies ``C.phase`` into the
    previous-phase register before changing it.

After each update ``Q`` takes the old ``C`` (the new one at the packet's
first correction), ``C`` the new value, which goes out as ``corr_phase`` and
``corr_slope``, and ``P`` is formed for the next symbol. A dropped symbol
changes nothing. A packet start that comes while an update is in flight
clears the loops, and that update still sends ``corr_valid`` with the
cleared values.

``sig_done`` clears both loops: ``C``, ``Q``, ``P``, the integrators and the
previous phase, and sets the first-symbol flag.

Two limits follow from the partitions seeing only the corrections. If the
packet's first update holds, ``Q`` is still set there, so the next good
update predicts from a step that was never measured; a 40 degree error then
leaves the next two symbols about 20 degrees off, dying away over about six
symbols. A packet start during an update sends zero corrections that the
partitions count as a correction; this is harmless because the references
are written again for every packet (interface specification, "Pilot
references"). ``corr_valid`` goes to all
partitions at one depth, for every started symbol, held or not.

For a slope loop with unity proportional gain over pilots with tone-index
variance ``Var``, firmware sets ``KP = 2^31 / (pi * Var)``; the pilot spread
of the packet's RU is folded into the gain that way.

Slope range
~~~~~~~~~~~

At 20 ppm the slope grows by 2.5e-5 turns per tone for every 16 us symbol,
about 105 units. The longest PPDU lasts 5.484 ms, so it holds at most 403
data symbols of 13.6 us, and its drift is that of 428 FFT lengths of
12.8 us, about 35,900 units. A 16-bit slope would saturate at symbol 312,
after which tone 2,000 drifts about 18 degrees a symbol. ``C.slope``,
``Q.slope``, ``P.slope`` and ``corr_slope`` are therefore 18 bits, which hold
131,071 units, or about 1,250 symbols of 16 us at 20 ppm. That covers the
longest PPDU 3.6 times over at 20 ppm, and 1.8 times over at 40 ppm, the
offset between a transmitter and a receiver whose clocks sit at opposite
20 ppm limits. Seventeen bits would cover 20 ppm only, with a margin of 1.8.
The rotators keep bits 21:6 of ``k`` times the slope, so the wider slope
only widens the high partial product of that multiply to 12 x 10 bits.

The loops must meet the bounds below at 20 ppm over 400 symbols, with a
common phase error of 10 degrees and no noise, the reset phase gains, no
slope integrator and the slope ``KP`` of the formula above. After the
settling symbols, every corrected data tone stays within the largest
error of its ideal phase, and no symbol's RMS error exceeds the RMS bound.
The reference model checks both cases (``make -C model convergence``). Its
tests also run 4x996 at 40 ppm over 400 symbols, which settles within the
same bounds after 7 symbols.

.. list-table::
   :header-rows: 1

   * - RU
     - Settling symbols
     - Largest error
     - RMS error
   * - 4x996
     - 3
     - 0.5 degrees
     - 0.2 degrees
   * - RU996 in subblock 0, unequal chain gains
     - 8
     - 1.0 degree
     - 0.6 degrees

The bench's drift runs add Gaussian noise with a standard deviation of 0.01
of the unit tone amplitude in each of I and Q, and set the slope ``KI`` to 64.
From symbol 10 on, the RMS error of each symbol stays within 1.5 degrees for
4x996 and 2.5 degrees for RU996 in subblock 0.

RU decode
---------

At ``sig_done`` the RU decode turns the signaling fields into one descriptor
for each subblock, written to both partitions of that subblock over their
configuration buses: all 4 subblocks, one word a cycle for both chains
together. The fields, the RU kinds and the puncturing rules are in the
interface specification. An allocation that the design does not support
(outside the bandwidth, a kind or index out of range, or a punctured
subblock whose remaining 242-tone blocks form no RU) makes every subblock
inactive and sets ``ALLOCATION_ERROR``.

Configuration arbiter
---------------------

The partition configuration buses carry RU-decode writes and APB window
writes. When both wait, the arbiter alternates, so a held APB write waits at
most two core cycles plus the crossing. An RTL assertion checks the wait.

APB registers and crossings
---------------------------

The APB register file is in the ``pclk`` domain. Accesses to core-side
registers cross by a four-phase request and acknowledge handshake, with the
address and data held stable in registers without reset while the request
is high. Core status reaches the APB side in the read data of that
handshake. The crossings are:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - request, acknowledge
     - each side
     - the other
     - two-flop synchronizer
   * - address, write data
     - held while the request is high
     - core side
     - qualified by the synchronized request
   * - read data
     - held from the answer until the next request
     - APB side
     - qualified by the synchronized acknowledge
   * - core reset flag and its acknowledge
     - each side
     - the other
     - two-flop synchronizer
   * - core in reset
     - core reset synchronizer
     - APB side
     - two-flop synchronizer

The core reset flag is a core register whose reset value is 1. The APB side
sets ``STATUS.CORE_RESET`` when it sees the flag, and acknowledges. The core
clears the flag when it sees the acknowledge. Every core reset is recorded
that way, however short, even one that the ``pclk`` synchronizer never
samples.

The core answers each request once. It loads its read data register only
when it answers, and the register keeps its value through a core reset
until the core captures the next request, which it does only after it has
seen the request low. The core reset cuts the acknowledge, so the APB side
can still take an answer whose acknowledge it has already synchronized.
After a core reset the core captures no request until the APB side has
acknowledged the flag and the request has been low. The APB side, in turn,
ends a pending request with an error when it sees the flag. A flag that it
sees in the request's first cycle was set before the request was raised,
so the request is dropped and raised again once the flag's handshake is
over, and the access completes normally. A request is raised only after the
flag and its acknowledge have been low for two cycles, so that the
acknowledge of an earlier flag cannot let a core that has just been reset
again answer a request that the APB side then ends with an error.

Output pipelines
----------------

Every lane has the same depth from partition pins to the east port: the
partition's output register at edge ``E`` reaches the east port register,
within 30 um of the east edge, at ``E + 3``. Lane ``s`` carries partitions
``s`` and ``4 + s``. An RTL assertion checks that both partitions of a lane
are valid in the same cycles.

Resets
======

``rst_n`` and ``presetn`` are asynchronous and active low. Each passes a
two-flop synchronizer in its own domain, and every register inside has a
synchronous reset, since no scan flop of the kit has an asynchronous one.
The clocks must run while reset is asserted, for at least three cycles of
its own clock. The top sends the synchronized core reset to the partitions
through two register stages, so the partition's ``rst_n`` is synchronous to
``clk``. The interface specification says what each reset alone does.

Pipeline and latency budgets
============================

Symbol latency is counted from the edge at which the west input stage
registers the last tone of the last active stream, ``T``, to the edge at
which the east port register holds the last pair of the symbol.

.. list-table:: Symbol latency, RU996 (limit 540)
   :header-rows: 1

   * - Step
     - Edge
     - Cycles
   * - Last tone in the partition input register
     - T + 3
     - 3
   * - ``sym_start`` in the partition input register
     - T + 4
     - 1
   * - First pilot read (the SRAM samples its address)
     - T + 5
     - 1
   * - Last pilot read, ``E0``
     - T + 12
     - 7
   * - First corrected pair in the partition output register
     - E0 + 26
     - 26
   * - Last pair in the partition output register
     - E0 + 515
     - 489
   * - Last pair in the east port register
     - T + 530
     - 3
   * - Total
     -
     - 530

The pilot loop runs from ``E0``, the edge at which the SRAM samples the last
pilot's address, to the edge at which the first corrected pair of the same
symbol is registered at the partition's output pins.

.. list-table:: Pilot loop (limit 28)
   :header-rows: 1

   * - Edge
     - Where
     - Step
   * - E0 + 1
     - partition
     - SRAM read and crossbar into the sample register
   * - E0 + 3
     - partition
     - plain and weighted complex multiplies, two stages
   * - E0 + 4
     - partition
     - lane accumulate
   * - E0 + 5
     - partition
     - lane sum into the output register
   * - E0 + 7
     - half node
     - input register, sum of four
   * - E0 + 9
     - centre
     - input register, sum of two, normalization
   * - E0 + 10
     - centre
     - hold test and the first CORDIC stage
   * - E0 + 14
     - centre
     - CORDIC, two iterations a stage; in parallel ``C`` and ``RT[u]``
   * - E0 + 15
     - centre
     - ``e_p`` loaded; ``e_s`` at E0 + 14 and ``kc`` at E0 + 15, on shared
       multipliers whose operands are registered a cycle ahead
   * - E0 + 17
     - centre
     - slope filter at E0 + 15 and 16 (``corr_slope`` updated), phase
       filter at E0 + 16 and 17, sharing one datapath
   * - E0 + 18
     - centre
     - centroid term and ``corr_phase`` updated
   * - E0 + 20
     - spine
     - one spine stage, then the partition's input register
   * - E0 + 21
     - partition
     - sine lookup for rotator A; ``k * corr_slope`` in parallel
   * - E0 + 23
     - partition
     - rotator A, two stages; rotator B's sine lookup in parallel
   * - E0 + 25
     - partition
     - rotator B, two stages
   * - E0 + 26
     - partition
     - output register

The testbench measures both figures at the ports and prints ``FIGURE
symbol_cycles N`` and ``FIGURE pilot_loop_cycles N``, each the worst over
the workload. It derives the pilot loop as the cycles from ``T`` to the
symbol's first pair at the east port, less 15 (the 12 cycles from ``T`` to
``E0`` and the 3 of the output pipeline). RTL assertions check the fixed
depths that this relies on.

Timing at the slow corner leaves about 900 ps a cycle after uncertainty,
OCV, setup and clock to output. Every 16 x 16 multiplier is split over two
stages. No path crosses a partition boundary unregistered, in either
direction.

Latency of every RU
===================

The reference model prints this table (``make -C model tables``). Read
cycles count the gather from its first data read to its last, one cycle for
each pair and a second one for each pair whose tones lie in two words of one
bank. The symbol latency is the RU996 budget with the read cycles in place of
its 490 data cycles, which assumes that the output pauses one cycle for every
two-cycle pair. The last column gives the smallest read-ahead buffer, in
pairs and counting reads in flight, with which the output leaves one pair a
cycle from the first corrected pair on. "No depth" means that the two-cycle
pairs outnumber what the reads can gain before the correction arrives.
Every row must stay within the symbol latency limit of 540 cycles, which the
model's tests check.

.. list-table::
   :header-rows: 1

   * - RU
     - DCM
     - Pairs
     - Two-cycle pairs
     - Read cycles
     - Symbol latency
     - Read-ahead for one pair a cycle
   * - RU26
     - no
     - 12
     - 0
     - 12
     - 52
     - 2
   * - RU26
     - yes
     - 12
     - 2
     - 14
     - 54
     - 4
   * - RU52
     - no
     - 24
     - 8
     - 32
     - 72
     - 9
   * - RU52
     - yes
     - 24
     - 16
     - 40
     - 80
     - 11
   * - RU106
     - no
     - 51
     - 13
     - 64
     - 104
     - 13
   * - RU106
     - yes
     - 51
     - 5
     - 56
     - 96
     - 6
   * - RU242
     - no
     - 117
     - 13
     - 130
     - 170
     - 8
   * - RU242
     - yes
     - 117
     - 81
     - 198
     - 238
     - no depth
   * - RU484
     - no
     - 234
     - 92
     - 326
     - 366
     - no depth
   * - RU484
     - yes
     - 234
     - 92
     - 326
     - 366
     - no depth
   * - RU996
     - no
     - 490
     - 0
     - 490
     - 530
     - 2
   * - RU996
     - yes
     - 490
     - 0
     - 490
     - 530
     - 2
   * - MRU52+26
     - no
     - 36
     - 12
     - 48
     - 88
     - 13
   * - MRU52+26
     - yes
     - 36
     - 20
     - 56
     - 96
     - no depth
   * - MRU106+26
     - no
     - 63
     - 18
     - 81
     - 121
     - 16
   * - MRU106+26
     - yes
     - 63
     - 45
     - 108
     - 148
     - no depth
   * - MRU484+242
     - no
     - 351
     - 39
     - 390
     - 430
     - no depth
   * - MRU484+242
     - yes
     - 351
     - 35
     - 386
     - 426
     - no depth

Floorplan
=========

Partition
---------

The partition is 194.00 x 102.87 um. The plan sized it for 27,000 cells at
170 x 90 um; the outline was derived again from the cell area synthesized at
RTL freeze and then fixed, so the floorplan no longer follows each synthesis
but stops if a netlist no longer fits it.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Standard cells
     - 6,780 um2
     - 6,108 um2 for the 42,019 cells synthesized at RTL freeze, plus 8% for
       scan, taps, port buffers and repair at placement and 3% for the clock
       tree and hold buffers
   * - Area for cells
     - 15,067 um2
     - 6,780 um2 at 45% utilization
   * - SRAMs with keep-outs
     - 4,548 um2
     - four of 16.72 x 42 um, each with 6 um on its pin side and 2 um on the
       other sides: 24.72 x 46 um
   * - Core
     - 19,615 um2
     - at the plan's 170 : 90 aspect, 192.5 um wide
   * - Width
     - 194.00 um
     - the core's width plus its 0.22 um margins, raised so that a partition
       and a 10 um channel make 17 strap pitches of 12 um
   * - Height
     - 102.87 um
     - 376 rows of 0.27 um for the remaining core area, plus the 1.08 um and
       0.27 um margins

Utilization is standard-cell area (taps, buffers and tie cells in, fill and
decap out) over the core area less the SRAMs and their keep-outs. The core is
sized so that the routed figure is 45 +/- 3%, which the project's own script
measures.

SRAMs 0 and 2 are stacked on the west side, flipped (MY) so that their pins
face east; SRAMs 1 and 3 are stacked on the east side (R0), pins facing
west. The crossbar, correlator and rotators sit between the two stacks, the
rotators nearest the pin edge. Every pin is on the south edge: the FFT,
pilot-reference and configuration inputs in the west half, the pilot sums
and corrections in the middle beside the clock pin, and the output data in
the east half, in the order in which the top's spine carries them.

.. figure:: partition_layout.png
   :width: 100%

   The routed partition of run 011 (``make picture``), north up. The four
   SRAMs stand at the corners, outlined; the dark marks on the south edge
   are the signal pins. Registers are coloured by unit: tone writer red,
   gather with its crossbar blue, correlator green, rotators orange. After
   flat synthesis only registers keep their unit's name, so the logic
   between them is shown in grey.

Top
---

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Die width
     - 826.16 um
     - four partitions of 194.00 um, three channels of 10 um between them and
       10.08 um to each die edge, which puts every partition pin on a
       top-level track
   * - Die height
     - 273.74 um
     - two rows of 102.87 um, a spine of 48 um, 10 um to each die edge
   * - Aspect ratio
     - 3.02 : 1
     - about 3 : 1, as required
   * - Channels
     - 10 um
     - at most 12 um

The north row is placed R0 and the south row MX, so that both rows' pin edges
face the spine. The FFT and pilot-reference ports lie on the west edge and
the equalizer ports on the east edge, within the spine's span. The north
ports (signaling, APB, clocks, resets and test) sit above the centre
channel, whose buffers carry them down to the spine. No top-level wire runs
east to west over a partition.

Spine cuts
----------

The spine carries the top's wiring between the rows. The table counts the
bits that cross each north-south cut of it, from the port widths of the
RTL. Cut A lies between subblocks 0 and 1, cut B at the centre and cut C
between subblocks 2 and 3.

.. list-table::
   :header-rows: 1

   * - Signals
     - Bits each
     - Cut A
     - Cut B
     - Cut C
   * - Tones to the partitions further east (valid, sop, slot, data)
     - 35
     - 210
     - 140
     - 70
   * - Pilot-reference bus and its per-partition valids
     - 45
     - 45
     - 45
     - 45
   * - ``sym_start``, ``sym_drop``, ``sym_slot``, ``sym_first``
     - 4
     - 4
     - 4
     - 4
   * - Output pairs from the partitions further west (valid, sop, eop, data)
     - 67
     - 134
     - 268
     - 402
   * - Pilot sums to the half node across the cut
     - 105
     - 210
     - 0
     - 210
   * - Half-node sums to the centre
     - 113
     - 0
     - 113
     - 0
   * - Configuration buses to the subblocks beyond the cut (address and
       data shared by both chains)
     - 24
     - 24
     - 48
     - 24
   * - Corrections
     - 35
     - 35
     - 35
     - 35
   * - Status
     - 4
     - 8
     - 16
     - 8
   * - Total
     -
     - 670
     - 669
     - 798

Cross-spine wires use M4 and M6 only: M2 serves the spine's own cells, M7 is
vertical and carries the power straps, and no top wire may run east to west
over a partition. A 48 um spine holds 1,000 M4 tracks (48 nm pitch) and 750
M6 tracks (64 nm pitch). Taking a quarter of them for the M6 straps, vias to
the spine's cells and pin access leaves about 1,310, so the worst cut (C,
798 bits) uses 61%, against the limit of 70%.

The routed top was measured by counting the top's wire segments on M4 and
M6 that cross each cut inside the spine (``make spine-usage``, run 011):

.. list-table::
   :header-rows: 1

   * - Cut
     - M4 tracks used
     - M6 tracks used
     - Both, of 1,750
     - Planned bits
   * - A
     - 344 of 1,000
     - 255 of 750
     - 599 (34%)
     - 670
   * - B
     - 496 of 1,000
     - 468 of 750
     - 964 (55%)
     - 669
   * - C
     - 377 of 1,000
     - 207 of 750
     - 584 (33%)
     - 798

Cut B, at the spine centre, is the worst in the layout, not cut C. Beyond
the bits of the table it carries the north ports, the clock trunk and the
resets, which turn east and west there from the centre channel, and its
964 tracks are 74% of the 1,310 that the plan counts as usable, over the
planned 70%. The top still routes with no global-route overflow and no
router violation. The count covers M4 and M6 only, so a bit that crosses a
cut on another layer is not in it, which is why cuts A and C show fewer
tracks than the table has bits.

Clock plan
==========

The clock enters at the north edge centre, runs down the centre channel to
the spine centre, and spreads east and west along the spine to each
partition's clock pin at the middle of its pin edge. The trunk uses LVT
clock buffers on M6 and M7 with a double-width, double-spacing rule.

.. list-table::
   :header-rows: 1

   * - Budget
     - Plan
     - Limit
   * - Block pin to partition clock pins
     - 220 ps
     -
   * - Partition clock pin to its registers
     - 340 ps
     - 350 ps
   * - Block pin to any register
     - 560 ps
     - 590 ps
   * - Skew within a partition
     - 80 ps
     - 80 ps
   * - Skew over the block
     - 100 ps
     - 100 ps

The top's own registers are delayed to the partitions' mean latency. The
sign-off command measures each level's own registers only, so the project's
own script measures insertion delay and skew across both levels from flat
timing data.

Power grid and IR drop
======================

The partition has M1 rails and M5 and M6 straps, with its supply pins on M6.
The top has M7 straps over the whole die, with its supply pins on M7, on a
fixed 12 um pitch that every partition placement shares, and one more pair
over the middle of each partition column; the chip's M8 grid feeds every M7
strap. The middle pairs were added when the top's drop with the partitions'
current read 2.08% on VSS at the middle of every partition, 5 um from the
nearest strap of the shared pitch (run 011). The partition's own IR run is
fed at the points where the top's M7 straps cross its M6 pins, so the drop
along M6 between them is counted.

The limit of 3% per rail is shared out as 1.0% to the partition and 2.0% to
the top, since the drops of the two levels add. Each SRAM counts 3 mW.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Domain
   * - ``clk``
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - every partition register, most of the top
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - APB register file and its side of the crossings

- Uncertainty is 33 ps for setup and 10 ps for hold in both modes, with 5%
  OCV early and late.
- ``func`` holds ``scan_en = 0`` and ``test_mode = 0``. ``shift`` holds both
  at 1 and clocks both domains at 100 MHz from their own pins.
- Clock gates use the kit's ICG behind the wrapper ``rud_clock_gate``, with
  ``scan_en`` as test enable. They sit on the gather, correlator and rotator
  pipelines, which idle for most of a symbol period.
- Scan is full scan with muxed scan flops: four chains in each partition,
  three on ``clk`` and one on ``pclk`` at the top. No chain crosses a clock
  domain or ends on a synchronizer's first stage.

Size
====

``SINE_DEPTH`` is 256, the planned value. The partition synthesized to
42,062 cells at 256 and about 42,800 at 128 (run P1), so the smallest
accepted depth brings it no nearer the plan's 27,000: its 16 complex
multipliers and its per-slot descriptor and breakpoint state dominate. The
top synthesized to 20,428 own cells against the plan's 18,000 (run P1) and
to 21,714 at RTL freeze. Both levels stay under their ceilings (54,000 and
36,000 cells). The design was neither padded nor cut to reach a size, and
the floorplan was sized from the area synthesized at RTL freeze: the
partition is 194.00 x 102.87 um and the die 826.16 x 273.74 um (see
`Floorplan`_). Both outlines are fixed from there on.

RTL freeze
==========

The RTL was frozen at commit d1a9dbf. After freeze, an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message. The third review's cases (design review, "Third review"), the
sign-off's register matching and the faults that verification through the
ports found after release 1.1 gave the only changes since, each with its
failing test or report in its commit:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 32439ce
     - Slots named by which is free; a symbol in collection at ``sig_done``
       is dropped
     - bench run ``slots`` (third review, cases 1 and 5)
   * - fb1a4b0
     - A written flag in each partition slot
     - bench run ``slots`` (case 2)
   * - c6d2956
     - Bank rule for ``D_TM`` 9 without DCM
     - model latency test and bench run ``limits`` (case 4)
   * - 8b97005
     - 18-bit slope state, prediction and ``corr_slope``
     - model convergence test and bench run ``limits`` (case 3)
   * - 284b5d4
     - Correlator arrays with the I and Q index packed
     - the sign-off's rtl check (run 008)
   * - 2486d8e
     - ``LOOP_SLOPE`` register
     - bench run ``limits``, which read a wrapped slope from ``LOOP_STATE``
   * - f99eada, 5e5a7e9
     - Streams matched to symbols by time; a drop decided when its fault is
       seen frees its slot at once; a stream that skipped a symbol is
       re-matched
     - bench run ``faults``: a symbol cut while an earlier one waits for a
       lagging stream, a stream that misses a symbol, a tone between
       symbols, a skipped symbol with the stream then ahead
   * - 5f88a9f
     - Every correlated pilot, and the last data tone of an odd ``N_SD``,
       writes its word
     - bench run ``pilots``: one, three and fifteen correlated pilots
   * - 463a5f7
     - A write to the slot being read waits, and reads keep the SRAM port
     - bench run ``pilots`` and ``a_single_access``: a descriptor whose
       last word is completed by tone 1022 or 1023
   * - f4202ec, a497f7d, 6135bb0
     - Gather walk for ``D_TM`` 21 to 31 and for R = 1 without DCM
     - bench run ``sweep_large``: window descriptors with ``D_TM`` 21 to 31
       and R = 1
   * - 2d215bb
     - ``a_full_rate`` limited to RU996's descriptors
     - bench run ``limits`` under ``check-assertions``: ``N_SD`` 980 with
       ``D_TM`` 14 and R 70
   * - 04355ba
     - Register handshake across a short core reset
     - bench run ``resets``: a core reset swept over a core-side read and
       write
   * - b71f380
     - A cut stream that began its symbol with the others is not re-matched;
       streams are followed up to 510 symbols past the collected one
     - bench run ``faults``: a stream cut after 1 to 256 tones and then
       paused, and streams that cut two to six symbols while an earlier
       one waits for a lagging stream
   * - 316c625
     - A symbol begun past the next one takes a free slot while the
       collected symbol is dropped
     - bench run ``faults``: a whole symbol begun past a collected symbol
       that is already dropped, on RU996 and RU2x996
   * - e641f61
     - An ``fft_sop`` after a tone between symbols begins the symbol after
       the stray one once another active stream has sent its last tone
     - bench run ``faults``: a stream that sends part of a symbol without
       ``fft_sop`` and stops, on RU996 and RU2x996
   * - 4a4761a
     - An ``fft_sop`` after a tone between symbols begins the symbol after
       the stray one once another active stream has sent more than 256 of
       its tones
     - bench run ``faults``: a stream that sends part of a symbol without
       ``fft_sop``, stops, and begins the next symbol 1 to 256 cycles ahead
       of the other stream, on RU996

Run 011 built and signed off the RTL of commit 2486d8e, and releases 1.0
and 1.1 carry it. The changes from f99eada to 04355ba were laid out in run
025, all of them with b71f380 in run 028, with 316c625 in run 029, and
with e641f61 in runs 030 and 031: run 030's sign-off finished for the
three partitions and the base top, and run 031 signed off every revision
and grade at both levels. Run 032 laid out 4a4761a with all of them and
signed off every revision and grade at both levels.
The ECO revision's changes are patches on the base RTL (`Pilot gating (ECO
revision)`_, `Loss-of-tracking flag (ECO revision)`_).

Loss-of-tracking flag (ECO revision)
====================================

The ECO revision adds a sticky flag, ``EVENTS.TRACKING_LOST`` (bit 4), that
is set when the phase correction jumps by more than 22.5 degrees between two
successive updates of a packet. The base revision keeps that bit reserved.
The change is made on the routed top by the script
``flow/ternion_rud/eco_tracking_flag.tcl``, with the RTL, model and bench
cases as patches in ``eco/``.

Rule
----

At each compared update the step is ``corr_phase - previous_phase``, taken
modulo 2^16 and read as signed, where ``previous_phase`` is the loop's
previous-phase register (item 10 of the update). The flag is set when the
step is above 4,096 or below -4,096 (22.5 degrees in ``corr_phase`` units).
A step of exactly +4,096 or -4,096 leaves it clear. The step is judged in the
cycle of ``corr_valid``, when both registers hold the update's values, and
the flag reads 1 from the next cycle.

An update is compared when it changes the loops, does not hold, and is not
the first update of its packet that does not hold. The others are left out:

- The first update of a packet loads the first measurement of the phase
  (``delta_p = e_p``) over a previous phase that the packet start cleared to
  0. Its step is the packet's absolute phase, which says nothing about
  tracking.
- A held update sends the prediction, not a measurement. Its step repeats
  the last measured one, which was already judged. The update after a hold
  is compared with the held phase, since that is the phase the partitions
  applied.
- An update made stale by a packet start changes nothing, and a dropped
  symbol makes no update.

The first-symbol flag has already fallen when the first update's
``corr_valid`` comes, so the core registers keep a copy of it delayed by one
cycle, and an update is compared only when both are low.

Clearing
--------

The flag is cleared by writing 1 to bit 4 of ``EVENTS`` and by the core
reset. A write of 1 in the same cycle as a new set leaves the flag set, as
for every ``EVENTS`` bit, so no jump is lost.

Gates
-----

The compare uses the step's top bits alone. With ``b`` the borrow of
``corr_phase[11:0] - previous_phase[11:0]`` and ``h = (corr_phase[15:12] -
previous_phase[15:12]) mod 16``, the step lies within +/-4,096 when ``h`` is
0, when ``h`` is 15 and ``b`` is 0, or when ``h`` is 1 and the low bits
borrow or are equal. The borrow ripples in three groups of four bits through
majority gates, which keeps the path within one cycle at SS. The ECO adds 56
gates and two flops (the flag and the delayed first-symbol flag), and an
inverter for each register input whose polarity no net of the base carries.
On the final base that is three inverters (``Q.phase`` bits 2 and 10 and
``first_symbol``), 61 cells in all. The frozen netlist has no previous-phase register,
since nothing read it, and the ECO reads ``Q.phase`` of the loop instead,
which loads and clears with it and so always holds the same value.
