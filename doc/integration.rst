.. =============================================================================
.. integration.rst : Gandak-EPB notes for chip integration
.. =============================================================================

=============================
Gandak-EPB Integration Notes
=============================

1 Block
=======

Gandak-EPB is a flat hard block, placed twice on the chip, once per 100G port.
It takes four SerDes lanes at its west edge, sends flits to the PCIe link layer
at its east edge, and carries the fabric's 576-bit bus from north to south. Its
registers sit behind an AXI4-Lite port on the south edge. The ports and
protocols are given in the Gandak-EPB interface specification, and sizes and
budgets in the Gandak-EPB specification.

The block is built with N_RINGS = 8. Its outline was fixed at RTL freeze and
is given in the following table, in um and um2.

==========  ==================  ==========
Outline     Width x height      Area
==========  ==================  ==========
Die         264.384 x 166.860   44,115.1
Core        260.064 x 162.540   42,270.8
==========  ==================  ==========

Every release keeps this outline and release 1.0's pins and pin order, so a
chip floorplan made for release 1.0 takes release 3.0's LEF unchanged.
Release 3.0's layout (route-12, run signoff-9) holds 105,405 placed standard
cells as its SLVT count counts them, 1,351 of them spare cells, and 12 SRAM
macros. Release 2.0's held 100,140 (route-11, run signoff-8) and release
1.0's 94,438 (run signoff-7).

2 Clocks
========

The chip supplies the clocks in the following table.

==============  ==========  =============================================================
Port            Frequency   Requirement
==============  ==========  =============================================================
core_clk        1.000 GHz   PCIe reference clock, the main clock
cfg_clk         500 MHz     core_clk divided by 2 in the chip clock unit, rising edges
                            aligned with every other core_clk rising edge
rx_lclk0 to 3   402.83 MHz  SerDes recovered clocks, +/-100 ppm, free to be asynchronous
==============  ==========  =============================================================

Cfg_clk must be derived from core_clk with its rising edges aligned, because
the block times every path between the two as a synchronous transfer of one
core_clk period and has no synchronizer between them. The divided clock itself
is brought to the cfg_clk port, and the block's constraints define it there as
a generated clock of core_clk. The chip must therefore balance the cfg_clk and
core_clk trees to the block's pins as one clock, with their rising edges within
20 ps of each other at the pins. The block's constraints keep that 20 ps as
margin on every path between the two clocks, on setup as on hold: 50 ps of
setup uncertainty between them against 30 ps within each, and 30 ps of hold
uncertainty against 10 ps. An offset of up to 20 ps in either direction
therefore breaks no setup or hold check inside the block. Hold carries this
margin from release 2.0 on, and setup from release 3.0 on.

The worst slacks between the two clocks in release 3.0 (route-12, make
clock-pair-paths, run signoff-9) are given in the following table.

===========================  ===========  ===========  ===========
Path and check               SS           TT           FF
===========================  ===========  ===========  ===========
core_clk to cfg_clk, setup   +355.10 ps   +521.81 ps   +611.08 ps
core_clk to cfg_clk, hold    +82.97 ps    +45.72 ps    +24.59 ps
cfg_clk to core_clk, setup   +160.28 ps   +382.41 ps   +501.75 ps
cfg_clk to core_clk, hold    +68.27 ps    +39.06 ps    +21.53 ps
===========================  ===========  ===========  ===========

The core_clk and cfg_clk pins sit at the middle of the south edge. Each
rx_lclkN pin sits with its lane's data on the west edge.

The constraints define the lane clocks with a period of 2.480 ns, 2 ps shorter
than 402.83 MHz at +100 ppm (2.4822 ns). That period is a multiple of 40 ps like
the periods of core_clk and cfg_clk, so the timer finds a common period of
31 ns and 62 ns instead of searching 1,241 ns. Every lane path is asynchronous
to the core, so the shorter period only tightens the lane domain's own paths.

The block's clock trees in release 3.0 (route-12, run signoff-9) are given
in the following table at the slow and fast corners. Insertion is the latest
arrival from the clock pin at a clock sink, with the late derate, and skew is
the spread of those arrivals over the clock's sinks. A top that balances its
own trees to the block balances them to these insertion delays.

=============  =============  =============  ==========  ==========
Clock          Insertion, SS  Insertion, FF  Skew, SS    Skew, FF
=============  =============  =============  ==========  ==========
core_clk       291.0 ps       181.0 ps       31.4 ps     25.3 ps
cfg_clk        279.1 ps       172.8 ps       18.3 ps     12.5 ps
rx_lclk0       177.3 ps       106.1 ps       16.5 ps     10.9 ps
rx_lclk1       157.8 ps       94.2 ps        14.2 ps     9.2 ps
rx_lclk2       143.0 ps       87.0 ps        6.5 ps      3.8 ps
rx_lclk3       149.3 ps       92.3 ps        5.5 ps      6.5 ps
=============  =============  =============  ==========  ==========

3 Resets
========

Every reset is active low and may be asserted and released asynchronously. The
block synchronizes each one to every clock that it resets. A reset must be
held low for at least 4 cycles of the slowest clock that samples it, and the
logic leaves reset two to three cycles of its clock after the pin rises. The
resets are listed in the following table.

===============  =======  ===========================================================
Port             Edge     Use
===============  =======  ===========================================================
core_rst_n       east     core logic, the flit layer and all four lanes
cfg_rst_n        south    registers and ring table, the AXI ARESETn
rx_rst_n0 to 3   west     lane N alone, for example while its SerDes relocks
===============  =======  ===========================================================

cfg_rst_n is the AXI interface reset (ARESETn) and must also reset the AXI
master that drives the port. A reset of the slave alone would leave an accepted
read without its response and hang the master, so the two are always reset
together.

The resets need no order among themselves. The recommended sequence at power-up
is as follows:

#. Start core_clk and cfg_clk, and hold every reset low.
#. Release core_rst_n and cfg_rst_n.
#. Release each rx_rst_nN once its SerDes has locked and rx_lclkN is running.
   The lane's write side is reset on rx_lclkN, so a lane clock that is stopped
   during a reset leaves that side in reset until the clock runs.
#. Program the ring table, PRIO_RING, REQUESTER_ID and AM_INTERVAL (at least
   40), then set CTRL.rx_enable and the cut-through bits.

After every core reset, the block raises flit_link_reset and keeps it high until
lnk_up falls. The link layer must answer it by retraining the link, because the
block restarts its sequence numbers and credits only at a link-up. The block
sends no flit until lnk_up has fallen and risen again. lnk_up must stay low for
at least 3 core_clk cycles each time it falls.

The block runs its own replay timer of 4,096 core_clk cycles, so a lost last
flit or a lost Ack does not stall it. The link layer should Ack every flit
within that time of its trailer. Otherwise a timer replay resends the
unacknowledged flits, which is harmless because the link layer discards the
duplicates.

A register reset alone returns AM_INTERVAL to 16383 and clears CTRL, so
software must program the registers again after it. The lanes keep the
interval of the last write and their marker lock until AM_INTERVAL is written
again (Gandak-EPB interface specification, section 8).

4 Pass-Through Bus
==================

The 576-bit fabric bus enters at pt_in on the north edge and leaves at pt_out
on the south edge, each bit under its own pt_in bit. It passes through exactly
two core_clk register stages, so pt_out in cycle t equals pt_in in cycle t - 2.
The stages have no reset, so a reset of the block never disturbs the bus, and
pt_out is unknown only for the first two cycles after power-up. Each side has a
budget of 550 ps of the 1.0 ns period outside the block. In shift mode the
stages are part of the scan chains, so the fabric must ignore pt_out while the
block is tested. From release 2.0 on, stage 1 lies in a band of 16 rows under
the pt_in pins and stage 2 in one over the pt_out pins (Gandak-EPB
specification, section 7.3), so each port path is a few micrometres long and
the north-south run lies inside the block's own cycle.

5 Power and IR Drop
===================

The block's supply nets are VDD and VSS. They reach the block on its M9 mesh,
1.9 um straps every 5.9 um, and the block's IR analysis feeds them from a
model of the chip's flip-chip bumps: a 40 um array in four rows, 23.4 um from
the south and north die edges and 40 um apart, with a bump every 20 um along a
row, VDD and VSS alternating and each row shifted by one bump, so that each net
has a bump every 40 um in both directions. Each bump feeds the M9 strap of its
net nearest to its centre. The chip's bumps must land on these positions, or
the block's IR analysis must be repeated with the chip's own.

Static IR drop at the chip's supply is the sum of the chip grid's drop to the
block's feed points and the block's own drop from the feed points to its
cells, because the drops of the two levels add. The limit is therefore divided
between the levels, as given in the following table.

=======  ======================  ======================================
Level    Share of the supply     Measured over
=======  ======================  ======================================
Block    3% (21 mV at 0.70 V)    feed points to every cell and macro pin
Chip     the total less 3%       bumps to the block's feed points
=======  ======================  ======================================

Runs signoff-7, signoff-8 and signoff-9 measured the figures in the following table at the
workload's activity, in func mode at the typical corner. The macros' Liberty
views do carry power: 1.345 pJ for each edge of a clock pin, small pin
energies and a leakage of 128.9 uW. At the workload's activity the sign-off
power gives them 55.5 mW from these views, about 5.5 mW for each of the 8
smaller SRAMs, which have a read and a write clock, and 2.8 mW for each of the
4 replay SRAMs, which have one. It then
adds the fixed figures of the block's limits, 3.0 mW for each replay SRAM and
1.5 mW for each smaller SRAM, 24 mW in all, for the array power that the views
leave out. The 79.5 mW of the table is that sum, and the IR analysis draws it
at the macros' supply pins (run record eco1, section 6).

=============================  ===================  ===================  ===================
Quantity                       Run signoff-7        Run signoff-8        Run signoff-9
                               (release 1.0)        (release 2.0)        (release 3.0)
=============================  ===================  ===================  ===================
Block power, TT, workload      120.9 mW             123.9 mW             124.7 mW
Macros (fixed figures)         79.5 mW              79.5 mW              79.5 mW
Clock network                  9.7 mW               9.9 mW               10.0 mW
Sequential cells               22.8 mW              23.2 mW              23.9 mW
Combinational cells            8.9 mW               11.4 mW              11.3 mW
Leakage, TT                    1.74 mW              1.74 mW              1.78 mW
Worst static drop, VDD         1.45% (10.2 mV),     1.49% (10.4 mV),     1.49% (10.4 mV),
                               deskew SRAM, lane 3  deskew SRAM, lane 3  deskew SRAM, lane 3
Worst static drop, VSS         1.59% (11.1 mV),     1.61% (11.3 mV),     1.61% (11.3 mV),
                               deskew SRAM, lane 0  deskew SRAM, lane 0  deskew SRAM, lane 0
=============================  ===================  ===================  ===================

The macro figure is what the sign-off command counts for the macros at this
activity. The spare cells add leakage only, 1.6 uW at TT.

6 Hand-Off Views
================

``make views`` builds the views in the following table into
``build/gandak_epb/views`` from the repository's own checkout, and
``make signoff`` builds them with the layout.

=========================  ==============================  ======================================================
View                       File                            Content
=========================  ==============================  ======================================================
GDS                        ``6_final.gds``                 final layout, standard cells merged, the 12 SRAM
                                                           macros as empty cells
LEF                        ``gandak_epb.lef``              abstract with pins, obstructions and the supply pins
Liberty                    ``gandak_epb_ss.lib`` and       one timing model per corner, each written in a session
                           ``_tt``, ``_ff``                of its own
Netlist                    ``gandak_epb.v``                final Verilog netlist with the scan chains stitched
                                                           and the spare cells (spare_*) in place
SPEF                       ``6_final.spef``                extracted parasitics, one set (one set of kit rules)
SDC, func                  ``gandak_epb_func.sdc``         functional constraints, resolved on the final design
SDC, shift                 ``gandak_epb_shift.sdc``        scan shift constraints at 4 ns, resolved likewise
Pin order                  ``gandak_epb_pins.csv``         side, order, port, direction, layer and centre in um
Scan order                 ``gandak_epb_scan_order.csv``   every chain's ports, clock domain, length and flops
=========================  ==============================  ======================================================

The kit has no layout for fakeram_256x128 or fakeregfile_128x64, so the GDS
holds the 12 SRAM macros as empty cells of those names at their placed
positions. A chip-level DRC, LVS, density or fill run needs the macro layouts
merged by the chip team.

The Liberty models are written from the functional SDC without its port
drivers, so that a top does not count a driver twice. Their setup and hold
arcs include the block's derates of 5%, early and late, but their
clock-to-output arcs do not, so a top must apply a late derate of 1.05 and an
early one of 0.95 to the model, as the block's own constraints do; without it
the model reads about 19 ps early on flit_eof at SS.

``make views-readback`` reads the views back as integration would. The LEF
and each Liberty model are loaded around a wrapper that instantiates the
block, every port of the RTL top must appear in the netlist, the LEF and each
model with the same direction and width, and the setup, hold and
clock-to-output arc of each synchronous port bit must agree with the block's
own timing of the final netlist within 2 ps or 1% of the arc, whichever is
larger.

The views are written with the inputs of a gate that carry one signal timed
one arc at a time, as the block's sign-off timing reads them. The router's
timer takes such inputs as switching together by default, which makes the
early arrival through them earlier; the synthesized netlist has about 14,000
such gates (an AO32 with one net on A2 and A3, for example). Written that way,
the hold arcs of s_axil_wstrb[1], s_axil_wstrb[2], s_axil_wdata[1] and
s_axil_awaddr[10] were 9.8 to 10.9 ps larger at SS than the block's sign-off
timing, and the readback failed (run signoff-6). Flat timing of the block at a
top, in a tool that takes joined inputs as switching together, reads hold
through such gates up to about 10 ps more pessimistically than sign-off does.
From release 2.0 on, the block holds 0 ps of hold or more at every corner in
both modes with such inputs timed either way, on its final layout with its
own uncertainty and derates (make hold-report, section 6 of run record
signoff-8 for release 2.0 and run signoff-9 for release 3.0), so a top that
times it flat in either way finds no hold violation inside the block.
In run signoff-9 the readback of release 3.0's views passes: every setup,
hold and clock-to-output arc of the three models agrees with the block's own
timing within 0.72 ps (hold at s_axil_arvalid, SS).

``make views-readback-self-test`` shows a removed Liberty pin, a setup arc
shifted by 20 ps and a removed LEF pin each failing.

Every timing figure that involves the SRAMs rests on their typical-only views,
so the block's Liberty models are estimates there and carry a 10% derate on
the macros.

7 Scan
======

The scan interface is listed in the following table.

==============  =====  ==================================================================
Port            Dir    Use
==============  =====  ==================================================================
scan_mode       in     high during test, every flop on core_clk, reset synchronizers held
scan_en         in     high to shift, also the test enable of every clock gate
scan_in[15:0]   in     chain inputs, one per chain
scan_out[15:0]  out    chain outputs, one per chain, undefined in functional mode
core_clk        in     the shift clock, 4 ns (250 MHz)
==============  =====  ==================================================================

No chain mixes functional clock domains, so no lockup latch is needed. The 16
chains are stitched per domain: one for each lane clock, one for cfg_clk and
eleven for core_clk, which are balanced within 2% of each other. Release 3.0
(route-12, run signoff-9) has 23,597 registers on its chains, against 22,134 in
releases 1.0 and 2.0, and its 146 spare flops are on none. Its core_clk chains
hold 1,844 to 1,845 flops, the cfg_clk chain 925 and each lane chain 595, so a
load takes 7.38 us of shift at 4 ns, and the chip's test time must allow for
it. The scan ports have 1.0 ns budgets in shift mode and 500 ps in functional
mode, where the tester holds them. The scan order of every chain is written by
the stitch at placement. Scan_mode must be low and scan_en low in functional
operation. scan_out is undefined in functional mode (0 in the RTL, the last
flop of each chain in the netlist) and must be ignored.

8 Known Limits
==============

The chip team should note the following.

* The block's smallest hold margin is +6.98 ps at FF in both modes (route-12,
  make hold-report), on scan paths, with joined gate inputs timed either way.
  Flat timing at the top was seen to read a few picoseconds worse than the
  block alone.
* cfg_clk and core_clk must reach the pins within 20 ps of each other
  (section 2).
* The SRAM macros have typical views only, with a 10% derate.
* The GDS holds the 12 SRAM macros as empty cells (section 6), so a
  chip-level DRC, LVS, density or fill run needs the macro layouts merged by
  the chip team.
* The FCS-to-nullify bound of 12 cycles is shown by measurement and by a
  derivation, not by a proof (Gandak-EPB specification, section 4.7). The
  derivation covers back-to-back frames of 64 to 2,048 bytes in any sequence
  but not a word left in the TLP engine's output queue by an earlier trailer
  slot, nor a sustained stream of cut-through frames under 64 bytes. With
  release 5.0's RTL the largest latency measured is 10 cycles, over the
  sign-off runs, the back-to-back sequences of the testbench and the
  segmenter unit testbench, and 9 cycles in the short_line_rate run of
  back-to-back short cut-through frames in six PCS lane orders.
* Macro power is an estimate from the figures above, and IR drop was
  analysed with the bump model of section 5.

9 Releases and Spare Cells
==========================

Release 1.1 was release 1.0 with functional ECO 1, and release 2.0 a new
base layout of the same function. Release 3.0, commit 4cdecbb, is a new base
layout of that function with repairs of the RTL and 50 ps of setup
uncertainty between core_clk and cfg_clk, and release 4.0, commit f60efab,
a new base layout with two more repairs, the deskew pace and the count of
stored frames at a link drop. Release 5.0, commit 25af6ca, is a new base
layout with a repair of the staging space rule, so that no sequence of frames
at line rate fills the staging buffer without a stall (Gandak-EPB
specification, sections 4.5 and 11). Software sees ID 0x45504202 in releases
1.1 to 5.0 and can clear
NULLIFY_LAT_MAX by a write (Gandak-EPB interface specification, section 9.3).
The ports, pins, pin order and outline of releases 2.0 to 5.0 equal release
1.0's, pin by pin in layer and rectangle, and each base layout has clock
trees, scan chains and placement of its own. Releases 1.0 and 1.1 are rebuilt
with their views by make signoff at commit 9ddb988, and release 2.0 at
3044e04.

Releases 3.0 and 4.0 carry 73 clusters of spare cells for a metal-only
change, as release 2.0 does, and release 5.0 carries 72 of 1,329 cells (run
signoff-11; Gandak-EPB specification, section 7.5). Their instances are
named spare_CLUSTER_KIND_N, each cluster's inputs are on the net
spare_CLUSTER_tie driven by its own tie-low cell, and their outputs are open.
The spare flops are clocked by core_clk, or by cfg_clk in the clusters over the
register block, are on no scan chain, and stand in the netlist of the views. A
top that checks for unloaded cells will find them, and should leave them.
