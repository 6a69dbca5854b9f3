Interface of wpc
================

This page lists what you see at the ports and in the registers of ``wpc``, and what happens
wherever two requests meet on one address or resource. ``T`` stands for the parameter
``TRACKS``. Track ``t`` uses bit ``t`` of a one-bit-per-track bus and bits ``16t+15`` to
``16t`` or ``8t+7`` to ``8t`` of a wider one.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_wr``
     - in
     - 1
     -
     - write clock, 82.5 MHz
   * - ``rst_wr_n``
     - in
     - 1
     -
     - reset of the clk_wr domain, active low, asynchronous
   * - ``fmt_data``
     - in
     - T
     - clk_wr
     - NRZI channel bit of each track
   * - ``fmt_valid``
     - in
     - 1
     - clk_wr
     - the cycle's bits are valid
   * - ``drv_data``
     - out
     - 16T
     - clk_wr
     - drive word ``{shift[7:0], boost[7:0]}`` of each track
   * - ``drv_valid``
     - out
     - 1
     - clk_wr
     - ``fmt_valid`` of the cell, eight cycles later
   * - ``clk_rww``
     - in
     - 1
     -
     - read-back clock, asynchronous, 82.5 MHz nominal
   * - ``rst_rww_n``
     - in
     - 1
     -
     - reset of the clk_rww domain, active low, asynchronous
   * - ``rb_lol``
     - in
     - 1
     -
     - loss of lock of the read front end, asynchronous, high while unlocked
   * - ``rb_sample``
     - in
     - 8T
     - clk_rww
     - read-back sample of each track, signed
   * - ``rb_bit``
     - in
     - T
     - clk_rww
     - detected NRZ level of each track
   * - ``rb_valid``
     - in
     - 1
     - clk_rww
     - the cycle's samples are valid
   * - ``clk_cfg``
     - in
     - 1
     -
     - host clock, clk_wr / 2 from the same source
   * - ``rst_cfg_n``
     - in
     - 1
     -
     - reset of the clk_cfg domain, active low, asynchronous
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - both
     - see below
     - clk_cfg
     - AXI4-Lite write channels
   * - ``s_axi_ar*``, ``s_axi_r*``
     - both
     - see below
     - clk_cfg
     - AXI4-Lite read channels
   * - ``clk_scan``
     - in
     - 1
     -
     - scan clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_trigger``
     - in
     - 1
     -
     - capture trigger, asynchronous
   * - ``scan_in``
     - in
     - 16
     - clk_scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk_scan
     - scan chain outputs

The AXI4-Lite ports are ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[15:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. There are no protection signals.

Write path at the ports
-----------------------

Present one bit per track on ``fmt_data`` in every clk_wr cycle, with ``fmt_valid`` high when
the bits are valid. The block never stalls the formatter. The bit of track ``t`` presented in
cycle ``n`` gives the drive word of track ``t`` in cycle ``n + 8``, and ``drv_valid`` in cycle
``n + 8`` equals ``fmt_valid`` in cycle ``n``.

.. list-table::
   :header-rows: 1

   * - Cell
     - ``drv_data`` field shift
     - ``drv_data`` field boost
   * - transition (``d[n]`` = 1 with ``fmt_valid`` high)
     - saturated sum, -127 to 127
     - saturated sum, -128 to 127
   * - no transition
     - -128 (8'h80)
     - ``{7'b0, l[n]}``

A bit with ``fmt_valid`` low is taken as 0. Its cell is a no-transition cell, the level does not
change and it is not a following bit of any transition's index. A transition whose following
bits fall into a gap is looked up with zeros there. While clk_wr is in reset, bits are taken as
0. From the second clk_wr edge after ``rst_wr_n`` falls, ``drv_valid`` is 0 and ``drv_data``
carries the no-transition code with level 0.

Read-back at the ports
----------------------

Present one sample and one detected level per track in every clk_rww cycle with ``rb_valid``
high. The block never stalls the read front end. A transition at sample ``k`` is measured only
if the samples ``k - 5`` to ``k + 3`` all came with ``rb_valid`` high, with ``rb_lol`` low
(after its synchronizer) and with clk_rww out of reset. Measurements that meet a full FIFO are
counted in ``DROPS[t]``.

Host registers
--------------

Addresses are byte addresses and registers are 32 bits wide. Bits 1 and 0 of the address are
ignored. Writes honour the byte strobes. Bits not listed read 0 and ignore writes, and a write
to ID, STATUS or ``DROPS[t]``, or to a bit of CMD other than bit 0, is answered OKAY and
changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x575043 in 31 to 8, T in 7 to 0
     - block identifier and track count
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] enable adaptation, [6:4] k (set count 2^k), [11:8] STEP_SHIFT
   * - 0x0008
     - CMD
     - WO, reads 0
     -
     - [0] write 1 to clear every accumulator (starts a sweep)
   * - 0x000C
     - STATUS
     - RO
     -
     - [0] sweep running, [1] rb_lol (synchronized), [2] clk_wr in reset, [3] clk_rww in reset.
       Bit 0 also reads 1 while clk_wr is in reset, and after a write that starts a sweep it
       reads 1 from the write's response until the sweep ends. Bit 1 is ``rb_lol``
       synchronized to clk_cfg, so it follows ``rb_lol`` also while clk_rww is stopped. Bit 3
       is undefined until clk_rww has run for three cycles after power-up, because the clk_rww
       domain reset comes from a flip-flop that only clk_rww clocks
   * - 0x0010
     - CLAMP
     - RW
     - 2047
     - [10:0] outlier clamp of the timing error
   * - 0x0014
     - POL_OFFSET0
     - RW
     - 0
     - [15:8] shift, [7:0] boost, signed, for falling transitions (level 0 after)
   * - 0x0018
     - POL_OFFSET1
     - RW
     - 0
     - [15:8] shift, [7:0] boost, signed, for rising transitions
   * - 0x0100 + 4t
     - TRACK_OFFSET[t]
     - RW
     - 0
     - [15:8] shift, [7:0] boost, signed
   * - 0x0200 + 4t
     - GAIN[t]
     - RW
     - 64
     - [7:0] gain trim, unsigned, 64 is unity
   * - 0x0300 + 4t
     - DROPS[t]
     - RO
     - 0
     - [15:0] dropped measurements, wraps
   * - 0x1000 + 0x800t + 4w
     - SRAM word w of track t
     - RW
     -
     - w from 0 to 511, format in the specification

Register slots of tracks ``t >= T`` and other addresses below 0x1000 answer OKAY, read 0 and
ignore writes. Addresses at or above ``0x1000 + 0x800 * T`` answer DECERR, read 0 and have no
effect.

``CTRL`` and the offsets act on the write path in the clk_wr cycle after the host write
completes. A new ``CTRL.k`` acts only after the sweep that it starts, as the specification
describes. GAIN and CLAMP act on clk_rww within 32 clk_rww cycles after the write's response.

AXI4-Lite behaviour
-------------------

The slave serves one transaction at a time. It takes a write only when address and data are
both valid, and raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle. When a
read and a write are both waiting, the slave serves the kind that it did not serve last, and
the write first after a reset. A write is answered on the B channel only after it has been
done, also for a track window, so writes are not posted. Responses are OKAY (00), SLVERR (10)
and DECERR (11).

.. list-table::
   :header-rows: 1

   * - Access
     - Latency in clk_cfg edges from the address handshake to the first response edge
   * - register read or write
     - 1 to 2
   * - track read or write, clk_wr running
     - at most 8
   * - track access with clk_wr in reset
     - 1 to 2, SLVERR
   * - address at or above ``0x1000 + 0x800 * T``
     - 1 to 2, DECERR

A track access is carried to clk_wr as a request toggle with held address and data, and is
answered by a toggle of the same value with held read data. The host takes an answer only when
its toggle equals the toggle of the request in flight.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - lookup of word w and an RW write of word w at the same edge
     - the lookup takes the written word
   * - lookup of word w one cycle before or after an RW write of word w
     - before: the old word. After: the new word
   * - host write with partial strobes to word w and a lookup of w
     - the host write is a read, merge and whole-word write in one frame, so the lookup meets a
       whole-word write and follows the first row
   * - host access and measurement update of the same entry or accumulator
     - they take different frames, in the order in which their frames start. A host access
       that is pending at phase 0 goes first
   * - step of entry p and a host write of entry p in one frame
     - cannot happen: a frame serves either one measurement or one host access. The step reads
       the entry in phase 1 of its frame, so it acts on the value that the host wrote in any
       earlier frame
   * - host write of an accumulator and a measurement of its pattern
     - the measurement adds to whatever value is in the word when its frame reads it
   * - host write of an accumulator during a sweep
     - the word ends as the host's value or as 0, order free
   * - host access and sweep on one track
     - the host access takes the frame, the sweep continues in the next one
   * - ``CMD.clear`` or a new ``CTRL.k`` while a sweep runs
     - the sweep restarts at word 0 on every track
   * - AXI read and AXI write waiting in the same cycle
     - the kind that was not served last goes first, the write after a reset
   * - two measurements in one clk_rww cycle on different tracks
     - independent: each track has its own FIFO
   * - measurement and a full FIFO
     - the measurement is dropped and counted in ``DROPS[t]``

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - track access pending or in flight when clk_wr enters reset
     - completes with SLVERR. A write in the reset's own frame leaves its word either
       unchanged or written, and every other word unchanged
   * - track access while clk_wr is in reset
     - SLVERR at once, no effect. The slave judges the clk_wr domain reset at the clk_cfg edge
       after the address handshake and while the access waits, so an access accepted in the
       last cycles of the reset can be served normally
   * - first track access after clk_wr leaves reset
     - served normally in its frame, also while the reset's sweep runs
   * - register access while clk_wr or clk_rww is in reset
     - served normally
   * - AXI request while clk_cfg is in reset
     - not accepted (ready low) until clk_cfg's reset ends. The first access after it is
       served normally
   * - rst_cfg_n while a track access is in flight
     - the access is discarded on the clk_wr side. Its write may or may not have been done
   * - read-back while clk_rww is in reset
     - ignored
   * - first samples after clk_rww leaves reset
     - counted towards the nine valid samples. The first measurement is taken no earlier
       than the ninth, and not before the FIFO's flush handshake has completed
   * - formatter bits while clk_wr is in reset
     - taken as 0, ``drv_valid`` low
   * - first bits after clk_wr leaves reset
     - taken normally. Their drive words appear eight cycles later, with the level starting
       from 0
   * - measurements in a FIFO when either side is reset
     - discarded. None is delivered twice. None is delivered after the reset, except one
       measurement when clk_rww was reset while clk_wr was stopped. With both clocks running,
       the flush completes within 32 clk_rww cycles after the reset of either side ends
   * - ``DROPS[t]`` around a reset of either FIFO side
     - the words in the FIFO at the reset, and every measurement made while either side is in
       reset or flushing, are discarded without being counted. While clk_rww is in reset,
       ``DROPS[t]`` keeps reading the count from before the reset, because no transfer runs
       then, until the first transfer after the reset, within 32 clk_rww cycles of its end
   * - rst_rww_n or rst_cfg_n and the gain and clamp in use
     - after either reset the read side uses the values that the host reads back, within 32
       clk_rww cycles of the reset's end

Test ports
----------

In functional operation hold ``scan_mode``, ``scan_en`` and ``scan_trigger`` at 0. For scan
shift, set ``scan_mode`` and ``scan_en`` to 1 and clock ``clk_scan``. For an at-speed capture,
set ``scan_mode`` to 1 and ``scan_en`` to 0, hold ``clk_scan`` low, keep ``clk_wr`` and
``clk_rww`` running, and raise ``scan_trigger``. Each of the clk_wr and clk_rww domains then
receives exactly two full-rate pulses, and the cfg domain none. Lower ``scan_trigger`` before
the next capture. The domain resets follow their ports directly while ``scan_mode`` is 1.
