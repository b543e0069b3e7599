Runs
====

Each row is one run of the flow on the whole chip, ``kfa_chip``. Slack of the
placed runs is from OpenSTA at the slow corner (1.08 V, 125 C) with 5% derates
and placement parasitics (``make stage-timing``). Slack of the routed runs is
the sign-off command's, worst over the slow, typical and fast corners, with
extracted parasitics. A record of each run that decided something sits
beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS func / mbist / shift (ns)
     - TNS func (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - trial-1
     - detailed placement
     - -0.76 / not valid / not valid
     - -8.37
     - not timed
     - not routed
     - not run
     - 1.054 (58,669 cells)
     - ``trial_1.rst``
   * - place-2
     - detailed placement
     - -0.75 / -0.75 / 0.00
     - -6.48
     - -0.57 (ideal clocks)
     - not routed
     - not run
     - 1.063 (58,825 cells)
     - ``place_2.rst``
   * - full-1
     - GDS, no ECO, seal ring or fill
     - -0.57 / -3.65 / +7.31
     - -2.69
     - -0.032 (mbist fast)
     - none
     - density rules only, no fill
     - 1.285 (69,613 cells), 59.3%
     - ``full_1.rst``
   * - full-2
     - sealed and filled GDS after three ECO rounds
     - -0.025 / -0.025 / +7.217
     - -0.046
     - -0.014 (shift slow)
     - none
     - 98 grid markers (TV2.a, TV2.b, TM2.b, TM1.b); density passes
     - 1.310 (70,668 cells), 60.0%
     - ``full_2.rst``
   * - full-3, placed
     - detailed placement on the frozen outline
     - -0.80 / -0.80 / +6.07 (link_tx outputs with ideal clocks; core_clk
       +0.65)
     - -6.94
     - -0.48 (ideal clocks)
     - not routed
     - not run
     - 1.02 (46% with SRAMs)
     - ``full_3.rst``
   * - full-3, ECO round 4
     - sealed and filled GDS after four ECO rounds
     - +0.162 / +0.162 / +7.663
     - 0
     - +0.034 (fast)
     - none
     - none (591 rules and density)
     - 1.292 (69,659 cells), 52.3%
     - ``full_3.rst``
   * - full-3, ECO round 7
     - signed off (SIGNOFF PASS), sealed and filled GDS
     - +0.161 / +0.161 / +7.663
     - 0
     - +0.034 (fast)
     - none
     - none (591 rules and density)
     - 1.292 (69,671 cells), 52.3%
     - ``full_3.rst``
   * - full-4
     - signed off (SIGNOFF PASS) from one ``make signoff`` on an empty build
       folder, sealed and filled GDS
     - +0.161 / +0.161 / +7.663
     - 0
     - +0.034 (fast)
     - none
     - none (591 rules and density); extra rules: no marker in the filler,
       latch-up and three other decks, one deck not finished
     - 1.292 (69,671 cells), 52.3%
     - ``full_4.rst``, ``release_1_0.rst``
   * - tree-0 to tree-9
     - clock tree stage only, on the placed database of commit 79f4902
     - tree-8: +0.46 / +0.46 / +7.78 (tree parasitics)
     - 0
     - tree-8: +0.03 (fast), -2.67 in shift before its repair
     - not routed
     - not run
     - not measured
     - ``tree_1_1.rst``
   * - full-5
     - signed off (SIGNOFF PASS) from one ``make signoff`` on an empty build
       folder, sealed and filled GDS; ``clock_targets`` (insertion) and
       ``utilization`` fail; release 1.1
     - +0.147 / +0.147 / +7.078
     - 0
     - +0.021 (fast)
     - none
     - none (591 rules and density)
     - 1.147 (67,306 cells), 48.8%
     - ``full_5.rst``, ``release_1_1.rst``
   * - full-6
     - sealed and filled GDS, SIGNOFF FAIL (setup at a group-gate enable)
     - -0.160 / -0.160 / +6.879
     - -0.160
     - +0.019 (fast)
     - none
     - none (591 rules and density)
     - 1.148 (67,292 cells)
     - ``full_6.rst``
   * - outline-1 to outline-4
     - global route (outline-1), clock tree stage on its placed database
       (outline-2 to outline-4), outline 3200 x 2210 um
     - not timed after repair at global route; tree stage latest register
       3.559 / 3.500 / 2.835 / 3.226 ns (estimate)
     - not timed
     - not timed
     - none (outline-1)
     - not run
     - 1.030 at placement (53,964 cells), 51.3%
     - ``outline_1_2.rst``
   * - full-7
     - global route, stopped in repair (ODB-0445)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not measured
     - ``outline_1_2.rst``
   * - full-8
     - signed off (SIGNOFF PASS) from one ``make signoff`` on an empty build
       folder, sealed and filled GDS, outline 3200 x 2210 um;
       ``clock_targets`` (insertion) fails; release 1.2
     - +0.067 / +0.067 / +7.532
     - 0
     - +0.038 (fast)
     - none
     - none (main rules and density)
     - 1.097 (60,361 cells), 53.0%
     - ``full_8.rst``, ``release_1_2.rst``
   * - spare-1
     - detailed placement with spare clusters and reach-bounded tie cells
       (first version of the spare step)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 87 spare clusters, 20,987 um2 of spares
     - ``spare_trials.rst``
   * - eco-1 to eco-3
     - single ECO rounds on run full-8's routed database with decap cells in
       every free site; eco-2 failed in detailed placement (DPL-0036)
     - -0.23 (func, slow, before the round)
     - not timed
     - +0.08 (before the round)
     - not measured
     - 0 router violations after eco-3's reroute
     - not measured
     - ``spare_trials.rst``
   * - full-9
     - signed off (SIGNOFF PASS) from one ``make signoff`` on an empty build
       folder, sealed and filled GDS with spares and decap cells;
       ``clock_targets``, ``spare_cells`` and ``tie_cells`` fail; release 1.3
     - +0.055 / +0.055 / +7.780
     - 0
     - +0.050 (fast)
     - none
     - none (main rules and density)
     - 1.114 (61,701 cells), 53.5%
     - ``full_9.rst``, ``release_1_3.rst``
   * - full-10
     - signed off (SIGNOFF PASS) from one ``make signoff`` on an empty build
       folder, continued at later commits by stage keys (first start stopped
       in placement, first sign-off failed output hold at the link transmit
       pads, mended by the new port hold stage); sealed and filled GDS;
       ``clock_targets`` (insertion) fails; release 1.3
     - +0.067 / +0.067 / +7.785
     - 0
     - +0.051 (fast)
     - none
     - none (main rules and density)
     - 1.116 (62,010 cells), 53.6%
     - ``full_10.rst``, ``release_1_3.rst``
   * - full-11
     - signed off (SIGNOFF PASS) from one ``make signoff`` on an empty build
       folder at commit 817e2ce, continued at commit 5d75f1e by stage keys
       (first sign-off failed crossings on a renamed MBIST register and
       parasitics on one tie net, mended by the new wire stage); sealed and
       filled GDS; ``tie_cells`` and ``spare_cells`` fail; release 1.4
     - +0.056 / +0.056 / +8.288
     - 0
     - +0.050 (fast)
     - none
     - none (main rules and density)
     - 1.113 (62,000 cells), 53.5%
     - ``full_11.rst``
   * - full-12
     - signed off (SIGNOFF PASS, every project check passes) from ``make
       signoff`` at commit b6a2e62 on a copy of run full-11's build folder,
       every stage up to the port hold stage kept by its key, then the new
       reach stage; sealed and filled GDS; release 1.5
     - +0.055 / +0.055 / +8.288
     - 0
     - +0.050 (fast)
     - none
     - none (main rules and density)
     - 1.114 (62,021 cells), 53.5%
     - ``full_12.rst``, ``release_1_5.rst``
