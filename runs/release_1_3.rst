Release 1.3
===========

Release 1.3 is the layout of run full-10, commit 926a096. ``signoff run
signoff/kfa_chip.toml --release -j 8 --out build/signoff/release`` ran in 27
minutes (19:55 to 20:22 UTC) in a clone at that commit, with ``build/`` linked
to the build folder of run full-10 and the locked limits beside the clone, so
it judged that run's final database, netlist and sealed GDS. The flow,
constraints and sign-off configuration at 926a096 are those of commit ee551aa,
at which run full-10 was finished. The commit between them adds
``runs/signoff.csv`` from run full-10, the pending row, records, the
specification's figures and the count of the port hold cells in the cell
kinds. The record check found all 19 figures of ``runs/signoff.csv`` within
2%, and the lock check compared the locked limits and the locked testbench.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  power        5 of 5 items passed, 799 s
   PASS  slack        57 of 57 items passed, 827 s
   PASS  ir           2 of 2 items passed, 1021 s
   PASS  lvs          27 of 27 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 1253 s
   PASS  routing      6 of 6 items passed, 1624 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kfa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

One row stands in ``signoff/pending`` at that commit, under the project's own
key, which the command does not judge: ``clock_targets`` (insertion 3.238 ns
against 3.2 ns, fifth attempt). So the command signs the layout off, and the
release misses that target of the specification and meets the others
(``runs/full_10.rst``).

An earlier build of release 1.3, commit b4f93f0 with the layout of run full-9,
also gave SIGNOFF PASS with 30 checks passed (13:31 to 13:53 UTC on the same
day), but missed the reach of the spare clusters (24 cells up to 308 um from
a cluster) and one tie net (106.9 um) as well as the insertion. Its base
layers were never used for a fix, and run full-10 replaces them.

The base layers of this release (cells, fill and decap cells, wells,
diffusion, poly and contacts, and the places of every cell) are the start of
the next release, which is expected to be a metal-only fix with a
``[frozen]`` table that keeps ``base_layers``.

Hand-off
--------

``make handoff THREADS=8`` on the same build folder wrote the sealed GDS, the
abstract, both netlists, the Liberty models and parasitics of the slow,
typical and fast corners, the constraints, the pinout, the scan chains, the
spare cell list (``spare_cells.csv``, 1,038 spares) and the power, IR and
clock reports. ``make power-reports ir-reports``, ``make ir-map``, ``make
pad-coordinates`` and ``make layout-picture`` ran before it and made the
reports, the drop map, the pad coordinate table and the layout picture of the
documents.

Extra DRC rules
---------------

``make drc-extra THREADS=4`` ran on the sealed GDS of run full-10 from 19:07
to 20:06 UTC, in its own output folder, and passed with every deck finished
and no error, extra0 in 54 minutes:

.. code-block:: text

   extra0   0 errors, 3220.64 s
   extra1   0 errors,  429.95 s
   extra2   0 errors,  890.03 s
   extra3   0 errors,  837.55 s
   extra4   0 errors,  784.91 s
   extra5   0 errors,  635.54 s
   PASS  drc          3 of 3 items passed, 3550 s
   note: not counted: 940 markers inside black boxes, where a bond pad meets its I/O cell

The 940 markers are the Pad.fR items inside the pad cells that the sign-off
drc check also finds and passes. So the GDS of release 1.3 is clean to the
kit's extra rules as well as to the main rules that the sign-off
configuration runs. The same target passed on the GDS of run full-9, and on
the GDS of release 1.2 deck extra0 was stopped after 4 hours 15 minutes.
