====================================
Run full2: Second whole sign-off run
====================================

1 Run
=====

The sign-off command ran every check, with ``--record``, on the routed layout,
DEF and GDS of the flow at commit ca1b3de (the root cell sizing, the grid's via
stacks, the edge stripes and the test-mode hold repair), from the repository
at commit 9d08a50, whose later commits touch neither RTL nor layout. It took
78 minutes, most of it in the timing audits of the three modes, and about 36 GB
at its peak.

The verdict line reads::

    SIGNOFF PASS ftu: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Record is not applicable in a run that writes runs/signoff.csv. Antenna has no
rules on ASAP7, and no hardened block, rebuilt view, fault or frozen start is
listed.

2 Figures
=========

The main figures of the run are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, fast / slow / shift
     - +31.7 / +31.7 / +505.6 ps
   * - hold slack at FF, every mode
     - +7.5 ps
   * - clock latency, worst
     - 324 ps
   * - power (workload)
     - 160.5 mW, of which 100.9 mW in the SRAMs (estimate)
   * - static IR drop
     - 0.69%
   * - DRC deck
     - 0 markers outside the stock rules (64,286 stock markers)
   * - router markers
     - 0
   * - synthesized cells
     - 85,010 (23,147 registers)
   * - placed cells, cell area
     - 100,578, 16,131 um2
   * - utilization
     - 68.7%
   * - die and core
     - 194.346 x 290.520 um, 56,461 um2
   * - coverage
     - 100% of lines and branches
   * - mutants
     - 90% of all, 100% of control

3 Notes of the run
==================

The exceptions check names the false path inside pll_b in slow mode, from the
PLL mux's pll_b leg to the clock status synchronizer
(constraints/ftu_asynchronous.sdc), as needing the project's proof or
assertion. Its reason is written beside it, and the own status_sync
measurement checks on the layout that the first stage drives the second alone.
There is no formal proof and no bench assertion for it yet.

The constrained check notes that clk_sel and the three resets are timed by
set_max_delay alone, with no port budget, as asynchronous inputs.

4 Own checks on the same layout
===============================

The own measurements and the netlist simulations of the same layout are given
in the table below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - insertion delay, pll_a and pll_b difference
     - 340.7 ps, 1.3 ps
   * - skew per functional domain
     - 44.2 ps core, 23.1 ps clk_io, 0.6 ps clk_reg
   * - scan_clk skew over the three trees in shift
     - 62.8 ps at SS (miss), 46.8 ps at FF
   * - rise-to-fall sum at the mux outputs
     - 0.46 ps at SS (miss); first mux within 0.20 ps
   * - SLVT share, M7 reserved, capture hold
     - 5.8%, 33.5%, +9.0 ps
   * - switching simulation, shortest mux output pulse
     - 369.78 ps at the first mux at SS (miss), 370.25 ps at the root; 370.07
       and 370.15 ps at FF; switches within 4.9 pll_b cycles. With the SDF of
       commit 62a7bab, which writes each clock port's wire delay as the mean
       of its rise and fall: 370.11 and 370.12 ps at SS, 370.14 and 370.22 ps
       at FF
   * - scan shift simulation at SS
     - passes, 48 chains, longest 497 (after the bench fix of commit a12fe30)
   * - four-state reset run
     - passes on the RTL and the synthesized netlist
