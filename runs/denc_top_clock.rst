Top clock tree, first pass
==========================

We built the top's clock trees on the placed top with ``make top-cts``, with the views of the
routed tile, then repaired setup and hold with the slow and fast corners loaded together, and
timed the result at SS and FF in sessions of one corner each. Clock wires are priced on M5. The
tree uses BUFx12, BUFx12f and BUFx16f with a BUFx24 root, at most 30 ps of skew and 45 ps of
slew, as the tile does. The SRAM clock pins were left on the tree as the netlist connects them.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - latency (ps)
     - spread of the registers by the timer (ps)
   * - ``dac_clk``
     - 4,685
     - 202
     - 207.5 to 392.8
     - 72.6
   * - ``apb_clk``
     - 216
     - 44
     - 257.6 to 265.6
     - 45.3

The early end of ``dac_clk`` is at the tile clock pins, which the tree sets ahead of the top's
registers by the tiles' own insertion delay.

Hold repair found 765 failing ends, WNS -35.4 ps and TNS -15,906 ps, nearly all at the input
registers of ``smp_data``, whose hold is counted from the mean clock arrival with a minimum
input delay of 0. It inserted 2,553 hold buffers and left none failing. The same buffers make
the ``smp_data`` inputs the worst setup paths at SS::

    chan[2].u_channel.u_feeder.input_word[100]$_SDFF_PP0_/D   1321.33 required   1207.38 actual   113.96 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - after placement (ideal clocks)
     - after the clock tree
   * - setup WNS at SS (ps)
     - 126.7
     - 114.0
   * - setup TNS at SS (ps)
     - 0
     - 0
   * - hold at SS (ps)
     - 30.1
     - 38.3
   * - setup WNS at FF (ps)
     - 377.1
     - 275.7
   * - hold at FF (ps)
     - -11.3
     - 8.2
   * - SRAM write hold at FF (ps)
     - -11.3
     - 13.0
   * - SRAM read address hold at FF (ps)
     - 7.9
     - 14.1
   * - ``feed_window`` setup at SS (ps)
     - 604.6
     - 536.1
   * - ``ctl_*`` and ``cfg_*`` setup at SS (ps)
     - 229.9
     - 144.0
   * - exchange setup at SS (ps)
     - 365.2
     - 327.3
   * - design area (um2)
     - 47,593
     - 47,787

An earlier run of this stage, on a placement with the same figures, built 228 buffers and ended
at 22.5 ps at SS, its worst path a shadow register of channel 0 to ``cfg_coef`` of tile 0
through a chain of 19 small buffers. The stage does not repeat exactly, so a margin of about
100 ps at SS should be read as uncertain to that extent.

Not checked: the clocks check of sign-off (port registers within 30 ps of the mean), the
SRAM clock pins on a branch of their own, and the top's scan chains, which are not swapped or
stitched yet. The top is not routed.
