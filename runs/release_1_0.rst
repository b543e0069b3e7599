Release 1.0
===========

Release 1.0 is the layout of run full-4. ``signoff run signoff/kfa_chip.toml
--release -j 10`` ran in 33 minutes in the project's checkout at commit 8da2b68, with
``build/`` linked to the build folder of run full-4, so it judged that run's
final database, netlist and sealed GDS. Every figure equals run full-4's, and
the record check found all 19 figures of ``runs/signoff.csv`` within 2%. The layout inputs at that commit are
those of run full-4, and its later commits change only documents and records.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed
   PASS  clocks       21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  lvs          27 of 27 items passed, 1896 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS kfa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules
-------------------------

The sign-off configuration leaves out the kit's extra rules, which the command
allows for a design of over 10,000 cells, and a release of that size leaves
them out too. ``make drc-extra THREADS=4`` ran the drc check with
``decks.extra_rules = true`` on the sealed GDS of run full-4, from 10:01 UTC.

.. list-table::
   :header-rows: 1

   * - Deck
     - Result
   * - Main rules (front end, back end, wells) and density
     - no marker, and the 940 Pad.fR markers inside the kit's pad cells that
       the command notes and does not count
   * - Extra decks 1 to 3
     - no marker
   * - Extra deck 4 (latch-up, LU.c and LU.c1)
     - no marker
   * - Extra deck 5 (filler rules MxFil and TMxFil)
     - no marker. On the GDS of run full-3 this deck found 284 MxFil.b
       markers, which the fill script now avoids (``runs/full_4.rst``,
       section Fill).
   * - Extra deck 0 (181 rules from NW.a on)
     - not finished. It ran flat on one thread from 10:09 and was stopped at
       14:41, so these rules are unchecked on this GDS.

The check therefore has no verdict, and the release is checked with the kit's
main rules and density only, as the sign-off configuration states.
