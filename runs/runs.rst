.. ---------------------------------------------------------------
.. runs.rst    Table of implementation runs of iguana_sre
.. ---------------------------------------------------------------

==================
iguana_sre runs
==================

Each row is one run of the flow from synthesis, at 8 threads, on the commit
named. Timing is the flow SDC at the SS corner (hold at FF): with ideal
clocks and placement parasitics for placed rows, with the built tree from
cts on, global-route parasitics at groute and extracted wires at route.
The route row gives the sign-off run's slack beside the flow's. DRC is the
router's count; the sign-off deck's findings are in the run record.

=======  =======  ======  ========  ========  =========  ========  ===  ==========  =========================================
Run      Commit   Stage   WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)  Decided
=======  =======  ======  ========  ========  =========  ========  ===  ==========  =========================================
place-1  6c3d291  placed  -329.5    -510.0    +0.2       --        --   15,515      read queue and refill reservation paths
place-2  e8ae90c  placed  -271.6    -341.1    +0.2       --        --   15,515      scan-enable tree timed at the core period
place-3  e8ae90c  placed  -146.8    -152.1    +0.1       --        --   15,484      compactor intake ready (place_1.rst)
place-4  0b6c109  placed  -80.8     -3.4      +0.2       --        --   16,099      walk phase decode paths (place_4.rst)
route-1  d631ffa  cts     -11.3     -0.01     +4.9       --        --   17,055      repair on the built tree met the walk paths
route-1  d631ffa  groute  -17.9     -0.32     -3.1       0         --   17,205      no overflow; congestion map (route_1.rst)
route-1  d631ffa  route   -7.8      -0.11     -16.9      0         0    17,205      sign-off: -23.0 ps setup, -1.8 ps hold (route_1.rst)
eco-1    c2dbc39  eco     -7.6      -0.09     +0.9       --        0    17,383      sign-off: -15.9 ps setup, hold and slew met (eco_1.rst)
eco-2    a95dfea  eco     +3.3      0         +0.9       --        0    17,383      Vt swaps of 8 cells, no wire changed; sign-off: setup +12.2 ps, hold +1.5 ps, M4 spot open (eco_2.rst)
clean-1  bb51a10  placed  +14.0     0         +0.2       --        --   16,099      setup repair in placement: -83.1 ps to +14.0 ps (clean_1.rst)
clean-1  bb51a10  cts     -11.3     -0.01     +4.9       --        --   17,055      same as route-1
clean-1  bb51a10  groute  -17.9     -0.33     -3.1       0         --   17,206      same as route-1
clean-1  bb51a10  route   -10.9     -0.22     -7.8       0         0    17,206      ECO round 0 route stopped by DRT-1231, routed on the retry (clean_1.rst)
clean-1  0f314fc  eco     +2.1      0         +6.3       --        0    --          one full round, clean in the flow's timing; sign-off: port skew 0.3 ps over at TT (clean_1.rst)
clean-1  e5062eb  skew    +2.1      0         +6.3       --        0    --          18 leaf clock buffers to LVT; sign-off: SIGNOFF PASS, setup +3.3 ps, hold +7.4 ps (clean_1.rst)
trial-1  23f2dd7  placed  +12.4     0         +0.1       --        --   16,011      remove_buffers before placement: 584 s against 1,424 s; for the next rebuild (clean_1.rst)
trial-2  756fc93  cts     -27.5     -0.08     +5.0       --        --   16,886      trial-1's change built on: 16 ps worse than clean-1 (trial_2.rst)
trial-2  756fc93  groute  -34.3     -0.36     +4.4       0         --   16,981      no overflow
trial-2  756fc93  route   -27.2     -0.91     -25.6      0         0    --          ECO starts further off; rst_fabric_n bound -2.2 ps, which no repair changed (trial_2.rst)
trial-2  ba34be6  eco     +5.4      0         +6.0       --        0    --          path sizing took the rst_fabric_n bound to +5.7 ps; skew stage swapped nothing; sign-off: SIGNOFF FAIL, clock-pin slew at TT 73.7 ps on 2 registers; reverted (trial_2.rst)
clean-2  3470664  placed  +15.3     0         -3.5       --        --   16,192      mended RTL placed at clean-1's slack (clean_2.rst)
clean-2  3470664  cts     -12.4     -0.01     +4.8       --        --   17,080      rst_fabric_n bound as in clean-1
clean-2  3470664  groute  -18.9     -0.57     +5.0       0         --   17,241      no overflow; 734 hold buffers; detailed route stopped (clean_2.rst)
clean-3  c0fd581  placed  +13.3     0         -4.1       --        --   16,179      RTL with the event timing mend placed (clean_3.rst)
clean-3  c0fd581  cts     -28.2     -0.19     +2.1       --        --   17,054      rst_fabric_n bound: clk_fabric tree at 155 ps
clean-3  c0fd581  groute  -34.0     -0.03     0.0        0         --   17,078      no overflow; only the rst_fabric_n bound fails
clean-3  c0fd581  route   -6.3      -0.01     -27.8      0         0    17,078      ECO stage of 5d219e5: clk_fabric tree in SLVT, bound +36.7 ps
clean-3  c0fd581  eco     +21.4     0         -8.3       --        0    17,261      hold on 3 east inputs (late port registers), 2 slew misses left (clean_3.rst)
clean-3  c0fd581  skew    +8.1      0         -1.6       --        0    17,261      37 clock buffers swapped; final report: hold -1.6 ps, 2 slew misses
clean-3  c97dcc0  fix     +8.2      0         +5.5       --        0    17,262      13 HB2xp67 hold buffers, 6 repeaters; one new slew miss on a rerouted neighbour net (clean_3.rst)
clean-3  d8bbee1  trim    +8.2      0         +5.5       --        0    17,262      Vt swaps of 3 cells; cell report: 13 HB2xp67 hold buffers off the approved list, sign-off stopped
clean-3  fa34020  fix     --        --        --         --        0    --          second pass: 16 BUFx2 hold buffers, 6 repeaters; routed clean in 3,265 s
clean-3  661ccaa  trim    +8.2      0         +5.6       --        0    17,262      same 3 Vt swaps; sign-off: SIGNOFF FAIL on clocks (port skew at SS, clock-pin slew at TT), setup +21.4 ps, hold +1.2 ps (clean_3.rst)
clean-4  5a48452  placed  +13.3     0         -4.1       --        --   16,179      rebuild of clean-3 on a replaced machine: the same figures (clean_4.rst)
clean-4  5a48452  cts     -28.2     -0.19     +2.1       --        --   17,054      same as clean-3; clock stage trial on this database (clean_4.rst)
clean-4  5a48452  groute  -34.0     -0.03     0.0        0         --   17,078      same as clean-3
clean-4  5a48452  route   --        --        --         0         0    --          routed in 15,419 s (clean-3: 6,680 s), the same violation counts and wire
clean-5  e5e0d88  placed  +13.3     0         -4.1       --        --   16,179      current flow from an empty build folder: the same figures (clean_5.rst)
clean-5  e5e0d88  cts     -28.2     -0.19     +2.1       --        --   17,054      same as clean-3
clean-5  e5e0d88  groute  -34.0     -0.03     0.0        0         --   17,078      same as clean-3
clean-5  e5e0d88  route   -6.3      -0.01     -27.8      0         0    17,078      routed in 8,496 s; ECO stage's first timing as clean-3's
clean-5  e5e0d88  eco     +21.4     0         -8.3       --        0    17,261      first route attempt clean in 6,174 s; clean-3's figures (clean_5.rst)
clean-5  5d86131  final   +14.9     0         +4.0       --        0    17,263      2 leaf clock buffers, 8 clock swaps; flow: clock-pin slew 45.3 ps at TT, port registers within 53.6 ps (clean_5.rst)
=======  =======  ======  ========  ========  =========  ========  ===  ==========  =========================================

Area is the standard-cell area after placement, without macros (6,623 um2)
and taps. place-2 differs from place-1 in the RTL fixes of
``runs/place_1.rst``; place-3 differs from place-2 only in the flow SDC,
which now gives the scan-enable tree the 10 ns shift period.

route-1 continues the placed database of place-4 (RTL of 0b6c109, M5 and
M7 straps of f24aa8a) with the flow of d631ffa and the constraints of
5e9b611; ``runs/route_1.rst`` says how its stage stamps were kept.

eco-1 is one routed ECO round on route-1's database with the ECO stage of
commit c2dbc39 (``runs/eco_1.rst``).

clean-1 builds every stage from the committed files into an empty build
folder (``make handoff NUM_THREADS=8``), with the flow of bb51a10 and the
ECO stage of 0f314fc. Its route row is the ECO stage's first timing of
the routed database. Its skew row is the skew stage of e5062eb on the ECO
database (the flow's timing at SS and FF, unchanged by the swaps), and
the final database after it is the one signed off. The release run
(``signoff run --release``) passed on the same final database
(``runs/clean_1.rst``, section 9).

trial-1 is a scratch placement, not a build from synthesis: clean-1's
floorplan database placed at 4 threads by the placement stage of commit
23f2dd7 with ``remove_buffers`` added before global placement
(``runs/clean_1.rst``, section 8). The committed flow is unchanged.
trial-2 builds the same change on from placement at 8 threads, in a
scratch folder with the files of commit 756fc93 and that change
(``runs/trial_2.rst``); its route row is the ECO stage's first timing.
Its eco row is the ECO stage of commit ba34be6, which took the placement
change into the committed flow with a path sizing step in the ECO; the
skew and final stages followed. The full sign-off run on its final
database passed 28 checks and failed clocks, on the clock-pin slew of
two registers at TT, and commit c3e5b50 reverted ba34be6; clean-1's
database stays the signed-off one.

clean-2 builds every stage from the committed files of commit 3470664,
the RTL with the mends of the faults found after clean-1's sign-off,
into an empty build folder (``make route NUM_THREADS=8``,
``runs/clean_2.rst``). Its detailed route was stopped in the third
iteration, and clean-3 took its place.

clean-3 builds every stage of the RTL of commit f386a07, which adds the
event timing mend to clean-2's, from the committed files into an empty
build folder (``make handoff NUM_THREADS=8``, ``runs/clean_3.rst``),
with the flow of c0fd581 and the ECO stage of 5d219e5. Its route row is
the ECO stage's first timing of the routed database, after that stage's
swap of the clk_fabric tree to SLVT. Its fix and trim rows are the
final stage's report of each stage's database; the fix and trim stages
were added at the commits named, after the skew stage had run.

clean-4 rebuilds clean-3's stages from the committed files of commit
5a48452 into an empty build folder on a replaced machine (``make trim
NUM_THREADS=8``), with the ECO stage of commit 480d136
(``runs/clean_4.rst``). Its rows repeat clean-3's.

clean-5 builds every stage of the current flow, commit e5e0d88, from
the committed files into an empty build folder (``make handoff
NUM_THREADS=8``, ``runs/clean_5.rst``). Its route row is the ECO
stage's first timing of the routed database, as for clean-3. Its final
row is the final stage's report, after the clock stage of commit
5d86131, which differs from e5e0d88 in the clock stage alone.

eco-2 continues eco-1's database with a second ECO round of threshold-
voltage swaps alone (commit a95dfea, ``runs/eco_2.rst``). Its setup WNS
is the rst_fabric_n bound (+3.3 ps), which no repair changes; clk_core's
worst setup slack in the flow's extraction is +20.5 ps.
