Input stage of the feeder in release 1.4
========================================

Up to release 1.3 each feeder masked the samples as they arrived: ``input_word`` took
``sample_data`` only when ``smp_valid[c]`` was high and ``clear`` low, so ``smp_valid[c]``
reached all 128 input registers of channel c through an AND per bit. Placement repair buffered
that 45-load net, and in release 1.2 the top's worst setup path at SS ran from ``smp_valid[3]``
through an AND2, two repair buffers and a hold cell into ``input_word`` (+70.1 ps, run record
"Setup of the top at SS in release 1.2"). Release 1.3 kept that layout (+69.8 ps).

Change
------

The valid is registered beside the word and the masking moves one stage down (commit e5953e7):

.. code-block:: verilog

   always @(posedge feeder_clk) begin
     input_word <= sample_data;
     input_valid <= sample_valid & !clear;
   end

   wire [127:0] valid_word = input_valid ? input_word : 128'd0;

``valid_word`` feeds the SRAM write data and the bypass register, where ``input_word`` fed them
before. Each input port now drives one register, and the latency stays 16 cycles (bench
figure ``bench_latency_cycles=16`` at both levels). A raw input stage ahead of the masked one
was not taken: 512 more flops at 1 GHz would cost about 1.2 mW, 7% of the top's own power.

Before and after
----------------

Figures of release 1.3 are from its release run. Those of 1.4 are from the first whole build of
the 1.4 top with spare cells (inputs of commit ffdc48a), with sign-off's parasitics.

.. list-table:: Worst setup paths of the top at SS, func (ps)
   :header-rows: 1

   * - path
     - 1.3
     - 1.4, first build
   * - worst of the top
     - +69.8, ``smp_valid[3]`` into ``chan[3]`` ``input_word``
     - +145.6, ``apb_paddr[6]`` to ``apb_prdata[11]`` (APB read path)
   * - worst crossing (``path delay`` group, 800 ps)
     - +88.9, into ``chan[3].restart_q``
     - +169.9, ``coef[11].value[5]`` to ``chan[1].restart_q``
   * - SRAM write data, estimate on the typical view
     - input_word launched it directly
     - +220.9, from ``input_valid`` through the mask

The sample-valid fan-out is no longer among the top's worst paths. The read path from
``apb_paddr`` to ``apb_prdata`` gains 75.5 ps against 1.3 (+70.1 ps there).

What the change costs
---------------------

The AND gate that each sample bit passed before its register gave the port path about 20 ps at
FF. Without it, hold repair pads the path with a second delay cell on most ports.

.. list-table:: Hold cells on the ``smp_*`` inputs, FF (top's hold-cell report)
   :header-rows: 1

   * - release
     - hold cells
     - sized cells
   * - 1.3
     - 560
     - 2
   * - 1.4, first build
     - 910
     - 8

A typical path of 1.4 at FF (``smp_data[297]`` into ``chan[2]`` ``input_word[41]``)::

    187.7   reference register's clock (input budget's start)
      0.6   port, 13.7 port buffer, 30.2 HB3xp67, 13.9 HB1xp67
    218.6   capture register's clock, +10.0 uncertainty, +7.6 library hold time
      9.9   slack

The capture registers of channels 2 and 3 are clocked up to 31 ps after the reference
register, so about 49 ps of delay is needed at FF, as in 1.3. The increase of 350 hold cells on
these ports takes the place of the 512 AND gates that moved behind the registers. The masking
ANDs on ``valid_word`` still exist, one per bit, on the path to the SRAM and the bypass register.

Not checked
-----------

We did not try clocking the input registers earlier on purpose. They launch the SRAM write
data, whose hold at FF is 11.6 ps (estimate), so the same delay would move there.
