.. =============================================================================
.. signoff-8.rst : run record of release 2.0 and its sign-off
.. =============================================================================

======================
Gandak-EPB signoff-8
======================

1 Run
=====

Release 2.0 is revision 1.1's function, now in the RTL, on a new base layout
with release 1.0's pins and outline, spare cells for metal-only ECOs, the
pass-through stages in bands under their pins, and hold held at a chip's top
that times the block flat (Gandak-EPB specification, sections 7.3, 7.5 and
8). Its layout is route-11.

Run signoff-8 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8
SIGNOFF_JOBS=14`` in a clean clone of commit 3044e04 with an empty build
folder, beside the working checkout, so that the sign-off command compared
the lock. It built the layout, the views and the own checks one after the other, then ran the sign-off command alone, and ended with exit status 0 after 1 hour 21 minutes on 15 cores.

Its verdict::

    SIGNOFF PASS gandak_epb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of ``runs/signoff.csv`` were written by run signoff-8a, a whole
sign-off run with ``--record`` (``signoff run signoff/gandak_epb.toml -j 14
--record``) on route-11 in the working checkout at the build inputs of commit
3044e04, which gave SIGNOFF PASS (28 checks, the record written and not
compared) in 62 minutes. Run signoff-8 rebuilt route-11 with the same final DEF (SHA-256 2923e63d5d8c...) and the same pictures, and its record check compared the 17 recorded figures within their bounds.

CI of commit 3044e04 (``.ci/run`` in another clean clone with an empty HOME,
THREADS=4) ran beside the first minutes of run signoff-8, while its layout
was built and before its sign-off command started. CI of commit 3044e04 in a clean clone with an empty HOME, at THREADS=4 beside the layout steps of run signoff-8, passed every step in 19 minutes 35 seconds (placement step 110 s, equivalence 58 s, floorplan check 8 s, spare report and self-test on the placed layout 43 s).

2 Plan and Review
=================

The plan for spares, bands and hold was written into the specification and
read by a reviewer with no part in it before the first layout run (design
review, section 6). Its three high findings changed the placement script
before any layout: the cluster search over every row (S1), clusters over
three rows to fit the replay channels (S2), and spare flops left out of the
floorplan check's chain count (S3). S4 and S5 gave the clusters over the
register block and counters a larger mix and a wider box, B1 let repair
buffers on the port paths join their band, and H1 added 20 ps of hold margin
between core_clk and cfg_clk.

3 Layouts
=========

route-11a, the first layout, placed its pins with the pin placer, as release
1.0 had. Its LEF, compared with release 1.0's LEF built at commit 9ddb988,
differed at 502 of the 1,736 signal pins (``scripts/pin_map.py compare``): the
placer, given revision 1.1's netlist, moved the west, east and south pins
that it places by side, while the pt_in, pt_out and clock pins, which the
script placed by formula, stayed. route-11 places every signal pin from the
pin map written from release 1.0's LEF (design review, P1), and its LEF
equals release 1.0's::

    outline  reference 264.384 x 166.86 um, new 264.384 x 166.86 um
    pins  reference 1738, new 1738; signal pins 1736 compared, 1736 equal in direction, layer and rectangles
    PINS PASS

The pins placed from the map also made the placement easier to time: the
flow's setup slack after placement rose from +76.1 to +91.1 ps, and after the
final stage from +59.0 to +78.7 ps. Both layouts routed with 0 markers. The
global route kept 111 gcell edges over the capacity that the layer
adjustments leave it, by 114 tracks in all, each edge with free tracks left,
against 15 in release 1.0. The flow's stage figures of route-11 are given in
the following table (func mode, SS, setup; hold at the worst corner).

==================  ============  ==========  =============================
Stage               Setup         Hold        Note
==================  ============  ==========  =============================
Placement           +91.1 ps      n/a         ideal clocks
Clock trees         +19.1 ps      +5.4 ps     after repair
Global route        +66.1 ps      +6.9 ps     after repair
ECO                 +78.7 ps      +5.8 ps     extracted wires
Shift hold repair   n/a           -3.8 ps to  shift constraints, 1,179
                                  +8.7 ps     hold buffers
Final               +78.7 ps      +8.7 ps     func constraints
==================  ============  ==========  =============================

The 20 ps of hold margin between core_clk and cfg_clk raised the tree stage's
hold buffers from 6,068 in release 1.0 to 6,921.

4 Sign-Off Command
==================

Excerpt of the sign-off summary of run signoff-8a, with the notes that bear
on release 2.0::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  bench        20 of 20 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 447 s
    PASS  slack        36 of 36 items passed, 921 s
            setup/func/SS 0.088651 ns, u_segmenter.u_admit.start_q$_DFF_P_/QN to u_counters.count[30]$_DFF_P_/D
            hold/func/FF 0.008121 ns, u_deskew.g_lane[0].u_lane.u_la_ahead.g_queue[0].held[38]$_DFF_P_/QN to ...g_queue[1].held[38]$_DFF_P_/SI
            output_setup/func/SS 0.23505 ns, u_passthrough.stage_south[314]$_DFF_P_/QN to pt_out[314]
    PASS  lvs          7 of 7 items passed, 1064 s
    PASS  rtl          7 of 7 items passed, 1833 s
            registers 21973 of 22134 registers' next states proved equal to the RTL
    PASS  power        8 of 8 items passed, 2154 s
            total 123.9 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 2562 s
            drop/VDD 1.4917 % (at most 3), drop/VSS 1.6097 % (at most 3)
    PASS  routing      6 of 6 items passed, 2860 s
            opens 0 of 102478 signal nets open; rules 0 violations
    PASS  gatesim      24 of 24 items passed, 2956 s
    PASS  drc          3 of 3 items passed, 3051 s
            note: 110526 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3137 s
            all 90 % (at least 85), 27 of 30 caught; control 100 % (at least 70), 20 of 20 caught
    PASS  clocks       25 of 25 items passed, 3714 s
            slew/func/TT 24.806 ps (at most 60); port_skew/func/SS/core_clk 0.010472 ns (at most 0.05)
    PASS  goals        3 of 3 items passed, 0 s
            bench_line_rate_pct 100; bench_max_nullify_latency_cycles 10 (at most 12); die_area_um2 44115
    SIGNOFF PASS gandak_epb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spare cells needed no entry in the configuration: the structure, rtl,
equiv and gatesim checks pass with the 1,351 spares and their open outputs,
and the constrained check finds no unconstrained endpoint at the spare
flops, whose D, SI and SE are tied. The bench's 12 runs took 31.1 s of the 40
s allowed in run signoff-8a, beside no layout or views run. In run signoff-8 they took 30.2 s, with its bench check at 159 s of the run and no layout or views run beside it.

5 Timing
========

The worst path of each check, mode and corner in run signoff-8a is given in
the following table, in ns.

======  ======  ============  =============  =========  ============
Mode    Corner  Setup         Output setup   Hold       Output hold
======  ======  ============  =============  =========  ============
func    SS      +0.0887       +0.2351        +0.0286    +0.0856
func    TT      +0.3377       +0.2936        +0.0161    +0.0578
func    FF      +0.3721       +0.3277        +0.0081    +0.0399
shift   SS      +2.6852       +2.6266        +0.0286    +0.0853
shift   TT      +2.7586       +2.7213        +0.0161    +0.0580
shift   FF      +2.7982       +2.7765        +0.0081    +0.0404
======  ======  ============  =============  =========  ============

The worst setup path runs from the segmenter's admission register into a
counter bit (u_counters.count[30]), +88.7 ps at SS, against +93.5 ps in
release 1.0.
The worst hold paths are scan paths between look-ahead registers of deskew
lane 0 (+8.1 ps at FF in both modes, against +3.6 ps in shift mode and +4.5
ps in func mode in release 1.0). The worst func output setup is now pt_out,
+235.1 ps at SS, against +149.1 ps in release 1.0. Release 1.0's and release
1.1's figures are those of run eco1.

5.1 Hold Both Ways
------------------

``make hold-report`` times the final layout in one session for each mode and
corner, with the inputs of a gate that carry one signal timed together (the
router's default, as a flat top may) and apart (as sign-off does), and gives
the worst hold and the number of endpoints within 20 ps of a miss. Its
figures are given in the following table. The router's extraction reads
+8.65 ps where sign-off's reads +8.12 ps.

======  ======  =============  ==========  =====================
Mode    Corner  Together       Apart       Under 20 ps, both ways
======  ======  =============  ==========  =====================
func    SS      +28.43 ps      +28.43 ps   0 and 0
func    TT      +15.96 ps      +15.96 ps   345 and 345
func    FF      +8.65 ps       +8.65 ps    15,278 and 15,247
shift   SS      +28.43 ps      +28.43 ps   0 and 0
shift   TT      +15.96 ps      +15.96 ps   345 and 345
shift   FF      +8.65 ps       +8.65 ps    15,320 and 15,271
======  ======  =============  ==========  =====================

The worst paths pass through no gate with joined inputs, so the worst figure
is the same both ways; 31 endpoints in func mode and 49 in shift mode come
within 20 ps of a miss only when joined inputs are timed together. Before the
shift hold repair the shift-mode hold was -3.83 ps; the repair added 1,179
hold buffers and ended at +8.65 ps.

6 Pass-Through Bands
====================

Each band spans x 35.586 to 169.182 um, less the clock gap from 125.712 to
138.696 um, in 16 rows: the north band at y 160.380 to 164.700 um and the
south band at y 2.160 to 6.480 um. The floorplan check finds 576 of 576
stage_north flops at y 160.38 to 164.43 um and 576 of 576 stage_south flops
at y 2.43 to 6.48 um, each in its band, where release 1.0 had both stages at
y 92 to 164 um. Three repair buffers on the pt_out side joined the south
band. The three path groups (``make band-paths``, each joined gate input
timed on its own arc) are given in the following table.

=============================  ============  ==========  ============  ==========
Path group                     Setup, SS     Hold, SS    Setup, FF     Hold, FF
=============================  ============  ==========  ============  ==========
pt_in to stage_north           +314.9 ps     +518.8 ps   +369.6 ps     +518.4 ps
stage_north to stage_south     +622.7 ps     +109.4 ps   +791.7 ps     +50.4 ps
stage_south to pt_out          +221.0 ps     +46.5 ps    +318.4 ps     +22.4 ps
=============================  ============  ==========  ============  ==========

7 Spare Cells
=============

The spare report of route-11 (``make spare-report``) is given in the
following table; the clusters are 51 on the 30 um grid, 14 over the
register block and 8 over the counters.

=====  ===================  =====  =================  ================  ================
Kind   Cell                 Count  Largest, any cell  Register block    Counters
=====  ===================  =====  =================  ================  ================
nand2  NAND2x1              190    29.40 um           12.88 um          11.42 um
nor2   NOR2x1               190    29.57 um           12.99 um          12.12 um
aoi21  AOI21x1              73     29.59 um           12.99 um          12.23 um
oai21  OAI21x1              73     29.56 um           13.10 um          12.50 um
aoi22  AOI22x1              73     29.51 um           13.26 um          11.91 um
oai22  OAI22x1              73     29.81 um           13.04 um          12.34 um
ao22   AO22x1               146    29.46 um           12.74 um          11.99 um
inv    INVx2                168    29.24 um           12.99 um          12.01 um
buf    BUFx4                73     29.46 um           13.01 um          12.53 um
flop   SDFHx1               146    28.78 um           12.58 um          11.83 um
tiehi  TIEHIx1              73     29.54 um           13.39 um          12.04 um
tielo  TIELOx1              73     29.65 um           13.34 um          12.20 um
=====  ===================  =====  =================  ================  ================

The limits are 40 um from any of the 98,789 placed cells and 20 um from the
registers of the register block and the counters. The 1,351 spares take
167.6 um2, 1.05% of the standard-cell area, and 1.62 uW of leakage at TT,
0.67% of the standard cells' (the kit's TT Liberty, the mean of each cell's
leakage states). The spare flops are clocked by core_clk, and by cfg_clk in
the 14 clusters over the register block, and are on no scan chain.

8 Own Checks
============

Every own check passed on route-11 in the working checkout, with these
lines::

    layout checks: PASS  (skew core_clk 31.1 ps, insertion 277.5 ps at SS)
    scan flush: PASS     (16 chains, 22,134 flops)
    BENCH PASS           (four-state: 408 cycles, 0 with unknown control outputs, ID 45504202)
    views readback: PASS, 0 misses
    SPARE PASS
    HOLD PASS
    PINS PASS
    band paths: PASS

Each new check was seen to fail on a bad input: the spare report's self-test
removed the five clusters round u_classifier.fr_data[26] (a cell 45.49 um
from a NAND2), moved a spare input off its tie and connected a spare output,
and each failed for its reason; the hold summary failed on a bound of 1,000
ps and on a report with an unparsed line; the pin map comparison failed on
route-11a's LEF (502 differences) and on that LEF with pt_in[0] moved by 48
nm as well (503);
the band check failed on a placed DEF with one stage_north flop moved out of
its band; and the band path check failed on a report with one slack made
negative. The equivalence of the placed netlist, spares included, proved in
44 s and 8 s. In run signoff-8 every own check passed again: layout checks, scan flush, four-state check, views readback, spare report, hold report, pin map and band paths.

9 Picture
=========

The layout of route-11, registers coloured by unit (``runs/signoff-8.png``):

.. image:: signoff-8.png

The spare clusters in red and the stages in their bands
(``runs/signoff-8-spares.png``):

.. image:: signoff-8-spares.png

The clock trees (``runs/signoff-8-clock.png``). All three pictures are made
by ``flow/picture.tcl`` from the final DEF.

.. image:: signoff-8-clock.png

10 Not Checked
==============

* No metal-only ECO was made on release 2.0's spares, so the plan's wire
  delays and the mix are derived and measured as distances, not shown by a
  change and its sign-off.
* The worst hold paths pass through no gate with joined inputs; the largest
  difference between the two ways at any single endpoint was not measured,
  only the counts within 20 ps.
* Release 1.0's and release 1.1's figures were not measured again; they are
  those of runs signoff-7 and eco1.
* The SRAM macros have typical views only, so their paths and power are
  estimates.
