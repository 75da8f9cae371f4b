Setup of the top at SS in release 1.2
=====================================

The top's setup slack at SS fell from +144.8 ps in release 1.1 (commit 4c0d9a1) to +70.1 ps in
release 1.2 (commit 2e1cc30, with the layout inputs of 930877f). In both releases the worst path
runs from ``smp_valid[3]`` into the input registers of channel 3's feeder, whose D pins carry
hold cells. We traced the drop on both builds with sign-off's SPEF at SS, reading the final
database in the layout tool as the hold-cell report opens it, with sign-off's reference
registers. That session gives sign-off's slack exactly on both builds (+144.8 and +70.1 ps).

Worst paths
-----------

The worst path of 1.1 ends at ``input_word[106]`` and that of 1.2 at ``input_word[125]``, both
in ``chan[3].u_channel.u_feeder``. The data part, with the wire at each input pin::

    1.1                                            ps      at
    smp_valid[3] (in)                               1.0   902.3
    input581/Y (BUFx2_ASAP7_75t_SL)         3      24.9   927.3
    remap10293/B (AND2x4_ASAP7_75t_L)               1.1   928.4
    remap10293/Y (AND2x4_ASAP7_75t_L)      45      45.9   974.3
    _25663_/B (AND2x2_ASAP7_75t_R)                 10.4   984.7
    _25663_/Y (AND2x2_ASAP7_75t_R)          1      49.6  1034.3
    hold11768/Y (HB4xp67_ASAP7_75t_R)       1     104.2  1138.5

    1.2
    smp_valid[3] (in)                               1.2   890.3
    input581/Y (BUFx3_ASAP7_75t_R)          1      26.8   917.1
    remap10228/Y (AND2x2_ASAP7_75t_R)       2      31.9   949.0
    rebuffer6787/Y (BUFx5_ASAP7_75t_R)     21      50.7   999.8
    rebuffer8117/A (BUFx6f_ASAP7_75t_R)             3.4  1003.3
    rebuffer8117/Y (BUFx6f_ASAP7_75t_R)    44      57.1  1060.4
    _25682_/B (AND2x2_ASAP7_75t_R)                  4.3  1064.7
    _25682_/Y (AND2x2_ASAP7_75t_R)          1      45.9  1110.7
    hold11672/Y (HB4xp67_ASAP7_75t_R)       1     104.3  1215.2

.. list-table:: Worst setup path at SS, func, on sign-off's parasitics (ps)
   :header-rows: 1

   * - part
     - 1.1
     - 1.2
     - change
   * - clock at the reference register (launch of the input budget)
     - 401.2 (``chan[2]`` ``input_word[46]``)
     - 389.1 (``chan[3]`` ``window_odd[20]``)
     - -12.1
   * - mean ``dac_clk`` arrival, as sign-off records it
     - 372.1
     - 361.6
     - -10.5
   * - input port (the driver's edge)
     - 1.0
     - 1.2
     - +0.2
   * - port buffer and the gates ahead of the hold cell
     - 120.4 (3 cells)
     - 212.4 (5 cells)
     - +92.0
   * - hold cell (HB4xp67) at SS
     - 104.2
     - 104.3
     - +0.1
   * - wire on the path
     - 11.7
     - 8.2
     - -3.5
   * - data from the budget's start to D
     - 237.4
     - 326.1
     - +88.7
   * - clock at the capture register
     - 1337.0
     - 1337.2
     - +0.2
   * - library setup time
     - 23.6
     - 21.9
     - -1.7
   * - slack
     - +144.8
     - +70.1
     - -74.7

The hold cells are not the cause. Each path carries one HB4xp67, which takes 104 ps at SS in
both releases. Over all hold cells on the ``smp_*`` inputs the HB4xp67 takes 101.8 to 108.1 ps
in 1.1 and 101.8 to 107.7 ps in 1.2. The clock does not explain it either. The tree built
without skew on purpose left the capture register's arrival within 0.2 ps, and it moved the
mean arrival, and with it the reference register, about 12 ps earlier, which gains setup. The
registers and gates stand where they stood (``input_word[125]`` at (688.6, 112.0) um against
(689.1, 111.8) um), and the wire delay fell by 3.5 ps.

Cause
-----

The fan-out of ``smp_valid[3]`` to channel 3's input registers is buffered with two more
stages in 1.2. In 1.1 the port buffer drives an AND2x4 (``remap10293``) that reaches the 45
gates of the registers directly. In 1.2 it drives an AND2x2 (``remap10228``) with two buffers
in series behind it (``rebuffer6787`` and ``rebuffer8117``), which adds 92 ps of cell delay.

Both structures were made by the repair of the detail placement stage (3_2_detail_place)
and kept to the end. Only the sizes changed later (in 1.2 the two buffers grew from BUFx3 at
the tree). Up to the scan stage the top's netlist and databases are the same in both releases,
and global placement is the first stage that differs. Its inputs that changed are the tile's
timing views, from the 1.2 tile, and the top's setup scripts.

A later release can recover the margin by rebuilding this fan-out after the clock tree, for
example with one strong AND gate or a single buffer stage to the 44 gates. The slack of 70 ps
is positive, so release 1.2 keeps it.

Not checked
-----------

- Why the placement repair of 1.2 chose two buffer stages for this net was not traced. At
  3_2_detail_place the worst setup at SS was +16.5 ps in 1.2 against +108.3 ps in 1.1, on
  other paths, so the repair worked on a different set of critical paths.
- The other ``smp_valid`` ports and ``smp_data`` were not compared net by net. The worst paths
  of 1.1 also include ``smp_valid[1]``, which is not among the eight worst paths of 1.2.
- No trial layout was made with the fan-out rebuilt, so the gain is an estimate from the
  delays above.
