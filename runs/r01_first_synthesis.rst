.. ============================================================================
.. r01_first_synthesis.rst
.. First synthesis of both levels and the FIR_TAPS choice
.. ============================================================================

=========================================
R01 First Synthesis and FIR_TAPS Choice
=========================================

1 Run
=====

Both levels were synthesized by ``flow/synth.tcl`` (Yosys, ASAP7 SS
libraries, LVT, RVT and SLVT, flops mapped to DFFHQNx1) from the RTL of
commit f092561. The lane was then synthesized again with ``FIR_TAPS`` set
to 3 and to 7 in a scratch copy of the RTL, with the same script.

2 Results
=========

The cell counts are listed below against the plan's estimates. Cells are
ASAP7 cells of the mapped netlist. The top count holds the 8 lanes and the
16 SRAMs as 24 macros.

=========  ========  ========  =====  ===========  ======  ========
Level      FIR_TAPS  Cells     Flops  Clock gates  SLVT    Estimate
=========  ========  ========  =====  ===========  ======  ========
rxfe_lane  3         27,175    2,545  12           21.8%   26,000
rxfe_lane  5         32,072    2,865  16           25.3%   26,000
rxfe_lane  7         37,925    3,185  20           17.1%   26,000
rxfe_top   5         31,360    5,018  0            13.0%   17,000
=========  ========  ========  =====  ===========  ======  ========

3 Decision
==========

``FIR_TAPS`` is set to 3, the value whose lane count lies nearest the
estimate of 26,000 cells (4.5% over, against 23% over at 5 taps). The skew
range that the FIR can apply is then one sample each way (the clamp limit
SMAX of 64 in 1/64 sample).

The lane stays above the estimate at 3 taps because the whitening (about
7,000 cells against 5,000) and the statistics (about 5,300 against 4,000)
are larger than planned. The whitening multiplies were split in two to meet
888.889 ps at the slow corner. The top is 1.8 times its estimate of 17,000
cells: ``top_mgmt`` holds two 17-word packet buffers and 16 lane-link
registers (about 6,100 cells against 2,000), ``top_seq`` about 4,400 against
1,500 and the eight ``top_acc`` about 9,400 against 5,000. Nothing was
added to or removed from the function to move these counts. Both levels
stay within the size check's bound (78,000 and 51,000 cells).
