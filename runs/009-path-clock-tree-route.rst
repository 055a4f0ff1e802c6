009: Clock tree, routing and views of dpd_path
==============================================

The partition now runs from placement to GDS: ``make path-route`` builds the
clock tree (``4_cts``), routes globally (``5_1_grt``), routes in detail, fills
the rows and streams ``6_final.gds``, and ``make path-views`` writes the
abstract and the three timing views. From an empty build folder the whole
chain, synthesis included, took under a minute on 8 threads.

Clock tree
----------

The tree is built through the 72 clock gates, with leaf clusters of at most
8 sinks within 100 um and a skew bound of 0.15 ns. On the first netlist,
clusters of 60 um gave 882 buffers and 100 um gave 642, with the same latency.
The tree has 7 levels, and every clock net drives at most 8 pins. On the final
netlist:

.. code-block:: text

   [INFO CTS-0018]     Created 590 clock buffers.
   [INFO CTS-0901]  Latency 1128.6 - 1349.8 ps, skew 221.3 ps, largest slew at a register 100.4 ps, wire 63032 um

Each SRAM is clocked ahead of its own read-data registers at both corners, so
the read path gains from the tree (``4_cts_sram_clock.rpt``):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Corner
     - SRAM clock (ns)
     - Read-data registers (ns)
   * - ``g_tap[0]``
     - slow
     - 1.189
     - 1.377 to 1.385
   * - ``g_tap[0]``
     - fast
     - 0.528
     - 0.605 to 0.613
   * - ``g_tap[1]``
     - slow
     - 1.185
     - 1.380 to 1.388
   * - ``g_tap[1]``
     - fast
     - 0.517
     - 0.598 to 0.608

The check that stops the flow on a late SRAM clock failed as it must when
three delay cells were put in front of one SRAM clock pin
(``make path-cts-selftest``: SRAM clock 2.957 ns against registers from
1.377 ns). The GDS stream failed as it must without the SRAM layout
(``make path-stream-selftest``).

Hold into the SRAMs
-------------------

With a hold margin of 0.1 ns everywhere, the routed layout met hold at every
SRAM input in the flow, but the second sign-off run (run 010) timed the
tightest one, ``u_memory.g_tap[0].write_data[39]`` to ``A_DIN[39]``, at
+0.017 ns at the fast corner:

.. code-block:: text

   0.3982    0.9092   library hold time
                      ...
                      0.0168   slack (MET)

The SRAM hold time is about 0.4 ns at the fast corner, and the inputs lose
about 80 ps from the global-route estimate to extraction at minimum RC. Hold
repair after the tree and after global routing now counts 0.15 ns of
uncertainty at the SRAM clock pins in place of the SDC's 0.05 ns, and lifts it
again for the reports.

Global route
------------

Signals route on Metal2 to Metal5 on tracks of 0.48 um (x) and 0.42 um (y).
With capacity cuts of 0.65 on Metal2 and 0.5 on Metal3, 20 gcell edges ended
over the cut capacity, with free tracks left. The cuts are now 0.45, 0.4,
0.15 and 0.15 from Metal2 to Metal5. No gcell edge is over its real capacity.
On the final netlist, 4 edges end one track over the cut capacity after the
repair, all in the rows of port registers under the ``cfg_data`` pins
(``5_1_congestion_repair.rpt``), and detailed routing leaves no violation
there. The tightest area is next to those pins, at 96% of what detailed
routing can fill.

Results
-------

Timing is from the flow (layout mode, nominal RC), slow corner for setup and
fast corner for hold. The last column is the same flow on the RTL in which the
readback and output clock gates also open during reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
     - Cuts and SRAM hold changed
     - Final RTL
   * - WNS after tree and repair (ns)
     - +0.837
     - +0.837
     - +0.632
   * - Hold WNS after tree and repair (ns)
     - +0.097
     - +0.101
     - +0.103
   * - Gcell edges over the cut capacity at global route
     - 20
     - 0
     - 4
   * - WNS after global-route repair (ns)
     - +0.742
     - +0.979
     - +0.826
   * - WNS routed, extracted, slow (ns)
     - +0.78
     - +0.950
     - +0.866
   * - Hold WNS routed, extracted, fast (ns)
     - +0.06
     - +0.095
     - +0.094
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Hold buffers (tree, global route)
     - 167, 15
     - 172, 22
     - 197, 14
   * - Cell area with SRAMs (um\ :sup:`2`)
     - 502,230
     - 503,787
     - 502,620

Views
-----

Each corner's timing view is written in a session of its own, from a copy of
the SDC without ``set_driving_cell`` and with the clock tree built, so the
port budgets count from the mean clock arrival. The model of
``out_valid`` rises 1.64 ns after the clock at the slow corner, 1.04 ns at the
typical and 0.69 ns at the fast one (least load and input slew). The abstract
blocks every routing layer that the partition uses over its whole outline.

Not checked here: flat timing across the hierarchy with these views, and
whether the top's tree allows for the partition's insertion delay.
