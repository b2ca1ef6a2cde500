.. =============================================================================
.. signoff-11.rst : run record of release 5.0 and its sign-off
.. =============================================================================

=======================
Gandak-EPB signoff-11
=======================

1 Run
=====

Release 5.0 is release 4.0 with a repair of the staging space rule, laid out
anew as release 4.0 was: release 1.0's outline, pins and pin order from the
frozen pin map, spare clusters, and the pass-through stages in their bands.
Its layout is route-14.

Run signoff-11 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_JOBS=12`` in a clean clone of commit 25af6ca with an empty build
folder, beside the working checkout, so that the sign-off command compared
the lock. It built the layout, the views and the own checks one after the
other, then ran the sign-off command alone, and ended with exit status 0
after 53 minutes 19 seconds on 15 cores. Its verdict::

    SIGNOFF PASS gandak_epb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of ``runs/signoff.csv`` were written by this run. Every own
check passed.

2 Repair
========

With release 4.0's RTL the staging buffer overflowed at line rate with the
east port never stalled. Behind a stored 2,022-byte frame, back-to-back
cut-through frames of 68 to 95 bytes and a few stored and longer frames
filled the 256 words, and a 72-byte cut-through frame met the full buffer at
its word 4, was nullified and counted in DROP_OVERFLOW.

The cause was in the staging space rule. With stored frames in the buffer, a
cut-through-class frame that failed the space condition at its start was
taken as cut-through for the time being and checked again by its first
chunk, but a frame that ended within its first 256 bytes was never checked
and kept its class. Every short frame behind the stored frame was therefore
committed, each held back the stored TLPs by its deadlines, and words are
freed in arrival order, so nothing was freed while the stored frame waited.
The starvation guard of 64 refused cycles did not come into force, since a
stored TLP went out in a gap now and then. The drain argument of
specification 4.5 had left out the port time that these refusals take.

The repair, in ``rtl/epb_seg_ct.sv``, has two parts:

* a frame that ends within its first 256 bytes is checked at its end event,
  with its length known, against the same 240 words, and is stored and
  forwarded if the check fails;
* a frame waiting for its check holds back no stored TLP, and a stored TLP
  that starts before it passes stores it at once, so that no stored TLP runs
  into a cut-through deadline. A frame that ends by an error (a start block
  or a deskew flush) before its check keeps its class, and no stored TLP
  starts in that cycle.

The first part alone was run before the second was added. It delivered
every frame, but the staging buffer held up to 246 words on the case's
sequence and 249 with a tail of 65- and 81-byte frames, because frames
waiting for their check, which were then stored, still held back the stored
TLPs after the last committed frame. With both parts the same sequences held
192 and 204 words. Specification 4.5 now derives the bound of 243 words for
any sequence of frame sizes and classes at line rate.

The tests, in the project's testbench, are given in the following table.
Each fails on release 4.0's RTL (commit 943c8e0, the same RTL as f60efab)
and passes on release 5.0's.

===========================  ===================================================  ===========================================
Run                          Content                                              Failure on release 4.0's RTL
===========================  ===================================================  ===========================================
staging_chain, identity      the 18-frame sequence 8 times from an idle staging   "BENCH FAIL 58907000 ns: frame 53 TLP 0
order (``make                buffer, 6 times amid random line-rate frames, and    payload DW 16 0x00000000"; with the run
bench-repairs``)             48 random groups of a long stored frame, runs of     carried on, repetitions 3, 4, 5 and 8
                             short cut-through frames and further frames; 180 ns  lose a frame each, "DROP_OVERFLOW rose by
                             of skew, ct_prio_mask 0x0F                           1 since its mark, expected 0", and 9 frames
                                                                                  in all (overflow 9)
staging_chain, two more      the same                                             every repetition fails, 20 overflow drops
lane orders
workload (sign-off set)      the sequence 6 times and 12 random groups, classes   "BENCH FAIL 44808000 ns: line rate 98%,
                             mapped to the run's ct_prio_mask 0xF0, counted in    frames lost with no stall", FIGURE
                             line_rate_pct                                        line_rate_pct 98
make occupancy               the staging words in use against the bound of        "FAIL test=workload: 256 staging words in
                             243 words                                            use"
===========================  ===================================================  ===========================================

The testbench was changed for these runs: a frame that may be lost and is
cut at the staging input by a full buffer is now checked as such a cut, so
that the workload run reaches its line_rate_pct figure instead of stopping at
the cut's zero filler, and ``tests/occupancy/staging_occupancy.sv`` reports
the staging words in use in each run.

3 Layout
========

Synthesis gave 84,537 cells with 23,597 registers (84,620 and 23,599 in
release 4.0). The layout's stage figures are given in the following table
(func mode, SS, setup; hold at the worst corner).

==================  ============  ==========  =============================
Stage               Setup         Hold        Note
==================  ============  ==========  =============================
Placement           +70.9 ps      n/a         ideal clocks
Clock trees         +56.2 ps      +5.0 ps     after repair
Global route        +66.1 ps      +5.3 ps     after repair
ECO                 +84.5 ps      +7.9 ps     extracted wires
Final               +84.6 ps      +7.9 ps     func constraints
==================  ============  ==========  =============================

The routed design holds 104,501 cells with taps (59.0% of the core), 4.6%
of them SLVT, and routed with 0 markers and 0 wiring faults. Global route
left 362 gcell edges over the capacity that the layer adjustments leave them
(403 tracks), and 560 (617 tracks) after its repair, each with free tracks,
against 166 and 142 in release 4.0. The spare report finds 72 clusters of
1,329 cells, one cluster fewer than release 4.0's 73 (1,351 cells), within
29.8 um of every placed cell and 14.1 um of the register block. The LEF
equals release 1.0's, 1,736 of 1,736 signal pins (``make pin-map-check``:
PINS PASS). The starting utilization of the netlist in the fixed outline is
53.6% (``make check-floorplan``), against 52 within 1 point, which stays
listed in ``signoff/pending``.

4 Sign-Off Command
==================

Excerpt of the sign-off summary of run signoff-11::

    PASS  bench        20 of 20 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 208 s
            lines 98.86 % (at least 90), 2081 of 2105; branches 97.937 % (at least 90), 902 of 921
    PASS  slack        36 of 36 items passed, 353 s
            setup/func/SS 0.09237 ns, u_segmenter.u_frames.lq_wr[1]$_DFFE_PP_/QN to u_segmenter.g_pair[0].g_half[1].u_sram.u_macro/wdata_in[6]
            hold/func/FF 0.007496 ns, u_flit_tx.u_replay_buffer.g_bank[2].u_bank.rdata[85]$_DFF_P_/QN to ...g_bank[2].u_bank.rdata[78]$_DFF_P_/SI
            output_setup/func/SS 0.22666 ns, u_passthrough.stage_south[371]$_DFF_P_/QN to pt_out[371]
    PASS  rtl          7 of 7 items passed, 1127 s
            registers 23432 of 23597 registers' next states proved equal to the RTL
    PASS  routing      6 of 6 items passed, 1256 s
            opens 0 of 106832 signal nets open; rules 0 violations
    PASS  power        8 of 8 items passed, 1769 s
            total 127.6 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 2032 s
            drop/VDD 1.5094 % (at most 3), drop/VSS 1.633 % (at most 3)
    PASS  clocks       25 of 25 items passed, 2159 s
            slew/func/TT 27.368 ps (at most 60); port_skew/func/SS/core_clk 0.0096203 ns (at most 0.05)
    PASS  mutants      2 of 2 items passed, 2204 s
            all 86.667 % (at least 85), 26 of 30 caught; control 90 % (at least 70), 18 of 20 caught
    PASS  goals        3 of 3 items passed, 0 s
            bench_line_rate_pct 100; bench_max_nullify_latency_cycles 10 (at most 12)
    SIGNOFF PASS gandak_epb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote 15 figures to ``runs/signoff.csv`` and compared none.
The power figure rose from 124.9 mW because the workload run now also holds
the staging sequences. The mutant survivors are 9
(u_segmenter.u_ct.next_plast[2] inverted), 13 (u_mac_rx.blocks_q[7] stuck
at 1 in the compare of blocks_full), 26 and 28 of the whole draw, and 94 and
95 of the control draw. Survivors 26 and 28 are of the kinds argued in run
record bench-5, section 4, and 95 changes no output (run record signoff-9,
section 3). Survivor 94 holds e_limit[head] at 0 in head_ready, so that a
frame waiting for its space check could offer a TLP. A frame is limited only
before its first chunk and before its end: its chunk count rises in the
cycle of its crossing, in which the check passes or stores it, and its end
flag is set in the cycle of its end, in which the check passes or stores it
or an error end clears the limit. The term therefore never decides
head_ready, and no output changes. The 51 runs of the sign-off set and of
``tests/cases/repairs.runs`` all pass with the mutant, which agrees with this,
but the sign-off command did not prove it equivalent. Survivors 9 and 13
have no test that catches them.

5 Timing
========

The worst paths of run signoff-11 are given in the following table, in ns.

======  ======  ============  =============  =========  ============
Mode    Corner  Setup         Output setup   Hold       Output hold
======  ======  ============  =============  =========  ============
func    SS      +0.0924       +0.2267        +0.0259    +0.0824
func    TT      +0.3292       +0.2863        +0.0142    +0.0546
func    FF      +0.3721       +0.3214        +0.0075    +0.0376
shift   SS      +2.6608       +2.6359        +0.0238    +0.0819
shift   TT      +2.7445       +2.7288        +0.0142    +0.0547
shift   FF      +2.7885       +2.7797        +0.0075    +0.0379
======  ======  ============  =============  =========  ============

The worst setup path now ends at a staging SRAM's write data, from the
look-ahead queue's write pointer. ``make clock-pair-paths`` gives +141.5 ps
of setup from cfg_clk to core_clk at SS (u_regs.g_ring[4].size_q into
u_counters.count) and +322.6 ps the other way, and hold of +22.9 ps at FF at
least. ``make hold-report`` gives +7.90 ps at FF in both modes with joined
gate inputs timed together and apart. The pass-through groups (``make
band-paths``) keep +194.9 ps of setup from stage_south to pt_out at SS and
+22.3 ps of hold from stage_south to pt_out at FF.

6 Nullify Latency and Staging
=============================

With release 5.0's RTL the short_line_rate run reads 9 cycles in each of its
six lane orders, short_line_rate_64 8 in both of its orders, link_drop_sweep
and staging_chain 9, and every run of the sign-off set and of ``make
bench-repairs`` 10 at most (nullify_probe, neighbours, sizes,
mixed_line_rate). The segmenter unit bench reads 10 at most, in its early,
bypass_tail and heldmix runs; heldmix read 11 with release 4.0's RTL, and
sends 153 of its 600 frames cut-through under the repaired rule, against 164 then. The sign-off command's goal
check reads 10 over the sign-off set.

``make occupancy`` on the same RTL gives the largest staging occupancy of
each run, against the derived bound of 243 words for the runs at line rate
with no stall, as given in the following table. The fcs, replay and overflow
runs stall the east port on purpose and fill the buffer.

=================================  ============  ===========
Run                                Staging       Deskew
=================================  ============  ===========
staging_chain                      241 words     17 blocks
nullify_probe                      230 words     6 blocks
workload                           222 words     3 blocks
skew_reordered                     220 words     16 blocks
skew_identity                      207 words     16 blocks
=================================  ============  ===========

Three random sequences of 6,000 frames each, weighted to long stored frames,
runs of short cut-through frames and cut-through frames of 224 to 300 bytes,
were run in the working checkout and held 234 words at most, with no frame
lost. They are not part of the project's cases.

7 Own Checks
============

Every own check passed in run signoff-11::

    layout checks: PASS  (skew core_clk 32.8 ps, insertion 281.9 ps at SS)
    scan flush: PASS     (16 chains, 23,597 flops, longest 1,845)
    BENCH PASS           (four-state)
    views readback: PASS, 0 misses
    SPARE PASS           (1,329 cells, 29.8 um, 14.1 um from the registers)
    HOLD PASS
    PINS PASS
    band paths: PASS
    clock pair paths: PASS
    bench_repairs: passed (39 runs, staging_chain in three lane orders)

CI (``.ci/run``) of commit 25af6ca in a clean clone with an empty HOME, at
THREADS=4, passed every step in 19 minutes 45 seconds, with the floorplan
check failing as ``signoff/pending`` lists it and the occupancy self-test
failing a staging limit of 100 words on the skew runs as it must.

8 Pictures
==========

The layout of route-14, registers coloured by unit (``runs/signoff-11.png``):

.. image:: signoff-11.png

The spare clusters in red and the stages in their bands
(``runs/signoff-11-spares.png``):

.. image:: signoff-11-spares.png

The clock trees (``runs/signoff-11-clock.png``), all three made by
``flow/picture.tcl`` from the final DEF:

.. image:: signoff-11-clock.png

9 Not Checked
=============

* The bound of 243 staging words is derived and measured, not proved; the
  largest occupancy measured is 241 words.
* Mutant survivor 94 is argued equivalent above but not proved; survivors 9
  and 13 have no test that catches them.
* The random sequences of specification 4.7 were not run again with this
  RTL.
* A sustained stream of cut-through frames under 64 bytes is outside the
  derivations of the nullify bound and of the staging bound, and was not run.
* Global route leaves more edges over their adjusted capacity than release
  4.0's layout (560 against 142), each with free tracks; detailed routing
  ends with 0 markers. The cause was not traced.
* The hand-off GDS holds the 12 macros as empty cells; no chip-level DRC,
  LVS, density or fill run was made.
