Top floorplan and placement
===========================

We took ``denc_top`` from the synthesized netlist through the floorplan, the power grid, port
buffers, timing-driven global placement, design and setup repair and detailed placement with
``make top-place``, and timed hold at FF with ``make top-hold``. Timing is with the sign-off SDC
in func, parasitics estimated from the placement and ideal clocks. The tile is the routed tile
of TAPS = 9, read as an abstract and as a timing view for each corner.

Tile views
----------

Until the tile delivers its own views, the abstract is written from the tile's latest database,
with every layer it uses blocked over the whole tile, and the timing views from the same
database, one corner a session, with the tile's constraints less their input drivers. The
final runs use the tile's own views, written after fill with its clock tree and extracted
wires, so they carry the tile's insertion delay.

.. list-table::
   :header-rows: 1

   * - view
     - source
     - worst setup slack inside the tile (ps), by our own view of the same database
   * - SS
     - routed tile after fill
     - 32.9
   * - TT
     - routed tile after fill
     - 135.0
   * - FF
     - routed tile after fill
     - 163.9

Floorplan
---------

The width follows from the row, and the height from the area at 52%. The north strip must also
hold an SRAM with its row halos and 10 um for the input registers, which sets a least height of
114.6 um, just under the 115.3 um that the area gives.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tiles
     - 8 x 85.00 x 61.29 um = 41,675 um2
   * - SRAMs
     - 8 x 8.36 x 33.60 um = 2,247 um2
   * - top cells as synthesized
     - 2,209 um2
   * - core at 52%
     - 88,712 um2
   * - width, 8 tiles and 9 channels of 10 um
     - 769.99 um
   * - die
     - 769.99 x 115.29 um = 88,772 um2 (427 rows)
   * - top cells after detailed placement, with port and repair buffers and taps
     - 3,671 um2
   * - utilization after detailed placement
     - 54%

The tiles sit in one row at y = 6.48 um, 10 um apart, R0, in the order of their ``code_out``
words. Under them a strip of 20 rows holds the ``code_out`` port buffers, and each ``code_out``
pin is placed on the south edge straight under the tile pin that drives it (checked for all
2,464 pins). The SRAMs of a pair stand 30 um apart, centered on the channel between the pair's
tiles, the west one MY and the east one R0. Each channel's sample pins are in one ordered group
on the north edge within 60 um of the pair's center.

The power grid is as follows. Every supply net passed the grid's connection check.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails
     - 0.018
     - 0.54
   * - M5, M6
     - straps over the top's rows
     - 0.12, 0.288
     - 10.8
   * - M7
     - straps, on the tiles' M6 pins
     - 0.544
     - 21.6
   * - M8
     - mesh
     - 1.6
     - 21.6
   * - M9
     - mesh, pins
     - 1.6
     - 43.2
   * - M5 over each SRAM
     - macro grid on the M4 supply bars
     - 0.12
     - 2.16

Vias between M6 and M7 have a cut pitch of 0.078 um, and between M8 and M9 of 0.114 um. Over
tile 0 there are 16 VDD and 20 VSS via arrays onto the tile's M6 pins, and each SRAM has 176
vias from its M4 bars to the M5 straps on each net.

Channel regions
---------------

We first held each channel's cells in a region over its tile pair. Only registers keep their
slice's name after synthesis, so gates joined a channel when all their loads, or all their
drivers, were in it. The shadow registers then sat over the far tiles, and the staged
configuration had to cross up to 600 um of die within the 800 ps bound of the crossing. Repair
buffers join no region, and with setup repair the legalization moved cells by 19 um on average
(9.5 um at most without regions). Without regions the SRAMs and the sample pins draw each
feeder above its own tile pair (see the picture), and the crossing and the tile inputs both
meet.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS (ps)
     - TNS at SS (ps)
     - worst path
   * - regions holding registers only, no setup repair (TAPS = 7)
     - -1,010
     - -66,187
     - ``mute_q`` to ``ctl_mute`` of tile 1
   * - regions with their gates, no setup repair (TAPS = 7)
     - -448.7
     - -2,592.7
     - staged set to ``restart_q`` of channel 3, 1,240 ps against 800
   * - regions with their gates, setup repair (TAPS = 9)
     - -120.1
     - -936.2
     - legalization moved cells by 19 um on average
   * - no regions, no setup repair (tile of TAPS = 7)
     - -69.3
     - -121.6
     - ``mode`` of channel 3 to ``ctl_mode`` of tile 7
   * - no regions, setup repair (tile of TAPS = 9 before stitching)
     - 229.5
     - 0
     -

Setup repair now runs after design repair in the placement stage. In the final run it found 33
failing ends (WNS -233.2 ps, all on the APB read data) and left none.

Scan chains
-----------

Once the tile's chains were stitched, its view gained setup checks from ``scan_in`` and arcs to
``scan_out``, and the scan ports, with 4 ns of budget for shift, failed by up to 3,854 ps at
the functional period. In func scan_en holds every scan flop on its functional input, so the SDC
now drops the setup check of the chain ends in func and keeps their hold check. With the views
of the placed and stitched tile, WNS went from -3,853.6 ps (TNS -224,137 ps) to 152.8 ps
(TNS 0). The table below is with the views of the routed tile.

Timing after detailed placement
-------------------------------

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - feeder to tile ``feed_window``
     - 604.6
     - 140.9
     - 59.8
   * - slice to tile ``ctl_*``
     - 229.9
     -
     -
   * - slice to tile ``cfg_*``
     - 236.5
     -
     -
   * - SRAM write (data, mask, address, enable)
     - 670.6
     - 36.3
     - -11.3
   * - SRAM read address and enable
     - 267.7
     - 73.2
     - 7.9
   * - SRAM read data to the read register
     - 629.3
     - 191.9
     - 187.7
   * - APB inputs and outputs
     - 126.7
     -
     -
   * - ``apb_clk`` registers
     - 787.8
     - 50.0
     - 14.6
   * - exchange, ``xe_code_out`` to ``xw_code_in``
     - 365.2
     - 253.4
     - 123.7
   * - ``code_out`` ports
     - 427.8
     -
     -
   * - whole design
     - 126.7 (TNS 0)
     - 30.1
     - -11.3

The one hold miss is the SRAM's 50 ps hold on ``waddr_in`` at FF under ideal clocks::

    34.4   34.4 ^ chan[2].u_channel.u_feeder.write_address[3]$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_R)
     9.8   44.2 v _19352_/Y (INVx3_ASAP7_75t_L)
     4.5   48.7 v chan[2].u_channel.u_feeder.u_sram_east.u_macro/waddr_in[3] (fakeregfile_128x64)
    50.0   60.0   library hold time
                  -11.3 slack (VIOLATED)

It is left to hold repair after the clock tree.

The early sign-off run (lock, placement taps, sdc, constrained, exceptions) passed on the placed
DEF with a local configuration that adds the tile's abstract and views and port entries for
the scan ports and for shift.

Not done or not checked
-----------------------

- No scan swap or chain stitching at the top, and no routing. The first clock tree has a
  record of its own.
- The abstract blocks all of M6 over the tiles, so the M6 bands that the tile leaves to the top
  are not used.
- Static IR drop and the power figures were not run.
