===================================================================
Run full4: make signoff and the release run of release 1.1
===================================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran as one command in a
fresh clone of commit 5038f28 (release 1.1), with build/ an empty link. It
took 88 minutes: 28 for the steps ahead of the sign-off command and 60 for
the command. Then ``signoff run signoff/ftu.toml --release --out
build/signoff/release`` ran on the same checkout, which reads the
runs/signoff.csv that the first run had just written. It took 69 minutes
(1:08:52), and its record check passed against that file.

Other runs shared the machine for part of the time. A clean ``make ci`` on
six threads ran beside the first run's steps and the start of its command. A
layout run on eight threads, the sign-off command's electrical check alone and
the own measurements ran beside the release run. Read every 20 s, the
machine's used memory peaked at 42.6 GB during make signoff, with the landing
checks beside it. It peaked at 46.3 GB of 47 during the release run, while the
layout run and the measurements ran beside it, which was too close to the
limit. The release run's largest single process held 14.3 GB. The largest
single process of make signoff held 13.5 GB.

The layout is byte for byte the one that the flow built from the same scripts
in run r06g, and the rebuilt views equal the committed ones.

2 Verdicts
==========

The step lines of ``make signoff`` and its verdict read::

    handoff-check  PASS
    handoff        PASS
    layout         PASS
    measurement    PASS
    reset4         PASS
    scan-shift     PASS
    signoff        FAIL
    switch-ff      FAIL
    switch-ss      FAIL
    synthesis      PASS
    SIGNOFF FAIL ftu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

The release run printed::

    signoff 1.6d: ftu (block, asap7); logs in /var/cache/boatbill/full4/signoff/release
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  bench        19 of 19 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  macros       7 of 7 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  lvs          7 of 7 items passed, 343 s
    PASS  rtl          7 of 7 items passed, 428 s
    PASS  crossings    19 of 19 items passed, 507 s
    PASS  parasitics   3 of 3 items passed, 741 s
    FAIL  electrical   16 of 19 items passed, 741 s
    PASS  corners      14 of 14 items passed, 746 s
    PASS  slack        63 of 63 items passed, 747 s
    PASS  power        6 of 6 items passed, 760 s
    PASS  mutants      2 of 2 items passed, 897 s
    PASS  ir           2 of 2 items passed, 1107 s
    PASS  gatesim      24 of 24 items passed, 1167 s
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  routing      6 of 6 items passed, 1410 s
    PASS  clocks       21 of 21 items passed, 4116 s
    PASS  exceptions   3 of 3 items passed, 4118 s
    PASS  constrained  26 of 26 items passed, 4120 s
    PASS  sdc          33 of 33 items passed, 4120 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL ftu (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

The check that failed in both is electrical, with the same lines::

    FAIL  electrical   16 of 19 items passed, 731 s
            fail slew/fast/SS: 56 pins over; worst rebuffer10629/A 0.3544 ns (at most 0.32), u_dispatch.d3_desc[374]$_DFF_P_/SE 0.3544 ns (at most 0.32)
            fail slew/slow/SS: 56 pins over; worst rebuffer10629/A 0.3544 ns (at most 0.32), u_dispatch.d3_desc[374]$_DFF_P_/SE 0.3544 ns (at most 0.32)
            fail slew/shift/SS: 56 pins over; worst rebuffer10629/A 0.3544 ns (at most 0.32), u_dispatch.d3_desc[374]$_DFF_P_/SE 0.3544 ns (at most 0.32)

Every other check passed. Release 1.1 is therefore not signed off.

3 Slew on the scan enable tree
==============================

The 56 pins lie on two nets of the scan enable tree. The tree is made of cells
that timing repair added before routing ("SOURCE TIMING" in the DEF). One is
``rebuffer2311``, an INVx1 RVT that drives the scan enable pins of 12 flops of
the hash and dispatcher descriptor registers and two more inverters, at
about 352 ps of slew at SS. The other pins, up to 325 ps, are scan enable
pins and a buffer input on other nets of the tree. The limit is the cells'
Liberty limit of 320 ps. Release 1.0, whose placement was different, had no
such net.

The flow's repairs did not mend these nets. scan_en is a constant in every
mode, 0 in fast and slow and 1 in shift. The most likely cause is that the
repairs leave nets under case analysis alone, and this was not proven. The
sign-off command reads the slew on them all the same, and so does the open
timer with the fast mode's constraints. Two
changes to the routed repair were each tried on the release 1.1 layout, on a
build of their own, and judged with ``signoff run --only electrical``:

- 20% of each slew limit kept in hand. The repair then found and mended 89
  nets near their limits.
- The same with the repair of nets behind ports under case analysis as well.

Both left the same 56 pins at 354 ps, and neither change was taken. The next
step is a repair of the scan enable tree before routing, with its constant
lifted, so that the placement-stage repair buffers it. It did not fit in this
job, since any layout change needs a new whole sign-off.

4 Own scripts
=============

The flow gate, the own measurements, the scan shift and four-state runs and
the hand-off checks passed. The measurement lines read::

    insertion_delay             363.7 ps     380.0        PASS
    insertion_difference          7.1 ps     25.0         PASS
    skew                         35.3 ps     60.0         PASS
    clock_slew                   69.7 ps     90           PASS
    pulse_shift                  0.30 ps     0.3          PASS
    slvt_share                    6.2 %      35.0         PASS
    utilization                  68.8 %      63.0@start   PASS
    m7_reserved                  33.5 %      33.3         PASS
    pin_faults                      0 pins   0            PASS
    capture_hold                 10.4 ps     0.0          PASS

The skew line gives the worst of all domains. That is scan_clk over the three
trees at FF (35.3 ps). The core domain spreads 17.2 ps at SS and 19.4 ps at FF.

The switching simulation failed only its leaf-pulse lines (row
switch-leaf-pulse)::

    MEASURE switch_ss_min_pulse_first_mux 370.051 ps 370.000 PASS
    MEASURE switch_ss_min_pulse_root 370.275 ps 370.000 PASS
    MEASURE switch_ss_min_pulse_leaves 357.088 ps 370.000 FAIL
    MEASURE switch_ss_pll_a_shift_first_mux -0.299 ps 0.300 PASS
    MEASURE switch_ss_longest 5.917 pll_b_cycles 16.000 PASS
    MEASURE switch_ss_legs_overlap 0.000 times 0.000 PASS
    MEASURE switch_ss_bounce_min_pulse 370.051 ps 370.000 PASS
    MEASURE switch_ss_bounce_missed 0.000 switches 0.000 PASS
    MEASURE switch_ff_min_pulse_first_mux 370.219 ps 370.000 PASS
    MEASURE switch_ff_min_pulse_leaves 359.288 ps 370.000 FAIL
    MEASURE switch_ff_longest 5.718 pll_b_cycles 16.000 PASS

The hand-off check passed the LEF and the six abstracts. Their worst
differences were +1.69 ps (fast SS), +0.96 ps (fast FF), +1.43 ps (slow SS),
-0.71 ps (slow FF), +1.45 ps (shift SS) and -0.64 ps (shift FF), against
2.5 ps.

5 Figures
=========

The main figures of make signoff are given against those of release 1.0
(run full3) in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (full3)
     - release 1.1 (full4)
   * - setup slack at SS, fast / slow / shift
     - +45.7 / +45.7 / +152.7 ps
     - +18.6 / +75.6 / +173.4 ps
   * - hold slack at FF, every mode
     - +7.6 ps
     - +7.9 ps
   * - core skew at SS / FF (own)
     - 45.1 / not given ps
     - 17.2 / 19.4 ps
   * - scan_clk over the three trees, SS / FF (own)
     - 45.1 / 36.7 ps
     - 24.5 / 35.3 ps
   * - insertion delay, pll_a at SS (own)
     - 355.3 ps
     - 363.7 ps
   * - rise-to-fall sum (own)
     - 0.37 ps
     - 0.30 ps
   * - first-mux pulse in switching at SS
     - 369.917 ps
     - 370.051 ps
   * - global-route overflow
     - 1,421 tracks on 1,305 gcell edges
     - 12 tracks on 12 gcell edges
   * - power on the workload
     - 161.8 mW (100.9 mW SRAMs)
     - 160.9 mW (100.6 mW SRAMs)
   * - static IR drop
     - 0.74%
     - 0.98%
   * - DRC deck
     - 0 outside 65,070 stock markers
     - 0 outside 64,943 stock markers
   * - synthesized cells
     - 85,474
     - 85,474
   * - placed cells, cell area
     - 99,591, 16,114 um2
     - 100,639, 16,235 um2
   * - utilization
     - 68.6%
     - 68.8%
   * - routed wire
     - 990,880 um
     - 886,695 um
   * - mutants
     - 93% of all, 100% of control
     - 93% of all, 100% of control

runs/signoff.csv is renewed from this run with ``--record``.

6 Not run
=========

The switching tables of run record full3 switching were not made for this
run. ``make handoff-cases`` did not run on this checkout.
