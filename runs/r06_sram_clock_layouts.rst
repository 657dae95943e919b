=====================================================================
Run r06: Turned macros, SRAM clock sub-tree, confirm flops, root trim
=====================================================================

1 Purpose
=========

The layouts of this record take two fixes of run record r05 onto one layout.
The first turns the macros so that read data faces the middle band (r05f).
The second fixes the confirm flops of the clock mux legs beside their gates
(r05d). Each fix alone had moved the core skew past 60 ps, because the SRAM
clock hookup was chosen on placement estimates. The layouts here build the
SRAM clocks as a sub-tree of their own, balanced on the routed wires, and
close the rise-to-fall sum with a deeper root trim.

All layouts ran from the netlist of the frozen RTL to the routed DEF. Most ran
on four threads beside the release run of release 1.0. Several stopped at the
clock tree stage, where the sub-tree's estimate already showed the cause, and
these were not routed. The whole sign-off command ran on none of them.

2 Layouts
=========

The layouts are listed in the table below in the order they ran. The lead is
the mean time by which the SRAM clocks arrive ahead of their engine's
registers at SS (flow report). Skew is the core tree's at SS. Overflow is
counted at global route, in gcell edges.

.. list-table::
   :header-rows: 1

   * - Layout
     - SRAM sub-tree and other changes
     - Lead, estimate / routed
     - Skew
     - Setup / hold
     - Overflow
     - Outcome
   * - r06a
     - trunk from the root buffer, BUFx2 chain, repeater, centre, hubs,
       channel buffers, BUFx8 leaves in a 1.62 um strip; clock slew limit
       90 ps in the constraints
     - +11.9 / -44.6 to +12.0
     - 56.6 ps
     - +57.9 / +7.2
     - 4
     - rejected: the strip's rows were cut, the leaves were legalized up to
       90 um from their pins (147 ps slew), and the tree's slew aim rose to
       69 ps
   * - r06b
     - strip 2.16 um, slew aim held at 37.5 ps; trunk from the scan mux
       output; then with a repeater; then channel buffers without leaves
     - -48 / not routed; -0.9 / not routed; -50 / not routed
     - not read
     - not read
     - not read
     - rejected at the clock tree stage: each reached the SRAMs after the
       registers
   * - r06c
     - tap searched in the free tree; then the tap on the root buffer, the
       trunk buffer beside it and a BUFx4f chain at the centre
     - +16.1 / -40.7; -5.5 / not routed
     - not read
     - not read
     - not read
     - rejected: the first trial hung the sub-tree on the scan mux output and
       slowed the estimate of the whole tree by 60 ps; the second was late
   * - r06d
     - as r06c, with the sub-tree's nets at twice the width and spacing
     - +16.6 / +0.6, +4.0 after the balance
     - 18.4 ps
     - +51.7 / +7.9
     - 6
     - rejected: the chain cell's input slew was 97 ps, over the 90 ps limit
   * - r06e
     - chain replaced by a repeater half way up the corridor, lead target
       5 ps, root trim of two swaps
     - +23.5 / +3.7
     - 17.2 ps
     - +22.1 / +8.0
     - 12
     - kept, with the root trim of three swaps (r06g)
   * - r06g
     - r06e on eight threads from an empty build, root trim of three swaps
     - +23.5 / +3.7
     - 17.2 ps
     - +22.1 / +8.0
     - 12
     - release 1.1 layout (flow scripts of d58bfd5)

3 SRAM clock sub-tree
=====================

Each macro's clock pin takes 25 fF. Turned, the pin lies at the core-edge end
of its channel, 84 um from the mouth. A channel buffer at the mouth that drove
the two pins over the macros reached them 126 ps after its own output (r06b).
Each channel therefore has a leaf buffer in the clock strip beside its pins,
and the channel buffer drives only the leaf's input. Row cutting keeps no rows
beside a macro in a band of two rows or fewer. The 1.62 um strip of r06a lost
all its rows to the 1 um halo. The 2.16 um strip keeps four.

The engines' registers sit behind their clock gates, about 200 ps below the
core tree's root buffer. The only nets of the free tree are the scan mux
output, the root buffer's output and one leaf net. The sub-tree has to reach
both macro rows from the corridor. It is a trunk buffer, a repeater, a centre
buffer, two hubs, eight channel buffers and eight leaves, with long wires
between them. So it takes about as long as the gated trees. Every way of
feeding it that was tried reached the SRAMs after the registers on estimates:
from the scan mux output, with a BUFx2 or BUFx4f chain, with the chain at the
centre, or without leaves. The exception was the design with double width
and spacing on its nets. That rule lowers the long wires' resistance, and the
estimates then put the SRAMs 22 ps earlier (r06d).

The routed wires put the SRAMs 16 to 20 ps later than the estimates did in
r06d and r06e. The placement estimate of the sub-tree is therefore not
what sets the lead. The routed balance (flow/sram_balance.tcl), run before the
routed repair, times every set of Vt flavours of the trunk, the repeater, the
centre buffer and the two hubs together, 81 sets, and keeps the one nearest
the lead target. The cells are SLVT, so the balance can only delay the
SRAMs. On r06e the routed lead was 3.7 ps, under the 5 ps target, and no set
was taken.

In r06e and r06g, at SS, the sixteen SRAM clock pins arrive from 4.4 to
13.8 ps ahead of their engines' register means (flow report of the routed
layout). That is inside the registers' own 19.3 ps window, so the core skew is
the registers' spread. The trunk wire's 97 ps slew into r06d's chain cell went
with the chain. The worst clock slew of r06e is 69.7 ps at SS, at the first
buffer behind bank 0's clock gate.

With the 5 ps lead, setup at SS is +22.1 ps in the fast mode, on the read path
from bank 0's macro 0 to the engine's overflow register. Release 1.0, whose
SRAM clocks led by 20 to 34 ps, had +45.7 ps. The read data's launch counts
the sub-tree's own 208 ps from the root buffer under the late derate, against
the registers' 180 ps under the early one. Hold is +8.0 ps at FF, as before.

4 Rise-to-fall sum
==================

With the confirm flops beside their gates and the macros turned, the root trim
of up to two swaps left 0.33 ps on r06e (pick: pll_a's port buffer to LVT, the
scan mux's inverter to RVT). Before more Vt trims, the first mux's own cells
were timed in other drive strengths on the routed layout of r06d, one cell at a
time, at the slews that they see there, each with the four figures. These
timings were what-ifs with the timer and built no layout:

- No single change of size or Vt of a clock root cell brought all eight
  figures within 0.3 ps. The best single change reached 0.37 ps.
- The best pair, added from the single changes, came to 0.31 ps. It was a
  size change of a leg gate in each mux (ICGx4DC and ICGx2p67DC, LVT), a
  change to the clock mux wrapper's cells.

The scan mux adds about +0.6 ps at SS and +0.2 ps at FF to each PLL's sum. The
first mux takes pll_a to -0.44 ps and pll_b to -0.33 ps at SS, and to -0.17
and +0.15 ps at FF. No size of a mux cell changed these figures in the
ratio that closing both corners needs.

The root trim of every set of up to three swaps (835 sets in each of the four
runs, 2.5 minutes on eight threads) reached 0.30 ps on r06e. It takes pll_a's
port buffer to LVT and the scan mux's gate and merge gate to RVT::

    Root pick: worst shift 0.45 ps measured, 0.30 ps with 3 swaps, figures -0.24 0.06 -0.12 -0.09 -0.30 0.01 0.16 0.19

The binding figure is pll_b's first mux at SS, -0.297 ps. The flow takes the
three-swap trim (tools/layout.mk). On r06g the switching simulation at SS
gives 370.051 ps at the first mux output and 370.275 ps at the root. At FF it
gives 370.219 ps at both. Every switch ends within 5.92 pll_b cycles, and none
of the changed-back selects leaves a short pulse.

5 Leaf pulse
============

The switching bench's leaf check measures both phases, and its figure is the
low phase. It is 357.1 ps at SS and 359.3 ps at FF on r06g, against 359.3 and
360.9 ps in release 1.0. By the timer on the routed tree of release 1.0, each
tree buffer passes the falling edge about 1 ps slower than the rising one,
about +10 ps over a root-to-leaf path at both corners. That widens the high
phase and narrows the low one.

A tree whose cells cancel the difference was first sought among the kit's
buffers, in a what-if on the routed tree of release 1.0 with the same
topology, judged by the modelled pulse and the insertion delay:

- At FF every buffer of the kit has a fall-minus-rise of +0.3 to +2 ps at the
  tree's slews and loads, so no mix cancels both corners.
- The lists within the 25 ps of insertion that the bound leaves gained at most
  1.4 ps at SS and 0.3 ps at FF, and most cost skew.
- An all-RVT tree gained 5 ps at SS and cost 126 ps of insertion.

The best of those lists, BUFx6f in place of BUFx8 with BUFx12f and BUFx16f
(all SLVT), was then built at the clock tree stage on the release 1.1
placement. Timed on placement estimates without derates, the high phase at
the 16,421 core registers grew by 9.4 ps on average at SS (5.0 to 14.0),
against 11.2 ps (5.0 to 16.0) with release 1.0's list. But the tree builder's
latency rose from 363.8 to 378.4 ps to 397.6 to 408.5 ps. That is 34 ps more,
which takes pll_a's insertion past its 380 ps bound. Release 1.0's buffer list
stays, and row switch-leaf-pulse keeps the figure.

6 Floorplan check
=================

The floorplan check follows the turned macros and the strips. It checks the
orientations (R0 and MY north, MX and R180 south), the clock pins at the core
edge, and the rows 2.16 um off the core edges with four rows beyond the halo.
On the placed layout of r06g it passes every item. On the routed DEF of
release 1.0 it fails three items: orientation, facing and edges.

7 Global route
==============

The global route of r06g ends with 12 tracks over on 12 gcell edges, each one
track over its derated capacity, with 0 edges short of tracks. They lie at the
mouths of bank 2's south channels (y = 84 to 86 um), on the SRAM-facing nets
there. Its global-route wire is 1,087,886 um.

Release 1.0 ended with 1,421 tracks on 1,305 gcell edges, also with 0 edges
short of tracks, and 1,205,811 um of wire. The earlier records counted that
as 1,421 edges. Detailed routing of r06g ends with 0 markers.
