========================================
Placement timing of the current netlists
========================================

These are the runs that the flow now reproduces, on the netlists of 31,484
slice cells (7,459 flops) and 20,739 top cells (4,717 flops). Setup is at the
slow corner (SS, 0.63 V, 100 C) with the func SDC, placement parasitics from
the kit's layer values, and clock nets estimated on M5. No timing repair has
run, only the electrical repair before detailed placement. The top times each
slice by its model, so its slack leaves out the paths inside the slices, and
both levels use typical-only SRAM views, so these figures are estimates.

============================ ========== ========== ========== ==========
                             slice,     slice,     top,       top,
                             global     detailed   global     detailed
============================ ========== ========== ========== ==========
WNS (ps)                     -77.0      120.9      -204.0     -11.8
TNS (ps)                     -77.0      0.0        -1,390.0   -36.4
starting utilization         51.8%                 42.2%
============================ ========== ========== ========== ==========

The slice's only failing path at global placement, from ``sin_valid`` to
``sout_valid_reg``, met once the port buffers and the electrical repair were
in. At the top the AXI write-ready input still fans out to the four
``sout_ready`` registers of the slices across the column, 12 ps short. Its
input budget is 610 ps, so the fan-out has about 470 ps, which timing repair
after the tree is expected to recover.

Slice after global placement:

.. code-block:: text

   slack_ps   startpoint                                                   endpoint
   -77.0      sin_valid                                                    sout_valid_reg/D
   137.0      sout_valid_reg/QN                                            sout_valid
   180.0      sin_valid                                                    u_in.in_valid_reg/D
   188.8      sin_valid                                                    _53641_/ENA
   189.8      u_in.wait_valid_reg/QN                                       u_drain.job_q_seq[6][12]_reg/D
   196.6      u_in.mid_seg_reg/QN                                          u_data_hi.u_macro/addr_in[3]
   197.2      u_in.wait_valid_reg/QN                                       u_drain.job_q_seq[6][8]_reg/D
   197.6      u_in.wait_valid_reg/QN                                       u_drain.job_q_seq[6][11]_reg/D
   199.4      u_in.wait_valid_reg/QN                                       u_drain.job_q_seq[4][12]_reg/D
   200.2      u_drain.flush_mode_reg/QN                                    lookup_any_reg/D

Slice after detailed placement:

.. code-block:: text

   slack_ps   startpoint                                                   endpoint
   120.9      sin_valid                                                    sout_valid_reg/D
   154.9      sout_valid_reg/QN                                            sout_valid
   182.9      u_in.wait_valid_reg/QN                                       u_drain.job_q_seq[6][12]_reg/D
   189.7      u_in.wait_valid_reg/QN                                       u_drain.job_q_seq[6][11]_reg/D
   191.3      u_in.mid_seg_reg/QN                                          u_data_hi.u_macro/addr_in[3]
   193.0      u_in.wait_valid_reg/QN                                       u_drain.job_q_seq[6][8]_reg/D
   193.5      u_in.wait_valid_reg/QN                                       u_drain.job_q_seq[4][12]_reg/D
   195.8      u_in.wait_valid_reg/QN                                       u_drain.job_q_seq[4][11]_reg/D
   196.2      u_in.wait_valid_reg/QN                                       u_drain.job_q_seq[4][16]_reg/D
   196.3      u_in.wait_valid_reg/QN                                       u_drain.job_q_seq[6][2]_reg/D

Top after global placement:

.. code-block:: text

   slack_ps   startpoint                                                   endpoint
   -204.0     m_axi_wdata[1]_reg/QN                                        scan_out[6]
   -185.5     m_axi_wready                                                 sout_ready[1]_reg/D
   -185.1     m_axi_wready                                                 sout_ready[0]_reg/D
   -184.0     m_axi_wready                                                 sout_ready[3]_reg/D
   -184.0     m_axi_wready                                                 sout_ready[2]_reg/D
   -163.6     m_axi_wready                                                 u_spill_engine.take_reg/D
   -148.3     scan_in[6]                                                   m_axi_wstrb[4]_reg/SI
   -73.6      m_axi_wready                                                 u_spill_engine.skid_valid_reg/D
   -62.0      m_axi_wdata[1]_reg/QN                                        m_axi_wdata[1]
   2.1        m_axi_wready                                                 u_spill_engine.u_out_gate.u_icg/ENA

Top after detailed placement:

.. code-block:: text

   slack_ps   startpoint                                                   endpoint
   -11.8      m_axi_wready                                                 sout_ready[1]_reg/D
   -11.7      m_axi_wready                                                 sout_ready[0]_reg/D
   -6.7       m_axi_wready                                                 sout_ready[3]_reg/D
   -6.2       m_axi_wready                                                 sout_ready[2]_reg/D
   21.7       m_axi_wready                                                 u_spill_engine.take_reg/D
   66.6       m_axi_wdata[1]_reg/QN                                        scan_out[6]
   78.5       m_axi_wvalid_reg/QN                                          m_axi_wvalid
   94.9       m_axi_bvalid                                                 m_axi_bready_reg/D
   114.1      m_axi_wready                                                 u_spill_engine.skid_valid_reg/D
   119.0      m_axi_araddr[51]_reg/QN                                      m_axi_araddr[51]

The slice took 3 minutes 40 seconds through detailed placement and its check
on 8 threads (floorplan 9 s, power grid 37 s, scan 8 s, global placement
about 2.5 minutes, detailed placement 21 s), and its three timing models
another 45 seconds. The top took just under 3 minutes through detailed
placement. Hold, the clock tree, routing and DRC were not run.
