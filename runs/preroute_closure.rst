Closure before detailed routing
===============================

Release 1.0 closed timing after detailed routing: its ECO stage drove late clock leaves from one level up, split
nets near the slew limit, put delay chains ahead of shift-mode hold misses and repaired func hold, and routed every
signal net again, twice, in about 1 h 25 min a round. This record follows the flow changes that move those repairs
ahead of detailed routing, each at its cause, and the one run of the base flow variant that built them, in this
checkout at 8 threads (the "working run" below). Every figure names the database it was read from. The release
1.0 figures are those of run record "Release 1.0", and "tree of release 1.0" means the tree stage built by the
release 1.0 scripts from the same placement with the order fix of run record "Repeatability of global routing",
section The tree stage on a second machine (``4_1_cts.odb`` ``3fd4848a``).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Cause it removes
   * - Tree nets ordered by name
     - ``flow/post_cts.tcl``, ``flow/adc_branch.tcl`` (commit 251eaaf)
     - the tree stage followed the heap's addresses and differed on a second machine
   * - DFE port flops on three leaf buffers of their own, joined at the level nearest the median arrival
     - ``flow/post_cts.tcl`` (commit 9afdd38)
     - the 58 DFE port flops sat on the late north leaves, about 70 ps after the mean at FF, and took 9 to 12 hold
       buffers a lane, which left the thinnest func setup margin on the same paths
   * - ``scan_en`` timed from the mean ``core_clk`` arrival in the flow's constraints
     - ``flow/flow.sdc`` (commit 9afdd38)
     - timed from the clock source, the enable reached the flops about 200 ps before their clock at FF, and repair
       strung 13 to 19 hold buffers (about 650 ps at SS) ahead of every SE pin
   * - Non-leaf clock nets on M6 and M7 in global routing
     - ``flow/pre_global_route.tcl`` (commit 9afdd38)
     - the level-one net to the north leaves ran on M4 to M6 with 97 vias and 52 ps of wire delay at SS
   * - Slew repaired to 85% of the limit at global route
     - ``flow/pre_global_route.tcl`` (commit 9afdd38)
     - nets that the release 1.0 ECO split after routing (``net7303``), and a worst data slew within 1% to 4% of the
       limit
   * - Shift constraints that time every scan flop in OpenSTA
     - ``constraints/shift.sdc`` (commit c0d2116)
     - with ``scan_en`` held at 1, OpenSTA clocked 1,271 of 10,942 scan flops, so the flow's shift-mode repair left
       the registers behind the clock gates to the post-route ECO
   * - Shift-mode hold repaired on the global routes, at SS and FF
     - ``make grt``, ``flow/shift_hold.tcl`` (commit 9afdd38)
     - the release 1.0 ECO chained 145 shift-mode hold misses after routing
   * - ADC lane flops kept at least 15 ps before the mean ``scan_clk`` arrival in shift mode, by taking stages off
       the ADC mux's shift delay chain
     - ``flow/test_clocks.tcl``
     - the shift constraints count port budgets from the mean over every register, which lies earlier than the
       mean over the ungated registers that the release 1.0 constraints counted from, and the matched,
       don't-touch ADC lanes cannot take hold buffers

A first answer to the ADC lanes left the shift-mode hold check out from the ADC pins to the lane flops' data inputs,
which a lane flop does not sample while ``scan_en`` is 1. ``signoff run --early`` on the global-route database failed
its constrained check on it ("29 ports are timed against a clock for setup, with hold cut"): a clocked port keeps its
hold check. The exception was taken out again, and the lanes are to meet hold at the cause.

Tree stage
----------

From the same ``3_place.odb`` (``ef59866e``), at 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree of release 1.0
     - Working run
   * - ``4_1_cts.odb``
     - ``3fd4848a``
     - built again with the changes above
   * - Hold buffers inserted by the tree stage's repair
     - 2,881
     - 2,646
   * - Endpoints under the hold margin before that repair
     - 6,686
     - 1,291
   * - DFE port flops' leaves at SS, placement estimate
     - on ``clknet_1_1_0_core_clock_regs``, 381 to 403 ps (median 333 ps)
     - 329 to 337 ps, each group on ``clknet_0_core_clock_regs`` (median 333.3 ps)

The DFE port leaves are read from the tree stage's log; the log of the tree of release 1.0 is the second machine's,
where the three groups' flops sat on the north level-one net.

A first try timed ``scan_en`` with 0 to 400 ps, as for the scan ports. It left 3,772 endpoints over setup in the
tree stage (the enable's paths into the ``adc_fclk`` and ``hclk`` registers, up to 127 ps short at SS), and hold repair
left endpoints unrepaired to spare them, so the delay stays at 0. That run was stopped at global route and is not
counted here.

Hold buffers by cause
~~~~~~~~~~~~~~~~~~~~~

``make hold-causes`` (SS, placement estimate on the tree-stage database, global routes on the other):

.. list-table::
   :header-rows: 1

   * - Class
     - ``4_cts.odb``, working run
     - ``5_1_grt.odb``, working run
   * - ports
     - 458 (``dfe_tx_data`` 195, ``hwdata`` 107, ``scan_in`` 75)
     - 581 (``dfe_tx_data`` 195, ``hwdata`` 173, ``scan_in`` 81)
   * - scan links
     - 1,641
     - 1,828
   * - crossings (shift mode)
     - 374 (``hclk`` to ``core_clk`` 264, ``adc_fclk`` to ``core_clk`` 108)
     - 389
   * - SRAM inputs
     - 749
     - 864
   * - functional
     - 45
     - 68
   * - total
     - 3,267 (2,646 tree stage, 621 shift-mode repair)
     - 3,730 (and 119 func hold and 344 shift hold at global route)

The release record's own tree (``4_1_cts.odb`` ``23745b53``) had 2,847 hold buffers from its tree stage; ``make
hold-causes`` on a tree-stage database built from it (MD5 ``dafa5384``) sorted those 2,847 into scan links 1,659, SRAM
inputs 746, ports 409 (``dfe_tx_data`` 287, and the ``scan_en`` chain) and functional 33. The ``scan_en`` chain is gone and ``dfe_tx_data`` fell from 287 to 195
buffers, but the total is not halved: the shift constraints now time the registers behind the clock gates, so the
tree stage's shift-mode repair adds 621 buffers where it added 131, and the crossings between the ``hclk``,
``adc_fclk`` and ``core_clk`` trees, which are one clock in shift mode, take 374. The scan links, 1,641 buffers, are the
largest class; the chains are stitched by place after global placement, before the tree, and a link that joins two
leaves inherits their skew.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Working run
   * - Overflow
     - 0, after congestion iterations; 716,792 um of global route
   * - Trunk
     - 168 non-leaf clock nets on M6 and M7; the router took the double-spacing rule off 4 of them to relieve
       congestion
   * - Slew repair at 85% of the limit
     - 42 buffers on 20 nets
   * - Func hold repair, 10 ps margin
     - 119 buffers
   * - Shift-mode hold repair, 10 ps margin, SS and FF
     - 344 buffers; worst from -68.2 ps to -2.45 ps (``u_fifo/u_sync_read_pointer/first_stage[0]``, a synchronizer's
       first stage)
   * - core_clk at SS, placement estimate (``4_cts.odb``)
     - insertion 334.7 ps, skew 70.4 ps, 5 leaves with a register more than 40 ps after the mean (at most 47.8 ps)
   * - core_clk at SS, global routes (``5_1_grt.odb``)
     - insertion 269.2 ps, skew 70.6 ps, 3 leaves more than 40 ps after the mean (at most 49.6 ps); the DFE port
       flops 21 ps before the mean

The shift-mode repair at global route was first run with a 20 ps margin. It inserted 3,211 buffers (counted by name
in the database; the tool's summary line said 213) and was undone; the run continued with 10 ps, the flow's own
hold margin, and leaves the rest to the post-route ECO. A 25 ps func hold margin at global route was also tried
first: 6,559 endpoints fell under it, most of them at the 10 ps that the tree stage had repaired them to, and the
repair stopped with RSZ-3009 on a don't-touch DAC lane. The stage keeps the flow's 10 ps, and hold repair is kept
off the DAC lanes there.

Clock estimate before and after global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage and its steps (DFE port leaves, SRAM branches, the shift clock balance of ``flow/test_clocks.tcl``,
``flow/clock_trim.tcl``) judge arrivals with the placement estimate, clock wire as M5. On the global routes the trunk
is on M6 and M7, and the arrivals moved a long way: in shift mode at SS the mean ``scan_clk`` arrival over every
register went from 653.1 ps (``4_cts.odb``) to 545.0 ps (``5_1_grt.odb``), and the ADC lane flops from 41 ps ahead of
it to 32 ps after it. A separate build from the same placement, in a copy of the checkout, estimated every clock wire
as M6 instead: its tree differed (2,328 hold buffers, registers 289 to 373 ps at SS), but the gap stayed (650.2 ps at
the placement estimate, 542.1 ps on the global routes), and on its global routes all three DFE port leaves came out
43 to 56 ps after the mean, so it was not taken. A step that moved late leaves again on the global-route parasitics
(``flow/clock_trim.tcl`` with global routing) was also tried on a copy of ``5_1_grt.odb``: it ran 15 minutes and left
the latest sink later than before, and was not taken either.

Every global-route figure in this section was read from stored routes restored without pin access points, which
left about a quarter of the load pins unconnected; with access computed first, the gap shrank to about 10 ps and
the M6 estimate came within 3 ps of the routes (run record "Hold by endpoint class before detailed routing").

Detailed route
--------------

``make route`` at 8 threads on the working run's ``5_1_grt.odb`` (3,730 hold buffers, shift-mode repair at 10 ps):
59 min 29 s, 38.6 GB peak. Router violations by pass: 26,184, 2,205, 913, 8, 2, 2, 0. Release 1.0's base route took
1 h 24 min (26,354 ... 0 in seven passes).

The extracted routed layout before the ECO, as the ECO round judged it (one corner a session, ``flow/flow.sdc`` for
func, so the DAC lanes are in func setup):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func, SS
     - +1.8
     - +2.0
     - 0
   * - func, FF
     - +2.4
     - -2.4
     - -4.0
   * - shift, SS
     - +780.6
     - +5.9
     - 0
   * - shift, FF
     - +852.0
     - -10.9
     - -28.2

On the extracted layout the ADC lane flops lay 35.4 ps (SS) and 50.2 ps (FF) ahead of the mean ``scan_clk`` arrival,
where the global routes had put them 32 ps after it at SS: the global-route estimate of the scan clock's branch to
the ADC mux was the pessimistic one here.

Post-route ECO
--------------

One round of ``flow/eco.tcl`` at 12 threads on the working run's ``6_1_fill.odb`` and its extracted parasitics. It
found 13 shift-mode misses under 3 ps at FF (none at SS), chained them with 23 buffers, and repaired func hold with 65
buffers (135 endpoints under the 10 ps margin); no clock leaf was more than 60 ps late, no net was near the slew
limit, and the ADC lane flops were ahead of the mean, so nothing else changed. 88 cells were added.

Routing only what the round changed, attempt by attempt:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed again
     - Result
   * - 1: the 162 nets whose pins changed, and the 2,236 nets whose M1 to M3 wires cross a changed cell grown by
       1 um (``ECO_REROUTE=near``)
     - 2,398 of 119,849
     - passes of 11 min: 3,963 markers, then 817; the third pass stopped after 2 min 27 s with DRT-1231 ("pin
       ``u_tones/u_tone1_rotate_b/rotation_stage[4].micro_rotation[0].x_pair[29]$_DFF_P_/D`` does not have access
       point") on a cell that the round had not touched; 30 min 57 s in all, 42.7 GB peak
   * - 2: as 1, and every signal net on a cell that overlaps a changed cell grown by 1 um
     - 2,785 of 119,849 (3,244 cells overlap the grown boxes; 408 more nets)
     - seven passes, 4,127, 832, 699, 4, 1, 1, 0 markers, in 33 min 56 s; no retry was needed; 0 nets over the
       antenna rules; the 118 don't-touch cells unchanged and none of the 89 don't-touch nets rewired; the whole
       round 43 min 3 s with 42.7 GB peak, with the input's parasitics given (the first attempt's extraction) and
       the input not judged again

The round's judgement of its result (extracted again, one corner a session, ``flow/flow.sdc`` for func):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS before (ps)
     - Hold WNS after (ps)
   * - func, SS
     - +1.8
     - +2.0
     - +2.0
   * - func, FF
     - +2.4
     - -2.4
     - +8.5
   * - shift, SS
     - +780.5
     - +5.9
     - +17.7
   * - shift, FF
     - +852.1
     - -10.9
     - +8.3

Release 1.0's ECO, by comparison, added 506 cells in its first round and 4 in its second and routed every signal net
again in each, 1 h 24 min and 1 h 22 min.

Sign-off of the working run
---------------------------

``signoff run signoff/malatya_bist.toml -D variant=eco -j 12`` on the working run's eco layout (``6_final.odb`` and
``6_final.gds`` after the ECO, the flow's final report and GDS steps), with ``--record`` and without ``--release``,
from this checkout: ``SIGNOFF PASS malatya_bist: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` (the record was written, not compared; the committed ``runs/signoff.csv`` stays release 1.0's). The
project's own checks ran beside it on the same database and the flow's SPEF, and all passed: scan shift and its bad
run, per-lane table and its bad runs, clock-tree report and its bad run, SLVT share, shift-mode endpoints, hold
causes, four-state reset and model self-check. It is not a release run: the tree stage and global route were built
before commit 17fe958 (see the runs table), and the ECO's route was the second attempt above.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.0
     - Working run
   * - func setup, SS / TT / FF (ps)
     - +9.2 / +111.0 / +163.6
     - +62.7 (``dfe_tx_data[1]``) / +147.1 / +190.5
   * - DAC output setup, SS / TT / FF (ps)
     - +1.3 / +2.2 / +2.1
     - +1.8 / +2.6 / +2.4
   * - func hold, SS / TT / FF (ps)
     - +22.2 / +10.9 / +5.5
     - +29.6 / +17.5 / +8.5
   * - DAC output hold, SS / TT / FF (ps)
     - +2.4 / +12.4 / +17.9
     - +2.0 / +12.1 / +17.7
   * - shift hold, SS / TT / FF (ps)
     - +3.8 / +9.5 / +5.5
     - +17.7 / +17.5 / +8.3
   * - shift output hold, SS / TT / FF (ps)
     - +109.6 / +82.6 / +59.7
     - +89.6 / +65.3 / +51.5
   * - TNS, every mode and corner
     - 0
     - 0
   * - core_clk port registers from the mean, SS / TT / FF (ps)
     - 29.9 / 30.5 / 31.8
     - 43.8 / 41.4 / 41.1 (``u_bridge/staging[25]``; limit 50)
   * - core_clk insertion and skew at SS (``make clock-tree-report``, ps)
     - 319.6, 51.8
     - 323.0, 62.4
   * - clock-pin slew at TT (ps)
     - 55.8
     - 44.3
   * - worst data slew at SS (ns, limit 0.32)
     - 0.3088
     - 0.3179 (``y_pair[34]/SI`` in bin 0)
   * - IR drop, VSS / VDD
     - 2.00% / 2.22%
     - 1.96% / 2.22%
   * - power at TT on the workload (mW)
     - 143.9
     - 144.0
   * - router violations; opens; shorts
     - 0; 0; 0
     - 0; 0 of 119,937; 0
   * - wire, vias
     - 534,445 um, 1,109,983
     - 535,960 um, 1,109,017
   * - placed instances (sign-off); logic cells, utilization, SLVT share (``make vt-share``)
     - 118,868; 118,823, 53.54%, 12.96%
     - 118,995; 118,950, 53.56%, 12.94%
   * - hold buffers (``make hold-causes`` on the final database)
     - 2,847 + 131 + 225 + 506 added by stage
     - 3,818: scan 1,864, SRAM inputs 864, ports 588, crossings 389, functional 113
   * - ADC lanes at SS; DAC lanes at SS (``make converter-lanes``, ps)
     - -31.5..+17.4; -29.6..+8.7
     - -33.6..+16.6; -30.0..+8.2
   * - shift-mode timed hold endpoints in OpenSTA (``make shift-endpoints``)
     - not counted (1,271 of 10,942 scan flops clocked with the release 1.0 constraints)
     - 33,962 at SS and at FF, every one of the 10,942 scan flops clocked
   * - detailed route; ECO
     - 1 h 24 min; two rounds of 1 h 24 min and 1 h 22 min
     - 59 min 29 s; one round of 43 min 3 s

What this run leaves open: the core_clk port registers' offset rose from 31.8 to 43.8 ps (the ``u_bridge`` staging
flops), the worst data slew did not move away from the limit (0.3179 ns on a scan input in bin 0, the same figure
the second machine's release 1.0 build reached), the hold buffers did not halve, and the DAC output margins stay near
2 ps. The thread counts were 8 for the base flow and 12 for the ECO; the whole from a clean checkout was not run.

After the working run
---------------------

One change followed the working run, and another was tried in trial builds and left off in the flow.

Slew margin at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The working run's worst data slew, 0.3179 ns at SS, is on the scan input of chain 11's first flop
(``bin[0].u_bin/u_rotate_b/rotation_stage[1].micro_rotation[0].y_pair[34]$_DFF_P_/SI``), driven by the ``BUFx2`` that
``flow/test_clocks.tcl`` puts at the ``scan_in[11]`` port across 142 um. Global routing laid the net on M2 for 145 um
(its guides), and sign-off's extraction gives it 6.66 kOhm and 27.6 fF. Slew repair at global route had taken every
net to 85% of the limit (272 ps), so the step from that estimate to the extracted layout was at least 17% on this net.
Commit f59c509 repairs to 75% of the limit (``GRT_SLEW_MARGIN`` 25).

Scan chains reordered by leaf arrival (trial, off in the flow)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scan_reorder.tcl`` reorders each chain in the tree stage, once the tree is timed and before its repair: each
chain keeps its flops and its ports and takes its leaves from the latest mean arrival at SS to the earliest, so that
a link between two leaves runs from a later clock to an earlier one. It was run in trial builds in a separate copy of
the checkout, from the same ``3_place.odb`` (``ef59866e``) at 4 threads, with ``SCAN_REORDER=1``. The working run's
tree stage, the comparison, was built at 8 threads; the same copy built it again at 4 threads without the reorder and
gave the same ``4_1_cts.odb`` (``441fb3f7``), so the thread count does not enter the comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Working run (stitch order)
     - Trial 1: strict order by leaf arrival
     - Trial 2: nearest leaf within 10 ps of the latest
     - Trial 3: as 2, DAC port flops held in place
   * - Links changed
     - 
     - 3,865
     - 9,074
     - 9,029
   * - Endpoints under the hold margin before the tree stage's repair
     - 1,291
     - 537
     - 626
     - 629
   * - Hold buffers inserted by the tree stage's repair (tool's summary line)
     - 2,646
     - 1,197
     - 1,329
     - 1,336
   * - Placed wire after the tree stage (HPWL)
     - 466,589 um
     - 491,665 um (+5.4%)
     - 467,744 um (+0.2%)
     - 467,491 um (+0.2%)
   * - Shift-mode hold repair after the tree (tool's summary line)
     - 
     - 581
     - 606
     - 607
   * - Hold buffers in ``4_cts.odb`` by cause (``make hold-causes``)
     - 3,267: scan links 1,641, SRAM inputs 749, ports 458, crossings 374, functional 45
     - 
     - 1,935: scan links 124, SRAM inputs 851, ports 499, crossings 409, functional 52
     - 1,943: scan links 130, SRAM inputs 851, ports 499, crossings 411, functional 52
   * - Global route
     - overflow 0, 716,792 um; slew 42 buffers on 20 nets (85% of the limit), func hold 119 buffers, shift-mode hold
       344 buffers
     - 
     - overflow 0, 716,796 um; slew repair stopped with RSZ-3006
     - overflow 0, 716,570 um; slew 132 buffers on 54 nets (75% of the limit), func hold 21 buffers (22 endpoints),
       shift-mode hold on 272 endpoints; worst shift-mode hold +10.0 ps after it
   * - Hold buffers in ``5_1_grt.odb`` by cause (``make hold-causes``)
     - 3,730: scan links 1,828, SRAM inputs 864, ports 581, crossings 389, functional 68
     - 
     - 
     - 2,239: scan links 167, SRAM inputs 929, ports 634, crossings 427, functional 82

The remaining misses after the tree stage's repair were the same in all four builds: the DAC lanes, which hold repair
cannot mend with both corners loaded (``dac_valid`` at -124.1 ps, TNS -3,547.5 ps). After the forwarding path was
sized, ``make forward-lanes``, one corner at a time, gave the DAC lanes' edges at -30.3 to +5.0 ps at SS and -14.5
to +4.2 ps at FF in trial 1, and within 0.2 ps of those in trial 2. Trial 2 stopped in global
routing's slew repair with ``RSZ-3006`` ("Failed to insert buffer before loads for net u_mixer/_0210_") after
``ODB-1211`` ("Load pin 'u_dac/dac_data\[5\]$_DFF_P_/SI' is dont_touch"): the reorder had given a don't-touch DAC
port flop a new, longer scan link. Trial 3 keeps each run of DAC port flops behind the flop that it followed in the
stitch. Trial 3 went through global routing without a stop, and its global-route database holds 2,239 hold buffers against
the working run's 3,730 (40% fewer); its scan links take 167 instead of 1,828. The SRAM-input, port and crossing
classes grew by 102, 41 and 37 buffers in trial 3's ``4_cts.odb``; they were not traced further. Trial 3 was not
routed in detail: the release run's detailed route needed the memory.

A release run from commit f59c509 was stopped in global routing when trial 2's tree stage came out, and started
again from commit f7290ff with the reorder on. That run was in its tree stage when trial 2 stopped; it was stopped
and started again from commit 38d7519, which keeps the reorder off (``SCAN_REORDER`` unset). The release
run therefore built the stitch order (run record "Release 1.1 runs"), and the reorder waits for a run through
detailed routing and sign-off.
