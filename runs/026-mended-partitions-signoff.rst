First sign-off of the mended partitions
=======================================

The partition layouts of record 025 (commit cc6e672, both grades) were
signed off whole, side by side, on six jobs each, without ``--record``, so
runs/signoff.csv still holds release 1.2's figures::

  signoff run signoff/rud_partition.toml -j 6           # 06:31 to 07:34
  signoff run signoff/rud_partition_1ghz.toml -j 6      # 06:31 to 07:33

::

  SIGNOFF FAIL rud_partition (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL rud_partition_1ghz (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The record check holds a run's main figures to within 2% of
runs/signoff.csv, and the mended RTL moves them on purpose (1 GHz: cell
area 7,559.9 um2 recorded as 7,359.1, synthesized cells 46,370 as 44,408,
timed endpoints 28,856 as 28,104, wire length 315.0 mm as 304.5 mm). A run
with ``--record``, as ``make signoff`` runs it, writes the new figures
instead. Every other check passed at 1 GHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rud_partition``
     - ``rud_partition_1ghz``
   * - Setup at SS, hold at FF
     - +31.8 ps, +15.8 ps (release 1.2: +24.5 ps, +15.5 ps)
     - +28.4 ps, +15.6 ps (+22.0 ps, +15.5 ps)
   * - Power, worst drop
     - 21.01 mW, 0.40% (20.57 mW)
     - 23.53 mW, 0.44% (23.15 mW)
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 100% and 97.5%
     - 100% and 97.5%
   * - Bench runs
     - 55.6 s
     - 60.5 s

Both draws leave the same two survivors, both new in the mended logic:

- 13: ``rud_tone_buffer.sv:114``, ``write_valid && write_slot ==
  forward_slot`` stuck at 0 in ``g_forward[1].from_writer``, the read of a
  word that the writer holds in the cycle after the read.
- 20: ``rud_gather_walker.sv:207``, bit 9 of the row count after a DCM
  column's last row stuck at 0.

Neither has a case or an argument yet.

Scan enable slew
----------------

The 900 MHz partition failed its electrical check in both modes::

  fail slew/func/SS: 22 pins over; worst rebuffer403/A 0.3799 ns (at most 0.32), rebuffer380/A 0.3796 ns (at most 0.32)
  fail slew/shift/SS: 22 pins over; worst rebuffer403/A 0.3799 ns (at most 0.32), rebuffer380/A 0.3796 ns (at most 0.32)

The pins are the loads of ``rebuffer358``, a BUFx2 that drives 21 repair
buffers over 27 um, in the buffer tree of the scan enable (``net2`` reaches
the SE pins of the correlator's flops). The functional constraints hold
``scan_en`` by case analysis, which hides the net from repair, as the 1 GHz
top had found (record 018). Commit 2cae232 releases the scan and test
enables for the partition's global-route repair, as the top's 1 GHz
settings do. The partition rebuilt from that flow (a scratch clone, 900 MHz
grade only) passes the electrical and slack checks::

  PASS  electrical   13 of 13 items passed, 629 s
  PASS  slack        36 of 36 items passed, 630 s

with setup +31.5 ps and hold +15.8 ps, and the flow's report gives +21.7 ps
and +16.1 ps and a utilization of 47.04%. The whole sign-off of that layout,
and of the 1 GHz partition rebuilt with the same setting, was not run.

Top
---

A partial run of the mended top on the layout of record 025 (``--only
design,crossings,equiv,rtl,electrical,slack,clocks,sdc,constrained,exceptions``,
four jobs) passed design, equivalence, the rtl check and crossings, where
the register handshake changed, and the electrical, slack, clocks, sdc,
constrained and exceptions checks, ten of ten, in 46 minutes::

  SIGNOFF PARTIAL ternion_rud (not signed off): 10 passed; not run: lock, bench, coverage, mutants, gatesim, size, structure, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, rebuilt, levels, goals, faults, record

Setup is +57.8 ps at SS (release 1.2: +51.8 ps) and hold +14.0 ps at FF
(+17.1 ps), on the partition views of record 025. Its other checks were not
run.

Open
----

- Whole sign-offs of both partitions rebuilt with the released scan enable,
  then of the three tops. Each top counts its partition's power, and make
  checks the figure against the partition's run within 0.05 mW: the
  configurations now count 21.0 mW (the rebuilt 900 MHz partition measured
  21.005 mW in a power-only run) and 23.5 mW at 1 GHz, and the ECO
  partition and the rebuilt 1 GHz partition have not been measured.
- Survivors 13 and 20 of the partitions' draws.
