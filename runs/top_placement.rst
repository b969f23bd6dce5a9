===============================
Top floorplan through placement
===============================

``raq_top`` is placed with the four slices as macros from the placed slice's
abstract (LEF, and a timing model per corner, each from its own session with
the SDC's driving cells left out). The slices are flush with the core, so the
top's own rows are the middle column (46.44 um), the two channels between the
slices (10.78 um) and a strip along the north edge. Every figure below rests on
the slice's abstract and on typical-only SRAM views, so it is an estimate.

North edge
==========

The first run had only 1.62 um between the north slices and the die edge.
The tap step cuts rows 2 um around every macro, so no rows were left there,
and the buffers of the AXI pins above the slices could not be legalized:

.. code-block:: text

   Total Placement Failures:        395
   [INFO DPL-0034] Detailed placement failed on the following 395 instances:
   [ERROR DPL-0036] Detailed placement failed.

We widened the north margin to 4.32 um, which placed that netlist. The next
netlist failed again on two inverters pulled over the staging macro, which
then reached the die edge, so the staging macro now stops the same margin
short of the edge. A later netlist left 7 of the ``m_axi_wdata`` output
registers without a place in that strip (DPL-0036 again), and the margin is
now 6.48 um, which leaves about 16 rows above the slices and the staging
macro for the AXI port buffers and registers.

======================== ========== ========== ========== ==========
run                      netlist    WNS (ps)   TNS (ps)   result
                         cells
======================== ========== ========== ========== ==========
north margin 1.62 um     21,598     --         --         DPL-0036, 395 cells
north margin 4.32 um     21,598     -31.2      -31.2      placed
staging macro off edge   20,647     -1.6       -4.0       placed
north margin 6.48 um     20,636     -20.8      -75.7      placed
edge buses on M4 and M6  20,636     6.5        0.0        placed (kept)
same, current netlist    20,739     -11.8      -36.4      placed
======================== ========== ========== ========== ==========

Edge pins and global route
==========================

A global route of the 6.48 um run (M2 to M7, adjustments of 0.5 on M2 and M3
and 0.3 above, five extra iterations) left 530 overflows, 332 of them at the
ingress and egress pins, which then stood on M6 alone at two tracks. The
channel-side pins now take M4 at two tracks (101 of each bus, within the
channel) and the rest M6 at three tracks, both centred on the channel, and the
overflow fell to 292:

.. code-block:: text

   M4              355241        187106           52.67%             2 /  0 / 20
   M5              358229        146166           40.80%             0 /  3 / 30
   M6              736393        103152           14.01%             3 /  0 / 197
   Total          3651267        810696           22.20%             8 /  6 / 292

======================================= ========= =========
overflow by area (20 um tiles)          before    after
======================================= ========= =========
west and east edge pins                 332       44
north end of the column (y above 180)   67        82
middle of the column (y 100 to 160)     110       139
south end of the column (y below 100)   7         3
======================================= ========= =========

The south end, where the spill index macros stand, is clear. The north end,
beside and below the staging macro, and the middle of the column, where the
slices' pins meet the ingress and the merge, keep 82 and 139 overflows,
which detailed routing has to absorb.

Utilization
===========

The kept run measures 42.2% over the middle column and channels (15,230 um²),
against the specification's 54%. After the scan swap the top's own cells take
3,177 um², its taps 73 um² and its three SRAMs 2,961 um², 6,211 um² in all,
and 54% would need a region of 11,500 um². The column cannot narrow below
about 45 um, because the staging macro (33.25 um) needs 10 um of open channel
in front of its pins and a gap to each slice, and that column alone is about
12,000 um² at this height. Narrowing the channels to their practical minimum
would only bring the figure to about 46 to 47%. The figure stays open in the floorplan
check until the target is set again from the measured area.

Timing after placement
======================

The worst paths of the run on the current netlist are listed in the record
"Placement timing of the current netlists". They all start at the AXI write-ready input and fan
out to the four slices' ``sout_ready`` registers.

Not run
=======

Hold, the clock tree, detailed routing and DRC were not run. A first global
route without a limit on extra iterations ran for an hour without finishing
and was stopped. The paths inside the slices are not in these figures, because the
slice's model holds only its boundary arcs.
