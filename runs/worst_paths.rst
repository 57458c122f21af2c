Worst paths of the final layouts
================================

Release 2.3
-----------

These are the worst paths that the sign-off timing check reported on the 2.3 layout, in the release
run of commit 546f6df (``make signoff`` from a clean checkout), with the sign-off command's own
extraction and 5% OCV. That run ended SIGNOFF PASS (Release runs, section Release 2.3). None of the
paths below touches an SRAM macro.

Release 2.3 is new RTL on a new layout, with the largest 3:2 die within the specification's limit
(runs/layout_2.3.rst).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func
     - +28.6
     - +13.8
     - +164.0
     - +3.6
   * - dcc_off
     - +28.6
     - +13.8
     - +164.0
     - +3.6
   * - shift
     - +9,085.6
     - +13.8
     - +9,300.4
     - +3.6

* Setup at SS is a path of the encoder's packer in the DCC domain,
  ``u_dcc.u_encoder.line_data[2558]`` to ``pack1_data[118]``, launched at 334.5 ps behind the domain's
  clock gate and ``clockgate$_304``, and arriving at 1,177.4 ps with 37.6 ps of common path credit.
* The packet sequencer's address stage, ``u_config.stage_block_y`` to ``q_addr[25]`` (the 13 x 13
  product plus the base), is second at +36.0 ps. Its capture register sits on a leaf that the ECO
  made a BUFx4, which clocks it later (flow: +20.5 to +39.7 ps).
* Hold at SS is a scan stitch, ``u_tile.u_open_queue.entry[1]`` QN to ``u_format.f_data[112]`` SI.
* Hold at FF is a register path of the intake, ``u_intake.capture_data[30]`` to ``entry1[30]`` D,
  +3.6 ps, which the ECO's 1 ps margin held.

Release 2.2
-----------

These are the worst paths that the sign-off timing check reported on the 2.2 layout, in the release
run of commit 70e63e3 (``make signoff`` from a clean checkout), with the sign-off command's own
extraction and 5% OCV. That run ended SIGNOFF PASS (Release runs, section Release 2.2). None of the
paths below touches an SRAM macro.

Release 2.2 keeps the RTL and placement of 2.0, plans the port registers' clocks at the clock tree
stage and gives each port input one hold cell; hold repair keeps +25 ps of setup at SS and the
routed ECO repairs setup to it (runs/layout_2.2.rst).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func
     - +29.4
     - +14.6
     - +158.9
     - +3.9
   * - dcc_off
     - +29.4
     - +14.6
     - +158.9
     - +3.9
   * - shift
     - +9,086.4
     - +14.6
     - +9,278.9
     - +3.9

The three modes share their worst setup path at SS and their worst hold path at FF.

* Setup at SS is a register path inside the tile, ``u_tile.slot_pending[1]`` to
  ``u_tile.pending_index[3]``: 29 gates of the pending-slot priority logic, launched at 337.1 ps
  and arriving at 1,173.6 ps, with 32.0 ps of common path credit. Its registers sit on free leaves,
  so the port clocking did not move it.
* Hold at FF is a scan stitch between the flops of two gates, ``u_tile.u_raw_reader.hold_data[199]``
  behind ``clockgate$_109`` QN to ``hold_data[253]`` SI behind ``clockgate$_116``, with 14.6 ps of
  common path credit and +3.9 ps of slack, which the ECO's 1 ps margin held.
* l2w_ready into ``u_burst.fifo_count[1]`` reads +90.8 ps at SS (2.1: +20.1 ps). The port's own
  buffer ``rebuffer10084`` is BUFx3_ASAP7_75t_SL (BUFx6f after the clock tree stage, BUFx3 from
  global routing's setup repair), where 2.1's clock tree stage
  had made it HB1xp67 (82.0 ps, 138 ps of slew into the next AND gate). The capturing register is
  +2.0 ps from the mean at SS (2.1: +5.3 ps).

Release 2.1
-----------

These are the worst paths that the sign-off timing check reported on the 2.1 layout, in the release
run of commit c30c6da (``make signoff`` from a clean checkout), with the sign-off command's own
extraction and 5% OCV. That run ended SIGNOFF PASS (Release runs, section Release 2.1). None of the
paths below touches an SRAM macro.

Release 2.1 keeps the RTL, placement and clock tree of 2.0. The scan chains are stitched again by
clock gate in the clock tree stage, which gave six of the eight chains a new first flop, and hold
repair uses the kit's hold cells HB1xp67 to HB4xp67 with margins by class. The routed ECO times the
layout on sign-off's extraction and repaired nothing in this build. The release run's hold buffer
check counts 1,517 hold buffers (1,396 from the clock tree stage, 121 from global routing), against
6,332 in the 2.0 release run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func
     - +20.1
     - +19.8
     - +152.3
     - +5.4
   * - dcc_off
     - +20.1
     - +19.8
     - +152.3
     - +5.4
   * - shift
     - +9,032.1
     - +19.8
     - +9,250.3
     - +5.4

The three modes share their worst setup path at SS and their worst hold path at FF, since neither
crosses a pin that the modes' case analysis holds. In shift the setup path is timed against the
10 ns shift clock, and the shift constraints give l2w_ready 470 ps of input delay in place of
425 ps.

Setup at SS, every mode
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: l2w_ready (input port clocked by clk)
   Endpoint: u_burst.fifo_count[1]$_SDFF_PP0_
        0.3330 ^ u_burst.fifo_data[0][34]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)   reference
        0.7580 ^ input external delay
        0.7603 ^ l2w_ready (in)
        0.8423 ^ rebuffer10084/Y (HB1xp67_ASAP7_75t_R)
        ...      AND2x2, NOR2x1, NAND2x1, AND2x2, AO21x2
        1.0163 ^ load_slew9816/Y (BUFx5_ASAP7_75t_SL)                      fanout 24
        ...      AO21x1, one FAx1 carry, INVx1, AO33x2
        1.1489 ^ u_burst.fifo_count[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
        1.2302   capture clock at the register, behind clkbuf_leaf_170_clk
        1.1689   after -0.0280 uncertainty, 0.0000 CRPR, -0.0333 setup
        0.0201   slack (MET)

The path is the L2 write port's ready into the burst writer's prefetch count. l2w_ready accepts the
output beat, which frees the output slot and the next slot and pops the prefetch FIFO
(``port_accept``, ``out_take``, ``next_take`` and ``fifo_pop``), and the pop is subtracted from the
two-bit ``fifo_count``. Three things limit it:

* The port budget. The input delay of 425 ps counts from the reference register at 333.0 ps, and the
  capturing register sits on a free leaf whose clock arrives 45.8 ps before that, which leaves
  409 ps for the 389 ps from the pin to D.
* A hold cell at the pin. ``rebuffer10084``, the port's own buffer, was a BUFx2 in 2.0 and is an
  HB1xp67 since the clock tree stage's hold repair. It takes 82.0 ps in place of 47.0 ps, and its
  138 ps output slew slows the next gate too.
* Logic depth and fanout. The ready chain's last gate drives 24 loads through a BUFx5 (46.7 ps)
  before the count's carry.

In the 2.0 release run this endpoint read +84.5 ps. Both runs report the same cells from l2w_ready
up to ``u_burst._5193_``, on the path to ``u_burst.clockgate$_181`` in their shift reports, and they
take 169.0 ps there in 2.0 and 209.3 ps in 2.1, which accounts for about 40 ps of the 64 ps. After
``_5193_`` the 2.0 final netlist has no ``load_slew9816``, and ``_5193_`` drives the next AO21
directly. 2.0's worst path, the encoder reader's side address, reads +34.6 ps in 2.1. It is not
among the five paths that the report prints, and we did not take it apart. The flow's final report
on sign-off's extraction, in the same run, read this endpoint at +19.5 ps.

Sign-off reads the tightest hold path from l2w_ready (to ``u_burst.l2w_valid``) at +28.4 ps at FF.
The next step would be to keep hold repair from resizing a buffer on an input's setup path, or to
give ``rebuffer10084`` its BUFx2 back in the ECO. We have not timed either.

Hold at FF, every mode
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by clk)
   Endpoint: u_tile.u_open_queue.entry[80]$_DFFE_PP_
        0.1710 ^ u_dcc.u_encoder.emit_addr[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)   reference
        0.1710 v input external delay
        0.1778 v scan_in[3] (in)
        0.2212 v hold12142/Y (HB4xp67_ASAP7_75t_R)
        0.2212 v u_tile.u_open_queue.entry[80]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
        0.2001   capture clock at the register, behind clkbuf_leaf_218_clk
        0.2158   after +0.0080 uncertainty, 0.0000 CRPR, +0.0077 hold
        0.0054   slack (MET)

The path is the scan input of chain 3 into its first flop, which the stitch in the clock tree stage
made ``u_tile.u_open_queue.entry[80]`` (in 2.0 the chain began at ``u_config.stage_data[52]``,
+22.9 ps). The input's hold delay of 0 counts from the reference register, which sign-off picks at
FF behind the DCC domain's gate and ``u_dcc.u_encoder.clockgate$_160`` (171.0 ps). The capturing
flop hangs on a free leaf at 200.1 ps, so the data must take 44.8 ps to meet the 8 ps uncertainty
and the 7.7 ps hold time. The HB4xp67 that the clock tree stage put in (``hold12142``) gives 43.4 ps
and the port 6.8 ps.

The flow's final report on sign-off's extraction, in the same run, read this path at +6.7 ps. The
data path takes 50.2 ps in both, and the difference is the reference register, which the flow's
session picks once for SS and FF and which arrives 1.2 ps later there. That lies inside the ECO's
3 ps margin at input ports (Release 2.1 layout record, section Margins), so the ECO left the path as
it was, and we leave it too.

2.0's worst hold path, +9.8 ps on a stitch that the ECO had repaired to 8 ps on the router's own
extraction, is gone with the stitch itself (``u_tile.u_raw_reader.block_slot[4]`` now takes its scan
input from ``u_config.md_base[25]``, at +21.7 ps). The worst register path of 2.1 is +6.0 ps, a
stitch without a hold buffer between two flops of one leaf behind ``u_config``'s output gate:

.. code-block:: text

   Startpoint: u_config.q_format[1]$_DFF_P_
   Endpoint: u_config.q_data[248]$_DFF_P_
        0.1678 ^ u_config.q_format[1]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
        0.1917 v u_config.q_format[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        0.1920 v u_config.q_data[248]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
        0.1860   capture clock at the register, +0.0080 uncertainty, -0.0264 CRPR, +0.0086 hold
        0.0060   slack (MET)

Here the 23.9 ps clock-to-output stands against the 8 ps uncertainty, an 8.6 ps hold time and 1.6 ps
of skew after the pessimism removal. The hold margins now cover only what the flow and sign-off were
measured to differ by, where 2.0's ECO repaired every endpoint to 8 ps. The worst hold at FF
therefore falls from +9.8 to +5.4 ps, while the hold buffers fall from 6,332 to 1,517.

Release 2.0
-----------

These are the worst paths that the sign-off timing check reported on the 2.0 layout with registered
full flags, in the release run of commit 51718c3 (``make signoff`` from a clean checkout,
runs/signoff.rst), with the sign-off command's own extraction and 5% OCV. None of the paths below
touches an SRAM macro.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func
     - +16.5
     - +21.4
     - +166.5
     - +9.8
   * - dcc_off
     - +16.5
     - +21.4
     - +166.5
     - +9.8
   * - shift
     - +9,073.5
     - +21.4
     - +9,278.7
     - +9.8

The three modes share their worst setup path at SS and their worst hold path at FF, since neither
crosses a pin that the modes' case analysis holds. In shift the setup path is timed against the
10 ns shift clock.

Setup at SS, every mode
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: u_tile.port_key[28]$_DFF_P_
   Endpoint: u_tile.u_encoder_reader.side_addr[25]$_DFFE_PP_
        0.3488 ^ u_tile.port_key[28]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)   7 buffers below clk
        0.4049 ^ u_tile.port_key[28]$_DFF_P_/QN
        0.5889 ^ u_tile._24312_/CON (FAx1_ASAP7_75t_SL)
        ...      two more FAx1 and fourteen MAJx2 carry stages
        1.1575 ^ u_tile.u_encoder_reader.side_addr[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
        1.2185   capture clock at the register, behind u_tile.u_encoder_reader.clockgate$_4
        1.1741   after -0.0280 uncertainty, +0.0141 CRPR, -0.0305 setup
        0.0165   slack (MET)

The path is the encoder reader's side address: the port slot's target selects its record base, and
the block index is added to it in a ripple of carries (809 ps of logic, about 600 ps of it in the
carries). The launch register hangs on a deep leaf of the free tree and the capture register on an
inferred gate, and their branches part at ``clkbuf_leaf_0_clk``, so the capture clock arrives 73 ps
before the launch clock, of which the pessimism removal gives back 14 ps. The first 2.0 layout read
+26.1 ps on the block address of u_config here, a path that the full flags don't touch. The next
step would be a parallel-prefix form of the side address's addition, or a later clock for the
reader's gated registers.

Hold at FF, every mode
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: u_tile.u_encoder_reader.flight_slot[0]$_DFF_P_
   Endpoint: u_tile.u_raw_reader.block_slot[4]$_DFFE_PP_
        0.1800 ^ u_tile.u_encoder_reader.flight_slot[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        0.2049 v u_tile.u_encoder_reader.flight_slot[0]$_DFF_P_/QN
        0.2050 v u_tile.u_raw_reader.block_slot[4]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
        0.1952   capture clock at the register, +0.0080 uncertainty, -0.0245 CRPR, +0.0052 hold
        0.0098   slack (MET)

The path is a scan stitch from a flop on a free leaf to one behind a cloned inferred gate
(``u_tile.u_raw_reader.clockgate$_128_tile_1_2``), with 0.1 ps of wire. The two clocks part at
``clkbuf_leaf_68_clk``, after which the launch passes a leaf buffer and the capture the gate, so the
8 ps uncertainty and the 5.2 ps hold time stand against the 24.9 ps clock-to-output. The routed ECO repairs hold to 8 ps, which sets this
figure. The next step would be the repair by class of runs/layout_2.0.rst (Hold at scan inputs,
flow and sign-off), which puts the margin only where the two timers differ.

Release 1.x
-----------

These are the worst paths that the sign-off timing check reported on the 54% outline in the release
run (commit 3616a13, ``make signoff`` from a clean checkout), with the sign-off command's own
extraction and 5% OCV. Paths that touch an SRAM macro rest on its typical-only view, but none of the
paths below does.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func
     - +20.4
     - +17.1
     - +179.1
     - +5.9
   * - dcc_off
     - +20.4
     - +17.1
     - +179.1
     - +5.9
   * - shift
     - +9,077.4
     - +17.1
     - +9,269.4
     - +5.9

The three modes share their worst paths, because neither path crosses a pin that the modes' case
analysis holds. In shift the same setup path is timed against the 10 ns shift clock.

Setup at SS, every mode
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: u_dcc.u_encoder.cur_kind[0]$_DFFE_PP_
   Endpoint: u_dcc.u_encoder.pack1_data[111]$_DFFE_PP_
        0.3099 ^ u_dcc.u_encoder.cur_kind[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
        0.4411 v rebuffer18161/Y (BUFx3_ASAP7_75t_SL)                     fanout 33
        0.5704 v u_dcc.u_encoder.lane[3].u_lane._0783_/CON (FAx1_ASAP7_75t_L)
        ...      nine more FAx1 carry stages
        0.9730 v u_dcc.u_encoder.lane[3].u_lane._0867_/Y (XOR2x2_ASAP7_75t_L)
        1.1809 v u_dcc.u_encoder.pack1_data[111]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
        1.2068   capture clock at the register, -0.0280 uncertainty, +0.0368 CRPR
        0.0204   slack (MET)

The path is one 32-bit lane of the encoder's packer (lane_pack): the one-hot format kind selects a
channel's field from the word, the block minimum is subtracted in a ripple of ten full-adder carries,
and the delta is shifted into its packed place. The carry chain takes about 400 ps of the 870 ps of
logic. The next step would be a parallel-prefix form of that subtraction, or selecting the fields one
stage earlier, so that cur_kind's fanout of 33 leaves the path.

Hold at FF, every mode
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: u_sequencer.dcc_rst_n$_SDFFE_PP0P_
   Endpoint: u_tile.pending_hot[28]$_SDFF_PP0_
        0.1620 ^ u_sequencer.dcc_rst_n$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)
        0.1862 v u_sequencer.dcc_rst_n$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)
        0.1864 v u_tile.pending_hot[28]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
        0.1879   capture clock at the register, +0.0080 uncertainty, -0.0251 CRPR
        0.0097   library hold time
        0.0059   slack (MET)

The path is a scan stitch between two neighbouring flops on one leaf of the tree: the output goes
straight into the next flop's scan input with 0.2 ps of wire. Both clocks come from the same leaf
buffer, so only the 8 ps uncertainty and the hold time stand against the 24 ps clock-to-output. The
timer checks the scan input in every mode, although scan_en holds it off in func and dcc_off. The
next step would be a hold margin of a few picoseconds more in the routed ECO stage for scan inputs,
which would put one delay cell on such stitches.
