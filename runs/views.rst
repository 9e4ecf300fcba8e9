Hand-off views
==============

``make views VARIANT=base NUM_CORES=2`` wrote the hand-off views from the closure layout (run record "Closure
layout") into ``build/views`` in 10 min 53 s, and read each back in the tool that uses it: the LEF abstract with the
kit's technology LEF in OpenROAD, the GDS in KLayout with the platform's layer map, each Liberty model in OpenSTA,
and the netlist with its SPEF and the SDC of each mode in OpenSTA.

.. code-block:: text

   views_lef: PASS
   views_gds: PASS
   views_liberty: PASS
   views_liberty: PASS
   views_liberty: PASS
   views_netlist: PASS
   views_netlist: PASS
   views: PASS in 573 s

``make views-check`` then compared the SS model with the layout's own timing of the DFE and AHB ports at SS, port
by port, within 5 ps plus 2% of the layout's figure:

.. code-block:: text

   group        figure                    ports  layout_ps  model_ps largest_diff_ps allowed_ps at_port          verdict
   dfe_inputs   setup                        29      -30.7     -30.7            +0.0        5.8 dfe_tx_data[0]   PASS
   dfe_inputs   hold                         29      111.6     111.6            +0.0        6.9 dfe_tx_data[0]   PASS
   dfe_outputs  clock_to_output              29      505.7     505.2            -0.9       14.1 dfe_rx_data[18]  PASS
   ahb_inputs   setup                        56      288.6     288.6            +0.0        8.0 haddr[0]         PASS
   ahb_inputs   hold                         56       11.6      11.6            +0.0        5.4 haddr[0]         PASS
   ahb_outputs  clock_to_output              35      294.6     294.1            -7.0       10.4 hrdata[4]        PASS
   # 0 of 234 figures off by more than the tolerance

``make views-check-bad`` gave the comparison the FF model in place of the SS one, and it failed as it must:
``views_check: 234 of 234 figures off by more than the tolerance``. ``htrans[0]`` drives nothing in the layout, so
its setup and hold are not compared. The model keeps one clock-to-output figure per output, from the longest path,
so the shortest clock-to-output is printed for information and not judged.

The SPEF files of the three corners are one extraction, since the kit's extraction rules hold one RC corner. The
views come from the base variant, which is the layout that sign-off judged; they were not built from an ECO result.
