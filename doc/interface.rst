====================================
Boatbill-FTU Interface Specification
====================================

1 Design
========

Boatbill-FTU takes packet descriptors from the parser, two a beat, and counts
packets and bytes for each flow in a table of 4,096 buckets. A flow's counts
leave as a record when another flow takes its bucket, when the aging scanner
finds it idle, when software flushes the table, or when a count would overflow.
Records and sampled descriptors leave on the export bus. Configuration and
status are reached through a request/acknowledge register port.

Clock frequencies, modes and timing budgets are given in the Boatbill-FTU
Architecture, section 5.

2 Ports
=======

The ports are listed in the table below. All clocks are asynchronous to each
other.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``desc_valid``
     - in
     - 1
     - clk_io
     - a descriptor beat is offered
   * - ``desc_ready``
     - out
     - 1
     - clk_io
     - the block takes the beat
   * - ``desc_data``
     - in
     - 768
     - clk_io
     - two descriptor slots (section 3)
   * - ``exp_valid``
     - out
     - 1
     - clk_io
     - an export beat is offered
   * - ``exp_ready``
     - in
     - 1
     - clk_io
     - the receiver takes the beat
   * - ``exp_data``
     - out
     - 512
     - clk_io
     - export beat (section 9)
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - register access request
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - clk_reg
     - byte address, bits 1 and 0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid with ``reg_ack``
   * - ``pll_a``
     - in
     - 1
     -
     - core clock in fast mode
   * - ``pll_b``
     - in
     - 1
     -
     - core clock in slow mode
   * - ``clk_io``
     - in
     - 1
     -
     - descriptor and export clock
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock
   * - ``clk_sel``
     - in
     - 1
     - asynchronous
     - 0 selects pll_a, 1 selects pll_b, may change at any time while both
       PLL clocks run (section 13)
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low (section 12)
   * - ``rst_io_n``
     - in
     - 1
     - asynchronous
     - io reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 puts scan_clk on every clock tree
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 48
     - scan_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 48
     - scan_clk
     - scan chain outputs, driven 0 in the RTL, chains inserted in the layout

In functional operation ``scan_mode`` and ``scan_en`` are 0. The top module is
``ftu`` with the parameter ``BANKS`` (4 by default, 8 allowed).

3 Descriptor input
==================

A beat transfers on a rising clk_io edge at which ``desc_valid`` and
``desc_ready`` are both high. The source may change or withdraw a beat that has
not transferred. ``desc_data`` holds two 384-bit slots, slot 0 in
bits 383 to 0 and slot 1 in bits 767 to 384. The slot layout is given below,
counted from bit 0 of the slot.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - key
     - 319:0
     - flow key, hashed whole
   * - timestamp
     - 351:320
     - chip time in ns
   * - length
     - 367:352
     - bytes
   * - tcp_flags
     - 375:368
     - ORed into the bucket
   * - port
     - 379:376
     - sub-port, exported with samples
   * - reserved
     - 382:380
     - ignored and not stored
   * - present
     - 383
     - the slot holds a descriptor

Each present slot is one descriptor. A beat with neither slot present is
accepted and ignored. Descriptors are processed in order, slot 0 before slot 1
and beats in their order of transfer. This processing order numbers the
descriptors for sampling and orders their updates. Timestamps must not decrease
in processing order, except where chip time wraps from 2^32 - 1 to 0. The block
does not check it.

The ingress FIFO holds 8 beats. ``desc_ready`` is low while the FIFO is full,
while either side of the io crossing is in reset, and after a core reset until
the table has been cleared (section 12).

4 Flow index and signature
==========================

Two CRCs are computed over the 40 bytes of the key. Byte i is key bits
8i+7 to 8i, for i from 0 to 39, and the bytes enter both CRCs in the order 0,
1, ..., 39, each byte least significant bit first. Both CRCs are reflected, with
initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF:

* CRC-32 (IEEE) uses the reflected polynomial 0xEDB88320 (0x04C11DB7).
* CRC-32C uses the reflected polynomial 0x82F63B78 (0x1EDC6F41).

The flow index is CRC-32 bits 11 to 0. The signature is CRC-32C bits 30 to 0.
The index is split by ``BANKS`` as the table below shows.

.. list-table::
   :header-rows: 1

   * - BANKS
     - Bank
     - Bucket
     - Macro in the bank
     - SRAM address
   * - 8
     - index[2:0]
     - index[11:3], 512 buckets
     - bucket[8]
     - bucket[7:0]
   * - 4
     - index[1:0]
     - index[11:2], 1,024 buckets
     - bucket[9:8]
     - bucket[7:0]

Check values are given in the table below. The first row checks the CRC
definitions on the 9 ASCII bytes "123456789". The key rows use 40-byte keys,
with the key written as a number (key bit 0 is bit 0 of byte 0).

.. list-table::
   :header-rows: 1

   * - Input
     - CRC-32
     - CRC-32C
     - Flow index
     - Signature
     - Bank and bucket, 8 banks
     - Bank and bucket, 4 banks
   * - "123456789"
     - 0xCBF43926
     - 0xE3069283
     -
     -
     -
     -
   * - key 0
     - 0xE9EC3DB1
     - 0x595FB7DD
     - 0xDB1
     - 0x595FB7DD
     - 1, 438
     - 1, 876
   * - key 1
     - 0x46A8AFF6
     - 0x849FA2F6
     - 0xFF6
     - 0x049FA2F6
     - 6, 510
     - 2, 1021
   * - byte i equal to i
     - 0x0DA62E3C
     - 0x134EF083
     - 0xE3C
     - 0x134EF083
     - 4, 455
     - 0, 911
   * - every bit 1
     - 0x8CD04C73
     - 0x121FBB3B
     - 0xC73
     - 0x121FBB3B
     - 3, 398
     - 3, 796

A flow is identified by its flow index and signature together. Two keys that
give the same index and signature are counted as one flow.

5 Sampling
==========

The sampler is a 32-bit Galois LFSR with reset value 0x00000001. Its step is
``next = (s >> 1) ^ (s[0] ? 0x80200003 : 0)``, and its period is 2^32 - 1.
Descriptor n, counted from 0 after a core reset in processing order, uses state
S(n), where S(0) is the reset value. The LFSR steps once for every descriptor,
sampled or not, whatever the configuration.

Descriptor n is sampled when ``CONTROL.SAMPLE_EN`` is 1 and the low k bits of
S(n) are all 0, with k the smaller of ``SAMPLE.SHIFT`` and 16. With k = 0 every
descriptor is sampled, and with k = 16 one in 65,536 on average. The first
states are given in the table below.

.. list-table::
   :header-rows: 1

   * - n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - S(n)
     - 0x00000001
     - 0x80200003
     - 0xC0300002
     - 0x60180001
     - 0xB02C0003
     - 0xD8360002
     - 0x6C1B0001
     - 0xB62D8003

The first eight descriptors sampled with k = 1 are 2, 5, 8, 11, 14, 17, 20 and
22. Among descriptors 0 to 39, k = 2 samples 22, 23, 28, 29 and 35, and k = 3
samples 22 and 28.

From release 1.5, ``CONTROL.SYN_ONLY`` limits the samples to TCP SYN packets.
While it is 1, a descriptor that the rule above selects is sampled only if bit 1
of its tcp_flags (SYN, descriptor bit 369) is 1. The LFSR still steps once for
every descriptor, so ``SYN_ONLY`` never moves the states S(n), and a selected
descriptor without SYN is neither exported nor counted in ``SAMPLE_COUNT`` or
``SAMPLE_DROP``. While ``SYN_ONLY`` is 0 the sampler behaves as in release 1.4.

A write of ``CONTROL`` or ``SAMPLE`` applies to each descriptor by the time it
leaves the ingress FIFO. Every descriptor that leaves it after the write's
``reg_ack`` is sampled with the new values of ``SAMPLE_EN``, ``SYN_ONLY`` and
``SHIFT``, and every descriptor that left it before the access started with the
old ones. A descriptor that leaves it during the access may see the old or the
new value of each field. Each field changes at one descriptor in processing
order, so the descriptors before it see the old value and the descriptors from
it on the new one. A descriptor accepted at the descriptor port after the
write's ``reg_ack`` always sees the new values. Since the ingress FIFO holds 8
beats, a descriptor whose beat was followed by 8 accepted beats before
``reg_req`` rose always sees the old values.

Every descriptor updates its bucket, sampled or not. A sampled descriptor is
also exported as a sample beat. Samples enter a 4-entry queue in order. A sample
that finds the queue full is dropped and counted in ``SAMPLE_DROP``, and the
samples that are not dropped leave in order.

6 Bucket update
===============

A bucket is one 128-bit word, laid out as the table below shows.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 0
     - the bucket holds a flow
   * - signature
     - 31:1
     - the flow's signature
   * - packets
     - 63:32
     - packet count
   * - bytes
     - 103:64
     - byte count
   * - last_seen
     - 119:104
     - timestamp bits 31 to 16 (units of 65.536 us)
   * - tcp_flags
     - 127:120
     - OR of the flow's TCP flags

An update carries an index, a signature, packets (at least 1), bytes,
last_seen and flags. One descriptor gives packets 1, bytes equal to its length,
last_seen equal to its timestamp bits 31 to 16, and its tcp_flags. Coalesced
updates (section 7) carry the sums of packets and bytes, the newest last_seen
and the OR of the flags.

An update u is applied to its bucket b by the first rule that fits:

1. b is not valid. b becomes valid with u's signature, packets, bytes,
   last_seen and flags.
2. b is valid and its signature differs from u's. b leaves as a COLLISION
   record, and b is then loaded from u as in rule 1.
3. b is valid with u's signature, and b.packets + u.packets is at least 2^32
   or b.bytes + u.bytes is at least 2^40. b leaves as an OVERFLOW record, and b
   is then loaded from u as in rule 1.
4. Otherwise packets and bytes are added, last_seen is replaced by u's and the
   flags are ORed.

A record always carries the bucket's contents before the update. For every flow,
the packets and bytes of all its records plus those of its bucket equal what was
sent for it.

7 Update engine
===============

Each bank has an update engine with an 8-entry coalescing queue. An entry holds
a bucket, a signature, 16 bits of packets, 32 bits of bytes, last_seen and
flags. The engine behaves as follows:

* An arriving update merges, in its arrival cycle, into an unissued entry with
  the same bucket and signature that is still open. The merge adds 1 to the
  packets and the length to the bytes, replaces last_seen and ORs the flags.
  Otherwise the update allocates a new entry.
* An entry closes to merging once bit 15 of its packets or bit 31 of its bytes
  is set, so its sums never wrap. An update that would have matched a closed
  entry allocates a new one.
* An update that matches the entry being issued in the same cycle allocates a
  new one.
* Entries issue oldest first, at most one read-modify-write (RMW) every two core
  cycles. A read of the bucket that the previous RMW is still writing sees the
  newer value.
* An RMW, for an update or a scan operation, reserves an entry of the engine's
  6-entry record queue when it issues, and does not issue while none is free.
* A scan operation (section 8) takes a cycle in which the engine has no update
  to issue. After waiting 32 cycles it takes the next read slot regardless.
* Without contention an update is written at most 10 core cycles after its
  descriptor is read from the ingress FIFO.

A full coalescing queue stops the ingress FIFO reads and, once the FIFO is full,
``desc_ready``. No update is dropped.

Each engine holds four of the sixteen bucket SRAMs. A macro's clock runs only in
the core cycles in which the engine reads or writes that macro: an integrated
clock gate, enabled by the macro's chip enable, feeds its clock pin, and
``scan_en`` opens every gate in scan shift. The macro does the same in each
cycle as an ungated one with the same chip enable, so no behaviour above
changes. The gates recover the macros' clock power, which their timing views
charge on every clock edge whatever the chip enable (Boatbill-FTU
Architecture, section 8).

8 Aging and sweeps
==================

``now`` is timestamp bits 31 to 16 of the newest descriptor read from the
ingress FIFO, and 0 after a core reset. The age of a bucket is
(``now`` - last_seen) modulo 2^16. A valid bucket is idle when
``CONTROL.AGE_EN`` is 1, ``TIMEOUT`` is not 0 and the age is at least
``TIMEOUT``. Every age from ``TIMEOUT`` up is idle. An AGE operation takes its
``now`` at some cycle between its issue and its write.

The scanner sends one bucket address at a time (a step) to every engine as a
scan operation. The next step waits until every engine has taken the previous
one. The operations are:

* CLEAR writes the bucket to zero and makes no record.
* AGE exports a valid, idle bucket as an IDLE record and clears it (all 128
  bits zero).
* FLUSH exports a valid bucket as a FLUSH record and clears it.

The scanner runs the following sweeps:

* After a core reset it runs a CLEAR sweep over every bucket address at full
  rate. When its last operation is written, ``STATUS.READY`` is set, and
  ``desc_ready`` may rise once READY has crossed to the io side. The sweep takes
  at least two core cycles for each bucket of a bank, 1,024 core cycles at
  8 banks. ``desc_ready`` rises within 2 core cycles for each bucket of a bank
  plus 100 core cycles and 100 ns after ``rst_core_n`` and ``rst_io_n`` have both
  risen.
* While ``CONTROL.AGE_EN`` is 1 it runs AGE sweeps continuously, one step every
  ``SCAN_INTERVAL`` core cycles (values below 2 act as 2). A new
  ``SCAN_INTERVAL`` applies from the step after the wait in progress. When ``AGE_EN`` is
  cleared no further AGE step starts. Whether a sweep resumes or restarts when
  ``AGE_EN`` is set again is free.
* A write of 1 to ``FLUSH.START`` while no flush is busy starts a FLUSH sweep
  from address 0 at full rate. An AGE sweep in progress is abandoned and
  restarts from address 0 after the flush. ``FLUSH.BUSY`` reads 1 until every
  engine has completed the sweep's last operation, at which time its records
  are in the record queues. A START while busy is ignored. A START before
  ``STATUS.READY`` is set is ignored. A flush without traffic and with
  ``exp_ready`` high ends within 2 core cycles for each bucket of a bank, plus 2
  core cycles for every 3 records it exports, plus 1.5 us.

A sweep visits every bucket within the number of buckets in a bank times
65,535 core cycles, unless export backpressure holds it. An idle bucket is
therefore found before its age wraps. Without traffic ``now`` does not advance
and no bucket becomes idle, so software issues a flush on an idle port.

``STATUS.IDLE`` is 1 when the ingress FIFO's core side is empty, no descriptor is
between the FIFO read and the engines, and every engine's coalescing queue and
RMW pipeline hold no update. Scan operations do not count, so IDLE also rises
while aging runs. IDLE is 1 from 20 core cycles after the last descriptor
transferred. Software waits for IDLE before a flush that must catch all
traffic.

9 Records and export
====================

A record is 142 bits, laid out as the table below shows.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - reason
     - 1:0
     - 0 COLLISION, 1 IDLE, 2 FLUSH, 3 OVERFLOW
   * - flow index
     - 13:2
     - 12-bit flow index, bank in its low bits (section 4)
   * - signature
     - 44:14
     - the bucket's signature
   * - packets
     - 76:45
     - the bucket's packet count
   * - bytes
     - 116:77
     - the bucket's byte count
   * - last_seen
     - 132:117
     - the bucket's last_seen
   * - tcp_flags
     - 140:133
     - the bucket's flags
   * - present
     - 141
     - 1 in every slot that holds a record

An export beat is 512 bits. Bits 1 and 0 give its type, 1 for a records beat and
2 for a sample beat. Types 0 and 3 are never sent. The two layouts are given in
the table below, and every bit not listed is 0.

.. list-table::
   :header-rows: 1

   * - Beat
     - Field
     - Bits
   * - records
     - record slot 0
     - 143:2
   * - records
     - record slot 1
     - 285:144
   * - records
     - record slot 2
     - 427:286
   * - sample
     - key
     - 321:2
   * - sample
     - timestamp
     - 353:322
   * - sample
     - length
     - 369:354
   * - sample
     - tcp_flags
     - 377:370
   * - sample
     - port
     - 381:378
   * - sample
     - flow index
     - 393:382
   * - sample
     - signature
     - 424:394

Record slots fill from slot 0, and an unused slot is all zero. The packer takes
up to three records a core cycle from the engines' record queues, round robin,
into the beat it is filling; a place that the round robin leaves empty may take
a second record from an engine that it is taking from. It sends the beat when it holds three records or
16 core cycles after its first record was taken. When a records beat and a
sample are both ready, they alternate. Records are never dropped, except by a
reset (section 12). Records of one engine leave in the order the engine produced
them, and the order between engines is free.

Beats pass an 8-beat egress FIFO to the clk_io side. A beat transfers on a rising
clk_io edge at which ``exp_valid`` and ``exp_ready`` are both high. While
``exp_valid`` is high and ``exp_ready`` low, ``exp_valid`` and ``exp_data`` hold,
unless a reset withdraws the beat (section 12). The egress side holds 9 beats,
the 8 of the FIFO and the beat on offer at ``exp_valid``. With the port free and
nothing else queued, a record leaves within 60 core cycles and 10 clk_io cycles
after its descriptor transferred.

10 Registers
============

An access starts when ``reg_req`` rises, or when ``reg_req`` is high in the
cycle after a ``reg_ack``. The requester holds ``reg_req``, ``reg_we``,
``reg_addr`` and ``reg_wdata`` until the cycle of ``reg_ack`` inclusive.
``reg_ack`` is high for one clk_reg cycle once the core has answered, and on a
read ``reg_rdata`` is valid in that cycle. A write takes effect in the core
before its ``reg_ack``. The access latency is not specified.

``reg_addr`` bits 7 to 2 select a 32-bit word. Every register lives in the core
domain and returns to its reset value on a core reset. The map is given in the
table below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x46545501
     -
   * - 0x04
     - CONTROL
     - RW
     - 0
     - [0] AGE_EN, [1] SAMPLE_EN, [2] SYN_ONLY (from release 1.5)
   * - 0x08
     - SAMPLE
     - RW
     - 0
     - [4:0] SHIFT, values above 16 act as 16 and read back as written
   * - 0x0C
     - TIMEOUT
     - RW
     - 0
     - [14:0] idle timeout in units of 65.536 us, 0 disables idle records
   * - 0x10
     - SCAN_INTERVAL
     - RW
     - 0x100
     - [15:0] core cycles between AGE steps, read back as written
   * - 0x14
     - FLUSH
     - write [0] START, read [0] BUSY
     - 0
     -
   * - 0x18
     - STATUS
     - RO
     - READY 0, FLUSH_BUSY 0
     - [0] READY, [1] FLUSH_BUSY, [2] IDLE, [3] CLOCK
   * - 0x20
     - DESC_COUNT
     - RO
     - 0
     - descriptors read from the ingress FIFO
   * - 0x24
     - RECORD_COUNT
     - RO
     - 0
     - records placed in export beats
   * - 0x28
     - SAMPLE_COUNT
     - RO
     - 0
     - samples placed in export beats
   * - 0x2C
     - SAMPLE_DROP
     - RO
     - 0
     - samples dropped because the sample queue was full

Bits that no field names read 0 and ignore writes. Software writes them as 0,
since a later release can give them a meaning, as release 1.5 did to
``CONTROL`` bit 2. Software finds whether ``SYN_ONLY`` exists by writing it 1
and reading it back. A write to a read-only
register is ignored and acknowledged. An address that the map does not name
reads 0, ignores writes and is acknowledged. ``STATUS.CLOCK`` is 1 while the
core runs on pll_b, taken from the clock mux's state. ``STATUS.IDLE`` is defined
in section 8. The counters are 32 bits wide, wrap, and are not cleared by a
read. A counter read returns its value at one core cycle between the start of
the access and its ``reg_ack``, and counts that are read while traffic flows
lag the ports by the descriptors, records and samples in flight, at most what
the two FIFOs hold.

11 Throughput figure
====================

The workload runs print ``FIGURE desc_per_kcycle N``, and N must be at least
1,000 for uniformly hashed flows and for one hot flow, in fast and in slow mode.
In those runs the source offers two present slots every clk_io cycle and
``exp_ready`` is held high. Uniformly hashed flows range from a fixed set to a
new flow in every descriptor, and the figure holds at every sampling setting.

N is the number of descriptors accepted at the descriptor port in the steady
window, times 1,000, divided by the rising edges of the selected PLL clock in
that window, rounded to the nearest integer. The window opens at the first
transfer after 1,000 descriptors have been accepted and closes at the last
transfer of the run, and it holds at least 10,000 descriptors.

12 Resets
=========

Each reset pin is active low, asserted asynchronously and released through a
synchronizer. The io and reg synchronizers release two edges of their clock
after the pin rises. The core synchronizer releases 16 core edges after the core
clock restarts. In scan mode the synchronizers are bypassed and the pins drive
the resets directly.

The io crossing (both FIFOs) is reset while ``rst_io_n`` or ``rst_core_n`` is
low, and the register crossing while ``rst_reg_n`` or ``rst_core_n`` is low. Both
sides of each FIFO enter reset together, at their first clock edge after the
assertion (the core side under ``rst_core_n`` at the first edge after its clock
restarts). The logic of the core domain that stays out of the io or reg reset
sees it through a copy synchronized to the core clock, so that all of it takes
the assertion at one edge, two or three core edges after the pin falls: the
export's handshake with the egress FIFO, and the core side of the register
crossing, whose request and acknowledge toggles enter reset together there. The
io and reg sides release only after the core side has released, so no stale
pointer is seen and no FIFO word is read twice.

What each reset does alone is given in the table below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Lost
     - Kept
     - Ports
   * - ``rst_core_n``
     - every bucket, the coalescing and record queues, descriptors in the
       ingress FIFO, beats in the egress FIFO, records and samples in flight,
       configuration and counters (reset values)
     - nothing
     - ``desc_ready`` and ``exp_valid`` fall as the reset is asserted.
       ``desc_ready`` stays low until READY has crossed, and ``exp_valid``
       until the io crossing has released. A register access is not
       acknowledged until the core is out of reset, and a request still held
       then is served after the reset: a write takes effect on the reset
       values, and a read returns them.
   * - ``rst_io_n``
     - descriptors accepted but not yet read by the core, beats not yet sent
     - buckets, queues, records not yet in the egress FIFO, configuration,
       counters, the core's clock and state
     - ``desc_ready`` and ``exp_valid`` fall as the reset is asserted and stay
       low until the io crossing has released.
   * - ``rst_reg_n``
     - an access in progress (a write that has reached the core stays done)
     - everything in the core, configuration included
     - ``reg_ack`` is low during the reset and until the register crossing has
       released.

While ``rst_core_n`` is low with ``scan_mode`` 0, the core clock is stopped.
After release the core stays in reset for 16 core edges and then runs the CLEAR
sweep. Of the descriptors accepted before a reset of the io side alone, the
core processes a prefix in processing order and loses the rest. Records counted in ``RECORD_COUNT`` but lost in the egress
FIFO by an io reset are not sent again. An io reset loses at most the ingress
FIFO's 8 beats (16 descriptors) and 12 beats on the egress side (36 records or
12 samples): the 9 that it holds (section 9) and up to 3 that the export hands
over before it sees the reset.

All three resets together lose everything that each loses alone. They may be
released in any order, and the ports stay as the table gives until every
crossing has released and READY has crossed.

The minimum length of each reset's low pulse is given in the table below.
Shorter pulses are not supported.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low pulse
   * - ``rst_io_n``
     - 4 clk_io cycles (4 ns)
   * - ``rst_reg_n``
     - 4 clk_reg cycles (20 ns)
   * - ``rst_core_n``
     - 4 cycles of the slower PLL clock (5 ns)

No port accepts a transfer while the logic behind it is in reset, so no beat
transfers at a clk_io edge after ``rst_core_n`` or ``rst_io_n`` has fallen, and an
export beat on offer is withdrawn. An access
that starts in the first cycle after a reset ends is held off by the port
(``desc_ready`` low or ``reg_ack`` not yet given) until the logic behind it has
released, and it then completes normally.

13 Clock switching and scan entry
=================================

``clk_sel`` selects the core clock in the functional modes. It may change at
any time while both PLL clocks run, also back while a switch that an earlier
change started is still in progress, and any number of times. The core clock
settles on the PLL clock that the last value of ``clk_sel`` selects. The core
clock pauses during a switch and nothing is lost, and the io and register ports
keep working. While ``rst_core_n`` is low ``clk_sel`` may change freely, since
the mux holds both legs off, and after release the mux starts on the leg that
``clk_sel`` then selects.

Each leg of the glitch-free mux has four flops on its own clock, named sync,
confirm, enable and on. A leg requests only while ``clk_sel`` names it and every
flop of the other leg is clear. It opens only if its request still holds at the
confirm sample, one edge after the sync sample. The steps of a switch are given
in the table below. Edges of the old clock are counted from the first edge that
takes the change, and edges of the new clock from the first edge after the old
leg is clear.

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Step
   * - old
     - 1
     - The sync and confirm flops clear.
   * - old
     - 2
     - The enable flop clears. The pulse that starts at this edge is the last
       pulse of the old clock, and the gate's latch closes in the low phase
       after it.
   * - old
     - 3
     - The on flag clears, and the old leg is clear.
   * - new
     - 1
     - The sync flop takes the request.
   * - new
     - 2
     - The confirm flop takes the request a second time.
   * - new
     - 3
     - The enable flop sets, and the gate's latch opens in the low phase after
       this edge.
   * - new
     - 4
     - The first whole pulse of the new clock passes, and the on flag sets.

Both requests are taken asynchronously, and a change that falls inside a
flop's setup window is taken one edge later. A switch therefore completes
within four cycles of the old clock followed by five of the new, counted from
the change of ``clk_sel``. From fast to slow that is at most 9.2 ns
(4 x 0.7407 ns + 5 x 1.25 ns), and from slow to fast at most 8.7 ns, which is
7.4 and 7.0 pll_b cycles. Between the last pulse of the old clock and the first
pulse of the new one the core clock is held low.

When ``clk_sel`` changes back during a switch, a leg whose request has fallen
clears within the same three edges of its own clock, or four with the setup
window, and the other leg does not request before then. The two legs are
therefore never on together, and the core clock carries whole pulses of one
PLL clock at a time. While ``clk_sel`` keeps changing, a leg that turns off
still gives the pulses of its edges 1 and 2 in the table, and a leg that was on
may turn off and open again, so that the core clock pauses and resumes on the
same clock. Which pulses pass depends on timing. After the last change
the mux completes within four cycles of the other PLL clock followed by five of
the selected one, at most nine cycles of the slower PLL clock. The limit for
verification is the first pulse of the selected clock within 16 cycles of the
slower PLL clock after the last change of ``clk_sel``, with no mux output pulse
shorter than 370 ps.

PLL A may be stopped only once the core runs on pll_b, 16 pll_b cycles (20 ns)
after the last change of ``clk_sel``, which left it at 1. PLL A must run again
before ``clk_sel`` falls. In the same way pll_b may be stopped only 20 ns after
the last change of ``clk_sel``, which left it at 0, and it must run again before
``clk_sel`` rises.

The clock-mux flops are cleared by ``rst_core_n`` only while ``scan_mode`` is
0. With both PLLs stopped, scan mode is entered by the sequence in the table
below, with scan_clk running from step 2.

.. list-table::
   :header-rows: 1

   * - Step
     - ``rst_core_n``
     - ``scan_mode``
     - Action
   * - 1
     - 0
     - 0
     - Hold for at least 5 ns. Both legs of both glitch-free muxes turn off.
   * - 2
     - 0
     - 1
     - Raise ``scan_mode``. The scan_clk leg passes its first pulse within
       5 scan_clk cycles.
   * - 3
     - 1
     - 1
     - Release ``rst_core_n``. Shift may start.

In scan mode the mux flops ignore ``rst_core_n``. The clk_io and clk_reg trees
switch to scan_clk through plain muxes, so the io and reg registers may take any
value when ``scan_mode`` changes. After a test session ``scan_en`` and then
``scan_mode`` fall while the selected PLL clock and scan_clk run, and all three
resets are applied before functional use.

14 Requests that meet
=====================

The outcome wherever two requests meet on one bucket or resource is given in the
table below. Where the order is free, the testbench checks the per-flow totals
of section 6 and the rules that the row gives.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Order
   * - Two updates of one flow to one bucket
     - If the first is unissued and its entry open when the second arrives,
       they merge into one RMW. Otherwise they are applied by two RMWs, the
       second seeing the first's result. The bucket ends the same either way.
     - Free only where rule 3 applies. Merged or not changes which counts an
       OVERFLOW record carries.
   * - Two updates of flow A with an update of flow B to the same bucket
       between them
     - A's second update may merge into A's first across B's update. For a
       bucket that held A or was empty, the bucket then sees A with both
       updates and then B, and A leaves in one COLLISION record. Unmerged, the
       bucket sees A, B and A, and A and then B leave in two COLLISION
       records.
     - Free. Which collision records occur between flows alternating on one
       bucket depends on timing.
   * - Update and scan operation on one bucket
     - They are applied in issue order by separate RMWs, each seeing the
       other's result if it issued first. An AGE or FLUSH before the update
       exports the old contents and the update then starts a new bucket.
     - Free. A scan operation normally waits for a cycle with no update, but
       not longer than 32 cycles.
   * - Age crossing the timeout while its AGE operation is in flight
     - The bucket is found idle or not, depending on the ``now`` that the
       operation takes.
     - Free within the operation's time in the engine.
   * - Collision
     - Rule 2 of section 6. The old flow leaves as a COLLISION record and the
       new flow takes the bucket.
     - Fixed
   * - Two keys with the same flow index and signature
     - Counted as one flow, with no record.
     - Fixed
   * - Counter overflow
     - Rule 3 of section 6. An OVERFLOW record carries the counts before the
       update, and the bucket restarts with the update's counts. A merged
       update carries at most 2^15 packets.
     - Fixed
   * - Flush during traffic
     - Every bucket is visited once, in address order. At each bucket the FLUSH
       and the updates are ordered as for an update and a scan operation.
       Updates after the visit stay in the table, and ``FLUSH.BUSY`` falls
       when the last operation is complete, before its records are sent.
     - Free per bucket
   * - FLUSH.START while a flush is busy
     - Ignored and acknowledged
     - Fixed
   * - Flush while an AGE sweep runs
     - The AGE sweep is abandoned and restarts from address 0 after the flush.
     - Fixed
   * - Register write during traffic
     - The new value applies from one descriptor on, in processing order, and
       from one scan operation on in each engine. Every descriptor accepted at
       the port after ``reg_ack`` sees the new value.
     - Free for descriptors in the block during the access
   * - Counter read during traffic
     - The value at one core cycle within the access.
     - Free within the access
   * - Sample that finds the sample queue full
     - Dropped and counted in ``SAMPLE_DROP``. Its bucket update is made and
       the LFSR steps as usual.
     - Fixed
   * - Record queue full at issue
     - The issue waits, and the coalescing queue keeps merging. No record is
       dropped.
     - Fixed
   * - Egress FIFO full
     - Records wait in the packer and the record queues, and samples wait in
       the sample queue until it is full.
     - Fixed
   * - Records of several engines
     - Packed into beats round robin. Each engine's records keep their order.
     - Free between engines
   * - Records beat and sample both ready
     - They alternate.
     - Fixed
   * - Register access during a core reset
     - Not acknowledged until the core is out of reset, then served with reset
       values.
     - Fixed
   * - ``clk_sel`` change during a switch
     - Allowed. The legs are never on together and only whole pulses pass.
       The mux settles on the last value of ``clk_sel`` within 16 cycles of
       the slower PLL clock after the last change (section 13).
     - Free for the pulses of either clock that pass before the last change
       takes effect. The final clock is fixed.
   * - ``clk_sel`` change during a core reset
     - The mux starts on the value of ``clk_sel`` at release.
     - Fixed
