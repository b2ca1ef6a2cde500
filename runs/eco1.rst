.. =============================================================================
.. eco1.rst : run record of functional ECO 1 and its sign-off
.. =============================================================================

==================
Gandak-EPB eco1
==================

1 Run
=====

Functional ECO 1 changes the register port of release 1.0 (ID 0x45504202,
NULLIFY_LAT_MAX cleared by a write; Gandak-EPB specification, section 11). It
is built by ``make eco1-signoff`` on release 1.0's routed database, which the
same ``make signoff`` rebuilds first from the released RTL and scripts.

Run eco1 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8
SIGNOFF_JOBS=11`` in a clean clone of commit 9ddb988 with an empty build
folder. It rebuilt release 1.0's layout from the released RTL, built ECO 1 on
it, ran the views and own checks of both levels beside release 1.0's
sign-off run, and then ECO 1's sign-off run, both with the sign-off command's
release bars (the recorded figures of ``runs/signoff.csv`` compared within
their bounds). The clone stood beside the working checkout, so the sign-off
command compared the lock. The run took 2 hours 26 minutes on 15 cores
(03:36 to 06:02 UTC, 986% of one core on average; the largest single process
held 14.7 GB), and ended with exit status 0. CI of the same commit (``.ci/run``
in another clean clone, empty HOME, THREADS=4) ran beside its first 24
minutes and passed every step in 24 minutes 7 seconds, both patches applying
exactly.

The two verdicts::

    SIGNOFF PASS gandak_epb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gandak_epb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The eco1 rows of ``runs/signoff.csv`` were written by a whole sign-off run
with ``--record`` on the ECO's layout at commit 18897b6, whose final DEF has
the same SHA-256 as this run's (a31943305d55...); run eco1 compares them
(record: 17 of 17 items passed).

2 Edit
======

The cone step compares the patched RTL's netlist with release 1.0's final
netlist by random simulation and finds 26 register inputs that differ: the 8
bits of u_counters.latency_max, the 16 bits of u_counters.latency_samples,
and u_regs.rdata_q[0] and rdata_q[1], where the ID constant enters the read
multiplexer. Their cones down to nets that the released netlist already has
are 78 cells. The ECO stage's log::

    FLOW: 78 cells added by the edit
    FLOW: 75 dead cells swept
    FLOW: 96 new cells after the repair
    FLOW: 126118 fillers laid again, 39 gave way
    FLOW: 251 touched nets to route
    FLOW: 0 routing markers and 0 wiring faults after the ECO

The local repair (released cells and nets kept as they are) resized cone cells
and added 18 cells, buffers and inverter pairs on the clear's fan-out to the 24
counter flops. In a trial of the stage without this repair, the clear's x1
gates drove those flops through 115 to 150 ps a stage and the routed paths
from u_regs.write_address_q to latency_samples missed setup by up to 114 ps
at SS. The first cone step drew its random words unbiased, and one cone
then reused a released net that differs from the wanted one only while
latency_samples is saturated at 0xFFFF. The equivalence check of the final
netlist against the patched netlist found it (INCONCLUSIVE, a suspected
difference at latency_samples[14] after 595 s); with words biased toward 1
and 0 the cone takes one more cell, and the check proves the netlists equal.

The changes against release 1.0's final DEF, counted from the two DEFs, are
given in the following table.

=============================  ======  ===========================================
Change                         Count   Cells
=============================  ======  ===========================================
Cells added                    96      78 cone cells and 18 of the local repair
Cells removed                  75      dead gates of the replaced cones
Cells resized                  0
Cells moved                    0
Fill cells removed             39      where the new cells landed
Fill cells added               91      ECO1_FILLER_*, in the gaps left over
Nets routed again              251     every net whose pins changed
=============================  ======  ===========================================

The sign-off command's frozen check holds the ECO's layout against release
1.0's final DEF and confirms the same counts; it counts 349 nets whose wires
differ, since the router also moved some neighbours of the touched nets::

    PASS  frozen       7 of 7 items passed
        ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
        placement 0 changes (frozen.except allows 75 changes, the swept gates)
        clock_tree 0 changes; listed: 0 frozen.except names that match no change
        cells_added 96, cells_removed 75, cells_resized 0, cells_moved 0, nets_rerouted 349
    PASS  goals        5 of 5 items passed
        cells_added 96 (at most 200); cells_moved 0 (at most 0)

The fill cells that gave way are not counted by the check. M8 and M9 hold
only the supply mesh, which the ECO leaves alone; the signal routing of the
ECO stays on M2 to M7.

3 Sign-Off Command
==================

Excerpt of ECO 1's sign-off summary (``signoff run
signoff/gandak_epb_eco1.toml -j 11 --release``), with the notes that bear on
the ECO::

    PASS  lock         3 of 3 items passed, 1 s
            files: 0 of 45 locked files are missing or changed
    PASS  bench        20 of 20 items passed, 240 s
            run/test=registers: BENCH PASS
    PASS  frozen       7 of 7 items passed, 596 s
            note: placement: frozen.except allows 75 changes
    PASS  equiv        6 of 6 items passed, 643 s
            22134 of 22134 registers' next states proved equal to the synthesised netlist
    PASS  lvs          7 of 7 items passed, 838 s
    PASS  rtl          7 of 7 items passed, 1809 s
    PASS  power        8 of 8 items passed, 3027 s
            total: 120.9 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed, 3298 s
    PASS  routing      6 of 6 items passed, 3373 s
            opens: 0 of 98051 signal nets open; shorts: 0; top_layer: 0 nets above M7
    PASS  ir           2 of 2 items passed, 3478 s
            drop/VDD 1.4519 %, drop/VSS 1.5856 % (at most 3)
    PASS  mutants      2 of 2 items passed, 3522 s
    PASS  gatesim      24 of 24 items passed, 3648 s
    PASS  goals        5 of 5 items passed, 0 s
            bench_max_nullify_latency_cycles 10 (at most 12); die_area_um2 44115 (at most 44116)
            cells_added 96 (at most 200); cells_moved 0 (at most 0)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gandak_epb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bench check ran the patched bench's 12 runs, which hold the ECO's new
cases: clears in mid-traffic, during a core reset and in the first cycle
after each reset, and the new ID. The rtl check is the sign-off command's comparison of the final netlist with
the patched RTL; like release 1.0's, it rests 161 of 68,875 compare points on
20,000 random cycles, which the project's equivalence step (section 7)
proves. The mutants check keeps release 1.0's survivors 11, 27 and 28.

4 Timing Against Release 1.0
============================

The sign-off figures of both levels in run eco1 (release 1.0 from
``build/signoff/gandak_epb``, ECO 1 from ``build/signoff/gandak_epb_eco1``;
slack in ps)::

    Figure                       Release 1.0        ECO 1   Change
    Setup, func, SS                  +93.52       +93.52    +0.00
    Setup, func, TT                 +229.03      +228.44    -0.59
    Setup, func, FF                 +274.80      +274.28    -0.52
    Setup, shift, SS               +2579.41     +2577.91    -1.50
    Output setup, pt_out[193], SS   +149.11      +149.74    +0.63
    Hold, func, FF                    +4.52        +4.52    +0.00
    Hold, func, SS                   +20.68       +20.68    +0.00
    Hold, shift, FF                   +3.60        +3.60    +0.00
    Hold, shift, SS                  +19.79       +19.79    +0.00
    Clock latency, largest          +275.08      +275.25    +0.17
    Port skew                        +12.29       +12.61    +0.32
    Cells synthesized                80,409       80,714     +305
    Cells placed                     94,438       94,459      +21
    Registers                        22,134       22,134       +0
    Cell area, um2                 15,410.4     15,411.9     +1.5
    Wire length, um                 719,359      723,328   +3,970
    Vias                          1,011,136    1,013,105   +1,969
    Router markers, DRC                0, 0         0, 0
    Power, TT workload, mW           120.88       120.88    +0.00
    Macro power, mW                   79.52        79.52    +0.00
    IR drop, worst rail, %             1.59         1.59    +0.00
    Timed endpoints                  92,645       92,645       +0
    Nullify latency, largest cycles      10           10       +0

The worst paths of every mode and corner are release 1.0's; the ECO moves
TT and FF setup and the pt_out output setup by about half a picosecond and
shift-mode setup at SS by 1.5 ps, through the load of its new cells on
released nets and the wires that the router redid beside them. Its own paths,
timed by the ECO stage on extracted wires at SS and FF, keep at least
+95.1 ps of setup (u_counters.latency_samples[0] to latency_samples[15]) and
+45.6 ps of hold (latency_samples[3] to itself); the stage's worst slack over
the block is release 1.0's (+79.53 ps setup, +5.87 ps hold in the layout
tool's own timing, before and after the edit). The synthesized cell count
is that of the ECO's own synthesis of the patched RTL, of which only the
changed cones enter the layout. The wire length grows by 3,970 um because
the router redid 349 nets, the 251 touched nets and some neighbours.

5 Release 1.0 Rebuilt
=====================

Release 1.0's layout, rebuilt by the ECO's commits, equals the one built
from commit d629e77 at the same thread count (THREADS=8). In a build of
commit d953529 beside one of d629e77, the final DEF, netlist and SPEF were
byte for byte the same, and the GDS differed only in the time stamps of its
library and structure headers. Run eco1 (commit 9ddb988, a clean clone)
gave the same final DEF again (SHA-256)::

    9d96c2fcbaf8da7302f55157a45a931eb8df0a2586a92f99c43abce616c09823  d629e77   build/gandak_epb/layout/6_final.def
    9d96c2fcbaf8da7302f55157a45a931eb8df0a2586a92f99c43abce616c09823  d953529   build/gandak_epb/layout/6_final.def
    9d96c2fcbaf8da7302f55157a45a931eb8df0a2586a92f99c43abce616c09823  9ddb988   build/gandak_epb/layout/6_final.def (run eco1)

The pass-through stages of that layout lie as the specification now gives
them (section 7.3), both in the upper half of the core::

    stage_north  576 flops  x 34.2 to 170.9 um  y 93.2 to 164.4 um  median y 134.2 um
    stage_south  576 flops  x 34.6 to 171.3 um  y 92.1 to 164.2 um  median y 132.8 um

Their port paths, timed with OpenSTA on the release layout's DEF and SPEF
with the functional constraints, one corner a session, meet with margin::

    SS  setup  pt_out[193]  required 702.86  arrival 551.34  slack +151.52 ps
    FF  hold   pt_out[5]    required 157.99  arrival 227.41  slack  +69.42 ps
    SS  setup  stage_north[17]/D from pt_in                  slack +283.83 ps

So the north-south run from stage 2 to the south pins sits in the 420 ps
output budget and not in the full cycle between the stages, as planned. The
banding is left for the next base layout.

6 Macro Power
=============

The sign-off power reads the macros' Liberty views, which carry an energy of
1.345 pJ for each edge of a clock pin, small pin energies and a leakage of
128.9 uW, and adds the fixed figures of the block's limits (3.0 mW for each
replay SRAM, 1.5 mW for each smaller SRAM). Its instance table on the ECO's
layout gives these macro figures from the views, at TT on the workload::

    u_deskew.g_lane[0..3].u_lane.u_sram.u_macro                fakeregfile_128x64  5.53 to 5.55 mW
    u_segmenter.g_pair[0..1].g_half[0..1].u_sram.u_macro       fakeregfile_128x64  5.52 mW
    u_flit_tx.u_replay_buffer.g_bank[0..3].u_bank.u_macro      fakeram_256x128     2.82 mW

That is 55.5 mW from the views, and with the 24 mW of fixed figures 79.5 mW,
the macro power of both revisions; the IR analysis draws it at the macros'
supply pins.

7 Own Checks and Equivalence
============================

``make signoff`` runs the project's own checks on both levels beside release
1.0's sign-off run (``make level-checks``); for ECO 1 they read the ECO's
final database, netlist, SPEF and views in ``build/gandak_epb_eco1``. Every
step passed in run eco1::

    release 1.0                               ECO 1
    ci_step layout_checks: passed  (414 s)    ci_step layout_checks: passed
    ci_step scan_flush: passed                ci_step scan_flush: passed  (27 s)
    ci_step four_state: passed                ci_step four_state: passed  (2 s)
    ci_step views_readback: passed            ci_step views_readback: passed  (460 s)
                                              ci_step eco1_equivalence: passed  (65 s)

The layout checks of the ECO level, at SS (release 1.0's figure in
brackets)::

    PASS   skew core_clk ss          37.1 ps  limit 80 ps    (37.2)
    PASS   insertion core_clk ss    309.4 ps  limit 350 ps   (309.4)
    PASS   skew cfg_clk ss           17.8 ps  limit 80 ps    (17.6)
    PASS   insertion cfg_clk ss     307.6 ps  limit 350 ps   (307.3)
    PASS   skew rx_lclk0..3 ss       7.9 to 11.7 ps          (the same)
    PASS   insertion rx_lclk0..3 ss  150.0 to 170.2 ps       (the same)
    PASS   gray_delay, 16 buses      98.7 to 106.5 ps        (the same)
    PASS   gray_spread, 16 buses     4.2 to 16.5 ps          (the same)
    PASS   slvt_share                4.1 %  3889 of 94459 cells
    layout checks: PASS

The cfg_clk tree's figures move by a few tenths of a picosecond because the
ECO's new cells load the register block's wires; its buffers and flops are
release 1.0's.

The four-state simulation of the patched RTL reads the new ID after reset::

    checked 408 cycles, 0 with unknown control outputs
    register 0x000: rdata 45504202 rresp 00
    BENCH PASS

The views readback of the ECO's views (LEF, Liberty for SS, TT and FF,
netlist, SPEF, GDS, the SDC of both modes, pin order and scan order)::

    corners: 1554 delay arcs in all three views, 0 not ordered SS > TT > FF
    arcs ss: late output largest difference +0.55 ps at pt_out[114] (block 473.8 ps)
    arcs ff: late output largest difference +0.52 ps at pt_out[65] (block 277.0 ps)
    arcs ff: hold largest difference -0.20 ps at rx_data3[28] (block 87.9 ps)
    pin order: PASS, 0 misses
    scan order: PASS, 0 misses
    views readback: PASS, 0 misses

Each Liberty view is written in a session of its own that loads the three
corners' libraries and times the one named; the readback times the block in
a session with that corner's libraries alone, so a fast view that carried
slow delays would miss by far more than the 2 ps allowed.

The equivalence of the ECO's final netlist with the patched RTL
(``make equiv-final`` on the ECO level) goes in two proofs, the patched RTL
against the ECO's synthesized netlist and that netlist against the final
netlist ``layout/6_final.v`` (the step's label says placed)::

    equivalence RTL to synthesized: EQUIVALENT, exit 0, 46 s
    equivalence synthesized to placed: EQUIVALENT, exit 0, 15 s
      assumes inputs held at constants: scan_en=0, scan_mode=0
      assumes boxes, compared at their pins alone: 12

Both proofs hold scan_en and scan_mode at 0; the chains are checked by the
scan flush. On the release level the same steps passed, and the layout
check gave run signoff-7's figures (core_clk skew 37.2 ps and insertion
309.4 ps, cfg_clk 17.6 ps and 307.3 ps, at SS).

8 Scan
======

The ECO adds no flop. The 16 chains, their order and the scan order view are
release 1.0's, and the scan flush of the ECO's final netlist passes through
every chain. No test coverage is lost to the chains.

9 Picture
=========

``eco1.png`` shows the whole die with the 96 new cells in red and the
released cells grey, and ``eco1-zoom.png`` the box that holds them. The new
cells lie in the lower middle of the core, near the counters and the register
block.

10 Not Checked
==============

* The ECO changes the base layers at its new cells. A metal-only version was
  not attempted, since release 1.0 has no spare cells (specification,
  section 11.3).
* The testbench checks the count of latencies after each clear exactly, but
  the largest value only against its own estimate from the lane pins, which
  is about 55 to 70 cycles against measured latencies of 7 to 10. A monitor
  that restarted the age of a waiting start at the clear would pass it.
* The counts are exact only where a frame is surely cut-through (the fcs
  run and the frame after the cfg reset); in the resets run before the cfg
  reset only a range is checked.
* Which answer the clear right after the core reset got, SLVERR or OKAY, is
  accepted either way and not logged.
* No ATPG was run; scan is held to the chains' flush, as for release 1.0.
* The random simulation of the cone step is no proof; the equivalence check
  of the final netlist is (section 2).
