Full pass 4
===========

Run full-4 is the clean run of the signed-off design: one ``make signoff
THREADS=8`` in a fresh clone with an empty ``build/`` folder, from the frozen
RTL (commit f1998d6) through synthesis, floorplan, placement, scan, clock tree,
routing, all seven ECO rounds with the committed ECO script, the final report,
seal ring and fill, to ``signoff run signoff/kfa_chip.toml -j 8 --record`` and
``make project-checks``. Every tool ran on 8 threads.

The clone was made at commit dd4ccf2. During ECO round 3 its checkout was
advanced to commit faafb96, which changes the fill script and adds scripts
outside the layout flow. The stage keys of synthesis to ECO round 2, which had
been written by then, are equal at both commits, and no later stage had
started, so every stage ran from the content of faafb96. The seal ring and
fill stage and the sign-off ran at faafb96.

The run gives the same database as run full-3: the synthesis, placement,
clock tree, global route and clock report logs agree line by line, and every
sign-off figure of the two runs is equal. Only the fill differs, because the
fill script now drops 501 fill tiles that stood closer to another tile than
the kit's filler space (see Fill below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 1 min
     - 56,210 cells, 10,091 flops
   * - Floorplan, pad ring, macros, grid
     - 0.2 min
     -
   * - Placement and scan stitching
     - 4 min
     - 8 chains of 1,261 or 1,262 flops
   * - Clock tree, repair, hold in shift
     - 2 min
     - 1,426 hold buffers and 9 setup buffers, then 84 hold buffers in
       shift (worst shift hold +0.05 ns at the slow corner)
   * - Global route
     - 4.5 min
     - no overflow, antenna repair from 222 nets to none in 7 passes
   * - Detailed route and fill cells
     - 24.6 min
     - no violation left
   * - ECO round 1, setup and hold, func, slow
     - 16.7 min
     - setup +0.16 ns, 102 nets rerouted, 1 round of antenna repair
   * - ECO round 2, hold, func, fast
     - 16.5 min
     - 185 nets rerouted, 1 round of antenna repair
   * - ECO round 3, hold, shift, fast
     - 9.4 min
     - 35 nets rerouted
   * - ECO round 4, hold, shift, slow
     - 10.1 min
     - no change
   * - ECO round 5, clock, func, slow
     - 17.2 min
     - 7 leaves with a slow edge, 10 buffers beside 26 distant clock pins,
       86 nets rerouted, 1 round of antenna repair
   * - ECO round 6, hold, func, fast
     - 10.4 min
     - 2 nets rerouted
   * - ECO round 7, hold, shift, fast
     - 11.3 min
     - no change
   * - Supply connections, final report, GDS
     - 5 min
     - 69,671 cells, 1.292 mm2 of cells, 52.3% of the core
   * - Seal ring and fill
     - 5 min
     - 501 fill tiles dropped for the filler space
   * - Sign-off
     - 34.7 min
     - SIGNOFF PASS
   * - Project checks
     - 24 min
     - all pass

The whole run took 3 h 17 min from 07:29 to 10:47 (UTC).

Sign-off
--------

The command ended with these lines:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 443 s
   PASS  clocks       21 of 21 items passed, 508 s
   PASS  ir           2 of 2 items passed, 764 s
   PASS  drc          3 of 3 items passed, 1707 s
   PASS  lvs          27 of 27 items passed, 2082 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kfa_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   die_area_um2 7.616e+06 (at most 7.616e+06)
   drop/VDD 0.23342 % (at most 1.6), 2.8 mV at clkbuf_1_0_2_core_clk_p2c (1381.2, 1265.79)
   drop/VSS 0.31083 % (at most 1.6), 3.73 mV at clkbuf_1_0_2_core_clk_p2c_regs (1846.8, 1293.15)
   slew/func/typ_1p20V_25C 126.55 ps (at most 150); 0 of 10091 pins over
   deck ran 591 KLayout rules, density
   top/kfa_chip compared 562247 instances, 67204 nets and 40 ports

The lock check was not applicable in the clone, which has no locked limits
beside it to compare with. The limits themselves are the repository's copy,
which the release run compared (``runs/release_1_0.rst``). The record check
wrote ``runs/signoff.csv`` and compared nothing, as a recording run does.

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

The worst setup path (func and mbist, slow) runs from
``u_core.u_lane[0].u_fma_lane.req_addr[1]`` to
``u_core.u_lane[1].u_fma_lane.req_addr[2]`` through 19 cells of request logic,
with +0.161 ns. The worst hold path (every mode, fast) runs from
``u_core.u_pass_seq.retire`` to the scan data input of
``u_core.u_pass_seq.addr_gen.staged_scalar_addr[2]``, with +0.034 ns. Power at
full load in the command's own workload was 66.1 mW at the typical corner, of
which 17.9 mW is in the pads, 22.0 mW in the clock network and 1.1 mW in the
SRAMs.

The project checks passed on the final netlist and database:

.. code-block:: text

   RESULT scan_shift PASS 8-chains-1261-to-1262-flops
   RESULT xprop PASS 0-unknown-of-19292
   RESULT power_ratios PASS idle-9.6%-partial-31.5%
   RESULT clock_gate_share PASS 96.1%
   RESULT utilization PASS 52.3%
   RESULT pad_order PASS 0-edges-differ
   RESULT mbist_final PASS 5196-cycles-11-macros

Clocks
------

``make clock-report`` on the routed database, with parasitics extracted at
each corner:

.. code-block:: text

   slow core_clk insertion 2.161/3.639/4.324 ns skew 2.163 ns levels 8-19 buffers 3484 gates 244 registers 9716 SRAM pins 11
   slow link_rx_clk insertion 2.432/2.551/3.433 ns skew 1.002 ns levels 11-15 buffers 152 gates 8 registers 309 SRAM pins 2
   slow spi_sclk insertion 1.518/1.983/2.325 ns skew 0.807 ns levels 5-6 buffers 56 gates 3 registers 66 SRAM pins 0
   fast core_clk insertion 0.940/1.550/1.824 ns skew 0.884 ns levels 8-19 buffers 3484 gates 244 registers 9716 SRAM pins 11
   fast link_rx_clk insertion 1.029/1.093/1.469 ns skew 0.441 ns levels 11-15 buffers 152 gates 8 registers 309 SRAM pins 2
   fast spi_sclk insertion 0.625/0.819/0.963 ns skew 0.337 ns levels 5-6 buffers 56 gates 3 registers 66 SRAM pins 0

Insertion runs from the clock port to the register clock pins, min, mean and
max in ns. Skew is the spread of those arrivals. The seven unit gates of
``core_clk`` sit at level 6 (gate input 1.74 to 1.80 ns at the slow corner),
and 8,618 of its registers sit behind a unit gate and a register-group gate.
The specification's section Clock tree explains what sets these figures and
the clock power.

Fill
----

The kit's extra rules, run on the full-3 GDS with ``make drc-extra``, found
284 MxFil.b markers (M1 3, M2 137, M3 118, M4 22, M5 4). Each was a pair of
fill tiles 0.2 to 0.4 um apart, placed from two origins by KLayout's
``fill_region_multi``, which keeps its margin only within one origin. The fill
script now drops every tile that stands closer than 0.42 um to another and
fails if any pair remains. That dropped 6, 237, 212, 40 and 6 tiles on Metal1
to Metal5, and the layer densities stayed at 47.5%, 40.0%, 47.4%, 47.4% and
47.4%. The result of the extra rules on the full-4 GDS is in
``runs/release_1_0.rst``.

Against full-3
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - full-3
     - full-4
   * - How the database was built
     - synthesis kept from full-2, ECO rounds 1 to 4 and 5 to 7 from two ECO
       scripts
     - one ``make signoff`` from an empty build folder
   * - Setup, slow (func and mbist / shift)
     - +0.161 / +7.663 ns
     - +0.161 / +7.663 ns
   * - Hold, fast (every mode)
     - +0.034 ns
     - +0.034 ns
   * - Clock slew
     - 126.55 ps
     - 126.55 ps
   * - IR drop VDD / VSS
     - 0.23% / 0.31%
     - 0.23% / 0.31%
   * - DRC main rules and density / LVS
     - no marker / clean
     - no marker / clean
   * - MxFil.b markers of the extra rules
     - 284
     - 0
   * - Cells, utilization
     - 69,671, 52.3%
     - 69,671, 52.3%
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 28 passed (lock and record not applicable)
