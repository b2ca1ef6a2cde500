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

====  ========  ==============================================  ==============================================  ============================================
ID    Severity  Failing case                                    Fix                                             Covered by
====  ========  ==============================================  ==============================================  ============================================
R1    high      A long stored frame, a 64-byte stored frame     The deskew look-ahead decides the class 21      fcs run (a short cut-through frame behind
                and a 64-byte cut-through frame with a bad      cycles before the pair that completes the       long stored ones) and segmenter bench case
                FCS. The class came from the classifier, so a   frame's start leaves deskew.                    r1
                17-slot stored TLP started first and the
                status word came 17 to 18 cycles after the
                FCS.
R2    high      A 256-byte stored frame, then a 512-byte        A TLP of n slots starts in cycle t only if      fcs run (a cut-through frame behind stored
                cut-through frame with a bad FCS. The stored    t + n + W is at most D for every cut-through    256-byte TLPs) and segmenter bench case r2
                TLP met the last TLP's deadline, but the        frame, W counting all its unstarted slots.
                frame's first TLP then pushed the last one
                back, to 17 to 19 cycles (over 100 for two
                2,048-byte frames).
R3    medium    With the identity lane map one SRAM holds five  A read-ahead buffer per SRAM for each reader,   skew_identity and skew_reordered runs, the
                consecutive logical lanes, so a round took 18   with two entries a queue for the look-ahead     lane_sweep runs over 10 lane orders, and
                cycles of its read port against 12.8, which is  reader, and a queue budget of 20.1 of 25        the deskew bench
                71% of line rate.                               blocks.
R4    high      A core reset with flits 261 to 300 outstanding  Link state is valid only while lnk_up is high.  resets run (core reset in mid-traffic, with
                and a TLP half sent. The first flit after it    After a core reset the block requests a link    a link model that keeps its state unless the
                was out of sequence, a Nak named flits no       reset and restarts at the next link-up.         link retrains) and flit layer bench test
                longer held, and no credits came again.                                                         core_reset
R5    high      A 1,500-byte cut-through frame to ring 3 has    Each frame copies its ring entry at admission.  registers run (ring disabled and base
                sent 768 bytes when the table is reset, the     The base is written through a shadow that the   rewritten in mid-frame), resets run
                ring disabled or its base rewritten in two      high word commits. The counters are on          (cfg_rst_n in mid-frame) and segmenter bench
                halves. The rest was lost unmarked or written   core_clk, so drops in a register reset are      case r5
                to address 0 or to a mixed address.             counted.
R6    medium    A read accepted one cycle before a register     cfg_rst_n is the AXI ARESETn of master and      resets run (cfg_rst_n with a read
                reset never got its RVALID, and the master      slave alike, as the integration notes state.    outstanding) and the register bench
                hung.
R7    medium    A 2,100-byte frame admitted behind a waiting    No frame writes past its 2,048th byte. A        overflow run (2,049- and 9,000-byte frames
                2,048-byte frame during a replay wrote 132      longer stored frame is dropped, and a longer    behind a waiting frame during a replay) and
                words into 128 free ones and corrupted the      cut-through frame ends at byte 2,048 with its   segmenter bench case oversize
                waiting frame's header.                         last TLP nullified.
R8    medium    A 65-byte cut-through frame has a two-word      The descrambler and decoder share a stage, the  fcs run (back-to-back short cut-through
                tail, a trailer slot can fall on its status     CRC-32 and verdict share a stage, and the tail  frames with bad FCS) and segmenter bench
                word, and it can queue behind the previous      is held in flops. The budget counts tail,       case r8
                status word. The first pipeline reached 12      trailer and wait, 9 cycles, or 10 with the
                cycles, and 13 with the tail read back from     extra status word of C2.
                SRAM.
R9    high      A good 2,048-byte stored frame, a 64-byte       Space of checked frames that wait only for the  workload run (long stored frames followed by
                frame and any third frame. The third found      east port counts as free. A later overflow in   short ones, line_rate_pct), nullify_probe
                2,000 bytes free and was dropped with no        a stall drops a stored frame or nullifies a     run (2,000 frames, no drop allowed) and
                stall.                                          cut-through one.                                segmenter bench case r9
R10   medium    A 300-byte cut-through frame whose second TLP   Cut-through only with no replay and with        fcs run (credit starvation and a Nak during
                waited 20 cycles for credits, or a Nak that     credits for a whole frame reserved. A Nak       a committed frame), segmenter bench case
                started a replay mid-frame, delayed the status  during a committed frame replays after its      r10, flit layer bench tests replay_hold and
                word by the wait or by up to 1,024 cycles.      last TLP. The east port has no ready.           nak_at_commit, and the Murphi pipeline model
R11   minor     A core_clk root on the east edge spent about    The core_clk and cfg_clk pins are at the        clock-tree stage of the layout flow
                115 um of trunk and left about 50 ps of the     middle of the south edge.                       (insertion and skew per domain)
                350 ps insertion budget.
C1    high      60 of 64 flits outstanding, a 2,048-byte frame  Window space for the whole frame is reserved    replay run (a Nak with 60 flits outstanding
                taken as cut-through, then a Nak. The replay    before it is taken as cut-through, counted as   during a cut-through frame), segmenter bench
                waited for the frame, the window filled before  12 flits since idle words fill its flits. No    case c1, flit layer bench test
                its last TLP, and only the replay could free    frame is taken as cut-through while a Nak       idle_fill_window, and the Murphi pipeline
                it, so the east port hung.                      waits.                                          model
C2    high      A 64-byte cut-through frame fills its last      An extra word carries the status DW and counts  fcs run (frames with a full last word, and a
                word, so the status DW has no room. A flag      in n, W and D. The east load rises to 96.2% at  Nak during a nullified frame) and segmenter
                beside the data misses the CRC and the replay   77 bytes and the worst nullify case to 10       bench case c2
                memory, so a Nak replays the bad TLP as good.   cycles.
C3    high      lnk_up falls and rises after a TLP's header     On a link drop every started frame and every    resets run (link drop in mid-TLP), segmenter
                and 8 of its 16 payload words. Resuming as      cut-through frame in progress is discarded and  bench case c3, flit layer bench test
                after a stall sends payload word 9 first,       counted, reservations are released, and the     link_drop, and the Murphi message model
                which the receiver decodes as a header.         first word after link-up is a header.
C4    high      A 4 KB-aligned ring with 1,500-byte frames      Ring bases are 4 KB aligned and sizes are in    the reference model's check of every TLP
                packed by length. The third frame's fifth TLP   pages. Each frame gets a 2,048-byte slot, so    address in every run, and the registers run
                covers bytes 4,024 to 4,279 and crosses 4 KB,   no TLP crosses 4 KB.
                and a split would need a ninth header credit.
C5    medium    A stored 2,048-byte frame waits while 65-byte   Once a stored TLP has been refused for 64       workload run (short frames of both classes
                cut-through and stored frames alternate. Its    cycles, new frames are stored and forwarded     behind a stored 2,048-byte frame) and
                18-slot TLP never fits a deadline, and staging  until that frame and every stored frame queued  segmenter bench case c5
                fills after about 350 cycles with no stall.     behind it have been sent.
C6    medium    A 512-byte cut-through frame whose length is    Until the length is known, D and W are          fcs run (a cut-through frame behind stored
                known only 20 cycles ahead. A stored 256-byte   computed for the shortest length still          256-byte TLPs) and segmenter bench case c6
                TLP started before D and W existed, and the     possible.
                status word reached the port near cycle 17.
====  ========  ==============================================  ==============================================  ============================================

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

Two of these figures did not hold at the first synthesis of the full RTL. It
gave 80,820 cells and a placed core of 260.1 x 162.5 um, against about 50,000
cells and 228 x 143 um, and its registers put about 1,412 flops on each of the
16 scan chains, against the plan's 1,000. The excess is registers that the
plan asks for, so the planned size became about 80,600 cells and 22,100
registers, with 16 chains of about 1,710 flops (Gandak-EPB specification,
sections 2, 7.1 and 9).

3 Findings After the Review
===========================

The bench and its random probes found three further cases, given in the
following table.

====  ========  ==============================================  ==============================================  ============================================
ID    Severity  Failing case                                    Fix                                             Covered by
====  ========  ==============================================  ==============================================  ============================================
N1    high      Back-to-back cut-through frames whose last      The deskew look-ahead reader, and with it the   nullify_probe run (four sequences of
                chunks left deskew at one pair a cycle. The     output, takes at most 6 pairs in 7 cycles. A    back-to-back frames, run record bench-6)
                east port drains about 0.88 data words a        frame short of staging space ends its space
                cycle, so the chain of TLPs fell behind and     check once the space is found, after 2 cycles
                the status word came 13 to 15 cycles after      at most.
                the FCS (run record bench-5).
N2    high      A cut-through frame whose tail word was         The bypass is filled in arrival order and       segmenter bench case bypass_tail and the
                formed from the segmenter's word bypass up to   searched in full, so a word stays in it for     nullify_probe run's 2,000 random frames
                three cycles after it arrived, and a frame      four writes.                                    (run record bench-6)
                right behind it. The bypass was indexed by
                word number, the next frame's first word
                replaced the tail, and the last TLP went out
                nullified with that frame's bytes, counted as
                an overflow drop.
N3    high      A runt's end overwrote the staging space        A runt's end writes the projection only when    neighbours run, its last 432 groups of a
                projected for the frame admitted just before    it is the frame being admitted (no admission    stored 68 to 76-byte frame, a leader and
                it, so a few words of staging space stayed      in flight behind it), so no space stays in      two bad 589 and 590-byte cut-through
                in use for every runt. After a few hundred      use after a runt.                               frames (fails on commit f7397a4: frame 258
                runt groups, cut-through frames found too                                                       is never delivered; passes on 5b8346d)
                little space and were wrongly stored.
====  ========  ==============================================  ==============================================  ============================================

4 Results
=========

Every covering run passes on the RTL of commit 5b8346d, as given in the
following table. The top-level runs are the 12 runs of the sign-off bench
in run signoff-6 (the bench runs of run bench-6 on commit 3cfe585 gave the
same verdicts). The segmenter unit bench, all 21 cases, passes on commit
5b8346d; the other unit benches and the Murphi models (make model) were run
on commit 3cfe585, and their units did not change after it. Commit d629e77
has the RTL of 5b8346d, and the 12 bench runs pass there too in run
signoff-7, with the occupancy monitor of run occupancy-1.

==========================  ============================================  ===========================
Findings                    Runs                                          Result
==========================  ============================================  ===========================
R1, R2, R8, R10, C2, C6     fcs run, segmenter cases r1, r2, r8, r10,     pass, largest nullify
                            c2, c6, flit layer tests replay_hold and      latency 9 cycles
                            nak_at_commit, Murphi pipeline model
R3                          skew_identity and skew_reordered runs,        pass; queues hold 16 of 25
                            deskew bench, occupancy monitor over the      blocks at most (run
                            bench's runs                                  occupancy-1)
R4, R5, R6, C3              resets and registers runs, segmenter cases    pass
                            r5 and c3, flit layer tests core_reset and
                            link_drop, register bench
R7                          overflow run, segmenter case oversize         pass
R9                          workload and nullify_probe runs, segmenter    pass, line rate 100%, no
                            case r9                                       overflow drop
C1                          replay run, segmenter case c1, flit layer     pass
                            test idle_fill_window, Murphi pipeline model
C4                          every run (TLP address check), registers run  pass
C5                          workload run, segmenter case c5               pass
R11                         clock-tree stage of the layout flow           see run record signoff-7
N1                          nullify_probe run                             pass, 10 cycles at most
N2                          segmenter case bypass_tail, nullify_probe     pass
                            run
N3                          neighbours run                                pass on 5b8346d (run
                                                                          signoff-6); fails on
                                                                          f7397a4
==========================  ============================================  ===========================

5 Review of Revision 1.1
========================

Revision 1.1 changes the register port by a functional ECO (Gandak-EPB
specification, section 11). Its rule for the clear was worked through the
cases of the following table before the testbench was written, together
with three findings on release 1.0's documents and layout.

====  ========  ==============================================  ==============================================  ============================================
ID    Severity  Failing case                                    Fix                                             Covered by
====  ========  ==============================================  ==============================================  ============================================
E1    medium    A status word at the east port in the core      The clear wins, and the rule is stated at the   fcs run: 36 clears aimed at status words,
                cycle in which the clear acts. Counting it in   port: counted again from the cycle in which     each boundary cycle met 3 times
                either window would be a choice that the bench  BVALID rises.
                cannot follow.
E2    medium    The clear comes from cfg_clk and holds two      Both core cycles belong to the clear, and the   fcs run, boundary cycles 1 and 2
                core_clk cycles, so a second status word in     interface specification says so.
                the second cycle could be lost unseen.
E3    low       A read accepted with the clearing write         The table of requests that meet gives 0 for     registers and fcs runs
                samples the register at the end of the next     such a read.
                cfg_clk cycle, after the clear has acted,
                unlike a cfg-side register.
E4    low       A clear during a core reset, or near its end.   SLVERR during the reset, either answer within   resets run
                                                                the synchronizer delay, and 0 afterwards in
                                                                both cases.
L1    low       Release 1.0's pass-through stages lie together  The specification gives the layout as built     run record eco1, section 5
                in the upper half of the core, not in bands at  and the pt_out slack; banding is open for the
                the north and south pins.                       next base layout.
L2    low       The integration notes said that the macros'     The notes give what the power and IR analysis   run record eco1, section 6
                Liberty views carry no power, while the         counted for the macros.
                sign-off power counted 79.5 mW for them.
L3    low       The README gave the shift-mode setup slack of   The README gives the worst figure, +2.58 ns.    run record signoff-7
                a path that is not the worst.
====  ========  ==============================================  ==============================================  ============================================

6 Review of Release 2.0
=======================

Release 2.0 is a new base layout of revision 1.1's function with spare cells,
the pass-through stages in bands and hold held at a chip's top (Gandak-EPB
specification, sections 7.3, 7.5 and 8). Before its first layout run, its plan
was read against the requirements by a reviewer with no part in it, who
worked a metal-only change of the ID and of one register bit, a band's rows
against its flops, the stage-to-stage path at SS, and a spare flop's clock and
scan through it, on release 1.0's placement. The findings are listed in the
following table, with P1, which the first layout run found, and those of the
review of release 1.1 (F1 to F5).

====  ========  ==============================================  ==============================================  ============================================
ID    Severity  Failing case                                    Fix                                             Covered by
====  ========  ==============================================  ==============================================  ============================================
S1    high      Four grid sites fall on the replay SRAMs, 45.6  The nearest place is searched over every row's   route-11: 73 clusters placed
                um from free rows, and the placement script     free stretches, and a site moved onto another
                stopped, since it searched only 32 um in nine   is dropped.
                directions.
S2    high      A cluster of 17 cells in one row is 8.05 um     Clusters stand over three rows, about 3 um      spare report of route-11: every cell within
                long, but a replay channel has 6.84 um free     wide, which fit the channels.                   29.8 um of each kind (limit 40 um)
                between its halos, so cells at the top of
                the channels were 81 to 85 um from a spare.
S3    high      The floorplan check takes every scan flop off   Spare flops stay off the chains by plan; the    floorplan check in CI
                a chain as a fault, so 148 spare flops would    check leaves out cells named spare_*, with
                fail it.                                        the reason in the script.
S4    medium    An ID bit is no tie cell in the netlist. Going  Clusters over the register block and the        spare report: 14 such clusters over the
                to 0x45504203 needs an AO22 and a 10-input      counters carry 4 NAND2, 4 NOR2 and 3            register block, 8 over the counters
                zero detect of the read address, about 9        inverters; the specification's mix table
                gates, more than one cluster held.              says what an ID change takes.
S5    medium    The fine grid covered only the middle 90% of    The fine grid covers the registers' box less    spare report: every register of u_regs
                the register block, so read_go_q, rvalid_q      2% at each side, plus half a fine pitch round   within 13.4 um of each kind, of u_counters
                and read_ready_q were 24 to 25 um from any      it.                                             within 12.5 um (limit 20 um)
                cluster.
B1    minor     The band's hold allowance was dead area,        Repair buffers between a bus's pins and its     route-11: 3 such buffers, flow log of the
                since repair buffers join no group and the      stage join the stage's group after each         tree and routing stages
                legalizer keeps them out of the fence.          repair.
H1    medium    The chip may deliver cfg_clk and core_clk to    The constraints keep 20 ps more hold margin     hold report of route-11, func mode
                the pins a few ps apart, and paths between      between the two clocks (30 ps), and the
                them were repaired to only 5 ps of hold.        integration notes allow 20 ps of offset.
P1    high      Found by comparing the first layout's LEF with  Every signal pin is placed from a frozen pin    make pin-map-check: 1,736 of 1,736 pins
                release 1.0's, not by the review: the pin       map written from release 1.0's LEF.             equal, and the same die (route-11)
                placer, given revision 1.1's netlist, moved
                502 of the 1,736 signal pins within their
                sides, so the chip's top could not take the
                new LEF as it was.
F1    low       Tags made in a session do not reach the         The README and run records name each release    README
                landed repository, so the README's git          by its commit.
                checkout of v1.0 and v1.1 failed.
F2    medium    ECO 1 rerouted 349 nets against 251 touched,    The specification states it as a limit of the   specification, section 11
                since the router moved neighbours; a            ECO stage that the next ECO must remove.
                metal-only ECO must leave every untouched net
                as it is.
F3    low       The equivalence step of the final netlist was   Each step is named after the netlist it reads.  make equiv (placed) and make equiv-final
                labelled as placed.                                                                             (final)
F4    medium    The bench took 26.5 to 39.0 s of the 40 s       make signoff runs the sign-off command          run record signoff-8
                allowed, with a layout or views run beside it.  alone, after the views and own checks.
F5    medium    Two make processes remade one content stamp     Stamps are written to a temporary file of       run record signoff-8: exit status 0
                through one temporary file, and make signoff    their own and renamed; make signoff runs one
                ended with exit status 2.                       step at a time; the Liberty copies of a timer
                                                                session are renamed into place too.
====  ========  ==============================================  ==============================================  ============================================

The reviewer recomputed the band table (576 SDFHx1 of 0.3645 um2, 576 BUFx4,
144 BUFx2, 507.7 um2 at 55%, a window of 120.6 um less the clock gap, 16
rows), found that the clock root buffers and the register port pins clear the
bands, that the stage-to-stage path of about 158 um needs about 250 to 300 ps
against 870 ps, that the north band's far corner is nearer the clock root
than the deskew column, that 148 spare flops change neither skew nor
insertion, and that a tie cell driving 39 inputs (about 22 fF) meets its
Liberty limits. A metal-only ECO rehearsed on the release 2.0 database, which
would show a change made with the planned spares alone, was not run.

7 Review of the Repairs
=======================

The repairs of the RTL carried by release 3.0 (the deskew read port, the
staging admission and space check, the cut-through reservation, frames with
no data block, the AM_INTERVAL write and LINK_STATUS bit 0) were read against
the requirements and the amended specification by a reviewer with no part in
them, who worked concrete cases through the documented rules and the RTL and
ran them on the top-level testbench. The findings are listed in the
following table.

====  ========  ==============================================  ==============================================  ============================================
ID    Severity  Failing case                                    Fix                                             Covered by
====  ========  ==============================================  ==============================================  ============================================
V1    high      AM_INTERVAL 127 and a register reset of 3 us    The lanes count the interval of the last        resets run (a register reset of 3,000 ns,
                in mid-frame, longer than a marker interval,    write to AM_INTERVAL, never the register, so a  then 24 frames that must all be delivered
                then the interval written again: the lanes      register reset keeps the interval in use.       with no decode error) and the marker lock
                counted 16383 blocks, markers passed as data,                                                   bench
                and 41 decode errors came over 690 frames
                while AM_LOCK read locked.
V2    medium    A frame of 0 bytes in the cut-through class:    The model sends such a frame as one 1-byte      sizes run (frames with no data block in both
                the reference model gave it no TLP, against     TLP with a zero byte, counted in TLPS,          classes, alone and behind a stored frame)
                the interface specification's one nullified     FRAMES_CT and NULLIFIED.
                TLP of 1 byte, and no run put such a frame in
                the cut-through class.
V3    low       A comment of the case generator said that a     The comment states the rule as it is.           none needed
                register reset makes the lanes relock.
====  ========  ==============================================  ==============================================  ============================================

The reviewer recomputed the staging limits (111 = 256 - 129 - 16 and
240 = 256 - 16 words), the reservation of 12 flits (a 2,048-byte frame spans
up to about 177 slots from its first TLP to its status word, against 180),
the read port loads (0.78 at line rate, 0.91 in a burst of 6 pairs in 7
cycles, 0.86 on average) and the read-ahead waits, and found them sound. Ten
runs of the worst lane orders with up to 180 ns of skew and random short
cut-through frames behind the case of the space check passed. A stored TLP
let in between a frame's cut-through decision and its first TLP, whose flit
could then pad idle slots that no reservation pays for, was raised but not
simulated. The repair of frames cut at the staging input was not part of this
review.
