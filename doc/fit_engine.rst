Fit engine
==========

The fit engine (``fwc_fit_lane``) fits one Gaussian to each echo window of a
shot. A window is 48 consecutive 12-bit samples, indexed ``t = 0..47``. For
every window the lane runs four damped Gauss-Newton iterations. Each iteration
is one pass over the 48 samples, one sample per cycle, which fills ten
accumulators, followed by a sequential 3x3 solve that updates the amplitude
``A``, the position ``mu`` and the width ``sigma``. Every step is fixed point
and is defined bit for bit by the reference model ``model/fwc_fit.py``
(function ``fit_window``), which rounds in exactly the order given below.

Model
-----

With ``y`` the sample minus the noise mean and ``w = 1/sigma`` held beside
``sigma``, each sample gives

* ``u = (t - mu) w`` and ``g = exp(-u^2/2)`` from a 512-entry table,
* ``m = A g`` and the residual ``r = y - m``,
* the scaled Jacobian ``J_A = g``, ``J_mu' = m u`` and ``J_sigma' = J_mu' u``.

``J_mu'`` is ``sigma`` times the derivative of ``m`` by ``mu`` and
``J_sigma'`` is ``sigma`` times the derivative by ``sigma``. Both peak at
0.607 A and 0.736 A, so a single 16-bit format holds a strong narrow echo
(A = 4095 gives 2,484 and 3,013) as well as a weak wide one. The unscaled
derivative ``m w u`` would need 9,935 for A = 4095, sigma = 0.25 and 0.243
for A = 6, sigma = 15, which no 16-bit format holds together. The solver
therefore solves for ``(dA, dmu/sigma, dsigma/sigma)`` and multiplies the
last two by ``sigma``.

The ten sums over the window are the six distinct products of
``(J_A, J_mu', J_sigma')``, their three products with ``r``, and ``r^2``.

Formats
-------

``I.F`` is a fixed-point number with ``I`` integer bits and ``F`` fraction
bits. For a signed format ``I`` includes the sign bit. Every narrowing, in
the pipe and in the solver, rounds half to even and then saturates to the
target format. Products and sums are otherwise exact.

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
   * - ``y = x - mean``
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
     - saturates at about +-8, where ``g`` is 0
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
   * - ``r``
     - signed 13.3
     - 16
     -
   * - ``J_mu'``, ``J_sigma'``
     - signed 13.3
     - 16
     -
   * - product ``g g``
     - unsigned 0.32
     - 32
     - accumulator unsigned 6.32
   * - products of ``g`` with a 13.3 value
     - signed 13.19
     - 32
     - accumulators signed 19.19
   * - products of two 13.3 values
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
     - ``[sigma_lo, sigma_hi]`` inside ``[0.25, 16)``
   * - ``w``
     - unsigned 3.13
     - ``1/sigma``, at most 4

Every accumulator is 38 bits and receives each 32-bit product at full width.
Forty-eight products never overflow it (48 x 2^32 < 2^38 for the unsigned
``g g`` sum, 48 x 2^31 < 2^37 for the signed ones).

Gaussian table
--------------

The table has 512 entries of unsigned 0.16 over ``u^2`` in ``[0, 32)`` with a
step of 1/16. Entry ``i`` holds the value at the centre of its bin,
``round(65536 exp(-(i + 0.5)/32))``. The index is ``floor(16 u^2)``, that is
bits 14..6 of the 6.10 value of ``u^2``. When ``u^2`` is 32 or more (bit 15
set) ``g`` is 0. The largest error of ``g`` against ``exp(-u^2/2)`` is about
``g/64``, at the bin edges. ``rtl/fwc_fit_table.sv`` is generated from the
model with ``python3 model/fwc_fit.py --write-table rtl/fwc_fit_table.sv``.

Per-sample arithmetic
---------------------

The pipe computes, in this order (``rne(v, s)`` is ``v / 2^s`` rounded half
to even, ``sat`` saturates to the stated width):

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

The accumulator of the first sample of a pass is loaded with its product
rather than added to, so no clear cycle is needed.

Solver
------

The solver starts in the cycle after the last accumulator update and runs a
fixed schedule of 41 cycles (S = 41), whatever the data. It works on a
normalized copy of the system with one shared 24x24 multiply-accumulate unit
(two stages, exact 48-bit products into a wide accumulator) and one radix-4
divider.

Normalization
~~~~~~~~~~~~~

For each unknown ``i`` in ``(A, mu, sigma)`` and for ``r``, the exponent
``c_i = floor((len(S_ii) - 21)/2)`` is taken from the bit length of the
diagonal sum (``S_aa``, ``S_mm``, ``S_ss``, ``S_rr``), so that
``S_ii 2^(-2 c_i)`` has 21 or 22 bits. An empty sum gives ``c = -11``. Every
sum is then scaled symmetrically, ``H_ij = sat24(rne(S_ij, c_i + c_j))`` and
``b_i = sat24(rne(S_ir, c_i + c_r))``, as signed 2.22 values (a negative
shift is an exact left shift). The diagonal lands in ``[0.25, 1)`` and,
because the sums form an exact Gram matrix, no other entry exceeds 1 in
magnitude.

Damping
~~~~~~~

For ``k = job_damping`` from 1 to 15 the three diagonal entries become
``H_ii + rne(H_ii, k)``, which is ``H_ii (1 + 2^-k)``. A value of 0 turns
damping off.

Elimination
~~~~~~~~~~~

We write ``a b c / b d e / c e f`` for the damped symmetric matrix and
``g1 g2 g3`` for the right-hand side. The solver uses cofactors, so one
division serves the whole solve:

* cofactors, signed 3.21: ``C11 = rne(d f - e e, 23)``,
  ``C12 = rne(c e - b f, 23)``, ``C13 = rne(b e - c d, 23)``,
  ``C33 = rne(a d - b b, 23)``, ``C23 = rne(b c - a e, 23)``,
  ``C22 = rne(a f - c c, 23)``, each saturated to 24 bits
* determinant, kept exact with 43 fraction bits:
  ``det = a C11 + b C12 + c C13``
* numerators, signed 5.19: ``n1 = sat24(rne(C11 g1 + C12 g2 + C13 g3, 24))``,
  ``n3`` from ``(C13, C23, C33)`` and ``n2`` from ``(C12, C22, C23)`` alike

Pivot floor and skip mask
~~~~~~~~~~~~~~~~~~~~~~~~~

The damped pivots are ``p1 = a``, ``p2 = C33/a`` and ``p3 = det/C33``. The
floor is 2^-10 on the normalized scale. The solver tests, without dividing,

* ``a <= 2^12`` (in 2.22 units),
* ``C33 2^11 <= a``,
* ``det <= C33 2^12`` (``det`` in 43-fraction-bit units).

If any test holds the iteration's update is skipped: ``A``, ``mu`` and
``sigma`` keep their values, and bit ``i`` of ``res_skipped`` is set for
iteration ``i`` (0 to 3). A flat window, a Gaussian that has left its window
and an echo too narrow to give a usable slope all end here instead of in a
division by zero.

Division and steps
~~~~~~~~~~~~~~~~~~

``det`` is normalized to a 24-bit mantissa ``D = satu24(rne(det, P - 23))``,
with ``P`` the position of its leading one. The divider returns
``inv = 2^40 / D`` rounded half to even (17 or 18 bits). It is a radix-4
restoring divider that starts from the partial remainder ``2^22`` and
produces two quotient bits per cycle over nine cycles, then rounds on the
final remainder. The steps are then, in this order:

* ``z3 = sat24(rne(n3 inv, P - 23))``, signed 8.16
* ``dA = sat24(rne(n1 inv, P - 23 - c_r + c_a))`` in LSBs of ``A``
* ``dsigma = sat24(rne(sigma z3, 16 - c_r + c_s))`` in LSBs of ``sigma``
* ``z2 = sat24(rne(n2 inv, P - 23))``
* ``dmu = sat24(rne(sigma z2, 18 - c_r + c_m))`` in LSBs of ``mu``

``sigma`` in the last two products is the width at the start of the
iteration. The new parameters are clamped:

* ``A = min(max(A + dA, 1), 65535)``
* ``mu = min(max(mu + dmu, 0), 47 x 1024)``
* ``sigma = min(max(sigma + dsigma, sigma_lo), sigma_hi)`` with
  ``sigma_lo = max(job_sigma_min, 0.25)`` and
  ``sigma_hi = max(job_sigma_max, sigma_lo)``

Finally ``w = 2^25 / sigma`` rounded half to even, from the same divider
started at the partial remainder ``2^7``. ``w`` is ready before the next pass
begins.

Initial guess
~~~~~~~~~~~~~

* ``A0 = min(max(rne(16 job_peak - job_mean, 1), 1), 65535)``
* ``mu0 = 1024 job_peak_pos``
* ``sigma0 = min(max(job_sigma_init, sigma_lo), sigma_hi)``
* ``w0 = 2^25 / sigma0`` from the divider, rounded half to even

Results
-------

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
     - cycles from the accepting cycle to ``res_valid``, always 437
   * - ``res_latency``
     - cycles from the first read request to the first accumulator update,
       always 18

The residual is taken at the parameters before the last update. A fifth pass
to measure it after the update would cost 65 cycles a window.

Interface
---------

A job is accepted in a cycle where ``job_valid`` and ``job_ready`` are both
high. The lane captures every ``job_*`` field in that cycle, and ``job_ready``
falls in the next. ``res_valid`` is a one-cycle pulse exactly 437 cycles after
the accepting cycle, and ``job_ready`` is high again in that same cycle, so a
waiting job is accepted with no gap. The result fields hold their values until
the next ``res_valid``.

Reads
~~~~~

The lane reads the window as 48-bit words of four samples, word ``s/4`` to
word ``(s + 47)/4`` for ``s = job_start`` (12 or 13 words). ``rd_valid``,
``rd_bank`` and ``rd_word`` are registered. The lane loads a request into
these registers only at the end of a cycle in which ``rd_slot`` is high, so
the request is driven in the following cycle. The data of a request driven in
cycle ``n`` must be on ``rd_data`` in cycle ``n + 2``.

Within a pass the requests are driven at pass cycles 0, 2, 6, 10, ..., 46
(word ``j > 0`` at ``4j - 2``), always an even distance apart. The lane waits
for ``rd_slot`` before the first request of the first pass only. Every later
request is made at a fixed distance from that one, and every distance is
even. ``rd_slot`` must therefore be either always high or high in every other
cycle. With any other pattern requests would be made outside a slot.

The samples enter the pipe from pass cycle 3 on, one per cycle. A two-word
buffer holds the current and the next word, and a word arriving in the cycle
its first sample is needed (only when ``job_start mod 4 = 3``) is taken
straight from ``rd_data``. Waiting one cycle more before the first sample is
what lets the second word come two cycles after the first, so the measured
latency is 18 cycles against the 17 stages of the pipe.

Raw samples
~~~~~~~~~~~

During the first pass the lane gives each of the 48 samples once, in order,
on ``raw_sample`` with its index ``raw_index`` and ``raw_valid`` high. The
first is given in pass cycle 4.

Pipe
----

The pipe has 17 stages from the read address to the accumulators. Every
16x16 multiply is split into two 16x8 halves in its first stage and summed,
rounded and saturated in its second. The Gaussian table is read alone in its
stage.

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
     - sample select, ``y``, ``t - mu``
     - ``s03_y``, ``s03_t_mu``, ``s03_sample``, ``s03_index``
   * - 4, 5
     - ``u``
     - ``s04_u_low``, ``s04_u_high``, ``s05_u``
   * - 6, 7
     - ``u^2``, table index
     - ``s06_usq_low``, ``s06_usq_high``, ``s07_index``, ``s07_beyond``
   * - 8
     - table read
     - ``s08_g``
   * - 9, 10
     - ``m = A g``
     - ``s09_m_low``, ``s09_m_high``, ``s10_m``
   * - 11, 12
     - ``J_mu'``, ``r``
     - ``s11_jm_low``, ``s11_jm_high``, ``s11_r``, ``s12_jm``
   * - 13, 14
     - ``J_sigma'``
     - ``s13_js_low``, ``s13_js_high``, ``s14_js``
   * - 15, 16
     - the ten products
     - ``s15_p_*_low``, ``s15_p_*_high``, ``s16_p_*``
   * - 17
     - accumulate
     - ``s17_acc_aa`` to ``s17_acc_rr``

Values that ride along keep the name of their stage (``s09_u``, ``s13_r``).
The valid bit entering stage ``k`` (``s(k-1)_valid``) drives the one clock
gate (``fwc_clock_gate``, test enable ``scan_en``) of that stage's data
registers, so no valid or flush signal reaches a data register. Only the
valid bits, the sequencer and the solver's control are reset.

The budget is 20 cycles of latency, so three stages remain for cloning and
repair. None is used.

Parameter copies
~~~~~~~~~~~~~~~~

At pass cycle 0 of every iteration the solver's ``mu``, ``w`` and ``A`` are
loaded into ``PARAM_COPIES`` copies for each consuming stage group
(``s03_mu_copy``, ``s04_w_copy``, ``s09_amp_copy``). In each group the low
byte of the parameter is taken from copy 0 and the high byte from copy 1, so
each copy drives half of its multiplier or subtractor. ``PARAM_COPIES = 1``
gives one register for both halves and shows the slack before cloning.
Values above 2 are accepted and behave as 2.

Cycle budget
------------

One iteration is a pass of 65 cycles (48 samples plus 17 cycles to fill the
pipe, counted from the first request to the last accumulator update) and the
41-cycle solve, 106 cycles in all. The period is even, so the read slots keep
their phase from one pass to the next.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - accept, initial guess and ``w0`` (divider)
     - 12
   * - waiting for a read slot (fixed, taken even when not needed)
     - 1
   * - four passes, 4 x 65
     - 260
   * - three full solves, 3 x 41
     - 123
   * - last solve up to its final update
     - 40
   * - result register
     - 1
   * - total, ``FIT_CYCLES``
     - 437

This is ``4 (48 + L + S) + 13`` with ``L = 17`` and ``S = 41``, against a
limit of 472 cycles a window. Six windows take 6 x 437 = 2,622 cycles with
one lane, which leaves 278 of the 2,900 cycles of a shot. The solve cycles
are ``SOLVER_CYCLES`` in the model, the window cycles ``FIT_CYCLES`` and the
latency ``FIT_LATENCY``.
