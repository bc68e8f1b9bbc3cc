=============
Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second time, on the same basis, by reading
alone. Each row below is a fault that a reviewer showed with a concrete
case. The fix is now part of the specification (doc/specification.rst) or
the interface specification (doc/interface.rst). The last column names the
test, assertion or run that covers it; rows marked *open* are not yet
covered.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - 4x996 packet, 20 ppm sampling offset: band-edge pilots turn 0.31 rad a
       symbol, the plain pilot sum reverses sign by symbol 10 and rotator A
       ends up 180 degrees off.
     - serious
     - References are rotated by each symbol's total correction in its data
       phase, so the loops see only the residual.
     - bench run ``drift`` (340 symbols, bit for bit against the model; the
       model's convergence test gives the error bound, 0.42 degrees)
   * - 2
     - RU996 in subblock 0 only, centroid at tone -1,536, 20 ppm: every tone
       is left 13.8 degrees further off each symbol.
     - serious
     - The phase is measured at the pilot centroid and moved to tone 0 with
       the centroid from the two sums (see also second review, case 2).
     - bench run ``drift_single`` with unequal gains
   * - 3
     - Without DCM, LDPC positions 2m and 2m+1 are 20 data tones apart, so
       groups of ten put all 490 pairs in one bank: about 1,022 cycles.
     - serious
     - Mode-dependent bank rules latched with the symbol, and a save
       register for the ten pairs that straddle a column.
     - model proof for RU996 in both modes; ``symbol_cycles`` in both modes
       in the workload run
   * - 4
     - A packet of more than four data symbols: the polarity turns negative
       at symbol 5, both sums flip and rotator A inverts the symbol.
     - serious
     - A symbol count and the pilot-sequence offset give the pilot sign
       inside the multiply.
     - bench run ``polarity``
   * - 5
     - Partition 0 gets symbols back to back while partition 7 ends symbol n
       600 cycles later; a missing ``fft_sop`` stalls the sequencer.
     - serious
     - 1,024-tone symbols, a 256-cycle skew bound, drops in every partition
       with a sticky bit, slots cleared at packet start.
     - bench run ``faults``
   * - 6
     - At a cut west of the loops 1,026 bits cross against about 1,094
       usable tracks (94%).
     - serious
     - Half nodes beside subblocks 1 and 2; about 720 bits at the worst cut;
       48 um spine sized at 70% or less.
     - specification's cut table; the routed top's measured tracks at each
       cut, worst at the centre with 964 of 1,750 (run 011, specification,
       "Spine cuts"), routed with no global-route overflow and no router
       violation
   * - 7
     - Pilots 3 and 11 are read in the same cycle into one accumulator, so
       one enable drops both; per-lane zeroing costs 176 cells.
     - serious
     - One accumulate enable per pilot lane, summed in the output cycle.
     - bench run ``pilots`` (a zero reference on one pilot of a pair); the
       gating itself in the ECO revision's ``pilots`` run (thresholds on
       either side of one pilot in each lane)
   * - 8
     - Every pilot gated or faded: CORDIC vectoring of (0, 0) returns about
       100 degrees, which the integrator keeps.
     - serious
     - Both loops hold while the combined plain sum is below
       ``HOLD_FLOOR``.
     - bench run ``pilots`` (zero references for one symbol)
   * - 9
     - ``rst_n`` pulses while an APB write's request is up: the core writes
       after reset while APB reports an error; settings are lost unseen.
     - serious
     - Error acknowledge for a request pending at reset; sticky
       ``STATUS.CORE_RESET``.
     - bench run ``resets``
   * - 10
     - The symbol table undercounted the sequencer round trip (535 to 537
       against 540).
     - minor
     - The sequencer sits at the west input stage and sends ``sym_start``
       down the data pipeline; the table is recounted.
     - ``symbol_cycles`` in the workload run
   * - 11
     - A descriptor burst of 13 writes with priority over APB holds an APB
       write past 8 cycles.
     - minor
     - The arbiter alternates.
     - bench run ``registers`` and the arbiter's wait assertion
   * - 12
     - The loss-of-tracking check fires at packet start (previous packet at
       60 degrees, next near 0).
     - minor
     - Loops clear at packet start and keep a first-symbol flag.
     - the ECO revision's ``registers`` run (the first update of a packet,
       120 degrees from 0, does not set the flag)
   * - 13
     - 395 um from the clock pin to the end partitions at 54 to 66 ps per
       100 um leaves the 240 ps top share short with RVT trunk cells.
     - minor
     - LVT trunk on M6 and M7, 220 ps planned at the top and 340 ps inside.
     - the project's flat clock-latency check with every placement's wires:
       424.6 ps to the latest clock pin at SS, 193.4 ps inside a partition
       (run 011)
   * - 14
     - 1.45 mA per M6 strap over 80 um between M7 crossings adds about 1.4%.
     - minor
     - A fixed M7 pitch shared by every placement; the partition's IR run is
       fed at those crossings.
     - the partition's ir check with those sources: 0.40% against 1.0%
       (run 011)
   * - 15
     - A 20 x 12 weighting multiply and a slope scale add four cycles (29).
     - minor
     - Weighted reference formed ahead of the pilot; the pilot-spread scale
       is folded into the slope gain.
     - ``pilot_loop_cycles`` in the workload run
   * - 16
     - 160 x 90 um measures 41.9% by the plan's own utilization definition.
     - minor
     - Utilization over the core less SRAMs and keep-outs; a 170 x 90 um
       partition.
     - the project's target check on the routed partition: 46.0%
       (run 011)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Packet A (RU996, no DCM) then packet B (DCM): B's descriptor waits for
       a ``sym_start``, but its first symbol was written under A's mode at
       its ``fft_sop``, so B's first symbol is read with the wrong bank rule.
     - serious
     - A descriptor takes effect at the next ``fft_sop`` and is kept with the
       slot; the read side uses the state of the slot that it reads.
     - bench runs ``sweep_small`` and ``sweep_large`` (packets of different kinds
       back to back)
   * - 2
     - A 26-tone RU near tone 1,900 with pilots 14 tones apart: noise of
       +-0.5 degrees gives a slope that, referred to tone 0 before the
       filters, rotates the RU's data by about 59 degrees.
     - serious
     - The phase is filtered at the pilot centroid, and only then moved to
       tone 0 by the centroid times the slope change actually applied. The
       pilot loop grows to 26 cycles, the symbol to 530.
     - model tests of the loop; bench run ``pilots``
   * - 3
     - Stream 7 ends symbol n 300 cycles late; partitions 0 to 6 drop n but
       partition 7 keeps it, and lane 3 mixes symbols from then on.
     - serious
     - The sequencer names the slot of every symbol (``fft_slot``,
       ``sym_slot``); a partition drops the named slot even if incomplete
       and ignores its remaining tones. Two partition inputs were added.
     - bench run ``faults`` (past the skew bound, then aligned symbols)
   * - 4
     - The first data symbol is dropped, so the symbol count starts one late
       and the pilot sign is wrong whenever two polarities differ.
     - serious
     - ``sym_first`` marks the packet's first data symbol, started or
       dropped, and every drop advances the count as a start does. One
       partition input was added.
     - bench run ``faults`` with the first symbol dropped
   * - 5
     - Rotating the one reference file by the total correction each symbol
       counts the correction again: a constant 30 degree error ends
       uncorrected by symbol 3.
     - serious
     - The loaded references stay as written; each data phase writes the
       rotated copy, which the correlator reads.
     - bench run ``drift`` and the model's convergence test
   * - 6
     - A 5 ns ``rst_n`` pulse between two ``pclk`` edges clears the core but
       the ``pclk`` synchronizer never sees it, so ``CORE_RESET`` stays 0.
     - serious
     - A core flag with reset value 1, held until the APB side has recorded
       it and acknowledged through synchronizers.
     - bench run ``resets`` with a pulse shorter than one ``pclk`` period

Third review
============

The changes made after the second review (slot naming, ``sym_first``, the
descriptor kept with each slot, the predicting loops and the core-reset
flag) were reviewed by reading. Each case below was first shown by a test
through the ports or by the reference model on the RTL frozen at d1a9dbf,
and the design was then changed at the cause. Figures are from bench runs
on commit 2486d8e and from run 011.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - 1
     - 4x996 back to back, every stream cuts symbol 5: symbol 6 was named
       slot 0 and written while symbol 4 was read from it. On d1a9dbf every
       lane's symbol 4 went wrong from pair 190, with ``PARTITION_STATUS``
       0x22222222; with symbol 6 cut too, the polarity count fell one
       behind and every later symbol and ``LOOP_STATE`` were wrong.
     - fixed
     - The sequencer names each symbol's slot by which slot is free, so a
       dropped symbol's slot goes to the next one. A partition refuses an
       ``fft_sop`` that names the slot being read and flags it, and every
       drop advances the polarity count once.
     - bench run ``slots`` (one cut, then two); model tests of slot naming
   * - 2
     - 4x996 packet, then RU996 0 at 80 MHz with the streams of subblocks
       1 to 3 silent: six partitions read the previous packet's symbol 8,
       giving stale pairs on lanes 1 to 3 and wrong sums, shown on d1a9dbf.
     - fixed
     - Each slot holds a written flag, set by the ``fft_sop`` that names it
       and cleared by the start or drop that uses it; a slot that was not
       written reads as inactive.
     - bench run ``slots`` (silent streams); model tests of the flags
   * - 3
     - ``corr_slope`` saturated at symbol 312 of a 20 ppm packet, and the
       band-edge residual grew from 9.4 to 167 degrees by symbol 340. The
       model and the RTL agreed bit for bit, so only a physical bound shows
       it.
     - fixed
     - The slope state, prediction and ``corr_slope`` are 18 bits (about
       1,250 symbols at 20 ppm); ``LOOP_SLOPE`` reads the whole slope, since
       ``LOOP_STATE`` has room for 16 bits.
     - bench run ``drift`` (340 symbols, residual at most 0.64 degrees at
       the band edges); the model's convergence test over 400 symbols at 20
       and 40 ppm
   * - 4
     - MRU484+242 without DCM took 586 cycles in the model's table and 584
       in the bench, against 540.
     - fixed
     - A bank rule for ``D_TM`` 9 without DCM, latched with the slot: words
       in chunks of nine, which leaves one two-cycle pair in each 18-tone
       chunk, the fewest that any bank rule allows with this word layout.
       MRU484+242 now takes 430 cycles and RU242 170.
     - bench run ``limits`` (a figure and a limit for every RU of the table
       and a punctured 4x996); the model's latency test and bank proof
   * - 5
     - ``STATUS.CORE_RESET`` was listed with reset value 0 but reads 1
       after power-on. A symbol in collection at ``sig_done`` was to count
       as the new packet's first, while the RTL abandoned it without a drop
       (``EVENTS.SYMBOL_DROPPED`` stayed 0).
     - fixed
     - The interface gives the reset value as 1 and the first ``pclk`` edge
       at which a read returns it. A symbol in collection at ``sig_done`` is
       dropped, belongs to neither packet, and the next symbol is the
       packet's first.
     - bench run ``slots`` (first ``STATUS`` read, ``sig_done`` during a
       symbol)

Changes after review
====================

The fixes for the second review changed the partition's ports (``fft_slot``,
``sym_slot`` and ``sym_first`` added) and the loop budget. The reference
model then showed that rotating the references by the correction already
applied leaves a floor of about 19 degrees on a 4x996 RU at 20 ppm, so the
loops now predict the next symbol's correction from the last two and the
references are rotated by the prediction. The plan's
``chain`` input was dropped, since nothing in the partition depends on the
chain. The signaling port carries this station's resolved RU rather than the
RU allocation subfields and the user-field position, so the search for the
user field stays in the signaling decoder. These changes were reviewed in the
third review above.
