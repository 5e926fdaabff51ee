.. ---------------------------------------------------------------
.. runs.rst    Table of implementation runs of iguana_sre
.. ---------------------------------------------------------------

==================
iguana_sre runs
==================

Each row is one run of the flow from synthesis, at 8 threads, on the commit
named. Timing is the flow SDC at the SS corner with ideal clocks and
placement parasitics. Routing figures (overflow, DRC) are empty until a run
reaches global routing.

=======  =======  ======  ========  ========  =========  ========  ===  ==========  =========================================
Run      Commit   Stage   WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)  Decided
=======  =======  ======  ========  ========  =========  ========  ===  ==========  =========================================
place-1  6c3d291  placed  -329.5    -510.0    +0.2       --        --   15,515      read queue and refill reservation paths
place-2  e8ae90c  placed  -271.6    -341.1    +0.2       --        --   15,515      scan-enable tree timed at the core period
place-3  e8ae90c  placed  -146.8    -152.1    +0.1       --        --   15,484      compactor intake ready (place_1.rst)
place-4  0b6c109  placed  -80.8     -3.4      +0.2       --        --   16,099      walk phase decode paths (place_4.rst)
=======  =======  ======  ========  ========  =========  ========  ===  ==========  =========================================

Area is the standard-cell area after placement, without macros (6,623 um2)
and taps. place-2 differs from place-1 in the RTL fixes of
``runs/place_1.rst``; place-3 differs from place-2 only in the flow SDC,
which now gives the scan-enable tree the 10 ns shift period.
