==========================================================
Run r05: Mux legs, scan clock legs, root trim and overflow
==========================================================

1 Purpose
=========

The layouts of this record follow the change of the glitch-free clock mux to
four flops a leg (commit 9b51ca7). They close the scan_clk skew over the three
trees and the hold exception on the clock status path, try the rise-to-fall
sum at the mux outputs, and find the cause of the global-route overflow. Each
ran from netlist to the final DEF and GDS on eight threads in six to eight
minutes, and the own measurements (``make measure``) ran on each final DEF.

2 Layouts
=========

The layouts are listed in the table below in the order they ran. Setup is the
fast mode's worst slack at SS and hold the worst over the three modes at FF,
both from the flow gate. Skew is the core tree's at SS, scan skew that of
scan_clk over the three trees in shift at SS, and shift the worst rise-to-fall
sum at a mux output (ps).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup / hold
     - Skew / scan skew
     - Shift
     - Overflow
     - Outcome
   * - r05a
     - new mux legs, scripts of main
     - +48.0 / +7.7
     - 45.1 / 45.1
     - 0.55
     - 1,421
     - base
   * - r05b
     - scan legs by windows, case analysis off the io and reg muxes' scan_clk
       pins, clock status path timed in slow mode
     - +60.9 / +7.0
     - 70.4 / 70.4
     - 0.42
     - not read
     - rejected, see section 3
   * - r05c (commit a4ebcba)
     - r05b with the case analysis kept and a leg buffer always, root trim
     - +48.0 / +7.7
     - 45.1 / 45.1
     - 0.37
     - 1,421
     - kept
   * - r05d
     - r05c with the confirm flops fixed beside their gates like the other
       leg flops
     - +38.9 / +7.5
     - 69.9 / 69.9
     - 0.28
     - not read
     - not taken, see section 5
   * - r05f
     - r05c with the macros turned, read data next to the middle band
     - +38.8 / +8.0
     - 66.4 / 67.1
     - 0.35
     - 2
     - not taken, see section 6

3 Scan clock legs
=================

Each scan_clk leg of the io and reg muxes had a chain of delay buffers that
matched its tree's mean scan_clk arrival to the core tree's mean. The reg
tree is a point (0.6 ps wide), and the core window holds the SRAM clock pins
about 30 ps ahead of the registers, so equal means left the reg tree outside
the window and gave 62.8 ps over the three trees. The chains now put the middle
of each window on the middle of the core window, and every leg keeps at least
one buffer, so that the fast and slow modes' constant on the mux's scan_clk pin
holds that pin's own net and not the scan_clk net of the core mux's leg flops.
The flow's tree step reports the windows::

    CTS post: scan_clk window of the core tree  280.8 to  323.3 ps
    CTS post: scan_clk leg of u_clocking.u_io_mux     1 buffers,  22.4 ps for   8.9 ps, window  307.1 to  324.0 ps
    CTS post: scan_clk leg of u_clocking.u_reg_mux   10 buffers, 189.9 ps for 180.7 ps, window  311.0 to  311.4 ps

r05b also took the constant off those pins, since the timer already follows
scan_mode through the AO22 cells. That one change of the functional
constraints moved the timing-driven placement, and the clock tree that followed
came out 14 ps later and 70.4 ps wide at SS. r05c keeps the constant and
builds the same tree as r05a. The own measurement on r05c::

    shift SS  scan_clk  23151 sinks    251.0 to  296.2 ps   skew   45.1 ps
    shift FF  scan_clk  23151 sinks    161.1 to  197.8 ps   skew   36.7 ps

4 Clock status path
===================

The hold exception on the path from the PLL mux's pll_b leg into the core's
clock status synchronizer is gone in slow mode, where both ends run on pll_b.
The routed repair now also pads hold in slow mode, and the path that stood at
-164 ps at FF without the exception meets hold with the rest (+7.7 ps at FF in
slow mode, flow gate of r05c). In the fast, shift and capture modes it stays a
crossing with its setup bound.

5 Rise-to-fall sum at the mux outputs
=====================================

A whole pll_a pulse has 0.37 ps above the 370 ps floor, and the specification
allows 0.3 ps of summed fall-minus-rise delay from each PLL pin to each mux
output at SS and FF. The figure moves by tenths of a picosecond with the wiring
of the root cells from one layout to the next (0.46 ps at the second mux in
full2, 0.55 ps at the first mux in r05a). On r05a the binding figures were the
first mux at SS (-0.55 ps for pll_a, -0.35 ps for pll_b) and the second mux for
pll_b at FF (+0.30 ps). The SS and FF figures of pll_b's first mux lie 0.50 ps
apart, so a change that moves both by the same amount cannot bring both within
0.3 ps.

The root trim (flow/root_trim.tcl and flow/root_pick.tcl) times every set of
up to two Vt swaps among the nine root cells on the routed layout, with the
same footprint and pins, so no wire moves. The sums do not add from swap to
swap, because a swap changes the slew into the next cell: a set that the
single changes foretold at 0.28 ps measured 0.57 ps. On r05c the trim takes
pll_a's port buffer to LVT::

    Root pick: pll_a_buffer to BUFx3_ASAP7_75t_L
    Root pick: worst shift 0.55 ps measured, 0.37 ps with 1 swaps, figures -0.37 0.18 -0.12 0.04 -0.36 0.19 0.15 0.30

Every set of up to three swaps, timed on the same routed layout (835 sets in
each of the four runs), reached 0.35 ps at best, and the turned layout r05f
0.35 ps. A fixed load behind the second mux's inverter, the remedy for full2's
figure, was not tried, since that output no longer binds (0.19 ps at SS, 0.30
ps at FF).

The cause lies ahead of the first mux. The clock root script fixed the sync,
enable and on flops of each leg beside the leg's gate, but the new confirm
flops were left to the placer, which put pll_a's a few rows away on the
port buffer's net. Fixed beside their gates (r05d), the trim reached 0.28 ps,
with pll_a's first-mux sum at -0.20 ps at SS::

    Root pick: worst shift 0.41 ps measured, 0.28 ps with 2 swaps, figures -0.20 -0.09 -0.11 -0.06 -0.06 0.05 0.23 0.28

That change of the placement's start also moved the clock tree. The core
registers' arrivals spread over 33 ps at SS instead of 20, and four SRAM clock
pins came out late (366 to 369 ps) while others stayed near 304 ps, so the core
skew rose to 69.9 ps against 60. r05d was not taken. The SRAM clock hookup is
chosen on placement estimates of the tree's wires, whose error on routed wires
here reached 30 ps, and the 30 ps lead of the SRAM clocks leaves only 30 ps of
the 60 ps skew bound to the registers. Release 1.0 keeps r05c, whose sum is
0.37 ps and whose pll_a pulse at the first mux output is 369.92 ps in the
switching simulation at SS.

6 Global-route overflow
=======================

The overflow of r05a and r05c lies on M6, by one track on most of its gcell
edges (capacity 6, demand 7), in three places: over the north-west and
north-east macro pairs of banks 0 and 1 and over the south macros of bank 2
beside the corridor. The nets there are the SRAMs' read data (for example
``g_bank[2]...u_macro rd_out[7]``). In R0 the macro's read data pins lie at the
bottom of its pin edge, and the macros were turned with the clock end at the
middle band, so the read pins lay 47 to 84 um down the 2.5 um channel. Each
read bit selects among the bank's four macros, and the placer put these loads
in the strips and the corridor at the core edge, level with the pins: 381 of
bank 0's read-data loads lay between 20 and 40 um in x and above 270 um in y.
Their nets then crossed the macros on M6.

The derated capacity is the cause of the count, not a lack of tracks. The
platform takes a quarter off every layer, which leaves 6 of 8.9 M6 tracks in a
0.57 um gcell, and the router reports each iteration with "0 edges short of
tracks"; detailed routing then finished with no marker. Turning the macros so
that read data lies next to the middle band (r05f) cut the overflow from 1,421
to 2 gcell edges and the global-route wire from 1,205,811 to 1,077,960 um.
r05f was not taken, because the SRAM clock pins
then sit at the core edge, 84 um up each channel from their buffers at the
mouth. Their arrivals came out 45 to 60 ps ahead of the engines' registers
instead of 30 ps, which took the core skew to 66.4 ps at SS, and their clock
slew to 107 ps. Turning the macros needs the SRAM clock hookup to be balanced
on the routed wire, which is left open.

7 Not run
=========

The whole sign-off command ran on none of these layouts. The switching, scan
and four-state netlist simulations ran only on the layout that was kept.
