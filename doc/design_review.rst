.. ---------------------------------------------------------------
.. design_review.rst    Plan review findings and their coverage
.. ---------------------------------------------------------------

==========================
Iguana-SRE design review
==========================

1. Findings
===========

Findings R1 to R10 come from the review of the plan against the
requirements, each shown by a concrete case worked through the plan. Every
finding was fixed in the plan before the RTL was written. Cases S1 to S5
were found in the plan later, also before the RTL. Each row names the test
or run that covers it; section 2 gives the figures.

The table gives the findings.

=====  ===============================================================  ========  =================================================================  ==================================
No.    Failing case                                                     Severity  Fix                                                                Covered by
=====  ===============================================================  ========  =================================================================  ==================================
R1     Runs that cross set images, and words that wait for eight        high      Runs end at each beat; a word holds at most two beats and closes   bench runs test=workload and
       one-token sets, hold a word for up to about 100 cycles, so                 when no beat follows; a beat spans at most two words               test=sparse (latency per image)
       both 10-cycle bounds fail
R2     The ring as a pure overflow store with single-port macros sends  high      Four-word flip-flop FIFO before the east register on save and      test=workload (east utilisation),
       2 words in 3 cycles on an uncompressed save                                the expander on restore; the ring is written only while the        test=backpressure
                                                                                  FIFO is full
R3     Two misses to one set, or a miss while its refills are in        high      Three set states with an issued map; a set is queued only while    Murphi models; test=promotion
       flight, refill it twice and can overwrite a store made after               waiting and not queued; walk and queue skip issued sets
       "restored"
R4     Synchronous reset misses flip-flops behind closed clock gates,   high      Clock-gate enables forced on in reset; minimum reset length        four-state Icarus run;
       so stale valid bits leave after reset                                      covers every pipeline                                              test=core_reset
R5     A registered ready input loses a word or halves throughput       high      Ready inputs drive only the hold enable of the output register,    test=backpressure; func timing of
                                                                                  with a one-word skid buffer                                        the ready paths
R6     Zones too narrow for the macros with halos; the ring stack is a  medium    Zones from LEF sizes plus halos; clusters at most half the core    floorplan script and CI floorplan
       wall 188 um tall                                                           tall; north pins over open core                                    check
R7     About 1,690 west-to-east nets over the ring stack on M6 alone    medium    Corridor between macro clusters; line buffer crosses as 256-bit    first global route overflow and
                                                                                  halves; M6 straps kept off macros                                  congestion map in runs/
R8     A core reset with refills in flight lets old refill data land    medium    First east transfer after a core reset is FLUSH_REQ; received      test=core_reset
       in a reused tag                                                            words are discarded until FLUSH_ACK
R9     A ready pin accepts a beat in the first cycle of reset           medium    Three-stage reset synchroniser; ready flip-flops enter reset one   test=reset_edges
                                                                                  cycle early and leave one cycle late
R10    A synchronised HRESETn loses the first AHB transfer, and         medium    rst_fabric_n used directly as HRESETn; hreadyout high in reset     test=fabric_reset
       hreadyout low in reset breaks AHB-Lite
S1     A tag hit during wake reads data that has not been refilled,     high      During a restore the L2 sends every demand access on the side      test=promotion
       because only misses use the side band                                      band and uses a set only after a "restored" answer
S2     A line taken by another core during C6 comes back owned          high      Refill data carries the granted state, written with the line       Murphi message model;
                                                                                  through west_wr_state; Invalid means not held                      test=promotion
S3     A double-bit error in a run token shifts later entries into      high      An uncorrectable image word stops the restore; every image is      test=ecc
       wrong sets and refills lines never held                                    written as zero, every set restored, the error reported
S4     The flush after a wake's core reset discards the first image     high      RESTORE_REQ kind; the agent sends no image word before it          test=core_reset
       words, since nothing asks for the images
S5     LANES = 8 breaks both bounds (cycle 11 on each path)             medium    LANES fixed at 16                                                  test=workload (lanes, latencies)
=====  ===============================================================  ========  =================================================================  ==================================

2. Figures
==========

The table gives, for the rows that a physical run or a bench run settles,
what was run and what it measured. The bench figures come from the
sign-off runs of lock, design, bench, coverage and mutants on commits
5e9b611 and 1516b2a (every run of iguana_sre_tb passed in both); the
layout figures from run route-1 for R7 (run record "Run route-1: first full
pass to GDS", section 3) and from the signed-off run clean-1 for R5 (run
record "Run clean-1: clean build, synthesis to GDS", section 7).

=====  =================================================================================================
No.    Evidence
=====  =================================================================================================
R4     Four-state Icarus run (``make xprop``): XPROP PASS, no control output unknown in 221 checked
       clk_core cycles after reset. test=core_reset passes: a core reset in a save with the east port
       stalled for 300 cycles and read gaps of 30%, and one with 24 refills in flight (48 halves).
R5     test=backpressure and test=random pass with no word lost. The ready paths at SS: east_tx_ready
       to the 288-bit transmit register missed by 23.0 ps at sign-off on 150 endpoints (route-1),
       the enable tree behind three hold buffers. In the signed-off clean-1 every clk_core path meets
       setup at SS, the worst at +3.4 ps (west_req_ready to west_wr_data[424]).
R7     Global route of route-1: no overflow on M2 to M7, usage at most 48.5% (M3); 9.5% of the
       routing cells over 90%, mostly over the macros; map in the route-1 record, section 3.
R9     test=reset_edges passes: six core resets in a save, 16 to 21 cycles long, at six phases of
       assertion and release within the cycle, with read data, misses and received words offered in
       every cycle from 40 cycles into the save until 12 cycles after release. Ready outputs are
       checked low from the fifth clk_core edge after rst_core_n falls and valid outputs from the
       sixth, until the fourth edge after release.
=====  =================================================================================================
