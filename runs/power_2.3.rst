Power of release 2.3
====================

Release 2.3 is new RTL on a new layout (Release 2.3 layout): the tile assembly keeps each slot's
address and the order counts of the two read-out paths, the die is 225.99 x 150.66 um, and 54
capturing registers of the intake are SDFHx4. Power is held to the specification's goals, but it is
not a target of the release.

We measured 2.3 as 2.2 (Power of release 2.2): the sign-off's power check on the workload
(``test=workload`` on the final netlist, the routed layout with its extracted parasitics, at TT)
and the project's idle run (``make idle``), both in the 2.3 release run (``make signoff`` from a
clean checkout of 546f6df), which ended SIGNOFF PASS (Release runs, section Release 2.3). Every
figure that includes the SRAM macros rests on their typical-only Liberty views and on the fixed
estimates of the specification's limits, and is an estimate.

.. list-table:: Power at TT, 2.2 and 2.3 release runs
   :header-rows: 1

   * - Figure
     - 2.2 (mW)
     - 2.3 (mW)
   * - Workload, the power check's total
     - 79.79
     - 81.33
   * - Macros, the power check's macro figure
     - not recorded
     - 53.13
   * - Clock network, the power check's clock figure
     - not recorded
     - 9.90
   * - Idle, ``make idle`` (1.1: 87.304 mW)
     - 15.673 (18.0%)
     - 17.155 (19.6%)

From the 2.3 release run::

   PASS  power        3 of 3 items passed, 664 s
   check_idle_power PASS: idle 17.155 mW is 19.6% of 87.304 mW (at most 25%)

The idle run's own split (build/power/idle_2.3.txt) is 8.243 mW in the clock network, 6.622 mW in
registers, 1.547 mW in the macros and 0.743 mW in logic; by unit, 6.898 mW in ``u_dcc`` and 3.480 mW
in ``u_tile``. We did not break the 1.54 mW of workload power that 2.3 adds over 2.2 down by unit;
the larger die, 66 mm more wire and the tile's new registers (19,801 gated or not, against 18,512) are its likely sources, but that is
not traced. Both totals stay within the goal of 100.0 mW, and idle power within a quarter of 1.1's.
