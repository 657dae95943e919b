=======================================
Run full10: make signoff of release 1.6
=======================================

1 Runs
======

Every run started from a fresh clone of commit e19aa7c with ``build/`` an
empty link to a new folder. Commit e19aa7c is release 1.6 (2cec6ec) with
documents and one build change: the content stamps and the patched reference
model are written under a per-process name and renamed whole, and
``make ci`` builds the model before its parallel steps. Before it, CI's
function and bench-run steps both made the model side by side, and the
bench-run step failed on the stamp's rename (three makes of ``model`` side by
side on an empty build: 26 of 30 failed before, 0 of 30 after).

* ``.ci/run`` (``make ci``, empty home, eight threads), from 05:50 UTC beside
  the flow of the next run: "ci: 10 passed, 0 failed" in 2,043 s.
* ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, from 05:50 UTC: exit 2
  after 161 minutes, on the switching simulations alone (section 2). Its
  routed DEF is byte for byte that of layout r12b and of run full9 (md5
  f6f5c8c0...). The sign-off command started at about 06:46 UTC and gave
  SIGNOFF PASS in 6,301 s.
* ``signoff run signoff/ftu.toml --release --out build/signoff/release``, in
  the same clone after make signoff, with nothing else running:
  "SIGNOFF PASS ftu: 30 passed; not applicable: frozen, antenna, levels,
  faults" in 5,844 s (97 minutes); its record check passed 22 of 22 items
  against runs/signoff.csv as make signoff had written it, and every other
  check passed as in section 3, the timing audits running from about 08:48
  to 10:09 UTC.

The used memory, read every 30 s, peaked at 36,051 MiB, at the start of the
release run.

2 Own steps
===========

::

    model          PASS
    synthesis      PASS
    reset-reach    PASS
    layout         PASS   (flow gate: layout, fast, slow and shift parts)
    measurement    PASS   (insertion 367.6 ps, difference 1.4 ps, skew 33.4 ps,
                           clock slew 67.7 ps, rise-to-fall 0.29 ps, SLVT 6.5%,
                           utilization 70.6%, M7 reserved 33.5%, capture hold
                           +10.2 ps, scan_en hold +664.4/+295.1 ps, spares 20.04 um)
    switch-ss      FAIL   (leaf pulse 359.471 ps against 370 ps; first mux
                           370.059 ps, root 370.129 ps, longest 5.923 pll_b cycles)
    switch-ff      FAIL   (leaf pulse 361.647 ps against 370 ps; first mux
                           370.218 ps, root 370.174 ps, longest 5.720 pll_b cycles)
    scan-shift     PASS   (48 chains, longest 515, 24,213 of 24,213 scan flops)
    reset4         PASS
    handoff        PASS
    handoff-check  PASS   (LEF and the six abstract checks, worst +1.95 ps
                           against a 2.50 ps tolerance)
    signoff        PASS

These are the figures of run full9's own steps on the same layout. The leaf
pulse is the pending row ``switch-leaf-pulse``.

3 Sign-off command
==================

Excerpt of make signoff's sign-off command (notes cut)::

    signoff 1.6d: ftu (block, asap7)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 11 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 70 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  bench        19 of 19 items passed, 180 s
    PASS  macros       7 of 7 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 341 s
    PASS  crossings    27 of 27 items passed, 512 s
    PASS  lvs          7 of 7 items passed, 704 s
    PASS  parasitics   3 of 3 items passed, 934 s
    PASS  electrical   19 of 19 items passed, 936 s
    PASS  slack        63 of 63 items passed, 956 s
    PASS  corners      14 of 14 items passed, 959 s
    PASS  rtl          7 of 7 items passed, 1358 s
            note: not a full proof: 172 of 75634 compare points rest on 20000 random cycles
    PASS  power        6 of 6 items passed, 1727 s
    PASS  ir           2 of 2 items passed, 2027 s
    PASS  routing      6 of 6 items passed, 2203 s
    PASS  gatesim      24 of 24 items passed, 2217 s
    PASS  mutants      2 of 2 items passed, 2301 s
            note: survivor 2 (all): rtl/ftu_regs.v:171: '~xreg_core_rst_late' stuck at 1, in the logic of u_regs.serve
            note: survivor 19 (all): rtl/ftu_engine.v:412: g_bank[1].u_engine.read_overflow stuck at 0 in '!read_overflow', ...
            note: survivor 23 (all): rtl/ftu_engine.v:450: g_bank[2].u_engine.rec_valid stuck at 1 in 'rec_valid && rec_ready', ...
    PASS  drc          3 of 3 items passed, 2310 s
            note: 66211 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  clocks       21 of 21 items passed, 6294 s
    PASS  exceptions   3 of 3 items passed, 6294 s
    PASS  sdc          33 of 33 items passed, 6298 s
    PASS  constrained  26 of 26 items passed, 6301 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ftu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures from its report: setup at SS +33.7 ps (fast), +71.4 ps (slow),
+228.8 ps (shift); hold +8.2 ps at FF, +12.8 ps at TT and +23.3 ps at SS in
every mode; power on the workload 114.0 mW (SRAMs 50.7 mW, clock 16.4 mW,
leakage 2.2 mW); IR drop 0.62% (4.35 mV) at most; 89,953 synthesized cells,
24,281 registers, 108,296 placed cells, 17,219 um2 of cells, utilization
70.6%; wire 924,925 um; lines and branches 100%; mutants 90% over all
(27 of 30) and 100% of control; router violations 0, deck violations 0.

The timing audits behind clocks, exceptions, sdc and constrained ran from
about 07:01 UTC: shift mode's ended at about 08:02 and the fast and slow
modes' at about 08:31, 90 minutes after they started. In run full9 the
landing stopped them at 88 minutes, before they ended.
