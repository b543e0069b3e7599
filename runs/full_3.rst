Full pass 3
===========

Run full-3 took the frozen RTL (commit f1998d6) through the whole flow again,
on the outline measured at RTL freeze (die 3200 x 2380 um, core 2490 x 1670
um), with the fixes that run full-2 called for. It ran on 8 threads, and
synthesis was kept from run full-2 because its inputs had not changed.

.. list-table::
   :header-rows: 1

   * - Change (commit)
     - Cause in run full-2
   * - Die 3200 x 2380 um, core 355 to 2025 um high (0ec69ed)
     - Utilization 60.0% against 53%
   * - Ring feeds skip a via where the grid has one, and a strap that passes
       another shape of its layer closer than 2.5 um (0ec69ed)
     - TV2.a 55, TV2.b 40, TM2.b 2 and TM1.b 1 markers
   * - ``test_mode`` buffered after the tree, one buffer at the pad and one at
       the far loads (0ec69ed)
     - Slew 1.658 ns at ``u_pad_test_mode/p2c`` against 1.2
   * - Leaf clusters of the tree within 100 um (0ec69ed)
     - Clock slew 276 ps on a leaf 1.4 mm wide
   * - Each ECO round repairs antennas after its detailed route, and the slow
       rounds repair slew and capacitance (0ec69ed, bd8fad2)
     - 5 antenna nets, SRAM pin slew and capacitance
   * - The slow setup round turns the flow's hold cells on paths within the
       margin into buffers first (bd8fad2)
     - Setup -0.025 ns through 1.7 ns of hold delay cells
   * - A fourth ECO round, hold in shift at the slow corner (0ec69ed)
     - Hold -0.014 ns in shift at the slow corner

Flow to the fourth ECO round
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 46% of the core, slow corner with ideal clocks: core_clk +0.65 ns,
       link_tx outputs -0.80 ns (forwarded clock without latency), hold
       -0.48 ns at SRAM inputs before the tree
   * - Clock tree and repair
     - 1 tree buffer cloned to the fanout limit, ``test_mode`` buffered
       (10 far loads, 1 near), 1,426 hold buffers
   * - Global route
     - no overflow (Metal2 30.6%, Metal3 32.0%), 2,722 antenna diodes at SRAM
       pins, antenna repair from 222 nets to none in 7 passes
   * - Detailed route
     - 28 minutes, no violation left
   * - ECO round 1, setup and hold, func, slow
     - setup +0.16 ns before repair, 4 hold buffers, 22 buffers for slew and
       capacitance, 102 nets rerouted, 1 round of antenna repair
   * - ECO round 2, hold, func, fast
     - 6 hold buffers, 185 nets rerouted, 1 round of antenna repair
   * - ECO rounds 3 and 4, hold, shift, fast and slow
     - 6 hold buffers, 35 nets rerouted each
   * - Final database
     - 69,659 cells, 1.292 mm2 of cells and 0.880 mm2 of SRAM, 52.3% of the
       core

The slow setup round found no path within its margin, so no hold cell was
turned into a buffer. With the taller core, the descriptor fetch and the
scoreboard sit closer together and the path of run full-2 has 0.16 ns to
spare.

Sign-off after the fourth ECO round
-----------------------------------

``signoff run signoff/kfa_chip.toml -j 8 --record`` ran every check in 32
minutes on the sealed GDS, and ``make project-checks`` ran beside it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - func
     - +0.162 / +3.009 / +3.531
     - +0.148 / +0.089 / +0.034
   * - mbist
     - +0.162 / +3.009 / +3.531
     - +0.148 / +0.089 / +0.034
   * - shift
     - +7.663 / +8.206 / +8.454
     - +0.148 / +0.089 / +0.034

Every check passed except clocks and the rows of ``signoff/pending`` that
named run full-2's misses (antenna, electrical, slack, drc and record), which
failed only because nothing was left under them. DRC passed the kit's main
rules and density (591 rules, no marker) and LVS passed (27 of 27 items).
Static IR drop at the full-load workload was 0.23% on VDD and 0.31% on VSS
(limit 1.6%). Power at full load was 66.0 mW at the typical corner, of which
17.9 mW is in the pads, 22.0 mW in the clock network and 1.1 mW in the SRAMs.
The run wrote ``runs/signoff.csv``.

The clocks check failed two items.

.. list-table::
   :header-rows: 1

   * - Tool's line
     - Cause, and what follows
   * - ``slew/func/typ_1p20V_25C: 186.52 ps (at most 150),
       u_core.u_link_rx.u_fifo.write_pointer_synced_q[7]$_DFF_PN0_/CLK; 11
       of 10091 pins over``
     - The bound on leaf diameter did not reach the tree's upper levels,
       which still drive a few FIFO synchronizers 0.9 to 1.3 mm away. ECO
       round 5 splits such leaves.
   * - ``port_skew/func/slow_1p08V_125C/link_rx_clk: 0.80801 ns (at most
       0.6), u_core.u_link_tx.rise_data_q[3]$_DFF_NN0_/CLK at 3.209, mean
       2.401; 2 of 13 port registers over``
     - The transmit port's falling-edge launch flops take the falling edge of
       ``link_rx_clk``, which the input pad passes in 0.95 ns against 0.22 ns
       for the rising edge. They are listed under ``[[timing.offset]]`` like
       the receive port's falling-edge flops.

The project checks passed on the final netlist and database: scan_shift (8
chains of 1,261 or 1,262 flops), xprop (0 unknown of 19,292 samples),
power_ratios (idle 9.6%, partial 31.5%), clock_gate_share (96.1%),
utilization (52.3%), pad_order and mbist_final (5,196 cycles, 11 macros).

Clock ECO and final sign-off
----------------------------

ECO rounds 5 to 7 ran on the database of round 4 with the ECO of commit
c89f41a (round 5 splits slow clock leaves, and the ECO reroutes touched clock
nets too). A clean ``make`` runs all seven rounds with that commit's ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ECO round 5, clock, func, slow
     - 7 leaves with a register clock pin slower than 0.15 ns, 10 buffers
       beside 26 distant clock pins, 86 nets rerouted, 1 round of antenna
       repair
   * - ECO round 6, hold, func, fast
     - 2 nets rerouted
   * - ECO round 7, hold, shift, fast
     - no change
   * - Final database
     - 69,671 cells, 1.292 mm2 of cells, 52.3% of the core

``signoff run signoff/kfa_chip.toml -j 8`` then ran every check on the sealed
GDS with an empty pending list, and ``make project-checks`` ran beside it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - func
     - +0.161 / +3.009 / +3.531
     - +0.148 / +0.089 / +0.034
   * - mbist
     - +0.161 / +3.009 / +3.531
     - +0.148 / +0.089 / +0.034
   * - shift
     - +7.663 / +8.206 / +8.454
     - +0.148 / +0.089 / +0.034

The run ended ``SIGNOFF PASS kfa_chip: 30 passed; not applicable: frozen,
rebuilt, levels, faults``. Its main lines:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 429 s
   PASS  clocks       21 of 21 items passed, 683 s
   PASS  drc          3 of 3 items passed, 1549 s
   PASS  record       19 of 19 items passed, 0 s
   slew/func/typ_1p20V_25C 126.55 ps (at most 150), u_core.u_link_tx.u_fifo.read_gray_sync[0].u_sync.stage1_q$_DFF_PN0_/CLK; 0 of 10091 pins over
   drop/VDD 0.23342 % (at most 1.6), 2.8 mV at clkbuf_1_0_2_core_clk_p2c (1381.2, 1265.79)
   drop/VSS 0.31083 % (at most 1.6), 3.73 mV at clkbuf_1_0_2_core_clk_p2c_regs (1846.8, 1293.15)
   top/kfa_chip compared 562247 instances, 67204 nets and 40 ports

The worst setup path at the slow corner runs between the two lanes' request
address registers, through 19 cells of request logic:

.. code-block:: text

   Startpoint: u_core.u_lane[0].u_fma_lane.req_addr[1]$_DFFE_PP_
   Endpoint: u_core.u_lane[1].u_fma_lane.req_addr[2]$_DFFE_PP_
     3.7607 ^ u_core.u_lane[0].u_fma_lane.req_addr[1]$_DFFE_PP_/CLK
    11.1015 ^ u_core.u_lane[1].u_fma_lane.req_addr[2]$_DFFE_PP_/D
    11.8093 ^ u_core.u_lane[1].u_fma_lane.req_addr[2]$_DFFE_PP_/CLK
    11.2623   data required time
     0.1608   slack (MET)

The record check compared the run's figures with ``runs/signoff.csv``, which
the sign-off after round 4 wrote, and all 19 lie within 2%. Power at full load
was 66.1 mW at the typical corner (17.9 mW in the pads). The kit's extra DRC
rules were not run (``decks.extra_rules = false``, which the command allows
over 10,000 cells), and 940 markers where the kit's bond pads meet their I/O
cells are noted by the command and not counted. The project checks passed
with the same figures as after round 4. ``make handoff`` then wrote the views
of this database, and its timing sessions read setup +0.16 ns (slow) and hold
+0.03 ns (fast), as sign-off did.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run full-2
     - Run full-3
   * - Worst setup (ns)
     - -0.025
     - +0.161
   * - Worst hold (ns)
     - -0.014
     - +0.034
   * - Clock slew at the typical corner (ps)
     - 276
     - 127
   * - DRC markers
     - 98
     - 0
   * - Antenna nets
     - 5
     - 0
   * - Utilization
     - 60.0%
     - 52.3%
   * - Full-load power (mW)
     - 68.2
     - 66.1
