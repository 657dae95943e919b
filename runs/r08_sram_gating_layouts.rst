=================================
Run record r08: SRAM clock gating
=================================

1. Estimate before layout
=========================

Release 1.2 took 161.3 mW on the sign-off workload in run full5, and 100.6 mW
of it in the sixteen ``fakeram_256x128`` macros. The macro's Liberty charges
1.345 pJ on each edge of ``clk`` with no condition on ``ce_in``, so every
macro pays its clock pin in every core cycle, whether it is accessed or not.
The next release gates each macro's clock with an integrated clock gate whose
enable is the macro's access enable in engine stage E5 (``g_macro[m].enable``,
high in the cycles that read or write the macro). The clock pin then sees one
pulse for each enabled cycle. This section estimates the saving from the
workload's access counts, before any layout. The 2.5 mW a macro that the
limits add for static IR drop (40 mW in all) is a budget, and gating does not
change it.

1.1 Method
----------

A probe module (``sim/ftu_sram_access_probe.sv``) is bound into every update
engine. At each rising edge of the engine's core clock it samples each macro's
enable as the macro and a gate's latch see it, before the edge, and counts the
cycle as an update read, a scanner read, an update write, a scanner write or a
clear write. It also checks in every cycle that the enable equals the OR of
these access kinds (no mismatch in any macro), and records the time for which
each enable is high. The RTL and the testbench are unchanged.

``scripts/measure/sram_gating.py`` builds the RTL, the testbench and the probe
in Verilator with the sign-off bench's options and runs the workload with the
power check's arguments::

    python3 scripts/measure/sram_gating.py /var/cache/boatbill/full6/signoff/release
    build/sram_access/obj/bench +verilator+seed+1 +test=workload +period_ns=0.7407

The run printed the same seed (-626394488) and the same closing check as the
netlist activity run of run full5 (9,400 descriptors, 3,475 records, 277
samples, BENCH PASS). All figures in this section marked "r08 script" come
from this script at commit 25aec01. Figures marked "run full5" are read from
that run's activity, power and report files. The script's first run, at
commit 1bff207, stopped with exit code 1, because it took the probe's closing
lines for the bench's last line. Commit 25aec01 reads the verdict ahead of
them. Given a release folder that does not exist, the script stops with exit
code 1 on the missing activity file.

1.2 Window
----------

The sign-off configuration sets no power window, and run full5's activity run
was given none, so the power check counts the whole workload run. The window
is 0 to 10,535.77 ns (run full5's ``workload_ns``), and it holds 14,159 rising
edges of the core clock (r08 script). The first edge comes at 44 ns, and 16
edges fall in core reset, in which no enable was high. The macro clock pins'
toggle rate in run full5 (2.6877e9 per second) gives the same 14,159 cycles
over the window.

1.3 Counts
----------

The counts for each macro over the window are given in the following table
(r08 script). Duty is the share of the 14,159 core cycles in which the enable
is high. "RTL high" is the share of the window's time in which it is high,
and "Netlist ce_in" is the static probability of the macro's ``ce_in`` pin in
run full5's activity file.

====================  ==========  ==========  ===========  ===========  ============  =======  ======  ========  =============
Macro                 Upd. reads  Scan reads  Upd. writes  Scan writes  Clear writes  Enabled  Duty    RTL high  Netlist ce_in
====================  ==========  ==========  ===========  ===========  ============  =======  ======  ========  =============
g_bank[0].g_macro[0]         651         256          651          256           256     2070  0.1462    0.1456         0.1456
g_bank[0].g_macro[1]         563         256          563          256           256     1894  0.1338    0.1332         0.1332
g_bank[0].g_macro[2]         588         256          588          256           256     1944  0.1373    0.1367         0.1367
g_bank[0].g_macro[3]         557         256          557          256           256     1882  0.1329    0.1324         0.1324
g_bank[1].g_macro[0]         584         256          584          256           256     1936  0.1367    0.1362         0.1362
g_bank[1].g_macro[1]         586         256          586          256           256     1940  0.1370    0.1364         0.1364
g_bank[1].g_macro[2]         678         256          678          256           256     2124  0.1500    0.1494         0.1494
g_bank[1].g_macro[3]         551         256          551          256           256     1870  0.1321    0.1315         0.1315
g_bank[2].g_macro[0]         624         256          624          256           256     2016  0.1424    0.1418         0.1418
g_bank[2].g_macro[1]         583         256          583          256           256     1934  0.1366    0.1360         0.1360
g_bank[2].g_macro[2]         579         256          579          256           256     1926  0.1360    0.1355         0.1355
g_bank[2].g_macro[3]         533         256          533          256           256     1834  0.1295    0.1290         0.1290
g_bank[3].g_macro[0]         600         256          600          256           256     1968  0.1390    0.1384         0.1384
g_bank[3].g_macro[1]         546         256          546          256           256     1860  0.1314    0.1308         0.1308
g_bank[3].g_macro[2]         618         256          618          256           256     2004  0.1415    0.1409         0.1409
g_bank[3].g_macro[3]         559         256          559          256           256     1886  0.1332    0.1326         0.1326
total                       9400        4096         9400         4096          4096    31088  0.1372
====================  ==========  ==========  ===========  ===========  ============  =======  ======  ========  =============

Each update is one read-modify-write, so update reads equal update writes,
and their total equals the workload's 9,400 descriptors. The scanner's part
is the same in every macro: 256 clear writes after core reset, which skip the
read, and one aging pass of 256 reads and 256 writes. An aging operation
writes back every bucket that it reads, idle or not, so 4,096 of the 31,088
enabled cycles write an unchanged word.

The RTL's high time agrees with the netlist's static probability of ``ce_in``
to four places in all sixteen macros. The cycle duty is 0.4% higher, because
the window holds 44 ns before the first edge and the bench's period is 741 ps
at its 1 ps resolution (14,159 x 0.741 ns is 99.6% of the window).

1.4 Estimate
------------

The clock pin of one ungated macro takes 2 x 1.345 pJ x 14,159 / 10,535.77 ns
= 3.615 mW over the window (r08 script), or 3.63 mW at a steady 1.35 GHz. Run
full5's power table gives each macro 3.629 mW of internal power, of which the
clock pin is 3.615 mW and the rest comes from the 0.013 pJ toggles of its
signal pins. Gated, a macro's clock pin takes 2 x 1.345 pJ x enabled cycles
/ 10,535.77 ns, which is 0.468 to 0.542 mW for the sixteen macros (3.63 mW x
duty gives 0.4% more).

The totals are given in the following table. Block power is run full5's
161.30 mW less the saving, before the gates' own power.

====================================  ===============  ========  ===========  ==============
Case                                  SRAM clock pins  Saving    Macro power  Block power
====================================  ===============  ========  ===========  ==============
Release 1.2, ungated (run full5)      57.84 mW         none      100.61 mW    161.30 mW
One gate a macro, 16 gates (r08)      7.94 mW          49.90 mW  50.70 mW     111.39 mW
One gate a pair, 8 gates (r08)        15.87 mW         41.97 mW  58.64 mW     119.33 mW
====================================  ===============  ========  ===========  ==============

The gates' own power is a rough figure. The r08 script runs OpenSTA's power
report on a netlist of the gates alone, with the SLVT typical Liberty that the
power check uses, the core clock at 0.7407 ns, 20 ps input slew, each gated
clock loaded with 25 fF of macro pin and an assumed 5 fF of wire (55 fF for a
pair), and each enable toggling twice in each enabled cycle. The clock tree
buffers that the gates replace or add are not counted. The results are given
in the following table.

==================  ========  ===========  ===============  =======
Cell                Gates     Internal     Gated net        Leakage
==================  ========  ===========  ===============  =======
ICGx2_ASAP7_75t_SL  16        0.018 mW     0.044 mW         0.001 mW
ICGx3_ASAP7_75t_SL  16        0.019 mW     0.044 mW         0.001 mW
ICGx4_ASAP7_75t_SL  16        0.020 mW     0.044 mW         0.001 mW
ICGx2_ASAP7_75t_SL  8         0.012 mW     0.080 mW         0.000 mW
ICGx4_ASAP7_75t_SL  8         0.014 mW     0.080 mW         0.000 mW
==================  ========  ===========  ===============  =======

Sixteen gates therefore take about 0.02 mW internal, and under 0.1 mW with
their gated nets, which is small beside the 49.9 mW saved. The gated nets
switch less than the ungated SRAM clock nets of release 1.2 do today.

1.5 One gate a macro or one a pair
----------------------------------

A pair is the two macros of a bank that face each other across a channel
(``g_macro[0]`` with ``g_macro[1]``, ``g_macro[2]`` with ``g_macro[3]``). Its
enable is the OR of both macros' enables. Within an engine at most one macro
is accessed in any cycle, and no pair had both enables high in any cycle of
the window (r08 script). A pair's duty is therefore the sum of its two
macros' duties (0.266 to 0.282), and each enabled cycle clocks both macros,
one of them idle. One gate a pair leaves 15.87 mW on the SRAM clock pins,
twice the 7.94 mW of one gate a macro, and saves only about 0.01 mW of gate
power. One gate a macro is the better choice by 7.9 mW.

1.6 Not checked
---------------

No gate was added to the RTL, and no layout, netlist simulation or power
check ran with the gates. The enable's setup to the gate's latch, the gates'
place in the SRAM clock sub-tree and the insertion delay that they add were
not examined. The estimate assumes that the power check charges the macro's
clock pin on the gated edges only, as it charged every edge in run full5. The
write-back of unchanged buckets by the aging scan (4,096 cycles, about 1.0 mW
after gating) was not examined further.

2. Layouts
==========

Each layout ran the whole flow from the gated RTL (commit 459bc28) on eight
threads. What section 1.6 left unchecked, the gates in a layout, their
enables' timing and the power check with them, is taken up here. The lead is the mean time by which the SRAM clocks arrive ahead of
their engine's registers at SS: "estimate" after the tree on placement
estimates, "routed" by the routed balance (flow report). Sign-off figures come
from ``signoff run signoff/ftu.toml --only electrical,slack,power`` on the
routed layout, own figures from ``make measure``.

.. list-table::
   :header-rows: 1

   * - Layout
     - SRAM sub-tree
     - Lead, estimate / routed
     - Sign-off, fast SS setup / FF hold / power
     - Own measurement
     - Outcome
   * - r08a
     - the gates in place of the leaf buffers, one SLVT BUFx16f channel
       buffer driving both gates of a channel; root trim of three swaps
       (flow scripts of commit 8619a83)
     - +28.9 / +6.3 ps (-6.3 to +11.4)
     - +14.4 ps / +6.8 ps / 108.9 mW; electrical passes in all modes
     - clock slew 92.0 ps at FF on two gates' clock pins, over 90 ps;
       rise-to-fall sum 0.33 ps, over 0.3 ps
     - rejected
   * - r08b
     - r08a with every sub-tree buffer an SLVT BUFx24, which has the same
       input capacitance as BUFx16f
     - +11.2 / not routed
     - not run
     - not run
     - stopped after the tree: each BUFx24 stage was 2.5 to 4 ps slower than
       BUFx16f's on the same wires
   * - r08c
     - r08a with one BUFx16f channel buffer for each gate; root trim of up
       to four swaps (flow scripts of commit 4c9eaee)
     - +28.2 / +4.0 ps (-8.6 to +9.1)
     - +22.7 ps / +5.5 ps / 109.1 mW; electrical passes in all modes
     - every measurement passes: clock slew 69.9 ps, rise-to-fall sum
       0.27 ps, insertion 357.8 ps, skew 38.5 ps
     - release 1.3 layout

2.1 Clock slew at the gates
---------------------------

A gate's clock pin takes 7.07 fF (ICGx8DC, SLVT), where the leaf buffer's
input took 2.83 fF. In r08a one channel buffer drove both gates of a channel
over the 88 um of wire across the macros, and two gates' clock pins of bank 1
took 92.0 ps of slew at FF and 88.0 ps at SS, against the 90 ps that the
architecture sets for every clock pin. The sign-off electrical check passed,
since it holds the cells' own limits. With a channel buffer for each gate
(r08c), the worst clock slew of the block is 69.9 ps. The hubs then drive eight
channel buffers each, and the estimated lead fell by 0.7 ps.

2.2 Lead
--------

The sub-tree's cells were already the fastest that the kit offers (SLVT
BUFx16f): BUFx24 is slower at every stage (r08b). The gate at the leaf is
about 8 ps faster than the leaf buffer it replaced, since it drives one pin
and not two. On placement estimates the lead is 28 to 29 ps, but the routed
wires put the SRAM clocks about 24 ps later, as they did in release 1.2 (run
record r06, section 3). The routed balance can delay the SRAM clocks and not
advance them, so no flavour changed, and the lead stays 4.0 ps on the mean,
1 ps under release 1.2's 5 ps. The read paths nonetheless gained: setup at SS in
the fast mode is +22.7 ps on r08c, against +8.4 ps in release 1.2, on the
read path from a macro to its engine's overflow register.

2.3 Rise-to-fall sum
--------------------

The tree builder put its root buffer beside the scan mux in both layouts,
where release 1.2 had it 6 um away with a wire up to M7. The scan mux's output
then drives a far shorter wire, and the sum at that output rose by 0.13 to
0.54 ps against release 1.2's layout before any swap. The root trim's best set
of three swaps left 0.33 ps. A trial of every set of four on r08c's routed
DEF found 0.28 ps (port buffers to LVT BUFx3, the scan mux's first leg gate
and its NOR to RVT), and the flow's trim now tries sets of four (about five
minutes on eight threads). The own measurement on r08c reads 0.27 ps.

2.4 Gate enables
----------------

``scripts/diagnose/gate_slack.tcl`` gives the worst setup and hold slack at
the sixteen gates' enable (ENA) and test enable (SE) pins on r08c, at one
corner a run on the extracted routed wires (script of commit 2a72ab9). The
fast and slow modes hold ``scan_en`` at 0, so SE has no check there. On a
release 1.2 layout, which has no gates, the script stops with exit code 2.

.. list-table::
   :header-rows: 1

   * - Mode
     - ENA setup, SS
     - ENA hold, FF
     - SE setup, SS
     - SE hold, FF (SS)
   * - fast
     - +187.7 ps
     - +61.6 ps
     - held
     - held
   * - slow
     - +687.0 ps
     - +61.6 ps
     - held
     - held
   * - shift
     - +9,322.0 ps
     - +61.6 ps
     - +6,740.8 ps
     - +212.3 ps (+484.1 ps)

The enable comes from the engine's stage registers through the bank decode,
and the gate's clock pin takes its clock about 40 ps ahead of those
registers' (the gate's own delay of about 37 ps at SS plus the 4 ps lead), so
its hold has margin; its setup at SS in the fast mode, +187.7 ps, is the
tightest and lies far off the block's worst path.

2.5 Scan enable tree
--------------------

``scripts/diagnose/held_nets.tcl`` (fast mode, SS) and ``held_slew.tcl``
(constants lifted) on r08c give 1,619 nets held in the fast mode. Of them,
1,580 form the ``scan_en`` tree, traced from the port through buffers and
inverters, and 5 the ``scan_mode`` tree. The worst pin slew at SS on the
extracted routed wires is 262.1 ps on the ``scan_en`` tree (net6806 at
``rebuffer6811/A``) and 83.0 ps on the ``scan_mode`` tree, against the cells'
320 ps. Release 1.2 had 191.1 ps and 90.1 ps (run record r07). The sign-off
electrical check, which times the tree in shift mode, passes in every mode.
