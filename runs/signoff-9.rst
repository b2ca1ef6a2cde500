.. =============================================================================
.. signoff-9.rst : run record of release 3.0 and its sign-off
.. =============================================================================

======================
Gandak-EPB signoff-9
======================

1 Run
=====

Release 3.0 is revision 1.1's function with nine repairs of the RTL found at
the ports, and 50 ps of setup uncertainty between core_clk and cfg_clk, laid
out anew as release 2.0 was: release 1.0's outline, pins and pin order from
the frozen pin map, spare clusters, and the pass-through stages in their
bands. Its layout is route-12.

Run signoff-9 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_JOBS=14`` in a clean clone of commit 4cdecbb with an empty build
folder, beside the working checkout, so that the sign-off command compared
the lock. It built the layout, the views and the own checks one after the
other, then ran the sign-off command alone, and ended with exit status
0 after 53 minutes 33 seconds on 15 cores. Its verdict::

    SIGNOFF PASS gandak_epb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of ``runs/signoff.csv`` were written by this run. Every own
check passed.

2 Repairs
=========

Each repair came from a case run at the ports of release 2.0 (commit 3044e04,
RTL unchanged since). Each has a test in the project's testbench that fails
on release 2.0's RTL and passes on release 3.0's, as given in the following
table. Runs named with a case are in ``tests/cases/repairs.runs`` and run by
``make bench-repairs``; the others are in the sign-off set of ``design.json``.

====  ========================================  ========================================  ==========================================
Case  Cause                                     Repair                                    Test and its failure on release 2.0's RTL
====  ========================================  ========================================  ==========================================
1     A runt taken as cut-through with its      The entry takes no limit when its end     short_behind_stored: "frame 0 (2048
      space short kept a limit that no check    comes with its start.                     bytes) was never delivered", FRAMES_OK 0
      cleared, and slack_ok then refused
      every TLP.
2     With one look-ahead read-ahead entry a    Two look-ahead entries a queue, so a      lane_sweep with the order 8, 11, 17, 2,
      queue, a refetch had 5 cycles against     refetch has two rounds.                   13 / 4, 6, 5, 19, 18 / 7, 0, 12, 10, 9 /
      up to 9 for some PCS lane orders, and                                               1, 16, 14, 15, 3: "frame 251 written to
      deskew overflowed and restarted.                                                    slot ..."; three orders at 2% above line
                                                                                          rate fail too
3     After a cut at the staging input, the     A cut frame starts no TLP, its TLP in     resets, lane_cut, marker_cut,
      cut-through engine kept the look-ahead's  progress ends with zero filler and the    lane_cut_sweep_600 and _2000: "frame 49
      length, and word formation took a stale   status DW, and its reservation comes      TLP 4 was cut but carries no nullified
      bypass word.                              back.                                     status"
4     The reservation was 137 slots, the        12 flits (180 slots) reserved, and        replay: "frame 2071 must be stored and
      frame's TLP words, without the idle       returned by the same count.               forwarded, but its first TLP left before
      padding of its flits.                                                               its end"
5     The space check counted stored frames as  The check allows 240 words, the frame's   nullify_probe: "frame 4496 (66 bytes) was
      draining, though the cut-through frame's  2 KB and 16 words for the next frame.     never delivered"
      deadlines hold them back.
6     With the link down or a replay running    Frames that passed their check count as   link_late: "frame 2 (800 bytes) was never
      or waiting, checked stored frames         free in every state.                      delivered"; fcs: DROP_NOSPACE rose by 14
      counted as used.                                                                    in the Nak groups
7     The marker counter took a new interval    A write that changes the interval         lanes: "AM_LOCK 0x800fffff 32 cycles after
      only at the next marker position.         restarts the lock of every stream.        AM_INTERVAL was written 40 while aligned"
8     LINK_STATUS bit 0 was the registered      A flag set by lnk_up and cleared by the   resets: "LINK_STATUS 0x00000000 after
      lnk_up.                                   core reset.                               lnk_up low for 20 cycles"
9     A start block followed at once by a       The look-ahead and the MAC end such a     sizes: "counter 0 rose by 0 since its
      terminate with no bytes or another        frame at the next block as a length or    mark, expected 7"
      control block made no event.              decode error.
====  ========================================  ========================================  ==========================================

The constraints carry 50 ps of setup uncertainty between core_clk and
cfg_clk in both directions, the specification's 30 ps plus the 20 ps that the
chip may leave between the two clocks at the pins, as they carried 30 ps of
hold uncertainty since release 2.0.

3 Reviews
=========

The repairs of cases 1, 2 and 4 to 9 were read against the requirements and
the amended documents by a reviewer with no part in them (design review,
section 7). Its finding V1, a register reset longer than a marker interval
that made the lanes count 16383 blocks while AM_LOCK read locked (41 decode
errors over 690 frames in a trace), changed the marker lock so that the lanes
count the interval of the last write; the resets run now holds a 3,000 ns
register reset and fails on the RTL before that change ("counter 6 rose by 2
since its mark, expected 0"). V2 brought the reference model to the interface
specification for frames of 0 bytes in the cut-through class.

The repair of case 3 was read in the same way. Its finding, a TLP in progress
that left with filler and no status DW when the cut fell in the cycle of its
last payload fetch (4 of 22 cut offsets of a 600-byte frame), changed the
TLP engine; the runs lane_cut_sweep_600 and lane_cut_sweep_2000 fail on the
RTL before that change ("frame 2 TLP 1 was cut but carries no nullified
status") and pass now.

The sign-off command's mutant check of run signoff-9 caught 27 of 30 in all
modules and 17 of 20 in control logic, with survivors 12, 26 and 28 (of the
kinds argued in run record bench-5, section 4), 95, 96 and 105. An earlier
check on the RTL before the last tests had also left survivor 21 (a quiet
latency slot), which the lanes run now catches: it cuts cut-through frames by
lane resets and holds NULLIFY_LAT_MAX to the bound after every cut, and the
mutant fails it in each of the four slots ("NULLIFY_LAT_MAX 23 cycles, above
the bound of 12"). After commit 4cdecbb the lanes run gained the tests of 96
and 105, built against the sign-off command's own mutated netlist: five
markers missing on every PCS lane, which fails with 105 ("AM_LOCK 0x00080000,
streams 0x80000 still marker-locked"), and four more cut-through frames cut
by lane resets, of which frame 87's cut falls while TLP 4 fetches its last
payload words, which fails with 96 ("frame 87 TLP 4 was cut but carries no
nullified status"). The catch of 96 depends on where that cut falls, so a
change of the lanes case must be checked against it again. CI of commit
78e2146 then caught 27 of 30 and 19 of 20, with survivors 12, 26, 28 and 95.
Mutant 95 changes no output: the space check ends in the cycle in which the
frame's first chunk becomes known, so no entry with a limit has a chunk
known, and head_ready is 0 with or without it. The neighbours run holds a
must-store frame and late passing frames of the check all the same.

On route-12 with the testbench of commit b979d62, which holds those tests,
``signoff run signoff/gandak_epb.toml --only bench,gatesim,coverage,mutants``
gave PASS for all four checks: the 12 runs on the RTL, the same runs on the
synthesized and the final netlist from three random starts and from all
ones (24 items), coverage, and 27 of 30 and 19 of 20 mutants caught. The
layout does not read the testbench, so route-12 is the head's layout too.

4 Layout
========

Synthesis gave 84,730 cells with 23,597 registers (80,714 and 22,134 in
release 2.0); the look-ahead's second entries add 1,320 flops. The layout's
stage figures are given in the following table (func mode, SS, setup; hold
at the worst corner).

==================  ============  ==========  =============================
Stage               Setup         Hold        Note
==================  ============  ==========  =============================
Placement           +51.5 ps      n/a         ideal clocks
Clock trees         +25.1 ps      +5.5 ps     after repair, 7,172 hold
                                              buffers
Global route        +62.4 ps      +5.9 ps     after repair
ECO                 +72.3 ps      +7.0 ps     extracted wires
Shift hold repair   n/a           -4.0 ps to  shift constraints, 1,300
                                  +7.0 ps     hold buffers
Final               +72.5 ps      +7.0 ps     func constraints
==================  ============  ==========  =============================

The routed design holds 105,405 cells with taps (59.0% of the core), 5.3%
of them SLVT, and routed with 0 markers and 0 wiring faults. Global route
left 210 gcell edges over the capacity that the layer adjustments leave them
(243 tracks), and 372 (405 tracks) after its repair, each with free tracks
left, against 111 in release 2.0. The worst of them lie at x 81 to 83 um, y
111 to 118 um, where core_clk and the clock-gate branches of the deskew
read-ahead buffers cross the deskew column. The LEF equals release 1.0's::

    outline  reference 264.384 x 166.86 um, new 264.384 x 166.86 um
    pins  reference 1738, new 1738; signal pins 1736 compared, 1736 equal in direction, layer and rectangles
    PINS PASS

5 Sign-Off Command
==================

Excerpt of the sign-off summary of run signoff-9, with the figures that bear
on release 3.0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        20 of 20 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 205 s
            lines 98.9 %, branches 97.9 %
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  slack        36 of 36 items passed, 395 s
            setup/func/SS 0.08279 ns, u_segmenter.u_ct.la_idx[1]$_DFFE_PP_/QN to u_segmenter.u_ct.e_slack[2][8]$_DFF_P_/D
            hold/func/FF 0.006863 ns, u_deskew.g_lane[2].u_lane.write_payload[13]$_DFF_P_/QN to ...u_am_lock.out_block[23]$_DFF_P_/SI
            output_setup/func/SS 0.2255 ns, u_passthrough.stage_south[32]$_DFF_P_/QN to pt_out[32]
    PASS  lvs          7 of 7 items passed, 442 s
    PASS  rtl          7 of 7 items passed, 873 s
            registers 23431 of 23597 registers' next states proved equal to the RTL
    PASS  power        8 of 8 items passed, 1270 s
            total 124.7 mW on the run test=workload, mode func, corner TT
    PASS  routing      6 of 6 items passed, 1687 s
            opens 0 of 107726 signal nets open; rules 0 violations
    PASS  drc          3 of 3 items passed, 1724 s
            note: 112758 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 1802 s
    PASS  mutants      2 of 2 items passed, 1893 s
            all 90 % (at least 85), 27 of 30 caught; control 85 % (at least 70), 17 of 20 caught
    PASS  ir           2 of 2 items passed, 1902 s
            drop/VDD 1.492 % (at most 3), drop/VSS 1.608 % (at most 3)
    PASS  clocks       25 of 25 items passed, 2262 s
            slew/func/TT 25.623 ps (at most 60); port_skew/func/SS/core_clk 0.0066861 ns (at most 0.05)
    PASS  goals        3 of 3 items passed, 0 s
            bench_line_rate_pct 100; bench_max_nullify_latency_cycles 10 (at most 12)
    SIGNOFF PASS gandak_epb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote 15 figures to ``runs/signoff.csv`` and compared none.
The release bars were then applied to route-12 in the same clone at commit
f5e2ba0, whose later commits change only the lanes case and documents
(``signoff run signoff/gandak_epb.toml -j 14 --release``, 34 minutes)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gandak_epb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench's 12 runs took 22.6 s of simulation within the 40 s allowed, with no
layout or views run beside them.

6 Timing
========

The worst path of each check, mode and corner in run signoff-9 is given in
the following table, in ns.

======  ======  ============  =============  =========  ============
Mode    Corner  Setup         Output setup   Hold       Output hold
======  ======  ============  =============  =========  ============
func    SS      +0.0828       +0.2255        +0.0265    +0.0831
func    TT      +0.3317       +0.2881        +0.0142    +0.0543
func    FF      +0.3666       +0.3238        +0.0069    +0.0367
shift   SS      +2.6948       +2.6194        +0.0265    +0.0833
shift   TT      +2.7678       +2.7153        +0.0142    +0.0555
shift   FF      +2.8039       +2.7692        +0.0069    +0.0377
======  ======  ============  =============  =========  ============

The worst setup path runs from the look-ahead index of the cut-through
engine into a deadline slack register (u_segmenter.u_ct.e_slack), +82.8 ps
at SS against +88.7 ps in release 2.0. The worst hold paths are scan paths
in deskew lane 2 (+6.9 ps at FF in both modes, against +8.1 ps), and the
worst output setup is pt_out, +225.5 ps at SS.

6.1 Between core_clk and cfg_clk
--------------------------------

``make clock-pair-paths`` times the final layout one corner a session, with
50 ps of setup and 30 ps of hold uncertainty between the two clocks. Its
worst paths are given in the following table.

====================  ======  ==========  ==========
Direction             Corner  Setup       Hold
====================  ======  ==========  ==========
core_clk to cfg_clk   SS      +355.1 ps   +83.0 ps
cfg_clk to core_clk   SS      +160.3 ps   +68.3 ps
core_clk to cfg_clk   TT      +521.8 ps   +45.7 ps
cfg_clk to core_clk   TT      +382.4 ps   +39.1 ps
core_clk to cfg_clk   FF      +611.1 ps   +24.6 ps
cfg_clk to core_clk   FF      +501.8 ps   +21.5 ps
====================  ======  ==========  ==========

The worst setup runs from the ring size register (u_regs.g_ring[0].size_q)
into the segmenter's count of frames in flight. Its self-test fails on a
report with one slack made negative and on one with a path missing.

6.2 Hold Both Ways
------------------

``make hold-report`` gives the following worst hold, with joined gate inputs
timed together and apart, and the endpoints within 20 ps of a miss.

======  ======  =============  ==========  =====================
Mode    Corner  Together       Apart       Under 20 ps, both ways
======  ======  =============  ==========  =====================
func    SS      +27.39 ps      +27.39 ps   0 and 0
func    TT      +14.63 ps      +14.63 ps   577 and 577
func    FF      +6.98 ps       +6.98 ps    16,224 and 16,167
shift   SS      +27.39 ps      +27.39 ps   0 and 0
shift   TT      +14.63 ps      +14.63 ps   576 and 576
shift   FF      +6.98 ps       +6.98 ps    16,248 and 16,188
======  ======  =============  ==========  =====================

6.3 Pass-Through Bands
----------------------

The three path groups (``make band-paths``) are given in the following
table.

=============================  ============  ==========  ============  ==========
Path group                     Setup, SS     Hold, SS    Setup, FF     Hold, FF
=============================  ============  ==========  ============  ==========
pt_in to stage_north           +325.6 ps     +512.8 ps   +365.9 ps     +521.4 ps
stage_north to stage_south     +628.2 ps     +113.1 ps   +787.8 ps     +55.7 ps
stage_south to pt_out          +191.6 ps     +59.6 ps    +306.2 ps     +22.6 ps
=============================  ============  ==========  ============  ==========

7 Nullify Latency
=================

The largest NULLIFY_LAT_MAX of each testbench run on release 3.0's RTL is 10
cycles (nullify_probe, neighbours and replay), 9 in the others, and 10 in
mixed_line_rate, 3,000 back-to-back frames of both classes under
ct_prio_mask 0x0F. The same mixed_line_rate run on release 2.0's RTL reads 12
cycles, where its documents gave 10. The segmenter unit bench's heldmix run
reads 11 (frames of 814 and 1,054 bytes, within the derivation of the
specification, section 4.7). Frames cut at the staging input are not
measured, and the testbench now holds the register to the bound after every
lane reset and cut.

8 Own Checks
============

Every own check passed in run signoff-9::

    layout checks: PASS  (skew core_clk 31.4 ps, insertion 291.0 ps at SS)
    scan flush: PASS     (16 chains, 23,597 flops)
    BENCH PASS           (four-state)
    views readback: PASS, 0 misses
    SPARE PASS
    HOLD PASS
    PINS PASS
    band paths: PASS
    clock pair paths: PASS
    bench_repairs: passed (24 runs)

``make occupancy`` on release 3.0's RTL reads 16 of 25 blocks at most
(skew_identity run, limit 21), and the look-ahead leads the output reader by
3 entries at most::

    largest occupancy 16 of 25 blocks (test=skew,case=skew_identity), limit 21
    OCCUPANCY PASS

9 Pictures
==========

The layout of route-12, registers coloured by unit (``runs/signoff-9.png``):

.. image:: signoff-9.png

The spare clusters in red and the stages in their bands
(``runs/signoff-9-spares.png``):

.. image:: signoff-9-spares.png

The clock trees (``runs/signoff-9-clock.png``), all three made by
``flow/picture.tcl`` from the final DEF:

.. image:: signoff-9-clock.png

10 Not Checked
==============

* A cut by a full staging buffer in the 2 cycles before its TLP's last
  payload fetch can leave that TLP without the status DW (interface
  specification, section 4.3); no run reached it.
* Global route's 372 gcell edges over their adjusted capacity were not
  shown on a congestion picture; the layout routed with 0 markers.
* The stored TLP let in between a cut-through decision and its first TLP,
  raised in the review of the repairs, was not simulated.
* The hand-off GDS holds the 12 macros as empty cells; no chip-level DRC,
  LVS, density or fill run was made.
* Mutant survivors 12, 26 and 28 are of the kinds argued in run record
  bench-5, section 4; 95 changes no output, as section 3 gives.
