Sign-off of the slot rule for symbols past a dropped one, commit e533ef8
========================================================================

Commit e533ef8 holds the RTL of run 028 with one more change, in the top's
sequencer (commit 316c625), the bench cases below and the specification's
slot rule. It was cloned into an empty folder, its build folder a link to
another empty folder, and ``make signoff`` ran there with its defaults
(six jobs a sign-off run). The used memory and the load were logged every
20 seconds.

Sequencer
---------

A symbol begun two or more symbols past the collected one could take a
slot only while the collected symbol held its own. When the collected
symbol was a cut symbol whose drop had been decided while it was still the
next one, or one whose drop was being sent while the sequencer stepped
through a run of cut symbols, the slot was refused although one was free.
The stream's tones were not forwarded and the whole symbol was dropped.
This was lost in every revision and grade:

- RU996 0, stream 4 lagging on symbol 1, stream 0 cutting symbol 2 after
  one tone and stream 4 cutting it later. Stream 0's symbol 4 began while
  the collected symbol was the dropped symbol 2, and was dropped.
- RU2x996 0, all streams cutting symbols 2 to 140 after one tone. Stream 1
  began symbol 141 while the drops were being sent, and it was dropped.

A dropped collected symbol cannot be named in that cycle, so the mend
opens the slot also when the collected symbol's drop is sent in that
cycle or was sent before, and at most one symbol is still named in a cycle.
The specification's "Symbols and slots" states the mended rule.

Bench cases, each in the ``faults`` run:

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mend (commit c2fdb9b)
     - After
   * - Stream 0 begins symbol 4 past the dropped symbol 2, lag of 50
     - symbol 4's record takes symbol 5's pairs, a later symbol never
       delivered
     - pass
   * - The same with a lag of 2
     - the same
     - pass
   * - The same with a lag of 256, stream 0 cutting symbol 3 after 300 tones
     - the same
     - pass
   * - RU2x996 0, symbols 2 to 140 cut, stream 1 begins symbol 141 during
       their drops
     - loop state differs, symbol 141 never delivered
     - pass

The cases ran in the simulator with the RTL's assertions on, before and
after the mend, and every bench run passed after it, also with both ECOs'
patches applied. A probe on 4x996 with uneven cuts of symbols 2 to 7 on
all eight streams while one stream lags on symbol 1 (three packets, the
lagging stream 0, 3 or 6) lost symbol 8 on the old sequencer and passes on
the new one. It was run once outside the bench and is not among the
cases.

Run
---

::

  make signoff     # 23:01: build; 23:25: round 1; 23:59: round 2; 01:03: round 3; 02:08: own checks; 03:31: end, exit 0 after 4 h 30 min

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Used memory, peak
   * - Build and views, all revisions and grades
     - 24 min (21 in run 028)
     - 3.6 GB
   * - Round 1: base and 1 GHz partitions
     - 34 min (33)
     - 32.7 GB
   * - Round 2: ECO partition and base top
     - 64 min (73)
     - 35.4 GB
   * - Round 3: 1 GHz and ECO tops
     - 65 min (72)
     - 39.5 GB
   * - Own checks, base, ECO revision and 1 GHz grade
     - 28, 28 and 27 min
     - 27.4 GB

The bench took 34 to 50 s a run by the command's figure (36 to 50 s in
run 028). The ``faults`` run grew from 4.8 s to 13.6 s in the base
partition's run, since the RU2x996 case sends 142 symbols, and the
partitions' runs took 39 to 50 s, the tops' 34 to 39 s.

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
     - 100.0% and 97.5%
     - 49 s
   * - ``rud_partition_1ghz``
     - SIGNOFF PASS, 29 passed
     - +23.7 ps, +8.3 ps
     - 23.49 mW, 0.44%
     - 29 of 30, 20 of 20
     - 100.0% and 97.5%
     - 50 s
   * - ``rud_partition_eco``
     - SIGNOFF PASS, 29 passed
     - +31.5 ps, +15.8 ps
     - 21.02 mW, 0.40%
     - 29 of 30, 20 of 20
     - 100.0% and 97.5%
     - 39 s
   * - ``ternion_rud``
     - SIGNOFF PASS, 30 passed
     - +84.4 ps, +17.6 ps
     - 183.83 mW, 0.35%
     - 28 of 30, 17 of 20
     - 99.0% and 96.2%
     - 39 s
   * - ``ternion_rud_1ghz``
     - SIGNOFF PASS, 30 passed
     - +8.3 ps, +18.2 ps
     - 205.65 mW, 0.39%
     - 28 of 30, 17 of 20
     - 99.0% and 96.2%
     - 34 s
   * - ``ternion_rud_eco``
     - SIGNOFF PASS, 30 passed
     - +83.8 ps, +17.6 ps
     - 183.84 mW, 0.35%
     - 28 of 30, 18 of 20
     - 99.0% and 96.3%
     - 37 s

Lines from the reports::

  SIGNOFF PASS rud_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rud_partition_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rud_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ternion_rud: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS ternion_rud_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS ternion_rud_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record

Own checks
----------

Make's last rounds, one set at a time, on the final layouts:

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
     - 7.6%
     - 7.6%
     - 9.8%
   * - Flat insertion and skew at SS
     - 414.0 ps block, 184.1 ps in a partition; skew 45.6 ps and 24.6 ps
     - 413.6 ps, 184.4 ps; 45.4 ps and 24.9 ps
     - 448.6 ps, 188.7 ps; 55.4 ps and 17.4 ps
   * - Flat timing, ``func``
     - setup +34.0 ps at SS, hold +36.2 ps at SS and +15.7 ps at FF
     - the same
     - setup +24.9 ps at SS, hold +23.9 ps at SS and +8.4 ps at FF
   * - Flat timing, ``shift``, hold at FF
     - +15.7 ps
     - +15.7 ps
     - +10.8 ps
   * - Scan shift, reset outputs, bench with assertions
     - pass
     - pass
     - pass

The new top placements moved the SLVT share from 7.4% to 7.6% (9.2% to
9.8% at 1 GHz), and the top's registers sit earlier than in run 028 (at
most 414.0 ps against 421.8 ps at SS in the base).

The record check is not applicable in a run with ``--record``, which wrote
each run's figures to runs/signoff.csv.

Flow figures
------------

The flow's own final reports, against run 028 (commit 590f43a). The
partitions' RTL and settings did not change, and their flow figures are
those of run 028.

.. list-table::
   :header-rows: 1

   * - Level
     - Run 028
     - This run
   * - ``rud_partition``
     - +21.7 ps, +16.1 ps; 47.04%
     - the same
   * - ``ternion_rud``
     - +29.2 ps, +17.8 ps; 23,091 cells after synthesis
     - +71.0 ps, +18.3 ps; 23,600 cells
   * - tracking flag ECO
     - 59 cells added, none moved; +29.0 ps, +17.8 ps
     - 59 cells added, none moved; +70.5 ps, +18.3 ps
   * - ``ternion_rud``, 1 GHz
     - +11.3 ps, +18.2 ps; 24,421 cells
     - +8.7 ps, +18.4 ps; 24,421 cells

The 1 GHz top's timing ECO aims 8 ps of setup slack, and the flow ended at
+8.7 ps, which sign-off read as +8.3 ps. In run 028 sign-off read 4.2 ps
more than the flow, and in run 027 4.2 ps less. The new placement of the
base top gained setup slack at both the flow's report and sign-off (+42.3
to +84.4 ps), and the 1 GHz top lost 7.2 ps at sign-off against run 028.
The worst paths were not compared between the runs.

Mutant survivors
----------------

The draws are those of run 028 and leave the same mutants. The partitions'
draws leave 20 (21 in the ECO draw; bit 9 of the gather walk's next row in
DCM). The tops' draws leave 8 (reset value of ``break_valid``), 14 (the
captured write data loaded every cycle), 94 (``draining`` in the rotator)
and 96 (a start accepted while the gather is busy), and in the base and
1 GHz draws 109 (``issue`` stuck at 1 in the gather's second-read
condition). The README's table gives the logic that keeps each from the
ports. Mutant 29 (30 in the ECO draw) was proved equivalent by the command.

What was not run
----------------

Every step of ``make signoff`` ran to its end. Not run or not read:

- ``make ci`` on this commit before the record was written.
- The worst paths of the new tops were not compared with run 028's.
- The 4x996 probe above was run once outside the bench and is not kept
  among the cases.
- The weaknesses listed in the README stand: a lead of more than 256
  cycles after a skipped symbol, a lag of 768 tones or more taken for a
  skip, a stream more than 510 symbols past the collected one, and
  ``ROWS`` 0.
