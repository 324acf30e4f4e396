metal-02: constants from tie nets, bit 0 rejected by equivalence
================================================================

metal-02 is the metal revision with the constants taken from the nearest
island's TIEHI net. It changed 7 nets, routed them with 0 markers, kept
setup at +36.8 ps, and the frozen check counted 0 cells added, removed,
moved or resized and 7 nets rerouted. Its views read back.

Its sign-off run failed equivalence:

::

   FAIL  equiv        5 of 6 items passed, 636 s
           fail registers: 1 of 10665 registers' next states differ from the synthesised netlist: u_regs.response_data[0]_reg

The seed rule and ID bit 1 were proved. Bit 0 was not: the AND4 in front
of ``response_data[0]`` had its input A ("not the ID register") tied high,
on the reading that its other three inputs give bit 0 of every other
register. They do not on an ID read, where synthesis left them free
because A already held the AND4 at 0. The run was stopped after the
equivalence result. ``metal-03`` keeps the AND4 and adds a spare INV of
"not the ID register" and a spare OR2 of the two.
