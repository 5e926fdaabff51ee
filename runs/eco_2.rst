.. ---------------------------------------------------------------
.. eco_2.rst    Second routed ECO round, on the eco-1 database
.. ---------------------------------------------------------------

=======================================
Run eco-2: second ECO round on eco-1
=======================================

1. Run
======

Run eco-1 (``runs/eco_1.rst``) left setup 7.6 ps short at SS in the
flow's own extraction and 15.9 ps short in sign-off's timing, on 22 west
write-data registers reached from west_req_ready. This run adds a second
round to the ECO stage and runs it on eco-1's routed database: the build
folder's ``5_eco.odb`` was kept and the stage continued at round 1
(``ECO_FIRST_ROUND=1 make eco``) with the ECO stage of commit a95dfea.
Round 0 is therefore eco-1's full round as commit c2dbc39 ran it. A
clean build runs round 0 with the hold repair of commit 952403c, which
keeps the setup margin (section 2), and that round has not been run in
that form.

All sessions ran at 8 threads with the margins of eco-1 (setup 20 ps,
hold 10 ps, slew and capacitance 10%).

2. First attempt: a second full round
=====================================

The first attempt ran round 1 as a full round, with the hold repair
given the setup margin as well (``-setup_margin 20``), since in eco-1 the
hold buffer hold37627 had taken 26 ps from the west_req_ready paths just
after setup repair had left them at the margin
(``logs/5_eco_repair1.log`` of the attempt):

=====================  ================================================================
Repair                 Result
=====================  ================================================================
repair_design          1 slew violation: 1 buffer
repair_timing -setup   50 endpoints under the 20 ps margin: 4 cells swapped to a faster
                       threshold voltage and 1 pin swap; every clk_core endpoint at the
                       margin or above; the rst_fabric_n bound stays at +3.3 ps
repair_timing -hold    258 endpoints under the 10 ps margin: 265 hold buffers
detailed_placement     270 cells, at most 5.9 um from where repair put them
=====================  ================================================================

The repair took the wires off 538 nets, and the route session's rule for
abutting cells (``flow/eco_route.tcl``) took them off 5,115 more. The
router's first pass visited the whole block (20 min 50 s, 14,515
violations, 44.3 GB peak), the second took 20 min 31 s (887), and the
third stopped after 2 min 35 s::

   [ERROR DRT-1231] Pin u_compactor.u_queue.g_entry\[1\].value\[78\]$_DFF_P_/SE
   does not have access point

That flip-flop was not changed, and no cell within 3 um of it in x and
1 um in y had a net without wires. Its scan-enable net net22994 had kept
its wire, so the router took it up itself around a violation nearby and
then found no access point for the pin. Another routed attempt would
have cost another hour with the same risk, and the session wrote no
database.

3. Second attempt: threshold-voltage swaps only
===============================================

Setup repair restricted to threshold-voltage swaps, tried in a session
of its own on eco-1 with its extracted parasitics, met the 20 ps margin
on every clk_core endpoint with eight swaps. The kit's flavours of a
cell have the same size and pins in their abstracts, and differ only in
the implant layers of the obstruction, so such a swap in place keeps
every wire. The ECO stage now takes a repair kind for each round
(``eco_round_repair`` in ``flow/eco_settings.tcl``: round 0 full, later
rounds vt_swap), keeps the wires of cells swapped between flavours of
one footprint, hands the route session the list of nets that the repair
unrouted, and runs no router when the list is empty.

Three runs of this round went wrong before the one recorded here:

1. The first used the old route session, which took as its work every
   net without wires in the database, and found 181 cells on such nets.
   It unrouted 1,882 neighbour nets, started the router and was
   stopped; the route session now reads the repair's list of the nets
   that it unrouted.
2. The second swapped the same eight cells, routed nothing and wrote
   the database; the flow's timing then read setup +3.3 ps and hold
   +0.9 ps. The full sign-off run on it was stopped after its lvs check
   failed with 25 open nets (``_089614_``, ``net20881``, ``net20882``
   and 22 more), every one on a swapped cell: those were the 181 cells
   of the first run. The flow's extraction gives a net without wires no
   wire load, so its timing did not show them.
3. The third left the incremental global route open, since a session
   of its own showed that ending it (``global_route -end_incremental``)
   takes the wires off every net of a swapped cell, and checked for nets
   that had lost their wires in the session. It found the same 25
   (``wires_lost_otherwise 25``): repair_timing itself takes them off
   when it swaps. It was stopped before the router, which would again
   have visited the whole block.

A vt_swap round now makes the swaps that repair_timing chose again on a
fresh copy of the round's database (``odb::read_db`` into a second
database, ``swapMaster``, ``odb::write_db``), whose wires stay as they
are, and writes that copy. A full round routes again every net that
lost its wire in the repair session, whatever took it. The route session
ends with a check of its own (``flow/wire_check.tcl``) that every signal
net with two or more pins has wires, and writes no database otherwise.
On the final database of the second run it failed::

   wire_check: FAIL 25 signal nets without wires: _021996_ _034490_ net14107 net20881 net20880 net20879 net20882 clknet_leaf_147_clk_core_regs net21092 _089614_

and on eco-1's database it passed.

The round (``reports/5_eco_rounds.rpt``)::

   round 1 timing (265 s): setup_wns -7.6 setup_tns -94.4 hold_wns 0.9 hold_tns 0.0 slew_misses 0 cap_misses 0 clean 0
   round 1 repair (247 s): repair vt_swap cells_changed 8 flavour_swaps 8 cells_removed 0 nets_rerouted 0 wires_lost_otherwise 0
   round 1 route (62 s)
   round 2 timing (220 s): setup_wns 3.3 setup_tns 0.0 hold_wns 0.9 hold_tns 0.0 slew_misses 0 cap_misses 0 clean 1

The route session ran no router and its wire check passed. A comparison
of the two databases, cell by cell, finds the same 708,735 instances
(fillers and taps included), all in place, and eight masters changed,
each from L to SL: place20880 and place20882 (two of the five buffers in
the chain of the west write-data hold enable), place13400, _142424_,
_142793_, _144797_, _156920_ and the flip-flop
u_west_port.miss_ready_sampled. clk_core's worst setup endpoint in the
flow's extraction is now west_wr_data[424] at +20.5 ps.

4. Results
==========

==============================  ==============  ==============
Figure (flow STA, extracted)    eco-1           eco-2
==============================  ==============  ==============
setup WNS (SS)                  -7.6 ps         +3.3 ps (rst_fabric_n bound)
setup WNS, clk_core (SS)        -7.6 ps         +20.5 ps
setup TNS (SS)                  -94.4 ps        0
hold WNS (FF)                   +0.9 ps         +0.9 ps
max slew misses                 0               0
standard cells                  131,068         131,068
standard-cell area              17,383 um2      17,383 um2
SLVT share                      0.3%            0.3%
router violations               0               0 (no wire changed)
==============================  ==============  ==============

5. Sign-off
===========

``signoff run signoff/iguana_sre.toml -j 8 --record`` on the final
database, netlist and GDS of this run (own --out folder, started at once
after ``make gds``), with the bench of commit 46b8c1f and the pending
list of commit aabc1ef. The tool's lines, check by check:

=============  ======================  ==============================================================
Check          Result                  Tool's figure or first failing item
=============  ======================  ==============================================================
lock           PASS 2 of 2
size           PASS 2 of 2
structure      PASS 7 of 7             4 constant outputs and 46 unread inputs, all listed
design         PASS 14 of 14
placement      PASS 4 of 4
bench          PASS 15 of 15
crossings      PASS 8 of 8
equiv          PASS 6 of 6             compared with scan_en = 0
coverage       PASS 3 of 3             19 points in constant code not counted
lvs            PASS 7 of 7             metal and vias traced to the cells' pins; macros as LEF pins
gatesim        PASS 22 of 22
grid           PASS 7 of 7
power          PASS 4 of 4             71.9 mW at TT, test=workload activity without cell delays
drc            OPEN 3 of 4             M4.S.1, 2 markers at (29.60, 75.34) and (29.60, 75.36) um,
                                       pending; 92 of 456 windows
macros         PASS 11 of 11
mutants        PASS 2 of 2             survivors 30 and 96, as on commit 46b8c1f
electrical     PASS 13 of 13
parasitics     PASS 3 of 3
slack          FAIL 36 of 37           only the pending row of setup/func/SS, under which nothing
                                       fails any more: "remove the row"
corners        PASS 11 of 11
ir             PASS 2 of 2             VDD 1.14%, VSS 1.02% (limit 3%)
rtl            PASS 6 of 6
exceptions     PASS 3 of 3
constrained    PASS 19 of 19           rst_core_n timed by set_max_delay alone
clocks         PASS 16 of 16
sdc            PASS 23 of 23
routing        OPEN 4 of 6             Lef58EolKeepOut/M4 and Metal_Spacing/M4, 1 marker each, VDD
                                       and net21338 at (29.601, 75.351) um, pending
goals          PASS 4 of 4             latencies 10 and 9, east utilisation 0.9998, intake 0.977
faults         ERROR 2 of 4            broken_floorplan and broken_scan_chain: "the fault's build
                                       failed"; the project is over 3 GB, so the tool's copies lacked
                                       the placed database and netlist (section 6)
antenna        N/A                     the kit has no antenna rules
frozen         N/A                     nothing frozen
rebuilt        N/A                     no committed view listed
levels         N/A                     no hardened block
record         N/A                     22 figures written to runs/signoff.csv
=============  ======================  ==============================================================

The verdict line: ``SIGNOFF FAIL iguana_sre (not signed off): 25 passed;
failed: slack, faults; open: routing, drc; not applicable: frozen,
antenna, rebuilt, levels, record``. The tool's output is in
``runs/eco_2/signoff_full.log``.

Timing from sign-off's reports (``timing/MODE/CORNER``), worst slack:

==========================  ==========  ==========  ==========
Check                       SS          TT          FF
==========================  ==========  ==========  ==========
setup, clk_core (func)      +12.2 ps    --          --
setup, rst_fabric_n bound   +3.6 ps     --          --
hold (func and shift)       +1.5 ps     +10.1 ps    +6.9 ps
==========================  ==========  ==========  ==========

The worst clk_core setup path is west_req_ready to west_wr_data[424],
the same family that failed eco-1 by 15.9 ps; the flow's extraction
reads it at +20.5 ps, so sign-off is 8.3 ps worse here, as on eco-1
(8.3 ps). The pending row of setup/func/SS is removed from
``signoff/pending``. ``--only slack`` with the pending list of this
commit (own --out, 825 s): ``PASS slack 36 of 36 items passed``, with
``figures: period_ns=1.176 setup_slack_ns=0.003591 hold_slack_ns=0.001456``.

The routing and drc items are eco-1's single M4 fault, unchanged since
this round changed no wire; their pending rows stand.

6. Fault cases
==============

The faults check runs each fault case in a copy of the project. With the
hand-off views of this run the build folder passed 3 GB, and the tool's
copies then leave out built files over 1 MB (its note: "the project is
over 3 GB, so its copies lack 30 built files of over 1 MB; a fault's
needs = [paths] adds some"). The floorplan and scan-shift cases found no
placed database or netlist, and their clean runs placed the block again
in their copies (about 25 minutes). Both cases now name the synthesised
netlist and the floorplan and placement outputs under ``needs``.
``--only faults`` with those entries (own --out, 1,055 s): ``PASS faults
4 of 4 items passed`` (``runs/eco_2/signoff_faults.log``).

With the pending row of setup removed and the fault cases mended, the
checks that the full run failed pass in runs of their own; what stays
open is the M4 spot under routing and drc. The project's own checks on
this run's databases, each run alone: the cell report on the routed
netlist (0 outside the list, 350 SLVT cells, 0.3%), the floorplan check
(60 of 60 items) and the scan shift simulation of the routed netlist
(8 of 8 chains).
