===========================================
Slice crossings over the data macros: fences
===========================================

The first routed slice (record "First routed slice: shorts over u_data_hi")
left 362 router markers over ``u_data_hi`` and a worst setup path of
-236.4 ps. Before the second pass we read its global route again and tried
three floorplan changes, each with the same netlist from floorplan to a short
global route of the placed database (no tree, five congestion iterations,
layer adjustment 0.25), run outside the flow in folders of their own.

What the congestion report of the routed slice said
===================================================

Of the 2,237 overflows after the tree, 1,950 lie on gcells of zero capacity,
all horizontal, over ``u_data_hi`` (x 100 to 120 um) and ``u_data_lo``
(x 70 to 93 um). There is capacity left in the band under the macros: the
router did not take the detour. The 108 nets behind the overflows were listed
with their pins. They are nets between the channel in front of
``u_data_lo`` and the port strip: 37 ``sout_data`` registers that the placer
put in the channel, whose outputs go to the port pins, 26 repair buffers in
the strip that drive ``u_data_lo``'s write pins at y 76 to 86 um, input
buffers at the port edge driving both, and 15 clock nets whose leaves span
the channel and the strip. Only 132 nets at placement have every pin above
the band and span ``u_data_hi``; the placer sees their straight length, not
the detour of 60 um or more that the router would have to find.

The worst path, read with its pins' places: ``u_drain.buffer_count[2]``
(SDFHx1, nine loads, 333 ps slew) through five gates of compare at x 60 um,
a 60 um wire (228 ps) and a fanout tree to the 256 ``sout_data`` registers;
the launch register sat behind nine delay buffers of the register tree
(599 ps) and the capture register on a gated branch (469 ps). The RTL
change that followed is in the commit "Slice drain: output register selects
registered a cycle ahead".

Floorplan trials
================

======== ======================================================== ========== ==========
trial    change                                                   WNS (ps)   overflow
======== ======================================================== ========== ==========
E0       as committed (channel open, no fences)                   +48.1      1,602
E2       data macros centred in height, a band above and below    +24.9      1,479
F1       no rows in the channel, cells on ``u_data_lo``'s pins    -95.0      2,811
         fenced into the band under the macros
F2       cells on ``u_data_lo``'s pins fenced into the band and   --         --
         channel, port registers into the band and strip
======== ======================================================== ========== ==========

E2 cut the overflow by 8%, still all over the macros. F1 made it worse: with
the channel empty, the drain and index logic west of the macros and the line
datapath in the strip met across both macros at y 74 to 105 um (168 nets
overflowed, among them ``u_drain.held_room``, ``u_index.tag_flow`` and the
placement buffers between x 25 and 75 um and x 124 and 140 um). F2 stopped in
global placement:

.. code-block:: text

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

The placer did not take regions of two boxes. None of the trials was kept; the
second routed pass keeps the committed floorplan, with the RTL change to the
drain's output select, buffered SRAM and port clocks, and a routing stage that
runs the detailed router to completion and repairs on extracted parasitics.

What was not tried: an outline in which both data macros face away from each
other with all slice pins within the band (772 pins at one M4 track each would
take 37 um), and a fence with one box per region. Both change the slice's
abstract and the top's floorplan.
