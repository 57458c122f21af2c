Design review
=============

The plan was reviewed against the requirements before design work, and a second set of cases was
raised against the plan later. Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A config packet for a target with a half-covered open block waits for that block to close, which
       needs a later packet, so exp_ready stays low for good. After a FLUSH, a config could take effect
       while closed blocks of its target still wait for read-out under the old record.
     - high
     - A TARGET packet closes its target's open blocks itself and waits until the target holds no
       block and the encoder is empty.
     - test=ordering
   * - R2
     - After FLUSH the cache still holds up to 256 tiles' fields, so memory keeps the previous pass's
       codes. A later metadata base change sends old lines to the new surface.
     - high
     - FLUSH and METADATA_BASE drain the encoder and walk all 256 lines, writing back and
       invalidating each valid one. Later packets wait.
     - test=ordering (metadata image compared after FLUSH and after a base change)
   * - R3
     - rst_n while the first beat of a burst has been accepted leaves L2 with half a burst. exp_ready
       stayed high in the first reset cycle. A sequencer reset to off under a high req drops ack.
     - high
     - A started burst finishes first and bursts start only with both beats held. The raw rst_n feeds
       the exp_ready flop. The sequencer resets to the state that req implies.
     - test=reset
   * - R4
     - A block written compressed is later hit by an overdrawn quad, written raw with strobes, and its
       field becomes 0, so 56 of 64 pixels read back wrong. No merge is possible without an L2 read
       path.
     - high
     - The interface specification states the contract. Where the field is held, err_partial_overwrite
       is set. The undetected case is stated.
     - test=partial
   * - R5
     - A double-bit error found during the power-down walk is flagged inside the DCC domain, then the
       clamps and the power-up reset lose it.
     - medium
     - Sticky flags live in the default domain, set from clamped pulses, cleared only by reset.
     - test=power (double error injected before a power-down)
   * - R6
     - At W = 16 the raw path would also read 16 bytes a cycle, halving a raw RGBA16F fill.
     - high
     - The raw path reads 32 bytes a cycle at every W. W sizes only the encoder read, the encoder and
       the return bus.
     - test=raw (FIGURE raw_rate_pct)
   * - R7
     - One L2 stall costs two port cycles with a single-port queue macro.
     - medium
     - A three-entry flop FIFO between the macro and the output stage, with the macro read ahead.
     - test=backpressure
   * - R8
     - The size rule compared the first synthesis with a total that included buffers added later.
     - medium
     - 50,000 is the synthesized logic-cell count, as the sign-off size check counts it.
     - runs/synthesis.rst
   * - R9
     - An incompressible compressed RGBA16 float fill needs 66 beats a tile on a port that carries 64.
     - medium
     - The interface specification states the exception. The sustained rate holds where the output fits
       the port.
     - test=workload and test=raw, both measured
   * - R10
     - Four updates of one tile in four cycles push the last write past 6 cycles, and two updates two
       cycles apart read stale data.
     - medium
     - One update every two cycles, reads and writes in alternate phases, forwarding from every update
       in flight and the last written, a two-entry write-back buffer.
     - test=metadata
   * - R11
     - The listed export fields add up to 550 pins where the requirements speak of about 560.
     - medium
     - The fields are those the requirements list. Pin spacing and timing are planned for 560.
     - Port table of the interface specification, and the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After an L2 stall, beats that bypass into the flop FIFO overtake beats waiting in the queue
       macro. Keeping order by writing every beat to the macro halves the rate.
     - high
     - The bypass is taken only while the macro holds no beat and no read is in flight. While the
       macro holds beats its reads have priority and new beats are stalled when a read is due.
     - test=backpressure (order and port occupancy after stalls)
   * - S2
     - A config, FLUSH or power-down takes effect while a quad of its target is still in the format
       pipeline, so the quad lands under the new record or opens a block that nothing closes.
     - high
     - The packet control counts quads between itself and their slot write and waits for zero before
       closing blocks.
     - test=ordering (config directly behind a quad of its target), test=power
   * - S3
     - A FLUSH while VDD_DCC is off waits for a metadata walk in an unpowered domain and blocks the
       export port.
     - high
     - With the domain off, FLUSH and METADATA_BASE skip the encoder wait and the walk.
     - test=power (FLUSH and METADATA_BASE while off)
   * - S4
     - At power-on the write port's output stage can hold a random started burst, which rst_n lets
       finish, so garbage reaches L2.
     - high
     - A power-on reset input, por_n, clears the output stage at once. rst_n alone still lets a started
       burst finish.
     - test=reset (por_n mid-burst), four-state reset check on the netlist
   * - S5
     - A metadata base change with open compressed blocks sends their later updates to the new surface.
     - high
     - METADATA_BASE performs the whole FLUSH sequence, then loads the base.
     - test=ordering
   * - S6
     - The forwarding register of the last written update restores fields that a walk has invalidated.
     - medium
     - Each forwarding entry has a valid bit, cleared on invalidation, replacement, walk and domain
       reset.
     - test=ordering (same tile on both sides of a base change)

Review of the first full pass
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The self-test never showed that it finds a fault. With the controller's read strobe held low,
       every bench run still passed, since fault-free macros pass a March run without a compare. Two
       more mutants survived: the metadata update's busy left out of the DCC domain's busy, and the
       encoder reader's bank read enable held high.
     - medium
     - The SRAM models take a stuck cell from a package of the testbench, and test=bist plants one in
       turn in a tile bank, the tag macro, the data queue and the address queue and expects exactly
       that macro's bist_fail bit. The other two mutants change only the cycle in which packets are
       accepted behind a full burst queue and how often idle banks are read, which the interface
       specification leaves free, so they stay survivors, listed in the sign-off configuration.
     - test=bist (four self-tests, each with one stuck cell), the mutants check
   * - F2
     - An ECC_INJECT accepted while VDD_DCC is off armed the injection when its pulse reached the
       domain after the domain reset had ended, so the first state word written after the power-up
       was corrupted. This hit the packets accepted in the last 9 cycles before pwr_dcc_ack rose. The
       reference model kept every such mask, and the bench accepted either outcome.
     - medium
     - The intake stores dcc_available with each accepted packet, and the injection pulse is sent only
       for a packet accepted while the domain was available. The model drops the packet while the
       domain is off and clears an unused mask at power-up, as the domain reset does.
     - test=power (ECC_INJECT accepted in each cycle from 11 before to 4 after the rise of
       pwr_dcc_ack, and a mask left unused at a power-down)
   * - F3
     - The flow added a 58 ps hold uncertainty at every SRAM clock pin on top of the macros' own
       Liberty hold checks, and the layout carried about 6,200 hold buffers (7% of cells).
     - low
     - At the 1,536 SRAM input pins of the first routed layout, the flow's timer read hold at FF
       1.6 ps more optimistic than sign-off on average and 8.7 ps at most (at SS 16.8 ps at most,
       where every such pin has over 170 ps of slack). The extra uncertainty is now 10 ps. On the
       54% outline hold buffers fell from 6,165 to 4,416, with flow hold slack at FF of +6.9 ps
       before and after, and the release layout has 4,808 and sign-off hold +5.9 ps at FF.
     - runs/outline.rst, the whole sign-off run's slack check
   * - F4
     - The run records held no worst paths of the final layout.
     - low
     - The worst setup path of each mode at SS and the worst hold path at FF are quoted from the
       whole sign-off run, each with what limits it.
     - runs/worst_paths.rst
   * - F5
     - The layout picture showed empty core along the west edge and in the north-east, with the logic
       in the north centre under an export port that spans the whole north edge.
     - low
     - The empty bins are the placer's whitespace at its 62% target density, about a fifth of the
       free core on both outlines. The intake's capture flops did lie under their pins except 14
       control flops (valid, target, kind, pixel mask) pulled 50 to 100 um south by their fanout. All
       549 are now held in four rows under their pins during global placement (4.5 um from the pin at
       most).
     - make placement_report, runs/outline.rst
   * - F6
     - The floorplan check ran in the open timer although the router serves the same database
       commands.
     - low
     - check_floorplan, check_final and the failing case run in the router (tools/README.rst).
     - make check_floorplan, make check_floorplan_fails, make check_final
   * - F7
     - The specification did not order an ECC_INJECT against a block reset or a power-down request
       (the first two open cases below, as they stood). It now states that an ECC_INJECT takes effect
       only if pwr_dcc_req and pwr_dcc_ack were both high when it was accepted. On the 1.0 RTL
       (commit 3616a13) test=inject fails 21 of its 41 steps:

       * ``ECC_INJECT accepted 2 cycles after rst_n rose with req high: 0 err_ecc_single pulses,
         expected 1`` (cycle 1637), and the same for every acceptance up to 17 cycles after
         (cycle 27853), while the domain is in reset
       * ``ECC_INJECT accepted 0 cycles from the fall of pwr_dcc_req: 1 err_ecc_single pulses,
         expected 0`` (cycle 56857)
       * ``ECC_INJECT behind a TARGET that waits for L2, request falling 0 cycles after it:
         0 err_ecc_single pulses, expected 1`` (cycle 64855), and at 10 and 20 cycles (cycles 67125
         and 69435)

       The reference model also armed an ECC_INJECT accepted while off behind a held compressed quad,
       once the quad moved on after the power-up.
     - medium
     - RTL commit 9dd7326: the intake keeps pwr_dcc_req and pwr_dcc_ack of each accepted packet, such
       an ECC_INJECT waits for the domain to leave its reset, and the drain starts only after every
       such packet in front of the packet control has applied, unless it waits behind a compressed
       quad that the power-down holds. The model records the domain state at acceptance and keeps it
       when a replay moves the power-down. The interface specification states the rule in Ordering,
       Resets and Power handshake.
     - test=reset,inject (all 41 steps pass on the current RTL)

Release 2.0 review
------------------

The clock gating plan of release 2.0 was read against the requirements and the 1.1 design, hunting
faults in operation, at resets, at power and test mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A target of 116 mW took the logic as 97 mW. The macro views charge 1.345 pJ on every clock
       edge, 2.85 mW a pin at 1.06 GHz and 57 mW over the 20 pins, beside the 35 mW of fixed
       estimates, so register gating alone would end near 122 to 125 mW.
     - high
     - Each macro clock pin has a gate on its own access enable; the target is 100 mW, set from the
       measured split.
     - runs/power_1.1.rst (measured breakdown and access duties); the sign-off power figure
   * - P2
     - BIST started on an idle block with the intake held finds a queue or metadata collar whose
       read data flop or macro clock never opens, and bist_fail stays at its power-on value (x in
       the final-netlist simulation).
     - high
     - The macro gates take the enable after the collar's multiplexer, and the read data flops and
       the collars load throughout BIST.
     - make check_bist and check_bist_fails on the final netlist, from unknown and from random flops
       with the intake held; macro_clock_exact and bist_word_known in make bench_checked
   * - P3
     - A gate forced open during rst_n in the burst writer: beat 0 accepted, L2 stalls, and l2w_data
       loads the next beat instead of holding beat 1.
     - medium
     - Inferred gates take the exact load condition of the RTL, which opens them in reset only
       where every register behind them resets.
     - test=reset,inject (run_reset, first case) on the RTL; make check_burst_reset on the final
       netlist
   * - P4
     - At 54% the die falls under the old area goal's floor, and the bump column and row at the old
       die's edges fall off.
     - medium
     - The die area goal is a ceiling only; the outline check holds 54%; the bump array is centred
       on the die with whole pads, and IR drop is solved again.
     - make check_floorplan; sign-off goals and ir (runs/layout_2.0.rst)
   * - P5
     - make base builds 1.0 from the current sources with three files swapped in, so the first 2.0
       edit breaks the 1.0 checksums and the 1.1 ECO is derived against 2.0 RTL.
     - medium
     - The 1.1 sources are kept in release/1.1 and tools/release_1.1, and make base and make
       release_1.1 build from them alone.
     - make base, make release_1.1 and make release_check on a clean clone, all checksums matched
       (release/1.1/README.rst)
   * - P6
     - The sign-off timing audit of the first 2.0 layout searched at about 23 s a port and would have
       needed about 7 hours, past its 360-minute time-out. The 2,048 coverage registers, each behind
       an inferred gate, reached the tile's allocation and close logic through slot_full (the AND of
       a slot's coverage), and the timer kept about a thousand of their arrival records at every pin
       of that logic.
     - high
     - slot_full is a register of each slot, loaded with the coverage under the same enable (RTL
       commit ad42114), so the coverage reaches only its own flag and the port coverage register.
     - slot_full_exact in make bench_checked and bench_checked_flag_full_flag in
       bench_checked_fails; the search times of runs/signoff.rst (Audit search time on the gated
       layout); the release run of 51718c3

Release 2.1 review
------------------

The hold repair plan of release 2.1 was read against the requirements and the 2.0 layout records,
hunting faults in operation, at mode and corner changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The ECO repaired register to SI endpoints at FF to +1.0 ps on the router's own extraction
       (no process corner, no via resistances), which on the first 2.0 layout carried 11% more
       capacitance than sign-off's. Register to SI paths read up to 4.1 ps better there, so
       sign-off could land near -3 ps. A session that holds SS and FF also shares one port
       reference register, which is worth 1.4 ps on a port path.
     - high
     - The ECO times the routed layout on sign-off's extraction, written in OpenROAD from the DEF
       with the via resistances set and the first model of the rules, and reads the constraints
       after it. On the 2.0 release layout that extraction equals sign-off's 86.9 pF. Each class
       takes as its margin the largest error of the ECO's own session against sign-off's hold rows
       on that layout, so the ECO holds 1 ps on register paths (0.13 ps seen) and 3 ps at input
       ports, which carry the 2.55 ps spread of the reference register at FF.
     - The 2.1 layout record, section Timer correlation by class (on the 2.0 layout). Sign-off
       hold at FF in the 2.1 release run.
   * - H2
     - Stitching the chains by clock before placement repair would give a new placement and tree.
       The small full flag change of 2.0 moved sign-off setup at SS from +26.1 to +16.5 ps, so a
       similar spread lands near +7 ps, under the +10 ps target, and no repair aimed above 0 (the
       ECO kept no setup margin and hold repair none at all).
     - medium
     - 2.0's stitch stays up to the tree. The clock tree stage stitches the chains again once the
       tree and the gate clones stand, before any repair, so placement and tree are those of 2.0.
       Hold repair keeps 13 ps of setup on global routes and 10 ps in the ECO.
     - The 2.1 layout record, section Flow changes (placement and tree unchanged against 2.0).
       Sign-off setup at SS in the 2.1 release run.
   * - H3
     - A power target below 2.0 has no lever. Hold buffers do not switch at idle (a BUFx2 leaks
       about 136 pW), all combinational logic is about 5.4 mW of the workload's 80 mW, and the
       tree's own swing between two 2.0 layouts (0.4 mW) exceeds the gain.
     - medium
     - Power is reported against 2.0 by the same methods and not targeted. It is held to the
       specification's 100 mW on the workload and to a quarter of 1.1's idle power. The area target
       stays.
     - The power and idle power records of the 2.1 release run
   * - H4
     - After a stitch in the clock tree stage, the chain order file written by the placement-stage
       stitch goes stale. The shift check reads only lengths and domains, and its failing case cuts
       a flop by its old position, so both still pass and the hand-off ships an order that is not
       the netlist's.
     - medium
     - The clock tree stage's stitch writes the chain order file. The floorplan check traces each
       chain from its scan input and compares the order with that file, and fails at the first flop
       that differs and on a missing or unreadable file.
     - make check_floorplan and check_final, and check_floorplan_fails, which refuses a chain order
       file with flops 1000 and 1001 of chain 3 swapped

The 2.1 release run (``make signoff`` from a clean checkout of c30c6da) ended SIGNOFF PASS and gave
the sign-off figures of H1 to H3 (the 2.1 layout record, section Release run):

* H1. Sign-off hold at FF is +5.4 ps, on a scan input path (scan_in[3] to the first flop of chain 3)
  that the flow's final report read at +6.7 ps on sign-off's extraction. The 1.24 ps between them
  is the port reference register, within the ECO's 3 ps margin at input ports. The two worst
  register paths read within 0.03 ps of sign-off.
* H2. Sign-off setup at SS is +20.1 ps, above the +10 ps that the plan asks for.
* H3. The workload draws 79.71 mW against 2.0's 80.02 mW, and idle power is 15.509 mW against
  15.502 mW, 17.8% of 1.1's. Both are estimates, because the macros rest on their typical-only
  views.

H4 is covered, and its failing case has been seen to fail.

Release 2.2 review
------------------

The port clocking and hand-off plan of release 2.2 was read against the requirements, the locked
limits and the 2.1 records and flow scripts, hunting faults in operation, at mode and corner
changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Port paths get no common path credit, so the OCV on the insertion delay makes a register
       captured at the mean need padding, and a target built only on moving registers early
       misses: no padding at all would need the registers about 43 ps early at SS, beyond the
       window.
     - high
     - Each port group's arrival is planned from the path equation with the OCV term. Inputs
       captured directly take one hold cell each, sized for the larger of the SS and FF needs,
       and their registers are clocked early where their gates' enables allow. The targets are
       at most one hold cell on each port input and 1,100 in all, with the port registers within
       30 ps of the mean at SS.
     - The by-group tables on 2.1 and 2.2 in the 2.2 layout record. make check_hold_buffers (total
       and one on each input) and check_clock_ports (the 30 ps target at SS, on the clock tree
       stage and the final layout) with their failing cases, in the release run.
   * - J2
     - The clock tree stage repaired hold with no setup margin, which is how the l2w_ready port
       buffer became HB1xp67, and its 138 ps slew on the next gate cost more than the cell's own
       delay. Global routing kept 13 ps and the ECO stopped at 10 ps, so +25 ps was never aimed
       at.
     - high
     - Hold repair keeps +25 ps of setup at every stage, the clock tree stage included. Every cell
       that hold repair resized or added is timed again, the slew on the next gate included, and
       undone where setup falls under the margin. The routed ECO repairs setup to +25 ps.
     - Setup at SS at the clock tree and global routing stages in the 2.2 layout record. Sign-off
       setup at SS and the l2w_ready path in the 2.2 worst paths, from the release run.
   * - J3
     - Hold repair in a session at FF alone would compare its setup margin against FF setup, so
       every hold cell looks free and the l2w_ready case comes back. A session of SS and FF drops
       the FF-only arc of the XOR2 and XNOR2 cells.
     - high
     - Hold repair stays a two-corner session, with the FF libraries read first so that the arc is
       timed. A session at FF alone, with its own port reference register, checks and reports hold
       on the final layout and fails on a negative slack.
     - The correlation tables against sign-off's FF rows in Fast-corner timing of release 2.2.
       make check_hold_fast and check_hold_fast_fails in the release run.
   * - J4
     - The floorplan check fails a routed layout under 53.0% of 2.0's core (16,858 um2), and
       removing the port inputs' extra cells could cross it.
     - medium
     - Utilization is reported at each stage. The outline is derived again only if fewer cells
       would cross the floor, and the design is never padded to stay above it.
     - The stage reports and the 2.2 layout record (53.13% of the core on the final layout), and
       the floorplan check in the release run.
   * - J5
     - The hand-off constraints counted port delays from a register in PD_DCC behind the DCC
       domain's clock gate, and registers near the mean spread their early arrivals over a few
       picoseconds, so a PD_TOP pin chosen by another rule moves every port path.
     - medium
     - The hand-off files name a PD_TOP register on an ungated branch of the tree at each corner,
       and offset each delay by that pin's arrival against the mean register's (late for -max and
       early for -min on inputs, the other way on outputs), so that the hand-off check still
       agrees within 1 ps.
     - make check_handoff_sdc in every mode and corner, and check_handoff_sdc_fails, which refuses
       a file whose reference pin sits behind a clock gate. make check_handoff_clocks and its
       failing case for the shift files. The 2.2 section of Hand-off views.

The 2.2 release run (``make signoff`` from a clean checkout of 70e63e3) ended SIGNOFF PASS and gave
the figures of J1 to J5 (the 2.2 layout record and Release runs, section Release 2.2):

* J1. The port registers lie within 22.0 ps of the mean at SS in sign-off's clocks check (2.1:
  42.4 ps), and the final layout holds 643 hold buffers with at most one on any port input.
* J2. Sign-off setup at SS is +29.4 ps, and l2w_ready into the burst writer reads +90.8 ps with its
  port buffer a BUFx3. The setup guard in hold repair undid no cell in the release run.
* J3. At FF alone the flow reads hold +3.82 ps against sign-off's +3.90 ps, and in the two-corner
  session register-to-D hold reads at most 0.15 ps better than sign-off over 17,920 endpoints.
* J4. The routed layout's utilization is 53.16%, above the floor, so the outline stands.
* J5. check_handoff_sdc agrees within 1 ps in all 9 pairs, with PD_TOP references on ungated
  branches, and check_handoff_clocks finds no register without a clock.

Every row is covered, and each new check has been seen to fail on its bad input.

Release 2.3 review
------------------

Three faults of the RTL and one of the hand-off were found against the interface specification and
the requirements after release 2.2, each with a failing case in the locked bench's order test or a
reading of the hand-off set.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A raw block and an encoder block of the same bytes reached L2 in either order, since the two
       read-out lists drained independently and the burst writer took their bursts round robin
       (Ordering: L2 writes of the same bytes are kept in close order).
     - high
     - Each slot keeps its block address. A block listed at the address of an earlier block of the
       other path that has not reached the burst writer waits at its list head until the other
       path's completion count reaches its close count. Encoder blocks are followed through the
       domain by a list of addresses retired by the compressed beats.
     - test=order parts (a) and (b) in the sign-off and checked benches; the checked bench's slow
       encoder run with its reach check, the domain_order and slot_address mutants, and the slot
       address assertion.
   * - K2
     - An ECC_INJECT accepted within about 6 cycles of the quad that completes a compressed block
       settled before the block raised the domain's busy, and its mask landed on that block's
       update.
     - high
     - Tile assembly reports enc_busy while any compressed block is full, closed, being read or in
       flight to the burst writer, and the packet settles only with it low.
     - test=order, the ECC_INJECT sweep over four formats and four phases.
   * - K3
     - A quad that merges into an open block waited while all 32 slots were held, so a raw fill in
       quad rows of eight RGBA16F targets ran at 98.97%.
     - medium
     - Stage A waits for a free slot only when its quad opens a block.
     - test=order's raw fill in quad rows, measured at 100.00%.
   * - K4
     - The UPF named RTL hierarchy (u_dcc, its ports, u_clamp_*) that the flat hand-off netlist
       does not hold, and the hand-off set had no UPF.
     - medium
     - The flow writes a UPF of the hand-off netlist from the final layout, with the domain's flat
       instances, the clamps as they stand and the clamp_open net, into the hand-off set.
     - make check_handoff_upf and check_handoff_upf_fails (the RTL UPF, a dropped element, a
       renamed clamp, a resized clamp) in the release run.

The 2.3 release run (``make signoff`` from a clean checkout of 546f6df) ended SIGNOFF PASS with the
order test in the bench, the raw fill in quad rows at 100%, every project check passed and the
hand-off UPF checked against the hand-off netlist (Release runs, section Release 2.3). Every row is
covered, and each new check has been seen to fail on its bad input.

Open cases
----------

* The stuck cells of test=bist are applied to each SRAM model's read data, so coupling and address
  decoder faults are not exercised.
* The BIST collar's compare (``check & mismatch``) passes a read word that is unknown, so in an RTL
  simulation a macro that BIST never reads can still report bist_fail 0. The checked bench's
  bist_word_known assertion and the netlist BIST check, which fails on an unknown bist_fail bit, cover
  it; the RTL is unchanged.
* The three checks that a run reached its case have each been seen to fail on a copy of the
  testbench in which the run misses it (make bench_checked_reach_fails). The range check of the
  acceptance sweep over the domain's reset in test=inject fails when the sweep stops at offset 15
  (bench_checked_reach_inject_sweep). The check that the export port stalled fails when L2 is not
  held while the one-quad blocks are sent (bench_checked_reach_export_stall). The checked bench's
  final check that a TARGET settled behind a write-back into a full burst queue fails when that
  TARGET is sent ahead of the tile whose miss writes back (bench_checked_reach_target_writeback).
* That last check counts every cycle in which the write-back waits with md_ready low, which includes
  a TARGET that waits one cycle for the queue's arbiter. It therefore still passes on a copy whose
  fill loop never holds L2, so it shows that the case was approached rather than that the queue was
  full.
* The three guards of the checked bench have each been seen to fail the same way. The guard that a
  wrapper's read data check compared a known word fails when the banks leave their macro's write
  mask unconnected, so that every read returns an unknown word (bench_checked_reach_read_known). The
  sign-off bench fails on that copy too, since the banks' words reach L2. The guard that a capture
  was checked against the export fields fails when test=bist sends no export traffic
  (bench_checked_reach_capture), and the guard that the reset test reached the stalled burst fails
  when L2 is held until two cycles after rst_n rises (bench_checked_reach_reset_beat).
* The sign-off bench fails a reset case that the interface specification allows. When L2 is still
  ready at the edge that asserts rst_n, the write port can offer a new first beat and then withdraw
  it, which the Resets table permits for a first beat that L2 has not taken. The bench then reports
  "l2w_valid fell before L2 took the beat". Its own stimulus never reaches that case, which was seen
  only on a changed copy of test=reset, and the bench is a locked file, so it is unchanged.
* The compare lets an alternative reading of the packet order account for bursts that only that
  reading predicts, which the held-quad case of test=inject needs. That loosens the check slightly.
* Two mutants of the 2.0 RTL survive the sign-off bench as well: #25 and #102, read_done of the
  address queue and of the banks stuck at 1, which makes the read data flop free-running as in 1.1
  and changes only the power. The checked bench's read data load assertion catches both (make
  bench_checked_fails), and the sign-off counts them as survivors for the reason below.
* Three mutants survive the sign-off bench as in 1.1, because what they change at the ports is
  left free by the interface specification or lies inside the block. #26 (metadata busy left out of the
  domain's busy) lets a packet finish while the metadata write-back buffer still holds a burst, so
  later packets are accepted earlier and the writes and power-downs behind them move. test=metadata
  reaches it with an L2 stall and the burst queue exactly full while a TARGET settles. #95 (the
  grant bit of an ECC_INJECT in the capture stage held high, drawn from the new RTL) lets a due
  drain wait while an ECC_INJECT that has no effect is taken first, so the power-down's bursts and
  the fall of pwr_dcc_ack come a few cycles later and exp_ready differs in the cycles between, while
  no packet is offered. #27 (the encoder reader's bank read enable held high) adds bank reads that
  no output uses, which changes only the macro reads and the power; the 2.3 RTL's mutants check
  numbers it #1. All three are caught by the
  assertions of the bench with internal checks (gbuffer_writer_checked_tb), which reads signals
  inside the design. make bench_checked runs it on every bench run, and bench_checked_fails shows
  each of the three mutants failing it. CI and make signoff run both. The sign-off bench may not
  reach inside the design, and the mutants check simulates a flattened netlist in which that bench
  does not build, so it still counts the three as survivors.
* Mutant #110 of the 2.3 RTL survives the sign-off bench: slot 10's address is never stored, which
  changes no L2 write of the bench's stimulus. The checked bench compares every held
  slot's address with its block and its target's base and refuses the mutant in test=raw (make
  bench_checked_flag_slot_address); the sign-off counts it as a survivor for the reason above.
* The locked order test reaches a raw block listed while the encoder block at its address is still
  inside the domain, but its encoder finishes first, so the domain match alone is observed only by
  the checked bench's slow-encoder run, which holds the domain's output and the export port for a
  few dozen cycles by forcing signals from the bench.
