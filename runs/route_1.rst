.. ---------------------------------------------------------------
.. route_1.rst    First full pass: clock tree, routing, GDS, sign-off
.. ---------------------------------------------------------------

=====================================
Run route-1: first full pass to GDS
=====================================

1. Run
======

The RTL is that of commit 0b6c109 (frozen), synthesised and placed as in
run place-4 with the M5 and M7 core straps of commit f24aa8a. The clock
tree, global route and detailed route ran with ``make route
NUM_THREADS=8`` on the flow of commit d631ffa; the constraints are those
of 5e9b611 (and of c2fe949, which restored them). The floorplan and
placed databases come from a build of the same files (commit 14ce932 with
the straps of f24aa8a) in another folder, and their stamps were written by
hand when the flow went over to content stamps. The stamps of placement to
global route were written by hand again after d631ffa and after c2fe949,
because those commits changed the flow SDC and the settings file in lines
that those stages do not read (the rst_fabric_n bound, its restoration,
the ECO settings); the databases are those built under the constraints of
5e9b611. The ECO, final and GDS stages ran twice: first on d631ffa's
eco.tcl (216 s and 506 s), then on a8831f1's, which keeps the router's
patches (179 s and 381 s); the figures below are from the second unless
a section says otherwise. Timing did not change between the two.

The table gives the stage run times at 8 threads.

==================  ==========  ====================================================
Stage               Time        Note
==================  ==========  ====================================================
floorplan           21 s        grid to M9, scan swap, pins
place               1,249 s     global and detailed placement, repair, scan stitch
cts                 1,150 s     trees, macro clock taps, repair on the built tree
groute              1,182 s     global route, repair on routed parasitics, antennas
route               6,396 s     detailed route M2 to M7, fillers
eco                 216 s       extraction and report (no repair round, see 4)
final               506 s       final database, DEF, netlist, SPEF, drop estimate
==================  ==========  ====================================================

2. Clock tree
=============

The tree builder made 951 buffers for the clk_core register tree, which
has 13,558 sinks; 18 gated clock nets behind the clock gates carry 6,630
flip-flops of the compactor, expander and ring FIFOs, and the clk_fabric
tree has 168 sinks (``logs/3_cts.log``). The mean flip-flop arrival of
clk_core is 561.6 ps at SS. After the repair on the built
tree the setup WNS was -11.3 ps on one endpoint and hold +4.9 ps. The
macro clock pins lead the mean flip-flop arrival by the amounts below
(target 50 ps, ``reports/3_cts.rpt``); the repair and legalisation after
the taps moved some of them.

================================  ==========
Macro                             Lead (ps)
================================  ==========
u_line_buffer.u_ram_high          44.6
u_line_buffer.u_ram_low           50.4
u_refill.u_ram                    19.8
u_ring.u_ram_0                    35.8
u_ring.u_ram_1                    -5.6
u_ring.u_ram_2                    39.5
u_ring.u_ram_3                    28.4
================================  ==========

The enable of the ring FIFO clock gate (u_ring_gate.u_icg/ENA) has a slew
of 354.9 ps against the 320 ps limit after the tree.

3. Global route
===============

Global route on M2 to M7 with an adjustment of 0.25 ended with no
overflow on any layer (``reports/4_groute_overflow.rpt``).

=====  ==========  ==========
Layer  Usage       Overflow
=====  ==========  ==========
M2     45.6 %      0
M3     48.5 %      0
M4     31.8 %      0
M5     28.9 %      0
M6     17.6 %      0
M7     8.9 %       0
=====  ==========  ==========

Wire length 1,270,907 um over 128,084 nets. The congestion map below
(``make congestion-map``, routing cells of 0.57 um, blue 0%, green 50%,
yellow 75%, red 100%) shows no cell over capacity; 9.5% of the cells are
over 90%, most of them over the macros, whose obstructions take the
lower layers, and in two spots of the logic: west of the middle (the
compactor's steering, at about x 40 to 60 um, y 90 to 140 um) and just
north of the line buffer. The corridor between the ring stack and the
refill table carries the west-to-east nets without overflow (R7).

.. image:: route_1/iguana_sre_congestion.png

After the repair on global-route parasitics, setup WNS was -17.9 ps and
TNS -324.7 ps, hold WNS -3.1 ps, with 128,636 standard cells. The
failing paths are of two kinds:

* rst_fabric_n to u_handshake.u_fabric_running_sync.stage[0]: -17.9 ps.
  The bound of 1,176 ps from the port counts the AHB-Lite input budget
  of 1,000 ps at the mean clk_fabric arrival (135.7 ps), so 40 ps are left
  for a path of 35 ps and the flip-flop's 23 ps setup. No repair can meet
  it; see section 6.
* east_tx_ready to the east transmit register (east_tx_data[96] to [143]):
  up to -12.6 ps. The ready input drives the hold enable of the 288-bit
  output register through a buffer tree, as the plan's pipeline section
  says, and the tree is about 12 ps too slow at SS.

4. Detailed route and routed timing
===================================

The detailed route took eight iterations to 0 violations (42,873 after
the first, 10,980, 9,520, 513, 31, 6, 1, 1, 0), 1 h 39 min and 12 h of CPU
at 8 threads, with a peak of 43.8 GB, nearly all of the machine's 47 GB.
Wire length is 1,064,281 um: M2 191,159, M3 361,978, M4 228,504, M5
166,112, M6 81,627 and M7 34,899 um, none on M1, M8 or M9.

The ECO stage extracts the routed wires (130,205 nets) and times them at
both corners (``reports/5_eco_rounds.rpt``). It ran no repair round: on a
routed 53,000-cell trial database the router's incremental run after
repair redid every net (926,398 violations in its first iteration at 25
GB), which here would mean another 1 h 40 min and more memory than the
machine has beside other work.

==============================  ===========================================
Figure (flow STA, extracted)    route-1
==============================  ===========================================
setup WNS (SS)                  -7.8 ps, 30 endpoints, TNS -109.4 ps
hold WNS (FF)                   -16.9 ps, TNS -24.9 ps
rst_fabric_n bound              +3.8 ps
max slew                        8 pins over the 320 ps limit, worst 337.3 ps
standard cells                  128,636 (SLVT 0.2%), 17,205 um2
utilisation                     56.6% of the core, 52.1% of core less halos
clk_core mean arrival (SS)      see section 2; skew reported 485.9 ps
                                (the clock-gate pins against the deepest
                                flip-flop, not a register-to-register skew)
static drop (SS, default        VDD 2.24%, VSS 2.37% at 166 mW
activity)
==============================  ===========================================

The setup misses are the east_tx_ready enable tree of section 3 (29 of
the 30 endpoints, east_tx_data[96] to [143], worst -7.8 ps) and one
expander register (u_expander.stage1_tag_total[5], -3.3 ps). The worst
hold miss is east_rx_data[286] into u_east_port.u_receive.capture_data:
the input is launched at the mean clk_core arrival, which the flow takes
from the compactor's open-word register (257 ps at FF), and the capture
register's clock arrives later; three hold buffers were not enough after
extraction. The next four hold paths in the report miss by under 2 ps
(west read queue, west_wr_data[130]).

The routed layout (M6 drawn, the one horizontal signal layer that crosses
the macros; cells grey):

.. image:: route_1/iguana_sre_routed.png

5. Sign-off
===========

``signoff run signoff/iguana_sre.toml -j 8 --record`` on the databases of
this run, with the bench of commit 1ee30d7 (its own --out folder). The
tool's lines, check by check:

=============  ======================  ==============================================================
Check          Result                  Tool's figure or first failing item
=============  ======================  ==============================================================
lock           PASS 2 of 2
size           PASS 2 of 2             synth_cells 1.1466e+05 (1.5 x 100,000 allowed)
design         PASS 14 of 14
bench          PASS 15 of 15
coverage       PASS 3 of 3             19 points in constant code not counted
equiv          PASS 6 of 6             compared with scan_en = 0
rtl            PASS 6 of 6
placement      PASS 4 of 4
mutants        PASS 2 of 2             survivors 5, 30 (refill slots), 92 (handshake), 101 (compactor)
power          PASS 4 of 4             activity of test=workload without cell delays
grid           PASS 7 of 7
crossings      PASS 8 of 8
parasitics     PASS 3 of 3
corners        PASS 11 of 11           one set of RC rules for slow and fast
structure      FAIL 4 of 6             4 constant outputs and 46 unread inputs not listed
gatesim        FAIL 0 of 22            agent cycle 1: tx kind 3 carries nonzero data
lvs            FAIL 6 of 7             gds/wires: 15 wires, vias or pins missing from the GDS (M2)
drc            FAIL 2 of 8             gds/wires as lvs; V1.M2.EN.2 25,466, M3.S.6 2,986, M2.S.6 654,
                                       V1.S.3 14, M4.S.2 2 markers in 92 of 456 windows
electrical     FAIL 11 of 13           slew/func/SS and slew/shift/SS: 9 pins, worst 337.3 ps
slack          FAIL 33 of 36           setup/func/SS -23.0 ps (150 of 41,781 endpoints, 1.09 ns);
                                       hold/func/FF and hold/shift/FF -1.8 ps (6 endpoints)
antenna        N/A                     the kit has no antenna rules
frozen         N/A                     nothing frozen
rebuilt        N/A                     no committed view listed
exceptions     PASS 3 of 3
clocks         PASS 16 of 16
constrained    PASS 19 of 19           rst_core_n timed by set_max_delay alone, with no port budget
sdc            PASS 23 of 23
ir             PASS 2 of 2             VDD 1.14%, VSS 1.02% (limit 3%)
macros         PASS 11 of 11
routing        FAIL 4 of 20            Min_Area/M2 30,016, Corner_Spacing/M3 11,491, M4 3,907, M2 1,805
                                       and 12 more items; the tool: no wire has a patch, since
                                       extract_parasitics drops them
levels         N/A                     no hardened block
goals          PASS 4 of 4             latencies 10 and 9, east utilisation 0.9998, intake 0.977
faults         PASS 4 of 4             cell report (2), scan shift, floorplan
record         N/A                     22 figures written to runs/signoff.csv
=============  ======================  ==============================================================

Static drop in the ir check's run at the workload's power (71.8 mW at TT,
fed over the nine M9 pin shapes of each rail): VDD 1.14% (7.95 mV of
0.70 V) and VSS 1.02% (7.16 mV).

Two of the failures were the project's own and are fixed: structure
passed 7 of 7 items in a run of its own once the four constant outputs
(reserved read bits and hresp) and the 46 unread inputs (word-address
bits, htrans bit 0, write data 31:4, received address 15:1) were listed
with their reasons, and gatesim passed 22 of 22 items in a run of its own
once the agent and the L2 model stopped judging outputs before the
engine's reset had acted (commit 1516b2a).

The verdict line: ``SIGNOFF FAIL iguana_sre (not signed off): 22 passed;
failed: gatesim, structure, routing, drc, lvs, slack, electrical``.

The routing failure, and most likely the V1 enclosure and corner-spacing
markers of the DRC deck, are the project's own too: the ECO stage extracted
the routed wires before it wrote 5_eco.odb, and extraction drops the
router's patches, the metal that it adds for minimum area and via
enclosure. flow/eco.tcl now writes the database before every extraction;
the ECO, final and GDS stages were run again on the same routed database
(5_eco 179 s, 6_final 381 s; the GDS grew from 207 to 221 MB), and
routing, drc and lvs were run again on it (section 5.1). The other misses
stand in ``signoff/pending``.

5.1 Layout checks on the database with patches
----------------------------------------------

``signoff run signoff/iguana_sre.toml --only drc,lvs,routing`` on the
database and GDS that the ECO stage of commit a8831f1 wrote (own --out):

=============  ======================  ==============================================================
Check          Result                  Tool's figure or first failing item
=============  ======================  ==============================================================
lvs            7 of 8 items, 218 s     only failure: the pending row for gds/wires, under which
                                       nothing fails any more
drc            3 of 9 items, 804 s     only failures: the six pending rows (gds/wires and the five
                                       rules), under which nothing fails any more; 92 of 456
                                       windows checked, 90,121 markers in 18 rules that stock
                                       blocks break too, not judged
routing        PASS 5 of 5, 1,002 s
=============  ======================  ==============================================================

So the lost patches were the cause of every routing and deck finding and
of the 15 missing M2 pieces; the DEF-to-GDS step loses nothing. Those rows
are removed from ``signoff/pending``. With these runs and those of gatesim
and structure, the checks that still fail on route-1's database are slack
(setup and hold) and electrical (slew).

6. Diagnosis and next fixes
===========================

* Setup, east_tx_ready (-23.0 ps at sign-off, -7.8 ps in the flow's
  extraction): the port input is launched at the mean clk_core arrival
  (576.5 ps at SS) plus its 590 ps budget. Hold repair put three BUFx2
  (75 ps at SS) on the trunk of the ready net, ahead of the NOR and the
  buffer tree that drive the hold enables of the 288 transmit flip-flops,
  for the hold of the few registers that take the ready directly. The
  next pass moves that delay onto those registers' branch (insert_buffer
  -load_pins on the hold endpoints) and repairs setup after it. The two
  figures differ because sign-off takes the mean from its own register
  set and reads its own extraction.
* Hold (-1.8 ps, six links): scan-shift links from QN to SI between
  flip-flops 55 ps apart in clock arrival. The hold margin of 5 ps at
  repair left nothing after extraction; the next pass repairs with 10 ps
  on the shift links, or stitches neighbours on one clock leaf.
* Slew: nine pins at 327 to 337 ps, behind placement buffers on long
  nets; repair at global route used a slew margin of 20%, which the
  routed wires ate. A routed repair round would fix them with the hold
  links, once the incremental route keeps unchanged wires.
* Routed ECO: the router's incremental run redid every net, so no routed
  repair ran. The cause is not found yet; until it is, fixes go into the
  global-route stage with larger margins.
* DRC and LVS: every deck marker and the 15 missing M2 pieces came from
  the router patches that the ECO stage lost (section 5.1); with the
  patches kept, lvs passes and drc finds nothing beyond a stock block's
  classes in the 92 of 456 windows that the deck checked.
