.. ---------------------------------------------------------------
.. place_1.rst    First full placement of iguana_sre
.. ---------------------------------------------------------------

============================
Run place-1: first placement
============================

1. Run
======

``make place NUM_THREADS=8`` on the RTL of commit 6c3d291: synthesis with
LVT cells at SS and the delay-oriented ABC script, floorplan, scan
replacement, timing-driven global placement, repair and detailed placement.
The flow SDC was used, with ideal clocks and placement parasitics.

The table gives the figures from ``reports/2_place.rpt``.

==============================  ================
Figure                          place-1
==============================  ================
synthesised cells               108,619
standard cells placed           110,543
core                            177.3 x 230.6 um
utilisation                     54.3 %
cells over core less halos      48.9 %
setup WNS                       -329.5 ps
setup TNS                       -510.0 ns
failing endpoints               5,070
hold WNS                        +0.2 ps
placement run time              1,249 s
==============================  ================

2. Diagnosis
============

The failing endpoints were grouped by start and end register. Two groups
hold nearly all of them.

==================================================  ==========  ========
Start to end                                        Endpoints   Worst
==================================================  ==========  ========
compactor packer fill to west read queue entries    3,065       -200 ps
refill tag lookup to ring FIFO, expander, refill    1,940       -330 ps
compactor packer fill to walk registers             about 50    -42 ps
==================================================  ==========  ========

In the first group the compactor's ``in_ready``, decoded from its packer
state, passed through the west port's take signal into the shift enables
of the six-entry, 512-bit read queue, about 3,000 flip-flops. In the
second group the refill tag of a received word selected its slot state
(64 to 1), decided whether the word completed a line, reserved the west
channel for the line write, and through the west request select held back
the expander's output, the expander's input and the ring FIFO. The path
crossed four units in one cycle.

3. Fix
======

The read queue became a circular buffer. Every captured word is written
at the write pointer, so the entry enables come from flip-flops and the
take signal only moves the pointers. The refill merge now starts only in a
cycle with no image or walk request on the west channel, which frees the
channel for its line write in the next cycle without a reservation, so the
image and walk selects no longer depend on the tag lookup. Images and
refills never overlap in a restore, since the refill walk follows the
image phase, so the priority costs nothing.
