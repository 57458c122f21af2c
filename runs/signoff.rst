Whole sign-off on the routed layout
===================================

We ran ``signoff run signoff/gbuffer_writer.toml --record`` on the layout with the macro straps and
the wider M8 and M9 mesh (runs/ir.rst), built by ``make final`` from commit ec615be. Its figures are in
``runs/signoff.csv``, which ``--record`` wrote. The timing checks ran in all three modes (func, dcc_off, shift) at SS, TT and
FF. The run took 3 h 25 min and ended::

   SIGNOFF OPEN gbuffer_writer (not signed off): 23 passed; open: clocks, sdc, constrained,
   exceptions, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: layout.png
   :width: 600

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure
     - pass; 75,297 cells, buffers and ties aside
   * - bench, coverage, mutants
     - pass; 99.35% of lines and 99.27% of branches; 28 of 30 and 19 of 20 mutants caught
   * - gatesim
     - pass, every bench run on the synthesized and the final netlist
   * - equiv, rtl, crossings
     - pass; 18,438 registers and 336 outputs of the final netlist proved equal to the synthesized one
   * - placement, macros, grid, routing, lvs
     - pass; 0 opens, shorts or rule violations in 86,512 signal nets
   * - drc
     - pass on 77 of the 384 windows that the command draws; no marker outside the rules that stock
       blocks break
   * - power, ir
     - pass; 131.9 mW at the workload; drop 1.48% on VDD, 1.42% on VDD_DCC, 1.06% on VSS (estimates)
   * - corners, parasitics, electrical
     - pass; worst slew 235 ps (limit 320), worst capacitance 9.9 fF (limit 23.0)
   * - slack
     - pass in every mode and corner: setup +29.8 / +152.3 / +187.8 ps at SS / TT / FF in func and
       dcc_off, hold +18.3 / +12.7 / +6.8 ps; shift setup +9,059 ps at SS
   * - clocks, sdc, constrained, exceptions
     - open: the timing audit timed out after 180 minutes (below)
   * - goals
     - open: bench_export_rate_pct 50 (limit 99), since ENCODER_BYTES is 16; the raw, mixed and
       back-pressure rates are 100%
   * - record
     - 16 figures written to ``runs/signoff.csv``

Timing audit
------------

Four checks (clocks, sdc, constrained and exceptions) read one audit a mode, in which the sign-off
timer searches from each input port in turn, twice, and from each output. We timed that search on the
final layout with the same timer and constraints: a full update takes 218 s and each search from an
input 13 to 15 s, while a search to an output takes milliseconds. When the audit timed out, its first
pass had reached 904 of the 912 ports in each mode, so the two passes need about 6 hours a mode. With clock
reconvergence pessimism removal switched off the same search takes 0.6 s, and with a bare SDC (one
clock, no derates) 2 s, so the time goes into the pessimism removal that the derates call for on a
flat tree of 18,449 clock pins. The check's time-out is 180 minutes at ``patience = 3``, and a longer
one would not fit a working session, so these four items are listed in ``signoff/pending`` as the
command's limit, with stand-ins:

.. list-table::
   :header-rows: 1

   * - Check
     - Stand-in
     - Result
   * - clocks
     - ``make check_clock_ports``: port registers against the mean clock arrival in every mode and
       corner, clock slew at TT
     - pass: 1,173 port registers within 9.1 / 7.0 / 5.8 ps of the mean at SS / TT / FF (window
       47.2 ps); clock slew 43.7 ps at TT (limit 60 ps). A register clocked 80 ps late is refused.
   * - sdc, constrained, exceptions
     - ``signoff run --early build/flow/final.def``, which groups the bits of each bus in the audit
       and times with ideal clocks
     - pass: sdc 29 of 29, constrained 26 of 26, exceptions 3 of 3 items

Project checks on the final netlist
-----------------------------------

All ran on this layout with ``make netlist_checks netlist_checks_fails check_final``, and each was
seen to refuse its bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through the 8 chains
     - pass, 3,535 shift cycles; a cut scan input in chain 3 is refused
   * - Four-state power cycle, 2,000 cycles off
     - pass, 3,707 cycles, no unknown in 12,408 always-on flops or any output; a bypassed clamp is
       refused
   * - Reset from all-X, with pwr_dcc_req high and low
     - pass, control outputs known after 4 reset cycles; a dropped output reset is refused
   * - BIST on all 12 macros
     - pass, 10,246 cycles; a stuck bit in the address queue's model is refused
   * - SLVT share
     - 4.76% of 84,482 cells (limit 32%); a netlist at 40% is refused
   * - Floorplan and domains of the final layout
     - pass
