===================================
Run 01: first synthesis, lane count
===================================

The full RTL was synthesized by the project flow (Yosys with read_slang, the
ASAP7 SS libraries, LVT, RVT and SLVT cells, no adder map, ABC for delay) at
both values of ``LANES``, on the RTL of commit 763e540, with four threads
each.

The counts from the two runs are given below. Cell area excludes the 13 or
14 SRAMs (16,454.7 um2 at two lanes, 17,158.9 um2 at three).

=======================  ===========  ===========
Figure                   LANES = 2    LANES = 3
=======================  ===========  ===========
Cells                    61,035       85,846
Flops                    10,980       13,921
Clock gates              99           124
SLVT cells               6,175        8,004
Cell area (um2)          8,065.3      11,423.2
Total area (um2)         24,520.0     28,582.1
SRAM macros              13           14
=======================  ===========  ===========

Two lanes are kept. The plan keeps a third lane only if it comes nearer
50,000 cells, raises the sustained rate on random series and holds its
budgets at placement. It fails the first condition by 24,811 cells, so the
other two were not run at three lanes. A run of the scratch core bench at
three lanes showed no gain in output rate, because two output-buffer writes
in one cycle block that cycle's read. The random-series run of the top-level
testbench at two lanes holds the input in 29.0% of offered cycles.

The chosen design is 22.1% above the planned 50,000 cells. The planned size
is corrected to about 61,000 cells in the specification, and nothing was
added or removed to reach a figure. The outline follows from the two-lane
area at 53% utilization: (8,065.3 + 16,454.7) / 0.53 = 46,264 um2, about
205 um by 225 um.
