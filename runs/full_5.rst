Run full-5: the first clean run with the planned clock tree
===========================================================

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
buffers that drive only clock gates as upper levels (commit 35a4ccd). That
tree was built by run full-6.
