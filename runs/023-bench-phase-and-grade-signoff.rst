Bench phase sweep and the 1 GHz grade's sign-off
================================================

The bench, unlocked for this job, was corrected and extended at commits
788565f to 84dcb52, and the six configurations were signed off on the
working build of commit 84dcb52, whose layouts and views equal those of
release 1.1 (the build redid only the ECO trees, whose bench files
changed, and the ECO stages found the same results). ``make signoff`` ran
with ``PROJECT_CHECKS`` empty, so the own checks were not run here.

::

  make signoff PROJECT_CHECKS=     # 15:02 to 18:02, status 0

Bench changes
-------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``pclk`` runs at 10.001 ns, set by ``+pclk_period_ns``, instead of
       10 ns
     - At 1.000 ns the ``clk`` period divided ``pclk``'s, the two clocks
       kept one phase for a whole run, and the ``resets`` case
       "core-side read after a short core reset, -500 ps" met the phase in
       which the APB side sees the reset and errs at once. The clocks are
       asynchronous by the specification, so every run must sweep their
       phase: now by 1 ps a ``pclk`` cycle at 1.000 ns and 2 ps at
       1.111 ns, every phase at least twice in the shortest run.
   * - The setup wait counts whole ``pclk`` periods and a signed offset
       in picoseconds (``wait_setup(offset_ps, periods)``)
     - The waits were fixed picosecond counts written for a 10 ns period;
       each reset case now keeps the offset from the ``pclk`` edge that
       its comment names, whatever the period.
   * - Each reset edge prints a ``PHASE`` line
     - Shows the offset that each case met against both clocks (below).
   * - The -500 ps case takes ``WAIT_ANY``; a -1.5 ns case is added
     - The specification lets the APB side answer a core-side access at
       once with ``apb_pslverr`` when it sees the core in reset. The check
       that an answer without an error takes at least two wait states
       stays. The -1.5 ns case starts the reset more than a ``clk`` period
       before the edge, so the APB side sees it in every phase.
   * - A planted fault, ``tests/faults/core_read_without_error.patch``, in
       the base and 1 GHz configurations at both levels
     - Shows that the mended cases still fail on an APB bridge that
       answers a core-side read in a short core reset at once and without
       an error.
   * - The drift run carries the 340-symbol 4x996 packet at 20 ppm with
       the checks of both former packets; ``limits`` keeps the latencies
     - The drift run's 200-symbol packet had the scenario, data and
       references of the first 200 symbols of the ``limits`` run's
       340-symbol packet and differed only in its noise draw, which no
       check reads. About 206,000 fewer ``clk`` cycles.
   * - The tone files are written and read as raw bytes
     - Parsing them as hex text took about a tenth of the longest run
       (0.87 s against 0.12 s for 340,000 lines). A missing or short file
       still fails the run.
   * - Two cases in ``drift_single``: a reference written to partition 4
       during the rotation, and RU2x996 at 20 ppm beside a window-written
       RU of 28 runs of data tones
     - Catch mutants 93 (the pilot reader's sample enable stuck high) and
       108 (breakpoint entry 27 never written), which no case reached.
       About 15,300 more cycles.

No check, case, comparison or bound was removed or loosened. The ECO
revision's bench patches apply to the changed bench unchanged in content,
and were rebased so that they apply without offsets.

Phases met by the reset cases
-----------------------------

The ``resets`` run's ``PHASE`` lines for each assertion, from the
partition runs at both grades (the tops' runs print the same offsets from
``pclk``; the ``clk`` phase differs with the run's length)::

  1.111 ns (rud_partition)
  [4x996 core reset at symbol 3] rst_n falls 965 ps after a pclk rise (9036 ps before the next), 555 ps after a clk rise
  [RU996 3 APB reset at symbol 2] presetn falls 5000 ps after a pclk rise (5001 ps before the next), 539 ps after a clk rise
  [core reset during an APB write, short] rst_n falls 200 ps after a pclk rise (9801 ps before the next), 130 ps after a clk rise
  [core reset during an APB write, long] rst_n falls 200 ps after a pclk rise (9801 ps before the next), 190 ps after a clk rise
  [core reset during an APB write, after the core answered] rst_n falls 300 ps after a pclk rise (9701 ps before the next), 356 ps after a clk rise
  [core reset between two pclk edges] rst_n falls 8751 ps after a pclk rise (1250 ps before the next), 1092 ps after a clk rise
  [core-side read after a short core reset, 10 ps] rst_n falls 10 ps after a pclk rise (9991 ps before the next), 172 ps after a clk rise
  [core-side read after a short core reset, -500 ps] rst_n falls 9501 ps after a pclk rise (500 ps before the next), 827 ps after a clk rise
  [core-side read after a short core reset, -1500 ps] rst_n falls 8501 ps after a pclk rise (1500 ps before the next), 986 ps after a clk rise
  [core reset between packets] rst_n falls 5855 ps after a pclk rise (4146 ps before the next), 555 ps after a clk rise

  1.000 ns (rud_partition_1ghz)
  [4x996 core reset at symbol 3] rst_n falls 6582 ps after a pclk rise (3419 ps before the next), 500 ps after a clk rise
  [RU996 3 APB reset at symbol 2] presetn falls 5000 ps after a pclk rise (5001 ps before the next), 606 ps after a clk rise
  [core reset during an APB write, short] rst_n falls 200 ps after a pclk rise (9801 ps before the next), 287 ps after a clk rise
  [core reset during an APB write, long] rst_n falls 200 ps after a pclk rise (9801 ps before the next), 316 ps after a clk rise
  [core reset during an APB write, after the core answered] rst_n falls 300 ps after a pclk rise (9701 ps before the next), 448 ps after a clk rise
  [core reset between two pclk edges] rst_n falls 8751 ps after a pclk rise (1250 ps before the next), 929 ps after a clk rise
  [core-side read after a short core reset, 10 ps] rst_n falls 10 ps after a pclk rise (9991 ps before the next), 210 ps after a clk rise
  [core-side read after a short core reset, -500 ps] rst_n falls 9501 ps after a pclk rise (500 ps before the next), 727 ps after a clk rise
  [core-side read after a short core reset, -1500 ps] rst_n falls 8501 ps after a pclk rise (1500 ps before the next), 751 ps after a clk rise
  [core reset between packets] rst_n falls 5746 ps after a pclk rise (4255 ps before the next), 500 ps after a clk rise

Every case placed from a ``pclk`` edge meets the offset that its comment
names at both grades, within the 1 ps by which 10.001 ns differs from the
10 ns that the offsets are written against (the 5 ns of the APB reset, and
"1250 ps before the next" printed as 8751 ps after the rise). The first and
last core resets are placed by symbols, not by ``pclk``. At both grades the
-500 ps case met a ``clk`` rise inside its 500 ps before the ``pclk`` edge
(827 ps after the last rise at 1.111 ns, 727 ps at 1.000 ns), which is the
phase in which the APB side sees the reset, and it passed with
``WAIT_ANY``.

Planted fault
-------------

On the faulty bridge the ``resets`` run fails at both grades (the base
top's bench at 1.111 ns and the 1 GHz top's at 1.000 ns, run by hand with
the patch applied)::

  MISMATCH 4692.8 ns [resets/4x996 core reset at symbol 3] APB write 0x01c: answered after 0 wait states, faster than the handshake
  MISMATCH 18894.2 ns [resets/core-side read after a short core reset, -500 ps] APB  read 0x014: answered after 0 wait states, faster than the handshake
  MISMATCH 19134.2 ns [resets/core-side read after a short core reset, -1500 ps] APB  read 0x014: answered after 0 wait states, faster than the handshake

and at 1.000 ns the same three cases at 4252.7, 17304.0 and 17544.1 ns.
These runs by hand were made at commit 4166929, before the changes to the
drift runs and the tone files. In run 023 the sign-off command's ``faults``
check planted the fault on the final bench and passed in the base and
1 GHz runs at both levels. The ECO configurations build their bench from a
patched copy of the tree and plant no fault.

Mutants
-------

Mutants 93 and 108, the base top's control survivors that no case reached,
are caught by the two new ``drift_single`` cases in every top's draw. The
others were read line by line: 5, 7, 13, 94, 105 (106 in the ECO draw) and
96 are kept from the ports by the logic that the README's Testbench table
gives for each, 96 by a measured margin of a few cycles rather than a
proof. Mutant 104 (105) is not masked: it needs one stream to lag the
others by more than 768 cycles while its slot is read, which the stream
driver, starting each symbol on all eight streams together, can't place.

Mutant 29 of the 1 GHz top's draw, the reset value of the core side's
request synchronizer inverted (``rud_sync``, ``u_core_registers.u_sync``),
survived at 1.000 ns. The base top's draw, the same mutant at 1.111 ns,
was caught by the ``resets`` run. What the mutant changes is the cycle
after each core reset, and whether a case sees it depends on the phase of
the two clocks that the case meets, which differs between the grades. No
case places it at every phase; it is listed as a weakness of the bench.

Run time
--------

The twelve runs took 19.0 to 20.2 s together (the command's
``rtl_simulation_s``) in three measurements of the base top's bench alone,
three runs at a time, with a load average of 8 to 11 from other
simulations on the machine, against 27.9 s for the bench before these
changes under the same load. Within run 023, where two whole sign-offs ran
side by side on six jobs each, the figure was 22.7 to 25.2 s, and 36.1 s
for the ECO partition, which ran beside the base top. The drift run now
takes about 9 to 11 s of it and ``limits`` about 1.3 s.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Used memory, peak
   * - Build: the ECO trees, layouts and views redone for the changed bench
       files, with the same results
     - 5 min
     - 1.2 GB
   * - Round 1: base and 1 GHz partitions
     - 31 min
     - 40.7 GB
   * - Round 2: ECO partition and base top
     - 69 min
     - 32.7 GB
   * - Round 3: 1 GHz and ECO tops
     - 75 min
     - 35.6 GB

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup and hold
     - Power and drop
     - Coverage, lines and branches
     - Mutants, all and control
   * - ``rud_partition``
     - SIGNOFF PASS, 29 passed
     - +24.5 ps, +15.5 ps
     - 20.57 mW, 0.40%
     - 100%, 97.3%
     - 29 of 30, 20 of 20
   * - ``rud_partition_1ghz``
     - SIGNOFF PASS, 29 passed
     - +22.0 ps, +15.5 ps
     - 23.15 mW, 0.45%
     - 100%, 97.3%
     - 29 of 30, 20 of 20
   * - ``rud_partition_eco``
     - SIGNOFF PASS, 29 passed
     - +24.5 ps, +11.9 ps
     - 20.58 mW, 0.40%
     - 100%, 97.4%
     - 29 of 30, 20 of 20
   * - ``ternion_rud``
     - SIGNOFF PASS, 30 passed
     - +51.8 ps, +17.1 ps
     - 180.55 mW, 0.34%
     - 99.1%, 95.8%
     - 28 of 30, 16 of 20
   * - ``ternion_rud_1ghz``
     - SIGNOFF PASS, 30 passed
     - +20.1 ps, +16.7 ps
     - 202.77 mW, 0.38%
     - 99.1%, 95.8%
     - 27 of 30, 16 of 20
   * - ``ternion_rud_eco``
     - SIGNOFF PASS, 30 passed
     - +51.8 ps, +17.1 ps
     - 180.55 mW, 0.34%
     - 99.2%, 95.8%
     - 28 of 30, 16 of 20

Lines from the reports::

  SIGNOFF PASS rud_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rud_partition_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rud_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ternion_rud: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS ternion_rud_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS ternion_rud_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Timing, drop and coverage equal run 022. The partitions' power moved by
less than 0.001 mW (``rud_partition`` 20.5674 to 20.5671 mW), since the
workload now runs against the slower ``pclk``; runs/signoff.csv records the
new figures. The mutant counts of the tops rise from 14 and 15 of 20 to 16
of 20, and the 1 GHz grade's coverage and mutants are judged for the first
time. Each run's ``faults`` check (base and 1 GHz) and each top's levels
check passed, and each top's run began with the partition power check,
which passed.

After run 023 the 1 GHz grade's own checks ran alone (``make
check-own-1ghz``, 18:25 to 18:51) and passed with the figures of run 022:
targets 29 of 29, utilization 47.4%, SLVT 7.7%, insertion 446.1 and
197.5 ps at SS, skew 44.3 and 20.5 ps, flat setup +20.6 ps at SS, flat hold
+37.6 ps at SS and +7.7 ps at FF in ``func`` and +12.7 ps at FF in
``shift``, 36 chains flushed, reset outputs known on the RTL and the
netlist. ``.ci/run`` of commit 7619991 in a fresh clone with an empty HOME
passed its twelve steps in about 14 minutes, package installation included.

Not run here: the own checks of the base and ECO revisions (they passed on
these layouts in run 022), and the clean ``make signoff`` from an empty
build folder that makes a release. Release 1.2 waits for that run.
