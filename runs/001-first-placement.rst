===================================
P1: first placement of both levels
===================================

Run P1 took both levels from the full RTL through synthesis, floorplan, scan
insertion, a first global placement, chain stitching and timing-driven
placement with repair, at 900 MHz (commit 0ae5d27). Clocks are ideal, so
the figures are estimates before the clock tree. Timing is at the SS corner
with 5% OCV and 33 ps setup uncertainty.

Partition
=========

Synthesis gave 42,062 cells (41,902 logic cells, 6,659 registers) against the
27,000 of the plan, so the core was sized from the synthesized area rather
than from the plan: 194 x 102.33 um, 43.7% utilization after placement by
the specification's definition. Timing-driven global placement already met
the clock (worst +8.3 ps), and placement with repair ended at +32.0 ps. The
five worst paths all run from a cosine or sine operand register of a
rotator into the first stage of its split 16 x 16 multiply::

    u_rotator.cosine_b[0][10] -> g_rotator_b[0].u_rotate_b.u_multiply.real_high[24]   +32.0 ps
    u_rotator.cosine_b[0][10] -> ...real_high[23]                                      +33.8 ps
    u_rotator.sine_a[9]       -> g_rotator_a[0]...real_high[24]                        +34.8 ps

The operand register fans out to 28 loads through an AO32 and an inverter
before the partial-product adders. It meets with the least margin in the
block, so the clock tree's skew lands on these paths first.

Top
===

Synthesis of the top reported that one path missed the clock by about 400
ps and relaxed the whole clock for it: the tracking loop's shared
multipliers, whose operands are selected in the same stage. Placement
started at WNS -119.0 ps and TNS -10,908 ps over 215 endpoints, most in the
CORDIC (``u_tracking_loop.u_cordic.y_4``, ``y_8``) and the half-node adds
(``u_half_west.half_weighted[58]``). Repair resized 8,116 cells and added
1,095 buffers, and ended with no negative slack (worst +28.5 ps, on the
``pclk`` to ``clk`` handshake data under its bound).

.. list-table::
   :header-rows: 1

   * - Level
     - Before repair
     - After repair
   * - rud_partition
     - +8.3 ps (global placement)
     - +32.0 ps, TNS 0
   * - ternion_rud
     - -119.0 ps, TNS -10,908 ps
     - +28.5 ps, TNS 0

Decisions
=========

- The tracking loop's multiplier operands are registered a stage earlier,
  so that synthesis maps the top for the real clock. The fix follows in the
  RTL.
- The partition keeps ``SINE_DEPTH`` at 256. At 128 it synthesized to 42,800
  cells, no nearer the plan's 27,000, since the multipliers and the
  configuration state dominate.

Not checked in this run: hold (no clock tree yet), routing congestion, and
the port budgets against a built tree.
