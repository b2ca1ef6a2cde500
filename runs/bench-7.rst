.. =============================================================================
.. bench-7.rst : class and ring of tagged frames under 25 bytes
.. =============================================================================

===================================================
Run Record: Class and Ring of Short Tagged Frames
===================================================

1 Summary
=========

A one-line fault in the deskew look-ahead passed every run of the sign-off
set and of ``tests/cases/repairs.runs``: in ``rtl/epb_lookahead.sv``, line
254, the statement that gives a block pair's descriptor the PCP of the block
that holds the frame's start

.. code-block:: systemverilog

   emit.pcp   = block_event[0].start ? block_event[0].pcp : block_event[1].pcp;

removed, so that the descriptor keeps the PCP of the pair's second block.
No RTL changed. The sizes run of the sign-off set now ends with tagged frames
of 15 to 31 bytes (commit 452c322), and fails with the fault. Every run
passes on the RTL of release 5.0 (commit 25af6ca), which the head carries
unchanged.

2 What the Runs Lacked
======================

The look-ahead takes a frame's PCP from its second data block, which holds
frame bytes 8 to 15 and so the tag's bytes 12 to 14 (Gandak-EPB interface
specification, section 4.2). The fault changes a descriptor only where that
block is the first block of a pair and the second block of the same pair
has an event of its own, which is then the frame's end: a terminate with 0
to 7 bytes, or a third data block followed by a terminate 0x87 or an error.
The frame then has 16 to 24 bytes. Its descriptor takes PCP 0, the PCP of
the second block, so the frame's class follows bit 0 of ct_prio_mask, and
its ring, and so the slot offset that it advances, is the PRIO_RING entry
of PCP 0. Frames of 15 bytes end in their second data block and frames of
25 bytes or more end in a later pair; neither is touched.

Every frame of the cases under 64 bytes was untagged (the runts of 1 to
7 bytes, the short frames of 8 to 63 bytes behind stored frames, the frames
without data), and an untagged frame has PCP 0 in either block, so no run
could show the fault. The tagged frames of the cases are 64 bytes or longer.

3 The Added Frames
==================

``tests/cases/generate.py`` (function add_tagged_runts) appends to the sizes
case, after its frames without data:

- a write of CTRL with ct_prio_mask 0xAA and of PRIO_RING_LO and
  PRIO_RING_HI with rings 5, 2, 7, 0, 6, 1, 3, 4 for PCP 0 to 7, then 544
  tagged frames, every length from 15 to 31 bytes with every PCP, each once
  with its start block in the first and once in the second block of a pair
  of the block stream, in random order; the frames of a PCP whose mask bit
  is set must be sent cut-through as one nullified TLP (a length error), the
  others stored and dropped;
- behind each, a good 64-byte frame of the same PCP, whose slot address
  shows the ring that the short frame took;
- the same with ct_prio_mask 0x55, so that PCP 0's class differs from that
  of every odd PCP in one mask and of every even PCP in the other, and its
  ring from that of every other PCP in both;
- the steps of FRAMES_RX, FRAMES_OK, FRAMES_CT, NULLIFIED, LENGTH_ERRORS,
  DROP_NOSPACE and TLPS over each mask, read in a pause after it.

The generator places each start block by the encoder's idle rule and checks
the place against the encoded run's spans; it stops with an error if any
frame starts off its place (seen once, with one block added behind every
64-byte frame in the count: "sizes: frame 384 starts off its place"). The
checks per mask are needed: over the whole run the fault's class changes
cancel, since a PCP that loses the cut-through class under one mask gains it
under the other, and the counters' totals equal the model's.

4 Results
=========

The runs were made with ``tests/run_bench.sh`` on the RTL of commit 25af6ca,
and with the fault in a copy of ``rtl/epb_lookahead.sv`` named by RTL_FILES
in a build folder of its own.

=========================================  ========================  ========================================
Run                                        RTL of commit 25af6ca     With the fault
=========================================  ========================  ========================================
Sign-off set of commit 25af6ca (12 runs)   all pass                  all pass
repairs.runs of commit 25af6ca (39 runs)   all pass (signoff-11)     all pass
sizes of commit 452c322                    passes, 1.3 s, 1,473      fails: "frame 387 written to slot
                                           frames                    0x000000a004000800, expected
                                                                     0x000000a004001000 (the model puts
                                                                     frame 217 there)"
Sign-off set of commit 452c322 (12 runs)   all pass, 23.1 s in all   sizes fails as above; the other 11
                                                                     runs are those of commit 25af6ca
=========================================  ========================  ========================================

With the report limit of the testbench raised to show every fault (in a
copy of the testbench outside the repository, built for this count only),
the sizes run with the fault gives 846 faults: 36 cut-through-class frames
never delivered (lengths 16 to 24, four each), 36 stored-class frames sent
with a status DW and reported as frames that should never be sent, 732 slot
addresses off, and the steps of FRAMES_CT (236 against 272, then 308
against 272), NULLIFIED (100 and 172 against 136) and TLPS (372 and 444
against 408) over the two masks.

A probe of the look-ahead's descriptor register, bound in a build outside
the repository, read 2,733 descriptors in the sizes run on both RTLs. They
differ in 126: lengths 16 to 24 with PCP 1 to 7 under both masks, all with
the start block in the first block of its pair, and none in the frames of
the run before the added ones.

The sign-off command's source checks on commit 452c322 (``signoff run
signoff/gandak_epb.toml --only lock,design,bench,coverage,mutants``, 8 jobs)
passed: bench 20 of 20 items, line coverage 98.95% (2,083 of 2,105), branch
coverage 98.05% (903 of 921, 97.94% in signoff-11), mutants 26 of 30 and
18 of 20 with the survivors 9, 13, 26, 28, 94 and 95 of run signoff-11,
bench_max_nullify_latency_cycles 10, bench_line_rate_pct 100. No drawn
mutant lies on line 254 of ``rtl/epb_lookahead.sv`` (the one drawn mutant of
the look-ahead, on its tag compare, is caught by skew_identity). ``make
occupancy`` passed: sizes holds at most 213 staging words and 3 deskew queue
blocks.

5 Sign-off of the Head
======================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` in a clean clone of commit
452c322 beside the checkout, with an empty build folder and the lock
compared, gave SIGNOFF PASS for gandak_epb in 57 minutes 8 seconds, exit 0::

    PASS  bench        20 of 20 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  gatesim      24 of 24 items passed, 2186 s
    PASS  mutants      2 of 2 items passed, 2346 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gandak_epb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run was not recorded (no ``--record``), so its check 'record' compared
its figures with those that run signoff-11 recorded in ``runs/signoff.csv``,
within 2%. The layout, rebuilt from the same files as route-14, gives setup
+92.4 ps at SS, hold +7.5 ps, 127.6 mW and 84,537 synthesized cells, as in
signoff-11, and its layout picture is byte for byte that of signoff-11:

.. image:: signoff-11.png

Coverage
reads 98.95% of lines and 98.05% of branches, mutants 26 of 30 and 18 of 20,
bench_max_nullify_latency_cycles 10 and 23.8 s of RTL simulation over the
sign-off set. Every own check passed, the 39 runs of ``make bench-repairs``
among them. The added frames also pass in the gate-level runs on the
synthesized and the final netlist.

CI (``.ci/run``) of commit 618924e, which adds only this record and
documents to commit 452c322, in a clean clone with an empty HOME at
THREADS=4, passed every step in 19 minutes 31 seconds (source checks with
mutants 26 of 30 and 18 of 20, placement step 52 s, equivalence 33 s,
bench-repairs 232 s), with the floorplan check failing as signoff/pending
lists.

6 Not Run
=========

The fault was not tried in the gate-level runs. The unit benches were not
run, since no unit changed.
