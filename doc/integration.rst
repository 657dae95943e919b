===============================
Boatbill-FTU Integration Notes
===============================

1 Block
=======

Boatbill-FTU is one flat hard block, ``ftu``, placed once for each 800G port.
The die is 194.346 x 290.520 um with the long edges west and east, and the core
fills the die. The block is built with ``BANKS = 4``. It routes signals on M1 to
M7, leaves a third of the M7 tracks to the chip, and carries its supply on M8
and M9. It is timed in three modes (fast, slow and shift) at the SS and FF
corners on one routed database.

These notes describe release 1.6 (commit 2cec6ec, layout r12b), a new layout
of the RTL with ``CONTROL.SYN_ONLY`` (Interface Specification, sections 5 and
10) and the repairs of the reset crossings and of the throughput. Its ports,
pins, outline and LEF are those of releases 1.4 and 1.5, and its timing
abstracts and scan chains are new (section 13). The layout holds 62 clusters
of spare cells for a metal-only ECO (section 12). The sign-off verdicts are
given in the README and run records full9 and r12.

2 Views
=======

``make handoff`` writes the views to ``build/handoff/`` from the final layout.
It does not run the layout flow, so ``make final`` must have run first. The
views are listed in the table below.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ftu.odb``
     - routed database
   * - ``ftu.gds``
     - layout merged with the standard cells' layouts. The SRAM macros are
       empty cells, because the kit has no SRAM layout.
   * - ``ftu.lef``
     - abstract with pins, supply pins and obstructions (sections 4, 9 and 10)
   * - ``ftu_fast_ss.lib``, ``ftu_fast_ff.lib``, ``ftu_slow_ss.lib``,
       ``ftu_slow_ff.lib``, ``ftu_shift_ss.lib``, ``ftu_shift_ff.lib``
     - timing abstracts of each mode at SS and FF
   * - ``ftu.v``
     - routed netlist without physical-only cells, for simulation and timing
   * - ``ftu_physical.v``
     - routed netlist with fill, tap and decap cells and supply connections,
       for layout against schematic at the top
   * - ``ftu_ss.spef``, ``ftu_ff.spef``
     - extracted parasitics at SS and FF
   * - ``ftu_fast.sdc``, ``ftu_slow.sdc``, ``ftu_shift.sdc``
     - constraints of each mode
   * - ``manifest.txt``
     - digest, size and source commit of every view

Copies of the LEF abstract and the six Liberty files are committed under
``views/``, so that the chip can take them from a checkout without building.

2.1 Parasitics and constraints
------------------------------

The SPEF is extracted as the sign-off timing extracts it, with the kit's rules
and the platform's via resistances. ASAP7 has one rule set, so the SS and FF
files hold the same extraction. Each SDC stands alone: the files that the mode
sources are resolved, and each port budget names as its reference pin the
register clock pin nearest the mean clock arrival at SS. The ports have no
driving cell in it, since the chip drives them with its own cells.

2.2 Timing abstracts
--------------------

Each Liberty view is written in a session of its own, from the routed database
with its parasitics and the mode's constraints with the 5% derates, but without
the driving cells, which would otherwise enter every arc. The library and the
cell are named ``ftu``. The views follow these rules:

* Setup, hold, recovery and removal values include the derates.
* Delay arcs do not include them, the clock tree paths among them. The chip
  applies its own 5% to this cell as to its other cells.
* Where two arcs join the same pins, the one with an ``sdf_cond`` holds the
  early delays, so that a timer takes it for hold.
* The reset pins reach the clear and preset pins of registers and are written
  with recovery and removal checks.
* Each clock pin carries its insertion delay as minimum and maximum clock tree
  paths, without derates.
* The area is that of the die, and the leakage is that of every cell and macro
  at the view's corner.

2.3 Abstract and LEF checks
---------------------------

``make handoff-check`` reads each abstract into a wrapper in place of the block
and compares the worst setup and hold slack at every port, and the earliest and
latest insertion delay at every clock pin, with the flat routed block timed by
the sign-off timer at the same corner. Both sides take the clocks and port
budgets of the limits, on the clock that the mode gives each port, the derates,
and the mode's constraints that name only ports. On the asynchronous ports
these constraints lose ``-ignore_clock_latency``, because an abstract holds
every time from its own clock pins. Paths that end at no register and no port
take no part on either side. A port fails when its slack differs by more than
the tolerance, or when it is timed on one side only.

The tolerance is 2.5 ps. It is the sum of two differences, measured on the
layout of the views. An abstract reproduces the timing of the timer that wrote
it within 0.01 ps at inputs, whose checks lie on its table points, and within
1.16 ps at outputs, whose loads of 4 and 10 fF fall between its load points.
That timer and the sign-off timer differ by up to 1.71 ps on the same flat
block, on scan inputs through about 0.9 ns of hold buffers, and by up to 1.11
ps on outputs. The larger sum, 2.27 ps for outputs, is rounded up to 2.5 ps,
which is 0.34% of the pll_a period.

A timed end is a register's data or asynchronous pin, or any pin that its
cell checks with a setup, hold, recovery or removal arc, such as a clock
gate's enable and test enable. Up to release 1.2 the flat side counted only
the first kind, so it read ``scan_en``'s hold in shift mode at the scan flops
(214.04 ps at SS, 48.77 ps at FF) and missed the clock gates' test enables,
whose clock arrives about 137 ps earlier; there the flat block gives 74.05 and
7.57 ps, within 0.92 and 0.49 ps of the shift abstracts (run record r08h,
release 1.2 layout). The abstract was right, and the check had failed it. All
six checks pass on releases 1.3 and 1.4.

A top should time ``scan_en``'s hold from the shift abstracts' arcs, which are
the clock gates' test-enable checks counted from the block's ``scan_clk`` pin.
On the release 1.4 views these gave 223.4 ps at SS and 50.2 ps at FF (the
flat block 222.4 and 49.7 ps, layout r09c, run full7; release 1.3: 203.0
and 37.9 ps); release 1.6's figures were not read out of its abstracts, whose
checks against the flat block pass within 2.5 ps;
the top adds its own
driver, input delay and clock arrival. The sign-off timer's figure for the flat
block (about 400 ps at SS in release 1.2) holds the block's own tester budget,
whose input delay counts from an engine register's clock pin through a BUFx2
driver, and does not apply to a top that drives ``scan_en`` from its own
logic. At FF the margin is small, so ``scan_en`` must not reach the block's
pin ahead of the ``scan_clk`` edge that it follows.

The same target compares the LEF with the final DEF: the die size, each pin's
layer and boxes, the supply pins on M8 and M9, obstructions that cover M1 to M7
but the pins and exactly the reserved stripes, and the block's own shapes, none
of which lies in a stripe or outside an obstruction or pin.

3 Floorplan
===========

The data flows from west to east. The regions of the block are given in the
table below.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - North clock strip
     - along the north edge, 2.18 um high, full width
     - SRAM clock leaf buffers of the north channels, logic
   * - North macro row
     - y = 204.34 to 288.34 um, 84 um high, from x = 25.293 to 169.053 um
     - banks 0 and 1, four macros each
   * - Middle band
     - 118.16 um high, full width
     - engines, hash, dispatcher, scanner, packer, register block, clock root
   * - South macro row
     - y = 2.18 to 86.18 um, 84 um high, split by the corridor
     - bank 2 west of the corridor, bank 3 east of it
   * - South clock strip
     - along the south edge, 2.18 um high, full width
     - SRAM clock leaf buffers of the south channels, logic
   * - South corridor
     - x = 88.188 to 106.158 um
     - clock, reset, register and scan control pins, clock muxes
   * - West strip
     - beside the rows, 25.293 um wide in the north and 16.308 um in the south
     - ingress FIFO
   * - East strip
     - as the west strip
     - egress FIFO and export registers

The two macros of a pair face each other across a 2.5 um channel. The macros
are turned so that their read data pins lie next to the middle band and their
clock, address and enable pins at the core edge, R0 and MY in the north row
and MX and R180 in the south row. Each channel's two clock pins take their
clock from a leaf buffer in the clock strip beside them. The SRAM clocks have
a sub-tree of their own from the core tree's root buffer, balanced on the
routed wires to arrive about 5 ps ahead of the mean arrival at their engine's
registers at SS.

4 Pins
======

The signal pins are placed by edge and in the order that the table below gives.
The LEF abstract gives each pin's exact box.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - Place
   * - West
     - ``desc_valid``, ``desc_ready``, ``desc_data[0]`` to
       ``desc_data[767]``, from south to north
     - M4 and M6 in turn, from M4
     - 770 pins from y = 2.2 to 288.3 um, one every 0.372 um
   * - East
     - ``exp_valid``, ``exp_ready``, ``exp_data[0]`` to ``exp_data[511]``,
       from south to north
     - M4 and M6 in turn, from M4
     - 514 pins from y = 2.3 to 288.3 um, one every 0.557 um
   * - South, corridor centre
     - ``pll_a`` west of the centre, ``pll_b`` east of it
     - M5
     - x = 97.164 and 97.260 um
   * - South, corridor west half
     - from the centre outward: ``clk_sel``, ``clk_io``, ``rst_io_n``,
       ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_we``, ``reg_addr[0]``
       to ``reg_addr[7]``, ``reg_wdata[0]`` to ``reg_wdata[31]``
     - M5
     - x = 97.07 down to 91.74 um
   * - South, corridor east half
     - from the centre outward: ``scan_clk``, ``scan_mode``, ``scan_en``,
       ``rst_core_n``, ``reg_ack``, ``reg_rdata[0]`` to ``reg_rdata[31]``
     - M5
     - x = 97.36 to 104.36 um
   * - South, west strip
     - ``scan_in[0]`` to ``scan_in[47]``, from west to east
     - M5
     - x = 2.03 to 13.79 um
   * - South, east strip
     - ``scan_out[0]`` to ``scan_out[47]``, from west to east
     - M5
     - x = 180.06 to 191.82 um

The south pins keep clear of the block's M5 straps. The chip should bring
``pll_a`` and ``pll_b`` to their neighbouring pins with matched routes, because
the block matches the two insertion delays only from its pins (section 6).

5 Clocks and modes
==================

The block takes five clocks, all asynchronous to each other, as the table below
shows. Hold uncertainty is 8 ps for every clock, and the timing derates are 5%
on cells and wires and 10% on the SRAM macros.

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Setup uncertainty
     - Use
   * - ``pll_a``
     - 1.35 GHz
     - 25 ps
     - core in fast mode
   * - ``pll_b``
     - 0.8 GHz
     - 35 ps
     - core in slow mode
   * - ``clk_io``
     - 1.0 GHz
     - 30 ps
     - descriptor and export ports
   * - ``clk_reg``
     - 200 MHz
     - 150 ps
     - register port
   * - ``scan_clk``
     - 100 MHz
     - 150 ps
     - every register in shift and capture

The core clock passes a glitch-free mux that selects pll_a or pll_b by
``clk_sel``, and a second one that selects scan_clk when ``scan_mode`` is 1. The
clk_io and clk_reg trees take scan_clk through plain muxes when ``scan_mode`` is
1. The modes and the static inputs that select them are given in the table
below.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_sel``
     - ``scan_mode``
     - ``scan_en``
     - Core clock
     - Views
   * - fast
     - 0
     - 0
     - 0
     - pll_a
     - Liberty at SS and FF, SDC
   * - slow
     - 1
     - 0
     - 0
     - pll_b
     - Liberty at SS and FF, SDC
   * - shift
     - any
     - 1
     - free, timed
     - scan_clk on all three trees
     - Liberty at SS and FF, SDC
   * - scan capture
     - any
     - 1
     - 0
     - scan_clk on all three trees
     - none (within shift)

Scan capture is not a sign-off mode of its own. Shift mode leaves ``scan_en``
free, so its views time the capture paths together with the shift paths, and
the project's own timing run also reports hold with the constraints of the
capture mode.

In the fast and slow modes every path between two of the asynchronous clocks
passes a synchronizer or a word that a synchronized pointer qualifies. Such a
path has a setup bound that ignores clock latency and no hold check. One path
is an exception to this. The clock status bit from the pll_b leg of the PLL mux
into the core's status synchronizer runs within pll_b in slow mode, so it is
timed for hold there and padded by the flow, and it is a crossing only in the
other modes. ``clk_sel`` and the three resets are asynchronous inputs.

6 Clock insertion delay
=======================

The insertion delay of a clock is its latest rise arrival at a register or
macro clock pin, counted from the block's pin without the chip's driver. The
figures, measured on the hand-off layout of release 1.6 (commit 2cec6ec,
layout r12b, run full9), are given in the table below.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Mode
     - Limit
     - SS
     - FF
     - Run
   * - ``pll_a``
     - fast
     - 380 ps
     - 367.6 ps
     - 230.6 ps
     - full9
   * - ``pll_b``
     - slow
     - 380 ps
     - 366.2 ps
     - 229.6 ps
     - full9
   * - ``pll_a`` against ``pll_b``, sink by sink
     - fast and slow
     - 25 ps
     - 1.4 ps
     - 1.0 ps
     - full9
   * - ``clk_io``
     - fast and slow
     - none
     - 254.5 ps
     - 168.2 ps
     - full9
   * - ``clk_reg``
     - fast and slow
     - none
     - 85.1 ps
     - 50.7 ps
     - full9
   * - ``scan_clk``, all three trees
     - shift
     - none
     - 297.9 ps
     - 194.8 ps
     - full9

The earliest arrivals of the same run are 344.5 ps (pll_a) and 343.1 ps
(pll_b) at SS, so the core domain spreads over 23.1 ps at SS and 21.4 ps at FF,
and scan_clk over the three trees over 23.1 ps at SS and 33.4 ps at FF. The
220 spare flops are sinks of these trees like any register. The SRAM clock
pins, behind their clock gates, lie inside the registers' window, 11.8 to
17.8 ps ahead of the mean of their engine's registers at SS (flow report).
Releases 1.4 and 1.5 had 376.3 ps (pll_a) and 375.1 ps (pll_b) at SS, release
1.3 357.8 and 356.3 ps, release 1.2 365.0 and 363.6 ps, release 1.1 363.7 and
356.5 ps, and release 1.0 355.3 and 347.8 ps.

The skew limit is 60 ps in each domain, and in shift mode over the sinks of all
three trees. Because pll_a and pll_b reach the same sinks through one tree, the
chip can balance its neighbours against one core latency in either mode.

7 Port budgets
==============

The block was closed to the port budgets in the table below, in the fast and
slow modes at SS and FF. Each external delay is counted from the clock edge at
the block's registers, taken at the register whose arrival is nearest the mean
arrival of that clock at SS. The chip must therefore balance clk_io and clk_reg
so that the parser, the export engine and the register master see the same
clock edge as those registers. The budgets assume that a ``BUFx2_ASAP7_75t_R``
cell drives every input.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - External delay, max
     - External delay, min
     - Load
   * - ``desc_valid``, ``desc_data``
     - clk_io
     - in
     - 400 ps
     - 0 ps
     -
   * - ``desc_ready``
     - clk_io
     - out
     - 400 ps
     - 0 ps
     - 4 fF
   * - ``exp_ready``
     - clk_io
     - in
     - 500 ps
     - 0 ps
     -
   * - ``exp_valid``, ``exp_data``
     - clk_io
     - out
     - 500 ps
     - 0 ps
     - 10 fF
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - clk_reg
     - in
     - 2.25 ns
     - 0 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - clk_reg
     - out
     - 2.25 ns
     - 0 ns
     - 4 fF
   * - ``scan_in``
     - scan_clk
     - in
     - 2.0 ns
     - 0 ns
     -
   * - ``scan_out``
     - scan_clk
     - out
     - 2.0 ns
     - 0 ns
     - 4 fF
   * - ``scan_en``
     - scan_clk
     - in
     - 2.0 ns
     - 0 ns
     -

The scan budgets apply in shift and capture. ``scan_en`` is a timed input in
shift mode: the top drives it from a register or tester channel on scan_clk,
changes it at most 2 ns and at least 0 ns after the mean scan_clk arrival at
the block's registers, and times it against the shift mode's Liberty view,
which carries its setup and hold arcs to scan_clk. Inside the block it reaches
every scan flop's SE pin and every clock gate's test enable through a buffer
tree held to the cells' 320 ps slew limit. In the fast and slow modes it is
held at 0 and has no timing arc. In shift mode the functional
ports have a bound of one scan_clk period and no hold check, and in the
functional modes the scan ports have the same.

8 Resets, scan entry and clock select
=====================================

The three reset pins are active low, asserted asynchronously and released
through synchronizers. Their minimum low pulses are 4 ns for ``rst_io_n``,
20 ns for ``rst_reg_n`` and 5 ns for ``rst_core_n``. At power-up the chip
asserts all three with the PLL clock of the chosen mode, clk_io and clk_reg
running, and may release them in any order. Each reset may also be applied
alone at any time. While ``rst_core_n`` is low the core clock is stopped. After
release the core stays in reset for 16 core edges and then clears its table,
which takes at least 2,048 core cycles at 4 banks (1.5 us in fast mode), before
``desc_ready`` rises. No port accepts a transfer while the logic behind it is in
reset, so the parser and the export engine need no reset order of their own.
What each reset loses is given in the Interface Specification, section 12.

``clk_sel`` may change at any time while both PLL clocks run, also back during
a switch. The core clock pauses, passes only whole pulses of one PLL clock at a
time, and settles on the clock that the last value of ``clk_sel`` selects. It
does so within four cycles of the other PLL clock followed by five of the
selected one after the last change, at most 9.2 ns at the specified clocks,
against a limit of 16 cycles of the slower PLL clock. For 400G configurations
the chip raises ``clk_sel`` and may power PLL A down 20 ns after the last
change, and PLL A must run and be locked again before ``clk_sel`` falls. The
same rule holds for pll_b with the directions exchanged. The steps of a switch
are given in the Interface Specification, section 13.

Scan mode needs no PLL. With both PLLs stopped, the chip holds ``rst_core_n``
low for at least 5 ns with ``scan_mode`` low, then raises ``scan_mode`` with
scan_clk running, waits 5 scan_clk cycles for the scan_clk leg of the core mux,
and releases ``rst_core_n``, after which shifting may start. The block has 48
chains from ``scan_in[i]`` to ``scan_out[i]``, each within one clock tree, and a
chain inverts the data at every flop. After a test session ``scan_en`` and then
``scan_mode`` fall while the selected PLL clock and scan_clk run, and all three
resets are applied before functional use.

9 M7 tracks left to the top
===========================

A third of the M7 tracks is left to the chip's north-south trunks. The stripes
sit on a column grid whose pitch is a quarter of a bank pair
(2 x 16.72 um + 2.5 um = 35.94 um, so 8.985 um). Each grid stripe is a third of
a column wide (2.994 um), and two narrower stripes lie at the west and east
edges. Every stripe runs the full height of the block. Their positions are
given in the table below, in um from the block's west edge, with k from 0 to 20.

.. list-table::
   :header-rows: 1

   * - Stripe
     - From x
     - To x
     - Width
   * - West edge stripe
     - 0.000
     - 1.113
     - 1.113
   * - Grid stripe k
     - 5.826 + 8.985 k
     - 8.820 + 8.985 k
     - 2.994
   * - East edge stripe
     - 193.232
     - 194.346
     - 1.114

The 23 stripes hold 1,018 of the 3,037 M7 tracks over the block (33.5%). In
them the block has no M7 shape and no via. Its M5 to M8 via stacks stand
between the stripes, and its M8 straps cross above them. Two copies abutted on
their west and east edges, mirrored or not, join their edge stripes into one
stripe of about 2.23 um centred on the common edge.

The LEF abstract obstructs M1 to M6 over the whole block except at the pins. On
M7 it obstructs the block except the 23 stripes, which it leaves open from the
south edge to the north edge, so that the chip's router sees their tracks free.
M8 and M9 carry only the supply pins.

10 Power
========

The block's grid has rails on M1 and M2, M5 straps across the rows and the
macros, and a mesh on M8 and M9. The mesh is given in the table below, with k
counted from 0.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a pair
     - VSS centre
     - VDD centre
     - Pairs
   * - M9
     - north-south
     - 1.6 um
     - 35.94 um
     - x = 4.493 + 35.94 k
     - x = 7.693 + 35.94 k
     - 6
   * - M8
     - east-west
     - 1.6 um
     - 8.985 um
     - y = 4.493 + 8.985 k
     - y = 7.693 + 8.985 k
     - 32

The supply pins ``VDD`` and ``VSS`` are the M9 straps, each over the full
height. The LEF abstract also gives each supply pin every M8 strap of its net,
which runs the full width, so the chip's grid can connect to either layer.

The power and IR drop figures of the block are given in the table below. They
come from run full7 (release 1.4, commit f6f9ffe), and they are estimates
because the SRAM has a typical view only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - Power on the testbench's sustained workload
     - none
     - 109.7 mW, of which 50.3 mW in the SRAMs and 0.33 mW in the spare
       cells (release 1.3: 109.1 mW; release 1.2: 161.3 mW and 100.6 mW)
   * - Static IR drop per rail at the typical corner (0.7 V)
     - 2.5%
     - 0.71% on VDD and 0.76% on VSS (release 1.3: 0.69% and 0.65%)

The static IR drop counts 2.5 mW for each SRAM (40 mW in all), as the
specification sets, and the power figure holds the same 40 mW. The rest of the
SRAMs' share, 10.3 mW in releases 1.3 and 1.4 against 60.6 mW in release 1.2, comes
from their typical view and is almost all clock pin energy, which the clock
gates now spend only in the macros' access cycles. The limit is counted from the block's own
supply pins. The drop in the chip's grid above those pins adds to it, so the
chip's budget for the grid that feeds the block must leave room for the
block's share.

11 Estimates
============

The figures in the table below rest on the SRAM's typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reason
   * - Timing of paths through the SRAM macros, in sign-off and in the Liberty
       views
     - the typical view is used at SS and FF with a 10% derate on its delays
       and checks
   * - Power on the workload
     - SRAM power from the typical view, activity from one workload
   * - Static IR drop
     - 2.5 mW for each SRAM, as the specification sets

12 Spare cells and metal-only ECOs
==================================

From release 1.4 the block holds spare cells for a change made in the metal
layers alone (Architecture, section 11). A top sees them only as cells of
the block: they add no port, no pin and no arc to the views.

12.1 The spares
---------------

There are 62 clusters, one at each centre of ``flow/spare_sites.tsv``,
placed fixed on the rows, 2,328 cells and 308.9 um2 in all (1.88% of the
standard-cell area, run record r09). Each cluster holds the cells of the
table below, all RVT, with every input tied to its cluster's TIELO and
every output open.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - A cluster
     - In all
   * - inv, buf
     - INVx2, BUFx4f
     - 4, 2
     - 248, 124
   * - nand2, nor2, nand3, nor3
     - NAND2x1, NOR2x1, NAND3x1, NOR3x1
     - 3, 3, 1, 1
     - 186, 186, 62, 62
   * - and2, or2
     - AND2x2, OR2x2
     - 2, 2
     - 124, 124
   * - aoi21, oai21, aoi22, oai22, ao22
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1
     - 2, 2, 2, 1, 2
     - 124, 124, 124, 62, 124
   * - xor2, xnor2, maj
     - XOR2x2, XNOR2x2, MAJx2
     - 2, 2, 1
     - 124, 124, 62
   * - sdfh_core, sdfh_io, sdfh_reg (scan flops)
     - SDFHx1
     - 4, or none in the clock strips
     - 152, 64, 4
   * - tie low, tie high
     - TIELOx1, TIEHIx1
     - 1, 1
     - 62, 62

The clusters lie in every region: 17 in the ingress strip, 11 beside the
egress FIFO, 6 or 7 at each engine, 4 at the packer, one each at the hash,
the register block and the clock muxes in the south corridor, and seven in
the clock strips along the north and south edges, which hold no flops. No
point of a standard-cell row lies farther than 20.0 um from a cluster's
cells (21.7 um from its centre). Each spare flop is clocked from the
ungated root of the tree of the registers around it, so an ECO never
touches the clock tree; the spare flops are off the scan chains, their scan
input and enable tied, so the chains are those of the registers alone, and
a spare flop that an ECO takes into use is not scanned unless the ECO
stitches it in.
Names are ``spare_NN_KIND_I`` and ``spare_NN_tielo`` or ``spare_NN_tiehi``
on the nets ``spare_NN_lo`` and ``spare_NN_hi``; ``make measure`` lists
every cluster with its place, cells and region.

12.2 Running a metal-only ECO
-----------------------------

An ECO starts from the block's built base (``make final``, or ``make
signoff``) and a change list ``eco/NAME.eco``, whose format is given in
eco/README.rst: new cells by function with the design's nets on their pins,
and load pins moved from one net to another. Then:

.. code-block:: text

    make eco ECO=NAME THREADS=8
    make eco-signoff ECO=NAME THREADS=8

The first maps each new cell to the nearest free spare of its kind, takes
its inputs off the tie net, makes the connections and reroutes the touched
nets alone, with no cell placed, moved, resized, added or removed, and
leaves the database, DEF, netlist, GDS and SPEF in ``build/flow/eco/NAME``
with the mapping in ``eco.rpt``. It stops before any edit on a change that
asks for a kind or count of spares that the base does not have, and fails
on any router violation or on any cell whose master or place differs from
the base. The second builds the ECO's own copy of the sources and its
netlist, runs the block's own measurements and netlist simulations on the
variant, and judges it with ``signoff run signoff/ftu_eco.toml -D eco=NAME``,
which holds it to the block's limits and settings and compares it with the
base (``[frozen]``: base layers, ports, pins, pin order and outline kept). An ECO
that changes the function gives its RTL and test change as the patch
``eco/NAME.patch``, which make applies to that copy, so the bench and the
equivalence checks take the changed RTL (Boatbill-FTU change lists, section
5). The hand-off views are built again from the variant. The LEF stays the
base's, since no pin moves, and the ECO commits its own timing abstracts in
``views/NAME/``, which the ECO's sign-off holds to the built ones; a top
takes the new abstracts with the same LEF.

The trial ECO of run record r09 (an inverter pair in a register read-back
bit, function unchanged) took 70 s to the GDS and SPEF on 4 threads.

12.3 scan_en hold at the scan flops
-----------------------------------

Under the block's own shift constraints (the tester budget, counted from the
mean clock arrival at the registers) ``scan_en``'s worst hold at the scan
flops' SE pins is 664.4 ps at SS and 295.1 ps at FF on release 1.6, and at
the clock gates' test enables 491.6 ps and 232.3 ps (run full9; release 1.4:
542.8, 245.9, 516.1 and 236.9 ps, run record r09). These are
the block's figures for its own tester, whose input delay counts from the
registers' mean clock arrival. A top times ``scan_en`` from the shift
abstracts' arcs instead, which gave 223.4 ps at SS and 50.2 ps at FF from
the block's ``scan_clk`` pin on release 1.4 (section 2.3).

13 Release 1.6
==============

Release 1.6 is a new layout (Architecture, sections 6 and 12). A top that
took release 1.5 takes it as the table below gives.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6
   * - Function
     - ``CONTROL.SYN_ONLY`` as in release 1.5. An io reset loses at most 12
       beats on the egress side, and the export and the core side of the
       register crossing enter the io and reg resets two or three core edges
       after the pin falls (Interface Specification, section 12).
   * - LEF, pins, outline
     - those of releases 1.4 and 1.5 (``views/ftu.lef``), byte for byte
   * - Timing abstracts
     - ``views/ftu_MODE_CORNER.lib``, built from layout r12b
   * - Netlist, GDS, SPEF
     - ``build/handoff/`` (section 2)
   * - Scan
     - 48 chains; the longest holds 515 flops (release 1.5: 498), so a
       pattern set needs 17 more shift cycles for each load
   * - Build
     - ``make signoff``; no ECO is applied

Since the layout is new, a top times the block again with these abstracts.
Against release 1.5's, 5,061 of the 5,661 tables of the fast mode at SS
differ by more than 2.5 ps at equal indices
(``scripts/diagnose/abstract_diff.py``). The largest are the reset pins'
recovery constraints against the core clocks (``rst_io_n`` against pll_a by
359 ps, ``rst_core_n`` by 164 ps and ``rst_reg_n`` by 139 ps), since the io
and reg resets now also reach the synchronizers of their core-clock copies,
and the output transitions of ``reg_rdata``, ``reg_ack`` and ``exp_valid`` at
the largest load index (up to 342 ps).
