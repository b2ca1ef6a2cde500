.. =============================================================================
.. closure.rst : closure of the sign-off misses after signoff-2
.. =============================================================================

===================================
Run Record: Closure (route-4 to 6)
===================================

1 Summary
=========

signoff-2 left the static IR drop, the V1 corner spacing markers and the
timing audit's time-out open, with core_clk insertion 4 ps under its limit
and the own equivalence step inconclusive. The layouts route-4a to route-6
fixed each at its cause; signoff-3 judged route-6 from a clean checkout,
and signoff-4, the same build with the record renewed, gave SIGNOFF PASS. The figures are set against route-3 in the following table.

==================================  ======================  ======================  ==================
Item                                route-3 (24e8b83)       route-6 (dbe4f5f)       Run
==================================  ======================  ======================  ==================
Static IR drop, VDD                 3.24%                   1.46%                   route-5
Static IR drop, VSS                 2.09%                   1.58%                   route-5
core_clk insertion at SS            345.9 ps                296.7 ps                route-5
core_clk skew at SS                 42.9 ps                 34.7 ps                 route-5
Setup slack in the flow, func SS    +28.4 ps                +72.3 ps                route-6
Hold slack in the flow              +6.0 ps                 +3.4 ps                 route-6
Router markers                      0                       0                       route-6
Staging SRAMs facing the channel    west column only        both columns            route-5
==================================  ======================  ======================  ==================

2 Static IR Drop
================

The drop map of route-3 showed a gradient of about 1% across the die from the
mesh, and hot spots of a further 1% at the row ends beside the staging SRAMs,
where the clock buffers of the SRAM pins and the hold buffers of their inputs
sit up to 5 um from the nearest M5 strap. The largest currents ran in the M8
and M9 straps, 1.6 um wide every 10 um. Both causes were fixed in the grid:
the mesh straps are now 1.9 um wide every 5.9 um, under the layers' 2 um width
limit and free of signal wires, and the M5 straps take the rails every 3.6 um
in place of 5.4 um. The feed points stay those of the bump array of the
Gandak-EPB Specification, section 7.4; scripts/bump_sources.py writes them
from the routed DEF by the rule of that section, and gives the route-3 points
exactly from the route-3 DEF. A sparser M6 (10.8 um) or M7 (20 um) raised the
drop again in trials, so those layers were kept.

=========  ======  ======  =====================================
Run        VDD     VSS     Grid
=========  ======  ======  =====================================
route-3    3.24%   2.09%   M5 every 5.4 um, mesh 1.6 um every 10 um
route-4a   1.46%   1.58%   M5 every 3.6 um, mesh 1.9 um every 5.9 um
route-4b   1.46%   1.62%   the same, east staging column in R0
route-5    1.46%   1.58%   the same, 24 um staging channel
=========  ======  ======  =====================================

The sign-off command's lines for route-5::

    PASS  power        8 of 8 items passed
    FAIL  ir           2 of 3 items passed, 1655 s
            fail pending/drop/VDD: nothing fails under the pending row gandak_epb:ir:drop/VDD: remove the row

3 Clock Trees
=============

core_clk's largest insertion was at a replay SRAM's clock pin, 12 ps after the
latest register, at the end of a trunk from the south edge to the north row.
The trees now use SLVT buffers throughout (root, trunk, SRAM clock buffers and
cfg_clk's balancing buffers), which took 49 ps off core_clk's insertion. The
SLVT share rose from 1.6% to 4.7% of the cells (route-5).

=============  ===================  ===================
Clock          route-3 at SS        route-5 at SS
=============  ===================  ===================
core_clk       345.9 ps, skew 42.9  296.7 ps, skew 34.7
cfg_clk        320.9 ps, skew 17.1  278.7 ps, skew 12.3
rx_lclk0 to 3  164 to 203 ps        145 to 172 ps
=============  ===================  ===================

The flow's setup slack had fallen to +28.4 ps in route-3 on a ripple of full
adders into the cut-through slack registers. The repair margin was raised
from 10 to 40 ps, which gave +25.4 ps after the tree and +86.6 ps routed in
route-4a.

4 Staging SRAM Orientation
==========================

The plan has both staging SRAM columns facing a shared channel. route-1 had
placed the east column in R0 and left 366 M4 markers at its pins, so every
staging SRAM had been mirrored since. The pins are 24 nm wide with the M4
obstruction 76 nm behind them; in route-1 an M5 track fell on each pin's
inner edge, where the via's M4 end had no room. The east column is now placed
on the site grid so that an M5 track falls 6 nm outside each pin and the next
18 nm behind it, close to the mirror image of the west column's pins, and it
routed with no marker (route-4b). With a 14 um channel the east column's
write data reached its pins around the macros, and setup slack fell to
+17.0 ps on that path, behind three hold buffers; a 24 um channel, which the
segmenter's write logic fills, gave +72.9 ps (route-5). The floorplan check
passes with both columns facing the channel.

5 V1 Corner Spacing
===================

The deck's rule V1.S.2 asks 23 nm between the corners of two V1 cuts that are
not aligned. Each of route-3's 430 markers came from one pair of shapes on a
full adder (412 on FAx1_ASAP7_75t_L, 18 on the SL flavour): the cell's own V1
on pin A or CON, which sits 8 or 9 nm off the M1 leg of the pin, and a router
via on the same leg one M2 track away. At the marker (122.536, 120.582) um,
for example, the cell's cut spans (122.536, 120.600) to (122.554, 120.618)
and the router's (122.544, 120.564) to (122.562, 120.582): 18 nm apart, with
10 nm of overlap. A scan of route-3's whole GDS found 571 such pairs and no
other kind; the deck samples windows, so it saw 430 markers of them.

The kit's technology LEF gives V1 only its 18 nm edge spacing, so these cuts
are legal to the router. The flow now gives the router a run-time copy of the
technology LEF, written by scripts/router_tech_lef.py, that adds a cut class
and a spacing table to V1: 18 nm between cuts that overlap by more than 17 nm,
and 23 nm between any others. The router's own check of route-3 with the copy
reported exactly the 571 pairs, and none with the kit's file. A plain
23 nm spacing, or the table the other way round, flagged the grid's V1 rows,
which are legally 18 nm apart. The rule is read at the floorplan stage and is
kept in each stage's database; the kit's file is not changed.

A trial route of route-3's netlist with the copy left no pair on the whole
die, and the deck run on 28 of route-3's windows (the 24 with V1.S.2 markers
and four others) gave 524 markers before and none after, with no new rule
class. The stock gcd design of the ASAP7 platform, run through the deck as a
reference, has no V1.S.2 marker. In route-6 the first detailed route pass
found 426 violations where route-5 found 14, and the route ended with none.

6 Timing Audit
==============

The sign-off command's sdc, exceptions, clocks and constrained checks read
its timing audit, which searches from each of the 1,736 ports before and
after the path exceptions are applied. The audit of func mode at SS was run
alone on route-3's layout with both lane clock periods:

===========================  ====================  ====================
Run of the sdc check alone   rx_lclk 2.482 ns      rx_lclk 2.480 ns
===========================  ====================  ====================
STA-1010 warnings            1,001                 0
Shift audit                  about 46 minutes      about 48 minutes
Whole sdc check              4,717 s               4,749 s
===========================  ====================  ====================

The period made no difference to the time. Timing one search by hand on the
same layout showed the cause: the sign-off command's timer took 83 s for the
first full search and 1.2 to 1.6 s for each search from one port, where the
layout tool's timer took 4.3 s and under 10 ms. The time grows with the port
count, not with the clocks: removing the crossing exceptions, the port
references or the parasitics, or using ideal clocks, left each search above
0.7 s. The lane clock period is still 2.480 ns, since a commensurate period
removes the warnings and changes no bound, and the configuration keeps
patience = 3 with this reason.

7 Equivalence and CI
====================

The own equivalence step was inconclusive because its first step, RTL to the
synthesized netlist, treated the RTL's x values (case arms without a value,
reads past the end of the five-entry lane arrays) as free, so the checker had
to show that synthesis's filled values are never seen. With x taken as don't
care in that step, as synthesis does, both steps proved: 44 s and 9 s at 4
threads, against INCONCLUSIVE after 1,189 s.

CI now runs the sign-off command's source checks beside the layout steps. A
clean clone of 370229c with an empty HOME passed in 13 minutes 17 seconds
(51 minutes at 760878f), with the step times in the following table. A clean
clone of 6591236 passed in 15 minutes 21 seconds, beside a sign-off run,
and one of f717156 in 11 minutes 57 seconds.

======================================  ==========
Step                                    Time
======================================  ==========
design, bench, coverage                 15, 69, 77 s
mutants                                 535 s
flow through placement and picture      92 s
equivalence                             50 s
early sign-off (placement, sdc)         35 s, 535 s
floorplan check                         5 s
nullify_chain case (open item)          105 s
======================================  ==========

8 signoff-3
===========

signoff-3 is ``make signoff`` from a clean checkout of dbe4f5f, with the
build folder empty: 7 minutes for the layout and views, then 74 minutes for
the sign-off command at 8 cores. Its lines::

    PASS  size         2 of 2 items passed, 88 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  design       14 of 14 items passed, 154 s
    PASS  crossings    6 of 6 items passed, 303 s
    PASS  coverage     3 of 3 items passed, 328 s
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  macros       11 of 11 items passed, 523 s
    PASS  bench        20 of 20 items passed, 543 s
    PASS  lvs          7 of 7 items passed, 644 s
    PASS  electrical   13 of 13 items passed, 923 s
    PASS  parasitics   3 of 3 items passed, 930 s
    PASS  slack        36 of 36 items passed, 937 s
    PASS  corners      11 of 11 items passed, 937 s
    PASS  rtl          7 of 7 items passed, 1553 s
    PASS  power        8 of 8 items passed, 2120 s
    PASS  ir           2 of 2 items passed, 2800 s
    PASS  gatesim      24 of 24 items passed, 3193 s
    PASS  drc          3 of 3 items passed, 3522 s
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
            note: 110650 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 3980 s
    PASS  mutants      2 of 2 items passed, 4089 s
    PASS  exceptions   3 of 3 items passed, 4451 s
    PASS  clocks       25 of 25 items passed, 4452 s
    PASS  constrained  19 of 19 items passed, 4452 s
    PASS  sdc          27 of 27 items passed, 4455 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       12 of 13 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    figures: bench_line_rate_pct=100 bench_nullify_latency_cycles=10 synth_cells=80624 die_area_um2=44115
             core_area_um2=42271 cell_area_um2=15393 wire_length_um=7.2289e+05 power_mw=121.36 period_ns=1
             setup_slack_ns=0.082893 hold_slack_ns=0.000963 timed_endpoints=92625 exceptions=16
             excepted_endpoints=692 max_delays_ns=0.8
    SIGNOFF FAIL gandak_epb (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's folder; run
from the project's folder it passed (2 of 2 items). The slack check's worst
figures per mode and corner were these:

=====  ==============  =============  =============
Mode   Corner          Setup          Hold
=====  ==============  =============  =============
func   SS              +82.9 ps       +19.8 ps
func   TT              +243.9 ps      +11.1 ps
func   FF              +280.8 ps      +1.0 ps
shift  SS              +2,582.9 ps    +19.8 ps
shift  TT              +2,681.6 ps    +11.1 ps
shift  FF              +2,741.8 ps    +1.0 ps
=====  ==============  =============  =============

The worst hold paths end at the replay SRAMs' write data pins, from the flit
packer's word registers, and rest on the macros' typical-only views.

After the sign-off command, ``make signoff`` ran the own checks::

    layout checks: PASS
    ci_step layout_checks: 347 s
    scan flush: PASS
    ci_step scan_flush: 32 s
    checked 408 cycles, 0 with unknown control outputs
    ci_step four_state: 1 s

The layout checks passed all 30 judged items at SS, with the FF figures
reported (core_clk skew 34.5 ps and insertion 297.4 ps at SS), and the scan
flush shifted a pattern through all 16 chains of the routed netlist. The whole ``make signoff`` took 88.5 minutes.

The record check failed only because the record file, written by signoff-2,
lacked the four figures of the timing audit that this version of the command
records. signoff-4 is the sign-off command run with ``--record`` on
signoff-3's build, which writes ``runs/signoff.csv``. It took 68 minutes, and
every check gave the same result as in signoff-3::

    PASS  gatesim      24 of 24 items passed, 3586 s
    PASS  drc          3 of 3 items passed, 3831 s
    PASS  sdc          27 of 27 items passed, 3873 s
    PASS  mutants      2 of 2 items passed, 4042 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_line_rate_pct=100 bench_nullify_latency_cycles=10 synth_cells=80624 die_area_um2=44115
             core_area_um2=42271 cell_area_um2=15393 wire_length_um=7.2289e+05 power_mw=121.36 period_ns=1
             setup_slack_ns=0.082893 hold_slack_ns=0.000963 timed_endpoints=92625 exceptions=16
             excepted_endpoints=692 max_delays_ns=0.8
    SIGNOFF PASS gandak_epb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The goal bench_max_nullify_latency_cycles passes at 12 over the sign-off runs;
the nullify_chain case, which reaches 14, is not among them (run record
bench-5), so the pass does not cover the requirements' nullify bound.

9 Not Checked
=============

The deck judged 92 of the die's 459 windows; the V1 scan of the whole die was
made on route-3's trial route, not on route-6. The replay SRAMs' hold margin
rests on their typical views.

The hand-off scripts ran on signoff-3's build. ``make pin-order`` and
``make scan-order`` passed (1,736 ports on their planned sides; 22,129 flops
on 16 chains, equal to the stitch's list). ``make views-readback`` passed the
LEF, the three Liberty views, the SPEF and the GDS, and failed with 15 misses
in the SDCs: the func, shift and views SDCs source the sign-off command's
helper file, which is not among the views, and the as-read SDC names the
flow's per-corner copies of the macro libraries::

    MISS SDC gandak_epb_func.sdc: sources /opt/signoff/sdc.tcl, which is not among the views
    MISS SDC gandak_epb_func_as_read.sdc: Warning 353: gandak_epb_func_as_read.sdc line 3415, library 'fakeram_256x128_ff' not found.
    views readback: FAIL, 15 misses

The misses of the Gray synchronizer patterns, which route-2's views had shown,
are gone. The views step now writes the SDC of each mode resolved on the
final design (flow/handoff_sdc.tcl): the port budgets with their reference
pins and the macro derates under the macros' own library names. Rebuilt on
signoff-3's build, the views read back with no miss::

    SDC gandak_epb_shift.sdc: read on the netlist, 1 clocks, 0 messages
    SPEF: 96851 D_NETs, 96851 nets of the netlist with a wire or a port, 1736 ports
    views readback: PASS, 0 misses
