Clean make signoff of both grades and the ECO revision
=======================================================

Commit 918faf2 was cloned into an empty folder, its build folder a link to
another empty folder, and ``make signoff`` ran there with its defaults (six
jobs a sign-off run, rounds of at most two runs) on an otherwise idle
machine of 15 cores and 48 GB. The machine's used memory was logged every 20
seconds with ``free``.

::

  make signoff        # 22:21 to 01:38, 3 h 17 min, status 2

Make built every layout and view (base, ECO revision, 1 GHz grade), ran the
six whole sign-offs in three rounds and then the three sets of own checks
side by side. Every sign-off ended as expected; the own checks' round ran out
of memory, so make ended with status 2 and this run does not make a release.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Used memory, peak
   * - Build and views, all revisions and grades
     - 21 min
     - 2.9 GB
   * - Round 1: base and 1 GHz partitions
     - 26 min (the runs ended after 24 and 27 min)
     - 32.6 GB
   * - Round 2: ECO partition and base top
     - 56 min (23 and 56 min)
     - 31.9 GB
   * - Round 3: 1 GHz and ECO tops
     - 60 min (54 and 60 min)
     - 39.5 GB
   * - Round 4: the three sets of own checks side by side
     - 34 min, two sets failed for memory
     - 48.3 GB, three processes killed

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF
     - Power, worst drop
     - Mutants, all and control
   * - ``rud_partition``
     - SIGNOFF PASS, 28 passed
     - +24.5 ps, +15.5 ps
     - 20.57 mW, 0.40%
     - 29 of 30, 20 of 20
   * - ``rud_partition_1ghz``
     - SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants, gatesim
     - +22.0 ps, +15.5 ps
     - 23.15 mW, 0.45%
     - not judged
   * - ``rud_partition_eco``
     - SIGNOFF PASS, 29 passed
     - +24.5 ps, +11.9 ps
     - 20.58 mW, 0.40%
     - 29 of 30, 20 of 20
   * - ``ternion_rud``
     - SIGNOFF PASS, 29 passed
     - +51.8 ps, +17.1 ps
     - 180.55 mW, 0.34%
     - 28 of 30, 14 of 20
   * - ``ternion_rud_1ghz``
     - SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants, gatesim,
       levels
     - +20.1 ps, +16.7 ps
     - 202.77 mW, 0.38%
     - not judged
   * - ``ternion_rud_eco``
     - SIGNOFF PASS, 30 passed
     - +51.8 ps, +17.1 ps
     - 180.55 mW, 0.34%
     - 28 of 30, 15 of 20

Lines from the reports::

  SIGNOFF PASS rud_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rud_partition_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rud_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ternion_rud: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN ternion_rud_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS ternion_rud_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every figure equals that of runs 015 and 018 (the mutant counts those of the
checks after the release, run 016), and the open items of the 1 GHz grade
are the rows of signoff/pending, all from the locked bench's ``resets`` case
at 1.000 ns (record 018). The six final DEFs equal, apart from their header
lines, those of the working build from which runs 018 to 020 were made, whose
base and ECO layouts are release 1.0's. The bench's runs took 26 to 31 s by
the command's figure (``rtl_simulation_s``), two sign-offs side by side.

Each top's run began with the check that its configuration counts each
partition at the power that its partition's run of the same build measured:
it passed for all three.

The own checks' round
---------------------

Each set of own checks times both modes of the flat netlist of both levels
side by side, one session each, and each session grew to 10 to 13.5 GB. Six
such sessions together reached the machine's 48 GB, and the kernel killed
three of them: the grade's two sessions at 8.5 and 12.1 GB and the ECO
revision's ``func`` session at 13.5 GB. The flat timing check of those two
sets printed ``Killed`` and FAIL, as a check that cannot end must, and make
went on. Under that pressure the base's two sessions took 26 and 23 minutes;
the grade's, with no other set beside them (run 018), took 17 and 14.

The base's set passed whole in this round: targets 29 of 29, utilization
46.0%, SLVT 6.9% over both levels with the eight copies counted, insertion
436.8 ps over the block and 193.4 ps in a partition at SS, skew 34.4 and
14.8 ps, flat setup +24.6 ps at SS, flat hold +42.0 ps at SS and +15.5 ps at
FF in ``func`` and +15.9 ps at FF in ``shift``, 4 and 36 chains flushed, the
reset outputs known. In the two failed sets every other check passed,
with the figures of the README.

Commit b6d8292 runs the three sets one after another, each as a round of its
own. At that commit, on the same build folder (nothing rebuilt, since no
stage's inputs changed), the ECO revision's and the grade's sets ran alone,
one after the other:

.. list-table::
   :header-rows: 1

   * - Set
     - Result
     - Wall time, used memory at peak
   * - ``make check-own-eco``
     - all passed: targets 29 of 29, utilization 46.1%, SLVT 6.8%,
       insertion 440.5 ps over the block and 196.8 ps in a partition at
       SS, skew 38.0 and 18.2 ps, flat setup +24.6 ps at SS, flat hold
       +42.0 ps at SS and +14.8 ps at FF in ``func`` and +14.8 ps at FF in
       ``shift``, 4 and 36 chains flushed, reset outputs known
     - 25 min, 24.5 GB
   * - ``make check-own-1ghz``
     - all passed: targets 29 of 29, utilization 47.4%, SLVT 7.7%,
       insertion 446.1 and 197.5 ps, skew 44.3 and 20.5 ps, flat setup
       +20.6 ps, flat hold +37.6 ps at SS and +7.7 ps at FF in ``func`` and
       +12.7 ps at FF in ``shift``, 4 and 36 chains flushed, reset outputs
       known
     - 26 min, 26.4 GB

To time the third set alone as well, ``make check-own`` then ran once more
on the same build: it passed with the figures above, in 27 minutes, at
most 24.4 GB.

Views
-----

Each corner's timing view of a partition is written in a session with that
corner alone loaded, so that the fast view carries the fast clock-to-output.
In this build the first value of each clock-to-output table of the base
partition's views reads 282 to 399 ps at SS, 205 to 286 ps at TT and 160 to
221 ps at FF over its 360 output arcs, and 270 to 376 ps at SS and 153 to
211 ps at FF for the grade's partition.

What this leaves open
---------------------

No single clean ``make signoff`` of the committed plan has yet ended with
status 0, so release 1.1 is not cut. The plan of commit b6d8292 takes, by
the steps measured here, 21 minutes of build and views, 2 h 22 min of
sign-off rounds and 1 h 18 min of own checks one set at a time: about 4 h
in all on this machine, which one clean run is still to confirm.
