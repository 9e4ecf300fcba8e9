Sign-off of the closure layout
==============================

``signoff run signoff/malatya_bist.toml --record -j 12`` judged the closure layout (run record "Closure layout",
base variant, ``6_final.odb`` and ``6_final.gds``) in 18 min 31 s. The ECO stage was started on this layout and
stopped after 50 minutes in its second detailed-routing pass, which still reported 652 markers, so that the sign-off
run could finish in the session. Before the run, the three nets that carried a scan port's name were renamed on
``6_final.odb`` by ``flow/final_names.tcl``, which the final report stage now runs (run record "Closure layout");
no wire changed. The run wrote the figures of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL malatya_bist (not signed off): 23 passed; failed: routing, ir, slack, electrical, record;
   open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, ir and record failed only on rows of ``signoff/pending`` under which nothing failed any more, and those rows
are removed. What still fails:

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run
     - This run
   * - slack, func hold
     - −17.9 ps at SS, −16.5 at TT, −16.2 at FF
     - +19.7, +14.1, +3.1 ps
   * - slack, DAC output hold
     - −8.5 ps at SS
     - +2.4 ps at SS, +12.3 at TT, +17.9 at FF
   * - slack, shift hold
     - −274 ps at SS, −220 at TT, −196 at FF
     - −57.8 ps at SS (41 endpoints), −26.7 at TT (17), −20.7 at FF (16)
   * - slack, shift output hold
     - −130 ps at SS
     - +108.5 ps at SS, +82.4 at TT, +59.5 at FF
   * - electrical, slew
     - ``test_mode`` nets, 0.48 ns against 0.32 ns
     - 7 to 19 scan-enable pins, worst 0.3325 ns at FF
   * - electrical, port buffers
     - six scan ports without one
     - pass
   * - clocks, ``core_clk`` port skew
     - 57.3 ps at SS, 51.8 at TT
     - 53.4 ps at SS, 53.1 at TT, 54.4 at FF
   * - ir
     - VSS 4.88%, VDD 3.43%
     - VSS 2.00% at ``sram_column_clock_2``, VDD 2.22% at ``capture_ram[1]``
   * - routing
     - 8 markers
     - pass

Setup passes everywhere: func +28.1 ps at SS, +130.0 at TT, +186.2 at FF, DAC output setup +1.3 ps at SS; shift
+5,536 ps at SS. Power on the workload is 143.9 mW at TT. The drc check passed on the deck's windows.

The remaining shift-mode hold misses are port inputs (``scan_in[14]`` into the FIFO's overflow toggle, ``core_rst_n``
into its synchronizer) that shift mode times from the mean ``scan_clk`` arrival with a zero minimum delay, and they
lost 60 to 70 ps between the placement estimate, where they held, and the routed layout. The ECO round in shift mode
(``make eco-shift``) is written for them and has not run. The scan-enable slew lies 4% over the limit on leaves of the
``scan_en`` buffer tree that placement repair built. The ``core_clk`` port skew is set by the 662 ungated registers,
which hold the port registers and arrive about 25 ps after the gated ones; the gated registers make up nine tenths of
the mean.

Follow-up
---------

``make eco-shift`` never ran. The ECO stage was rewritten as two rounds with targeted steps, and the run record "ECO
on the closure layout" gives the corrected cause of the port skew (one long level-one clock net to the north leaves)
and the sign-off run that passes on the ECO layout.
