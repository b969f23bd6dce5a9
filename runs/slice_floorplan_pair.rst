====================================================
Slice floorplan: the data pair across the line strip
====================================================

On the second routed slice both data macros faced east, ``u_data_lo``'s pin
edge faced ``u_data_hi``'s back, and every net between the west logic, the
channel in front of ``u_data_lo`` and the port strip had to pass the 37 um
band under them (record "Slice crossings over the data macros"). That gave
the 1,543 global-route overflows on gcells of zero capacity, the shorts over
the macros and most of the setup lost after the tree. We moved all slice pins
into the south-east corner under the pair and compared three arrangements
of the data macros, each from the same netlist (the RTL with the line buffer
as one register per line) through floorplan, placement, tree and a global
route of five congestion iterations, in folders of their own, at four
threads.

============ ====================================================== ========== ========== ==========
trial        data macros                                            WNS (ps)   TNS (ps)   overflow
============ ====================================================== ========== ========== ==========
A30          facing each other across a 30 um strip, ``u_data_hi``  -33.4      -349.3     214
             on the port edge, the strip open south onto the pins
A30G         as A30, with a 2.16 um gap above the pair              -44.9      -213.4     262
A40          as A30 with a 40 um strip                              -148.0     -1,926.8   5,606
B30          facing each other at the west edge, centred in         -49.0      -1,531.3   2,220
             height, all other logic between the pair and the pins
============ ====================================================== ========== ========== ==========

All 214 overflows of A30 lie over ``u_data_lo`` (x 80 to 99 um, y 40 to
99 um) and come from seven nets between the west logic and cells in the
strip above the band, among them one leaf of the register tree. The strip
itself and the band carry no overflow. The gap above the pair in A30G did
not draw those nets over the top. A40 pushed ``u_data_lo`` 10 um into the
west logic, and 236 nets then crossed it at every height. In B30 the 256-bit
buses cross the whole slice between the strip at the west edge and the pins,
and 1,031 nets overflowed in front of and over ``u_data_hi``.

We kept A30 and ran its global route again with 40 congestion iterations
(A30i), which took the seven nets round ``u_data_lo`` through the band:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Total          1477332 ...           0 /  0 /  0

With repair at global route on that route (A30r: repair_design,
repair_timing with a 10 ps margin, hold repair at both corners, detailed
placement and the incremental route), setup went from -35.0 to +3.9 ps and
hold from +0.7 to +4.9 ps, with no overflow after the incremental route. The
incremental route did not stop with GRT-0232 here, because nothing
overflowed.

========= ================== =========== ========== ===========
run       stage              WNS (ps)    hold (ps)  overflow
========= ================== =========== ========== ===========
A30i      global route       -35.0       +0.7       0
A30r      repaired           +3.9        +4.9       0
========= ================== =========== ========== ===========

Second netlist: index logic in the strip
========================================

The RTL change to the victim search (record of the bench case "stale victim")
gave a netlist whose placement on A30 put part of the index's victim search
into the upper strip, which A30's placement had left empty. Its nets then
crossed ``u_data_lo`` and the global route took them round through the band:
setup at global route fell from +14.5 ps after the tree to -672.9 ps, through
``u_index.scan_group[0]`` to ``u_index.s1_age[0][5]`` with an ``AO21x1`` in the
line strip at x 103 um and its driver west of the macro at x 79 um, and a clock
net of the index's stamps spanning the macro (340 ps of slew at the flop).
We tried three ways of keeping west logic out of the strip:

========= ============================================================ ================================
trial     change                                                       result
========= ============================================================ ================================
V1        region of the index, context, hole and allocator registers   detailed placement failed on 74
          west of ``u_data_lo`` (INCLUSIVE)                            cells outside the group, which
                                                                       the legalizer kept out of it
V2        hard placement blockage over the strip above its read pins   10 cells left in the blockage,
                                                                       among them ``u_data_hi``'s gate
V5        hard blockage over the write pins' height only               taps inside the blockage fail
                                                                       the placement check
V6        strip of 24 um, no other change                              global route 0 overflows,
                                                                       -21.8 ps before and +3.9 ps
                                                                       after repair, hold -5.8 ps
========= ============================================================ ================================

The narrower strip leaves no spare rows beside the line path, so nothing
else is drawn into it. The flow takes V6: ``line_strip`` 24 um, 40
congestion iterations and repair at global route. Not checked in these
trials: detailed routing, DRC and the top's floorplan on the new pin corner.
