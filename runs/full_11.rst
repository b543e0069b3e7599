Run full-11: ordering mends in the descriptor ring and the frame decoder
========================================================================

Run full-11 laid out the RTL of commit 817e2ce, which mends two ordering
faults of release 1.3. Rejected descriptors moved the descriptor ring's write
pointer without taking a scoreboard entry, so the 32nd of them behind a
waiting pass overwrote that pass's slot. After a link reset, a descriptor
received whole that still waited for an entry could share one allocation
grant with the frame decoder, which then hung the receive path. The ring's
write pointer now moves on only when a descriptor takes an entry, the decoder
takes no frame while the fetch holds a descriptor, and the fetch has priority
at the allocation merge. The flow is that of release 1.3 (commit ee551aa).

The mend was laid out again rather than patched onto the frozen base layers
of release 1.3. It changes the next-state logic of three units, no tool here
computes a functional patch for spare cells, and a new run of the unchanged
flow takes about four hours. The base layers of release 1.3 are therefore not
carried on.

It was one ``make signoff THREADS=8`` in a fresh clone at 817e2ce with
``build/`` linked to an empty folder under ``/var/cache``, from 04:22 UTC.
Synthesis took 1 minute, placement 8, the tree 5, global routing 6, detailed
routing 43 and the eleven ECO rounds 112 minutes. The port hold stage, supply
connection, final report, seal ring and fill followed by 07:46.

Sign-off
--------

The first sign-off failed two groups:

.. code-block:: text

   FAIL  crossings    14 of 17 items passed, 135 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_mbist.running (core_clk) to u_core.u_spi.u_bist_running_sync.stage1_q (spi_sclk).
         fail synchroniser/u_core.u_mbist.hold: u_core.u_mbist.hold: matches no crossing that an earlier entry has not taken
   FAIL  parasitics   0 of 3 items passed, 218 s
         fail slow_1p08V_125C: 1 of 58370 loaded nets have no or partial parasitics (unrouted or open?): tie_sg13g2_tielo_164

The MBIST engine's ``hold`` and ``running`` registers are equal, and
synthesis keeps one of them. Release 1.3 kept ``hold``, and this netlist keeps
``running``, which is the register that the SPI status synchronizer reads.
Commit 7918029 names it in the ``[[crossing]]`` entry, and a second sign-off
run at that commit (07:50 to 08:22 UTC) passed crossings 17 of 17. It failed
parasitics alone:

.. code-block:: text

   SIGNOFF FAIL kfa_chip (not signed off): 27 passed; failed: parasitics; not applicable: lock, frozen, rebuilt, levels, faults, record

The net ``tie_sg13g2_tielo_164`` joins a tie cell to eight inputs of the
spare cluster ``spare_00`` at (375, 1232) um. Its wire is whole, LVS passed
27 of 27, and the detailed router reported no violation. The extractor,
however, left the tie cell's Metal2 run apart from the loads' runs, which meet
it at one point together with a via to a load pin:

.. code-block:: text

   *RES
   1 *83886:L_LO *60565:6 23.784
   2 *84249:A1 *60565:14 20.2728
   ...
   13 *60565:59 *120989:A2 20.2992

The extraction of the flow's own ECO rounds shows the same. The new wire
stage (``flow/open_nets.py``, ``flow/wire_repair.tcl``) finds such nets in the
extracted database and routes them again. A reroute of the net alone, and
with the 37 and 89 signal nets of the cells within 10 and 30 um, gave the
same wire, since the router draws it the same way in the same room. The
stage therefore blocks the straight runs of the old wire while it routes the
net again. In the run continued at commit 5d75f1e, every stage up to the port
hold stage was kept by its key, and the wire stage needed one pass:

.. code-block:: text

   wires: pass 1, 1 open nets
   wire repair: tie_sg13g2_tielo_164, 9 pins
   wire repair: 17 nets within 0 um to reroute
   wire repair: 4 runs of the old wires blocked
   wire repair: 0 rounds of antenna repair
   wires: pass 2, 0 open nets

The new wire has 28 paths against 25, and the net's extracted network
joins all nine pins.

Project checks
--------------

.. code-block:: text

   RESULT scan_shift PASS 8-chains-1261-to-1262-flops
   RESULT xprop PASS 0-unknown-of-19292
   RESULT power_ratios PASS idle-8.0%-partial-28.7%
   RESULT clock_gate_share PASS 95.1%
   RESULT clock_targets PASS power-8.97mW-skew-0.416ns-insertion-3.146ns
   RESULT utilization PASS 53.5%
   RESULT tie_cells FAIL 1684-cells-142-um
   RESULT spare_cells FAIL 86-clusters-1.72%
   RESULT decap_cells PASS 3875.0-pF-17340-um2-left
   RESULT pad_order PASS 0-edges-differ
   RESULT mbist_final PASS 5196-cycles-11-macros

``clock_targets`` first failed as unreadable, because the first sign-off run
was stopped before it wrote its report. Run again after the second sign-off
run, it passed. The ``core_clk`` insertion is 3.146 ns at the slow corner,
within 3.2 ns for the first time since run full-5, with a skew of 0.416 ns.
The six registers behind the unit gate of lane 0 alone, which set the
insertion in run full-10, came out on a nearer leaf of the tree builder in
this placement. The tree script is unchanged, so this is not a fix of the
cause named in run full-10.

Two targets that run full-10 met are missed:

.. code-block:: text

   tie_cells: net span median 48.5 um, 95th percentile 71.0 um, widest 141.6 um, limit 100 um
   tie_cells:   141.6 um  tie_spare_reach_8 net tie_spare_reach_net_8, 8 pins
   spare_cells: worst reach 218.8 um from wire28734 to spare_83, limit 200 um
   spare_cells: 3 cells out of reach

The reach step after the shift hold repair placed four clusters (run full-10:
six). Legalisation put two inverters of the one at (1637, 361) um about 85 um
north of its other cells, and the step shares one tie cell over the whole
cluster, so that tie net spans 141.6 um. The global-route repair, which runs
after the reach step, added the buffer ``wire28734`` at (1105, 559) um and two
more out of reach. Both stand in ``signoff/pending``. The next steps are the
60 um cut of the tie step for the reach clusters, after legalisation, and a
second reach step after the global-route repair.

The sign-off run at commit 5d75f1e, with ``--record`` and the locked limits
beside the clone, started at 09:21 UTC on the database of the wire stage:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  crossings    17 of 17 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 204 s
   PASS  slack        57 of 57 items passed, 209 s
   PASS  routing      6 of 6 items passed, 1027 s
   PASS  ir           2 of 2 items passed, 1171 s
   PASS  drc          3 of 3 items passed, 1457 s
   PASS  lvs          27 of 27 items passed, 1542 s
   SIGNOFF PASS kfa_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before and after
----------------

The cell counts are those of the port hold stage's database. The power, IR
and hand-off reports of this run are in ``runs/release_1_4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run full-10
     - Run full-11
   * - Spare cells (count, area)
     - 1,038, 0.0161 mm2 (83 clusters)
     - 1,074, 0.0166 mm2 (86 clusters)
   * - Decap cells
     - 115,920, 1.4007 mm2
     - 115,815, 1.3987 mm2
   * - Tie cells
     - 1,641, 0.0119 mm2
     - 1,684, 0.0122 mm2
   * - Clock tree buffers and delay cells, clock gates
     - 2,531 (0.0348 mm2), 321
     - 2,392 (0.0337 mm2), 317
   * - Hold delay cells
     - 365, 0.0060 mm2
     - 487, 0.0080 mm2
   * - Repair buffers
     - 5,697, 0.0512 mm2
     - 5,865, 0.0538 mm2
   * - Flops and logic
     - 10,118 and 37,364, 0.970 mm2
     - 10,118 and 37,070, 0.963 mm2
   * - Utilization (sign-off), placed cells
     - 53.6%, 62,010
     - 53.5%, 62,000
   * - Routed wire, router violations
     - 4.19 m, 0
     - 4.24 m, 0
   * - Slack func and mbist, setup slow / typical / fast
     - +0.067 / +2.921 / +3.734 ns
     - +0.056 / +2.902 / +3.668 ns
   * - Slack func and mbist, hold slow / typical / fast
     - +0.132 / +0.096 / +0.051 ns
     - +0.094 / +0.067 / +0.050 ns
   * - Slack shift, setup slow / hold fast
     - +7.785 / +0.051 ns
     - +8.288 / +0.050 ns
   * - ``core_clk`` slow: insertion min / mean / max, skew
     - 2.757 / 2.961 / 3.238 ns, 0.481 ns
     - 2.730 / 2.923 / 3.146 ns, 0.416 ns
   * - ``core_clk`` fast: insertion min / mean / max, skew
     - 1.184 / 1.272 / 1.373 ns, 0.189 ns
     - 1.195 / 1.252 / 1.326 ns, 0.131 ns
   * - ``link_rx_clk`` slow / fast: max insertion, skew
     - 3.030 ns, 0.902 ns / 1.271 ns, 0.374 ns
     - 3.047 ns, 0.937 ns / 1.257 ns, 0.386 ns
   * - Clock network power, sign-off power check
     - 9.18 mW
     - 8.97 mW
   * - Clock slew at register pins, typical
     - 141.6 ps
     - 132.8 ps
   * - Power at full load, sign-off power check
     - 53.6 mW
     - 53.5 mW
   * - Static IR drop VDD / VSS, sign-off
     - 0.19% / 0.23%
     - 0.18% / 0.23%
   * - Widest tie net, worst spare reach
     - 93.8 um, 179.4 um
     - 141.6 um, 218.8 um
