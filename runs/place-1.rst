.. =============================================================================
.. place-1.rst : first placements of the full RTL
.. =============================================================================

========================================
Run Record: First Placements (place-0/1)
========================================

1 Setup
=======

Synthesis maps to the slow corner with LVT as the base flavour and SLVT where
timing needs it. The floorplan sets the core at 52% starting utilization and
1.6:1, long east-west, from the synthesized area. Scan flops are swapped in
after the floorplan and stitched by location after a first global placement.
Placement is timing driven and followed by design and timing repair.

2 place-0
=========

The first placement of the full RTL used the segmenter's first frame table
of 64 entries. Synthesis gave 88,382 cells and 24,118 registers with an
estimated WNS of -136 ps. Placement closed to +62 ps of setup slack. The run
stopped first on the scan clock mux: a mapped multiplexer carried a
consensus term that case analysis on scan_mode cannot cut, so the lane flops
were clocked by core_clk and by their rx_lclk at once. The mux is now built
from an inverter and an AO22 cell.

.. image:: place-0.png

3 place-1
=========

With the frame table reduced to the frames in flight, the same flow gave the
following figures.

=========================  =================================
Figure                     place-1 (commit 2ea2f54)
=========================  =================================
Synthesis cells            80,820
Registers                  22,585
Core                       260.1 x 162.5 um
Die                        264.4 x 166.9 um
Placed utilization         53.4%
Setup WNS / TNS            +73 ps / 0
Hold before the tree       -16 ps (9 endpoints, 18 buffers)
Placer final overflow      0.099
=========================  =================================

The worst synthesis paths, before repair, ran from the segmenter's frame
queue pointer to its in-flight flags (-67 ps) and from a look-ahead register
to a cut-through slack counter (-48 ps), both through adders. Repair met
both.

.. image:: place-1.png

The picture shows the deskew SRAMs in the west column beside the lane pins,
the staging group east of the centre and the replay SRAMs along the north
edge of the east third.

4 place-2
=========

The CI run of commit 10ff4aa, in a fresh clone with an empty home folder,
placed the design with N_RINGS = 8 and the fixes of the top-level bench
runs. Synthesis gave 79,951 cells and 22,020 registers. The core is 259.2 x
162.0 um, placed utilization 53.1%, setup WNS +75 ps with TNS 0, and the SLVT
share 2.7% of cells. The scan chains hold up to 1,703 flops: eleven core_clk
chains of about 1,700, one chain of 924 and four of 595.

.. image:: place-2.png

5 place-3
=========

At commit 66e64e6, with every fix of the top-level bench runs in, the same
flow gave the figures in the following table.

=========================  =================================
Figure                     place-3 (commit 66e64e6)
=========================  =================================
Synthesis cells            80,551
Registers                  22,120
Placed cells               82,732
Core                       260.1 x 162.5 um
Placed utilization         52.9%
Setup WNS / TNS            +60 ps / 0
Hold before the tree       -16 ps (4 endpoints, 8 buffers)
SLVT share                 1.0% of placed cells
Longest scan chain         1,712 flops
=========================  =================================

The worst core_clk path is the flit layer's CRC-64 loop, one 128-bit step a
cycle, at +60 ps in LVT; these lines are from the placement report::

    Startpoint: u_flit_tx.u_pack.crc[61]$_DFFE_PP_
    Endpoint: u_flit_tx.u_pack.crc[5]$_DFFE_PP_
     105.69  105.69 ^ u_flit_tx.u_pack.crc[61]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      89.95  454.05 v _121566_/SN (FAx1_ASAP7_75t_L)
      59.21  848.48 ^ _137752_/Y (XOR2x2_ASAP7_75t_L)
             878.20   data arrival time
              60.47   slack (MET)

.. image:: place-3.png

6 Misses
========

* The 16 scan chains hold up to 1,712 flops, against the plan's 1,000
  (report ``scan_chains.txt``). The plan assumed about 50,000 cells.
* 748 output ports have no slew limit in the SDC, and repair leaves pt_out
  slews up to 467 ps. A set_max_transition on the outputs is needed.
* No clock tree, routing or sign-off timing yet.
