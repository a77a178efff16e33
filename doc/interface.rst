Spectrum engine interface
=========================

This is what a user of ``spe`` sees at its ports and registers. The function
behind them is in the Spectrum engine specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south, west end
     - core clock, 75 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - south, west end
     - configuration clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - south, west end
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south, west end
     - configuration reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - a sample is present
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - west
     - sample, I in 31:16, Q in 15:0, signed
   * - ``trace_valid``
     - out
     - 1
     - ``clk``
     - east
     - a trace word is present
   * - ``trace_data``
     - out
     - 48
     - ``clk``
     - east
     - trace word
   * - ``trace_ready``
     - in
     - 1
     - ``clk``
     - east
     - the trace processor takes the word
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - ``cfg_clk``
     - north
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``cfg_clk``
     - north
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``cfg_clk``
     - north
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - ``cfg_clk``
     - north
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``cfg_clk``
     - north
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode: reset synchronizers bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both
     - south
     - scan chains

Sample input
------------

A sample is taken in every ``clk`` cycle in which ``in_valid`` is high while
the engine runs (``STATUS.RUNNING``). There is no ready signal. Samples must
be at least six cycles apart. A sample that arrives less than six cycles after
the previous accepted one is discarded and sets ``STATUS.INPUT_OVERRUN``. Samples
while the engine does not run are ignored.

Trace output
------------

The trace stream follows the usual valid/ready rule: a word is transferred in a
cycle in which both ``trace_valid`` and ``trace_ready`` are high, and
``trace_data`` holds while ``trace_valid`` is high and ``trace_ready`` is low.
The trace word is

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - resolution (0 = R0, 1 = R1, 2 = R2)
   * - 45:41
     - frame exponent (total right shift of the transform)
   * - 40:32
     - point index within the frame
   * - 31:0
     - power, unsigned

The power of a point in full-scale units is ``power x 4^exponent``.

``trace_ready`` may stay low for any time. While it is low the detector stops,
its frame keeps its bank half, and later frames may be dropped (see
Admission in the specification).

Registers
---------

The AXI4-Lite port uses byte addresses. Every access is one 32-bit word: a
write with ``axi_wstrb`` other than ``4'hF`` is refused with SLVERR and has no
effect. Addresses not listed are refused with SLVERR, and reads of them return
0. Writes to read-only registers are ignored with OKAY. A write's address and
data are taken in the same cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53504501
     - block identifier
   * - 0x004
     - ``CAPABILITY``
     - RO
     - 0x00000933
     - 3:0 complex multipliers, 7:4 resolutions, 11:8 log2 of the largest size
   * - 0x008
     - ``CONTROL``
     - RW
     - 0
     - 0 ``ENABLE``
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - 2:0 ``OVERFLOW`` per resolution (W1C), 3 ``INPUT_OVERRUN`` (W1C),
       8 ``RUNNING``, 9 ``BUSY``, 10 ``CORE_RESET``
   * - 0x010 + 0x10 r
     - ``RES_CONFIG`` (r = 0, 1, 2)
     - RW
     - 0x00010043
     - 1:0 ``SIZE``, 6:4 ``OVERLAP`` (eighths), 9:8 ``BINS``, 13:12
       ``DETECTOR``, 16 ``RES_ENABLE``
   * - 0x014 + 0x10 r
     - ``RES_PHASE`` (r = 0, 1, 2)
     - RW
     - 0, 176, 688
     - 11:0 phase in R0 samples
   * - 0x400 + 4k
     - ``TWIDDLE[k]`` (k = 0 .. 255)
     - RW
     - none
     - 31:16 cosine, 15:0 sine
   * - 0x800 + 4w
     - ``WINDOW[w]`` (w = 0 .. 511)
     - RW
     - none
     - 31:16 w[n], 15:0 w[N/2-1-n], for w = 128r + n

Bits not listed read 0, and writes to them are ignored.

A reserved code reads back and acts as the nearest legal one: ``OVERLAP``
above 4 as 4, ``BINS`` 3 as 2 (four bins per point) and ``DETECTOR`` 3 as 2
(average).

``RUNNING`` is set while the engine runs. ``BUSY`` is set while any frame holds
a bank half. ``CORE_RESET`` is set while the core is closing or in reset.

A drop sets the ``OVERFLOW`` bit of its resolution 4, 10 or 16 ``clk`` cycles
(R0, R1, R2) after the R0 sample at ``in_data`` that completes the sample at
which the frame is dropped (see Admission in the specification). An overrun
sets ``INPUT_OVERRUN`` 3 ``clk`` cycles after the discarded sample is at
``in_data``. An event in the configuration cycle of a W1C write to its flag may
be cleared by it.

Starting and stopping
~~~~~~~~~~~~~~~~~~~~~

The engine starts when ``ENABLE`` is set and the core is out of reset. At the
start it clears the decimator, the sample counters, ``OVERFLOW`` and
``INPUT_OVERRUN``, and takes ``SIZE``, ``OVERLAP``, ``RES_ENABLE`` and
``RES_PHASE`` of each resolution. These four take effect only at the next start. ``BINS`` and
``DETECTOR`` are taken for each frame when its load is granted.

Clearing ``ENABLE`` stops the engine at once: samples are ignored and no new
frame is admitted. Frames whose load has been granted finish and send their
traces. Frames still waiting in their slack are discarded without a flag.

Shared resources
----------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``TWIDDLE`` write while ``ENABLE`` or ``BUSY`` is set
     - refused with SLVERR, table unchanged
   * - ``TWIDDLE`` read at any time
     - served from copy 0, which the engine never writes
   * - ``WINDOW`` write while a load reads the same word in that cycle
     - the write waits one cycle; the load reads the old word
   * - ``WINDOW`` write during a load of that resolution
     - accepted; the frame may use old and new coefficients, word by word,
       so firmware changes a window with that resolution stopped
   * - ``WINDOW`` read at any time
     - served on the RAM's own port, no effect on the engine
   * - a read and a write pending in the same cycle
     - When the idle port takes its next transfer, a pending read goes before
       a pending write; a transfer presented while another is being taken
       waits for it.
   * - register write with frames in flight
     - frames in flight keep the settings stored with their half
   * - trace backpressure
     - see Trace output
   * - ``rst_n`` alone in traffic
     - see Resets
   * - ``cfg_rst_n`` alone in traffic
     - see Resets

Resets
------

Each reset must be held low for at least two periods of its own clock to be
seen.

``rst_n`` (core)
  Within three ``clk`` cycles after ``rst_n`` falls, samples are ignored and
  ``trace_valid`` is low; a trace word on hold is lost. The AXI port stops
  accepting new transfers no later than one ``cfg_clk`` cycle after that. A
  transfer accepted before then completes with its normal response. The core
  enters reset eight ``clk`` cycles after it closed. A shorter pulse only
  closes the core, and the engine then starts anew as below. After a shorter
  pulse, frames waiting in their slack are discarded without a flag and
  granted frames finish, but the frame being sent loses the points that the
  detector holds or reaches while the core is closed. While it is in reset,
  ``STATUS.CORE_RESET`` would read 1, but the port is closed. When ``rst_n``
  rises, the core leaves reset two or three ``clk`` cycles later and the AXI
  port opens one ``cfg_clk`` cycle after that. A transfer presented in the first
  cycle after ``rst_n`` rises waits for the port and then completes normally.
  The configuration registers and the tables keep their contents. With
  ``ENABLE`` still set, the engine starts anew.

``cfg_rst_n`` (configuration)
  The synchronized reset takes two or three ``cfg_clk`` cycles. While it is
  asserted, the AXI port accepts nothing and every register returns to its reset
  value, so ``ENABLE`` is cleared and the engine stops as described above. A
  transfer accepted in the cycles before the synchronized reset asserts is
  lost with its response; a table write or a W1C of ``STATUS`` so lost may or
  may not have been made. The core, the tables and the status flags are not
  reset. A transfer presented in the first cycle after ``cfg_rst_n`` rises
  waits for the synchronizer and then completes normally.
