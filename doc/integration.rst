=============================
Oilfish-KFA integration notes
=============================

These notes are for placing Oilfish-KFA on a navigation module board and for
testing it in production. The pins and their timing are specified in
*Oilfish-KFA interface*, and the pad order in *Oilfish-KFA pinout*. The
figures come from run full-12 (``runs/full_12.rst``), the layout of release
1.5, and its hand-off (``runs/release_1_5.rst``).


Supplies and pads
=================

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 48

   * - Supply
     - Pads
     - Nominal
     - Notes
   * - VDD, VSS
     - 6 and 6
     - 1.2 V
     - Core. Timed down to 1.08 V at 125 C. The core grid is fed from these
       pads only, so connect every one of them.
   * - IOVDD, IOVSS
     - 8 and 8
     - 3.3 V
     - Pad ring. Timed down to 3.0 V. All signal pins are 3.3 V CMOS.

The pads are spread over the edges as follows. Positions and pad cells of each
pin are in *Oilfish-KFA pinout*.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Edge
     - VDD and VSS
     - IOVDD and IOVSS
     - Signal pins
   * - South
     - 2 and 2
     - 2 and 2
     - Both link ports (22 pins) in the inherited order
   * - North
     - 2 and 2
     - 2 and 2
     - SPI (4), ``irq``, ``err``, ``test_mode``, ``scan_en``, ``bist_start``,
       ``bist_pass``
   * - West
     - 1 and 1
     - 2 and 2
     - ``core_clk``, ``rst_n``
   * - East
     - 1 and 1
     - 2 and 2
     - ``imu_epoch``, ``pps``

The outputs are push-pull pads of 16 mA or 30 mA, and their timing assumes
10 pF of load.


Outline and pad coordinates
===========================

The sealed die is 3200 x 2210 um (7.072 mm2), with its seal ring inside that
outline. All 64 pads are sg13g2_io cells at an 85 um pitch, each with a
70 x 70 um bond pad outside it, 70 um from the die's edge. The south and north
edges hold 30 and 18 pads centred on the edge, and the west and east edges 8
each, centred from 767 to 1442 um up. The table gives the centre of each bond
pad in um from the die's lower left corner, with the position of the pad on its
edge as in *Oilfish-KFA pinout* (west to east, or south to north).

.. include:: pad_coordinates.rst


Power
=====

The table gives the power of the three workloads at the typical corner (1.2 V,
25 C), from the final netlist's own activity in each testbench run and the
extracted parasitics. Full load is back-to-back 24 x 24 multiply passes on both
lanes with both links streaming, partial load is one filter epoch in each
72,000-cycle IMU sample, and idle is the clocks running between epochs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Group (mW)
     - Full load
     - Partial load
     - Idle
   * - Standard cells
     - 41.8
     - 12.0 (28.7%)
     - 3.3 (8.0%)
   * - of which clock network and decap leakage
     - 10.5
     - 4.7
     - 2.0
   * - of which the two FMA lanes
     - 24.7
     - 4.5
     - 0.0
   * - SRAMs
     - 1.4
     - 0.1
     - 0.0
   * - Pads, at 10 pF on every output
     - 18.2
     - 9.2
     - 8.0
   * - Chip
     - 61.4
     - 21.2
     - 11.3

The split by unit and group of each workload is in the hand-off reports
(``reports/power_*.rpt`` of ``make handoff``). The power report counts the
decap cells, which have no output, in the clock network group, so their
leakage (about 0.1 mW) sits in that row. The sign-off command's own power
check, which averages its whole run of the full-load workload, gives 53.5 mW
for the chip, of which 8.97 mW in the clock network.

Plan the core supply for 55 mW, which is 1.25 times the full-load power of the
standard cells and SRAMs. The
static drop inside the chip at that power is in the table of section IR drop.
The I/O supply carries the pads' own power, which depends on the board load and
the link traffic, and which the table counts at 10 pF on every output.


IR drop
=======

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Case
     - Core grid load (mW)
     - VDD drop
     - VSS drop
     - Worst SRAM supply pin
   * - Full load
     - 43.2
     - 2.5 mV (0.21%)
     - 2.7 mV (0.23%)
     - 2.2 mV (VSS, bank 6)
   * - Partial load
     - 12.0
     - 0.8 mV (0.07%)
     - 0.9 mV (0.08%)
     - 0.6 mV (VSS, bank 6)
   * - Idle
     - 3.3
     - 0.4 mV (0.03%)
     - 0.5 mV (0.04%)
     - 0.1 mV (VSS, bank 6)
   * - 1.25 times full load
     - 54.0
     - 3.2 mV (0.27%)
     - 3.4 mV (0.29%)
     - 2.7 mV (VSS, bank 6)

.. image:: images/ir_drop_full_load.png
   :alt: Static drop on VDD and VSS at 1.25 times full load
   :width: 480

The drop map at 1.25 times full load is made by ``make ir-map``. The worst
drop lies in the compute band above the middle bank row, near the drivers of
the unit clock gates, at about (1685, 1065) um on VDD and (2205, 1025) um on
VSS. The
solver uses the kit's sheet and via resistances, and the pads' package and
bond wires are not modelled.

The figures are static drop from the six core supply pads to the cells and the
SRAM supply pins, with each workload's instance power. They are reports for the
board and package designer. The sign-off figure is the ir check of the
sign-off command, which the README lists.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 115.2 MHz
     - Module oscillator, west edge. 72,000 cycles per 1.6 kHz IMU sample.
   * - ``link_rx_clk``
     - 50 MHz
     - Host, forwarded with the receive data. The chip returns it on
       ``link_tx_clk``.
   * - ``spi_sclk``
     - up to 25 MHz
     - SPI master, only during transfers

The three clocks need no relation to each other. ``core_clk`` and
``link_rx_clk`` must both run before and during a reset. For production scan
test ``core_clk`` runs at 25 MHz.

Each clock reaches its registers through a buffered tree that starts at its
pad. The insertion delay below runs from the pad pin to the clock pins of the
registers. It is part of the port timing of *Oilfish-KFA interface*, so you need
not add it to the board budget.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Registers
     - Insertion, slow corner (ns)
     - Insertion, fast corner (ns)
   * - ``core_clk``
     - 9,716 and 11 SRAMs
     - 2.73 to 3.15
     - 1.20 to 1.33
   * - ``link_rx_clk``
     - 309 and 2 SRAM ports
     - 2.11 to 3.05
     - 0.87 to 1.26
   * - ``spi_sclk``
     - 66
     - 1.47 to 2.31
     - 0.58 to 0.93

The forwarded ``link_tx_clk`` leaves its pad 5.90 ns (rising) and 6.36 ns
(falling) after the ``link_rx_clk`` edge at the slow corner, and 2.54 ns and
2.46 ns at the fast corner. The transmit data are launched from the same tree,
and the output timing of *Oilfish-KFA interface* is met with these figures.


Reset sequence
==============

#. Power up both supplies and start ``core_clk`` and ``link_rx_clk``.
#. Hold ``rst_n`` low for at least 200 ns. Keep ``link_rx_frame``,
   ``imu_epoch``, ``pps`` and ``bist_start`` low, and run no SPI transfer,
   while ``rst_n`` is low and when it rises.
#. Wait 100 ns after ``rst_n`` rises, then read ID (0x4B464131) and STATUS
   (0x00000003) over SPI.
#. Set the interrupt enables in CONTROL if you use ``irq``.

The scratchpad holds no defined data after reset, so write every word before
you read it. CONTROL.engine_reset and CONTROL.link_reset reset the engine or
the link alone. The engine reset resets the link as well.


Link bring-up
=============

Wait until you sample ``link_rx_ready`` high, then send a write frame and a read
frame of the same words, and compare the answer. ERROR must still read 0. The
host must follow the receive flow control exactly (at most 16 bytes after it
samples ``link_rx_ready`` low) and must itself lower ``link_tx_ready`` early
enough to take the 4 bytes that the chip can still send.

Capture the transmit data with ``link_tx_clk`` delayed into the valid window
after each edge.

For one filter epoch, send F and then the first descriptor right after the
strobe, and the other new inputs behind that descriptor. The reason and the
cycle budget are in *Oilfish-KFA specification*, section Epoch budget.


SPI access
==========

The slave is mode 0 with 48-bit transfers and needs ``spi_cs_n`` high for at
least 100 ns between transfers. ``spi_miso`` is always driven, also while
``spi_cs_n`` is high, so give the chip its own MISO line or a buffer that the
select enables. Bit 7 of the status byte is always 1, which is a quick check of
the MISO line. The interrupt ``irq`` and the error flag ``err`` are active-high
outputs.


MBIST
=====

MBIST runs a March C- test over all 11 SRAMs through their BIST ports. Start it
in one of two ways:

* Pulse ``bist_start`` high for at least 10.9 ns. The pin is synchronized, so
  its edge may come at any time.
* Write 1 to CONTROL.bist_start over SPI.

The test needs only ``core_clk``. It first resets the engine and the link, so
any traffic is dropped, and ``link_rx_ready`` stays low. On the final netlist
the test took 5,196 core cycles from the start edge to ``bist_pass``
(45.1 us), against a limit of 10,000.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Result
     - What you see
   * - All macros pass
     - ``bist_pass`` high, STATUS.bist_done and STATUS.bist_pass 1,
       BIST_FAIL 0
   * - A macro fails
     - ``bist_pass`` stays low, STATUS.bist_done 1 and STATUS.bist_pass 0.
       BIST_FAIL has one bit for each failing macro: bits 7 to 0 for banks 7
       to 0, bit 8 for the descriptor RAM, bit 9 for the receive FIFO and
       bit 10 for the transmit FIFO.
   * - Test still running
     - STATUS.bist_running 1, ``bist_pass`` low

On a tester without SPI, wait 10,000 core cycles after the ``bist_start`` edge
and read ``bist_pass``. After the test the engine and the link stay in reset
and the memories hold March patterns, so write CONTROL with both reset bits at
0 and reload the scratchpad before you use the chip again.


Production scan
===============

Tie ``test_mode`` and ``scan_en`` low on a module board. Scan test needs a
tester and uses these pins:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Pin
     - Use in scan test
   * - ``test_mode``
     - High for the whole test. Every flop runs on ``core_clk`` through the
       test clock muxes, every reset synchronizer output is held inactive, and
       the ``link_tx_data`` pads carry the chain outputs.
   * - ``scan_en``
     - High to shift, low to capture. The clock gates pass the clock while it
       is high.
   * - ``core_clk``
     - Shift and capture clock, 25 MHz
   * - ``link_rx_data[7:0]``
     - Scan inputs, chain 0 on bit 0 to chain 7 on bit 7
   * - ``link_tx_data[7:0]``
     - Scan outputs, same order

The eight chains hold 1,261 or 1,262 flops each, so one load takes
1,262 shift cycles (50.5 us at 25 MHz). Every chain is
non-inverting. In shift mode every input and output is timed at 10 ns from
the ``core_clk`` edge. Chain order and lengths are written by the flow with the
layout and are part of the hand-off. ``rst_n`` has no effect while
``test_mode`` is high.


Timing models
=============

``make handoff`` writes a Liberty timing model of the chip for each corner
(``kfa_chip_slow.lib``, ``kfa_chip_typ.lib`` and ``kfa_chip_fast.lib``) from
the final layout, its extracted parasitics and the func constraints, one
corner a session. The models leave out the board driver that the constraints
place on each input (a sg13g2_buf_4), so the setup and hold of an input are
given for an ideal edge at its pad pin, as one value each. Apply your own
board model to the inputs. The delay and edge of each output are tables over
the load on the pad pin, so your own load applies there too.
Both include the clock insertion of the chip's trees.

Spare cells and metal-only fixes
================================

The base layers of release 1.5 hold spare gates and flops for a later fix that
changes only Metal1 to Metal5 and their vias. ``spare_cells.csv`` in the
hand-off lists every spare (instance, cell, lower-left corner in um,
orientation, cluster and cluster kind), written from the final database by
``scripts/spare_list.py``. Floor clusters of 12 cells lie on a 170 um lattice
over the whole core, a control cluster of 18 cells lies at the centre of each
control unit, and five more floor clusters stand beside cells that the tree,
the shift hold repair and the global-route repair added out of reach
(87 clusters, 1,086 cells in run full-12). Every cell of the core has a
cluster centre within 177.1 um. The mix is in *Oilfish-KFA specification*,
section Spare cells and decoupling.

Every spare input is tied low through a shared sg13g2_tielo, and every spare
output is open. To use a spare in a fix:

#. Take the spares of the cluster nearest the change, and leave the tie cell
   of any input that the fix does not use.
#. Cut each used input from its tie net and connect it to the fix's signal.
   A tie net that loses all its pins stays as a stub on the tie cell.
#. Connect the output to the loads. Use the sg13g2_buf_4 of the cluster to
   drive a wire longer than about 300 um.
#. For a spare flop, connect its clock pin to a leaf buffer of its unit's
   gated tree that drives fewer than eight clock pins, its reset to the unit's
   reset net and its data to the fix. The flop is not scanned.
#. Route the changed nets on Metal1 to Metal5 only, keep the cells, fill and
   decap where they are, and sign off with this release's final database as
   the start of a ``[frozen]`` table that keeps ``base_layers``.

The spare gates carry ``dont_touch`` in the database, so the resizer of a fix
will not use them unless the fix clears it on the cells it connects.


Sign-off status
===============

The layout of run full-12 is the one to integrate (release 1.5). It carries
the placement, routing and ECO rounds of release 1.4 (run full-11), with one
more spare cluster and five tie nets mended, and releases 1.4 and 1.3 are
replaced. Run full-12 gives SIGNOFF PASS from the sign-off command, and every
project check passes. Its figures are those of the sign-off command and the
project checks on the final netlist, the extracted parasitics and the sealed
GDS, as listed in the README. Timing uses the kit's SRAM Liberty views
at the slow, typical and fast corners, and RTL simulation uses the kit's
behavioural SRAM models. Power is taken at the typical corner from the
activity of each workload on the final netlist without cell delays, so glitch
power is left out.
