Clean make signoff of commit 8f30be3: release 1.1
==================================================

Commit 8f30be3, whose plan runs the sign-offs in rounds of at most two and
the three sets of own checks one after another (commit b6d8292), was cloned
into an empty folder, its build folder a link to another empty folder, and
``make signoff`` ran there with its defaults (six jobs a sign-off run) on an
otherwise idle machine of 15 cores and 48 GB. The machine's used memory was
logged every 20 seconds with ``free``.

::

  make signoff        # 03:27 to 07:54, 4 h 27 min, status 0

Make built every layout and view (base, ECO revision, 1 GHz grade), ran the
six whole sign-offs in three rounds and then the three sets of own checks,
one at a time. Every sign-off had its expected verdict and every own
check passed, so make ended with status 0: this run makes release 1.1.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Used memory, peak
   * - Build and views, all revisions and grades
     - 25 min
     - 2.4 GB
   * - Round 1: base and 1 GHz partitions
     - 28 min (the runs ended after 25 and 28 min)
     - 33.5 GB
   * - Round 2: ECO partition and base top
     - 65 min (27 and 65 min)
     - 30.0 GB
   * - Round 3: 1 GHz and ECO tops
     - 70 min (65 and 70 min)
     - 38.0 GB
   * - The base's own checks (``check-own``)
     - 26 min
     - 24.6 GB
   * - The ECO revision's own checks (``check-own-eco``)
     - 28 min
     - 24.6 GB
   * - The 1 GHz grade's own checks (``check-own-1ghz``)
     - 25 min
     - 26.5 GB

The rounds took 2 to 10 minutes longer each than in run 021 (26, 56 and 60
minutes), with the same inputs and the same results; the bench's runs took
29 to 33 s by the command's figure (``rtl_simulation_s``), against 26 to
31 s there.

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

Every figure equals that of runs 015, 018 and 021, and the open items of the
1 GHz grade are the rows of signoff/pending, all from the locked bench's
``resets`` case "core-side read after a short core reset, -500 ps" at
1.000 ns (record 018). The final DEFs of all six layouts (the three
partitions and the three tops) equal, apart from their header lines, those
of the working build from which runs 018 to 021 were made, whose base and
ECO layouts are release 1.0's. Each top's run began with the check that its
configuration counts each partition at the power that its partition's run
of the same build measured: it passed for all three.

The own checks
--------------

Each set ran alone, in a round of its own, and passed whole, with the
figures of the README (the base's and the grade's those of runs 015 and 018,
and all three those of record 021):

.. list-table::
   :header-rows: 1

   * - Set
     - Result
   * - base revision
     - targets 29 of 29, utilization 46.0%, SLVT 6.9% over both levels
       with the eight copies counted, insertion 436.8 ps over the block and
       193.4 ps in a partition at SS, skew 34.4 and 14.8 ps, flat setup
       +24.6 ps at SS, flat hold +42.0 ps at SS and +15.5 ps at FF in
       ``func`` and +15.9 ps at FF in ``shift``, 4 and 36 chains flushed,
       reset outputs known on the RTL and the netlist
   * - ECO revision
     - targets 29 of 29, utilization 46.1%, SLVT 6.8%, insertion 440.5
       and 196.8 ps, skew 38.0 and 18.2 ps, flat setup +24.6 ps, flat hold
       +42.0 ps at SS and +14.8 ps at FF in ``func`` and +14.8 ps at FF in
       ``shift``, 4 and 36 chains flushed, reset outputs known
   * - 1 GHz grade
     - targets 29 of 29, utilization 47.4%, SLVT 7.7%, insertion 446.1
       and 197.5 ps, skew 44.3 and 20.5 ps, flat setup +20.6 ps, flat hold
       +37.6 ps at SS and +7.7 ps at FF in ``func`` and +12.7 ps at FF in
       ``shift``, 4 and 36 chains flushed, reset outputs known

The log holds no failed line apart from the 1 GHz grade's listed bench
case.

Release 1.1
-----------

Release 1.1 is commit 8f30be3, the commit that this run built, tagged
``1.1``. It holds the base and ECO revisions, signed off at both levels at
900 MHz (SIGNOFF PASS), and the 1 GHz grade of the base revision, which is
**not signed off**: its two whole runs end in SIGNOFF OPEN on the rows of
signoff/pending alone, the locked bench's fault at 1.000 ns, with every
layout, timing, power, drop, DRC, LVS, equivalence and rtl check of the
command passed and its own checks passed. Its best figures are those above:
+22.0 ps setup and +15.5 ps hold in the partition, +20.1 ps and +16.7 ps at
the top, +20.6 ps setup and +7.7 ps hold in flat timing; what limits it is
the bench case, whose vector is to take ``WAIT_ANY`` once the bench is
unlocked.

A clean ``make signoff`` of the present plan takes, measured here, 4 h
27 min on this machine: 25 minutes of build and views, 2 h 43 min of
sign-off rounds and 1 h 19 min of own checks, at most 38.0 GB of memory
used.

What stays open: the 1 GHz grade's bench, gate-level, coverage and mutant
checks at both levels and the top's levels check (signoff/pending), and the
mutant survivors and the bench's run time listed in the README, all waiting
for the bench to be unlocked.
