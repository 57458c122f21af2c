Static IR drop
==============

The sign-off ir check solves each rail at the workload's power, with the macros at the
specification's figures on top of their Liberty power, and feeds VDD and VDD_DCC at the source points
of the bump pads (``power.sources``, written by ``make bumps``). Both maps are drawn from its voltage
files with ``scripts/ir_map.py`` (2 um bins, blue at no drop, red at the 2.4% limit). White areas are
the other rail's domain and the macros, whose nodes the solver does not report.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VDD_DCC
     - VSS
     - Run
   * - First routing (grid as in the trial netlist)
     - 3.47%, 24.3 mV at the burst address queue
     - 2.10% (own solve of the same model)
     - not recorded
     - ``build/signoff_parts``
   * - Macro straps on M6 and M7, wider M8 and M9
     - 1.48%, 10.3 mV at tile bank 4
     - 1.42%, 9.9 mV at the tag macro
     - 1.06%
     - ``build/signoff_b``
   * - 54% outline, export port registers held (release run, commit 3616a13)
     - 1.48%, 10.4 mV at tile bank 4
     - 1.42%, 9.9 mV at the tag macro
     - 1.05%
     - ``make signoff`` from a clean checkout
   * - Release 2.0, gated clocks on the new 54% outline (release run, commit 51718c3)
     - 0.88%, 6.17 mV at clock buffer ``clkbuf_4_6__f_clk`` (42.5, 64.5 um)
     - 0.74%, 5.19 mV at leaf clock buffer ``clkbuf_leaf_8__0003_`` (127.5, 44.6 um)
     - 0.58%, 4.05 mV at the tag macro
     - ``make signoff`` from a clean checkout
   * - Release 2.1, hold repair by class on the 2.0 placement (release run, commit c30c6da)
     - 0.89%, 6.20 mV at clock buffer ``clkbuf_4_6__f_clk`` (42.5, 64.5 um)
     - 0.74%, 5.15 mV at leaf clock buffer ``clkbuf_leaf_8__0003_`` (127.5, 44.6 um)
     - 0.58%, 4.05 mV at the tag macro
     - ``make signoff`` from a clean checkout
   * - Release 2.2, port register clocks and one hold cell on each input, on the 2.0 placement
       (release run, commit 70e63e3)
     - 0.87%, 6.06 mV at clock buffer ``clkbuf_4_2__f_clk`` (43.7, 60.2 um)
     - 0.71%, 4.95 mV at the tag macro
     - 0.58%, 4.04 mV at the tag macro
     - ``make signoff`` from a clean checkout
   * - Release 2.3, new RTL on a die of 225.99 x 150.66 um (release run, commit 546f6df)
     - 2.01%, 14.08 mV at the burst address queue's supply pin (52.3, 4.2 um)
     - 0.69%, 4.83 mV at the tag macro
     - 0.57%, 4.01 mV at the tag macro
     - ``make signoff`` from a clean checkout

The grid is the same on both 1.x outlines, and the smaller die moves no bump off its strap
crossings, so the drop hardly changed between them. In release 2.0 the drop fell with the
workload's power (80.0 mW in its release run against 131.8 mW in 1.x), and the worst VDD and
VDD_DCC nodes are now clock tree buffers (BUFx12) rather than macro supply pins. Release 2.1 keeps
the grid, placement and clock tree of 2.0 and draws 79.7 mW on the workload, so each rail's drop
moved by 0.04 mV or less, at the same worst nodes. Release 2.2 keeps the grid and placement and
changes the tree at the port registers (stronger leaves above the export gates and the BIST
results), which moved the worst VDD node to ``clkbuf_4_2__f_clk`` and the worst VDD_DCC node to the
tag macro, with each rail's drop within 0.2 mV of 2.1.

Release 2.3 has a new outline, and on it the burst address queue macro at the south edge keeps only
part of its supply straps: the grid stage reports its VDD pin cut off from the main grid and
lengthens one strap to join it (``PDN-0251``, ``PDN-0255`` in build/layout/logs/pdn.log). Its pin is
the worst VDD node at 2.01%, under the 2.4% limit, where the next worst node reads 0.90%. We left
the grid as it is; the map shows the pin as the one orange spot. VDD_DCC and VSS are within 0.1 mV of
2.2.

The maps below are drawn from the voltage files of the 2.3 release run (commit 546f6df) at a
supply of 0.7 V.

VDD:

.. image:: ir_vdd.png
   :width: 580

VDD_DCC:

.. image:: ir_vdd_dcc.png
   :width: 580

Cause and fix
-------------

The worst node of the first routing was the supply pin of the burst address queue, 15 mV below the
cells around it, followed by the tile banks. The check's current file showed each macro's current
leaving its M5 straps through one M6 strap and two M7 vias beside the macro, and the bank row's
70 mW crossing 30 to 40 um of 1.6 um M8 and M9 straps to the nearest VDD bumps. The sign-off solve
gives M8 and M9 the sheet resistance of M7 (0.4 ohm a square), so the mesh matters as much as the
straps near the macros.

To compare fixes before routing again, we rebuilt the grid on the routed database in a scratch
session, which is not kept, and solved it with the check's sheet resistances, instance powers and
source points:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD node
   * - As routed
     - 3.50%
   * - M8 at 2.0 um and M9 at 3.0 um
     - 3.38%
   * - Macro straps on M6 (2.16 um) and M7 (4.32 um)
     - 2.55%
   * - Both
     - 2.30%
   * - Both, M7 macro straps every 2.16 um
     - 2.12%

The last grid went into ``flow/pdn.tcl``. On the layout routed with it, the check reads 1.48%, lower
than the estimate because that estimate rebuilt the grid around the existing signal wires and lost
some of its vias. The macro power rests on the typical-only views, so all figures here are estimates.
