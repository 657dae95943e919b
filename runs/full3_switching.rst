================================================
Run full3: Clock switching in netlist simulation
================================================

1 Run
=====

The switching simulation ran in ``make signoff`` from a clean checkout of
commit 93e26a5 (run full3), on the routed netlist of that layout with
extracted wires written to SDF, once at SS and once at FF. It switches the
PLL mux between pll_a (1.35 GHz) and pll_b (0.8 GHz) in both directions while
traffic runs, and then changes ``clk_sel`` back in every PLL edge interval of
a switch, at the specification's ratio and with pll_b at exactly half of pll_a
(0.675 GHz), where every pll_b edge falls on a pll_a edge. For each switch the
bench measures the shortest high or low phase at the first mux output and at
the root (the second mux output, the core clock), whether both gated legs
were ever high together, and the time from the last change of ``clk_sel`` to
the first pulse of the new clock in cycles of pll_b, the slower clock. A
switch passes with every phase at least 370 ps at both outputs, no overlap and
the new clock within 16 pll_b cycles.

2 Results
=========

The main figures of both corners are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Shortest phase at the first mux output
     - 369.917 ps
     - 370.217 ps
     - >= 370 ps
   * - Shortest phase at the root
     - 370.310 ps
     - 370.350 ps
     - >= 370 ps
   * - Legs high together
     - 0
     - 0
     - 0
   * - Longest plain switch
     - 5.91 pll_b cycles
     - 5.72 pll_b cycles
     - <= 16
   * - Longest switch after a change back
     - 5.59 pll_b cycles
     - 5.57 pll_b cycles
     - <= 16
   * - Switches with a miss
     - 62 of 79
     - 0 of 79
     - 0

Every switch at FF passes. At SS every switch settles within 5.91 pll_b cycles
of the last change and the legs never overlap, but the pll_a high phase at the
first mux output is 369.917 ps, 0.083 ps short, in every switch that carries
pll_a, so 62 switches miss on that figure alone. The summed fall-minus-rise
delay from pll_a to that output is -0.433 ps in the simulation and -0.37 ps by
the timer (run record r05, section 5), whose port driver has a slew where the
bench drives sharp edges. The miss is listed in ``signoff/pending`` as
``switch-mux-pulse``. The bench's measurement of the leaf pulses (359.282 ps at
SS, 360.851 ps at FF), which no target names, fails as before and is listed as
``switch-leaf-pulse``.

3 Switches
==========

.. include:: switching_tables.inc

4 Not checked
=============

Neither the RTL nor the netlist simulation models metastability, and the
netlist runs without timing checks. The changes back are made once in each
PLL edge interval, so the phase between the clocks is not swept within an
interval.
