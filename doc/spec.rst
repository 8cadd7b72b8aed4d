==========================================
Kiewa-MQD mass-quote delta decoder
==========================================

1 Overview
==========

Kiewa-MQD decodes the mass quotes of one 100GbE member port. It takes a
128-bit AXI4-Stream of session-layer messages on ``clk_core``, checks each
message's session sequence number, expands up to two quote entries a cycle
against the last quote of their series, validates them against per-class
limits and sends the results east as a 256-bit valid/ready stream. Limits and
session numbers are loaded over an AHB-Lite slave on ``hclk``. A 288-bit
execution-report bus of the gateway crosses the block from north to south
through two registers.

The block is one flat hard macro, ``kiewa_mqd``, in ASAP7 at the long-life
grade. It holds 13 SRAM macros and about 61,000 cells (section 11).

The main figures are given in the following table.

=============================  ==========================================
Item                           Value
=============================  ==========================================
``clk_core``                   805.66 MHz (1,241.2 ps), 25.78125 Gb/s / 32
``hclk``                       250 MHz, asynchronous to ``clk_core``
Decode lanes                   2 (parameter ``LANES``, 2 or 3)
Peak decode rate               2 entries a cycle, 1,611 M entries/s
Latency                        11 cycles, at most 14 (section 6.3)
Series                         2,048, in 256 classes of eight
Sessions                       256
SRAMs                          8 x fakeram_256x128, 3 x fakeram_256x64,
                               2 x fakeram7_64x256
=============================  ==========================================

2 Ports
=======

Every port is synchronous to ``clk_core`` except the AHB-Lite ports, which
are synchronous to ``hclk``, and the two resets. The ports are listed in the
following table.

==================  ====  =====  ========  =======================================
Port                Dir   Width  Clock     Function
==================  ====  =====  ========  =======================================
``clk_core``        in    1      .         Core clock
``rst_core_n``      in    1      async     Core reset, active low
``hclk``            in    1      .         AHB clock
``hresetn``         in    1      async     AHB reset, active low
``in_tdata``        in    128    clk_core  Message bytes, byte 0 in bits 7:0
``in_tkeep``        in    16     clk_core  Valid bytes of the last word
``in_tlast``        in    1      clk_core  Last word of a message
``in_tuser``        in    1      clk_core  First word of a message (header)
``in_tvalid``       in    1      clk_core  Word valid
``in_tready``       out   1      clk_core  Word accepted when high with valid
``rs_valid``        out   1      clk_core  Resend request valid
``rs_ready``        in    1      clk_core  Resend request accepted
``rs_session``      out   8      clk_core  Session of the request
``rs_first``        out   64     clk_core  First missing sequence number
``rs_last``         out   64     clk_core  Last missing sequence number
``ahb_hsel``        in    1      hclk      Slave select
``ahb_haddr``       in    16     hclk      Byte address
``ahb_htrans``      in    2      hclk      Transfer type
``ahb_hwrite``      in    1      hclk      Write
``ahb_hsize``       in    3      hclk      Transfer size, 2 (word) only
``ahb_hwdata``      in    32     hclk      Write data
``ahb_hready``      in    1      hclk      Bus ready
``ahb_hreadyout``   out   1      hclk      Slave ready
``ahb_hresp``       out   1      hclk      ERROR when high
``ahb_hrdata``      out   32     hclk      Read data
``out_tdata``       out   256    clk_core  Output word
``out_tvalid``      out   1      clk_core  Output word valid
``out_tready``      in    1      clk_core  Output word accepted
``pt_in``           in    288    clk_core  Pass-through bus, north edge
``pt_out``          out   288    clk_core  Pass-through bus, south edge
``scan_en``         in    1      .         Scan shift enable, clock-gate test enable
``scan_in``         in    8      .         Scan chain inputs
``scan_out``        out   8      .         Scan chain outputs
==================  ====  =====  ========  =======================================

Each stream follows AXI4-Stream rules: a word moves at a rising edge of
``clk_core`` where valid and ready are both high, and valid, once high, stays
high with its data unchanged until the word moves. ``rs_ready`` and
``out_tready`` must not depend on ``in_tvalid`` or on any other progress of
the ingress or on an AHB access to this block, because the block can hold its
input while it waits for them.

``scan_in`` and ``scan_out`` are stitched after placement. In the RTL
``scan_out`` is tied low and ``scan_in`` is unread.

3 Message format
================

3.1 Words and framing
---------------------

A message is a run of 16-byte words from a word with ``in_tuser`` high (the
header) to a word with ``in_tlast`` high. Byte ``i`` of a word is
``in_tdata[8*i+7:8*i]``. Multi-byte fields are little-endian. ``in_tkeep`` is
read only on the last word of a message, where its ones must be contiguous
from byte 0; the number of leading ones is the number of bytes in that word.
A header that is also the last word is a message without entries.

The decoder hunts for a header after reset and after every ``in_tlast``. In
the hunt state a word without ``in_tuser`` is discarded. A word with
``in_tuser`` high is always taken as a header, even in the middle of a
message, which then ends as truncated.

3.2 Header
----------

The header word has the fields below.

======  ========  ================================================
Bytes   Field     Meaning
======  ========  ================================================
0       type      Message type, 0x51 for a mass quote
1       session   Session number
2-3     count     Number of entries that follow
4-7     .         Reserved, ignored
8-15    seq       Session sequence number
======  ========  ================================================

A header of another type is malformed (section 3.4).

3.3 Entries
-----------

Entries are packed back to back from byte 0 of the second word and may
straddle words, up to three words for a 20-byte entry. An entry has the
fields below, in this order.

======  ================  ================================================
Bytes   Field             Meaning
======  ================  ================================================
1       format            Bits 1:0 delta width, bits 3:2 size width
                          (0 = 1 byte, 1 = 2 bytes, 2 = 4 bytes),
                          bit 4 opening entry, bits 7:5 zero
3       series            Series number, below 2,048
D       bid delta         Signed, in ticks
D       ask delta         Signed, in ticks
S       bid size          Unsigned
S       ask size          Unsigned
======  ================  ================================================

The length is 4 + 2D + 2S, so 8, 10, 12, 14, 16 or 20 bytes. At most two
entries end in one word. The series' class is ``series[10:3]`` and its bank
is ``series[2:0]``.

In an opening entry (format bit 4 set) the two price fields are absolute
prices in ticks, not deltas. An opening entry is the only way for a series
in the "no quote" state to receive a quote, and it may also replace an
existing quote.

3.4 Malformed messages
----------------------

The cases are listed below. A header of another type counts once in the
malformed counter (section 8.3), and so does each run of words discarded in
the hunt state, which ends with a word with ``in_tlast`` or at a header.
The entry faults are counted, once per message, only in accepted messages,
because the entries of a dropped message are discarded unparsed.

====================================  ============================================
Case                                  Action
====================================  ============================================
Header type not 0x51                  Descriptor with disposition malformed, rest
                                      of the message discarded, table unchanged
Format code 3 or bits 7:5 not zero    This entry and the rest of the message
                                      discarded
Series of 2,048 or above              This entry discarded, parsing goes on
Fewer entries than count              Partial entry discarded at ``in_tlast``
                                      or at a new header
Bytes after the last counted entry    Discarded
Word without ``in_tuser`` in hunt     Discarded
====================================  ============================================

Entries that were complete before the fault are decoded normally.

4 Results
=========

4.1 Quote record
----------------

Each series has one 120-bit record in the quote store, protected by eight
SEC-DED check bits. The record is laid out as follows.

==========  ========  =========================================
Bits        Field     Meaning
==========  ========  =========================================
31:0        bid       Bid price in price units, signed
63:32       ask       Ask price in price units, signed
87:64       bid size  Unsigned
111:88      ask size  Unsigned
112         quoted    0 for "no quote"
119:113     .         Zero
127:120     check     SEC-DED check bits of bits 119:0
==========  ========  =========================================

The all-zero word is a valid code word and is the "no quote" record.

4.2 Expanded entry
------------------

Every decoded entry of an accepted message gives one 128-bit expanded entry.
It carries the series' record as written back after the entry: the new quote
if the entry is accepted, the unchanged quote if it is rejected, and the "no
quote" record after an uncorrectable error.

==========  ========  =========================================
Bits        Field     Meaning
==========  ========  =========================================
31:0        bid       Bid price
63:32       ask       Ask price
87:64       bid size  Bid size
111:88      ask size  Ask size
122:112     series    Series number
123         last      Set on the count-th entry of its message.
                      No entry carries it when that entry is
                      discarded or missing.
126:124     status    Section 5.3
127         valid     1
==========  ========  =========================================

4.3 Output words
----------------

An output word is either a descriptor or an entry word. An entry word holds
one or two expanded entries, the older in bits 127:0. Bit 255 is 0 when only
the low entry is present, in which case bits 254:128 are zero. Every header
gives one descriptor word, laid out as follows. Bit 127 is 0 in a descriptor
and 1 in an entry word.

==========  =============  ==========================================
Bits        Field          Meaning
==========  =============  ==========================================
7:0         session        From the header
15:8        type           From the header
31:16       count          From the header
95:32       seq            From the header
98:96       disposition    0 accepted, 1 gap, 2 duplicate, 3 closed,
                           4 malformed
127:99      .              Zero
191:128     expected       Expected number before this message
255:192     .              Zero
==========  =============  ==========================================

A message's descriptor comes out before its entries, and words leave in
input order. Entries of a dropped message give no output.

5 Decoding rules
================

5.1 Sequence numbers
--------------------

The sequence table holds one 64-bit expected number for each session. An
expected number of 0 marks a closed session. For a header of session ``s``
with number ``n`` against expected number ``e`` the outcome is as follows.

===================  ===============  ===========================  ==========
Condition            Disposition      Resend request               New ``e``
===================  ===============  ===========================  ==========
``e`` = 0            closed           none                         0
``n`` = ``e``        accepted         none                         ``e`` + 1
``n`` > ``e``        gap              ``e`` to ``n`` inclusive     ``e``
``n`` < ``e``        duplicate        none                         ``e``
===================  ===============  ===========================  ==========

The request includes ``n`` because that message is dropped too. Every later
message past the gap queues its own request, until ``e`` arrives. Once a
resent run has filled the gap, new traffic is accepted at once. The expected
number wraps from 2^64 - 1 to 1, never to 0. Only an accepted header
writes the table.

The resend queue holds four requests. While the queue is full, a header
is held in S1 until the queue has room, so a request is never lost. The
hold is decided before the table is compared, so it also holds a header that
turns out to need no request. The table is written by software over AHB to open a session
(logon) or to close it (write 0). A logon write waits, holding the input,
until the resend queue holds no request of its session, so that no request
queued before a logon is presented after it. Requests queued before a close
are still presented. A logon write therefore waits as long as ``rs_ready`` stays low
with a request of its session queued.

5.2 Expansion
-------------

The limits of class ``c`` are one 64-bit row, laid out as follows.

==========  ===========  ==============================================
Bits        Field        Meaning
==========  ===========  ==============================================
15:0        tick         Price units per tick
31:16       band         Largest accepted delta magnitude, in ticks
55:32       max size     Largest accepted size
62:56       .            Stored and read back as written, no effect
63          enable       Class enabled
==========  ===========  ==============================================

The two price fields are sign-extended to 32 bits and multiplied by the
tick. For a delta entry the new price is the base price plus the product,
where the base is the series' last written record. For an opening entry the
new price is the product. Sizes always replace the stored sizes.

5.3 Validation and status
-------------------------

The first condition in the table that holds gives the entry's status. Status
0 accepts the entry, every other status rejects it.

======  ==============  =====================================================
Status  Name            Condition
======  ==============  =====================================================
7       uncorrectable   The base record read from the bank has a double error
1       disabled        The class is not enabled
6       no quote        A delta entry whose base record is "no quote"
2       band            A delta entry with a bid or ask delta above the band
3       size            A bid or ask size above the class maximum
4       range           A new price outside 1 to 2^31 - 1
5       crossed         The new bid is not below the new ask
0       accepted        None of the above
======  ==============  =====================================================

The base is taken in the same way whether it is read from the bank or
forwarded from an entry still in flight, so the status never depends on
stalls. An entry with status 7 writes the "no quote" record and is counted,
so a later delta entry of that series is rejected with status 6. A single
error is corrected, counted and written back corrected.

6 Pipeline
==========

6.1 Stages
----------

Cycles count from C0, in which an entry's last word is accepted at the
ports. SRAMs sample address and data at the edge that ends a cycle and give
read data in the next cycle. The stages are listed below.

=======  ======  ================================================================
Cycle    Stage   Work
=======  ======  ================================================================
C0       ports   Word captured by the ingress register
C1       P1      Byte window, entry boundaries
C2       P2      Field extraction, class and bank
C3       S1      Limits read, queue and same-series compare
C4       S2      Limits data, issue
C5       Q0      Multiply stage 1, band and size checks, quote read address
C6       Q1      Multiply stage 2, quote data through the crossbar to the lane
C7       Q2      SEC-DED decode and correction, forwarding selects
C8       Q3      State loop: base select, add, range and crossed checks
C9       Q4      SEC-DED encode, expanded entry
C10      Q5/O1   Bank write; output buffer write or bypass
C11-C13  O2      Out register (C11 by bypass, C13 through the buffer)
=======  ======  ================================================================

A header reads the sequence table as it enters S1, so that its decision is
registered as it leaves S1. Nothing after issue stalls. The sequencer issues
only while the output buffer has room for every word in flight.

6.2 Issue rules
---------------

Entries issue in order, to slot 0 (older) and slot 1. An entry issued in
cycle ``t`` reads its bank at the end of ``t`` + 1 and writes it at the end of
``t`` + 6, so an entry's read meets the writes of the entries issued five
cycles earlier. An entry whose series was issued in one of the five previous
issue cycles takes its base from that entry's result (the youngest such
entry) and does not read. The rules are:

1. The slots of one cycle never share a bank. A second entry of the same
   bank, including the same series, waits for the next cycle.
2. A slot that reads must not use a bank that an entry issued five cycles
   earlier writes.
3. A descriptor issues alone in its cycle.
4. When slot 0 cannot issue, nothing issues. When slot 1 cannot, slot 0
   issues alone.
5. Nothing issues while the output buffer could not take every word in
   flight.

The conflict cases that follow from these rules are listed below. In each,
the series numbers are those of consecutive entries.

======================================  ==============================================
Case                                    Outcome
======================================  ==============================================
Two entries of one series in one word   Second issues one cycle later, forwards
Two series of one bank in one word      Second issues one cycle later, reads
Read of bank ``b`` at ``t``, write of   Entry waits one cycle for each issue
``b`` from ``t`` - 5, other series      cycle in a row that wrote ``b``, at
                                        most five
Read of series ``x`` at ``t``, ``x``    Entry forwards, no wait
issued in ``t`` - 1 to ``t`` - 5
Series in ascending order, two a word,  No conflict, two entries a cycle
within one message
Series in ascending order across a      The descriptor's issue cycle shifts the
message start                           bank pattern, so the first pair meets
                                        rule 2 and waits one cycle
======================================  ==============================================

A conflict-free workload, as used by the throughput figure, is one whose
entries never meet rules 1 and 2. With ascending series it skips two series
at each message start.

With ``LANES`` = 3 a third slot issues under the same rules while at most
eight words are in the output path, and the output buffer packs the entries
two to a word. A third entry left over in a cycle waits one cycle.

6.3 Latency
-----------

Without bank conflicts and with ``out_tready`` high, an entry leaves in C11,
eleven cycles after its last word is accepted. Through the output buffer it
leaves in C13. The bound is 14.

6.4 Sequence table port
-----------------------

The sequence table is one single-port 256x64 SRAM. A header reads it in S1
and its update is held in a one-entry write buffer, which writes the SRAM in
the next cycle in which the port is free: a cycle with no header read and no
AHB access. Entry words leave the port free, so messages with entries never
wait for it. A header that finds its session in the write buffer, or in the
header one cycle ahead of it, takes the number from there. The input is held
for one cycle only when a new update needs the write buffer while it is
still full, as with consecutive messages that have no entries. An update for
the session already in the buffer replaces it. A header that waits in S2
keeps the number it selected.

An AHB access of the table takes the port in a cycle with no header read and
passes through the write buffer in the same way as a header, so it is
ordered after the header ahead of it. A pending access holds the next header
so that a cycle without a header read comes, and a stream of messages
without entries cannot hold the access back. A table access waits with wait
states while the header ahead of it is held, so it can take as long as
``rs_ready`` or ``out_tready`` stays low.

6.5 Output buffer
-----------------

The output buffer is two 64x256 SRAMs used as one 128-word FIFO, even words
in one and odd words in the other, with a bypass register that is used when
the FIFO is empty. Each SRAM is single-port, and a read has priority over
writes. Each bank has one pending-write register. A word that arrives for a
bank that is read in the same cycle waits there and is written in the next
cycle in which the bank is not read. Consecutive reads and consecutive words
alternate banks, so a pending word is written in the next cycle. A read
waits only when its bank holds a pending word and receives another, which
takes two words arriving in one cycle (``LANES`` = 3), or when the word to
be read is still pending. The cycles in which ``out_tvalid`` is low while a
word is buffered are given in Kiewa-MQD interface, section 1.3. Word order
and content are never affected.

6.6 Limits port
---------------

Each lane has its own 256x64 limits SRAM. The limits are read for the
entries as they enter a window of 2 x ``LANES`` entries ahead of issue,
normally straight from S1 and from the queue when there is a backlog. An
entry keeps its registered limits data while it waits. An AHB limit write
takes a cycle in which no limits read is made and writes the row to every
copy in that cycle. An entry whose limits read comes before that cycle uses
the old row, and every later entry uses the new one.

7 Clocks, resets and crossings
==============================

7.1 Clocks
----------

``clk_core`` clocks everything except the AHB slave and the ``hclk`` side of
its crossing. The two clocks are asynchronous. Every pipeline stage is
clock-gated by its valid and every register bank by its write enable, with
``scan_en`` as the gates' test enable. The pass-through registers are not
gated.

7.2 Resets
----------

Both resets are asserted asynchronously. ``rst_core_n`` can also be
released at any time. ``hresetn`` is released synchronously to ``hclk`` by
the system, as AMBA requires, and resets the AHB master as well. Each reset
is taken through a synchronizer of its domain, whose output passes through
two plain flops before it is used, so that the reset reaches every register
and ``in_tready`` at one clock edge. Every register uses this synchronous
reset, except the synchronizers' own flops and the AHB registers below.

The AHB slave's transfer state, the flops of ``ahb_hreadyout`` and
``ahb_hresp``, the clear of its staged LO words and the request flop of the
crossing take ``hresetn`` directly as an asynchronous reset. They leave
reset at the first ``hclk`` edge after ``hresetn`` rises, and the address
phase at that edge is taken, whichever slave drives HREADY. ``ahb_hreadyout``
is high and ``ahb_hresp`` is OKAY while ``hresetn`` is low and from the first
cycle after it. The rest of the crossing keeps its synchronized reset, and
an access to a core resource that arrives before the crossing is awake is
held with wait states until it is, then performed. This also holds when a
core reset and its sweep fell while ``hresetn`` was low (section 7.3). An
access that arrives while the crossing leaves an ``hclk`` reset during the
sweep may end with ERROR, or with wait states and then be performed after
the sweep.

A reset asserted between clock edges (Kiewa-MQD design review record,
DR-17) changes the registers that take ``hresetn`` at once. Their bus outputs
reach only the master and the bus, which the same ``hresetn`` resets. Inside
the block the crossing's request flop also takes ``hresetn``, so no request
can be raised from a slave caught partly reset. The other crossing
registers that sample the slave are loaded again with the next request, or
are read only by the slave, which is then in reset.

A reset of ``clk_core`` alone has these effects:

- ``in_tready``, ``rs_valid`` and ``out_tvalid`` are low from the edge at which
  the synchronous reset asserts.
- The pipeline, the queues, the output buffer and the counters are cleared.
- After release, a sweep of 256 cycles writes "no quote" to every series, 0
  (closed) to every session and 0 (class disabled) to every class.
  ``in_tready`` stays low through the sweep.
- The decoder then hunts for a header (section 3.1), so the first complete
  message after the reset is decoded.
- AHB accesses to core resources end with an ERROR response from the
  assertion to the end of the sweep. An access that the core performed
  before its reset took effect may still end OKAY, up to three ``clk_core``
  and four ``hclk`` cycles after the assertion. Every other access pending at
  the reset ends with ERROR and is never performed later.
- STATUS bit 0 rises up to one ``clk_core`` and three ``hclk`` cycles after
  the sweep ends, and an access made within that time before or after the
  end may see either outcome.
- The pass-through registers are not reset.

A reset of ``hclk`` alone clears the AHB slave and aborts a pending access.
The core keeps running with its limits and table. Either reset clears both
ends of the crossing's handshake, and each end leaves reset only after the
other end has seen it.

7.3 Crossing
------------

An AHB access to a core resource is held in registers on the ``hclk`` side
and announced by a request level that crosses through a two-flop
synchronizer. The core performs the access and returns an acknowledge level
through a two-flop synchronizer. Address, write data and read data are held
stable while the request or acknowledge is pending.

Each end also passes its reset state to the other. The core end's reset
flag stays set until the ``hclk`` end has seen it, which cannot happen while
``hclk`` is in reset or stopped, so the flag can reach the ``hclk`` end after
the sweep has ended. The ``hclk`` end starts no access while it sees that
flag together with the core's ready level, and the slave holds the access
with wait states until the flag falls. A start ends with ERROR only while
the core's ready level is low, that is in the core reset or its sweep. A
request already raised when the flag arrives ends with ERROR, so that no
access is performed after the core end has dropped it. With ``hclk``
stopped across a core reset, a read presented at the first ``hclk`` edge
can be raised before the flag arrives and then ends with ERROR (Kiewa-MQD
integration notes, section 6.2).

8 Registers
===========

8.1 Access
----------

Registers are 32 bits wide at word addresses. Only word transfers are
accepted. An unaligned address, another size or an unmapped address ends
with ERROR. Writes to read-only registers are ignored. Accesses to core
resources take wait states while they cross. Only HTRANS[1] is read, so
SEQ and NONSEQ transfers are handled alike.

8.2 Map
-------

The register map is given below.

================  ===========  ====  ==============================================
Address           Name         Type  Function
================  ===========  ====  ==============================================
0x0000            ID           RO    0x4B4D5144
0x0004            STATUS       RO    Bit 0 core ready (out of reset, sweep done).
                                     Bits 31:1 read 0.
0x0008            LANES        RO    Lane count
0x0100-0x012C     COUNT[0-11]  RO    Event counters (section 8.3)
0x1000 + 8c       LIMIT_LO[c]  RW    Class ``c``: tick and band
0x1004 + 8c       LIMIT_HI[c]  RW    Class ``c``: max size and enable
0x2000 + 8s       SEQ_LO[s]    RW    Session ``s``: expected number, bits 31:0
0x2004 + 8s       SEQ_HI[s]    RW    Session ``s``: expected number, bits 63:32
================  ===========  ====  ==============================================

A write of a LO word is held in a staging register on the ``hclk`` side. A
write of the HI word writes the whole row, with the staged LO word, to the
core. One staging register serves every LIMIT_LO and one every SEQ_LO. A HI
write uses it and leaves it unchanged. Only ``hresetn`` clears it. A read of
either word reads the row from the core. The limits row is written to every
lane's copy in the same cycle and read from lane 0's copy.
Table accesses pass through the sequence tracker's write buffer, so a logon
write replaces a buffered update of the same session.

8.3 Counters
------------

The counters count events of ``clk_core``, wrap at 2^32 and clear at a core
reset.

=====  ====================================================
Index  Event
=====  ====================================================
0      Message accepted
1      Message dropped past a gap
2      Duplicate message
3      Message for a closed session
4      Malformed message
5      Entry accepted
6      Entry rejected
7      Entry with a series of 2,048 or above
8      Single error corrected
9      Uncorrectable error
10     Resend request queued
11     Cycle in which an entry waits for rule 1 or 2
       (section 6.2), in any slot
=====  ====================================================

9 Scan
======

Every flop except those with an asynchronous reset (the reset synchronizers'
asynchronous stages and the AHB registers that take ``hresetn``, section 7.2)
is replaced by a scan flop of the kit after synthesis and stitched into eight chains by
location after placement. A chain that changes clock domain gets a lockup
latch. In mode ``shift`` both clocks run at 10 ns from the tester and
``scan_en`` is high. Clock gates take ``scan_en`` as their test enable, so
every register is clocked while shifting.

10 Budgets
==========

10.1 Clock and ports
--------------------

Setup is judged at SS (0.63 V, 100 C) with the long-life grade applied: a
late derate of 1.092 on cell delays (5% OCV and 4% aging), 1.05 on nets,
0.95 early, and 1.144 late and 0.90 early on the SRAMs, whose views are
typical-only. The budgets that follow from the period are given below.

============================  =========  =================================
Path                          Budget ps  Derivation
============================  =========  =================================
Register to register          1,204      1,241.2 less 37 uncertainty
Input port to first register  644        less 560 outside
Last register to output       584        less 620 outside (``out_``)
Pass-through, each side       524        less 680 outside
SRAM read to register         about 900  less 249 derated clock-to-output
AHB port to register          2,363      4,000 less 1,600 and 37
============================  =========  =================================

Every port is therefore registered next to its pins, and the pass-through
bus crosses the die between its two registers in one cycle.

10.2 Rate and latency
---------------------

The decode rate is two entries a cycle, 2 x 805.66 = 1,611 M entries/s.
Minimum-size entries (8 bytes) at the 100 Gb/s line rate arrive at
100 / 64 = 1.5625 G entries/s, so the rate covers them, and the 128-bit
input at 805.66 MHz (103.1 Gb/s) covers the line. The latency of 11 cycles
through the bypass and 13 through the output buffer stays within the bound
of 14.

10.3 Macros
-----------

The SRAM macros and their area are listed below.

==================  =====  ================  ==========  =====================
Macro               Count  Size um           Area um2    Use
==================  =====  ================  ==========  =====================
fakeram_256x128     8      16.72 x 84.0      11,235.84   Quote banks
fakeram_256x64      3      16.72 x 42.0      2,106.72    Limits (2), sequence
fakeram7_64x256     2      33.25 x 46.8      3,112.20    Output buffer
Total               13                       16,454.76
==================  =====  ================  ==========  =====================

11 Sizing
=========

The lane count was set at the first synthesis, which was run at both values
of ``LANES`` on the RTL of commit 763e540 (Kiewa-MQD run log, run 01). The
counts are given below.

=======================  ===========  ===========
Figure                   LANES = 2    LANES = 3
=======================  ===========  ===========
Cells                    61,035       85,846
Flops                    10,980       13,921
Cell area (um2)          8,065.3      11,423.2
SRAM macros              13           14
=======================  ===========  ===========

Two lanes are kept. A third lane would be kept only if it came nearer the
planned 50,000 cells, raised the sustained rate on random series and held
its budgets at placement, and it fails the first condition. With two lanes
the random-series workload holds the input in 29.0% of offered cycles (run
01). The planned size is corrected to about 61,000 cells, the size of the
design as built, and no logic was added or removed to reach a figure.

12 Model checking
=================

The message protocol of the sequence tracker and the issue-to-write
pipeline were model-checked with Murphi (``make model``) at the smallest
sizes at which requests collide. Their contents, sizes, omissions and run
figures are given in Kiewa-MQD sequence and issue models. The points they
settled are in sections 5.1, 6.2 and 6.4: a logon waits for its session's
queued requests, a waiting header keeps its number, a rule-2 wait lasts up to
five cycles, and a pending AHB table access is not starved. The pipeline
model also shows that the fifth window stage is not needed for correct data,
only to avoid a one-cycle wait of a same-series entry. The window covers the
five previous clock cycles whether or not they issued, and an opening entry
reads or forwards like a delta entry, so a double error in its base also
gives status 7.

13 RTL freeze
=============

The RTL is frozen after the first full pass to GDS and sign-off (run 07 of
the run log). The frozen RTL is that of commit c9f166a. None of the runs of
the first pass called for an RTL change. Sign-off on run 07 passed the bench, coverage,
gate-level simulation, size, equivalence, structure and crossings checks,
and its misses lie in the unfinished routing and in timing by a few
picoseconds (Kiewa-MQD run log, run 07). Run 08 repeated the pass from a
clean checkout with the same RTL and called for no RTL change either. Its
misses lie in the routing, the clock tree and timing by a few picoseconds
(Kiewa-MQD run log, run 08).

A review of the frozen RTL found that the AHB slave broke the AHB-Lite reset
rule and could miss a transfer just after ``hresetn`` rose (Kiewa-MQD design
review record, DR-19). The slave's bus state and the crossing's request flop
were changed to take ``hresetn`` directly, and the top level passes it to
them (section 7.2). Run 08 missed setup at SS by 4.7 ps on six paths from
``out_tready``, which reached all 256 bits of the output buffer's out
register multiplexer through five buffers. That register loads only when it
is empty or drains, so its next value no longer depends on ``out_tready``;
the ports behave as before (Kiewa-MQD interface, section 1.3), and the
backpressure run passes. The assertions of the order sequencer, output
buffer, sequence tracker and quote store start at the first reset in
simulation, which synthesis does not read. The rest of the RTL is that of
commit c9f166a.

The outline is fixed with the RTL. It was sized for a starting utilization
of 53% from the synthesized cells and the SRAMs (Kiewa-MQD floorplan, power
grid and clocks, section 1), and the flow now sets the die and core from it
directly. It is given in the following table.

========================  ===================
Item                      Value
========================  ===================
Die                       208.738 x 229.412 um (47,887 um2)
Core                      206.712 x 227.070 um
Starting utilization      53.09% (run 08's netlist)
Aspect ratio              1.099
========================  ===================

Two later changes each followed a failing test. The output buffer's reads
waited for every write of their bank, so after a stall the FIFO never
drained while the input had idle cycles (unit bench of the output buffer,
and the drain case of bench run ``test=backpressure``). The reads now have
priority and each bank has a pending-write register (section 6.5). The
crossing ended the first core access with ERROR after a core reset that
fell while ``hresetn`` was low (bench run ``test=core_reset``), and now
holds it until its reset handshake has completed (section 7.3).

One further change followed a report. With those two changes, sign-off's
rtl check of runs 23 and 24 found no partner in the final netlist for 57
registers of the RTL, among them the counters' increment registers and the
parser's per-message series counts, both unpacked arrays that synthesis
maps as memories and names otherwise than the check's reading of the RTL.
Both are now packed arrays of the same registers, written and read as
before, and the check passes on the synthesized netlist.

A later change to the RTL needs a reason from a report, a review or a
failing test, which its commit message names.
