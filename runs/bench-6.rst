.. =============================================================================
.. bench-6.rst : nullify bound met by a paced deskew output
.. =============================================================================

=================================================
Run Record: Nullify Bound and Paced Deskew Output
=================================================

1 Summary
=========

The RTL changed once after freeze, for a failing test: the nullify_chain case
gave 14 cycles from FCS to nullify against the requirements' bound of 12
(run record bench-5). The deskew look-ahead reader now takes at most 6 pairs
in any 7 cycles, and the deskew output follows its schedule, so that the TLPs
of a frame no longer fall behind its data. A cut-through frame admitted short
of staging space ends its space check as soon as the space is found, after
2 cycles at most. Both changes are in commit 3cfe585, and the bench's cases
in the commit after it. The figures are set against the frozen RTL in the
following table.

===================================  ==========================  ==========================
Item                                 Frozen RTL (d3d8242)        bench-6
===================================  ==========================  ==========================
Bench runs in the sign-off list      12, all pass                12, all pass
Largest latency, sign-off runs       12 (sizes)                  10
nullify_chain (760 frames)           14, fails                   10
nullify_pair (3 frames)              13, fails                   10
line_rate_mix (2,000 frames)         14, 3 tails lost, fails     10, no loss
nullify_probe with the three above   15, 4 tails lost, fails     10, no loss
Random sequences, 22 of 2,000        15 at most, 60 overflow     10 at most, no drop
frames                               counts
Line rate, workload run              100%                        100%
===================================  ==========================  ==========================

The bench figures come from ``tests/run_bench.sh`` on each RTL, with
``+max_errors=100000`` for the random sequences. The sign-off command's
figures for this RTL are in run record release-1.

2 Cause
=======

From the fetch of a frame's second-to-last TLP of 256 bytes, its remaining
TLPs form one chain in the TLP engine: 17 slots for every 16 data words, and a
trailer slot at the east port after every 15 words. Deskew could deliver a
frame's last chunks at one pair a cycle, and the east port then drains about
0.88 data words a cycle, so each TLP of 256 bytes in the chain put the status
word about two cycles further behind the verdict. Run nullify_chain's frame 721
(557 bytes) ended 14 cycles after its FCS.

The trial of bench-5 removed a fixed 4-cycle wait of a cut-through frame that
was admitted short of staging space (nullify_chain then gave 12), but random
sequences still gave 13 and 14 where frames arrived with no gap at all.

3 Change
========

The look-ahead reader is held for one cycle after 6 pairs in a row. The output
reader replays the look-ahead's schedule exactly 24 cycles later, so the event
lead of 21 cycles is kept. The paced output carries 0.857 pairs a cycle against
a need of 0.782 at the line rate (specification, section 4.3), and bursts
reach staging at 13.7 bytes a cycle at most, below the east port's drain of
14.1 (section 4.5). The chain then stays within about one slot of its data
(section 4.7).

The space check of a cut-through frame admitted short of space ends in the
first cycle that finds the space, or after 2 cycles. Free space only grows
during the check, so ending it early never changes the frame's class. With a
4-cycle wait, frames of 334 and 336 bytes still gave 13 cycles under pacing.

Other pacing rules were tried on the bench, each with the early end of the
check. Their results are given in the following table.

=============================  =================  =====================  ===============
Rule                           Sign-off runs      Random sequences       Overflow counts
=============================  =================  =====================  ===============
No pacing, check of 2 cycles   pass               13 at most             36
15 pairs in 16 cycles          pass               13 at most             13
7 pairs in 8 cycles            replay fails       13 at most             1
6 pairs in 7, check of 4       neighbours fails   13 at most             0
6 pairs in 7, check of 2       pass               10 at most             0
=============================  =================  =====================  ===============

With 7 pairs in 8 cycles, stored TLPs were refused by the deadline test in 16%
of the cycles before the replay run's second replay, staging held 107 words
instead of 54, and 8 frames that the case delivers were refused for space. Why
6 pairs in 7 cycles loses no such throughput was not worked out.

4 Bench Changes
===============

Three sequences that pass the bound on the frozen RTL were written as cases
and each was seen to fail there alone:

* nullify_chain: 760 back-to-back frames of both classes (14 cycles at frame
  721);
* nullify_pair: a bad 847-byte and a bad 336-byte cut-through frame back to
  back after 58,998 idle blocks (13 cycles);
* line_rate_mix: 2,000 random back-to-back frames of both classes at line
  rate, none lossy, so that a frame lost with no stall fails the run, as the
  design review's finding R9 asks (14 cycles, and 3 frames lost).

The sign-off command's design check allows 12 bench runs, so the three
sequences joined the nullify_probe run, behind the pair and ahead of the
probe's own 840 pairs, each part from the random sequence of its own seed.
The pair comes first so that it keeps its place against the marker rounds.
The run now holds 4,443 frames and 92,640 lane words, so the testbench's
case limits rose to 8,192 frames and 131,072 lane words, and the testbench
now fails a case that holds more than its limits (seen to fail with the old
limit of 4,096 frames: "case holds 92640 lane words and 4443 frames, above
131072 and 4096"). On the frozen RTL the merged run fails with 15 cycles and
4 frames lost; on the paced RTL it passes in 10 s with 10 cycles::

    counters: rx 4443 ok 2401 ct 2304 nullified 1728 fcs 2042 length 0 decode 0
    counters: ring 0 nospace 0 overflow 0 link 0 tlps 7913 flits 8302 replay 0 naks 0 errors 0
    FIGURE nullify_latency_cycles 10

The neighbours case's gaps after its 64-byte stored frames went from 20, 26
and 32 to 24, 28 and 32 blocks. With 20 blocks and the paced output, the
stored TLP became ready only late in the long frame's first chunk, the store
rule took effect as the specification allows, and the next bad frame was
stored and dropped. The new gaps pass on the frozen RTL too. The testbench
now ends a TLP held in its parser before a core reset clears its credit
count. The resets run had failed on it with "TLP sent beyond the posted
credits granted (PH -1, PD -16)" once pacing moved a TLP's end onto the last
flit before the reset; the DUT's credit counter was correct.

5 Word Bypass Fault
===================

On the frozen RTL every frame that the random sequences counted as an
overflow drop came with a payload fault ("payload DW 0 0x00000002"). Traced
in line_rate_mix and two of the sequences, none was a staging overflow. The
segmenter's word bypass, indexed by word number, had lost a cut-through
frame's tail word to the next frame's first words before the tail was
formed, so the last TLP went out nullified with the next frame's bytes and
the frame was counted as an overflow drop; a good frame was lost this way.
The other 57 counts carry the same signature but were not traced. With
pacing alone the closest tail still came within one cycle of the fault. The
bypass is now filled in arrival order and searched in full (commit f7397a4).

The segmenter unit bench holds a directed case, bypass_tail: 10 good
cut-through frames whose last word is 4k or 4k+1, each followed by a stored
frame whose first words arrive 1 to 3 cycles after the tail. It fails on the
RTL before the fix and passes after it, and it also fails if no tail is
formed from the bypass behind the next frame's words::

    ERROR cycle 5910: good frame 26 nullified with wrong payload, TLP 1 byte 0 is 1b, expected 1a
    ERROR cycle 5910: frame 26 overflow 0, lost 1

The other 20 unit cases pass on both RTLs. Only the slot-0 form of the fault
was hit; a tail word in slot 1 was never reached at this timing.

6 Runt Fault
============

A longer neighbours run, with 432 more groups of a stored 68 to 76-byte
frame, its runts, a leader and two bad cut-through frames of 589 and 590
bytes, fails on commit f7397a4::

    frame 258 (589 bytes) was never delivered

A runt's end wrote the staging space projected for the frame being admitted
even when that frame was the one admitted before the runt, so a few words of
staging space stayed in use after each runt, until cut-through frames found
too little space and were stored (design review finding N3). Commit 5b8346d
writes the projection only for the frame whose admission is still in flight
behind the runt. On 5b8346d all 12 bench runs pass, with a largest nullify
latency of 10 cycles in the bench runs made before the sign-off run and 9
in run signoff-6, and the
segmenter unit bench passes its 21 cases. The same run now catches mutant 7
(u_segmenter.u_ct.next_plast[2] inverted), which survived in run signoff-5
(run record signoff-6).

7 Not Checked
=============

* That no sequence exceeds 12 cycles is shown by measurement only. The
  argument of section 4.7 bounds the chain but is not a proof.
* Deskew queue occupancy under pacing was not measured. The skew runs at
  180 ns and the deskew unit bench at 280 ns of skew pass.
* Pacing stores a few more frames than before: the replay run takes 583 of
  2,064 frames cut-through, against 602, because the starvation guard of the
  store rule trips more often. The specification allows it.