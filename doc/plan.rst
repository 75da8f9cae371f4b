Atitlanis-DENC design plan
==========================

The DENC is the digital encoder of a four-channel RF-sampling DAC. Each channel takes eight
16-bit two's-complement samples per ``dac_clk`` cycle (10 GS/s at 1.25 GHz), delays them in an
alignment buffer, equalizes the DAC's sinc droop with a symmetric polyphase FIR, and encodes
every sample into a 77-bit segmented code (63 unary, 8 binary, 6 glitch correction bits) for
the analog DAC cores. Output is 32 code words per cycle, 2,464 bits.

The block is hardened in ASAP7 as two levels. ``denc_tile`` is placed eight times, two tiles
per channel. ``denc_top`` holds the feeders, the alignment buffers (eight two-port SRAMs),
channel control, the APB register file and the tile row. This document is the specification.
Port and register tables are in the interface description, integration notes in the
integration document.

It describes release 2.0, a faster speed grade of the same block with ``dac_clk`` at 1.25 GHz
(Speed grade 1.25 GHz). Its function is that of release 1.5, with the configuration lock in the
RTL, and the pipeline is three stages longer. Both levels are built anew from the sources, and
their outlines are derived again from the netlists.

Release 1.5 remains the 1.0 GHz part and is rebuilt from its own commit, ed6fcb5. It added the
lock to the routed top of release 1.4 in metal alone, with the top's spare cells (Configuration
lock in release 1.5). Release 1.4 was a new build of both levels, with the per-channel glitch
weights of release 1.3 in its sources, a changed input stage in the feeder, both outlines fixed
at those of 1.3 and spare cells in both levels for metal fixes. Where a figure below belongs to
release 1.5 alone, the text says so.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``TAPS``
     - 9
     - equalizer taps, odd, 5 to 9
   * - ``HALO``
     - (TAPS-1)/2 = 4
     - samples of context on either side of a tile's four lanes
   * - window
     - 4 + 2·HALO = 12 samples
     - ``feed_window`` is 192 bits
   * - coefficient sets
     - 3 (NRZ, mix, doubled)
     - HALO+1 = 5 coefficients each, 10 bits signed, 8 fraction bits

``TAPS`` is a parameter of ``denc_tile`` and ``denc_top`` with the same default. The top never
overrides it, so the hardened tile and the RTL agree. Cell counts for each value tried are
recorded in the sizing section below.

Sample formats and data flow
----------------------------

Normal operation
~~~~~~~~~~~~~~~~

In one cycle, lane k of channel c is ``smp_data[128c+16k +: 16]``, lane 0 being the earliest
sample. ``smp_valid[c]`` qualifies the channel's whole word. A word whose valid is low is
taken as eight zero samples and still counts as a word of the stream.

The feeder captures each channel's word and its valid in an input register, and masks the
word with the registered valid one stage later (Input stage below). Each channel writes the
masked 128-bit word into two ``fakeregfile_128x64`` SRAMs every cycle, lanes 0-3 into the west
SRAM and lanes 4-7 into the east one, at a free-running write address. The
read address is the write address minus the channel's delay D (0 to 127). It is registered a
cycle early, from the next write address, so the SRAM's address pins are driven straight from a
register. D = 0 is served by a bypass register because the SRAM cannot read an entry in the
cycle it is written.

The feeder keeps the previous, current and next aligned words and gives each tile its window.
For the current word n with samples s[0..7], s[-1] is lane 7 of word n-1 and s[8] is lane 0
of word n+1.

.. list-table:: Window contents, position i of ``feed_window`` is bits [16i +: 16]
   :header-rows: 1

   * - mode
     - even tile (2c)
     - odd tile (2c+1)
   * - NRZ
     - positions 0..11 = s[-4 .. 7]
     - positions 0..11 = s[0 .. 11]
   * - mix, doubled
     - positions 0..9 = h[-4 .. 5], positions 10, 11 = 0
     - positions 0..9 = h[-2 .. 7], positions 10, 11 = 0

In the half-rate modes only lanes 0-3 of a word carry samples. h is the stream of those
samples, h[4n+k] = lane k of word n, and h[0..3] are lanes 0-3 of the current word. Lanes 4-7
of the input are ignored. The table is written for HALO = 4; in general the even tile gets
s[-HALO .. 3+HALO] or h[-HALO .. 1+HALO] and the odd tile s[4-HALO .. 7+HALO] or
h[2-HALO .. 3+HALO].

Equalizer
~~~~~~~~~

Each tile has four lanes. Lane j uses window positions j .. j+2·HALO, with x[0] at position
j+HALO:

    acc = c0·x[0] + sum over k = 1..HALO of ck·(x[-k] + x[k])

    y = sat14(floor((acc + 512) / 1024))

Coefficients are signed 10-bit integers with 8 fraction bits (256 is 1.0). The pre-add is 17
bits, each product 27 bits and acc 29 bits, so acc is exact. y is rounded half up and
saturated to [-8192, 8191]. The coefficient set is the one of the channel's mode. In the
half-rate modes lanes 2 and 3 are idle.

Mode stage
~~~~~~~~~~

The mode stage maps lane results y0..y3 to the tile's four phases.

.. list-table::
   :header-rows: 1

   * - mode (``ctl_mode``)
     - phase 0
     - phase 1
     - phase 2
     - phase 3
   * - NRZ (0)
     - y0
     - y1
     - y2
     - y3
   * - mix (1)
     - y0
     - neg(y0)
     - y1
     - neg(y1)
   * - doubled (2)
     - y0
     - y0
     - y1
     - y1

neg(y) saturates, so neg(-8192) = 8191. Mode value 3 is never loaded, because the register
file refuses it.

Encoder
~~~~~~~

u = y + 8192 is the offset-binary sample. The unary level is u[13:8] (0 to 63). Unary bit k,
k = 0..62, is 1 when the level is above k. The binary bits are u[7:0].

Glitch compensation
~~~~~~~~~~~~~~~~~~~

Against the unary code p of the preceding output sample of the same channel:

    rise = popcount(u & ~p), fall = popcount(p & ~u) over the 63 unary bits

    corr = sat6(floor((w_rise·rise - w_fall·fall + 8) / 16))

w_rise and w_fall are unsigned 8-bit, the channel's own pair. corr is two's complement in
[-32, 31]. The preceding sample of phase p (1..7 over the channel's two tiles) is phase p-1
of the same word, and the preceding sample of phase 0 is phase 7 of the previous word. A
sample that was driven as mid-scale, because it was held or muted, counts as the mid-scale
code for the sample after it.

Code word and mid-scale
~~~~~~~~~~~~~~~~~~~~~~~

The code word is ``{corr[5:0], unary[62:0], binary[7:0]}``, 77 bits, with unary bit k at bit
8+k. Tile t drives ``code_out[308t +: 308]`` at the top, its phase p in bits ``[77p +: 77]``.
Channel c uses tile 2c for phases 0-3 and tile 2c+1 for phases 4-7.

Mid-scale is ``{6'd0, 31'd0, 32 ones, 8'd0}``, the code of y = 0 with no correction.

Pipeline and latency
--------------------

Stages at D = 0, counted in ``dac_clk`` edges from the capture of a word (edge 1):

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - where
   * - 1
     - input register and its valid register
     - feeder
   * - 2
     - SRAM write and bypass register, from the masked word
     - feeder
   * - 3
     - read register
     - feeder
   * - 4
     - window lookahead (current word and tail of the previous one)
     - feeder
   * - 5
     - window output register, ``ctl_hold``
     - feeder, channel control
   * - 6
     - tile input register: window, one copy of the mode's coefficients for each lane, weights
     - tile
   * - 7
     - pre-add, where the operands of lanes 2 and 3 are isolated
     - tile
   * - 8
     - coefficient parts: products of the low four, middle three and high three coefficient
       bits
     - tile
   * - 9
     - product, the three parts added
     - tile
   * - 10
     - pair sums, the rounding constant in the last pair
     - tile
   * - 11
     - result, the sum of the pairs shifted right by 10
     - tile
   * - 12
     - saturate, mode stage and offset register
     - tile
   * - 13
     - encoder register (drives ``xe_code_out`` and ``xw_code_out``)
     - tile
   * - 14
     - AND terms and first full-adder level of the rise and fall counts, across the exchange
     - tile
   * - 15
     - group counts
     - tile
   * - 16
     - totals
     - tile
   * - 17
     - weighted counts
     - tile
   * - 18
     - correction and value
     - tile
   * - 19
     - code output register
     - tile

The tile also registers ``ctl_mode`` in a mode register of its own, off the word's path. The
coefficient select ahead of stage 6, the isolation enable of lanes 2 and 3 and the mode stage
read it. The mode changes only at a restart, which holds every word in flight, so the extra
cycle is never seen at the outputs. The coefficients and weights are registered at stage 6 for
the same reason.

A word captured at edge n reaches the read register at edge n+2+D, the window register at
edge n+4+D and the code output register at edge n+18+D. The latency is 19 cycles against the
bound of 22, three stages more than the 16 of release 1.5, and every added stage is there for
timing at 0.8 ns (Speed grade 1.25 GHz). The grade was planned at no more than 20 cycles. The
testbench measures the latency (``FIGURE latency_cycles``) as the number of edges from the
capture of a word to the load of its code, both counted.

With D >= 1 the word captured at edge n is written at edge n+1, read at edge n+1+D from
address (write address - D) and loaded into the read register at edge n+2+D, so the read
register holds the same word at the same edge whether D is 0 or not.

Input stage
~~~~~~~~~~~

Each sample port drives its input register alone. The valid is registered beside the word,
and the masking moves behind the register:

    input_word <= smp_data[128c +: 128]

    input_valid <= smp_valid[c] & !clear

    valid_word = input_valid ? input_word : 0

``valid_word`` feeds the SRAM write data and the bypass register. ``clear`` is
``restart_q | dac_reset``, so a word captured at a restart edge or in reset reads as zeros, as
it did when the input register itself loaded zeros. This change of release 1.4 left the
latency at 16 cycles.

Up to release 1.3 the masking sat ahead of the input register. The worst path of the top at SS
then ran from ``smp_valid[c]`` through an AND per bit to 45 loads, and placement repair
buffered that net, which cost 92 ps (run record "Setup of the top at SS in release 1.2").

We rejected an extra stage of raw input registers ahead of the masking. It would add 512 flops
at 1 GHz, about 1.2 mW or 7% of the top's own power, where the allowance is 1%.

Partner exchange
~~~~~~~~~~~~~~~~

The preceding sample of the odd tile's phase 0 is the even tile's phase 3 of the same word.
The preceding sample of the even tile's phase 0 is the odd tile's phase 3 of the previous
word. Every tile drives the unary part of its phase-3 encoder register on both
``xe_code_out`` and ``xw_code_out``. The strap ``cfg_odd`` (tied at the top, 0 on tile 2c,
1 on tile 2c+1) selects the source of phase 0's p.

- Odd tile: ``xw_code_in`` is used in the same cycle. Stage 14 holds only the AND terms and
  one full-adder level of both counts. Stage 15 completes the count of each group of seven
  bits, stage 16 adds the nine groups, stage 17 weights the totals and stage 18 forms the
  correction. This is the one register-to-register path across the tile boundary.
- Even tile: ``xe_code_in`` is captured in a register beside lane 0 and used one cycle later,
  for the next word. The path crosses both tiles, so it carries no logic.

At the top, tile 2c+1's ``xw_code_in`` is tile 2c's ``xe_code_out`` and tile 2c's
``xe_code_in`` is tile 2c+1's ``xw_code_out``. The inputs facing another channel are tied to
zero.

Control
-------

All control of one channel is in its channel slice, in the ``dac_clk`` domain. Coefficients
are common to all channels. Mode, delay and the glitch weights are per channel. Up to release
1.2 one weight pair served all four channels (see Per-channel weights in release 1.3).

The four analog DAC cores switch with different glitch energy, so each channel has its own
WEIGHT(c) register at 0x080 + 4c with w_rise and w_fall. Each channel loads its own pair at
COMMIT and compares it in ``change``, so a commit that changes WEIGHT(c) alone restarts channel
c alone and the others run on without a gap.

Register equations
~~~~~~~~~~~~~~~~~~

Each line gives a register's next value from the values before the edge. The equations are
the reference for the model and the RTL, and any timing of the ports follows from them.

apb domain, per channel c (staged weights in ``u_register_file``):

.. list-table::
   :header-rows: 1

   * - register
     - next value
   * - ``chan_weight[c].rise``, ``chan_weight[c].fall``
     - 0 when ``apb_reset``, else ``apb_pwdata[7:0]`` and ``apb_pwdata[15:8]`` on an accepted
       write to 0x080 + 4c, else hold (clock gate ``chan_weight[c].u_gate``)
   * - ``lock``
     - 0 when ``apb_reset``, else 1 on an accepted write to 0x00C with ``apb_pwdata[0]`` set,
       else hold (clock gate ``u_lock_gate``)

The other staged registers (``chan[c]``, ``coef[i]``) follow the same pattern, each with its own
gate. Slice c takes ``staged_weight_rise[8c +: 8]`` and ``staged_weight_fall[8c +: 8]``. A write
to a staged register is refused while ``lock`` is set, as it is while a commit is pending. In
release 1.5 the lock was built from spare cells instead (Configuration lock in release 1.5).

dac domain, common:

.. list-table::
   :header-rows: 1

   * - register
     - next value
   * - ``dac_rst_sync_n``
     - two-flop reset synchronizer of ``dac_rst_n``, cleared asynchronously
   * - ``dac_reset_d``
     - ``!dac_rst_sync_n``
   * - ``dac_reset``
     - ``dac_reset_d``
   * - ``apb_reset_sync``
     - two-flop synchronizer of ``apb_reset``, no reset
   * - ``req_sync``
     - two-flop synchronizer of ``commit_req``, no reset
   * - ``commit_load``
     - ``!dac_reset & !apb_reset_sync & req_sync & !done & !commit_load & !load_copy``
   * - ``load_copy``
     - ``!dac_reset & commit_load``, the slices' ``load``
   * - ``done``
     - 0 when ``apb_reset_sync``, else 0 when ``!req_sync & !commit_ack & cfg_loaded``, else 1
       when ``complete``, else hold
   * - ``commit_ack``
     - 0 when ``apb_reset_sync``, else ``req_sync ? (commit_ack | done) : (commit_ack &
       !cfg_loaded)``
   * - ``cfg_loaded``
     - 0 when ``apb_reset_sync | clear``, else 1 when ``finish``, else hold
   * - ``keep_count``
     - 0 when ``apb_reset_sync``, else 31 when ``finish``, else count down to 0
   * - ``cfg_keep``
     - 0 when ``apb_reset_sync``, else ``retain`` when ``!dac_reset``, else hold
   * - ``load`` (one copy per slice)
     - ``dac_reset ? 0 : commit_load``
   * - shadow configuration
     - defaults when ``clear``, else the staged registers when ``load`` (channel c takes
       CHANc, WEIGHT(c) and the three coefficient sets), else hold
   * - ``cfg_valid`` (one copy per slice)
     - ``clear ? 0 : (load | cfg_valid)``

with ``clear = dac_reset & !cfg_keep``, ``complete = load_copy & !clear``,
``finish = done & !req_sync`` and ``retain = done | complete | (keep_count != 0)``.

dac domain, per channel c:

.. list-table::
   :header-rows: 1

   * - register
     - next value
   * - ``mute_sync``
     - two-flop synchronizer of ``MUTE[c]``, no reset
   * - ``mute_q``
     - ``mute_next = dac_reset | mute_sync | !cfg_valid``
   * - ``restart_q``
     - ``!mute_next & (mute_q | (load & change))``
   * - ``ctl_mute`` (one copy per tile)
     - ``mute_next``
   * - ``ctl_mode`` (one copy per tile)
     - 0 when ``clear``, else the staged mode when ``load``, else hold (the shadow gate)
   * - ``ctl_hold`` (one copy per tile)
     - ``dac_reset | mute_q | restart_q | !live`` of the word entering the window register
   * - ``input_valid`` (feeder)
     - ``smp_valid[c] & !(restart_q | dac_reset)`` on every edge that the feeder's gate passes
   * - ``write_address`` (feeder)
     - ``write_next = (restart_q | dac_reset) ? 0 : write_address + 1``, on every edge that the
       feeder's gate passes
   * - ``read_address`` (feeder)
     - ``write_next - D``, likewise

``change`` is true when the staged set differs from the shadow set in this channel's mode or
delay, in any coefficient or in either of this channel's weights. Each tile takes
``ctl_mute``, ``ctl_mode`` and ``ctl_hold`` from copies of its own, placed at its north pins.
They load the same values as ``mute_q``, the shadow mode and the channel's hold, so a mute
reaches the clock gates of both tiles in the next cycle. Up to release 1.5 one register of the
slice drove both tiles.

A change of D loads ``delay`` at the same edge as the read address, which is therefore formed
once more with the old D. The change restarts the channel, which holds every word in flight, so
that read is never seen at the outputs.

Only these reset synchronizers are asynchronous. Every synchronous reset and every clock-gate
enable in a domain is driven from that domain's registered reset (``dac_reset``,
``apb_reset``), never from the synchronizer's output. If ``dac_rst_n`` falls between edges a-1
and a and rises between edges b-1 and b, registers see ``dac_reset`` at edges a+2 to b+3.
The tiles receive ``dac_rst_n`` from one more register in the slice (``!dac_reset``), so they
see it one edge later.

Restart and hold
~~~~~~~~~~~~~~~~

A restart of a channel is the edge at which ``restart_q`` is sampled high (edge r). It
happens one edge after the channel is unmuted, and one edge after a load that changes its
configuration while it runs. At edge r the channel's input valid, bypass, read, lookahead and
window registers load zeros and the buffer fill count starts again. The word in the input
register is then masked to zeros.

Every word captured at or before edge r is dead: it reads as eight zero samples and is not
live. The first new word, W0, is the one captured at edge r+1. A read of a buffer entry that
has not been written since the restart returns zero, so the window of W0 sees zeros for
s[-1], s[-2] and so on, as a stream starting from silence.

The code of a dead word is never driven. Its code register loads mid-scale, and so does its
encoder register, so the first live word's phase 0 is corrected against the mid-scale code,
whatever D is. W0's code loads at edge r+19+D. After a restart the output is therefore
mid-scale up to edge r+18+D and computed from edge r+19+D, and the output stream is the
same for every D but for its delay.

The tile carries a hold flag with each word from its input register to stage 18:

- ``hold6`` loads ``ctl_hold``, and ``hold(k)`` loads ``hold(k-1) | ctl_hold`` for k = 7..18,
  so a new hold acts at once on every word in the tile and its end follows the words.
- The encoder register loads mid-scale when ``hold12 | ctl_hold``. The held word is replaced
  by y = 0 ahead of the decode.
- The code register loads mid-scale when ``ctl_mute | ctl_hold | hold18``, or in reset. This
  select sits after the decode, at the register's inputs, so that the reset and control ports
  reach the code register through one gate.
- The hold flags are set while ``ctl_mute`` is high or the tile is in reset.

Timing of the events
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - effect at the code outputs
   * - ``mute_q`` rises at edge m
     - mid-scale from edge m+1
   * - ``mute_q`` falls at edge m (unmute)
     - restart at r = m+1; mid-scale until edge m+19+D, W0's code at edge m+20+D
   * - ``load`` sampled at edge L with a change, channel running
     - codes of edges up to L+1 computed as before, mid-scale from L+2, restart at r = L+1,
       W0's code at edge L+20+D
   * - first commit after a dac reset (``cfg_valid`` rises at L)
     - ``mute_q`` falls at L+1 if the channel's MUTE bit is 0, then as an unmute
   * - ``dac_reset`` sampled high at edge a+2
     - mid-scale from edge a+3, every channel muted while the reset lasts, and after it until
       a commit completes unless the reset kept one

The clock of a muted channel's feeder and tile datapath is stopped. The code registers have a
gate of their own, open while unmuted, on the first muted edge, while in reset and when the
hold changes, so they load mid-scale and stop.

Commit
~~~~~~

COMMIT raises the level ``commit_req`` in the APB domain. Its synchronizer's rising edge
becomes ``commit_load``, then ``load`` in every slice in the same cycle, so all channels
load at one edge L. Once the set has loaded (``done``), ``commit_ack`` rises and returns through
a synchronizer in the APB domain (``ack_sync``). ``commit_req`` falls when ``ack_sync`` is seen.
When ``req_sync`` falls, the dac domain ends the commit: ``cfg_loaded`` is set, and ``commit_ack``
falls at the next edge with ``cfg_loaded`` high, so it never falls ahead of LOADED. The commit is pending while ``commit_req | ack_sync``. Staged registers and
COMMIT cannot be written while pending, so the staged data is stable whenever ``load`` samples
it (a qualified crossing).

If the APB clock edge at which a COMMIT write completes lies between dac edges k-1 and k, then
``req_sync`` is high after edge k+1, ``commit_load`` after k+2, ``load`` after k+3, and the
shadow registers load at L = k+4. ``commit_ack`` rises at k+5.

A dac reset never clears ``commit_ack`` or the handshake. ``commit_ack`` changes only as the
handshake moves, and ``cfg_loaded`` is cleared only by a reset that keeps nothing, at least 32
edges after it was set, so both signals that cross back to the APB domain stay at each level for
longer than an APB period. What the reset does to the configuration depends on ``cfg_keep``, which holds
through the reset the value of ``retain`` from the edge before:

- A commit that has loaded, or whose ``commit_ack`` fell fewer than 32 ``dac_clk`` edges before
  the reset is first sampled, is kept (``cfg_keep`` high). The reset leaves the shadow registers, ``cfg_valid`` and ``cfg_loaded``
  as they are and mutes every channel while it lasts. The handshake goes on, and the channels
  resume with the kept set after the reset. A commit that is still pending when ``dac_rst_n``
  falls is kept while the ``apb_clk`` period T is at most 15 ``dac_clk`` periods P (Top ports
  in the interface description), which is derived below.
- Otherwise the reset returns the shadow set to its defaults and clears ``cfg_valid`` and
  ``cfg_loaded``. A commit accepted before the reset that has not loaded, or one accepted
  during the reset, loads once the reset ends, because ``commit_req`` stays high until the
  acknowledge of a completed load.

Let the APB edge at which ``commit_req`` falls lie between dac edges n-1 and n. ``req_sync``
falls at n+1, and ``finish`` holds at the edges up to the one after ``commit_ack`` falls, so
``keep_count`` is loaded for the last time at n+3 (n+4 on the first commit after a clear) and
is not 0 after edges up to n+33. A reset keeps the commit if ``dac_rst_n`` falls no later than
edge n+33, which is at least 33·P after that APB edge. ``commit_ack`` falls at n+2 or n+3, less than 5·P
after the APB edge even when the request's synchronizer takes an edge more. While T exceeds 5·P,
the acknowledge's synchronizer therefore samples it low at the next APB edge, and PENDING falls
two APB edges, 2·T, after ``commit_req``. A pending commit is kept while 2·T ≤ 33·P. One dac
edge of that goes to the reset's synchronizer, whose capture of a falling ``dac_rst_n`` may
resolve an edge late, and two more to the flops' delays and the skew between the two clocks'
edges. That leaves 2·T ≤ 30·P, so T ≤ 15·P: 12 ns at 0.8 ns, which ``apb_clk`` meets at 84 MHz
and above. Where T is at most 5·P, PENDING falls within 20·P. With a slower ``apb_clk``, a
reset whose ``dac_rst_n`` falls after edge n+33 while PENDING still reads 1 keeps nothing: it
clears the shadow set, ``cfg_valid`` and ``cfg_loaded``, PENDING then falls and LOADED reads 0,
and the channels stay muted until software commits again.

An APB reset, through ``apb_reset_sync``, ends the handshake and clears ``done``,
``commit_ack``, ``cfg_loaded`` and ``cfg_keep``. At the functional clocks, with the dac domain
running, an accepted commit has loaded by then, because the internal APB reset asserts at least one APB cycle after the
COMMIT edge and the dac domain loads within five dac cycles. A commit that a dac reset keeps,
or one still waiting for the end of a dac reset, is abandoned if an APB reset arrives before the
dac reset ends. ``commit_ack`` and ``cfg_loaded`` are cleared within four dac cycles of
``apb_reset``, so the APB synchronizers have settled before the first transfer after the reset.

Mute
~~~~

Mute bits are not staged. Each has its own synchronizer, then ``mute_q``. If the APB edge
that writes a MUTE bit lies between dac edges k-1 and k, ``mute_q`` changes at edge k+2.

Resets
~~~~~~

Each reset is asserted asynchronously at its synchronizer, then registered twice, so every
register of the APB domain and of the top's own dac domain sees its assertion and its release
at the same edge, and the tiles one edge later.

- A dac reset mutes every channel while it lasts. Unless it keeps a commit (Commit), it
  returns the shadow configuration to its defaults (NRZ, D = 0, c0 = 256 and other taps 0 in
  all three sets, weights 0) and clears ``cfg_valid`` and ``cfg_loaded``, so every channel stays
  muted until the next commit completes. Samples are ignored while the internal dac reset is
  asserted, because the input valid registers load 0 and the captured words read as zeros.
- An APB reset alone returns the register file to its defaults. The MUTE bits reset to 1,
  which mutes every channel within a few dac cycles. The dac domain keeps its loaded
  configuration, but ``cfg_loaded`` is cleared, so STATUS reads 0x2 after the reset, and
  STATUS.STALE shows that the staged set may differ from the loaded one until the next commit
  completes.
- At power-up both resets must overlap by at least four APB cycles, because the dac domain's
  handshake registers are cleared only through ``apb_reset_sync``.
- PREADY is low while the internal APB reset is asserted, so a transfer started in the first
  cycle after ``apb_rst_n`` rises waits instead of being lost. If ``apb_rst_n`` rises between
  APB edges j-1 and j, the first transfer can complete at edge j+4.

Clocks, gating and test
-----------------------

``dac_clk`` (1.25 GHz, 1.0 GHz up to release 1.5) feeds the feeders, channel slices, SRAMs and
tiles. ``apb_clk`` (100 MHz, asynchronous) feeds only the register file. In scan shift both run
at 100 MHz.

.. list-table:: Clock gates
   :header-rows: 1

   * - gate
     - enable
     - registers
   * - feeder, per channel
     - ``!mute_q | dac_reset``
     - input and input valid, bypass, read, lookahead, window registers, buffer pointers, SRAM
       clocks
   * - tile datapath
     - ``!ctl_mute | reset``
     - window input register to encoder and count stages
   * - tile lanes 2 and 3
     - as above, and NRZ
     - lane 2 and 3 pre-add to sum registers
   * - tile code register
     - unmuted, first muted edge, reset, hold change
     - 308 code flops
   * - staged and shadow configuration
     - write or load enable
     - APB staged registers, one gate each for MUTE, CHAN(c), COEF(m, k) and WEIGHT(c)
       (``chan_weight[c].u_gate``), shadow registers
   * - spare cluster (layout only)
     - tied high
     - the cluster's two spare flops

Operand isolation holds the multiplier inputs of idle lanes at zero: lanes 2 and 3 in the
half-rate modes. Every gate's enable is forced open while its domain is in reset, so
synchronous resets act. The clock gate's test enable is ``scan_en``. The target is 90% of
flops behind clock gates, and the spare flops count with the rest.

The WEIGHT(c) gates are ordinary gates of the RTL, so the tree builder treats them like every
other gate. The top's timing report gives the mean clock arrival of each APB register group and
fails unless each WEIGHT(c) group lies within the spread of the other groups' means. On a trial
layout after the tree the WEIGHT(c) groups were clocked at 310.6 to 312.4 ps against 307.5 to
315.2 ps for the others.

Clock gates, synchronizers and SRAMs sit behind wrappers (``cg_cell``, ``sync_2ff``,
``rst_sync``, ``sram_2p_128x64``). Control registers use synchronous resets, because no ASAP7
scan flop has an asynchronous one. The datapath has no reset: a restart clears what is needed
and the hold covers the rest.

Scan chains are per clock domain, none ends on a synchronizer's first stage, and the reset
synchronizers stay off them. The tile has four chains (``scan_in[3:0]``). The top has 41: 32
through the tiles (top chain 4t+j is tile t's chain j), eight for its own ``dac_clk`` flops
and one for ``apb_clk``. In the RTL the scan outputs are tied low; the chains are stitched
after placement. The spare flops join the chains of their level like every other flop, 16 in
the tile and 40 on the top's own chains. The tile's chains are stitched again once its clock tree stands, leaf by leaf,
so that nearly every shift hop joins two flops of one leaf and needs no hold cell.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``MUTE[3:0]`` (APB)
     - ``mute_sync``
     - two-flop synchronizer
   * - ``commit_req`` (APB)
     - ``req_sync``
     - two-flop synchronizer
   * - ``apb_reset`` (APB)
     - ``apb_reset_sync``
     - two-flop synchronizer
   * - staged configuration (APB): ``chan[*].mode``, ``chan[*].delay``,
       ``chan_weight[*].rise``, ``chan_weight[*].fall``, ``coef[*].value``
     - shadow registers, ``restart_q`` through ``change``
     - qualified by ``load``, stable while pending
   * - ``commit_ack`` (dac)
     - ``ack_sync``
     - two-flop synchronizer
   * - ``cfg_loaded`` (dac)
     - ``loaded_sync`` (STATUS.LOADED)
     - two-flop synchronizer

Each is bounded by set_max_delay below one ``dac_clk`` period, with set_false_path -hold.

Floorplan
---------

Both outlines were derived in release 1.0 from the cell area of their first synthesis, the
tile's at TAPS = 9 (see Sizing), as derived below. In releases 1.4 and 1.5 the floorplan
scripts did not size the core from the synthesized area. They held the outlines of release 1.3
as fixed rows and sites, reported the utilization with and without the spare cells, and stopped
when it would exceed the planned 57% (tile) or 52% (top) by more than a point. The top's pins
kept the places of release 1.3 as well.

Release 2.0 derives its own outlines and pin places from its netlists again, at the same
utilization and aspect ratio, until its RTL freeze fixes them (Speed grade 1.25 GHz). The
figures in this section are those of releases 1.0 to 1.5.

Sizing from the synthesized area would have added a row to the top. That gives 89,396 um2,
over the 89,200 um2 of the specification, and moves the top's north pins and SRAMs (design
review, release 1.4, R1).

.. list-table:: Fixed outlines and floorplan utilization of releases 1.4 and 1.5
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - utilization without spare cells
     - with spare cells
   * - tile
     - 82.836 x 59.130, 219 rows of 1,534 sites
     - 84.996 x 61.290 = 5,209.4 um2
     - 57.05%
     - 57.50%
   * - top
     - 769.986 x 115.290, 427 rows, 0.54 um above the south edge
     - 769.986 x 115.830 = 89,187 um2
     - 51.97%
     - 52.03%

Tile
~~~~

Every plain flop of the tile becomes a scan flop after the floorplan, so the core is sized for
the cells with each flop at the area of its scan twin, at 57% and about 1.4:1:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells as synthesized, TAPS = 9
     - 16,956 cells, 2,554.1 um2
   * - with the scan twins of 3,293 flops
     - 2,794.2 um2
   * - core area at 57%
     - 2,794.2 / 0.57 = 4,902 um2
   * - core at 1.4:1, on the site and row grid
     - 82.84 x 59.13 um (1,534 sites by 219 rows), 4,898 um2
   * - space around the core
     - four rows, 1.08 um on each side
   * - die outline
     - 85.00 x 61.29 um = 5,210 um2

Before synthesis the tile was estimated at about 26,000 cells in about 98 x 70 um.

Data flows north to south: window registers, four lane columns west to east in phase order,
encoders, glitch stages and code registers along the south edge.

.. list-table:: Tile pins
   :header-rows: 1

   * - edge
     - pins
     - count
   * - north
     - ``feed_window``, ``cfg_*``, ``ctl_*``, ``dac_clk``, ``dac_rst_n``, ``scan_*``
     - 192 + 167 + 4 + 2 + 9 = 374
   * - south
     - ``code_out[307:0]`` in phase order
     - 308
   * - west
     - ``xw_code_out``, ``xw_code_in``
     - 126
   * - east
     - ``xe_code_out``, ``xe_code_in``
     - 126

374 pins on the 85 um north edge of release 1.5 is a pitch of 0.23 um, well above the 0.144 um
of M5 and M3 tracks used at three to one. The 96.66 um edge of the first 0.8 ns floorplan gives
0.26 um. Signal routing is M2 to M6. A third of the M6 tracks, in horizontal bands spread over
the tile's height, is blocked in the tile and left to the top. Power straps are on M5 and M6,
pins on M6.

Top
~~~

The eight tiles sit in one row along the south edge, R0, in tile order west to east, with
10 um plain channels. A strip of rows under the row holds the ``code_out`` port buffers. The
north strip holds, above each channel's tile pair, its sample pins, feeder slice and SRAM pair.
The two SRAMs of a pair face each other with the feeder between them (west one MY, east one
R0), since their pins are on one edge. The APB and scan ports are on the west edge, the
clock pin in the middle of the north edge. In the 1.2 layout the register file lay in the
middle of the die (x = 320 to 390 um), beside the channels' shadow registers, and only the APB
reset synchronizer stayed by the west pins. Signal routing is M2 to M7, the power
mesh M8 and M9, joined to the tiles' M6 pins, with a macro grid over each SRAM pair's M4
supply pins.

Up to release 1.5 the outline followed from the tile row and the area at 52%:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tile outline, from its floorplan at 57%
     - 85.00 x 61.29 um, eight of them 41,675 um2
   * - SRAMs
     - 8 x 8.36 x 33.60 um = 2,247 um2
   * - top cells as synthesized
     - 2,209 um2
   * - area at 52%
     - (41,675 + 2,247 + 2,209) / 0.52 = 88,712 um2
   * - width, eight tiles and nine 10 um channels
     - 8 x 85.00 + 9 x 10 = 770 um (769.99 on the site grid)
   * - core height
     - 88,712 / 769.99 = 115.2 um, 115.29 on the row grid
   * - core
     - 769.99 x 115.29 um = 88,772 um2
   * - margin below the core
     - two rows, 0.54 um
   * - die outline
     - 769.99 x 115.83 um = 89,188 um2

The north strip must also hold an SRAM with its row halos and about 10 um for the input
registers. In release 1.5 that needed at least 114.6 um of core height, so the area set the
outline.

The margin below the core keeps the lowest power rail off the die edge. The ``code_out`` pins
line that edge on M5 and stop the grid's M5 straps half a micron short of it, so a rail on the
edge would join the grid only in the channels between tiles. With the margin, the first rail
is VSS at 0.54 um and every strap lands on it.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a fix of the control logic can be made in
metal on the existing base layers.

Kinds of fix
~~~~~~~~~~~~

The metal fixes we foresee are in the control logic, of these kinds:

- Register file and its decode. A new register bit needs a flop, its clock gate and a decode
  term (AND2 or NOR2, NAND2 where the term is inverted).
- Channel control and commit logic. A changed term of ``change``, ``restart_q`` or the
  handshake needs a compare (XOR2, XNOR2) and AND-OR terms (AO21, OA21, AOI21).
- Feeder control. A select or a read-back needs a small mux, built from AO221 or AO21.
- The tile's mode, mute and glitch control. Enable terms need AND2, OR2 and NOR2, and a
  polarity fix needs an inverter.
- A load fix needs a buffer.

A typical fix is a handful of gates and one or two flops with their gating. One cluster holds
that, with two each of NAND2, NOR2 and AND2 and two inverters, so a fix can usually be made
from the nearest cluster alone.

.. list-table:: One cluster, about 2.8 um2
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``ICGx2_ASAP7_75t_L``
     - 1
     - clock gate of the spare flops
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - a new register bit, scan flop
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``, ``AND2x2_ASAP7_75t_R``
     - 2 each
     - decode terms, enables, synchronous reset
   * - ``OR2x2_ASAP7_75t_R``
     - 1
     - enable terms
   * - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     - 1 each
     - compares
   * - ``AO21x1_ASAP7_75t_R``, ``OA21x2_ASAP7_75t_R``, ``AOI21x1_ASAP7_75t_R``
     - 1 each
     - AND-OR terms, a two-way mux with an inverter
   * - ``AO221x1_ASAP7_75t_R``
     - 1
     - a select or read-back mux
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - polarity fixes
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - a load fix
   * - ``TIELOx1_ASAP7_75t_R``
     - 4
     - ties the 39 free inputs, 12 to a cell
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - ties the clock gate's enable

That is 24 cells. The 39 tied inputs are the flops' D and SI and the 35 inputs of the logic
cells.

Count and placement
~~~~~~~~~~~~~~~~~~~

The count follows from the distance a fix may span. We want most logic of the tile within
about 20 um of a cluster. Eight clusters in four columns and two rows split the tile's
82.836 x 59.130 um core into regions of 20.7 x 29.6 um, whose corners lie 18.0 um from their
centre.

At the top the logic lies mostly in the north strip over the whole 770 um width. One cluster
for about every 40 um of width keeps that logic within about 20 um along the strip, and
rounding up gives 20 clusters, 38.5 um apart. The top's logic also sits in the channels
between tiles and in the ``code_out`` strip south of the tile row, far from any centre in the
strip, so its largest distance is much longer.

These sizes are those of release 1.5. Release 2.0 keeps both counts. In the 94.500 x 67.500 um
tile core of its first 0.8 ns floorplan, eight clusters in four columns and two rows give regions
of 23.6 x 33.8 um, whose corners lie 20.6 um from their centre. At the top the 20 clusters come
about 43 um apart over the 863 um width.

.. list-table:: Spare cells by level, release 1.5
   :header-rows: 1

   * - level
     - clusters
     - cells
     - spare flops
     - area (um2)
     - share of the core area at the floorplan
     - share of cells and of cell area, routed
     - largest distance from a logic cell
   * - tile
     - 8
     - 192
     - 16
     - about 22
     - 0.45 points (57.05% to 57.50%)
     - 1.02%, 0.75%
     - 21.9 um
   * - top
     - 20
     - 480
     - 40
     - about 56
     - 0.06 points (51.97% to 52.03%)
     - 1.94%, 1.63%
     - 70.3 um

The eight tiles hold 1,536 spare cells more. ``make check-spare-distance`` gives the spare
share of the cells and of their area on each level's routed DEF, with the cluster centres and
the largest distance; the figures above are those of the release run. In the tile half of the
logic lies within 8.3 um of a spare cell. At the top the median is 9.3 um, and the largest
distance belongs to the scan input buffers on the west edge. One top cluster landed in the
``code_out`` strip, where it is nearest to only 20 logic cells.

.. image:: images/denc_tile_spares.png
   :alt: spare clusters of the tile in red

.. image:: images/denc_top_spares.png
   :alt: spare clusters of the top in red, tiles and SRAMs in grey

The clusters are placed right after global placement, at k-means centres of the level's logic
cells (port buffers left out). Each centre is then moved to the logic cell nearest it, so that
it never falls on a macro, and detailed placement legalizes the cluster beside that logic.
Every spare cell is named ``spare_cNN_*`` for cluster NN.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

In the tile the cluster's clock gate takes ``dac_clk`` from the nearest clock gate of the
design. At the top every spare gate hangs on the ``apb_clk`` tree. With ten of the twenty top
gates on ``dac_clk`` the spare cells drew 0.044 mW, and the top's own cells went 1.1% over
release 1.3 (run record "Spare cells of release 1.4"); on ``apb_clk`` they draw 0.009 mW. A top
fix in the ``dac_clk`` domain moves the gate's clock pin to the nearest ``dac_clk`` leaf net in
metal. Either way the gate is a leaf of the tree, so a spare flop taken into use needs no new
clock buffer.

The gate's enable is tied high by the cluster's tie-high cell. We first tied it low, and
sign-off's equivalence check then left half the spare flops undecided, because a register that
holds its state has no counterpart in the RTL. A flop that loads its tied-low D on every edge
is a constant to the check, so with the enable high the check passes and the timer clocks the
spare flops. The cost is the clock power of one gate and two flop clock pins per cluster, which
the power check reports.

The spare flops' D is tied low, and they sit on the scan chains like every other flop (SE on
the scan enable, SI and QN stitched), so a flop taken into use is already shift-tested. No
flop of the library has an asynchronous reset. A fix that needs a reset builds a synchronous
one with a spare AND2 or NOR2 from the level's registered reset, as the design's own registers
do. A register that must hold its state takes the hold in its D path, and the gate's enable
stays tied high. A gate opened only on some edges would leave the cluster's second flop holding,
which the equivalence check cannot decide (design review, Release 1.5 configuration lock, M1).

Logic and tie cells are dont_touch. The flops and the gate are not, because the tree builder
and the chain stitch must connect them, and a dont_touch flop stops the tree builder.

Every project check treats spare cells by their prefix and checks their count against the
plan: the placement check of constraints (spare flops among the clocked registers), the chain
checks of both levels, scan shift, the gated share, the Vt share, the floorplan checks, the
power classes (spare cells as a class of their own) and ``make check-spare-distance``.

Layers of a metal fix
~~~~~~~~~~~~~~~~~~~~~

A metal fix may change M1 to M7 at the top. In the tile it may change M1 to M6, but not the M6
bands reserved for the top's east-west buses. These are the middle third of each fifth of the
tile height:

.. list-table::
   :header-rows: 1

   * - band
     - y (um)
   * - 0
     - 4.086 to 8.172
   * - 1
     - 16.344 to 20.430
   * - 2
     - 28.602 to 32.688
   * - 3
     - 40.860 to 44.946
   * - 4
     - 53.118 to 57.204

The table is that of the 61.29 um tile of release 1.5. The bands follow the die height, so in
release 2.0 they move with the tile's outline until its RTL freeze.

RTL freeze
----------

The RTL is frozen at commit bcdae81, which set TAPS = 9. All ten testbench runs, coverage and
mutants pass at both levels on it, and the tile's whole sign-off found no functional fault.
From here an RTL change needs a reason from a report, a review finding or a failing test.
Releases up to 1.2 keep that RTL. Release 1.3 changed the function by patches on a copy of it.

Release 1.4 changes the RTL twice, each for a written reason:

- The per-channel weights are in the sources (``rtl/top_register_file.v``, the model, the case
  generator and cases, the testbench), because 1.3 specified them. The four WEIGHT(c)
  registers are one generate block ``chan_weight[c]``, and channel 0 no longer keeps the 1.2
  names ``weight_rise``, ``weight_fall`` and ``u_weight_gate``.
- The feeder's input stage (``rtl/top_feeder.v``, see Input stage), because of the worst setup
  path of the 1.2 top.

Release 1.3 stays buildable from its own commit, 7c924e7. Release 1.5 keeps the RTL of 1.4
frozen and changes the function by patches on a copy of it (Configuration lock in release 1.5).

Release 2.0 changes the RTL for timing at 0.8 ns and folds the lock of 1.5 into the register
file (Speed grade 1.25 GHz). Its RTL is frozen as of commit 981727d, the last RTL change, after
the first full pass of both levels (run record "First full pass at 0.8 ns"). On that RTL the top
bench and ``tile_unit_tb`` pass every run, the top's coverage check, whose design holds the
tile's RTL too, reads 100% of lines and branches, and the top's mutants check passes. The locked ``denc_tile_tb`` still models 16
stages (design review, G1). The freeze also fixes the outlines and the top's pins as the first
pass placed them (commit cf54d2f):

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - goal for ``die_area_um2``
   * - ``denc_tile``
     - 96.660 x 69.660 um
     - 94.500 x 67.500 um, 250 rows of 1,750 sites
     - 6,733.3 um2
   * - ``denc_top``
     - 863.298 x 130.680 um
     - 863.298 x 130.140 um, 482 rows
     - 112,815.8 um2

These areas are the goals that the specification's limits take once the freeze is reviewed. A
floorplan stops when its cells would need more than a point over the planned utilization.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. The top's are the
specification's. The tile's are split from them so that each path across the boundary fits
one period with the setup uncertainty of 30 ps. The budgets of release 2.0 at 0.8 ns are in
Speed grade 1.25 GHz. Release 1.5 at 1.0 GHz has these:

.. list-table:: Port budgets of release 1.5
   :header-rows: 1

   * - port
     - budget
     - derivation
   * - top ``smp_*``
     - input 500 ps
     - specification; 470 ps left to the input register
   * - top ``code_out``
     - output 350 ps
     - specification
   * - top ``apb_p*``
     - input and output 4,500 ps at 10 ns
     - specification
   * - tile ``feed_window``, ``ctl_*``, ``cfg_*``, ``dac_rst_n``
     - input 400 ps
     - top register (about 60 ps) and up to 150 um of buffered wire; 570 ps left in the tile
   * - tile ``code_out``
     - output 600 ps
     - the top keeps 1,000 - 350 - 30 - 400 = 220 ps for port buffers and wire
   * - tile ``xe_code_out``, ``xw_code_out``
     - output 700 ps
     - launch to pin at most 270 ps
   * - tile ``xe_code_in``, ``xw_code_in``
     - input 400 ps
     - 130 ps of channel between tiles; 570 ps for the AND terms and first carry-save levels

``apb_prdata`` and ``apb_pslverr`` are combinational from ``apb_paddr``, with
10,000 - 2 x 4,500 - 30 = 970 ps between the two APB budgets in every release. The read mux
holds the four WEIGHT(c) entries, and the path must close at SS.

Output hold budgets are given as a pair against the reference register in the SDC. The flow
keeps that pair, sets its minimum again to the late less the early arrival there, which never
binds, and adds the minimum counted from the early arrival with ``-add_delay``. This is done
for ``code_out``, ``scan_out`` and the APB outputs, so the layout tool's warning that a
minimum output delay lies over the maximum appears in no log (run record "Output hold budgets
of the top"). Sign-off's SDC keeps the budgets counted from the mean clock arrival.

Sizing
------

The sizing parameter ``TAPS`` is set so that the tile comes nearest 26,000 cells. The first
synthesis of the tile at the slow corner, with every register kept and before scan, clock tree
and repair, gave these counts.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - registers
     - area (um2)
   * - 5
     - 12,206
     - 2,505
     - 1,822.9
   * - 7
     - 14,568
     - 2,899
     - 2,181.1
   * - 9
     - 16,956
     - 3,293
     - 2,554.1

Every value falls short of the estimate, so we take the largest, TAPS = 9. Its cell area sets
the tile's outline in the floorplan section. The register map
holds up to eight coefficients a set, so it needs no change for it. The top's own logic came
to 12,910 cells at TAPS = 7, against the estimate of 12,000. Nothing is added to reach a size.

Test plan
---------

The self-checking testbench drives the top from files that the reference model writes and
compares every code word in every cycle. Each case is a pair of files in ``tests/cases``,
written by the case generator with the model.

Time base: ``dac_clk`` has period P (``+period_ns``, 1.0 by default) and rises at
(k + 0.5)·P for edge k = 0, 1, 2 and so on. ``apb_clk`` has period 10·P and rises at
(10j + 5)·P for APB edge j, so APB edge j lies between dac edges 10j+4 and 10j+5. At
P = 0.8 ns the ratio gives ``apb_clk`` an 8 ns period instead of its 10 ns, so
``test=apb_errors`` carries ``+period_ns=1.0``. The power workloads run at P = 0.8 ns, with
``apb_clk`` at 125 MHz in the simulation (design review, Release 2.0 speed grade, G2).

``NAME.dac`` has one line per dac edge k, five hexadecimal fields separated by a space:

.. list-table::
   :header-rows: 1

   * - field
     - digits
     - meaning
   * - R
     - 1
     - bit 0 ``dac_rst_n``, bit 1 ``apb_rst_n``; driven at time k·P
   * - V
     - 1
     - ``smp_valid``, driven at time k·P
   * - DATA
     - 128
     - ``smp_data[511:0]``, driven at time k·P
   * - F
     - 1
     - bit 0: check ``code_out`` after edge k; bit 1: the workload's sustained window; bit 2:
       the latency marker word is captured at edge k; bit 3: a watched window around a commit
   * - CODE
     - 616
     - expected ``code_out[2463:0]``, compared at time (k+1)·P when F bit 0 is set

``NAME.apb`` has one line per APB edge j, nine hexadecimal fields:

.. list-table::
   :header-rows: 1

   * - field
     - digits
     - meaning
   * - S E W
     - 1 each
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, driven at time 10j·P
   * - ADDR
     - 3
     - ``apb_paddr``
   * - WDATA
     - 8
     - ``apb_pwdata``
   * - C
     - 1
     - checks at time (10j+4)·P: bit 0 ``apb_pready``, bit 1 ``apb_pslverr``, bit 2
       ``apb_prdata``
   * - RDY ERR
     - 1 each
     - expected ``apb_pready``, ``apb_pslverr``
   * - RDATA
     - 8
     - expected ``apb_prdata``

The resets change at k·P, so ``apb_rst_n`` never changes on a line with k = 5 (mod 10), where
that time is an APB edge. The APB lines already hold the wait states that the model predicts. Both files cover the same
time, the APB file having one line for every ten dac lines.

.. list-table:: Runs, each ends with BENCH PASS
   :header-rows: 1

   * - run
     - contents
   * - ``test=workload``
     - four channels in NRZ, sustained random samples; ``FIGURE codes_per_cycle`` and
       ``FIGURE latency_cycles`` at D = 0
   * - ``test=partial``
     - channels 0 and 1 active, 2 and 3 muted
   * - ``test=idle``
     - all channels muted
   * - ``test=modes``
     - the three modes and mode changes by commit in traffic
   * - ``test=delays``
     - D = 0, 1, 2, 5, 126, 127 past the 128-entry wrap, in all three modes
   * - ``test=mute``
     - mute and unmute in traffic, restarts at D = 0, 1, 2, 127, the stream of the review's
       finding on restarts at D = 0 and 1
   * - ``test=dac_reset``
     - a dac reset alone in traffic, a sample word in the first cycle after it, a commit
       pending across it, and resets that keep a commit: after ``ack_sync`` is seen, one edge
       after ``commit_ack`` rises, and after ``commit_ack`` falls while PENDING still reads 1
   * - ``test=apb_reset``
     - an APB reset alone in traffic, an APB access in the first cycle after it, an APB reset
       just after a COMMIT, and a COMMIT accepted during a dac reset that an APB reset abandons
   * - ``test=apb_errors``
     - unmapped and misaligned addresses, writes while a commit is pending, mode 3
   * - ``test=saturation``
     - full-scale inputs and coefficients, saturation of y, of neg(y) and of corr
   * - ``test=workload_weights``
     - the full load of ``test=workload`` with a weight pair of its own in each channel
   * - ``test=weights``
     - restarts by weight, register access and errors of WEIGHT(c), each reset alone

The other cases write one weight pair into all four WEIGHT(c) registers, so the power
workloads compare with releases up to 1.2, which wrote that pair once at 0x080. In a watched
window the bench requires exactly one run of mid-scale codes on each channel whose weights changed and none on
any other (verification notes, Per-channel weights). The testbench is the locked testbench of
release 1.3.

Speed grade 1.25 GHz
--------------------

Release 2.0 runs ``dac_clk`` at 1.25 GHz (0.800 ns), so each channel takes 10 GS/s and the block
drives 40 GS/s of codes. It is a new base, built from the sources through every stage, and a new
hard macro whose outline and pins move. Release 1.5 stays the 1.0 GHz part and is rebuilt from
its own commit, ed6fcb5.

What stays
~~~~~~~~~~

Apart from the clock, every limit holds in the same units:

- ``dac_clk`` is timed at SS 0.63 V 100 C with 5% OCV (10% on the typical-only SRAM), a setup
  uncertainty of 30 ps and a hold uncertainty of 10 ps, hold also at FF. ``apb_clk`` and scan
  shift stay at 100 MHz.
- The latency is at most 22 cycles at D = 0, with 32 codes a cycle.
- Utilization is 57% in the tile and 52% at the top, the tile about 1.4:1, channels at most
  10 um. The routing layers, and the third of the tile's M6 tracks left to the top, are those
  of release 1.5.
- The static IR drop is at most 3% per rail, 1% in the tile and 2% at the top.
- SLVT cells are at most 35%, idle power at most 15% and two of four channels at most 60% of
  full load, and at least 90% of flops are gated, all at 1.25 GHz.

Function, register map, ports, names, modes and prefixes are those of release 1.5. The lock is
in the RTL, and both levels keep their spare cells. The testbench is the locked one, and the
model and cases take the latency of 19 cycles.

Changes to the RTL for timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial synthesis of the tile at 0.8 ns on the RTL of release 1.5 left the half-product and product
registers of the equalizer within 2 ps of the clock on estimated wires, with the isolation AND
of lanes 2 and 3 (fan-out 25) and three full-adder levels in front of them. Its worst path on
unestimated wires ran from ``dac_rst_n`` into the code register at -150.5 ps. At the top the
SRAM read address (+221.6 ps at SS in release 1.5, an estimate on the SRAM's typical view) and
the ``ctl_*`` paths into the tiles come to about zero once the period loses 200 ps. The RTL
therefore changes as follows:

- Each coefficient is split into a low part of four unsigned bits, a middle part of three
  unsigned bits and a signed high part of three bits, so that no multiplier has more than four
  partial products. A stage of its own adds the three parts.
- The operands of lanes 2 and 3 are isolated at the pre-add register, one stage ahead of the
  multipliers, so that the enable adds no gate to the product paths.
- The five products of a lane are summed in pairs, the rounding constant joining the last pair,
  and the next stage adds the pairs and drops the ten low bits.
- The odd tile's same-cycle path from its partner ends after the AND terms and one full-adder
  level. The group counts and the totals take a stage each. The latency bound leaves no room to
  register the crossing itself, so the path stays.
- The weighting takes two stages: the weighted counts, then the difference, rounding and
  saturation of the correction.
- Each lane reads its own copy of the coefficients, and the tile reads the mode from a register
  of its own.
- At the top, each tile takes ``ctl_mute``, ``ctl_mode`` and ``ctl_hold`` from its own copy with
  the same next state, placed at its north pins.
- The SRAM read address is registered a cycle early, from the next write address. D changes
  only with a restart, so this adds no latency.
- The code hold selects after the decode, between the decoded word and the mid-scale code, so
  that the reset and control ports reach the code register through one gate (design review,
  Release 2.0 speed grade, G3).

The latency rises from 16 to 19 cycles (Pipeline and latency). On the re-pipelined RTL of commit
a34b706, trial synthesis of the tile at 0.8 ns gave 21,033 cells, 4,720 registers and 3,267.6 um2,
against 18,224 cells, 3,293 registers and 2,682.3 um2 for the 1.5 RTL (run record "Trial
synthesis of the tile at 0.8 ns").

Port budgets at 0.8 ns
~~~~~~~~~~~~~~~~~~~~~~

The top's budgets stay those of the specification in ns, counted from the mean clock arrival.
The tile's are split again so that each path across the boundary fits 800 - 30 = 770 ps.

.. list-table::
   :header-rows: 1

   * - port
     - budget
     - release 1.5
     - derivation
   * - top ``smp_*``
     - input 500 ps
     - 500 ps
     - specification; 270 ps left to the input register
   * - top ``code_out``
     - output 350 ps
     - 350 ps
     - specification; 420 ps from the tile's code register to the top's pin
   * - top ``apb_p*``
     - input and output 4,500 ps at 10 ns
     - the same
     - specification
   * - top ``dac_rst_n``, ``apb_rst_n``
     - at most 640 ps to the synchronizers, no hold check
     - 800 ps
     - below one ``dac_clk`` period, so that a reset reaches both flops of its synchronizer
       within a cycle; the release is synchronized there
   * - top crossings between ``apb_clk`` and ``dac_clk``
     - at most 640 ps, no hold check
     - 800 ps
     - below one ``dac_clk`` period, under the two-cycle latency of the synchronizers; the
       clocks are unrelated
   * - tile ``ctl_*``
     - input 150 ps
     - 400 ps
     - driven from the copy register at the tile's pins; 620 ps in the tile, less the insertion
       delay below the datapath gates, which sit at the first level of the tree
   * - tile ``feed_window``, ``cfg_*``, ``dac_rst_n``, ``scan_in``
     - input 300 ps
     - 400 ps
     - top register and up to 150 um of buffered wire; 470 ps in the tile
   * - tile ``code_out``, ``scan_out``
     - output 520 ps
     - 600 ps
     - 250 ps from the register to the pin; the top keeps 800 - 350 - 30 - 250 = 170 ps for
       port buffers and wire
   * - tile ``xe_code_out``, ``xw_code_out``
     - output 570 ps
     - 700 ps
     - launch to pin at most 200 ps
   * - tile ``xe_code_in``, ``xw_code_in``
     - input 260 ps
     - 400 ps
     - 200 ps to the partner's pin and 60 ps of channel and wire between the pins; 510 ps for
       the strap mux, the AND terms and one full-adder level

The tile's budgets keep their share of the period in scan shift. Flat timing across each tile
pair judges the real exchange path.

Outline
~~~~~~~

The outline is no longer frozen. The tile's floorplan counts the cells after the scan swap, each
plain flop at the area of its scan twin, adds the spare clusters, and takes them at 57% and
1.4:1 in whole sites and rows. The top's core width follows from the row of tiles, and its
height takes the tiles, SRAMs, cells and spare clusters at 52%, never less than the north strip
needs. Both are derived again on every run until the RTL freeze of this grade fixes them. The
outlines then join the locked limits as goals on die area.

.. list-table:: Outline of the first 0.8 ns floorplan
   :header-rows: 1

   * - item
     - tile
     - top
   * - cells
     - 3,269.6 um2 as synthesized, 3,613.7 um2 after the scan swap
     - 2,233 um2, with eight tiles of 96.660 x 69.660 um and eight SRAMs of 8.360 x 33.600 um
   * - spare cells
     - 8 clusters of 2.8 um2
     - 55.4 um2 in 20 clusters
   * - core
     - 94.500 x 67.500 um (250 rows of 1,750 sites), 6,378.8 um2, aspect 1.40
     - 863.298 x 130.140 um (482 rows), a row of 8 tiles and 9 channels of 10 um
   * - die
     - 96.660 x 69.660 um = 6,733.3 um2, 1.08 um around the core
     - 863.298 x 130.680 um = 112,816 um2, 0.54 um below the core
   * - utilization without and with spare cells
     - 56.65%, 57.00%
     - 51.93%, 51.98%

The tile's core lies close to the 94 x 67 um estimated in the review of this grade's plan
(design review, Release 2.0 speed grade, S1). At the top the area sets the height, since the
north strip needs about 123 um of core with this tile.

The top's ``code_out`` pins stay on the south edge under the tile pins that drive them, and
``dac_clk`` in the middle of the north edge. Because the outline moves, the other signal pins no
longer take the pin table of release 1.3. The I/O placer places them within regions:

- ``dac_rst_n`` within 20 um of the clock pin,
- each channel's ``smp_*`` within 60 um of the centre of its SRAM pair, on the north edge,
- the APB and scan ports on the west edge,
- every north pin clear of the M5 strap pairs of the grid.

Power grid
~~~~~~~~~~

At 1.0 GHz the top's static drop was 1.56% of VDD, and the tile's 0.63% (run record "Release
1.5"). With the power rise below they scale to about 2.3% and 0.9%, and 2.3% lies over the top's
2% share. The top's M8 straps therefore go from a pitch of 10.8 um to 7.2 um and its M9 straps
from 43.2 um to 21.6 um, which is meant to cut the top's drop by at least 15%, to about 1.95%.
M8 and M9 carry no signal wires in the top, so the denser straps cost no routing. The tile's
grid is unchanged. At the first full pass the tile's drop was 0.82% against its 1%, and the top's
was not judged, since sign-off could not take the workload's power (design review, G2).

Power
~~~~~

Full-load power is expected to rise by about 40 to 45% over release 1.5, from the clock ratio
and the added registers. Each SRAM counts 3.75 mW, the 3 mW of the specification at 1.0 GHz
scaled with the clock. The power workloads run at 0.8 ns (Test plan). The first full pass gave
187.79 mW of cell power over the full-load window, 62% over release 1.5 (design review, G4).

Hold
~~~~

The 1.0 GHz top needed 973 hold cells on ``smp_*``, where the capture registers of channels 2
and 3 are clocked up to 31 ps after the reference register (run record "Input stage of the
feeder in release 1.4"). It also kept a spare cluster in the ``code_out`` strip, near only 20
logic cells. Both are carried items of this grade. They are to be fixed at their causes in this
base where that can be done, or else listed as open.

Status
~~~~~~

The RTL builds 19 stages, and the top bench passes every run at latency 19 with 32 codes a
cycle. Both levels have been through a first full pass at 0.8 ns (run record "First full pass at
0.8 ns"). The RTL freeze of this grade is not yet done. Layout figures elsewhere in this document
belong to release 1.5 or earlier.

Per-channel weights in release 1.3
----------------------------------

Release 1.3 added the per-channel weights as a functional ECO on the routed and signed-off top
of release 1.2 (commit 2e1cc30), with the RTL, model, cases and testbench changed by patches on
a copy of the sources. Channel 0 kept the 1.2 register names so that its flops stayed in the
layout. The new registers, gates and read logic were placed from their budgets and routed
incrementally, and the ECO had a sign-off configuration of its own. The release notes (Release
1.3) and the run record "Per-channel weights ECO" describe it. Release 1.4 builds the same
function from the sources, and the ECO's stages, configuration and patches have left main.

Configuration lock in release 1.5
---------------------------------

Release 1.5 adds LOCK at 0x00C (interface description, Registers). Once software sets it, every
write to CHAN, COEF or any WEIGHT(c) gives an error and changes nothing, until an APB reset
clears it. COMMIT stays allowed, so that after a dac reset, which mutes every channel until a
commit completes, software can load the locked configuration again. The ports and their
budgets, the tile, the pipeline and its latency of 16 cycles, the modes, mute, both resets, the
commit handshake and the crossings are those of 1.4.

This section describes release 1.5 as its commit, ed6fcb5, builds it. The ECO's patches, stages,
mapping and sign-off configuration have since left the sources, which now build the lock into
the register file's RTL (Register equations).

The base layers of 1.4 are out, so the lock is a metal-only functional ECO on the routed and
signed-off top of release 1.4 (commit f553936), built from the top's spare cells. No cell is
added, removed, moved or resized. At that commit the RTL and scripts of 1.4 stay frozen, and
``make`` rebuilds and signs off both 1.4 databases. The ECO's stages start from the 1.4 top's final
database of the same make run.

Patches and reference netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change stands as patches in ``eco/config_lock``, which make applies to a copy of the
sources under ``build/``:

- the register file (``rtl/top_register_file.v``), with ``lock``, its decode, the refused
  write and the read of bit 0,
- the model and its tests,
- the case generator and the cases, where ``test=apb_errors``, ``test=apb_reset`` and
  ``test=dac_reset`` gain the lock's sequences,
- the four-state reset check, which reads 0x00C and writes and reads back a CHAN register after
  reset, with PSLVERR judged (design review, Release 1.5 configuration lock, M4).

In the patched RTL ``lock`` has a clock gate of its own, like every register of the file:

.. list-table::
   :header-rows: 1

   * - register
     - next value
   * - ``lock``
     - 0 when ``apb_reset``, else 1 on an accepted write to 0x00C with ``apb_pwdata[0]`` set,
       else hold (clock gate ``u_lock_gate``)

A write to a staged register is refused while ``lock`` is set, as it is while a commit is
pending.

The patched RTL is synthesized with the 1.4 script and settings. That netlist is the reference
of sign-off's equivalence check and of the mapping's own check, and none of its cells is placed.
The bench runs on the patched copy, in CI as well.

Mapping onto the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lock uses 14 of the 24 cells of cluster ``spare_c18``, at (325.4, 96.1) um, and the
cluster's clock gate. The register file's decode and error cells that it joins lie 4 to 9 um
from it.

.. list-table::
   :header-rows: 1

   * - spare cell
     - master
     - builds
   * - ``spare_c18_02``
     - SDFHx1
     - the LOCK register, its QN giving ``!lock``
   * - ``spare_c18_17``
     - INV
     - ``apb_paddr[7:4] == 0``
   * - ``spare_c18_07``, ``spare_c18_04``
     - AND2, NAND2
     - the select of 0x00C and its inverse
   * - ``spare_c18_05``
     - NOR2
     - a write while LOCK is set
   * - ``spare_c18_03``
     - NAND2
     - no locked write to an address with ``apb_paddr[7:4] != 0``
   * - ``spare_c18_13``
     - OA21
     - the 1.4 no-error term, or 0x00C, and no locked write
   * - ``spare_c18_08``
     - AND2
     - a write to 0x00C
   * - ``spare_c18_14``
     - AOI21
     - LOCK held outside the APB reset
   * - ``spare_c18_12``
     - AO21
     - the next state of LOCK
   * - ``spare_c18_09``, ``spare_c18_06``
     - OR2, NOR2
     - a read of 0x00C while LOCK is set
   * - ``spare_c18_15``
     - AO221
     - read data bit 0
   * - ``spare_c18_18``
     - BUF
     - drives bit 0 over the 65 um wire to the port's repeaters

Left in the cluster are XOR2, XNOR2, one INV and the second flop ``spare_c18_01``, whose D stays
tied low. The other 19 clusters are not touched.

The LOCK flop stays on scan chain 40 with its scan enable, and its QN still feeds the next flop's
SI. Its clock gate ``spare_c18_00`` hangs on the ``apb_clk`` tree like every top spare gate, so
the lock needs no clock change.

Function as built
~~~~~~~~~~~~~~~~~

The gate's enable stays tied high, and LOCK holds through its D path:

    lock_next = lock & !apb_reset | write & select_lock & apb_pwdata[0]

``write`` is the register file's strobe of a taken write, which is low while ``apb_reset`` is
asserted, so this is the RTL's function. A gate opened only on the edges that change LOCK would
leave the cluster's second flop holding, which the equivalence check cannot decide (design
review, Release 1.5 configuration lock, M1).

- 0x00C is decoded from the 1.4 nets of ``apb_paddr[11:8] == 0 & apb_paddr[3:0] == 0xC`` and
  ``apb_paddr[7:4] != 0``, the latter inverted.
- The 1.4 read and error logic is left as it is, with 0x00C unmapped. Only the no-error net
  gets a spare gate in series, which sets it at 0x00C and clears it for a write while LOCK is
  set to an address with ``apb_paddr[7:4] != 0``. Within the map that is exactly CHAN, COEF
  and WEIGHT(c), and 0x000 to 0x00C stay open. The write strobe and PSLVERR both follow that
  net, so a refused write changes nothing.
- Read data bit 0 takes LOCK on a read of 0x00C through an AO221 in series with the 1.4 read
  logic of that bit, which is 0 at 0x00C since the address is unmapped there. The spare buffer
  after it drives the wire that the 1.4 gate drove.

A first table put a spare OR2 on ``mapped``, so that the 1.4 read select took 0x00C as mapped.
The 1.4 read logic of bit 0 is not 0 at 0x00C then, which the mapping's check found (design
review, Release 1.5 configuration lock, P1), and the OR2 cost every read path about 50 ps at SS.
The table above leaves ``mapped`` alone.

How nets are chosen
~~~~~~~~~~~~~~~~~~~

The mapping is a table (``flow/denc_top_config_lock/mapping.txt``) that names each spare cell,
its function and its pins. A pin that joins a 1.4 net names a query, a function of the 1.4
register map written in the mapping script. The script simulates the 1.4 netlist and takes the
nets whose vectors equal the query's. Where a row moves a net's loads, the net is the root of
its repeater tree, so that every load moves. Where a row only reads a net, the copy nearest the
cluster is taken. The resolved table lists each net with its distance and the number of nets
that matched.

The mapping's own check
~~~~~~~~~~~~~~~~~~~~~~~

The script simulates the edited 1.4 netlist against the patched RTL's netlist on 65,536 random
lanes from the same states, 12,556 points in all. These are the next state of every register,
every output port and every macro input. It fails on any difference, and on a point that only
the patched netlist has. The check is not a proof. Sign-off's equivalence check proves the
result.

Route
~~~~~

Only the 27 touched nets lose their wires: the 13 new nets, 10 nets of 1.4 and the cluster's 4
tie nets, whose pins the fix frees. The router then routes them again on the 1.4 database. No
hold repair is planned. If one is needed, it uses spare buffers and inverters or a detour of a
wire, and never a new cell.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has a sign-off configuration of its own. It includes the top's locked limits
unchanged, reads the patched copy's design, and checks equivalence against the resynthesized
patched RTL.

The frozen table starts from the 1.4 top's final layout. It keeps the ports, pins, pin order,
outline, placement, base layers and clock tree, and it compares layers M8, M9, V7 and V8 wire
by wire. Signals route on M2 to M7, so these layers hold only the supply mesh, and the fix
never reaches them. ``placement`` and ``base_layers`` hold the change to metal. The supply
straps below M8 share their layers with signal wires and are not compared.

.. list-table:: Goals of the ECO
   :header-rows: 1

   * - figure
     - at most
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0 each
   * - ``nets_rerouted``
     - 53

``nets_rerouted`` counts every net whose wires differ on any layer, so the detailed router's
rip-up of neighbours counts too. The 1.3 ECO rerouted 1,432 nets for 743 nets with changed pins,
which is 0.93 ripped-up neighbours for each changed net. The bound is the 27 touched nets plus
that allowance, 27 x 1.93 = 52.1, rounded up to 53. It is fixed before the ECO runs, and the run
record compares the figure with the mapping's net list.

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - setup at SS, top and flat with the eight tiles, func and shift
     - positive
   * - hold at FF, top and flat with the eight tiles, func and shift
     - at least +5 ps
   * - top's own full-load power, like-for-like workload
     - at most 0.5% over 1.4's 16.83 mW
   * - tile
     - that of 1.4, unchanged
   * - every other target of 1.4
     - unchanged

The release run gives the figures.
