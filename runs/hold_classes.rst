Hold by endpoint class before detailed routing
==============================================

Both release 1.1 runs built a base layout that missed hold at FF by a few picoseconds once extracted (func −0.1 ps,
shift −4.9 ps; run record "Release 1.1 runs"), so the post-route ECO had to add cells and route again around them.
This record follows the work to meet hold before detailed routing at its cause: two working builds in this checkout
and a copy of it, the step from the global-route estimate to the extracted layout per endpoint class, two faults in
how the flow read its own parasitics, the margins set from the step, the clock estimate of the tree stage and the
thread count of detailed routing. Every figure names the database it was read from.

Endpoint classes are those of ``flow/hold_classes.tcl``: ``port`` (the path starts at an input port or ends at an
output port), ``sram`` (the endpoint is an SRAM macro pin), ``scan`` (a scan flop's SI or SE pin), ``crossing``
(launch and capture registers on different functional clock trees) and ``data`` (any other register input).
``scripts/hold_endpoints.tcl`` writes every hold endpoint under 60 ps with its class, one mode and one corner a session,
and ``scripts/hold_step.py`` compares two such tables of one layout endpoint by endpoint (``make hold-step``).

First build: scan chains in clock order
---------------------------------------

Commit 57b5197, which turns the scan reorder on (``SCAN_REORDER=1``, with the DAC port flops held, as trial 3 of run
record "Closure before detailed routing"), built in this checkout at 8 threads, with detailed routing at 12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database (MD5)
     - Time
     - Figures
   * - synthesis
     - ``1_synth.odb`` ``fe83c1c6``
     - 6 min 6 s (``1_2_yosys``)
     - as both release 1.1 runs
   * - floorplan, placement
     - ``2_floorplan.odb`` ``d1a6231b``, ``3_place.odb`` ``ef59866e``
     - 18 min (global placement 8 min 29 s)
     - as both release 1.1 runs
   * - tree stage
     - ``4_1_cts.odb`` ``26bc6fe8``
     - 14 min 12 s
     - 9,029 scan links changed; 1,336 hold buffers (trial 3: 1,336)
   * - sizing and shift-mode steps
     - ``4_cts.odb`` ``459a575a``
     - 10 min 37 s
     - shift-mode repair 607 buffers
   * - global route and shift-mode repair
     - ``5_1_grt.odb`` ``2d95b4ed``
     - 15 min 25 s
     - overflow 0; slew 132 buffers on 54 nets; func hold 21 buffers; shift-mode hold on 272 endpoints, worst +10.0
       ps after it as that session read the routes
   * - detailed route, 12 threads
     - ``5_2_route.odb`` ``0042ef9f``
     - 52 min 3 s, 39.2 GB peak
     - violations by pass 26,096, 2,115, 1,019, 23, 4, 4, 0
   * - fill
     - ``5_route.odb`` ``deab6050``
     - 
     - 

``make hold-causes`` on ``5_1_grt.odb``: 2,239 hold buffers (scan links 167, SRAM inputs 929, ports 634, crossings
427, functional 82), as trial 3; the working run of the stitch order had 3,730, and release 1.0 had 3,353 after its
ECO. The flow's final stage was not run to its end on this build: the flow scripts changed while ``make final`` ran,
and its finish step started global routing again, so it was stopped, and the analyses below read the filled,
routed ``5_route.odb``.

Global routes read back without pin access
------------------------------------------

Global routing drops the pin access points before it writes ``5_1_grt.odb`` (``flow/pre_global_route.tcl``, for
repeatability). Every later session that timed the stored routes (the shift-mode repair at global route,
``make clock-tree-report GLOBAL_ROUTE=1``) restored them without access points, and printed ``EST-0026`` ("Missing route to pin") up to its
message limit of 1,000. The global-route parasitics of ``5_1_grt.odb`` written to SPEF
(``estimate_parasitics -global_routing -spef_file``) and walked net by net from the driver:

.. list-table::
   :header-rows: 1

   * - Session
     - Load pins not reached from their driver
   * - stored routes read back as the flow read them
     - 72,775 of 301,624, on 29,333 nets
   * - the same, after ``pin_access``
     - 9 of 301,624, on 9 nets

On the core_clk tree alone, 6,980 of its 10,970 load pins were cut off, so the timer saw those nets without the wire
to the pin. At SS (``flow/flow.sdc``, no derate, slow Liberty alone), on ``5_1_grt.odb``:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean register arrival
     - Latest
     - Skew
   * - stored routes as read by the flow
     - 219.5 ps
     - 268.6 ps
     - 70.1 ps
   * - stored routes with every pin joined to its nearest route point
     - 297.3 ps
     - 345.4 ps
     - 67.4 ps
   * - routed again globally in one session with the flow's layer settings (every load reached)
     - 299.0 ps
     - 347.2 ps
     - 64.8 ps
   * - placement estimate, clock wire as M5 (the tree stage's setting)
     - 307.2 ps
     - 365.7 ps
     - 79.4 ps
   * - placement estimate, clock wire as M6
     - 294.5 ps
     - 343.7 ps
     - 72.2 ps

So the gap of about 100 ps between the tree stage's estimate and the global routes (653 against 545 ps mean
``scan_clk`` arrival in the working run) came mostly from reading the global routes without pin access, not from
the estimate. Of what remained, the tree stage's M5 estimate put the mean arrival 9.9 ps late: the trunk runs on M6
and M7 (6,209 um of global route, 12.0 ohm/um, against 19.3 ohm/um for M5). And the double-width trunk rule that the
tree stage set at its end halved the trunk's resistance for every later estimate on ``4_cts.odb`` (286.9 ps mean),
though global routing had routed the trunk at single width since the rule was narrowed. An earlier trial that
estimated the clock as M6 had been judged against the stored routes as read, and was rejected on that ground.

The same fault hid the synchronizer input ``u_fifo/u_sync_read_pointer/first_stage[0]`` from the shift-mode repair:
its net ``u_fifo/read_gray[0]`` was among those whose route could not be restored from the guides (``GRT-0304``), and
the repair held its slack at −2.2 ps from its 90th to its 270th iteration before lifting it in its last, to +18.3 ps
at FF on the routes as read and +40.5 ps with pin access. In the stitch-order working run it was left at −2.45 ps.

Commit 64b0d32 changes the flow so:

- ``flow/grt_parasitics.tcl``: every session that times stored global routes computes pin access first (the
  shift-mode repair at global route, the clock-tree, converter-lane, forward-lane and stage-timing reports, and
  ``scripts/hold_endpoints.tcl``), and the databases it writes keep no access points.
- ``flow/cts.tcl`` and every script that estimates clock wires: M6 in place of M5.
- ``flow/post_cts.tcl``: the trunk rule is double spacing at the layers' own width from the start, and global
  routing no longer narrows it.

Extracted nodes dropped by name
-------------------------------

The tree stage names six kinds of buffer and their output nets alike (``dfe_port_clock_0`` to ``_2``,
``adc_lane_clock``, ``sram_field_clock``, ``sram_column_clock_0`` to ``_3`` and the two program-bank
``u_macro_clock``). SPEF writes an instance pin and a net's internal node both as ``name:suffix``, and OpenSTA took the
internal nodes of those 11 nets for pins of the buffers: reading the extracted SPEF of ``5_route.odb`` printed
``STA-1652`` ("pin ... not found") up to its message limit of 1,000, and those clock nets lost part of their wire. With the 11
nets renamed (``_net`` appended) in a copy of ``5_route.odb`` and extracted again, ``STA-1652`` did not appear, and:

.. list-table::
   :header-rows: 1

   * - Figure (extracted ``5_route.odb``)
     - As named
     - Nets renamed
   * - core_clk at SS, ``scripts/clock_tree_report.tcl``: mean, latest, skew
     - 278.6, 322.3, 69.3 ps
     - 278.7, 322.3, 58.3 ps
   * - earliest core_clk sink at SS
     - 252.9 ps, an SRAM clock pin
     - 263.9 ps, a DFE port flop
   * - ADC lanes against their flop's clock, SS
     - −25.0 to +19.0 ps
     - −34.8 to +14.8 ps
   * - ADC lanes, FF
     - −13.8 to +7.3 ps
     - −23.3 to +7.0 ps
   * - DAC lanes, SS and FF
     - −30.1 to +8.2 ps, −14.4 to +7.6 ps
     - the same

The ECO's judgement and the extracted figures of the earlier records were read the same way, from the flow's own
extraction in OpenSTA, so they may carry the same fault on whichever of these nets existed then; that was not
measured. Sign-off's own figures were not examined for it. Commit
447efc1 renames every net that shares its name with an instance in ``flow/pre_global_route.tcl``, before global
routing.

Step by class
-------------

From the global routes of ``5_1_grt.odb`` read with pin access to the extracted ``5_route.odb`` with the nets
renamed, per endpoint, for the endpoints that the global routes put within 20 ps of their worst (``scripts/hold_step.py``;
"data" and "capture" are the mean changes of data arrival, launching clock included, and of the capturing clock):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Class
     - Endpoints
     - Worst step
     - 5th percentile
     - Median
     - Data, capture
     - Worst extracted
   * - func FF
     - port
     - 35
     - −14.5 ps
     - −11.5 ps
     - −1.3 ps
     - −19.1, −18.3 ps
     - +7.3 ps
   * - func FF
     - sram
     - 188
     - −7.9 ps
     - −6.6 ps
     - −0.7 ps
     - −16.2, −15.5 ps
     - +13.1 ps
   * - func FF
     - scan
     - 7,572
     - −9.9 ps
     - −2.2 ps
     - −0.9 ps
     - −14.7, −14.8 ps
     - +7.2 ps
   * - func FF
     - data
     - 717
     - −12.9 ps
     - −9.2 ps
     - −1.6 ps
     - −14.5, −12.4 ps
     - +6.0 ps
   * - shift FF
     - port
     - 20
     - −10.7 ps
     - −9.9 ps
     - +1.2 ps
     - −56.6, −54.7 ps
     - −10.1 ps
   * - shift FF
     - sram
     - 5
     - +1.3 ps
     - +1.3 ps
     - +3.2 ps
     - −49.6, −56.5 ps
     - +13.1 ps
   * - shift FF
     - scan
     - 379
     - −4.4 ps
     - −1.7 ps
     - −0.5 ps
     - −48.0, −52.2 ps
     - +7.2 ps
   * - shift FF
     - crossing
     - 56
     - −2.4 ps
     - −0.2 ps
     - +7.1 ps
     - −43.2, −54.7 ps
     - +5.2 ps
   * - shift FF
     - data
     - 35
     - −6.1 ps
     - −5.9 ps
     - −0.3 ps
     - −50.4, −53.2 ps
     - +6.0 ps
   * - shift SS
     - port
     - 1
     - −10.7 ps
     - 
     - 
     - −101.1, −89.7 ps
     - −13.7 ps

In func mode at SS only the DAC lanes came within 20 ps of the worst (+1.9 to +5.8 ps extracted); the lanes are kept
out of hold repair and judged by ``make forward-lanes``, ``make converter-lanes`` and sign-off. The large mean
changes in shift mode are the ``scan_clk`` arrivals, which move the port budgets with them; the slack moves by the
difference.

The extracted layout's misses were all shift-mode ports: the scan input of chain 12's first flop
(``u_bridge/capture_target[0]``, from ``scan_in[12]``) at −10.1 ps at FF and −13.7 ps at SS, and the SE pins of
``u_regs/memory_write_data[19]`` and ``[21]`` at −8.6 and −9.8 ps at FF. The global routes read with pin access had
already shown them short (+0.65 ps at FF and −3.1 ps at SS on the scan input, −4.4 ps on the SE pin); the shift-mode
repair had read the routes without it and left them. In func mode the worst extracted endpoint outside the DAC lanes
was +6.0 ps at FF (``u_fifo/storage[8][27]``, from ADC lane flop 27).

Compared against the stored routes as the flow had read them, the same steps spread far wider (func FF data down to
−23.2 ps, with the ADC lane flops' clock net among the dropped ones), and against the extraction with the nets as
named, the paths launched by the ADC lane flops lost about 18 ps more than the others. A margin set from either
would have answered the faults in reading, not the layout.

Margins
-------

``flow/hold_margins.mk`` (commit a96ba85) takes, for each endpoint that the extracted layout put under 6 ps (func)
or 5 ps (shift), the margin that would have kept it there, and raises a class only where its endpoints share the
step:

.. list-table::
   :header-rows: 1

   * - Mode
     - Class margins at global route
     - Why
   * - func
     - 10 ps for every class (the flow's stage)
     - every class came out at +6.0 ps or more; the worst single steps (12.9 ps on a FIFO storage flop input, 9.9 ps
       on a scan input) would have raised 2,657 scan endpoints under 20 ps at FF for one
   * - shift
     - ports 16 ps, the rest 10 ps
     - the scan input of chain 12's first flop lost 10.7 ps

The post-route ECO stays, and now edits only what falls under the release floors: func hold under 6 ps (repaired to
6 ps) and shift-mode hold under 4 ps (chained to 12 ps), in place of every endpoint under the flow's 10 ps.

Detailed router threads
-----------------------

The first build's detailed route ran at 12 threads on ``5_1_grt.odb``: 52 min 3 s, 1,048% CPU on average, with a
39.2 GB peak of the router (40.6 GB used on the machine with the other sessions then running, of 47.2 GB). The
stitch-order working run had routed at 8 threads in 59 min 29 s with 38.6 GB. The peak leaves more than 5 GB free, so
commit 7b4d50c pins detailed routing at 12 threads (``ROUTE_CORES``). Whether the layout repeats at 12 threads is to
be shown by routing one global-route database twice.

Second build: the fixes and the class margins
---------------------------------------------

Commit a96ba85 in a separate clone, from the first build's placement (``3_place.odb`` ``ef59866e``, copied), at 8
threads with detailed routing at 12. Its tree stage ran beside the first build's detailed route, so its times are
long; its scripts are those of the flow after commit 7b4d50c but for comments.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database (MD5)
     - Time
     - Figures
   * - tree stage (clock wire as M6, trunk rule narrow)
     - ``4_1_cts.odb`` ``ecd1dc35``
     - 19 min 2 s, beside another route
     - 9,019 scan links changed; 1,211 hold buffers
   * - sizing and shift-mode steps
     - ``4_cts.odb`` ``f3b1fb89``
     - 12 min 44 s
     - shift-mode repair 710 buffers; ADC lane flops 81.3 ps before the mean ``scan_clk`` arrival at SS
   * - global route, class repair
     - ``5_1_grt.odb`` ``2722c4b1``
     - 18 min 13 s
     - 11 nets renamed; slew 125 buffers on 54 nets; func hold 131 buffers (101 endpoints); shift mode: 57
       endpoints under 10 ps (worst −11.0 ps), then 27 ports under 16 ps, worst +10.0 ps after
   * - detailed route, 12 threads
     - 
     - 53 min 9 s, 39.6 GB peak
     - violations by pass 25,825, 2,096, 1,013, 5, 5, 0

Judged at global route (stored routes with pin access, one corner a session):

.. list-table::
   :header-rows: 1

   * - Figure
     - Second build, ``5_1_grt.odb``
   * - func setup at SS
     - core_clk +8.6 ps (``dfe_tx_data[25]`` through 12 hold buffers), adc_fclk +76.1, hclk +94.0, DAC lanes +1.2
   * - func hold at FF
     - core_clk +10.0, adc_fclk +10.7, hclk +13.9, dac_fclk +18.1 ps
   * - shift hold
     - worst +10.0 ps at FF; +11.8 ps at SS (``u_fifo/u_sync_read_pointer/first_stage[0]``, now lifted)
   * - core_clk at SS
     - mean 296.9 ps, insertion 341.6 ps, skew 60.7 ps; 6 leaves 40.2 to 44.7 ps after the mean
   * - converter lanes
     - ADC −37.6 to +17.9 ps at SS, −25.4 to +8.8 ps at FF; DAC −29.4 to +8.8 ps at SS, −13.9 to +7.0 ps at FF
   * - hold buffers (``make hold-causes``)
     - 2,183: scan links 119, SRAM inputs 871, ports 587, crossings 571, functional 35 (first build 2,239)

The ECO's judgement of the extracted base layout (``6_1_fill.odb``, nets renamed, one corner a session):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Hold TNS
   * - func SS
     - +1.8 ps (DAC lanes)
     - +1.9 ps
     - 0
   * - func FF
     - +2.4 ps
     - +1.7 ps
     - 0
   * - shift SS
     - +774.6 ps
     - −16.6 ps
     - −301.9 ps
   * - shift FF
     - +844.0 ps
     - +1.7 ps
     - 0

Step from the global routes (with pin access) to that extraction, as above:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Class
     - Endpoints
     - Worst step
     - Median
     - Data, capture
     - Worst extracted
   * - func FF
     - sram
     - 432
     - −10.4 ps
     - −0.8 ps
     - −17.2, −17.0 ps
     - +1.7 ps
   * - func FF
     - scan
     - 7,606
     - −13.4 ps
     - −0.9 ps
     - −15.3, −15.4 ps
     - +4.8 ps
   * - func FF
     - data
     - 759
     - −13.6 ps
     - −2.1 ps
     - −15.2, −12.5 ps
     - +5.3 ps
   * - shift SS
     - port
     - 41
     - −38.5 ps
     - −31.4 ps
     - −89.1, −58.2 ps
     - −16.6 ps
   * - shift SS
     - crossing
     - 5
     - −29.3 ps
     - +4.7 ps
     - −79.8, −81.8 ps
     - −14.2 ps
   * - shift FF
     - port
     - 47
     - −20.2 ps
     - +1.3 ps
     - −50.8, −47.9 ps
     - +6.4 ps

The shift-mode misses at SS are 38 AHB inputs into the ``hclk`` registers of ``u_ahb`` (``hwdata``, ``haddr`` and the
control inputs) and the ``u_ahb/u_sync_ready`` synchronizer. The port budgets count from the mean ``scan_clk``
arrival over every register, which fell 89 ps from the global routes to the extraction, while the ``hclk`` registers'
clock fell 58 ps; the first build had the same inputs at +21.3 ps or more, with more hold buffers on them from a
repair that had read the routes without pin access. Why the global routes put the mean ``scan_clk`` arrival so much
later than extraction does was not found; a single class margin for ports would have to be about 45 ps to cover it.
In func mode the steps are close to the first build's, and a few SRAM, scan and data inputs came out under 6 ps
(worst +1.7 ps); the ECO repairs those.

The ECO round on the second build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/signoff.sh`` in the clone (``make final`` up to date, then ``make eco``, then ``signoff run`` whole without
``--release``), with the ECO's floors of commit 64b0d32. The round drove no clock leaf, split no net and took no
stage off the ADC mux's delay chain (ADC lane flops 27.4 ps before the mean ``scan_clk`` arrival at SS, 42.1 ps at
FF). It chained the 47 shift-mode inputs under 4 ps at SS, repaired func hold under 6 ps, and added 81 cells; it
freed the wires of 1,515 more nets that cross the changed cells, 1,649 in all.

- Start 0: detailed-route passes of 1,971 and 673 violations, then ``DRT-1231`` in the third pass on
  ``u_bridge/memory_read_data[0]$_DFFE_PP_/SE``, a pin of a cell that the round had not changed, 45 min 33 s into the
  round, with at most 42.4 GB in use on the machine. ``flow/eco.tcl`` wrote the pin to its list and ended with status 3.
- Start 1: ``scripts/eco_round.sh`` started the round again in a new session, with the input's parasitics given and
  the input not judged again; it made the same 81 cells, freed the nets around the listed pin's cell as well (1,827
  nets in all) and began routing at 08:12 UTC. Its passes left 2,188 and 683 violations, and the third stopped with ``DRT-1231`` on
  another untouched cell's pin, ``u_tones/u_tone1_rotate_b/rotation_stage[2].angle_path.stage_residual[20]$_DFF_P_/D``,
  so the restart mechanism worked as written but freeing each found pin's surroundings did not converge in two starts.
- Start 2 (the last before the fall-back that routes every signal net again) was about to begin when the session landed.

This is the first time that the new-session restart ran on a real layout. The session had to land as start 2 began, so the round's markers, the ECO's judgement of its result and the sign-off verdict are not
known, and no figure of a routed ECO layout of this build is recorded.

Margins and ECO routing for the release run
-------------------------------------------

Commit 0bdaf4d sets the margins from both builds' steps and changes the ECO's routing:

.. list-table::
   :header-rows: 1

   * - Mode
     - Class margins at global route
     - Why
   * - shift
     - ``hclk_entry`` 48 ps, ports 16 ps, the rest 10 ps
     - ``hclk_entry`` is a new class of ``flow/hold_classes.tcl``: an endpoint on a register of the ``hclk`` tree
       whose path starts at an input port or on another tree. On the second build these lost up to 38.5 ps at SS
       (median 31.4 ps), since their budgets count from the mean ``scan_clk`` arrival, which fell 31 ps more than
       their own clock; 38.5 ps of step above the ECO's 4 ps floor, and some room, is 48 ps. The other ports keep
       16 ps: a single margin for every port would have put some 30 ps more of hold buffers on the DFE inputs, whose
       func setup at SS was +8.6 ps at global route through 12 hold buffers.
   * - func
     - SRAM inputs 17 ps, register inputs (``data``) 14 ps, the rest 10 ps
     - SRAM inputs lost up to 10.4 ps at FF on the second build (+1.7 ps extracted), register inputs up to 13.6 ps
       (+5.3 and +6.0 ps extracted on the two builds). Scan inputs stay at 10 ps (worst step 13.4 ps, extracted +4.8
       and +7.2 ps): a higher margin would lift thousands of chain links for a few.

The cause of the ``scan_clk`` step was not found, so the 48 ps margin answers a measured step, not its cause.

Where the ECO edits, it now routes every signal net again from its guides (``ECO_REROUTE=all``), keeping the
unchanged clock and don't-touch nets, as release 1.0 did. The round that routes only the changed nets and their
neighbours stopped with ``DRT-1231`` on an untouched pin on every layout of the 1.1 flow that it was run on: in the
first release 1.1 run, in that run's marker retry, and in both new-session starts on the second build, each time in
the router's third pass, some 45 minutes in (run record "Release 1.1 runs" and above). In a session of six hours a
start that fails costs about as much as the full route it tries to spare. A base
layout above the ECO's floors is still copied unchanged, with nothing routed again.

What is left
------------

- The base layout still needs post-route edits: func hold came out under 6 ps at FF on a few SRAM, scan and data
  inputs (worst +1.7 ps), and 38 AHB inputs and one synchronizer missed shift-mode hold at SS by up to 16.6 ps,
  from a step of the mean ``scan_clk`` arrival whose cause is not found.
- The step measurements of both builds rest on one global-route database each; the margins were set on the first.
- Hold buffers: 1,921 after the tree stage and 2,183 at global route on the second build, against 3,353 in release
  1.0 after its ECO and 3,730 at global route in the stitch-order working run; not halved.
- core_clk: on the second build's ``4_cts.odb`` (M6 estimate) the mean register arrival was 291.7 ps, insertion
  334.2 ps and skew 62.7 ps at SS, against 296.9, 341.6 and 60.7 ps on its global routes with pin access; the DFE port
  leaf ``dfe_port_clock_1`` had a register 42.0 ps after the mean at the estimate. The port-register offsets of
  sign-off were not measured on either build.
- Whether detailed routing repeats at 12 threads is not shown.
