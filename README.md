# Malatya-BIST

Malatya-BIST is the built-in self-test engine of one transmit/receive pair of a 4T4R RF transceiver. In BIST mode it
drives the DAC with two programmable tones, built from 32-bit NCOs and carry-save CORDIC pipelines, and measures the
ADC signal in two analyzer bins with 48-bit I and Q accumulators. A capture unit stores raw ADC samples, and a sweep
sequencer runs programs from two ping-ponged banks. In mission mode the DFE's samples pass to the DAC and the ADC's
samples to the DFE unchanged. A host loads programs and reads results over AHB-Lite. The block is built flat in
ASAP7 at 1.0 GHz, with 14 SRAM macros, as the level `malatya_bist`.

![Malatya-BIST layout by unit: cells coloured by their top-level instance, the 14 SRAM macros in grey, ports as ticks on their edges](runs/layout_units.png)

The picture shows the release 1.1 layout (eco variant, which the ECO stage copied unchanged from the base layout),
drawn by `make picture VARIANT=eco` from the release run's final database. Each cell has the
colour of its top-level instance, the SRAM banks are grey, and each port is a tick on its edge: DFE on the north,
DAC, `core_clk` and ADC on the south, AHB-Lite on the west.

Release 1.0 is commit b656cec. From a clean clone of it, one `make signoff SIGNOFF_RELEASE=1` rebuilt the layout
from the RTL through the ECO stage and ran the sign-off command whole with `--release`: `SIGNOFF PASS malatya_bist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`
([Release 1.0](runs/release.rst)). The clone rebuilt the signed-off ECO layout of
[ECO on the closure layout](runs/closure_eco.rst) byte for byte: its final database has the same MD5 sum (`6fe5d6fa`) as the one signed off there and
the one that the hand-off views were written from. In the clone the lock check had no locked copy to compare
with and was not applicable; `signoff lock` in this checkout, with the same `signoff/` files, gives LOCK PASS. The
RTL is frozen (see RTL freeze). Release 1.0 stays buildable from commit b656cec (`git checkout b656cec`, then
`make signoff SIGNOFF_RELEASE=1`); tag `v1.0` names it.

That layout rebuilt byte for byte on this machine only. A clean clone of commit 0395232, run once on a second
machine of the same kind, passed sign-off but built another tree (`4_1_cts.odb` `3fd4848a` against `23745b53`) and
from there another layout, with func setup at SS of +7.5 ps and func hold at FF of +3.2 ps. The cause was in the
flow: the tree stage tried the register tree's nets in the order of their memory addresses. Since commit 251eaaf
it orders them by name and builds `3fd4848a` here too, in two folders (run record "Repeatability of global
routing", section The tree stage on a second machine). The figures below are release 1.1's; release 1.0's are in its run record.

Release 1.1 is commit d3b33fe, tag `v1.1`. It moves the repairs that release 1.0 made after routing ahead of
detailed routing, at their causes, puts the scan chains in clock order and routes in detail at 12 threads ([Closure
before detailed routing](runs/preroute_closure.rst), [Hold by endpoint class before detailed
routing](runs/hold_classes.rst)). A clean clone of commit fb01a63 built every stage from the RTL to the base layout
with one detailed route of every signal net and ran `make signoff SIGNOFF_RECORD=1`; the clone was then brought to
commit d3b33fe, which changes only the ECO's func hold floor (6 to 5.5 ps) and records, and `make signoff
SIGNOFF_RELEASE=1` there rebuilt nothing before the ECO, whose round judged the base layout above its floors and
copied it unchanged: `SIGNOFF PASS malatya_bist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults`, with all ten of the project's own check steps passed ([Release 1.1 runs](runs/release_1_1.rst), section Release run).
That a clean clone of d3b33fe rebuilds the layout byte for byte is not shown: the stages through the tree repeat
byte for byte, but detailed routing at 12 threads has not been run twice on one input. The third release run (commit
0bdaf4d) had failed sign-off's rtl, equiv and gatesim checks, since the scan reorder moved three buffers that drove a
scan output and a functional load; commit fb01a63 fixes that and checks every functional pin's driver.

## Targets and results

Figures come from the release run of [Release 1.1 runs](runs/release_1_1.rst) (section Release run): the layout
that the clean clone built, judged by its whole `signoff run --release` ("sign-off" below) and by the project's own
checks that `make signoff` runs beside it on the same database, with the parasitics that sign-off or the flow
extracts, one corner loaded at a time, 5% OCV and the specification's uncertainty. Every path to or from an SRAM rests
on its typical-only model, so those figures are estimates. Release 1.0's figure follows in brackets where 1.1 is
compared with it.

| Target | Specification | Measured on the release layout (release 1.0) | Run | Status |
|---|---|---|---|---|
| Setup | 1.0 GHz core_clk and adc_fclk, 250 MHz hclk, at SS | func +20.0 ps at SS (+9.2), DAC lanes +1.8 ps (+1.3); shift +772 ps at the forwarded DAC clock, +5,093 ps on `scan_en`; TNS 0 | sign-off | met |
| Hold, func | at every corner | +28.7 ps at SS, +12.0 at TT, +5.9 at FF (+5.5); DAC lanes +1.9 ps at SS (+2.4) | sign-off | met |
| Hold, shift | at every corner | +4.7 ps at SS (+3.8), +15.1 at TT, +5.9 at FF (+5.5) | sign-off | met |
| DAC lanes | edge within ±40 ps of dac_fclk at the pins | SS −30.1 to +8.2 ps, FF −14.4 to +7.6 ps, all inside −32 to +10 ps | `make converter-lanes` | met |
| ADC lanes | data delay matches the flop's adc_fclk insertion within ±40 ps | SS −34.7 to +16.5 ps, FF −23.4 to +7.9 ps | `make converter-lanes` | met |
| core_clk insertion and skew | ≤ 350 ps, ≤ 80 ps at SS | 318.1 ps, 55.1 ps (319.6, 51.8) | `make clock-tree-report` | met |
| core_clk port skew | port registers within 50 ps of the mean at every corner | 40.0 ps at SS, 37.3 at TT, 37.0 at FF (29.9, 30.5, 31.8) | sign-off | met |
| Slew | 0.32 ns on data pins | worst 0.2799 ns at SS (0.3088); clock pins 44.1 ps at TT against 60 ps | sign-off | met |
| Cells | about 50,000 placed; size limit 1.5 × 100,000 synthesized | 125,801 synthesized, 117,038 logic cells routed, 16,066 um2; 2,399 hold buffers (3,353) | sign-off, `make vt-share`, `make hold-causes` | see note |
| Utilization | 53% at the start | 53.36% routed, fill left out | `make vt-share` | met |
| Outline | 1.5:1, long edges north and south | 271.62 × 182.52 um die, 49,576.1 um2 | sign-off goals | frozen |
| SLVT share | ≤ 28% of cells | 13.09% | `make vt-share` | met |
| Routing | no overflow, no DRC marker | overflow 0; 0 router markers after one detailed route, no ECO route; 0 opens, 0 shorts | flow, sign-off | met |
| Static IR drop | ≤ 2.5% per rail (sign-off's limit for the block, its share of the chip's 3%) | VSS 1.96%, VDD 2.22% at 143.7 mW (release 1.1, judged then against 3%); VSS 1.97%, VDD 2.22% judged against 2.5% on the fourth 1.2 working build (run record "Release 1.2") | sign-off | met |
| Dwell | two-bin 4,096-sample step in ≤ 2,112 cycles | at most 2,109 (bench, workload run) | sign-off bench | met |
| Mission latency | ≤ 3 cycles, DFE pins to DAC pins | 3 (bench, mission run) | sign-off bench | met |
| Bench | every run passes | 9 of 9 runs, with the DAC pin check in each | sign-off bench | met |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; the four survivors change no output (see Testbench) | sign-off | met |
| Scan chains | 16, each in one clock domain | 16 chains in clock order shift at their length (longest 738 flops), 10,942 flops | `make scan-shift` | met |
| Sign-off | SIGNOFF PASS in func and shift | SIGNOFF PASS with `--release`: 28 pass, none pending; lock not applicable in the clone | release run, commit d3b33fe | met |

Aims of release 1.1 that it does not meet: the `core_clk` port registers lie 40.04 ps from the mean at SS, over the
40 ps aimed at and above release 1.0's 31.8 ps (the limit is 50 ps); the hold buffers are 2,399, not half of
release 1.0's 3,353; and the 12-thread detailed route has not been shown to repeat.

The cell count is more than twice the planned 50,000, because each of the eight CORDIC pipelines maps to about
12,700 ASAP7 cells. `N_BINS` stays at 2, since one bin cannot measure two bins in one 2,048-cycle dwell. The choice
is recorded in [Trial synthesis and placement](runs/trial.rst).

## RTL freeze

The RTL is frozen as it stands; `rtl/` last changed in commit 435a478. From now on an RTL change needs
a reason from a report, a review finding or a failing test. The layout runs so far called for no RTL change: the ADC
lane matching, the DAC lane buffers and the clock roots are physical fixes.

The outline is fixed with it. It is the rectangle that 53% utilization of the core by the trial synthesis's cells,
the scan flops and the 14 macros gives at 1.5:1, derived in `flow/config.mk`:

| Item | Value |
|---|---|
| Die | 271.62 × 182.52 um |
| die_area_um2 | 49,576.1 |
| Core | 267.30 × 178.20 um, 2.16 um from each die edge |
| SRAM field | 126.0 um tall; the core is 52.2 um taller |

## Using it

You need the tools of the ASAP7 flow as installed on the project's machines: OpenROAD-flow-scripts with the asap7
platform at `$FLOW_HOME`, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout with its Python
module at `$PYTHON_EXE`, and Python 3. The project's sign-off is the installed command `signoff`, which the project
needs and does not ship; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, four-state reset simulation, sign-off's function checks (bench, coverage, mutants) beside the flow through placement, then the floorplan check and its bad-input run, utilization and the SLVT share, and `signoff run --early` on the placed database side by side; 31 min 32 s in a clean clone of commit 326d137 with the machine otherwise idle (9 passed), of which 29 min in synthesis and placement at 8 threads; over the 20 minutes aimed at |
| `tb/run.sh` | builds the testbench with Verilator and runs every run; `--bad`, `--bad-dac` and `--bad-dwell` are its bad-input runs |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage into `build/flow`; each restarts from the stage whose inputs changed; the tree stage reorders each scan chain by leaf arrival (`SCAN_REORDER=1`); `make grt` renames the nets that share a name with an instance, routes globally with the clock trunk on M6 and M7, repairs slew to 75% of the limit and func hold, then repairs hold on the same routes, read with pin access, by endpoint class with the margins of `flow/hold_margins.mk` (`flow/shift_hold.tcl`; shift mode 10 ps, ports 16 ps); `make route` routes in detail at 12 threads (`ROUTE_CORES`) |
| `make eco` | the scripted ECO stage on the routed database, into the `eco` flow variant: one round of `flow/eco.tcl` at 12 threads that judges both modes at SS and FF on the extracted layout, then, only where that layout shows a need, drives late clock leaves from one level up, splits nets near the slew limit, chains shift-mode hold misses under 4 ps and repairs func hold under 5.5 ps to 5.5 ps, leaving scan inputs, which capture only in shift mode, to the shift-mode step; a layout above both is copied unchanged with nothing routed again, and where the round edits it routes every signal net again from its guides (`ECO_REROUTE=all`), keeping the unchanged clock and don't-touch nets. `ECO_ROUND='ECO_REPAIR=hold ECO_REROUTE=near'` routes only the changed nets and their neighbours instead, restarting in a new session after DRT-1231 (`scripts/eco_round.sh`); it stopped with DRT-1231 on every 1.1 layout that it was run on (run record "Release 1.1 runs") |
| `make views VARIANT=eco` | the hand-off views into `build/views`: GDS, LEF abstract, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and the SDC of both modes, each read back; `views-check` compares the SS Liberty with the layout at the DFE and AHB ports, and `views-check-bad` is its bad-input run |
| `make picture VARIANT=eco` | the unit picture `runs/layout_units.png` from the final database |
| `make signoff` | every level from a clean checkout to GDS and the ECO stage, then `signoff run` whole on the `eco` variant and the checks below on its layout (`scripts/signoff.sh`); `SIGNOFF_RECORD=1` adds `--record`, which writes `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` adds `--release`; the sign-off command takes the two only in runs of their own, so a release records first and commits the file |
| `make scan-guard-bad` | the scan reorder's check that every functional pin and port keeps its driver (`flow/scan_guard.tcl`), run on a placed database with one scan output buffer moved the way the reorder of commit 0bdaf4d moved it; passes only if the check stops |
| `make spares SPARE_DB=...` | the spare cells of a database (placed unless named): count by kind, area share of the logic cells (1 to 2%), the worst distance from a logic cell outside the SRAM field to a spare of each kind (at most 32 um), utilization with and without the spares (`scripts/spare_report.py`); `spares-bad` must see it fail with one kind left out |
| `make metal-eco METAL_PATCH=...` | the metal-only ECO stage on the final layout of `METAL_INPUT` (default eco), into the `metal` variant: maps the patch's new gates onto the nearest free spares, changes only connections, routes the changed nets with the wires over and beside the spares taken, starting again in a new session after DRT-1231 with the wires around the pin freed too, and routing every signal net again from its guides in a new session only as the named fallback (`scripts/metal_eco_round.sh`), extracts and times both modes at SS, TT and FF (`flow/metal_eco.tcl`), writes the GDS and runs `metal-eco-xor` |
| `make metal-eco-xor` | every base layer below M1, named from the kit's layer map, equal by XOR between the input's GDS and the ECO's (`scripts/gds_xor.py`); `metal-eco-xor-bad` resizes one cell in a copy of the ECO's database, streams it to GDS and must see the XOR fail |
| `make trial-synth`, `make trial-patch-search`, `make trial-equiv` | the metal-only ECO trial in `trials/id_version` (ID version 0x01 to 0x02): synthesis of the trial RTL into `build/trial`, the search for the patch's nets by simulating both syntheses of the register bank (`scripts/eco_signatures.py`), and sign-off's equiv and rtl checks on the patched layout against the trial |
| `make route-again`, `make stage-md5` | the global-route database routed in detail again at `ROUTE_CORES` into the `reroute` variant, with both routes' MD5 sums; the MD5 sum of every stage's database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make fourstate` | four-state Icarus simulation: no control output is unknown after reset, with its bad input |
| `make scan-shift SCAN_DB=...` | shifts a pattern through every scan chain of a database's netlist (Icarus) |
| `make converter-lanes` | the per-lane table of all 58 converter lanes at SS and FF; `converter-lanes-bad` is its bad-input run |
| `make clock-tree-report` | core_clk insertion delay and skew at SS, and the leaves with a register more than 40 ps after the mean arrival; `GLOBAL_ROUTE=1` takes the parasitics from the routes stored in a globally routed database; `clock-tree-report-bad` is its bad-input run |
| `make shift-endpoints SHIFT_DB=...` | in shift mode at SS and FF, the scan flops that OpenSTA clocks from `scan_clk` and the timed hold endpoints (D and SI), with the constraints as handed off; fails unless every scan flop is clocked with its scan input timed; `shift-endpoints-bad` holds `scan_en` at 1 and must see it fail |
| `make hold-step` | the hold step per endpoint from the global routes of `HOLD_STEP_BEFORE` (read with pin access) to the extracted `HOLD_STEP_AFTER`, in both modes at SS and FF, by endpoint class (`scripts/hold_endpoints.tcl`, `scripts/hold_step.py`); a measurement, with no verdict |
| `make hold-causes HOLD_DB=...` | every hold buffer of a database by the endpoints it serves: ports, scan links, crossings, SRAM inputs, functional paths, with the longest chains; `hold-causes-bad` must see it fail on a copy without hold buffers |
| `make vt-share VT_DB=...` | utilization and the SLVT share, with its bad-input run |
| `make model-check` | checks the reference model's rotations against exact sine and cosine |

The SDC sets no `set_max_transition -clock_path`, so the project has no clock-slew script of its own; sign-off's
clocks check judges the clock-pin slew. `make signoff` built release 1.0 whole, in one run from a clean
clone of commit b656cec (run record "Release 1.0"), and release 1.1 in two runs in one clone: the layout at commit
fb01a63 and, after the clone was brought to d3b33fe, the ECO and sign-off (run record "Release 1.1 runs").

## Testbench

The testbench in `tb/` drives the block through its ports alone and checks it against the reference model's cases in
`tests/cases`. `tb/run.sh` runs the nine runs that `design.json` lists, as sign-off's bench check does. Two runs
measure the release figures, and each prints its figure on a line of its own and fails if the figure is over its
limit:

| Line | Measured from | Limit | Result | Run |
|---|---|---|---|---|
| `FIGURE mission_latency_cycles N` | the `core_clk` edge that samples a word at the DFE pins to the first edge at which the DAC pins show it (Malatya-BIST interface, section Mission mode) | 3 | 3 | `mission` |
| `FIGURE dwell_cycles N` | the start *T* of a two-bin step with a 4,096-sample dwell and a settle count of 28 to its last result word written (Malatya-BIST specification, section Steps) | 2,112 | at most 2,109 | `workload` |

The dwell is bracketed by polling `STEPS_WRITTEN`, so the figure is an upper bound. The workload run places the last
result word of its 11 steps after more than 2,084.8 and at most 2,108.8 core cycles. Sign-off reads the two lines as
`bench_mission_latency_cycles` and `bench_dwell_cycles`. `tb/run.sh --bad-dwell` holds the workload run to a limit
of 2,100 cycles, and it fails with `two-bin 4,096-sample step may take 2108.8 core cycles to its last result word,
limit 2100`. The latency limit fails in the late-pin run below.

Every run also checks the DAC pins against the forwarded clock. A change of `dac_data` or `dac_valid` must fall in
the time step of the `dac_fclk` rising edge that launches it, and in mission mode the new word must be the DFE word
sampled two edges earlier. The Malatya-BIST specification derives this same-edge relation in section DAC interface
timing. `tb/run.sh --bad-dac` builds the testbench with the pins moved off their edge, and the check rejects both
runs:

| Bad input | First report | Off their edge |
|---|---|---|
| pins one `dac_fclk` cycle late | `DAC pins changed to 0x01b3ac98 at dac_fclk edge 127, which launches the DFE word 0x103a0788`, then `mission latency 4 cycles, limit 3` | 1,641 of 2,367 changes |
| pins 40 ps late | `DAC pins changed to 0x07985aa5 40 ps after the dac_fclk rising edge at 122500 ps` | 2,368 of 2,368 changes |

The late pins change on a rising edge, so only the mission word shows that they are off their edge. Outside mission
mode the check has no word to compare, and it judges the time step alone.

Sign-off's mutant check, run with `--only bench,mutants,coverage` on this testbench, catches 28 of 30 mutants drawn
over all modules and 18 of 20 in control logic. The four survivors change no output for any input that the interface
allows, so no test can catch them:

| Mutant | Line | Change |
|---|---|---|
| 13 | `rtl/nco.sv`, line 21 | bit 0 of the next `phase_b` inverted, in bin 1 |
| 17 | `rtl/clock_gate.sv`, line 10 | test enable of tone 1's clock gate stuck at 1 |
| 96 | `rtl/ahb_slave.sv`, line 162 | `!acknowledge_seen` dropped from the write data load |
| 99 | `rtl/analyzer_bin.sv`, line 137 | reset of `end_line` removed, in bin 1 |

Mutant 13 toggles bit 0 of the phase in every cycle. The rotations read only phase bits 31:10, and bit 0 never
carries into bit 1, because the NCO advances by twice the increment, an even number. The bit-0 phase registers
therefore serve no function. The synthesized netlist still holds the bit-0 register of `phase_b` in each of the
four NCOs, since `nco` is kept as a level of its own, and the routed netlist of the base flow variant holds none.

Mutant 17 keeps tone 1's pipelines clocked while no step runs. Their outputs are then masked, because the mixer
zeroes every sample while the tone valid line is low, and a step start reloads the NCO and amplitude and flushes the
pipeline before valid rises 11 cycles later. The gate serves power alone, not the samples.

Mutant 96 also loads `hwdata` in the wait cycles in which the previous acknowledge is still seen. AHB-Lite requires
the master to hold the data of a write through its wait states, so every extra load writes the same word that the
final load writes. The core ignores the write data of a read, and takes the write data only when the raised request
reaches it. The term changes no output for a
master that keeps that rule. It costs no logic of its own, since the same condition raises the request.

Mutant 99 leaves `end_line`, the 13-stage dwell end line of bin 1, out of the core reset. The synchronized reset
lasts at least 31 edges at the minimum `core_rst_n` length of 32 cycles, the bin's clock gate is held open while it
lasts, and the sequencer's `dwell_end` is 0 from the first reset edge. The line has therefore shifted out every bit
by its 14th edge, with or without the reset. The bin's result registers may load a partial sum during the reset, but
they load again at the edge that raises `result_ready`, so the result writer never reads that value. The reset of
`end_line`, a two-input gate at each of its 13 flops in each bin of the routed netlist, serves no function at the
specified reset length.
It would matter only for a core reset shorter than 14 cycles.

## Documents

- [Malatya-BIST specification](doc/specification.rst), with the floorplan, clocking, power and budgets
- [Malatya-BIST interface](doc/interface.rst): ports, registers, memories, word formats and the sample arithmetic
- [Design review](doc/design_review.rst): the review's findings and what covers each
- [Integration notes](doc/integration.rst): outline, orientation, pins, power, clocks and the figures at the pins for the top level
- [Runs](runs/runs.rst): the table of runs

## Open work

- Release 1.2 is not made; the tables above give release 1.1's figures, and the integration notes' per-port figures
  are still release 1.0's. Release 1.2 adds spare cells for metal-only fixes and a metal-only ECO stage ([Release
  1.2](runs/release_1_2.rst)). A clean clone of commit 7241403 (stages through routing built from d53dbeb, whose
  stages are the same) ran `make signoff NUM_CORES=8` to its end: `SIGNOFF PASS malatya_bist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults` (the lock check has no locked copy in a clone), and all ten of the project's own
  check steps passed (run record "Release 1.2", section Clean make signoff of commit 7241403). The ECO round copied
  the routed layout unchanged: since commit eb071e4 it leaves scan inputs, which capture only in shift mode, to its
  shift-mode floor of 4 ps, and the one endpoint under its func floor of 5.5 ps was the scan input of a spare flop
  at +4.0 ps at FF (section Scan inputs and the ECO floors). The DAC lanes' output setup at SS is +1.9 ps and their
  hold +3.8 ps; func hold at FF is +4.0 ps, under release 1.1's +5.9 ps. The sign-off record (`runs/signoff.csv`)
  for 1.2, the release run, the hand-off views and the integration notes' 1.2 figures are not yet made.
- Static IR drop is judged against the block's 2.5%. With that limit, sign-off has judged the routed base layouts of
  the fourth and fifth 1.2 working builds: 2.22% on VDD on both, 1.97% and 1.98% on VSS, pass (run record "Release
  1.2", sections Fourth working build and Fifth working build). Release 1.1's layout, which measured 2.22% and 1.96%
  against the earlier 3%, was not judged again, since its database is not at hand on this machine. The clean `make
  signoff` of commit 7241403 measured 2.22% on VDD and 1.98% on VSS, pass.
- The metal-only ECO stage has not yet produced a layout. On the first working build its route of the nine changed
  nets stopped with DRT-1231, and routing every signal net again in the same session ended with 634 markers. On the
  fourth build the route of the changed nets and their neighbours left 866 markers after its first pass, spread over
  the die, with or without the filler cells, and was stopped (run record "Release 1.2", sections Metal-only ECO
  trial). The XOR on a real ECO, its bad-input run on a resized cell and the trial's equivalence proof have not run.
  The XOR check itself was run on the release 1.1 GDS files: empty on all base layers, and failing on eight layers
  with one cell moved by a site.
- Detailed routing at 12 threads built the same routed layout twice from one global-route database, in the fifth
  1.2 working build and in the clean clone of commit 7241403, on one machine (same MD5 sums from placement to the
  filled layout); on another machine it has not been run.
- Aims of release 1.1 that stay open: the `core_clk` port registers lie up to 40.04 ps from the mean at SS (aim 40,
  limit 50; release 1.0 had 31.8 ps); 2,399 hold buffers in release 1.1 and 2,369 at global route in the first 1.2
  build, against the aim of half of release 1.0's 3,353; the tree is still balanced on the placement estimate, and
  the clock step between global routes and extraction that release 1.1 measured (run record "Release 1.1 runs") is not
  folded into it.
- CI took 25 min 50 s in a clean clone of commit c62b2a1, over the 20 minutes aimed at; synthesis and placement take
  most of it.
- The logic behind mutants 13 and 99 serves no function (see Testbench); removing it would change the frozen RTL.
