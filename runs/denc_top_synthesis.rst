Top synthesis
=============

We synthesized ``denc_top`` with ``make top-synth``. The tile is a black box, the kit's SS
Liberty (LVT, RVT and SLVT) is read first and the SRAM view without power groups last, and the
constraints are the sign-off SDC in func. Registers keep their names and polarity, as in the
tile's synthesis.

The common list of barred cells names the kit's set-reset flop, which the two reset
synchronizers of the top need. The top's make include leaves that one entry out for its own
synthesis and layout only.

Results
-------

Slack is by ideal clocks and wires by fan-out, before any repair.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - current RTL and SDC
   * - cells of the top (without the 16 macros)
     - 13,029
     - 15,065
   * - registers
     - 4,393
     - 4,877
   * - area of the top's cells (um2)
     - 1,944.9
     - 2,208.5
   * - area of the eight SRAMs (um2)
     - 2,201.5
     - 2,201.5
   * - WNS (ps)
     - not reported
     - -125.0
   * - TNS (ps)
     - not reported
     - -5,075.6

The first run was by the command line on an earlier state of the RTL, before the make rules
were in place. It is kept only for the count. The cell count is well under the limit of 24,000.

The failing paths are the APB read data, which is combinational from ``apb_paddr`` and has
970 ps between the two port budgets of 4.5 ns. Synthesis leaves the buffering of its wide
select nets to layout::

    4500.0  input delay and latency
     150.7  5256.7 ^  _16704_/A -> Y (INVx1_ASAP7_75t_R)     fanout 19
     210.9  5467.7 v  _16801_/B -> Y (NOR2x1_ASAP7_75t_R)    fanout 18
     127.3  5595.0 v  _16802_/B2 -> Y (AO32x1_ASAP7_75t_R)   apb_prdata[15]
            5470.0    required
            -125.0    slack

In an earlier run of the same RTL, before the scan ports had their exceptions, the worst path
was the read address of the alignment buffer instead (-61.6 ps): the write address minus the
delay, a ripple of full adders whose last stage drives ``raddr_in`` of both SRAMs. Both are
repaired in placement (see the placement record): after detailed placement the APB read data
has 152.8 ps of slack at SS and the read address 242.4 ps.
