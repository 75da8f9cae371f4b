Trial synthesis of the tile at 0.8 ns
=====================================

We synthesized the tile at 0.8 ns twice with the release 1.5 script: first the 1.5 RTL, to see
which paths the faster clock breaks, then the re-pipelined RTL of commit a34b706. Both runs are
synthesis only. Slack is by ideal clocks and fan-out wires, and the layout estimate is the
synthesis tool's own, so neither figure says what placement will give.

1.5 RTL at 0.8 ns
-----------------

The estimate put the half-product registers of the upper lanes at +1.2 ps and the product
registers at +1.6 ps, with the operand isolation AND of ``upper_lanes_active`` (fan-out 25) and
three full-adder levels in front of ``low_q``::

    Path from upper_lanes_active/QN to lane[3].upper.u_lane.low_q[42]/D ... slack 1.178
       226.064  AND2x2_ASAP7_75t_SL (fan-out 25)
       ...
       758.307  INVx1_ASAP7_75t_SL

The worst unestimated path was ``dac_rst_n`` into ``code_q`` at -150.5 ps, through the code hold
select (fan-out 61, then 16 and 30).

Changes
-------

- The coefficient is split into four unsigned, three unsigned and three signed bits, so that no
  multiplier has more than four partial products, and a product stage adds the three parts.
- Operand isolation moves to the pre-add register, one stage ahead of the multipliers.
- The five products are summed in pairs (rounding constant in the last pair), then summed and
  rounded in the next stage.
- The exchange path into the odd tile ends after the AND terms and one full-adder level; the
  group counts, the totals, the weighted counts and the correction each take a stage.
- Each lane reads its own copy of the coefficients, and the tile reads the mode from a register
  of its own. At the top, each tile gets its own copy of mute, mode and hold, and the SRAM read
  address is registered a cycle early from the next write address.
- Latency rises from 16 to 19 cycles.

Result
------

======================  ==========  ==========
figure                  1.5 RTL     a34b706
======================  ==========  ==========
cells                   18,224      21,033
registers               3,293       4,720
cell area (um2)         2,682.3     3,267.6
estimate, worst (ps)    +1.2        +4.4
unestimated WNS (ps)    -150.5      -113.3
======================  ==========  ==========

At 1.0 ns the same script gave 2,554.1 um2, and the 1.5 floorplan held 2,972 um2 of cells after
the scan swap (57.05% of 5,210 um2), a growth of 1.164. At that growth the new tile holds about
3,803 um2, which at 57% and 1.4:1 is about 6,670 um2, near 96.7 x 69.0 um. This is an estimate
for the floorplan, not the outline of the freeze.

The worst unestimated path is still ``dac_rst_n`` into ``code_q`` through the hold select
(-113.3 ps). The tile's 300 ps input budget on ``dac_rst_n`` and the 308-bit select need a
register copy of the reset per code group, or the reset taken out of the select, before placement.

Not run
-------

No placement, no top synthesis, no equivalence check of the new netlist. The top bench passed every
run at latency 19 with 32 codes a cycle. The tile's own benches fail (see ``signoff/pending``).
