==============================
portumna-raq integration notes
==============================

``raq_top`` is one reassembly queue tile, hardened as a block of about
316 x 248 um (planned, to be set at the first placement) with its four
slices inside. The chip carries two
tiles, one per 200G port, and each needs its own clocks, resets, register
window and host memory region. Ports and registers are specified in the
portumna-raq interface, and the design and its budgets in the portumna-raq
specification. These notes give what the chip needs around the tile.

Clocks and resets
=================

=============== ========== ========== ===========================================
clock           ``func``   ``shift``  notes
=============== ========== ========== ===========================================
``clk_core``    900 MHz    100 MHz    slices, datapath, AXI master, registers
``clk_fab``     400 MHz    100 MHz    AHB-Lite slave only, asynchronous to
                                      ``clk_core``
=============== ========== ========== ===========================================

Both resets are active low, asserted asynchronously and released inside the
tile through its own synchronizers, so the chip needs no reset synchronizer
of its own for them. Both clocks must run, for at least two cycles each,
while either reset is asserted. The minimum lengths and the port behaviour during each reset are given in the
portumna-raq interface, section Resets. The two resets may be asserted and
released in any order.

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
share of the cycle, at the slow corner, measured from the mean clock arrival
at the tile's port registers. Every port goes straight into a flop or comes
straight out of one inside the tile.

=================== ========== ==========================================
ports               clock      external input and output delay
=================== ========== ==========================================
``in_``, ``out_``   clk_core   445 ps of 1,111 ps
``m_axi_``          clk_core   610 ps of 1,111 ps
``ahb_``            clk_fab    1.25 ns of 2.5 ns
=================== ========== ==========================================

The tile's own clock insertion delay is in its Liberty view. Hold is checked
with 8 ps of uncertainty at the fast corner.

Pins
====

=============================== ======= ===============================================
ports                           side    layers (planned)
=============================== ======= ===============================================
``in_``                         west    M4 and M6, centred on the west channel
                                        between ``u_slice0`` and ``u_slice1``
``out_``                        east    M4 and M6, centred on the east channel
                                        between ``u_slice2`` and ``u_slice3``
``m_axi_``                      north   M5 and M7, centred on the middle column
``ahb_``, ``clk_``, ``rst_``,   south   M5, over the middle column
``scan_``
=============================== ======= ===============================================

Ingress should be driven from the parser next to the west edge, and egress
taken at the east edge. The low two bits of the flow ID select the slice, so
flow IDs should spread evenly over them. A slice alone sends at most k lines
in k + 1 cycles with k-line segments, so traffic held to one slice cannot
reach the line rate. Signal routing of the tile stays within M1 to M7.
M8 and M9 carry only the tile's power mesh.

Power
=====

The tile has one supply, VDD and VSS. Its M8 and M9 mesh is fed from the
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

The tile keeps its static drop within 3% of the supply from the bumps to any
cell, 2% in the top's grid and 1% inside a slice. The chip's own drop above
the bumps is not included. For the analysis each ``fakeram_256x128`` or
``fakeram7_64x256`` counts 2.5 mW and each smaller macro 1.5 mW, which is
43.5 mW of macros in one tile. The standard-cell power at full load and at
idle comes from the power runs on the final netlist (to be measured). At idle
(links up, no segments and no register traffic) the slices and all 23 macros
stop their clocks.

Hand-off views
==============

Views are built by make from the final databases of the frozen design and
again after the kit-update ECO. Each timing view is written in a session that
holds one corner only.

================ ==================================================================
view             contents
================ ==================================================================
GDS              layout of ``raq_top`` with the slices and macros merged
LEF              abstract with pins, obstructions on M1 to M7 and the M8 and M9
                 power pins
Liberty          timing model of ``raq_top``, one file per corner, slow (SS,
                 0.63 V, 100 C) and fast (FF, 0.77 V)
netlist          Verilog of the top and of ``raq_slice``, after scan stitching
SPEF             parasitics of the top and of ``raq_slice``, one file per corner
SDC              one file per mode, ``func`` and ``shift``
================ ==================================================================

Figures that rest on the fakeram macros' abstract or typical-only views are
estimates, and the Liberty view inherits that.

Scan
====

The tile has 40 chains, each holding the flops of one clock only and no more
than 1,000 of them. Chains 0 to 6 are the top's ``clk_core`` flops, chain 7
its ``clk_fab`` flops, and chains 8 + 8s to 15 + 8s belong to slice s. Shift
runs at 100 MHz on both clocks with ``scan_en`` high, and every clock gate in
the tile is open while ``scan_en`` is high. The reset and crossing
synchronizers are not on any chain.

The kit's scan flop has only an inverted output, so data can be inverted
between flops along a chain. The chain description written with the netlist
gives each chain's order and its inversions, and ATPG must use it.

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
