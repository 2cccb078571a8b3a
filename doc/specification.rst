Montserrat-CPC specification
============================

Montserrat-CPC is the CTU partition classifier of the 4K60 VVC encoder. For each 128 x 128 CTU it takes the luma and two lookahead cost maps, runs a fixed four-layer convolutional network on a 4 x 4-downsampled copy, and sends mode decision five split probabilities for each of the 85 quadtree nodes of the CTU: quadtree, horizontal and vertical binary, and horizontal and vertical ternary. Mode decision uses them to skip unlikely splits.

The block is hardened flat in ASAP7, with top module ``cpc``, seven single-port SRAM macros and about 50,000 placed cells. One full-size layout is signed off at two speed grades: the level ``cpc`` at 1.125 GHz (889 ps) and the level ``cpc_1g25`` at 1.25 GHz (800 ps) (Speed grades). A compact derivative of the same RTL, the level ``cpc_compact``, is a 1.125 GHz part in a smaller outline (Compact derivative). A third layout, the level ``cpc_w256``, holds both weight memories in one 256 x 256 macro in the compact derivative's outline, with six macros (Derivative with one weight memory). Ports, registers and stream formats are given in the interface manual. The Python model in ``model/`` is bit-exact to the RTL and is the reference for every figure below.

Network
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Input
     - Operation
     - Output
   * - Downsample
     - 128 x 128 luma (10 bit), two 32 x 32 cost maps (16 bit)
     - luma: ``min((s + 32) >> 6, 255)`` with ``s`` the sum of a 4 x 4 block; cost: ``min(c >> COST_SHIFT, 255)``
     - 32 x 32 x 3, unsigned 8 bit (plane 0 luma, 1 cost map A, 2 cost map B)
   * - L1
     - 32 x 32 x 3
     - 3 x 3 convolution, stride 2, zero padding 1, bias, requantize
     - 16 x 16 x 16
   * - L2
     - 16 x 16 x 16
     - as L1
     - 8 x 8 x 16, feeds the depth-3 heads (64 nodes)
   * - L3
     - 8 x 8 x 16
     - as L1
     - 4 x 4 x 16, feeds the depth-2 heads (16 nodes)
   * - L4
     - 4 x 4 x 16
     - as L1
     - 2 x 2 x 16, feeds the depth-1 heads (4 nodes) and, pooled, the depth-0 head
   * - Heads
     - 16 channels of one node
     - five dot products, bias, signed requantize, sigmoid
     - five 8-bit probabilities

A full-scale 4 x 4 luma block sums to 16,368, which rounds to 256, so the clamp to 255 is needed.

Convolution
  Weights are signed 8 bit and activations unsigned 8 bit. Output channel ``o`` of a layer at output pixel ``(y, x)`` is

  ``acc = bias[o] + sum over i, ky, kx of w[o][i][t] * a[i][2y + ky - 1][2x + kx - 1]``

  with tap ``t = 3 ky + kx`` (``ky`` and ``kx`` from 0 to 2) and ``a`` zero outside the map. The bias is signed 16 bit. A product is at most 32,640 in magnitude, so 144 products and the bias stay below 4.8 million and a 24-bit signed accumulator never overflows.

Requantizer
  ``q = clamp((acc * scale + r) >> shift, 0, 255)``, with ``scale`` unsigned 16 bit, ``shift`` from 0 to 31, ``r = 2^(shift - 1)`` for a shift above 0 and 0 otherwise, and ``>>`` an arithmetic shift (floor). The product needs 41 bits.

Heads
  Depth 3 uses the L2 output at each of its 64 pixels, depth 2 the L3 output and depth 1 the L4 output. The depth-0 input is the L4 output pooled over its four pixels, ``(sum + 2) >> 2`` for each channel. For logit ``k`` of depth ``d``, ``acc = hbias[d][k] + sum over c of hw[d][k][c] * a[c]``, and the logit is ``clamp((acc * hscale[d][k] + r) >> hshift[d][k], -128, 127)`` with ``r`` as above. The head sums are 20 bits wide, and 21 bits with the bias. Their largest magnitudes, 16 x 128 x 255 = 522,240 and 555,008 with the bias, need 20 and 21 bits. Logit order is QT, BT-H, BT-V, TT-H, TT-V.

Sigmoid
  The logit is read as signed Q4.4, from -8.0 to 7.9375. With ``u = logit + 128``, segment ``j = u >> 4`` and fraction ``f = u mod 16``, the probability is ``K[j] + (((K[j+1] - K[j]) * f + 8) >> 4)``. The 17 knots are ``K[j] = floor(255 / (1 + exp(8 - j)) + 0.5)``:

  ``0, 0, 1, 2, 5, 12, 30, 69, 128, 186, 225, 243, 250, 253, 254, 255, 255``

  The table is a constant in the RTL. The model computes it from the formula and checks it against the RTL's copy.

Memories
--------

All seven memories are single-port ``fakeram`` macros behind the wrappers ``cpc_sram_256x128`` and ``cpc_sram_256x64``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Word
   * - ``u_ctu_ram``
     - fakeram_256x128
     - downsampled CTU, words 0 to 191
     - 16 pixels of one row of one plane
   * - ``u_weight_ram0`` (W0)
     - fakeram_256x128
     - taps 0 to 4 of every kernel, words 0 to 254
     - one tap of one input channel for all 16 output channels
   * - ``u_weight_ram1`` (W1)
     - fakeram_256x128
     - taps 5 to 8, head weights, biases, scales and shifts, words 0 to 251
     - see the weight image
   * - ``u_act_ram0``, ``u_act_ram1``
     - fakeram_256x64
     - side X, channels 0 to 7 and 8 to 15
     - 8 consecutive raster pixels of one channel
   * - ``u_act_ram2``, ``u_act_ram3``
     - fakeram_256x64
     - side Y, channels 0 to 7 and 8 to 15
     - as side X

CTU memory
  Pixel ``(y, x)`` of plane ``p`` is byte ``x mod 16`` of word ``64p + 2y + x / 16``.

Activation memories
  Pixel ``(y, x)`` of channel ``c`` in a map of width ``W`` has raster index ``n = W y + x``. It is byte ``n mod 8`` of word ``32 (c mod 8) + n / 8`` of bank ``c / 8`` of its side. The 2 x 2 output of L4 fills bytes 0 to 3 of one word a channel, and bytes 4 to 7 are written as zero. L1 writes side X, L2 side Y, L3 side X and L4 side Y.

Access timing
  A request to a wrapper in cycle ``k`` loads the address and write-data registers at edge ``k+1``, through a clock gate enabled by the request. A registered copy of the request, reset to 0 and outside any gate, drives ``ce_in`` and ``we_in`` and enables the macro's own clock gate in cycle ``k+1``, so the macro takes the address at edge ``k+2`` and its read data is valid in cycle ``k+2``. A gate and its enable are never shared between a macro and the registers that feed it.

Weight image
~~~~~~~~~~~~

The image is 512 words of 128 bits, W0 first. It depends on ``N = MAC_COLUMNS``, which the ID register reports, and the model writes it for a given ``N``.

Kernels are numbered by layer and input channel: L1 input channels 0 to 2 are kernels 0 to 2, L2 kernels 3 to 18, L3 kernels 19 to 34 and L4 kernels 35 to 50.

Lane order
  A kernel word, bias word, scale word and shift word holds all 16 output channels of a layer in column order, so each column draws on one contiguous band of lanes. Column ``c`` computes channels ``c, c + N, c + 2N`` and so on, ``n_c = ceil((16 - c) / N)`` channels. Channel ``o`` sits at position ``P(o) = n_0 + ... + n_(c-1) + o / N`` with ``c = o mod N``.

.. list-table::
   :header-rows: 1

   * - Memory and words
     - Contents
     - Layout
   * - W0 ``5k + t``, ``t`` = 0 to 4
     - tap ``t`` of kernel ``k``
     - byte ``P(o)`` is ``w[o][i][t]``
   * - W0 255
     - unused
     -
   * - W1 ``4k + t - 5``, ``t`` = 5 to 8
     - tap ``t`` of kernel ``k``
     - as W0
   * - W1 ``204 + 5d + k``
     - head weights of depth ``d``, logit ``k``
     - byte ``c`` is ``hw[d][k][c]``, in channel order
   * - W1 ``224 + 2l + h``
     - biases of layer ``l`` (0 for L1 to 3 for L4)
     - 16-bit lane ``j`` is the bias of the channel at position ``8h + j``
   * - W1 ``232 + 2l + h``
     - scales of layer ``l``
     - as the biases
   * - W1 ``240 + l``
     - shifts of layer ``l``
     - byte ``P(o)`` holds the shift of channel ``o`` in bits 4:0
   * - W1 ``244 + h``, ``h`` = 0 to 2
     - head biases
     - 16-bit lane ``j`` is the bias of head ``m = 8h + j``, ``m = 5d + k``, lanes 4 to 7 of word 246 zero
   * - W1 ``247 + h``
     - head scales
     - as the head biases
   * - W1 ``250 + h``, ``h`` = 0 to 1
     - head shifts
     - byte ``j`` is the shift of head ``m = 16h + j`` in bits 4:0
   * - W1 252 to 255
     - unused
     -

The image fills 507 words. The model asserts at most 256 words for each memory and 507 in all. Unused words, bits 7:5 of every shift byte and the unused lanes of the head parameter words are written as zero by the model and ignored by the design. A scale of 0 is allowed and gives 0.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Ingest
     - ``cpc_ingest``
     - clk
     - west stream, skid buffer, beat counting and framing, frame-error flag and halt, 4 x 4 luma sums, cost shift and clamp, CTU memory writes and ownership
   * - Sequencer
     - ``cpc_sequencer``
     - clk
     - CTU, layer, tile, pass and channel loops, read addresses (R0), parameter loads, window-access grant, output credits
   * - Window
     - ``cpc_window``
     - clk
     - read-data registers (R2), footprint store and window register (R3), weight lane selection, broadcast to the columns
   * - MAC array
     - ``cpc_mac_array``, ``MAC_COLUMNS`` x ``cpc_mac_column``
     - clk, gated for each column
     - nine multipliers, adder tree, eight 24-bit accumulators, requantizer and write queue in each column, activation write arbitration
   * - Head unit
     - ``cpc_head``
     - clk
     - head weights and parameters of the current depth, 40 logit partial sums, depth-0 pooling, signed requantizer, sigmoid, output FIFO, east skid buffer
   * - Registers
     - ``cpc_regs``
     - cfg_clk
     - AXI4-Lite slave, register file, weight-window request path
   * - Wrappers
     - ``cpc_sram_256x128``, ``cpc_sram_256x64``, ``cpc_clock_gate``, ``cpc_revision``
     -
     - SRAMs, integrated clock gates and the revision byte's tie cells. No other module instantiates a macro or a kit cell.

``MAC_COLUMNS`` is a parameter of ``cpc`` from 3 to 5. Its value is set at the first synthesis to bring the placed cell count nearest 50,000 (runs record, first synthesis).

Dataflow
--------

The array is output-stationary. A tile is eight consecutive output pixels in raster order, or the four pixels of L4. For each layer, tile, pass and input channel, every column holds the nine weights of its output channel for that input channel, and the array computes the tile's pixels one 3 x 3 window a cycle in a slot of eight cycles. In pass ``g`` column ``c`` computes output channel ``gN + c``, so a layer takes ``ceil(16 / N)`` passes and a column with no channel left in a pass is idle.

Read pipeline
  R0 is the memory's address register, R1 the macro's output, R2 the read-data register beside the macro pins, R3 the footprint store and window register (or the next-weight register), and R4 the column's operand register. The path from R0 to R4 is four register stages, so a word in R2 reaches an operand register two edges after it is used. R3 and R4 give the two cycles for window assembly and for the broadcast to every column. A footprint or weight word may wait in R3 for its slot, which is the point of the double-buffered store.

Footprint
  A tile needs at most six words of each input channel (three input rows of two words) from the one memory that holds that channel, and nine weight words (five from W0, four from W1). The footprint store holds two slots of six words, so the next input channel's words load while the current eight windows are formed. The kernel words for the next input channel load into the next-weight register in the same way, and each column takes the byte at position ``P(gN + c)`` of each kernel word.

Column
  Operands pass a product register (nine signed 16-bit products), two adder-tree stages and the accumulator. Each accumulator is updated in one cycle and takes a new sum every eighth cycle. On the first input channel of a pass the accumulator starts from the bias. After the last input channel the eight sums move to the requantizer, which writes one 64-bit word of eight results (four for L4) through the column's write queue while the next pass runs.

Writes
  The columns' words are written to the output side, bank ``o / 8`` for channel ``o``, one word a cycle in all, in column order. A pass of at least 24 cycles has room for the at most five words of the columns, and the head unit sees one word a cycle. Reads use the input side, so a read and a write never meet on one bank. The head unit takes each word of L2, L3 and L4 as it is written.

Column clock gates
  Each column's clock gate is enabled while the column has a channel in the current or the next slot, while any valid bit in its pipeline (operand register to write queue) is set, and while the registered core reset is asserted, so a column never stops with work inside it and always sees the core reset.

Head unit
  The head unit holds the five weight words, biases, scales and shifts of the current depth, and 40 logit partial sums, eight nodes by five logits. Each word written by a column carries one channel of the eight pixels of a tile, and adds ``hw[d][k][c] * a`` into each of the 40 sums. When the tile's last pass has been written, the 40 sums are requantized, passed through the sigmoid and put in the output FIFO as eight records (four for L4, then the depth-0 record from the pooled channels). The output FIFO holds 16 records. The sequencer starts a tile of L2, L3 or L4 only when the FIFO has room for all of the tile's records, counting records still in flight, so ``split_out_ready`` reaches no logic beyond the east skid buffer and the FIFO counters.

Schedule and throughput
-----------------------

Each memory reads at most one word a cycle. A slot of eight cycles reads at most six footprint words, five W0 words and four W1 words. W1 keeps four free cycles in every slot, which the sequencer uses for parameter words.

The cycle in which a word is read within its slot, and the order of the slot's footprint words, are left to the sequencer. A word must reach R3 before the first window or operand that uses it, and must not replace a word that an earlier slot still needs. No port shows this schedule, so it is verified through the records and the cycle count alone.

L1 reads the CTU memory. Once L1 has read it, the memory passes back to ingest for the next CTU while L2 to L4 run. Ingest takes 2,304 beats, fewer than the cycles of L2 to L4 at every ``N``, so with both streams unstalled the array never waits for input after the first CTU.

.. list-table:: Array cycles a CTU, slots only
   :header-rows: 1

   * - Layer
     - Tiles
     - Input channels
     - N = 3 (6 passes)
     - N = 4 (4 passes)
     - N = 5 (4 passes)
   * - L1
     - 32
     - 3
     - 4,608
     - 3,072
     - 3,072
   * - L2
     - 8
     - 16
     - 6,144
     - 4,096
     - 4,096
   * - L3
     - 2
     - 16
     - 1,536
     - 1,024
     - 1,024
   * - L4
     - 1
     - 16
     - 768
     - 512
     - 512
   * - Total
     -
     -
     - 13,056
     - 8,704
     - 8,704

Every slot is eight cycles, L4's too, so one slot counter serves every layer. Parameter loads, pipeline fill at each pass and the drain at the end of a layer add a few hundred cycles. The limit is ``108,000 / N`` cycles (27,000 at N = 4), and 4K60 allows 36,760. The testbench's workload run measures the figure as ``FIGURE ctu_cycles``, the mean interval between the last records of consecutive CTUs with both streams unstalled, and prints ``FIGURE mac_columns`` from the ID register.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Definition
   * - ``clk``
     - clock port
     - the grade's period in ``func`` (889 or 800 ps), 5.0 ns in ``shift``
   * - ``cfg_clk``
     - clock port
     - ``clk`` divided by two at the SoC top, rising edges aligned with ``clk``. A generated clock of ``clk`` on its port, twice the period of ``clk`` in ``func``. In ``shift`` the top gives it the 200 MHz test clock.
   * - ``func``
     - mode
     - ``constraints/func.sdc`` for the grade that ``CPC_GRADE`` names, ``scan_en`` held at 0
   * - ``shift``
     - mode
     - ``constraints/shift.sdc``, ``scan_en`` held at 1

Transfers between ``cfg_clk`` and ``clk`` are synchronous single-cycle paths of one ``clk`` period (Speed grades), timed with no exception and no synchronizer. Every ``s_axi_`` output comes straight from a ``cfg_clk`` flip-flop, core state reaches the AXI logic only through a ``cfg_clk`` register, and no AXI input reaches an AXI output or a ``clk`` flip-flop without a register, because the AXI budgets leave no time for logic.

Window-access path
  The slave holds a request (address, lane, data, strobes, read or write) in ``cfg_clk`` registers and raises a request level. The slave's field registers have no reset and change only when it issues the next request, which waits until it has seen the acknowledge low, so the core reads them throughout the access, even across a configuration reset. The core decides at once: it grants while the engine is idle and ENABLE is clear, and otherwise refuses. It returns the decision, and the read data, in ``clk`` registers with an acknowledge level. For a granted write, the memory request that writes the merged word is registered in the wrapper at the same edge that raises the acknowledge, so an acknowledge seen by the slave always means that the word is written, even if a core reset follows at once. The slave completes the access when it sees the acknowledge and drops the request, and the core drops the acknowledge when it sees the request low. This four-phase exchange never depends on the ratio of the clocks.

Halt on frame error
  CTRL.HALT_ON_ERROR is a ``cfg_clk`` register of the register unit. The ingest unit forms its stream enable, ENABLE and not (HALT_ON_ERROR and the frame-error flag), next to the ``ctu_in_ready`` register, and the stream enable takes the place of ENABLE in the ready logic. The flag is the ingest unit's own, not the ``cfg_clk`` copy that STATUS reads, so the halt takes hold a fixed number of ``clk`` edges after the dropping beat whatever the phase of ``cfg_clk``. ENABLE alone still decides the window grant.

  The term has no register, because one would move every edge of the halt by a ``clk`` edge (interface manual, Halt on frame error). It is a single-cycle path from the register unit under the north edge to the ready register in the ingest strip, and at 800 ps it must close by placement and cell choice.

Hold margin
  The block keeps at least 6 ps of hold slack at the fast corner in its own sign-off, because hold inside a block has read 4 to 6 ps worse in flat timing at the top than in the block alone. The flow repairs hold to a 10 ps margin on estimated wires, and the ECO on extracted wires to 8 ps.

  Every input meets hold with no driving cell on the port, in both modes and at every corner, so that the top may drive an input from any cell. The ECO therefore repairs hold to the same 8 ps under a second copy of the constraints without driving cells, timed at the slow and fast corners, and the views read-back checks it at SS, TT and FF.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Flip-flops that load on an enable are clocked by bank through integrated clock gates (ICG cells) that synthesis infers. A bank is a group of flip-flops that share one enable, and its gate takes the place of the feedback multiplexer in front of each of them, so a bank that does not load is not clocked. These gates come in addition to the instantiated gates of the columns and the SRAMs. The enable groups of the synthesized netlist run from 4 to 800 bits, most of them 8 to 72. Each gate is an ICGx4, which loads the clock like an ICGx1 (2.27 fF, about five flip-flop clock pins) at four times its drive, and clocks 8 to 32 flip-flops. Groups under 8 bits keep their multiplexers, because a gate's clock load outweighs what it saves on fewer flip-flops (runs record, run 14). Layout cuts a bank that spreads over more than 24 um into clusters, copies its gate for each further cluster and places every gate in the middle of its cluster.

Each gate takes ``scan_en`` as its test enable, so in ``shift`` all registers are clocked and no flip-flop drops out of its chain. Synthesis leaves the test enable of an inferred gate tied low, and the flow connects it to ``scan_en`` before the chains are stitched. The floorplan and scan check fails on a gate whose test enable is on any other net or unconnected.

A gate needs its enable at its own clock arrival, which is earlier than the flip-flops behind it need their data, and a gated branch changes the clock arrival of its bank. The registers at the ends of the paths that were nearest their limit in release 1.0 are therefore left ungated:

.. list-table:: Registers left ungated
   :header-rows: 1

   * - Registers
     - Path
     - Setup slack at SS in release 1.0
   * - east port registers that ``split_out_ready`` steers
     - ``split_out_ready`` to the output registers' load
     - +11.5 ps
   * - head unit
     - weight operand register through a multiplier to the product register
     - +33.8 ps
   * - column requantizer
     - scale register through a scaling multiplier to the scaled-product register
     - +34.4 ps
   * - column multipliers
     - operand register through a multiplier to the product register
     - +39.2 ps

The accumulators load about one cycle in eight while a column runs, and are gated by bank. A gated accumulator still takes its new sum at the edge after the sum is formed, so the one-cycle update of the fixed latencies is kept.

The top balances to the block's published insertion delay, so release 1.1 was held to release 1.0's clock figures: each clock's insertion delay at its reference register within 5 ps at SS, TT and FF, the clock skew at or below 20.8 ps, and each port register's clock arrival against the reference register at release 1.0's offset or better. A tree that comes out short gets buffers at its root, and the root buffer's size trims what a whole buffer would overshoot. Release 1.1 misses the insertion delay of ``clk`` at every corner and of ``cfg_clk`` at SS, the skew and the AXI registers' offset (runs record, run 15). Release 1.2 was held to release 1.1's published figures in the same way: each insertion delay within 5 ps, the skew at or below 29.9 ps and the port-register offsets at release 1.1's or better. Its root padding aimed at release 1.1's figures, counting the arrival from the first cell after the clock pin as the views do. These targets belong to the layouts of releases 1.1 and 1.2. Release 1.3 is a new layout, which the top times afresh, and it has clock targets of its own (Speed grades).

Resets
~~~~~~

Each reset is registered on entry in its own domain. The registered core reset clears every ``clk`` flip-flop that holds state, opens every column clock gate, and is sampled by the slave through a ``cfg_clk`` register. The registered configuration reset clears the slave's control flip-flops and the configuration registers, and drops the request level, which the core sees in the next ``clk`` cycle. The registers that hold only data (addresses, write data, the request's fields, read data) and the samples of core state have no reset.

The unregistered ``rst_n`` also reaches two places as a timed path from its port. It clears the flip-flops that drive the core's handshakes (``ctu_in_ready``, ``split_out_valid``) from the edge that first samples it low (interface manual, Clocks and resets). And the slave's STATUS sample of a cleared FRAME_ERROR takes it as data: on a W1C clear the sample loads the ingest unit's value of the flag after the clear's ``clk`` edge, which a drop sets unless a core reset clears it there, and a reset first sampled at the ``cfg_clk`` edge of the sample shows only in ``rst_n``, since the registered reset rises at that edge.

Each side clears its half of the window-access exchange when it sees the other side's reset. The core, coming out of reset, takes a request only after it has seen the request level low, so a request held from before its reset is never taken twice. The slave ends a waiting window access with SLVERR when it sees the core reset.

Minimum lengths
  ``rst_n`` must be low for at least 4 ``clk`` cycles, 3,556 ps at 1.125 GHz and 3,200 ps at 1.25 GHz. One edge registers it, one edge lets the column clock gates open on the registered reset, and the slave samples core state only on alternate ``clk`` edges, so a registered reset of two ``clk`` cycles is the shortest that the slave always sees. Four cycles cover all three with the entry register.

  ``cfg_rst_n`` must be low for at least 2 ``cfg_clk`` cycles, the same 3,556 ps or 3,200 ps. One edge registers it and one clears the AXI outputs. Each ``cfg_clk`` cycle spans two ``clk`` edges, so the core always sees it.

Clock relationship
  ``cfg_clk`` must reach its port within 20 ps of ``clk``'s rising edge at the port, at every corner. The constraints add these 20 ps to the uncertainty of every path between the two clocks, for setup and for hold, so the block is closed for any such skew at the top.

Scan
~~~~

Every flip-flop is a scan flip-flop, on chains built per clock domain. Clock gates, instantiated or inferred, take ``scan_en`` as test enable, so in ``shift`` every register is clocked. The scan ports are declared in the RTL with ``scan_out`` tied low, and are connected when the chains are stitched after global placement. ``SCAN_CHAINS`` is set from the synthesized flip-flop count at about 500 flip-flops a chain.

Speed grades
------------

One layout is signed off at two speed grades, and a part runs at either clock. The function, the cycle behaviour at every port and the cycles a CTU takes are the same at both, so the interface manual, which counts ``clk`` and ``cfg_clk`` cycles, holds at both.

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk`` in ``func``
     - ``cfg_clk`` in ``func``
     - Sign-off configuration
   * - ``cpc``
     - 889 ps (1.125 GHz)
     - 1,778 ps
     - ``signoff/cpc.toml`` with the locked ``cpc.limits.toml``
   * - ``cpc_1g25``
     - 800 ps (1.25 GHz)
     - 1,600 ps
     - ``signoff/cpc_1g25.toml`` with the locked ``cpc_1g25.limits.toml``

At both grades ``cfg_clk`` is ``clk`` divided by two at the top and synchronous, and ``shift`` runs at 200 MHz. Setup is timed at SS with 25 ps of uncertainty and hold at SS and FF with 8 ps, under 5% OCV, and paths between the two clocks take 45 ps and 28 ps (Clock relationship). ``constraints/func.sdc`` takes the grade from the variable ``CPC_GRADE`` (``cpc``, the default, or ``cpc_1g25``), and each sign-off configuration names its own. Both configurations judge the same routed database.

The 1.25 GHz grade has its own design file, ``design_1g25.json``, which ``flow/grade_design.py`` writes from ``design.json`` with the clocks at 0.800 and 1.600 ns. The bench, the workload's activity and the power check therefore run at the grade's own clock. The script's ``--check`` fails where the committed file differs from what it would write.

Port budgets
  Each budget is a maximum input or output delay, counted from the mean clock arrival at the block's registers, and every minimum delay is 0. The 1.25 GHz grade keeps the share of the period that each port has at 1.125 GHz.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Share of the period
     - 1.125 GHz
     - 1.25 GHz
   * - ``ctu_in_*``, in and out
     - ``clk``
     - 45%
     - 400
     - 360
   * - ``split_out_ready`` in, ``split_out_data`` and ``split_out_valid`` out
     - ``clk``
     - 65%
     - 580
     - 520
   * - ``s_axi_*``, in and out
     - ``cfg_clk``
     - 50%
     - 890
     - 800
   * - ``rst_n``
     - ``clk``
     - 50%
     - 444.5
     - 400
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 50%
     - 889
     - 800
   * - ``scan_in``, ``scan_out`` in ``func``
     - ``clk``
     - 45%, as the CTU stream
     - 400
     - 360
   * - every port in ``shift``
     - test clock, 5.0 ns
     - 50%
     - 2,500
     - 2,500

At 800 ps every register path and every port has less time than at 889 ps. The CTU stream's inputs, for example, leave the block 440 ps of the cycle against 489 ps, and the split output 280 ps against 309 ps. The layout is therefore built once with the 1.25 GHz constraints, through synthesis, placement, the clock tree, repair and routing, and the 1.125 GHz grade is judged on the same database with its own constraints.

Power
  The 1.25 GHz figures keep the energy per cycle of the 1.125 GHz ones. The macros' figures for IR analysis scale with the clock to 4.44 and 2.78 mW, rounded up to 4.45 and 2.78 mW. With the macros at those figures, 40.0 mW at the same energy per cycle is 44.47 mW at 1.25 GHz, and the goal is 44.5 mW.

.. list-table::
   :header-rows: 1

   * - Target
     - 1.125 GHz
     - 1.25 GHz
   * - Power on the bench's workload at TT
     - at most 40.0 mW
     - at most 44.5 mW
   * - Macro power counted in IR analysis, each 256 x 128 and 256 x 64 macro
     - 4.0 and 2.5 mW
     - 4.45 and 2.78 mW
   * - Static IR drop
     - at most 3% per rail
     - at most 3% per rail
   * - SLVT cells
     - at most 25%
     - at most 25%

Function and cycles
  Release 1.3 has release 1.2's function in its RTL, model and bench: CTRL.HALT_ON_ERROR (Halt on frame error) and revision 0x02, so ID reads 0x4350_0203 at three columns. The revision names the function that the registers show, not the mask set. No pipeline is deeper than in release 1.2, so a CTU takes as many cycles as in release 1.2, 13,273 at three columns in the bench's workload. The throughput limits of 36,760 cycles and ``108,000 / N`` apply in cycles at both grades. Each accumulator still updates in one cycle, and R0 reaches R4 in four register stages (``make latency-check``). A register stage added for speed must sit behind an existing column or bank gate with an enable qualified by valid data, because the power goals leave about 1 mW for the speed work. The first placed run at 800 ps needed no RTL change for speed (runs record, run 18).

Layout
  The outline, every pin's edge and place and the routing layers stay those of release 1.2, so the SoC's floorplan and the top's routes are unchanged. Release 1.3 missed this for the pins' places: its pin stage moved 329 of the 354 signal pins along their edges, up to 41.2 um (runs record, run 21). Every layout's pin stage now places the pins from release 1.3's table, because the pin placer follows the netlist and moved them again when the RTL changed (runs record, run 35). The starting utilization stays at or below 55% of the frozen outline with the spare cells counted. Macros and bands may move where a path at 800 ps calls for it, with the reason in the runs record. The spare modules are placed on the new placement as in release 1.2 (Spare cells), and the revision byte comes from one kept tie cell a bit.

Clock targets
  Release 1.3's tree is built for 800 ps on its own placement, and its clock targets are its own. The ECO delays the tree's early leaves towards a window of 24 ps below the latest register, because on release 1.9's netlist the tree builder alone left 33.3 ps of skew (runs record, run 35). The clock skew must stay at or below 30.2 ps and the port registers' skew at or below 12.6 ps, release 1.2's figures (``make paths``). Each clock's insertion delay at the reference register at SS, TT and FF is published from the release's record run (integration notes, Clocks), and the views read-back, ``make insertion-check`` and the port-offset baseline of ``make paths`` compare with that run. One tree serves both grades, so one set of figures does.

  The targets that held releases 1.1 and 1.2 to release 1.0's and 1.1's insertion delays, skew and port offsets belong to those layouts. They retire for release 1.3, because the top integrates a new full-layer layout afresh at either grade and re-times it from its own views.

Views
  One set of views serves both grades, because the timing models' arcs do not depend on the clock period. It carries the ``func`` constraints of each grade and the ``shift`` constraints, and the views read-back checks each grade's port budgets and hold at the inputs with no driving cell (integration notes, Views).

Floorplan
---------

The outline is fixed at 206.172 x 137.430 um (28,334 um2, 3:2), with the core 2.16 um inside the die on every side (201.852 x 133.110 um). It was derived once, at RTL freeze, from the scan-inserted netlist at the floorplan: 7,492 um2 of standard cells, each flip-flop counted as its scan twin, plus 7,022 um2 of macros at 54% starting utilization, rounded to whole rows and sites. The outline no longer follows the netlist, and the floorplan check fails on any other die or core.

Register clock gating removes the feedback multiplexer of each gated flip-flop, so from release 1.1 the cells fill less of the frozen outline than 54%. The outline stays that of release 1.0, sized at 54% at RTL freeze, so that release 1.1 replaces release 1.0 at the top unchanged. A smaller outline would be a later derivative of the block. The starting-utilization check therefore holds the frozen die and fails above 55%, and reports the figure against the 54% at which the outline was sized. It counts the spare cells (Spare cells) with the netlist, although layout adds them after global placement. Release 1.1 starts at 50.32% (run 15), the base of release 1.2 at 51.21% (run 16), and release 1.3 at 51.46% (run 20).

.. list-table:: Units by synthesized area, flip-flops as scan twins
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flip-flops
     - Area (um2)
     - Share
   * - Ingest
     - ``u_ingest``, the CTU memory's wrapper
     - 3,422
     - 1,010
     - 608
     - 8.1%
   * - Window
     - ``u_window``, the activation memories' wrappers
     - 5,452
     - 2,047
     - 1,121
     - 15.0%
   * - Sequencer
     - ``u_sequencer``
     - 763
     - 206
     - 131
     - 1.7%
   * - MAC array
     - ``u_mac_array`` (776 um2 a column), the weight memories' wrappers
     - 16,994
     - 2,829
     - 2,631
     - 35.1%
   * - Head unit
     - ``u_head``
     - 16,432
     - 4,250
     - 2,785
     - 37.2%
   * - Registers
     - ``u_regs``
     - 608
     - 264
     - 131
     - 1.7%
   * - Between units
     -
     - 1,362
     - 1
     - 87
     - 1.2%

The table is the unit report of the scan-swapped floorplan (``flow/unit_report.py --modules``), at three columns. Synthesis names each cell by the instance that holds it, so the report and the placement picture can place every cell in its unit.

Each band is sized from its units' area at the placement density of 0.62, over the core's height. The head unit needs about 4,500 um2 at that density, three times what the planned 18 um strip gave, so its strip is 30 um and its region adds the rows north and south of W1 (4,742 um2 in all). The window channel needs about 15 um and keeps 22 um for the sequencer and the read-data registers beside the four activation memories. The array needs about 32 um and takes the remaining 47.9 um, which also holds the window unit's weight registers that face W0 and W1. The ingest strip stays at 18 um for the west pins, and because a row segment beside a macro must be at least 16 um wide.

.. list-table:: Bands, west to east
   :header-rows: 1

   * - Band
     - Width (um)
     - Units
   * - Ingest strip
     - 18.04
     - ingest: west pins, input skid buffer, beat counter, luma row sums, cost path, CTU write data
   * - CTU memory
     - 16.72
     - pins west, facing ingest
   * - A0 over A1 (side X)
     - 16.72
     - pins east, back to back with the CTU memory
   * - Window channel
     - 22.05
     - window unit (footprint store, activation read data and write data), sequencer
   * - A2 over A3 (side Y)
     - 16.72
     - pins west
   * - W0
     - 16.72
     - pins east, back to back with A2 and A3
   * - Array channel
     - 47.86
     - MAC array, the window unit's weight read-data and next-weight registers
   * - W1
     - 16.72
     - pins west, level with W0
   * - Head strip
     - 30.04
     - head unit, output FIFO, east skid buffer, east pins

The rows north and south of each macro column belong to the band on its pin side: those of the CTU memory to ingest, those of the activation memories to the window unit, those of W0 to the array. The rows north and south of W1 form the head unit's region with the head strip. The head unit is placed in that region: a placement region whose group holds every cell of ``u_head`` through global placement. The group is removed before the port buffers are added and the cells are legalized, because the legalizer keeps every cell outside a group out of its region, which would leave the east port buffers and the head unit's clock and repair buffers outside the head strip. The registers and the AXI slave, with most of the sequencer, sit in the rows under the north edge, below the AXI pins. The split output's port registers and skid buffer sit at the east edge, inside the head strip.

After detailed placement at least 80% of each unit's cell area must lie in its bands, and the unit check fails otherwise. The runs record gives each unit's figure and its picture.

The macros are 16.72 um wide, 84 um tall for 256 x 128 and 42 um for 256 x 64. No stack is taller than 84.1 um. Macros that stand back to back or stacked are 0.096 um apart, because touching macros put one macro's M4 obstruction or pin against the other's and break the M4 spacing rule. Every row segment beside a macro is at least 16 um wide or blocked, because the tap rule leaves shorter rows without taps. Macro pins are on M4 on one long edge and macros obstruct M1 to M4, so signals cross a macro east to west on M6 and north to south on M5 or M7. The registers and AXI slave sit under the north edge and the scan logic along the south edge. W0 and W1 stand at the same height, so that their read-data pins (0.288 um pitch) share rows across the array.

Slice placement
  A script places each column's operand, product and accumulator registers in bit slices. Bit ``b`` of byte lane ``L`` lies on the row facing read-data pin ``8L + b`` of W0. Column ``c`` uses the band of lanes that its channels occupy, with its registers in pipeline order eastward from W0's pin edge. The script derives the slots from the synthesized netlist's register names and the macros' pin positions. After detailed placement and in the routed database each slotted register must lie within one row and 1 um of its slot.

Compact derivative
------------------

Release 1.4 adds a second layout of release 1.3's RTL, the level ``cpc_compact``: a 1.125 GHz part in an outline sized again, by the rule above, from the netlist that the block has now. The full-size layout (``cpc`` and ``cpc_1g25``) stays the product at both speed grades and is rebuilt unchanged. Both layouts carry the same RTL, model and bench, so the function, the interface manual and the ID (revision 0x02) are the same.

Netlist
  The derivative is synthesized with the 1.125 GHz constraints, since it has no faster grade, so it has its own netlist (34,707 cells against the full-size layout's 35,333), its own equivalence proof against the RTL, its own scan chains and its own slice plan. Each comes from the same scripts as the full-size layout's: ``make LEVEL=cpc_compact`` builds the derivative in ``build/synth_compact`` and ``build/cpc_compact``, and sign-off judges it with ``signoff/cpc_compact.toml``, which includes the locked ``cpc_compact.limits.toml``.

Outline
  The die is 200.880 x 133.920 um (26,902 um2, 3:2, 3,720 sites by 496 rows), with the core 2.16 um inside it (196.560 x 129.600 um). It was sized at 54% starting utilization of the derivative's scan-inserted netlist at its floorplan: 6,527.0 um2 of standard cells with each flip-flop as its scan twin, 201.3 um2 of spare modules and 7,022.4 um2 of macros, which fill 53.98% of the core. The utilization check prints the outline that its areas size and holds the die fixed at that outline and at 55% at most; the locked goal holds it at 27,000 um2 at most and at 3:2.

Bands
  The macro columns keep their widths, order, orientation and spacing; their stacks stand on the row grid, level with each other and centred over the core's height, which leaves 21.6 um of rows south of them and 23.9 um north. The bands narrow where release 1.3's placement had room. Release 1.3 placed 531 um2 of ingest cells, 909 um2 of the window unit, 2,522 um2 of the array and 2,310 um2 of the head unit (its run record), which fill their bands (keep-outs included) to 0.17 for ingest, 0.20 for the window unit in its channel and the rows of its memories, 0.35 for the array and 0.49 for the head unit, against the placer's 0.62 (``flow/unit_report.py`` on run 20's placement). The ingest strip narrows to the narrowest rows that keep their taps (16.15 um of rows), the window channel to 20 um of rows between the keep-outs, and the array channel takes what the head strip leaves, 40 um of rows between the keep-outs. The head strip keeps its width, because the head unit fills its region most. In the derivative's first placement (run 21) the same units fill their bands to 0.18, 0.21, 0.40 and 0.49.

.. list-table:: Bands of the derivative, west to east, measured from the core edge or a macro's edge
   :header-rows: 1

   * - Band
     - Width (um)
     - Full-size (um)
   * - Ingest strip
     - 17.23
     - 18.04
   * - CTU memory, A0 over A1
     - 33.54
     - 33.54
   * - Window channel
     - 22.21
     - 22.05
   * - A2 over A3, W0
     - 33.54
     - 33.54
   * - Array channel
     - 42.25
     - 47.86
   * - W1
     - 16.72
     - 16.72
   * - Head strip
     - 31.02
     - 30.04

Head unit
  The head unit keeps its region of the head strip and the rows north and south of W1 (4,700 um2 against 4,742 um2), built by the same script, and the group is removed before legalization as in the full-size layout.

Pins
  Each edge keeps the full-size layout's pins and their order: the stream on the west, the split output and its ready on the east, AXI4-Lite, the clocks and the resets on the north, and scan on the south. The pin table of release 1.3's pin stage (``runs/pins-1.3.tsv``, written by ``make publish-pins``) gives each pin's edge, order, layer, size and place along the edge. The derivative scales each place to its own edge's length, moves it to the nearest track of its layer, and keeps each pin at least the table's closest spacing (0.096 um) after the one before it. ``make pin-check`` fails unless every edge holds the table's pins in the table's order. The integration notes give the derivative's pin places.

Slices, spares and grid
  The slice script places each column's registers against W0's read-data pins as in the full-size layout, each within one row and 1 um of its slot after detailed placement and in the routed database. The spare modules keep their contents and their 12.96 x 10.8 um grid, between 2 and 4% of the cell area, with no register farther from a module than release 1.3's 12.8 um. The power grid keeps its layers, widths and pitches, and static IR drop stays at most 3% per rail with the macros at 4.0 and 2.5 mW.

Clocks
  The clock targets are release 1.3's: skew at most 30.2 ps and port-register skew at most 12.6 ps. The tree builder's skew bound is 20 ps, against the full-size layout's 30 ps, because with 30 ps the derivative's extracted skew came out at 37.2 ps (runs record, run 22). The ECO balances the early leaves as in the full-size layout, towards a window of 24 ps below the latest register, because on the RTL that mends the STATUS sample the tree builder alone left 33.4 ps, from the head unit's skid registers to a column's accumulators (runs record, run 39). Its leaves drive up to 32 register clock pins, against the full-size layout's 24: on release 1.9's netlist, leaves of 24 took the derivative's power to 40.05 mW, over its goal, and leaves of 32 give 39.77 mW (runs record, run 37). The roots are padded or trimmed towards insertion targets: the full-size layout's for ``cfg_clk``, and for ``clk`` a later target of 283.0 ps at the ECO's reference, which brought run 37's shallower tree within 4 ps of release 1.4's figures. The tree built from the RTL that mends the STATUS sample reaches its reference register after that target with the nearest root (run 39). The derivative's own insertion delays and port-register offsets are published from its record run, release 1.9's from run 39, which its views read-back, insertion check and ``make paths`` compare with.

Two layouts of one RTL
  The derivative's settings are a file of their own (``flow/variant_compact.tcl``), which the flow's settings read only where the make level sets a layout variant; every other behaviour that the derivative needs from a shared script depends on a setting that the full-size layout leaves unset (the pin table). CI compares the full-size layout's synthesized netlist and detailed-placement DEF with checksums of release 1.3's build (``make full-size-check``), and the release run compares its routed DEF with release 1.3's (``make full-size-routed-check``).

Release state
  Each level has its own sign-off state, and the README gives each. A target of the derivative that three different, well-founded attempts miss stays listed with its best figure and cause; the derivative is then released with the miss listed and is not signed off, while the full-size layout's state is its own.

Derivative with one weight memory
---------------------------------

Release 1.6 adds a third layout, the level ``cpc_w256``, which has release 1.5's function with both weight memories in one 256 x 256 macro. It is a 1.125 GHz part in the compact derivative's outline. The ports, the register map, the ID (0x4350_0203 at three columns), the weight image and the weight window's behaviour are release 1.5's, so the model, the interface manual and the bench hold unchanged, and a CTU takes the same 13,273 cycles at three columns in the bench's workload. The full-size layout and the compact derivative are rebuilt unchanged.

RTL
  The level's design file, ``design_w256.json``, takes the shared RTL with five files of its own from ``rtl/w256/``: the top, the sequencer, the window unit, the wrapper ``cpc_sram_256x256`` and the row map ``cpc_weight_map``. Instances and registers whose meaning is unchanged keep their names, so the layout scripts find them as before. ``make LEVEL=cpc_w256`` builds the level, and ``signoff/cpc_w256.toml`` judges it against the locked ``cpc_w256.limits.toml``.

Weight memory
  The weights sit in one fakeram7_256x256, ``u_weight_ram``, 33.25 x 84 um, with every pin on one long edge at 0.144 um pitch on M4 and no write mask. The CTU memory and the four activation memories are unchanged, so the level has six macros.

Row map
  Each row holds two words of the weight image (Weight image), half 0 and half 1, and taps ``t`` and ``t + 5`` of a kernel (``t`` = 0 to 3) share a row.

.. list-table:: Rows of the weight memory
   :header-rows: 1

   * - Rows
     - Half 0
     - Half 1
     - Contents
   * - ``4k + t``, ``k`` = 0 to 50, ``t`` = 0 to 3
     - W0 ``5k + t``
     - W1 ``4k + t``
     - taps ``t`` and ``t + 5`` of kernel ``k``
   * - ``204 + j``, ``j`` = 0 to 24
     - W0 ``10j + 4``
     - W0 ``10j + 9``
     - tap 4 of kernels ``2j`` and ``2j + 1``
   * - 229
     - W0 254
     - W0 255
     - tap 4 of kernel 50, unused
   * - ``230 + j``, ``j`` = 0 to 25
     - W1 ``204 + 2j``
     - W1 ``205 + 2j``
     - head weights and parameters, W1 252 to 255 unused

Every image word has its own half row, and the 512 words fill the 256 rows exactly. Window accesses take their row and half from ``cpc_weight_map``, and ``make weight-map-check`` drives it with all 512 words and fails on two words in one half row.

Byte lanes
  The two words of a row are interleaved by byte lane. Lane ``L`` of half ``h`` (word bits ``8L + 7`` to ``8L``) is macro bits ``16L + 8h + 7`` to ``16L + 8h``, so lane ``L`` of both words leaves the macro within 16 read-data pins (2.3 um). Lane ``L`` of W0 spans the same height in the released layouts, and the slices keep their geometry.

Read schedule
  A kernel takes five row reads in its eight-cycle slot, against nine word reads from two memories before. Each tap pair loads into the next-weight register in the cycle in which W0's tap ``t`` and W1's tap ``t + 5`` loaded in release 1.5, and the two bounds of Schedule and throughput hold for every word. Both bias words, or both scale words, of a layer load from one row.

.. list-table:: Reads in the slot of kernel ``k`` in layer ``l``
   :header-rows: 1

   * - Cycle
     - Row
     - Loaded
   * - 0 to 3
     - ``4k + t`` in cycle ``t``
     - taps ``t`` and ``t + 5``
   * - 4
     - ``204 + k / 2``
     - tap 4 from half ``k mod 2``
   * - 5
     - ``240 + l`` on a pass's first input channel, ``244 + l`` on its last
     - both bias words, or both scale words
   * - 6
     - ``248 + l / 2`` on a pass's last input channel
     - shifts from half ``l mod 2``
   * - 7
     - none
     -

The head loads between layers read one row a cycle, and the head unit takes the half that the word's parity selects, 128 bits as before.

Window access
  A window read returns its lane of its half. A window write reads its row, merges its lane into its half under the strobes, and writes the whole 256-bit row in one cycle with the other half as read. Window accesses are serialized and granted only while the engine is idle, so no kernel read and no other write meets the merge. The write is requested at the edge that raises the acknowledge (Window-access path), so a reset at any point leaves the row wholly old or wholly new.

Wrapper and read pipeline
  ``cpc_sram_256x256`` keeps the access timing of the other wrappers (Access timing), with its address and 256-bit write-data registers behind a gate enabled by the request and a registered request outside any gate on ``ce_in``, ``we_in`` and the macro's own gate. R2 is one 256-bit register beside the pins, ``weight_data_q``, in place of the two 128-bit ones, and each column takes its lanes from it into R3. R0 to R4 stays four register stages.

Floorplan
  The level takes the compact derivative's outline (200.880 x 133.920 um) and pin places, so that it drops into the compact part's footprint, provided that its own scan-inserted netlist with spares and macros starts at 53 to 55% there. The macros take 7,006.4 um2 against 7,022.4 um2. Otherwise the outline is sized again by the rule, at most 27,000 um2 and 3:2.

  The bands run west to east as follows: the ingest strip, the CTU memory (pins west), A0 over A1 (pins east), the window channel, A2 over A3 (pins west), ``u_weight_ram`` (pins east, back to back with A2 and A3), the array channel, and the head strip with the east pins. With no macro east of the array, the array channel runs into the head strip, and the head unit's region is a strip of the whole core height, sized from the head unit's measured area at the placer's density of 0.62. The power grid, spare modules, scan chains, clock structure and clock targets follow the compact derivative's, and the insertion delays are published from the level's own record run.

  The broadcast from the window register (R3) to the operand registers (R4) crosses A2, A3 and the weight memory, about 50 um of macro against 34 um. It stays on M6 in one register stage, because the operand register paths had +132.6 ps at 889 ps in the compact derivative (runs record, run 23).

Slice offset
  The read-data and write-data pins take 77 um of the weight memory's east edge. R2 and the write-data register stand beside them and R3 between them and the columns, 728 flip-flops in all (256, 216 at three columns and 256). The write-data register is counted with the others because the window merge feeds it from R2. The released offset of 6.0 um leaves 4.9 um of rows after the 1.08 um keep-out, and the flip-flops alone, as scan flip-flops of 0.3645 um2, cover 265.4 um2, which at the placer's density of 0.62 needs 11.7 um of rows across the 36.7 um that the read-data pins span. The slice plan therefore derives this level's offset from the netlist: the keep-out, plus the area of the three registers' flip-flops and of the cells that drive their data inputs, at the placement density over the read-data pins' span, rounded up to the site. Each slotted register must lie within one row and 1 um of its slot, after detailed placement and in the routed database.

Clock tree
  The tree of ``clk`` follows the compact derivative's settings, except that its leaves drive up to 24 register clock pins and its root aims at the full-size layout's ``clk`` target, with which its release 1.9 layout was built before the compact derivative took leaves of 32 (runs record, run 38). The clock targets are its bars: clock skew at most 30.2 ps and port registers' skew at most 12.6 ps. With the weight memory's registers and the slices crowded beside its pins, the tree builder leaves the latest registers there and the earliest behind the head unit's small gated banks. The ECO therefore balances the early leaves on extracted wires (``clock_balance_window`` in the level's settings): a leaf whose registers all lie more than the window ahead of the latest gets one buffer after its driver unless that would make it the latest, and an early leaf that is left gets the size of its driver, within a slew limit, that brings it nearest the latest. A clock gate drives its leaf buffers through a weak output, so each buffer's input delays every leaf behind the gate, and sizing one leaf alone moves its siblings the other way. Where a gate's earliest register is still more than a window ahead of the latest (``clock_gate_leaf_window``), the leaf buffers behind it therefore take one size, the one that brings that register nearest the latest within the slew limit. The balanced leaves end just below the latest register, so the ECO then sizes the driver of each leaf whose latest register lies more than 10 ps after the mean arrival (``clock_late_window``) to bring that register nearest the bound, because the port registers' skew counts from the mean (runs record, runs 35 and 39). The insertion delays and port-register offsets are published from the level's own record run.

Power and derate
  The hand-off sheet gives no power for a 256 x 256 macro. Its figures of 2.5 mW for 256 x 64 and 4.0 mW for 256 x 128 are 1.0 mW plus 1.5 mW for each 64 bits of word, so the specification counts 7.0 mW for the new macro in IR analysis and power, and figures that rest on it are estimates. The macro has a typical timing view only and carries the 10% derate of the other macros in both modes and at every stage. The constraints apply it only where ``CPC_WEIGHT_MEMORY`` is ``256x256``, which this level alone sets, because at the released levels a constraint naming the macro would match nothing.

Checksums
  Every new behaviour of a shared script or constraint file depends on a setting that the released levels leave unset. CI and the release run hold the compact derivative's synthesized netlist and detailed-placement DEF to checksums of release 1.5's build (``make compact-check``), and the release run holds its routed DEF (``make compact-routed-check``), as the full-size layout is held to release 1.3's. From release 1.7 this level's own synthesized netlist and detailed-placement DEF (``make w256-check``, in CI and the release run) and routed DEF (``make w256-routed-check``, in the release run) are held to release 1.7's checksums in the same way.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 straps, with the block's supply pins on M9. M6 and M8 both run east to west, so the M7 straps (0.544 um wide at a 10.8 um pitch) join them. Each macro is tied in from M5 over its M4 pins. Signals use M2 to M7, within the specification's M1 to M7. The top joins the block on its M9 supply pins, and its own grid may pass over the block on M9 and on M8 between the block's M8 straps, which the abstract gives as obstructions. The block's own static drop counts against the 3% that it shares with the top. For IR analysis each macro counts the figure of its grade (Speed grades), and the limit is 3% of the supply on each rail. The fakeram macros have a typical timing view only, so every figure that depends on their timing or power is an estimate.

Clock gates are on the columns, on each SRAM's address and write-data registers, on each SRAM's clock, and on the banks of enable flip-flops (Register clock gating). SLVT cells are at most 25% of cells. Flip-flops and clock buffers are LVT.

Spare cells
-----------

Spare cells let a function change be made by a change of metal and via alone, on the base layers of a released layout. They are placed as modules, one at each point of a grid over the standard-cell rows, after global placement and before the clock tree. Every unit's band lies under the grid.

.. list-table:: Cells of a spare module
   :header-rows: 1

   * - Cells
     - Inputs tied
     - Use in a change
   * - 2 NAND2x1, 2 NOR2x1
     - NAND2 high, NOR2 low
     - an enable or a gating term, either polarity
   * - 2 INVx1, 2 BUFx2
     - low
     - a polarity, or a hold delay as a buffer or an inverter pair
   * - AOI22x1, OAI22x1
     - AOI22 low, OAI22 high
     - a two-way select, such as a register's load multiplexer, or a term added to a read multiplexer
   * - XOR2x1
     - low
     - one bit of a compare
   * - AND5x1, OR5x1
     - AND5 high, OR5 low
     - a decode of up to five address bits and a strobe, or the merge of a compare
   * - SDFHx1
     - D low
     - a register bit
   * - TIEHIx1, TIELOx1
     -
     - the module's constants

A module is 6.43 um of cells, 1.73 um2, laid over two rows. The cells are the smallest that the flow allows: the NAND4 and NOR4 of the kit come only in the sizes that synthesis and the flow bar, so the wide gates are AND5 and OR5. A control change of one register bit takes a load multiplexer, a term in the read multiplexer, a gate where the bit acts, and a few inverters or buffers for polarity and hold, which is four to ten gates near two or three places in the die. One module holds about that, so the grid spacing sets the reach. At 12.96 um across and 10.8 um up, 124 modules fit the rows, 215 um2 or 3.1% of the standard-cell area, and no register lies farther than 14.0 um from a module (run 16). The starting utilization counts them.

Spare gates take their inputs from the tie cells of their own module and leave their outputs open. They and their tie cells are kept from resizing and removal. A spare flip-flop is an SDFH with D tied low, clocked from the ungated tree of ``cfg_clk`` in the register unit's rows and of ``clk`` elsewhere, and stitched into a chain of its domain. It is not kept, because the tree builder must move its clock pin onto a leaf net. A change that uses it changes neither the clock tree nor the scan chains. The spare check (``make spare-check``) fails on a module that lacks a cell, a gate input that is not tied in its module, a spare output that drives a pin, a spare flip-flop that is on no chain, a share outside 2 to 4%, or a revision bit without a tie cell of its own.

Revision field
  The revision byte of ID comes from ``cpc_revision``, one tie cell a bit, kept through synthesis and layout. A change of metal and via sets any bit to the other value by joining its net to a tie cell of that value, of another bit or of a spare module. Release 1.2's base read 0x01 and its change rewired bits 0 and 1 to read 0x02. Release 1.3's RTL sets 0x02.

Metal-only changes
------------------

A change after the base layers are committed is made on the base, the layout that the flow builds from the committed RTL and scripts, which stay as they are. The change's RTL, model and bench changes are patches that are applied to a copy of the sources. Its layout is a script on the base database, given to ``make`` as ``CHANGE_SCRIPT``, that finds the registers it needs by name and the logic between them by structure, checking each step, and rewires spare cells. No cell is added, moved or resized. No release since 1.2 has a change of its own, and these steps stay in the flow for a later change on its base layers.

The router, given the whole database, moves neighbouring wires and the clock trunks, so the changed nets are routed in a scratch session from the patched DEF, in which every other net is held as special wiring, and their wiring is spliced into the patched DEF. They are routed on M2 and M3. Nets whose pins change are routed whole, so M1 to M4 and vias V1 to V3 change wherever their old wiring ran, and M5 to M9 with V4 to V9 keep the base's masks. The change's nets check (``make change-nets-check``) fails unless the nets whose connections or wiring differ from the base equal the change's own list, with every cell in place. The change's paths are timed on extracted wires at SS and FF (``make change-timing``) before sign-off, and a hold miss would be fixed with spare buffers or inverter pairs, not with repair buffers.

A change has its own sign-off configuration with the locked limits. Its ``[frozen]`` table holds the base layers, ports, pins, pin order, outline and clock tree against the base's DEF and the layers M5 to M9 and V4 to V9, with no cell added, removed, moved or resized. Equivalence is against the patched RTL synthesised afresh, and the bench, gate simulation, coverage and mutants run on the patched copy.

Release 1.2 change
  Release 1.2 added CTRL.HALT_ON_ERROR and revision 0x02 to its base in this way. One ``cfg_clk`` spare flip-flop held the bit, an OR5 and an OAI22 loaded it like ENABLE, an inverter, an OR5 and a NAND2 added it to the read data of bit 1, and two NOR2 and an inverter gated the term of ingest's ready logic that ENABLE ends. That term was gated, not ENABLE's own net, because that net runs to the sequencer on M5 and M6 and ENABLE alone must still decide the window grant. Revision bits 0 and 1 traded tie cells. The change's script, patches, design description, configuration and planted fault belong to release 1.2's commit (``408dc9d``), from which they rebuild. ``eco/`` keeps copies of them in the tree, outside the build and CI. Release 1.3 has the same function in its RTL (Halt on frame error), with the same edges at the ports.
