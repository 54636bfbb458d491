Design review
=============

The block plan was reviewed before design work against the requirements alone. Each finding below was shown by a concrete failing case. A second reading of the plan added R11 to R14. The column "Covered by" names the testbench run (``+test=NAME`` of the top-level testbench) or the run record under ``runs/`` that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With ``m_axis_tready`` registered before use, a ready that is high in one cycle and low in the next makes the port repeat a taken word or drop an untaken one, and dropping ``tvalid`` after every beat halves the rate. Registered ``bready`` and ``rready`` give a second response.
     - high
     - A two-entry output slice at the north pins. ``m_axis_tready`` drives only the load enables of the slice registers, and the slice's ready towards the FIFO is a flip-flop. ``bready`` and ``rready`` feed only the next state of ``bvalid`` and ``rvalid``. Every output is a flip-flop.
     - ``stream``, ``axil`` (ready held high), ``workload``
   * - R2
     - With J_sigma = J_mu u waiting for J_mu and two stages per multiply, the chain ended at stage 19, leaving one stage of the 20 for repair.
     - medium
     - u^2 is formed in stages 6 to 7, J_mu in 11 to 12, J_sigma in 13 to 14, the products in 15 to 16 and the accumulate in 17. The model rounds in the same order.
     - ``workload`` (``FIGURE fit_latency``), placed per-stage slack report
   * - R3
     - Pass 4 sums r^2 at the parameters of iteration 3 while the record carries those of iteration 4. A fifth pass costs 65 cycles a window, and six windows would exceed 2,900 cycles.
     - medium
     - The record's residual is defined as the fourth pass's sum, at the parameters before the last update, in the specification, the model and the interface note.
     - ``workload``, ``degenerate`` (bit-exact residual)
   * - R4
     - A strong echo (A 4,000, sigma 0.5) and a weak one (A 16, sigma 4) differ by about 2^22 in J_mu^2, so 16-bit products round the weak echo's sums to zero. A clamped to zero, a Gaussian that walks out of its window and a very narrow echo give zero rows, and the damping leaves a zero pivot for the divider.
     - high
     - The ten products enter 38-bit accumulators at 32 bits. mu is clamped to [0, 47], sigma to the configured range inside [0.25, 16), A to at least one LSB. Damped pivots have a fixed floor, and a pivot at or below it skips the update and flags the record.
     - ``degenerate``, fit engine unit testbench
   * - R5
     - A write to a clamp limit between iterations of one window splits the shot between old and new values. A shot accepted while the previous one is still fitting replaced the noise mean in use.
     - high
     - Each bank has a context register set, loaded with every configuration field when its shot is accepted and with the shot's mean, MAD and threshold by the noise estimator. Units read only their bank's context.
     - ``config``
   * - R6
     - ``cfg_clk`` rises on every second ``clk`` edge, so a one-cycle drop pulse between two ``cfg_clk`` edges is never seen by a counter on ``cfg_clk``, and a one-cycle ``cfg_clk`` strobe acts on two ``clk`` edges.
     - medium
     - Counters and status live in the ``clk`` domain and are read directly. Commands go from ``cfg_clk`` to ``clk`` as described in R13.
     - ``counters``
   * - R7
     - An asynchronous reset of the through bus and of the stream's valid flip-flop changes ``ir_out_data`` and ``m_axis_tvalid`` between clock edges, outside their output delays, and cuts the IR channel for at least 10 beats.
     - medium
     - The through bus has no reset. Flip-flops that drive output ports are reset synchronously from the synchronized reset.
     - ``reset_core``
   * - R8
     - The tree builder builds each root alone. The ``clk`` tree (about 5,000 sinks over the whole die) is far longer than the ``cfg_clk`` tree, and the two share no path, so the 5% derates apply to both full latencies with no common-path credit.
     - medium
     - A flow step after clock tree synthesis measures both mean latencies and delays the ``cfg_clk`` root to within 100 ps. The crossing hold margin is budgeted as the imbalance plus 5% of both latencies.
     - ``runs/run7_clock_balance.rst``: both mean latencies before and after the step, and the crossing slacks
   * - R9
     - If one lane synthesizes to 24,000 cells and a lane costs 9,000, setting ``FIT_LANES`` by cell count adds a lane that no requirement needs.
     - medium
     - Kept. The requirements plan one lane and accept one or two after trial synthesis, and the plan takes the value nearest the planned size. A second lane halves the fit time of a shot, which is margin against a stalled sink. Both values must pass the testbench.
     - ``runs/sizing.rst``: 45,209 cells with one lane, 80,732 with two, so one lane
   * - R10
     - The feed points are the chip's TopMetal2 crossings, so the chip grid's own drop adds to the block's.
     - medium
     - Kept. The requirement gives this block 3% per rail and the project has one level. The integration notes state the feed-point assumption (TopMetal2 crossings every 150 um) so that the chip can budget its own share.
     - Sign-off IR-drop check with those feed points (run 15: 0.17%)
   * - R11
     - J_mu = m w u peaks at 0.607 A / sigma. At A 4,095 and sigma 0.25 that is 9,935, so a signed 16-bit format keeps one fraction bit, and a weak wide echo (A 6, sigma 15, peak 0.243) rounds to zero on every sample. The mu pivot is then zero and every update is skipped.
     - high
     - The Jacobian is scaled by sigma: J_mu' = m u and J_sigma' = J_mu' u in signed 13.3 (peaks 2,484 and 3,013 at A 4,095). The solver solves for the relative steps, which are multiplied by sigma.
     - Fit engine unit testbench: the window with A 6 and sigma 15 fits to A 6.0, mu 23.34, sigma 14.99 with no skipped update, bit-exact in the RTL
   * - R12
     - A synchronizer that synchronizes only the release lets the reset's assertion reach the D inputs of still-clocked output and crossing flip-flops inside their setup window. ``m_axis_tvalid`` can go metastable, and ``cfg_rst_n`` alone can clear the configuration while ``clk`` copies it into a context.
     - high
     - Both synchronizers align assertion as well as release to their clock, so every register of a domain and every output sees the reset change just after a clock edge. Output flip-flops are reset synchronously from that signal.
     - ``reset_core``, ``reset_cfg``, ``reset_both``
   * - R13
     - With commands sent as toggles, a reset of either domain alone returns one side of the toggle to 0 while the other holds 1, and the ``clk`` domain produces a clear that nobody asked for. After an even number of commands the fault hides.
     - medium
     - A command is a level that idles at 0 and is high for one ``cfg_clk`` cycle. The ``clk`` domain detects its rising edge with a register whose reset value is 1, so neither reset alone makes an edge.
     - ``reset_cfg``, ``reset_core``, ``counters``
   * - R14
     - The plan keeps at most six windows but does not say which, nor how to label them, so a streaming segmenter keeps the first six of seven runs and loses the sea bed. A 120-sample run could give one window or three.
     - medium
     - The specification splits a region into consecutive 48-sample windows, keeps the first five and the last one when there are more than six, labels the first surface and the last bottom, and a single window surface.
     - ``segments``

ECO 1
-----

The change request of ECO 1 (the ``SATURATED`` bit, ``STATUS.SATURATION_SEEN`` and ID
version 2) was reviewed against the requirements and the plan alone, before its RTL
patch was written. The fixes went into the specification patch of release 1.2 (commit
4290f26) and are part of the specification from release 2.0. Runs named below are those
of that patched testbench, which is the testbench of release 2.0. In release 2.0 the flag
registers are ordinary flops of the RTL and sit on chains 0 to 6 (own check
``scan_shift``, run 21).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The flag is set at the edge that writes word 10 into the output FIFO, which no port shows, and the plan gives neither the order nor the cycles of a record's three result words. A clear that acts two edges after the result can find the flag set, cleared or set again, depending on that order. A set at the edge that takes a ``STATUS`` read has no stated outcome.
     - medium
     - The interface note states that with one lane words 10, 11 and 0 reach the FIFO at three consecutive edges, word 0 of the last record being the last write of the shot, so word 10 of that record is written two edges before the end of ``LAST_SHOT_CYCLES``. A read returns the flag as it stands at the ``cfg_clk`` edge that takes the read.
     - ``counters``: seven ``STATUS`` reads pin the set edge 2 edges before the end of ``LAST_SHOT_CYCLES``, and a clear swept from 2 edges before it to 3 after is lost up to the set edge and kept after it
   * - E2
     - ``WINDOWS_FITTED`` counts a record at its word-0 write and the flag is set at its word-10 write, so a clear that falls between them leaves zero windows with the flag set, or the reverse.
     - medium
     - Kept as requested, since the change request fixes the set edge. The interface note gives both edges, so the outcome of every clear is defined.
     - ``counters`` checks the flag's edge. The bench does not read ``WINDOWS_FITTED`` around a clear within a record, so the pair is not compared in one run
   * - E3
     - The flag shares ``COMMAND.CLEAR`` with the counters, so a set between a read of ``STATUS`` that returned 0 and the next clear is lost unseen.
     - medium
     - Kept as requested. The interface note states the loss and that software reads ``STATUS`` after the clear as well.
     - ``counters``: a set before the clear's edge is lost in the clear sweep, as the note states
   * - E4
     - Clearing the flag through ``COMMAND.CLEAR`` also restarts the shot numbers of the headers and the maximum cycle figures.
     - medium
     - Kept as requested, for the same reason as E3, and stated in the interface note.
     - ``mixed`` and ``counters``, whose headers are checked against the bench's shot count across clears
   * - E5
     - A filter that drops saturated records decides at word 10, so it holds words 0 to 9 of every record, and a dropped last record takes ``m_axis_tlast`` with it.
     - low
     - Kept as requested. The record format places the bit in word 10.
     - Every run checks bit 9 of word 10 on every record
   * - E6
     - ``SATURATED`` follows the region's peak, so a window that holds samples at 4,095 from a neighbouring region, or before a start clamped at 2,000, reads 0, and two readings of the request differ.
     - low
     - The specification states that the bit follows the peak alone, with the clamped window as its example.
     - Model test of the clamped window; ``degenerate`` runs the ``clipped`` set bit-exact, shot by shot, with the flag read after each (peaks at 4,095 and 4,094)
   * - E7
     - A driver that compares all 32 bits of ``ID`` with 0x4657_4301 rejects version 2, and nothing states where the version lies.
     - low
     - The interface note splits ``ID`` into the identifier 0x465743 in [31:8] and the version in [7:0].
     - Every run checks ``ID`` on each read
   * - E8
     - Whether the flag's flop joins a scan chain, and so whether the chain lengths change, is not stated.
     - low
     - The flops of ECO 1 are spare flops of the base, which are on chains 0 to 6 already, so the chains keep their lengths.
     - Own check ``scan_shift`` on the ECO's final netlist

The 160 MHz grade
-----------------

The plan of the 160 MHz grade (the specification's speed grades and the floorplan
note's section on the grade) was reviewed against the specification alone, before any
layout or RTL change, with concrete cases worked through it. Three serious and three
minor findings came out. Each fix went into the specification or the plan before the
layout work. Run 20 is the development record of the grade, and its sign-off at both
grades is the one that the covered-by column names unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The output stream has 6.25 - 3.6 = 2.65 ns. If the external delay counted from the clock port, the 1.563 ns tree would sit in the path and leave -0.003 ns after the uncertainty, 0.08 ns of derate and 0.8 ns of clock-to-output and buffer, while 140 MHz would still pass by 0.89 ns, so a pass at 140 MHz shows nothing. The plan also left out the derate, gave no minimum delays, named no corner for the mean, and quoted 7.19 ns for the AXI4-Lite logic.
     - serious
     - The specification counts every external delay from the mean arrival of the port's clock at its registers in each corner's session, as the constraints do (``constraints/common.sdc``), gives 0 ns as every port's minimum delay, quotes 5.40 ns (5.19 after the uncertainty) for the AXI4-Lite ports at 160 MHz, and budgets the clock gates behind ``adc_valid`` and ``adc_shot_start`` in the 3.35 ns of the ADC inputs. The plan takes the 0.08 ns of derate off.
     - Sign-off of both grades: setup at slow and hold at fast on every port path, and the registers on port paths within 300 ps of the mean at every corner (clocks check)
   * - G2
     - The plan's 50 ps between the clock roots contradicted the specification's 100 ps and was checked on the placement estimate at slow only. In run 15 the step stopped 50 ps apart on the estimate and extraction gave 78 ps. The chip was given no pin window to keep.
     - serious
     - The specification now asks for 50 ps at slow and at fast on sign-off's extraction. The integration figures give both means at every corner, and the pin-window step of ``make signoff`` times the crossings with ``cfg_clk`` moved to each edge of the window, in both grades, and fails on a bound moved 0.020 ns past it. The window is given to the chip in the integration note. The inter-clock uncertainty was not raised, since the window is a chip constraint. A gate-level simulation with ``cfg_clk`` offset was not run.
     - ``make integration-figures``, ``make pin-window``, ``make pin-window-bad``
   * - G3
     - At 160 MHz stage s15 would start 0.62 - 0.893 = -0.27 ns short on run 16's placement, useful skew is bounded by the functional spread, and the specification's allowance of two more fit stages would change ``FIT_LATENCY`` and the record timing at the output, which the locked testbench holds cycle for cycle.
     - serious
     - The specification no longer offers further stages. A further stage needs the specification, the model and a review entry first. Closure took the layout steps only: the flow's timing-driven placement and repair met every fit stage, and no RTL change was made for timing.
     - Fit-stage report at each stage of run 20, sign-off slack at 160 MHz, the locked testbench on the final netlist (gate simulation)
   * - G4
     - The spare mix was counted as 20 cells where it holds 21, and a spare flop's clock offset was unbounded.
     - minor
     - The count is 21. The spare flops are reported apart from the functional flops and must lie within their spread. Hanging them on existing leaves after the tree was tried and dropped (long leaf wires broke the clock-slew limit), so the tree builder places their leaves. Replaying ECO 1 at 160 MHz on the new spares was not done.
     - ``make clock-arrivals``: functional and spare skew apart; the spare script's reach check (farthest free point against 280 um)
   * - G5
     - The plan said every 0.1 ns of tree carries 10 ps of derate into each path, which holds only for a crossing where both trees grow, and that a shorter tree helps hold, where hold between flops of one edge does not depend on the period.
     - minor
     - The plan gives 5 ps for a port path and 10 ps for a crossing, and states that the fast corner's hold margins stay those of release 1.2 and that a hold buffer now takes its delay from 6.04 ns of setup.
     - Sign-off hold at fast and setup at slow of both grades
   * - G6
     - At 160 MHz a 35 kHz shot rate leaves 4,571 cycles, the FIFO fills after about 27,400 cycles, and the workload's power and drop grow with the clock, while the documents kept the 140 MHz figures.
     - minor
     - The specification gives the figures of both grades, and the drop check runs at each grade's clock. The testbench keeps its 4,000-cycle shot spacing, the shorter one in cycles, since it is locked.
     - Power and drop checks of the 160 MHz sign-off

Power release 2.1
-----------------

The power plan of release 2.1 (the specification's Power section and the floorplan
note's section on the clock gates) was reviewed against the specification and the plan
alone, before the RTL change was merged, with concrete cases worked through it. Five
serious and five minor findings came out, and each fix went into the text first. Run 23
is the development record of the release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - Read block-wide, "every group with a load condition is gated" takes in the output slice. With ``m_axis_tready`` low and a word held, ``rst_n`` low for 8 cycles would leave ``m_axis_tvalid`` high, because the slice's flops take the synchronized reset as a synchronous one and their gate stays closed. Its enable would also come from a port.
     - serious
     - The rule covers the fit lane's groups only. Flip-flops with a synchronous reset, port flip-flops and groups whose enable comes from a port are not gated.
     - Lockstep test, ``rst_n`` alone and both resets in mid-traffic with the sink stalled; the gate table of the specification
   * - P2
     - The group table gave no write and read cycles, so it could not be checked against the solver sequence: the inverse width read at cycles 24, 25 and 33 while the divider restarts at 30, the divider's rounding cycle after its last step, the damping one cycle after scaling, and the old width used after its update.
     - serious
     - Every gate enable is exactly the load condition that its registers had in release 2.0, so each register loads in the same cycles as before (the inverse has its own register loaded at cycle 23, the divider's enable includes the rounding step). The specification lists every gate with its registers, bits and enable.
     - Fit-lane unit testbench, lockstep test on every vector set, equivalence of the placed netlist
   * - P3
     - Nothing showed that the function stays the same at every port in every cycle. The unit testbench compares fields and cycle counts, and combinational equivalence of 2.1's RTL with its netlist says nothing about 2.0.
     - serious
     - A four-state lockstep simulation of 2.0's RTL against 2.1's compares every output port in every cycle, with random register traffic, sink stalls and each reset alone and together. It fails on a planted one-cycle enable delay.
     - ``make lockstep``, ``make lockstep-bad`` (CI)
   * - P4
     - The gated branches can raise the mean ``clk`` latency past the 1.6 ns of the 160 MHz plan and move the root balance, and the plan accepted a narrower pin window as open without a limit, with one window pair for two grades.
     - serious
     - The floorplan note restates the limits: slow mean at most 1.6 ns, both means within 50 ps at slow and fast, and a window per grade no narrower than 2.0's on either side. The means count register clock pins, without gates and spare flops.
     - ``make integration-figures``, ``make clock-arrivals`` and ``make pin-window`` of both grades on the final layout
   * - P5
     - Holding ``A_REN`` low on an idle macro is safe only if the macro's read data holds across idle cycles in that state, and the waveform buffer takes an analysis read from the macro output in a later cycle while the analysis holds.
     - serious
     - The specification requires the hold and names its reader. The kit's behavioural model was read: its output changes only on a read, so it holds with either value of ``A_REN``. The lockstep test runs both releases on that model.
     - Lockstep test (analysis holds on every vector set), the locked testbench on the final netlist
   * - P6
     - The enable timing argument took only the capturing gate's lead and had hold the wrong way round: an early gate clock helps hold, and the risk is a gate clocked later than its enable's flop.
     - minor
     - The floorplan note counts the launching branch too and states the hold case. Sign-off times every gate pin at every corner and both grades.
     - Sign-off timing of both grades
   * - P7
     - "The cycle that emits a result" and "the cycle of ``solve_start``" could be read one cycle off.
     - minor
     - The gate table gives each enable as the RTL condition of release 2.0.
     - Lockstep test, fit-lane unit testbench
   * - P8
     - The modes section said every enabled group is gated, the freeze section did not name the 2.1 change, formerly free-running registers are now unknown until their first enable, and the scan-enable tree gains pins.
     - minor
     - Each sentence was corrected. The scan-enable tree is built at layout over all loads of ``scan_en``.
     - Four-state lockstep test (no unknown at a port), scan shift own check
   * - P9
     - The power figure's activity source and coverage were not stated, and the 160 MHz workload runs at 40 kHz.
     - minor
     - The specification names sign-off's simulation of the final netlist (at least 95% of pins annotated) and the shot rate of each grade.
     - Sign-off power of both grades, ``make power-breakdown``
   * - P10
     - The plan said the tree builder treats a gate as a sink and also builds a branch below it, which leaves open whether gated flops are balanced against free ones.
     - minor
     - The floorplan note says the upper tree ends at the gate, a separate branch is built below it, and gated and free branches are balanced coarsely and reported apart.
     - ``make clock-arrivals``
