slice-cts-1: clock tree and repair at both corners
=================================================

The clock tree stage builds one tree for ``core_clk`` from a ``BUFx12`` root
with ``BUFx4`` to ``BUFx12`` buffers, reads the constraints again once the tree
is built (the port budgets then count from its mean arrival), repairs setup at
SS and hold at SS and FF in the functional mode, then hold again in the shift
mode::

  cts: utilization 58.8 %, setup wns 12.3 ps, tns 0.0 ps, hold wns 6.2 ps

The tree's latency is 211 to 220 ps with 45 ps of slew at the registers and
6,231 um of wire. Repair resized 8,274 cells (5,742 of them only in flavour) and
added 303 hold buffers.

The tree has 4,953 sinks (the 16 register-file clock pins among them) on four
levels, 198 buffers and 9 ps of skew. The repair moves many cells between RVT and
LVT, and after it 11% of the cells are LVT and none SLVT. The shift mode found no
hold misses left after the functional repair. Hold is met at both corners by the
margin of 5 ps that the stage asks for.

Placement varies from run to run with small changes of the floorplan: over the
five placements of the same netlist in this series the placed setup WNS ranged
from -35.3 to 31.0 ps, and every clock tree stage after them ended between 5.1
and 18.0 ps.

Not checked yet: the skew of the port registers against sign-off's 30 ps, and
the register files' clock pins, which sit on the same tree as the flops.
