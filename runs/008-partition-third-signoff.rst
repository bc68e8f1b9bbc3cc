Partition, third whole sign-off
===============================

The partition was synthesized from the frozen RTL and laid out by the flow
of commit 163b5ab: rows clear of the SRAMs' pin zones and a BUFx12f on each
SRAM clock pin (see 007-layout-fixes-and-flat-checks). Commit 6b35c9b has
since moved each SRAM's clock buffer up to the net above its leaf, so this
layout is not the one that the current flow builds.

Verdict
-------

``SIGNOFF OPEN rud_partition (not signed off): 25 passed; open: mutants,
rtl``

Every check of the layout passed, as did the bench, coverage and the
gate-level runs (20 of 20). The run took 40 minutes on five threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, final
     - Sign-off
   * - Setup slack at SS
     - 17.2 ps
     - 28.4 ps
   * - Hold slack at FF
     - 16.9 ps
     - 14.6 ps
   * - Register skew, clock slew
     - 14.8 ps
     - 14.7 ps, 52 ps
   * - Router markers, DRC markers judged
     - 0
     - 0, 0
   * - Power, IR drop
     -
     - 20.6 mW, 0.43% (3.0 mV)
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

Open lines
----------

``fail registers: 112 of 6529 registers' next states differ from the RTL:
u_correlator.plain_exact[0][0], ... u_correlator.weighted_exact[0][0] and
107 more`` (rtl), with 200 registers of the RTL, the top bits of
``u_correlator.plain_accumulator``, that have no partner in the netlist.
The netlist was synthesized from the frozen RTL, and equiv, which compares
the layout with it, passed, so the layout adds nothing to this. Its cause
is not yet found.

``fail all: 83.333 % (at least 85), 25 of 30 caught`` (mutants). The
survivors lie in the gather walker, the configuration's reset, the
breakpoint lookup and the tone writer, for the bench to catch.
