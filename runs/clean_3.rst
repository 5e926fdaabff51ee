.. ---------------------------------------------------------------
.. clean_3.rst    Clean build of the mended RTL, with the event timing
.. ---------------------------------------------------------------

=========================================================
Run clean-3: clean build of the RTL mended since clean-1
=========================================================

1. RTL and flow mended since clean-1
====================================

The RTL signed off in run clean-1 was frozen at commit 0b6c109. The
faults below were found after that sign-off. Each RTL mend came with a
bench check that fails on the RTL before it and passes after it.

* A RESTORE started without a core reset took the expander's done left
  from the previous image, so the image phase ended with the last TLB
  beats unwritten, and they were written at the next RESTORE. A scrub
  left beats of the rejected image in the expander and the ring, which
  came out at the next RESTORE. Start now drops every beat and status of
  the previous image (commit 8cc5961; runs test=restore_again and the
  image order check of every run).
* A side-band access was answered "restored" only from the third cycle
  after the set's last refill write, and sets that completed together
  were marked one a cycle. Completion is decoded a cycle earlier, with
  two completion ports (commit f2282e4; test=promotion and test=random).
* A miss looked up in the cycle in which RESTORE starts was not queued
  (commit 92dcd9b; test=promotion).
* ``ahb_hreadyout`` stayed low until the first ``clk_fabric`` edge of a
  fabric reset. Its flip-flop resets asynchronously on ``rst_fabric_n``
  (commit 300199f; test=fabric_reset). The kit has no scan flip-flop
  with an asynchronous reset, so it is the one flip-flop off the scan
  chains (commit 3470664).
* The hand-off SDC was the flow's, in which ``scan_en`` is a timed data
  input, and the timing views were written under it. ``make handoff``
  writes the func and shift SDCs as signed off and the views under func,
  each corner in a session of its own (commit 5ac0ebd).
* IRQ_STATUS.done and ecc_error could be set with a STATUS copy taken
  before the event's effect: the walk raises done at the edge that
  changes the phase and core_status follows one edge later, and the
  UNCORRECT total follows ecc_error by one edge and core_status by one
  more. In about one command in sixteen, STATUS read straight after
  IRQ_STATUS.done showed phase REFILL or restored 0. done and rejected
  now pass one register and ecc_error two on their way to the handshake
  (commit f386a07). The registers run reads IRQ_STATUS and STATUS or
  UNCORRECT back to back after 120 RELEASEs, six SAVE and RESTORE pairs
  and eight scrubs: 24 of 296 reads were wrong on the RTL of commit
  14204d7, the one before the mend, and none is now (commits 766d7b3
  and c0fd581).

Run clean-2 built the first five mends to global route; its detailed
route was stopped (``runs/clean_2.rst``). Clean-3 adds the sixth, which
changes the netlist, and so starts again from synthesis.

2. Run
======

The build ran by ``make handoff NUM_THREADS=8`` into an empty build
folder from 19:26 (UTC), on the RTL of commit f386a07. Its synthesis
read a design.json that listed the event checks as a bench run of
their own; commit c0fd581 moved them into the registers run. Synthesis
does not read the bench's plusargs: synthesis of commit c0fd581 into a
folder of its own gave a netlist of the same SHA-256 (3b8bba36...). The stages up to the detailed route are those of
commit c0fd581; the ECO stage is that of commit 5d219e5, committed
before the stage started.

==================  ============  ====================================================
Stage               Time          Note
==================  ============  ====================================================
synthesis           about 120 s   115,555 cells (clean-2: 116,367)
floorplan           24 s
place               1,723 s       global and detailed placement, repair, scan stitch
cts                 859 s         trees, macro clock taps, repair on the built tree
groute              590 s         global route, repair on routed parasitics, antennas
route               6,680 s       detailed route M2 to M7, fillers
eco                 11,125 s      round 0 full repair, routed on the second attempt;
                                  rounds 1 and 2 timing and Vt swaps
skew                375 s         Vt swaps of 37 clock buffers above late port registers
fix                 3,841 s       13 hold buffers, 6 repeaters, 38 nets and 209
                                  neighbour nets routed (commit c97dcc0)
trim                311 s         Vt swaps of 3 cells (commit d8bbee1)
fix, second pass    3,499 s       16 BUFx2 hold buffers, 6 repeaters (commit fa34020)
trim, second pass   258 s         Vt swaps of 3 cells (commit 661ccaa)
final               488 s         final database, netlist, SPEF, report
gds                 about 60 s    GDS
handoff             about 240 s   LEF, timing views (func, SS and FF), func and shift SDCs
==================  ============  ====================================================

3. Results
==========

Each stage's own timing at SS (hold at FF), as in ``runs/runs.rst``.

=======  ==================  ============  ==================
Stage    Setup WNS / TNS     Hold WNS      Cells (standard)
=======  ==================  ============  ==================
place    +13.3 ps / 0        -4.1 ps       116,118
cts      -28.2 ps / -193.0   +2.1 ps       125,505
groute   -34.0 ps / -34.0    0.0 ps        125,814
=======  ==================  ============  ==================

Placement meets setup with ideal clocks; its hold miss is on ideal
clocks, which the clock tree stage repairs. At global route one
endpoint fails setup: the rst_fabric_n bound into
``u_handshake.u_fabric_running_sync.stage[0]``, -34.0 ps
(``runs/clean_3/groute_paths.rpt``). The port's 1,000 ps AHB-Lite
budget counts from the mean ``clk_fabric`` arrival, which the tree put
at 155.4 ps, so 20.7 ps were left for the port (6.4 ps), its input
buffer (19.3 ps) and the wire (5.0 ps). Every other path meets setup.
Global route had no overflow on M2 to M7 (33.55% usage over all
layers, 1,309,104 um of global wire).

On the global-route database with placement parasitics, swapping the
25 buffers of the ``clk_fabric`` tree to SLVT took the bound from
-28.2 ps to +16.5 ps, and moving the tree's root buffer next to the
``clk_fabric`` port as well to +31.5 ps; a larger root buffer gained
nothing. The ECO stage takes the swap (commit 5d219e5), which changes
no wire.

The detailed route ended with no violation after eight iterations
(45,409 after the first, then 12,515, 10,480, 640, 30, 1, 1 and 0;
clean-1: 55,169 and 11,187 after its first two), at a peak of 43.9 GB,
with 1,087,660 um of wire and 1,505,345 vias.

The ECO stage's first timing of the routed database (round 0, SPEF
from the stage's own extraction, the SDC read again with it, after the
swap of the ``clk_fabric`` tree) read setup -6.3 ps on one endpoint
(the write data of ``u_line_buffer.u_ram_low``), hold -27.8 ps (TNS
-172.0 ps) and 35 slew misses, and the rst_fabric_n bound at +36.7 ps
(``runs/clean_3/eco_round0.rpt``).

The first round's repair (340 s) changed 2,574 cells, 72 of them by a
flavour swap in place, and took the wires off 5,072 nets; the route
session unrouted 29,417 more nets of the cells that abut them. Its
first attempt ran its first two passes (49,575 and 5,332 violations) and
stopped after 4,287 s at the start of the third with DRT-1231, a pin
without an access point, on ``u_compactor.u_queue.g_entry[3].value[15]``
(its scan input), a cell that the repair had not touched, as in
clean-1. The stage's second attempt started again from the repaired
database with that cell and its row neighbours unrouted as well, and
ended with no violation after nine passes in 5,444 s (clean-1: 5,452 s).

Round 1 timed setup at +21.4 ps, hold at -8.3 ps (TNS -13.2 ps) and two
slew misses; its repair, Vt swaps alone, found nothing to swap, and
round 2 timed the same, so the stage ended after 11,125 s with hold and
slew failing (``runs/clean_3/eco_rounds.rpt``):

* hold at FF on three east receive capture registers from their input
  ports, the worst ``east_rx_data[201]`` at -8.3 ps, then -4.9 and
  -2.9 ps. The register's clock arrives 51 ps after the mean clk_core
  arrival from which the port's minimum input delay of 0 counts
  (320.6 ps against 269.5 ps), so the short input path misses hold.
  That register is a port register later than the mean by more than the
  skew stage's bound allows, and the skew stage, which swaps the leaf
  clock buffers above such registers to a faster Vt, comes next;
* slew at ``u_east_port.u_receive.capture_data[264]`` (349.9 ps against
  the 320 ps limit) and ``[277]`` (320.02 ps).

Round 0's repair (of setup -6.3 ps, hold -27.8 ps and 35 slew misses)
left these after the reroute; the ECO stage's rounds after it repair by Vt swaps
only (``flow/eco_settings.tcl``), which change neither.

The skew stage swapped 37 clock buffers (36 leaves of clk_core and one
level above them) to LVT or SLVT, which took the latest clk_core port
register from +87.0 ps to +53.7 ps after the mean at FF, within the
58.8 ps bound but 52 registers inside the stage's 8 ps margin. The
final stage's timing of that database read setup +8.1 ps at SS, the
rst_fabric_n bound +37.0 ps, hold -1.6 ps at FF on
``east_rx_data[201]`` (its register's leaf was not among the swaps)
and the same two slew misses.

3.1 Fix and trim stages, first pass (not kept)
---------------------------------------------

The fix stage (commit c97dcc0) reads the skew database with the skew
stage's extraction and the SDC read again after it, as sign-off reads
it; so timed, hold was -7.9 ps at FF and -7.3 ps at SS on
``capture_data[201]``, with 13 endpoints under its 5 ps margin: seven
east receive capture registers fed straight from their ports and six
scan inputs of the west read queue, the west request skid and a west
write-data register, each with 320 ps or more of setup room. Each got
an HB2xp67 (RVT) hold buffer beside its pin. Six nets with a load over
294.4 ps of slew (92% of the limit) got a BUFx4f (LVT) repeater halfway
between driver and loads; three of them moved 12 to 36 um in
legalisation off macro edges. The route session unrouted the 38
changed nets and 209 nets of the cells that abut their cells, and
ended with no violation after four passes (1,120, 146, 126 and 0) in
3,615 s, at a peak of 43.8 GB (``runs/clean_3/fix_hb.rpt``).

The final stage's timing of that database read setup +8.2 ps at SS
and hold +5.5 ps at FF, and one new slew miss: 326.2 ps at
``capture_data[244]``, a register beside the new hold buffers whose
144 um input net was rerouted as a neighbour net and came back on lower
layers. With the SDC read again, hold at SS was -1.7 ps at
``capture_data[280]``, whose port drives its register through one RVT
buffer. The trim stage (commit d8bbee1) extracted it and swapped Vt
alone: the input buffers of ``capture_data[244]`` and ``[228]`` to
SLVT (326.2 ps to 303.8 ps, and 295.0 ps to under the margin) and the
register ``capture_data[280]`` to RVT, whose hold time raised its
slack at SS from -1.7 ps to +10.0 ps (``runs/clean_3/trim_hb.rpt``;
final report ``runs/clean_3/final_hb.rpt``: setup +8.2 ps, hold
+5.5 ps, no slew or capacitance violator). A first trim session,
before the register and leaf fallback was added, swapped the two input
buffers only; a second ``make handoff`` was started while the first was
still in its final stage, and both wrote the final database within a
minute of each other, so the final, GDS and hand-off stamps were
removed and those stages run again alone.

``make signoff`` on that database (commit d8bbee1) passed the
four-state run, the floorplan check (62 of 62) and the shift of the
routed netlist (8 of 8 chains), and 20 checks of the sign-off run
(among them slack 48 of 48, electrical 13 of 13, lvs, drc 92 of 456
windows, gatesim 24 of 24, equiv, crossings, bench and mutants;
``runs/clean_3/signoff_hb.txt``). The cell report on the routed
netlist failed: the 13 HB2xp67 hold buffers are off the approved list,
whose rule bars fractional drives, and insert_buffer does not read the
dont-use list. The sign-off run was stopped after 33 minutes, before
clocks, routing, ir, faults and goals had reported. Its timing reports
(``timing/MODE/CORNER``, worst of every path group) read setup +21.4 ps
at SS (``u_expander.mode[1]`` to the clock gate enable of ring FIFO
entry 2) and the rst_fabric_n bound +36.5 ps at SS; hold +0.6 ps at SS
on ``capture_data[227]`` from its port, +4.5 ps at FF and +6.7 ps at TT
on ``capture_data[264]``, alike in func and shift. The flow's timing
of the same database with the SDC read after the SPEF had read
``capture_data[227]`` at +6.5 ps at SS, 5.9 ps above sign-off. Commit fa34020
makes the fix stage stop on a cell off the approved list (seen to stop
with a dont-use list that names BUFx2 (RVT)) and use BUFx2 (RVT) hold
buffers, one for each 8 ps of slack lacking, at most three.

3.2 Fix and trim stages, second pass
------------------------------------

The second pass ran the fix stage of commit fa34020 and the trim stage
of commit 661ccaa on the same skew database (``make handoff
NUM_THREADS=8``; the first trim session of this pass stopped on a Tcl
error that commit 661ccaa mends). The same 13 endpoints fell under the
hold margin; three east receive capture registers, 7.9, 4.6 and 3.8 ps
short of the 5 ps margin, got two BUFx2 (RVT) hold buffers each, the
ten others one, 16 in all, and the same six nets got repeaters. The edit
session took 233 s; the route session unrouted the 41 changed nets and
209 neighbour nets and ended with no violation after four passes
(1,095, then 127 after the third, then 0) in 3,265 s
(``runs/clean_3/fix.rpt``). The trim stage (258 s) found what the first
pass had found and made the same three swaps: hold at SS on
``capture_data[280]`` from -1.7 ps to +10.0 ps by its register's RVT
flavour, and the input buffers of ``capture_data[244]`` and ``[228]``
to SLVT (326.2 ps to 303.8 ps, and 295.1 ps to under the margin); its
timing after the swaps read setup +21.4 ps at SS and hold +7.1 ps at SS
and +5.2 ps at FF (``runs/clean_3/trim.rpt``).

The final stage's own timing (488 s; SDC read once, before the SPEF)
reads setup +8.2 ps at SS and hold +5.6 ps at FF, with no slew,
capacitance or fanout violator, 128,326 standard cells and
17,262.4 um2 of standard-cell area (``runs/clean_3/final.rpt``). Its
static drop estimate at SS with default activity is 16.3 mV on VDD and
15.3 mV on VSS of 630 mV. GDS and the hand-off views followed
(08:27 UTC).

The hand-off stage failed at first: the ``#`` of a shell parameter
expansion in its make recipe began a make comment, which the line's
backslash carried over the rest of the recipe. Commit 5e32c79 escapes it,
and ``make handoff`` then wrote the abstract LEF, the
timing views at SS and FF, each in a session of its own under the
func SDC, and the func SDC (``scan_en`` held at 0) and the shift SDC
(held at 1).

4. Bench, coverage and mutants
==============================

``signoff run --only lock,design,bench,coverage,mutants`` on commit
c0fd581 passed all five checks (``runs/clean_3/signoff_ci.txt``): 12
bench runs, lines 100% and branches 99.4%, mutants 30 of 30 and
control mutants 19 of 20. The survivor is the ring's mutant 109, as
before (README, open items).

5. Sign-off
===========

``make signoff NUM_THREADS=8`` on commit 661ccaa (GDS and hand-off
already built from the second fix and trim pass) ran the full sign-off
run with ``signoff/pending`` empty, and the project's own checks beside
it. The sign-off run's verdict (``runs/clean_3/signoff_full.log``)::

   FAIL  clocks       13 of 16 items passed, 2928 s
           fail port_skew/func/SS/clk_core: 0.076101 ns (at most 0.0588), u_ring.g_fifo[3].value[62]$_DFF_P_/CLK at 0.5883, mean 0.5122; 3 of 1709 port registers over
           fail slew/func/TT: 71.189 ps (at most 60), u_ring.read_address[7]$_SDFF_PP0_/CLK; 9 of 20471 pins over
           fail slew/shift/TT: 71.189 ps (at most 60), u_ring.read_address[7]$_SDFF_PP0_/CLK; 9 of 20471 pins over
   SIGNOFF FAIL iguana_sre (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

It fails clocks on two items; every other check that has something to
judge passes:

* port skew, func, SS, clk_core: 76.1 ps from the mean against
  58.8 ps, at ``u_ring.g_fifo[3].value[62]`` (clock at 588.3 ps, mean
  512.2 ps); 3 of 1,709 port registers are over. The registers of ring
  FIFO entry 3 sit behind their clock gate, whose branch arrives 60 to
  76 ps after the mean at SS. The skew stage read its latest port
  register at +53.7 ps, over its own list of 1,848 port registers
  taken from the flow SDC (``scan_en`` free), with its own extraction;
  it did not swap this branch, so either its list left these registers
  out or its timing read them earlier. Which of the two has not been
  found.
* clock-pin slew at TT, func and shift: 71.2 ps against 60 ps at
  ``u_ring.read_address[7]``; 9 of 20,471 clock pins are over. The flow
  has no check of clock-pin slew at TT (as in run trial-2, README).

These come from the clock tree, which the fix and trim stages did not
touch.

==========================  ==============================================================
Figure                      Sign-off of clean-3
==========================  ==============================================================
setup, func, SS             +21.4 ps (``u_expander.mode[1]`` to the ring FIFO entry 2 clock
                            gate enable); rst_fabric_n bound +36.5 ps in shift at SS
setup, TT and FF            +74.4 ps and +93.2 ps, both the rst_fabric_n bound
hold, func and shift        +1.2 ps at SS (``east_rx_data[227]`` into its capture register),
                            +6.7 ps at TT and +4.5 ps at FF (``east_rx_data[264]``)
slew and capacitance        electrical 13 of 13
ir                          VDD 1.13%, VSS 1.01% (at most 3%)
power                       71.6 mW at TT, test=workload activity
faults, goals               4 of 4; 4 of 4 (latencies 10 and 9, east utilisation 0.9998,
                            intake 0.977)
routing, drc, lvs           5 of 5; 3 of 3 (92 of 456 windows); 7 of 7
gatesim, equiv, crossings   24 of 24; 6 of 6 (scan_en = 0); 8 of 8
bench, coverage, mutants    16 of 16; 3 of 3; 2 of 2 (control survivor 109, as before)
==========================  ==============================================================

The project's own steps of ``make signoff`` passed: the four-state run
(XPROP PASS), the floorplan check (62 of 62), the shift of the routed
netlist (8 of 8 chains) and the cell report on the routed netlist
(128,326 standard cells, none outside the approved list, 502 SLVT
cells, 0.4%). No release run was made.

The next step is a repair of the clock tree on the routed database:
the port registers' list of the skew stage compared with sign-off's
for ring FIFO entry 3, a faster flavour for the buffers above that
branch, and for the leaf nets of the nine clock pins over 60 ps a
faster or stronger driver, with a flow check of clock-pin slew at TT.
