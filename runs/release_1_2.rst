Release 1.2
===========

Release 1.2 adds spare cells for metal-only fixes to the layout of release 1.1, a scripted metal-only ECO stage with
a base-layer XOR check, a trial of that stage, and a check of the detailed router's repeatability. The function does
not change: ``rtl/`` is as frozen for release 1.0.

Spare cells
-----------

Design
~~~~~~

``flow/spares.tcl`` creates the spare cells after global placement, in clusters of twelve cells each, named
``spare_cNNN_KIND_I``. The mix follows the gates that a fix in the control units would take. Counted in the release
1.1 netlist, ``u_ahb``, ``u_regs``, ``u_seq``, ``u_bridge`` and ``u_capture`` are built, besides buffers and flops,
mostly of AO21, AO22, NAND2, NOR2, INV, OA21, OA211, AND2/AND3 and XOR/XNOR gates (``u_bridge``: 332 AO22 and 221
AO21 of 1,456 cells; ``u_seq``: 554 NAND2, 498 OA21 and 263 AO21 of 4,250; ``u_regs``: 86 AO21 and 59 NOR2 of 765).

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - In a cluster
     - Reason
   * - ``inv``
     - INVx1
     - 2
     - an inverted condition is the most frequent fix, and two make a buffer
   * - ``nand2``
     - NAND2x1
     - 2
     - decode terms of the register and command decoders; any function from a few of them
   * - ``nor2``
     - NOR2x1
     - 1
     - decode terms and active-low enables
   * - ``ao21``
     - AO21x1
     - 1
     - the control units' most frequent gate: an enable or a next-state term; with one input tied high, an OR2
   * - ``ao22``
     - AO22x1
     - 1
     - the AHB read mux and the bridge's result mux are trees of AO22, so a new read source is one AO22
   * - ``oa21``
     - OA21x2
     - 1
     - the sequencer's next-state logic; with one input tied low, an AND2
   * - ``xnor2``
     - XNOR2x1
     - 1
     - compare and counter terms of the sequencer, and a controlled inverter
   * - ``sdfh``
     - SDFHx1
     - 1
     - a missing register stage or a new status bit; the kit's only scan flop
   * - ``tiehi``
     - TIEHIx1
     - 1
     - a constant 1 for a fix
   * - ``tielo``
     - TIELOx1
     - 1
     - holds every input of the cluster's gates and its flop's D low, and gives a fix a constant 0

The gates are LVT, as the control units' are, so the spares add nothing to the SLVT share; the platform's ``xp``
sizes, which the flow bars, are not used. A cluster takes 4.8 um of one row, 1.30 um².

Clusters stand on a grid of 16.2 by 15.12 um over the core, except inside the SRAM field with its channels and inside
the program banks, each with a 3 um margin; a grid point within half a pitch of those moves to their edge. 23 more
clusters stand at the centres of the control units' placed cells, by k-means on the global placement: 3 for
``u_ahb``, 3 for ``u_regs``, 6 for ``u_seq``, 4 for ``u_bridge``, 3 for ``u_capture`` and 4 for the analyzer bins'
control registers (``samples``, ``end_line``, ``clear_line``, ``add_line``, ``result_ready``, ``restart``). The
bridge's and the capture unit's cells in the field's channels are left out of those centres, so their clusters stand
at the field's edges.

Each gate's inputs and each flop's D are tied to the TIELO of its cluster; the outputs are open. The spare flops join
the scan chains: each takes the root clock net of the domain of the nearest functional scan flop (``core_clk`` or
``hclk``; ``adc_fclk`` serves the ADC lanes alone and gets none), its SE is on ``scan_en``, and the stitcher gives it
its SI and its QN's load in a chain of its domain. So the tree builder clocks and balances the spare flops, shift mode
tests them, and a fix that takes one needs no clock wiring. The gates and tie cells are marked don't-touch at
creation. The flops stay unmarked until detailed routing, because the tree builder, the scan reorder and hold repair
connect their CLK, SI and QN, and the tree builder stops on a don't-touch flop; ``flow/spare_marks.tcl`` then marks
every spare don't-touch and stops the flow if any spare has lost its master, its placement status or its tie
connections. ``flow/spare_fix.tcl`` fixes every spare after detailed placement, where the placer has legalized it
(status FIRM, written as FIXED in the DEF).

At placement
~~~~~~~~~~~~

Working build, commit 4cf8681, ``make spares`` on ``3_place.odb``: 175 clusters (152 on the grid, 23 at the control
units), 2,100 cells, 227.08 um² against 15,651.72 um² of logic cells without them (1.45%). Utilization 52.97% with
the spares and 52.50% without. The worst Manhattan distance between cell centres from a logic cell outside the SRAM
field to the nearest spare of each kind lies between 15.7 um (``inv``, ``nand2``) and 17.1 um (``tiehi``), within the
20 um that ``make spares`` holds it to. Cells in the field's channels (1,561 of 114,418) are up to 75.6 um from a
spare, since the channels hold none by design. ``make spares-bad`` reads the same database with the AO22 spares left
out and fails, as it must.

The stitch puts the spare flops in the chains of their domains: 14 ``core_clk`` chains of 750 or 751 flops, the
``adc_fclk`` chain of 518 and the ``hclk`` chain of 95, against 737 to 738, 518 and 93 in release 1.1. On the placed
database, sign-off's structure, equiv, rtl and crossings checks pass with the spares in (``signoff run --only
equiv,rtl,structure,crossings -D variant=sparetest``, a copy of ``3_place.odb`` as the variant's final database).

Metal-only ECO stage
--------------------

``make metal-eco`` runs ``flow/metal_eco.tcl`` on the final database of a flow variant (``METAL_INPUT``, default
``eco``) and writes the ``metal`` variant, whose final report, GDS and SDC come from the flow's own steps. The patch
is a text file in the project's terms: ``gate LABEL KIND PIN=NET ...`` for a new gate of a spare kind, with every
input and its output (a net of the database, ``new:NAME`` for a net that the patch adds, ``tie0`` or ``tie1``), and
``connect INST/PIN NET`` for an existing pin that moves to another net. Each gate takes the nearest free spare of its
kind, measured from the centre of the pins that its nets already have; free means that its inputs are still on its
cluster's tie-low net and its output is open. The stage stops if any instance is added, removed, moved, flipped or
given another master, before routing and again after it.

The wires of every net whose pins changed are destroyed (the cluster's tie-low net among them), and so are those of
the signal nets whose M1 to M3 wires cross a taken spare grown by 1 um, or that have a pin on a cell there. The nets
are routed globally from the stored guides and then in detail with the flow's settings at 12 threads. If the router
stops with DRT-1231, ``scripts/metal_eco_round.sh`` starts the stage again in a new session with the nets around the
pin's cell (grown by 2 um) freed too, twice at most. After that, or if the changed nets' route leaves markers, a new
session routes every signal net again from its guides, keeping the clock and don't-touch nets' wires, and the record
says so. The result is extracted, and both modes are timed with sign-off's constraints at SS, TT and FF, one corner to
a session.

``make metal-eco-xor`` then compares the input's GDS with the ECO's on every base layer. The router's VIA12 puts its
lower enclosure on M1 at each pin it reaches (the routed DEF of release 1.1 has 386,461 M1 segments at VIA12), so M1
is the first layer that a metal-only ECO may change, and every layer below it is a base layer. The layers and their
numbers are read from the kit's KLayout layer properties (``asap7.lyp``): well, fin, Gate, Dummy, GCut, Active,
Nselect, Pselect, SDT, LIG, LISD, V0, SLVT, LVT, SRAMVT, SRAMDRC and BOUNDARY, each with every datatype that either
file holds. ``scripts/gds_xor.py`` XORs each of them flat (KLayout deep regions) and also compares the count of
instances of each cell in the top cell; it passes only if every XOR is empty. On the release 1.1 layout its base and
eco GDS files (the ECO copied the base unchanged) gave an empty XOR on all 15 base layers that hold shapes, in 51 s;
with one standard cell of the top cell moved by one site in a copy (``--move-one-cell``), it failed on eight layers
(well, fin, Gate, GCut, Nselect, Pselect, LVT, BOUNDARY).

Working builds
--------------

First working build
~~~~~~~~~~~~~~~~~~~

In this checkout from commit 4cf8681 (the spares' flow), with ``build/`` under /var/cache; synthesis and the
floorplan were built again and the stages from global placement on ran with the spares. Global placement took
7 min 51 s, the tree stage 14 min 24 s.

At the tree stage (``make hold-causes`` on ``4_cts.odb``): 1,756 hold buffers, against 1,921 in release 1.1 (ports 465
against 533, scan links 139 against 100, crossings 304 against 495, SRAM inputs 823 against 762, functional 25
against 31). At global route (``5_1_grt.odb``): 2,369 against 2,399 (ports 739, scan links 211, crossings 371, SRAM
inputs 934, functional 114). The global-route stage's own judgement after its class repairs: func hold +8.6 ps,
shift hold +10.0 ps, as in release 1.1 (+10.0 and +9.2).

Two figures at global route missed what release 1.1 had at the same point, read with the same scripts on both
databases (release 1.1's from its release clone):

- ``make clock-tree-report GLOBAL_ROUTE=1``: ``core_clk`` insertion 276.5 ps and skew 94.1 ps, over the 80 ps
  limit, against 270.9 and 70.3 ps for release 1.1. The earliest sink is the same bridge flop in both
  (``u_bridge/staging[13]``, 182.3 against 200.6 ps); the latest is a spare flop, ``spare_c163_sdfh_0``.
- ``make converter-lanes`` on the global routes: every DAC lane outside the window at SS, −52.4 to −10.5 ps
  against dac_fclk with hold slack down to −20.4 ps, against −33.6 to +8.8 ps (pass) for release 1.1.

Cause of the second: the tree builder put ten spare flops, spread from x = 11.7 to 91.0 um along the die's south
strip where no logic stands, on the leaf net that clocks the DAC port flops, which the tree stage then makes the
forwarded clock's leaf (41 pins against 32 in release 1.1). The forwarding path was sized on that leaf
(``flow/forward_size.tcl`` found no pair with positive slack at the placement estimate, −0.9 ps, where release 1.1 had
+2.4 ps). Commit 96743ba keeps the DAC leaf to the port flops and the forwarding path, moving any other register to
the nearest other ``core_clk`` leaf, and puts grid clusters only where their grid cell holds logic. The first build was
routed in detail anyway, as the metal-only ECO stage's test layout, and is not a release candidate.

Metal-only ECO trial, first attempt
-----------------------------------

On the first working build's routed base layout (detailed route at 12 threads: 46 min 29 s, 0 violations, 39.4 GB
peak; final stage and GDS by ``make finish-only`` and ``make final-gds VARIANT=base``), ``make metal-eco
METAL_INPUT=base`` with ``trials/id_version/id_version.patch`` mapped the three new gates onto ``spare_c071_ao21_0``,
``spare_c071_nand2_0`` and ``spare_c157_oa21_0`` (0.6 to 1.1 um from their nets' pins), moved the two response
flops' D pins, and found all 291,263 instances unchanged. Nine nets changed. The route of those nine stopped with
DRT-1231 (a pin without an access point); the stage's fallback then routed all 118,062 signal nets again in the same
session and ended after 64 passes with 634 markers, so the stage stopped (FLW-1026) and wrote no layout. The XOR on
a real ECO, its bad-input run on a resized cell and the equivalence proof of the patched netlist
(``make metal-eco-xor-bad``, ``make trial-equiv``) could therefore not run, and failed as not run. The stage's
fallback in the same session repeats what ``flow/eco.tcl`` records for its own in-session restart after DRT-1231
(hundreds of markers on untouched wires); the next attempt must start the fallback in a new session, as
``scripts/eco_round.sh`` does, or hold the untouched nets' wires. Open.

Metal-only ECO trial, second attempt
------------------------------------

On the fourth working build's routed base layout, ``make metal-eco METAL_INPUT=base`` (commit a248086, with the
spares' neighbours freed and restarts in new sessions) mapped the patch onto ``spare_c060_ao21_0``,
``spare_c060_nand2_1`` and ``spare_c142_oa21_0`` (0.8, 0.6 and 2.2 um from their nets' pins), found all 291,625
instances unchanged, and destroyed the wires of 145 nets: the 9 changed nets and 136 signal nets over or beside the
three spares. Global routing took 36 s. The detailed router's pin access and track assignment then ran over the whole
die, and its first pass, also over the whole die (15 min at 12 threads, 39.2 GB), left 866 markers: 635 metal
spacing markers on M1 and M2, 89 shorts, 60 end-of-line keep-out markers, and the rest on cuts. The markers grew
stepwise while the pass reached 30, 60, 80 and 100% of the die, so they lie in several places, not only at the three
spares. The run was stopped in its second pass, at 694 markers, since at that rate it could not end in the session.

A second start took the 165,375 filler and decap cells out before routing and put them back after it, as the flow
itself routes before placing them. It left exactly the same 866 markers after the first pass (same counts on every
layer), so the filler cells are not the cause, and was stopped at 743 markers in its second pass. The cause is not
known yet. The markers must be read from a database written after the first pass, and the route of the changed nets
alone, with every other net held as special wiring (the DEF method in the sign-off tool's notes on closing), is the
next attempt. The XOR on a real ECO, its bad-input run and the trial's equivalence proof did not run again.

Second and third working builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second build (commit 96743ba, in a separate worktree from the first build's floorplan) placed 165 clusters (13
grid points without logic left out). Its tree stage moved 13 registers off the DAC leaf (12 spare flops and one FIFO
flop), leaving 31 pins on it, but ``flow/forward_size.tcl`` still found no forwarding pair with positive lane slack at
the placement estimate (best −2.4 ps of hold at SS). Clusters stood beside the DAC pins, where the port flops and lane
buffers are placed, so commit d518acc keeps spares 15 um away from the converter pins; ``make spares`` then bounds
the distance at 32 um. The second build was stopped in its tree stage, and the third (commit d518acc) in its tree
stage at 01:45 to leave memory for the metal-only ECO's router. No build with both fixes has reached global route.

Fourth working build
~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 2d5e2dd (both fixes, and the limits file with the block's 2.5% of static IR drop), with an
empty ``build`` linked to a folder under /var/cache, ran ``make signoff SIGNOFF_RECORD=1`` from 22:18 UTC on 29
December 2026, with nothing else heavy beside it. Stage times at 8 threads (detailed routing at 12), from the flow's
own log table:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - floorplan (``2_1``)
     - 1 min 43 s
     - 1.1 GB
   * - global placement (``3_3``)
     - 10 min 42 s
     - 2.1 GB
   * - resizing and detailed placement (``3_4``, ``3_5``)
     - 7 min 21 s
     - 1.6 GB
   * - clock tree and its repairs (``4_1``)
     - 14 min 1 s
     - 2.8 GB
   * - global route and its repairs (``5_1``)
     - 11 min 55 s
     - 3.4 GB
   * - detailed route (``5_2``)
     - 56 min 29 s
     - 39.1 GB

``make spares`` on ``3_place.odb``: 160 clusters, 1,920 cells, 207.62 um² against 15,651.34 um² of logic cells
(1.33%); utilization 52.93% with the spares and 52.49% without. The worst distance from a logic cell outside the SRAM
field to a spare of each kind is 30.1 to 31.4 um, within the 32 um that the report holds since the converter-pin
keep-out. The tree stage moved ten registers off the DAC leaf (eight spare flops and two FIFO flops), which kept 31
pins. ``flow/forward_size.tcl`` again found no forwarding pair with positive lane slack at the placement estimate:
best HB4xp67 and HB1xp67 (SLVT) at −1.9 ps of hold at SS. Detailed routing ended with 0 violations (25,807 after the first pass, 12 after the fourth, 0 after the next).

The ECO round's judgement of the routed base layout, on its extracted parasitics, one corner to a session:

.. code-block:: text

   eco: before slow func  setup WNS     10.9 ps TNS        0.0 ps, hold WNS    -21.4 ps TNS     -446.4 ps
   eco: before fast func  setup WNS      9.7 ps TNS        0.0 ps, hold WNS     -1.9 ps TNS       -7.6 ps
   eco: before slow shift setup WNS    768.4 ps TNS        0.0 ps, hold WNS      6.0 ps TNS        0.0 ps
   eco: before fast shift setup WNS    839.1 ps TNS        0.0 ps, hold WNS      5.6 ps TNS        0.0 ps

``make converter-lanes`` on the same layout and parasitics put every DAC lane outside its window at SS:

.. code-block:: text

   converter_lanes: slow worst DAC lanes: earliest -53.4 ps (dac_data[24]), latest -0.9 ps (dac_data[1]), limit 40.0 ps
   converter_lanes: slow DAC window after uncertainty -32 to +10 ps, for information: 29 of 29 lanes outside

Release 1.1's routed lanes lay between −29.6 and +8.7 ps (38.3 ps of spread); here the lanes spread over 52.5 ps. The
ADC lanes pass (−34.1 to +16.0 ps). The path reports (``report_checks -path_delay min -format full_clock_expanded``
at SS) show where the spread comes from: the DAC leaf net, 30 pins with 17.5 fF, reaches ``dac_data[24]``'s flop
4.8 ps after its buffer, ``dac_data[0]``'s 12.4 ps after it, and the forwarding buffer ``u_dac/u_forward_0`` 13.4 ps
after it. So the leaf's own wire puts 7.6 ps between lanes, and the forwarded clock leaves from its far end. With the
routed parasitics, ``flow/forward_lanes.tcl`` and ``flow/forward_size.tcl`` tried all 308 kit pairs for the
forwarding path: the best (BUFx4 and HB2xp67, SLVT) still spans −36.7 to +12.9 ps at SS, 49.6 ps against the 42 ps
window, so no resizing of the forwarding path on this layout can bring the lanes in. The fix must shorten the DAC
leaf: its buffer at the centre of the port flops and the forwarding buffer beside it, or the port flops packed closer
along their pins. That is the next change, judged on the tree stage's lanes with global-route parasitics before a
detailed route.

The ECO round started its repair and its route of every signal net; it and the rest of ``make signoff`` were stopped
at 00:42, 2 h 24 min into the run, since a layout with the DAC lanes outside their window cannot be released. Without
``--record``, ``runs/signoff.csv`` still holds release 1.1's record.

Sign-off then judged the routed base layout on its own (a copy of ``6_final.odb`` and ``6_final.gds`` as variant
``w4``, ``signoff run signoff/malatya_bist.toml -D variant=w4 -j 6``, 20 min): ``SIGNOFF FAIL``, 25 checks passed,
and slack, clocks and record failed (excerpt in ``runs/signoff_1_2_fourth.txt``):

.. code-block:: text

   fail   output_hold/func/SS: -0.021445 ns (at least 0), u_dac/dac_data[24]$_DFF_P_/QN to dac_data[24]; 29 of 109 endpoints miss
   fail   output_hold/func/FF: -0.001935 ns (at least 0), u_dac/dac_data[24]$_DFF_P_/QN to dac_data[24]; 7 of 109 endpoints miss
   fail   slew/func/TT: 93.259 ps (at most 60), spare_c001_sdfh_0/CLK; 10 of 11106 pins over
   pass   drop/VSS: 1.9677 % (at most 2.5), 13.8 mV at sram_column_clock_2 (201.582, 111.78)
   pass   drop/VDD: 2.2169 % (at most 2.5), 15.5 mV at capture_ram[1].u_sram/u_macro (261.08, 91.392)

The record check failed only on hold, through the DAC lanes. Against release 1.1's sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Fourth 1.2 build
   * - func setup at SS outside the DAC lanes
     - +20.0 ps
     - +25.1 ps
   * - func hold at FF outside the DAC lanes
     - +5.9 ps
     - +5.6 ps
   * - shift hold at SS, TT, FF
     - +4.7, +15.1, +5.9 ps
     - +5.6, +14.5, +5.6 ps
   * - DAC lanes, output hold at SS
     - +1.8 ps (slack of the lanes' checks)
     - −21.4 ps, 29 lanes
   * - ``core_clk`` port registers from the mean at SS
     - 40.04 ps
     - 34.9 ps
   * - clock slew at TT
     - 44.1 ps
     - 93.3 ps, 10 pins over 60 ps
   * - static IR drop, VDD and VSS
     - 2.22% and 1.96% (judged against 3%)
     - 2.22% and 1.97% (judged against 2.5%)
   * - cell area, placed cells
     - 16,066 um², 117,666
     - 16,259 um², 119,238
   * - power at TT
     - 143.7 mW
     - 144.2 mW

Commit cd7af7a centres the DAC leaf buffer on its sinks in the tree stage. On the same placement (the clone's
``3_place.odb``, tree stage and global route run again at 8 threads) the buffer moved from (75.71, 11.07) to
(67.15, 3.10) um, and ``flow/forward_size.tcl`` chose BUFx3 (LVT) and HB3xp67 (SLVT) for the forwarding path at
+2.3 ps of worst lane slack at the placement estimate (release 1.1: +2.4 ps). ``make converter-lanes GLOBAL_ROUTE=1
EXTRACT=0`` on the new ``5_1_grt.odb`` put every DAC lane inside its window at SS, if narrowly:

.. code-block:: text

   converter_lanes: slow worst DAC lanes: earliest -30.8 ps (dac_data[4]), latest 9.9 ps (dac_data[24]), limit 40.0 ps
   converter_lanes: slow DAC window after uncertainty -32 to +10 ps, for information: 0 of 29 lanes outside

Release 1.1 had −33.6 to +8.8 ps at the same point.

That layout was then routed in detail at 12 threads (51 min 49 s, 38.7 GB peak, 26,073 violations after the first
pass and 0 after the fifth). ``scripts/converter_lanes.tcl`` at SS on ``5_2_route.odb``, with its own extraction
(the final stage was not run, for lack of session time):

.. code-block:: text

   converter_lanes: slow worst DAC lanes: earliest -32.2 ps (dac_data[15]), latest 4.8 ps (dac_data[0]), limit 40.0 ps
   converter_lanes: slow DAC window after uncertainty -32 to +10 ps, for information: 1 of 29 lanes outside

The lanes moved from −53.4 to −0.9 ps to −32.2 to +4.8 ps; one lane is still 0.2 ps early, with 5.2 ps to spare on
the late side. The fast corner, the final stage, the ECO round and sign-off were not run on this layout.

The ten pins over the clock slew limit are eight spare flops (``spare_c001``, ``c002``, ``c015``, ``c029`` to
``c032`` and ``c044``) and the two ``core_clk`` reset synchronizer flops, all on leaves that reach into the sparse
south-west strip. At the tree stage the placement estimate already shows it at SS: 92.9 to 119.8 ps on
``clknet_leaf_24_core_clock_regs`` (spare flops and ``u_core_reset``), against 24 ps on an ordinary leaf. Giving the
registers more than 30 um from their leaf driver new leaf buffers of their own (a trial on ``4_cts.odb``, not in the
flow) lowered those pins to 64.9 to 80.7 ps but loaded the parent nets (130 to 163 ps at ``dfe_port_clock_1/A``), so
it was not adopted. The spare flops in clusters without functional registers nearby are the next change to judge at
the tree stage.

Fifth working build
~~~~~~~~~~~~~~~~~~~

This checkout on a new machine, with ``build`` linked to an empty folder under /var/cache, on 30 December 2026.
Synthesis, floorplan and placement ran at 8 threads with the flow of commit dc20341; the tree stage and everything
after it ran with commit a249662, which adds two changes to the tree stage:

* ``flow/leaf_split.tcl`` (sourced by ``flow/post_cts.tcl``) cuts every register leaf whose worst sink slew at SS
  exceeds 60 ps at the placement estimate in two, and gives the far half a buffer of the same master on the leaf
  buffer's input net. On this placement it added 8 leaf buffers on 6 leaves. At the estimate on ``4_1_cts.odb``, the
  worst register clock pin at SS went from 119.8 ps (``spare_c001_sdfh_0`` on ``clknet_leaf_24_core_clock_regs``,
  which clocked 32 sinks over 64 x 76 um) to 58.0 ps, and the ``core_clk`` register arrivals before repair from
  303.9–350.8 ps to 304.8–338.8 ps. The input pins of the tree buffers on the parent nets that took the new buffers
  reach about 98 ps at SS at the estimate (up to about 80 ps before); sign-off's clock slew check counts register pins.
* ``flow/forward_lanes.tcl`` times the twelve forwarding pairs of the best predicted worst lane slack again with
  ``dac_fclk`` re-created, and ``flow/forward_size.tcl`` takes the best timed pair. The pair that the prediction alone
  chose, BUFx3 (LVT) and HB3xp67 (SLVT), was predicted at +2.3 ps and timed at −0.3 ps of hold at SS. The timed
  choice is BUFx3 and HB3xp67, both SLVT: at the estimate on the finished ``4_cts.odb``, SS −28.6 to +6.4 ps (setup
  3.6 ps, hold 3.4 ps) and FF −13.5 to +4.8 ps (setup 5.2 ps, hold 18.5 ps).

  Before timing the pairs, ``flow/forward_lanes.tcl`` checks that the re-created clock gives the SDC's own figures
  on the pair as built. A copy of the script with the re-created clock's hold uncertainty at 9 ps instead of 8, run
  on ``4_1_cts.odb`` at SS (scratch run, not in the flow), stopped as it must: ``[ERROR FLW-0947] the re-created
  dac_fclk gives 29.92 ps where the SDC gives 30.92 ps``.

``make signoff NUM_CORES=8`` then ran global route (21 min 37 s), detailed route at 12 threads (99 min 40 s, 39.2 GB
peak; 26,127 violations after the first pass, 2,171, 959, 7, and 0 after the fifth) and the final stage. The ECO
round judged the routed base layout on its extracted parasitics: func setup +1.9 ps at SS and +3.1 ps at FF (the DAC
lanes), func hold +3.8 ps at SS and +4.0 ps at FF; shift setup +799.9 and +868.5 ps, shift hold +12.9 ps at SS and
+4.0 ps at FF. Func hold at FF lies under the round's floor of 5.5 ps, so the round would add hold buffers and route
every signal net again. At this machine's routing speed that would not have ended within the session, so the round
and the rest of ``make signoff`` were stopped, and the ECO variant and the project's own checks other than
``make converter-lanes`` were not run on this layout.

``make converter-lanes`` on the base layout's ``6_final.odb`` and ``6_final.spef`` (2 threads): PASS. DAC lanes at
SS −28.2 ps (``dac_data[15]``) to +8.1 ps (``dac_data[0]``), at FF −13.4 to +6.9 ps, all 29 inside −32 to +10 ps;
ADC lanes at SS −34.4 to +16.5 ps and at FF −22.8 to +7.6 ps.

Sign-off judged the routed base layout, ``signoff run signoff/malatya_bist.toml -D variant=base -j 12`` (about
37 min): ``SIGNOFF PASS malatya_bist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the
record check passed against release 1.1's ``runs/signoff.csv``. Excerpt of the slack, clocks and ir items in
``runs/signoff_1_2_fifth.txt``:

.. code-block:: text

   pass   output_setup/func/SS: 0.001862 ns (at least 0), u_dac/dac_data[0]$_DFF_P_/QN to dac_data[0]
   pass   output_hold/func/SS: 0.003775 ns (at least 0), u_dac/dac_data[15]$_DFF_P_/QN to dac_data[15]
   pass   output_hold/func/TT: 0.013326 ns (at least 0), u_dac/dac_data[15]$_DFF_P_/QN to dac_data[15]
   pass   output_hold/func/FF: 0.018617 ns (at least 0), u_dac/dac_data[15]$_DFF_P_/QN to dac_data[15]
   pass   hold/func/FF: 0.004002 ns (at least 0), u_seq/settle[9]$_DFFE_PP_/QN to spare_c081_sdfh_0/SI
   pass   slew/func/TT: 42.717 ps (at most 60), spare_c016_sdfh_0/CLK; 0 of 11106 pins over
   pass   port_skew/func/SS/core_clk: 0.032723 ns (at most 0.05), spare_c136_sdfh_0/CLK at 0.3008, mean 0.2681; 0 of 85 port registers over
   pass   drop/VSS: 1.9824 % (at most 2.5), 13.9 mV at sram_column_clock_2 (201.582, 111.78)
   pass   drop/VDD: 2.2169 % (at most 2.5), 15.5 mV at capture_ram[1].u_sram/u_macro (261.08, 91.392)

Against the fourth build's base layout: DAC output hold at SS +3.8 ps (−21.4 ps, 29 lanes), DAC output setup at SS
+1.9 ps (+10.9 ps); clock slew at TT 42.7 ps, no pin over 60 ps (93.3 ps, 10 pins); ``core_clk`` port registers
32.7 ps from the mean at SS (34.9 ps); func setup at SS outside the DAC lanes +33.8 ps (+25.1 ps); func hold at FF
+4.0 ps (+5.6 ps); cell area 16,269 um² (16,259 um²); power 144.3 mW (144.2 mW).

Open on this build: the DAC lanes' setup side at SS has 1.9 ps left, about as thin as release 1.1's +1.8 ps; func
hold at FF is +4.0 ps, under the ECO round's 5.5 ps floor, so a whole ``make signoff`` runs the round's
hold repair and a route of every signal net, whose result has not been judged; and the layout was not routed twice,
so that another machine builds the same one is not shown.

Scan inputs and the ECO floors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the fifth working build's routed base layout, the one endpoint under the ECO round's func hold floor (5.5 ps) was
a scan input: ``u_seq/settle[9]$_DFFE_PP_/QN`` through the hold buffer ``hold8198`` (BUFx2, LVT) to
``spare_c081_sdfh_0/SI`` at +4.0 ps at FF, the worst hold endpoint of both modes at FF in sign-off. The round would
have repaired it with one hold buffer and then, since a route of only the changed nets stops with DRT-1231 on this
flow's layouts (run record "Release 1.1 runs"), routed every signal net again: about 100 minutes of detailed routing
on this machine, after which the fourth release 1.1 run had ended 2.5 ps lower at FF than its input.

Two ways of raising that endpoint without a new route were tried and do not apply:

* A swap to another threshold voltage keeps every wire, since the kit's SLVT and LVT cells differ only in their
  implant layers (a scratch script compared the two LEF files: the pins and the metal obstructions of all 212 cells
  are the same). A scratch script that swaps SLVT cells on each hold path under 5.5 ps to LVT found no SLVT cell on
  this path: launch flop, hold buffer and capture flop are all LVT, and the flow's libraries hold no RVT cells.
* The capture flop is a spare cell and don't-touch (``ODB-0368`` on a trial swap), and no slower cell has BUFx2's
  outline and pins.

A scan input captures only with ``scan_en`` high, in shift mode, and the round already holds shift-mode hold to its
own floor (4 ps at either corner, chained to 12 ps). Since commit 7241403, the round's func hold repair leaves the
scan inputs to that step (``set_false_path -hold`` to every SI pin in its repair session), so that the 5.5 ps floor
applies to the other endpoints. Sign-off's checks are unchanged: it still times every scan input in both modes
against 0 ps.

Trial of the round on the fifth build's routed base layout (``scripts/eco_round.sh``'s settings at 6 threads, into
this checkout's eco variant; about 16 minutes): ``11102 scan inputs left to the shift-mode step``, ``No hold
violations found`` (``RSZ-0033``), no late clock leaf, no net near the slew limit, no stage taken off the ADC mux's
shift delay chain and no shift-mode input under 4 ps; ``0 cells added, 0 resized, 0 moved, 0 removed, 0 nets
rerouted``, and the judgement after equals the one before: func setup +1.9 ps at SS and +3.1 at FF, func hold +3.8
and +4.0 ps, shift hold +12.9 and +4.0 ps.

A first start of that trial stopped with ``extra characters after close-brace`` in the round's script, since the
script was edited while the session was still reading it (OpenROAD reads a script command by command); the second
start ran on the unchanged file. An earlier form of the change named the SI pins with escaped names and missed the
registers whose names hold brackets (``STA-0363``); commit 7241403 takes each pin by its database name.

Clean make signoff of commit 7241403
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit d53dbeb in a folder under /var/cache, on the machine of the fifth working build, on
31 December 2026. ``make final NUM_CORES=8`` built every stage from the RTL to the routed, filled base layout; the
clone was brought to commit eb071e4 before its global-route stage started and to commit 7241403 while its global-route stage ran,
which change only the ECO round's script and comments, so nothing that the stages read changed. ``make signoff
NUM_CORES=8`` then rebuilt nothing before the ECO stage (its build step took 30 s) and ran the ECO stage, sign-off
and the project's own checks.

* Repeatability: the clone's ``3_place.odb``, ``4_1_cts.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``
  and ``6_1_fill.odb`` have the same MD5 sums as the fifth working build's in this checkout's build folder
  (``5_2_route.odb`` ``e18b20fa``, ``6_1_fill.odb`` ``1f619641``). Detailed routing at 12 threads thus built the
  same layout twice from one global-route database, on one machine in two folders; another machine has not built it.
* Detailed route: 26,127 violations after the first pass, then 2,171, 959, 7 and 0, as in the fifth build; the stage
  ran from about 03:08 to 04:57 (about 109 minutes).
* ECO stage (1,582 s): ``11102 scan inputs left to the shift-mode step``, ``No hold violations found``, no other
  step acted; ``0 cells added, 0 resized, 0 moved, 0 removed, 0 nets rerouted``; judgement before and after: func
  setup +1.9 ps at SS and +3.1 ps at FF, func hold +3.8 and +4.0 ps, shift setup +799.9 and +868.5 ps, shift hold
  +12.9 and +4.0 ps. The eco variant's ``6_final.odb`` has MD5 ``e98630c4``.
* ``make converter-lanes`` on the eco layout: PASS; DAC lanes SS −28.2 to +8.1 ps, FF −13.4 to +6.9 ps, all inside
  −32 to +10 ps; ADC lanes SS −34.4 to +16.5 ps, FF −22.8 to +7.6 ps.
* ``make clock-tree-report``: PASS, ``core_clk`` insertion 314.3 ps (limit 350), skew 50.4 ps (limit 80); its bad
  input (skew limit 5 ps) failed as it must. ``make vt-share``: PASS, SLVT 12.97% of 119,003 cells. Model check,
  four-state reset, scan shift and its bad input, scan guard bad input, converter lanes' bad input: PASS.
* Sign-off, ``signoff run`` whole on the eco variant (1,755 s): ``SIGNOFF PASS malatya_bist: 28 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults`` (the clone has no locked copy for the lock check;
  ``signoff lock`` in this checkout gives LOCK PASS). ``make signoff`` ended with status 0 after 3,367 s: ``13
  passed, 0 failed``. Excerpt of the slack, clocks and ir items in ``runs/signoff_1_2_clean.txt``:

.. code-block:: text

   pass   output_setup/func/SS: 0.001862 ns (at least 0), u_dac/dac_data[0]$_DFF_P_/QN to dac_data[0]
   pass   output_hold/func/SS: 0.003775 ns (at least 0), u_dac/dac_data[15]$_DFF_P_/QN to dac_data[15]
   pass   hold/func/FF: 0.004002 ns (at least 0), u_seq/settle[9]$_DFFE_PP_/QN to spare_c081_sdfh_0/SI
   pass   hold/shift/FF: 0.004002 ns (at least 0), u_seq/settle[9]$_DFFE_PP_/QN to spare_c081_sdfh_0/SI
   pass   slew/func/TT: 42.717 ps (at most 60), spare_c016_sdfh_0/CLK; 0 of 11106 pins over
   pass   port_skew/func/SS/core_clk: 0.032723 ns (at most 0.05), spare_c136_sdfh_0/CLK at 0.3008, mean 0.2681; 0 of 85 port registers over
   pass   drop/VSS: 1.9824 % (at most 2.5), 13.9 mV at sram_column_clock_2 (201.582, 111.78)
   pass   drop/VDD: 2.2169 % (at most 2.5), 15.5 mV at capture_ram[1].u_sram/u_macro (261.08, 91.392)

The three items that failed on commit dc20341 pass on the layout that ``make signoff`` signs off: DAC output hold
at SS +3.775 ps on ``dac_data[15]`` (was −0.193 ps) and clock slew at TT 42.7 ps in func and shift mode, no pin
over 60 ps (was 93.1 ps on ten pins). Open: the DAC lanes' output setup at SS is +1.9 ps and their output hold
+3.8 ps, thin against any change in their routing; func and shift hold at FF is +4.0 ps, under release 1.1's
+5.9 ps; the layout has been built on one machine only; the record run (``runs/signoff.csv``) and the release run
with ``--release`` for 1.2 were not run.
