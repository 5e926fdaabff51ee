.. ---------------------------------------------------------------
.. place_4.rst    Placement after the intake and scan-enable fixes
.. ---------------------------------------------------------------

==========================
Run place-4: placement
==========================

1. Run
======

``make place NUM_THREADS=8`` on commit 0b6c109, which registers the
compactor intake, with the flow SDC that times the scan-enable tree at the
10 ns shift period. The run took 1,348 s for placement and repair.

The table gives the figures from ``reports/2_place.rpt`` against the two
earlier runs.

==============================  ==========  ==========  ==========
Figure                          place-1     place-3     place-4
==============================  ==========  ==========  ==========
synthesised cells               108,619     110,531     114,668
standard cells placed           110,543     111,966     116,168
core (um)                       177 x 231   177 x 231   180 x 234
cells over core less halos      48.9 %      48.7 %      48.7 %
setup WNS                       -329.5 ps   -146.8 ps   -80.8 ps
setup TNS                       -510.0 ns   -152.1 ns   -3.4 ns
failing endpoints               5,070       2,001       171
hold WNS                        +0.2 ps     +0.1 ps     +0.2 ps
==============================  ==========  ==========  ==========

2. Remaining paths
==================

The 171 failing endpoints start, all but a few, at the walk controller's
phase register.

==================================================  ==========  ========
Start to end                                        Endpoints   Worst
==================================================  ==========  ========
walk phase to refill slot tables                    113         -53 ps
walk phase to east encode register                  30          -81 ps
refill tag lookup to line-buffer write data         19          -15 ps
west read queue count to line-buffer write data     4           -7 ps
==================================================  ==========  ========

The phase decodes gate the receive dispatch (which kinds are accepted) and
the transmit select, and sit in front of the refill slot lookup. Registered
one-hot phase enables, decoded a cycle ahead, remove them. That change and
the clock tree are the next run. Placed timing is 80.8 ps short of the
period, against the aim of about 60 ps, so the placed figure is not yet
within 5% of the period.
