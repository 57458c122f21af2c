Release 2.2 layout
==================

Release 2.2 is the 2.0 design (RTL commit ad42114, the same netlist) on the 2.0 placement: the flow
rebuilds ``detail_place.def`` byte for byte (sha256 e9a06ec9...) in every run below. The changes
start at the clock tree stage, whose tree differs from 2.0's once the FF libraries are read first:

* The port registers take planned clock arrivals at the clock tree stage.
* Each port input takes one hold cell, sized at the clock tree stage and placed at its pin. Global
  routing and setup repair leave the inputs alone, and the routed ECO grows an input's own cell
  before hold repair may add one.
* The routed ECO brings port registers beyond 27 ps of the mean at SS back by the size of their
  clock buffer, on sign-off's extraction.
* Hold repair keeps the setup target of +25 ps at SS at every stage, and the routed ECO repairs
  setup to it.
* Two-corner sessions read the FF libraries first, and the SRAM clock pins lose their extra 2 ps of
  hold uncertainty (Fast-corner timing of release 2.2).
* The hand-off SPEF and timing views come from the flow's sign-off-style extraction (Hand-off
  views, section Release 2.2).

Figures that include the SRAMs rest on their typical-only views and are estimates.

Port registers of the 2.1 layout
--------------------------------

``scripts/port_registers.tcl`` lists, for every port, the registers that capture it or launch it,
with the clock path of each register (its leaf cell, the levels above it and its clock gate), its
arrival against the mean at one corner and the worst setup and hold slack of its port paths.
``scripts/port_groups.py`` sums the lists by port group, with the hold buffers that the hold
buffer check counts on each input. We ran both on the final layout of the 2.1 release run
(c30c6da) with its sign-off-style extraction, one corner a session, in func mode for every group
and in shift mode for the test pins. Offsets are midway between early and late arrival, as in
sign-off's clocks check; the OCV column is the late minus the early arrival of the registers at FF.

.. list-table:: Port registers of the 2.1 final layout (ps)
   :header-rows: 1

   * - Group
     - Registers
     - Clock path
     - Offset at SS
     - Offset at FF
     - OCV at FF
     - Setup at SS
     - Hold at FF
     - Hold at SS
     - Hold buffers (inputs)
   * - export inputs
     - 549
     - gate (532), gate and 2 buffers (16), free leaf (1)
     - -9.2 to +13.0
     - -7.1 to +9.9
     - +25.8 to +28.6
     - +49.4
     - +6.1
     - +33.0
     - 1,104 (549, at most 3 on one)
   * - export output
     - 1
     - free leaf
     - -1.1
     - -1.5
     - +26.9
     - +110.1
     - +33.5
     - +81.0
     - -
   * - write port input (l2w_ready)
     - 42
     - gate (32), free leaf (10)
     - -1.1 to +13.3
     - +0.8 to +12.5
     - +28.6 to +30.0
     - +19.7
     - +28.2
     - +86.6
     - 1 (1)
   * - write port outputs
     - 318
     - gate
     - -2.3 to +13.2
     - -0.3 to +12.3
     - +28.6 to +30.1
     - +217.8
     - +26.8
     - +69.7
     - -
   * - handshake
     - 3
     - free leaf
     - -2.3 to -0.4
     - -1.5 to -0.7
     - +27.8 to +28.5
     - +193.3
     - +11.0
     - +40.9
     - 1 (1)
   * - reset
     - 3
     - free leaf
     - -1.1 to -0.4
     - -1.5 to -1.1
     - +28.3 to +28.4
     - +156.5
     - +15.1
     - +44.9
     - 1 (2, at most 1 on one)
   * - errors
     - 3
     - free leaf
     - -2.4 to +0.1
     - -1.0 to -0.5
     - +28.3 to +28.8
     - +201.1
     - +48.6
     - +106.4
     - -
   * - BIST results
     - 13
     - gate (12), free leaf (1)
     - +36.5 to +42.5
     - +18.3 to +24.7
     - +33.0 to +38.3
     - +153.9
     - +48.6
     - +111.2
     - -
   * - test (shift)
     - 17
     - gate (13), free leaf (4)
     - -7.7 to +42.4
     - -5.0 to +24.7
     - +26.8 to +38.3
     - +9,221.2
     - +5.2
     - +27.1
     - 10 (9, at most 3 on one)

The inputs behind logic (exp_valid into the gate enables, por_n into the export ready flop) add a
few rows. What the table shows:

* The 42.4 ps of sign-off's clocks check belong to the BIST result flops, which hang on slow
  leaves: ``clkbuf_leaf_58_clk``, 65 ps at SS on the clock tree stage's estimates, above the gates
  of ``bist_fail``, and ``clkbuf_leaf_175_clk`` above ``bist_done``. ``scan_in[2]`` is captured by
  ``bist_fail[2]``, the first flop of its chain since the restitch, and so shares that offset.
* The OCV term is about 49 ps at SS and 26 to 29 ps at FF, so hold at the ports binds at SS: a
  register that captures an input at the mean needs about 55 ps of padding at SS and about 27 ps at
  FF. In 2.1 each export input took two cells for it (HB3xp67 and HB2xp67 on ``exp_data[0]``,
  133 ps at SS), which left the direct captures only +49.4 ps of setup at SS, not hundreds.
* One HB4xp67 gives 62 to 72 ps at SS and 34 to 36 ps at FF into these loads, so it covers an
  input captured at or a little before the mean at both corners.
* 532 export capture flops hang directly on their clock gates (``u_intake.clockgate$_N``, eight
  flops each). The gates' enables come from exp_valid and read +43.5 to +46 ps at SS on the final
  layout, against an ICG setup time of 65 ps, and one tree level is about 40 ps at SS. A gate moved
  a level earlier would lose its enable's setup, so these registers cannot be clocked early by
  moving their gates.
* The worst setup path, l2w_ready into ``u_burst.fifo_count[1]``, captures at +5.3 ps and runs
  through ``rebuffer10084``, which the clock tree stage's hold repair made HB1xp67 (82.0 ps, 138 ps
  of slew into the next AND gate).

Plan by group
-------------

Hold slack at an input is the data path (port, hold cell, wire) less the capture offset, the OCV
term, the 8 ps of hold uncertainty and the hold time. Setup slack is the period less the port
budget, the data path, the uncertainty and the setup time, plus the offset. The plan places each
group from that:

.. list-table::
   :header-rows: 1

   * - Group
     - Planned offset at SS
     - Reason
   * - export inputs
     - at or before the mean, down to -25 ps
     - One HB4xp67 covers an input at the mean. Capture flops below a buffer under their gate move
       onto the buffer's input net, and leaves above the gates become stronger where the cell
       falls short, as far as the enables keep setup.
   * - write port input
     - unchanged, after the mean
     - l2w_ready runs through the burst writer's logic and needs the late capture for setup.
   * - write port and export outputs
     - unchanged, within 15 ps
     - Output setup is +217.8 ps or more and hold +26.8 ps at FF.
   * - handshake, reset, errors
     - unchanged, near the mean
     - One cell on each input.
   * - BIST results
     - near the mean, within 20 ps
     - Stronger leaves above their gates where they lie beyond 20 ps. Output setup is +153.9 ps or
       more.
   * - test
     - as captures (scan_in) and launches (scan_out)
     - ``scan_in[2]`` follows the BIST results.

The target of 30 ps at SS is reachable: only the BIST results and ``scan_in[2]`` lie beyond it,
and their leaves can be made faster without moving any other port register.

Flow changes
------------

The runs were made in a copy of the repository on the 2.0 placement, at the flow's 8 threads, each
from the clock tree stage. Setup at SS and hold at FF in ps, on the stage's own estimates for the
clock tree and global routing stages and on sign-off's extraction for the final layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock tree setup
     - Global routing setup
     - Final setup, hold
     - Hold buffers
     - Inputs with 2 or more
   * - 2.1 (c30c6da)
     - 
     - +9.1
     - +15.0
     - +20.1, +5.4 (sign-off)
     - 1,517
     - 551
   * - A
     - plan, with stronger leaves above the export gates too; one hold cell for each input at the
       clock tree stage; +25 ps setup margins and the setup guard
     - -17.8
     - +14.2
     - not routed
     - 630 at global routing
     - 20
   * - B
     - A without the stronger leaves above capturing gates
     - +23.3
     - +16.6
     - not routed
     - 633 at global routing
     - 19
   * - D
     - B, short registers moved one buffer earlier, hold cells placed at their pins
     - +23.3
     - +27.3
     - +27.2, +3.1
     - 618
     - 18
   * - E
     - D with the FF libraries first, 8 ps at the SRAM clock pins, leaves above export gates
       made stronger where the cell falls short
     - +19.7
     - +24.3
     - +30.8, +3.8
     - 657
     - 30
   * - F
     - E, aim 9 ps, faster gates (ICGx5p33DC) at the clock tree stage
     - +17.8
     - +12.1
     - +24.0, +5.4
     - 1,517
     - 523
   * - H
     - hold cells sized at global routing instead
     - +19.2
     - +20.9
     - +24.9, +4.0
     - not counted
     - 264 short after the cell
   * - I
     - cells at the clock tree stage, global routing leaves inputs to the ECO
     - +18.3
     - +16.0
     - +28.9, +3.9
     - 635
     - 9
   * - J
     - I without the earlier moves, ECO input margin from the reference spread
     - +11.8
     - +23.0
     - +25.2, +3.4
     - 638
     - 16
   * - K
     - J, setup repair kept off the inputs at every stage
     - +11.7
     - +14.1
     - +28.9, +5.8
     - 655
     - 5
   * - O
     - K, the ECO grows an input's own cell or gives its gate ICGx5p33DC first, input margin
       0.5 ps plus the spread
     - +11.7
     - +14.1
     - +28.9, +3.8
     - 650
     - 0, but the window 32.6 ps
   * - P
     - O, bypasses and stronger leaves kept no earlier than -20 ps at the clock tree stage
     - +19.6
     - +15.8
     - +24.8, +2.7
     - 675
     - 52
   * - Q
     - P with -25 ps
     - +11.8
     - +14.3
     - +25.2, +2.7
     - 620
     - 0, but the window 30.9 ps
   * - S
     - Q, the ECO resizes the clock buffer of port registers beyond 27 ps
     - +11.8
     - +14.3
     - +25.2, +2.7
     - 621
     - 1
   * - U
     - S, capture registers clocked as early as the band allows, and a register that also drives
       scan_out counted as capturing (the committed flow)
     - +13.1
     - +13.0
     - +28.4, +3.8
     - 643
     - 0

Notes on the runs:

* A. Stronger leaves above the export gates clocked the capture flops up to 10 ps earlier, but
  their gates earlier too, and the enables from exp_valid fell to -17.8 ps at the clock tree
  stage. From B on, the plan leaves the leaves above capturing gates alone.
* B. The setup guard in hold repair never had to undo a cell in these runs, because with the
  +25 ps margin hold repair itself kept off the slow paths. In U and the release run the l2w_ready
  port buffer is BUFx3 (BUFx6f after the clock tree stage, then sized by global routing's setup
  repair), where 2.1 had HB1xp67.
* D to I. Moving a register one buffer earlier read -17.9 ps at the clock tree stage and -44 ps on
  the final layout of I for ``exp_pixel_mask`` and ``exp_target``, outside the window, because
  the stage's estimates of that gate's output net were 26 ps slow. The move was dropped in J.
* E. With the FF libraries first, the stages read hold at FF as sign-off does on the XOR2 and
  XNOR2 paths, and the tree builder built a different tree: the BIST result flops came out within
  20 ps of the mean at the clock tree stage (+0.9 to +19.4 ps, against +35.0 to +39.0 in A), so
  from E on the plan had no BIST leaf to move. Global routing added 37 cells, 5 of them on
  inputs it read narrowly, and the ECO 12 more on inputs.
* F. Global routing read the inputs up to 12 ps worse than the clock tree stage and padded 537 of
  them with a second cell. H confirmed it: padded at global routing, 264 of 555 inputs stayed
  short after their largest cell, against 9 at the clock tree stage, while the routed layout read
  them better than either. From I on, global routing leaves the inputs to the routed ECO.
* K. The router's setup repair mends hold on its way and added 12 cells to inputs at global
  routing and one at the clock tree stage; it now runs with the inputs' -min delay relaxed.
* O to U. Hold repair pads every endpoint within about 5 ps of its margin. The ECO first grows an
  input's own cell where it is that close (``pwr_dcc_req`` to HB2xp67), and where the cell is
  already HB4xp67 gives the capturing gate ICGx5p33DC if its enable keeps the margin
  (``u_bist.clockgate$_1`` for ``scan_in[2]``, ``u_intake.clockgate$_14``). Its input margin is
  0.5 ps, from the 0.2 ps by which the timer at FF alone read port inputs against sign-off on the
  2.1 layout, plus the FF spread between the ECO's reference register and the one nearest the FF
  mean (1.25 ps in O, none in U).
* O, Q. The export flops of ``u_intake.clockgate$_1``, on the buffer below the gate once their
  leaves were bypassed, read -8.8 ps at the clock tree stage and -16.5 to -32.6 ps on the final
  layouts, and broke the 30 ps target in O and Q. In P, where the plan kept them no earlier than
  -20 ps, the ECO gave ICGx5p33DC to 11 export gates, each of which loaded its leaf, and the gates
  beside them came late enough that hold repair gave 52 inputs a second cell. From S on the ECO
  checks the window on sign-off's extraction, and there it took ``clkbuf_0_u_intake__1660_`` from
  BUFx24 to BUFx4, which brought the seven flops from 30.9 to 15.6 ps with a clock slew of 49.5 ps
  at TT.
* S, U. ``capture_data[0]`` also drives scan_out, so the plan had judged it as a launch register
  and taken back its bypass, and its input took a second cell in the ECO. From U it counts as
  capturing.

Hold buffers fell from 1,517 to 643 on the flow's count of U. The design area is 16,910 um2 (2.1:
16,930 um2), 53.16% of the core and above the floor of 53.0% of 2.0's core (16,858 um2). An
HB4xp67 takes 0.10 um2 where HB3xp67 and HB2xp67 took 0.16 um2 together.

Port registers of the 2.2 layout
--------------------------------

The same tables on the final layout of U, which the release run rebuilt byte for byte (final.def
sha256 ff1e5adb...), with the hold buffer check's count of each input:

.. list-table:: Port registers of the 2.2 final layout (ps)
   :header-rows: 1

   * - Group
     - Registers
     - Clock path
     - Offset at SS
     - Offset at FF
     - OCV at FF
     - Setup at SS
     - Hold at FF
     - Hold at SS
     - Hold buffers (inputs)
   * - export inputs
     - 549
     - gate (532), gate and 1 buffer (16), free leaf (1)
     - -22.1 to -0.1
     - -11.4 to -1.1
     - +23.7 to +28.2
     - +93.0
     - +4.5
     - +27.7
     - 549 (549, at most 1 on one)
   * - export output
     - 1
     - free leaf
     - -5.2
     - -0.6
     - +27.7
     - +128.3
     - +32.7
     - +83.4
     - -
   * - write port input (l2w_ready)
     - 42
     - gate (32), free leaf (10)
     - -0.7 to +5.5
     - -0.7 to +7.8
     - +28.0 to +29.3
     - +82.3
     - +26.7
     - +56.6
     - 0 (1, at most 0 on one)
   * - write port outputs
     - 318
     - gate (316), free leaf (2)
     - -0.7 to +5.5
     - -2.0 to +7.9
     - +28.2 to +29.3
     - +227.6
     - +28.7
     - +77.1
     - -
   * - handshake
     - 3
     - free leaf (3)
     - -5.6 to +2.0
     - -1.7 to +0.9
     - +27.5 to +28.7
     - +175.0
     - +10.8
     - +38.0
     - 1 (1, at most 1 on one)
   * - reset
     - 3
     - free leaf (4)
     - -5.2 to +2.3
     - -0.6 to +0.8
     - +27.7 to +28.0
     - +137.3
     - +17.2
     - +57.4
     - 1 (2, at most 1 on one)
   * - errors
     - 3
     - free leaf (3)
     - -6.3 to +2.4
     - -4.4 to +1.0
     - +27.8 to +28.7
     - +210.7
     - +40.4
     - +118.3
     - -
   * - BIST results
     - 13
     - gate (12), free leaf (1)
     - +1.8 to +19.7
     - +3.0 to +17.1
     - +27.9 to +32.6
     - +192.8
     - +34.0
     - +86.6
     - -
   * - test (shift)
     - 17
     - gate (13), free leaf (4)
     - -8.1 to +14.3
     - -4.0 to +13.0
     - +27.2 to +34.1
     - +9205.3
     - +6.4
     - +31.8
     - 6 (9, at most 1 on one)

Every port register lies within 22.1 ps of the mean at SS (``u_intake.capture_data[372]``, behind
a gate whose leaf was made stronger), against 42.4 ps in 2.1. Each input that needs padding takes
one cell: the 549 export inputs, and the handshake, reset and scan inputs that need one. The export
captures keep +93.0 ps of setup at SS where 2.1 kept +49.4 ps, since one HB4xp67 (about 65 ps at
SS) stands where two cells took 133 ps.

Release run
-----------

The release run, ``make signoff`` from a clean clone of 70e63e3 with an empty ``build/``, an empty
HOME and the lock compared, rebuilt this layout and ended SIGNOFF PASS in 1 h 42 min (Release runs,
section Release 2.2). Its figures against 2.1's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (c30c6da)
     - 2.2 (70e63e3)
   * - Hold buffers (make check_hold_buffers)
     - 1,517, 1,108 on 552 inputs
     - 643, at most one on each input
   * - Port registers from the mean at SS / TT / FF (sign-off)
     - 42.4 / 31.2 / 24.7 ps
     - 22.0 / 18.4 / 17.1 ps
   * - Setup at SS / TT / FF (sign-off)
     - +20.1 / +117.0 / +152.3 ps
     - +29.4 / +120.0 / +158.9 ps
   * - Hold at SS / TT / FF (sign-off)
     - +19.8 / +12.4 / +5.4 ps
     - +14.6 / +9.2 / +3.9 ps
   * - Hold at FF alone, the flow (make check_hold_fast)
     - not run
     - +3.82 ps
   * - Utilization of the routed layout
     - 53.2%
     - 53.16%
   * - Final netlist cells
     - 72,114
     - 71,551
   * - Routed wire (sign-off)
     - 552.8 mm
     - 556.2 mm
   * - Workload and idle power (estimates)
     - 79.71 mW, 15.509 mW
     - 79.79 mW, 15.673 mW

What failed along the way is in the notes on the runs above. What stays open:

* The clock tree stage's estimates of some gate output nets in the intake are 8 to 22 ps off the
  routed layout, so the plan's moves there are corrected by the ECO's window check rather than
  placed right at the tree.
* Hold repair still pads every endpoint within about 5 ps of its margin; the ECO grows an input's
  own cell first so that the input keeps one.

