Worst paths of the final layouts
================================

Release 2.0
-----------

These are the worst paths that the sign-off timing check reported on the 2.0 layout in the release
run of commit aafb965 (``make signoff`` from a clean checkout, runs/signoff.rst), with the sign-off
command's own extraction and 5% OCV. None of the paths below touches an SRAM macro.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func
     - +26.1
     - +21.9
     - +167.1
     - +10.0
   * - dcc_off
     - +26.1
     - +26.4
     - +167.1
     - +10.0
   * - shift
     - +9,072.5
     - +21.9
     - +9,270.7
     - +10.0

func and dcc_off share their worst setup path, and all three modes share the worst hold path at FF.
In shift the worst setup path is another one, timed against the 10 ns shift clock.

Setup at SS, func and dcc_off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: u_config.stage_block_y[1]$_DFF_P_
   Endpoint: u_config.q_addr[25]$_DFF_P_
        0.2519 ^ u_config.u_stage_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        0.3672 ^ u_config.stage_block_y[1]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)   3 buffers below the gate
        0.4319 ^ u_config.stage_block_y[1]$_DFF_P_/QN
        0.6157 ^ u_config._4019_/SN (FAx1_ASAP7_75t_L)
        ...      eight more FAx1 carries, then an AO/AOI carry chain
        1.2033 ^ u_config.q_addr[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        1.2584   capture clock at the register, behind u_config.u_output_gate.u_icg
        1.2293   after -0.0280 uncertainty, +0.0288 CRPR, -0.0299 setup
        0.0261   slack (MET)

The path is the target configuration's block address, the product of the block row and the pitch
plus the block column and the base, in one stage: 836 ps of logic through full-adder carries and an
AO carry chain. The launch and capture registers sit below two different gates of the RTL
(u_stage_gate and u_output_gate), whose branches part at ``clkbuf_leaf_1_clk``. The capture clock
arrives 52 ps before the launch clock, of which the pessimism removal gives back 29 ps. The next step
would be to balance the two gated branches of u_config, which would gain up to 23 ps, or a
carry-save form of the multiply-add.

Setup at SS, shift
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: l2w_ready (input port clocked by clk)
   Endpoint: u_burst.clockgate$_183 (rising clock gating-check end-point clocked by clk)
        0.3754 ^ u_intake.capture_data[39]$_DFFE_PP_/CLK   reference register
        0.8454 ^ input external delay (0.4700)
        0.8903 ^ l2w_ready_port10388/Y (BUFx4_ASAP7_75t_R)
        1.1110 ^ u_burst.clockgate$_183/ENA (ICGx4_ASAP7_75t_R)   ten cells
       10.1834   required at the gate's CLK, -0.0280 uncertainty, -0.0770 setup
        9.0725   slack (MET)

In shift the clock has a 10 ns period, so the slack shows only how far the path is from binding. It
is the L2 ready input through the burst writer's accept logic into the enable of one of its inferred
clock gates. The gate's setup time of 77 ps is about two and a half times a flop's. Nothing needs to
change for shift.

Hold at FF, every mode
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: u_dcc.u_encoder.line_data[2462]$_DFFE_PP_
   Endpoint: u_dcc.u_encoder.line_data[2456]$_DFFE_PP_
        0.1968 ^ u_dcc.u_encoder.line_data[2462]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
        0.2216 v u_dcc.u_encoder.line_data[2462]$_DFFE_PP_/QN
        0.2217 v u_dcc.u_encoder.line_data[2456]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
        0.2117   capture clock at the register, +0.0080 uncertainty, -0.0335 CRPR, +0.0068 hold
        0.0100   slack (MET)

The path is a scan stitch between two flops behind the same inferred gate
(``u_dcc.u_encoder.clockgate$_292``): the output goes straight into the next flop's scan input with
0.1 ps of wire, and the common point of the two clocks is the gate's output. The 8 ps uncertainty and
the 6.8 ps hold time stand against the 24.8 ps clock-to-output. The routed ECO repairs hold to 8 ps,
which sets this figure. Sign-off checks the scan input in every mode, although scan_en holds it off
in func and dcc_off. The next step would be the repair by class of runs/layout_2.0.rst, which puts
the margin only on the paths where the two timers differ, instead of on every path.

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
