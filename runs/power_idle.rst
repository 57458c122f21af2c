Idle power, 1.1 and the first 2.0 layout
========================================

The design plan holds release 2.0 to a quarter of the idle power of 1.1, measured the same way on
both. ``make idle_power`` resets the final netlist with both rails on, sends one FLUSH, waits 2,048
cycles and dumps 4,096 idle cycles at 0.943 ns (``tb/idle_tb.sv``). The router's power report then
reads the final layout at TT with its SPEF and that activity, with the macros at their Liberty power
alone. ``make check_idle_power`` compares the two reports.

We ran it on a copy of the 1.1 final layout of the release run, and on a copy of the first 2.0
layout in ``build/layout`` (final DEF of the flow as of commit d0c22ce). Every pin of both layouts
took its activity from the dump (363,286 and 305,401 pins).

.. list-table:: Idle power at TT, make idle_power
   :header-rows: 1

   * - Part
     - 1.1 (mW)
     - 2.0, first layout (mW)
   * - Macros (Liberty)
     - 58.59
     - 1.55
   * - Registers
     - 20.26
     - 6.16
   * - Clock tree
     - 7.83
     - 6.99
   * - Combinational logic
     - 0.62
     - 0.56
   * - Total
     - 87.30
     - 15.26

``make check_idle_power`` passes on the first 2.0 layout::

   check_idle_power PASS: idle 15.259 mW is 17.5% of 87.304 mW (at most 25%)

The macros now draw only their leakage, since all 20 clock pins stop with their enables. The
registers are the largest part left after the clock tree. Of the 1,893 clock gates, 395 stay open
through the idle window, and they sit almost all in the encoder: 320 gates of the block delay line
(``u_dcc.u_encoder.line_data``) and 66 of the packing stages' data registers. The encoder's flops
draw 4.40 mW and its gates 1.76 mW while idle. A stage of the delay line loads whenever it is
empty (``line_shift``), so an empty line shifts in every cycle, and the packing stages load on every
``advance``, which idle does not stop. Loading them only with a valid word (design plan, method
step 4) would take most of the 6 mW away and leave the clock tree's buffers (4.86 mW at the top
level) as the floor.

Not checked: the 2.0 figure is that of a layout still in work, not of a release candidate, and the
split of the encoder's power into flops and gates was read from the same session with an ad hoc
query, which the make target does not repeat.
