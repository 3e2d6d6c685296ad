Wimberley-DRR interface
=======================

Wimberley-DRR takes one command stream from the front end and sends each draw
chunk to the dies whose screen supertiles it touches, preceded by the state
words that each of those dies has not yet received. This page gives what can
be seen at the ports: the flit formats, the handshakes, the arithmetic that
decides where a chunk goes, the order of everything that leaves the block, and
what each reset does. The testbench and the reference model (``model/``) are
written from it.

Ports
-----

=================  ===  ======  ===========  ==================================================
Port               Dir  Bits    Clock        Function
=================  ===  ======  ===========  ==================================================
core_clk           in   1                    main clock, 1.0 GHz
core_rst_n         in   1       async        core domain reset, active low
die_id             in   2       static       this die's number
cmd_valid          in   1       core_clk     command flit offered
cmd_ready          out  1       core_clk     command flit accepted
cmd_data           in   256     core_clk     command flit
loc_valid          out  1       core_clk     local flit offered
loc_ready          in   1       core_clk     local flit accepted
loc_data           out  256     core_clk     local flit
loc_token          in   1       core_clk     the local die retired one chunk
d2d_clk            in   1                    adapter word clock, 1.25 GHz
d2d_rst_n          in   1       async        d2d domain reset, active low
d2d_link_up        out  1       d2d_clk      both sides out of reset and initialized
d2d_valid          out  1       d2d_clk      remote flit sent (no ready; credits apply)
d2d_dest           out  2       d2d_clk      destination die number of the flit
d2d_data           out  256     d2d_clk      remote flit
d2d_credit         in   4       d2d_clk      one credit returned per set bit, by die number
d2d_token          in   4       d2d_clk      one chunk retired per set bit, by die number
scan_clk           in   1                    test clock, 100 MHz
scan_mode          in   1       static       selects scan_clk on both clock trees
scan_en            in   1       scan_clk     shift enable
scan_in            in   32      scan_clk     chain inputs
scan_out           out  32      scan_clk     chain outputs
=================  ===  ======  ===========  ==================================================

A transfer takes place on a core_clk edge where valid and ready are both high.
Once the block raises loc_valid it holds loc_valid and loc_data until the flit
is taken. The front end may lower cmd_valid or change cmd_data before its flit
is taken.
A port never offers or accepts a transfer while its domain is in reset:
cmd_ready and loc_valid are low whenever core_rst_n is low, and d2d_valid is low
whenever d2d_rst_n or d2d_link_up is low. These outputs are gated by the reset
pins directly, so they fall before any clock edge. die_id must be stable while
core_rst_n is high. In functional operation scan_mode and scan_en are 0, and
scan_out is not defined.

Dies are numbered 0 to 3. Inside the block, queue *k* serves die
(die_id + k) mod 4, so queue 0 is always the local die and queues 1 to 3 are
the remote dies. A destination mask has one bit per queue.

Command flits
-------------

The stream is a sequence of packets. The first flit of every packet is a
header, whose bits [3:0] give the packet type. The flits after a header carry
no type field and are read by position.

====  =========  ==================================================================
Type  Packet     Flits after the header
====  =========  ==================================================================
1     chunk      one bounds flit, S state flits, D draw flits
2     matrix     two coefficient flits
3     map        two ownership flits
0,4+  none       none: the header flit is discarded
====  =========  ==================================================================

Chunk header
  ========  ==============================================================
  Bits      Field
  ========  ==============================================================
  [3:0]     1
  [9:4]     S, state flits in the chunk, 0 to 32 (a larger value counts as 32)
  [21:10]   D, draw flits in the chunk, 0 to 4095
  [31:22]   ignored
  [63:32]   tag, passed unchanged to every destination
  [255:64]  ignored
  ========  ==============================================================

Bounds flit
  Six FP32 values: center x, y, z at [31:0], [63:32], [95:64] and extents x, y,
  z at [127:96], [159:128], [191:160]. Bits [255:192] are ignored. The sign bit
  of each extent is ignored.

State flit
  ==========  ===========================================================
  Bits        Field
  ==========  ===========================================================
  [7:0]       row, 0 to 255
  [11:8]      word mask, bit k writes word k
  [127:12]    ignored
  [255:128]   words 0 to 3, word k at [128 + 32k +: 32]
  ==========  ===========================================================

  State word address *a* is row a / 4, word a mod 4. A state flit with a zero
  mask changes nothing.

Draw flit
  256 opaque bits, passed unchanged.

Matrix packet
  The header carries the near-plane distance (FP32) at [63:32]. Its other
  bits beyond the type are ignored, as are those of a map header. Coefficient
  flit 0 holds rows 0 and 1, flit 1 rows 2 and 3, element m[r][c] at bits
  [32 (4 (r mod 2) + c) +: 32] of flit r / 2. Row 3 is the w row and column 3
  the translation column.

Map packet
  Supertile (tx, ty), with i = 16 ty + tx, is owned by the die number held in
  bits [2 (i mod 128) +: 2] of flit i / 128.

Configuration takes effect in stream order. A chunk is routed with the matrix,
near plane and map of the last packets before its header. Two matrix banks are
held, so a matrix packet can load while chunks still use the previous one. The
router may hold cmd_ready low on a configuration packet until every older chunk
that needs the values it replaces has passed its ownership test. After core reset
every coefficient, the near plane and every map entry are zero.

Output flits
------------

Each chunk whose mask holds queue k produces, in this order on that queue's
port: one header, n_delta delta flits and D draw flits. The flits of different
chunks for one die never interleave, and chunks reach each die in stream order.
A chunk whose mask is empty is sent nowhere. Its state writes still take
effect.

Output header
  ==========  ===================================================================
  Bits        Field
  ==========  ===================================================================
  [3:0]       1
  [4]         full: the deltas hold the whole state (all 256 rows, every word)
  [5]         all: the chunk's class, 1 for a chunk sent to every die by the
              near plane, a NaN or an infinity. It stays 1 when a link that is
              down sends such a chunk to the local die alone.
  [13:6]      seq, the chunk's sequence number modulo 256, counted from 0 at reset
  [22:14]     n_delta, 0 to 256
  [34:23]     D, from the chunk header
  [63:35]     0
  [95:64]     tag
  [99:96]     x0, first supertile column
  [103:100]   x1, last supertile column
  [107:104]   y0, first supertile row
  [111:108]   y1, last supertile row
  [127:112]   0
  [159:128]   z_lo, lower bound of clip-space z (FP32)
  [191:160]   z_hi, upper bound of clip-space z (FP32)
  [255:192]   0
  ==========  ===================================================================

  Every chunk, including those of the all class and those sent nowhere, takes
  the next sequence number. When all is 1 the supertile range is 0 to 15 in
  both directions.

Delta flit
  Bits [7:0] give the row and bits [11:8] a word mask, with bit k set where
  word k of the current state differs from the word that this die last
  received. Bits [255:128] hold all four words of the row as held in the
  current state, whatever the mask. The other bits are 0. In a full header
  every delta has mask 1111.

For each destination die the deltas cover exactly the rows that hold a state
change since that die's previous chunk, in increasing row order. A row that
was written and then written back to its old value is still sent, with a mask
of 0. So the words that a die holds after a chunk's deltas equal the state
after all state flits up to and including that chunk, in stream order.

Remote flits carry the destination die number on d2d_dest. On the local port
the die is implied.

Bounds transform
----------------

FP32 arithmetic here is IEEE 754 binary32 with these exceptions. An input whose
exponent field is 0 is read as zero of its sign. A result below 2^-126 in
magnitude, judged on the exact result before rounding, becomes zero of its
sign when rounded to nearest, 2^-126 when rounded up from a positive value,
and -2^-126 when rounded down from a negative value (the other directions give
a zero). Any NaN result is 0x7FC00000. An exact zero sum is +0, -0 + -0
included, except when rounded down, where it is -0. A zero product takes the
exclusive OR of the signs. Overflow follows IEEE 754: rounding to nearest gives
an infinity, and a directed rounding toward zero gives the largest finite
value. RNE, RU and RD below
round to nearest even, toward plus infinity and toward minus infinity. Each
operation rounds once, and no operation is fused.

For each row r (0 to 3: x, y, z, w) with center (cx, cy, cz) and extents
(ex, ey, ez):

1. Center. c = m[r][3], then for j = 0, 1, 2 in that order,
   c = RNE(c + RNE(m[r][j] * center_j)).
2. Half-extent. h = +0, then for j = 0, 1, 2,
   h = RU(h + RU(\|m[r][j]\| * \|extent_j\|)).
3. Guard for the center's rounding. E is the largest biased exponent among
   m[r][3] and the six rounded values of step 1. The guard g is the larger of
   3 * 2^(E - 150) and 2^-123. Then H = RU(h + g).
4. Bounds. lo_r = RD(c - H) and hi_r = RU(c + H).

Each of the six roundings of step 1 is off by at most half an ulp of the
largest value of the row, or by less than 2^-126 where a result is flushed to
zero, so g covers the whole rounding of the center (the specification gives
the bound).

The bounds decide the chunk's class, in the order of this table. The first
row that holds gives the outcome. Release 1.3 adds row 2, which culls a box
that lies wholly behind the eye. Releases 1.0 to 1.2 have rows 1, 3 and 4
only, so such a box is of the all class there.

=====  ================================================  ===========================  =========
Order  Condition                                         Outcome                      Releases
=====  ================================================  ===========================  =========
1      any of the eight bounds is a NaN or an infinity,  all class, mask 1111         all
       or the near plane N is a NaN
2      hi_3 is not greater than 0                        culled, mask empty           1.3
3      lo_3 is not greater than both 0 and N             all class, mask 1111         all
4      otherwise                                         projected, ownership test    all
=====  ================================================  ===========================  =========

hi_3 is not greater than 0 when its sign bit is set or its exponent field is
0, so +0 and -0 are culled and 2^-126, the smallest positive normal value, is
not. hi_3 is rounded up, so every point of a culled box has w at most 0 and no
die can draw it in any mode. The guard keeps a w row of zeros out of the
cull: with every input zero, or subnormal and so read as zero, c = +0 and
g = 2^-123, so hi_3 = 2^-123 and lo_3 = -2^-123, and the chunk is of the all
class by row 3, as every chunk is under the zero matrix after reset. hi_3 is
+0 when c = -H exactly (m[3][3] = -2^-123 with every other input zero, for
example), and -0 when c + H is negative and smaller than 2^-126 in
magnitude. Apart from a NaN, which row 1 takes, N plays no part in the cull.
It only chooses between rows 3 and 4, since with depth clamping or an oblique
near plane a point with w between 0 and N can be visible, so a box with
0 < hi_3 and lo_3 not greater than both 0 and N stays of the all class. The
N of these tests is the one of the matrix bank that the chunk uses.

A culled chunk is handled exactly as a chunk whose mask is empty: it takes the
next sequence number, nothing is sent to any die, its state writes take effect
and set the dirty flags, so the next chunk to each die carries them as deltas,
and it retires once every older chunk has retired.

Screen projection
-----------------

The screen is 16 by 16 supertiles over NDC -1 to +1 in x and y, each supertile
128 pixels, so one pixel is 2^-10 in NDC. For a chunk not of the all class:

1. Reciprocals. For each w bound (lo_3 and hi_3, both positive and normal),
   write it as M * 2^(e - 23) with M its 24-bit significand. With
   M16 = floor(M / 256), q = floor(2^31 / M16), and the reciprocal is taken
   as q * 2^-(e + 16).
2. Edges. The low edge of x divides lo_0 by hi_3 when lo_0 is at least 0 and by
   lo_3 otherwise. The high edge divides hi_0 by lo_3 when hi_0 is at least 0
   and by hi_3 otherwise. Dividing means multiplying exactly by the
   reciprocal of step 1. y uses lo_1 and hi_1 alike.
3. Fixed point. A low edge v becomes s = floor(v * 2^16) and a high edge
   s = ceil(v * 2^16), each then limited to -2^20 to 2^20.
4. Guard band. One pixel is subtracted from low edges and added to high edges:
   s_lo = s - 64, s_hi = s + 64.
5. Supertiles. A range is visible when s_hi + 2^16 >= 0 and s_lo + 2^16 < 2^17.
   Then first = floor((s_lo + 2^16) / 2^13) and last =
   floor((s_hi + 2^16) / 2^13), each limited to 0 to 15.

The reciprocal of step 1 is within 2^-14 of 1/w, relative, so an edge within
8 of the screen's center moves by under 2^-10, which the guard band covers.

z_lo and z_hi in the output header are lo_2 and hi_2. When the chunk is not
visible in x or in y, its supertile fields are those computed, and its mask is
empty.

Ownership test
--------------

The mask holds queue k when some supertile with x0 <= tx <= x1 and
y0 <= ty <= y1 is owned by die (die_id + k) mod 4. The all class gives 1111.

State tracking
--------------

The current state is 1,024 words, zero after core reset. Each state flit
changes the words that its mask selects, in stream order. For each die the
router keeps a copy of what that die last received, called its shadow, and a
dirty flag per row. A state write that changes a word sets the row's flag for
all four dies. When a chunk leaves for a die, the rows whose flag is set for
that die are sent as deltas and their flags cleared. A remote die's shadow
becomes invalid when the link drops, as Resets gives below. The next chunk for
that die then sends all 256 rows with a full header, and the shadow is valid
again.

Several requests can meet on one row of the state:

=========================================  ===================================================
Case                                       Outcome
=========================================  ===================================================
A later chunk writes a row that an         The write waits until every walk of every earlier
earlier chunk's deltas still have to       chunk, including walks not yet started and chunks
read                                       whose mask is not yet known, has passed the row.
                                           Each die receives the state of stream order.
Two state flits of one chunk write one     Applied in stream order; the later wins.
row
A later write to a row that a walk has     The row is dirty again and is sent with the next
already passed                             chunk for that die.
=========================================  ===================================================

Issue, credits and retire order
-------------------------------

Each chunk has a sequence number and a slot in a retire window of 32. A chunk
header is accepted only while its sequence number is less than 32 past the
oldest chunk not yet retired, so cmd_ready can be low because the window is
full. An output header issues to a die only while its sequence number is within
the same window. While the window is full, cmd_ready is low ahead of every
header, whatever its type, and can also be low for the flit after a header and
for the last flit of a packet. The dies can therefore hold the header and most
of the body of the newest chunk until the oldest chunk retires, which is why
each die must return its tokens as listed under the requirements on the
neighbours.

The local port sends at most one flit per cycle. Its queue is a single-port
SRAM in which the assembler's writes come first. While the assembler writes the
queue in every cycle, which lasts at most 64 cycles, the port sends nothing,
and while the assembler refills a full queue the port sends one flit in two.
When the assembler is not writing the queue, the port sends one flit per cycle
while loc_ready is high, except that up to two of the first four cycles after
the writes stop or loc_ready rises may be idle.

Remote flits need a credit for their die. Credits start at zero whenever
d2d_link_up rises, and each set bit of d2d_credit adds one for that die. The
adapter must hold at most 64 flits per die. Each remote flit uses one credit.
In a cycle where more than one remote queue can send, the queue after the last
one served is picked (round robin over queues 1, 2, 3).

Each die retires its chunks in the order it received them and returns one
token per chunk: loc_token for the local die, d2d_token by die number for the
others. A chunk retires when every die in its mask has returned its token,
oldest first.

=========================================  ===================================================
Case                                       Outcome
=========================================  ===================================================
A local and a remote header issue in one   Both issue.
cycle
Several tokens for one die arrive in one   Each retires that die's next outstanding chunk, in
core cycle                                 order, as if they came one at a time.
A token arrives when the die is owed       The token is dropped. A d2d_token or d2d_credit bit
nothing, or on this die's own bit of       for this die's own number is dropped too.
d2d_token or d2d_credit
A token and a header for the same die in   The token is checked against the chunks issued
one cycle                                  before that cycle. A local header is issued in
                                           the cycle in which loc_ready takes it.
A credit arrives as the last credit is     Both take effect. The order is free.
used
Tokens or credits arrive while             They are ignored. A bit sampled at the
d2d_link_up is low                         d2d_clk edge where d2d_link_up rises arrived
                                           while it was low, so it is ignored too.
=========================================  ===================================================

Resets
------

Both clocks must run during a reset. core_rst_n and d2d_rst_n must each stay
low for at least 8 rising edges of core_clk and 8 rising edges of d2d_clk.
A reset pin may rise or fall at any time, without regard to either clock. At
power-up both resets must be low together for that long, since the crossing's
pointers start from a known value only when both sides are reset at once.

After core_rst_n rises the router clears the current state and every shadow,
which takes 256 core_clk cycles plus the synchronizers. cmd_ready stays low
until this is done. d2d_link_up rises some cycles after both sides are out of
reset and the state is cleared.

Core reset alone
  Every chunk in flight is dropped, sequence numbers restart at 0, the state,
  the shadows, the configuration and the window are cleared, and the d2d side
  drops every flit not yet sent and lowers d2d_link_up. The dies must reset
  their state to zeros with the router (see the integration notes). The
  shadows then hold zeros, as the dies do, so the next chunk for each die
  carries plain deltas with full at 0.

d2d reset alone
  d2d_link_up falls. Flits not yet sent to the adapter are lost, remote credits
  return to zero, and remote tokens are ignored until the link is up again.
  Every remote queue is emptied, together with the rest of any chunk being
  written to it. Every chunk counts as retired by the remote dies, including
  chunks already queued or issued. The remote shadows become invalid when
  d2d_link_up falls after it has been high for more than one core_clk cycle
  since the last core reset. After a shorter spell either kind of header may
  follow. While d2d_link_up is low, chunks are sent to the local die alone,
  and no chunk is queued for a remote die. A chunk whose header is taken after
  d2d_link_up rises goes to every remote die of its mask, while one taken
  before the rise may go to the local die alone. The first chunk for each
  remote die after the link comes up carries a full header if its shadow is
  invalid. Local traffic goes on throughout.

Both resets
  As core reset.

Requirements on the neighbours
------------------------------

These are stated again in the integration notes.

- The adapter discards every flit and partial chunk that it holds whenever
  d2d_link_up falls, whatever the cause, and announces its buffer space as
  credits only after d2d_link_up rises.
- Once d2d_link_up falls, for whatever reason, no remote die sends a token
  for a chunk it received before the fall. Before credits are announced after
  the rise, each remote die has finished or discarded every such chunk.
- Each die clears its state to zeros after that discard and whenever the
  router's core reset is applied, and before credits are announced.
- The front end and the local die's receiver are reset whenever core_rst_n
  falls, and leave reset no earlier than the router.
- Each die returns the token of every chunk that it holds whole while a later
  chunk is still arriving, since a full window can hold back the rest of that
  later chunk.
