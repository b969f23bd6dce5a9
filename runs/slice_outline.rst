==============================
Slice outline from the netlist
==============================

The first placement of ``raq_slice`` used the planned outline of 140.40 x
118.80 um on the first full netlist (31,835 cells, 7,386 flops). After the
scan swap the standard cells measured 5,023 um², the taps 79 um² and the five
SRAMs 3,906 um², so the starting utilization came to 54.9% against the
specification's 52%. The check flagged nothing else, but global routing of the
placed slice (M2 to M5, adjustments of 0.5 on M2 and M3 and 0.3 above) left
4,709 overflows:

.. code-block:: text

   M2              203910        100660           49.36%             3 /  1 / 3184
   M4              296756        120156           40.49%             3 /  0 / 1363
   Total          1054005        460766           43.72%             7 /  5 / 4709

We sized the core for 52% at the measured area: (5,031 + 82 + 3,906) / 0.52 =
17,340 um². Keeping the slice's proportions, which the top's 1.3:1 outline
needs, that is a die of 145.80 x 121.50 um (2,700 sites by 450 rows) with a
core margin of 0.54 um, or 17,427 um² of core. The extra height also widens
the band under the data macros to 37 um.

========================== ==================== ====================
                           140.40 x 118.80 um   145.80 x 121.50 um
========================== ==================== ====================
starting utilization       54.9%                51.8%
WNS after global placement -120.1 ps            -128.5 ps
WNS after placement        -42.5 ps             -83.5 ps
TNS after placement        -73.7 ps             -2,049.9 ps
global route overflow      4,709                2,953
========================== ==================== ====================

Both runs placed at a target density of 0.70. The second netlist (31,580
cells, 7,440 flops) arrived between the runs, so the timing columns compare
slightly different logic. In both the worst paths start at ``sout_ready`` and
``rfl_req_ready``, whose 444 ps input budget leaves little for their fan-out
to the output registers. No timing repair runs before the clock tree, so
these figures are before repair. Hold, detailed routing and DRC were not run.
