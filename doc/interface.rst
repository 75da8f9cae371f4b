Atitlanis-DENC interface
========================

The DENC is seen by chip integration as the hard macro ``denc_top``. Its tile ``denc_tile``
is a hard macro inside it. This document gives what is seen at the ports and registers of
both. Behaviour behind the ports is in the design plan.

It describes release 2.0, the speed grade of 1.25 GHz. Its ports and registers are those of
release 1.5, which remains the 1.0 GHz macro. The clock, the latency, the budgets and the outline
change (Speed grade 1.25 GHz), and so does what a reset does to a commit (Where requests meet).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``dac_clk``
     - in
     - 1
     -
     - north, middle
     - sample clock, 1.25 GHz (1.0 GHz in release 1.5)
   * - ``dac_rst_n``
     - in
     - 1
     - async
     - north
     - dac domain reset, active low, asserted asynchronously
   * - ``smp_data``
     - in
     - 512
     - ``dac_clk``
     - north, above each channel's tiles
     - channel c lane k at ``[128c+16k +: 16]``, two's complement, lane 0 earliest
   * - ``smp_valid``
     - in
     - 4
     - ``dac_clk``
     - north
     - bit c qualifies channel c's word; low gives a word of zeros
   * - ``code_out``
     - out
     - 2464
     - ``dac_clk``
     - south, in tile order
     - tile t phase p at ``[308t+77p +: 77]``, ``{corr, unary, binary}``
   * - ``apb_clk``
     - in
     - 1
     -
     - west
     - register clock, 100 MHz and at least 84 MHz (period at most 15 ``dac_clk`` periods),
       asynchronous to ``dac_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - west
     - APB domain reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - west
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - west
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - west
     - read data, valid in the access phase of a read
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - west
     - low only while the internal APB reset is asserted
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - west
     - error response, valid when the transfer completes
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 41 each
     - both
     - west
     - chains 0 to 31 through the tiles, 32 to 39 the top's ``dac_clk`` flops, 40 its
       ``apb_clk`` flops

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``dac_clk``
     - in
     - 1
     - north
     - clock
   * - ``dac_rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low, from a register of the channel slice
   * - ``feed_window``
     - in
     - 192
     - north
     - window, position i in ``[16i +: 16]``
   * - ``cfg_coef``
     - in
     - 150
     - north
     - set m (0 NRZ, 1 mix, 2 doubled), coefficient k (0..HALO) in ``[10((HALO+1)m+k) +: 10]``
   * - ``cfg_weight_rise``, ``cfg_weight_fall``
     - in
     - 8 each
     - north
     - glitch weights, unsigned
   * - ``cfg_odd``
     - in
     - 1
     - north
     - strap, 1 on the odd tile of a channel
   * - ``ctl_mute``
     - in
     - 1
     - north
     - the channel's ``mute_q``
   * - ``ctl_mode``
     - in
     - 2
     - north
     - the channel's mode, 0 NRZ, 1 mix, 2 doubled
   * - ``ctl_hold``
     - in
     - 1
     - north
     - high when the word in ``feed_window`` is held, and at once for every word in the tile
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - north
     - scan chains
   * - ``code_out``
     - out
     - 308
     - south
     - phase p in ``[77p +: 77]``
   * - ``xe_code_out``, ``xw_code_out``
     - out
     - 63 each
     - east, west
     - unary part of the phase-3 encoder register
   * - ``xe_code_in``, ``xw_code_in``
     - in
     - 63 each
     - east, west
     - the partner's phase-3 unary code

The tile's ports follow ``TAPS``: ``feed_window`` is 16·(4+2·HALO) bits and ``cfg_coef``
30·(HALO+1) bits. The widths above are for TAPS = 9.

Speed grade 1.25 GHz
--------------------

Release 2.0 runs ``dac_clk`` at 0.800 ns (1.25 GHz), so each channel takes 10 GS/s and the macro
drives 32 code words a cycle as before, 40 GS/s in all. ``apb_clk`` keeps to its range (Top
ports), and scan shift stays at 100 MHz on both clock ports.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 1.5
   * - ``dac_clk`` period
     - 0.800 ns
     - 1.000 ns
   * - latency at D = 0, capture of a word to the load of its code, both counted
     - 19 cycles
     - 16 cycles
   * - code words per cycle
     - 32
     - 32
   * - die of ``denc_top``
     - 863.298 x 130.680 um, frozen at the RTL freeze
     - 769.986 x 115.830 um
   * - die of ``denc_tile``
     - 96.660 x 69.660 um, frozen at the RTL freeze
     - 84.996 x 61.290 um

A word captured at edge n gives its code at edge n+18+D (n+15+D in release 1.5). The events of
the design plan (Timing of the events) move with it: after an unmute at edge m the outputs are
mid-scale until edge m+19+D, and the first new code appears at edge m+20+D. The upper bound of
22 cycles at D = 0 is the same in both releases.

Budgets
~~~~~~~

Budgets count from the mean clock arrival at the registers. The top's are the specification's
and have not changed in ns, so the part of the cycle left inside the macro is 200 ps shorter.

.. list-table::
   :header-rows: 1

   * - port
     - release 2.0
     - release 1.5
   * - ``smp_data``, ``smp_valid``
     - input 500 ps
     - input 500 ps
   * - ``code_out``
     - output 350 ps
     - output 350 ps
   * - ``apb_p*``
     - input and output 4.5 ns at 10 ns
     - the same
   * - ``dac_rst_n``, ``apb_rst_n`` to their synchronizers, inside the macro
     - at most 640 ps
     - at most 800 ps
   * - tile ``ctl_mute``, ``ctl_mode``, ``ctl_hold``
     - input 150 ps
     - input 400 ps
   * - tile ``feed_window``, ``cfg_*``, ``dac_rst_n``, ``scan_in``
     - input 300 ps
     - input 400 ps
   * - tile ``code_out``, ``scan_out``
     - output 520 ps
     - output 600 ps
   * - tile ``xe_code_out``, ``xw_code_out``
     - output 570 ps
     - output 700 ps
   * - tile ``xe_code_in``, ``xw_code_in``
     - input 260 ps
     - input 400 ps

The design plan (Speed grade 1.25 GHz) derives the tile's budgets.

Outline and pins
~~~~~~~~~~~~~~~~

The macro's outline and pin places change in release 2.0. The first full pass at 0.8 ns derived
the die of 863.298 x 130.680 um from the netlist at 52% utilization, and the RTL freeze of
release 2.0 fixes it with the pins as that pass placed them. The LEF to integrate is still the
release's, since closure may move no pin but can change the abstract's obstructions.

The pins keep their edges. ``code_out`` lies on the south edge in tile order, each bit under the
tile pin that drives it, and ``dac_clk`` in the middle of the north edge. The first full pass
placed the other signal pins within regions, and from the freeze they keep those places:

- ``dac_rst_n`` within 20 um of ``dac_clk``,
- each channel's ``smp_data`` and ``smp_valid`` on the north edge within 60 um of the centre of
  its SRAM pair, which lies above the channel's two tiles,
- the APB and scan ports on the west edge.

Release 1.5 keeps the outline and pins of release 1.3.

What stays
~~~~~~~~~~

The register map, the ports and their widths, the names, the modes and the prefixes are those of
release 1.5. LOCK at 0x00C is built into the RTL of release 2.0 and acts as Registers describes.
The scan chains keep their count, 41 at the top and 4 in each tile. Every view of the macro
(LEF, netlists, Liberty, SPEF and GDS) is new in release 2.0, and test patterns must be
generated from its netlists.

Full-load power is expected to rise by about 40 to 45% over release 1.5, from the clock ratio
and the added registers, and each SRAM counts 3.75 mW. No power or IR figure of release 2.0
exists yet.

Release 1.5 remains the 1.0 GHz macro, rebuilt from its own commit (ed6fcb5), with the figures
in its column above.

Registers
---------

APB addresses are byte addresses of 32-bit registers. Bits not listed read as 0 and are
ignored on write. Staged registers are loaded into the dac domain by COMMIT.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - MUTE
     - read/write, not staged
     - 0x0000000F
     - [3:0] mute of channel 0..3
   * - 0x004
     - COMMIT
     - read/write
     - 0
     - [0] write 1 to request a commit, reads 1 while a commit is pending
   * - 0x008
     - STATUS
     - read only
     - 0x00000002 after both resets, and after an APB reset alone while ``dac_clk`` runs
     - [0] PENDING, [1] STALE, [2] LOADED
   * - 0x00C
     - LOCK
     - read/write, not staged
     - 0
     - [0] LOCK, set by a write with bit 0 set, cleared only by the APB reset
   * - 0x010 + 4c
     - CHAN0..CHAN3
     - read/write, staged
     - 0
     - [1:0] mode, [14:8] delay D
   * - 0x020 + 32m + 4k
     - COEF(m, k)
     - read/write, staged
     - 256 for k = 0, else 0
     - [9:0] signed coefficient k of set m, m = 0..2, k = 0..HALO (0..4)
   * - 0x080 + 4c
     - WEIGHT(c)
     - read/write, staged
     - 0
     - [7:0] w_rise, [15:8] w_fall of channel c, c = 0..3

STATUS fields:

- PENDING is ``commit_req | ack_sync``: a COMMIT has been accepted and its handshake has not
  ended.
- STALE is set by an APB reset and cleared when a commit completes, that is at the APB edge at
  which ``commit_req`` falls. While set, the staged registers may differ from the configuration
  in use.
- LOADED is ``cfg_loaded`` through a synchronizer. It is set when a commit ends in the dac
  domain, and ``commit_ack`` falls only once it is set, so a read that shows PENDING 0 after a
  commit shows LOADED 1. It is cleared by an APB reset and by a dac reset that keeps no commit.

COEF registers read back sign-extended to 32 bits. A write takes bits [9:0].

LOCK guards the staged configuration. A write with bit 0 set sets it, and a write with bit 0
clear has no effect and gives no error, so software cannot clear it. Only ``apb_rst_n`` clears
it, and a dac reset leaves it as it is. While LOCK is 1 every write to CHAN, COEF or any
WEIGHT(c) gives an error and changes nothing. Reads, and writes of MUTE, COMMIT and LOCK, act as
they do while LOCK is 0. COMMIT stays open, because a dac reset that keeps no commit mutes every
channel until a commit completes, and software must then be able to load the locked
configuration again.

At COMMIT every channel loads at the same ``dac_clk`` edge. Channel c takes CHANc, WEIGHT(c)
and the three coefficient sets. A running channel restarts when the commit changes its mode,
its delay, either of its weights or any coefficient. A commit that changes WEIGHT(c) alone
restarts channel c alone, and the other channels run on without a gap.

The table is that of releases 1.5 and 2.0. Releases 1.3 and 1.4 have the same table without
LOCK. There
0x00C is unmapped, so a read or a write of it gives an error like any other unmapped address,
and nothing locks the staged registers. Releases up to 1.2 also have a single WEIGHT register at
0x080, with the same fields, whose weights every channel takes, and there 0x084 to 0x08C are
unmapped and give an error. Software written for 1.2 that writes 0x080 alone sets only channel
0's weights, and channels 1 to 3 keep their reset value of 0.

Release 1.5 adds LOCK to the routed top of release 1.4 as a metal-only change. At integration
the register map, the netlists, the timing views (Liberty and SPEF) and the GDS change. The
LEF, the pins, the outline and the base layers are those of 1.4, and so are every port, its
budget, the tile and its views. The lock's flop was already a spare flop on chain 40, so the
chains keep their lengths, but test patterns must be generated again from the 1.5 netlists,
because that flop and its logic now have a function.

Transfers
---------

A transfer completes at the APB edge at which ``apb_psel``, ``apb_penable`` and ``apb_pready``
are high. A write takes effect at that edge. ``apb_prdata`` is combinational from the address
and the registers, whatever ``apb_pready`` is, and is valid in the access phase.
``apb_pslverr`` is high only in an access phase with ``apb_pready`` high, when the transfer is
an error. A read that ends with an error returns 0. The acknowledge and LOADED
synchronizers have no reset, and an APB reset takes priority over the clearing of STALE.

.. list-table:: Error responses; PSLVERR is high and nothing changes
   :header-rows: 1

   * - case
     - outcome
   * - address not in the table, or ``apb_paddr[1:0]`` not 0 (0x090 and 0x081 for example,
       and up to release 1.2 also 0x084 to 0x08C)
     - error on read and write
   * - write to STATUS
     - error
   * - write to a staged register (CHAN, COEF, any WEIGHT(c)) or to COMMIT while PENDING
     - error
   * - write to a staged register while LOCK is 1 (from release 1.5)
     - error
   * - write to LOCK with bit 0 clear
     - no error, no effect
   * - write of mode 3 to a CHAN register
     - error
   * - write to COMMIT with bit 0 clear while no commit is pending
     - no error, no effect

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - COMMIT while a commit is pending
     - error response, the pending commit goes on unchanged
   * - COMMIT with nothing changed
     - loads, restarts no channel
   * - COMMIT that changes only WEIGHT(c)
     - loads in every channel, restarts channel c alone
   * - COMMIT against a dac reset
     - with ``apb_clk`` within its range (Top ports), a commit pending when ``dac_rst_n``
       falls, or accepted during the reset, completes. If it had loaded, the reset keeps it and
       the channels resume with it after the reset, and if not, it loads once the reset ends.
       PENDING stays 1 until it has loaded, and LOADED then reads 1.
   * - dac reset with no commit pending, and none ended in the 32 ``dac_clk`` edges before
     - the loaded set returns to its defaults and LOADED reads 0. Every channel is muted until
       a commit completes.
   * - APB reset just after an accepted COMMIT, ``dac_clk`` running
     - the commit has loaded. The register file returns to its defaults, every channel is
       muted, STALE is set and LOADED reads 0 after the reset.
   * - COMMIT that a dac reset keeps or that waits for its end, then an APB reset before the
       dac reset ends
     - the commit is abandoned and every channel stays muted. After both resets STATUS reads
       0x2 (STALE set, LOADED 0), and software must configure and commit again.
   * - MUTE write while a commit is pending
     - accepted; mute is not staged and acts on its own
   * - MUTE and a changing commit in the same few cycles
     - each acts by its own timing; a channel that is unmuted when the load arrives restarts,
       a muted one restarts when it is unmuted
   * - reads while a commit is pending
     - accepted, no error
   * - first APB transfer after ``apb_rst_n`` rises between APB edges j-1 and j
     - waits with PREADY low and completes at edge j+4 at the earliest
   * - first sample word after ``dac_rst_n`` rises between dac edges b-1 and b
     - words captured up to edge b+3 are zero
   * - order of APB writes to several staged registers
     - free; only their values at COMMIT count
   * - LOCK and PENDING both set
     - a write to a staged register gives an error for either reason, and COMMIT gives the
       error of a pending commit as before
   * - COMMIT while locked and not pending
     - accepted, loads the locked configuration
   * - write to LOCK while a commit is pending
     - accepted, since LOCK is not staged
   * - APB reset while locked
     - LOCK is cleared with the rest of the register file, and the first transfer after the
       reset follows the PREADY rule above
   * - dac reset while locked
     - LOCK stays set. Unless the reset keeps a commit, every channel is muted until a COMMIT
       completes, which loads the locked configuration.
