Top with middle straps and the bench's new cases, whole sign-off
================================================================

Run 011 left the top open on two checks. Both were fixed at their cause and
the top's whole sign-off ran again at commit 453b8a7.

Drop on VSS
-----------

Run 011 read 1.98% on VDD and 2.08% on VSS, each at the middle of every
partition, 5 um from the nearest M7 strap of the shared 12 um pitch, while
the top's own cells saw under 0.1 mV. The partitions' current goes from the
M7 straps into their M6 supply pins, and at the middle it had the furthest
to go. ``flow/ternion_rud/power.tcl`` now adds a pair of M7 straps over the
middle of each partition column, on the partitions' pitch, which the chip's
M8 grid feeds like the others (73 straps a supply in place of 69). The top
was rebuilt from its floorplan: no router marker, setup +45.9 ps at SS and
hold +17.9 ps at FF in the flow's final report, against +38.3 ps and +17.7
ps before. The partition's feed points, which its own drop analysis reads,
were written again for the new straps.

Mutant draw
-----------

Run 011 caught 25 of 30. Two directed cases were added to the bench through
the ports: a core-side read queued two ``pclk`` edges after a core reset
that the APB side never sees, with every core-side answer required to take
at least two wait states (kills the synchronizer's reset value, mutant 29),
and every stream leading the others by one symbol in one of two packets
(kills the sequencer's suppression when no slot is free, mutant 15). Three
survivors stay, since no port shows them:

- 7, the reset value of the breakpoint valid bits: the ``fft_sop`` that marks
  a slot written also clears them, and an unwritten slot reads as inactive.
- 13, the core's request capture held open: the captured data is used only
  in the few core cycles after a capture, while the APB side holds it.
- 19, the rotator's output clock gate open outside reset: only ``eq_data``
  while ``eq_valid`` is low differs, which the interface leaves undefined.

Result
------

``SIGNOFF PASS ternion_rud: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``

The run took 71 minutes on eight threads, beside other runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 013
   * - Setup slack at SS (sign-off)
     - 41.7 ps
     - 51.8 ps
   * - Hold slack at FF (sign-off)
     - 17.5 ps
     - 17.1 ps
   * - IR drop with the partitions' current, VDD and VSS
     - 1.98%, 2.08%
     - 0.34%, 0.31%
   * - With the partition's own drop (run 011), VDD and VSS
     - 2.38%, 2.47%
     - 0.74%, 0.70%
   * - Mutants, own draw and control draw
     - 25 of 30, 14 of 20
     - 27 of 30, 14 of 20
   * - Power in the workload, TT, partitions included
     - 180.3 mW
     - 180.6 mW

Lines from the report::

  PASS  mutants      2 of 2 items passed, 1802 s
  PASS  slack        36 of 36 items passed, 2201 s
  PASS  drc          3 of 3 items passed, 3727 s
  PASS  ir           2 of 2 items passed, 3972 s
          drop/VDD 0.34071 % (at most 2), 2.38 mV at u_chain0_sub0
          drop/VSS 0.313 % (at most 2), 2.19 mV at clock_delay14142
  PASS  levels       1 of 1 items passed, 0 s

Each level is within its share of the drop (1.0% and 2.0%), and the two add
to under 1% per rail. The partition's drop is that of run 011, read from the
feed points of the top before its middle straps; the straps add feed points.
The partition's whole run was not repeated at this commit: the bench's two
new cases run in its bench and mutant checks too, and a partial run of its
mutant draw with them caught 29 of 30 and 20 of 20.

The project's own checks (``make check-own``) ran on the same layouts of
both levels and passed: the floorplan and scan targets 29 of 29; the SLVT
share; flat clock latency with every placement's parasitics, block
insertion 436.8 ps at SS and 279.0 ps at FF, partition insertion 193.4 ps,
block skew 34.4 ps and partition skew 14.8 ps at SS with the SRAM clock
pins; flat timing, setup +24.6 ps at SS and hold +42.0 ps at SS and +15.5 ps
at FF in ``func`` (+15.9 ps at FF in ``shift``); scan shift through all 4
and 36 chains; and no unknown control output after reset on the RTL or the
netlist.
