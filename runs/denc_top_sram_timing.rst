SRAM timing of the top
======================

Each feeder writes its two ``fakeregfile_128x64`` SRAMs in every cycle and reads them back at
the channel's delay, all on ``dac_clk``. The kit gives the SRAM a typical Liberty view only:
218 ps from clock to read data, 50 ps of setup and 50 ps of hold on every input, at any slew
and load. The SDC derates the SRAM's cell delays by 10% early and late at every corner, which
is how sign-off times it. All figures in this record rest on that view and are estimates.

We timed the paths that start or end at the SRAMs with ``make top-sram-timing``, which took
9 s for both corners. It reads the final database ``build/denc_top/6_1_eco.odb`` with the SPEF
of the top's sign-off run (``build/signoff/denc_top/parasitics/SS.spef`` and ``FF.spef``), in
func, one corner a session. The session reads the SPEF before the SDC and again after it, and
the kit's SEQ views in the copies that sign-off mends, as sign-off's own timing does. It stops
when a net with a load has no parasitics or when the constraints as read lack the SRAM's
derate. The summaries, worst paths and every endpoint's slack are written to
``build/denc_top/sram_timing`` (not committed).

.. list-table:: Path groups
   :header-rows: 1

   * - group
     - paths
     - timed ends
   * - read data
     - ``rclk`` through ``rdata_out`` to the read registers (``read_word``)
     - 512
   * - read address
     - write address and delay registers to ``raddr_in`` and ``ren_in``
     - 64
   * - write address
     - ``write_address`` registers to ``waddr_in``
     - 56
   * - write data
     - input registers (``input_word``) to ``wdata_in``
     - 512

The feeder ties ``wen_in`` and every ``wmask_in`` bit high, so those pins carry no check.

Results
-------

No SRAM path fails at either corner. Setup binds at SS on the read address, hold at FF on the
write and read addresses. Repair put 567 hold cells on the paths into the SRAMs, 500 of them at
``wdata_in`` (see "Hold cells of the top").

.. list-table:: Worst slack in func (ps), estimates
   :header-rows: 1

   * - group
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - worst hold end at FF
   * - read data
     - 567.1
     - 654.3
     - 188.1
     - 180.0
     - ``chan[1]`` west ``rdata_out[6]`` to ``read_word[6]``
   * - read address
     - 209.3
     - 556.8
     - 97.2
     - 14.5
     - ``chan[2]`` east ``raddr_in[0]``
   * - write address
     - 605.7
     - 777.0
     - 99.4
     - 14.4
     - ``chan[0]`` east ``waddr_in[3]``
   * - write data
     - 611.9
     - 780.0
     - 103.0
     - 16.9
     - ``chan[0]`` east ``wdata_in[57]``

Summary at FF::

    read address   FF     hold       14.5     64      0  chan[2].u_channel.u_feeder.u_sram_east.u_macro/raddr_in[0]  from chan[2].u_channel.u_feeder.write_address[0]$_SDFF_PP0_/QN
    write address  FF     hold       14.4     56      0  chan[0].u_channel.u_feeder.u_sram_east.u_macro/waddr_in[3]  from chan[0].u_channel.u_feeder.write_address[3]$_SDFF_PP0_/QN
    write data     FF     hold       16.9    512      0  chan[0].u_channel.u_feeder.u_sram_east.u_macro/wdata_in[57]  from chan[0].u_channel.u_feeder.input_word[121]$_SDFF_PP0_/QN

The SRAM hold margin at FF is the 50 ps hold of the typical view against a launch from the same
gated branch. Each SRAM's clock comes from a buffer of its own beside a leaf of the feeder's
branch, which drives both SRAM clock pins (50 fF). At FF the SRAM is clocked at 244.3 ps (late)
against 205.3 ps (early) at the launching register, and the CRPR credit stops at the branch
root::

     2   50.4   35.0   40.3  237.0 ^ sram_clock_buffer_0/Y (BUFx12_ASAP7_75t_L)
                30.0    7.2  244.3 ^ chan[0].u_channel.u_feeder.u_sram_east.u_macro/wclk (fakeregfile_128x64)
                       10.0  254.3   clock uncertainty
                      -24.8  229.5   clock reconvergence pessimism
                       50.0  279.5   library hold time

The worst read address setup at SS runs from ``write_address[1]`` through a hold cell of the
write address (101.2 ps at SS) and the subtractor of ``write_address - D``, and reaches
``raddr_in[4]`` with a slew of 310 ps::

     2    1.6   43.3  101.2  577.0 v hold11703/Y (HB3xp67_ASAP7_75t_R)
     2   14.6  412.5  293.7 1084.7 v _19356_/SN (FAx1_ASAP7_75t_SL)
               309.5    4.4 1089.0 v chan[2].u_channel.u_feeder.u_sram_east.u_macro/raddr_in[4] (fakeregfile_128x64)

Against sign-off's own timing
-----------------------------

Sign-off's timing of the same layout lists every endpoint's slack in
``build/signoff/denc_top/timing/func/*/sta.tsv``. For the 632 SRAM input pins with a check, the
two agree within 3.4 ps where the slack is under 100 ps, and within 7.3 ps above it.

.. list-table:: Worst slack at the SRAM inputs (ps), this report against sign-off's list
   :header-rows: 1

   * - group
     - setup SS
     - hold FF
   * - read address
     - 209.3 / 211.9
     - 14.5 / 12.1
   * - write address
     - 605.7 / 605.9
     - 14.4 / 14.5
   * - write data
     - 611.9 / 614.1
     - 16.9 / 14.9 (``chan[2]`` east ``wdata_in[35]``)

The difference lies on the SRAM clock nets. OpenROAD, the timer of sign-off, read on sign-off's
``layout/final.odb`` with the same views, SPEF and SDC, reproduces the 12.1 ps and gives
``sram_clock_buffer_4/Y`` 44.4 ps (late, FF) where the layout tool gives 42.2 ps. At the worst
ends this report reads the SRAM hold up to 2.4 ps better than sign-off and the setup up to
2.6 ps worse. Sign-off's figures are the ones that bind, 12.1 ps of SRAM hold at FF. The read
data ends cannot be compared this way, since sign-off's list gives each read register's worst
path from any start, and for the worst one that is the bypass register.

Not checked
-----------

- The derate covers the SRAM's delays alone. Its 50 ps setup and hold are taken as they stand at
  SS and FF, as in sign-off. A slow or fast view of the SRAM would replace every figure above.
- The slew of 310 ps at ``raddr_in[4]`` at SS lies beyond the 227 ps of the view's tables, so
  that check is extrapolated.
- Shift mode, the TT corner, the SRAM's own minimum period (157 ps) and the pulse width at its
  clock pins were not reported.
