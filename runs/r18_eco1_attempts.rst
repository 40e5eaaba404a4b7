.. ============================================================================
.. r18_eco1_attempts.rst
.. Release 1.1 ECO stage, first two attempts
.. ============================================================================

=========================================
Release 1.1 ECO, Attempts 1 and 2
=========================================

1 Patch
=======

The release 1.1 change (LANE_MANUAL in CONTROL, interface specification,
sections 4.7, 6.2 and 8) is the patch ``eco/eco1_rtl.patch`` on
``top_mgmt``, ``top_seq`` and ``rxfe_top``. It adds nine flops
(``lane_manual[7:0]`` and ``control_written``, which loads AUTO and
LANE_MANUAL together from ``status_clear_mask`` one edge after the CONTROL
write) and keeps every released register's name. ``eco/eco1_model.patch``
changes the reference model and ``eco/eco1_tb.patch`` adds the testbench
runs ``control`` and ``lane_manual``. On a patched copy of the tree
(``make eco1-sim-top``), the bench passed 24 of 24 items, all twelve runs,
in 362 s on a loaded machine, with ``update_cycles`` 2,606 as released. The
patched bench failed on the release 1.0 RTL in both new runs and nowhere
else. The patched model's self-test and vector check passed.

The register proof of ``scripts/eco_cones.py`` compared 12,866 cut
outputs of the released and the patched netlists: 12,726 equal and 140
changed (``auto_update``, ``u_seq.auto_lane``, ``u_mgmt.host_forward``,
``u_mgmt.host_status[0]`` and ``u_mgmt.out_buffer[0..16][15:8]``), with 9
registers added and none removed. ``make eco1-cones-faults`` plants a
change in one register of the released netlist, which the proof must
name, and fails the unplanted run.

2 Attempts
==========

Both attempts started from the routed top of release 1.0
(``5_3_eco.odb`` of R28, +8.3 ps at SS) and ran in scratch folders. Timing
is on OpenRCX extraction, at SS for setup and at SS and FF for hold.

Attempt 1 copied each changed register's whole fan-in cone from the new
netlist, put each new cell at the mean of its pins, legalized and routed.
The copied cones held the synthesis buffer trees, which became serial
chains across the die, and setup fell to -201.2 ps.

Attempt 2 stops a cone at a net of the new netlist that equals a released
net still in the database under its name. Candidates come from signatures
of 512 random patterns, and each pair used is proven with Yosys (289
proven, 172 refused, in 7 rounds). Buffers are never copied. New cells are
relaxed towards the pins they connect until no cell moves a site, then
legalized with unchanged cells locked, repaired with a 10 ps setup margin
and routed. A second round repairs setup on the first round's extraction
and routes the changed nets again.

===========================  ===========  ===========  ===========  ===========
Figure                       Start        Attempt 1    Attempt 2,   Attempt 2,
                                                       round 1      round 2
===========================  ===========  ===========  ===========  ===========
Setup at SS, WNS             +8.3 ps      -201.2 ps    -62.5 ps     +9.0 ps
Setup at SS, TNS             0            -35,872 ps   -4,048 ps    0
Hold at SS, WNS              +29.7 ps     +29.7 ps     +29.7 ps     +29.7 ps
Hold at FF, WNS              +4.5 ps      not run      +4.4 ps      +4.4 ps
Cone cells copied                         1,213        301
Cells added                               1,222        316          0
Released cells removed                    607          236          0
Cells resized                             0            14           45
Nets routed again                         1,883        705          97
Router violations                         0            0            0
===========================  ===========  ===========  ===========  ===========

The worst path after attempt 2 is a released one (``seq_req_lane[0]`` to
``u_seq.rejects[37]``, +9.0 ps). The first round read +10.9 ps on placement
estimates and +9.2 ps on global routes, but -62.5 ps extracted, with the
worst paths from ``u_mgmt.header`` through the released read mux into new
AO21 and OA211 cells that drive 17 ``out_buffer`` loads each, so only the
extracted figure is used to judge the stage. The repair round resized 45
cells, 30 of them to a faster threshold. The nine flops went into chain 3,
which now has 327 flops, and every chain traced as reported. ``make eco1``
from the cones to the last timing report took 35 minutes on the shared
machine.

3 Open
======

- Neither attempt ran on the routed top of release 1.0.1, which the ECO
  must start from, and neither was followed by the routed repair, the
  finish and GDS stages, the ECO's scan shift, flat timing or sign-off.
- The patch is 301 cells, not a few dozen. Synthesis folds LANE_MANUAL into
  the read mux several levels deep, so no new net equals the released
  read-mux bit, and the equal-net search cannot cut there.
- Hold at FF stays at +4.4 ps, as at the start, with no margin.
- During attempt 2 a scratch run's script was edited while the run read it;
  its database was written before the Tcl error, and the make run that gave
  the figures above was clean.
