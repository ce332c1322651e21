Altona-DSR interface
====================

This document gives everything that is seen at the ports of ``altona_dsr``: the
pixel streams, the results, the register port and its registers, the test
ports, and the outcome wherever two requests meet on one address or resource.
The function behind them is in the specification.

Two products have these ports: release 1.4 (``N_BINS`` = 6) and the eight-bin
derivative (altona_dsr8, ``N_BINS`` = 8). They differ at the ports only in the
``ID`` register and in the result times.

Ports
-----

All signals are active high unless the name ends in ``_n`` or ``n``. Every
input is sampled at the rising edge of its clock, and every output changes
only after a rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``pi_valid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``pi_sof``, ``pi_eof``
     - in
     - 1
     - ``clk``
     - first and last beat of a frame
   * - ``pi_sol``, ``pi_eol``
     - in
     - 1
     - ``clk``
     - first and last beat of a line
   * - ``pi_data``
     - in
     - 32
     - ``clk``
     - four pixels, pixel ``4k+i`` in bits ``8i+7:8i``
   * - ``po_valid``, ``po_sof``, ``po_eof``, ``po_sol``, ``po_eol``
     - out
     - 1
     - ``clk``
     - deskewed stream, same meaning as the input markers
   * - ``po_data``
     - out
     - 32
     - ``clk``
     - four deskewed pixels
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - one cycle at the end of each frame-gap sequence
   * - ``res_angle``
     - out
     - 16
     - ``clk``
     - accepted angle, signed, 1/65536 degree
   * - ``res_off_h``, ``res_off_v``
     - out
     - 12
     - ``clk``
     - accepted offsets of the H and V street edges, quarter pixels
   * - ``res_score``
     - out
     - 18
     - ``clk``
     - best lane score of the frame
   * - ``res_frame``
     - out
     - 16
     - ``clk``
     - frame number
   * - ``res_flags``
     - out
     - 4
     - ``clk``
     - rejected, end bin, stream error, vote dropped
   * - ``s_axi_aclk``
     - in
     - 1
     - -
     - register clock, 500 MHz, divided from ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``s_axi_aclk``
     - register reset, synchronous, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``
     - in, out, in
     - 
     - ``s_axi_aclk``
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - 
     - ``s_axi_aclk``
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - 
     - ``s_axi_aclk``
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``
     - in, out, in
     - 
     - ``s_axi_aclk``
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - 
     - ``s_axi_aclk``
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable; low in functional operation
   * - ``scan_in``
     - in
     - 32
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``clk``
     - scan chain outputs; 0 in the RTL; in the layout each follows the last
       flip-flop of its chain, also in functional mode

Pixel input
-----------

A beat is taken when ``pi_valid`` is high at a rising edge of ``clk`` at which
``rst_n`` is also sampled high, and a ``pi_sof`` beat has been taken since the
last core reset (the ``pi_sof`` beat itself included). All other beats are
dropped. The stream rules are in the specification.

Pixel output
------------

If the first beat of input line ``y`` of a frame is taken at the edge that ends
cycle ``n``, the first beat of output line ``y`` is driven during cycle
``n + 560``. The output lines of a frame follow back to back, 256 beats each,
with ``po_valid`` high, ``po_sol`` on beat 0, ``po_eol`` on beat 255, ``po_sof``
on beat 0 of line 0 and ``po_eof`` on beat 255 of the last line. The output has
as many lines as the input frame. ``po_valid`` is low at all other times.
For a bad frame the pixel values, the number of output lines and their timing
are undefined, but ``po_valid`` never stays high for more than 1,024 lines of a
frame.

Results
-------

``res_valid`` is high for one cycle at the end of each frame-gap sequence. A
frame ends when its last beat, or the ``pi_sof`` beat that cuts it, is taken. A
frame that ends while no sequence runs gets ``res_valid`` a fixed number of
cycles after its end. A frame that ends while a sequence runs waits for it and
gets ``res_valid`` a fixed number of cycles after that of the running sequence,
and frames that end while one sequence runs and another waits share one result
(specification, section Peak picker).

.. list-table::
   :header-rows: 1

   * - ``res_valid``
     - release 1.4
     - the eight-bin derivative (altona_dsr8)
   * - after the end of a frame with no running sequence
     - 195 cycles
     - 197 cycles
   * - of a waiting frame, after the ``res_valid`` of the running sequence
     - 189 cycles
     - 191 cycles
   * - latest, after the end of any frame
     - 384 cycles
     - 388 cycles

The ``res_*`` fields change only in that cycle and hold until the next
``res_valid``. After a core reset all ``res_*`` outputs are 0 until the first
``res_valid``.

Registers
---------

Byte addresses, 32-bit registers. Bits not listed read 0 and ignore writes.
Settings (RW) are in the ``s_axi_aclk`` domain and return to their defaults at a
register reset. Core-held registers (RO, C) are in the ``clk`` domain, keep
their values through a register reset and are cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - default
     - description
   * - 0x00
     - ``ID``
     - RO
     - [31:8] 0x445352, [7:0] ``N_BINS``
     - 0x44535206 in release 1.4, 0x44535208 in the eight-bin derivative
       (altona_dsr8)
     - block identifier
   * - 0x04
     - ``CTRL``
     - RW
     - [0] ``vote_en``, [1] ``auto``, [31:16] ``angle`` (signed)
     - 0x00000003
     - voting on, measured angle applied; ``angle`` is applied when ``auto`` is 0
   * - 0x08
     - ``CMD``
     - WO
     - [0] ``clear_status``, [1] ``reseed``
     - 0
     - each bit written as 1 acts once in the core; reads 0. ``clear_status``
       clears the bits at the second ``clk`` edge after its handshake, so a
       ``STATUS`` read accepted at a later edge sees them cleared
   * - 0x0C
     - ``THRESH``
     - RW
     - [10:0]
     - 256
     - Sobel magnitude threshold
   * - 0x10
     - ``MIN_SCORE``
     - RW
     - [17:0]
     - 64
     - least best score of an accepted frame; below 2 every window holds an
       edge, and 0 accepts a blank frame
   * - 0x14
     - ``MAX_LINES``
     - RW
     - [10:0]
     - 1024
     - largest frame height; values below 4 act as 4, above 1024 as 1024
   * - 0x18
     - ``POS``
     - RW
     - [11:0] ``pos_h``, [27:16] ``pos_v``
     - 0x08000800
     - window centres for reset and reseed, quarter pixels
   * - 0x1C
     - ``STEP``
     - RW
     - [11:0] ``step_h``, [27:16] ``step_v`` (signed)
     - 0
     - movement of the street edges a frame, quarter pixels
   * - 0x20
     - ``STATUS``
     - RO, C
     - [0] marker order, [1] valid gap, [2] line count (over ``MAX_LINES``,
       or fewer than 4 lines), [3] short gap, [4] vote dropped
     - 0
     - bits 0 to 4 are sticky, cleared by ``clear_status`` and a core reset
   * - 0x24
     - ``DROPS``
     - RO, C
     - [15:0]
     - 0
     - dropped votes, modulo 2^16
   * - 0x28
     - ``FRAMES``
     - RO, C
     - [15:0] frames ended, [31:16] bad frames
     - 0
     - modulo 2^16 each
   * - 0x2C
     - ``RES_ANGLE``
     - RO, C
     - [15:0] angle, [19:16] flags
     - 0
     - reading it takes a snapshot of all result registers
   * - 0x30
     - ``RES_OFFSET``
     - RO, C
     - [11:0] ``off_h``, [27:16] ``off_v``
     - 0
     - from the snapshot
   * - 0x34
     - ``RES_SCORE``
     - RO, C
     - [17:0]
     - 0
     - from the snapshot
   * - 0x38
     - ``RES_FRAME``
     - RO, C
     - [15:0]
     - 0
     - from the snapshot

The status bits are set within 32 cycles of the event that sets them. The
valid-gap bit is set by a beat that continues a frame after ``pi_valid`` was low
in it. A frame that goes idle and is then cut by a ``pi_sof`` has lost its
``pi_eof``, which sets the marker-order bit alone.

The ``DROPS`` and ``FRAMES`` counters and the results take the events of a frame
at the end of its gap sequence, and a read sees the new values two edges before
``res_valid``: if ``res_valid`` is high in the cycle after ``clk`` edge ``m``, a
read accepted at edge ``m - 2`` or later returns the new values, and one
accepted at edge ``m - 3`` or earlier the old ones. The snapshot is whole either
way.

Register port
-------------

The slave handles one write and one read at a time, and its ready signals are
registers. ``s_axi_awready`` and ``s_axi_wready`` rise together, for one cycle, in
the cycle after a rising edge at which both ``s_axi_awvalid`` and
``s_axi_wvalid`` are high, they are low and no write response is pending
(``s_axi_bvalid`` low at that edge). The register takes
the data, under ``s_axi_wstrb``, at the edge that ends that cycle (the
handshake). ``s_axi_bvalid`` rises in the next cycle with ``s_axi_bresp`` = 0
(OKAY) and holds until ``s_axi_bready``. ``s_axi_arready`` rises for one cycle in
the cycle after a rising edge at which ``s_axi_arvalid`` is high, it is low and no
read data is pending (``s_axi_rvalid`` low at that edge), and ``s_axi_rvalid`` rises in the cycle after the handshake with the
data and ``s_axi_rresp`` = 0, and holds until ``s_axi_rready``. A master that
holds its valid signals high from edge ``e`` on is therefore accepted at edge
``e + 1`` (edges of ``s_axi_aclk``), and a request seen at the edge at which a
response completes is accepted one edge later than at an idle port. Every address answers OKAY; unmapped
addresses read 0 and ignore writes, and address bits 1 and 0 are ignored.

The ready signals are low from the first edge at which ``s_axi_aresetn`` is
sampled low to the end of the register reset. After
``s_axi_aresetn`` is sampled high at edge ``e``, a request seen at edge ``e + 1``
is accepted at edge ``e + 2``.

While the core is in reset, a read of a core-held register (0x20 to 0x38) and a
write to ``CMD`` are not accepted; their ready signals stay low until the core
leaves reset. Other registers are accessed as usual. The register port sees the
core reset through registers: a request first seen 4 or more ``clk`` cycles
after ``rst_n`` is first sampled low waits, one seen earlier may still be
accepted, and a waiting request is accepted within 8 ``clk`` cycles after
``rst_n`` is sampled high again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI write and read of the same register accepted at the same edge
     - the read returns the value before the write
   * - AXI write of a setting and the settings copy at the end of a frame
     - a write accepted at or before the ``clk`` edge that takes the frame's
       last beat applies to that frame's own gap sequence (acceptance, next
       windows, reseed windows, factors) and to the next frame; a later write
       waits for the next copy. A copy that a later frame takes while that
       sequence runs or waits does not change it. Frames that share a sequence
       use the copy of the last of them, and a frame that a ``pi_sof`` cuts
       uses the copy in force before the cutting beat
   * - ``reseed`` and the end of a frame
     - a ``reseed`` accepted at or before the ``clk`` edge that takes the
       frame's last beat (or the ``pi_sof`` beat that cuts it) acts at that
       frame's end, so the next frame votes in windows from ``POS``; a later
       one acts at the next frame end. A frame end that waits for a running
       sequence keeps the ``reseed`` bound to it, and one accepted during the
       wait acts at the next frame end
   * - read of ``RES_ANGLE`` and a results update
     - the snapshot holds either all the old or all the new results; section
       Registers gives the edge from which a read gets the new ones
   * - ``clear_status`` and a status event in the same cycle
     - the event is kept (it is set after the clear)
   * - two updates of one bank word at distance 1, 2 or 3 cycles
     - both are counted (forwarding in the bank pipeline)
   * - an H and a V update in one beat
     - the V update waits in the hold register and is sent in the next cycle
       without an update; if the hold register is full, the V update is dropped
       and counted
   * - line store read and write
     - never in the same line on one store
   * - a marker error
     - the frame is bad; the next well-formed frame is correct
   * - ``pi_sof`` and ``pi_eof`` on one beat inside a frame
     - two frames end in that cycle, first the cut frame and then the one-beat
       frame, and ``FRAMES`` counts both
   * - ``pi_sof`` and ``pi_eof`` on one beat after a frame gap
     - one one-beat frame with one end
   * - core reset alone in mid-traffic
     - see the specification; the register port keeps working
   * - register reset alone in mid-traffic
     - see the specification; the pixel stream is not disturbed
   * - a beat in the first cycle after a core reset
     - taken if it is a ``pi_sof`` beat, as any other beat
   * - an AXI access in the first cycle after a register reset
     - seen at the first edge after the one at which ``s_axi_aresetn`` is
       sampled high, and accepted at the next edge
