Runs tree-0 to tree-9: the core clock tree of release 1.1 at the clock tree stage
================================================================================

These runs rebuilt only the clock tree stage, each on the same placed database
(``3_place.odb`` of commit 79f4902, 8 threads), to judge the plan of the
specification's section Clock tree before any routing. Each ran the flow's
clock tree step with its repair (``make do-cts`` of the flow with the
candidate scripts) and then the project's clock report with the placement
estimate of the wires (``CLOCK_SPEF=placement``) at the slow corner. Power is
OpenSTA's ``report_power`` at the typical corner with placement parasitics
and the tool's default activity, which is neither the full-load workload nor
every gate open, so it only ranks the runs. Run full-5 gives the measured
figures.

.. list-table::
   :header-rows: 1
   :widths: 10 42 20 8 10 10

   * - Run
     - Change
     - Insertion min / mean / max (ns)
     - Skew (ns)
     - Tree buffers
     - Clock power (mW)
   * - tree-0
     - Release 1.0 scripts: the tree builder from the pad, buf_16 everywhere
     - 2.626 / 4.208 / 4.897
     - 2.271
     - 3,475
     - 22.93
   * - tree-1
     - Own trunk of four buf_16, unit gates at the centre, group gates at the
       centre of their registers, the tree builder on the listed nets
     - 2.410 / 4.077 / 5.038
     - 2.628
     - 2,525
     - not run
   * - tree-2
     - tree-1 balanced with chains of buf_2
     - 4.701 / 4.853 / 5.060
     - 0.358
     - 4,375
     - not run
   * - tree-3
     - Unit driver for the seven gates, far gates copied by place
     - 2.321 / 3.382 / 3.928
     - 1.607
     - 2,728
     - 12.86
   * - tree-4
     - A buf_16 beside each unit gate, tree builder size options
     - 2.209 / 3.247 / 4.199
     - 1.990
     - 2,735
     - not run
   * - tree-5
     - Drivers returned beside their gates, every tree buffer sized to its
       load
     - 2.372 / 3.488 / 3.989
     - 1.618
     - 2,735
     - 9.77
   * - tree-6
     - Group trees built by script, upper levels sized for speed
     - 2.248 / 3.150 / 3.491
     - 1.243
     - 1,750
     - 10.03
   * - tree-7
     - tree-6 balanced with chains of buf_2
     - 3.264 / 3.340 / 3.468
     - 0.205
     - 2,543
     - 11.48
   * - tree-8
     - Review fixes: gate copies of at most 64 registers, chains after the
       gates and of delay cells, leaves at 27.5 fF per unit of drive
     - 3.278 / 3.379 / 3.513
     - 0.235
     - 2,245 and 68 delay cells
     - 10.56
   * - tree-9
     - The tree builder's root buffer behind each driver of the plan removed,
       buffers that drive only clock gates sized as upper levels
     - 3.005 / 3.130 / 3.265
     - 0.259
     - 2,212 and 67 delay cells
     - 10.84

Tree-8 is the tree of run full-5 (commit 772d0dc) and tree-9 that of run
full-6 (commit 35a4ccd).

The gate-level power of the three workloads (``scripts/power_ratios.py`` with
``--estimate-parasitics`` on the netlist of the clock tree stage, typical
corner) decided that the power target could be met before any routing:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock power at full load (mW)
     - Standard cells, full / partial / idle (mW)
     - Idle and partial against full load
   * - tree-0
     - 26.12
     - 57.3 / 18.1 / 5.58
     - 9.7%, 31.6%
   * - tree-8
     - 10.40
     - 41.2 / 12.1 / 3.74
     - 9.1%, 29.4%

These are the project's own windows. Run full-4 gave 25.9 mW of clock power in
the same report after routing and 22.0 mW in the sign-off command's power
check, so the sign-off figure of tree-8 was expected near 9 mW.

Tree-1: the tree builder's gate copies
--------------------------------------

With its list of nets the tree builder still copies a clock gate whose
registers lie far apart, but leaves the copy's clock pin unconnected. In
tree-1 two copies of the BIST read gate of the three small memories,
``clone_1__90424_`` and ``clone_2__90424_``, had no clock, and the clock report
reached 9,588 registers instead of 9,716. The preparation script now copies such
gates itself, once for each place, before the tree is built. The first call of
tree-1 had also stopped on the list itself:

.. code-block:: text

   [WARNING CTS-0132] -balance_levels is obsolete.
   [ERROR CTS-0056] Error when finding -clk_nets in DB.

because the nets behind the inverters of falling-edge registers are removed by
the flow before the tree is built. They are now left off the list.

Tree-2: balancing alone
-----------------------

Balancing tree-1 brought the skew from 2.63 to 0.36 ns but kept the insertion
at 5.06 ns and added 1,850 buffers, because the latest branch sets the target.
The later runs first shortened the deepest paths. The worst of tree-1 ran
through the tree builder's root tree to the unit gates (1.43 ns from the end
of the trunk to a unit gate's output) and through a weak gate driving a long
wire. Tree-3 gave the seven gates one driver at the end of the trunk.

Tree-4 and tree-5: where the tree builder puts buffers
------------------------------------------------------

A unit gate of tree-4 drove 146 fF with an edge of 0.92 ns, although a buffer
had been placed beside it. The tree builder moves the driver of each net on
its list to the centre of the net's sinks, here 700 um from the gate. Its
buffer options changed little: ``-sink_buffer_max_cap_derate``,
``-sink_clustering_buffer``, ``-tree_buf`` and the buffer list still gave
about 2,200 sg13g2_buf_8 in the tree levels. From tree-5 the balancing script
returns those drivers beside their gates and sizes every tree buffer to its
load, which made 2,119 of 2,850 buffers sg13g2_buf_2 and halved the estimated
clock power.

Tree-6 to tree-8
----------------

The tree builder gave a tree of 30 registers below a group gate a root buffer
and two levels. Built by script, such a tree has a buffer beside the gate and
one leaf level, which took 0.5 ns off the deepest path. Balancing with buf_2
(tree-7) met the skew but added 793 buffers and 1.45 mW. The design review of
the plan (``doc/design_review.rst``, cases C1 to C5) then led to tree-8: delay
cells for the longer delays, the chains of gated branches after their gates,
gate copies of at most 64 registers, and leaves sized at 27.5 fF per unit of
drive.

Timing of tree-8 against tree-0 after the stage's repair, from ``make
stage-timing STAGE=cts`` (tree parasitics, one mode and corner a session):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - tree-0 setup / hold (ns)
     - tree-8 setup / hold (ns)
   * - func, slow
     - +0.14 / +0.08
     - +0.46 / +0.08
   * - func, fast
     - +3.10 / +0.05
     - +3.25 / +0.03
   * - shift, slow (before the shift hold repair)
     - +7.29 / -2.33
     - +7.78 / -2.67
   * - shift, fast (before the shift hold repair)
     - +8.22 / -1.31
     - +8.44 / -1.40

The stage's hold repair inserted 478 buffers in tree-8 against 1,426 in
tree-0.
