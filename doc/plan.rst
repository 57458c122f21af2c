G-buffer packing writer: design plan
====================================

The G-buffer packing writer sits in each of the 16 render backends of the output merger. It accepts one
quad-target a cycle from the shader arrays, converts its four pixels to the storage format of the render
target, assembles 256-byte blocks in eight tile banks, compresses the blocks of targets that ask for it,
keeps per-tile compression metadata, and writes everything to L2 in 64-byte bursts. It is one hardened
level, ``gbuffer_writer``, with its 12 SRAM macros placed flat, on ASAP7 at 943 ps (1.06 GHz) at the
slow corner (SS, 0.63 V, 100 C).

What is seen at the ports is specified in the interface specification. This document
covers the units, memories, clocking, power domains, floorplan and the sizes and margins behind them.

Data flow
---------

.. code-block:: text

   exp_* (north) -> intake -> packet control -> format encode -> tile assembly --raw--------> burst writer -> l2w_* (south)
                                                                         \--W bytes--> [VDD_DCC: encoder -> metadata] --clamped--/

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Domain
     - Function
   * - Intake
     - export_intake
     - VDD
     - Free-running capture flops on every export input, a skid FIFO, exp_ready from a flop
   * - Packet control
     - target_config
     - VDD
     - Eight target records, the metadata base, block index and address, and every ordering rule
   * - Format encode
     - format_encoder, 4 x format_lane
     - VDD
     - FP32 RGBA to the four storage formats, round to nearest even
   * - Tile assembly
     - tile_assembly
     - VDD
     - 32 block slots over eight two-port banks, coverage, eviction, raw and encoder read-out
   * - DCC encoder
     - dcc_encoder
     - VDD_DCC
     - Per-block analysis (channel minimum and maximum) and packing into 64, 128 or 192 bytes
   * - Metadata update
     - metadata_update
     - VDD_DCC
     - Direct-mapped cache of 256 tiles with Hsiao SEC-DED state words and write-back
   * - Clamps
     - dcc_clamp
     - VDD
     - AND and OR gates on every output of the DCC domain
   * - Power sequencer
     - power_sequencer
     - VDD
     - The pwr_dcc handshake, drain, clamp enable, domain clock gate and reset, sticky error flags
   * - Burst writer
     - burst_writer
     - VDD
     - Round-robin of raw, compressed and metadata bursts into a single-port queue and the write port
   * - Memory self-test
     - mbist_controller, mbist_collar
     - both
     - March C- on all 12 macros, one collar in each RAM wrapper

The encoder, the metadata update and their two macros form ``u_dcc`` (module dcc_domain), the whole
VDD_DCC domain. Everything else is in the default domain.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Kit macro
     - Count
     - Domain
     - Wrapper
   * - Tile banks
     - fakeregfile_128x64 (two-port, bit write mask)
     - 8
     - VDD
     - bank_ram
   * - Metadata tags and state
     - fakeram7_256x32
     - 2
     - VDD_DCC
     - meta_ram
   * - Burst data queue
     - fakeram7_64x256
     - 1
     - VDD
     - queue_data_ram
   * - Burst address queue
     - fakeram7_64x28
     - 1
     - VDD
     - queue_addr_ram

Each wrapper holds its macro, a March collar and a flop on the read data, so read data is used two
cycles after the request. The macros have only a typical Liberty view with a 218 ps clock-to-output,
which sign-off derates by 10%. Every figure that includes them is an estimate.

The 32 slots of 256 bytes fill the eight banks exactly (8 x 128 words x 8 bytes). A bank row is 64 bytes
across the banks, so a slot is four bank rows. An RGBA16 float quad covers two pixel rows of a bank row
pair, so the bank index is rotated by four on odd bank rows and every quad writes each bank at most once.

The burst queue macros are single port. A three-entry flop FIFO sits between them and the output
stage. Beats bypass the macro only while it holds nothing, and while it holds beats its reads come first,
so beats never overtake each other and the port stays busy whenever L2 is ready.

Clocking and reset
------------------

There is one clock, ``clk``: 943 ps in the functional modes, 10 ns in scan shift. The DCC domain runs on
a branch gated by its own clock gate in the default domain. Clock gates are instances of a wrapper whose
test enable is scan_en or test_mode. Macro clock pins hang on the register tree.

rst_n and por_n are synchronous and active low, each registered once at the west edge before its tree.
No flop has an asynchronous reset, because no ASAP7 scan flop has one. Only control flops are reset;
datapath flops are qualified by reset valid bits.

Power domains
-------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Domain
     - Contents
   * - VDD
     - PD_TOP
     - Everything outside u_dcc, the clamps and the sequencer included
   * - VDD_DCC
     - PD_DCC
     - u_dcc: encoder, metadata update and their two macros
   * - VSS
     - both
     - Shared, joined in metal

Both supplies are at the same voltage, so no level shifters are needed. The outputs of u_dcc are clamped
by ordinary gates in the default domain, 0 for valids, readies, data and error pulses and 1 for the two
BIST fail flags. Inputs into u_dcc need no clamp. The clamp enable is a flop in the power sequencer,
forced open in test_mode so the DCC scan chains shift.

Modes and corners
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Case analysis
     - Clock
   * - func
     - constraints/func.sdc
     - test_mode 0, scan_en 0
     - 943 ps
   * - dcc_off
     - constraints/dcc_off.sdc
     - as func, clamps closed at the clamp-enable flop
     - 943 ps
   * - shift
     - constraints/shift.sdc
     - test_mode 1, scan_en 1
     - 10 ns

Setup uncertainty is 28 ps and hold 8 ps in every mode, with 5% derates early and late and 10% on the
typical-only macros. Setup is signed off at SS and hold at SS and FF.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Delay outside (in and out)
     - Left inside at 943 ps
   * - exp_* (550 pins, planned for 560)
     - north
     - 613 ps
     - 330 ps less uncertainty, about 300 ps
   * - l2w_*
     - south
     - 425 ps
     - 518 ps
   * - clk, rst_n, por_n, pwr_*, err_*, test and scan pins
     - west
     - 470 ps
     - 473 ps

Every export input lands in a flop with no logic before it, and exp_ready comes straight from a flop.
The intake flops are placed in the top rows under the pins, and the budgets count from the mean clock
arrival at the registers.

Size
----

The size driver is ENCODER_BYTES (W), the encoder width, planned at 32 and accepted from 16 to 64. It
sets the encoder read width, the encoder datapath and the return bus. The raw path always reads 32 bytes
a cycle. The count that is compared with the planned 50,000 is the synthesized netlist's logic cells,
buffers and ties aside. Placement, the clock tree and repair add about 15% on top. The first synthesis
and the choice of W are recorded in runs/synthesis.rst.

Floorplan
---------

The floorplan follows the data flow from north to south.

.. code-block:: text

    north: exp_* pins, intake flops in the top rows, format lanes below them
   +------------------------------------------------------------------+
   | intake flops                                                     |
   | format encode                                                    |
   | tile tags and slot control       |  VDD_DCC region (fenced)      |
   | 8 tile banks in one row          |  encoder, metadata update,    |
   |                                  |  2 x 256x32 at the edge       |
   | sequencer, BIST, test   burst writer   64x256 queue   64x28      |
   +------------------------------------------------------------------+
    west: clk, rst_n, por_n, pwr_*, err_*, scan_*, test_mode, bist_*     south: l2w_*

The outline is derived from the synthesized netlist. The core must hold the standard cells after
the scan swap, grown by what the clock tree and repair add, and the 4,593 um2 of macros, at 54%
utilisation less the taps' share. The growth and the taps' share were measured on the first routed
layout, whose trial die (232.47 x 154.98 um) had been sized with an estimated growth of 15%: the tree
and repair added 6.9% (12,337 to 13,189 um2) and the taps took 0.4% of the core, so that layout
came out at 51%. For the W = 16 netlist at RTL freeze (12,355 um2 after the scan swap):

.. code-block:: text

   core = (12,355 x 1.069 + 4,593) / 0.536 = 33,211 um2
   3:2 die with a 1.08 um (four-row) margin, height rounded up to whole row pairs (0.54 um):
   die  = 225.99 x 150.66 um = 34,048 um2, core 223.83 x 148.50 um = 33,239 um2

The specification's outline goal is a die area of 33,400 to 34,200 um2. A 3:2 core with the margin
added outside it (225.72 x 151.20 um) would fit too, but the die itself is kept at 3:2. Placement reads
about 51% and the routed layout about 54%. The VDD_DCC region is sized the same way from the cells of
u_dcc and its two macros, on the width from the bank row's halo and keep-out to the core's east edge,
rounded to an even number of rows. It comes to about 29% of the core.

* Macros are placed in R0 or MY only, since their pins are on the left edge on M4. Each keeps a halo
  with room for about five hold buffers on every input pin.
* The region is a rectangle on the east side, between the banks and the burst writer, so the W-byte bus
  runs east and returns south-west. Its top and bottom edges lie on VSS rails, and keep-outs at its left
  and right edges stop an n-well from crossing the boundary. No default-domain cell is placed in it.
* The eight banks sit in MY and R0 pairs, each pair's pin edges facing a channel of 10.5 um that
  holds five hold buffers a pin and one scan flop an output. The burst queues sit in the south-west
  corner and the two metadata macros in the region's south-west corner, next to the burst writer.
* Export pins use 560 slots on M5 across the north edge, pixels 0 and 1 on the left, the 38 control
  pins in the middle and pixels 2 and 3 on the right. The write port's pins sit on M5 on the south
  edge between the queues and the region, each strobe bit beside its byte. The 40 west pins
  alternate M4 and M6 above the bank row.
* Taps are spaced every 25 um, so no cell is more than 12.5 um from a tap against the kit's 30 um.
* Signals route on M1 to M7. M8 and M9 carry only power.

Power grid and IR drop
----------------------

Bumps sit on a 40 um array, offset 20 um from the die's lower-left corner, alternating VSS and supply in a
checkerboard. Each supply site over the region carries VDD_DCC. Each bump is taken as a 16 um square pad
on M9 that feeds the M9 straps it crosses. The grid is rails on M1 and M2, sparse stripes on M5 to M7 and
meshes on M8 and M9 tied to the bump sites. The region has its own VDD_DCC grid, and VSS is one net.

The straps are 0.12 um every 5.4 um on M5, 0.288 um every 5.4 um on M6 and 0.544 um every 10.8 um on
M7. On M8 and M9 each net has a strap every 8 um, 2.0 um wide on M8 (the layer's maximum width) and
3.0 um on M9 (with the 1 um spacing that wide metal needs). VSS and supply straps are interleaved so
that each 16 um pad covers two straps of its own net. Vias between M6 and M7 use a cut pitch of
0.078 um and between M8 and M9 0.114 um, since the kit's default arrays break the via spacing rules
there. The die holds 24 bump sites: 12 VSS, 9 VDD and 3 VDD_DCC.

Macros in the default domain get their own straps every 2.16 um on M5, M6 and M7, over the whole
macro. A tile bank draws about 12 mA at the sign-off's power (the specification's 3 mW plus its
Liberty's internal power), and without these straps that current left through the few core M6 and
M7 vias beside each macro. The first routed grid read 3.47% on VDD at the burst address queue and
3.1% at the banks; with the macro straps and the wider mesh it reads 1.48% (runs/ir.rst). The straps
take about half of the M7 tracks over the bank row, which still routes with no violation. The two
metadata macros in the region take vias to the region's own M5 straps, since a macro grid with
straps of its own comes out empty there.

The specification's limit is 3% on each rail at 1.25 times the power of the compressed fill workload.
Static drop is linear in current, so each rail is held to 2.4% at the workload's own power. Each macro
draws the specification's estimate (3 mW per tile bank, 2.5 mW per metadata macro, 5 mW for the data
queue and 1 mW for the address queue) on top of its Liberty view's internal power, about 3 to 6 mW
more at the workload's clock activity.

Test
----

* Scan: chains 0 to 5 in PD_TOP and 6 and 7 in PD_DCC, balanced within each domain. Flops are swapped
  for scan flops after the floorplan and stitched by location after the first global placement. A chain
  never crosses a domain.
* Memory self-test: March C- on all 12 macros in parallel with four data backgrounds at the functional
  clock. Two-port banks are written through the write port with a full mask and read through the read
  port. bist_fail has one bit a macro.
