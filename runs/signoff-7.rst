.. =============================================================================
.. signoff-7.rst : run record of the release sign-off run on commit d629e77
.. =============================================================================

=====================
Gandak-EPB signoff-7
=====================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit
d629e77 with an empty build folder: synthesis, layout, views, the sign-off
command on the routed design in func and shift mode, and the own checks. The
run took 94 minutes on 15 cores; for its first 18 minutes CI of the same
commit ran beside it at 4 threads. The clone stood beside the working
checkout, so the sign-off command compared the lock (lock: 2 of 2 items
passed). The layout picture is ``signoff-7.png`` and the clock trees
``signoff-7-clock.png``.

The commits since run signoff-6 (5b8346d) change no RTL, constraint or layout
setting: the router's own commands are called through the tool hooks, the
timing views are written with the inputs of a gate that carry one signal
timed one arc at a time (section 4), and the deskew occupancy monitor is
added to the tests. The final DEF of this run is byte for byte that of the
layout of signoff-6's revision built in the working checkout, and the
figures recorded in ``signoff.csv`` are unchanged (the file was rewritten
with the same content).

2 Sign-off Command
==================

Excerpt of the sign-off command's summary::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    6 of 6 items passed, 338 s
    PASS  slack        36 of 36 items passed, 649 s
    PASS  equiv        6 of 6 items passed, 669 s
    PASS  lvs          7 of 7 items passed, 686 s
    PASS  bench        20 of 20 items passed, 1115 s
    PASS  rtl          7 of 7 items passed, 1815 s
    PASS  power        8 of 8 items passed, 2064 s
    PASS  ir           2 of 2 items passed, 2846 s
    PASS  routing      6 of 6 items passed, 3525 s
    PASS  clocks       25 of 25 items passed, 3698 s
    PASS  sdc          27 of 27 items passed, 3701 s
    PASS  drc          3 of 3 items passed, 4127 s
    PASS  gatesim      24 of 24 items passed, 4248 s
    PASS  mutants      2 of 2 items passed, 4464 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS gandak_epb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack items (func mode unless named)::

    setup/func/SS        0.09352 ns  u_segmenter.la_d_seen[11] to u_segmenter.u_ct.e_slack[0][8]
    hold/func/SS         0.020677 ns
    hold/func/FF         0.00452 ns  u_flit_tx.u_pack.word_data[56] to replay bank 0 wd_in[56]
    setup/shift/SS       2.6764 ns   s_axil_awvalid to u_regs.write_data_q[1]
    output_setup/shift/SS 2.5794 ns  replay bank 3 rdata[125] to scan_out[8]
    hold/shift/FF        0.003602 ns lane 2 elastic buffer, rd_gray[2] to its synchronizer

Power and IR drop::

    total       120.9 mW on the run test=workload, mode func, corner TT
                (macros 79.5, sequential 22.8, clock 9.7, combinational 8.9, leakage 1.74)
    drop/VDD    1.4519 % (at most 3), 10.2 mV at u_deskew.g_lane[3].u_lane.u_sram.u_macro
    drop/VSS    1.5856 % (at most 3), 11.1 mV at u_deskew.g_lane[0].u_lane.u_sram.u_macro

Mutants, coverage and the bench::

    mutants all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    mutants control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    lines            99.205 % (at least 90), 1996 of 2012 covered
    branches         97.829 % (at least 90), 856 of 875 covered
    bench            line rate 100 %; nullify latency 9 cycles (8 to 10 over the runs)

The bench's recorded nullify figure is 9 cycles; the largest measured
latency, as section 4.7 of the Gandak-EPB specification counts it, is 10 cycles, in
the nullify_probe run (cut-through frames with bad FCS behind frames whose
last chunks leave deskew with few gaps, run record bench-6) and the
neighbours run, both on the RTL and in the gate-level runs of the final
netlist from every start state, against the bound of 12::

    bench   run.test=fcs,case=nullify_probe  nullify latency: register 10 cycles over 2304 samples
    bench   run.test=fcs,case=neighbours     nullify latency: register 10 cycles over 998 samples
    gatesim final, both runs, seed1 to seed3 and ones: FIGURE nullify_latency_cycles 10
    gatesim final, the other ten runs: 8 or 9 cycles

Survivors 11, 27 and 28 remain, as in run signoff-6 (run record bench-5,
section 4). Cells: 80,409 synthesized, 94,438 placed; 22,134 registers;
wire length 719,359 um; no router or judged DRC marker.

3 Own Checks
============

Layout checks, scan flush, four-state check and views readback pass::

    ci_step layout_checks: 285 s   passed
    ci_step scan_flush: 16 s       passed
    ci_step four_state: 0 s        passed
    ci_step views_readback: 287 s  passed

Clock trees at SS (insertion, skew) and FF (insertion)::

    core_clk   309.4 ps  37.2 ps   192.9 ps
    cfg_clk    307.3 ps  17.6 ps   195.2 ps
    rx_lclk0   170.2 ps  11.7 ps   103.8 ps
    rx_lclk1   150.0 ps   8.1 ps    92.4 ps
    rx_lclk2   152.6 ps   8.9 ps    94.5 ps
    rx_lclk3   156.7 ps   7.9 ps    96.0 ps

Gray buses (largest delay, spread of the bits' arrivals), SS; FF::

    lane0 rd_gray  104.4 ps  12.0 ps;  53.7 ps  6.9 ps
    lane0 wr_gray   99.1 ps   4.5 ps;  50.5 ps  2.2 ps
    lane1 rd_gray  102.8 ps  10.3 ps;  53.2 ps  5.9 ps
    lane1 wr_gray  101.2 ps   6.0 ps;  51.7 ps  3.0 ps
    lane2 rd_gray  101.3 ps  16.5 ps;  51.3 ps  8.2 ps
    lane2 wr_gray  101.9 ps  10.0 ps;  51.7 ps  4.8 ps
    lane3 rd_gray  106.5 ps  12.6 ps;  54.9 ps  7.2 ps
    lane3 wr_gray   98.7 ps   4.2 ps;  50.1 ps  1.8 ps

    PASS   utilization   55.5 %  cells 15598 + macros 7865 um2 over core 260.06 x 162.54 um
    PASS   slvt_share     4.1 %  3857 of 94438 cells

Scan chains: 16, core_clk chains of 1,711 and 1,712 flops, cfg_clk 924,
each lane 595; 22,134 flops on chains and in the netlist; the flush passes.

Views readback::

    corners: 1554 delay arcs in all three views, 0 not ordered SS > TT > FF
    arcs ss: setup largest difference -0.17 ps at rx_valid3 (block -60.6 ps)
    arcs ss: hold largest difference -0.57 ps at rx_data3[40] (block 129.2 ps)
    arcs ss: late output largest difference +0.55 ps at pt_out[114] (block 473.7 ps)
    arcs ss: early output largest difference -0.38 ps at pt_out[203] (block 411.9 ps)
    arcs tt: hold largest difference -0.31 ps at rx_data3[26] (block 97.8 ps)
    arcs ff: hold largest difference -0.20 ps at rx_data3[28] (block 87.9 ps)
    views readback: PASS, 0 misses

4 Readback Miss of signoff-6: Cause and Fix
===========================================

The four inputs whose hold arcs were 9.8 to 10.9 ps too large at SS in run
signoff-6 (s_axil_wstrb[1], s_axil_wstrb[2], s_axil_wdata[1],
s_axil_awaddr[10]) were compared with the inputs that agreed: each of the
four drives, through its input buffer, two inputs of one gate (A2 and A3 of
an AO32x1, for example ``_105468_`` for s_axil_wstrb[2]), while the others
drive one input. No other port's arc differed by more than 0.4 ps.

A two-register test netlist (``tests/cases/joint_inputs``), one AO32 with
A2 and A3 joined and one with them apart, was timed with the same SS
libraries and constraints in the router and in OpenROAD, whose timer the
sign-off command runs (``tools/joint_inputs.tcl``). Hold of the port into
each register, the negative of its slack with no input delay::

    joint_inputs joined   port a  hold    5.32 ps     router, its default
    joint_inputs joined   port a2 hold   -3.44 ps
    joint_inputs apart    port a  hold   -4.78 ps     router, joint inputs off
    joint_inputs apart    port a2 hold   -3.44 ps
    joint_inputs timer    port a  hold   -4.78 ps     OpenROAD
    joint_inputs timer    port a2 hold   -3.44 ps

The router takes inputs that carry one signal as switching together (two
pull-up devices in parallel), which makes the joined gate's falling arc
15.2 ps where OpenROAD gives 25.2 ps. Its timing models follow its own
timing, so the models' hold arcs were larger by about as much, while the
readback's block timing, like sign-off, times each input on its own arc.

The fix: the views are written with the router's joint-input timing off
(the hook ``time_joint_inputs_apart`` in ``flow/views.tcl``), so that the
models describe the block as sign-off times it. The layout steps keep the
router's default, under which hold through such gates reads a little more
pessimistically than sign-off's. The readback tolerance is unchanged.
Rewritten on the same routed design, the views agreed within 0.57 ps on every
arc, and in this run they agree within the same figures.

5 Continuous Integration
========================

``.ci/run`` in a clean clone of commit d629e77 with an empty HOME, at
THREADS=4 beside this run, ended with every step passed after 18 minutes
10 seconds (placement step 98 s, equivalence 57 s: 46 s and 8 s for its two
steps, floorplan check 6 s, then the layout check's and the occupancy
check's self-tests).

6 Release Bars
==============

``signoff run signoff/gandak_epb.toml -j 8 --release --out
build/signoff/release`` on the build of this run, after it ended (87
minutes), gives the release verdict, with the recorded figures compared
against ``signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 739 s
    PASS  bench        20 of 20 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 3245 s
    PASS  drc          3 of 3 items passed, 4122 s
    PASS  mutants      2 of 2 items passed, 4691 s
    PASS  gatesim      24 of 24 items passed, 5188 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gandak_epb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives verdict PASS with the release bars applied and no check left
out.
