Power of release 2.1
====================

Release 2.1 is the 2.0 design with hold repaired by class. The RTL, the placement and the clock
tree are those of 2.0. The scan chains are stitched again by clock gate once the tree stands, and
the final layout holds 1,517 hold buffers where 2.0 held 6,332 (Release 2.1 layout, section Flow
changes). Power is reported against 2.0 and held to the specification's goals, but it is not a
target of the release, because hold buffers draw little power (Design review, section Release 2.1
review, row H3).

We measured 2.1 the same way as 2.0 (Power of release 2.0): the sign-off's power check on the
workload (``test=workload`` on the final netlist, the routed layout with its extracted parasitics,
at TT) and the project's idle run (``make idle``). The 2.1 figures come from the 2.1 release run
(``make signoff`` from a clean checkout of c30c6da), which ended SIGNOFF PASS (Release runs, section
Release 2.1), and the 2.0 figures from the 2.0 release run (clean checkout of 51718c3).
``scripts/power_breakdown.py`` split both runs by part, with the options given in Power of release
1.1, and its tables were compared but are not kept here. Every figure that includes the SRAM
macros rests on their typical-only Liberty views and on the fixed estimates of the specification's
limits, and is an estimate.

Workload
--------

.. list-table:: Power on the workload at TT, 2.0 and 2.1 release runs
   :header-rows: 1

   * - Part
     - 2.0 (mW)
     - 2.1 (mW)
     - Change
   * - Macros, Liberty power
     - 18.13
     - 18.13
     - 0.00
   * - Macros, fixed estimates
     - 35.00
     - 35.00
     - 0
   * - Registers
     - 12.54
     - 12.57
     - +0.03
   * - Clock tree, clock gates included
     - 8.98
     - 8.96
     - -0.02
   * - Combinational logic
     - 5.37
     - 5.05
     - -0.32
   * - Leakage, included in the parts above
     - 1.60
     - 1.61
     - +0.01
   * - Total
     - 80.02
     - 79.71
     - -0.31

From the 2.1 release run:

::

   PASS  power        3 of 3 items passed, 1753 s
   total: 79.71 mW on the run test=workload, mode func, corner TT

The workload is the same in both runs (26,677 cycles and 12,298 packets), so the macros draw the
same power. What changed:

* The hold buffers. The 6,332 BUFx2 and BUFx4 of 2.0 drew 0.48 mW on the workload, and the 1,517
  buffers of 2.1 (1,410 of them HB1xp67 to HB4xp67) draw 0.11 mW. We summed the power check's
  table of instances over the buffers that ``make check_hold_buffers`` lists in the 2.1 run and
  over the 6,332 ``hold`` cells of 2.0. That accounts for the fall of the combinational logic, and
  the rest of it drew 0.05 mW more.
* The registers. Their internal power stays at 11.54 mW, and the switching power at their outputs
  rose from 0.98 to 1.02 mW. Each flop output also drives the stitch to the next flop of its chain, and
  the restitch by clock gate lengthened the stitch wire from 37.9 to 63.2 mm (Release 2.1 layout,
  section Flow changes). The routed wire of the final layout grew from 540.9 to 552.8 mm.
* The clock tree is that of 2.0, with the same 1,924 gates and 568 buffers, and draws 0.02 mW less.

The total fell by 0.31 mW to 79.71 mW, which is 20.3 mW under the specification's 100.0 mW. As
row H3 of the review expected, that is less than the 0.40 mW by which the clock tree alone moved
between the two 2.0 layouts.

Idle
----

``make idle`` measures the 1.1 layout, built again from release/1.1, beside the current layout.
The target still names the current layout 2.0, so the file ``build/power/idle_2.0.txt`` of the 2.1
release run holds the 2.1 layout. The lines of that run:

::

   idle_power 1.1: idle power 87.304 mW, macros 58.593 mW (build/power/idle_1.1.txt)
   idle_power 2.0: idle power 15.509 mW, macros 1.547 mW (build/power/idle_2.0.txt)
   check_idle_power PASS: idle 15.509 mW is 17.8% of 87.304 mW (at most 25%)

.. list-table:: Idle power at TT, make idle in the 2.0 and 2.1 release runs
   :header-rows: 1

   * - Part
     - 2.0 (mW)
     - 2.1 (mW)
   * - Macros (Liberty)
     - 1.547
     - 1.547
   * - Registers
     - 6.170
     - 6.176
   * - Clock tree
     - 7.260
     - 7.244
   * - Combinational logic
     - 0.525
     - 0.542
   * - Total
     - 15.502
     - 15.509
   * - Share of 1.1's 87.304 mW
     - 17.8%
     - 17.8%

Idle power moved by 0.007 mW and stays well within a quarter of 1.1's (21.83 mW). The hold buffers
leak 0.06 uW in 2.1 against 0.7 uW in 2.0, which is too little to show here.

Not checked
-----------

* The activity of both runs comes from a simulation without cell delays, so glitch power is left
  out.
* The 0.05 mW of other combinational logic and the 0.02 mW of the clock tree were not traced to
  cells.
* The idle report gives power by unit only, so the hold buffers' share of idle switching is not
  known.
