Pin access at the SRAM field
============================

The field's twelve ``fakeram_256x64`` macros stand in four columns of three, in orientation R0 with their pins on
the west edge on M4. Detailed routing of the base layout (run record "Detailed route", double-spacing trunk) ended
after 64 passes with 8 markers, and the routing check of sign-off failed on them. This record gives their cause
and the floorplan change that removes it.

Markers
-------

Every marker is an M4 spacing marker between a read-data net and the macro below the one that the net serves:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:result_sram_read_data\[64\] inst:result_ram\[2\].u_sram/u_macro
           bbox = (178.5780, 112.2240) - (178.6020, 112.2720) on Layer M4
   violation type: Metal Spacing
           srcs: net:capture_sram_read_data\[0\] inst:capture_ram\[1\].u_sram/u_macro
           bbox = (252.7200, 112.2240) - (252.7440, 112.2720) on Layer M4

The field rows stood at y = 28.224, 70.224 and 112.224 um, 42.0 um apart, which is exactly the macro's height, so
the macros of a column abutted. Each marker lies at the west end of such a seam, and its net is the one on
``rd_out[0]`` of the upper macro. For example, ``result_sram_read_data[64]`` reaches ``rd_out[0]`` of
``result_ram[1]`` (pin at 178.578 to 178.602 um by 112.272 to 112.296 um) with an M4 wire from x = 176.208 to
178.590 um at 112.272 to 112.296 um, while the top edge of ``result_ram[2]`` lies at 112.224 um. The 8 markers are
the 8 macros with another macro below them. The four macros of the bottom row have only the keep-out below them and
no marker.

Cause
-----

In the macro abstract, ``rd_out[0]`` is a 0.024 um square whose lower edge lies 0.048 um above the macro's lower
edge, and the M4 obstruction covers the whole macro (16.72 x 42.0 um). M4's spacing table asks 0.024 um between
minimum-width shapes but 0.072 um where one side is wider than 0.025 um, and the router counts the neighbour's
obstruction as such a wide shape. Every wire that lands on the pin therefore stands 0.048 um from the obstruction
of the macro below. The router tried three approaches at these pins (west on M4, down from M6 through V5 and V4
beside the macro edge, and up from M3 through V3) and each one ends in an M4 segment on the pin, so the count stayed
at 8 from the fifth pass to the 64th.

The other suspects were ruled out:

.. list-table::
   :header-rows: 1

   * - Suspect
     - Finding
   * - M4 track offset
     - The M4 tracks run at 0.012 + 0.048·k um and every macro origin is a multiple of 0.048 um, so every pin
       centre is on a track (112.284 um is track 2,339). The pin pitch is 0.288 um, six tracks.
   * - Power straps
     - No strap lies within 0.3 um of a marker. The macro grid adds V4 vias only on the macro's own rails, inside
       its outline.
   * - Keep-out
     - ``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y`` (1.08 um) keep cells and rows away from the macros, but not
       one macro from another.
   * - Access points
     - The router found 832 macro access points, all valid and planar, and no pin without one. It computes them on
       each master alone, so the abutting macro is only seen during routing.

Fix
---

The macros of a column now stand one M4 track (0.048 um) apart. ``FIELD_ROW_GAP`` in ``flow/config.mk`` sets the
gap, and ``flow/macros.tcl`` adds it below every row but the top one and extends the channel blockages to the new
foot of the field. The wire on ``rd_out[0]`` is then 0.096 um from the obstruction below. The gap keeps every pin
on an M4 track, and the field grows from 126.0 to 126.096 um, well within the core height of 178.20 um less the
10 um margin.

Tests
-----

A small routing case was built from the kit's abstracts: four ``fakeram_256x64`` macros in two columns of two,
with four buffers on the lowest read-data pins of each macro. Column a abuts. In column b the upper macro is raised
by the gap under test. ``detailed_route`` ran on 4 threads.

.. list-table::
   :header-rows: 1

   * - Gap in column b
     - Markers after routing
     - Where
   * - 0
     - 2
     - M4 spacing at ``rd_out[0]`` of the upper macro in both columns
   * - 0.048 um
     - 1
     - M4 spacing at ``rd_out[0]`` of the upper macro in column a only

The fix was then tried on a scratch copy of the routed base layout (``5_2_route.odb``). The middle and bottom
rows were moved down by 0.048 and 0.096 um, where ``flow/macros.tcl`` now places them, together with the 2,640 V4
vias of the macro grid on their rails. The wires of 1,003 nets were removed: the 942 nets on the moved macros and
61 with M1 to M4 wire within 0.3 um of a moved macro, old or new. A first incremental route of the whole layout
passed 15 GB in its first pass on 4 threads and was stopped. The copy was therefore cut down to the field and its
channels (x from 165 um, y from 20 to 162 um) with every terminal of those nets, 14,015 of 125,399 instances. The
999 nets cut by the window's edge lost their wires and were routed again among the instances left. As a control,
the same cut was made from the unmoved layout with the same wires removed. Both ran ``detailed_route`` on 4
threads:

.. list-table::
   :header-rows: 1

   * - Field rows
     - Markers after each pass
     - Markers at the end
     - Time, peak memory
   * - Abutted (control)
     - 1,759, 97, 59, 9, 9, 8, 8
     - 8, the same boxes and nets as in the base run; stopped in the 8th pass
     - 26 min until stopped, 9.7 GB
   * - One M4 track apart
     - 2,231, 104, 61, 1, 1, 0
     - 0
     - 24 min 35 s, 11.2 GB

In the routed copy with the gap, ``rd_out[0]`` of each macro in the upper two rows carries an M4 wire on the pin,
0.096 um above the macro below, against 0.048 um in the base run. The cut copy leaves out the logic region, so
its pass counts say nothing about the routing effort of the whole layout.

What was not run
----------------

The flow has not been run from the floorplan with this change, so the markers of a full detailed route are not
known yet. The floorplan check (``make check-floorplan``) takes the field's outline from ``field_box`` in
``flow/setup.tcl``, which still stacks the rows without a gap. Its ``field_position`` item will therefore report
the bottom row as 0.096 um outside the field until that outline includes ``FIELD_ROW_GAP``.
