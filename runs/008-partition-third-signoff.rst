Partition, third whole sign-off
===============================

The partition was synthesized from the frozen RTL and laid out by the flow
of commit 163b5ab: rows clear of the SRAMs' pin zones and a BUFx12f on each
SRAM clock pin (see 007-layout-fixes-and-flat-checks). Commit 6b35c9b has
since moved each SRAM's clock buffer up to the net above its leaf, so this
layout is not the one that the current flow builds. The run used five
threads and was started at 20:54.

Verdict
-------

The run had not ended when this record was written, 27 minutes in. By then
19 checks had passed and none had failed: lock, placement, size, structure,
grid, design, lvs, crossings, macros, equiv, coverage, electrical,
parasitics, slack (36 of 36 items), corners, exceptions, constrained, clocks
and sdc, with antenna, rebuilt and frozen not applicable. The bench,
mutants, gatesim, rtl, routing, power, ir and drc were still running, so
the rows for the RTL and mutant checks in signoff/pending stay until their
result is read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, final
     - Sign-off so far
   * - Setup slack at SS
     - 17.2 ps
     - met in every mode and corner
   * - Hold slack at FF
     - 16.9 ps
     - met in every mode and corner
   * - Router markers
     - 0
     - not yet judged
   * - Utilization by the specification's measure
     - 45.6%
     - 45.6% (check-targets)

Clock arrival at SS
-------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Partition, from its clock pin
     - Block, from the clock port
   * - Partition registers
     - 200.4 to 215.2 ps
     - 414.6 to 442.5 ps
   * - SRAM clock pins
     - 249.4 to 260.3 ps
     - 463.6 to 487.6 ps
   * - Top registers
     -
     - 405.0 to 444.5 ps

The block column adds the top's final report (partition clock pins at 214.2
to 227.3 ps) to the partition's. Over the registers of both levels the skew
is 39.5 ps, and with the SRAM clock pins 82.6 ps, against the
specification's 100 ps. Within a partition, with its SRAM clock pins, it is
59.9 ps against 80. These sums take each partition pin at its own extremes,
so they bound the flat figures, which check-clock-latency cannot give until
it reads the parasitics of every placement.

The top was rebuilt on this partition's views (setup 62.9 ps at SS, hold
18.1 ps at FF, no router marker), but its sign-off was not run again: a
whole run takes over an hour at the top, and none could end before this
record. Its last run (005) and the power run (006) were on the earlier
layout.
