==========================================================
Run record r10: SYN_ONLY as a metal-only ECO (release 1.5)
==========================================================

1 Change and base
=================

Release 1.5 adds ``CONTROL.SYN_ONLY`` on the release 1.4 base in the metal
layers alone (Architecture, section 12). The base was rebuilt from the
committed sources by make; its routed DEF's md5 is
0490be0c4ef156aa9b1cbcd82d1980d5, that of release 1.4 (run full7). The
change list is ``eco/syn_only.eco`` and the RTL, model and bench change
``eco/syn_only.patch``. The patched copy synthesizes to 85,140 cells by
synthesis's count (85,124 by the sign-off command's) and 23,152 registers,
one more than the base's.

2 The ECO stage
===============

``make eco ECO=syn_only THREADS=4`` took 67 s to the GDS and SPEF. Its
report gives the mapping below, and ECO PASS: 0 cells placed, moved, resized
or added, 0 removed, 27 nets rerouted (12 new, 9 of the base's, 6 tie nets),
no other wire moved, 0 router violations after routing and on a fresh
check, no wiring fault and no antenna violation.

.. code-block:: text

    change cell          kind      spare instance              x um      y um distance um
    syn_hold             nor2      spare_07_nor2_0           97.740    24.570       6.513
    syn_next             ao22      spare_07_ao22_0           97.524    22.680       8.468
    syn_only             sdfh_core spare_07_sdfh_core_1      97.524    23.490       0.351
    read_word_n          nand2     spare_07_nand2_2          97.200    23.760       3.233
    read_syn             nor2      spare_07_nor2_1           98.874    23.490       1.144
    read_bit             or2       spare_07_or2_0            97.200    24.030       1.726
    flag_rep0            buf       spare_55_buf_0            13.338   270.540      10.075
    flag_rep1            buf       spare_38_buf_0            21.330   184.140      94.392
    flag_rep2            buf       spare_25_buf_0            73.332   127.980     108.162
    flag_rep3            buf       spare_10_buf_0            96.552    63.180      88.020
    syn_keep             or2       spare_07_or2_1            98.442    22.950       9.026
    syn_gate             and2      spare_07_and2_0           97.362    24.300       8.897

The stage's two new failure paths were each seen once:
``eco/bad_cluster.eco`` (a repeater from cluster 99) stopped before any
edit with "no free spare buf in cluster 99 for cell stray_repeater, nothing
edited", and the floorplan check and chain tracing failed on a test variant
whose two used spare flops were on no chain.

3 Proof before timing
=====================

Before any timing, ``signoff run --only equiv,rtl -j 4`` (own ``--out``) on
the ECO layout against the patched copy's netlist and RTL. It ran on a
working copy of the ECO configuration that named the copy's design and
netlist by hand, as the committed ``signoff/ftu_eco.toml`` names them since
the make targets for the copy landed; limits and settings were the same.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 70 s
    PASS  rtl          7 of 7 items passed, 259 s

equiv proved 23,172 of 23,172 registers' next states, 547 of 547 outputs
and 23,152 registers' clocks and resets, the spare flop among them, with
``scan_en`` at 0. rtl rests 172 of 72,247 compare points on random runs, as
for the base. The place on chain 8 (between ``sample_drop[13]`` and
``sample_count[13]``) was taken first and proved at once; layout r09b's
undecided spare flops had no counterpart in the synthesized netlist.

4 Timing of the change
======================

The change's own paths, from ``scripts/measure/eco_paths.tcl`` (the flow's
timer on the variant's extracted parasitics, both corners), worst over the
cells of the change:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst slew (ps)
   * - fast
     - +59.1 (read_bit to ``read_hold[2]``); flag leg +138.0; register +168.4
     - +24.0 (the spare flop's own paths)
     - 127.1 (``_040321_``, the flag's tap), limit 320
   * - slow
     - +558.4
     - +24.0
     - 127.1
   * - shift
     - +6,409.9
     - +24.0 (the two chain hops on leaf 14)
     - 127.1

Every net that the change made or touched, with its slew (the worst of SS
and FF) and its load at SS, in fast mode as ``make eco-checks`` measured it:

.. code-block:: text

    Nets of the change, mode fast
      net                                     slew ps    load fF  origin
      _000114_                                   45.4       1.87  rerouted
      _025945_                                   77.4       4.65  rerouted
      _025950_                                   37.8       2.74  rerouted
      _026163_                                   18.0       1.66  rerouted
      _026234_                                   38.7       3.92  rerouted
      _040321_                                  127.1       2.75  rerouted
      _043631_                                   81.0       1.68  rerouted
      _063047_                                   76.4       4.62  rerouted
      eco_control_syn                            30.2       0.76  new
      eco_control_word_n                         33.3       1.20  new
      eco_h2_sample_next                         22.5       1.78  new
      eco_read_data2                             19.2       1.71  new
      eco_syn_flag0                              74.4      14.63  new
      eco_syn_flag1                              82.7      16.42  new
      eco_syn_flag2                              62.0      12.04  new
      eco_syn_flag3                              32.4       6.32  new
      eco_syn_hold                               28.8       0.65  new
      eco_syn_keep                               15.7       0.88  new
      eco_syn_next                               19.9       0.66  new
      eco_syn_only_n                             67.5       3.46  new
      net7658                                   121.4      23.26  rerouted
      spare_07_hi                                 0.1       0.74  routed, no wire in the base
      spare_07_lo                                20.9      63.34  rerouted
      spare_10_lo                                 7.9      74.30  rerouted
      spare_25_lo                                 6.0      74.55  rerouted
      spare_38_lo                                 7.6      74.56  rerouted
      spare_55_lo                                 7.5      74.33  rerouted

The new nets' loads are 0.65 to 3.5 fF beside the register block and 6.3
to 16.4 fF on the four repeater legs (42 to 110 um each), whose slews are
32 to 83 ps. ``signoff run --only slack,electrical -j 4`` on the ECO layout,
with the same working configuration, then passed (63 and 19 items): setup +25.3 ps in fast mode at SS (release
1.4: +26.4 ps, the same path from ``g_bank[2]``'s macro to
``read_overflow``), hold +7.4 ps at FF, worst slew 313.8 ps at
``hold23783/Y`` as in the base. No repeater beyond the four planned ones
was needed.

5 Views
=======

The hand-off views built from the variant (``make handoff`` in the ECO's
own build folder) keep the LEF byte for byte, but six Liberty abstracts
differ from the committed release 1.4 ones beyond the rebuilt check's
tolerance on nine constraint entries, the largest on ``desc_data[560]``
(hold constraint 92.88 ps in release 1.4 against 84.81 ps, first index, at
SS; an earlier text of this record called it the setup), and by template
order. The first whole run failed rebuilt on this and was stopped after
30 s. The variant's abstracts are committed as ``views/syn_only/``, and the
ECO configuration holds them and the base's LEF to the built views. The
abstract and LEF checks pass on the variant's views (worst difference
1.70 ps against the 2.50 ps tolerance).

5.1 What moves the abstracts
----------------------------

Compared table by table at the index points that both tables share
(``scripts/diagnose/abstract_diff.py``, run after the release on the
committed abstracts of both releases: 5,705 tables in each fast and slow
abstract, 4,210 in each shift one, none held by one release only), the two
releases' abstracts differ by more than 2.5 ps on two ports only. Every
other table moves by at most 1.2 ps (``pll_a``'s minimum period 1.14 ps at
SS, its clock tree path 1.09 ps, ``desc_data[377]`` 0.87 ps). The larger
differences that a comparison by position shows, up to 150 ps on
``exp_data`` outputs, lie between tables of different index templates. The
script stops with status 1 on a table whose values do not match its
indices (seen on a copy with one row cut short).

.. list-table::
   :header-rows: 1

   * - Port, arc
     - Fast and slow, SS
     - Fast and slow, FF
     - Shift, SS
   * - ``desc_data[560]``, setup
     - 8.33 to 18.15 ps (+9.82)
     - +4.13 ps
     - +9.82 ps
   * - ``desc_data[560]``, hold
     - 92.88 to 84.81 ps (-8.07)
     - -3.31 ps
     - under 2.5 ps
   * - ``scan_in[16]``, setup
     - +4.58 ps
     - +2.73 ps
     - +4.58 ps (hold -4.17)

``make handoff-port-path PORT=NAME ECO=syn_only`` (the hand-off's timer
settings, one corner a session, fast mode at SS) times each port's setup
and hold paths on both layouts and gives the parasitics of every net of the
path from both SPEF files. It ran for both ports on the base of release 1.4
(layout r09c) and the release 1.5 ECO layout:

* ``desc_data[560]``: every stage of the setup path keeps its delay to
  0.1 ps except the port's input buffer ``input1214`` (BUFx2), whose output
  net ``net1214`` (8 loads) rises from 13.00 to 14.85 fF of load: its slew
  from 106.3 to 121.2 ps, the buffer's delay by 5.2 ps, the wire by 1.6 ps
  and the next gate (``_124196_``, AO32x1) by 2.9 ps, 9.8 ps in all to the
  flop ``u_ingress.memory_slot1[5][176]``. The clock path to that flop
  moves by 0.07 ps. In the SPEF, ``net1214`` keeps its wire (1,670.8 ohm in
  both) and gains a coupling of 2.81 fF to ``eco_syn_flag0``, the first leg
  of the ECO's SYN flag from ``u_hash``'s descriptor flop to repeater
  ``spare_55_buf_0`` (94.0 um), while its grounded part falls by 0.62 fF:
  9.80 fF in all in release 1.4, 11.66 fF in release 1.5.
* ``scan_in[16]``: the stage that moves is ``load_slew17905`` (BUFx4f),
  whose net ``net17905`` gains 1.56 fF of coupling to ``eco_syn_flag1`` (the
  second leg, 110.4 um), 12.81 to 13.86 fF in all with the same wire
  (2,495.4 ohm), and the path to the first flop of chain 16 is 3.7 ps
  slower at that stage.

So the shift comes from coupling to the ECO's new wires, not from a rerouted
net of either path: the router laid the flag's legs beside them. The
abstracts count coupling capacitance as load to ground, as the sign-off
timer does. What a top takes is in the Integration Notes, section 13.

6 Own checks on the ECO layout
==============================

``make eco-checks ECO=syn_only`` (measurement, mutants, views, switching,
scan shift and four-state reset on the variant):

The steps and their verdicts, each log in ``build/eco/syn_only/steps/``:

.. code-block:: text

    layout         PASS      measurement    PASS      mutants        PASS
    reset4         PASS      scan-shift     PASS      source         PASS
    switch-ff      FAIL      switch-ss      FAIL      synthesis      PASS
    views          PASS      views-check    PASS

The measurement gives every figure of release 1.4 unchanged: insertion
376.3 ps, difference 1.2 ps, skew 33.5 ps, clock slew 62.7 ps, rise-to-fall
sum 0.28 ps, SLVT 3.9%, utilization 69.2%, M7 reserve 33.5%, no pin fault,
capture hold +10.9 ps, ``scan_en`` hold 542.8 / 245.9 ps, spares 20.04 um,
and the change's own lines (section 4). The spare measurement counts 11
spare gates and 1 spare flop in use, each in its place with its master,
and 1,973 gates and 219 flops still free with their ties.

The switching simulation fails only on the bench's leaf pulse, the pending
row ``switch-leaf-pulse``: 359.902 ps at SS and 364.488 ps at FF (release
1.4: 359.9 and 364.5 ps). Its targets hold as in release 1.4: first mux
370.070 ps and root 370.271 ps at SS, 370.220 and 370.218 ps at FF, the
longest switch 5.922 and 5.719 pll_b cycles, changed back 5.597 and 5.567,
rise-to-fall -0.280 ps at the first mux.

The scan shift simulation traces 48 chains, the longest 498 flops, with
23,084 of 23,084 scan flops chained, the spare flop among them, and passes
shift and capture at SS. The four-state reset simulation passes on the
patched RTL and on the variant's netlist, and its new CONTROL read finds 0
unknown bits on both; on the patched RTL with ``syn_only_reg``'s reset
taken out it reports "reset4_control_unknown 1 bits" and fails.

The mutants of the changed logic (``make eco-mutants``, runs workload and
backpressure):

.. code-block:: text

    control_readback     caught     CONTROL with SAMPLE_EN and SYN_ONLY: register 04 reads 00000002, expected 00000006
    null                 survived as it must
    syn_flag_fin         caught     sample not predicted
    syn_flag_rst         caught     sample not predicted
    syn_gate_inverted    caught     sample not predicted
    syn_only_late        caught     sample not predicted
    syn_only_stuck_high  caught     SAMPLE_DROP against the predicted samples: register 2c reads 00000000, expected 00000114
    syn_only_stuck_low   caught     sample not predicted
    mutants: 7 of 7 caught

The wrong-bit mutants take tcp_flags bit 0 (FIN, 368) and bit 2 (RST, 370);
``syn_only_late`` has the sampler see a write 48 core cycles late, after its
``reg_ack``, and only the writes during traffic catch it. Run with only the
``aging`` run, the runner reported 0 of 6 caught and failed.

The patched bench on the release 1.5 RTL passes all thirteen runs of make
sim (the twelve of the sign-off command and ``clock_bounce``), each workload
run with ``desc_per_kcycle`` 1000 and ``syn_only_desc_per_kcycle`` 1000, in
6.9 s of run time together. On the release 1.4 RTL it fails nine runs (the
SYN_ONLY phases and CONTROL read-backs) and passes the three that hold no
SYN_ONLY test.

7 Whole sign-off
================

The ECO configuration was run whole twice, with its own ``--out``: the
first run on commit 6892c8e, the second on 9c26b41, which adds only the
CI's ECO steps, the views check in ``make eco-checks`` and the four-state
bench's CONTROL read, none of which the command reads. The first run, ``signoff run
signoff/ftu_eco.toml -D eco=syn_only --out build/signoff/eco-syn_only``,
started at 06:06 with ``make eco-checks`` beside it and ended after
63.0 minutes:

.. code-block:: text

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ftu_eco: run once with --record, and commit it
    SIGNOFF FAIL ftu_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every other check passed. The record check compares a run's main figures
with the configuration's own rows of runs/signoff.csv, which held the base's
alone. The second run added ``--record``, started at 07:09 with nothing
beside it but a test of the CI's ECO steps for its first ten minutes, and
ended after 66.4 minutes (3,984 s):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 54 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  bench        19 of 19 items passed, 137 s
    PASS  design       14 of 14 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 297 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  macros       7 of 7 items passed, 355 s
    PASS  frozen       5 of 5 items passed, 371 s
    PASS  crossings    25 of 25 items passed, 522 s
    PASS  mutants      2 of 2 items passed, 529 s
    PASS  lvs          7 of 7 items passed, 564 s
    PASS  parasitics   3 of 3 items passed, 606 s
    PASS  electrical   19 of 19 items passed, 606 s
    PASS  corners      14 of 14 items passed, 620 s
    PASS  slack        63 of 63 items passed, 622 s
    PASS  rtl          7 of 7 items passed, 663 s
    PASS  power        6 of 6 items passed, 914 s
    PASS  gatesim      24 of 24 items passed, 1190 s
    PASS  ir           2 of 2 items passed, 1229 s
    PASS  routing      6 of 6 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 1337 s
    PASS  clocks       21 of 21 items passed, 3964 s
    PASS  exceptions   3 of 3 items passed, 3965 s
    PASS  sdc          33 of 33 items passed, 3968 s
    PASS  constrained  26 of 26 items passed, 3968 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ftu_eco: 30 passed; not applicable: antenna, levels, faults, record

Its figures, against release 1.4's (run full7), are given in the table
below. The run wrote the configuration's rows to runs/signoff.csv, which
is committed with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (ECO)
     - Release 1.4
   * - frozen
     - base layers, ports, pins, pin order, outline kept; cells added,
       removed, moved and resized 0; 27 nets rerouted
     - (no ECO)
   * - equiv
     - 23,172 of 23,172 registers against the patched copy's netlist
     - 23,171 of 23,171
   * - setup at SS, fast / slow / shift (ps)
     - +25.3 / +77.5 / +191.5
     - +26.4 / +77.6 / +191.5
   * - hold at FF, every mode (ps)
     - +7.4
     - +7.4
   * - power on the workload run (mW)
     - 111.3 (the run holds the SYN_ONLY phase)
     - 109.7
   * - IR drop, VDD / VSS
     - 0.72% / 0.76%
     - 0.71% / 0.76%
   * - coverage, lines / branches
     - 100% (484) / 100% (210)
     - 100% / 100%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - synthesized cells
     - 85,124
     - 85,343
   * - bench throughput, every run / SYN_ONLY phases
     - 1000 / 1000
     - 1000 / none

The worst setup path is the base's, from ``g_bank[2]``'s macro to
``read_overflow``, 1.1 ps less than in release 1.4; why it moved was not
traced. The two surviving mutants are those of release 1.4 in the engine.

8 CI
====

``make ci`` through ``.ci/run`` on a fresh clone of commit 58a3d4c, with
``build/`` an empty link, eight threads, an empty home and nothing else
running: "ci: 11 passed, 0 failed" in 1,064 s (17.7 minutes). Its ECO steps
ran the patched copy's design and bench checks (14 and 19 items) and the
ECO's mutants (7 of 7 caught), and its routed DEF has the md5 of release
1.4's. An earlier attempt on e3f4ae4 was stopped after six minutes: its
ECO step had run the design check alone, since the comma of
``design,bench`` split the make step's arguments (fixed in 58a3d4c).

9 Not done
==========

* ``make signoff``, which now runs the base's steps and then ``make
  eco-signoff ECO=syn_only``, did not run as one command from a clean
  checkout here, and no release run (``--release``) of the ECO configuration
  was made. Both ran later on the release commit 4d0f0ea, whose bench
  extends this record's (run full8).
* Which wire of the ECO moves ``desc_data[560]``'s abstract was traced after
  the release: coupling to the new wire ``eco_syn_flag0`` (section 5.1).
* ``switch-leaf-pulse`` stays open with its release 1.4 figures.
* The bench's weaknesses for SYN_ONLY at this record's commit (the loose
  write window, no write of ``SAMPLE_EN`` or ``SHIFT`` with ``SYN_ONLY`` during
  traffic, no reset during SYN_ONLY traffic with sampling on, the range check
  of ``SAMPLE_DROP`` after a window's drop); the writes and resets were added
  on the release commit (Release Notes, section 6.5), and what stays is
  listed in the README, section 2.
