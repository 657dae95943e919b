===========================================
Run r01: First synthesis and the bank count
===========================================

1 Purpose
=========

The first full synthesis decides the sizing parameter. The plan allows
``BANKS`` from 4 to 8 and asks for the value whose cell count comes nearest
the planned 83,000 cells, within the sign-off command's fit of about 110,000
synthesized cells in one ASAP7 level.

2 Run
=====

Both counts come from ``make synth`` at commit 6ae200e, SS libraries, LVT
first and RVT second, 740.7 ps, four threads. The RTL was the same in both
runs, with the parameter given on the command line.

The figures are given in the table below.

.. list-table::
   :header-rows: 1

   * - BANKS
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack before repair (ps)
   * - 8
     - 119,371
     - 31,062
     - 40,292
     - -163
   * - 4
     - 85,026
     - 23,147
     - 35,236
     - -173

The report line of the 4-bank run reads::

    cells 85026
    registers 23147
    worst slack -173.1774

3 Diagnosis
===========

At 8 banks each engine takes about 8,400 cells against the 5,300 estimated,
because every coalescing-queue and record-queue bit needs a hold multiplexer
(the kit has no enable flip-flop) and an inverter (its flip-flops have only an
inverted output). The two FIFOs add 22,400 and 14,500 cells against 13,000 and
8,500 for the same reason. The 8-bank count is 44% over the plan and above the
sign-off fit.

4 Decision
==========

``BANKS`` is set to 4, which gives 85,026 cells, 2.4% over the planned 83,000.
The SRAM count (16) and the flow capacity (4,096 buckets) are unchanged, and
each bank holds four macros in two facing pairs. The register count at 4 banks
(23,147) also fits the 48 scan chains of at most 600 flip-flops, which the
8-bank count (31,062) would not.

The slack figures are taken with ideal clocks and fan-out wire loads before any
repair. They are not a timing result, which is judged at placement (run r02).
