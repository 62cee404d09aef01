Kiowa-RGBIR interface specification
===================================

Kiowa-RGBIR has a sensor stream input and an ISP stream output on ``pix_clk``, a register port on ``cfg_clk``, one
reset for each clock and the scan pins. This page gives everything that can be seen at those ports and in the
registers, so that a testbench can be written from it. The algorithm and the plan of the block are in the
Kiowa-RGBIR specification.

Ports
-----

The parameter ``NUM_MATRICES`` sets the number of stored matrices, from 4 to 12. It is 10 in this design, and the
register map below is written for any value in that range.

This page describes revision 3 of the block, laid out on the compact derivative's rules (release 1.7) and as the
100 MHz speed grade. Revision 3 adds the matrix force to CONTROL and reads 3 in VERSION ``[15:8]``. Software tells
the revisions apart by VERSION, and they differ only in the registers below.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 12 16 12 60

   * - Revision
     - Releases
     - VERSION
     - Registers
   * - 1
     - 1.0, 1.1
     - 0x010A
     - no DROPPED_COUNT, so address 0x09 reads 0. CONTROL bits 2 and 7:4 ignore writes and read 0
   * - 2
     - 1.2, 1.3
     - 0x020A
     - DROPPED_COUNT added. CONTROL bits 2 and 7:4 ignore writes and read 0
   * - 3
     - 1.4 (ECO 2 on 1.3), 1.5 to 1.7
     - 0x030A
     - MATRIX_FORCE and MATRIX_INDEX added in CONTROL

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 10 8 14 48

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``pix_clk``
     - input
     - 1
     - 
     - pixel clock, 80 MHz (12.5 ns)
   * - ``cfg_clk``
     - input
     - 1
     - 
     - configuration clock, 25 MHz (40 ns), asynchronous to ``pix_clk``
   * - ``pix_rst_n``
     - input
     - 1
     - asynchronous
     - reset of the ``pix_clk`` domain, active low
   * - ``cfg_rst_n``
     - input
     - 1
     - asynchronous
     - reset of the ``cfg_clk`` domain, active low
   * - ``s_axis_tdata``
     - input
     - 12
     - ``pix_clk``
     - raw sample of the RGB-IR mosaic
   * - ``s_axis_tvalid``
     - input
     - 1
     - ``pix_clk``
     - the beat carries a pixel
   * - ``s_axis_tuser``
     - input
     - 1
     - ``pix_clk``
     - start of frame, on the first pixel of a frame
   * - ``s_axis_tlast``
     - input
     - 1
     - ``pix_clk``
     - end of line, on the last pixel of a line
   * - ``m_axis_tdata``
     - output
     - 24
     - ``pix_clk``
     - ``[11:0]`` Bayer sample, ``[23:12]`` IR sample of the same pixel
   * - ``m_axis_tvalid``
     - output
     - 1
     - ``pix_clk``
     - the beat carries a pixel
   * - ``m_axis_tuser``
     - output
     - 1
     - ``pix_clk``
     - start of frame, on output pixel (0, 0)
   * - ``m_axis_tlast``
     - output
     - 1
     - ``pix_clk``
     - end of line, on the last pixel of each output row
   * - ``csr_req``
     - input
     - 1
     - ``cfg_clk``
     - register request
   * - ``csr_write``
     - input
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - input
     - 8
     - ``cfg_clk``
     - register address
   * - ``csr_wdata``
     - input
     - 16
     - ``cfg_clk``
     - write data
   * - ``csr_rdata``
     - output
     - 16
     - ``cfg_clk``
     - read data, valid while ``csr_ack`` is high after a read, 0 otherwise
   * - ``csr_ack``
     - output
     - 1
     - ``cfg_clk``
     - register acknowledge
   * - ``scan_en``
     - input
     - 1
     - 
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - input
     - 1
     - 
     - scan test, 0 in functional operation
   * - ``scan_in``
     - input
     - 8
     - 
     - scan chain inputs, one per chain
   * - ``scan_out``
     - output
     - 8
     - 
     - scan chain outputs, one per chain, driven low until the chains are inserted

The stream and register-port outputs are driven straight from flops. The port timing below holds in the
functional mode.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Budget
     - Meaning
   * - ``s_axis_*``
     - 5.6 ns
     - input delay after the ``pix_clk`` rising edge
   * - ``m_axis_*``
     - 5.0 ns
     - output delay needed before the next ``pix_clk`` rising edge
   * - ``csr_*``
     - 20 ns
     - input and output delay against ``cfg_clk``

In scan shift both clocks run at 20 MHz with ``scan_en`` and ``test_mode`` at 1. Seven chains hold ``pix_clk``
flops and one holds the ``cfg_clk`` flops.

Sensor stream
-------------

The input is an AXI4-Stream without TREADY: the block takes every beat that has ``s_axis_tvalid`` high. TDATA,
TUSER and TLAST are ignored while TVALID is low. The sensor's 4x4 mosaic is aligned to the pixel that carries
TUSER:

.. list-table:: Input mosaic, by row and column modulo 4
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - 
     - column 0
     - column 1
     - column 2
     - column 3
   * - row 0
     - B
     - G
     - R
     - G
   * - row 1
     - G
     - IR
     - G
     - IR
   * - row 2
     - R
     - G
     - B
     - G
   * - row 3
     - G
     - IR
     - G
     - IR

The frame width W and height H are taken from the WIDTH and HEIGHT registers when the block takes TUSER.

.. list-table:: Input rules
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Rule
   * - frame start
     - TUSER with TVALID on the first pixel of the frame
   * - line
     - W beats on consecutive clocks, TLAST on the last one and on no other
   * - width W
     - multiple of 8, 16 to 1280
   * - height H
     - even, 8 to 2046
   * - horizontal blanking
     - the first beat of the next line at least 32 clocks after the TLAST beat (31 clocks without a beat between
       them); after a line that ends without TLAST, the next TUSER may follow at once
   * - vertical blanking
     - the next TUSER no earlier than 4T clocks after the first pixel of line H-1, where T is the number of clocks
       from the first pixel of line H-2 to the first pixel of line H-1
   * - last line period
     - T at most 65,535 clocks
   * - after reset
     - pixels are ignored until the first TUSER

A malformed frame raises a sticky flag in STATUS. A line error abandons the frame: the input is ignored until the
next TUSER, and no output row of a later line starts.

.. list-table:: Malformed input
   :header-rows: 1
   :widths: 17 45 38

   * - Flag
     - Condition
     - Outcome
   * - LINE_SHORT
     - TLAST before column W-1
     - frame abandoned
   * - LINE_LONG
     - no TLAST on column W-1
     - frame abandoned
   * - GAP
     - TVALID low inside a line
     - frame abandoned
   * - FRAME_SHORT
     - TUSER before line H-1 has ended
     - the old frame ends, the new frame starts
   * - FRAME_LONG
     - pixels after line H-1 and before the next TUSER
     - the pixels are ignored; the first of them in a frame raises the flag
   * - BLANKING
     - TUSER earlier than the vertical blanking rule allows
     - the end of the old frame is abandoned, the new frame starts
   * - CONFIG
     - W or H outside its range when TUSER is taken
     - the frame is ignored up to the next TUSER

ISP stream
----------

The output is an AXI4-Stream without TREADY, so the receiver must take a beat on every clock that has
``m_axis_tvalid`` high. TDATA, TUSER and TLAST are meaningful only with TVALID.

Output row r is one burst of W beats on consecutive clocks. It starts 40 clocks after the first pixel of input row
r+3 (41 on the speed grade): the receiver takes its first beat at the 40th rising edge after the one at which the
block takes that pixel. The last three rows of a frame (H-3 to H-1) are built from mirrored rows that the block
generates itself, T, 2T and 3T after the first pixel of input line H-1, so they keep the input's line pace. TUSER
is set on pixel (0, 0) and TLAST on pixel W-1 of every row. From an input pixel to the same output pixel there are
at most four line times (5,504 clocks at a 1,376-clock line), and the stream carries one pixel per clock in and out.
The latency at that line, 4,168 clocks (4,169 on the speed grade), counts the same way, from the edge that takes an
input pixel to the edge at which the receiver takes it.

A TUSER beat ends the row that the block is taking in or generating at that moment (a line, or one of the three
mirrored rows). The output row built from that row ends early as well, without TLAST: it has as many beats as
the cut row had when the TUSER came, and their samples are not specified. This happens whenever a TUSER comes
inside line 3 or later of a frame, or among its mirrored rows, since output row r is built while input row r+3
streams in. The TUSER's own frame starts as usual. The output row of a line cut by a line error is sent whole, also
when the cut comes before its first beat, unless the next TUSER comes less than W clocks after that line's first
pixel; that TUSER ends it as it ends a cut row. Its samples are not specified where a pixel's result uses a sample
at or past the cut (the beat that raises the line error counts as past it).

``m_axis_tdata[11:0]`` is the Bayer sample of the site's colour and ``m_axis_tdata[23:12]`` the IR sample of the
same pixel. The colour of output pixel (r, x) is found from py = (r mod 2) XOR BAYER_PHASE[1] and px = (x mod 2)
XOR BAYER_PHASE[0]: R at (py, px) = (0, 0), G at (0, 1) and (1, 0), B at (1, 1).

.. list-table:: Bayer phase
   :header-rows: 1
   :widths: 25 25 50

   * - BAYER_PHASE
     - Pattern
     - Row 0, row 1 of the output
   * - 0
     - RGGB
     - R G, G B
   * - 1
     - GRBG
     - G R, B G
   * - 2
     - GBRG
     - G B, R G
   * - 3
     - BGGR
     - B G, G R

Register port
-------------

The register port is a four-phase request and acknowledge on ``cfg_clk``, with one transfer at a time.

#. The host drives ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``. It holds all four
   until ``csr_ack`` rises.
#. The block performs the access once and raises ``csr_ack``. After a read, ``csr_rdata`` holds the data while
   ``csr_ack`` is high. After a write it reads 0.
#. The host lowers ``csr_req``. ``csr_ack`` and ``csr_rdata`` fall at the next rising edge of ``cfg_clk``.
#. The host may raise ``csr_req`` again as soon as it sees ``csr_ack`` low. The block takes the new request once
   the acknowledge of the previous transfer has fallen back through its synchronizer, at the earliest three
   ``cfg_clk`` edges after ``csr_ack`` rose.

An example read of VERSION, counted in ``cfg_clk`` rising edges:

.. list-table:: Read transfer
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 0
     - ``csr_req`` is seen high with ``csr_addr`` = 0x01 and ``csr_write`` = 0; the block takes the request
   * - 0 to 1
     - the request crosses to ``pix_clk`` (two ``pix_clk`` edges) and the read is performed at the third
   * - 1 and 2
     - the acknowledge crosses back through two ``cfg_clk`` edges
   * - 3 or 4
     - ``csr_ack`` rises with ``csr_rdata`` = 0x030A
   * - n
     - ``csr_req`` is seen low; ``csr_ack`` falls and ``csr_rdata`` returns to 0
   * - n + 1 or later
     - a new request can be taken, and no earlier than edge 6

From ``csr_req`` seen high to ``csr_ack`` high takes 3 or 4 ``cfg_clk`` cycles, and one more for each
synchronizer stage that resolves late, so at most 5. A complete transfer takes at least 6 ``cfg_clk`` cycles.

The host must not lower ``csr_req`` before ``csr_ack`` rises. If it does, the access is still performed once and
``csr_ack`` is high for one cycle.

Crossing
~~~~~~~~

Every register is kept in the ``pix_clk`` domain. The ``cfg_clk`` side holds only the front end of the port.

When the front end takes a request it loads the write flag, address and write data into holding registers and
raises a request level. The level crosses to ``pix_clk`` through a two-flop synchronizer. On its rising edge the
pix side performs the access in a single ``pix_clk`` cycle (the access cycle), loads the read data into a holding
register and raises an acknowledge level, which crosses back through a two-flop synchronizer. The acknowledge
reaches the front end at the first rising edge of ``cfg_clk`` after the access cycle, where the synchronizer's
first stage takes it. The front end then drops its request, raises ``csr_ack`` and copies the held read data to
``csr_rdata``. The pix side drops the acknowledge when it sees the request low, and the front end takes no new
request until the synchronized acknowledge is low.

The holding registers have no reset and are loaded only when a request is taken, so they are stable whenever the
level that travels with them is high. A reset of one side can therefore never make the other side perform an
access with cleared address or data. Every path between the clocks is bounded to 12.5 ns and has no hold
requirement.

Accesses are performed in the order the host makes them. A write takes effect at the end of its access cycle, and
a read returns the value that the register holds during the access cycle.

Registers
---------

Addresses are 8 bits and data 16 bits. Every address can be read and written. A write to a read-only register is
ignored, and an address that holds no register reads 0 and ignores writes. Both transfers are acknowledged as
usual.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 18 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0x4B52
     - block identifier
   * - 0x01
     - VERSION
     - RO
     - 0x0300 + ``NUM_MATRICES``
     - ``[15:8]`` revision 3, ``[7:0]`` ``NUM_MATRICES`` (0x030A)
   * - 0x02
     - WIDTH
     - RW
     - 1280 (0x0500)
     - frame width W; ``[10:3]`` stored, other bits read 0
   * - 0x03
     - HEIGHT
     - RW
     - 960 (0x03C0)
     - frame height H; ``[10:1]`` stored, other bits read 0
   * - 0x04
     - CONTROL
     - RW
     - 0
     - ``[1:0]`` BAYER_PHASE, ``[2]`` MATRIX_FORCE, ``[7:4]`` MATRIX_INDEX; other bits read 0
   * - 0x05
     - EPSILON
     - RW
     - 256 (0x0100)
     - guided-filter regularization in codes squared; values below 16 act as 16
   * - 0x06
     - COMMIT
     - RW
     - 0
     - a write with bit 0 set requests a commit, and one with bit 0 clear does nothing; bit 0 reads the pending
       flag, other bits read 0
   * - 0x07
     - STATUS
     - RO, W1C
     - 0
     - ``[6:0]`` sticky error flags, ``[15]`` FRAME_ACTIVE
   * - 0x08
     - FRAME_COUNT
     - RO
     - 0
     - valid frames started, modulo 65,536
   * - 0x09
     - DROPPED_COUNT
     - RO, WC
     - 0
     - ``[7:0]`` frames lost since reset, saturating at 255; other bits read 0; a write of any value clears it
   * - 0x10 + j
     - THRESHOLD j
     - RW
     - 0xFFFF
     - j = 0 to ``NUM_MATRICES`` - 2, staging
   * - 0x20 + 16m + k
     - MATRIX m coefficient k
     - RW
     - identity
     - m = 0 to ``NUM_MATRICES`` - 1, k = 0 to 11, staging

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Meaning
   * - 1:0
     - BAYER_PHASE
     - colour pattern of the output, as in the section ISP stream
   * - 2
     - MATRIX_FORCE
     - 1 applies matrix MATRIX_INDEX to every pixel of the frame; 0 lets the ratio choose the matrix
   * - 3
     - 
     - reads 0
   * - 7:4
     - MATRIX_INDEX
     - the matrix that MATRIX_FORCE applies; ``NUM_MATRICES`` or more selects matrix ``NUM_MATRICES`` - 1
   * - 15:8
     - 
     - read 0

All three fields read back as written, MATRIX_INDEX also when it is past the last matrix. They are frame
configuration, so a frame uses the values sampled at its frame start edge (section Frame configuration and
commit).

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - LINE_SHORT
     - sticky, set by the malformed-input condition of the same name
   * - 1
     - LINE_LONG
     - sticky
   * - 2
     - GAP
     - sticky
   * - 3
     - FRAME_SHORT
     - sticky
   * - 4
     - FRAME_LONG
     - sticky, raised once per frame
   * - 5
     - BLANKING
     - sticky
   * - 6
     - CONFIG
     - sticky
   * - 15
     - FRAME_ACTIVE
     - read only; rises at the frame start edge of a valid frame, and falls when the last of the three mirrored
       rows at the frame's end has been generated, at the ``pix_clk`` edge 3T + W + 1 cycles after the one that
       registers the first pixel of line H-1, or, when the frame is abandoned, at the edge after the one that
       registers the offending beat (the missing one for GAP), one edge before its flag is set

Writing 1 to a flag bit clears it, and writing 0 leaves it. Bits 7 to 15 ignore writes.

FRAME_COUNT counts the TUSERs that start a valid frame, at the edge after the frame start edge. One that starts a
frame ignored for CONFIG is not counted.

Dropped frames
~~~~~~~~~~~~~~

DROPPED_COUNT counts the frames that the block loses, so that software can tell a degraded sensor link from a
single glitch. A frame is lost once, at the first of these events:

.. list-table:: Lost frames
   :header-rows: 1
   :widths: 20 80

   * - Flag
     - Frame lost
   * - LINE_SHORT, LINE_LONG, GAP
     - the frame that the line error abandons
   * - FRAME_SHORT
     - the frame that the TUSER cuts short
   * - BLANKING
     - the frame whose mirrored end rows the TUSER abandons
   * - CONFIG
     - the frame that is ignored at its TUSER

FRAME_LONG loses no frame, since only the extra pixels are ignored. A frame that is already lost raises no further
flag, so it is not counted again.

Some conditions of the malformed-input table overlap, and the block then raises one flag for each frame. At a
TUSER the open frame takes FRAME_SHORT if its line H-1 has not ended, and BLANKING only after that line has ended;
a line cut by the TUSER raises no line error. The new frame takes CONFIG if W or H is outside its range, and is
then ignored, so a TLAST on that TUSER beat raises no LINE_SHORT. Each frame therefore counts once. TUSER beats on
consecutive clocks while W or H is out of range are each a frame ignored for CONFIG, and each counts.

The count rises at the ``pix_clk`` edge at which the flag of the loss is set in STATUS, the second rising edge
after the one that registers the offending beat (or, for GAP, the missing beat) at the input. A read or a clear
whose access cycle ends at that edge is one that meets the loss. One TUSER can lose two
frames: the open frame that it cuts short (FRAME_SHORT or BLANKING) and its own, when it is ignored for CONFIG or
carries TLAST as well, which is a LINE_SHORT on the new frame's first line. The count then rises by two in one
cycle. At 254 it goes to 255, and at 255 it stays.

For example, with DROPPED_COUNT at 3 and WIDTH written to 8 (below the range) during a frame, a TUSER that
arrives while that frame is still receiving line 5 sets FRAME_SHORT and CONFIG at one edge, and the count reads 5
from then on.

Matrices and thresholds
~~~~~~~~~~~~~~~~~~~~~~~

The unmixing stage picks matrix m for a pixel by counting the thresholds j for which IR_t x 256 >= THRESHOLD j x
G_t, with IR_t and G_t the tentative IR and G at the pixel. A threshold is an unsigned IR/G ratio with 8 fraction
bits. With thresholds that rise with j, matrix m serves the ratios from THRESHOLD m-1 up to THRESHOLD m. At reset
every matrix is the identity, so the choice does not change the output.

A frame taken with MATRIX_FORCE at 1 skips the ratio. Every pixel of that frame uses matrix MATRIX_INDEX of the
active set, and the Bayer site of the pixel still picks the row. An index of ``NUM_MATRICES`` or more selects the
last matrix. For example, with 10 matrices, CONTROL = 0x0034 applies matrix 3 to the whole frame, and 0x00C4
(index 12) applies matrix 9. With MATRIX_FORCE at 0 the index has no effect.

Row c of a matrix (0 R, 1 G, 2 B) has four coefficients for the inputs R, G, B and IR, at k = 4c + j. A
coefficient is a signed 12-bit number with 10 fraction bits (-2.0 to 1.999). A write stores ``csr_wdata[11:0]``
and a read returns the coefficient sign-extended to 16 bits. The identity has coefficients 0, 5 and 10 at 1024
(1.0) and the others at 0. Coefficient addresses with k from 12 to 15, matrices from ``NUM_MATRICES`` on and
thresholds from ``NUM_MATRICES`` - 1 on are empty addresses.

Frame configuration and commit
------------------------------

The datapath never reads the registers while a frame is running. Each frame takes a configuration when the block
takes its TUSER, and keeps it for all of its output pixels.

* The TUSER beat is registered at the input at one rising edge of ``pix_clk``. WIDTH, HEIGHT, CONTROL and EPSILON
  are sampled at the next rising edge (the frame start edge).
* A CONTROL write during a frame therefore changes BAYER_PHASE, MATRIX_FORCE and MATRIX_INDEX together, from the
  next frame on. The frame in progress keeps its own values up to its last output pixel, including the pixels
  that are still in the pipeline after the next frame start edge.
* Matrices and thresholds are written to a staging set, and reads return the staging set. Writing COMMIT with bit
  0 set raises the pending flag. The next frame start with the flag raised takes the commit at the edge after the
  frame start edge (the commit edge) and clears the flag. The whole staging set is then copied to the active set
  that the unmixing stage uses 130 ``pix_clk`` cycles after the frame start edge (the copy edge). The delay lets the last pixels of the previous frame, which can still be in
  the pipeline under the shortest vertical blanking, finish with the old set, and the new frame's first output
  pixel comes at least three line periods later.
* A staging write that reaches the pix side between the commit edge and the copy edge waits, and is performed
  and acknowledged after the copy edge, so the copy takes the set as it stood at the commit edge. The wait ends at
  the copy edge, at most 130 ``pix_clk`` cycles after the last commit edge that the write meets.
* Any write to a staging register clears the pending flag, so the host writes COMMIT after its last staging write.
* Every TUSER that the block takes is a frame start for the commit, including one that starts a frame ignored for
  CONFIG.

A frame therefore never mixes two configurations. To change the matrices, the host writes the staging registers,
then COMMIT, and can poll COMMIT until bit 0 reads 0 to learn that a frame has taken the new set.

Requests that meet
------------------

Two requests can meet on one register or resource in the cases below. Where an outcome depends on the order of two
events within a ``pix_clk`` cycle, the order is fixed by the ``pix_clk`` edge at which the access cycle ends.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a write of WIDTH, HEIGHT, CONTROL or EPSILON against a frame start
     - a write whose access cycle ends before the frame start edge is used by that frame. One that ends at the
       frame start edge or later is used from the next frame
   * - a COMMIT against a frame start
     - a COMMIT whose access cycle ends at the frame start edge or earlier is taken by that frame start. One that
       ends at the commit edge or later counts for the next frame start; the commit at that edge is taken only if
       the flag was already raised, and the flag is then raised again
   * - a staging write against a pending commit
     - the write clears the flag, and the set is not copied until the host writes COMMIT again
   * - a staging write against a frame start
     - a write whose access cycle ends at the frame start edge or earlier withdraws the commit, so nothing is
       copied. One that ends at the commit edge is part of the copied set, and the flag clears. A write that
       arrives after that edge waits for the copy edge, as above
   * - a staging write against the active set
     - the active set changes only at a copy edge, so a frame in progress is never affected
   * - a forced frame that also takes a commit
     - the force selects from the active set, like the ratio. The copy edge comes before the frame's first pixel
       reaches the unmixing stage, so every pixel of the frame uses matrix MATRIX_INDEX of the newly copied set
   * - a W1C write of STATUS against a new error of the same flag
     - the error wins and the flag stays set. Other flags clear as written
   * - a read of STATUS against a new error
     - the read returns the flags before the error, which shows in the next read
   * - a read of COMMIT against a frame start
     - the read returns the flag before the frame start
   * - a read of FRAME_COUNT against a frame start
     - the read returns the count before that frame
   * - a write of DROPPED_COUNT whose access cycle ends at the edge that counts a loss
     - the count is cleared first and the loss is then counted, so it reads 1, or 2 for two frames lost at that
       edge
   * - a read of DROPPED_COUNT whose access cycle ends at the edge that counts a loss
     - the read returns the count before the loss, which shows in the next read
   * - two frames lost in one cycle at a count of 254 or 255
     - the count reads 255
   * - two transfers of the register port
     - never meet: the port performs one access at a time, in order
   * - a reset against a transfer in flight
     - see the table of transfers and resets below

Resets
------

Both resets are active low and asserted asynchronously. Each is released through a two-flop synchronizer of its
own clock, so its logic leaves reset at the second rising edge of that clock after the pin rises. The stream input
takes beats from the third rising edge of ``pix_clk`` after ``pix_rst_n`` rises, and the register port takes
requests from the third rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises. While ``test_mode`` is 1 the pins
reach the flops directly.

Each reset must be held low for at least 200 ns, alone or with the other, which is 16 ``pix_clk`` and 5 ``cfg_clk``
cycles. The length covers a transfer of the register port that is caught between the two clocks, as derived in the
Kiowa-RGBIR specification, section Minimum reset length.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - ``pix_rst_n`` alone
     - ``cfg_rst_n`` alone
     - both
   * - ISP stream
     - ``m_axis_tvalid`` low at once; restarts with the first frame after reset
     - not affected
     - as ``pix_rst_n``
   * - sensor stream
     - ignored up to the first TUSER after reset
     - not affected
     - as ``pix_rst_n``
   * - registers, staging and active sets
     - reset values; pending flag, STATUS, FRAME_COUNT and DROPPED_COUNT cleared
     - not affected
     - as ``pix_rst_n``
   * - ``csr_ack``, ``csr_rdata``
     - not affected; a request is held without acknowledge until the reset ends
     - low at once
     - low at once
   * - SRAM contents
     - kept, not needed by the next frame
     - not affected
     - kept

Transfers and resets
~~~~~~~~~~~~~~~~~~~~

The host is expected to be reset with ``cfg_rst_n`` and to lower ``csr_req`` while it is low. A request that is
still high after ``cfg_rst_n`` rises is taken as a new transfer.

.. list-table:: A reset against a transfer
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``pix_rst_n`` before the pix side performs the access, or a request made while ``pix_rst_n`` is low
     - the access is performed once after the reset ends, on the reset values, and then acknowledged
   * - ``pix_rst_n`` after the access cycle, before the acknowledge reached the front end
     - the acknowledge is lost, so the access is performed again after the reset. A write lands on the reset
       values, and a read returns the reset value
   * - ``pix_rst_n`` after the acknowledge reached the front end
     - ``csr_ack`` rises with the result of the access before the reset, and the access is not repeated. The
       reset then clears what a write stored
   * - ``cfg_rst_n`` alone, at any point of a transfer
     - ``csr_ack`` stays low. The access is performed once or not at all, always with its own address and data,
       and always before any later transfer. After the reset the front end waits for the pix side's acknowledge
       to fall before it takes a new request
   * - both resets together
     - the registers take their reset values, and the transfer in flight is not performed after the reset
   * - a request in the first ``cfg_clk`` cycle after a reset ends
     - taken as soon as the front end leaves reset and performed once, after the pix side has left reset. After
       ``cfg_rst_n`` the acknowledge of a transfer cut by the reset has fallen by then, so the request is taken at
       the third rising edge of ``cfg_clk`` after the pin rises and ``csr_ack`` rises 3 to 5 cycles later
