Run full-12: spare reach and tie spans on the routed database
=============================================================

Run full-12 continues run full-11 with a new reach stage after the port hold
stage. Run full-11 passed the sign-off command but missed two targets of the
project's own checks. Legalisation pulled two inverters of a spare cluster
about 85 um from the rest, so that cluster's tie net spanned 141.6 um against
100 um. The global-route repair, which runs after the reach step of the tree
stage, added three buffers up to 218.8 um from a cluster centre against
200 um.

Both come from cells that move or arrive after the step that covers them, so
the fix is a stage that measures both again at the end of the repairs
(``flow/reach_repair.tcl``, commit b6a2e62). It gives every core cell more
than 185 um from a cluster centre a floor cluster, as the reach step does,
and cuts every tie net wider than 90 um into groups within 60 um, each with a
tie cell of its own. The new and moved cells are legalised with the nearest
decap cells removed to make room, and their nets are routed as in an ECO
round. The RTL is that of commit 817e2ce, as in run full-11.

The run was ``make layout THREADS=8`` in the main checkout, with ``build/``
linked to a copy of run full-11's build folder. Every stage up to the port
hold stage was kept by its key, so the placement, tree, routing and the eleven
ECO rounds are those of run full-11. The reach stage, the wire stage, the
final report, seal ring and fill took about 25 minutes. The first start
stopped in the reach stage on a spare gate's ``dont_touch``:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term B of dont_touch instance spare_84_nand2_2_1

The stage now clears ``dont_touch`` on a spare gate while it moves the gate's
input to a new tie net, and sets it again. The second start ran through:

.. code-block:: text

   reach: 3 core cells more than 185 um from the centre of 86 clusters
   reach: 5 tie nets wider than 90 um
   reach: cluster spare_86 at 1055.3 633.1 um for 3 cells, first wire28735 at 205.2 um
   reach: 1 clusters and 4 tie cells added, 23 decap cells removed
   reach: tie net tie_spare_reach_net_8 cut into 2 groups
   reach: 5 tie nets cut, 5 tie cells added, 10 decap cells removed
   reach: 41 nets to reroute
   reach: after the repair, 0 core cells out of reach of 87 clusters, 0 tie nets wider than 90 um
   wires: pass 1, 1 open nets
   wire repair: tie_sg13g2_tielo_164, 9 pins
   wires: pass 2, 0 open nets

The detailed router ended the reach stage with no violation, in 8 minutes
40 seconds. The wire stage again found ``tie_sg13g2_tielo_164`` open in the
extraction, as in run full-11, and mended it in one pass. Of the five tie
nets, four were cut into nine groups, and the fifth (``tie_sg13g2_tielo_2``,
93.8 um, four pins at the receive FIFO) kept its pins with its tie cell moved
to their centre.

Sign-off
--------

``make signoff THREADS=8`` at the same commit, with the locked limits beside
the checkout, from 12:10 to 13:20 UTC:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  parasitics   3 of 3 items passed, 265 s
   PASS  slack        57 of 57 items passed, 271 s
   PASS  power        5 of 5 items passed, 686 s
   PASS  routing      6 of 6 items passed, 1051 s
   PASS  ir           2 of 2 items passed, 1202 s
   PASS  lvs          27 of 27 items passed, 1798 s
   PASS  drc          3 of 3 items passed, 2023 s
   SIGNOFF PASS kfa_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   RESULT scan_shift PASS 8-chains-1261-to-1262-flops
   RESULT xprop PASS 0-unknown-of-19292
   RESULT clock_targets PASS power-8.97mW-skew-0.416ns-insertion-3.146ns
   RESULT decap_cells PASS 3873.8-pF-17484-um2-left
   RESULT pad_order PASS 0-edges-differ
   RESULT mbist_final PASS 5196-cycles-11-macros
   RESULT clock_gate_share PASS 95.1%
   RESULT power_ratios PASS idle-8.0%-partial-28.7%
   RESULT spare_cells PASS 87-clusters-1.74%
   RESULT tie_cells PASS 1693-cells-89-um
   RESULT utilization PASS 53.5%

All eleven project checks pass, and ``make signoff`` ended without error. The
worst setup path moved by 1 ps, and hold is unchanged:

.. code-block:: text

   setup/func/slow_1p08V_125C pass 0.055369 ns, u_core.u_lane[0].u_fma_lane.req_valid$_DFFE_PN0P_/Q to u_core.u_link_tx.reserved_q[8]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C pass 0.050369 ns, u_core.u_lane[0].u_fma_lane.u_fma.s1_tag[9]$_DFFE_PP_/Q to u_core.u_xbar.u_bank_port[3].request_wdata[17]$_DFFE_PP_/SCD
   drop/VDD pass 0.17858 % (at most 1.6), 2.14 mV at clkbuf_1_1_0_clock_gate_driver_2_net (1687.16, 1061.73)
   drop/VSS pass 0.22783 % (at most 1.6), 2.73 mV at clkbuf_2_0_0_clock_gate_driver_1_net (2200.08, 1020.21)

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run full-11
     - Run full-12
   * - Spare cells (count, area)
     - 1,074, 0.0166 mm2 (86 clusters, 1.72%)
     - 1,086, 0.0168 mm2 (87 clusters, 1.74%)
   * - Tie cells
     - 1,684, 0.0122 mm2
     - 1,693, 0.0123 mm2
   * - Decap cells, capacitance
     - 115,815, 3,875.0 pF
     - 115,782, 3,873.8 pF
   * - Utilization (sign-off), placed cells
     - 53.5%, 62,000
     - 53.5%, 62,021
   * - Routed wire, router violations
     - 4.24 m, 0
     - 4.24 m, 0
   * - Slack func and mbist, setup slow / typical / fast
     - +0.056 / +2.902 / +3.668 ns
     - +0.055 / +2.902 / +3.669 ns
   * - Slack func and mbist, hold slow / typical / fast
     - +0.094 / +0.067 / +0.050 ns
     - +0.094 / +0.067 / +0.050 ns
   * - Slack shift, setup slow / hold fast
     - +8.288 / +0.050 ns
     - +8.288 / +0.050 ns
   * - Clock network power, clock slew (typical)
     - 8.97 mW, 132.8 ps
     - 8.97 mW, 132.8 ps
   * - Power at full load, sign-off power check
     - 53.5 mW
     - 53.5 mW
   * - Static IR drop VDD / VSS, sign-off
     - 0.18% / 0.23%
     - 0.18% / 0.23%
   * - Widest tie net (median)
     - 141.6 um (48.5 um)
     - 89.2 um (48.2 um)
   * - Worst spare reach, cells out of reach
     - 218.8 um, 3
     - 177.1 um, 0

The stage took 33 decap cells out (1.2 pF), which widens the decap shortfall
against the estimated need by that much. The reach step of the tree stage
still runs as before, and the new stage mends only what happens after it.
