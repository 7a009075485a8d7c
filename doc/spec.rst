Shadow sampler specification
============================

The shadow sampler answers percentage-closer filtering (PCF) lookups on a depth
surface that the depth unit has stored compressed. A request is one 2x2 quad of
pixels. Each pixel brings a footprint origin inside an 8x8 tile, two bilinear
fractions and a reference depth. The sampler finds the tile's metadata, works out
the depth of the four texels under each pixel's footprint, either from the tile's
depth planes or from raw texels, compares each texel with the pixel's reference
and weights the four pass bits into a 16-bit result. Each quad gets one result
word of four pixels, returned with the tag of its request.

The design is one top, ``shs_top``, and four identical partitions, ``shs_part``
(instances ``u_part0`` to ``u_part3``). The partition is hardened once and placed
four times. The top takes at most one quad a cycle from the address unit and
sends it to the partition that owns the quad's tile. A partition also takes one
quad a cycle, so a run of quads on one tile streams through one partition at full
rate while the other three work on misses or raw tiles. At that rate the sampler
does 16 compares and returns four filtered results a cycle.

Data flow
---------

Take a quad on a compressed tile whose metadata is already held in its
partition. The top registers the quad at the west port, picks the partition from
the tile coordinates, works out the tile's metadata address from the surface
descriptor and broadcasts the quad with a valid for that partition. The partition
finds the address among the tags of its metadata L0, reads the tile mode and the
planes, evaluates the planes at the 16 taps, compares and weights. The result
goes back to the top's result FIFO for that partition, and the collector drains
the four FIFOs onto the south port. The whole path is 13 cycles.

When L0 misses, the partition asks the top's metadata cache, which holds 256
tiles in two banks. A hit there comes back as a 256-bit fill broadcast to the
partitions, and the quad goes on. A miss in the metadata cache goes to L2 over
the notch edge. Raw tiles take their own branch in the partition. It requests
the 64-byte lines that the quad's taps need from L1, stages them in two SRAMs and
reads one footprint a cycle.

Results leave a partition in the order in which its quads arrived. The four
partitions are drained in any order, so a raw tile in one partition never holds
up the others. The address unit must not reuse a tag that is still outstanding.

Levels, clocks and modes
------------------------

============  ======  =========================================================
Name          Kind    Meaning
============  ======  =========================================================
``shs_top``   level   top, signed off with the partitions as hardened macros
``shs_part``  level   one partition, hardened once and placed four times
``sclk``      clock   sampler clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
``hclk``      clock   AHB-Lite clock, 500 MHz in ``func``, 100 MHz in ``shift``
``srst_n``    reset   sampler reset, active low
``hrst_n``    reset   AHB reset, active low
``func``      mode    functional, ``scan_en`` held at 0
``shift``     mode    scan shift, ``scan_en`` held at 1
============  ======  =========================================================

In ``func`` the two clocks are asynchronous. In ``shift`` the tester drives both
from one source in phase, and they are timed as one related pair. Only the top
has ``hclk``. A partition has ``sclk``, its own ``srst_n`` from a register of the
top, ``scan_en`` and eight scan chains.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - west port and dispatcher
     - Registers the request, picks the partition, checks that partition's
       dispatch credits, works out the metadata tile address and the tile's
       first raw line, and broadcasts the quad on ``dq_`` with a valid for one
       partition.
   * - metadata cache
     - Two banks (even and odd metadata address), two ways, 64 sets a bank, 256
       tiles in all. Tags are in four 64x28 SRAMs and metadata words in four
       64x256 SRAMs, one of each per way and bank. Valid and LRU bits are flops.
   * - miss port
     - Up to four outstanding L2 misses, merged by tile, each with a mask of the
       partitions that wait for it. A two-entry fill buffer returns its credits
       to L2.
   * - fill broadcast
     - One registered 256-bit word on ``mf_data`` to all four partitions, with a
       ``mf_valid`` for each.
   * - raw port
     - A four-entry raw request queue per partition, drained round-robin onto
       the single ``l1_req`` port. Each 512-bit return goes to the partition that
       its id names.
   * - result collector
     - One result FIFO per partition, drained round-robin onto the south port,
       one quad result a cycle.
   * - registers
     - AHB-Lite slave on ``hclk``. The register file is on ``sclk`` and is reached
       through a four-phase request and acknowledge.

Partition units
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - input queue
     - Six quads, credited to the top, bypassed when empty.
   * - metadata L0
     - ``L0_ENTRIES`` entries in flops, tagged by the 35-bit metadata address,
       round-robin replacement, one outstanding miss. The parameter defaults to
       2, which is the value built. Values from 2 to 6 are accepted and any
       other value stops elaboration.
   * - plane evaluation
     - Both planes at each pixel's footprint origin, then the tap offsets by
       addition. A 31-bit slope times an offset of 0 to 7 is a short shift-add.
   * - raw staging
     - Two 64x256 SRAMs, one for even and one for odd texel rows, eight 32-bit
       texels a word. A 512-bit L1 line fills the same index in both. Two quad
       contexts, so one raw quad requests its lines while the older one reads.
   * - compare lanes
     - 16 lanes, eight functions, D24 and D32F.
   * - PCF weighting
     - Bilinear weights from the 8-bit fractions, a 17-bit sum of the weights of
       the passing taps, and the 16-bit result.

All plane arithmetic is fixed point and no floating-point datapath is built.

Tiles and taps
--------------

A depth surface is cut into tiles of 8x8 texels. A request names the tile by
``tile_x`` and ``tile_y`` and each pixel's footprint origin ``(x, y)`` inside it,
with ``x`` and ``y`` from 0 to 7. The four taps of a pixel are, in this order:

====  ==============  =======================
Tap   Texel           Weight
====  ==============  =======================
0     (x, y)          (256 - fx) * (256 - fy)
1     (x + 1, y)      fx * (256 - fy)
2     (x, y + 1)      (256 - fx) * fy
3     (x + 1, y + 1)  fx * fy
====  ==============  =======================

``fx`` and ``fy`` are the pixel's 8-bit fractions. A tap at ``x + 1 = 8`` or
``y + 1 = 8`` lies in the next tile. Quads whose pixel origins lie in different
tiles are split by the address unit before they reach the sampler.

Partition choice
----------------

A request goes to partition ``tile_x[1:0] ^ tile_y[1:0]``. For example tile
(5, 2) goes to partition 3, and a row of tiles visits all four partitions in turn.

Surface descriptors and addresses
---------------------------------

Each of the four descriptors holds ``META_BASE`` (bits 34:3 of the metadata base),
``META_PITCH`` (11 bits, tiles per metadata row), ``RAW_BASE`` (32-bit line
address), ``RAW_PITCH`` (16 bits, lines per block row) and ``FORMAT`` (0 for D24,
1 for D32F). A request uses the descriptor as it stands when the request is
accepted at the west port.

The west port register takes the request's descriptor with the request, which also
keeps the descriptor select out of the address arithmetic. A request that waits
there for a dispatch credit keeps that copy, so a descriptor write that lands
meanwhile reaches only requests accepted after it.

The metadata tile address is
``{META_BASE, 3'b000} + tile_y * META_PITCH + tile_x``, modulo 2^35. Bit 0 picks
the metadata cache bank, bits 6:1 the set and bits 34:7 form the tag. With
``META_BASE = 0x1000`` and ``META_PITCH = 200``, tile (5, 2) has address
``0x8000 + 400 + 5 = 0x8195``, which is bank 1, set 10 and tag ``0x103``.

The raw surface is stored in blocks of 8x2 texels, one 64-byte line each. Texel
``(X, Y)`` of the surface lies in line
``RAW_BASE + (Y >> 1) * RAW_PITCH + (X >> 3)`` at texel index
``8 * (Y & 1) + (X & 7)``, bits ``32 * index + 31`` down to ``32 * index`` of the
512-bit line. For a tile the top sends ``raw_line = RAW_BASE + 4 * tile_y *
RAW_PITCH + tile_x``, so tile texel ``(x, y)`` with ``x, y`` from 0 to 8 lies in
line ``raw_line + (y >> 1) * RAW_PITCH + (x >> 3)``. All line arithmetic is modulo
2^32. Even texel rows are bits 255:0 of a line and odd rows bits 511:256.

Metadata word
-------------

==========  ===============================================
Bits        Field
==========  ===============================================
63:0        plane mask, bit ``8 * y + x``, 0 selects plane 0
95:64       plane 0 depth at the tile origin, unsigned
126:96      plane 0 slope in x, 31-bit two's complement
157:127     plane 0 slope in y, 31-bit two's complement
189:158     plane 1 depth at the tile origin
220:190     plane 1 slope in x
251:221     plane 1 slope in y
253:252     mode: 0 clear, 1 one-plane, 2 two-plane, 3 raw
255:254     reserved, ignored
==========  ===============================================

Depth grid
----------

Plane depths, texel depths and references are compared on one unsigned 32-bit
grid for each format:

======  =====================  ====================  ====================================
Format  Grid                   Largest texel depth   Example
======  =====================  ====================  ====================================
D24     24.8 fixed point       ``0xFFFFFF00``        D24 value 0x123456 is 0x12345600
D32F    1.31 fixed point       ``0x80000000``        1.0 is 0x80000000, 0.5 is 0x40000000
======  =====================  ====================  ====================================

Plane evaluation
~~~~~~~~~~~~~~~~

For tile texel ``(x, y)``, ``x`` and ``y`` from 0 to 8, a plane gives
``z0 + x * dzdx + y * dzdy``, computed exactly, then clamped to the range from 0 to
the format's largest texel depth. A clear tile gives plane 0's ``z0``, clamped the
same way. A one-plane tile uses plane 0. A two-plane tile uses the plane that mask
bit ``8 * min(y, 7) + min(x, 7)`` selects, so a tap in the next tile takes the mask
bit of the nearest texel inside the request's tile.

For example a D32F plane with ``z0 = 0x40000000`` and ``dzdx = 0x00100000``
gives ``0x40800000`` at ``x = 8, y = 0``. A result below zero reads as 0 and one
above the largest texel depth reads as that depth.

Plane extension across a tile edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Taps at ``x = 8`` or ``y = 8`` of a compressed tile use the request tile's planes
extended by one texel, not the next tile's metadata. This is exact when the next
tile lies on the same plane. Across a primitive edge on a tile border it is not,
and we keep it as a known property of the design.

Here is an example. A one-plane D32F tile lies at depth 0.5 (``z0 = 0x40000000``,
zero slopes), and the tile to its right lies on another primitive at 0.75. A pixel
at origin (7, 0) with ``fx = 128``, ``fy = 0``, function LESS and reference 0.625
has taps 0 and 1 each at weight 32,768. Tap 0 fails (0.625 < 0.5 is false). The
extended plane gives tap 1 a depth of 0.5, which fails as well, so the result is 0.
The true neighbour at 0.75 would pass, and a raw reading of the same surface gives
32,768.

Reference conversion
~~~~~~~~~~~~~~~~~~~~

A D24 reference is already on the grid: ``g = ref``, exact.

A D32F reference is an IEEE single. A negative value (sign bit set) is taken as
+0.0. A value of at least 1.0, infinity and NaN included, gives
``g = 0x80000000``, exact only for 1.0 itself. Any other value gives
``g = floor(value * 2^31)`` and the flag ``inexact`` set when the product is not an
integer. Denormals are converted the same way and give ``g = 0`` with ``inexact``
set.

The conversion is done once per pixel, in the data stage. Every single at or above
2^-8 lands exactly on the grid (0.5 gives ``0x40000000``, 0.1 as a single gives
``0x0CCCCCD0``), so ``inexact`` is only seen for small references. For example
``1.25 * 2^-32`` gives ``g = 0`` with ``inexact`` set, and LEQUAL against a texel
at grid value 1 passes, as exact arithmetic says it should.

Raw texels
~~~~~~~~~~

A raw D24 texel holds its depth in bits 23:0, and its grid value is
``texel[23:0] << 8``. The reference is used as for a compressed tile. A raw D32F
texel is compared as an ordered bit pattern: ``t = texel[30:0]`` against
``g = (ref[31] ? 0 : ref[30:0])``, exact.

Compare functions
-----------------

A tap passes when ``ref OP texel`` holds. With ``g`` and ``inexact`` for the
reference and ``t`` for the texel:

====  ========  ====================  =====================
Code  Function  Exact reference       Inexact reference
====  ========  ====================  =====================
0     NEVER     false                 false
1     LESS      ``g < t``             ``g < t``
2     EQUAL     ``g == t``            false
3     LEQUAL    ``g <= t``            ``g < t``
4     GREATER   ``g > t``             ``g >= t``
5     NOTEQUAL  ``g != t``            true
6     GEQUAL    ``g >= t``            ``g >= t``
7     ALWAYS    true                  true
====  ========  ====================  =====================

An inexact reference lies strictly between ``g`` and ``g + 1``, and each entry is
the answer that exact arithmetic gives for such a value.

Revision 2
~~~~~~~~~~

The rest of this specification is revision 1, whose ``ID`` register reads
0x53485301. Revision 2 changes one answer and the ``ID`` value, and nothing else. A D32F reference that is
a NaN (exponent 255 and a fraction that is not 0, of either sign, quiet or
signalling) compares unordered, as IEEE 754 comparisons do. NOTEQUAL and ALWAYS
pass every tap of such a pixel and the other six functions fail every tap, on
clear, one-plane, two-plane and raw tiles alike. Infinities and every other D32F
reference give the answers of revision 1, and so does every D24 reference,
whatever its bits. In revision 2 ``ID`` reads 0x53485302.

The NaN pixel keeps its mask bit, so ``qres_mask``, the raw line requests on
``l1_req`` and every counter are the same in both revisions, as are the ports,
latency and throughput. For example, on a D32F tile at depth 0.5 a pixel gives:

==============  ========  ==========  ==========
Reference       Function  Revision 1  Revision 2
==============  ========  ==========  ==========
``0x7FC00000``  GEQUAL    65,535      0
``0x7FC00000``  NOTEQUAL  65,535      65,535
``0xFFC00000``  LESS      65,535      0
``0x7F800001``  GREATER   65,535      0
``0x7F800000``  GEQUAL    65,535      65,535
==============  ========  ==========  ==========

The revision is chosen by the sources that are read: ``rtl/`` is revision 1, and
revision 2 is that RTL with the patch ``eco/r2/revision2.patch`` applied to a copy
(the testbench takes the macro ``SHS_REVISION_2`` for revision 2's expectations). The
1.1 GHz grade of release 1.3 is revision 2. The data stage marks a D32F NaN with
grid bits 31 and 0 set and ``inexact`` set, a pair that no other reference gives.
Because no D32F tap lies above 0x80000000, LESS, EQUAL and LEQUAL already fail and
NOTEQUAL passes for such a reference, and each lane fails GREATER and GEQUAL for a
marked one. A NaN on a raw tile is marked the same way.

PCF result
----------

``S`` is the sum of the weights of the passing taps, from 0 to 65,536 (17 bits).
The 16-bit result is ``S`` for ``S < 65536`` and 65,535 for ``S = 65536``. An
inactive pixel (mask bit 0) gives 0.

==================================  ===========  ======
Case                                ``S``        Result
==================================  ===========  ======
all four taps pass, any fractions   65,536       65,535
no tap passes                       0            0
``fx = fy = 0``, tap 0 passes       65,536       65,535
``fx = 128``, ``fy = 0``, tap 0     32,768       32,768
``fx = 64``, ``fy = 192``, tap 2    36,864       36,864
==================================  ===========  ======

Every tap is fetched and compared, including a tap of weight 0.

Pipeline and latency
--------------------

Latency is counted from the edge that accepts ``qreq`` to the edge at which
``qres_valid`` and ``qres_ready`` are both high, with no contention. Edge 1 below
is the accepting edge, and each row is the register that the quad enters at that
edge.

====  =========  ==================================================================
Edge  Level      Register
====  =========  ==================================================================
1     top        west port register
2     top        dispatch register, which drives the ``dq_`` broadcast
3     partition  input register
4     partition  tag stage: L0 tag compare, against the incoming fill's tag too
5     partition  data stage: L0 data select, mode decode, reference conversion
6     partition  origin sums of both planes for four pixels, the products as
                 shift-adds in one carry-save tree
7     partition  offset stage: plane select by mask, tap offsets
8     partition  tap register, after the clamp
9     partition  16 compares
10    partition  PCF sum
11    partition  result register, which drives ``pr_``
12    top        result FIFO
13    top        south port register
====  =========  ==================================================================

The south port register drives ``qres_valid`` from edge 13, and the result is
taken at the next edge. A quad accepted at edge 100 on an L0 hit for a compressed
tile is therefore taken at edge 113 when ``qres_ready`` is high, 13 edges later.
The limit is 14, so one edge is spare. If the dispatch cycle, which holds two
small products (10 by 11 bits for the metadata address and 10 by 16 bits for the
raw line) and their adds, does not close at 1 GHz, the spare edge goes there.

On an L0 miss the quad waits in the tag stage while its metadata is fetched.
For a miss that hits the metadata cache, the edges after the tag stage are:

=====  =========  ===============================================================
Added  Level      Register
=====  =========  ===============================================================
1      partition  metadata query register (``mq_``)
2      top        query register of that partition, next to the SRAMs
3      top        bank arbitration, the SRAMs sample the address
4      top        per-bank metadata register, after the tag compare of both ways
                  and the 256-bit way select
5      top        bank select into the fill broadcast register (``mf_``)
6      partition  fill input register
7      partition  L0 write into the victim entry, and the waiting quad leaves
                  the tag stage into the data stage with the fill word
=====  =========  ===============================================================

The seventh edge is the data stage, which a hit also passes, so the miss adds
six edges. A quad accepted at edge 100 registers its miss at edge 103, enters the
data stage at edge 110 instead of 104, and is taken at edge 119. The limit for the
added latency is 8, so two edges are spare.

Added edge 4 is the hardest cycle of the design. It holds the SRAM
clock-to-output (218 ps in the typical-only SRAM model, derated by 10% to 240 ps
as an estimate), the wire from the SRAM pins, the 28-bit tag compare of both ways
and the 256-bit way select. Each bank has its own metadata register beside its
SRAMs, so the bank select waits for the next cycle.

Metadata L0 and the tag-stage hazard
------------------------------------

L0 holds ``L0_ENTRIES`` metadata words with their 35-bit addresses and valid bits.
The partition is built with two entries. In synthesis run S1 the partition took
28,477 cells with two entries, 29,412 with four and 29,766 with six, and two came
nearest the estimate of 25,000 cells.

A fill writes the entry that the replacement pointer names, and the pointer then
moves on by one. A fill that is not kept (see below) leaves the pointer alone.
Reset sets the pointer to entry 0 and clears all valid bits. Only one L0 miss is
outstanding in a partition, and quads behind a missing quad wait for it, so results
stay in order.

The tag stage compares a quad against the L0 tags as they will stand after the
fill that is being written at the same edge. The victim entry counts as already
replaced by the incoming tile. A quad for the victim's old tile misses and
fetches its tile again, and a quad for the incoming tile hits. This covers the
quad that follows a missing quad into the same tile, which hits without a second
query, and the quad that would have hit the entry being replaced, which must not
read the new planes.

``ctl_invalidate`` clears all L0 valid bits at the edge after it is sampled,
and a tag compare at that edge already sees all entries empty. A fill for a query
that was outstanding at the invalidate, or that arrives at that edge, serves its
waiting quad and is not kept in L0.

Metadata cache and miss port
----------------------------

A query from a partition waits in the top's query register for that partition.
Each bank takes one lookup a cycle, and the two banks work in parallel. Among the
query registers that want one bank, the bank takes them round-robin. A lookup
reads the tag and metadata SRAMs of both ways of the set. A hit marks its way as
most recently used.

A lookup that misses allocates a miss entry and sends ``l2_miss``, unless a miss
entry for the same tile is already outstanding, in which case the partition is
added to that entry's mask. Apart from the invalidate case below, at most one L2
miss is outstanding for any tile. There are four miss entries and at most four
queries, so a lookup never waits for an entry.

A fill from L2 waits in the two-entry fill buffer. The fill at the head asks for
its bank at the next edge and takes it for three edges once the bank's lookup
stage is free to move on:

1. The SRAMs sample the set address, and the tags of both ways are read.
2. The victim is registered. It is the way that already holds the tile, else an
   empty way (way 0 before way 1), else the least recently used way.
3. The fill writes the victim way and marks it most recently used. At the same
   edge the word goes to the broadcast register for the partitions in the entry's
   mask, and the buffer entry and the miss entry are freed.

The bank issues no lookup from the fill's request to its write, so a miss on the
same tile either joins the entry's mask before the write or hits the cache after
it. A fill for an entry that was outstanding at an invalidate does not take the
bank, and its word goes to the broadcast register one edge after it reaches the
head. The broadcast register takes one word a cycle. A fill goes first, and the two
banks' words then alternate.

``CONTROL.invalidate`` clears all valid bits of the metadata cache and pulses
``ctl_invalidate`` to the four partitions. It does not wait for outstanding
misses. A miss entry that is outstanding at the invalidate still answers the
partitions that wait for it, but its fill is written into neither the cache nor
any L0, and a later miss on the same tile takes an entry of its own. A quad
accepted after the AHB write of the invalidate has completed therefore sees no
metadata that was fetched before it.

Raw tiles
---------

When the data stage finds a raw tile, the partition requests from L1, once per
quad, the line of each block position that holds a tap of an active pixel of the
quad. A quad with an active pixel makes between one and ten requests, because a
tile with its border spans ten block positions (two block columns by five block
rows). At a ``RAW_PITCH`` of 0 or 1 two positions can name one line, and that line
is requested for each of them, into each position's slot. At ``RAW_PITCH`` 0, for
example, one line can be requested in slots 0, 2, 6 and 8 of one quad. The order of
the requests within a quad is free, and the L1 id is ``{partition[1:0], slot[5:0]}``.

Each raw quad takes one of two staging contexts as it leaves the data stage, and
the contexts are used in turn. The first raw quad after ``srst_n`` takes context 0.
The line in block row ``r`` (0 to 4) and block column ``c`` (0 or 1) of the quad's
tile goes into slot
``{1'b0, context, 2 * r + c}``, so a context holds the ten slots of one tile. The
older quad's lines are requested first, and the newer quad can request its own
while the older one waits for returns or reads. A raw quad that finds both
contexts busy waits in the data stage.

When all its lines have arrived, the partition reads the texels into the offset
stage's registers, where the quad waits, and the quad moves into the tap register
as a compressed quad does. The texels are already on the grid, so the
clamp passes them unchanged.

The two staging SRAMs each deliver one word a cycle, so the partition reads one
footprint a cycle. The footprint's two rows are one even and one odd row, one in
each SRAM. A footprint at ``x = 7`` straddles two words of each SRAM and costs one
extra cycle. Both SRAMs are single-port, and a returning line is written into both
at once, so a return takes that cycle and a footprint read waits one cycle behind
it. A quad of four active pixels, none at ``x = 7``, with no return arriving
during its reads, reads in four cycles.

For example pixel origin (7, 3) of tile (5, 2), with ``RAW_BASE = 0x20000`` and
``RAW_PITCH = 64``, has its taps at texel indices 15, 8, 7 and 0 of lines
``0x20245``, ``0x20246``, ``0x20285`` and ``0x20286``. Rows 3 and 4 are one odd and
one even row, and ``x = 7`` straddles, so this footprint takes two cycles.

A context frees when its quad moves from the offset stage into the tap register,
after the last read of its lines. A new line for one of its slots cannot arrive
before that, because the next quad in that context can only request it after the
context has been freed. A raw quad waits in the offset stage until its texels are
read, and the quads behind it in its partition wait too, so results stay in order.

Result order
------------

Results leave a partition in the order in which its quads were accepted. Across
partitions the order is free, and the collector drains the FIFOs round-robin.
Each result carries the tag and mask of its request. A quad with mask 0 is
processed like any other and returns a result of 0.

Credit loops
------------

Each partition port is driven by a flop and sampled by a flop, so each
flow-control loop across the partition edge spans several edges. We size each
queue from its loop, counted register by register. A credit spent at the first
edge of an n-edge loop can pay again n edges later, so n credits keep one item a
cycle moving.

Dispatch
~~~~~~~~

====  =========  ===============================================================
Edge  Level      Register
====  =========  ===============================================================
1     top        dispatch register: the quad leaves, a credit is spent
2     partition  input register
3     partition  tag stage: the quad leaves the input queue, ``dq_credit`` register
4     top        credit input register
5     top        credit counter
====  =========  ===============================================================

Five credits keep one quad a cycle going into one partition. The top holds six
dispatch credits per partition, one for each entry of the input queue, so one is
spare. The input register holds at most one quad and passes it on at the next
edge, into the queue or, when the queue is empty, straight into the tag stage.

Results
~~~~~~~

The data, origin and offset stages can hold a quad. From the tap register on
(edge 8) the pipeline has a fixed latency and never stalls, so a quad spends its
result credit as it enters the tap register.

====  =========  ===============================================================
Edge  Level      Register
====  =========  ===============================================================
1     partition  tap register: the quad enters, a result credit is spent
2     partition  compares
3     partition  PCF sum
4     partition  result register (``pr_``)
5     top        result FIFO write
6     top        south port register: the entry leaves the FIFO, ``pr_credit``
                 register
7     partition  credit input register, which counts at once toward the next
                 quad
====  =========  ===============================================================

Seven credits keep one quad a cycle going. The top has a result FIFO of eight
entries per partition and the partition starts with eight result credits, so one
is spare. A raw quad spends its credit in the same way, when its texels enter the
tap register.

Raw line requests
~~~~~~~~~~~~~~~~~

====  =========  ===============================================================
Edge  Level      Register
====  =========  ===============================================================
1     partition  ``rq_`` register: a request leaves, an rq credit is spent
2     top        raw request queue
3     top        ``l1_req`` register: the entry leaves the queue, ``rq_credit``
                 register
4     partition  credit input register, which counts at once toward the next
                 request
====  =========  ===============================================================

The top's raw request queue has four entries per partition and the partition
starts with four rq credits, so one partition alone can send one line a cycle
while ``l1_req_ready`` is high. The four partitions share the one ``l1_req`` port.
No throughput target applies to raw tiles.

L2 fills
~~~~~~~~

L2 holds two fill credits after reset and spends one with each fill. A fill that
arrives at an empty buffer at edge 1 asks for its bank at edge 2. With the bank
free, its tags are read at edge 3, its victim is registered at edge 4 and it is
written at edge 5, which frees its entry and pulses ``l2_fill_credit`` from that
edge. Fills only answer misses, at most four are outstanding, and no target
depends on their rate. Two credits let a second fill arrive while the first is
being written.

Metadata queries
~~~~~~~~~~~~~~~~

A partition has at most one query outstanding, and the top keeps one query
register per partition, so ``mq_`` needs no credit. The fill comes back on
``mf_valid`` and ``mf_data``, and the partition knows which tile it asked for.

Registers
---------

All registers are 32 bits wide at word addresses.

=============  ==========  =====  ===========  =============================================
Address        Name        Side   Access       Fields
=============  ==========  =====  ===========  =============================================
0x000          ID          hclk   read         bits 31:8 0x534853, bits 7:0 the revision
0x004          STATUS      hclk   read         bit 0 idle, bit 1 ``sclk`` side in reset
0x008          CONTROL     sclk   read/write   bit 0 enable (reset 0), bit 1 invalidate,
                                               write 1, reads 0
0x010 + 16s    META_BASE   sclk   read/write   base bits 34:3, surface ``s``
0x014 + 16s    META_PITCH  sclk   read/write   bits 10:0
0x018 + 16s    RAW_BASE    sclk   read/write   bits 31:0
0x01C + 16s    RAW_FMT     sclk   read/write   bits 15:0 raw pitch, bit 16 format
0x080          QUADS       sclk   read         quads accepted
0x084          RESULTS     sclk   read         results returned
0x088          L0_MISSES   sclk   read         L0 misses of all partitions
0x08C          L2_MISSES   sclk   read         misses sent to L2
0x090          RAW_LINES   sclk   read         line requests sent to L1
=============  ==========  =====  ===========  =============================================

``s`` runs from 0 to 3. The counters count transfers on ``qreq``, ``qres``,
``mq_valid`` pulses of all partitions, transfers on ``l2_miss`` and transfers on
``l1_req``. They wrap and reset to 0. A write to a read-only register, an unmapped
address, an address whose bits 1:0 are not 0, or a size other than 32 bits gets an
ERROR response. Bits that no field names read as 0, and writes to them are
ignored. Descriptors reset to 0. While ``CONTROL.enable`` is 0, ``qreq_ready`` is
low, and clearing it stops new quads while accepted ones complete.

``STATUS.idle`` is 1 when the results of all accepted quads have been taken at the
south port and no L2 miss or L1 request is outstanding. ``STATUS`` is a copy of
the ``sclk`` side's idle flag taken through a two-flop synchronizer, so it lags that
flag by up to three ``hclk`` edges, and the flag, a register fed by registered
events, falls at the ``sclk`` edge after a quad is accepted and rises two ``sclk``
edges after the last result is taken. A read of a counter returns its value at the
``sclk`` edge that performs the read. Events reach the counters through a register, so a transfer or
pulse that the top samples at edge ``T`` is counted by a read performed at edge
``T + 2`` or later, and by none before.

Register crossing
-----------------

An access to an ``sclk`` register crosses between the clocks by a four-phase
request and acknowledge:

1. The ``hclk`` side loads the address, the write data and the write flag into
   held flops and then raises ``req``.
2. The ``sclk`` side sees ``req`` through a two-flop synchronizer, performs the
   whole access at one edge, loads read data into its own held flops and raises
   ``ack``.
3. The ``hclk`` side sees ``ack`` through its synchronizer, ends the AHB data phase
   with OKAY (and the read data) and lowers ``req``.
4. The ``sclk`` side sees ``req`` low and lowers ``ack``. The ``hclk`` side starts
   no new request until it has seen ``ack`` low.

The held flops on both sides are load-only with no reset. They change only when
a new request starts (``hclk`` side) or a read is performed (``sclk`` side), and
they are stable for at least two edges of the receiving clock before the
synchronized handshake lets that side sample them. Their paths therefore have no
synchronizer and are bounded by a maximum-delay constraint of one ``sclk`` period
(1.0 ns).

Three rules keep the crossing safe when one side is reset:

* After its own reset, the ``hclk`` side raises no request until it has seen
  ``ack`` low.
* After its own reset, the ``sclk`` side takes no request until it has seen
  ``req`` low. A request left high from before the reset is never performed.
* When the ``hclk`` side sees the ``sclk`` side in reset, it withdraws its
  request, lowering ``req`` at the same edge at which it starts the ERROR response.

A register write that is in flight when either reset arrives therefore lands
whole or not at all. Note that an ERROR response after a reset does not say which.

Resets
------

Each reset is asynchronous at the pin, synchronized by two flops without reset
(``shs_sync``) and used synchronously. Let ``A`` be the first rising ``sclk`` edge
that samples ``srst_n`` low and ``B`` the first that samples it high again. The
top's logic takes its reset state at edges ``A + 2`` to ``B + 1`` and runs from
``B + 2``. The partitions' reset comes from a top register, one per partition,
one edge later, so they take their reset state at ``A + 3`` to ``B + 2`` and run
from ``B + 3``.

``qreq_ready``, ``qres_valid``, ``l1_req_valid``, ``l2_miss_valid`` and
``l2_fill_credit`` are low from just after edge ``A + 1`` until just after edge
``B + 2``. The earliest edge at which a request can be accepted is ``B + 3``.
Because the reset clears ``CONTROL.enable``, ``qreq_ready`` in fact stays low after
``B + 2`` until software sets it again. Returns on ``l1_ret_`` and ``l2_fill_`` at
edges ``A + 2`` to ``B + 2`` are ignored. Work accepted before the reset is dropped
without a result. The L1 and L2 partners share ``srst_n``, so no return belongs to
a request from before the reset, and L2 again holds two fill credits.

For ``hclk`` the same counting applies with ``hclk`` edges ``A`` and ``B``. The
AHB slave and the ``hclk`` half of the crossing take their reset state at
``A + 2`` to ``B + 1``, and the AHB port is closed from just after edge ``A + 1``,
where the synchronized reset falls, until just after edge ``B + 2``, as the
``sclk`` ports are. Two kinds of access end with the two-cycle ERROR response
(``hreadyout`` low and ``hresp`` high for one cycle, then both high for one
cycle):

* an access whose data phase is still open just after edge ``A + 1``, including
  one whose address phase was sampled at ``A + 1``. Its first ERROR cycle ends at
  edge ``A + 2`` and its data phase at ``A + 3``, also where the slave would have
  answered OKAY at ``A + 2``. An access whose first ERROR cycle already ended at
  ``A + 1`` (an unmapped address, say) ends its data phase at ``A + 2``.
* an access whose address phase is sampled at edges ``A + 2`` to ``B + 2``.

The ERROR comes from a small responder whose flops the synchronized reset does not
clear. Their next state depends only on the reset, the open data phase and the bus,
so they are known two edges after those are. The first address phase with a normal
response is the one sampled at ``B + 3``.

What each reset does alone:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``srst_n``
     - Clears the top's and the partitions' pipelines, queues, FIFOs, credit
       counters (back to 6, 8 and 4), miss entries, fill buffer, staging slots,
       the valid bits of the metadata cache and of the four L0s, the register file
       (descriptors and ``CONTROL`` to 0), the counters and the ``sclk`` half of
       the crossing. SRAM contents are left, and the cleared valid bits make them
       unused. The ``hclk`` side keeps running. It answers ``ID`` and ``STATUS``
       as usual, ``STATUS`` bit 1 reads 1 once it sees the reset, and any access
       to an ``sclk`` register meanwhile ends with ERROR.
   * - ``hrst_n``
     - Clears the AHB slave and the request state of the ``hclk`` half of the
       crossing. Traffic, configuration and the counters are left alone, and a
       write in flight lands whole or not at all.
   * - both
     - Both of the above. Each side follows its own rules, and the crossing rules
       hold whichever side leaves reset first.

``srst_n`` must be held low for at least 16 ``sclk`` cycles and ``hrst_n`` for at
least 8 ``hclk`` cycles. The ``sclk`` length lets the ``hclk`` side see the reset,
withdraw its request and have that withdrawal seen before the ``sclk`` side runs
again. The ``hclk`` length lets a request raised at the last edge before the reset
be acknowledged, and the acknowledge be seen, before the ``hclk`` side runs again,
so the rule that waits for ``ack`` low holds off the next request.

============================================================  ===============
Step                                                          ``sclk`` cycles
============================================================  ===============
``srst_n`` through its synchronizer                           2
top register to the partitions' reset pins                    1
``sclk`` reset seen on the ``hclk`` side (3 ``hclk`` edges)    6
``hclk`` side lowers ``req`` (1 ``hclk`` edge)                 2
``req`` low seen on the ``sclk`` side                          3
total, against 16                                             14
============================================================  ===============

==========================================================  ===============
Step                                                        ``hclk`` cycles
==========================================================  ===============
``hrst_n`` through its synchronizer                         2
last ``req`` seen and acknowledged on the ``sclk`` side      2
``ack`` seen on the ``hclk`` side                            3
total, against 8                                            7
==========================================================  ===============

Clock gating
------------

Clock gates are instantiated through ``shs_clock_gate``, the wrapper around the
kit's integrated clock gate, with its test enable on ``scan_en`` so that gated
flops shift in ``shift``. The enable of a gate whose flops take a
synchronous reset includes the reset, or those flops would miss it.

Scan
----

Scan is full. Each partition has 8 chains and the top 12, and the chains of each
level are within 10% of each other in length. ``scan_in`` and ``scan_out`` carry
the top's chains on bits 11:0 and partition ``p``'s on bits ``12 + 8p`` to
``19 + 8p``. A chain that changes clock, which only happens at the top between
``hclk`` and ``sclk`` flops, goes through a lockup latch, and the shift constraints
time that hop with both clocks as one related pair at 100 MHz.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - A quad follows a missing quad into the same tile.
     - It waits behind the missing quad and hits on the entry that the fill
       writes. No second query is sent.
   * - A quad's tag compare registers at the edge at which a fill is written
       into L0.
     - It compares against the tags as they stand after the write. A quad for
       the victim's old tile misses and fetches its tile again, and a quad for
       the incoming tile hits.
   * - Two partitions miss on one metadata tile at once (two descriptors can
       share metadata).
     - Their lookups use the same bank and are taken one after the other. The
       first allocates a miss entry, the second joins its mask, one L2 miss is
       sent and its fill goes to both.
   * - An L0 miss meets an outstanding L2 miss for the same tile.
     - The partition joins that miss entry, and no second L2 miss is sent.
   * - Several partitions' queries want one bank in one cycle.
     - Round-robin among them. The order is free.
   * - A fill and bank words want the broadcast register in one cycle.
     - The fill goes first and the banks alternate. No word is lost, since each
       per-bank register holds its word until it is taken.
   * - A fill writes a bank while a lookup wants the same SRAMs.
     - The fill holds the bank for its three edges and the lookup waits.
   * - Both ways of a set are valid and a fill arrives.
     - The least recently used way is replaced.
   * - A fill arrives with an id that has nothing outstanding.
     - It is dropped. Its buffer entry frees and ``l2_fill_credit`` pulses.
   * - An invalidate arrives with misses outstanding.
     - The valid bits clear at once. The outstanding misses still answer their
       partitions, but their fills are kept in no cache, and a new miss on the
       same tile does not join them. A quad accepted after the AHB write has
       completed sees no metadata fetched before it.
   * - A fill reaches L0 at the edge at which ``ctl_invalidate`` clears it.
     - The fill serves its waiting quad and is not kept. All entries are cleared.
   * - A descriptor is written while quads of that surface are in flight.
     - A quad uses the descriptor as it stood when it was accepted. At the
       ports, a quad accepted before the AHB write's address phase uses the old
       value, a quad accepted after its data phase ends uses the new one, and a
       quad accepted in between may use either.
   * - ``CONTROL.enable`` is cleared with quads in flight.
     - ``qreq_ready`` falls and the accepted quads complete.
   * - Four partitions ask for raw lines at once.
     - The raw port sends one line a cycle, round-robin over the partitions. The
       order across partitions is free, and each partition's requests keep their
       order.
   * - A raw line returns while a footprint reads the staging SRAMs.
     - The line's write takes the cycle and the read waits one cycle.
   * - A staging slot is freed while its line is still being read.
     - Cannot happen. The slot's context frees after the last read of its quad,
       and the next line for the slot needs a new request first.
   * - The south port stalls while every partition holds results.
     - The result FIFOs fill, the partitions stop ahead of the tap register for
       want of result credits, the input queues fill and ``qreq_ready`` falls.
       Nothing is lost, and the collector drains round-robin when ``qres_ready``
       returns.
   * - Either reset arrives in any cycle of a register transfer.
     - The write lands whole or not at all, and the AHB response is OKAY or ERROR
       as the crossing and reset rules give. An OKAY read returns the register's
       value at one ``sclk`` edge.
   * - An AHB access meets the ``hclk`` reset.
     - It ends with the two-cycle ERROR response from the responder that the
       synchronized reset does not clear.
   * - An AHB access to an ``sclk`` register meets the ``sclk`` reset.
     - The ``hclk`` side withdraws its request and answers ERROR. After its reset
       the ``sclk`` side ignores the request until it has seen it low.

Targets
-------

The testbench measures these in its own runs and prints each as a figure.

====================================  =========  ================================
Figure                                Limit      Measured over
====================================  =========  ================================
``quads_per_1000_cycles``             at least   the steady window of the workload
                                      980        on compressed tiles resident in
                                                 L0, the lower of a run on one
                                                 tile and a run spread over all
                                                 four partitions
``hit_latency_cycles``                at most    the worst seen in its directed
                                      14         run
``miss_added_cycles``                 at most 8  the worst extra latency of a quad
                                                 whose L0 miss hits the metadata
                                                 cache, over the same quad's hit
                                                 latency
====================================  =========  ================================

980 quads are 3,920 filtered results per 1,000 cycles.
