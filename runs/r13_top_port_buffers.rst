.. ============================================================================
.. r13_top_port_buffers.rst
.. Top port buffers, equalizer outputs and slew after hold
.. ============================================================================

============================================
R24 Top Port Buffers and Sign-off S07
============================================

1 Misses of S05 and their causes
================================

The top's sign-off S05 (run R22) failed on two checks. The lines below are
the tool's own::

    FAIL electrical  slew/func/SS: 13 pins over; worst _33013_/Y 0.3901 ns (at most 0.32)
                     slew/func/FF: 7 pins over; worst _55766_/C 0.321 ns (at most 0.32)
                     port_buffers: 265 ports meet logic with no buffer or pad between:
                     adc0_data[0], adc0_data[10], adc0_data[11] ... and 260 more
    FAIL slack       setup -1.9 ps at eq0_data[0] (SS, func)
                     hold -1.4 ps in shift at FF, adc0_data[29] into u_lane0 (16 endpoints)

The 265 ports were the 256 ADC data ports and the eight clk_adcN ports,
which ran straight across the 2.16 um inset into the lane pins with no row
to hold a buffer, and clk_core, which met the clock mux directly. The slew
misses came from buffers that the hold passes on global routes added after
the last design-rule repair. The equalizer output register sat where the
placer balanced it between its lane pin and the east edge, and the shift
ADC hold counted adcN_data from the bare clk_adcN edge.

2 Fixes
=======

2.1 A buffer at every port
--------------------------

The north and south insets grow from 2.16 to 2.97 um, which leaves two
rows below the lanes' 2 um halo, and the die becomes 401.328 x 210.600 um
(84,520 um2 against the goal of 90,000). Every switching port gets a
BUFx4f of the top at its pin (``flow/top/ports.tcl``), placed by query:

- each ADC data bit, clk_adcN and rst_adcN_n straight below or above its
  lane pin in the inset rows, one cell type for all, dont_touch with both
  its nets, so data and clock of a bus pass the same cell and matched
  wires (the lane's ADC pins now stand 0.864 um apart, record r12),
- the equalizer and management ports at the east edge of the spine,
- the west ports, now in the band between the SRAMs of lanes 0 and 4, at
  the keep-out's east side, and the scan ports there too once the chains
  are stitched.

The insets' M5 supply straps on the ADC pin tracks, with their via stacks,
are taken off after the grid is built (242 shapes), so no strap meets a
port pin or its wire. Blockages keep the global placer out of the inset
rows, and are made soft for the legalizer. The ADC clocks get no tree
(``set_cts_config -skip_nets``). From the tree on, the east and west port
buffers are PLACED, since repair resizes them (a BUFx10 at
``mgmt_out_ready`` overlapped its FIRM neighbour once).

2.2 Equalizer output registers
------------------------------

The 328 equalizer output registers and the inverters and buffers between
them and their port buffers (865 cells) are found behind the port buffers
and moved beside them after global placement, into a 10 um region at the
east edge of the spine that the legalizer keeps. With the region in place
during global placement the placer diverged (GPL-0307), so only the
legalizer sees it.

2.3 Slew after hold
-------------------

Each hold pass on global routes repairs slew and capacitance again after
its hold buffers. In R24 the TT pass found and repaired one slew
violation after its hold buffers and the SS pass 16 (13 buffers and one
resized cell).

2.4 Shift ADC inputs
--------------------

The top's shift constraints count adcN_data from scan_clk like every other
input, and clk_adcN keeps its 10 ns clock only as the capture clock of the
lane view's checks (finding R15).

3 Results
=========

The top was built again from its floorplan (run R24) on the lane of run
R23. It placed at +6.2 ps at SS, built its tree at +12.6 ps after the hold
passes, and ended global routing at +4.4 ps. The FF hold pass on global
routes found 1,240 endpoints short (worst -36.7 ps, scan inputs of
``u_mgmt``) and added 1,535 buffers, which took setup at SS to -134.8 ps
before the SS pass repaired it. Detailed routing reached one M3 spacing
violation (VSS against ``net5152`` at the east edge) by its 24th round and
kept it for 19 more rounds of up to two minutes each. Routing now stops
after 24 rounds and ``flow/droute_fix.tcl`` reroutes the named net, which
left no violation. The swap ECO took setup from -10.2 to +8.1 ps with 7
cells.

The whole sign-off S07 of R24 (lane S06) ended::

    SIGNOFF FAIL rxfe_top (not signed off): 26 passed; failed: clocks; open: slack, electrical

The figures before and after are given below.

=================================  ==================  ==================
Figure                             R22, S05            R24, S07
=================================  ==================  ==================
Die                                401.3 x 209.0 um    401.3 x 210.6 um
Die area (goal 90,000 um2)         83,869 um2          84,520 um2
Ports without a buffer             265                 0
Setup at SS                        -1.9 ps (eq0 port)  +8.1 ps
Hold, worst                        -1.4 ps (shift FF,  -5.7 ps (shift FF,
                                   ADC inputs)         scan_in[8])
Slew over 320 ps at SS / FF        13 / 7 pins         9 / 10 pins
Clock-pin slew at TT               38.6 ps             62.3 ps
clk_core insertion, skew           484 to 552, 67.6    477 to 537, 59.9
Hold buffers                       4.65%               4.89%
SLVT share                         7.0%                6.8%
IR drop VDD / VSS                  1.10% / 1.05%       1.18% / 1.08%
Power, workload                    253.0 mW            256.5 mW
DRC, LVS, routing                  pass                pass
=================================  ==================  ==================

The port buffers, the equalizer region and the shift ADC reference
closed their misses. The ADC data-to-clock mismatch at the lane pins
(``make adc-window``) is at most 6.1 ps at SS and 2.5 ps at FF, within the
lane's 10 ps widening, and a widening of 0.1 ps fails it as planted. Three
classes remained:

- Slew. The nine pins at SS are INVx1 cells that drive long cfg_data wires
  to the lane pins (worst ``_33031_/Y`` 390.5 ps on ``cfg_data[115]``),
  whose global-route estimate stayed under 320 ps when repair ran, so the
  diagnosis of S05 (hold buffers added after the last repair) was wrong
  for these. The ten pins at FF are scan-enable pins (``u_cordic.y[41]/SE``
  326.8 ps), on the scan_en tree that repair leaves alone while scan_en is
  held constant.
- Clock-pin slew. The tree clustered the reset synchronizer beside the
  clock root, and two reset registers, on a leaf buffer 66 um away (62.3,
  62.2 and 60.9 ps at TT).
- Hold. ``scan_in[8]`` through its port buffer into ``u_lane4/scan_in[0]``
  misses by 3.0 ps in func and 5.7 ps in shift at FF against the lane
  view's hold requirement. Flat timing, which sees the lane's registers,
  passes the same path (record r14).

4 Routed repair (run R25)
=========================

The three classes were repaired on the routed database by a scripted stage
(``flow/eco_repair.tcl``, run after the swap ECO). It finds the register
clock pins over 57 ps at TT and the hold endpoints short at FF on the
extracted parasitics, one corner a session, and then, at SS: buffers the
far clock sinks of a leaf net with a BUFx4f beside them, puts a BUFx2 in
front of each short input, repairs slew and load with a quarter of the
limit in hand and scan_en's constant lifted, legalizes only the new and
resized cells, and routes only the touched nets again. On R24 it found
four clock pins on one leaf net and one short input, resized 16 cells,
added 18 and routed 59 nets again with no violation (run R25).

The whole sign-off S08 of R25 ended::

    SIGNOFF FAIL rxfe_top (not signed off): 26 passed; failed: clocks; open: slack, electrical

=================================  ==================  ==================
Figure                             R24, S07            R25, S08
=================================  ==================  ==================
Clock-pin slew at TT               62.3 ps, 3 pins     51.0 ps, 0 pins
Slew over 320 ps at SS             9 pins, 390.5 ps    7 pins, 384.6 ps
Slew over 320 ps at FF             10 pins, 326.8 ps   10 pins, 326.8 ps
Hold at FF, func / shift           -3.0 / -5.7 ps      -3.0 / -5.4 ps
Setup at SS                        +8.1 ps             +8.1 ps
IR drop VDD / VSS                  1.18% / 1.08%       1.18% / 1.08%
=================================  ==================  ==================

The clock-pin slew class is closed: every clock item of S08 passed, and
the check failed only on the pending row that S07 had left for it, which
is now removed. The other two classes stayed. The slew repair on estimates
left seven of the INVx1 cfg_data drivers over the limit, and the scan-
enable pins at FF sit behind BUFx24 load buffers, the largest there is.
The hold buffer was never inserted: the pin ``u_lane4/scan_in[0]`` is a
bus bit of the lane macro, its escaped name matched nothing, and
``insert_buffer`` only warned (RSZ-3015).

5 Second routed repair (run R26)
================================

The stage now looks a pin up by its plain name when the escaped one
matches nothing and stops on a name that matches nothing, and it finds
slew on the extracted parasitics at SS and FF (any pin over 300 ps) and
gives each driving inverter or buffer a cell of at least twice its drive.
Run on R25 (commit 93b43e9), it made 12 drivers stronger, inserted the
hold buffer and routed 26 nets again with no violation (run R26). R26 is
R24 with two rounds of the repair stage; a make run from the committed
scripts applies the present stage once.

A sign-off run of R26 with ``--only slack,electrical,clocks`` (its own
folder, not a whole run) gave::

    PASS  clocks       10 of 10 items passed
    OPEN  electrical   11 of 13 items passed
          fail slew/func/FF: 10 pins over; worst u_cordic.y[41]$_DFFE_PP_/SE 0.3268 ns (at most 0.32)
    OPEN  slack        40 of 42 items passed
          fail hold/func/FF: -0.000648 ns, scan_in[9] to u_lane4/scan_in[1]; 1 of 11521 endpoints miss
          fail hold/shift/FF: -0.002954 ns, scan_in[9] to u_lane4/scan_in[1]; 1 of 11520 endpoints miss

The slew at SS is closed, and so is the hold of ``scan_in[8]``. The second
scan input into lane 4 now misses by 0.6 ps in func and 3.0 ps in shift:
the stage had taken only inputs short in func on its own extraction, where
this one read +0.5 ps. The scan-enable pins at FF stay at 326.8 ps. Their
drivers are BUFx24 load buffers, the largest cell there is, and neither
repair on estimates nor a stronger driver moves them, so the scan-enable
tree needs its loads split, which none of the three attempts (R24, R25,
R26) did. That class stays pending with its best figure.

The stage now takes hold endpoints within 3 ps at FF in func, so that the
further loss in shift is covered. A third round on R26 (run R27, commit
7881882) put a delay buffer before ``u_lane4/scan_in[1]``, made three more
drivers stronger and routed 8 nets again with no violation. The same
sign-off run of slack, electrical and clocks gave::

    OPEN  electrical   11 of 13 items passed
          fail slew/func/FF: 10 pins over; worst u_cordic.y[41]$_DFFE_PP_/SE 0.3269 ns (at most 0.32)
    FAIL  slack        42 of 43 items passed
          fail pending/*: nothing fails under the pending row rxfe_top:slack: remove the row
    PASS  clocks       10 of 10 items passed
    figures: setup_slack_ns=0.008048 hold_slack_ns=0.001106

Every setup and hold item now passes in both modes at SS, TT and FF (worst
hold +1.1 ps), and the slack row is removed from the pending list. The
figures of the three rounds are given below.

=============================  ==============  ==============  ==============
Figure                         R25 (S08)       R26 (--only)    R27 (--only)
=============================  ==============  ==============  ==============
Clock-pin slew at TT           51.0 ps         met             met
Slew over 320 ps at SS         7 pins          0               0
Slew over 320 ps at FF         10 pins, 326.8  10 pins, 326.8  10 pins, 326.9
Hold at FF, worst              -5.4 ps         -3.0 ps         +1.1 ps
Setup at SS                    +8.1 ps         +8.0 ps         +8.0 ps
=============================  ==============  ==============  ==============

R27 is R24 with three hand-run rounds of the repair stage, each on the
database of the one before. A make run from commit 7881882 applies the
stage once, so its result is not R27's, and no whole sign-off ran on R27.
On R27 flat timing passed (record r14), and the scan shift simulation
passed all 16 chains with the ADC inputs toggling.
