Sign-off of the sequencer's mends, commit 590f43a
=================================================

Commit 590f43a holds the RTL of run 027 with one more change, in the top's
sequencer (commit b71f380), the 1 GHz top's timing ECO setting (commit
21021cc) and the bench cases below. It was cloned into an empty folder,
its build folder a link to another empty folder, and ``make signoff`` ran
there with its defaults (six jobs a sign-off run). The used memory and the
load were logged every 20 seconds.

Sequencer
---------

Two faults lost complete symbols, in every revision and grade:

- A stream counted in the collected symbol that had sent at most 256 of
  its tones when the first active stream ended it was always taken for one
  that had skipped the symbol and begun the next one early. A stream that
  began the symbol with the others and was then cut had skipped nothing.
  Its move cost the next symbol, and the stream stayed a symbol ahead, so
  later symbols were dropped or took another symbol's pilot count.
- A stream was followed at most two symbols past the collected one. With
  stream 4 lagging 200 cycles on symbol 1 and symbols 2 and 3 cut after one
  tone on both streams, stream 0's tones of symbol 4 were refused and
  symbols 4 and 5 were dropped.

The mend re-matches only a stream whose ``fft_sop`` came after another
active stream had sent more than 256 tones of the collected symbol, and
follows a stream up to 510 symbols past the collected one. The latest
symbol begun past the next one keeps the slot state that the symbol after
next had. A stream that begins a symbol past it opens a new latest symbol,
and the symbols in between are dropped, each ``sym_drop`` in turn. The
specification ("Symbols and slots") and the interface specification ("FFT
streams") state the rules, and the start of the skew count, which the
specification did not give before.

Bench cases, each in the ``faults`` run:

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mend (commit 6fa8c1e)
     - After
   * - Stream 1 cuts symbol 1 after 243 tones, 2 idle cycles before symbol 2
     - symbols 2 to 4 with other pairs, 5 never delivered
     - pass
   * - Stream 5 cuts after 1 tone, 100 idle cycles
     - the same
     - pass
   * - Stream 1 cuts after 256 tones, 2 idle cycles
     - the same
     - pass
   * - Stream 0 begins symbol 4 while symbol 1 waits for stream 4
     - symbols 4 and 5 lost
     - pass
   * - Six cuts, symbols 2 to 7, while symbol 1 waits
     - symbols 8 and 9 without a command, 10 with pilot count 7
     - pass
   * - Uneven cuts of symbols 2 to 4 while symbol 1 waits
     - complete symbols 5 and 6 dropped
     - pass
   * - Skip with a lead of 256 beside a cut after 256 tones
     - the cut taken for a skip, three more symbols dropped
     - pass
   * - Cuts after 257 and 300 tones
     - pass
     - pass

The last two cases cannot fail before the mend, which already kept a
stream that had sent more than 256 tones, and show that the mend kept it.
The old case for a stream three symbols ahead expected symbol 4 lost and
added a skew fault for it. It now expects symbols 4 to 6 delivered.

1 GHz top
---------

In run 027 the 1 GHz top failed sign-off on setup at SS by 1.9 ps, on three
``sig_value`` input paths, where the flow's final report gave +2.3 ps. The
grade's timing ECO now aims 8 ps above the constraints. On the new layout
the routed top already had +11.4 ps at SS by the flow's report before the
ECO, so the margin did not act on setup here, and the ECO ended at
+11.3 ps. The sequencer's change moved the top's placement, and the
sign-off figure below is the one that counts.

Run
---

::

  make signoff     # 17:14: build; 17:35: round 1; 18:08: round 2; 19:21: round 3; 20:33: own checks; 22:09: end, exit 0

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Used memory, peak
   * - Build and views, all revisions and grades
     - 21 min (57 in run 027)
     - 2.4 GB
   * - Round 1: base and 1 GHz partitions
     - 33 min (59)
     - 40.5 GB
   * - Round 2: ECO partition and base top
     - 73 min (127)
     - 34.2 GB
   * - Round 3: 1 GHz and ECO tops
     - 72 min (130 for the 1 GHz top in run 027)
     - 41.7 GB
   * - Own checks, base, ECO revision and 1 GHz grade
     - 32, 32 and 32 min
     - 27.8 GB

The base revision's own checks were started by hand at 19:17 beside the
base top's run, to save time, and stopped at 19:24, when round 3 began,
since the two tops and the flat clock check together would have passed
the machine's memory. The floorplan and threshold-voltage checks had
passed by then. Make's own rounds ran every check again afterwards.

The bench took 36 to 48 s a run by the command's figure (54 to 63 s in run
027), under the 40 s aim when a run is alone and over it beside another.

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
     - 36 s
   * - ``rud_partition_1ghz``
     - SIGNOFF PASS, 29 passed
     - +23.7 ps, +8.3 ps
     - 23.49 mW, 0.44%
     - 29 of 30, 20 of 20
     - 100.0% and 97.5%
     - 39 s
   * - ``rud_partition_eco``
     - SIGNOFF PASS, 29 passed
     - +31.5 ps, +15.8 ps
     - 21.02 mW, 0.40%
     - 29 of 30, 20 of 20
     - 100.0% and 97.5%
     - 48 s
   * - ``ternion_rud``
     - SIGNOFF PASS, 30 passed
     - +42.3 ps, +17.1 ps
     - 183.49 mW, 0.35%
     - 28 of 30, 17 of 20
     - 98.8% and 96.0%
     - 41 s
   * - ``ternion_rud_1ghz``
     - SIGNOFF PASS, 30 passed
     - +15.5 ps, +17.5 ps
     - 205.41 mW, 0.39%
     - 28 of 30, 17 of 20
     - 98.8% and 96.0%
     - 50 s
   * - ``ternion_rud_eco``
     - SIGNOFF PASS, 30 passed
     - +42.2 ps, +17.1 ps
     - 183.49 mW, 0.35%
     - 28 of 30, 18 of 20
     - 98.8% and 96.0%
     - 47 s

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
     - 7.4%
     - 7.4%
     - 9.2%
   * - Flat insertion and skew at SS
     - 421.8 ps block, 184.1 ps in a partition; skew 37.0 ps and 24.6 ps
     - 422.5 ps, 184.4 ps; 37.3 ps and 24.9 ps
     - 472.8 ps, 188.7 ps; 56.8 ps and 17.4 ps
   * - Flat timing, ``func``
     - setup +34.0 ps at SS, hold +36.2 ps at SS and +14.8 ps at FF
     - the same
     - setup +14.7 ps at SS, hold +23.9 ps at SS and +8.4 ps at FF
   * - Flat timing, ``shift``, hold at FF
     - +15.7 ps
     - +15.7 ps
     - +10.8 ps
   * - Scan shift, reset outputs, bench with assertions
     - pass
     - pass
     - pass

The record check is not applicable in a run with ``--record``, which wrote
each run's figures to runs/signoff.csv.

Flow figures
------------

The flow's own final reports, against run 027 (commit 91f1fff). The
partitions' layouts are those of run 027, since their RTL and settings did
not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Run 027
     - This run
   * - ``rud_partition``
     - +21.7 ps, +16.1 ps; 47.04%
     - the same
   * - ``ternion_rud``
     - +68.5 ps, +18.1 ps
     - +29.2 ps, +17.8 ps
   * - tracking flag ECO
     - 59 cells added, none moved; +68.5 ps, +18.1 ps
     - 59 cells added, none moved; +29.0 ps, +17.8 ps
   * - ``ternion_rud``, 1 GHz
     - +2.3 ps, +18.1 ps
     - +11.3 ps, +18.2 ps

Mutant survivors
----------------

The partitions' draws leave 20 (21 in the ECO draw; bit 9 of the gather
walk's next row in DCM), which stays masked (README, Testbench). Survivor
13 of run 027, the tone buffer's forward in bank 1, is caught by the
``pilots`` case added after that run.

The tops' draws changed with the sequencer's RTL. They leave 8 (reset
value of ``break_valid``), 14 (the captured write data loaded every
cycle), 94 (``draining`` in the rotator) and 96 (a start accepted while the
gather is busy), and in the base and 1 GHz draws 109 (``issue`` stuck at 1
in the gather's second-read condition). These are the mutants of run 027's
7, 13, 94 and 96 and of run 023's 105, and the README's table gives the
logic that keeps each from the ports. Mutant 29 (30 in the ECO draw) was
proved equivalent by the command. The two sequencer mutants of each top
draw (2 and control 105) were caught.

What was not run
----------------

Every step of ``make signoff`` ran to its end. Not run or not read:

- The timing models' clock-to-output figures of the new tops, which
  doc/integration.rst still gives from run 027.
- ``make ci`` on this commit before the record was written.
- The weaknesses listed in the README stand: a lead of more than 256
  cycles after a skipped symbol, a lag of 768 tones or more taken for a
  skip, a stream more than 510 symbols past the collected one, and
  ``ROWS`` 0.
