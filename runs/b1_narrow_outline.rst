B1: revision B through placement
================================

Revision B took the same netlist and scripts with the die 182 um narrower and
the chain order of revision A read back from its stitch file. Utilization rose
from 51.1% to 55.0%.

Placed setup at the slow corner missed by 0.139 ns (TNS -0.191 ns) on
``core_clk``, against +0.259 ns for revision A, while ``fs_clk`` kept +1.63
ns. The failing paths of this run were not kept, so their cause is not
recorded here.

The miss was within the placement target of -0.40 ns, and the later stages
repaired it: the final layout B3 closed with +0.722 ns of setup and +0.069 ns
of hold.
