Release 1.4
===========

Release 1.4 is the layout of run full-11, commit bb67987. ``signoff run
signoff/kfa_chip.toml --release -j 8 --out build/signoff/release`` ran in
28 minutes (10:12 to 10:40 UTC) in a clone at that commit, with ``build/`` linked to the build
folder of run full-11 and the locked limits beside the clone, so it judged
that run's final database, netlist and sealed GDS. The flow, constraints and
sign-off configuration at bb67987 are those of commit 5d75f1e, at which run
full-11 was finished. The commit between them adds ``runs/signoff.csv`` from
run full-11, the pending rows, records, the layout picture and the
specification's text on the wire stage. The record check found all 19
figures of ``runs/signoff.csv`` within 2%, and the lock check compared the
locked limits and the locked testbench.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  crossings    17 of 17 items passed, 138 s
   PASS  parasitics   3 of 3 items passed, 298 s
   PASS  slack        57 of 57 items passed, 302 s
   PASS  power        5 of 5 items passed, 622 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  routing      6 of 6 items passed, 1199 s
   PASS  drc          3 of 3 items passed, 1451 s
   PASS  lvs          27 of 27 items passed, 1675 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kfa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Two rows stand in ``signoff/pending`` at that commit, under the project's own
keys, which the command does not judge: ``tie_cells`` (widest tie net
141.6 um against 100 um) and ``spare_cells`` (worst reach 218.8 um against
200 um). So the command signs the layout off, and the release misses those two
targets of the specification and meets the others, the ``core_clk`` insertion
included (``runs/full_11.rst``).

Release 1.3 (commit 926a096, run full-10) has the two ordering faults that
release 1.4 mends, and is replaced. Its base layers were not used for the mend,
which was laid out again.

Hand-off
--------

``make handoff THREADS=4`` on the same build folder, in the run's clone at
5d75f1e, wrote from 10:13 to 10:37 UTC the sealed GDS, the abstract, both
netlists, the Liberty models and parasitics of the slow, typical and fast
corners, the constraints, the pinout, the scan chains, the spare cell list
(``spare_cells.csv``, 1,074 spares) and the power, IR and clock reports. The
views' own timing sessions read setup slack +0.06, +3.00 and +3.71 ns and hold
slack +0.09, +0.07 and +0.05 ns at the slow, typical and fast corners. The
power and IR summary:

.. code-block:: text

   Case              std cells mW  of full  SRAMs mW  pads mW  grid mW   VDD mV      %   VSS mV      %
   full load               41.779   100.0%     1.426   18.240   43.205    2.546  0.21%    2.745  0.23%
   partial load            11.984    28.7%     0.056    9.206   12.040    0.800  0.07%    0.916  0.08%
   idle                     3.331     8.0%     0.002    7.960    3.333    0.378  0.03%    0.517  0.04%
   full load x1.25         52.224   125.0%     1.782        -   54.007    3.183  0.27%    3.431  0.29%

The tables of the integration notes are still those of run full-10, and the
drop map and pad coordinate table were not made again. The outline and pads
did not change, so the pad coordinates hold for run full-11.

Extra DRC rules
---------------

``make drc-extra THREADS=4`` ran on the sealed GDS of run full-11 from 09:21
to 10:30 UTC, beside the sign-off run, in its own output folder, and passed
with every deck finished and no error, extra0 in 64 minutes:

.. code-block:: text

   extra0   0 errors, 3821.58 s
   extra1   0 errors,  415.04 s
   extra2   0 errors,  957.55 s
   extra3   0 errors,  905.82 s
   extra4   0 errors,  844.37 s
   extra5   0 errors,  652.46 s
   PASS  drc          3 of 3 items passed, 4139 s
   note: not counted: 940 markers inside black boxes, where a bond pad meets its I/O cell

The 940 markers are the Pad.fR items inside the pad cells that the sign-off
drc check also finds and passes.
