.. =============================================================================
.. signoff-10.rst : run record of release 4.0 and its sign-off
.. =============================================================================

=======================
Gandak-EPB signoff-10
=======================

1 Run
=====

Release 4.0 is release 3.0 with two more repairs of the RTL found at the
ports, laid out anew as release 3.0 was: release 1.0's outline, pins and pin
order from the frozen pin map, spare clusters, and the pass-through stages in
their bands. Its layout is route-13.

Run signoff-10 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_JOBS=12`` in a clean clone of commit f60efab with an empty build
folder, beside the working checkout, so that the sign-off command compared
the lock. It built the layout, the views and the own checks one after the
other, then ran the sign-off command alone, and ended with exit status 0
after 53 minutes 37 seconds on 15 cores. Its verdict::

    SIGNOFF PASS gandak_epb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of ``runs/signoff.csv`` were written by this run. Every own
check passed.

2 Repairs
=========

Each repair came from a case run at the ports of release 3.0 (commit 4cdecbb,
RTL unchanged since). Each has a test in the project's testbench that fails
on release 3.0's RTL and passes on release 4.0's, as given in the following
table. The runs are in ``tests/cases/repairs.runs`` and run by ``make
bench-repairs``.

====  ========================================  ========================================  ==========================================
Case  Cause                                     Repair                                    Test and its failure on release 3.0's RTL
====  ========================================  ========================================  ==========================================
1     The deskew output ran at its pace of 6    The look-ahead reader, and so the         short_line_rate, 25,200 back-to-back
      pairs in 7 cycles (13.7 bytes a cycle)    output, takes at most 4 pairs in 5        cut-through frames of 64 to 93 bytes:
      through whole rounds, faster than the     cycles (12.8 bytes a cycle), by a         "NULLIFY_LAT_MAX 13 cycles, above the
      east port sends short cut-through         capped credit, no more than 5 pairs in    bound of 12" in its own lane order, 14 in
      frames, so a status word waited behind    a row.                                    the identity order
      earlier frames' TLPs.
2     A frame decided cut-through in the cycle  Such an allocation is counted as a        link_drop_sweep, 200 link drops stepped
      before a link drop was allocated as       stored frame.                             one cycle apart after a cut-through
      stored but not counted, so the count of                                             decision: "counter 9 (DROP_OVERFLOW) rose
      stored frames stayed one short and later                                            by 1 since its mark, expected 0"
      cut-through frames were taken with no
      staging space condition.
====  ========================================  ========================================  ==========================================

For case 2 the other ways in which a frame's class can change at a link drop
were traced in the RTL: a demote in the drop cycle is counted and rewound as a
killed stored frame, and the cut-through engine, the reservations and the
count of frames in progress are cleared by the drop. The link_drop_sweep run
checks the later traffic after each sweep of 40 drops. With all 200 drops
first, as the case was first run, the count was six short, never read zero
with a stored frame waiting, and the run passed on release 3.0's RTL.

A pace of 13 pairs in 16 cycles was also run. It passed the same runs, but
leaves the 77-byte cut-through frame 0.07% short of the east port's rate, so
the bound would rest on how long the reader runs at its pace. At 4 pairs in
5 cycles every frame size from 64 to 2,048 bytes leaves deskew no faster than
the east port sends its slots (specification, section 4.7), and the reader
keeps 2.3% over the line rate at +100 ppm.

Two test inputs relied on the former pace:

* fcs: the bad 2,048-byte cut-through frame behind a bad 2,048-byte stored
  frame stayed cut-through only because the look-ahead lagged by two cycles;
  by the space rule it may be stored. Twenty idle blocks after the stored
  frame now let its verdict come first, taken from the drain gap below it, so
  every later frame keeps its place.
* the deskew unit bench's run 7 fed blocks at 6.7% over the line rate, above
  the new pace; it now runs at 1.9% over, as the 1.02 ns lane sweeps do.

The testbench was extended for these runs: larger case limits, the end words
kept in per-lane order (frames whose end word came before the previous
frame's had no end time), lane orders for cases with cut-through frames,
link drops timed to the cycle and a credit grant event (tb/README.rst).

3 Layout
========

Synthesis gave 84,620 cells with 23,599 registers (84,730 and 23,597 in
release 3.0). The layout's stage figures are given in the following table
(func mode, SS, setup; hold at the worst corner).

==================  ============  ==========  =============================
Stage               Setup         Hold        Note
==================  ============  ==========  =============================
Placement           +67.6 ps      n/a         ideal clocks
Clock trees         +19.0 ps      +5.3 ps     after repair
Global route        +72.2 ps      +5.4 ps     after repair
ECO                 +86.6 ps      +6.5 ps     extracted wires
Final               +86.7 ps      +8.3 ps     func constraints
==================  ============  ==========  =============================

The routed design holds 103,863 cells with taps (58.7% of the core), 3.4%
of them SLVT, and routed with 0 markers and 0 wiring faults. Global route
left 166 gcell edges over the capacity that the layer adjustments leave them
(174 tracks), and 142 (148 tracks) after its repair, each with free tracks,
against 210 and 372 in release 3.0. The LEF equals release 1.0's, 1,736 of
1,736 signal pins (``make pin-map-check``: PINS PASS).

4 Sign-Off Command
==================

Excerpt of the sign-off summary of run signoff-10::

    PASS  bench        20 of 20 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 219 s
            lines 98.86 % (at least 90), 2081 of 2105; branches 97.937 % (at least 90), 902 of 921
    PASS  slack        36 of 36 items passed, 362 s
            setup/func/SS 0.10014 ns, u_segmenter.u_frames.wr_ptr[5]$_DFFE_PP_/QN to u_segmenter.u_frames.inflight[9]$_DFF_P_/D
            hold/func/FF 0.007936 ns, u_flit_tx.u_pack.word_data[38]$_DFF_P_/QN to ...u_replay_buffer.g_bank[1].u_bank.u_macro/wd_in[38]
            output_setup/func/SS 0.22586 ns, u_passthrough.stage_south[343]$_DFF_P_/QN to pt_out[343]
    PASS  rtl          7 of 7 items passed, 922 s
            registers 23434 of 23599 registers' next states proved equal to the RTL
    PASS  power        8 of 8 items passed, 1604 s
            total 124.9 mW on the run test=workload, mode func, corner TT
    PASS  routing      6 of 6 items passed, 1889 s
            opens 0 of 106257 signal nets open; rules 0 violations
    PASS  ir           2 of 2 items passed, 1985 s
            drop/VDD 1.4996 % (at most 3), drop/VSS 1.6139 % (at most 3)
    PASS  drc          3 of 3 items passed, 2063 s
    PASS  clocks       25 of 25 items passed, 2162 s
            slew/func/TT 25.32 ps (at most 60); port_skew/func/SS/core_clk 0.0060802 ns (at most 0.05)
    PASS  mutants      2 of 2 items passed, 2232 s
            all 86.667 % (at least 85), 26 of 30 caught; control 90 % (at least 70), 18 of 20 caught
    PASS  goals        3 of 3 items passed, 0 s
            bench_line_rate_pct 100; bench_max_nullify_latency_cycles 10 (at most 12)
    SIGNOFF PASS gandak_epb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote 15 figures to ``runs/signoff.csv`` and compared none.
The mutant survivors are 9 (u_segmenter.u_ct.next_plast[2] inverted), 13
(u_mac_rx.blocks_q[7] stuck at 1 in the compare of blocks_full), 26 and 28
of the whole draw, and 95 and 96 of the control draw. Survivors 26 and 28
are of the kinds argued in run record bench-5, section 4, and 95 changes no
output (run record signoff-9, section 3). Survivor 96 (head_open stuck at 0
in flush_cut) was caught by the lanes case with release 3.0's pace and
survives with the new one. Survivors 9, 13 and 96 have no test that catches
them. CI of commit 12b612b, with the head's testbench, gives the same
survivors.

5 Timing
========

The worst paths of run signoff-10 are given in the following table, in ns.

======  ======  ============  =============  =========  ============
Mode    Corner  Setup         Output setup   Hold       Output hold
======  ======  ============  =============  =========  ============
func    SS      +0.1001       +0.2259        +0.0245    +0.0841
func    TT      +0.3420       +0.2880        +0.0135    +0.0562
func    FF      +0.3697       +0.3240        +0.0079    +0.0392
shift   SS      +2.6663       +2.6183        +0.0245    +0.0845
shift   TT      +2.7436       +2.7167        +0.0135    +0.0562
shift   FF      +2.7836       +2.7728        +0.0079    +0.0381
======  ======  ============  =============  =========  ============

``make clock-pair-paths`` gives +139.3 ps of setup from cfg_clk to core_clk
at SS (u_regs.g_ring[4].size_q into u_segmenter.u_frames.inflight) and
+360.8 ps the other way, and hold of +21.6 ps at FF at least. ``make
hold-report`` gives +8.30 ps at FF in both modes with joined gate inputs
timed together and apart. The pass-through groups (``make band-paths``) keep
+211.7 ps of setup from stage_south to pt_out at SS and +49.7 ps of hold from
stage_north to stage_south at FF.

6 Nullify Latency
=================

With release 4.0's RTL the short_line_rate run reads 9 cycles in each of its
six lane orders, short_line_rate_64 (65,600 frames of 64 bytes) 8 in both of
its orders, link_drop_sweep 9, and every run of the sign-off set and of
``make bench-repairs`` 10 at most (nullify_probe, neighbours, sizes,
mixed_line_rate). The segmenter unit bench's heldmix run reads 11. The
sign-off command's goal check reads 10 over the sign-off set.

7 Own Checks
============

Every own check passed in run signoff-10::

    layout checks: PASS  (skew core_clk 30.2 ps, insertion 274.9 ps at SS)
    scan flush: PASS     (16 chains, 23,599 flops, longest 1,846)
    BENCH PASS           (four-state)
    views readback: PASS, 0 misses
    SPARE PASS           (1,351 cells, 29.9 um, 14.1 um from the registers)
    HOLD PASS
    PINS PASS
    band paths: PASS
    clock pair paths: PASS
    bench_repairs: passed (the list of commit f60efab)

The own checks at the later commits were run in the working checkout on the
same RTL: the 48 runs of the sign-off set and of the extended
``tests/cases/repairs.runs`` pass, and ``make occupancy`` reads 16 of 25
blocks at most (skew_identity, limit 21).

8 Pictures
==========

The layout of route-13, registers coloured by unit (``runs/signoff-10.png``):

.. image:: signoff-10.png

The spare clusters in red and the stages in their bands
(``runs/signoff-10-spares.png``):

.. image:: signoff-10-spares.png

The clock trees (``runs/signoff-10-clock.png``), all three made by
``flow/picture.tcl`` from the final DEF:

.. image:: signoff-10-clock.png

9 Not Checked
=============

* The testbench and case changes after commit f60efab (the new runs and the
  testbench extensions) were not part of this run's bench check; they were
  run on the same RTL in the working checkout.
* Mutant survivors 9, 13 and 96 have no test that catches them.
* The random sequences of specification 4.7 were not run again with the new
  pace.
* A sustained stream of cut-through frames under 64 bytes is outside the
  derivation of the nullify bound and was not run.
* The hand-off GDS holds the 12 macros as empty cells; no chip-level DRC,
  LVS, density or fill run was made.
