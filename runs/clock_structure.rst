===============
Clock structure
===============

The second routed slice clocked its registers about 500 ps after the port
at SS, and the top strung 23 to 34 delay buffers to match that, split at the
root from its gated branches. Both trees were taken apart and built again.

Slice
=====

On the floorplan with the data pair across the line strip (trial A30's
placed database, the tree and a global route in folders of their own), the
clock path of an ungated register read:

.. code-block:: text

   clk_core_portbuf/Y         BUFx12f    33.3
   clkbuf_0_clk_core/Y        BUFx12f    91.0   long wire from the port corner
   clkbuf_1_0__f_clk_core/Y   BUFx12f   108.9
   u_root_cg.u_icg/GCLK       ICGx1     167.5   98 ps of slew on its output
   delaybuf_45 ... 52         BUFx12f   319.2   eight delay buffers
   clkbuf_0_clk_regs ... leaf           460.0

A gated register went through the root gate, three levels of tree, up to four
delay buffers, its group's gate and two levels of its own. We compared the
mean register arrival at the tree (placement estimates):

======= ====================================================== ============ ==================
trial   change                                                 mean (ps)    port registers
                                                                            from their mean
======= ====================================================== ============ ==================
A30     as the flow stood                                      452.3        40.9 ps
C1      root gate ``ICGx4``, placed beside the clock port      419.5        36.5 ps
C2      as C1, every group gate ``ICGx2``                      411.7        40.1 ps
C3      as C1, the 18 ungated registers moved beside the gate  418.9        48.4 ps
======= ====================================================== ============ ==================

C1 went into the flow. C2 bought 8 ps for 190 larger gates, and in C3 the
builder delayed the moved registers to the others' depth anyway. The routed
slice of the flow reads 370.7 ps at SS in its whole sign-off run, with the
registers on port paths within 21.3 ps of their mean (limit 55.6 ps), where
the second routed pass had 95.4 ps.

Top
===

The slices' clock pins are taken off before the builder runs, and a trunk
is made after it (``flow/pnr/slice_trunk.tcl``). On a trial top with the old
slice views the builder's own tree put the top's registers at about 550 ps,
close to the slices' 127 + 444 ps, and one chain stage in front of the top's
tree matched them. With the third slice's views (clock tree paths of 322 ps
on average) the slices were the early branch:

.. code-block:: text

   [INFO FLW-0055] slice trunk: 1 chain stages of 36.3 ps; top registers at 581.3 ps, slices at 125.3 + 322.0 ps

The first version of the trunk could only delay the top's tree, so it left
the top's registers 134 ps after the slices'. The trunk now puts the chain in
front of whichever branch is early:

.. code-block:: text

   [INFO FLW-0055] slice trunk: 2 chain stages of 43.0 ps before the slices; top registers at 516.6 ps, slices at 211.6 + 322.0 ps

Not done: an insertion of about 250 ps in the slice, which would need fewer
levels between the root gate and the gated registers than the builder makes.
