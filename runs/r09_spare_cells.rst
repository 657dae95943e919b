===========================================
Run record r09: spare cells and a trial ECO
===========================================

1. Spare cells in the layout
============================

Release 1.4 puts spare cell clusters into the base (Architecture, section
11). The flow stage is ``flow/spare_cells.tcl``, run after global placement
and before the scan stitch by ``flow/global_place_post.tcl``; the cluster
centres are ``flow/spare_sites.tsv``, written by ``scripts/spares/sites.py``
from the floorplan's rows (62 centres, cover radius 21 um). Each layout below
ran the whole flow from placement (r09c from the floorplan) on eight
threads, with the netlist of release 1.3 (the RTL is unchanged). Sign-off figures come from ``signoff run
signoff/ftu.toml --only electrical,slack,power,structure -j 4`` on the routed
layout (its own ``--out``), own figures from ``make measure``. Setup is fast
mode at SS, hold the worst at FF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Spares
     - Flow timer, setup / hold (ps): tree, global route, routed
     - Sign-off: setup / hold / power
     - Own measurement
     - Outcome
   * - r09a
     - 62 clusters of 38 cells, four spare flops in each (248), 319.1 um2
       (flow scripts of commit bcce362)
     - not kept / +27.7 / +8.0 (global route, 8 edges over the derated
       capacity, each with free tracks), +47.8 / +8.3 routed, no router
       marker
     - +55.7 ps / +8.2 ps / 110.0 mW; electrical and structure pass
     - insertion 369.0 ps, core skew 28.9 ps SS, scan_clk skew 45.8 ps FF,
       clock slew 80.1 ps, rise-to-fall sum 0.23 ps, all within their
       limits
     - rejected: the tree is 11 ps slower and its slew 10 ps higher than
       release 1.3's, from lone spare flops in the clock strips
   * - r09b
     - r09a without flops in the seven clusters whose 100 nearest
       registers lie farther than 20 um (220 flops), 308.9 um2 (flow
       scripts of commit 6e2660e)
     - +20.1 / +19.4 / +27.6 ps setup, +7.9 ps hold at global route (5
       edges over, each with free tracks), no router marker
     - +38.2 ps / +7.9 ps / 109.9 mW; electrical and structure pass; equiv
       fails (section 1.5)
     - insertion 361.1 ps, difference 1.5 ps, core skew 15.7 ps SS and
       24.0 ps FF, scan_clk skew 35.9 ps FF, clock slew 64.3 ps, rise-to-fall
       sum 0.29 ps, capture hold +10.4 ps, every measurement passes
     - rejected: on the scan chains, 74 spare flops' next states are
       undecided in the equivalence check
   * - r09c
     - r09b with the spare flops off the scan chains, D, SE and SI tied and
       QN open (flow scripts of commit 6c731ae)
     - +19.1 / +7.6 ps routed (flow timer), 10 edges over the derated
       capacity at global route, each with free tracks, no router marker
     - equiv and structure pass (``--only equiv,structure``); the whole
       sign-off in run full7
     - insertion 376.3 ps (pll_a) and 375.1 ps (pll_b), difference 1.2 ps,
       core skew 31.1 ps SS and 16.2 ps FF, scan_clk skew 31.1 and 33.5 ps,
       clock slew 62.7 ps, rise-to-fall sum 0.28 ps, capture hold +10.9 ps,
       every measurement passes
     - release 1.4 layout

1.1 Lone spare flops on the tree
--------------------------------

In r09a the tree's arrivals at SS ran from 340.2 to 369.0 ps (release 1.3:
357.8 ps at most), and its worst clock slew, 80.1 ps (69.9 ps), stood at the
input of the leaf buffer beside the root. The routed tree showed why: the
four clusters along the north clock strip (56 to 59) and three along the
south one (01, 03, 04) stand 25 to 65 um from the nearest registers, the
macro rows between, and the tree builder gave their flops leaves of their
own (``clknet_leaf_3__025137_`` drove ``spare_57_sdfh_io_0`` alone). Those
remote sinks lengthened the paths that the builder then balanced. r09b gives
those seven clusters no flops; the tree's most late arrival fell to
361.1 ps and its slew to 64.3 ps, and the clk_io tree's mean from 280.8 to
266.6 ps (flow report). The spare measurement now requires four flops where
a cluster's 100 nearest registers lie within 20 um and none elsewhere, and
fails r09a on the seven clusters (seen once).

1.2 The spares as measured (r09c)
---------------------------------

``scripts/measure/spares.py`` (``make measure``, step ``spares``) on the
routed DEF of r09c, with its placement DEF as the base:

.. code-block:: text

    PASS sites: 62 clusters in the table, plan 62 (00 to 61)
    PASS present: 2328 spares, plan 38 in each of 62 clusters, 34 in the 7 without flops
         (01, 03, 04, 56, 57, 58, 59), 2328 in all, every one with its planned master
    PASS fixed: 2328 of 2328 spares FIXED
    PASS distance: largest row distance to a cluster's cells 20.04 um at (155.00, 116.50),
         nearest cluster 22, bound 30 um; to a centre 21.73 um ...; 233663 row points
    PASS regions: every engine (g_bank[0].u_engine ... g_bank[3].u_engine) and u_hash,
         u_ingress, u_export, u_egress, u_regs own the cells around a cluster
    PASS clock_muxes: cluster 02 is 0.00 um from the clock muxes' 28 cells
    PASS flop_trees: 220 of 220 spare flops reach the ungated root of the tree in their name
    PASS tree_cover: core 152, io 64, reg 4 spare flops
    PASS gate_ties: 1984 free spare gates with every input on their cluster's tie nets
         and the output open
    PASS tie_cells: 124 of 124 tie cells drive their own tie net alone
    PASS flop_ties: 220 free spare flops with D, SE and SI on their cluster's tie net and QN open
    PASS base: 2328 spares against 2328 in the placement DEF, same places and masters
    Spare area 308.892 um2 of 16453.574 um2 in 101889 placed standard cells
    (macros, fillers and taps aside): 1.877%

Clusters by region (the unit that owns most cells within 10 um of the
centre): ingress 17, egress 11, engines 7, 7, 6 and 6, packer 4, register
block 2, hash 1, clock muxes 1 (cluster 01 in the south clock strip; cluster
02 stands at the muxes themselves). The region of a cluster in a clock strip
is weak, since few named cells lie within 10 um there.

The measurement's self-test (``make measure-spares-selftest``) builds 22 bad
copies of a layout (a spare missing, moved, not fixed or of another cell; a
gate input off its tie; a flop on the wrong tree or behind a clock gate; a
cluster removed so that the distance bound or a region fails; an unknown
kind; a DEF cut short) and expects each to fail: 22 of 22 as expected on a
test layout with the release 1.3 base and 64 clusters added, and 22 of 22
on the final layout of run full7 (43 s).

1.3 How the sign-off checks see the spares
------------------------------------------

- structure: 7 of 7 items pass with no entry for the spares (r09a, r09b,
  r09c). A trial configuration with ``[[allow]] what = "constant_output",
  names = ["spare_*"]`` on r09a failed: "1 [[allow]] names that match no
  finding: constant_output spare_*". No such entry is written.
- equiv and rtl: with the spare flops on the chains, equiv failed (section
  1.5); off them (r09c, run full7) equiv proves 23,171 of 23,171 registers
  and rtl passes as in release 1.3.
- power: the spares' own cells take 0.33 mW of the 109.7 mW in run full7
  (0.326 mW of 109.86 mW on r09b; the power check's instance table), almost
  all the clock pins of the 220 spare flops; the tree buffers that reach
  them are not counted apart.
- electrical and slack: pass in all modes (table above, and run full7).
- scan: on r09c the spare flops are off the chains; the chains are 48, the
  longest 497 flops (release 1.3: 497).

1.4 Clock switching and the scan enable tree (r09c)
----------------------------------------------------

The spare flops add 220 sinks to the trees below the muxes, so the root
trim ran again on each routed layout. On r09c the best set of four swaps
leaves a rise-to-fall sum of 0.28 ps (-0.28 ps, pll_a at the first mux at
SS) against the 0.3 ps limit, 0.02 ps to spare (r09a 0.23 ps, r09b
0.29 ps; release 1.3 0.27 ps). The switching simulation of the routed
netlist in run full7 (``make gatesim-switch``, SS then FF) gives the
shortest mux output pulse 370.070 ps at the first mux and 370.271 ps at the
second at SS, 370.220 and 370.218 ps at FF, 0.070 ps over the 370 ps bound
(release 1.3: 0.074 ps); every switch completes within 5.92 pll_b cycles at
SS and 5.72 at FF, and with ``clk_sel`` changed back the shortest pulse is
370.070 ps and the longest switch 5.60 pll_b cycles, the legs never
overlapping. The bench's leaf pulse, which no target names, reads 359.9 ps
at SS and 364.5 ps at FF (row switch-leaf-pulse). On r09b the same run gave
370.062 ps at the first mux at SS.

``scripts/diagnose/held_nets.tcl`` (fast mode, SS) finds 1,728 nets held by
the mode's constants on the final layout of run full7; with the constants
lifted (``held_slew.tcl``) the worst pin slew on the extracted routed wires
is 263.6 ps, on the ``scan_en`` tree at ``rebuffer6811/A`` (net6806),
against the cells' 320 ps (release 1.3: 262.1 ps at the same pin; r09b
259.7 ps).

1.5 Spare flops on the scan chains, and off them
------------------------------------------------

In r09a and r09b the spare flops were scan flops on the chains, stitched by
location, each QN feeding the next flop's scan input. ``signoff run
signoff/ftu.toml --only equiv`` on r09b failed:

.. code-block:: text

    ERROR equiv        5 of 6 items passed, 46 s
            error registers: 74 of 23273 registers' next states are undecided:
            spare_05_sdfh_core_0, spare_07_sdfh_core_0, spare_07_sdfh_core_2, ...

The 74 are core spare flops whose QN fed a core register's scan input,
directly or through a hold buffer; spare flops that fed another spare, and
the io and reg spares, were decided. The same check on a copy of the r09b
DEF with every spare flop taken off its chain (its scan input tied, its QN
open, the chain joined round it) passed, 23,171 of 23,171 registers proved.
r09c builds that in the flow: the spare flops' D, SE and SI are tied and QN
is open, the scan stitch leaves them off, and ``--only equiv,structure`` on
r09c passes (23,171 registers). The chains are those of the registers
alone: 48 chains, the longest 497 flops, 23,083 flops (the floorplan check
on r09c's placement). A spare flop that an ECO takes into use is therefore
not scanned unless the ECO stitches it in.

The insertion delay of the three layouts, 369.0, 361.1 and 376.3 ps at SS,
moved with changes that touch only the spares' connections; the tree
builder's result is that sensitive, and r09c keeps 3.7 ps under the
380 ps bound. Its SRAM clocks lead their engines' registers by 22.3 ps on
the mean at SS (12.3 to 30.6 ps, routed balance), near the 30 ps planned,
since the register tree came out later and the SRAM sub-tree did not.

2. scan_en hold at the scan flops
=================================

``scripts/measure/scan_enable_hold.tcl`` (``make measure``, steps
``scan_en_hold_ss`` and ``scan_en_hold_ff``, one corner a session) times
``scan_en`` in shift mode under the block's own constraints (the tester
budget from the mean clock arrival at the registers) to every scan flop's
SE pin and every clock gate's test enable, and fails unless it reaches all
of them. Its first run failed so ("scan_en reaches 21 test enables of 25
clock gates": the clock muxes' four leg gates take their enables from the
mux flops), and the count was then restricted to the gates outside the
clock muxes; the spare flops, whose scan enable is tied from r09c on, are
left out too. On r09c:

.. code-block:: text

    SS  scan flops' SE    23083 ends, worst   542.83 ps at u_egress.memory[5][23]$_DFFE_PP_/SE
        clock gates' SE      21 ends, worst   516.10 ps at g_bank[2].u_engine.g_macro[3].u_sram.u_clock_gate.u_icg/SE
    FF  scan flops' SE    23083 ends, worst   245.87 ps at u_egress.memory[5][23]$_DFFE_PP_/SE
        clock gates' SE      21 ends, worst   236.94 ps at g_bank[2].u_engine.g_macro[3].u_sram.u_clock_gate.u_icg/SE

On r09b, with the spare flops on the chains, the same figures were 516.2 and
229.9 ps at the scan flops and 480.1 and 216.4 ps at the gates.

3. Trial ECO
============

3.1 The change
--------------

``eco/trial.eco`` breaks the data input of ``u_regs.rdata_reg[5]`` (the
clk_reg register behind ``reg_rdata[5]``) at its one load and rejoins it
through two spare inverters; the function is unchanged. ``make eco
THREADS=4`` on the r09c base (the release 1.4 layout, byte for byte that of
run full7):

.. code-block:: text

    Mapping (distance from the centroid of the cell's net pins, Manhattan)
      change cell          kind      spare instance              x um      y um distance um
      rdata5_invert        inv       spare_02_inv_0            92.124     1.620      11.926
      rdata5_restore       inv       spare_02_inv_1            91.908     1.620       6.036
    Pin moves
      u_regs.rdata_reg[5]$_DFFE_PP_/D -> eco_rdata5
    Nets rerouted: 4 touched by the change
      _026101_            2 pins     12.222 um  rerouted
      eco_rdata5          2 pins     11.826 um  new
      eco_rdata5_n        2 pins      0.324 um  new
      spare_02_lo        86 pins     18.208 um  rerouted
    Other nets whose wire the router moved (by length, segment count and extent): 0
    Cells placed, moved, resized or added: 0, removed: 0
    Router violations left: 0 after routing, 0 on a fresh check
    Wiring faults: 0
    Antenna violations: 0
    ECO PASS

The stage took 4.3 s to its writes (read 0.5 s, edits to 1.4 s, global
route to 1.6 s, detailed route to 3.2 s) and 70 s to the GDS and SPEF on 4
threads. Two inputs came off the tie net ``spare_02_lo``, one net was broken
and rejoined, and the new wires run across cluster 02's neighbourhood at the
register port. The same change on the r09b base mapped to the same two
inverters and passed the same checks.

3.2 A change the base cannot take
---------------------------------

``make eco ECO=bad_kind`` asks for 100 ``maj`` cells; on the r09b and the
r09c base it stopped before any edit (make exit 2, nothing written but the
log):

.. code-block:: text

    ECO-ERROR eco/bad_kind.eco: 100 spare maj cells (MAJx2_ASAP7_75t_R) asked, 62 available
    (the base holds 62, 62 of them free)
    Error: eco.tcl, 196 eco: too few free spares, nothing edited

3.3 Sign-off of the trial
-------------------------

``signoff run signoff/ftu_eco.toml --only logic,timing,layout,decks,goals -j 4
--out build/signoff/eco-trial`` on the r09c variant, started at 02:30; the
lines as printed up to 04:09, when this record was written and the run's
timing audits (clocks, sdc, constrained, exceptions) and goals had not yet
ended:

.. code-block:: text

    signoff 1.6d: ftu_eco (block, asap7); logs in build/signoff/eco-trial
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  frozen       5 of 5 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 402 s
    PASS  equiv        6 of 6 items passed, 582 s
    PASS  macros       7 of 7 items passed, 582 s
    PASS  rtl          7 of 7 items passed, 661 s
    PASS  crossings    25 of 25 items passed, 691 s
    PASS  parasitics   3 of 3 items passed, 1007 s
    PASS  electrical   19 of 19 items passed, 1008 s
    PASS  slack        63 of 63 items passed, 1012 s
    PASS  corners      14 of 14 items passed, 1012 s
    PASS  power        6 of 6 items passed, 1308 s
    PASS  routing      6 of 6 items passed, 1576 s
    PASS  ir           2 of 2 items passed, 1637 s
    PASS  drc          3 of 3 items passed, 2873 s

frozen passed its five items: the base layers (every cell, fill included,
with its master and place), the ports, the pins, the pin order and the
outline of the base's routed DEF are kept. equiv proved the variant against
the synthesized netlist, and rtl, routing, drc, lvs, slack and electrical
passed.

The run ended at 04:09, as the release 1.4 landing was made, and its report
was read after it (report.json of build/signoff/eco-trial). The timing
audits passed: clocks (21 items), sdc (33), constrained (26) and exceptions
(3), each after about 5,900 s. The verdict was SIGNOFF FAIL, on goals alone,
which ended in an error on its first item and passed the other six:

.. code-block:: text

    goals  bench_min_desc_per_kcycle  error  this run measured no figure
                                             bench_min_desc_per_kcycle
    goals  die_area_um2/min           pass   56461 (at least 56461)
    goals  die_area_um2/max           pass   56461 (at most 56462)
    goals  cells_added                pass   0 (at most 0)
    goals  cells_removed              pass   0 (at most 0)
    goals  cells_moved                pass   0 (at most 0)
    goals  cells_resized              pass   0 (at most 0)

The locked throughput goal takes its figure from the bench, which a run
with ``--only logic,timing,layout,decks,goals`` leaves out, so goals cannot
pass in such a run; the frozen figures were cells_added, cells_removed,
cells_moved and cells_resized 0 and nets_rerouted 4. The ECO of release 1.5
is therefore signed off by a whole run, bench included (run record r10).

On the r09b variant (spare flops on the chains) the same configuration's
run passed frozen (5 of 5, 274 s), drc, lvs, routing, slack and
electrical; its equiv would have failed as the base's did (section 1.5),
and it was stopped when r09c replaced r09b.
