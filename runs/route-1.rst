.. =============================================================================
.. route-1.rst : first full pass to GDS and sign-off
.. =============================================================================

=================================================
Run Record: First Full Pass to GDS (route-1/2)
=================================================

1 Setup
=======

The placed design of the frozen RTL (commit 9048262, the segmenter's
nullify fix) is taken through the stages added for this pass: clock trees,
routing, an ECO on the extracted routed design, the final database with its
SPEF, the GDS merge and the timing views, one corner a session. The sign-off
command then judges the routed design in func and shift mode. All figures
below are at the slow corner (SS) unless named otherwise; the runs used 8
threads.

2 Clock Trees
=============

The first tree, built with the SRAM clock pins on their nets, hung each SRAM
on a leaf of the register tree by the nearest register. That choice picked a
lane clock's gated leaf for a deskew SRAM (-462 ps of setup at its write
address) and loaded a replay SRAM's pin through 97 ps of wire (-52 ps of
hold at the fast corner). The tree script now takes the SRAM clock pins off
before the tree is built and gives each its own buffer, driven from the net
above the nearest leaf of the same root. cfg_clk's registers were 108 ps
ahead of core_clk's at SS; BUFx12 cells at its root are added until the gap
is under half a buffer's delay, which took 5 buffers in route-1 (gap 6 ps)
and 4 in route-2 (9 ps).

The router's own timing aim, which adds an allowance for crosstalk that the
sign-off timing does not make, asked for 18,561 hold buffers after the tree
and still missed hold. Repair with plain table timing met hold with 7,286
buffers in route-1 and 7,906 in route-2.

3 Routing
=========

The first detailed route left 366 markers, all at x = 156.8 um on M4: the
pins of the two staging SRAMs placed in R0, whose M4 obstruction starts 76 nm
from the pin edge. With every staging SRAM mirrored like the others the route
closed with no marker and no wiring fault, and stayed so through the ECO.

4 route-1 and its Sign-off
==========================

=============================  ======================================
Figure                         route-1 (commit 4429508)
=============================  ======================================
Placed cells (no fill, taps)   96,203, SLVT 841 (0.9%)
Registers                      22,129
Utilization, final             56%
Router markers, wiring faults  0, 0
Setup WNS after the ECO        +41.3 ps
Hold WNS after the ECO         +8.0 ps
core_clk insertion, skew       337.3 ps, 41.7 ps (own check)
Gray buses, delay and spread   95 to 110 ps, 2 to 22 ps (own check)
Power at the workload          120 mW (sign-off power check)
=============================  ======================================

The whole sign-off run was stopped after 1 h 45 min, once the layout that
its findings called for was built; the checks that had finished gave the
following lines.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 945 ports meet logic with no buffer or pad between
   PASS  slack        36 of 36 items passed
   PASS  bench        19 of 19 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 7.7751 % (at most 3), 54.4 mV at sram_clock_buffer_18
           fail drop/VSS: 15.41 % (at most 3), 108 mV at u_deskew.g_lane[1]...u_macro
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       25 of 25 items passed
   PASS  routing      6 of 6 items passed

Diagnosis and fixes, all in route-2:

* Port buffers: the flow placed no cell between a port and the logic.
  Placement now buffers every switching port, and the two test inputs, which
  case analysis holds and the port buffering leaves out, by hand.
* IR drop: the drop was even across the core (VSS median 54 mV, VDD 27 mV),
  so the grid rather than one spot was at fault. The feed points were two
  rows of six per net, 85 um apart, and the VSS points lay 16 um east of the
  VDD points, which made the west worse for VSS. The M5 straps that join the
  rails now come every 5.4 um instead of 10.8, the M8 and M9 mesh every 10 um
  instead of 20, and the feed points model a 40 um bump array with VDD and
  VSS alternating (Gandak-EPB specification, section 7.4).

.. image:: route-1.png

5 route-2
=========

=============================  ======================================
Figure                         route-2 (commit 760878f)
=============================  ======================================
Placed cells (no fill, taps)   96,649, SLVT 2,396 (2.5%)
Port buffers                   953 input, 765 output, 2 test inputs
Utilization, final             56%
Router markers, wiring faults  0, 0
Setup WNS at global route      +59.7 ps
Setup WNS, hold WNS, final     +71.8 ps, +5.2 ps, TNS 0
Scan flush                     16 of 16 chains pass
=============================  ======================================

.. image:: route-2.png

The sign-off of route-2, made by ``make signoff`` from a clean checkout of
commit 760878f, is recorded in section 6.

6 signoff-2: make signoff from a Clean Checkout
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
760878f with an empty build folder: the flow rebuilt route-2 (its final DEF
equal byte for byte to the working build's), wrote the views, and the
sign-off command judged the routed design in func and shift mode. Its verdict
and the failing items:

.. code-block:: text

   SIGNOFF FAIL gandak_epb (not signed off): 20 passed; failed: gatesim, ir,
     drc, clocks, sdc, constrained, exceptions; not applicable: lock, frozen,
     antenna, rebuilt, levels, faults, record
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.3051 % (at most 3), 23.1 mV at _100607_ (144.045, 94.77)
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones:
             BENCH FAIL 60000000 ns: watchdog: the run did not finish
   FAIL  drc          3 of 6 items passed
           fail rule/M6.W.2: 352 of 'Max. vertical width of M6 : 640nm'
           fail rule/V1.S.2: 418 of 'Min. corner-to-corner spacing between two V1 instances'
           fail rule/V7.M7.EN.1: 74 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
   ERROR sdc, exceptions, clocks, constrained
           error run: openroad had not finished after 60 minutes

The lock check reads N/A in the clone, which has no locked copy beside it to
compare; in the working repository it passes. The checks that passed include
lvs, equiv, rtl, crossings, structure, electrical (13 of 13, with the port
buffers), slack (36 of 36: setup +80.0 ps in func at SS and +2.6 ns in
shift, hold +5.4 ps at FF), bench (11 runs, line rate 100%, largest nullify
latency 12 cycles), coverage (99.2% of lines, 97.8% of branches), mutants
(26 of 30 and 17 of 20), power (121 mW at the workload), routing (0 router
violations) and goals. The own checks that followed in ``make signoff`` all
passed: check-layout (the figures of route-2 in the README's table), the scan
flush (16 of 16 chains) and the four-state check (408 cycles, no unknown
control output). make signoff took 95 minutes and exited 1 on the sign-off
verdict.

Diagnosis:

* gatesim: the RTL bench built with random initialization of every variable
  stalls the same way, before deskew aligns, and passes from all zeros. The
  cause is the bench's case_loaded flag, which had no initial value: started
  at 1, it let the lane clock generators read their periods before the case
  was loaded, so the lane clocks ran at random periods and no block arrived.
  Four-state simulation hides it, since a wait on X does not pass. The bench
  holds the flag low since commit ef0d7f8; no RTL register was at fault.
* drc: the M6 and V7 markers lie at the crossings of the grid's M5 straps
  with the M8 straps, where the M5 to M8 via stack leaves an M6 pad as tall
  as the 1.6 um M8 strap. A trial grid with M6 and M7 straps, each via
  joining two straps, is being judged. The V1 markers cluster in the core
  around (220, 40), (100 to 140, 60) and (120 to 160, 100 to 120) um and are
  not yet diagnosed.
* ir: the worst cell stands in the 14 um channel between the staging SRAM
  columns, where logic and the SRAM inputs' hold buffers are dense.
* The timing audit ran into its 60-minute time-out while the CI run and a
  layout trial shared the machine; on route-1 it passed. The configuration
  now sets patience = 3.

7 route-3 and gatesim-3
=======================

route-3 is the layout of commit 24e8b83, whose grid adds 0.288 um M6 straps
every 5.4 um and 0.544 um M7 straps every 10 um, so that each via joins two
straps of adjacent layers. It routed with no marker and no wiring fault.
The sign-off command judged it with ``--only drc,grid,power,ir``:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  power        8 of 8 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.241 % (at most 3), 22.7 mV at sram_clock_buffer_18 (144.234, 81.27)
   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.2: 430 of 'Min. corner-to-corner spacing between two V1 instances'
           note: the deck ran on 92 of the die's 459 windows

The M6 width and V7 enclosure rules no longer fail. The straps take tracks
on M6 and M7, and flow setup slack fell from +71.8 ps to +28.4 ps; hold is
+6.0 ps. The own layout checks pass: core_clk skew 42.9 ps and insertion
345.9 ps, cfg_clk 17.1 ps and 320.9 ps, lanes 6.0 to 16.2 ps and 163.8 to
203.1 ps, Gray buses 96 to 115 ps and 0.8 to 19.1 ps, utilization 55.9%,
SLVT 1.6% (1,513 of 96,566 cells). The rest of the sign-off checks have not
been run on route-3.

.. image:: route-3.png

gatesim-3 ran the gate-level check alone (``--only gatesim``) on the
route-2 netlists with the bench of commit ef0d7f8: 22 of 22 items passed,
from three random starts and from all ones on both the synthesized and the
final netlist. The one failing item was the pending row, which that commit
had not yet removed.
