Release 2.0 layout
==================

The 2.0 layout is a new run of the flow (``make final``, ``build/layout``) on the gated netlist of
RTL commit 1143f86, which has a clock gate in front of each of the 20 macro clock pins and 1,842 gates
inferred by synthesis (ICGx1, eight registers at least) beside the RTL's 13 unit gates. Every figure
here comes from the flow's own timer on its own extraction unless a row says otherwise, and every
figure that includes the SRAMs rests on their typical-only views, so it is an estimate.

.. image:: layout_2.0.png
   :width: 600

The routed layout with registered full flags. Spare cell groups are magenta, clock gates green,
the VDD_DCC region orange.

Registered full flags
---------------------

The current 2.0 layout is the same flow on RTL commit ad42114, in which each slot's full flag is a
register loaded with its coverage (doc/design_review.rst, P6), so that the sign-off timing audit's
search time falls from about 26 s to 2.5 s (runs/signoff.rst). Its synthesis infers 1,874 gates
(32 more, since each slot's 65 registers now take nine gates of at most eight instead of eight). The sections below this one describe
the first 2.0 layout of commit 1143f86, and this table compares the two, with the flow's figures
from ``build/layout/logs`` of each run:

.. list-table::
   :header-rows: 1

   * - Figure
     - First 2.0 layout
     - Registered full flags
   * - Synthesized cells, registers (synthesis estimate)
     - 66,691, 18,452
     - 67,711, 18,484
   * - Cell area estimate of synthesis
     - 14,645.7 um2
     - 14,745.1 um2
   * - Die
     - 220.32 x 146.88 um (32,361 um2)
     - 221.13 x 147.42 um (32,599 um2)
   * - Setup at SS, clock tree / global route / detailed route / final (ps)
     - +23.2 / +12.7 / +17.5 / +17.5
     - +16.5 / +13.4 / +12.2 / +11.6
   * - Hold at FF, final (ps)
     - +10.3
     - +10.1
   * - Design area, final
     - 17,259 um2
     - 17,289 um2
   * - Clock gates, clock buffers, hold buffers in the final layout
     - 1,893, 664, 6,875
     - 1,924, 568, 6,332
   * - Registers, final
     - 18,480
     - 18,512
   * - ECO nets routed again
     - 2,827
     - 2,841

The worst setup path moved. The flow's final timer read it in the encoder's packer on the first
layout and in the encoder reader's side address on this one, and sign-off on the block address of
u_config and then on the side address (runs/worst_paths.rst). None of them passes the full flags, so
the 5.9 ps lower final setup is the spread between two placements, not the flags' logic. Each slot's flag adds an OR of the quad's coverage into the AND of its
coverage, which costs about 100 um2 of synthesized cell area (0.7%) and 30 um2 of placed design
area, and the die grows by 0.7% with it, within the specification's ceiling of 34,200 um2.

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

Hold at scan inputs, flow and sign-off
--------------------------------------

Before the ECO, sign-off read hold at FF of +1.0 ps from scan_in[1] to the SI pin of
``u_tile.u_raw_reader.out_data[38]``, where the flow's timer read +8.8 ps. We timed that path and
every hold endpoint at FF again in func, on the databases of the release run of commit aafb965
(``build/layout/detail_route.odb`` before the ECO, ``final.odb`` after it). We started from the
router's timer as the flow runs it and changed one input at a time until it read what sign-off
reads. Sign-off's figures for the final layout are its own (``timing/func/FF`` of its out folder).
Before the ECO they come from an OpenROAD session set up as sign-off's, which gives sign-off's
figures to 0.01 ps on the final layout. Hold slack of the path at FF in ps:

.. list-table::
   :header-rows: 1

   * - Timer and inputs
     - Before the ECO
     - Final
   * - Router's timer as the flow runs it (its own extraction, constraints/flow.sdc, port delays
       from ``u_tile.a_addr[0]``)
     - +8.62
     - +30.15
   * - Port delays from sign-off's reference register
     - +4.37
     - +27.36
   * - Also sign-off's extraction
     - +0.92
     - +23.17
   * - Also constraints/func.sdc (scan_en and test_mode held at 0)
     - +0.92
     - +23.17
   * - Sign-off
     - +1.03
     - +23.29

Sign-off's reference register is ``u_dcc.u_encoder.line_data[1267]`` before the ECO and
``u_tile.u_encoder_reader.out_data[391]`` on the final layout. The +8.8 ps of the first reading is
+8.62 ps in ours, on a database whose flow figures (+6.2 ps worst hold) and sign-off figures
(+1.0 ps) are those above.

The worst scan input path is scan_in[2] to ``u_bist.bist_fail[1]``. Sign-off's hold rows for the
two paths on the final layout (slack in ns), and the flow's timer on the same layout:

::

   slack  min  hold  0  0.015900  u_bist.bist_fail[1]$_SDFFE_PP0P_/SI  scan_in[2]
   slack  min  hold  0  0.023290  u_tile.u_raw_reader.out_data[38]$_DFFE_PP_/SI  scan_in[1]

   u_bist.bist_fail[1]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)  256.30  275.75   19.45 (MET)
   u_tile.u_raw_reader.out_data[38]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  242.18  272.33   30.15 (MET)

Two causes add up to the difference:

* The reference register. Port delays count from the register nearest the mean clock arrival,
  which ``at_mean_arrival`` of the sign-off command's SDC procedures picks when the constraints
  are read. The detailed routing, ECO and final stages read the flow's constraints before their
  extraction, so it ranks the registers on clock arrivals without wires. At FF their mean is then
  128.1 ps, against 212.1 ps with the extraction. On the final layout the register it picks,
  ``u_tile.a_addr[0]``, arrives 2.85 ps after the extracted mean at FF and 4.66 ps after it at
  SS. Sign-off ranks after reading its own extraction. Every input's hold path in the flow
  therefore starts later than in sign-off, on this path by 4.25 ps before the ECO and 2.79 ps on
  the final layout, and no register path moves.
* The extraction. On the final layout the router's extraction holds 93.2 pF over all nets, 11%
  more than sign-off's 83.7 pF, with about the same resistance (24.5 against 24.9 MOhm, vias
  included in both). The slower data path reads better hold, and the extra load on the clock tree
  moves the capturing clock against the reference. On this path that is 3.45 ps before the ECO and
  4.19 ps on the final layout, 1.3 ps of it at the capturing register's clock.

Nothing else counts. With sign-off's reference register and extraction, the router's timer
reads sign-off's slack within 0.12 ps on the path. Holding scan_en and test_mode at 0 changed no
endpoint by more than 0.01 ps, and the capturing register's clock gate
(``u_tile.u_raw_reader.clockgate$_18``) passes the clock at the same time either way. The port's
drive (BUFx2 at the fast corner, 0 ps of -min budget in both) gives the same 8.7 ps slew at
scan_in[1] in both timers on the same extraction.

By class, flow minus sign-off at FF in ps, as the mean and then the largest amount by which the
flow reads better:

.. list-table::
   :header-rows: 1

   * - Class and layout
     - Endpoints
     - As the flow runs
     - Sign-off's reference
     - Also sign-off's extraction
   * - scan_in to the first SI of each chain, before the ECO
     - 8
     - +5.39, +7.59
     - +1.14, +3.34
     - -0.03, +0.08
   * - The same, final
     - 8
     - +4.44, +6.86
     - +1.65, +4.07
     - -0.03, +0.08
   * - Other inputs to registers, before the ECO
     - 708
     - +4.74, +6.65
     - +0.49, +2.40
     - -0.05, +0.08
   * - The same, final
     - 708
     - +3.75, +5.66
     - +0.96, +2.87
     - -0.05, +0.08
   * - Register to SI, before the ECO
     - 18,444
     - +0.67, +4.11
     - +0.67, +4.11
     - 0.00, +0.12
   * - The same, final
     - 18,444
     - +0.69, +4.13
     - +0.69, +4.13
     - 0.00, +0.12

Of the 1,270 hold buffers that the ECO put in front of SI pins, 4 sit on scan input paths and the
rest on register-to-SI paths, where only the extraction differs. Before the ECO, 118 of those
18,444 endpoints read more than 2 ps better in the flow, and the 523 under 12 ps in sign-off read
0.6 ps better on average. Sign-off then read 5 endpoints under 8 ps and none under 0. The flow read
3 under 8 ps, all register to SI, as the ECO's log reports.

A repair by class for the next release, with the flow and constraints of 2.0 left as they are:

* The routed stages read their extraction before the flow's constraints, as the hand-off
  constraints stage does. This alone took the path before the ECO from +8.62 to +5.76 ps. The
  rest comes from the one reference register that a session with SS and FF holds for both. Picked
  at FF alone, with sign-off's extraction, it gave +23.45 ps on the final layout against
  sign-off's +23.29 ps.
* Hold is repaired on sign-off's extraction, which OpenROAD writes from the routed DEF in about a
  minute on one thread. With sign-off's reference register and extraction, the flow's timer read
  no scan input, input port or SI endpoint of either layout more than 0.12 ps better than
  sign-off, so the ECO's margin can go from 8 ps to about 1 ps.
* Where the router's extraction stays, a margin of about 4 ps covers it on every class we timed.
  After the reference fix, inputs read at most 4.07 ps better than in sign-off, and register paths
  within 20 ps of the limit at most 3.5 ps.

Not checked: setup and the SS corner, where the flow's reference register is 4.66 ps late and
reads input setup worse and output setup better by about that much. The TT corner, dcc_off and
shift were not timed again, nor hold at the SRAM pins, which the flow already covers with 10 ps of
hold uncertainty on their clock pins.

The figures come from these sessions, one thread each, with detail_route in place of final for the
layout before the ECO. Sign-off's extraction, in openroad, equals its FF parasitics apart from the
date line:

::

   read_lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
   foreach lef [glob $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
     read_lef $lef
   }
   foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256 fakeram7_64x28} {
     read_lef $FLOW_HOME/platforms/asap7/lef/$macro.lef
   }
   read_def build/layout/final.def
   foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
     [[ord::get_db_tech] findLayer $layer] setResistance $ohms
   }
   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $FLOW_HOME/platforms/asap7/rcx_patterns.rules
   write_spef signoff_ff.spef

The flow's side ran in the router's shell from the repository root, with FLOW_BUILD_DIR at a copy
of the stage's database and SDC_FLOW at the constraints:

::

   source flow/setup.tcl
   source flow/closure.tcl
   open_stage final {SS FF}
   set ::clock_tree_built 1
   read_flow_constraints
   set_wire_model
   read_spef SPEF
   report_checks -path_delay min -scenes FF -from [get_ports {scan_in[1]}] \
     -to [get_pins {u_tile.u_raw_reader.out_data\[38\]$_DFFE_PP_/SI}] -format full_clock_expanded
   foreach end [sta::find_timing_paths -path_delay min -scenes FF \
       -group_path_count 10000000 -endpoint_path_count 1] {
     puts "[get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] [$end slack]"
   }

SPEF is the flow's own ``final.spef`` or the file above. For sign-off's reference register,
SDC_FLOW named a copy of constraints/ whose ports.sdc sets ``outside`` to ``-clock clk
-reference_pin`` and that register's clock pin. The endpoints were matched with the hold rows of
sign-off's ``sta.tsv``. The session set up as sign-off's reads the FF libraries (with the clock
gate arcs mended as sign-off mends them), the DEF and this SPEF, sources
``/opt/signoff/sdc.tcl``, sets ``::clock_tree_built``, sources constraints/func.sdc from the root,
propagates the clocks and reads the SPEF again, as sign-off does.

Checks
------

The project's own checks passed on the final layout: the floorplan check on the placed and the
final layout (and its two failing cases), the port register skew, the domains against the UPF, and
the hand-off constraints against constraints/ in all modes and corners. The sign-off checks other
than slack and electrical were not run on this layout, among them ir, clocks, structure, equiv, rtl,
routing, antenna and drc. The spare cells' gates have tied inputs and unread outputs, which the
structure check may count as constant outputs. The drop figures above are the flow's estimate, not
the sign-off solve.
