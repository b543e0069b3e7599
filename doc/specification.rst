=========================
Oilfish-KFA specification
=========================

Oilfish-KFA is a Kalman-filter matrix coprocessor for inertial navigation
modules, built as a full chip on IHP SG13G2 with a 115.2 MHz core clock. A host
streams descriptors and FP32 matrices into the chip over a source-synchronous
byte link and reads results back over the same link. Each descriptor runs one
pass from the scratchpad to the scratchpad. A pass is a multiply-accumulate of
up to 24 x 24 with either operand transposed, a triangular solve, or the
factorization of the covariance-update step, which takes a square root and a
reciprocal for each diagonal element. Configuration, status and the memory
self-test sit behind an SPI slave.

The chip is one flat level, ``kfa_chip``, which holds the 64-pad ring, 11 SRAM
macros and about 30,000 standard cells (estimate). The logic sits in
``kfa_core`` under it, so pads and logic stay apart in the source. The number of
FMA lanes is the parameter ``LANES`` of ``kfa_core``. It is planned at 2,
accepted from 2 to 3, and set once after the first synthesis to the value whose
cell count lies nearest 30,000. Every cycle count in this document is for 2
lanes.

What you see at the ports and registers, including the exact arithmetic of each
operation, is specified in *Oilfish-KFA interface*. This document describes how
the chip is built and derives its sizes and margins.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 44

   * - Unit
     - Module
     - Clock
     - Function
   * - Pads
     - ``kfa_chip``
     - all
     - 64 pad cells, scan-out muxes in front of the ``link_tx_data`` pads
   * - Clocks and resets
     - ``kfa_clk_rst``
     - all
     - Reset synchronizers, test clock muxes, unit clock gates
   * - Link receive
     - ``kfa_link_rx``
     - link, core
     - DDR capture, word assembly, receive FIFO, frame decoder
   * - Link transmit
     - ``kfa_link_tx``
     - link, core
     - Read server, transmit FIFO, DDR launch, forwarded clock
   * - Link FIFO
     - ``kfa_link_fifo``
     - link, core
     - Two-port 256 x 32 SRAM with Gray pointers, one each way, and the
       MBIST clock mux of its link-side clock pin
   * - Descriptor fetch
     - ``kfa_desc_fetch``
     - core
     - Descriptor ring in the descriptor RAM, decode and reject checks
   * - Scoreboard
     - ``kfa_scoreboard``
     - core
     - Block hazards, start of write, read and pass entries, epoch gate
   * - Sequencer
     - ``kfa_pass_seq``
     - core
     - Row groups and terms of one pass, RSQ requests
   * - Address generator
     - ``kfa_addr_gen``
     - core
     - Scalar and stream reads, padding, barriers, lane commands
   * - Crossbar
     - ``kfa_xbar``
     - core
     - Routing of 7 requesters to 8 banks, arbitration per bank
   * - Bank port
     - ``kfa_bank_port``
     - core
     - Request and read-data registers at each bank macro
   * - FMA lane
     - ``kfa_fma_lane``
     - core
     - FP32 fused multiply-add, 24 accumulators, write-back queue
   * - Reciprocal and square root
     - ``kfa_rsq``
     - core
     - Correctly rounded 1/x and sqrt(x), iterative
   * - SPI and registers
     - ``kfa_spi``, ``kfa_regs``
     - SPI, core
     - Mode 0 slave, register file, ``irq`` and ``err`` pins, strobe counters
   * - MBIST
     - ``kfa_mbist``
     - core
     - March C- over all 11 macros through their BIST ports

SRAMs, clock gates, clock muxes and synchronizers are used only through their
wrappers (``kfa_sram_sp512``, ``kfa_sram_sp256``, ``kfa_sram_tp256``,
``kfa_clock_gate``, ``kfa_clock_mux``, ``kfa_sync``).

A received byte is captured on an edge of ``link_rx_clk``, assembled into a
32-bit word and written into the receive FIFO. On the core side the frame
decoder pops words, allocates a scoreboard entry for each frame, and then
streams write data into the scratchpad, passes descriptor words to the
descriptor ring, or hands a read header to the transmitter. When the scoreboard
lets a pass start, the sequencer fetches its descriptor and cuts the pass into
terms. The address generator reads the operands of each term through the
crossbar and feeds them to the lanes, and the lanes write their results back
through the crossbar. For a read frame the transmitter reads the scratchpad and
pushes the header and the words into the transmit FIFO, from which the link side
sends them.

The crossbar serves these requesters, in index order: the write-back port of
each lane, the link write port, the sequencer's port for RSQ operands and
results, the stream read port, the scalar read port and the link read port. At
each bank writes go before reads, and writers and readers are each served round
robin, so no requester starves. A requester holds its request until it is
granted, and read data returns exactly 4 cycles after the grant. The descriptor
RAM is not on the crossbar, because the descriptor fetch owns it.


How a pass runs on the lanes
============================

The lanes share one operand stream. The sequencer cuts a pass into row groups of
``LANES`` consecutive output rows, one row for each lane, and each row group
into terms. A term streams a vector of up to 24 words from the scratchpad, one
word a cycle. Every lane that takes part multiplies each word by its own scalar
and adds the product to the accumulator that the word's position selects. A
lane holds 24 accumulators, a 2-entry scalar queue and a 16-entry write-back
queue. The first term of an output row adds the product to -0.0 instead of the
accumulator, and the last term sends its results to the write-back queue.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Term
     - Lanes
     - Stream
     - Scalar
   * - Shared
     - Every active lane of the group
     - One vector for all lanes
     - Each lane its own, read through the scalar port
   * - Per-lane
     - One lane
     - That lane's own vector
     - 1.0, or an element of d

Per-lane terms run one after the other. A row group that loads C0 therefore
spends ``LANES`` x n cycles on it before its shared terms start.

A term of fewer than 6 words is padded with idle cycles to 6 cycles. An
accumulator is then never updated again before its previous result has left the
lane, which takes 6 cycles (the operand register and five FMA stages). This
removes the hazard for small m and n without swapping loops or keeping partial
sums, and it costs cycles only for vectors shorter than 6. Two more rules keep
the lanes safe. A term's scalar is granted before its first stream word is
issued, and no stream word is issued while any lane has 10 or more results
queued or in flight.

A lane counts a result from the cycle after its word arrives until its write is
granted, which is 7 cycles when the write goes through at once, so the last term
of a row streams at full rate. The count trails the grant by 5 cycles and one
more request may already be loaded, so at most 15 results reach the 16-entry
write-back queue.

A term can carry a barrier. The address generator then holds the term until
every earlier write of the pass has been granted and 7 cycles have passed since
the last stream word, because a word shows in the lane status only once it has
arrived. Barriers sit only where a term reads what the same pass has just
written.

Multiply-accumulate
-------------------

In term k of a row group, lane l takes the scalar op(A)[i][k] of its own row i,
and the stream is row k of op(B), n words long. With C0 in use, each lane first
runs a per-lane term that streams its row of C0 against the scalar 1.0. A
transposed B is streamed down a column of the stored matrix with a stride equal
to its pitch, and a transposed A has its scalars read down a column. A row group
takes ``LANES`` x max(n, 6) cycles for C0, when used, and k x max(n, 6) cycles
for the shared terms.

Triangular solve
----------------

The plain solve takes row groups from the top, the transposed solve from the
bottom. For each row i of the group a per-lane term streams row i of B against
d_i (plain) or 1.0 (transposed). Shared terms then stream every row of X solved
in earlier groups except the last, each against the lanes' scalars -L'[i][j].
The rows that the group still depends on are the last row of the previous group
and the rows of the group itself. They follow one at a time behind a barrier,
and each goes as an ordinary term to the lanes above the lane that owns the next
row and as the last term to that lane. The transposed solve ends with a scaling
routine, a per-lane term for every row that multiplies W[i] by d_i.

Factorization
-------------

The factorization copies S to C through per-lane terms with the scalar 1.0,
unless C coincides with A. Then, for each column k:

#. Behind a barrier, the sequencer reads C[k][k], takes its square root in the
   RSQ unit, writes it back, takes the reciprocal and writes d[k].
#. The column step streams the single word d[k] against the scalars C[i][k] of
   the rows below k and writes C[i][k].
#. The trailing update reloads each row i below k, from column k + 1 on, with a
   per-lane term against 1.0, and then streams column k below the diagonal
   (stride equal to the pitch) against -C[i][k] as the row's last term.

Each of these routines starts with a barrier. A final routine multiplies every
row i by d_i with per-lane terms. The RSQ unit takes at most 40 cycles for a
square root or a reciprocal.


Scratchpad access pipeline
==========================

The scratchpad holds 4096 words in eight word-interleaved banks (bank = address
bits [2:0]). The 512 x 32 bank macro needs most of a cycle to read, so its
output is registered right at the macro, and the reach of up to 2 mm across the
die is taken in separate cycles before and after it.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Stage
     - Placed at
   * - 0
     - Address generator issues the request
     - centre
   * - 1
     - Crossbar arbitration done, request registered in the bank port
     - bank
   * - 2
     - SRAM samples address and data
     - bank
   * - 3
     - Read data registered in the bank port
     - bank
   * - 4
     - Read data in the lane operand register
     - centre
   * - 4 to 9
     - FMA, five stages
     - centre
   * - 10
     - Result registered in the bank port
     - bank
   * - 11
     - SRAM write
     - bank

The back-substitution recurrence is counted from the SRAM read of a row's last
operand (edge 2) to the SRAM read of the first word that depends on it (edge 12,
the cycle after the write at edge 11). That is 10 cycles in the table against
the limit of 14. The barrier in front of the dependent term waits for the
write-back grant and then issues the term's scalar read before its first stream
word, so about 12 cycles are expected. One more crossbar stage each way would
add 2 more and reach the limit. The address generator measures the figure on
every solve pass and the RECURRENCE register reports the largest value of the
last one. The triangular solve works on rows already scaled by the reciprocal
of their diagonal, so no multiply by a reciprocal sits inside the recurrence.


Descriptor ring and scoreboard
==============================

Descriptor frames land in the 256-word descriptor RAM, used as a ring of 32
slots of 8 words. The words of a descriptor go into the slot at the ring's
write pointer, which moves to the next slot only when the descriptor takes a
scoreboard entry. A rejected descriptor leaves its slot to the next one, and a
link reset returns the word count to 0, so a descriptor cut by the reset leaves
nothing behind.

The scoreboard has 8 entries, allocated in the order in which frames arrive.
Write frames, read frames and descriptors all take entries. The decoder takes a
write or read frame only while an entry is free, and a read frame only while
fewer than four earlier reads wait to start, because read headers wait for the
transmit path in a four-deep queue. A descriptor goes into the ring first and
then waits for an entry, and the decoder takes no later frame until it has
one. Only passes that hold an entry own a slot, and passes start in order, so
at most 8 passes and one descriptor being received use the 32 slots, and the
words of a new descriptor never land in a slot that a waiting pass owns.

A link reset returns the decoder to the header of the next frame, but a
descriptor received whole that still waits for an entry stays in the fetch.
The decoder takes no frame while the fetch holds a descriptor, and the fetch
has priority at the allocation, so that descriptor takes its entry ahead of
every frame received after the reset and no grant serves both requesters.

Each entry has a read mask and a write mask over the 64 blocks of 64 words. A
block is in a mask when the span of an operand touches it. An entry may start
when every older unretired entry satisfies two conditions: it writes no block
that this entry reads or writes, and it reads no block that this entry writes.
Three servers take entries, each in the order of its own entries.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Server
     - Entries
     - Retires when
   * - Receive path
     - Write frames
     - Its last word has been granted. The path finishes a write frame before
       it decodes the next frame.
   * - Transmit path
     - Read frames
     - Its last word is in the transmit FIFO
   * - Sequencer
     - Passes, one at a time
     - Its last write has been granted

A rejected descriptor is allocated and retires at once. A descriptor flagged
for epoch gating also waits until EPOCH_COUNT reaches its epoch number. The go
signal to each server is registered. It is computed from the table at the end of
a cycle, so a retirement takes effect one cycle later, which is conservative.
While the link is in reset no go is given to the receive and transmit paths, so
a go computed before an abort can never be acknowledged after it.

Ordering models
---------------

The ordering rules were model-checked in Murphi before the scoreboard RTL was
written. ``make model`` builds both models with rumur, compiles them with
``-O2 -mcx16`` and runs each for at most five minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 46 16 20

   * - Model
     - Contents
     - Size
     - Result
   * - ``kfa_order``
     - Host frames through the receive FIFO, frame decoder, descriptor ring,
       scoreboard, three in-order servers, epoch strobe and one link reset.
       Checks the data of every read and pass against arrival order with block
       version numbers, the final memory, and deadlock.
     - 2 blocks, 2 entries, 3 frames, 6-message queue, descriptors of 2 words
     - 2,162,318 states, no error, 15 s
   * - ``kfa_issue``
     - The issue pipeline cycle by cycle: a table of entries with masks, the age
       matrix, registered go per server, acknowledge, retire, allocation, entry
       and exit of link reset with abort, every combination of these in each
       cycle. Checks each acknowledged go against a rule computed from arrival
       order, the age matrix, and one running entry per server.
     - 3 entries, 2 blocks
     - 103,958 states, no error, about 2 minutes

``kfa_order`` ran 11 min 40 s at 3 entries and 4 frames, so it was cut down to
the size above. It leaves out more than 2 blocks, 3 or more entries, descriptors
of 8 words (2 words stand for 8), writes of single words inside a frame (a write
frame writes its blocks at once), the FIFO's own flow control, epoch numbers
above 1, more than one link reset in a run, and the engine reset.
``kfa_issue`` leaves out more than 3 entries and more than 2 blocks, epoch
gating, which ``kfa_order`` covers, and rejected descriptors, which it models as
an allocation that retires at once.

The models found or decided the following.

* A descriptor header was accepted while every ring slot belonged to a waiting
  pass, so its words overwrote a waiting descriptor (trace: three passes, the
  first gated, then a fourth descriptor). The ring's write pointer now moves on
  only when a descriptor takes an entry, and the ring is sized as described
  above.
* After a link reset, a block that an aborted write frame was to write holds old
  or partly new data. It is defined again only after a later write. Older passes
  that write it still land, and everything else follows arrival order.
* Without the rollback of the working ring pointer, the model fails with
  descriptor words from another frame. A variant of the model shows this.
* A variant of ``kfa_issue`` without the write-after-read condition fails.

Each counterexample is a test case, listed in *Oilfish-KFA design review*.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 34 8 16 20

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Ports and clock
   * - Scratchpad banks 0 to 7
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 8
     - 416.64 x 191.34
     - One port, ``core_clk``
   * - Descriptor RAM
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - 416.64 x 118.78
     - One port, ``core_clk``
   * - Receive FIFO
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - 702.83 x 136.97
     - A writes on the link clock, B reads on ``core_clk``
   * - Transmit FIFO
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - 702.83 x 136.97
     - A writes on ``core_clk``, B reads on the link clock

A bank is selected (MEN high) only in a cycle that reads or writes it. A_DLY and
B_DLY are tied to 1. Every macro has its own BIST port, driven by ``kfa_mbist``
on the core clock.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - Clock
     - Source
     - Period
     - Setup uncertainty
   * - ``core_clk``
     - ``core_clk`` pad
     - 8.68 ns (115.2 MHz)
     - 0.26 ns
   * - ``link_rx_clk``
     - ``link_rx_clk`` pad, forwarded by the host
     - 20 ns
     - 0.60 ns
   * - ``link_tx_clk``
     - Generated on the output ``link_tx_clk``
     - 20 ns
     - 0.60 ns
   * - ``spi_sclk``
     - ``spi_sclk`` pad
     - 40 ns
     - 1.20 ns
   * - ``core_clk`` in scan shift
     - ``core_clk`` pad
     - 40 ns (25 MHz)
     - 1.20 ns

Hold uncertainty is 50 ps on every clock. The three sources are mutually
asynchronous, and 115.2 MHz gives 72,000 core cycles for each 1.6 kHz IMU
sample. The whole link domain, receive and transmit, runs on ``link_rx_clk``
in every mode but scan shift, and ``link_tx_clk`` is its forwarded copy. During
MBIST only the link-side clock pins of the two FIFO macros move to
``core_clk``. ``spi_sclk`` toggles only during a transfer.

The transmit data and frame outputs are timed against ``link_tx_clk`` at
their pads. The link clock reaches them as data through the select pins of
the transmit muxes, so their hold check has no register to delay and the
resizer cannot repair it. The flow puts three sg13g2_dlygate4sd3_1 in front
of each select pin after the clock tree (``flow/post_cts.tcl``), and after
the ECO rounds a stage of its own (``flow/port_hold.tcl``) puts one more behind each
transmit mux whose output misses hold by the 50 ps margin at the fast corner,
on the extracted routed database. The setup window of half a link period has
over 4 ns to spare for them. In run full-10 the ECO database missed by up to
33 ps at four outputs, and the stage delayed seven.


Resets
======

Every reset is active low, asserts asynchronously and is released through a
two-flop synchronizer in each clock domain that it reaches.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Domain
     - Asserted by
     - Contains
   * - Chip
     - ``rst_n``
     - Everything, including CONTROL, the MBIST controller, the strobe
       synchronizers and the cycle counter
   * - Engine
     - ``rst_n``, CONTROL.engine_reset, MBIST
     - Fetch, scoreboard, sequencer, address generator, crossbar, bank ports,
       lanes, RSQ and the engine registers. Asserts the link reset as well.
   * - Link
     - ``rst_n``, CONTROL.link_reset, CONTROL.engine_reset, MBIST
     - Both link paths and both FIFOs on both clocks, as one unit
   * - SPI
     - ``spi_cs_n`` high
     - The SPI bit counter and MISO shift register

The link domain is one reset unit across two clocks. Its core side is released
through a synchronizer on ``core_clk`` and its link side through one on
``link_rx_clk``. The engine reset asserts the link reset, because a frame cannot
resume against a cleared scoreboard. A link reset aborts the scoreboard's
unfinished write and read entries and discards a partly received descriptor,
while passes go on.

While ``test_mode`` is high, every reset synchronizer output is forced inactive,
so scan shift is not disturbed by a reset.

The chip reset sets the enable flop of every unit clock gate, so the gates pass
``core_clk`` while ``rst_n`` is low and every flop behind them sees clock edges
during the reset. In silicon the asynchronous clear needs no clock, but a
simulation that starts from arbitrary register values with ``rst_n`` already
low has no reset edge and clears a flop only on an edge of its clock. The gates
close one cycle after the reset ends, when the enables take the wake levels.

The ``spi_sclk`` flops get no clock edge during any reset. A testbench that
starts from arbitrary register values must therefore raise ``spi_cs_n`` after
time zero and before the first transfer, or the SPI bit counter keeps its start
value and the first status byte comes out shifted. It should also drop
``rst_n`` only after ``rst_n`` has been high for at least 2 ``core_clk``
cycles. Otherwise the SPI request toggle can keep its start value and issue one
register access with a random command after the reset.

Minimum lengths
---------------

A clear reaches every flop that holds control state without a clock edge. The
length of a reset is set by what a clear does not reach:

* The SRAM macros have no reset. An access registered on the edge before the
  assertion still completes. If the reset cuts a running MBIST, BIST_EN falls
  with it, and every macro port must then see an idle edge of its own clock.
  This takes 1 core cycle and 1 link cycle.
* A cut MBIST also returns the link-side clock pin of each FIFO macro from
  ``core_clk`` to ``link_rx_clk`` through a plain mux cell, which can give one
  runt pulse. That macro port must see a whole ``link_rx_clk`` cycle after the
  switch while the link is still held. This takes 1 link cycle.
* The latch of each unit clock gate takes its new enable in the next low phase
  of ``core_clk``. This takes 1 core cycle.

That is 2 core cycles and 2 link cycles. ``rst_n`` must therefore be held low
for at least 16 ``core_clk`` cycles and 4 ``link_rx_clk`` cycles, which keeps a
margin of 8 and 2 over these counts. At the nominal clocks that is 139 ns and
80 ns, so a 200 ns pulse meets both. Both clocks must run during the reset.

The CONTROL reset bits are set by one SPI write and cleared by another, so they
last at least one transfer and the minimum high time of ``spi_cs_n``, which is
48 x 40 ns + 100 ns = 2.02 us. That is 232 core cycles and 101 link cycles, far
above the same minimum. The SPI reset by ``spi_cs_n`` needs only the clear, and
its 100 ns minimum comes from the register crossing (see Derived sizes and
margins).


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - State
   * - ``func``
     - 0
     - 0
     - Normal operation, MBIST idle
   * - ``mbist``
     - 0
     - 0
     - BIST running on ``core_clk``, with the link-side clock pins of the FIFO
       macros on ``core_clk`` and the link logic in reset on ``link_rx_clk``
   * - ``shift``
     - 1
     - 1
     - Every flop on ``core_clk`` at 25 MHz through the test clock muxes

Each mode is constrained separately. In scan mode eight
chains of equal length (within one flop) run from the ``link_rx_data`` pads to
the ``link_tx_data`` pads, where a mux in front of each transmit data pad selects
the chain tail while ``test_mode`` is high. ``test_mode`` and ``scan_en`` are the
only static inputs. ``bist_start``, ``imu_epoch`` and ``pps`` are synchronized in
the core domain.


Clock gating
============

Unit clock gates sit near the root of ``core_clk``, one for each lane, the RSQ,
the crossbar with its bank ports, the engine control (fetch, scoreboard,
sequencer and address generator), and the core side of each FIFO. Register-group
gates below them come from synthesis. All gates are scan gates (sg13g2_slgcp_1)
with the test enable on ``scan_en``. At least 90% of the flops must sit behind a
gate.

The scoreboard decides late in the cycle, so each unit enable is registered one
cycle ahead of its gate, in a flop placed beside the gate on the ungated clock.
Each unit exports a wake level that it holds until its work is done, and a
wake-up event is held as a level until the woken unit acknowledges it, so the
extra cycle loses nothing. Everything that must wake a gated unit stays on the
ungated clock: the synchronizers, the FIFO full and empty compares with the
pointers they compare against, the strobe counters, the PPS logic and the enable
flops.

The three power workloads are full load (back-to-back 24 x 24 multiply passes
with both links streaming, ``test=workload``), partial load (one epoch in each
IMU sample, ``test=epoch``) and idle (clocks running, ``test=idle``). Idle
standard-cell power must stay at or below 15% of full load and partial load at
or below 55%, measured from the final netlist's activity in those runs.


Clock tree
==========

``core_clk`` is built to the plan below by the flow's clock scripts
(``flow/clock_tree.tcl`` before the tree builder, ``flow/clock_balance.tcl``
after it). They place the trunk, the gates and the trees of the register-group
gates by query, and leave to the tree builder only the nets that fan out over a
whole unit. ``link_rx_clk`` and ``spi_sclk`` clock 309 and 66 registers near
their pads and are buffered by the tree builder alone.

Sinks and loads
---------------

In the func mode ``core_clk`` clocks 9,716 registers and 11 SRAM clock pins.
Of the registers, 98% sit behind a gate: 7 unit gates from the RTL and about
250 register-group gates from synthesis, nearly all of them below a unit gate.
The 190 registers behind no gate are the synchronizers, the enable flops and
the FIFO compares, spread over the whole core. The pin loads are those of the
typical Liberty.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Sink
     - Pin (fF)
     - Count
     - Total (pF)
   * - Register clock pin (sg13g2_sdfrbpq_1 and its kin)
     - 2.94
     - 9,716
     - 28.6
   * - Gate clock pin (sg13g2_slgcp_1)
     - 4.98
     - about 310
     - 1.5
   * - SRAM clock pin
     - 3.80
     - 11
     - 0.04

Clock wire is estimated at 0.145 fF/um, the platform's figure for clock nets.
At the register pitch of about 18 um a leaf of eight registers spans about
50 x 50 um and needs about 100 um of wire, so a leaf net carries 23.5 fF of
pins and about 15 fF of wire. Leaves that collect registers from a wider area
reach 60 to 90 fF.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Design
   * - Trunk
     - The clock enters at the west pad at mid-height. A sg13g2_buf_16 at the
       core's west edge, one at the centre of the registers and the fewest
       between them that keep each run within 500 um carry it across and then
       up or down, spread evenly along the path. The centre is found by query
       (about 1640, 1200 um in this outline, 1,400 um of path from the core's
       edge), so the trunk has four buffers 470 um apart. A buf_16 drives
       500 um (73 fF) and the next buffer (17 fF) with an edge of about 60 ps.
   * - Root
     - The last trunk net drives three sg13g2_buf_16 beside it. The unit
       driver drives the clock pins of the seven unit gates, which stand side
       by side at the centre. The ungated driver drives the tree of the
       registers behind no gate (below). The root driver drives every other
       load of the pad: the SRAM clock pins, the group gates of ungated logic,
       and the core inputs of the two test clock muxes.
   * - Ungated tree
     - The registers behind no gate (about 190: synchronizers, enable flops,
       FIFO compares) lie in small groups across the whole core. Up to
       release 1.3's first run they hung on the root net, and the tree
       builder spread them over the 32 leaves of its H-tree by count, so that
       leaves stood 500 to 1,370 um from some of their registers (run
       full-9), and the latest register of ``core_clk`` sat behind one. They
       now get a tree of their own, built as a group tree: registers within
       200 um of each other form a place, each place is cut into leaves of at
       most 8 registers within 100 um (half perimeter), and upper levels of at
       most 8 buffers follow, each buffer at the centre of what it drives.
       The tree builder does not touch it, and the balancing step delays its
       early branches with the others.
   * - Unit gates
     - Each unit gate (sg13g2_slgcp_1, with the drive of the smallest buffer)
       drives one buffer beside it, and that buffer drives the unit's net,
       which reaches up to 1 mm from the centre. The enable flop of each gate
       stands next to it on the ungated clock.
   * - Unit trees
     - The tree builder buffers the root net and the net of each unit, with
       leaves of at most 8 sinks (the kit's fanout limit) within 100 um. The
       sinks are the unit's registers behind no group gate and its group
       gates. The tree builder keeps the SRAM clock pins on nets of their own,
       apart from the registers.
   * - Group gates
     - Each register-group gate is placed at the centre of its registers. A
       gate whose registers lie more than 200 um apart is copied once for each
       place, and a gate of more than 64 registers once for each 64. The gate
       then stands away from the logic that makes its enable, and it sees its
       clock before the registers that launch that enable. Where it stands more
       than 100 um from the enable's driver, a sg13g2_buf_4 beside the driver
       takes over its enable pin, so that the small cell that ends the enable
       logic does not drive the long wire.
   * - Group trees
     - Each group gate drives a buffer beside it. Up to 8 registers hang on
       that buffer, and up to 64 on leaf buffers below it. The registers are
       cut into clusters of at most 8 across the longer side of their area,
       and each leaf stands at the centre of its cluster.
   * - Sizes
     - Every tree buffer below the trunk is sized to its load once the tree is
       built. A leaf, which drives registers, takes the smallest buffer that
       carries at most 27.5 fF per unit of drive (sg13g2_buf_2 up to 55 fF,
       buf_4 up to 110 fF, buf_8 up to 220 fF). Its edge then stays within
       0.12 ns at the typical corner, inside the 0.15 ns limit. A buffer that
       drives other tree cells takes 11.25 fF per unit, so that the few upper
       levels stay fast. Larger loads take a buf_16.
   * - Balance
     - The trees below different gates have different depths. After sizing, a
       script walks the tree from the end of the trunk down and delays each
       early branch at its input, or just after its gate for a gated branch,
       so that the delay stops with the gate's clock. A branch is delayed by no
       more than its latest register allows, so the latest arrival sets the
       insertion and no register moves past it. Long delays are made of
       sg13g2_dlygate4sd3_1 (about 0.6 ns at the slow corner) and the rest of
       sg13g2_dlygate4sd1_1 and sg13g2_buf_2. No dummy load is used.
   * - Wire estimate
     - The tree is sized and balanced with a clock wire estimate of
       1.54 ohm/um and 0.162 fF/um, the mean of Metal2 to Metal5 in the
       shares that the global route gives the tree's upper nets (28%, 40%,
       18% and 14%). The platform's own estimate takes the resistance of
       Metal2 (2.49 ohm/um). With it, the early branches were delayed up to a
       latest branch that extraction then made faster, which left the
       insertion set by the delayed branches (run full-5).
   * - After routing
     - The ECO's clock round runs at the typical corner, where the clock slew
       limit of 150 ps applies, and takes each leaf whose registers see an
       edge over 0.145 ns there and has pins more than 200 um from its
       buffer. It first gives that leaf a sg13g2_buf_8, which brings its
       registers earlier, and only where the edge is still slow does it put a
       sg13g2_buf_8 beside each distant group of pins. Judged at the slow
       corner against 0.15 ns, the round split nine leaves that met the limit
       and delayed the latest register by 0.20 ns (run full-8).
   * - SRAMs
     - Branches that clock an SRAM are not delayed. The banks then see the
       clock about 0.8 ns before the registers, which helps their 0.85 ns input
       hold at the slow corner, while the 6.4 ns read still leaves about 2.5 ns
       to the bank-port register.

Levels
------

The levels count cells after the pad cell. The times are at the slow corner
with 5% OCV and the placement estimate of the wires, before balancing.

.. list-table::
   :header-rows: 1
   :widths: 20 56 12 12

   * - Register
     - Cells from the pad
     - Cells
     - Arrival (ns)
   * - Behind no gate
     - 4 trunk, root driver, 3 to 5 levels of the root tree
     - 8 to 10
     - 2.4 to 2.8
   * - Behind one gate
     - 4 trunk, unit driver, unit gate, gate buffer, 3 to 5 levels of the unit
       tree
     - 10 to 12
     - 2.3 to 3.3
   * - Behind two gates
     - 4 trunk, unit driver, unit gate, gate buffer, 3 to 4 levels of the unit
       tree, group gate, group buffer, up to one leaf level
     - 11 to 14
     - 2.6 to 3.5

A tree level takes 0.15 to 0.25 ns at the slow corner, a gate about 0.2 ns
with a buffer beside it, and the board driver, pad and trunk 1.0 ns together.
The balancing step moves every register up to within about 0.25 ns of the
latest, with a chain of up to about 1 ns on the registers behind no gate.

Power
-----

With every gate open, the switched capacitance of the tree is about 60 pF:
28.6 pF of register pins, 1.5 pF of gate pins, about 6 pF of buffer inputs,
and about 25 pF of wire, most of it in the leaves. At 1.2 V and 115.2 MHz each
picofarad switched every cycle costs 0.166 mW, so switching takes about
10 mW with every gate open. The buffers' internal power adds about 4 mW, most
of it in the leaves, which is why the leaves are the smallest buffers that keep
the edge. At full load many group gates are closed in most cycles (an
accumulator row is written once every 24 cycles), so the clock power of the
workload lies well below that bound.

Figures
-------

The figures below are from the project's clock report (``make clock-report``)
on the routed database of run full-10, with extracted parasitics. Insertion
runs from the clock port, through the board driver that the constraints
assume, to the clock pins of the registers. Skew is the spread of the register
arrivals, with the SRAM clock pins left out.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 14 12 14

   * - Clock
     - Insertion slow, min / mean / max (ns)
     - Insertion fast, min / mean / max (ns)
     - Skew slow / fast (ns)
     - Levels
     - Registers
   * - ``core_clk``
     - 2.757 / 2.961 / 3.238
     - 1.184 / 1.272 / 1.373
     - 0.481 / 0.189
     - 9 to 17
     - 9,716
   * - ``link_rx_clk``
     - 2.129 / 2.331 / 3.030
     - 0.897 / 0.976 / 1.271
     - 0.902 / 0.374
     - 8 to 10
     - 309
   * - ``spi_sclk``
     - 1.579 / 2.030 / 2.401
     - 0.634 / 0.820 / 0.974
     - 0.822 / 0.341
     - 5 to 6
     - 66

The insertion of ``core_clk`` misses its target of 3.2 ns by 0.038 ns, and the
miss is listed open. The ungated registers, on their own tree since run
full-10, arrive by 3.084 ns (3.242 ns in run full-9), and the registers behind
two gates by 3.120 ns. The latest register
(``u_core.u_lane[0].u_fma_lane.store_used[0]``) is one of six registers
behind the unit gate of lane 0 alone, which the tree builder hung on a leaf
about 600 um away. The ECO's clock round put a sg13g2_buf_8 beside them, and
that buffer sets the insertion. The fix is to build the leaves of these
registers in the tree script too, as for the ungated registers. The worst
clock edge at the typical corner is 141.6 ps, against the limit of 150 ps.

The eleven SRAM clock pins of ``core_clk`` are reached at 1.99 to 2.29 ns at
the slow corner, about 0.7 ns before the mean register (2.96 ns), because their
branches are left out of the balancing. The earlier clock gives the macros'
input hold of 0.85 ns at the slow corner most of its margin, and the bank-port
registers that take the read data still see the 6.4 ns read within the period.

The tree of ``core_clk`` has 2,358 buffers on its register paths (139
sg13g2_buf_16, 174 buf_8, 586 buf_4 and 1,459 buf_2), 78 delay cells (69
sg13g2_dlygate4sd1_1 and 9 sg13g2_dlygate4sd3_1) and 310 gates, and no dummy
load.

At full load the clock network takes 9.18 mW of the sign-off command's power
check (9.63 mW in run full-9), and 10.7 mW of 42.0 mW in the project's
power report of the workload's own window, which also counts the leakage of
the decap cells (about 0.1 mW) in its clock network group.
The clock power target of 11.0 mW applies to the sign-off command's figure,
which the ``clock_targets`` check reads. The sign-off check averages the whole
workload simulation, its start and end included, while the project's report
takes only the window in which both lanes run every cycle, so the report reads
higher.
In idle the unit gates are closed and most of the remaining clock power is in
the trunk, the root tree and the ungated branches.


MBIST
=====

The March test is started by a rising edge of ``bist_start`` or by
CONTROL.bist_start. The controller first sets CONTROL.engine_reset and
CONTROL.link_reset, so every functional port is idle and stays in reset after
the test until you clear them. It switches the link-side clock pin of each FIFO
macro (A_CLK of the receive FIFO, B_CLK of the transmit FIFO) to ``core_clk``
through a clock mux beside the macro, because the macro timing models time DOUT
only from A_CLK and B_CLK. The link logic itself stays on ``link_rx_clk`` and
is held in reset, so the link ports keep their functional timing in the mbist
mode. The controller waits 32 cycles for the switch, raises BIST_EN on all 11
macros and waits 2 cycles, since the macros forbid any access in the cycle
before and after BIST_EN changes.

March C- then runs on all macros in parallel over 512 addresses. Its elements
are w0 (up), r0 w1 (up), r1 w0 (up), r0 w1 (down), r1 w0 (down) and r0 (up),
which is 10 operations a word. The 256-word macros take part for the addresses
below 256 only. Each two-port macro is written through port A and read through
both ports. After 4 cycles for the last compare, BIST_EN falls, the controller
waits 2 cycles, switches the clocks back and waits 32 cycles, and then sets
``bist_done`` and ``bist_pass``. The length is derived below.


Pins
====

All 64 pads are sg13g2_io cells at an 85 um pitch (80 um cell and 5 um filler):
36 signal pads, 6 core VDD, 6 core VSS and 16 I/O supply pads, with a core pair
on every edge. The pad order is in *Oilfish-KFA pinout*. The south edge carries
the inherited order of both link ports, the north edge SPI, ``irq``, ``err`` and
the test pins, and the west and east edges the core clock, reset, IMU epoch
strobe and PPS.

The link transmit outputs and ``link_rx_ready`` use 30 mA pads and the other
outputs 16 mA pads, because a 4 mA pad into 10 pF gives an edge of about 14 ns.
The port timing is in *Oilfish-KFA interface*, section Ports.


Floorplan
=========

The die is 3200 x 2210 um and the core 2490 x 1497 um, derived below from
the routed cell area. The core is laid out by data flow, from the link at the
south edge to the compute band in the middle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - North row
     - Banks 0 and 1, descriptor RAM, banks 2 and 3, unturned (R0) so their pins
       face south, with 60 um channels between them
   * - Compute band
     - Bank ports along both bank rows, crossbar and address generator in the
       centre, lane 0 west and lane 1 east of it, RSQ, fetch, scoreboard, SPI
       and registers beside the centre
   * - Middle row
     - Banks 4 to 7, mirrored (MX) so their pins face north, centred under banks
       0 to 3
   * - West and east columns
     - Receive FIFO (west) and transmit FIFO (east), turned so their pins face
       the centre, from the south edge up
   * - South strip
     - Link receive logic behind the receive pads, link transmit logic behind
       the transmit pads
   * - Whitespace
     - Spare cell clusters on a 170 um lattice over every region that holds
       cells, with larger clusters at the control units, and decap cells in
       every free site that a sg13g2_decap_4 fits (section Spare cells and
       decoupling)

Every signal pin of the single-port macros lies on the bottom edge in R0, so the
orientation is chosen by the side that the pins face, and the floorplan check in
CI tests that side. The SPI logic sits near the north signal pads, which face
the channels beside the descriptor RAM.

The core clock enters from the west pad at mid-height and runs as a trunk to the
centre of the compute band, from which the tree is balanced. The bank macros are
clocked a little early, so that their 0.85 ns input hold at the slow corner is
met mostly by skew and partly by delay cells (about 1,000, estimate). The link
clock tree stays in the south strip and the FIFO columns, with the capture flops
next to the receive pads. The receive inputs need 1.5 to 2 ns of delay before
the capture flops to hold at the fast corner against the 1.0 ns minimum input
delay, which the 6.5 ns window of each DDR byte allows.

The placement of each region follows from the core's edges by query, so the
table below is what the flow gives for this outline. Coordinates are in um from
the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Place
   * - Core
     - 355.2 to 2845.0 across, 355.3 to 1852.2 up
   * - North row
     - Lower edge at 1660.9 (descriptor RAM at 1733.4), against the top of the
       core, from 438.5 to 2761.7 across
   * - Middle row
     - 655.3 to 846.7 up, 300 um above the core's lower edge, from 676.8 to
       2523.4 across
   * - Compute band
     - 846.7 to 1660.9 up between the two bank rows, 814 um deep, with a 20 um
       halo kept free along each row
   * - FIFO columns
     - 355.3 to 1058.2 up, against the west and east edges of the core, so
       that 603 um lie between their tops and the north row
   * - South strip
     - 355.3 to 655.3 up, between the FIFO columns
   * - West and east pads
     - Eight on each edge at the 85 um pitch, centred on the edge from 767 to
       1442 up; ``core_clk`` at 1022 to 1102 and ``imu_epoch`` opposite it

The core clock trunk starts at the core's west edge at the height of the
``core_clk`` pad (1062 um). The centre of the registers, found by query after
placement, lies near (1640, 1200) um, so the trunk runs about 1,265 um across
and 140 um up, 1,400 um in all against 1,380 um in the outline of release 1.1,
because the pad and the band both moved down by 85 um. It keeps four
sg13g2_buf_16, evenly spread at about 470 um.

Routing demand
--------------

The global route of run full-5 used 30.0% of Metal2, 31.2% of Metal3, 11.2% of
Metal4 and 8.5% of Metal5, with 5.33 m of wire and no overflow. These are
means over the whole grid. Nearly all of the logic sits in the compute band,
whose area outside the macros shrinks from 2.39 to 1.97 mm2, so the band's own
demand rises from about 41% and 43% of Metal2 and Metal3 to about 50% and 52%
(estimate), somewhat less because the vertical wires are shorter. Over the
whole grid the signal tracks outside the macros shrink from 3.27 to 2.85 mm2,
which would give means of about 34.5% and 35.8%. Half of the band's tracks
then stay free, which is still no overflow, and the global route of each run
is judged for overflow and its congestion map before detailed routing. The
global route of run full-8 had no overflow and used 32.4%, 34.6%, 11.8% and
11.5% of Metal2 to Metal5 over the whole grid, with 5.45 m of wire.

The crossbar's reach shrinks with the band. The pins of the north row face
south at 1660.9 um and those of the middle row face north at 846.7 um, which
is 814 um apart against 984 um before. The longest request wire, from the
address generator at the centre to the bank port of bank 0 or bank 3 at a
corner of the band, falls from about 1.6 mm to about 1.5 mm (Manhattan), or
about 0.04 ns less at 0.4 ns/mm at the slow corner.

After the port hold and reach stages the flow extracts the routed database
and looks for nets whose extracted network does not join every pin
(``flow/open_nets.py``).
The extractor joins a net's wire runs where they meet, and on rare routes it
leaves the driver's run apart from the loads' runs although the shapes touch,
so the net would get no wire delay in any timing check. The wire stage
(``flow/wire_repair.tcl``) routes each such net again with the straight runs
of its old wire blocked, because with the same room the router draws the same
wire, and repeats with the nets of the cells within 10 and then 30 um until
none is open. In run full-11 one tie net of a spare cluster needed it.


Power grid
==========

The core ring runs on TopMetal1 and TopMetal2 and is fed from the core supply
pads only. Straps run on TopMetal1 (vertical) and TopMetal2 (horizontal) over
the whole core, and Metal1 follows the rows. Metal5 straps cross each bank and
the descriptor RAM over their Metal4 supply pins. The turned FIFOs have their
Metal4 supply bars running horizontally, parallel to Metal5, so TopMetal1
straps are placed over those bars by script and joined to them with a Metal4 to
TopMetal1 via stack. Signals route on Metal1 to Metal5.

The straps are 4 um wide at a 50.4 um pitch on both top layers, so the core
of 2490 x 1497 um holds 49 vertical and 29 horizontal straps. The shallower
core takes four horizontal straps fewer than the outline of release 1.1, so
each of them carries 14% more current over the same length, while the vertical
straps keep their current and lose 10% of their resistance. A mesh model of
the two top layers fed from all four sides of the ring gives a peak drop 3%
below that of release 1.1 (estimate, without the path from the pads to the
ring), and the IR check of each run measures it.

The static drop must stay within 2% per rail at 1.25 times full-load power,
which is 1.6% at the power of the full-load workload.

The decap cells and the spares sit in the rows like any other cell and are fed
by the Metal1 rails, so the straps do not change. The decap cells draw only
their leakage, and the spares, with every input tied, draw only theirs.


Spare cells and decoupling
==========================

The base layers of the chip (the cells, their places and the fill) must be
able to take a later fix that changes only the metal. The core therefore holds
clusters of spare gates and flops within reach of every cell, and the
whitespace holds decap cells for the charge that full load draws in each
cycle. Cells, fill and placement are frozen from this release on.

Spare cells
-----------

The mix follows the fixes that this design would most likely need after
tapeout: an inverted or gated condition (a wrong polarity, a missing
qualifier on a valid or an enable), a term added to a decode or an enable
(a scoreboard hazard, a register address, a clock-gate enable), a state or
pipeline bit (a flag held one more cycle, a missing sticky bit), and a data
bit selected by a mux (a bypass or a hold). A floor cluster serves the first
of each kind, and a control cluster adds the wider decode terms and three
more flops.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Cell
     - Floor cluster
     - Control cluster
     - Typical use
   * - sg13g2_inv_2
     - 2
     - 2
     - Inverted condition
   * - sg13g2_nand2_2, sg13g2_nor2_2
     - 2 each
     - 2 each
     - Gated condition, AND or OR of two terms
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - 1 each
     - Term added to a decode or an enable
   * - sg13g2_nand3_1, sg13g2_nor3_1, sg13g2_a22oi_1
     - none
     - 1 each
     - Wider decode term
   * - sg13g2_mux2_2
     - 1
     - 1
     - Data bit selected by a mux
   * - sg13g2_xor2_1
     - 1
     - 1
     - Compare or polarity term
   * - sg13g2_buf_4
     - 1
     - 1
     - Drive of a rerouted long wire
   * - sg13g2_dfrbp_1
     - 1
     - 4
     - State or pipeline bit, with reset and both outputs
   * - Cells, area
     - 12, 177.8 um2
     - 18, 364.7 um2
     -

A fix must find a spare of each kind within 200 um (Manhattan) of every cell
that it changes, which is about 0.2 ns of extra wire at the slow corner. The
clusters are placed after global placement by ``flow/spare_cells.tcl``.

The control logic gets one control cluster each, on the placed register
nearest the centre of its unit's registers: scoreboard, descriptor fetch,
pass sequencer with the address generators, link receive, link transmit,
SPI with the configuration registers, and MBIST. That makes the spares
denser where most fixes are expected.

The floor lies on a checkerboard lattice with a pitch of 170 um. Every other
point of a square lattice is left out, and each remaining point then reaches
the plane within the pitch. A point keeps a cluster only if a placed cell lies
within its reach, and the cluster is laid out on the placed cell nearest the
point, so the floor is even across the compute band, the south strip and the
rows beside the macros, and none lies on a macro. Cells left more than 175 um
from every cluster, the control clusters included (they hold the floor mix),
get further floor clusters, each on the uncovered cell that reaches most of
the others. A lattice cluster whose cells all lie within the reach of other
clusters is then dropped. The lattice is tried at eighteen offsets (thirds of
the pitch over two pitches across, since one pitch across gives the other half
of the squares, and over one pitch upright), and the offset that needs the
fewest clusters is kept. The pitch and the 175 um stay inside 200 um, because
a cluster's cells spread from its centre (about 12 um in open rows, up to
47 um against a macro row in run full-9) and legalisation still moves cells
afterwards.

Timing repair, the clock tree and the scan shift hold repair add cells after
this step, some where global placement had put nothing: in run full-9, 24
hold delay cells, repair buffers and link clock buffers at the receive pads
and the receive FIFO's pins lay 201 to 308 um from the nearest cluster. So
once the shift hold repair is placed, ``flow/spare_reach.tcl`` gives every
core cell that lies more than 185 um from each cluster centre a floor cluster,
each on the uncovered cell that reaches most of the others within 175 um, and
ties its inputs in groups of up to eight within 60 um. The 15 um left to the
200 um is for the ECO's legalisations. In run full-10 that step added 6
clusters for 22 cells, and the final reach is 179.4 um at most. The reach is
measured by the ``spare_cells`` check from each cell to each cluster's
centre.

The global-route repair, the ECO rounds and the hold stage of the link
transmit outputs still add cells after that step. In run full-11 three
buffers of the global-route repair lay up to 218.8 um from a cluster centre.
So the reach stage (``flow/reach_repair.tcl``), after the port hold stage,
runs the same measure on the routed database and gives every cell more than
185 um from each cluster centre a floor cluster in the same way. The new cells
are legalised beside them, with the nearest decap cells removed to make room,
and their nets are routed as in an ECO round. In run full-12, on the port
hold database of run full-11, it added one cluster for those three buffers.

On the placement of run full-8 the plan of release 1.3's first run gave 75
floor clusters and 7 control clusters, 1,026 cells and 15,889 um2, which is
1.64% of the 0.970 mm2 of flops and logic. In run full-10 the spare step
placed 70 floor and 7 control clusters (966 cells, 15,000 um2) and the reach
step 6 floor clusters, 83 clusters with 1,038 cells and 16,067 um2 in all
(1.66%). The ``spare_cells`` check accepts 1.2 to 1.8%.

Each spare input (the flops' clock, data and reset included) is tied low, and
the tie step shares the tie cells (see Tie cells below). The outputs are left
unconnected. The spare gates are set ``dont_touch``, so the resizer neither
uses nor resizes them. The spare flops are left free, because the tree
builder stops on a ``dont_touch`` flop (ODB-0370), and since nothing drives
their clock they offer the resizer nothing to repair. The hand-off lists
every spare with its cell, place and cluster (``spare_cells.csv``, written by
``scripts/spare_list.py``).

Spare flops
-----------

A spare flop's clock, data and reset are tied low, so it draws no clock
power and holds 0 in reset. A fix that uses one connects its clock pin to a
leaf buffer whose gating covers every cycle in which the new bit must load,
and never to a gate or an upper level:

* a bit of a register group, to a leaf below that group's gate;
* a bit that must load in any cycle of its unit, to a leaf directly below the
  unit gate, where the enable is that of the unit;
* a bit of ungated logic (a synchronizer, an enable flop, a FIFO compare), to
  a leaf of the root tree;
* a bit in the link receive or transmit logic on ``link_rx_clk``, to a leaf
  of that clock's tree, since the link clock has no gates.

The leaf must drive fewer than eight clock pins (the kit's fanout limit), and
its load with the new pin (2.8 fF) and wire must stay within the sizing rule
of its buffer (27.5 fF per unit of drive, so 55 fF on a sg13g2_buf_2). A leaf
without that margin cannot take the flop, because a metal-only fix cannot
resize its buffer. The flop then sees the clock of the registers on its leaf,
so it adds no skew, and the extra load delays that leaf by a few picoseconds.
The fix connects the reset to the unit's reset net and the data to its logic.
Its paths are then timed at the slow and fast corners, and hold is mended,
where needed, with another spare sg13g2_buf_4 in the data path. A spare flop
joins no scan chain, because adding it would change a chain's length and the
test patterns. The bit is therefore not scanned, and the fix's record says so.
The unused spare flops (104 in run full-10, 99 in run full-9) count as ungated flops in the
clock-gate share, about 1% of the flops.

Decoupling
----------

The charge that full load draws in one core cycle is Q = P / (VDD f). If the
droop within a cycle is held to 5% of VDD (60 mV) with that charge taken from
on-chip capacitance alone, the core needs C = Q / 60 mV. The cells' own quiet
nodes hold part of it: the node capacitance of the signal nets (wire and load
pins) less the switched capacitance Q / VDD, and the n-well junctions under
the cells. The decap cells must give the rest. The figures below come from
``scripts/decap_need.tcl`` on the final database of run full-8, with its
extracted parasitics, the typical Liberty and the full-load power of each
cell from the project's power report, and from ``scripts/decap_capacitance.py``
for the decap cells (kit models, 1.20 V, 25 C). They are estimates, because
no dynamic drop is simulated, the SRAMs' own capacitance is not known (their
power is counted) and the n-well sidewalls are left out. The SRAM figures of
the power report rest on the typical views.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 12 12 10 12 10

   * - Region
     - Power (mW)
     - Q (pC)
     - C for 5% (pF)
     - Own nodes (pF)
     - Wells (pF)
     - Need (pF)
     - Room (pF)
   * - South strip and FIFO columns
     - 8.07
     - 58.4
     - 973
     - 113
     - 17
     - 842
     - 1,261
   * - Middle row
     - 2.26
     - 16.3
     - 272
     - 6
     - 2
     - 264
     - 138
   * - Compute band west
     - 10.38
     - 75.1
     - 1,252
     - 237
     - 18
     - 996
     - 903
   * - Compute band centre
     - 10.11
     - 73.1
     - 1,218
     - 308
     - 16
     - 895
     - 671
   * - Compute band east
     - 12.67
     - 91.6
     - 1,527
     - 239
     - 18
     - 1,270
     - 859
   * - North row
     - 0.62
     - 4.5
     - 75
     - 7
     - 2
     - 66
     - 143
   * - Core
     - 44.11
     - 319.0
     - 5,317
     - 910
     - 73
     - 4,334
     - 3,975

The compute band is split at 1240 and 1960 um across, and the power of the
middle and north rows includes their SRAMs. One sg13g2_decap_8 gives 35.5 fF
and one sg13g2_decap_4 17.9 fF at the typical corner (2.79 and 2.47 fF/um2 of
cell), 5% less at the slow corner. The room is what the fill of run full-8
would give if every run of fill at least 1.92 um wide (one decap_4) held decap
cells.

The need of 4.33 nF is larger than that room, so the decap fills all of the
whitespace. The surplus of the south strip (419 pF) and the north row (77 pF)
lies 300 um to 1 mm from the compute band and cannot serve it within a cycle,
so the shortfall is counted region by region. The middle row is 126 pF short,
the compute band 93 pF in the west, 224 pF in the centre and 411 pF (32%) in
the east, which is 854 pF. The spares (about 0.04 nF of room), the tie cells
that the reach limit adds (about 0.01 nF) and the ECO rounds (up to 0.08 nF)
take more room back, most of it in the compute band, so the shortfall is about
0.95 nF, 22% of the need, and the east of the compute band is the worst
region. The outline and the utilization are frozen, so the shortfall stays and
is stated. The run record gives the capacitance placed in each region.

``flow/decap.tcl`` inserts the cells before detailed routing, because placed
after routing they broke rule M1.b. ``insert_decap`` puts sg13g2_decap_8 and
then sg13g2_decap_4 into the free sites, where the static drop is highest
first, until the target of 4.33 nF is placed or the rows are full. The cells
are joined to the rails and fixed in place (FIRM), because the decap cells
carry Metal1 fingers across the row, and one moved after routing, when the
router's antenna repair legalises its diodes, would meet routed Metal1. The
fill cells then take the gaps that are narrower than a decap_4. Those gaps
hold about 2% of the whitespace, spread over every row, which is where the
antenna diodes of the later repairs go.

The ECO rounds on the routed database need room for their buffers and
resized cells. Before it legalises, each round takes out the decap cells
nearest each new or changed cell, in its row and the two rows on each side,
until their width covers that cell's own. The detailed placer then shifts
only the other cells, and the decap cells stay where they are. The removed
decap is not put back, because it would break M1.b after routing, so the gaps
left over hold fill. The plan keeps up to 2% of the whitespace (30,000 um2,
about 0.08 nF) for this, and the ``decap_cells`` check holds the unused room
to that figure. Each round's log gives the number of decap cells it took out.

At 1.20 V and 25 C an sg13g2_decap_8 leaks 0.67 nA and a decap_4 0.33 nA.
With the room of run full-8 less the spares, ties and ECO, about 82,000
decap_8 and 53,000 decap_4 add about 0.09 mW of leakage, about 2% of the idle
power of the standard cells (4.0 mW in run full-8), so the idle ratio rises by
about 0.2 points. They add no dynamic power.

Metal-only fixes
----------------

A later fix may change the routing and nothing below it. Signals route on
Metal1 to Metal5 (the router's wires on Metal2 to Metal5, and its pin access
on Metal1), so a fix may change the wires, vias and metal fill on Metal1 to
Metal5 and Via1 to Via4. The base is
every layer below them (NWell, Activ, GatPoly, the implants and Cont), the
cells with their own Metal1, the fill and decap cells, and their places. The
grid layers above Metal5 (TopVia1, TopMetal1, TopVia2 and TopMetal2) stay
as they are too. The sign-off configuration of such a fix names this release's
final database as its start and keeps ``base_layers``, ``pins``,
``pin_order`` and ``outline`` in its ``[frozen]`` table, and the fix's own
records list the spares it used.


Derived sizes and margins
=========================

Die width
---------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Width (um)
   * - 30 south pads at 85 um
     - 2550
   * - Two corners of 180 um
     - 360
   * - Seal ring and bond pad, 140 um each side
     - 280
   * - Needed
     - 3190
   * - Planned die width
     - 3200

The pad ring leaves 3200 - 2 x (140 + 180) = 2560 um inside it, and the core
ring with its spacing takes 35 um on each side, so the core is 2490 um wide. The
north macro row needs 5 x 416.64 um plus four 60 um channels, which is 2323 um.
The 8 pads of each side edge need 680 um of the 1570 um between the corners.

Core and die height
-------------------

Utilization is standard-cell area (buffers, clock tree and scan included, fill
and decap not) plus macro area, over the core area inside the core ring, and it
is held at 53%. The macro area comes from the LEF outlines.

.. list-table::
   :header-rows: 1
   :widths: 46 10 22 22

   * - Macro
     - Count
     - Outline (um)
     - Area (mm2)
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 8
     - 416.64 x 191.34
     - 0.6378
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - 416.64 x 118.78
     - 0.0495
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - 702.83 x 136.97
     - 0.1925
   * - Total
     -
     -
     - 0.880

The cells were planned at 0.55 to 0.65 mm2, which would have given a core
1140 um high and a die 1850 um high. The first full run held 1.310 mm2 of
cells, because the clock tree, hold repair, antenna diodes and scan flops add
about a quarter to the synthesized area, and the outline of releases 1.0 and
1.1 was set from that figure (core 1670 um and die 2380 um high). The planned
clock tree of release 1.1 took 0.145 mm2 of cells away, and its routed chip
(run full-5) held 1.147 mm2 of cells, which gave 48.8%.

The outline now follows the cell area of the design as it is. Run full-5 less
the tie cells that sharing removes (6,885 of 7,869 sg13g2_tiehi at 7.26 um2,
0.050 mm2, see Tie cells below) leaves 1.097 mm2 of cells, so the core needs
(0.880 + 1.097) / 0.53 = 3.730 mm2. At 2490 um width that is 1498 um high. The
core is set from 355 to 1855 um and is 1496.9 um high once snapped to the
rows, so the die, which adds 2 x (35 + 180 + 140) = 710 um, is 2210 um high and
7.072 mm2 in area. At 1.097 mm2 of cells the utilization is 53.0% (run
full-8).

The spares count as cells, and the decap and fill cells do not. The spares
add 0.016 mm2, and the reach limit of the tie cells (see Tie cells below) adds
about 470 tie cells, 0.003 mm2. With the rest as in run full-8 the cells come
to about 1.116 mm2 and the utilization to 53.6% in the same outline. From this
release on the accepted band is 52 to 54%, which holds from 1.058 to
1.133 mm2 of cells, so about 0.017 mm2 of tree, hold and repair buffers that a
new placement may add still fits.

The FIFOs stand 703 um tall from the south edge of the core and stay 603 um
clear of the north row, which starts 191 um below the top of the core.

Tie cells
---------

Every flop in the kit has an asynchronous reset, and no scan flop without one
exists, so a register that the RTL leaves without a reset is mapped to
sg13g2_sdfrbpq_1 with RESET_B tied high. On the placed cells of run full-5,
7,000 of the 7,869 pins tied high are such RESET_B pins, 4,300 of them in the
two lanes, 1,000 in the scoreboard and most of the rest in the bank ports and
the link. The others are the SRAMs' bit masks and delay pins (845) and 24
register and mux inputs that synthesis holds constant. The registers without a
reset hold data that is written before it is read (operands, accumulators,
pipeline stages, descriptor fields, request and read data of the bank ports),
under valid bits and state that are reset. Giving them the reset would add 7,000 loads to the reset
tree and make each of them a recovery and removal endpoint at every corner,
for no function, so they are tied.

The floorplan step of the flow gives every tied pin a tie cell of its own, and
the spare step does the same for every spare input. Once the cells are placed,
``flow/tie_share.tcl`` finds the pins tied high and low by query and cuts them
into clusters of at most eight across the longer side of their area (the
kit's fanout limit). A cluster whose pins span more than 80 um (half
perimeter) is cut again, at its widest gap where a gap of more than 40 um
separates two groups, such as two spare clusters, and in halves otherwise.
Pins on a macro or within 20 um of its halo are cut to 60 um, apart from the
others, because the centre of such a cluster may fall in the halo, where the
legaliser moves the tie cell out by up to about 30 um.
The step keeps the tie cell nearest each cluster's centre, moves it to that
centre and removes the rest, and the detailed placer legalises them. Every tie
net must stay within 100 um (half perimeter) on the final database, and the
20 um between the two limits is left for the legalisations after this step.

Without a reach limit, the placed cells of run full-5 gave 984 sg13g2_tiehi
for 7,869 pins, and 87 of the final tie nets of run full-8 spanned more than
100 um, the widest 591 um. With the limit, the placement of run full-8 with
its spares gives 1,152 sg13g2_tiehi for the 7,869 pins high (median span
56 um, widest 80 um) and 369 sg13g2_tielo for 2,254 pins low, of which 2,183
are spare inputs. On the final database of run full-9 the widest of the 1,508
tie nets spanned 106.9 um: its tie cell, beside the transmit FIFO, was
legalised out of the macro's 20 um halo, which the 60 um cut at the macros
now allows for. In run full-10, with that cut, the widest of the 1,641 tie
nets spans 93.8 um, four pins at the receive FIFO.

Cells still move after the tie step. In run full-11 legalisation put two
inverters of a spare cluster from the reach step about 85 um from the rest,
and their tie net spanned 141.6 um. The reach stage (see Spare cells above)
therefore measures every tie net on the routed database once more. A net
wider than 90 um is cut into groups within 60 um, the group nearest the tie
cell keeps it, moved to the group's centre, and each other group gets a tie
cell of the same kind at its centre. The 10 um under the limit is left for
the legalisation of those tie cells. In run full-12 the stage found 5 nets
of 91.2 to 141.6 um. Four were cut into nine groups, and the fifth kept its
pins with its tie cell moved to their centre.

SRAM read stage
---------------

The figures in this table come from the slow Liberty models of the macros
(1.08 V, 125 C), so they are estimates. The clock-to-output is read at a
0.107 ns clock transition and a 5 fF load, and the table spans 6.38 to 6.69 ns
for the bank macro.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Bank (512 x 32)
     - Descriptor RAM
     - FIFO (two-port)
   * - Core period less setup uncertainty
     - 8.42 ns
     - 8.42 ns
     - 8.42 ns
   * - Clock to DOUT, slow
     - 6.43 ns
     - 5.16 ns
     - 5.28 ns
   * - Register setup (sg13g2_dfrbp_1, slow)
     - 0.19 ns
     - 0.19 ns
     - 0.19 ns
   * - Left for skew and wire
     - 1.80 ns
     - 3.07 ns
     - 2.95 ns

The bank macro's clock comes about 0.7 ns before the registers' for its input
hold, and that skew adds to the read, which so has about 2.5 ns (estimate) from
DOUT to the bank-port register placed beside it. The same skew is taken from
the request and write paths into the macro (bank-port register to SRAM, edges
1 to 2 and 10 to 11), which lose up to 1.35 ns of it with the insertion spread
of run full-5. Those paths start at the macro's own registers, and the slow
Liberty gives the macro a setup time of -0.2 to -1.27 ns, so they keep several
nanoseconds. The read stage is why the register sits at the macro and the
wire to the centre (about 0.4 ns/mm at slow) has its own cycle. The FIFO column gives the core-side
read, and the link-side read has a 20 ns period.

Recurrence
----------

From the edge table, the last operand is read at edge 2, the result is
registered in the bank port at edge 10 and written at edge 11, and the dependent
word is read at edge 12, which is 10 cycles. The barrier adds the scalar read
and one issue cycle, so about 12 are expected against the limit of 14. The
figure is measured by ``test=solve`` through RECURRENCE, and the chip testbench
reads 13 on the RTL.

Epoch budget
------------

An epoch is a 24-state predict with a 6-measurement update. It is counted from
the strobe to the retirement of its last pass, and it must finish within 30,000
cycles. The table lists the stream cycles of each pass at 2 lanes with
6-cycle padding for vectors shorter than 6. The FMA counts come from the
reference model and include the C0 loads.

.. list-table::
   :header-rows: 1
   :widths: 34 28 16 22

   * - Pass
     - Shape (m x k x n)
     - FMAs
     - Stream cycles
   * - F P
     - 24 x 24 x 24
     - 13,824
     - 6,912
   * - (F P) F^T + Q
     - 24 x 24 x 24, C0
     - 14,400
     - 7,488
   * - F x
     - 24 x 24 x 1
     - 576
     - 1,728
   * - H P
     - 6 x 24 x 24
     - 3,456
     - 1,728
   * - (H P) H^T + R
     - 6 x 24 x 6, C0
     - 900
     - 468
   * - Factor S (6 x 6)
     - 6 pivots
     - 197
     - 270
   * - Solve with L (24 columns)
     - 6 x 24
     - 504
     - 408
   * - Solve with L^T (24 columns)
     - 6 x 24
     - 648
     - 552
   * - P - K (H P)
     - 24 x 6 x 24, C0
     - 4,032
     - 2,304
   * - z - H x
     - 6 x 24 x 1, C0
     - 150
     - 468
   * - x + K y
     - 24 x 6 x 1, C0
     - 168
     - 576
   * - Total
     -
     - 38,855
     - 22,902

The other cycles are counted as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cycles
   * - Stream cycles from the table
     - 22,902
   * - 22 barriers (factor and solves) at about 12 cycles
     - 264
   * - 6 pivots at up to 100 cycles (two RSQ operations of up to 40 cycles,
       the pivot read and two writes)
     - 600
   * - Start and drain of 11 passes at about 80 cycles
     - 880
   * - F (599 words at pitch 25 and its header) and the first descriptor over
       the link, 609 words at 4.6 cycles
     - 2,806
   * - Total
     - about 27,450

That leaves about 2,550 cycles (8.5%) for bank conflicts and write-back stalls,
which only the bench can measure. The budget assumes that the host sends F and
then the first descriptor right after the strobe, and the other new inputs (H
and z) behind that descriptor, while P, Q, R and x stay in the scratchpad from
the previous epoch. If all seven inputs of the epoch (2,114 words) go ahead of
the descriptors after the strobe, the first pass starts about 9,800 cycles after
the strobe and the epoch cannot finish within 30,000 cycles.

The chip testbench measured 27,549 cycles on the RTL (``test=epoch``), counted
per cycle as follows. Its case sends H and z after F and ahead of the first
descriptor, which costs about 770 cycles over the budget's order.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cycles
   * - Strobe to the first pass (F, H, z and the first descriptor)
     - 3,573
   * - Stream words
     - 20,490
   * - Idle cycles that pad terms shorter than 6 words
     - 2,385
   * - Pivot reads, square roots and reciprocals
     - 470
   * - Start and drain of 11 passes
     - 368
   * - Barriers, scalar reads and bank conflicts
     - 212
   * - Retirement to the next pass
     - 51
   * - Total
     - 27,549

Full load
---------

A 24 x 24 x 24 pass takes 6,912 cycles plus about 80 at 2 lanes. The operands
for the next pass (two matrices of 600 words at pitch 25), 24 read headers for
the result and one descriptor are 1,233 words, or 5,682 cycles of link time, so
full load is bound by the lanes. At 3 lanes a pass takes 4,608 cycles and the
link would bind, so the workload keeps double-buffered operands in the
scratchpad instead of waiting for fresh ones before each pass. For each pass
the workload sends the writes of its operands, then its descriptor, and then
the 24 read headers of the previous result, because those reads wait for the
running pass and a descriptor sent behind the fifth of them would start late.

Double buffering works only if the two buffer sets share no 64-word scoreboard
block. Otherwise the write of the next operands waits for the pass that reads
the shared block to retire, and every later frame waits behind it. At pitch 25
a 24 x 24 matrix spans 599 words, so you should start each matrix on a multiple
of 64 words (640 words apart is enough).

The chip testbench measured the following on the RTL (``test=workload``, six
24 x 24 x 24 passes, 82,944 FMAs). The first column is an earlier case that
placed the matrices 600 words apart, so operand B of one buffer set and operand
A of the other shared block 18, and the two results shared block 46. The
workload case now places them 640 words apart.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Cycles (600 apart)
     - Cycles (640 apart)
   * - Stream words (one FMA per lane each)
     - 41,472
     - 41,472
   * - Stream requests that lost their bank to a write or another read
     - 214
     - 766
   * - Pass start (descriptor fetch to first stream grant) and drain
     - 180
     - 180
   * - Engine idle between passes, waiting for operands
     - 18,984
     - 11
   * - Descriptor decode before the first pass and ``irq`` after the last
     - 48
     - 48
   * - Total (``workload_cycles``)
     - 60,898
     - 42,477
   * - FMAs per lane per cycle
     - 0.681
     - 0.976

Inside a pass the lanes retire 0.99 FMAs per cycle. The stream loses a cycle
when a write (lane write-back or link write) or a link read takes its bank,
because writes go before reads at each bank and readers are served round
robin.

MBIST length
------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Start edge through synchronizer and edge detect
     - 4
   * - Clock switch and BIST_EN settle
     - 32 + 2
   * - March C-, 10 operations on each of 512 words
     - 5,120
   * - Last compare, BIST_EN fall, clock switch back
     - 4 + 2 + 32
   * - ``bist_done`` and ``bist_pass`` registered
     - 1
   * - Total
     - about 5,200

The limit is 10,000 cycles from the start edge to ``bist_pass`` high, measured
by ``test=mbist``.

Link bandwidth
--------------

Eight bits on both edges of a 50 MHz clock carry 100 MB/s in each direction,
which is 25 Mwords/s. A word takes 40 ns, or 4.6 core cycles.

Receive FIFO threshold
----------------------

The receiver lowers ``link_rx_ready`` while the 256-word receive FIFO has fewer
than 16 free words, and the host may send 16 more bytes after it samples ready
low. The loop from the last byte of a word to the host's reaction is as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Link cycles
   * - Capture and word assembly
     - 1
   * - FIFO write and free count
     - 1
   * - Ready register
     - 1
   * - Host samples ready on its next rising edge
     - 1
   * - Host allowance of 16 bytes
     - 8

The 12 cycles carry at most 24 bytes, or 6 words, after the free count has
fallen below 16, so at least 9 words stay free. The write side sees the read
pointer late through its synchronizer, so its free count only errs towards full.
On the transmit side the chip sends at most 4 bytes after it samples
``link_tx_ready`` low, and the transmit FIFO never overflows because the read
server reserves room for every word it has requested.

SPI crossing
------------

A register write lands in the core within 8 core cycles (69 ns) after the last
rising edge of ``spi_sclk``, and the command and data registers hold until the
next transfer's first rising edge. With ``spi_cs_n`` high for at least 100 ns,
that edge comes at least 20 + 100 + 20 = 140 ns after the last rising edge,
which leaves 71 ns. For a read, the request leaves at the 8th rising edge and
the data is loaded 8.5 periods (340 ns) later. The core takes about 6 cycles
(52 ns) to read the register and the acknowledge 2 periods (80 ns) to return, so
about 200 ns are spare.


Verification status
===================

``make model`` passes with the state counts above. The reference model and its
tests (``make pytest``) generate the bench cases in ``tests/cases/``. On the
RTL the chip testbench measures ``epoch_cycles`` 27,549, ``recurrence_cycles``
13, ``mbist_cycles`` 5,196 and ``workload_cycles`` 42,477. Other cycle counts
in this document are derived unless a measurement is given. Runs full-2 and
full-3 (``runs/full_2.rst``, ``runs/full_3.rst``) repeated the bench on the
synthesized and the final netlist, from random and all-ones starts, and MBIST
on the final netlist in 5,196 cycles. Run full-3 is signed off. The chip-level
unit bench in ``tests/unit/core`` checks at the pins that rejected descriptors
behind a waiting pass leave its descriptor intact, and that a link reset with
a received descriptor waiting for an entry leaves the receive path working.
