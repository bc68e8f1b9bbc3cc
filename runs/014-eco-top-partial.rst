ECO top on the rebuilt base, partial sign-off
=============================================

The tracking flag ECO of run 010 was made again by ``make`` on the top of
run 013 (with its middle straps), reading the ECO partition's views, at
commit b71ea59. The ECO bench patches were first carried onto the base bench's
new cases by a three-way merge, since two hunks no longer applied. A whole
sign-off of this top was not run in this session; the checks below ran in
one partial run on three threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base top (flow)
     - ECO top
   * - Cells added, moved
     -
     - 61, 0 (targets 90 and 10, budget 100)
   * - Setup slack at SS
     - +45.9 ps
     - +51.8 ps (sign-off)
   * - Hold slack at FF
     - +17.9 ps
     - +17.1 ps (sign-off)

Lines from the report::

  PASS  equiv        6 of 6 items passed, 215 s
  PASS  bench        16 of 16 items passed, 239 s
  PASS  frozen       7 of 7 items passed, 532 s
  PASS  rtl          7 of 7 items passed, 793 s
  PASS  lvs          7 of 7 items passed, 1363 s
  PASS  slack        36 of 36 items passed, 1520 s
  PASS  clocks       16 of 16 items passed, 2068 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail rud_partition: no run of its own has judged this GDS

The levels check fails because changing the pilot gating bench patch made
``make`` rebuild the ECO partition after run 012, so the GDS that the top
reads is not the file that run 012 judged; the partition's whole run must be
repeated on it. The goals check found no die area, which only the placement
check measures, and that was left out. Not run on the ECO top: DRC, IR drop,
power, gate-level simulation, coverage, mutants, crossings and the
project's own checks.
