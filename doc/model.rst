Reference model
===============

The reference model in ``model/`` computes, for a command stream, every flit
that each die receives from one router, bit for bit. It is written from the
interface specification (``doc/interface.rst``) alone and works at the level of
flits, with no notion of cycles: it parses packets, applies configuration and
state writes in stream order, routes each chunk, and appends the output header,
the delta flits and the draw flits to the stream of each die in the mask. The
testbench compares what it sees at loc_data and d2d_data with these streams.

The model is plain Python 3.11 with the standard library only.

====================  =========================================================
File                  Contents
====================  =========================================================
model/fp32.py         FP32 decode and encode, add and multiply in RNE, RU and
                      RD, with zero for inputs whose exponent field is 0, the
                      flush of results below 2^-126 and the canonical NaN
model/wdrr_model.py   bounds transform, all class, screen projection,
                      ownership test, state tracking, flit formats, the
                      ``Router`` class and a command line
model/scenes.py       matrices, boxes and maps shared by the two scripts below
model/check_cover.py  the property check
model/make_cases.py   the testbench cases in ``tests/cases/``
====================  =========================================================

Operation
---------

``Router(die_id)`` takes command flits one at a time through ``feed``. A chunk
is processed when its last flit arrives. Its state flits are applied to the
current state first, a changed word setting the row's dirty flag for all four
dies. The chunk is then routed with the matrix, near plane and map of the
packets before it. Each die in the mask gets its dirty rows as deltas, in row
order, with the word mask taken against what that die last received. The two
matrix banks cannot be seen at the ports, so the model holds one matrix and
changes it in stream order.

Arithmetic is exact. FP32 operations work on integer significands and round
once, and the projection multiplies by the reciprocal as a fraction, so the
floors and ceilings of the fixed-point step are exact too.

The model records each chunk's sequence number, destination mask (by die and
by queue), all class, visibility, supertile range, z bounds and delta counts.
``link_down`` and ``link_restore`` model a d2d reset at a chunk boundary: the
remote shadows become invalid, chunks go to the local die alone while the link
is down, and the next chunk for each remote die carries the whole state.

Running it::

    python3 model/wdrr_model.py tests/cases/random/stimulus.hex --die-id 2 --trace
    python3 model/wdrr_model.py STIMULUS.hex --out build/model/run
    python3 model/make_cases.py            # rewrite tests/cases
    python3 model/make_cases.py --check    # fail if tests/cases is stale
    python3 model/check_cover.py

With ``--out`` the model writes the same files as a case directory (see
``tests/cases/README.rst`` for the format).

Property check
--------------

``check_cover.py`` first compares the FP32 add and multiply in each rounding
mode with a second rounding written with fractions, over 20,000 random operand
pairs that include zeros, infinities, NaNs, subnormal inputs and cancelling
sums.

It then routes boxes and checks them against exact rational arithmetic on the
eight corners of each box. A corner with w above the near plane that lands on
the screen must lie in the chunk's supertile range, and the die that owns its
supertile must be in the mask. Every corner must also lie between lo and hi of
each row, and when the box is in front the range must cover the supertiles
between the corners. The boxes are:

- four worked cases: the two boxes of DR-2 under a GL perspective matrix (a box
  at z = -10 with extents (2, 0, 5), which must reach x/w = ±0.4, and a box
  spanning w = 0.5 to 7.5, which must be of the all class), a row whose center
  loses 0.5 to rounding (translation 0.5, m0 x = 2^24, m1 y = -2^24, w = 1),
  and five boxes at w = 0.1 seen by a camera 100,000 units from the origin;
- a random sweep with a fixed seed: perspective views with random rotation,
  field of view, near plane and camera distance up to 10^5, with boxes in
  front of, across and behind the camera; orthographic views with centers near
  supertile edges; rows with large cancelling products; edges just across a
  supertile boundary under a w with an inexact reciprocal; random matrices;
  and NaN, infinity and subnormal inputs.

The script fails when a check misses or an expected all class is not given.
Results of the default run and of the runs that must fail:

======================================  ============  ======  =============  ========
Run                                     Boxes         Misses  Outside mask   Exit
======================================  ============  ======  =============  ========
default (CI), FP32 operations           120,000 ops   0                      0
default (CI), boxes                     12,008        0       0              0
``--no-center-guard``                   12,008        81,287  1,130          1
``--no-guard-band``                     12,008        834     664            1
======================================  ============  ======  =============  ========

The default run includes scenes at the scale of 2^-126 with the near plane at
0, where products and sums flush to zero, so the guard's floor of 2^-123 is
exercised. In the default run 3,387 boxes are of the all class and 6,420 are
visible, with 68,968 corners in front of the near plane and 38,696 on the
screen. It takes about 17 s. With RU rounded to nearest instead, for one run,
the FP32 part found 1,590 wrong results in 12,000 operations.

Readings of the specification
-----------------------------

Where the interface specification allows more than one reading, the model
takes the one below.

=============================================  ==================================
Point                                          Model
=============================================  ==================================
"A result below 2^-126"                        the exact result before rounding,
                                               so RNE gives 0 for every value
                                               below 2^-126
Exact zero sum                                 +0, or -0 in RD, for every exact
                                               zero sum, -0 + -0 included. No
                                               flit depends on it.
Sign of a zero product                         exclusive OR of the signs
Overflow                                       as IEEE 754: RNE gives infinity,
                                               a directed rounding toward zero
                                               gives the largest finite value
lo_3 compared with the near plane              FP32 comparison, near plane read
                                               with zero for a zero exponent
Matrix and map headers beyond [3:0] and        ignored by the model, and 0 in
the near plane                                 every case
A stream that ends inside a packet             the packet is left out
=============================================  ==================================
