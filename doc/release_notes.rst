==========================
Boatbill-FTU Release Notes
==========================

Boatbill-FTU is the flow-telemetry unit for one 800G port of the monitoring
ASIC, one flat hard block, ``ftu``, in ASAP7 with a 1.35 GHz core. Each
release is a commit of the block. Its section gives the commit, the sign-off
verdicts with the runs that gave them, what the release closed and what it
left open. The targets against the results of the current release are given
in the README, section 1, and its status in the README, section 2.

1 Release 1.0
=============

Release 1.0 is commit 93e26a5 and stays buildable from it. Both of its
verdicts are SIGNOFF PASS, and it is not signed off, because three of the
project's own rows stayed open in ``signoff/pending``.

1.1 Verdicts
------------

The verdicts of release 1.0 are listed below.

* ``make signoff`` from a clean checkout (run full3): SIGNOFF PASS, 29 passed,
  none failed. The own scripts pulse_shift, switch-ss and switch-ff failed.
* The release run, ``signoff run signoff/ftu.toml --release``, from a clean
  checkout of 4edc2a1, whose design, constraints, flow and views are those of
  93e26a5 (run record release 1.0): SIGNOFF PASS, 30 passed, none failed or
  open. Frozen, antenna, levels and faults were not applicable. The release
  run took 66.5 minutes. The same three own scripts failed again in the
  steps before it, with the figures of run full3.

1.2 RTL
-------

The RTL is frozen from commit 9d08a50. Commit 9b51ca7, before this release,
gave each leg of the glitch-free clock mux four flops, because a ``clk_sel``
changed back in mid-switch could open both legs (review row L1).

1.3 Closed and open
-------------------

Closed in release 1.0:

* the scan_clk skew over the three trees, 45.1 ps;
* the clock select changed back during a switch, with no leg overlap;
* the hold exception on the clock status path;
* the mutants;
* the hand-off views and their checks. ``make handoff-cases`` showed each
  hand-off check failing on its bad input against the release's views.

Open in release 1.0, with the pending list of that commit:

* ``pulse-shift``: 0.37 ps against 0.3 ps;
* ``switch-mux-pulse``: 369.92 ps at the first mux at SS against 370 ps;
* ``switch-leaf-pulse``: 359.3 ps at SS and 360.9 ps at FF in the bench's own
  leaf measurement;
* the known weakness of the global-route overflow on M6, 1,421 tracks over on
  1,305 gcell edges, none short of tracks.

1.4 Views
---------

``make handoff`` builds the views of section 2 of the integration notes from
the final database into build/handoff. The LEF and the six Liberty abstracts
of release 1.0 are those under views/ at commit 93e26a5. In the release run
the sign-off command's rebuilt check held them equal to the rebuilt ones (7 of
7).

2 Release 1.1
=============

Release 1.1 is commit 5038f28. It changed constraints, flow scripts, checks
and the sign-off configuration, and no RTL.

2.1 Verdicts
------------

The verdicts of release 1.1 are listed below.

* ``make signoff`` from a clean checkout (run full4): SIGNOFF FAIL, 28
  passed, electrical failed on the scan enable tree's slew. The flow gate, the
  own measurements, the scan shift and four-state runs and the hand-off
  checks passed. The switching simulation passed every figure but the bench's
  leaf pulse at SS and FF.
* The release run, ``signoff run signoff/ftu.toml --release``, on the same
  checkout after it (run record full4): SIGNOFF FAIL, 29 passed (record among
  them), electrical failed.

Because the electrical check fails, release 1.1 is not signed off.

2.2 Closed and open
-------------------

Closed in release 1.1, each on the routed layout at SS and FF (run record
r06):

* the global-route overflow: 12 gcell edges are left one track over, none
  short of tracks, down from 1,305;
* the SRAM clock sub-tree, balanced on the routed wires. The core skew is
  17.2 ps at SS and 19.4 ps at FF, down from 45.1 ps;
* the rise-to-fall sum, 0.30 ps;
* the mux output pulse, 370.051 ps at the first mux at SS;
* the clock slew limit of 90 ps, which the constraints state and the own
  measurement judges (69.7 ps);
* the constraint comment on ``clk_sel``.

Open: the electrical check's slew on the scan enable tree (run record full4,
section 3, and run record r07, section 1), and ``switch-leaf-pulse``.

2.3 Views and CI
----------------

The LEF and the six Liberty abstracts under views/ are rebuilt from this
layout by ``make handoff``. The rebuilt check of the sign-off command holds
them equal to the built ones. The LEF comes out unchanged from release 1.0,
and the abstracts carry the new insertion delays.

A clean ``make ci`` took 24.1 minutes on six threads, beside another run, and
24.5 minutes on eight threads on a0b3fc4.

3 Release 1.2
=============

Release 1.2 is commit f63a869 and stays buildable from it. It changed
constraints, flow scripts, checks and the sign-off configuration, and no RTL.

3.1 Verdicts
------------

The verdicts of release 1.2 are listed below.

* ``make signoff`` from a clean checkout (run full5): SIGNOFF PASS ftu: 29
  passed; not applicable: frozen, antenna, levels, faults, record. The flow
  gate, the own measurements, the scan shift and four-state runs and the
  hand-off views passed. The switching simulation passed every figure but the
  bench's leaf pulse at SS and FF, and the hand-off check every port but
  ``scan_en``'s hold in the shift views. It took 95.8 minutes.
* The release run, ``signoff run signoff/ftu.toml --release``, on the same
  checkout after it (run record full5): SIGNOFF PASS ftu: 30 passed; not
  applicable: frozen, antenna, levels, faults. It took 67.4 minutes.

A first ``make signoff`` on cc34313 failed the crossings check in shift mode,
whose capture paths had no crossing entries. Commit 8a9d766 lists them, and
that run was stopped before its verdict (run record full5, section 1).

3.2 Closed and open
-------------------

Closed in release 1.2, on the routed layout at SS and FF (run records r07 and
full5):

* the cause of release 1.1's electrical miss, shown on its database: the timer
  gives a net under case analysis no slew, so the placer's buffering left an
  INVx1 on twelve SE pins, and no mode timed the tree on the routed wires
  (919 nets held in every mode, 887 of them the scan enable tree);
* ``scan_en`` timed in shift mode with the scan inputs' budget, at every SE
  and TE pin, setup and hold at SS and FF; its tree repaired before routing
  with the constants lifted, and on the routed wires by the shift mode's
  repair. Its worst pin slew is 191.1 ps at SS. ``scan_mode`` stays a
  constant; its tree is repaired the same way ahead of routing, 90.1 ps at
  SS;
* every target of release 1.1 held on the new layout: core skew 24.2 and
  26.5 ps, scan_clk over the three trees 24.2 and 40.2 ps, insertion at most
  365.0 ps with pll_a and pll_b 1.4 ps apart, clock slew 58.8 ps, the
  rise-to-fall sum 0.28 ps, the shortest mux output pulse 370.067 ps, every
  switch within 5.91 pll_b cycles, and no gcell edge short of tracks;
* the clock root fenced against placed logic, and the pulse sum taken with the
  clock gates' enabled arcs, which the switching simulation confirms to the
  femtosecond at SS.

Open in release 1.2: ``switch-leaf-pulse`` and ``handoff-scan-en-hold``.

3.3 Views and CI
----------------

The LEF and the six Liberty abstracts under views/ were rebuilt from the
layout of release 1.2 by ``make handoff``. The LEF was unchanged, and the
shift abstracts carried ``scan_en``'s setup and hold arcs to scan_clk.

The whole of ``make ci`` on release 1.2 did not run outside the landing's own
check, which passed in 971 s. The early sign-off alone took 14 minutes, 12.7
of them in the shift mode's timing audit, so the two steps after placement
run side by side.

4 Release 1.3
=============

Release 1.3 is commit 1753a1c and stays buildable from it. Its RTL change,
commit 459bc28, passes each SRAM macro's clock through a clock gate enabled
by the macro's chip enable, to recover the macros' clock power (review row
L3). The gates change no function. The testbench, locked as it stood in
release 1.2, passes unchanged, and the synthesized and routed netlists are
proved equal to the RTL.

4.1 Verdicts
------------

The verdicts of release 1.3 are listed below.

* ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with
  ``build/`` an empty link (run full6): SIGNOFF PASS ftu: 29 passed; not
  applicable: frozen, antenna, levels, faults, record. The flow gate, the own
  measurements, the scan shift and four-state runs, the hand-off views and
  all six abstract checks passed. The switching simulation passed every
  figure but the bench's leaf pulse at SS and FF. It took 81.6 minutes.
* The release run, ``signoff run signoff/ftu.toml --release``, with its own
  ``--out``, on the same checkout after it (run record full6): SIGNOFF PASS
  ftu: 30 passed; not applicable: frozen, antenna, levels, faults. Its record
  check passed against the runs/signoff.csv that make signoff had just
  written. It took 53.8 minutes.
* ``make ci`` from a clean checkout of 1753a1c with an empty home and eight
  threads (the landing checks' script, ``.ci/run``): "ci: 9 passed, 0 failed"
  in 892 s (14.9 minutes), with nothing else running.

4.2 Power
---------

Power on the sign-off workload, before and after the SRAM clock gates, is
given in the table below (sign-off power check, mode fast at the typical
corner).

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2 (run full5)
     - Release 1.3 (run full6)
   * - Block
     - 161.3 mW
     - 109.1 mW
   * - SRAM macros, with the limits' 2.5 mW each for IR drop (40 mW)
     - 100.6 mW
     - 50.3 mW
   * - SRAM macros' own power from their view: clock pins, and other pins'
       toggles (estimate before layout: 7.9 mW for the clock pins)
     - 58.1 mW
     - 8.2 mW
   * - Clock network
     - 15.6 mW
     - 15.6 mW

4.3 Closed and open
-------------------

Closed in release 1.3, on the routed layout at SS and FF (run records r08 and
full6):

* the estimate before layout from the workload's access counts: each macro is
  enabled in 12.9% to 15.0% of the cycles (reads, writes and the scanner's
  passes), so one gate a macro leaves 7.9 mW on the SRAM clock pins, against
  15.9 mW for one a pair (run record r08, section 1);
* sixteen SLVT ICGx8DC gates as the leaves of the SRAM clock sub-tree, with
  the enable's setup and hold timed at each gate in every mode at SS and FF:
  worst enable setup +187.7 ps at SS (fast mode) and hold +61.6 ps at FF, and
  in shift mode the test enable's setup +6.74 ns and hold +212.3 ps at FF
  (run record r08, section 2.4, layout r08c);
* the gates proved as clock enables: the sign-off command's equivalence
  check (routed against synthesized netlist) and RTL check (synthesized
  netlist against the RTL) each prove every macro input, the sixteen gated
  clock pins among them (2,224 of 2,224), and every register's clock and edge
  (23,151), with ``scan_en`` at 0; as in release 1.2, 172 of the RTL
  check's compare points (72,244 now) rest on 20,000 random cycles, the ones
  it names in the hash unit. The proofs of the synthesized and routed
  netlists in ``make ci`` pass;
* setup at SS +22.7 ps in the fast mode (release 1.2: +8.4 ps), with the SRAM
  clocks 4.0 ps ahead of their engines' registers on the mean, the sub-tree
  at its fastest (30 ps planned);
* every target of release 1.2 held;
* the cause of the shift views' ``scan_en`` hold difference: the check's flat
  side had left out the clock gates' checks; all six abstract checks pass, and
  the integration notes say which figure a top uses. This closed the pending
  row ``handoff-scan-en-hold``: the shift abstract was right, and the hand-off
  check's flat side had left out the clock gates' test-enable checks (run
  record r08h, review row L4);
* the CI time of ``make ci`` on the release commit, above.

Open: ``switch-leaf-pulse``, with the low phase at 361.4 ps at SS and 362.2 ps
at FF.

4.4 Views
---------

The six Liberty abstracts under views/ are rebuilt from this layout by
``make handoff``, and the LEF is unchanged. The sign-off command's rebuilt
check holds them equal to the built ones.

5 Release 1.4
=============

Release 1.4 is commit f6f9ffe. It is not signed off: the sign-off command
gives SIGNOFF PASS, but ``make signoff`` exits non-zero because the switching
simulations fail on their leaf-pulse check (pending row
``switch-leaf-pulse``). It put 62 clusters of spare
cells into the base (2,328 cells, 308.9 um2, 1.88% of the standard-cell area)
and a scripted metal-only ECO stage (``make eco``) with a sign-off
configuration of its own, ``signoff/ftu_eco.toml``, and changed no RTL. One of
the project's own checks beyond the targets stays open in ``signoff/pending``:
the switching bench's leaf pulse, which no target names.

5.1 Verdicts
------------

The verdicts of release 1.4 are listed below.

* ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout
  with ``build/`` an empty link (run full7): SIGNOFF PASS ftu: 29 passed; not
  applicable: frozen, antenna, levels, faults, record. The flow gate, the own
  measurements (the spare cells' among them), the scan shift and four-state
  runs, the hand-off views and all six abstract checks passed. The switching
  simulation passed every figure but the bench's leaf pulse at SS and FF.
  It took 90.9 minutes.
* The release run, ``signoff run signoff/ftu.toml --release``, with its own
  ``--out``, on the same checkout after it (run record full7): SIGNOFF PASS
  ftu: 30 passed; not applicable: frozen, antenna, levels, faults. Its record
  check passed against the runs/signoff.csv that make signoff had just
  written. It took 56.4 minutes.
* ``make ci`` from a clean checkout of f6f9ffe with an empty home and eight
  threads (the landing checks' script, ``.ci/run``): "ci: 9 passed, 0
  failed" in 1,013 s (16.9 minutes), beside the trial ECO's sign-off run.
* The trial ECO on the release 1.4 base (run record r09, section 3):
  ``signoff run signoff/ftu_eco.toml --only logic,timing,layout,decks,goals``
  with its own ``--out``: every check that had ended by this landing passed
  (placement, size, structure, grid, frozen 5 of 5 with base layers kept,
  lvs, equiv, macros, rtl, crossings, parasitics, electrical, slack, corners,
  power, routing, ir, drc); its timing audits (clocks, sdc, constrained,
  exceptions) and goals were still running at the landing. Read after it,
  the run had ended SIGNOFF FAIL on goals alone, whose throughput figure a
  run without the bench cannot give, with every other check passed and
  cells_added, cells_removed, cells_moved and cells_resized 0 (run record
  r09, section 3.3).

5.2 Closed
----------

Closed in release 1.4 (run records r09 and full7):

* the plan: Architecture, section 11 (the three late changes and the
  cluster mix, count and spread, spare flops and their trees, ties, how the
  spares pass the flow and each sign-off check, the ECO stage) and review
  row L5;
* the spares in the layout, as a flow stage after global placement from
  committed files: 62 clusters from a cover of the rows, 2,328 cells and
  308.9 um2 (1.88% of the standard-cell area), every row point within
  20.0 um of a cluster's cells, clusters at every engine, the hash, the
  ingress and egress strips, the packer, the register block and the clock
  muxes; 220 spare scan flops on the ungated roots of the core (152), clk_io
  (64) and clk_reg (4) trees, none in the seven clusters of the clock strips
  where no register stands (layout r09a had them there, and its tree was
  11 ps slower), and off the scan chains with their scan input and enable
  tied (on the chains, layout r09b, the equivalence check left 74 of them
  undecided); the picture shows them; the measurement (``make measure``,
  step ``spares``) and its self-test of 22 bad inputs;
* every target of release 1.3 held on the routed layout at SS and FF (the
  README, section 1, gives release 1.4's figures where they differ from
  release 1.5's), with the rise-to-fall sum 0.28 ps after the root trim
  (0.02 ps to spare), the first mux's shortest pulse 370.070 ps (0.070 ps
  to spare), the insertion delay 376.3 ps (3.7 ps to spare), and the
  spares' own share of power 0.33 mW of 109.7 mW;
* the metal-only ECO stage (``flow/eco.tcl``, ``make eco``): change lists in
  nets and cell functions, the nearest free spare of each kind, ties taken
  off, touched nets rerouted alone, database, DEF, netlist, GDS and SPEF as
  a variant of their own; a change asking for 100 ``maj`` spares stopped
  before any edit ("100 spare maj cells ... asked, 62 available"); the ECO
  configuration ``signoff/ftu_eco.toml`` with ``[frozen]`` from the base's
  routed layout, keeping base layers, ports, pins, pin order and outline,
  its settings shared with ``signoff/ftu.toml`` in
  ``signoff/ftu.settings.toml``;
* the trial ECO (two spare inverters in ``rdata_reg[5]``'s data input):
  mapped to two inverters of cluster 02, four nets rerouted, no cell placed,
  moved or added, 0 router violations; its sign-off as above;
* ``scan_en``'s hold at the scan flops under the block's own shift
  constraints, now a measurement of every layout: 542.8 ps at SS and
  245.9 ps at FF (clock gates' test enables 516.1 and 236.9 ps), beside the
  shift abstracts' 223.4 and 50.2 ps (integration notes, sections 2.3 and
  12.3);
* views rebuilt by ``make handoff`` and committed (six Liberty abstracts
  renewed, LEF unchanged), all six abstract checks passing; integration
  notes section 12 (the spares and how to run an ECO); run records r09 and
  full7; runs/signoff.csv renewed with ``--record``; the CI time above.

Not done as planned: listing the spares under the structure check's
``[[allow]]``. The check finds nothing in them, and fails an entry that
matches no finding (run record r09, section 1.3), so no entry is written.

5.3 Open
--------

Open: ``switch-leaf-pulse``, then 359.9 ps at SS and 364.5 ps at FF.
Weaknesses at release 1.4: the insertion delay has 3.7 ps to spare (the tree
builder gave 361.1 to 376.3 ps over layouts r09a to r09c, which differ only
in the spares' connections), the rise-to-fall sum 0.02 ps and the first mux's
pulse 0.070 ps; the scan enable tree's worst pin slew is 263.6 ps against
320 ps; a spare flop that an ECO takes into use is not scanned unless the
ECO stitches it in; the ECO stage has run no change that uses a spare flop,
and its path for a spare that is no longer its kind's cell is untested; the
region named for a cluster in a clock strip is weak; two mutants are killed
only by the engine test; three shift crossing entries are not verified by
the command. The pending row's figures were brought to run full7 after the
release commit. Release 1.3 stays buildable from 1753a1c.

6 Release 1.5
=============

Release 1.5 is commit 4d0f0ea (first declared at 58a3d4c, section 6.5):
the ECO ``syn_only`` (``eco/syn_only.eco`` and ``eco/syn_only.patch``) on
the release 1.4 base, whose routed DEF make
rebuilt from the committed sources with the md5 of release 1.4's
(0490be0c4ef156aa9b1cbcd82d1980d5). It adds ``CONTROL.SYN_ONLY``, which
limits the samples to TCP SYN packets, as a metal-only ECO (Architecture,
section 12). Twelve spare cells, one of them a spare scan flop stitched into
a scan chain, carry the change, and no cell is placed, moved, resized, added
or removed. The committed RTL, model and bench stay those of release 1.4, so
that make rebuilds the base, and the release 1.5 RTL, model and bench are the
patch ``eco/syn_only.patch``, which make applies to a copy.

.. release-1.5-verdicts

Release 1.5 is not signed off: the sign-off command gives SIGNOFF PASS for the
base and the ECO and in the release run, but ``make signoff`` exits non-zero
because the switching simulations fail on their leaf-pulse check (pending row
``switch-leaf-pulse``); its verdicts come from one ``make signoff`` from a fresh
clone of 4d0f0ea and the release run of the ECO configuration on the same
checkout (run full8, section 6.1).

6.1 Verdicts
------------

The release commit's runs (run full8), from a fresh clone of 4d0f0ea with
``build/`` an empty link and nothing else running:

* ``make signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record
  THREADS=8``, 199.5 minutes: the base "SIGNOFF PASS ftu: 29 passed; not
  applicable: frozen, antenna, levels, faults, record" (96.2 minutes; routed
  DEF md5 0490be0c..., release 1.4's), then the ECO "SIGNOFF PASS ftu_eco:
  30 passed; not applicable: antenna, levels, faults, record" (103.2
  minutes). Every own step of both passed but switch-ss and switch-ff, which
  failed on the leaf pulse alone (359.902 and 364.487 ps on the base,
  364.488 ps at FF on the ECO), so make signoff exited with status 2, as
  on release 1.4.
* ``signoff run signoff/ftu_eco.toml -D eco=syn_only --release --out
  build/signoff/release-eco``, 67.9 minutes: "SIGNOFF PASS ftu_eco: 31 passed; not applicable: antenna, levels, faults".

The first declaration's runs (run record r10) ran on commit 9c26b41. The
commits after it change the CI's ECO step, the pending row's text and
runs/signoff.csv, which the record run wrote. The verdicts and checks of the
first declaration are listed below.

* ``signoff run signoff/ftu_eco.toml -D eco=syn_only --record`` with its
  own ``--out``, whole: SIGNOFF PASS ftu_eco: 30 passed; not applicable:
  antenna, levels, faults, record; 66.4 minutes. Frozen kept the base's
  layers, ports, pins, pin order and outline, with 0 cells added, removed,
  moved or resized, equiv proved the layout against the patched copy's
  netlist and rtl against its RTL. The run before it, the same without
  ``--record``, had ended SIGNOFF FAIL on record alone, since
  runs/signoff.csv held no row for the ECO configuration; the ``--record``
  run wrote the rows, which are committed.
* ``make eco-checks ECO=syn_only``: source, synthesis, layout, mutants,
  views, views-check, measurement, scan-shift and reset4 passed; switch-ss
  and switch-ff failed only on the bench's leaf pulse (359.902 and
  364.488 ps), as release 1.4's did.
* Before them, ``--only equiv,rtl`` and ``--only slack,electrical`` on the
  ECO layout, each with its own ``--out``, passed.
* ``make ci`` (``.ci/run``) from a clean checkout of 58a3d4c with ``build/``
  an empty link, nothing else running: "ci: 11 passed, 0 failed" in
  1,064 s (17.7 minutes); its routed DEF has release 1.4's md5 again.
* Not run at the first declaration: ``make signoff`` as one command from a
  clean checkout, and the release run of the ECO configuration
  (``--release``); both ran on the release commit, above.

6.2 Closed
----------

Closed in release 1.5 (run record r10):

* the plan: Architecture, section 12 (the RTL change, its 12 spare cells
  with their clusters and nets, the new register's reset through its data
  input, its place on chain 8, the new paths' timing, the equivalence of the
  renamed register), reviewed once before the patch; review rows L6 to L6f
  with the specification's fixes (each field changes at one descriptor, a
  port bound on a write's window, unnamed bits written 0);
* the function as the patch ``eco/syn_only.patch``, which ``make eco-src``
  applies to a copy and ``make eco-synth`` synthesizes (85,140 cells, 23,152
  registers); the ECO configuration takes the copy's design description,
  bench and netlist, and ``design`` has moved out of the shared settings;
  the patched bench adds SYN_ONLY phases to the four workload runs (every
  sample and both counters against the model, ``syn_only_desc_per_kcycle``
  1000 in each), writes of ``SYN_ONLY`` during traffic, and CONTROL's reset
  value and read-back in every run, with no run, check or assertion removed;
  seven mutants of the new logic caught and the null one passing
  (``make eco-mutants``); the Interface Specification gives the bit from
  release 1.5;
* the change list ``eco/syn_only.eco`` on the rebuilt base: 12 spares
  (cluster 07 beside the register block, and four BUFx4f repeaters in
  clusters 55, 38, 25 and 10 on the 345 um flag leg), 27 nets rerouted, no
  other wire moved, 0 router violations; the ECO stage now takes a spare
  flop's scan input and enable and a cell's cluster, and
  ``eco/bad_cluster.eco`` shows it stopping before any edit; the spare flop
  joins chain 8 (498 flops) between two flops of its clock leaf;
* ``--only equiv,rtl`` on the ECO layout before anything else (23,172 of
  23,172 registers proved), then the change's timing with the flow's timer
  (setup +59.1 ps at SS in fast mode, hold +24.0 ps at FF, slew at most
  127.1 ps) and ``--only slack,electrical`` (setup +25.3 ps, hold +7.4 ps);
* every target of release 1.4 on the ECO layout (README, section 1), with
  the own measurements, switching, scan shift and four-state simulations run
  on it by ``make eco-checks``; the own scripts count a spare in use by its
  connections; the four-state simulation reads CONTROL after reset;
* the ECO's hand-off views built from its layout: the LEF is the base's byte
  for byte, the six Liberty abstracts are the ECO's own
  (``views/syn_only/``), and all six abstract checks pass on them;
* the findings of the review: the trial ECO's sign-off verdict of release
  1.4 is recorded (SIGNOFF FAIL on goals alone, since a run without the
  bench measures no throughput; frozen figures 0; run record r09, section
  3.3); the picture draws spares in orange and the ECO's cells in white,
  colours of no unit; ``make ci`` was timed alone (1,064 s, 17.7 minutes).

6.3 Open
--------

Open in release 1.5:

* ``switch-leaf-pulse``: 359.9 ps at SS and 364.5 ps at FF on the ECO layout
  as on the base (release 1.3: 361.4 and 362.2 ps). The switching bench's
  leaf-pulse check, which no target names, takes both phases at the leaf
  clock pins, and these are the low phase against its 370 ps. The tree's
  buffers pass the falling edge about 1 ps a stage slower than the rising
  one. No buffer list of the kit cancels that at both corners (run record
  r06, section 5). The flops' own minimum pulse width is 55.6 ps.
* At the first declaration, ``make signoff`` had not run as one command from
  a clean checkout and the release run of the ECO configuration had not
  run; both ran on the release commit (section 6.1).

6.4 Weaknesses
--------------

The weaknesses of release 1.5 are listed below. The README, section 2, gives
them in short.

* The insertion delay meets its 380 ps with 3.7 ps to spare (376.3 ps at SS).
  Over layouts r09a to r09c, which differ only in the spares' connections,
  the tree builder gave 369.0, 361.1 and 376.3 ps (run record r09, section
  1.5). The SRAM clocks now lead their engines' registers by 22.3 ps on the
  mean (30 ps planned; release 1.3: 4.0 ps), because the register tree came
  out later and the SRAM sub-tree, at the kit's fastest cells, did not.
* The rise-to-fall sum meets its 0.3 ps with 0.02 ps to spare, and the
  shortest mux output pulse its 370 ps with 0.070 ps. The keep-out holds the
  root's wiring, but a change of the root cells' own wires, such as the tree
  builder's root buffer standing beside the scan mux in release 1.3, still
  moves the sums by tenths of a picosecond. The trim now tries sets of four
  swaps (run record r08, section 2.3).
* The scan enable tree's worst pin slew is 263.6 ps at SS, against the
  cells' 320 ps (release 1.2: 191.1 ps); electrical passes in every mode.
* The ECO stage's path for a spare that is no longer its kind's cell has
  run on no change. A spare flop taken into use joins a chain only where
  its change list stitches it in, as release 1.5's does.
* Release 1.5's bench accepts either value of a sampling field
  (``SAMPLE_EN``, ``SHIFT`` or ``SYN_ONLY``) for the descriptors inside a
  write's window, which it bounds loosely, from the first descriptor of the
  eighth beat before the request to the acknowledge; in the register reset
  tests the window closes only at the read after the reset. Each write in
  traffic changes one field, so two fields changing in one write are not
  tested. After a write whose window drops a sample, ``SAMPLE_DROP`` is
  checked against a range. A predicted sample that never comes is caught by
  the final ``SAMPLE_DROP`` check, not when it goes missing. A register reset
  meets a CONTROL write at three points of each clk_reg cycle, not at every
  core edge. The check that a write takes effect from one descriptor on was
  not seen to fire for ``SAMPLE_EN`` and ``SHIFT`` (the late-field bad inputs
  were caught by other checks first), and the lost-write check fired only on
  a bad model. A sampler copy of ``SYN_ONLY`` that a core reset leaves set
  cannot be seen through the register port, since the write that turns
  sampling on again also writes ``SYN_ONLY``; that bad input passed. The
  mutant ``syn_only_late`` is caught by the workload and backpressure runs
  alone, and the workload run now takes 30 us of its bench's 40 us
  watchdog. (Section 6.5 gives what was closed after the first declaration.)
* In the two-state simulator, a bench process that waited on the rising
  edge of ``rst_core_n`` made the core's reset synchronizer miss the pin's
  assertion: the core stayed out of reset and ``CONTROL`` kept its value. A
  small test with the synchronizer alone did not show it, and the four-state
  simulator passed the same bench. The bench waits for the end of a reset by
  time instead, with a comment giving the reason.
* Release 1.5's timing abstracts differ from release 1.4's on
  ``desc_data[560]`` (setup constraint +9.8 ps, hold -8.1 ps at SS) and
  ``scan_in[16]`` (setup +4.6 ps at SS), because new wires of the ECO's SYN
  flag couple onto a net of each path (run record r10, section 5.1); a top
  must take the new abstracts (Integration Notes, section 13).
* The region named for a cluster in a clock strip is weak: few cells with a
  unit's name lie within 10 um there (run record r09, section 1.2).
* The aging scan writes back every bucket that it reads, idle or not, which
  costs about 1.0 mW after gating on the workload (run record r08, section
  1.6). It is not changed, since the function stays as specified.
* Three crossing entries of the shift mode, the resets, the functional inputs
  and the PLL mux's request logic under a static ``clk_sel``, stand on their
  written reasons. The sign-off command lists such entries without verifying
  them.
* The global route ends with 10 gcell edges one track over their adjusted
  capacity, none short of tracks.
* Two mutants of the sign-off draw (counters at their limits, a record pop
  with no record) are killed only by the engine test, which the sign-off
  command does not run.
* Neither simulation models metastability.

6.5 After the first declaration
-------------------------------

Release 1.5 was first declared at commit 58a3d4c on the verdicts of run
record r10. Its release commit is 4d0f0ea, whose changes to the sign-off's
inputs are the bench part of ``eco/syn_only.patch``, the ECO's mutant
runner and two mutants; the RTL part of the patch, the change list, the
layout and the views are those of 58a3d4c. The following were closed on
it.

* The bench of the patch, with no run, check or assertion removed:

  - a core reset alone at its minimum length (5 ns) in traffic with
    sampling on and ``SYN_ONLY`` set: a CONTROL read started as the reset
    ends reads 0, no descriptor is sampled until sampling is turned on
    again (``SHIFT`` and then ``SAMPLE_EN`` written in traffic), and from
    then on every sample follows release 1.4's rule, with both counters
    exact (reset_min and reset_min_slow);
  - a register reset alone at its minimum length (20 ns) in the same
    traffic: a CONTROL read started in the first clk_reg cycle after it
    reads the kept value, as the Interface Specification's reset table
    gives (``rst_reg_n`` keeps the core's configuration), ``SAMPLE`` is kept,
    and every sample follows the ``SYN_ONLY`` rule, with both counters
    checked;
  - a register reset in the middle of a ``SYN_ONLY`` write, at 300, 1,100 and
    2,600 ps after each clk_reg edge of the write until it is acknowledged
    first: CONTROL reads the old or the new value, an acknowledged write is
    never lost, and the sampler follows the value read back (10 writes lost,
    20 done before the reset and 2 acknowledged before it over the two
    runs);
  - eight writes of ``SHIFT`` and ``SAMPLE_EN`` in traffic with ``SYN_ONLY`` set
    in each of the four workload runs, one field a write, every sample
    outside a write's window exact, ``SAMPLE_COUNT`` exact and
    ``SAMPLE_DROP`` within the sure and uncertain drops; the model's write
    window now covers all three fields.

  Each new check was seen to fail on a bad input (a mutant of the patch's
  RTL or of the model, not committed, or one of the two new mutants),
  except the change-point check for ``SAMPLE_EN`` and ``SHIFT`` writes, whose
  bad inputs other checks caught first, and the lost-write check, seen to
  fail only on a bad model (section 6.4). No run found a fault of the
  release 1.5 logic.
* The mutant runner takes every run that sets or reads ``SYN_ONLY`` (the four
  workload runs, backpressure, resets, reset_min, reset_min_slow and
  clock_switch) and two new mutants, ``syn_only_no_reset`` and
  ``syn_only_reg_reset``: 9 of 9 caught and the null one passing, in about
  5.5 minutes (run full8, section 3).
* The abstract shift is traced: coupling of the ECO's new wires onto a net of
  each of two port paths, whose wires are unchanged (run record r10,
  section 5.1; Integration Notes, section 13).
* The power of release 1.5 is broken down by group, unit and held register,
  with an estimate of gating the held registers' clocks (run record r11);
  nothing in the design changed.
* The README is cut to the block's current state, and the record of every
  release stands in these notes.

7 Release 1.6
=============

Release 1.6 is commit 2cec6ec, a new layout (r12b, as built at 0b8189f) of
the RTL with three
changes: ``CONTROL.SYN_ONLY`` in the RTL and the bench, with the reference
model's part in ``model/syn_only.patch``; core-clock copies of the io and reg
resets for the export's handshake and the core side of the register crossing
(Architecture, section 6; review row L7); and the packer's extra place with
6-entry record queues (Architecture, sections 3.5 and 3.6; review row L8).
Release 1.5's ECO files stay in ``eco/`` and ``views/syn_only/`` outside the
build and CI, and run at commit 4d0f0ea. It is not signed off, since
``make signoff`` exits non-zero on the switching simulations' leaf-pulse
check (pending row ``switch-leaf-pulse``); the sign-off command gives
SIGNOFF PASS.

7.1 Verdicts
------------

Run full10, from a fresh clone of e19aa7c with ``build/`` empty; e19aa7c
differs from 2cec6ec in documents and in how the build writes its content
stamps and the patched model, and its routed DEF is byte for byte that of
2cec6ec (md5 f6f5c8c0...).

* ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, 161 minutes. Sign-off
  command: "SIGNOFF PASS ftu: 29 passed; not applicable: frozen, antenna,
  levels, faults, record" in 6,301 s. Own steps: model, synthesis, reset
  reach, layout (flow gate), measurement, scan shift, four-state reset,
  hand-off views and their checks passed; the switching simulations at SS
  and FF failed on the leaf pulse alone (359.5 and 361.6 ps against 370 ps;
  first-mux pulse 370.059 ps, switch within 5.92 pll_b cycles). Setup at SS
  +33.7 ps (fast), +71.4 ps (slow), +228.8 ps (shift); hold at FF +8.2 ps in
  every mode; power on the workload 114.0 mW; IR drop 0.62% at most; 89,953
  synthesized cells; mutants 27 of 30 over all and 20 of 20 of control.
* ``signoff run signoff/ftu.toml --release``: "SIGNOFF PASS ftu: 30 passed; not applicable: frozen, antenna, levels, faults"
  (record: 22 of 22 items passed against runs/signoff.csv; 5,844 s).
* ``make ci``: "ci: 10 passed, 0 failed" in 2,043 s, beside make signoff's
  flow.

Run full9 had run ``make signoff`` on 0b8189f, where the crossings check
failed on 72 unlisted crossings a functional mode, and on 2cec6ec, which
lists them, until the landing stopped it in the timing audits with 24
checks passed and none failed.

7.2 Closed
----------

* A reset asserted inside a core cycle no longer reaches logic outside it:
  the reset reach check fails on release 1.5's RTL with 17 findings, among
  them the export's handshake registers and the configuration registers
  behind the register crossing, and passes on release 1.6 with its allowed
  findings (run record r12, section 2).
* With a new flow in every descriptor N is 1,000 at 4 and 8 banks, fast and
  slow, with and without every descriptor sampled (run record r12, section
  3); the bench's collisions and slow uniform runs hold these loads.
* Every workload run measures N over the window of the Interface
  Specification, section 11 (it opened after 600 descriptors and held 8,000
  up to release 1.5).
* The Interface Specification gives the rules and bounds that verification
  needs (withdrawn beats, timestamp wrap, START before READY, SCAN_INTERVAL
  changes, read-back, the reset of a held request, the egress side's depth,
  the record latency, the reset loss and the counter lag, the bounds after
  reset, on a flush and on IDLE).

7.3 Open
--------

* ``switch-leaf-pulse`` (``signoff/pending``): the switching bench's low phase
  at the leaf clock pins is 359.5 ps at SS and 361.6 ps at FF against its 370 ps.
* The start utilization of release 1.6's netlist in the outline fixed at RTL
  freeze is 64.25% against the 63% the outline was sized for: the repairs
  add 584.9 um2 of cells (4.4%), and the outline stays fixed.

7.4 Weaknesses
--------------

* Margins: rise-to-fall sum 0.01 ps and first-mux pulse 0.059 ps to spare;
  insertion 12.4 ps under its bound (the tree builder gave 361.1 to 376.3 ps
  on near-equal layouts); SRAM clock lead 11.8 to 17.8 ps against 30 ps
  planned; scan enable tree slew 231.6 ps against 320 ps.
* The start utilization is 64.25% in the outline fixed at RTL freeze, 1.25
  points over the 63% it was sized for (section 7.3).
* The reset copies: the mutant that drops ``serve``'s mask by the register
  reset's copy survives the sign-off mutants check, since the case it guards
  (the copy taking the reset an edge after the request path) needs delays
  that the zero-delay bench does not have; the reset reach check is
  structural and times nothing, counts two bits of one register as two
  registers, and rests on allowed findings with written reasons, one of
  them every finding under ``rst_core_n``. Each register access takes one
  core cycle more, and an io reset may lose up to 3 beats more on the egress
  side (12 in all).
* Throughput: the worst new-flow window over 100 seeds ended 5 edges inside
  the rounding edge of 1,000 (24,007 of 24,012 at 24,000 descriptors). Before
  the repair only the collisions run's sampled phase failed on the bench
  (998); the slow new-flow phases rounded to 1,000 at their seeds (999 at
  another). The new-flow phases follow the earlier phases of their run
  without a reset. The packer's extra place puts an engine's record valid
  through the export's choice back to its pop in one cycle.
* Release 1.5's bench weaknesses stand: a write's window in traffic is
  bounded loosely and a write changes one field; ``SAMPLE_DROP`` after a
  dropping window is held to a range; a register reset meets a CONTROL write
  at three points a clk_reg cycle; the change-point check was not seen to
  fire for ``SAMPLE_EN`` and ``SHIFT``; the bench waits for the end of a reset
  by time.
* The ECO stage's path for a resized spare has run on no change, and a spare
  flop is scanned only if its change list stitches it in; release 1.5's ECO
  mutants run only at commit 4d0f0ea.
* Weak region naming in clock strips; the aging scan's write-back of every
  bucket (about 1.0 mW); three shift-mode crossing entries that rest on
  written reasons; 18 gcell edges one track over adjusted capacity; two
  mutants killed only by the engine test; no metastability model.
