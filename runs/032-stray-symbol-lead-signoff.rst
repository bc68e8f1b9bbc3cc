Sign-off of the fft_sop rule after a stray symbol with a lead, commit 1b307ad
=============================================================================

Commit 1b307ad holds the design and flow of run 031 (commit 5565d53) with
one more change in the top's sequencer (commit 4a4761a, with its comment
corrected in 1b307ad), the bench cases below, the specification's and the
interface specification's rule and the ECO bench patches moved to the new
case file. No constraint or flow setting changed. It was cloned into an
empty folder, its build folder a link to another empty folder, and ``make
signoff`` ran there with its defaults (six jobs a sign-off run).

Sequencer
---------

A stream that sent part of a symbol without its ``fft_sop`` and stopped
was held in that stray symbol by its next ``fft_sop`` until another active
stream had sent the symbol's last tone. An ``fft_sop`` that comes after
another active stream has sent more than 256 of the symbol's tones cannot
begin it within the skew bound, yet it was held there and marked late, and
at the other stream's last tone it was moved on as a stream that had
skipped the symbol, so the next symbol was dropped as well, although every
stream delivered it whole and within the bound. The hold now also ends
when another active stream has sent more than 256 tones of the stray
symbol, or has ended it, judged where the stray symbol is the collected
one or the next, with the terms that mark a late start (``deep_current``
and ``deep_next``). The ``fft_sop`` then cuts the stray symbol, which is
already dropped, and begins the next one. The specification's "Symbols and
slots" and the interface specification's "FFT streams" state the rule.

Bench cases, each in the ``faults`` run. From symbol 2 on each stream takes
its next symbol as soon as it has finished the one before; one stream
sends part of symbol 2 without ``fft_sop`` from the given cycle after the
other stream's ``fft_sop``, stops, and begins symbol 3 with ``fft_sop``
the given lead ahead of the other stream. Only symbol 2 may be lost.

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mend (commit 9b87896)
     - After
   * - RU996 2, stream 6 sends 430 tones from cycle 380, lead of 30
     - symbol 3 lost: its record takes symbol 4's pairs, and the packet's
       last symbol is never delivered
     - pass
   * - RU996 2, stream 6 sends 430 tones from cycle 380, lead of 1
     - the same
     - pass
   * - RU996 2, stream 2 sends 113 tones from cycle 399, lead of 256
     - the same
     - pass
   * - RU996 0, stream 0 sends 767 tones from cycle 0, lead of 1
     - the same
     - pass
   * - RU996 1, stream 5 sends 600 tones from cycle 200, lead of 100
     - the same
     - pass

Before the mend the ``faults`` run failed with 25 mismatches. The bench
prints the first ten, which name the first three cases; a copy of the tree
with the last two cases alone, run once and not kept, failed with five
mismatches in each. After it every bench run passed with the RTL's assertions on (``check-assertions``,
12 of 12), on the tree and on copies with each ECO revision's patches
applied; on those copies with the sequencer before the mend the ``faults``
run failed with 25 mismatches as well.

A probe, run once and not kept: a display on each cycle in which the new
terms decide, over all twelve runs with assertions on. The term at the
collected symbol decided once in each of the five new cases and nowhere
else; the term at the next symbol never decided. The README lists that
term as reached by no case, and a stray symbol two or more past the
collected one, where the hold is not judged.

Run
---

::

  make signoff
  # 06:39 UTC: build; 07:06: round 1; 07:41: round 2; 09:00: round 3;
  # 10:20: own checks; 11:50: end, after 5 h 11 min, with no failed step

The used memory was logged every 30 seconds.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Used memory, peak
   * - Build and views, all revisions and grades
     - 26 min (24 in run 031)
     - 2.4 GB
   * - Round 1: base and 1 GHz partitions
     - 35 min (33)
     - 35.8 GB
   * - Round 2: ECO partition and base top
     - 79 min (67)
     - 35.5 GB
   * - Round 3: 1 GHz and ECO tops
     - 80 min (65)
     - 39.1 GB
   * - Own checks, base, ECO revision and 1 GHz grade
     - 31, 30 and 29 min (28, 28 and 28)
     - 26.7 GB

Rounds 2 and 3 took 12 and 15 minutes longer than in run 031, the base
top's and the two other tops' sign-offs among them; where the time went
inside those runs was not measured. The partitions' inputs did not
change: their flow figures, sign-off figures and layout pictures are run
031's. The tops were synthesized and
laid out again. The base top's synthesis gave 23,174 cells against 24,019
in run 031, the ECO top's 23,486 against 23,730 and the 1 GHz top's 24,214
against 24,224; the flow's final setup slack at SS fell from 57.20 ps to
51.37 ps in the base top and from 20.27 ps to 16.76 ps in the 1 GHz top,
and the tracking flag ECO added 60 cells (59 in run 031) and moved none.
The worst setup paths of both tops' sign-off reports are in the tracking
loop, as in run 031 at 900 MHz; no sequencer path is among the fifteen
that each report lists. The bench took 31.2 to 37.9 s a run by the
command's figure (``rtl_simulation_s``), two sign-offs side by side,
against 28.5 to 32.9 s in run 031 before the five new cases.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF
     - Power, worst drop
     - Mutants, all and control
     - Coverage, lines and branches
     - Bench runs
   * - ``rud_partition``
     - SIGNOFF PASS, 29 passed
     - +31.5 ps, +15.8 ps
     - 21.01 mW, 0.40%
     - 29 of 30, 20 of 20
     - 100.0% and 98.4%
     - 31.2 s
   * - ``rud_partition_1ghz``
     - SIGNOFF PASS, 29 passed
     - +23.7 ps, +8.3 ps
     - 23.49 mW, 0.44%
     - 29 of 30, 20 of 20
     - 100.0% and 98.4%
     - 35.7 s
   * - ``rud_partition_eco``
     - SIGNOFF PASS, 29 passed
     - +31.5 ps, +15.8 ps
     - 21.02 mW, 0.40%
     - 29 of 30, 20 of 20
     - 100.0% and 98.4%
     - 37.9 s
   * - ``ternion_rud``
     - SIGNOFF PASS, 30 passed
     - +58.7 ps, +17.6 ps
     - 183.73 mW, 0.35%
     - 28 of 30, 17 of 20
     - 99.1% and 96.7%
     - 37.8 s
   * - ``ternion_rud_1ghz``
     - SIGNOFF PASS, 30 passed
     - +18.9 ps, +17.7 ps
     - 205.33 mW, 0.39%
     - 28 of 30, 17 of 20
     - 99.1% and 96.7%
     - 37.2 s
   * - ``ternion_rud_eco``
     - SIGNOFF PASS, 30 passed
     - +58.6 ps, +17.6 ps
     - 183.73 mW, 0.35%
     - 28 of 30, 18 of 20
     - 99.1% and 96.7%
     - 37.2 s

Lines from the reports::

  SIGNOFF PASS rud_partition_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rud_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rud_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ternion_rud: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS ternion_rud_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS ternion_rud_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The faults check passed in each of the four configurations that list the
planted faults (``rud_partition``, ``rud_partition_1ghz``,
``ternion_rud``, ``ternion_rud_1ghz``): in each the ``resets`` run
failed on the APB bridge's fault (10 mismatches) and the ``pilots`` run on
the correlator's (7 mismatches), as in run 031. The ECO
configurations list no fault. The record check is not applicable in a run
with ``--record``, which wrote each run's figures to runs/signoff.csv: the
partitions' are run 031's, and the three tops' replace run 031's.

Own checks
----------

Make's last rounds, one set at a time, on the final layouts. Every check
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO revision
     - 1 GHz grade
   * - Floorplan targets
     - 29 of 29; utilization 47.04%
     - 29 of 29; 47.17%
     - 29 of 29; 47.84%
   * - SLVT share, both levels, every copy
     - 7.5%
     - 7.5%
     - 9.3%
   * - Flat insertion and skew at SS
     - 451.5 ps block, 184.1 ps in a partition; skew 50.7 ps and 24.6 ps
     - 452.0 ps, 184.4 ps; 50.7 ps and 24.9 ps
     - 444.1 ps, 188.8 ps; 44.7 ps and 17.4 ps
   * - Flat insertion and skew at FF
     - 286.5 ps, 108.7 ps; 40.8 ps and 19.2 ps
     - 286.9 ps, 108.7 ps; 40.8 ps and 19.2 ps
     - 280.4 ps, 115.1 ps; 37.0 ps and 18.8 ps
   * - Flat timing, ``func``
     - setup +34.0 ps at SS, hold +36.2 ps at SS and +15.7 ps at FF
     - the same
     - setup +23.8 ps at SS, hold +23.9 ps at SS and +8.4 ps at FF
   * - Flat timing, ``shift``, hold at FF
     - +15.7 ps
     - +15.7 ps
     - +10.8 ps
   * - Scan shift, reset outputs, bench with assertions
     - pass (4 of 4 and 36 of 36 chains flushed)
     - pass
     - pass

Against run 031, the tops' clock trees came out longer: the latest clock
pin of the base block is a top register at 451.5 ps at SS against 414.4 ps,
and the partitions' clock pins are reached at 241.4 to 254.8 ps against
210.1 to 230.4 ps; the block's skew with the SRAM pins rose from 44.9 ps
to 50.7 ps at SS. Inside the partitions nothing changed. The flat setup
and hold slack of the base and ECO revisions are run 031's, since their
worst paths lie inside the partitions (a rotator multiply for setup, a
slot-state register for hold at FF). The top's SLVT share rose from 8.7% to
9.2% of its cells. In the 1 GHz grade the worst flat setup path is now in
the top's tracking loop, at +23.8 ps against +28.8 ps inside a partition
in run 031, and its block insertion fell from 447.5 ps to 444.1 ps at SS.

Mutant survivors
----------------

The draws leave the mutants of runs 029 and 031: the partitions' draws 20
(21 in the ECO draw; bit 9 of the gather walk's next row in DCM), the base
and 1 GHz tops' draws 8 (reset value of ``break_valid``), 14 (the captured
write data loaded every cycle), 94 (``draining`` in the rotator), 96 (a
start accepted while the gather is busy) and 109 (``issue`` stuck at 1 in
the gather's second-read condition), and the ECO top's draw 8, 14, 94 and
96. The README's table gives the logic that keeps each from the ports.

What was not run
----------------

- The cases before the mend, the ECO trees and the probe of the new terms
  ran in the simulator outside the sign-off, once each, on copies of the
  tree that were not kept.
- No bench case reaches the hold's term at the next symbol, and none sets
  up a stray symbol two or more past the collected one, where the hold is
  not judged; the README lists both.
- ``make ci`` ran after the run in the same clone, whose build already held
  the layouts, before this record was written: 13 steps passed, none
  failed, in 12 minutes. ``.ci/run``, which installs the packages first,
  was not run here.
- The other weaknesses listed in the README stand: a lead of more than 256
  cycles after a skipped symbol, a lag of 768 tones or more taken for a
  skip, a stream more than 510 symbols past the collected one, and
  ``ROWS`` 0.
- No release tag was set on this commit.
