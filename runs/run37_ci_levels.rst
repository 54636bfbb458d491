Run 37: every level in CI, and review draws of mutants
=======================================================

Until release 2.2, CI held only ``kampala_fwc_160`` to its constraints, through the early
sign-off on the placed DEF, and ran coverage and mutants on the base's sources alone. ECO
2's patched sources got lock, design and testbench. Run 37 adds the other three levels to
the early sign-off and coverage and mutants of the patched sources to ``make eco2-test``.
The RTL, testbench, vector sets, constraints, flow and the ECO's patches and script are
unchanged, so release 2.2's layout and sign-off figures stand (runs 35 and 36).

Early sign-off of all four levels
---------------------------------

``make early`` starts the four early runs side by side, two cores each, every one with
its own folder under ``build/signoff/early`` and its own log. The base levels read the
placed DEF of the flow that CI runs. ECO 2 is built only from release 2.1's final
database, which CI does not build, so its two levels read the synthesized netlist of the
patched RTL (``make eco2-synth``, 15 s). Each run goes ahead when another fails, the
target prints every log with a verdict line per level, and it fails if any run failed,
one that could not start included.

On the working build at 180a5da, all four ended in ``SIGNOFF PARTIAL`` with
lock, sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3) passed, in 75 s:

========================  ===========================  ===============  ==========
Level                     Input                        Timed endpoints  Exceptions
========================  ===========================  ===============  ==========
``kampala_fwc_160``       placed DEF                   29,926           8
``kampala_fwc``           placed DEF                   29,926           8
``kampala_fwc_160_eco2``  ECO 2's synthesized netlist  15,902           8
``kampala_fwc_eco2``      ECO 2's synthesized netlist  15,902           8
========================  ===========================  ===============  ==========

The synthesized netlist has 14,024 fewer endpoints. Its flops are not yet scan flops and
its chains are not stitched, which the floorplan and placement stages do, and the scan
data and enable pins of 6,984 flops account for 13,968 of them. The rest was not traced.
The early run leaves out the scan ports that drive nothing yet and the delays of the scan
outputs, so the ECO
levels' shift-mode scan paths are judged in CI only through the base levels, whose chains
ECO 2 keeps, and in full by the ECO levels' whole sign-off (runs 35 and 36).

``make early-bad`` renames ``m_axis_tready`` in a copy of the ECO's netlist and runs
``make early`` on it. Both ECO levels failed with the port not found in the constraints
(``read/func``, ``read/shift``) and an input without delay, while both base levels passed,
and the target checks all four verdict lines::

    fail read/func: constraints/common.sdc:34, constraints/common.sdc:35: port 'm_axis_tready' not found
    early: kampala_fwc_160 passed
    early: kampala_fwc passed
    early: kampala_fwc_160_eco2 FAILED
    early: kampala_fwc_eco2 FAILED

Coverage and mutants of ECO 2's sources
---------------------------------------

``make eco2-test`` now runs coverage and mutants at ``kampala_fwc_eco2`` (140 MHz) as
``make test`` does at ``kampala_fwc``. On the working build both passed:

================  =======================  =======================
Figure            Base (run 32)            ECO 2 (this run)
================  =======================  =======================
Lines             2,084 of 2,106, 98.96%   2,085 of 2,107, 98.96%
Branches          1,081 of 1,100, 98.27%   1,083 of 1,102, 98.28%
Mutants, all      29 of 30, 96.7%          29 of 30, 96.7%
Mutants, control  18 of 20, 90%            18 of 20, 90%
================  =======================  =======================

The check draws from the same code at the same seed, so the ECO's draw is the base's 54
mutants with the same verdicts. Only mutant 12's line moves (``fwc_noise.sv`` 275 to 280),
because the patch adds lines above it. None lies in the floor or in ``ID``. The three
survivors are the base's (Top-level testbench, Mutants), and the ECO's testbench patch
gets no new test for them: one changes a sticky bit that no sum reaches, and two change
internal timing of the fit lane that no port shows with one lane.

Review draws
------------

To look for a mutant in the floor, we ran the mutants check on the ECO's sources with
seeds 1 to 5 (``signoff run signoff/kampala_fwc_eco2.toml --only mutants --seed N``, four
cores each). None of the 256 mutants lies in the floor or in ``ID``. These draws found
weaknesses of the testbench in the base's logic, which ECO 2 does not change:

====  =======  ========  ========  ===================================================
Seed  Drawn    Survived  All       Control
====  =======  ========  ========  ===================================================
1     51       7         pass      pass
2     51       3         pass      pass
3     54       4         pass      pass
4     50       5         pass      pass
5     50       9         80%       pass; the whole design's 24 of 30 misses the 85%
====  =======  ========  ========  ===================================================

The 28 survivors are 27 distinct changes: 10 in the segmenter, 7 in the fit solver and its
rounding, 3 in the waveform buffer's SRAM enables and fit access, 2 in the fit lane's job
and iteration control, and one each in the counter clear, context ageing, input bank
choice, noise sample valid reset and output slice. Some may be equivalent, since the
check proves only what its solver settles, and none was analysed here. Seed 5 on the
base's own sources (``signoff run signoff/kampala_fwc.toml --only mutants --seed 5``)
failed the same way, 24 of 30 caught (80%) with one more proved equivalent, and 8 of its 9
survivors are changes that survived on the ECO's sources. So the weakness is the base
testbench's, not the ECO's. The testbench is locked, so these stand as open weaknesses
with no new test.

CI
--

CI (``.ci/run``, empty HOME) passed from a clean clone of 180a5da in 791 s. The checks
lane (``make test``, ``make eco2-test``) took 709 s and the flow lane 791 s, of which
``make early`` took 84 s and ``make early-bad`` 74 s. The log gives each level's early
verdict, and the coverage and mutants verdicts of both ``make test`` and ``make
eco2-test``::

    PASS  coverage     3 of 3 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 286 s
    SIGNOFF PARTIAL kampala_fwc_eco2 (not signed off): 5 passed; ...
    early: kampala_fwc_160 passed
    early: kampala_fwc passed
    early: kampala_fwc_160_eco2 passed
    early: kampala_fwc_eco2 passed
    ci: all steps passed in 791 s
