=====================================
Run full9: make signoff of release 1.6
=====================================

1 Runs
======

Every run started from a clone of the repository with ``build/`` an empty
link to a new folder.

* ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 0b8189f, from
  01:42 UTC (first run). Its steps ahead of the sign-off command passed
  but the two switching simulations (leaf pulse, section 3), and its routed
  DEF is byte for byte that of layout r12b built in the working tree (md5
  f6f5c8c0...). Its sign-off command failed the crossings check at 588 s
  (section 2), and the run was stopped at about 1,300 s of the command, after lock, rebuilt, design,
  size, placement, structure, grid, bench, coverage, equiv, lvs, rtl and
  macros had passed.
* ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 2cec6ec in the
  same clone, which adds the two crossing entries and documents only, from
  02:56 UTC: synthesis, the reset reach check, the layout and the hand-off
  views were not rebuilt, since the content of their inputs had not
  changed, and every other step ran again. Its own steps gave the same figures as the first run's. Its sign-off
  command started at about 03:27 UTC; by 2,908 s it had passed 24 checks,
  and the timing audits of the fast, slow and shift modes at SS, which the
  clocks, exceptions, sdc and constrained checks wait for, were still
  running at 88 minutes (the shift audit had ended at about 64 minutes)
  when the landing stopped the run at about 05:20 UTC. No verdict line, no
  report.json and no runs/signoff.csv were written, so runs/signoff.csv
  stays that of run full8.
* ``.ci/run`` (``make ci``) in a fresh clone of 0b8189f with an empty home
  and eight threads, beside the first run: "ci: 10 passed, 0 failed" in
  1,616 s.

The release run of the sign-off command (``--release``) was not run for
release 1.6. The used memory, read every 30 s, peaked at 36611 MiB.

2 Crossings
===========

The first run's crossings check gave::

    FAIL  crossings    23 of 25 items passed, 588 s
            fail unlisted/fast: 72 crossings with no [[crossing]] entry: rst_core_n
            (asynchronous) to u_ingress.valid_reg (pll_a), rst_io_n (asynchronous)
            to u_ingress.valid_reg (pll_a), rst_reg_n (asynchronous) to
            u_clocking.u_xreg_core_rst_late.stage1 (pll_a). ...
            fail unlisted/slow: 72 crossings with no [[crossing]] entry: ...

The 72 crossings of each mode run from the reset pins to the first stages of
the two core-clock reset copies, and from ``rst_core_n`` and ``rst_io_n`` to the
core side of both FIFOs (the ingress read pointers, ``slot1_pending``,
``valid_reg`` and write pointer synchronizer, the egress write pointers and
read pointer synchronizer). In release 1.6's netlist synthesis builds the
core-side io reset synchronizer's scan bypass as one OA222 cell whose
consensus term takes the raw pin (``_125318_``: A2 and C1 on the pin, B2
and C2 on the last stage's QN, B1 on ``scan_mode``), as it built the io and
reg ones before, so the pin reaches that synchronizer's fan-out with no
transition while ``scan_mode`` is 0. Commit 21dae42 lists the copies' first
stages under the reset scheme and the FIFO registers as the io and reg ones
are listed. ``signoff run signoff/ftu.toml --only crossings`` on the same
netlist and layout then gave "PASS crossings 27 of 27 items passed".

3 Verdicts of the second run
============================

Own steps::

    model          PASS
    synthesis      PASS
    reset-reach    PASS
    layout         PASS   (flow gate: layout, fast, slow and shift parts)
    measurement    PASS
    switch-ss      FAIL   (leaf pulse 359.471 ps against 370 ps; first mux 370.059 ps; every other figure passes)
    switch-ff      FAIL   (leaf pulse 361.647 ps against 370 ps; first mux 370.218 ps; every other figure passes)
    scan-shift     PASS   (48 chains, longest 515, 24,213 of 24,213 scan flops chained)
    reset4         PASS
    handoff        PASS
    handoff-check  PASS   (LEF and all six abstract checks)

The sign-off command's lines as printed when the run was stopped::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed, 12 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 75 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  bench        19 of 19 items passed, 192 s
    PASS  macros       7 of 7 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 389 s
    PASS  crossings    27 of 27 items passed, 604 s
    PASS  lvs          7 of 7 items passed, 813 s
    PASS  parasitics   3 of 3 items passed, 1026 s
    PASS  electrical   19 of 19 items passed, 1028 s
    PASS  slack        63 of 63 items passed, 1046 s
    PASS  corners      14 of 14 items passed, 1049 s
    PASS  rtl          7 of 7 items passed, 1598 s
    PASS  power        6 of 6 items passed, 2112 s
    PASS  gatesim      24 of 24 items passed, 2673 s
    PASS  drc          3 of 3 items passed, 2777 s
    PASS  mutants      2 of 2 items passed, 2808 s
    PASS  ir           2 of 2 items passed, 2821 s
    PASS  routing      6 of 6 items passed, 2908 s

Read from the checks' own folders: worst setup at SS +33.7 ps (fast), +71.4
ps (slow), +228.8 ps (shift), worst hold at FF +8.2 ps in every mode (slack
reports); IR drop 0.60% on VDD and 0.62% on VSS; mutants 27 of 30 caught
over all and 20 of 20 of control, the survivors being ``serve``'s mask by
``xreg_core_rst_late`` (rtl/ftu_regs.v), ``!read_overflow`` in an engine's
``write_next`` and ``rec_valid`` in an engine's ``record_pop``. The power
check's figure was not read out.
