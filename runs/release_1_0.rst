=============================================
Run release 1.0: the release run of the block
=============================================

1 Run
=====

The run started from a fresh clone of commit 4edc2a1 with build/ an empty
link. The commits after 93e26a5, the commit of release 1.0, change only
documents, run records, runs/signoff.csv, the pending list's own rows,
tools/README.rst and the switching-table generator, so the design,
constraints, flow and views are those of 93e26a5. With eight threads, the
steps of ``make signoff`` ahead of the sign-off command ran one after the
other: synthesis, the layout flow with the flow gate, the own measurements,
the switching simulation at SS and FF, the scan shift and four-state reset
simulations, and ``make handoff`` and ``make handoff-check``. Together they
took 32 minutes. Then the release run ran::

    signoff run signoff/ftu.toml --release --out build/signoff/release

It ran alone apart from one layout run on four threads, as the machine's
memory allows. ``make handoff-cases`` ran last, on the same checkout. The
run's times and memory are given in the table below.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis
     - 13 s
     - PASS
   * - layout (flow gate)
     - 9.0 min
     - PASS
   * - measurement
     - 5.6 min
     - FAIL (pulse_shift)
   * - switching simulation at SS
     - 2.5 min
     - FAIL (first-mux pulse, leaf pulse, bounce)
   * - switching simulation at FF
     - 3.2 min
     - FAIL (leaf pulse)
   * - scan shift at SS
     - 3.0 min
     - PASS
   * - four-state reset
     - 3 s
     - PASS
   * - hand-off views
     - 1.8 min
     - PASS
   * - hand-off check
     - 6.8 min
     - PASS
   * - release run
     - 66.5 min (1:06:32)
     - SIGNOFF PASS
   * - hand-off bad inputs
     - 3.7 min
     - 3 of 3 seen to fail

During the release run the machine's used memory peaked at 33.6 GB, read
every 20 s with the four-thread layout run beside it. It started at 5.2 GB.
The largest single process of the run held 15.5 GB.

2 Verdict
=========

The release run printed::

    signoff 1.6d: ftu (block, asap7); logs in /var/cache/boatbill/release/signoff/release
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 49 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  bench        19 of 19 items passed, 123 s
    PASS  macros       7 of 7 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  crossings    19 of 19 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 473 s
    PASS  rtl          7 of 7 items passed, 584 s
    PASS  mutants      2 of 2 items passed, 594 s
    PASS  parasitics   3 of 3 items passed, 687 s
    PASS  electrical   19 of 19 items passed, 687 s
    PASS  corners      14 of 14 items passed, 695 s
    PASS  slack        63 of 63 items passed, 696 s
    PASS  power        6 of 6 items passed, 1048 s
    PASS  gatesim      24 of 24 items passed, 1276 s
    PASS  ir           2 of 2 items passed, 1306 s
    PASS  drc          3 of 3 items passed, 1434 s
    PASS  routing      6 of 6 items passed, 1544 s
    PASS  clocks       21 of 21 items passed, 3980 s
    PASS  exceptions   3 of 3 items passed, 3981 s
    PASS  constrained  26 of 26 items passed, 3983 s
    PASS  sdc          33 of 33 items passed, 3983 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ftu: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of the sign-off command passed, goals and record among them, and
none failed or stayed open. Four were not applicable, and each says why.

The run printed notes under some checks. They are what the command did not
check, or checked only in part, and they are given here as printed::

    structure    unread inputs that are listed: 24
    coverage     4 points in constant functions, or in code that constants switch off, are not counted
    equiv        compared only with scan_en = 0
    equiv        outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 43 more
    crossings    mode shift only shifts scan chains, and was not searched
    crossings    an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    crossings    listed with a reason, and not verified: other/rst_core_n, other/rst_core_n#2
    crossings    structure only: Gray coding, pulse widths and the data's stability are left to the bench
    lvs          black boxes with no layout, taken as their LEF pins: fakeram_256x128
    lvs          asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    rtl          compared only with scan_en = 0
    rtl          outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 43 more
    rtl          not a full proof: 172 of 72228 compare points rest on 20000 random cycles (u_hash.h1_index_partial[0], u_hash.h1_index_partial[10], u_hash.h1_index_partial[11] and 169 more)
    mutants      survivor 18 (all): rtl/ftu_engine.v:407: g_bank[1].u_engine.read_overflow stuck at 0 in '!read_overflow', in the logic of g_bank[1].u_engine.write_next
    mutants      survivor 21 (all): rtl/ftu_engine.v:445: g_bank[2].u_engine.rec_valid stuck at 1 in 'rec_valid && rec_ready', in the logic of g_bank[2].u_engine.record_pop
    electrical   neither Liberty nor the SDC limits fanout
    corners      one set of RC rules serves the slow and the fast corner
    slack        paths that touch fakeram_256x128 are estimates: the timing views are typical only
    power        no period was compared at scan_clk: these clocks stand still in the workload or start inside the block
    power        activity comes from a run without cell delays, so glitch power is left out
    power        the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    ir           static, with ideal supplies: VDD over its 6 pin shapes on M9; VSS over its 6 pin shapes on M9
    drc          black boxes with no layout, taken as their LEF pins: fakeram_256x128
    drc          the deck ran on 120 of the die's 600 windows; --seed draws others
    drc          65070 markers lie in 15 rules that stock blocks break too, and are not judged
    routing      nets with a non-default rule were held to the LEF's spacing, not to that rule's
    constrained  timed by set_max_delay alone, with no port budget: clk_sel, rst_core_n, rst_io_n, rst_reg_n

The two mutant survivors are killed by the engine test, which the sign-off
command does not run (run record full3).

The release verdict does not sign the block off. The command does not judge
the rows of signoff/pending, which are the project's own: the rise-to-fall
sum (pulse-shift), the first-mux pulse in the switching simulation
(switch-mux-pulse) and the switching bench's leaf pulse (switch-leaf-pulse).
Their scripts failed again in this run, in the steps ahead of the command.

3 Own scripts
=============

The lines of the own scripts that failed are these::

    pulse_shift                  0.37 ps     0.3          FAIL
    MEASURE switch_ss_min_pulse_first_mux 369.917 ps 370.000 FAIL
    MEASURE switch_ss_min_pulse_leaves 359.282 ps 370.000 FAIL
    MEASURE switch_ss_pll_a_shift_first_mux -0.433 ps 0.300 FAIL
    MEASURE switch_ss_bounce_min_pulse 369.917 ps 370.000 FAIL
    MEASURE switch_ss_bounce_missed 46.000 switches 0.000 FAIL
    MEASURE switch_ff_min_pulse_leaves 360.851 ps 370.000 FAIL

All other lines passed. The measurements gave an insertion delay of 355.3 ps,
a pll_a and pll_b difference of 7.6 ps, a skew of 45.1 ps, a clock slew of
80.0 ps with no limit set, SLVT at 6.5%, utilization at 68.6%, 33.5% of M7
reserved, no pin fault and a capture hold of +10.4 ps. In the switching
simulation at SS every switch ended within 5.91 pll_b cycles and the legs never
overlapped. The scan shift at SS and the four-state reset passed. The hand-off
check passed the LEF (1,468 pins, 23 reserved M7 stripes) and each of the six
abstracts. Their worst differences were +0.94 ps (fast FF), +1.68 ps (fast
SS), +0.95 ps (slow SS), -0.73 ps (slow FF), +1.27 ps (shift SS) and -0.73 ps
(shift FF), against a tolerance of 2.5 ps.

4 Hand-off checks on bad inputs
===============================

``make handoff-cases`` printed::

    abstract_drop_arc: 1 setup_rising groups removed from desc_valid
    lef_moved_pin: 1 boxes of desc_data[5] moved
      FAIL desc_valid setup: 382.71 ps flat, missing from the abstract
    ABSTRACT FAIL fast SS: 1466 ports, 2793 slacks and insertions compared, 148 untimed on both sides, worst +1.68 ps (scan_in[25] setup), tolerance 2.50 ps, 1 failures
    ABSTRACT FAIL fast SS: 1466 ports, 1998 slacks and insertions compared, 148 untimed on both sides, worst -726.27 ps (rst_reg_n setup), tolerance 2.50 ps, 2781 failures
      FAIL desc_data[5]: LEF shape M6 0.0 4.848 0.07 4.88 not in the DEF
      FAIL desc_data[5]: DEF shape M6 0.0 4.8 0.07 4.832 not in the LEF
      FAIL M6: the open area differs from the reserved stripes by 0.002 um2
      FAIL M6: obstructions cover 1 pin shapes
      FAIL M6: 1 block shapes outside the obstructions and pins, the first near 0.0 4.8
    LEF FAIL: 1468 pins, size 194.346 by 290.52 um, 23 reserved M7 stripes, 5 failures
    handoff-cases: 3 of 3 checks failed on their bad inputs

Each check failed on its bad input, against the views that this run built,
which the rebuilt check held equal to the committed ones in views/:

- The abstract with a dropped setup arc failed on that arc.
- The shift abstract, checked as the fast mode, failed on 2,781 items.
- The LEF with one moved pin failed on that pin.

5 Figures against run full3
===========================

The figures of this run are given against those of run full3 in the table
below.

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
     - release 1.0
   * - synthesized cells
     - 85,474
     - 85,474
   * - cell area
     - 16,114 um2
     - 16,114 um2
   * - setup slack at SS
     - +45.7 ps
     - +45.7 ps
   * - hold slack at FF
     - +7.6 ps
     - +7.6 ps
   * - power on the workload
     - 161.8 mW
     - 161.77 mW
   * - insertion delay, pll_a at SS
     - 355.3 ps
     - 355.3 ps
   * - core skew at SS
     - 45.1 ps
     - 45.1 ps
   * - rise-to-fall sum
     - 0.37 ps
     - 0.37 ps
   * - first-mux pulse at SS
     - 369.917 ps
     - 369.917 ps
   * - leaf pulse at SS and FF
     - 359.282 and 360.851 ps
     - 359.282 and 360.851 ps
   * - worst abstract difference
     - +1.68 ps
     - +1.68 ps
   * - sign-off verdict
     - SIGNOFF PASS, 29 passed (record not applicable)
     - SIGNOFF PASS, 30 passed (record passed)

Every figure matches. The one difference is the count of checks: run full3
wrote runs/signoff.csv with ``--record``, where the record check does not
apply. This run read that file, and its record check passed 16 items.

6 Not run
=========

This run did not repeat the landing checks (``make ci``). It did not write
runs/signoff.csv, since ``--release`` compares against the record and does not
renew it.
