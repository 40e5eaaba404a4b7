.. ============================================================================
.. README.rst
.. Table of flow runs and their records
.. ============================================================================

=========
Run Table
=========

Each run below was made by ``make`` from the commit named in its row, with
4 threads (8 for detailed routing). Times are at the slow corner (SS,
0.63 V, 100 C) with OCV derates and uncertainty, on placement parasitics
with ideal clocks before the clock tree, on global-route estimates at
global route, and on extracted parasitics at GDS. Hold is repaired from
the clock tree on, one corner a session. DRC is the detailed router's
count. The whole sign-off runs S01 to S08 are in records r07, r08 and r10
to r13, S09 to S12 (the runs of ``make signoff`` and the release runs of
release 1.0) in record r16, S13 and S15 (the lane's runs for release
1.0.1) in record r17, S16 to S19 (release 1.0.1) and S20 (the release 1.1 ECO) in record r19,
S21 to S29 in record r20, S30 and S31 (the ungated build of release 1.2),
S32 (the lane's run in R40), S33 and S34 (``make signoff`` on R41), S35
to S37 (R42, the lane's release run among them) and S38 to S41 (R44, the
build of release 1.2, with its release runs) in record r22, S42 (the
lane's run in R46) and S43 (the lane's run in R47), S44 and S45 (R48) in record r24, and
their figures in ``signoff.csv``. Area is the standard-cell
area without taps, fill or macros.

=====  =========  ======= ===========  ===========  =======  ========  ===  =========  ============
Run    Level      Commit  Stage        WNS (ps)     TNS      Overflow  DRC  Area um2   Record
=====  =========  ======= ===========  ===========  =======  ========  ===  =========  ============
R01    both       f092561 synthesis    n/a          n/a      n/a       n/a  3,957      r01
R02    rxfe_lane  f092561 placement    +19.1        0        0.099     n/a  4,064      r02
R03    rxfe_lane  fb2fafa placement    +25.2        0        0.099     n/a  3,425      r02
R04    rxfe_top   b6741dd placement    +8.7         0        0.100     n/a  4,471      r03
R05    rxfe_top   fb2fafa placement    +6.5         0        0.099     n/a  4,491      r03
R06    rxfe_lane  9a7dfc4 clock tree   +10.8        0        n/a       n/a  3,512      r05
R07    rxfe_lane  (a)     placement    -280.2       -502.6   0.099     n/a  3,444      r06
R08    rxfe_lane  (a)     clock tree   -374.4       -3,779   n/a       n/a  3,575      r06
R09    rxfe_lane  (a)     clock tree   -8.7         -8.7     0.098     n/a  3,541      r06
R10    rxfe_lane  8f7c4de clock tree   +10.8        0        0.098     n/a  3,541      r06
R11    rxfe_lane  8f7c4de GDS          +12.9        0        n/a       0    3,545      r07
R12    rxfe_lane  fc20964 route        n/a          n/a      n/a       n/a  n/a        r07
R13    rxfe_lane  e7d0617 GDS          +14.3        0        n/a       0    3,545      r07
R15    rxfe_top   e7d0617 placement    +3.0         0        0.099     n/a  4,464      r08
R16    rxfe_top   e7d0617 clock tree   +10.8        0        n/a       n/a  4,771      r08
R17    rxfe_top   7ea37df gl. route    -18.0        -245.3   n/a       n/a  4,795      r08
R18    rxfe_top   51be82e GDS          -29.3        -297.6   n/a       317  4,795      r08
R19    rxfe_top   (e)     detailed     n/a          n/a      0.099     0    4,857      r11
                          route
R20    rxfe_top   (e)     clock tree   n/a          n/a      n/a       n/a  n/a        r11
R21    rxfe_lane  da7c469 GDS          +10.2        0        0.099     0    3,632      r10
R22    rxfe_top   (f)     GDS          +3.0         0        0.099     0    4,842      r11
R23    rxfe_lane  40f9491 GDS          +17.6        0        0.100     0    3,667      r12
R24    rxfe_top   (g)     GDS          +8.1         0        0.099     0    4,947      r13
R25    rxfe_top   (h)     GDS          +10.9        0        0.099     0    4,950      r13
R26    rxfe_top   (i)     GDS          +10.9        0        0.099     0    4,950      r13
R27    rxfe_top   (i)     GDS          +10.9        0        0.099     0    4,950      r13
R28    rxfe_top   709f5cb GDS          +8.3         0        0.099     0    4,958      r16
R29    rxfe_lane  547cb81 GDS          +17.6        0        0.100     0    3,667      r16
R30    both       506d771 gl. route    n/a          n/a      n/a       n/a  n/a        r17
R31    rxfe_top   b9fdd8d gl. route    n/a          n/a      0.225     n/a  n/a        r17
R32    rxfe_top   f58cc22 gl. route    +4.4         0        0.225     n/a  4,861      r17
R33    both       (k)     swap ECO     +4.4         0        0.225     n/a  4,934      r17
R34    rxfe_top   (l)     GDS          +0.1         0        0.225     0    4,946      r19
R35    both       aec30e7 GDS          +0.1         0        0.225     0    4,946      r19
R36    rxfe_top   (m)     GDS          +0.1         0        0.225     0    4,948      r19, r20
R37    both       2f12b59 GDS          +0.1         0        0.225     0    4,948      r20
R38    both       a57397c GDS          +12.9        0        0.236     0    4,931      r22
R39    rxfe_top   (n)     clock tree   n/a          n/a      0.100     n/a  n/a        r22
R40    rxfe_top   ce5e614 detailed     n/a          n/a      0.100     2    5,100      r22
                          route
R41    rxfe_top   (o)     GDS          +10.8        0        0.100     0    4,979      r22
R42    both       (p)     GDS          +10.5        0        0.100     0    4,983      r22
R43    rxfe_top   (q)     routed       n/a          n/a      0.100     n/a  n/a        r22
                          repair
R44    both       (q)     GDS          +10.5        0        0.100     0    4,983      r22
R45    both       (r)     routed       n/a          n/a      0.099     1    4,975      r24
                          repair
R46    both       9d12310 routed       n/a          n/a      0.099     2    4,975      r24
                          repair
R47    both       20b50e7 routed       n/a          n/a      0.099     0    4,984      r24
                          repair
R48    both       d6edd4c GDS          +11.9        0        0.099     0    4,985      r24
=====  =========  ======= ===========  ===========  =======  ========  ===  =========  ============

(g) R24 ran from commit 14063d6 with the shift check of debd05f and the
routing stop and reroute of commit bd52eca (detailed routing was started
again from global routing after the 64-round run stalled on one
violation). (h) R25 is R24 with the routed repair stage of commit
12493cd, which make runs after the swap ECO. Hold is also repaired on
global routes at FF, TT and SS in the lane from R23 on. (i) R26 is R25
with a second round of the repair stage of commit 93b43e9, and R27 R26 with
a third of commit 7881882, each run by hand on the database before; make
applied the stage once up to that commit. R28 is the make run of ``make
signoff`` from commit 709f5cb: the swap ECO and the repair stage, now run
by make in rounds, on the routed database of R24, with every earlier stage
of both levels up to date by content. The WNS of R25 to R27 is the repair
stage's figure at SS on estimates, that of R28 the final stage's at SS on
the flow's extraction (the repair stage read +10.9 ps there too). R29 is
the lane built by make on an empty build folder in a fresh clone; it
equals R23 (record r16).

(j) R30 to R32 (stage "gl. route") are builds from an empty folder that stopped in the top's
global routing: R30 with 18 tracks of overflow in the spine band at
x 240 um, R31 with 4,290 after a region adjustment that multiplied the
routing resources, R32 in the FF hold pass (its figures are the first
global route's, after repair). Their lanes equal R23. (k) R33 is the build
of release 1.0.1 from an empty folder at f58cc22, 3ef4f1f, 3c9c6b5 and
1c80efb, one ``make signoff`` each (record r17); its lane equals R23, and
its top stopped in the routed repair with DRT-1231, so the figures are the
swap stage's at SS on the flow's extraction. Overflow in these rows is the
top's placement overflow; the lane's was 0.100.

(l) R34 is R33's folder continued at 738146c, aec30e7 and 40a42c5: the
top's swap stage and routed repair ran again, and the repair's route that
passed ran from the working copy with the router's iteration limit at 8
instead of 16 (the route ended at 0 violations after the router's
iteration it numbers 8th, so the limit did not act). R35 is ``make
signoff`` from an empty folder at aec30e7, the build of release 1.0.1; its
lane equals R23 and its top equals R34 (record r19). Their WNS is the
finish stage's at SS on the flow's extraction. (m) R36 is R34's route with
the lane-path hold margin of 4aec40d: its swap stage and first repair
round ran by make, its later rounds by hand in its folder with make's
commands, after the session that started it had ended, and its finish and
GDS stages by make at 5a0fbb0, whose changes touch only the ECO (records
r19 and r20). R37 is ``make signoff`` from an empty folder at 2f12b59,
the build of release 1.0.1; its lane equals R23 and its top equals R36
(record r20).

(n) R38 is ``make signoff`` of the ungated RTL of release 1.2 (the fold)
in a fresh clone, with R37's lane copied in (equal by content, not run
again); its top was built from synthesis. R39 is the development of the
gated top's placement and tree stage in a scratch folder on the RTL of
929a7f3 (seven versions of the tree stage, record r22), and R40 is ``make
signoff`` of the gated top at ce5e614 in that folder, resumed at 32c564b
from detailed routing (2 router violations left to the repair pass) and
stopped in the routed repair's first round.

(o) R41 is the gated top with the scan chains reordered by leaf, built from
R40's placement in a copy of R40's folder: ``make top-grt`` at 654a2d8,
then ``make top-gds`` at f15beaf, exit 0 (four rounds of the routed
repair, the last finding nothing). ``make signoff`` on it at ca2cd6f gave
the lane's S33 (SIGNOFF PASS) and the top's S34 (SIGNOFF FAIL on slew at
SS), and flat timing and the top's clock report failed (record r22,
section 11).

(p) R42 is ``make signoff`` in a fresh clone with an empty build folder,
started at ca2cd6f and stopped in the top's swap ECO, then started again
at 80354b9, from which only the swap ECO and the routed repair differ.
Its lane and its top up to detailed routing equal R41's by content (the
routed databases have the same checksum). It reached GDS at 17:26 (four
rounds of the routed repair, the last finding nothing). Its top
sign-off S36 and project checks ran in the same folder at 43315f6 after
the session that started them had ended (record r22, sections 12 and 14).

(q) R43 is ``make signoff`` in a copy of R42's folder at e3866a4, stopped
in its first round of the routed repair. R44 is the same folder at
99f45dc, where the top's swap ECO, routed repair and later stages run
again and the lane is R42's by content. It reached GDS at 22:14, and its
``make signoff`` ended with exit 0 at 23:46 (record r22, section 15).

(r) R45 is ``make signoff`` of c90dd8a in a fresh clone with an empty
build folder, brought to 1b32708 before its sign-off runs (no layout input
changed). It was ended in the first round of the top's routed repair when
its machine was replaced, which also took its build folder. The row gives
its top after detailed routing (one router violation left to the repair
pass). R46 is ``make signoff`` at 9d12310 in a fresh clone with an empty
build folder, on the replacement machine, whose routed repair's first
round left two router violations in three attempts and was in its fourth
when recorded (record r24, sections 5 and 6). The row gives the cell area
after detailed routing. R47 is ``make signoff`` at 20b50e7 in R46's
folder, with the stages up to detailed routing R46's by content; it was
stopped in the second round of the routed repair, and its row gives the
first round's routed database (record r24, section 8). R48 is ``make
signoff`` at d6edd4c in the same folder, where the swap ECO, the routed
repair and every later stage ran again (record r24, section 9).

(a) R07 to R09 ran from the working copy before commit 8f7c4de, which
holds the fixes they led to. (e) R19 and R20 ran in a scratch folder from
the working copy before commit 66dd2f2, on the lane views of R13. (f) R22
ran from the working copy before commit 7e0abbf, with the changes of
section 3 of record r11. R12 was stopped in detailed routing, and a
run from 91cc177 in its tree stage, see record r07.

Overflow is the global placer's final overflow. The testbench and mutant
figures are in record r04. R02 and R04 ran with
FIR_TAPS = 5, R03 and R05 with FIR_TAPS = 3 (record r01).
