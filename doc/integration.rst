==============================
portumna-raq integration notes
==============================

``raq_top`` is one reassembly queue tile, hardened as a block with its four
slices inside. The chip carries two tiles, one per 200G port, and each needs
its own clocks, resets, register window and host memory region. Ports and
registers are specified in the portumna-raq interface, and the design and its
budgets in the portumna-raq specification. These notes give what the chip
needs around the tile and which views it receives.

Every figure below names the run that gave it. Unless a row says otherwise,
the figures come from the routed top of run row top-57 (flow of commit
``1e1a814``), the seventh routed slice (flow of commit ``90eac1d``) and
sign-off's whole run of each; those layouts are of the RTL of commit
``c3bb7a4``, which the present RTL mends (README, Status). The layout of the
present RTL, the top of run row top-67 on the tenth slice, has a 353.75 x
262.17 um die around 154.44 x 121.50 um slices, 103.5 mW at full load at TT
and 1.44% (VDD) and 1.68% (VSS) of static drop in its sign-off run; the
figures of these notes are not yet taken again from it. Timing and power
figures rest on the fakeram macros' typical-only views and abstracts, and
are estimates.

Outline
=======

=================== ======================= ============================================
item                size (um)               source
=================== ======================= ============================================
``raq_top`` die     336.47 x 262.17         sign-off figures ``die_width_um``,
                                            ``die_height_um``
``raq_top`` core    335.93 x 261.63         sign-off figures ``core_width_um``,
                                            ``core_height_um``
``raq_slice`` die   145.80 x 121.50         sign-off figures of the slice's run
=================== ======================= ============================================

The die area is 88,213 um², against the specification's outline goal of
83,000 um², which stands open in the pending list. The four slices are placed
as mirrored copies, ``u_slice0`` (R0) north-west, ``u_slice1`` (MX)
south-west, ``u_slice2`` (MY) north-east and ``u_slice3`` (R180) south-east,
with the top's own logic and SRAMs in the middle column (44.28 um wide), in
the channels (11.88 um) between the slice rows and in the north strip
(6.72 um). The tile is a rectangular block with every pin on its edge.
Signal routing stays within M1 to M7, and M8 and M9 carry only the tile's
power mesh, which the chip's grid lands on.

Pins
====

Every signal pin of the tile lies on the die's edge, as the project's pin map
script read them from the top's final database (``DB=build/raq_top/final.odb
openroad -exit -no_init scripts/pin_map.tcl``; the outline and pins are the
same in every routed pass of this floorplan and after the ECO, which holds
them). Places are centres along the edge, from the die's lower-left corner:
y on the west and east edges, x on the north and south edges.

=================================== ====== ===== ====== ====================
ports                               pins   edge  layer  along the edge (um)
=================================== ====== ===== ====== ====================
``in_data``, 67 of its bits         67     west  M4     122.5 to 133.1
``in_data``, the other 189 bits     189    west  M6     109.7 to 145.8
``in_valid``, ``in_ready``,         46     west  M4     122.4 to 129.0
``in_sop``, ``in_eop``,
``in_flow``, ``in_seq``,
``in_bytes``
``out_data``, 66 of its bits        66     east  M4     122.5 to 133.1
``out_data``, the other 190 bits    190    east  M6     109.6 to 145.9
``out_valid``, ``out_ready``,       47     east  M4     122.4 to 129.1
``out_sop``, ``out_eop``,
``out_err``, ``out_flow``,
``out_seq``, ``out_bytes``
AXI write data (``m_axi_wdata``,    291    north M7     79.3 to 145.5
``m_axi_wstrb``, ``m_axi_wlast``,
``m_axi_wvalid``, ``m_axi_wready``)
AXI read data (``m_axi_r*``)        265    north M5     145.1 to 191.0
AXI addresses and write response    188    north M7     191.4 to 234.4
(``m_axi_aw*``, ``m_axi_ar*``,
``m_axi_b*``)
``ahb_``                            86     south M5     148.9 to 183.8
``clk_core``, ``clk_fab``,          5      south M5     151.3 to 152.0
``rst_core_n``, ``rst_fab_n``,
``scan_en``
``scan_in``, ``scan_out``           80     south M5     152.2 to 187.7
=================================== ====== ===== ====== ====================

The middle column runs from x = 146.1 to 190.4 um and the channel from
y = 121.8 to 133.7 um, so the AXI write data
pins stand over the north-west slice, the read data over the column and the
addresses over the north-east slice. The supply pins are the M9 straps of
the mesh (see Power).

Inside the tile, each slice has all its signal pins in one corner, the one
that meets the middle column and the horizontal channel. In the R0 copy the
clock, reset, scan, segment input control and ``sout_*`` stand on M4 up the
east edge from 1.0 to 36.6 um, and ``sin_data`` with the refill,
configuration, event and register pins on M5 along the south edge from 99.2
to 144.7 um (the slice's pin map on its final database; specification,
section on the slice floorplan).

Ingress should be driven from the parser next to the west edge, and egress
taken at the east edge. The low two bits of the flow ID select the slice, so
flow IDs should spread evenly over them. A slice alone sends at most k lines
in k + 1 cycles with k-line segments, so traffic held to one slice cannot
reach the line rate.

Clocks and resets
=================

=============== ========== ========== ===========================================
clock           ``func``   ``shift``  notes
=============== ========== ========== ===========================================
``clk_core``    900 MHz    100 MHz    slices, datapath, AXI master, registers
``clk_fab``     400 MHz    100 MHz    AHB-Lite slave only, asynchronous to
                                      ``clk_core``
=============== ========== ========== ===========================================

Both clocks enter on the south edge (see Pins) and each drives its own tree
inside the tile. The tile's constraints count no clock latency outside its
pins, so the chip balances the tile against its neighbours with the
insertion delays below. They are the mean clock arrival at the registers,
from the clock pin, as sign-off measured them in ``func`` (``shift`` reads
the same), on the routed top of run row top-57 and on the seventh slice.

=============== ============== ============== ============== ==================
clock           SS (ns)        TT (ns)        FF (ns)        measured at
=============== ============== ============== ============== ==================
``clk_core``    0.467          0.359          0.298          tile's registers
``clk_fab``     0.170          0.124          0.099          tile's registers
``clk_core``    0.381          0.283          0.228          inside a slice,
                                                             from its own pin
=============== ============== ============== ============== ==================

``clk_core`` reaches the slices' clock pins through the top's trunk, whose
stages are ``BUFx12f`` cells on M6 and M7, and the top's own registers
through the register tree and the clock gates' branches, which the tree
builder balanced with delay buffers (specification, section Clock trees).
The clock buffers of the egress slot lines' path were then given a faster
threshold voltage, and those of the staging write data's a slower one, to
bring the port registers together. Clock skew at the tile's registers was
101 ps at SS, and the port registers lie within 52.8 ps of their mean at SS
(limit 55.6 ps). One clock figure stands open: 13 clock pins reach 64.6 ps
of slew at TT against 60 ps, the worst at ``m_axi_awaddr[59]_reg`` at the
far end of its 15-load leaf net. The Liberty view of the tile carries these
delays in its arcs.

Both resets are active low, asserted asynchronously and released inside the
tile through its own synchronizers, so the chip needs no reset synchronizer
of its own for them. Both clocks must run, for at least two cycles each,
while either reset is asserted. The minimum lengths are 16 ``clk_core`` and
8 ``clk_fab`` cycles for either reset, and the port behaviour during each
reset is given in the portumna-raq interface, section Resets. The two resets
may be asserted and released in any order. Outside reset, ``clk_fab`` may stop
while no register access is under way.

Every valid and ready output, ``ahb_hresp`` and ``ahb_hreadyout`` come
straight from flops and take their reset values at the first edge of their
clock after the reset is asserted. Payload outputs (``out_data``, the AXI
addresses and write data, ``ahb_hrdata``) are not reset and must be ignored
while their valid is low.

The host interconnect must be reset with ``rst_core_n``. The tile forgets
every outstanding AXI transaction at that reset and reuses its IDs at once,
so a response to a transaction from before the reset would be taken as the
answer to a new one.

The AHB-Lite master must be reset with ``rst_fab_n``, or must issue no
transfer while it is asserted. During that reset the slave keeps
``ahb_hreadyout`` high and answers OKAY without acting on the transfer, as
AHB-Lite requires of a slave in reset.

Boundary timing
===============

The tile's constraints assume the outside of each port uses the following
share of the cycle, at the slow corner (SS, 0.63 V, 100 C, 5% OCV), measured
from the mean clock arrival at the tile's port registers. Every port goes
straight into a flop or comes straight out of one inside the tile.

=================== ========== ============================= ==================================
ports               clock      outside delay, ``func``       outside delay, ``shift``
=================== ========== ============================= ==================================
``in_``, ``out_``   clk_core   445 ps of 1,111 ps            445 ps
``m_axi_``          clk_core   610 ps of 1,111 ps            610 ps
``ahb_``            clk_fab    1.25 ns of 2.5 ns             1.25 ns
``scan_in``,        clk_core   40% of the period (444 ps)    3 ns of 10 ns
``scan_out``        (chain 7
                    clk_fab)
``rst_core_n``,     own clock  bounded to 1,111 ps, no hold  the same
``rst_fab_n``                  check
=================== ========== ============================= ==================================

The budgets assume that the chip drives every input through the equivalent
of a ``BUFx4_ASAP7_75t_R`` and loads every output with 10 fF, that its own
flops at the other end are clocked at the same mean arrival as the tile's
port registers (the insertion delays above), and that the minimum outside
delay is 0, so hold is met inside the tile alone. Hold is checked with 8 ps
of uncertainty and setup with 33 ps on ``clk_core`` and 75 ps on
``clk_fab``. The tile's port registers arrive within 52.8 ps of their mean
at SS, 45.7 ps at TT and 40.8 ps at FF (sign-off's ``port_skew_ns``, run row
top-57), against the 55.6 ps that the budgets allow. The SDC written for each mode (see Views) holds these budgets with
their reference pins.

Power
=====

The tile has one supply, VDD and VSS, with no power domains or switches. Its M8 and M9 mesh is fed from the
chip's bumps on M9, and it drops onto the slices' M5 straps and the top's
own grid. Static IR analysis of the tile assumes bumps on a 50 um square grid over
the tile, centred on the die, with VDD and VSS alternating like a chess board
(15 of each over the tile). Each bump is a 16 um square pad that joins every
M9 strap of its net under it along the pad's whole length, and the feed
points (2 um apart on those straps) are listed in the top's sign-off
configuration. The M9 straps are 2 um wide on a 10 um pitch for each net, so
a pad always covers at least one strap of its net. This pattern is an
assumption of ours, and the chip must confirm it or give the real one, since
the tile's drop depends on it.

=============== ====================== ============ ============ =================================
layer           use                    width (um)   pitch (um)   direction
=============== ====================== ============ ============ =================================
M1, M2          rails under every row  0.018        0.54         horizontal, VDD and VSS
                                                    alternating
M5              straps                 0.120        2.976 a net  vertical, over the column and
                                                                 channels, centred in the core
M8              mesh                   2.0          a pair on    horizontal, VDD and VSS 1 um
                                                    each slice   apart, one more pair over the
                                                    row's middle north strip
                                                    (9.45 apart)
M9              mesh, supply pins      2.0          10 a net     vertical
=============== ====================== ============ ============ =================================

These are the committed grid's settings (``flow/pnr/pdn_top.tcl``), which
differ from the second routed top's grid (1.6 um straps on 25 um) that the
frozen views of that pass carry. The mesh drops onto the slices' M5 straps and
the top's own M5 straps through via stacks of 8 rows at a cut pitch of
0.078 um, whose M6 pads stay under 0.64 um. A slice has M1 and M2 rails and 49
M5 straps of each net, which are also its supply pins.

The specification's 3% of static drop is shared between the levels: 1%
inside a slice and 2% in the top's grid, from the bumps down to the slice
straps and the top's rails. The chip's own drop above the bumps is not
included.

=========== ======= ================= =========================================
level       limit   measured          run
=========== ======= ================= =========================================
slice       1%      0.14% on VDD,     sign-off's whole run of the seventh slice
                    0.13% on VSS
top         2%      1.23% on VDD,     sign-off's whole run on the routed top of
                    1.40% on VSS      run row top-57, each slice at 19.35 mW
                                      (record "Top budgets as sign-off reads
                                      them, and the closure round"); that
                                      run reads SIGNOFF OPEN
=========== ======= ================= =========================================

For the analysis each ``fakeram_256x128`` or ``fakeram7_64x256`` counts
2.5 mW and each smaller macro 1.5 mW, which is 43.5 mW of macros in one tile.
Sign-off's power run on the workload gave 94.1 mW for the tile at TT (run
row top-57), of which 83.3 mW is the macros' and the slices' own and 10.9 mW
the top's standard cells. At idle (links up, no segments and no register
traffic) the slices and all 23 macros stop their clocks, and the standard
cells of the whole tile took 3.801 mW against 34.158 mW at full load, 11.1%,
in the project's idle power check (``make idle-power CHECK_STAGE=final`` on
the same database). These power figures rest on the macros' typical views.

Scan
====

The tile has 40 chains, each holding the flops of one clock only and no more
than 1,000 of them. Shift runs at 100 MHz on both clocks with ``scan_en``
high, and every clock gate in the tile is open while ``scan_en`` is high. The
reset and crossing synchronizers are not on any chain.

=============== =================== ============ ======== ===================
chains          ports               clock        flops    inverted
=============== =================== ============ ======== ===================
0 to 5          ``scan_in[0:5]``,   ``clk_core`` 701 each yes
                ``scan_out[0:5]``
6               ``scan_in[6]``,     ``clk_core`` 697      yes
                ``scan_out[6]``
7               ``scan_in[7]``,     ``clk_fab``  88       no
                ``scan_out[7]``
8 + 8s to       ``scan_in``,        ``clk_core`` 943 each yes
14 + 8s         ``scan_out``
                (slice s)
15 + 8s         (slice s)           ``clk_core`` 936      no
=============== =================== ============ ======== ===================

The counts come from the project's scan shift check on the final netlists
of run row top-57 and the seventh slice (``make scan-shift CHECK_STAGE=final``),
which shifted every chain through and passed. The kit's scan flop has only an inverted output, so data can be
inverted between flops along a chain. The chain description written with the
netlist gives each chain's order and its inversions, and ATPG must use it.

Host memory region
==================

The tile spills segments into one region of host memory that starts at
``SPILL_BASE``. Every {slice, local flow, window slot} has a 512-byte slot
there, so the region is 16 MB at ``WINDOW`` = 64 (8 MB at 32). The base must
be aligned to 512 bytes and no burst crosses a 4 KB boundary. The region must
belong to this tile alone, so the two tiles need separate regions, and
nothing else may write it while the tile is running. Its contents after a
reset are never read back without being written again.

The master issues only INCR bursts of 32-byte beats, up to nine beats, and has
at most 16 writes outstanding, one for each write ID, and at most eight
reads, with IDs 0 to 7. It accepts responses of
different IDs in any order and never issues exclusive or locked accesses.
Cache and protection attributes come from ``AXI_ATTR``.

Software start-up
=================

#. Release ``rst_fab_n`` and ``rst_core_n``.
#. Read ``STATUS`` until ``INIT_DONE`` is set. An access that ends with ERROR
   is repeated, because the register block answers ERROR until the core's
   reset state has crossed into ``clk_fab``.
#. Write ``SPILL_BASE_LO`` and ``SPILL_BASE_HI``.
#. Write ``WATERMARK`` if the reset values (LOW 16, HIGH 32) do not suit, and
   ``AXI_ATTR`` if the interconnect needs other attributes.
#. Re-arm every flow whose first sequence number is known and not 0, since
   every flow starts at ``next_seq`` = 0 after reset. Write ``FLOW_SEQ``
   first, because it is taken when ``FLOW_CMD`` is written. Commands run one
   at a time, so each waits for ``FLOW_RESULT.DONE``.
#. Write ``CTRL`` with ENABLE set, and with SPILL_EN set unless spilling is to
   stay off.

Ingress opens with the write to ``CTRL``. ``SPILL_BASE`` may be changed only
while SPILL_EN is zero and every slice reports idle in ``STATUS``, because
segments already in host memory are read back from the base in force.
Clearing SPILL_EN stops new spills only.

Views
=====

``make handoff`` builds the views of both levels, before and after the
kit-update ECO, into ``build/handoff`` with a folder for each: ``raq_slice``
and ``raq_top`` from the frozen final databases, ``raq_slice_eco`` and
``raq_top_eco`` from the ECO. It reads the frozen databases as they stand
(``make final-slice final-top`` builds them) and runs the ECO first where its
outputs are missing. ``build/handoff/MANIFEST`` lists every file with its
SHA-256.

================== ================================= ============================================
view               file in each folder               notes
================== ================================= ============================================
GDS                ``LEVEL.gds``                     the top's holds the slices' layout; the
                                                     fakeram cells are empty, as in the kit
LEF                ``LEVEL.lef``                     abstract with pins and obstructions on
                                                     every layer the level uses, and its supply
                                                     pins (M5 for the slice, M9 for the top)
Liberty            ``LEVEL.slow.lib``,               timing model at SS, TT and FF, each written
                   ``LEVEL.typical.lib``,            in a session with that corner alone, from
                   ``LEVEL.fast.lib``                an SDC without ``set_driving_cell``
netlist            ``LEVEL.v``, ``LEVEL.pg.v``       final netlist without and with supply pins,
                                                     fill and taps left out, after scan
                                                     stitching
SPEF               ``LEVEL.slow.spef``,              the final layout extracted; the kit has one
                   ``LEVEL.typical.spef``,           set of rules, so the three are the same
                   ``LEVEL.fast.spef``               extraction
SDC                ``LEVEL.func.sdc``,               each mode as the timer reads it after the
                   ``LEVEL.shift.sdc``               clock tree, with port delays on their
                                                     reference pins
================== ================================= ============================================

The ECO's views are extracted with the derived kit's rules, whose M1 to M7
capacitance is 1.1 times the kit's (``make kit-update``). ``make
banned-cells`` checks that its netlists hold no banned cell, every cell that
the ECO adds, replaces or resizes carries the prefix ``eco_``, and the ECO
stops if the outline, a pin, a macro or the power grid differs from the
frozen database. The views of the frozen slice and of the frozen top (run row top-57) were
built with ``make handoff-raq_slice handoff-raq_top`` into a hand-off folder
of their own (outside CI); each mode's SDC there is written after the final
SPEF is read, so its port delays count from the register nearest the mean
clock arrival with the routed wires, as sign-off's do (the hand-off SDC's
``clk_core`` reference is ``u_refill_engine.g_slot[1].seq[19]_reg``, 1 ps from
the one that sign-off's own extraction picks). The ECO'd slice's views were
built in the previous pass of that command, before the hand-off script read
the SPEF ahead of the SDC. The top's ECO has no finished database yet, so
its views are not built.

============================== ===================================================
make target                    builds
============================== ===================================================
``make final-slice final-top`` frozen databases, GDS, netlists and SPEF
``make abstract-slice``        the slice's LEF and Liberty, one corner a session
``make kit-update``            the derived kit in ``build/kit_update``
``make eco``                   ECO of the slice, its views, ECO of the top, GDS
``make handoff``               every view above into ``build/handoff``
``make banned-cells``          the check that no banned cell is left
============================== ===================================================

Figures that rest on the fakeram macros' abstract or typical-only views are
estimates, and the Liberty views inherit that: every macro takes 10% of
derate each way in the SDC.
