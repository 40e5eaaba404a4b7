.. ============================================================================
.. r12_lane_adc_window.rst
.. Lane ADC window at the pin, spread ADC pins, hold margin
.. ============================================================================

=========================================
R23 Lane ADC Window and Sign-off S06
=========================================

1 Causes and fixes
==================

The lane of run R21 signed off (S04), but three of its properties did not
hold once the top was looked at as a whole. The lane was built again from
its floorplan (run R23, commit 40f9491) with the three fixes below.

1.1 ADC window counted from the pin
-----------------------------------

The lane counted its adc_data budget from the mean clk_adc arrival at its
ADC registers, 120 to 126 ps after the clk_adc pin at SS, while the top
counts the same 60 to 400 ps window from the port edge (finding R17 of the
design review). A lane that passed alone could then miss hold at the top.
The lane's constraint and its sign-off configuration now count the window
from the clk_adc pin (``against = "pin"``), and widen it by 10 ps each way
(50 to 410 ps) for the mismatch and OCV of the top's port buffers on data
and clock. The widening is checked on the routed top by
``scripts/adc_window.tcl`` (record r13).

1.2 ADC pins spread for the port buffers
----------------------------------------

The ADC pins stood 0.096 um apart, 32 data pins within 3 um, so the top's
port buffers (0.432 um wide) could not sit under their pins with matched
wires. They now stand 18 M5 tracks (0.864 um) apart at the middle of the
south edge, in the order adc_data[0] to [15], clk_adc, adc_rst_n and
adc_data[16] to [31].

1.3 Hold margin
---------------

Hold inside the lane reads a few picoseconds worse in flat timing than in
the lane alone, and S04 left 0.03 ps at FF. The lane now repairs hold again
on global routes at FF, TT and SS with a 15 ps margin, as the top does,
and repairs slew and load after each pass.

2 Results
=========

The table below compares the two lane runs, with sign-off figures from S04
and S06 (``runs/signoff.csv``).

=========================  ===============  ===============
Figure                     R21, S04         R23, S06
=========================  ===============  ===============
ADC window, reference      register mean    clk_adc pin
ADC window                 60 to 400 ps     50 to 410 ps
Setup at SS (sign-off)     +10.2 ps         +18.6 ps
Hold, worst corner         +0.03 ps (FF)    +5.7 ps (shift FF)
Hold, func FF              +0.03 ps         +10.9 ps
Hold buffers               0.99%            1.50%
Utilization                58.4%            59.0%
SLVT share                 13.7%            14.0%
Die area (goal 6,900)      6,533 um2        6,533 um2
Power, workload            14.47 mW         14.81 mW
IR drop                    0.49%            0.44%
Mutants (extra bench)      26 of 30         28 of 30
=========================  ===============  ===============

The routed ECO found no endpoint within 3 ps of setup at SS and swapped no
cell. The project's clock report on the routed lane gives clk_core 182.7
to 202.1 ps (skew 19.4 ps), clk_half 289.5 to 295.8 ps (6.3 ps) and
clk_adc 126.6 to 135.8 ps (9.2 ps), and the final-database checks pass.

S06 ended ``SIGNOFF PASS rxfe_lane: 27 passed``. The worst hold path is
the scan input ``scan_in[1]`` into ``fir_i_coef[3]/SI`` in shift at FF
(+5.7 ps). Its mutant note lists five lane survivors (6, 21, 97, 107 and
110), which the lane's own bench does not kill either (record r15).
