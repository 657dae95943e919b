=========================
Boatbill-FTU Architecture
=========================

1 Design
========

Boatbill-FTU is the flow-telemetry unit for one 800G port of the monitoring
ASIC, which holds eight of them. It reads packet descriptors from the parser,
keeps packet and byte counts for each flow in sixteen SRAMs, and exports a flow
record when a bucket is taken by a colliding flow, found idle by the aging
scanner, flushed by software or about to overflow. Sampled descriptors leave on
the same export bus.

The block is one flat level, ``ftu``, in ASAP7. It holds about 83,000
synthesized cells and sixteen ``fakeram_256x128`` macros, and it is closed in
three modes (fast, slow and shift) at the SS and FF corners on one routed
database. One level is used because the clock targets are measured from the PLL
pins to every register through one tree, and because the sign-off command fits
about 110,000 synthesized cells in one ASAP7 level. There are no hardened
partitions.

The block accepts one descriptor per core cycle, for uniformly hashed flows and
for one hot flow. In fast mode that is 1.35 G descriptors/s, above the
1.19 G frames/s that 800G carries at 64-byte frames with preamble and gap. The
ports, formats and register behaviour are specified in the Boatbill-FTU
Interface Specification.

2 Sizing parameter
==================

The sizing parameter is ``BANKS``, the number of update engines, each of which
owns one bank of SRAMs. It was planned at 8 and is allowed from 4 to 8 as a
power of two. The block is built with 4, the count that comes nearest the
planned 83,000 cells (85,026 cells against 119,371 with 8, synthesis run r01). The SRAM count and the flow capacity of 4,096 buckets do not depend on
it, as the table below shows.

.. list-table::
   :header-rows: 1

   * - BANKS
     - Macros a bank
     - Buckets a bank
     - Average update load a bank
     - Update capacity a bank
   * - 8
     - 2
     - 512
     - 0.125 RMW a cycle
     - 0.5 RMW a cycle
   * - 4
     - 4
     - 1,024
     - 0.25 RMW a cycle
     - 0.5 RMW a cycle

The load is that of uniformly hashed flows at one descriptor a cycle, counting
one read-modify-write (RMW) for each update. At 4 banks a bank takes two
neighbouring macro pairs of the same floorplan, and the four fewer engines save
about 21,000 cells. That setting is the fallback if trial synthesis exceeds what
one level can hold.

3 Pipeline
==========

3.1 Stages
----------

The core pipeline accepts one descriptor per cycle. Its stages are listed below,
counted in core cycles from the ingress FIFO read.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
     - Work
   * - 0
     - I0
     - ``ftu_ingress``
     - FIFO read, slot select, descriptor register
   * - 1
     - H1
     - ``ftu_hash``
     - partial XOR sums of both CRC-32s, LFSR sample decision
   * - 2
     - H2
     - ``ftu_hash``
     - final CRCs, flow index and signature, bank decode
   * - 3
     - D3
     - ``ftu_dispatch``
     - engine input register, after one cycle of transport
   * - 4
     - E4
     - ``ftu_engine``
     - coalescing queue match, then merge or allocate, or a direct load of the
       issue register when the bank is idle
   * - 5
     - E5
     - ``ftu_engine``
     - SRAM read
   * - 6
     - E6
     - ``ftu_engine``
     - read data register
   * - 7
     - E7
     - ``ftu_engine``
     - compare, add, record decision, write register
   * - 8
     - E8
     - ``ftu_engine``
     - SRAM write

An update reaches its bucket at edge 8 without contention, or at edge 9 when it
waits for its bank's read slot. The limit is 10 core cycles after the FIFO
read.

3.2 Banks and coalescing
------------------------

Each bank runs at most one RMW every two cycles. Reads take odd edges and
writes even ones, three edges after their read, so the single-port macro never
sees both in one cycle. A read of the bucket that the previous RMW is still
writing takes the newer value from the write register.

Each engine's coalescing queue holds 8 entries. An arriving update is matched
against the unissued entries that are still open, on bucket and signature, and
in the same cycle it either merges into the matching entry or allocates a new
one. The merged sums of every entry are computed in parallel with the match and
only selected by it, because a match followed by an add takes about 890 ps at
RVT against a 0.7407 ns cycle. An update that matches the entry being issued
allocates a new one. A single flow at line rate therefore costs one RMW every
two cycles, each carrying two updates.

An entry holds 16 bits of packets and 32 bits of bytes, and it closes to
merging once the top bit of either is set. Merged counts therefore never wrap
in the queue, even while export is stalled and merges continue.

When a valid bucket's signature differs from the update's, the old flow leaves
as a collision record and the new flow takes the bucket. When an add would carry
out of the 32-bit packet or 40-bit byte count, the bucket leaves as an overflow
record and restarts with the update's counts, because a hot flow wraps its
packet count in about 3.2 s.

3.3 Backpressure
----------------

Backpressure exists only at the FIFO read and at an engine's issue. No stage
between the FIFO read and E4, or after the issue, stalls.

The dispatcher keeps a credit count for each engine's coalescing queue. It reads
the FIFO only while every queue has room for the descriptor being read and for
every descriptor between the FIFO and the engines (at most four), so a queue
never overflows.

An engine reserves an entry of its 6-entry record queue when it issues an RMW,
for an update and for a scan operation alike, and holds the issue while none is
free. With one issue every two cycles and three edges from issue to E7, at most
two reservations are outstanding. A reservation is returned at E7 when the RMW
produces no record. Record queue space is not checked at the FIFO read, because
a hot flow would hold such a credit for 5 to 10 cycles and cap throughput.

3.4 Aging scanner
-----------------

The aging scanner walks the bucket addresses and sends each step, one bucket
address, to every engine as a scan operation (AGE, FLUSH or CLEAR). A scan
operation takes a read slot that no update wants, or any read slot after it has
waited 32 cycles with its record entry held, so a hot flow cannot starve the
sweep. The same sweep clears the table after a core reset and exports every
bucket on a flush command.

The age of a bucket is taken against ``now``, the timestamp of the newest
descriptor read from the ingress FIFO. Every update's descriptor is read before
the update, so no bucket's last_seen is ahead of ``now``. The idle rule and the
scan rate are given in the Interface Specification, section 8.

A sweep at the slowest rate visits every bucket within 65,535 core cycles a
bucket address. At 8 banks that is 512 x 65,535 cycles, 24.9 ms at 1.35 GHz,
and the slowest setting (4 banks in slow mode) takes 1,024 x 65,535 cycles,
83.9 ms. Both are far below the 4.29 s (2^16 units of 65.536 us) after which an
age wraps, so an idle bucket is found before its age wraps as long as export
backpressure does not hold the sweep.

3.5 Export
----------

Records and samples meet in the export unit. The packer takes up to three
records a cycle from the engines' record queues, round robin, fills a beat and
sends it when it holds three records or 16 cycles after its first record was
taken. Records are chosen in one cycle and taken in the next, so an engine
being taken from is left out of the round robin; a place that the round robin
leaves empty goes to the engine in the first place being taken, in case it
holds a second record, so that one busy engine is not held to a record every
second cycle. If that engine turns out to have none, the place is missed and
the beat counts one record fewer. The packer sends a records beat at most every
second core cycle. Sampled descriptors wait in a 4-entry queue and take a whole beat each.
Records are never dropped. A sample that finds its queue full is dropped and
counted.

3.6 Throughput budget
---------------------

The table below sets each stage's demand at one descriptor a core cycle in fast
mode against its capacity. Slow mode scales every core figure by 0.8/1.35,
while the io side keeps its rate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Demand
     - Capacity
   * - Descriptor port
     - 1.35 G descriptors/s
     - 2.0 G descriptors/s (two slots each clk_io cycle)
   * - Ingress FIFO read
     - one descriptor a core cycle
     - one descriptor a core cycle
   * - Bank, uniform flows
     - 0.125 RMW a cycle (0.25 at 4 banks)
     - 0.5 RMW a cycle
   * - Bank, one hot flow
     - one update a cycle
     - 0.5 RMW a cycle, two updates each
   * - Export, collision records
     - 0.45 G beats/s (one record a descriptor, three a beat)
     - 0.675 G beats/s, the packer's (a records beat at most every second core
       cycle; 0.4 G beats/s in slow mode against 0.27 demanded)

The ingress FIFO is 8 beats deep, which keeps the core reading across the
pointer round trip. The core takes a beat in two core cycles (1.48 ns). A
written beat is seen by the core after at most three core cycles (2.2 ns), and
the freed entry is seen by the io side after at most three clk_io cycles
(3 ns). With one clk_io cycle to write, the round trip is 6.2 ns, or 4.2 beats.

When every descriptor is sampled (``SAMPLE.SHIFT`` = 0), samples alone ask for
1.35 G beats/s. Records and samples then alternate, so records keep at least
0.5 G beats/s, and the samples that do not fit are dropped and counted.

With a new flow in every descriptor each descriptor makes a record, and the
records of one bank come in bursts. Each engine's 6-entry record queue, of
which RMWs in flight reserve at most two, absorbs the bursts, so that an engine
rarely holds its issue for want of a record entry, and the dispatcher does not
stop the FIFO reads for every bank (section 3.3).

4 Units
=======

The units and their estimated sizes are listed below. Each module is one file.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Estimated cells
   * - Ingress FIFO, 8 x 762 bits stored
     - ``ftu_ingress``
     - clk_io write, core read
     - 13,000
   * - Hash and sampler
     - ``ftu_hash``
     - core
     - 9,000
   * - Dispatcher and credits
     - ``ftu_dispatch``
     - core
     - 1,500
   * - Update engine, 8 copies
     - ``ftu_engine``
     - core, gated
     - 42,400
   * - SRAM wrapper, 16 copies
     - ``ftu_sram``
     - core
     - macros
   * - Aging scanner
     - ``ftu_scanner``
     - core, gated
     - 800
   * - Record packer and sample queue
     - ``ftu_export``
     - core
     - 6,000
   * - Egress FIFO, 8 x 512 bits
     - ``ftu_egress``
     - core write, clk_io read
     - 8,500
   * - Register block and crossings
     - ``ftu_regs``
     - clk_reg and core
     - 3,000
   * - Clock muxes, gates and reset synchronizers
     - ``ftu_clocking`` and wrappers
     - all
     - 300
   * - Total, before scan and repair
     -
     -
     - 84,500

Synthesis maps to LVT first (flops and clock buffers), then RVT, and repair may
use SLVT up to 35% of the cells. The hardest unit is the engine, whose queue
match must settle in one cycle. Both FIFOs use Gray-coded pointers through
two-flop synchronizers, and their data words are qualified by those pointers,
so they hold at both clock ratios (io to core 1.0 to 1.35 and 1.0 to 0.8).

5 Clocks and modes
==================

5.1 Clocks
----------

The clocks are given in the table below. Each SDC clock takes its port's name,
and every clock is created in every mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Use
   * - pll_a
     - 1.35 GHz
     - 0.7407 ns
     - 25 ps
     - 8 ps
     - core in fast mode
   * - pll_b
     - 0.8 GHz
     - 1.25 ns
     - 35 ps
     - 8 ps
     - core in slow mode
   * - clk_io
     - 1.0 GHz
     - 1.0 ns
     - 30 ps
     - 8 ps
     - descriptor and export ports
   * - clk_reg
     - 200 MHz
     - 5.0 ns
     - 150 ps
     - 8 ps
     - register port
   * - scan_clk
     - 100 MHz
     - 10.0 ns
     - 150 ps
     - 8 ps
     - shift and capture on every register

All five clocks are mutually asynchronous. The requirements give no setup
uncertainty for scan_clk, so the clk_reg figure is used.

5.2 Clock muxes
---------------

The core clock passes two glitch-free muxes. The first (``u_pll_mux``) selects
pll_a or pll_b by ``clk_sel``. The second (``u_scan_mux``) selects that clock or
scan_clk by ``scan_mode``. Each leg of a glitch-free mux is an ICG cell whose
enable comes from four flops on that leg's clock (sync, confirm, enable and
on). A leg requests only while every flop of the other leg is clear, and opens
only if its request still holds at the confirm sample one edge later, so a
select that changes back during a switch cannot open both legs. A switch passes
only whole pulses and completes within four cycles of the old clock and five of
the new, one cycle of each being for an asynchronous sample. From fast to slow
that is at most 9.2 ns (4 x 0.7407 ns + 5 x 1.25 ns), or 7.4 pll_b cycles
against the 16 allowed, and the same bound holds after the last change of a
select that changes back.

The mux flops are not scanned. While ``scan_mode`` is low they are cleared
asynchronously by ``rst_core_n``, so the core clock stops during a core reset,
and after release the selected leg starts without the other clock. In scan mode
the reset leaves them alone, so a capture with ``rst_core_n`` low keeps its
clock. A switch needs both clocks until it completes, which sets the PLL A
power-down rule of the Interface Specification, section 13.

The clk_io and clk_reg trees each start at a plain clock mux (``u_io_mux`` and
``u_reg_mux``) selected by ``scan_mode``. Its select is static during a test
session, and the first shift replaces whatever a switch left in those
registers.

5.3 Modes
---------

The three modes are timed on one database, as the table below shows.

.. list-table::
   :header-rows: 1

   * - Mode
     - Core clock
     - clk_sel
     - scan_mode
     - scan_en
     - Port budgets
   * - fast
     - pll_a
     - 0
     - 0
     - 0
     - clk_io and clk_reg ports
   * - slow
     - pll_b
     - 1
     - 0
     - 0
     - clk_io and clk_reg ports
   * - shift
     - scan_clk
     - any
     - 1
     - free, timed
     - scan ports, scan_en

The unselected mux legs are blocked by case analysis on the legs' gated clock
pins, each with its reason in a comment. No generated clocks are created on the
mux outputs. Capture in test runs on scan_clk at 100 MHz and is not a sign-off
mode of its own: shift mode leaves ``scan_en`` free, so it times every
register's scan input and functional input on scan_clk together, and with them
the capture paths (section 9). An own timing run still reports hold with
``scan_en`` low (section 10.3).

5.4 Clock tree
--------------

One core tree starts at the second mux output. It reaches every core register,
the sixteen SRAM clock pins, and nine ICG clock gates, one for each update
engine and one for the scanner. Each gate's test enable is ``scan_en``.

The targets are an insertion delay of at most 380 ps from either PLL pin, the
two insertion delays within 25 ps of each other, and a skew of at most 60 ps in
each domain. Every cell on a clock path (mux legs, gates and tree buffers) is
LVT or SLVT, because at RVT the two muxes alone take about 112 ps at SS. The
insertion delay is budgeted at SS as the table below shows.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - PLL pin to the first mux
     - 30 ps
   * - Both glitch-free muxes
     - 90 ps
   * - Trunk to the clock gates
     - 100 ps
   * - Clock gates and leaf buffers
     - 125 ps
   * - Sum
     - 345 ps
   * - Margin to the 380 ps target
     - 35 ps

The paths from pll_a and pll_b share everything below the first mux's output,
so their difference comes only from the pin routes and the two legs of that
mux. The two PLL pins are neighbours with matched routes, and both legs use the
same cells.

The SRAM clock pins have a sub-tree of their own, from the core tree's root
buffer. Each macro's clock comes from its own integrated clock gate (SRAM
clock gates, below). Each macro's clock pin lies at the core-edge end of its
bank channel, 84 um from the channel mouth, and takes 25 fF, so the two gates
of each channel stand in the strip between the macro row and the core edge,
beside the two clock pins that open into it, and each drives its own pin. A
channel buffer at the mouth drives both gates over the macros, two hubs in
the middle band drive four channel buffers each, and a trunk from the root,
with a repeater half way up the corridor, drives a centre buffer and the
hubs. The sub-tree's nets route at twice the width and spacing, and every
channel has the same wire to its gates, so the sixteen pins arrive within a
few picoseconds of each other.

SRAM clock gates: release 1.3 gates each macro's clock, because the macro's
Liberty charges 1.345 pJ on each clock edge whatever ``ce_in`` holds, so the
sixteen ungated macros took 58 mW of clock power in every cycle (section 8).
The gate is an ICG whose enable is the macro's chip enable in engine stage E5,
which comes from registers and settles early in the cycle, and whose test
enable is ``scan_en``, as on the engine and scanner gates. One gate serves
one macro: a gate for a bank pair would clock both macros whenever either is
accessed, which doubles the gated clock power (run record r08, section 1).
The gates are the sub-tree's leaves. They take the place of release 1.2's
leaf buffers, each of which drove two pins, so the sub-tree keeps its depth,
and an SLVT ICGx8DC driving one pin is about 8 ps faster at SS than the SLVT
BUFx16f leaf that drove two. The gate enables' setup and hold are timed at the
gates in every mode at SS and FF.

SRAM clock lead: the SRAM clocks are planned to arrive 30 ps ahead of the mean
arrival at their engine's registers at SS. The lead helps the read paths,
which the SRAM clock launches and the registers capture, and it helps SRAM
input hold, which is 50 ps in the macro's Liberty and 55 ps with its 10%
derate; an input path from an engine register otherwise needs about 50 ps of
clock-to-output, wire and delay cells with the 8 ps hold uncertainty, which
repair adds. The lead costs the skew bound: release 1.0 clocked the SRAMs 30 ps
ahead and left only 30 ps of the bound to the registers. The sub-tree is as
fast as its wires allow: it reaches the SRAMs about when the engines' gated
trees reach their registers. The lead is therefore set on the routed wires by
the Vt flavours of the trunk, repeater, centre buffer and hubs, which can
delay the SRAMs and not advance them, and it ends as near the plan as the
tree allows. Releases 1.1 and 1.2 aimed at 5 ps and reached 4 to 5 ps.
Release 1.3 aims at the planned 30 ps. The estimates after the tree give 28 ps,
and the routed wires 4.0 ps on the mean (-8.6 to +9.1 ps over the sixteen
macros, layout r08c), with every flavour still SLVT (run record r08, section
2). Each gate drives its own pin, and each has a channel buffer of its own,
since a gate's clock pin takes 7 fF and one buffer for a channel's two gates
left 92 ps of slew at FF on their pins. The clock slew at every pin of
the clock trees is at most 90 ps at SS and FF, an eighth of the core period, as
the constraints state, and the tree is built to a 37.5 ps aim at the
registers.

In shift mode scan_clk reaches the sinks of all three trees, which then form one
domain with the 60 ps skew bound at SS and FF. Delay cells on the scan_clk legs
of ``u_io_mux`` and ``u_reg_mux`` bring those trees' scan_clk arrival to the
core tree's. The clk_io tree spans both strips and may arrive later than the
core tree, in which case the delay goes on the scan_clk leg of ``u_scan_mux``
instead.

5.5 Pulse width
---------------

A whole pll_a high pulse is 370.37 ps, only 0.37 ps above the 370 ps floor for
a mux output pulse. Each cell on the path shifts the high phase by its fall
delay minus its rise delay (7.5 ps for an RVT ICGx1 at SS). The mux cells are
therefore chosen and sized so that this difference, summed from each PLL pin to
each mux output, is within 0.3 ps at SS and FF. Timing analysis reports the sum
and the switching simulation measures the pulses. A leg's clock gate has
conditional fall arcs, and the timer takes the latest, which runs only while
the gate closes; the sum counts each gate with the arcs that run while its leg
is on, as the simulation does. The timer's own pick reads the high phase
0.055 ps long at a gate at SS and 0.015 ps at FF (run record r07). The pll_b high pulse is
625 ps and has ample margin.

The root cells, the two port buffers, both glitch-free muxes and their leg
flops, are fixed beside the PLL pins before placement, and a soft keep-out over
them and one row above holds placed logic out. The sums are trimmed to
hundredths of a picosecond, and without the keep-out the logic that placement
put between the root cells moved one leg flop's clock pin access and the mux
output's wire by a fraction of a femtofarad, which alone moved the sum at the
first mux by 0.02 ps (run record r07). Repair and clock tree buffers may still
be legalized into the keep-out. The Vt flavours of the root cells are then
trimmed on the routed wires.

5.6 Crossings
-------------

Every path between the functional clocks crosses through a two-flop
synchronizer or a word that a synchronized pointer or toggle qualifies. Each
such path keeps a setup bound that ignores clock latency, and its hold check is
removed (``set_max_delay -ignore_clock_latency`` with ``set_false_path
-hold``), in both functional modes. The bounds are given in the table below.

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Reason
   * - FIFO data words, held register fields and read data
     - one period of the destination clock
     - the word is stable before the pointer or toggle that qualifies it has
       crossed
   * - Gray pointer bits, toggles and synchronized levels
     - 90% of one period of the source clock
     - bits launched on one edge reach their synchronizer within one source
       cycle of each other, so at most one Gray bit is in flight

The crossings are the ingress FIFO (clk_io to core), the egress FIFO (core to
clk_io), the register handshake (clk_reg to core and back) and the reset-done
levels into the io and reg sides.

6 Resets
========

Each domain has its own reset pin, asserted asynchronously and released through
a synchronizer. The core synchronizer holds the core in reset for 16 edges after
the core clock restarts, because that clock is stopped while ``rst_core_n`` is
low. The io and reg synchronizers release two edges after their pin. Registers
that need a reset use a synchronous one, because no ASAP7 scan flop has an
asynchronous reset. In scan mode the synchronizers are bypassed, so the tester
controls reset.

Each clock crossing is reset when either of its domains is reset. Each side of a
crossing has its own synchronizer of the combined pin reset, so both sides
enter reset together, while a Gray pointer needs two edges of the reading clock
to cross. The io sides of the FIFOs release only after the core side has
released.

The io and reg resets assert at any point of a core cycle while the core clock
runs. A register outside such a reset whose data logic took it, directly or
through two registers of the reset, could take the assertion at an edge other
than its neighbours' and see a state that never existed. So the core domain
has a copy of each, ``xio_core_rst_late`` and ``xreg_core_rst_late``, made by a
two-flop synchronizer on the core clock, which asserts two or three core edges
after the pin falls and releases two edges after the raw reset. The export's
handshake with the egress FIFO (``beat_ready`` and the FIFO's write) and the
core side of the register crossing (its request and acknowledge toggles and
``serve``) take the copy; the FIFO pointers keep the raw reset. The request
passes a third core-clock stage, so that a request toggle that the register
side resets after the assertion reaches ``serve`` no earlier than the copy masks
it. The reset reach check (section 10.3) holds the netlist to this rule.

After a core reset the scanner clears all 4,096 buckets before
``desc_ready`` rises, because SRAM contents are undefined at power-up and a
core reset must lose every bucket. What each
reset loses, and each reset's minimum length, are given in the Interface
Specification, section 12.

7 Floorplan
===========

7.1 Core size
-------------

The outline is 3:2 with the long edges west and east, sized for 63% utilization
of the core by cells and macros. The estimate is given in the table below.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area each
     - Area
   * - Scan flops
     - 28,000
     - 0.36 um2
     - 10,080 um2
   * - Other cells
     - 55,000
     - about 0.09 um2
     - 4,920 um2
   * - SRAM macros, 16.72 x 84 um
     - 16
     - 1,404.5 um2
     - 22,472 um2
   * - Total
     -
     -
     - 37,472 um2

At 63% this needs 59,480 um2, which a core of 200 x 300 um (60,000 um2, 62.5%)
provides. Each 1,000 flops above the estimate adds 0.6 points of utilization.
The outline is derived again from the synthesized area at RTL freeze, at the
same 63%, and is then fixed.

7.2 Regions
-----------

The data flows from west to east. The regions are listed below.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - North clock strip
     - along the north core edge, 2.16 um high
     - SRAM clock leaf buffers of the north channels, logic
   * - North macro row
     - below the north clock strip, 84 um high
     - banks 0 to 3, two macros each
   * - Middle band
     - 132 um high
     - engine logic at the channel mouths, hash, dispatcher, scanner, packer,
       register block, clock root
   * - South macro row
     - above the south clock strip, 84 um high, split by a central corridor
     - banks 4 and 5 west of the corridor, 6 and 7 east
   * - South clock strip
     - along the south core edge, 2.16 um high
     - SRAM clock leaf buffers of the south channels, logic
   * - West strip
     - full height, beside the rows
     - ingress FIFO
   * - East strip
     - full height, beside the rows
     - egress FIFO and export registers
   * - South corridor
     - centre of the south row
     - clock, reset, register and scan pins, clock muxes

The strips, rows and band make up the height (2.16 + 84 + 127.68 + 84 + 2.16
= 300 um in this plan; the outline of the layout is 290.52 um high, and its
middle band 118.2 um). Each clock strip holds four rows beyond the macros'
1 um halo; row cutting keeps no rows beside a macro in a band of two rows or
fewer.

7.3 Macro rows
--------------

The macros of a bank face each other across a channel, so that the pins of both,
all on one long edge on M4, open into it. In R0 the macro's clock, control and
address pins lie at the top of that edge, write data in the middle and read data
at the bottom. Each macro is turned so that its read data lies nearest the middle
band and its clock, control and address at the core edge, R0 and MY in the north
row and MX and R180 in the south row. Each read bit selects among its bank's
four macros in the middle band: with the read pins at the core-edge end, the
placer put those loads at the core edge and their nets crossed the macros on M6,
which overflowed 1,421 gcell edges in release 1.0 (run record r05, section 6).
The clock pins at the core edge get their buffers in the clock strips (clock
tree, section 5.4); the address and control, ten pins a macro, cross the
channel's length.

A channel is 2.5 um wide and free of cells, and neighbouring banks abut. A
channel that holds tapped rows needs at least 14 um, so four of them would take
56 um of each row and leave about 5 um for each strip. The bank's
signals leave the channel on M4 and run on M5 over the macros, where a macro's
16.72 um width gives 348 tracks. Each engine's SRAM-facing registers and their
hold cells sit at its channel mouth.

The south corridor is at least 16 um wide, so that its rows keep 14 um, the
least width that receives taps beside a macro, inside 1 um halos. The strips
take the rest of each row. The table below shows that each row adds up to the
core width, which the floorplan script asserts.

.. list-table::
   :header-rows: 1

   * - Item
     - North row
     - South row
   * - Eight macros of 16.72 um
     - 133.76 um
     - 133.76 um
   * - Four channels of 2.5 um
     - 10.00 um
     - 10.00 um
   * - Corridor
     - none
     - 16.00 um
   * - West strip
     - 28.12 um
     - 20.12 um
   * - East strip
     - 28.12 um
     - 20.12 um
   * - Core width
     - 200.00 um
     - 200.00 um

7.4 Pins
--------

The pins are placed by edge as the table below shows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Pins
   * - West
     - ``desc_valid``, ``desc_ready``, ``desc_data`` in the parser's bit order
     - M4 and M6
     - 770
   * - East
     - ``exp_valid``, ``exp_ready``, ``exp_data``
     - M4 and M6
     - 514
   * - South
     - clocks, ``clk_sel``, resets, register port, scan
     - M5
     - 182

On the west edge the pins spread over the full 300 um, 385 a layer, one every
0.78 um. The south pins take 17.5 um at one pin every second M5 track, centred
on the corridor. ``pll_a`` and ``pll_b`` are neighbouring pins.

7.5 Routing layers and the M7 reservation
-----------------------------------------

Signals route on M1 to M7, and M8 and M9 carry power. A third of the M7 tracks
is left to the chip's north-south trunks. M7 runs north-south at a 64 nm pitch,
so the 194.346 um core holds 3,037 tracks, of which at least 1,013 are
reserved. The reservation is laid as routing blockages over the full height on
the column grid of the macro rows, whose pitch is a quarter of a bank pair
(8.985 um). Each column holds a stripe a third of the column wide, centred on
its grid line, and each core edge holds a stripe from the edge to its outer
strap pair. The 23 stripes hold 1,018 tracks (33.5%), and the block's abstract
leaves them open.

8 Power
=======

The supply rails follow the rows on M1 and M2. Vertical M5 straps cross the rows
and each macro, where they meet the macro's M4 supply pins. M8 and M9 carry the
mesh and the block's supply pins. Via stacks from M5 to M8 stand only between
the reserved M7 stripes.

Power on the sign-off workload was 161.3 mW in release 1.2 (run full5), 100.6
mW of it in the sixteen SRAMs. Of that, 57.8 mW was the macros' clock pins: the
macro's Liberty charges 1.345 pJ on each clock edge with no condition on the
chip enable, and every macro's clock ran in every cycle. On the workload a
macro is accessed in about one cycle in seven (duty 0.129 to 0.150, counted in
run record r08, section 1), so release 1.3 gates each macro's clock with its
chip enable (section 5.4). The estimate before layout was 7.9 mW for the gated
clock pins and about 111 mW for the block; the power check gave 108.9 mW on
the first gated layout (r08a) and 109.1 mW on the release layout (r08c). The
2.5 mW for each SRAM
below is the limits' budget for static IR drop, which no design change moves.

Static IR drop is at most 2.5% on each rail at the typical corner, 17.5 mV of
0.7 V, counting 2.5 mW for each SRAM (40 mW in all). The limit is shared
between the levels of the grid as the table below shows.

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - Share
   * - M8 and M9 mesh, from the supply pins to the via stacks
     - 6.0 mV
   * - Via stacks and M5 straps
     - 5.0 mV
   * - M1 and M2 rails between M5 straps
     - 4.0 mV
   * - Margin
     - 2.5 mV

The rail share sets the M5 strap pitch. The logic is estimated at about 80 mW
at 1.35 GHz (an estimate, since nothing has been run), or about 3 uA per um2
over the 37,500 um2 outside the macros. A rail serves 0.54 um of row height and
has 28 ohm/um with M1 and M2 in parallel, so its drop between straps fed from
both ends is 5.8 uV times the square of the pitch in um. At twice the average
density the 4.0 mV share allows an 18 um pitch. The straps stand in VDD and VSS
pairs at a pitch of at most 16 um, which also puts a whole pair over every
16.72 um wide macro.

9 Test
======

Every register is scanned except the clock-mux flops and the reset
synchronizers. The scan flop (SDFH) has only an inverted output, so chains
invert. No chain crosses from one clock tree to another, so no lockup latch is
needed. The scan ports stand in the RTL, with ``scan_out`` driven low there, and
are listed as inserted. The nine clock gates pass the clock while ``scan_en`` is
high.

``scan_en`` is a timed signal. The tester changes it on scan_clk between the
last shift edge and the capture edge, and back after the capture, with the
budget of the other scan inputs: 0 to 2 ns after the mean clock arrival at the
registers. Shift mode therefore times it, with that input delay, at every
scan flop's SE pin and every clock gate's test enable against the next
scan_clk edge, setup and hold at SS and FF, and its buffer tree is held
to the cells' slew and capacitance limits like any other net. A constant on it
would hide the tree: the timer gives a net under a constant no slew, and
release 1.1 went out with an INVx1 driving twelve SE pins at 354 ps, over the
cells' 320 ps (run record r07). Fast and slow mode hold ``scan_en`` at 0, the
functional value.

``scan_mode`` is a static test pin, set before a test and held throughout. It
stays a constant in every mode. The flow lifts its constant, and that of
``scan_en``, for the repairs ahead of routing, so that both trees are repaired
for slew, capacitance and fanout; its routed slew is given in run record r07.

The test target is 48 chains of at most 600 flops, which hold 28,800 flops. A
count of the stored bits unit by unit gives more registers than the 28,000 of
section 7.1, as the table below shows.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers (estimate)
     - Main contents
     - Chains at 600
   * - clk_io
     - 6,700
     - ingress storage (8 x 762), export output register (512)
     - 12
   * - clk_reg
     - 100
     - request and answer handshake, read data
     - 1
   * - core
     - 25,500
     - engines (8 x 2,100), egress storage (8 x 512), sample queue and packer
       beat, hash pipeline
     - 43
   * - Total
     - 32,300
     -
     - 56

At 8 banks the 48 scan ports then carry chains of up to about 690 flops
(37 core chains and 10 io chains), and a load takes 6.9 us at 100 MHz. At 4
banks the core tree has about 17,100 registers and 42 chains of 600 suffice.
The synthesized count decides, and a miss of the 600-flop target is listed as
pending with its figure.

10 Verification
===============

10.1 Model and testbench
------------------------

The Interface Specification and a reference model come before the RTL. The
testbench is written from the specification by a different author from the RTL.
It checks each exported record and sample against the model, checks the port
protocols and register values, and after a final flush checks that every flow's
exported packets and bytes add up to what was sent. Where the specification
leaves an order free, the testbench checks the per-flow totals and the rules
that do hold, not the sequence. Descriptor timestamps are chip time chosen by
the testbench, so aging runs move time forward without waiting for it.

10.2 Testbench runs
-------------------

The testbench runs are listed below. Together they stay within twelve runs and
40 s in the sign-off simulation.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - Workload, uniform flows, fast and slow
     - two present slots every clk_io cycle, ``exp_ready`` high, prints the
       throughput figure over the window of the Interface Specification,
       section 11, and gives the activity for power (fast); the slow run adds
       a phase with a new flow in every descriptor without sampling and one
       with every descriptor sampled
   * - Workload, one hot flow, fast and slow
     - as above, with every descriptor in one flow
   * - Collisions
     - flows colliding on a few buckets, two flows alternating on one bucket,
       random backpressure on both buses; then, in fast mode, a new flow in
       every descriptor without sampling and with every descriptor sampled,
       each printing its throughput figure
   * - Aging
     - short scan interval, a pause in traffic followed by a jump in time, an
       update and a scan of one bucket across a last_seen boundary
   * - Flush under backpressure
     - ``exp_ready`` held low through a flush, with traffic before and during
       it, every flow's sums checked
   * - Registers and sampling
     - every register, reset values, unmapped addresses, sample rates, a full
       sample queue
   * - Resets alone
     - each reset alone in mid-traffic at its minimum length, at each offset
       within a transfer between clocks, and an access in the first cycle after
       each reset ends
   * - Resets together
     - all three resets at their minimum lengths from a random start state
   * - Clock switching
     - ``clk_sel`` in each direction in mid-traffic, and in a second run
       changed back in every edge interval of a switch, in both directions,
       at 1.35 and 0.8 GHz and with pll_b at half of pll_a

10.3 Other checks
-----------------

The following checks stand outside the testbench:

* An engine test preloads buckets near 2^32 packets and 2^40 bytes, and queue
  entries near their 16-bit and 32-bit limits, and checks the overflow records
  and the closing of entries.
* The sign-off simulation runs every testbench run on the synthesized and the
  final netlists, and measures coverage and mutants.
* A short four-state simulation checks that no control output is unknown after
  reset.
* The reset reach check reads the synthesized netlist and the cells' Liberty
  functions and fails where an asynchronously asserted reset reaches a flop,
  clock gate or macro input outside that reset, directly or through two or more
  registers that take it in their data logic, unless an entry of its settings
  allows the finding with a reason (FIFO storage, registers read only under a
  valid that the reset clears, everything under ``rst_core_n``, which keeps
  nothing).
* A scan shift simulation passes a pattern through every chain, including a
  capture with ``rst_core_n`` low.
* A scan entry test with both PLLs stopped and a random clock-mux state follows
  the entry sequence of the Interface Specification, section 13 (planned).
* The switching simulation runs the final netlist with delays from the routed
  layout at SS and FF, switching in each direction, and with ``clk_sel``
  changed back in every PLL edge interval of a switch.
* Sign-off timing covers the three modes at SS and FF with the crossing bounds
  of section 5.6.
* An own hold check at SS and FF on the routed layout times capture, with
  scan_clk on all three trees and ``scan_en`` low. Sign-off's shift mode, with
  ``scan_en`` free, times the same paths with the scan paths beside them.

10.4 Own measurements
---------------------

The sign-off command does not measure the quantities below, so the project's
scripts do, on the final layout.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
   * - Insertion delay from each PLL pin, at SS and FF
     - 380 ps, the two within 25 ps
   * - Skew in each domain
     - 60 ps
   * - scan_clk skew over the sinks of all three trees
     - 60 ps
   * - Rise-to-fall difference from each PLL pin to each mux output
     - 0.3 ps
   * - Clock switching in each direction
     - no mux output pulse under 370 ps, complete within 16 cycles of the
       slower clock
   * - SLVT share of cells
     - 35%
   * - Utilization at the floorplan
     - 63%
   * - Reserved M7 tracks
     - one third
   * - Pin sides and order
     - section 7.4
   * - Scan chains
     - 48, at most 600 flops each, every chain shifts

No figures from runs are given in this document, because none has been run.

11 Spare cells and ECOs
=======================

From release 1.4 the base layout holds spare cells, so that a late
functional change can be made in the metal layers alone, by an ECO on the
routed database that takes its new gates and flops from the spares.

11.1 Late changes and the cluster mix
-------------------------------------

The mix of a cluster follows from three changes of the kind that this block
may need after tape-out. Each is mapped to the cells that it takes in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Cells it takes
     - From a cluster beside
   * - A new field of a configuration register, such as an enable bit or a
       threshold of up to four bits
     - one flop a bit on the core tree (the register fields are held on the
       core side of the register handshake); a write enable from the address
       decode and write strobe (NAND2, NOR2, INV); a hold mux a bit (AO22 and
       INV); the read-back into the read data mux (AO22 or AOI22)
     - the register block
   * - A counter or compare fix, such as an off-by-one end count of the aging
       scanner's interval counter, or a bucket compare changed from greater
       or equal to greater
     - XOR2 and XNOR2 for sum and equality bits, MAJ for a carry, AOI21,
       OAI21, NAND3 and NOR3 for the compare terms, one or two flops for a
       saturation or carry state
     - the engine, hash or scanner concerned
   * - An export field gated by a new condition, such as a record field
       zeroed unless a new configuration bit is set
     - AND2 (or NOR2 with an inverted operand) a gated bit, a flop holding the
       condition for the beat, a BUFx4f to drive the condition across the
       field's bits
     - the packer and the egress FIFO

A cluster holds the cells below, all RVT, the flavour of most of the
block's cells: a change in metal cannot change a flavour, and RVT spares
leak least of the flavours that meet the core clock.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - Scan flop (``sdfh_core``, ``sdfh_io``, ``sdfh_reg``)
     - SDFHx1
     - 4
   * - Inverter, buffer
     - INVx2, BUFx4f
     - 4, 2
   * - NAND2, NOR2, NAND3, NOR3
     - NAND2x1, NOR2x1, NAND3x1, NOR3x1
     - 3, 3, 1, 1
   * - AND2, OR2
     - AND2x2, OR2x2
     - 2, 2
   * - AOI21, OAI21, AOI22, OAI22, AO22
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1
     - 2, 2, 2, 1, 2
   * - XOR2, XNOR2, MAJ
     - XOR2x2, XNOR2x2, MAJx2
     - 2, 2, 1
   * - Tie low, tie high
     - TIELOx1, TIEHIx1
     - 1, 1
   * - Cluster
     - 38 cells
     - 5.15 um2

A cluster is named by its index NN, and its cells ``spare_NN_KIND_I``, such
as ``spare_07_nand2_1`` or ``spare_02_sdfh_reg_0``; its tie cells are
``spare_NN_tielo`` and ``spare_NN_tiehi`` on the nets ``spare_NN_lo`` and
``spare_NN_hi``.

11.2 Count and spread
---------------------

The spares are aimed at about 2% of the standard-cell area, and every point
of a standard-cell row lies within 30 um of a cluster, so that an ECO's
wires stay short in every region. The cluster centres come from the rows of
the floorplan: a greedy cover of the row points by centres on the rows
within 21 um, which leaves 9 um of the 30 um for a cluster's own extent,
gives 62 centres (the table flow/spare_sites.tsv with its generator
scripts/spares/sites.py). Clusters then stand in every region: the ingress
and egress strips, each engine at its channel mouths, the hash and
dispatcher, the packer, the register block and the clock muxes in the south
corridor, and the two clock strips. 55 clusters of 5.15 um2 and seven of
3.69 um2 without flops (section 11.3) are 309 um2;
the measured share of each layout's standard-cell area, the largest
distance and the clusters of each region are given in its run record.

11.3 Spare flops and the clock trees
------------------------------------

An ECO must never touch the clock tree, so each spare flop is clocked from
the start, on the ungated root net of a tree (the net that the tree's last
mux drives), and the tree builder takes it as a sink like any register.
Each cluster's four flops take the tree of most of the 100 registers
nearest to its centre, and half of them a second tree that holds at least a
quarter of those registers; a tree with fewer than four spare flops then
takes the flops of the clusters where its share is largest. The clk_io
strips thus get ``sdfh_io`` flops, the core regions ``sdfh_core``, and the
register block's corridor, the only region of clk_reg registers,
``sdfh_reg``. A cluster whose 100 nearest registers do not lie within
20 um of its centre has no flops: these are the seven clusters in the
clock strips along the north and south edges, where no register stands.
A spare flop there would be a lone sink 25 to 65 um from the nearest
registers, and the tree would take it on a leaf of its own; the first
layout with such flops had 11 ps more insertion delay and 10 ps more
clock slew (run record r09). Those seven clusters hold 34 cells.

The spare flops are scan flops (the cell of the block's registers), but
they stay off the scan chains, with their scan input and scan enable tied
low. On the chains, stitched by location, each spare's QN would feed the
next register's scan input; the sign-off equivalence check, which compares
the functional mode with ``scan_en`` at 0, then left the next state of 74
of them undecided and failed (layout r09b, run record r09), and off the
chains every register is proved. A flop that an ECO takes into use is
therefore not scanned unless the ECO also stitches it into a chain in metal
(its scan input and enable moved onto the chain and ``scan_en``), which the
ECO's change list then names. 220 spare flops stand in 55 clusters, four in
each.

11.4 Ties
---------

Every input of a spare gate is tied to its cluster's TIELO and its output is
open. A spare flop has D, SE and SI on the TIELO, its clock on its tree, and
QN open. The TIEHI stands for an ECO that needs a constant 1. An ECO takes a spare by moving its inputs from the tie net to
the nets of the change; the tie cell stays for the cluster's other spares.

11.5 Through the flow, and in sign-off
--------------------------------------

The spares are inserted after global placement, before the scan chains are
stitched, on the free sites nearest to each centre, taps, fixed cells and
placement blockages aside. They are placed fixed, so the detailed placer,
the tree's legalization, repair and filler move the other cells off them and
never move them. The spare gates, the tie cells and the tie nets are
dont_touch, so repair neither resizes nor removes them and does not buffer
the tie nets. The spare flops are not dont_touch, since a dont_touch flop
stops the tree builder; repair does not resize them, since they time only
their scan path, and the measurement of each layout checks every spare's
cell, place and ties.

The sign-off checks see them as follows.

- structure: the check finds nothing in the spares. Its constant outputs
  are the block's output ports, and an open cell output or a tied cell
  input is no finding, so no ``[[allow]]`` entry names them: the check
  fails an entry that matches no finding, as an entry for ``spare_*`` did
  (run record r09).
- equiv and rtl: no spare drives anything, so no spare reaches an output
  or a compared register; the spare flops' next states (their tied D) are
  proved with the rest.
- power: the spare gates do not switch, since their inputs are tied; the
  spare flops' clock pins switch every cycle of their tree, and their share
  of the block's power is given in the run record of each layout.
- scan: the spare flops are off the chains; the floorplan check and the
  scan shift simulation count the chains' flops without them, and the spare
  measurement checks that their scan input and enable stay tied.
- crossings: a spare flop's inputs are constants and its QN is open, so it
  makes no crossing.

11.6 The metal-only ECO
-----------------------

An ECO starts from the routed database of the base. Its change list names
new cells by function (``inv``, ``nand2``, ``sdfh_core`` and so on) with the
design's nets on their pins, and load pins of existing cells moved from one
net to another. The ECO stage maps each new cell to the nearest free spare
of its kind, moves its inputs off the ties, makes the connections, and
reroutes only the nets that it touched; it places, moves, resizes, adds and
removes no cell. It writes the database, GDS, netlist and parasitics as a
flow variant of their own, and stops with an error, before any edit, on a
change that asks for a kind or a count of spares that the base does not
have. A separate sign-off configuration holds the same limits and settings,
and compares the ECO's layout with the base's: cells in the same places and
unchanged base layers, ports, pins, pin order and outline. The integration
notes give the commands.

12 Release 1.5: SYN_ONLY as a metal-only ECO
============================================

Release 1.5 adds ``CONTROL.SYN_ONLY`` (bit 2, RW, reset 0). While it is 1, a
descriptor that the sampler selects is sampled only if its SYN flag
(tcp_flags bit 1, descriptor bit 369) is set, so a SYN flood can be watched
at line rate without filling the export bus with samples. The change is
made on the release 1.4 base in the metal layers alone, with the spare cells
of section 11. The release 1.5 RTL, model and bench are a patch that make
applies to a copy, and the ECO is a change list on the base's routed
database; both run at commit 4d0f0ea. From release 1.6 the register and the
sampler gate of section 12.1 are in the RTL and the bench, the layout is built
with them, and the reference model takes them from ``model/syn_only.patch``.
Sections 12.2 to 12.6 describe the ECO of release 1.5.

12.1 RTL change
---------------

Two units change. The register block gains ``syn_only_reg`` beside
``sample_en_reg``. It takes ``held_wdata[2]`` on a CONTROL write, returns to
0 on the core reset in the same synchronous branch as the other
configuration registers, and is read back as CONTROL bit 2. The hash unit
gains the input ``syn_only`` and gates its H2 sample bit:

.. code-block:: verilog

   h2_sample <= h1_sample & (~syn_only | h1_desc[369]);

The LFSR and ``h1_sample`` are unchanged, so the LFSR steps for every
descriptor and ``SAMPLE_EN`` and ``SHIFT`` act as before. Everything behind
``h2_sample`` (the dispatch's sample valid, the sample queue and its
counters) sees only the gated bit, so ``SAMPLE_COUNT`` and ``SAMPLE_DROP``
count only what is still sampled. ``SAMPLE_EN`` is read one stage earlier
than ``SYN_ONLY`` (the H1 input against the H2 input). Both stages lie
inside the window that the specification leaves open for a write during
traffic (Boatbill-FTU Interface Specification, section 5), since a write
reaches the core at least two clk_reg cycles before its ``reg_ack``, the
stages of the acknowledge synchronizer.

The gate sits at H2 rather than H1 because the flag and the sample bit lie
far apart in the layout. The sample bit's registers stand beside the
register block at the south edge, and the descriptor's flag bits beside the
ingress FIFO in the north-west corner, about 310 um away in a straight line
and 345 um as routed. At H2 one leg runs
that distance, from the flag, and the register and the gate stay beside the
register block. At H1 the flag would come from the ingress FIFO's read
multiplexer, with less of the cycle left.

12.2 Logic on spare cells
-------------------------

The change list ``eco/syn_only.eco`` builds the new logic from 12 spare cells,
given in the table below. The nets named are those of the release 1.4
netlist. ``_063047_`` is the register block's CONTROL write select (a
CONTROL write or the core reset, as ``age_en_reg`` and ``sample_en_reg``
use it), ``_026234_`` is ``held_wdata[2]`` with the core reset off (as
``SHIFT[2]`` and ``TIMEOUT[2]`` use it), ``_025950_`` and ``_025945_``
together decode ``held_word`` as the CONTROL word, and ``_026163_`` is
bit 2 of the read data.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Spare
     - Inputs
     - Output
   * - syn_hold
     - nor2
     - spare_07_nor2_0
     - ``_063047_``, SYN_ONLY's QN
     - hold term, 1 while no write or reset and SYN_ONLY is 1
   * - syn_next
     - ao22
     - spare_07_ao22_0
     - ``_063047_`` and ``_026234_``, hold term and tie-high
     - the register's next state
   * - syn_only
     - sdfh_core
     - spare_07_sdfh_core_1
     - D from syn_next, SI and SE from the chain (section 12.4)
     - QN, the inverse of SYN_ONLY
   * - read_word_n
     - nand2
     - spare_07_nand2_2
     - ``_025950_``, ``_025945_``
     - 0 while ``held_word`` is CONTROL
   * - read_syn
     - nor2
     - spare_07_nor2_1
     - read_word_n, SYN_ONLY's QN
     - SYN_ONLY on a CONTROL read
   * - read_bit
     - or2
     - spare_07_or2_0
     - ``_026163_``, read_syn
     - new read data bit 2, to ``read_hold[2]``'s data multiplexer
   * - flag_rep0 to flag_rep3
     - buf
     - spare_55_buf_0, spare_38_buf_0, spare_25_buf_0, spare_10_buf_0
     - the data input of ``h2_desc[369]``, then each the one before
     - the SYN flag, repeated every 40 to 110 um
   * - syn_keep
     - or2
     - spare_07_or2_1
     - SYN_ONLY's QN, the repeated flag
     - 1 unless SYN_ONLY is set and SYN is not
   * - syn_gate
     - and2
     - spare_07_and2_0
     - ``h2_sample``'s old data input, syn_keep
     - ``h2_sample``'s new data input

Three load pins move: ``read_hold[2]``'s multiplexer (cell ``_106843_``,
pin A1) leaves ``_026163_`` for the new read bit, ``h2_sample``'s D leaves
its inverter's output for syn_gate, and ``sample_count[13]``'s SI leaves
``sample_drop[13]``'s QN for SYN_ONLY's QN. No net of the base loses its
last load. The repeaters are named to clusters in the change list, since
the nearest-spare rule would otherwise put them beside one another.

12.3 Reset of the new register
------------------------------

The spare flop is an SDFHx1 and has no reset pin. Its reset value comes
through its data input, like every configuration register of the register
block: the CONTROL write select is 1 during the core reset and the data term
``_026234_`` is then 0, so the flop takes 0 on the first core edge of the
reset. The core reset holds for 16 core edges after its pin rises, with the
clock running (Interface Specification, section 12), so the flop is 0 long
before the reset ends. The four-state reset simulation reads CONTROL after
the reset and finds every bit known and 0, on the patched RTL and on the
ECO layout's netlist (run record r10); with the reset branch taken out of
the RTL it finds bit 2 unknown. Until the first core edge of the reset the
flop is unknown, and its QN reaches only the sampler gate, the read-back, its own hold term and the scan
input of ``sample_count[13]``, none of which reaches an output until the reset
has ended.

12.4 Scan
---------

Full scan takes the new flop onto a chain in metal. It joins the chain of
``sample_drop[13]`` and ``sample_count[13]``, which lie within 3 um of the
spare on its clock leaf (``clknet_leaf_14``): SI takes
``sample_drop[13]``'s QN, SE the scan enable net of ``sample_count[13]``
(``net7658``), and ``sample_count[13]``'s SI moves to the spare's QN. The
chain (chain 8) grows from 497 to 498 flops and keeps its scan input and
output ports. It becomes the only longest chain, so a pattern set of release
1.4 needs one more shift cycle for each load. Since
the three flops share a leaf, the shift hold of the two new hops rests on
no skew. The scan shift simulation traces chains through QN, so the extra
inversion of a hop needs no change in the patterns.

12.5 Timing
-----------

Every new path ends at a core register and is timed in one core cycle. The
paths from the register port's held request (``held_word``, ``held_we`` and
``held_wdata``, clk_reg registers) into the new register's data and the
read-back fall under the existing maximum delay of one core period from
those registers, with hold false, as the other configuration registers' do:
the held fields stand still from the request toggle until the acknowledge,
and the write is taken at least two core edges after the toggle has passed
its synchronizer. No new exception is written.

The budget at SS in fast mode (740.7 ps, less 25 ps of uncertainty) is
tightest on the read-back, where the register read multiplexer already
takes most of the cycle and read_bit adds one OR gate ahead of
``read_hold[2]``. The flag leg runs about 345 um of wire through four
BUFx4f repeaters, whose segments of 10 to 110 um keep every slew under
130 ps. The new register's data path adds a NOR and an AO22 behind the
CONTROL write select, as ``sample_en_reg``'s path does. Hold rests on the
spare flop sharing its leaf with the register block's flops. The ECO
layout's figures are in run record r10.

12.6 Equivalence
----------------

The sign-off equivalence check compares the ECO layout's netlist with the
netlist that synthesis makes from the patched copy. The spare flop keeps its
spare's name, so it meets ``u_regs.syn_only_reg`` under another name; the
check takes renamed registers without a setting, and it proves the spare's
next state with the other registers'. The next state is compared with
``scan_en`` at 0 (the ``[[inserted]]`` entry), so the flop's place on the
chain plays no part in it. Layout r09b left the next states of 74 spare
flops on the chains undecided; those flops had no counterpart in the
synthesized netlist, and the used flop has one.
