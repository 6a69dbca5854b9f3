Write precompensation block wpc
================================

The block ``wpc`` shapes the write current of a multi-track tape head. It takes one NRZI
channel bit per track and clk_wr cycle from the formatter, looks up a precompensation entry
for every transition in a per-track SRAM, adds per-track and per-polarity offsets and sends a
16-bit drive word per track to the write driver. A read-back path on clk_rww measures the
timing error of each written transition and returns it through an asynchronous FIFO, so the
table entries follow the head and the tape. A host reaches the tables, the accumulators and
the status over AXI4-Lite on clk_cfg.

Four blocks serve a 32-track head. Each block serves ``TRACKS`` tracks at one bit per track
and cycle, so a block carries ``TRACKS`` x 82.5 Mb/s. ``TRACKS`` is a parameter of the top and
may be set from 6 to 10. Each track has its own SRAM macro, ``sky130_sram_2kbyte_1rw1r_32x512_8``,
and its own window, shaper, adapter, measurement unit and FIFO.

The ports, the registers and the outcome of every collision are given in the interface
description. This document gives the function, the clocking, the floorplan and the budgets
behind them.

Write path
----------

Channel bits and write level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An NRZI bit of 1 means a transition of the write current in that bit cell. The write level
``l`` toggles on every transition and is 0 after a reset of clk_wr. The polarity of a
transition is the level after it, so a rising transition has polarity 1.

A bit that arrives with ``fmt_valid`` low, or while clk_wr is in reset, enters the level and
history logic as 0. The pipeline advances in every cycle whatever ``fmt_valid`` is, so the
latency stays fixed and a gap never toggles the level. ``drv_valid`` carries ``fmt_valid``
through the same pipeline.

Lookup index
~~~~~~~~~~~~

The transition in cell ``n`` is looked up with an 8-bit index built from its polarity, the
four preceding bits and the three following bits, oldest first:

.. code-block:: text

   index = { l[n], d[n-4], d[n-3], d[n-2], d[n-1], d[n+1], d[n+2], d[n+3] }

The read side builds its pattern tags with exactly the same rule, so an index and a tag name
the same table entry.

SRAM contents
~~~~~~~~~~~~~

Each track's macro holds 512 words of 32 bits.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
     - Format
   * - 0 to 255
     - table entry of index w
     - ``{shift[15:0], boost[15:0]}``, both signed
   * - 256 to 511
     - accumulator of pattern w - 256
     - ``{sum[23:0], count[7:0]}``, sum signed

The macro has no reset, so the
host must write the table after power-up. The accumulators are cleared by hardware after every
reset of clk_wr, as described under Sweeps.

Shaping and the drive word
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a transition, the shaper adds the entry, the track offset and the polarity offset field by
field, after sign extension, and saturates each sum to eight bits:

.. list-table::
   :header-rows: 1

   * - Field
     - Sum
     - Saturated to
   * - shift
     - entry.shift + TRACK_OFFSET.shift + POL_OFFSET[l].shift
     - -127 to 127
   * - boost
     - entry.boost + TRACK_OFFSET.boost + POL_OFFSET[l].boost
     - -128 to 127

The drive word of track ``t`` is ``drv_data[16t+15:16t] = {shift[7:0], boost[7:0]}``. A
positive shift asks the driver for a later transition. A cell without a transition sends shift
code -128 (8'h80), which no transition can produce, and the write level in the boost field as
``{7'b0, l}``.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

A bit on ``fmt_data`` in cycle ``n`` gives its drive word on ``drv_data`` in cycle ``n + 8``
on every track. The tape format fixes the track-to-track timing, so the latency is the same on
all tracks. The specification's bound is nine cycles, and the spare cycle is held in reserve.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed
   * - 1
     - input register
     - west edge
   * - 2 to 4
     - window shift register
     - at the track's read-port face
   * - 5
     - SRAM read address, inside the macro, from the window and the input register
     - read-port pins
   * - 6
     - lookup register, from ``dout1``, valid after the falling edge
     - at the ``dout1`` pins, at seven tracks
   * - 7
     - shaping register
     - beside the macro
   * - 8
     - port register, drives ``drv_data``
     - east edge above the notch

The index of cell ``n`` needs bit ``n + 3``, which reaches the input register at edge 4 of
cell ``n + 3``, the same edge that ends cell ``n``'s third window stage. The read port is
enabled only for cells with a transition, and the lookup register loads only then.

The read data of both macro ports is valid about 0.6 ns after the falling edge of the clock
in the typical-only model. With the 10% derate, the lookup register and the adapter's capture
register keep roughly 4.7 ns of the 12.121 ns period at the slow corner, so nothing but the
bypass multiplexer stands between ``dout1`` and the lookup register, and nothing between
``dout0`` and the adapter's capture register. Before the chains are stitched, each ``dout``
pin's register, with the bypass multiplexer ahead of a lookup register, is moved just outside
the macro's halo across from its pin (``STITCH_READ_REGISTER_PINS``). The routed ``dout`` nets
still leave their met4 pins in detours that global routing's repair buffers. On the
seven-track layout of run 033 the worst read path, from ``dout1[7]`` of track 3 through 12
buffers to its lookup register, keeps +0.197 ns at ss with the SRAM clock pins balanced with
the flip-flops. At eight tracks every placement of these registers near the pins that was
tried failed global routing (runs 032 and 034), so that level leaves them where placement puts
them and clocks its SRAMs one stage ahead of the flip-flops, as run 030 did, and misses the
domain skew (run 031).

Adaptation
----------

Measurement on clk_rww
~~~~~~~~~~~~~~~~~~~~~~

The read front end delivers per track an 8-bit signed sample ``rb_sample`` and the detected
NRZ level ``rb_bit`` in every clk_rww cycle with ``rb_valid`` high. Because ``rb_bit`` is a
level and not an NRZI bit, the polarity of each transition is known directly, and a missed
transition cannot invert every later tag.

The measurement unit first trims the sample by the track's gain, ``x = (rb_sample * GAIN) >>> 6``,
where a gain of 64 is unity. ``x`` is a 10-bit signed value.

With ``a[k] = +1`` for level 1 and ``-1`` for level 0, a transition lies at sample ``k`` when
``l[k]`` differs from ``l[k-1]``. Its timing error is the decision-directed Mueller and
Muller error:

.. code-block:: text

   e = x[k] * a[k-1] - x[k-1] * a[k] = -a[k] * (x[k] + x[k-1])

A late transition leaves the sample at ``k`` short of the new level, so ``e`` is positive for
a late transition of either polarity. For example, a rising transition sampled at -60 and +20
instead of -40 and +40 gives ``e = +40``. The error is clamped to ``-CLAMP`` to ``+CLAMP`` and
written to the track's FIFO as ``{pattern[7:0], error[11:0]}``, with the pattern tag built from
the levels as the index is. The word reaches the FIFO at the second clk_rww edge after the edge
that takes sample ``k + 3`` into the port registers. If clk_rww stops in between, the
measurement waits in the measurement unit until the clock runs again.

A tag and its error use the nine levels ``k - 5`` to ``k + 3``. A track writes a measurement
only when all nine were valid and consecutive, so no tag is built from a level that was
received before a gap. A counter of consecutive valid samples, saturating at nine, is cleared
by a reset of clk_rww, by a cycle with ``rb_valid`` low and by loss of lock (``rb_lol``,
synchronized). For example, after a gap the first transition that is measured is one whose
``k - 5`` is the first valid sample after the gap.

Measurement FIFO
~~~~~~~~~~~~~~~~

Each track has an 8-word FIFO from clk_rww to clk_wr with Gray-coded pointers. A measurement
that finds the FIFO full is dropped and counted in the track's 16-bit drop counter, which
wraps. The write side judges full on its own copy of the read pointer, which passes three
clk_rww stages, so a measurement can be dropped and counted while a word is free. This happens
for a few clk_rww cycles after a word is read from a full FIFO, and after clk_rww restarts
until that copy is updated. Measurements can arrive in every clk_rww cycle and the adapter
takes at most one every four clk_wr cycles, so drops are normal under dense data and do not
disturb adaptation.

The two sides of a FIFO are reset by their own domains and agree on a restart by a
four-phase handshake. A side that is reset blocks its port at once and keeps its pointer
still. It raises its flush flag as soon as it sees the other side's acknowledge low, so an
acknowledge left over from an earlier flush can never end the new one, and from then on it
holds its pointer at zero. The other side sees the flag through a two-stage synchronizer, holds
its own pointer at zero, blocks its port and raises its acknowledge. It acknowledges even
while its own flag is up, except while it is in reset itself. The flushing side lowers its flag
once its own reset has ended, the acknowledge is high and the other side's pointer reads zero.
It judges the acknowledge one register after its synchronizer, so that the acknowledge is
never newer than the three-stage pointer that it is checked with. The block acts in the same
cycle as the synchronized flag, so a side is blocked no later than it could see a pointer that
jumped in a reset. While blocked, the write side discards measurements without counting them
and the read side reads as empty.

If the other clock is stopped, the flushing side stays blocked until that clock returns, so no
word is delivered twice and none that was in the FIFO at the reset is delivered later. There
is one exception. A reset of clk_rww that is taken while clk_wr is stopped reaches the read
side only two cycles after clk_wr restarts, so one measurement written before that reset can
still be taken in those cycles. A reset taken while a side's own clock is stopped acts when
that clock runs again.

Read-write port frame
~~~~~~~~~~~~~~~~~~~~~

Each track's read-write port runs a fixed frame of four clk_wr cycles, phases 0 to 3, in step
on all tracks. At phase 0 the adapter chooses the frame's work in this order of priority: a
pending host access of this track, the next word of a running sweep, and the next measurement
in the FIFO.

.. list-table::
   :header-rows: 1

   * - Frame
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - measurement {p, e}
     - read word 256 + p
     - read word p
     - write word 256 + p
     - write word p if a step is taken
   * - host read of word w
     - read w
     - data captured, answer
     -
     -
   * - host write of word w
     - read w
     - data captured
     - write the merged word to w
     -
   * - sweep
     - write 0 to word 256 + i
     -
     -
     -

A measurement frame adds the error to the accumulator, ``sum' = sum + e`` in 24 bits, and
forms ``count + 1`` in nine bits. The step is taken when ``count + 1`` is at least ``2^k``. A
step writes 0 to the accumulator and writes the entry with

.. code-block:: text

   shift' = sat16( shift - (sum' >>> (k + STEP_SHIFT)) )

and the boost unchanged, where ``sat16`` saturates to -32768 to 32767. Without a step, the
accumulator is written as ``{sum', count + 1}``. Because a positive error means a late
transition and a positive shift a later one, the entry moves against the mean error and a
constant timing error shrinks at every step. For example, with ``k`` = 2 and ``STEP_SHIFT`` = 1,
four errors of +20 give ``sum'`` = 80 and move the shift down by 80 >>> 3 = 10.

The set count is ``2^k`` with ``k`` from 0 to 7 (``CTRL.k``). With ``k`` = 0 every measurement
steps. While ``CTRL.enable`` is 0, or while a sweep runs on any track, a measurement frame
takes the measurement from the FIFO and discards it, so the FIFO keeps draining.

Every write on the read-write port is a whole word. A host write with partial byte strobes is
a read, a merge and a whole-word write in one frame, so a host access and an adaptation update
never interleave on one word.

Sweeps
~~~~~~

A sweep writes zero to all 256 accumulators of every track, one word per frame, and takes 256
frames (1024 clk_wr cycles) when no host access intervenes. A sweep starts

* in the first cycle after a reset of clk_wr ends,
* when you write 1 to ``CMD.clear``,
* when clk_wr sees a new value of ``CTRL.k``.

A start while a sweep runs restarts it at word 0 on every track. A track that is sweeping
uses every frame for the sweep, so its FIFO fills and further measurements are dropped and
counted. A track that has finished while others still sweep discards a measurement in each
frame. No measurement is accumulated from the start until every track has finished, and
``k`` takes its new value only then. Every sweep, the one after a clk_wr reset included, ends
with the adapters on ``CTRL.k``. The few measurements still in a FIFO at that moment
are accumulated under the new ``k`` into accumulators that are all zero, with entries that
did not change during the sweep. This keeps an accumulator that was filled under the old set count from
stepping an entry under the new one. For example, an accumulator with count 100 and sum 4000 at
``k`` = 7 would step by 4040 >>> ``STEP_SHIFT`` if ``k`` = 0 were applied at once, where the
correct step is 40 >>> ``STEP_SHIFT``. ``STATUS.sweep`` is 1 while a sweep runs.

A host access to a track takes that track's next frame, so a sweep on that track finishes one
frame later for each such access.

Lookup and read-write port on one word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table write on the read-write port can meet a lookup of the same word on the read port at
the same clock edge. The macro does not define the read data then, so the lookup register
takes the written word instead, and the lookup sees the new entry. A lookup one cycle earlier
sees the old entry, and one cycle later the new one from the array.

Host access
-----------

The host reads and writes global registers, per-track registers and every word of every
track's SRAM over AXI4-Lite. The address map is in the interface description. Register
accesses complete in the clk_cfg domain. A track access is passed to clk_wr as a toggle with
held address and data, waits for its frame, and returns as a toggle with held data. The answer
carries the same toggle value as its request, so an answer can never be taken for an earlier
request.

Gain and clamp are sent to clk_rww by a four-phase handshake after every write of a GAIN or
CLAMP register and after a reset of either side, so the read side always ends up with the
values that you read back. Drop counters are returned to clk_cfg by a four-phase handshake
that repeats continuously, so a DROPS read is at most 32 clk_rww cycles old.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Domain
   * - clk_wr
     - west edge, chip write synthesizer
     - 12.121 ns (82.5 MHz)
     - 0.35 / 0.05 ns
     - write path, adapters, FIFO read sides
   * - clk_cfg
     - north edge, clk_wr / 2 from the same source
     - 24.242 ns
     - 0.70 / 0.05 ns
     - host
   * - clk_rww
     - notch, read front end's timing recovery
     - 12.004 ns (83.3 MHz, for tape-speed drift), range 62 to 83.3 MHz
     - 0.35 / 0.05 ns
     - measurement, FIFO write sides
   * - clk_scan
     - south edge, tester
     - 40 ns
     - 1.20 / 0.05 ns
     - every domain in shift

Every clock has a 50% duty cycle at its port, and the falling-edge SRAM reads rely on that
half cycle. clk_cfg and clk_wr come from one source with a fixed phase, and every clk_cfg rising edge
coincides with a clk_wr rising edge. The paths between them are timed like any register path
and have no synchronizer. clk_rww is asynchronous to both, and every crossing to or from it
uses a synchronizer, a Gray-coded pointer, or held data qualified by a synchronized handshake.

clk_wr and clk_rww each pass a clock controller. The controller synchronizes ``scan_trigger``,
and in capture opens an ``sdlclkp`` gate for exactly two cycles after each rising edge of the
trigger. A multiplexer after the gate selects clk_scan in shift. The cfg domain takes clk_scan
whenever ``scan_mode`` is high, and the tester holds clk_scan low during capture, so the cfg
domain is held then.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Domain clocks
   * - func
     - 0
     - 0
     - clk_wr, clk_cfg, clk_rww through open gates
   * - shift
     - 1
     - 1
     - clk_scan in every domain, clk_wr and clk_rww at their controllers
   * - capture
     - 1
     - 0
     - two full-rate pulses of clk_wr and of clk_rww per trigger, cfg domain held

Resets
------

Each domain has its own reset port, ``rst_wr_n``, ``rst_cfg_n`` and ``rst_rww_n``, active low.
Each passes its own synchronizer of two flip-flops with asynchronous clear, followed by one
plain flip-flop, so the domain reset asserts and releases at a clock edge. The logic of every
domain resets synchronously from it. An asynchronous assertion inside the logic could change a
macro's chip select, a FIFO pointer, a host toggle or a register that clk_wr reads inside a
setup window, and a synchronous reset rules that out.

The domain reset asserts at the first rising edge after its port falls, since the plain
flip-flop takes the synchronizer's cleared output, and the logic takes its reset state at the
next edge. It releases at the third or fourth rising edge
after the port rises, and the logic runs from the edge after that. A port pulse of 1 ns or
more is always taken. A reset that arrives while the domain's clock is stopped is held in the
synchronizer and acts within three edges once the clock runs. Every AXI ready and valid output
is gated by the clk_cfg domain reset, so no transfer is accepted or presented at the edge at
which that reset acts. In scan mode a multiplexer after the synchronizer takes the domain reset
straight from its port, so the tester controls it.

A reset of one domain alone clears that domain and nothing else, and no port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - rst_wr_n
     - Write level, window and pipeline clear, ``drv_valid`` is 0 and bits are taken as 0.
       Frames stop and the macro operation at the reset edge either completes or is
       cancelled whole. A pending track access completes with SLVERR, and its write leaves
       the word either unchanged or written. A new track access completes with SLVERR and has
       no effect. The FIFO read sides flush. A sweep of all accumulators starts after the reset
       ends. Table entries are kept.
   * - rst_cfg_n
     - AXI stops accepting, registers return to their reset values, and gain and clamp are
       sent again. A track access in flight is discarded on the clk_wr side. If ``CTRL.k``
       was not 0, its return to 0 starts a sweep.
   * - rst_rww_n
     - Measurement pipelines and valid counters clear, drop counters clear, the FIFO write
       sides flush, and gain and clamp return to 64 and 2047 until the host's values arrive
       again.

The gain and drop-count handshakes between clk_cfg and clk_rww take a known state from the
reset of either side alone, so they also start from a known state in a four-state simulation of
the netlist. The receiving side holds its acknowledge high while it is in reset, and the clk_cfg
side of the drop counts holds it for two cycles more. The sending side takes that acknowledge
as the answer to any request it has raised, lowers the request and sends again only after the
acknowledge has fallen. A reset of the sending side never withdraws a raised request. It waits
for the acknowledge instead, so a request cut short can never reach the other side while the
held data change. The receiving side loads only a request that it has seen low and then high
outside its reset, so a transfer that meets a reset is dropped and sent again. clk_rww asks
for gain and clamp after its own reset with a flag of its own, clk_cfg sends them after its
reset, and the drop counts are sent continuously.

A receiving side in reset can end a request one sending cycle after it rose, and the sending
side can then change its held data two of its cycles after the rise. The receiving side loads a
request no later than three of its own cycles after the rise, because one cycle may be lost to
a metastable first stage and the synchronizer has two stages. For gain and clamp that is 36 ns,
within the 48.5 ns of two clk_cfg cycles. For the drop counts, three clk_cfg cycles (72.7 ns)
exceed two clk_rww cycles, so the clk_cfg side keeps its acknowledge high until such a request
has ended instead. clk_rww lowers a request at most four of its cycles (48.5 ns) after the
acknowledge rises at the first edge of the reset. A reset lasts at least two clk_cfg cycles, so
with the two extra cycles the first request that clk_cfg can load after the reset is sampled at
least three clk_cfg cycles (72.7 ns) after the acknowledge rose. Three clk_rww cycles fit in
48.5 ns above about 62 MHz, and four fit in 72.7 ns above about 55 MHz, which sets the lower end
of the clk_rww range in Clocks and modes.

``rb_lol`` and ``scan_trigger`` are asynchronous and reach only synchronizer inputs.

Floorplan
---------

The die is a 1.6:1 rectangle with a south-east notch of 40% of its width by 45% of its height,
kept free of cells, rows and routing for the read front end. Utilization, counted as standard
cells, taps and macros over the core less the notch, is 45%. The outline is sized from the
scan-inserted cell area plus a growth allowance for the clock tree and repair. The plan allowed
15%, but placement repair alone added 16.9% before any clock tree (run 003), so the allowance
is 25%.

At seven tracks, 293,882 um2 of scan-inserted cells plus 25% and 1,991,769 um2 of macros give
a die of 3246.68 by 2029.12 um and a notch of 1298.58 by 913.92 um (run 004). The design reads
44.6% after placement repair.

The routed design of run 006 holds the areas below (``make outline``, filler cells left out).

.. list-table::
   :header-rows: 1

   * - Part
     - Count
     - Area
   * - standard cells, antenna diodes included
     - 48,091
     - 383,313 um2
   * - taps
     - 43,361
     - 54,253 um2
   * - SRAM macros
     - 7
     - 1,991,769 um2
   * - total over a core less notch of 5,356,801 um2
     -
     - 2,429,335 um2, 45.4%

At 45% over the core less the notch, with taps counted as their share of the rows, the routed
area needs 5,402,478 um2. The 1.6:1 outline with the 40% by 45% notch that gives it is 3260.40
by 2037.75 um with a notch of 1304.16 by 916.99 um, 0.4% larger in each direction than the
present outline, which therefore stands.

Macros
~~~~~~

A macro is never turned by 90 degrees, because the met4 sides of its power ring run along its
short sides and must cross the horizontal met5 straps. Each macro's long sides carry its
ports. In orientation R0 the read port (``dout1``) lies on the north side and the read-write
port (``din0``, ``dout0``, ``wmask0``) on the south side, with the read controls on the east
side and the read-write controls on the west side.

The macros stand in columns in the west part of the die. Rows alternate between R0 and MX, so
that two read-port faces share one channel and two read-write faces share the next. The left
column is R0 or MX and the right column is mirrored in Y, so both columns' read controls face
the central channel.

The arrangement is defined for every track count. Up to seven tracks the columns have three
rows, from eight tracks on four. The left column is filled from the bottom, then the right
one, and any further macros go into a third column from the top row down, in the north band
above the notch, with their read-write controls facing the right column's across the east
channel. The die grows at 1.6:1 until the stack fits with the planned channels and with room
beside the notch and east of a third column.

.. list-table::
   :header-rows: 1

   * - TRACKS
     - Left, right and third column
     - Rows
   * - 6
     - 3, 3, 0
     - 3
   * - 7
     - 3, 3, 1
     - 3
   * - 8
     - 4, 4, 0
     - 4
   * - 9
     - 4, 4, 1
     - 4
   * - 10
     - 4, 4, 2
     - 4

The channel sizes below are the plan's. When the stack is lower than the core, as at seven
tracks with three rows, the horizontal channels grow in proportion to fill the height.

.. list-table::
   :header-rows: 1

   * - Channel
     - Faces
     - Size at the estimate
   * - south margin
     - RW of row 0
     - 80 um
   * - rows 0 and 1
     - read ports of both rows
     - 80 um
   * - rows 1 and 2
     - RW ports of both rows
     - 130 um
   * - rows 2 and 3
     - read ports of both rows
     - 80 um
   * - north margin
     - RW of row 3
     - 80 um
   * - west, centre, east
     - RW control, read control of both columns, RW control
     - 85, 200 and 85 um

With two columns of four, the stack is 85 + 2 x 683.1 + 200 + 85 = 1736 um wide and
80 + 4 x 416.54 + 80 + 130 + 80 + 80 = 2116 um high, and run 002 placed it in a die of 3447 by
2154 um at eight tracks. At seven tracks three rows of 416.54 um leave the channels at about
twice the plan's sizes in a core of about 2000 um, and the seventh macro sits above the
notch, whose top lies at 914 um.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west channel
     - input registers, clk_wr controller and root, reset synchronizers
   * - read-port channels
     - each track's window, lookup and shaping
   * - read-write channels
     - each track's adapter
   * - beside the notch's west face and above its north face
     - measurement units, FIFO write sides, clk_rww controller
   * - east edge above the notch
     - the ``drv_data`` port registers in one cluster
   * - north edge, east of the stack
     - host, AXI pins, clk_cfg root and its delay
   * - south edge
     - scan pins, beside the notch and in the channel mouths

Signals use met1 to met4, so no signal crosses a macro and every signal runs in the channels.

Clock tree
----------

The insertion delay of clk_wr and clk_rww, counted from the port with its modelled driver and
with the 5% late derate, is at most 3.5 ns at the slow corner through the controllers. Skew is
at most 0.6 ns within each domain and from clk_wr to clk_cfg, and 0.4 ns across the
``drv_data`` port registers. The port registers of each clock lie within 0.45 ns of each other
at every corner.

Each clock leaves its controller on a trunk that follows the data flow through the channels and
never turns back towards its root. The trunk carries taps, each tap drives the leaf buffers of
one region, and each leaf buffer drives a compact group of flip-flops. Every path from the test
multiplexer to a flip-flop passes at most an express inverter, a local trunk driver, a tap and a
leaf buffer.

.. list-table::
   :header-rows: 1

   * - Clock
     - Root
     - Trunk
     - Sinks
   * - clk_wr
     - west edge, 1343 um
     - east along the read-write channel at 1280 um, 3.0 mm, node at 1.5 mm
     - 1942 flip-flops, 14 SRAM clock pins (two on each of the seven SRAMs)
   * - clk_rww
     - notch's north face, 1968 um
     - up a 0.4 mm stem to 1340 um, then west 1.2 mm and east 1.0 mm
     - 2208 flip-flops
   * - clk_cfg
     - north edge, 2490 um
     - south along 2520 um, 1.0 mm
     - 516 flip-flops

The tree is built by its own script, not by the tree builder, in these steps:

1. The flip-flops are split by the median of the longer side until each region holds at most
   150 of them within a half-perimeter of 500 um, and each region gets a tap (clkbuf_16) on the
   trunk at the point nearest to its centre. Each region is split the same way into leaf groups of
   at most 30 flip-flops within 200 um, with a clkbuf_16 leaf buffer in the middle of each. At
   eight tracks (``CTS_TAP_CLEAR_MACROS``), a tap whose straight wire across to its region would
   pass over a macro moves along the trunk into the channel beside that macro, 5 um past its
   halo, so that its wire runs up the channel at the length that the placement estimate sees.
2. An arm whose path from the root (stem and arm) is longer than 1.8 mm gets a node halfway
   along that path, so clk_wr has one node and clk_rww and clk_cfg have none. An express inverter
   (clkinv_16) at the root drives the bare wire to the node, so that the taps near the root don't
   load the path to the far ones.
3. At each node, every run of up to 12 taps gets a local driver of its own, a clkbuf_16 where the
   clock arrives in its own polarity and a clkinv_16 behind the express inverter. Every path thus
   passes zero or two inverters. A clkbuf_16 driving 34 taps over 1.5 mm had given 0.83 ns of
   slew.
4. Every SRAM clock pin gets a tap of its own with no leaf. The cell that drives the pin, its
   tap or the clkbuf_16 beside a pin more than 200 um from the tap, is balanced in step 5 as a
   leaf of one sink. The eight-track level leaves these cells out of the balance
   (``CTS_BALANCE_SRAM_PINS``), so its SRAMs are clocked one stage ahead of the flip-flops.
5. Delay cells (clkdlybuf4s50_2 of about 0.9 ns and clkbuf_2 of about 0.17 ns at ss) then bring
   the early taps as a whole to within 0.35 ns of the latest tap, and every leaf of the domain to
   within 0.25 ns of the domain's latest leaf. They also delay the clk_cfg root to the mean
   arrival of clk_wr, and early port registers to within 0.25 ns of the latest of their clock.
   These cells come on top of the four stages of step 3's rule, but only on paths that arrive
   early.
6. After detailed routing, the ECO stage (``flow/eco.tcl``), a repair stage of the flow and not
   an ECO on a frozen design, reads the extracted wires at ss and ff and repairs the tree where
   the routed wires differ from the placement estimate that steps 1 to 5 judged:

   * A leaf buffer whose sinks' mean late arrival at ss, with the 5% derate, is later than
     3.2 ns loses the delay cells of step 5 that stand directly ahead of it, the one next to it
     first, until its expected arrival is 3.2 ns or less, and never so many that it falls below
     the earliest leaf of its clock. Cells ahead of a tap, which delay every leaf of the tap,
     stay. On run 010 the five latest clk_wr leaves, between the middle and bottom macro rows,
     had one or two cells each, and their sinks came at 3.22 to 3.55 ns.
   * A clock net of one load whose slew at ss is over 0.675 ns loses its antenna diodes and
     gets a clkbuf_16, beside the pin just outside the macro's halo where the load is an SRAM
     clock pin, or halfway along the routed wire where it is a leaf buffer or a delay cell. On
     run 010 the tap wires of the two bottom-row clk0 pins ran about 1070 um and ended on the
     SRAM's small input gate, so global routing had hung 162 and 165 diodes on them, and their
     load gave the pins 0.85 and 0.89 ns of slew.

   * A leaf that is still late with no delay cells left moves its sinks to the nearest leaf
     of its clock that arrives in time, within 100 um and with room for them, at most 30 sinks
     within the 200 um span of step 1 together. The cells ahead
     of it stay as an unconnected load of the tree, so the trunk keeps its routed wire.

   The stage then repairs data slew, SRAM output loads and hold in func and shift on the same
   wires and routes the changes. It runs four times (``ECO_ROUNDS``), each time on the last
   round's routed result, because routing the changes moves some slews by 0.1 ns. After three
   rounds, a buffer ahead of five SRAM data inputs left one of them at 0.759 ns of slew once
   routed at eight tracks (run 029), and at seven tracks a wire behind a buf_16 stayed at
   0.834 ns (run 033); the fourth round repaired both.

The skew limits count every clock sink of a domain, flip-flops and SRAM clock pins, with the 5%
derate. The ten registers of the two clock controllers run on the port clock ahead of the gate,
and their only path into the tree is the gate's enable, so they are outside the balanced tree.

clk_scan enters on the south edge and reaches the test multiplexers of the three domains on the
west edge, on the notch's north face and on the north edge, over 1.5 to 3.5 mm of buffered
wire. Delay cells at the clk_scan input of the earlier multiplexers line the domains up, so that
paths between domains, which shift times as paths of one clock, keep their hold.

The stage delays below are those of the latest clk_wr path at ss on the tree database, with
estimated wires and the 5% derate (run 009). Each delay includes the wire that the stage drives.
A clkbuf_16 stage costs 0.35 to 0.45 ns at ss even with a light load, so the budget is set by
the number of stages, not by the wire.

.. list-table::
   :header-rows: 1

   * - Stage of the latest clk_wr path at ss
     - Load
     - Delay
   * - port driver (buf_4) and clock gate (sdlclkp_4)
     - 6 fF
     - 0.37 ns
   * - test multiplexer (mux2_4), three local drivers and the express inverter
     - 81 fF
     - 0.59 ns
   * - express inverter (clkinv_16), 1.5 mm to the node
     - 415 fF
     - 0.51 ns
   * - local driver (clkinv_16), 11 taps
     - 401 fF
     - 0.59 ns
   * - tap (clkbuf_16), 6 leaves
     - 176 fF
     - 0.63 ns
   * - leaf (clkbuf_16), 15 flip-flops
     - 66 fF
     - 0.40 ns
   * - insertion delay
     -
     - 3.08 ns

On the extracted layout of run 033 the latest clk_wr sink is reached in 3.414 ns and the latest
clk_rww sink in 2.840 ns at ss, and every skew, counted over every sink, and every spread is
within its limit at ss, tt and ff.
Before the ECO's clock repair (run 010) the latest clk_wr sinks came at 3.55 ns, behind tap
wires that run round the middle macro row. Run 006, with the stock tree builder, reached its
latest clk_wr sink in 6.36 ns: that tree was rooted near the middle of its sinks, so the trunk
first ran 1.6 mm east and the tree then spread back over the whole die in five levels and split
branches.

Port timing
-----------

Port budgets count from the mean clock arrival at the port registers. Inputs are driven by
``sky130_fd_sc_hd__buf_4`` and outputs carry 15 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``fmt_*``
     - clk_wr
     - input delay 0.8 ns min, 5.5 ns max
   * - ``drv_*``
     - clk_wr
     - output delay 4.8 ns, 0.4 ns skew across the port registers
   * - ``rb_*``
     - clk_rww
     - input delay 1.0 ns min, 6.1 ns max
   * - ``s_axi_*``
     - clk_cfg
     - 9.7 ns in and out
   * - ``scan_*``
     - clk_scan
     - 16 ns in and out, shift only

Timing exceptions
-----------------

No register path inside one clock carries a false path or a multicycle path in any mode. The
exceptions cover only the paths that leave or enter an asynchronous domain, a port that no
clock times in the mode, or the cfg domain while the tester holds it. Each of them is a bound
of 12 ns with ``-ignore_clock_latency``, just under one period of clk_wr and clk_rww, together
with a false path for hold on the same objects. The reason for each stands in a comment above
it in the SDC.

The table gives the endpoints that each command reaches at the slow corner, on the routed
database of run 017, as ``scripts/exceptions.tcl`` counts them. The bound and its hold cut
reach the same endpoints, so the count is given once for the pair. A clock named "port" is an
input without an input delay, and "none" is an output without an output delay.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Mode
     - Endpoints covered
     - Clocks involved
     - Reason
   * - bound and hold cut from ``rst_wr_n``, ``rst_cfg_n``, ``rst_rww_n``, ``rb_lol`` and
       ``scan_trigger``
     - func, shift, capture
     - 14, 2,998, 2,998
     - port to clk_wr, clk_cfg, clk_rww (func), to clk_scan, clk_wr, clk_rww (shift, capture)
     - The inputs are asynchronous and reach only synchronizer inputs. In scan mode they
       also reach every register through the reset bypass, and the tester holds them during
       each shift and capture.
   * - bound and hold cut from clk_rww to clk_wr and clk_cfg
     - func, capture
     - 354, 238
     - clk_rww to clk_wr and clk_cfg (func), to clk_wr (capture)
     - The paths carry Gray-coded FIFO pointers, flush flags and handshakes into
       synchronizers, and FIFO words and held data that a synchronized flag qualifies.
   * - bound and hold cut from clk_wr and clk_cfg to clk_rww
     - func, capture
     - 111, 42
     - clk_wr and clk_cfg to clk_rww (func), clk_wr to clk_rww (capture)
     - As above, in the other direction.
   * - bound and hold cut from ``scan_in*``, and to ``scan_out*``
     - func
     - 254, 16
     - port to every domain clock, and every domain clock to none
     - The scan ports carry data only in shift, and no tester clock is defined in
       functional mode to time them against.
   * - bound and hold cut from the formatter, read-back and host inputs (145 ports), and to the
       driver and host outputs (154 ports)
     - shift
     - 353, 154
     - port to clk_scan, and clk_scan or port to none
     - The tester holds these inputs and ignores these outputs while the chains shift.
   * - bound and hold cut from the host and scan inputs (89 ports), and to the host and scan
       outputs (57 ports)
     - capture
     - 457, 57
     - port to clk_scan, clk_wr and clk_rww, and those clocks or a port to none
     - The tester holds these inputs and ignores these outputs during a capture, and the cfg
       domain behind the host ports is held.
   * - bound and hold cut from clk_scan to clk_wr and clk_rww
     - capture
     - 530
     - clk_scan to clk_wr and clk_rww
     - The cfg domain sits on clk_scan, which the tester holds, so it launches static data
       while clk_wr and clk_rww pulse.
   * - bound and hold cut from clk_wr and clk_rww to clk_scan
     - capture
     - 154
     - clk_wr and clk_rww to clk_scan
     - The held cfg domain takes nothing that the pulsed domains launch.
   * - case analysis on ``scan_mode`` and ``scan_en``
     - func, shift, capture
     - not counted
     - none
     - The values select the mode, as given in Clocks and modes.

In shift every domain runs on clk_scan, so the crossing bounds between clk_rww and the other
clocks reach no endpoint in that mode.

None of these exceptions covers a synchronous path inside one clock. The crossing bounds name
disjoint lists of clocks, and clk_rww is asynchronous to clk_wr and clk_cfg, as clk_scan is to
clk_wr and clk_rww in capture. The port bounds start at inputs that have no input delay in the
mode, or end at outputs that have no output delay, so no clock launches or captures their paths
at the port. The script confirms both for run 017. With no exception applied, the port lists
reach no timed endpoint at all, and no endpoint that an exception covers has its worst path
launched and captured by one clock.

Note that the hold cuts on the port lists remove no hold check, because a port that no clock
times has no hold path. They are kept, since the sign-off command asks for a hold cut beside
every bound on an asynchronous input or a crossing.

Sign-off reports the endpoints that the exceptions cover as the sum of these counts over every
command and mode, each bound and its hold cut counted apart. For run 017 that is 17,460, against
30,556 endpoints timed for setup over the three modes. Counted once per mode, 749, 3,312 and
3,456 endpoints are covered in func, shift and capture, against 10,106, 10,143 and 10,307 timed
endpoints. The 28 exceptions that sign-off counts are the 22 SDC lines with a bound or a hold
cut and the 6 lines of case analysis.

You can count them again on a routed database with ``make exceptions``, which writes the table
of every command to ``build/wpc/reports/exceptions.txt``. At eight tracks the same exceptions
cover 20,392 endpoints in sum against 34,972 timed (run 030, equal to sign-off's count; 20,208 of 34,863 in run 028; the difference of 109 timed endpoints was not traced); the
constraints are the same, and the count grows with the eighth track's registers.

Eight-track level
-----------------

The level ``wpc8`` is the same top module built with ``TRACKS`` = 8 for a 32-track head that
four blocks serve. Its ports are those of ``wpc`` with eight tracks' width of ``fmt_data``,
``drv_data``, ``rb_sample`` and ``rb_bit``, and its clocks, modes, corners and limits are the
same, except that the bench must show eight tracks and at least 659 Mb/s, and the die area must
lie between 7,380,000 and 7,840,000 um2. The track count comes from the define ``WPC_TRACKS``,
which ``design8.json`` sets, because the testbench does not override parameters.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wpc``
     - ``wpc8``
   * - tracks, SRAM macros
     - 7, 7
     - 8, 8
   * - throughput on the bench
     - 577.46 Mb/s
     - 659.96 Mb/s
   * - latency, bit to driver pin
     - 8 cycles on every track
     - 8 cycles on every track
   * - logic cells at first synthesis
     - 38,009
     - 43,433
   * - cells with buffers and ties
     - 39,773
     - 45,471
   * - flip-flops
     - 4,675
     - 5,297
   * - scan chains, longest
     - 16, 315
     - 16, 360
   * - die, 45% of the core less the notch
     - 3246.68 x 2029.12 um
     - 3468.40 x 2167.84 um, 7.52 mm2
   * - notch
     - 1298.58 x 913.92 um
     - 1387.36 x 976.48 um

The plan estimated about 37,000 cells for the block. At eight tracks the first synthesis gives
43,433 logic cells, 17% over that estimate, and each track adds about 5,400 logic cells and
622 flip-flops. The planned size of ``wpc8`` is therefore 43,500 cells; the locked ceiling of
74,000 stands. The outline follows from the scan-inserted cell area with the 25% growth
allowance, as at seven tracks.

The scan chains keep their rule: 16 chains, each within one domain, in proportion to the
domain's flip-flops. At eight tracks clk_wr has 2,201 flip-flops on seven chains of 314 and 315,
clk_rww 2,517 on seven chains of 359 and 360, and clk_cfg 560 on two chains of 280.

Floorplan of the eight-track level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two arrangements were placed (run 018): two columns of four rows, which is the arrangement
rule of the floorplan script, and two columns of three rows with a third column of two macros
above the notch. Two columns of four gave the shorter read-data wires (1488 um at most from an
SRAM's read pins to its shaper, against 1602 um), the shorter clock path to the farthest macro
(2700 um from the clk_wr port, against 3178 um), the better slack at placement (+2.13 ns on
clk_wr, against +1.15 ns) and less congestion (5,393 overflows in a global route of the signal
nets, against 8,160), so it is used. The third column stands across the middle of the die, where
every east-west trunk and bus passes.

Four rows take most of the height, so the channels between them came to 109% of plan, and the
east-west traffic of all eight tracks overflowed in and over the second column. The level
therefore gives the 80 um margins above and below the stack to the channels
(``FLOOR_CHANNEL_MARGIN`` 20), plans the read-write channel at 180 um, and places at a density
of 0.42. The channels then measure 103, 232 and 103 um, and global routing, given the whole of
met3 and met4, ends without overflow (runs 020 to 024).

Clock budget of the eight-track level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees keep the stages of ``wpc``: port driver and clock gate, test multiplexer, express
inverter, local driver, tap, leaf, and delay cells only on paths that arrive early. clk_wr enters
on the west edge at 1034 um and runs east along the read-write channel at 1070 um; clk_rww enters
on the notch's north face at 2101 um and runs along the same channel at 1105 um, and clk_cfg
runs south at 2690 um. The die is 7% longer on each side, so the express wire to the node grows
by about 0.1 mm and the budget of 3.08 ns at seven tracks grows by about 0.1 ns. On the tree
database of run 023, with estimated wires at ss, clk_wr reaches its latest sink in 3.230 ns and
clk_rww in 2.583 ns, with skews of 0.328 and 0.317 ns and a clk_wr to clk_cfg skew of 0.377 ns.

Routed, run 025 missed on clk_rww: its western arm reached about 1.45 mm from the root in one
stretch of the common 1.8 mm segment, so the local driver of the farthest run of taps drove
1.35 mm of wire, which global routing laid over 3.3 mm (0.99 ns of slew at ss). The eight-track
level therefore gives the clk_rww trunk a segment of 1 mm (``CTS_TRUNK_SEGMENTS``), which adds a
node and an express inverter on that arm and keeps every clk_rww run under 0.83 mm, at 0.04 ns
more insertion on the estimate. Global routing's repairs route some tree nets again through the
crowded read-write channel, two to five times as long; the stage puts back the first route of
a tree net whose guides grew by more than 30% with the same pins (``ROUTE_CLOCK_GUIDE_LIMIT``).

On the extracted layout of run 028 at ss, the clk_rww skew was 0.699 ns, over the 0.6 ns limit.
Its latest sinks hung on one tap of the western arm's second stretch, which stood on the trunk
line below the third macro row while its four leaves lay 560 um north, beyond that macro: the
router took the tap's wire round the macro, 1.76 mm of guides for a span of 699 um (0.574 ns of
slew at ss), while the placement estimate, and so the balance, had taken it as straight. The
eight-track level therefore moves such taps along the trunk into the channel beside the macro
(step 1 above; 40 of the 161 flip-flop taps on the three trunks, run 029). At global routing the tap
nets' guides fell from 51.5 to 41.7 mm on met3, from 12.2 to 9.3 mm on met2 and from 8.8 to 6.9
mm on met1 (met4 78.9 to 80.0 mm), and the largest ratio of a tap net's met3 and met4 guides to
its span from 3.56 to 2.21. The group of the late tap now hangs on a tap at the
channel east of the macro: 0.398 ns of slew and 2.047 ns at its output, against 0.574 and
2.310 ns before.

On the extracted layout of run 030 at ss, clk_wr reaches its latest sink in 3.183 ns and clk_rww
in 2.683 ns, inside the 3.5 ns limit. Its SRAM clock pins arrive from 1.687 ns, ahead of the
flip-flops, so the clk_wr skew over every sink is 1.496 ns and the skew from clk_wr to clk_cfg
1.370 ns, over the 0.6 ns limit (run 031). The clk_rww and clk_cfg skews are 0.428 and
0.298 ns, the ``drv_data`` registers spread by 0.236 ns, and the port registers by 0.303, 0.209
and 0.107 ns.

Power
-----

VDD and VSS use met1 rails, met4 straps and met5 straps, and met5 carries power only. The met5
straps cross every macro and join the met4 sides of its ring. Power enters at the met5 strap
ends on the die edges where chip integration joins the block. Those feed points are the
sources of the static IR-drop check, which must stay under 3% per rail with each SRAM taken at
6 mW.

Test
----

Sixteen scan chains, each within one domain, are split among clk_wr, clk_rww and clk_cfg in
proportion to their flip-flops, so that the longest chain is as short as possible. Within a
domain, chain lengths differ by at most one flip-flop. The controllers and every stage of the
reset synchronizers stay off the chains, and no chain ends on the first stage of a
synchronizer.

Capture pulses
~~~~~~~~~~~~~~

Each capture must give exactly two pulses at each controller output and leaf clock pin of
clk_wr and clk_rww, and none in the cfg domain. A pulse is full-width when its high and low
times are within 20 ps of a free-running pulse at the same pin and its rising edge follows the
one before by the full period (12.121 ns on clk_wr, 12.004 ns on clk_rww) within 20 ps.
``make capture_pulse`` checks this on the final netlist without delays, and
``make capture_pulse_sdf`` with the delays of the clock networks from SDF at ss and ff, held
within 10 ps of static timing. Both sweep 200 trigger phases.

With the delays, every capture pulse equalled the free-running pulse at its pin, and all 200
captures passed at both corners (run 008, on the database of run 006). The sources are 5.940
ns high and 6.181 ns low on clk_wr and 5.882 ns and 6.122 ns on clk_rww.

.. list-table::
   :header-rows: 1

   * - Corner
     - Domain
     - Pins
     - Pulses a pin
     - High (ns)
     - Low (ns)
   * - ss
     - clk_wr
     - controller output / 17 leaf pins
     - 400
     - 6.065 / 5.604 to 5.885
     - 6.056 / 6.236 to 6.517
   * - ss
     - clk_rww
     - controller output / 9 leaf pins
     - 400
     - 6.017 / 5.798 to 5.894
     - 5.987 / 6.110 to 6.206
   * - ff
     - clk_wr
     - controller output / 17 leaf pins
     - 400
     - 5.996 / 5.913 to 5.993
     - 6.125 / 6.128 to 6.208
   * - ff
     - clk_rww
     - controller output / 9 leaf pins
     - 400
     - 5.943 / 5.902 to 5.932
     - 6.061 / 6.072 to 6.102
   * - ss and ff
     - cfg
     - controller output / 2 leaf pins
     - 0
     -
     -
