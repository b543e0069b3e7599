=====================
Oilfish-KFA interface
=====================

Oilfish-KFA has two data ports and one control port. The host writes matrices
and descriptors into the chip over the link receive port, the chip returns read
data over the link transmit port, and you configure and observe it through a
mode 0 SPI slave. Every rule that you can check from the pins is in this
document. How the chip is built is in *Oilfish-KFA specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 6 17 50

   * - Port
     - Dir
     - Pins
     - Clock
     - Timing at the pin
   * - ``core_clk``
     - in
     - 1
     -
     - 115.2 MHz (8.68 ns), 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Active low, see Resets
   * - ``link_rx_clk``
     - in
     - 1
     -
     - 50 MHz (20 ns), forwarded by the host
   * - ``link_rx_data[7:0]``
     - in
     - 8
     - ``link_rx_clk``, both edges
     - Sampled on every edge. Stable from 5.5 ns before to 1.0 ns after the
       edge, which a host meets by changing it 1.0 to 4.5 ns after the previous
       edge. Scan inputs in scan shift.
   * - ``link_rx_frame``
     - in
     - 1
     - ``link_rx_clk``, both edges
     - As ``link_rx_data``
   * - ``link_rx_ready``
     - out
     - 1
     - ``link_rx_clk``, rising
     - Launched on the rising edge, valid from 4.0 ns before the next rising
       edge until it, into 10 pF
   * - ``link_tx_clk``
     - out
     - 1
     -
     - ``link_rx_clk`` forwarded, free-running
   * - ``link_tx_data[7:0]``
     - out
     - 8
     - ``link_tx_clk``, both edges
     - Driven from each edge, valid from 4.0 ns before the next edge until it,
       into 10 pF. Scan outputs in scan shift.
   * - ``link_tx_frame``
     - out
     - 1
     - ``link_tx_clk``, both edges
     - As ``link_tx_data``
   * - ``link_tx_ready``
     - in
     - 1
     - ``link_rx_clk``, rising
     - Changed by the host 1.0 to 4.5 ns after the rising edge
   * - ``spi_sclk``
     - in
     - 1
     -
     - Up to 25 MHz, low when idle (mode 0)
   * - ``spi_cs_n``
     - in
     - 1
     - ``spi_sclk``
     - Active low, high for at least 100 ns between transfers. Changed within
       8 ns after a falling edge of ``spi_sclk``, or while it idles.
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sclk``, rising
     - Changed by the host within 8 ns after the falling edge
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sclk``, falling
     - Changes on the falling edge, valid 8 ns before the next rising edge.
       Always driven.
   * - ``irq``
     - out
     - 1
     - asynchronous
     - Active high, see Registers
   * - ``err``
     - out
     - 1
     - asynchronous
     - High while ERROR is not 0
   * - ``test_mode``
     - in
     - 1
     - static
     - Low in operation
   * - ``scan_en``
     - in
     - 1
     - static
     - Low in operation
   * - ``bist_start``
     - in
     - 1
     - asynchronous
     - A rising edge starts MBIST
   * - ``bist_pass``
     - out
     - 1
     - asynchronous
     - High after a passing MBIST
   * - ``imu_epoch``
     - in
     - 1
     - asynchronous
     - Each rising edge is one epoch strobe
   * - ``pps``
     - in
     - 1
     - asynchronous
     - Each rising edge latches PPS_TIME

An asynchronous input (``imu_epoch``, ``pps``, ``bist_start``) must stay high
for at least 1.25 ``core_clk`` periods (10.9 ns) and low for as long between
pulses. It takes effect 2 to 4 core cycles after its edge at the pin. In scan
shift all ports are timed at 10 ns from the 25 MHz edge.


Link
====

Bytes and words
---------------

The chip samples ``link_rx_data`` and ``link_rx_frame`` on every rising and
every falling edge of ``link_rx_clk``. An edge at which ``link_rx_frame`` is
sampled high carries the byte sampled with it, and an edge at which it is low
carries nothing, so you pause by lowering ``link_rx_frame`` at any byte. Four
carried bytes make a word, least significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Carried byte
     - Word bits
   * - First
     - [7:0]
   * - Second
     - [15:8]
   * - Third
     - [23:16]
   * - Fourth
     - [31:24]

``link_rx_frame`` is a byte strobe, not a frame delimiter. Frames are delimited
by the length in their header, and after ``rst_n`` or a link reset the next
carried byte is the first byte of a header.

The transmit port works the same way on ``link_tx_clk`` with ``link_tx_frame``:
the byte driven from an edge at which ``link_tx_frame`` is driven high is
carried. The chip always sends two bytes in one cycle, the first from the rising
edge, so a word starts on a rising edge and a pause falls between byte pairs. A
host receiver should still accept a byte on any edge.

Frames
------

Every frame starts with a header word. Bits [15:12] must be 0 and are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:28]
     - Type: 1 write, 2 read, 3 descriptor
   * - [27:16]
     - Length - 1, in words
   * - [11:0]
     - Scratchpad word address

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Type
     - Words that follow
     - Effect
   * - 1 write
     - Length data words
     - Written to address, address + 1, and so on
   * - 2 read
     - None
     - The chip answers on the transmit port with the same header word followed
       by length words read from address, address + 1, and so on
   * - 3 descriptor
     - 8 descriptor words (length - 1 = 7, address ignored)
     - One pass, see Descriptors

A frame is a frame error when its type is not 1, 2 or 3, when a descriptor
length is not 8, or when a write or read runs past word 4095 (address + length
> 4096). The frame takes no entry. The chip sets ERROR.frame and drops every
later received word until a link reset.

Read answers leave in the order in which their read frames arrived, and a read
never overtakes an earlier read.

Flow control
------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Receive (``link_rx_ready``)
     - Transmit (``link_tx_ready``)
   * - Driven by
     - Chip, on the rising edge of ``link_rx_clk``
     - Host, sampled on the rising edge of ``link_rx_clk``
   * - Low when
     - The receive FIFO has fewer than 16 free words, or the link or the engine
       is in reset
     - The host cannot take more bytes
   * - After ready is sampled low on rising edge t
     - The host may still send at most 16 bytes (8 link cycles), then must hold
       ``link_rx_frame`` low until it samples ready high
     - The chip carries no byte on any edge after rising edge t + 2, which is
       at most 4 more bytes
   * - After ready is sampled high on rising edge t'
     - The host may send from the next edge
     - The next byte goes out on rising edge t' + 2 or later
   * - Violation
     - Bytes that reach a full FIFO are dropped and set ERROR.rx_overflow.
       Bytes sent while the link is in reset are dropped without a flag.
     -

While no frame waits for an earlier one, the chip takes bytes at the full link
rate without lowering ``link_rx_ready``, and an answer leaves at one word every
2 link cycles while ``link_tx_ready`` is high.

Word alignment is lost after an overflow, so you must reset the link.


SPI
===

A transfer is 48 bits while ``spi_cs_n`` is low, most significant bit first.
The chip samples ``spi_mosi`` on the rising edge of ``spi_sclk`` and changes
``spi_miso`` on the falling edge.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Bits
     - Phase
     - ``spi_mosi``
     - ``spi_miso``
   * - 0 to 7
     - Command
     - [7] 1 read, 0 write, [6:0] register address
     - 0
   * - 8 to 15
     - Pad
     - Ignored
     - Status byte
   * - 16 to 47
     - Data
     - Write data, or 0 for a read
     - Read data, or 0 for a write

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Status bit
     - Meaning
   * - 7
     - Always 1
   * - 6
     - engine_ready
   * - 5
     - link_ready
   * - 4
     - bist_running
   * - 3
     - ``irq``
   * - 2
     - ``err``
   * - 1, 0
     - 0

A read takes the register value in one core cycle a few cycles after the 8th
rising edge. A write takes effect within 8 core cycles after the 48th rising
edge, and only if the transfer reaches that edge. ``spi_cs_n`` must stay high
for at least 100 ns between transfers. A read or write of an engine register
(0x03 to 0x08) while the engine is in reset is refused: a read returns 0, a
write is dropped, and the status byte shows engine_ready = 0. An unused address
reads 0 and ignores writes. Send 0 in the data phase of a read.


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 18 44

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4B464131
     - Chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x00000000
     - See below. Cleared by ``rst_n`` only.
   * - 0x02
     - STATUS
     - RO
     - 0x00000003
     - See below
   * - 0x03
     - IRQ_STATUS
     - W1C
     - 0
     - [0] done: a pass with the irq flag retired
   * - 0x04
     - ERROR
     - W1C
     - 0
     - See below
   * - 0x05
     - EPOCH_COUNT
     - RO
     - 0
     - [15:0] rising edges of ``imu_epoch`` since the engine reset
   * - 0x06
     - PPS_TIME
     - RO
     - 0
     - Free-running 32-bit core cycle counter (cleared by ``rst_n`` only),
       latched at the last rising edge of ``pps``
   * - 0x07
     - RECURRENCE
     - RO
     - 0
     - [7:0] largest recurrence of the last solve pass, in cycles from SRAM
       read to SRAM read (0 for m = 1)
   * - 0x08
     - PASS_COUNT
     - RO
     - 0
     - [15:0] descriptors retired since the engine reset, rejected ones
       included. Wraps at 2^16.
   * - 0x09
     - BIST_FAIL
     - RO
     - 0
     - [10:0] failing macros of the last MBIST: [7:0] banks 0 to 7, [8]
       descriptor RAM, [9] receive FIFO, [10] transmit FIFO

Registers 0x03 to 0x08 are engine registers. The engine reset clears them and
refuses access to them while it lasts. Bits not listed read 0. A W1C bit is
cleared by writing 1 to it, and when the chip sets a bit in the same cycle, the
set wins.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - CONTROL bit
     - Field
     - Meaning
   * - 0
     - engine_reset
     - 1 holds the engine, and with it the link, in reset
   * - 1
     - link_reset
     - 1 holds the link in reset
   * - 2
     - irq_done_enable
     - IRQ_STATUS.done drives ``irq``
   * - 3
     - irq_error_enable
     - A non-zero ERROR drives ``irq``
   * - 4
     - bist_start
     - Writing 1 starts MBIST. Reads 0.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - STATUS bit
     - Field
     - Meaning
   * - 0
     - engine_ready
     - Engine out of reset
   * - 1
     - link_ready
     - Link out of reset
   * - 2
     - engine_busy
     - At least one scoreboard entry unretired
   * - 3
     - bist_running
     - MBIST running
   * - 4
     - bist_done
     - MBIST finished since the last start
   * - 5
     - bist_pass
     - MBIST finished with no failure, as the ``bist_pass`` pin
   * - [11:8]
     - entries
     - Scoreboard entries in use, 0 to 8

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - ERROR bit
     - Field
     - Set when
   * - 0
     - frame
     - A frame error was received
   * - 1
     - rx_overflow
     - Bytes reached a full receive FIFO
   * - 2
     - desc_reject
     - A descriptor was rejected
   * - 3
     - link_abort
     - A link reset aborted at least one write or read entry
   * - 4
     - fp_invalid
     - Invalid FP operation
   * - 5
     - fp_overflow
     - FP overflow
   * - 6
     - fp_divzero
     - Reciprocal of zero

ERROR.frame and ERROR.rx_overflow stay set while their cause is held in the
link path, so clear them after the link reset that ends it. The ``irq`` pin is
(IRQ_STATUS.done and irq_done_enable) or (ERROR not 0 and irq_error_enable).
The ``err`` pin is high while ERROR is not 0. Both pins are registered on
``core_clk``.


Descriptors
===========

A descriptor is 8 words. Bits not listed must be 0 and are ignored. Flags and
fields that an operation does not use are ignored, also by the reject checks.
Element (r, c) of a matrix X is at X.base + r x X.pitch + c.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Fields
   * - w0
     - [31:28] op (1 MAC, 2 SOLVE, 3 CHOL), [27] irq on completion, [26] epoch
       gated, [25] negate (s = -1), [24] transpose A, [23] transpose B, [22] use
       C0 (MAC only), [21] transposed solve (SOLVE only)
   * - w1
     - [4:0] m, [12:8] k, [20:16] n
   * - w2
     - [11:0] A base, [27:16] A pitch
   * - w3
     - [11:0] B base, [27:16] B pitch
   * - w4
     - [11:0] C0 base, [27:16] C0 pitch
   * - w5
     - [11:0] C base, [27:16] C pitch
   * - w6
     - [11:0] d base (reciprocal diagonal, SOLVE and CHOL)
   * - w7
     - [15:0] epoch number (gated descriptors)

Operations
----------

All arithmetic is the FP32 fused multiply-add fma(a, b, c) = round(a x b + c)
of the FP32 rules below, in exactly the order given, so results are bit-exact.
The factor s x x is an exact sign flip.

**MAC** computes C = C0 + s op(A) op(B), where op(A) is m x k, op(B) is k x n
and C is m x n. op(A)[i][t] is A[t][i] with transpose A and A[i][t] without, and
op(B)[t][j] is B[j][t] with transpose B and B[t][j] without. For each (i, j):

#. acc = fma(1.0, C0[i][j], -0.0) with use C0, otherwise acc = -0.0.
#. For t = 0 to k - 1 in order, acc = fma(s x op(A)[i][t], op(B)[t][j], acc).
#. C[i][j] = acc.

Without C0 the first result is the rounded product, and loading C0 through the
FMA flushes a subnormal C0 to zero.

**SOLVE** reads L' (m x m) at A, d (m words) at d base and B (m x n) at B, and
writes X (m x n) at C. Here L is lower triangular, L' is L with each row divided
by its diagonal element (so L' has a unit diagonal), and d_i = 1/L[i][i]. The
diagonal and upper triangle of L' are never read. This is the form that CHOL
writes.

The plain solve (flag 0) solves L X = B, which is L' X = D B with D =
diag(d). For i = 0 to m - 1 and each column c:

#. acc = fma(d[i], B[i][c], -0.0).
#. For j = 0 to i - 1 in order, acc = fma(-L'[i][j], X[j][c], acc).
#. X[i][c] = acc.

The transposed solve (flag 1) solves L^T X = B. It first finds W with L'^T W =
B and then scales it, because X = D W. For i = m - 1 down to 0 and each column
c:

#. acc = fma(1.0, B[i][c], -0.0).
#. For j = m - 1 down to i + 1, acc = fma(-L'[j][i], W[j][c], acc).
#. W[i][c] = acc, written to C.

Then for i = 0 to m - 1 and each column c, X[i][c] = fma(d[i], W[i][c], -0.0),
written to C in place.

**CHOL** factors the symmetric positive definite S (m x m) at A, reading the
full matrix, and writes L' (m x m) at C and d (m words) at d base.

#. If C is not A, copy C[i][j] = fma(1.0, A[i][j], -0.0) for every (i, j), row
   by row.
#. For k = 0 to m - 1:

   a. g = sqrt(C[k][k]), C[k][k] = g and d[k] = recip(g).
   b. For i = k + 1 to m - 1, C[i][k] = fma(d[k], C[i][k], -0.0).
   c. For i = k + 1 to m - 1 and j = k + 1 to m - 1, acc = fma(1.0, C[i][j],
      -0.0), acc = fma(-C[i][k], C[j][k], acc), C[i][j] = acc.

#. For every (i, j), C[i][j] = fma(d[i], C[i][j], -0.0).

The lower triangle then holds L' with a diagonal within an ulp of 1.0, and the
upper triangle holds what these steps leave. Both are defined bit-exactly by the
steps. As an example, S = [[4, 2], [2, 2]] gives d = [0.5, 1], and a plain solve
of B = [6, 4] followed by a transposed solve gives Y = [3, 1] and X = [1, 1]
exactly.

FP32 rules
----------

* IEEE 754 binary32 with round to nearest even.
* A subnormal input counts as zero of the same sign. A result whose exponent
  underflows after rounding is flushed to zero of the same sign.
* fma rounds once. An exact zero sum is +0, except that (-0) + (-0) is -0. A
  product added to -0 gives the rounded product, and a zero product added to -0
  keeps the product's sign.
* A NaN input gives the quiet NaN 0x7FC00000 and raises no flag, even with
  inf x 0 or inf - inf.
* inf x 0 and inf - inf give 0x7FC00000 and raise invalid. Overflow gives a
  signed infinity and raises overflow.
* recip(x) is 1/x correctly rounded. recip(+-0) is +-inf and raises divide by
  zero, recip(+-inf) is +-0.
* sqrt(x) is correctly rounded. sqrt(-0) is -0, sqrt(+inf) is +inf, and the
  square root of any other negative number is 0x7FC00000 and raises invalid.
* Flags are sticky in ERROR[4] (invalid), ERROR[5] (overflow) and ERROR[6]
  (divide by zero). There are no underflow or inexact flags.

Overlaps and rejects
--------------------

The span of a matrix of r rows and c columns is the words from base to base +
(r - 1) x pitch + c - 1. A transposed A is stored k x m and a transposed B n x
k, and d is one row of m words. The inputs of a pass are A, B for MAC and
SOLVE, C0 when used, and d for SOLVE. The outputs are C, and d for CHOL. Only the sizes that an
operation uses are checked (MAC m, k and n, SOLVE m and n, CHOL m).

An output may coincide exactly (same base and pitch) with one input:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Operation
     - Allowed in place
   * - MAC
     - C equal to C0, with use C0
   * - SOLVE
     - C equal to B
   * - CHOL
     - C equal to A

The chip rejects a descriptor with an unknown op, a used size of 0 or above 24,
a pitch smaller than its matrix's column count, a span past word 4095, an
output span that overlaps an input span other than by the exact coincidence
above, or (CHOL) d overlapping C. A rejected descriptor sets ERROR.desc_reject,
retires at once without touching memory, and counts in PASS_COUNT, but it does
not set IRQ_STATUS.done. A rejected gated descriptor does not wait for its
epoch.


Ordering
========

The chip serves frames as if in the order in which they arrive on the link.
Every frame takes a scoreboard entry, and there are 8. A write frame writes the
blocks of its span and a read frame reads them. A pass reads the blocks of its
input spans and writes those of its output spans, with the scratchpad taken as
64 blocks of 64 words. A frame starts only when no earlier unretired frame
writes a block that it reads or writes, and no earlier one reads a block that
it writes.

* Writes, reads and passes each run in their own arrival order, and passes one
  at a time.
* The receive path finishes a write frame before it decodes the next frame, so
  a write that must wait holds every later frame, and the receive FIFO fills.
* A frame takes its entry when the decoder takes its header from the receive
  FIFO. The decoder takes a write or read frame only while an entry is free,
  and a read frame only while fewer than four earlier reads wait to start. A
  descriptor goes into the ring first and then waits for an entry, and later
  frames wait behind it.
* A read counts as reading its blocks until its last word is in the transmit
  FIFO, so a long pause on ``link_tx_ready`` can hold later writers of those
  blocks.
* A pass retires when its last write has been granted, and PASS_COUNT then
  increments. IRQ_STATUS.done is set if the descriptor has the irq flag.

A pass therefore reads data written by frames that arrived before its
descriptor. Send an epoch's inputs ahead of the descriptors that use them.

Epoch gating
------------

EPOCH_COUNT counts the synchronized rising edges of ``imu_epoch`` and wraps at
2^16. A gated descriptor with epoch number E starts only when (EPOCH_COUNT - E)
mod 2^16 < 2^15, that is once the count has reached E. A strobe that comes
before the descriptor is therefore not lost. Passes start in order, so a gated
pass holds every later pass. EPOCH_COUNT restarts at 0 after an engine reset, so
you number the epochs after it from 1.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 13 25 24 14 24

   * - Reset
     - Clears
     - Ports meanwhile
     - Minimum
     - First access after it
   * - ``rst_n`` low
     - Everything. Scratchpad, descriptor RAM and FIFO contents are undefined.
     - ``link_rx_ready``, ``link_tx_frame``, ``irq``, ``err``, ``bist_pass``
       low. ``link_tx_clk`` keeps running.
     - 16 ``core_clk`` and 4 ``link_rx_clk`` cycles, with both clocks running
     - Link: the first byte on the edge after you sample ``link_rx_ready``
       high. SPI: ``spi_cs_n`` may fall once ``rst_n`` has been high for
       100 ns.
   * - CONTROL.engine_reset = 1
     - Engine, engine registers, and the link as below. Scratchpad words that a
       cut pass or write was writing are undefined, the rest keep their values.
     - As link reset. Engine registers refused. ``irq`` and ``err`` fall as
       their registers clear.
     - As ``rst_n``, met by the two SPI writes
     - Engine registers once engine_ready is 1. Link as for ``rst_n``.
   * - CONTROL.link_reset = 1
     - Both link paths and FIFOs. Aborts unretired write and read entries
       (ERROR.link_abort if any) and a partly received descriptor. Passes go on.
     - ``link_rx_ready`` and ``link_tx_frame`` low. SPI unaffected.
     - As ``rst_n``, met by the two SPI writes
     - The first byte, starting a header, on the edge after you sample
       ``link_rx_ready`` high. A descriptor received whole that still waits for
       an entry is kept, and takes its entry ahead of every later frame.
   * - ``spi_cs_n`` high
     - SPI bit counter and MISO shift register
     - ``spi_miso`` low
     - 100 ns
     - The next transfer

A reset pulls the outputs in its row low as it asserts, between clock edges.
You set and clear a CONTROL reset bit with two SPI writes. The reset takes
effect within 8 core cycles of the first write and ends when the second lands.
Keep ``imu_epoch``, ``pps`` and ``bist_start`` low while ``rst_n`` rises,
because a level that is high then is counted as an edge. Do not run an SPI transfer across ``rst_n``,
because the SPI bit counter is cleared only by ``spi_cs_n``.


MBIST
=====

A rising edge of ``bist_start``, or a write of 1 to CONTROL.bist_start, starts
the March C- test of all 11 SRAM macros. A start while the test runs is ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Phase
     - What you see
   * - Start
     - CONTROL.engine_reset and CONTROL.link_reset are set to 1. ``link_rx_ready``
       is low and engine registers are refused. BIST_FAIL and STATUS.bist_done
       are cleared.
   * - Running
     - STATUS.bist_running and status bit 4 are 1, ``bist_pass`` is low. Both
       CONTROL reset bits stay 1 whatever you write.
   * - Done
     - STATUS.bist_done is 1, BIST_FAIL holds the failing macros, and
       ``bist_pass`` and STATUS.bist_pass are 1 only if none failed
   * - Afterwards
     - Engine and link stay in reset until you write CONTROL with both reset
       bits 0. The scratchpad, descriptor RAM and FIFOs hold March patterns.

From the start edge to ``bist_pass`` high takes fewer than 10,000 core cycles.
``link_rx_clk`` is not needed during the test.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, the results do not depend on
it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Link write to a block that an earlier pass reads or writes
     - The write waits until the pass retires. The pass sees the old data, and
       the memory ends with the written data. The receive path holds every
       later frame meanwhile.
   * - Pass whose descriptor arrives after a link write to its blocks
     - The pass waits for the write and sees the written data
   * - Link read of a block that an earlier pass writes
     - The read waits until the pass retires and returns its results
   * - Pass writing a block that an earlier link read reads
     - The pass waits until the read's last word is in the transmit FIFO. The
       read returns the old data.
   * - Link read after a link write, or a write after a read, on one block
     - Arrival order
   * - Link read after link read
     - Answered in arrival order. Reads of the same block return the same data
       unless a writer arrived between them.
   * - Link write, read or pass on disjoint blocks
     - The order is free
   * - Two requesters on one bank in one cycle
     - Writes go first, then writers and readers each round robin. The loser
       waits. The order is free, because the ordering rules and the barriers
       keep two requests to one word out of the same cycle.
   * - Register read while a pass updates the register
     - The read takes the value of one core cycle, either before or after the
       update, never a mix
   * - W1C write while the chip sets the same bit
     - The set wins and the bit stays 1
   * - Engine reset during an SPI access to an engine register
     - Refused if the engine is in reset in the core cycle that takes the
       access. The status byte is sampled up to two ``spi_sclk`` periods
       earlier, so it can still show engine_ready = 1 for a refused read.
   * - Link reset within a descriptor frame
     - The partial descriptor is discarded without a flag. Resend it whole.
   * - Link reset within a write frame
     - If the frame holds an entry, the entry is aborted and ERROR.link_abort
       set. A frame still in the receive FIFO is dropped without a flag. The
       blocks of the frame hold old or partly new data until a later write.
       Earlier passes that write them still land.
   * - Link reset within a read frame
     - If the read's last word is not yet in the transmit FIFO, the entry is
       aborted and ERROR.link_abort set. Either way the answer stops at a byte
       boundary and is not resumed.
   * - Engine reset within a pass
     - The pass stops and every entry is gone. The pass's output words are
       undefined. PASS_COUNT restarts at 0.
   * - ``rst_n`` within a transfer
     - Everything is cleared and the transfer is lost
   * - ``spi_cs_n`` high within a transfer
     - A write is dropped unless the 48th rising edge was reached. A read has no
       side effect.
   * - MBIST start during traffic
     - As an engine reset within the pass and the frames, then the test. Memory
       contents are lost.
   * - Epoch strobe before the gated descriptor
     - Counted in EPOCH_COUNT. The pass starts as soon as it is next in order.
   * - Epoch strobe during an engine reset
     - Not counted
   * - Gated descriptor while its epoch has not come
     - The pass waits, and so do later passes and frames that conflict with it,
       and every frame behind a write or a fifth read that waits
   * - Frame header while all 8 entries are in use
     - The decoder waits, the receive FIFO fills and ``link_rx_ready`` falls
   * - Read frame while four earlier reads wait to start
     - The decoder waits until the oldest of them starts. The receive FIFO
       fills and ``link_rx_ready`` falls.
