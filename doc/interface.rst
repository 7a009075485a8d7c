Interface of the shadow sampler
===============================

``shs_top`` has five functional interfaces on three edges of its L-shaped
outline. Quads come in on the west edge and results leave on the south edge,
which also carries the AHB-Lite registers and scan. The L1 raw-depth port and the
L2 metadata port face the notch. ``shs_part`` has one interface, the edge that
faces the top's band.

The formats, arithmetic, registers, resets and the outcomes where requests meet
are given in the *Shadow sampler specification*, in the sections named below.
Together with this document they are enough to check the design from its ports.

Top-level ports
---------------

All ``qreq_``, ``qres_``, ``l1_`` and ``l2_`` signals are synchronous to ``sclk``.
All ``ahb_`` signals are synchronous to ``hclk``. A transfer on a valid/ready pair
happens at each rising edge of ``sclk`` at which both are high.

======  ==========  =====  ================================================
Prefix  Edge        Clock  Budget outside the block, share of the period
======  ==========  =====  ================================================
qreq\_  west        sclk   40% on inputs and outputs
qres\_  south       sclk   50% on inputs and outputs
ahb\_   south       hclk   45% on inputs and outputs
l1\_    notch       sclk   35% on inputs and outputs
l2\_    notch       sclk   50% on inputs and outputs
scan\_  south       both   the team's own, set in the constraints
======  ==========  =====  ================================================

Budgets count from the mean clock arrival at the block's port registers, so the
clock's insertion delay does not use them up.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  ==============================================
Port               Dir    Width   Meaning
=================  =====  ======  ==============================================
``sclk``           in     1       sampler clock, 1.0 GHz
``srst_n``         in     1       sampler reset, active low, asynchronous at the pin
``hclk``           in     1       AHB-Lite clock, 500 MHz, asynchronous to ``sclk``
``hrst_n``         in     1       AHB reset, active low, asynchronous at the pin
``scan_en``        in     1       scan shift enable, 0 in functional mode
``scan_in``        in     44      chain inputs: bits 11:0 top, 12+8p to 19+8p partition p
``scan_out``       out    44      chain outputs, same order
=================  =====  ======  ==============================================

Quad requests (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

Pixel ``p`` (0 to 3) of the quad uses the slice ``[3p+2:3p]`` of the origin fields,
``[8p+7:8p]`` of the fractions, ``[32p+31:32p]`` of the reference and
``[16p+15:16p]`` of ``qres_result``, and bit ``p`` of the masks.

=====================  =====  ======  ==============================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==============================================
``qreq_valid``         in     1       request valid
``qreq_ready``         out    1       request accepted when high with valid
``qreq_surface``       in     2       surface descriptor index
``qreq_tile_x``        in     10      tile column (8 texels a tile)
``qreq_tile_y``        in     10      tile row
``qreq_func``          in     3       compare function
``qreq_mask``          in     4       active pixels
``qreq_origin_x``      in     12      footprint origin x in the tile, 3 bits a pixel
``qreq_origin_y``      in     12      footprint origin y in the tile, 3 bits a pixel
``qreq_frac_x``        in     32      bilinear fraction x, 8 bits a pixel, in 1/256
``qreq_frac_y``        in     32      bilinear fraction y, 8 bits a pixel
``qreq_ref``           in     128     reference depth, 32 bits a pixel
``qreq_tag``           in     8       request tag, returned with the result
=====================  =====  ======  ==============================================

Results (south edge)
~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ==============================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==============================================
``qres_valid``         out    1       result valid
``qres_ready``         in     1       result taken when high with valid
``qres_tag``           out    8       tag of the request
``qres_mask``          out    4       active pixels, as requested
``qres_result``        out    64      filtered result, 16 bits a pixel, 0 for an inactive pixel
=====================  =====  ======  ==============================================

L1 raw-depth port (notch edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ==============================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==============================================
``l1_req_valid``       out    1       line request valid
``l1_req_ready``       in     1       line request taken when high with valid
``l1_req_addr``        out    32      line address in 64-byte lines
``l1_req_id``          out    8       ``{partition[1:0], slot[5:0]}``
``l1_ret_valid``       in     1       line return valid, always taken
``l1_ret_id``          in     8       id of the request that it answers
``l1_ret_data``        in     512     the line, bytes 0 to 63 in bits 7:0 upward
=====================  =====  ======  ==============================================

L2 metadata port (notch edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ==============================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==============================================
``l2_miss_valid``      out    1       metadata miss request valid
``l2_miss_ready``      in     1       miss taken when high with valid
``l2_miss_tile``       out    35      metadata tile address
``l2_miss_id``         out    2       miss entry
``l2_fill_valid``      in     1       fill valid, sent only while L2 holds a credit
``l2_fill_id``         in     2       miss entry that the fill answers
``l2_fill_data``       in     256     the 256-bit metadata word
``l2_fill_credit``     out    1       one-cycle pulse that returns one fill credit
=====================  =====  ======  ==============================================

L2 holds two fill credits after reset. It spends one with each fill and gets one
back with each ``l2_fill_credit`` pulse.

AHB-Lite registers (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The standard AHB-Lite slave signals: ``ahb_hsel``, ``ahb_haddr[11:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
``ahb_hready`` (in), and ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` (out).
Only 32-bit accesses are supported. Any other size, and an address that maps no
register, gets the two-cycle ERROR response. The register map is the table in the
specification's section Registers, and the crossing to ``sclk`` is described in
its section Register crossing.

Bits 7:0 of the ``ID`` register (address 0x000) give the revision of the
specification that the block implements, and bits 31:8 read 0x534853:

===========  ===========================================================
``ID``       Revision
===========  ===========================================================
0x53485301   1, every D32F reference converted as the specification's
             section Reference conversion gives
0x53485302   2, a D32F NaN reference compares unordered, as its section
             Revision 2 gives
===========  ===========================================================

The ports, their timing and every other answer are the same in both revisions.

Handshake rules
---------------

Valid/ready pairs (``qreq``, ``qres``, ``l1_req``, ``l2_miss``) follow one rule in
both directions. Once valid is high it stays high, with its payload unchanged,
until the edge of the transfer. Valid never waits for ready, and ready may rise
and fall at any time. The address unit must keep the rule on ``qreq``, and the
design keeps it on its three outputs, except that a reset drops them as the
specification's section Resets gives.

The partners must also keep these rules:

* A quad's tag is not reused while an earlier quad with that tag is outstanding.
* ``qreq_origin_x`` and ``qreq_origin_y`` hold origins from 0 to 7 inside the named
  tile. The raw surface is valid for the border texels at ``x = 8`` and ``y = 8``.
* L1 answers each request once, in any order and after any delay, with
  ``l1_ret_id`` equal to the request's ``l1_req_id``. At most one return arrives a
  cycle.
* L2 answers each miss once with ``l2_fill_id`` equal to its
  ``l2_miss_id``, in any order, and sends a fill only while it holds a credit.
* The L1 and L2 partners are reset with ``srst_n``.

At the ports the design keeps these orders:

* Results leave in the order of acceptance among quads of one partition, and in
  any order across partitions (the partition is ``tile_x[1:0] ^ tile_y[1:0]``).
* Line requests of one partition keep their order on ``l1_req``. Across partitions
  the order is free.
* No two outstanding L2 misses name the same tile, except for a miss that was
  outstanding at an invalidate (see the specification's section Metadata cache and
  miss port).

A quad with mask 0 is legal and returns a result of 0. The outcome at each place
where two requests meet on one address or resource is listed in the
specification's section Where requests meet, and the port edges around each reset
in its section Resets.

Partition ports
---------------

Every partition output comes from a flop and every input goes to a flop, through
at most a buffer at the pin, so no combinational path crosses the partition edge.
The pins lie on the edge that faces the top's band. Each pulse below is high for
one ``sclk`` cycle.

The partition's constraints give the outside of each port a share of the period,
counted from the mean clock arrival at the partition's port registers, as at the
top. The minimum delay outside is 0 on every port.

=================================================  ==================================
Ports                                              Budget outside the partition
=================================================  ==================================
every input except ``sclk`` and ``srst_n``          50% on inputs
every output                                       50% on outputs
``srst_n``                                         25%
=================================================  ==================================

Outside a data port lie the top's register and up to about 300 um of band wire to
the farthest partition, about 55 ps of clock to output and 250 ps of repeated wire
at SS. Inside lie only the pin wire and the register at the edge, about 150 ps.
Half the period on each side covers both. The top drives ``srst_n`` from a register
beside the pin, so its outside share is a quarter, and the rest is left for the
reset tree inside. In ``shift`` the same shares apply to the 10 ns period.

=====================  =====  ======  ==============================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==============================================
``sclk``               in     1       clock
``srst_n``             in     1       synchronous reset, active low, from a top register
``scan_en``            in     1       scan shift enable
``scan_in``            in     8       chain inputs
``scan_out``           out    8       chain outputs
``ctl_invalidate``     in     1       pulse: invalidate all L0 entries
``dq_valid``           in     1       dispatched quad, the top holds a credit for it
``dq_tag``             in     8       request tag
``dq_func``            in     3       compare function
``dq_format``          in     1       0 for D24, 1 for D32F
``dq_mask``            in     4       active pixels
``dq_origin_x``        in     12      as ``qreq_origin_x``
``dq_origin_y``        in     12      as ``qreq_origin_y``
``dq_frac_x``          in     32      as ``qreq_frac_x``
``dq_frac_y``          in     32      as ``qreq_frac_y``
``dq_ref``             in     128     as ``qreq_ref``
``dq_meta_addr``       in     35      metadata tile address
``dq_raw_line``        in     32      first raw line of the tile (block row 0, column 0)
``dq_raw_pitch``       in     16      raw pitch in lines per block row
``dq_credit``          out    1       pulse: one input queue entry freed
``mq_valid``           out    1       pulse: metadata query
``mq_tile``            out    35      metadata tile address of the query
``mf_valid``           in     1       pulse: fill for this partition's query
``mf_data``            in     256     the metadata word
``rq_valid``           out    1       pulse: raw line request
``rq_addr``            out    32      line address
``rq_slot``            out    6       staging slot for the line
``rq_credit``          in     1       pulse: one raw request queue entry freed
``rr_valid``           in     1       pulse: raw line return
``rr_slot``            in     6       staging slot of the return
``rr_data``            in     512     the line
``pr_valid``           out    1       pulse: quad result
``pr_tag``             out    8       tag
``pr_mask``            out    4       active pixels, as ``qres_mask``
``pr_result``          out    64      filtered results, as ``qres_result``
``pr_credit``          in     1       pulse: one result FIFO entry freed
=====================  =====  ======  ==============================================

``dq_``, ``mf_data`` and ``rr_data`` are broadcast to all four partitions, and each
partition has its own valid. The credits start as follows after reset:

==============  ===========================  ==========================================
Credit          Held by                      Count after reset
==============  ===========================  ==========================================
dispatch        top, one count a partition   6, one for each input queue entry
result          partition                    8, one for each entry of its result FIFO
raw request     partition                    4, one for each entry of its raw request queue
==============  ===========================  ==========================================

The partition pulses ``dq_credit`` each time a quad leaves its input queue for the
tag stage. It spends a result credit when a quad enters its tap register, and the
top pulses ``pr_credit`` when the collector takes an entry of that partition's
FIFO. It spends a raw request credit with each ``rq_valid``, and the top pulses
``rq_credit`` when it moves that partition's entry onto ``l1_req``. A partition
has at most one ``mq_valid`` outstanding, and ``mf_valid`` comes only in answer to
it. ``rr_valid`` comes only for a slot that the partition has requested. Each
answer, ``mf_valid`` to ``mq_valid`` and ``rq_credit`` and ``rr_valid`` to
``rq_valid``, may come at any edge after the one that samples the request it
answers. The loops behind these counts are derived in the specification's section
Credit loops.
