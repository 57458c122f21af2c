First placement
===============

The W = 16 netlist (75,297 logic cells, 18,437 flops) was taken through the floorplan, macro
placement, the VDD_DCC region, pins, taps, the power grid, the scan swap, global placement, scan
stitching and detailed placement with ``make place``. Timing is at SS with ideal clocks, the 5%
derates and 28 ps of setup uncertainty, on placement parasitics.

.. image:: placement.png
   :width: 600

The die is 232.47 x 154.98 um (3:2) with a core of 35,196 um2. Placed utilisation is 49.4%, which
leaves the planned 15% for the clock tree and repair. The VDD_DCC region holds the 27,940 cells of
u_dcc and nothing else. The eight scan chains have 2,068 flops each in the default domain and 3,014
and 3,015 in the region.

.. list-table:: Placement results
   :header-rows: 1

   * - Mode
     - Worst setup slack
     - TNS
   * - func
     - +9.8 ps
     - 0
   * - dcc_off
     - +9.8 ps
     - 0

The worst path runs from a tile coverage flop (``u_tile.slot_cov``) through the open-slot choice to
the open-order queue (``u_tile.u_open_queue.entry``). The next ones are the block address adder in
the packet control (``u_config.q_addr``) and the format lanes' rounding (``stage_sticky``). All meet
the specification's placement goal of -47 ps.

The drop estimate uses TT power with every pin toggling 0.2 a cycle and the macros at the
specification's figures, since no workload activity exists at this stage, so it is an estimate.

.. list-table:: Static drop estimate at placement
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of 0.7 V
     - Limit
   * - VDD
     - 7.48 mV
     - 1.07%
     - 2.4%
   * - VDD_DCC
     - 6.49 mV
     - 0.93%
     - 2.4%
   * - VSS
     - 10.93 mV
     - 1.56%
     - 2.4%

``make check_floorplan`` passes on this layout: 3:2 die, macros in R0 or MY, pins on their edges,
the region's contents, every cell on its domain's supply, the eight chains and the routing layers.
Hold, the clock tree and routing are not built at this stage.
