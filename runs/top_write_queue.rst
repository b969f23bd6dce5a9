===========================================
Top on the write queue and the sixth slice
===========================================

The top ran to its global route on the sixth slice's views (record "Sixth
routed slice") with four changes from the top on the egress output slots:

- RTL: the spill engine's write data queue holds three beats, and the credit
  that grants the next line comes from its registered count, so
  ``m_axi_wready`` only pops the queue (the output slots' top read -157.7 ps
  from ``m_axi_wready`` into ``sout_ready[0]_reg``). The bench's twelve runs
  pass, with a new check that beats inside a burst come back to back while
  wready is held high; mutants 30 of 30 and 19 of 20, coverage 99.9% of
  lines and 99.0% of branches.
- Slice trunk: no chain stage where the gap between the top's registers and
  the slices is under half a stage.
- Placement density 0.62 instead of 0.70, and legalization after repair up to
  100 um along a row, since the north strip has no rows under it where it
  runs over the slices (``DPL-0036`` on the output slots' top).
- No port clock buffers at the top: the step takes every clock's port
  registers into one mean, and the top has port registers on ``clk_fab``.

Results
=======

========================== ============ ============ ======================================================
stage                      setup (ps)   hold (ps)    worst path
========================== ============ ============ ======================================================
placement                  -6.5         --           ``u_spill_engine.read_at[0]_reg`` to ``m_axi_wdata[108]``
tree                       +11.4        -57.4        ``u_spill_engine.read_at[0]_reg`` to ``m_axi_wdata[57]``
global route, unrepaired   -572.5       -189.6       ``u_refill_engine.intake_valid[2]_reg`` to the slots' ``seq``
global route, repaired     -199.1       -43.5 (SS)   ``u_egress_merge.read_slot_reg`` to ``out_data[29]``
========================== ============ ============ ======================================================

The ``m_axi_wready`` path is gone from every list. The trunk put one stage of
71.2 ps in front of the slices, since the gap was 37.5 ps, more than half a
stage:

.. code-block:: text

   [INFO FLW-0055] slice trunk: 1 chain stages of 71.2 ps before the slices; top registers at 539.7 ps, slices at 215.2 + 358.2 ps

The global route had no overflow. Its repair estimated -19.5 ps at
``u_refill_engine.u_beat_gate.u_icg/ENA`` and inserted 320 hold buffers for
1,267 endpoints; legalization then moved one cell 78.4 um (no cell of the tree
database moved more than 20 um, so it was a new one), and after the
incremental route setup read -199.1 ps and hold -43.5 ps at SS and -37.3 ps
at FF. The worst paths end at the egress output (``out_data`` from the output
slot select) and at the refill engine's slot registers, both next to the east
and middle regions where the repair's buffers found no room.

The tree step also warned that four clock gates of the spill and refill
engines stand where no leaf reaches them without crossing a macro
(``FLW-0093``).

Not done
========

The top was not routed in detail, and no sign-off ran on it. Next: find the
repair's far-legalized cells and give the egress and refill regions room
before repair, the clock gates across the macro, and the hold after repair.
