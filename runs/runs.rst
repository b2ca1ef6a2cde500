.. =============================================================================
.. runs.rst : table of layout and sign-off runs
.. =============================================================================

=================
Gandak-EPB Runs
=================

1 Run Table
===========

Each run that reached a layout stage is listed in the following table. Slack
figures are at the slow corner (SS, 0.63 V, 100 C, 5% OCV) in func mode; up to
place-3 with ideal clocks and hold before any tree, from route-1 on with the
built trees on extracted wires after the ECO, hold being the worst over all
corners. Overflow is the placer's final density overflow up to place-3 and
the global route's from route-1 on; DRC counts the router's markers.

=========  ========  =========  ========  =======  ========  ========  =====  ==========  ==================
Run        Commit    Stage      WNS (ps)  TNS      Hold      Overflow  DRC    Cells       Cell area (um2)
=========  ========  =========  ========  =======  ========  ========  =====  ==========  ==================
place-0    note 1    placement  +62       0        -16 ps    n/a       n/a    88,382      21,182 (synthesis)
rings-8    2ea2f54   synthesis  -61 (3)   n/a      n/a       n/a       n/a    78,425      19,749 (synthesis)
rings-32   2ea2f54   synthesis  -213 (3)  n/a      n/a       n/a       n/a    90,088      21,346 (synthesis)
place-1    2ea2f54   placement  +73       0        -16 ps    0.099     n/a    80,820 (2)  22,524 (placed, 4)
place-2    10ff4aa   placement  +75       0        -16 ps    0.099     n/a    79,951 (5)  22,276 (placed, 4)
place-3    66e64e6   placement  +60       0        -16 ps    0.099     n/a    80,551 (5)  21,846 (placed, 4)
route-1    4429508   ECO, GDS   +41.3     0        +8.0 ps   0         0      96,203 (6)  23,667 (routed, 4)
route-2    760878f   ECO, GDS   +71.8     0        +5.2 ps   0         0      96,649 (6)  23,676 (routed, 4)
route-3    24e8b83   ECO, GDS   +28.4     0        +6.0 ps   0         0      96,566 (6)  23,632 (routed, 4)
route-4a   note 7    ECO        +86.6     0        +5.8 ps   0         0      95,691 (6)  23,576 (routed, 4)
route-4b   note 7    ECO        +17.0     0        +5.0 ps   0         0      94,950 (6)  23,468 (routed, 4)
route-5    370229c   ECO        +72.9     0        +6.7 ps   0         0      95,468 (6)  23,520 (routed, 4)
route-6    dbe4f5f   ECO, GDS   +72.3     0        +3.4 ps   0         0      94,473 (6)  23,445 (routed, 4)
route-8    f7397a4   ECO, GDS   +96.6     0        +6.3 ps   0         0      95,628 (6)  n/r (8)
route-9    5b8346d   ECO, GDS   +79.5     0        +5.9 ps   0         0      94,438 (6)  23,463 (routed, 4)
route-10   d629e77   ECO, GDS   +79.5     0        +5.9 ps   0         0      94,438 (6)  23,463 (routed, 4)
eco1 (11)  9ddb988   ECO 1      +79.5     0        +5.9 ps   0         0      94,459      23,464 (routed, 4)
route-11a  77b255a   GDS (12)   +59.0     0        +9.1 ps   0 (13)    0      98,271      n/r (14)
route-11   ef8f5ae   GDS (12)   +78.7     0        +8.7 ps   0 (13)    0      98,789      23,983 (routed, 4)
route-12   4cdecbb   GDS (15)   +72.5     0        +7.0 ps   0 (16)    0      104,054     24,933 (routed, 4)
route-13   f60efab   GDS (15)   +86.7     0        +8.3 ps   0 (16)    0      102,512     24,804 (routed, 4)
route-14   25af6ca   GDS (17)   +84.6     0        +7.9 ps   0 (18)    0      103,172     24,841 (routed, 4)
=========  ========  =========  ========  =======  ========  ========  =====  ==========  ==================

Notes:

1. The RTL as integrated before the first top-level commit (40d512b), with
   the segmenter's first 64-entry frame table and a kit-cell clock mux
   substituted by hand.
2. N_RINGS = 16. Synthesis cells; placement adds buffers and scan flops
   replace plain ones.
3. Synthesis estimate with ideal clocks and fan-out wire loads, before any
   repair.
4. Cell and macro area as the layout reports it: 53% of the core placed, 56% routed.
5. N_RINGS = 8. place-2 is the CI run of commit 10ff4aa in a fresh clone.
6. Placed standard cells without fill, decap and tap cells, after the tree,
   repair and the ECO; synthesis gave 80,636 cells. route-2 is also the
   layout of ``make signoff`` from a clean checkout of 760878f, whose final
   DEF was byte for byte that of the working build.
7. Trials on the tree of 3fdc4bb with the grid of M5 straps every 3.6 um and
   the 5.9 um mesh, SLVT clock buffers and a repair margin of 40 ps: route-4a
   with every staging SRAM mirrored, route-4b with the east column in R0
   facing a 14 um channel. route-5 widens the channel to 24 um. route-6
   adds the router's V1 corner spacing and is the layout of ``make signoff``
   from a clean checkout of dbe4f5f (signoff-3), whose final DEF was byte for
   byte that of the working build.
8. The layout of run signoff-5: ``make signoff SIGNOFF_FLAGS=--record`` on
   commit f7397a4 in a clone whose layout was rebuilt from synthesis, not a
   clean checkout. Its cell area was not recorded in the run table; the
   sign-off command recorded 15,515.2 um2 of cells. Route-7, the layout of
   3cfe585, was judged at the flow's ECO (+76.9 ps, hold +4.7 ps) and
   replaced by route-8 before sign-off.
9. route-9 is the layout of run signoff-6, ``make signoff
   SIGNOFF_FLAGS=--record`` from a clean clone of commit 5b8346d with an empty
   build folder; the flow's ECO figures are from its report of the ECO stage.
10. route-10 is the layout of run signoff-7, ``make signoff
    SIGNOFF_FLAGS=--record`` from a clean clone of commit d629e77 with an
    empty build folder. No RTL, constraint or layout setting changed since
    route-9, and its final DEF is byte for byte that of route-9's revision
    built in the working checkout; only the timing views differ.
11. Functional ECO 1 on route-10's final database, rebuilt unchanged by
    commit 9ddb988. The ECO stage's own timing after the edit, on extracted
    wires, is that of route-10 to the picosecond, and its new cells' paths
    keep at least +95 ps of setup and +45 ps of hold; 96 cells added and 75
    removed.
12. Release 2.0's layouts, revision 1.1's RTL with the pass-through bands,
    the spare clusters, the shift-mode hold repair and the 20 ps hold margin
    between core_clk and cfg_clk. WNS and hold are the flow's own after the
    final stage (func mode, extracted wires, hold at the worst corner).
    Cells are placed standard cells without fill, decap and tap cells,
    spares included (1,373 in route-11a, 1,351 in route-11); synthesis gave
    80,726. route-11a placed its pins with the pin placer, which moved 502
    of them against release 1.0; route-11 places them from the frozen pin
    map and is the layout of run signoff-8.
13. The global route kept 111 gcell edges over the capacity that the layer
    adjustments leave to it, by 114 tracks in all, each edge with free
    tracks left; detailed routing ended with 0 markers.
14. Not recorded: the build folder was rebuilt by route-11 before the
    figure was read.
15. Release 3.0's layout, revision 1.1's function with the repairs of the
    RTL and 50 ps of setup uncertainty between core_clk and cfg_clk, built
    as route-11 was; synthesis gave 84,730 cells, and the cells include the
    1,351 spares. It is the layout of run signoff-9, a clean clone of
    commit 4cdecbb.
16. The global route kept 372 gcell edges over their adjusted capacity after
    its repair, by 405 tracks in all, each with free tracks left, near the
    deskew read-ahead buffers; detailed routing ended with 0 markers.
17. Release 5.0's layout, release 4.0's RTL with the repaired staging space
    rule, built as route-13 was; synthesis gave 84,537 cells, and the cells
    are those of the spare report, without its 1,329 spares (72 clusters).
    It is the layout of run signoff-11, a clean clone of commit 25af6ca.
18. The global route kept 560 gcell edges over their adjusted capacity after
    its repair, by 617 tracks in all, each with free tracks left; detailed
    routing ended with 0 markers.

2 Records
=========

The runs that decided something have a record each:

* place-0 to place-3: placements of the full RTL (``place-1.rst``).
* rings-8, place-1 and rings-32: the ring count (``rings.rst``).
* bench-1 and bench-2: top-level bench runs on the integrated design, from
  the first failures to all nine runs passing (``bench-1.rst``).
* route-1 to route-3: the first full pass through clock trees, routing,
  ECO and GDS, the whole sign-off runs on route-1 and route-2, and the grid
  trial route-3 (``route-1.rst``).
* bench-5: directed tests for the mutant survivors and the nullify bound in
  every run (``bench-5.rst``).
* route-4a to route-6: closure of the IR drop, clock tree margins, the
  staging SRAM orientation, the V1 corner spacing and the timing audit's
  run time, and the whole sign-off run signoff-3 (``closure.rst``).
* bench-6: the nullify bound, the word bypass fault and the runt fault,
  found by bench runs and fixed in the RTL (``bench-6.rst``).
* signoff-6: the whole sign-off run from a clean clone of commit 5b8346d,
  with SIGNOFF PASS and the views readback's hold arc miss
  (``signoff-6.rst``).
* occupancy-1: the deskew queue occupancy over the bench's runs
  (``occupancy-1.rst``).
* signoff-7: the release run, a clean clone of commit d629e77, with SIGNOFF
  PASS, every own check passing and the cause of the readback miss
  (``signoff-7.rst``).
* eco1: functional ECO 1 on release 1.0, its sign-off and the release run of
  revision 1.1, a clean clone of commit 9ddb988 (``eco1.rst``).
* route-11a, route-11 and signoff-8: release 2.0, its review, bands, spare
  cells, hold both ways, the frozen pin map, and the release run, a clean
  clone of its commit (``signoff-8.rst``).
* route-12 and signoff-9: release 3.0, the repairs of the RTL with their
  tests and reviews, the setup between core_clk and cfg_clk, and the
  clean-checkout sign-off run of commit 4cdecbb (``signoff-9.rst``).
* route-13 and signoff-10: release 4.0, the deskew pace and the stored-frame
  count at a link drop with their tests, and the clean-checkout sign-off run
  of commit f60efab (``signoff-10.rst``).
* route-14 and signoff-11: release 5.0, the staging space rule with its
  tests and the staging bound, and the clean-checkout sign-off run of commit
  25af6ca (``signoff-11.rst``).
* bench-7: tagged frames of 15 to 31 bytes in the sizes run, which fail
  with a fault of the look-ahead's PCP that every earlier run passed, and
  the clean-checkout sign-off run of commit 452c322 (``bench-7.rst``).
