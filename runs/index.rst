Runs
====

Every run of the flow that decided something, with the commit it ran on.
The RTL is frozen at ``f4797ea``, which gave the egress data register its
own clock gate for the setup miss from ``m_axis_tready`` (R016). It was
first frozen at ``e0e95c3``. Between the two, ``0ee17af`` changed the SRT
unit's next-digit select for the top's gate-level simulation (R011, R013).
Timing is at the SS corner with 5% OCV, 30 ps setup uncertainty and
placement parasitics, with ideal clocks up to run 6. Run 7 is the sign-off run's own timing on
extracted parasitics (setup at SS, hold at FF), and its area is the
sign-off placement figure (cells, taps and macros over the core). Run 8
stopped in hold repair, with placement parasitics. Runs 9 and 11 are again
the sign-off run's own figures, and runs 10a to 10e are trials of the top's
clock tree stage on a scratch copy, with placement parasitics. A commit of
``this`` is the commit that lands these records. Run 12g is run 12's
global-route stage, with its repair; runs 12a and 13a to 13c stopped or were
lost and name no commit. Runs 12 and 14 give the sign-off placement area,
with the eight lanes' outlines counted as macros, and its DRC count is the
sampled deck's. Area is standard-cell area with taps, over
the placeable core.

=== ======= ========= ============= ======== ======== ====== ======== === ============= ===============
run commit  level     stage reached WNS (ps) TNS (ps) hold   overflow DRC area (um²)    record
=== ======= ========= ============= ======== ======== ====== ======== === ============= ===============
1   2b8fe32 dla_lane  synthesis x 5                                       see R001      R001 sizing
2   --      dla_lane  placement     -216     not kept                                   R002 lane
3   06ea7f8 dla_lane  placement     -2       -3                           5,481 (49.3%) R002 lane
4   --      leery_dla placement     -96      -27,029                      4,478 (9.8%)  R003 top
5   06ea7f8 leery_dla placement     -93      -23,634                      not kept      R003 top
6   cd5fa2e leery_dla placement     -5       -5                           4,739 (10.6%) R003 top
7   00b5231 dla_lane  GDS, sign-off -67      -4,989   +4.9   0        0   5,812 (64.3%) R005 lane route
8   00b5231 leery_dla clock tree    --       --       -193                              R006 top tree
9   23092f0 dla_lane  GDS, sign-off -117     -3,220   -11.5  0        0   5,855 (64.5%) R007 lane route
10a --      leery_dla clock tree                                                        R008 top clock
10b --      leery_dla clock tree                                                        R008 top clock
10c --      leery_dla clock tree                                                        R008 top clock
10d --      leery_dla clock tree                                                        R008 top clock
10e --      leery_dla clock tree    -111              -1                                R008 top clock
11  23092f0 leery_dla global route  -562     -18,013  +8.6   0            (10.5%)       R008 top clock
12g 197bfcb leery_dla global route  -31               +7.8   0                          R009 top route
12a --      leery_dla detail route  -29      --       +7.8   0        41                R011 top sign-off
12  197bfcb leery_dla GDS, sign-off -61      -453     +0.08  0        4   5,230 (76.1%) R011 top sign-off
13a --      dla_lane  ECO           stopped                                             R010 lane ECO
13b --      dla_lane  ECO           stopped                                             R010 lane ECO
13c --      dla_lane  ECO           lost                                                R010 lane ECO
13d 197bfcb dla_lane  ECO           -288     --       -10    0        0                 R010 lane ECO
14  112a3c2 leery_dla GDS, sign-off -44      -474     +2.6   0        0   5,232 (76.1%) R011 top sign-off
15  a7e99c9 dla_lane  ECO           +10.1    --       -5.4   0        0                 R012 swap repair
15b --      dla_lane  ECO           +10.1    --       +7.4   0        0                 R012 swap repair
16  a7e99c9 leery_dla ECO           +32.2    --       -8.4   0        0                 R012 swap repair
17  0ee17af dla_lane  global route  -19.7    --       -224.7 0                          R012 swap repair
18  23531d5 dla_lane  global route  -47.9    --       -344.1 0                          R012 swap repair
19  f665146 dla_lane  global route  -21.7    --       +12.6  0                          R012 swap repair
20  --      leery_dla detail route  -19      --       +8     0        0                 R013 release
21  04b2986 dla_lane  GDS, sign-off +13.6    --       +12.0  0        see R012          R013 release
22  57bee28 dla_lane  GDS, sign-off +10.0    0        +9.2   0        0   5,827 (64.4%) R013 release
22t 57bee28 leery_dla global route  failed                   409                        R013 release
22u cdb6272 leery_dla global route  failed                   282                        R013 release
23  --      leery_dla global route  -1,017   -32,236         282                        R013 release
24  dd5b0af both      flat timing   -30.9    -102.5   -8.3                              R013 release
25a --      leery_dla global route  --                       282                        R014 top pins
25b --      leery_dla global route  --                       431                        R014 top pins
25c --      leery_dla global route  --                       0                          R014 top pins
26g fb904e6 leery_dla global route  -118     --       +9     0                          R014 top pins
26  0c618ef leery_dla GDS, sign-off -24.2    -37      -0.7   0        0   5,276 (76.2%) R014 top pins
26l 57bee28 dla_lane  sign-off      +10.0    0        +9.2   0        0   5,827 (64.4%) R014 top pins
26f 0c618ef both      flat timing   -100.1   -4,599   -22.1                             R014 top pins
27a --      leery_dla clock tree    -92      --       -7                                R015 clean release
27b --      leery_dla clock tree    -34      --       -7                                R015 clean release
28l f6bc5a5 dla_lane  GDS, sign-off +10.0    0        +9.2   0        0   5,827 (64.4%) R015 clean release
28g 0d0b4c5 leery_dla global route  -632     --       +5     0                          R015 clean release
28  0d0b4c5 leery_dla GDS, sign-off -55.5    -451     +5.7   0        0   5,507 (76.3%) R015 clean release
28f 0d0b4c5 both      flat timing   -38.1    -98      +5.7                              R015 clean release
29  688d97a dla_lane  GDS, sign-off +10.0    0        +9.2   0        0   5,827 (64.4%) R016 top zones
29a --      leery_dla clock tree    -27.8    --       -3.4                              R016 top zones
29b --      leery_dla global route  -26.4    --       +3.0   0                          R016 top zones
30  6da8f84 leery_dla GDS, sign-off +12.9    0        -2.2   0        0   5,327 (76.2%) R016 top zones
30f de47475 both      flat timing   +10.0    0        -8.3                              R016 top zones
31  52fda25 leery_dla GDS, sign-off +25.9    0        +1.7   0        0   5,329 (76.2%) R016 top zones
31f d003a60 both      flat timing   +10.0    0        -1.7                              R016 top zones
32l 0e047db dla_lane  GDS, sign-off +10.3    0        +9.1   0        0   5,835 (64.4%) R017 lane slew
33l 1dafd22 dla_lane  sign-off      +12.2             +9.9   0        0   see R018      R018 closing
33  bd3c89e leery_dla sign-off      -642.6            +5.3   0        0   see R018      R018 closing
34t 97e442f leery_dla final stage   +22.0             +8.0   0            not kept      R019 closing
34l 97e442f dla_lane  GDS, sign-off +12.2    0        +9.9   0        0   5,843 (64.4%) R019 closing
34  f03253c leery_dla GDS, sign-off +19.0    0        +6.5   0        0   5,609 (76.3%) R019 closing
34f f03253c both      flat timing   +12.2    0        +6.5                              R019 closing
35l 722b26d dla_lane  ECO, sign-off +12.2    0        +9.5   0        0   5,843 (64.5%) R020 ECO
35  047d3f3 leery_dla ECO, sign-off +18.7    0        +6.6   0        0   5,609 (76.3%) R020 ECO
35f 047d3f3 both      flat timing   +12.2    0        +6.6                              R020 ECO
35r 5249362 leery_dla ECO placement -545                                  not kept      R020 ECO
36r 84d0496 leery_dla ECO, final    +18.9    0        +6.5   0        0   not kept      R021 rev. 2
37l 79674bc dla_lane  GDS, sign-off +12.2    0        +9.9   0        0   5,843 (64.5%) R022 release
37  79674bc leery_dla GDS, sign-off +26.8    0        +6.7   0        0   5,628 (76.3%) R022 release
37f 79674bc both      flat timing   +12.2    0        +6.7                              R022 release
37a 79674bc dla_lane  ECO, sign-off +12.2    0        +9.5   0        0   5,844 (64.5%) R022 release
37b 79674bc leery_dla ECO, sign-off +30.0    0        +6.1   0        0   5,629 (76.3%) R022 release
37c 79674bc both      flat timing   +12.2    0        +6.1                              R022 release
37d 79674bc leery_dla ECO, sign-off +26.5    0        +6.0   0        0   5,669 (76.4%) R022 release
38t fe9dc66 leery_dla ECO route     -7                       0        1                 R022 release
39l 532a918 dla_lane  GDS, sign-off +12.2    0        +9.9   0        0   5,843 (64.5%) R023 ingress
39  532a918 leery_dla GDS, sign-off +17.8    0        +5.0   0        0   5,636 (76.3%) R023 ingress
39a 532a918 dla_lane  ECO, sign-off +12.2    0        +9.5   0        0   5,843 (64.5%) R023 ingress
40t 6668a71 leery_dla clock tree    +11.1             +6.2                              R023 ingress
41  a7a32f4 leery_dla global route  +13               +7     0                          R023 ingress
42  380c8e4 leery_dla GDS, sign-off -3.7     -3.7     +6.5   0        0   5,662 (76.3%) R024 closing
43l 0e1c24b dla_lane  GDS, sign-off +12.2    0        +9.9   0        0   5,843 (64.5%) R024 closing
43  0e1c24b leery_dla GDS, sign-off +38.3    0        +6.5   0        0   5,662 (76.3%) R024 closing
43f 0e1c24b both      flat timing   +12.2    0        +6.5                              R024 closing
43a 0e1c24b dla_lane  ECO, sign-off +12.2    0        +9.5   0        0   5,843 (64.5%) R024 closing
43b 0e1c24b leery_dla ECO, sign-off +38.5    0        +6.2   0        0   5,662 (76.3%) R024 closing
43c 94be36b leery_dla GDS, sign-off +38.5    0        +6.5   0        0   5,662 (76.3%) R024 closing
43d 0e1c24b leery_dla ECO, sign-off +38.7    0        +6.6   0        0                     R024 closing
44l feb7957 dla_lane  GDS, sign-off +12.2    0        +9.9   0        0   5,843 (64.5%) R025 merged
44  feb7957 leery_dla GDS, sign-off +38.5    0        +6.5   0        0   5,662 (76.3%) R025 merged
44f feb7957 both      flat timing   +12.2    0        +6.5                              R025 merged
44a feb7957 dla_lane  ECO, sign-off +12.2    0        +9.5   0        0   5,843 (64.5%) R025 merged
44b c80e0b9 leery_dla ECO, sign-off +38.8    0        +6.2   0        0   5,662 (76.3%) R025 merged
44c f716e1e leery_dla ECO, sign-off +14.9    0        +6.5   0        0   5,698 (76.4%) R025 merged
45l 9eac407 dla_lane  GDS, sign-off +12.2    0        +9.9   0        0   5,843 (64.5%) R026 arrival
45  9eac407 leery_dla GDS, sign-off +38.5    0        +6.5   0        0   5,662 (76.3%) R026 arrival
45f 9eac407 both      flat timing   +12.2    0        +6.5                              R026 arrival
45a 9eac407 dla_lane  ECO, sign-off +12.2    0        +9.5   0        0   5,843 (64.5%) R026 arrival
45b 9eac407 leery_dla ECO, sign-off +37.8    0        +6.2   0        0   5,662 (76.3%) R026 arrival
45c 9eac407 leery_dla ECO, sign-off +38.6    0        +6.5   0        0   5,699 (76.4%) R026 arrival
=== ======= ========= ============= ======== ======== ====== ======== === ============= ===============

Run 39 is ``RECORD=1 make -k -j2 signoff NUM_THREADS=8`` from an empty
build folder (R023): the lane's stages began on ``681b643`` and the rest ran
on ``532a918``, with ``6d7e1f2`` pulled in before any top ECO stage. Row 39
failed sign-off on static IR drop alone. Row 39a is revision 1's lane,
SIGNOFF PASS. Row 40t is the
clock stage alone on run 39's placed top, at six threads, with placement
parasitics. Run 41 is the base top again from its clock stage in run 39's
folder, stopped in detailed routing; its row gives the global-route stage.

Runs 42 and 43 go on in run 39's folder with the same command (R024), on
``380c8e4`` and ``0e1c24b``. Row 42 failed sign-off on one setup path from
``m_axis_tready``. Rows 43l and 43 are the base, both SIGNOFF PASS; row 43f
is the base's flat timing, whose clock-tree check failed on skew (101.8 ps).
Rows 43a and 43b are revision 1's lane, SIGNOFF PASS, and top, which failed
``equiv`` alone. Row 43c is trial 43c, the base top's repair and final
stages again with ``94be36b`` on a copy of run 43's build folder, SIGNOFF
PASS. Row 43d is revision 2's top, whose sign-off ran by hand in the same
folder and failed on ``frozen``, with ``electrical`` and ``goals`` open; its
timing is read from that run's own reports.

Run 44 goes on in the same folder (R025). It began with the same command on
``feb7957``, which built and signed off the base (rows 44l, 44 and 44f, all
passing, the clock-tree check at 90.8 ps). That make was stopped in
revision 1's ECO, and the revisions were built by ``make -k -j2
rev1-leery_dla-gds`` and ``rev2-leery_dla-gds`` with the cone copy of
``e5159da`` and the placement stage of ``fc8a155``; each part of the
sign-off script was started by hand with ``RECORD=1``, and the commit column
names the commit of its verdict. Rows 44a and 44b are revision 1's lane and
top, SIGNOFF PASS, with their flat timing passing; row 44c is revision 2's
top, SIGNOFF OPEN on the cell goal alone, whose flat timing failed setup at
SS by 15.1 ps on lanes 0 and 4's reset (the row gives sign-off's +14.9 ps).

Run 45 goes on in the same folder on ``9eac407`` (R026), with the ECO copy
choice and repeaters of ``82505b1``. The base's databases are run 44's,
since their inputs kept their content; rows 45l, 45 and 45f are its
sign-off and flat timing run again. ``make -k -j2 rev2-leery_dla-gds``
built revision 1's top and revision 2's top again (revision 1's lane came
out byte-identical), and each part of the sign-off script was run by hand
with ``RECORD=1``. Rows 45a and 45b are revision 1's lane and top, row 45c
revision 2's top, SIGNOFF OPEN on the cell goal alone, whose flat timing
passes in both modes at SS and FF.

Runs 15, 15b and 16 ran the post-route repair stage by hand on the routed
databases of runs 9 and 14, and their figures are the flow's own on
OpenROAD's extraction (run 15b on the scripts of ``57bee28`` before that
commit). Runs 17 to 22 are ``make -j2 signoff`` from a clean checkout:
17 and 18 were stopped after the lane's global routing, 21 after the lane's
sign-off run, and 22 resumed 21's build folder, in which make reran every
stage whose inputs had changed; its top rows are 22t, on the grid that
``04b2986`` brought in, and 22u, resumed on ``cdb6272``. Run 23 repeated 22u's global
routing by hand with congestion allowed, and was stopped in repair. Run 24
is the flat timing and clock script on run 14's top and run 22's lanes. Runs 19 and 20 repeated stages by hand on a
copy, 20 on the top's grid of ``04b2986`` before that commit, with the lane
views of run 9 and global-route figures.

Runs 25a to 25c ran the top's global routing alone on tree-stage
databases with congestion allowed: 25a and 25b on run 22u's, 25c on a
rebuild with the grid of ``51b8a38``. Run 26 is ``make -j2 signoff`` resumed
in run 22's build folder. Make rebuilt its top from the floorplan to the
tree stage on the pin placement of ``fb904e6`` just before that commit was
made, then ran global routing (26g) and detailed routing, and, after the
repair stage had stopped on a dont_touch buffer, the rest on ``0c618ef``.
Its lane (26l) kept run 22's database: the repair stage ran again on
``0c618ef`` and gave the same swaps, so only the lane's sign-off and own
checks were new, and the top's
``signoff`` part was run a second time once the pending file had been
brought up to date. Row 26f is flat timing on run 26's top and run 22's
lanes.

Run 1 synthesised the lane at ``MUL_BITS`` = 8, 12, 16, 20 and 24 (cell
area with the SRAMs). Runs 2 and 4 ran on work that was committed later in
changed form, so they name no commit: run 2 is the lane at ``MUL_BITS`` = 16
with the stock mapping, and run 4 the top before its port regions held the
gates beside the stream registers.

Runs 27a and 27b took the top to the tree stage on a scratch copy with run
22's lane views, on the changes of ``02e3aca`` and ``3bec74f`` (27a) and
those with ``d1a5280``'s constraints (27b), each before its commit; their
figures use placement parasitics. Run 28 is ``make -j2 signoff`` in a new
clone with an empty build folder: its lane (28l) ran on ``f6bc5a5`` and came
out byte for byte as run 22, then the clone moved to ``0d0b4c5`` and make
built the top (28g is its global-route stage) and ran the rest; the top's
``signoff`` part ran a second time on ``921ba31`` once the pending file held
run 28's figures. Row 28f is flat timing on run 28's netlists.

Run 29 rebuilt the lane with make in an empty build folder, which held
nothing at the start of that work; it started on ``688d97a``, and the
commits that came in while it ran (``520104d``, ``797339f``) change shared
scripts only where a top setting asks, so its stage summaries and sign-off
figures came out as run 28's (its files were not compared, since run 28's
were gone). Runs 29a and 29b took the top to the
tree stage and to global routing on a scratch copy, on lane views written
from run 29's tree-stage database: 29a on ``688d97a``'s scripts, 29b on
``797339f``'s with a trial H-tree and the leaf step of ``6da8f84``; both
name no commit. Run 30 built the top in run 29's build folder on
``6da8f84``, with make told to keep the lane's files, and its ``signoff``
part and flat timing ran on ``de47475``. Its hold figure is the shift-mode
one at FF; functional hold passes at +5.9 ps.

Run 32l ran the lane's new resize and reroute stages, and the stages after
them, on run 29's routed lane in a copy of its build folder; its sign-off
ran on ``0e047db``, first with ``--record``, which wrote
``runs/signoff.csv``, then through ``tests/run_signoff.sh``. Run 31
rebuilt the top from the tree stage on ``52fda25`` in a copy of run 30's
build folder, on run 29's lane views, and its ``signoff`` part and flat
timing ran on ``d003a60`` with the pending list of this commit; in that
clone, which has no lock folder beside it, ``signoff`` reported its lock
check as not applicable.

Run 34 is the closing run (R019): one ``make -j2 signoff`` with
``RECORD=1`` from an empty build folder, begun on ``97e442f``. The kernel
stopped the lane's reroute stage for memory, and make was started again in
the same folder on ``f03253c``, which differs from ``97e442f`` in the
pending list and the ECO scripts only. Row 34l names the commit of the
lane's first stages, and rows 34 and 34f the commit of the rest. Row 34t is
a trial of the top's fixes on run 33's lane, built by hand in a scratch
folder at four to six threads; its hold figure is the final stage's own.

Run 35 is the ECO revisions on run 34's base databases (R020). Row 35l is
revision 1's lane, row 35 revision 1's top on that lane's views, and row
35f their flat timing. Row 35r is revision 2's top, stopped at its ECO
placement on the placement estimate, in a trial from the first build of
revision 1's top at six threads.

Run 36r is revision 2's top through every ECO stage on run 35's revision 1
top (R021), by hand in a scratch folder at four to six threads with the
scripts of ``84d0496``; its timing is the final stage's own extraction, and
its DRC figure is the router's.

Run 37 is the release run (R022): ``RECORD=1 make -k -j2 signoff
NUM_THREADS=8`` from an empty build folder, begun on ``c8dbb5e`` and started
again in the same folder on ``79674bc``, the release commit, with three
parts of the sign-off script run again alone there after an out-of-memory
stop and a full disk. The commit column names the commit of the verdicts.
Rows 37l, 37 and 37f are the base, rows 37a, 37b and 37c revision 1's lane,
top and flat timing, and row 37d revision 2's top, whose sign-off failed on
slew (``electrical``) and on the cell goal. Row 38t is a trial of revision
2's top with the placement fixes of ``c0c7c68`` and ``fe9dc66``, in a copy
of run 37's build folder; its WNS is the placement estimate's after repair,
and its DRC figure is the ECO router's, which stopped the stage.
