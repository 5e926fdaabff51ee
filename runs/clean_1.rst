.. ---------------------------------------------------------------
.. clean_1.rst    Clean build of every stage, synthesis to GDS
.. ---------------------------------------------------------------

=========================================
Run clean-1: clean build, synthesis to GDS
=========================================

1. Run
======

Every earlier routed database continued one made by an older flow
(``runs/route_1.rst``, section 1). This run builds every stage from the
committed files into an empty build folder, with
``make handoff NUM_THREADS=8`` on a new checkout. Synthesis, floorplan
and clock tree are those of commit 0b6c109's RTL and the flow of commit
bb51a10, which adds a setup repair to placement (section 2). The ECO
stage ran with commit 0f314fc, whose route sessions are run once more
after DRT-1231 (not triggered in this run). The bench changes of commit
4ee6b9d touch no input of the flow.

The table gives the stage run times at 8 threads.

==================  ==========  ====================================================
Stage               Time        Note
==================  ==========  ====================================================
synthesis           about 120 s 114,668 cells, the same netlist as place-4
floorplan           26 s        grid to M9, scan swap, pins
place               1,331 s     global and detailed placement, repair, scan stitch
cts                 860 s       trees, macro clock taps, repair on the built tree
groute              1,124 s     global route, repair on routed parasitics, antennas
route               6,440 s     detailed route M2 to M7, fillers
eco                 10,424 s    round 0 routed on its second attempt; round 1 clean
final               479 s       final database, DEF, netlist, SPEF, drop estimate
==================  ==========  ====================================================

2. Placement
============

Run place-4 ended placement 80.8 ps short at SS on 171 endpoints, nearly
all from the walk controller's phase register. The placement stage now
ends with ``repair_timing -setup`` on the legal placement (ideal clocks,
the 10 ps setup margin of the later stages) and legalises again. Before
the repair the placed database read -83.1 ps on 218 endpoints, the worst
at ``u_east_port.encode_word[280]``. The repair resized 17 cells (2 up,
15 to a faster threshold voltage) in 9 s and met every endpoint
(``logs/2_place.log``)::

   0* | ... | -83.090 | -40638.7 | -3748.9 | 218 | u_east_port.encode_word\[280\]$_DFFE_PP_/D
   final | ... |  11.841 | -39850.0 |     0.0 |   0 | intake_beat\[393\]$_DFFE_PP_/D

The table compares the placed database with place-4
(``reports/2_place.rpt``).

==============================  ==========  ==========
Figure                          place-4     clean-1
==============================  ==========  ==========
standard cells placed           116,168     116,168
standard-cell area              16,099 um2  16,099 um2
cells over core less halos      48.7 %      48.7 %
setup WNS (SS, ideal clocks)    -80.8 ps    +14.0 ps
setup TNS                       -3.4 ns     0
hold WNS                        +0.2 ps     +0.2 ps
==============================  ==========  ==========

Placement took 1,331 s, of which 739 s went to the first timing-driven
pass of the global placer (23:35:30 to 23:47:49 in the run's log). In
that pass the placer rebuffers every driver on one thread, at an
overflow of 0.63, and the second pass (at a lower overflow) took 62 s for
the same work. That pass sets the time of the CI run (section 6).

3. Clock tree, global route and detailed route
==============================================

The clock tree and global route gave the figures of route-1 to the
reported digit: after the repair on the built tree setup WNS -11.3 ps on
one endpoint (the rst_fabric_n bound) and hold +4.9 ps; after global
route no overflow on M2 to M7 (usage 32.7% over all layers), setup
-17.9 ps, hold -3.1 ps, 128,647 standard cells. The detailed route took
nine iterations to 0 violations (55,169 after the first, then 11,187,
10,064, 530, 45, 13, 12, 7, 7, 0), 1 h 40 min at 8 threads with a peak
of 43.7 GB, and 1,064,225 um of wire, within 0.01% of route-1's.

4. ECO rounds
=============

The route database timed at setup -10.9 ps (TNS -215.4 ps), hold
-7.8 ps and 29 slew misses in the ECO stage's own extraction. Round 0, a
full round, repaired them in 390 s (``logs/5_eco_repair0.log``):

=====================  ================================================================
Repair                 Result
=====================  ================================================================
repair_design          12 slew violations: 1 cell resized, 13 buffers in 12 nets
repair_timing -setup   211 endpoints under the 20 ps margin: 24 cells resized (7 up,
                       17 to a faster Vt), 1 pin swap; the rst_fabric_n bound stays
                       at +2.3 ps
repair_timing -hold    2,504 endpoints under the 10 ps margin: 1,696 hold buffers
                       (+0.8% area), with the setup margin kept
=====================  ================================================================

The repair took the wires off 5,042 nets, and the route session's rule
for abutting cells took them off 28,577 more, a quarter of the block.
The router's first pass ended with 54,782 violations (25 min, 44.7 GB
peak) and the second with 4,831. Eight minutes into the third it
reported::

   [ERROR DRT-1231] Pin u_west_port.u_read_data.queue_data\[2\]\[468\]$_DFFE_PP_/SI
   does not have access point

and the session ended after that pass without a database, 4,184 s in.
The flip-flop was not touched by the repair, as in the failed second
round of eco-2 (``runs/eco_2.rst``, section 2). The ECO stage of commit
0f314fc then started a second route session from the repaired
database, with that flip-flop and its row neighbours unrouted as well
(``reports/5_eco_rounds.rpt``)::

   round 0 route attempt 1 (4184 s) stopped by DRT-1231 on u_west_port.u_read_data.queue_data\[2\]\[468\]$_DFFE_PP_/SI

The second session (``logs/5_eco_route0_2.log``, 28,583 nets unrouted
by the neighbour rule) passed the iteration in which the first had
stopped and ended with no violation after six passes (54,786, 4,825,
2,861, 121, 2, 0) in 5,452 s. Its wire check passed (every signal net
with two or more pins has wires). Round 1 then timed the routed
database as clean, so the Vt-swap round did not run
(``reports/5_eco_rounds.rpt``)::

   round 0 route (5452 s)
   round 1 timing (210 s): setup_wns 2.1 setup_tns 0.0 hold_wns 6.3 hold_tns 0.0 slew_misses 0 cap_misses 0 clean 1

The ECO stage took 10,424 s in all. These are the flow's own figures
(setup at SS, hold at FF, in the stage's extraction). The final
stage wrote its database in 479 s. The GDS, the hand-off views and the
sign-off run on them were not finished when this record was written, so
no sign-off figure of clean-1 stands yet.

5. Sign-off
===========

No sign-off run was made on this run's databases: the GDS had not been
written when this record was (section 4). The changes that CI
runs were checked on their own instead (``runs/clean_1/``):

=====================================  =====================================================
Check                                  Result
=====================================  =====================================================
``make early-placed`` (placed, 2 thr)  PARTIAL, 5 passed: lock, placement, constrained,
                                       exceptions, sdc (85,350 timed endpoints)
``make check-floorplan``               60 passed, 0 failed
``make scan-sim`` (2_place.v)          8 of 8 chains, 0 wrong bits
lock, design, bench, coverage          4 passed; bench 15 of 15 items, lines 100%,
                                       branches 99.4% (bench of commit 4ee6b9d)
mutants                                30 of 30 and 20 of 20 caught, no survivor
=====================================  =====================================================

The bench of commit 4ee6b9d checks two behaviours that the interface
specification now states (sections 3.6 and 4.3): the generation field of
a refill tag, which counts earlier refills on the same line-buffer line
since the last reset of clk_core, and the 16 sets that the refill walk
holds at rest when refill data is held back. The two mutants that
survived the earlier bench (generation of slot 59 reset to 2, and set
table entry 6 stuck valid) fail test=sparse and test=backpressure with
it. Gate-level runs of that bench were not made.

6. CI
=====

No trial of ``.ci/run`` was made on this session's commits, because the
detailed router held 40 to 45 GB of the machine's 47 GB from the end of
global route on. The CI steps whose inputs changed were run one by one
instead (section 5), and synthesis, the four-state run and the cell
report have inputs unchanged since the CI trial of commit a95dfea
(2,073 s at 6 threads).

CI stays over the 20 minutes aimed at because of placement. Of its
1,331 s, 739 s are the first timing-driven pass of the global placer,
which runs on one thread whatever NUM_THREADS gives. Moving that pass to
a lower overflow (``-timing_driven_net_reweight_overflow``) is the next
thing to try, judged on placed slack and run time at placement.
