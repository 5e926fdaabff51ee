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

![Routed iguana_sre, run route-1](runs/route_1/iguana_sre_routed.png)

The design is **not signed off**. It has been taken once through clock
trees, routing, GDS and the full sign-off run (run route-1), and one routed
ECO round (run eco-1) has since repaired hold and slew. Setup misses by
15.9 ps at SS on 22 endpoints in sign-off's timing of the eco-1 database.
The routing, DRC and LVS findings of route-1 came from router patches
that the ECO stage lost; with them kept, routing, drc and lvs pass on
route-1, and on eco-1 one M4 spacing fault is open. Every open item
is listed below and, with its figure, in `signoff/pending`.

The RTL is frozen at commit 0b6c109 (declared at commit a8831f1);
from then on an RTL change names in its commit the report, review finding
or failing test that calls for it.

## Targets and results

The figures come from the runs named in the table: route-1 is the first
full pass (`runs/route_1.rst`), on the RTL of commit 0b6c109 and the flow
of commit d631ffa; eco-1 is one routed ECO round on its database with the
ECO stage of commit c2dbc39 (`runs/eco_1.rst`); the bench figures come from
the sign-off run on commit 1516b2a.

| Target                          | Specification             | Measured                                             | Run          |
|---------------------------------|---------------------------|------------------------------------------------------|--------------|
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 at 1,176 ps | -15.9 ps, 22 of 41,781 endpoints (sign-off); -7.6 ps in the flow's own extraction | eco-1 |
| hold at FF                      | slack at least 0          | +1.5 ps in func and in shift                         | eco-1        |
| crossings and asynchronous inputs | bounded by 1,176 ps     | all bounded; rst_fabric_n path +4.4 ps               | route-1      |
| slew                            | Liberty and SDC limits    | none over 320 ps                                     | eco-1        |
| cells                           | about 50,000 (ceiling 100,000) | 114,668 synthesised, 128,636 routed             | route-1      |
| starting utilisation            | 48% after halos           | 48.7% placed, 52.1% routed (cells over core less halos) | place-4, route-1 |
| outline                         | height 1.3 x width        | 180.0 x 234.0 um core (1.30)                         | place-4      |
| SLVT share                      | at most 25%               | 0.2% (320 cells) on the routed netlist               | route-1      |
| cells outside approved list     | none                      | none on the routed netlist                           | route-1      |
| signal layers                   | M1 to M7                  | M2 to M7, no global-route overflow, 0 router violations | route-1   |
| DRC and LVS                     | no class beyond a stock block's | route-1: none beyond a stock block's in 92 of 456 windows, LVS clean; eco-1: M4.S.1 at one spot (2 markers), LVS clean | route-1, eco-1 |
| static IR drop                  | 3% per rail               | VDD 1.14%, VSS 1.02% at TT, workload power (fed over the 9 M9 pin shapes of each rail) | route-1      |
| power at the workload           | recorded                  | 71.8 mW at TT, test=workload activity, macros at their stated power | route-1      |
| save and restore latency        | 10 cycles each            | 10 and 9 cycles (test=workload)                      | sign-off on 1516b2a |
| east utilisation on save        | at least 0.95             | 0.9998 (4,648 words in 4,649 cycles)                 | sign-off on 1516b2a |
| compactor intake                | at least 0.9              | 0.977 (1,312 images in 1,343 cycles, 16 lanes)       | sign-off on 1516b2a |
| bench, coverage, mutants        | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 11 of 11 runs; lines 100%, branches 99.4%; mutants 29 of 30 and 19 of 20, 2 survivors | bench, coverage and mutants on 46b8c1f |
| gate-level runs                 | every run on both netlists | 22 of 22 items (synthesised and eco-1 netlists, bench of 46b8c1f) | eco-1, gatesim alone |

## Closed and open

Closed:

* The specification (`doc/plan.rst`, `doc/interface.rst`), the review
  table with its figures (`doc/design_review.rst`), the restore protocol
  model checks (`doc/restore_protocol.rst`, `make model`) and the full RTL
  at LANES = 16, frozen at commit 0b6c109.
* The bench: all 11 runs pass on the RTL and on both netlists from random
  and all-ones starts; coverage and mutants pass and run in CI.
* Synthesis with the approved list, constraints for func and shift,
  placement with scan, clock trees, global route with no overflow, detailed
  route with no router violation, the final database, SPEF and GDS, and
  one full sign-off run (route-1). The hand-off views (`make handoff`) were
  not built in this pass.
* In that run: lock, size, design, bench, coverage, mutants, equiv, rtl,
  placement, power, grid, crossings, parasitics, corners, exceptions,
  clocks, constrained, sdc, ir (VDD 1.14%, VSS 1.02%) and macros passed;
  structure passed in a run of its own once its allowances were written,
  and gatesim once the bench stopped judging outputs before reset.
* The project's own checks on the routed design: the four-state Icarus run
  (XPROP PASS), the cell report on the routed netlist (0 outside the list,
  SLVT 0.2%), the floorplan check (60 of 60 items) and the scan shift
  simulation of the routed netlist (8 of 8 chains).

Open, each with its figure in `signoff/pending`:

* Setup at SS misses by 15.9 ps on 22 west write-data registers (eco-1):
  hold buffers on the trunk of the west_req_ready input and a chain of
  placement buffers in its enable fan-out (`runs/eco_1.rst`, section 5).
  route-1 missed by 23.0 ps on east_tx_ready for the same reason.
* On the eco-1 database lvs passes, but routing and drc find one M4
  spacing fault (net21338 against a VDD shape at 29.60, 75.35 um) that
  the ECO's reroute left; route-1 had none. Slack, electrical, gatesim,
  routing, drc and lvs were run on eco-1, and the other checks only on
  route-1, so the remaining layout figures in the table are route-1's.
* The routed ECO stage (`flow/eco.tcl`, run eco-1 in `runs/eco_1.rst`) now
  repairs slew, setup and hold on the routed database and reroutes only
  the nets that the repair touched and their neighbours. One round on
  route-1 (2,259 hold buffers, 34 cells resized, 11 slew buffers, routed
  to 0 violations in 1 h 13 min) took the flow's own extraction from
  hold -16.9 ps and 9 slew misses to hold +0.9 ps and none, and met the
  east_tx_ready paths; sign-off then passed hold (+1.5 ps) and slew, and
  setup moved to the west write-data registers.
* The cell count is about 2.3 times the planned 50,000. LANES is fixed at 16
  because 8 lanes break both latency bounds, so the count was neither padded
  nor cut.
* Two mutants survive the bench of commit 46b8c1f (the bars pass). Neither
  is equivalent, and neither changes anything that the specification
  states. Mutant 30 resets the generation of refill slot 59 to 2 instead
  of 0. The slot is reached (test=backpressure holds 64 refills in
  flight), but the change shows only in the value of `east_tx_tag` on that
  slot's refills. Request and returned data use the same generation, so
  the save agent and the restore see nothing else, and the interface
  specification leaves tag values to the engine. Mutant 96 holds entry 6
  of the refill set table valid. From the all-ones start of the mutant
  runs its count never reaches zero, so the entry is never completed or
  allocated again and the refill walk holds 15 sets instead of 16. Every
  restore still completes, and the specification gives no figure for the
  sets the walk holds. From a start of zeros the entry completes in every
  cycle and marks set 0 restored, which is why no proof replaces it.
* The full sign-off run of route-1 ended `SIGNOFF FAIL` with 22 checks
  passed and gatesim, structure, routing, drc, lvs, slack and electrical
  failed. gatesim and structure were the project's own faults and pass in
  runs of their own after commit 1516b2a. The routing failure (30,016
  minimum-area and 17,000 corner-spacing markers) came from the ECO stage,
  which extracted the routed wires before writing its database, and
  extraction drops the router's patches; `flow/eco.tcl` now writes first.
  On the database with patches, routing passes 5 of 5 items, and lvs and
  drc find nothing but stale pending rows, now removed
  (`runs/route_1.rst`, section 5.1). What still fails on route-1 is slack
  and electrical.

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
A trial of `.ci/run` from a fresh clone of commit 592fb5c with an empty
HOME passed in 1,949 s at 8 threads on 15 cores beside other work, over
the 20 minutes aimed at, because placement of 116,000 cells takes most of
it. The commits after 592fb5c change only documents and the pending list.

Build results go to `build/`, which is not committed.
