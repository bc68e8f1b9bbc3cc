Top power, drop and constraints again
=====================================

The configuration's fixes after the first top run (005) were checked on the
same layout with ``--only power,ir,sdc``, on commit 36044a2: no SRAM entry at
the top, and budgets for the scan ports in functional mode.

``SIGNOFF PARTIAL ternion_rud (not signed off): 3 passed``

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - power
     - passed, 15.7 mW for the top's own cells
   * - ir
     - passed, 0.31% (2.2 mV) of drop, fed over the 69 M7 straps of each
       net
   * - sdc
     - passed, 21 of 21

The power check noted that ``the power of rud_partition is only what Liberty
and power.macro_mw state, if anything``: the eight partitions counted 0 mW,
so the drop above is the top's own. The configuration now gives each copy
20.6 mW (commit bfb911f), its own run's 31.0 mW less the 22.4 mW that run
gave its SRAMs, plus 3 mW for each of the four. The drop with that current
was not yet judged when this record was written: a run of power and ir on
that commit takes about an hour at the top, most of it in the drop
analysis, and was started.
