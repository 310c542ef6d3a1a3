Mutants
=======

The first mutant check failed before drawing a mutant: with no mutant on, the workload run failed on the RTL as
the sign-off reads it ("parent 1 (tag 300) released twice"). The same bench passed on the RTL in Verilator and in
the four-state simulator, and on a netlist read by Yosys's own Verilog front end. Reading the RTL with the
SystemVerilog front end that the check uses, and bisecting by module, put the fault in the tag allocator: its
variable part-select write ``map_clear[16 * search_group +: 16] = 16'hffff`` came out as a 16-bit shift, so only
group 0 of the free map was ever cleared at a snapshot and parents were handed out twice. The allocator now
clears each group with its own enable, and the release queue's entries, written the same way, each have their
own enable too. A mutant on the slice clock gate's clock input also put logic in the clock path, which a
zero-delay simulation turns into a race, so the clock gate and the test clock mux are kept free of mutants.

The second check ran all mutants: 23 of 30 caught over all modules (26 needed) and 16 of 20 in control logic (14
needed). The survivors point at gaps in the bench: head timeouts exercised in some slices only, completions to
free parents sent to few parents, no check of the register acknowledge's timing in cfg clock edges, and a core
reset alone in the middle of an access.
