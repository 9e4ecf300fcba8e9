Malatya-BIST specification
==========================

Malatya-BIST is the built-in self-test engine of one transmit/receive pair of a 4T4R RF transceiver. The chip has
four of them. In BIST mode the engine drives the DAC with two programmable tones and measures the ADC signal in
``N_BINS`` analyzer bins. In mission mode it passes the DFE's transmit samples to the DAC and the ADC's samples to the
DFE unchanged. You load sweep programs and read results over AHB-Lite. The block is built in ASAP7 at 1.0 GHz and
is hardened flat, as one level named ``malatya_bist``.

Ports, registers, memory word formats and the sample arithmetic are defined in the Malatya-BIST interface, which
this document cites by section.

Design
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - AHB front end
     - ``ahb_slave``
     - ``hclk``
     - AHB-Lite slave, request and acknowledge handshake to the core domain
   * - Register bank, memory bridge
     - ``reg_bank``, ``mem_bridge``
     - ``core_clk``
     - control and status registers, AHB access to all 14 SRAMs
   * - Sweep sequencer
     - ``sweep_seq``
     - ``core_clk``
     - runs steps from the active program bank, ping-pong reload
   * - Tone generator
     - ``tone_gen``
     - ``core_clk``
     - two tone NCOs and four CORDIC pipelines (two tones by two samples)
   * - DAC mixer
     - ``dac_mixer``
     - ``core_clk``
     - sums the tones, scales by the gain, rounds and saturates to 14 bits
   * - DAC port
     - ``dac_port``
     - ``core_clk``
     - mission select register, DAC port flops, ``dac_fclk`` forwarding
   * - DFE port
     - ``dfe_port``
     - ``core_clk``
     - DFE transmit input flops and receive output flops
   * - ADC port
     - ``adc_port``
     - ``adc_fclk``
     - lane capture flops, write side of the sample FIFO
   * - Sample FIFO
     - ``sample_fifo``
     - ``adc_fclk``, ``core_clk``
     - 16 entries of 29 bits, Gray pointers
   * - Analyzer bin (``N_BINS`` copies)
     - ``analyzer_bin``
     - ``core_clk``
     - bin NCO, two CORDIC pipelines, pre-add, 48-bit I and Q accumulators
   * - Capture unit
     - ``capture``
     - ``core_clk``
     - packs four samples a word into the capture banks
   * - Shared modules
     - ``nco``, ``cordic_rot``, ``sram_256x64``, ``sram_128x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff``,
       ``reset_sync``
     - 
     - datapath blocks and the wrappers around kit cells and macros

``N_BINS`` is planned at 2 and may be set from 1 to 3. It is set once, after the trial synthesis, to the smallest
count at which a 4,096-sample dwell measures two bins in 2,048 cycles, which is 2. One bin would come nearer the
planned 50,000 cells (about 96,800 in the trial synthesis), but it would need two dwells for the same two bins. Every
other size is fixed.

**Tone path.** Each tone NCO gives the phases of the two samples of a cycle and advances by twice the increment. A
CORDIC pipeline rotates the vector (amplitude, 0) by the phase. The rotation directions are recoded from the phase
alone in a narrow angle path, so X and Y stay in carry-save form through all 16 micro-rotations and are resolved by
one carry-propagate adder at the end. The mixer adds the two tones, applies ``GAIN``, rounds and saturates.

**Analyzer path.** The sample FIFO hands the core one 29-bit word (two samples and their valid bit) each cycle. Each
bin rotates both samples by minus its own phase, adds the two rotated samples in a registered pre-add, and
accumulates I and Q over the dwell. The accumulator is a one-cycle loop of one 48-bit adder with a registered operand.
If the trial timing needs it, the loop is split into two 24-bit halves with a registered carry, resolved in the cycle
after the dwell.

**Capture.** When armed by a step flag or by ``ARM_CAPTURE``, the capture unit packs two cycles of samples into one
64-bit word and fills the eight capture banks in order, 8,192 samples in all.

**Mission path.** The transmit path has exactly three register stages from the DFE pins to the DAC pins: the DFE
input flops at the north edge, the mission select register at mid-height, and the DAC port flops at the south edge.
Each hop covers about half the core height. The receive path, from the FIFO read register to the DFE receive flops,
has no latency limit and is pipelined as its length needs.

Register stages
~~~~~~~~~~~~~~~

Tone samples pass through the mission select register and the DAC port flops like mission samples, so the latency
from a step start to the DAC pins is fixed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Register stages
   * - Phase accumulator
     - ``nco``
     - 1
   * - Rotation, 16 micro-rotations with two between registers
     - ``cordic_rot``
     - 10
   * - Sum, gain, rounding and saturation
     - ``dac_mixer``
     - 4
   * - Mission select register
     - ``dac_port``
     - 1
   * - DAC port flops
     - ``dac_port``
     - 1
   * - Step start to DAC pins (``TX_LATENCY``)
     - 
     - 17

The samples of cycle *n* of a step leave the tone generator in cycle *T* + 11 + *n* and are on the DAC pins in
cycle *T* + 17 + *n*. An analyzer bin delivers its I and Q 14 cycles after the word that follows the last dwell word
(``RESULT_LATENCY``). That covers the bin NCO, the CORDIC pipeline, the pre-add, the accumulator and the carry of a
split accumulator.

Two micro-rotations sit between registers because one carry-save micro-rotation costs about 270 ps at SS in LVT.
Two take 540 ps of the about 810 ps of logic that a stage has before the 5% derate, which leaves room for the
normalization and the direction recoding. Three would take all of it. Every bit slice of the array is equally deep,
so SLVT cannot rescue a deeper stage within the 28% cap.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Banks
     - Macro
     - Size (um)
     - Count
     - Owner
     - AHB access
   * - Program
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - sweep sequencer
     - read, write unless locked
   * - Capture
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8
     - capture unit
     - read
   * - Result
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4
     - analyzer bins
     - read

The macros are single-port, clocked by ``core_clk``, with no write mask. The owner of a bank has priority and an AHB
access waits for a free cycle. You write a 64-bit word as a staged low half and a high half that commits both. The
address map, the locks and the word formats are in the Malatya-BIST interface, sections Address map, Sweep sequencer,
Capture and Result word. The macros come with typical timing only, so every timing figure on a path to or from a
macro is an estimate.

Steps
-----

A step is four 64-bit words of a program bank, as given in the Malatya-BIST interface, section Sweep sequencer. A
bank holds 32 steps. At the step start (cycle *T*) the sequencer loads every increment and amplitude and clears every
phase accumulator, tones and bins together, so the phase that a bin measures is relative to the tone sent.

The bins then hold their accumulators at zero for the settle count and accumulate for the dwell count. Both counts
are in core cycles, one FIFO word a cycle. The dwell is not stretched when words arrive with their valid bit at 0.
Such words add zero, and the result is marked as described under Loop phase below.

Choose a settle count that covers the loop from the step start to the FIFO output. That is ``TX_LATENCY``, the
converters and the analog loop, the ADC port and the sample FIFO. The bin pipeline is not part of it, because a
word and its bin phase pass through it together. In the testbench's direct DAC-to-ADC loopback the workload run
measured a loop of 27 cycles at every ADC phase that it tried, and uses a settle count of 28, one more for the FIFO's
possible extra cycle. A two-bin step with a 4,096-sample dwell then writes its last result word about
28 + 2,048 + 14 + 2 cycles after *T*. The workload run measured at most 2,109 cycles, against the goal of 2,112.

The sequencer reads the next step's four words during the current step, so steps run back to back down to a dwell
of ``MIN_DWELL`` (8 cycles). At that length the four program reads use at most half of each step's cycles, and the
``N_BINS`` result write cycles of one step end before those of the next begin. The result space holds
``RESULT_STEPS`` steps, and the sweep stops with a results-full cause before it would write beyond it.

Arithmetic hazards
------------------

Carry-save normalization
~~~~~~~~~~~~~~~~~~~~~~~~

Each micro-rotation shifts the other coordinate's carry-save pair right. A pair holds its value modulo
2\ :sup:`24`, so its two words can both have wrapped while their sum is still right. Shifting each word on its own
then gives a wrong sum. In four bits, 0100 + 0100 + 1000 is 0 (4 + 4 − 8). A carry-save compression gives sum
1000 and carry 1000, which add to 0 modulo 16. Shifting both words right by one gives 1100 and 1100, which add to
1000 (−8), not 0.

The top three bits of both words are therefore normalized before every shifted use, bit-exactly as in the
Malatya-BIST interface, section Sample arithmetic. In the example, 100 + 100 gives 000 and the pair becomes 0000 and
0000. The rule holds while the value lies within ±2\ :sup:`21`. The largest vector, a full-scale amplitude of
65,535 with 4 fraction bits and the CORDIC gain of about 1.6468, is about 1.73 million, 18% below
2\ :sup:`21`. The reference model checks its rotation against exact sine and cosine in all four quadrants at full
amplitude. The 270 ps figure for a micro-rotation does not include the 3-bit normalizing adder, so the placed timing
run must confirm the stage.

Loop phase
~~~~~~~~~~

Both converter clocks come from one source, so the FIFO delay is fixed for the length of a FIFO run, from one
read-side start to the next. It can differ by one cycle from one run to the next, which moves a 100 MHz bin's phase by
36 degrees. The loop phase that a bin measures therefore holds only within one FIFO run.

``START_COUNT`` in ``FIFO_STATUS`` counts read-side starts, and every result word carries its value at the end of the
dwell. You can compare the phases of two results only when their copies match. ``START_LEVEL`` is kept, but it reads
6, or 7 where the write pointer's synchronizer resolved a write one cycle late, and does not show the change. A
result's ``FAULT`` bit is set when a word in the dwell had its valid bit at 0, or when the FIFO read side restarted
between *T* and the end of the dwell. An ADC reset during a dwell thus gives a result marked as faulty rather than
one that looks good.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``core_clk``
     - port, through the scan clock mux
     - 1.0 ns
     - all but those below
   * - ``adc_fclk``
     - port, through the scan clock mux
     - 1.0 ns
     - ADC lane flops, FIFO write side
   * - ``dac_fclk``
     - generated from ``core_clk`` on the output port
     - 1.0 ns
     - none, forwarded with the DAC data
   * - ``hclk``
     - port, through the scan clock mux
     - 4.0 ns
     - AHB front end
   * - ``scan_clk``
     - port
     - 10 ns
     - every register, in scan shift only

``adc_fclk`` has the frequency of ``core_clk`` and an unknown phase, so it is treated as asynchronous. The modes are
functional (``test_mode`` and ``scan_en`` at 0) and scan shift (both at 1). There are 16 scan chains, each in one
clock domain: 14 in ``core_clk``, one in ``adc_fclk`` and one in ``hclk``. No chain ends on a synchronizer's first
stage, and the reset synchronizers are not on chains.

Clock gates are kit ICG cells behind ``clock_gate``, one for each tone, each bin, the capture unit and the sequencer,
with their test enable on ``scan_en``. Every gate's enable is forced on while its domain's synchronized reset is
asserted. Otherwise a synchronous reset could not reach the registers behind a gate that is closed at power-up.

Resets
~~~~~~

``core_rst_n`` and ``adc_rst_n`` each drive only the first flop of a two-stage ``reset_sync`` in their own domain.
ASAP7 scan flops have no asynchronous reset, so every register that needs a reset takes the synchronized reset
synchronously. Assertion takes 2 to 3 clock edges, and the synchronized reset lasts at least the raw length less one
cycle. ``hresetn`` is released in step with ``hclk``, as AHB-Lite requires, so the AHB front end samples it directly
as a synchronous reset. Datapath registers have no reset.

The minimum lengths are given in the Malatya-BIST interface, section Clocks and resets. They follow from the longest
chain of events that a reset must see through before it ends.

.. list-table:: ``core_rst_n``, in ``core_clk`` cycles
   :header-rows: 1

   * - Event
     - Cycles
   * - Synchronizer asserts the core reset
     - 3
   * - Core ready flag clears
     - 1
   * - Ready flag crosses to ``hclk`` (3 ``hclk`` edges)
     - 12
   * - AHB front end ends its transfer with ERROR and drops its request (1 ``hclk`` cycle)
     - 4
   * - Request's fall crosses to ``core_clk``
     - 3
   * - Synchronizer release, one edge shorter than assertion
     - 1
   * - Longest chain, against a minimum of 32
     - 24

Two shorter chains run in parallel. The clock gates need 3 cycles of synchronizer, 1 cycle of gate latency and four
gated edges, 8 cycles in all. The FIFO needs the copy of the reset to reach the write side through a two-stage
synchronizer, the write pointer to clear, and its cleared value to cross back to the read side, 3 + 3 + 1 + 3 = 10
cycles.

.. list-table:: ``adc_rst_n``, in ``adc_fclk`` cycles
   :header-rows: 1

   * - Event
     - Cycles
   * - Synchronizer asserts the ADC reset
     - 3
   * - Copy of the reset crosses to ``core_clk``
     - 3
   * - Read pointer clears
     - 1
   * - Cleared read pointer crosses back to ``adc_fclk``
     - 3
   * - Synchronizer release
     - 1
   * - Longest chain, against a minimum of 16
     - 11

Each FIFO side must stay in reset until it sees the other side's cleared pointer. A write side that left reset
early would take a stale read pointer for a full FIFO and drop words.

``hresetn`` needs one ``hclk`` edge, since nothing in the ``hclk`` domain is behind a clock gate. The minimum of 2
cycles adds one for margin. It does not wait for the core handshake, which the front end finishes after release.

A reset of one domain alone does the following:

- ``core_rst_n`` resets the registers, sequencer, tones, bins, capture unit and FIFO read side, and through its copy
  the FIFO write side, so the FIFO restarts from empty. SRAM contents are kept. The mission path keeps passing DFE
  samples to the DAC, because its registers have no reset and ``CTRL.MISSION`` resets to 1. The AHB front end ends
  every transfer with ERROR until the core's ready flag has crossed to ``hclk`` after release.
- ``adc_rst_n`` resets the FIFO write side, and through its copy the FIFO read side. The core sees words with
  valid 0 until the read side starts again at 6 words. A sweep goes on, and a result whose dwell spans the restart
  has ``FAULT`` set.
- ``hresetn`` resets the AHB front end only. From the first ``hclk`` edge at which it is low until it rises,
  ``hreadyout`` is 1, ``hresp`` is OKAY and nothing reaches the core. A
  transfer that the core had already received completes there. The front end's acknowledge synchronizer has no reset,
  so after release the front end waits for the core to drop its acknowledge before it raises a new request. The
  first transfer after release is accepted and may be extended by wait states. ``irq`` keeps following the core, since
  its synchronizer has no reset either.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - FIFO entries
     - ``adc_fclk``
     - ``core_clk``
     - written on ``adc_fclk``, read on ``core_clk`` only from entries that the synchronized write pointer shows as written
   * - FIFO write pointer
     - ``adc_fclk``
     - ``core_clk``
     - 5-bit Gray code, two-stage synchronizer
   * - FIFO read pointer
     - ``core_clk``
     - ``adc_fclk``
     - 5-bit Gray code, two-stage synchronizer
   * - Overflow event
     - ``adc_fclk``
     - ``core_clk``
     - toggle, two-stage synchronizer, sticky ``OVERFLOW`` set on a change
   * - Reset copies
     - each FIFO side
     - the other side
     - synchronized reset, two-stage synchronizer
   * - AHB request
     - ``hclk``
     - ``core_clk``
     - four-phase level, two-stage synchronizer, address and write data held stable until the acknowledge
   * - AHB acknowledge
     - ``core_clk``
     - ``hclk``
     - four-phase level, two-stage synchronizer, read data and response held stable until the request falls
   * - ``irq``, core ready flag
     - ``core_clk``
     - ``hclk``
     - level, two-stage synchronizer
   * - ``core_rst_n``, ``adc_rst_n``
     - port
     - own domain
     - first flop of ``reset_sync`` only

Every crossing path has a maximum delay of 1.0 ns and no hold check. A held bus therefore settles before the
synchronized control signal that qualifies it arrives.

Floorplan
---------

The outline is a rectangle at 1.5:1, with the long edges north and south, sized for 53% utilization of the core by
cells and macros. The first estimate below was replaced by the trial synthesis, and the outline was fixed at RTL
freeze. Sizes are width by height.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells, first estimate (about 10,000 flops, most in the eight CORDIC pipelines)
     - 9,500 um²
   * - Macros, 12 × 16.72 × 42.0 plus 2 × 16.72 × 21.6
     - 9,150 um²
   * - Core at 53%
     - about 35,200 um², 230 x 153 um
   * - SRAM field, 4 columns of 16.72 um plus an 8 um channel, 3 rows of 42.0 um one M4 track (0.048 um) apart
     - 99 x 126.1 um
   * - Core height, at least the field plus 10 um
     - 136 um
   * - Smallest cell area that keeps that height
     - about 5,550 um²
   * - Die at RTL freeze, from the trial synthesis
     - 271.62 x 182.52 um, 49,576 um²
   * - Core at RTL freeze, 2.16 um from each die edge
     - 267.30 x 178.20 um

::

              north: test ports | DFE tx in | DFE rx out
    +-------------------------------------------+--------------------+
    | AHB     DFE port flops, sequencer,        |                    |
    | front   register bank, bridge,            |  SRAM field        |
    | end     program banks (north strip)       |  4 columns x       |
    | (west)  mission select (mid-height)       |  3 rows of         |
    |                                           |  256x64, pins      |
    |         tone generator | analyzer bins    |  facing west,      |
    |         DAC mixer      | FIFO, capture    |  8 um channels     |
    |         DAC port flops | ADC port flops   |                    |
    +-------------------------------------------+--------------------+
         south: DAC lanes, dac_fclk | core_clk | ADC lanes, adc_fclk

The east edge has no ports, so the twelve 256x64 macros stand there in four columns of three, flush with the east
edge, in orientation R0 with their pins facing west. Each column has an 8 um channel on its pin side for pin access,
hold buffers and the interface registers. Signals reach the inner columns over the macros on M5 to M7. The two
program banks sit in the north strip of the logic region, beside the sequencer.

The converter ports share the south edge of the logic region, and no port lies under the field. The ADC ports lie
nearer the field, beside the capture and analyzer logic, and the DAC ports nearer the west. With ``core_clk`` at the
centre of the south edge, the ADC cluster has about 16 um of edge between that pin and the field. The DFE ports on
the north edge lie above the DAC ports, so the mission transmit path runs straight down the logic region. The AHB
ports are on the west edge, and the test ports at the west end of the north edge.

Clocking
--------

``core_clk`` has one balanced tree from its south-centre pin, with insertion delay at most 350 ps and skew at most
80 ps at SS, and every port register within 50 ps of the mean arrival at every corner. The farthest sinks are about
270 um away, so the tree is built to this plan rather than to stock settings:

- The scan clock mux stands at the pin, with a BUFx24 root beside it.
- A trunk of BUFx24 stages runs from the root to the centre of the registers. It is routed at double spacing and
  the layers' own width. Every routing layer of the kit is rect-only, and double-width trunk wires broke that rule
  where they joined vias and pins (run record "Detailed route").
- Each clock gate is cloned once per region of at most 320 of its registers and stands at the centre of its
  region, so the six gates become 32 and a gated register is no deeper than an ungated one.
- Leaf clusters hold at most 30 registers within 100 um. Tree buffers are SLVT, which takes about a fifth off each
  level's delay.
- The tree builder balances the gated and ungated trees with delay buffers. Those that leave the ungated registers
  later than the gated ones on average are taken out again, because the ungated registers hold the port registers.
- The SRAM clock pins hang on branches of their own that join the register tree at the level nearest the
  registers' median arrival. Their load comes from the typical-only models, so their figures are estimates.
- Once routed, a level-one net that reaches the north edge runs over 200 um on M4 to M6, and its wire delay puts
  the port registers' leaves 50 ps or more after the mean. The ECO on the routed layout drives each leaf whose
  latest register lies more than 40 ps after the mean from one level up, by a copy of its parent buffer placed
  among those leaves (run record "ECO on the closure layout").

The trunk is not held to M6 and M7. Global routing takes one layer range for every clock net, M4 to M7, and the
leaves need the lower layers.

.. list-table:: ``core_clk`` insertion delay at SS to the latest register, at the placement estimate of the tree stage (run record "Clock tree closure")
   :header-rows: 1

   * - Segment
     - Delay
   * - Scan clock mux and root buffer at the pin
     - 59 ps
   * - Trunk of four BUFx24 stages to the centre of the registers, about 135 um
     - 117 ps
   * - Tree levels, three stages
     - 100 ps
   * - Leaf level
     - 69 ps
   * - Total, against 350 ps
     - 346 ps

At that estimate the gated registers' means lie at 297 to 302 ps and the ungated registers' at 326 ps. The limits hold for every register and SRAM clock pin, without derates, and
``make clock-tree-report`` checks them at SS on the tree stage's database before routing and again on the routed
layout with its extracted parasitics. The placement estimate of the first whole run lay 32 ps above its routed
figure.

In shift mode ``scan_clk`` drives all three trees through their muxes. Its port is at the north-west corner, so it
reaches the ``core_clk`` mux at the south pins over about 300 um of buffered wire. A chain of delay buffers on the
scan clock input of the ``hclk`` and ``adc_fclk`` muxes puts the mean arrival of each of those trees within half a
buffer of the ``core_clk`` tree's, so the paths between the trees hold while shifting. The chains lie on no path in
functional mode.

``adc_fclk`` has a small local tree at the ADC port. Each lane's data delay to its capture flop matches that flop's
``adc_fclk`` insertion delay within ±40 ps.

The DAC port flops and the ``dac_fclk`` forwarding path hang on one leaf net of ``core_clk``, so the common path
cancels. The forwarding path is built from kit cells and delay-matched to a port flop's clock-to-output at SS and at FF.
A plain buffer is too fast:

.. list-table:: DAC lane edge against ``dac_fclk`` with a plain buffer
   :header-rows: 1

   * - 
     - SS
     - FF
   * - Port flop clock-to-output
     - 73 ps
     - 39 ps
   * - ``BUFx4`` forwarding
     - 34 ps
     - 20 ps
   * - Data after clock
     - 39 ps late
     - 19 ps late
   * - Allowed
     - 32 ps early to 10 ps late
     - 32 ps early to 10 ps late

A leaf net spread over 110 um of pins would add about 21 ps of its own. The DAC pins therefore lie within about 30 um
around ``dac_fclk``, each port flop beside its pin, and the ADC pins likewise around ``adc_fclk``.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - followpin rails
   * - M5, M6
     - straps at a 5.4 um pitch
   * - M7
     - straps at a 21.6 um pitch over the logic and 10.8 um over the SRAMs
   * - M8
     - mesh at a 5.4 um pitch, which carries the current from the bump columns to the SRAM field
   * - M9
     - mesh at a 10.8 um pitch, with the supply pins
   * - M1 to M7
     - signal routing

The block is fed as it will be in the chip, from a flip-chip bump array. Each rail has a bump every 50 um in x and
y, and the VSS bumps sit 25 um from the VDD bumps in both directions. On this outline the VDD bumps stand in columns
at x = 23.3 to 223.3 um and rows at y = 3.8 to 153.8 um, and the VSS bumps 25 um further in each direction, 5 x 4
on each rail. Each bump has a 16 um pad, and every M9 strap of the bump's rail is fed along the length that the pad
covers, 288 feed points on each rail. Pads of the outer rows hang partly off the die, and only their part over the
straps is fed. ``flow/power_sources.tcl`` writes the points from the floorplanned database. Where the block lands on
the chip's array is decided at the top level, and the run record "Power grid and IR drop" also estimates the drop
with the VDD and VSS sites swapped.

The requirement's limit of 3% of the supply on each rail holds for the chip, so the drops of the two levels share
it. The block takes 2.5%, from ideal supplies at its bump pads to the worst cell or macro pin, and the top level
takes 0.5%, from the package through the bumps to the block's pads. At sign-off's analysis corner (TT, 0.7 V) these
are 17.5 mV and 3.5 mV, so the top level must feed the block's current of about 200 mA on each rail through at most
17.5 mOhm. Since the dynamic current scales with the supply, the fractions change little at SS. Sign-off judges the
block against its 2.5%. Dynamic drop is outside both shares and is not analysed at either level.

The cells draw what the workload run's activity gives. The requirement gives 3 mW for each 256x64 macro and 2 mW
for each 128x64 macro. Sign-off adds these to each macro's Liberty power at that activity (2.8 mW for a 256x64), so
the analysis carries about twice the required macro current and errs on the safe side. The macros enter as
abstracts, so drops at their pins are estimates.

Threshold voltages
------------------

Flops and most logic use LVT, and the ``core_clk`` tree buffers SLVT. SLVT is allowed on critical paths up to 28% of cells, and is meant for
the final adders and accumulators rather than the carry-save arrays.

Timing budgets
--------------

Budgets are at SS with 5% OCV. Paths to and from the macros rest on their typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ``core_clk`` register to register
     - 1,000 ps less 30 ps uncertainty, clock-to-output, setup and the uncommon-path derate, about 850 ps of logic
       and wire (about 810 ps before the 5% data derate), less the skew between the two registers, which the
       propagated clocks give and which can reach 80 ps across the die
   * - DFE pin to flop, flop to pin
     - 1,000 − 650 − 30 = 320 ps, from the mean clock arrival
   * - AHB inputs and outputs
     - 4,000 − 1,800 − 120 = 2,080 ps, from the mean ``hclk`` arrival
   * - ADC lanes
     - data valid ±250 ps about the ``adc_fclk`` edge at the pins, input delay 0.25 to 0.75 ns, lane match ±40 ps
   * - DAC lanes
     - ±40 ps about the ``dac_fclk`` edge at the pins less uncertainty, 32 ps early to 10 ps late
   * - Crossings and raw resets
     - maximum delay 1.0 ns, no hold check

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must have a worst slack of −50 ps or better
before the flow goes on to the clock tree.

DAC interface timing
~~~~~~~~~~~~~~~~~~~~

The DAC lanes are edge-aligned with ``dac_fclk``. The DAC delays its own copy of each ``dac_fclk`` edge into the
middle of the data eye, so at its pins it needs only that every lane changes within ±40 ps of the ``dac_fclk`` edge
that comes with it. There is no cycle of setup time to meet, only a skew between the lanes and their clock.

Both edges come from one ``core_clk`` edge. Edge *n* clocks the DAC port flops, whose outputs change one
clock-to-output delay later, and the same edge passes through the forwarding path, which is delay-matched to that
clock-to-output, and leaves as ``dac_fclk`` edge *n*. The path from the ``core_clk`` pin to the shared leaf net is
common to both and cancels. What is left is the difference between a port flop with its output wire and the forwarding
path with its wire, and that difference must stay inside the window.

``dac_fclk`` is a generated clock on its output port, and each lane has an output delay against it of −40 ps
(maximum) and +40 ps (minimum). By default a timer checks setup against the capture edge one period after the
launch, and hold against the launching edge itself. That would pass a lane that trails its clock by almost a whole cycle,
which the DAC would take into the wrong word. A setup multicycle of 0 moves the setup check back to edge *n*. The
hold check follows the setup edge and would then fall on edge *n* − 1, so a hold multicycle of −1 returns it to
edge *n*. Both checks then compare the data edge with ``dac_fclk`` edge *n* at the pins:

- setup: the data edge comes at most 40 − 30 = 10 ps after the clock edge (30 ps setup uncertainty)
- hold: the data edge comes at most 40 − 8 = 32 ps before the clock edge (8 ps hold uncertainty)

These are the limits of the DAC lanes in the budget table above. The per-lane table and sign-off's timing measure
them on the layout.

The testbench checks the same-edge relation at the pins in every run. The RTL has no delays, so every change of
``dac_data`` or ``dac_valid`` must fall in the time step of the ``dac_fclk`` rising edge that launches it, and never at
another edge. In mission mode the word also identifies its launching edge, since it is the DFE word sampled two edges
earlier (see the Malatya-BIST interface, section Mission mode). A word one cycle late therefore fails, although it
changes on a rising edge. ``tb/run.sh --bad-dac`` builds the testbench with the pins moved one ``dac_fclk`` cycle late
and then 40 ps late, and the check must fail both runs.

Verification
------------

A bit-exact Python reference model of the tone, analyzer, capture and sequencer datapaths comes before the RTL. It
checks its own rotation against exact sine and cosine and writes the expected results into ``tests/cases``, which the
testbench reads. The self-checking testbench is written from this specification and the Malatya-BIST interface.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - a sustained sweep against the model, with bin frequencies changing per step and a zero-amplitude step after a
       full-scale one, printing ``FIGURE dwell_cycles N`` and giving the activity for power
   * - ``mission``
     - mission pass-through in both directions and mode switches, printing ``FIGURE mission_latency_cycles N``
   * - ``ahb``
     - address map, sizes, staged writes, ERROR responses and memory conflicts
   * - ``capture``
     - capture from a command and from a step flag, against the model
   * - ``pingpong``
     - bank locks, late marks, writes to a marked bank, stops and ``UNMARK``
   * - ``resets``
     - each reset alone and together at its minimum length, in mid-traffic, from a random start state and in each
       cycle of a crossing transfer, with an access in the first cycle after it ends
   * - ``fifo``
     - ``adc_fclk`` phase stepped against ``core_clk``, FIFO restarts, ``START_COUNT``, invalid words and ``FAULT``
   * - ``results``
     - results-full stop, ``STEPS_WRITTEN``, ``RESULT_BASE`` and dwells below ``MIN_DWELL``

.. list-table::
   :header-rows: 1

   * - Project script
     - What it checks
   * - Scan shift simulation
     - shifts a pattern through every chain
   * - Four-state reset simulation
     - no control output is unknown after reset (Icarus)
   * - Per-lane table
     - all 58 converter lanes within budget, from extracted parasitics at SS and FF
   * - Insertion and skew
     - ``core_clk`` insertion delay and skew at SS
   * - Utilization and SLVT share
     - placed utilization and the SLVT share of cells
   * - Floorplan check in CI
     - utilization, keep-outs, pin sides, macro orientation, chains, routing layers and the core height

Sign-off is the installed ``signoff`` command, in both modes. It covers the testbench on RTL and netlists, coverage,
mutants, equivalence, clock-domain crossings, timing, the physical checks and static IR drop. The design is signed off
when one full run passes at every level and the project scripts pass.
