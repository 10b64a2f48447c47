.. ----------------------------------------------------------------
.. regions.rst  Choice of the region count
.. ----------------------------------------------------------------

==============================
Choice of the region count
==============================

The region count was to be set after the first synthesis to the value
whose cell count comes nearest the estimate of 32,000 cells. Both values
that divide an array into whole regions were synthesized from commit
``1a9e5f7`` with the same flow settings. The count leaves out the buffers
that ABC inserts and the flow removes before placement.

=========  ============  =============  ===========
REGIONS    Delay SRAMs   Cells          Over 32,000
=========  ============  =============  ===========
4          2             48,655         52%
8          4             52,420         64%
=========  ============  =============  ===========

The region count moves the design by 7%. The excess over the estimate lies
in the 32 front ends (about 930 cells each), which the region count does
not change. ``REGIONS = 8`` is kept, although 4 comes nearer the estimate by
3,765 cells, because the block owner's requirements name six buffer SRAMs and
a planned count of 8, and halving the regions halves the position
resolution of the brightest-region field for a 7% smaller block. This
departs from the sizing rule of the plan and is listed as open in the
README.
