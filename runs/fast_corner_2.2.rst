Timing at the fast corner, release 2.2
======================================

From the clock tree on, the flow repairs setup at SS and hold at FF in one session of the router,
with the libraries of both corners loaded, while sign-off times one corner a session. Hold at FF
is where the block is tightest, so the flow must read it as sign-off does. Every figure below was
measured on the final layout of the 2.1 release run (commit c30c6da), on its sign-off-style
extraction (``final_rc.spef``, which equals sign-off's own FF parasitics apart from the header),
and compared with sign-off's FF rows of the same run, endpoint by endpoint. The sessions ran in the
router at 4 threads unless OpenROAD is named.

The XOR2 and XNOR2 arc at FF
----------------------------

The timer builds its graph from the arcs of the first library read that holds a cell, and maps the
arcs of every later corner onto them. An arc that only a later library has is never timed, and an
arc that a later library lacks is timed there with the first library's tables (the router warns of
the second case only). The FF libraries of the RVT XOR2 and XNOR2 cells (x1, x2 and xp5) and of
HAxp5 have an unconditional non-unate arc from each input beside the conditional unate ones, and
the SS and TT libraries do not. No other arc of the 15 libraries that the flow reads differs
between SS and FF. The flow read SS first, so the arc was left out at FF. Sign-off reads FF alone
and times it.

``flow/setup.tcl`` now reads the FF libraries first in every two-corner session, with the corners
still defined as SS and FF. At SS the arc then takes its FF tables, which shortens early delays
through those cells.

Session minus sign-off at FF in ps, as the mean, the largest and the smallest, with
``constraints/func.sdc`` in both:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - SS read first (2.1 flow)
     - FF read first
   * - Register to D
     - 17,922
     - -1.66, +5.56, -19.24
     - -1.67, +0.15, -19.24
   * - Register to SI
     - 18,476
     - 0.00, +0.11, -0.08
     - unchanged
   * - Port to D
     - 560
     - +1.21, +1.28, -2.48
     - unchanged
   * - scan_in to SI
     - 8
     - +1.22, +1.25, +1.17
     - unchanged
   * - Register to gate enables
     - 1,783
     - -0.96, +0.13, -10.88
     - unchanged
   * - Port to gate enables
     - 141
     - +1.25, +1.32, +1.19
     - unchanged
   * - SRAM pins
     - 1,536
     - -1.38, +0.75, -17.91
     - unchanged
   * - Outputs
     - 342
     - -12.67, -5.52, -17.47
     - unchanged

Register to D now reads at most 0.15 ps better than sign-off, within the target of 0.5 ps. Before
the change it read up to 5.56 ps better (``u_tile.u_raw_reader.block_addr[16]`` and
``u_tile.u_encoder_reader.side_addr[16]``, +62.0 ps against +56.5 ps). The 79 endpoints that moved
all moved down, towards sign-off.

The pessimistic tail of register to D (down to -19.24 ps) is the router's own and did not move.
Its worst endpoint, ``u_dcc.u_encoder.queue[628]``, reads +58.47 ps in the router and +77.71 ps in
sign-off, and OpenROAD's timer reads +77.71 ps from the final DEF with the same libraries,
extraction and constraints. The two timers part at two cells of that path that have two inputs on
one net. AO332x1 ``u_dcc.u_encoder._18557_`` (B2 and B3) takes 19.9 ps from B2 in the router and
29.8 ps in OpenROAD, and AO32x1 ``u_dcc.u_encoder._22041_`` (A2 and A3) 14.2 against 23.3 ps. We did
not trace the rest of the tail. It only asks for more hold repair than sign-off would.

The change leaves setup at SS as it was. The 20 worst endpoints are the same, with +19.46 ps at
the worst before and after, and 16 endpoints moved, by at most 0.008 ps. At SS, 303 endpoints read
up to 48.42 ps less hold slack, because the arc takes its FF tables there, but the lowest of them
stands at +59.74 ps and the worst hold at SS stays +19.82 ps. Setup at FF dropped by up to 9.70 ps
at 254 endpoints, with the worst unchanged at +153.43 ps. The slew, capacitance and fanout reports
of the flow's constraints are identical.

Hold at FF alone
----------------

The two-corner session picks one register for the port delays of both corners
(``u_burst.fifo_side[1][21]`` on this layout), while sign-off picks
``u_dcc.u_encoder.emit_addr[17]`` at FF. ``flow/report_hold_fast.tcl`` opens the final layout at FF
alone on the sign-off-style extraction with the flow's constraints, so the register is picked at
FF (``u_dcc.u_encoder.line_data[297]``), and writes the worst hold and setup by endpoint class to
``reports/final_fast.rpt``, with every endpoint's hold in ``reports/final_fast.tsv``. ``make
check_hold_fast`` runs it on the final layout.

The check fails on negative hold at any endpoint, and also when no endpoint of register to D,
register to SI, port to D or SRAM pins was timed. We made it fail rather than only report, since
it is the flow's one view of hold with the reference register of FF, and repair itself sees only
the two-corner pick. ``make check_hold_fast_fails`` bypasses the two hold cells in front of
``u_intake.capture_data[5]`` and must see the check refuse the result. On the 2.1 final layout it
did::

   FAIL hold at FF: worst -34.44 ps at u_intake.capture_data[5]$_DFFE_PP_/D (port to D), 1 of 61178 endpoints below 0

and the check itself passed::

   class              endpoints   hold_ps   setup_ps  worst hold endpoint
   register to D          17922     11.26     397.29  u_dcc.u_metadata.evict_tile[0]$_DFFE_PP_/D
   register to SI         18476      6.02     725.30  u_config.q_data[248]$_DFF_P_/SI
   port to D                560      6.11     184.33  u_intake.capture_data[186]$_DFFE_PP_/D
   scan input to SI           8      5.24     313.15  u_tile.u_open_queue.entry[80]$_DFFE_PP_/SI
   SRAM pins               1536     15.41     416.52  u_tile.u_bank2.u_macro/wmask_in[62]
   gate enables            1924     18.90     152.05  u_intake.clockgate$_34/ENA
   scan enable            20408     21.73          -  u_config.stage_data[68]$_DFF_P_/SE
   outputs                  344     26.79     208.04  l2w_strobe[6]

Against sign-off's FF rows, taking each endpoint's worst of func, dcc_off and shift (the flow's
constraints leave scan_en and test_mode free, so they hold the paths of all three):

.. list-table::
   :header-rows: 1

   * - Class
     - Flow at FF alone (ps)
     - Sign-off at FF (ps)
     - Flow minus sign-off by endpoint, largest (ps)
   * - Register to D
     - +11.26
     - +11.25
     - +0.15
   * - Register to SI
     - +6.02
     - +6.02
     - +0.11
   * - Port to D
     - +6.11
     - +6.31
     - -0.16
   * - scan_in to SI
     - +5.24
     - +5.44
     - -0.19
   * - SRAM pins
     - +15.41
     - +14.85
     - +0.75
   * - Gate enables
     - +18.90
     - +19.07
     - +0.13
   * - Outputs
     - +26.79
     - +48.74
     - -14.44
   * - Worst setup
     - +152.05
     - +152.30
     -

The input classes read 0.2 ps below sign-off, the offset between the two reference registers,
where the two-corner session reads them 1.2 ps above. The outputs read 14 to 22 ps below sign-off
because the two timers time an output's hold against different arrivals of the reference
register: at ``l2w_strobe[6]`` the router counts from 201.6 ps less 8.7 ps of reconvergence credit,
and sign-off from 171.0 ps. The 20,408 scan enable endpoints have no sign-off row. The SRAM row is
timed with 8 ps at the SRAM clock pins, after the change below.

Hold buffers at the SRAM pins
-----------------------------

The 2.1 final layout holds 136 hold buffers at SRAM pins (74 HB1xp67 and 62 HB2xp67), one on each
pin, between the BIST collar's multiplexer and the macro. The clock tree stage inserted 78 and
global routing 58, and the ECO none.

.. list-table::
   :header-rows: 1

   * - Macro
     - Buffered pins
     - Clock tree stage
     - Global routing
   * - ``u_tile.u_bank0``
     - 30 wdata_in, 1 waddr_in, 1 wen_in
     - 8
     - 24
   * - ``u_dcc.u_state_ram``
     - 18 wd_in, 5 addr_in
     - 0
     - 23
   * - ``u_burst.u_data_queue``
     - 19 wd_in, 1 ce_in
     - 19
     - 1
   * - ``u_dcc.u_tag_ram``
     - 17 wd_in, 1 addr_in, 1 ce_in
     - 19
     - 0
   * - ``u_tile.u_bank4``
     - 17 wdata_in
     - 16
     - 1
   * - ``u_tile.u_bank1``
     - 14 wdata_in, 1 ren_in, 1 wen_in
     - 14
     - 2
   * - Banks 2, 3, 5, 6 and 7
     - 9 in all
     - 2
     - 7

The paths start mostly at ``u_tile.a_data`` (66), ``u_tile.u_raw_reader.hold_data`` (19) and the
metadata unit's ``last_tag``, ``last_state``, ``inject_mask`` and ``last_index`` (40). At FF the
clock of these macros arrives on average 14.5 ps after that of the launching register (early
arrivals, -2.6 to +27.5 ps), against 6.9 ps at the other 1,400 SRAM input pins, so these are the
SRAM pins nearest the hold limit. The tree is 2.0's, and the 2.0 layout reads 12.7 and 7.0 ps.

Hold at FF on the 136 pins, the lowest and, without the buffers, the median (ps). Without the
buffers, each one's input net was joined to its output net in the session:

.. list-table::
   :header-rows: 1

   * - View
     - Uncertainty at the SRAM clock pins
     - With the buffers
     - Without them
   * - Final layout, sign-off-style extraction
     - 8 ps
     - +27.08 (sign-off +27.04)
     - +7.00, median +23.56
   * - The same
     - 10 ps
     - +25.08
     - +5.00
   * - Clock tree stage database, placement estimates, its margin of 1 ps (78 pins)
     - 11 ps
     - +29.68
     - +4.24
   * - Global routing database, route estimates, its margin of 3 ps (58 pins)
     - 13 ps
     - +35.41
     - +12.12

None of the 136 was needed at the margin in any view, with or without the extra 2 ps. The repair
also pads endpoints that meet the margin. In the global routing stage of the release run it found
one endpoint below the margin and inserted 118 buffers. On the 2.0 release layout the same pins
held one buffer (a BUFx4 from the ECO on ``u_tile.u_bank0``) and sign-off read them at +17.3 ps or
more. What changed since 2.0 is that hold repair may take the hold cells, and in the 2.1 layout
record (section Flow changes) the hold cells alone, run B, took the SRAM pins from 1 buffer to
101.

On the sign-off-style extraction the flow reads hold at the SRAM input pins at most 0.75 ps better
than sign-off (``u_tile.u_bank4.u_macro/raddr_in[0]``) and 1.38 ps worse on average, in the
two-corner session and at FF alone alike. The 8.7 ps that the extra 2 ps stood for came from the
router's own extraction of the first routed layout, which the routed stages no longer use. The
extra uncertainty therefore has no measured reason, and ``flow/closure.tcl`` drops it.

To see what the buffers at those pins come from, we ran the clock tree and global routing stages
again from the 2.1 placed database (``detail_place.odb`` of c30c6da), in scratch folders. The 2.1
flow reproduced the release run's ``cts.def`` and ``global_route.def`` byte for byte. Hold buffers
after global routing, setup at SS and hold at FF in the global routing stage's own view:

.. list-table::
   :header-rows: 1

   * - Flow
     - SRAM pins
     - D from a port
     - Total (clock tree, global routing)
     - Setup at SS, clock tree (ps)
     - Global routing setup at SS, hold at FF (ps)
     - Design area
   * - 2.1
     - 136
     - 1,108
     - 1,517 (1,396, 121)
     - +9.1
     - +15.0, +6.4
     - 16,930 um2
   * - 8 ps at the SRAM clock pins
     - 112
     - 1,153
     - 1,769 (1,346, 423)
     - +18.3
     - +14.2, +6.5
     - 16,948 um2
   * - FF read first
     - 150
     - 1,354
     - 1,782 (1,375, 407)
     - +18.8
     - +17.4, +7.5
     - 16,947 um2
   * - Both (this change)
     - 118
     - 1,310
     - 1,693 (1,347, 346)
     - +18.3
     - +14.5, +6.8
     - 16,941 um2
   * - 2.1, repair padding no endpoint that meets the margin
     - 0
     - 1,108
     - 1,144 (1,127, 17)
     - +18.3
     - +16.0, +3.5
     - 16,911 um2
   * - Both, repair padding no endpoint that meets the margin
     - 1
     - 1,105
     - 1,145 (1,089, 56)
     - +18.8
     - +17.7, +3.4
     - 16,910 um2

Dropping the extra 2 ps alone takes the SRAM pins from 136 to 112 buffers. The total rose by 252
in that run, because the clock tree stage's setup repair settled elsewhere (+18.3 ps where 2.1 has
+9.1 ps) and global routing then padded 423 endpoints, and reading FF first moves the count in the
same way. The count is set by the repair's padding, not by the 2 ps. Where the repair pads no
endpoint that meets the margin, the SRAM pins take no buffer at 8 or 10 ps, and the total falls to
1,144, with hold at FF in the global routing stage at +3.5 ps against the stage margin of 3 ps.
That setting belongs to hold repair and is not part of these changes.

On the 2.2 release layout
-------------------------

The committed flow routed the 2.2 layout, which the 2.2 release run of 70e63e3 rebuilt byte for
byte and signed off. We timed that final layout in a two-corner session as the flow's stages do,
with the FF libraries first, on its sign-off-style extraction and constraints/func.sdc, and
compared each endpoint's hold at FF with sign-off's func rows of the same run (flow minus sign-off,
ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Mean
     - Largest
     - Smallest
     - Worst, flow
     - Worst, sign-off
   * - register to D
     - 17,920
     - -1.72
     - +0.15
     - -19.03
     - +8.42
     - +8.40
   * - register to SI
     - 18,476
     - +0.00
     - +0.20
     - -0.16
     - +3.82
     - +3.90
   * - port to D
     - 562
     - -0.31
     - -0.20
     - -10.20
     - +4.17
     - +4.47
   * - scan input to SI
     - 8
     - -0.30
     - -0.21
     - -0.41
     - +6.10
     - +6.52
   * - SRAM pins
     - 1,536
     - -1.24
     - +0.77
     - -16.08
     - +6.49
     - +8.46

Register to D reads at most 0.15 ps better than sign-off, within the target of 0.5 ps. In the same
run ``make check_hold_fast``, at FF alone with its own port reference register, read +3.82 ps
against sign-off's +3.90 ps and passed, and its failing case was refused.

Not run or unchecked
--------------------

* The scratch runs of the SRAM pin tables stop after global routing; the committed flow's routed
  layout is measured in the section above.
* The correlation tables time func alone in the two-corner session. TT was not timed.
* The pessimistic tail of register to D is traced on its worst path only.
* The scratch runs used 4 threads where the flow uses 8. The 2.1 flow at 4 threads rebuilt the
  release run's clock tree and global routing DEF files exactly, so the counts compare.
* ``make check_hold_fast`` and its failing case ran on copies of the 2.1 release run's files for the
  tables on 2.1, and in the 2.2 release run's ``make signoff`` for the section above.
