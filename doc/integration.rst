Integration notes
=================

``denc_top`` is delivered as a hard macro in ASAP7 with its GDS, LEF, Liberty for the slow,
typical and fast corners, the gate-level netlist, SPEF and the SDC of each mode. All of them
are rebuilt by ``make`` from this repository; none is committed.

Clocks and resets
-----------------

- ``dac_clk`` is the 1.0 GHz sample clock. Its pin is in the middle of the north edge. The
  macro's internal tree is balanced so that the feeder and the tiles are clocked together.
- ``apb_clk`` is the 100 MHz register clock, asynchronous to ``dac_clk``.
- ``dac_rst_n`` and ``apb_rst_n`` are active low and may be asserted at any time. Each is
  released inside the macro through a synchronizer and two more register stages, so the block
  leaves reset four edges of its own clock after the pin rises.
- Scan shift runs both clocks at 100 MHz with ``scan_en`` high.

Bring-up sequence
-----------------

1. Release both resets. All channels are muted and drive mid-scale.
2. Write CHAN, COEF and WEIGHT, then COMMIT. Poll STATUS until PENDING is 0 and LOADED is 1.
3. Clear the MUTE bits of the channels in use. Each channel's first code words are mid-scale
   for 16 + D cycles, then the stream starts from silence.

A later change of mode, delay, coefficients or weights is written to the staged registers and
committed. Every affected channel restarts in the same cycle. All channels load a commit at
the same edge, so their relative alignment is kept.

Physical interface
------------------

The macro is 769.99 um wide and 115.83 um tall (89,188 um2), with its rows from 0.54 um above
the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``smp_data``, ``smp_valid`` above each channel's tiles, ``dac_clk``, ``dac_rst_n``
   * - south
     - ``code_out`` in tile order, tile t under its own outline
   * - west
     - APB, ``apb_clk``, ``apb_rst_n``, scan

Signal routing inside the macro uses M1 to M7. The power mesh is on M8 and M9, with the supply
pins on M9.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget inside the macro
   * - ``smp_data``, ``smp_valid``
     - input delay 500 ps, from the mean clock arrival
   * - ``code_out``
     - output delay 350 ps for the DAC cores, 4 fF load
   * - APB
     - 4.5 ns in and out at 10 ns

Power
-----

The static drop budget is 3% per rail, shared as 2% in the top and 1% in the tiles. The
SRAMs are counted at 3 mW each.
