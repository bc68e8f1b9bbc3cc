Both levels rebuilt after the third review, whole sign-off
=========================================================

The third review of the changes made after the second (doc/design_review.rst,
"Third review") gave five cases. Each was shown on the RTL frozen at d1a9dbf
by the bench runs ``slots`` and ``limits`` or by the reference model, and
the RTL was changed at the cause:

- the sequencer names slots by which is free, a drop frees its slot, and a
  partition refuses an ``fft_sop`` that names the slot being read;
- each partition slot holds a written flag, so a slot that no ``fft_sop``
  named reads as inactive;
- the slope state, prediction and ``corr_slope`` are 18 bits, and
  ``LOOP_SLOPE`` (0x024) reads the whole slope;
- a bank rule for ``D_TM`` 9 without DCM brings MRU484+242 from 586 to 430
  cycles and RU242 from 222 to 170;
- a symbol in collection at ``sig_done`` is dropped.

The correlator's accumulator arrays were also re-declared with the I and Q
index packed. The sign-off's register matching paired the unpacked arrays'
bits by name in the opposite order, so it compared the I flag with the Q flag
and found 200 accumulator bits without a partner (run 008). Synthesis had
moved no register, so neither resizing nor a ``[[retimed]]`` entry applied.

Both levels were then built by ``make`` from commit 5e3a2af, with the
partition's outline fixed at 194.000 x 102.870 um, and ``make signoff`` ran
the whole sign-off at both levels and the project's own checks.

Partition
---------

``SIGNOFF PASS rud_partition: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (frozen RTL)
     - Run 011
   * - Cells after synthesis
     - 42,019
     - 42,435
   * - Setup slack at SS (sign-off)
     - 28.4 ps
     - 24.5 ps
   * - Hold slack at FF (sign-off)
     - 14.6 ps
     - 15.5 ps
   * - Utilization by the specification's measure (flow)
     - 45.6%
     - 46.0%
   * - Power in the workload, TT
     - 20.6 mW
     - 20.6 mW
   * - IR drop, VDD and VSS
     - 0.43%
     - 0.40% and 0.39% (2.8 mV)
   * - Mutants, own draw and control draw
     - 25 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.3%, 96.9%
     - 100%, 97.3%

Lines from the report::

  PASS  rtl          7 of 7 items passed, 753 s
  PASS  slack        36 of 36 items passed, 244 s
  PASS  drc          3 of 3 items passed, 1372 s
  PASS  ir           2 of 2 items passed, 1529 s
  PASS  mutants      2 of 2 items passed, 1653 s
  PASS  gatesim      24 of 24 items passed, 1746 s

The rtl check proves 5,861 of 6,767 registers' next states and matches the
rest on random runs. The DRC deck ran on 44 of the die's 220 windows, which
the command draws; 24,563 stock markers in ten rules that stock blocks break
too are not judged. The one surviving mutant of the partition's draw sets bit
9 of the walker's row count in DCM, which the 9-bit pair count never
reaches, so no test through the ports can see it.

Top
---

``SIGNOFF FAIL ternion_rud (not signed off): 27 passed; failed: mutants,
ir; not applicable: frozen, antenna, rebuilt, faults, record``

Every layout, timing, DRC, LVS, clock and power check passed, and the
levels check read the partition's PASS. Two checks failed::

  FAIL  mutants      1 of 2 items passed, 1744 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
          equivalent, 1 set aside)
  FAIL  ir           1 of 2 items passed, 5004 s
          fail drop/VSS: 2.0839 % (at most 2), 14.6 mV at u_chain0_sub0
          (107.076, 209.95)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005 (before freeze)
     - Run 011
   * - Cells after synthesis
     - 21,714
     - 21,664
   * - Setup slack at SS (sign-off)
     - 59.7 ps
     - 41.7 ps
   * - Hold slack at FF (sign-off)
     - 17.0 ps
     - 17.5 ps
   * - Power in the workload, TT, partitions included
     -
     - 180.3 mW
   * - IR drop with the partitions' current, VDD and VSS
     - 0.31% without it (run 006)
     - 1.98% and 2.08%
   * - Mutants, own draw and control draw
     - 26 of 30, 15 of 20
     - 25 of 30, 14 of 20
   * - Coverage, lines and branches
     - 99.3%, 96.9%
     - 99.1%, 95.8%

The drop is the same 14.6 mV at the middle of every partition, 5 um from the
nearest M7 strap of the shared 12 um pitch, while the top's own cells see
less than 0.1 mV: the top's share is taken by the partitions' current on its
way from the M7 straps into their M6 supply pins. The partition's own run
gives 0.40% and 0.39% from its feed points, so the two levels add to 2.38%
on VDD and 2.47% on VSS, under 3% per rail, but the top is over its 2.0%
share on VSS. Run 013 judges the fix.

The mutant draw changed with the RTL. Its survivors are the reset value of
the breakpoint valid bits, the core's request capture, the sequencer's
suppression when no slot is free, the rotator's output clock gate during
reset and the reset value of a synchronizer stage.

Own checks on the same layouts: the floorplan and scan targets 29 of 29, the
SLVT share 6.5% with all eight copies, and flat clock latency with every
placement's parasitics: block insertion 424.6 ps at SS and 276.7 ps at FF
(at most 590), partition insertion 193.4 ps (at most 350), block skew 33.5
ps with the SRAM clock pins (at most 100) and partition skew 14.8 ps (at most
80).
