Sign-off of the fft_sop rule after a stray symbol, commit c7dc209
=================================================================

Commit c7dc209 holds the RTL of run 029 with one more change, in the top's
sequencer (commit e641f61), the bench cases below, the specification's and
the interface specification's rule and the ECO bench patches moved to the
new case file. It was cloned into an empty folder, its build folder a link
to another empty folder, and ``make signoff`` ran there with its defaults
(six jobs a sign-off run). The used memory and the load were logged every
20 seconds.

Sequencer
---------

A stream that sent part of a symbol without its ``fft_sop`` and stopped
before the symbol's end was held in that symbol by its next ``fft_sop``,
also when another active stream had already sent the collected symbol's
last tone. In the next cycle the stream, in the collected symbol with no
tones of it, was taken for one that had skipped the symbol and begun the
next early, and the next symbol was dropped too, although every stream
had delivered it whole. Streams are matched to symbols by time, so the
mend holds the stream in the stray symbol only while no active stream has
sent that symbol's last tone. Only the collected symbol can have been ended
by another stream, since a stream that ends the next one has delivered the
collected one more than 256 cycles before and the skew bound has moved the
sequencer on. The specification's "Symbols and slots" and the interface
specification's "FFT streams" state the rule.

Bench cases, each in the ``faults`` run:

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mend (commit f10fdb3)
     - After
   * - RU996 1, stream 1 sends 504 tones of symbol 2 without ``fft_sop``
       from cycle 368
     - symbol 3 lost: its record takes symbol 4's pairs, the loop state
       differs, the packet's last symbol never delivered
     - pass
   * - RU996 1, stream 5 sends 1,023 tones of symbol 2 without ``fft_sop``
       from cycle 0
     - the same
     - pass
   * - RU996 1, stream 1 sends 1 tone of symbol 2 without ``fft_sop`` from
       cycle 399
     - the same
     - pass
   * - RU2x996 1, stream 6 cuts symbol 0 after 300 tones and sends symbol 1
       without ``fft_sop``; symbols 1 and 2 begin 39 and 3 cycles after
       the last tones before
     - symbol 2 lost: its record takes symbol 3's pairs, the loop state
       differs, the packet's last symbol never delivered
     - pass
   * - The same, symbols back to back
     - the same
     - pass

The cases ran in the simulator with the RTL's assertions on, before and
after the mend, and every bench run passed after it, also with both ECOs'
patches applied (``check-assertions`` in a copy of the patched tree).

A probe by reasoning and simulation, run once outside the bench and not
kept among the cases: RU996 1, stream 1 as in the first case, but taking
symbol 3 as soon as it has stopped, so that its ``fft_sop`` of symbol 3
comes about 50 or 150 cycles before stream 5's last tone of symbol 2. By the
rule that ``fft_sop`` begins symbol 2 again, since no stream has ended it
yet, and at stream 5's last tone stream 1 has begun symbol 2 late and sent
at most 256 tones of it, so it is taken for a stream that skipped symbol 2,
and symbol 3 is dropped as well. Both packets lose symbol 3 on the mended
RTL, as the rules say, against the model's expectation of symbol 2 alone;
the README lists it.

Run
---

::

  make signoff     # 18:34: build; 19:16: round 1; 20:10: round 2; 22:14: round 3; stopped at 22:44
  make check-own   # 22:45, on the same build after the stop: 23:39, exit 0 after 54 min

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Used memory, peak
   * - Build and views, all revisions and grades
     - 41 min (24 in run 029)
     - 3.1 GB
   * - Round 1: base and 1 GHz partitions
     - 54 min (34)
     - 33.1 GB
   * - Round 2: ECO partition and base top
     - 124 min (64)
     - 30.0 GB
   * - Round 3: 1 GHz and ECO tops
     - stopped after 30 min, no verdict
     - 28.6 GB
   * - Own checks, base revision, alone after the stop
     - 54 min (28 in run 029)
     - 25.3 GB
   * - Own checks, ECO revision and 1 GHz grade
     - not run
     -

Every step took 1.6 to 1.9 times as long as in run 029; the machine was
not compared with run 029's. The inputs of the partitions did not change
and their figures are run 029's to the last digit. The base top's DRC
windows ran from 20:43 to 22:09, 86 of its run's 124 minutes, and the
run ended five minutes after them. The bench took 57 to 81 s a run by the command's figure (34 to 50 s in
run 029).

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
     - 75 s
   * - ``rud_partition_1ghz``
     - SIGNOFF PASS, 29 passed
     - +23.7 ps, +8.3 ps
     - 23.49 mW, 0.44%
     - 29 of 30, 20 of 20
     - 100.0% and 97.5%
     - 57 s
   * - ``rud_partition_eco``
     - SIGNOFF PASS, 29 passed
     - +31.5 ps, +15.8 ps
     - 21.02 mW, 0.40%
     - 29 of 30, 20 of 20
     - 100.0% and 97.5%
     - 67 s
   * - ``ternion_rud``
     - SIGNOFF PASS, 30 passed
     - +64.5 ps, +17.8 ps
     - 183.53 mW, 0.35%
     - 28 of 30, 17 of 20
     - 99.0% and 96.2%
     - 81 s
   * - ``ternion_rud_1ghz``
     - no verdict; stopped with 11 checks passed (lock to rtl)
     -
     -
     -
     -
     -
   * - ``ternion_rud_eco``
     - no verdict; stopped with 12 checks passed (lock to mutants)
     -
     -
     -
     -
     -

Lines from the reports::

  SIGNOFF PASS rud_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rud_partition_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rud_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ternion_rud: 30 passed; not applicable: frozen, antenna, rebuilt, record
  (ternion_rud_1ghz and ternion_rud_eco: no report, the run was stopped)

The record check is not applicable in a run with ``--record``, which wrote
each finished run's figures to runs/signoff.csv.

Own checks
----------

After the stop, ``make check-own`` ran alone on the same build, reading
the base revision's final layouts of this run. Every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Base, this run
     - Base, run 029
   * - Floorplan targets
     - 29 of 29; utilization 47.04%
     - 29 of 29; 47.04%
   * - SLVT share, both levels, every copy
     - 7.4%
     - 7.6%
   * - Flat insertion and skew at SS
     - 414.4 ps block, 184.1 ps in a partition; skew 44.9 ps and 24.6 ps
     - 414.0 ps, 184.1 ps; 45.6 ps and 24.6 ps
   * - Flat insertion and skew at FF
     - 264.6 ps block, 108.7 ps in a partition; skew 42.4 ps and 19.2 ps
     - 263.5 ps, 108.7 ps
   * - Flat timing, ``func``
     - setup +34.0 ps at SS, hold +36.2 ps at SS and +15.7 ps at FF
     - the same
   * - Flat timing, ``shift``, hold at FF
     - +15.7 ps
     - +15.7 ps
   * - Scan shift, reset outputs, bench with assertions
     - pass (4 of 4 and 36 of 36 chains flushed)
     - pass

The own checks of the ECO revision and the 1 GHz grade did not run on
this run's layouts.

Flow figures
------------

The flow's own final reports, against run 029 (commit e533ef8). The
partitions' RTL and settings did not change, and their flow figures are
those of run 029.

.. list-table::
   :header-rows: 1

   * - Level
     - Run 029
     - This run
   * - ``rud_partition``
     - +21.7 ps, +16.1 ps; 47.04%
     - the same
   * - ``ternion_rud``
     - +71.0 ps, +18.3 ps; 23,600 cells after synthesis
     - +57.2 ps, +18.0 ps; 24,019 cells
   * - tracking flag ECO
     - 59 cells added, none moved; +70.5 ps, +18.3 ps
     - 59 cells added, none moved; +55.4 ps, +18.0 ps
   * - ``ternion_rud``, 1 GHz
     - +8.7 ps, +18.4 ps; 24,421 cells
     - +20.3 ps, +18.5 ps; 24,224 cells

The timing models' clock-to-output, from the view check of this run's
final views: base top 231.5 to 888.6 ps at SS and 119.1 to 524.2 ps at FF
(241.8 to 875.7 and 123.8 to 521.5 ps in run 029), ECO top the same with
524.3 ps at FF, 1 GHz top 191.9 to 833.1 ps and 100.2 to 495.5 ps (218.2
to 824.2 and 113.1 to 493.2 ps). The partitions' models read as in run 029.

Mutant survivors
----------------

The finished draws leave the mutants of run 029: the partitions' draws 20
(21 in the ECO draw; bit 9 of the gather walk's next row in DCM), and the
base top's draw 8 (reset value of ``break_valid``), 14 (the captured write
data loaded every cycle), 94 (``draining`` in the rotator), 96 (a start
accepted while the gather is busy) and 109 (``issue`` stuck at 1 in the
gather's second-read condition). The README's table gives the logic that
keeps each from the ports. Mutant 29 of the base top's draw was proved
equivalent by the command.

What was not run
----------------

- The sign-offs of ``ternion_rud_1ghz`` and ``ternion_rud_eco``: started
  at 22:14 in round 3 and stopped with the run at 22:44 UTC, before a
  verdict, since the base top's run of 124 minutes showed that they could
  not end within the time set for the run. Before the stop the 1 GHz top had
  passed lock, size, structure, design, equiv, bench, coverage, gatesim,
  crossings, placement and rtl, and the ECO top lock, size, structure,
  design, bench, coverage, frozen, equiv, crossings, gatesim, rtl and
  mutants (survivors 8, 14, 94 and 96, as in run 029); these are no
  sign-off.
- The project's own checks of the ECO revision and the 1 GHz grade.
- ``make ci`` on this commit before the record was written.
- The worst paths of the new top were not compared with run 029's.
- The lead probe above was run once outside the bench and is not kept
  among the cases.
- The weaknesses listed in the README stand: a lead of more than 256
  cycles after a skipped symbol, a lag of 768 tones or more taken for a
  skip, a stream more than 510 symbols past the collected one, ``ROWS`` 0,
  and the lead after a stray symbol above.
