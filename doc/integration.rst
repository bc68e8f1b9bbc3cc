==============================
Ternion-RUD integration notes
==============================

``ternion_rud`` is delivered to the modem as one hard block of 826.16 x
273.74 um in the ASAP7 kit, clocked at 900 MHz. It contains eight placements
of the hardened partition ``rud_partition`` (194.00 x 102.87 um, four
256 x 64 SRAMs each), which the block's views already include. These notes
give what the chip needs to place, connect, clock and time the block. The
ports and registers themselves are in the interface specification.

Both levels of both revisions are signed off. ``make signoff`` from a clean
checkout of release 1.0 gave SIGNOFF PASS for the base partition and block
and for the ECO revision's partition and block (run 015), with the layouts
of the base's earlier runs 011 and 013 rebuilt exactly. The status in the
README lists what is open.

Every figure below names the run that gave it. "The final views" are the
views built by ``make views`` at commit 453b8a7 from the final layouts, which
are the partition of run 011 and the top rebuilt on it with the middle
straps.

Views
=====

``make views`` writes the block's views to ``build/ternion_rud/views/`` and
the partition's, from which the block's were made, to
``build/rud_partition/views/``. By make's log and the files' times, the
final views took 25 s for the partition and about 40 s for the block, and
their checks below about one minute and one and a half minutes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ternion_rud.gds``
     - The routed layout with the eight partitions merged in
   * - ``ternion_rud.lef``
     - Abstract: outline, pins, M7 supply straps, and every used layer
       blocked over the die
   * - ``ternion_rud.v``
     - Netlist, partitions as instances, without taps and fill
   * - ``ternion_rud_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at SS, TT and FF
   * - ``ternion_rud_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the block's own nets
   * - ``ternion_rud_func.sdc``, ``ternion_rud_shift.sdc``
     - The block's constraints in each mode, as the timer read them

Each timing model was written in a session with only its own corner loaded,
the partitions timed through their own model of the same corner. With
several corners loaded, every model takes the slow clock-to-output, which
would hide hold misses at the chip. The models were written from
constraints without a driving cell on any port, since the model writer adds
the driving cell's delay to every arc. They are the functional mode's
constraints in every other line, which the view check compares.

Note the following about the models:

- They hold the functional mode, so ``scan_en`` and ``test_mode`` have no
  arcs. Both are static in each mode and must be held by the chip.
- Clock-to-output and the input checks are measured from the ``clk`` and
  ``pclk`` pins, so they include the block's clock insertion delay. The
  models carry that delay as clock tree paths, and a timer adds it only
  with propagated clocks.
- The model writer leaves out exceptions with ``-to`` or ``-through``, which
  here are only the crossings between ``clk`` and ``pclk``. No port path
  passes through them.
- The kit's extraction rules hold one RC corner, so the three SPEF files
  carry the same parasitics. The corners differ in the cells only.

The GDS holds each SRAM as an empty cell of the name ``fakeram_256x64``,
since the kit's memory comes as a LEF and a typical Liberty view only. The
chip's GDS merge must supply the memory's layout.

Pins
====

Signal pins are on the west, east and north edges. The south edge has no
pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Span
   * - ``fft_valid``, ``fft_sop``, ``fft_data``, ``pilot_ref_*``
     - West
     - M4, M6
     - y = 127.0 to 146.8 um
   * - ``eq_valid``, ``eq_sop``, ``eq_eop``, ``eq_data``
     - East
     - M4, M6
     - y = 120.2 to 153.6 um
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``sig_*``, ``apb_*``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - North
     - M3, M5, M7
     - x = 409.4 to 416.9 um, above the centre channel
   * - ``VDD``, ``VSS``
     - Over the die
     - M7
     - 73 straps each, 0.544 um wide, full height

The table is taken from the abstract of the final views. The signal pins keep
the spans they had in run 007, and the supply straps are four more of each.
The west and east pins face the FFT and the equalizer, within the span of the
block's spine. The north pins sit in a 7.5 um group, so the chip's signaling
decoder, APB bridge, clock and reset sources should route to that point.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Drives
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - the partitions and most of the top
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the APB register file

Uncertainty is 33 ps for setup and 10 ps for hold in both modes, with 5% OCV
early and late. All crossings between the two clocks are synchronized inside
the block. In functional mode ``scan_en`` and ``test_mode`` must be 0, and in
shift mode both must be 1.

Resets
======

``rst_n`` and ``presetn`` are asynchronous and active low. Each passes a
two-flop synchronizer in its own clock domain inside the block, so the chip
needs no reset timing beyond the block's own bound of one core period from
the pin to the first stage.

The two resets are independent and may be asserted and released in any
order. At power-up the block expects:

1. Both resets asserted, with ``clk`` and ``pclk`` running for at least
   three cycles of each.
2. ``presetn`` and ``rst_n`` released, in either order.
3. Firmware then writes the configuration through APB. For two or three
   ``pclk`` cycles after ``rst_n`` rises the APB side still sees the core in
   reset and answers core-side accesses with ``apb_pslverr``.

A core reset alone clears the configuration, which firmware must write again,
and sets ``STATUS.CORE_RESET``. An APB reset alone leaves the core
processing symbols. Tones, references and signaling are ignored for four
cycles after ``rst_n`` rises.

Port budgets
============

The block assumes the specification's port budgets, held in the top's
sign-off limits. Each budget is the delay outside the block, from the
neighbour's clock edge to the pin for an input, or from the pin to the
neighbour's capturing edge for an output. The minimum is 0 for every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Outside the block, max
   * - ``fft_*``
     - ``clk``
     - func
     - 450 ps
   * - ``pilot_ref_*``
     - ``clk``
     - func
     - 500 ps
   * - ``sig_*``
     - ``clk``
     - func
     - 600 ps
   * - ``eq_*``
     - ``clk``
     - func
     - 400 ps
   * - ``apb_*``
     - ``pclk``
     - func
     - 5.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 34), ``pclk`` (chain 35)
     - shift
     - 4.0 ns

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving ``clk`` and ``pclk``, a
``BUFx2_ASAP7_75t_R`` driving every other input, and a load of 5 fF on each
output (10 fF on the APB outputs and ``scan_out``).

The budgets count from the mean clock arrival at the block's registers, not
from the ``clk`` pin. The chip must therefore clock the FFT, channel
estimator, signaling and equalizer registers that face the block at about the
block's mean register latency (below), or else time those paths with the
timing models, which carry the insertion delay. Because the hold budget is
0 ps, a neighbour clocked at the ``clk`` pin's edge would miss hold by up to
the block's insertion delay.

Insertion delay and skew
========================

The clock reaches the block's registers as below, from the ``clk`` pin. The
figures are from the project's flat clock check on the base revision's
final layouts of run 032 (commit 1b307ad), which times both levels together
with the parasitics of every placement.

.. list-table::
   :header-rows: 1

   * - Pins
     - Latency at SS
     - Latency at FF
   * - The top's registers
     - 425.3 to 451.5 ps
     - 258.1 to 286.5 ps
   * - Partition registers and SRAM clock pins
     - 400.8 to 438.9 ps
     - 245.7 to 280.3 ps
   * - SRAM clock pins
     - 400.8 to 437.8 ps
     - 251.9 to 278.1 ps
   * - Partition clock pins
     - 241.4 to 254.8 ps
     - 156.2 to 171.6 ps

The insertion delay is therefore at most 451.5 ps at SS and 286.5 ps at FF,
against the specification's 590 ps ("Clock plan"). From a partition's clock
pin it is 184.1 ps at SS and 108.7 ps at FF, against 350 ps. The block leaves
50.7 ps of skew at SS and 40.8 ps at FF with the SRAM clock pins, against
100 ps. Inside a partition the skew with the SRAM clock pins is 24.6 ps at
SS and 19.2 ps at FF, against 80 ps.

The timing models of the final views carry the clock tree as early and late
paths, with the OCV derates. At an ideal rising clock edge the base
revision's models of run 032 give the following, and a slower edge
lengthens both:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS
     - TT
     - FF
   * - ``clk``
     - 383.6 to 437.5 ps
     - 291.7 to 338.2 ps
     - 238.8 to 285.1 ps
   * - ``pclk``
     - 51.6 to 56.8 ps
     - 39.8 to 44.3 ps
     - 33.3 to 37.4 ps

Clock-to-output from the clock pin, as the view check reads the base
revision's models of run 032 with ideal edges and the pin loads only:

.. list-table::
   :header-rows: 1

   * - Outputs
     - SS
     - TT
     - FF
   * - ``eq_*``
     - 582.8 to 909.3 ps
     - 430.3 to 653.0 ps
     - 342.9 to 507.3 ps
   * - ``apb_*``
     - 229.9 to 348.9 ps
     - 159.0 to 240.5 ps
     - 119.3 to 177.6 ps
   * - ``scan_out``
     - 281.1 to 907.8 ps
     - 195.9 to 670.1 ps
     - 146.1 to 533.5 ps

Supplies and IR drop
====================

``VDD`` and ``VSS`` are the M7 straps of the abstract, 73 of each over the
whole height of the die. Of these, 69 lie on a 12 um pitch, and the top
gained one more of each over the middle of every column of partitions after
run 011 (at x = 106.5 to 107.7 um and every 204 um from there). The block
expects the chip's M8 grid to feed every strap, as its sign-off assumed.

The specification allows 3% of drop per rail inside the block: 2.0% from
the M7 pins to the top's cells and the partitions' pins, and 1.0% inside each
partition. The chip must hold the supply at the block's M7 pins within its
own allowance and leave the block these 3.0%.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured, VDD and VSS
     - Run
   * - Top, with the partitions' current
     - 2.0%
     - 1.98% and 2.08% (14.6 mV), before the middle straps
     - 011
   * - Partition
     - 1.0%
     - 0.40% and 0.39% (2.8 mV)
     - 011

In run 011 the two levels add to 2.38% on VDD and 2.47% on VSS, under the
3% per rail, but the top is over its own share on VSS. Its worst point was
the middle of every partition, 5 um from the nearest strap of the 12 um
pitch, which is where the middle straps now feed the partitions' M6 pins.
The partition's own analysis now takes its feed points at those straps too
(commit 453b8a7). On the rebuilt grid the top's drop is 0.34% on VDD and
0.31% on VSS (run 013), so the two levels add to 0.74% and 0.70%.

Estimates
=========

The SRAM has only a typical Liberty view. The block's timing uses it at
every corner, with twice the cells' derate on its own arcs. The following
figures rest on that view and are estimates:

- Every path into or out of an SRAM inside a partition, and the latency and
  skew of the SRAM clock pins above (their load comes from that view).
- The power of each partition (20.6 mW in run 011, with 3 mW for each SRAM)
  and the IR drop figures above.

No port of the block or of the partition reaches an SRAM without a register
between, so the timing models' port arcs do not rest on the SRAM view.

Checks
======

``make views`` reads every view back and stops if a check fails. For the
final views all passed at both levels:

- The abstract reads back in OpenROAD as a block of the die's size (826.160 x
  273.740 um), with a pin for each of the netlist's 1,017 ports and both
  supplies. The partition's reads back at 194.000 x 102.870 um with 324 pins.
- Each model loads in the timer as a corner of a one-instance design linked
  to that abstract. Each of the 594 outputs (180 in the partition) arrives
  later at SS than at TT, and at TT than at FF.
- Each corner's SPEF, read with the netlist, leaves no driver of a loaded
  net without parasitics (48,767 nets, and 50 drivers whose outputs are
  unused, in the block, and 53,925 nets and 61 such drivers in the
  partition).
- The models' constraints are the functional mode's, 2,651 lines in the
  block and 833 in the partition, without driving cells.

``make check-views-faults`` gives each check a bad view of the partition (a
fast model copied from the slow one, an abstract without a pin, a SPEF
without a net, a changed port budget, and a model written from constraints
with driving cells) and must see all five fail. It has not been run on the
final views.

Not checked here:

- Flat timing of the chip with these models, and the block's GDS against its
  abstract by LVS.

Revisions
=========

Two revisions of the block are built from one frozen design. The base
revision is the frozen RTL and its layout. The ECO revision adds pilot
gating in every partition and a loss-of-tracking flag at the top, each made
as an ECO on the base's routed layout, so both revisions have the same
outline, pins, pin order, placement of every base cell and clock tree.
``make views`` writes the ECO revision's views beside the base's, to
``build/eco/pilot_gating/views/`` for the partition and
``build/eco/tracking_flag/views/`` for the block, with the same files as in
the table above. The specification gives the rules of both changes.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Base revision
     - ECO revision
   * - ``EVENTS`` bit 4, ``TRACKING_LOST``
     - 0x008
     - reserved, reads 0
     - W1C, set when ``corr_phase`` steps by more than 22.5 degrees between
       two compared updates of a packet (0)
   * - ``PILOT_THRESHOLD``, partition ``p``
     - configuration address 0x28, APB ``0x8A0 + 0x100 * p``
     - not present, a write changes nothing
     - bits 7:0 ``T`` (0), the gating threshold in steps of 32 of
       ``|I| + |Q|``

Every other register, port and timing budget is the same in both revisions.

Behaviour
---------

At reset the ECO revision behaves exactly as the base. ``T`` resets to 0,
which gates no pilot, and the flag is clear. Firmware that uses the ECO
revision should note the following:

- ``PILOT_THRESHOLD`` is not staged with the descriptor, so it must be
  written between packets.
- With pilots gated, ``HOLD_FLOOR`` must stay at 1 or more, or a symbol
  with every pilot gated would steer the loops to a fixed angle.
- ``EVENTS`` is cleared with 0x1F in the ECO revision. A write of 0xF, as
  for the base, leaves ``TRACKING_LOST`` set.

Timing differences
------------------

The figures are from the layouts and final views of run 032 (commit
1b307ad): the flow's final reports of the pilot
gating ECO on the routed base partition and of the tracking flag ECO on
the routed base top, and the view check's reading of each timing model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - Partition setup slack at SS, flow
     - 21.71 ps
     - 20.90 ps
   * - Partition hold slack at FF, flow
     - 16.07 ps
     - 16.07 ps
   * - Partition clock to output at SS, model
     - 274.8 to 380.4 ps
     - 274.8 to 380.4 ps
   * - Partition clock to output at FF, model
     - 146.7 to 206.9 ps
     - 146.7 to 207.0 ps
   * - Block setup slack at SS, flow
     - 51.37 ps
     - 51.36 ps
   * - Block hold slack at FF, flow
     - 18.02 ps
     - 18.02 ps
   * - Block clock to output at SS, model
     - 229.9 to 909.3 ps
     - 229.9 to 909.5 ps
   * - Block clock to output at FF, model
     - 119.3 to 533.5 ps
     - 119.3 to 533.6 ps

The models of both levels differ by at most 0.1 ps, and the abstracts have
the same outline, 1,017 signal pins and supply straps, so the chip can take
either revision's views in the same place. The tracking flag ECO added 60
cells and moved none, and took 0.01 ps of the block's flow setup slack. In
run 032 the ECO partition passed its whole sign-off with the base's setup
and hold slack, +31.5 ps and +15.8 ps, and 21.02 mW against the base's
21.01 mW, and the ECO top passed with +58.6 ps and +17.6 ps against the
base's +58.7 ps and +17.6 ps, and 183.73 mW as the base.

1 GHz grade
===========

A second speed grade of the base revision runs ``clk`` at 1.000 ns. It is the
same RTL implemented again in the same floorplan: ``make grade-1ghz`` builds
it in ``build/1ghz/``, and ``make views`` writes its views to
``build/1ghz/rud_partition/views/`` and ``build/1ghz/ternion_rud/views/``,
with the same files as the 900 MHz grade's, each timing model written in a
session with its own corner alone and checked as it is written. The ECO
revision is a 900 MHz revision only; no 1 GHz build of it exists.

On commit 1b307ad (run 032) the grade passes every check of the sign-off
command at both levels, as it did on the RTL before the sequencer's change
of commit e641f61 (run 029) and before that of commit 4a4761a (run 031).
Its partition's hold repair aims
5 ps above the hold uncertainty, where the 900 MHz grade aims 15 ps, and
signs off at +8.3 ps of hold slack at FF. Its top's timing ECO aims 8 ps
of setup slack above the constraints. The figures below name their run.

What is the same
----------------

- Outline (826.16 x 273.74 um), partition outline and placements, pins with
  their layers, order and spans, and the 1,017 signal pins of the abstract,
  which the view check read for both grades.
- Supplies: the same M7 straps, fed by the chip's M8 grid, and the same
  drop shares, 2.0% for the top and 1.0% inside each partition.
- Port budgets in picoseconds, scan chains and their numbering, resets,
  registers and the cycle behaviour of every port.
- Uncertainty of 33 ps for setup and 10 ps for hold, and 5% OCV.

What differs
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz grade
     - 1 GHz grade
   * - ``clk`` period in ``func``
     - 1.111 ns
     - 1.000 ns
   * - Partition port budgets (top's share, partition's share)
     - 722 ps, 389 ps
     - 650 ps, 350 ps
   * - Setup and hold slack, partition (sign-off)
     - +31.5 ps, +15.8 ps
     - +23.7 ps, +8.3 ps
   * - Setup and hold slack, block (sign-off)
     - +58.7 ps, +17.6 ps
     - +18.9 ps, +17.7 ps
   * - Insertion delay at SS and FF, block (flat)
     - 451.5 ps, 286.5 ps
     - 444.1 ps, 280.4 ps
   * - Insertion delay at SS and FF, from a partition's clock pin (flat)
     - 184.1 ps, 108.7 ps
     - 188.8 ps, 115.1 ps
   * - Skew at SS, block and worst partition, SRAM clock pins in (flat)
     - 50.7 ps, 24.6 ps
     - 44.7 ps, 17.4 ps
   * - Clock-to-output of the block's models, SS
     - 229.9 to 909.3 ps
     - 218.4 to 820.1 ps
   * - Clock-to-output of the block's models, FF
     - 119.3 to 533.5 ps
     - 112.7 to 491.5 ps
   * - Power at TT (sign-off), each SRAM counted at 0.39 mW (900 MHz) or 0.45 mW
     - partition 21.01 mW, block 183.73 mW
     - partition 23.49 mW, block 205.33 mW
   * - Drop, partition and top, worst rail
     - 0.40% and 0.35%
     - 0.44% and 0.39%
   * - SLVT share over both levels, every copy counted
     - 7.5%
     - 9.3%
   * - Partition utilization
     - 47.04%
     - 47.84%

The flat figures and the SLVT share are the project's own checks on each
grade's final layouts in run 032 (commit 1b307ad), the models'
clock-to-output rows are the view check's reading of run 032's final
views, and the power, drop and slack rows are the sign-off figures of run
032. The chip clocks the block's neighbours at the block's mean register
latency in either grade; the 1 GHz block's top-level registers sit 5.0 to
7.4 ps earlier at SS than the 900 MHz block's (420.3 to 444.1 ps against
425.3 to 451.5 ps).
A chip that may take either grade uses the views of the grade it builds:
the two grades' timing models differ, and neither grade's views time the
other.
