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
