Release 1.5
===========

Release 1.5 is the layout of run full-12, commit d7e5bfa. ``signoff run
signoff/kfa_chip.toml --release -j 8 --out build/signoff/release`` ran in
40 minutes (13:20 to 14:00 UTC) in a clone at that commit, with ``build/``
linked to the build folder of run full-12 and the locked limits beside the
clone, so it judged that run's final database, netlist and sealed GDS. The
flow, constraints and sign-off configuration at d7e5bfa are those of commit
b6a2e62, at which run full-12 was finished. The commit between them adds
``runs/signoff.csv`` from run full-12, empties ``signoff/pending``, and adds
records, the layout picture and the specification's text on the reach stage.
The record check found all 19 figures of ``runs/signoff.csv`` within 2%, and
the lock check compared the locked limits and the locked testbench.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  crossings    17 of 17 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 272 s
   PASS  slack        57 of 57 items passed, 278 s
   PASS  power        5 of 5 items passed, 608 s
   PASS  routing      6 of 6 items passed, 1153 s
   PASS  ir           2 of 2 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 1699 s
   PASS  lvs          27 of 27 items passed, 2378 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kfa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The eleven project checks passed on the same database in the recording run
(``runs/full_12.rst``), and ``signoff/pending`` is empty at d7e5bfa, so
release 1.5 is signed off. It replaces release 1.4, whose placement, tree,
routing and ECO rounds it keeps.

Hand-off
--------

``make handoff THREADS=4`` on the same build folder, in the main checkout at
d7e5bfa, wrote from 13:20 to 13:49 UTC the sealed GDS, the abstract, both
netlists, the Liberty models and parasitics of the slow, typical and fast
corners, the constraints, the pinout, the scan chains, the spare cell list
(``spare_cells.csv``, 1,086 spares) and the power, IR and clock reports. The
views' own timing sessions read setup slack +0.06, +3.00 and +3.71 ns and hold
slack +0.09, +0.07 and +0.05 ns at the slow, typical and fast corners. The
power and IR summary:

.. code-block:: text

   Case              std cells mW  of full  SRAMs mW  pads mW  grid mW   VDD mV      %   VSS mV      %
   full load               41.780   100.0%     1.426   18.240   43.206    2.546  0.21%    2.745  0.23%
   partial load            11.984    28.7%     0.056    9.206   12.040    0.800  0.07%    0.916  0.08%
   idle                     3.331     8.0%     0.002    7.960    3.333    0.378  0.03%    0.517  0.04%
   full load x1.25         52.224   125.0%     1.782        -   54.007    3.183  0.27%    3.431  0.29%

The clock reports give a ``core_clk`` insertion of 2.730 to 3.146 ns with a
skew of 0.416 ns at the slow corner, as in run full-11. ``make pad-coordinates``
wrote the bond pad table unchanged, and ``make ir-map`` drew the drop map of
the integration notes again. The integration notes now take their tables
from this hand-off.

Extra DRC rules
---------------

``make drc-extra THREADS=4`` ran on the sealed GDS of run full-12 from 12:15
to 13:36 UTC, beside the sign-off run, in its own output folder, and passed
with every deck finished and no error:

.. code-block:: text

   extra0   0 errors, 4073.8 s
   extra1   0 errors,  460.2 s
   extra2   0 errors, 1076.8 s
   extra3   0 errors, 1002.4 s
   extra4   0 errors,  883.6 s
   extra5   0 errors,  725.2 s
   PASS  drc          3 of 3 items passed, 4871 s
   note: not counted: 940 markers inside black boxes, where a bond pad meets its I/O cell

The 940 markers are the Pad.fR items inside the pad cells that the sign-off
drc check also finds and passes.
