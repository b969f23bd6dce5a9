=======================================
Slice data macros and placement density
=======================================

With the outline at 145.80 x 121.50 um, 90% of the remaining global-route
overflow (2,671 of 2,953) lay on gcells over the two data macros. Inside the
slice no horizontal layer can cross a macro, and the two 84 um data macros
stand side by side, so every net between the outer half and the port-side
strip must pass through the 37 um band under them. The router took some of
those nets straight over the macros instead. We tried four changes from that
run, each on the same netlist and each through global routing.

======== ============================================== =========== ========== ==========
run      change                                         WNS (ps)    TNS (ps)   overflow
======== ============================================== =========== ========== ==========
base     ``u_data_hi`` facing the port strip,           -83.5       -2,049.9   2,953
         ``u_data_lo`` behind it with an 11 um channel,
         density 0.70
A        base, with a hard placement blockage over      -48.6       -568.3     2,825
         the channel in front of ``u_data_lo``
B        base, density 0.60                             -60.0       -768.4     1,492
C        macros facing each other across a 24 um        -93.2       -1,573.0   3,726
         strip, a 10 um port strip at the east edge,
         density 0.70 (the planned arrangement)
D        base, density 0.60, control pins at one        -62.0       -1,279.3   1,315
         track and line data pins at two
======== ============================================== =========== ========== ==========

Run C moved the hot spot over ``u_data_hi``, which then stands between the
port pins and the line datapath, and it was the worst of the four. Spreading
the cells (B) did the most, because the band under the macros then keeps
tracks free for the nets that cross it. D is kept. Its pins span 62 um from
the channel edge instead of 74, which also gives the top more room above the
north slices' pins for the staging macro. D's report:

.. code-block:: text

   M2              222069        102464           46.14%             1 /  0 / 771
   M3              303256        166181           54.80%             1 /  2 / 24
   M4              319920        128526           40.17%             2 /  0 / 492
   M5              295220         86498           29.30%             0 /  2 / 28
   Total          1140465        483669           42.41%             4 /  4 / 1315

Of the 1,315 overflows in D, 1,248 lie on gcells with no capacity, most of
them over ``u_data_hi``, where nets between the port strip and the channel in
front of ``u_data_lo`` cut across. Detailed routing has to show whether they
find their way round through the band, and pin access at both data macros has
not been checked. The global route took 12.5 minutes on one thread and is not part
of the flow. Detailed routing, hold and DRC were not run.
