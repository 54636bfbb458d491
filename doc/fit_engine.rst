Fit engine
----------

The fit engine (``fwc_fit_lane``) fits one Gaussian to each echo window of a
shot. A window is 48 consecutive 12-bit samples, indexed ``t = 0..47``. For
every window the lane runs four damped Gauss-Newton iterations. Each iteration
is one pass over the 48 samples, one sample per cycle, which fills ten
accumulators, followed by a sequential 3x3 solve that updates the amplitude
``A``, the position ``mu`` and the width ``sigma``. All arithmetic is fixed
point. The reference model ``model/fwc_fit.py`` (function ``fit_window``)
rounds in exactly the order given here, and the RTL matches it in every
result field.

Model
~~~~~

With ``y`` the sample minus the noise mean and ``w = 1/sigma`` held beside
``sigma``, each sample gives

* ``u = (t - mu) w`` and ``g = exp(-u^2/2)`` from a 512-entry table,
* ``m = A g`` and the residual ``r = y - m``,
* the scaled Jacobian ``J_A = g``, ``J_mu' = m u`` and ``J_sigma' = J_mu' u``.

``J_mu'`` is ``sigma`` times the derivative of ``m`` by ``mu``, and
``J_sigma'`` is ``sigma`` times the derivative by ``sigma``. They peak at
0.607 A and 0.736 A, so one 16-bit format holds a strong narrow echo
(A = 4095 gives 2,484 and 3,013) as well as a weak wide one. The unscaled
derivative ``m w u`` would reach 9,935 for A = 4095 and sigma = 0.25 but only
0.243 for A = 6 and sigma = 15, and no 16-bit format holds both. The solver
therefore solves for ``(dA, dmu/sigma, dsigma/sigma)`` and multiplies the last
two by ``sigma``.

The sums over the window are the six distinct products of
``(J_A, J_mu', J_sigma')``, their three products with ``r``, and ``r^2``.

Formats
~~~~~~~

``I.F`` is a fixed-point number with ``I`` integer bits and ``F`` fraction
bits. For a signed format ``I`` includes the sign bit. Every narrowing, in the
pipe and in the solver, rounds half to even and then saturates to the target
format. Products and sums are exact.

.. list-table:: Pipe values
   :header-rows: 1

   * - Value
     - Format
     - Bits
     - Note
   * - sample ``x``
     - unsigned 12.0
     - 12
     -
   * - noise mean
     - unsigned 12.4
     - 16
     - ``job_mean``
   * - ``y``
     - signed 14.4
     - 18
     - exact
   * - ``t - mu``
     - signed 7.10
     - 17
     - exact
   * - ``u``
     - signed 4.12
     - 16
     - saturates near 8, where ``g`` is already 0
   * - ``u^2``
     - unsigned 6.10
     - 16
     -
   * - table index
     - unsigned 5.4
     - 9
     - bits 14..6 of ``u^2``
   * - ``g = J_A``
     - unsigned 0.16
     - 16
     - table output
   * - ``m``
     - unsigned 13.3
     - 16
     -
   * - ``r``, ``J_mu'``, ``J_sigma'``
     - signed 13.3
     - 16
     -
   * - ``g g``
     - unsigned 0.32
     - 32
     - accumulator unsigned 6.32
   * - ``g`` times a 13.3 value
     - signed 13.19
     - 32
     - accumulators signed 19.19
   * - product of two 13.3 values
     - signed 26.6
     - 32
     - accumulators signed 32.6

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Format
     - Range
   * - ``A``
     - unsigned 13.3
     - 1 LSB to 8191.875
   * - ``mu``
     - unsigned 6.10
     - 0 to 47
   * - ``sigma``
     - unsigned 4.12
     - ``sigma_lo`` to ``sigma_hi``, inside 0.25 to 16
   * - ``w``
     - unsigned 3.13
     - ``1/sigma``, at most 4

Every accumulator is 38 bits and takes each 32-bit product at full width.
Forty-eight products cannot overflow it (48 x 2^32 < 2^38 for the unsigned
``g g`` sum, 48 x 2^31 < 2^37 for the signed ones).

Gaussian table
~~~~~~~~~~~~~~

The table has 512 unsigned 0.16 entries over ``u^2`` from 0 to 32 in steps of
1/16. Entry ``i`` holds the value at the centre of its bin,
``round(65536 exp(-(i + 0.5)/32))``, and is read at ``floor(16 u^2)``, that is
bits 14..6 of ``u^2``. When ``u^2`` is 32 or more (bit 15 set) ``g`` is 0. The
error against ``exp(-u^2/2)`` is at most about ``g/64``, at the bin edges.
``rtl/fwc_fit_table.sv`` is generated with
``python3 model/fwc_fit.py --write-table rtl/fwc_fit_table.sv``.

Per-sample arithmetic
~~~~~~~~~~~~~~~~~~~~~

With ``rne(v, s)`` for ``v / 2^s`` rounded half to even and ``sat16`` and
``satu16`` for saturation to signed and unsigned 16 bits, the pipe computes,
in this order:

#. ``y = 16 x - mean``
#. ``d = 1024 t - mu``
#. ``u = sat16(rne(d w, 11))``
#. ``u2 = satu16(rne(u u, 14))``
#. ``g = table[u2 >> 6]`` when ``u2 < 32768``, else 0
#. ``m = satu16(rne(A g, 16))``
#. ``r = sat16(rne(y - 2 m, 1))``
#. ``J_mu' = sat16(rne(m u, 12))``
#. ``J_sigma' = sat16(rne(J_mu' u, 12))``
#. the ten products, added to the accumulators

The first sample of a pass loads its product into each accumulator instead of
adding it, so no clear cycle is needed.

Solver
~~~~~~

The solver starts in the cycle after the last accumulator update and runs the
same schedule of 41 cycles (S = 41) for every window. It uses one shared
24x24 multiply-accumulate unit, which adds exact 48-bit products into a
50-bit accumulator, and one radix-4 divider.

Normalization
^^^^^^^^^^^^^

For each unknown ``i`` of ``(A, mu, sigma)`` and for ``r`` an exponent
``c_i = floor((len(S_ii) - 21) / 2)`` is taken from the bit length of the
diagonal sum (``S_aa``, ``S_mm``, ``S_ss``, ``S_rr``). ``S_ii 2^(-2 c_i)``
then has 21 or 22 bits, and an empty sum gives ``c = -11``. Every sum is
scaled symmetrically into a signed 2.22 value,

* ``H_ij = sat24(rne(S_ij, c_i + c_j))``,
* ``b_i = sat24(rne(S_ir, c_i + c_r))``,

where a negative shift is an exact left shift. The diagonal lands between
0.25 and 1. Because the sums form an exact Gram matrix, no other entry
exceeds 1 in magnitude.

Damping
^^^^^^^

For ``k = job_damping`` from 1 to 15 each diagonal entry becomes
``sat24(H_ii + rne(H_ii, k))``, which is ``H_ii (1 + 2^-k)``. A value of 0
turns damping off.

Elimination
^^^^^^^^^^^

We write ``a b c / b d e / c e f`` for the damped symmetric matrix and
``g1 g2 g3`` for the right-hand side. The solver works with cofactors, so one
division serves the whole solve.

* Cofactors, signed 3.21: ``C11 = rne(d f - e e, 23)``,
  ``C12 = rne(c e - b f, 23)``, ``C13 = rne(b e - c d, 23)``,
  ``C22 = rne(a f - c c, 23)``, ``C23 = rne(b c - a e, 23)`` and
  ``C33 = rne(a d - b b, 23)``, each saturated to 24 bits.
* Determinant, exact with 43 fraction bits: ``det = a C11 + b C12 + c C13``.
* Numerators, signed 5.19: ``n1 = sat24(rne(C11 g1 + C12 g2 + C13 g3, 24))``,
  ``n2`` from ``(C12, C22, C23)`` and ``n3`` from ``(C13, C23, C33)`` alike.

Pivot floor and skip mask
^^^^^^^^^^^^^^^^^^^^^^^^^

The damped pivots are ``p1 = a``, ``p2 = C33/a`` and ``p3 = det/C33``. Their
floor is 2^-10 of the normalized scale, on which the undamped diagonal lies
between 0.25 and 1. The solver tests, without dividing,

* ``a <= 2^12`` (``a`` in 2.22 units),
* ``2^11 C33 <= a``,
* ``det <= 2^12 C33`` (``det`` with 43 fraction bits).

If any test holds, the iteration's update is skipped. ``A``, ``mu`` and
``sigma`` keep their values, and bit ``i`` of ``res_skipped`` is set for
iteration ``i`` (0 to 3). A flat window, a Gaussian that has left its window
or an echo too narrow to give a slope ends here rather than in a division by
zero.

Division and steps
^^^^^^^^^^^^^^^^^^

``det`` is normalized to a 24-bit mantissa ``D = rne(det, P - 23)`` (at most
2^24 - 1), where ``P`` is the position of its leading one. The divider gives
``inv = rne(2^40 / D)`` (17 or 18 bits). It is a restoring radix-4 divider
that starts from the partial remainder 2^22, makes two quotient bits per cycle
for nine cycles and rounds on the final remainder. The steps follow:

* ``z3 = sat24(rne(n3 inv, P - 23))``, signed 8.16
* ``dA = sat24(rne(n1 inv, P - 23 - c_r + c_a))``, in LSBs of ``A``
* ``dsigma = sat24(rne(sigma z3, 16 - c_r + c_s))``, in LSBs of ``sigma``
* ``z2 = sat24(rne(n2 inv, P - 23))``
* ``dmu = sat24(rne(sigma z2, 18 - c_r + c_m))``, in LSBs of ``mu``

``sigma`` in both products is the width at the start of the iteration. Unless
the iteration is skipped, the parameters become

* ``A = min(max(A + dA, 1), 65535)``,
* ``mu = min(max(mu + dmu, 0), 47 x 1024)``,
* ``sigma = min(max(sigma + dsigma, sigma_lo), sigma_hi)`` with
  ``sigma_lo = max(job_sigma_min, 0.25)`` and
  ``sigma_hi = max(job_sigma_max, sigma_lo)``.

Finally ``w = rne(2^25 / sigma)`` comes from the same divider, started at the
partial remainder 2^7, and is ready before the next pass begins.

Schedule
^^^^^^^^

Cycle 0 is the first cycle after the last accumulator update. A product
issued in cycle ``n`` reaches the accumulator at the end of cycle ``n + 1``,
and the accumulated value is narrowed into its register at the end of cycle
``n + 2``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - exponents from the four diagonal sums
   * - 1 to 5
     - scaling, two sums a cycle: ``mm ms``, ``ss as``, ``aa am``, ``ar mr``,
       ``sr``
   * - 2 to 4
     - damping of ``d``, ``f`` and ``a``, one cycle after their scaling
   * - 3 to 8
     - ``C11``, ``C12``, ``C13`` (two products each)
   * - 9 to 11
     - ``det``
   * - 12 to 15
     - ``C33``, ``C23``
   * - 13
     - ``det`` normalized, division of ``2^40 / D`` started
   * - 16
     - pivot tests complete
   * - 16 to 21
     - ``n1``, ``n3``
   * - 22, 23
     - ``C22``, end of the division
   * - 24, 25
     - ``z3``, ``dA``
   * - 27
     - ``dsigma``
   * - 28
     - ``A`` updated, ``n2`` from cycle 28 to 30
   * - 30
     - ``sigma`` updated, division for ``w`` started
   * - 33, 36
     - ``z2``, ``dmu``
   * - 39
     - ``mu`` updated
   * - 40
     - ``w`` ready, next pass's first read request registered

Initial guess
~~~~~~~~~~~~~

* ``A0 = min(max(rne(16 job_peak - job_mean, 1), 1), 65535)``
* ``mu0 = 1024 job_peak_pos``
* ``sigma0 = min(max(job_sigma_init, sigma_lo), sigma_hi)``
* ``w0 = rne(2^25 / sigma0)``, from the divider

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``res_amplitude``
     - ``A`` after the fourth update, 13.3
   * - ``res_position``
     - ``mu`` after the fourth update, 6.10
   * - ``res_width``
     - ``sigma`` after the fourth update, 4.12
   * - ``res_residual``
     - the fourth pass's sum of ``r^2``, unsigned 32.6
   * - ``res_skipped``
     - bit ``i`` set when iteration ``i`` skipped its update
   * - ``res_cycles``
     - cycles from the accepting cycle to ``res_valid``, 437
   * - ``res_latency``
     - cycles from the first read request of the window to the first
       accumulator update, both counted, 18

The residual is taken at the parameters before the last update. A fifth pass
to measure it after the update would cost 65 cycles a window.

Interface
~~~~~~~~~

A job is accepted in a cycle in which ``job_valid`` and ``job_ready`` are
both high. The lane captures every ``job_*`` field in that cycle and lowers
``job_ready`` in the next. ``job_ready`` is high after reset.
``res_valid`` is a one-cycle pulse exactly 437 cycles after the accepting
cycle, and ``job_ready`` is high again in that same cycle, so a waiting job is
accepted without a gap. The result fields hold until the next ``res_valid``.

Reads
^^^^^

The lane reads the window as 48-bit words of four samples, from word
``s/4`` to word ``(s + 47)/4`` with ``s = job_start`` (12 or 13 words).
``rd_valid``, ``rd_bank`` and ``rd_word`` are registered, and ``rd_valid``
is high only in cycles in which ``rd_slot`` is high. The data of a request
driven in cycle ``n`` must be on ``rd_data`` in cycle ``n + 2``.

``rd_slot`` must be either always high or high in every other cycle. In both
cases the slot of the next cycle equals the slot of the previous one, and the
lane registers a pass's first request when ``rd_slot`` was high one cycle
before. Counted from that request (pass cycle 0), word ``j > 0`` is requested
in pass cycle ``4j - 2``. Every request of a pass is an even number of cycles
after the first, and every pass starts an even number of cycles (106) after
the previous one, so every request falls in a slot. The lane waits for a slot
only before the first pass of a window.

Samples enter the pipe from pass cycle 3 on, one a cycle. A two-word buffer
holds the current and the next word. A word that arrives in the cycle its
first sample is needed (only when ``job_start mod 4 = 3``) is taken straight
from ``rd_data``. The second word can only come two cycles after the first, so
the first sample waits one cycle after its word arrives. This is why the
measured latency is 18 cycles for 17 stages.

Raw samples
^^^^^^^^^^^

During the first pass the lane gives each of the 48 samples once, in order,
on ``raw_sample`` with its index on ``raw_index`` and ``raw_valid`` high, from
pass cycle 4 to pass cycle 51.

Pipe
~~~~

The pipe has 17 stages from the read address to the accumulators. Every
16x16 multiply is split into two 16x8 halves in its first stage and summed,
rounded and saturated in its second. A square has half the partial products
of a multiply, so the five squares (``u^2`` and the four squared sums) are
built whole in the first of their two stages. The Gaussian table is read alone
in its stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registers
   * - 1
     - word read address
     - ``rd_valid``, ``rd_word``
   * - 2
     - SRAM access, data registered in the waveform buffer
     - outside the lane
   * - 3
     - sample select from the word buffer, ``y``, ``t - mu``
     - ``s02_word_even``, ``s02_word_odd`` (buffer), ``s03_y``, ``s03_t_mu``,
       ``s03_sample``, ``s03_index``
   * - 4, 5
     - ``u``, split along ``t - mu``
     - ``s04_u_low``, ``s04_u_high``, ``s05_u``
   * - 6, 7
     - ``u^2``, table index
     - ``s06_usq``, ``s07_index``, ``s07_beyond``
   * - 8
     - table read
     - ``s08_g``
   * - 9, 10
     - ``m = A g``, split along ``g``
     - ``s09_m_low``, ``s09_m_high``, ``s10_m``
   * - 11, 12
     - ``J_mu'`` and ``r``
     - ``s11_jm_low``, ``s11_jm_high``, ``s11_r``, ``s12_jm``
   * - 13, 14
     - ``J_sigma'``
     - ``s13_js_low``, ``s13_js_high``, ``s14_js``
   * - 15, 16
     - the ten products
     - ``s15_p_aa``, ``s15_p_am_low``, ``s15_p_am_high``, ... ``s16_p_*``
   * - 17
     - accumulate
     - ``s17_acc_aa`` to ``s17_acc_rr``

Values that travel along keep the number of their stage (``s09_u``,
``s13_r``). The valid bit entering stage ``k`` (``s02_valid`` for stage 3,
``s03_valid`` to ``s16_valid`` after it) enables the one clock gate (``fwc_clock_gate``, test
enable ``scan_en``) of that stage's data registers, so no valid or flush
signal reaches a data register. Only control registers (valid bits,
sequencer, solver schedule, divider counter and result valid) are reset,
asynchronously by ``rst_n``.

The latency budget is 20 cycles, and the measured latency is 18, so two
stages remain for cloning and repair. None is used.

Parameter copies
^^^^^^^^^^^^^^^^

In pass cycle 0 of every iteration the solver's ``mu``, ``w`` and ``A`` are
loaded into ``PARAM_COPIES`` copies for each consuming stage
(``s03_mu_copy``, ``s04_w_copy``, ``s09_amp_copy``). The multiplies of stages
4 and 9 are split along their other operand (``t - mu`` and ``g``), so copy 0
of ``w`` or ``A`` drives the low half product and copy 1 the high one, and
each bit drives half the partial products it drives with one copy. ``mu``
feeds one subtractor bit per bit, so copy 0 gives its low byte and copy 1 its
high byte. With ``PARAM_COPIES = 1`` one register drives both halves, which
gives the slack before cloning. Values above 2 behave as 2. The block is built
with ``PARAM_COPIES = 2``.

Cycle budget
~~~~~~~~~~~~

One iteration is a pass of 65 cycles (48 samples and 17 cycles to fill the
pipe, from the first request to the last accumulator update) followed by the
41-cycle solve, 106 cycles in all. The period is even, so the read slots keep
their phase from one pass to the next.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - accept, initial guess and ``w0``
     - 12
   * - wait for a read slot (always counted)
     - 1
   * - four passes, 4 x 65
     - 260
   * - three full solves, 3 x 41
     - 123
   * - last solve, up to the ``mu`` update
     - 40
   * - result register
     - 1
   * - ``FIT_CYCLES``, accept to ``res_valid``
     - 437

This is ``4 (48 + L + S) + 13`` with ``L = 17`` and ``S = 41``, against a
limit of 472 cycles a window. The packer offers the next job four cycles
after each ``res_valid``, because it first writes the result's three words,
so six windows take 6 x 437 + 5 x 4 = 2,642 cycles with one lane. That
leaves 258 of the 2,900 cycles of a shot, and the testbench ``workload`` run
measures the same 2,642 cycles. The model exports the lane's figures as
``FIT_CYCLES`` (437), ``FIT_LATENCY`` (18) and ``SOLVER_CYCLES`` (41).

Fit quality
~~~~~~~~~~~

We fitted 1,000 synthetic echoes with the model, with ``A`` from 20 to 4,000
and ``sigma`` from 0.5 to 12 (both log-uniform), ``mu`` uniform from 2 to 45,
a baseline of 100, samples rounded to integers and no noise. The settings
were ``sigma_init = 2``, ``sigma`` from 0.25 to 15 and ``k = 4``. The errors
after four iterations were:

.. list-table::
   :header-rows: 1

   * - ``sigma``
     - Echoes
     - ``A`` error, median / 95%
     - ``mu`` error, median / 95%
     - ``sigma`` error, median / 95%
   * - 0.5 to 1
     - 200
     - 0.9% / 4.2%
     - 0.004 / 0.013
     - 0.6% / 4.4%
   * - 1 to 4
     - 442
     - 0.4% / 1.3%
     - 0.006 / 0.020
     - 0.3% / 1.0%
   * - 4 to 12
     - 358
     - 0.3% / 0.7%
     - 0.014 / 0.101
     - 0.2% / 1.1%

No update was skipped. The errors of ``mu`` are in samples. With 1 LSB of
Gaussian noise the 95% figures grow to 2.8% (``A``), 0.09 samples and 3.3%
(``sigma``). Four iterations do not recover a start far from the truth. With
``sigma_init = 4`` the narrow echoes (0.5 to 1) had a 95% ``sigma`` error of
more than a factor of ten, and ``k = 2`` left the wide echoes 0.54 samples off
at 95%. We therefore recommend ``sigma_init`` from 1 to 2 and ``k`` from 4 to
8. ``python3 model/gen_fit_vectors.py --quality 1000`` repeats the
measurement, with ``--sigma-init``, ``--damping`` and ``--noise`` to vary it.

Verification
~~~~~~~~~~~~

``model/gen_fit_vectors.py`` writes the unit vectors
``tests/cases/fit_random.hex`` (40 random echoes) and
``tests/cases/fit_degenerate.hex`` (46 windows: weak, saturated, flat, dips,
echoes at and beyond the window edges, very narrow echoes, widths at both
clamps and crossed limits, damping 0, 1 and 15, and every ``job_start``
offset at both ends of the shot) and ``tests/cases/fit_extreme.hex`` (100
windows with every field drawn from its whole range, which reach the
saturations and skip updates in 13 of them). The testbench ``tests/unit/fit_lane_tb.sv``
drives the lane's ports with a two-cycle read responder, runs every job
back to back with ``rd_slot`` always high and then alternating, and compares
every result field, the raw samples, ``res_cycles`` and ``res_latency``.
``tests/unit/run_fit_lane.sh [SEED]`` first checks that the committed vectors
match the model, then runs every file in Verilator with ``PARAM_COPIES`` 1
and 2. A seed adds 200 fresh random jobs. The four-state simulator runs the
same bench when ``FIT_SIM_CMD`` names a command that starts it.

The unit vectors do not reach the lane through the block's ports, so the top-level
testbench's ``config`` run also plays the ``fits`` case set (``model/gen_fit_shots.py``).
Its shots give windows with an amplitude guess of 0 before the clamp, ``sigma0`` next to the
lower clamp, skipped updates whose width step is not zero, and width sums of every bit
length from 1 to 35. A length of 36 needs ``A`` above about 62,000 LSB with ``sigma`` near
10, almost twice the largest amplitude guess of a shot (32,760), and 37 or more cannot
occur (48 x 2^30 < 2^36).
