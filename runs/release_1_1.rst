Release 1.1 runs
================

Release 1.1 is made: the layout that a clean clone of commit fb01a63 built, with one detailed route of every signal
net, passed ``signoff run --release`` in ``make signoff SIGNOFF_RELEASE=1`` at commit d3b33fe, with the ECO stage
copying it unchanged and every own check passed (section Release run). Four release runs led there. The first two
(commits 38d7519 and b68c844) built the same base layout byte for byte on two machines, and their ECOs stopped with
DRT-1231 or for lack of time (sections First run and Second run). The third (commit 0bdaf4d) met hold with no ECO edit
but failed sign-off's rtl, equiv and gatesim checks on a fault of the scan reorder (section Third run). The fourth
(commit fb01a63) passed sign-off, but its ECO's route of every net for two hold buffers lowered hold at FF under
release 1.0's; its base layout met every bar, and commit d3b33fe sets the ECO's floor to release 1.0's func hold
(section Fourth run).

First run
---------

A clean clone of commit 38d7519 was made in a new folder beside the locked copy, with an empty ``build``, and
``make signoff SIGNOFF_RELEASE=1`` was run in it from 15:44 UTC on 27 December 2026, on the machine that had built the working
run, with nothing else heavy beside it. ``scripts/signoff.sh`` built every stage from the RTL to the GDS at 8 threads, in 1 h 48 min
9 s. The stages through the tree equal the working run's databases byte for byte, built in another folder:

.. list-table:: Base variant (MD5, first eight hex digits)
   :header-rows: 1

   * - Database
     - Working run
     - First run
   * - ``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``
     - ``fe83c1c6``, ``d1a6231b``, ``ef59866e``
     - equal
   * - ``4_1_cts.odb``, ``4_cts.odb``
     - ``441fb3f7``, ``6e82a26a``
     - equal
   * - ``5_1_grt.odb``
     - ``032dbccb`` (slew repaired to 85% of the limit)
     - ``b486113b`` (75%, commit f59c509)
   * - ``5_2_route.odb``, ``6_final.odb``
     - ``9d4e523c``, ``7eba9d80``
     - ``78d99fee``, ``d76ae7f4``

The tree stage added 2,646 hold buffers and its shift-mode repair 621. Global routing ended with no overflow and
716,792 um of wire, repaired slew on 32 nets with 66 buffers, func hold with 117 buffers and shift-mode hold on 315
endpoints, whose worst stayed at -2.45 ps on ``u_fifo/u_sync_read_pointer/first_stage[0]`` as in the working run.
Detailed routing took 50 min 21 s at a 37.8 GB peak, with router violations of 25,748, 2,322, 983, 7, 2, 2 and 0
in its seven passes.

The ECO round judged the extracted base layout as follows (one corner a session, ``flow/flow.sdc`` for func):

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
     - -0.1
     - -0.1
   * - shift, SS
     - +781.1
     - +5.8
     - 0
   * - shift, FF
     - +851.8
     - -4.9
     - -11.8

It moved no clock leaf, split no net, took no stage off the ADC mux's delay chain, chained 11 shift-mode inputs
under 3 ps at FF with 19 buffers and repaired func hold with 54, 73 cells in all. It then routed 2,157 nets again:

.. code-block:: text

   eco: freed the wires of 2023 more nets that cross the 73 changed cells
   [INFO DRT-0199]   Number of violations = 3300.
   [INFO DRT-0199]   Number of violations = 780.
   [ERROR DRT-1231] Pin u_fifo/u_sync_write_pointer/first_stage\[3\]$_DFF_P_/SE does not have access point
   === eco: FAIL (2091 s)

The flip-flop was not one that the round changed. Its cell lay beside a changed one, so the round had freed its
nets' wires, and the wires of nets further out left its ``SE`` pin without an access point. With the ECO failed,
sign-off had no eco layout to judge, and ``make signoff`` ended with exit status 2 after 2 h 23 min 17 s, with a
42.7 GB peak (the ECO's router).

The in-session restart
~~~~~~~~~~~~~~~~~~~~~~

Commit b201c8d, on 38d7519 and changing ``flow/eco.tcl`` alone (the same change is commit 637c2fc on main, taken
back by commit eb924b2), made the ECO catch DRT-1231 in its own session: it read the pin from the router's log, destroyed the wires of the 191 nets near that pin's cell (the cell grown by
2 um, and the nets of the 137 cells that overlap it) and ran the detailed router again. The clone was moved to that
commit, and ``make signoff SIGNOFF_RELEASE=1`` was run in it a second time from 18:09 UTC. Make found the base
variant up to date and went straight to the ECO, which repeated the first run line for line up to the DRT-1231. The
router's second start ran, but it settled at 662 markers from its fifth pass on and ended there after 32 min 35 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4116.
   [INFO DRT-0199]   Number of violations = 1453.
   [INFO DRT-0199]   Number of violations = 1366.
   [INFO DRT-0199]   Number of violations = 665.
   [INFO DRT-0199]   Number of violations = 662.
   eco: 4665 s  retry 1: 662 markers, freed the wires of 12409 nets around them

617 of the 662 markers are metal spacing, 610 of them on M1 and M2, and 522 of those lie between a supply rail and a
clock net that no ECO step had touched (``clknet_0_core_clock_regs``, leaf nets of the gated clocks), spread over the
whole block. Those wires were clean after the base route, and the working run's ECO ended with no marker, which
points at the router's second start in the session that the first start had aborted. The cause was not traced
further. An in-session restart of the router is therefore not taken as a remedy, and the change was taken back out
of ``flow/eco.tcl`` on main. The first marker retry freed 12,409 nets around the markers and routed them again: 15,691 and 1,531 violations in
its first two passes, and then DRT-1231 once more in its third, on
``bin[1].u_bin/u_rotate_b/rotation_stage[2].micro_rotation[0].y_carry_shifted[15]$_DFF_P_/D``, another untouched
flop beside freed nets. The ECO had freed 146 nets around that one and started the router again, about 1 h 52 min
into the round, when this record was written, and the run was left to end with the session.

What the first run left
~~~~~~~~~~~~~~~~~~~~~~~

- The base layout of the 1.1 flow rebuilds from a clean checkout, and its tree stage and placement are equal to the
  working run's from another folder. The ECO's change-only route is not robust: in the working run it needed the
  neighbouring cells' nets freed as well, here a cell one ring further out stopped it, and a wider set of freed nets
  (the marker retry) stopped on another such pin.
- A DRT-1231 must restart the router in a new session, with the wires around the pin's cell destroyed in the
  database first, or fall back to routing every signal net again. Neither is written yet.
- Release 1.0 (commit b656cec) remains the signed-off release.

Run times of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - ``make final``: synthesis to the base variant's final report and GDS, 8 threads
     - 1 h 48 min 9 s
     - 37.8 GB (detailed route, 50 min 21 s)
   * - ECO round, first invocation, to DRT-1231
     - 34 min 51 s
     - 42.7 GB (largest resident set of the run)
   * - ``make signoff SIGNOFF_RELEASE=1``, first invocation
     - 2 h 23 min 17 s
     - 42.7 GB
   * - ECO round, second invocation, to its first marker retry
     - 1 h 17 min 45 s
     - 41.9 GB (the router's own figure)
   * - ECO round, second invocation, to the stop
     - not finished; about 1 h 52 min in when last read, and then stopped
     - 

Second run
----------

A clean clone of commit b68c844 was made beside the locked copy, with an empty ``build``, and ``make signoff
SIGNOFF_RELEASE=1`` was run in it from 20:27 UTC on 27 December 2026. That commit adds to the first run's the new
ECO starts after DRT-1231 (``scripts/eco_round.sh``) and changes nothing that the base variant reads. The machine was
of the same kind (15 cores, 48 GB), but had been started anew and held none of the earlier build folders. Nothing
else heavy ran beside the build. ``make final`` took 4 h 40 min 44 s at 8 threads, against 1 h 48 min 9 s in the
first run, and its databases equal the first run's byte for byte:

.. list-table:: Base variant (MD5, first eight hex digits)
   :header-rows: 1

   * - Database
     - First run
     - Second run
   * - ``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``
     - ``fe83c1c6``, ``d1a6231b``, ``ef59866e``
     - equal
   * - ``4_1_cts.odb``, ``4_cts.odb``, ``5_1_grt.odb``
     - ``441fb3f7``, ``6e82a26a``, ``b486113b``
     - equal
   * - ``5_2_route.odb``, ``6_final.odb``
     - ``78d99fee``, ``d76ae7f4``
     - equal

Detailed routing went through the same seven passes with the same violation counts (25,748 to 0) in 2 h 34 min
40 s, at a 38.5 GB peak; the first run took 50 min 21 s. The tree stage took 27 min 34 s and its sizing and repair
steps 21 min, against 11 and 9 min. The tree stage's hold buffers by cause (``make hold-causes`` on ``4_cts.odb``,
placement estimate) are 3,267: scan links 1,641, SRAM inputs 749, ports 458, crossings 374, functional paths 45.
``make clock-tree-report`` on the same database gives 334.7 ps of insertion delay and 70.4 ps of skew at SS, and
``make shift-endpoints`` clocks all 10,942 scan flops in shift mode, with 33,962 timed hold endpoints at SS and at FF
(worst +11.2 ps at SS and +5.6 ps at FF on that estimate).

The ECO's input was therefore the first run's base layout, and the round is the same up to its route: the first
run's second invocation had repeated it line for line up to the DRT-1231. Rather than spend that start again, the
clone's ``make`` was stopped at 01:08 UTC, when its ECO had just begun. The ECO of commit c4b4046 (which also runs
the round's judging sessions side by side) was run at 12 threads in a separate checkout, from a copy of the clone's
``6_1_fill.odb`` (``e5189842``), with ``ECO_ACCESS_SEED`` naming the pin that the first run had found without an
access point. Its judgement of the input equals the first run's (func setup +1.8 / +2.4 ps and hold +2.0 / -0.1 ps
at SS / FF, shift hold +5.8 / -4.9 ps). It made the same 73 cells (11 shift-mode inputs chained with 19 buffers, 54
func hold buffers), and freed 2,214 nets beside the changed cells and the seeded pin's cell, 2,348 in all, in
8 min 39 s from the start of the round to the end of its global route:

.. code-block:: text

   eco: freeing the nets around u_fifo/u_sync_write_pointer/first_stage\[3\]$_DFF_P_/SE, which an earlier start found without an access point
   eco: freed the wires of 2214 more nets that cross the 73 changed cells
   eco:  519 s  routed the changed nets globally
   [INFO DRT-0199]   Number of violations = 3454.

The router's pin access and first pass took 37 min, with the first pass at 30 min 46 s and a peak near 41 GB. The
second pass had gone through nine tenths of its workers, with 1,258 violations at that point (the first run ended
that pass at 780), when the run was stopped for lack of time, about 1 h 20 min into the round. It had not reached the third pass, in which the first run had stopped, so the
seeded pin's fate, the markers at the end and the ECO's timing are not known. The second run leaves:

- The base layout of the 1.1 flow rebuilds byte for byte on a second machine of the same kind, every stage of it.
- On a machine this slow a release run takes about 7 h or more: 4 h 40 min for ``make final``, well over an hour
  for the ECO, and the final report, GDS and sign-off on top. That is not the under four hours aimed at.
- The ECO's restart in a new session after DRT-1231 (``scripts/eco_round.sh``) has been run only with a stub in
  place of the router. Seeded with the first run's pin, the round got past its global route and first routing pass
  without a stop.

Run times of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - synthesis (``1_2_yosys``)
     - 13 min 41 s
     - 0.5 GB
   * - global placement (``3_3_place_gp``)
     - 16 min 39 s
     - 2.2 GB
   * - tree stage (``4_1_cts``)
     - 27 min 34 s
     - 2.3 GB
   * - global route (``5_1_grt``)
     - 21 min 4 s
     - 3.5 GB
   * - detailed route (``5_2_route``)
     - 2 h 34 min 40 s
     - 38.5 GB
   * - ``make final``, in all
     - 4 h 40 min 44 s
     - 38.5 GB
   * - ECO round from commit c4b4046, seeded, to its stop in the second routing pass
     - about 1 h 20 min, not finished
     - about 41 GB (the router's own figure)

Third run
---------

A clean clone of commit 0bdaf4d, with an empty ``build`` linked to a folder under ``/var/cache``, ran ``make signoff
SIGNOFF_RELEASE=1`` from 09:36 UTC on 28 December 2026, on a machine of the same kind with nothing else heavy beside
it. This commit puts the scan chains in clock order (``SCAN_REORDER=1``), sets the global-route hold margins by
endpoint class and has the ECO route every net again only where it edits (record "Hold by endpoint class before
detailed routing"). The run ended in 2 h 44 min 42 s with a largest resident set of 39.2 GB.

.. list-table:: Base variant (MD5, first eight hex digits)
   :header-rows: 1

   * - Database
     - Third run
   * - ``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``
     - ``fe83c1c6``, ``d1a6231b``, ``ef59866e`` (equal to the first two runs)
   * - ``4_1_cts.odb``, ``4_cts.odb``
     - ``ecd1dc35``, ``f3b1fb89`` (equal to the second working build with chains in clock order)
   * - ``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.odb``
     - ``2df5d3f3``, ``72123fa4``, ``5e89bb0d``

The tree stage added 1,211 func and 710 shift-mode hold buffers; global route's repairs added 131 (flow), 76 (func
SRAM and register inputs) and 264 (shift mode: 103 at 10 ps, 15 on ports, 146 on 56 ``hclk_entry`` endpoints), 2,392
in all against release 1.0's 3,353. Detailed routing at 12 threads took 51 min 22 s with five passes (26,073, 2,044,
978, 13 and 0 violations) and a 38.3 GB peak in the router's own figure; the machine's used memory peaked at 38.8 GB
of 47 GB. The ECO judged the extracted base layout:

.. code-block:: text

   eco: before slow func  setup WNS      1.8 ps TNS        0.0 ps, hold WNS      1.9 ps TNS        0.0 ps
   eco: before fast func  setup WNS      2.4 ps TNS        0.0 ps, hold WNS      7.5 ps TNS        0.0 ps
   eco: before slow shift setup WNS    775.2 ps TNS        0.0 ps, hold WNS      6.6 ps TNS        0.0 ps
   eco: before fast shift setup WNS    844.8 ps TNS        0.0 ps, hold WNS      7.5 ps TNS        0.0 ps
   eco: 0 cells added, 0 resized, 0 moved, 0 removed, 0 nets rerouted

Nothing fell under the round's floors (func hold 6 ps at FF, shift hold 4 ps), so it edited nothing and routed
nothing again; the ``eco`` variant's ``6_final.def`` and ``6_final.v`` equal the base variant's byte for byte. Every
signal net was routed in detail once. The project's checks on the layout passed: scan shift through all 16 chains and
its bad input, the four-state reset, the converter-lane table at SS and FF, the clock-tree report (318.3 ps insertion
delay, 55.5 ps skew at SS), the SLVT share (13.09%, utilization 53.36%), each with its bad input.

The sign-off step stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``: signoff 1.6d takes ``--record`` and ``--release`` only in separate runs. A run with ``--record``
alone on the same layout (``build/signoff-record``) then failed:

.. code-block:: text

   FAIL  rtl          fail outputs: 1 of 94 outputs differ from the RTL: dfe_rx_data[10]
                      fail registers: 21 of 11140 registers' next states differ from the RTL: bin[0].u_bin.u_rotate_b...
   FAIL  gatesim      final/test=workload, mission, capture: BENCH FAIL
   SIGNOFF FAIL malatya_bist (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir

The cause is the scan reorder. At placement, the flow's repair had put one buffer on the output of the last flop of
chains 5, 11 and 15 that drove both ``scan_out`` and a functional load (for chain 5, ``wire7521`` drove ``scan_out[5]``
and the buffer ahead of ``dfe_rx_data[10]``). The reorder moved that buffer's input onto the new last flop, which cut
the functional load from its flop. The scan-shift simulation could not see it, since the chains themselves were
right. Commit fb01a63 leaves such a buffer in place and moves the port alone, and the reorder now compares the driver
of every functional pin and port before and after (530,527 pins on this placement) and stops on any change; ``make
scan-guard-bad`` shows that the comparison stops on the old edit. Every other sign-off check passed on the layout,
among them timing, DRC, LVS, routing, clocks and the macros. In the clocks check the ``core_clk`` port registers lay
39.5, 36.6 and 36.1 ps from the tree's mean at SS, TT and FF (``u_bridge/capture_target[0]`` each time; limit 50 ps,
aim 40 ps). The third run therefore gives no release.

What the three other clock trees did
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_step.tcl`` (commit fb01a63) gives each tree's mean register arrival in shift mode at SS, early, on
the third run's tree database with the placement estimate, on its global-route database with the routes'
parasitics, and on its extracted final layout:

.. list-table:: Shift mode, SS, early arrivals in ps
   :header-rows: 1

   * - Point
     - Placement estimate
     - Global routes
     - Extracted
   * - ``core_clk`` mux output / registers (10,333 pins)
     - 364.7 / 600.0
     - 335.8 / 503.9
     - 304.1 / 524.2
   * - ``adc_fclk`` mux output / registers (520)
     - 500.4 / 613.3
     - 470.3 / 557.3
     - 430.3 / 537.2
   * - ``hclk`` mux output / registers (93)
     - 557.8 / 611.8
     - 526.5 / 571.5
     - 511.5 / 564.3
   * - mean ``scan_clk`` arrival of the port budgets
     - 643.2
     - 543.1
     - 564.0

From global routes to extraction the path from ``scan_clk`` to the muxes gets faster (by 31.7 ps to the core mux,
15.0 ps to the ``hclk`` mux, whose path is mostly the shift-mode delay buffers of ``flow/test_clocks.tcl``), while the
core tree below its mux gets 52 ps slower (168.1 ps on the routes, 220.1 ps extracted). The budgets' reference moves
20.9 ps later, and the ``hclk`` registers 7.2 ps earlier: 28 ps of step, the loss that the ``hclk_entry`` class
margin of 48 ps answers. So the global routes understate the core tree's wires and overstate the long wire ahead of
the muxes; the placement estimate overstates both. Which of the routes' layer, vias or the buffers' loads is wrong
was not taken further.

Fourth run
----------

A clean clone of commit fb01a63 (the third run's flow with the scan reorder's fix and check) was made beside the
third, with an empty ``build`` linked to a folder under ``/var/cache``, and ``make signoff SIGNOFF_RECORD=1`` was run
in it from 14:53 UTC on 28 December 2026, with nothing else heavy beside it. It ended in 3 h 41 min 21 s, 13 steps
passed and none failed, with a largest resident set of 42.1 GB (the ECO's route; the machine's used memory peaked at
43.6 GB of 47 GB).

.. list-table:: Databases (MD5, first eight hex digits)
   :header-rows: 1

   * - Database
     - Fourth run
   * - ``base/3_place.odb``
     - ``ef59866e``, equal to the three earlier runs
   * - ``base/4_1_cts.odb``, ``base/4_cts.odb``, ``base/5_1_grt.odb``
     - ``2e0b688b``, ``9aad6a3a``, ``64d51b95``
   * - ``base/5_2_route.odb``, ``base/6_final.odb``, ``eco/6_final.odb``
     - ``27e6397a``, ``e1d419a9``, ``c343ccc0``

The reorder changed 9,019 links and removed 3 link buffers, and its check found all 532,451 functional pins and
ports on their drivers. Chains 5, 11 and 15 now end on the port buffers that ``flow/test_clocks.tcl`` adds.
Detailed routing at 12 threads took 43 min 23 s, seven passes from 25,983 violations to 0, at a 39.5 GB peak.

The ECO judged the extracted base layout at func setup +1.8 / +2.4 ps and hold +1.9 / +5.9 ps (SS / FF), and shift
hold +8.5 / +5.9 ps. Two func endpoints lay under its 6 ps floor at FF, so it added two hold buffers and, as set
since commit 0bdaf4d, routed every signal net again: 117,910 nets, six passes from 25,380 violations to 0, 54 min 53 s
at a 41.1 GB peak, 1 h 16 min for the round. The full route cost hold elsewhere: the round's own judgement after it
is func hold +1.9 / +3.4 ps and shift hold +8.6 / +3.4 ps at SS / FF, lower at FF than its input. Every signal net
was thus routed in detail twice, and the round left the layout worse at FF than it found it.

Sign-off of that run (``build/signoff-full``, ``--record``) gave ``SIGNOFF PASS malatya_bist: 27 passed``; the
figures that it wrote are ``runs/signoff.csv`` of commit 96345a1. The clone was then brought to that commit, which
changes no file that the flow or sign-off reads, and ``signoff run signoff/malatya_bist.toml -D variant=eco
--release`` was run on the same layout (``build/signoff-release``); its verdict is under Release verdict below. The
release step was run by hand, not by a second ``make signoff SIGNOFF_RELEASE=1``, since that would have run the ECO
round and its full route again, about 1 h 20 min, with the session's time short.

.. list-table:: Fourth run against release 1.0 (sign-off's slack, clocks and electrical checks, and the project's checks)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Fourth run
     - Bar for 1.1
   * - func setup at SS, outside the DAC lanes / DAC lanes
     - +9.2 / +1.3 ps
     - +21.0 / +1.8 ps
     - met
   * - func hold at SS / TT / FF
     - +22.2 / +10.9 / +5.5 ps
     - +1.9 (DAC lane output) / +12.0 / +3.4 ps
     - FF ≥ +5.5 ps: missed by 2.1 ps
   * - shift hold at SS / TT / FF
     - +3.8 / +9.5 / +5.5 ps
     - +5.3 / +15.0 / +3.4 ps
     - ≥ +3.8 ps at every corner: missed by 0.4 ps at FF
   * - worst data slew
     - 0.3088 ns
     - 0.2807 ns at SS
     - ≤ 0.30 ns: met
   * - ``core_clk`` port registers from the mean, SS / TT / FF
     - 29.9 / 30.5 / 31.8 ps
     - 41.2 / 38.5 / 38.1 ps
     - within 40 ps: missed by 1.2 ps at SS
   * - ``core_clk`` insertion delay and skew at SS (``make clock-tree-report``)
     - 319.6 ps, 51.8 ps
     - 319.9 ps, 56.5 ps
     - limits 350 and 80 ps
   * - converter lanes, SS (``make converter-lanes``)
     - ADC −31.5 to +17.4 ps, DAC −29.6 to +8.7 ps
     - ADC −34.4 to +14.6 ps, DAC −30.1 to +8.2 ps
     - within ±40 ps
   * - converter lanes, FF
     - ADC −20.9 to +8.5 ps, DAC −14.1 to +7.9 ps
     - ADC −23.3 to +6.9 ps, DAC −14.4 to +7.6 ps
     - within ±40 ps
   * - static IR drop, VSS / VDD
     - 2.00 / 2.22%
     - 1.96 / 2.22% at 143.7 mW
     - limit 3%
   * - SLVT share, utilization (``make vt-share``)
     - 12.96%, 53.54%
     - 13.09%, 53.36%
     - SLVT ≤ 28%
   * - scan flops clocked in shift mode in OpenSTA (``make shift-endpoints`` on ``eco/6_final.odb``, placement estimate)
     - 10,942
     - 10,942 of 10,942 at SS and FF
     - every one: met
   * - hold buffers at the tree stage / after global route / after the ECO (``make hold-causes``)
     - 3,353 in all (2,847 + 506)
     - 1,921 / 2,399 / 2,401
     - half of 3,353 (1,677): missed

By cause at the tree stage (placement estimate): ports 533, scan links 100, crossings 495, SRAM inputs 762,
functional paths 31; the second run's tree stage, with chains in stitch order, had 1,641 on scan links. After the
ECO: ports 713, scan links 120, crossings 581, SRAM inputs 933, functional paths 54. The project's own checks in the
run all passed with their bad inputs: scan shift through every chain (longest 738 flops), the scan reorder's check,
the four-state reset, the converter-lane table at SS and FF, the clock-tree report and the SLVT share.
``runs/signoff_1_1_fourth.txt`` is the excerpt of the sign-off report.

Release verdict of the fourth run's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/malatya_bist.toml -D variant=eco --release`` in the clone at commit 96345a1 gave, from 18:40 to
18:58 UTC:

.. code-block:: text

   SIGNOFF PASS malatya_bist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` and passed. The layout gives away hold margin
against release 1.0 at FF (func and shift +3.4 ps, see the table above), and its ``core_clk`` port registers lie
41.2 ps from the mean at SS, so it is not taken as release 1.1. ``signoff run ... -D variant=base --only slack`` on
the base layout of the same run (``build/signoff-base-slack``) gave every bar of the table met:

.. list-table:: Base layout before the ECO, sign-off's slack check
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func setup, outside the DAC lanes / DAC lanes
     - +20.0 / +1.8 ps
     - +120.2 / +2.6 ps
     - +175.2 / +2.4 ps
   * - func hold, registers / DAC lanes
     - +28.7 / +1.9 ps
     - +16.2 / +12.0 ps
     - +5.9 / +17.6 ps
   * - shift hold
     - +4.7 ps
     - +15.1 ps
     - +5.9 ps

Commit d3b33fe therefore sets the ECO's func floor to release 1.0's +5.5 ps at FF, under which the base layout of this
run needs no edit.

Release run
-----------

The fourth run's clone was brought to commit d3b33fe, which against fb01a63 changes only the ECO's func hold floor
(``ECO_HOLD_MARGIN`` 6 to 5.5 ps in the ``Makefile``), the records and ``scripts/signoff_excerpt.py``; ``git status``
was clean. The fourth run's ECO output and sign-off folder were kept aside, and ``make signoff SIGNOFF_RELEASE=1`` was
run in the clone from 19:00 UTC on 28 December 2026. It took 36 min 4 s with a largest resident set of 13.6 GB:

- ``make final`` rebuilt nothing but the base variant's GDS merge (19 s); every base database is the fourth run's,
  built from commit fb01a63 in that clone.
- The ECO round judged the extracted base layout as in the fourth run (func hold +5.9 ps at FF, shift hold +8.5 /
  +5.9 ps at SS / FF on its own judgement), found nothing under its floors (``RSZ-0033 No hold violations found``),
  and wrote ``0 cells added, 0 resized, 0 moved, 0 removed, 0 nets rerouted``. The ``eco`` variant's ``6_final.def``
  and ``6_final.v`` equal the base variant's byte for byte (``eco/6_final.odb`` ``b709bae6``). Every signal net of the
  release layout was routed in detail once, in the base variant's detailed route.
- Sign-off gave ``SIGNOFF PASS malatya_bist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults`` with ``--release``; the record check compared the figures with the fourth run's ``runs/signoff.csv`` and
  passed. ``runs/signoff_1_1_release.txt`` is the excerpt of its report.
- All 13 steps of ``make signoff`` passed (build, ECO, sign-off and ten own check steps). The own checks: the model self-check, the four-state reset, scan
  shift through all 16 chains and its bad input, the scan reorder's check on its bad input, the converter-lane table
  at SS and FF and its bad inputs, the clock-tree report and its bad input, and the SLVT share and its bad input.
- ``make shift-endpoints`` on ``eco/6_final.odb`` afterwards, with the placement estimate of the parasitics: 10,942
  of 10,942 scan flops clocked from ``scan_clk`` at SS and at FF.

The release layout against release 1.0's bars, from this run's sign-off report and own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - func setup at SS, outside the DAC lanes / DAC lanes
     - +9.2 / +1.3 ps
     - +20.0 / +1.8 ps
   * - func hold at FF
     - +5.5 ps
     - +5.9 ps
   * - shift hold at SS / TT / FF
     - +3.8 / +9.5 / +5.5 ps
     - +4.7 / +15.1 / +5.9 ps
   * - worst data slew
     - 0.3088 ns
     - 0.2799 ns
   * - ``core_clk`` port registers from the mean, SS / TT / FF
     - 29.9 / 30.5 / 31.8 ps
     - 40.04 / 37.3 / 37.0 ps
   * - ``core_clk`` insertion delay and skew at SS
     - 319.6 / 51.8 ps
     - 318.1 / 55.1 ps
   * - converter lanes at SS
     - ADC −31.5 to +17.4 ps, DAC −29.6 to +8.7 ps
     - ADC −34.7 to +16.5 ps, DAC −30.1 to +8.2 ps
   * - static IR drop, VSS / VDD
     - 2.00 / 2.22%
     - 1.96 / 2.22%
   * - hold buffers
     - 3,353
     - 2,399 (1,921 at the tree stage, 478 at global route, none after)

Every bar that release 1.0 set is met. Not met: the ``core_clk`` port registers are 0.04 ps over the 40 ps aimed at
(limit 50 ps); the hold buffers are 72% of release 1.0's, not half; and detailed routing at 12 threads, which peaked
at 39.5 GB of the machine's 47 GB in the fourth run, has not been run twice on one input, so its repeatability at
that count is not shown. The third and fourth runs' routes had different inputs.

Run times of the fourth run and the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - synthesis (``1_2_yosys``)
     - 5 min 23 s
     - 0.6 GB
   * - global placement (``3_3_place_gp``)
     - 7 min 9 s
     - 2.2 GB
   * - tree stage (``4_1_cts``)
     - 16 min 15 s
     - 2.9 GB
   * - global route (``5_1_grt``) with the class repairs
     - about 27 min (15:40 to 16:07)
     - 3.5 GB
   * - detailed route (``5_2_route``), 12 threads
     - 43 min 23 s
     - 39.5 GB
   * - ``make final``, in all
     - 2 h 4 min 11 s
     - 39.5 GB
   * - fourth run's ECO round, with its route of every net
     - 1 h 16 min 2 s
     - 41.1 GB (router), 43.6 GB used on the machine
   * - fourth run's sign-off with ``--record`` and own checks
     - 21 min 8 s
     - 
   * - release run: ``make signoff SIGNOFF_RELEASE=1`` at d3b33fe
     - 36 min 4 s
     - 13.6 GB
