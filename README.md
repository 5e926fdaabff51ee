<!-- ---------------------------------------------------------------
     README.md    Iguana-SRE block owner's summary
     --------------------------------------------------------------- -->

# Iguana-SRE

The Iguana-SRE (`iguana_sre`) is the C6 cache and TLB state save-and-restore
engine that sits beside each server core's 1 MB, 16-way L2. On C6 entry it
walks the L2 tag, replacement and TLB arrays through a 512-bit west port,
writes dirty lines back, and streams compacted, SEC-DED protected images to
the uncore's retained save area over a 288-bit east port. On wake it writes
the images back, refills every valid line in the background and answers the
L2's early demand accesses from a 1,024-bit restored-set scoreboard. It is
one flat block on ASAP7 at 850 MHz with seven SRAM macros, SystemVerilog RTL
and a small Tcl flow library driven by make.

![Routed iguana_sre, run clean-3](runs/clean_3/iguana_sre_routed.png)

The design is **not signed off** at this commit. The RTL and the
hand-off stage changed after the sign-off of run clean-1 to mend seven
faults (`runs/clean_3.rst`, section 1); each RTL mend came with a bench
check that fails on the RTL before it. Run clean-3 laid out the current
RTL from an empty build folder with `make handoff NUM_THREADS=8` and
built every stage to GDS and the hand-off views with the flow of commit
661ccaa. The full sign-off run of that database (`make signoff` on
commit 661ccaa, `runs/clean_3.rst`, section 5) ended `SIGNOFF FAIL`:
clocks failed, on the port skew of three registers of ring FIFO entry 3
at SS (76.1 ps from the mean against 58.8 ps) and on the clock-pin slew
of nine ring address registers at TT (71.2 ps against 60 ps); slack,
electrical, routing, drc, lvs, ir, power, gatesim, equiv, crossings,
bench, coverage, mutants and the other checks passed, and so did the
project's own checks beside it. Both clock misses now stand in
`signoff/pending`.

Since then the flow has a clock stage after the trim stage, which times
the tree again on the final wires at SS, TT and FF and makes Vt swaps of
clock buffers and gates for port-register arrival and clock-pin slew,
and the fix stage gives register clock pins over the slew bound at TT a
leaf buffer of their own (`runs/clean_4.rst`, section 4). The layout
figures below are clean-3's, from the flow of commit 661ccaa. Run clean-4's build folder was lost
with its machine. Run clean-5 built the flow of commit 5d86131 from an
empty build folder to the final database (`runs/clean_5.rst`): it
repeats clean-3 exactly up to and including the routed ECO stage, and
on its final wires, in the flow's own extraction, the fix stage's two
leaf clock buffers took the worst register clock-pin slew at TT to
45.3 ps (none over 60 ps) and the clock stage's swaps took the latest
port register to +53.6 ps from the mean (limit 58.8 ps); the final
stage's report reads setup +14.9 ps at SS and hold +4.0 ps. No full
sign-off run of clean-5's database has been made, so the figures below
stay clean-3's and nothing of the current RTL is signed off. A trial on
clean-5's ECO database found that the clock stage counted every
register as a port register under the flow SDC, which leaves `scan_en`
free; it now counts them with `scan_en` held at 0, as the func mode
does (1,861: 1,709 of clk_core and 152 of clk_fabric). Run
clean-1, whose figures stood in this file up to commit 5a2c955, signed
off the RTL of commit 0b6c109: its full sign-off run and its release run
ended `SIGNOFF PASS`; they hold for that RTL only (`runs/clean_1.rst`),
and `runs/signoff.csv` holds the figures of clean-3's sign-off run.

## Targets and results

Rows marked clean-3 come from the build of the current design and its
full sign-off run on commit 661ccaa (`runs/clean_3.rst`, sections 3
and 5), and rows marked bench from the sign-off run of lock, design,
bench, coverage and mutants on the RTL and bench of commit 35c2c5f
(`runs/clean_4/signoff_ci.txt`). Rows marked clean-1 come
from run clean-1 (`runs/clean_1.rst`) on the RTL of commit 0b6c109: a
build of every stage from the committed files into an empty build
folder, with the flow of commit bb51a10, the ECO stage of commit 0f314fc
and the skew stage of commit e5062eb, and the full sign-off run on its
final database (section 7). Earlier runs are listed in `runs/runs.rst`.

| Target                          | Specification             | Measured                                             | Run          |
|---------------------------------|---------------------------|------------------------------------------------------|--------------|
| placed setup at SS, ideal clocks | within about 5% of 1,176 ps | +13.3 ps (+14.0 ps in clean-1) | clean-3 |
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 at 1,176 ps | +21.4 ps (u_expander.mode[1] to the clock gate enable of ring FIFO entry 2) | clean-3 |
| hold at every corner, both modes | slack at least 0 | +1.2 ps at SS (east_rx_data[227] into its capture register), +6.7 ps at TT, +4.5 ps at FF, in func and in shift | clean-3 |
| crossings and asynchronous inputs | bounded by 1,176 ps     | all bounded (crossings 8 of 8); rst_fabric_n path +36.5 ps at SS | clean-3 |
| port-register clock arrival     | within 5% of the period of the mean | **fails**: clk_core 76.1 ps at SS on 3 of 1,709 registers (ring FIFO entry 3, at most 58.8); within the limit at TT and FF | clean-3 |
| clock-pin slew at TT            | at most 60 ps             | **fails**: 71.2 ps at u_ring.read_address[7], 9 of 20,471 pins over | clean-3 |
| slew and capacitance            | Liberty and SDC limits    | none over the limits (electrical 13 of 13)           | clean-3      |
| cells                           | about 50,000 (ceiling 100,000) | 115,555 synthesised, 116,118 placed, 128,326 routed (clean-1: 114,668, 116,168 and 131,183) | clean-3 |
| starting utilisation            | 48% after halos           | 48.5% placed (cells over core less halos)           | clean-3      |
| outline                         | height 1.3 x width        | 180.0 x 234.0 um core (1.30)                         | clean-1      |
| SLVT share                      | at most 25%               | 0.4% (502 cells) on the routed netlist               | clean-3      |
| cells outside approved list     | none                      | none (128,326 standard cells) on the routed netlist  | clean-3      |
| signal layers                   | M1 to M7                  | M2 to M7, no global-route overflow, 0 router violations, routing 5 of 5 | clean-3 |
| DRC and LVS                     | no class beyond a stock block's | drc 3 of 3 (92 of 456 windows), lvs 7 of 7 | clean-3      |
| static IR drop                  | 3% per rail               | VDD 1.13%, VSS 1.01% at TT, workload power (fed over the 9 M9 pin shapes of each rail) | clean-3 |
| power at the workload           | recorded                  | 71.6 mW at TT, test=workload activity, macros at their stated power | clean-3 |
| save and restore latency        | 10 cycles each            | 10 and 9 cycles (test=workload)                      | bench, 35c2c5f |
| east utilisation on save        | at least 0.95             | 0.9998 (4,648 words in 4,649 cycles)                 | bench, 35c2c5f |
| compactor intake                | at least 0.9              | 0.977 (1,312 images in 1,343 cycles, 16 lanes)       | bench, 35c2c5f |
| bench, coverage, mutants        | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; lines 100%, branches 99.4%; mutants 30 of 30 and 19 of 20 (one survivor, below) | bench, 35c2c5f |
| gate-level runs                 | every run on both netlists | 24 of 24 items (synthesised and routed netlists) | clean-3 |

## Closed and open

Closed on the current design:

* The specification (`doc/plan.rst`, `doc/interface.rst`), the review
  table with its figures (`doc/design_review.rst`), the restore protocol
  model checks (`doc/restore_protocol.rst`, `make model`) and the full
  RTL at LANES = 16, with the mends of `runs/clean_3.rst`, section 1.
* The bench on the RTL: all 12 runs pass, and each check added for a
  mend fails on the RTL before that mend. Coverage and mutants
  pass and run in CI. The runs backpressure, reset_edges and core_reset
  hold the restore protocol's counterexamples C1, C2 and C4 (restore
  protocol, section 5.1), and each of these checks fails on a copy of the
  RTL or of the save agent model with its rule broken (commit 35c2c5f).
* Synthesis with the approved list, placement with scan (setup met at SS
  with ideal clocks, +13.3 ps, run clean-3), and CI: sign-off's lock,
  design, bench, coverage and mutants checks pass on commit 35c2c5f,
  `make formal` passes (FORMAL PASS, also with an empty HOME), and
  XPROP PASS, and CI's steps after placement pass on the placement of
  run clean-3 (cell report; early sign-off of the placed database;
  floorplan check 62 of 62; scan shift 8 of 8 chains;
  `runs/clean_3/ci_steps.txt`). The last trial of all of `.ci/run` was
  of commit 49a96cf (below), before the event timing mend.
* Clock trees, global route (no overflow), detailed route (0 router
  violations), the routed ECO's repair round (rerouted with no
  violation), the skew stage (37 clock buffers swapped), the fix stage
  (16 hold buffers and 6 repeaters, rerouted with no violation), the
  trim stage (3 Vt swaps), the final database, GDS and hand-off views
  of run clean-3 (`runs/clean_3.rst`).
* In the full sign-off run of run clean-3 (`runs/clean_3.rst`,
  section 5): slack (setup +21.4 ps, hold +1.2 ps at SS), electrical,
  routing, drc (92 of 456 windows), lvs, ir, power, parasitics,
  corners, gatesim, equiv, crossings, structure, design, bench,
  coverage, mutants, faults, goals, sdc, constrained, exceptions, rtl,
  placement, macros, grid and size; and the project's own checks beside
  it: floorplan 62 of 62, the routed netlist's scan shift 8 of 8 chains,
  the cell report (none outside the approved list) and XPROP PASS.
* The hand-off stage's func and shift SDCs and its timing views at SS
  and FF, each in a session of its own under the func SDC, written from
  run clean-3's final database.

Closed on clean-1, the RTL of commit 0b6c109, and not repeated on the
current design:

* The full sign-off run (`runs/clean_1.rst`, section 7): `SIGNOFF PASS`,
  29 checks passed, clocks among them, and the release run on the same
  database (`runs/clean_1.rst`, section 9): `SIGNOFF PASS`, 30 checks.

Open:

* Run clean-5's final database, which holds the clock repairs, has had
  no full sign-off run (`runs/clean_5.rst`); the two clock rows stay in
  `signoff/pending` until one passes. The skew stage's reader of its
  swap list takes each line as a Tcl list, which drops the backslashes
  of escaped database names; its lists have held no such name so far,
  and the clock stage's reader was mended in commit 5d86131.
* Clocks fail on run clean-3's final database, so the design is not
  signed off: the port skew of ring FIFO entry 3's registers at SS
  (76.1 ps from the mean against 58.8 ps, 3 of 1,709 port registers)
  and the clock-pin slew at TT (71.2 ps against 60 ps at
  `u_ring.read_address[7]`, 9 of 20,471 pins). Both stand in
  `signoff/pending`. The skew stage had read its latest port register
  at +53.7 ps before the fix stage's reroute, which also reroutes leaf
  clock nets; the new clock stage times the tree on the final wires. A
  trial of the clock stage on clean-4's clock-tree database found the
  same nine ring address registers over the slew bound on one leaf net,
  driven by a BUFx12f over a long wire, where a faster driver gained
  only 1.3 ps; the fix stage therefore splits such nets with a leaf
  buffer (`runs/clean_4.rst`, section 4). The skew stage's list of port
  registers missed the 13 clk_core registers at the scan chain ends,
  which sign-off counts; the clock stage counts 1,709 of clk_core, as
  sign-off did. Both changes ran in clean-5 (above).
* The hand-off views of run clean-3 come from a database that is not
  signed off (above).
* Hold at SS is +1.2 ps in sign-off on an east receive capture register
  fed straight from its port, where the flow's own timing read about
  6 ps more (`runs/clean_3.rst`, section 3.1).
* One mutant of the ring survives (control 19 of 20, within the bar of
  14): `to_fifo` stuck at 1 in the input select of FIFO entry 2
  (`rtl/sre_ring.sv`, `take_input`). `make formal` (`tests/formal/`,
  about 80 s, in CI) proves by k-induction that it changes no output of
  the ring in any cycle while `scan_en` is low, and shows that with
  `scan_en` free it does, through a scan shift that moves a dead FIFO
  entry to the output. The sign-off tool sets such a mutant aside only
  when its own analysis finishes, which it did not, so no bench test can
  catch it in functional mode and it stays a survivor.
* The `ahb_hreadyout` flip-flop is off the scan chains, since the kit
  has no scan flip-flop with an asynchronous reset.
* The cell count is about 2.3 times the planned 50,000. LANES is fixed at 16
  because 8 lanes break both latency bounds, so the count was neither padded
  nor cut.
* CI takes over the 20 minutes aimed at (below): placement of 116,000
  cells takes most of it, and the global placer's first timing-driven
  pass runs on one thread. A profile puts 47% of that pass in the
  resizer's rebuffering of every driver. Placement without the
  timing-driven mode took 601 s but ended at -26.9 ps, so it was not
  adopted. Removing synthesis's 10,600 buffers before global placement
  (trial-1) took the stage from 1,424 s to 584 s at 4 threads and ended
  at +12.4 ps against +14.0 ps (`runs/clean_1.rst`, section 8). Run
  trial-2 (`runs/trial_2.rst`) built it on to GDS with a path sizing
  step in the routed ECO (commit ba34be6), which took the rst_fabric_n
  bound from -2.2 ps to +4.4 ps in sign-off; CI with that placement
  took 1,037 s. Its full sign-off run passed 28 checks and failed
  clocks: two registers' clock pins reach 73.7 and 70.8 ps of slew at
  TT against 60 ps, one of them sitting straight on a long
  second-level net of the expander queue's gated clock. Commit c3e5b50
  reverted ba34be6, so the committed flow is the one that built the
  signed-off database. The change waits for a rebuild from the clock
  tree on with a clock-pin slew limit in the clock tree stage and a
  flow check of clock-pin slew at TT.
* The deck's DRC runs on drawn windows: on clean-3's GDS the sign-off
  run's 92 of the 456 windows passed, and on clean-1's GDS nine draws of
  92 windows passed, which together ran the deck on 308 windows (`scripts/drc_windows.py`, `runs/clean_1/drc_windows.txt`).
  148 windows have never been run through it: 33 wholly inside a macro,
  47 partly over one and 68 clear of the macros, most of those in the
  cell-free corners (`runs/clean_1.rst`, section 9).
* One uninterrupted `make signoff` from a fresh checkout has not been
  made (about nine hours at 8 threads on the machine of clean-3: the
  detailed route took 1 h 51 min, the ECO stage 3 h 5 min and the fix
  stage 58 min, and clean-1's sign-off run 1 h 25 min). On the machine
  of clean-4 placement, the clock-tree stage and the detailed route took
  1.6, 2.4 and 2.3 times as long as in clean-3 (the route 4 h 17 min,
  `runs/clean_4.rst`). On the machine of clean-5 the route took 2 h
  22 min and the ECO stage 2 h 9 min (its first route attempt now
  passes), and the build to the fix stage about six hours
  (`runs/clean_5.rst`), so the whole build and its sign-off run need
  more than one working session, and the build folder carries it from
  one to the next when it survives.
* The fix stage's route unroutes the nets of every cell that abuts a
  changed cell, and such a net can come back longer or lower: in
  clean-3 the input net of `capture_data[244]` came back at 326.2 ps of
  slew, which the trim stage's SLVT input buffer took to 303.8 ps,
  inside the stage's 8% margin of the 320 ps limit.
* Each routed ECO round that adds cells reroutes about a quarter of the
  block (the router's rule for abutting cells) and takes over an hour.
  Its route was stopped by DRT-1231 on an untouched pin in clean-1 and
  again in clean-3 (after 4,287 s, on a scan input of the compactor
  queue); the ECO stage then retries once with that cell and its row
  neighbours unrouted, which served in both. Since commit 480d136
  round 0 unroutes clean-3's cell from the first attempt, which saves
  that hour on a rebuild of the same database and stops the stage if
  the cell is gone.

## Use

The sign-off tool is the installed `signoff` command; only its SIGNOFF PASS
signs the block off. The project also needs Yosys (with read_slang),
OpenROAD (its GUI build for `make congestion-map`), Verilator, Icarus
Verilog, KLayout, SymbiYosys with Yices and Z3, Tcl and Python 3 on the
PATH, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the Debian package rumur for
`make model`.

| Command               | What it does                                                               |
|-----------------------|----------------------------------------------------------------------------|
| `make ci`             | the test command: sign-off lock, design, bench, coverage and mutants; synthesis, placement, early sign-off on the placed database, floorplan, cell and four-state checks, the ring mutant proof, scan shift |
| `make place`          | synthesis, floorplan, scan replacement, placement                          |
| `make route`          | clock trees, global route with repair, detailed route                      |
| `make skew`           | the routed ECO stage, then Vt swaps of the clock subtrees of late port registers |
| `make gds`            | the routed ECO, skew, fix (leaf clock buffers, hold buffers and repeaters on the routed database), trim (Vt swaps) and clock (Vt swaps of the tree on the final wires) stages, final database, netlist, SPEF and GDS |
| `make handoff`        | after `make gds`: abstract LEF, timing views at the slow and fast corners under the func constraints, the func and shift SDCs, netlist, SPEF and GDS |
| `make congestion-map` | the global route's congestion map and its spread                           |
| `make signoff`        | everything from a clean checkout to GDS, then the full sign-off run (figures to `runs/signoff.csv`) and the project's own checks on the routed netlist |
| `make signoff-release` | the sign-off run with the release bars on the built database (nothing may be pending), figures compared with `runs/signoff.csv` |
| `make model`          | the Murphi models of the restore protocol (outside CI)                     |
| `make formal`         | the proof that the ring's surviving mutant changes no output with `scan_en` low, and its control (in CI) |

Each stage of the flow reruns when the content of its inputs changes, not
their dates, and keeps its database in `build/iguana_sre/`. CI runs
`.ci/run`, which installs missing Debian packages and calls `make ci`.
Trials of `.ci/run` from a fresh clone with an empty HOME took 27 to
47 minutes at 8 threads, over the 20 minutes aimed at, because
placement of 116,000 cells takes most of it (1,313 s to 2,167 s in the
last trials), of which about 740 s are the global placer's first
timing-driven pass, on one thread (open items above). The
last trial, of commit 49a96cf, passed 8 of 8 steps in 2,819 s with the
machine otherwise idle (placement 2,167 s).

Build results go to `build/`, which is not committed.
