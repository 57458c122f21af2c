Integration notes
=================

``gbuffer_writer`` is a flat ASAP7 hard block with 12 SRAM macros, one clock (``clk``, 943 ps at SS)
and two supplies, VDD and the switchable VDD_DCC. The chip places it as a 3:2 rectangle, reaches its
signal pins on the north, south and west edges and feeds its supplies through bumps straight above it
on M9. Behaviour at the ports is specified in the interface specification, and the units, floorplan and
grid in the design plan.

Release 1.1 is the 1.0 layout with a functional ECO (runs/eco.rst). Its ports, pins and their order,
outline, supplies and bumps, clock tree and the places of all 1.0 cells are those of 1.0, so a chip
floorplan built around 1.0 takes 1.1 unchanged. The views are written again from the ECO layout. At
the ports only the ordering of ECC_INJECT against a block reset and a power-down has changed, as the
interface specification (sections Ordering, Resets and Power handshake) now states.

Figures that depend on the layout come from the 1.1 release run (runs/signoff.rst), die
225.99 x 150.66 um and core 223.83 x 148.50 um.

Abstract
--------

The LEF view has every signal pin on the die edge and the three supplies as M9 pins. It blocks M1 to
M9 over the whole die, so the chip routes nothing across the block. The pin sides and layers are set by
flow/pins.tcl and held by scripts/check_floorplan.tcl in CI and on the final layout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - North
     - M5
     - 550 (exp_*) in 560 slots across the core width
     - exp_data pixels 0 and 1 on the west half, the 38 control pins (exp_valid, exp_ready, exp_kind,
       exp_target, exp_quad_x, exp_quad_y, exp_pixel_mask) in the middle, pixels 2 and 3 on the east
       half, and 5 free slots at each end
   * - South
     - M5
     - 319 (l2w_*)
     - From the burst address queue's halo to the region's keep-out: l2w_valid, l2w_ready, l2w_last,
       l2w_addr, then each byte of l2w_data followed by its strobe bit
   * - West
     - M4 and M6 in turn
     - 40
     - Above the tile bank row, from the bottom: bist_*, scan_*, test_mode, clk, rst_n, por_n, pwr_*,
       err_*
   * - Top
     - M9
     - VDD, VDD_DCC, VSS
     - The supply straps of the top mesh (below)

Pins are spread evenly along their edge segment, so their coordinates scale with the outline while
their order and layers stay.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Domain
     - Feeds
     - Bump sites (runs/signoff.rst layout)
   * - VDD
     - PD_TOP
     - Everything outside ``u_dcc``: intake, format encode, tile banks, burst writer, clamps, power
       sequencer, BIST controller and the whole clock tree up to the DCC clock gate
     - 9
   * - VDD_DCC
     - PD_DCC
     - ``u_dcc`` (encoder, metadata update, the two 256x32 macros) and the buffers of its clock branch
       and of its nets, all inside the fenced region
     - 3
   * - VSS
     - both
     - Every cell and macro, one net
     - 12

Both supplies are at the same voltage (0.63 V at SS), so the block has no level shifters. VDD_DCC
must be switched outside the block, since the block holds no power switch.

Bump sites stand on a 40 um array starting 20 um from the die's lower-left corner, with VSS and supply
sites in a checkerboard and VSS at the lower-left site. A supply site whose centre lies in the VDD_DCC
region carries VDD_DCC, every other supply site VDD. The sites are listed by ``bump_sites`` in
flow/setup.tcl, and scripts/bump_sources.py turns the same rule into the source points of the drop
analysis, so the chip's bump map must follow this rule or the drop figures below no longer hold. The
grid assumes a 16 um square pad on M9 at each site. The array has 6 columns and 4 rows. The pads of
the east column (x 220 um) reach 2 um past the die edge, so the chip's bumps there must sit inside
the block's outline or on the neighbouring grid.

The VDD_DCC region is the south-east corner of the core, from the tile bank row's halo and keep-out
to the east core edge (x 112.75 to 224.91 um, y 1.08 to 86.40 um).
Its supply sites there are (140, 20), (180, 60) and (220, 20) um. The region has its own VDD_DCC
grid, and VSS is shared. A keep-out of 1.08 um on each side edge keeps the n-wells of the two
domains apart.

Power intent and sequence
-------------------------

upf/gbuffer_writer.upf describes two domains. PD_DCC holds ``u_dcc`` on supply set SS_DCC (VDD_DCC,
VSS), and PD_TOP holds the rest on SS_TOP (VDD, VSS). The outputs of PD_DCC are clamped in PD_TOP by
ordinary AND gates (clamp value 0), and by OR gates (clamp value 1) on the two metadata BIST fail
flags, all enabled by ``u_sequencer/clamp_open``. Inputs into PD_DCC need no clamp. Scan stitching adds
two NOR gates in PD_TOP (``scan_clamp_6``, ``scan_clamp_7``) that hold scan_out[6] and scan_out[7]
low outside test mode. They are written after the UPF and are not named in it.
``make check_domains`` holds the final layout to the UPF: every cell of ``u_dcc`` and its two macros
in the region with its supply pins on VDD_DCC, every clamp and every other cell outside it on VDD,
and no signal of PD_DCC reaching PD_TOP except through a clamp. Buffers that the flow adds to the
domain's nets and clock branch carry no hierarchy in their names, so they take the domain of the
region's group. On the release layout the check passes with 63,875 cells in PD_DCC, 2 macros among them, and
133,261 in PD_TOP, 375 clamp gates among them, and it refuses a region cell moved onto VDD, an intake
cell moved onto VDD_DCC and a bypassed clamp.

The chip's power controller drives a four-phase handshake on pwr_dcc_req and pwr_dcc_ack,
synchronous to clk:

* Power-up: the controller raises VDD_DCC, and only once it is up raises pwr_dcc_req. The
  block starts the domain clock, holds the domain in reset for 16 cycles, opens the clamps and raises
  pwr_dcc_ack. The metadata cache starts with every line invalid.
* Power-down: the controller lowers pwr_dcc_req while ack is high. The block holds quads of
  compression-enabled targets, closes their open blocks, drains the encoder, writes back every held
  metadata field, closes the clamps, stops the domain clock and lowers pwr_dcc_ack. The controller
  may switch VDD_DCC off only after ack has fallen.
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

The mean is taken over the 18,452 rising-edge register clock pins of the tree, macros and clock gates
aside, each at the midpoint of its early and late arrival. On the release layout it is
290.8 ps at SS, 219.5 ps at TT and 178.6 ps at FF after the clk pin, and every port register lies
within 9.6 ps of it (``make check_clock_ports``). A chip register that talks to the block should
therefore see its clock about that much later than the block's clk pin does, so that the budgets
above hold as planned.

.. list-table::
   :header-rows: 1

   * - Slack on the release layout (sign-off)
     - SS
     - TT
     - FF
   * - Setup, func and dcc_off
     - +18.3 ps
     - +136.2 ps
     - +177.7 ps
   * - Hold, every mode
     - +17.2 ps
     - +10.6 ps
     - +6.0 ps
   * - Setup, shift
     - +9,075 ps
     - +9,206 ps
     - +9,268 ps

The hand-off constraints (``sdc/MODE_CORNER.sdc`` for func, dcc_off and shift at SS, TT and FF) stand
alone. Our own constraints take the mean arrival from the sign-off command's helper, which the chip
does not have. The hand-off files are written by the timer from those constraints on the final
layout, and each names the register clock pin nearest the mean at its corner with
``-reference_pin``. That register differs between corners, and so does its common clock path with
the port registers, which moved port slacks by up to 9 ps at TT and 18.5 ps at FF when one file
served all three corners, so each corner has its own file. On the release layout the reference
registers are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference clock pin
   * - SS
     - ``u_intake.capture_data[174]$_DFF_P_/CLK``
   * - TT
     - ``u_dcc.u_encoder.line_data[694]$_DFFE_PP_/CLK``
   * - FF
     - ``u_dcc.u_encoder.line_data[36]$_DFFE_PP_/CLK``

Note that the TT and FF references lie behind the DCC clock gate. A chip flow that stops that branch
by case analysis loses the reference and must use the SS file's register instead. The references
are picked anew on each layout, and the ECO of release 1.1 changed all three.

``make check_handoff_sdc`` times the final layout in every mode and corner once with constraints/
and once with the hand-off file, and fails on a difference over 1 ps in worst setup or hold slack or
in the slack through any port. On the release layout every one of the 9 pairs agrees within
1 ps (router's timer: worst setup -1.0 / +132.9 / +176.6 ps and hold +16.8 / +10.5 / +6.0 ps at
SS / TT / FF in func and dcc_off, shift setup +9,056 ps at SS). Note that the router's timer reads
the worst setup at SS 19 ps worse than sign-off does (+18.3 ps). A copy with the write port's output
budget 10 ps over is refused.

Test
----

Scan shift runs with test_mode and scan_en high on a 10 ns clock. test_mode opens every clock gate
and clamp and runs the DCC clock whatever pwr_dcc_req is, so VDD_DCC must be on during scan and
during BIST in test mode. Each chain passes SI to QN of its scan flops, so the data inverts at every
flop. The flow writes the chain order to ``scan_chains.txt`` beside the final layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each (release layout)
   * - 0 to 5
     - PD_TOP
     - 2,068 and 2,069
   * - 6 and 7
     - PD_DCC
     - 3,014 and 3,015

Outside test mode scan_out[6] and scan_out[7] read 0.

BIST runs March C- on all 12 macros at once at the functional clock. A rising edge of bist_start from
an idle block starts a run, bist_done falls on the second edge after bist_start is sampled high, and
the run takes 10,246 cycles. bist_fail is valid while bist_done is high, one bit a macro: 0 to 7 the
tile banks, 8 metadata tags, 9 metadata state, 10 burst data queue, 11 burst address queue. A run
overwrites every macro, so the block must be reset with rst_n before it is used again. While the DCC
domain is off, bits 8 and 9 read 1.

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

IR drop
-------

The specification's limit is 3% on VDD and on VDD_DCC at 1.25 times the power of a compressed fill at
full export rate. Static drop is linear in current, so sign-off holds each rail to 2.4% at the
workload's own power (131.8 mW). Its solve counts from the bump pads on M9 down to the cells, and
everything above the pads (bumps, package and, for VDD_DCC, the chip's power switch) is the chip's.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block, at the workload
     - Block, at 1.25 times
     - Left to the chip of 3%
   * - VDD
     - 1.48% (10.4 mV at tile bank 4)
     - 1.85%
     - 1.15%
   * - VDD_DCC
     - 1.42% (9.9 mV at the tag macro)
     - 1.78%
     - 1.22%
   * - VSS
     - 1.05%
     - 1.31%
     - not limited

The figures come from runs/ir.rst. Most of the drop is in the path from the nearest bumps to the
macros, whose current is concentrated (a tile bank draws about 12 mA). The banks' 70 mW crosses 30 to 40 um of
M8 and M9 mesh to the nearest VDD bumps, and each macro's current leaves through its own M5 to M7
straps. A denser bump array over the bank row would lower the block's share. A sparser one, or a bump
map that does not follow the rule above, raises it.

Caveats
-------

* The SRAM macros have a typical Liberty view only, which the SS and FF timing reuse with a 10%
  derate, and their power is the specification's estimate. Every timing and IR figure here is
  therefore an estimate, and so are the macro arcs of the block's Liberty views.
* The GDS holds the SRAM macros as empty cells, since the kit's macros have no layout.
* The block is signed off at release 1.0 (commit 3616a13, SIGNOFF PASS in func, dcc_off and shift).
* The block's Liberty views are written from the func constraints without the driving cell, one
  corner a session.
* The figures above come from the release run on the 54% outline (runs/signoff.rst), in which the
  hand-off SDC, domain and clock-port checks passed as well.
