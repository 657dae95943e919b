==========================
Boatbill-FTU Design Review
==========================

1 Result
========

The architecture was reviewed before any design work, and again once the
decisions that the plan had left open were made. Each review worked concrete
cases through the requirements and the plan, and reported only faults that it
could show. Rows R1 to R9 come from the first review and rows S1 to S6 from the
second. Row L1 was found later, by reasoning about the glitch-free mux, and was
confirmed by the testbench. Row L2 was found by the sign-off command's
electrical check on release 1.1. Row L3 was found by reading the power report
of release 1.2 against the macro's timing view, and row L4 by tracing the
paths behind the hand-off check's one failing port in release 1.2. Row L5 was
found by reading the released base ahead of tape-out for what a late
functional change would take. Row L6 is the release 1.5 change, made as a
metal-only ECO; its plan (Architecture, section 12) was reviewed once before
the patch by a reviewer who had no part in it, hunting faults in ordinary
operation, at limits and mode changes, and against the timing budget, and
rows L6a to L6f are that review's findings. Rows L7 and L8 were found in
release 1.5 by tracing cycle by cycle a reset that asserts late in a core
cycle and a load with a new flow in every descriptor, and are mended in
release 1.6. No requirement was eased. The findings are listed in the table below
with their fixes and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Record-queue credits taken at the FIFO read capped throughput. A hot
       flow holds such a credit for 5 to 10 cycles, so four entries carry about
       0.53 descriptor a cycle. Scan operations took no credit, so a flush
       under export backpressure overflowed a record queue.
     - high
     - The dispatcher checks only coalescing-queue room. Every RMW, for an
       update or a scan operation, reserves a record entry at issue and waits
       while none is free (Architecture, section 3.3).
     - Workload runs for uniform flows and one hot flow in fast and slow mode,
       each with a throughput figure of at least 1,000, and the flush under
       backpressure run with every flow's sums checked.
   * - R2
     - With ``now`` delayed ten cycles and forwarding, a bucket's last_seen
       could be one unit ahead of ``now`` across a 65.5 us boundary. The age
       then read 0xFFFF and an active flow was exported as idle.
     - high
     - The plan's fix, under which an age with bit 15 set is never idle, is
       superseded by the aging rule of the Interface Specification, section 8
       (row S5). ``now`` is taken undelayed, so last_seen is never ahead of
       it.
     - Aging run with an update and a scan of one bucket across a last_seen
       boundary and no idle record, and the model's check of every idle
       record.
   * - R3
     - A hot flow never collides or idles, and its 32-bit packet count wraps
       after 3.2 s (the 40-bit byte count after about 11 s at 100 GB/s),
       losing 2^32 packets silently.
     - medium
     - An add that would carry exports the bucket as an OVERFLOW record and
       restarts it with the update's counts (Interface Specification,
       section 6).
     - Engine test with buckets preloaded near each limit, and the model's
       overflow record.
   * - R4
     - A whole pll_a pulse is 370.37 ps, 0.37 ps above the 370 ps floor. Each
       cell shifts the high phase by its fall delay minus its rise delay, and
       an ICGx1 and OR2 mux leaves 365.2 ps at SS in steady running.
     - high
     - The mux cells are chosen and sized so that the summed rise-to-fall
       difference from each PLL pin to each mux output is within 0.3 ps at SS
       and FF (Architecture, section 5.5).
     - Timing report of the difference, and the switching simulation of the
       final netlist with routed delays at SS and FF.
   * - R5
     - ``rst_core_n`` cleared the mux flops and so stopped the clock that its
       own reset needed. The synchronous resets and the FIFO reset could not
       finish, the io side could release with a stale pointer, and a scan
       capture with ``rst_core_n`` low lost its clock.
     - medium
     - The mux flops are cleared only while ``scan_mode`` is low, the core is
       held in reset for 16 edges after its clock restarts, and the io sides
       release after the core side (Architecture, sections 5.2 and 6).
     - Reset runs with ``rst_core_n`` alone in mid-traffic at its minimum
       length, with no replayed beat, and the scan shift simulation with a
       capture under reset.
   * - R6
     - In shift mode scan_clk reached three trees that were never balanced
       against each other. The core tree took about 280 ps, clk_reg 150 to
       190 ps and clk_io 300 to 365 ps, which gave 130 to 175 ps of skew in
       one domain against 60 ps.
     - high
     - Delay cells on the scan_clk legs bring the three trees within 60 ps of
       each other at SS and FF (Architecture, section 5.4).
     - Own scan_clk skew measurement over the sinks of all three trees, and
       sign-off hold in shift mode.
   * - R7
     - With RVT clock cells the muxes take 112 ps, the trunk 105 ps and the
       gates and leaves 160 ps, which with the pin leg gives 407 ps against
       the 380 ps insertion target.
     - medium
     - Every clock-path cell is LVT or SLVT, within a budget of 345 ps
       (Architecture, section 5.4).
     - Own insertion-delay measurement from each PLL pin at SS and FF.
   * - R8
     - The E4 match followed by the merge add takes about 888 ps at RVT and
       675 ps at LVT, against about 642 ps available at SS with OCV and
       uncertainty.
     - medium
     - The merged sums of every entry are computed in parallel with the match
       and selected by it, with LVT-first mapping (Architecture, section 3.2).
     - Placed timing at SS of the trial netlist, path by path, in its run
       record.
   * - R9
     - With 14 um channels a row of eight macros needed 229.8 um of the
       200 um core. The south row with its corridor left 3 um a channel, and
       corridor rows without taps.
     - medium
     - Channels of 2.5 um free of cells, abutting banks, a corridor of at
       least 16 um, and a floorplan script that asserts each row's sum
       (Architecture, section 7.3).
     - Floorplan check in CI, and the sign-off placement checks (taps).
   * - S1
     - A reset of clk_io alone clears the ingress write pointer while the core
       side, reset later, still compares against the old pointer and reads
       old FIFO words a second time.
     - high
     - Both sides of each crossing are reset from the combined pin reset,
       asserted asynchronously on both sides at once, while a pointer needs
       two edges of the reading clock to cross. The io side releases only
       after the core side (Interface Specification, section 12).
     - Reset runs with each reset alone in mid-traffic, at its minimum length,
       at each offset within a transfer between clocks.
   * - S2
     - While export is stalled, merges keep adding into an open coalescing
       entry, whose packet and byte sums could wrap silently.
     - medium
     - Entries hold 16 bits of packets and 32 bits of bytes, and an entry
       closes to merging once a top bit is set. Later updates allocate new
       entries, and when the queue is full the credits stop the FIFO reads
       (Interface Specification, section 7).
     - Engine test with entries near their limits, and the flush under
       backpressure run.
   * - S3
     - The FIFO crossings had no delay bound, so a routed data word could
       arrive after the pointer that qualifies it, or the bits of a Gray
       pointer in different cycles.
     - medium
     - Every crossing path gets ``set_max_delay -ignore_clock_latency``, one
       destination period for FIFO words and less than one source period for
       Gray pointer bits, with hold excluded, in both functional modes
       (Architecture, section 5.6).
     - Sign-off timing in the fast and slow modes.
   * - S4
     - Capture runs with scan_clk on all three trees and ``scan_en`` low, but
       no sign-off mode times it, so hold between the trees in capture is
       never checked.
     - medium
     - An own hold check at SS and FF with scan_clk on all three trees and
       ``scan_en`` low, under the capture constraints, on the routed layout
       (Architecture, section 10.3). The routed repair also mends hold under
       the capture constraints.
     - Own capture hold check on the final DEF: +9.9 ps at FF (layout of
       commit 14faf3a), after -9.3 ps before the capture repair. Since release
       1.2 the shift mode leaves ``scan_en`` free and so times capture in
       sign-off too (row L2).
   * - S5
     - With a timeout near 2^15 units, a pause of a few units in traffic lets
       an idle bucket's age jump past 2^15 when traffic resumes. The bit-15
       rule of row R2 then hides the bucket until its age wraps, about 2.1 s
       later.
     - medium
     - ``now`` is the undelayed timestamp of the newest descriptor, and every
       age from the timeout up is idle (Interface Specification, section 8).
       This supersedes the fix of row R2.
     - Aging run with a pause in traffic.
   * - S6
     - With both PLLs stopped the PLL leg of the second mux can never be seen
       off, so its scan_clk leg never turns on and the core's scan clock never
       starts.
     - high
     - The scan entry sequence holds ``rst_core_n`` low with ``scan_mode``
       low, then raises ``scan_mode``, then releases ``rst_core_n``
       (Interface Specification, section 13).
     - Scan-mode session of the bench's clock switch run, with both PLLs
       stopped and a random clock-mux state, and the scan shift simulation
       on the final netlist.
   * - L1
     - ``clk_sel`` rises and falls again while the pll_b leg's request is in
       its synchronizer. The pll_a leg still sees the pll_b leg off and opens
       again, and both legs are on for a cycle, which gives the core clock a
       short pulse. With one request sample a leg, the bench opened both legs
       in 8 of 61 switches changed back in this way, with pulses down to
       187 ps.
     - high
     - Each leg has four flops (sync, confirm, enable and on). A leg requests
       only while every stage of the other leg is clear, and opens only if its
       request still holds at the confirm sample. ``clk_sel`` may then change
       back at any time, and the mux settles on its last value within 16
       cycles of the slower PLL clock (Interface Specification, section 13).
     - Testbench run clock_bounce, with ``clk_sel`` changed back in every edge
       interval of a switch in both directions, at 1.35 and 0.8 GHz and with
       pll_b at half of pll_a. The bounce case of the switching simulation on
       the final netlist at SS and FF.
   * - L2
     - ``scan_en`` is held by case analysis in every mode, so no mode times
       the scan enable tree, and the timer gives its nets no slew. The placer
       buffered it blind, and release 1.1 went out with an INVx1 driving
       twelve SE pins at 354 ps against the cells' 320 ps.
     - high
     - Shift mode leaves ``scan_en`` free with the scan inputs' budget, so its
       slew and its arrival at every SE and TE pin are timed, and the flow
       lifts the constants on ``scan_en`` and ``scan_mode`` for the repairs
       before routing (Architecture, section 9).
     - Sign-off electrical and slack checks in all three modes, run full5;
       the diagnosis of run record r07.
   * - L3
     - Every SRAM macro's clock runs in every core cycle, and the macro's
       timing view charges 1.345 pJ on each clock edge whatever the chip
       enable holds, so the sixteen macros took 57.8 mW of the block's
       161.3 mW in release 1.2, although each is accessed in about one cycle
       in seven.
     - medium
     - Each macro's clock passes an integrated clock gate enabled by the
       macro's chip enable, with ``scan_en`` as its test enable; the gates are
       the leaves of the SRAM clock sub-tree (Architecture, sections 5.4 and
       8).
     - Run record r08 (estimate and layouts); the power, slack and
       electrical checks of the release 1.3 sign-off runs; the testbench,
       unchanged.
   * - L4
     - The hand-off check's flat side counted only registers' data and
       asynchronous pins as timed ends, so it left out the clock gates'
       enable and test enable checks, and read ``scan_en``'s hold in shift at
       the scan flops (214.04 ps at SS) where the clock gates give 74.05 ps.
       The shift abstract was right, and the check failed it.
     - medium
     - A pin that its cell checks with a setup, hold, recovery or removal arc
       is a timed end on both sides of the check (integration notes, section
       2.3).
     - Run record r08h; the hand-off check of the release 1.3 views, and the
       check failed by hand on an abstract with ``scan_en``'s hold arc moved
       to the scan flops' value.
   * - L5
     - The base of release 1.3 has no spare cells, so any change to the logic
       after tape-out, however small, would take every layer of the block.
     - medium
     - 62 clusters of 38 spare cells, about 2% of the standard-cell area,
       within 30 um of every row point, with spare scan flops on each tree's
       ungated root net, and a scripted metal-only ECO stage that maps a
       change list onto them (Architecture, section 11).
     - Run record r09 (the spares' measurement, the layouts and a trial ECO
       through the ECO sign-off configuration); the sign-off runs of release
       1.4.
   * - L6
     - Users of the block watch SYN floods at line rate, and with sampling on
       the samples of all other packets fill the export bus. The release 1.4
       base has no way to sample SYN packets alone, and its layers are fixed.
     - medium
     - ``CONTROL.SYN_ONLY`` gates the H2 sample bit with the descriptor's SYN
       flag, built from 12 spare cells in the metal layers alone, the new
       register on a spare core flop that joins a scan chain (Architecture,
       section 12).
     - Run record r10 (the ECO layout, its own checks and its whole sign-off
       run); the patched bench's SYN_ONLY phases and the ECO's mutants.
   * - L6a
     - The scan shift simulation's chain tracing meets the used spare flop on
       chain 8 while its count of scan flops skips every ``spare_*`` name, so
       it would report one flop too many on the chain and fail; and make
       signoff ran the scan shift on the base only, so the new hops would
       not be shifted.
     - medium
     - The own scripts count a spare flop in use (its D off the tie net) as a
       register, and the ECO's own checks run the scan shift, switching and
       four-state simulations on the ECO layout. Chain 8 grows to 498 flops
       (Architecture, section 12.4).
     - The ECO's scan shift simulation (run record r10).
   * - L6b
     - The ECO configuration took the release 1.4 netlist as its reference,
       so equiv would compare the release 1.5 layout with release 1.4 and
       fail at ``read_hold[2]`` and ``h2_sample``, and the bench run would be
       the release 1.4 bench.
     - medium
     - The patch ``eco/syn_only.patch`` is applied to a copy, the copy is
       synthesized, and the ECO configuration takes the copy's design, bench
       and netlist.
     - equiv and rtl of the ECO's sign-off run (run record r10).
   * - L6c
     - The plan said that every new path is timed in one core cycle with no
       exception, but the paths from the held request fields (clk_reg
       registers) into the new register and the read-back fall under the
       existing maximum delay from those registers, with hold false.
     - low
     - The plan states it, with the reason: the held fields stand still from
       the request toggle to the acknowledge. No new exception is written.
     - The ECO's timing (run record r10); the register accesses of the bench.
   * - L6d
     - A driver of release 1.4 that wrote 1 to CONTROL bits that no field
       named was within the specification, and on release 1.5 its samples
       would be cut to SYN packets. The ID register does not tell the two
       releases apart.
     - low
     - The specification asks software to write 0 to unnamed bits and gives
       the read-back of ``SYN_ONLY`` as the way to find it (Interface
       Specification, section 10). The ID stays, since a new ID would cost
       spares and change no function.
     - The bench's CONTROL read-back phase.
   * - L6e
     - The write window was stated by the ingress FIFO alone, which is no
       port event, and allowed any mix of old and new values for each
       descriptor; a verifier could not tell whether a field may switch back
       and forth within the window.
     - low
     - Each field changes at one descriptor in processing order, and a port
       bound is given: a descriptor whose beat was followed by 8 accepted
       beats before ``reg_req`` rose sees the old values (Interface
       Specification, section 5).
     - The bench's write of SYN_ONLY during traffic.
   * - L6f
     - The plan's figures did not match the ECO report: 13 cells for the 12
       mapped (the tie-high cell is shared), 310 um for the flag leg that
       routes as about 345 um, and the new flop's scan load left out of the
       reset argument.
     - low
     - Corrected in the plan.
     - The ECO report (run record r10).
   * - L7
     - ``rst_io_n`` alone asserts ``xio_core_rst`` at any point of a core
       cycle, and the export, outside that reset, took it through
       ``beat_ready``, so its registers could take the handshake at
       different edges and lose records uncounted. Under ``rst_reg_n`` alone
       ``request_seen`` and ``ack_toggle`` could take the reset at different
       edges, and ``serve`` repeated the last access, an unrequested FLUSH
       among them.
     - high
     - The export's handshake and the core side of the register crossing
       take core-clock copies of the io and reg resets, which every
       register sees at one edge; the FIFO pointers keep the raw reset (row
       S1). A beat handed over while the pointers reset is lost and counted
       (Architecture, section 6).
     - The reset reach check on the synthesized netlist, in CI and sign-off
       (run record r12, section 2).
   * - L8
     - With every descriptor a new flow, each makes a COLLISION record; the
       packer took at most one record every second cycle from one engine,
       and the 4-entry record queue, two entries of it reserved by RMWs in
       flight, held the engines' issue, so the dispatcher stopped reading
       for every bank and N fell to 997 to 999.
     - medium
     - A place that the round robin leaves empty goes to an engine being
       taken from, and the record queue holds 6 entries (Architecture,
       sections 3.3, 3.5 and 3.6).
     - The new-flow phases of the collisions and slow uniform runs (run
       record r12, section 3).

2 Open items
============

No finding of the table is open. The tests and runs named in the table are
those of the Architecture, section 10.
