.. =============================================================================
.. specification.rst : Gandak-EPB block specification
.. =============================================================================

=========================
Gandak-EPB Specification
=========================

1 Design
========

Gandak-EPB is the receive bridge of one 100G Ethernet port of the SmartNIC.
It takes a 100GBASE-R stream from four SerDes lanes and writes every frame
into GPU memory as PCIe memory-write TLPs, which leave the block in 256-byte
flits. The chip holds two instances, one per port. There is no RS-FEC,
because the links stay in the rack and latency matters.

Frames whose VLAN priority is enabled for cut-through leave as TLPs once their
header is in. Each frame's last 16 bytes wait for the FCS verdict, and a failed
FCS nullifies the frame's last TLP. All other frames are stored whole, sent
only when their FCS is good, and dropped and counted otherwise. Late errors
are marked and counted, as in the cut-through model of the tutorial
"Cut-Through Forwarding (CTF) in Bridges and Bridged Networks".

A 576-bit fabric bus passes north to south through the block in exactly two
core_clk register stages.

The block is built flat in ASAP7 at a 1.0 GHz core clock. It holds 12 SRAM
macros and, at its first synthesis, 80,820 cells (section 2). Release 5.0,
described here, is revision 1.1's function with repairs of the RTL (section
11) on a new layout with release 1.0's pins and outline, spare cells for
metal-only changes, and the pass-through stages in bands under their pins.
One hardened level is planned, because a block of this size places, routes
and signs off in well under an hour, and a partition would only add views,
budgets and a second clock tree. Since there is no hierarchy, flat timing
across levels does not apply.

The data flow runs from west to east:

#. Four lane front ends capture one 64-bit word per recovered clock, pass it
   through an elastic buffer into core_clk, split it into five PCS lanes and
   find 66-bit block lock on each.
#. Deskew locks the alignment markers of the 20 PCS lanes, buffers each lane
   in SRAM against at least 180 ns of skew and reads the blocks back in logical
   lane order. A look-ahead reader gives each frame's class and length
   21 cycles before the data that complete them leave deskew.
#. The descrambler and decoder turn two blocks a cycle into a 16-byte stream
   with start, end and error controls.
#. MAC receive strips preamble and SFD, realigns the frame to 16-byte words and
   checks the CRC-32 and the length.
#. The classifier parses the VLAN tag and selects one of 16 receive rings.
#. The segmenter stages payload, cuts memory-write TLPs of up to 256 bytes,
   holds each frame's tail for the verdict and schedules the east port.
#. The flit layer packs TLP words into flits with a sequence number and a
   CRC-64, keeps 64 flits for replay and runs Ack, Nak and posted credits
   with the PCIe link layer.

Registers and counters are reached through a 32-bit AXI4-Lite port on the
south edge. The ports, formats and registers are given in the Gandak-EPB
interface specification.

2 Units and Pipeline
====================

The units are listed in data-flow order in the following table. Every unit is
a module of its own. SRAMs, clock gates, clock muxes and synchronizers are
instantiated only through their wrappers.

=====================  =================  ==========================================================  ==================
Unit                   Clock              Function                                                    Macros
=====================  =================  ==========================================================  ==================
Lane front end, x4     rx_lclkN, core     capture register, 8 x 64 elastic buffer with Gray           none
                                          pointers, bit demux to 5 PCS lanes, block lock per lane
Deskew                 core_clk           marker lock and lane number per PCS lane, write queues,     4 x 128x64 2-port
                                          read-ahead buffers, reorder, marker removal, look-ahead
Descrambler, decoder   core_clk           descrambler over two blocks a cycle, 64b/66b decode         none
MAC receive            core_clk           preamble and SFD strip, realignment, CRC-32 with byte       none
                                          mask, length check, verdict
Classifier             core_clk           VLAN parse, ring select                                     none
Segmenter              core_clk           staging, ring context, TLP cutting, headers, held tail,     4 x 128x64 2-port
                                          status word, east scheduler, drops
Flit layer             core_clk           flit packing, sequence number, CRC-64, replay, Ack/Nak,     4 x 256x128 1-port
                                          posted credits
Registers              cfg_clk            AXI4-Lite slave, configuration, ring table                  none
Counters               core_clk           event counters, nullify latency monitor                     none
Pass-through           core_clk           two register stages on the 576-bit bus, no reset            none
Clocks and resets      all                scan clock muxes, reset synchronizers                       none
=====================  =================  ==========================================================  ==================

The pipeline of the frame path has a fixed depth from the deskew output
register. The descrambled and decoded pair is registered in cycle 1, the
realigned MAC word in cycle 2, and the CRC-32 verdict together with the
classifier output in cycle 3, so the last word of a frame and its verdict reach
the segmenter in the same cycle. The flit layer registers an accepted TLP word
in its flit word register, where the CRC-64 is updated, and then in the east
output register.

The ring count is the parameter N_RINGS, planned at 16 and allowed from 8 to
32. Throughput does not depend on it. The requirements estimated about 50,000
cells, and the first synthesis, at N_RINGS = 16, gave 80,820. N_RINGS is
therefore set to 8, its minimum, which comes nearest to the estimate. Synthesis
of the same RTL gave 78,425 cells at N_RINGS = 8 and 90,088 at 32 (run record
rings).

The excess over the estimate is registers that this specification calls for:
the deskew read-ahead buffers and input registers (about 9,100 flops), the four
elastic buffers (about 2,300) and the 1,152 pass-through flops. The planned
size is therefore about 23,500 registers at N_RINGS = 8. No
function is cut and no logic is added to meet the estimate. The RTL of
release 3.0 (commit 4cdecbb) synthesizes to 84,730 cells with 23,597
registers, and its routed design holds 105,405 cells after the clock trees,
repair, port buffers and 1,351 spare cells (route-12, run signoff-9). The RTL
of release 5.0 (commit 25af6ca) synthesizes to 84,537 cells with 23,597
registers, and route-14 holds 104,501 cells with 1,329 spare cells (run
signoff-11). Release
1.0's RTL (commit d629e77) gave 80,409 cells with 22,134 registers and 94,438
routed cells (run signoff-7).

A frame copies its ring's base address and current offset into a context of
its own when it is admitted, and builds every TLP from that copy. Register
writes and a register reset therefore take effect at the next frame start.
The 64-bit base is written through a shadow register, which the write of the
high word commits.

3 Memories
==========

The 12 macros are the ASAP7 platform's abstract memories, as listed in the
following table.

=====================  =====  ===================  =============  ==============================================
Use                    Count  Macro                Size (um)      Organisation
=====================  =====  ===================  =============  ==============================================
Deskew, one per lane   4      fakeregfile_128x64   8.36 x 33.6    5 PCS-lane queues of 25 blocks each
Segmenter staging      4      fakeregfile_128x64   8.36 x 33.6    two pairs form 256 words of 128 bits (4 KB)
Flit replay            4      fakeram_256x128      16.72 x 84.0   word w of a flit in bank w mod 4, 64 flits
=====================  =====  ===================  =============  ==============================================

The fakeregfile is the two-port memory, with separate read and write ports,
both clocked by core_clk. The fakeram is single-port. The shipped behavioural
model of the fakeregfile has ports that do not match its abstract, so the
project has its own model of each macro. Read data are registered in the first
flop after the macro, so they are used two cycles after the read request.

The Liberty views of both macros are typical-only. Every timing figure that
involves a macro is therefore an estimate, and the macros' delays are derated
by 10% early and late instead of 5%.

4 Rates and Budgets
===================

4.1 Lane Rates
--------------

A physical lane runs at 25.78125 Gb/s, which is one 64-bit word per rx_lclk
cycle at 402.83 MHz. It carries five PCS lanes of 5.15625 Gb/s each, so one
66-bit block arrives on a PCS lane every 12.8 ns. The 20 PCS lanes together
deliver 20 blocks of 8 bytes every 12.8 ns, which is 12.5 bytes per core cycle.
The datapath carries 16 bytes a cycle on each side, which leaves 28% of
headroom over the line rate.

4.2 Elastic Buffer
------------------

Each lane's elastic buffer holds 8 words of 64 bits. Its pointers cross in Gray
code through two-flop synchronizers, and every pointer bus is bounded to
0.8 ns. Core_clk can read one word per cycle, 2.48 times the write rate, so no
rate difference accumulates. This holds at both ppm limits, because the write
period changes by only 0.5 ps between +100 ppm (2.4822 ns) and -100 ppm
(2.4827 ns). The depth is set by the pointer round trip alone, which is given
in the following table.

======================================================  ================  =============
Step                                                    Time (ns)         Write cycles
======================================================  ================  =============
Write pointer bus and two core_clk stages, worst phase  0.8 + 3 x 1.0     1.5
Read and read pointer update                            1.0               0.4
Read pointer bus and two rx_lclk stages, worst phase    0.8 + 3 x 2.482   3.3
Round trip                                              13.0              5.3
======================================================  ================  =============

The writer therefore sees at most 6 words in use, the one being written
included, which leaves 2 entries of margin. A word that finds the buffer full
is discarded, which does not happen in normal operation.

4.3 Deskew and Look-Ahead
-------------------------

A skew of 180 ns is 14.1 blocks of one PCS lane. Each deskew SRAM holds the 5
PCS lanes of its physical lane in queues of 25 blocks (320 ns). The depth that
a queue needs is given in the following table.

====================================  ========
Item                                  Blocks
====================================  ========
Skew, 180 ns                          14.1
Look-ahead, two rounds                2
Read-ahead buffer                     1
Pipeline                              3
Needed                                20.1
Spare of 25                           4.9
====================================  ========

The 125 queue entries use 125 of the 128 SRAM words. The 2-bit sync header of
each entry is kept in flops beside the SRAM (250 flops per lane).

Measured over the 12 bench runs with a monitor of every queue, the largest
occupancy is 16 blocks, in the skew runs at 180 ns, and the look-ahead leads
the output reader by 3 entries at most (``make occupancy``).

Each SRAM has one read port and feeds a read-ahead buffer for each of its two
readers. The output buffer holds one entry per queue, and the look-ahead
buffer holds two. The output reader has the port first, the look-ahead reader
takes the free cycles, and each reader takes its lowest queue. Each reader
reads every queue once a round of 10 pairs, so each port carries 10 reads a
round for any lane order, as given in the following table.

===================================  ==============  ============  ================  =========
Condition                            Round (cycles)  Output reads  Look-ahead reads  Port load
===================================  ==============  ============  ================  =========
Line rate                            12.79           5             5                 0.78
Look-ahead at 4 pairs in 5 cycles    12.5            5             5                 0.80
===================================  ==============  ============  ================  =========

The lane order sets only when the reads of a round are requested. The order
taken here places five consecutive logical lanes on one SRAM, with the lane
needed first on the highest queue (streams 0 to 19 carrying lanes 4, 3, 2, 1, 0, 9,
..., 15). Because the look-ahead also peeks at the first block of the next
pair, it needs all five entries within two takes. It requests five refetches
within 3 cycles, and the output requests its five refetches 22 cycles later,
0 to 3.6 cycles before the look-ahead's burst two rounds on. Up to 10 reads
are then requested within about 6 cycles. The time that each refetch has is
given in the following table.

==========  =======  ====================  ============  ============  ===================
Reader      Entries  Next need after a     Read latency  Wait allowed  Worst wait
                     take
==========  =======  ====================  ============  ============  ===================
Output      1        10 pairs, 12 cycles   4 cycles      7 cycles      4 cycles (4 other
                                                                       queues)
Look-ahead  2        19 pairs, 23 cycles   4 cycles      18 cycles     7 cycles (measured)
==========  =======  ====================  ============  ============  ===================

A take leaves the next round's entry in the look-ahead buffer, so a refetch
has two rounds to complete instead of one. With one entry, the wait allowed
would be 5 cycles against 9 measured, and the look-ahead would fall below the
line rate. The second entry is read from blocks already in the queue, so the
occupancy between the writer and the output reader and the depth table above
are unchanged. The testbench sweeps lane orders at line rate (section 10.2),
this order among them. With one entry this order has no margin, and the worst
order that the sweep found, 8, 11, 17, 2, 13 / 4, 6, 5, 19, 18 / 7, 0, 12,
10, 9 / 1, 16, 14, 15, 3, fails. Both are carried with two entries.

The look-ahead reads the queues ahead of the output, and the output replays the
look-ahead's read schedule exactly 24 cycles later. Each look-ahead event (a
frame's start with its class, or its end with its length) comes exactly
21 cycles before the deskew output of the pair that completes it. The
decoder, MAC and classifier add 3 cycles, so every end-of-frame word reaches
the segmenter exactly 24 cycles after its end event. Other words of a frame
that starts at byte 8 of a word may arrive one cycle early. A frame-end flag
travels beside each deskew pair, so that a frame whose data end exactly at a
pair boundary is closed with that pair and not with the next one.

The look-ahead reader takes at most 4 pairs in 5 cycles. A credit gains 12
each cycle up to 27, a pair taken costs 15, and a pair is taken only with a
credit of 15 or more, so no more than 5 pairs are taken in a row. Because the
output replays its schedule, the deskew output is paced in the same way.
Blocks arrive at 4 x 64/66 blocks per lane clock period of 2.480 ns, which is
shorter than the period at +100 ppm (2.482 ns). This is 1.564 blocks, or
0.782 pairs, a core cycle, so the paced reader has 0.018 pairs a cycle (2.3%)
to spare for catching up after a stall. Marker removal only lowers the need.
The pace is set by the east port. At 12.8 bytes a cycle every frame size from
64 to 2,048 bytes leaves deskew no faster than the east port sends its slots
(section 4.7), which holds the nullify budget, and bursts of frame words stay
below the rate at which the east port drains the staging buffer
(section 4.5). Since the look-ahead runs 24 cycles ahead of the output, it is
at most 21 pairs (2.1 blocks of each PCS lane) ahead, which the look-ahead row
of the depth table covers within its spare.

A deskew flush (loss of alignment or a lane reset) ends the frame in progress
as a decode error. The MAC may add one end-of-frame word of 8 zero bytes to
it. Frames whose start the look-ahead had seen but of which no word had left
deskew end as decode errors with no word written. A cut-through frame whose
end word had not left deskew at the flush is cut at the staging input
(Gandak-EPB interface specification, section 4.3). The segmenter knows this at
the flush, because the look-ahead saw the frame's end less than 19 cycles
before, or not at all. The end word reaches the segmenter 21 cycles after the
segmenter sees the end event, and words that left deskew before the flush
arrive within 2 cycles of it.

Deskew starts to pass data at the marker round after the one that completes
marker lock on all 20 PCS lanes. The aligned bit (AM_LOCK[31]) can therefore
read 1 up to one marker interval before frames are received. AM_INTERVAL must
be at least 40.

4.4 East Load
-------------

A TLP needs one header word and one word per 16 bytes of payload. Each flit
carries 15 TLP words and a trailer, so a word costs 16/15 of a slot. A frame of
L bytes takes L + 20 bytes of line time (preamble, SFD and the mean
inter-packet gap), which is (L + 20)/12.5 cycles.

The east load for the frame sizes that load the port most is given in the
following table. A cut-through frame adds a status DW after its last TLP,
which needs an extra word when the payload fills its last word.

=========  ===============  =====  ======  ===========  ======
Length     Class            Words  Slots   Line cycles  Load
=========  ===============  =====  ======  ===========  ======
64         store-forward    5      5.33    6.72         79%
64         cut-through      6      6.40    6.72         95.2%
65         either           6      6.40    6.80         94.1%
77         cut-through      7      7.47    7.76         96.2%
80         cut-through      7      7.47    8.00         93.3%
256        store-forward    17     18.13   22.08        82%
2,048      cut-through      137    146.1   165.4        88%
=========  ===============  =====  ======  ===========  ======

The flit stream is busy at most 94.1% for frames of 65 bytes of either class,
and at most 96.2% for cut-through frames of 77 bytes, whose 13 bytes in the
last word fill four DWs and push the status DW into a word of its own. The
east port therefore carries line rate at every frame size from 64 to 2,048
bytes.

4.5 Staging
-----------

The staging buffer is 256 words of 128 bits (4 KB), so it holds one whole
2,048-byte frame (128 words) and the frame behind it. A frame of L bytes takes
ceil(min(L, 2048)/16) + 1 words, its data and a descriptor word. Words are
freed in the order in which they were written, each when it has been read for
sending, so the words in use are those written since the oldest word that is
still to be sent. While the link is active and no replay runs or waits, a
frame is admitted at its start while the frame table has room, and no frame
at line rate meets a full buffer, as derived below.

At line rate a frame of L bytes takes L + 20 bytes of line time, at
12.5 bytes a cycle. The most words a cycle arrive with 65-byte frames,
6 words in 6.8 cycles (0.882), and the paced deskew output (section 4.3)
delivers at most 4 data words in 5 cycles over short spans. The east port
sends one slot a cycle and a trailer slot after every 15 TLP words. A stored
frame of W words in n TLPs takes W - 1 + n slots, its data words and a header
for each TLP, so it frees 15W/(16(W - 1 + n)) words a cycle while it is sent.
This is least for a 2,048-byte frame, 129 words in 136 slots (0.889), and the
TLP engine issues stored TLPs back to back with no idle slot. Whenever the port
sends only stored TLPs, it therefore frees words at least as fast as any
sequence of frames writes them.

Only cut-through frames can keep the port from the stored TLPs. A cut-through
frame holds back the stored frames queued ahead of it until its last TLP
starts, because a stored TLP of 256 bytes does not fit within its deadlines
(section 4.7). With stored frames in the buffer, a frame is therefore taken
as cut-through only if its own 129 words and 16 words for the frame behind it
fit on top of every word in use. This allows at most 111 words at its
look-ahead start (256 - 129 - 16). A frame that fails this is checked again,
with its own words counted, against 240 words (256 - 16), in the cycles before
its first chunk or, if it ends within its first 256 bytes, at its end (Gandak-EPB
interface specification, section 4.2). A frame waiting for that check holds
back no stored TLP, and is stored and forwarded if one starts.

The bound follows for any sequence of frame sizes and classes. Let E be the
cycle of the end event of the last frame committed to cut-through. The words
in use then, its own included, are at most 240, counted with the full length
of every frame ahead of it. The frame behind it writes its first word no
earlier than E + 25, since the end word reaches the segmenter at E + 24
(section 4.7). By then the committed frame's last TLP, which starts at
E + 20 - p at the latest for p payload words, has been fetched, and the port
has started a stored TLP, since no other frame holds the stored TLPs back. From
then on words are freed at least as fast as they arrive, and the header and
trailer slots of a stored TLP, in which nothing is freed, let at most 3 words
in ahead of the drain. The words in use therefore stay at or below 243 of 256.
A frame committed while no stored frame is in the buffer is sent by its
deadlines, within 24 cycles of its end event, and a stored frame behind it
waits only for its own end. The store rule (section 4.7) adds a second limit.
It is not needed for the bound.

The largest staging occupancy measured in the runs is given in section 10.2.

While the link is down or a replay runs or waits, nothing drains, so a frame
is admitted only if at most 128 words are held by frames that have not passed
their check. Space held by checked stored frames counts as free. If the stall
lasts, the buffer fills and the frames then arriving end as overflow drops.

A frame that does not find space is dropped at its start and counted. If a
stall later fills the buffer, a store-and-forward frame (none of it sent yet)
is dropped and counted, and a cut-through frame is cut at its first word that
finds the buffer full (Gandak-EPB interface specification, section 4.3). No
frame writes past its 2,048th byte. A longer
store-and-forward frame is dropped as oversize, and a longer cut-through frame
ends at byte 2,048 with its last TLP nullified.

4.6 Replay
----------

The four replay banks hold 1,024 words of 128 bits, which is 64 flits of 16
words. Word w of a flit is kept in bank w mod 4, at address 4f + w/4 for flit
slot f. A flit that is being written uses each single-port bank once every four
cycles, and a replay reads them in the same order, so neither needs more than
one access per bank per cycle. New flits do not start during a replay.

A replay of the full window of 64 flits lasts 1,024 cycles. This is longer than
the staging buffer can absorb at line rate, so frames that arrive during a long
replay are dropped and counted, at their start or as overflow drops. The 1,024
sequence numbers are 16 times the window, so sequence comparisons are never
ambiguous.

A replay timer covers a lost last flit or a lost Ack. It runs while sent
unacknowledged flits exist and no replay runs or waits, restarts on every
valid Ack or Nak, and after 4,096 cycles acts as a Nak of the last acknowledged
number. This is four times the replay of a full window. A partner that Acks
every flit within 4,096 cycles of its trailer sees no timer replay.

A cut-through frame reserves window space before it is taken as cut-through.
While its data arrive at line rate, the flits that carry it are filled with
idle words between its TLPs, so the reservation must count flits rather than
TLP words. A 2,048-byte frame arrives over 165.4 cycles and can touch
12 flits, so 12 flits (180 TLP slots) are reserved for it. The reservation is
given back as the frame's TLPs start, 17 slots with each TLP but the last and
the rest with the last. All 180 slots are given back if the frame is stored at
its space check or cut at the staging input before its first TLP. A committed frame therefore never waits
for window space, and a timer replay waits at most until the committed
frame's last TLP has been sent.

4.7 Nullify Budget
------------------

The nullify bound is 12 core cycles, from the cycle in which the word holding
the last FCS byte leaves deskew (cycle 0) to the cycle in which the word that
carries the status DW is at the east port.

The bound is set by when a TLP's length is known. A TLP header states its
length, but an Ethernet frame's length is known only at its end. The deskew
look-ahead therefore runs ahead of its output with its own descrambler and
block decoder. It gives each frame's class and its exact length 21 cycles
before the pair that completes them leaves deskew, and the end-of-frame word
reaches the segmenter exactly 24 cycles after the end event (section 4.3). The
TLPs of a cut-through frame are sent so that everything except the held tail
has left before the verdict. The held tail words are kept in flops and are not
read back from the staging SRAM. A tail word that is fetched in the cycle it
arrives is taken up to three cycles later from a bypass of the last four words
written, which is filled in arrival order and searched in full, so that the
next frame's first words cannot replace it.

The east scheduler works to deadlines. For every cut-through frame in
progress, D is the last cycle in which its last TLP may start so that the
status word meets the bound, and W is the number of slots, trailer slots
included, of its TLPs not yet started. Another TLP of n slots may start in
cycle t only if t + n + W is at most D for every such frame. Until a frame's
length is known, D and W are computed for the shortest length still possible.

The stages of the nullify path are given in the following table for a tail of
two words, a trailer slot and a wait behind the previous cut-through frame's
status word.

=======  ===========================================================================
Cycle    Stage
=======  ===========================================================================
0        word holding the last FCS byte in the deskew output register
1        descrambled and decoded
2        MAC realignment
3        CRC-32 over the byte-masked last word, verdict, classifier register
4 to 5   the two held tail words leave the segmenter, the status DW in the second
6        wait behind the previous cut-through frame's status word
7        flit word register, CRC-64 updated
8        trailer slot
9        east output register
=======  ===========================================================================

This case gives 9 cycles. The number of tail words depends on the frame length
L, as shown in the following table, where the last two rows take precedence
over the first two.

=====================================  ==========  ===================================  ======
Length                                 Tail words  Cause                                Worst
=====================================  ==========  ===================================  ======
L mod 16 = 0, or 1 to 12               2           two payload words, or one and the    9
                                                   extra status word
L mod 16 = 13 to 15                    3           two payload words and the extra      10
                                                   status word
L = 256k + 1 to 256k + 12, k >= 1      3           the last TLP's header lies between   9
                                                   the last 16 bytes
L = 256k + 13 to 256k + 15, k >= 1     4           header and extra status word         10
=====================================  ==========  ===================================  ======

A frame of more than 256 bytes ends at least 22 cycles after the previous
frame's verdict, so no wait behind a previous status word occurs with the
header case.

Back-to-back short cut-through frames set how long that wait can be. A frame
of L bytes takes L + 20 bytes of the paced deskew output, so its end leaves
deskew at least (L + 20)/12.8 cycles after the previous frame's end, while its
TLP and status word take the slots of section 4.4. For every L from 64 to
2,048 bytes the slots are fewer than those cycles. The closest cases are the
77-byte cut-through frame (7.47 slots in 7.58 cycles), the 64-byte one (6.40
in 6.56) and the 65-byte one (6.40 in 6.64). The east port therefore sends each
frame's slots before the next frame's status word is due, and for any sequence
of sizes a status word waits at most behind the previous frame's status word,
which is the single wait of the table above. A run of 5 pairs in a row after a
pause is at most one pair ahead of the pace, which is less than one slot. A
sustained stream of cut-through frames under 64 bytes lies outside the line
rate requirement and can load the east port more than the pace allows (a
45-byte frame takes 5.33 slots in 5.08 cycles), so the bound is not derived
for such a stream.

The stages above assume that all of the frame except the held tail has left
the segmenter by the verdict. Three effects can leave more, and each is bounded
by design.

A TLP of 256 bytes is fetched only once the look-ahead has seen the first byte
of the next chunk, so it follows its data with no slack. The TLP engine fetches
one slot a cycle, 17 slots for 16 data words, and the east port adds a trailer
slot after every 15 words. If a frame's last chunks left deskew at one pair a
cycle, its remaining TLPs would form a chain in the engine that gains a slot on
the data for every TLP of 256 bytes and every trailer slot, and the status word
would reach the east port in cycle 9 + m + e + t - g. Here m is the number of
TLPs of 256 bytes in the chain, e is 1 when the status DW needs a word of its
own, t is the number of trailer slots in the chain and g is the number of cycles
by which the frame's bytes take longer than one pair a cycle to leave deskew.
Without pacing, a 557-byte frame (m = 2, e = 1, t = 2) gave 14 cycles. With the
output paced to 4 pairs in 5 cycles (section 4.3), 16 data words take at least
20 cycles to leave deskew, while the engine needs 17 slots and on average
1.1 trailer slots for them. The engine therefore keeps within about one slot of
the data, and the chain no longer grows with the frame's length.

The chain also decides when a frame's last TLP starts. Let T be the cycle in
which the segmenter sees the look-ahead pass byte 256(n - 1) of a frame of n
TLPs, and F the cycle of its end event, so that F >= T and the end word
reaches the segmenter in cycle F + 21. The TLP of the last full chunk starts
at T + 2 at the earliest, and the engine takes its 17 slots until T + 19. The
deadline rule alone would start the last TLP, of p payload words, at
F + 18 - p, so that its last payload word is fetched two cycles before the end
word arrives and is taken from the word bypass. The last TLP therefore starts
d = 1 + p - (F - T) cycles late where d is positive, and its status word
leaves d cycles late. The look-ahead takes at least one cycle for each pair,
and the last p payload words lie in at least p - 1 pairs after the one that
passes byte 256(n - 1), so F - T is at least p - 1 and d is at most 2. With
d = 2 the status DW is fetched one cycle after the end word arrives. The word
that carries it leaves the segmenter 5 cycles later when both trailer slots
that fall among the 17 + p + 2 slots from the start of the last full TLP
delay it, and is at the east port 2 cycles after that, which gives 11 cycles.
A frame of more than 256 bytes meets no wait behind a previous status word
(above). The segmenter unit testbench's heldmix run holds frames whose last
TLP follows a full one with d = 2 and whose status DW needs a word of its own
(L mod 16 of 0 or 13 to 15), for example a 1,054-byte frame (p = 2,
F - T = 1), and gives 10 cycles at most.

The argument does not cover a word that an earlier trailer slot left in the
engine's output queue when the last full TLP starts, which would add one
cycle. At line rate the engine idles for 2 to 3 cycles between chunks, which
empties the queue, and no run has shown such a word, but the argument is not a
proof for every sequence.

A frame taken as cut-through while stored frames hold most of the staging
buffer has its space checked again before its first TLP can start, and it is
stored and forwarded if the space is still short (Gandak-EPB interface
specification, section 4.2). The check runs from the cycle in which the
look-ahead has seen more than 224 of its bytes to the cycle in which it passes
byte 256, the earliest cycle in which the first TLP can be ready. Free space
only grows during the check, so the frame goes on in the first cycle that
finds the space. The check must end by that crossing, because a first TLP
delayed by c cycles delays every later TLP of the frame by c, and while the
chain decides the last TLP's start each cycle of c adds one cycle to the
latency. Ending at the crossing, the check never delays the first TLP, and a
checked frame has the latency of an unchecked one. A frame that ends within
its first 256 bytes is checked at its end event, the first cycle in which its
only TLP, its last, can be ready, so this check adds no delay either. A frame
waiting for its check holds back no stored TLP, and is stored and forwarded if
one starts. A frame that passes has therefore seen no stored TLP start after
its look-ahead start, as if it had held them back from then on.

The largest latencies measured with the RTL of release 5.0 are given in the
following table. The short_line_rate run holds 25,200 back-to-back cut-through
frames in runs of about 6,000 bytes of 64, 65, 76, 77, 78, 79, 80 and 93 bytes
with 442 bits of skew, and is run in six PCS lane orders; short_line_rate_64
holds 65,600 back-to-back cut-through frames of 64 bytes, run in two lane
orders (``make bench-repairs``).

=========================================  =========  ===============
Run                                        Latencies  NULLIFY_LAT_MAX
=========================================  =========  ===============
short_line_rate, each of 6 lane orders     25,200     9
short_line_rate_64, each of 2 lane orders  65,535     8
nullify_probe                              2,363      10
neighbours                                 1,001      10
mixed_line_rate                            674        10
sizes                                      143        10
replay                                     594        9
fcs                                        433        9
link_drop_sweep                            218        9
segmenter unit testbench, heldmix          153        10
=========================================  =========  ===============

The count of the 64-byte runs saturates at 65,535.
Frames cut at the staging input are not measured.

The nullify_probe run holds the sequences that passed the bound before the
output was paced: a bad 847-byte and a bad 336-byte frame back to back
(13 cycles as a run of their own), 760 back-to-back frames of both classes
(14 cycles at a 557-byte frame, as a run of their own) and 2,000 random
back-to-back frames. On the RTL before pacing the whole run gave 15 cycles,
and 4 frames lost a tail word that the next frame's first words had replaced
in the word bypass, which were nullified and counted as overflow drops.

Sixteen further random sequences of 1,800 to 2,200 back-to-back frames of
both classes under ct_prio_mask 0x0F, with cut-through frames of 257 to 420,
280 to 340, 513 to 700 or 64 to 2,048 bytes, gave no more than 10 cycles in
the testbench with the RTL of release 3.0, and were not run again with the
pace of release 4.0. The largest latency measured is 10 cycles, against the
bound of 12, and the argument above allows 11. The argument is
not a proof for every sequence, so every bench run prints the
largest latency measured and fails above the bound. Any stage added to this
path is recorded against this budget.

A frame is taken as cut-through only when, at its look-ahead start, its class
is cut-through, the link is active, no replay is running or waiting, posted credits
for a whole 2,048-byte frame (8 header and 128 data credits) and 12 flits of
window space are free of other reservations, fewer than 8 cut-through frames
are in progress, the staging space condition holds or is met again by its
first chunk or its end (Gandak-EPB interface specification, section 4.2), and the store
rule below is not in force. The reservation is given back as its TLPs start
(section 4.6).
Otherwise the frame is stored and forwarded. A Nak that arrives while a frame
is committed to cut-through starts its replay once that frame's last TLP has
been sent. The east port has no ready signal, so no stall can arise outside the
block.

The deadlines can refuse a stored TLP for as long as short cut-through frames
keep arriving (review case C5). With stored frames in the buffer, the staging
space condition ends such a run once the words in use pass 240 (section 4.5).
Once a stored TLP has been refused for 64 cycles, new frames are also stored
and forwarded until that frame and every stored frame queued behind it have
been sent.

5 Clocks and Modes
==================

The clocks are listed in the following table.

==============  =========  =======================  =================================================
Clock           Period     Source                   Relation
==============  =========  =======================  =================================================
core_clk        1.000 ns   port, PCIe reference     main
cfg_clk         2.000 ns   port, chip clock unit    core_clk divided by 2, rising edges aligned
rx_lclk0 to 3   2.480 ns   ports, SerDes recovered  asynchronous to each other and to core_clk
==============  =========  =======================  =================================================

The fastest rx_lclk period is 1/(402.83 MHz x 1.0001) = 2.4822 ns. The
constraints use 2.480 ns, 2 ps tighter, because that period is a multiple of
40 ps like the core_clk and cfg_clk periods. Static timing then finds a common
period of 31 ns (62 ns with cfg_clk) for the crossings, where 2.482 ns gives
1,241 ns, which the timer does not search. The crossings are bounded by
set_max_delay in any case, so the period does not change what is timed. Cfg_clk
is defined as a generated clock of core_clk on its own port. Paths between the
two are timed as synchronous transfers of one core_clk period, so they need no
synchronizer, and the two trees are balanced against each other.

The core_clk and cfg_clk pins sit at the middle of the south edge, so that both
trees start near the centre of the die. A root on the east edge would spend
about 115 um of trunk, and with it most of the insertion budget. Every tree is
held to 80 ps of skew and 350 ps of insertion delay. Register banks with a
common enable get clock gates with a test enable.

The block has two modes. In the functional mode (func) every clock runs from
its own port. In scan shift mode (shift) every flop is clocked from the core_clk
pin at 4 ns, because a clock mux behind each rx_lclk and behind cfg_clk selects
core_clk while scan_mode is high.

6 Resets
========

Every reset is active low at its port and reaches the logic only through a
two-flop synchronizer of the target clock. The logic uses the synchronized
signal as a synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset. While scan_mode is high the synchronizer outputs are held
inactive. The reset that each synchronizer makes is given in the following
table.

==================  ===========  =============================  ==========================================
Synchronized reset  Clock        Source                         Logic
==================  ===========  =============================  ==========================================
core reset          core_clk     core_rst_n                     all core_clk logic except lane read sides
cfg reset           cfg_clk      cfg_rst_n                      registers, ring table, AXI slave
lane write reset N  rx_lclkN     rx_rst_nN and core_rst_n       write side of lane N's elastic buffer
lane read reset N   core_clk     rx_rst_nN and core_rst_n       read side of lane N, its demux, its 5
                                                                block-lock units, its deskew lane state
==================  ===========  =============================  ==========================================

The pass-through registers have no reset, so a reset of this block never
disturbs the fabric bus.

A reset of one domain alone has the effect given in the following table. No
port accepts a transfer while the logic behind it is in reset.

=============  ============================================  ==========================================================
Reset          Clears                                        Seen at the ports
=============  ============================================  ==========================================================
rx_rst_nN      lane N on both sides of its elastic buffer,   Words on lane N are discarded. Deskew loses alignment, so
               and the block and marker lock of its 5 PCS    the frame in progress ends as a decode error, and a
               lanes                                         cut-through frame is cut at the staging input (Gandak-EPB
                                                             interface specification, section 4.3). Reception resumes
                                                             once all 20 PCS lanes are locked again. Stored frames
                                                             still leave east.
core_rst_n     all core_clk logic, including the flit        flit_valid, flit_sof and flit_eof are low, lnk\_ inputs are
               layer's sequence number, replay window and    ignored and west words are discarded. After the reset,
               credits, the counters, the ring offsets and   flit_link_reset is high until lnk_up is low, and no flit is
               every lane                                    sent until lnk_up rises again. The next flit has sequence
                                                             number 1. AXI accesses to core-side registers get SLVERR.
                                                             The pass-through bus is unaffected.
cfg_rst_n      registers, ring table and base shadows        The AXI port is not ready. Frames in progress complete
                                                             from their ring contexts. Later frames are dropped at
                                                             their start and counted, since rx_enable is 0.
                                                             AM_INTERVAL returns to 16383, but the lanes keep the
                                                             interval of the last write, and their lock, until
                                                             AM_INTERVAL is written again.
=============  ============================================  ==========================================================

The flit layer's link state is valid only while lnk_up is high and restarts at
each link-up. This is why a core reset is followed by a link reset request.
The exact port behaviour of each reset is given in the Gandak-EPB interface
specification, section 8.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle with an aspect ratio of 1.6:1, long east-west, at a
starting utilization of 52% (standard cells and macros over the core). It was
fixed at RTL freeze (commit 9048262) from the synthesized area of 13,983 um2
of cells and 7,865 um2 of macros, rounded up to whole row pairs and sites.
The die area, 44,115 um2, is a sign-off goal.

Releases 2.0 and 3.0 keep this outline by setting the core's size in the
flow's settings, since their own synthesis (80,726 and 84,730 cells) would
round to another row count. The planned size of section 2 and the outline are
compared with releases 1.0, 2.0 and 3.0 in the following table.

=========================  ============  ======================  ======================  ======================
Quantity                   Planned       Release 1.0             Release 2.0             Release 3.0
                                         (signoff-7)             (route-11)              (route-12)
=========================  ============  ======================  ======================  ======================
Cells, synthesis           about 80,600  80,409                  80,726                  84,730
Registers                  about 22,100  22,134                  22,134, and 146 spare   23,597, and 146 spare
Cells, placed              not planned   94,438                  100,140                 105,405
SLVT share                 28% at most   4.1%                    2.9%                    5.3%
Core                       1.6:1         260.064 x 162.540 um    the same                the same
Die                        44,115 um2    264.384 x 166.860 um    the same                the same
Starting utilization       52%           52%                     51.7%                   53.7%
Utilization, routed        not planned   55.5%                   56.7%                   59.0%
=========================  ============  ======================  ======================  ======================

7.2 Pins
--------

Pins were placed by side in release 1.0 as given in the following table.
Releases 2.0 and 3.0 place every signal pin exactly where release 1.0 had
it, from a frozen pin map written from release 1.0's LEF (flow/pin_map.csv,
written by scripts/pin_map.py), so that the chip's top takes their LEF as it
is. The pin placer, given release 2.0's netlist, had moved 502 of the 1,736
signal pins within their sides. make pin-map-check compares each new LEF with
the map, pin by pin, by layer and rectangle, and the outline. In route-12 all
1,736 signal pins and the outline equal the map. Edge pins are on M4 on the
west and east edges and on M5 on the north and south edges.

=======  ==========================================================================  =====
Side     Ports                                                                       Pins
=======  ==========================================================================  =====
West     rx_dataN, rx_validN, rx_lclkN and rx_rst_nN centred on the Nth quarter,     268
         lane 0 at the north
North    pt_in, bit order west to east, in a window between the deskew column and    576
         the replay row
South    pt_out under the matching pt_in bit, core_clk and cfg_clk at the middle,    725
         s_axil\_ and cfg_rst_n east of pt_out, and the scan ports west of it
East     flit\_ outputs, lnk\_ inputs and core_rst_n, south of the replay row          167
=======  ==========================================================================  =====

7.3 Macro Placement and Channels
--------------------------------

The lane front ends sit against the west edge at their pins. The four deskew
SRAMs form a column just east of them, one per lane at the lane's height. They
are mirrored so that their pins face east toward the reorder logic. The
descrambler, decoder, MAC and classifier follow toward the centre.

The pass-through flops lie in two bands, stage 1 (stage_north) under the
pt_in pins and stage 2 (stage_south) over the pt_out pins, so that the long
north-south run falls in the full core_clk cycle between the stages and the
port paths stay short. Each band is an exclusive placement region that
flow/bands.tcl builds by query before the first placement. It spans the pins'
window, less 6 um on each side of the clock pins so that the clock roots stay
free, and touches the core edge under its pins. Its height holds the stage's
576 flops, their 576 port buffers and one hold buffer for every four flops at
55% density, rounded up to whole row pairs, as given in the following table.

=============================  =====================  ===============
Item                           Count and cell         Area (um2)
=============================  =====================  ===============
Stage flops                    576 SDFHx1             210.0
Port buffers                   576 BUFx4              58.8
Hold buffers, allowance        144 BUFx2              10.5
Total at 55% density                                  507.8
Band width, less clock gap     about 121 um
Band height                    4.32 um (16 rows)
=============================  =====================  ===============

The port buffers join their stage's region. After each repair, the repair
buffers between a bus's pins and its stage join the stage's region too, and
the tree buffers and the buffers between the two stages stay outside. Hold on
the port paths is not expected to need buffers, since pt_in carries an input
delay of 550 ps and pt_out paths start at a clock-to-output delay; the
allowance keeps room for them all the same. The stage-to-stage path is about
160 um of wire at SS, against the full 1.0 ns period less 30 ps of
uncertainty and the clock skew between the bands. The floorplan check holds
every stage flop inside its band, in CI on the placed layout.

In route-12, the layout of release 3.0, each band spans x 35.586 to 169.182
um, less the clock gap from 125.712 to 138.696 um, the north band y 160.380 to
164.700 um and the south band y 2.160 to 6.480 um. Every stage flop lies in
its band. No repair buffer joined the north band, and 310 joined the south
band at the clock-tree repair and 9 at the repair after routing. The worst
slacks of the three path groups, timed one corner a session on the final
layout with each joined gate input on its own arc (make band-paths), are
given in the following table.

=============================  ============  ==========  ============  ==========
Path group                     Setup, SS     Hold, SS    Setup, FF     Hold, FF
=============================  ============  ==========  ============  ==========
pt_in to stage_north           +325.6 ps     +512.8 ps   +365.9 ps     +521.4 ps
stage_north to stage_south     +628.2 ps     +113.1 ps   +787.8 ps     +55.7 ps
stage_south to pt_out          +191.6 ps     +59.6 ps    +306.2 ps     +22.6 ps
=============================  ============  ==========  ============  ==========

The long run now lies in the full cycle between the stages, where it keeps
over 600 ps of slack at SS, and the pt_out budget gains over 40 ps against
release 1.0, whose pt_out[193] kept +149.1 ps at SS (run eco1).

The staging SRAMs form a two-by-two group east of the centre, with their pins
facing a common channel 24 um wide that holds the segmenter's write and read
logic. The SRAM pins are 24 nm wide, with the M4 obstruction 76 nm behind
them, so a column facing west is placed where no M5 track crosses a pin's
inner edge. With a 14 um channel the write data of the east column reached
its pins around the macros, at +17 ps of setup slack (route-4b), and the
24 um channel gave +73 ps (route-5). The four replay SRAMs stand
in a row along the north edge of the east third as two mirrored pairs. Each
pair faces a common channel, with the flit layer and the east output registers
below them.

Each macro keeps a channel of at least 5 um in front of its pins for hold
buffers. If the core turns out too short for the deskew column (134.4 um and its
gaps), the deskew SRAMs stand in two columns of two.

7.4 Routing Layers and Power Grid
---------------------------------

Signals route on M1 to M7. The power grid uses the M1 and M2 rails of the
standard-cell rows, thin M5 straps every 3.6 um that join the rails of each
net, 0.288 um M6 straps every 5.4 um, 0.544 um M7 straps every 10 um, and a
mesh of 1.9 um straps on M8 and M9, one pair of VDD and VSS straps every
5.9 um. Each via joins two straps of adjacent layers. The macros' M4 power
pins are reached through M5 straps over the macros, joined to the M6 straps.

The mesh straps are as wide as the M8 and M9 width limit of 2 um allows, and
the mesh is free of signal wires, so its density costs no routing. Its
resistance and the distance from a cell to the nearest M5 strap set most of
the drop: with straps of 1.6 um every 10 um and M5 straps every 5.4 um, the
drop reached 3.3% at the clock buffers and hold buffers at the row ends in
the staging SRAM channel (route-3). The M5 pitch is the one grid setting that
costs signal tracks. With M5 straps every 3.6 um and the wider mesh, the drop
was 1.46% on VDD and 1.62% on VSS (route-4b), and the 24 um staging channel
gave 1.46% and 1.58% (route-5).

Static IR drop is held to 3% of the supply on each rail, which is 21 mV at the
nominal 0.70 V. It is measured from the block's feed points at the activity of
the workload run, with the macro powers given in the following table.

=====================  =====  ==============  ===========
Macro                  Count  Power (mW)      Total (mW)
=====================  =====  ==============  ===========
fakeram_256x128        4      3.0             12.0
fakeregfile_128x64     8      1.5             12.0
All macros             12                     24.0
=====================  =====  ==============  ===========

Run signoff-9 (release 3.0) measured 124.7 mW at the workload in func mode
at TT, of which the sign-off command counts 79.5 mW in the macros, and a
worst static drop of 1.49% on VDD and 1.61% on VSS, both at deskew SRAMs. The feed points model
the chip's flip-chip bumps over the block: four rows 40 um apart, the first
23.4 um from the south die edge, with a bump every 20 um along a row, centred
on the die and at least 10 um from its edges (13 bumps a row, the first at
12.19 um), VDD and VSS alternating and each row shifted by one bump against
the next, so that each net has a bump every 40 um in both directions. Each
bump feeds the M9 strap of its net nearest to its centre. The positions stand in the sign-off
configuration's power settings and follow the outline fixed at RTL freeze;
they are to be checked against the chip's bump map when it is known. The 3% is
the block's share of the chip's IR budget, as described in the Gandak-EPB
integration notes.

7.5 Spare Cells
---------------

Clusters of spare cells are placed so that the next functional change can be
made in the metal layers alone. The mix follows from the changes that such
an ECO makes in this block, as listed in the following table.

==================================  ===============================================
Change                              Spare cells used
==================================  ===============================================
A register bit or field             per bit a flop with an inverter for Q (the
                                    scan flop has only QN), an AO22 and an
                                    inverter for its write enable, a NOR2 for its
                                    synchronous reset, an AO22 leg into the read
                                    multiplexer, and NAND2 and NOR2 gates for the
                                    write and read decodes, about 15 cells
A decode term                       NAND2 and NOR2, or an AOI21 and OAI21 pair
A multiplexer leg                   AO22 with an inverter for the select (the
                                    library has no two-input multiplexer)
A constant, such as an ID bit       a 0 that becomes 1 needs an AO22 leg with a
                                    tie-high input and a decode of the register's
                                    address (a 10-input zero detect, about 9
                                    NAND2, NOR2 and inverter cells); a 1 that
                                    becomes 0 retires a gate input to a tie-low
A counter's clear                   NOR2 or AOI21 on each bit's next state
A buffer or inverter on a path      BUFx4, INVx2
==================================  ===============================================

A cluster on the coarse grid holds 2 NAND2x1, 2 NOR2x1, an AOI21x1, an
OAI21x1, an AOI22x1, an OAI22x1, 2 AO22x1, 2 INVx2, a BUFx4, 2 SDFHx1, a
TIEHIx1 and a TIELOx1, 17 cells and about 2.2 um2. A cluster over the
register block or the counters, where an ID change or a new register bit
needs several decode gates, holds 4 NAND2x1, 4 NOR2x1 and 3 INVx2 instead, 22
cells. All are LVT. A cluster stands over three rows, about 3 um wide, so
that it also fits the 6.8 um left free in a replay SRAM channel. The inputs
of its gates are tied through the cluster's own TIELO cell, their outputs are
left open, and the gates and tie cells are marked so that repair, fill and
the netlist writer keep them.

A spare flop's D, SI and SE are tied low and its CLK is on the clock tree of
its domain: cfg_clk in the clusters over the register block and core_clk
elsewhere, so that an ECO that uses it needs no clock rewiring and finds it
balanced with its neighbours. ASAP7's scan flops have no reset pin, and every
reset of the block is synchronous, so an ECO resets a spare flop through its
D input with a spare gate on the domain's synchronized reset. Spare flops are
on no scan chain, and the floorplan check leaves them out of its chain count.
A flop taken into function by an ECO is therefore not scanned until a later
base layout, unless the ECO also opens a chain and passes it through the
flop's SI, which its scan cell allows.

The reach of a spare is set by wire delay. An ECO net runs from the change to
the spare and back. At SS, an x1 gate drives about 0.17 fF per um of wire
through roughly 2.5 kohm, about 0.45 ps per um, and 40 um each way with the
wire's own RC costs about 40 ps, under half of the block's setup slack of
+93.5 ps in release 1.0 (run signoff-7). Every placed cell must therefore
have a spare of each kind within 40 um (Manhattan, centre to centre). Over
the register block and the counters, where ECOs are most likely and one
change takes several clusters, their registers must have one within 20 um.

flow/spares.tcl places the clusters after global placement, ahead of repair.
It lays a grid of 30 um over the core (9 by 6 sites, 29 by 27 um apart), moves
each site to the nearest place over three rows clear of the macros, their
halos and the bands, drops a site that lands on another, and adds a grid of
15 um over the box of the register block's and the counters' placed
registers, less 2% at each side and plus half a fine pitch round it. The
spare report of the final layout (make spare-report, and on the placed
layout in CI) counts the clusters by kind, gives their area and leakage, and
the largest distance from any placed cell to the nearest spare of each kind,
and fails when a bound is missed or a spare is not tied or not open. Its
figures for route-12, the layout of release 3.0, and route-14, the layout of
release 5.0, are given in the following table. In route-14 the grid over the
register block gave 13 sites.

==================================  =========================  =========================
Quantity                            route-12                   route-14
==================================  =========================  =========================
Clusters                            73: 51 on the grid, 14     72: 51 on the grid, 13
                                    over the register block,   over the register block,
                                    8 over the counters        8 over the counters
Spare cells                         1,351, of them 146 flops   1,329, of them 144 flops
Area                                167.6 um2, 0.99% of the    165.0 um2, 0.98% of the
                                    standard cells             standard cells
Leakage, TT                         1.62 uW, 0.57% of the      1.59 uW, 0.57% of the
                                    standard cells             standard cells
Largest distance, any placed cell   29.9 um (limit 40 um)      29.8 um
Largest distance, register block    13.5 um (limit 20 um)      14.1 um
Largest distance, counters          12.8 um (limit 20 um)      12.5 um
==================================  =========================  =========================

8 Constraints
=============

The port budgets below apply in func mode. Input budgets are given as the
stated delay for both the minimum and the maximum, and the output minimum is 0.

====================  ==========  ===========  ============  ===============================================
Ports                 Clock       Input delay  Output delay  Counted from
====================  ==========  ===========  ============  ===============================================
rx_dataN, rx_validN   rx_lclkN    1.0 ns       none          clock pin, since the data arrive with their clock
lnk\_\*                 core_clk    450 ps       none          mean register clock arrival
flit\_\*                core_clk    none         450 ps        mean register clock arrival
pt_in, pt_out         core_clk    550 ps       550 ps        mean register clock arrival
s_axil\_\*              cfg_clk     800 ps       800 ps        mean register clock arrival
scan_in, scan_out     core_clk    500 ps       500 ps        mean register clock arrival, held in func mode
====================  ==========  ===========  ============  ===============================================

In shift mode every input and output is timed against core_clk at 4 ns with
1.0 ns budgets. Every input is driven by a BUFx4 cell and every output drives
4 fF.

Setup uncertainty is 30 ps within core_clk and within cfg_clk, 50 ps between
the two, and 75 ps on each rx_lclk. Hold uncertainty is 10 ps within a clock
and 30 ps between core_clk and cfg_clk. Timing uses 5% on-chip variation,
early and late, on cells and nets at every corner, and 10% on the SRAM macros.
Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners.

Each Gray pointer bus gets a maximum delay of 0.8 ns with clock latency left
out and no hold check, so that its bits settle within one period of the
reading clock. The elastic buffer words and the raw reset inputs get the same
bound. The spread of arrival times across the bits of each Gray bus is held to
150 ps by the project's own report. Every exception carries a comment that
gives its reason, and there are no blanket false paths.

The block is built and timed flat, with no partitions, so no comparison of
timing across a hierarchy with flat timing arises; the hand-off views give
its timing to the chip at each corner.

A chip's top that times the block flat may take the inputs of a gate that
carry one signal (an AO32 with one net on A2 and A3, for example) as
switching together, which makes the early arrival through them earlier than
the block's sign-off timing, where each input is timed on its own arc. The
synthesized netlist has about 14,000 such gates. The block is therefore held
to 0 ps of hold at every corner in both modes with such inputs timed either
way, on the final layout with its uncertainty and derates (make hold-report,
one session for each mode and corner). The layout's own timer takes such
inputs together while it repairs, so its hold repair works on the more
pessimistic reading. In shift mode the lane and register clocks come from
core_clk, so paths that are crossings in func mode, a Gray pointer into its
synchronizer among them, have a hold check that func repair does not see. A
hold repair under the shift constraints follows the ECO on the routed design,
with the same 5 ps margin. In route-12 the shift-mode hold before that repair
was -3.99 ps, and +6.98 ps after it.

The chip balances cfg_clk and core_clk to the block's pins as one clock, but
their edges may arrive up to 20 ps apart. Paths between the two clocks
therefore carry 20 ps more uncertainty than paths within a clock, on setup
as on hold, so that an offset of up to 20 ps at the pins in
either direction breaks no setup or hold check inside the block (Gandak-EPB
integration notes, section 2). make clock-pair-paths times the worst setup
and hold path in each direction between the two clocks at SS, TT and FF on
the final layout and fails on a negative slack, and its self-test shows a
negative slack failing. Its figures for route-12 are given in the following
table.

===========================  ===========  ===========  ===========
Path and check               SS           TT           FF
===========================  ===========  ===========  ===========
core_clk to cfg_clk, setup   +355.10 ps   +521.81 ps   +611.08 ps
core_clk to cfg_clk, hold    +82.97 ps    +45.72 ps    +24.59 ps
cfg_clk to core_clk, setup   +160.28 ps   +382.41 ps   +501.75 ps
cfg_clk to core_clk, hold    +68.27 ps    +39.06 ps    +21.53 ps
===========================  ===========  ===========  ===========

The worst hold of route-12 at each corner, with joined inputs timed together
and apart, is given in the following table, with the count of endpoints
within 20 ps of a miss. The worst paths run into a scan input and pass
through no gate with joined inputs, so both ways give the same worst figure;
the counts show the few endpoints that the joined reading brings nearer.

======  ======  =============  ==========  ===============================
Mode    Corner  Together       Apart       Endpoints under 20 ps
======  ======  =============  ==========  ===============================
func    SS      +27.39 ps      +27.39 ps   0 and 0
func    TT      +14.63 ps      +14.63 ps   577 and 577
func    FF      +6.98 ps       +6.98 ps    16,224 and 16,167
shift   SS      +27.39 ps      +27.39 ps   0 and 0
shift   TT      +14.63 ps      +14.63 ps   576 and 576
shift   FF      +6.98 ps       +6.98 ps    16,248 and 16,188
======  ======  =============  ==========  ===============================

Cells of the SLVT threshold are limited to 28% of all cells, and LVT is
unrestricted. The CRC-32 and CRC-64 accumulators each close a one-cycle
feedback loop and are planned without SLVT.

9 Scan
======

Every functional flop is on one of 16 scan chains, driven from scan_in[15:0]
to scan_out[15:0]. The spare flops of section 7.5 are on none. The chains shift at 4 ns (250 MHz) from the core_clk pin while
scan_mode and scan_en are high. No chain mixes functional clock domains, so
no lockup latch is needed. No chain ends on the first stage of a synchronizer.
Clock gates take scan_en as their test enable, and scan_mode holds the reset
synchronizer outputs inactive. Until the chains are stitched, the scan outputs
are tied low in the RTL.

The chains are stitched per functional domain: one for each lane clock, one
for cfg_clk and eleven for core_clk. The core_clk chains are balanced within
2% of each other. At the planned 23,500 registers a core_clk chain holds about
1,840 flops, and a load takes about 7.4 us of shift at 4 ns, which the chip's
test time allows for.

The chains of the routed designs are given in the following table in flops
per chain (run signoff-7 for release 1.0 and route-11 for release 2.0, the
same in both, and route-12 for release 3.0).

==================  ======  ====================  ====================
Domain              Chains  Releases 1.0 and 2.0  Release 3.0
==================  ======  ====================  ====================
core_clk            11      1,711 to 1,712        1,844 to 1,845
cfg_clk             1       924                   925
rx_lclk0 to 3       4       595                   595
All                 16      22,134 (sum)          23,597 (sum)
==================  ======  ====================  ====================

The longest chain of release 3.0, 1,845 flops, takes 7.38 us of shift per
load, against 1,712 flops and 6.85 us in releases 1.0 and 2.0.

10 Verification
===============

10.1 Model Checking
-------------------

The specification and a Python reference model come before the RTL. The replay
rules are model-checked in Murphi before the flit layer's RTL is written, and
make model runs both models. The message model covers flits, Ack and Nak with
sequence numbers, loss and corruption on the link, the replay and one link
drop, with 8 sequence numbers, a window and replay buffer of 4 flits, 2 flits
and 2 Acks or Naks in flight and data values modulo 8. It treats the flit
layer as atomic per flit. The pipeline model follows the flit layer cycle by
cycle with flits of 4 words, 4 single-port banks, a window of 2 flits,
4 sequence numbers, read data 2 cycles after the request, one committed
cut-through frame and one link drop. It leaves out link loss (covered by the
message model), the replay timer, credits, the core reset, the link reset
request, CRC values and more than one cut-through frame in progress. Both check
order, loss, duplication, data and deadlock, and the pipeline model also
checks that traffic can always drain.

The counterexamples that the models found, and the rules that they led to, are
given in the following table. Each counterexample is a test of the flit layer's
unit bench, named in the last column.

==================================  ===============================================  ===================
Counterexample                      Rule                                             Test
==================================  ===============================================  ===================
Window full and the last flit or    Replay timer of 4,096 cycles (section 4.6)       replay_timer
Ack lost, nothing in flight
Ack during a replay covers flits    The Ack frees them, and the running replay       ack_during_replay
not yet resent                      still resends them
Idle words of a committed frame     The reservation counts flits, idle slots         idle_fill_window
fill the window                     included
replay_hold one cycle late lets a   replay_hold is set by the clock edge that        nak_at_commit
replay start under a committed      commits the frame, and is sampled unregistered
frame
Replay end meets the next new       One empty cycle on the east port at the          replay_then_new
flit at the east register           replay start
lnk_up low for one cycle            flit_valid low from the second cycle, and        link_drop
                                    lnk_up low for at least 3 cycles
==================================  ===============================================  ===================

10.2 Testbench
--------------

The self-checking top-level testbench is written from this specification by a
different author from the RTL. It keeps to 12 runs and 40 s in total,
with the alignment-marker interval shortened by a register so that lock is
fast in simulation. The expected frames, TLPs and counters of each run come
from the reference model. The runs are given in the following table.

==============  =================================================================================
Run             Purpose
==============  =================================================================================
workload        line-rate sweep of 64 to 2,048 bytes, mixed cut-through and store-and-forward,
                long stored frames followed by short ones, short frames of both classes behind a
                stored 2,048-byte frame, a stored 2,022-byte frame followed by 17 short and
                medium frames of both classes from an idle staging buffer, and random groups of
                a long stored frame and runs of short cut-through frames, printing
                line_rate_pct and giving the power activity
skew_identity   180 ns of skew across PCS lanes at full line rate, identity lane map, lanes at
                both rx_lclk ppm limits
skew_reordered  the same with a reordered lane map
fcs             bad FCS on both classes, a short cut-through frame behind long stored ones, a
                cut-through frame behind stored 256-byte TLPs, back-to-back short frames with
                bad FCS, frames with a full last word, credit starvation and a Nak during a
                committed frame, groups of stored and cut-through frames with a Nak waiting
                behind the first cut-through frame, with no drop for space, printing
                nullify_latency_cycles
replay          Nak, an invalid Ack or Nak, window full with Acks withheld past the replay timer,
                credit starvation, a Nak with 60 flits outstanding during a cut-through frame,
                sequence wrap, a 2,048-byte cut-through-class frame with 10 or 11 flits of the
                window free, which must be stored, and a timer replay within 4,096 cycles
overflow        long stall, drops at frame start, frames of 2,049 and 9,000 bytes behind a waiting
                frame during a replay, recovery
resets          each reset alone in mid-traffic and an access in the first cycle after each reset
                ends, a register reset with a read outstanding, a register reset of 3,000 ns,
                longer than a marker interval, followed by back-to-back frames that must all be
                delivered with no decode error, a link drop in mid-TLP, with a link model that
                keeps its state unless the link retrains, and a LINK_STATUS read after lnk_up
                has been low for 20 cycles
registers       register map, a read and a write on one register, a counter increment meeting a
                read, a ring disabled and a base rewritten in mid-frame, ring index, ring size
                and rx_enable drops
lanes           sync-header errors, block lock and marker lock loss and recovery, windows of
                invalid and short runs of valid sync headers on all 20 PCS lanes, and an
                AM_INTERVAL write while aligned
nullify_probe   a bad 847-byte and a bad 336-byte cut-through frame back to back after a long idle;
                840 pairs of a stored frame of 128 to 200 bytes, 0 to 20 idle blocks and a bad
                cut-through frame of 180 to 250 bytes; 760 back-to-back frames with bad
                cut-through frames of 1 to 7 TLPs; 2,000 random back-to-back frames at line
                rate, none of which may be dropped; a 20-frame sequence with long stored frames
                ahead of a 2,033-byte cut-through frame at 8 idle offsets
sizes           every length from 64 to 330 bytes, last TLPs of 1 to 15 bytes, sync-header errors
                in a frame's last six blocks, 16,400-byte frames ahead of a measured bad frame,
                start blocks followed at once by a terminate 0x87, an idle block and a block
                with an invalid sync header, in the stored and in the cut-through class, alone
                and 16 bytes behind a stored 2,048-byte frame, and tagged frames of 15 to 31
                bytes with every PCP, starting in either block of a block pair, under two
                ct_prio_mask values and a permuted PRIO_RING, each followed by a 64-byte frame
                of its PCP whose slot shows the ring taken, with the outcome counters' steps
                checked over each mask
neighbours      a stored TLP admitted during a long cut-through frame ahead of a must-be-cut-through
                frame, and runts between cut-through frames in every frame-table entry
==============  =================================================================================

Runs that need a set-up of their own (ct_prio_mask, lnk_up low at the start,
lane faults, PCS lane orders) are listed in ``tests/cases/repairs.runs`` and
are run by ``make bench-repairs``. Among them, the staging_chain run sends the
workload's sequences behind long stored frames under ct_prio_mask 0x0F, with
180 ns of skew and a grant of 255 header and 4,095 data credits, in three PCS
lane orders. None of its frames may be lost, and DROP_OVERFLOW and
DROP_NOSPACE must not rise.

``make occupancy`` also reports the largest number of staging words in use in
each run. With the RTL of release 5.0 it reads 241 in staging_chain, 230 in
nullify_probe, 222 in workload and at most 220 in the other runs at line rate
with no stall, against the bound of 243 derived in section 4.5, above which
the check fails (run record signoff-11).

line_rate_pct is the lowest share of offered frames delivered over the groups
of the workload run (each size of the sweep, and each kind of sequence behind
long stored frames) at full line rate, and its target is 100.
nullify_latency_cycles is the largest latency measured, counted as in section
4.7, and its target is at most 12.

Unit benches check each unit alone, as given in the following table.

=====================  ==========================================================================
Unit bench             Cases
=====================  ==========================================================================
lane front end         block lock at both ppm limits, with gaps, resets and corrupted headers,
                       and the block decoder
deskew                 skew, lane maps, look-ahead events against the output, frame-end flags,
                       flush
segmenter              one case per review finding (r1, r2, r5, r8, r9, r10, c1, c2, c3, c5,
                       c6), stall, early end, oversize
flit layer             CRC reference, sequence wrap, window full, Nak, Nak during a replay,
                       invalid numbers, replay_hold, credits, core reset, the marked word and the
                       six model counterexamples
MAC, CRC-32            CRC-32 against a bit-serial reference, verdicts, classifier
registers, counters    register map, a read and a write in one cycle, resets, counter reads
                       meeting increments, latency monitor
clocks, pass-through   reset synchronizers, scan clock muxes, two-stage delay
=====================  ==========================================================================

10.3 Sign-Off
-------------

The sign-off command checks the testbench on RTL and netlists, coverage,
mutants, equivalence, clock-domain crossings, timing in both modes, the layout,
the power grid and static IR drop, DRC and LVS. The project's own scripts cover
the targets that it does not measure, as listed in the following table.

==================================  ==============================================
Own check                           Target
==================================  ==============================================
Gray-bus delay and spread           0.8 ns, 150 ps across a bus
Skew and insertion per domain       80 ps, 350 ps
SLVT share                          28% of cells at most
Utilization and floorplan           52% start, keep-outs, pin sides, macro
                                    orientation, routing layers
Scan shift simulation               every chain shifts a pattern through
Four-state simulation               no unknown control output after reset
Views readback                      every port in each view, arcs within 2 ps
Spare report                        every kind within 40 um of each cell, 20 um
                                    over the register block and counters
Hold both ways                      0 ps or more in both modes at every corner,
                                    joined gate inputs together and apart
Pin map                             LEF pins and outline equal to release 1.0's
Band paths                          no negative slack in the three pass-through
                                    groups at SS and FF
Clock pair paths                    no negative setup or hold slack between
                                    core_clk and cfg_clk at SS, TT and FF
==================================  ==============================================

Run signoff-11, on a clean checkout of commit 25af6ca (release 5.0), passes
every check of the sign-off command and every own check listed above
(Gandak-EPB integration notes, section 6). Its figures stand in the Gandak-EPB run records; figures
that involve the SRAMs are estimates from their typical views and the macro
power of section 7.4.

11 Revisions
============

11.1 Releases
-------------

The releases are listed in the following table. Each is named by the commit
whose make signoff builds and signs it off.

=======  ========  =============================================================
Release  Commit    Build
=======  ========  =============================================================
1.0      d629e77   revision 1.0's RTL, first base layout
1.1      9ddb988   release 1.0's routed database with functional ECO 1, which
                   gives revision 1.1's function; make signoff at 9ddb988
                   rebuilds release 1.0 unchanged and then 1.1
2.0      3044e04   revision 1.1's RTL, new base layout with spare cells, the
                   pass-through bands and hold held at a chip's top, with
                   release 1.0's pins and outline
3.0      4cdecbb   revision 1.1's function with repairs of the RTL (deskew
                   read port, staging admission and space check, 12-flit
                   reservation, cut frames, AM_INTERVAL write, LINK_STATUS
                   bit 0, frames with no data block) and 50 ps of setup
                   uncertainty between core_clk and cfg_clk, new base layout
                   (route-12) with release 1.0's pins and outline and spare
                   cells and bands as in release 2.0
4.0      f60efab   release 3.0 with two more repairs of the RTL (deskew pace
                   of 4 pairs in 5 cycles, stored-frame count at a link
                   drop), new base layout (route-13) as release 3.0's
5.0      25af6ca   release 4.0 with a repair of the staging space rule (a
                   short frame without space checked at its end, a frame
                   waiting for its check holding back no stored TLP), new
                   base layout (route-14) as release 4.0's
=======  ========  =============================================================

11.2 Revision 1.1
-----------------

Revision 1.1 changes the register port only (Gandak-EPB Interface
Specification, sections 9 and 10). ID reads 0x45504202, and a write to
NULLIFY_LAT_MAX clears the nullify latency monitor. The register block decodes
the write in the cfg_clk cycle after its acceptance and holds nullify_clear
high for that cycle. The counters clear latency_max and latency_samples in both
core_clk cycles of it, with priority over a sample and below the core reset.
The starts still waiting in the monitor keep their ages, so a latency that
spans the clear is counted whole in the new window. The clear crosses from
cfg_clk to core_clk on the same timed synchronous path as the core-side
registers, whose rising edges are aligned. No register is added.

Release 1.1 was built as functional ECO 1 on release 1.0's routed database:
the changed register inputs were found by random simulation of the patched
netlist against the released one, their cones were added with every released
cell locked, and the touched nets were routed again. Release 1.0 had no spare
cells, so the ECO changed the base layers at its 96 new cells. Release 2.0
takes revision 1.1 into the RTL, so the ECO's patches and scripts stay at
commit 9ddb988.

11.3 Limits of the ECO Stage
----------------------------

The router of ECO 1 rerouted 349 nets, against the 251 nets whose pins the ECO
touched, since it moved neighbours of the touched nets to make room. A
metal-only ECO on release 3.0's spares must leave every untouched net's wires
as they are, so that only the changed metal has to be made again. The next
ECO stage must therefore hold the wires of untouched nets, for example by
making them special nets in a scratch session and routing only the changed
nets, and its run must count the nets whose wires changed against the nets
it touched.
