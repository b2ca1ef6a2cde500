.. =============================================================================
.. signoff-6.rst : run record of the sign-off run on commit 5b8346d
.. =============================================================================

=====================
Gandak-EPB signoff-6
=====================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit
5b8346d with an empty build folder: synthesis, layout, views, the sign-off
command on the routed design in func and shift mode, and the own checks. The
run took 41 minutes on 15 cores. The clone stood outside the repository's
usual place, so the sign-off command found no lock to compare (lock: not
applicable); ``signoff run --only lock`` in the working checkout of the same
commit passes (2 of 2 items). The layout picture is ``signoff-6.png`` and the
clock trees ``signoff-6-clock.png``.

2 Sign-off Command
==================

Excerpt of the sign-off command's summary::

    PASS  equiv        6 of 6 items passed, 173 s
    PASS  lvs          7 of 7 items passed, 236 s
    PASS  slack        36 of 36 items passed, 288 s
    PASS  bench        20 of 20 items passed, 575 s
    PASS  power        8 of 8 items passed, 822 s
    PASS  ir           2 of 2 items passed, 1255 s
    PASS  routing      6 of 6 items passed, 1416 s
    PASS  clocks       25 of 25 items passed, 1512 s
    PASS  sdc          27 of 27 items passed, 1513 s
    PASS  gatesim      24 of 24 items passed, 1830 s
    PASS  drc          3 of 3 items passed, 1846 s
    PASS  mutants      2 of 2 items passed, 1974 s
    SIGNOFF PASS gandak_epb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack items (func mode unless named)::

    setup/func/SS    0.09352 ns  u_segmenter.la_d_seen[11] to u_segmenter.u_ct.e_slack[0][8]
    hold/func/SS     0.020677 ns
    hold/func/FF     0.00452 ns  u_flit_tx.u_pack.word_data[56] to replay bank 0 wd_in[56]
    setup/shift/SS   2.6764 ns
    hold/shift/FF    0.003602 ns  lane 2 elastic buffer (scan path)

Power and IR drop::

    total       120.9 mW on the run test=workload, mode func, corner TT
                (macros 79.5, sequential 22.8, clock 9.7, combinational 8.9, leakage 1.74)
    drop/VDD    1.4519 % (at most 3), 10.2 mV at u_deskew.g_lane[3].u_lane.u_sram.u_macro
    drop/VSS    1.5856 % (at most 3), 11.1 mV at u_deskew.g_lane[0].u_lane.u_sram.u_macro

Mutants and coverage::

    mutants all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    mutants control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    lines            99.205 % (at least 90), 1996 of 2012 covered
    branches         97.829 % (at least 90), 856 of 875 covered

Mutant 7 (u_segmenter.u_ct.next_plast[2] inverted), a survivor of run
signoff-5, is caught by the neighbours run, whose last 432 groups were added
with commit 5b8346d. Survivors 11, 27 and 28 remain (run record bench-5,
section 4). The recorded figures, renewed by this run, are in
``signoff.csv``: bench nullify latency 9 cycles, line rate 100%, 80,409
synthesized cells, wire length 719,359 um.

3 Own Checks
============

Layout checks, scan flush and four-state check pass; the views readback
fails.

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

    arcs ss: hold largest difference +10.87 ps at s_axil_wstrb[2] (block 234.2 ps)
    arcs tt: hold largest difference +7.85 ps at s_axil_wstrb[2] (block 184.4 ps)
    arcs ff: hold largest difference +6.03 ps at s_axil_wstrb[2] (block 157.2 ps)
    MISS arcs ss: arcs outside the tolerance: s_axil_awaddr[10] hold 256.1 ps, block 246.3 ps, ...
    views readback: FAIL, 3 misses

4 Readback Miss
===============

In run signoff-5 (the layout of commit f7397a4) every arc agreed within
0.74 ps. On this layout the hold arcs of s_axil_awaddr[10], s_axil_wdata[1],
s_axil_wstrb[1], s_axil_wstrb[2] and one or two more configuration inputs are 4 to
11 ps larger in the Liberty model than in the block's own timing, at every
corner; every setup and clock-to-output arc agrees within 2.3 ps. The model's
hold tables for s_axil_wstrb[2] differ by about 21 ps between the rising and
the falling data edge (224 and 245 ps at the smallest slews at SS).

One cause was tested: the views were written again from this run's final
database with only one corner's libraries loaded in each session, in place
of all three corners defined in one session. The readback of those views
gave the same figures to the picosecond, so the several corners of one
session are not the cause.

The block's own figure was then checked by hand with the readback's block
constraints at SS (clock uncertainty set to 0 and an input delay of 0 on the
port, as the readback sets them). s_axil_wstrb[2] has a single hold endpoint,
u_regs.write_strb_q[2], reached on a falling data edge::

    u_regs.write_strb_q[2]$_DFFE_PP_/D  required 291.56  actual 57.36  slack -234.20

So the block requires 234.2 ps of hold on the falling edge, as the readback
read, while the model's falling-edge table gives 245.07 ps at its smallest
slews: the model, not the block's figure, carries the 10.9 ps. With the SDC's
own 10 ps hold uncertainty the block's path reads 244.2 ps, within 1 ps of
the model, which points at the model taking the hold uncertainty into these
arcs and not into the others (s_axil_wstrb[0]: block 246.4 ps, model 246.2
ps). That is not confirmed: the differences at TT (7.9 ps) and FF (6.0 ps) are
not 10 ps, and what sets these five ports apart from the other 926 inputs
with a hold arc was not found.

The model is larger than the block's own requirement, so it is pessimistic
for these inputs: a top that meets the model meets the block. The readback
stays failing and listed; release 1.0 is not declared on this run. (The
cause, the router's joint-input timing, was found afterwards: run record
signoff-7, section 4.)

5 Continuous Integration
========================

``.ci/run`` in a clean clone of commit 5b8346d with an empty HOME ended with
exit 0 after 5 minutes 54 seconds (placement step 44 s, equivalence 27 s,
floorplan check 2 s).
