Three partition sign-offs side by side
======================================

``make signoff`` now runs the base revision, the ECO revision and the 1 GHz
grade in three rounds, three runs side by side in each. This run tried the
first round alone, at commit a8720db, on a build folder that already held
every layout (not a clean build):

::

  make -k -j 3 --output-sync=target signoff-partition signoff-pilot-gating \
    signoff-partition-1ghz SIGNOFF_JOBS=5

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``rud_partition``
     - SIGNOFF PASS, 28 passed (the lock check compared the locked files)
   * - ``rud_partition_eco``
     - SIGNOFF PASS, 29 passed
   * - ``rud_partition_1ghz``
     - SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants, gatesim
       (signoff/pending)

The round took 49 minutes of wall time and make ended with status 0. The
three runs alone took 20, 24 and 29 minutes on ten to twelve jobs (runs 015
and 018). The figures equal those of runs 015 and 018.

Memory, from ``free`` every 20 seconds: the machine's used memory rose to
40 GB within six minutes and stayed between 38 and 47.7 GB (of 48 GB) for
about eight minutes, while each run built the whole bench in the simulator
for several checks at once (about 3.5 to 4.5 GB a build, beside about 5 GB
for each run's own process). The grade's top run alone on twelve jobs had
reached 23 GB. With five jobs each the three runs came within 0.3 GB of the
machine's memory, so ``make signoff`` gives each run four jobs (commit
6c8640c), twelve in all. The tops' round and the own checks' round were not
run side by side here.

Release 1.0's layouts
---------------------

The grade's changes to shared files (the constraints split into a period and
a shared body, the grade settings' reader, the repair step with the test
enables, which the 900 MHz grade leaves off) leave the 900 MHz layouts as
they were. Built at commit a8720db, the final DEFs of the base partition and
top and of the ECO revision's partition and top equal, apart from their
header lines, those built from commit 06ad412, whose layout inputs are
release 1.0's.
