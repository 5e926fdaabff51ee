.. ---------------------------------------------------------------
.. clean_5.rst    Build of the current flow from an empty build folder
.. ---------------------------------------------------------------

==============================================================
Run clean-5: the current flow from an empty build folder
==============================================================

1. Run
======

The build folder of run clean-4 was lost with its machine before its
ECO stage ran. Run clean-5 builds every stage from the committed files
of commit e5e0d88 into an empty build folder with
``make handoff NUM_THREADS=8``, in a work tree of that commit, from
06:10 (UTC). It is the first run of the clock stage and of the fix
stage's leaf clock buffers on a routed database. The machine has 15
cores (AMD EPYC, 2.6 GHz) and 47 GB, and the run had it to itself but
for the trials of section 4.

==========  ============  ============  ============
Stage       clean-5       clean-3       clean-4
==========  ============  ============  ============
synthesis   about 125 s   about 120 s   --
floorplan   31 s          24 s          42 s
place       1,778 s       1,723 s       2,705 s
cts         994 s         859 s         2,072 s
groute      660 s         590 s         1,187 s
route       8,496 s       6,680 s       15,419 s
eco         7,730 s       11,125 s      --
skew        502 s         375 s         --
fix         3,285 s       3,841 s       --
trim        242 s         311 s         --
==========  ============  ============  ============

2. Identity with clean-3
========================

Synthesis, placement, the clock trees and the global route repeat
clean-3 and clean-4 at the same thread count: the stage reports give

=======  ==================  ============  ==================
Stage    Setup WNS / TNS     Hold WNS      Cells (standard)
=======  ==================  ============  ==================
place    +13.3 ps / 0        -4.1 ps       116,118
cts      -28.2 ps / -193.0   +2.1 ps       125,505
groute   -34.0 ps / -34.0    0.0 ps        125,814
=======  ==================  ============  ==================

Synthesis gave the netlist of the same SHA-256 (3b8bba36d0dc9aef...).
The detailed route ended with no violation after eight passes with
clean-3's counts (45,409, 12,515, 10,480, 640, 30, 1, 1 and 0), with
1,087,660 um of wire and 1,505,345 vias, at a peak of 44.2 GB.

3. ECO stage
============

Round 0 timed the routed database as clean-3 did (setup -6.3 ps, hold
-27.8 ps, TNS -172.0 ps, 35 slew misses), and its repair changed 2,574
cells and took the wires off 5,072 nets, as in clean-3. With the cell
of ``eco_access_cells`` unrouted from the start, the first route
attempt ended with no violation in 6,174 s (clean-3 needed a second
attempt after 4,287 s lost to DRT-1231). Rounds 1 and 2 timed setup at
+21.4 ps, hold at -8.3 ps (TNS -13.2 ps) and two slew misses, found no
Vt swap, and the stage ended after 7,730 s with the database of
clean-3's ECO row (128,304 standard cells).

4. Trials on the routed databases
=================================

While the ECO stage ran, the fix stage's first two sessions and the
clock stage's first session were tried on copies of this run's
databases in a scratch folder, at three and four threads, with the
trial sessions marked first for the kernel's out-of-memory killer. A
first clock trial beside the ECO stage's route was killed that way.

* ``fix_clock.tcl`` and ``fix_edit.tcl`` on ``4_route.odb`` with the
  ECO stage's round 0 extraction: the same nine ring address clock pins
  as in clean-3 are over the 50 ps bound at TT, now at 73.4 to 77.0 ps
  on the routed wire (62.1 ps at most with placement parasitics), all
  on ``clknet_2_3_0_clk_ring_regs``; the edit put one BUFx4 (RVT) at
  (57.8, 205.2) um, as in clean-4's trial. On that database, before the
  ECO repair, the edit also listed 85 hold endpoints and 27 slew nets.
* ``clock_time.tcl`` on the ECO stage's database after round 0's route,
  with its own extraction, under the flow SDC: it counted all 20,471
  registers as port registers, since the flow SDC leaves ``scan_en``
  free and its fanout reaches every scan enable (latest +87.0 ps,
  earliest -87.2 ps, 492 registers over the bound). The clock stage
  now holds ``scan_en`` at 0 while it counts, as the func mode does,
  and stops if every register counts. Run again so, it counted 1,861
  port registers (1,709 of clk_core, as sign-off counted for clean-3,
  and 152 of clk_fabric):

     before: latest +87.0 ps, earliest -49.7 ps; 118 registers over; slew 72.1 ps at u_ring.read_address[7]$_SDFF_PP0_/CLK, 9 pins over; slow setup 21.4 hold -6.5; typical setup 74.3 hold -5.9; fast setup 93.3 hold -8.3
     after: latest +53.7 ps, earliest -48.6 ps; 52 registers over; slew 69.7 ps at u_ring.read_address[7]$_SDFF_PP0_/CLK, 9 pins over; slow setup 21.4 hold -6.5; typical setup 74.3 hold -5.9; fast setup 93.3 hold -8.3
     46 cells swapped; 9 items over the specification's clock limits

  The 46 swaps were leaves of two west port branches and of ring FIFO
  entry 3's gated clock, two branch buffers and the ring address
  driver. After them no port register is beyond 58.8 ps from the mean
  in this extraction, but 52 are inside the stage's 8 ps margin (at
  most +53.7 ps, at FF), and the ring address pins stay over the slew
  bound, which the fix stage's leaf buffer is there to meet. The hold
  misses at FF are the ECO stage's, which the fix stage repairs. The
  session took 9 min 22 s and 5.7 GB.
* The new stop was seen to fail once on a bad input: a scratch copy
  of ``clock_time.tcl`` with the case analysis on ``scan_en`` taken out
  stopped on the same database with
  ``clock: every register counts as a port register (20471)``.

5. Skew, fix and trim stages
============================

The skew stage (its own list of 1,848 port registers) made clean-3's
swaps. The fix stage's first session listed 15 register clock pins over
50 ps at TT, all ring address registers on two leaf nets:
``clknet_2_3_0_clk_ring_regs`` (nine pins, 68.8 to 72.1 ps) and
``clknet_2_2_0_clk_ring_regs`` (six pins, 51.7 to 53.5 ps). The edit
gave each net a BUFx4 (RVT) leaf buffer next to the registers, at
(57.8, 205.2) and (57.6, 205.5) um, and added 16 hold buffers and 6
repeaters, as in clean-3's second fix pass; the route of the 45 changed
nets and 275 neighbour nets ended with no violation on its first attempt
in 2,869 s. The trim stage made clean-3's three Vt swaps and left one
slew pin inside its margin (``capture_data[244]``, 303.8 ps against the
320 ps limit), as in clean-3.

6. Clock stage
==============

The clock stage's first session timed the trim database on its own
extraction at SS, TT and FF::

   1861 port registers and 20471 register clock pins; skew 5% of the period less 8.0 ps; slew 60.0 ps at typical less 6.0 ps
   before: latest +76.0 ps, earliest -49.0 ps; 55 registers over; slew 45.3 ps at u_expander.partial_beat[446]$_DFF_P_/CLK, 0 pins over; slow setup 21.3 hold 7.1; typical setup 74.3 hold 7.6; fast setup 93.3 hold 5.1
   after: latest +53.6 ps, earliest -48.8 ps; 52 registers over; slew 45.3 ps at u_expander.partial_beat[446]$_DFF_P_/CLK, 0 pins over; slow setup 21.3 hold 7.1; typical setup 74.3 hold 7.3; fast setup 93.3 hold 4.4

* Clock-pin slew: with the fix stage's two leaf buffers, the worst
  register clock pin reads 45.3 ps at TT (clean-3's sign-off: 71.2 ps
  at ``u_ring.read_address[7]``), and none is over the bound.
* Port skew: before the stage the latest port register read +76.0 ps
  from the mean, where sign-off read 76.1 ps at ring FIFO entry 3 in
  clean-3. The stage's 15 swap steps on 8 cells (the seven leaves of that entry's gated
  clock to LVT and then to SLVT, and its branch buffer to LVT) took
  that entry to +53.7 ps at SS and the latest port register to
  +53.6 ps at FF, inside the 58.8 ps limit. 52 port registers of the
  west read-data capture and write-data registers, whose leaves the
  skew stage had already swapped, stay inside the stage's 8 ps margin
  (51.6 to 53.6 ps at FF); the stage left them as they were.
* Hold stays met at every corner in the flow's timing (+7.1, +7.3 and
  +4.4 ps at SS, TT and FF), setup at +21.3 ps.

The second session (``clock.tcl``) stopped at once: the swap list names
cells by their database names, whose brackets are escaped
(``clkbuf_leaf_0_u_ring.g_fifo\[3\].gated_clk``), and reading each line
as a Tcl list took the backslashes out. Commit 5d86131 splits the line
into words; the stage was started again from the trim database with
that session alone changed. The skew stage's reader has the same form
and read this run's list only because none of its names has a bracket.

Run again, the second session applied the 8 swaps (flow SDC: hold at FF
+5.1 to +4.4 ps, setup unchanged at +21.3 ps) and wrote ``5_clock.odb``
(clock stage 302 s and 141 s).

7. Final database, GDS and hand-off views
========================================

The final stage (374 s) wrote the final database, netlist, SPEF and
report: 128,328 standard cells, setup +14.9 ps at SS and hold +4.0 ps
in the flow's timing. ``make handoff`` then wrote the GDS and the
hand-off views (func at SS and FF, shift at SS), each in a session of
its own. The build folder keeps every stage with its stamp.

8. Not run
==========

No full sign-off run (``make signoff``) of this database has been made,
nor the release run, nor the project's own checks on its routed
netlist. A sign-off run of the clocks check alone (``--only clocks``,
no sign-off) was started on the final database at 13:20 (UTC) and had
not ended when the session's work was landed; its result is not known.
The two clock rows therefore stay in ``signoff/pending``.
