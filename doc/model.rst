Shot-level reference model
==========================

The reference model computes, for one shot of 2,048 samples and the configuration copied with it, exactly the words that KAMPALA-FWC sends on the output stream for that shot. It covers the noise estimate, the segmentation into windows and the packing of the shot header and the window records, bit for bit as the specification and the interface note define them. The Gaussian fit of each window is taken from the fit engine's own model (``fit_window`` in ``model/fwc_fit.py``), so the two models together give the complete expected output of a shot.

The model is plain Python 3 with the standard library only. It has no notion of time, so the fields that depend on timing or on other shots are written as 0 and are filled in by the testbench (see below).

Structure
---------

.. list-table::
   :header-rows: 1

   * - Function in ``model/fwc_model.py``
     - Result
   * - ``noise_estimate(samples, k)``
     - Mean, MAD and threshold in 12.4, each division rounded half to even and each result saturated at 0xFFFF.
   * - ``marks``, ``regions``, ``region_windows``
     - Marked samples, regions with their guard bands, and the windows of one region with their peak and peak position.
   * - ``segment(samples, threshold, guard)``
     - The kept windows with index and label, and the overflow flag.
   * - ``settings(config)``
     - The fields in force for a shot, from the register values (unwritten registers take their reset values).
   * - ``shot_records(samples, config)``
     - The shot's output words: 2 header words and 12 words for each window.

``config`` is a dictionary of 32-bit register values keyed by register name (``CTRL``, ``NOISE_K``, ``SIGMA_INIT``, ``SIGMA_MIN``, ``SIGMA_MAX``, ``DAMPING``). The field extraction (``GUARD`` above 8 taken as 8, the width clamps) is done by the model, so the values can be given exactly as software writes them.

A fit result that does not fit its record field raises ``ValueError`` instead of being truncated, so a change in the fit model that breaks a field width is seen at once.

Word 10 bit 9 (``SATURATED``) came with ECO 1. The model sets it when the window's peak is 4,095 (``FULL_SCALE``), and the debug print shows it. The expected words of the earlier case sets changed only in that bit, in the windows that peak at 4,095: 5 words in ``workload``, 2 in ``degenerate``, 1 in ``segments`` and none in ``config``. ``STATUS.SATURATION_SEEN`` and the new ``ID`` value are not modelled, like the rest of the registers.

Running the model
-----------------

To print the records of one shot of a case set, decoded and in hex:

.. code-block:: sh

   python3 model/fwc_model.py tests/cases/segments 2

To regenerate every case set after a change of either model:

.. code-block:: sh

   python3 model/gen_vectors.py
   python3 model/gen_fit_shots.py

The second line writes the ``fits`` set. Both generators are deterministic (fixed seeds), so a run without a model change rewrites identical files. It also checks that the segments set still has the runs, joins and clamps listed below, and that the clipped set has its clipped, 4,094 and clamped windows, and stops with a message if it does not. The vectors in ``tests/cases/`` are committed together with the model and fit versions that produced them.

The hand-worked tests of the model are in ``tests/model/test_model.py``. They run under pytest (``python3 -m pytest tests/model``) or on their own (``python3 tests/model/test_model.py``, which prints a ``N passed, N failed`` line and exits non-zero on a failure). The record tests replace the fit by a fixed result, so they do not change when the fit model changes. One test regenerates every case set in memory and compares it with the committed files, so stale vectors fail the test run.

Vector files
------------

Each case set ``NAME`` is four files in ``tests/cases/``, read by the top-level testbench with ``$readmemh``. Every file begins with a ``//`` comment line that names the generator.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``NAME.count.hex``
     - 1
     - Number of shots N, 8 hex digits.
   * - ``NAME.shots.hex``
     - 256 per shot
     - One 96-bit ADC beat per line (24 hex digits), sample ``i`` of the beat in bits ``[12*i+11:12*i]``.
   * - ``NAME.config.hex``
     - 8 per shot
     - ``CTRL``, ``NOISE_K``, ``SIGMA_INIT``, ``SIGMA_MIN``, ``SIGMA_MAX``, ``DAMPING``, 0, 0, as 32-bit values in force when the shot is accepted.
   * - ``NAME.expect.hex``
     - 80 per shot
     - The shot's output words (2 + 12 per window, at most 74), then zero lines up to 80.

The following fields are written as 0 in ``expect.hex`` and must be filled in by the testbench:

- the shot number (header word 0 bits [31:0] and window word 0 bits [19:0]),
- the drop flag (header word 0 bit 54),
- the processing cycles of the previous shot (header word 1 bits [15:0]).

The fit cycles of a window (window word 0 bits [35:20]) are written as the constant ``FIT_CYCLES`` of the fit model. ``m_axis_tlast`` is not in the file. It belongs on the last word of each shot's output, which the testbench knows from the window count.

Case sets
---------

.. list-table::
   :header-rows: 1

   * - Set
     - Shots
     - Content
   * - ``workload``
     - 10
     - Six separate Gaussian echoes per shot (surface, four water-column returns, bottom) with amplitudes from 20 to 4,000 and widths from 0.6 to 6 samples, on a baseline of 100 to 400 with up to 3 LSB of uniform noise. Every shot gives exactly six windows. Default configuration with ``CTRL.ENABLE`` set.
   * - ``degenerate``
     - 12
     - Peaks just above the threshold, flat tops at 4,095, plateaus, peaks at window samples 0 and 47 (one shot with ``GUARD`` 0), one-sample spikes, echoes that leave their window or the shot, widths at the lower and upper clamp, ``SIGMA_MIN`` below its floor, ``SIGMA_MAX`` below ``SIGMA_MIN``, and narrow echoes fitted from the width floor, where the fit skips updates.
   * - ``segments``
     - 16
     - Seven and nine separate runs (overflow), runs at samples 0 and 2,047, guard bands that touch (joined) and that are one sample apart (separate) at ``GUARD`` 4 and 8, a 120-sample region (three windows) and a region clamped at 2,000, a shot with no run (header only), one shot at ``GUARD`` 0, 8 and a written 15, peaks that differ only in their low bits in windows that end at lane 6, beats that hold two window ends (``GUARD`` 0 and 1), and three shots whose last window is clamped to start at 2,000 but ends inside the shot, with large peaks.
   * - ``config``
     - 6
     - Five echoes per shot, each shot with its own ``GUARD``, ``K``, width settings and damping, so that a shot processed with a neighbour's configuration gives a different header threshold. Meant for configuration writes during a shot.
   * - ``clipped``
     - 5
     - Surface returns above full scale in shots 0 and 2 (clipped at 4,095 over 6 and 14 consecutive samples) and below it in shots 1 and 3. Shot 1 has a bottom peak of 4,094. Shot 2 has a clipped region of two windows whose second window peaks at 4,094, and a window clamped to start at 2,000 that holds clipped samples of the region before it but peaks at 2,757. Shot 3 runs at ``GUARD`` 2 and ``K`` 3.0. Shot 4 has a surface that reaches 4,095 in one sample and a clipped bottom. The set has 16 windows, 5 of them saturated.

   * - ``fits``
     - 12
     - Windows for the rare paths of the fit engine, 70 in all: echoes from 0.2 to 13.3 samples wide and from about 9 to 24,600 codes high before clipping, and plateaus whose region's second window covers only guard samples, so that the amplitude guess is a few LSBs or rounds to 0. Every bit length of the width sum ``S_ss`` from 1 to 35 occurs, and updates are skipped with a width step that is not zero. ``SIGMA_INIT`` sits one LSB above the lower clamp in one shot and two below it in another, and damping runs from 0 to 15. Every shot has a noise MAD of at least 0x0010 and ``GUARD`` 8. Written by ``model/gen_fit_shots.py``, which checks the MAD and that at least two windows have an amplitude guess of 0 before the clamp.

In the workload set an echo on a high baseline can reach 4,095 and is clipped, because the amplitude range is drawn independently of the baseline. Five of its windows are saturated.

What is not modelled
--------------------

- Everything that depends on time: the shot number, the drop flag, processing cycles, ``m_axis_tlast``, the order of shots on the stream, back-pressure, dropped and cut-short shots, resets, the counters and the status register.
- The measured fit cycles. The model assumes that every window takes exactly ``FIT_CYCLES`` cycles from job acceptance to a valid result, whatever its data. The fit lane holds its result until that cycle even when it could finish earlier, so the assumption holds in the RTL.
- The AXI4-Lite port and the through bus.

Interpretations
---------------

Where the specification or the interface note leaves room, the model reads it as follows.

- The deviation sum D uses the mean after its rounding to 12.4, that is, the value reported in the header.
- The threshold is the mean plus K x MAD / 16, where only the division is rounded (half to even) and the sum is then saturated at 0xFFFF. Because the mean is an integer in 12.4, rounding the whole sum instead gives the same result.
- Samples are marked over the whole shot, the 128 noise samples included.
- Window indices and labels are given to the kept windows after the overflow selection, so with more than six windows the sixth kept window is labelled bottom.
- The fit receives the width clamps in force, ``SIGMA_MIN`` raised to 0x0400 and ``SIGMA_MAX`` raised to that lower clamp, and ``SIGMA_INIT`` as written. The fit model clamps the initial width itself. Only ``DAMPING`` bits [3:0] and ``NOISE_K`` bits [7:0] are used.
- The shot count in ``count.hex`` is written with 8 hex digits.

Test status
-----------

The tests were run with ``python3 tests/model/test_model.py`` (31 passed). Pytest is not installed on the development machine, so the tests have not been run under pytest. Every test was seen to fail on at least one deliberately wrong copy of the model (wrong rounding, marking at equality, missing clamp, wrong overflow selection, wrong label order, last instead of first peak, wrong field positions and others), and every check in the generator was seen to stop it on a wrong model. For ECO 1 the two saturation tests were seen to fail on copies that set the bit at 4,094, from any sample of the window, at bit 8 or never, and the clipped set's checks stopped the generator on copies that take the peak over the whole window, that never split a region or that leave samples of 4,095 unmarked. The model tests do not run the RTL. The RTL is compared with the fit model by the fit lane's unit testbench, and with both models by the top-level testbench, which checks every record word against the case sets.
