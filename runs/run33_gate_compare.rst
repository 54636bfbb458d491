Run 33: register comparison of the gated normalized sums
========================================================

Release 2.1 keeps the solver's normalized sums (``normal_value_q``, ``normal_diagonal_q``)
and their shift distances (``normal_distance``, ``normal_far``) on the free clock. With
their two gates, sign-off's register comparison had failed on 50 of them while the placed
netlist was proved equivalent to the RTL (Run 23: power recovery of release 2.1, Changes,
class by class). Run 33 finds out whether synthesis, the netlist or the comparison is at
fault. It is a scratch build on its own branch, and the RTL of the release does not
change.

Build
-----

We put the two gates back by reversing 269c89d on ``rtl/fwc_fit_solver.sv`` and took the
design through synthesis and layout at four threads. Synthesis ran the project's script
through the ``synthesize`` macro of ``tools/tools.mk``, on a scratch copy with four
threads in place of eight. It gave 44,792 cells and 6,944 flops, the figures of the
41-gate netlist in run 23. The commands, from the worktree's root:

.. code-block:: sh

   git show 269c89d -- rtl/fwc_fit_solver.sv | git apply -R
   make build/flow/synth.stamp        # then synthesis as above
   signoff run build/scratch/synth_rtl_160.toml --only rtl --out build/signoff/gates-rtl-synth -j 4
   make floorplan THREADS=4
   signoff run build/scratch/synth_rtl_160.toml --only rtl --out build/signoff/gates-rtl-floorplan -j 4
   make final THREADS=4
   signoff run signoff/kampala_fwc_160.toml --only rtl --out build/signoff/gates-rtl -j 4
   THREADS=4 make equiv THREADS=4

The layout took 84 s, and the final stage reported a worst setup slack of 0.075 ns and a
worst hold slack of 0.052 ns (53,631 cells, 6,984 flops).

The rtl check can't judge the synthesized netlist by itself, because it reads the layout.
A scratch copy of the configuration (``build/scratch/synth_rtl_160.toml``, not committed,
without ``gds``) with ``def`` pointing at the netlist stopped at once
(``ERROR rtl``, the DEF reader rejected the Verilog). Pointed at the floorplan DEF, it
reported 6,896 of 6,904 registers different. That DEF holds 2 tie cells against 1,262
after placement, and no scan chains, so it is no fair subject. The result below is for
the final layout.

Sign-off and equivalence
------------------------

The rtl check failed as in run 24, on the same 50 registers, in 97 s::

    FAIL  rtl          5 of 6 items passed, 97 s
            fail registers: 50 of 6948 registers' next states differ from the RTL:
            gen_lane[0].u_fit_lane.u_solver.normal_far[0],
            gen_lane[0].u_fit_lane.u_solver.normal_far[1],
            gen_lane[0].u_fit_lane.u_solver.normal_value_q[0][0], ... and 45 more
            note: compared only with scan_en = 0

==============================  ======================  ======================
Item                            Run 24                  Run 33
==============================  ======================  ======================
ports, outputs, clocks,         pass                    pass
resets, macros
registers                       50 of 6948 differ       50 of 6948 differ
time                            629 s                   97 s
==============================  ======================  ======================

Besides the 50, the check's list of points not proved holds 617 undecided registers,
which rest on its random runs: 539 of the fit pipe, 73 of the multiplier, one of the
divider and bits 6 and 7 of both ``normal_distance`` words.

The 50 are ``normal_far`` (2) and ``normal_value_q`` (48). ``normal_distance`` and
``normal_diagonal_q`` pass, though they share the two gates. The counterexamples in the
check's folder name no signals, so they could not be read as cycles of the design.
``make equiv`` proved the placed netlist equivalent to the RTL, as in run 24.

The traced register
-------------------

In the RTL, ``normal_far[0]`` loads ``round_distance(next_shift[0], SUM_WIDTH)`` on
``normal_distance_clk``, whose gate is enabled by ``at[4:0] != '0``. In solver cycles 1
to 4 the shift is a sum of two registered scale exponents, and in cycle 0 of two that
come straight from the sums. ``normal_value_q`` loads on the gate enabled by
``at[5:1] != '0``.

In the synthesized netlist the flop is clocked by that gate cell. Its enable comes from an
``sg13g2_or4_1`` whose inputs are ``phase[2]``, ``phase[3]``, ``phase[4]`` and the OR of
``solve_start`` and ``phase[1]``, which is ``at[4:0] != '0``::

    sg13g2_dfrbp_1 \gen_lane[0].u_fit_lane.u_solver.normal_far[0]$_DFF_P_  (
      .Q(\gen_lane[0].u_fit_lane.u_solver.normal_far[0] ),
      .CLK(_00432_),                 // GCLK of u_normal_distance_gate.u_cell, GATE _04274_
      .D(_26194_),                   // sg13g2_a21oi_2 _64638_
      ...

In the final netlist the flop is an ``sg13g2_sdfrbp_1`` on ``clknet_leaf_0__00432_`` with
the same ``D`` net, now driven by ``sg13g2_a21oi_1 _64638_``. Its scan input is
``normal_value_q[0][6]``. The ``normal_value_q`` gate's enable is the OR of ``phase[1]``
to ``phase[5]``.

One-step comparison
-------------------

To compare next states from matching start states ourselves, we read the solver's RTL
with Yosys twice (``read_slang`` and ``read_verilog -sv``). Every flip-flop became a
state input and a next-state output (``expose -evert-dff``), and the gate cells were cut
at their pins. The synthesized and final netlists were read with the kit's Liberty
functions, and each flop was cut the same way, with a scan flop's next state taken as
``SCE ? SCD : D``. A miter tied the state inputs by register name, and ``sat -prove``
compared the gate enables and the ``D`` of each register for every state and input, with
``scan_en`` held low on the final netlist.

==========================================  ===========  ===========
Point (``u_solver``)                        Synthesized  Final
==========================================  ===========  ===========
enable of ``u_normal_distance_gate``        equal        equal
enable of ``u_normal_value_gate``           equal        equal
``normal_far[0]``, ``normal_far[1]``        equal        equal
``normal_distance`` (16 bits)               equal        equal
``normal_value_q`` (48 bits)                equal        equal
``normal_diagonal_q``                       equal        equal
==========================================  ===========  ===========

The second RTL reading gave the same result for all but ``normal_diagonal_q``, which it
was not asked about. The proofs hold with the gate closed as well as open, and for
exponents outside the range that the sums can give. To check that the comparison sees a
real fault, we tied the ``D`` of ``normal_value_q[0][3]`` low in a copy of the
synthesized netlist, and the proof of ``normal_value_q[0]`` failed while the others held.

Simulation
----------

A scratch copy of the lockstep bench (Lockstep against release 2.0) took the final
netlist in place of release 2.0's top and compared the 50 registers in every ``clk``
cycle where both sides were known, besides the ports. ``scan_out`` was left out, since the
netlist shifts a chain there. It ran with the simulator command of ``tools/sim.mk``,
``$LOCKSTEP_SIM -f FILES --top lockstep_tb +set=SET +seed=N``, on all five vector sets
with seeds 1 and 2.

======================  ====================  ===================================
Bench                   Clean netlist         ``normal_value_q[0][3]`` D tied low
======================  ====================  ===================================
runs                    10                    1 (workload, seed 1)
``clk`` cycles          448,708               40,840
shots                   128                   12
register samples        22,029,170            2,002,702
register differences    0                     20,727
port differences        0 with known values   1,278
======================  ====================  ===================================

Until the gates first open the netlist's registers are unknown, and those samples
(39,248 to 43,348 per run) were counted apart. The ports differed only while unknown, in
the first four cycles.

Verdict
-------

The cases were (a) synthesis used the closed gate as a don't-care, (b) the comparison
judges a next state that the register does not take, and (c) the netlist is wrong.

- Not (a). The ``D`` logic equals the RTL's in every cycle, including those with the gate
  closed, so synthesis made no use of the gate.
- Not (c). There is no state, reachable or not, in which a next state of these registers
  differs from the RTL's, in the synthesized or the final netlist. The simulation over
  the vector sets agrees.
- So the fault lies in the comparison, which is (b) in the wider sense. The netlist's
  next states are the RTL's, yet the check reports 50 of them different. How it arrives
  there was not seen. Note that (b) in the narrow sense, ``D`` compared with the held
  value in cycles without a clock edge, would also flag ``normal_distance``, whose ``D`` is
  23 in every such cycle, and that register passes.

Not tried
---------

- The rtl check on the placed DEF, between the floorplan and the final layout.
- Reading the check's counterexamples as design signals, or looking into how sign-off
  models these registers. Sign-off is not the project's to inspect.
- A row in ``signoff/pending`` that keeps the gates, with our own one-step comparison
  standing in, and a full sign-off of this build.
- The one-step comparison and the bench copy were scratch work and are not kept in the
  project. ``normal_diagonal_q`` was compared with one RTL reading only.
