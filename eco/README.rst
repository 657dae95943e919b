=========================
Boatbill-FTU change lists
=========================

A change list gives a metal-only ECO of the final layout in terms of the
design's nets and the spare cells' functions. ``make eco ECO=NAME`` applies
``eco/NAME.eco`` to the final database with ``flow/eco.tcl`` (make include
``tools/eco.mk``) and leaves the variant in ``build/flow/eco/NAME/``: the
database, DEF, netlist, GDS, SPEF (``spef/ftu.spef``, for the slow and the
fast corner), the report ``eco.rpt`` and the logs. ``ECO`` defaults to
``trial``. Each new cell goes to the nearest free spare of its kind, and
nothing is placed, moved, resized, added or removed. The variant's sign-off
configuration is ``signoff/ftu_eco.toml``.

1 Format
========

Each line holds one change. A ``#`` starts a comment that runs to the end of
the line, and blank lines are skipped. Words are separated by blanks. Every
other line is an error, and the stage then stops before any edit. The two
kinds of line are given in the table below.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``cell NAME FUNCTION PIN=NET ... [cluster=NN]``
     - A new cell of the function, on a free spare of that kind. NAME is the
       change's own name for it (letters, digits and ``_``), unique in the
       list, and kept in the report. A gate names every pin, inputs and
       output. A flop names D and may name QN, SI and SE. ``cluster=NN``
       takes the spare from that cluster, as for a repeater on a long
       net.
   * - ``move INSTANCE/PIN NET``
     - A load pin of a cell of the base leaves its net for NET. This breaks
       the old net, which must keep a load, and joins NET.

A NET is written in one of the forms of the table below.

.. list-table::
   :header-rows: 1

   * - Form
     - Net
   * - a net of the base
     - that net; it may take new loads, not a second driver
   * - ``INSTANCE/PIN``
     - the net on that pin in the base, before any change of the list
   * - ``0``, ``1``
     - the tie-low or tie-high net of the spare's own cluster, for gate
       inputs only
   * - any other name
     - a new net, created with this name; exactly one cell output drives
       it, and a cell input or a move loads it

Names are written as in the netlist, such as
``u_regs.rdata_reg[5]$_DFFE_PP_/D``. A spare flop's QN is open in the
base, so ``QN=NAME`` gives the new net that it drives, and pins moved onto
NAME join it. The flop's clock stays as it is. Its scan input and enable
stay tied unless the list names them: a flop that takes a register's place
joins a chain with ``SI`` on the chain's net ahead of a scan flop, ``SE``
on that flop's scan enable net, and a move of that flop's SI onto the new
QN net (Architecture, section 12.4).

2 Functions
===========

The functions are the spare kinds of the base. Their cells and pins are
given in the table below.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Inputs
     - Output
   * - ``inv``, ``buf``
     - INVx2, BUFx4f
     - A
     - Y
   * - ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``, ``xnor2``
     - NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2, XNOR2x2
     - A, B
     - Y
   * - ``nand3``, ``nor3``, ``maj``
     - NAND3x1, NOR3x1, MAJx2
     - A, B, C
     - Y
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - A1, A2, B
     - Y
   * - ``aoi22``, ``oai22``, ``ao22``
     - AOI22x1, OAI22x1, AO22x1
     - A1, A2, B1, B2
     - Y
   * - ``sdfh_core``, ``sdfh_io``, ``sdfh_reg``
     - SDFHx1 on the core, clk_io or clk_reg tree
     - D
     - QN

Every cell is RVT (``_ASAP7_75t_R``). A spare gate is free while all its
inputs are on its cluster's tie nets and its output is open, and a spare
flop while its D is on a tie net.

3 Stage
=======

The stage reads the list and checks it in full before it edits anything:
the syntax, the count of each function against the free spares of that
kind, then every pin and net. A shortage stops it with a line that names
the kind, the count asked and the count available. Each cell then goes to
the free spare of its kind nearest, in Manhattan distance, to the centroid
of the pins that its nets will have, within its cluster if the list names
one, and each spare is used once. Its
inputs leave the tie net, its pins join the named nets and the moves are
made. Only the nets that the change touched lose their wire and are routed
again, globally and in detail. The stage fails on any router violation,
wiring fault or unrouted net, and on any cell that is not where and what it
was. ``eco.rpt`` lists the mapping, the nets rerouted and the violations
left.

4 Change lists
==============

The change lists of the project are given in the table below.

.. list-table::
   :header-rows: 1

   * - List
     - Change
   * - ``trial.eco``
     - Two spare inverters in series on the data input of the register
       behind ``reg_rdata[5]``, a clk_reg path with over 4.3 ns of slack at
       SS; the function is unchanged.
   * - ``syn_only.eco``
     - Release 1.5: the ``CONTROL.SYN_ONLY`` register on a spare core flop,
       on a scan chain, its read-back, and the sampler gate with the SYN
       flag repeated from the hash's H1 stage (Architecture, section 12).
       Its RTL, model and bench change is ``syn_only.patch``. Since
       ``SYN_ONLY`` is in ``rtl/`` and ``tb/`` and the layout is built with
       it, both files stay here outside the build and CI: they apply and run
       at commit 4d0f0ea (release 1.5), and ``syn_only.patch`` no longer
       applies to the present sources. So do ``syn_only_mutants/`` and
       ``views/syn_only/``.
   * - ``bad_kind.eco``
     - 100 ``maj`` cells, where the base holds one a cluster (62); the stage
       must stop on the count.
   * - ``bad_cluster.eco``
     - A repeater asked from cluster 99, which the base does not have; the
       stage must stop before any edit.

5 Changes of function
=====================

An ECO that changes the function also changes the RTL, and may change the
reference model and the testbench. The frozen sources stay as they are, so
that make still rebuilds the base, and the change is given as a patch
``eco/NAME.patch`` beside the change list. The patch is applied with
``patch -p1`` at the repository root and may touch only ``rtl/``,
``model/``, ``tb/`` and ``design.json``.

The targets of an ECO are given in the table below. Each takes
``ECO=NAME``, and each later target runs the earlier ones it needs.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-src``
     - ``build/eco/NAME/src/``, a copy of ``rtl/``, ``model/``, ``tb/`` and
       ``design.json`` with the patch applied. The copy's ``design.json``
       names the copy's files as seen from the repository root, and the
       repository's own specification and flow settings. The target fails,
       and leaves no copy, when a hunk of the patch does not apply without
       fuzz or the patch touches another folder. It is redone only when the
       content of the sources or of the patch changes.
   * - ``make eco-synth``
     - ``build/eco/NAME/synth/ftu.v``, the copy synthesized with the base's
       script, constraints and settings. Without a patch the copy holds the
       base's sources, so the base's ``build/synth/ftu.v`` is copied there
       instead of being synthesized again.
   * - ``make eco-sim``
     - The copy's testbench runs in ``build/eco/NAME/sim/``, with the run
       list and pass rule of ``make sim``.
   * - ``make eco-mutants``
     - Each mutant of ``eco/NAME_mutants/`` on a fresh copy, against the
       copy's bench runs that can kill a mutant of the changed logic; for
       ``syn_only``, every run that sets or reads ``SYN_ONLY`` (the four
       workload runs, backpressure, resets, reset_min, reset_min_slow and
       clock_switch). Every mutant must fail a run and ``null.patch`` pass
       them all (9 of 9 caught in about 5.5 minutes).
   * - ``make eco``
     - The metal-only variant in ``build/flow/eco/NAME/`` (section 3).
   * - ``make eco-checks``
     - The targets above, then on the variant the measurements
       (``build/measure/eco-NAME/``), the clock switching simulation at SS
       and FF and the scan shift simulation (``build/gatesim/eco-NAME/``),
       and the four-state reset simulation on the copy's RTL and the variant's
       netlist.
       Each step leaves its log and status in ``build/eco/NAME/steps/``.
   * - ``make eco-signoff``
     - ``make eco-checks``, then ``signoff run signoff/ftu_eco.toml -D
       eco=NAME --out build/signoff/eco-NAME``.

The sign-off configuration ``signoff/ftu_eco.toml``
reads the copy's ``design.json`` and netlist, so its bench, mutants and RTL
comparison take the changed RTL and its equivalence check takes the changed
RTL's netlist. It keeps the base's limits and settings and compares the
variant with the base's routed layout (``[frozen]``). ``make eco-checks``
also builds the hand-off views from the variant in
``build/eco/NAME/views/handoff/``, and the configuration's rebuilt check
holds the committed views to them: the base's LEF, since a metal-only change
moves no pin, and the ECO's own timing abstracts in ``views/NAME/``, since
its new wires couple into port paths. ``make signoff`` runs
``make eco-signoff`` for each ECO of ``ECO_SIGNOFF`` (none by default)
after the base's steps, so that one run rebuilds and signs off the
base and its ECOs.
