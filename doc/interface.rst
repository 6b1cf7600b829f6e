Honshu-SHD interface
====================

Honshu-SHD turns one record per visible Gaussian into one 10-bit RGB color. You load a codebook chunk over one AXI4-Stream port and a residual bitstream over another, send records from the depth sorter, and take colors in record order from the color port. Every color is bit-exact against the rules on this page, which is written so that a testbench can be built from it alone.

Ports
-----

All data ports are synchronous to ``clk`` except the AHB-Lite port, which is synchronous to ``hclk``. The two clocks are asynchronous to each other, and the block works at any ratio of their frequencies, each clock at most at its frequency in the table below. Only the order of a ``STATUS`` read behind a ``CLEAR`` write has a condition on them (see Error flag).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.2 GHz (833 ps) in release 2.0, 1.0625 GHz (941 ps) in releases 1.0 to 1.4
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     - Fabric clock for AHB-Lite, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - Fabric reset, active low, synchronous to ``hclk``
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - in, out, in
     - 1, 1, 96
     - Records from the depth sorter
   * - ``cb_tvalid``, ``cb_tready``, ``cb_tdata``, ``cb_tlast``
     - in, out, in, in
     - 1, 1, 128, 1
     - Codebook stream
   * - ``res_tvalid``, ``res_tready``, ``res_tdata``, ``res_tlast``
     - in, out, in, in
     - 1, 1, 128, 1
     - Residual stream
   * - ``col_valid``, ``col_ready``, ``col_data``
     - out, in, out
     - 1, 1, 64
     - Colors to the blender
   * - ``ahb_sel``, ``ahb_addr``, ``ahb_trans``, ``ahb_write``, ``ahb_size``, ``ahb_wdata``, ``ahb_ready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY)
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``
     - out
     - 1, 1, 32
     - AHB-Lite slave outputs (HREADYOUT, HRESP, HRDATA)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 16, 16
     - Scan shift controls and chains. Hold ``scan_en`` and ``test_mode`` low in functional use.

Every handshake port follows the AXI4-Stream rule: a transfer happens on a rising clock edge at which valid and ready are both high, a source never waits for ready before asserting valid, and valid and data stay unchanged until the transfer. The three input ports are independent of each other. The block can hold any one of them off while it waits for another, so a source that waits for one port's ready before it drives another port can deadlock the system.

Records
-------

.. list-table::
   :header-rows: 1

   * - Bits of ``rec_data``
     - Field
     - Format
   * - 15:0
     - Direction x
     - signed Q1.15
   * - 31:16
     - Direction y
     - signed Q1.15
   * - 47:32
     - Direction z
     - signed Q1.15
   * - 55:48
     - Codebook entry
     - unsigned, 0 to 255
   * - 57:56
     - Chunk number
     - load number modulo 4
   * - 72:58
     - Residual offset
     - bit position in the residual ring, 0 to 32767
   * - 95:73
     - ID
     - 23 bits, returned with the color

The direction is normally a unit vector, but any value is accepted and gives the color that the arithmetic below defines.

Codebook stream and banks
-------------------------

The codebook store holds two banks. Each bank has one 256-word memory per color channel, and each 128-bit word holds the 16 signed INT8 coefficients of one channel of one codebook entry, coefficient k in bits 8k+7 to 8k.

A load is 768 beats: for entry 0 to 255, the red word, then green, then blue. Loads are numbered 0, 1, 2 and so on from reset, and load n goes to bank n modulo 2. A bank is free, loading or ready. Load n starts only when its bank is free, and ``cb_tready`` stays low until then. ``cb_tlast`` must be high on the 768th beat of each load and low on the others. It does not end a load: a load always ends after 768 beats, and each beat on which ``cb_tlast`` differs from that rule adds one to ``LOAD_ERRORS``.

A record's chunk number names its load modulo 4. The block takes the record's load as the first load number, at or after the load of the previous record, whose low two bits equal the chunk number. The first record after reset is taken relative to load 0. The host must therefore keep each record's load within three loads of the previous record's load, so that at most two loads in a row have no records. The colors of a record that breaks this rule are undefined.

A record is decoded with the coefficients of its own load, and its color waits until that load is ready. Records read their coefficients in record order, once their residuals are decoded. A ready bank that holds load s becomes free when the oldest record that has not read its coefficients belongs to a later load, which can only happen once every record of load s or earlier has read them. A load with no records still has to be sent, and it is freed when the first record of a later load has been decoded. The host sends every load in order. A bank is loading from the first beat written into it, and ready from the cycle after the 768th beat is written.

Minimum chunk size. With the codebook stream at full rate, a load is hidden behind the decoding of the previous chunk when that chunk has at least 198 records. Below that size the color port runs slower than one color every 4 cycles while the block waits for the load. The figure allows 24 cycles beyond the 768 beats for the bank handshake.

Residual stream and ring
------------------------

The residual stream is one bitstream. Beat k of ``res_tdata`` is written to line k modulo 256 of a 256-line ring of 128-bit lines, which holds 32768 bits. Within a line, stream bit i is ``res_tdata[i]``, so bit position p of the ring is bit p modulo 128 of line p / 128. Position 32767 is followed by position 0 of the next lap. ``res_tlast`` has no meaning for decoding. Each beat with ``res_tlast`` high adds one to ``RES_PACKETS``.

A record's residual offset is the ring position of its first code. The block takes the record's start as the first position, at or after the start of the previous record, whose ring position equals the offset. The first record after reset is taken relative to position 0 of lap 0. The host must write each record's codes at or after the end of the previous record's codes, and less than one ring (32768 bits) after the previous record's start.

Flow control. Lines from the start of the oldest record that has not finished decoding (or, when every record has finished, from the start of the newest record) onward are live. ``res_tready`` falls in time that no accepted beat overwrites a live line, so the stream can run up to 256 lines ahead of that start and no further. A record whose codes lie in lines that have not been written yet waits for them. A record never waits for a line that its own codes do not reach, so the last records of a stream finish even when no further beat is sent.

Residual codes
--------------

Each record has 48 residuals, in the order red 0 to 15, green 0 to 15, blue 0 to 15. Its codes alternate between a zero run and a level, starting with a run:

* A run is an unsigned Exp-Golomb code of order 0: n zeros, a one, then n info bits, most significant first. Its value is 2^n - 1 plus the info bits read as an unsigned number. The run places that many zero residuals.
* A level is a signed Exp-Golomb code of order 0: first an unsigned code with value k as above, then the residual is (k + 1) / 2 if k is odd and -k / 2 if k is even. The level places one residual.

Decoding of a record ends as soon as 48 residuals are placed, either by a run that reaches the 48th residual or by a level placed at residual 47. The next bit belongs to nobody until the next record's start.

Examples: the run code ``1`` is 0, ``010`` is 1, ``00000110001`` is 48 (a record with only zero residuals). The level code ``010`` is +1, ``011`` is -1, ``00100`` is +2.

Format errors. A record has a format error when a code has more than 12 leading zeros, a level is 0 or lies outside -2048 to 2047, or a run goes past the 48th residual. Decoding of that record stops at the faulty code, the record's color is sent with all three channels 0 and the error bit set, and ``FORMAT_ERRORS`` counts it. A format error never affects another record, because each record starts from its own offset. A code with more than 12 leading zeros ends at its thirteenth zero. A code is never longer than 25 bits in a record without format errors.

Color arithmetic
----------------

Basis. With x, y and z the signed 16-bit direction values and ``>>>`` an arithmetic shift right (rounding toward minus infinity), the block forms the products

* xx = (x * x) >>> 15, yy = (y * y) >>> 15, zz = (z * z) >>> 15, xy = (x * y) >>> 15, yz = (y * z) >>> 15, xz = (x * z) >>> 15

then the polynomials

.. list-table::
   :header-rows: 1

   * - k
     - Polynomial p_k
     - Constant K_k
   * - 0
     - (none, b_0 = K_0)
     - 9244
   * - 1
     - y
     - -16011
   * - 2
     - z
     - 16011
   * - 3
     - x
     - -16011
   * - 4
     - xy
     - 35801
   * - 5
     - yz
     - -35801
   * - 6
     - 2 zz - xx - yy
     - 10335
   * - 7
     - xz
     - -35801
   * - 8
     - xx - yy
     - 17900
   * - 9
     - (y * (3 xx - yy)) >>> 15
     - -19335
   * - 10
     - (xy * z) >>> 15
     - 94720
   * - 11
     - (y * (4 zz - xx - yy)) >>> 15
     - -14976
   * - 12
     - (z * (2 zz - 3 xx - 3 yy)) >>> 15
     - 12228
   * - 13
     - (x * (4 zz - xx - yy)) >>> 15
     - -14976
   * - 14
     - (z * (xx - yy)) >>> 15
     - 47360
   * - 15
     - (x * (xx - 3 yy)) >>> 15
     - -19335

and the basis values b_k = sat16((K_k * p_k) >>> 15) for k = 1 to 15, where sat16 clamps to -32768 to 32767. All sums and products before the saturation are exact. The constants are the real spherical-harmonic constants of degrees 0 to 3 times 32768, rounded to the nearest integer.

Coefficients. For channel c and term k, with w the signed INT8 codebook value and r the signed residual, the coefficient is sat12(16 w + r), clamped to -2048 to 2047.

Color. Each channel's sum s = sum over k of coefficient_k * b_k is exact (it fits in 32 bits). The color is t = s + 2^25, divided by 2^16 and rounded half to even, then clamped to 0 to 1023. In words, the color is (SH sum + 0.5) times 1024, with the coefficients read as Q1.11 and the basis as Q1.15.

Colors
------

Colors leave in record order, one for each accepted record.

.. list-table::
   :header-rows: 1

   * - Bits of ``col_data``
     - Field
   * - 9:0
     - Red
   * - 19:10
     - Green
   * - 29:20
     - Blue
   * - 52:30
     - ID of the record
   * - 53
     - Format error (the three channels are then 0)
   * - 63:54
     - Zero

While ``col_valid`` is low, ``col_data`` holds the last color sent. During a reset ``col_data`` is free. After it, ``col_data`` is 0 until the first color.

Throughput. With every port at full rate, no stall on ``col_ready`` and at most 12 residual codes in 128 bits per record, the block accepts a record and sends a color every 4 cycles. The block has L = 12 lanes, which ``CONFIG`` gives. Latency is not specified.

From release 2.0, ``col_valid`` is low for at least one cycle after each transfer on the color port, so colors leave at most every second cycle. That is faster than the block produces them, and it only shows as a gap between colors that a stall on ``col_ready`` has held back. Releases 1.0 to 1.4 can send a color in every cycle.

Registers
---------

The AHB-Lite slave decodes ``ahb_addr[11:0]``. A transfer starts on an ``hclk`` edge with ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` high. Only word transfers are supported: a transfer with ``ahb_size`` other than 2 or with ``ahb_addr[1:0]`` not 0 gets an ERROR response. A read of an address that no register uses returns 0 and a write to it is ignored, both with OKAY. Writes to read-only registers are ignored with OKAY, except those to clk registers while ``STATUS.CLK_RESET`` is 1 (see Access timing). A transfer that ends with ERROR has no other effect. IDLE and BUSY transfers (``ahb_trans`` 0 and 1) get a zero-wait OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - hclk
     - RO
     - 0x53484403
     - Block identifier. Bits 7:0 are the revision (see Revision). Release 1.4 reads 0x53484403, releases 1.2 and 1.3 0x53484402.
   * - 0x004
     - ``CONFIG``
     - hclk
     - RO
     - see contents
     - bits 7:0 the lane count L, bits 15:8 the decoder count (4)
   * - 0x008
     - ``STATUS``
     - hclk
     - RO
     - see contents
     - bit 0 ``CLK_RESET``: the clk domain is in reset, as seen in hclk. Bit 1 ``IDLE`` (from release 1.2): the clk domain holds no work, as seen in hclk (see Idle flag). Bit 2 ``ERROR`` (from release 1.4): an error has been counted since the last ``CLEAR`` or clk reset, as seen in hclk (see Error flag).
   * - 0x00C
     - ``SCRATCH``
     - hclk
     - RW
     - 0
     - 32 bits for software
   * - 0x010
     - ``RECORDS``
     - clk
     - RO
     - 0
     - Records accepted
   * - 0x014
     - ``COLORS``
     - clk
     - RO
     - 0
     - Colors sent
   * - 0x018
     - ``FORMAT_ERRORS``
     - clk
     - RO
     - 0
     - Colors sent with the format error bit
   * - 0x01C
     - ``LOADS``
     - clk
     - RO
     - 0
     - Codebook loads completed
   * - 0x020
     - ``LOAD_ERRORS``
     - clk
     - RO
     - 0
     - Codebook beats with a wrong ``cb_tlast``
   * - 0x024
     - ``RES_PACKETS``
     - clk
     - RO
     - 0
     - Residual beats with ``res_tlast`` high
   * - 0x028
     - ``BANKS``
     - clk
     - RO
     - 0
     - bits 1:0 bank 0 state (0 free, 1 loading, 2 ready), bits 4:2 bank 0 load number modulo 8, bits 9:8 bank 1 state, bits 12:10 bank 1 load number modulo 8. A free bank shows the load that it last held, 0 after reset.
   * - 0x02C
     - ``CLEAR``
     - clk
     - WO
     - 0
     - Writing 1 to bit 0 sets the six counters to 0, and from release 1.4 clears ``STATUS.ERROR``. Reads return 0.

Bits that the table does not list read 0. The counters are 32 bits wide and wrap. ``RECORDS``, ``COLORS``, ``FORMAT_ERRORS`` and ``RES_PACKETS`` count at the first ``clk`` edge after their transfer, ``LOADS`` and ``LOAD_ERRORS`` at the second ``clk`` edge after the beat's transfer. ``STATUS.CLK_RESET`` is not cleared by ``hresetn``: it always follows the clk domain, so a clk-register access in the first cycle after ``hresetn`` is served normally, after wait states.

Access timing. A transfer to an hclk register completes with zero wait states. An address that no register uses completes with zero wait states, also while ``clk`` is stopped. A transfer to a clk register crosses to the clk domain through a request and acknowledge handshake and inserts wait states (about six ``hclk`` cycles at the nominal clocks). A read returns the register's value at the clk edge at which the request is served. While ``STATUS.CLK_RESET`` is 1, a transfer to a clk register, a write to a read-only one included, ends with ERROR, and so does one that is waiting when the flag rises. An ERROR response takes two cycles, as AHB-Lite requires: ``ahb_resp`` high with ``ahb_readyout`` low, then both high. ``ahb_readyout`` is high and ``ahb_resp`` low in every cycle with no transfer of this slave in its data phase. ``ahb_rdata`` is 0 in every cycle except the last cycle of a read that ends with OKAY, where it carries the data.

Idle flag
---------

``STATUS.IDLE`` tells you when ``clk`` can be stopped. It is 1 when the clk domain holds no accepted record whose color has not been taken on the color port, and neither bank is loading. Both release 1.0 and release 1.1 read bit 1 as 0, and their ``ID`` ends in 0x01.

Residual lines that no record has reached yet do not count. The residual stream has no unit whose end the block could see (``res_tlast`` has no meaning for decoding), and the stream may run up to 256 lines ahead of the records, so counting its lines would hold ``IDLE`` at 0 whenever the next view tile's residuals are already written. The ring keeps its lines and pointers while ``clk`` is stopped. A bank that is loading does count, because a load is a unit of 768 beats, and a load stopped halfway would otherwise read the same as a finished one.

The flag is formed in the clk domain and crosses to hclk through a two-stage synchronizer, whose first stage feeds the second. A ``STATUS`` read takes it at the read's address phase, with zero wait states, also while ``clk`` is stopped. Its timing is counted at the block's pins, from the ``clk`` edge of a transfer to the ``hclk`` edge of the read's address phase. The bounds allow for the crossing's delay, which the constraints hold to one ``clk`` period, and for the clock latency inside the block.

.. list-table::
   :header-rows: 1

   * - Event
     - ``IDLE`` reads 0 in every read from
     - ``IDLE`` reads 1 in no read before
   * - A record is accepted, or the first beat of a load
     - 4 ``clk`` cycles plus 4 ``hclk`` cycles later
     -
   * - The color of the last record in flight is taken (no bank loading)
     -
     - 2 ``clk`` cycles plus 1 ``hclk`` cycle later
   * - The 768th beat of a load (no record in flight, the other bank not loading)
     -
     - 2 ``clk`` cycles plus 1 ``hclk`` cycle later

After the last color or the last beat, with nothing else arriving, ``IDLE`` reads 1 in every read from 4 ``clk`` cycles plus 4 ``hclk`` cycles later. Between the bounds a read can return either value, so a read can see ``RECORDS`` count a new record while ``IDLE`` still reads 1. A single read of 1 therefore does not show that the sources have stopped: the integration notes take two reads, the bound apart. The other order is fixed. Once a read has returned ``IDLE`` = 1, every later read of ``RECORDS`` and ``COLORS`` differs by no more than the records accepted since 4 ``clk`` cycles plus 4 ``hclk`` cycles before that read, as long as no ``CLEAR`` was served while records were in flight. ``CLEAR`` sets both counters to 0 but not the count behind ``IDLE``, which counts every accepted record until its color is taken. The count is 6 bits wide, and the block holds at most 19 records, so it never wraps.

``IDLE`` reads 0 in every read in which ``CLK_RESET`` reads 1. After the clk domain leaves reset with nothing arriving, ``IDLE`` reads 1 from 3 ``clk`` cycles plus 4 ``hclk`` cycles later, and never before ``CLK_RESET`` reads 0. ``hresetn`` does not touch the flag, since neither the clk side nor its synchronizer is in the hclk reset, so a ``STATUS`` read in the first cycle after ``hresetn`` returns what the clk domain holds. The minimum ``rst_n`` of 8 ``hclk`` cycles also flushes the synchronizer after power-up.

While ``clk`` is stopped, the flag keeps the value that it had when the clock stopped. Stopping and restarting ``clk`` changes no state of the block, so the next record after a restart is decoded as it would have been without the stop. The integration notes give the sequence for stopping the clock.

Error flag
----------

``STATUS.ERROR`` (from release 1.4) tells firmware in one zero-wait read whether a view tile had an error, where it would otherwise read ``FORMAT_ERRORS`` and ``LOAD_ERRORS``, two clk registers with wait states each, which cannot be read at all while ``clk`` is stopped. Releases 1.0 to 1.3 read bit 2 as 0.

The flag is sticky. It is set by every event that ``FORMAT_ERRORS`` or ``LOAD_ERRORS`` counts: a color taken on the color port with its format error bit, and a codebook beat with a wrong ``cb_tlast``. Both events in one clk cycle set it once. It is cleared by the clk domain's reset and by a write of 1 to bit 0 of ``CLEAR``, at the clk edge at which the counters go to 0. A clear and an error in the same clk cycle leave the flag at 0, as they leave the counter at 0: the clear wins. ``ERROR`` therefore reads 1 exactly when an error has been counted since the last clear or reset, the counters' wrap aside. ``hresetn`` does not touch the flag, since neither the clk side nor its synchronizer is in the hclk reset, so a ``STATUS`` read in the first cycle after ``hresetn`` returns what the clk domain holds.

The flag is formed in the clk domain on the ungated ``clk`` and crosses to hclk through a two-stage synchronizer without a reset, like ``IDLE``. A ``STATUS`` read takes it at the read's address phase, with zero wait states, also while ``clk`` is stopped, when it keeps the value that it had when the clock stopped. ``ERROR`` reads 0 in every read in which ``CLK_RESET`` reads 1. It appears at ``STATUS`` alone: every other address, used or not, reads as in release 1.3. Its timing is counted at the block's pins, from the ``clk`` edge at which the counters count the error or go to 0 to the ``hclk`` edge of the read's address phase. The bounds allow for the crossing's delay, which the constraints hold to one ``clk`` period, and for the clock latency inside the block.

.. list-table::
   :header-rows: 1

   * - Event
     - ``ERROR`` reads the new value in every read from
     - ``ERROR`` reads the new value in no read before
   * - An error is counted: ``ERROR`` becomes 1
     - 2 ``clk`` cycles plus 4 ``hclk`` cycles later
     - 1 ``hclk`` cycle later
   * - ``CLEAR`` is served with bit 0 at 1, and no error is counted after it: ``ERROR`` becomes 0
     - 2 ``clk`` cycles plus 4 ``hclk`` cycles later
     - 1 ``hclk`` cycle later

Between the bounds a read can return either value. A ``STATUS`` read behind a ``CLEAR`` write is ordered, though: the flag and the bridge's acknowledge change at the same ``clk`` edge, and the acknowledge then passes two synchronizer stages and the ready register before the write completes, while the flag passes its two stages within one ``hclk`` cycle of the acknowledge. A ``STATUS`` read whose address phase is at or after the end of the ``CLEAR`` write therefore returns ``ERROR`` = 0 unless an error is counted after the clear. The order holds while one ``clk`` period, the crossing's bound, plus the skew between the two clock trees is shorter than one ``hclk`` period.

After the clk domain leaves reset, ``ERROR`` reads 0 until an error is counted. The flag is 0 from the first ``clk`` edge in reset, so the minimum ``rst_n`` of 8 ``hclk`` cycles has flushed its synchronizer before ``CLK_RESET`` falls. An error in the first ``clk`` cycle after reset is counted and sets the flag like any other.

Revision
--------

``ID`` bits 7:0 are the revision. It counts the changes of function that firmware can see, so a release that changes nothing at the ports or registers keeps the revision of the release before it.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - What firmware can see
   * - 1.0
     - 0x53484401
     - The first release
   * - 1.1
     - 0x53484401
     - Nothing new (power and area only)
   * - 1.2
     - 0x53484402
     - ``STATUS.IDLE``
   * - 1.3
     - 0x53484402
     - Nothing new (release 1.2's function, built again with spare cells)
   * - 1.4
     - 0x53484403
     - ``STATUS.ERROR``, made in metal and vias on release 1.3's layout
   * - 2.0
     - 0x53484403
     - Nothing new in the registers: release 1.4's function at 1.2 GHz, with the gap after each color above

Release 1.3 has nothing new at the ports or registers, and ``ID`` reads 0x53484402 as in release 1.2. Release 2.0 reads 0x53484403 as release 1.4 does, because its registers are the same, so firmware tells the two grades apart by the chip's own identification, not by ``ID``. Firmware that uses ``IDLE`` therefore checks for a revision of 0x02 or more, and firmware that uses ``ERROR`` for 0x03 or more.

Each revision bit is driven by a tie cell of its own, with a spare tie of the other value beside it. A later fix made in metal and vias only can therefore set a new revision, and it does so when it changes what firmware can see.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter event and a ``CLEAR`` write in the same clk cycle
     - The clear wins and the event is not counted.
   * - An error and a ``CLEAR`` write in the same clk cycle (from release 1.4)
     - The clear wins: the error is not counted and ``STATUS.ERROR`` is 0.
   * - A ``STATUS`` read right behind a ``CLEAR`` write (from release 1.4)
     - The read returns ``ERROR`` = 0 unless an error is counted after the clear (see Error flag).
   * - A format error and a load framing error in the same clk cycle (from release 1.4)
     - Each counter counts its own event, and ``STATUS.ERROR`` is set once.
   * - A counter read and a counter event in the same clk cycle
     - The read returns the value before the event.
   * - A record of a load that is not ready yet
     - The record is decoded, and its color waits until the load is ready.
   * - A load whose bank still holds a load in use
     - ``cb_tready`` stays low until the bank is free.
   * - A record whose codes lie in lines not yet written
     - The record waits for them. Later records may decode meanwhile, but colors stay in record order.
   * - A residual beat when the ring is full of live lines
     - ``res_tready`` stays low until the oldest unfinished record finishes.
   * - ``col_ready`` low
     - Colors queue inside the block, and the record and stream ports fall behind as the queues fill. No color is lost or reordered.
   * - An AHB access to a clk register while the clk domain enters reset
     - The access ends with OKAY (with the value read before the reset) or with ERROR. It never hangs.
   * - An AHB access to a clk register while ``clk`` is stopped
     - The access waits, with ``ahb_readyout`` low, until ``clk`` runs again, and is then served. The sequence in the integration notes rules it out.
   * - ``CLEAR`` while records are in flight
     - ``RECORDS`` and ``COLORS`` restart from 0, and ``IDLE`` still waits for the colors of the records accepted before the clear.
   * - A clk-register write that ``hresetn`` cuts short
     - The write is performed once, within three ``clk`` cycles of the first ``hclk`` edge with ``hresetn`` low, or not at all.
   * - ``rst_n`` low while ``clk`` is stopped
     - Nothing happens until ``clk`` runs, because ``rst_n`` is sampled on ``clk`` edges. The minimum length counts ``clk`` cycles, so a pulse with the clock stopped is no reset. The sequence in the integration notes rules it out.

Resets
------

``rst_n`` resets the clk domain. It is sampled on both edges by two ``clk`` flip-flops, so the domain enters reset on the second ``clk`` edge after ``rst_n`` falls and leaves it on the second edge after ``rst_n`` rises. ``hresetn`` resets the hclk domain and is used directly as a synchronous reset: drive it from a flip-flop on ``hclk``, as AHB-Lite systems do, so that the master and the slave leave reset on the same edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves
   * - ``rst_n`` low
     - 32 ``clk`` cycles and 8 ``hclk`` cycles
     - Records, ring contents and pointers (the ring is empty, position 0 of lap 0), decoders, banks (free, next load 0), colors in flight, counters
     - ``SCRATCH``, the AHB slave
   * - ``hresetn`` low
     - 4 ``hclk`` cycles
     - The AHB slave, ``SCRATCH``, the bridge's hclk half
     - All decoding state, counters and traffic on the clk ports

While the clk domain is in reset, ``rec_ready``, ``cb_tready``, ``res_tready`` and ``col_valid`` are low, gated after their flip-flops by the synchronized reset, so no port accepts or offers a transfer. A transfer that completed before the domain entered reset is dropped with the rest of the state. A transfer on the ``clk`` edge at which the domain enters reset is dropped too. From the first ``clk`` cycle after the reset ends, each ready may be high and the ports work normally. Every clock gate of the clk domain is held open during the reset, so an idle unit is cleared too.

While ``hresetn`` is low, the slave ignores every transfer and drives ``ahb_readyout`` high and ``ahb_resp`` low. A transfer whose address phase is on the first ``hclk`` edge with ``hresetn`` high is served normally. ``STATUS.CLK_RESET`` follows the clk domain's reset within two ``clk`` cycles and three ``hclk`` cycles. A clk-register access that starts in the window between the end of the clk reset and the fall of ``CLK_RESET`` ends with ERROR. Software polls ``STATUS`` before it uses the clk registers.

Scan
----

Scan is full: every flip-flop is on one of 16 chains, each in one clock domain, except the two stages of the ``rst_n`` synchronizer, which ``test_mode`` bypasses. From release 1.2 the count and flag behind ``IDLE`` are on clk chains and its two synchronizer stages on the hclk chain, and from release 1.4 the same holds for ``ERROR``. No chain ends on a synchronizer's first stage, and the order of the two stages along the chain follows placement. From release 1.3 the spare flip-flops are on the chains of their clock domain too, so the chain lengths differ from release 1.2's. With ``scan_en`` high every clock gate is open and the chains shift on the rising edge of their clock. The chains invert, because the library's scan flip-flop has only an inverted output. Chain lengths and order are listed in the hand-off's scan report.
