Release 1.1
===========

Release 1.1 is the layout of run full-5, commit f74861d. ``signoff run
signoff/kfa_chip.toml --release -j 10 --out build/signoff/release`` ran in 28
minutes (03:15 to 03:44 UTC) in the project's checkout at that commit, with
``build/`` linked to the build folder of run full-5, so it judged that run's
final database, netlist and sealed GDS. The flow, constraints and sign-off
configuration at f74861d are those of commit 772d0dc, at which run full-5 was
built, and the commits after f74861d change only documents and records. The
record check found all 19 figures of ``runs/signoff.csv``, written by run
full-5, within 2%, and the lock check compared the locked limits and the
locked testbench.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       21 of 21 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          27 of 27 items passed, 1695 s
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kfa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two rows of ``signoff/pending`` at that commit carry the project's own
keys, ``clock_targets`` and ``utilization``, which the command does not judge.
They stand for two targets that ``make signoff`` misses: the insertion delay of
``core_clk`` (3.485 ns against 3.2 ns) and the utilization (48.8% against 53%).
So the command signs the layout off, and the release does not meet every
target of the specification (``runs/full_5.rst``).

Hand-off
--------

``make handoff THREADS=4`` on the same build folder wrote the sealed GDS, the
abstract, both netlists, the Liberty models and parasitics of the slow, typical
and fast corners, the constraints, the pinout, the scan chains, and the power,
IR and clock reports. The timing models were written from constraints without
the board driver. Their sessions read worst slack of +0.15 / +0.08 ns (slow),
+2.66 / +0.08 ns (typical) and +3.23 / +0.02 ns (fast), setup and hold, with
each corner's own extraction. ``make ir-map`` and ``make layout-picture`` made
the drop map and the layout picture of the documents.

What was not run
----------------

The kit's extra DRC rules were not run on the GDS of release 1.1. On the GDS
of release 1.0, five of the six extra decks gave no marker and the sixth did
not finish (``runs/release_1_0.rst``). The seal ring and fill scripts are
unchanged since then.
