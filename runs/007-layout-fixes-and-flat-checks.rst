Layout fixes and the flat checks
================================

Both levels were synthesized again from the frozen RTL (commit d1a9dbf) and
laid out with the fixes for the misses that the project's own checks had
found. The flow of commit d62d3d8 built both levels, and the checks of
checks/checks.mk were run on them. The partition was then built once more
with the SRAM clock fix of commit 163b5ab, which the diagnosis below called
for, and the top after it. Commit 6b35c9b has since changed where each SRAM's
clock buffer hangs, which neither build has.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Miss
     - Before
     - After
     - Fix
   * - Logic cells and flops in the SRAMs' 6 um pin zones
     - 6, 2 and 11 in SRAMs 0, 2 and 3
     - none
     - Rows stop 6 um short of each SRAM's pin side, so that legalization
       can put no cell there. A soft blockage still marks the zone.
   * - North pins beyond the centre channel (408.08 to 418.08 um)
     - 59 of 181, spread from 404.5 to 421.7 um
     - none, from 409.3 to 416.9 um
     - Three layers (M3, M5 and M7) at two tracks each, in place of M5 and
       M7 at three.
   * - Partition clock pins at SS, from the top's final report
     - 213.7 to 224.7 ps
     - 214.2 to 227.3 ps
     - A BUFx12f of its own beside each partition clock pin.
   * - SRAM clock pins behind the registers, partition at SS
     - 78 ps (means), 91 ps of skew with the SRAM pins
     - 47 ps, 60 ps of skew with the SRAM pins
     - A BUFx12f in place of the BUFx4 that drives each SRAM's clock pin,
       which alone took 78 ps.

check-targets passed all 29 items on both rebuilds, where it had failed the
four pin zones and the north pins. The pin buffers gained nothing
measurable: the commit that added them quoted the flat check's 114.5 to
117.0 ps, which, as shown below, were timed without the top's wires.

Flat clock latency and flat timing
----------------------------------

On the first rebuild, check-clock-latency still failed: 169.2 ps of block
skew against 100, and 87.3 ps in u_chain1_sub3 against 80.
check-flat-timing failed hold by 17.4 ps at SS and 42.6 ps at FF in shift
mode, again from ``u_writer.write_data`` into SRAM 1's write data, in
u_chain0_sub0. The block skew was 139.6 ps before the fixes, so the pin
buffers did not move it, and u_chain1_sub3's registers still came 55 ps
after those of u_chain0_sub3, whose clock pin they reach at the same time.
The mirrored row was not the cause.

The path to one register of each shows the difference. From the partition
clock pin on, u_chain1_sub3 has the same buffers, but every net carries
more load: 32.5 fF on the partition's root buffer against 6.9 fF in
u_chain0_sub3, and 1.7 fF against 0.8 fF on a flop's output. The check
reads the top's SPEF first and then the partition's SPEF once for each of
the eight placements, u_chain1_sub3 last. With the eight reads in reverse
order, and nothing else changed, the late partition became u_chain0_sub0,
now the last one read, with the same 87.3 ps of skew and 263.6 ps of
insertion. In this timer, only the last SPEF read keeps its parasitics.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Flat check
     - Each level with its own extraction
   * - Top's registers
     - 210 to 252 ps
     - 401 to 434 ps (the top's final report)
   * - Partition registers behind the clock pin, in all but the last placement
     - 122 to 200 ps
     - 196 to 284 ps, the SRAMs' clock pins last (the partition alone)
   * - Wire into SRAM 1's ``wd_in[16]``
     - 0.0 ps
     - 79.1 ps

So the check times the top and seven of the eight partitions without their
wires: their clocks and data come early, the last partition is right, and
both the 139.6 ps and the hold misses follow from that. Hold on the same
path in the partition alone, from the same extraction, is met by 94 ps at
SS. The partition's extraction is not at fault: with sign-off's own SPEF of
the same layout, the partition's registers and SRAM clock pins lie at 200
to 290 ps, against 196 to 283 ps with the check's.

The sum of the two levels' reports, 25 ps before these fixes, was not right
either. It left out the SRAM clock pins, which the check counts among the
registers (the timer does not mark the SRAM as a macro) and which came 80 ps
after the partition's registers. That part of the flat figure is real, and
it is what the SRAM clock fix above removes. From the final reports of both
levels of the rebuilt layouts, the block's skew over registers and SRAM
clock pins is given in the partition's run record (008).

On the second rebuild, with the SRAM clock fix, check-clock-latency gave
57.0 ps of skew in the worst partition, the last one read, against 80, and
passed it. The block skew still read 124.6 ps, between the top's registers
at 216 to 271 ps, timed without wires, and the last partition's at 284 to
341 ps.

Neither flat check can pass until it reads every placement's parasitics;
their rows in signoff/pending say so. No hold margin was added to the
partition for them, since the misses come from the missing wires and not
from the layout.
