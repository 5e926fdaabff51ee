.. ---------------------------------------------------------------
.. clean_1.rst    Clean build of every stage, synthesis to GDS
.. ---------------------------------------------------------------

==========================================
Run clean-1: clean build, synthesis to GDS
==========================================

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

==================  ============  ====================================================
Stage               Time          Note
==================  ============  ====================================================
synthesis           about 120 s   114,668 cells, the same netlist as place-4
floorplan           26 s          grid to M9, scan swap, pins
place               1,331 s       global and detailed placement, repair, scan stitch
cts                 860 s         trees, macro clock taps, repair on the built tree
groute              1,124 s       global route, repair on routed parasitics, antennas
route               6,440 s       detailed route M2 to M7, fillers
eco                 10,424 s      round 0 routed on its second attempt; round 1 clean
final               479 s         final database, DEF, netlist, SPEF, drop estimate
==================  ============  ====================================================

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
stage wrote its database in 479 s. The GDS and the hand-off views followed
(``make handoff``), and the sign-off runs are in sections 5 and 7.

5. Sign-off of the ECO database
===============================

``make signoff NUM_THREADS=8`` on commit 73556c8 found every stage
current and ran the full sign-off on clean-1's final database with the
project's own checks beside it. The run ended ``SIGNOFF FAIL``: 26 checks
passed, and four failed (``runs/clean_1/signoff_full_1.log``)::

   FAIL  routing      5 of 7 items passed, 4305 s
   FAIL  drc          3 of 4 items passed, 1228 s
   FAIL  clocks       15 of 16 items passed, 3338 s
           fail port_skew/func/TT/clk_core: 0.059143 ns (at most 0.0588),
           u_west_port.u_read_data.capture_data[511]$_DFF_P_/CLK at 0.441, mean 0.3818;
           7 of 1709 port registers over
   ERROR faults       3 of 4 items passed, 2916 s
   SIGNOFF FAIL iguana_sre (not signed off): 26 passed; failed: routing, drc, clocks, faults

=================  =========================================================================
Check              Finding and what follows
=================  =========================================================================
routing, drc       Every item passed (0 router rule violations, 0 opens, 0 shorts; the deck
                   on 92 of 456 windows with nothing beyond a stock block's). What failed is
                   the three pending rows of the M4 spot that eco-1's reroute had left:
                   nothing fails under them in clean-1, so they are removed.
clocks             The west read capture registers at the north-west corner arrive 59.1 ps
                   after the mean at TT, 0.3 ps over 5% of the period (57.9 ps at FF and
                   55.5 ps at SS, both within). Fixed by the skew stage (section 6).
faults             The scan fault case ran ``make scan-sim`` in the tool's copy of the
                   project, and ``make signoff`` had exported SCAN_NETLIST (the routed
                   netlist) to every step, so that make rebuilt the routed netlist from the
                   placement there; the detailed route was stopped at 29 GB. The routed
                   shift is now a target of its own (``scan-sim-final``).
=================  =========================================================================

The other checks passed, among them slack in both modes at SS, TT and FF
(setup +3.3 ps on the rst_fabric_n bound, +6.1 ps on clk_core from
east_tx_ready to east_tx_data[86]; hold +7.4 ps at FF, +9.0 ps at SS),
electrical, lvs, ir (VDD 1.14%, VSS 1.02%), power (71.9 mW at TT),
gatesim (22 of 22), equiv, crossings, bench, coverage, mutants and goals.
The project's own checks beside it passed: the four-state run, the
floorplan check (60 of 60), the shift of the routed netlist (8 of 8
chains) and the cell report on the routed netlist.

6. Skew stage
=============

The late registers share one branch of the clk_core register tree:
``clkbuf_6_42__f_clk_core_regs`` at (99.4, 191.2) um drives its leaf
buffers at the west edge, about 95 um away, and the wire and the leaf
take 110 ps of the TT arrival of ``capture_data[511]``. The tree is that
of route-1 and eco-2 too; eco-2's routing left it within the limit.

The skew stage (``flow/skew_time.tcl``, ``flow/skew.tcl``, commit
e5062eb) runs between the ECO stage and the final one. It extracts the
ECO database, times it at SS, TT and FF, takes each port register's
offset from its clock's mean arrival as the SDC's port budgets do, and
for each one over 5% of the period less an 8 ps margin swaps every leaf
buffer under its branch buffer to a faster threshold voltage. A trial
that swapped only the leaves of the late registers took FF hold from
+6.3 ps to -1.0 ps on the scan links of the west read queue, which run
between leaves of that branch; swapping the whole subtree left every
slack as it was (``reports/5_skew.rpt``)::

   1848 port registers; limit 5% of the period less 8.0 ps
   before: latest +59.1 ps, earliest -3.0 ps; 148 registers over; slow setup 2.1 hold 9.0;
           typical setup 53.8 hold 11.1; fast setup 80.5 hold 6.3
   pass 1: clkbuf_leaf_225_clk_core_regs BUFx8_ASAP7_75t_R -> BUFx8_ASAP7_75t_L
   ... (18 leaf buffers, 225 and 245 to 264)
   after: latest +46.5 ps, earliest -3.0 ps; 0 registers over; slow setup 2.1 hold 9.0;
          typical setup 53.8 hold 11.1; fast setup 80.5 hold 6.3

The stage took 300 s, and the final stage 477 s. The swaps move no cell
and change no wire.

The stage stops with an error where its swaps leave a slack unmet that
was met before. Run with ``SKEW_LEAVES_ONLY=1`` on clean-1's ECO
database in a scratch folder, it swapped only the late registers' leaves
and failed as it should (``runs/clean_1/skew_guard_fail.log``)::

   after: latest +46.1 ps, earliest -3.0 ps; 0 registers over; ... fast setup 80.5 hold -1.0
   Error: skew_time.tcl, 307 skew: the swaps broke fast hold -1.0 ps (reports/5_skew.rpt)

That setting came with commit f17325a; the stage of that commit,
rerun in the build folder, chose the same 18 swaps, and the final
netlist and DEF it led to are the same files, byte for byte, as the ones
signed off.

7. Sign-off after the skew stage
================================

``make signoff NUM_THREADS=8`` on commit e5062eb ran the skew stage, the
final stage, the GDS and the hand-off views (section 6), then the full
sign-off run with the project's own checks beside it, with
``signoff/pending`` empty. The run ended ``SIGNOFF PASS`` after 5,013 s
(file dates of its log) (``runs/clean_1/signoff_full_2.log``)::

   PASS  clocks       16 of 16 items passed, 3023 s
   PASS  routing      5 of 5 items passed, 4029 s
   PASS  faults       4 of 4 items passed, 980 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iguana_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=======================================  ================================================================
Figure                                   Sign-off of clean-1 after the skew stage
=======================================  ================================================================
setup, func and shift, SS                +3.3 ps on the rst_fabric_n bound; +3.4 ps on clk_core
                                         (west_req_ready to west_wr_data[424]), against +6.1 ps before
                                         the stage (east_tx_ready to east_tx_data[86])
hold, func and shift                     +7.4 ps at FF, +9.0 ps at SS, +11.1 ps at TT
port registers from the mean, clk_core   41.2 ps at TT, 46.5 ps at FF, 34.8 ps at SS (at most 58.8 ps);
                                         59.1, 57.9 and 55.5 ps before the stage
port registers from the mean, clk_fab    3.0 ps at every corner (at most 100 ps)
clock-pin slew at TT                     47.1 ps (at most 60 ps)
slew and capacitance                     0 pins over at SS, TT and FF (electrical 13 of 13)
routing, drc, lvs                        5 of 5, 3 of 3 (92 of 456 windows), 7 of 7
ir                                       VDD 1.14%, VSS 1.02% (at most 3%)
power                                    71.9 mW at TT, test=workload activity
gatesim                                  22 of 22 items, synthesised and routed netlists
=======================================  ================================================================

The swaps made the west port's subtree about 13 ps earlier, so its input
paths from west_req_ready lost about 3 ps of setup and became the worst
clk_core paths; none failed. The project's own steps of ``make signoff``
passed: the four-state run (XPROP PASS), the floorplan check (60 of 60),
the shift of the routed netlist (8 of 8 chains, ``make scan-sim-final``)
and the cell report on the routed netlist (131,183 standard cells, 0
outside the approved list, 340 SLVT cells, 0.3%). The run with the
release bars followed on the same database (section 9).

8. CI and placement time
========================

CI stays over the 20 minutes aimed at because of placement. Of clean-1's
1,331 s of placement, 739 s are the first timing-driven pass of the
global placer, which rebuffers every driver on one thread at an
overflow of 0.63; the second pass, at 0.19, did the same work in 62 s.
A trial moved the first pass to an overflow of 0.40
(``-timing_driven_net_reweight_overflow {40 20}``, from clean-1's
floorplan, 8 threads, beside the first sign-off run): placement took
1,472 s and ended at +12.8 ps with 115,543 cells, against 1,331 s and
+14.0 ps. The sign-off run shared the cores, so the times compare only
roughly, but the trial showed no saving, so the placement stage is unchanged, and
CI's time is listed as open.

Two trials of ``.ci/run`` from a fresh clone with an empty HOME passed
all 8 steps: commit e5062eb in 1,875 s at 6 threads beside the second
sign-off run (placement 1,351 s), and commit 3567d2a in 2,250 s at the
default 8 threads with nothing else running (placement 1,523 s). In
both, placement ran beside the bench, coverage and mutant runs of the
same CI step group. A third trial, of commit dcbc518 at 6 threads beside
the release run of section 9, passed all 8 steps in 2,031 s (placement 1,459 s).
A fourth, of commit 94c52d1 at the default 8 threads beside the draws of
the deck with seeds 2 and 3 (section 9), passed all 8 steps in 1,962 s
(placement 1,397 s).

A profile of the placement stage shows where the first pass goes. The
stage was run again from clean-1's floorplan database in a scratch
folder at 4 threads, and ``perf record`` sampled the process for 90 s
in the first pass, with three ``gdb`` stack samples beside it. Its
placed DEF is the same file, byte for byte, as clean-1's at 8 threads.
47% of the samples lie in ``odb::dbNetITermItr::size``, which counts a
net's pins by walking its list, called from
``rsz::Rebuffer::fullyRebuffer`` under ``rsz::Resizer::findResizeSlacks``
and ``gpl::TimingBase::executeTimingDriven``; the next entries are the
delay calculator's (2% each)::

   47.32%  openroad.bin  [.] odb::dbNetITermItr::size
    2.28%  openroad.bin  [.] sta::Table::findValueOrder2
    2.13%  openroad.bin  [.] sta::DmpAlg::findDriverParams
   #0 odb::dbNetITermItr::size(odb::dbObject*) const ()
   #1 ?? ()
   #2 rsz::Rebuffer::fullyRebuffer(sta::Pin*) ()
   #3 rsz::Resizer::findResizeSlacks(bool) ()
   #4 gpl::TimingBase::executeTimingDriven(bool) ()

The pass's progress rows came at a steady rate, 10,400 driver pins
every one to three minutes, from about 15:25 to 15:41 (wall clock of
the profile run, whose stage took 1,424 s from launch to database, two minutes of it
with perf and gdb attached), so the time is spread over the drivers rather than
spent on one large net. The second pass rebuffered as many pins
(104,972) from 15:43:00 to 15:44:21. The profile names the cost but
not a setting that removes it. The options that the placer lists
(``help global_placement``) move the timing-driven passes (the trial
above), keep their changes only below an overflow, or turn timing-driven
placement off; none of them names the rebuffering. One scratch run
tried the last: the same stage with ``global_placement`` without
``-timing_driven``, from clean-1's floorplan at 4 threads, took 601 s
against the profile run's 1,424 s, both beside the release run, and ended at setup WNS
-26.9 ps (TNS -395.2 ps) with 121,329 standard cells, against +14.0 ps
and 116,168. It comes within 5% of the period, but starts the clock
tree 41 ps worse with 5,000 more cells, so it was not adopted; it is a
choice for the next rebuild, with the cost in slack measured at the
clock tree rather than guessed here. A change to the stage's netlist
or options changes every database after it, and so waits for a rebuild
and a sign-off run of its own.

The placer's log does not say why the first pass costs more than the
second: both rebuffered about 105,000 driver pins, the first removing
12,923 buffers and inserting 10,276, the second removing 10,523 and
inserting 10,157. What differs is the netlist that the first pass
starts from, the synthesised one, in which ABC's ``buffer -c`` and
Yosys's ``insbuf`` left about 10,600 buffers. A
second scratch run (a scratch folder outside the checkout, clean-1's floorplan,
4 threads, beside two draws of the deck) added ``remove_buffers`` ahead
of ``global_placement`` and changed nothing else. The resizer removed
10,607 buffers (RSZ-0026), and the stage took 584 s against the
profile run's 1,424 s at the same thread count. It ended at setup WNS
+12.4 ps (TNS 0) and hold +0.1 ps with 115,529 standard cells and
16,011 um2 of standard-cell area (48.4% of the core less halos),
against clean-1's +14.0 ps, 116,168 cells and 16,099 um2 (48.7%). The
first timing-driven pass began at an HPWL of 616 mm against 843 mm. The
trial's placed database passed CI's two placed checks, ``make
early-placed`` (4 checks passed, 85,350 timed endpoints) and ``make
check-floorplan`` (60 of 60 items). This
is the change for the next rebuild: it takes about 800 s off the
placement stage and so off CI, at a placed slack within 2 ps of
clean-1's. It was not made in the committed flow, because the route,
ECO and sign-off that would follow it take about seven hours here
(route 1 h 47 min, ECO 2 h 54 min and sign-off 1 h 25 min in clean-1),
and the committed flow is the one that built the signed-off database.
Run trial-2 (``runs/trial_2.rst``) took the change on to a routed
database: it routed clean, but left the rst_fabric_n bound 2.2 ps short
in the ECO stage's timing, so the next rebuild needs more than this
one change.

The last step of CI, the scan shift simulation of the placed netlist,
took 6 min 47 s as one Icarus run of all eight chains (52 s of it
compiling). It now runs eight times, once for each chain, as many at a
time as ``NUM_THREADS`` allows: run K shifts random bits into chain K
and zeros into the others, and checks all eight outputs, so a bit lost
in a chain or crossing into another still fails. On clean-1's placed
netlist it took 3 min 10 s at 8 jobs (commit 756fc93), and the netlist
with chain 3 cut by ``tests/faults/break_scan_chain.py`` gave
``7 passed, 1 failed`` (34 wrong bits, all in run 3); the sign-off
tool's fault case ``broken_scan_chain`` passed with it (``--only
faults``, 4 of 4, 440 s).
A fifth trial of ``.ci/run``, of commit 756fc93 from a fresh clone
with an empty HOME at 8 threads, beside the placement and clock-tree
stages of another build, passed all 8 steps in 1,742 s against the
fourth trial's 1,962 s: placement took 1,392 s, and the scan shift
ended 3 min 22 s after it, against about 7 min.

9. Release run
==============

``signoff run signoff/iguana_sre.toml -j 8 -D build=build --release
--out build/signoff/release`` (now ``make signoff-release``) ran at
commit dcbc518 on the build of section 7, with
``signoff/pending`` empty, from 14:47 to 16:15 (5,256 s), beside the
profile and placement runs of section 8 and a CI trial. It ended
``SIGNOFF PASS`` with the release bars (``runs/clean_1/signoff_release.log``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1278 s
   PASS  clocks       16 of 16 items passed, 3361 s
   PASS  routing      5 of 5 items passed, 4242 s
   PASS  faults       4 of 4 items passed, 993 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS iguana_sre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those of section 7 (setup +3.3 ps, hold +7.4 ps, 71.9
mW, 85,350 timed endpoints). The one check beyond section 7's 29 is
record, which section 7's run wrote rather than compared: here it
compared the run's figures with ``runs/signoff.csv`` (24 of 24). Of
the 38 input files that the run hashed, 37 are those of section 7; the
GDS differs only as a file, since it was streamed again from the same
final database when the skew stage of commit f17325a was rerun
(section 6), and a GDS header carries the time of writing. The final
database, DEF and netlist are the same files.

The deck runs on 92 of the die's 456 windows, drawn by the run's seed.
Eight more draws on the same GDS, ``--only drc --seed N`` for N of 2 to
9, two at a time at 5 to 7 threads (``runs/clean_1/signoff_drc_seedN.log``),
passed as well, with no marker outside the rules that stock blocks
break::

   seed 2: PASS  drc  3 of 3 items passed, 799 s  (87068 markers in 16 stock rules)
   seed 3: PASS  drc  3 of 3 items passed, 805 s  (88692 markers in 17 stock rules)
   seed 4: PASS  drc  3 of 3 items passed, 728 s  (85934 markers in 17 stock rules)
   seed 5: PASS  drc  3 of 3 items passed, 739 s  (89165 markers in 17 stock rules)
   seed 6: PASS  drc  3 of 3 items passed, 694 s  (87392 markers in 16 stock rules)
   seed 7: PASS  drc  3 of 3 items passed, 724 s  (90073 markers in 18 stock rules)
   seed 8: PASS  drc  3 of 3 items passed, 911 s  (92213 markers in 16 stock rules)
   seed 9: PASS  drc  3 of 3 items passed, 922 s  (85958 markers in 17 stock rules)

``scripts/drc_windows.py`` places each window file that the deck ran
on (``drc/windowN.gds`` of each run's folder) on the die's 19 x 24 grid
and counts the union (``runs/clean_1/drc_windows.txt``). The nine
draws overlap heavily, since the draw favours windows that hold more
signal wires: together they ran the deck on 308 of the 456 windows
(67.5%), the last draw adding 7. Of the 148 windows never run, 33 lie
wholly inside a macro's outline (black boxes here), 47 partly over one
and 68 clear of the macros. Of those 68, 55 lie in the top five and
bottom seven rows of windows, in the corners and the gap between the
north macros that the placement left nearly free of cells (the placed
picture), and 13 among the cell rows between. The draws on those 148 windows
remain open; more seeds add fewer windows each. The script fails on a
run folder with no window files and on two files of one run that
fall on one window (tried on a folder holding one window file twice).
