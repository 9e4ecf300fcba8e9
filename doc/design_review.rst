Design review
=============

The plan in the Malatya-BIST specification was reviewed against the requirements before design work began. Concrete
cases were worked through it step by step, and only faults that could be shown with a failing case are listed. Each
fix is now part of the Malatya-BIST specification or the Malatya-BIST interface. R1 to R11 come from the first
reading and R12 to R16 from a second reading of the fixed plan. R17 to R29 come from a reading of the changed
Floorplan, Clocking, Power grid and Timing budgets sections against the requirements alone, once the clock structure
and the grid departed from the first plan.

.. list-table::
   :header-rows: 1
   :widths: 4 14 28 7 27 14 6

   * - 
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An 8-entry sample FIFO drops samples.
     - Each side sees the other's pointer two to three cycles late. With ``adc_fclk`` 20 ps ahead of ``core_clk``,
       the reader starts at a seen count of 4 with 7 words written, and the writer then sees a full FIFO and refuses
       two sample pairs.
     - serious
     - 16 entries with 5-bit Gray pointers, read side started at a synchronized count of 6, writes never blocked,
       sticky overflow and underflow bits.
     - ``fifo`` run, with the ``adc_fclk`` phase stepped (20 ps and 900 ps included) and restarts
     - closed
   * - R2
     - The bins integrate the previous step's tone.
     - The dwell started at *T*, but the new tone reaches a bin about 17 cycles plus the converter loop later. A
       zero-amplitude step after a full-scale one read about −42 dBc.
     - serious
     - A settle count in each step. The NCOs still clear at *T* and the accumulators start after the settle count.
     - ``results`` run, with a full-scale step followed by a zero-amplitude one on the same bin, checked against the
       model; ``workload`` run for the dwell figure with the settle
     - closed
   * - R3
     - Nothing loaded the bin frequencies.
     - Steps held tone settings only, so in a frequency sweep bin 0 stayed at its first frequency and read about
       −36 dB from the second step on.
     - serious
     - Each step carries every bin's 32-bit phase increment, loaded at *T*.
     - ``results`` run, with each bin following its own frequency in each step
     - closed
   * - R4
     - The loop phase moves between FIFO starts.
     - A write-pointer change inside the first synchronizer stage's window gives a FIFO delay of 5 or 6 cycles at
       each start, which moves a 100 MHz bin's phase by 36 degrees from one run to the next.
     - minor
     - The phase is specified to hold only within one FIFO run, and a status register records each start.
     - ``fifo`` run
     - closed
   * - R5
     - The result space overruns.
     - With ping-pong reload a sweep never ends. Step 256 at two bins, or step 170 at three, overwrites unread
       results with no status. Three bins also need more than one write cycle a step, so one- and two-cycle dwells
       cannot run back to back.
     - serious
     - Results addressed by step, room for floor(512 / ``N_BINS``) steps, a results-full stop with ``irq``, a count
       of steps written, and a minimum dwell.
     - ``results`` run, filling the result space and with a dwell below the minimum
     - closed
   * - R6
     - The first AHB transfers after ``hresetn`` rises are lost.
     - With a two-stage synchronizer on ``hresetn``, a write in the first address phase after release completed OKAY
       and never reached the core, and so did the second.
     - serious
     - ``hresetn`` is released in step with ``hclk``, so the front end samples it directly as a synchronous reset,
       timed as an AHB input.
     - ``resets`` run, with an access in the first cycle after ``hresetn`` rises, read back
     - closed
   * - R7
     - A ping-pong switch can run a stale first step.
     - Step 0 of bank B was prefetched at the start of bank A's last dwell. The host then reloaded and marked B, and
       the old step 0 ran with the new steps 1 to 31.
     - serious
     - A marked bank is locked against writes until the sequencer leaves it, the sequencer reads it only after it
       sees the mark, and a late mark costs a gap, not a stop.
     - ``pingpong`` run, with a late mark and a write to a marked bank
     - closed
   * - R8
     - The SRAM field does not fit a smaller outline.
     - With the program banks in the field it was 147.6 um tall against a 153 um core. A cell area 14% below the
       estimate made the core shorter than the field.
     - serious
     - Program banks moved to the north strip, field 126 um tall, core at least 10 um taller than the field.
     - floorplan check in CI
     - closed
   * - R9
     - Four micro-rotations per register do not close, and SLVT cannot rescue them.
     - One carry-save micro-rotation is about 270 ps at SS in LVT. Four take about 1,080 ps and three about 810 ps
       against about 810 ps available. Every bit slice is equally deep, so SLVT on the arrays would reach about 41%
       of cells against 28%.
     - serious
     - Two micro-rotations per register, SLVT kept to the final adders and accumulators.
     - placed timing run at SS and the SLVT share script
     - closed
   * - R10
     - The ``core_clk`` insertion delay had no budget.
     - The farthest sinks lie more than 250 um from the south-centre pin. The mux, a stock trunk, a clock gate and a
       leaf level came to 335 to 390 ps against 350 ps.
     - serious
     - Mux at the pin and a trunk on M6 and M7 at double width and spacing, about 260 ps in all.
     - clock tree run and the insertion and skew script at SS
     - closed
   * - R11
     - The DAC lanes miss their window with a plain forwarding buffer.
     - Port flop clock-to-output is 73 ps at SS and 39 ps at FF, a ``BUFx4`` 34 ps and 20 ps. Data lands about
       39 ps late at SS against 10 ps allowed. A leaf net spread over 110 um of pins adds about 21 ps.
     - serious
     - A forwarding path delay-matched to the port flop at SS and FF, and the DAC pins within about 30 um of
       ``dac_fclk`` with each port flop beside its pin (the ADC likewise).
     - per-lane table at SS and FF
     - closed
   * - R12
     - Carry-save words shifted one by one give wrong rotations.
     - When a pair has wrapped, shifting each word is wrong. In four bits, 0100 + 0100 + 1000 compresses to sum
       1000 and carry 1000 (value 0). Shifting both gives 1100 + 1100 = 1000, which is −8, not 0.
     - serious
     - The top three bits of both words are normalized before every shifted use, specified bit-exactly. The model
       is checked against exact sine and cosine in all quadrants at full amplitude.
     - model self-check and ``workload`` run
     - closed
   * - R13
     - Synchronous resets cannot reach registers behind a closed clock gate.
     - At power-up a gate's enable can be 0, so the control registers behind it see no clock edge during reset and
       keep a random state.
     - serious
     - Every clock gate's enable is forced on while its domain's synchronized reset is asserted. The minimum reset
       length counts the gate latency and four gated edges.
     - ``resets`` run, a reset from a random start state while idle, then a sweep from step 0
     - closed
   * - R14
     - An ADC reset or invalid words during a dwell give a wrong result that looks good.
     - An ADC reset in mid-dwell restarts the FIFO. The dwell then mixes words with valid 0 and words of two FIFO
       runs with different loop phases, and the result carries no mark of it.
     - serious
     - The dwell is counted in core cycles and invalid words add zero. The result's ``FAULT`` bit is set by an
       invalid word in the dwell or a FIFO restart between *T* and the end of the dwell.
     - ``fifo`` run (ADC reset in a dwell)
     - closed
   * - R15
     - A stopped sweep leaves a marked bank locked for good.
     - A sweep stopped by ``STOP`` while the other bank is marked leaves that bank locked against writes, and no
       command releases it.
     - serious
     - Every stop clears both marks, ``UNMARK`` clears them while stopped, and ``START`` names its first bank.
     - ``pingpong`` run
     - closed
   * - R16
     - The latched FIFO occupancy cannot show a changed loop delay.
     - The level seen at a start is 6 after practically every start, whether the delay is 5 or 6 cycles.
     - minor
     - ``START_COUNT`` counts read-side starts and each result word carries it. ``START_LEVEL`` is kept, documented
       as not showing the change.
     - ``fifo`` and ``endings`` runs
     - closed
   * - R17
     - The IR budget was not shared inside the required 3%.
     - The plan gave the block 3% of a 5% chip budget that the requirements do not have. A block drop of 2.9% plus the
       top's 2% is 4.9%, over the 3% limit.
     - serious
     - The block takes 2.5% and the top level 0.5% of the 3% on each rail, at sign-off's analysis corner (Malatya-BIST
       specification, section Power grid).
     - sign-off ``ir`` on the routed layout, judged against 2.5%
     - closed
   * - R18
     - The ``core_clk`` insertion estimate had no margin, and its segments did not add up.
     - The stated total of 320 to 360 ps against its own segments of 285 to 375 ps; a routed 340 ps leaves nothing for
       the port budget.
     - serious
     - The budget table gives the measured segments of the tree stage (346 ps at the placement estimate), states that
       the limits hold without derates for every register and SRAM pin, and is checked at the tree stage and on the
       routed layout.
     - ``make clock-tree-report`` at the tree stage and on the routed layout
     - closed
   * - R19
     - The SRAM clock pins could arrive far from the registers.
     - The east-column top macro lies about 342 um along the planned tree; joined at the registers' median it would
       arrive at 430 to 500 ps.
     - serious
     - The field has a branch of its own with a buffer in each column's channel, joined at the tree level that brings
       its macros nearest the registers' median. The SRAM pins count toward the insertion and skew limits.
     - ``scripts/clock_paths.tcl`` and ``make clock-tree-report`` (SRAM pins 277.5 to 326.6 ps at the tree stage)
     - closed
   * - R20
     - The ADC lane match was stated but not designed.
     - The mux, root and a leaf give the capture flops at least 105 ps of clock, against 10 to 20 ps of data delay
       from a pin beside the flop.
     - moderate
     - The lane flops hang on a branch of their own from the mux at the pin, and each lane's input buffer is sized to
       match (``flow/adc_branch.tcl``).
     - ``make converter-lanes`` at SS and FF
     - closed
   * - R21
     - Matching the DAC forwarding path to clock-to-output leaves the edge near the late limit.
     - With OCV and the leaf spread the nominal edge lies 13 ps late against a window that ends at 10 ps late.
     - moderate
     - The forwarding pair is chosen from 308 kit pairs for the best worst slack over SS and FF at the pins: every
       pair is predicted, and the twelve best are timed with the forwarded clock re-created. All 29 output buffers
       have one master.
     - ``make forward-lanes`` at the tree stage, ``make converter-lanes`` and sign-off timing on the routed layout
     - closed
   * - R22
     - The scan-shift delay chains might protect no path, or drift at FF.
     - No chain crosses trees; and a chain matched at SS can drift about 40 ps at FF.
     - moderate
     - The first synchronizer stages are not scan flops, so their functional crossings are captured and timed while
       shifting. The chains balance the trees' mean arrival at SS, and hold in shift mode is repaired at SS and FF
       before routing (``flow/shift_hold.tcl``). The ECO stage times shift mode again on the routed layout and
       chains every flop input with under 3 ps of hold at SS or FF.
     - sign-off ``slack`` in shift mode at SS, TT and FF
     - closed
   * - R23
     - The bump rows seemed not to fit the outline.
     - Four rows of each rail at 25 um steps read as 175 um against a 153 um core.
     - moderate
     - The specification gives the bump columns and rows on the frozen 182.52 um die: every row lies on the die, and
       the outer pads hang partly off it.
     - ``flow/power_sources.tcl`` (288 feed points on each rail) and sign-off ``ir``
     - closed
   * - R24
     - ``core_clk`` at the centre of the south edge ties the ADC edge to the outline.
     - At the plan's smallest cell area the ADC cluster had 3 um of edge.
     - minor
     - None needed: the outline is frozen at 271.62 um, and the ADC pins lie between ``core_clk`` and the field on
       their planned edge.
     - ``make check-floorplan`` (pins on their planned edges)
     - closed
   * - R25
     - The register-to-register budget left out clock skew.
     - A path across the die can lose up to 80 ps.
     - minor
     - The budget row names the skew, which the propagated clocks give in every timing run.
     - sign-off ``slack``, setup at SS
     - closed
   * - R26
     - The DFE budget ignored the port registers' spread about the mean.
     - A DFE output flop 50 ps late has about 254 ps to its pin.
     - minor
     - None in the plan: the ports are timed from the mean arrival with the propagated clock of each port register, so
       the spread is in every DFE path that sign-off times.
     - sign-off ``slack`` and ``clocks`` (port skew)
     - closed
   * - R27
     - The macro power for IR differed from the requirement.
     - Sign-off adds the requirement's 3 mW and 2 mW to each macro's Liberty power.
     - minor
     - The specification states it, and the analysis carries more current than required.
     - sign-off ``ir``
     - closed
   * - R28
     - The clock buffers' threshold voltage contradicted itself.
     - Clocking said SLVT tree buffers, Threshold voltages said LVT clock buffers.
     - minor
     - Threshold voltages now says SLVT for the ``core_clk`` tree buffers.
     - ``make vt-share`` (SLVT share)
     - closed
   * - R29
     - Sizes were written in two orders.
     - The field as height by width, the core as width by height.
     - minor
     - Every size in the Floorplan section is width by height.
     - none needed
     - closed

A row stays open until the run that covers it has landed and passes. The testbench rows are closed, since every
bench run passes under sign-off's bench check. R8 and R9 are closed by the trial placement, recorded in the run record
"Trial synthesis and placement". R10, R11 and R17 to R21 are closed by the closure layout (run records "Closure
layout" and "Sign-off of the closure layout"): ``core_clk`` has 335.6 ps of insertion delay and 68.4 ps of skew at
SS with its 14 SRAM pins at 269.2 to 313.0 ps, all 58 lanes lie inside their windows at SS and FF, and the static
drop is 2.00% on VSS and 2.22% on VDD. R22 is closed by the ECO layout (run record "ECO on the closure layout"):
shift-mode hold holds by +3.8 ps at SS, +9.5 ps at TT and +5.5 ps at FF in the sign-off run that passes, where the
closure layout had missed by up to 57.8 ps at SS. On the ECO layout ``core_clk`` has 319.6 ps of insertion delay and
51.8 ps of skew at SS, and the port registers lie at most 31.8 ps from the mean arrival. On the release 1.1 layout (run
record "Release 1.1 runs", section Release run) shift-mode hold holds by +4.7 ps at SS, +15.1 ps at TT and +5.9 ps at
FF, ``core_clk`` has 318.1 ps of insertion delay and 55.1 ps of skew at SS, and the port registers lie at most 40.04 ps
from the mean arrival, inside the 50 ps limit.
