Pilot gating ECO of the partition
=================================

The partition master takes the pilot gating change (specification, "Pilot
gating (ECO revision)") as an ECO on the routed base partition of the final
base, which the flow of commit 3ec1b93 built from the frozen RTL. The RTL and
model patches in ``eco/`` were regenerated against that tree at commit
e32c058. The new logic was synthesized on its own (103 cells) and spliced in
by ``flow/rud_partition/eco_pilot_gating.tcl`` of commit 2a11604, which read
the base's ``final`` folder and wrote its own. The figures below are from
that script and from one partial sign-off run on its layout.

The first ECO of this change was made on an earlier base (the flow of commit
163b5ab) at commit e96a33e, with 113 cells and setup +27.9 ps and hold
+9.2 ps at sign-off. Its figures are replaced by those below.

First attempt on the final base
-------------------------------

The script of the earlier base ran unchanged and stopped on its own slack
check:

``setup slack at slow is -20.26 ps after the ECO``

The worst path ran from ``u_gather.u_pilot_reader.pilot_sample_lane1[31]``
through the weighted multiplier of lane 1. On this base that register's QN
net is on the partition's worst paths, and the fragment hung ten XOR inputs
on it for the one's complement of the sign, which took the net to 15.6 fF and
153 ps of slew. The same holds for bit 15 of both lanes and bit 31 of lane
0. Hold at FF fell to +5.2 ps on the scan hop from
``u_correlator.product_gated[1]``, on a leaf of the multiplier stage's gated
clock, into ``u_correlator.weighted_quotient[0][0]`` on the ungated tree,
22 ps later.

Two changes to the script mended both:

- A base net that would take more than two of the fragment's pins drives
  them through a ``BUFx2`` of its own. That buffers the four sign bits.
- Each new flop enters its chain in front of the nearest scan flop on its
  own clock leaf net, so a scan hop sees no skew between leaves.

Changes to the layout
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Where
   * - Logic cells added
     - 103 (34 XOR2, 16 FA, 8 XNOR2, 8 OAI22, 37 others)
     - beside the pilot sample registers, the two ``term_enable`` flops and
       the new flops
   * - Input buffers added
     - 4 (``BUFx2``)
     - on bits 15 and 31 of both pilot sample registers
   * - Flops added
     - 10 (``SDFHx1``): ``u_config.pilot_threshold[7:0]`` and
       ``u_correlator.product_gated[1:0]``
     - threshold on ``clknet_leaf_19_clk`` and ``clknet_leaf_30_clk``, the
       gated flags on two leaves of the first multiplier stage's gated clock
   * - Cells moved, removed or resized
     - 0
     -
   * - Fill
     - 689 fill cells gave way, 59 new ones fill the gaps
     - within 4 um of the new cells
   * - Scan chains
     - each new flop in front of a flop on its own leaf
     - chain lengths grow by 10 in all

``make eco-pilot-gating-count`` (``flow/scripts/eco_count.py``) and the
sign-off's frozen check agree: ``cells_added=117 cells_removed=0
cells_resized=0 cells_moved=0``, against the budget of 250 cells added or
moved. Detailed placement moved only the new cells, with every base cell
locked.

The router took the 250 nets whose pins changed (``nets_rerouted``) from
incremental global routes and finished with no marker after four rounds,
which started at 74, 18 and 4 violations. No net stopped with ``DRT-1231``,
and no wire of an untouched net had to be taken out. The clock tree kept its
cells. The new threshold flops sit at the end of ``clknet_leaf_19_clk``, so
the register skew at SS grew from 16.4 ps to 19.5 ps (latency 195.4 to
214.9 ps over 6,777 clock pins).

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Base, flow
     - ECO, flow
     - ECO, sign-off
   * - Setup at SS
     - 17.18 ps
     - 17.18 ps
     - 24.5 ps
   * - Hold at SS
     - 41.92 ps
     - 42.29 ps
     - 41.4 ps
   * - Setup at FF
     - 208.35 ps
     - 207.29 ps
     - 213.3 ps
   * - Hold at FF
     - 16.15 ps
     - 14.29 ps
     - 11.9 ps

The flow's figures are the script's ``before.rpt`` and ``corners.rpt``. The
base's sign-off was not run on this base. The worst setup path at sign-off is
the base's own, from ``u_rotator.cosine_a[10]`` into the rotator's
multiplier, and the worst hold path at FF is the base's input path from
``corr_slope[5]`` into ``corr_slope_q[5]``. No path of the new flops is among
the five worst hold paths at FF, so no repair was made.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Model tests of the patched tree
     - 56 passed (58 with the tracking flag's patches too)
   * - Equivalence checker, ECO netlist against the patched RTL
       (``make eco-pilot-gating-equivalence``)
     - exit 0, equivalent, in 30 s on six threads
   * - Sign-off equiv
     - pass, 6 of 6
   * - Sign-off rtl
     - pass, 7 of 7, with 910 of 20,807 compare points on random cycles
   * - Sign-off slack
     - pass, 36 of 36, both modes at SS, TT and FF
   * - Sign-off frozen
     - pass, 7 of 7, the ten flops the only change to the clock tree
   * - Sign-off drc, lvs
     - pass; the deck ran on 44 of the die's 220 windows
   * - Sign-off goals
     - fail in the first run, only on ``die_area_um2``, which it did not
       measure; pass in a second run with placement (4 of 4)
   * - Sign-off placement
     - pass (second run)

The run was ``signoff run signoff/rud_partition_eco.toml --only
equiv,rtl,slack,frozen,goals,drc,lvs -j 4`` with ``base`` set to the base's
``final`` folder:

``SIGNOFF FAIL rud_partition_eco (not signed off): 6 passed; failed: goals``

``figures: period_ns=1.111 setup_slack_ns=0.024474 hold_slack_ns=0.011864
eco_cells=117``

The rtl check, which failed on the earlier base on 112 correlator registers,
passes on this one. The goals check failed because ``die_area_um2`` comes
from the placement check, which the run left out. Its ECO goals passed. A
second run, ``--only frozen,placement,goals``, gave:

``SIGNOFF PARTIAL rud_partition_eco (not signed off): 3 passed``

``figures: die_area_um2=19957 core_area_um2=19648 cell_area_um2=7168.3
eco_cells=117``

The ECO partition's views (``make views-pilot-gating``) passed their checks.
Its timing models differ from the base partition's by at most 0.1 ps (slow
clock to output 298.9 to 399.3 ps over 180 outputs).

Not run
-------

- The whole sign-off, so lock, design, bench, coverage, mutants, gatesim,
  crossings, power, IR drop and the record, levels, faults and rebuilt
  checks. ``make signoff`` now runs it after the base's.
- The bench on this partition's RTL alone and on the ECO netlist. The bench
  passed on the ECO revision's RTL, which holds this patch, with the
  threshold at its reset value (run 010). The directed cases with a non-zero
  threshold come as a bench patch of their own.
- The project's scan shift simulation with the ECO partition.
