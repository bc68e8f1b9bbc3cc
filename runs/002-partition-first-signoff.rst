Partition, first whole sign-off
===============================

The first routed partition went through the whole sign-off in both modes.
The layout was built by the flow of commit 79e58f7 and met timing in the
flow: 26 ps of setup slack at SS and 16 ps of hold slack at FF, no router
marker, 45.6% utilization. Sign-off agreed on slack, and failed twelve
checks.

Verdict
-------

``SIGNOFF FAIL rud_partition (not signed off): 16 passed; failed: coverage,
mutants, gatesim, equiv, rtl, structure, power, ir, drc, clocks, electrical,
record``

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack
     - 26.2 ps
   * - Hold slack
     - 16.0 ps
   * - Die area
     - 19,904 um2
   * - Cell area
     - 7,056 um2
   * - Wire length
     - 286,860 um

Failing lines and diagnosis
---------------------------

``fail macros: 2 of 300 macro inputs differ from the synthesised netlist:
u_tone_buffer.g_sram[3].u_sram.u_macro/clk,
u_tone_buffer.g_sram[2].u_sram.u_macro/clk`` (equiv and rtl). The flow takes
the SRAMs' clock pins off before the tree and hangs each on the nearest leaf
net afterwards. For SRAMs 2 and 3 the nearest leaf was behind a clock gate,
so both took a gated clock. This is a functional fault of the flow, and it
also explains the workload that fails on the final netlist under power and
ir (90 mismatches from the first data pair of symbol 1) and the gate-level
runs of the final netlist. The flow now accepts only leaf nets that the
SRAM's own clock net reaches through buffers.

``fail slew/func/TT: 71.54 ps (at most 60),
u_writer.g_slot[0].u_state.break_first[228]$_DFFE_PP_/CLK; 55 of 6663 pins
over`` (clocks, both modes). The pins over the limit share leaf nets with the
SRAMs, whose clock pin and up to 55 um of wire were added to those nets after
the tree. A buffer beside each SRAM clock pin now keeps that load off the
registers, and the tree aims at 60 ps at SS.

``fail slew/func/SS: 9 pins over; worst rebuffer84/A 0.3359 ns (at most
0.32)`` (electrical, both modes). One repair buffer drives nine others; the
flow's estimate put its net under the library's limit and sign-off's
extraction 5% over. Repair after global routing and in the ECO now keeps 10%
of the slew and load limits in hand.

``fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
the direction perpendicular to the M1 length' at (35.61, 47.66)`` (drc). The
router had M1 as its lowest layer and dropped a 36 nm M1 stub onto a pin of
AO22x1 at that point. The routers now start at M2, as the platform does,
and keep M1 for pin access.

``fail unread_input: 1 unread inputs not listed under [[allow]] what =
"unread_input": test_mode`` (structure). The partition has the port for the
interface's sake and no logic reads it, as the RTL says; the configuration
now lists it.

``fail registers: 112 of 6465 registers' next states differ from the RTL:
u_correlator.plain_exact[0][0] ...`` (rtl). The correlator's RTL changed after
this netlist was synthesized. The next layout is synthesized from the
current RTL.

``error run: run test=drift of ternion_rud_tb does not pass: BENCH FAIL 995
mismatches in run drift`` (coverage) and ``fail all: 83.333 % (at least 85),
25 of 30 caught`` (mutants). Both run the RTL and the bench, not the layout,
and are left to the bench.

``fail synth/test=pilots: ... Assertion failed in
ternion_rud_tb.dut.u_spine.a_corr_depth`` (gatesim, synthesized netlist). The
assertion is in the top's spine, which the bench runs as RTL around the
partition's netlist, and fails the same way on every test.

``error run: runs/signoff.csv has no row for rud_partition`` (record). The
make target now runs sign-off with ``--record``.
