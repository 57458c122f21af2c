Power of release 2.0
====================

Release 2.0 gates the 20 macro clock pins by their own access enables and most registers by their
load conditions (doc/clock_gating.rst). We compare its power with that of release 1.1, measured the
same way: the sign-off's power check on the workload (``test=workload`` on the final netlist, the
routed layout with its extracted parasitics, at TT), and the project's idle run (``make idle``).
Every figure that includes the SRAM macros rests on their typical-only Liberty views and on the
fixed estimates of the specification's limits, and is an estimate.

The 2.0 figures come from the 2.0 release run (``make signoff`` from a clean checkout of d380954),
the 1.1 figures from the 1.1 release run (clean checkout of 4fc2484) and from ``make idle``, which
builds the 1.1 layout again from release/1.1 and measures it beside 2.0.

Workload
--------

.. list-table:: Power on the workload at TT, release runs
   :header-rows: 1

   * - Part
     - 1.1 (mW)
     - 2.0 (mW)
     - Change
   * - Macros, Liberty power
     - 58.68
     - 18.12
     - -40.56
   * - Macros, fixed estimates
     - 35.00
     - 35.00
     - 0
   * - Registers
     - 23.38
     - 12.52
     - -10.86
   * - Clock tree, clock gates included
     - 7.87
     - 9.38
     - +1.51
   * - Combinational logic
     - 6.90
     - 5.40
     - -1.50
   * - Total
     - 131.83
     - 80.43
     - -51.40

The macro gates saved 40.6 mW, which is what the 1.1 access duties predicted (runs/power_1.1.rst).
Register gating saved 10.9 mW on the flops, a little above the design plan's 6 to 10 mW, and the
1,893 clock gates cost 3.57 mW of it back, beside 5.81 mW of clock buffers (7.87 mW in 1.1, which
had 18,440 sinks on its tree against about 2,800 here). The 2.0 figure is 39.0% under 1.1, and
19.6 mW under the target of 100.0 mW.

Idle
----

``make idle`` resets the final netlist with both rails on, sends one FLUSH, waits 2,048 cycles and
reports 4,096 quiet cycles (``tb/idle_tb.sv``), with the macros at their Liberty power alone. In the
2.0 release run:

::

   idle_power 1.1: idle power 87.304 mW, macros 58.593 mW (build/power/idle_1.1.txt)
   idle_power 2.0: idle power 15.919 mW, macros 1.547 mW (build/power/idle_2.0.txt)
   check_idle_power PASS: idle 15.919 mW is 18.2% of 87.304 mW (at most 25%)

.. list-table:: Idle power at TT, 2.0 release run
   :header-rows: 1

   * - Part
     - 1.1 (mW)
     - 2.0 (mW)
   * - Macros (Liberty)
     - 58.59
     - 1.55
   * - Registers
     - 20.26
     - 6.16
   * - Clock tree
     - 7.83
     - 7.66
   * - Combinational logic
     - 0.62
     - 0.55
   * - Total
     - 87.30
     - 15.92

Of the 15.9 mW, the DCC domain draws 6.9 mW and the top level's clock buffers 5.6 mW. The encoder's
block delay line (``u_dcc.u_encoder.line_data``) and its packing stages keep their gates open
while idle, since a stage loads whenever it is empty, and they are the largest part left
(runs/power_idle.rst). Loading them only with a valid word would take most of it away; we left
them, since both targets are met.

Layout with registered full flags
---------------------------------

The signed-off 2.0 layout registers each slot's full flag (runs/layout_2.0.rst, section Registered
full flags). Its release run (clean checkout of 51718c3) measured:

.. list-table:: Power at TT, 2.0 release runs
   :header-rows: 1

   * - Figure
     - First 2.0 layout (d380954)
     - Registered full flags (51718c3)
   * - Workload, total
     - 80.43 mW
     - 80.02 mW
   * - Workload, macros (Liberty power and fixed estimates)
     - 53.12 mW
     - 53.13 mW
   * - Workload, registers
     - 12.52 mW
     - 12.54 mW
   * - Workload, clock tree with its gates
     - 9.38 mW
     - 8.98 mW
   * - Workload, combinational logic
     - 5.40 mW
     - 5.37 mW
   * - Idle (make idle)
     - 15.92 mW, 18.2% of 1.1
     - 15.50 mW, 17.8% of 1.1

::

   PASS  power        3 of 3 items passed, 1224 s
   total: 80.02 mW on the run test=workload, mode func, corner TT
   check_idle_power PASS: idle 15.502 mW is 17.8% of 87.304 mW (at most 25%)

The flags cost nothing measurable. The clock tree draws 0.40 mW less, with 568 clock buffers
against 664 on the first layout, and the rest moves by less than 0.05 mW a part.

