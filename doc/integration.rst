Integration notes
=================

Krazen-DPD is delivered as one hardened top level, ``dpd_top``, that holds
four placed copies of the hardened partition ``dpd_path``. You integrate only
``dpd_top``. These notes say what the chip must provide at its boundary.

Clock and resets
----------------

``clk`` is the 133 MHz sample clock, shared with the crest-factor reducer that
drives ``cfr_*``, the DAC interface that takes ``dac_*`` and the
observation-capture engine on the passing bus. Every port is timed to it. The
design has no other clock and no clock output.

``rst_n`` and ``axi_rst_n`` may be asserted at any time, asynchronously, and
must stay low for at least 2 clock cycles. They are released inside the
design through two-stage synchronizers, so the release need not be timed.
Reset the bus's master and slave together with ``axi_rst_n``, because
transfers held in the slices are dropped. Thresholds and coefficients are kept
through both resets.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside the design
   * - ``cfr_valid``, ``cfr_config``, ``cfr_data``
     - north
     - 3.4 ns input delay
   * - ``dac_valid``, ``dac_config``, ``dac_data``
     - south
     - 3.0 ns output delay
   * - ``s_axi_*``
     - west
     - 3.8 ns input and output delay
   * - ``m_axi_*``
     - east
     - 3.8 ns input and output delay
   * - ``clk``, ``rst_n``, ``axi_rst_n``, scan ports
     - west and east, at spine height
     -

Every data port is registered next to its pin, with no logic between the pin
and the register beyond buffering.

Test
----

Hold ``scan_en`` and ``test_mode`` low in functional operation. For scan
shift, raise both and clock at up to 25 MHz. Chains 0 to 15 run through the
four partitions (four each, in the order a1, a2, b1, b2) and chains 16 to 19
through the top's own registers.

Supply connection
-----------------

The design takes one supply, ``VDD`` and ``VSS``. Its supply pins are 26
``VDD`` and 26 ``VSS`` straps on TopMetal2, 4 um wide, which run east to west
over the whole core and join the partitions' TopMetal1 pins below them. Each
net's straps repeat at a pitch of 75.6 um, and every ``VSS`` strap lies 8 um
below a ``VDD`` strap.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres (y)
     - West ends (x)
     - East ends (x)
   * - ``VDD``
     - 58.24 um, then every 75.6 um up to 1,948.24 um
     - 30.24 um
     - 2,570.40 um
   * - ``VSS``
     - 50.24 um, then every 75.6 um up to 1,940.24 um
     - 30.24 um
     - 2,570.40 um

TopMetal2 is the kit's top metal, and the abstract blocks every layer from
Metal1 to TopMetal2 over the whole outline. Your grid therefore cannot cross
the design or reach a strap from above. You must join every strap at both of
its ends, from the west and from the east edge, with TopMetal2 of the same net
at least 4 um wide that continues the strap. The design has no ring, and the
straps do not reach the north and south edges. A ring of your own around the
design joins the straps only at these same ends.

Note that the ends lie 30.24 um inside the die edge. The margin between them
and the edge holds no TopMetal2, but the abstract blocks it too, so each
extension must be allowed to cross the margin to its strap end.

The static drop was judged with each net fed only at these 104 strap ends, at
the design's power on the workload (112.7 mW, typical corner, 1.2 V). Each
partition was judged fed only at the vias where the top's TopMetal2 straps
join its TopMetal1 pins (160 for ``VDD`` and 170 for ``VSS``). Its mirrored
instances see the same points, and the worse set is given below. The drops of
the two levels add, so the limit of 3% per rail is shared as 1% in the top
and 2% in each partition. Your own grid's drop up to the strap ends comes on
top and is not counted here.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Worst drop
     - Limit
     - Run
   * - Top
     - ``VDD``
     - 6.65 mV (0.554%)
     - 1%
     - run 018
   * - Top
     - ``VSS``
     - 5.14 mV (0.429%)
     - 1%
     - run 018
   * - Partition
     - ``VDD``
     - 0.77 mV (0.064%)
     - 2%
     - run 018
   * - Partition
     - ``VSS``
     - 0.68 mV (0.057%)
     - 2%
     - run 018

The top's worst drop is at the middle of the spine (x near 1,300 um), the
point farthest from both strap ends. The strap ends carry at most 3.8 mA
each on ``VDD`` and 4.2 mA on ``VSS``.

Hand-off views
--------------

``make handoff`` collects in ``build/handoff`` the views of ``dpd_top`` that
you integrate, the views of ``dpd_path`` and the flat timing reports. It takes
both levels as they are routed and never starts their layout, so you must
route the top, write the partition's views and run the flat timing first
(``make top-gds path-views flat-timing``, or ``make signoff``). A routed file
or flat report that is missing or empty stops it with the file's name. The
target then writes the top's abstract, timing views and resolved constraints,
resolves the partition's constraints, copies the rest, and reads each resolved
constraint file in a plain timing session. Last, it prints a manifest with
each file's size and SHA-256 checksum, which it also writes to
``build/handoff/MANIFEST``. It fails if any file is missing or empty.
``build/handoff/README.txt`` repeats which constraint files to use.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dpd_top.gds``
     - Routed top, with the four partition instances placed as one child cell,
       ``dpd_path``
   * - ``dpd_top.lef``
     - Abstract with the signal pins, the TopMetal2 straps as ``VDD`` and
       ``VSS`` pins, and every layer from Metal1 to TopMetal2 blocked over
       the outline
   * - ``dpd_top_slow.lib``, ``dpd_top_typ.lib``, ``dpd_top_fast.lib``
     - Timing views at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C)
   * - ``dpd_path.gds``
     - Routed partition, the same layout as the child cell in ``dpd_top.gds``
   * - ``dpd_path.lef``
     - Abstract of the partition
   * - ``dpd_path_slow.lib``, ``dpd_path_typ.lib``, ``dpd_path_fast.lib``
     - Timing views of the partition at the same three corners
   * - ``dpd_top.v``, ``dpd_path.v``
     - Final netlists of the top and the partition
   * - ``dpd_top.spef``, ``dpd_path.spef``
     - Parasitics of each level
   * - ``dpd_top_func.sdc``, ``dpd_top_shift.sdc``
     - Constraints of the top, one mode each, as the timer resolved them
   * - ``dpd_path_func.sdc``, ``dpd_path_shift.sdc``
     - Constraints of the partition (second budget set), one mode each, as
       the timer resolved them
   * - ``dpd_top.sdc``
     - Source of the top's constraints, for both modes, as sign-off reads it
   * - ``flat/MODE_CORNER/summary.tsv``
     - Summary of each flat timing run (``func`` and ``shift``, ``slow`` and
       ``fast``)
   * - ``flat/MODE_CORNER/INSTANCE_setup.rpt``, ``INSTANCE_hold.rpt``
     - Worst setup and hold paths of each of the four contexts in that run
   * - ``budgets_first.rst``, ``budgets_second.rst``
     - Each budget set against the flat slack, per port and context

Each timing view is written in a session of its own, with only that corner's
libraries loaded, from the routed top with its wires extracted. Each partition
instance is timed through the partition's own view of the same corner, so the
paths that run from the top's ports into a partition, such as the scan chains,
carry the partition's timing. The views are written without port drivers and
with ``scan_en`` and ``test_mode`` free, as the layout flow times the design,
so they hold the arcs of functional and shift operation. The kit gives the SRAM
a fast view at -55 C only, and the partition's fast view uses it.

``dpd_path.v`` defines the module that ``dpd_top.v`` instantiates four times.
Both SPEF files come from the flow's own extraction of each level with the
kit's extraction rules. These rules hold one RC model, which is not tied to a
delay corner, so the same parasitics serve the slow, typical and fast views.
``dpd_top.spef`` holds the top's nets up to the partition pins. To time the
chip flat, read ``dpd_path.spef`` once for each of ``u_path_a1``,
``u_path_a2``, ``u_path_b1`` and ``u_path_b2`` (``read_spef -path``). Note
that the kit's SRAM Liberty gives the ``A_DOUT`` capacitance limit as 6.4e-14
in a file whose unit is the picofarad. The flow and sign-off hold those pins to
0.064 pF instead.

Constraints
~~~~~~~~~~~

Use the resolved files in the chip's own timing, one for each level and mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Functional mode
     - Scan shift mode
   * - ``dpd_top``
     - ``dpd_top_func.sdc``
     - ``dpd_top_shift.sdc``
   * - ``dpd_path``
     - ``dpd_path_func.sdc``
     - ``dpd_path_shift.sdc``

The sources, ``constraints/dpd_top.sdc`` and the partition's second budget
set, take their mode from ``SIGNOFF_MODE``, as a Tcl or environment variable
(the partition's from the environment only). ``func`` holds ``scan_en`` and
``test_mode`` low, ``shift`` holds them high at the 25 MHz shift clock, and
with neither set both stay free, as the layout flow needs. Their port budgets
count from the register nearest the mean clock arrival of the level's tree,
which they find through the sign-off command's SDC procedures, so they read
only where those are installed. The resolved files hold each mode's
constraints as the timer read them on the routed level at the slow corner,
with the flow's extracted wires, and name that register's clock pin as the
reference pin. They need only the netlist and the Liberty views.
``make handoff`` reads each of them with its level's netlist and slow views in
a plain OpenSTA session that cannot see the sign-off command's installation,
and fails on any warning or error. ``make handoff-selftest`` shows that check
failing on the partition's source constraints and on a resolved file that
names a pin the netlist lacks, and the manifest failing on a folder with a
missing and an empty file.

Flat timing reports
~~~~~~~~~~~~~~~~~~~

``make flat-timing`` times the whole chip with both netlists linked and the
parasitics of both levels read, in each mode at the slow and fast corners.
Each context report gives in full the 20 worst paths that start or end in
that instance and then the 20 worst paths across its pins, one path per
endpoint, for setup and for hold. The first group is mostly the partition's
own paths, which time alike in all four contexts. The second shows what
changes with the instance's place in the top. ``budgets_second.rst`` is
written from the same runs at hand-off. ``budgets_first.rst`` is the
table from which the second set was derived, on the layouts closed to the
first set.
