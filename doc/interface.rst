==========================
Kiewa-MQD interface
==========================

1 Ports
=======

The block has four interfaces on ``clk_core``, one AHB-Lite slave on ``hclk``
and the scan ports. Port names, widths and directions are those of
Kiewa-MQD mass-quote delta decoder, section 2, and field layouts are those
of its sections 3 and 4. This document states what is seen at each port, and the
outcome wherever two requests meet on one address or resource.

1.1 Ingress
-----------

A word moves at a rising edge of ``clk_core`` with ``in_tvalid`` and
``in_tready`` high. ``in_tready`` comes from a register. It is low from the
edge at which the core reset takes effect to the end of the sweep, and it
falls while the block holds its input for one of these reasons:

- the entry queue in front of the issue stage is full (bank conflicts or a
  full output buffer),
- the resend queue is full and a header reaches S1 (Kiewa-MQD mass-quote
  delta decoder, section 5.1),
- an AHB logon write waits for its session's queued resend requests,
- a header's table update needs the write buffer while it is still full
  (consecutive messages without entries),
- an AHB table access waits for the sequence table port.

With ascending series that skip two series at each message start (a
conflict-free workload), two 8-byte entries a word and ``out_tready`` high,
the input is never held and the entry rate is two a cycle.

1.2 Resend requests
-------------------

A request moves with ``rs_valid`` and ``rs_ready`` high. ``rs_first`` and
``rs_last`` are the first and last missing numbers, inclusive. Requests leave
in the order in which their messages arrived. ``rs_valid`` is low from the
edge at which the core reset takes effect until a new request is queued.

1.3 Expanded stream
-------------------

A word moves with ``out_tvalid`` and ``out_tready`` high. Words leave in
input order, and their content never depends on ``out_tready``. After
``out_tready`` has been low, one cycle may pass with ``out_tvalid`` low while
data is still buffered. A word that enters the FIFO while the out and bypass
registers are full reaches the port two cycles later than through the
bypass, and ``out_tvalid`` is low for one cycle while it is inside. While the
FIFO is nearly empty this follows each isolated idle input cycle, and with
``LANES`` = 3 also a cycle that brings two words, without any stall. Without
bank conflicts such an entry leaves in C13. ``out_tvalid`` is low from the
edge at which the core reset takes effect.

1.4 AHB-Lite
------------

The slave follows AMBA 3 AHB-Lite. An ERROR response takes two cycles, with
``ahb_hreadyout`` low in the first. Accesses to core resources (counters,
limits, sequence table) take wait states while they cross to ``clk_core``.

``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY while ``hresetn`` is
low, however short the pulse, and from the first cycle after it. The slave
takes an address phase at the first ``hclk`` edge after ``hresetn`` rises,
whether HREADY follows this slave's HREADYOUT or comes from another slave.
ID, STATUS and LANES reads and LO writes are answered at once. An access to a core resource
that arrives while the crossing is still leaving reset takes wait states
until the crossing is awake and is then performed, unless it meets the core
sweep (section 2). STATUS bit 0 can read 0
in that time although the core is ready.

1.5 Pass-through
----------------

``pt_out`` equals ``pt_in`` of two ``clk_core`` edges earlier, in every cycle,
including during and after a core reset.

2 Requests that meet
====================

The outcomes where requests meet on one address or resource are given in the
following table. "Sequential" means the outcome equals that of the two
requests performed one after the other in the order stated.

======================================  ==============================================================
Case                                    Outcome
======================================  ==============================================================
Two entries of one series in one word   Sequential in input order. The second entry's base is the
                                        first entry's written record.
Two entries of one series in            Sequential in input order, whatever the number of words or
consecutive words                       cycles between them.
Two series of one bank in one word      Sequential. The second issues one cycle later.
A read against the writes of five       The read waits while the bank is written, up to five cycles.
cycles earlier                          Results are sequential.
AHB limit write against entries in      Each entry uses either the old or the new row, never a mix.
flight                                  An entry whose last word is accepted after the write's OKAY
                                        uses the new row. An entry that has left on ``out_tdata``
                                        before the write's address phase used the old row. For the
                                        others the order is free, except that once an entry of the
                                        class has used the new row, every later one does.
Header against a buffered sequence      Sequential in input order.
write
Header against an AHB logon write       Sequential in one of the two orders. A header accepted after
                                        the write's OKAY sees the written number. A header whose
                                        descriptor has left before the write's address phase was
                                        decided on the old number, and the written number then
                                        replaces the table entry. Otherwise the order is free, and
                                        the descriptor's expected field shows which order was taken.
AHB table read against a header         Either the value before or after the header's update.
Output buffer read against a write to   The read is performed. The word waits in the bank's pending
the same bank                           register and is written in the next cycle in which the bank
                                        is not read. With ``LANES`` = 3, a read waits one cycle when
                                        its bank holds a pending word and receives another in the
                                        same cycle.
Full resend queue                       The input is held until ``rs_ready`` takes a request. No
                                        request is lost.
Full output buffer                      Issue stops, the entry queue fills and the input is held.
                                        No word is lost.
AHB table access behind a held header   A table access waits with wait states while the header ahead
                                        of it is held, so it can take as long as ``rs_ready`` or
                                        ``out_tready`` stays low. Counter and limit accesses do not
                                        wait.
Core reset during an AHB access to a    An access that the core performed before its reset took
core resource                           effect may still end OKAY, up to three ``clk_core`` and four
                                        ``hclk`` cycles after the assertion. Every other access
                                        pending at the reset ends with ERROR and is never performed
                                        later.
AHB access to a core resource during    ERROR, except as in the row above and at the end of the sweep
core reset or sweep                     (Kiewa-MQD mass-quote delta decoder, section 7.2).
``hclk`` reset during an access         The access is abandoned. The core completes or drops it, and
                                        the next access after reset is performed exactly once. The
                                        next core access waits until the core has completed or
                                        dropped the abandoned one, which for a logon lasts as long
                                        as ``rs_ready`` stays low with a request of its session
                                        queued.
Core access that arrives while the      Either outcome: ERROR, or wait states and then performed
crossing leaves an ``hclk`` reset       after the sweep.
during the core sweep
======================================  ==============================================================

3 Resets
========

The effects of each reset alone are given in Kiewa-MQD mass-quote delta
decoder, section 7.2. At the ports, the first access after each reset behaves as
follows.

==================================  ============================================================
Access                              Outcome
==================================  ============================================================
Ingress word after the core sweep   Accepted when ``in_tready`` rises. A word with ``in_tuser``
                                    starts the first decoded message.
AHB access after the core sweep     Performed, and STATUS bit 0 reads 1, from one ``clk_core``
                                    and three ``hclk`` cycles after the sweep ends.
AHB access in the first ``hclk``    Performed. A core access takes wait states until the
cycle after ``hresetn`` rises       crossing is awake and is performed once.
``out_tready`` after core reset     No word is offered until a decoded message arrives.
==================================  ============================================================
