Flow checks on bad inputs
=========================

The flow through global placement must stop on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply pin, and ``flow/check_floorplan.tcl``
must stop on a placed tile that leaves the floorplan or scan targets. We ran each on a scratch
copy in ``build/denc_tile/scratch``.

.. list-table::
   :header-rows: 1

   * - bad input
     - step
     - exit
     - what stopped it
   * - SDC names a port ``no_such_port``
     - global placement
     - 1
     - ``port 'no_such_port' not found``, then "does not read cleanly"
   * - SDC without the ``code_out`` output delays
     - global placement
     - 1
     - ``There are 308 unconstrained endpoints``
   * - VDD pin of one cell disconnected
     - global placement
     - 1
     - ``_16811_/VDD is not on a POWER net``
   * - ``code_out[5]`` moved to the north edge
     - floorplan check
     - 1
     - ``every pin on its edge`` and ``code_out pins west to east in order`` failed

The tile holds no macro, so the macro check passed with nothing to judge. It is written for
the top.

Early sign-off
--------------

The early sign-off run on the globally placed DEF passed lock, placement (taps), exceptions and
constrained, in both modes. Its sdc check failed because the tile's configuration gives no
``[[timing.port]]`` entry, so the port delays, the driver and the load of the SDC have no limit
to be held to. That entry belongs in the sign-off configuration, not in the SDC.

With these entries added to a scratch copy of the configuration, the same early run passed
every check it makes (SIGNOFF PARTIAL, exit 0):

.. code-block:: toml

    [[timing.port]]
    name = "*"
    input_pct = [0, 40]
    output_pct = [0, 60]
    driver = "BUFx4_ASAP7_75t_L"
    load_ff = 5

    [[timing.port]]
    name = "xe_code_out*"
    output_pct = [0, 70]

    [[timing.port]]
    name = "xw_code_out*"
    output_pct = [0, 70]

Shares of the period hold both modes, since the shift SDC keeps each budget's share of its
10 ns period.
