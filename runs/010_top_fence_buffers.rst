010 Top: codec column at 80 um, buffers outside the fence
=========================================================

The codec column was widened from 62.4 to 80 um. Global route still
overflowed in the same channel (147% at (452.6, 171.0) um), and the clock
tree got worse: latency 264 to 631 ps, 172 ps of slew at a register and
99,945 um of clock wire (run 009: 215 to 575 ps, 122 ps, 82,898 um).

Cause: the codec fence is exclusive, and clock, hold and repair buffers join
no group, so none of them can stand in the column. They were legalized into
the channel west of it, up to 25 um from their registers (hold buffers at
x = 436 to 451 um for registers at x = 457 to 465 um), and their wires
crossed the channel sideways. The next run removes the fence before the tree.
