ECO on the closure layout
=========================

This run took the routed closure layout (run record "Closure layout", base variant, ``6_1_fill.odb``) through the
two ECO rounds of ``flow/eco.tcl`` that the Makefile's ``eco`` target now runs, on the flow of commit 761dcf6, with
12 threads. Each round was started by hand with the command line of the Makefile; the second round read the first
round's database and its extracted parasitics. The flow's final report and GDS steps then wrote the eco variant's
``6_final.odb`` and ``6_final.gds``. Synthesis, placement, the tree and the first route were not run again.

What the sign-off run of the closure layout left open, and why
---------------------------------------------------------------

The three misses of the closure layout (run record "Sign-off of the closure layout") were read path by path on
that run's own layout and parasitics, with OpenSTA in sessions of one corner each:

- ``core_clk`` port skew. The port registers (``u_bridge/staging``, ``u_dfe/receive_stage``, ``dfe_rx_data`` and
  ``transmit_word``) sit on leaves 9, 10, 13 and 14 at the north edge and on leaves 11 and 12 of the register tree.
  The level-one net that feeds the north leaves, ``clknet_1_1_0_core_clock_regs``, runs about 240 um on M4 to M6
  with 97 vias from its driver at (72.7, 108.3) um. At SS its wire delay to leaves 13 and 14 was 52 ps and their
  input slew 156 to 160 ps, so those leaves' registers arrived 56 ps after the mean register arrival (with the late
  derate). The record of the closure layout put the skew down to the ungated registers as a whole, which arrive about
  25 ps after the gated ones; that is only part of it, since the other ungated leaves lay 25 to 35 ps after the
  mean and these leaves another 20 to 25 ps later, on account of this one net.
- Swapping the 224 buffers below the clock gates from SLVT to LVT, which would slow the gated registers and move
  the mean, was tried on that layout: it moved the port registers 6.6 ps nearer the mean at SS and 1.8 ps at FF, too
  little at FF.
- Scan-enable slew. The worst SE pins hang on ``net7235``, 70 loads and 95 fF driven by one ``BUFx10_L``. An SLVT
  driver brought the worst pin at FF from 332.5 to 329.9 ps only, since the wire sets the slew.
- Shift-mode hold. The misses are flop inputs whose start is a port: ``hready``, ``hresetn``, ``haddr`` and
  ``hwdata`` into the ``hclk`` registers, which shift mode clocks through the scan delay chain about 125 ps after
  the mean ``scan_clk`` arrival at the registers that the port budget counts from, and ``scan_in`` into the first
  flop of a chain. At FF four internal paths in the FIFO miss by up to 3.8 ps as well.

The rounds
----------

Round 1 (``ECO_REPAIR=hold ECO_REROUTE=all``):

- Each ``core_clk`` leaf whose latest register came more than 40 ps after the mean register arrival at SS (with
  the late derate) was driven from one level up, by a copy of its parent buffer placed at the centre of the late
  leaves: ``eco_clock_1`` (BUFx16f_SL) drives leaves 10, 13 and 14 (56.1, 50.5 and 50.2 ps after the mean) from
  ``clknet_0_core_clock_regs``, and ``eco_clock_2`` leaves 11 and 12 (44.1 and 46.6 ps).
- The two nets with a load pin over 95% of the 320 ps slew limit, the scan-enable nets ``net7235`` and
  ``net7303``, gave their far loads (36 and 43 pins) a ``BUFx10_SL`` of their own.
- Shift mode was timed at SS and FF in sessions of its own, with ``scan_en`` left free so that the clock gates pass
  the clock as in sign-off's timing. The 42 flop inputs at SS and 38 at FF with under 3 ps of hold got a chain of
  ``BUFx2_L`` ahead of them, long enough for 12 ps at both corners (stage 18.2 ps at SS, 9.9 ps at FF): 141 buffers
  ahead of 69 inputs.
- Func hold was repaired at SS and FF with the flow's 10 ps margin: 361 buffers. The repair's own worst figure stayed
  at −166.7 ps on ``dac_data[15]``, the known artefact of two corners loaded together on a forwarded clock; each
  corner alone reads +2.4 ps at SS.
- Every signal net but the 663 unchanged clock and don't-touch nets lost its wires and was routed again from its
  stored guide: 0 markers after seven passes (25,815, 2,757, 1,645, 33, 5, 5, 0), as the flow's own route had
  converged, in 66 min, 41.4 GB peak.

Round 1 took 77 min 47 s and 42.4 GB at most. On its own extraction, judged one corner at a time:

.. list-table::
   :header-rows: 1

   * - Check
     - Closure layout
     - After round 1
   * - Port registers after the mean ``core_clk`` arrival, SS / FF (late derate)
     - 56.2 / 58.2 ps
     - 31.1 / 34.5 ps
   * - Slew over 320 ps at FF
     - 19 pins, worst 332.5 ps
     - none
   * - Func setup, SS / FF
     - +1.3 / +2.1 ps
     - +1.3 / +2.1 ps
   * - Func hold, SS / FF
     - +2.4 / −1.8 ps (flow's extraction)
     - +2.4 / +5.2 ps
   * - Shift hold, SS (scan_en free)
     - −57.8 ps at sign-off
     - −35.7 ps, one input

The one shift-mode miss left is ``u_regs/irq`` into ``u_ahb/u_sync_irq/first_stage``: driving leaves 11 and 12 from
one level up moved ``u_regs`` about 35 ps earlier, and the crossing into the ``hclk`` domain is timed in shift mode
only. Func hold repair cannot see it, which is why the Makefile runs a second round.

Round 2 (``ECO_REPAIR=none ECO_REROUTE=all``) on round 1's database and parasitics found no late leaf and no net
over the slew threshold, and chained the two flop inputs under 3 ps of shift-mode hold: three ``BUFx2_L`` ahead of
``u_ahb/u_sync_irq/first_stage`` and one ahead of a ``u_tones`` scan input at FF (+2.2 ps).

Round 2 routed every signal net again in the same way: 0 markers after five passes (25,358, 2,287, 1,263, 15, 0)
in 60 min, 41.6 GB peak; 69 min 21 s and 42.6 GB for the round. On its own extraction: func setup +1.3 / +2.1 ps
and hold +2.4 / +5.5 ps at SS / FF; shift-mode hold +14.5 / +5.9 ps with the shift-mode constraints as written, under which OpenSTA leaves the
gated registers untimed.
The final report and GDS steps of the eco variant then took about 6 min.

Both rounds together added 510 cells: 2 clock buffers, 2 slew buffers, 145 delay-chain buffers ahead of 71 flop
inputs and 361 func hold buffers. No cell was resized, moved or removed, and the 118 don't-touch cells and 89
don't-touch nets (the DAC lanes and the forwarding path) kept their wires.

Sign-off of the ECO layout
--------------------------

``signoff run signoff/malatya_bist.toml -D variant=eco -j 12 --record`` on the eco variant's ``6_final.odb`` and
``6_final.gds`` took 21 min 22 s:

.. code-block:: text

   SIGNOFF PASS malatya_bist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode and corner (sign-off, ps)
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func setup
     - +9.2
     - +111.0
     - +163.6
   * - func DAC output setup
     - +1.3
     - +2.2
     - +2.1
   * - func hold
     - +22.2
     - +10.9
     - +5.5
   * - func DAC output hold
     - +2.4
     - +12.4
     - +17.9
   * - shift setup
     - +5,449.5
     - +5,586.6
     - +5,653.8
   * - shift hold
     - +3.8
     - +9.5
     - +5.5
   * - shift output hold
     - +109.6
     - +82.6
     - +59.7

TNS is 0 in every mode and corner. Func setup at SS fell from +28.1 to +9.2 ps, on ``dfe_tx_data[5]`` into
``u_dfe/transmit_word[5]``: that register's clock now arrives at 300.7 ps instead of 322.1 ps at SS, while its
input budget still counts from the mean (273.1 ps).

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - Closure layout
     - ECO layout
   * - ``core_clk`` port skew, SS / TT / FF
     - 53.4 / 53.1 / 54.4 ps (25, 15 and 27 of 81 over 50 ps)
     - 29.9 / 30.5 / 31.8 ps (``u_dfe/transmit_word[25]``), none over
   * - Slew
     - 19 scan-enable pins over 0.32 ns at FF, worst 0.3325 ns
     - none over; worst 0.3088 ns at SS (``u_regs/place6958/A``)
   * - Shift-mode hold, SS / TT / FF
     - −57.8 / −26.7 / −20.7 ps
     - +3.8 / +9.5 / +5.5 ps
   * - Clock-pin slew at TT
     - 
     - 55.8 ps against 60 ps
   * - Static IR drop, VSS / VDD
     - 2.00% / 2.22%
     - 2.00% / 2.22% (14.0 mV at ``sram_column_clock_2``, 15.5 mV at ``capture_ram[1]``)
   * - Power on the workload at TT
     - 143.9 mW
     - 143.9 mW
   * - Routing
     - 0 markers
     - 0 markers, 0 opens, 0 shorts; 534,445 um of wire, 1,109,983 vias
   * - Cell area
     - 16,110.6 um2
     - 16,148.5 um2

The run wrote ``runs/signoff.csv`` (16 figures), and the three rows of ``signoff/pending`` were removed before it.
The drc check ran the deck on 107 of the die's 532 windows; 59,353 markers in 16 rules that stock blocks break too
are not judged.

The project's own checks on the same layout, with the flow's extracted parasitics (``6_final.spef``):

- ``make clock-tree-report``: ``core_clk`` insertion 319.6 ps (``program_ram[1]`` clock pin) and skew 51.8 ps at
  SS, against 350 and 80 ps; SRAM clock pins 270.4 to 319.6 ps. PASS, and the bad input (a 5 ps skew limit) fails.
- ``make converter-lanes``: ADC lanes −31.5 to +17.4 ps at SS and −20.9 to +8.5 ps at FF; DAC lanes −29.6 to
  +8.7 ps at SS and −14.1 to +7.9 ps at FF, all 29 inside −32 to +10 ps; 0 of 58 lanes off by more than 40 ps.
  PASS, and the bad input (a lane with two capture flops) fails. The tables are ``converter_lanes_eco_slow.txt``
  and ``converter_lanes_eco_fast.txt`` beside this record, as ``scripts/converter_lanes.tcl`` wrote them.
- ``make scan-shift``: 16 chains, 10,942 scan flops, every pattern seen at its chain length. PASS, and the netlist
  with one chain link broken fails.
- ``make vt-share``: 118,823 cells, SLVT 12.96%, utilization 53.54%. PASS, and a 1% SLVT limit fails.

A second round that reroutes only the changed nets (``ECO_REROUTE=changed``) was tried afterwards on round 1's
database: it chained the same two inputs and rerouted 6 nets, and its router still reported 404 markers after its
first pass of 13 min 56 s (41.2 GB), plus about 4 min of pin access, so it was stopped. The Makefile keeps the full
reroute.

Not done on this layout: the clean-checkout ``make signoff`` that rebuilds it from the RTL. The two rounds ran by
hand with the Makefile's command lines and at its thread count, on the base variant built in earlier sessions.
