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

![Placed iguana_sre, run place-4](runs/place_4/iguana_sre_placed.png)

The design is **not signed off**. It has been placed but not yet routed, and
the open items are listed below and in `signoff/pending`.

## Targets and results

The figures come from the runs named in the table, on the commit given in
each run record under `runs/`.

| Target                          | Specification            | Measured                              | Run                |
|---------------------------------|--------------------------|---------------------------------------|--------------------|
| clk_core at SS, OCV             | 1,176 ps                 | placed WNS -80.8 ps, TNS -3.4 ns (ideal clock)   | place-4            |
| hold at FF                      | met                      | not yet measured (no clock tree)      |                    |
| cells                           | about 50,000             | 114,668 synthesised, 116,168 placed   | place-4            |
| starting utilisation            | 48% after halos          | 48.7% (cells over core less halos)    | place-4            |
| outline                         | height 1.3 x width       | 180.0 x 234.0 um core (1.30)          | place-4            |
| SLVT share                      | at most 25%              | 0% placed                             | place-4            |
| cells outside approved list     | none                     | none in the synthesised netlist       | place-4            |
| signal layers                   | M1 to M7                 | not routed                            |                    |
| static IR drop                  | 3% per rail              | not measured                          |                    |
| save and restore latency        | 10 cycles each           | see `doc/verification.rst`            | bench              |
| east utilisation on save        | at least 0.95            | see `doc/verification.rst`            | bench              |
| compactor intake                | at least 0.9             | see `doc/verification.rst`            | bench              |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the restore protocol model checks
(`doc/restore_protocol.rst`, `make model`), the full RTL at LANES = 16, the
cell-list script and its report, constraints for the func and shift modes,
the flow through placement with scan replacement and stitching, and the
early sign-off run on the placed database.

Open, each with its figure in `signoff/pending`:

* The cell count is about 2.3 times the planned 50,000. LANES is fixed at 16
  because 8 lanes break both latency bounds, so the count was neither padded
  nor cut. Flip-flops alone are 19,300, of which the compactor and expander
  hold about 5,700 and the two 1,024-bit set maps 2,048.
* Placed setup timing misses the period (WNS -80.8 ps over 171 endpoints at place-4, against an aim of about -60 ps); the worst
  paths are described in `runs/place_1.rst` and `runs/place_4.rst`.
* Clock tree, routing, GDS and the full sign-off run have not been run on
  this RTL.
* Bench runs that fail are listed in `signoff/pending`.

## Use

The sign-off tool is the installed `signoff` command; only its SIGNOFF PASS
signs the block off. The project also needs Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, Tcl and Python 3 on the PATH,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the Debian
package rumur for `make model`.

| Command            | What it does                                                               |
|--------------------|----------------------------------------------------------------------------|
| `make ci`          | the test command: sign-off lock, design and bench, synthesis, placement, early sign-off, floorplan, cell and four-state checks, scan shift |
| `make place`       | synthesis, floorplan, scan replacement, placement                          |
| `make route gds`   | clock tree, routing, final database and GDS                                |
| `make signoff`     | everything from a clean checkout to GDS, then the full sign-off run        |
| `make model`       | the Murphi models of the restore protocol (outside CI)                     |

CI runs `.ci/run`, which installs missing Debian packages and calls
`make ci`. A trial from a fresh clone of commit 76db1dd with an empty HOME
passed in about 40 minutes on 15 cores, over the 20 minutes aimed at,
because placement of 116,000 cells takes about 23 minutes. In that trial
the bench passed 4 of its 11 runs (listed as open), and the early sign-off
run, the floorplan check (60 items) and the scan shift simulation of all 8
chains passed.

Build results go to `build/`, which is not committed.
