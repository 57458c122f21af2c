Release 2.3 layout
==================

Release 2.3 is a new layout of new RTL: the same-address order between the raw path and the
encoder, ECC_INJECT behind the compressed blocks closed ahead of it, and quads that hit an open
block while 32 are held (commits bc2b4da, 41f8d1f and 2742c81). The RTL adds about 1,300
registers to the tile assembly (the 26-bit address of each slot, the close counts and the
encoder's in-flight list), so the final netlist holds 19,801 registers against 2.2's 18,512, the
floorplan sizes 12,513 um2 of cells, and no earlier placement or tree carries over. Every run below starts from synthesis on an empty build folder, at the flow's
8 threads, in a copy of the repository. Slack is the flow's own on sign-off's extraction of the
final layout (``final_rc``), at SS unless a column says otherwise. Figures that include the SRAMs
rest on their typical-only views and are estimates.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS
     - Hold
     - Hold buffers
     - Inputs with 2 cells
     - Utilization, die
   * - A
     - first RTL: the order check one cycle after the listing, read directly by the encoder reader
     - +19.2
     - +2.0
     - not counted
     - not counted
     - 53.49%, 227.61 x 151.74
   * - B
     - check at the listing (2742c81)
     - clock tree stage stopped
     - 
     - 
     - 
     - 
   * - C
     - scan output search through inverter pairs (90a47b4)
     - +18.3
     - +2.6
     - not counted
     - not counted
     - 53.22%, 227.61 x 151.74
   * - D
     - synthesis -goal speed (f902ad3)
     - +25.5
     - +1.8
     - 1,117
     - 2
     - 53.08%, 227.61 x 151.74
   * - E
     - C with the ECO's setup repair at -area_per_period 10
     - +19.1 at q_addr[25]
     - 
     - 
     - 
     - 
   * - F
     - C with setup repair aimed at +25 ps at the clock tree stage (9340292, 1c1517d)
     - +27.6
     - +3.0
     - 704
     - 9
     - 53.18%, 227.61 x 151.74 (over the limit)
   * - G
     - F, 2.0's die
     - +17.2
     - +2.2
     - 1,277
     - 9
     - 56.41%, 221.13 x 147.42
   * - H
     - G, later leaf clocks for ends under the target in the ECO (a9cc6ab)
     - +29.6
     - +2.2
     - 1,277
     - 9
     - 56.41%, 221.13 x 147.42
   * - I
     - H on the largest 3:2 die within 34,200 um2 (8db31f0)
     - +33.5
     - +2.9
     - 758
     - 7
     - 54.09%, 225.99 x 150.66
   * - J
     - I with SDFHx4 capturing registers for inputs short of 0 at the clock tree stage and under
       their margin in the ECO
     - +27.9
     - +3.0
     - 709
     - 1
     - 54.09%, 225.99 x 150.66
   * - K
     - J, the ECO's registers grown within 5 ps of the margin, in two passes, and tried cells
       keeping their placement status (b75321b)
     - +27.9
     - +3.6
     - 709
     - 0
     - 54.09%, 225.99 x 150.66

Runs tried on F's die and dropped:

* The ECO's gate trial with ICGx4DC, ICGx5 and ICGx5p33DC in turn: both DC cells cost 46 ps of
  enable setup (61.0 to 14.7 ps at ``u_intake.clockgate$_62``) and ICGx5 clocked later (hold 1.3 to
  0.3 ps). Unchanged result.
* BUFx24 for the leaves above short inputs in the ECO: slower than BUFx16f on its input net (hold
  0.6 to -1.7 ps on the 60 inputs below ``clkbuf_leaf_94_clk``). Undone everywhere it mattered.
* Capture gates lifted onto their leaf's input at the clock tree stage: 323 inputs took two cells
  and the hold buffers rose to 1,112. Dropped.
* SDFHx4 for every register within 5 ps in the ECO without the placement status fix: 74 registers
  grown and 15 inputs with two cells, since the tried gates were left unlocked and moved in repair.

Causes and fixes
----------------

* Run A. The order check compared the listed block's address with every slot in the cycle after
  the listing, and the encoder reader took the result directly, so the worst path ran from
  ``u_tile.slot_addr[104]`` through 32 comparators into the bank macros' read address (+19.2 ps at
  ``u_bank2`` raddr_in[6]). The check now runs as the block is listed and ends at the slot's wait
  flop.
* Run B. Placement repair had replaced two scan output buffers by pairs of inverters, and the clock
  tree stage stopped with ``scan_out[0] is driven by rebuffer14170 (INVx1_ASAP7_75t_R)``.
* Runs C to F. The address stage of the packet sequencer (``stage_block_y`` to ``q_addr[25]``, the
  13 x 13 product plus the base) is captured 54 ps earlier on the tree than it launches (334.3
  against 280.5 ps at SS), and routing took 3 to 9 ps more from it than from other paths. Synthesis
  for speed met it but took the hold buffers to 1,117, 306 of them between registers of different
  gates. Setup repair aimed at +25 ps at the clock tree stage met it with the balanced netlist.
* Run F's die. The core sized from the new netlist gave 227.61 x 151.74 um, 34,537 um2, over the
  specification's 34,200 um2; we saw it when the bump list for sign-off changed. On 2.0's outline
  (run G) global routing began with 5,545 edges short of tracks and repair left 1,277 hold buffers.
  The floorplan now takes the largest 3:2 die within the limit, 279 row pairs.
* Run H. The same address path read +17.2 ps on G's layout after the clock tree stage had met it
  (+26.1). The ECO now gives the leaf above an end under the target the first smaller size that
  brings it to the target, where the paths launched by that leaf's registers keep it:
  ``clkbuf_leaf_4_u_config__1611_`` BUFx6f to BUFx4, +20.5 to +39.7 ps.
* Runs I to K. Seven inputs still took a second cell after their largest hold cell (-4.7 to -7.2
  ps at the clock tree stage behind HB4xp67). SDFHx4's D pin needs about 5 ps less hold at SS than
  SDFHx1's, so the capturing register grows where the hold cell, the leaf and the gate are not
  enough. In the ECO, growing only registers under the input margin left ``exp_data[2]`` 1 ps over
  its margin, and hold repair padded it beside the ends it mended, so registers grow within 5 ps,
  the cushion that the input's own cell already aims at.

Release run
-----------

Run K is the committed flow. The release run, ``make signoff`` from a clean clone of 546f6df with
an empty ``build/``, an empty HOME and the lock compared, rebuilt its final layout byte for byte
(final.def sha256 52ed7c16...) and ended SIGNOFF PASS in 46 min (Release runs, section Release
2.3): setup +28.6 ps at SS in sign-off, hold +3.6 ps at FF, 709 hold buffers with at most one on
any port input, the port registers within 23.4 ps of the mean at SS, 54.09% utilization.

.. image:: layout_2.3.png
   :width: 600

The final layout, with spare cell groups in magenta, clock gates in green and the VDD_DCC region in
orange.
