===================================================================
Run full5: make signoff and the release run of release 1.2
===================================================================

1 Runs
======

A first ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh
clone of commit cc34313 with build/ an empty link. Its steps ahead of the
sign-off command built the layout of run r07c byte for byte. The command's
crossings check then failed in shift mode, and the run was stopped while the
timing audits were still running, so it gave no verdict line:

.. code-block:: text

    FAIL  crossings    19 of 21 items passed, 270 s
            fail unlisted/shift: 33986 crossings with no [[crossing]] entry: clk_sel (asynchronous) to u_clocking.u_pll_mux.u_leg0_sync (pll_a), clk_sel (asynchronous) to u_clocking.u_pll_mux.u_leg1_sync (pll_b), desc_data[393] (asynchronous) to u_ingress.memory_slot1[7][9] (scan_clk) and 13 more.
            fail synchroniser/u_clocking.u_pll_mux.u_leg0_sync: in mode shift, logic ahead of u_clocking.u_pll_mux.u_leg0_confirm joins u_clocking.u_pll_mux.u_leg1_confirm, [...] and can glitch (a clock mux's select goes under gated_by)

With ``scan_en`` free, shift mode holds the capture, in which every register
takes its functional input on scan_clk. The crossings of the capture had no
entry: the resets into their synchronizers, the functional inputs and the
bypassed resets into the registers, ``clk_sel`` into the PLL mux's legs, whose
request logic joins the now free select with the other leg's stages, and the
core mux's PLL leg into the scan_clk leg's samplers. Commit 8a9d766 lists
them for shift mode, each with its reason. On the same layout ``signoff run
--only crossings`` then passed 25 of 25 items; the reset entry, the inputs'
entry and the PLL mux's shift entry are of the scheme that the command lists
with their reasons and does not verify.

The counted runs started from a fresh clone of commit f63a869 (release 1.2),
with build/ an empty link: ``make signoff SIGNOFF_FLAGS=--record THREADS=8``,
then ``signoff run signoff/ftu.toml --release --out build/signoff/release``
on the same checkout. No layout run shared the machine with the sign-off
command of either. While make signoff was in its steps ahead of the command,
the early sign-off of the CI (14 minutes) and the floorplan check ran on
another build of the same layout. The used memory, read every 20 s, peaked at
32.1 GB during make signoff.

make signoff took 95.8 minutes: 29 for the steps ahead of the command and 67
for the command, whose timing audits of the fast and slow modes took most of
it. The layout is byte for byte that of run r07c, and the rebuilt views equal
the committed ones (rebuilt, 7 of 7).

The release run took 67.4 minutes, its memory peaking at 36.3 GB, and read
the runs/signoff.csv that make signoff had just written; its record check
passed against that file. It printed::

    signoff 1.6d: ftu (block, asap7); logs in /var/cache/boatbill/full6/signoff/release
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  bench        19 of 19 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  crossings    25 of 25 items passed, 300 s
    PASS  macros       7 of 7 items passed, 372 s
    PASS  lvs          7 of 7 items passed, 452 s
    PASS  rtl          7 of 7 items passed, 525 s
    PASS  mutants      2 of 2 items passed, 538 s
    PASS  electrical   19 of 19 items passed, 576 s
    PASS  parasitics   3 of 3 items passed, 576 s
    PASS  corners      14 of 14 items passed, 585 s
    PASS  slack        63 of 63 items passed, 587 s
    PASS  power        6 of 6 items passed, 1088 s
    PASS  routing      6 of 6 items passed, 1326 s
    PASS  ir           2 of 2 items passed, 1331 s
    PASS  drc          3 of 3 items passed, 1360 s
    PASS  gatesim      24 of 24 items passed, 1373 s
    PASS  clocks       21 of 21 items passed, 4030 s
    PASS  exceptions   3 of 3 items passed, 4031 s
    PASS  sdc          33 of 33 items passed, 4033 s
    PASS  constrained  26 of 26 items passed, 4034 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ftu: 30 passed; not applicable: frozen, antenna, levels, faults

The folder named in its first line is the build behind the checkout's
build/ link.

2 Verdicts
==========

The step lines of ``make signoff`` and its verdict read::

    handoff-check  FAIL
    handoff        PASS
    layout         PASS
    measurement    PASS
    reset4         PASS
    scan-shift     PASS
    signoff        PASS
    switch-ff      FAIL
    switch-ss      FAIL
    synthesis      PASS
    SIGNOFF PASS ftu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The command's own lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 37 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  bench        19 of 19 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  crossings    25 of 25 items passed, 278 s
    PASS  macros       7 of 7 items passed, 316 s
    PASS  lvs          7 of 7 items passed, 431 s
    PASS  parasitics   3 of 3 items passed, 530 s
    PASS  electrical   19 of 19 items passed, 531 s
    PASS  corners      14 of 14 items passed, 542 s
    PASS  slack        63 of 63 items passed, 544 s
    PASS  rtl          7 of 7 items passed, 560 s
    PASS  power        6 of 6 items passed, 815 s
    PASS  ir           2 of 2 items passed, 1051 s
    PASS  gatesim      24 of 24 items passed, 1090 s
    PASS  drc          3 of 3 items passed, 1249 s
    PASS  mutants      2 of 2 items passed, 1267 s
    PASS  routing      6 of 6 items passed, 1336 s
    PASS  clocks       21 of 21 items passed, 4020 s
    PASS  exceptions   3 of 3 items passed, 4022 s
    PASS  constrained  26 of 26 items passed, 4023 s
    PASS  sdc          33 of 33 items passed, 4023 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ftu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The command's notes that say what it checked only in part: the crossing
entries of scheme other are listed with their reasons and not verified (the
resets, the functional inputs and the PLL mux's request logic in shift mode,
and the functional modes' reset entries); the equivalence and RTL checks
compare with ``scan_en`` at 0 and leave the scan outputs out, and 172 of
72,228 compare points of the RTL check rest on 20,000 random cycles; paths
through the SRAMs, power and IR drop rest on the macro's typical view; the
deck ran on 120 of the die's 600 windows; two mutants survive the sign-off
draw, killed only by the engine test.

The figures of the command: setup slack at SS +8.4 ps (fast), +61.3 ps (slow)
and +181.6 ps (shift); hold +6.2 ps at FF in every mode; the command's clock
latency figure 344.0 ps; power 161.3 mW on the workload, 100.6 mW of
it in the SRAMs; IR drop 0.99%; 85,474 synthesized cells; utilization 69.0%;
no router or deck violation.

The three own steps that failed are the rows of the pending list:
switch-ss and switch-ff fail only on the bench's leaf pulse
(switch-leaf-pulse), and handoff-check only on ``scan_en``'s hold in the
shift views (handoff-scan-en-hold)::

    ABSTRACT PASS fast FF: 1466 ports, 2794 slacks and insertions compared, 148 untimed on both sides, worst +0.89 ps (scan_in[34] setup), tolerance 2.50 ps, 0 failures
    ABSTRACT PASS fast SS: 1466 ports, 2794 slacks and insertions compared, 148 untimed on both sides, worst +1.52 ps (scan_in[21] setup), tolerance 2.50 ps, 0 failures
    ABSTRACT PASS slow FF: 1466 ports, 2794 slacks and insertions compared, 148 untimed on both sides, worst -0.60 ps (scan_out[10] setup), tolerance 2.50 ps, 0 failures
    ABSTRACT PASS slow SS: 1466 ports, 2794 slacks and insertions compared, 148 untimed on both sides, worst +0.80 ps (scan_in[21] setup), tolerance 2.50 ps, 0 failures
    ABSTRACT FAIL shift FF: 1466 ports, 1547 slacks and insertions compared, 1395 untimed on both sides, worst -40.71 ps (scan_en hold), tolerance 2.50 ps, 1 failures
    ABSTRACT FAIL shift SS: 1466 ports, 1547 slacks and insertions compared, 1395 untimed on both sides, worst -139.07 ps (scan_en hold), tolerance 2.50 ps, 1 failures

The shift abstract gives ``scan_en``'s hold slack as 74.97 ps at SS and
8.06 ps at FF, where the flat block gives 214.04 and 48.77 ps: pessimistic.
Its setup agrees within 0.5 ps. In the open timer with the block's own shift
constraints, the worst hold from ``scan_en`` ends at the clock gates' test
enables (393.9 ps at SS), whose clock arrives about 130 ps ahead of the
registers'. That fits an abstract that times those checks against a later
clock, but it was not proven.

3 Own scripts
=============

The measurement lines read::

    insertion_delay             365.0 ps     380.0        PASS
    insertion_difference          1.4 ps     25.0         PASS
    skew                         40.2 ps     60.0         PASS
    clock_slew                   58.8 ps     90           PASS
    pulse_shift                  0.28 ps     0.3          PASS
    slvt_share                    6.8 %      35.0         PASS
    utilization                  69.0 %      63.0@start   PASS
    m7_reserved                  33.5 %      33.3         PASS
    pin_faults                      0 pins   0            PASS
    capture_hold                  7.7 ps     0.0          PASS

The skew line gives the worst of all domains, scan_clk over the three trees
at FF (40.2 ps). The core domain spreads 24.2 ps at SS and 26.5 ps at FF.

The switching simulation, at SS and then FF::

    MEASURE switch_ss_min_pulse_first_mux 370.067 ps 370.000 PASS
    MEASURE switch_ss_min_pulse_root 370.234 ps 370.000 PASS
    MEASURE switch_ss_min_pulse_leaves 356.486 ps 370.000 FAIL
    MEASURE switch_ss_pll_a_shift_first_mux -0.283 ps 0.300 PASS
    MEASURE switch_ss_pll_a_shift_root -0.116 ps 0.300 PASS
    MEASURE switch_ss_longest 5.914 pll_b_cycles 16.000 PASS
    MEASURE switch_ss_completed 8.000 switches 8.000 PASS
    MEASURE switch_ss_legs_overlap 0.000 times 0.000 PASS
    MEASURE switch_ss_bounce_min_pulse 370.067 ps 370.000 PASS
    MEASURE switch_ss_bounce_longest 5.597 pll_b_cycles 16.000 PASS
    MEASURE switch_ss_bounce_missed 0.000 switches 0.000 PASS
    MEASURE switch_ff_min_pulse_first_mux 370.213 ps 370.000 PASS
    MEASURE switch_ff_min_pulse_root 370.275 ps 370.000 PASS
    MEASURE switch_ff_min_pulse_leaves 361.479 ps 370.000 FAIL
    MEASURE switch_ff_pll_a_shift_first_mux -0.137 ps 0.300 PASS
    MEASURE switch_ff_pll_a_shift_root -0.075 ps 0.300 PASS
    MEASURE switch_ff_longest 5.717 pll_b_cycles 16.000 PASS
    MEASURE switch_ff_bounce_min_pulse 370.213 ps 370.000 PASS
    MEASURE switch_ff_bounce_missed 0.000 switches 0.000 PASS

The flow gate passed in every mode and corner, and the scan shift and
four-state runs passed.
