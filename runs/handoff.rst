Hand-off constraints and domains
================================

We wrote the hand-off SDC and ran the new domain check on the layout of runs/signoff.rst (die
232.47 x 154.98 um) with its hand-off SPEF, since the layout on the new outline was being rebuilt.

Hand-off SDC
------------

constraints/ports.sdc takes the port delays' reference from the sign-off command's helper, which
returns ``-clock clk -reference_pin PIN`` for the register clock pin nearest the mean clock arrival.
The timer's ``write_sdc`` keeps that pin, so the written file stands alone, with its delays as
numbers against clk counted from that pin. Plain delays from the clk pin could not replace it: the mean is 282.5 ps at SS and 172.6 ps at FF,
and a reference pin also earns common clock path credit against each port register (15.5 ps on the
bist_done hold path at TT with the helper's register, 10.1 ps with another one near the mean).

Our first file was written once, at SS, and timed at all three corners. At TT and FF the helper picks
another register, and the ports no longer agreed:

.. code-block:: text

   func TT setup: constraints +152.9 ps, hand-off +149.3 ps, difference -3.6 ps
   FAIL func TT: port bist_done hold slack +93.9 ps against +102.9 ps
   FAIL func TT: 1810 differences over 1.0 ps

A register chosen across all three corners at once did no better (up to 7.8 ps at TT and 16.6 ps at
FF). The hand-off now holds one file per mode and corner, each written in a session with that corner's
libraries and SPEF.

.. list-table::
   :header-rows: 1

   * - Hand-off file
     - Worst setup difference (TT, FF)
     - Largest port difference (TT, FF)
     - Ports over 1 ps
   * - One file, reference register from SS
     - -3.62, -3.46 ps
     - 9.04, 18.51 ps
     - 1,809 and 927 of 1,810 slacks
   * - One file per corner
     - 0.00, 0.00 ps
     - 0.00, 0.00 ps
     - none, in all 9 pairs of mode and corner

With one file per corner, ``make check_handoff_sdc`` agrees exactly in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, constraints / hand-off
     - Hold, constraints / hand-off
   * - func, dcc_off
     - SS
     - +22.244 / +22.244 ps
     - +19.024 / +19.024 ps
   * - func, dcc_off
     - TT
     - +152.938 / +152.938 ps
     - +13.385 / +13.385 ps
   * - func, dcc_off
     - FF
     - +189.876 / +189.876 ps
     - +7.528 / +7.528 ps
   * - shift
     - SS
     - +9,048.835 / +9,048.835 ps
     - +19.024 / +19.024 ps
   * - shift
     - TT
     - +9,183.984 / +9,183.984 ps
     - +13.385 / +13.385 ps
   * - shift
     - FF
     - +9,252.786 / +9,252.786 ps
     - +7.528 / +7.528 ps

Each pair also agrees on the slack through every timed port (905, and 907 in shift).
``make check_handoff_sdc_fails`` refuses a copy of func_SS.sdc with the write port's output budget
raised from 425 to 435 ps, although its worst slacks are unchanged, and a file that sources the
helper:

.. code-block:: text

   FAIL func SS: port l2w_addr[0] setup slack +268.5 ps against +278.5 ps
   FAIL func SS: 318 differences over 1.0 ps
   FAIL constraints/ports.sdc sources another file: source /opt/signoff/sdc.tcl

The 9 writes and 18 timing sessions took 2 min 16 s in all on 4 threads, under 1 GB each.

Domains
-------

``make check_domains`` passes on the same layout:

.. code-block:: text

   UPF PD_DCC on VDD_DCC holds u_dcc, PD_TOP on VDD holds the rest and 17 clamps
   ok   66002 cells of PD_DCC, 2 macros among them, in the region and on VDD_DCC; 140107 cells of PD_TOP, 376 clamps among them, outside it and on VDD
   ok   every signal out of PD_DCC passes a clamp

Its first run failed on the 143 clock buffers in the region (``clkbuf_leaf_12__0003_`` and others), which the flow
places in the region on VDD_DCC while the check had taken only repair buffers, taps and fillers into
the domain. Flow-added cells without hierarchy now take the domain of the region's group. The 11
cells of the top module (``_123_``) stay in PD_TOP. ``make check_domains_fails`` refuses all three
faults of its case:

.. code-block:: text

   FAIL u_dcc._175_ of PD_DCC has VDD on VDD, not VDD_DCC
   FAIL u_intake._2792_ of PD_TOP has VDD on VDD_DCC, not VDD
   FAIL _2796_ from u_dcc._175_ of PD_DCC reaches u_config._5711_ of PD_TOP without a clamp

Not run
-------

Neither check has run on the new outline, whose layout did not exist yet, and ``make handoff`` has not
rebuilt build/handoff with the resolved files. The Liberty views are still written from the func
constraints only.

Release 2.2 hand-off views
--------------------------

We built and measured the 2.2 hand-off method on the final layout of the 2.1 release run (commit
c30c6da), copied from that run's build without rebuilding the layout. The figures of the
subsections below come from that layout, except the last, On the 2.2 release layout, which gives
those of the 2.2 release run (commit 70e63e3).

SPEF and timing views
~~~~~~~~~~~~~~~~~~~~~

Each corner's SPEF is now the flow's sign-off-style extraction of the final layout (flow/extract.tcl,
which reads the DEF in OpenROAD, sets the vias' resistance and takes the first model of the rules). The
kit has one set of rules, so the three files are copies under the corner names. They hold 91.3 pF, as
sign-off's own extraction does, where the router's held 101.0 pF. Each corner's Liberty view is
written from its SPEF in a session of its own. On these SPEFs ``make check_clock_ports`` reads the
same means as sign-off (307.4, 230.4 and 186.2 ps at SS, TT and FF) and a farthest port register of
42.4, 31.1 and 24.6 ps from the mean, against sign-off's 42.4, 31.2 and 24.7 ps (41.7, 30.6 and
24.1 ps on the router's SPEF).

Reference registers
~~~~~~~~~~~~~~~~~~~

The constraints count port delays from the register nearest the mean clock arrival. On the new SPEF
the router's timer picks ``u_tile.slot_cov[975]`` at SS, behind one of the tile's inferred gates, and
registers of ``u_dcc`` at TT and FF. flow/handoff_sdc.tcl now moves every delay onto a register that
no gate and no mode can stop:

* The candidates are the register clock pins that clk reaches through buffers and inverters alone,
  outside ``u_dcc`` and the VDD_DCC region.
* Of these, the register whose clock path shares the most nets with the mean register's is taken,
  and the one nearest the mean among those.
* Each delay is offset by the two registers' arrivals at the corner. An input delay counts from the
  reference's late arrival for -max and its early arrival for -min. An output delay is timed against
  the reference as the capturing clock, which is the early arrival for -max and the late for -min.
* An output path earns common path credit against the reference. A launch register on the mean
  register's own gated branch shares more of its path with the mean register than with the new
  reference, so its port's output delays take up the difference. The script computes each credit
  from the tree and stops if the one against the mean register differs from the timer's own.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register (router's timer)
     - Hand-off reference
     - Offset, early / late
   * - SS
     - ``u_tile.slot_cov[975]$_DFFE_PP_/CLK``
     - ``u_tile.port_cov[18]$_DFF_P_/CLK`` (7 of 8 clock nets shared)
     - -3.88 / -4.95 ps
   * - TT
     - ``u_dcc.u_encoder.queue[446]$_DFFE_PP_/CLK``
     - ``u_tile.port_cov[6]$_DFF_P_/CLK`` (3 of 8)
     - +1.48 / -1.46 ps
   * - FF
     - ``u_dcc.u_encoder.line_data[297]$_DFFE_PP_/CLK``
     - ``u_tile.port_cov[49]$_DFF_P_/CLK`` (3 of 8)
     - +1.32 / -1.32 ps

The same register is taken in func, dcc_off and shift at each corner. At TT and FF the DCC
register's path leaves the PD_TOP tree at the DCC domain's gate, so only scan_out[6] and
scan_out[7], whose chains end in PD_DCC, take a credit correction in shift (10.10 ps at TT, 7.55 ps
at FF).

Our first rule took the ungated PD_TOP register nearest the mean, with every delay offset late for
-max and early for -min. ``make check_handoff_sdc`` then agreed on the worst slacks and every input,
but not on the outputs:

.. code-block:: text

   FAIL func SS: 684 differences over 1.0 ps
   FAIL shift FF: port bist_done setup slack +9388.2 ps against +9385.5 ps
   FAIL shift FF: 689 differences over 1.0 ps

At SS the register nearest the mean (``u_sequencer.reset_count[0]``) shares more of the tree with
the output launch registers than ``u_tile.slot_cov[975]`` does, so 333 outputs read 5.5 ps more
slack from common path credit, and err_partial_overwrite 36.0 ps more. At TT and FF the outputs were
off by 2.9 and 2.6 ps, the gap between the early and late offsets, because the output delays had
taken the wrong arrival. With both fixed, shift at TT and FF still differed by 10.1 and 7.5 ps on
scan_out[6] and scan_out[7], which the credit correction removed.

``make check_handoff_sdc`` now passes in all 9 pairs, over 905 timed ports in func and dcc_off and
907 in shift, with every worst slack and port within 0.002 ps. It also refuses a hand-off file whose
reference pin is clocked through anything but buffers and inverters, which covers every register of
PD_DCC. ``make check_handoff_sdc_fails`` refuses a copy of func_SS.sdc that counts from a BIST
address flop, beside its earlier two cases. The 2.1 release run's SS and FF files are refused the
same way (the second line below):

.. code-block:: text

   FAIL .../cases/func_SS_gated_reference.sdc: reference pin u_bist.bist_addr[0]$_SDFFE_PP0P_/CLK is clocked through clock gate u_bist.clockgate$_3
   FAIL .../build/handoff/sdc/func_SS.sdc: reference pin u_dcc.u_encoder.line_data[900]$_DFFE_PP_/CLK is clocked through clock gate u_dcc.u_encoder.clockgate$_481

Shift
~~~~~

In OpenROAD's timer the 2.1 shift files leave 17,640 of the 18,524 registers without a clock at
SS, and read setup +9,099.2 ps and hold +21.7 ps on sign-off's extraction where sign-off reads
+9,032.1 and +19.8 ps. The kit's ICG has an unconditional arc from CLK to GCLK, which carries the
rising edge, and a falling arc with the condition ``ENA + !ENA * SE``. OpenSTA disables an
unconditional arc whenever another arc between the same pins has a condition that evaluates to 1,
which SE held at 1 makes it do, so only the falling edge passes a gate. Sign-off times shift
correctly because it reads the kit's sequential libraries with that condition removed. The router's
timer keeps the arc, so ``check_handoff_sdc`` never showed the fault.

The shift files now hold scan_en and test_mode at 1 on the 18,487 pins that they drive (the 18,484
scan flop SE pins, the clamp enable and the two scan_out gates), but not on the 1,924 clock gate test
enables or the OR gate that feeds the test enable of the 33 RTL gates, and they disable timing from
the two ports. Those SE pins are then unknown to the timer, which keeps both arcs, and every register
is clocked. The scan flops still take SI, so shift times as sign-off does. The files grow from 0.38
to 1.74 MB. constraints/shift.sdc is unchanged, since sign-off times it correctly.

``make check_handoff_clocks`` reads the hand-off netlist and each hand-off file in OpenROAD and counts
the registers that no rising clock edge reaches. It finds 0 of 18,524 in every mode and corner.
``make check_handoff_clocks_fails`` puts the test ports' constants back on the ports of shift_SS.sdc,
as 2.1 wrote them, and is refused with the same count as the 2.1 file itself:

.. code-block:: text

   FAIL shift SS: 17640 registers without a clock with .../shift_SS_port_constants.sdc, first spare_4_2_flop_0/CLK

Timing against sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff_timing`` times each hand-off file in OpenROAD on the hand-off netlist and its corner's
SPEF, beside the worst slacks of the 2.1 release run's sign-off (the sta.tsv of each mode and corner
in the folder that ``SIGNOFF_TIMING`` names). Before is the 2.1 hand-off on the router's SPEF, as the 2.1 release run's
``check_handoff_sdc`` read it in the router's timer.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before / hand-off / sign-off
     - Hold before / hand-off / sign-off
     - Hand-off less sign-off, setup / hold
   * - func and dcc_off, SS
     - +6.39 / +20.40 / +20.06 ps
     - +19.89 / +19.81 / +19.81 ps
     - +0.34 / 0.00 ps
   * - func and dcc_off, TT
     - +115.46 / +115.23 / +117.03 ps
     - +12.46 / +12.43 / +12.43 ps
     - -1.80 / 0.00 ps
   * - func and dcc_off, FF
     - +151.64 / +152.07 / +152.30 ps
     - +6.11 / +5.20 / +5.44 ps
     - -0.23 / -0.24 ps
   * - shift, SS
     - +9,018.39 / +9,032.40 / +9,032.06 ps
     - +19.89 / +19.81 / +19.81 ps
     - +0.34 / 0.00 ps
   * - shift, TT
     - +9,169.32 / +9,174.33 / +9,176.13 ps
     - +12.46 / +12.43 / +12.43 ps
     - -1.80 / 0.00 ps
   * - shift, FF
     - +9,245.45 / +9,250.10 / +9,250.33 ps
     - +6.11 / +5.20 / +5.44 ps
     - -0.23 / -0.24 ps

Each worst path has the same start and end as sign-off's. For setup that is l2w_ready into the burst
writer's FIFO count at SS and in shift, and exp_valid into ``u_intake.clockgate$_5`` at TT and FF in
func and dcc_off. For hold at FF it is scan_in[3] into a scan flop of the tile. The setup paths and
the FF hold path are port paths. What differs is the register that port delays count from. The
router's timer and sign-off each pick the register nearest the mean, and among registers within
hundredths of a picosecond of it they pick different ones, whose early and late arrivals spread
differently. In OpenROAD, on the hand-off views:

.. list-table::
   :header-rows: 1

   * - Corner
     - Router's pick, early / late
     - Sign-off's pick, early / late
     - Difference seen
   * - SS
     - ``u_tile.slot_cov[975]``, 282.24 / 332.65 ps
     - ``u_burst.fifo_data[0][34]``, 281.84 / 333.00 ps
     - late -0.34 ps, setup +0.34 ps
   * - TT
     - ``u_dcc.u_encoder.queue[446]``, 210.71 / 250.16 ps
     - ``u_config.stage_data[508]``, 212.49 / 248.39 ps
     - late +1.77 ps, setup -1.80 ps
   * - FF
     - ``u_dcc.u_encoder.line_data[297]``, 170.75 / 201.67 ps
     - ``u_dcc.u_encoder.emit_addr[17]``, 170.99 / 201.43 ps
     - late +0.25 and early -0.24 ps, setup -0.23 and hold -0.24 ps

The TT pair sits at the same midpoint in sign-off's own sinks (230.434 against 230.439 ps), but the
DCC register's path through two gates spreads 3.5 ps wider, so its late arrival is 1.8 ps later. The
2.1 files also counted from the router's pick, so the difference comes from the constraints as each
timer reads them, not from the hand-off method.
Only TT setup misses 1 ps. The router's timer on the same files reads setup +19.66, +115.21 and
+152.05 ps and hold +19.82, +12.44 and +5.24 ps at SS, TT and FF.

The targets took, with the router on 4 threads and OpenROAD on 2: the three SPEFs and Liberty
views and the 9 hand-off files 71 s, ``check_handoff_sdc`` 72 s, ``check_handoff_sdc_fails`` 12 s,
``check_handoff_clocks`` 266 s, ``check_handoff_clocks_fails`` 28 s, ``check_clock_ports`` with its
failing case 54 s and ``handoff_timing`` 778 s.

Not checked
~~~~~~~~~~~

* The Liberty views were written from the new SPEF but not compared with sign-off or with a
  chip-level session.
* OpenROAD leaves 700 drivers without parasitics, all outputs that drive nothing (spare cells and
  unused collar outputs), which the extraction writes no net for.
* The failing case of ``check_handoff_clocks`` runs at SS only.
* TT setup on the hand-off files reads 1.80 ps below sign-off, for the reason above.

On the 2.2 release layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The 2.2 release run (``make signoff`` from a clean clone of 70e63e3, SIGNOFF PASS) wrote the hand-off
views by this method. Its reference registers, all on ungated PD_TOP branches of the tree, are
``u_tile.close_hold_targets[0]`` at SS, ``u_tile.slot_held[30]`` at TT and ``u_tile.port_cov[3]`` at
FF, the same in every mode, with input delay offsets of -1.86 / -1.57, -0.14 / +0.06 and
+1.15 / -1.15 ps (-max / -min). ``make check_handoff_sdc`` passed in all 9 pairs and its three
failing cases were refused, and ``make check_handoff_clocks`` found no register without a clock in
any mode and corner, with its failing case refused at 17,640.

After the run, ``make handoff_timing`` timed each hand-off file with the hand-off netlist on its
SPEF in OpenROAD, beside the run's sign-off rows:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, hand-off / sign-off
     - Hold, hand-off / sign-off
   * - func, dcc_off
     - SS
     - +29.45 / +29.45 ps
     - +14.57 / +14.57 ps
   * - func, dcc_off
     - TT
     - +119.72 / +120.00 ps
     - +9.18 / +9.18 ps
   * - func, dcc_off
     - FF
     - +158.84 / +158.88 ps
     - +3.90 / +3.90 ps
   * - shift
     - SS
     - +9,086.45 / +9,086.45 ps
     - +14.57 / +14.57 ps
   * - shift
     - TT
     - +9,217.34 / +9,217.62 ps
     - +9.18 / +9.18 ps
   * - shift
     - FF
     - +9,278.81 / +9,278.85 ps
     - +3.90 / +3.90 ps

Every worst slack lies within 0.28 ps of sign-off's, on the same start and end points. The largest
difference, TT setup on exp_valid into the enable of ``u_intake.clockgate$_34``, is 0.28 ps, inside
the 1 ps of the target.


Release 2.3 hand-off views
--------------------------

The 2.3 hand-off views come from the final layout of the 2.3 release run (commit 546f6df), with the
method of 2.2. ``make handoff_timing``, which the release run does not call, was run afterwards on
that run's build and times the hand-off netlist, SPEF and SDC of each mode and corner in OpenROAD.
Every worst slack lies within 0.93 ps of sign-off's, inside the 1 ps of the target:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, hand-off / sign-off
     - Hold, hand-off / sign-off
   * - func, dcc_off
     - SS
     - +28.61 / +28.60 ps
     - +13.84 / +13.84 ps
   * - func, dcc_off
     - TT
     - +125.23 / +124.86 ps
     - +9.35 / +9.35 ps
   * - func, dcc_off
     - FF
     - +163.02 / +163.96 ps
     - +2.98 / +3.64 ps
   * - shift
     - SS
     - +9,085.61 / +9,085.60 ps
     - +13.84 / +13.84 ps
   * - shift
     - TT
     - +9,243.17 / +9,242.81 ps
     - +9.35 / +9.35 ps
   * - shift
     - FF
     - +9,299.42 / +9,300.35 ps
     - +2.98 / +3.64 ps

The hand-off files read the same start and end points as sign-off in every row but hold at FF, where
their worst is the input ``exp_pixel_mask[2]`` into ``u_intake.capture_mask[2]`` (+2.98 ps) and
sign-off's the register path ``u_intake.capture_data[30]`` to ``entry1[30]`` (+3.64 ps). The
difference on setup at FF, exp_valid into ``u_intake.clockgate$_65``, is the reference's offset
(-0.93 ps); we did not trace it further. ``make check_handoff_sdc`` and ``make check_handoff_clocks``
passed in the release run, and ``make check_handoff_upf`` holds the hand-off UPF (23,039 of 76,969
instances in PD_DCC, 374 isolation cells) to the hand-off netlist.
