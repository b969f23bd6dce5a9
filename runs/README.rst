====
Runs
====

One row per run that decided something, newest last within each level. The
record column names the record by the start of its title. WNS and TNS are
setup at the slow corner with the func SDC at the stage named, from that
stage's parasitics (placement estimates up to the tree, the global route's
estimate after it, extracted parasitics after detailed routing). Hold is the
worst of the slow and fast corners. Overflow is from the flow's global route,
or from a short route outside the flow where the stage is earlier. Area is
standard cells, taps and macros (at the top, the slices count as macros). The
top's figures rest on the slice's abstract and are estimates.

========= ========= ================= =========== ========== ========== ====== ========== ===== ============
run       level     record            stage       WNS (ps)   TNS (ps)   hold   overflow   DRC   area (um²)
========= ========= ================= =========== ========== ========== ====== ========== ===== ============
slice-1   raq_slice slice outline     placement   -42.5      -73.7      --     4,709      --    9,026
slice-2   raq_slice slice outline     placement   -83.5      -2,049.9   --     2,953      --    9,029
slice-2a  raq_slice slice macros      placement   -48.6      -568.3     --     2,825      --    9,036
slice-2b  raq_slice slice macros      placement   -60.0      -768.4     --     1,492      --    9,037
slice-2c  raq_slice slice macros      placement   -93.2      -1,573.0   --     3,726      --    9,038
slice-3   raq_slice slice macros      placement   -62.0      -1,279.3   --     1,315      --    9,039
slice-4   raq_slice placement timing  placement   120.9      0.0        --     --         --    9,046
slice-5   raq_slice slice global      gplace      -77.0      -77.0      --     4,586      --    --
slice-6   raq_slice slice global      gplace      -56.6      -56.6      --     2,571      --    --
slice-7   raq_slice clock trees       tree        -3.1       -3.1       +0.7   5,487      --    --
slice-8   raq_slice clock trees       tree        -104.0     -7,873.9   +3.1   --         --    --
slice-9   raq_slice clock trees       tree        4.5        0.0        +2.7   --         --    9,874
slice-10  raq_slice first routed      groute      -224.5     -123,200.4 -68.8  2,237      --    9,874
slice-11  raq_slice first routed      routed      -236.4     -130,645.9 -51.5  --         362   9,874
slice-12  raq_slice slice crossings   placement   48.1       0.0        --     1,602      --    --
slice-13  raq_slice slice crossings   placement   24.9       0.0        --     1,479      --    --
slice-14  raq_slice slice crossings   placement   -95.0      -16,238.4  --     2,811      --    --
slice-15  raq_slice slice crossings   gplace      --         --         --     --         --    --
slice-16  raq_slice second routed     tree        8.7        0.0        +6.8   --         --    9,745
slice-17  raq_slice second routed     groute      -98.3      -20,901.2  -31.6  1,543      --    9,745
slice-18  raq_slice second routed     routed      -131.4     -35,617.9  -27.1  --         315   9,745
slice-19  raq_slice slice floorplan   groute      -33.4      -349.3     -0.1   214        --    9,739
slice-20  raq_slice slice floorplan   groute      -148.0     -1,926.8   -316.5 5,606      --    9,735
slice-21  raq_slice slice floorplan   groute      -49.0      -1,531.3   -1.6   2,220      --    9,771
slice-22  raq_slice slice floorplan   groute      -44.9      -213.4     -15.1  262        --    9,701
slice-23  raq_slice slice floorplan   groute      -35.0      -296.9     +0.7   0          --    --
slice-24  raq_slice slice floorplan   groute      +3.9       0.0        +4.9   0          --    9,750
slice-25  raq_slice slice floorplan   groute      -672.9     -18,992.5  -253.1 0          --    --
slice-26  raq_slice slice floorplan   groute      +3.9       0.0        -5.8   0          --    9,726
slice-27  raq_slice clock structure   tree        9.4        0.0        +6.6   --         --    9,749
slice-28  raq_slice clock structure   tree        7.7        0.0        +7.1   --         --    9,729
slice-29  raq_slice clock structure   tree        9.4        0.0        +7.0   --         --    9,746
slice-30  raq_slice slice floorplan   tree        13.3       0.0        +8.2   --         --    9,729
slice-31  raq_slice slice floorplan   groute      8.1        0.0        -0.5   0          --    9,749
slice-32  raq_slice slice floorplan   routed      7.9        0.0        -9.6   --         2     9,749
slice-33  raq_slice repair at global  groute      4.2        0.0        -5.7   3,911      --    9,828
slice-34  raq_slice repair at global  routed      --         --         --     --         9,114 --
slice-35  raq_slice kit-update ECO    eco repair  -14.3      -23.2      -15.3  --         --    --
slice-36  raq_slice kit-update ECO    eco routed  0.1        0.0        +3.1   --         4     --
slice-37  raq_slice fourth routed     groute      -5.8       -25.1      +2.5   0          --    --
slice-38  raq_slice fourth routed     routed      --         --         --     --         2,478 --
slice-39  raq_slice fourth routed     groute      -18.1      -101.8     +4.1   0          --    9,790
slice-40  raq_slice fourth routed     routed      -0.5       -0.6       +0.2   --         0     9,790
slice-41  raq_slice fourth routed     route rep.  14.1       0.0        +5.8   --         3     9,796
slice-42  raq_slice fourth routed     route rep.  0.4        0.0        +10.0  --         3     9,796
slice-43  raq_slice fifth routed      groute      -11.4      -17.7      +6.4   0          --    --
slice-44  raq_slice fifth routed      routed      -16.3      -19.6      -3.0   --         8     --
slice-45  raq_slice fifth routed      route rep.  --         --         --     --         608   --
slice-46  raq_slice fifth routed      groute      -176.2     -2,281.2   -5.2   903        --    --
slice-47  raq_slice fifth routed      routed      -16.3      -19.6      -3.0   --         3     --
slice-48  raq_slice fifth routed      route rep.  --         --         --     --         33    --
slice-49  raq_slice fifth routed      groute      -27.4      -564.3     -5.1   0          --    9,780
slice-50  raq_slice fifth routed      routed      -26.7      -399.7     -10.2  --         0     9,780
slice-51  raq_slice fifth routed      route rep.  -8.4       -70.5      +5.1   --         0     9,783
slice-52  raq_slice kit-update ECO    eco routed  -10.8      -53.0      +3.3   --         0     --
slice-53  raq_slice kit-update ECO    route rep.  10.1       0.0        +10.0  --         2     --
slice-54  raq_slice kit-update ECO    route rep.  11.4       0.0        +9.9   --         8     --
slice-55  raq_slice sixth routed      groute      1.6        0.0        -3.8   0          --    9,768
slice-56  raq_slice sixth routed      routed      4.7        0.0        -6.4   --         0     9,768
slice-57  raq_slice sixth routed      route rep.  13.3       0.0        +5.1   --         1     9,745
slice-58  raq_slice sixth routed      groute      13.2       0.0        +6.4   0          --    9,745
slice-59  raq_slice seventh routed    groute      -38.6      -210.5     +8.6   63         --    9,742
slice-60  raq_slice seventh routed    routed      -39.7      -202.1     +5.4   --         0     9,742
slice-61  raq_slice seventh routed    route rep.  18.3       0.0        +5.8   --         0     9,743
slice-62  raq_slice RTL mends after   placement   107.1      0.0        --     --         --    9,443
slice-63  raq_slice RTL mends after   groute      -18.7      -67.4      -7.3   0          --    --
slice-64  raq_slice RTL mends after   routed      -40.0      -204.1     -0.9   --         0     --
slice-65  raq_slice RTL mends after   route rep.  12.0       0.0        +5.3   --         0     10,327
slice-66  raq_slice ninth slice       tree        24.0       --         +7.7   --         --    10,667
slice-67  raq_slice ninth slice       groute      -28.4      -75.8      +3.2   0          --    10,712
slice-68  raq_slice ninth slice       routed      -14.1      --         +13.6  --         0     --
slice-69  raq_slice ninth slice       placement   30.6       --         --     --         --    --
slice-70  raq_slice ninth slice       tree        13.6       --         +2.7   --         --    11,019
slice-71  raq_slice ninth slice       groute      -687.6     --         -100.4 --         --    --
slice-72  raq_slice ninth slice       placement   111.9      --         --     --         --    10,133
slice-73  raq_slice ninth slice       tree        13.1       --         +7.7   --         --    10,904
slice-74  raq_slice ninth slice       groute      -716.8     -75,923.8  -504.7 2,917      --    --
slice-75  raq_slice ninth slice       placement   77.1       0.0        --     --         --    10,124
slice-76  raq_slice ninth slice       tree        8.5        --         +4.7   --         --    10,933
slice-77  raq_slice ninth slice       groute      -5.2       -5.5       +0.7   0          --    10,973
slice-78  raq_slice ninth slice       routed      -33.1      -63.3      +2.2   --         0     10,973
slice-79  raq_slice ninth slice       routed      12.8       0.0        -5.1   --         0     10,974
slice-80  raq_slice ninth slice       routed      12.8       0.0        +5.2   --         0     10,974
slice-81  raq_slice ninth slice       groute      8.2        0.0        +2.0   0          --    10,974
slice-82  raq_slice ninth slice       routed      -37.6      -58.5      +1.8   --         0     10,974
slice-83  raq_slice ninth slice       routed      8.8        0.0        -8.4   --         0     10,976
slice-84  raq_slice ninth slice       routed      15.2       0.0        +5.3   --         0     10,976
top-1     raq_top   top floorplan     global      --         --         --     --         --    --
top-2     raq_top   top floorplan     placement   -31.2      -31.2      --     --         --    --
top-3     raq_top   top floorplan     placement   -1.6       -4.0       --     --         --    77,287
top-4     raq_top   top floorplan     placement   -20.8      -75.7      --     530        --    77,278
top-5     raq_top   top floorplan     placement   6.5        0.0        --     292        --    77,280
top-6     raq_top   placement timing  placement   -11.8      -36.4      --     --         --    77,290
top-7     raq_top   clock trees       placement   19.1       0.0        --     --         --    77,218
top-8     raq_top   clock trees       tree        -27.7      -174.9     -53.6  --         --    77,861
top-9     raq_top   clock trees       groute      -82.7      -297.9     -2.9   0          --    77,908
top-10    raq_top   clock trees       routed      -107.7     -621.9     -13.7  --         748   77,908
top-11    raq_top   second routed     placement   93.3       0.0        --     --         --    77,213
top-12    raq_top   second routed     tree        -44.2      -158.3     -81.2  --         --    77,896
top-13    raq_top   second routed     groute      -44.8      -98.5      -75.7  0          --    77,930
top-14    raq_top   second routed     routed      -63.4      -165.7     -81.8  --         151   77,930
top-15    raq_top   top power grid    grid        --         --         --     --         --    --
top-16    raq_top   top outline       gplace      --         --         --     --         --    --
top-17    raq_top   top outline       gplace      --         --         --     --         --    --
top-18    raq_top   top outline       gplace      --         --         --     --         --    --
top-19    raq_top   top outline       gplace      --         --         --     --         --    --
top-20    raq_top   top outline       gplace      --         --         --     --         --    --
top-21    raq_top   top outline       placement   -4,371.1   -5,384,224 --     --         --    --
top-22    raq_top   top outline       placement   55.4       0.0        --     --         --    --
top-23    raq_top   top outline       placement   74.7       0.0        --     --         --    --
top-24    raq_top   top outline       groute      -18.0      --         -15.4  27,197     --    --
top-25    raq_top   top outline       groute      -20.5      --         -104.6 25,626     --    --
top-26    raq_top   top outline       groute      --         --         --     22,231     --    --
top-27    raq_top   top outline       groute      --         --         --     13,840     --    --
top-28    raq_top   top outline       groute      -405.9     -10,973.9  -210.6 5,531      --    --
top-29    raq_top   top outline       groute      -5.5       --         -58.4  12,704     --    --
top-30    raq_top   top outline       groute      -13.7      --         -9.1   2,619      --    --
top-31    raq_top   fourth routed     groute      -12.4      -30.8      +5.2   342        --    --
top-32    raq_top   top on the egress groute      -63.9      -3,833.7   --     2          --    --
top-33    raq_top   top on the egress tree        5.7        --         +0.2   --         --    --
top-34    raq_top   top on the egress groute      -157.7     -4,910.2   -55.3  0          --    --
top-35    raq_top   top on the write  placement   -6.5       -6.5       --     --         --    77,431
top-36    raq_top   top on the write  tree        11.4       0.0        -57.4  --         --    77,995
top-37    raq_top   top on the write  groute      -199.1     -8,250.1   -43.5  0          --    78,235
top-38    raq_top   top on the sevent routed      -165.0     -7,794.9   -33.3  --         0     78,235
top-39    raq_top   top on the sevent placement   -21.4      -235.6     --     --         --    77,431
top-40    raq_top   top on the sevent tree        -14.0      -46.7      -84.6  --         --    78,004
top-41    raq_top   top on the sevent groute      -428.6     -38,285.5  +2.1   54         --    78,471
top-42    raq_top   top clock gates   tree        16.0       0.0        +8.6   --         --    78,000
top-43    raq_top   top clock gates   groute      -787.9     -72,799.4  -23.8  15         --    78,456
top-44    raq_top   top clock gates   groute      -379.6     -73,747.8  -10.4  65         --    78,349
top-45    raq_top   top clock gates   groute      -86.7      -1,319.1   -15.0  78         --    78,360
top-46    raq_top   top clock gates   routed      -127.4     -599.6     -8.1   --         62    78,360
top-47    raq_top   top routes on the groute      -61.2      -94.5      +8.6   0          --    78,198
top-48    raq_top   top routes on the routed      -16.5      -16.5      +5.7   --         0     78,198
top-49    raq_top   top routes on the routed      +12.7      0.0        +10.0  --         2     78,201
top-50    raq_top   top without the   tree        9.5        0.0        +8.1   --         --    77,996
top-51    raq_top   top without the   groute      11.2       0.0        +4.0   0          --    78,080
top-52    raq_top   top without the   routed      8.5        0.0        -3.1   --         0     78,080
top-53    raq_top   top without the   routed      -8.5       -8.5       +9.9   --         3     78,113
top-54    raq_top   top budgets as    routed      -22.0      -39.5      +9.2   --         0     78,115
top-55    raq_top   top budgets as    routed      -22.7      -55.7      +8.4   --         3     78,115
top-56    raq_top   top budgets as    routed      +10.9      0.0        +8.4   --         3     78,115
top-57    raq_top   top budgets as    routed      +5.9       0.0        +4.3   --         3     78,115
top-58    raq_top   top on the ninth  tree        --         --         --     --         --    82,278
top-59    raq_top   top on the ninth  groute      12.0       0.0        -79.7  --         --    82,490
top-60    raq_top   top on the ninth  tree        10.7       0.0        +9.1   --         --    82,269
top-61    raq_top   top on the ninth  groute      6.3        0.0        -3.0   --         --    82,366
top-62    raq_top   top on the ninth  routed      -3.4       -3.4       -1.3   --         0     82,366
top-63    raq_top   top on the tenth  tree        23.3       0.0        +9.4   --         --    82,259
top-64    raq_top   top on the tenth  groute      12.0       0.0        -35.2  0          --    82,392
top-65    raq_top   top on the tenth  routed      -27.9      -33.9      -29.4  --         0     82,392
top-66    raq_top   top on the tenth  routed      -4.9       -4.9       +9.1   --         0     82,423
top-67    raq_top   top on the tenth  routed      +14.7      0.0        +7.9   --         0     82,424
========= ========= ================= =========== ========== ========== ====== ========== ===== ============

Stage gplace is global placement and groute global route. Rows slice-19 to
slice-26 are the trials of the record "Slice floorplan: the data pair across
the line strip" (A30, A40, B30, A30G, A30i, A30r, A30 with the final RTL, V6),
slice-27 to slice-29 the trials C1 to C3 of "Clock structure", and slice-30 to
slice-32 the flow's third pass (routed: sign-off's slack, the router's
markers). Rows top-16 to top-23 are the trials T1 to T5, T7, T8 and T9 of "Top
outline on the corner pins"; the first five diverged in global placement.
Rows top-24 to top-27 are short global routes (two congestion iterations) of
the flow's third top, T12, T12b and T13 after the tree, top-28 the flow's
global route of T12 before repair, and top-29 and top-30 short routes of T14
and T15, from the same record. Rows slice-12 to
slice-15 are the crossing trials E0, E2, F1 and F2 (slice-15 stopped in global
placement), each with a short route of its placed database outside the flow. Rows slice-5 and
slice-6 are the short global routes of the floorplan
comparison (v0 and v3) at global placement. Slice-7 used the first outline
of the output control pins, with its overflow from a short route of the tree
database. The routed rows read extracted parasitics in the flow's own report
(slice) and sign-off's (top, hold at SS); DRC is the router's marker count.
Rows top-1 to top-10 rest on views of the slice from its clock-tree database,
rows top-11 to top-14 on the second routed slice's. Row top-15 is the grid alone,
rebuilt over the second routed top and over its floorplan and judged for
static IR (1.39% VDD, 1.52% VSS) and the grid's own DRC classes, with no new
route. Slice-33 is the global-route
stage with repair, run by hand on a copy of slice-16's database, and slice-34
the repair of slice-18's routed database, stopped in its detailed route (DRC is
the router's count after iteration 3, and no slack was extracted). Row slice-35 is the kit-update ECO on the second routed slice after repair,
on the frozen wires extracted with the derived rules and the changed nets
unannotated; its detailed route stopped in the third iteration (DRT-1231). Row slice-36 is the kit-update ECO of the frozen
third routed slice with every signal net routed again (run 4 of "ECO route on
the third routed slice" in the same record), with the extracted parasitics of
its final layout and the derived rules; DRC is the router's marker count.

Rows slice-37 to slice-41 are the fourth pass (record "Fourth routed slice"):
slice-37 and slice-38 the run with a 25 ps hold margin at global route,
whose detailed route was stopped after eight iterations (DRC is the router's
count then), slice-39 and slice-40 the run with 10 ps (routed: the flow's own
extraction), slice-41 the repair of setup and hold on that routed
database and slice-42 the repair of slew, setup and hold, the pass's final
database (the flow's extraction; DRC is the router's count after the repair's
route, which sign-off does not count; sign-off reads setup +12.2 ps and hold
+4.2 ps on slice-42). Rows slice-52 to slice-54 are the kit-update ECO of the
fourth routed slice (record "Kit-update ECO of the second routed slice",
section "Repair on the routed database of the fourth slice's ECO"): slice-52
its route before any repair on the routed database, slice-53 and slice-54
runs 1 and 2 of that repair, each with the derived rules' extraction of the
final layout; DRC is the router's marker count. Row top-31 is the top's first global route on the fourth slice's
views, with 15 congestion rounds, before the flow took 40; that run was
stopped in detailed routing so that the top could start again on the slice's
final views.

Rows slice-43 to slice-51 are the fifth pass (record "Fifth routed slice"):
slice-43 to slice-45 attempt 1, whose repair on the routed database was
stopped with 608 router markers after 20 iterations; slice-46 attempt 3, the
blocked site columns in the pin corner, with the overflow after repair at the
global route; slice-47 and slice-48 attempt 4, whose repair's route was
stopped at 33 markers; slice-49 to slice-51 attempt 5, without output
buffers, the pass's final database (the flow's extraction; DRC is the
router's count). Attempt 2 stopped in detailed placement and has no row.
Rows top-32 to top-34 are in the record "Top on the egress output slots":
top-32 the fourth top's global route with 40 rounds, after repair, and
top-33 and top-34 the top on the output slots at its tree and after repair at
the global route (hold at FF); both on the fourth slice's views, neither
routed in detail.

Rows slice-55 to slice-57 are the sixth pass (record "Sixth routed slice"),
its third run, which is the pass's final database: slice-55 after repair at
the global route, slice-56 the route with the flow's extraction, slice-57 the
repair on the routed database (DRC is the router's count; sign-off's routing
check counts none). Row slice-58 is the probe with registers kept out of
memory read ports in synthesis, stopped after its global route. Rows slice-59 to
slice-61 are the seventh pass (record "Seventh routed slice"): the overflow of
slice-59 is that of the repair's incremental route (the first global route had
none), and its hold the worse corner after repair. Rows slice-62 to slice-65 are the eighth pass, on the
mended RTL (record "RTL mends after verification, and random-flow
traffic"); their hold is the fast corner's. Rows slice-66 to slice-80 are in the record
"Ninth slice": slice-66 to slice-68 the trial of the tree changes on the
eighth slice's placement (slice-67 after the global route's repair, hold at
FF; slice-68 its route read with the flow's own extraction at SS, not
repaired); slice-69 to slice-71 the first placement of the ranked index
(slice-71 before repair, stopped); slice-72 to slice-74 the ranks released
from a register (slice-74 before repair, its overflow that of the first
route, stopped); slice-75 to slice-77 the widened outline (slice-77 after
the global route's repair, hold at FF); slice-78 to slice-80 its detailed
route with the flow's extraction (slice-78), the route repair (slice-79) and
the closure round (slice-80), hold at FF. Rows slice-81 to slice-84 are the
tenth slice (section "Tenth slice: clock-network slew"), on the ninth
slice's tree: the global route after its timing and clock-slew repair
(slice-81), the detailed route with the flow's extraction (slice-82) and the
route repair (slice-83), and the closure round with its own global route of
the nets that had neither wire nor guide (slice-84, the final database that
sign-off passed but for the die-area goal), hold at FF. Rows top-35 to top-37 are in the record "Top on the write
queue and the sixth slice", on the sixth slice's views; the hold of top-36 is
the tree stage's report after its repair, and of top-37 at SS. Row top-38 is
that global route routed in detail, with the flow's extraction (record "Top
on the seventh slice"). Rows top-39 to top-41 are the top on the seventh
slice's views in the same record; the overflow of top-41 is that of the
repair's incremental route (the first had none), and it was not routed.
Rows top-42 to top-46 are in the record "Top clock gates beside their
branches", on the same placed database; the overflow of top-43 to top-45 is
that of the repair's incremental route (the first had none); top-43 and top-44
were not routed in detail. Rows top-47 to top-49 are in the record "Top routes on the
upper layers", from the tree of row top-42; top-49 is the repair on the routed
database of top-48, and its whole sign-off run read setup +15.1 ps and hold
+10.0 ps. Rows top-50 to top-53 are in the record "Top without the
channel row under the north slices", from the floorplan on with the row cut,
the tree on M6 and M7 wire RC and the trunk at BUFx12f; the hold of top-50 is
the tree stage's report after its repair, of top-51 and top-52 the fast
corner, and top-53 is the repair on the routed database of top-52 with the
nets over its changed cells routed again and the open net's neighbourhood
routed in a session of its own (its DRC is the router's markers). Rows top-54 to top-56 are in the record "Top budgets as sign-off reads
them, and the closure round", from the routed database of top-52 with the
SDC read after the parasitics: top-54 is the route repair, top-55 its
closure round on top-54's repaired database, top-56 the threshold-voltage
swaps of the data paths on top-55, and top-57 the same stage with the clock
buffers' swaps ahead of them; their figures are the finishing stage's report on the
final database, whose budgets are read as sign-off reads them, and their
DRC is the router's markers. Row top-53's -8.5 ps is the flow's reading with
the budgets read before the parasitics (sign-off read -57.2 ps).
Rows top-58 to top-61 are in the record "Top on the ninth slice": top-58
and top-59 the trial on the ninth slice's placed outline with the eighth
slice's timing views (hold of top-59 at FF, off by the trunk's 121.5 ps),
top-60 and top-61 the run on the ninth slice's final views, and top-62 its
detailed route with the flow's extraction (hold the worse of SS and FF),
run again from the tree on the views of the slice's closure round.
Rows top-63 to top-65 are in the record "Top on the tenth slice", on the
tenth slice's final views: the tree (hold at its own report), the global
route after its repair and the detailed route with the flow's extraction
(hold at FF). Row top-66 is its route repair's repaired database as its
closure round reads it (the SDC after the parasitics), top-67 the finishing
stage's report on the final database after the closure round and the
threshold-voltage swaps; their DRC is the router's markers.

``signoff.csv`` holds the figures that the latest ``signoff run --record`` of
each configuration wrote, whatever its verdict: ``raq_slice`` from the tenth
slice's run (SIGNOFF OPEN), ``raq_slice_eco`` from its ECO's last run
(SIGNOFF FAIL on the ``rtl`` check), ``raq_top`` from row top-67's run.
