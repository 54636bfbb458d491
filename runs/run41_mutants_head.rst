Run 41: testbench checks and mutant draws at the head
=====================================================

From release 3.0 the RTL carries ECO 2 (the threshold uses the MAD floored at 0x0010,
``ID`` 0x4657_4303), and the flat set is part of the testbench. ``kampala_fwc`` (140 MHz)
and ``kampala_fwc_160`` therefore judge the ECO 2 function directly, where release 2.3
judged it at ``kampala_fwc_eco2`` on a patched copy. Run 41 repeats the testbench checks
at both levels on the head and draws the mutants of run 38 once more, to see whether
run 38's figures for the patched copy hold for the sources themselves.

Every run was made on the working build at 8fa6b98, each with its own ``--out`` and none
with ``--record``::

    signoff run signoff/kampala_fwc.toml --only lock,design,bench,coverage,mutants --out build/signoff/t140 -j 4
    signoff run signoff/kampala_fwc_160.toml --only lock,design,bench --out build/signoff/t160 -j 4
    signoff run signoff/kampala_fwc.toml --only mutants --seed N --out build/signoff/seed-N -j 4

The two level runs ran one after the other. Seeds 1 to 10 ran two at a time, and each
was drawn once.

Testbench checks
----------------

Both runs ended in ``SIGNOFF PARTIAL`` with every check they ran passed. At
``kampala_fwc`` the run took 7 min 37 s, and the twelve runs were applied at 7.144 ns::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 305 s
    PASS  bench        16 of 16 items passed, 306 s
    PASS  mutants      2 of 2 items passed, 456 s
    figures: bench_cycles=39665 bench_fit_latency=18 bench_fit_cycles=2642 bench_shot_cycles=3326 bench_dropped_shots=0

At ``kampala_fwc_160`` lock (2 of 2), design (14 of 14) and bench (16 of 16, twelve runs
at 6.25 ns) passed in 1 min 41 s, with the same figures. The workload run is the one of
release 2.2, so the figures are unchanged.

Coverage at ``kampala_fwc``:

========  ========================  ========================  =============================
Figure    Release 2.1 (run 23)      ECO 2's copy (run 39)     Head (run 41)
========  ========================  ========================  =============================
Lines     2,084 of 2,106, 98.96%    2,085 of 2,107            2,085 of 2,107, 98.956%
Branches  1,081 of 1,100, 98.27%    1,084 of 1,102            1,084 of 1,102, 98.367%
========  ========================  ========================  =============================

Branches stay well above release 2.1's 98.27%. Lines reach release 2.1's 98.96% at two
decimals only. 2,085 of 2,107 is 98.956%, which is 0.004 points short of 98.960% read
literally, but it is above release 2.1's 2,084 of 2,106 (98.955%). The floor adds one
line, which is covered, so 22 lines stay uncovered. The 18 branches not taken are
in the fit lane's ``ALIGN`` state, the clamps of the solver, the pipe and the rounding,
the noise sequence's default case, and the packer's header grant and fit counter limit.

Mutant draws
------------

``Whole`` is the whole-design draw (bar 85%) and ``control`` the control-logic draw (bar
70%), as the check counts them. Beside each draw stands run 38's draw of the same seed at
``kampala_fwc_eco2``, on 15deb47.

=======  =====  ===========  ==========  =========  =======  =====  ===========  ==========  =========  =======
\        Run 41, ``kampala_fwc``                             Run 38, ``kampala_fwc_eco2``
-------  --------------------------------------------------  --------------------------------------------------
Seed     Drawn  Whole        Control     Survivors  Verdict  Drawn  Whole        Control     Survivors  Verdict
=======  =====  ===========  ==========  =========  =======  =====  ===========  ==========  =========  =======
default  54     29/30 96.7%  18/20 90%   3          pass     54     29/30 96.7%  18/20 90%   3          pass
1        51     27/30 90.0%  19/20 95%   4          pass     51     27/30 90.0%  19/20 95%   4          pass
2        51     29/30 96.7%  20/20 100%  1          pass     51     29/30 96.7%  20/20 100%  1          pass
3        54     29/30 96.7%  19/20 95%   2          pass     54     29/30 96.7%  19/20 95%   2          pass
4        50     29/30 96.7%  19/20 95%   2          pass     50     29/30 96.7%  19/20 95%   2          pass
5        50     28/30 93.3%  19/20 95%   3          pass     50     28/30 93.3%  19/20 95%   3          pass
6        52     25/30 83.3%  18/20 90%   7          fail     52     25/30 83.3%  18/20 90%   7          fail
7        52     30/30 100%   17/20 85%   3          pass     52     30/30 100%   17/20 85%   3          pass
8        51     26/30 86.7%  17/20 85%   7          pass     51     26/30 86.7%  17/20 85%   7          pass
9        52     24/30 80.0%  17/20 85%   9          fail     52     24/30 80.0%  17/20 85%   9          fail
10       51     27/30 90.0%  14/20 70%   9          pass     51     27/30 90.0%  14/20 70%   9          pass
=======  =====  ===========  ==========  =========  =======  =====  ===========  ==========  =========  =======

Every draw matches run 38's at ``kampala_fwc_eco2`` in its count, figures and verdict,
and its survivors are those that the README names for that seed. The check draws from
the text of the sources, and ``rtl/`` now equals that patched copy.
Seed 5 is the only seed whose draw differs from run 38's at ``kampala_fwc`` (51 drawn,
29 of 30), because that level read release 2.2's sources without the floor. None of the
568 mutants lies in ``mad_floored`` or in the ``ID`` constant.

Seeds 6 and 9 stay below the whole design's 85%, with 25 of 30 and 24 of 30, as in run
38, and the check fails both. Seed 10's control logic meets its 70% with nothing to spare
(14 of 20).

Survivors
---------

The 41 survivors, by draw, with file and line in ``rtl/`` as the reports give them.
Every one already has its row in the testbench README's mutant table (Top-level
testbench, Mutants) with the draw named there, so none is new:

- Default: ``fwc_fit_round.sv:38`` ``placed[55]`` of the first scale unit inverted in
  ``below[index - 1] | placed[index - 1]``; ``fwc_fit_lane.sv:117`` ``state == INIT &&
  phase == INIT_LAST`` stuck at 0 in ``launch``; ``fwc_fit_lane.sv:287`` ``iteration ==
  2'd0`` stuck at 1 in ``s02_raw``.
- Seed 1: ``fwc_fit_lane.sv:141`` ``job_ready`` stuck at 1; ``fwc_fit_round.sv:38``
  ``below[49]`` of the first scale unit inverted; ``fwc_wave_buffer.sv:74`` ``rd_word[0]``
  stuck at 0 in ``fit_word[0] == 1'(HALF)`` of macro 2's ``fit_access``;
  ``fwc_segmenter.sv:126`` ``mark_valid`` stuck at 1 in ``else if (advance)``.
- Seed 2: ``fwc_axil_clear.sv:15`` ``rst_n`` stuck at 1 as the condition of
  ``level_seen <= 1'b1``.
- Seed 3: ``fwc_fit_round.sv:56`` ``quotient[WIDTH-1:OUT_WIDTH-1] == '0`` stuck at 1 in
  the second scale unit's ``fits``; ``fwc_noise.sv:120`` ``sample_valid`` never reset.
- Seed 4: ``fwc_fit_solver.sv:66`` ``amount > MAX_LEFT + in_width`` stuck at 0;
  ``fwc_segmenter.sv:254`` ``window_beats[2]`` stuck at 0.
- Seed 5: ``fwc_fit_round.sv:38`` ``placed[55]`` of the second scale unit stuck at 0;
  ``fwc_fit_lane.sv:192`` ``iteration[0]`` inverted in ``state <= FINISH``;
  ``fwc_context.sv:300`` ``state[bank] != FREE`` stuck at 1 in bank 0's ``age_count``.
- Seed 6: ``fwc_input.sv:144`` ``capture_bank`` never reset; ``fwc_fit_divider.sv:124``
  ``twice_remainder == divisor_1`` stuck at 0; ``fwc_fit_pipe.sv:268`` bit 9 of ``s05_u
  * s05_u`` inverted; ``fwc_fit_lane.sv:428`` ``latency_q[2]`` stuck at 0;
  ``fwc_fit_round.sv:56`` ``quotient[27]`` stuck at 0 in the second scale unit's
  ``fits``; ``fwc_wave_buffer.sv:99`` ``analysis_pending[1]`` stuck at 1 in macro 2's
  ``load``; ``fwc_wave_buffer.sv:126`` ``analysis_pending[0]`` stuck at 1.
- Seed 7: ``fwc_segmenter.sv:587`` ``pick_valid``, ``fwc_segmenter.sv:179``
  ``region_valid`` and ``fwc_segmenter.sv:249`` ``window_beats`` never reset.
- Seed 8: ``fwc_fit_solver.sv:388`` ``mac_issue`` never reset; ``fwc_axil_clear.sv:15``
  as in seed 2; ``fwc_fit_solver.sv:66`` as in seed 4; ``fwc_fit_solver.sv:50`` bit 2 of
  ``bit_length`` stuck at 0 for ``next_c_a``; ``fwc_fit_lane.sv:141`` ``job_ready`` stuck
  at 1; ``fwc_packer.sv:537`` ``dispatch_go`` stuck at 1 in ``fit_clock``;
  ``fwc_noise.sv:69`` ``total_last`` stuck at 1.
- Seed 9: ``fwc_fit_round.sv:38`` ``below[49]`` inverted; ``fwc_out_slice.sv:79``
  ``skid_valid`` never reset; ``fwc_fit_lane.sv:283`` ``s02_raw`` inverted;
  ``fwc_fit_lane.sv:121`` ``state == SOLVE && phase == SOLVE_LAST && last_iteration``
  stuck at 0 in ``emit``; ``fwc_fit_pipe.sv:104`` ``s08_valid`` never reset;
  ``fwc_segmenter.sv:656`` ``|pick_ends`` stuck at 1 in ``window_write``;
  ``fwc_out_slice.sv:79`` ``in_ready``, ``fwc_noise.sv:75`` ``total_valid`` and
  ``fwc_segmenter.sv:249`` ``window_beats`` never reset.
- Seed 10: ``fwc_fit_pipe.sv:77`` ``remainder == half && quotient[0]`` stuck at 0 in
  ``usq``; ``fwc_sram_256x48.sv:15`` ``write`` stuck at 0 in macro 0's ``~write``;
  ``fwc_fit_round.sv:46`` ``below[40]`` stuck at 1 in the second scale unit's sticky bit;
  ``fwc_fit_lane.sv:225`` ``next_word <= last_word`` stuck at 1 in ``request``;
  ``fwc_fit_pipe.sv:104`` ``s06_valid`` and ``s09_valid`` never reset;
  ``fwc_packer.sv:208`` ``dispatch_index == shot_windows`` stuck at 0;
  ``fwc_segmenter.sv:651`` ``done`` and ``fwc_packer.sv:400`` ``record_done`` never reset.

Since run 38 only ``fwc_noise.sv`` and ``fwc_axil_regs.sv`` changed in ``rtl/``. The floor
added one line to ``fwc_noise.sv`` above its threshold register and five above its
multiplier, so the saturation mutant that the holds shots catch is now reported at line
261, not 260 (seed 9, caught by ``segments``). The README's row follows it. Every other
row's line was read against the head's code and still names the expression of its change.

The three survivors in ``fwc_noise.sv`` lie before the floor, and their reasons do not
depend on it. We planted them again in copies of the head's RTL under ``build/plant/`` and
ran ``tests/bench/run_bench.sh verilator`` with ``RTL_FILES`` pointing at each copy. The
two lost resets were planted as flip-flops without reset. All twelve runs passed with each
of the three changes, from the simulator's default start and again from a start of all
ones (``+verilator+rand+reset+1``). The runs from all ones used a build of the same
sources without the RTL's assertions (``--no-assert``), because with them all 36 runs
stopped at 4 ns on the packer's ``a_result_kept``, as the README notes.

Other checks
------------

``tests/bench/run_bench.sh verilator`` on the head passed all twelve runs in 11 s, the
degenerate run with the flat set in 0.9 s.

Not checked
-----------

- Gatesim, the layout checks and the record check were not run, and ``runs/signoff.csv``
  was not written. Coverage and mutants ran at ``kampala_fwc`` only.
- The four-state runs of the bench, the unit bench of the back end, the model's tests,
  the two-lane runs and the planted faults of ``make bench-bad`` were not run in this
  run.
- No draw reached the floor or ``ID``. They rest on the hand-planted floor changes of the
  README (ECO 2 in the bench), which were not repeated here.
- The survivors outside ``fwc_noise.sv`` were not planted again. Their modules are
  unchanged since run 38, which planted each of them.
- The check proved none of the survivors equivalent, so seeds 6 and 9 stay below the
  bar with reasons only.
