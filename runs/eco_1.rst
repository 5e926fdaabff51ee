.. ---------------------------------------------------------------
.. eco_1.rst    Routed ECO on the route-1 database
.. ---------------------------------------------------------------

==================================
Run eco-1: routed ECO of route-1
==================================

1. Run
======

The ECO stage repairs the routed database of run route-1 (RTL of commit
0b6c109, placed and routed as that record says) on its own extracted
parasitics, and reroutes only what the repair touched. Its aim is the
three misses that route-1 left in ``signoff/pending``: setup at SS
(-23.0 ps at sign-off, -7.8 ps in the flow's extraction), hold at FF
(-1.8 ps on six scan-shift links) and nine pins over the 320 ps slew
limit. It ran at 8 threads with the settings of ``flow/eco_settings.tcl``:

=======================  ========
Setting                  Value
=======================  ========
setup margin             20 ps
hold margin              10 ps
slew margin              10%
capacitance margin       10%
rounds                   1
=======================  ========

The margins cover the gap between the flow's timing and sign-off's on
route-1: setup 15 ps on the east_tx_ready paths, hold about 7 ps on the
scan-shift links.

The ECO, settings and route files are new, and ``flow/settings.tcl`` lost
only its ECO block, which no stage before the ECO reads; the stamps of
floorplan to route were written again from the new content, so the
databases of route-1 were kept.

2. Repair
=========

The first round timed route-1's routed wires at setup -7.8 ps (TNS
-109.4 ps), hold -16.9 ps (TNS -24.9 ps) and nine slew misses, and
repaired them in 357 s (``reports/5_eco_rounds.rpt``):

=====================  ================================================================
Repair                 Result (``logs/5_eco_repair0.log``)
=====================  ================================================================
repair_design          10 slew violations: 2 cells resized, 9 buffers in 9 nets
repair_timing -setup   217 endpoints under the 20 ps margin: 32 cells resized (6 up,
                       26 to a faster Vt), 2 pin swaps; the rest reached the margin,
                       and the rst_fabric_n bound stays at +3.8 ps, which no repair
                       changes (route-1, section 3)
repair_timing -hold    2,406 endpoints under the 10 ps margin: 2,259 hold buffers
                       (+0.7% cell area)
detailed_placement     2,432 cells placed, at most 7.2 um from where repair put them
=====================  ================================================================

Every placed cell was locked during legalisation, so only the new and
resized cells moved. 2,462 cells were new or changed, and the 4,848 nets
on them, or whose pins changed, lost their wires.

3. Router runs
==============

The router needed five attempts on the repaired database.

1. Repair and route in one session. The router's first pass visits the
   whole block even when most nets keep their wires (4,632 violations at
   its end, against 42,873 in route-1's full route), and the repair's
   timing data and parasitics added about 4 GB to the 43.8 GB that
   route-1's full route had peaked at. The kernel stopped the session for
   lack of memory as the second pass began. The route now runs in a
   session of its own (``flow/eco_route.tcl``).
2. The same with glibc's malloc held to two arenas. Pin access ran about
   five times slower than before and was stopped after 30 minutes; the
   setting was dropped.
3. Route in its own session: 4,632 violations after the first pass
   (15.6 min, 44.0 GB peak), 708 after the second, then the router
   stopped in its third pass with ``[ERROR DRT-1231] Pin
   u_compactor.stage1_token\[29\]$_SDFF_PP0_/D does not have access
   point``. That flip-flop was not repaired; two new hold buffers abut it
   in its row, and the router had ripped up its data net's old wire
   around the violations near them.
4. The cells that abut, within 0.1 um in their row, any cell of a net
   without wires now lose their wires too, so that the router reaches
   their pins afresh. Taking the rows above and below as well unrouted
   69,422 nets, close to a full route, and that attempt was stopped; the
   same row alone unrouted 28,975 more nets beside the 4,848.

   With those 33,823 nets to route, the router took 1 h 11 min (5 min
   of pin access, then passes with 45,932, 4,464, 2,461, 90, 8 and 0
   violations; 44.8 GB peak) and ended with no violation. The check of
   the placement after the fillers then failed, so the session wrote no
   database::

     [WARNING DPL-0005] Overlap check failed (2).
      place17390 (BUFx5_ASAP7_75t_L) overlaps _130776_ (AO21x2_ASAP7_75t_L)
      place22890 (BUFx2_ASAP7_75t_L) overlaps place18386 (BUFx4f_ASAP7_75t_SL)

   Setup repair had sized up cells that were locked for legalisation, so
   legalisation could not move them off their neighbours.
5. The repair now unlocks every cell whose master it changed before
   legalising, and checks the placement before any routing.

   That run routed the 4,848 repaired nets and 28,973 neighbour nets in
   1 h 13 min (``logs/5_eco_route0.log``): 4 min 53 s of pin access, then
   passes with 45,672, 4,324, 2,536, 106, 5, 1, 1 and 0 violations, at
   44.9 GB peak. The whole round took 5,605 s (timing 194 s, repair
   393 s, route 4,792 s, timing again 226 s).

4. Results
==========

The table compares the flow's own extraction before and after the
round (``reports/5_eco_rounds.rpt`` and ``reports/6_final.rpt``).

==============================  ==============  ==============
Figure (flow STA, extracted)    route-1         eco-1
==============================  ==============  ==============
setup WNS (SS)                  -7.8 ps         -7.6 ps
setup TNS (SS)                  -109.4 ps       -94.4 ps
hold WNS (FF)                   -16.9 ps        +0.9 ps
hold TNS (FF)                   -24.9 ps        0
max slew misses                 9               0
standard cells                  128,636         131,068
standard-cell area              17,205 um2      17,383 um2
cells over core less halos      52.1%           52.6%
SLVT share                      0.2%            0.3%
wire length                     1,064,281 um    1,065,419 um
router violations               0               0
static drop (SS, default        VDD 2.24%       VDD 2.24%
activity)
==============================  ==============  ==============

Hold and slew are repaired in the flow's timing, and the east_tx_ready
paths that failed route-1 now meet. Setup still misses by 7.6 ps, now on
22 west write-data output registers (west_wr_data[3] to [23], from
-7.6 to -0.2 ps). Section 5 gives the cause.

5. Sign-off
===========

``signoff run signoff/iguana_sre.toml -j 12 --only slack,electrical`` on
the final database of this run (own --out, about 18 minutes):

=============  ======================  ==============================================================
Check          Result                  Tool's figure or first failing item
=============  ======================  ==============================================================
slack          FAIL 35 of 38           setup/func/SS -15.9 ps, west_req_ready to
                                       west_wr_data[6]$_DFFE_PP_/D, 22 of 41,781 endpoints, 0.28 ns
                                       in all; hold/func/FF and hold/shift/FF pass (worst +1.5 ps)
electrical     FAIL 13 of 15           slew/func/SS and slew/shift/SS pass; the two failures are
                                       their pending rows, under which nothing fails any more
=============  ======================  ==============================================================

The hold and slew rows are removed from ``signoff/pending`` and the setup
row carries the new figure. ``--only gatesim`` with the bench of commit
46b8c1f passed 22 of 22 items (316 s) on the synthesised netlist and this
run's final netlist. ``--only routing,drc,lvs`` on the same database (own --out): lvs passed
7 of 7 items (230 s); routing failed 2 of 6 items (1,571 s) and drc 1 of
4 (1,293 s, M4.S.1, 2 markers), all on one spot, where net21338 runs
within the end-of-line keep-out of a VDD shape on M4 at (29.60, 75.35) um.
The router reported no violation at its end, so the marker comes from a
rule that it does not check against the grid's shapes; route-1 had none.
Those three items stand in ``signoff/pending``, and the next ECO takes the
net's wire off and routes it again. The other checks were not run on this
database.

The failing path, from sign-off's report::

     0.4700    1.0407 v input external delay
     0.0034    1.0441 v west_req_ready (in)
     0.0287    1.0728 v hold28399/Y (BUFx2_ASAP7_75t_R)
     0.0300    1.1028 v hold25983/Y (BUFx2_ASAP7_75t_R)
     0.0260    1.1288 v input23972/Y (BUFx2_ASAP7_75t_L)
     0.0301    1.1588 v hold25984/Y (BUFx2_ASAP7_75t_R)
     0.0330    1.1919 v hold37627/Y (BUFx2_ASAP7_75t_R)
     0.0266    1.2184 ^ _156919_/Y (NOR2x1_ASAP7_75t_L)
     0.0588    1.2772 ^ place20884/Y (BUFx2_ASAP7_75t_SL)
     ...       1.5872 ^ place20880/Y (BUFx2_ASAP7_75t_L)   (five in a chain)
     0.0191    1.6477 ^ _158124_/Y (AO21x1_ASAP7_75t_L)

It is the fault that route-1 showed on east_tx_ready, on the other ready
input. Hold repair puts its delay on the trunk of a ready input, ahead
of the gate that drives the hold enables of a whole output register, for
the few registers that take the ready directly; hold37627 is the ECO's,
added with the 10 ps margin. The enable then runs through a chain of
placement buffers rather than a tree. The repair's setup step saw these
registers above its margin, and the hold buffer that came after it took
them under. The next pass moves the hold delay of both ready inputs onto
the branches of the registers that need it (insert_buffer -load_pins),
rebuilds the enable fan-out as a tree, and then runs a setup repair
after the hold repair, not only before it.
