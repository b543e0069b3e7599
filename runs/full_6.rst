Run full-6: the shorter tree, not signed off
============================================

Run full-6 was one ``make signoff THREADS=6`` in a fresh clone at commit
35a4ccd, beside run full-5, with ``build/`` linked to an empty folder under
``/var/cache``. It built the tree of run tree-9 (``runs/tree_1_1.rst``), which
takes the tree builder's root buffer out behind each driver of the plan and
sizes the buffers that drive only clock gates for speed.

Before the clock round of its ECO, the routed database gave:

.. code-block:: text

   slow core_clk insertion 2.436/2.832/3.089 ns skew 0.653 ns levels 10-16 buffers 2212 gates 304

The ECO's slow rounds then read setup misses at the enables of two group
gates, which the balanced tree clocks before the registers that drive them:

.. code-block:: text

   eco: clock repair in func at the slow corner
   worst slack max -0.10
   _90569_/GATE (sg13g2_slgcp_1)          10.10   10.20   -0.10 (VIOLATED)
   _90567_/GATE (sg13g2_slgcp_1)          10.12   10.14   -0.02 (VIOLATED)

Two more rounds were added to the ECO (slow setup and hold, then fast hold,
commit 097d2f2) and the run was resumed at that commit after its seventh
round. The stage keys of every stage up to that round were equal at both
commits, so those stages were kept. Round 8 resized one cell and read
+0.069 ns with the flow's extraction. The sign-off command, whose slow corner
takes the extracted capacitance times 1.12, still found the path short:

.. code-block:: text

   FAIL  slack        55 of 57 items passed, 1834 s
         fail setup/func/slow_1p08V_125C: -0.16019 ns (at least 0), u_core.u_lane[0].u_fma_lane.req_addr[1]$_DFFE_PP_/Q to _90569_/GATE; 1 of 21479 endpoints miss, by 0.1602 ns in all
   SIGNOFF FAIL kfa_chip (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Its clock figures met every clock target: insertion 2.440 / 2.835 / 3.194 ns
and skew 0.754 ns at the slow corner (1.091 / 1.217 / 1.348 ns and 0.257 ns at
the fast one), clock power 9.46 mW at full load in the sign-off power check,
and clock slew 127.3 ps. Hold slack was +0.098 / +0.084 / +0.019 ns. The project
checks were stopped once the sign-off verdict was known.

The miss is on the enable path from the request address of lane 0 to the
group gate ``_90569_`` beside the registers it gates, through a path that the
ECO rounds repair against the flow's extraction with a margin of 0.05 ns. A
wider setup margin in the slow ECO rounds, which rebuilds every round, would
be the next step. Release 1.1 was therefore made from run full-5, which is
signed off, and commit f74861d returns the flow to that of run full-5.
