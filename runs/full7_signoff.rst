=====================================================================
Run full7: make ci, make signoff and the release run of release 1.4
=====================================================================

1 Runs
======

Every run started from a fresh clone of commit f6f9ffe (release 1.4), whose
RTL, constraints, flow, views and sign-off configuration are those of the
release. No other run shared the machine with make signoff or the release
run; ``make ci`` ran beside the trial ECO's sign-off.

* ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clone with
  ``build/`` an empty link. It took 90.9 minutes: about 27 for the
  steps ahead of the sign-off command and 63 for the command, whose clocks
  check ended last, at 3,784 s; every other check had ended by 1,199 s. Its routed DEF is byte for
  byte that of layout r09c (md5 0490be0c...).
* ``signoff run signoff/ftu.toml --release --out build/signoff/release`` on
  the same checkout after it, reading the runs/signoff.csv that make signoff
  had just written. It took 56.4 minutes, and its record check
  passed against that file (16 of 16).
* ``make ci`` through the landing checks' script ``.ci/run`` in a clone with
  ``build/`` a plain folder, an empty home and eight threads, after the
  release run and beside the trial ECO's sign-off run (run record r09,
  section 3): "ci: 9 passed, 0 failed" in 1,013 s (16.9 minutes). Its
  routed DEF is byte for byte that of layout r09c.

The used memory, read every 30 s, peaked at 32.8 GB during make signoff
and at 34.5 GB during the release run.

2 Verdicts
==========

make signoff (its own steps, then the sign-off step's check lines as
printed; the folder is shortened)::

    synthesis      PASS
    layout         PASS   (flow gate: layout, fast, slow and shift parts)
    measurement    PASS   (every measurement, the spares among them)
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
    PASS  size         2 of 2 items passed, 34 s
    PASS  placement    4 of 4 items passed, 41 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  bench        19 of 19 items passed, 97 s
    PASS  macros       7 of 7 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  crossings    25 of 25 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 409 s
    PASS  electrical   19 of 19 items passed, 480 s
    PASS  parasitics   3 of 3 items passed, 483 s
    PASS  slack        63 of 63 items passed, 489 s
    PASS  corners      14 of 14 items passed, 489 s
    PASS  rtl          7 of 7 items passed, 510 s
    PASS  mutants      2 of 2 items passed, 520 s
    PASS  power        6 of 6 items passed, 928 s
    PASS  routing      6 of 6 items passed, 1109 s
    PASS  ir           2 of 2 items passed, 1136 s
    PASS  gatesim      24 of 24 items passed, 1169 s
    PASS  drc          3 of 3 items passed, 1199 s
    PASS  clocks       21 of 21 items passed, 3784 s
    PASS  exceptions   3 of 3 items passed, 3784 s
    PASS  sdc          33 of 33 items passed, 3787 s
    PASS  constrained  26 of 26 items passed, 3788 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ftu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures of that run: 85,343 synthesized cells, 16,454 um2 of cells on the
56,461 um2 die (the 2,328 spare cells' 308.9 um2 among them), setup at SS
+26.4 ps (fast), +77.6 ps (slow) and +191.5 ps (shift), hold at FF +7.4 ps
in every mode, 109.7 mW on the workload (50.3 mW in the SRAMs with the
limits' 40 mW, 15.9 mW in the clock network, 0.33 mW in the spare cells'
own pins), IR drop 0.71% on VDD and 0.76% on VSS, 0 router violations and 0
deck markers outside the stock rules, coverage 100% of lines and branches,
mutants 93.3% of all (28 of 30) and 100% of control; the equivalence check
proved 23,171 of 23,171 registers' next states, and the RTL check proved
22,999 and left 172 compare points in the hash unit to 64 random runs of
20,000 cycles, as in release 1.3. The two surviving mutants are those of
releases 1.2 and 1.3 (counters at their limits, a record pop with no
record), which only the engine test kills; no new mutant survived.

The release run::

    signoff 1.6d: ftu (block, asap7); logs in build/signoff/release
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  bench        19 of 19 items passed, 108 s
    PASS  macros       7 of 7 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  crossings    25 of 25 items passed, 265 s
    PASS  parasitics   3 of 3 items passed, 361 s
    PASS  electrical   19 of 19 items passed, 364 s
    PASS  corners      14 of 14 items passed, 377 s
    PASS  slack        63 of 63 items passed, 379 s
    PASS  lvs          7 of 7 items passed, 426 s
    PASS  rtl          7 of 7 items passed, 532 s
    PASS  power        6 of 6 items passed, 856 s
    PASS  mutants      2 of 2 items passed, 915 s
    PASS  ir           2 of 2 items passed, 1087 s
    PASS  gatesim      24 of 24 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 1223 s
    PASS  routing      6 of 6 items passed, 1252 s
    PASS  clocks       21 of 21 items passed, 3367 s
    PASS  exceptions   3 of 3 items passed, 3368 s
    PASS  sdc          33 of 33 items passed, 3370 s
    PASS  constrained  26 of 26 items passed, 3371 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ftu: 30 passed; not applicable: frozen, antenna, levels, faults

3 Own steps
===========

The switching simulation of the routed netlist, at SS and FF: shortest mux
output pulse 370.070 ps at the first mux and 370.271 ps at the second at SS,
370.220 and 370.218 ps at FF; every switch within 5.922 pll_b cycles at SS
and 5.719 at FF; with ``clk_sel`` changed back 370.070 and 370.218 ps and
5.597 and 5.567 cycles; no overlap of the legs and no partial pulse. The
bench's leaf pulse, 359.902 ps at SS and 364.487 ps at FF against its own
370 ps, is the row switch-leaf-pulse of ``signoff/pending``.

The measurements (``make measure`` on the final DEF): insertion 376.3 ps,
difference 1.2 ps, skew 33.5 ps at most (scan_clk at FF), clock slew
62.7 ps, rise-to-fall sum 0.28 ps, SLVT 3.9%, utilization 69.2%, M7
reserved 33.5%, 0 pin faults, capture hold +10.9 ps, ``scan_en`` hold at the
scan flops 542.8 ps at SS and 245.9 ps at FF, spares 20.04 um at most from a
row point to a cluster (bound 30 um), every figure passing.

The hand-off views built by ``make handoff`` equal the committed ones (the
rebuilt check), and the hand-off check passed the LEF and all six abstracts;
``scan_en``'s hold in the shift abstracts is 223.4 ps at SS and 50.2 ps at
FF, the flat block's 222.4 and 49.7 ps.
