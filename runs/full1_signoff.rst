===================================
Run full1: First whole sign-off run
===================================

1 Run
=====

The sign-off command ran every check on the routed layout, DEF and GDS of the
flow at commit c13cae2 (final database written at 09:28, GDS at 09:37), with
eight cores. It took 68 minutes, most of it in the DRC deck, the gate-level
runs, the mutants and the timing of three modes at three corners.

The verdict line reads::

    SIGNOFF FAIL ftu (not signed off): 21 passed; failed: bench, structure,
    crossings, drc, slack, clocks, electrical, record

2 Failures and causes
=====================

The failures are listed in the table below with their cause and the fix that
followed, with its commit. Each fix was judged again in the whole run full2.

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
     - Fix
   * - bench
     - clock/scan_clk: period_ns is null; the runs applied 10.0 ns
     - a new scan-mode session in the clock_switch run toggles scan_clk
     - scan_clk's period set to 10 ns in the design description (d9bf877)
   * - structure
     - 24 unread inputs not listed
     - reserved descriptor bits and unused register bits
     - allowances with reasons (8011539)
   * - crossings
     - 29,409 crossings with no entry
     - no crossing entries yet
     - entries by scheme (8011539)
   * - drc
     - 625 of M6.W.2 (max vertical width of M6, 640 nm)
     - M6 pads of the M5-to-M8 via stacks where M5 straps cross the M8 mesh
     - stacks of at most eight cut rows (f69826f, run r04)
   * - slack
     - hold/shift/SS -67.5 ps, scan_in[4] to a FIFO flop's SI
     - scan input paths not hold-repaired in shift mode
     - hold repair in the test modes on the routed wires (0142523, 0ed1449)
   * - clocks
     - pll_b, scan_clk drive 3 registers with no tree between
     - the mux legs' own synchronizer flops hang on the raw clock port
     - port buffers at the clock pins (0142523)
   * - electrical
     - clk_sel, pll_b, scan_in[4], scan_in[6], scan_in[9] have no port buffer
     - the clock port was kept bufferless for insertion delay, and three scan inputs lost their buffers in repair
     - port buffers placed and kept (0142523)
   * - record
     - runs/signoff.csv has no row
     - no run has been recorded
     - written with --record once the other checks pass

3 Figures
=========

The main figures of the run are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, fast / slow / shift at SS
     - +46.4 / +83.2 / +287.1 ps
   * - hold slack, fast and slow at FF
     - +6.2 ps
   * - clock latency, worst
     - 324 ps (pll_b in slow mode at SS)
   * - power (workload)
     - 161.4 mW, of which 101.0 mW in the SRAMs (estimate)
   * - static IR drop
     - 1.07% (7.5 mV)
   * - synthesized cells
     - 85,010
   * - utilization
     - 68.5%

Checks that passed include equiv, rtl, gatesim (24 items), coverage, mutants,
lvs, routing, power, ir, placement, grid, macros, sdc, constrained and
exceptions. Antenna is not applicable on ASAP7.
