First synthesis and the lane count
==================================

The full RTL was synthesized at the slow corner at LANES 2, 3 and 4, from
commit bc4b7a8 with only the package's LANES changed. Counts are standard
cells plus the ten macros, as the synthesis report gives them.

=====  ======  ===========  ==========  ============================
LANES  Cells   Area (um2)   Flops       Cycles per chunk, transform
=====  ======  ===========  ==========  ============================
2      57,768  23,588       16,762      12
3      62,722  24,328                   8
4      68,179  25,065                   6
=====  ======  ===========  ==========  ============================

The plan estimated 59,000 cells at 3 lanes and expected to land near 50,000
at the chosen lane count. Every LANES gives more than 50,000, and 2 comes
nearest, so LANES is 2. The estimate was low mainly in flops: the kit's flops
have only an inverted output, which costs an inverter each, and the pipeline
registers of the transform, the projection and the tracker came to about
16,700 flops where the plan counted far fewer.

=================  ===========  =================
Unit               Plan         Synthesized alone
=================  ===========  =================
cmd_ingress        3,500        5,540
config_regs        5,000        3,760
bounds_xform       21,000 (3)   12,419 (2), 17,276 (3), 22,827 (4)
screen_project     8,000        10,194
owner_test         2,500        1,764
state_tracker      9,000        12,419
assembler, queues  4,000        6,748
issue, retire      1,500        2,915
d2d_link           4,500        4,842
=================  ===========  =================

Unit counts come from each unit synthesized alone with assumed port budgets,
so they add up to more than the whole (port buffers and logic shared across
units).

With 2 lanes the throughput goal of the plan becomes ceil(25 / 2) = 13 cycles
per chunk. The locked goal of 9 cycles was set for 3 lanes, so it is listed
as open in signoff/pending with the measured figure.
