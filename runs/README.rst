.. ============================================================================
.. README.rst
.. Table of flow runs and their records
.. ============================================================================

=========
Run Table
=========

Each run below was made by ``make`` from the commit named in its row, with
4 threads. Times are at the slow corner (SS, 0.63 V, 100 C) with OCV
derates and uncertainty, on placement parasitics, with ideal clocks before
the clock tree. Hold is not repaired before the clock tree. After the lane's
tree (R06) the hold slack at SS is +7.7 ps. No run has reached
routing, so DRC is not given. Area is the standard-cell area without taps,
fill or macros.

=====  =========  ======  ===========  ===========  =======  ========  ===  =========  ============
Run    Level      Commit  Stage        WNS (ps)     TNS      Overflow  DRC  Area um2   Record
=====  =========  ======  ===========  ===========  =======  ========  ===  =========  ============
R01    both       f092561 synthesis    n/a          n/a      n/a       n/a  3,957      r01
R02    rxfe_lane  f092561 placement    +19.1        0        0.099     n/a  4,064      r02
R03    rxfe_lane  fb2fafa placement    +25.2        0        0.099     n/a  3,425      r02
R04    rxfe_top   b6741dd placement    +8.7         0        0.100     n/a  4,471      r03
R05    rxfe_top   fb2fafa placement    +6.5         0        0.099     n/a  4,491      r03
R06    rxfe_lane  9a7dfc4 clock tree   +10.8        0        n/a       n/a  3,512      r05
=====  =========  ======  ===========  ===========  =======  ========  ===  =========  ============

Overflow is the global placer's final overflow. The testbench and mutant
figures are in record r04. R02 and R04 ran with
FIR_TAPS = 5, R03 and R05 with FIR_TAPS = 3 (record r01).
