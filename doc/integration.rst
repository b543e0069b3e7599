=============================
Oilfish-KFA integration notes
=============================

These notes are for placing Oilfish-KFA on a navigation module board. The pins
and their timing are specified in *Oilfish-KFA interface*, and the pad order in
*Oilfish-KFA pinout*.


Supplies
========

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

Every edge has a core supply pair and two I/O supply pairs. The outputs are
push-pull pads of 16 mA or 30 mA, and their timing assumes 10 pF of load.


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


Reset sequence
==============

#. Power up both supplies and start ``core_clk`` and ``link_rx_clk``.
#. Hold ``rst_n`` low for at least 200 ns. Keep ``link_rx_frame``,
   ``imu_epoch`` and ``pps`` low, and run no SPI transfer, while ``rst_n`` is
   low and when it rises.
#. Wait 100 ns after ``rst_n`` rises, then read ID (0x4B464131) and STATUS
   (0x00000003) over SPI.
#. Set the interrupt enables in CONTROL if you use ``irq``.

The scratchpad holds no defined data after reset, so write every word before
you read it.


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


MBIST use
=========

Pulse ``bist_start`` high for at least 10.9 ns, or write 1 to CONTROL.bist_start.
The test takes about 5,200 core cycles (45 us) and less than 10,000. Then
``bist_pass`` is high if every macro passed, and BIST_FAIL names the failing
macros otherwise. The test leaves the engine and the link in reset and the
memories full of March patterns, so write CONTROL with both reset bits at 0 and
reload the scratchpad before you use the chip again.


Test pins
=========

Tie ``test_mode`` and ``scan_en`` low on a module board. With ``test_mode``
high the link data pads carry the eight scan chains, every flop runs on
``core_clk`` and every reset is held inactive. Scan test needs a tester and is
not meant for the board.


Sign-off status
===============

The layout of run full-3 is the one to integrate. Its figures are those of
the sign-off command and the project checks on the final netlist, the
extracted parasitics and the sealed GDS, as listed in the README and in the
record of run full-3 (``runs/full_3.rst``). Timing uses the kit's SRAM Liberty
views at the slow, typical and fast corners, and RTL simulation uses the kit's
behavioural SRAM models. Power is taken at the typical corner from the
activity of the full-load run without cell delays, so glitch power is left
out.
