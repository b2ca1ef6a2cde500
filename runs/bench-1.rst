.. =============================================================================
.. bench-1.rst : first top-level bench runs on the integrated design
.. =============================================================================

================================================
Run Record: Top-Level Bench (bench-1 to bench-4)
================================================

1 Setup
=======

The top-level bench was written from the specification, without the RTL,
and its expected results come from the Python reference model through the
generated cases. Its nine runs were first made on the integrated design at
commit 40d512b, then after each fix. The figures below come from the
sign-off command's bench check (``signoff run ... --only lock,design,bench``)
at commit 13a568a.

2 Faults Found and Fixed
========================

The faults are listed in the order they were found, with the run that showed
them and the fix.

=========================================  ==============  =========================================
Fault                                      Run             Fix (commit)
=========================================  ==============  =========================================
First frames lost before alignment; the    all             Lead-in of 60 rounds after the lock
bench expected their ring offsets                          round in the cases (d6d8cda)
Look-ahead lead varied from 26 to 29       all             Deskew output replays the look-ahead's
cycles, so cut-through TLPs went out                       schedule 24 cycles later (9749877)
with missing words
MAC held frame ends until the next pair,   all             Frame-end flag beside each pair
up to 15 cycles late                                       (b9c1606)
Byte writes changed whole registers        registers       Per-byte write strobes (2ea2f54)
2 KB cut-through behind 2 KB stored        workload, skew  Recheck before the first TLP, stored
frame overflowed staging (42% line rate)                   instead if needed (f631026)
Requester ID taken live, not at admission  resets          Copied into the frame context (f631026)
Nak of the last sent flit replayed an      fcs             Sent means the trailer has left the
unsent flit                                                port (13a568a)
Nak in mid-TLP split the TLP with idles    replay          TLP finishes before the replay (13a568a)
=========================================  ==============  =========================================

3 Result
========

The sign-off command's bench check at commit 13a568a passed 15 of its 17
items. These lines are from its report::

    FAIL  bench        15 of 17 items passed, 78 s
      fail run/test=workload: BENCH FAIL 27900000 ns: line rate 95%, frames lost with no stall,
        after: counters: ring 0 nospace 0 overflow 10 link 0 tlps 973 flits 740 replay 0 naks 0 errors 0
      fail run/test=resets: BENCH FAIL 31772000 ns: stored-class frame 43 carries a status DW,
        after: 23826000 ns: event 2 at frame 38
    figures: bench_nullify_latency_cycles=9

The largest nullify latency measured was 9 cycles, against the bound of 12.
The workload run stops at its first failure, so it prints no line-rate
figure to the sign-off command; the bench's own message gives 95%.

4 bench-2
=========

Two more faults were fixed after bench-1, both in the segmenter. After a
lane reset its look-ahead descriptors no longer matched the frames, so a
stored-class frame carried a status word (resets); it now takes the deskew
flush and voids the frames whose words never arrive (52d3db7). Short stored
frames piled up at line rate because the next descriptor was read only after
the current frame's last TLP, and 10 frames of 65 and 79 bytes were dropped
(workload, 95%); the next descriptor is now read while the current frame
issues (66e64e6).

The sign-off command's bench check at commit 66e64e6 passed every item.
These lines are from its report::

    PASS  bench        17 of 17 items passed, 87 s
    ERROR mutants      0 of 1 items passed, 124 s
      error run: with no mutant on, run test=fcs of gandak_epb_tb does not pass on the RTL
        as Yosys reads it: BENCH FAIL 8412000 ns: bad frame 4 was delivered as good
    figures: bench_line_rate_pct=100 bench_nullify_latency_cycles=10

The lowest line rate over the sweep is 100%, and the largest nullify
latency is 10 cycles against the bound of 12.

5 bench-3
=========

The mutants check runs the bench on the RTL as synthesis reads it, and
there the fcs run failed ("bad frame 4 was delivered as good"). Swapping the
synthesis reading of one unit at a time into the RTL narrowed it to the
segmenter's TLP engine. It wrote the status DW through a variable
part-select, which synthesis writes out as a select starting below bit 0;
the simulator reads such a select as starting at 0, so every status DW
outside DW0 was lost. One constant select per DW fixed it (de75c40). The
sign-off command's run at that fix gave these lines::

    OPEN  mutants
      all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
      control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    figures: bench_line_rate_pct=100 bench_nullify_latency_cycles=10
             bench_max_nullify_latency_cycles=11

The survivors over all modules are these:

* 7, the cut-through deadline plan (``next_plast[2]`` inverted).
* 11, the MAC's length saturation compare; both lengths are oversize, so no
  port shows it.
* 12, a block-lock header count after a slip, which shifts lock by one
  block.
* 27, the enable of replay bank 2, which adds reads at an unchanged address.
* 28, the depth of the read-pointer synchronizer, which shows only when the
  elastic buffer fills, and it never fills at the specified clock rates.

Mutants 11, 27 and 28 look unobservable at the ports within the
specification; 7 and 12 need directed tests. All five stay listed.

6 bench-4
=========

Mutant 7 survived because the bench never held the latency register to the
bound of 12 cycles; it only compared the register with its own port-side
estimate. The bench now fails above the bound in the workload, skew and fcs
runs, and the fcs run gained 450 groups of short stored frames ahead of bad
cut-through frames of 318 to 368 bytes (bce7c7c). With the mutant the fcs run
fails at 13 cycles; the design stays at 11. The sign-off command's run at
that commit gave these lines::

    PASS  bench        17 of 17 items passed, 72 s
      all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
      control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    figures: bench_line_rate_pct=100 bench_nullify_latency_cycles=10
             bench_max_nullify_latency_cycles=11

Survivors 11, 12, 27 and 28 remain, as assessed under bench-3, and
survivors 96, 98 and 111 of the control draw.

The probe that built this sequence also found a weakness of the design. A
stored frame of 128 to 200 bytes, 0 to 20 idle blocks, then a cut-through
frame of 180 to 250 bytes with a bad FCS gave up to 19 cycles from FCS to
nullify: 13 after a 128-byte stored frame, 15 after 160 bytes, 16 to 19
after 200 bytes. The deadline rule lets the stored TLP start too late when
the cut-through frame is short. The latency register also reads 17 in the
replay run and 255 in the overflow run, where the link partner withholds
Acks and credits; that has not been diagnosed. The bench does not hold
those runs to the bound, and the probe's frames are not among the committed
cases, so no run fails on them; the weakness stands in ``signoff/pending``
as nullify_bound_probe. The specification's worst case of 10 cycles does
not hold for these sequences.

7 Open
======

* The nullify bound weakness above.
* Coverage has not been run.
