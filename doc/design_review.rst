==============================
Kiewa-MQD design review record
==============================

1 Scope
=======

This record holds the findings against the plan of Kiewa-MQD that were found
before design work, by working concrete cases through the plan against the
requirements, and the findings of later reviews of the RTL (DR-19 onward).
Each finding is given with its severity, a case that fails, the fix made in
the plan, the RTL or Kiewa-MQD mass-quote delta decoder, and the test or run
that covers it. Section 3 gives the state of each cover in the current tree.

The severities are defined below.

========  ====================================================================
Severity  Definition
========  ====================================================================
high      Data is lost, duplicated or corrupted, or a port protocol rule is
          broken, in operation that the specification covers, start-up
          included
medium    A figure of the specification (rate, latency, timing, routability)
          is missed, or the function fails only after a reset in
          mid-operation
low       Cost, margin or a choice between designs, with function and
          figures met either way
========  ====================================================================

2 Findings
==========

The findings are listed below.

======  ========  ==========================================  ==========================================  ===============================================
ID      Severity  Failing case                                Fix                                         Covered by
======  ========  ==========================================  ==========================================  ===============================================
DR-01   high      Word [8, 8], or words [8,1] [16,2] [8,16]:  The slots of one cycle never share a bank.  Bench run ``test=review``, followed by reads
                  both slots forward, skip the read and       A same-series pair issues in consecutive    of each series; issue pipeline model
                  write bank 0 at one edge, losing an update  cycles and the second forwards
DR-02   medium    Ascending series with a read-to-write       Write one cycle later (distance five,       Bench run ``test=workload`` (rate figure)
                  distance of four run four cycles in five    window of ten results)
DR-03   high      After ``out_tready`` is low for two         A read has priority; a word for the bank    Bench run ``test=backpressure``;
                  cycles, reads and writes meet in one        being read waits in that bank's pending     unit bench of the output buffer
                  output bank every cycle                     register and is written the next cycle
DR-04   high      Header-only messages of sessions 1, 2, 3    Reads and AHB accesses pass through the     Bench run ``test=sequence``; message protocol
                  starve the buffered write; a logon write    write buffer; a logon write replaces the    model
                  is overwritten by an older header update    buffered value
DR-05   high      An AHB limit write meets an S1 read; an     The write takes a cycle in which S1 reads   Bench run ``test=ahb``
                  entry waiting in S2 sees the next row       nothing; S2 keeps its limits data
DR-06   medium    ``hresetn`` one cycle after a request:      Either reset clears both ends; each end     Bench runs ``test=hclk_reset``, ``test=crossing``
                  the core writes twice, then returns stale   leaves reset after the other has seen it;
                  data                                        a pending access that the core has not
                                                              performed ends with ERROR
DR-07   medium    Core reset in mid-message: ``in_tready``    ``in_tready`` falls with the reset; the     Bench run ``test=core_reset``
                  stays high for a cycle and the next word    decoder hunts for a header; sessions are
                  is parsed as a header                       swept closed; pass-through is not reset
DR-08   high      A double error is overwritten by fresh      Reject with status 7, write "no quote",     Unit bench of the quote store
                  check bits as a clean wrong quote           count; every entry scrubs its series
DR-09   medium    Two dependent accepts in one cycle take     Removed by DR-01; loop budget stated;       Setup of the loop at SS, placed (run 03) and
                  1,175 ps of a 1,204 ps budget               SLVT allowed in the loop                    after routing (run 07)
DR-10   medium    An output SRAM against the east edge        At least 15 um of cell rows between the     Global-route congestion after placement
                  faces a bank across 6.75 um with 512 pins   output SRAMs' pin faces and the banks       (run 03) and after the tree (run 04)
DR-11   low       1,854 SRAM inputs need 50 ps of hold at     SRAM clock pins hung on the register tree   Hold buffers after the tree (runs 04 and 05)
                  FF; a late macro tree costs thousands of    after the tree is built
                  hold buffers
DR-12   low       Lane count chosen by cell count alone       Three lanes only if nearer 50,000 cells,    First synthesis at both lane counts (run 01)
                                                              faster on random series and within budget
DR-13   high      Messages 5 and 6 lost, 7 received: the      The request runs from the expected number   Bench run ``test=sequence``; message protocol
                  request for 5 to 6 leaves 7 dropped and     to the received number inclusive            model
                  unrequested, and every later message is
                  delivered one message late
DR-14   high      A series in "no quote" cannot get a first   Opening entries carry absolute prices; a    Bench run ``test=review``; quote store unit
                  quote, and a delta after an uncorrectable   delta entry on "no quote" is rejected       bench
                  error can be accepted as an absolute price  alike whether read or forwarded
DR-15   high      The first complete message after a core     ``in_tuser`` marks headers; the decoder     Bench run ``test=core_reset``
                  reset is discarded up to its ``in_tlast``   hunts for a header, not for ``in_tlast``
DR-16   medium    Two-word messages from alternating          The buffered update writes in the next      Bench run ``test=sequence`` (rate check);
                  sessions hold the input every third cycle   free cycle; the input is held only when a   message protocol model
                                                              new update finds the buffer full
DR-17   medium    The asynchronous reset reaches some bits    Two plain flops after each reset            Four-state reset simulation; sign-off
                  of the out register before ``out_tvalid``   synchronizer, so reset asserts at an edge   crossings check on the netlist
DR-18   high      A resend request that finds the queue full  The input is held until the queue has       Bench run ``test=sequence``; message protocol
                  is dropped, and a quiet session never       room; ``rs_ready`` must not depend on       model
                  recovers                                    ingress progress
DR-19   high      HREADY from another slave, and a write to   The bus state and the crossing's request    Unit bench of the crossing (HREADYOUT and HRESP
                  this slave in the first four cycles after   take ``hresetn`` directly; a core access    while ``hresetn`` is low); bench run
                  ``hresetn`` rises: it is not seen, and the  waits for the crossing with wait states     ``test=hclk_reset``
                  master gets OKAY. HREADYOUT is low in
                  reset, against AHB-Lite
======  ========  ==========================================  ==========================================  ===============================================

3 State
=======

The state of each finding's cover in the current tree is given below. Bench
runs are those of the top-level testbench under the sign-off command's bench
check, which passed 16 of 16 runs on run 07.

======  ==============================================================
ID      State
======  ==============================================================
DR-01   Bench run ``test=review`` passes. The issue pipeline model finds
        no second access to a bank at one edge.
DR-02   Bench run ``test=workload`` passes at 1,611.3 M entries/s
        (run 07, sign-off bench check).
DR-03   Bench run ``test=backpressure`` passes, with its rate check and
        the drain of a full buffer. The unit bench of the output buffer
        passes at ``LANES`` = 2 and 3.
DR-04   Bench run ``test=sequence`` passes. The message protocol model
        finds no error. From the ports the bench cannot show that its
        logon writes land in the buffered-update window.
DR-05   Bench run ``test=ahb`` passes, with a limit write landing during
        traffic.
DR-06   Bench runs ``test=hclk_reset`` and ``test=crossing`` pass.
DR-07   Bench run ``test=core_reset`` passes.
DR-08   Unit bench of the quote store passes 1,529 checks.
DR-09   Open. At placement the loop missed setup at SS by 3.5 ps, within
        the 62 ps allowed at that stage (run 03). After routing and
        extraction, three paths from lane 1's ``q4_accept`` into lane 0
        in ``u_apply`` miss setup by 1.7 ps at SS, TNS -3.7 ps (run 07,
        sign-off slack check).
DR-10   Run 03 records the congestion map of a global route of the placed
        design, and run 04's global route after the tree has no overflow
        on any layer (M3 is the busiest at 50%).
DR-11   Runs 04 and 05 hang the SRAM clock pins on the register tree.
        Hold repair then took 9,086 buffers (run 04) and 5,442 with the
        leaf balancing of run 05. No run compares this with the tree
        builder's own macro tree.
DR-12   Run 01 records the first synthesis at both lane counts. Two
        lanes are kept.
DR-13   Bench run ``test=sequence`` passes, with new traffic after the
        resent run.
DR-14   Bench run ``test=review`` and the quote store unit bench pass.
DR-15   Bench run ``test=core_reset`` passes.
DR-16   Bench run ``test=sequence`` passes its no-hold check on
        alternating two-word messages.
DR-17   The sign-off crossings check passes on run 07 (7 of 7 items), so
        the raw resets reach only their synchronizer chains. The four-state
        reset simulation passes on the frozen RTL (run 07, own checks).
        Since DR-19, ``hresetn`` also reaches the AHB slave's bus state and
        the crossing's request directly. Those crossings are listed with
        their reason and are not verified by the check, and no layout has
        been checked with them. The four-state reset simulation passes on
        the changed RTL.
DR-18   Bench run ``test=sequence`` passes with ``rs_ready`` low on a full
        queue.
DR-19   Found in a review of the frozen RTL after run 08. The unit bench
        of the crossing passes 3 seeds with a master that starts right
        after ``hresetn`` rises, and fails on a slave whose HREADYOUT is low
        in reset. Bench runs ``test=hclk_reset`` and ``test=crossing``
        pass, but no bench run now reaches the crossing's abort of an
        access in its dispatch cycle, which the frozen RTL reached. No
        layout has been run with the change.
======  ==============================================================
