Three top sign-offs side by side
================================

The second round of the side-by-side plan, the three tops, ran from the
files of commit f0df233 on the build folder of run 019, after that run's three partitions:

::

  make -k -j 3 --output-sync=target signoff-top signoff-tracking-flag \
    signoff-top-1ghz SIGNOFF_JOBS=4

Each top's run began with the check that its configuration counts each
partition at its partition run's power: 20.6 mW against 20.567 mW (base),
20.6 mW against 20.583 mW (ECO) and 23.2 mW against 23.154 mW (1 GHz), all
passed.

The ECO top's run was killed for memory ten minutes in, during its coverage
check, after design, bench, equiv, crossings, frozen and coverage had passed:
the kernel stopped its own process at 16.9 GB resident, when the machine's
used memory had reached 44.7 GB. Make went on with the other two runs. With
those two alone the machine's used memory stayed at or under 35.3 GB.

The two others ended with the figures of runs 015 and 018, and the round
took 86 minutes of wall time (make ended with status 2, for the killed run):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF
     - Power, drop
   * - ``ternion_rud``
     - SIGNOFF PASS, 29 passed
     - +51.8 ps, +17.1 ps
     - 180.55 mW, 0.34%
   * - ``ternion_rud_eco``
     - killed for memory; not signed off in this run
     -
     -
   * - ``ternion_rud_1ghz``
     - SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants, gatesim,
       levels (signoff/pending)
     - +20.1 ps, +16.7 ps
     - 202.77 mW, 0.38%

The 1 GHz top's run took 77 minutes beside the other two, against 61 alone
on twelve jobs (run 018).

``make signoff`` therefore runs at most two whole sign-offs side by side, in
three rounds (the base and 1 GHz partitions; the ECO partition and the base
top; the 1 GHz and ECO tops), and then the three sets of own checks, each on
six jobs (commit db2cfd2). That plan has not yet run whole.
