Malatya-BIST integration notes
==============================

Malatya-BIST is the built-in self-test engine of one transmit/receive pair of the 4T4R transceiver, so you place it
four times, once for each pair. It is a hard block named ``malatya_bist`` in ASAP7, 271.62 x 182.52
um, with the converter ports on its south edge, the DFE ports on its north edge, the AHB-Lite slave on its west edge
and the supplies on M9 over its whole area. The east edge has no port. The ports and registers are defined in the
Malatya-BIST interface, and the floorplan, clocks and power grid in the Malatya-BIST specification. These notes give
what you need at the top level. Every measured figure is in the table under Figures at the pins, with the run that
made it.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline (die)
     - 271.62 x 182.52 um, 49,576.1 um²
   * - Core
     - 267.30 x 178.20 um, 2.16 um inside the outline on every side
   * - SRAM field
     - twelve 256x64 macros in four columns of three, one M4 track apart, against the east side of the core, 126.1 um tall
   * - Program banks
     - two 128x64 macros in the north strip, west of the field

Coordinates in these notes are in um from the lower-left corner of the outline in orientation R0. Signal pins lie on
the outline. Nothing of the block lies east of x = 269.46 um, the east side of the core.

Orientation and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

Two orientations keep the converter ports on the south edge and the DFE ports on the north edge: R0 and MY (mirrored
about the y axis). The other six put the converter ports on another edge.

.. list-table::
   :header-rows: 1

   * - Edge of the placed instance
     - R0
     - MY
   * - South
     - DAC lanes, ``core_clk``, ADC lanes, bit 0 of each bus at its west end
     - the same ports, at x' = 271.62 − x, so bit 0 of each bus is at its east end
   * - North
     - test ports at the west end, then DFE transmit and receive
     - test ports at the east end, DFE ports at x' = 271.62 − x
   * - West
     - AHB-Lite ports
     - SRAM field, no port
   * - East
     - SRAM field, no port
     - AHB-Lite ports, at the same heights and in the same order as in R0

MY thus moves the AHB pins from the west edge to the east edge and keeps their y coordinates. Mirroring changes no
timing figure, since every wire keeps its length and its neighbours.

The signal pins stand on the block's M5 and M4 tracks, at 0.012 + 0.048 n um from the lower-left corner (x on the
north and south edges, y on the west edge). Mirrored, the north and south pins fall at 0.024 + 0.048 n um from the
lower-left corner of the placed outline. To put both orientations on the same M5 tracks, place an MY instance 0.012
um west of the x grid of the R0 instances, modulo 0.048 um.

The block's IR figure assumes a bump array at a fixed alignment (see Power). In R0 a VDD bump must sit at (23.31,
3.76) um from the lower-left corner of the instance. In MY it must sit at (248.31, 3.76) um, since the mirror maps x
to 271.62 − x. For a row of four instances that alternate MY and R0 under one 50 um array, both conditions hold
with the instances' lower-left corners at these x offsets from the first one:

.. list-table::
   :header-rows: 1

   * - Instance, west to east
     - Orientation
     - x offset (um)
     - Gap to the next instance (um)
     - Edges that face across the gap
   * - 1
     - MY
     - 0
     - 53.400
     - AHB (east of 1) and AHB (west of 2)
   * - 2
     - R0
     - 325.020
     - 3.408
     - SRAM field and SRAM field, no ports
   * - 3
     - MY
     - 600.048
     - 53.400
     - AHB and AHB
   * - 4
     - R0
     - 925.068
     - 
     - 

Each AHB channel then serves two instances, and the outer edges of the row are SRAM field sides without ports. The
bump alignment of the four differs by at most 0.07 um, which is small against a 16 um pad. A wider AHB channel must
grow in steps of 50 um to keep the alignment. All four instances stand at the same y, with a VDD bump row 3.76 um
above their south edge.

::

       north: DFE ports       north: DFE ports      north: DFE ports       north: DFE ports
    +------------------+    +------------------+  +------------------+    +------------------+
    | SRAM        MY   |AHB | R0          SRAM |  | SRAM        MY   |AHB | R0          SRAM |
    | field       AHB >|    |< AHB       field |  | field       AHB >|    |< AHB       field |
    +------------------+    +------------------+  +------------------+    +------------------+
     south: ADC, core_clk, DAC  DAC, core_clk, ADC   ADC, core_clk, DAC     DAC, core_clk, ADC

Pins
----

Every signal pin is a 0.024 x 0.400 um rectangle on M5 (north and south edges) or a 0.400 x 0.024 um rectangle on M4
(west edge), touching the outline. The table gives pin centres in R0. Buses run from bit 0 at the low coordinate.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - R0 span (um)
     - Pitch (um)
     - MY span (um)
   * - South
     - ``dac_data[0..13]``
     - M5
     - x 55.068 to 67.548
     - 0.96
     - x 216.552 to 204.072
   * - South
     - ``dac_fclk``, ``dac_valid``
     - M5
     - x 68.508, 69.468
     - 0.96
     - x 203.112, 202.152
   * - South
     - ``dac_data[14..27]``
     - M5
     - x 70.428 to 82.908
     - 0.96
     - x 201.192 to 188.712
   * - South
     - ``core_rst_n``, ``core_clk``
     - M5
     - x 134.844, 135.804
     - 0.96
     - x 136.776, 135.816
   * - South
     - ``adc_data[0..13]``
     - M5
     - x 146.700 to 152.316
     - 0.432
     - x 124.920 to 119.304
   * - South
     - ``adc_fclk``, ``adc_valid``, ``adc_rst_n``
     - M5
     - x 152.748, 153.180, 153.612
     - 0.432
     - x 118.872, 118.440, 118.008
   * - South
     - ``adc_data[14..27]``
     - M5
     - x 154.044 to 159.660
     - 0.432
     - x 117.576 to 111.960
   * - North
     - ``scan_clk``, ``test_mode``, ``scan_en``
     - M5
     - x 3.180, 3.660, 4.140
     - 0.48
     - x 268.440, 267.960, 267.480
   * - North
     - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 15, in pairs
     - M5
     - ``scan_in[k]`` at x 4.620 + 0.96 k, ``scan_out[k]`` at x 5.100 + 0.96 k, up to 19.500
     - 0.48
     - x 267.000 down to 252.120
   * - North
     - ``dfe_tx_data[0..27]``, ``dfe_tx_valid``
     - M5
     - x 55.548 to 81.468, valid at 82.428
     - 0.96
     - x 216.072 to 190.152, valid at 189.192
   * - North
     - ``dfe_rx_data[0..27]``, ``dfe_rx_valid``
     - M5
     - x 83.388 to 109.308, valid at 110.268
     - 0.96
     - x 188.232 to 162.312, valid at 161.352
   * - West (MY: east)
     - ``hrdata[0..31]``
     - M4
     - y 47.100 to 76.860
     - 0.96
     - same y
   * - West (MY: east)
     - ``hresp``, ``hreadyout``, ``irq``, ``hclk``, ``hresetn``, ``hsel``, ``hready``, ``hwrite``
     - M4
     - y 77.820 to 84.540, in this order
     - 0.96
     - same y
   * - West (MY: east)
     - ``htrans[0..1]``, ``hsize[0..2]``
     - M4
     - y 85.500 to 89.340
     - 0.96
     - same y
   * - West (MY: east)
     - ``haddr[0..15]``
     - M4
     - y 90.300 to 104.700
     - 0.96
     - same y
   * - West (MY: east)
     - ``hwdata[0..31]``
     - M4
     - y 105.660 to 135.420
     - 0.96
     - same y
   * - Inside
     - ``VDD``, ``VSS``
     - M9
     - see Power
     - 10.8 per rail
     - mirrored

The DAC pins lie around ``dac_fclk`` and the ADC pins around ``adc_fclk``, each port flop beside its pin, so route
each converter group to its converter as one bundle. The DFE transmit pins stand above the DAC pins. The pin map was
read from the routed layout named under Figures at the pins. The flow's pin script places every pin from the frozen
outline, so the map holds for later layouts while that script is unchanged.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
   * - M1
     - cell pins, supply followpins
   * - M2
     - signal routing, supply followpins
   * - M3
     - signal routing
   * - M4
     - signal routing, west-edge pins, SRAM pins and SRAM supply rails
   * - M5
     - signal routing, north and south pins, supply straps at a 5.4 um pitch
   * - M6
     - signal routing, supply straps at a 5.4 um pitch
   * - M7
     - signal routing (little used), supply straps at 21.6 um over the logic and 10.8 um over the SRAMs
   * - M8
     - supply mesh, 1.6 um straps at a 5.4 um pitch per rail pair, east to west
   * - M9
     - supply mesh and the block's supply pins, 1.6 um straps at a 10.8 um pitch per rail, south to north

Route nothing of your own over the block. The LEF abstract obstructs every layer from M1 to M9 over the block, from
the west edge to x = 269.46 um and over the whole height, so your router reaches the block only at its pins. The
grid leaves no room either. On M8 each pair of straps takes 4.3 um of every 5.4 um, and the 1.1 um between pairs
cannot hold a wire, which the kit's spacing table keeps 1.0 um from any strap wider than 1.0 um. On M9 there is 6.0
um between strap pairs, but M9 is where your bumps feed the block, and the IR figure assumes nothing else there.

Inside the block, cells keep 1.08 um clear of every macro, and the 8 um pin channels beside the macros are held to
50% cell density. None of this reaches your level. The ring between the core and the outline, 2.16 um wide, holds
only the signal pins and their wires, and on the east side it is empty on every layer. Two instances can therefore
stand with their SRAM field sides close together, as in the row above.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, as pins on its M9 straps. Each rail has 25 straps, 1.6 um wide
and 10.8 um apart, running from y = 2.15 um to about 180.4 um (``VSS``) and 181.0 um (``VDD``). In R0 the ``VSS``
straps are centred at x = 4.16 + 10.8 k um and the ``VDD`` straps at x = 7.36 + 10.8 k um, k = 0 to 24.

The block's IR analysis feeds it as the chip will, from a flip-chip bump array (the Malatya-BIST specification,
section Power grid). Each rail has a bump every 50 um in x and y, and the ``VSS`` bumps sit 25 um from the ``VDD``
bumps in both directions. The array is centred on the block, which gives each rail 5 x 4 bumps and puts the first
``VDD`` bump at (23.31, 3.76) um and the first ``VSS`` bump at (48.31, 28.76) um in R0. Under each 16 um pad every
M9 strap of the pad's rail is fed along the length that the pad covers, 288 feed points on each rail. An instance
placed off this alignment meets the bumps at other sites. Only one other alignment has been analysed, with the
``VDD`` and ``VSS`` sites exchanged (run record "Power grid and IR drop").

The drops of the two levels add, so the chip's static budget is shared:

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the supply
     - At 0.7 V
     - From and to
   * - Chip, in all
     - 3% on each rail
     - 21 mV
     - package to the worst cell or macro pin
   * - Block
     - 2.5%
     - 17.5 mV
     - ideal supplies at its bump pads to its worst cell or macro pin
   * - Top level
     - 0.5%
     - 3.5 mV
     - package, through the bumps and your metal, to the block's pads, at about 200 mA on each rail per instance, so
       at most about 17.5 mOhm

Dynamic drop is outside both shares and is not analysed at either level.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Source and relation
     - What you provide
   * - ``core_clk``
     - south, centre
     - 1.0 GHz
     - the converter PLL, the block's main clock
     - a clock balanced against the DFE's port flops, counting the block's mean insertion delay
   * - ``adc_fclk``
     - south, among the ADC lanes
     - 1.0 GHz
     - forwarded by the ADC with its lanes, same source as ``core_clk`` but unknown phase, so asynchronous
     - the ADC's clock and its 29 lanes as one matched bundle
   * - ``dac_fclk``
     - south, among the DAC lanes (output)
     - 1.0 GHz
     - generated in the block from ``core_clk`` and forwarded with the DAC lanes
     - routes to the DAC matched to the 29 lanes
   * - ``hclk``
     - west (MY: east)
     - 250 MHz
     - the fabric clock, asynchronous to the others
     - the AHB-Lite fabric's clock
   * - ``scan_clk``
     - north, west end (MY: east end)
     - 100 MHz
     - the tester, scan shift only
     - the shift clock while ``test_mode`` is 1

**core_clk.** The DFE budgets are counted from the mean ``core_clk`` arrival at the block's registers, not from the
pin. Treat the block as a clock sink whose insertion delay is that mean arrival, and balance your tree so that the
DFE's port flops see the same edge at the same time. The mean arrival at each corner is in the table of figures. The
registers of the block spread around it from the earliest to the latest arrival given there, which the block's own
port figures already include.

**adc_fclk.** At the block's pins each ADC lane must be valid from 250 ps before to 250 ps after the ``adc_fclk``
rising edge (SDR, centre-aligned). The block constrains this as an input delay of 0.25 to 0.75 ns and matches each
lane's data delay to its capture flop's ``adc_fclk`` insertion within ±40 ps. The window is at the block's pins, so
the skew that your routes add between a lane and ``adc_fclk`` comes out of the ADC's side of it.

**dac_fclk.** The DAC lanes are edge-aligned with ``dac_fclk``. The DAC centres its own capture and needs every
lane's edge within ±40 ps of the ``dac_fclk`` edge. The block takes that whole window at its own pins (32 ps early to
10 ps late after uncertainty, see the Malatya-BIST specification, section DAC interface timing). Your routes from the
block to the DAC must therefore add no skew between a lane and ``dac_fclk``. Route the 29 lanes and the clock as one
matched bundle with equal loads.

**hclk and scan_clk.** ``hclk`` times the AHB front end only, and its budgets count from the mean ``hclk`` arrival.
``scan_clk`` clocks every register through the block's clock muxes while ``test_mode`` is 1.

Interfaces
----------

The block's figures assume inputs driven by a ``BUFx4_ASAP7_75t_L`` and a load of 10 fF on every output. Keep your
drivers and loads near these, or time the boundary again with the block's timing models.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Your side of the budget
     - Block's side at SS
   * - DFE transmit in (``dfe_tx_data``, ``dfe_tx_valid``)
     - ``core_clk``
     - data at the pins at most 650 ps after the mean ``core_clk`` arrival, and not before it (hold 0 ps)
     - 1,000 − 650 − 30 = 320 ps from pin to flop
   * - DFE receive out (``dfe_rx_data``, ``dfe_rx_valid``)
     - ``core_clk``
     - 650 ps from the pins to your flop, including its setup, and a hold of 0 ps
     - 320 ps from flop to pin
   * - AHB-Lite in and out
     - ``hclk``
     - 1.8 ns each way, counted from the mean ``hclk`` arrival, and a hold of 0 ps
     - 4,000 − 1,800 − 120 = 2,080 ps
   * - ADC lanes in
     - ``adc_fclk``
     - lanes valid ±250 ps about the ``adc_fclk`` edge at the pins
     - lane match ±40 ps to the capture flop
   * - DAC lanes out
     - ``dac_fclk``
     - matched routes to the DAC
     - edge within 32 ps early to 10 ps late of ``dac_fclk`` at the pins

In mission mode (``CTRL.MISSION`` = 1, the reset value) a word that ``core_clk`` samples at the DFE pins at edge
*k* is driven on the DAC pins from edge *k* + 2, and the DAC sees it at edge *k* + 3. The latency from the DFE pins to
the DAC is therefore 3 cycles, fixed, which the radio's transmit timing calibration takes up. The receive path from
the ADC pins to the DFE pins runs through the sample FIFO and has no latency limit (the Malatya-BIST interface,
section Mission mode).

The AHB-Lite slave takes 32-bit word transfers only. Any other size, an unaligned address or an address outside the
map ends with ERROR (the Malatya-BIST interface, section Address map). ``irq`` is an active-high level on ``hclk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Assertion and release
     - What it resets
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - asynchronous, into the block's own two-stage synchronizer, with ``core_clk`` running
     - the core domain, and through a synchronized copy the FIFO write side
   * - ``adc_rst_n``
     - 16 ``adc_fclk`` cycles
     - asynchronous, into the block's own two-stage synchronizer, with ``adc_fclk`` running
     - the FIFO write side, and through a synchronized copy the FIFO read side
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - released in step with ``hclk``, as AHB-Lite requires, and timed like the other AHB inputs
     - the AHB front end only

The raw resets are bounded to 1.0 ns from the pin to the first synchronizer stage, with no hold check, so you can
route them as ordinary asynchronous nets. Each reset may be applied alone while the other domains keep working.
After ``core_rst_n`` rises, every AHB transfer ends with ERROR until the core is ready, within 6 ``hclk`` cycles. The
mission path keeps passing DFE samples to the DAC through a core reset, since its registers have no reset. The
behaviour of each reset is given in the Malatya-BIST interface, section Clocks and resets.

Scan
----

The block is timed in two modes. In functional mode ``test_mode`` and ``scan_en`` must be 0, and ``test_mode`` must
be static. In scan shift mode both are 1 and every register shifts on ``scan_clk``. A capture cycle (``scan_en`` at 0
with ``test_mode`` at 1) is not timed by the block. Hold ``scan_in`` steady in functional mode, since the scan inputs
reach the flops' scan inputs.

In shift mode every input is timed with a 4.0 ns external delay against ``scan_clk``, counted from its mean
arrival, and every output likewise. ``core_rst_n``, ``adc_rst_n`` and ``scan_en`` are timed like the scan inputs and
must be held steady while shifting.

The shift constraints (``constraints/shift.sdc``) hold ``test_mode`` at 1 by case analysis but do not hold
``scan_en``: it is timed as a tester input instead, 0 to 4.0 ns against ``scan_clk``. OpenSTA passes no rising clock
edge through the kit's clock gate cell while its SE input is held at 1, and every register behind a clock gate, about
nine tenths of the block, would then go untimed. With the constraints as delivered, OpenSTA clocks all 10,942 scan
flops from ``scan_clk`` and times hold at the data and the scan input of each: 33,962 timed hold endpoints at SS and
at FF, 10,942 of them scan inputs, with worst shift-mode hold of +17.7 ps at SS and +8.3 ps at FF (``make
shift-endpoints`` on the eco layout of the working run in run record "Closure before detailed routing", with the
flow's SPEF; the release 1.0 views were written with the earlier constraints). The scan flops check their data input
against the clock whatever ``scan_en`` is, so the data inputs keep a hold check in shift mode. If you add a case
analysis on ``scan_en`` for runs of your own, the gated registers drop out of the timing, as ``make
shift-endpoints-bad`` shows.

The flow stitches 16 chains, ``scan_in[k]`` to ``scan_out[k]``, each in one clock domain. Each chain ends on a register
and not on a synchronizer's first stage, and the reset synchronizers are on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Length (flops)
     - Inverting
   * - 0
     - ``core_clk``
     - 737
     - yes
   * - 1 to 13
     - ``core_clk``
     - 738 each
     - no
   * - 14
     - ``adc_fclk``
     - 518
     - no
   * - 15
     - ``hclk``
     - 93
     - yes

An inverting chain delivers the complement of each bit shifted in. A full load takes 738 ``scan_clk`` cycles. The
lengths come from the scan shift simulation named under Figures at the pins and can change with each layout.

Spare cells and metal-only fixes
--------------------------------

From release 1.2 the layout holds spare cells for fixes that change metal and vias only. They stand in clusters of
twelve, named ``spare_cNNN_KIND_I``: two INVx1, two NAND2x1, one each of NOR2x1, AO21x1, AO22x1, OA21x2 and XNOR2x1,
one SDFHx1 scan flop, and one TIEHIx1 and one TIELOx1, all LVT. The clusters cover the standard-cell area where logic
stands, with more at the control units (``u_ahb``, ``u_regs``, ``u_seq``, ``u_bridge``, ``u_capture`` and the analyzer
bins' control), and none in the SRAM field or its channels. Each gate's inputs and each flop's D are tied to its
cluster's TIELO, the gates' outputs are open, and every spare is fixed and marked don't-touch. The spare flops are in
the scan chains of their domains and on the clock tree, so a fix can use one without clock wiring; they are counted
in the chain lengths under Scan. A fix is written as a patch of new gates and changed connections and applied by the
flow's metal-only ECO stage, which keeps every layer below M1 of the GDS unchanged. The spares' count, area share and
distance from the logic are given in run record "Release 1.2", section Spare cells.

Figures at the pins
-------------------

The figures below are release 1.0's. Release 1.1 (commit d3b33fe, run record "Release 1.1 runs", section Release
run) is another layout with the same outline, pins and constraints; its figures at the pins that sign-off and the
project's checks give are in the README's table of targets, and those of the table below that they do not name
(per-port slacks, mean arrivals by clock) were not taken from it. Its hand-off views were written and checked
against the layout at the DFE and AHB ports (run record "Hand-off views", section Release 1.1).

Every figure below was measured on the ECO layout, the eco flow variant that the two ECO rounds of commit 761dcf6
wrote from the closure layout (run record "ECO on the closure layout"). Sign-off means the whole sign-off run on that
layout at commit 730acfa (same record), with the parasitics that it extracts, 5% OCV and the specification's
uncertainty. The release run of release 1.0 (run record "Release 1.0") rebuilt this layout from a clean clone of
commit b656cec: its final database is equal byte for byte to the one measured here, and its ``signoff run
--release`` ended SIGNOFF PASS. The project's checks named in the Run column ran on the same database with the flow's extracted
parasitics. Figures
marked as estimates rest on the typical-only SRAM models (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - ``core_clk`` mean arrival at its registers, the insertion delay to balance against (estimate)
     - 
     - 273.1 ps at SS, 215.9 ps at TT, 186.3 ps at FF
     - Sign-off, clocks check
   * - ``core_clk`` earliest and latest sink arrival, and skew, at SS (estimate)
     - latest 350 ps, skew 80 ps
     - 267.8 and 319.6 ps, skew 51.8 ps; SRAM clock pins 270.4 to 319.6 ps
     - ``make clock-tree-report``
   * - ``core_clk`` port registers more than 50 ps from the mean arrival (estimate)
     - none
     - none of 81; worst 29.9 ps at SS, 30.5 ps at TT, 31.8 ps at FF (``u_dfe/transmit_word[25]``)
     - Sign-off, clocks check
   * - ``adc_fclk`` mean arrival at its registers
     - 
     - 150.7 ps at SS, 116.4 ps at TT, 98.2 ps at FF
     - Sign-off, clocks check
   * - ``hclk`` mean arrival at its registers
     - 
     - 110.9 ps at SS, 85.0 ps at TT, 71.0 ps at FF
     - Sign-off, clocks check
   * - ``scan_clk`` mean arrival at the registers, shift mode
     - 
     - 570.8 ps at SS, 428.4 ps at TT, 350.3 ps at FF
     - Sign-off, clocks check
   * - DFE inputs, worst slack
     - 0 ps
     - setup +9.2 ps at SS (``dfe_tx_data[5]``), hold +38.2 ps at FF (``dfe_tx_data[1]``)
     - Sign-off, timing in functional mode
   * - DFE outputs, worst slack
     - 0 ps
     - setup +106.2 ps at SS (``dfe_rx_data[10]``), hold +69.4 ps at FF (``dfe_rx_data[15]``)
     - Sign-off, timing in functional mode
   * - AHB inputs, worst slack
     - 0 ps
     - setup +1,577.6 ps at SS (``haddr[10]``), hold +55.7 ps at FF (``hwdata[23]``)
     - Sign-off, timing in functional mode
   * - AHB outputs, worst slack
     - 0 ps
     - setup +1,874.2 ps at SS (``hrdata[28]``), hold +61.7 ps at FF (``hresp``)
     - Sign-off, timing in functional mode
   * - DAC lanes, data edge against ``dac_fclk`` at the pins
     - ±40 ps, and −32 to +10 ps after uncertainty
     - SS −29.6 to +8.7 ps, FF −14.1 to +7.9 ps, all 29 lanes inside −32 to +10 ps
     - ``make converter-lanes``
   * - DAC lanes, worst slack
     - 0 ps
     - setup +1.3 ps at SS, hold +2.4 ps at SS, +12.4 ps at TT, +17.9 ps at FF
     - Sign-off, timing in functional mode
   * - ADC lanes, data delay less the capture flop's ``adc_fclk`` insertion
     - ±40 ps
     - SS −31.5 to +17.4 ps, FF −20.9 to +8.5 ps
     - ``make converter-lanes``
   * - Scan inputs in functional mode, worst hold slack
     - 0 ps
     - +22.2 ps at SS, +5.5 ps at FF over all functional endpoints
     - Sign-off, timing in functional mode
   * - Pins in shift mode, worst hold slack
     - 0 ps
     - +3.8 ps at SS (``scan_in[15]``), +9.5 ps at TT (``adc_rst_n``), +5.5 ps at FF over all shift-mode
       endpoints; output hold +59.7 ps at FF (``hresp``)
     - Sign-off, timing in shift mode
   * - Mission latency, DFE pins to DAC pins
     - 3 cycles
     - 3 cycles
     - Sign-off, bench check, ``mission`` run
   * - Scan chains
     - 16, each in one domain
     - lengths as under Scan, 10,942 flops, every chain shifts at its length
     - ``make scan-shift`` on the final database
   * - Power at the workload run, TT (estimate)
     - 
     - 143.9 mW, of which 79.5 mW in the 14 SRAMs
     - Sign-off, power check, with the activity of the bench's ``workload`` run
   * - Static IR drop, bump model as under Power (estimate)
     - 3% per rail for the chip, 2.5% for the block
     - ``VDD`` 2.22% (15.5 mV) at ``capture_ram[1]``, ``VSS`` 2.00% (14.0 mV) at ``sram_column_clock_2``
     - Sign-off, ir check

Every figure in this table is within its limit on the ECO layout, which the sign-off run passes. The release run
rebuilt that layout byte for byte from a clean clone of commit b656cec (run record "Release 1.0").

Estimates
---------

The SRAM macros come with a typical timing view and an abstract only. Every figure that rests on them is an estimate:

- the ``core_clk`` arrivals, insertion delay and skew, since the SRAM clock pins hang on the register tree with the
  load that the typical view gives, and with them the mean arrival that the DFE budgets count from
- timing on every path to or from a macro, inside the block (no port path passes through a macro)
- the power, since each macro draws its typical Liberty power at the workload's activity plus an assumed array
  current of 3 mW for each 256x64 macro and 2 mW for each 128x64 macro, 40 mW in all
- the static IR drop, which rests on that power and takes the drop at each macro's pins from its abstract

The power also leaves out glitch power, since the activity comes from a simulation without cell delays.
