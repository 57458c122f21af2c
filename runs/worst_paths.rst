Worst paths of the final layouts
================================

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
