KAMPALA-FWC interface
=====================

KAMPALA-FWC takes green-channel lidar shots from the ADC interface, finds up to six echo windows in each, fits a Gaussian to each window and sends the results on a 64-bit AXI4-Stream. Software sets it up over a 32-bit AXI4-Lite port. The IR channel's sample bus passes through the block unchanged. This note gives what is seen at the ports and in the registers. The processing itself (noise estimate, segmentation, fit) is defined in the specification, and every numeric field below follows it bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 140 MHz (7.143 ns). Datapath, SRAMs, through bus, output stream, counters and status.
   * - ``cfg_clk``
     - in
     - Configuration clock, 70 MHz. Divided by two from ``clk`` outside the block, each rising edge coincides with every second rising edge of ``clk``. AXI4-Lite and configuration registers.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asynchronous. Held low for at least 8 ``clk`` cycles.
   * - ``cfg_rst_n``
     - in
     - Reset of the ``cfg_clk`` domain, active low, asynchronous. Held low for at least 8 ``clk`` cycles (4 ``cfg_clk`` cycles).

Each reset passes through a two-stage synchronizer in its own domain, so the domain enters and leaves reset on its own clock edges, 2 cycles after the port changes. Both clocks must run while a reset is asserted. Output flip-flops are reset synchronously, so an output changes only at a clock edge of its own clock.

``rst_n`` alone:

- The input stage, both banks, the analysis side, the fit lanes, the packer and the output FIFO return to idle. Shots in progress are lost and not counted.
- ``m_axis_tvalid`` is 0 from the third ``clk`` edge after ``rst_n`` falls until 2 cycles after ``rst_n`` rises. A word on the stream that was not yet taken is lost.
- Counters and status registers read as 0 while the domain is in reset and restart from 0.
- The configuration registers keep their values, and AXI4-Lite keeps working.
- ``ir_out_data`` keeps following ``ir_in_data`` with its 3-cycle latency, because the through bus has no reset.
- ADC beats are ignored while the domain is in reset. The first shot start that can be accepted is a beat taken at the third ``clk`` edge after ``rst_n`` rises, or later.

``cfg_rst_n`` alone:

- Every configuration register returns to its reset value at one ``cfg_clk`` edge, so the ``clk`` domain sees either all old or all reset values. ``CTRL.ENABLE`` returns to 0, so no further shot is accepted until software sets it again. Shots already accepted finish with the configuration that was copied when they were accepted.
- ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are 0, and ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0, while the domain is in reset. A transfer that was in progress is lost without a response.
- A reset of either domain alone never issues a command (such as a counter clear) in the other.

Both resets together: the whole block is idle, with the reset values below. The minimum length of 8 ``clk`` cycles covers the two synchronizer stages and leaves 6 cycles of asserted reset in the ``clk`` domain and 2 in the ``cfg_clk`` domain, which is enough because every reset register of both domains is cleared by the first edge of asserted reset.

ADC samples
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``adc_data[95:0]``
     - in
     - Eight 12-bit unsigned samples of one beat. Sample ``i`` of the beat is ``adc_data[12*i+11:12*i]``, and sample 0 is the earliest.
   * - ``adc_valid``
     - in
     - The beat on ``adc_data`` is valid in this ``clk`` cycle. There is no ready: the block takes every valid beat.
   * - ``adc_shot_start``
     - in
     - Read only when ``adc_valid`` is 1. The beat is beat 0 of a new shot.

A shot is 256 valid beats (2,048 samples) counted from the beat that carries ``adc_shot_start``. Beats with ``adc_valid`` low are skipped and do not count. Valid beats outside a shot are ignored. Shot starts may come at most every 4,000 ``clk`` cycles for the stated throughput, which is 35 kHz. Input delay budget 2.9 ns.

Shot acceptance:

- A shot start is accepted when ``CTRL.ENABLE`` is 1 and a bank is free. The configuration registers are copied into the bank's context at the ``clk`` edge that takes the shot-start beat.
- A shot start with ``CTRL.ENABLE`` at 0 is ignored and not counted. During a capture, its beat is a sample of the running shot.
- A shot start with ``CTRL.ENABLE`` at 1 and no free bank drops the whole shot and increments ``SHOTS_DROPPED``.
- A shot start, and the drop that it causes, is counted at the ``clk`` edge after the edge that takes its beat.
- A shot start during a capture ends the partial shot, which is dropped and counted in ``SHOTS_DROPPED``. Its bank is free again at once, so the new shot is accepted into it.
- A bank is free again when the last word of its shot is written into the output FIFO. A start beat taken at that edge finds the bank free. No sample of an accepted shot is ever lost.
- An accepted shot goes into a free bank. When both banks are free, it goes into the bank that the previous accepted shot did not use, so that successive shots alternate between the banks. The first shot accepted after ``rst_n`` goes into bank 0. A shot that cuts a capture short goes into the bank of the partial shot. ``STATUS`` [1:0] shows a bank in use from the edge that accepts its shot to the edge that frees it.

Through bus
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ir_in_data[97:0]``
     - in
     - IR channel word, input delay budget 3.2 ns.
   * - ``ir_out_data[97:0]``
     - out
     - ``ir_in_data`` delayed by exactly three ``clk`` cycles, output delay budget 3.2 ns.

The word is passed on without being read. The bus has no reset, so after power-up ``ir_out_data`` is unknown for the first three cycles.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tdata[63:0]``
     - out
     - Record word.
   * - ``m_axis_tvalid``
     - out
     - A word is offered.
   * - ``m_axis_tlast``
     - out
     - Last word of a shot's output.
   * - ``m_axis_tready``
     - in
     - The sink takes the word in a cycle where ``m_axis_tvalid`` and ``m_axis_tready`` are both 1.

The stream follows AXI4-Stream. All three outputs come from flip-flops. Once ``m_axis_tvalid`` is 1 it stays 1, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the word is taken. The stream sends one word per cycle while ``m_axis_tready`` is 1 and words are waiting, whatever the pattern of ``m_axis_tready``. The words of a header or record are waiting from the fifth ``clk`` edge after the edge that writes its last word into the output FIFO, and not before those ahead of them. ``m_axis_tvalid`` never depends on ``m_axis_tready`` in the same cycle. Budget 3.6 ns each way.

AXI4-Lite
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - Write address.
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - Write data. Each strobe bit enables one byte.
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - Write response.
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - Read address.
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, in
     - Read data.

All signals are on ``cfg_clk``, budget 7.1 ns each way. Every output comes from a flip-flop. The slave takes a write when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are 1 together with its ready outputs, and answers it with one B response. It takes one read at a time and answers it with one R response. A master may assert the address and data channels of a write in any order and any cycle. There is at most one outstanding write and one outstanding read. ``s_axil_bready`` and ``s_axil_rready`` may be held at 1. Address bits 1:0 are ignored. A response is ``OKAY`` (0) for every mapped address and ``SLVERR`` (2) for an unmapped one, where a write has no effect and a read returns 0.

A write and a read of the same register that are taken at the same ``cfg_clk`` edge are both carried out: the read returns the value from before the write.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional mode.
   * - ``test_mode``
     - in
     - 1 in test modes. Bypasses both reset synchronizers, so ``rst_n`` and ``cfg_rst_n`` act directly. 0 in functional mode.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs. Chains 0 to 6 are on ``clk``, chain 7 on ``cfg_clk``.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs, each driven directly by the last flip-flop of its chain. The RTL ties them to 0, and in the laid-out block they show that flip-flop in every mode, so their value in functional mode carries no meaning.

Registers
---------

Registers are 32 bits wide at word addresses. Fields not listed read as 0 and ignore writes. RW registers are in the ``cfg_clk`` domain and reset by ``cfg_rst_n``. RO counters and status live in the ``clk`` domain, are reset by ``rst_n`` and are read directly.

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
     - 0x4657_4303
     - Block identifier 0x465743 in [31:8] and version in [7:0], 3 since ECO 2.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0400
     - ``ENABLE`` [0]: accept shots. ``GUARD`` [11:8]: guard samples on each side of a run, 0 to 8. A written value above 8 acts as 8 and reads back as written.
   * - 0x008
     - ``NOISE_K``
     - RW
     - 0x0000_0040
     - ``K`` [7:0]: threshold factor, unsigned 4.4 (0x40 is 4.0).
   * - 0x00C
     - ``SIGMA_INIT``
     - RW
     - 0x0000_2000
     - [15:0]: initial width of every fit, 4.12 (0x2000 is 2.0).
   * - 0x010
     - ``SIGMA_MIN``
     - RW
     - 0x0000_0400
     - [15:0]: lower clamp of the width, 4.12. The fit uses at least 0.25 (0x0400).
   * - 0x014
     - ``SIGMA_MAX``
     - RW
     - 0x0000_C000
     - [15:0]: upper clamp of the width, 4.12. The fit uses at least the lower clamp.
   * - 0x018
     - ``DAMPING``
     - RW
     - 0x0000_0004
     - ``K`` [3:0]: the diagonal is multiplied by 1 + 2^-K. A value of 0 turns damping off.
   * - 0x020
     - ``COMMAND``
     - WO
     - 0
     - ``CLEAR`` [0]: writing 1 clears ``SHOT_STARTS``, ``SHOTS_DROPPED``, ``WINDOWS_FITTED``, ``MAX_FIT_CYCLES``, ``MAX_SHOT_CYCLES`` and ``STATUS.SATURATION_SEEN``. Reads as 0.
   * - 0x030
     - ``STATUS``
     - RO
     - 0
     - [1:0]: bank 0 and bank 1 in use. [2]: a capture is running. [3]: a fit lane is busy. [4]: the output FIFO holds data. ``SATURATION_SEEN`` [5]: a window record with ``SATURATED`` at 1 has been written into the output FIFO since reset or clear.
   * - 0x034
     - ``SHOT_STARTS``
     - RO
     - 0
     - Shot starts seen with ``CTRL.ENABLE`` at 1, accepted or dropped.
   * - 0x038
     - ``SHOTS_DROPPED``
     - RO
     - 0
     - Shots dropped, for want of a free bank or cut short by a new shot start.
   * - 0x03C
     - ``WINDOWS_FITTED``
     - RO
     - 0
     - Window records written into the output FIFO.
   * - 0x040
     - ``LAST_SHOT_CYCLES``
     - RO
     - 0
     - Processing cycles of the last finished shot.
   * - 0x044
     - ``LAST_FIT_CYCLES``
     - RO
     - 0
     - Fit cycles of the last finished shot.
   * - 0x048
     - ``FIT_LATENCY``
     - RO
     - 0
     - [7:0]: the fit pipeline latency measured on the last window: cycles from the first word read request to the first accumulator update.
   * - 0x04C
     - ``MAX_FIT_CYCLES``
     - RO
     - 0
     - Largest ``LAST_FIT_CYCLES`` since reset or clear.
   * - 0x050
     - ``MAX_SHOT_CYCLES``
     - RO
     - 0
     - Largest ``LAST_SHOT_CYCLES`` since reset or clear.

Counters are 32 bits and wrap. Cycle figures are 16 bits and saturate at 0xFFFF.

- Processing cycles of a shot count ``clk`` cycles from the edge that accepts its shot-start beat to the edge that writes its last word into the output FIFO.
- Fit cycles of a shot count from the edge at which its first window job is accepted by a fit lane to the edge at which its last window result is valid. A shot without windows has 0 fit cycles.

Register rules:

- A configuration write takes effect at the ``cfg_clk`` edge that takes the write. A shot accepted at that ``clk`` edge or earlier uses the old value, and a shot accepted at a later edge uses the new one. Shots already accepted keep their copy to the end.
- ``COMMAND.CLEAR`` acts once for each write, at the first ``clk`` edge after the ``cfg_clk`` edge that takes the write. A count that falls at that same edge is lost, and a count at the next edge is kept. Two clears must be at least two ``cfg_clk`` cycles apart, which the AXI4-Lite handshake always gives.
- ``STATUS.SATURATION_SEEN`` is set at the ``clk`` edge that writes word 10 of a window record with ``SATURATED`` at 1 into the output FIFO, and stays set until it is cleared. ``COMMAND.CLEAR`` clears it at the same edge as the counters. A set that falls at that edge is lost, and a set at the next edge is kept. ``rst_n`` clears it, and it reads 0 while the ``clk`` domain is in reset. ``cfg_rst_n`` alone leaves it unchanged.
- With one fit lane the three result words of a record reach the output FIFO at three consecutive ``clk`` edges, word 10 first, then word 11 and word 0. Word 0 of a shot's last record is the last word of the shot to be written, so word 10 of that record is written two edges before the edge that ends the shot's ``LAST_SHOT_CYCLES``. The counters take the record at the edge that writes its word 0.
- ``SATURATION_SEEN`` shares ``COMMAND.CLEAR`` with the counters. A set that falls between a read of ``STATUS`` and a later clear is lost, and the clear also restarts the shot numbers of the headers. Software that needs every event reads ``STATUS`` after the clear as well.
- A read of a ``clk``-domain register returns its value from before the ``cfg_clk`` edge that takes the read, so an event at that edge shows in the next read.
- ``LAST_SHOT_CYCLES``, ``LAST_FIT_CYCLES``, ``MAX_FIT_CYCLES`` and ``MAX_SHOT_CYCLES`` take a shot's figures at the edge that writes its last word into the output FIFO.

Records on the stream
---------------------

Every accepted shot sends one shot header of 2 words, followed by one record of 12 words for each of its windows, in window order. ``m_axis_tlast`` is 1 on the last word of the shot's output: word 11 of its last window record, or word 1 of the header if the shot has no window. Shots leave in the order in which they were accepted. Reserved bits are 0.

Shot header:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [63:60]
     - Type, 0x1.
   * - 0
     - [59:56]
     - Window count, 0 to 6.
   * - 0
     - [55]
     - More than six windows were found. The first five and the last one are kept.
   * - 0
     - [54]
     - At least one shot was dropped after the acceptance of the previous shot in the stream (or after the reset) and up to the acceptance of this shot, this edge included.
   * - 0
     - [31:0]
     - Shot number: the value of ``SHOT_STARTS`` before this shot's start was counted.
   * - 1
     - [63:48]
     - Noise mean, 12.4.
   * - 1
     - [47:32]
     - Mean absolute deviation, 12.4, as measured (not floored).
   * - 1
     - [31:16]
     - Threshold, 12.4, formed with the MAD floored at 0x0010.
   * - 1
     - [15:0]
     - Processing cycles of the previous finished shot (``LAST_SHOT_CYCLES`` at the time the header is written).

Window record:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [63:60]
     - Type, 0x2.
   * - 0
     - [59:57]
     - Window index in the shot, 0 to 5.
   * - 0
     - [56:55]
     - Label: 0 surface, 1 water column, 2 bottom.
   * - 0
     - [54:51]
     - Skip mask. Bit 51 + i is set when iteration i skipped its update because a pivot was at or below the floor.
   * - 0
     - [47:36]
     - First sample of the window in the shot, 0 to 2,000.
   * - 0
     - [35:20]
     - Fit cycles of this window: from the edge that accepts the job to the edge at which its result is valid.
   * - 0
     - [19:0]
     - Shot number, bits 19:0.
   * - 1 to 9
     - all
     - The 48 raw samples of the window. Sample ``j`` (0 to 47) occupies bits ``12*j+11`` to ``12*j`` of the 576-bit string formed by words 1 to 9, where word ``k`` holds bits ``64*(k-1)+63`` to ``64*(k-1)``.
   * - 10
     - [63:48]
     - Fitted amplitude A, unsigned 13.3.
   * - 10
     - [47:32]
     - Fitted position mu within the window, 6.10.
   * - 10
     - [31:16]
     - Fitted width sigma, 4.12.
   * - 10
     - [15:10]
     - Peak position within the window, 0 to 47.
   * - 10
     - [9]
     - ``SATURATED``: 1 when the peak sample value (word 11 [63:52]) is 4,095, else 0.
   * - 10
     - [8:0]
     - Reserved.
   * - 11
     - [63:52]
     - Peak sample value.
   * - 11
     - [37:0]
     - Residual: the fourth pass's sum of r^2, at the parameters before the last update.

Order of events on shared resources
-----------------------------------

- AXI4-Lite write and read of one register taken at the same edge: both happen, and the read returns the old value.
- Configuration write at the edge that accepts a shot: the shot uses the old value (see the register rules).
- Output FIFO read and write on one macro in the same cycle: the write goes first and the read waits a cycle. The four-word prefetch buffer keeps the stream at one word per cycle while the macros alternate. With two fit lanes, a write that would make a read wait while two words or fewer are read ahead is itself held back a cycle.
- Two fit lanes on one bank: the lanes read the bank's macros in fixed alternate cycles, so neither waits for the other. Records still leave in window order because each lane reserves its record's 12 words in the FIFO before it starts.
- Shot start during a capture: the partial shot is dropped and counted, and the new shot is accepted into the same bank.
- Shot start with no free bank: the shot is dropped and counted, and nothing of it is captured.
- Counter increment or setting of ``STATUS.SATURATION_SEEN`` and ``COMMAND.CLEAR`` at the same ``clk`` edge: the clear wins.
