Layouts of the mended RTL
=========================

Eight faults found through the block's ports were mended in the RTL
(specification, "RTL freeze", commits f99eada to 04355ba), with a case for
each in the bench that fails on the RTL of releases 1.0 to 1.2 and passes on
the mended one. The sequencer, the tone writer, the tone buffer and the
gather walk change in the partition, and the sequencer and the register
handshake at the top, so both levels were laid out again from synthesis, in
every revision and grade: a new run, not an ECO. The ECO scripts of both
ECOs ran unchanged on the new routed bases.

::

  make all THREADS=4      # commit cc6e672, 04:02 to 05:01, status 0

The run went beside the clean sign-off of release 1.2 (record 024) on a
loaded machine (load average 12 to 18), so its time is no figure for the
flow. No sign-off run has been made of these layouts: the figures below are
the flow's own final reports and the project's own floorplan check, not the
sign-off command's.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Before (release 1.2, same flow report)
     - Mended RTL
   * - ``rud_partition``
     - 42,435 cells and 6,767 registers synthesized, 6,184.5 um2; setup
       +17.2 ps at SS, hold +16.2 ps at FF
     - 43,411 cells and 6,955 registers, 6,317.4 um2; setup +21.5 ps, hold
       +16.4 ps; 0 router markers
   * - ``ternion_rud``
     - 21,664 cells, 5,713 registers, 3,220.3 um2; +45.9 ps, +17.9 ps
     - 21,844 cells, 5,731 registers, 3,237.4 um2; +49.0 ps, +17.8 ps; 0
       markers
   * - pilot gating ECO (partition)
     - 117 cells added; +17.2 ps, +14.3 ps
     - 117 cells added; +21.3 ps, +16.4 ps
   * - tracking flag ECO (top)
     - 61 cells added, none moved; +45.9 ps, +17.9 ps
     - 59 cells added, none moved; +49.0 ps, +17.8 ps
   * - ``rud_partition``, 1 GHz
     - 44,408 cells, 6,384.5 um2; +19.4 ps, +16.2 ps
     - 46,370 cells, 6,566.5 um2; +20.4 ps, +16.1 ps; 0 markers
   * - ``ternion_rud``, 1 GHz
     - 22,184 cells, 3,279.9 um2; +12.8 ps, +17.6 ps
     - 23,069 cells, 3,345.6 um2; +10.3 ps, +18.3 ps; 0 markers

The partition gains 188 registers: 170 or so hold a write to the slot being
read (tone buffer), and 20 are the gather walk's registered steps. The top
gains 18 registers (the sequencer's per-stream flags, less
``acknowledge_error``). The tracking flag ECO adds 59 cells where it added
61; the cause of the difference was not traced.

Floorplan check
---------------

``make check-targets`` passes the 900 MHz grade, 29 of 29 items. The 1 GHz
grade fails one::

  FAIL partition utilization: 48.65% of 15645 um2 beside the SRAM keep-outs, target 45 +/- 3%
  check-targets: FAIL, 28 of 29 items met

At release 1.2 the same check read 47.4% for the grade and 46.0% for the
900 MHz partition, which now reads 47.05% (flow report). The mends add 2.1%
of synthesized cell area at 900 MHz and 2.9% at 1 GHz, where repair adds
more. The grade synthesizes against 30 ps more uncertainty than its
constraints; with 15 ps (a scratch copy of commit 2fdced7, placement of the
1 GHz partition alone) synthesis gave 6,529.2 um2 where it gave 6,566.5, and
placement 46.53% where it gave 46.60%, so the margin is not what holds the
area, and the setting is unchanged. This miss is open.

Bench and function checks
-------------------------

The whole bench passes on the mended RTL at 1.111 ns (base and ECO
revision) and at 1.000 ns, and the bench with the RTL's assertions on
(``make check-assertions``) passes all twelve runs. CI's function step on
the top (``signoff run signoff/ternion_rud.toml --only
lock,design,bench,coverage,mutants -j 2``) passed every check::

  PASS  bench        16 of 16 items passed, 590 s
  PASS  coverage     3 of 3 items passed, 602 s
  PASS  mutants      2 of 2 items passed, 2546 s

Coverage is 99.0% of lines and 96.1% of branches, and the draw's mutants
are caught 27 of 30 and 16 of 20 (control). The survivors are 7 and 13 as
before, 94 and 96 (control) as before, and three new ones in the mended
logic: 15 (a bit of a stream's position in the sequencer stuck at 0), 108
(control, the slot compare of a held write in the tone buffer inverted) and
109 (control, the tone writer's guard of a drop that names the slot being
read stuck off). The partitions' and the other configurations' draws were
not run. The bench's twelve runs took 47 to 60 s together by the command's
figure, on this loaded machine; they took 19.0 to 20.2 s before the new
cases at a load average of 8 to 11, and were not measured again at that
load.

The three new survivors then got a case each (commits 6500806, 05a2a99 and
09a0faf): a 4x996 symbol cut on seven streams while the first lags (15), a
drop that names the slot that partitions 3 and 7 still write while it is
read (109), and a pilot word and a data word held together while the next
symbol writes the other slot (108). Each case fails on its mutant applied
by hand to a copy of the RTL and passes on the design; the mutant draw was
not run again. Line 100 of rud_sequencer.sv reads a stream's position twice,
and the case for 15 catches the stuck bit in the increment only. The whole
bench passes with them (81 s for the twelve runs, beside the sign-off run's
rounds and the CI layout steps).

Open
----

- Sign-off of every revision and grade at both levels on these layouts.
- The 1 GHz partition's utilization, 48.65% against 45 +/- 3%.
- A fresh mutant draw of every configuration on the mended RTL, and a case
  for the compare reading of survivor 15.
- The bench's run time against the aim of 40 s.
