Runs
====

One row for each run that decided something. Slack is at SS; before layout it is the synthesis
estimate, which counts the buffers that placement will build. Figures that include the SRAM macros
rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, W = 32 (80,479 logic cells)
     - synthesis
     - +5
     - 0
     - not judged
     - not routed
     - not routed
     - 16,218
     - synthesis.rst
   * - First synthesis, W = 16 (71,925 logic cells)
     - synthesis
     - +3
     - 0
     - not judged
     - not routed
     - not routed
     - 15,083
     - synthesis.rst
   * - First synthesis, W = 64 (85,287 logic cells)
     - synthesis
     - +4
     - 0
     - not judged
     - not routed
     - not routed
     - 16,903
     - synthesis.rst
   * - First placement, W = 16 (75,297 logic cells)
     - detailed placement
     - +9.8 (func and dcc_off)
     - 0
     - not judged
     - not routed
     - not routed
     - 35,196 core
     - placement.rst
   * - First routing and sign-off in parts, W = 16
     - GDS
     - +17.3 flow, +23.0 sign-off (SS)
     - 0
     - +6.3 flow, +6.2 sign-off (FF)
     - none (10 to 12 edges at one track over reduced capacity)
     - 0
     - 35,196 core, 51.2% used
     - first_pass.rst
   * - Scan output fix, rebuilt from scan stitching
     - GDS
     - +14.1 (SS, flow)
     - 0
     - +6.6 (FF, flow)
     - none
     - 0
     - 35,196 core
     - first_pass.rst
   * - Macro straps on M6 and M7, M8 at 2.0 um and M9 at 3.0 um, rebuilt from the power grid
     - GDS, whole sign-off
     - +22.2 flow, +29.8 sign-off (SS)
     - 0
     - +7.0 flow, +6.8 sign-off (FF)
     - none (22 edges at one track over reduced capacity)
     - 0 router; drc passes on 77 of 384 windows
     - 35,196 core, 51% used
     - signoff.rst, ir.rst
   * - Hand-off SDC per mode and corner, and domain check, on the macro-strap layout
     - hand-off views
     - +22.2 (SS, router, constraints/ and hand-off alike)
     - 0
     - +7.5 (FF, router)
     - not rerouted
     - not rerun
     - 35,196 core
     - handoff.rst
   * - 54% outline (225.99 x 150.66 um), SRAM hold margin 10 ps, ECC_INJECT fix; sign-off in parts
       (every check but the bench group and the audit)
     - GDS
     - +19.0 flow, +24.2 sign-off (SS)
     - 0
     - +6.9 flow, +6.6 sign-off (FF)
     - none (27 edges at one track over reduced capacity)
     - 0 router; drc passes on 74 of 368 windows
     - 33,239 core, 53.7% used
     - outline.rst
   * - Release 1.0 (commit 3616a13): export port registers held under their pins, ``make signoff``
       from a clean checkout; SIGNOFF PASS
     - GDS, whole sign-off
     - +13.4 flow, +20.4 sign-off (SS)
     - 0
     - +6.0 flow, +5.9 sign-off (FF)
     - none (22 edges at one track over reduced capacity)
     - 0 router; drc passes on 74 of 368 windows
     - 33,239 core, 53.8% used
     - signoff.rst, worst_paths.rst, ir.rst, outline.rst
   * - First functional ECO of the 1.0 layout (commit 4edf3a2), sign-off in parts (frozen, structure,
       routing, slack, electrical, equiv)
     - ECO, GDS
     - +13.5 flow before routing the patch, -729.7 sign-off (SS)
     - -11,270 sign-off
     - -28.6 flow before routing the patch, +5.9 sign-off (FF)
     - not judged
     - 0 router
     - 33,239 core
     - eco.rst
   * - ECO with placement between drivers and loads and repair rounds (commit 907c768, domains fixed),
       sign-off in parts
     - ECO, GDS
     - +0.1 flow, +18.3 sign-off (SS)
     - 0
     - +6.0 flow, +6.0 sign-off (FF)
     - not judged
     - 0 router, sign-off routing clean
     - 33,239 core
     - eco.rst
   * - Release 1.1 (commit 4fc2484): functional ECO of the 1.0 layout, ``make signoff`` from a clean
       checkout; SIGNOFF PASS, frozen against 1.0
     - ECO, GDS, whole sign-off
     - +0.1 flow, +18.3 sign-off (SS)
     - 0
     - +6.0 flow, +6.0 sign-off (FF)
     - not judged
     - 0 router; drc passes on 74 of 368 windows
     - 33,239 core, 53.8% used
     - signoff.rst, eco.rst
   * - Release 2.0 synthesis with clock gating (RTL commit 1143f86): 1,842 inferred gates, 92.1% of
       the registers and all 20 macro clock pins gated
     - synthesis
     - +11 (estimate)
     - 0
     - not judged
     - not routed
     - not routed
     - 14,646
     - layout_2.0.rst
   * - Release 2.0 layout on the gated netlist, hold ECO to 8 ps (commit d380954); sign-off slack,
       electrical and power checks
     - GDS
     - +17.5 flow, +26.1 sign-off (SS)
     - 0
     - +10.3 flow, +10.0 sign-off (FF)
     - 24 edges at the bank pins after repair
     - 0 router
     - 31,523 core, 54.7% used
     - layout_2.0.rst, power_idle.rst
   * - Release 2.0 release run of aafb965 on the first 2.0 layout; 22 sign-off checks passed, the
       timing audit at 23 s a port and stopped after 57 minutes, 7 hours projected
     - GDS, sign-off but the audit
     - +17.5 flow, +26.1 sign-off (SS)
     - 0
     - +10.3 flow, +10.0 sign-off (FF)
     - 24 edges at the bank pins after repair
     - 0 router
     - 31,523 core, 54.7% used
     - signoff.rst
   * - Release 2.0 with registered slot full flags (RTL commit ad42114), release run of 51718c3
     - GDS, whole sign-off
     - +11.6 flow, +16.5 sign-off (SS)
     - 0
     - +10.1 flow, +9.8 sign-off (FF)
     - 23 edges after repair
     - 0 router
     - 31,725 core, 54.4% used
     - signoff.rst, layout_2.0.rst
   * - Release 2.1 flow runs A to E on the 2.0 placement and tree: the ECO on sign-off's extraction,
       the hold cells, the chains stitched by clock, margins by class (6,332 to 1,517 hold buffers)
     - GDS
     - +19.5 flow on sign-off's extraction (run E)
     - 0
     - +6.0 flow on sign-off's extraction (FF)
     - 26 edges after repair (run E)
     - 0 router
     - 16,930 design area, 53.2% used
     - layout_2.1.rst
   * - Release 2.1, release run of c30c6da with the lock compared
     - GDS, whole sign-off
     - +20.1 sign-off (SS)
     - 0
     - +5.4 sign-off (FF)
     - 26 edges after repair
     - 0 router
     - 31,808 core, 53.2% used
     - signoff.rst, layout_2.1.rst
   * - Release 2.2 hand-off views on the 2.1 release layout (c30c6da): SPEF and views from sign-off's
       extraction, PD_TOP reference registers, shift constants off the clock gates
     - hand-off views
     - +20.40 hand-off files in OpenROAD, +20.06 sign-off (SS)
     - 0
     - +5.20 hand-off files, +5.44 sign-off (FF)
     - not rerouted
     - not rerun
     - 31,808 core, 53.2% used
     - handoff.rst
   * - Release 2.2 flow runs A to U on the 2.0 placement: port register clocks planned, one hold
       cell on each port input, +25 ps of setup through hold repair (1,517 to 643 hold buffers)
     - GDS
     - +28.4 flow on sign-off's extraction (run U)
     - 0
     - +3.8 flow on sign-off's extraction (FF)
     - 21 edges after repair (run U)
     - 0 router
     - 16,910 design area, 53.16% used
     - layout_2.2.rst
   * - Release 2.2, release run of 70e63e3 with the lock compared
     - GDS, whole sign-off
     - +29.4 sign-off (SS)
     - 0
     - +3.9 sign-off (FF)
     - 21 edges after repair
     - 0 router
     - 31,808 core, 53.16% used
     - signoff.rst, layout_2.2.rst
   * - Release 2.3 flow runs A to K on the 2.3 RTL: order check at the listing, setup aimed at +25 ps
       at the clock tree stage, the largest 3:2 die within the limit, later leaf clocks for late
       captures, SDFHx4 capture registers for short inputs
     - GDS
     - +27.9 flow on sign-off's extraction (run K)
     - 0
     - +3.6 flow on sign-off's extraction (FF)
     - 39 edges after repair (run K)
     - 0 router
     - 17,980 design area, 54.09% used
     - layout_2.3.rst
   * - Release 2.3, release run of 546f6df with the lock compared
     - GDS, whole sign-off
     - +28.6 sign-off (SS)
     - 0
     - +3.6 sign-off (FF)
     - 39 edges after repair
     - 0 router
     - 33,239 core, 54.09% used
     - signoff.rst, layout_2.3.rst
