Pilot gating ECO of the partition
=================================

The partition master takes the pilot gating change (specification, "Pilot
gating") as an ECO on the routed base layout of run 008, which the flow of
commit 163b5ab built from the frozen RTL. The RTL and model changes are the
patches in ``eco/``, which make applies to a copy of the frozen tree. The new
logic was synthesized on its own (103 cells) and spliced in by
``flow/rud_partition/eco_pilot_gating.tcl`` with ten scan flops. The ECO
script, the count and the sign-off runs below are at commit e96a33e, on a
copy of the base's ``final`` folder. The script of that commit rebuilt the
same DEF, byte for byte.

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
   * - Flops added
     - 10 (``SDFHx1``): ``u_config.pilot_threshold[7:0]`` and
       ``u_correlator.product_gated[1:0]``
     - on leaf nets ``clknet_leaf_44_clk`` (threshold) and two leaves of
       the first multiplier stage's gated clock
   * - Cells moved, removed or resized
     - 0
     -
   * - Fill
     - 678 fill cells gave way, 51 new ones fill the gaps
     - within 4 um of the new cells
   * - Scan chains
     - each new flop in front of its nearest scan flop
     - chain lengths grow by 10 in all

The counts are those of ``flow/scripts/eco_count.py`` (``make
eco-pilot-gating-count``) and of the sign-off's frozen check, which agree:
``cells_added=113 cells_removed=0 cells_resized=0 cells_moved=0``, against
the budget of 250 cells added or moved. Detailed placement moved only the new
cells, by 3.5 um at most, with every base cell locked.

The router took the 252 nets whose pins changed (``nets_rerouted`` in the
sign-off's figures) from incremental global routes and finished with no
marker after five rounds, the first at 79 violations. No net stopped with
``DRT-1231``, and no wire of an untouched net had to be taken out.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Slack
     - Base, flow
     - ECO, flow
     - Base, sign-off (008)
     - ECO, sign-off
   * - Setup at SS
     - 17.2 ps
     - 16.7 ps
     - 28.4 ps
     - 27.9 ps
   * - Hold at SS
     - 42.9 ps
     - 38.3 ps
     -
     - 37.7 ps
   * - Setup at FF
     - 201.4 ps
     - 203.6 ps
     -
     - 208.1 ps
   * - Hold at FF
     - 16.9 ps
     - 9.7 ps
     - 14.6 ps
     - 9.2 ps

The worst setup path is the base's own, into the plain multiplier of lane 1.
The hold slack at FF now falls on a new scan hop, from
``u_correlator.u_weighted_lane0.imaginary_low[4]`` into the ``SI`` pin of
``u_config.pilot_threshold[3]``, in both modes, 9.2 ps against the base's
14.6 ps: the chain joins two flops on different leaves with a short wire and
no delay cell. It passes, so no timing repair was made. The new logic's own
paths are not among the worst, and the clock tree kept its skew (14.6 ps over
6,739 register clock pins at SS).

Verification
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, ten runs on the patched RTL, threshold at its reset value
     - pass, ``bench_symbol_cycles=530 bench_pilot_loop_cycles=26``
   * - Model tests of the patched tree (``make eco-pilot-gating-model``)
     - 40 passed
   * - Equivalence checker, ECO netlist against the patched RTL
       (``make eco-pilot-gating-equivalence``)
     - exit 0, equivalent, in 65 s on two threads (36 s on four)
   * - Sign-off equiv, ECO layout against the patched netlist
     - pass, 6,739 of 6,739 registers
   * - Sign-off rtl
     - fail, 112 of 6,539 registers (the base's own miss, below)
   * - Sign-off slack, clocks, electrical, corners, parasitics
     - pass (36 slack items, both modes, SS, TT and FF)
   * - Sign-off frozen, goals, placement, routing, structure
     - pass; antenna not applicable (the kit has no antenna rules)
   * - Sign-off drc, lvs
     - pass; the deck ran on 44 of the die's 220 windows
   * - Sign-off gatesim, bench on the patched netlist and the ECO layout's
       netlist, three random starts and all ones
     - pass, 20 of 20
   * - Scan shift (``make check-scan-shift``) with the ECO partition's
       netlist, at the partition and in the top of run 007
     - pass, 4 of 4 chains (6,739 flops) and 36 of 36 at the top

The first equivalence run used only the base's synthesis stages as hints and
ended undecided after 1,576 s (exit 2): those stages start from the frozen
RTL, so the first step of the chain did not hold for the patched one. With
the stages of the patched synthesis first, the proof took 65 s. The same job
on a copy of the netlist with one new ``XOR2`` turned into ``XNOR2`` ended
undecided after 1,449 s (exit 2), which fails the target. It found no
counterexample, since the change shows at the ports only after a threshold
write and a symbol's pilot reads.

The rtl check fails as it did on the base in run 008, with the same figures:

``fail registers: 112 of 6539 registers' next states differ from the RTL:
u_correlator.plain_exact[0][0], ... u_correlator.weighted_exact[0][0] and
107 more``, and 200 registers of the RTL without a partner, starting at
``u_correlator.plain_accumulator[0][44]``.

The ECO adds nothing to it: equiv proves the layout equal to the patched
netlist, and the equivalence checker proves it equal to the patched RTL. The
check's list of points splits the 112 into the eight ``plain_exact`` and
``weighted_exact`` flags, which differ, and the 104 pilot sum registers,
which are unmatched. The 200 registers without a partner are exactly the
bits of the four accumulator arrays (2 x 2 x 23 plain and 2 x 2 x 27
weighted), which the check names by lane with part and bit in one index
(``[0][44]``), while the netlist names lane, part and bit apart
(``[0][0][0]``), so the sums that read them cannot be paired. Why the exact
flags differ is not found. The two new ``product_gated`` flops are among the
registers that the check leaves undecided and judges by random runs.

A copy of the ECO script with the clock cut to 1.050 ns stopped on its own
slack check (``setup slack at slow is -44.18 ps after the ECO``), so the
check that would call for a repair on a later base works.

Not run
-------

- The whole sign-off in one run (and so the ``record``, ``levels``,
  ``faults`` and ``rebuilt`` checks), coverage, mutants, crossings, the
  constraint checks (``sdc``, ``constrained``, ``exceptions``), macros,
  grid, power and IR drop. The checks above ran in four partial runs.
- Directed bench cases with a non-zero threshold, which the testbench does
  not have yet. The gating is covered by the model's tests and by the
  equivalence proofs alone.
- The top was not rebuilt on the ECO partition's views.
