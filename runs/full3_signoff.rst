=============================================
Run full3: make signoff from a clean checkout
=============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran as one command in a
fresh clone of commit 93e26a5, with build/ an empty link. It synthesized the
RTL, ran the layout flow to the GDS with the flow gate, the own measurements,
the switching simulation at SS and FF, the scan shift and four-state reset
simulations, built and checked the hand-off views, and ran the sign-off
command with ``--record``. It took 109 minutes, 74 of them in the sign-off
command. The layout is byte for byte the one that the flow had built from the
same scripts at commit a4ebcba (run r05c), and the rebuilt views equal the
committed ones.

The step lines and the verdict read::

    handoff        PASS
    layout         PASS
    measurement    FAIL
    reset4         PASS
    scan-shift     PASS
    signoff        PASS
    switch-ff      FAIL
    switch-ss      FAIL
    synthesis      PASS
    SIGNOFF PASS ftu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Record is not applicable in a run that writes runs/signoff.csv. Antenna has no
rules on ASAP7, and no hardened block, fault or frozen start is listed. The
design is not signed off, because three own scripts failed.

2 Own scripts
=============

The lines of the own scripts that failed are these::

    MEASURE pulse_shift 0.37 ps 0.3 FAIL
    MEASURE switch_ss_min_pulse_first_mux 369.917 ps 370.000 FAIL
    MEASURE switch_ss_pll_a_shift_first_mux -0.433 ps 0.300 FAIL
    MEASURE switch_ss_min_pulse_leaves 359.282 ps 370.000 FAIL
    MEASURE switch_ss_bounce_min_pulse 369.917 ps 370.000 FAIL
    MEASURE switch_ss_bounce_missed 46.000 switches 0.000 FAIL
    MEASURE switch_ff_min_pulse_leaves 360.851 ps 370.000 FAIL

Every other line passed: insertion delay 355.3 ps at SS and the pll_a and pll_b
match within 7.6 ps, skew 45.1 ps in the core domain and over the three
scan_clk trees in shift at SS (36.7 ps at FF), clock slew at most 80.0 ps,
SLVT 6.5% of the cells, M7 reserved 33.5%, no pin fault, capture hold +10.4
ps, at FF every switching figure but the leaves, the legs never high together
and every switch within 5.91 pll_b cycles, 48 scan chains (longest 497
flops) shifted and captured at SS, and no unknown control output after reset
in the four-state runs. The hand-off checks passed: the LEF, and the six
abstracts within 2.5 ps of the flat block. The switching results are
recorded switch by switch in run record full3 switching.

3 Figures
=========

The main figures of the sign-off run are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, fast / slow / shift
     - +45.7 / +45.7 / +152.7 ps
   * - hold slack at FF, every mode
     - +7.6 ps
   * - clock latency, worst
     - 342 ps
   * - power (workload)
     - 161.8 mW, of which 100.9 mW in the SRAMs (estimate)
   * - static IR drop
     - 0.74%
   * - DRC deck
     - 0 markers outside the stock rules (65,070 stock markers)
   * - synthesized cells
     - 85,474 (23,151 registers)
   * - placed cells, cell area
     - 99,591, 16,114 um2
   * - utilization
     - 68.6%
   * - die and core
     - 194.346 x 290.520 um, 56,461 um2
   * - mutants
     - 93% of all (28 of 30), 100% of control

4 Before and after
==================

The misses that the closure work took on are given against their figures in
run full2 (layout of commit ca1b3de) and in this run in the table below.

.. list-table::
   :header-rows: 1

   * - Item
     - full2
     - full3
     - State
   * - scan_clk skew over the three trees in shift, SS
     - 62.8 ps
     - 45.1 ps
     - closed
   * - rise-to-fall sum at the mux outputs
     - 0.46 ps
     - 0.37 ps
     - open after three attempts (run record r05)
   * - shortest mux output pulse in switching, SS
     - 370.11 ps
     - 369.92 ps at the first mux, 370.31 ps at the root
     - open, same cause
   * - leaf pulse in the switching bench, SS
     - 358.3 ps
     - 359.3 ps
     - open, no target names it
   * - clk_sel changed back during a switch
     - not tested, both legs could open
     - 69 switches in RTL and 79 a corner in the netlist, no overlap
     - closed
   * - hold exception inside pll_b on the clock status path
     - cut, no proof
     - timed and padded in slow mode
     - closed
   * - surviving mutants
     - 3
     - 2 in the sign-off draw, both killed by the engine test
     - closed
   * - global-route overflow
     - 1,393 gcell edges
     - 1,421, not a shortage of tracks
     - cause found and fix shown (run record r05)
   * - one make signoff from a clean checkout
     - not run
     - this run
     - closed

5 Not run
=========

``make handoff-cases``, which shows the hand-off checks failing on their bad
inputs, is not part of ``make signoff`` and did not run here.
