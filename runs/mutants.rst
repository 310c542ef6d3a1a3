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

The bench then got a head timeout in every slice and every flow, a completion to every free parent with exact
counter deltas, a timeout period of 0x4000, register read-back in test mode, a minimum per-slice completion rate,
and an assertion on the earliest ``cfg_ack`` in cfg clock edges. Each new check was first seen to fail on its
planted fault in a copy of the RTL. The third check caught 29 of 30 over all modules and 19 of 20 in control
logic. The survivors are the core reset of the register port's core half, which changes no outcome at the ports
that the interface fixes, and one inverted age bit of one flow.
