=============================================
Run r02: First placement of the 4-bank design
=============================================

1 Purpose
=========

The first run of the layout flow on the 4-bank netlist (run r01) judges the
floorplan and the RTL's pipeline at placement, clock tree and global route at
SS with OCV and uncertainty, before scan stitching.

2 Run
=====

The flow scripts are those of commit fa5b60b on the netlist of run r01, eight
threads. Netlist to global route took about two minutes (floorplan 10 s,
global placement 14 s, clock tree 45 s, global route 26 s, peak memory 1.9 GB).

The outline came out at 194.346 x 290.520 um for 63.2% utilization with the
synthesized area (13,221 um2 of cells and 22,472 um2 of macros). The north
strips are 25.3 um wide, the south strips 16.3 um, and the corridor 17.97 um.

The figures of each stage are given in the table below (setup at SS, hold at
FF, worst and total negative slack in ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - pll_a WNS / TNS
     - clk_io WNS / TNS
     - Hold WNS
   * - placement
     - 67.9%
     - -237 / -1,049 (13 endpoints)
     - -24 / -140 (14 endpoints)
     - not timed
   * - clock tree
     - 68.2%
     - +13.9 / 0
     - +67
     - +5.5
   * - global route
     - 68.4%
     - -10.1 / -19.2 (2 endpoints)
     - +67.5
     - +5.8

3 Diagnosis
===========

The worst path at global route runs from an SRAM's ``rd_out`` into the
engine's ``read_overflow`` register. The SRAM clock pins were not yet placed
ahead of the engine registers as the plan asks, and some arrived 70 ps after
them. The tree also put about 80 ps of buffering between the pll_a pin and the
first clock mux, against a budget of 30 ps, and latency reached 382 ps
against the 380 ps limit. pll_b had a separate 4-sink tree, so the two
insertion delays were not balanced.

The repair added 952 hold buffers, and SLVT cells were 6.8% of all cells.
About 1,400 gcell edges were above the derated capacity while the router still
had free tracks on each, mostly horizontal over the macro rows.

The constraint on the ``rst_core_n`` paths bounded them to 740.7 ps although
they end at ``reg_ack`` and ``exp_valid`` with output budgets of 2,250 and
500 ps, so the path-delay group missed by about 1.6 ns.

4 Fixes that followed
=====================

The clock muxes were fixed beside the PLL pins with no root buffers on the
clock ports, the SRAM clock pins were hung on the free tree ahead of their
engines, and the scan chains were stitched (run r03). The reset-path
constraint was rescoped in the constraints.
