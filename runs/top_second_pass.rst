=================
Second routed top
=================

The second pass of ``raq_top``, from synthesis to GDS (``make final-top
THREADS=8``), on the views of the second routed slice (record "Second routed
slice"): LEF and Liberty written from the routed slice's final database, one
corner a session. The top's own changes: the RTL's constant byte-0 write
strobe, synthesis without state-machine recoding, buffered SRAM and port
clocks, and detailed routing up to ten iterations.

Results by stage
================

============== ========== ============ ========= ==========================
stage          WNS (ps)   TNS (ps)     hold (ps) other
============== ========== ============ ========= ==========================
placement      93.3       0.0          --        77,213 um² of cells and macros
tree, repaired -44.2      -158.3       -81.2     344 hold buffers
global route   -44.8      -98.5        -75.7     no overflow; repaired
routed         -63.4      -165.7       -81.8     151 router markers (was 748)
============== ========== ============ ========= ==========================

Flow reports at the slow corner; the routed row reads OpenRCX parasitics. The
detailed router's violations by iteration, about 47 minutes in all:

.. code-block:: text

   17813 5053 4670 866 408 182 178 166 164 158 151

Of the 151 markers, 71 are end-of-line keep-outs and 62 metal spacing, along
the north edge (y 260 um, the AXI pins under the M8 and M9 mesh) and at the
east edge's egress pins (x 338 um, y 120 to 130 um); 8 are shorts. The middle
column, which held most of the first pass's 748, is nearly clean.

Sign-off (whole run)
====================

The whole ``signoff run`` on this database, with the second slice's views:
``macros`` and ``rtl`` now pass (the LEF is the routed slice's, and the RTL
comparison proves every register, five compare points on random cycles),
``gatesim`` passes 24 of 24. Setup is -60.6 ps at SS on 12 endpoints, all
``m_axi_wready`` into the spill engine's output and skid clock gates' enables;
hold -81.8 ps on one scan path, ``m_axi_wvalid_reg`` to
``u_refill_engine.pick_key[5]`` SI. Port registers sit up to 107.7 ps from
the mean arrival (``m_axi_wdata`` at 656 ps against 764 ps): the register
tree runs behind 34 delay buffers that match the slices' insertion, while the
gated branches (the AXI write data behind the spill engine's gates) do not.

Static IR drop now fails: 5.02% on VDD and 4.63% on VSS, worst at
``u_slice2`` and ``u_slice0``. Each slice now counts with the 19.3 mW of its
own whole run, where the first pass's views carried no power (1.78%). The
grid is fed at 15 + 15 bump points on a 50 um grid (integration notes).

Not done
========

No repair after detailed routing (see the slice's record); the top's gated
branches are not balanced against its delayed register tree; the IR drop with
the slices' power is not yet addressed.
