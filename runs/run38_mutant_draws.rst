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

Seeds 6 to 10 after their tests
-------------------------------

Each of the 36 new changes got the treatment of seeds 1 to 5, and the README's mutant table
has a row for each. Six are now caught: the run maximum's constant (holds shots 29 to 31),
the threshold's saturation (holds shots 32 and 33, wild heads with a large K), the capture
reported done while the last beat is late (a holds shot with its last beat 1,000 cycles
late), the FIFO's header and record room (the ``stall`` run's exact-fill scenario, with
``make room-bad``) and the divider's digit-1 compare (fits shots 12 and 13, with ``make
fits-corners-bad``). Fits shots 14 and 15 also reach amplitude sums of 28 to 31 bits, but
seed 8's draw in that bit-length chain survived them, so it acts on lengths that no window
gives. The other 30 have worked reasons, mostly lost resets that a reset of at least six
edges flushes from reset inputs, rounding ties that no operand reaches, and extra loads or
reads that nothing takes before they are loaded again. Each was planted by hand in a copy
of the RTL, a lost reset as a flip-flop without reset run from a start of all ones, and all
twelve runs passed with it.

The final draws were made on 15deb47, the testbench that release 2.3 carries (the commits
after it change documents, CI and the Makefile only), with seeds 1 to 10 and the default at
both levels. The default draws are those of the record runs (run 39).

=================  =======  =====  ============  ===========  =========  =======
Level              Seed     Drawn  Whole         Control      Survivors  Verdict
=================  =======  =====  ============  ===========  =========  =======
kampala_fwc        default  54     29/30 96.7%   18/20 90%    3          pass
kampala_fwc        1        51     27/30 90.0%   19/20 95%    4          pass
kampala_fwc        2        51     29/30 96.7%   20/20 100%   1          pass
kampala_fwc        3        54     29/30 96.7%   19/20 95%    2          pass
kampala_fwc        4        50     29/30 96.7%   19/20 95%    2          pass
kampala_fwc        5        51     29/30 96.7%   19/20 95%    2          pass
kampala_fwc        6        52     25/30 83.3%   18/20 90%    7          fail
kampala_fwc        7        52     30/30 100%    17/20 85%    3          pass
kampala_fwc        8        51     26/30 86.7%   17/20 85%    7          pass
kampala_fwc        9        52     24/30 80.0%   17/20 85%    9          fail
kampala_fwc        10       51     27/30 90.0%   14/20 70%    9          pass
kampala_fwc_eco2   default  54     29/30 96.7%   18/20 90%    3          pass
kampala_fwc_eco2   1        51     27/30 90.0%   19/20 95%    4          pass
kampala_fwc_eco2   2        51     29/30 96.7%   20/20 100%   1          pass
kampala_fwc_eco2   3        54     29/30 96.7%   19/20 95%    2          pass
kampala_fwc_eco2   4        50     29/30 96.7%   19/20 95%    2          pass
kampala_fwc_eco2   5        50     28/30 93.3%   19/20 95%    3          pass
kampala_fwc_eco2   6        52     25/30 83.3%   18/20 90%    7          fail
kampala_fwc_eco2   7        52     30/30 100%    17/20 85%    3          pass
kampala_fwc_eco2   8        51     26/30 86.7%   17/20 85%    7          pass
kampala_fwc_eco2   9        52     24/30 80.0%   17/20 85%    9          fail
kampala_fwc_eco2   10       51     27/30 90.0%   14/20 70%    9          pass
=================  =======  =====  ============  ===========  =========  =======

Against the held-out draws as first made, seed 7 rose from 28 to 30 of 30, seed 9 from 22
to 24 and seed 10's control logic from 13 to 14 of 20, which now meets its 70%. Seed 8
kept its figures.

Seeds 6 and 9 still miss the 85% of the whole design, at both levels. Every one of their
survivors has a written reason why no port can show it: for seed 6 the input's
``capture_bank`` without reset, the divider's and ``usq``'s rounding ties, ``latency_q[2]``
and the second scale unit's ``quotient[27]`` (five of 30), and for seed 9 ``below[49]``,
the slice's ``skid_valid`` without reset, ``s02_raw`` inverted, the ``SOLVE_LAST`` term of
``emit``, ``s08_valid`` without reset and the extra table writes (six of 30). No test can
catch a change that no port shows, and the check proves none of them equivalent within its
time, so these two draws stay below the bar. They are listed in the README. None of the
draws put a mutant in ECO 2's floor or in ``ID``.

The record runs (run 39) also confirm the other figures of the testbench: line coverage
2,084 of 2,106 (98.96%) and branch coverage 1,082 of 1,100 (98.36%) on the base's
sources, 2,085 of 2,107 and 1,084 of 1,102 on ECO 2's, against 98.96% and 98.27% before.

Other checks
------------

- ``tests/bench/run_bench.sh both`` passed all twelve runs in Verilator and in the
  four-state simulator on the released RTL. The twelve Verilator runs take about 10 s
  together, against about 6 s before: ``segments`` now plays the holds set and the
  late-beat scenario, and ``stream``, ``stall``, ``counters`` and both reset runs grew by their new
  scenarios.
- The generators reproduce every set byte for byte, the locked sets included, and the
  model's tests passed (32 of 32). ``make fits-bad``, ``fits-corners-bad``, ``holds-bad``,
  ``holds-vectors-bad`` and ``room-bad`` each saw its planted fault caught, and CI runs
  them as ``make bench-bad``.
- ECO 2's testbench patch was rebased on the new set list and passed sign-off's design and
  bench checks at ``kampala_fwc_eco2``. ``make eco2-lockstep`` passed 64 of 64 runs, now
  on all eight sets, and ``make eco2-lockstep-bad`` saw all 16 runs of each mode stop on
  the raised floor. The floor fault of the ECO's sign-off (``floor_gate_swapped``) runs in
  the release run.
- Sign-off's gatesim check passed all 24 items at ``kampala_fwc`` with the first round of
  new tests (0d33e13) on the working build, in 188 s. The release run (run 40) runs it
  with the final testbench at every level.
- With its assertions compiled in, the RTL fails at 4 ns from a start of all ones, on the
  packer's ``a_result_kept``, before the reset has acted. The bench runs from the
  simulator's default start and the mutants check reads the RTL without assertions, so
  neither is affected, but the lost resets above were planted and run without them.

Runs 39 and 40
--------------

Run 39 is ``signoff run signoff/LEVEL.toml --only bench,coverage,mutants --record`` at all
four levels on the working build at 15deb47. Bench, coverage and mutants passed at every
level. The testbench's recorded figures (``bench_cycles`` 39,665, fit latency 18, fit
cycles 2,642, shot cycles 3,326, no drop) are those of release 2.2, because the workload
run is unchanged, so ``runs/signoff.csv`` came out byte for byte as it was.

Run 40 is ``make -k signoff SIGNOFF_FLAGS=--release`` from a clean clone of c7e8c6c, the
release commit, with an empty build folder. It rebuilt both final DEFs byte for byte equal
to release 2.2's (sha256 c0095316878800a8... and 9bbcefed9d6d708b...) and passed every
step of the target (exit 0, 79 minutes), the project's own checks, ECO 2's floor fault and
its lockstep against release 2.1 included::

    SIGNOFF PASS kampala_fwc_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kampala_fwc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kampala_fwc_160_eco2: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS kampala_fwc_eco2: 32 passed; not applicable: rebuilt, levels

Every level passed its record check (21 of 21 figures) and gatesim (24 of 24, 628 to 811
s) with the new testbench.
