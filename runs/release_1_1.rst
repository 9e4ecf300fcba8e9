Release 1.1 run
===============

Release 1.1 is not made. Its run from a clean checkout built the base layout with one detailed route, and the
post-route ECO then failed, first with DRT-1231 and then, after a fix to the ECO alone, with 662 router markers. No
layout of the 1.1 flow has passed sign-off from a clean checkout, so the README's figures stay release 1.0's.

The run
-------

A clean clone of commit 38d7519 was made in a new folder beside the locked copy, with an empty ``build``, and
``make signoff SIGNOFF_RELEASE=1`` was run in it from 15:44 UTC on 27 December 2026, on this machine with nothing
else heavy beside it. ``scripts/signoff.sh`` built every stage from the RTL to the GDS at 8 threads, in 1 h 48 min
9 s. The stages through the tree equal the working run's databases byte for byte, built in another folder:

.. list-table:: Base variant (MD5, first eight hex digits)
   :header-rows: 1

   * - Database
     - Working run
     - Release run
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

The ECO fix that did not serve
------------------------------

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

What it leaves
--------------

- The base layout of the 1.1 flow rebuilds from a clean checkout, and its tree stage and placement are equal to the
  working run's from another folder. The ECO's change-only route is not robust: in the working run it needed the
  neighbouring cells' nets freed as well, here a cell one ring further out stopped it, and a wider set of freed nets
  (the marker retry) stopped on another such pin.
- A DRT-1231 must restart the router in a new session, with the wires around the pin's cell destroyed in the
  database first, or fall back to routing every signal net again. Neither is written yet.
- Release 1.0 (commit b656cec) remains the signed-off release.

Run times
---------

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
     - about 1 h 52 min when this record was written, not finished
     - 
