Run full-10: release 1.3, spare reach, short tie nets, ungated tree
===================================================================

Run full-10 rebuilt the layout of release 1.3 to close three project targets
that run full-9 missed: the reach of the spare clusters, one tie net over
100 um and the ``core_clk`` insertion delay. It was one ``make signoff
THREADS=8`` in a fresh clone with ``build/`` linked to an empty folder under
``/var/cache``, started at commit 33ea174 and continued at later commits as
below. A stage was kept only where ``flow/stage_keys.py`` found the content of
its inputs unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Commit
     - Time (UTC)
     - What happened
   * - 33ea174
     - 15:17 to 15:26
     - Stopped in global placement. The tie step read ``MACRO_PLACE_HALO``,
       which the placement stage does not have in its environment.
   * - c51d1f6
     - 15:27 to 18:29
     - Synthesis to the last ECO round, then the sign-off command. Its
       ``slack`` group failed on output hold at the fast corner (below), so
       the run was stopped.
   * - 0c2be9b
     - 18:40 to 18:43
     - The new port hold stage stopped on an output whose path has no select
       delay chain.
   * - ee551aa
     - 18:47 to 19:50
     - Every stage up to the ECO kept by its key, then the port hold stage,
       supply connection, final report, seal ring and fill, the sign-off
       command with ``--record`` and the project checks.

The sign-off command passed:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 721 s
   PASS  clocks       21 of 21 items passed, 885 s
   PASS  ir           2 of 2 items passed, 968 s
   PASS  lvs          27 of 27 items passed, 1115 s
   PASS  drc          3 of 3 items passed, 1292 s
   PASS  routing      6 of 6 items passed, 1757 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kfa_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every project check passed except ``clock_targets``:

.. code-block:: text

   RESULT scan_shift PASS 8-chains-1261-to-1262-flops
   RESULT xprop PASS 0-unknown-of-19292
   RESULT power_ratios PASS idle-7.8%-partial-28.6%
   RESULT clock_gate_share PASS 95.2%
   RESULT clock_targets FAIL power-9.18mW-skew-0.481ns-insertion-3.238ns
   RESULT utilization PASS 53.6%
   RESULT tie_cells PASS 1641-cells-94-um
   RESULT spare_cells PASS 83-clusters-1.66%
   RESULT decap_cells PASS 3880.8-pF-11404-um2-left
   RESULT pad_order PASS 0-edges-differ
   RESULT mbist_final PASS 5196-cycles-11-macros

Spares and their reach
----------------------

The spare step now counts the control clusters in the floor, since they hold
the floor mix, tries the lattice at eighteen offsets and drops lattice
clusters that others have made redundant. On this run's global placement it
placed 70 floor and 7 control clusters (full-9: 71 and 7):

.. code-block:: text

   spare: lattice offset 57 113 um, 62 clusters on the lattice, 9 added, 1 dropped
   spare: 77 clusters, 966 cells, 15000 um2, 2058 inputs tied

After the scan shift hold repair, the new reach step found the cells that the
tree and timing repair had added out of reach, the same kinds and places as
in run full-9, and gave them six clusters:

.. code-block:: text

   spare: 22 of 57770 core cells more than 185 um from a cluster
   spare: reach cluster at 1080.7 357.2 um for 9 cells, first hold28091
   spare: reach cluster at 530.9 761.7 um for 8 cells, first wire24927
   spare: reach cluster at 654.5 376.1 um for 2 cells, first hold28227
   spare: reach cluster at 1845.8 1850.3 um for 1 cells, first hold28323
   spare: reach cluster at 1369.2 1850.3 um for 1 cells, first hold28317
   spare: reach cluster at 1300.1 357.2 um for 1 cells, first hold28073
   spare: 6 reach clusters added, 24 tie cells

The check on the final database:

.. code-block:: text

   spare_cells: 83 clusters, 76 floor, 7 control, 0 with another mix
   spare_cells: worst reach 179.4 um from clock_group_84_0_4 to spare_54, limit 200 um
   spare_cells: 0 cells out of reach
   spare_cells: spare area 16066.5 um2, 1.66% of 970512 um2 of flops and logic, accepted 1.2 to 1.8%

Two earlier trials of the step on run full-9's global placement are not in
the flow. Sampling the macro pins and the pad inputs as places to reach
needed 89 clusters (1.77%) and still left six cells of run full-9 at the
receive FIFO's pins out of reach, since hold cells there spread about 100 um
from the pins. Sampling every free row needed 103 clusters (2.02%). The reach
step after the tree covers the cells where they land, for six clusters.

Tie nets
--------

Pins at a macro, or within 20 um of its halo, are now cut to 60 um. The
widest net is 93.8 um, a tielo net of four pins at the receive FIFO:

.. code-block:: text

   tie: 1422 pins of sg13g2_tiehi at a macro, cut to 60 um
   tie: 691 pins of sg13g2_tielo at a macro, cut to 60 um
   tie_cells: net span median 50.2 um, 95th percentile 71.4 um, widest 93.8 um, limit 100 um

Insertion, the fifth attempt
----------------------------

The 190 ungated registers now hang on a tree built by ``flow/clock_tree.tcl``
(44 buffers, leaves within 100 um) in place of the tree builder's H-tree,
whose leaves stood up to 1,370 um from them in run full-9. They arrive by
3.084 ns, against 3.242 ns. The skew fell from 0.616 to 0.481 ns and the clock
power from 9.63 to 9.18 mW. The insertion target is still missed by 38 ps:

.. code-block:: text

   0 gates     190  min 2.870  mean 2.965  max 3.084
   1 gates     908  min 2.757  mean 2.962  max 3.238  (max u_core.u_lane[0].u_fma_lane.store_used[0])
   2 gates    8618  min 2.768  mean 2.960  max 3.120

The latest register is one of six registers behind the unit gate of lane 0
alone. The tree builder hung them on the leaf
``clkbuf_2_1__f_clock_gate_driver_1_net_regs`` at (1051, 1226) um, about
600 um from them, and the ECO's clock round put ``eco_clock_split_0`` beside
them, which sets the insertion. This is the fault that the ungated tree
removed, now in the unit trees: the tree builder's H-tree takes the few
registers of a unit net that sit behind no group gate. Building their leaves
in the tree script as well is the next step. At the tree stage the estimate
was 3.029 to 3.233 ns.

Output hold at the link transmit pads
-------------------------------------

The first sign-off of this run failed:

.. code-block:: text

   fail output_hold/func/fast_1p32V_m40C: -0.032957 ns (at least 0), link_rx_clk to link_tx_data[6]; 4 of 11 endpoints miss, by 0.1033 ns in all

Every ECO round from the second on read the miss (worst hold slack -0.03 ns
at the fast corner), but the resizer reported no hold violation, since the
check is against the forwarded clock, and the ECO's delay cells skip ports.
Repair buffers on the forwarded clock's path (``rebuffer27954`` and
``rebuffer27955``) had moved its edge later than in run full-9. The new
stage ``flow/port_hold.tcl`` runs after the ECO rounds on the extracted fast
corner and puts one sg13g2_dlygate4sd3_1 right after the transmit mux of each
output within the 50 ps margin, where both the select path and the transmit
register's path pass:

.. code-block:: text

   port hold: link_tx_data[6] at -0.033 ns, delay at u_scan_mux_6/A0
   port hold: link_tx_frame at -0.029 ns, delay at u_pad_link_tx_frame/c2p
   port hold: link_tx_data[5] at -0.028 ns, delay at u_scan_mux_5/A0
   port hold: link_tx_data[3] at -0.014 ns, delay at u_scan_mux_3/A0
   port hold: 7 delay cells behind 7 transmit muxes
   port hold: 13 decap cells removed

Output hold is now +0.052 ns at the fast corner, and output setup is
+1.441 ns at the slow corner.

Before and after
----------------

Routing: the global route after the tree had no overflow, with 32.2%, 34.2%,
11.6% and 11.4% of Metal2 to Metal5 and 5.41 m of wire. Detailed routing took
48 minutes and the eleven ECO rounds about 100 minutes. The ECO rounds took
out 78 decap cells and the port hold stage 13. The placed design was not
timed at the slow corner in this run (``make stage-timing`` was not run).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run full-9
     - Run full-10
   * - Spare cells (count, area)
     - 978, 0.0152 mm2 (78 clusters)
     - 1,038, 0.0161 mm2 (83 clusters)
   * - Decap cells
     - 116,078, 1.4028 mm2
     - 115,920, 1.4007 mm2
   * - Fill cells
     - 36,946, 0.1017 mm2
     - 36,992, 0.1018 mm2
   * - Tie cells
     - 1,508, 0.0109 mm2
     - 1,641, 0.0119 mm2
   * - Clock tree buffers and delay cells, clock gates
     - 2,324 (0.0332 mm2), 321
     - 2,531 (0.0348 mm2), 321
   * - Hold delay cells
     - 449, 0.0073 mm2
     - 365, 0.0060 mm2
   * - Repair buffers
     - 5,693, 0.0511 mm2
     - 5,697, 0.0512 mm2
   * - Antenna diodes
     - 2,944, 0.0160 mm2
     - 2,935, 0.0160 mm2
   * - Flops and logic
     - 10,118 and 37,366, 0.970 mm2
     - 10,118 and 37,364, 0.970 mm2
   * - Standard cells counted for utilization, utilization
     - 61,701, 1.114 mm2, 53.5%
     - 62,010, 1.116 mm2, 53.6%
   * - Global route overflow, wire length (global route; routed)
     - none, 5.42 m; 4.20 m
     - none, 5.41 m; 4.19 m
   * - Decoupling capacitance placed against the need
     - 3.89 nF against 4.33 nF (0.91 nF short region by region)
     - 3.88 nF against 4.33 nF (0.91 nF short region by region)
   * - Widest tie net (half perimeter)
     - 106.9 um (1 net over 100 um)
     - 93.8 um
   * - Worst reach from a cell to a spare cluster
     - 307.8 um (24 cells over 200 um)
     - 179.4 um
   * - Clock network power, sign-off power check
     - 9.63 mW
     - 9.18 mW
   * - ``core_clk`` slow: insertion min / mean / max, skew
     - 2.625 / 2.912 / 3.242 ns, 0.616 ns
     - 2.757 / 2.961 / 3.238 ns, 0.481 ns
   * - ``core_clk`` fast: insertion min / mean / max, skew
     - 1.121 / 1.254 / 1.345 ns, 0.223 ns
     - 1.184 / 1.272 / 1.373 ns, 0.189 ns
   * - ``link_rx_clk`` slow / fast: max insertion, skew
     - 3.041 ns, 0.922 ns / 1.272 ns, 0.382 ns
     - 3.030 ns, 0.902 ns / 1.271 ns, 0.374 ns
   * - ``spi_sclk`` slow / fast: max insertion, skew
     - 2.482 ns, 0.835 ns / 1.007 ns, 0.347 ns
     - 2.401 ns, 0.822 ns / 0.974 ns, 0.341 ns
   * - Clock slew at register pins, typical
     - 137.6 ps
     - 141.6 ps
   * - Standard cells, full / partial / idle, ``power_ratios``
     - 42.4 / 12.6 / 3.96 mW
     - 42.0 / 12.0 / 3.28 mW
   * - Idle and partial load against full load
     - 9.3% and 29.7%
     - 7.8% and 28.6%
   * - Chip at full load, sign-off power check
     - 54.1 mW
     - 53.6 mW
   * - Setup slack func and mbist, slow / typ / fast
     - +0.055 / +3.137 / +3.865 ns
     - +0.067 / +2.921 / +3.734 ns
   * - Hold slack func and mbist, slow / typ / fast
     - +0.120 / +0.097 / +0.050 ns
     - +0.132 / +0.096 / +0.051 ns
   * - Setup and hold slack shift, slow / typ / fast
     - +7.780 / +8.235 / +8.457 ns, +0.120 / +0.097 / +0.050 ns
     - +7.785 / +8.257 / +8.481 ns, +0.132 / +0.096 / +0.051 ns
   * - Static IR drop at full load, sign-off, VDD / VSS
     - 0.20% / 0.23%
     - 0.19% / 0.23%
   * - Verdict
     - SIGNOFF PASS (28); ``clock_targets``, ``spare_cells`` and
       ``tie_cells`` fail
     - SIGNOFF PASS (28); ``clock_targets`` fails

The setup slack at the typical and fast corners is the worst of every check
in the group, which here is the link transmit output setup (+2.921 and
+3.734 ns) after the port hold stage, where in run full-9 it was a register
path. Idle power of the standard cells fell by 0.68 mW, all of it in the
clock network group of the power report (2.67 to 1.99 mW), as the ungated
tree replaced the tree builder's H-tree across the whole core. The power
reports of the three workloads (``make power-reports``) give the chip 61.6,
21.2 and 11.2 mW at full load, partial load and idle (run full-9: 62.1, 21.8
and 11.9 mW).

Figures that rest on the SRAMs' abstract views (clock pins, power) use the
kit's slow, typical and fast Liberty, and the SRAM power its typical view.
The decap need is an estimate, since no dynamic drop is simulated.
