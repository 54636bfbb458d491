KAMPALA-FWC specification
=========================

KAMPALA-FWC is the full-waveform echo compressor of the green channel of an airborne bathymetric lidar digitizer. It takes one shot of 2,048 samples, finds up to six echo windows in it, fits one Gaussian to each window by four damped Gauss-Newton iterations, and streams the fitted parameters with the raw window samples on AXI4-Stream. It is one flat IHP SG13G2 block, top module ``kampala_fwc``, clocked at 140 MHz. The IR channel's sample bus passes through it from west to east. Ports, registers and record formats are given in the interface note. This note gives the processing, the structure and the budgets.

Shot processing
---------------

A shot is 256 beats of eight 12-bit samples, one beat per ``clk`` cycle when ``adc_valid`` is high, and shots arrive at most every 4,000 ``clk`` cycles (35 kHz). Samples are numbered 0 to 2,047 in arrival order, sample ``8*b+i`` being sample ``i`` of beat ``b``. Every result below is a function of the shot's samples and of the configuration copied when the shot was accepted, never of timing.

Noise estimate
~~~~~~~~~~~~~~

The noise is estimated from the first 128 samples (beats 0 to 15). All divisions below round half to even, and every result saturates at 0xFFFF.

- S is the sum of samples 0 to 127 (19 bits).
- The mean in 12.4 is S / 8.
- D is the sum over samples 0 to 127 of the absolute difference between 16 times the sample and the mean (23 bits).
- The mean absolute deviation (MAD) in 12.4 is D / 128.
- The threshold in 12.4 is the mean plus K times max(MAD, 0x0010) / 16, where K is ``NOISE_K.K`` (unsigned 4.4).

A sample ``x`` is above the threshold when ``16*x`` is greater than the threshold.

The MAD is floored at 0x0010 (1.0 code) before it is multiplied by K, since ECO 2. A shot whose first 128 samples are flat, such as the ADC's test pattern or a dark input on one code, has a MAD of 0. Without the floor its threshold equals the mean, every sample one code above the mean is marked, and the segmenter fills the shot with windows on single-code steps. The header still carries the measured MAD, and its threshold field carries the threshold formed with the floored MAD. A shot whose MAD is 0x0010 or more gives the same records in the same cycles as before ECO 2.

Segmentation
~~~~~~~~~~~~

Let G be ``CTRL.GUARD``, taken as 8 when the written value is larger.

- A sample is marked when it is above the threshold.
- A sample is in a region when a marked sample lies within G samples of it on either side, within the shot. Regions are the maximal runs of consecutive samples in a region. Runs whose guard bands overlap or touch therefore form one region, and a region at the first or last sample of the shot is cut there.
- A region from sample ``s`` to sample ``e`` gives ceil((e - s + 1) / 48) windows. Window ``j`` of the region starts at ``s + 48*j``, clamped to at most 2,000 so that every window holds 48 samples of the shot.
- Windows are numbered in sample order over the whole shot. With six or fewer, all are kept. With more than six, the first five and the last one are kept, and the header's overflow flag is set. The kept windows are renumbered 0 to 5 in the same order.
- Labels: a shot with one window labels it surface. Otherwise the first window is surface, the last is bottom, and the others are water column.
- The peak of a window is the largest sample in the part of its region that the window covers, that is, from the larger of the window start and ``s`` to the smaller of the window end and ``e``. The peak position is the first sample holding that value, counted from the window start (0 to 47).

Keeping the first five windows and the last one keeps the surface and the sea bed in a shot with many water-column returns, which is what the depth measurement needs. A long region, as in shallow turbid water, is split into consecutive windows so that no part of it is lost.

Fit
~~~

Each window is fitted as the fit engine chapter below describes, starting from its peak and peak position, with the noise mean of the shot and the width settings copied with the shot.

Saturated windows
~~~~~~~~~~~~~~~~~

A window whose peak is 4,095 (full scale) is saturated. Its record says so in word 10 (``SATURATED``), and ``STATUS.SATURATION_SEEN`` shows that such a record has been written since reset or the last clear. ``SATURATED`` follows the peak alone, so a window that holds 4,095 only outside the part of its region that it covers is not saturated. This happens, for example, in a window clamped to start at 2,000 that holds the end of the region before it.

The packer loads word 10 of a record into its write register at one ``clk`` edge, and the output FIFO's SRAM takes the word at the next edge, in the cycle in which the write register is valid. That second edge is the edge that writes word 10 into the output FIFO, and it sets ``STATUS.SATURATION_SEEN``. The register rules of the interface note give its clear and reset.

Records and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~

When the analysis of a shot is complete, its header is written into the output FIFO as soon as its 2 words are free there. Each window's record follows. A window's fit starts only when its 12 words are free in the FIFO, so no record stalls halfway. Until then the shot waits and keeps its bank, also when it has no window. With a full FIFO the fit engine waits, the banks stay owned, and later shots are dropped and counted. No sample of an accepted shot is ever lost.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Input stage
     - ``fwc_input``
     - Registers the ADC bus at the pins, counts 256 valid beats from the shot start, picks a free bank and copies the configuration into its context.
   * - Waveform buffer
     - ``fwc_wave_buffer``
     - Four 256x48 SRAMs as two banks of two (samples 0 to 3 and 4 to 7 of a beat), ping-pong by shot, read data registered at the macro.
   * - Noise estimator
     - ``fwc_noise``
     - Sums the first 16 beats during capture, rereads them for the MAD, and forms the threshold.
   * - Segmenter
     - ``fwc_segmenter``
     - Compares a reread beat with the threshold in eight lanes and builds the window table.
   * - Fit engine
     - ``fwc_fit_lane`` (``FIT_LANES`` copies)
     - Fits one window at a time, one sample per cycle.
   * - Packer
     - ``fwc_packer``
     - Writes the shot header, hands windows to the fit lanes and assembles their records.
   * - Output FIFO
     - ``fwc_out_fifo``
     - Two 256x64 SRAMs (even and odd words, 512 words), a four-entry prefetch buffer and the two-entry output slice.
   * - Configuration
     - ``fwc_axil_regs``
     - AXI4-Lite slave and configuration registers on ``cfg_clk``.
   * - Through bus
     - ``fwc_through_bus``
     - Three register stages from the west pins to the east pins.

Each bank has a context register set. When a shot is accepted, every configuration field is copied into its bank's set, and the noise estimator later writes the shot's mean, MAD and threshold there. Every unit reads only the context of the bank it works on, so a register write takes effect from the next accepted shot, and a new capture never changes a shot that is still being fitted. The analysis side (noise estimator and segmenter) owns one bank at a time, in shot order, and the packer and fit lanes take shots in the same order.

``FIT_LANES`` is 1 or 2, and the block is built with one lane (``runs/sizing.rst``). With two lanes, windows alternate between lanes, both lanes read the shot's bank in fixed alternate cycles, and each lane reserves its record's 12 words in the FIFO before it starts. A second lane halves the fit time of a shot. It is not needed for the 35 kHz rate, but it shortens the time for which a bank is held, which is margin against a sink that stalls.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.143 ns (140 MHz), 6.25 ns (160 MHz) in the faster grade
     - Datapath, SRAMs, through bus, output stream, counters and status
   * - ``cfg_clk``
     - 14.286 ns (70 MHz), 12.5 ns (80 MHz) in the faster grade
     - AXI4-Lite and configuration registers

``cfg_clk`` is divided by two from ``clk`` outside the block, and its rising edges coincide with every second rising edge of ``clk``. Both are input ports with their own clock trees. The constraints create both clocks on their ports and time them together as related clocks, so every path between them is an ordinary synchronous path of one ``clk`` period. The trees share no clock path, so the crossings get no common-path credit and carry the 5% derate on both insertion delays. After clock tree synthesis a flow step measures both mean latencies and delays the ``cfg_clk`` root until they agree within 50 ps at the slow corner, and on sign-off's extraction of the routed layout they must agree within 50 ps at the slow and at the fast corner. The hold margin of a crossing is budgeted as that leftover imbalance plus 5% of both latencies. The chip keeps the two clock pins within a window that the integration note gives for each grade, and a step of the sign-off run checks the crossings with ``cfg_clk`` moved to either edge of it.

Counters and status live in the ``clk`` domain and are read directly by the ``cfg_clk`` side. A command from ``cfg_clk`` to ``clk`` (the counter clear, which also clears ``STATUS.SATURATION_SEEN``) is a level that idles at 0 and is high for one ``cfg_clk`` cycle. The ``clk`` domain turns its rising edge into a single-cycle pulse, using an edge register whose reset value is 1. No event is lost or doubled by the 2:1 ratio, and a reset of either domain alone can only lower the level, which never makes an edge.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain. Both are active low and asynchronous at the port. Each passes through a two-stage synchronizer in its own domain whose stages have no asynchronous clear, so both assertion and release reach the domain just after a clock edge. Every register of the domain that has a reset takes the synchronized reset, and the flip-flops that drive output ports take it as a synchronous reset, so an output changes only on a clock edge while the neighbours keep running. The through bus has no reset, because the IR channel does not stop when this block is reset. In test mode the synchronizers are bypassed and the port resets act directly.

The minimum length of either reset is 8 ``clk`` cycles. The synchronizer takes 2 cycles of its own clock to assert. For ``cfg_rst_n`` that is up to 2 ``cfg_clk`` cycles (4 ``clk`` cycles), which leaves at least 2 ``cfg_clk`` edges with the domain in reset. One edge clears every reset register of a domain, including the handshake registers of AXI4-Lite and the output slice, because none of them waits on another stage to clear. What each reset alone does at the ports is given in the interface note.

Modes are ``func`` and ``shift``. In ``shift`` both clock ports run at 25 MHz (40 ns), ``scan_en`` is 1 and ``test_mode`` is 1. There are eight scan chains, seven on ``clk`` and one on ``cfg_clk``, so no chain changes clock. Clock gates are wrappers around ``sg13g2_slgcp_1``, whose test enable is ``scan_en``. Which register groups they serve is given under Power. SRAMs, clock gates and reset synchronizers each have a wrapper module.

Budgets
-------

Cycle budget
~~~~~~~~~~~~

Shots arrive at most every 4,000 ``clk`` cycles. One shot occupies its bank for the capture (256 cycles), the analysis and the fit. The analysis rereads the 16 noise beats one sample a cycle for the MAD (about 145 cycles) and then segments the 256 beats one beat a cycle (about 265 cycles, and at most four more for the window events), about 410 cycles in all. One window costs 4 x (48 + L + S) plus a fixed overhead, where L is the pipeline latency and S the solver's cycles. With the planned L of 17 and S of at most 48 this is at most 472 cycles. The packer hands a lane its next window four cycles after the previous result, once the result's three words are written, so six windows take at most 6 x 472 + 5 x 4 = 2,852 cycles against the bound of 2,900. The fit engine chapter gives the exact figures.

Two banks are enough at 35 kHz. Shot n is accepted at cycle 0 and is finished by cycle 256 + 600 + 2,900 = 3,756 at the latest, with 600 cycles allowed for the analysis. The longest shot of the testbench ``workload`` run took 3,326 cycles from its start beat to its last word (``MAX_SHOT_CYCLES``). Shot n+1 is captured into the other bank from cycle 4,000, and its fit starts after its analysis at about cycle 4,856, after shot n's fit has ended. Shot n+2 at cycle 8,000 finds shot n's bank free.

Output FIFO
~~~~~~~~~~~

A shot sends at most 2 + 6 x 12 = 74 words. The FIFO holds 512 words, about 6.9 such shots, and the stream drains a shot in 74 cycles when ``m_axis_tready`` stays high. A word's place in the SRAMs is free from the edge at which the word is read into the prefetch buffer, and a header or a record waits only while fewer places than its own words are free. The prefetch buffer and the output slice hold six words read ahead, so 518 words can wait for a stalled sink.

Even words lie in one SRAM and odd words in the other, and a write takes its SRAM for the cycle, so the read of a word in that SRAM waits. At full rate the prefetch buffer runs with three words in it or in flight, which covers one such wait, and a cycle without a write reads two words and makes the loss good. One lane never writes the same SRAM in successive cycles. With two lanes, raw and result words of both lanes can meet on one SRAM, so the packer holds back for a cycle any write that would stop the next read while at most two words are in the buffer or in flight and words wait beyond the read pointer. With the sink stalled, the FIFO fills with the seventh full shot (7 x 74 = 518 words, about 28,000 cycles at 140 MHz and 32,000 at 160 MHz), the fit engine then waits, both banks stay owned, and later shots are dropped and counted.

Fit pipeline latency
~~~~~~~~~~~~~~~~~~~~

The pipeline takes 17 stages from the word read address to the accumulator update. ``FIT_LATENCY`` reports the latency measured in hardware on each window, which is one cycle more because the first sample waits a cycle for its word. The testbench ``workload`` run measures 18 cycles against the bound of 20. A further stage would fit the bound, but it moves ``FIT_LATENCY`` and the timing of every record at the output, so it needs this specification, the model and a review entry changed first. Timing repair that moves logic between the existing registers keeps every port cycle for cycle and needs none of these.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside the block
   * - ADC samples (input, ``clk``)
     - 2.9 ns
     - 4.24 ns less 0.21 ns uncertainty, for the input buffer and the first flop's setup
   * - Through bus (input and output, ``clk``)
     - 3.2 ns
     - 3.94 ns less uncertainty at each end
   * - Output stream (both ways, ``clk``)
     - 3.6 ns
     - 3.54 ns less uncertainty
   * - AXI4-Lite (both ways, ``cfg_clk``)
     - 7.1 ns
     - 7.19 ns less uncertainty

Every port meets its budget with a flip-flop at the pin. Every output, ``adc_data`` and ``ir_in_data`` have no logic between the pin and that flip-flop. The other inputs have a little:

- ``adc_valid`` and ``adc_shot_start`` also enable the clock gates of the beat and configuration registers.
- ``m_axis_tready`` drives only the load enables of the output slice.
- The AXI4-Lite inputs pass through the address decode, the read multiplexer and the write and read handshakes, which fit in the 7.19 ns left on ``cfg_clk`` (5.40 ns in the 160 MHz grade).

Speed grades
~~~~~~~~~~~~

The block is built in one layout for two grades. The 140 MHz grade is the one above. The 160 MHz grade serves an ADC at 1.28 GS/s, still eight 12-bit samples a ``clk`` cycle, with ``clk`` at 6.25 ns and ``cfg_clk`` at 12.5 ns, derived from ``clk`` and aligned with it as above. The layout is built and timed against 160 MHz, and the same final database is timed again at 140 MHz. Both grades are signed off.

Everything else holds in both grades: shots of 2,048 samples at up to 35 kHz, a fit latency of at most 20 cycles, at most 2,900 fit cycles for a six-window shot, no dropped shot, the through bus in exactly three flop stages, the port budgets in ns, the clock margins and derates, hold at the fast corner, scan shift at 25 MHz, the IR drop limit, the routing layers, and the outline, pins and pin order of release 1.2. The cycle figures do not change with the clock. What changes at 160 MHz:

- A 35 kHz shot rate leaves 4,571 ``clk`` cycles between shots instead of 4,000, so the cycle budget above gains 571 cycles. Shot n+1's fit starts at about cycle 5,427.
- The external delays stay in ns, so the time left inside the block shrinks by 0.893 ns at every ``clk`` port and by 1.786 ns at the AXI4-Lite ports (table below). The AXI4-Lite input logic has 5.19 ns after the uncertainty, against 6.98 ns.
- The workload's power grows with the clock, and the drop check runs at each grade's clock.
- Each register-to-register path has 6.04 ns after the setup uncertainty, against 6.93 ns.
- The reach of a spare gate, which follows 5% of the period (0.3125 ns), shrinks (floorplan note).

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left at 140 MHz
     - Left at 160 MHz
   * - ADC samples (input, ``clk``)
     - 2.9 ns
     - 4.24 ns
     - 3.35 ns
   * - Through bus (input and output, ``clk``)
     - 3.2 ns
     - 3.94 ns
     - 3.05 ns
   * - Output stream (both ways, ``clk``)
     - 3.6 ns
     - 3.54 ns
     - 2.65 ns
   * - AXI4-Lite (both ways, ``cfg_clk``)
     - 7.1 ns
     - 7.19 ns
     - 5.40 ns

The figures left inside count from the mean arrival of the port's clock at its registers at the same corner, before the 0.21 ns setup uncertainty and the 5% derate are taken off. The constraints take the mean in each corner's timing session. The minimum external delay is 0 ns at every port, so hold is checked against the same mean. A port flip-flop that is clocked later than the mean loses that difference from an output budget and gains it on an input, and a clock gate enabled from ``adc_valid`` or ``adc_shot_start`` takes its offset from the 3.35 ns of the ADC inputs.

Power grid
~~~~~~~~~~

The static IR drop limit is 3% of the supply on each rail. The block's power pins are its TopMetal1 straps. The chip's TopMetal2 straps are taken to cross them every 150 um, and those crossings are the feed points of the IR-drop analysis. The floorplan note gives the strap pitch and widths that follow.

Power
-----

The power figure is sign-off's ``power_mw`` at the typical corner, on the final netlist with its extraction, over the workload vector set of the top-level testbench. Its activity comes from sign-off's own simulation of that workload on the final netlist, which annotates at least 95% of the pins, clock pins behind the gates included, so a closed gate counts. That workload starts a shot every 4,000 ``clk`` cycles at both grades, which is 35 kHz at 140 MHz and 40 kHz at 160 MHz, so the 160 MHz figure holds at the higher shot rate. Release 2.0 spends 36.07 mW at 140 MHz and 41.22 mW at 160 MHz (run 22). Release 2.1 must spend at most 32.4 mW and 37.0 mW, 10% less, with the same function at every port in every cycle.

Release 2.0's breakdown (``runs/power/release20_140.txt``, ``make power-breakdown``) shows where it goes. Flops on the free-running clock take 13.1 mW at 140 MHz, and the clock tree 9.0 mW. Of the 2,090 flops outside a clock gate, 1,445 belong to the fit lane. They are enable registers of the solver sequence, the job and the result, which reload their own value in more than 95% of the cycles, and free-running operand registers of the solver. The through bus (3.9 mW) must pass new data in every cycle, and the fit pipe's stage gates are already open only when a sample moves (29% of the cycles on the workload).

Clock gating
~~~~~~~~~~~~

From release 2.1 every register group of the fit lane with a load condition and at least eight bits is behind its own clock gate, in addition to the gates of release 2.0 in the front end, the fit pipe, the packer, the FIFO and the register file. Flip-flops with a synchronous reset, the flip-flops at the ports and groups whose enable comes from a port stay as they are. The gate is the ``fwc_clock_gate`` wrapper around ``sg13g2_slgcp_1`` on ``clk``, and its enable is exactly the load condition that the group had as a hold multiplexer, so the group loads in the same cycles as before. The latch inside the cell takes the enable while ``clk`` is low, so the enable must settle within the cycle before the edge that loads. A group with a choice of data keeps the choice as a multiplexer and is enabled when any of its conditions holds.

Free-running registers of the solver go behind a gate only where the value they would load with the enable low is never read before it is loaded again, or equals the value held. The cycles in which each register is read follow from the solver sequence (fit engine note). Groups under eight bits stay on the free clock, because a gate and its tree branch cost about as much as they save.

The gates below are those of release 2.1, all in ``gen_lane[0].u_fit_lane`` (39 gates, 1,315 flops). Each enable is the load condition of release 2.0, so every register loads in the same cycles as before. Where two registers load in the same solver cycle they share a gate. The free-running registers named in the table are loaded with the enable low only with values that no reader takes before the next load (the argument stands at each gate in the RTL).

.. list-table::
   :header-rows: 1
   :widths: 34 26 32 8

   * - Gate
     - Enable
     - Registers
     - Bits
   * - ``u_solver.g_cycle[0]``
     - ``at[0]`` (``solve_start``)
     - ``c_a``, ``c_m``, ``c_s``, ``c_r``, ``width_start``
     - 40
   * - ``u_solver.g_cycle[2]``
     - ``at[2]``
     - ``h_d``, ``h_e``
     - 48
   * - ``u_solver.g_cycle[3]``
     - ``at[3]``
     - ``h_f``, ``h_c``
     - 48
   * - ``u_solver.g_cycle[4]``
     - ``at[4]``
     - ``h_a``, ``h_b``
     - 48
   * - ``u_solver.g_cycle[5]``
     - ``at[5]``
     - ``h_g1``, ``h_g2``
     - 48
   * - ``u_solver.g_cycle[6]``
     - ``at[6]``
     - ``h_g3``, ``cof_11``
     - 48
   * - ``u_solver.g_cycle[13]``
     - ``at[13]``
     - ``det_q``, ``det_lead``
     - 56
   * - ``u_solver.g_cycle[23]``
     - ``at[23]``
     - ``num_3``, ``inverse``
     - 42
   * - ``u_solver.g_cycle[k]``, k = 8, 10, 15, 17, 20, 25, 26, 27, 29, 32, 35, 38
     - ``at[k]``
     - ``cof_12``, ``cof_13``, ``cof_33``, ``cof_23``, ``num_1``, ``cof_22``, ``step_z3``, ``delta_amplitude``, ``delta_width``, ``num_2``, ``step_z2``, ``delta_position`` in that order
     - 24 each
   * - ``u_solver.u_init_gate``
     - ``init_start``
     - ``width_low_q``, ``width_high_q``
     - 32
   * - ``u_solver.u_amplitude_gate``
     - ``init_start``, or ``at[28]`` without ``skip_q``
     - ``amplitude_q``
     - 16
   * - ``u_solver.u_width_gate``
     - ``init_start`` or ``at[30]``
     - ``width_q``
     - 16
   * - ``u_solver.u_position_gate``
     - ``init_start``, or ``at[39]`` without ``skip_q``
     - ``position_q``
     - 16
   * - ``u_solver.u_inv_width_gate``
     - ``divide_done`` without ``at[23]``
     - ``inv_width_q``
     - 16
   * - ``u_solver.u_divider.u_divisor_gate``
     - ``start``
     - ``divisor_q``
     - 24
   * - ``u_solver.u_divider.u_step_gate``
     - ``start``, or ``count`` not zero
     - ``remainder``, ``partial``
     - 44
   * - ``u_solver.u_divider.u_triple_gate``
     - ``first``
     - ``divisor_3``
     - 26
   * - ``u_solver.u_multiplier.u_accumulate_gate``
     - ``issue_q``
     - ``accumulator``
     - 50
   * - ``u_solver.u_multiplier.u_product_gate`` (free-running before)
     - ``issue``
     - ``product_low``, ``product_high``, ``mode_q``
     - 75
   * - ``u_solver.u_phase_gate`` (free-running before)
     - ``solve_start`` or any of ``phase[39:1]``
     - ``phase``
     - 40
   * - ``u_solver.u_writeback_distance_gate`` (free-running before)
     - the cycle before each of the 14 writeback cycles
     - ``writeback_distance``, ``writeback_far``
     - 9
   * - ``u_solver.u_pick_gate`` (free-running before)
     - an operation issues next, or ``mac_issue``
     - ``x_pick``, ``y_pick``, ``mac_mode``, ``mac_issue``
     - 32
   * - ``u_job_gate``
     - ``accept``
     - ``bank_q``, ``word_base_q``, ``word_offset_q``, ``peak_q``, ``peak_pos_q``, ``mean_q``, ``sigma_init_q``, ``sigma_min_q``, ``sigma_max_q``, ``damping_q``
     - 98
   * - ``u_cycle_gate``
     - ``accept``, or ``state`` not idle
     - ``job_cycle``
     - 16
   * - ``u_request_gate``
     - ``launch`` or ``request``
     - ``rd_word``, ``request_slot``
     - 10
   * - ``u_latency_count_gate``
     - ``accept``, or the count's own load conditions of release 2.0
     - ``latency_count``
     - 8
   * - ``u_latency_gate``
     - ``acc_update`` in latency state 1 without ``accept``
     - ``latency_q``
     - 8
   * - ``u_result_gate``
     - ``emit``
     - ``res_amplitude``, ``res_position``, ``res_width``, ``res_residual``, ``res_skipped``, ``res_cycles``, ``res_latency``
     - 114

Registers under eight bits stay on the free clock (``issue_q``, ``skip_q``, the divider's count flags, the lane's phase, iteration and skip mask, and its slot registers), as do the lane's stage-2 operand registers (``s02_*``), which load in every cycle of a pass. The normalized sums of the solver (``normal_value_q``, ``normal_diagonal_q``) and their shift distances (``normal_distance``, ``normal_far``) also stay on the free clock. Behind gates enabled in solver cycles 1 to 5 and 0 to 4, synthesis gave 50 of them next states that differ from the RTL outside those cycles, which sign-off's register comparison does not accept (run 23).

The enables come from flip-flops of the same clock, mostly the solver's phase register, through at most a few gates. No enable is formed from a value that is loaded in the same cycle. Sign-off times every gate's enable and test-enable pin for setup and hold, with propagated clocks, at every corner and at both grades, and both must be met with the uncertainty of the constraints.

Idle states, scan and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between jobs the solver's phase register is zero and no job or result is pending, so every fit-lane gate is closed and the branch below it stops. In ``shift`` mode ``scan_en`` forces every gate open, so each chain shifts through gated and free flops alike. In ``func`` mode and in capture the gates follow their enables.

An asynchronous reset acts on a gated register without a clock edge, so reset values are reached as before. Every enable above is low once the reset has cleared the phase register and the lane's state, so a gate never opens in reset. Registers without a reset behind a gate start from an unknown value and are loaded before they are read. For an enable register that is as before. A formerly free-running register of the solver was defined a few cycles after reset in release 2.0 and now stays unknown until its first enable, which is before its first read, so no unknown value reaches a port (the four-state lockstep test below shows it).

Function
~~~~~~~~

The function at the ports must be that of release 2.0 in every cycle. Three checks showed it for release 2.1: the locked testbench and the model passed unchanged, a four-state lockstep simulation of release 2.0's RTL against release 2.1's compared every output port in every cycle (random register traffic, ``m_axis_tready`` stalls and each reset alone and together), and the placed netlist was proved equivalent to the RTL, with a planted fault inside the new gating found. From release 3.0 the same lockstep bench compares the current RTL with release 2.2's (``tests/lockstep``).

SRAM enables
~~~~~~~~~~~~

Each macro is selected (``A_MEN``) only in the cycles of a read or a write. The read enable ``A_REN`` is ``A_MEN`` without ``A_WEN``, so an idle macro has all three enables low, the state in which its model draws no clock power (release 2.0 held ``A_REN`` high when idle, 0.31 pJ a clock). The macro's read data must hold its last read value across idle cycles with ``A_REN`` low, as it did with ``A_REN`` high, because the waveform buffer takes an analysis read from the macro output in a later cycle while the analysis holds.

RTL freeze
----------

The RTL is frozen at commit ebf6324, the first RTL whose layout passed the whole sign-off. The outline, the utilization and the frozen figures below follow from it. The planned size is the cell count that synthesis gave at the freeze (``runs/sizing.rst``), which replaces the first estimate of 31,000 cells. The die was widened after the freeze to make the die, not only the core, 1.6:1.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area after scan insertion (at the floorplan)
     - 893,129 um2
   * - SRAM area
     - 469,761 um2
   * - Core for 53% utilization
     - 2030.88 x 1266.30 um (2,571,703 um2)
   * - Die (1.6:1)
     - 2062.56 x 1288.98 um
   * - Planned size
     - about 45,000 cells

From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and its own run record. One change followed: commit 1b75d89 gives every read of the fit engine and the bank context a defined value, so that the equivalence check proves the netlist without treating x as don't-care. It changes no function and is recorded with run 9. Synthesis of this RTL with ``PARAM_COPIES`` = 2 gives 45,070 cells and 6,942 flops (``runs/cloning.rst``), within the planned size. Release 1.1 keeps this RTL and the outline. Its shared ties and scan flops without Q_N bring the standard cells at the floorplan to 824,095 um2, and the block ends at 52.7% of the core (``doc/floorplan.rst``).

Release 2.1 changes the RTL for power only: the fit lane's register groups go behind clock gates and the SRAMs' read enables follow their memory enables (Power). Its reasons are the lines of release 2.0's power breakdown, and its record is run 23.

ECO 1 is a later functional change on the layout of the release 1.2 base. It adds the ``SATURATED`` bit to word 10 of the window record and ``STATUS.SATURATION_SEEN``, and raises the version in ``ID`` to 2. No other register changes. The change goes in on spare cells, so its two registers (the word-10 write of a saturated window and the flag) run on the free ``clk`` with a hold mux rather than behind a clock gate, and they sit on the scan chains of the spare flops that hold them.

ECO 2 is a later functional change on the layout of release 2.1. It floors the MAD at 0x0010 where the threshold is formed (see Noise estimate) and raises the version in ``ID`` to 3. Nothing else changes. The floor acts between the MAD register and the multiplier of the threshold, so the header keeps the measured MAD. Release 2.2 put the change in on the spare cells of the release 2.1 layout, with no new register. From release 3.0 the floor is part of the RTL, the block is laid out afresh, and its function equals release 2.2's at every port in every cycle.

.. include:: fit_engine.rst
