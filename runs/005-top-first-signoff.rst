Top, first whole sign-off
=========================

The routed top (flow of commit c681270, trunk and balance as in
003-top-clock-trunk) went through the whole sign-off in both modes, on the
configuration of commit b54c9b9 and with the partition's second run (004)
beside it. All 356,316 cells of both levels were read; the run took 71
minutes on eight threads.

Verdict
-------

``SIGNOFF FAIL ternion_rud (not signed off): 23 passed; failed: mutants,
structure, power, ir, sdc, levels``

Timing, clocks, electrical limits, routing, DRC, LVS, placement, grid,
crossings, equivalence, RTL and every gate-level run passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func
     - 59.7 ps
     - 252.1 ps
     - 323.0 ps
   * - Hold slack, func
     - 43.7 ps
     - 27.4 ps
     - 17.0 ps
   * - Setup slack, shift
     - 4,148 ps
     - 4,415 ps
     - 4,560 ps
   * - Hold slack, shift
     - 43.7 ps
     - 27.4 ps
     - 17.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock latency and skew of the top's registers, clock slew
     - 424 ps, 19.5 ps, 40 ps
   * - Port skew
     - 10.1 ps
   * - Cell area, die area
     - 5,747 um2, 226,153 um2 (826.16 x 273.74 um)
   * - Utilization (cells, taps and partitions over the core)
     - 73.6%
   * - Wire length, vias, router violations, DRC markers judged
     - 737,170 um, 395,814, 0, 0

Sign-off counts only the top's own registers for latency and skew. From the
flow's reports at SS, the partitions' clock pins lie at 199 to 203 ps and
their registers 187 to 202 ps behind them, so every register of the block
lies between 386 and 411 ps: 25 ps of skew over the block.

Flat timing
-----------

Sign-off times the top against the partition's Liberty views. Both levels
were also timed flat in OpenSTA, from each run's final netlist and extracted
SPEF, the partitions' by instance, under the top's functional constraints:
35.8 ps of setup slack at SS, inside a partition as in its own run, and 15.5
ps of hold slack at FF, on a scan path inside a partition, against 14.7 ps
in the partition's own run. The hold margin of the partition's repair thus
keeps its slack at the top.

Failing lines and diagnosis
---------------------------

``ERROR power: error run: power.macro_mw: fakeram_256x64 must be a macro of
the layout, with a power above zero`` (power and ir). The SRAMs lie inside
the partitions, not in the top's layout; each partition copy counts with its
own run's power. The entry is gone from the top's configuration.

``fail unread_input: 2 unread inputs not listed under [[allow]] what =
"unread_input": apb_paddr[0], apb_paddr[1]`` (structure). Every APB register
is a whole word, so the byte offset is not read, as the RTL says; the
configuration now lists both bits.

``fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 32 more:
no [[timing.port]] gives input_ns`` and the same for ``output_delay/func``
(sdc). The functional-mode constraints had gained budgets for the scan ports
that the configuration did not list; it now gives them, the APB chain's with
the APB ports.

``fail rud_partition: build/signoff/rud_partition/report.json says FAIL``
(levels). The partition's run fails on its RTL, gate-level and mutant
checks (004), none of them in the layout.

``fail all: 73.333 % (at least 85), 22 of 30 caught`` (mutants). Survivors
lie in the tracking loop's slope prediction, the tone writer, the slot state
and the correlator's rotation index, for the bench to catch.
