Release 2.1 layout
==================

Release 2.1 is the 2.0 design (RTL commit ad42114) with hold repaired by class. The netlist, the
placement and the clock tree are those of 2.0, which the flow rebuilds exactly up to the clock tree.
The changes are all in the clock tree stage and after it:

* The scan chains are stitched again once the tree stands, so that each chain visits the flops of
  one clock gate, or the free flops of one leaf buffer, one after another.
* The routed ECO times the layout on sign-off's extraction, with the constraints read after it.
* Hold margins are set by class from measurements on the 2.0 layout, in place of 5, 5 and 8 ps.
* Hold repair may use the kit's hold cells HB1xp67 to HB4xp67, and no other repair may.

The 2.0 final layout held 6,332 hold buffers, and the target is 3,166 at most. The sections below
first measure the 2.0 layout, then give each change with its figures. Figures that include the
SRAMs rest on their typical-only views, so they are estimates.

Hold buffers of the 2.0 layout
------------------------------

``make check_hold_buffers`` (``scripts/hold_buffers.py``) counts the hold buffers of a final DEF
(the repair's ``hold<N>`` cells and any HB cell) by the endpoint they serve, by the first stage
whose DEF holds them and by the clock relation of the launching and capturing registers. On the
final DEF of the 2.0 release run (commit 51718c3), with the stage DEFs of the same run:

.. list-table::
   :header-rows: 1

   * - Endpoint served
     - Buffers
     - Endpoints
   * - SI of a stitch
     - 3,591
     - 3,278
   * - SI from a scan input
     - 20
     - 7
   * - D from a register
     - 288
     - 284
   * - D from a port
     - 2,203
     - 553
   * - D from logic, other logic inputs, SRAM pins
     - 230
     - 334
   * - Total
     - 6,332
     -

By stage, the clock tree stage inserted 3,653, global routing 1,257 and the ECO 1,422. All were
BUFx2 or BUFx4 (5,072 and 1,260). Of the 3,591 on stitches, 3,345 sit between flops behind
different clock gates, 206 between a free flop and a gated one, and 2 between flops of one leaf
buffer. Of the 18,476 stitches, 12,213 joined flops behind different gates, because the chains
were stitched by location after global placement. The port inputs took about four buffers each,
2,041 of them on ``exp_data``.

The count and the check's failing case (3,167 buffers chained in front of an SI pin, and a DEF
without NETS) run in ``make signoff``.

Timer correlation by class
--------------------------

The ECO's margin must cover what its timer reads better than sign-off. We timed hold at every
endpoint at FF and SS on the final layout of the 51718c3 run, in sessions of the router set up
like the flow's routed stages (SS and FF in one session, ``constraints/flow.sdc``), and compared
each endpoint with its worst hold row over func, dcc_off and shift in sign-off's own ``sta.tsv``
of the same run. The 20,408 SE endpoints that the free scan_en adds have no sign-off row and are
left out.

Sign-off's extraction was written in OpenROAD from ``final.def`` with the via resistances set and
the first model of the rules, as the 2.0 layout record describes. It equals sign-off's own FF
parasitics line for line apart from the header. The router's extractor gives its own result
whatever it is given:

.. list-table::
   :header-rows: 1

   * - Extraction of the 51718c3 final layout
     - Capacitance
     - Resistance
   * - Sign-off's own, and the recipe in OpenROAD
     - 86.92 pF
     - 25.67 MOhm
   * - The recipe in the router, and the flow's own ``final.spef``
     - 96.70 pF
     - 25.20 MOhm

The figures of 83.7 and 93.2 pF in the 2.0 record belong to the first 2.0 layout (commit aafb965).
The routed stages of 2.1 therefore take sign-off's extraction from OpenROAD
(``flow/extract.tcl``). On the 2.0 detailed routing layout it reads 86.41 pF against the router's
95.85 pF.

Session minus sign-off at FF in ps, the mean and then the largest amount by which the session
reads better:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - 2.0 as run
     - Sign-off's extraction after the constraints
     - 2.1 ECO (sign-off's extraction, then the constraints)
   * - scan_in to SI
     - 8
     - +0.92, +2.61
     - 0.00, +0.08
     - -0.96, -0.89
   * - Other inputs to registers
     - 564
     - +0.10, +2.36
     - -0.04, +0.05
     - -1.00, -0.92
   * - Inputs to gate enables
     - 137
     - +1.34, +2.73
     - 0.00, +0.04
     - -0.96, -0.92
   * - Register to SI
     - 18,476
     - +0.71, +4.54
     - 0.00, +0.13
     - 0.00, +0.13
   * - Register to D
     - 17,918
     - -0.60, +8.93
     - -1.70, +4.31
     - -1.70, +4.31
   * - Register to gate enables
     - 1,787
     - +2.32, +6.48
     - -1.05, +0.14
     - -1.05, +0.14
   * - SRAM pins
     - 1,536
     - -0.70, +5.06
     - -3.11, -1.07
     - -3.11, -1.07

What the table shows:

* Sign-off's extraction removes the error on register paths. Near the limit (under 20 ps in
  sign-off) the ECO session reads register to SI at most 0.11 ps better over 4,814 endpoints, and
  register to D at most 0.06 ps over 567.
* Register to D keeps an error of up to 4.31 ps on 24 endpoints, all above +43 ps in sign-off. The
  kit's FF library of RVT XOR2 and XNOR2 cells has a non-unate arc that its SS library lacks, and a
  session that reads SS first leaves that arc out at FF. Timed at FF alone the class reads within
  0.24 ps.
* The SRAM pins never read better than sign-off. About 2 ps of that is the flow's 10 ps of hold
  uncertainty at the macro clock pins against sign-off's 8 ps.
* On sign-off's extraction the input classes move together, by the offset of the port reference
  register. The ECO session picks ``u_burst.fifo_side[1][21]`` for both corners, where sign-off
  picks ``u_tile.u_encoder_reader.out_data[261]`` at FF and ``u_dcc.u_encoder.queue[557]`` at SS.
  The registers within 0.05 ps of the mean arrival spread their early arrivals over 2.55 ps at FF
  and 4.99 ps at SS, so which one wins is a matter of hundredths of a picosecond, and an input path
  can move by that whole span between two timers.

At SS the ECO session reads the input classes up to 2.91 ps better and the register classes within
0.25 ps, but sign-off's smallest SS hold on this layout is +21.35 ps. TT was not timed.

Hold movement between stages
----------------------------

The margins after the tree and after global routing only need to cover the change to the next
stage's view of the wires. On the databases of the 51718c3 run we timed each endpoint at FF in the
clock tree stage's view (placement estimates), on the same database after global routing (which
reproduces 2.0's first global routing report, +13.91 and -0.43 ps), on the global routing
database's routes, and on the detailed routing database with sign-off's extraction read first.
Loss of hold slack in ps on the endpoints within 20 ps of the limit in the later view, as the mean,
the 99th percentile and the largest:

.. list-table::
   :header-rows: 1

   * - Class
     - Clock tree to global routing
     - Global routing to detailed routing
   * - scan_in to SI
     - +14.4, +34.8, +34.8 (7)
     - +4.4, +6.9, +6.9 (5)
   * - Other inputs to registers
     - -0.9, +11.3, +14.4 (552)
     - +0.4, +1.5, +4.4 (491)
   * - Register to SI
     - +0.5, +4.6, +11.7 (6,491)
     - +0.4, +3.8, +9.6 (5,825)
   * - Register to D
     - -0.2, +7.3, +11.6 (995)
     - +0.3, +3.2, +4.8 (752)
   * - SRAM pins
     - +1.9, +12.4, +12.4 (39)
     - +4.5, +11.1, +11.1 (49)

The largest losses of the first step sit on long port nets (scan_in[0] to
``u_burst.u_data_queue.rdata[17]`` went from +31.1 to -0.2 ps). Setup at SS on the 2,000 worst
endpoints lost at most 2.7 ps from global routing to sign-off's extraction of the routed layout,
and gained 15.3 ps on average. With the router's extraction in place of sign-off's it lost up to
19.1 ps.

Margins
-------

The margins are added to the hold uncertainty of the stage's session (8 ps, and 10 ps at the SRAM
clock pins), and input ports may take more through their ``-min`` delay. The repair itself aims
just under 0, because the router pads every endpoint that meets hold narrowly when the margin is
positive. On the 2.0 placement it padded 2,219 endpoints with 1,726 buffers on global routes alone,
with a margin of 1 ps or 3 ps alike.

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold margin
     - Reason
   * - Clock tree
     - 1 ps
     - The mean loss to global routing on register paths (0.5 ps). Global routing repairs the tail.
   * - Global routing
     - 3 ps, setup 13 ps kept
     - The 99th percentile of the loss to the routed layout on register paths (3.2 to 3.8 ps). The
       setup kept is +10 ps in sign-off plus the 2.7 ps lost at most to the routed layout.
   * - ECO
     - 1 ps, 3 ps at input ports, setup 10 ps kept
     - Register paths read within 0.13 ps of sign-off near the limit. Input ports carry the 2.55 ps
       spread of the reference register at FF.

Flow changes
------------

Each change was judged on the clock tree and global routing stages and then routed, on the 2.0
placement and tree. Runs A to E were made in a copy of the repository with the 2.0 release run's
databases, at the flow's 8 threads, and E is the committed flow of commit 04bf651. Hold buffers by the
stage that inserted them, setup at SS and hold at FF in ps (clock tree and global routing on the
stage's own estimates, final on sign-off's extraction with the ECO's constraints), and design area:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree
     - Global routing
     - ECO
     - Final
     - Clock tree setup, hold
     - Global routing setup, hold
     - Final setup, hold
     - Design area
   * - 2.0 (51718c3)
     - 3,653
     - 1,257
     - 1,422
     - 6,332
     - +16.5, +6.0
     - +13.4, +7.4
     - +16.5, +9.8 (sign-off)
     - 17,289 um2
   * - A: the ECO on sign-off's extraction
     - 3,653
     - 1,257
     - 0
     - 4,910
     - +16.5, +6.0
     - +13.4, +7.4
     - +12.1, +6.5
     - 17,186 um2
   * - B: A and the hold cells
     - 2,813
     - 1,769
     - 0
     - 4,582
     - +16.5, +6.0
     - +14.7, +7.5
     - +21.1, +6.5
     - 17,089 um2
   * - C: B and the chains stitched by clock
     - 1,291
     - 1,748
     - 0
     - 3,039
     - +9.1, +6.4
     - +16.6, +7.0
     - +22.0, +6.6
     - 17,017 um2
   * - D: C with margins of 1 and 3 ps (padding left on)
     - 1,353
     - 1,729
     - 0
     - 3,082
     - +18.3, +6.4
     - +15.8, +6.9
     - +19.5, +6.2
     - 17,022 um2
   * - E: C with margins by class
     - 1,396
     - 121
     - 0
     - 1,517
     - +9.1, +6.4
     - +15.0, +6.4
     - +19.5, +6.0
     - 16,930 um2

The final layouts' hold buffers by the endpoint they serve:

.. list-table::
   :header-rows: 1

   * - Endpoint served
     - 2.0
     - B
     - C
     - E
   * - SI of a stitch
     - 3,591
     - 3,034
     - 259
     - 119
   * - SI from a scan input
     - 20
     - 14
     - 14
     - 8
   * - D from a register
     - 288
     - 239
     - 625
     - 79
   * - D from a port
     - 2,203
     - 1,133
     - 1,338
     - 1,108
   * - SRAM pins
     - 1
     - 101
     - 183
     - 136
   * - D from logic and other logic inputs
     - 229
     - 61
     - 620
     - 67

Notes on the runs:

* A. On sign-off's extraction, with the port reference register ranked on extracted arrivals, the
  2.0 routed layout reads setup +12.1 and hold +6.5 ps, so the ECO has nothing to repair, where
  2.0's ECO added 1,422 buffers to reach 8 ps on the router's extraction.
* B. Hold repair takes HB1xp67 for most endpoints. The HB cells routed without a routing or antenna
  violation in every run, and the sign-off libraries hold them at every corner (the kit's INVBUF
  libraries, which sign-off reads for SS, TT and FF). Their long delay at SS is why they stay barred
  from every other repair.
* C. The restitch cuts the stitches across gates from 12,213 to 2,351 and the buffers on stitches
  from 3,591 to 259. The stitch wire grows from 37.9 to 63.2 mm, and routed wire by 3.2%. Setup at
  the clock tree stage fell to +9.1 ps because an HB2xp67 landed on the QN net of
  ``u_tile.phase``, ahead of its setup path. Global routing's setup repair took it back.
* D. Margins of 1 and 3 ps in place of 5 changed almost nothing, which showed the padding.
* E. With the margins in the hold uncertainty, global routing adds 121 buffers. Global routing
  with a margin of 1 ps gave 201, with final setup +20.1 and hold +6.0 ps. The clock tree stage's
  1,396 buffers serve mostly the 552 port inputs (1,108 buffers), whose capturing registers are
  clocked well after the mean arrival that port delays count from.

Repaired endpoints end about 5 ps past their margin, since the repair aims beyond the margin at
endpoints that miss it. We left that as it is.

The placement and the tree are 2.0's. The flow rebuilds the placement-stage stitch byte for byte
(``scan_stitch.def`` of the same sha256 as 2.0's), and the placed layout is unchanged. In the clock
tree stage, the 1,924 clock gates and 568 clock buffers have the same names and masters as in 2.0,
the 2,493 clock nets the same 23,517 pins, and the tree report gives the same latency (320.5 to
345.0 ps), skew (24.5 ps) and wire (38,749 um). Legalisation after repair moved 51 clock cells by
up to 1.89 um.

Release run
-----------

The release run of commit c30c6da (``make signoff`` from a clean checkout, runs/signoff.rst) built
this flow from an empty build folder and ended SIGNOFF PASS. Its flow gave the figures of run E
exactly, and ``make check_hold_buffers`` wrote::

   1517 hold buffers in build/layout/final.def, limit 3166
   HB1xp67_ASAP7_75t_R      384
   HB2xp67_ASAP7_75t_R      456
   HB3xp67_ASAP7_75t_R      556
   HB4xp67_ASAP7_75t_R       14
   BUFx2 and BUFx4          107
   PASS 1517 hold buffers, within the limit of 3166

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (51718c3)
     - 2.1 (c30c6da)
   * - Hold buffers, clock tree / global routing / ECO
     - 3,653 / 1,257 / 1,422
     - 1,396 / 121 / 0
   * - Stitches behind different gates
     - 12,213
     - 2,351
   * - Cells in the final netlist
     - 76,907
     - 72,114
   * - Design area of the final layout, utilisation
     - 17,289 um2, 54.4%
     - 16,930 um2, 53.2%
   * - Routed wire
     - 540.9 mm
     - 552.8 mm
   * - Sign-off setup at SS / TT / FF (ps)
     - +16.5 / +121.4 / +166.5
     - +20.1 / +117.0 / +152.3
   * - Sign-off hold at SS / TT / FF (ps)
     - +21.4 / +15.2 / +9.8
     - +19.8 / +12.4 / +5.4
   * - Flow's final, sign-off's extraction, setup at SS and hold at FF (ps)
     - not made
     - +19.5, +6.0
   * - Port registers against the mean arrival at SS
     - 41.9 ps
     - 42.4 ps

The die and the placement are those of 2.0, so the fewer buffers lower the utilisation from 54.4%
to 53.2%. Sign-off's worst hold at FF, +5.4 ps, is a scan input path (scan_in[3] to the new first
flop of chain 3), which the flow's final report read at +6.7 ps. The whole difference is the port
reference register, 1.24 ps on this path and on the worst ``exp_data`` path alike, within the
ECO's 3 ps margin at input ports. The two worst register paths, both stitches, read within
0.03 ps of sign-off (+6.02 and +6.26 ps in the flow, +6.02 and +6.24 ps in sign-off).

Not run on this layout: timing at TT in the flow, and the hold timer's correlation by class, which
rests on the 2.0 layout. The hand-off SPEF and timing views are still written from the router's
own extraction.
