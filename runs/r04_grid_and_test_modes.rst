==================================================
Run r04: Power grid, M7 stripes and test-mode hold
==================================================

1 Purpose
=========

The layouts of this record close four misses of the whole sign-off run full1
and of the own measurements: the M6 width rule at the grid's via stacks, the
M7 share, hold in scan capture, and hold on the scan inputs in shift mode. Each
ran from netlist to the final DEF and GDS on eight threads, in about six
minutes.

2 Layouts
=========

The layouts are listed in the table below in the order they ran. Setup is the
fast mode's worst slack at SS, hold the worst over the fast, slow and shift
modes at FF, and capture hold the own capture check at FF (ps).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup fast / slow
     - Hold
     - Capture hold
     - Outcome
   * - r04a (commit 14faf3a)
     - capture mode timed in the routed repair, after the shift repair
     - +16.8 / +42.9
     - +7.8
     - +9.9
     - kept; the capture repair had been untimed before, since a mode read
       after the first has no scenes (646 hold buffers on 172 endpoints)
   * - r04b (commit a06845c)
     - via stacks of eight cut rows, M7 stripes at both core edges
     - -1.7 / +22.6
     - +7.9
     - not run
     - rejected; padding the shift and capture modes one after the other took
       21 ps from an ingress FIFO path that the fast repair had left at +19.0
   * - r04c (commit 0ed1449)
     - fast, shift and capture modes timed together for the test-mode padding
     - +18.9 / +20.6
     - +7.9
     - +6.6
     - kept

3 Grid and stripes
==================

Each M5-to-M8 via stack had 20 cut rows, so its M6 and M7 pads took the M8
strap's height of 1.574 um, against the deck's 0.64 um for M6 (M6.W.2, 625
markers in full1). With at most eight rows the pads are 0.592 and 0.614 um,
which also avoids the multiples of 64 nm that M6.W.3 forbids. The sign-off DRC
on a layout with this grid, in two draws of 120 windows each, found no marker
outside the stock rules, and the grid, ir, power and routing checks passed
with a drop of 0.67% on VDD and 0.64% on VSS at 160.6 mW (layout of commit
f69826f on the RTL of commit cf4e8bf).

The reserved stripes had stopped short of a partial column at each core edge,
which left 982 of 3,037 M7 tracks (32.3%). A stripe from each core edge to the
outer strap pair raises this to 1,018 (33.5%) in 23 stripes. The edge stripes
are 17 tracks wide, against about 47 for the others. The flow's own share check
and the floorplan check now ask for a third in whole tracks, and the floorplan
check fails the old stripes.

4 Own measurements of r04c
==========================

The own measurements of the final DEF of r04c are given in the table below.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Value
     - Limit
   * - insertion delay from each PLL pin
     - 345.2 ps
     - 380 ps
   * - pll_a and pll_b difference
     - 0.4 ps
     - 25 ps
   * - skew, worst domain
     - 43.5 ps
     - 60 ps
   * - rise-to-fall sum at the mux outputs
     - 1.87 ps (miss)
     - 0.3 ps
   * - SLVT share
     - 3.8%
     - 35%
   * - M7 reserved
     - 33.5%
     - a third
   * - capture hold at FF
     - +6.6 ps
     - 0
