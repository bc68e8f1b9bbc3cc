Sign-off of the mended RTL, commit 91f1fff
==========================================

Commit 91f1fff holds the RTL with the mends of record 025, the partition
flow that releases the scan and test enables for repair (record 026), and
one new setting of the 1 GHz grade, below. It was cloned into an empty
folder, its build folder a link to another empty folder, and ``make
signoff`` ran there with its defaults (six jobs a sign-off run). The used
memory and the load were logged every 20 seconds. At 12:26, with the base
top's run in round 2 and round 1 having taken twice run 022's time, the
loop of rounds was stopped (the running round went on to its end) and the
1 GHz top's run (``make signoff-top-1ghz``) was started by hand in the same
clone and build, beside the base top's. The ECO top's run and the own
checks were then to follow; the ECO top's did not fit in the time left and
was not started.

1 GHz partition utilization
---------------------------

On the mended RTL the routed 1 GHz partition measured 48.65% against the
floorplan's 45 +/- 3% (record 025). Placement gave 46.60%, so the growth
came after it. The flow logs show where: the grade's repair inserted 3,127
hold buffers (2,019 at the clock tree, 358 at global route, 730 in the
routed ECO), against 2,351 in the 900 MHz partition. At the clock tree, 1,771
endpoints were below the repair's aim, the constraints' 10 ps hold
uncertainty plus the flow's 15 ps margin; with a 10 ps margin 784 were, and
with 5 ps 272, since the grade's LVT registers and cells are faster at FF.
Two scratch builds of the partition alone, from synthesis:

.. list-table::
   :header-rows: 1

   * - Hold margin of the 1 GHz grade
     - Hold buffers
     - Utilization, routed
     - Flow setup at SS, hold at FF
   * - 15 ps (record 025)
     - 3,127
     - 48.65%
     - +20.4 ps, +16.1 ps
   * - 10 ps
     - 1,836
     - 47.99%
     - +21.6 ps, +10.1 ps
   * - 5 ps
     - 1,559
     - 47.84%
     - +16.8 ps, +7.6 ps

The grade now aims 5 ps above the hold uncertainty (commit 91f1fff); the
900 MHz grade keeps 15 ps. Sign-off holds hold slack at FF to 0 ps with the
10 ps uncertainty, and the grade's partition signs off at +8.3 ps below.
The rebuilt partition measured 23.493 mW in a power-only run before the
clean run, inside the 0.05 mW that make allows against the 23.5 mW that
the 1 GHz top's configuration counts.

Run
---

::

  make signoff              # 09:15: build; 10:12: round 1; 11:11: round 2
  make signoff-top-1ghz      # 12:26, by hand, beside round 2's base top

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Used memory, peak
   * - Build and views, all revisions and grades
     - 57 min (25 in run 022)
     - 6.3 GB
   * - Round 1: base and 1 GHz partitions
     - 59 min (28)
     - 40.4 GB
   * - Round 2: ECO partition and base top
     - 127 min (65)
     - 37.5 GB, the 1 GHz top's run beside it from 12:26
   * - 1 GHz top, by hand
     - 130 min (12:26 to 14:36)
     - 37.5 GB, with round 2 beside it
   * - ECO top
     - not run
     -
   * - Own checks
     - by hand, light checks of all three and the 1 GHz flat checks, about 50 min beside the tops
     -

The bench now takes 54 to 63 s a run by the command's figure (29 to 33 s
in run 022), and the gate-level and mutant checks run it many times, so
the rounds take about twice run 022's time. Three single-core test runs of
new bench cases (niced) shared the machine in round 1.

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
     - 28 of 30, 20 of 20
     - 100.0% and 97.5%
     - 57 s
   * - ``rud_partition_1ghz``
     - SIGNOFF PASS, 29 passed
     - +23.7 ps, +8.3 ps
     - 23.49 mW, 0.44%
     - 28 of 30, 20 of 20
     - 100.0% and 97.5%
     - 63 s
   * - ``rud_partition_eco``
     - SIGNOFF PASS, 29 passed
     - +31.5 ps, +15.8 ps
     - 21.02 mW, 0.40%
     - 28 of 30, 20 of 20
     - 100.0% and 97.5%
     - 54 s
   * - ``ternion_rud``
     - SIGNOFF PASS, 30 passed
     - +82.5 ps, +17.7 ps
     - 183.58 mW, 0.35%
     - 28 of 30, 18 of 20
     - 99.0% and 96.1%
     - 54 s
   * - ``ternion_rud_1ghz``
     - SIGNOFF FAIL, 29 passed, slack failed
     - -1.9 ps, +17.7 ps
     - 205.23 mW, 0.39%
     - 28 of 30, 18 of 20
     - 99.0% and 96.1%
     -
   * - ``ternion_rud_eco``
     - not run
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
  SIGNOFF FAIL ternion_rud_1ghz (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record
  fail setup/func/SS: -0.001923 ns (at least 0), sig_value[3] to u_control.u_signal_stage.gen_data.data[9]$_DFF_P_/D; 3 of 12572 endpoints miss, by 0.003522 ns in all

The 1 GHz top's failing paths run from ``sig_value`` through an input
buffer and six hold buffers (BUFx2 and BUFx4, about 41 ps each) to the
signaling stage's registers, against the 600 ps input budget; the flow's
final report gave +2.3 ps on the same layout. The hold buffers hold the
input's hold check at the registers' clock arrival, and they cost the
setup. A timing ECO on the routed top that trades one of them for a
slower, smaller cell where hold allows, in the flow's ECO stage, is the
next step, then the top's run again.

Own checks
----------

Run by hand, out of make's order, beside the tops (make's last round would
have built the ECO top's patched tree and synthesis first, which had to be
built by hand for the ECO's reset output check):

- Base, ECO revision and 1 GHz grade: floorplan targets (29 of 29 each;
  utilization 47.04%, 47.17% and 47.84%), threshold-voltage mix (SLVT 7.9%,
  7.9% and 8.9%), scan shift, reset outputs on the RTL and netlists, and
  the bench with assertions on: all passed.
- 1 GHz grade, flat: block insertion 539.2 ps at SS (at most 590), skew
  53.7 ps, 188.6 ps inside a partition; flat setup +23.4 ps at SS, hold
  +8.4 ps at FF in ``func`` and +10.8 ps in ``shift``: passed.
- 900 MHz flat clock and timing checks: not run.

The record check is not applicable in a run with ``--record``, which wrote
each run's figures to runs/signoff.csv.

Flow figures
------------

The flow's own final reports, against record 025 (commit cc6e672):

.. list-table::
   :header-rows: 1

   * - Level
     - Record 025
     - This run
   * - ``rud_partition``
     - +21.5 ps, +16.4 ps; 47.05%
     - +21.7 ps, +16.1 ps; 47.04%
   * - ``ternion_rud``
     - +49.0 ps, +17.8 ps
     - +68.5 ps, +18.1 ps
   * - pilot gating ECO
     - 117 cells added; +21.3 ps, +16.4 ps
     - 117 cells added; +20.9 ps, +16.1 ps
   * - tracking flag ECO
     - 59 cells added, none moved
     - 59 cells added, none moved; +68.5 ps, +18.1 ps
   * - ``rud_partition``, 1 GHz
     - +20.4 ps, +16.1 ps; 48.65%
     - +16.8 ps, +7.6 ps; 47.84%
   * - ``ternion_rud``, 1 GHz
     - +10.3 ps, +18.3 ps
     - +2.3 ps, +18.1 ps

Both tops were laid out on the partitions' new views (repair with the scan
enable released), which moves their flow setup slack: +19.5 ps at 900 MHz
and -8.0 ps at 1 GHz. The sign-off figures above are the ones that count.

Mutant survivors
----------------

Both partitions' draws leave 13 (the tone buffer's forward of the word
that the writer holds, bank 1) and 20 (21 in the ECO draw; bit 9 of the
gather walk's next row in DCM). 20 is the mutant of release 1.2's
survivor 5 and stays masked (README, Testbench). 13 got a case after this
run, below.

After the run
-------------

Bench cases added after commit 91f1fff, which this run does not include:

- ``pilots``: tone 1023 carries correlated pilot 8, the first pilot word of
  bank 1, which the writer still holds when the first pilot read is made.
  It fails with survivor 13 applied by hand (lane 1's pairs and
  ``LOOP_STATE``) and passes on the design.
- ``faults``: stream 0 begins a fourth symbol while the first still waits
  for a lagging stream, which kills the compare reading of the top's
  survivor 15, applied by hand.
- The ECO bench patches were rebased onto them.

The base bench at 1.111 ns and 1.000 ns, the ECO revision's bench and
``make check-assertions`` pass with them; the mutant draws were not run
again.

A probe for survivor 20 found no descriptor that shows it: a proof by
k-induction (depth 4) on the walker under the gather's handshake shows
that every DCM load has a next row below 512, since the row count never
exceeds the pairs generated and ``N_SD[9:1]`` is at most 511, and a second
proof showed the mutated and original walkers equal at every output. A
4x996 DCM case whose walk is one column of 490 pairs passes with and
without the mutant.

Two weaknesses were found while writing the survivor 15 case, and are
listed in the README:

- With stream 4 lagging 200 cycles, inside the skew bound, and symbols 2
  and 3 cut after one tone on both streams, symbols 4 and 5 are never
  delivered: stream 0 is held at "after next", so its tones of symbol 4
  are refused, and stream 4's ``fft_sop`` of symbol 4 finds no slot. The
  specification does not say what happens to a symbol begun three symbols
  past the collected one.
- The sequencer starts the skew count when a stream has begun a later
  symbol, not only at a last tone as the specification says.

A third came from the survivor 20 probe: the configuration map accepts
``ROWS`` 0, which the RTL walks as one endless column and the reference
model rejects (a division by zero), while the specification says every
accepted value gives correct pairs.
