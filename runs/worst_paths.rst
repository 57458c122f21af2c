Worst paths of the final layout
===============================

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
-----------------------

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
----------------------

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
