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
