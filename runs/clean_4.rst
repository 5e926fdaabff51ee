.. ---------------------------------------------------------------
.. clean_4.rst    Rebuild of clean-3 on a replaced machine
.. ---------------------------------------------------------------

==========================================================
Run clean-4: rebuild of clean-3's database, clock stage
==========================================================

1. Run
======

The build folder of run clean-3 was lost with its machine. Run clean-4
rebuilds it from the committed files into an empty build folder with
``make trim NUM_THREADS=8``, in a work tree of commit 5a48452 (the flow
that built clean-3's final database), with the ECO stage files of commit
480d136 copied in before that stage started (section 3). The stages
after the trim stage, which this run does not reach, are those of the
current flow.

The table gives the stage run times against clean-3's. The machine of
clean-4 has 15 cores at 2.0 GHz and 47 GB, and its stages take longer.

==========  ============  ============
Stage       clean-4       clean-3
==========  ============  ============
floorplan   42 s          24 s
place       2,705 s       1,723 s
cts         2,072 s       859 s
groute      1,187 s       590 s
route       15,419 s      6,680 s
==========  ============  ============

Every stage shared the machine with bench, proof and clock-stage
trials of two to four threads each, so these times are upper figures
for this machine. The detailed route took 2.3 times as long as
clean-3's, with the machine otherwise nearly idle after its first hour.
It ended with no violation after eight passes whose counts match
clean-3's (45,409, 12,515, 10,480, 640, 30, 1, 1 and 0), with
1,087,660 um of wire and 1,505,345 vias, as in clean-3, at a peak of
43.8 GB. The ECO stage then started and was stopped at once, so that
the next session starts it afresh on ``4_route.odb``.

2. Identity with clean-3
========================

A rebuild at the same thread count repeats clean-3. Synthesis gave the
netlist of the same SHA-256 (3b8bba36d0dc9aef...), and the stage
reports match clean-3's to the last digit:

=======  ==================  ============  ==================
Stage    Setup WNS / TNS     Hold WNS      Cells (standard)
=======  ==================  ============  ==================
place    +13.3 ps / 0        -4.1 ps       116,118
cts      -28.2 ps / -193.0   +2.1 ps       125,505
groute   -34.0 ps / -34.0    0.0 ps        125,814
=======  ==================  ============  ==================

3. ECO stage: the known DRT-1231 cell
=====================================

In clean-3 the first route attempt of ECO round 0 stopped after 4,287 s
with DRT-1231 on the scan input of
``u_compactor.u_queue.g_entry[3].value[15]``, which the repair had not
touched, and the second attempt, with that cell and its row neighbours
unrouted, passed in 5,444 s. Since the rebuild repeats clean-3, its
first attempt would stop at the same point. Commit 480d136 names the
cell in ``eco_access_cells``, and round 0 unroutes it from the first
attempt on, which is clean-3's second attempt.

4. Clock stage trial on the clock-tree database
===============================================

The clock stage's first session (``flow/clock_time.tcl``) ran on a copy
of clean-4's ``3_cts.odb`` with placement parasitics (``CLOCK_INPUT``
and ``CLOCK_ESTIMATE``), at four threads, to try its measures and its
swaps before a routed database exists. Its first lines::

   1848 port registers and 20471 register clock pins; skew 5% of the period less 8.0 ps; slew 60.0 ps at typical less 6.0 ps

(the count of port registers is that of the first list, below)
   before: latest +78.7 ps, earliest -19.3 ps; 103 registers over; slew 62.1 ps at u_ring.write_address[7]$_SDFF_PP0_/CLK, 9 pins over; slow setup -71.2 hold 8.3; typical setup 36.4 hold 7.6; fast setup 70.3 hold 2.1

* The stage counts 20,471 register clock pins, as sign-off did on
  clean-3. It first counted 1,848 port registers with the skew stage's
  list of ports, where sign-off counted 1,709 of clk_core. Counted by
  clock on the same database (func SDC, one corner), the 1,848 were
  1,696 of clk_core and 152 of clk_fabric, so the skew stage's list
  missed 13 clk_core registers. The ports decide it:

  ===============================================  ==================
  Ports left out                                   clk_core registers
  ===============================================  ==================
  clocks, resets, scan ports (skew stage)          1,696
  clocks, scan ports                               1,698
  clocks                                           1,711
  clocks, resets                                   1,709
  ===============================================  ==================

  The scan ports carry 13 registers of their own, the chain ends, and
  sign-off counts them while it leaves the resets out. The clock stage
  now leaves out only the clocks and the resets, and counts 1,709, as
  sign-off did.
* The nine clock pins over the slew bound (59.7 to 62.1 ps at TT) are
  the ring's address registers (``read_address`` and
  ``write_address``), the same nine that sign-off found over 60 ps at TT
  in clean-3. They are the only loads of one leaf net, driven by
  ``clkbuf_2_3_0_clk_ring_regs`` (BUFx12f, RVT) over a long wire. The
  miss therefore comes from the clock-tree stage, not from the fix
  stage's reroute.

The swaps took the port registers from 103 over the bound to none, and
kept every met slack met. Setup at SS was already -71.2 ps on this
database, before the tree's timing repair::

   after: latest +49.2 ps, earliest -18.5 ps; 0 registers over; slew 62.1 ps at u_ring.write_address[7]$_SDFF_PP0_/CLK, 9 pins over; slow setup -71.2 hold 1.9; typical setup 36.4 hold 4.6; fast setup 70.3 hold 1.5
   28 cells swapped; 8 items over the specification's clock limits

======================  =================  =================
Figure                  Before the swaps   After 28 swaps
======================  =================  =================
latest port register    +78.7 ps           +49.2 ps
earliest                -19.3 ps           -18.5 ps
hold at SS, TT, FF      +8.3, +7.6, +2.1   +1.9, +4.6, +1.5
======================  =================  =================

The swaps were 27 leaf buffers of two west port branches (13 to SLVT,
14 to LVT) and the branch buffer ``clkbuf_6_33__f_clk_core_regs`` (to
SLVT). The ring driver's swap to LVT was undone in each pass, because
it took the worst setup slack at SS from -71.2 to -71.3 ps, so a Vt
swap of that driver cannot be counted on. The fix stage now lists the
register clock pins over 50 ps at TT in a session of its own
(``flow/fix_clock.tcl``; on the same database with placement
parasitics it listed the same nine pins of 20,471), and gives the pins
of each net a leaf buffer at their centre (``flow/fix_edit.tcl``). A
trial of that edit on the same database put one BUFx4 (RVT) at
(57.8, 205.2) um, which now drives the nine registers while the
BUFx12f drives it alone, and legalisation moved no other cell.

The first version of the trial swapped without estimating the
parasitics again. A single leaf buffer's swap to LVT then read hold at
-42.9 ps at every corner, and -38.8 ps after the swap was undone, while
with the parasitics estimated again the same swap read -6.4 ps at FF
(the scan links of the west read queue between leaves) and the undo
gave the first figures back exactly. ``replace_cell`` drops the
placement parasitics of the cell's nets, so the trial estimates them
again after each group of swaps. In that version the stage's guard,
which undoes a group that breaks a met slack, undid every group of the
first pass. Parasitics
read from a SPEF, as the flow's stages read them, are kept: on the same
database with a SPEF at TT alone, the same leaf's swap to LVT took hold
from +7.64 to -1.82 ps, the undo gave +7.64 ps again, and the leaf net
kept its 2.852 fF of wire.

The second session (``flow/clock.tcl``) applied the 28 swaps to a copy
of the same database, with a SPEF of placement parasitics at TT
standing in for the stage's extraction, timed it under the flow SDC and
wrote ``5_clock.odb``::

   flow SDC, before the swaps: slow setup -28.2 hold 5.1; fast setup 69.2 hold 2.1
   flow SDC, after 28 swaps: slow setup -28.2 hold 1.9; fast setup 69.2 hold 1.5

These trials try the code on a database whose wires are estimates. The
figures of a routed database, and sign-off's reading of them, are still
to come.

5. Not run
==========

This run has not reached the ECO, skew, fix, trim, clock and final
stages, GDS, the hand-off views or sign-off. The build folder holds the
routed database with its stage stamp, which the current commit's make
keeps, since the inputs of every stage up to the route are unchanged. Neither the fix stage's
leaf clock buffers nor the clock stage has run on a routed database.
