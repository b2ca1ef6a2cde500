.. =============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. =============================================================================

========================
Gandak-EPB Design Review
========================

1 Findings
==========

The plan was reviewed against the requirements before design work began, in
three readings: ordinary operation, limits with errors and mode changes, and
budgets. Each reading worked concrete cases through the plan and recomputed
its budgets. Findings R1 to R11 came from these readings. A second set of
cases, C1 to C6, was found by reading the plan and the requirements. Every
case held for the plan, and every fix is now part of the Gandak-EPB
specification.

The findings are listed in the following table.

====  ========  ================================================  ================================================  ====================================
ID    Severity  Failing case                                      Fix                                               Covered by
====  ========  ================================================  ================================================  ====================================
R1    high      A long stored frame, a 64-byte stored frame and   The deskew look-ahead decides the class at least  fcs run, this sequence
                a 64-byte cut-through frame with a bad FCS. The   20 cycles before the header leaves deskew.
                class came from the classifier, so a 17-slot
                stored TLP started first and the status word
                came 17 to 18 cycles after the FCS.
R2    high      A 256-byte stored frame, then a 512-byte          A TLP of n slots starts in cycle t only if        fcs run, this pair and two
                cut-through frame with a bad FCS. The stored TLP  t + n + W is at most D for every cut-through      2,048-byte frames
                met the last TLP's deadline, but the frame's      frame, W counting all its unstarted slots.
                first TLP then pushed the last one back, to 17
                to 19 cycles (over 100 for two 2,048-byte
                frames).
R3    medium    With the identity lane map one SRAM holds five    A read-ahead buffer of one round per SRAM for     skew run, identity and reordered
                consecutive logical lanes, so a round took 18     each reader, and a queue budget of 20.1 of 25     lane maps
                cycles of its read port against 12.8, which is    blocks.
                71% of line rate.
R4    high      A core reset with flits 261 to 300 outstanding    Link state is valid only while lnk_up is high.    resets run, with a link model that
                and a TLP half sent. The first flit after it was  After a core reset the block requests a link      keeps its state unless the link
                out of sequence, a Nak named flits no longer      reset and restarts at the next link-up.           retrains
                held, and no credits came again.
R5    high      A 1,500-byte cut-through frame to ring 3 has      Each frame copies its ring entry at admission.    registers run, ring disabled and
                sent 768 bytes when the table is reset, the ring  The base is written through a shadow that the     base rewritten in mid-frame, and
                disabled or its base rewritten in two halves.     high word commits. The counters are on core_clk,  resets run, cfg_rst_n in mid-frame
                The rest was lost unmarked or written to address  so drops in a register reset are counted.
                0 or to a mixed address.
R6    medium    A read accepted one cycle before a register       cfg_rst_n is the AXI ARESETn of master and slave  resets run, cfg_rst_n with a read
                reset never got its RVALID, and the master hung.  alike, as the integration notes state.            outstanding, master and slave reset
                                                                                                                    together
R7    medium    A 2,100-byte frame admitted behind a waiting      No frame writes past its 2,048th byte. A longer   overflow run, 2,049- and 9,000-byte
                2,048-byte frame during a replay wrote 132 words  stored frame is dropped, and a longer             frames
                into 128 free ones and corrupted the waiting      cut-through frame ends at byte 2,048 with its
                frame's header.                                   last TLP nullified.
R8    medium    A 65-byte cut-through frame has a two-word tail,  The descrambler and decoder share a stage, the    fcs run, back-to-back 64- to 79-byte
                a trailer slot can fall on its status word, and   CRC-32 and verdict share a stage, and the tail    frames with a trailer slot on the
                it can queue behind the previous status word.     is held in flops. The budget counts tail,         status word
                The first pipeline reached 12 cycles, and 13      trailer and wait, 9 cycles, or 10 with the extra
                with the tail read back from SRAM.                status word of C2.
R9    high      A good 2,048-byte stored frame, a 64-byte frame   Space of checked frames that wait only for the    workload run, long stored frames
                and any third frame. The third found 2,000 bytes  east port counts as free. A later overflow in a   followed by short ones,
                free and was dropped with no stall.               stall drops a stored frame or nullifies a         line_rate_pct at 100
                                                                  cut-through one.
R10   medium    A 300-byte cut-through frame whose second TLP     Cut-through only with no replay and with credits  fcs run, credit starvation and a Nak
                waited 20 cycles for credits, or a Nak that       for a whole frame reserved. A Nak during a        during a committed frame, and the
                started a replay mid-frame, delayed the status    committed frame replays after its last TLP. The   Murphi pipeline model
                word by the wait or by up to 1,024 cycles.        east port has no ready.
R11   minor     A core_clk root on the east edge spent about 115  The core_clk and cfg_clk pins are at the middle   clock-tree report, insertion and
                um of trunk and left about 50 ps of the 350 ps    of the south edge.                                skew per domain
                insertion budget.
C1    high      60 of 64 flits outstanding, a 2,048-byte frame    Window space for the whole frame is reserved      replay run, a Nak with the window
                taken as cut-through, then a Nak. The replay      before it is taken as cut-through, counted as 12  nearly full during a cut-through
                waited for the frame, the window filled before    flits since idle words fill its flits. No frame   frame, and the Murphi pipeline model
                its last TLP, and only the replay could free it,  is taken as cut-through while a Nak waits.
                so the east port hung.
C2    high      A 64-byte cut-through frame fills its last word,  An extra word carries the status DW and counts    fcs run, frames with a full last
                so the status DW has no room. A flag beside the   in n, W and D. The east load rises to 96.2% at    word, and replay run, a Nak after a
                data misses the CRC and the replay memory, so a   77 bytes and the worst nullify case to 10         nullified TLP
                Nak replays the bad TLP as good.                  cycles.
C3    high      lnk_up falls and rises after a TLP's header and   On a link drop every started frame and every      replay run, link drop in mid-TLP,
                8 of its 16 payload words. Resuming as after a    cut-through frame in progress is discarded and    and the Murphi message model, link
                stall sends payload word 9 first, which the       counted, reservations are released, and the       drop
                receiver decodes as a header.                     first word after link-up is a header.
C4    high      A 4 KB-aligned ring with 1,500-byte frames        Ring bases are 4 KB aligned and sizes are in      registers run, ring slots at 4 KB
                packed by length. The third frame's fifth TLP     pages. Each frame gets a 2,048-byte slot, so no   pages, and the reference model's
                covers bytes 4,024 to 4,279 and crosses 4 KB,     TLP crosses 4 KB.                                 check of every TLP address
                and a split would need a ninth header credit.
C5    medium    A stored 2,048-byte frame waits while 65-byte     After a stored TLP has been refused for 64        workload run, short frames of both
                cut-through and stored frames alternate. Its      cycles, new frames are stored and forwarded       classes behind a stored 2,048-byte
                18-slot TLP never fits a deadline, and staging    until it has been sent.                           frame
                fills after about 350 cycles with no stall.
C6    medium    A 512-byte cut-through frame whose length is      Until the length is known, D and W are computed   fcs run, a 512-byte cut-through
                known only 20 cycles ahead. A stored 256-byte     for the shortest length still possible.           frame behind a stored 256-byte TLP
                TLP started before D and W existed, and the
                status word reached the port near cycle 17.
====  ========  ================================================  ================================================  ====================================

2 Checked and Found Sound
=========================

The readings recomputed the following and found them sound: the lane rates and
12.5 bytes per cycle, the deskew depth against 180 ns, the elastic buffer depth
at both ppm limits, the east load, the replay and staging sizes and bank use,
the macro area of 7,865 um2 and a core near 228 x 143 um, the pin counts on
every edge, the port budgets at the slow corner, the SRAM read paths with their
10% derate, the one-cycle CRC loops without SLVT, the pass-through wire delay,
the rx_lclk period, the scan plan and the lane reset. Static IR drop depends on
the feed points, which the flow states.
