Hand-off views
==============

Release 1.1
-----------

``make views VARIANT=eco NUM_CORES=4`` wrote the views of the release 1.1 layout (run record "Release 1.1 runs",
section Release run) in the release clone at commit d3b33fe, from 19:38 UTC on 28 December 2026, in 9 min 53 s at a
2.9 GB peak, each Liberty corner in a session of its own, and read each back:

.. code-block:: text

   views_lef: 251 pins as planned and as in the database
   views_gds: 251 of 251 ports labelled on the top cell, each on its pin's layer
   views_liberty: ss core_clk insertion delay 243.5 to 315.0 ps (rising)
   views_liberty: tt core_clk insertion delay 190.1 to 253.9 ps (rising)
   views_liberty: ff core_clk insertion delay 159.2 to 223.8 ps (rising)
   views_netlist: func at SS from the netlist and SPEF: worst setup slack 1.8 ps, worst hold slack 1.9 ps
   views_netlist: shift at SS from the netlist and SPEF: worst setup slack 771.6 ps, worst hold slack 5.1 ps
   views: PASS in 588 s

``make views-check VARIANT=eco`` compared the SS model with the layout's timing of the DFE and AHB ports:

.. code-block:: text

   group        figure                    ports  layout_ps  model_ps largest_diff_ps allowed_ps at_port          verdict
   dfe_inputs   setup                        29      -14.3     -14.3            +0.0        5.8 dfe_tx_data[0]   PASS
   dfe_inputs   hold                         29       97.8      97.8            +0.0        6.8 dfe_tx_data[0]   PASS
   dfe_outputs  clock_to_output              29      470.9     470.4            -0.9       13.5 dfe_rx_data[18]  PASS
   ahb_inputs   setup                        56      282.7     282.7            +0.0        8.8 haddr[0]         PASS
   ahb_inputs   hold                         56      -48.4     -48.4            +0.0        6.0 haddr[0]         PASS
   ahb_outputs  clock_to_output              35      283.2     282.4            -7.3       10.4 hrdata[4]        PASS
   views_check: 0 of 234 figures off by more than the tolerance
   views_check: PASS

The views are build outputs in the release clone (``malatya_bist.lef`` ``53ac1af4``, ``malatya_bist_ss.lib``
``538a8915``) and are not committed; ``make views VARIANT=eco`` writes them again from the release layout. The section
below is release 1.0's.

Release 1.0
-----------

``make views VARIANT=eco NUM_CORES=2`` wrote the hand-off views from the ECO layout (run record "ECO on the closure
layout", the layout that passes sign-off) into ``build/views`` in 11 min 25 s, and read each back in the tool that
uses it: the LEF abstract with the kit's technology LEF in OpenROAD, the GDS in KLayout with the platform's layer
map, each Liberty model in OpenSTA (one corner a session), and the netlist with its SPEF and the SDC of each mode in
OpenSTA.

.. code-block:: text

   views_lef: 251 pins as planned and as in the database
   views_lef: PASS
   views_gds: 251 of 251 ports labelled on the top cell, each on its pin's layer
   views_gds: PASS
   views_liberty: ss core_clk insertion delay 247.7 to 316.6 ps (rising)
   views_liberty: PASS
   views_liberty: tt core_clk insertion delay 195.1 to 251.8 ps (rising)
   views_liberty: PASS
   views_liberty: ff core_clk insertion delay 165.8 to 222.7 ps (rising)
   views_liberty: PASS
   views_netlist: func at SS from the netlist and SPEF: worst setup slack 1.3 ps, worst hold slack 2.4 ps
   views_netlist: PASS
   views_netlist: shift at SS from the netlist and SPEF: worst setup slack 816.4 ps, worst hold slack 14.5 ps
   views_netlist: PASS
   views: PASS in 685 s

The netlist's shift-mode figure comes from OpenSTA with ``scan_en`` held at 1, which leaves the gated registers
untimed; sign-off, which times them, reads +3.8 ps at SS.

``make views-check VARIANT=eco`` then compared the SS model with the layout's own timing of the DFE and AHB ports
at SS, port by port, within 5 ps plus 2% of the layout's figure:

.. code-block:: text

   group        figure                    ports  layout_ps  model_ps largest_diff_ps allowed_ps at_port          verdict
   dfe_inputs   setup                        29      -10.4     -10.4            +0.0        5.5 dfe_tx_data[0]   PASS
   dfe_inputs   hold                         29       95.3      95.3            +0.0        6.6 dfe_tx_data[0]   PASS
   dfe_outputs  clock_to_output              29      482.5     482.0            -0.9       13.4 dfe_rx_data[18]  PASS
   ahb_inputs   setup                        56      371.3     371.3            +0.0        7.0 hwdata[30]       PASS
   ahb_inputs   hold                         56      -48.4     -48.4            +0.0        6.6 haddr[0]         PASS
   ahb_outputs  clock_to_output              35      293.7     293.1            -6.8       10.4 hrdata[4]        PASS
   # 0 of 234 figures off by more than the tolerance

``make views-check-bad`` gave the comparison the FF model in place of the SS one, and it failed as it must:
``views_check: 234 of 234 figures off by more than the tolerance``. ``htrans[0]`` drives nothing in the layout, so
its setup and hold are not compared. The model keeps one clock-to-output figure per output, from the longest path,
so the shortest clock-to-output is printed for information and not judged.

Against the views of the closure layout, the DFE inputs' setup requirement rose from −30.7 to −10.4 ps, since the
ECO brought the DFE port registers' clock about 20 ps earlier, and the AHB inputs' hold requirement fell from +11.6
to −48.4 ps, since the ECO put delay ahead of the AHB registers for shift-mode hold.

The SPEF files of the three corners are one extraction, since the kit's extraction rules hold one RC corner.

Earlier views
-------------

The views were first written from the closure layout (base variant) with ``make views VARIANT=base``: every
read-back passed and the comparison passed with 0 of 234 figures off. Those views are superseded by the ones above.
