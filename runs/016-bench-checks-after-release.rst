Two stronger bench checks after the release, bench and mutant runs
==================================================================

Run 015 left two survivors that a test through the ports could reach, one
in the ECO partition's draw and one in the base top's. Both were answered
with a better check, and the bench and mutant
checks of all four configurations ran again at commit fac27cd, each in a
partial run of its own (``--only bench,mutants``) on the build of the
working tree. Nothing else changed: RTL, constraints, layout scripts and
layouts are those of run 015.

Pilot gating threshold case
---------------------------

Mutant 15 of the ECO partition's draw holds bit 0 of one lane's real
magnitude at 0 in the pilot gate. The threshold case faded pilots 2 and 10
of every partition to an ``|I| + |Q|`` of 704 and 705, so that a threshold
of 21 keeps them and 22 gates them. The mutant moves the lane-1 decision at
21, but a pilot of 704 against unit pilots of 3,332 to 7,533 moved the
corrections too little to change any output, and the pilots run passed with
the mutant on. The faded pilots are now (-1600, 1600) and (1601, -1600),
with the thresholds 99 and 100: the same bit pattern around the compare, at
3,200 and 3,201, under every unit pilot of the packet. With the mutant on,
the pilots run now fails at ``4x996 pilot threshold 99``::

  MISMATCH 60932.3 ns [pilots/4x996 pilot threshold 99] APB  read 0x020: read 0x0000ee51, expected 0x0000ee5b under mask 0xffffffff
  BENCH FAIL 2 mismatches in run pilots

Idle ``eq_data`` after a core reset
-----------------------------------

Mutant 19 of the top's draw inverts ``!rst_n`` in the enable of the
rotator's output clock gate, so the output registers keep their old value
through a core reset. The interface says that a core reset returns every
partition register to its reset value, and the tracking flag bench already
checked the idle ``eq_data`` after each core reset against its value after
power-on, which caught the mutant in the ECO top's draw of run 015. That
check belongs to the base, so it moved into the base bench (opcode 0x18),
and the ECO bench patches were rebased on it. Apart from the threshold
case above and the opcode numbers, the ECO trees that make builds are the
same as before.

Result
------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run 015
     - Run 016
     - Bench, all runs
   * - ``rud_partition``
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - pass, 34 s
   * - ``ternion_rud``
     - 27 of 30, 14 of 20
     - 28 of 30, 14 of 20
     - pass, 43 s
   * - ``rud_partition_eco``
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - pass, 43 s
   * - ``ternion_rud_eco``
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - pass, 41 s

The survivors left are 5 in both partitions' draws (bit 9 of a row count
that the 9-bit pair count never reaches), 7 and 13 in both tops' draws (not
visible at the ports, run 013's record), and the control survivors of the
tops, 93, 94, 96, 104, 105 and 108 in the base and 93, 94, 96, 105 and 106
in the ECO revision. The bench times are the command's own figure for the
RTL runs and vary by several seconds with the machine's load; the top's
runs exceed the 40 s that keeps gate-level and mutant runs short.

Not run here: every other check. The partial runs judge the bench and the
draws only; the layouts and their sign-off are those of run 015.
