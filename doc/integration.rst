===============================
Boatbill-FTU Integration Notes
===============================

1 Block
=======

Boatbill-FTU is one flat hard block, ``ftu``, placed once for each 800G port.
Its core is 200 x 300 um with the long edges west and east, and the outline is
fixed at RTL freeze. It routes signals on M1 to M7 and carries its supply on M8
and M9. The hand-off holds the routed database, GDS, LEF, the netlist, SPEF,
an SDC for each mode, and Liberty views for the fast, slow and shift modes at
the SS and FF corners, together with the switching simulation.

2 Clocks and modes at the boundary
==================================

The block takes five clocks, all asynchronous to each other: pll_a and pll_b
from the chip's two PLLs, clk_io from the packet fabric, clk_reg for the
register port and scan_clk from the tester. Their frequencies are given in
the Boatbill-FTU Architecture, section 5.1. The core runs on pll_a in fast mode
and on pll_b in slow mode, selected inside the block by a glitch-free mux, and
on scan_clk in shift mode.

The insertion delays from the two PLL pins to the core registers are bounded
and matched as the Architecture, section 5.4 gives. The chip therefore balances
its neighbours against one core latency in either mode, provided that it brings
both PLL clocks to the block's pins with matched delay. The ``pll_a`` and
``pll_b`` pins are neighbours.

In the fast and slow modes the descriptor ports are timed on clk_io with 400 ps
of external delay on inputs and outputs (the parser is adjacent), the export
ports with 500 ps (the export engine is across the channel), and the register
port on clk_reg with 2.25 ns. The Liberty views carry these budgets.

3 Static signals
================

The signals in the table below are not timed as data in the functional modes.

.. list-table::
   :header-rows: 1

   * - Signal
     - Functional value
     - Rule
   * - ``clk_sel``
     - 0 for fast mode, 1 for slow mode
     - may change while both PLL clocks run (section 6)
   * - ``scan_mode``
     - 0
     - changes only at the start and end of a test session (section 5)
   * - ``scan_en``
     - 0
     - driven by the tester in test only
   * - ``BANKS``
     - 4
     - RTL parameter, fixed when the block is built

4 Reset sequencing
==================

The three reset pins are active low and asserted asynchronously. At power-up the
chip asserts all three with the PLL clock of the chosen mode, clk_io and clk_reg
running, and may release them in any order. Each reset may also be applied alone
at any time. The minimum lengths and what each reset loses are given in the
Boatbill-FTU Interface Specification, section 12.

While ``rst_core_n`` is low the core clock is stopped. After it rises the block
clears its table, which takes about 0.8 us in fast mode at 8 banks, before ``desc_ready``
rises. The ports accept nothing while the logic behind them is in reset, so the
parser and the export engine need no reset order of their own.

5 Scan entry
============

Scan mode needs no PLL. When both PLLs are stopped, the chip enters scan mode
by the sequence of the Interface Specification, section 13, with
``rst_core_n`` held low while ``scan_mode`` rises. The block has 48 chains on
``scan_in`` and ``scan_out``, each within one clock tree. The scan flop has only
an inverted output, so a chain inverts the data at every flop. After a test
session all three resets are applied before functional use.

6 PLL A power-down
==================

A switch between the PLLs needs both clocks until it completes. For 400G
configurations the chip raises ``clk_sel`` and powers PLL A down only after
16 pll_b cycles. Before it lowers ``clk_sel`` again, PLL A must be running and
locked. The same rule holds for pll_b with the directions exchanged.

7 Pins and the reserved M7 stripes
==================================

The pins are placed by edge as the table below shows. The LEF gives each pin's
place.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West
     - ``desc_valid``, ``desc_ready`` and ``desc_data`` in the parser's bit
       order
     - M4 and M6
   * - East
     - ``exp_valid``, ``exp_ready`` and ``exp_data``
     - M4 and M6
   * - South
     - clocks, ``clk_sel``, resets, register port and scan, near the middle of
       the edge
     - M5

A third of the M7 tracks is left to the chip's north-south trunks. The
reservation is ten stripes over the full height of the block, one in each tenth
of its width, each a third of that tenth wide. The block puts no M7 wire and no
via stack in them.

8 What the abstract leaves open
===============================

The abstract obstructs M1 to M7 over the whole block, except the reserved M7
stripes, which it leaves open for the chip's trunks. M8 and M9 hold the block's
supply mesh, whose straps are its VDD and VSS pins, and the chip's grid joins
them there.

The block's static IR drop limit (Architecture, section 8) is counted from its
own supply pins. The drop in the chip's grid above those pins adds to it, so
the chip's budget for the grid that feeds the block must leave room for the
block's share.
