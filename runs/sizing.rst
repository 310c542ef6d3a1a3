Slice sizing
============

The size parameter is the number of ordering flows per slice, and the plan gives 26,000 cells a slice as the
estimate. We synthesized the slice at the slow corner at 64 and 128 flows with the same script and constraints.

====================== ========= ========= ======================
FLOWS_PER_SLICE        cells     registers area (cells and SRAMs)
====================== ========= ========= ======================
64                     18,084    3,926     4,251.5 um2
128                    27,316    5,663     5,333.9 um2
====================== ========= ========= ======================

The per-flow state (head, tail, non-empty, age, ready and the flow pick) is what grows with the parameter; the
per-parent state and the merge pipeline do not. 128 comes nearest the estimate, so the build configuration sets
it. The slice flow's own synthesis (with kept registers, clock gating and the final dont-use list) later gave
24,604 cells at 128 flows. Nothing was padded or cut.

The top was planned at 16,000 cells of its own. It synthesizes to 38,585 cells with 11,985 registers, mostly the
crossbar's port stores (about 15,800 cells), the four release queues (about 7,800) and the four allocators. The
specification's size figures are estimates corrected by this run. The locked limit counts 32,000 cells with a
margin of 1.5, so the top stays within it.
