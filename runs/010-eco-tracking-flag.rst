ECO: loss-of-tracking flag at the top
=====================================

The flag (specification, "Loss-of-tracking flag (ECO revision)") was added
to the routed top of the base by ``flow/ternion_rud/eco_tracking_flag.tcl``
at commit 471303d. The start was the base's routed top as the flow of commit
b6c6edf built it on the main tree, copied into this tree's build folder,
with the base partition's views. The partition ECO was not applied, so the
sign-off figures below are for the base partition.

What was added
--------------

The gate list comes from ``flow/scripts/tracking_flag_cells.py``. The script
found every register that the gates read by its name, took each signal from
the nearest net that carries it with the polarity needed, and added one
inverter where none did (``first_symbol``, whose complement only reaches a
buffer). Fill was taken out around each target, the new cells were
legalized with every other cell locked, and the rows were filled again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - Cells added (56 gates, 1 inverter, 2 flops)
     - 59
   * - Cells moved, removed, resized
     - 0, 0, 0
   * - Budget, added plus moved
     - 100
   * - Fill cells taken out, put back (by the DEF count)
     - 422, 147
   * - Added cell area
     - 8.25 um2

``make tracking-flag-count`` gives these from both databases' DEF. With a
budget of 50 it fails, as it should (exit 1). One cell, ``tracking_flag_read``,
found no free site near its target, which lies between the core registers
and the read-data registers, and was placed 20.2 um away.

The flag's flop takes ``clknet_leaf_136_clk``, the leaf of ``EVENTS[3]``,
and the delayed first-symbol flag takes ``clknet_leaf_128_clk``, the leaf of
``first_symbol``. Each enters its scan chain just ahead of that register.

A first gate list rippled the whole 16-bit step through full adders. It
missed setup at SS by 764 ps: the 15 adders took 45 to 157 ps each, 940 ps
in all, and a gate placed 26.6 um from its target added 177 ps. The list was
rewritten to test only the top four bits of the step against the borrow of
the low twelve, which ripples in three groups of four, and the fill window
was widened from 6 x 1.2 um to 10 x 2.2 um.

Timing
------

.. list-table::
   :header-rows: 1

   * - Check
     - Base, flow
     - After the ECO, flow
   * - Setup at SS
     - 62.87 ps
     - 62.90 ps
   * - Hold at SS
     - 44.99 ps
     - 44.99 ps
   * - Setup at FF
     - 304.13 ps
     - 304.18 ps
   * - Hold at FF
     - 18.05 ps
     - 18.05 ps

The worst path through the flag ends at ``EVENTS[4]`` with +222.8 ps at SS,
from ``captured_address[9]``. Its worst hold is +20.5 ps at FF, from
``EVENTS[0]`` through the scan input.

Routing
-------

The nets whose pins changed (the registers' output nets, two clock leaves,
two scan-enable nets, the two scan links and the read-data input) lost their
wires and were routed again with the new nets. The router started with 34
violations (M2 spacing and shorts beside the new cells) and ended with none
after three iterations, in under ten seconds on four threads. No DRT-1231
stop came, so the script's second route of the nets beside the new cells
did not run. Antennas, router markers and wiring faults are all 0.

Equivalence
-----------

``make equivalence-tracking-flag`` proved the ECO's netlist equal to the
patched RTL, with the partitions as black boxes (exit 0, 44 s on four
threads). The job holds ``scan_en`` at 0 and leaves the rule on control
pins off, since the top has two unrelated clocks, so glitches on clocks and
resets are not looked at. With ``tracking_flag_high_one`` turned from AND2
into OR2 in a copy of the netlist, the proof fails (exit 1).

Bench and model
---------------

The ten bench runs pass on the patched RTL (sign-off's ``design`` and
``bench``, 14 of 14 items each), with the bench cases from the patched
generator. In them the flag is set once, in the ``pilots`` run (packet "RU996
zero references on symbol 2", at symbol 3), and the bench reads and clears
it. The model's tests pass (38, two of them new). The directed bench cases
for the flag are not written yet.

Sign-off
--------

``signoff run signoff/ternion_rud_eco.toml --only logic,timing,goals``
took 32 minutes on four threads:

``SIGNOFF FAIL ternion_rud_eco (not signed off): 13 passed; failed: frozen,
goals``

- ``equiv`` (6 of 6) and ``rtl`` (7 of 7) passed. ``rtl`` notes that 123 of
  18,814 compare points, among them ``corr_phase[10]`` to ``[12]``, rest on
  20,000 random cycles rather than a proof.
- ``slack`` (36 of 36), ``corners``, ``parasitics``, ``clocks``,
  ``electrical``, ``sdc``, ``exceptions``, ``constrained``, ``size``,
  ``structure`` and ``crossings`` passed. Setup slack is +67.7 ps at SS and
  hold slack +16.8 ps at FF in functional mode, +4,234.7 ps and +16.8 ps in
  shift mode. Skew over the top's registers is 34.6 ps.
- ``frozen`` failed on its configuration alone: ``frozen.except names that
  match no change: tracking_flag_*``. New gates change none of the kept
  views; only the two flops, as new clock sinks, do. The exception now names
  the two flops.
- ``goals`` measured ``cells_added`` 59 (target at most 90) and
  ``cells_moved`` 0 (at most 10), with 154 nets rerouted. Its three other
  goals (the bench's two figures and the die area) come from checks that
  this run left out, so they failed as unmeasured.

With the exception mended, ``--only frozen,goals`` passed ``frozen`` (7 of
7: ports, pins, pin order, outline, placement and clock tree kept, the two
flops the only allowed change) in 5 minutes. Its goals failed as before, on
the three unmeasured figures alone.

Not run
-------

- The whole sign-off of the ECO, and its drc, lvs, power and ir checks.
- The ECO on the partition ECO's views, which are not built yet.
- The project's own scan shift simulation and flat timing on the ECO layout.
