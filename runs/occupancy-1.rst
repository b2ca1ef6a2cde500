.. =============================================================================
.. occupancy-1.rst : run record of the deskew queue occupancy on commit d629e77
.. =============================================================================

=======================
Gandak-EPB occupancy-1
=======================

1 Run
=====

``make occupancy`` on commit d629e77: the top-level bench is built with
``tests/occupancy/deskew_occupancy.sv`` bound into each of the four deskew
lanes, and the 12 bench runs of the sign-off command's bench check are run.
In every cycle after reset the monitor counts, for each of the 20 queues, the
entries between the write pointer and the output reader's fetch pointer (the
pair that the queue's full test compares), and the look-ahead reader's lead
over the output reader. A cycle with a count outside 0 to 25, or a
look-ahead ahead of the writer, counts as inconsistent. The run fails when a
run does not pass, a lane's lines are missing or unparsed, a cycle is
inconsistent, or a queue holds more than 21 blocks, the need derived in the
Gandak-EPB specification, section 4.3 (20.1 blocks, rounded up).

2 Result
========

Largest entries held by one queue in each run, and the look-ahead's lead::

    run                                   held  lead  queue
    test=workload                            3     2  g_lane[0] queue 0
    test=skew,case=skew_identity            16     2  g_lane[0] queue 0
    test=skew,case=skew_reordered           16     2  g_lane[3] queue 1
    test=fcs                                 3     2  g_lane[0] queue 0
    test=replay                              3     2  g_lane[0] queue 0
    test=overflow                            3     2  g_lane[0] queue 0
    test=resets                              4     2  g_lane[2] queue 0
    test=registers                           3     2  g_lane[0] queue 0
    test=lanes                               3     2  g_lane[0] queue 0
    test=fcs,case=nullify_probe              6     2  g_lane[0] queue 0
    test=fcs,case=sizes                      3     2  g_lane[0] queue 0
    test=fcs,case=neighbours                 4     2  g_lane[2] queue 0
    largest occupancy 16 of 25 blocks (test=skew,case=skew_identity), limit 21
    OCCUPANCY PASS

No cycle was inconsistent. The skew runs give each PCS lane a skew of 0 to
929 bits, with one lane at 0 and one at 929 (180 ns, 14.1 blocks), so the
16 blocks are the skew, the look-ahead's two and the pipeline, 4 under the
derived need and 9 under the depth. The look-ahead leads the output reader
by 2 entries at most, within the two rounds of the depth table; just after
the start it may stand an entry behind, since the output reader has the read
port first.

``make occupancy-self-test`` judges the same logs against a limit of 10
blocks and fails on both skew runs, as it must.

3 Not Checked
=============

* The runs carry at most 180 ns of skew, the specification's limit; skew
  beyond it is covered by the deskew unit bench (280 ns), not by this
  monitor.
* Lane clocks at -100 and +100 ppm are in the skew runs; a sustained
  worst-case ppm pattern over a longer run than the bench's is not.
