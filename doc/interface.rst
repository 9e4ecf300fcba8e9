Malatya-BIST interface
======================

Malatya-BIST drives the DAC of one transmit/receive pair with two programmable tones and measures the ADC signal in
``N_BINS`` analyzer bins. In mission mode it passes the DFE's transmit samples to the DAC and the ADC's samples to the
DFE. You load sweep programs and read results over a 32-bit AHB-Lite slave. This document gives everything that is
seen at the ports, registers and memories, and the arithmetic that produces the samples and results. It is written
so that you can verify the block from it.

Samples are 14-bit two's complement, two per core cycle. On every 28-bit sample bus, bits 13:0 hold the earlier
sample and bits 27:14 the later one.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - south, centre
     - 1.0 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south, centre
     - core domain reset, active low
   * - ``adc_fclk``
     - in
     - 1
     - 
     - south
     - 1.0 GHz clock forwarded by the ADC
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - south
     - ADC domain reset, active low
   * - ``adc_data``
     - in
     - 28
     - ``adc_fclk``
     - south
     - two ADC samples per cycle
   * - ``adc_valid``
     - in
     - 1
     - ``adc_fclk``
     - south
     - ADC samples valid
   * - ``dac_fclk``
     - out
     - 1
     - 
     - south
     - forwarded copy of ``core_clk`` for the DAC
   * - ``dac_data``
     - out
     - 28
     - ``dac_fclk``
     - south
     - two DAC samples per cycle
   * - ``dac_valid``
     - out
     - 1
     - ``dac_fclk``
     - south
     - DAC samples valid
   * - ``dfe_tx_data``
     - in
     - 28
     - ``core_clk``
     - north
     - transmit samples from the DFE
   * - ``dfe_tx_valid``
     - in
     - 1
     - ``core_clk``
     - north
     - transmit samples valid
   * - ``dfe_rx_data``
     - out
     - 28
     - ``core_clk``
     - north
     - receive samples to the DFE
   * - ``dfe_rx_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - receive samples valid
   * - ``hclk``
     - in
     - 1
     - 
     - west
     - 250 MHz AHB clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - west
     - AHB reset, active low, released in step with ``hclk``
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - ``hclk``
     - west
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 
     - ``hclk``
     - west
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - west
     - interrupt, active high, level
   * - ``scan_clk``
     - in
     - 1
     - 
     - north, west end
     - 100 MHz scan shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - north, west end
     - 1 selects ``scan_clk`` for every register
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - north, west end
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - ``scan_clk``
     - north, west end
     - scan chains; the RTL ties ``scan_out`` low and the flow stitches the chains

In functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift mode both are 1.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``N_BINS``
     - 2 (1 to 3)
     - analyzer bins, a parameter of ``malatya_bist``
   * - ``TX_LATENCY``
     - 17
     - core cycles from a step start to its first samples at the DAC pins
   * - ``MIN_DWELL``
     - 8
     - shortest dwell at which steps run back to back
   * - ``RESULT_STEPS``
     - floor(512 / ``N_BINS``)
     - steps whose results fit in the result banks

Clocks and resets
-----------------

``core_clk`` clocks every register except the ADC lane flops and the FIFO write side, which run on ``adc_fclk``, and
the AHB front end, which runs on ``hclk``. ``adc_fclk`` has the frequency of ``core_clk`` and an unknown phase. The
three domains are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - What keeps working
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - registers, sequencer, tones, bins, capture, FIFO read side, and through a synchronized copy the FIFO write side
     - AHB front end (answers ERROR), SRAM contents
   * - ``adc_rst_n``
     - 16 ``adc_fclk`` cycles
     - FIFO write side, and through a synchronized copy the FIFO read side (the lane flops have no reset)
     - everything in the core and AHB domains
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - AHB front end
     - everything in the core and ADC domains

``core_rst_n`` and ``adc_rst_n`` may be asserted at any time, asynchronously to their clocks, which must run for the
minimum length. Each enters a two-stage synchronizer of its own domain, which asserts and releases the domain's
reset in step with its clock, because ASAP7 scan flops have no asynchronous reset. While a domain's synchronized reset is asserted, every
clock gate in that domain is held open, so that every register behind a gate sees reset edges. The minimum lengths
cover the synchronizers, the gate latency, four gated edges, the copy of the reset that crosses to the other FIFO
side, and the handshake with the AHB front end. ``core_rst_n`` alone also starts the FIFO write side, so ``adc_rst_n``
need not be asserted at power-up.

After ``core_rst_n`` rises, the core is ready once its ready flag has crossed to ``hclk``, within 6 ``hclk`` cycles.
Until then every AHB transfer ends with ERROR. A transfer that is in progress when the core enters reset ends with
ERROR, unless the core had already completed it, in which case it may end OKAY. The acknowledge takes up to three
``hclk`` edges to cross, so an OKAY can arrive up to 20 core cycles after ``core_rst_n`` falls; any later response to
a transfer in progress at the fall is ERROR. A read that ends OKAY returns the data read before the reset. A write
that ends with ERROR here may or may not have taken effect before the reset.

``hresetn`` is sampled by the AHB front end as a synchronous reset. From the first ``hclk`` edge at which ``hresetn``
is low until it rises, ``hreadyout`` is 1, ``hresp`` is OKAY and nothing reaches the core. A transfer in its address
phase in the first cycle after ``hresetn`` rises is accepted and completes normally. A transfer that the core had
already received when ``hresetn`` fell is completed in the core, and its response is lost.

Mission mode
------------

``CTRL.MISSION`` resets to 1. In mission mode ``dac_data`` and ``dac_valid`` carry ``dfe_tx_data`` and
``dfe_tx_valid`` unchanged, three register stages later: a word that ``core_clk`` samples at the DFE pins at edge
*k* is driven on the DAC pins from edge *k* + 2, and the first ``core_clk`` edge at which the DAC sees it is *k* + 3.
The mission-mode latency is therefore 3 cycles.

In both modes ``dfe_rx_data`` carries the ADC samples in the order received, as read from the sample FIFO, and
``dfe_rx_valid`` carries their valid bit. In BIST mode (``CTRL.MISSION`` = 0) ``dfe_rx_valid`` is held at 0.
The receive path has no latency limit.

In BIST mode ``dac_data`` carries the tone mixer output and ``dac_valid`` is 1 for the DAC cycles that carry samples
of a step. In a gap between steps, and after the last step, ``dac_valid`` is 0 and ``dac_data`` is 0. A write to
``CTRL.MISSION`` switches the DAC source at the second core edge after the write commits in the core domain, with
no cycle of mixed lanes. When ``core_rst_n`` falls in BIST mode, the DAC pins carry the DFE words from the fifth or
sixth ``core_clk`` edge after the fall, and until then the step's tone samples or 0. The sequencer, bins and capture
run in either mode.

Address map
-----------

Addresses are byte addresses on ``haddr[15:0]``. Every transfer must be a 32-bit word (``hsize`` = 2) at an aligned
address. Any other size, an unaligned address, or an address outside this table ends with ERROR.

.. list-table::
   :header-rows: 1

   * - Range
     - Contents
     - Access
   * - 0x0000 to 0x002B
     - registers
     - as in the register table
   * - 0x2000 to 0x23FF
     - program bank 0, 128 words of 64 bits
     - read, write unless locked
   * - 0x2400 to 0x27FF
     - program bank 1
     - read, write unless locked
   * - 0x4000 to 0x7FFF
     - capture banks 0 to 7, 2,048 words of 64 bits
     - read only
   * - 0x8000 to 0x8FFF
     - result I words, results 0 to 511
     - read only
   * - 0x9000 to 0x9FFF
     - result Q words, results 0 to 511
     - read only

A 64-bit memory word *j* of an area at base *B* lies at *B* + 8 *j* (low half, bits 31:0) and *B* + 8 *j* + 4
(high half, bits 63:32). Capture word *j* is row *j* mod 256 of capture bank *j* / 256. The I word of result *r* is
row *r* mod 256 of result bank *r* / 256, and its Q word the same row of result bank 2 + *r* / 256.

**Memory reads.** Each read of a half reads the whole word from the SRAM and returns one half.

**Memory writes.** A write to a low half is held in one staging register shared by all memories and writes no
SRAM. A write to a high half writes the whole word, its high half from this write and its low half from the staging
register. The staging register keeps its value after the commit. It resets to 0 at ``core_rst_n``, and ``hresetn``
leaves it. A high-half write with no low-half write before it therefore commits the last staged value.

**Program bank locks.** A write, low or high half, to the bank that the sequencer is running, or to a bank that is
marked loaded, ends with ERROR and changes nothing. Reads of every bank are always allowed.

**Writes to read-only areas** (capture, results) end with ERROR and change nothing, the staging register included. A
write to a read-only register is ignored and ends OKAY.

**Conflicts.** The unit that owns a memory has priority: the sequencer for the program bank it reads, the capture
unit for the capture banks, and the result writer for the result banks. An AHB access to that memory waits for a
free cycle, and is never refused for a conflict. The sequencer reads one word per cycle for at most 4 cycles per
step, the capture unit writes every second cycle, and the result writer writes ``N_BINS`` cycles per step, so an
AHB access waits at most 4 core cycles. An AHB read of a word in the same cycle as its owner writes it returns
either the old or the new word: the order is free.

**Wait states.** With ``hclk`` at 250 MHz and ``core_clk`` at 1.0 GHz, a register transfer takes at most 6 ``hclk``
wait states and a memory transfer at most 8, the wait for a free cycle included. A transfer that meets a core reset
can take longer, and its number of wait states is free.

Registers
---------

Every register is 32 bits. Bits not listed read 0 and ignore writes. Reset values apply at ``core_rst_n``; the AHB
reset does not change them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D42_01\ *nn*
     - [31:16] 0x4D42, [15:8] version 0x01, [7:0] ``N_BINS``
   * - 0x04
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] ``MISSION``
   * - 0x08
     - ``CMD``
     - WO, reads 0
     - 
     - [0] ``START``, [1] ``STOP``, [2] ``ARM_CAPTURE``, [3] ``UNMARK``, [8] ``START_BANK``
   * - 0x0C
     - ``STATUS``
     - RO
     - 0
     - [0] ``RUNNING``, [1] ``ACTIVE_BANK``, [3:2] ``MARK``, [6:4] ``STOP_CAUSE``, [8] ``CAPTURE_BUSY``,
       [9] ``CAPTURE_DONE``, [20:16] ``STEP``
   * - 0x10
     - ``MARK``
     - WO, reads 0
     - 
     - [1:0] writing 1 marks that bank loaded
   * - 0x14
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``SWEEP_END``, [1] ``CAPTURE_END``, [2] ``FIFO_ERROR``
   * - 0x18
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0], one bit for each ``IRQ_STATUS`` bit
   * - 0x1C
     - ``STEPS_WRITTEN``
     - RO
     - 0
     - [9:0] steps whose results are all written since the last start
   * - 0x20
     - ``FIFO_STATUS``
     - RO, RW1C
     - 0
     - [7:0] ``START_COUNT``, [12:8] ``START_LEVEL``, [16] ``OVERFLOW`` (RW1C), [17] ``UNDERFLOW`` (RW1C),
       [18] ``READING``
   * - 0x24
     - ``GAIN``
     - RW
     - 0
     - [15:0] DAC output gain, unsigned. The DAC pins carry samples at a new gain from the sixth core edge after the
       write commits.
   * - 0x28
     - ``RESULT_BASE``
     - RO
     - 0
     - [9:0] the result index of the current step's bin 0

After a stop, ``STEP`` and ``RESULT_BASE`` keep the last step's values until ``START``.

``irq`` is 1 while any ``IRQ_STATUS`` bit with its ``IRQ_ENABLE`` bit set is 1. It follows a change in the core
domain within 4 ``hclk`` cycles.

``STOP_CAUSE`` gives the reason for the last stop and is cleared by ``START``:

.. list-table::
   :header-rows: 1

   * - Value
     - Cause
   * - 0
     - no stop since reset or the last start
   * - 1
     - a step with the ``LAST`` flag ended
   * - 2
     - results full: the next step's results would not fit
   * - 3
     - no bank: a bank's step 31 ended and the other bank was not marked
   * - 4
     - ``STOP`` command

Commands
--------

A write to ``CMD`` acts on the bits that are 1, in this order: ``STOP``, ``UNMARK``, ``START``, ``ARM_CAPTURE``.

.. list-table::
   :header-rows: 1

   * - Bit
     - While stopped
     - While running
   * - ``STOP``
     - no effect
     - stops at once: the current step writes no results, ``STOP_CAUSE`` = 4
   * - ``UNMARK``
     - clears both marks, unlocking both banks
     - ignored
   * - ``START``
     - starts a sweep at step 0 of bank ``START_BANK``, result index 0, whose cycle *T* begins at the eighth core edge
       after the write commits
     - ignored
   * - ``ARM_CAPTURE``
     - starts a capture now, unless one is running
     - starts a capture now, unless one is running

``STOP`` and ``START`` in one write stop a running sweep and start nothing. While stopped, ``STOP`` does nothing, so
the same write starts a sweep. Writing ``MARK`` for the bank that the
sequencer is running has no effect. Writing ``MARK`` for the other bank, or for any bank while stopped, sets its
mark.

Sweep sequencer
---------------

A program bank holds 32 steps of four 64-bit words. Step *k* lies at words 4 *k* to 4 *k* + 3.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:32
     - Bits 31:0
   * - 0
     - tone 1 phase increment
     - tone 0 phase increment
   * - 1
     - [63:50] reserved, write 0; [49] ``LAST``; [48] ``CAPTURE``; [47:32] settle count
     - [31:16] tone 1 amplitude; [15:0] tone 0 amplitude
   * - 2
     - bin 1 phase increment
     - bin 0 phase increment
   * - 3
     - dwell count
     - bin 2 phase increment

Increments of bins that are not built are ignored. Amplitudes are unsigned. The settle count (16 bits) and the dwell
count (32 bits) are in core cycles.

``START`` sets ``RUNNING``, clears ``STOP_CAUSE`` and ``STEPS_WRITTEN``, locks bank ``START_BANK`` and reads its
step 0. The start of each step is called cycle *T*. At *T* every tone and bin phase accumulator is cleared and loaded
with the step's increments, and the tone amplitudes are loaded. Time in a step is counted in FIFO words: word *n* of
the step is the word that the sample FIFO delivers to the core in cycle *T* + *n*.

- Words 0 to settle − 1 are ignored by the bins, whose accumulators are held at 0.
- Words settle to settle + dwell − 1 are accumulated.
- The step lasts settle + max(dwell, ``MIN_DWELL``) cycles. The next step starts in the cycle after, unless its
  words have not been read yet, in which case it starts after a gap.
- After the last accumulated word, each bin's I and Q are written to result *s* · ``N_BINS`` + *b*, where *s* counts
  the steps since ``START``, starting at 0, and *b* is the bin. Then ``STEPS_WRITTEN`` becomes *s* + 1.

The sequencer reads the next step's words during the current step. After step 31 of a bank the next step is step 0
of the other bank, if that bank is marked. The sequencer reads it only after it has seen the mark, so a mark written
late costs a gap and runs the new contents. When the sequencer moves to the other bank, it unlocks the bank that it
left and clears the new bank's mark, which stays locked because it runs. The move takes effect when step 0 of the new
bank starts.

The sweep stops (``RUNNING`` = 0, ``SWEEP_END`` set, both marks cleared, both banks unlocked) when:

- a step with ``LAST`` has written its results (cause 1),
- the next step *s* + 1 would need results beyond 511, that is (*s* + 2) · ``N_BINS`` > 512, checked when step *s*
  ends (cause 2), so at most ``RESULT_STEPS`` steps run,
- step 31 of a bank ends while the other bank is not marked (cause 3),
- ``STOP`` is written (cause 4).

When a step ends with a stop, the tones stop at once and ``dac_valid`` falls (in BIST mode) ``TX_LATENCY`` cycles
later. If several causes meet at one step end, the lowest cause number is reported. A stop for causes 1 to 3 is
decided when the step ends and takes effect when the step's last result is written, about 16 + ``N_BINS`` cycles
later. Until then ``RUNNING`` stays 1, ``START`` is ignored and ``STOP`` gives cause 4. ``STOP_CAUSE`` changes when
the stop takes effect. After ``STOP``, the results
of steps that had already ended are still written, up to 18 cycles later, so ``STEPS_WRITTEN`` can rise after
``RUNNING`` falls. A ``START`` in that window drops those writes. ``START`` clears the mark of ``START_BANK``.

**Same-cycle order.** A ``MARK`` write is judged against the bank that runs in the cycle it commits. In the cycle in
which the sequencer moves to a bank, the move's clear wins over a ``MARK`` of that bank. In the cycle of the move the
bank being left still runs, so a ``MARK`` of it has no effect. In the cycle of a stop, a ``MARK`` write wins over the
stop's clear. A hardware event wins over an RW1C clear of the same bit in the same
cycle (``IRQ_STATUS``, ``OVERFLOW``, ``UNDERFLOW``), and the last write of a capture wins over the clear of
``CAPTURE_DONE`` by ``ARM_CAPTURE``.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - accumulated I (in an I word) or Q (in a Q word), two's complement, modulo 2\ :sup:`48`
   * - 55:48
     - ``START_COUNT`` with the last dwell word (word settle + dwell − 1, or word max(settle − 1, 0) if the dwell is 0)
   * - 62:56
     - 0
   * - 63
     - ``FAULT``: a word in the dwell had its valid bit at 0, or the first word of a new FIFO run lies between word 0
       and the last dwell word, both included

A word with its valid bit at 0 adds zero to the accumulators. You can compare bits 55:48 of two results to tell
whether they come from the same FIFO run, since only then is their loop phase the same.

Capture
-------

``ARM_CAPTURE``, or a step whose ``CAPTURE`` flag is set, starts a capture, unless one is running. From a command,
the first captured FIFO word is the one delivered in the core cycle after the ``CMD`` write commits in the core. From a
step flag, it is that step's first accumulated word (word settle). A ``STOP`` before a step's word settle cancels
that step's flag capture. The capture unit packs two consecutive FIFO words *w* (earlier) and *w'* into capture word
*j*, for *j* = 0 to 2,047, and sets ``CAPTURE_DONE`` and ``CAPTURE_END`` after the last write. ``CAPTURE_BUSY`` is
1 from the start to the last write. ``ARM_CAPTURE`` clears ``CAPTURE_DONE``. A step flag leaves ``CAPTURE_DONE`` as
it is. ``CAPTURE_BUSY`` and ``CAPTURE_END`` follow a flag capture.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 27:0
     - samples of *w*
   * - 55:28
     - samples of *w'*
   * - 56
     - valid bit of *w*
   * - 57
     - valid bit of *w'*
   * - 63:58
     - 0

Sample FIFO
-----------

Every ``adc_fclk`` cycle after the write side leaves reset, the ADC port writes one 29-bit word (``adc_valid`` in
bit 28, ``adc_data`` in bits 27:0) into a 16-entry FIFO. The read side starts once its synchronized view of the write
pointer shows 6 or more words, and then delivers one word each core cycle. Before it starts, the core sees words
with the valid bit at 0 and samples at 0.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - read side starts
     - ``READING`` = 1, ``START_COUNT`` + 1 (modulo 256), ``START_LEVEL`` = the level seen at the start
   * - write while the write side sees the FIFO full
     - the word is dropped, ``OVERFLOW`` and ``FIFO_ERROR`` set
   * - read while the read side sees the FIFO empty
     - an all-zero word is delivered, ``READING`` stays 1, ``UNDERFLOW`` and ``FIFO_ERROR`` set
   * - ``adc_rst_n`` or ``core_rst_n``
     - both sides restart from empty, and ``READING`` = 0 until the read side starts again at 6 words

Overflows less than about 4 ``adc_fclk`` cycles apart set ``OVERFLOW`` once. ``START_COUNT`` and ``START_LEVEL`` are
reset only by ``core_rst_n``, so they count across ADC resets. With both clocks at the same frequency, neither
overflow nor underflow occurs in normal operation. The FIFO delay
can differ by one cycle from one start to the next, so the loop phase that a bin measures holds only within one FIFO
run. ``START_LEVEL`` reads 6, or 7 where the write pointer's synchronizer resolved a write one cycle late, and does not
show that change. ``START_COUNT`` and the result words' copy of it do.

Sample arithmetic
-----------------

This section defines every sample and result to the bit. All shifts of signed values are arithmetic (floor).

**Phase.** For a step with increment *inc*, sample *i* of the step (*i* = 2 *n* for the earlier sample of cycle
*n*, 2 *n* + 1 for the later) has the 32-bit phase *p* = *i* · *inc* mod 2\ :sup:`32`, in units of
2\ :sup:`-32` turn.

**Rotation.** ``rotate(v, p)`` rotates the vector (*v*, 0) by the angle *p* with 16 carry-save micro-rotations on
24-bit words (*W* = 24) with 4 fraction bits (*G* = 4), and returns the resolved 24-bit X and Y, scaled by
2\ :sup:`G` and by the CORDIC gain *K* of about 1.6468.

1. Quadrant: *q* = ((*p* + 2\ :sup:`29`) >> 30) mod 4. Residual angle, 22 bits: *z*\ :sub:`0` =
   ((*p* − *q* · 2\ :sup:`30`) mod 2\ :sup:`32`, taken as signed) >> 10.
2. Start vector, as carry-save pairs (sum, carry) with carry 0: for *V* = *v* · 2\ :sup:`G`, *q* = 0 gives
   (*V*, 0), 1 gives (0, *V*), 2 gives (−*V*, 0) and 3 gives (0, −*V*).
3. For *i* = 0 to 15, with *A*\ :sub:`i` = round(atan(2\ :sup:`−i`) · 2\ :sup:`22` / 2π) and
   *d* = +1 if *z*\ :sub:`i` ≥ 0, else −1:

   a. Normalize both pairs. For a pair (*s*, *c*), let *u* = *s*\ [23:21] + *c*\ [23:21], with both fields taken as
      signed 3-bit values. The pair becomes (*u*\ [2:0] concatenated with *s*\ [20:0], 000 concatenated with
      *c*\ [20:0]). This keeps the sum modulo 2\ :sup:`24` and makes the two words add without wrapping, as long as
      the value lies within ±2\ :sup:`21`.
   b. Shift: *ys* = *y*\ :sub:`s` >> *i*, *yc* = *y*\ :sub:`c` >> *i*, *xs* = *x*\ :sub:`s` >> *i*,
      *xc* = *x*\ :sub:`c` >> *i*, each word on its own, arithmetic, in 24 bits.
   c. X: with *d* = +1, add ~*ys* and ~*yc* with a carry-in of 1 each; with *d* = −1, add *ys* and *yc* with
      carry-ins of 0. Y: with *d* = +1, add *xs* and *xc* with carry-ins of 0; with *d* = −1, add ~*xs* and
      ~*xc* with carry-ins of 1. The pair being updated is the normalized one from step 3a. Each addition is a 4:2
      compression of two carry-save full adders:
      (*s*, *c*, *t*\ :sub:`1`) gives sum *s*\ :sub:`1` = *s* ⊕ *c* ⊕ *t*\ :sub:`1` and carry
      *c*\ :sub:`1` = (maj(*s*, *c*, *t*\ :sub:`1`) << 1) | *cin*\ :sub:`1`; then (*s*\ :sub:`1`,
      *c*\ :sub:`1`, *t*\ :sub:`2`) gives the new pair the same way with *cin*\ :sub:`2`. All words are 24 bits.
   d. *z*\ :sub:`i+1` = *z*\ :sub:`i` − *d* · *A*\ :sub:`i`, in 22 bits.

4. X = (*x*\ :sub:`s` + *x*\ :sub:`c`) mod 2\ :sup:`24`, Y likewise, both taken as signed.

The normalization in step 3a must precede every shifted use. Without it a pair whose words have wrapped gives the
wrong sum after the shift, although the sum of the unshifted words is right.

**Tone samples.** Tone *t* of sample *i* is X(rotate(*amp*\ :sub:`t`, *p*\ :sub:`t,i`)) >> 4, an 18-bit signed
value. Note that an amplitude of 0 gives tone values of 0 or −1, by this arithmetic. While no step runs, the mixer
output is 0.

**Mixer.** For each sample, *sum* = tone 0 + tone 1 (19 bits) and the DAC sample is
sat(floor((*sum* · ``GAIN`` + 2\ :sup:`17`) / 2\ :sup:`18`)), saturated to −8,192 to 8,191. The samples of cycle
*n* of a step are on ``dac_data`` (BIST mode) in cycle *T* + ``TX_LATENCY`` + *n*.

**Bins.** For FIFO word *n* of a step with bin increment *inc*, let *a* be bits 13:0 and *b* bits 27:14, both
signed. The bin computes (X\ :sub:`a`, Y\ :sub:`a`) = rotate(*a*, −*p*\ :sub:`2n` mod 2\ :sup:`32`) and
(X\ :sub:`b`, Y\ :sub:`b`) = rotate(*b*, −*p*\ :sub:`2n+1` mod 2\ :sup:`32`), and adds X\ :sub:`a` + X\ :sub:`b`
to I and Y\ :sub:`a` + Y\ :sub:`b` to Q, if the word's valid bit is 1 and *n* lies in the dwell. I and Q are 48 bits
and wrap.
