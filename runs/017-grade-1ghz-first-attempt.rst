1 GHz grade, first attempt
==========================

The 1 GHz grade implements the base revision's RTL again at 1.000 ns in the
900 MHz grade's floorplan, SRAM places, pins, partition placements and grid
(``make grade-1ghz``, build folder ``build/1ghz``). This run is its first
attempt: both levels built to GDS from the files of commit ca6fcb6, and at
commit 2163e0a the partition's whole sign-off and a partial top run (slack,
electrical, clocks, sdc).

Paths before the run
--------------------

The 900 MHz layouts of release 1.0 (rebuilt byte for byte at 06ad412) were
timed at 1.000 ns with the flow's own timer, at SS on extracted wires, with
the grade's constraints. Endpoints within 80 ps of failing, by the units at
both ends:

.. list-table::
   :header-rows: 1

   * - Level
     - From, to
     - Worst slack
     - Failing endpoints
   * - Partition
     - rotator, rotator (the four complex multiplies)
     - -93.8 ps
     - 213 of 374
   * - Partition
     - correlator, correlator (plain and weighted lanes)
     - -91.9 ps
     - 277 of 574
   * - Partition
     - gather, rotator
     - -78.9 ps
     - 14 of 28
   * - Partition
     - gather, correlator
     - -65.5 ps
     - 43 of 81
   * - Partition
     - ``corr_valid_q`` and ``corr_phase_q``, rotator
     - -48.9 ps
     - 10 of 52
   * - Partition
     - gather, gather (``stage_offset0``)
     - -23.2 ps
     - 20 of 43
   * - Top
     - tracking loop, tracking loop (the CORDIC)
     - -65.1 ps
     - 240 of 449
   * - Top
     - spine, spine (half nodes, ``input_plain`` to ``half_plain``)
     - -35.1 ps
     - 10 of 66
   * - Top
     - partition ``scan_out`` to the top's ``scan_out`` ports
     - -33.3 ps
     - 4
   * - Top
     - partition ``out_data`` to the output merge
     - -11.0 ps
     - 2

The partition's worst path, ``u_rotator.cosine_a[10]`` to
``imaginary_high[24]`` of the first rotator's multiply, spent 1,005 ps in 24
cells, most of the adder tree in RVT full adders (FAx1_R) and an RVT flop at
the capture. Its launch flop sat three buffer levels below the rotator's
correction gate at 227 ps, its capture flop two levels below the pipeline
gate at 185 ps: 42 ps of skew against it. The correlator's lanes have the
same form. At the top, the CORDIC stage ``y_2`` to ``y_4`` was launched at
442 ps and captured at 384 ps.

What went into the first attempt
--------------------------------

Every change is in the grade's own settings (``flow/rud_partition/grade_1ghz.tcl``
and ``flow/ternion_rud/grade_1ghz.tcl``); the 900 MHz grade builds as before.

- Synthesis maps LVT first, then RVT, so the registers are LVT flops (less
  clock-to-output and setup time) and the adder trees may take LVT full
  adders, and it synthesizes against 30 ps more setup uncertainty than the
  constraints' 33 ps, for the wires that placement adds.
- The partition's clock tree is held to 25 ps of skew (50 at 900 MHz) and the
  top's to 30 ps (60), against the gated branches' imbalance above.

Only the synthesis settings took effect in this run. The layout stages read
the grade's settings inside a Tcl procedure, so its ``set`` commands made
local variables and the clock trees were built with the 900 MHz grade's
bounds (found in the run below, mended at commit 003b3c6). The figures of
this record are therefore those of LVT-first synthesis alone.

The port budgets keep the 900 MHz grade's split, 65% of the period to the top
(650 ps) and 35% to the partition (350 ps). The partition-to-top paths above
(``out_data`` to the merge, ``scan_out``) were within 35 ps at 1.000 ns on
the 900 MHz layout, and the top's repair closes them, so no better split
was found from the top's paths.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's own report, SS)
     - Partition
     - Top
   * - Cells after synthesis
     - 44,408 (900 MHz: 42,435)
     - 21,890 (900 MHz: 21,664)
   * - Placement, worst slack, ideal clocks
     - +29.1 ps, utilization 45.3%
     - -14.3 ps
   * - Clock tree, register skew at SS
     - 22.2 ps, mean latency 201.8 ps
     - 17.5 ps, mean latency 444.4 ps
   * - Final, setup at SS and hold at FF
     - +14.2 ps and +16.2 ps
     - +9.7 ps and +17.7 ps
   * - Final utilization
     - 47.6% (target 45 +/- 3%)
     -
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0

The grade's partition is 2.4 points fuller than the 900 MHz one (45.2%):
LVT cells are no larger than RVT, but the tighter clock takes more
repair buffers and sizing.

Partition sign-off
------------------

``make signoff-partition-1ghz SIGNOFF_JOBS=10``, 21 minutes beside a partial
top run on four jobs; peak memory of the machine 19 GB.

``SIGNOFF FAIL rud_partition_1ghz (not signed off): 24 passed; failed: bench,
coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels,
faults, record``

Every layout, logic, timing, power and drop check passed: slack, electrical,
clocks, sdc, corners, parasitics, constrained, exceptions, placement, macros,
grid, routing, drc (44 of the die's 220 windows, as the command draws),
lvs, power, ir, equiv, rtl, structure, crossings, size, design, lock and
goals. Worst paths from its timing reports (``flow/scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack
     - Path
     - Clock at launch, capture
     - What limits it
   * - ``func`` setup, SS
     - +21.2 ps
     - ``u_rotator.cosine_b[1][10]`` to
       ``g_rotator_b[1].u_rotate_b.u_multiply.imaginary_high[21]``
     - 205.0 ps, 168.4 ps
     - 907 ps of data path in 23 cells, a third of it in full adders
       (LVT 49%, RVT 34%, SLVT 17% of the delay); 37 ps of skew between two
       leaves of the pipeline gate's subtree, most of it the OCV derate on
       the clock's unshared part
   * - ``func`` hold, FF
     - +15.6 ps
     - ``u_correlator.correction_phase[13]`` to ``predicted_phase[14]``
     - 97.6 ps, 128.3 ps
     - one full adder after the flop, captured 31 ps later behind another
       clock gate; the flow's 15 ps hold margin
   * - ``shift`` setup, SS
     - +3,218.6 ps
     - ``fft_valid`` to ``fft_sop_q``
     - port, 170.0 ps
     - the shift port budget of 6.5 ns
   * - ``shift`` hold, FF
     - +15.6 ps
     - the ``func`` hold path
     - 97.6 ps, 128.3 ps
     - as in ``func``

The four failures come from one fault of the bench, which is locked for this
grade. The ``resets`` run's case "core-side read after a short core reset,
-500 ps" asks for the core handshake, at least one wait state. Its own
comment and the interface specification ("Requests that meet") let the APB
side answer a core-side access at once with ``apb_pslverr`` when it sees the
core in reset. At 1.000 ns the ``clk`` period divides ``pclk``'s 10 ns, the
two clocks keep one phase where at 1.111 ns they drift, and the case meets
the phase in which the APB side sees the reset: the access completed with an
error and no wait state (the monitor's check against an answer faster than
the handshake, which holds for every answer without an error, did not fire).
The bench's other eleven runs pass at 1.000 ns, on the RTL and on both
netlists from every start. Coverage and mutants were not judged: the command
measures them only on a bench whose runs all pass. The four items stand in
signoff/pending; the vector is to take ``WAIT_ANY`` once the bench is
unlocked.

Power in the workload at TT, each SRAM counted at 3.33 mW (0.44 mW added to
its Liberty figure in this run, 0.45 from the next):

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz grade (run 015)
     - 1 GHz grade (this run)
   * - Partition power
     - 20.57 mW
     - 22.93 mW
   * - Of it in the four SRAMs
     - 12.00 mW
     - 13.30 mW
   * - Drop, worst rail
     - 0.40%
     - 0.45%

Top, partial run
----------------

``signoff run signoff/ternion_rud_1ghz.toml --only slack,electrical,clocks,sdc -j 4``,
25 minutes: slack, clocks and sdc passed; electrical failed. Worst setup at SS
was +18.7 ps, ``u_tracking_loop.x0_imaginary[9]`` to ``u_cordic.y_2[19]``,
launched at 444.8 ps and captured at 386.8 ps (58 ps of skew against it) with
916 ps of data path, a third in full adders. Hold at FF was +17.1 ps.

The electrical check found 40 pins at up to 340 ps of slew at SS against
Liberty's 320 ps, all on the scan enable's buffer tree along the spine
(``u_corr_stage``, ``u_cfg_stage``, ``u_half_east`` and the output merge).
The functional constraints hold ``scan_en`` by case analysis, which leaves
the timer no slew on its net, so the flow's design repair never saw them;
with the case analysis lifted, the flow's timer reads 348 ps on the final
layout and 353 ps on the global routes, and nothing with it in place. At
900 MHz the same tree passed sign-off. The next run repairs the grade's
design at global route with ``scan_en`` and ``test_mode`` released
(``repair_test_enables`` in the grade's settings; the 900 MHz grade keeps
its repair as it was). A first rebuild with that setting left the layout
unchanged, which showed that no layout setting of the grade had been read
(above).
