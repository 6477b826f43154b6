Lane: first synthesis and placement
===================================

The lane was synthesised from the full RTL (MULTIPLIERS = 8, ABC_AREA = 1, LVT, RVT and SLVT, flops swapped to
scan flops and stitched into eight segments after global placement) and placed in the planned outline of
170.1 x 99.09 um. The CI placement script (flow/ci_place.sh) passed: no unmatched name, no unconstrained
endpoint in any of the four modes, four legal macros and no unconnected supply pin.

The size is the finding. From synth_stat.txt and check_floorplan::

    Chip area for module '\bce_lane': ...   53,934 cells
    check_floorplan: utilization 76.8% of 16763 um2
    check_floorplan: 8 chains of 957 to 958 flops, 7662 scan flops at this level

=========================  ==============  ===========
Figure                     Estimate        Measured
=========================  ==============  ===========
Cells after synthesis      23,000          53,934
Cell area                  3,800 um2       about 6,600 um2
Utilization                56%             76.8%
SLVT share                 at most 28%     19.9%
=========================  ==============  ===========

The datapath alone is about 38,000 cells: eight multipliers with their rounding units (about 2,300 cells
each) and about 3,300 registers that carry each cluster's values across the 56-cycle latency. The estimate is
corrected in the specification and the design is not cut. The outline must grow to about 206 x 116 um to
reach 56%, which moves the engine to about 475 x 237 um; this has not been done yet, and the utilization
miss stands in tb/pending.

At detailed placement with an ideal clock the worst setup slack in func and mbist was -82.3 ps (ci_func.log),
mostly in the fetch unit's queue pointers and ready logic.
