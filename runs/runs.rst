=================
Boatbill-FTU runs
=================

1 Run table
===========

Each run that decided something is listed in the table below. Setup is the
worst slack at SS, hold the worst at FF (ps). Overflow is the number of gcell
edges above the derated capacity (the router had free tracks on each).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01 (8 banks)
     - 6ae200e
     - synthesis
     - -163 (no repair)
     - -48,457
     - not timed
     - none
     - none
     - 119,371 cells, 40,292 um2
   * - r01 (4 banks)
     - 6ae200e
     - synthesis
     - -173 (no repair)
     - -30,872
     - not timed
     - none
     - none
     - 85,026 cells, 35,236 um2
   * - r02
     - fa5b60b
     - global route
     - -10.1
     - -19.2
     - +5.8
     - 1,389
     - none
     - 68.4% utilization
   * - r03
     - 6ae200e
     - detailed route
     - +1.4
     - 0
     - +5.8
     - 1,328
     - 204-line router report (supply)
     - 68.5% utilization
   * - full1
     - c13cae2
     - sign-off
     - +46.4
     - 0
     - -67.5 (shift, SS)
     - none
     - router 0, deck 625
     - 16,051 um2 cells, 56,461 um2 die
   * - r04c
     - 0ed1449
     - detailed route, GDS
     - +18.9
     - 0
     - +7.9
     - 1,393
     - router 0
     - 16,422 um2 cells, 68.9% utilization
   * - full2
     - ca1b3de
     - sign-off (PASS)
     - +31.7
     - 0
     - +7.5
     - 1,393 (global route)
     - router 0, deck 0
     - 16,131 um2 cells, 56,461 um2 die

   * - r05a
     - 9b51ca7
     - detailed route, GDS
     - +48.0
     - 0
     - +7.7
     - 1,421
     - router 0
     - 16,277 um2 cells, 68.6% utilization
   * - r05b
     - 9e60c56 and changes
     - detailed route, GDS
     - +60.9
     - 0
     - +7.0
     - not read
     - router 0
     - 68.8% utilization
   * - r05c
     - a4ebcba
     - detailed route, GDS
     - +48.0
     - 0
     - +7.7
     - 1,421
     - router 0
     - 16,277 um2 cells, 68.6% utilization
   * - r05d
     - a4ebcba and changes
     - detailed route, GDS
     - +38.9
     - 0
     - +7.5
     - not read
     - router 0
     - 68.6% utilization
   * - r05f
     - 9e60c56 and changes
     - detailed route, GDS
     - +38.8
     - 0
     - +8.0
     - 2
     - router 0
     - 68.4% utilization
   * - full3
     - 93e26a5 (layout of a4ebcba)
     - make signoff (sign-off PASS)
     - +45.7
     - 0
     - +7.6
     - 1,421 (global route)
     - router 0, deck 0
     - 16,114 um2 cells, 56,461 um2 die
   * - release 1.0
     - 4edc2a1 (design of 93e26a5)
     - release run (sign-off PASS)
     - +45.7
     - 0
     - +7.6
     - not read
     - router 0, deck 0
     - 16,114 um2 cells, 56,461 um2 die

   * - r06e
     - 5038f28 flow scripts on four threads, root trim of two swaps
     - detailed route, GDS
     - +22.1
     - 0
     - +8.0
     - 12
     - router 0
     - 68.8% utilization
   * - r06g
     - 5038f28 (flow scripts of d58bfd5)
     - detailed route, GDS, own measurements, switching
     - +22.1
     - 0
     - +8.0
     - 12
     - router 0
     - 68.8% utilization

   * - full4
     - 5038f28 (release 1.1)
     - make signoff and release run (sign-off FAIL, electrical)
     - +18.6
     - 0
     - +7.9
     - 12 (global route)
     - router 0, deck 0
     - 16,235 um2 cells, 56,461 um2 die

   * - r07a
     - a3f69e0 (scan_en timed in shift, test-net hooks)
     - detailed route, GDS, own measurements, electrical and slack
     - +64.1 (flow)
     - 0
     - +7.3 (flow)
     - 8
     - router 0
     - 68.6% utilization
   * - r07b
     - 30417a4 (clock root keep-out)
     - detailed route, GDS, own measurements, switching, electrical and slack
     - +8.4
     - 0
     - +6.2
     - 6
     - router 0
     - 69.0% utilization
   * - r07c
     - 20ba86c (leg gates' enabled arcs in trim and measurement)
     - detailed route, GDS, own measurements, switching, views
     - +17.7 (flow)
     - 0
     - +7.4 (flow)
     - 6
     - router 0
     - 69.0% utilization

   * - full5
     - f63a869 (release 1.2)
     - make signoff and release run (make signoff: sign-off PASS)
     - +8.4
     - 0
     - +6.2
     - 5 (global route)
     - router 0, deck 0
     - 16,309 um2 cells, 56,461 um2 die
   * - r08a
     - 8619a83 (SRAM clock gates, one channel buffer a channel)
     - detailed route, GDS, own measurements, sign-off electrical, slack,
       power
     - +14.4
     - 0
     - +6.8
     - 5
     - router 0
     - 68.8% utilization; 108.9 mW
   * - r08b
     - 8619a83 with BUFx24 sub-tree buffers (not committed)
     - clock tree (stopped)
     - not read
     - not read
     - not read
     - not read
     - not read
     - lead 11.2 ps by estimate
   * - r08c
     - 4c9eaee (one channel buffer a gate, trim of four swaps)
     - detailed route, GDS, own measurements, sign-off electrical, slack,
       power, views
     - +22.7
     - 0
     - +5.5
     - 6
     - router 0
     - 68.8% utilization; 109.1 mW
   * - full6
     - 1753a1c (release 1.3)
     - make ci, make signoff and release run (make signoff: sign-off PASS)
     - +22.7
     - 0
     - +5.5
     - 6 (global route)
     - router 0, deck 0
     - 16,233 um2 cells, 56,461 um2 die
   * - r09a
     - bcce362 (spare cells, four flops in every cluster)
     - detailed route, GDS, own measurements, sign-off electrical, slack,
       power, structure
     - +55.7
     - 0
     - +8.2
     - 8
     - router 0
     - 69.4% utilization; 110.0 mW; insertion 369.0 ps, clock slew 80.1 ps
   * - r09b
     - 6e2660e (no spare flops in the clock strips)
     - detailed route, GDS, own measurements, sign-off electrical, slack,
       power, structure, equiv (failed: spare flops on the chains), views
     - +38.2
     - 0
     - +7.9
     - 5
     - router 0
     - 69.2% utilization; 109.9 mW; 2,328 spares, 308.9 um2 (1.88%)
   * - r09c
     - 6c731ae (spare flops off the chains)
     - detailed route, GDS, own measurements, sign-off equiv and structure,
       views, trial ECO and its sign-off
     - +26.4 (full7)
     - 0
     - +7.4 (full7)
     - 10
     - router 0
     - 69.2% utilization; insertion 376.3 ps; 2,328 spares, 308.9 um2
       (1.88%)
   * - full7
     - f6f9ffe (release 1.4)
     - make ci, make signoff and release run (make signoff: sign-off PASS)
     - +26.4
     - 0
     - +7.4
     - 10 (global route)
     - router 0, deck 0
     - 16,454 um2 cells, 56,461 um2 die; 109.7 mW
   * - r10
     - 58a3d4c (release 1.5, ECO syn_only on the full7 base)
     - metal-only ECO, GDS, own checks, whole sign-off of the ECO
       configuration (SIGNOFF PASS ftu_eco, 30 passed)
     - +25.3
     - 0
     - +7.4
     - base's (ECO reroutes 27 nets alone)
     - router 0, deck 0
     - 12 spares taken, 0 cells added, moved or resized; 111.3 mW
   * - r11
     - 9c26b41 (the sign-off power check of run r10, read again)
     - power by group, unit and held register; clock gating estimate (no
       flow or timing run)
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - 111.27 mW; gating the held registers 24.0 mW less (estimate), 566
       gates
   * - full8
     - 4d0f0ea (release 1.5)
     - make signoff (base, then ECO) and the ECO's release run from a clean
       checkout (SIGNOFF PASS ftu, 29 passed; SIGNOFF PASS ftu_eco, 30
       passed)
     - +25.3 (ECO), +26.4 (base)
     - 0
     - +7.4
     - base's
     - router 0, deck 0
     - 111.2 mW (ECO, longer workload run); base's DEF md5 of r09c
   * - r12a
     - 03aa9e2
     - detailed route (``SYN_ONLY`` in the RTL, reset copies)
     - +23.6
     - 0
     - +7.6
     - 9
     - router 0
     - 85,277 cells synthesized, 69.5% utilization
   * - r12b
     - 0b8189f (the RTL and layout of release 1.6)
     - detailed route (and the throughput repair)
     - +35.3
     - 0
     - +8.2
     - 18
     - router 0
     - 89,969 cells synthesized, 70.6% utilization
   * - full9
     - 2cec6ec (release 1.6)
     - make signoff twice in one clone (0b8189f, then 2cec6ec with the
       crossing entries)
     - +33.7
     - 0
     - +8.2
     - r12b's
     - router 0
     - power check passed, figure not read; stopped in the timing audits; DEF md5 of r12b
   * - full10
     - e19aa7c (release 1.6 with the race-free stamps)
     - make ci, make signoff and release run from fresh clones (sign-off
       command: SIGNOFF PASS ftu, 29 passed)
     - +33.7
     - 0
     - +8.2
     - r12b's
     - router 0, deck 0
     - 17,219 um2 cells, 56,461 um2 die; 114.0 mW; DEF md5 of r12b

2 Records
=========

* r01_synthesis_size.rst: the bank count from the first synthesis.
* r02_first_placement.rst: the first placement, clock tree and global route.
* full1_signoff.rst: the first whole sign-off run.
* r04_grid_and_test_modes.rst: the grid and stripe fixes and the test-mode hold repair (r04a to r04c).
* full2_signoff.rst: the second whole sign-off run, SIGNOFF PASS.
* r05_closure_layouts.rst: the mux legs, scan clock legs, root trim and the
  cause of the global-route overflow (r05a to r05f).
* full3_signoff.rst: ``make signoff`` from a clean checkout, SIGNOFF PASS with
  three own scripts failing.
* full3_switching.rst: the switching simulation of full3, switch by switch.
* release_1_0.rst: the release run of release 1.0 from a clean checkout,
  SIGNOFF PASS, with the own scripts and the hand-off checks on bad inputs.
* r06_sram_clock_layouts.rst: the turned macros, the SRAM clock sub-tree, the
  confirm flops and the root trim of three swaps (r06a to r06g), the layout of
  release 1.1.
* full4_signoff.rst: ``make signoff`` and the release run of release 1.1 from a
  clean checkout, SIGNOFF FAIL on the slew of the scan enable tree.
* r07_scan_enable_layouts.rst: why no stage repaired the scan enable tree, the
  scan enable timed in shift, the test nets repaired before routing, the clock
  root's keep-out and the leg gates' arcs in the trim (r07a to r07c), the
  layout of release 1.2.

* full5_signoff.rst: ``make signoff`` and the release run of release 1.2 from a
  clean checkout, with the first attempt that the shift mode's crossings
  stopped.
* r08_sram_gating_layouts.rst: the SRAM clock gating estimate from the
  workload's access counts, and the gated layouts (r08a to r08c), the layout
  of release 1.3.
* r08_scan_enable_hold.rst: the causes of the three figures for ``scan_en``'s
  hold in the shift views, and the abstract check that counts the clock gates'
  checks (r08h).
* full6_signoff.rst: ``make ci``, ``make signoff`` and the release run of
  release 1.3 from clean checkouts.

* r09_spare_cells.rst: the spare cells in the layout (r09a to r09c), their
  measurement, the spare flops taken off the scan chains, ``scan_en``'s hold
  at the scan flops, and a trial metal-only ECO through its sign-off
  configuration, on the layout of release 1.4.
* full7_signoff.rst: ``make ci``, ``make signoff`` and the release run of
  release 1.4 from clean checkouts.
* r10_syn_only_eco.rst: ``CONTROL.SYN_ONLY`` as a metal-only ECO on the
  release 1.4 base (release 1.5): the stage, the proofs, the change's
  timing, the views, the own checks and the whole sign-off of the ECO
  layout.
* r11_power_breakdown.rst: release 1.5's power on the workload by group,
  unit and held register, from the sign-off power check of run r10, and an
  estimate of gating the held registers' clocks against the insertion delay
  and hold.

* full8_signoff.rst: ``make signoff`` (base, then ECO) and the ECO
  configuration's release run of release 1.5 from a clean checkout.

* full9_signoff.rst: ``make signoff`` of release 1.6, first on 0b8189f
  (stopped on the crossings check), then on 2cec6ec, and ``make ci``.
* r12_repair_layouts.rst: the reset reach check before and after the reset
  copies, the throughput before and after the packer's extra place and the
  6-entry record queues, and the layouts of the repaired RTL (r12a, r12b),
  with the outline kept for the grown netlist.

* full10_signoff.rst: ``make ci``, ``make signoff`` and the release run of
  release 1.6 from fresh clones of e19aa7c.

runs/signoff.csv holds the main figures of full10, written by the sign-off
command with ``--record``, and those of the ECO configuration from full8
(release 1.5).
