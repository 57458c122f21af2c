Static IR drop on the routed layout
===================================

The sign-off ir check ran on the rebuilt layout (``build/signoff_pass2``) at the workload's power, with
the macros at the specification's figures. Its VDD voltage file was drawn with ``scripts/ir_map.py``
before the session ended; VDD_DCC had not been solved yet, so its map is still to come.

.. image:: ir_vdd.png
   :width: 580

The worst VDD node reads 24.31 mV below 0.7 V, 3.47%, against the specification's 2.4%. It is the supply
pin of the burst address queue (``u_burst.u_addr_queue.u_macro``), followed by the pins of tile banks
3, 4 and 2 at 2.8 to 2.9%. The logic between the banks reads 2 to 2.3%, and the rest of the default
domain stays under 2%. The drop is concentrated where each macro's power lands on the grid, so the
fix is a macro grid over the banks and the queues, with straps that reach every supply pin, rather
than a denser grid overall. The placement estimate (1.07%) missed this because it spread the macro
power over the rows.

This figure is the worst node of the voltage file, macro pins included. The check's own figure was
not printed before the session ended, and the macro power rests on the typical-only views, so both
are estimates.
