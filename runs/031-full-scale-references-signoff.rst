Sign-off with the full-scale reference cases, commit 5565d53
============================================================

Commit 5565d53 holds the design and flow of run 030 (commit c7dc209) with
two more cases in the bench's ``pilots`` run (commit e9dbcb4), a second
planted fault that the sign-off configurations hold to that run (commits
49d171b and 5565d53) and the ECO bench patches moved to the new case file.
No RTL, constraint or flow setting changed. It was cloned into an empty
folder, its build folder a link to another empty folder, and ``make
signoff`` ran there with its defaults (six jobs a sign-off run).

Correlator saturation
---------------------

The correlator's ``sat16`` holds an 18-bit value at full scale when its
bits 17:15 are neither all zeros nor all ones. Before these cases no bench
input took it past full scale upward: no reference was large enough for
its rotation to pass 32,767, and no correlated pilot sat at tone index
-2048, the only tone at which the tone weight ``w = sat16((f * k) >>> 11)``
reaches 2^15. A ``sat16`` that compared only bits 17:16 with zeros, and so
passed 32,768 to 65,535 through unsaturated to wrap negative, passed every
bench run.

Bench cases, in the ``pilots`` run:

.. list-table::
   :header-rows: 1

   * - Case
     - Values past full scale in the reference model
     - With the planted fault
   * - RU2x996 1, channel estimates 4+4j, 4-4j, -4+4j and -4-4j on
       partitions 2, 3, 6 and 7 (references at full scale on both
       components), 25 degrees of common phase, 10 ppm, two symbols
     - reference rotation: 64 components above 32,767 and 64 below
       -32,768
     - symbol 1 pair words of lanes 2 and 3, ``LOOP_STATE`` (0x020) and
       ``LOOP_SLOPE`` (0x024)
   * - RU996 0, a window-written segment of subblock 0 from a correlated
       pilot at tone 0 to one at tone 969, channel estimates -4-4j on
       partitions 0 and 4 (references of -32,768), two symbols
     - tone weight: 6 components at 2^15 (4 in symbol 0, 2 in symbol 1);
       reference rotation: 8 components below -32,768
     - symbol 1 pair word of lane 0, ``LOOP_STATE`` (0x020) and
       ``LOOP_SLOPE`` (0x024)

The counts come from a probe of the reference model (run once, not kept),
which counted the values that each ``sat16`` site clipped in every packet
of the ``pilots`` run: no other packet of the run takes either site past
full scale.

In the simulator with every RTL assertion on (``check-assertions``):

- every bench run passes on the tree of this commit, and on copies of it
  with the ECO patches of each revision applied (pilot gating; pilot
  gating and the tracking flag);
- with ``tests/faults/correlator_positive_saturation.patch`` applied, the
  ``pilots`` run fails with 7 mismatches, on both cases as above, and the
  other eleven runs pass;
- with the same change made at the rotation's ``sat16`` alone, only the
  first case fails (4 mismatches); at the tone weight's alone, only the
  second (3 mismatches). These two trees were probes, run once and not
  kept;
- with the planted fault and the ``pilots`` cases of commit 188d117, every
  run passes, as it did before these cases were added.

Each sign-off configuration of the base revision and the 1 GHz grade, at
both levels, names the fault under ``[[fault]]`` with the run that must
fail on it and the vector files that the run reads, since the command
copies no built file over 1 MB into a fault's copy of a large project.

Run
---

::

  make signoff PROJECT_CHECKS="check-own check-own-eco check-own-1ghz"
  # 00:57 UTC: build; 01:21: round 1; 01:54: round 2; 03:01: round 3;
  # 04:06: own checks; 05:30: end, after 4 h 33 min, with no failed step

``PROJECT_CHECKS`` names the Makefile's default sets. The used memory was
logged every 30 seconds.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Used memory, peak
   * - Build and views, all revisions and grades
     - 24 min (24 in run 029, 41 in run 030)
     - 3.1 GB
   * - Round 1: base and 1 GHz partitions
     - 33 min (34, 54)
     - 30.9 GB
   * - Round 2: ECO partition and base top
     - 67 min (64, 124)
     - 35.3 GB
   * - Round 3: 1 GHz and ECO tops
     - 65 min (65; stopped in run 030)
     - 40.0 GB
   * - Own checks, base, ECO revision and 1 GHz grade
     - 28, 28 and 28 min
     - 27.5 GB

The machine ran at run 029's pace. No flow input changed since run 030:
every flow figure of the build (slack, utilization, cells after synthesis,
ECO cells) and every timing model's clock-to-output read by the view check
are run 030's, and the four layout pictures that the build writes into
doc/ came out byte for byte the committed ones of run 030. The bench took
28.5 to 32.9 s a run by the command's figure (``rtl_simulation_s``), two
sign-offs side by side.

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
     - 32.7 s
   * - ``rud_partition_1ghz``
     - SIGNOFF PASS, 29 passed
     - +23.7 ps, +8.3 ps
     - 23.49 mW, 0.44%
     - 29 of 30, 20 of 20
     - 100.0% and 98.4%
     - 28.5 s
   * - ``rud_partition_eco``
     - SIGNOFF PASS, 29 passed
     - +31.5 ps, +15.8 ps
     - 21.02 mW, 0.40%
     - 29 of 30, 20 of 20
     - 100.0% and 98.4%
     - 30.1 s
   * - ``ternion_rud``
     - SIGNOFF PASS, 30 passed
     - +64.5 ps, +17.8 ps
     - 183.53 mW, 0.35%
     - 28 of 30, 17 of 20
     - 99.0% and 96.6%
     - 29.6 s
   * - ``ternion_rud_1ghz``
     - SIGNOFF PASS, 30 passed
     - +22.8 ps, +18.1 ps
     - 205.48 mW, 0.39%
     - 28 of 30, 17 of 20
     - 99.0% and 96.6%
     - 29.8 s
   * - ``ternion_rud_eco``
     - SIGNOFF PASS, 30 passed
     - +62.7 ps, +17.8 ps
     - 183.53 mW, 0.35%
     - 28 of 30, 18 of 20
     - 99.0% and 96.6%
     - 32.9 s

Lines from the reports::

  SIGNOFF PASS rud_partition_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rud_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rud_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ternion_rud: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS ternion_rud_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS ternion_rud_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record

The faults check passed 2 of 2 in each of the four configurations that
list the planted faults (``rud_partition``, ``rud_partition_1ghz``,
``ternion_rud``, ``ternion_rud_1ghz``): the ``resets`` run failed on the
APB bridge's fault (10 mismatches) and the ``pilots`` run on the
correlator's (7 mismatches, the first in the full-scale rotation case, as
in the simulator above). The ECO
configurations list no fault. Branch coverage rose from 97.5% to 98.4% in
the partitions and from 96.2% to 96.6% at the top against run 030, with
the new cases. The record check is not applicable in a run with
``--record``, which wrote each run's figures to runs/signoff.csv: the
partitions' and the base top's are run 030's, and the 1 GHz and ECO tops'
replace run 029's.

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
     - 7.4%
     - 7.4%
     - 9.1%
   * - Flat insertion and skew at SS
     - 414.4 ps block, 184.1 ps in a partition; skew 44.9 ps and 24.6 ps
     - 414.7 ps, 184.4 ps; 45.2 ps and 24.9 ps
     - 447.5 ps, 188.6 ps; 45.8 ps and 17.4 ps
   * - Flat insertion and skew at FF
     - 264.6 ps, 108.7 ps; 42.4 ps and 19.2 ps
     - 264.6 ps, 108.7 ps; 42.4 ps and 19.2 ps
     - 291.2 ps, 115.0 ps; 39.0 ps and 18.8 ps
   * - Flat timing, ``func``
     - setup +34.0 ps at SS, hold +36.2 ps at SS and +15.7 ps at FF
     - the same
     - setup +28.8 ps at SS, hold +23.9 ps at SS and +8.4 ps at FF
   * - Flat timing, ``shift``, hold at FF
     - +15.7 ps
     - +15.7 ps
     - +10.8 ps
   * - Scan shift, reset outputs, bench with assertions
     - pass (4 of 4 and 36 of 36 chains flushed)
     - pass
     - pass

The base revision's figures are those of its own checks in run 030, run
alone on that run's build. Against run 029, whose top held the sequencer
before the change of commit e641f61, the 1 GHz grade's flat setup slack
rose from +24.9 ps to +28.8 ps and its SLVT share fell from 9.8% to 9.1%.

Mutant survivors
----------------

The draws leave the mutants of run 029: the partitions' draws 20 (21 in
the ECO draw; bit 9 of the gather walk's next row in DCM), the base and
1 GHz tops' draws 8 (reset value of ``break_valid``), 14 (the captured
write data loaded every cycle), 94 (``draining`` in the rotator), 96 (a
start accepted while the gather is busy) and 109 (``issue`` stuck at 1 in
the gather's second-read condition), and the ECO top's draw 8, 14, 94 and
96. The README's table gives the logic that keeps each from the ports.

What was not run
----------------

- The site-only faults and the run of the fault against the earlier
  ``pilots`` cases above were probes in the simulator, run once and not
  kept; the kept check is the planted fault that the sign-off
  configurations hold.
- The worst paths were not compared with run 030's, since no flow input
  changed.
- ``make ci`` ran after the run in the same clone, whose build already held
  the layouts, before this record was written: 13 steps passed, none
  failed, in 12 minutes. ``.ci/run``, which installs the packages first,
  was not run here.
- The weaknesses listed in the README stand: a lead of more than 256
  cycles after a skipped symbol, a lag of 768 tones or more taken for a
  skip, a stream more than 510 symbols past the collected one, ``ROWS`` 0,
  and a lead after a stray symbol.
- No release tag was set on this commit.
