=======================================================================
Run r07: The scan enable timed, the test nets repaired, the root fenced
=======================================================================

1 Purpose and cause
===================

Release 1.1 (run full4) failed the sign-off command's electrical check at SS in
all three modes: 56 scan enable pins were over the cells' 320 ps slew limit,
the worst at 354 ps, behind ``rebuffer2311``, an INVx1 that drives twelve SE
pins and two inverters. This record shows why no stage of the flow repaired
that net, and the layouts that followed from the cause.

All diagnoses below ran on the release 1.1 databases of run full4, with the
constraints of 5038f28, using the scripts in scripts/diagnose.

1.1 The step that left the net
------------------------------

``rebuffer2311`` is absent from the floorplan and from the global placement
without pins (3_2), and present, as INVx1, after timing-driven global
placement (3_3). The placer's own buffering made it, in the session that
times the fast mode, where ``scan_en`` is held at 0.

repair_constant.tcl loads that placed database as the placement repair does,
and runs the same repair, once with the constants in and once with the case
analysis on ``scan_en`` and ``scan_mode`` lifted. Its lines:

.. code-block:: text

    constant in:
    Diagnosis before: rebuffer2311 INVx1_ASAP7_75t_R, slew at its output 0.0 ps, 15 pins on its net, 463 slew violations
    [INFO RSZ-0034] Found 110 slew violations.
    [INFO RSZ-0036] Found 22 capacitance violations.
    [INFO RSZ-0039] Resized 177 instances.
    [INFO RSZ-0038] Inserted 424 buffers in 324 nets.
    Diagnosis after: rebuffer2311 INVx1_ASAP7_75t_R, slew at its output 0.0 ps, 15 pins on its net, 0 slew violations

    constant lifted:
    Diagnosis before: rebuffer2311 INVx1_ASAP7_75t_R, slew at its output 217.6 ps, 15 pins on its net, 463 slew violations
    [INFO RSZ-0034] Found 110 slew violations.
    [INFO RSZ-0036] Found 22 capacitance violations.
    [INFO RSZ-0039] Resized 174 instances.
    [INFO RSZ-0038] Inserted 399 buffers in 300 nets.
    Diagnosis after: rebuffer2311 INVx1_ASAP7_75t_R, slew at its output 217.6 ps, 15 pins on its net, 0 slew violations

Under the constant the timer gives the net no slew at all (0.0 ps), so the
placer and every repair saw an unloaded net and the smallest inverter served.
With the constant lifted the net reads 217.6 ps on placement estimates, under
the limit, and the placement repair leaves it too. On routed wires it reads
352.7 ps. The repair on the routed wires timed the fast mode and then fast,
slow, shift and capture together, and ``scan_en`` is a constant in each, so
none of them saw the net: the two routed repairs tried in run full4 (slew
margin, repair of nets behind ports under case analysis) changed nothing.

1.2 Nets that no mode times
---------------------------

held_nets.tcl lists the nets whose value a mode's constants fix. On the
release 1.1 layout, 919 nets are held in every sign-off mode. held_slew.tcl
gives their worst slew at SS on the extracted routed wires with the
constants lifted:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Pins
     - Over 320 ps
     - Worst slew at SS
   * - ``scan_en`` tree (0 in fast and slow, 1 in shift)
     - 887
     - 24,860
     - 3
     - 352.7 ps, net2311 at rebuffer10629/A
   * - ``scan_mode`` tree (0 in fast and slow, 1 in shift)
     - 7
     - 28
     - 0
     - 216.6 ps, _025215_ at _088735_/A1
   * - tie-cell outputs (constant by logic, not by case analysis)
     - 25
     - 106
     - 0
     - 2.0 ps

The next worst of the scan enable tree were net2319 at 325.5 ps and net10619
at 322.2 ps; together the three nets hold the 56 pins over the limit.

2 Changes
=========

- Constraints: shift mode no longer holds ``scan_en``. It is an input with the
  scan inputs' tester budget, 0 to 2 ns after the mean scan_clk arrival at the
  registers, so sign-off times it at every SE and TE pin against the next
  scan_clk edge, setup and hold at SS and FF, and its tree's slew and
  capacitance; every register's functional input is then timed on scan_clk as
  well, which is the capture. On the release 1.1 layout this mode reads the
  354 ps slew and a hold miss of 4.0 ps at SS on two SE pins of
  ``u_regs.u_core_up_sync`` fed straight from the tree's first buffer; the
  setup slack of the tree itself is 6.1 ns.
- Flow: test_nets.tcl lifts the fast mode's constants on ``scan_en`` and
  ``scan_mode`` ahead of timing-driven global placement, the placement repair
  and the repair on global-route wires; test_nets_hold.tcl sets them again
  before the global-route stage writes its constraints. Neither port has an
  input delay in the fast mode, so no timing path changes. The routed repair
  already timed the shift mode, which now sees the tree.
- ``scan_mode`` stays a constant in every mode. Its tree is repaired by the
  same lifting ahead of routing. No mode times it on routed wires.
- No timing exception was added: the shift mode's paths from ``scan_en`` and
  the capture paths it now times are plain scan_clk paths, and the crossings
  from the PLL mux's leg flops keep the bounds they had.

3 Layouts
=========

Each layout ran from the frozen netlist to the final database on eight
threads (six for r07b's routing). Setup is the flow's worst at SS, hold the
flow's worst at FF, over all modes. Overflow is at global route: gcell edges
over the adjusted capacity, none of them short of tracks in any row.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup / hold
     - Overflow
     - Rise-to-fall sum
     - Outcome
   * - r07a
     - constraints and test-net hooks on release 1.1's flow
     - +64.1 / +7.3
     - 8
     - 0.32 ps (three swaps)
     - electrical and slack passed (``signoff run --only``); pulse sum
       missed, the first mux's pll_b leg at SS
   * - r07b
     - r07a with a soft keep-out over the clock root
     - +17.7 / +7.4
     - 6
     - 0.25 ps (two swaps), 0.42 ps with four-swap sets taken by the timer's
       latest gate arcs
     - electrical and slack passed; the switching simulation at SS read
       369.995 ps at the second mux output
   * - r07c
     - r07b with the leg gates' enabled arcs in the trim and the pulse
       measurement, trim of up to four swaps
     - as r07b
     - as r07b
     - 0.28 ps (three swaps)
     - release 1.2 layout, section 6

r07c changes only the Vt flavour of three root cells of r07b, which moves no
wire, so its routing, setup, hold and overflow are those of r07b.

On r07a and r07b the flow gate passed in every mode and corner, and the
scan enable tree's routed slew stayed below the limit: the routed repair in
shift mode now sees it. The routed repair's test-mode round found 622
endpoints short of hold on r07a and 196 on r07b, most of them SE pins near
the tree's root, and inserted 1,397 and 611 hold buffers.

4 Clock root
============

On r07a the trim's best set left 0.32 ps, against 0.30 ps on release 1.1 with
the same three swaps. The binding figure was pll_b's first mux at SS, whose
base moved from -0.319 to -0.339 ps. Its cells are fixed in the same places,
so the wires were compared net by net on the extracted layouts (at SS):

- pll_b's port-buffer net (``pll_b_buffered``) grew from 0.516 to 0.541 fF of
  wire: the router reached one leg flop's clock pin at another access point.
- The first mux's output net grew from 0.816 to 0.888 fF.
- The gate outputs and the NOR output shrank by under 0.01 fF each.

Global placement had put other logic between the root cells (the register
port's output cells, hold buffers and the reset synchronizers moved), and the
router's access to the root pins followed it. r07b keeps placed logic out of
a soft keep-out over the root cells and one row above (92.4 to 102.0 um by
0 to 2.43 um); repair and tree buffers may still be legalized there.

On r07b the trim reached 0.25 ps with two swaps, but the switching
simulation at SS read the second mux output's pll_a high pulse at
369.995 ps, where the timer's sum (-0.22 ps) gives 370.15 ps. The bench's
width error to the timer was 0.361 ps at SS and 0.170 ps at FF. The cause is
the clock gates' fall arcs: each ICG has an unconditional clock-to-output fall
arc and two conditional ones, and the timer takes the latest, ``!ENA*!SE``,
which runs only while the gate closes. With ENA high and SE low, as on a leg
that is on, the earlier arcs run, and the simulation runs only those.
gate_arcs.tcl measures the difference on r07b's routed wires:

.. list-table::
   :header-rows: 1

   * - Gate
     - SS
     - FF
   * - ``u_pll_mux.u_leg0_gate`` (pll_a)
     - 0.0548 ps
     - 0.0142 ps
   * - ``u_pll_mux.u_leg1_gate`` (pll_b)
     - 0.0539 ps
     - 0.0149 ps
   * - ``u_scan_mux.u_leg0_gate``
     - 0.0795 ps
     - 0.0198 ps

At the second mux output at SS, the two gates on pll_a's path sum to
0.134 ps; the simulation read -0.355 ps where the timer read -0.221 ps, a
difference of 0.134 ps. At FF they sum to 0.034 ps against a difference of
0.032 ps. The pulse measurement and the trim now take each leg gate with the
arcs that run while it is on. This moves every figure, not one side: the pick
of r07b reads -0.355 ps at the second mux for pll_a at SS, a miss, and the
simulation's own figure to the femtosecond. Taken so, the trim of up to four
swaps (2,850 sets in each of the four runs, five minutes on eight threads)
picks three on r07c::

    Root pick: worst shift 0.54 ps measured, 0.28 ps with 3 swaps, figures -0.28 -0.12 -0.14 -0.08 -0.13 0.04 0.21 0.27

It takes both PLL port buffers and the second mux's inverter to other Vt
flavours (pll_a_buffer and pll_b_buffer BUFx3 LVT, ``u_scan_mux.u_out`` INVx2
SLVT). It is the only set within 0.3 ps; the next best reads 0.306 ps, and no
set of four swaps does better than those of three.

5 Test nets on the release 1.2 layout
=====================================

On r07b, with the constants lifted, the worst slew at SS on the extracted
routed wires is 191.1 ps on the ``scan_en`` tree (1,661 nets, with its hold
buffers; net15654 at ``u_dispatch.d3_sig[29]``'s SE pin) and 90.1 ps on the
``scan_mode`` tree (at ``_088735_/B1``). r07c has the same wires.

6 Release 1.2 layout
====================

r07c is the release 1.2 layout, built by the flow scripts of commit 20ba86c
(with a trim of up to four swaps at 54f88ea first, which gave the same final
DEF to the byte). Its own figures, from ``make measure``, the flow gate and
the switching simulations on it:

.. list-table::
   :header-rows: 1

   * - Quantity
     - SS
     - FF
   * - Insertion delay, pll_a / pll_b
     - 365.0 / 363.6 ps
     - 232.0 / 231.0 ps
   * - pll_a minus pll_b
     - 1.4 ps
     - 0.9 ps
   * - Core skew (pll_a, pll_b)
     - 24.2 ps
     - 26.5 ps
   * - scan_clk skew over the three trees in shift
     - 24.2 ps
     - 40.2 ps
   * - Clock pin slew, every mode
     - 58.8 ps
     - 55.4 ps
   * - Rise-to-fall sum, worst of the mux outputs
     - 0.28 ps (pll_a, first mux)
     - 0.27 ps (pll_b, second mux)
   * - Shortest pulse in switching, first mux / second mux
     - 370.067 / 370.234 ps
     - 370.213 / 370.275 ps
   * - Longest switch, the changed-back select included
     - 5.91 pll_b cycles
     - 5.72 pll_b cycles
   * - Hold in capture (own run)
     - 15.3 ps
     - 7.7 ps

The simulation's pll_a sums, -0.283 ps at the first mux and -0.116 ps at the
second at SS, match the measurement's -0.28 and -0.12 ps. The flow's setup is
+17.7 ps at SS, on the read path from bank 0's macros to the engine's overflow
register, and hold +7.4 ps at FF. Global route ends with 5 gcell edges over
the adjusted capacity by 5 tracks, all with free tracks. The switching bench's
leaf pulse, row switch-leaf-pulse, reads 356.5 ps at SS and 361.5 ps at FF.
The sign-off figures of this layout are those of run full5.

7 Not run
=========

The whole sign-off command ran on none of these layouts; r07c is the layout
of run full5. r07a's whole-command checks other than electrical and slack ran
in a partial run whose verdicts are not used here. The switching simulation
ran on r07b and r07c only.
