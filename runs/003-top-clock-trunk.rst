Top clock trunk and balance
===========================

The top's tree was judged right after clock tree synthesis, on placement
estimates at SS, before any routing. Two targets set it: at most 220 ps from
the clock pin to the partitions' clock pins, and the top's registers at the
partitions' mean register latency, so that the skew over the whole block
stays under 100 ps.

First tree
----------

The tree builder with its defaults, LVT buffers up to BUFx12f and a skew
bound of 60 ps put the partition clock pins at 232 to 257 ps and the top's
registers at 346 to 360 ps. The partitions' registers lie about 190 ps
behind their pins, so they came at 420 to 450 ps, and the top's registers
some 70 ps ahead of them.

The path to the farthest pin, ``u_chain0_sub3/clk``, showed why the pins
were late. It passes seven buffers: the root beside the pin (34 ps), one at
the spine's centre 136 um below (86 ps), then four more along the spine at
45, 89, 118 and 85 um apart, and a leaf buffer that drives the pin alone,
each stage costing 35 to 45 ps. The spine run is long and strong enough for
fewer, larger stages.

Trunk
-----

The trunk layers (M6 and M7) were given to the builder before the tree, so
that it prices trunk nets on them, with BUFx16f and BUFx24 added and the
distance between buffers raised. Each try took under 20 seconds.

.. list-table::
   :header-rows: 1

   * - Distance between buffers
     - Skew bound
     - Partition pins at SS
     - Top registers at SS
   * - 150 um
     - 100 ps
     - 231 to 240 ps
     - 377 to 386 ps
   * - 200 um
     - 60 ps
     - 214 to 233 ps
     - 363 to 370 ps
   * - 300 um
     - none
     - 220 to 227 ps
     - 361 to 368 ps
   * - 400 and 500 um
     - none
     - as at 300 um
     - as at 300 um

300 um with a 60 ps bound was kept; beyond it the builder places the same
tree. After routing and extraction the trunk, at double width and spacing on
M6 and M7, reached the pins in 199 to 203 ps.

Balance
-------

The builder balances the top's registers against the partitions' Liberty
clock tree paths, not their mean register latency, and left them about 50
ps early. The first fix put a BUFx4 at the root of each branch that serves
only the top's registers. Those roots drive large subtrees, so the small
buffer spread the branch: the top's own skew rose from 14 to 48 ps and a
tracking-loop adder path failed setup by 45 ps. The flow now inserts a copy
of each branch's own driver, round by round, until the top's mean register
latency is within half a stage of the partitions'. Three rounds of three
buffers closed the gap from 49 ps to 4 ps, with 20 ps of skew among the
top's registers.

Result
------

On the routed top (flow of commit c681270) at SS, the partition clock pins
lie at 199 to 203 ps, the partitions' registers at 386 to 405 ps and the
top's at 391 to 411 ps: 25 ps of skew over the block and 411 ps from the
pin to the latest register, against 100 and 590 ps.
