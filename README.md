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

![Routed iguana_sre, run clean-1](runs/clean_1/iguana_sre_routed.png)

The design is **not signed off** at this commit. Six faults found after
the sign-off of run clean-1 are mended in the RTL and the flow (below).
The layout of the mended design, run clean-2, is a build of every stage
from the committed files into an empty build folder; it has reached
global route (no overflow; setup -18.9 ps on the rst_fabric_n bound, hold
+5.0 ps), and the detailed route, the routed ECO, the skew stage, the
final database, the hand-off views and the sign-off run are still to be made
(about six hours here at 8 threads). Run clean-1, whose figures stood in this file
up to commit 5a2c955, signed off the RTL of commit 0b6c109: its full sign-off run ended
`SIGNOFF PASS` (29 checks passed; frozen, antenna, rebuilt, levels and
record had nothing to judge) and its release run as well (30 checks
passed). Those figures, in `runs/signoff.csv` and in the rows of the
table below marked clean-1, hold for that RTL only.

The RTL was frozen at commit 0b6c109 (declared at commit a8831f1); an
RTL change since names in its commit the fault and the failing bench
check that call for it. The changes, each caught by a bench check that
fails on the frozen RTL:

* A RESTORE started without a core reset took the expander's done left
  from the previous image, so the image phase ended with the last TLB
  beats unwritten, and they were written at the next RESTORE. A scrub
  left beats of the rejected image in the expander and the ring, which
  came out at the next RESTORE. Start now drops every beat and status of
  the previous image (commit 8cc5961; runs test=restore_again and the
  image order check of every run).
* A side-band access was answered "restored" only from the third cycle
  after the set's last refill write, and sets that completed together
  were marked one a cycle. Completion is now decoded a cycle earlier,
  with two completion ports (commit f2282e4; test=promotion and
  test=random).
* A miss looked up in the cycle in which RESTORE starts was not queued
  (commit 92dcd9b; test=promotion).
* `ahb_hreadyout` stayed low until the first `clk_fabric` edge of a
  fabric reset. Its flip-flop now resets asynchronously on
  `rst_fabric_n` (commit 300199f; test=fabric_reset). The kit has no scan
  flip-flop with an asynchronous reset, so it is the one flip-flop off
  the scan chains (commit 3470664).
* The hand-off SDC was the flow's, in which `scan_en` is a timed data
  input, and the timing views were written under it. `make handoff` now
  writes the func and shift SDCs as signed off and the views under func
  (commit 5ac0ebd). It has not yet run on a routed database of the
  current design.

## Targets and results

Rows marked clean-2 come from the build of the current design
(`runs/clean_2.rst`), so far as it has gone, and rows marked bench from
the sign-off run of design, bench, coverage and mutants on the RTL and
bench of commit 1c94f87. Rows marked clean-1 come
from run clean-1 (`runs/clean_1.rst`) on the RTL of commit 0b6c109: a
build of every stage from the committed files into an empty build
folder, with the flow of commit bb51a10, the ECO stage of commit 0f314fc
and the skew stage of commit e5062eb, and the full sign-off run on its
final database (section 7). Earlier runs are listed in `runs/runs.rst`.

| Target                          | Specification             | Measured                                             | Run          |
|---------------------------------|---------------------------|------------------------------------------------------|--------------|
| placed setup at SS, ideal clocks | within about 5% of 1,176 ps | +15.3 ps (+14.0 ps in clean-1) | clean-2 |
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 at 1,176 ps | +3.4 ps (west_req_ready to west_wr_data[424]); +6.1 ps before the skew stage | clean-1 |
| hold at every corner, both modes | slack at least 0 | +7.4 ps at FF, +9.0 ps at SS, +11.1 ps at TT, in func and in shift | clean-1 |
| crossings and asynchronous inputs | bounded by 1,176 ps     | all bounded; rst_fabric_n path +3.3 ps              | clean-1      |
| port-register clock arrival     | within 5% of the period of the mean | clk_core 41.2 ps at TT, 46.5 ps at FF, 34.8 ps at SS (at most 58.8); clk_fabric 3.0 ps (at most 100) | clean-1 |
| clock-pin slew at TT            | at most 60 ps             | 47.1 ps | clean-1 |
| slew and capacitance            | Liberty and SDC limits    | none over the limits (electrical 13 of 13)           | clean-1      |
| cells                           | about 50,000 (ceiling 100,000) | 116,367 synthesised, 116,888 placed (clean-1: 114,668, 116,168 and 131,183 routed) | clean-2 |
| starting utilisation            | 48% after halos           | 48.4% placed (cells over core less halos)           | clean-2      |
| outline                         | height 1.3 x width        | 180.0 x 234.0 um core (1.30)                         | clean-1      |
| SLVT share                      | at most 25%               | 0.3% (340 cells) on the routed netlist                      | clean-1      |
| cells outside approved list     | none                      | none (131,183 standard cells) on the routed netlist                   | clean-1      |
| signal layers                   | M1 to M7                  | M2 to M7, no global-route overflow, 0 router violations, routing 5 of 5 | clean-1 |
| DRC and LVS                     | no class beyond a stock block's | drc 3 of 3 (92 of 456 windows; eight more draws passed, nine covering 308 of the 456), lvs 7 of 7 | clean-1      |
| static IR drop                  | 3% per rail               | VDD 1.14%, VSS 1.02% at TT, workload power (fed over the 9 M9 pin shapes of each rail) | clean-1        |
| power at the workload           | recorded                  | 71.9 mW at TT, test=workload activity, macros at their stated power | clean-1 |
| save and restore latency        | 10 cycles each            | 10 and 9 cycles (test=workload)                      | bench, 1c94f87 |
| east utilisation on save        | at least 0.95             | 0.9998 (4,648 words in 4,649 cycles)                 | bench, 1c94f87 |
| compactor intake                | at least 0.9              | 0.977 (1,312 images in 1,343 cycles, 16 lanes)       | bench, 1c94f87 |
| bench, coverage, mutants        | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; lines 100%, branches 99.4%; mutants 30 of 30 and 19 of 20 (one survivor, below) | bench, 1c94f87 |
| gate-level runs                 | every run on both netlists | 22 of 22 items (synthesised and routed netlists); not yet run on the current RTL | clean-1 |

## Closed and open

Closed on the current design:

* The specification (`doc/plan.rst`, `doc/interface.rst`), the review
  table with its figures (`doc/design_review.rst`), the restore protocol
  model checks (`doc/restore_protocol.rst`, `make model`) and the full
  RTL at LANES = 16, with the mends above.
* The bench on the RTL: all 12 runs pass, and the checks added for the
  mends fail on the frozen RTL of commit 0b6c109. Coverage and mutants
  pass and run in CI.
* Synthesis with the approved list, placement with scan (setup met at SS
  with ideal clocks, +15.3 ps), and CI: a trial of `.ci/run` on commit
  3470664 passed 8 of 8 steps (below), with the floorplan check at 62 of
  62 items, the scan shift simulation at 8 of 8 chains and XPROP PASS.
* Clock trees and global route of run clean-2, with no overflow
  (`runs/clean_2.rst`).

Closed on clean-1, the RTL of commit 0b6c109, and not yet repeated on
the current design:

* The routed ECO round, the skew stage's Vt swaps of 18 leaf clock
  buffers, the final database, SPEF and GDS, and the hand-off views.
* The full sign-off run (`runs/clean_1.rst`, section 7): `SIGNOFF PASS`,
  29 checks passed, among them slack, clocks, electrical, routing, drc,
  lvs, ir, power, gatesim, structure, equiv, crossings, bench, coverage,
  mutants, faults and goals; its figures are in `runs/signoff.csv`.
* The release run on the same database (`make signoff-release`,
  `runs/clean_1.rst`, section 9): `SIGNOFF PASS`, 30 checks passed, its
  figures compared with `runs/signoff.csv` (record, 24 of 24).
* The project's own checks on the routed netlist, run by `make signoff`
  beside the sign-off run: the floorplan check, the scan shift
  simulation of the routed netlist and the cell report; the ECO stage's
  wire check (`flow/wire_check.tcl`).

Open:

* The layout of the current design: run clean-2 has reached
  global route; the detailed route; the routed ECO, skew, final and hand-off stages and
  the full sign-off run are to be made (`make signoff`, then `make
  handoff`). Gate-level runs, equivalence and crossings (the new
  asynchronous reset of the `ahb_hreadyout` flip-flop among them) have
  not run on the current RTL. Until that sign-off passes, the design is
  not signed off.
* The hand-off stage now writes the func and shift SDCs and the timing
  views under func. Its three sessions were run once on a stand-in: the
  placed database of the current design, with a SPEF of one net, where
  the func SDC held `scan_en` at 0 and the shift SDC at 1 with both
  clocks at 10 ns. It has not run on a routed database since the change.
* One mutant of the ring survives (control 19 of 20, within the bar of
  14): `to_fifo` stuck at 1 in the input select of FIFO entry 2
  (`rtl/sre_ring.sv`, `take_input`). By reasoning it changes no output:
  it loads entry 2 only in a cycle in which no word goes to the FIFO
  and the FIFO then holds two words, so entry 2 lies beyond the count
  and is written again before it is read. The tool did not decide it,
  and no test was found that catches it.
* The `ahb_hreadyout` flip-flop is off the scan chains, since the kit
  has no scan flip-flop with an asynchronous reset.
* The STATUS copy that carries a done, ecc_error or rejected event to
  `clk_fabric` is taken one `clk_core` cycle after the phase and restored
  count it reports change, so STATUS can show the old phase with the
  done bit set (found by reading `rtl/iguana_sre.sv` against the
  interface specification, section 5.1; no bench check covers it).
* Three of the restore protocol's counterexamples (C1, C2 and C4) have
  no bench run that holds their case (restore protocol, section 5).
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
* The deck's DRC runs on drawn windows: nine draws of 92 of the 456
  windows passed on clean-1's GDS, and together they ran the deck on
  308 windows (`scripts/drc_windows.py`, `runs/clean_1/drc_windows.txt`).
  148 windows have never been run through it: 33 wholly inside a macro,
  47 partly over one and 68 clear of the macros, most of those in the
  cell-free corners (`runs/clean_1.rst`, section 9).
* One uninterrupted `make signoff` from a fresh checkout has not been
  made (about seven hours at 8 threads: route 1 h 50 min, the ECO stage
  up to 3 h, sign-off 1 h 25 min).
* Each routed ECO round that adds cells reroutes about a quarter of the
  block (the router's rule for abutting cells) and has twice been
  stopped by DRT-1231 on an untouched pin; the ECO stage now retries
  once with that cell unrouted, which served in clean-1.

## Use

The sign-off tool is the installed `signoff` command; only its SIGNOFF PASS
signs the block off. The project also needs Yosys (with read_slang),
OpenROAD (its GUI build for `make congestion-map`), Verilator, Icarus
Verilog, KLayout, Tcl and Python 3 on the PATH, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the Debian package rumur for
`make model`.

| Command               | What it does                                                               |
|-----------------------|----------------------------------------------------------------------------|
| `make ci`             | the test command: sign-off lock, design, bench, coverage and mutants; synthesis, placement, early sign-off on the placed database, floorplan, cell and four-state checks, scan shift |
| `make place`          | synthesis, floorplan, scan replacement, placement                          |
| `make route`          | clock trees, global route with repair, detailed route                      |
| `make skew`           | the routed ECO stage, then Vt swaps of the clock subtrees of late port registers |
| `make gds`            | the routed ECO and skew stages, final database, netlist, SPEF and GDS       |
| `make handoff`        | after `make gds`: abstract LEF, timing views at the slow and fast corners under the func constraints, the func and shift SDCs, netlist, SPEF and GDS |
| `make congestion-map` | the global route's congestion map and its spread                           |
| `make signoff`        | everything from a clean checkout to GDS, then the full sign-off run (figures to `runs/signoff.csv`) and the project's own checks on the routed netlist |
| `make signoff-release` | the sign-off run with the release bars on the built database (nothing may be pending), figures compared with `runs/signoff.csv` |
| `make model`          | the Murphi models of the restore protocol (outside CI)                     |

Each stage of the flow reruns when the content of its inputs changes, not
their dates, and keeps its database in `build/iguana_sre/`. CI runs
`.ci/run`, which installs missing Debian packages and calls `make ci`.
A trial of `.ci/run` from a fresh clone of commit 3567d2a with an empty
HOME passed (8 of 8 steps) in 2,250 s at the default 8 threads on 15
cores, with the machine otherwise idle; one of commit e5062eb passed in
1,875 s at 6 threads beside a sign-off run, and one of commit dcbc518 in
2,031 s at 6 threads beside the release run, and one of commit 94c52d1
in 1,962 s at 8 threads beside two draws of the sign-off DRC deck. The
scan shift simulation, CI's last step, now runs one simulation for each
chain side by side (3 min 22 s against about 7 min), and a trial of
commit 756fc93 passed in 1,742 s at 8 threads beside a placement run.
That is over the 20 minutes aimed at, because placement of 116,000
cells takes most of it (1,523 s, 1,351 s, 1,459 s, 1,397 s and 1,392 s
in the five trials, beside the bench, coverage and mutant runs), of
which about 740 s are the global placer's first timing-driven pass, on
one thread. With trial-2's placement, a trial of commit ba34be6
passed in 1,037 s beside a sign-off run (placement 649 s); that commit
was reverted (above), and a trial of the revert, commit c3e5b50, passed
in 1,616 s with the machine otherwise idle (placement 1,313 s). A
trial of commit 3470664, the mended RTL, passed in 2,092 s at 8
threads beside the synthesis, placement and clock tree stages of run
clean-2 (placement 1,677 s), and a trial of commit 49a96cf, with the
final bench, passed in 2,819 s with the machine otherwise idle
(placement 2,167 s).

Build results go to `build/`, which is not committed.
