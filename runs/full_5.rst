Run full-5: release 1.1, the clean run with the planned clock tree
=================================================================

Run full-5 was one ``make signoff THREADS=8`` in a fresh clone at commit
772d0dc, with ``build/`` linked to an empty folder under ``/var/cache``. It
built the clock tree of run tree-8 (``runs/tree_1_1.rst``) and went on through
routing, the seven ECO rounds, seal ring and fill, the sign-off command and the
project checks. It ran from 23:17 to about 02:30 (UTC).

The sign-off command passed:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 495 s
   PASS  clocks       21 of 21 items passed, 716 s
   PASS  power        5 of 5 items passed, 482 s
   PASS  ir           2 of 2 items passed, 790 s
   PASS  lvs          27 of 27 items passed, 1664 s
   PASS  drc          3 of 3 items passed, 1707 s
   SIGNOFF PASS kfa_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its clock network took 9.15 mW at full load (22.0 mW in run full-4), and the
clock slew at the register pins was 125.13 ps. The worst setup slack was
+0.147 ns (func, slow, to the enable of the group gate ``_90569_``) and the worst
hold slack +0.021 ns (func, fast, the ``link_tx_data[7]`` output).

The insertion target was missed. The clock report of the final database gave:

.. code-block:: text

   slow core_clk insertion 2.750/3.142/3.485 ns skew 0.735 ns levels 11-17 buffers 2282 gates 304 registers 9716 SRAM pins 11
   fast core_clk insertion 1.208/1.321/1.457 ns skew 0.249 ns levels 11-17 buffers 2282 gates 304 registers 9716 SRAM pins 11

so ``clock_targets`` failed on the insertion of 3.485 ns against 3.2 ns, and
``make signoff`` ended with an error.

Cause
-----

The tree was balanced with the placement estimate of the wires. Extraction
after routing made the wide branches faster than the estimate and the short
ones about as fast, so the spread grew from 0.24 ns at the tree stage to
0.63 ns after detailed routing (2.759 to 3.388 ns). The ECO round for the
clock then put a sg13g2_buf_8 in front of each distant group of register pins
on 39 leaves with a slow edge, which took the latest register,
``u_core.u_xbar.u_bank_port[2].access_read``, from 3.31 to 3.485 ns:

.. code-block:: text

   0.173  11.781 ^ eco_clock_split_37/X (sg13g2_buf_8)

Fix
---

Run tree-9 shortened every path behind a unit gate by taking out the tree
builder's root buffer behind each of the plan's drivers and by sizing the
buffers that drive only clock gates as upper levels (commit 35a4ccd). Run
full-6 built that tree and reached 3.194 ns, but missed setup in sign-off
(``runs/full_6.rst``). Release 1.1 is therefore the layout of run full-5, and
the insertion miss and the utilization stand in ``signoff/pending``.

Utilization
-----------

The ``utilization`` check failed as well:

.. code-block:: text

   utilization: 67306 cells, 1.147 mm2 of cells, 0.880 mm2 of macros, core 2489.8 x 1667.0 um
   utilization: 48.8%, target 53%, accepted 50 to 56%
   RESULT utilization FAIL 48.8%

The new tree has 0.145 mm2 less of cells than that of run full-4, in fewer and
smaller buffers and about 950 fewer hold buffers. The outline was fixed at RTL
freeze from the placed cell area at 53% and stays frozen, and no cell may be
added only to fill the core, so the figure stays open.

The clock check fails on a bad input
------------------------------------

``scripts/clock_targets.py`` was run on reports of the clock tree stage and
on a missing file, and failed each time:

.. code-block:: text

   clock_targets: core_clk skew at slow 1.243 ns (at most 0.8) MISSED
   RESULT clock_targets FAIL power-9.50mW-skew-1.243ns-insertion-3.491ns
   clock_targets: [Errno 2] No such file or directory: '/tmp/ct/none.rpt'
   RESULT clock_targets FAIL unreadable

and in run full-5 itself, on the insertion:

.. code-block:: text

   clock_targets: clock network power 9.145 mW (at most 11.0) ok
   clock_targets: core_clk skew at slow 0.735 ns (at most 0.8) ok
   clock_targets: core_clk insertion max at slow 3.485 ns (at most 3.2) MISSED
   RESULT clock_targets FAIL power-9.15mW-skew-0.735ns-insertion-3.485ns

Before and after
----------------

Release 1.0 is run full-4. Power is at the typical corner. The sign-off power
check times its own window of the full-load run, and the project's power
reports (``make power-reports``) the bench's window of each workload.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Run full-4 (release 1.0)
     - Run full-5 (release 1.1)
   * - Clock network power at full load, sign-off power check
     - 22.0 mW
     - 9.15 mW
   * - Standard cells and chip at full load, sign-off power check
     - 47.2 mW, 66.1 mW
     - 34.0 mW, 52.9 mW
   * - Standard cells, full / partial / idle, power reports
     - 56.8 / 17.9 / 5.5 mW
     - 41.0 / 12.1 / 3.7 mW
   * - Chip, full / partial / idle, power reports
     - 76.5 / 27.2 / 13.5 mW
     - 60.7 / 21.3 / 11.7 mW
   * - Idle and partial load against full load
     - 9.6%, 31.5%
     - 9.0%, 29.4%
   * - Clock network in the power reports, full / partial / idle
     - 25.9 / 10.7 / 4.2 mW
     - 10.5 / 5.0 / 2.4 mW
   * - ``core_clk`` insertion and skew, slow (ns)
     - 2.161 / 3.639 / 4.324, skew 2.163
     - 2.750 / 3.142 / 3.485, skew 0.735
   * - ``core_clk`` insertion and skew, fast (ns)
     - 0.940 / 1.550 / 1.824, skew 0.884
     - 1.208 / 1.321 / 1.457, skew 0.249
   * - ``link_rx_clk`` insertion and skew, slow (ns)
     - 2.432 / 2.551 / 3.433, skew 1.002
     - 2.085 / 2.280 / 3.009, skew 0.924
   * - ``link_rx_clk`` insertion and skew, fast (ns)
     - 1.029 / 1.093 / 1.469, skew 0.441
     - 0.862 / 0.931 / 1.234, skew 0.372
   * - ``spi_sclk`` insertion and skew, slow (ns)
     - 1.518 / 1.983 / 2.325, skew 0.807
     - 1.491 / 1.914 / 2.302, skew 0.811
   * - ``spi_sclk`` insertion and skew, fast (ns)
     - 0.625 / 0.819 / 0.963, skew 0.337
     - 0.590 / 0.769 / 0.933, skew 0.343
   * - ``core_clk`` levels after the pad
     - 8 to 19
     - 11 to 17
   * - ``core_clk`` buffers on register paths
     - 3,484 (3,475 sg13g2_buf_16)
     - 2,282 (121 buf_16, 197 buf_8, 596 buf_4, 1,368 buf_2) and 68 delay
       cells
   * - Clock gates, dummy loads
     - 244, 409
     - 304, none
   * - Hold buffers (tree stage, shift, ECO)
     - 1,426, 84, 16 in the first four rounds
     - 478, 61, 18
   * - Clock slew at register pins, typical
     - 126.55 ps
     - 125.13 ps
   * - Cells, cell area, utilization
     - 69,671, 1.292 mm2, 52.3%
     - 67,306, 1.147 mm2, 48.8%
   * - Setup func and mbist, slow / typ / fast (ns)
     - +0.161 / +3.009 / +3.531
     - +0.147 / +2.604 / +3.195
   * - Hold func and mbist, slow / typ / fast (ns)
     - +0.148 / +0.089 / +0.034
     - +0.077 / +0.076 / +0.021
   * - Setup shift, slow / typ / fast (ns)
     - +7.663 / +8.206 / +8.454
     - +7.078 / +7.846 / +8.208
   * - Hold shift, slow / typ / fast (ns)
     - +0.148 / +0.089 / +0.034
     - +0.077 / +0.076 / +0.051
   * - IR drop at full load, sign-off (VDD, VSS)
     - 0.23%, 0.31%
     - 0.18%, 0.23%
   * - IR drop at 1.25 times full load, IR reports (VDD, VSS)
     - 4.0 mV, 4.5 mV
     - 3.1 mV, 3.4 mV
   * - Sign-off verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Project checks
     - all pass
     - all pass but ``clock_targets`` (insertion) and ``utilization``

The worst setup path of release 1.0 (``u_lane[0].req_addr[1]`` to
``u_lane[1].req_addr[2]``, +0.161 ns in sign-off) was looked at first after the
new tree, in case it had gained from skew. With run full-5's nominal
extraction it reads +0.51 ns, so it had not. The worst setup path moved to the
enables of the group gates, which now see their clock before the registers
that drive them (+0.147 ns in sign-off, ``u_lane[1].req_valid`` to
``_90569_/GATE``). The worst hold path is the ``link_tx_data[7]`` output at the
fast corner (+0.021 ns).
