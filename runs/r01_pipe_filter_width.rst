=====================================
R01 Pipe Synthesis at Both Widths
=====================================

The first synthesis of the whole pipe was run at both filter widths to set
``FILTER_TEXELS``, which the plan ties to the width that comes nearest 16,000
cells per pipe. The flow's synthesis script was used, with the slow corner,
the approved cells and the flow constraints. Only a build-time copy of
``tmu_pkg`` was changed for the second width.

The counts are listed below. They include the four banks.

=============  ======  =========  ==============  =================  ================
Width          Cells   Registers  Total area um2  Cell area um2      Estimated slack
=============  ======  =========  ==============  =================  ================
4              21,068  2,461      669,152.6       296,430            +0.06 ns
2              18,395  2,382      641,564.6       268,842            +0.09 ns
=============  ======  =========  ==============  =================  ================

Width 2 comes nearer 16,000 cells, so ``FILTER_TEXELS`` = 2 was set. Both
widths are above the plan's estimate. The pipe latency measured by the pipe
testbench is 20 cycles at width 4 and 22 at width 2, so width 2 meets the
22-cycle bound with no spare cycle. The unit's rate at width 2 is two
bilinear or one trilinear pixel per cycle.

The slack figures are the synthesis tool's own estimates before placement.
