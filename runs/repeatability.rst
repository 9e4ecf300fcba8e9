Repeatability of global routing
===============================

The global-route database ``5_1_grt.odb`` that was routed in detail (run record "Detailed route", checksum
``f1e4160a``) and the one rebuilt later by ``make final`` from the same tree database (``4_1_cts.odb`` at
``51162a98``) did not have the same checksum. The rebuild gave ``54186b02``. The checksums here are the first eight
hex digits of the SHA-1 that the flow prints for each stage in its logs. This record shows that the inputs were the
same, that the two databases differ only in the pin-access data that global routing keeps, and how the stage now
writes a database that repeats.

Inputs
------

Both runs routed globally with ``NUM_CORES=8``. The pin access pass took 27 min 36 s and 31 min 38 s of processor
time in 3 min 28 s and 3 min 59 s, so both used eight threads. The history shows no change between them to a file
under ``flow/`` or ``constraints/`` that the stage reads. The only change to ``flow/config.mk`` was the final report
hook, which made the Makefile rebuild the tree stage. The steps that write ``4_cts.odb`` from ``4_1_cts.odb``
(forwarding path sizing and the ADC branch) printed the same lines both times, and so did the global-route stage
itself, apart from run times:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 711716 um
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0032] Inserted 442 hold buffers.

The stage was then run four times in a work area of its own. Each run started from a copy of the base variant's
current ``4_cts.odb`` (``57ebb2d0``, the file that the rebuild read) and ``4_cts.sdc``, with ``NUM_CORES=4`` and
one run at a time. Repeats 1 and 2 gave the routed checksum. The input had not changed, and the thread count makes
no difference here, since four and eight threads gave the same database.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Hook
     - ``5_1_grt.odb``
     - ``route.guide``
     - Stage time
   * - ``make route`` (routed in detail)
     - 8
     - before the fix
     - ``f1e4160a``
     - not kept
     - 9 min 57 s
   * - ``make final`` (rebuild)
     - 8
     - before the fix
     - ``54186b02``
     - ``8874230c``
     - 10 min 26 s
   * - repeat 1
     - 4
     - before the fix
     - ``f1e4160a``
     - ``8874230c``
     - 22 min 1 s
   * - repeat 2
     - 4
     - before the fix
     - ``f1e4160a``
     - ``8874230c``
     - 22 min 51 s
   * - repeat 3
     - 4
     - with the fix
     - ``4a477f8c``
     - ``8874230c``
     - 19 min 25 s
   * - repeat 4
     - 4
     - with the fix
     - ``4a477f8c``
     - ``8874230c``
     - 18 min 55 s

What differs
------------

``54186b02`` and ``f1e4160a`` were each written out as DEF, with the guides of every net, the preferred access point
of every instance pin and the object ids of every instance and net. All four listings are identical (412,341 DEF
lines, 1,017,476 guide lines, 419,878 preferred access points). The two ``route.guide`` files are also identical. A
byte comparison of the databases finds two places only. Each is the list of instance pins that use one access point
of ``BUFx2_ASAP7_75t_L`` (pins A and Y). The list holds 1,313 entries in ``54186b02`` and 1,312 in ``f1e4160a``. The
extra entry is a second reference to ``hold10134/A`` or ``hold10134/Y``, a hold buffer that repair inserted in this
stage, so the database is 8 bytes longer. When all 12,330 access points are destroyed in both databases and both are
written again, they have the same checksum (``4a477f8c``).

Cause
-----

Repair in this stage works on global-route parasitics. After each change the detailed router's pin-access engine
updates the access points of the cells that were added or moved, and it appends each pin to its access point's list
without checking for an entry that is already there. In the rebuild the ids of the pins of ``hold10134`` stand twice
in the list. Either that buffer, or an earlier buffer that held the same ids and was removed again during repair,
was included in one more update than in the other three runs. The rebuild ran while the ECO stage ran beside it on
four threads (run record "Sign-off"). Thread scheduling is the likely reason, since nothing else differs, but the
exact race in the tool was not traced, and the repeats here, which also shared the machine with other jobs, did not
show it. The guides, the placement and the netlist do not depend on it.

Fix
---

``flow/pre_global_route.tcl`` now attaches a step to ``write_guides``. The flow calls that command once, right
before it writes ``5_1_grt.odb``, and the step destroys every access point in the block. The stage log of repeat 3
shows the hook's three steps:

.. code-block:: text

   Global-route adjustment: M2 0.50, M3 0.40, M4 0.25, M5 to M7 0.20
   Clock trunk rule narrowed to double spacing on 93 nets
   Pin-access catalogue dropped: 12330 access points

The detailed router computes pin access again from the placement. Its log for the routed run shows a full pin access
pass (468 unique instances, 72,728 groups) on a database that still held the catalogue.

With the fix, repeats 3 and 4 match each other. They also match ``4a477f8c``, the checksum of both earlier databases
with their access points destroyed, so, apart from the dropped catalogue, the new database is the one that was
routed in detail. Their stage logs agree line for line with those of repeats 1 and 2, apart from run times and the
new line.

What was not checked
--------------------

- Detailed routing was not run on a database written with the fix (it takes about 1 h 36 min and 38 GB). That
  its result is unchanged rests on the router computing pin access again, not on a run.
- The scripts that route ``5_1_grt.odb`` again for parasitics (``GLOBAL_ROUTE=1`` with ``make timing``,
  ``make forward-lanes``, ``make clock-tree-report`` and ``make converter-lanes``) now route without stored access
  points, so their figures can move slightly from those in earlier records. They were not run again.
- Only the global-route stage was repeated. The tree stage gave ``51162a98`` in both of its runs, but the detailed
  route, fill and final stages were not repeated.
- The step depends on the flow calling ``write_guides`` once, just before it writes the database. A later version
  of the flow scripts that drops or moves that call would write the catalogue again, so the stage log should show
  the ``Pin-access catalogue dropped`` line.

A clean clone through placement
-------------------------------

The CI run in a clean clone of commit 326d137 (8 threads for the flow) rebuilt synthesis, the floorplan and
placement from the committed files. Its ``3_place.odb`` has the same MD5 sum as the base variant's in the working
checkout (``ef59866e``), and the flow's stage logs give the same leading SHA-1 for ``1_synth``
(``c5fc3175``), ``2_1_floorplan`` (``d3b84a33``), ``3_3_place_gp`` (``b6cc3cf9``) and ``3_5_place_dp``
(``d52ab7f4``). The synthesized netlist ``1_2_yosys.v`` differs only in the source paths of its ``src``
attributes, which name the clone's folder. The stages after placement were not rebuilt in a clean clone.

The tree stage on a second machine
----------------------------------

A clean clone of commit 0395232 (release 1.0 and its record) ran ``make signoff SIGNOFF_RELEASE=1`` on a second
machine of the same kind (15 cores, 48 GB). It passed sign-off, but it did not rebuild the release layout. Its
databases equal the release record's through ``3_place.odb`` (``ef59866e``) and differ from the tree stage on:
``4_1_cts.odb`` ``3fd4848a`` against ``23745b53``, 2,881 hold buffers after the tree against 2,847, and from there
every later figure (func setup at SS +7.5 ps against +9.2 ps, func hold at FF +3.2 ps against +5.5 ps, worst data
slew 0.3179 ns against 0.3088 ns). That build's tree-stage log, read here beside the log of the same stage built in
this checkout from the same ``3_place.odb``, agrees line for line, times aside, up to the SRAM branch step of
``flow/post_cts.tcl``. There the two runs tried the levels of the register tree in different orders:

.. code-block:: text

   this machine:    SRAM branch program_ram\[0\].u_sram/u_macro_clock on delaynet_5_core_clk: 289.2 to 289.2 ps
   second machine:  SRAM branch program_ram\[0\].u_sram/u_macro_clock on core_clock_regs: 309.1 to 309.1 ps

Cause
~~~~~

Each level is the list of nets one level above the last, and ``nets_above`` returned it sorted by Tcl's string
order of the object handles, which spell each ``dbNet``'s memory address. ``nearest_net`` then takes the first net
with the nearest pin, and a delay buffer's input and output nets (``core_clock_regs`` and ``delaynet_5_core_clk``)
have pins at the same place, so the tie went to whichever handle sorted first. The heap's layout differs between
machines, and the branch of ``program_ram[0]`` joined a different net. Everything after it, the repair of the tree
stage included, follows from that choice. ``flow/adc_branch.tcl`` also sorted nets by handle, though only to list and
remove dead leaf buffers.

Fix and check
~~~~~~~~~~~~~

Both scripts now sort by net name (commit 251eaaf). From the same ``3_place.odb`` (``ef59866e``), at 8 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Folder
     - ``4_1_cts.odb``
     - Hold buffers after the tree
   * - release 1.0 record, and this checkout before the fix
     - ``/work/main``
     - ``23745b53``
     - 2,847
   * - second machine, release 1.0 scripts
     - its own clone
     - ``3fd4848a``
     - 2,881
   * - this checkout, after the fix
     - ``/work/main``
     - ``3fd4848a``
     - 2,881
   * - a copy of this checkout, after the fix
     - a folder with a 56-character name under ``/var/cache``
     - ``3fd4848a``
     - 2,881

With the names as the order, the stage builds the same database in two folders here and the one that the second
machine built. The order by name happens to give the same choice as that machine's heap did. Placement and routing in
OpenROAD were not seen to depend on the machine or the folder: the second machine's databases equal this machine's
through ``3_place.odb``. The project's scripts under ``flow/`` and ``scripts/`` were searched for sorts and loops
over object handles, and none is left; two caches keyed by handle serve lookups only, whose results do not depend on
the order. The stages after the tree were not repeated on a second machine after the fix.

The 1.1 flow on a machine started anew
--------------------------------------

The two release runs of the 1.1 flow (run record "Release 1.1 runs") were clean clones of commits 38d7519 and
b68c844, which differ in the ECO stage alone. The first ran on the machine that had built the working run, the
second on a machine of the same kind that had been started anew, without the earlier build folders, and that ran
each stage timed in both runs 2.3 to 3.1 times slower (tree stage 27 min 34 s against 11 min, detailed route 2 h
34 min 40 s against 50 min 21 s). Both used 8 threads. The second run's databases equal the first's byte for byte at every stage of the base
variant, from ``1_synth.odb`` (``fe83c1c6``) through ``4_1_cts.odb`` (``441fb3f7``), ``5_1_grt.odb``
(``b486113b``) and ``5_2_route.odb`` (``78d99fee``) to ``6_final.odb`` (``d76ae7f4``), and the detailed router
reported the same violation count in each of its seven passes. With the tree stage's order by name (commit 251eaaf)
and the thread count pinned, the base layout did not depend on the machine, the folder or the stage times in these
two builds. The ECO stage at 12 threads, run in a third folder, judged the input as the first run had and added the
same number of cells of each kind (same record, section Second run).
