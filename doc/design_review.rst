=========================
Oilfish-KFA design review
=========================

The plan was reviewed against the requirements before any design work, which
gave cases R1 to R10. A second review of the specification gave S1 to S5, and
the ordering models gave M1 to M4. For release 1.1 the plan of the core clock
tree (specification, section Clock tree) was reviewed once against the
requirements before the first full run, which gave C1 to C5. For release 1.2
the new outline and the shared tie cells (specification, sections Floorplan,
Power grid and Derived sizes and margins) were reviewed once in the same way,
which gave O1 to O4 and found no serious fault. For release 1.3 the spare
cells, the decap cells, the reach of the tie cells and the ECO's clock round
(specification, section Spare cells and decoupling, and the changed parts of
sections Floorplan, Power grid, Derived sizes and margins and Clock tree) were
reviewed once in the same way before the first run, which gave D1 to D6. Each
case was fixed in the plan or the specification as stated.
A test named in the last column is a run of the chip testbench
(``+test=NAME``), a unit bench, the reference model tests (``make pytest``) or
the ordering models (``make model``).

.. list-table::
   :header-rows: 1
   :widths: 38 9 31 22

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. Bank macros face away from the compute band. In R0 all signal pins of
       a single-port macro are on its bottom edge, so with the north row in MX
       and the middle row in R0 about 110 nets a macro wrap around 191 um of
       macro, and DOUT has only about 1.1 ns to its register.
     - serious
     - North row and descriptor RAM in R0, middle row in MX, pins facing the
       compute band
     - planned: ``scripts/check_floorplan.py`` (pin side of every macro) and a
       placed run in ``runs/``
   * - R2. Turned FIFOs cannot be reached by Metal5 straps. Turned by 90
       degrees, their Metal4 supply bars run parallel to Metal5, so a Metal5
       macro grid joins them nowhere and the grid check fails.
     - serious
     - TopMetal1 straps placed by script over the bars, with a Metal4 to
       TopMetal1 via stack
     - planned: TopMetal1 straps in ``flow/pdn.tcl``, sign-off grid and macro
       checks on the first routed run
   * - R3. A preloaded F P gated on the strobe starts on the previous sample's
       F. The new F, written after it, waits as a write after read behind three
       passes, so the epoch uses stale inputs or misses 30,000 cycles.
     - serious
     - The host sends an epoch's inputs ahead of its descriptors, strobes are
       counted, and the epoch budget includes the transfer of F
     - ``test=epoch`` (results against the model, ``epoch_cycles``)
   * - R4. A link read behind a pass is served at once and returns old data, a
       held-off read can return rows of the next pass, and a link write to a
       block that an earlier pass only writes lands first and is overwritten.
     - serious
     - Link reads and writes are scoreboard entries like passes, and a read
       counts until its last word is in the transmit FIFO
     - ``make model``, ``test=order``
   * - R5. For a 1 x 24 x 1 or 4 x 24 x 4 product either loop order updates an
       accumulator before its previous result has left the five-stage FMA, and
       about half the products are lost.
     - serious
     - Terms shorter than 6 words are padded to 6 cycles
     - ``test=small`` (every m and n from 1 to 4), ``tests/unit/ctrl``
   * - R6. An engine reset in mid-frame clears the decoder while the receive
       FIFO keeps data words, which are then read as headers. A link reset
       leaves an unfinished write unretired and later passes hang, and the
       transmit full flag reads not full while its read pointer is in reset.
     - serious
     - Both link paths and FIFOs are one reset unit across the two clocks, a
       link reset aborts unfinished link entries as errors, the engine reset
       asserts the link reset, and ``link_rx_ready`` stays low until both end
     - ``test=resets``
   * - R7. MBIST started with live ports lets a link write land next to a
       BIST_EN change and the fetch read BIST data, and afterwards the pointers
       describe contents that March has overwritten. The transmit FIFO's read is
       timed only from its link clock pin and so is never timed.
     - serious
     - A start puts engine and link in reset first, BIST_EN rises after idle
       cycles, both stay in reset afterwards, and the FIFOs' link-side clock
       pins take ``core_clk`` during the test
     - ``test=mbist_traffic``, planned: mbist-mode timing of the FIFO reads
       (``constraints/mbist.sdc``) at sign-off
   * - R8. With the fetch, scoreboard and FIFO core sides gated in idle, the
       strobe and pointer synchronizers stop, nothing wakes them and the chip
       hangs. A one-cycle wake pulse is lost to the registered enable.
     - serious
     - Synchronizers, FIFO compares, strobe counters and enable flops stay on
       the ungated clock, and wake-ups are held as levels until acknowledged
     - ``test=wake``, ``test=idle``, planned: clock-gate share script on the
       final netlist
   * - R9. ``bist_start`` is declared static, but it starts the test while the
       core clock runs, so case analysis would hide a missing synchronizer.
     - minor
     - Synchronized. Only ``test_mode`` and ``scan_en`` are static.
     - planned: listed as a synchronizer crossing in ``signoff/kfa_chip.toml``
   * - R10. Counted to the registered read data, the same pipeline gives 13 or
       14 cycles of recurrence, and timing at the ports alone shows neither
       endpoint.
     - minor
     - Counted from SRAM read to SRAM read and measured by the address
       generator into RECURRENCE
     - ``test=solve`` (``recurrence_cycles``)
   * - S1. The second triangular solve scales by the wrong diagonal, so the gain
       is wrong.
     - serious
     - The plain solve multiplies its right-hand side by d first, and the
       transposed solve back-substitutes with the unit-diagonal L'^T and scales
       the finished solution by d outside the recurrence
     - ``make pytest`` (against an independent numpy solve and the 2 x 2
       example), ``test=solve``, ``test=epoch``
   * - S2. The receive back-pressure latency is undefined and no byte carries a
       valid signal, so a host pause can misalign words and the host cannot size
       its skid.
     - serious
     - ``link_rx_frame`` qualifies every byte, ready falls below 16 free words,
       the host may send 16 bytes after sampling it low, and the transmitter
       sends at most 4 bytes after sampling ``link_tx_ready`` low
     - ``test=backpressure``, ``tests/unit/link``
   * - S3. It is undefined when the latched epoch strobe is cleared, so a strobe
       can be used twice or lost.
     - serious
     - Strobes are counted in EPOCH_COUNT and each gated descriptor names the
       epoch it waits for
     - ``test=epoch``, ``test=wake``, ``make model``
   * - S4. The result of a multiply whose output overlaps its own operand
       depends on the order of reads and write-backs.
     - serious
     - The allowed exact overlaps are listed for each operation, and every
       other overlap is rejected with ERROR.desc_reject
     - ``test=small`` (reject case), ``make pytest``
   * - S5. A link reset within a descriptor leaves its first words in the ring,
       where the next descriptor's words join them.
     - serious
     - The ring's write pointer moves on only when a descriptor takes an
       entry, and a link reset returns the word count to 0
     - ``make model``, ``test=resets`` (link reset after each descriptor word)
   * - M1. A descriptor header accepted while every ring slot belongs to a
       waiting pass overwrites a waiting descriptor (three passes, the first
       gated, then a fourth descriptor).
     - serious
     - The ring's write pointer moves on only when a descriptor takes an entry,
       so a rejected descriptor leaves its slot, and 8 waiting passes and the
       descriptor being received fit in the 32 slots
     - ``make model``, unit tests ``tb_desc_fetch`` (40 rejected descriptors
       behind a waiting pass), ``rejects_behind_gated_pass`` and
       ``rejects_behind_running_pass`` in ``tests/unit/core``, planned:
       ``test=wake`` with more gated descriptors queued before the strobe than
       there are entries
   * - M2. After a link reset, a block that the aborted write frame was to write
       holds old or partly new data.
     - minor
     - None. The block is undefined until a later write, older passes that
       write it still land, and the interface states this.
     - ``make model`` (final-memory check), ``test=resets``
   * - M3. Without the rollback of the working ring pointer, a descriptor is
       assembled from words of two frames.
     - serious
     - As S5
     - ``make model`` (a variant without the rollback fails)
   * - M4. In the issue pipeline, a go computed before a link-reset abort can be
       acknowledged after it for an entry that no longer exists.
     - serious
     - Go is registered, and no go is given to the receive and transmit paths
       while the link is in reset
     - ``make model`` (a variant without the write-after-read condition fails),
       ``test=resets`` (link reset in each cycle of a receive word crossing)
   * - C1. Insertion over the 3.2 ns target by the plan's own figures. The
       deepest path (trunk, unit gate, four unit levels, group gate, a middle
       and a leaf level) adds up to 3.34 ns with the late derate before any
       routed wire, and balancing keeps the latest arrival.
     - serious
     - Groups of more than 64 registers get a gate copy for each 64, so no
       group tree has a middle level, and the upper tree levels are sized at
       11.25 fF per unit of drive. The placement estimate of the deepest
       register fell from 3.63 to 3.51 ns.
     - ``clock_targets`` project check on the routed database, run full-5
   * - C2. The power estimate left out the wire. Eight-register leaves carry
       about 15 fF of wire each, 17.6 pF over 1,215 leaves, which with the pins
       and the buffers' internal power gives at least 13.1 mW with every gate
       open, against the 10.0 mW stated.
     - serious
     - The estimate was redone with the wire of every level, which puts the
       all-open bound near 14 mW, and the plan now states that the target is
       met only because gates are closed for much of the full-load workload.
       The gate-level power of the workload at the tree stage decides it.
     - ``clock_targets`` (sign-off power check at full load), run full-5
   * - C3. A register on the same leaf as an SRAM clock pin would stay early,
       because branches that clock an SRAM are not delayed, and would then
       break the skew target by about 0.9 ns.
     - serious
     - None needed in the tree as built. The tree builder puts macro clock
       pins on nets of their own, apart from the registers (its log lists a
       macro net and a register net for each unit), and the group trees hold
       registers only. A register left early would show in the skew figure.
     - ``clock_targets`` (skew over every register), run full-5
   * - C4. In scan shift the registers behind the test clock muxes (link and
       SPI) arrive about 0.9 ns after the balanced core registers at the slow
       corner, so a chain step from a core register into a link register
       misses hold by about 0.3 ns at the fast corner.
     - serious
     - No change of the tree. The shift mode is not balanced, and its hold is
       repaired on the tree's database (hold in shift) and in the ECO rounds in
       shift at both corners, as in release 1.0.
     - sign-off slack in the shift mode, run full-5
   * - C5. A delay chain at the input of a gated branch sits ahead of its gate,
       so it keeps toggling while the gate is closed and costs about 45% of a
       small group's clock power in idle.
     - minor
     - The chain of a gated branch goes after the gate, so it stops with the
       gate's clock. The gate then sees its clock earlier, which the enable
       paths absorb.
     - ``power_ratios`` and the sign-off power check, run full-5
   * - O1. The routing demand of the compute band was scaled from the mean
       usage of the whole grid. Over the band alone, which holds nearly all of
       the logic, run full-5 used about 41% and 43% of Metal2 and Metal3, and
       the shallower band would use about 50% and 52%, not the 37% stated.
     - minor
     - The plan states the band's own demand and the whole-grid mean, and
       judges the outline by the global route's overflow and congestion map.
     - global route of runs outline-1 and full-8 (overflow, usage by layer)
   * - O2. The SRAM read stage had the skew with the wrong sign. The bank
       macros are clocked about 0.7 ns before the registers, which adds to the
       read (about 2.5 ns, not 1.1 ns) and is taken from the request and write
       paths into the macro (up to 1.35 ns with the spread of run full-5).
     - minor
     - The plan states both, and that the paths into the macro keep several
       nanoseconds because the slow Liberty gives the macro a setup time of
       -0.2 to -1.27 ns.
     - sign-off slack in every mode and corner, run full-8
   * - O3. The centre of the registers was the old band centre (1548, 1334 um),
       and the trunk was said to shorten. The pad and the band both move down
       85 um, so the trunk keeps its length (about 1,390 um).
     - minor
     - The plan gives the centre found by query in the new outline (about
       1640, 1200 um) and a trunk of four evenly spread buffers. Placed with
       one buffer every 400 um, that centre would have taken a fifth buffer
       (run outline-1), so the trunk is now spread evenly within 500 um a run.
     - ``clock_targets`` (insertion), runs outline-2 and full-8
   * - O4. The drop was said to fall because a strap's current falls with its
       length. The current of a vertical strap does not depend on the core's
       height, and each of the 29 horizontal straps carries 14% more than each
       of the 33 before. A mesh model gives a peak 3% lower, from the shorter
       vertical straps.
     - minor
     - The plan gives that reason and figure as an estimate.
     - sign-off IR check and ``make ir-reports``, run full-8
   * - D1. The decap shortfall was stated as 0.5 nF (11%), which counts the
       surplus of the south strip (419 pF) and the north row (77 pF) against
       the compute band, 300 um to 1 mm away. Region by region the middle row
       and the band are 854 pF short before spares, ties and ECO, about
       0.95 nF (22%) in all, and the east of the band 32%.
     - serious
     - The plan counts the shortfall region by region and names the east of
       the compute band as the worst region.
     - ``decap_cells`` (capacitance placed by region), run full-9
   * - D2. A spare flop was to take the nearest leaf of its unit's gated tree.
       Below a register-group gate that leaf ticks only with the group's
       enable (once in 24 cycles for an accumulator row), so a new state bit
       would miss most updates. ``link_rx_clk`` has no gated tree, and a leaf
       sized at 55 fF on a sg13g2_buf_2 cannot take the pin and its wire.
     - serious
     - The plan chooses the leaf by the gating that the new bit needs (group,
       unit, root tree or link clock) and only a leaf whose buffer keeps its
       sizing rule with the added load.
     - the procedure in the integration notes; no fix has used a spare yet
   * - D3. The ECO's detailed placer was to shift decap cells on the routed
       database. Their Metal1 fingers cross the row, so a moved decap cell
       meets routed wires as one placed after routing does (rule M1.b).
     - serious
     - Decap cells are fixed (FIRM) once inserted. Each ECO round removes the
       decap cells nearest each new or changed cell until their width covers
       it, and the placer moves only the other cells.
     - sign-off drc and routing checks, run full-9
   * - D4. Run full-8 reads 11.4 mW of clock power in the project's report
       against the 11.0 mW target, and the plan did not say which figure the
       target applies to.
     - serious
     - The plan states that the target applies to the sign-off command's
       figure (9.98 mW in run full-8), which the ``clock_targets`` check reads,
       and why the report of the full-load window reads higher.
     - ``clock_targets``, run full-9
   * - D5. An added cluster 185 um from a cell leaves its farthest spare of a
       kind up to about 209 um away before legalisation, since a floor cluster
       is 47 um of row.
     - minor
     - Added clusters cover cells within 175 um, the lattice offset is chosen
       from nine, and the ``spare_cells`` check measures the final reach.
     - ``spare_cells`` (reach), run full-9
   * - D6. The decap counts (85,000 and 55,000) held more than the whole room,
       the FIFO columns were said to hold clusters although the turned macros
       fill them, and the routing layers were given as Metal2 to Metal5.
     - minor
     - The counts follow from the room less spares, ties and ECO, the FIFO
       columns are left out, and signals are said to route on Metal1 to Metal5
       with wires from Metal2.
     - the specification text
