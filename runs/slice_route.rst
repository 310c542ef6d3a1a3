Slice clock tree and routing
============================

The placed slice (run 2 of the slice placement) went through clock tree, repair at the slow and fast corners,
global and detailed routing, fill and GDS, and sign-off ran on the result with the timing, layout, logic,
gatesim and decks groups.

The first routed layouts had four router violations, all vias dropped from M5 onto the SRAMs' edge pins that
landed M4 on a supply bar (a short to VDD). An M4 blockage inside the SRAM edge left six, and keeping those vias
below M4 left one. An M5 routing blockage over a 0.3 um strip along each SRAM's pin edge cleared them. The SRAM
clock pins (25 fF each) first hung straight on leaf clock nets, which gave 144 ps of clock slew at TT against the
kit's 60 ps limit. The SRAM clock pins are now taken off before the tree is built and each SRAM gets its own
buffer afterwards.

================================ ============ ============
figure                           first route  final
================================ ============ ============
router violations                4            0
worst clock slew at TT           144 ps       26.5 ps
setup slack, func, SS                         +42.3 ps
hold slack, func, FF / TT / SS                +6.1 / +16.0 / +21.0 ps
clock latency (mean, SS / FF)                 308 / 168 ps
clock skew                                    34.2 ps
hold buffers                                  1,356 (2.4% of cell area)
utilization after routing                     57.4%
================================ ============ ============

Sign-off then failed structure on the seven scan lockup latches, which the configuration did not yet allow, and
gatesim, power and ir because the slice's bench could not find the top's descriptor SRAM model. Both are fixed in
the configuration; the whole slice run that follows is recorded in the README. Global route leaves one gcell edge
one track over the platform's derated capacity, with real tracks free. Not run on this layout: the project's own
insertion-delay and skew scripts, and flat timing with the top.
