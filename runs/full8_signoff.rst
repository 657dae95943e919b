=====================================================================
Run full8: make signoff and the ECO's release run of release 1.5
=====================================================================

1 Runs
======

Both runs started from a fresh clone of commit 4d0f0ea (release 1.5), with
``build/`` an empty link to a new folder and no other run on the machine.
The commit holds release 1.4's RTL, constraints, flow and views for the
base, and the ECO ``syn_only`` (change list, patch with the extended bench
of section 4, its mutants and its views) with the sign-off configurations.

* ``make signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record
  THREADS=8``: the base's steps and sign-off, then ``make eco-signoff
  ECO=syn_only`` with the ECO configuration's sign-off. It started at
  10:21 UTC and took 199.5 minutes: 96.2 for the base (30 for the steps
  ahead of the sign-off command and 66 for the command, whose clocks check
  ended last, at 3,967 s), and 103.2 for the ECO (31.3 for its steps, 72.0
  for its sign-off command, whose clocks check ended at 4,300 s). It
  exited with status 2, since the base's and the ECO's switch-ss and
  switch-ff steps failed on the leaf pulse alone (section 5). The base's routed DEF is
  byte for byte that of layout r09c (md5 0490be0c...).
* ``signoff run signoff/ftu_eco.toml -D eco=syn_only --release --out
  build/signoff/release-eco`` on the same checkout after it, reading the
  runs/signoff.csv that make signoff had just written. It took 67.9
  minutes.

The used memory, read every 30 s with free -m, peaked at 35,493 MiB during make signoff
and at 35,142 MiB during the release run.

2 Verdicts of make signoff
==========================

The base's own steps, then the sign-off step's check lines as printed (the
folder is shortened)::

    synthesis      PASS
    layout         PASS   (flow gate: layout, fast, slow and shift parts)
    measurement    PASS
    switch-ss      FAIL   (leaf pulse 359.902 ps against 370 ps; every other figure passes)
    switch-ff      FAIL   (leaf pulse 364.487 ps against 370 ps; every other figure passes)
    scan-shift     PASS
    reset4         PASS
    handoff        PASS
    handoff-check  PASS   (LEF and all six abstract checks)
    signoff        PASS

    signoff 1.6d: ftu (block, asap7); logs in build/signoff/ftu
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  placement    4 of 4 items passed, 53 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  bench        19 of 19 items passed, 106 s
    PASS  macros       7 of 7 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  crossings    25 of 25 items passed, 286 s
    PASS  lvs          7 of 7 items passed, 415 s
    PASS  rtl          7 of 7 items passed, 506 s
    PASS  parasitics   3 of 3 items passed, 599 s
    PASS  electrical   19 of 19 items passed, 600 s
    PASS  corners      14 of 14 items passed, 614 s
    PASS  slack        63 of 63 items passed, 614 s
    PASS  mutants      2 of 2 items passed, 868 s
    PASS  gatesim      24 of 24 items passed, 1100 s
    PASS  routing      6 of 6 items passed, 1116 s
    PASS  drc          3 of 3 items passed, 1186 s
    PASS  power        6 of 6 items passed, 1206 s
    PASS  ir           2 of 2 items passed, 1346 s
    PASS  clocks       21 of 21 items passed, 3967 s
    PASS  exceptions   3 of 3 items passed, 3967 s
    PASS  sdc          33 of 33 items passed, 3970 s
    PASS  constrained  26 of 26 items passed, 3971 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ftu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The base's figures equal release 1.4's of run full7: 85,343 synthesized
cells, 16,454 um2 of cells on the 56,461 um2 die, setup at SS +26.4 ps
(fast), +77.6 ps (slow) and +191.5 ps (shift), hold at FF +7.4 ps in every
mode, 109.7 mW on the workload (the base's bench is release 1.4's), IR drop
0.76% on VSS, 0 router violations, coverage 100% of lines and branches,
mutants 93.3% of all (28 of 30) and 100% of control.

3 Verdicts of the ECO in make signoff
=====================================

``make eco-signoff ECO=syn_only`` inside make signoff: its own steps, then
its sign-off step's check lines as printed::

    source         PASS
    synthesis      PASS   (85,140 cells, 23,152 of them registers)
    layout         PASS   (ECO PASS: 27 nets rerouted, 0 cells placed, moved,
                           resized, added or removed, 0 router violations)
    mutants        PASS   (9 of 9 caught, the null one passing)
    views          PASS
    views-check    PASS   (LEF and all six abstract checks)
    measurement    PASS
    switch-ss      FAIL   (leaf pulse 359.902 ps against 370 ps; every other figure passes)
    switch-ff      FAIL   (leaf pulse 364.488 ps against 370 ps; every other figure passes)
    scan-shift     PASS
    reset4         PASS
    signoff        PASS

    signoff 1.6d: ftu_eco (block, asap7); logs in build/signoff/eco-syn_only
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 8 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 60 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  bench        19 of 19 items passed, 151 s
    PASS  design       14 of 14 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 307 s
    PASS  equiv        6 of 6 items passed, 327 s
    PASS  macros       7 of 7 items passed, 392 s
    PASS  frozen       5 of 5 items passed, 420 s
    PASS  crossings    25 of 25 items passed, 422 s
    PASS  lvs          7 of 7 items passed, 554 s
    PASS  electrical   19 of 19 items passed, 582 s
    PASS  parasitics   3 of 3 items passed, 583 s
    PASS  corners      14 of 14 items passed, 597 s
    PASS  slack        63 of 63 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 730 s
    PASS  rtl          7 of 7 items passed, 931 s
    PASS  power        6 of 6 items passed, 1148 s
    PASS  gatesim      24 of 24 items passed, 1413 s
    PASS  ir           2 of 2 items passed, 1429 s
    PASS  routing      6 of 6 items passed, 1429 s
    PASS  drc          3 of 3 items passed, 1485 s
    PASS  clocks       21 of 21 items passed, 4300 s
    PASS  exceptions   3 of 3 items passed, 4300 s
    PASS  sdc          33 of 33 items passed, 4304 s
    PASS  constrained  26 of 26 items passed, 4304 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ftu_eco: 30 passed; not applicable: antenna, levels, faults, record

make signoff's last lines::

    SIGNOFF PASS ftu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    eco-syn_only: SIGNOFF PASS ftu_eco: 30 passed; not applicable: antenna, levels, faults, record

The ECO's figures: 85,124 synthesized cells of the patched copy, setup at
SS +25.3 ps (fast), +77.5 ps (slow) and +191.5 ps (shift), hold at FF
+7.4 ps in every mode, 111.2 mW on the workload (50.7 mW in the SRAMs with
the limits' 40 mW, 15.8 mW in the clock network; the workload run is 30.4 us
long with the bench of section 4, against 25.6 us in run record r10, which
gave 111.3 mW), IR drop 0.72% on VDD and 0.76% on VSS, 0 router violations,
coverage 100% of lines and branches (484 and 210), mutants 93.3% of all (28
of 30) and 100% of control, throughput 1000 descriptors a kilocycle in
every workload run and in each run's SYN_ONLY phase; frozen kept the base's
layers, ports, pins, pin order and outline with 0 changes, the goals held
cells added, removed, moved and resized at 0, 27 nets were rerouted; equiv
proved 23,172 of 23,172 registers' next states against the patched copy's
netlist, and rtl 23,000 against its RTL, with the 172 compare points in the
hash left to 64 random runs of 20,000 cycles (0 differences), as in release
1.4.

4 Release run
=============

The release run, reading the runs/signoff.csv that make signoff had just
written (the base's rows and the ECO's), as printed::

    signoff 1.6d: ftu_eco (block, asap7); logs in build/signoff/release-eco
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  bench        19 of 19 items passed, 127 s
    PASS  design       14 of 14 items passed, 219 s
    PASS  macros       7 of 7 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 285 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  frozen       5 of 5 items passed, 354 s
    PASS  crossings    25 of 25 items passed, 356 s
    PASS  mutants      2 of 2 items passed, 471 s
    PASS  electrical   19 of 19 items passed, 474 s
    PASS  parasitics   3 of 3 items passed, 476 s
    PASS  corners      14 of 14 items passed, 481 s
    PASS  slack        63 of 63 items passed, 485 s
    PASS  lvs          7 of 7 items passed, 507 s
    PASS  rtl          7 of 7 items passed, 608 s
    PASS  gatesim      24 of 24 items passed, 1359 s
    PASS  routing      6 of 6 items passed, 1370 s
    PASS  power        6 of 6 items passed, 1374 s
    PASS  drc          3 of 3 items passed, 1412 s
    PASS  ir           2 of 2 items passed, 1500 s
    PASS  exceptions   3 of 3 items passed, 4052 s
    PASS  clocks       21 of 21 items passed, 4054 s
    PASS  sdc          33 of 33 items passed, 4056 s
    PASS  constrained  26 of 26 items passed, 4058 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ftu_eco: 31 passed; not applicable: antenna, levels, faults

Its figures are those of make signoff's ECO sign-off (section 3), and its
record check passed 17 of 17 figures against runs/signoff.csv, which is
committed as make signoff wrote it (only the ECO's power row changed, from
111.267 to 111.166 mW).

5 Own steps
===========

The base's own steps gave release 1.4's figures of run full7. On the ECO
layout (``make eco-signoff``'s steps):

* measurements: insertion 376.3 ps, difference 1.2 ps, skew 33.5 ps at most,
  clock slew 62.7 ps, rise-to-fall sum 0.28 ps, SLVT 3.9%, utilization
  69.2%, M7 reserved 33.5%, 0 pin faults, capture hold +10.9 ps,
  ``scan_en`` hold at the scan flops 542.8 ps at SS and 245.9 ps at FF,
  spares 20.04 um at most from a row point to a cluster; the ECO's own paths
  setup +59.1 ps (fast) and +558.4 ps (slow), hold +24.0 ps, slew 127.1 ps
  at most; every figure passing;
* switching at SS and FF: shortest mux output pulse 370.070 ps at the first
  mux at SS and 370.220 ps at FF, every switch within 5.922 and 5.719 pll_b
  cycles, 5.597 and 5.567 with ``clk_sel`` changed back, no overlap or
  partial pulse; the bench's leaf pulse 359.902 ps at SS and 364.488 ps at
  FF against its own 370 ps is the row switch-leaf-pulse of
  ``signoff/pending``, and is the only failing figure of both steps, in the
  base and in the ECO;
* scan shift at SS: 48 chains, the longest 498 flops, 23,084 of 23,084 scan
  flops chained, every chain passing, capture changed 629 bits;
* four-state reset: 0 unknown samples on ``desc_ready``, ``exp_valid`` and
  ``reg_ack`` and 0 unknown CONTROL bits on the patched RTL and the ECO
  netlist;
* views: the LEF is the base's, and the six abstract checks pass (worst
  +1.70 ps against 2.50 ps); the rebuilt check held the committed
  ``views/syn_only/`` abstracts to the ones built here;
* ECO mutants: 9 of 9 caught and the null one passing, over the nine runs
  that set or read ``SYN_ONLY``, 64 to 70 s a mutant.

6 Before the runs
=================

On the release commit's bench, before make signoff, ``signoff run
signoff/ftu_eco.toml -D eco=syn_only --only function`` with its own
``--out`` on the ECO layout of run record r10 passed design (14 of 14),
coverage (484 of 484 lines, 210 of 210 branches), bench (19 of 19),
mutants (28 of 30 and 20 of 20) and gatesim (24 of 24, the synthesized and
final netlists from three random starts and from all ones), so that the
new tests were known to pass on the netlists before the long run.
