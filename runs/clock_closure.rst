Clock tree closure
==================

The first whole sign-off run failed the ``core_clk`` tree on three counts: insertion delay 387.4 ps against 350 ps
and skew 80.2 ps against 80 ps at SS, and 24 of 79 port registers more than 50 ps from the mean arrival. Shift mode
also had no hold repair, and the ``test_mode`` nets had no buffers. This record covers the trial trees that decided
the changes, each built from the same placement (``3_place.odb`` of the first whole run) with ``make cts`` in a flow
variant of its own, on 4 threads, and read at the placement estimate of the parasitics at SS.

Where the delay went
--------------------

``scripts/clock_paths.tcl`` walks the tree from the mux to every sink and prints the arrival at each stage. On the
trial with cloned gates and SLVT buffers, the latest sink and the branches were:

.. code-block:: text

   clock_paths: 376.8 ps at u_regs/gain[10]$_SDFFE_PP0P_/CLK, 9 stages
   clock_paths:    core_clock_root                                    BUFx24_ASAP7_75t_SL       64.8 ps at 135.0 2.4 um
   clock_paths:    delaybuf_7_core_clk                                BUFx24_ASAP7_75t_SL       99.5 ps at 125.9 20.2 um
   clock_paths:    delaybuf_8_core_clk                                BUFx24_ASAP7_75t_SL      125.1 ps at 116.9 38.1 um
   clock_paths:    delaybuf_9_core_clk                                BUFx24_ASAP7_75t_SL      152.7 ps at 107.7 55.9 um
   clock_paths:    delaybuf_10_core_clk                               BUFx24_ASAP7_75t_SL      184.8 ps at 98.7 73.4 um
   clock_paths:    clkbuf_regs_0_core_clk                             BUFx24_ASAP7_75t_SL      213.9 ps at 89.5 91.3 um
   clock_paths:    clkbuf_0_core_clock_regs                           BUFx24_ASAP7_75t_SL      246.5 ps at 85.1 88.8 um
   clock_paths:    clkbuf_1_1_0_core_clock_regs                       BUFx16f_ASAP7_75t_SL     292.2 ps at 69.7 108.5 um
   clock_paths:    clkbuf_leaf_11_core_clock_regs                     BUFx16f_ASAP7_75t_SL     357.2 ps at 97.0 174.2 um
   clock_paths: SRAM                                        14 sinks, 286.4 to 337.3 ps, mean 315.6 ps
   clock_paths: u_tones/u_tone0_gate/u_cell               1883 sinks, 299.6 to 338.4 ps, mean 321.6 ps
   clock_paths: u_tones/u_tone1_gate/u_cell               1883 sinks, 302.9 to 357.8 ps, mean 325.9 ps
   clock_paths: u_capture_gate/u_cell                      114 sinks, 303.1 to 315.8 ps, mean 308.3 ps
   clock_paths: bin[1].u_bin/u_gate/u_cell              2502 sinks, 303.5 to 334.6 ps, mean 317.7 ps
   clock_paths: bin[0].u_bin/u_gate/u_cell              2502 sinks, 304.2 to 347.3 ps, mean 322.0 ps
   clock_paths: u_sequencer_gate/u_cell                    787 sinks, 317.6 to 333.9 ps, mean 324.0 ps
   clock_paths: ungated                                    662 sinks, 327.1 to 376.8 ps, mean 342.4 ps

The tree builder builds the gated and ungated registers as separate trees and balances them with a chain of delay
buffers ahead of the register tree. It left the 662 ungated registers, which hold the port registers, 20 to 25 ps
later on average than the gated ones, and their 24 leaves spread over the whole die.

Trials
------

.. list-table:: Ungated ``core_clk`` registers after the tree builder, SS, placement estimate
   :header-rows: 1

   * - Tree
     - Earliest
     - Latest
     - Median
   * - First whole run (LVT buffers, one gate per unit)
     - 360.9 ps
     - 437.5 ps
     - 377.1 ps
   * - Gates cloned per region of at most 320 registers, LVT buffers
     - 364.4 ps
     - 441.0 ps
     - 380.7 ps
   * - Cloned gates, SLVT buffers
     - 317.3 ps
     - 389.5 ps
     - 333.0 ps
   * - Cloned gates, SLVT buffers, ``-balance_levels``
     - 317.3 ps
     - 389.5 ps
     - 333.0 ps

Cloning the gates alone changed nothing, since the builder delays every branch to the slowest one. SLVT buffers took
47 ps off every branch. ``-balance_levels`` built the same tree and was not kept.

Taking out the delay buffer nearest the register tree while that brings the two means closer (``flow/post_cts.tcl``)
was tried on the SLVT tree:

.. code-block:: text

   core_clk registers, ungated mean 341.8 ps, gated mean 321.6 ps at SS
   Removed delaybuf_8_core_clk (23.6 ps) from the register tree's delay chain
   core_clk registers, ungated mean 321.4 ps, gated mean 321.6 ps at SS

Shift mode
----------

``flow/test_clocks.tcl`` was run on the SLVT trial tree. With the tree built, ``scan_clk`` reached the ``core_clk``
registers 720.6 ps after its pin at SS, since its port sits at the north-west corner and the ``core_clk`` mux at the
south pins, but the ``hclk`` registers after 342.8 ps and the ``adc_fclk`` registers after 553.0 ps. Every path
from an ``hclk`` or ``adc_fclk`` register into a ``core_clk`` register therefore missed hold while shifting. The
script buffers the scan clock to each mux and puts a chain of delay buffers on the scan clock input of the two short
trees' muxes:

.. code-block:: text

   test_clocks: u_hclk_mux behind 20 delay buffers, mean 714.3 ps at SS
   test_clocks: u_adc_clock_mux behind 9 delay buffers, mean 720.3 ps at SS

The remaining shift-mode hold misses were on the port inputs, which shift mode times from the mean ``scan_clk``
arrival with a zero minimum delay. ``flow/shift_hold.tcl`` repairs them with the shift constraints at both corners:

.. list-table:: Shift-mode hold and functional setup, placement estimate
   :header-rows: 1

   * - 
     - Before
     - After
   * - Shift hold, worst slack over SS and FF
     - −87.8 ps (100 endpoints, TNS −1,151 ps)
     - +10.1 ps
   * - Hold buffers added
     - 
     - 115
   * - Functional setup at SS, ``core_clk``
     - +11.1 ps
     - +11.1 ps

The timer passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode it leaves the
gated registers untimed here. Sign-off times them.

What was not run
----------------

The trials with a 60 um cluster diameter and with the delay-buffer removal inside the tree stage were stopped in
placement, which the flow had started again for a reason that was not looked into. The removal was therefore tried on a
copy of the SLVT trial tree, outside the tree stage, and the full flow run is the first with all changes together.
