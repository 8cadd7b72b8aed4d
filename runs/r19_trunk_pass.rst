==========================================
Run 19: the trunk pass with M5 closed
==========================================

Run 19 is a set of trials of the route stage's trunk pass (the fourth
attempt at the trunk rule of the specification) from run 13's global route,
on 10 threads with an empty HOME, in run 13's checkout. Global routing was
run again there (1,134 s and 1,337 s), since ``flow/route.mk`` is one of its
inputs, and gave the same log figures as run 13. No trial went on to the
second pass's end, the timing ECO or sign-off, so nothing of run 19 is
signed off; the signed-off database stays run 16's (runs 17 and 18).

1 Cause
=======

Run 17's 444 exceptions are mostly 0.13 um M5 jogs, each with a V5 via at
both ends, and 0.3 um M4 steps between two V4 vias, where an M6 trunk moves
one track (0.128 um) aside. On the root net they repeat at every strap pair,
for example from y 121.040 to 121.168 um at x 62.748 and back at 64.380 um,
round the VDD stack at x 64.226 um. Each stack of the power grid lands on
M6 with a square of 0.054 um (``via5_6`` and ``via6_7``), which is wider
than 0.033 um, so the LEF's M6 spacing table asks 0.072 um round it. An M6
wire of 0.032 um then keeps its centre at least 0.115 um from a rail's
stack. Rails lie every 0.27 um and M6 tracks every 0.064 um (first at
0.016 um), so 532 of the 3,585 M6 tracks, one in seven, pass the stacks of
both supplies; a trunk on any other track meets the stacks of one supply
at every strap, and the router steps round each through M5 or M4. The
tree builder's non-default rule (double spacing) is not the cause: its
0.064 um is below the 0.072 um that the stacks ask anyway.

2 Trials
========

The trunk pass now closes M5 with obstructions outside a window round each
trunk pin. Every path from an M6 trunk down to a pin passes M5, so the
wiring below M6 stays at the pins and the steps are left to M7. Each trial
below routed to the router's own end with no violation left on the trunks;
the exceptions are the trunk report's on ``5_2_route_trunk.odb``.

=====  ==============================================  ============  ========
Trial  Trunk pass                                      Exceptions    Time
=====  ==============================================  ============  ========
17     No obstructions (run 17, as runs 09 to 16)      444           17 min
19a    M5 closed outside windows of 1.7 um             335           14 min
19b    Windows of 0.3 um, two reroute passes that      118           48 min
       open M5 round all lower wiring of the other
       trunks (a draft, in a scratch folder)
19c    Windows of 0.3 um, three reroute passes with    11            57 min
       lifted guides, M5 open round the other
       trunks' M5 wiring alone (commit 4139655)
19d    As 19c, M2 to M5 closed in the reroute passes   11            85 min
       (commit d35a5b5)
19e    19d's result, one reroute pass in a session     26 on 4 nets  18 min
       of its own
19f    19e's result, a second such pass                0             16 min
=====  ==============================================  ============  ========

19a's 335 are mostly M5 steps inside the windows of other trunks' pins:
the trunk nets include the balance chains, whose buffers stand all over the
block, and the root net at y 121.1 um passes within 1.7 um of
``clkbal_46835522/A``. With windows of 0.3 um the first route left 124
stray shapes on 29 nets. ``clknet_6_26_0_clk_core`` had 48 of them: it
drives the clock pins of clock gates, which global routing counts as clock
sinks, so its guides lie on M2 to M4 and with M5 closed it ran on M3 and M4
between its pins. The reroute passes of 19c take the wires off the trunks
with wiring below M6 beyond 2 um of their own pins and route them again
with their guides lifted to M6 and M7; they cut the 124 shapes to 13, and
then to 13 twice more.

19c and 19d left the same 11 exceptions at the same coordinates, although
19d's reroute passes closed M2 to M4 as well: ten M2 or M3 wires of 2.05 to
2.77 um between two pins of a leaf-level trunk (for example
``clknet_leaf_38_clk_core`` from the output of ``clkbuf_leaf_38_clk_core``
to a clock gate 2.6 um below it) and one M3 wire of 14.4 um on
``clknet_4_3_0_clk_core``. The router reads the block's obstructions on its
first call in a session and keeps them on later calls, so reroute passes in
the trunk pass's session route with the first route's obstructions. In the
public source of the router, ``TritonRoute::initDesign`` updates a design
that it has already read instead of reading it again; the part that updates
it was not read. 19e ran one reroute pass in a new session on 19d's
database: the 13 stray trunks were routed without exception (31 router
violations after its first iteration, 0 at its end), but the router ripped
up four other trunks, which then found their own pin windows closed and
left 26 exceptions (``clknet_1_0_0_clk_core`` M2 wires of 2.57 and 2.02 um,
``clknet_2_3_0_clk_core`` an M3 wire of 5.26 um, ``clknet_leaf_240_clk_core``
an M2 wire of 2.52 um, ``clknet_0_hclk`` an M4 wire of 7.70 um).

19f ran a second such pass on 19e's database. It routed the 4 trunks
again (3 router violations after its first iteration, 0 at its end), and
the trunk report then passed on all 1,521 trunk nets::

  ok    trunk        1521 trunk nets on M6 and M7 outside pin access

The route stage now runs each reroute pass in a session of its own
(``flow/trunk_route_reroute.tcl``), up to ``TRUNK_REROUTE_PASSES`` (3), and
ends the loop when no stray trunk is left. That stage has not been run: its
scripts were run only with the router replaced by a stub, on 19e's
database, where they found the same 4 nets and built the same 3,403
obstructions as 19f.

3 Not run or not checked
========================

- No trial ran the second pass to its end, so the second pass's
  convergence round trunks that step on M7 is not known. 19a's second pass
  was stopped in its first iteration (19,874 violations after it, against
  19,782 in run 09).
- The route stage with reroute passes in sessions of their own has not been
  run, and nor have the timing ECO, the views or sign-off on any run 19
  database.
- The trials' antenna repair ran after the first route only; the reroute
  passes have none.
- Why the router rips up trunks that the reroute pass does not name is not
  known; in 19e it did so for 4 trunks, which 19f then routed.
- 19e and 19f ran as drafts of ``flow/trunk_route_reroute.tcl`` in a
  scratch folder; the committed script is the same code moved into the
  stage, and was run only with a stub router.
