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

Power
-----

The design's supply pins are its TopMetal2 straps. The static IR-drop budget
is 1% inside the top level and 2% inside each partition, 3% in all, so the
chip's own grid must deliver the supply at the TopMetal2 pins.
