ECO: loss-of-tracking flag at the top
=====================================

The flag (specification, "Loss-of-tracking flag (ECO revision)") was added
to the routed top of the final base by ``flow/ternion_rud/eco_tracking_flag.tcl``
of commit 085efcd. The start was the base's routed top as the flow of commit
3ec1b93 built it, copied into this tree's build folder. The top was timed
with the views of the pilot gating partition of run 009, which it now reads,
so the figures below are those of the ECO revision. The RTL and model
patches were regenerated against the final base at commit 074404f, and the
top's tree takes both ECOs' patches and the bench cases.

The first ECO of this change was made on an earlier base (commit 471303d,
59 cells, +67.7 ps setup and +16.8 ps hold at sign-off) with the base
partition's views. Its figures are replaced by those below.

What was added
--------------

The gate list of ``flow/scripts/tracking_flag_cells.py`` ran unchanged. On
the final base the register names it reads are all present, and synthesis
has again merged ``previous_phase`` into ``older_phase`` (``Q.phase``). The
script found every register by its name, took each signal from the nearest
net that carries it with the polarity needed, and added an inverter where
none did. Three were needed (``older_phase[2]``, ``older_phase[10]`` and
``first_symbol``), against one on the earlier base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - Cells added (56 gates, 3 inverters, 2 flops)
     - 61
   * - Cells moved, removed, resized
     - 0, 0, 0
   * - Budget, added plus moved
     - 100
   * - Fill cells taken out, put back (by the DEF count)
     - 380, 103

``make tracking-flag-count`` gives these from both databases' DEF. The
flag's flop takes ``clknet_leaf_75_clk``, the leaf of ``EVENTS[3]``, and the
delayed first-symbol flag takes ``clknet_leaf_15_clk``, the leaf of
``first_symbol``. Each enters its scan chain just ahead of that register.

Timing
------

.. list-table::
   :header-rows: 1

   * - Check
     - Base, flow
     - After the ECO, flow
     - After the ECO, sign-off
   * - Setup at SS
     - 38.28 ps
     - 34.65 ps
     - 41.7 ps
   * - Hold at SS
     - 42.77 ps
     - 42.79 ps
     - 43.4 ps
   * - Setup at FF
     - 320.65 ps
     - 320.66 ps
     - 336.5 ps
   * - Hold at FF
     - 17.68 ps
     - 17.68 ps
     - 17.5 ps

The base column is the base top timed on the ECO partition's views in the
script's own session. The setup slack at SS fell by 3.6 ps on the path from
``u_tracking_loop.corr_phase[1]`` into ``predicted_phase[14]``, since the
flag's borrow gates now load the register's nets. It stays positive, so no
repair was made. The worst path through the flag ends at ``EVENTS[4]`` with
+185.4 ps at SS, from ``corr_phase[12]``. Its worst hold is +25.9 ps at FF,
from ``phase_gain[0]`` through the scan input.

Routing
-------

The nets whose pins changed lost their wires and were routed again with the
new nets. The router started with 50 violations beside the new cells and
ended with none after five iterations. No ``DRT-1231`` stop came, so the
script's second route of the nets beside the new cells did not run.
Antennas, router markers and wiring faults are all 0.

Equivalence
-----------

``make equivalence-tracking-flag`` proved the ECO's netlist equal to the
patched RTL, with the partitions as black boxes described by the ECO
partition's slow model (exit 0, 47 s on six threads). The job holds
``scan_en`` at 0 and leaves the rule on control pins off, since the top has
two unrelated clocks, so glitches on clocks and resets are not looked at.
The Liberty path is now given whole, since the checker runs in its own
folder and a relative path failed to open (exit 4, an unusable setup).

Sign-off
--------

``signoff run signoff/ternion_rud_eco.toml --only
equiv,rtl,slack,frozen,goals,drc,lvs,size -j 4``, with ``partition`` set to
the ECO partition's folder, took 101 minutes, 94 of them in drc:

``SIGNOFF FAIL ternion_rud_eco (not signed off): 7 passed; failed: goals``

- ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``frozen`` (7 of 7, the two flops
  the only change to the clock tree), ``lvs`` (7 of 7), ``slack`` (36 of
  36), ``drc`` (3 of 3, no marker outside the 13 rules that stock blocks
  break, on 465 of the die's 2,324 windows) and ``size`` passed.
- ``rtl`` notes that 124 of 18,908 compare points, among them
  ``corr_phase[10]`` to ``[12]``, rest on 20,000 random cycles.
- The worst setup path at SS (+41.7 ps) is the base's own, from
  ``factor_a[2][3]`` into ``product[2][28]``. The flag's load on
  ``corr_phase[1]`` leaves its path at +44.2 ps. The worst hold at FF
  (+17.5 ps) is the base's scan hop between two ``u_half_west`` input
  registers.
- ``goals`` measured ``cells_added`` 61 (at most 90) and ``cells_moved`` 0
  (at most 10), with 157 nets rerouted. Its three other goals, the bench's
  two figures and the die area, come from the bench and placement checks,
  which this run left out, so they failed as unmeasured. The bench run below
  measured the two figures within their limits.

Bench and views
---------------

``signoff run signoff/ternion_rud_eco.toml --only design,bench -j 2`` ran
the bench on the ECO revision's RTL (both ECOs' patches), with the cases
from the patched generator and every threshold at its reset value:

``SIGNOFF PARTIAL ternion_rud_eco (not signed off): 2 passed``

``design`` passed 14 of 14 items and ``bench`` 16 of 16, with
``bench_symbol_cycles=530``, ``bench_pilot_loop_cycles=26`` and
``bench_edge_residual_millidegrees=643``, within the limits of 540 cycles,
28 cycles and 1.5 degrees. The model's tests of that tree pass (58).

``make views-tracking-flag`` wrote the ECO top's views from this layout,
timed through the ECO partition's views, and all their checks passed. The
abstract keeps the base's 826.160 x 273.740 um and 1,017 signal pins, and the
models' clock to output at SS is 253.6 to 912.1 ps over 594 outputs, against
912.0 ps for the base.

Not run
-------

- The whole sign-off of the ECO revision, and its bench, gatesim, coverage,
  mutants, crossings, power and IR drop checks. ``make signoff`` now runs it
  after the ECO partition's.
- The directed bench cases for the flag, which come as a bench patch of
  their own. That patch applies to the regenerated tree with a fuzz of two
  lines on its first hunk.
- The project's scan shift simulation and flat timing on the ECO layout.
