.. ---------------------------------------------------------------
.. clean_2.rst    Clean build of the mended RTL
.. ---------------------------------------------------------------

======================================
Run clean-2: clean build, mended RTL
======================================

1. Run
======

Six faults were found after the sign-off of run clean-1: four in the
restore and side-band logic, one in the AHB reset of
``ahb_hreadyout``, and the hand-off SDC. Their mends change the RTL
(commits f2282e4, 92dcd9b, 300199f, 8cc5961 and a53a793), the scan
replacement and floorplan check for the new asynchronous-reset
flip-flop (commit 3470664) and the hand-off stage (commit 5ac0ebd).
The flow is otherwise clean-1's. This run builds every stage from the
committed files of commit 3470664 into an empty build folder, by
``make route NUM_THREADS=8`` on a new checkout. The later commits up
to the one that records this run change documents, the bench and the
run records only, none of them an input of the flow.

The table gives the stage run times at 8 threads. Placement ran beside
a CI trial, and the clock tree and global route stages beside that
trial and the bench, coverage and mutant runs, so their times are
longer than clean-1's (1,331 s, 860 s and 1,124 s).

==================  ============  ====================================================
Stage               Time          Note
==================  ============  ====================================================
synthesis           about 130 s   116,367 cells (clean-1: 114,668)
floorplan           29 s          grid to M9, scan swap of 20,466 flip-flops, one kept
place               1,711 s       global and detailed placement, repair, scan stitch
cts                 1,612 s       trees, macro clock taps, repair on the built tree
groute              2,047 s       global route, repair on routed parasitics, antennas
==================  ============  ====================================================

2. Results
==========

Each stage's own timing at SS (hold at FF), as in ``runs/runs.rst``,
with clean-1's figures beside.

=======  ==================  ===================  ============  ==================
Stage    Setup WNS / TNS     clean-1              Hold WNS      Cells (standard)
=======  ==================  ===================  ============  ==================
place    +15.3 ps / 0        +14.0 ps / 0         -3.5 ps       116,888
cts      -12.4 ps / -12.4    -11.3 ps / -11.3     +4.8 ps       126,418
groute   -18.9 ps / -569.4   -17.9 ps / -330      +5.0 ps       128,601
=======  ==================  ===================  ============  ==================

Placement meets setup with ideal clocks. Its hold miss of 3.5 ps is on
ideal clocks, which the clock tree stage repairs. From the clock tree
on, the worst setup path is the rst_fabric_n bound into
``u_handshake.u_fabric_running_sync``, as in clean-1: the port's
1,000 ps input delay counts from the clock tree's latency at the
fabric registers, so the path keeps about 30 ps of the 1,176 ps bound
for the input buffer and wire, and its input buffer now also feeds
the asynchronous reset of the ``ahb_hreadyout`` flip-flop. At global
route the hold repair added 734 buffers for 1,096 endpoints, and the
west write data registers fell to -15.0 ps (``west_wr_data[355]``);
clean-1 stood at -17.9 ps and -0.33 ns at this stage, and its routed
ECO closed both.

The new flip-flop's release is timed against ``clk_fabric``: after the
clock tree, recovery had +867.3 ps at SS. Global route had no
overflow on M2 to M7 (33.7% usage over all layers, 1,321,690 um of
global wire); the congestion map's usage has a mean of 68.8% and no
routing cell over 100%. ``runs/clean_2/stages.rpt`` holds the stage
reports' heads, the macro clock leads and the congestion summary.

The detailed route of this database has not been completed. It ran at
8 threads from 15:02 (UTC) with a peak of about 44 GB, and its first
two iterations left 60,404 and 15,296 violations (clean-1: 55,169 and
11,187), taking about 34 and 43 minutes (clean-1's first took 25). Its
third iteration was still running when this record was written, and
the stage was stopped there, so it must be run again.

3. Not run
==========

The detailed route, the routed ECO, skew, final, GDS and hand-off
stages and the full sign-off run have not been made on this design; ``make signoff`` from
the global route database runs them (about six hours at 8 threads with
clean-1's times). The gate-level runs, equivalence, crossings, DRC and
LVS of the current RTL are therefore open.
