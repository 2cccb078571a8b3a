Montserrat-CPC interface
========================

This manual gives what is seen at the ports and in the registers of ``cpc``. It is the reference for the testbench, for software and for the integrator. Internal structure is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 889 ps (1.125 GHz grade) or 800 ps (1.25 GHz grade) in mode ``func``, 5.0 ns in mode ``shift``.
   * - ``cfg_clk``
     - in
     - Configuration clock, ``clk`` divided by two at the SoC top with rising edges aligned to ``clk``, so 1,778 or 1,600 ps in mode ``func``. 5.0 ns in mode ``shift``.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``. At least 4 ``clk`` cycles.
   * - ``cfg_rst_n``
     - in
     - Configuration reset, active low, synchronous to ``cfg_clk``. At least 2 ``cfg_clk`` cycles.

The block is signed off at both speed grades (specification, Speed grades). Every timing figure in this manual is counted in cycles of ``clk`` or ``cfg_clk``, so the behaviour at the ports is the same at both.

Every port other than the clocks is sampled or driven on the rising edge of its clock. The ``ctu_in_``, ``split_out_`` and ``scan_`` ports belong to ``clk`` and the ``s_axi_`` ports to ``cfg_clk``.

Both resets are registered on entry, so the logic behind a port is reset from the edge after the reset is sampled low until the edge after it is sampled high. The flip-flops that drive a port's handshake (``ctu_in_ready``, ``split_out_valid``, the AXI ready and valid outputs) are also cleared by the unregistered reset input, so they are low from the edge at which the reset is first sampled low. A transfer completed at that edge is the last one before the reset, and no transfer completes at any later edge while the reset lasts. The two resets are independent. Either can be asserted alone, in any cycle, for any length at or above its minimum.

Core reset alone
  Ingest, sequencer, MAC array, head unit and output FIFO return to idle. The CTU being received, stored or processed is dropped, and so are its records not yet sent. ``ctu_in_ready`` and ``split_out_valid`` are low from the edge at which ``rst_n`` is first sampled low until the first edge after it is sampled high. STATUS, CTU_COUNT and FRAME_ERRORS are cleared, because they are core state. The weight memories keep their contents and the configuration registers (CTRL, COST_SHIFT) keep their values. The AXI slave stays available. A weight-window access that arrives while the core is in reset ends at once with SLVERR and no effect. An accepted window access that is still waiting for the core when the core reset is seen ends with SLVERR, and its word is either wholly old or wholly new.

Configuration reset alone
  CTRL and COST_SHIFT return to their defaults, so ENABLE is clear. ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low while it lasts. An access in progress is dropped without a response. A window write that the slave has passed to the core is written, and one not yet passed is not, so the word is wholly old or wholly new. The core keeps running: a CTU being received or processed completes with the configuration that it started with, and its records are sent. CTRL and COST_SHIFT are cleared two ``clk`` edges after the ``cfg_clk`` edge that first samples ``cfg_rst_n`` low, so a beat 0 accepted at the next edge still starts a CTU with the old values (Start of a CTU). No later CTU is accepted until ENABLE is set again.

Both together
  Every unit returns to idle and every register to its default. Weight memory contents are kept.

The minimum lengths are derived in the specification (Resets). A reset shorter than its minimum is outside this specification.

CTU stream (west edge)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ctu_in_data``
     - 128
     - in
     - Beat data
   * - ``ctu_in_valid``
     - 1
     - in
     - Beat valid
   * - ``ctu_in_last``
     - 1
     - in
     - Last beat of a CTU
   * - ``ctu_in_ready``
     - 1
     - out
     - Beat accepted when ``valid`` and ``ready`` are both high

A CTU is 2,304 beats. ``ctu_in_valid`` may be low between any two beats, and ``ctu_in_ready`` may be low in any cycle. Once valid is high it stays high, with data and last unchanged, until the beat is accepted.

.. list-table:: Beat order
   :header-rows: 1

   * - Beats
     - Content
     - Lane format
   * - 0 to 2,047
     - Luma, raster order. Beat ``b`` holds row ``b / 16``, columns ``8 (b mod 16)`` to ``8 (b mod 16) + 7``.
     - Eight 16-bit lanes, lane ``j`` in bits ``16j+15:16j`` is column ``8 (b mod 16) + j``. The sample is in bits 9:0, bits 15:10 are ignored.
   * - 2,048 to 2,175
     - Cost map A, 32 x 32 entries in raster order, eight a beat.
     - Eight 16-bit lanes, lane ``j`` is entry ``8 (b - 2048) + j``.
   * - 2,176 to 2,303
     - Cost map B, as map A.
     - As map A.

Framing
  A CTU is accepted only if ``ctu_in_last`` is high on its beat 2,303 and on no earlier beat. If ``last`` comes early, the beats up to and including it are dropped. If beat 2,303 arrives without ``last``, it and every beat up to and including the next ``last`` are dropped. A dropped CTU is not processed and produces no records. STATUS.FRAME_ERROR is set and FRAME_ERRORS is incremented once for it, at the second ``clk`` edge after the edge that accepts the beat deciding the drop (the early ``last``, or beat 2,303 arriving without ``last``). The next beat after a ``last`` is beat 0 of a new CTU.

Start of a CTU
  Beat 0 of a CTU is accepted only while CTRL.ENABLE is set. While ENABLE is clear, ``ctu_in_ready`` is low at a CTU boundary, and a CTU whose beat 0 was already accepted is received and processed to the end, at up to one beat every two cycles. COST_SHIFT applies to the cost maps of the CTU whose beat 0 follows it.

  Exactly, a beat 0 accepted at ``clk`` edge ``t`` uses the ENABLE and COST_SHIFT values held at edge ``t-1``. CTRL and COST_SHIFT are written at the ``cfg_clk`` edge that raises ``s_axi_bvalid``, so a beat 0 accepted at the first ``clk`` edge after that edge still sees the old values, and one accepted later sees the new ones.

Halt on frame error
  While CTRL.HALT_ON_ERROR is set and the core's frame error flag is set, beat 0 of a new CTU is not accepted, exactly as if ENABLE were clear for the stream: ``ctu_in_ready`` is low at a CTU boundary, and a CTU whose beat 0 was already accepted is received to the end at up to one beat every two cycles and processed. Clearing STATUS.FRAME_ERROR or HALT_ON_ERROR lets the stream go on. The halt acts on the stream only. The weight window is still granted on ENABLE alone (Weight window), and the output side, the counters and the registers run as usual. With HALT_ON_ERROR clear the stream behaves as in revision 0x01. HALT_ON_ERROR belongs to the function of revision 0x02: release 1.2 added it by a metal-only change, release 1.3 has it in its base layout, and the edges below are the same in both.

  The core's frame error flag is the flag that STATUS.FRAME_ERROR shows through its ``cfg_clk`` register. It is set at the second ``clk`` edge after the edge that accepts the beat deciding a drop, and a STATUS write that clears FRAME_ERROR clears it at the first ``clk`` edge after the ``cfg_clk`` edge that raises ``s_axi_bvalid``. A core reset clears it. A configuration reset clears HALT_ON_ERROR and ENABLE but leaves the flag as it is.

  Exactly, a beat 0 accepted at ``clk`` edge ``t`` is refused when HALT_ON_ERROR and the flag, as held at edge ``t-1``, are both set, in the same way as ENABLE. It follows that, when the beat deciding a drop is accepted at edge ``d``:

  * a beat 0 accepted at edge ``d+1``, ``d+2`` or ``d+3`` starts its CTU normally, because the flag is not yet set. This CTU is received to the end, at up to one beat every two cycles from edge ``d+4`` on, and processed. After an early ``last`` the next beat can be accepted at ``d+1``. After beat 2,303 without ``last``, the closing ``last`` can be accepted at ``d+2`` and the beat 0 after it at ``d+3``;
  * from edge ``d+4`` on, no beat 0 is accepted until the halt is released;
  * after a STATUS write that clears FRAME_ERROR at ``cfg_clk`` edge ``c``, beat 0 can be accepted from edge ``c+3`` on, and after a CTRL write that clears HALT_ON_ERROR at edge ``c``, from edge ``c+2`` on. ``c+1`` is the first ``clk`` edge after ``c``.

Storage
  The block stores one CTU while it processes the previous one. ``ctu_in_ready`` is low while the store is full, that is from the end of a CTU until the first layer of that CTU has read it. With both streams unstalled the input is never the bottleneck (specification, Schedule and throughput).

Split output (east edge)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``split_out_data``
     - 64
     - out
     - One record a beat
   * - ``split_out_valid``
     - 1
     - out
     - Record valid
   * - ``split_out_ready``
     - 1
     - in
     - Record taken when ``valid`` and ``ready`` are both high

Once ``split_out_valid`` is high it stays high, with data unchanged, until the record is taken. ``split_out_ready`` may be low for any number of cycles. It reaches only the east skid buffer and the FIFO counters, so a stalled output stops the array only between tiles.

.. list-table:: Output record
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``p_qt``
     - Quadtree split probability, 0 to 255
   * - 15:8
     - ``p_bt_h``
     - Horizontal binary split probability
   * - 23:16
     - ``p_bt_v``
     - Vertical binary split probability
   * - 31:24
     - ``p_tt_h``
     - Horizontal ternary split probability
   * - 39:32
     - ``p_tt_v``
     - Vertical ternary split probability
   * - 46:40
     - ``node``
     - Node index, 0 to 84
   * - 48:47
     - ``depth``
     - Node depth, 0 to 3
   * - 49
     - ``last``
     - High on the last record of a CTU
   * - 63:50
     - ``sequence``
     - CTU sequence number, modulo 2^14. The first CTU accepted after a core reset is 0. Dropped CTUs take no number.

Each accepted CTU gives exactly 85 records, in this order: the 64 depth-3 nodes, the 16 depth-2 nodes, the 4 depth-1 nodes and the depth-0 node, each depth in raster order of its node grid. Node ``(y, x)`` of depth 3 (8 x 8 grid, 16 x 16 luma each) has index ``21 + 8y + x``, of depth 2 (4 x 4 grid) ``5 + 4y + x``, of depth 1 (2 x 2 grid) ``1 + 2y + x``, and the depth-0 node has index 0 and carries ``last``. Records of consecutive CTUs never interleave.

AXI4-Lite slave (north edge)
----------------------------

The slave follows AXI4-Lite with a 14-bit address and a 32-bit data bus. ``s_axi_awaddr`` and ``s_axi_araddr`` are byte addresses whose bits 1:0 are ignored. Protection signals are not implemented.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``s_axi_awaddr``
     - 14
     - in
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - 1
     - in
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - 1
     - out
   * - ``s_axi_wdata``
     - 32
     - in
   * - ``s_axi_wstrb``
     - 4
     - in
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - 2
     - out
   * - ``s_axi_araddr``
     - 14
     - in
   * - ``s_axi_rdata``
     - 32
     - out

Handshakes
  The slave holds one write and one read. AW and W are accepted independently and in either order, each when its ready is high. A write is carried out once both have been accepted, and answered on B. ``s_axi_awready`` and ``s_axi_wready`` stay low from the acceptance of their channel until the B response has been taken. ``s_axi_arready`` stays low from the acceptance of AR until the R response has been taken. Every output comes straight from a ``cfg_clk`` flip-flop, so a response comes at least two ``cfg_clk`` cycles after the last of its address and data.

Responses
  OKAY (``2'b00``) or SLVERR (``2'b10``). A read that ends in SLVERR returns zero data. An access that ends in SLVERR has no effect.

Register map
~~~~~~~~~~~~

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
     - 0x4350_02NN
     - 31:16 block code 0x4350, 15:8 revision 0x02, 7:0 ``MAC_COLUMNS`` (NN)
   * - 0x0004
     - CTRL
     - RW
     - 0
     - 0 ENABLE, 1 HALT_ON_ERROR
   * - 0x0008
     - STATUS
     - RO, bit 1 W1C
     - 0x1
     - 0 IDLE, 1 FRAME_ERROR (sticky, write 1 to clear), 2 CORE_RESET
   * - 0x000C
     - COST_SHIFT
     - RW
     - 0
     - 3:0 right shift of the cost maps
   * - 0x0010
     - CTU_COUNT
     - RO
     - 0
     - 31:0 CTUs whose last record has been taken, modulo 2^32
   * - 0x0014
     - FRAME_ERRORS
     - RO
     - 0
     - 31:0 CTUs dropped for framing, modulo 2^32
   * - 0x2000 to 0x3FFF
     - WEIGHTS
     - RW
     - kept
     - the weight image, 512 words of 128 bits (specification, Weight image)

Bits not listed read as zero and ignore writes. Revision 0x01 (releases 1.0 and 1.1) has no HALT_ON_ERROR: there, CTRL bit 1 reads as zero and ignores writes. Revision 0x02 covers releases 1.2 and 1.3, whose registers behave alike, so release 1.3 at three columns reads 0x4350_0203. The revision names the function that the registers show, not the mask set. A write to ID, CTU_COUNT or FRAME_ERRORS, and any access to another address below 0x2000, ends in SLVERR with no effect. A write to STATUS ends in OKAY, and clears FRAME_ERROR where bit 1 of the data is 1 and strobe 0 is set. Writes to CTRL and COST_SHIFT take effect on the bytes that ``s_axi_wstrb`` selects.

STATUS fields
  IDLE is 1 when no CTU is being received, stored or processed, and no window access is being carried out. Records still in the output FIFO do not count. A CTU counts as processed until two ``clk`` edges after its last record has entered the output FIFO (16 records). Beats that are being dropped do not count. IDLE is 0 while the core is in reset. CORE_RESET is 1 while the core reset is seen. FRAME_ERROR is set on every dropped CTU. A STATUS write that clears FRAME_ERROR acts on one ``clk`` edge, and a drop that sets the flag at that same edge leaves FRAME_ERROR set. A STATUS read accepted after a write that clears FRAME_ERROR shows the flag as the clear left it. STATUS, CTU_COUNT and FRAME_ERRORS are sampled from the core through a ``cfg_clk`` register, so a read shows the core state of at most two ``clk`` cycles earlier.

Weight window
~~~~~~~~~~~~~

Word ``w`` of the image (0 to 511) is at byte address ``0x2000 + 16w``. Words 0 to 255 are memory W0 and words 256 to 511 are memory W1. The 32-bit lane ``n`` (bits ``32n+31:32n`` of the word) is at offset ``4n``. The image is little-endian, so byte ``k`` of a word is at offset ``k``.

Each window access is passed to the core over one serialized request path and answered by the core.

* A window access is granted only while the engine is idle (STATUS.IDLE) and CTRL.ENABLE has been clear for the three ``clk`` cycles before the decision. The core decides at one ``clk`` edge between the access's acceptance and its response. The three cycles cover a beat 0 accepted on the last cycle of ENABLE, which the engine counts as arriving two cycles later. A granted read returns its lane with OKAY. A granted write replaces the bytes of its lane that ``s_axi_wstrb`` selects and keeps every other byte of the 128-bit word. The word is written in one cycle, so it is always wholly old or wholly new.
* An access that is not granted ends with SLVERR and no effect. It is answered at once and never waits for the engine.
* An access while the core is in reset ends with SLVERR and is not passed to the core. This holds for an access whose address and data are accepted at or before the ``clk`` edge that first samples ``rst_n`` high. One accepted later is passed to the core.
* A granted access delays the start of a CTU until it has been carried out. A CTU whose beat 0 is accepted while an access is being carried out waits for it.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write of one register or window word, both with address (and data) accepted in the same ``cfg_clk`` cycle
     - The read returns the value before the write.
   * - A read and a write of one register or window word, accepted in different cycles
     - Carried out in the order of acceptance. A window read accepted while a window write is waiting is carried out after it.
   * - A window access and the write that sets ENABLE
     - The write path is serialized, so a window write and the ENABLE write are carried out in their order. A window read that the core has granted is carried out before any CTU starts. A window read decided after ENABLE is seen set ends with SLVERR.
   * - A window access while a CTU is being received, stored or processed, or while ENABLE is set
     - SLVERR with no effect, answered at once. The CTU is not affected.
   * - ENABLE cleared while a CTU is being received or processed
     - That CTU completes and its 85 records are sent. The next CTU's beat 0 waits until ENABLE is set.
   * - ENABLE set while a CTU is waiting at ``ctu_in_``
     - Beat 0 is accepted within four ``clk`` cycles of the ``cfg_clk`` edge that raises the write's ``s_axi_bvalid``.
   * - A CTU dropped while HALT_ON_ERROR is set
     - Beat 0 of the next CTU waits until FRAME_ERROR or HALT_ON_ERROR is cleared, unless it is accepted within three ``clk`` edges of the beat that decided the drop (Halt on frame error).
   * - HALT_ON_ERROR set while FRAME_ERROR is already set
     - The next beat 0 waits, as for a drop while it is set. A CTU already started completes.
   * - FRAME_ERROR cleared and set by a drop at the same ``clk`` edge, with HALT_ON_ERROR set
     - FRAME_ERROR stays set (STATUS fields), so the halt holds.
   * - Core reset while the stream is halted
     - The flag is cleared with the rest of the core state, so the stream goes on after the reset if ENABLE is set.
   * - Configuration reset while the stream is halted
     - HALT_ON_ERROR and ENABLE are cleared. The stream waits for ENABLE, and is not halted by the flag that is still set.
   * - COST_SHIFT written while a CTU is being received
     - That CTU keeps the value sampled at its beat 0. The next CTU uses the new value.
   * - Core reset during a window access
     - One response for each accepted request. OKAY if the slave saw the acknowledge before the core reset, and a write has then been carried out. SLVERR if it saw the core reset no later than the acknowledge, and the word is then wholly old or wholly new.
   * - Configuration reset during a window access
     - No response. The word is wholly old or wholly new. After the reset, the first access is served normally.
   * - Core reset while ``split_out_valid`` is high
     - The record is withdrawn. This is the one case in which ``valid`` falls before the record is taken.
   * - Core reset during a CTU's beats
     - The beats received are dropped. After the reset, the next beat accepted is taken as beat 0.

Scan (south edge)
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable, held at 0 in mode ``func`` and at 1 in mode ``shift``. It also opens every clock gate.
   * - ``scan_in``
     - ``SCAN_CHAINS``
     - in
     - Chain inputs
   * - ``scan_out``
     - ``SCAN_CHAINS``
     - out
     - Chain outputs, tied low in the RTL and connected when the chains are stitched

Chains are built per clock domain, so a chain holds only ``clk`` or only ``cfg_clk`` flip-flops. The chain map (which chain is in which domain, and its length) is written by the stitching step into the build folder and shipped with the netlist. In mode ``shift`` both clocks are the 200 MHz test clock.
