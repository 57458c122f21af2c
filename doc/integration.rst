Integration notes
=================

``gbuffer_writer`` is a flat ASAP7 hard block with 12 SRAM macros, one clock (``clk``, 943 ps at SS)
and two supplies, VDD and the switchable VDD_DCC. The chip places it as a 3:2 rectangle, reaches its
signal pins on the north, south and west edges and feeds its supplies through bumps straight above it
on M9. Behaviour at the ports is specified in the interface specification, and the units, floorplan and
grid in the design plan.

The layout handed off is release 2.3, a new layout of new RTL: L2 writes of the same bytes keep the
order in which their blocks were closed across the raw path and the encoder, ECC_INJECT waits for
every compressed block closed ahead of it, and a quad that hits an open block no longer waits while
32 blocks are held. The behaviour at the ports is otherwise that of 2.2, and the pins keep their
sides, order and layers. The tile assembly's new registers take the die to 225.99 x 150.66 um, the
largest 3:2 die within the specification's limit of 34,200 um2, so the outline, pin coordinates,
bump array and VDD_DCC region are new against 2.0 to 2.2, and a chip floorplan built around 2.2 must
take the new LEF view and bump map as well as the new netlist, GDS, timing views, SPEF, hand-off
constraints and UPF. The hand-off set now holds a UPF of the hand-off netlist (Power intent and
sequence). The final layout holds 709 hold buffers, at most one on any port input.

Release 2.0 gates the clock of all 20 macro ports and of most registers to cut power, and it is a new
layout of that RTL at 54% utilisation. The clock gates are described in the clock gating notes. The
behaviour at the ports, the pins, their order and their layers are those of release 1.1. The outline,
bump array, VDD_DCC region, clock tree and scan chains of 2.0 are new against 1.x, so a chip
floorplan built around 1.x must take the new abstract and bump map.

Figures that depend on the layout come from the 2.3 release run, ``make signoff`` on a clean clone of
commit 546f6df with an empty build folder, which ended SIGNOFF PASS, unless a section names another
source. Its die is 225.99 x 150.66 um and its core 223.83 x 148.50 um inside a 1.08 um margin, at
54.09% utilisation (2.2: 53.16% on 221.13 x 147.42 um).

Releases 2.2 (commit 70e63e3), 2.1 (commit c30c6da) and 2.0 (commit 51718c3) stay signed off.
Release 1.1 (commit 4fc2484) was the 1.0 layout with a functional ECO, on a die of the same size as
2.3's.

Hand-off views
--------------

``make final`` writes the hand-off views into ``build/handoff`` from the final layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - gbuffer_writer.v
     - Flat netlist, without taps, decap and fill
   * - gbuffer_writer.upf
     - Power intent of that netlist (Power intent and sequence)
   * - gbuffer_writer.gds, gbuffer_writer.lef
     - Layout and abstract
   * - gbuffer_writer_SS.lib, gbuffer_writer_TT.lib, gbuffer_writer_FF.lib
     - Timing views
   * - gbuffer_writer_SS.spef, gbuffer_writer_TT.spef, gbuffer_writer_FF.spef
     - Parasitics
   * - sdc/MODE_CORNER.sdc
     - Constraints of func, dcc_off and shift at SS, TT and FF (Timing)
   * - gbuffer_writer_scan_chains.txt
     - Scan chain order (Test)

Abstract
--------

The LEF view has every signal pin on the die edge and the three supplies as M9 pins. It blocks M1 to
M9 over the whole die, so the chip routes nothing across the block. The pin sides and layers are set by
flow/pins.tcl and held by scripts/check_floorplan.tcl in CI and on the final layout. On each edge the
release layout has the same pins in the same order and on the same layers as the 1.1 release layout.
Pins are spread evenly along their edge segment, so their coordinates move with the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Pin centres (release layout)
     - Order
   * - North
     - M5
     - 550 (exp_*) in 560 slots across the core width
     - x 3.28 to 222.73 um
     - exp_data pixels 0 and 1 on the west half, the 38 control pins (exp_valid, exp_ready, exp_kind,
       exp_target, exp_quad_x, exp_quad_y, exp_pixel_mask) in the middle, pixels 2 and 3 on the east
       half, and 5 free slots at each end
   * - South
     - M5
     - 319 (l2w_*)
     - x 60.73 to 111.61 um
     - From the burst address queue's halo to the region's keep-out: l2w_valid, l2w_ready, l2w_last,
       l2w_addr, then each byte of l2w_data followed by its strobe bit
   * - West
     - M4 and M6 in turn
     - 40
     - y 85.74 to 147.73 um
     - Above the tile bank row, from the bottom: bist_*, scan_*, test_mode, clk, rst_n, por_n, pwr_*,
       err_*
   * - Top
     - M9
     - VDD, VDD_DCC, VSS
     - 
     - The supply straps of the top mesh (below)

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Domain
     - Feeds
     - Bump sites (release layout)
   * - VDD
     - PD_TOP
     - Everything outside ``u_dcc``: intake, format encode, tile banks, burst writer, clamps, power
       sequencer, BIST controller and the whole clock tree up to the DCC clock gate
     - 9
   * - VDD_DCC
     - PD_DCC
     - ``u_dcc`` (encoder, metadata update, the two 256x32 macros), its clock gates and the buffers
       of its clock branch and of its nets, all inside the fenced region
     - 3
   * - VSS
     - both
     - Every cell and macro, one net
     - 12

Both supplies are at the same voltage (0.63 V at SS), so the block has no level shifters. VDD_DCC
must be switched outside the block, since the block holds no power switch.

Bump sites stand on a 40 um array of whole 16 um pads, centred on the die in each direction. On the
die of 2.3 that gives 6 columns and 4 rows, with the first site 12.995 um from the west edge and
15.33 um from the south edge, so the sites lie at x = 12.995 to 212.995 um and y = 15.33 to 135.33 um
and all pads lie wholly on the die. VSS and supply sites alternate in a checkerboard with
VSS at the lower-left site. A supply site whose centre lies in the VDD_DCC region carries VDD_DCC,
every other supply site VDD. The release run's floorplan stage reports 24 whole pads (12 VSS, 9 VDD, 3 VDD_DCC).
The sites are listed by ``bump_sites`` in flow/setup.tcl, and scripts/bump_sources.py turns the same
rule into the source points of the drop analysis, so the chip's bump map must follow this rule or the
drop figures below no longer hold. The M8 and M9 meshes follow the array, so every pad covers two
straps of its net in each direction.

The VDD_DCC region is a fence in the south-east corner of the core. It runs from one halo and one
keep-out east of the tile bank row to the east core edge, at x 112.752 to 224.91 um and y 1.08 to
78.84 um (112.2 x 77.8 um). Its supply sites are (132.995, 15.33), (172.995, 55.33) and
(212.995, 15.33) um. The region has its own VDD_DCC grid, and VSS is shared. A keep-out of 1.08 um
along its west edge keeps the n-wells of the two domains apart, and its east edge is the core edge.

Power intent and sequence
-------------------------

upf/gbuffer_writer.upf describes two domains. PD_DCC holds ``u_dcc`` on supply set SS_DCC (VDD_DCC,
VSS), and PD_TOP holds the rest on SS_TOP (VDD, VSS). The outputs of PD_DCC are clamped in PD_TOP by
ordinary AND gates (clamp value 0), and by OR gates (clamp value 1) on the two metadata BIST fail
flags, all enabled by ``u_sequencer/clamp_open``. Inputs into PD_DCC need no clamp. Scan stitching adds
two NOR gates in PD_TOP (``scan_clamp_6``, ``scan_clamp_7``) that hold scan_out[6] and scan_out[7]
low outside test mode.

upf/gbuffer_writer.upf goes with the RTL. The hand-off netlist is flat, so it comes with a UPF of its
own, ``gbuffer_writer.upf`` among the hand-off views, which the flow writes from the final layout that
the netlist is written from. Its header gives the top, instance count and sha256 of the netlist it belongs to, and the chip must
take both files from one hand-off, because cell and net names change with every layout. It keeps the
supplies, supply sets and power states of the RTL UPF and names the netlist's own objects:

* PD_DCC holds every netlist instance whose supply pin is on VDD_DCC in the layout. That is ``u_dcc``
  with its two macros, and the clock, repair and hold buffers and the spare cells that the flow put
  in the region.
* iso_dcc_low and iso_dcc_high keep their clamp values. Their elements are the PD_DCC output pins that
  drive the clamps, and use_interface_cell names each clamp with the lib cell that repair left it.
  Their isolation signal is the net driven by the OR gate in ``u_sequencer`` that forms clamp_open
  from the enable flop and test_mode, active low.
* iso_dcc_scan is added for the two scan clamps, with clamp value 0 and test_mode as isolation
  signal, active low.

Names are written as the netlist declares them, without the Verilog escape (``u_dcc.u_tag_ram.u_macro``
for ``\u_dcc.u_tag_ram.u_macro``). In the release layout the hand-off UPF puts 23,039 of the 76,969
instances in PD_DCC, 21,788 of ``u_dcc`` and 1,251 added by the flow (976 repair, 164 clock tree and
34 hold buffers and 77 spare cells). It names 374 isolation cells (366 AND2x2_ASAP7_75t_R, 2
AND2x2_ASAP7_75t_L, 1 AND2x2_ASAP7_75t_SL, 1 AND2x4_ASAP7_75t_SL, 2 OR2x2_ASAP7_75t_R and the two
NOR2 scan clamps), and ``_0751_`` is the clamp_open net.

Clock gates follow their domain. The 694 gates of ``u_dcc``, the two metadata macro gates among them,
are VDD_DCC cells in the region with enables from the same domain. The gate of the whole domain
(``u_dcc_clock_gate``), which stops the DCC clock at power-down, is a VDD cell in PD_TOP.

``make check_domains`` holds the final layout to the UPF: every cell of ``u_dcc`` and its two macros
in the region with its supply pins on VDD_DCC, every clamp and every other cell outside it on VDD,
and no signal of PD_DCC reaching PD_TOP except through a clamp. Buffers that the flow adds to the
domain's nets and clock branch carry no hierarchy in their names, so they take the domain of the
region's group. On the release layout the check passes with 54,246 cells in PD_DCC, 2 macros among
them, and 130,008 in PD_TOP, 377 clamp gates among them (the counts include fill and tap cells). It
refuses a region cell moved onto VDD, an intake cell moved onto VDD_DCC and a bypassed clamp.

``make check_handoff_upf`` reads the hand-off UPF with the hand-off netlist and the final DEF. It fails
unless the header matches the netlist, every instance, pin and net that the UPF names is in the
netlist, every PD_DCC instance is on VDD_DCC and every other instance on VDD, and every isolation cell
has its named lib cell, lies in PD_TOP on VDD and is forced to its clamp value by its isolation
signal through buffers and inverters. Every net out of PD_DCC must reach PD_TOP only at the data input
of a named isolation cell. It passes on the release layout. It refuses the RTL UPF, and the hand-off
UPF with one of the flow's PD_DCC clock buffers left out, with one clamp under its RTL name and with a
resized clamp named as the RTL's AND2x2.

The chip's power controller drives a four-phase handshake on pwr_dcc_req and pwr_dcc_ack,
synchronous to clk:

* Power-up: the controller raises VDD_DCC, and only once it is up raises pwr_dcc_req. The
  block starts the domain clock, holds the domain in reset for 16 cycles, opens the clamps and raises
  pwr_dcc_ack. The metadata cache starts with every line invalid. Gates of the domain whose
  registers take its reset are open during that reset, so no gate latch stays unknown after it.
* Power-down: the controller lowers pwr_dcc_req while ack is high. The block holds quads of
  compression-enabled targets, closes their open blocks, drains the encoder, writes back every held
  metadata field, closes the clamps, stops the domain clock and lowers pwr_dcc_ack. The controller
  may switch VDD_DCC off only after ack has fallen. For a mode without compression, the controller
  lowers pwr_dcc_req only after a packet sent behind the last TARGET that turns compression off has
  been accepted.
* While VDD_DCC is off, targets without compression are written as usual. A quad of a
  compression-enabled target stops the export port (exp_ready low) until the domain is back, so the
  chip switches the domain off only in modes where no target is compressed.

rst_n and por_n are synchronous and active low, so clk must run while either is low. por_n is held
low from power-up until the clock runs. exp_ready rises within 4 cycles after both are high. A reset
with pwr_dcc_req high resets the domain behind closed clamps and keeps ack high, so VDD_DCC must stay
on through it. A reset with req low leaves the domain off and ack low.

Timing
------

Every input is driven by BUFx2_ASAP7_75t_R and every output carries 5 fF. Port delays count from the
mean clock arrival at the registers, not from the clk pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Delay outside, max (min)
     - Modes
   * - Export port
     - exp_*
     - 613 ps (0)
     - func, dcc_off
   * - Write port
     - l2w_*
     - 425 ps (0)
     - func, dcc_off
   * - Reset, power handshake, errors, test
     - all others but clk
     - 470 ps (0)
     - func, dcc_off
   * - Every port
     - all but clk
     - 470 ps (0)
     - shift (10 ns clock)

Setup uncertainty is 28 ps and hold uncertainty 8 ps, with derates of 5% early and late and 10% on
the macros. In func and dcc_off the case analysis holds test_mode and scan_en at 0, and dcc_off also
holds the clamps closed at their enable flop. Shift holds both at 1.

The mean is taken over the 19,813 rising-edge register clock pins of the tree, macros and clock
gates aside, each at the midpoint of its early and late arrival. Our own check (``make
check_clock_ports``) times it on the hand-off SPEF, which is now the flow's sign-off-style
extraction, and the sign-off's clocks check on its own extraction. In the release run:

.. list-table::
   :header-rows: 1

   * - Clock at the registers (release run)
     - SS
     - TT
     - FF
   * - Mean arrival after the clk pin, sign-off
     - 307.9 ps
     - 230.7 ps
     - 186.3 ps
   * - Farthest port register from the mean, sign-off
     - 23.4 ps
     - 17.8 ps
     - 14.7 ps

The port registers stay within the release target of 30 ps at SS and the window of 47.2 ps (5% of
the period) at every corner, and sign-off finds none of its 909 port registers outside it. The
farthest at SS is the export capture flop ``u_intake.capture_quad_y[0]``, and at TT and FF the bank
collar's ``u_tile.u_bank2.u_collar.bist_en_local``. The port registers' arrivals are planned by
group (runs/layout_2.2.rst): the export capture flops come at or before the mean, so that each
input needs one hold cell, and the outputs' launch registers near it. Where an input's largest hold
cell is not enough, its capturing register is an SDFHx4, whose D pin needs less hold (54 registers
of the release layout, runs/layout_2.3.rst). The clock slew at the registers is at most 53.6 ps at
TT in sign-off, against the
specification's 60 ps. A chip register that talks to the block should see its clock about one mean
arrival later than the block's clk pin does, so that the budgets above hold as planned.

A clock gate's enable is timed against the clock at the gate, which the tree reaches earlier than
the registers behind it, so an enable path has less time than a register path. This matters most for
the gates whose enables come from exp_valid and l2w_ready. In the release run the flow's final
report on sign-off's extraction gives the worst enable slack as +52.2 ps for the intake's gates
(from exp_valid) and +127.6 ps for the burst writer's (from l2w_ready).

The sign-off slack comes from the release run's slack and electrical checks. Slew and capacitance
met their limits there in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Slack on the release layout (sign-off)
     - SS
     - TT
     - FF
   * - Setup, func and dcc_off
     - +28.6 ps
     - +124.9 ps
     - +164.0 ps
   * - Hold, every mode
     - +13.8 ps
     - +9.3 ps
     - +3.6 ps
   * - Setup, shift
     - +9,085.6 ps
     - +9,242.8 ps
     - +9,300.4 ps

The hand-off constraints (``sdc/MODE_CORNER.sdc`` for func, dcc_off and shift at SS, TT and FF) stand
alone. Our own constraints take the mean arrival from the sign-off command's helper, which the chip
does not have. The hand-off files name, at each corner, a PD_TOP register on an ungated branch of the
tree with ``-reference_pin``, the one that shares the most clock nets with the register nearest the
mean, and offset each port delay by that pin's arrival against the mean register's (late arrival
for -max and early for -min on inputs, the other way on outputs), so that no gate and no mode can
stop the reference's clock. In the release run:

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference clock pin
     - Input delay offset, -max / -min
   * - SS
     - ``u_tile.track_write[2]$_SDFFE_PP0P_/CLK``
     - -5.50 / -3.17 ps
   * - TT
     - ``u_tile.port_cov[24]$_DFF_P_/CLK``
     - -0.05 / +0.08 ps
   * - FF
     - ``u_tile.slot_held[11]$_SDFF_PP0_/CLK``
     - -0.96 / +0.99 ps

Each corner's register is the same in func, dcc_off and shift. The references are picked anew on
each layout. In shift the files hold scan_en and test_mode at 1 on the pins they drive rather than
at the ports, so that a timer that stops a clock gate's edge under a constant test enable (OpenSTA,
for one) still clocks every register: ``make check_handoff_clocks`` finds none of the 19,813
registers without a clock in any mode and corner.

``make check_handoff_sdc`` times the final layout in every mode and corner once with constraints/
and once with the hand-off file, and fails on a difference over 1 ps in worst setup or hold slack or
in the slack through any port, and on a reference pin behind a clock gate. Both sides of each pair
time the hand-off SPEF. In the release run every one of the 9 pairs agrees within 1 ps. Timed on
their own SPEF in OpenROAD, the hand-off netlist and files read the worst setup and hold of each
mode and corner within 0.93 ps of sign-off's (Hand-off views, section Release 2.3). A copy with the write
port's output budget 10 ps over is refused, and so are a file that sources the sign-off command's
helper and a file whose reference pin sits behind a clock gate.

Test
----

Scan shift runs with test_mode and scan_en high on a 10 ns clock, and all clock gates are open in
shift. The gates written in the RTL (the 20 macro gates and 13 unit gates, the DCC domain's gate
among them) take ``scan_en | test_mode`` as their test enable, and the gates that synthesis inferred
take scan_en. The floorplan check finds all 2,072 gates of the release layout open under scan_en.
With test_mode high and scan_en low the inferred gates follow their load conditions.
test_mode opens the clamps and runs the DCC clock whatever pwr_dcc_req is, so VDD_DCC must be on
during scan and during BIST in test mode.

Each chain passes SI to QN of its scan flops, so the data inverts at every flop. In the release run
the scan shift simulation passed on all 8 chains in 3,536 shift cycles.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each (release layout)
   * - 0, 1, 3 and 4
     - PD_TOP
     - 2,290
   * - 2 and 5
     - PD_TOP
     - 2,291
   * - 6 and 7
     - PD_DCC
     - 3,015 and 3,016

The chain order file, ``gbuffer_writer_scan_chains.txt``, goes with the hand-off views. The clock
tree stage writes it when it stitches the chains again, and the flow copies it to the hand-off
unchanged. For each chain it holds a line ``chain N DOMAIN LENGTH FIRST LAST`` (domain ``default``
or ``dcc``), followed by the chain's flops from scan_in to scan_out, one instance name a line,
indented by two spaces and with brackets escaped as in the DEF. The release run's file begins::

   chain 0 default 2290 u_burst.u_data_queue.rdata\[1\]$_DFFE_PP_ u_tile.u_raw_reader.out_data\[22\]$_DFFE_PP_
     u_burst.u_data_queue.rdata\[1\]$_DFFE_PP_
     u_burst.u_data_queue.rdata\[0\]$_DFFE_PP_

The floorplan check traces each chain from its scan input on the final layout and refuses a layout
whose chains differ from the file. In the release run it found all 8 chains, 19,773 flops, in the
file's order.

The clock tree stage orders each chain by clock gate and leaf buffer, so that it visits the flops of
one gate, or the ungated flops of one leaf buffer, one after another. The chains of 2.3 are new, with
the tile assembly's new registers, and a chip test flow must take the file of the release it tests.

Outside test mode scan_out[6] and scan_out[7] read 0.

BIST runs March C- on all 12 macros at once at the functional clock. A rising edge of bist_start from
an idle block starts a run, timed as the interface specification gives (Memory self-test).
bist_fail is valid while bist_done is high, one bit a macro: 0 to 7 the tile banks, 8 metadata tags,
9 metadata state, 10 burst data queue, 11 burst address queue. BIST clocks each macro through its
gate, because the collar's multiplexer drives the gate's enable. A run overwrites every macro, so the
block must be reset with rst_n before it is used again. While the DCC domain is off and bist_done is
high, bits 8 and 9 read 1.

Error outputs
-------------

.. list-table::
   :header-rows: 1

   * - Output
     - Kind
     - Meaning
   * - err_ecc_single
     - one-cycle pulse
     - A single-bit error in a metadata state word was corrected
   * - err_ecc_double
     - sticky
     - A double-bit error dropped a tile's held fields, so memory's copy stands
   * - err_partial_overwrite
     - sticky
     - A partial block landed on a block held as compressed

The sticky flags are held in the power sequencer in PD_TOP, so they survive a power-down of the
domain, and only rst_n or por_n clears them. err_ecc_single comes through a clamp and is 0 while the
domain is off.

IR drop and power
-----------------

The specification's limit is 3% on VDD and on VDD_DCC at 1.25 times the power of a compressed fill at
full export rate. Static drop is linear in current, so sign-off holds each rail to 2.4% at the
workload's own power. Its solve counts from the bump pads on M9 down to the cells, and everything
above the pads (bumps, package and, for VDD_DCC, the chip's power switch) is the chip's.

The sign-off's drop solve of the release run, on the workload's activity with the macros at the
specification's power and the 24 bump sites above as sources, gives these figures. They are
estimates, since the macros' power rests on their typical-only views and the specification's
figures.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (sign-off, estimate)
     - Share of 0.7 V
     - Held to
   * - VDD
     - 14.08 mV
     - 2.01%
     - 2.4%
   * - VDD_DCC
     - 4.83 mV
     - 0.69%
     - 2.4%
   * - VSS
     - 4.01 mV
     - 0.57%
     - 2.4%

The worst VDD node is the supply pin of the burst address queue macro at the south edge, whose straps
the grid joins to the main grid through one lengthened strap on this outline; the next worst VDD node
reads 0.90% (Static IR drop).

A sparser bump array, or a bump map that does not follow the rule above, raises the block's drop and
leaves less of the 3% to the chip.

The design plan holds the block to 100.0 mW on the compressed-fill workload at the typical corner,
against 131.8 mW for release 1.1 in its release run. The sign-off's power check reads 81.33 mW for
2.3 in its release run, against 79.79 mW for 2.2, and idle power is 17.155 mW, 19.6% of 1.1's
87.304 mW (Power of release 2.3). Both are estimates, because the macros' power rests on their
typical-only views and on fixed estimates.

Spare cells
-----------

The release layout carries 308 spare cells in 28 groups for a metal-only change, 7 of the groups in
the VDD_DCC region. Each group holds two NAND2x1, two NOR2x1, two INVx1, a BUFx2, an AOI22x1, an
AO22x1 and an SDFHx1, with a TIELOx1 of its own. The kit has no two-input multiplexer, so the
AO22x1 with one of the group's inverters on the select stands in for one.

* Groups stand on a 30 um grid over the core, offset by half a pitch, so group ``spare_C_R`` sits at
  x = 16.08 + 30 C and y = 16.08 + 30 R um. A site on a macro, its halo or the keep-out beside the
  region is left out. Detailed placement spreads each group into the rows around its site.
* The tie holds every input of the group low, and no output is read. Gates and ties are set
  dont-touch, so timing repair leaves them alone.
* The flop's clock pin is on the tree, on clk, or in the region on the DCC domain's gated clock, so
  it is clocked like any register nearby. Its D, SI and SE are tied low, and it is on no scan chain.
* Groups in the region are VDD_DCC cells of PD_DCC, the rest VDD cells of PD_TOP.

doc/spare_cells.csv lists the spare cells with their name, cell, place, orientation and supply. It is
written by ``make spare_list`` from the final DEF, and the list in the repository was written from
the 2.3 release layout, whose spares stand at new places on the new outline.

A metal-only change cuts a spare's inputs from its group's tie net and wires them and its output to
the logic it joins, on the metal and via layers only. A spare must serve logic of the same domain. A
VDD_DCC spare loses its state while the domain is off, and any of its outputs into PD_TOP must pass a
clamp, which ``make check_domains`` will hold. A flop taken into use stays off the scan chains.

Caveats
-------

* The SRAM macros have a typical Liberty view only, which the SS and FF timing reuse with a 10%
  derate, and their power is the specification's estimate. Every timing and IR figure here is
  therefore an estimate, and so are the macro arcs of the block's Liberty views.
* The GDS holds the SRAM macros as empty cells, since the kit's macros have no layout.
* Release 1.1 is signed off at commit 4fc2484, release 2.0 at commit 51718c3, release 2.1 at
  commit c30c6da, release 2.2 at commit 70e63e3 and release 2.3 at commit 546f6df (Release runs).
* The block's Liberty views are written from the func constraints without the driving cell, one
  corner a session, from the flow's sign-off-style extraction.
* The hand-off shift files hold scan_en and test_mode on the pins they drive instead of at
  the ports, which makes them about 1.7 MB each.