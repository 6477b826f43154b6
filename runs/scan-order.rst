Scan wire: where it goes and why the lane's order was long
===========================================================

signoff/final_targets.sh on engine-pass-8 with lane-routed-5's lane gave::

    scan_wire_share FAIL: 8.46% of signal wire, limit 8%

Of the 178.8 mm of scan wire, the top holds 73.5 mm (11.7% of its own 629.6 mm) and each lane 26.3 mm (7.1% of
370.9 mm). The share needs about 9.8 mm less.

Top
---

A query of the top's routed nets by what drives them and what scan load they feed (scratch script; a net that
also feeds logic counts the distance from its driver to its SI pins, as the measurement does):

=====================================  ==========  ==========
Nets                                   count       wire (um)
=====================================  ==========  ==========
flop to next flop, shared with logic   5,803       19,074
buffer to flop (hold buffers)          4,011       7,005
buffer to flop, shared                 1,026       7,073
last buffer to ``scan_out`` port       32          10,998
buffer to a lane's ``scan_in``         32          2,305
lane's ``scan_out`` to the top         32          1,579
=====================================  ==========  ==========

The rest of the 73.5 mm is in nets into buffers, which the query did not split. In engine-pass-8 the
``scan_out`` port buffers stood in the spine, 344 um on average from their pins. The pins now stand in a band
beside the west channel with their buffers beside them, so that wire moves to the chain's last flop, and the
ports' share is set mostly by the spine's distance from the west edge.

Lanes
-----

The sum of the distances between neighbours in lane-routed-5's chains, from the routed database's cell places,
is 20.5 mm over 7,670 hops. A nearest-neighbour order improved by 2-opt on the same places, with the same ends,
gives 10.4 mm (scratch script, chain by chain 1.2 to 1.4 mm against 2.0 to 2.9 mm).

The cause is the stage at which the chains were stitched. The stitch ran after the first global placement,
which places cells without the pins, and the flow's global placement after the pins then places every cell
again from the centre. The order was right for places that the cells no longer held. Both levels now stitch
after the final global placement, once the pins stand (flow/common/global_place_post.tcl and
flow/engine/global_place_post.tcl). Timing-driven placement may have put buffers on a QN net by then, so the
stitch now finds a flop's own QN behind such buffers and removes a buffer that loses its last load.

In lane-routed-6's placement the chains measure 9.66 mm between neighbours, against 20.5 mm in lane-routed-5.
The routed share of both levels is measured by signoff/final_targets.sh once the engine is routed again.
