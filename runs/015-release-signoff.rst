Release 1.0, whole sign-off from a clean checkout
=================================================

Commit 736c61a, which is tagged ``1.0``, was cloned into an empty folder,
and ``make signoff SIGNOFF_JOBS=12`` ran there with nothing built before. Make
built both levels of the base revision to GDS, the ECO revision on their
routed databases and the views of both (15 minutes), then ran the four
whole sign-offs one after the other and the project's own checks. Each of
the four ended in SIGNOFF PASS, and make ended with status 0.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - IR drop, VDD and VSS
     - Mutants, all and control
     - Time on twelve jobs
   * - ``rud_partition``
     - PASS, 27 checks
     - +24.5 ps
     - +15.5 ps
     - 0.40%, 0.39%
     - 29 of 30, 20 of 20
     - 20 min
   * - ``ternion_rud``
     - PASS, 29 checks
     - +51.8 ps
     - +17.1 ps
     - 0.34%, 0.31%
     - 27 of 30, 14 of 20
     - 61 min
   * - ``rud_partition_eco``
     - PASS, 29 checks
     - +24.5 ps
     - +11.9 ps
     - 0.40%, 0.39%
     - 28 of 30, 20 of 20
     - 24 min
   * - ``ternion_rud_eco``
     - PASS, 30 checks
     - +51.8 ps
     - +17.1 ps
     - 0.34%, 0.31%
     - 28 of 30, 15 of 20
     - 58 min

Lines from the reports::

  SIGNOFF PASS rud_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ternion_rud: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rud_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ternion_rud_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  PASS  levels       1 of 1 items passed, 0 s
          rud_partition: build/signoff/rud_partition_eco/report.json says PASS
  PASS  goals        5 of 5 items passed, 0 s
          cells_added 61 (at most 90), cells_moved 0 (at most 10)

The rebuilt layouts are the ones that runs 011, 012 and 013 judged: every
figure that those three configurations recorded equals the one already in
runs/signoff.csv, and only the ECO top's rows are new there. The ECO top's
whole run is new too. Its levels check now reads the ECO partition's verdict on
the GDS that the same make built, which run 014 could not.

What each run left out
----------------------

- The first run found no locked limits beside the checkout, so its lock
  check had nothing to compare (N/A). They were put in place before the
  second run, and the other three runs compared them and passed.
- The DRC deck ran on the windows that the command draws: 44 of 220 in each
  partition run and 465 of 2,324 in each top run. Markers of the 10 and 13
  rules that stock blocks break too (24,563 to 233,494) are not judged.
- Drop and power rest on the SRAM's typical-only view, with 0.39 mW added
  to each SRAM, and are estimates.

ECO revision's figures
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Cells added and moved, partition
     -
     - 117, 0 (budget 250)
   * - Cells added and moved, top
     -
     - 61, 0 (budget 100)
   * - Cells after synthesis, partition and top
     - 42,435 and 21,664
     - 42,403 and 22,094
   * - Coverage of the top, lines and branches
     - 99.1%, 95.8%
     - 99.2%, 95.8%
   * - Power in the workload, TT, partitions included
     - 180.55 mW
     - 180.55 mW
   * - Equivalence of the top
     - pass
     - 558 outputs and 5,736 registers proved
   * - Frozen ports, pins, outline, placement and clock tree
     -
     - 0 changes at both levels

The ECO top's draw differs from the base's, since the patched RTL moves some
expressions. It catches mutant 19 (the rotator's output clock gate inverted
in reset) with the tracking flag bench's check of the idle ``eq_data``
after each core reset. Survivors 7 and 13 are those of the base draw. The
control survivors 93, 94, 96, 105 and 106 change the same lines as the base
draw's 93, 94, 96, 104 and 105, which no directed case reaches yet. The ECO
partition's survivors
are 5, as in the base, and 15, bit 0 of one lane's real magnitude at the
pilot gate, which the threshold case did not reach with its weak pilots.

Own checks
----------

The base's own checks ran at the end of the same make (``check-own``) on the
rebuilt layouts, with the results of run 013. The ECO revision's own checks
were added after the release (``check-own-eco``, commit 1556743) and ran at
commit 6d686de on the same build folder, on the ECO layouts that this make
built:

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - ECO revision
   * - Floorplan and scan targets
     - 29 of 29
     - 29 of 29
   * - SLVT share, both levels, every copy counted
     - 6.9%
     - 6.8%
   * - Block insertion and skew at SS
     - 436.8 ps, 34.4 ps
     - 440.5 ps, 38.0 ps
   * - Partition insertion and skew at SS
     - 193.4 ps, 14.8 ps
     - 196.8 ps, 18.2 ps
   * - Flat setup at SS, ``func``
     - +24.6 ps
     - +24.6 ps
   * - Flat hold at SS and FF, ``func``
     - +42.0 ps, +15.5 ps
     - +42.0 ps, +14.8 ps
   * - Flat hold at FF, ``shift``
     - +15.9 ps
     - +14.8 ps
   * - Scan shift
     - 4 and 36 chains
     - 4 and 36 chains
   * - Control outputs after reset, RTL and netlist
     - none unknown
     - none unknown

The ECO's ten flops in each partition join existing clock leaf nets, which
raises the partition's skew and insertion by 3.4 ps each. The top's two new
flops join scan chain 33, which grows from 1,874 to 1,876 flops.

Worst paths
-----------

The runs above kept no paths in their records. The release's layouts were
rebuilt byte for byte at commit 06ad412 on another machine, and
``signoff run ... --only slack`` timed them again: the same slacks as the
whole runs (+24.5 and +15.5 ps in the partition, +51.8 and +17.1 ps at the
top). ``flow/scripts/worst_paths.py`` lists the worst path of each mode from
those reports. The ECO revision's layouts, timed the same way, have the
base's worst paths in every mode at the top and for setup in the partition,
with the same slacks and clock times within 0.1 ps; its partition's worst
hold path is its own (last rows). Clock times are the latencies at the launching
and capturing clock pins, the capture's without the period; where the two
share a path, the timer gives the stated part of the difference back as
common path (CRPR).

.. list-table::
   :header-rows: 1

   * - Level, mode, check
     - Slack
     - Path
     - Clock at launch, capture; given back
     - What limits it
   * - Partition, ``func`` setup, SS
     - +24.5 ps
     - ``u_rotator.cosine_a[10]`` to
       ``g_rotator_a[0].u_rotate_a.u_multiply.imaginary_high[24]``
     - 225.9 ps, 183.6 ps; 11.8 ps
     - 997 ps of data path in 24 cells, a third in full adders and 55% of
       the delay in RVT cells, and 30 ps of skew against it between the
       correction gate's and the pipeline gate's branches
   * - Partition, ``func`` hold, FF
     - +15.5 ps
     - ``u_correlator.pilot_sum_weighted[55]`` to ``pilot_sum_weighted[26]``
       (scan input)
     - 106.3 ps, 124.4 ps
     - a scan chain's link, the flop's own clock-to-output alone, captured
       18 ps later; the flow's hold margin of 15 ps
   * - Partition, ``shift`` setup, SS
     - +3,196.4 ps
     - ``sym_start`` to ``u_gather.read_slot``
     - port (6.5 ns budget), 184.0 ps
     - the shift mode's port budget of 6.5 ns, against a 10 ns period
   * - Partition, ``shift`` hold, FF
     - +15.5 ps
     - the ``func`` hold path
     - as in ``func``
     - as in ``func``
   * - Top, ``func`` setup, SS
     - +51.8 ps
     - ``u_tracking_loop.u_cordic.y_2[19]`` to ``y_4[16]``
     - 468.8 ps, 408.0 ps; 49.9 ps
     - 989 ps of data path in 29 cells, half of its delay in full adders
       (LVT 87%); the two clock pins share all but the last leaf, so 11 ps of
       the 61 ps stand against it once the common path is given back
   * - Top, ``func`` hold, FF
     - +17.1 ps
     - ``apb_pwdata[11]`` to ``u_control.u_apb_registers.request_data[11]``
     - port (0 ps budget at the mean ``pclk`` arrival), 46.8 ps
     - an input with a hold budget of 0, the port buffer and one gate; the
       flow's hold margin of 15 ps
   * - Top, ``shift`` setup, SS
     - +4,078.9 ps
     - ``apb_paddr[4]`` to ``u_control.u_apb_registers.apb_prdata[20]``
     - port (5 ns budget), 69.9 ps
     - the APB read decode against the 5 ns APB budget
   * - Top, ``shift`` hold, FF
     - +17.1 ps
     - the ``func`` hold path
     - as in ``func``
     - as in ``func``
   * - ECO partition, ``func`` and ``shift`` hold, FF
     - +11.9 ps
     - ``corr_slope[5]`` to ``corr_slope_q[5]``
     - port (0 ps budget at the mean register arrival, 109.1 ps), 137.1 ps
     - an input with a hold budget of 0, through four buffers, captured
       28 ps after the mean register arrival
