Release runs
============

Release 2.3
-----------

Release 2.3 is new RTL on a new layout: writes of the same bytes kept in close order across the raw
path and the encoder, ECC_INJECT behind every compressed block closed ahead of it, quads that hit an
open block while 32 are held, and a UPF of the hand-off netlist in the hand-off views
(runs/layout_2.3.rst). Its release run is ``make signoff`` from a clean clone of commit 546f6df,
with an empty ``build/`` and an empty HOME, in a folder whose link ``shared`` beside the clone names
the folder that holds the lock, so that the sign-off command compared the locked files.

The clone started at 02:01:16 and the sign-off command at 02:22:22. The flow rebuilt the final
layout of flow run K byte for byte (final.def sha256 52ed7c16...). Every project check passed, each
with its bad input refused: 709 hold buffers against the limit of 1,100 and no port input with more
than one, the port registers within 30 ps of the mean at SS on the clock tree stage (20.3 ps) and
the final layout (23.5 ps), the hand-off constraints within 1 ps in every mode and corner with no
register left unclocked, the hand-off UPF against the hand-off netlist, hold at FF alone +3.00 ps,
idle 17.155 mW (19.6% of 1.1's 87.304 mW), 91.0% of 19,801 registers gated and SLVT 8.67% of 76,957
cells. Releases 2.2, 2.1 and 2.0 rebuilt to the checksums of their release runs, and 1.1 and 1.0 to
theirs. The run ended at 02:47:27, 46 min after the clone started, with::

   PASS  lock         3 of 3 items passed, 0 s
   ...
   PASS  exceptions   3 of 3 items passed, 1501 s
   PASS  constrained  26 of 26 items passed, 1501 s
   PASS  clocks       15 of 15 items passed, 1502 s
   PASS  sdc          29 of 29 items passed, 1502 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gbuffer_writer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` exited 0. Release 2.3 is signed off at commit 546f6df. The lock check found
none of the 6 locked files missing or changed. The timing audit wrote its scripts at 02:25:35 and
closed its logs at 02:47:15 in func (21.7 minutes), 02:46:07 in dcc_off (20.5 minutes) and 02:46:35
in shift (21.0 minutes). runs/signoff.csv holds the run's figures. CI (``.ci/run``) passed on a
clean clone of commit e69f3d1, which differs from 546f6df in records, documents and the hand-off UPF
check's ``python3 -B``, in 449 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure
     - pass; 71,022 synthesized cells (70,440 buffers and ties aside), 12 bench runs
   * - bench, coverage, mutants
     - pass; compressed fill 50%, raw fill 100%, the raw fill in quad rows of the order test 100%;
       lines 99.54%, branches 99.45%; 27 of 30 mutants caught and 17 of 20 in control logic
       (survivors 1, 25, 26, 95, 102 and 110, each refused by the checked bench)
   * - gatesim, equiv, rtl, crossings
     - pass; rtl proves 19,756 of 19,794 registers' next states and leaves the rest to 64 random
       runs of 20,000 cycles
   * - placement, macros, grid, routing, lvs, drc
     - pass; 622.5 mm of routed wire (2.2: 556.2 mm) on a die of 225.99 x 150.66 um, no router
       violation
   * - power, ir
     - pass; 81.33 mW at the workload at TT (2.2: 79.79 mW); drop 2.01% on VDD at the burst
       address queue macro, 0.69% on VDD_DCC, 0.57% on VSS (estimates)
   * - corners, parasitics, electrical
     - pass; worst slew 259 ps (limit 320), worst capacitance 7.1 fF (limit 23.0)
   * - slack
     - pass in every mode and corner (54 items): setup +28.6 / +124.9 / +164.0 ps at SS / TT / FF,
       hold +13.8 / +9.3 / +3.6 ps
   * - clocks
     - pass; port registers within 23.4 / 17.8 / 14.7 ps of the mean at SS / TT / FF (limit
       47.15 ps in func and dcc_off, target 30 ps at SS); clock slew 53.6 ps at TT (limit 60 ps)
   * - sdc, constrained, exceptions, goals
     - pass

A release run of commit b75321b, started at 01:39, was stopped at 01:47, once CI on the same commit
failed the design check with 13 bench runs (at most 12). An earlier one of ecf49cb was stopped in
its sign-off run for the flow change of b75321b, which took the port inputs with a second hold cell
from 7 to 0.

Release 2.2
-----------

Release 2.2 is the 2.0 RTL and placement with the port registers' clocks planned, one hold cell on
each port input, +25 ps of setup held through hold repair, and the hand-off views on sign-off's
extraction (runs/layout_2.2.rst). Its release run is ``make signoff`` from a clean clone of commit
70e63e3, with an empty ``build/`` and an empty HOME, in a folder whose link ``shared`` beside the
clone names the folder that holds the lock, so that the sign-off command compared the locked files.

The clone started at 00:29:07 and the sign-off command at 01:13:30. The flow rebuilt the final
layout of flow run U byte for byte (final.def sha256 ff1e5adb...). Every project check passed, each
with its bad input refused: 643 hold buffers against the limit of 1,100 and no port input with more
than one, the port registers within 30 ps of the mean at SS on the clock tree stage and the final
layout, the hand-off constraints within 1 ps in every mode and corner with no register left
unclocked, hold at FF alone +3.82 ps, idle 15.673 mW (18.0% of 1.1's 87.304 mW), 92.0% of 18,512
registers gated and SLVT 4.07% of 71,551 cells. Releases 2.1 and 2.0 rebuilt to the checksums of
their release runs, and 1.1 and 1.0 to theirs. The run ended at 02:11:35, 1 h 42 min after the
clone started, with::

   PASS  lock         3 of 3 items passed, 0 s
   ...
   PASS  exceptions   3 of 3 items passed, 3463 s
   PASS  constrained  26 of 26 items passed, 3465 s
   PASS  clocks       15 of 15 items passed, 3465 s
   PASS  sdc          29 of 29 items passed, 3466 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gbuffer_writer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` exited 0. Release 2.2 is signed off at commit 70e63e3. The lock check found
none of the 6 locked files missing or changed. The timing audit wrote its scripts at 01:21:26 and
closed its logs at 02:11:11 in func (49.8 minutes), 02:09:32 in dcc_off (48.0 minutes) and 02:10:33
in shift (49.0 minutes), 14% of its 360-minute time-out. That is about as long as 2.0's audit and
longer than 2.1's 26.6 to 28.8 minutes; we did not trace why. runs/signoff.csv holds the run's
figures. CI (``.ci/run``) passed on a clean clone of commit fef5821, which differs from 70e63e3 in
records only, in 935 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure
     - pass; 67,699 synthesized cells, the netlist of 2.0
   * - bench, coverage, mutants
     - pass; compressed fill 50%, raw fill 100%; lines 99.52%, branches 99.43%; 27 of 30 mutants
       caught and 18 of 20 in control logic, as in 2.1
   * - gatesim, equiv, rtl, crossings
     - pass
   * - placement, macros, grid, routing, lvs, drc
     - pass; 556.2 mm of routed wire (2.1: 552.8 mm), no router violation
   * - power, ir
     - pass; 79.79 mW at the workload at TT (2.1: 79.71 mW); drop 0.87% on VDD, 0.71% on VDD_DCC,
       0.58% on VSS (estimates)
   * - corners, parasitics, electrical
     - pass
   * - slack
     - pass in every mode and corner (54 items): setup +29.4 / +120.0 / +158.9 ps at SS / TT / FF,
       hold +14.6 / +9.2 / +3.9 ps
   * - clocks
     - pass; port registers within 22.0 / 18.4 / 17.1 ps of the mean at SS / TT / FF (limit
       47.15 ps in func and dcc_off, target 30 ps at SS); clock slew 39.3 ps at TT (limit 60 ps)
   * - sdc, constrained, exceptions, goals
     - pass

Release 2.1
-----------

Release 2.1 is the 2.0 RTL, placement and clock tree with hold repaired by class
(runs/layout_2.1.rst). Its release run is ``make signoff`` from a clean clone of commit c30c6da,
with an empty ``build/`` and an empty HOME, in a folder whose link ``shared`` beside the clone
names the folder that holds the lock, so that the sign-off command compared the locked files.

The clone started at 19:30:00 and the sign-off command at 19:54:41. Every project check passed,
each with its bad input refused: 1,517 hold buffers against the limit of 3,166, the chains in the
order of the chain order file, idle 15.509 mW (17.8% of 1.1's 87.304 mW), 92.0% of 18,512 registers
gated and SLVT 5.01% of 72,114 cells. The run ended at 20:32:21, 1 h 2 min after the clone
started, with::

   PASS  lock         3 of 3 items passed, 0 s
   ...
   PASS  exceptions   3 of 3 items passed, 2244 s
   PASS  constrained  26 of 26 items passed, 2245 s
   PASS  clocks       15 of 15 items passed, 2252 s
   PASS  sdc          29 of 29 items passed, 2254 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gbuffer_writer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` exited 0. Release 2.1 is signed off at commit c30c6da. The lock check found
none of the 6 locked files missing or changed. The timing audit wrote its scripts at 20:03:14 and
closed its logs at 20:32:03 in func (28.8 minutes), 20:30:26 in dcc_off (27.2 minutes) and 20:29:51
in shift (26.6 minutes), 8% of its 360-minute time-out and about half of 2.0's time.
runs/signoff.csv holds the run's figures. CI (``.ci/run``) passed on a clean clone of commit 03d3783,
which differs from c30c6da in records only, in 816 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure
     - pass; 67,699 synthesized cells, the netlist of 2.0
   * - bench, coverage, mutants
     - pass; compressed fill 50%, raw fill 100%; lines 99.52%, branches 99.43%; 27 of 30 mutants
       caught and 18 of 20 in control logic, as in 2.0
   * - gatesim, equiv, rtl, crossings
     - pass; rtl proves 18,465 of 18,505 registers' next states and leaves the rest to 64 random
       runs of 20,000 cycles
   * - placement, macros, grid, routing, lvs, drc
     - pass; 552.8 mm of routed wire (2.0: 540.9 mm), no router violation
   * - power, ir
     - pass; 79.71 mW at the workload at TT; drop 0.89% on VDD, 0.74% on VDD_DCC, 0.58% on VSS
       (estimates)
   * - corners, parasitics, electrical
     - pass; worst slew 269 ps (limit 320), worst capacitance 8.7 fF (limit 23.0)
   * - slack
     - pass in every mode and corner (54 items): setup +20.1 / +117.0 / +152.3 ps at SS / TT / FF,
       hold +19.8 / +12.4 / +5.4 ps
   * - clocks
     - pass; port registers within 42.4 / 31.2 / 24.7 ps of the mean at SS / TT / FF (limit
       47.15 ps in func and dcc_off); clock slew 38.4 ps at TT (limit 60 ps)
   * - sdc, constrained, exceptions, goals
     - pass

Release 2.0
-----------

Release 2.0 is the gated RTL on a new layout (doc/clock_gating.rst, runs/layout_2.0.rst). Four
release runs of ``make signoff`` were started, each in a fresh clone with an empty ``build/`` and an
empty HOME. The newest comes first.

Run of 51718c3, registered full flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This run is the release run of the layout with registered full flags (runs/layout_2.0.rst,
section Registered full flags). The clone started at 15:32:34 and the sign-off command at 15:57:37.
``make bumps`` in the run wrote the configuration's power sources for the new die, the same as
those of commit 75e4ff3. Every project check passed, each with its bad input refused (idle
15.502 mW, 17.8% of 1.1's 87.304 mW; 92.0% of 18,512 registers gated; SLVT 4.12% of 76,907
cells). The run ended at 17:02:30, 1 h 30 min after the clone started, with::

   PASS  exceptions   3 of 3 items passed, 3866 s
   PASS  constrained  26 of 26 items passed, 3869 s
   PASS  clocks       15 of 15 items passed, 3870 s
   PASS  sdc          29 of 29 items passed, 3872 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gbuffer_writer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` exited 0. Release 2.0 is signed off at commit 51718c3. The timing audit wrote
its scripts at 16:08:02 in func and dcc_off and at 16:08:05 in shift, and closed its logs at
17:02:02 in func (54.0 minutes), 16:56:47 in dcc_off (48.7 minutes) and 16:56:11 in shift
(48.1 minutes), 15% of its 360-minute time-out. runs/signoff.csv holds the run's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure
     - pass; 67,699 synthesized cells
   * - bench, coverage, mutants
     - pass; compressed fill 50%, raw fill 100%; lines 99.52%, branches 99.43%; 27 of 30 mutants
       caught and 18 of 20 in control logic, survivors #25, #26, #27, #95 and #102, which the
       checked bench catches
   * - gatesim, equiv, rtl, crossings
     - pass; rtl leaves 40 of 57,357 compare points (u_config.q_addr) to 20,000 random cycles
   * - placement, macros, grid, routing, lvs, drc
     - pass
   * - power, ir
     - pass; 80.02 mW at the workload at TT; drop 0.88% on VDD, 0.74% on VDD_DCC, 0.58% on VSS
       (estimates)
   * - corners, parasitics, electrical
     - pass; worst slew 235 ps (limit 320), worst capacitance 4.6 fF (limit 23.0)
   * - slack
     - pass in every mode and corner (54 items): setup +16.5 / +121.4 / +166.5 ps at SS / TT / FF,
       hold +21.4 / +15.2 / +9.8 ps
   * - clocks
     - pass; 18,524 clock pins; port registers within 41.9 / 31.1 / 24.8 ps of the mean at SS / TT /
       FF (limit 47.15 ps in func and dcc_off); clock slew 38.7 ps at TT (limit 60 ps)
   * - sdc, constrained, exceptions, goals
     - pass; die 32,599 um2 (at most 34,200), power 80.02 mW (at most 100)

Run of aafb965
~~~~~~~~~~~~~~

The clone started at 13:27:31 and the sign-off command at 14:05:51. The final DEF was the same file
as in the run of d380954 (sha256 9748cd84...). Every project check passed, each with its bad
input refused, check_clock_ports_fails among them (idle 15.919 mW, 18.2% of 1.1's 87.304 mW).
These sign-off checks passed, with the seconds from the command's start:

::

   PASS  placement    4 of 4 items passed, 102 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  size         2 of 2 items passed, 139 s
   PASS  structure    6 of 6 items passed, 165 s
   PASS  grid         9 of 9 items passed, 264 s
   PASS  equiv        6 of 6 items passed, 423 s
   PASS  crossings    4 of 4 items passed, 677 s
   PASS  bench        15 of 15 items passed, 812 s
   PASS  lvs          7 of 7 items passed, 940 s
   PASS  coverage     3 of 3 items passed, 1011 s
   PASS  macros       19 of 19 items passed, 1605 s
   PASS  electrical   19 of 19 items passed, 1761 s
   PASS  parasitics   3 of 3 items passed, 1765 s
   PASS  slack        54 of 54 items passed, 1784 s
   PASS  corners      14 of 14 items passed, 1784 s
   PASS  rtl          7 of 7 items passed, 2007 s
   PASS  power        3 of 3 items passed, 2016 s
   PASS  routing      6 of 6 items passed, 2267 s
   PASS  ir           3 of 3 items passed, 2406 s
   PASS  drc          3 of 3 items passed, 2419 s
   PASS  gatesim      24 of 24 items passed, 2422 s
   PASS  mutants      2 of 2 items passed, 2527 s

The timing audit wrote its scripts at 14:35:03. Its records grow by port in name order, and by
15:31 each mode had searched from 58 of its 905 ports in the first of its two passes. Between 15:15
and 15:31 it took 43 ports, mostly exp_data inputs, at 22.7 s a port. The two passes over the 564
inputs would therefore take about 7 hours, past the 360-minute time-out and past the session. With
the cause found and the registered full flags built, we stopped this run at 15:32:23, so its four
audit checks have no verdict. Its timing reports are those of runs/worst_paths.rst.

The same estimate also reads the run of d380954 again. Each mode's records start with 3.75 MB of
data pin and SDC lines before the first port, so the 5.43 MB of that run at 222 minutes held about
half of the ports' records, not three quarters. That audit would have needed about 7 hours as well.

Run of 21e7330
~~~~~~~~~~~~~~

The clone started at 12:27:46 and the sign-off command at 12:59:04. At 13:08, nine minutes in, the
kernel's out-of-memory killer stopped the command's main process (8.4 GB), while its nine timing
sessions of about 4 GB each and two scratch timing sessions of 2 to 3 GB shared the 47 GB
machine, and ``make signoff`` ended with "Killed". From then on every process outside a release
run's folder was given the highest out-of-memory score, so that the kernel would stop those first.

Run of d380954
~~~~~~~~~~~~~~

We cloned commit d380954 into an empty folder and ran ``make signoff`` there with an empty
``build/`` and an empty HOME, from 06:59. That synthesized the netlist, ran the flow to GDS and hand-off views, ran the
project's checks, built the 1.1 layout again from release/1.1 for the idle comparison, and started
``signoff run signoff/gbuffer_writer.toml --record`` at about 07:25. The final DEF was the same file,
byte for byte, as the layout judged in parts before (sha256 9748cd84...).

The project's checks all passed but one: ``check_clock_ports_fails`` failed for another reason,
because its case named capture_data[5] by its 1.1 flop name, which the 2.0 enable changed. Commit
c8faa66 names the 2.0 flop, and the check then refuses the late register (80.5 ps from the mean) on
the same final layout in the working tree. ``make signoff`` therefore ends with the project's
failure flag set, whatever the sign-off command's verdict.

Idle power, from the same run::

   idle_power 1.1: idle power 87.304 mW, macros 58.593 mW (build/power/idle_1.1.txt)
   idle_power 2.0: idle power 15.919 mW, macros 1.547 mW (build/power/idle_2.0.txt)
   check_idle_power PASS: idle 15.919 mW is 18.2% of 87.304 mW (at most 25%)

22 checks of the sign-off command passed before the audit's time-out, goals with them at the end,
and 4 were not applicable (lock, since the clone has no lock beside it; frozen, since 2.0 is a new layout; rebuilt;
antenna). The timing audit (clocks, sdc, constrained and exceptions), which searches from each input
port in turn, started at 07:57 and was still running at its time-out of 240 minutes (patience 4).
222 minutes in, each mode had written 5.43 MB of records, where the complete records of 1.1 were
7.18 MB after 116 to 125 minutes. We read that as 250 to 300 minutes for the whole 2.0 audit, which
left out the 3.75 MB written before the first port (run of aafb965 above). The run ended at 12:00
with::

   SIGNOFF FAIL gbuffer_writer (not signed off): 23 passed; failed: clocks, sdc, constrained,
   exceptions; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

each of the four with "openroad had not finished after 240 minutes", and ``make signoff`` exited 2.
The configuration then got patience 6 (360 minutes).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure
     - pass; 66,136 synthesized logic cells, 18,452 registers
   * - bench, coverage, mutants
     - pass; compressed fill 50%, raw fill 100%; 27 of 30 mutants caught and 18 of 20 in control
       logic; survivors #25, #26, #27, #95 and #102, which the checked bench catches
       (signoff/gbuffer_writer.toml, MUTANTS)
   * - gatesim
     - pass, every bench run on the synthesized and the final netlist
   * - equiv, rtl, crossings
     - pass; rtl proves all but about 40 compare points (u_config.q_addr and q_block bits) and
       checks those over 20,000 random cycles; clock gates proved as enables
   * - placement, macros, grid, routing, lvs, drc
     - pass
   * - power, ir
     - pass; 80.4 mW at the workload (131.8 in 1.1); drop 0.90% on VDD, 0.71% on VDD_DCC, 0.58% on
       VSS (estimates)
   * - corners, parasitics, electrical
     - pass; worst slew 221 ps (limit 320), worst capacitance 12.9 fF (limit 23.0)
   * - slack
     - pass in every mode and corner (54 items): setup +26.1 / +127.5 / +167.1 ps at SS / TT / FF in
       func and dcc_off, hold +21.9 / +15.4 / +10.0 ps; shift setup +9,072 ps at SS
   * - clocks, sdc, constrained, exceptions, goals, record
     - error: the audit ran into its 240-minute time-out

Release 1.1
-----------

Release 1.1 is commit 4fc2484, the 1.0 layout with the functional ECO of runs/eco.rst. We cloned it
into an empty folder and ran ``make signoff`` there with an empty ``build/`` and an empty HOME. That
synthesized the 1.0 and 1.1 netlists, rebuilt the 1.0 layout (its netlist and final DEF matched the
1.0 checksums), derived the patch and proved it, applied the ECO, wrote the GDS and the hand-off
views, ran the project's checks, and then ran ``signoff run signoff/gbuffer_writer.toml --record``
in func, dcc_off and shift at SS, TT and FF. The whole target took 2 h 37 min (9,427 s, the sign-off
command 2 h 23 min of it, from 01:14:22 to 03:37:21) and ended::

   SIGNOFF PASS gbuffer_writer: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults,
   record

``make signoff`` then exited 0, since every project check had passed, the checked bench and its three
mutants among them. The ECO layout of the clean checkout was the same file, byte for byte, as the one
judged in parts at commit 907c768. ``signoff run signoff/gbuffer_writer.toml --only lock`` passes in the
working tree (2 of 2 items).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure
     - pass; 75,363 logic cells, buffers and ties aside (75,944 synthesized cells), 18,440 registers
   * - bench, coverage, mutants
     - pass; 99.52% of lines and 99.42% of branches; 28 of 30 mutants caught and 19 of 20 in control
       logic; survivors #26, #27 and #95, which the checked bench catches (signoff/gbuffer_writer.toml,
       MUTANTS)
   * - gatesim
     - pass, every bench run (test=inject among them) on the synthesized and the final netlist
   * - equiv, rtl, crossings
     - pass; rtl proves all but 38 of 57,205 compare points and checks those 38 (u_config.q_addr and
       q_block bits, two row bits of u_format) over 20,000 random cycles
   * - frozen
     - pass against the 1.0 final DEF; ports, clock tree, placement, pins, pin order and outline kept;
       123 cells added, 67 removed (listed), 0 resized, 0 moved, 391 nets routed again
   * - placement, macros, grid, routing, lvs
     - pass; 0 opens, shorts or rule violations in 86,127 signal nets, 582,996 um of wire
   * - drc
     - pass on 74 of the 368 windows that the command draws; no marker outside the 14 rules that
       stock blocks break
   * - power, ir
     - pass; 131.8 mW at the workload; drop 1.48% on VDD, 1.42% on VDD_DCC, 1.05% on VSS (estimates)
   * - corners, parasitics, electrical
     - pass; worst slew 236 ps at eco_38/A (limit 320), worst capacitance 12.9 fF (limit 23.0)
   * - slack
     - pass in every mode and corner: setup +18.3 / +136.2 / +177.7 ps at SS / TT / FF in func and
       dcc_off, hold +17.2 / +10.6 / +6.0 ps in every mode; shift setup +9,075 ps at SS
   * - clocks, sdc, constrained, exceptions
     - pass; clock skew 25.1 ps, port registers within 12.4 ps of the mean at SS (limit 47.2), clock
       slew 42.4 ps at TT; 116,310 timed endpoints; 7 exceptions, each with its reason
   * - goals
     - pass; die 34,048 um2 (33,400 to 34,200), compressed fill 50% (at least 49.5), raw fill 100%
   * - record
     - 19 figures written to ``runs/signoff.csv``

The timing audit ran with patience 4 (240 minutes). Its script was written at 01:32:15, 18 minutes
into the run, and its log was closed at 03:28:45 in shift, 03:34:11 in dcc_off and 03:37:12 in func,
after 116.4, 121.9 and 125.0 minutes. That is 52% of the time-out. The four checks report 8,574 s
(142.9 minutes), counted from the start of the run.

Release 1.0
-----------

Release 1.0 is commit 3616a13. We cloned it into an empty folder and ran ``make signoff`` there with an
empty ``build/``. That rebuilt the netlist, the layout on the 54% outline (die 225.99 x 150.66 um) and
the hand-off views, ran the project's checks on the final netlist and layout, and then ran
``signoff run signoff/gbuffer_writer.toml --record`` in all three modes (func, dcc_off, shift) at SS,
TT and FF. Its figures were in ``runs/signoff.csv``, which ``--record`` wrote, until the 1.1 release
run replaced them. The whole target took
2 h 44 min (9,849 s, the sign-off command 2 h 35 min of it) and ended::

   SIGNOFF PASS gbuffer_writer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record

``make signoff`` then exited 0, since every project check had passed. The clean checkout has no copy
of the specification's lock beside it, so lock was not applicable there. The same limits file passes
``signoff run signoff/gbuffer_writer.toml --only lock`` in the working tree (2 of 2 items).

.. image:: layout.png
   :width: 600

The layout is the one that runs/outline.rst records in its last row, rebuilt from scratch with the same
result (flow setup +13.4 ps at SS, hold +6.0 ps at FF).

Result of 1.0
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure
     - pass; 75,437 logic cells, buffers and ties aside (76,072 synthesized cells), 18,440 registers
   * - bench, coverage, mutants
     - pass; 99.52% of lines and 99.42% of branches; 28 of 30 mutants caught and 20 of 20 in control
       logic; survivors 26 and 27 (design review, finding F1)
   * - gatesim
     - pass, every bench run on the synthesized and the final netlist
   * - equiv, rtl, crossings
     - pass; rtl proves all but 39 of 57,205 compare points and checks those 39 (u_config.q_addr
       bits) over 20,000 random cycles
   * - placement, macros, grid, routing, lvs
     - pass; 0 opens, shorts or rule violations in 86,066 signal nets, 578,435 um of wire
   * - drc
     - pass on 74 of the 368 windows that the command draws; no marker outside the 14 rules that
       stock blocks break
   * - power, ir
     - pass; 131.8 mW at the workload; drop 1.48% on VDD, 1.42% on VDD_DCC, 1.05% on VSS (estimates)
   * - corners, parasitics, electrical
     - pass; worst slew 232 ps (limit 320), worst capacitance 12.9 fF (limit 23.0)
   * - slack
     - pass in every mode and corner: setup +20.4 / +136.2 / +179.1 ps at SS / TT / FF in func and
       dcc_off, hold +17.1 / +10.6 / +5.9 ps in every mode; shift setup +9,077 ps at SS
       (runs/worst_paths.rst)
   * - clocks, sdc, constrained, exceptions
     - pass; clock skew 25.2 ps, port registers within 12.6 ps of the mean at SS (limit 47.2), clock
       slew 42.3 ps at TT; 116,310 timed endpoints; 7 exceptions, each with its reason
   * - goals
     - pass; die 34,048 um2 (33,400 to 34,200), compressed fill 50% (at least 49.5), raw fill 100%
   * - record
     - 19 figures written to ``runs/signoff.csv``

Timing audit
------------

Four checks (clocks, sdc, constrained and exceptions) read one audit a mode, in which the sign-off
timer searches from each input port in turn, twice, and from each output. In the first whole run, on the trial die, it timed out at 180
minutes in every mode with its second pass under way, while other runs shared the machine. In the
release run nothing else was running once the other checks had ended, about 30 minutes in. Each mode's
audit started 17.5 minutes into the run (its script was written at 17:48:50, the run began at 17:31:18)
and finished its first pass of 904 ports (906 in shift) after about 70 minutes. Its log was closed
128.5 minutes after it started in shift, 137.6 in func and 138.2 in dcc_off, within the 180-minute
time-out (patience 3). The four checks report 9,366 s (156.1 minutes) because they count from the
start of the run. A search from an input took 6 to 14 s there.

The audit thus used 77% of its time-out, so a loaded machine could turn the verdict into a
time-out. From release 1.1 on, patience is 4 and the audit has 240 minutes, of which 138 are 58%.
A whole sign-off run then ends after about 156 minutes on an idle machine, and after at most about
258 minutes (17.5 plus 240) before the audit could time out.

Audit search time on the 54% outline
-------------------------------------

We timed the audit's search again on the routed layout of the 54% outline, before the export port
registers were held under their pins, in scratch OpenROAD sessions
(``openroad -no_splash -no_init -threads 1``) on copies of ``build/flow/final.def`` and of the hand-off
step's ``gbuffer_writer_SS.spef``. That SPEF is the router's own extraction, while the sign-off run
extracts its own. OpenROAD can't read the router's database (schema 0.139 against its 0.129), so each
session read the kit's LEFs and the DEF. It then loaded the design as the audit does: the sign-off
run's SS Liberty list, the SPEF, ``constraints/func.sdc`` with ``::clock_tree_built`` set, propagated
clocks, on-chip variation, recovery, removal and gating checks, and the SPEF a second time. The full
update is the first ``report_worst_slack -max`` after that. Each search is
``sta::find_timing_paths -path_delay min_max -from [get_ports PORT]``, timed with ``clock clicks``.

We ran three variants with the pessimism removal on, each in two sessions, and switched it off at the
end of a session with ``sta::set_crpr_enabled 0``:

- committed constraints, unchanged
- port delays against the clock alone, a scratch copy of the constraints in which every port delay
  takes ``-clock clk`` and keeps its budget, without the reference register
- deepest branch shortened, the committed constraints on a scratch layout in which the 42 sinks of the
  tree's deepest branch hang one buffer higher (below)

.. list-table:: Seconds, session 1 / session 2
   :header-rows: 1

   * - Variant
     - Full update
     - From exp_data[0]
     - From exp_data[300]
     - From bist_start
   * - Committed constraints
     - 220 / 255
     - 12.0 / 14.1
     - 11.5 / 13.8
     - 10.1 / 15.2
   * - Against the clock alone
     - 204 / 268
     - 10.7 / 11.8
     - 12.6 / 12.8
     - 14.0 / 10.3
   * - Deepest branch shortened
     - 155 / 198
     - 9.2 / 13.2
     - 10.5 / 12.6
     - 11.0 / 11.4
   * - Committed constraints, pessimism removal off
     - 5.6 / 6.7
     - 0.5 / 0.5
     - 0.5 / 0.5
     - 0.5 / 0.5
   * - Against the clock alone, pessimism removal off
     - 4.8 (session 2)
     - 0.3
     - 0.3
     - 0.3
   * - Deepest branch shortened, pessimism removal off
     - 6.1 (session 2)
     - 0.5
     - 0.5
     - 0.5

A second search from exp_data[0] in the same session took as long as the first (9.6 to 17.4 s), and a
search to exp_ready took under 0.1 s. With the committed constraints, reading the SDC took a further
210 to 254 s, because the reference register is found by a full update of its own. A session peaked
at 2.8 GiB. The sessions shared the machine with other runs at a load average of 3 to 17, so a figure
of one variant differed by up to half between sessions.

The tree has 491 buffers and 13 clock gates in front of 18,460 sinks (18,440 flops and 20 macro clock
pins). 16,954 sinks sit 7 cells below clk, 1,464 sit 8 below and 42 sit 9 below. The latencies are the
rising edge's arrivals at SS with the derates.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Cells from clk
     - Early latency (ps)
     - Late latency (ps)
   * - Every sink
     - 7 to 9
     - 254.7 to 285.8
     - 301.5 to 327.5
   * - Deepest branch (u_config.record[5], 42 flops)
     - 9
     - 264.6 to 265.3
     - 308.3 to 309.2
   * - Same branch, shortened
     - 8
     - 248.7
     - 293.7
   * - Largest insertion (u_tile.u_bank0.u_macro/wclk)
     - 7
     - 285.8
     - 327.5

The deepest branch runs through six tree buffers, the clock gate u_config.record[5].u_record_gate.u_icg
and six more buffers to its 42 flops. For the shortened layout a scratch odb script moved the 42 sinks
from the five leaf nets onto the branch's first buffer after the gate and wrote a new DEF, so that no
sink is more than 8 cells deep. The six nets that changed had their parasitics removed from a scratch
copy of the SPEF, so they are timed without wires.

Neither the reference register nor the tree's depth sets the search time. With the delays against the
clock alone, and with the deepest branch one level shorter, each search still takes 9 to 15 s, the
same as the committed constraints within the spread between sessions. Switching off the pessimism
removal brings each search to 0.3 to 0.5 s and a full update to 5 to 7 s, against 155 to 268 s with
it, so the time goes into the pessimism removal across the 18,460 clock pins of this flat tree.
Removal can't be switched off for the check, and it is worth 36 ps on this layout (worst setup slack
+19.6 ps with it and -16.4 ps without). The sign-off command was not run in these sessions, which did
not load its audit script or its wrappers of the SDC commands, and only a search from an input port
was timed, not the audit's census as a whole.

Audit search time on the gated layout
-------------------------------------

We timed the search again on the 2.0 final layout and on the 1.1 layout side by side, the same way
as on the 54% outline above: scratch OpenROAD sessions at one thread each, the kit's LEFs and the
final DEF, the router's SPEF of that layout, the sign-off run's SS Liberty list, the tree's own
``constraints/func.sdc`` with ``::clock_tree_built`` set, propagated clocks, on-chip variation,
recovery, removal and gating checks. The full update is the first worst slack after that, and each
search is ``sta::find_timing_paths -path_delay min_max -from [get_ports PORT]``, timed with
``clock milliseconds``. ``sta::path_count`` after the update is the number of arrival records that
the timer holds. The inputs came from the release run of 21e7330 (section Release 2.0): the
2.0 ``final.def`` (sha256 9748cd84..., the same file as in the run of aafb965) and the 1.1 ECO
layout that ``make idle`` rebuilt (sha256 88ff1273..., release 1.1's checksum). Both sessions ran
from 13:05 to 13:23 beside that run's checks, at a load average of 9 to 18 on 15 cores.

.. list-table:: Seconds, with pessimism removal on unless stated
   :header-rows: 1

   * - Session
     - Reading the SDC
     - Full update
     - From exp_data[0]
     - From exp_valid
     - From l2w_ready
     - From bist_start
     - Records
   * - 1.1
     - 253
     - 155
     - 6.3
     - 6.0
     - 6.7
     - 7.0
     - 14.49 M
   * - 2.0
     - 438
     - 362
     - 25.4
     - 25.2
     - 27.3
     - 27.8
     - 36.82 M
   * - 1.1, pessimism removal off
     -
     - 8.0
     - 0.5
     - 0.5
     - 0.9
     - 0.9
     -
   * - 2.0, pessimism removal off
     -
     - 10.7
     - 0.5
     - 0.5
     - 0.5
     - 0.5
     -

Each search takes about four times as long on 2.0, the full update 2.3 times, and the timer holds
2.5 times as many records (3.3 GB at its peak against 2.2 GB). Without the pessimism removal both
layouts search in half a second, as on the 54% outline.

Where the records are
~~~~~~~~~~~~~~~~~~~~~

With the removal on, the timer keeps an arrival for each launching register's clock pin at every
pin, and drops one only where it is earlier than the latest by more than the latest one's largest
possible credit, the late less the early arrival at its own clock pin. We counted the records at
every pin of both layouts (``sta::Vertex_tag_group_index`` and ``sta::report_tag_groups``).

.. list-table:: Records by module of the pin, millions
   :header-rows: 1

   * - Module
     - 1.1
     - 2.0
   * - u_tile
     - 9.53
     - 33.64
   * - u_dcc
     - 3.11
     - 1.28
   * - Others
     - 1.85
     - 1.89
   * - Largest record set at one pin
     - 1,316 (1,214 from slot_cov)
     - 4,374 (4,307 from slot_cov)
   * - Pins holding 2,000 records or more
     - none
     - 13,675, with 33.40 M of the records

The growth is all in the tile assembly, and it comes from the 2,048 coverage registers
(``u_tile.slot_cov``). Their bits reach the allocation and close logic through slot_full, the AND of
each slot's 64 bits, and from there the whole control cone of the tile: open_live, use_hit, the
write and allocate enables of every slot (also the enables of the slots' clock gates, so gating
check endpoints), close_full, the eviction and the open queue. At the widest pin of 2.0
(``u_tile._25133_/Y``) the 1,248 rising late records span 56.2 ps, all of them from coverage
registers. At the widest pin of 1.1 (``u_tile._28584_/C``) the 776 rising late records span 43.1 ps.

The span follows the coverage registers' clock. In 2.0 their clock passes one of 256 inferred gates
(8 flops each) at the end of the tree, and arrives at 364.8 to 378.4 ps late and 312.1 to 324.0 ps
early at SS, where 1.1 had 311.2 to 320.0 and 265.7 to 275.2 ps. The late less early arrival, which
is the width of the window in which the timer keeps a record, grows from about 45 to about 54 ps,
and about a thousand of the 2,048 registers arrive within it at the control cone, against about 300
in 1.1.

Scratch layouts
~~~~~~~~~~~~~~~

Each scratch layout changes one thing in a copy of the 2.0 DEF by an odb script, and its SPEF copy
drops the nets that changed, which are then timed without wires. Same sessions and method,
14:09 to 15:00, at a load average of 5 to 22:

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets without wires
     - Records
     - Full update (s)
     - Search (s)
   * - 2.0 as built
     - 0
     - 36.82 M
     - 362
     - 25.2 to 27.8
   * - 6,875 hold buffers removed
     - 11,108
     - 36.40 M
     - 371
     - 22.6 to 24.9
   * - 20 macro clock gates bypassed
     - 51
     - 36.79 M
     - 344
     - 19.7 to 22.8
   * - 256 coverage gates bypassed
     - 460
     - 4.78 M
     - 100
     - 2.4 to 3.1
   * - The same gates merged into one a slot
     - 384
     - 4.05 M
     - 68
     - 1.9 to 3.0
   * - All 1,860 inferred gates bypassed
     - 2,987
     - 3.77 M
     - 87
     - 2.4 to 3.3
   * - 2.0 as built, the 460 nets of the coverage gates without wires
     - 460
     - 9.62 M
     - 98
     - 5.2 to 5.9

The hold buffers and the macro gates set nothing: with them gone the records and the search stay
where they were. Nor do the enables that ports drive into many gates, since a search from
exp_valid takes as long as one from exp_data[0] or bist_start. The coverage registers set the time. Note that the last row
changes no cell, and only taking the wires off the coverage registers' clock nets already cuts the
records by three quarters. The scratch layouts with gates bypassed or merged therefore don't tell
the number of gates apart from the timing of those registers' clocks. What they show is that the
records fall as soon as the coverage registers' launches no longer bunch within the window, and that
the rest of the gated tree costs little.

The sign-off command was not run in these sessions, which did not load its audit script or its
wrappers of the SDC commands. The audit searches from each input port twice, so its time follows the
search time above.

Registered full flags
~~~~~~~~~~~~~~~~~~~~~

slot_full is now a register of each slot, loaded with the slot's coverage under the same enable
(commit ad42114), so it equals the AND of an open slot's 64 coverage bits in every cycle. The
coverage registers then reach only their own slot's flag and the port coverage register, and the
allocation and close logic starts from 32 flags. On the layout of that RTL, timed the same way at
15:22 at a load average of 7:

.. list-table::
   :header-rows: 1

   * - Layout
     - Reading the SDC (s)
     - Full update (s)
     - Search (s)
     - Records
   * - 1.1
     - 253
     - 155
     - 6.0 to 7.0
     - 14.49 M
   * - 2.0, first layout
     - 438
     - 362
     - 25.2 to 27.8
     - 36.82 M
   * - 2.0, registered full flags
     - 123
     - 71
     - 2.4 to 2.6
     - 4.93 M

A search now takes a tenth of the first 2.0 layout's time and less than half of 1.1's. In the
release run of 51718c3 the audit took 48 to 54 minutes in each mode, against 116 to 125 for 1.1.

Stand-ins
---------

Until the release run, the four audit checks stood in ``signoff/pending`` as the command's limit. The
release run closed them, and their stand-ins still run as project checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Stand-in
     - Result
   * - clocks
     - ``make check_clock_ports``: port registers against the mean clock arrival in every mode and
       corner, clock slew at TT
     - pass: 1,173 port registers within 9.7 / 7.7 / 7.8 ps of the mean at SS / TT / FF (window
       47.2 ps); clock slew 43.3 ps at TT (limit 60 ps). A register clocked 80 ps late is refused.
   * - sdc, constrained, exceptions
     - ``signoff run --early``, which groups the bits of each bus in the audit and times with ideal
       clocks; CI runs it on the placed layout
     - pass on the release layout's final DEF: sdc 29 of 29, constrained 26 of 26, exceptions 3 of 3
       items (``--out build/signoff_early_release``)

Project checks on the final netlist and layout
----------------------------------------------

``make signoff`` ran these before the sign-off command, each with its bad input, which each refused.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through the 8 chains
     - pass, 3,535 shift cycles; a cut scan input in chain 3 is refused
   * - Four-state power cycle, 2,000 cycles off, during an uncompressed workload
     - pass, 3,707 cycles, 3,432 quads, no unknown in 12,411 always-on flops or any output; a
       bypassed clamp is refused
   * - Reset from all-X, with pwr_dcc_req high and low
     - pass, control outputs known after 4 reset cycles; a dropped output reset is refused
   * - BIST on all 12 macros
     - pass, 10,246 cycles; a stuck bit in the address queue's model is refused
   * - SLVT share
     - 5.45% of 84,054 cells (limit 32%); a netlist at 40% is refused
   * - Floorplan of the final layout
     - pass, 53.8% utilisation, 3:2 die, pins, macros, region, 8 chains, layers; a flipped bank is
       refused (CI)
   * - Domains against the UPF
     - pass, 63,875 cells of PD_DCC in the region on VDD_DCC, 133,261 of PD_TOP on VDD with 375 clamps;
       a swapped supply and a bypassed clamp are refused
   * - Clock arrival at the port registers
     - pass (above)
   * - Hand-off constraints against constraints/
     - pass, 9 mode and corner pairs within 1 ps; a write budget 10 ps over is refused
