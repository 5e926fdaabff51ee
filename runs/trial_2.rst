.. ---------------------------------------------------------------
.. trial_2.rst    Placement without synthesis buffers, routed
.. ---------------------------------------------------------------

==================================================================
Run trial-2: placement without synthesis buffers, taken to routing
==================================================================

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
placement. The committed flow is unchanged; the change waits for a
build that the ECO closes and the sign-off passes.

2. Results
==========

Each stage's own timing at SS (hold at FF), as in ``runs/runs.rst``;
the route row is the ECO stage's first timing of the routed database,
on its own extraction. clean-1's figures stand beside.

=======  =========  ==================  ===================  ============  ==================
Stage    Time       Setup WNS / TNS     clean-1              Hold WNS      Cells (standard)
=======  =========  ==================  ===================  ============  ==================
place    580 s      +12.4 ps / 0        +14.0 ps / 0         +0.1 ps       115,529
cts      1,141 s    -27.5 ps / -77.5    -11.3 ps / -11.3     +5.0 ps       124,795
groute   1,450 s    -34.3 ps / -360.3   -17.9 ps / -330      +4.4 ps       126,066
route    7,804 s    -27.2 ps / -910.3   -10.9 ps / -215.4    -25.6 ps      --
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
against -7.8 ps, and 40 slew misses against 29
(``5_eco_rounds.rpt``)::

   round 0 timing (252 s): setup_wns -27.2 setup_tns -910.3 hold_wns -25.6 hold_tns -32.2 slew_misses 40 cap_misses 0 clean 0

The worst setup path runs into the line buffer's write data
(``u_line_buffer.u_ram_low.u_macro/wd_in[249]``), with 58.7 ps on its
last wire at a slew of 136 ps; the west_wr_data capture registers
follow at -18 ps. Round 0's repair (641 s, ``5_eco_repair0.log``)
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
above its ECO figure, this bound would miss sign-off by about 1 ps
unless the placement puts the synchroniser's first stage nearer the
input buffer, or the clk_fabric tree comes out shorter.

3. Decision
===========

The placement change is not adopted yet. It saves about 800 s of every
placement and CI run, and routes clean, but it leaves the reset bound
2.2 ps short where no ECO repair reaches; the ECO's repair met every
other endpoint in its own estimate, from four times clean-1's setup
TNS and three times its hold WNS, at 2,426 hold buffers against
clean-1's 1,696. The next rebuild
with it needs the synchroniser's first stage placed beside the
rst_fabric_n input buffer (a placement constraint of the floorplan,
taken by every later stage), and an ECO run measured against clean-1's
2 h 54 min. The reroute of this build's round 0 was still running when
this record was written; its result is not recorded here.
