====================
Seventh routed slice
====================

The sixth slice passed every sign-off check but ``rtl`` (record "Sixth routed
slice"): 538 registers' next states differed from the RTL. This pass finds the
cause and fixes it, with no other change to the slice's flow.

Cause of the rtl miss
=====================

Two things in synthesis, each enough to fail the comparison.

- Synthesis removed four registers of the drain's output buffer as constants:
  ``u_drain.held[1].sent[3:1]`` and ``u_drain.held[1].copy`` (bits 64 to 66
  and 124 of ``held``). They are reset to zero and only ever loaded with zero,
  since a segment takes the buffer's second place only from the reader, with
  both fields zero, and moves to the first place before either changes. The
  netlist had no such registers; the comparison, which pairs registers and
  proves each next state from matching start states, read them as free
  registers in the RTL. Where the first segment leaves and the second moves up,
  the next states of ``held[0].sent``, ``held[0].copy``, ``sout_valid`` and
  ``sout_eop`` then differ, and the check's SAT step found those
  counterexamples. This was the six-register failure of the probe with
  ``-nordff``: the missing bits of ``held`` in that netlist are exactly these.
- Synthesis merged twelve registers into the read ports of the inferred
  memories ``u_drain.job_q_count`` and ``u_drain.fifo_entry``, where they
  became unnamed address registers. The comparison paired neither them nor
  ``u_drain.link_state`` and ``link_kind`` behind them, and the 538 registers'
  next states followed from those.

The fifth slice's final database passed the same comparison with the same
synthesis; where a proof is undecided the check rests on random runs, which
pass, so the result depended on how quickly its SAT step found the
counterexample in each netlist.

Changes
=======

- RTL: ``raq_drain`` writes the second place's sent count and copy flag as
  the zeros they always hold, and assertion ``a_second_unsent`` checks that
  the values they would otherwise take are zero (bench 15 of 15 runs with it).
- Synthesis: ``synth -nordff``, so that registers stay out of memory read
  ports and keep their names.

``signoff run --only rtl`` on this synthesis's floorplan database passed all
six items in 39 s, every point proved. On the new RTL, ``signoff run --only
coverage,mutants`` reads 100% of lines and 99.2% of branches (475 of 479), and
28 of 30 and 18 of 20 mutants caught, with the same four survivors as the
sixth pass.

Synthesis kept 7,537 flops (7,538 with ``-nordff`` alone) and 29,094 cells
(29,256 on the sixth pass).

Global route, route and repair
==============================

The tree put the 898 port registers between 385.8 and 424.2 ps at its
estimate (mean 400.6 ps), so no port register needed a clock buffer of its
own. The first global route had no overflow; the repair's incremental route
left 63 overflowed gcells (at most 4 on a layer), which the router resolved.
The estimate after repair read -38.6 ps at SS on the ``sout_ready`` input into
``u_drain.g_out[*].from_wdata_reg``; the same path read +82.0 ps with
placement parasitics, so the loss is the global route's wires.

The route converged in ten iterations:

========= ======= ====== ====== ==== ==== ==== === === === ===
iteration 0       1      2      3    4    5    6   7   8   9
========= ======= ====== ====== ==== ==== ==== === === === ===
markers   14,473  3,083  2,605  289  86   30   5   4   4   0
========= ======= ====== ====== ==== ==== ==== === === === ===

.. code-block:: text

   [INFO FLW-0070] route slow: setup WNS -39.7 ps, TNS -202.1 ps, hold WNS 13.0 ps
   [INFO FLW-0070] route fast: setup WNS 256.5 ps, TNS 0.0 ps, hold WNS 5.4 ps
   [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT
   [WARNING FLW-0098] u_drain.g_line\[5\].line_q\[197\]_reg/D stopped an earlier route in pin access; u_drain.buffer_wdata\[197\] is routed again
   [INFO FLW-0095] detailed route done, 0 routes again after DRT-1231, 0 router markers
   [INFO FLW-0070] route_repaired slow: setup WNS 18.3 ps, TNS 0.0 ps, hold WNS 12.9 ps
   [INFO FLW-0070] route_repaired fast: setup WNS 279.1 ps, TNS 0.0 ps, hold WNS 5.8 ps

Nine threshold swaps on the ``sout_ready`` paths recovered the 39.7 ps. The
repair's first session stopped in the router's pin access on a line
register's D pin; the second routed that pin's net again and ended with no
router marker.

Sign-off
========

One whole sign-off run was made on the final database, with ``--record``
for ``runs/signoff.csv`` (the flow of commit ``90eac1d``):

.. code-block:: text

   SIGNOFF PASS raq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS: 0.0045 ns (at least 0), sout_ready to sout_entry[4]_reg/D
   hold/func/FF: 0.005791 ns (at least 0), config_high_wm[0]_reg/QN to u_drain.g_line[2].line_q[23]_reg/SI
   port_skew/func/SS/clk_core: 0.052701 ns (at most 0.05555), u_drain.g_out[3].from_wdata_reg/CLK at 0.4335, mean 0.3808; 0 of 904 port registers over
   slew/func/TT: 43.932 ps (at most 60), u_index.g_entry[92].flow_q[6]_reg/CLK; 0 of 7537 pins over
   slew/func/SS: 0 pins over; worst _45778_/B 0.3111 ns (at most 0.32)
   drop/VDD: 0.14014 % (at most 1), 0.981 mV at u_data_lo_u_macro_clkbuf (107.136, 120.69)
   total: 19.35 mW on the run test=workload, mode func, corner TT

Every check passes: rtl (all six items, 863 s into the run), equiv,
gate-level simulation of the synthesized and final netlists (24 of 24),
routing, deck DRC and LVS, IR (0.14% VDD, 0.13% VSS), power, mutants and
coverage, and the outline (17,715 um², goal 17,800). The margins are thin:
setup +4.5 ps at SS on the ``sout_ready`` input path (the flow's own
extraction read +18.3 ps on the same database), hold +5.8 ps at FF, and the
port registers 52.7 ps from their mean against 55.6 ps.

The project's own checks on the same final database pass (``make
scan-shift-slice reset-x-slice slvt-share-slice utilization-slice
CHECK_STAGE=final``):

.. code-block:: text

   8 chains of raq_slice from build/raq_slice/final.odb, 1950 shift cycles; build 8 s, simulation 171 s, total 189 s
   SCAN SHIFT raq_slice PASS
   RESET X raq_slice PASS
   PASS slvt_share: 3678 SLVT of 35658 standard cells, 10.3% (limit 28%), 242747 fill, decap and tap cells left out
   PASS utilization: 55.9% of the 17427 um2 core (starting target 52%, at least 48%)

============================ ============= =============
figure                       sixth pass    seventh pass
============================ ============= =============
sign-off                     FAIL (rtl)    PASS
setup at SS                  +13.3 ps      +4.5 ps
hold at FF                   +5.5 ps       +5.8 ps
port registers from mean     31.9 ps       52.7 ps
worst clock-pin slew at TT   43.3 ps       43.9 ps
standard cells               36,065        35,658
power at TT                  19.39 mW      19.35 mW
============================ ============= =============

A second whole run on the same database, without ``--record``, compares its
figures with the table that the first wrote:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS raq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
========

The thin setup and port-skew margins were not widened; the kit-update ECO
starts from them.
