=====================================================================
Run full6: make ci, make signoff and the release run of release 1.3
=====================================================================

1 Runs
======

Every run started from a fresh clone of commit 1753a1c (release 1.3), whose
RTL, constraints, flow, views and sign-off configuration are those of the
release. No other run shared the machine with any of them.

* ``make ci`` through the landing checks' script ``.ci/run`` in a clone with
  ``build/`` a plain folder, an empty home and eight threads: "ci: 9 passed, 0
  failed" in 892 s (14.9 minutes). Its routed DEF is byte for byte that of
  layout r08c.
* ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a second clone with
  ``build/`` an empty link. It took 81.6 minutes: about 25 for the steps
  ahead of the sign-off command and 57 for the command, whose clocks check
  ended last, at 3,369 s; every other check had ended by 1,065 s.
* ``signoff run signoff/ftu.toml --release --out build/signoff/release`` on
  the same checkout after it, reading the runs/signoff.csv that make signoff
  had just written. It took 53.8 minutes, and its record check passed
  against that file (16 of 16).

The used memory, read every 30 s, peaked at 32.4 GB during make signoff and
at 32.6 GB during the release run.

2 Verdicts
==========

make signoff (its sign-off step, the check lines as printed; the folder is
shortened)::

    signoff 1.6d: ftu (block, asap7); logs in build/signoff/ftu
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  macros       7 of 7 items passed, 96 s
    PASS  bench        19 of 19 items passed, 97 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  crossings    25 of 25 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 343 s
    PASS  electrical   19 of 19 items passed, 502 s
    PASS  parasitics   3 of 3 items passed, 504 s
    PASS  corners      14 of 14 items passed, 510 s
    PASS  slack        63 of 63 items passed, 512 s
    PASS  rtl          7 of 7 items passed, 535 s
    PASS  power        6 of 6 items passed, 753 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  gatesim      24 of 24 items passed, 936 s
    PASS  mutants      2 of 2 items passed, 1038 s
    PASS  drc          3 of 3 items passed, 1041 s
    PASS  routing      6 of 6 items passed, 1065 s
    PASS  clocks       21 of 21 items passed, 3369 s
    PASS  exceptions   3 of 3 items passed, 3370 s
    PASS  sdc          33 of 33 items passed, 3372 s
    PASS  constrained  26 of 26 items passed, 3372 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ftu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures of that run: 85,343 synthesized cells, 16,233 um2 of cells on the
56,461 um2 die, setup at SS +22.7 ps (fast), +33.4 ps (slow) and +209.9 ps
(shift), hold at FF +5.5 ps in every mode, 109.1 mW on the workload (50.3 mW
in the SRAMs with the limits' 40 mW, 15.6 mW in the clock network), IR drop
0.69% on VDD and 0.65% on VSS, 0 router violations and 0 deck markers outside
the stock rules, coverage 100% of lines and branches, mutants 93.3% of all
(28 of 30) and 100% of control. The two survivors are those of release 1.2
(counters at their limits, a record pop with no record), which only the engine
test kills; no new mutant survived.

The release run::

    signoff 1.6d: ftu (block, asap7); logs in build/signoff/release
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 32 s
    PASS  placement    4 of 4 items passed, 35 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  bench        19 of 19 items passed, 92 s
    PASS  macros       7 of 7 items passed, 97 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  crossings    25 of 25 items passed, 230 s
    PASS  electrical   19 of 19 items passed, 317 s
    PASS  parasitics   3 of 3 items passed, 319 s
    PASS  corners      14 of 14 items passed, 324 s
    PASS  slack        63 of 63 items passed, 325 s
    PASS  lvs          7 of 7 items passed, 355 s
    PASS  rtl          7 of 7 items passed, 421 s
    PASS  mutants      2 of 2 items passed, 802 s
    PASS  power        6 of 6 items passed, 838 s
    PASS  gatesim      24 of 24 items passed, 877 s
    PASS  drc          3 of 3 items passed, 990 s
    PASS  ir           2 of 2 items passed, 993 s
    PASS  routing      6 of 6 items passed, 1226 s
    PASS  clocks       21 of 21 items passed, 3215 s
    PASS  exceptions   3 of 3 items passed, 3220 s
    PASS  sdc          33 of 33 items passed, 3221 s
    PASS  constrained  26 of 26 items passed, 3221 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ftu: 30 passed; not applicable: frozen, antenna, levels, faults


3 Own scripts
=============

The steps of make signoff ahead of the sign-off command, on the layout of
r08c (routed DEF md5 b2148efd32865ddce793d43a557dc899):

* synthesis: 85,343 cells; layout: the flow gate passed in all three modes
  (flow timer: setup at SS +21.9 ps fast, +31.2 ps slow, +203.4 ps shift;
  hold at FF +9.5 ps), 0 router markers, 0 unrouted nets;
* measurement: insertion 357.8 ps (pll_a) and 356.3 ps (pll_b) at SS, 231.9
  and 230.9 ps at FF, 1.5 and 1.0 ps apart; core skew 16.6 ps at SS and
  28.5 ps at FF; scan_clk over the three trees 25.3 and 38.5 ps; clock slew
  69.9 ps at SS at an SRAM clock gate's clock pin; rise-to-fall sum 0.27 ps;
  SLVT 3.3%; utilization 68.8%; M7 reserve 33.5%; capture hold +5.6 ps at FF;
  MEASURE PASS;
* switch-ss and switch-ff: every figure passed but the bench's leaf pulse
  (row switch-leaf-pulse): shortest mux output pulse 370.074 ps at the first
  mux and 370.249 ps at the root at SS, 370.214 and 370.198 ps at FF; every
  switch within 5.92 pll_b cycles at SS and 5.72 at FF, the changed-back
  select within 5.60 and 5.57; leaf low phase 361.429 ps at SS and
  362.220 ps at FF against the bench's 370 ps;
* scan-shift: 48 chains shifted and captured at SS; reset4: the four-state
  reset runs on the RTL and the synthesized netlist passed;
* handoff: views rebuilt, equal to the committed ones (the sign-off command's
  rebuilt check, 7 of 7); handoff-check: LEF PASS and all six abstract checks
  PASS, the worst port within 1.68 ps of the flat block (tolerance 2.5 ps).
  In the shift views ``scan_en``'s hold is 201.8 ps flat and 203.0 ps in the
  abstract at SS, 37.4 and 37.9 ps at FF.
