.. =============================================================================
.. interface.rst : Gandak-EPB ports, protocols and registers
.. =============================================================================

==================================
Gandak-EPB Interface Specification
==================================

1 Overview
==========

Gandak-EPB receives one 100GBASE-R port on four 64-bit lanes at its west edge.
It sends every accepted frame as PCIe memory-write TLPs in 256-byte flits at
its east edge, where it also takes Ack, Nak and posted credits from the PCIe
link layer. A 576-bit fabric bus passes from the north edge to the south edge.
Registers and counters are reached through an AXI4-Lite port on the south edge.

This document gives every port, format and rule that is seen from outside the
block. Sizes, budgets and the floorplan are given in the Gandak-EPB
specification. Cycle counts are in core_clk cycles unless stated otherwise.

Two functions are described. Revision 1.0 is the first release. Revision 1.1
changes only the register port: ID reads 0x45504202, and a write to
NULLIFY_LAT_MAX clears the nullify latency monitor (sections 9.2 and 9.3).
Everything else is the same in both. Release 1.1 was built from release 1.0
by a functional ECO, and release 2.0 is revision 1.1's function in its RTL, on
a new layout with the same pins. Releases 3.0 to 5.0 are revision 1.1's function
with repairs of the RTL at the ports where earlier releases break rules of
this document, each on a new layout with the same pins. What this document
gives for revision 1.1 holds for release 5.0.

2 Ports
=======

2.1 West Edge
-------------

The west ports are listed in the following table. N is 0 to 3.

=============  =====  =====  ==========  ==================================================
Name           Dir    Width  Clock       Description
=============  =====  =====  ==========  ==================================================
rx_lclkN       in     1      own         recovered clock of lane N, 402.83 MHz +/-100 ppm
rx_rst_nN      in     1      none        reset of lane N, active low, asynchronous
rx_dataN       in     64     rx_lclkN    lane word, bit 0 first in time
rx_validN      in     1      rx_lclkN    rx_dataN holds a word
=============  =====  =====  ==========  ==================================================

2.2 East Edge
-------------

The east ports are listed in the following table. All are sampled or launched
on core_clk.

==================  =====  =====  ==========  ===============================================
Name                Dir    Width  Clock       Description
==================  =====  =====  ==========  ===============================================
flit_data           out    128    core_clk    flit word
flit_valid          out    1      core_clk    flit_data holds a word, which is always taken
flit_sof            out    1      core_clk    word 0 of a flit
flit_eof            out    1      core_clk    word 15 of a flit, the trailer
flit_link_reset     out    1      core_clk    request for a link reset after a core reset
lnk_up              in     1      core_clk    link state is valid
lnk_acknak_valid    in     1      core_clk    an Ack or a Nak is present
lnk_acknak_nak      in     1      core_clk    1 for a Nak, 0 for an Ack
lnk_acknak_seq      in     10     core_clk    sequence number of the Ack or Nak
lnk_credit_valid    in     1      core_clk    a posted credit return is present
lnk_credit_ph       in     8      core_clk    posted header credits returned
lnk_credit_pd       in     12     core_clk    posted data credits returned, 16 bytes each
core_rst_n          in     1      none        core reset, active low, asynchronous
==================  =====  =====  ==========  ===============================================

2.3 North and South Edges
-------------------------

The north and south ports are listed in the following table. The AXI4-Lite
signals follow their standard meaning.

==================  =====  =====  ==========  ===============================================
Name                Dir    Width  Clock       Description
==================  =====  =====  ==========  ===============================================
pt_in               in     576    core_clk    fabric bus from the north neighbour
pt_out              out    576    core_clk    pt_in delayed by exactly two cycles
core_clk            in     1      own         core clock, 1.000 GHz
cfg_clk             in     1      own         core_clk divided by 2, rising edges aligned
cfg_rst_n           in     1      none        register reset, the AXI ARESETn, active low
s_axil_awaddr       in     12     cfg_clk     write byte address
s_axil_awprot       in     3      cfg_clk     ignored
s_axil_awvalid      in     1      cfg_clk     write address valid
s_axil_awready      out    1      cfg_clk     write address ready
s_axil_wdata        in     32     cfg_clk     write data
s_axil_wstrb        in     4      cfg_clk     write byte strobes
s_axil_wvalid       in     1      cfg_clk     write data valid
s_axil_wready       out    1      cfg_clk     write data ready
s_axil_bresp        out    2      cfg_clk     write response
s_axil_bvalid       out    1      cfg_clk     write response valid
s_axil_bready       in     1      cfg_clk     write response ready
s_axil_araddr       in     12     cfg_clk     read byte address
s_axil_arprot       in     3      cfg_clk     ignored
s_axil_arvalid      in     1      cfg_clk     read address valid
s_axil_arready      out    1      cfg_clk     read address ready
s_axil_rdata        out    32     cfg_clk     read data
s_axil_rresp        out    2      cfg_clk     read response
s_axil_rvalid       out    1      cfg_clk     read data valid
s_axil_rready       in     1      cfg_clk     read data ready
scan_mode           in     1      none        test mode, every flop on core_clk
scan_en             in     1      core_clk    scan shift enable
scan_in             in     16     core_clk    chain inputs
scan_out            out    16     core_clk    chain outputs, undefined in functional mode
==================  =====  =====  ==========  ===============================================

The pass-through registers have no reset, so pt_out is unknown for the first
two cycles after power-up and follows pt_in through every reset of the block.
In shift mode the pass-through flops are part of the scan chains, so pt_out
carries scan data while scan_en is high. scan_out is undefined in functional
mode (0 in the RTL, the last flop of each chain in the netlist) and must be
ignored.

3 West Lanes
============

3.1 Bit Order and Stream Split
------------------------------

Each rising edge of rx_lclkN with rx_validN high delivers 64 bits of the lane's
serial stream, rx_dataN[0] first in time. The bits are dealt round-robin to
five streams. Bits of valid words are counted from 0 after the lane's reset
ends, and bit k goes to stream k mod 5 of that lane. Stream s of lane N is PCS
stream 5N + s. Its logical PCS lane number is found from its alignment markers.

3.2 Blocks and Block Lock
-------------------------

A stream is a sequence of 66-bit blocks, block bit 0 first in time. The block
fields are given in the following table.

=================  ===================================================================
Bits               Field
=================  ===================================================================
blk[1:0]           sync header, 2'b10 (bit 0 is 0) for a data block, 2'b01 for a
                   control block, anything else invalid
blk[65:2]          payload, byte i in blk[2+8i+7 : 2+8i]
blk[9:2]           block type field (byte 0) of a control block
=================  ===================================================================

Block lock follows IEEE 802.3, clause 82.2.11, per stream. A stream gains lock
after 64 consecutive valid sync headers and loses it after 16 invalid headers
within a window of 64. Before lock, each invalid header slips the block
boundary by one bit.

3.3 Alignment Markers
---------------------

An alignment marker (IEEE 802.3, clause 82.2.7) is a control block that is not
scrambled. Its payload bytes are M0, M1, M2, BIP3, M4, M5, M6 and BIP7, with M4
to M6 the inverses of M0 to M2. A marker is recognized on M0 to M2 and M4 to M6,
and BIP3 and BIP7 are not checked. The marker values of the 20 logical PCS lanes
(IEEE 802.3, Table 82-2) are given in the following table.

====  ====  ====  ====      ====  ====  ====  ====
Lane  M0    M1    M2        Lane  M0    M1    M2
====  ====  ====  ====      ====  ====  ====  ====
0     C1    68    21        10    FD    6C    99
1     9D    71    8E        11    B9    91    55
2     59    4B    E8        12    5C    B9    B2
3     4D    95    7B        13    1A    F8    BD
4     F5    07    09        14    83    C7    CA
5     DD    14    C2        15    35    36    CD
6     9A    4A    26        16    C4    31    4C
7     7B    45    66        17    AD    D6    B7
8     A0    24    76        18    5F    66    2A
9     68    C9    FB        19    C0    F0    E5
====  ====  ====  ====      ====  ====  ====  ====

On each PCS lane a marker is followed by AM_INTERVAL data-stream blocks and
then by the next marker. AM_INTERVAL is a register with the reset value 16383,
and it must be at least 40. The lanes count the interval of the last write to
AM_INTERVAL, or its value at the core reset. All 20 lanes carry their markers in the same round
of the transmit order.

A stream gains marker lock when two markers of the same lane value are
AM_INTERVAL + 1 blocks apart. It loses marker lock after 4 consecutive expected
marker positions without that marker, or when it loses block lock. Deskew is
aligned while all 20 streams are marker-locked with 20 distinct lane numbers.
It absorbs at least 180 ns (14.1 blocks) of skew between any two PCS lanes.

Deskew starts to pass data at the marker round after the one that completes
marker lock. AM_LOCK[31] can therefore read 1 up to one marker interval before
any frame is received, and software must not take it as a sign that frames
are flowing. When deskew loses alignment, the frame in progress ends as a
decode error, and one end-of-frame word of 8 zero bytes may be added to it. A
cut-through frame in progress is then cut at the staging input (section 4.3).

3.4 Transmit Order and Scrambler
--------------------------------

The transmitter deals the scrambled block stream round-robin to the logical
lanes, so block j of the aggregate stream goes to lane j mod 20. Markers take
one whole round on all lanes and are removed by deskew, and the descrambler
state does not advance over them.

The scrambler is self-synchronous with the polynomial x^58 + x^39 + 1 (IEEE
802.3, clause 49.2.6). It runs over the payload bits only, payload bit 0 first,
and leaves the sync headers alone. Over the concatenated payload stream the
descrambler gives out[i] = in[i] ^ in[i-39] ^ in[i-58]. A frame whose start
block is the first block after deskew gains alignment may be received as an
error, because the descrambler has then seen fewer than 58 bits of the stream.
That block may read as any block, so an idle there can also start a frame of
0 bytes, which is counted and sent as any frame of 0 bytes (sections 3.5 and
5.1). This also happens at the relock after an AM_INTERVAL write or a lane
reset.

3.5 Block Types and Frames
--------------------------

The block types used (100GBASE-R, IEEE 802.3, clause 82.2.3) are given in the
following table. Any other type, and any invalid sync header, is an error.

===========  ===============  ==========================================================
Type         Block            Use
===========  ===============  ==========================================================
0x1E         idle, control    outside a frame
0x4B         ordered set      treated as idle
0x78         start            bytes 1 to 7 hold the preamble (0x55 six times) and the
                              SFD (0xD5), which are not checked, and frame data start
                              in the next block
0x87         terminate, 0     frame ends with no data bytes in this block
0x99         terminate, 1     1 data byte in payload byte 1
0xAA         terminate, 2     data bytes in payload bytes 1 to 2
0xB4         terminate, 3     data bytes in payload bytes 1 to 3
0xCC         terminate, 4     data bytes in payload bytes 1 to 4
0xD2         terminate, 5     data bytes in payload bytes 1 to 5
0xE1         terminate, 6     data bytes in payload bytes 1 to 6
0xFF         terminate, 7     data bytes in payload bytes 1 to 7
===========  ===============  ==========================================================

A frame starts at a start block. It ends well at the next terminate block. It
ends as an error at any other non-data block, at a loss of alignment or at a
lane reset. A start block inside a frame ends that frame as an error and
starts a new one. Frame bytes run from the destination address through the
FCS, and the frame length L counts them. The main decoder and the deskew
look-ahead delimit frames by the same rules.

A frame with no data block ends at the block after its start block like any
other frame. A terminate 0x87 there gives a frame of 0 bytes, which is a
length error, and any other non-data block, or a block with an invalid sync
header, gives a decode error. A start block that follows a start block at
once restarts the frame, so the first start makes no frame. A frame whose
start block is followed at once by a loss of alignment makes no frame either.

4 Frames
========

4.1 FCS and Length
------------------

The FCS is the CRC-32 of IEEE 802.3, clause 3.2.9, over the frame bytes in
order. Its parameters are given in the following table.

===================  ======================================================
Parameter            Value
===================  ======================================================
Polynomial           0x04C11DB7, reflected (0xEDB88320 shifted LSB first)
Initial value        0xFFFFFFFF
Final XOR            0xFFFFFFFF
Check                0xCBF43926 over the ASCII bytes "123456789"
FCS byte order       FCS byte 0 holds bits [7:0] of the CRC value
Good-frame residue   0xDEBB20E3 in the reflected register after DA to FCS,
                     before the final XOR (0xC704DD7B is its bit reversal)
===================  ======================================================

A frame is good when its FCS is correct, its length is 64 to 2,048 bytes and it
ended well. Otherwise its verdict is bad. A bad verdict is counted by its first
cause in the order decode error, length error, FCS error (section 4.3).

4.2 VLAN, Class and Ring
------------------------

A frame is tagged if its bytes 12 and 13 are 0x81 and 0x00. Its priority PCP is
then bits [7:5] of byte 14, and otherwise PCP is 0. The frame is of the
cut-through class if CTRL.ct_enable is 1 and bit PCP of CTRL.ct_prio_mask is 1.
Its ring r is the PRIO_RING entry for PCP.

A frame's start is seen by the deskew look-ahead, exactly 21 cycles before the
deskew output of the pair that completes the start. That pair holds frame
byte 14, or the frame's end if it comes first. At this look-ahead start the
frame is checked in the following order:

#. If r is not below N_RINGS, ring r is disabled, RING_SIZE_r is 0, or
   CTRL.rx_enable is 0, the frame is dropped and counted in DROP_RING.
#. If 16 admitted frames are held, or 8 have not yet received their last
   word, the frame is dropped and counted in DROP_NOSPACE. Back-to-back runts
   can reach these limits. While the link is not active, or a replay is
   running or a Nak is waiting, the frame is also dropped and counted there
   if more than 128 of the 256 staging words are held. While the link is
   active and no replay runs or waits, staging space does not limit
   admission.
#. Otherwise the frame is admitted. It copies the ring's base, its current
   offset and REQUESTER_ID into a context of its own, and the ring's offset
   advances.

A staging word is in use from its write until it is freed, which for a stored
frame is when it has been read for sending. An admitted frame that has not
yet received its last word counts as 129 words (2 KB and a descriptor word)
until the look-ahead has seen its length L, and as ceil(min(L, 2048)/16) + 1
words after that, in place of the words it has written. An admitted frame is
held until it has received its last word and, if it is cut-through, sent its
last TLP, and until no earlier frame is held. The words held are the words in
use by held frames. A stored frame that is no longer held has passed its
check and waits only for the east port, and its space counts as free.

An admitted frame of the cut-through class is sent as cut-through only if all
the following hold at its look-ahead start:

- the link is active,
- no replay is running and no Nak is waiting,
- 8 posted header credits and 128 posted data credits are free of other
  reservations,
- 12 flits of the replay window (180 TLP slots) are free of other
  reservations,
- fewer than 8 cut-through frames are in progress,
- no stored frame is admitted and not yet sent or discarded, or at most 111
  staging words are in use, so that this frame's 129 words and 16 more fit,
- the store rule below is not in force.

Otherwise it is stored and forwarded. A frame that fails only the staging
condition is taken as cut-through for the time being and checked again, with
its own words counted and 240 words in place of 111, in every cycle from the
one in which the look-ahead has seen more than 224 of its bytes to the one in
which it has seen more than 256. It stays cut-through from the first cycle
that finds the space, and it is stored and forwarded if no cycle did, also
when its end is among those bytes. A frame that ends within its first
256 bytes is checked once more at its end, with its length known, and is
stored and forwarded if that check fails. Until such a frame passes its
check, it holds back no stored TLP, and it is stored and forwarded if a stored
TLP starts in the meantime. A frame whose end is an error (a start block, or a
deskew flush) before its check keeps its class.

Each TLP but the last of a cut-through frame takes 1 header credit,
16 data credits and 17 window slots out of the frame's reservation as it
starts, and the last TLP releases the rest. A frame cut at the staging input
(section 4.3) releases the rest when its TLP in progress takes the nullified
status or its closing TLP of 4 bytes starts, and its whole reservation at
once if it has started no TLP.

Once a stored TLP has been refused by the scheduler for 64 cycles, every new
frame is stored and forwarded until that frame and every stored frame queued
behind it have been sent.

4.3 Outcomes
------------

Every admitted frame ends in exactly one of the outcomes in the following
table. The outcome is counted when the frame retires, which is when its last
TLP has been sent or when it is discarded.

=================================  ===================================  ===================================
Case                               East port                            Counters besides FRAMES_RX
=================================  ===================================  ===================================
Stored, good                       all TLPs, after the verdict          FRAMES_OK
Stored, bad verdict                nothing                              FCS, LENGTH or DECODE_ERRORS
Stored, longer than 2,048 bytes    nothing                              LENGTH_ERRORS
Stored, staging full in a stall    nothing                              DROP_OVERFLOW
Cut-through, good                  all TLPs, status DW 0x00000000       FRAMES_OK, FRAMES_CT
Cut-through, bad verdict           all TLPs, status DW 0xFFFFFFFF       FCS, LENGTH or DECODE_ERRORS,
                                                                        FRAMES_CT, NULLIFIED
Cut-through, over 2,048 bytes      TLPs of bytes 0 to 2,047, status     LENGTH_ERRORS, FRAMES_CT,
                                   DW 0xFFFFFFFF                        NULLIFIED
Cut-through, staging full          TLPs sent so far, the last with      DROP_OVERFLOW, and FRAMES_CT
                                   status DW 0xFFFFFFFF, or nothing     and NULLIFIED if a TLP was
                                   if none was started                  started
Cut-through, cut by a deskew       TLPs sent so far, the last with      DECODE_ERRORS, and FRAMES_CT
flush                              status DW 0xFFFFFFFF, or nothing     and NULLIFIED if a TLP was
                                   if none was started                  started
Link drop before its end           the frame is discarded               DROP_LINK, and FRAMES_CT if
                                                                        cut-through
=================================  ===================================  ===================================

Where several causes apply, the outcome is the first in the order link drop,
staging overflow, decode error, length error, FCS error. Bytes past the
2,048th are never written to memory. A TLP carries only bytes of its own
frame or zero filler.

A cut-through frame is cut at the staging input by its first word that finds
the staging buffer full, or by a deskew flush before its end word has left
deskew. No TLP of it starts once the cut is known. A TLP already started keeps
the length in its header, its words that never arrived are sent as zero
filler, and one more word carries the status DW 0xFFFFFFFF, also when its last
payload word is fetched in the cycle in which the cut is known. If the cut is
known after the last payload word of one TLP was fetched and before the next
TLP started, the frame ends with a TLP of 4 bytes (frame bytes 256i to
256i + 3, or zero filler) that carries the status DW 0xFFFFFFFF. A cut by a
full staging buffer is known one cycle after the word that found the buffer
full, so a TLP whose last payload word was fetched up to 2 cycles before that
word reached the staging input can end without the status. The frame then
ends with its next TLP if that started in the cycle of that word, in zero
filler with the status DW 0xFFFFFFFF, or else with the TLP of 4 bytes. A TLP of a frame can
start up to 4 cycles before the frame's first word leaves deskew, so a flush
in that window still sends it, with zero filler and the status DW 0xFFFFFFFF.

5 TLPs
======

5.1 Addresses
-------------

Ring r has a 64-bit base, which is 4 KB aligned, and a size in 4 KB pages. Each
admitted frame gets one 2,048-byte slot at the address base + offset. The ring's
offset then advances by 2,048 and wraps to 0 when it reaches size x 4096. An
offset that is not below size x 4096 at an admission, because the size was
reduced, is taken as 0. While a ring is disabled its offset is held at 0.

A frame of L bytes is cut into ceil(min(L, 2048)/256) memory writes. TLP i
writes frame bytes 256i to min(256i + 255, L - 1) to the address slot + 256i.
No TLP crosses a 4 KB boundary, and every TLP address is 256-byte aligned. A
cut-through frame of 0 bytes is sent as one TLP of 1 byte, with the status DW
0xFFFFFFFF. The last TLP of a cut-through frame cut at the staging input can
be shorter (section 4.3).

5.2 Header
----------

Every TLP has a 4DW memory-write header in one word, with 64-bit addressing.
The fields are placed with the bit numbering of the PCI Express Base
Specification (memory request header) inside each DW, and DW k of a word is
bits [32k+31:32k]. The header layout is given in the following table.

=====  =======  ==============================  ==========================================
DW     Bits     Field                           Value
=====  =======  ==============================  ==========================================
0      31:29    Fmt                             3'b011, 4DW header with data
0      28:24    Type                            5'b00000, memory request
0      23:10    TC, attributes, TH, TD, EP, AT  0
0      9:0      Length                          payload length in DW, 1 to 64
1      31:16    Requester ID                    REQUESTER_ID copied at admission
1      15:8     Tag                             0
1      7:4      Last DW BE                      see below
1      3:0      First DW BE                     see below
2      31:0     Address[63:32]
3      31:0     Address[31:2], 2'b00
=====  =======  ==============================  ==========================================

For a TLP of n payload bytes, Length is ceil(n/4). If Length is 1, the first
DW BE has its n low bits set and the last DW BE is 0. Otherwise the first DW BE
is 4'b1111, and the last DW BE is 4'b1111, 4'b0001, 4'b0011 or 4'b0111 for
n mod 4 of 0, 1, 2 or 3.

5.3 Payload and Status DW
-------------------------

The payload follows the header word. Payload byte b of a TLP is in bits
[8(b mod 16)+7 : 8(b mod 16)] of payload word b/16. After the TLP's last DW,
the rest of its last word is zero, except for the status DW. Payload words of
a nullified frame that never reached the staging buffer are sent as zero.

The last TLP of every cut-through frame is followed by one status DW, which is
0x00000000 when the frame is good and 0xFFFFFFFF when it is nullified. It is
the DW right after the TLP's last payload DW, in the same word. If the payload
fills all four DWs of its last word, an extra word follows whose DW0 is the
status DW and whose other DWs are zero. The status DW is not counted in the
TLP's Length. Store-and-forward frames carry no status DW.

The words of one TLP occupy consecutive TLP slots, and only a trailer or the
start of the next flit can come between them. This holds also when a Nak
arrives in the middle of a TLP (section 7.2). Idle words are sent only between
TLPs. The TLPs of one frame are sent in order, and TLPs of a stored frame can
be sent between the TLPs of a cut-through frame.

6 Flits
=======

A flit is 16 words sent in 16 consecutive cycles with flit_valid high. Words 0
to 14 carry TLP words, and word 15 is the trailer. flit_sof marks word 0 and
flit_eof marks word 15. A flit starts only when a TLP word is ready. Once a
flit has started, slots with no TLP word carry an idle word, which is all zeros
(four flit-mode NOP DWs). A TLP can continue from one flit into the next.
Between flits flit_valid can be low for any number of cycles. The link layer
takes every word for which flit_valid is high.

The trailer layout is given in the following table.

===========  ==============================================
Bits         Field
===========  ==============================================
9:0          sequence number
63:10        zero
127:64       CRC-64, bit 64 holding bit 0 of the CRC value
===========  ==============================================

The CRC-64 is CRC-64/XZ, computed over 248 bytes: words 0 to 14 in order, byte
0 of a word being bits [7:0], and then trailer bytes 0 to 7 (bits [63:0]). Its
parameters are given in the following table.

===================  ======================================================
Parameter            Value
===================  ======================================================
Polynomial           0x42F0E1EBA9EA3693, reflected (shifted LSB first)
Initial value        all ones
Final XOR            all ones
Check                0x995DC9BBDF1939FA over the ASCII bytes "123456789"
===================  ======================================================

The flit has the size of a PCIe 6.0 flit but its own layout, which the link
layer converts.

7 Link Layer
============

7.1 Link State
--------------

The link state is valid only while lnk_up is high, and it restarts at each
link-up. The link is active while lnk_up is high and no link reset requested
after a core reset is outstanding. While lnk_up is low:

- no flit is sent, and flit_valid is low from the second cycle after lnk_up is
  sampled low, so that an unfinished flit is abandoned without its trailer,
- Ack, Nak and credit inputs are ignored and not counted,
- the credits read 0, the replay buffer is emptied and sequence numbering
  restarts.

lnk_up must stay low for at least 3 cycles, so that no word of the old link
can be taken as a word of the new one.

7.2 Sequence Numbers, Ack and Nak
---------------------------------

The first flit after each link-up has sequence number 1, and each new flit
takes the next number modulo 1024. The acknowledged number starts at 0 at
link-up. A flit counts as sent once its trailer has left the east port.

An Ack or Nak with number N is valid if N is the last acknowledged number or
the number of a sent, unacknowledged flit. Any other is ignored and counted in
ACKNAK_ERRORS. A valid Ack acknowledges and frees every flit up to N. A valid
Nak acknowledges every flit up to N and sends every unacknowledged flit from
N + 1 on again, in order and unchanged, with the same sequence number and CRC.
The replay starts after the flit in progress ends. A Nak whose N is the newest
flit whose trailer has left the east port acknowledges only. Replayed TLPs use
no credits.

A Nak that arrives in the middle of a TLP lets that TLP finish, so that its
words stay in consecutive slots. The open flit is then filled with idle words,
and the replay starts after its trailer. The start of a replay leaves one
cycle with flit_valid low on the east port.

A Nak that arrives while a cut-through frame is committed starts its replay
once the last TLP of every frame committed at its arrival has been sent. Until
then only the TLPs of those frames start, and no frame is taken as cut-through.
A second Nak while one is waiting replaces it. An Ack while a replay waits
frees its flits, and the replay starts after the Ack's number, or not at all
if the Ack covers every sent flit. A Nak or Ack that arrives 5 cycles or
less before the replay's first word is at the east port counts as one during
the replay. A Nak during a replay restarts the replay from its N + 1 after the
first replayed flit whose trailer is at the port at least 5 cycles after the
Nak, so a Nak in the cycle of word 11 or later of a replayed flit takes effect
only after the next flit. The restarted replay follows that flit with no idle
cycle. An Ack during a replay frees its flits but does not shorten the
running replay, which still resends them, and the partner discards them as
duplicates. New flits do not start during a replay.

Ack and Nak share one port, so at most one arrives per cycle.

A replay timer covers a lost last flit or a lost Ack. Its counter runs while
sent unacknowledged flits exist and no replay runs or waits, and every
valid Ack or Nak restarts it. After 4,096 cycles it acts as a Nak of the last
acknowledged number. That replay is deferred by a committed cut-through frame
like any other, and it is not counted in NAKS. The partner should Ack each
flit within 4,096 cycles of its trailer to avoid a timer replay, which is
harmless since the partner discards the duplicates.

7.3 Window and Credits
----------------------

At most 64 flits are unacknowledged, and a flit counts from its first word. A
new flit does not start while 64 are unacknowledged. The window is counted in
TLP slots, 15 a flit, and a TLP starts only when the window has room for all
its words, so new flits can stop with 63 flits unacknowledged.

Each cycle with lnk_credit_valid high adds lnk_credit_ph header credits and
lnk_credit_pd data credits, one data credit being 16 bytes. Credits start at 0
at link-up. The link partner sends its initial grant after link-up as an
ordinary credit return, and never has more than 255 header and 4095 data
credits outstanding. A TLP of n payload bytes needs 1 header credit and
ceil(n/16) data credits, which are consumed when its header word is sent. No
TLP is sent without its credits in hand. A credit return is added at once, also
during a stall.

7.4 Link Drop
-------------

When lnk_up falls, every frame that has started sending TLPs and every
cut-through frame in progress is discarded and counted in DROP_LINK, and its
reservations are released. Complete stored frames that have not started are
kept and are sent after the next link-up. Frames whose TLPs have all been sent
are not counted again when their flits are lost with the replay buffer. After
link-up, the first TLP word sent is always a header.

7.5 Core Reset
--------------

While the core domain is in reset, flit_valid, flit_sof, flit_eof and
flit_link_reset are low and every lnk\_ input is ignored. From the first cycle
after the core domain leaves reset, flit_link_reset is high until lnk_up is
sampled low. If lnk_up is already low then, flit_link_reset is high for one
cycle. The block then waits for lnk_up to rise, and starts from sequence
number 1 with the credits of that link-up. Credit returns and Acks that arrive
before that link-up are ignored.

8 Resets
========

Each reset port is sampled by a two-flop synchronizer of every clock that it
resets, and the logic enters and leaves reset two to three cycles of that clock
after the port changes. Each reset must be held low for at least 4 cycles of
the slowest clock that samples it. A reset of lane N (rx_rst_nN) and the core
reset both reset lane N, on rx_lclkN and on core_clk. No port accepts a
transfer while the logic behind it is in reset.

The behaviour at the ports during each reset and in the first cycle after it
is given in the following table.

=============  =====================================  ================================================
Reset          During the reset                       First cycle after the reset
=============  =====================================  ================================================
rx_rst_nN      Lane N words are discarded, and its    The next valid word on lane N starts the bit
               5 BLOCK_LOCK bits and AM_LOCK[31]      count at bit 0. Reception resumes after block
               read 0. The frame in progress ends     lock, marker lock and alignment of all 20 PCS
               as a decode error, and a cut-through   lanes.
               frame in progress ends as in section
               4.3. Stored frames still leave east.
core_rst_n     Flit outputs are low, lnk\_ inputs     flit_link_reset rises. Core-side registers read
               and west words are ignored, and        OKAY with their reset values (counters 0).
               core-side registers answer SLVERR
               with read data 0. Configuration
               registers work.
cfg_rst_n      Every AXI ready is low, and no BVALID  Readies may rise. A request presented during the
               or RVALID is given. Frames in          synchronizer delay waits and is then accepted.
               progress go on from their contexts.    Registers hold their reset values, so frames are
               Later frames are dropped and counted.  dropped until CTRL.rx_enable is set.
=============  =====================================  ================================================

cfg_rst_n is the AXI interface reset and also resets the master, so no
transfer is left outstanding by it. A register reset returns AM_INTERVAL to
16383, but the lanes keep the interval of the last write, and their marker
lock, until AM_INTERVAL is written again. The pass-through bus has no reset.

9 Registers
===========

9.1 Access
----------

The registers sit behind a 32-bit AXI4-Lite slave on cfg_clk with a 12-bit byte
address. Address bits [1:0] are ignored, AWPROT and ARPROT are ignored, and
WSTRB is honoured per byte lane, so a write changes only the bytes whose
strobe bits are set.

Cycles in this section are cfg_clk cycles. The readies are registered. AWREADY
and WREADY rise together one cycle after AWVALID and WVALID are both high, and
ARREADY rises one cycle after ARVALID. A transfer is accepted in the cycle in
which its valid and ready are both high. A write takes effect in the cycle
after its acceptance, and a read samples the register in the cycle after its
acceptance, so a read and a write accepted in the same cycle give the value
before the write. BVALID and RVALID rise two cycles after acceptance. At most
one write and one read are outstanding, and a new request is not accepted until
the previous response of its kind has been taken.

The responses are OKAY, SLVERR for a core-side register while the core domain
is in reset, and DECERR for an unmapped address, whose reads return 0. Writes to
read-only registers are ignored with OKAY. Unused bits read 0. A write to a
core-side register answered SLVERR has no effect.

9.2 Map
-------

The register map is given in the following table. Side C marks a core-side
register, which is read through a timed synchronous path from core_clk. Ring
registers exist for r below N_RINGS, and the other addresses are unmapped.

==============  ===================  =====  ======  ==========  =====================================
Address         Name                 Side   Access  Reset       Content
==============  ===================  =====  ======  ==========  =====================================
0x000           ID                   cfg    RO      see below   block identifier
0x004           PARAMS               cfg    RO      N_RINGS     [5:0] N_RINGS
0x008           CTRL                 cfg    RW      0           enables and cut-through mask
0x00C           AM_INTERVAL          cfg    RW      16383       [13:0] blocks between markers, at least 40
0x010           REQUESTER_ID         cfg    RW      0           [15:0] requester ID of every TLP
0x014           PRIO_RING_LO         cfg    RW      0           rings of PCP 0 to 3
0x018           PRIO_RING_HI         cfg    RW      0           rings of PCP 4 to 7
0x020           BLOCK_LOCK           C      RO      0           [19:0] block lock of stream 5N+s
0x024           AM_LOCK              C      RO      0           marker lock and alignment
0x028           LINK_STATUS          C      RO      0           link and credit state
0x02C           NULLIFY_LAT_MAX      C      RO, WC  0           nullify latency monitor
0x040 + 4N      LANE_MAP_N           C      RO      0           logical lanes of lane N's streams
0x100 + 4k      COUNTER_k            C      RO      0           event counter k, 0 to 15
0x400 + 4r      RING_OFFSET_r        C      RO      0           [31:0] current byte offset of ring r
0x800 + 16r     RING_BASE_LO_r       cfg    RW      0           [31:12] base bits 31:12, shadowed
0x804 + 16r     RING_BASE_HI_r       cfg    RW      0           [31:0] base bits 63:32, commits
0x808 + 16r     RING_SIZE_r          cfg    RW      0           [19:0] size in 4 KB pages
0x80C + 16r     RING_CTRL_r          cfg    RW      0           [0] enable
==============  ===================  =====  ======  ==========  =====================================

WC marks a register that a write clears, in revision 1.1 only. ID reads
0x45504201 in revision 1.0 and 0x45504202 in revision 1.1, and NULLIFY_LAT_MAX
is read-only in revision 1.0.

9.3 Fields
----------

The CTRL fields are given in the following table.

=======  =============  ==================================================
Bits     Field          Meaning
=======  =============  ==================================================
0        rx_enable      frames are admitted
1        ct_enable      cut-through is enabled on this port
15:8     ct_prio_mask   bit p enables cut-through for priority p
=======  =============  ==================================================

The PRIO_RING fields are given in the following table.

=======  ====================  ====================
Bits     PRIO_RING_LO          PRIO_RING_HI
=======  ====================  ====================
4:0      ring of PCP 0         ring of PCP 4
12:8     ring of PCP 1         ring of PCP 5
20:16    ring of PCP 2         ring of PCP 6
28:24    ring of PCP 3         ring of PCP 7
=======  ====================  ====================

The status register fields are given in the following table.

================  =======  ==================================================================
Register          Bits     Field
================  =======  ==================================================================
BLOCK_LOCK        19:0     bit 5N+s is the block lock of stream s of lane N
AM_LOCK           19:0     bit 5N+s is the marker lock of stream s of lane N
AM_LOCK           31       deskew is aligned, up to one marker interval before data pass
LINK_STATUS       0        lnk_up has been seen high since the core reset, which alone
                           clears it
LINK_STATUS       1        the link is active
LINK_STATUS       2        a replay is running
LINK_STATUS       3        flit_link_reset is high
LINK_STATUS       15:8     posted header credits in hand
LINK_STATUS       27:16    posted data credits in hand
NULLIFY_LAT_MAX   7:0      largest status-word latency measured, saturating at 255
NULLIFY_LAT_MAX   31:16    number of latencies measured, saturating at 65535
LANE_MAP_N        4:0      logical lane of stream 5N+0
LANE_MAP_N        9:5      logical lane of stream 5N+1
LANE_MAP_N        14:10    logical lane of stream 5N+2
LANE_MAP_N        19:15    logical lane of stream 5N+3
LANE_MAP_N        24:20    logical lane of stream 5N+4
================  =======  ==================================================================

A nullify latency is measured for each cut-through frame whose end word
reaches the segmenter before its status DW has left it, from the cycle in
which the word holding its last FCS byte leaves deskew to the cycle in which
the word carrying its status DW is at the east port. Only the first
transmission of that word counts, so a replay adds no latency. A frame ended
by a decode error in its own blocks is measured from the word that ends it.
Frames cut at the staging input (section 4.3), including every frame ended by
a loss of alignment or a lane reset, have no FCS and are not measured.
Neither are frames whose status DW leaves before their end word (a frame cut
at byte 2,048) or frames discarded by a link drop or cut by a core reset. A LANE_MAP field is valid only while the stream's AM_LOCK
bit is 1.

In revision 1.1, any write to NULLIFY_LAT_MAX clears both of its fields, so
that a new window can be measured without a core reset. The data and the
strobes of the write are ignored, and the write is answered OKAY. The clear
takes effect in the cfg_clk cycle after the write is accepted, which holds two
core_clk cycles, and wins over a latency that completes in either of them. The
first core_clk cycle whose latency is counted again is therefore the cycle in
which BVALID rises. A latency whose FCS left deskew before the clear and whose
status DW reaches the east port after it is counted in the new window with its
whole latency. While the core domain is in reset, the write is answered SLVERR
and has no effect, and the reset itself holds both fields at 0.

The ring base is written through a shadow. A write of RING_BASE_LO_r goes to
the ring's shadow, and a write of RING_BASE_HI_r commits the written high word
together with the shadow. Reads of either return the committed base. Base bits
[11:0] read 0 and are ignored.

9.4 Counters
------------

The 16 counters are 32 bits wide, wrap, and are cleared only by the core reset.
They are listed in the following table.

==  ===============  ==================================================================
k   Name             Counts
==  ===============  ==================================================================
0   FRAMES_RX        frames seen, at their look-ahead start
1   FRAMES_OK        good frames whose last TLP has been sent
2   FRAMES_CT        frames sent as cut-through
3   NULLIFIED        cut-through frames whose last TLP was nullified
4   FCS_ERRORS       admitted frames ending with a bad FCS and no other error
5   LENGTH_ERRORS    admitted frames shorter than 64 or longer than 2,048 bytes
6   DECODE_ERRORS    admitted frames ending by a decode error, alignment loss or reset
7   DROP_RING        frames dropped by the ring check, at their look-ahead start
8   DROP_NOSPACE     frames dropped for lack of staging space, at their look-ahead start
9   DROP_OVERFLOW    admitted frames ended by a full staging buffer
10  DROP_LINK        admitted frames discarded by a link drop
11  TLPS             TLP headers sent, replays excluded
12  FLITS            new flits sent
13  FLITS_REPLAY     flits sent again by a replay
14  NAKS             valid Naks, timer replays excluded
15  ACKNAK_ERRORS    Acks and Naks ignored as invalid
==  ===============  ==================================================================

Every frame increments FRAMES_RX at its look-ahead start, and a frame dropped
at its start increments only its drop counter besides, at the same time. An
admitted frame ends in exactly one of FRAMES_OK, FCS_ERRORS, LENGTH_ERRORS,
DECODE_ERRORS, DROP_OVERFLOW and DROP_LINK, which is counted when the frame
retires, with the precedence of section 4.3. A cut-through frame also
increments FRAMES_CT, unless it was cut at the staging input before it started
a TLP. Once no frame is in progress, FRAMES_RX therefore equals
the sum of those six counters and the two start drops. Every event is counted,
even when several fall on one counter in one cycle. At a link drop, TLPS may
count one header, and FLITS or FLITS_REPLAY one flit, that was cut off inside
the block and never reached the east port.

10 Requests That Meet
=====================

The outcome wherever two requests meet on one address or resource is given in
the following table. Where the order is free, either result is correct and the
testbench must accept both.

==============================================  ===============================================================
Requests                                        Outcome
==============================================  ===============================================================
AXI read and write to one register, accepted    The read returns the value before the write, and the write
in the same cycle                               takes effect.
AXI read accepted after a write to the same     The read returns the written value.
register
Write of RING_BASE_LO_r, then a read of it      The read returns the committed base until RING_BASE_HI_r is
                                                written.
Counter increment in the core cycle in which    The order is free. The read shows the value before or after
a read samples the counter                      the increment, the increment is never lost, and the next read
                                                shows it.
Ack and Nak in one cycle                        Cannot occur, since they share one port.
Ack or Nak and a credit return in one cycle     Both take effect.
Credit return during a stall on credits or on   The credits are added at once. Whether a header that starts in
the window                                      the same cycle can use them is free.
Credit return and a header's consumption in     Both take effect, and neither is lost.
one cycle
Ring table or CTRL write during traffic         Admitted frames keep their copies. A frame admitted in the
                                                cycle in which the write takes effect sees all old or all new
                                                values, and the order is free. Later frames see the new
                                                values. The class uses CTRL as it stands at the look-ahead
                                                start, rx_enable and the ring as they stand at admission.
Ring disabled while its frame is in flight      The frame completes to its slot. The ring's offset goes to 0.
Nak during a committed cut-through frame        The replay starts after the frame's last TLP has been sent.
                                                Only TLPs of committed frames start until then.
Nak during a replay                             The replay restarts from the Nak's N + 1 at the end of a
                                                replayed flit, as given in section 7.2.
Ack during a replay                             The flits are freed, and the running replay is not shortened.
                                                The flits it covers are still resent.
Nak in the middle of a TLP                      The TLP finishes in consecutive slots, idle words fill the open
                                                flit, and the replay starts after its trailer.
Nak naming the newest flit whose trailer has    It only acknowledges, and nothing is replayed.
left the east port
Replay timer expiry during a committed          The timer replay waits for the frame's last TLP, as a Nak
cut-through frame                               does.
Nak while the window is full                    The replay runs, since it needs no window space.
lnk_up falls in mid-TLP                         The flit is abandoned, the frame is discarded and counted in
                                                DROP_LINK, and the first word after link-up is a header.
lnk_up falls in the cycle of an Ack, Nak or     The Ack, Nak or credit return is ignored.
credit return
NULLIFY_LAT_MAX write and a latency that        The clear wins. The latency is not counted and does not set
completes in either core_clk cycle of the       the largest value. A latency that completes in the cycle in
cfg_clk cycle in which the write takes effect   which BVALID rises, or later, is counted in the new window.
(revision 1.1)
NULLIFY_LAT_MAX write and a read of it          The read returns 0 in both fields. Unlike a cfg-side
accepted in the same cycle (revision 1.1)       register, the clear acts in the first core_clk cycle of the
                                                cycle in which the read samples.
Latency that completes in the core cycle in     The order is free, as for a counter. The read shows the value
which a read samples NULLIFY_LAT_MAX            before or after the latency, and the next read shows it.
NULLIFY_LAT_MAX write and the end of a core     The write is answered SLVERR if the core domain is still in
reset (revision 1.1)                            reset in the cycle in which it takes effect, and OKAY
                                                otherwise. Since the core domain leaves reset two to three
                                                cycles after core_rst_n rises, the order is free for a write
                                                accepted within that delay. Both fields read 0 afterwards in
                                                either case.
AXI request and cfg_rst_n                       The reset wins, and the request is not accepted.
AM_INTERVAL write while the lanes are locked    A write that changes the interval applies at once. Every
                                                AM_LOCK bit, AM_LOCK[31] included, drops within a few
                                                cycles, and the lanes relock at the new interval. A write
                                                of the interval in use has no effect. It is written with
                                                CTRL.rx_enable at 0.
==============================================  ===============================================================
