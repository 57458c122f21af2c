Clock gating
============

Release 2.0 gates the clock of every macro port and of most registers, to cut the power of release
1.1 (131.8 mW on the workload, of which the macros' clock pins drew about 57 mW whether accessed or
not). The function at the ports is that of 1.1. The measurement that sized the work is in
runs/power_1.1.rst.

Macro clock gates
-----------------

Each of the 20 macro clock pins has its own ``clock_gate`` (the kit's ICGx1) in the macro's
wrapper, enabled by that port's enable as the macro sees it, after the BIST collar's multiplexer.
BIST accesses therefore clock the macro as functional ones do.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Gates
     - Enable
   * - bank_ram (u_tile.u_bank0 to 7)
     - fakeregfile_128x64
     - u_write_gate (wclk), u_read_gate (rclk)
     - ram_wen, ram_ren
   * - meta_ram (u_dcc.u_tag_ram, u_state_ram)
     - fakeram7_256x32
     - u_clock_gate (clk)
     - ram_ce
   * - queue_data_ram (u_burst.u_data_queue)
     - fakeram7_64x256
     - u_clock_gate (clk)
     - ram_ce
   * - queue_addr_ram (u_burst.u_addr_queue)
     - fakeram7_64x28
     - u_clock_gate (clk)
     - ram_ce

The metadata macros sit behind the DCC domain's own gate as well, so their gates are VDD_DCC cells
on the gated domain clock. The test enable of every gate is ``scan_en | test_mode``.

Register gates
--------------

Synthesis turns the enable of every register set of 8 bits or more into a clock gate (ICGx1 in the
regular Vt) in place of its feedback multiplexer. The gate's enable is the exact load condition of
the RTL, reset included, so the netlist stays equal to the RTL register by register and needs no
exception. The flow joins each inferred gate's test enable to scan_en after the scan swap, places
each gate at the centroid of its registers and clones a gate whose registers spread over several
tiles of the die (flow/clock_gates.tcl).

Two RTL changes give synthesis larger sets than 1.1 had:

* Each slot's coverage word in tile_assembly loads only when its slot is allocated or written. The
  value is the same as 1.1's in every cycle (2,048 bits). Each slot's full flag, which 1.1 took as
  the AND of the word, is a register loaded with it under the same enable (32 bits), so that the
  words reach only their own flag and the port coverage register. Gated coverage words feeding the
  allocation logic directly made the sign-off timing audit too slow (design review, P6), and the
  checked bench asserts that every open slot's flag equals the AND of its word (slot_full_exact).
* The read data flop of each macro wrapper loads only in the cycle after a read, and throughout
  BIST. This changes what the flop holds in no cycle, because the macro's output changes only at a
  read, but it is not provably equal to a free-running flop without the macro, so it is listed with
  the valid-qualified loads below (860 bits).

Valid-qualified loads
---------------------

A valid-qualified load holds its register where 1.1 loaded don't-care data, so the register differs
from 1.1 in cycles in which nothing reads it. Each is listed with that argument and the assertion of
the checked testbench (tb/gbuffer_writer_checked_tb.sv) that covers it in every run of the bench.

.. list-table::
   :header-rows: 1

   * - Registers
     - Loads
     - Nothing reads it otherwise, because
     - Assertions
   * - rdata of bank_ram, meta_ram, queue_data_ram, queue_addr_ram
     - after a read, and during BIST
     - the macro holds its output between reads, so the flop already equals what it would load;
       the collar compares only words of BIST reads
     - read_data_held, with the collar's compare of known words
   * - u_intake capture payload (kind, target, quad, mask, data)
     - with exp_valid
     - capture_fire qualifies every use in the intake, and in_valid every use in the packet control
     - capture_payload_current, and the packet control's use of the head only with in_valid

Ungated registers
-----------------

Registers outside any gate are listed by group in scripts/gating_reasons.tsv, each with its reason:
they load in every cycle (handshakes, valid flags and pipeline stages without an enable), hold under
an enable of fewer than 8 bits, for which a gate costs more than the multiplexer it replaces, or must
run free (the power sequencer, BIST control and the collars, the reset registers). ``make
check_gating`` reads the netlist, checks that every macro clock pin is driven through buffers only
by a gate on that port's own enable and that at least 85% of the registers are gated, and fails on
any ungated group without a reason.

Test, reset and power domain
----------------------------

* Shift reaches every flop, because every gate's test enable is high in scan shift.
* A gate is forced open during reset only where synthesis finds a reset in the load condition,
  that is, where the registers behind it reset. Registers that the RTL holds during reset keep their
  exact enable.
* Gates of the DCC domain are VDD_DCC cells with enables from the same domain. A gate whose
  registers take the domain's synchronous reset opens during that reset, so that a power-up leaves
  no gate latch unknown once the domain's reset has run.
* BIST clocks the macros through their gates, since the collar's multiplexer drives the enables,
  and the read data flops and the collars load throughout BIST.
