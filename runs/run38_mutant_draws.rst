Run 38: mutant draws of eleven seeds against the testbench
==========================================================

Run 37's review draws (seeds 1 to 5) left 28 survivors, and seed 5 missed the 85% bar. A
testbench whose score depends on the draw has blind spots, so we answered every survivor
with a test or with the reason why no port can show it, and then drew five more seeds as a
held-out measure. The RTL, constraints, flow and ECO 2's RTL patch and script are those
of release 2.2. Only the testbench, its vector sets and ECO 2's testbench patch change.

Every draw is ``signoff run signoff/LEVEL.toml --only mutants [--seed N]`` with its own
``--out``, at ``kampala_fwc`` (the base's sources) and ``kampala_fwc_eco2`` (ECO 2's
patched sources). "Before" is the testbench of release 2.2 (8b00c02), "after" the
testbench with the new tests (0d33e13, and the commits named below for seeds 6 to 10).

What was added
--------------

- The ``holds`` set (29 shots, ``model/gen_hold_vectors.py``), played by the ``segments``
  run after its own set. Its shots end two or three of their first five windows in one
  beat with more windows a few beats later, hold such beats in beats 250 to 255, and close
  long regions and windows clamped to start 2000 at every lane.
- The ``fits`` set (12 shots, ``model/gen_fit_shots.py``), played by the ``config`` run.
  Its windows reach an amplitude guess that rounds to 0, a ``SIGMA_INIT`` one or two LSBs
  from ``SIGMA_MIN``, skipped updates that would move the width, and every bit length of
  the width sum from 1 to 35.
- A model of the bank that each shot takes, checked against ``STATUS`` bits 1:0 in every
  run. The interface note now states the rule (Shot acceptance).
- In ``stream``, the last waiting word held on the pins while the next shot fills the
  FIFO, then ready held high. In ``counters``, a clear taken at the last edge of a core
  reset. In ``reset_core`` and ``reset_both``, ``rst_n`` alone at four points of the
  noise estimate's reread.

Both generators assert a MAD of at least 0x0010 in every shot, so ECO 2's floor leaves
their records as they are, and ``make fits-bad``, ``make holds-bad`` and ``make
holds-vectors-bad`` show a planted fault caught and a set below the floor refused. The
``mixed`` run still draws from the first five sets (and ECO 2's flat set), so its shots
are the ones it played before. ECO 2's testbench patch was rebased on the new set list.

Seeds 1 to 5 and the default draw
---------------------------------

``Whole`` is the whole-design draw (bar 85%), ``control`` the control-logic draw (bar
70%), as the check counts them. A seed draws the same mutants before and after, since the
RTL did not change.

=================  =======  =====  ============  ============  ============  ============
Level              Seed     Drawn  Whole before  Whole after   Ctrl before   Ctrl after
=================  =======  =====  ============  ============  ============  ============
kampala_fwc        default  54     29/30 96.7%   29/30 96.7%   18/20 90%     18/20 90%
kampala_fwc        1        51     26/30 86.7%   27/30 90.0%   17/20 85%     19/20 95%
kampala_fwc        2        51     27/30 90.0%   29/30 96.7%   20/20 100%    20/20 100%
kampala_fwc        3        54     28/30 93.3%   29/30 96.7%   18/20 90%     19/20 95%
kampala_fwc        4        50     28/30 93.3%   29/30 96.7%   17/20 85%     19/20 95%
kampala_fwc        5        51     24/30 80.0%   29/30 96.7%   17/20 85%     19/20 95%
kampala_fwc_eco2   default  54     29/30 96.7%   29/30 96.7%   18/20 90%     18/20 90%
kampala_fwc_eco2   1        51     26/30 86.7%   27/30 90.0%   17/20 85%     19/20 95%
kampala_fwc_eco2   2        51     27/30 90.0%   29/30 96.7%   20/20 100%    20/20 100%
kampala_fwc_eco2   3        54     28/30 93.3%   29/30 96.7%   18/20 90%     19/20 95%
kampala_fwc_eco2   4        50     28/30 93.3%   29/30 96.7%   17/20 85%     19/20 95%
kampala_fwc_eco2   5        50     24/30 80.0%   28/30 93.3%   17/20 85%     19/20 95%
=================  =======  =====  ============  ============  ============  ============

Seed 5 now passes at both levels. Of the 28 survivors, 16 are caught, each by the run that
the testbench README's mutant table names, and 12 remain, each with its reason there:
``job_ready`` stuck at 1, ``below[49]``, ``placed[55]`` of the second scale unit, the
second unit's ``fits`` term and the normalization's distance clamp in the fit solver, the
iteration count on the step to ``FINISH`` (drawn on ECO 2's sources only), macro 2's
extra fit access, ``mark_valid`` and ``window_beats[2]`` in the segmenter, the clear's
edge register, a free bank's age and the noise estimate's ``sample_valid``. The three
survivors of the default draw stay, with their reasons confirmed.

The check replaced a survivor by proof for none of the twelve. Each was planted by hand in
a copy of the RTL, and all twelve runs passed with it.

One survivor needed a scenario of its own to show that the tests reach it. ``mark_valid``
going to 1 during a hold matters only when the held beat is 254 or 255. Holds shots 8 and 9
hold there, and a copy of the RTL with the mutant and a trace of the segmenter's done
pulses showed two extra done pulses in the ``segments`` run, one and two cycles after the
real ones, both on the bank that had just finished. The run passed.

Seeds 6 to 10 as first drawn
----------------------------

Once the tests above and the README's table were committed (0d33e13), we drew seeds 6 to
10 once at ``kampala_fwc``, as a held-out measure of the new tests. Their figures and
survivors, as they came and before any test was written for them:

====  =====  ============  ===========  =========  ======
Seed  Drawn  Whole         Control      Survivors  Verdict
====  =====  ============  ===========  =========  ======
6     52     25/30 83.3%   18/20 90%    7          fail
7     52     28/30 93.3%   17/20 85%    5          pass
8     51     26/30 86.7%   17/20 85%    7          pass
9     52     22/30 73.3%   16/20 80%    12         fail
10    51     27/30 90.0%   13/20 65%    10         fail
====  =====  ============  ===========  =========  ======

Three of the five miss a bar: seeds 6 and 9 the whole design's 85%, seed 10 the control
logic's 70%. Of the 41 survivors, four are changes that the README already gives a reason
for (``below[49]``, the distance clamp, ``job_ready`` and the clear's edge register, drawn
again) and 37 are new, 36 of them distinct (``window_beats`` never reset came in seeds 7
and 9). Thirteen of the distinct new ones are lost resets, a kind that seeds 1 to 5 drew
only once. The survivors, by seed (file and line in ``rtl/``):

- Seed 6: ``fwc_input.sv:144`` ``capture_bank`` never reset; ``fwc_fit_divider.sv:124``
  ``twice_remainder == divisor_1`` stuck at 0; ``fwc_fit_pipe.sv:268`` bit 9 of
  ``s05_u * s05_u`` inverted; ``fwc_fit_lane.sv:428`` ``latency_q[2]`` stuck at 0;
  ``fwc_fit_round.sv:56`` ``quotient[27]`` stuck at 0 in the second unit's ``fits``;
  ``fwc_wave_buffer.sv:99`` ``analysis_pending[1]`` stuck at 1 in macro 2's load;
  ``fwc_wave_buffer.sv:126`` ``analysis_pending[0]`` stuck at 1.
- Seed 7: ``fwc_segmenter.sv:289`` bit 10 of the constant 0 in the run input inverted;
  ``fwc_out_fifo.sv:38`` bit 3 of the constant 510 in ``header_room`` inverted;
  ``fwc_segmenter.sv:587`` ``pick_valid``, ``:179`` ``region_valid`` and ``:249``
  ``window_beats`` never reset.
- Seed 8: ``fwc_fit_solver.sv:388`` ``mac_issue`` never reset; ``fwc_axil_clear.sv:15``;
  ``fwc_fit_solver.sv:66``; ``fwc_fit_solver.sv:50`` bit 2 of ``bit_length`` stuck at 0
  for ``next_c_a``; ``fwc_fit_lane.sv:141`` ``job_ready`` stuck at 1;
  ``fwc_packer.sv:537`` ``dispatch_go`` stuck at 1 in ``fit_clock``; ``fwc_noise.sv:69``
  ``total_last`` stuck at 1.
- Seed 9: ``fwc_fit_round.sv:38`` ``below[49]`` inverted; ``fwc_noise.sv:260``
  ``threshold_sum[18]`` stuck at 0 in the saturation test; ``fwc_fit_divider.sv:40`` bit 1
  of a constant in ``shifted >= divisor_1`` inverted; ``fwc_out_slice.sv:79``
  ``skid_valid`` and ``in_ready`` never reset; ``fwc_fit_lane.sv:283`` ``s02_raw``
  inverted; ``fwc_fit_lane.sv:121`` the ``SOLVE_LAST`` term of ``emit`` stuck at 0;
  ``fwc_fit_pipe.sv:104`` ``s08_valid`` never reset; ``fwc_segmenter.sv:656``
  ``|pick_ends`` stuck at 1 in ``window_write``; ``fwc_out_fifo.sv:39`` ``record_room``
  stuck at 1; ``fwc_noise.sv:75`` ``total_valid`` never reset; ``fwc_segmenter.sv:249``
  ``window_beats`` never reset.
- Seed 10: ``fwc_fit_pipe.sv:77`` the tie term of ``usq``'s rounding stuck at 0;
  ``fwc_sram_256x48.sv:15`` ``write`` stuck at 0 in macro 0's ``~write``;
  ``fwc_fit_round.sv:46`` ``below[40]`` stuck at 1 in the second unit's sticky bit;
  ``fwc_fit_lane.sv:225`` ``next_word <= last_word`` stuck at 1; ``fwc_input.sv:131``
  ``beat_write`` stuck at 1 in ``capture_done``; ``fwc_fit_pipe.sv:104`` ``s06_valid``
  and ``s09_valid`` never reset; ``fwc_packer.sv:208`` ``dispatch_index ==
  shot_windows`` stuck at 0; ``fwc_segmenter.sv:651`` ``done`` and ``fwc_packer.sv:400``
  ``record_done`` never reset.
