.. ---------------------------------------------------------------
.. trial_2.rst    Placement without synthesis buffers, to sign-off
.. ---------------------------------------------------------------

===================================================================
Run trial-2: placement without synthesis buffers, taken to sign-off
===================================================================

1. Run
======

Run trial-1 (``runs/clean_1.rst``, section 8) placed clean-1's floorplan
with ``remove_buffers`` ahead of global placement, in 584 s against
1,424 s, at +12.4 ps. trial-2 takes that change through the clock
tree, global route and detailed route, to see what it costs after
placement before the committed flow takes it. It is a build in a
scratch folder outside the checkout, by ``make handoff NUM_THREADS=8``,
from the files of commit 756fc93 with one change, to ``flow/place.tcl``:
these four lines ahead of ``global_placement``::

   # Synthesis leaves about 10,600 buffers (ABC's buffer -c and insbuf).
   # Removing them before global placement cut the stage from 1,424 s to
   # 584 s at 4 threads, at a placed slack within 2 ps (run trial-1).
   remove_buffers

The synthesised netlist and floorplan database are clean-1's files,
copied, whose stage stamps matched the content, so the build began at
placement. Commit ba34be6 took the change into the committed flow,
with a path sizing step in the routed ECO (section 3), and every stage
from placement on in this folder matches that commit's files by their
stage stamps: ``make signoff`` on it found every stage current. The
sign-off failed one check (section 5), and commit c3e5b50 reverted
ba34be6, so the committed flow is again the one that built clean-1.

2. Results
==========

Each stage's own timing at SS (hold at FF), as in ``runs/runs.rst``;
the route row is the ECO stage's first timing of the routed database,
on its own extraction, and the eco row its last. clean-1's figures
stand beside.

=======  =========  ==================  ===================  ============  ==================
Stage    Time       Setup WNS / TNS     clean-1              Hold WNS      Cells (standard)
=======  =========  ==================  ===================  ============  ==================
place    580 s      +12.4 ps / 0        +14.0 ps / 0         +0.1 ps       115,529
cts      1,141 s    -27.5 ps / -77.5    -11.3 ps / -11.3     +5.0 ps       124,795
groute   1,450 s    -34.3 ps / -360.3   -17.9 ps / -330      +4.4 ps       126,066
route    7,804 s    -27.2 ps / -910.3   -10.9 ps / -215.4    -25.6 ps      --
eco      6,685 s    +5.4 ps / 0         +2.1 ps / 0          +6.0 ps       128,522
=======  =========  ==================  ===================  ============  ==================

Placement took 580 s at 8 threads (beside a CI trial), the same
database as trial-1's at 4 threads by its figures. Global route had no
overflow on M2 to M7 (31.7% usage over all layers, against clean-1's
32.7%). The detailed route took nine iterations to 0 violations
(56,305 after the first, then 13,622, 11,329, 877, 88, 23, 18, 18, 0),
2 h 10 min at 8 threads with a peak of 44.0 GB, and 1,030,154 um of
wire against clean-1's 1,064,225 um.

The routed database starts the ECO stage further from closure than
clean-1's: setup -27.2 ps with TNS 4.2 times clean-1's, hold -25.6 ps
against -7.8 ps, and 40 slew misses against 29 (the first ECO run's
rounds report; section 3's run timed the same database alike)::

   round 0 timing (252 s): setup_wns -27.2 setup_tns -910.3 hold_wns -25.6 hold_tns -32.2 slew_misses 40 cap_misses 0 clean 0

The worst setup path runs into the line buffer's write data
(``u_line_buffer.u_ram_low.u_macro/wd_in[249]``), with 58.7 ps on its
last wire at a slew of 136 ps; the west_wr_data capture registers
follow at -18 ps. That run's round 0 repair (641 s)
acted on both kinds: it resized 101 cells (84 to a faster Vt), swapped
pins on 3, and inserted 2,426 hold buffers (+0.7% area), after which
its own estimate left one setup endpoint failing, the rst_fabric_n
bound at -2.2 ps, and no hold miss::

   final |       0 |     101 |        0 |      0 |     3 |    +0.0% |   -2.173 |   -52032.5 |       -2.2 |      1 | u_handshake.u_fabric_running_sync.stage\[0\]$_DFF_P_/D
   round 0 repair (641 s): repair full cells_changed 2552 flavour_swaps 75 cells_removed 0 nets_rerouted 5059 wires_lost_otherwise 201

The rst_fabric_n bound (``set_max_delay -ignore_clock_latency 1176``
from the port to clk_core) reads -2.2 ps in the ECO's extraction,
against +2.3 ps in clean-1, and no repair changes it, since the path is
the port, its input buffer (already BUFx12f in SLVT) and one wire to
the synchroniser's first stage. Its input delay counts from the mean
arrival of clk_fabric, and the trees differ: the reported reference
arrival is 122.3 ps here. With clean-1's sign-off reading about 1 ps
above its ECO figure, this bound would miss sign-off by about 1 ps.
The wire to the synchroniser is 4.7 ps of the path, so moving the
flip-flop would gain little; the flip-flop's setup time (23.5 ps in
LVT, 19.9 ps in SLVT) and the buffer's input load gain more, and the
ECO of section 3 takes both. Sections 1 and 2 were written before it;
the table's eco row is section 3's.

3. Routed ECO
=============

The first ECO run on this build, with the ECO stage of commit
756fc93, ended with its round 0 reroute unfinished, and is not counted
here. Commit ba34be6 made two changes: ``flow/place.tcl`` takes
``remove_buffers`` as above, and ``flow/eco_repair.tcl`` ends a round's
repair with a path sizing step. For each setup endpoint that repair
leaves failing, it tries every cell on the endpoint's worst path in
every approved master of its function (every flavour only, in a Vt-swap
round) and keeps the one that gives the endpoint the most slack, where
no other endpoint loses setup slack and hold gets no worse. The step
exists because repair_timing neither swaps the synchroniser's flip-flop
nor picks a faster size of the input buffer on the rst_fabric_n bound.
Tried on round 0's repaired database of the stopped run, it took the
bound from -2.2 ps to +5.7 ps in 32 s. Two starts of the stage were
stopped before the run below and are not counted: in one, a comment in
``flow/eco_time.tcl`` changed while an OpenROAD session was reading the
script, which OpenROAD reads as it runs, and the session failed on the
shifted text; in the other, the step changed nothing, because it
skipped fixed cells and the repair session locks every placed cell for
legalisation. The step now skips only macros.

The ECO stage of commit ba34be6 then ran in this build's folder from
the routed database of section 2, in 6,685 s
(``runs/trial_2/5_eco_rounds.rpt``)::

   round 0 timing (247 s): setup_wns -27.2 setup_tns -910.3 hold_wns -25.6 hold_tns -32.2 slew_misses 40 cap_misses 0 clean 0
   round 0 repair (649 s): repair full cells_changed 2554 flavour_swaps 76 cells_removed 0 nets_rerouted 5065 wires_lost_otherwise 205 path_sizing 2
   path sizing: input27224 BUFx12f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL (endpoint u_handshake.u_fabric_running_sync.stage[0]$_DFF_P_/D, 1.5 ps)
   path sizing: u_handshake.u_fabric_running_sync.stage[0]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL (endpoint u_handshake.u_fabric_running_sync.stage[0]$_DFF_P_/D, 5.7 ps)
   round 0 route (5563 s)
   round 1 timing (225 s): setup_wns 5.4 setup_tns 0.0 hold_wns 6.0 hold_tns 0.0 slew_misses 0 cap_misses 0 clean 1

=====================  ================================================================
Repair                 Result
=====================  ================================================================
repair_design          27 slew violations: 3 cells resized, 30 buffers in 27 nets
repair_timing -setup   234 endpoints under the 20 ps margin: 101 cells resized (17 up,
                       84 to a faster Vt), 3 pin swaps; the rst_fabric_n bound stays
                       at -2.2 ps
repair_timing -hold    2,391 endpoints under the 10 ps margin: 2,426 hold buffers
                       (+0.7% area), with the setup margin kept
path sizing            the rst_fabric_n input buffer from BUFx12f to BUFx6f (SLVT),
                       and the synchroniser's first stage from LVT to SLVT: -2.2 ps to
                       +5.7 ps in the repair's estimate
=====================  ================================================================

The repair took the wires off 5,065 nets, and the neighbour rule off
28,458 more. The router's passes ended with 56,623, 5,986, 3,612, 238,
12, 1, 1 and 0 violations in 5,563 s (1 h 24 min of routing, 44.6 GB
peak), without a DRT-1231 stop, and the wire check passed (every signal
net with two or more pins has wires). Round 1 timed the database clean:
setup +5.4 ps at SS, which is the rst_fabric_n bound (clk_core's worst
is +14.5 ps, into the compactor's clock gate enable), and hold +6.0 ps
at FF.

4. Skew and final stages
========================

The skew stage found no port register more than 5% of the period less
8 ps from its clock's mean, so it swapped nothing
(``runs/trial_2/5_skew.rpt``)::

   before: latest +38.7 ps, earliest -11.2 ps; 0 registers over; slow setup 5.4 hold 8.5; typical setup 57.0 hold 10.4; fast setup 84.1 hold 6.0

The final stage took 440 s: 128,522 standard cells (clean-1: 131,183),
0.5% of them SLVT, 17,160.9 um2 of standard-cell area and 51.9% of the
core less halos. The GDS and the hand-off views followed. The layout
pictures are ``runs/trial_2/iguana_sre_placed.png`` and
``runs/trial_2/iguana_sre_routed.png``.

5. Sign-off
===========

``make signoff NUM_THREADS=8`` on commit ba34be6, with the build folder
of this run, found every stage current and ran the full sign-off with
the project's own checks beside it. The run ended ``SIGNOFF FAIL``: 28
checks passed and clocks failed (``runs/trial_2/signoff_full.log``)::

   FAIL  clocks       14 of 16 items passed, 3409 s
           fail slew/func/TT: 73.676 ps (at most 60), expander_out_beat[509]$_DFF_P_/CLK; 2 of 20456 pins over
           fail slew/shift/TT: 73.676 ps (at most 60), expander_out_beat[509]$_DFF_P_/CLK; 2 of 20456 pins over
   PASS  routing      5 of 5 items passed, 4294 s
   PASS  faults       4 of 4 items passed, 434 s
   SIGNOFF FAIL iguana_sre (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

=======================================  ================================================================
Figure                                   Sign-off of trial-2 (clean-1 beside)
=======================================  ================================================================
setup, func and shift, SS                +4.4 ps on the rst_fabric_n bound (+3.3 ps); +14.5 ps on
                                         clk_core, into the compactor's stage-1 clock gate enable
hold, func and shift                     +6.0 ps at FF (+7.4), +8.5 ps at SS, +10.4 ps at TT
clock-pin slew at TT                     73.7 ps and 70.8 ps on two registers, 2 of 20,456 pins over
                                         60 ps (47.1 ps)
routing, drc, lvs                        5 of 5, 3 of 3 (92 of 456 windows), 7 of 7
ir                                       VDD 1.13%, VSS 1.02% (at most 3%)
power                                    71.5 mW at TT, test=workload activity (71.9 mW)
wire                                     1,031,090 um (1,065,340 um)
standard cells                           128,522 on the routed netlist, 0 outside the approved list,
                                         646 SLVT (0.5%) (131,183)
=======================================  ================================================================

The other checks passed: lock, size, design, structure, bench, equiv,
coverage, grid, lvs, gatesim (22 of 22), crossings, macros, power,
placement, drc, mutants, electrical, parasitics, slack (36 of 36),
corners, ir, rtl, exceptions, constrained, sdc, routing, goals and
faults. The project's own steps passed: the four-state run (XPROP
PASS), the floorplan check (60 of 60), the shift of the routed netlist
(8 of 8 chains) and the cell report. The run's figures are in
``runs/trial_2/signoff.csv``; ``runs/signoff.csv`` keeps clean-1's.

The two registers over the limit are ``expander_out_beat[509]`` (73.7 ps)
and ``u_compactor.stage1_count[0]`` (70.8 ps). In the flow's SS timing of
the final database, the first sits straight on a second-level net of the
expander queue's gated clock, ``clknet_2_3_0_u_expander.u_queue.g_entry[0].gated_clk``:
a BUFx12f at (64, 82) um drives nine leaf buffers, an inverter load and
this register over 24.8 fF of wire, out to (120, 96) and (51, 115) um,
and the register's clock pin at (75, 114) um sees 84.9 ps at SS against
55.4 ps at the driver. The second sits the same way on
``clknet_2_3__leaf_u_compactor.stage1_clk``: a BUFx12f at (52, 156) um
drives eleven leaf buffers and this register over 29.5 fF of wire, and
its clock pin at (73, 128) um sees 85.0 ps at SS. In both trees the
register is the one sink that the clock tree stage hung on a branch net
beside the leaf buffers, with one leaf far from the rest. The flow has
no check of its own on clock-pin slew against the sign-off's
60 ps at TT: the clock tree stage and the ECO's repair work to the
Liberty limits, so the first sign of the miss is the sign-off run.
A flavour swap of the driver moves no wire but leaves most of the
wire's share of the slew: tried on the final database in the flow's SS
timing, SLVT drivers took the two pins from 84.9 and 85.0 ps to 74.6
and 72.7 ps, about 65 and 63 ps at TT by the sign-off's ratio of TT to
SS on the first pin (73.7 to 84.9 ps), still over 60 ps. A larger driver or a move of the register to
a leaf changes wires, which means a routed ECO round of about 1 h 30 min
and a new sign-off run of about 1 h 15 min; neither was run before this
record was written.

6. CI
=====

A trial of ``.ci/run`` from a fresh clone of commit ba34be6 with an
empty HOME passed, 8 of 8 steps, in 1,037 s at 8 threads beside the
sign-off run of section 5 (placement 649 s). An earlier trial with the
same files but for the ECO's path sizing step, which CI does not run,
passed in 904 s beside this build's ECO (placement 545 s). clean-1's flow takes 1,742 s (trial of 756fc93).

7. Decision
===========

The change is not adopted yet, and commit c3e5b50 reverted it: the
signed-off database is clean-1's, and the committed flow is the one
that builds it. trial-2 shows that the placement change with the path
sizing step closes setup and hold, passes 28 of 29 sign-off checks and
brings CI under 20 minutes, but its clock tree leaves two register
clock pins over the sign-off's clock-pin slew at TT. The next build
with the change needs the clock tree stage to keep register clock
pins off the long upper-level nets, or to work to a clock-pin slew
limit derived from the sign-off's 60 ps at TT, and a flow check of
clock-pin slew at TT ahead of the sign-off run; it rebuilds from the
clock tree on (clock tree 19 min, global route 24 min, detailed route
2 h 10 min, ECO about 1 h 50 min, sign-off 1 h 15 min at 8 threads).
