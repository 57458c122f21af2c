Move to the 54% outline
=======================

The trial die (232.47 x 154.98 um) was sized with a growth allowance of 15% for the tree and repair.
The routed layout measured 6.9% and came out at 50.9% utilisation. With the measured growth and tap
share the floorplan script derives a 3:2 die of 225.99 x 150.66 um (34,048 um2, core 33,239 um2). The
region, macro rows, pin slots, bump array and grid follow from the same scripts. Utilisation is the
figure that ``scripts/check_floorplan.tcl`` prints (cells without fill and decap, taps and macros over
the core). Slack is the flow timer's on the final layout, with the router's own extraction.

Runs
----

Each run started from the floorplan unless noted, with 8 router threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Utilisation
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - Hold buffers
     - HPWL placed (um)
     - Routed wire (um)
   * - Trial die, RTL e680f45, SRAM hold margin 58 ps
     - 232.47 x 154.98
     - 50.9%
     - +22.2
     - +7.0
     - 84,482
     - 5,181
     - 508,931
     - 559,899
   * - 54% outline, same RTL and margin
     - 225.99 x 150.66
     - 54.1%
     - +19.0
     - +6.9
     - 86,092
     - 6,165
     - 516,478
     - 553,933
   * - SRAM hold margin 10 ps, ECC_INJECT fix (RTL a7696a3)
     - 225.99 x 150.66
     - 53.7%
     - +19.0
     - +6.9
     - 84,244
     - 4,416
     - 504,629
     - 542,840
   * - Export port registers held under their pins (from global placement)
     - 225.99 x 150.66
     - 53.8%
     - +13.4
     - +6.0
     - 84,054
     - 4,808
     - 502,168
     - 554,774

Hold buffers are the instances that hold repair names ``hold*``. A run between the second and third
rows, with the 10 ps margin on the RTL of commit 111e6cd, ended at +27.2 and +7.2 ps with 5,405 hold
buffers by the repair log. Setup and hold move by several picoseconds from one netlist to the next, as
repair takes other paths, so these rows compare the margin only roughly.

SRAM hold margin
----------------

The flow put a clock uncertainty of 58 ps on the SRAM clock pins for hold. We timed the trial layout's
1,536 SRAM input pins in the flow's timer, with the router's SPEF and without that uncertainty, and set
each pin's hold slack beside the one that the sign-off timing check wrote for it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Flow minus sign-off, mean (ps)
     - Most optimistic (ps)
     - Most pessimistic (ps)
     - Worst sign-off slack at an SRAM pin (ps)
   * - FF
     - +1.6
     - +8.7 (u_data_queue wd_in[235])
     - -13.1
     - +61.5 (u_bank3 raddr_in[0])
   * - SS
     - +3.9
     - +16.8
     - -26.6
     - +178.8

Sign-off read over 61 ps of hold slack at every SRAM pin, most of it the 58 ps margin. Only FF binds,
where the flow's timer is at most 8.7 ps optimistic, so 10 ps is kept.

Placement
---------

The density map (``make placement_report``, 10 um bins, macros taken out) has about a fifth of its
bins under 10% on both outlines (80 of 352 on the trial die, 56 of 313 on the new one). These are the
placer's whitespace at its 62% target density, along the west edge above the bank row and in the
north-east, where no pins or macros pull cells. We left the density target as it is, because spreading
the cells would lengthen the nets of the north-centre logic.

On the new outline 14 of the 549 export port registers sat 20 to 100 um south of their pins:
capture_valid, capture_target, capture_kind, capture_mask and two data bits, pulled toward the logic
they fan out to. The global placement stage now sets every export capture flop and the exp_ready flop
in four rows under the north edge, in pin order, fixed while the rest is placed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Pin to flop, mean (um)
     - Median (um)
     - Max (um)
     - Beyond 20 um
   * - Trial die, placed
     - 2.9
     - 2.5
     - 21.8
     - 2
   * - 54% outline, placed
     - 4.2
     - 2.6
     - 99.5
     - 14
   * - 54% outline, port registers held, placed
     - 1.6
     - 1.7
     - 2.6
     - 0
   * - 54% outline, port registers held, final
     - 1.9
     - 1.8
     - 4.5
     - 0

Holding them cost 5.6 ps of flow setup slack (+19.0 to +13.4 ps) and 2.2% more routed wire. The
sign-off figures of the final layout are in signoff.rst.
