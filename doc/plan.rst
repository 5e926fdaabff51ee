.. ---------------------------------------------------------------
.. plan.rst    Iguana-SRE specification and implementation plan
.. ---------------------------------------------------------------

=============================
Iguana-SRE specification
=============================

1. Design
=========

The Iguana-SRE saves and restores the tag, coherence-state, replacement and
TLB state of one core's 1 MB, 16-way L2 (1,024 sets of 64-byte lines) around
the C6 power state. One engine sits beside each core's L2, and the processor
has 96 of them. On C6 entry the engine walks the L2 and the L2 TLB through
the west array port, writes dirty lines back east, and streams compacted
images of the arrays to the uncore's retained save area over the east port.
On wake it writes the images back, refills every valid line in the
background and answers the L2's early demand accesses from a 1,024-bit
restored-set scoreboard.

The block ``iguana_sre`` is hardened as one flat level on ASAP7 with seven
SRAM macros. There is no hardened partition, so flat timing of the routed
block is the sign-off timing, and no timing budget is shared out between
levels. Everything seen at the ports and registers is given in the
Iguana-SRE interface document, which is part of this specification.

The table gives the targets of the specification.

=====================================  ==================================================
Target                                 Value
=====================================  ==================================================
clk_core                               850 MHz (1,176 ps) at SS, 0.63 V, 100 C, with OCV
clk_fabric                             500 MHz (2,000 ps), asynchronous to clk_core
scan shift                             100 MHz (10,000 ps) on both clocks
setup and hold uncertainty             35 ps and 8 ps
port budgets                           west 470 ps, east 590 ps, AHB-Lite 1.0 ns
outline                                rectangle, height 1.3 x width
starting utilisation                   48% after macro halos
signal layers                          M1 to M7 (M8 and M9 carry power only)
static IR drop                         3% per rail
SLVT share                             at most 25% of cells
save and restore latency               at most 10 cycles each
east utilisation on save               at least 0.95 words per cycle
compactor intake                       at least 0.9 x LANES / 16 set images per cycle
=====================================  ==================================================

2. Units
========

Each unit is one module of the top. Memories, clock gates and synchronisers
sit behind wrappers (``sre_sram_64x256``, ``sre_sram_256x64``,
``sre_clock_gate``, ``sre_sync``, ``sre_reset_sync``).

The table lists the units.

===================  =======================================================  ==========
Unit                 Function                                                 Clock
===================  =======================================================  ==========
sre_west_port        array request, read and write data registers, side band  clk_core
sre_walk             save walk, image restore, refill walk, scrub, flush      clk_core
sre_scoreboard       restored and issued maps, miss answers, promotion queue  clk_core
sre_compactor        entry valid mask, prefix counts, steering, packer        clk_core
sre_expander         token window, run expansion, prefix counts, steering     clk_core
sre_ring             four-word FIFO and 256-word overflow store               clk_core
sre_line_buffer      64 lines of 512 bits, dirty lines and refill data        clk_core
sre_refill           pending refill table, refill tags, in-flight sets        clk_core
sre_ecc_encode       (72,64) Hsiao check bits                                 clk_core
sre_ecc_decode       (72,64) Hsiao syndrome and correction                    clk_core
sre_east_port        transmit arbitration, receive dispatch                   clk_core
sre_ahb_regs         AHB-Lite subordinate, registers, interrupt               clk_fabric
sre_handshake        command and status crossing                              both
===================  =======================================================  ==========

The compactor and expander handle 16 lanes of 32 bits, one 512-bit beat per
cycle. LANES is fixed at 16. At 8 lanes each beat takes two passes, and a
word holding two empty tag beats would reach its west write in cycle 11 on
restore and its east word in cycle 11 on save, so both latency bounds of
section 5 would fail before any wire stage is used.

3. Images and tokens
====================

The images, their order and the token formats are specified in the interface
document, section 3. This section gives the reasons and the sizes.

A tag beat holds the 16 ways of one set, 32 bits each. A TLB beat holds 8
entries of 64 bits, two lanes each, so 2,048 TLB entries take 256 beats. The
replacement image (1,024 sets of 16 bits) takes 32 beats. A save therefore
reads 1,024 + 32 + 256 = 1,312 beats, and an uncompressed save sends 2,624
ring words east, plus two words for each dirty line.

Run tokens never replace fewer entries than their own lanes, so an image
never grows. Every run ends at its beat boundary, so the tokens of a beat
depend on that beat alone. The packer closes a word once it holds tokens of
two beats or when no beat follows in the next cycle, and the tokens of a
beat never span more than two words. Without these rules an empty set
followed by a hundred further empty sets would hold its first east word for
about a hundred cycles, and eight one-token sets would hold a word for eight
cycles, which breaks both latency bounds. The cost is compression: an empty
tag image takes 512 words instead of 128, against 2,048 uncompressed.

4. Memories
===========

All seven macros are the kit's. Every macro is single-port, so each sees at
most one access per cycle. The kit ships typical views only, so the macros
take a 10% timing derate, and timing figures through them are estimates.
``fakeram7_64x256`` ships only an empty stub, so the project writes the
behavioural model of both macro types.

The table gives each instance and its use.

=============================================  ================  =========  ==============================  ========
Instance                                       Macro             Words      Use                             IR power
=============================================  ================  =========  ==============================  ========
u_line_buffer.u_ram_low, u_ram_high            fakeram7_64x256   64 x 256   halves of 64 lines              4 mW
u_ring.u_ram_0 to u_ram_3                      fakeram_256x64    256 x 64   one save-word lane each         3 mW
u_refill.u_ram                                 fakeram_256x64    256 x 64   pending refill addresses        3 mW
=============================================  ================  =========  ==============================  ========

The ring cannot be written and read in one cycle, so it serves as an
overflow store behind a four-word flip-flop FIFO. Words enter the FIFO, which
feeds the next stage at one word a cycle. Words are written into the macros
only while the FIFO is full. While the macros hold words they are read into
the FIFO at one word a cycle and the producer is held. With the consumer
ready the macros stay empty and one word passes every cycle. Used as a pure
overflow store, an uncompressed save would send two words every three cycles
(0.67 per cycle).

The line buffer reaches two cycles per line by staggering its two halves, so
that each macro sees one write and one read in every two cycles. The pending
refill table sees one write at request and one read at data return.

5. Pipeline and latency
=======================

Both 10-cycle bounds are measured with the ring empty and both ports ready.
The save bound runs from the cycle a west set image is accepted to the cycle
its first east word is valid. The restore bound runs from the cycle the east
word that carries a set image's first token is accepted to the cycle that
set's west write is valid. A set image whose tokens span two words is
measured with both words accepted in consecutive cycles.

The bounds are checked at the ports, so the ring is taken as empty for a
beat when the port in front of the beat's path was never busy for more than
two cycles in a row from nine cycles before the beat's acceptance to the
cycle before its result, and the port was idle for two cycles in a row since
its last busy run of three, and was never held by its ready. A longer busy
run shows that words queued. A queue can also last without one, because the
port sends two words in three cycles while the ring macros hold words
(section 4), and beats whose tokens span two words halve the west write
rate. Beats that met a queue are not counted against the bound.

The table gives the stage budget of each path.

=====  ====================================  ========================================
Cycle  Save path                             Restore path
=====  ====================================  ========================================
0      west read data accepted               east word accepted
1      west read data register               east receive register
2      compactor intake register             syndrome register
3      slot assignment                       correction register, ring bypass
4      steering                              token window and weights
5      packer                                prefix count of weights
6      ring word register, ring bypass       steering
7      ECC encode register                   beat register
8      east transmit register valid          west write register valid
=====  ====================================  ========================================

The word-closing rule adds at most one cycle on save, and the second beat of
a word is written one cycle after the first on restore, so each bound comes
to 9 cycles and leaves one spare cycle for a wire stage. The intake register
in front of the compactor, added after run place-3 to cut the compactor's
ready from the west read queue, takes that spare cycle on the save path.

Every data and valid port is registered next to its pin. A ready input
cannot be registered without losing a word, so each ready input drives only
the hold enable of its channel's output register, through a buffer tree, and
each channel has a one-word skid buffer. East leaves about 515 ps for that
tree (1,176 ps less the 590 ps budget, uncertainty and setup) and west about
635 ps.

6. Clocks, resets and modes
===========================

6.1 Clocks and modes
--------------------

The SDC names each clock after its port. The modes are ``func`` and
``shift``. The table gives the periods.

==========  ==========  ==========  ==========
Clock       Port        func        shift
==========  ==========  ==========  ==========
clk_core    clk_core    1,176 ps    10,000 ps
clk_fabric  clk_fabric  2,000 ps    10,000 ps
==========  ==========  ==========  ==========

The two clocks are asynchronous. Every crossing and asynchronous input is
bounded by set_max_delay of 1,176 ps with hold removed, so that a
synchroniser's input is never slower than one core cycle. Clock gates are
ICG cells behind ``sre_clock_gate``, one for each unit's pipeline enable,
with the test enable on ``scan_en`` and the enable forced on while the
synchronised reset is asserted.

6.2 Crossings
-------------

The table lists the crossings.

=================================  ===================  =============================================
Signal                             Direction            Scheme
=================================  ===================  =============================================
rst_core_n                         input to clk_core    three-stage reset synchroniser
rst_core_n                         input to clk_fabric  two-stage synchroniser (core reset seen by AHB side)
rst_fabric_n                       input to clk_core    two-stage synchroniser
command request, acknowledge       both                 two-stage synchronisers, four-phase handshake
command value                      fabric to core       held while the request is high (qualified)
status request, acknowledge        both                 two-stage synchronisers, four-phase handshake
status copy                        core to fabric       held while the request is high (qualified)
=================================  ===================  =============================================

6.3 Resets
----------

Flip-flops use synchronous resets, because ASAP7 has no scan flip-flop with
an asynchronous reset. The one exception is the flip-flop of
``ahb_hreadyout`` (below). ``rst_core_n`` is shared with the L2 controller. It is
synchronised into ``clk_core`` by three flip-flops. The ready flip-flops of
the west and east ports take an early reset that asserts one cycle before
the domain reset and releases one cycle after it, so that no port accepts a
transfer that the reset then discards. While the domain reset is asserted
every clock-gate enable is forced on, so every gated flip-flop sees edges in
reset.

The minimum length of ``rst_core_n`` is 16 ``clk_core`` cycles and 8
``clk_fabric`` cycles. Three cycles pass the synchroniser and the early
reset takes one more, so the domain reset lasts at least 12 cycles, more
than the deepest pipeline (8 stages) and the skid buffers. The fabric side
sees the core reset through a two-stage synchroniser and must drop its
command request before the core leaves reset, which takes at most 4
``clk_fabric`` cycles, and the core must then see the request low, which 8
``clk_fabric`` cycles cover with margin.

``rst_fabric_n`` is the fabric's HRESETn. It is released on a ``clk_fabric``
edge and ``sre_ahb_regs`` uses it directly, so a transfer in the first cycle
after release completes. ``ahb_hreadyout`` is high from the assertion of
``rst_fabric_n``, as AHB-Lite requires, so its flip-flop is the kit's
DFFASRHQNx1 with ``rst_fabric_n`` on its asynchronous reset. Its release is
timed as a recovery and removal check against ``clk_fabric`` within the
port's budget. Its minimum length is 4 ``clk_fabric`` cycles, which covers the
two-stage synchroniser into ``clk_core`` (3 core cycles) with margin.

``rst_fabric_n`` also clears the fabric side's copy of the core's running
state to not running. A fabric reset alone therefore never reports a core
reset, and a core reset still in progress at its release is not reported
either.

What a reset of one domain alone does to the handshake and the ports is
specified in the interface document, section 6.

6.4 Scan
--------

Full scan: every flip-flop is replaced by SDFH and stitched by location,
except the ``ahb_hreadyout`` flip-flop, which has no scan twin in the kit
and stays off the chains.
Chains 0 to 6 hold ``clk_core`` flip-flops and chain 7 holds ``clk_fabric``
ones, so no chain mixes clocks and no lockup latch is needed. SDFH has only
an inverted output, so every chain inverts at each stage. No chain ends on
a synchroniser's first stage.

7. Floorplan
============

7.1 Sizes
---------

The synthesised netlist of commit 0b6c109 holds 114,668 cells. After scan
replacement the floorplan script counts about 15,800 um2 of standard cells.
The seven macros with their 2.5 um halos take 9,067 um2. At 48% of the core
less the halos, the core is 180.0 x 234.0 um (ratio 1.30, 42,119 um2). The
floorplan script computes these figures from the netlist at every run, so
they follow the RTL. The planned size was about 50,000 cells and 8,600 um2;
the design is about 2.3 times that, because LANES is fixed at 16 and the
compactor, expander, ring FIFOs, port queues and the two 1,024-bit set maps
hold 19,300 flip-flops.

The ring macros (16.72 x 42.0 um) stand as two back-to-back pairs at the
north end of the core, about x = 61 um to 95 um in run place-3, 84 um tall,
less than half the core height. The refill macro stands at the north edge at x = 114 um.
The two line-buffer macros (33.25 x 46.8 um) stand back to back at the south
edge from x = 61 um to 128 um. The corridor between the clusters is about
100 um tall and carries every west-to-east route outside the macros.

7.2 Zones
---------

The floorplan follows the data flow from the west pins through the
compactor to the ring and the east pins, and back. Section 7.1 derives the
sizes from the first placed netlist. Macros block M1 to M4, and M6 is the
only horizontal signal layer above them, so no macro group may form a wall
across the core. The macros therefore stand in clusters no taller than
about half the core, with a corridor between them that carries west-to-east
routes and cells on every layer.

The table gives the zones.

===============  ==========================================  ===================================================
Zone             Place                                       Holds
===============  ==========================================  ===================================================
West             west edge, full height                      west port registers, compactor, expander, walk, scoreboard
Ring cluster     north, east of the west zone                four ring macros as two back-to-back pairs
Refill macro     north edge, east of the ring cluster        pending refill table
Line buffer      south edge                                  the two line-buffer macros back to back
Corridor         between the clusters                        ring and line-buffer interface, west-to-east routes
East             east edge, full height                      ECC, east port registers, AHB registers at the north end
===============  ==========================================  ===================================================

West read and write data bits are interleaved by index along the west edge,
and east transmit and receive data by save word along the east edge. AHB,
clocks and scan sit on the north edge over open core area. The pin order
files for the L2 and uncore neighbours are written by the script that places
the pins.

The west edge carries 1,061 pins and the east edge 638, all on M4, spread
evenly along the edge on free tracks. Pin order files for the neighbours are written into
the build folder and the hand-off views.

8. Power grid
=============

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1
rails, M5 and M6 straps, and M7, M8 and M9 straps, with the M9 straps as the
block's supply pins. Macro supply pins on M4 join M5 straps across each
macro. M6 straps stay off the macros except where the macro grid needs them,
to leave M6 for signals. Static IR drop at the workload's power must stay
within 3% per rail, with 4 mW for each fakeram7_64x256 and 3 mW for each
fakeram_256x64. The block is flat, so the whole 3% belongs to this level.

9. Approved cells
=================

The product's yield team restricted the cells. ``scripts/approved_cells.tcl``
builds the list from the installed kit at every build. It removes every cell
whose drive strength is fractional (xp33, xp5, x1p5 and the like), every
AND-OR and OR-AND cell of the 33 and 333 families at any drive, and every
latch. It keeps the ICG clock gates of integer drive, and the tap, filler
and decap cells. The list binds synthesis, clock-tree, hold and repair
buffers. ``scripts/cell_report.tcl`` counts instances outside the list and
the SLVT share on the final routed netlist.

10. Sign-off
============

Sign-off is the installed ``signoff`` command, configured in
``signoff/iguana_sre.toml``, which includes the locked limits. The bench top
is ``iguana_sre_tb``. Its run ``test=workload`` prints the figures that the
locked goals read. The block has one level, so flat timing of the routed
database is the sign-off timing.

Port budgets count from the mean clock arrival at the registers, so the
registers on port paths must arrive within 5% of the period of that
mean at every corner. After the routed ECO, the flow's skew stage
(``flow/skew_time.tcl``) times the database at SS, TT and FF and swaps
the leaf clock buffers under the branch of any late port register to a
faster threshold voltage, the whole subtree at once so that its inner
skew stays; a swap moves no cell and no wire. In run clean-1 it swapped
18 leaves and took the latest port register of clk_core from 59.1 ps to
41.2 ps after the mean at TT in sign-off.

The same rule sets the ``rst_fabric_n`` bound: the port's 1,000 ps
budget counts from the mean ``clk_fabric`` arrival, so the
``clk_fabric`` tree's insertion delay comes off the 176 ps left for the
port, its input buffer, the wire and the setup of the ``clk_core``
synchroniser. Before its first round the routed ECO therefore swaps
every buffer of the ``clk_fabric`` tree to SLVT (``flow/eco.tcl``),
which moves all fabric registers alike and changes no wire.

The fix stage (``flow/fix.tcl``) follows the skew stage and meets the
misses that are left by named edits on the routed database: hold
buffers (BUFx2, RVT, one for each 8 ps short, at most three) in front
of each endpoint whose hold slack at SS or FF is under 5 ps, where setup
at SS has 45 ps of room for each, and a repeater (BUFx4f, LVT) halfway
along each net with a load pin over 92% of the 320 ps slew limit. The
specification holds every register clock pin to 60 ps of slew at TT, a
corner that the other flow sessions do not load, so a session of the
fix stage at TT alone (``flow/fix_clock.tcl``) lists the clock pins over
50 ps, and the pins of each such net get a leaf buffer (BUFx4, RVT) at
their centre, which splits the long leaf net that drives them. The
cells must be on the approved list, which the kit's hold buffers
(HBnxp67, a fractional drive) are not. It legalises only the new cells, routes only the changed
nets and the nets of the cells that abut them, and lists every edit in
its report. Its timing reads the SDC again with the parasitics loaded,
as sign-off does, so that the port budgets count from the extracted
mean arrival. The router takes the wires off the nets of the cells that
abut a changed cell as well, and such a net can come back longer or on
lower layers. The trim stage (``flow/trim.tcl``) then extracts the
result and meets what is left by Vt swaps alone: the driver of a net
over the slew margin takes a faster flavour, the driver of a pin under
the hold margin a slower one where setup keeps 30 ps of room, and a
swap stands only if no worst slack or slew count gets worse.

The fix stage reroutes leaf clock nets too, so the clock stage
(``flow/clock_time.tcl``) times the tree once more on the final wires,
after the trim stage: port-register arrival against the mean at SS, TT
and FF with 8 ps of margin, and clock-pin slew at TT with 6 ps. Late
port registers get faster leaves, early ones slower, and a clock pin
over the slew bound a faster driver, each group of swaps kept only if
no met setup or hold slack under the flow SDC goes under zero. The port
registers are those of the func mode: the registers that any port but
a clock or a reset reaches, or is reached from, with scan_en held at 0.

10.1 RTL freeze
---------------

The RTL was frozen as it stood at commit 0b6c109; the freeze was
declared at commit a8831f1. The changes since then mend faults found
after the sign-off of run clean-1, each with a bench check that fails on
the RTL before it (``runs/clean_3.rst``, section 1).
The reports of the first full pass (run
route-1 in ``runs/``) called for no RTL change: placed timing that missed
by 80.8 ps at place-4 was repaired by the clock-tree stage, and the misses
that remain lie in constraints and layout. From the freeze on, every RTL
change gives in its commit the report, review finding or failing test that
calls for it, and coverage runs in CI.
Since commit bb51a10 the placement stage repairs setup on the legal
placement, which takes the placed database from -83.1 ps to +14.0 ps at
SS with ideal clocks (run clean-1) without an RTL change.
