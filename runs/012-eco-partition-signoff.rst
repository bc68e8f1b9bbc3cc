ECO partition, whole sign-off
=============================

The pilot gating ECO of run 009 was built again by ``make`` on the partition
of run 011 and signed off whole with ``signoff/rud_partition_eco.toml``, whose
``[frozen]`` table starts from the base's routed database and whose targets
hold the ECO's cell budget. The run took 33 minutes on eight threads at
commit 4f24870.

``SIGNOFF PASS rud_partition_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 011)
     - ECO revision
   * - Cells added, moved
     -
     - 117, 0 (budget 250)
   * - Setup slack at SS
     - 24.5 ps
     - 24.5 ps
   * - Hold slack at FF
     - 15.5 ps
     - 11.9 ps
   * - Power in the workload, TT
     - 20.57 mW
     - 20.58 mW
   * - IR drop, VDD and VSS
     - 0.40%, 0.39%
     - 0.40%, 0.39%
   * - Mutants, own draw and control draw
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 100%, 97.3%
     - 100%, 97.4%

Lines from the report::

  PASS  frozen       7 of 7 items passed, 263 s
  PASS  equiv        6 of 6 items passed, 290 s
  PASS  rtl          7 of 7 items passed, 858 s
  PASS  drc          3 of 3 items passed, 1591 s
  PASS  ir           2 of 2 items passed, 1861 s
  PASS  mutants      2 of 2 items passed, 1975 s

The hold slack falls by 3.6 ps with the ECO, as in run 009. The drop was read
from the feed points of the top before its middle straps; the straps add
feed points, so the figure can only fall.
