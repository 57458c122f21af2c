Power of release 1.1
====================

We measured where the power of release 1.1 goes before any clock gating is added for release 2.0.
The workload figures come from the power check of the 1.1 release run (``make signoff`` from a clean
checkout of 4fc2484, 131.8 mW at TT). That check runs the testbench's workload (``test=workload``)
on the final netlist, 26,676 cycles at 0.944 ns, and reports the routed layout with its extracted
parasitics on that activity. The whole run counts, reset and lead-in included, because the sign-off
configuration sets no window. Activity comes from a simulation without cell delays, so glitches are
left out. Every figure that includes the SRAM macros rests on their typical-only Liberty views and
is an estimate.

The tables at the end are written by ``scripts/power_breakdown.py`` from that run's report, its
table of power by instance and its activity file, with the fixed macro estimates of the
specification's limits file::

   python3 scripts/power_breakdown.py RUN/build/signoff/gbuffer_writer \
     --limits signoff/gbuffer_writer.limits.toml --liberty-dir $FLOW_HOME/platforms/asap7/lib/NLDM \
     --idle build/power/idle_1.1.txt --name "1.1 release run" -o runs/power_1.1_tables.rst

Breakdown
---------

Of the 131.8 mW, 93.7 mW is macro power: 58.7 mW from the macros' Liberty views and 35.0 mW of
fixed estimates that the sign-off configuration adds (3 mW a tile bank, 2.5 mW a metadata macro,
5 mW for the data queue and 1 mW for the address queue). The logic draws 38.2 mW, of which the
registers take 23.4 mW, the clock tree 7.9 mW and the combinational cells 6.9 mW. Leakage is 1.6 mW
of the total.

The tile assembly unit dominates with 80.6 mW, since it holds the eight two-port banks. The DCC
domain draws 22.4 mW, the burst writer 15.0 mW, and the top level 9.4 mW, which is almost all clock
tree.

Every macro clock pin is clocked in every cycle. The kit's views charge 1.345 pJ on each rising and
each falling edge, so each of the 20 pins draws 2.85 mW whether or not its port is accessed. The
access duty is the share of time the pin's enable is high in the workload's activity.

.. list-table:: Access duty by macro port, 1.1 release run
   :header-rows: 1

   * - Port
     - Enable
     - Duty
     - Clock pin power saved by gating on the enable
   * - Tile bank write (8)
     - wen_in
     - 23.0%
     - 2.19 mW a bank
   * - Tile bank read (8)
     - ren_in
     - 46.1%
     - 1.54 mW a bank
   * - Metadata tag and state (2)
     - ce_in
     - 12.0% (5.8% writes)
     - 2.51 mW each
   * - Burst data and address queues (2)
     - ce_in
     - 0.0%
     - 2.85 mW each
   * - All 20 pins
     -
     -
     - 40.6 mW of 57.0 mW

The burst queue macros are never accessed, because L2 is always ready and every beat passes through
the flop FIFO. A tile bank is read in 46% of the cycles, not the quarter that the design plan
assumed. The encoder reader reads its row again in each of its cycles while its output still sends
the previous row, which takes four beats at W = 16, so most of those reads are repeats. A read enable
that waited for the output would bring the read duty towards a quarter and save about 0.6 mW a bank
more (estimate).

The register groups of 64 bits or more are listed at the end with their change share, the share of
cycles in which a bit's output changes. The encoder's block delay line (``u_dcc.u_encoder.line_data``,
2,560 bits, 4.4 mW) changes in up to 46% of the cycles. The slot coverage and key registers of the
tile assembly (2,976 bits, 3.7 mW) change in under 1% of the cycles and are the cheapest to gate.
Only 2,604 of the 18,440 flops sit behind one of the 13 clock gates of 1.1.

The plan's arithmetic
---------------------

.. list-table:: Design plan figures against the 1.1 release run
   :header-rows: 1

   * - Figure
     - Design plan
     - Measured
     - Holds
   * - Energy of a macro clock edge
     - 1.345 pJ
     - 1.345 pJ, rise and fall, in all four macro views
     - yes
   * - Power of one macro clock pin
     - 2.85 mW
     - 2.85 mW at 0.944 ns
     - yes
   * - 20 macro clock pins
     - about 57 mW
     - 57.0 mW (58.7 mW of Liberty macro power with leakage and input pins)
     - yes
   * - Fixed macro estimates
     - 35 mW
     - 35.0 mW
     - yes
   * - Logic
     - about 40 mW
     - 38.2 mW
     - yes
   * - Tile bank write and read duty
     - a quarter each
     - 23.0% write, 46.1% read
     - write only
   * - Saving from gating each macro clock pin by its access
     - about 40 mW
     - 40.6 mW (estimate)
     - yes
   * - Saving from register gating
     - 6 to 10 mW
     - at most 18.1 mW (estimate, see below)
     - not decided

The macro saving holds even though the bank read duty is twice the plan's, because the burst queues
are never accessed and the metadata macros only in 12% of the cycles. Gating the macro pins alone
would bring the workload to about 91.3 mW (estimate), 8.7 mW under the 100.0 mW target. That leaves
out the power of the new clock gates themselves and any change of the clock tree on the new layout.

The register figure is a bound. It assumes that all of a group's power is clock power and that its
gate opens only in the cycles in which its busiest bit changes. A register that loads its own value
again is not seen in the output, so the true load duty is at least the change share and the saving
is at most the bound. The idle run below shows that 20.3 of the 23.4 mW of register power is drawn
with no data moving at all, so most register power is indeed clock power.

Idle power
----------

``make idle_power IDLE_NAME=1.1`` ran on a copy of the 1.1 final layout of the release run (netlist,
database and SPEF). The final netlist is reset with pwr_dcc_req high, takes one FLUSH, waits 2,048
cycles and then idles for 4,096 cycles at 0.943 ns with no traffic (``tb/idle_tb.sv``). Every flop
starts at a random value, so that registers without a reset hold known data. The router's power
report reads the layout at TT with its SPEF and the activity of that window. All 363,286 pins took
their activity from the dump, and the macros count with their Liberty power alone.

.. list-table:: Idle power, make idle_power IDLE_NAME=1.1
   :header-rows: 1

   * - Part
     - mW
   * - Macros (Liberty)
     - 58.59
   * - Registers
     - 20.26
   * - Clock tree
     - 7.83
   * - Combinational logic
     - 0.62
   * - Total
     - 87.30

Every macro enable stays low through the window, but all 20 clock pins run. The 2.0 target is a
quarter of this, at most 21.83 mW, which ``make check_idle_power`` holds the 2.0 layout to. With each
macro pin gated by its access the macros fall to their 1.55 mW of leakage, and with 85% of the
registers gated the registers fall to about 3 mW, so the estimate for 2.0 is about 13 mW plus the
power of the gates themselves. The clock tree is then the largest part.

Not checked
-----------

* The 2.0 idle figure stands in the idle power record (``power_idle.rst``), measured on the first
  2.0 layout after this note's estimate.
* The savings are estimates from the 1.1 activity. The gates' own power, the 2.0 clock tree and the
  registers that 2.0 loads only with their valid are not modelled.
* The unit split puts the clock tree, hold and repair buffers under ``top``, and the idle column
  adds each unit's cells as the router's report gives them.

.. include:: power_1.1_tables.rst
