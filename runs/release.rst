Release 1.0
===========

Release 1.0 is commit b656cec. A clean clone of that commit was made in a new folder, with an empty ``build``, and
``make signoff SIGNOFF_RELEASE=1`` was run in it once, from 16:53 UTC on 26 December 2026, on this machine with
nothing else heavy beside it. ``scripts/signoff.sh`` built every stage from the RTL to the GDS at 8 threads, ran the
two ECO rounds of ``make eco`` at their pinned 12 threads, and then ran the sign-off command whole on the eco
variant, as ``signoff run signoff/malatya_bist.toml -D variant=eco -j 12 --release``, with the project's own checks
beside it at 2 threads. ``variant = "eco"`` is also the configuration's default, so this is the
``signoff run signoff/malatya_bist.toml --release`` of the release; it was not run a second time.

The run ended ``12 passed, 0 failed``, and the sign-off command's last line was:

.. code-block:: text

   SIGNOFF PASS malatya_bist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It exited 0. The lock check was not applicable in the clone, since the clone's folder has no locked copy beside
it to compare with (``there is no ../shared/lock, so nothing was compared``). In the working checkout, whose
``signoff/`` files are those of commit b656cec, ``signoff lock`` gave ``LOCK PASS`` and ``signoff run --only lock``
passed its two items, at the same time. The record check, which holds the run's main figures to 2% of
``runs/signoff.csv``, passed its 18 items. The other five checks that were not applicable are those of the sign-off
run in the record "ECO on the closure layout", less the record check, which that run wrote.

The layout
----------

The clean clone rebuilt the layout that the record "ECO on the closure layout" signed off, stage by stage, at the
same thread counts. The checksums below are the first eight hex digits of each database's MD5 sum, in the working
checkout and in the clean clone.

.. list-table:: Base variant, stage by stage (MD5, first eight hex digits)
   :header-rows: 1

   * - Database
     - Working checkout
     - Clean clone
     - Equal
   * - ``1_synth.odb``
     - ``fe83c1c6``
     - ``fe83c1c6``
     - yes
   * - ``2_floorplan.odb``
     - ``d1a6231b``
     - ``d1a6231b``
     - yes
   * - ``3_3_place_gp.odb``
     - ``e887a282``
     - ``e887a282``
     - yes
   * - ``3_place.odb``
     - ``ef59866e``
     - ``ef59866e``
     - yes
   * - ``4_1_cts.odb``
     - ``23745b53``
     - ``23745b53``
     - yes
   * - ``4_cts.odb``
     - ``f80733cf``
     - ``ae4bb6b5``
     - no: three net names
   * - ``5_1_grt.odb``
     - ``b258abdb``
     - ``0740e6a2``
     - no
   * - ``6_1_fill.odb``
     - ``f9a82903``
     - ``729ac408``
     - no
   * - ``6_final.odb``
     - ``de1db2de``
     - ``de1db2de``
     - yes

The netlist after synthesis differs only in the source paths of its ``src`` attributes, and the stage SDC files
only in the order of four ``set_timing_derate`` lines on the SRAM macros. The tree stage's last database,
``4_cts.odb``, differs by three net names: the clone's ``flow/test_clocks.tcl`` renames the nets that a scan-out
port buffer leaves behind (``scan_out[5]``, ``scan_out[11]`` and ``scan_out[15]`` become ``scan_out_5_internal``
and so on), a step that the working checkout's base variant had not run, since it was built before that change and
got the same names only in its final report step. A dump of both databases, every instance with its master,
location and orientation and every net with its pins, differs in those three net names and nothing else.

The three names change no placement and no connectivity, but they are enough to change the bytes of every database
from the tree stage to the fill: the global-route database, the guides' order and the routed database differ. The
router's own counts do not: the clone's detailed route reported the same violations pass by pass as the working
checkout's (26,354, 2,289, 1,114, 16, 4, 4, 0). The final report step renames the same three nets in both, and the
two ``6_final.odb`` files are then equal byte for byte, so the base variant's routing was the same apart from names.

The ECO's first round printed the same edits as the record's round 1, line for line once the numbers that the
buffer names carry are set aside: the same two late leaf groups and clock copies, the same two slew splits, the same
42 and 38 shift-mode hold inputs and 141 delay-chain buffers, 361 func hold buffers, 119,143 nets rerouted, and the
same router counts (25,815, 2,757, 1,645, 33, 5, 5, 0). Its ``6_1_eco1.odb`` is 24 bytes longer than the working
checkout's, the length of the three longer net names.

The second round chained the same two flop inputs (four ``BUFx2_L``), rerouted 119,142 nets with the same counts
(25,358, 2,287, 1,263, 15, 0) and judged its output as the record's round 2 did: func setup +1.3 / +2.1 ps and
hold +2.4 / +5.5 ps at SS / FF, shift-mode hold +14.5 / +5.9 ps. After the final report step, which renames the
three nets here too, the eco variant's ``6_final.odb`` is ``6fe5d6fa``, byte for byte the database that the record
"ECO on the closure layout" signed off and that the hand-off views were written from (run record "Hand-off
views"). The two ``6_final.def`` files are equal as well (``eff158f0``). The two GDS files have the same length but
not the same checksum (``c212429a`` against ``a7dc6a24``): the stream carries the time at which it was written, and
no other comparison of the two GDS files was made.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - ``make final``: synthesis to the final report and GDS of the base variant, 8 threads
     - 2 h 35 min 57 s
     - 38.3 GB (detailed route, 1 h 24 min 1 s)
   * - ``make eco``: round 1, 12 threads
     - 1 h 24 min 6 s
     - not sampled
   * - ``make eco``: round 2, 12 threads
     - 1 h 22 min 3 s
     - 42.3 GB (largest resident set of the ``openroad`` process, sampled every 10 s)
   * - ``make eco``: final report and GDS of the eco variant
     - about 6 min 30 s
     - 4.3 GB
   * - ``make eco`` in all
     - 2 h 55 min 53 s
     - 
   * - sign-off, 12 jobs, with the own checks beside it at 2 threads
     - 22 min 25 s
     - 
   * - ``make signoff SIGNOFF_RELEASE=1`` in all
     - 5 h 54 min 15 s
     - 

Against the working checkout's build of the same stages, the times ranged from 0.85 to 1.23 times: global placement
9 min 22 s against 10 min 59 s, synthesis 6 min 57 s against 5 min 38 s, detailed route 1 h 24 min 1 s against
1 h 13 min 15 s. The ECO rounds took 1.08 and 1.18 times their times in the record "ECO on the closure layout".
Nothing else heavy ran beside the run.

Sign-off
--------

Every figure of the release run's report equals the one of the sign-off run in the record "ECO on the closure
layout", except the RTL simulation time (4.9 s against 3.9 s); the inputs that it hashed differ only in
``1_2_yosys.v`` (source paths) and the GDS (time stamps). Its worst slacks, in ps, with TNS 0 in every mode and
corner:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func setup
     - +9.2 (``dfe_tx_data[5]`` into ``u_dfe/transmit_word[5]``)
     - +111.0
     - +163.6
   * - func DAC output setup
     - +1.3
     - +2.2
     - +2.1
   * - func hold
     - +22.2
     - +10.9
     - +5.5
   * - func DAC output hold
     - +2.4
     - +12.4
     - +17.9
   * - shift setup
     - +5,449.5
     - +5,586.6
     - +5,653.8
   * - shift hold
     - +3.8 (``scan_in[15]``)
     - +9.5
     - +5.5
   * - shift output hold
     - +109.6
     - +82.6
     - +59.7

- Clocks: ``core_clk`` port registers at most 29.9, 30.5 and 31.8 ps from the mean arrival at SS, TT and FF (0 of
  81 over 50 ps); ``adc_fclk`` 7.1 ps, ``hclk`` 2.7 ps, ``scan_clk`` 46.0 ps at SS; clock-pin slew 55.8 ps at TT
  against 60.
- Slew and load: no pin over; worst data slew 0.3088 ns at SS against 0.32.
- Static IR drop on the workload: ``VSS`` 2.00% (14.0 mV at ``sram_column_clock_2``), ``VDD`` 2.22% (15.5 mV at
  ``capture_ram[1]``), against 3%; power 143.9 mW at TT.
- Routing: 0 router violations, 0 of 119,810 signal nets open, 0 shorts; 534,445 um of wire and 1,109,983 vias.
- drc: 0 markers in the judged rules on 107 of the die's 532 windows; 59,353 markers in 16 rules that stock blocks
  break too are not judged. The SRAMs are black boxes taken as their LEF pins.
- Bench: 15 of 15 items, mission latency 3 cycles (at most 3), dwell 2,109 cycles (at most 2,112); coverage 100% of
  lines and branches; mutants 93.3% and 90.0% in control logic.
- Size: 125,801 cells synthesized, 118,868 placed instances, 16,148.5 um2 of cells, utilization 53.54%.

The project's own checks
------------------------

``scripts/signoff.sh`` ran these on the clone's ``eco/6_final.odb`` with the flow's extracted parasitics
(``6_final.spef``), at 2 threads beside the sign-off run; each with its bad input:

- ``make model-check`` and ``make fourstate``: PASS.
- ``make scan-shift``: 16 chains, 10,942 scan flops, every pattern seen at its chain length (longest chain 738
  flops). PASS in 300 s; ``scan-shift-bad`` (one chain link broken) fails as it must.
- ``make converter-lanes``: ADC lanes −31.5 to +17.4 ps at SS and −20.9 to +8.5 ps at FF; DAC lanes −29.6 to
  +8.7 ps at SS and −14.1 to +7.9 ps at FF, 0 of 29 outside −32 to +10 ps; 0 of 58 lanes off by more than 40 ps.
  PASS in 213 s; ``converter-lanes-bad`` (a 1 ps limit, and a lane with two capture flops) fails as it must. Both
  tables are byte for byte the ones committed as ``converter_lanes_eco_slow.txt`` and
  ``converter_lanes_eco_fast.txt`` beside this record, so those files are the release's per-lane tables.
- ``make clock-tree-report``: ``core_clk`` insertion 319.6 ps (``program_ram[1]``) and skew 51.8 ps at SS over
  10,347 sinks, against 350 and 80 ps; SRAM clock pins 270.4 to 319.6 ps. PASS; the bad input (a 5 ps skew limit)
  fails as it must.
- ``make vt-share``: 118,823 cells, SLVT 12.96% against 28%, utilization 53.54%. PASS; a 1% SLVT limit fails as
  it must.

What was not done
-----------------

- ``signoff run signoff/malatya_bist.toml --release`` was not run a second time after ``make signoff``: the
  sign-off step of ``make signoff SIGNOFF_RELEASE=1`` is that command, with the default variant named and its
  output folder and job count set.
- The run did not write ``runs/signoff.csv`` (no ``--record``); its record check compared its figures with the file
  that the sign-off run of the ECO layout wrote.
- The hand-off views were not written again from the clone: the database that they come from is the one that the
  clone built, byte for byte (run record "Hand-off views").
- Round 1's peak memory was not sampled; the record "ECO on the closure layout" gives 42.4 GB for the same round.
- The two GDS files were compared by length only; sign-off's drc check compared the clone's GDS with its database.
