Clean make signoff of commit 569a0cc, stopped after two rounds
===============================================================

Commit 569a0cc, the candidate for release 1.2, was cloned into an empty
folder, its build folder a link to another empty folder, and ``make
signoff`` ran there with its defaults (six jobs a sign-off run). The
machine was not idle: the mends of the eight faults of record 025 were
written, simulated and laid out beside it, at a load average of 8 to 18.
The used memory was logged every 20 seconds with ``free``.

::

  make signoff        # 02:41 to 06:31, stopped at the start of round 3

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Used memory, peak
   * - Build and views, all revisions and grades
     - 43 min (25 in run 022)
     - 4.9 GB
   * - Round 1: base and 1 GHz partitions
     - 57 min (28)
     - 39.4 GB
   * - Round 2: ECO partition and base top
     - 130 min (65)
     - 36.4 GB
   * - Round 3: 1 GHz and ECO tops
     - stopped at its start
     -
   * - The three sets of own checks
     - not run
     -

Every round took about twice its time in run 022, for the load beside it.
At that pace round 3 and the own checks would have ended after the
session's time, so the run was stopped when round 3 began, and the machine
went to the first sign-off runs of the mended RTL. The four sign-offs that
ended give the figures of runs 022 and 023:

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
     - +24.5 ps, +15.5 ps
     - 20.57 mW, 0.40%
     - 29 of 30, 20 of 20
     - 100.0% and 97.3%
     - 40.3 s
   * - ``rud_partition_1ghz``
     - SIGNOFF PASS, 29 passed
     - +22.0 ps, +15.5 ps
     - 23.15 mW, 0.45%
     - 29 of 30, 20 of 20
     - 100.0% and 97.3%
     - 47.1 s
   * - ``rud_partition_eco``
     - SIGNOFF PASS, 29 passed
     - +24.5 ps, +11.9 ps
     - 20.58 mW, 0.40%
     - 29 of 30, 20 of 20
     - 100.0% and 97.4%
     - 42.8 s
   * - ``ternion_rud``
     - SIGNOFF PASS, 30 passed
     - +51.8 ps, +17.1 ps
     - 180.55 mW, 0.34%
     - 28 of 30, 16 of 20
     - 99.1% and 95.8%
     - 49.1 s
   * - ``ternion_rud_1ghz``
     - not ended
     -
     -
     -
     -
     -
   * - ``ternion_rud_eco``
     - not ended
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

The flow's own final reports gave setup +17.2 ps and hold +16.2 ps in the
partition and +45.9 ps and +17.9 ps at the top, and at 1 GHz +19.4 ps and
+16.2 ps in the partition and +12.8 ps and +17.6 ps at the top, the figures
that record 025 compares with. The bench's runs took 40 to 49 s by the
command's figure, under this load.

What this leaves
----------------

Release 1.2 is not made: the 1 GHz and ECO tops were not signed off in this
run and no set of own checks ran. The RTL has since been mended (record
025), so the next clean ``make signoff`` is of the mended RTL, and the
release is made from it.
