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

![Routed iguana_sre, run eco-2](runs/eco_2/iguana_sre_routed.png)

The design is **not signed off**. It has been taken through clock trees,
routing, GDS and a full sign-off run (run route-1), then through two
routed ECO rounds: eco-1 repaired hold and slew, and eco-2 met setup by
threshold-voltage swaps of eight cells, which changed no wire. The full
sign-off run on the eco-2 database passed 25 checks, among them setup
and hold in both modes at every corner, electrical and lvs. It ended
`SIGNOFF FAIL`, for three reasons: the pending row of the setup miss,
under which nothing failed any more (removed; `--only slack` then passed
36 of 36 items); the project's fault cases, whose copies lacked the
placed database once the build folder passed 3 GB (their `needs` now
name it, and `--only faults` then passed 4 of 4 items); and, open on the
pending list, one M4 spacing fault at one spot (net21338 against a VDD
shape at 29.60, 75.35 um) that eco-1's reroute left, which routing and
drc report.

A clean build of every stage from the committed files (run clean-1,
`runs/clean_1.rst`) reproduced the placement, clock tree, global route
and detailed route of route-1, with placement now meeting setup at SS
(+14.0 ps with ideal clocks). Its ECO stage was stopped once by the
router (DRT-1231 on an untouched flip-flop); the second route session
ended with no violation, and the flow's own timing then read setup
+2.1 ps at SS and hold +6.3 ps at FF with no slew miss, so the Vt-swap
round did not run. clean-1's final database was written; its GDS and
sign-off run were not finished when the figures below were written.

The RTL is frozen at commit 0b6c109 (declared at commit a8831f1);
from then on an RTL change names in its commit the report, review finding
or failing test that calls for it.

## Targets and results

The figures come from the runs named in the table: route-1 is the first
full pass (`runs/route_1.rst`), on the RTL of commit 0b6c109 and the flow
of commit d631ffa; eco-1 is one routed ECO round on its database with the
ECO stage of commit c2dbc39 (`runs/eco_1.rst`); eco-2 is a second round,
of threshold-voltage swaps, on eco-1's database with the ECO stage of
commit a95dfea (`runs/eco_2.rst`), and its figures are those of the full
sign-off run on it. clean-1 is the clean build of commit bb51a10's flow
(`runs/clean_1.rst`), and the bench figures of commit 4ee6b9d come from
sign-off runs of lock, design, bench, coverage and mutants on it.

| Target                          | Specification             | Measured                                             | Run          |
|---------------------------------|---------------------------|------------------------------------------------------|--------------|
| placed setup at SS, ideal clocks | within about 5% of 1,176 ps | +14.0 ps (-83.1 ps before the placement repair; -80.8 ps at place-4) | clean-1 |
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 at 1,176 ps | +12.2 ps (west_req_ready to west_wr_data[424]); +20.5 ps in the flow's own extraction | eco-2 |
| hold at FF and at every corner | slack at least 0 | +6.9 ps at FF, +1.5 ps at SS, +10.1 ps at TT, in func and in shift | eco-2 |
| crossings and asynchronous inputs | bounded by 1,176 ps     | all bounded; rst_fabric_n path +3.6 ps               | eco-2        |
| slew                            | Liberty and SDC limits    | none over the limits (electrical 13 of 13)           | eco-2        |
| cells                           | about 50,000 (ceiling 100,000) | 114,668 synthesised, 131,068 routed             | eco-2        |
| starting utilisation            | 48% after halos           | 48.7% placed, 52.6% routed (cells over core less halos) | place-4, eco-2 |
| outline                         | height 1.3 x width        | 180.0 x 234.0 um core (1.30)                         | place-4      |
| SLVT share                      | at most 25%               | 0.3% (350 cells) on the routed netlist               | eco-2        |
| cells outside approved list     | none                      | none on the routed netlist (350 SLVT cells, 0.3%)     | eco-2        |
| signal layers                   | M1 to M7                  | M2 to M7, no global-route overflow, 0 router violations | route-1, eco-1 |
| DRC and LVS                     | no class beyond a stock block's | M4.S.1 at one spot (2 markers, pending) in 92 of 456 windows, nothing else beyond a stock block's; lvs 7 of 7 | eco-2 |
| static IR drop                  | 3% per rail               | VDD 1.14%, VSS 1.02% at TT, workload power (fed over the 9 M9 pin shapes of each rail) | eco-2        |
| power at the workload           | recorded                  | 71.9 mW at TT, test=workload activity, macros at their stated power | eco-2        |
| save and restore latency        | 10 cycles each            | 10 and 9 cycles (test=workload)                      | eco-2 sign-off |
| east utilisation on save        | at least 0.95             | 0.9998 (4,648 words in 4,649 cycles)                 | eco-2 sign-off |
| compactor intake                | at least 0.9              | 0.977 (1,312 images in 1,343 cycles, 16 lanes)       | eco-2 sign-off |
| bench, coverage, mutants        | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 11 of 11 runs; lines 100%, branches 99.4%; mutants 30 of 30 and 20 of 20, no survivor | 4ee6b9d |
| gate-level runs                 | every run on both netlists | 22 of 22 items (synthesised and eco-2 netlists)      | eco-2        |

## Closed and open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), the review
  table with its figures (`doc/design_review.rst`), the restore protocol
  model checks (`doc/restore_protocol.rst`, `make model`) and the full RTL
  at LANES = 16, frozen at commit 0b6c109.
* The bench: all 11 runs pass on the RTL; coverage and mutants pass and
  run in CI, and every drawn mutant is caught (commit 4ee6b9d). The bench
  of commit 46b8c1f also passed on both netlists from random and all-ones
  starts; gate-level runs of 4ee6b9d's bench have not been made.
* Placement meets setup at SS with ideal clocks (+14.0 ps, clean-1): the
  stage ends with a setup repair on the legal placement.
* Synthesis with the approved list, constraints for func and shift,
  placement with scan, clock trees, global route with no overflow, detailed
  route with no router violation, two routed ECO rounds, the final
  database, SPEF and GDS, and the hand-off views of eco-2 (`make handoff`:
  abstract LEF, timing views for the slow and the fast corner, each
  written in a session with its corner alone, netlist, SDC, SPEF and GDS).
* The full sign-off run on eco-2 (`runs/eco_2.rst`, section 5): 25 checks
  passed, and slack in a run of its own once its stale pending row was
  removed (setup +12.2 ps on clk_core at SS, +3.6 ps on the rst_fabric_n
  bound, hold +1.5 ps at worst); among the 25, electrical, lvs, ir (VDD
  1.14%, VSS 1.02%), power (71.9 mW at TT), gatesim, structure, equiv,
  crossings, bench, coverage, mutants and goals.
  faults passed 4 of 4 items in a run of its own (1,055 s) once its two
  fault cases named the placed files that the tool's copies leave out.
* The project's own checks on eco-2: the cell report on the routed
  netlist (0 cells outside the list, 350 SLVT cells, 0.3%), the floorplan
  check (60 of 60 items) and the scan shift simulation of the routed
  netlist (8 of 8 chains), each run alone on this commit's databases; the
  four-state Icarus run (XPROP PASS) in the CI trial of commit a95dfea;
  and the ECO stage's wire check (`flow/wire_check.tcl`), seen failing on
  a database with 25 unwired nets and passing on eco-1 and eco-2.

Open (the layout fault is also listed in `signoff/pending`):

* One M4 spacing fault at one spot: net21338 runs within the end-of-line
  keep-out of a VDD shape at (29.60, 75.35) um. routing reports it under
  Lef58EolKeepOut and Metal_Spacing on M4, and drc under M4.S.1 (2
  markers). eco-1's reroute left it, the router did not report it against
  the grid's shapes, and route-1 had none. eco-2 changed no wire, so the
  fault stands; rerouting that net is a routed ECO round, and each such
  round here has cost over an hour of router time, with a risk of DRT-1231
  on untouched pins (`runs/eco_2.rst`, section 2).
* Run clean-1: its ECO stage routed clean on the second attempt and met
  the flow's timing (setup +2.1 ps, hold +6.3 ps), but its GDS
  and a full sign-off run of a clean build (`make signoff`)
  are still to come (`runs/clean_1.rst`, section 4).
* The cell count is about 2.3 times the planned 50,000. LANES is fixed at 16
  because 8 lanes break both latency bounds, so the count was neither padded
  nor cut.
* CI takes over the 20 minutes aimed at (below).

Earlier runs: the full sign-off run of route-1 ended `SIGNOFF FAIL`
(`runs/route_1.rst`, section 5); its own faults were fixed, and its
slack, hold and slew misses were repaired by eco-1 (hold, slew;
`runs/eco_1.rst`) and eco-2 (setup).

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
| `make gds`            | the routed ECO stage, final database, netlist, SPEF and GDS                |
| `make congestion-map` | the global route's congestion map and its spread                           |
| `make signoff`        | everything from a clean checkout to GDS, then the full sign-off run and the project's own checks on the routed netlist |
| `make model`          | the Murphi models of the restore protocol (outside CI)                     |

Each stage of the flow reruns when the content of its inputs changes, not
their dates, and keeps its database in `build/iguana_sre/`. CI runs
`.ci/run`, which installs missing Debian packages and calls `make ci`.
A trial of `.ci/run` from a fresh clone of commit a95dfea with an empty
HOME passed (8 of 8 steps) in 2,073 s at 6 threads on 15 cores beside
the eco-2 sign-off run, over the 20 minutes aimed at, because placement
of 116,000 cells takes most of it: 1,331 s in clean-1, of which 739 s
are the global placer's first timing-driven pass, on one thread. No
trial of `.ci/run` was made on the later commits, whose changed CI steps
(placement, early sign-off on the placed database, floorplan check, scan
shift, bench, coverage and mutants) were run one by one on commit
4ee6b9d and passed (`runs/clean_1.rst`, section 5).

Build results go to `build/`, which is not committed.
