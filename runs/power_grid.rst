Power grid and IR drop
======================

The first whole sign-off run (see Sign-off) failed its ir check on the base layout's ``6_final.odb``, at 142.0 mW
from the bench's sustained workload:

.. code-block:: text

   fail drop/VSS: 4.8814 % (at most 3), 34.2 mV at capture_ram[5].u_sram/u_macro (236.348, 49.008)
   fail drop/VDD: 3.4313 % (at most 3), 24 mV at sram_column_clock_2 (201.582, 112.05)
   note: static, with ideal supplies: VSS at the 15 points of power.sources; VDD at the 24 points of power.sources

The fix is a new feed-point model in ``flow/power_sources.tcl`` and a stronger grid in ``flow/pdn.tcl``. The limit
is 3% of 0.7 V, 21 mV, on each rail.

Diagnosis
---------

The feed points were one 1.6 um square on the nearest M9 strap for each bump of a 50 um grid, laid from the die
corner. On this outline that gave VDD 24 points in rows at y = 25, 75, 125 and 175 um and VSS only 15 in rows at
50, 100 and 150 um, so the southern 50 um of the block drew its VSS current from one side. The M9 strap carried
between 7.6 and 20.7 mA away from each VSS point (2.9 to 12.4 mA on VDD), up to 11.7 mA in one segment. At 0.25 ohm
per um of a 1.6 um strap, most of the drop lay within a few microns of each point.

The drop was split by layer on the same database by solving it again with the layers made ideal in turn from M9
down, each staying ideal in the later solves. Each layer's share is the fall in drop at the named instance when that
layer is added to the ideal set, so the shares add up to the total.

.. list-table:: VSS drop by layer, feed points of the failed run (mV)
   :header-rows: 1

   * - Layer
     - capture_ram[5]
     - sram_column_clock_2
   * - M9
     - 23.67
     - 13.51
   * - V8
     - 0.25
     - 0.20
   * - M8
     - 3.53
     - 0.61
   * - V7
     - 0.18
     - 0.16
   * - M7
     - 0.95
     - 0.77
   * - V6
     - 0.25
     - 0.22
   * - M6
     - 3.12
     - 1.30
   * - V5
     - 0.28
     - 0.03
   * - M5
     - 0.61
     - 0.22
   * - V4
     - 0.44
     - 0.38
   * - M4 and below
     - 0.89
     - 9.26
   * - Total
     - 34.17
     - 26.67

M9 carried two thirds of the drop at the worst macro, which is a property of point feeds, not of the grid. The rest
of the stack was sound except in two places. The first is the east-west path to the SRAM field, on M8 and M6, since
M9 runs north to south and cannot carry current east. The second is the column clock buffer ``sram_column_clock_2``
(BUFx8, 45 uW), which sits 4.7 um along its followpins from the one VSS stack of its channel (x = 196.9 um) and
loses 9.3 mV on the followpins and the stack up to M4. The SRAMs draw 79.5 of the 142.0 mW, since each 256x64
macro is analysed at 5.82 mW, its Liberty power from the workload plus the 3 mW that ``[power] macro_mw`` adds.

Feed points
-----------

``flow/power_sources.tcl`` now models a flip-chip bump array. Each rail has a bump every 50 um in x and y, with VSS
25 um from VDD in both, and the array is centred on the die. Each rail gets the bump count that its pitch places over
the die (5 x 4 here), so both rails have 20 bumps and their patterns are point-symmetric about the die centre. Under
each 16 um pad, every M9 strap of that rail is fed along the whole length that the pad covers, in 1.6 um steps, which
gives 288 points on each rail. The outer rows (y = 3.76 um for VDD and 178.76 um for VSS) lie partly off the die, and
only their part over the straps is fed. The file was written by::

   DATABASE=build/flow/results/asap7/malatya_bist/base/2_floorplan.odb \
   SOURCES=signoff/malatya_bist.sources.toml openroad -exit -no_init flow/power_sources.tcl

With the new points, sign-off on the unchanged layout (``signoff run signoff/malatya_bist.toml --only ir -j 2``,
run ``pads16``, 18 min) gave:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 1093 s
           fail drop/VDD: 3.4784 % (at most 3), 24.3 mV at capture_ram[1].u_sram/u_macro (261.08, 91.392)
           pass drop/VSS: 2.345 % (at most 3), 16.4 mV at sram_column_clock_2 (201.582, 111.78)

The mean drop over all cell pins fell from 12.3 to 4.7 mV on VDD and from 20.0 to 5.2 mV on VSS, but VDD's worst
rose. Its easternmost bump column stands at x = 223.3 um, 38 um from the east SRAM column (capture_ram[0] to [2]),
whose current must travel east on M8. VSS has a column at 248.3 um there. With M8 made ideal, the VDD drop fell
from 24.3 to 12.0 mV.

Grid
----

Two changes in ``flow/pdn.tcl`` strengthen the path east into the SRAM field. Neither takes an M5 or M6 track, and
the M9 straps, and so the feed points, stay where they were.

- M8 straps at a 5.4 um pitch instead of 10.8 (1.6 um wide, 1.1 um apart, within the deck's 1.0 um spacing for wide
  M8). M8 carries no signals.
- M7 straps at a 10.8 um pitch over each macro, in the SRAM grid, with V6 at the 0.078 um cut pitch that the core
  grid uses. Over the logic, M7 keeps its 21.6 um pitch.

No routed layout with the new grid exists yet. Its effect was estimated on a copy of ``6_final.odb`` whose supply
wires were rebuilt by ``pdngen`` from the new ``flow/pdn.tcl``, with OpenROAD's ``analyze_power_grid`` at
sign-off's layer resistances, instance powers and feed points. The same analysis repeats sign-off's figures: 34.2 mV
on VSS for the routed grid with the old points, and 24.3 mV on VDD for the grid rebuilt from the old script with the
new points. The new script, run on ``2_3_floorplan_tapcell.odb``, built a grid that ``check_power_grid`` found
connected on both nets, also with the field macros of each column stacked 0.048 um apart, and
``flow/power_sources.tcl`` found the same 576 points on it.

.. list-table:: Static drop against the 3% limit
   :header-rows: 1

   * - Run
     - Feed points
     - Grid
     - VDD
     - VSS
   * - Sign-off, whole run
     - 24 and 15 points
     - as routed
     - 3.43% (24.0 mV), sram_column_clock_2
     - 4.88% (34.2 mV), capture_ram[5]
   * - ``pads16``, sign-off ir only
     - 16 um pads, 288 points a rail
     - as routed
     - 3.48% (24.3 mV), capture_ram[1]
     - 2.35% (16.4 mV), sram_column_clock_2
   * - ``m8p54``, estimate
     - 16 um pads
     - M8 at 5.4 um
     - 2.49% (17.4 mV)
     - 2.10% (14.7 mV)
   * - ``m8m7``, estimate
     - 16 um pads
     - M8 at 5.4 um, M7 at 10.8 um everywhere
     - 2.23% (15.6 mV)
     - 1.93% (13.5 mV)
   * - ``final``, estimate, adopted
     - 16 um pads
     - M8 at 5.4 um, M7 at 10.8 um over the macros
     - 2.22% (15.5 mV), capture_ram[1]
     - 1.91% (13.4 mV), sram_column_clock_2
   * - ``swap``, estimate
     - 16 um pads, VDD and VSS sites swapped
     - as adopted
     - 1.54% (10.8 mV)
     - 2.09% (14.6 mV)

On the adopted grid, VDD's worst macro still loses most on M8, on its way east from the bump column at 223.3 um:

.. list-table:: VDD drop by layer at capture_ram[1], run ``final``, estimate (mV)
   :header-rows: 1

   * - M9
     - V8
     - M8
     - V7
     - M7
     - V6
     - M6
     - V5
     - M5
     - V4
     - M4 and below
     - Total
   * - 4.85
     - 0.36
     - 6.51
     - 0.11
     - 0.27
     - 0.17
     - 1.20
     - 0.30
     - 0.71
     - 0.53
     - 0.51
     - 15.51

Denser M7 straps over the whole core gained no more than over the macros alone, and a 5.4 um M7 pitch over the
macros gained another 0.7 mV on VDD for twice the M7 tracks, so neither was taken.

What was not checked
--------------------

The estimates rest on the base layout's placement and power. Sign-off's ir check must be run again on the next
routed layout. The new M7 straps over the macros and the denser M8 have not been through routing, the DRC deck or
the router's checker. The SRAM figures are estimates, since the macros have typical-only views, and only the two
bump alignments in the table were analysed. Dynamic drop and current density are not judged. The 9.3 mV that the
column clock buffer loses on its followpins is untouched by the grid change, and is most of the VSS figure.
