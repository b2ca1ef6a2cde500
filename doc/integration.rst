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

At its first placement, with N_RINGS = 16, the die measures 264.4 x 166.9 um
around a core of 260.1 x 162.5 um. The block is built with N_RINGS = 8, whose
figures are to be measured, and the outline is fixed at RTL freeze.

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
core_clk trees to the block's pins as one clock. The skew between the two at
the pins adds to the block's own skew budget of 80 ps.

The core_clk and cfg_clk pins sit at the middle of the south edge. Each
rx_lclkN pin sits with its lane's data on the west edge.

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
software must program the registers again after it.

4 Pass-Through Bus
==================

The 576-bit fabric bus enters at pt_in on the north edge and leaves at pt_out
on the south edge, each bit under its own pt_in bit. It passes through exactly
two core_clk register stages, so pt_out in cycle t equals pt_in in cycle t - 2.
The stages have no reset, so a reset of the block never disturbs the bus, and
pt_out is unknown only for the first two cycles after power-up. Each side has a
budget of 550 ps of the 1.0 ns period outside the block. In shift mode the
stages are part of the scan chains, so the fabric must ignore pt_out while the
block is tested.

5 Power and IR Drop
===================

The block's supply nets are VDD and VSS. They reach the block on its M9 mesh at
the feed points that the flow's power settings state. These positions are
provisional until the chip grid is known, and the chip's power connections
must land on them or the block's IR analysis must be repeated.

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

The block's figure is to be measured at the workload's activity. The macros are
counted at full activity, 3.0 mW for each of the 4 replay SRAMs and 1.5 mW for
each of the 8 smaller SRAMs, 24 mW in all. The cell power is to be measured.

6 Hand-Off Views
================

The block is handed over with the views in the following table. All are built
by the project's Makefile from its own checkout.

=======================  ============================================================
View                     Content
=======================  ============================================================
GDS                      final layout, standard cells and macros merged
LEF                      abstract with pins, obstructions and the supply pins on M9
Liberty                  one timing model per corner (slow, typical and fast)
Netlist                  final Verilog netlist with the scan chains stitched
SPEF                     extracted parasitics, one set (one set of kit rules)
SDC, func                functional constraints, resolved on the final design
SDC, shift               scan shift constraints at 4 ns, resolved likewise
Pin order                pin names, sides and positions (``make pin-order``)
Scan order               scan chains in shift order (``make scan-order``)
=======================  ============================================================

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
scan_out[15:0]  out    chain outputs, one per chain
core_clk        in     the shift clock, 4 ns (250 MHz)
==============  =====  ==================================================================

No chain mixes functional clock domains, so no lockup latch is needed. The 16
chains are stitched per domain: one for each lane clock, one for cfg_clk and
eleven for core_clk, which are balanced within 2% of each other. The placed
design has 22,129 registers on its chains (run route-2). The core_clk chains
hold 1,711 or 1,712 flops, the cfg_clk chain 924 and each lane chain 595, so a
load takes 6.85 us of shift at 4 ns, and the chip's test time must allow for
it. The scan ports have 1.0 ns budgets in shift mode and 500 ps in functional
mode, where the tester holds them. The scan order of every chain is written by
the stitch at placement. Scan_mode must be low and scan_en low in functional
operation.
