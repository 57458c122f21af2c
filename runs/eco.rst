Functional ECO for release 1.1
==============================

Release 1.1 changes how ECC_INJECT is ordered against a block reset and a power-down (design review,
finding F7, RTL commit 9dd7326). We did not run the flow again. The new RTL was synthesized, its
difference from the 1.0 netlist was taken as a patch, and the patch was applied to the routed 1.0
database in one scripted stage (flow/functional_eco.tcl). ``make`` rebuilds the 1.0 netlist and layout
from the 1.0 RTL first and checks both against the released checksums (release/1.0), so the ECO
always starts from the released layout.

Figures come from the ECO stage's report and from the sign-off run of the ECO layout at commit 907c768
(``--only`` frozen, structure, routing, parasitics, slack, electrical and equiv). The 1.1 release run
(commit 4fc2484, runs/signoff.rst) rebuilt the same layout, byte for byte, and gave the same figures.
Its drc check passed on 74 of the 368 windows that the command draws, with no marker outside the 14
rules that stock blocks break, as on 1.0.

.. image:: eco_layout.png
   :width: 600

The picture shows the ECO layout with the cells that the ECO added in magenta, each drawn 1.5 um
larger so that it shows. They sit between the export capture flops under the north pins and the
intake and packet control below them. The one cell further south, at the west of the region's top
edge, drives a register input that lies there.

Patch
-----

The 1.0 and 1.1 netlists have the same 38,819 compare points (register and clock gate inputs, macro
inputs and output ports). Random simulation of both on 16,384 values found 5 changed points, and the
equivalence checker found the other 22 in three rounds. The patch ends when the checker proves the
patched 1.0 netlist equal to the 1.1 netlist, register by register.

.. list-table::
   :header-rows: 1

   * - Changed points
     - Registers
   * - 16 in the packet control
     - u_config state[0] and state[2], settle_count, operation, packet_target, pending
   * - 9 in the intake
     - u_intake count, read_pointer, write_pointer, select_capture, select_entry0, select_entry1,
       exp_ready, capture_dcc_available
   * - 2 clock gate enables
     - u_intake.u_entry0_gate and u_entry1_gate

The patch holds 123 cells and reuses 77 nets of the 1.0 netlist that carry the same values. A cone
stops at the output of a DCC clamp and reuses no net inside u_dcc, so the new cells, all of the
default domain, meet the DCC domain only through its clamps.

Layout
------

The stage reads the 1.0 final database, takes out the fill and decap cells, adds the patch and removes
the logic that fed only the reconnected inputs. New cells start between the drivers of their inputs
and the loads of their outputs and are legalized with every other cell locked. Each round then routes
the nets whose pins changed, extracts the layout and repairs what misses at SS and FF.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed again
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Router DRC
   * - 1, patch placed
     - 269
     - -428.6
     - +6.0
     - 0
   * - 2
     - 106
     - -44.2
     - +6.0
     - 0
   * - 3
     - 62
     - -4.1
     - +6.0
     - 0
   * - 4
     - 2
     - +0.1
     - +6.0
     - 0

Slack in this table is the flow's, on its own extraction. Repair sized the new cells and added none.
Fill and decap were put back in place wherever no new cell stands (108,231 of 108,397), and 330 new
fill cells closed the gaps that the removed logic left.

The frozen-layout check of sign-off compared the ECO layout with the 1.0 final DEF, with ports, clock
tree, placement, pins, pin order and outline kept, and the 67 removed cells listed as exceptions:

.. list-table::
   :header-rows: 1

   * - Cells added
     - Cells removed
     - Cells resized
     - Cells moved
     - Nets routed again
   * - 123
     - 67
     - 0
     - 0
     - 391

Of the removed cells, 43 were in the packet control, 23 in the intake, and one was a hold buffer.
Sign-off routing found no open, short or rule violation in 86,127 signal nets. Wire length went from
578,435 um to 582,996 um (+0.8%).

Timing
------

Sign-off slack before (1.0 release run) and after the ECO. The worst setup path at SS is now a new
one, from the synchronized reset por_n_q through the patch to u_intake.exp_ready (+18.3 ps). The
encoder's path of runs/worst_paths.rst follows at +20.4 ps, unchanged. The worst hold end is still
the scan stitch into u_tile.pending_hot.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - func
     - SS
     - +20.4
     - +18.3
     - +17.1
     - +17.2
   * - func
     - FF
     - +179.1
     - +177.7
     - +5.9
     - +6.0
   * - dcc_off
     - SS
     - +20.4
     - +18.3
     - +17.1
     - +17.2
   * - dcc_off
     - FF
     - +179.1
     - +177.7
     - +5.9
     - +6.0
   * - shift
     - SS
     - +9077.4
     - +9075.3
     - +17.1
     - +17.2
   * - shift
     - FF
     - +9269.4
     - +9267.9
     - +5.9
     - +6.0

The table was written by scripts/slack_table.py from the two runs' report.json.

What failed on the way
----------------------

* The first ECO layout (commit 4edf3a2) missed setup by 730 ps at SS (26 ends, from the export capture
  flops to the skid buffer's count), broke the 320 ps slew limit at two new cells, and fed logic
  straight from the pwr_dcc_req port. Each new cell had been placed at the mean of every cell on the
  nets it taps, and the repair ran before the new nets were routed, so it saw them without wires.
  Placement between drivers and loads, repair rounds on the extracted layout and the port's buffer as
  the tap cured all three (commit 0f7145f).
* The second (commit 0f7145f) failed make check_domains: four new cells of the default domain were fed
  by nets of the DCC domain without a clamp, because the patch had copied clamp gates and reused nets
  inside the domain. Commit 907c768 stops cones at the clamps.

Not checked here
----------------

* The flow repairs setup to zero on its own extraction, which read the released worst path 7 ps worse
  than sign-off. No margin is built into the stage. Sign-off read the worst new path at +18.3 ps.
* The frozen-layout check does not compare fill and decap cells, so the 166 that the new cells
  displaced are not listed and not judged.
