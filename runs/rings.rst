.. =============================================================================
.. rings.rst : choice of N_RINGS from counted cells
.. =============================================================================

==========================================
Run Record: Ring Count (rings-8, rings-32)
==========================================

1 Purpose
=========

The specification plans N_RINGS at 16 and allows 8 to 32, set after the first
synthesis to bring the cell count nearest to the estimate of 50,000 cells.

2 Runs
======

Synthesis was run at commit 2ea2f54 with the default parameter of the top
level changed in a scratch copy, through ``make synth`` with a scratch
``DESIGN_JSON``. The counts are given in the following table.

=======  ======  =========  =================  ==============
N_RINGS  Cells   Registers  Cell area (um2)    WNS estimate
=======  ======  =========  =================  ==============
8        78,425  21,678     19,749             -61 ps
16       80,820  22,585     20,158             -67 ps
32       90,088  24,414     21,346             -213 ps
=======  ======  =========  =================  ==============

3 Decision
==========

N_RINGS is set to 8, the count nearest to 50,000 cells. The design is still
about 57% above the estimate with the smallest ring table. Most of the
excess is registers that the plan itself asks for: the deskew read-ahead
buffers, input registers and sync-header flops (about 7,800 flops), the four
elastic buffers (about 2,300), the staging and flit logic, and the 1,152
pass-through flops. No function was cut and nothing was added to reach a
size. The excess is listed as an open item.

The WNS figures are synthesis estimates before repair; they do not rank the
settings.
