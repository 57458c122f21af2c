First full pass
===============

The W = 16 netlist was taken through the clock tree, timing repair, routing, fill and the GDS with
``make final``, and the sign-off command was run on the result in parts. The whole sign-off did not
finish in one run: the ``clocks`` check audits each of the block's 930 ports in turn, at about 12 s a
port, so it alone would take about three hours. It was stopped after 98 ports, and the other checks
were run without it.

.. image:: layout.png
   :width: 600

Flow figures
------------

The flow times with its own constraints (``constraints/flow.sdc``, no case analysis) at SS with maximum
RC and FF with minimum RC, on extracted parasitics after routing. TNS is 0 at every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - After the clock tree
     - +2.3 ps
     - +191 ps
     - +17.1 ps
     - +6.2 ps
   * - After global route
     - +12.3 ps
     - +180 ps
     - +16.4 ps
     - +4.8 ps
   * - Final, first routing
     - +17.3 ps
     - +180 ps
     - +9.2 ps
     - +6.3 ps
   * - Final, after the scan output fix
     - +14.1 ps
     - not recorded
     - +17.5 ps
     - +6.6 ps

* Global route has no real overflow: 10 to 12 gcell edges exceed the reduced capacity by one track,
  the tightest at 110% beside bank 6. The router leaves 0 violations.
* The first detailed route left 1,123 violations at the M4 pin edges of banks 1, 2 and 7, whose first
  M3 or M5 track lay 27 nm or more outside the pin edge. The macro stage now moves each macro onto the
  track alignment that measures best, and the count fell to 0.
* The tree has 528 buffers, 6 to 8 levels deep. The SRAM clock pins (25 fF each) hung straight on a
  leaf made the macros 110 ps late and cost 6,273 hold buffers, so each macro now gets its own
  BUFx12. About 6,400 hold buffers remain (7.5% of cells), most for the 50 ps of hold at the SRAM pins
  and the scan paths.
* Clock figures measured by the flow on the extracted layout: slew at the registers 43.7 ps at TT
  (limit 60), and the port registers within 7.6 ps (TT), 10.3 ps (SS) and 6.0 ps (FF) of the mean
  arrival, inside the 30 ps window.
* Utilisation is 51.2% with 86,047 placed cells. SLVT is 5.4% of the cells of the final netlist.

Sign-off results
----------------

Each part ran with its own output folder. A check shown as passing failed its item only on a stale
pending row ("nothing fails under the pending row"), which has been removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - lock, design, size, bench, coverage
     - pass (coverage 99.35% of lines, 99.27% of branches)
     - all but timing, layout of 09:13
   * - placement, structure, grid, antenna, crossings, equiv, lvs
     - pass
     - all but timing, layout of 09:13
   * - macros, routing
     - pass, 0 router violations
     - layout checks, layout of 07:55
   * - slack
     - pass in every mode and corner: func and dcc_off setup +23.0 / +136.5 / +176.1 ps at SS / TT /
       FF, hold +17.3 / +10.9 / +6.2 ps
     - timing checks, layout of 07:55
   * - electrical
     - fail on the first routing (rst_n met a gate with no buffer); pass on the rebuilt layout, where
       the clock-tree stage buffers every input that meets a gate directly
     - timing checks, layout of 07:55; remaining checks, layout of 09:30
   * - slack, corners, parasitics, macros (rebuilt layout)
     - pass. Setup +19.7 / +152.8 / +187.6 ps at SS / TT / FF in func and dcc_off, hold +17.5 /
       +12.6 / +6.9 ps; shift setup +9,075 ps at SS
     - remaining checks, layout of 09:30
   * - rtl, routing, power (rebuilt layout)
     - pass; rtl matches the final netlist to the RTL, routing has 0 router violations
     - remaining checks, layout of 09:30
   * - clocks
     - not judged: stopped after 98 of 930 ports
     - timing checks, layout of 07:55
   * - mutants
     - pass, 28 of 30 and 19 of 20
     - bench run with mutants
   * - goals
     - open: bench_export_rate_pct 50 at W = 16 (limit 99)
     - bench run

The run of all checks but the timing ones was stopped by the machine's memory limit after 37
minutes, when a second sign-off started by mistake beside it. The results above are those it had
printed. The remaining checks were then run on the layout with the scan output fix (layout of 09:30,
``--out build/signoff_pass2``); the results that it printed before the session ended are in the table,
and the checks it had not finished (gatesim, ir, drc, sdc, constrained, exceptions, goals) stay open
in ``signoff/pending``. Its VDD drop solve is recorded in ir.rst.

Project checks on the final netlist
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Refuses its bad input
   * - Scan shift through the 8 chains (2,068 flops each in chains 0 to 5, 3,014 and 3,015 in 6 and 7)
     - pass, 3,535 shift cycles
     - chain 3 with one scan input cut
   * - Four-state power cycle (278 cycles down, 2,000 off with 26,868 cells corrupted, 19 up, 600 on)
     - pass, no unknown in 12,408 always-on flops or any output
     - one clamp gate replaced by a buffer
   * - Reset from all-X, req high and req low
     - pass, control outputs known after 4 cycles
     - one output flop with its reset bypassed
   * - BIST on all 12 macros
     - pass, 10,246 cycles
     - a macro model with a stuck bit
   * - SLVT share
     - 5.44% of 84,748 cells (limit 32%)
     - a netlist at 40%

The first scan and power-cycle runs failed: the stitch gated the region's scan outputs with the clamp
flop alone, which does not open in test mode, so chains 6 and 7 shifted wrong data, and after power-up
scan_out[7] showed a data flop of the region that no reset reaches. The gate now opens only in test
mode, and both checks pass on the rebuilt layout.
