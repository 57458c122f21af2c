First synthesis at full size
============================

We synthesized the whole RTL for the first time, at the planned encoder width W = 32 and, since
that count came out far from the planned 50,000, also at W = 16 and W = 64. Each run is
``make synth`` (at the other widths with ``ENCODER_BYTES`` and ``SYNTH_DIR`` set), flat, with the
functional constraints (943 ps, port budgets from the mean clock arrival), SS Liberty in RVT, LVT
and SLVT, and every register kept by name. Cells are counted by ``scripts/cell_counts.py``, which
counts as the sign-off size check does: buffers and ties aside, inverters included, macros apart.
On the W = 32 netlist the size check itself gives the same figure (``logic_cells=80479``).

What was run
------------

* ``make synth`` at W = 16, 32 and 64, on the RTL as committed with the DCC domain
  (block encoder, metadata update and Hsiao SEC-DED).
* ``make equivalence`` on the W = 32 netlist and on the flow's placed, scan-stitched netlist made from
  it: both equivalent to the RTL (exit 0), with ``scan_en`` held at 0 and 4 cycles of ``rst_n`` and
  ``por_n`` low. The first attempt named no reset and ended with no answer, because without a reset
  the netlist may start in states that the RTL never reaches.
* ``signoff run --early`` on the W = 32 netlist and, in a scratch copy, on the flow's first placed
  layout: sdc, constrained and exceptions pass in all three modes.

From the W = 32 reports::

   Note: [FLOW-040] 80773 cells, 19163 of them registers, area 16218.2; the clock of 943 ps is
         met with 5 ps to spare, by an estimate of the layout
   PASS  size         cells: 80479 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          29 of 29 items passed

.. list-table:: Equivalence with the RTL, W = 32
   :header-rows: 1

   * - Job
     - Synthesized netlist
     - Placed netlist
   * - No reset named
     - no answer (exit 2) after 20 minutes
     - not equal (exit 1), 17,600 points differ
   * - 4 cycles of reset
     - equal (exit 0), about 2 minutes
     - equal (exit 0), about 2 minutes

The first row ran on an earlier build of the RTL, while the DCC domain was still being written.

Counts
------

.. list-table:: Logic cells by unit
   :header-rows: 1

   * - Unit
     - W = 16
     - W = 32
     - W = 64
   * - Intake (u_intake)
     - 2,229
     - 2,233
     - 2,228
   * - Packet control (u_config)
     - 4,516
     - 4,436
     - 4,460
   * - Format encode (u_format)
     - 7,838
     - 7,621
     - 7,699
   * - Tile assembly (u_tile, with bank collars)
     - 25,155
     - 24,925
     - 24,966
   * - DCC encoder (u_dcc.u_encoder)
     - 21,175
     - 30,351
     - 34,303
   * - Metadata update (u_dcc.u_metadata and its RAM wrappers)
     - 2,974
     - 3,029
     - 3,011
   * - Burst writer (u_burst)
     - 6,484
     - 6,264
     - 6,572
   * - BIST controller (u_bist)
     - 160
     - 157
     - 155
   * - Sequencer, clamps and top (u_sequencer, u_dcc_clock_gate, u_dcc, top)
     - 1,394
     - 1,463
     - 1,893
   * - **Total logic cells**
     - **71,925**
     - **80,479**
     - **85,287**
   * - Registers
     - 18,126
     - 19,163
     - 20,078
   * - Cell area (um2)
     - 15,083
     - 16,218
     - 16,903

The BIST collars sit inside the RAM wrappers, so they are counted with the unit that owns each
wrapper. Inverters are 18,845 of the 80,479 cells at W = 32. The SLVT share is 5.7%, 7.1% and
8.1%, well under the limit of 32%.

The width nearest 50,000 is W = 16, at 71,925 cells, and no width comes near the planned total.
The two units over their plan are the DCC encoder (21,000 to 34,000 cells against 14,000) and the
tile assembly (25,000 against 10,500). At W = 16 the compressed fill runs at half rate, which the
specification accepts. All three counts lie inside the size limit of 150,000.

Slack at SS
-----------

.. list-table::
   :header-rows: 1

   * - W
     - Layout estimate
     - Ideal clock, no repair
     - Worst path (ideal clock)
   * - 16
     - +3 ps
     - -249 ps
     - u_dcc.u_encoder packing stage
   * - 32
     - +5 ps
     - -281 ps
     - u_dcc.u_encoder ``pack1_pair_shift`` to ``pack2_data``
   * - 64
     - +4 ps
     - -321 ps
     - u_dcc.u_encoder packing stage

The layout estimate counts the buffers that placement will build on wide nets. The second column
times the netlist as written, so nets such as ``pack1_pair_shift[2]`` (147 loads) and the bank write
masks (one gate drives 32 macro pins) are unbuffered there. An earlier synthesis, taken while the
encoder was still being written, was estimated 40 ps short on its packing stage; the committed
encoder meets the estimate.

Open points
-----------

* The choice of W is open. The count rule gives W = 16.
* Hold is not judged here. Every export input lands directly in a flop, so at 0 ps minimum input
  delay each of those inputs misses hold by about 20 ps until the flow repairs it.
* The macros have only a typical view, so every slack that includes them is an estimate.
* The equivalence proofs hold ``scan_en`` at 0, so the scan chains themselves are not compared.
