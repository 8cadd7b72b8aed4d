=============================================
Run 02: first placement, legalization failure
=============================================

The first placement of the full two-lane netlist on the planned floorplan,
synthesized from the RTL as it stood between commits d73af94 and 7d2a429,
stopped in detailed placement:

::

   [INFO DPL-0034] Detailed placement failed on the following 2889 instances:
   [INFO DPL-0035]  u_apply.g_lane\[0\].q1_series\[0\]$_DFF_P_
   [INFO DPL-0035]  u_apply.g_lane\[1\].q1_series\[5\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

After the placer's design repair the slack at SS was -146 ps, with a TNS of
-4,795 ps. Legalization ran for 35 minutes before it gave up.

The cells that failed were the apply lanes' registers and their logic, which
global placement had put in the bank channels and in front of the SRAM pin
faces. Those areas carry partial blockages (60% in the channels, 50% at the
pin faces) so that global placement leaves room for the crossbar muxes and
the SRAM hold buffers. The legalizer treats a partial blockage as a full
one, so it found no legal site near those cells.

The partial blockages are now removed after global placement and before
legalization, by a hook of the detailed placement stage. Global placement
still sees them, so the density that they set is kept. Run 03 is the first
run with that fix.
