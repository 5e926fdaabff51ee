.. ---------------------------------------------------------------
.. interface.rst    Iguana-SRE ports, formats and registers
.. ---------------------------------------------------------------

==========================
Iguana-SRE interface
==========================

1. Overview
===========

The Iguana-SRE (``iguana_sre``) saves and restores the tag, coherence-state,
replacement and TLB state of one core's 1 MB, 16-way L2 around C6. It has
five port groups: the west array port and the west side band toward the L2
controller, the east stream toward the uncore's save agent, AHB-Lite toward
the fabric, and clocks, resets and scan. This document gives every port,
word format, register and ordering rule that can be observed from outside,
in enough detail to build a testbench from it.

All ports except the AHB-Lite group are synchronous to ``clk_core``. The
AHB-Lite group is synchronous to ``clk_fabric``. The two clocks are
asynchronous to each other.

2. Ports
========

2.1 West array port
-------------------

The west array port reads and writes the L2 tag, replacement, TLB and data
arrays. Requests and read data use valid/ready handshakes. A transfer takes
place in each cycle in which both valid and ready are high at the rising
edge of ``clk_core``. A sender holds valid and its payload unchanged until
the transfer. Read data returns in request order.

The table lists the ports of the west array port.

==========================  =====  =========  ==============================================
Port                        Dir    Width      Description
==========================  =====  =========  ==============================================
west_req_valid              out    1          request valid
west_req_ready              in     1          L2 accepts the request
west_req_write              out    1          1 write, 0 read
west_req_array              out    2          array select (section 3.1)
west_req_index              out    14         beat or line index (section 3.1)
west_wr_data                out    512        write data
west_wr_state               out    2          coherence state of a line write (section 3.5)
west_rd_valid               in     1          read data valid
west_rd_ready               out    1          engine accepts read data
west_rd_data                in     512        read data
==========================  =====  =========  ==============================================

2.2 West side band
------------------

The side band carries early demand misses from the L2 controller during a
restore. Each accepted miss gets exactly one answer, exactly three cycles
after the cycle in which it was accepted. Answers come in acceptance order
and have no ready signal. ``west_miss_ready`` is low only while the
``clk_core`` logic is in reset (section 6.1). A reset of ``clk_core`` cancels
the answer of every access whose answer is not given before the engine's
reset takes effect. The L2 controller, reset by the same ``rst_core_n``, does
not wait for these answers.

The table lists the side-band ports.

==========================  =====  =========  ==============================================
Port                        Dir    Width      Description
==========================  =====  =========  ==============================================
west_miss_valid             in     1          demand access to a set
west_miss_ready             out    1          engine accepts the access
west_miss_set               in     10         set index
west_miss_answer_valid      out    1          answer valid, one cycle per answer
west_miss_answer_restored   out    1          1 restored, 0 not restored
==========================  =====  =========  ==============================================

2.3 East stream
---------------

The east stream carries save words to the save agent (transmit, ``east_tx``)
and back (receive, ``east_rx``). Both directions use valid/ready handshakes
with the same rule as the west port. Each transfer carries one 288-bit east
word and the fields ``kind``, ``address``, ``tag`` and ``state``.

The table lists the east ports. The receive side has the same fields in the
opposite direction.

==========================  =====  =========  ==============================================
Port                        Dir    Width      Description
==========================  =====  =========  ==============================================
east_tx_valid               out    1          transmit word valid
east_tx_ready               in     1          save agent accepts the word
east_tx_data                out    288        four save words with check bits (section 3.4)
east_tx_kind                out    3          transfer kind (section 3.6)
east_tx_address             out    16         address field (section 3.6)
east_tx_tag                 out    8          refill tag
east_tx_state               out    2          saved coherence state of a refill request
east_rx_valid               in     1          receive word valid
east_rx_ready               out    1          engine accepts the word
east_rx_data                in     288        four save words with check bits
east_rx_kind                in     3          transfer kind
east_rx_address             in     16         address field
east_rx_tag                 in     8          refill tag
east_rx_state               in     2          granted coherence state of refill data
==========================  =====  =========  ==============================================

2.4 AHB-Lite
------------

The AHB-Lite port is a subordinate on ``clk_fabric``. Only 32-bit word
accesses are defined. ``ahb_hresp`` is always OKAY (0). ``ahb_hreadyout`` is
high while ``rst_fabric_n`` is low, as AHB-Lite requires.

The table lists the AHB-Lite ports.

==========================  =====  =========  ==============================================
Port                        Dir    Width      Description
==========================  =====  =========  ==============================================
ahb_hsel                    in     1          subordinate select
ahb_haddr                   in     8          byte address; bits 1:0 ignored
ahb_htrans                  in     2          transfer type; NONSEQ and SEQ start a transfer
ahb_hwrite                  in     1          1 write
ahb_hsize                   in     3          transfer size; only 3'b010 is defined
ahb_hwdata                  in     32         write data, in the data phase
ahb_hready                  in     1          previous transfer complete on the bus
ahb_hrdata                  out    32         read data
ahb_hreadyout               out    1          subordinate ready
ahb_hresp                   out    1          response, always 0
ahb_irq                     out    1          interrupt, level, active high
==========================  =====  =========  ==============================================

2.5 Clocks, resets and scan
---------------------------

The table lists the clock, reset and scan ports.

==========================  =====  =========  ==============================================
Port                        Dir    Width      Description
==========================  =====  =========  ==============================================
clk_core                    in     1          core clock, 1,176 ps
clk_fabric                  in     1          fabric clock, 2,000 ps
rst_core_n                  in     1          core reset, active low, asynchronous assertion
rst_fabric_n                in     1          fabric HRESETn, active low
scan_en                     in     1          scan shift enable, 0 in functional mode
scan_in                     in     8          scan chain inputs
scan_out                    out    8          scan chain outputs
==========================  =====  =========  ==============================================

3. Formats
==========

3.1 Arrays and indices
----------------------

``west_req_array`` selects one of four arrays, and ``west_req_index`` gives
the beat or line within it. Every transfer on the west port is one 512-bit
beat.

The table gives the arrays.

=====  ===========  ==========================  ===========================================================
Code   Array        Index                       Beat contents
=====  ===========  ==========================  ===========================================================
0      tag          set (bits 9:0), 0 to 1023   16 tag entries of 32 bits, way w in bits 32w+31:32w
1      replacement  beat, 0 to 31               32 fields of 16 bits, set 32b+k in bits 16k+15:16k
2      TLB          beat, 0 to 255              8 TLB entries of 64 bits, entry e in bits 64e+63:64e
3      data         {set, way}                  one 64-byte line
=====  ===========  ==========================  ===========================================================

Index bits above those that an array uses are zero.

3.2 Entries
-----------

A tag entry holds the coherence state in bits 31:30 (0 Invalid, 1 Shared,
2 Exclusive, 3 Modified) and the tag and other L2 fields in bits 29:0. The
engine treats bits 29:0 as opaque. An entry is valid when its state is not
Invalid, and dirty when its state is Modified.

A TLB entry is valid when bit 63 is 1. The other bits are opaque.

Replacement fields have no valid bit and are always kept.

3.3 Tokens and ring words
-------------------------

The compactor turns each image beat (a set image) into 32-bit tokens and
packs them into 256-bit ring words. A ring word holds eight token lanes,
lane l in bits 32l+31:32l, filled from lane 0 upward.

Tag beats give one token for each valid entry, equal to the entry, and one
run token for each maximal run of invalid entries. A run token has bits
31:30 equal to 0, the run length (1 to 16) in bits 4:0 and zeros elsewhere.

TLB beats give two tokens for each valid entry (bits 31:0, then bits 63:32)
and two tokens for each maximal run of invalid entries: first the run length
counted in lanes (2 to 16, twice the entry count) in bits 4:0, then a zero
lane. TLB tokens therefore always start on an even lane.

Replacement beats give their 16 lanes unchanged, in order.

Runs end at the boundary of each beat. Every token of a beat is kept in way
order.

The packer places tokens by these rules:

1. A ring word holds tokens of at most two beats.
2. The tokens of one beat span at most two ring words. A beat whose tokens
   would reach a third word starts on a new word.
3. A word is closed when it is full, when it holds tokens of two beats, when
   no beat enters the packer in the following cycle, or before the first
   beat of another array.
4. Unused lanes of a closed word are zero. A zero lane is a padding token
   and counts zero entries.

The word contents therefore depend on the arrival timing of beats. Any
stream that keeps these rules is a valid image stream, and the engine
restores any valid image stream.

The save stream holds, in this order: the 1,024 tag beats (sets 0 to 1023),
the 32 replacement beats and the 256 TLB beats. The restore stream is the
same stream returned unchanged.

On restore, the expander rebuilds each beat from its tokens. A valid token
gives its entry or lanes back. A run token gives that many invalid entries,
which are written as zero lanes. A padding lane gives nothing. A tag or TLB
beat is complete when its tokens count 16 lanes.

3.4 Save words and SEC-DED
--------------------------

An east word holds four save words. Save word k carries data bits
64k+63:64k of the 256-bit payload in ``data`` bits 72k+63:72k, and its eight
check bits in bits 72k+71:72k+64.

Each save word uses a (72,64) Hsiao code. Column ``c(i)`` for data bit i is
the i-th eight-bit value of this list: the 56 values with three ones in
ascending order, followed by the first eight values with five ones in
ascending order. Check bit j is the XOR of every data bit i for which bit j
of c(i) is 1. The syndrome is the XOR of the received check bits with those
recomputed from the received data.

The table gives the decoder's action for each syndrome.

==============================  ==================================================
Syndrome                        Action
==============================  ==================================================
zero                            no error
equal to c(i)                   data bit i is inverted (corrected)
one bit set                     check bit error; data is correct (corrected)
any other value                 uncorrectable
==============================  ==================================================

Every east word of every kind carries these codes. Words of kinds without
data carry zero data and zero check bits.

3.5 Line writes and granted state
---------------------------------

A write to the data array writes one line and sets the coherence state of
that way's tag entry to ``west_wr_state``. A state of Invalid marks the way
invalid; the line data is then not used. On other writes
``west_wr_state`` is zero and has no meaning.

3.6 East kinds
--------------

``kind`` gives the meaning of each east transfer. ``address`` and ``tag``
are zero where the table gives no use.

The table lists the kinds.

=====  ============  =====  ==========================================  ==============================
Kind   Name          Dir    address                                     tag, state
=====  ============  =====  ==========================================  ==============================
0      IMAGE         both   tx: word count in the stream, from 0        none
                            rx: ignored
1      LINE          tx     {1'b0, set, way, half}                      none
2      REFILL_REQ    tx     {1'b0, set, way, 1'b0}                      tag: refill tag; state: saved state
3      REFILL_DATA   rx     bit 0: half                                 tag: refill tag; state: granted state
4      FLUSH_REQ     tx     none                                        none
5      FLUSH_ACK     rx     none                                        none
6      RESTORE_REQ   tx     none                                        none
7      IMAGE_END     both   none                                        none
=====  ============  =====  ==========================================  ==============================

A dirty line is sent as two LINE words, half 0 (line bits 255:0) and then
half 1, in consecutive transfers. Refill data returns as two REFILL_DATA
words with the same tag, half 0 and half 1, in either order and possibly
apart. Both halves carry the same granted state. A received word of a kind
that the engine does not expect in its phase is discarded.

A refill tag names the line of the line buffer that holds the refill and
counts the earlier uses of that line. The table gives its fields.

=====  ==========  ===================================================================
Bits   Field       Meaning
=====  ==========  ===================================================================
5:0    line        line-buffer line of the refill, 0 to 63
7:6    generation  earlier refills on the same line since the last reset of
                   ``clk_core``, modulo 4
=====  ==========  ===================================================================

The first refill on each line after a reset of ``clk_core`` therefore carries a
tag from 0 to 63.

4. Operation
============

4.1 Commands
------------

Software starts each operation with a write to COMMAND. The table lists the
commands. A command is accepted only while STATUS.phase is IDLE; in any
other phase it is rejected and sets IRQ_STATUS.rejected, and nothing else
changes.

==========  ============================================================================
Command     Effect
==========  ============================================================================
SAVE        save walk: images and dirty lines east, then IMAGE_END; DONE on the last transfer
RESTORE     RESTORE_REQ east, image restore, refill walk; DONE once every set is restored
RELEASE     marks every set restored without a restore (a cold start); DONE at once
==========  ============================================================================

4.2 Save
--------

The engine reads the tag beats of sets 0 to 1023 in order, then the 32
replacement beats and the 256 TLB beats, and sends the image stream east as
IMAGE words followed by one IMAGE_END. For each tag beat it reads the line
of every Modified way and sends it east as two LINE words. Line reads follow
their tag beat and may interleave with later tag reads. The relative order
of IMAGE and LINE words is free. IMAGE_END follows the last IMAGE word and
the last LINE word.

4.3 Restore
-----------

After RESTORE the engine sends RESTORE_REQ. The save agent then returns the
image stream and IMAGE_END. It sends no IMAGE word after IMAGE_END until
it receives the next RESTORE_REQ. The engine writes each rebuilt beat west,
tag beats first, with invalid entries as zero. Every set then waits for
refill.

The refill walk follows the image phase. It takes promoted sets first and
then sets in ascending order, skipping every set that is already issued.
Queued sets are taken in queue order, and a set that joins an empty queue is
taken no later than the walk's next pick after its answer. For each set the
walk marks the set issued in the cycle in which it picks the set, before the
read-back of its tag beat, then reads the tag beat back and sends one
REFILL_REQ for each valid way, with the entry's state as the saved state.
The REFILL_REQs of one set are sent in ascending way order with no request
of another set between them, and sets follow in pick order.

Each set has three states in turn: waiting, issued and restored. A set is
restored once the walk has sent a REFILL_REQ for every valid way of the set
and the west writes of all of these lines have been accepted, or, when it
has no valid way, once its read-back beat has passed request issue, after
the requests of the sets picked before it. A set is never restored before
its read-back beat has passed request issue, even when none of its refills
is in flight. Refill tags run from 0 to 255, and at most 64 refills are in
flight, one for each line of the line buffer. A tag is free again once its
line has been written west.

The walk holds up to 16 sets at a time, each from the cycle in which it is
picked until it is restored. While it holds fewer than 16 sets and no refill
request waits for a free tag, it picks the next set without waiting for a
restore. With refill data held back, fewer than 64 refills in flight and at
least 16 sets left to refill, the walk therefore comes to rest holding 16 sets.

When both halves of a refill have arrived, the engine writes the line west
with ``west_wr_state`` equal to the granted state. The save agent grants
Invalid ("not held") when another core has taken the line during C6, and
Shared when the line is now shared.

4.4 Side band and scoreboard
----------------------------

From the start of a restore until every set is restored, the L2 sends every
demand access on the side band, tag hits included, and uses a set only
after a "restored" answer for it. The answer is "restored" when the last
refill write of the set was accepted at least two cycles before the cycle in
which the access was accepted, and "not restored" when that write was
accepted in or after that cycle. In the cycle between, either answer can be
given.

A miss to a waiting set that is not already in the promotion queue joins the
queue, which holds eight sets. When the queue is full, the set is not queued;
its answer is still "not restored". A miss in the image phase may queue a
set, and the refill walk takes queued sets first once the image phase ends.
A reset of ``clk_core``, RELEASE and the end of a scrub empty the queue.
RESTORE keeps it. A set is never refilled twice.

After a reset of ``clk_core`` every set is waiting. RELEASE and a completed
restore make every set restored. RESTORE makes every set waiting.

4.5 Errors
----------

A single-bit error in any received save word is corrected and counted in
CORRECTED. An uncorrectable error is counted in UNCORRECT and sets
IRQ_STATUS.ecc_error. Both counters count every received word, discarded
ones included. A word is counted when it leaves correction, which can wait
while the ring or the west port is full. The outcome of an uncorrectable
error depends on the kind:

* IMAGE word: the engine stops writing images, accepts and discards image
  words up to IMAGE_END, then writes every tag, replacement and TLB beat as
  zero (the scrub phase), marks every set restored and ends the command
  with DONE. Dirty data was already written back at the save.
* REFILL_DATA word: the line is written with state Invalid.

A word of any other kind, or a word that is discarded, is only counted and
reported.

4.6 Flush after a core reset
----------------------------

After ``rst_core_n`` the engine's first east transfer is FLUSH_REQ, and
STATUS.phase is FLUSH. Until FLUSH_ACK arrives, every received word is
accepted and discarded. The save agent sends FLUSH_ACK after every
REFILL_DATA of tags issued before the reset, and sends no image word until
it receives RESTORE_REQ. The phase then becomes IDLE.

FLUSH_REQ ends any image stream in progress. The save agent sends no IMAGE
or IMAGE_END word after FLUSH_REQ until it receives a later RESTORE_REQ. It
answers every FLUSH_REQ with one FLUSH_ACK, in order, and sends every
FLUSH_ACK that it owes before the first word of a following image stream. A
FLUSH_ACK received outside the flush is discarded. The granted state of a
refill is fixed when the agent sends the first half, and grants made before
a FLUSH_REQ lapse.

5. Registers
============

5.1 Map
-------

Registers are 32 bits wide at word addresses. Unmapped addresses read as
zero and ignore writes. Reserved bits read as zero. STATUS and the counters
are copies of ``clk_core`` state that are refreshed continuously; a change is
visible within 32 ``clk_fabric`` cycles.

The table gives the register map.

=======  ============  =====  ============================================================
Offset   Name          Type   Contents
=======  ============  =====  ============================================================
0x00     ID            RO     0x5352_4501
0x04     COMMAND       WO     bit 0 SAVE, bit 1 RESTORE, bit 2 RELEASE; reads as zero
0x08     STATUS        RO     see section 5.2
0x0C     IRQ_STATUS    W1C    bit 0 done, bit 1 ecc_error, bit 2 rejected, bit 3 core_reset
0x10     IRQ_ENABLE    RW     same bits as IRQ_STATUS; reset 0
0x14     SAVE_WORDS    RO     east IMAGE and LINE words of the last save, bits 15:0,
                              cleared when SAVE starts, counting as it runs
0x18     DIRTY_LINES   RO     dirty lines of the last save, bits 15:0, cleared when SAVE
                              starts, counting as it runs
0x1C     REFILLS       RO     refill requests of the last restore, bits 15:0, cleared
                              when RESTORE starts, counting as it runs
0x20     CORRECTED     RO     corrected save words since the last reset of ``clk_core``,
                              saturating, bits 15:0
0x24     UNCORRECT     RO     uncorrectable save words since the last reset of
                              ``clk_core``, saturating, bits 15:0
0x28     MISSES        RO     side-band accesses answered since the last reset of
                              ``clk_core``, saturating, bits 15:0
0x2C     PROMOTIONS    RO     sets queued for promotion since the last reset of
                              ``clk_core``, saturating, bits 15:0
=======  ============  =====  ============================================================

``ahb_irq`` is registered and follows IRQ_STATUS and IRQ_ENABLE one
``clk_fabric`` cycle later. It is high while any bit is set in both.
IRQ_STATUS.done, ecc_error and rejected are set with the STATUS copy that
follows the event, one ``clk_fabric`` cycle after STATUS shows it.
IRQ_STATUS.core_reset is set within 8 ``clk_fabric`` cycles of ``rst_core_n``
falling.

A COMMAND write with exactly one of bits 2:0 set starts a command crossing.
Other values are ignored. A COMMAND write while STATUS.pending is 1, or
directly behind a COMMAND write that starts a crossing, holds
``ahb_hreadyout`` low in its data phase until the earlier command has
crossed. Every other transfer completes with no wait state.

5.2 STATUS
----------

The table gives the STATUS fields.

=======  ============  =============================================================
Bits     Field         Meaning
=======  ============  =============================================================
2:0      phase         0 IDLE, 1 FLUSH, 2 SAVE, 3 IMAGE, 4 REFILL, 5 SCRUB
3        all_restored  every set is restored
4        pending       a command is crossing to ``clk_core``
5        image_error   set by an uncorrectable image word, cleared when RESTORE
                       starts and by a reset of ``clk_core``
26:16    restored      count of restored sets, 0 to 1024
=======  ============  =============================================================

6. Resets
=========

6.1 Core reset
--------------

``rst_core_n`` is asserted asynchronously and released synchronously inside
the engine through three flip-flops. It must stay low for at least 16
``clk_core`` cycles and 8 ``clk_fabric`` cycles, with both clocks running.
While the engine's reset is active, ``west_rd_ready``, ``east_rx_ready`` and
``west_miss_ready`` are low, and ``west_req_valid``, ``east_tx_valid`` and
``west_miss_answer_valid`` are low. The ready outputs fall one cycle before
the rest of the ``clk_core`` logic enters reset and rise one cycle after it
leaves, so no transfer is accepted that the reset then discards. The ready
outputs are low after the fourth rising ``clk_core`` edge at which
``rst_core_n`` is low, and the valid outputs one edge later. After release
the ready outputs are high after the fifth rising edge at which
``rst_core_n`` is high.

A reset of ``clk_core`` alone ends any operation, clears both set maps to
waiting, frees every refill tag and starts the flush of section 4.6. The
fabric side sets IRQ_STATUS.core_reset on every core reset that it sees
(section 6.2 gives the exception), drops a command still crossing and
clears STATUS.pending. IRQ_STATUS and IRQ_ENABLE keep their values. The
counters, SAVE_WORDS, DIRTY_LINES and REFILLS restart at zero. A done,
ecc_error or rejected event that has not reached ``clk_fabric`` when the
engine's reset takes effect is lost, and core_reset reports the reset.

6.2 Fabric reset
----------------

``rst_fabric_n`` is the fabric's HRESETn. It may be asserted asynchronously
and is released on a ``clk_fabric`` edge. It must stay low for at least 4
``clk_fabric`` cycles. The AHB-Lite subordinate uses it directly, so a
transfer in the first cycle after its release completes normally.

A reset of ``clk_fabric`` alone resets IRQ_STATUS, IRQ_ENABLE and the copies
of STATUS and the counters. A running operation continues. A command still
crossing is either executed once or not at all; software can tell which from
STATUS.

While ``rst_fabric_n`` is low the fabric side takes the core as not running.
A core reset that has already reached ``clk_fabric`` through its synchroniser
when ``rst_fabric_n`` is released is therefore not reported in
IRQ_STATUS.core_reset, and a COMMAND written before that core reset ends
waits with STATUS.pending set and crosses once the core has left reset.

7. Ordering
===========

Where requests meet on one address or resource, the outcome is as follows.

=======================================================  ================================================
Case                                                     Outcome
=======================================================  ================================================
miss and refill walk on one set                          a waiting set is queued once; the walk or the
                                                         queue issues it once; the answer follows
                                                         section 4.4
miss in the same cycle as the set's last refill write    "not restored"
miss one cycle after the set's last refill write         either answer; "restored" from two cycles after
                                                         the write
set whose refills wait for a free tag                    not restored, even with no refill in flight
two misses to one set                                    the set is queued at most once
miss and RELEASE or the end of a scrub                   order free; a set so queued is picked first at
                                                         the next RESTORE
COMMAND during an operation                              rejected, IRQ_STATUS.rejected
COMMAND while one is crossing                            waits, ``ahb_hreadyout`` low
refill data against a flush                              discarded until FLUSH_ACK
ring full                                                the compactor or expander stalls; no word is lost
image word and line word ready together                  image word first
two refill halves of different tags                      order free
=======================================================  ================================================
