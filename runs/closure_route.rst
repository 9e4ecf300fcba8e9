Closure layout
==============

This run took the frozen RTL from the floorplan to GDS again with every closure change: the floorplan with the
field macros one M4 track apart, the reinforced grid, the cloned clock gates and SLVT tree, the test-mode and
scan-clock work and the shift-mode hold repair before routing (run records "Clock tree closure", "Pin access at the
SRAM field" and "Power grid and IR drop"). It ran with ``make final NUM_CORES=8`` on the flow of commit 5bcdf5f up
to the tree stage's database ``4_cts.odb``. The late-leaf move of ``flow/clock_trim.tcl`` (commit 6fbe3a8) was then
run by hand on that database, in the place where the Makefile now runs it, and ``make final`` went on from global
routing. Synthesis was not run again, since the RTL and its settings were unchanged.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Peak memory
     - Result
   * - Floorplan
     - 2 min 13 s
     - 1.2 GB
     - field rows at y = 28.176, 70.224 and 112.272 um
   * - Placement
     - 19 min 13 s
     - 2.2 GB
     - 53% utilization
   * - Clock tree and repair
     - 15 min 26 s
     - 2.3 GB
     - 32 clock gates, 2,847 hold buffers
   * - Forwarding path, ADC branch, test clocks, shift hold (``4_cts.odb``)
     - about 14 min
     - 
     - DAC forwarding pair BUFx2_SL and HB3xp67_SL; 131 shift-mode hold buffers
   * - Late-leaf move
     - 3 min 48 s
     - 
     - 4 leaves moved, sinks 277.5 to 345.7 ps at SS
   * - Global route and repair
     - 11 min 13 s
     - 3.5 GB
     - overflow 0, 715,046 um, 225 hold buffers
   * - Detailed route
     - 73 min 15 s
     - 38.1 GB
     - 0 markers after 6 iterations, 0 antenna violations
   * - Fill and final report
     - 7 min
     - 4.2 GB
     - 

The detailed router's markers fell from 26,354 after its first iteration to 2,289, 1,114, 16, 4, 4 and 0. The first
whole run had needed 64 iterations and still left 8 markers at the SRAM read-data pins.

Figures on the routed layout
----------------------------

With the flow's extracted parasitics (``6_final.spef``), SS unless stated:

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run
     - This run
   * - ``core_clk`` insertion delay (``make clock-tree-report``)
     - 387.4 ps
     - 335.6 ps, limit 350 ps
   * - ``core_clk`` skew
     - 80.2 ps
     - 68.4 ps, limit 80 ps
   * - SRAM clock pins
     - 
     - 269.2 to 313.0 ps
   * - ADC lanes (``make converter-lanes``)
     - SS −26.2 to +23.2 ps, FF −16.5 to +6.8 ps
     - SS −31.6 to +17.2 ps, FF −21.1 to +8.4 ps
   * - DAC lanes
     - SS −40.5 to +8.6 ps, FF −16.2 to +9.2 ps
     - SS −29.6 to +8.7 ps, FF −14.1 to +7.9 ps, all 29 inside −32 to +10 ps
   * - SLVT share, utilization (``make vt-share``)
     - 12.55%, 53.38%
     - 13.01%, 53.46%
   * - Router markers
     - 8
     - 0

The ECO stage's own judgement of this layout (``flow/eco.tcl``, one corner loaded in each session, worst slack):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +1.3 ps
     - +2.4 ps
   * - func, FF
     - +2.1 ps
     - −1.8 ps (TNS −3.0 ps)
   * - shift, SS
     - +804.6 ps
     - −27.5 ps (TNS −110.0 ps)
   * - shift, FF
     - +842.8 ps
     - −19.5 ps (TNS −55.1 ps)

A fault found on this layout
----------------------------

``make scan-shift`` failed chains 5, 11 and 15 with ``loop at net port_buffer_scan_out_5_net``. The port buffers
that ``flow/test_clocks.tcl`` adds moved each port onto a new net and left the port's name on the net that they
buffer, so the written netlist reads ``BUFx2 port_buffer_scan_out_5 (.A(scan_out[5]), ...)`` with ``scan_out[5]``
assigned from the buffer's output. The database was connected correctly. ``flow/test_clocks.tcl`` now renames such a
net, and ``flow/final_names.tcl`` renames any net that carries a port's name but not the port before the final
report, which the ECO stage also runs. The other 13 chains shifted at their traced length.
