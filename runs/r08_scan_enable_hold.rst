================================================
Run record r08h: scan_en hold in the shift views
================================================

1 Purpose
=========

The hand-off check of release 1.2 (run full6, layout of the flow scripts of
commit 20ba86c, views and scripts of commit f63a869) failed on one port in
the shift views: ``scan_en``'s hold slack. Three figures stood for it at SS:

- (a) 74.97 ps, the shift abstract at SS timed by the hand-off check in its
  wrapper (8.06 ps at FF);
- (b) 214.04 ps, the flat block in the same check (48.77 ps at FF);
- (c) 393.9 ps, quoted in run record full5 for the open timer with the
  block's own shift constraints.

This record finds the cause of each difference from the paths that each
timer reports, mends the check, and says which figure a top uses.

2 What ran
==========

All runs are run r08h, by hand, on the release 1.2 database, DEF and SPEF of
run full6 (read only), with the sequential libraries of run full6 whose clock
gate arcs lose their when condition, and the scripts of this branch. Reports
were made with ``report_checks -path_delay min -from [get_ports scan_en]
-format full_clock_expanded -fields {slew cap input_pins}``, and ``-to`` a
named SE pin or ``-rise_from``/``-fall_from`` where stated, at SS unless
named:

- (a) the wrapper of the abstract with the check's boundary constraints, in
  OpenROAD's sta, at SS and FF;
- (b) the flat block from the final DEF with the check's boundary and inner
  constraints, in OpenROAD, at SS and FF, with the list of the ends that the
  check drops;
- (c) the flat block with constraints/ftu_shift.sdc as the flow reads it
  (driving cells kept, the clock tree built), in OpenROAD at SS, with the
  parasitics read before and after the constraints as the sign-off command
  does, and once with them read after only; and once with the shift
  constraints as written into the views (ftu_shift.sdc of the hand-off);
- the shift abstracts at SS and FF written again by scripts/handoff/liberty.tcl
  into this branch's build folder, once from the constraints without
  driving cells (as the make include copies them) and once from
  constraints/ftu_shift.sdc with its ``set_driving_cell``;
- the hand-off check (scripts/handoff/check_abstract.py) of all six views
  with the script fixed below, the shift views from this build folder;
- the check, before and after the fix, on a bad abstract (section 6).

The sign-off command was not run. Its run folders of runs full5 and full6
were read (timing/shift/SS: sta.tcl, effective.sdc, sta.tsv). No ``make``
target ran.

3 The three paths
=================

3.1 (a) The abstract
--------------------

The abstract holds one hold arc on ``scan_en``, rising, against the rising
edge of ``scan_clk`` at the block's pin, -82.97 ps at zero slews (-16.06 ps
at FF). The wrapper has no driving cell, so both slews are 0:

.. code-block:: text

    0.00    0.00 ^ input external delay
    0.00    0.00 ^ u_ftu/scan_en (ftu)
    0.00    0.00 ^ u_ftu/scan_clk (ftu)
    8.00    8.00   clock uncertainty
    0.00    8.00   clock reconvergence pessimism
  -82.97  -74.97   library hold time
                    74.97   slack (MET)

3.2 (b) The flat block in the check
-----------------------------------

The flat block under the same boundary (input delay 0 ps at the ideal edge
of ``scan_clk``, no driving cell, hold uncertainty 8 ps, ``scan_mode`` at 1)
has its worst hold from ``scan_en`` at a clock gate's test enable, not at a
scan flop:

.. code-block:: text

    Endpoint: g_bank[3].u_engine.u_clock_gate.u_icg
              (rising clock gating-check end-point clocked by scan_clk)
    13.21    0.00    0.00    0.00 ^ scan_en (in)
    18.07  148.94   69.17  197.67 ^ load_slew16896/Y (BUFx2_ASAP7_75t_R)
          154.21   14.64  212.31 ^ g_bank[3].u_engine.u_clock_gate.u_icg/SE (ICGx2_ASAP7_75t_L)
           22.60    2.81  162.92 ^ g_bank[3].u_engine.u_clock_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                    8.00  170.92   clock uncertainty
                    0.00  170.92   clock reconvergence pessimism
                  -32.66  138.26   library hold time
                           74.05   slack (MET)

The five clock gates come first, then the scan flops' SE pins:

.. code-block:: text

    g_bank[3].u_engine.u_clock_gate.u_icg/SE (ICGx2_ASAP7_75t_L)  138.26  212.31   74.05 (MET)
    g_bank[2].u_engine.u_clock_gate.u_icg/SE (ICGx2_ASAP7_75t_L)  136.51  211.15   74.64 (MET)
    g_bank[0].u_engine.u_clock_gate.u_icg/SE (ICGx2_ASAP7_75t_L)  137.88  216.63   78.75 (MET)
    g_bank[1].u_engine.u_clock_gate.u_icg/SE (ICGx2_ASAP7_75t_L)  135.98  217.77   81.79 (MET)
    u_scanner.u_clock_gate.u_icg/SE (ICGx2_ASAP7_75t_L)  177.45  329.54  152.08 (MET)
    u_egress.data_reg[49]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)  291.08  505.12  214.04 (MET)

214.04 ps, the check's flat figure, is the sixth line: the scan flop
``u_egress.data_reg[49]``, whose clock pin the tree reaches at 299.94 ps
through the io mux, 137 ps after the clock gate's 162.92 ps. At FF the clock
gate reads 7.57 ps (arrival 108.36 ps, clock 108.45 ps, hold -15.66 ps).

3.3 (c) The block's own shift constraints
-----------------------------------------

With constraints/ftu_shift.sdc the input delay of ``scan_en`` counts from
the clock pin of the register nearest the mean arrival
(``at_mean_arrival``), and a BUFx2 drives every input, ``scan_clk`` too. The
worst end is the same clock gate:

.. code-block:: text

           26.60    1.02  264.54 ^ g_bank[3].u_engine.write_data[120]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                    0.00  264.54 v input external delay
    13.19   79.50   39.79  304.33 v scan_en (in)
    0.32   27.45  110.51  414.84 v hold22890/Y (HB4xp67_ASAP7_75t_R)
          119.02   14.31  546.72 v g_bank[3].u_engine.u_clock_gate.u_icg/SE (ICGx2_ASAP7_75t_L)
    1.33   15.84    5.19    5.19 ^ scan_clk (in)
           22.60    2.81  171.65 ^ g_bank[3].u_engine.u_clock_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                    8.00  179.65   clock uncertainty
                    0.00  179.65   clock reconvergence pessimism
                  -33.07  146.58   library hold time
                          400.13   slack (MET)

400.13 ps (falling; rising 403.18 ps) equals the sign-off command's own
figure for this end, 0.400133 ns in timing/shift/SS/sta.tsv of runs full5
and full6. The 393.9 ps of run record full5 was not reproduced: reading the
parasitics only after the constraints picks another reference register
(``u_egress.memory[0][153]``) and gives 398.62 ps, and the constraints as
written into the views (reference ``g_bank[3].u_engine.entry_bucket[5][2]``,
no driving cells) give 332.10 ps. No log, report or table in the run folders
of runs full5 and full6 gives 393.9 ps for ``scan_en``.

4 Causes
========

4.1 (a) against (b): the check dropped the clock gates
------------------------------------------------------

The abstract's arc is the clock gates' test-enable hold, taken against the
clock gate's own clock pin on the rising edge of ``scan_clk``, as the flat
timer takes it: -82.97 ps in the abstract against -82.05 ps in the flat path
of section 3.2 (138.26 - 8 - 212.31), 0.92 ps apart. It is not taken against
the registers' later clock, nor against another clock or edge.

The flat side of the check left those ends out. scripts/handoff/port_slacks.tcl
drops every end that is no pin of ``all_registers -data_pins`` or
``-async_pins`` and no output ("dead ends"), and the clock gates are no
registers to the timer. The flat run listed 11 dead ends in shift mode: the
five clock gates' SE pins (from ``scan_en``), their five ENA pins (from
``rst_core_n``, under its 10 ns bound) and one true dead end, ``_088816_/B``,
behind a constant:

.. code-block:: text

    DEAD max g_bank[3].u_engine.u_clock_gate.u_icg/SE role=setup slack=7672.86 cell=ICGx2_ASAP7_75t_L start=scan_en
    DEAD max g_bank[3].u_engine.u_clock_gate.u_icg/ENA role=setup slack=9620.31 cell=ICGx2_ASAP7_75t_L start=rst_core_n
    DEAD max _088816_/B role=setup slack=9976.09 cell=OR2x6_ASAP7_75t_R start=rst_core_n
    ICG in all_registers: 0

Since ``scan_en`` reached a dead end, it was timed path by path without
them, and its flat hold became the scan flop's 214.04 ps (48.77 ps at FF).
The abstract was right; the flat figure was 140 ps optimistic at SS and 41 ps
at FF.

4.2 (b) against (c): reference pin and driving cells
----------------------------------------------------

At the same end and edge (the clock gate's SE, falling at SS), (c) exceeds
the flat figure of the check's boundary (91.67 ps falling, 74.05 ps rising)
by 308.46 ps:

- +264.54 ps: the input delay counts from the reference register's clock
  pin (``-reference_pin``, early latency), where the check's boundary counts
  from the ideal edge at the port;
- +33.33 ps: the BUFx2 driving ``scan_en`` (39.79 ps from the port to the
  first hold buffer, against 6.46 ps of wire alone);
- +19.31 ps: its 79.5 ps slew slows that hold buffer (110.51 against
  91.20 ps);
- -8.73 ps: the BUFx2 driving ``scan_clk`` delays the clock gate's clock
  (171.65 against 162.92 ps).

Rising, the same terms are 264.54, 41.81, 31.15 and -8.73 ps, with 0.36 ps
downstream: 329.13 ps over the check's 74.05 ps. The rest is
the same on both sides: the input delay range (0 ps min), the hold
uncertainty (8 ps), no reconvergence credit (0.00 ps on both), the case
analysis (``scan_mode`` at 1, the same four mux pins held) and the end. The
quoted 214.04 ps and 393.9 ps also differ in the end: the first is a scan
flop, which the check kept, the second a clock gate.

4.3 Ruled out
-------------

- Driving cells in the views. The make include copies the constraints
  without ``set_driving_cell`` before the views are written, and no
  constraint sets ``set_input_transition`` or ``set_drive``. Written again
  from constraints/ftu_shift.sdc with its BUFx2 on every input, the shift
  abstracts at SS and FF are byte for byte those written without it, so on
  this layout the driving cells enter no arc, and the 25 ps trap of the
  sign-off command's notes on closing does not arise.
- Corners. scripts/handoff/liberty.tcl loads one corner's libraries, and the
  make include starts one session for each mode and corner. Written again
  that way, both shift abstracts equal those of run full6 byte for byte.
- Another clock or edge: section 4.1.

5 Fix and figures after it
==========================

The abstract writing needs no change. The check's port_slacks.tcl now counts
as a checked end every pin that a setup, hold, recovery or removal arc of
its cell checks, which adds the clock gates' enable and test enable to the
registers' data pins, on the flat side and in the wrapper alike. The only
dead end left in shift mode is ``_088816_/B``; in the fast and slow modes the
six dead ends stay, and the wrapper's are as before (24 in shift, the unread
inputs, and none in the other modes).

The check of run r08h, with the shift views written again into this build
folder and the other four of run full6:

.. code-block:: text

    ABSTRACT PASS shift SS: 1466 ports, 1547 slacks and insertions compared, 1395 untimed on both sides, worst +1.21 ps (scan_in[46] hold), tolerance 2.50 ps, 0 failures
    ABSTRACT PASS shift FF: 1466 ports, 1547 slacks and insertions compared, 1395 untimed on both sides, worst +0.71 ps (scan_in[35] hold), tolerance 2.50 ps, 0 failures
    ABSTRACT PASS fast SS: 1466 ports, 2794 slacks and insertions compared, 148 untimed on both sides, worst +1.52 ps (scan_in[21] setup), tolerance 2.50 ps, 0 failures
    ABSTRACT PASS fast FF: 1466 ports, 2794 slacks and insertions compared, 148 untimed on both sides, worst +0.89 ps (scan_in[34] setup), tolerance 2.50 ps, 0 failures
    ABSTRACT PASS slow SS: 1466 ports, 2794 slacks and insertions compared, 148 untimed on both sides, worst +0.80 ps (scan_in[21] setup), tolerance 2.50 ps, 0 failures
    ABSTRACT PASS slow FF: 1466 ports, 2794 slacks and insertions compared, 148 untimed on both sides, worst -0.60 ps (scan_out[10] setup), tolerance 2.50 ps, 0 failures

``scan_en``'s hold is 74.05 ps flat against 74.97 ps in the abstract at SS
(+0.92 ps), and 7.57 ps against 8.06 ps at FF (+0.49 ps), within the 2.5 ps
tolerance. Its setup is 4,867.77 against 4,867.36 ps at SS. No other port's
slack moved by more than 0.01 ps in any of the six checks.

6 The check on a bad input
==========================

A copy of the shift abstract at SS had ``scan_en``'s hold arc moved by
-139.07 ps, as an abstract without the clock gates' check would hold it.
Before the fix the check passed it; after the fix it fails:

.. code-block:: text

    before: ABSTRACT PASS shift SS: 1466 ports, 1547 slacks and insertions compared, 1395 untimed on both sides, worst +1.21 ps (scan_in[46] hold), tolerance 2.50 ps, 0 failures
    after:    FAIL scan_en hold: 214.04 ps in the abstract, 74.05 ps flat, +139.99 ps
            ABSTRACT FAIL shift SS: 1466 ports, 1547 slacks and insertions compared, 1395 untimed on both sides, worst +139.99 ps (scan_en hold), tolerance 2.50 ps, 1 failures

7 The figure for a top
======================

A top times ``scan_en`` with the abstract's arcs, figure (a): a hold of
74.97 ps at SS and 8.06 ps at FF for an input that changes at the rising edge
of ``scan_clk`` at the block's pin with zero slew, to which the top adds its
own driver, input delay and clock arrival. It is the flat block's worst
check, the clock gates' test enables (74.05 and 7.57 ps), within 0.92 ps.
Figure (b), 214.04 and 48.77 ps, leaves those checks out and is optimistic.
Figure (c), 400.13 ps, holds the block's own tester budget, counted from the
mean register clock arrival 264.54 ps after the edge and through a BUFx2; it
holds for the tester at the block's pins, not for a top that drives
``scan_en`` from its own logic. At FF a top has about 8 ps before the clock
gates' hold is lost, so its ``scan_en`` must not arrive earlier than the
``scan_clk`` edge at the block's pin.

8 Not done
==========

The fixed check ran by hand, not through ``make handoff-check``; the LEF
check and the bad-input cases of ``make handoff-cases`` did not run. The
statements on this port in the Boatbill-FTU Integration Notes (abstract
check), the README, run record full5 and the pending list still call the
abstract pessimistic, and were not changed here.
