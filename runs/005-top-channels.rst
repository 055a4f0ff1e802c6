005: Sample-bus channels of the empty top floorplan
==================================================

The design review (R6) found that the 40 um channels between the west and east
partitions might not hold the sample buses. This run routes both buses
globally through the empty top floorplan before any top logic is placed.

Set-up
------

``make top-channels`` builds a channel netlist with the ports of ``dpd_top``
in which each of the 130 ``cfr_*`` bits and each of the 130 ``dac_*`` bits
joins its pin straight to the pin of its lane on one of the four partitions.
It then runs the top's own floorplan and power-grid scripts on it and routes
it globally on Metal2 to Metal5 with no layer derated. The partitions are the
abstract written from the partition's power-grid database (1,250 x 721.98 um,
308 signal pins on Metal2 and Metal4 between x = 787.56 and 1,229.88 um of its
bottom edge, every layer up to TopMetal1 blocked over the outline).
``scripts/check_top_floorplan.py`` then counts, at the middle of each channel,
the nets whose routing guides cross it on each vertical layer, and adds up the
router's overflow inside the channel.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,600.64 x 1,999.62 um (1.30:1)
   * - Partitions
     - a1 R0 and b1 MY from y = 1,247.40 um, a2 MX and b2 R180 from y = 30.24 um
   * - Spine
     - 495.18 um high (131 rows, 129 with cells), y = 752.22 to 1,247.40 um
   * - Channels
     - 39.76 um wide, 751.22 um long
   * - North edge
     - 65 pins on Metal2, 65 on Metal4 (``cfr_*``)
   * - South edge
     - 65 pins on Metal2, 65 on Metal4 (``dac_*``)
   * - West edge
     - 84 pins on Metal3, 83 on Metal5 (clock, resets, ``s_axi_*``, scan inputs)
   * - East edge
     - 81 pins on Metal3, 81 on Metal5 (``m_axi_*``, scan outputs)

Results
-------

.. list-table::
   :header-rows: 1

   * - Channel
     - Layer
     - Tracks
     - Nets
     - Use
     - Overflow
   * - Upper
     - Metal2
     - 82
     - 63
     - 77%
     - 0
   * - Upper
     - Metal4
     - 82
     - 67
     - 82%
     - 0
   * - Lower
     - Metal2
     - 82
     - 63
     - 77%
     - 0
   * - Lower
     - Metal4
     - 82
     - 67
     - 82%
     - 0

All 130 nets of each bus cross the middle of their channel on the two vertical
layers, and the router ends with no overflow anywhere. From the check::

    Channel route: 260 nets, total overflow 0
      upper    all     nets 130, overflow 0
      lower    all     nets 130, overflow 0
    check_top_floorplan: PASS

The same count on the placed top (``make top-channels-placed``, run 006, all
7,765 nets) gives 65 and 67 nets in the upper channel and 65 and 65 in the
lower one, again with no overflow.

Open points
-----------

* The tightest gcell of the empty floorplan lies inside the lower channel. The
  gcell grid (28.8 um) does not line up with the channel, so one gcell column
  takes most of the bus and reads 113% of what the detailed router is
  expected to fill, although the channel as a whole is at 80%. Only detailed
  routing of the top will show whether this costs anything.
* The channel count is taken from guides on a gcell grid, not from tracks.
* Power vias and rails in the channels were checked on the DEF (none below
  TopMetal1). Current and drop in the top grid were not analysed.
