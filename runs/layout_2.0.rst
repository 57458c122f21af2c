Release 2.0 layout
==================

The 2.0 layout is a new run of the flow (``make final``, ``build/layout``) on the gated netlist of
RTL commit 1143f86, which has a clock gate in front of each of the 20 macro clock pins and 1,842 gates
inferred by synthesis (ICGx1, eight registers at least) beside the RTL's 13 unit gates. Every figure
here comes from the flow's own timer on its own extraction unless a row says otherwise, and every
figure that includes the SRAMs rests on their typical-only views, so it is an estimate.

.. image:: layout_2.0.png
   :width: 600

The routed layout. Spare cell groups are magenta, clock gates green, the VDD_DCC region orange.

Outline
-------

The floorplan script sizes the core from the scan netlist's cell area, with the growth of the 1.x
layout (6.9%) and its tap share, at 54% utilisation and 3:2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 2.0
   * - Cell area of the scan netlist
     - 12,337 um2
     - 11,509 um2
   * - Core
     - 33,239 um2
     - 31,523 um2
   * - Die
     - 225.99 x 150.66 um (34,048 um2)
     - 220.32 x 146.88 um (32,361 um2)
   * - Utilisation of the routed layout (floorplan check)
     - 53.8%
     - 54.7%
   * - VDD_DCC region
     - 
     - 106.5 x 82.1 um
   * - Supply bump sites (VDD, VDD_DCC)
     - 9, 3, the column at x = 220 um with its pads partly off the die
     - 9, 3, all whole pads, beside 12 VSS

The die is under the specification's ceiling of 34,200 um2. The floorplan check now holds a routed
layout to 54% within one point, and a placed one, as before, between the share before growth and 56%.

Floorplan
---------

- Macro rows, the region, the pins and the grid come from the same scripts as in 1.x, which derive
  them from the core. The bank row, the queues in the south-west and the metadata macros at the
  region's south-west corner keep their places relative to the core.
- The bump array is now centred on the die in each direction with whole 16 um pads only. Left at
  20 um from the corner, the 2.0 die would keep 15 whole pads (5 VDD, 2 VDD_DCC), since the column at
  x = 220 um and the row at y = 140 um stick out. Centred, the same 40 um array gives 6 x 4 sites.
  The M8 and M9 meshes follow the array, so every pad still covers two straps of its net both ways.
- The empty areas along the west edge and in the north-east of 1.x come back. They are the placer's
  whitespace at its 62% target density, where no pins or macros pull cells. We tried a target of 50%,
  which spreads the cells over the whole core, and kept 62% because of what it cost:

.. list-table::
   :header-rows: 1

   * - Density target (same grid)
     - Routed wire
     - Setup at SS after detailed routing
     - Hold at FF
   * - 50%
     - 565,543 um
     - +11.5 ps
     - +6.2 ps
   * - 62%
     - 520,912 um
     - +17.5 ps
     - +6.2 ps

Test enables
------------

Synthesis ties the test enable of its inferred gates low. The scan swap stage joins every tied SE to
scan_en, so that shift reaches every flop, and removes the ties left without loads:

::

   SCAN 1842 of 1875 clock gates take scan_en (688 in region DCC), 36 ties removed

The 688 gates of u_dcc are in the region's group by their names, so they sit on VDD_DCC with their
registers. The stage stops if a gate is left tied, and the floorplan check traces every gate's SE
back to scan_en (``tests/cases/check_floorplan_tied_gate.tcl`` ties one gate low, which the check
refuses).

Clock gates and tree
--------------------

After global placement a new stage places each inferred gate at the centre of its registers. A gate
whose registers span more than 40 um is split by 40 um tiles of the core, one gate per tile, with a
lone register given to the nearest tile. 17 gates were cloned into 18 more (their list is in
``reports/clock_gates.txt``). The macro clock gates stand just outside each macro's halo beside its
clock pin.

The inferred gates come from synthesis as ICGx1. On the first tree built with them the tree builder
put buffers below almost every gate, and the macro gates, each loading a 25 fF pin, were far late:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock buffers
     - Latency at the flops
     - Skew (tree builder)
     - Latest macro pin
   * - Gates as synthesised (ICGx1)
     - 3,716 (1,402 gates drove two BUFx4, 380 a BUFx24)
     - 338 to 365 ps
     - 26.4 ps
     - 565 ps
   * - Inferred gates ICGx4, macro gates ICGx8DC
     - 664
     - 371 to 391 ps
     - 20.3 ps
     - 23 ps after its leaf

So the flow sizes every inferred gate to ICGx4 (48 ps edge at SS on 11 fF, which covers eight flops
and their wire) and every macro gate to ICGx8DC. Each gate then drives its registers with no buffer
below it. As in 1.x the tree is built without the macros: each macro gate's clock pin comes off the
tree and returns after it, on the net that feeds the leaf buffer nearest its macro pin, so that the
gate stands in for a leaf buffer. The stage then moves a gate one buffer up wherever that brings the
macro pin nearer its leaf's arrival. None moved: every macro pin came 10 to 23 ps after its leaf.

Skew at the port registers (``make check_clock_ports``, hand-off SPEF) passed in all three modes and
corners: worst 18.3 ps from the mean at SS, 15.1 ps at TT and 13.1 ps at FF, in a window of 47.2 ps.
The largest clock slew at TT is 42.5 ps, against 60 ps.

Clock gate enables
------------------

A gate's clock pin is clocked about 90 ps before its registers (283 to 300 ps against 380 ps at SS),
so its enable loses that much against a register path. Every stage writes the worst enable of each
unit to ``reports/STAGE_enables.txt``. On the final layout:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Worst enable slack
     - Start of the worst path
   * - u_dcc.u_metadata
     - 45
     - +28.6 ps
     - u_dcc.u_metadata.last_index[2]
   * - u_intake
     - 69
     - +38.6 ps
     - exp_valid (port)
   * - u_burst
     - 184
     - +47.4 ps
     - l2w_ready (port)
   * - u_dcc.u_state_ram, u_dcc.u_tag_ram (macro gates)
     - 5 each
     - +62.9 ps
     - u_dcc.u_metadata.walk_index[0]
   * - u_tile.u_bank0 to u_bank7
     - 10 each
     - +69.0 ps
     - u_sequencer.clamp_open_q
   * - every other unit
     - 
     - +75 ps or more
     - 

The worst enable moved from stage to stage: +41.2 ps after the tree, +19.4 ps after global routing
(9 gates under 30 ps), +28.6 ps on the final layout (3 gates, all in u_dcc.u_metadata). The enables
from exp_valid and l2w_ready, and the metadata update's ``clockgate$_3``, are the ones that the RTL
should take from a register if later changes cost them slack.

Spare cells
-----------

A stage after the gates places a group of two NAND2x1, two NOR2x1, two INVx1, a BUFx2, an AOI22x1,
an AO22x1 and an SDFHx1 on a 30 um grid over the core, leaving out sites on a macro, its halo or the
region's keep-out. The kit has no two-input multiplexer, so the AO22x1 with one of the inverters on
the select stands in for it. Each group has its own TIELO, which holds every input low, and groups
in the region join its group and sit on VDD_DCC. The flop hangs on clk, or in the region on the DCC
domain's gated clock, so it is an ordinary sink of the tree. Gates and ties are set dont-touch, the
flop is not, since the tree builder must reconnect its clock pin. All 308 cells (28 groups, 7 on
VDD_DCC) reached the final layout. Their list is ``doc/spare_cells.csv``, written by ``make
spare_list``. The floorplan check leaves spare flops off the scan chains.

Timing by stage
---------------

Setup at SS and hold at FF, with the flow's constraints (scan_en and test_mode free).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Area (um2)
   * - Detailed placement, ideal clocks (func and dcc_off)
     - +12.9
     - 
     - 
   * - Clock tree, after repair
     - +23.2
     - +5.5
     - 17,050
   * - Global routing, before repair
     - +8.3
     - -1.1
     - 17,050
   * - Global routing, after repair
     - +12.7
     - +5.8
     - 17,156
   * - Detailed routing (extracted)
     - +17.5
     - +6.2
     - 17,156
   * - ECO, hold repaired to 8 ps
     - +17.6
     - +10.3
     - 17,259
   * - Final
     - +17.5
     - +10.3
     - 17,259

Global routing ended with 36 overflowed gcell edges before repair and 24 after it, all of them
horizontal edges at the bank pins in the bank row's channels, as in the 1.x layout (18). The detailed
router finished them with no violation and no antenna fault.

The ECO stage first found nothing to repair, since both margins were 0. Sign-off then read hold at
FF at +1.0 ps on that layout, where the flow read +8.8 ps for the same path (scan_in[1] to the SI
pin of ``u_tile.u_raw_reader.out_data[38]``). The ECO stage now repairs hold to 8 ps on the routed
database. It added 1,415 hold buffers, 1,270 of them in front of SI pins, and routed 2,827 nets
again, with no router violation left. The final layout has 76,584 cells (4.4% SLVT), 1,893 clock
gates, 664 clock buffers and 6,875 hold buffers.

Static IR drop
--------------

The flow's estimate (``make ir``, placed layout, 0.2 toggles a cycle, the macros at the
specification's power) on the 24 bump sites:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of 0.7 V
     - Limit
   * - VDD
     - 6.23 mV
     - 0.89%
     - 2.4%
   * - VDD_DCC
     - 8.48 mV
     - 1.21%
     - 2.4%
   * - VSS
     - 9.19 mV
     - 1.31%
     - 2.4%

The sign-off drop solve, on the workload's activity, was not run on this layout.

Sign-off timing
---------------

``signoff run signoff/gbuffer_writer.toml --only slack,electrical`` read the layout before the hold
ECO (``build/signoff_h2``, stopped after four of its nine modes and corners once the ECO was
decided) and the final layout (``build/signoff_h2_eco``, all nine). The flow's figures are for the flow's constraints, in which
scan_en and test_mode are free. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Layout, mode and corner
     - Sign-off setup
     - Sign-off hold
     - Flow setup
     - Flow hold
   * - Before the ECO, func SS
     - +26.2
     - +19.5
     - +17.5
     - +19.3
   * - Before the ECO, func FF
     - +166.0
     - +1.0
     - +161.8
     - +6.2
   * - Before the ECO, func TT
     - +127.0
     - +11.9
     - 
     - 
   * - Before the ECO, dcc_off SS
     - +26.2
     - +19.5
     - 
     - 
   * - Final, func SS
     - +26.1
     - +21.9
     - +17.5
     - +22.9
   * - Final, func FF
     - +167.1
     - +10.0
     - +161.9
     - +10.3
   * - Final, func TT
     - +127.5
     - +15.4
     - 
     - 
   * - Final, dcc_off SS
     - +26.1
     - +26.4
     - 
     - 
   * - Final, dcc_off FF
     - +167.1
     - +10.0
     - 
     - 
   * - Final, dcc_off TT
     - +127.5
     - +15.4
     - 
     - 
   * - Final, shift SS
     - +9,072.5
     - +21.9
     - 
     - 
   * - Final, shift TT
     - +9,201.7
     - +15.4
     - 
     - 
   * - Final, shift FF
     - +9,270.7
     - +10.0
     - 
     - 

Sign-off reads setup about 9 ps better than the flow, and hold at FF worse, by up to 7.7 ps on a
scan input's path. The final layout keeps +26.1 ps of setup at SS and +10.0 ps of hold at FF, against
+18.3 and +6.0 ps for release 1.1. Slew, capacitance and fanout met their limits in every mode and
corner that was read (worst slew slack 99 ps, worst capacitance slack 10.1 fF).

Checks
------

The project's own checks passed on the final layout: the floorplan check on the placed and the
final layout (and its two failing cases), the port register skew, the domains against the UPF, and
the hand-off constraints against constraints/ in all modes and corners. The sign-off checks other
than slack and electrical were not run on this layout, among them ir, clocks, structure, equiv, rtl,
routing, antenna and drc. The spare cells' gates have tied inputs and unread outputs, which the
structure check may count as constant outputs. The drop figures above are the flow's estimate, not
the sign-off solve.
