Power of release 2.2
====================

Release 2.2 is the 2.0 design with the port registers' clocks planned and one hold cell on each
port input. The RTL and placement are those of 2.0, and the final layout holds 643 hold buffers
where 2.1 held 1,517 (Release 2.2 layout). Power is reported against 2.1 and held to the
specification's goals, but it is not a target of the release.

We measured 2.2 the same way as 2.1 (Power of release 2.1): the sign-off's power check on the
workload (``test=workload`` on the final netlist, the routed layout with its extracted parasitics,
at TT) and the project's idle run (``make idle``). The 2.2 figures come from the 2.2 release run
(``make signoff`` from a clean checkout of 70e63e3), which ended SIGNOFF PASS (Release runs, section
Release 2.2), and the 2.1 figures from the 2.1 release run (clean checkout of c30c6da). The parts
below are sums over the power check's table of instances, and every figure that includes the SRAM
macros rests on their typical-only Liberty views and on the fixed estimates of the specification's
limits, and is an estimate.

.. list-table:: Power at TT, 2.1 and 2.2 release runs
   :header-rows: 1

   * - Figure
     - 2.1 (mW)
     - 2.2 (mW)
     - Change
   * - Workload, the power check's total
     - 79.71
     - 79.79
     - +0.09
   * - Cells in the table of instances (macros' fixed estimates aside)
     - 44.71
     - 44.79
     - +0.09
   * - Clock buffers and clock gates
     - 8.96
     - 9.12
     - +0.16
   * - Hold buffers that ``make check_hold_buffers`` lists
     - 0.11
     - 0.04
     - -0.07
   * - Idle, ``make idle`` (1.1: 87.304 mW)
     - 15.509 (17.8%)
     - 15.673 (18.0%)
     - +0.164

From the 2.2 release run::

   PASS  power        3 of 3 items passed, 1517 s
   idle_power 2.2: idle power 15.673 mW, macros 1.547 mW (build/power/idle_2.2.txt)
   check_idle_power PASS: idle 15.673 mW is 18.0% of 87.304 mW (at most 25%)

The workload is the same in both runs, so the macros draw the same power. The clock tree draws
0.16 mW more: it is built anew at the clock tree stage, 11 leaf buffers above export gates became
BUFx16f, four buffers below export gates were bypassed and one BIST gate became ICGx5p33DC. The 643 hold buffers draw 0.04 mW against 0.11 mW. Both totals stay
within the goal of 100.0 mW, and idle power within a quarter of 1.1's.
