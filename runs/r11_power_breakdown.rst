==============================================
Run record r11: power breakdown of release 1.5
==============================================

1 Inputs and method
===================

Release 1.5 takes 111.27 mW on the bench's workload run. This record splits
that figure by group, by unit and by register, and estimates what gating the
clocks of the registers that hold their value would save and cost. Nothing
in the design changes, and no timing engine was run.

Every figure comes from the inputs and results of the sign-off power check
of run record r10's whole ECO sign-off run, ``signoff run
signoff/ftu_eco.toml -D eco=syn_only --record`` on commit 9c26b41 (SIGNOFF
PASS ftu_eco, 30 passed): the ECO layout, mode fast, corner TT, and the
activity of the bench's workload run (``test=workload``, 25,565.77 ns) on the
final netlist with its parasitics. The files that were read are listed in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``instances.tsv``
     - the check's power of every leaf instance: internal, switching and
       leakage
   * - ``activity.tcl``
     - the transitions per second and the duty (share of time at 1) of every
       pin in the workload run, as the check applied them
   * - ``report.json``
     - the check's figures: 111.27 mW in all, internal 50.11, switching 19.00,
       leakage 2.16, clock 15.85, sequential 33.80, combinational 11.11, macro
       50.52 mW
   * - ``ftu.v``, ``TT.spef``
     - the ECO layout's final netlist and typical parasitics
   * - ``macro0.lib``
     - the SRAM's view as the check used it (typical only)
   * - the kit's Liberty
     - typical libraries of the three flavours for pin directions, cell
       functions, areas and pin capacitances; SS and FF libraries for the
       clock gates' and leaf buffers' delays

The check reads the typical libraries and the SRAM's view, the final
database and the typical parasitics, sets the port loads and the activity of
every pin, and writes each instance's internal, switching and leakage power
as the timer computes them. Switching power is charged to the instance that
drives a net. The limits' 2.5 mW for each SRAM (40 mW in all) is added to the
macro group and to the total outside the instance table. The check's own
notes say that the activity comes from a run without cell delays, so glitch
power is left out.

The tables of this record are written by ``scripts/measure/power_breakdown.py``
into ``runs/power_breakdown_tables.inc``, which is committed with the script.
``make power-breakdown`` links the inputs from the ECO configuration's
sign-off folder (``build/signoff/eco-syn_only``) and the ECO layout's
netlist into ``build/power_breakdown/inputs`` and runs::

    python3 scripts/measure/power_breakdown.py build/power_breakdown/inputs \
        runs/power_breakdown_tables.inc build/power_breakdown/gated_flops.tsv

It took 15 s, and the tables it wrote are the committed ones byte for byte.

The script stops unless the instance table adds up to the check's internal,
switching, leakage and total figures within 0.002 mW, every instance of the
netlist has a power line and every power line without a netlist instance is
a filler, decap or tap cell at 0 W, the macros beyond their Liberty view take
exactly 16 x 2.5 mW, and its own groups give the check's clock, sequential
and combinational figures within 0.002 mW. Section 6 shows it failing on bad
inputs.

Every figure that includes the SRAMs (the total, the macro rows and the
shares of the total) rests on the SRAM's typical-only view and is an
estimate. So is every figure of section 5.

2 Power by group
================

Each cell is put in one group. Registers are the flops and the reset
synchronizers, with their clock pins. The clock network is every cell on a
path from a clock port to a register's or an SRAM's clock pin: tree buffers,
the clock gates of the engines, the scanner and the SRAMs, the mux legs' gates
and the muxes' logic. The SRAMs' own power is that of their Liberty view, and
the limits' budget stands apart. The groups are given in the table below, and
leakage is the column of that name.

.. include:: power_breakdown_tables.inc
   :start-after: .. groups start
   :end-before: .. groups end

The groups add up to 111.267 mW, the check's figure: 33.800 + 15.847 +
11.105 + 10.516 + 40.000 mW. The check's own split is the same but for two
cells of 0.544 uW together, as the lines below from the script show.

.. include:: power_breakdown_tables.inc
   :start-after: .. group-notes start
   :end-before: .. group-notes end

The registers' internal power is almost all clock pins: about 30.8 of their
32.6 mW (estimate) is spent on clock edges, whether the data moves or not.
The registers and the clock network together take 49.6 mW, 70% of the 71.3 mW
outside the limits' SRAM budget.

3 Power by unit
===============

Each cell is put in one unit by the first rule below that applies.

#. A cell of the clock network belongs to the clock muxes if its name is in
   ``u_clocking``, and to the clock tree otherwise. The clock gates of the
   engines, the scanner and the SRAMs are therefore in the clock tree.
#. An SRAM macro's own power is a row of its own. For the rules that follow,
   a macro counts as part of its engine.
#. A spare cell whose output drives nothing is a free spare. The 12 spares
   that release 1.5 took into use follow the rules below.
#. A cell whose name is in a unit's hierarchy belongs to that unit. An
   engine's ``entry_*`` and ``queue_*`` registers form its coalescing queue,
   its ``record_*`` registers its record queue, and the rest its pipeline and
   control.
#. Any other cell (the unnamed logic and the buffers that repair added)
   belongs to the unit of the registers, SRAMs and ports that its fan-out
   cone reaches, through combinational cells. Scan inputs and enables, free
   spares and the reset synchronizers count only when nothing else is
   reached. A cone that reaches several parts of one engine belongs to that
   engine's pipeline and control.
#. Failing that, the same rule on the fan-in cone: the registers, SRAMs and
   ports whose outputs reach the cell.
#. What is left is unassigned.

The units are given in the table below. Registers are counted as in
section 2.

.. include:: power_breakdown_tables.inc
   :start-after: .. units start
   :end-before: .. units end

The rule that placed each cell is given in the table below. The 77 cells
left unassigned take 0.013 mW; the script stops if that share exceeds 0.1%
of the cells' power.

.. include:: power_breakdown_tables.inc
   :start-after: .. basis start
   :end-before: .. basis end

The two FIFOs take 19.4 mW, more than the four engines with their queues
together (14.0 mW), because their 11,158 registers are clocked in every
cycle and written in few. The clock tree's 15.8 mW is mostly the leaf nets'
switching.

4 Registers that hold their value
=================================

4.1 Method
----------

A flop holds its value when a net outside it selects its own output back
into D. Synthesis builds such a hold multiplexer in front of every flop that
the RTL writes under a condition (``$_DFFE_`` in the name), because the scan
flop SDFH has no enable, and often merges it with the logic of the data.
The script finds it in the netlist, not from the names. For each flop it
takes the cells between QN and D (at most four levels and ten cells),
evaluates their Liberty functions, and looks for the smallest sets of
values on the cone's other inputs that make D equal to the flop's own value
whatever the rest do. The select is the set with the fewest distinct nets,
traced back through buffers and inverters, and of those the set shared by
the most flops. For the common form, an AO32 whose A1 and A3 take the flop's
output through an inverter, the select is A2 at 1 with B1 at 0, both copies
of the word's write enable.

The write rate is taken from the select: the duty of the select pin at its
writing value, which is the share of cycles in which the flop may take new
data, since the select changes only at clock edges. Where the condition
holds two pins, the larger of the two shares is taken, which is exact when
they are copies of one enable. The output's toggle rate a cycle is given
beside it. It is a lower bound (a write of the same value does not toggle
the output), and it stands for the share of the clock edges that the flop
needs, so the select's duty is the figure that a clock gate would see. The
script counts the flops whose output toggles more often than their select
allows, which would show a wrong select: 9 of 19,951.

4.2 Count and share
-------------------

The registers with a hold path are given by unit in the table below. The
write rate is a share of the cycles of the flop's own clock tree (core
1.3472 GHz, clk_io 1.0 GHz, clk_reg 0.2 GHz in the workload run).

.. include:: power_breakdown_tables.inc
   :start-after: .. held start
   :end-before: .. held end

.. include:: power_breakdown_tables.inc
   :start-after: .. held-notes start
   :end-before: .. held-notes end

Of the 23,371 registers, 19,951 have a hold path and 19,474 of those are
written in under half the cycles; they take 27.1 mW, 80.3% of the registers'
33.8 mW. The mean write rate is 9.8% of the cycles in the ingress FIFO,
4.8% in the egress FIFO, 3.7% in the sample queue and packer, 7.2% to 7.7%
in the record queues and 2.9% to 3.9% in the coalescing queues.

5 Clock gating of the held registers (estimate)
===============================================

5.1 Method and assumptions
--------------------------

The flops are grouped by their select: one enable group is the flops of one
register word (the name without its last bit index) whose select nets are
the same. A group is gated when it holds at least 8 flops, is written in
under half the cycles, and saves more than its gates cost. The saving and
the cost rest on the following.

* Clock-pin energy: a least-squares fit of the check's internal power of the
  22,325 SDFHx1 (RVT) flops to their clock and output transitions gives
  0.5676 fJ a clock transition (0.6044 fJ for the flops whose data never
  moved). Other flop cells take their own fit, or their still flops' energy
  scaled by the same ratio.
* A gated flop keeps its clock pin's energy only in the cycles with a
  write: the saving is that energy over the transitions beyond two a
  written cycle.
* The leaf wires: the switching of the flop's clock pin capacitance and of
  its share of the leaf net's wire capacitance (typical parasitics) goes with
  it, at 0.7 V.
* The hold multiplexer: the cell that feeds D from the flop's own output,
  with the inverter or buffer that serves only it, is removed, and its whole
  power and area saved. A cell that also forms the data may need a smaller
  cell in its place, so this is an upper bound. The D pin then sees every
  toggle of the data; that added internal power is not counted.
* The gate is ICGx8DC (SLVT), the SRAM clock gates' cell, in the place of a
  leaf buffer, so that the tree keeps its depth (Architecture, section 5.4,
  on the SRAM clock gates). A group takes one gate for each 47 flops, the
  median leaf of the tree. The leaf buffers that the gates replace are not
  credited.
* A gate's own power is the SRAM clock gates' median internal energy, 1.49
  fJ a clock transition (same cell, a similar load, a low enable duty), on
  the ungated clock of its tree, with its clock pin's switching and its
  leakage. An engine register's gate would sit below the engine's gate,
  which is open in about 82% of the cycles, so the cost of the engines' gates
  is overstated by up to a fifth.
* Delays: the kit's SS and FF Liberty at 40 ps input slew (the tree's aim at
  the registers is 37.5 ps and its worst measured clock slew 62.7 ps at SS)
  and 28.6 fF, the median leaf load (its pins and its wire).

5.2 Saving
----------

The estimate is given by unit in the table below.

.. include:: power_breakdown_tables.inc
   :start-after: .. gating start
   :end-before: .. gating end

The gates would save about 24.0 mW of the 111.27 mW (estimate): 7.5 mW in
the ingress FIFO, 7.4 mW in the egress FIFO, 2.9 mW in the sample queue and
packer, 3.2 mW in the coalescing queues and 2.8 mW in the record queues.
Almost all of it is clock-pin energy and leaf wire; the hold multiplexers
themselves toggle little and give 0.26 mW.

5.3 Cost
--------

The cost is given in the table below, and the cells' delays after it.

.. include:: power_breakdown_tables.inc
   :start-after: .. cost start
   :end-before: .. cost end

.. include:: power_breakdown_tables.inc
   :start-after: .. delays start
   :end-before: .. delays end

The gates would be 566 cells and 396 um2. The hold multiplexers that would
go are at most 24,992 cells and 2,269 um2, so the cell area would fall by up
to 1,872 um2, 11% of the 16,454 um2 of standard cells.

5.4 Insertion delay
-------------------

The core tree's insertion delay is 376.3 ps at SS against the 380 ps bound
(README, section 1), 3.7 ps to spare. No clock gate of the kit fits in that:
the fastest, ICGx8DC (SLVT), takes 31.0 ps at SS at the median leaf load. A
gate can therefore not be added in series anywhere on the core tree, above
the leaves or below them. It can only take the place of a leaf buffer, and
there it is 1.6 ps slower on the rising edge than the BUFx12f (SLVT) it
replaces at the same load, which leaves 2.1 ps on paper. That needs the
leaves clustered by enable group, so the tree builder would rebuild the
core tree, and over layouts r09a to r09c, which differ only in the spares'
connections, it gave 361.1 to 376.3 ps (run record r09, section 1.5). A
rebuilt tree cannot be held to 380 ps by this margin. The gate's enable must
also arrive 76.7 ps ahead of its clock edge at SS (the kit's setup), earlier
than the select must reach D through the multiplexer today; the coalescing
queue's enable is its match, which must settle in the cycle of the update
(Architecture, section 3.2).

The clk_io tree has no insertion bound, only the 60 ps skew bound (10.0 ps
measured at SS) and the scan_clk skew over the three trees (30.0 ps at SS).
The ingress FIFO's storage and the egress FIFO's output register are on it:
6,608 flops behind 155 gates, 8.0 mW of the 24.0 mW (estimate), with no
change to the core tree. The other 16.0 mW lies on the core tree and needs
more insertion margin first.

5.5 Hold
--------

At FF the gate is 0.3 ps faster on the rising edge than the leaf buffer it
replaces, so a gated leaf arrives no later there, and the paths into it lose
no hold margin from the clock. They lose it from the multiplexer: 860 gated
flops are one cell, the hold multiplexer, from another register (591 sample
queue entries from the dispatcher's registers, 264 record queue entries from
their engine's read data, 5 coalescing queue entries), and without it they
would have no cell between the two. 2,459 gated flops already have a hold
buffer within three cells of D. The block's worst hold slack is +7.4 ps at
FF (run record r10, section 4), so these paths would need delay cells, which
the cost above does not include. Paths out of a gated leaf launch no later
than today.

The slack of these paths, the gated leaves' clock arrivals and the setup at
the gated flops need the timer on the layout. ``scripts/measure/gating_timing.tcl``
reads the flop table that the script writes and reports for each enable
group the latest clock arrival with the gate's added delay against 380 ps,
the worst hold slack into its D pins less the added delay and the removed
multiplexer's fastest arc, and the worst setup slack. It was not run
(section 7).

6 Checks of the script
======================

The script was seen to fail on each of four bad inputs, each a copy of the
inputs with one file changed, and to exit with code 1:

.. code-block:: text

    $ python3 scripts/measure/power_breakdown.py /tmp/no_such_folder /tmp/x.inc
    power_breakdown: missing file /tmp/no_such_folder/instances.tsv
    $ python3 scripts/measure/power_breakdown.py /tmp/bad_activity /tmp/x.inc
    power_breakdown: /tmp/bad_activity/activity.tcl: unparsed line: set "::so::activity(u_hash.h2_sample$_DFF_P_.D)" {1.5e+07}
    $ python3 scripts/measure/power_breakdown.py /tmp/bad_power /tmp/x.inc
    power_breakdown: u_regs.sample_en_reg$_DFFE_PP_ is in the netlist but not in the power table
    $ python3 scripts/measure/power_breakdown.py /tmp/bad_port /tmp/x.inc
    power_breakdown: port fabric_ready belongs to no unit

The activity copy had one line cut to a single figure, the power copy lost
one register's line, and the netlist copy had ``exp_ready`` renamed. On the
real inputs it ends with::

    power_breakdown: 101905 cells, 111.267 mW against the check's 111.267 mW; 19951 held flops,
    298 enable groups and 566 gates over 18073 flops, net saving 24.01 mW (estimate);
    runs/power_breakdown_tables.inc

7 Not run and not done
======================

* No timing engine was run. ``scripts/measure/gating_timing.tcl`` (clock
  arrival at the gated flops against 380 ps, hold at FF into them less the
  removed multiplexer, setup at SS) is written for the measurement flow's
  session (MEASURE_MODE=fast, one corner, GATING_FLOPS and GATING_ADDED_PS)
  and was not run. The figures of sections 5.4 and 5.5 are therefore read
  from Liberty tables and the netlist's structure.
* The enable's setup at a gate could not be timed, since no gated netlist
  exists.
* The D pins' added toggles after the multiplexers go, the delay cells that
  the short paths of section 5.5 would need, and the leaf buffers that the
  gates replace are not in the saving or the cost.
* 32 of the 19,821 flops built with an enable have no hold path found within
  the cone's bounds (the tolerance is 1%), and their power stays in the
  registers that are not gated.
* The power rests on a run without cell delays, so glitch power is left out,
  and on the SRAM's typical-only view; every total and share in this record
  that includes the SRAMs is an estimate.
