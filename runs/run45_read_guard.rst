Runs 45 to 47: the read guard of two fit lanes, release 3.1
===========================================================

With two fit lanes the output stream could leave a ready cycle empty while finished words
waited in the FIFO. Release 3.1 adds a read guard to the packer for that build, and states
nine timing and order points of the interface note that a reader verifying from the ports
could not settle. The one-lane build that is laid out keeps release 3.0's netlist and
layout. Run 45 is the development of the guard, run 46 is ``make -k signoff
SIGNOFF_FLAGS=--record`` from a clean clone of 54e9acb, and run 47 is ``make -k signoff
SIGNOFF_FLAGS=--release`` from a clean clone of 0d3d4b6, the release commit, which carries
run 46's ``runs/signoff.csv`` unchanged from release 3.0's. Between 54e9acb and 0d3d4b6
only the testbench README changed.

Cause
-----

The FIFO keeps even words in one SRAM and odd words in the other. A write takes its SRAM for
the cycle and the read of a word there waits. At full rate the prefetch buffer runs with two
words and one read in flight, which covers one stopped read, and the next cycle without a
write reads two words and makes the loss good. The packer's write arbiter grants raw words
of both lanes first, then result words, with no regard to the SRAM. With two lanes it can
write one SRAM in two successive cycles: the raw words of both lanes with the same index
(their records start 12 words apart, so both words have the same parity), or one
lane's result word 0 and the other's word 10. The read pointer then stood still for two
cycles and the buffer ran empty. One lane never writes one SRAM in successive cycles, so the
default build kept full rate.

Fix
---

The FIFO gives the packer the SRAM under the read pointer in the next cycle and whether that
cycle reads with at most two words in the buffer or in flight while words wait beyond the
pointer (``read_macro_next``, ``read_short_next``). With two lanes the packer holds back for
a cycle a write that would stop that read. The held cycle has no write, so it can read two
words. The one-lane build has no guard, and a new assertion (``a_macro_turns``) checks
that one lane never writes one SRAM in successive cycles. A second assertion
(``a_guard_macro``) checks, with two lanes, that the SRAM that the guard judges is the one
the granted word goes to.

Before committing the rule we searched every state of a hand model of the read side
(buffer count, reads in flight, read-pointer parity and the output slice) against any
sequence of writes and any pattern of ``m_axis_tready``, with unlimited committed words. It
found an empty ready cycle without a guard and with a bound of one word, none with the
bound of two, and a write held for at most two cycles in a row. The model is not part of
the project, and the testbench runs below are the evidence that counts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run with ``LANES=2``
     - Before (6b4265d)
     - After (54e9acb)
   * - ``stream``
     - fails at cycle 19,261: no word offered with ``m_axis_tready`` high and 197 finished
       words waiting; the new full FIFO drain leaves 2 of 520 ready cycles empty, the first
       60 cycles after ready rose with 458 words waiting
     - passes; the full FIFO drain sends 518 words in 518 ready cycles
   * - ``segments``
     - fails at cycle 35,291 with 2 finished words waiting
     - passes
   * - ``stall``
     - fails at cycle 39,367 with 458 finished words waiting, then 443
     - passes
   * - other nine runs
     - pass
     - pass
   * - workload figures
     - fit cycles 1,326, fit latency 18, 38,370 cycles, shot cycles 2,009
     - the same

The full FIFO drain is new at the end of the ``stream`` run: after both resets, seven
workload shots fill the FIFO and the read-ahead with 518 words on a stalled sink, an eighth
is accepted and waits with its bank, and ``m_axis_tready`` is held high from 32,000 cycles
after the first start. Every ready cycle must carry one of the 518 words while the eighth
shot writes its records behind them. It passes with one lane before and after the guard.

Each new assertion was seen to fail once on a planted fault in a scratch copy of the RTL:
``a_macro_turns`` with one lane when the result words are written in the order 10, 0, 11
(``workload`` and ``stream`` runs), and ``a_guard_macro`` with two lanes when the guard's
SRAM of a result word is inverted.

One lane
--------

The synthesized netlist of the one-lane build equals release 3.0's byte for byte (sha256
f109743672b438f1...), and the equivalence check found the new RTL equal to release 3.0's
placed netlist (4be7422 rebuilt from a clean clone on this machine, whose final DEF equals
run 44's). Run 46's final DEF equals release 3.0's byte for byte (sha256
95bddf60b23fa22e...), so release 3.0's layout, views and layout figures stand.
``make lockstep`` passed 48 of 48 runs against release 2.2, and ``make unit-tests`` passed
its five steps, the twelve two-lane runs with no listed miss among them.

Interface note
--------------

A probe in a scratch copy of the RTL (not committed) checked the new rule of the output
stream: for every header and record, each ready cycle from the fifth ``clk`` edge after the
edge that wrote its last word, with nothing ahead of it, carried a word. No cycle broke it
in the twelve runs with one lane, nor in the twelve with two lanes and the guard, in which
the guard held a write 156 times. The probe ran before the full FIFO drain joined the
``stream`` run. The other eight points were read from the RTL.

Runs 46 and 47
--------------

Both runs were made beside the project's folder with an empty build folder; run 47 started
while run 46 made its own checks, so their times overlap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 46 (record)
     - Run 47 (release)
   * - Verdict at ``kampala_fwc_160`` and ``kampala_fwc``
     - ``SIGNOFF PASS``, 29 checks each
     - ``SIGNOFF PASS``, 30 checks each, record 21 of 21 each
   * - ``make signoff``
     - every step passed, exit 0 after 3,502 s
     - every step passed, exit 0 after 2,457 s
   * - Final DEF
     - equal to release 3.0's (sha256 95bddf60b23fa22e...)
     - the same
   * - ``runs/signoff.csv``
     - written again with the values of release 3.0
     - compared, 21 of 21 within their bands
   * - Setup at slow, hold at fast, 140 / 160 MHz
     - +1.087 / +0.194 ns, +0.075 ns
     - the same
   * - Power on the workload
     - 26.37 mW at 140 MHz, 30.14 mW at 160 MHz
     - the same
   * - Bench figures
     - 39,665 cycles, fit latency 18, fit cycles 2,642, shot cycles 3,326, 0 dropped
     - the same
   * - Coverage
     - lines 2,085 of 2,107 (98.956%), branches 1,084 of 1,102 (98.37%)
     - the same
   * - Mutants (default draw)
     - 29 of 30 in the whole design (96.7%), 18 of 20 in control logic (90%); survivors
       ``placed[55]``, the launch's ``INIT`` term and ``s02_raw``, as in release 3.0
     - the same

The further steps of ``make signoff`` in run 47: own checks 7 of 7 and their planted faults
6 of 6, the clock arrivals and integration figures with their planted faults, the
fit-solver gate fault still undecided as listed, the pin windows of both grades (0.233 ns
late, 0.154 ns early) and their bad case, the views of the three corners with their planted
faults, the abstract equal to release 1.2's and release 2.2's (outline, 491 pins in order,
529 pin shapes) with its planted faults, the crosstalk flags (none in the four stage logs)
and their planted flag, and the reset-tree trace, whose worst coupled share on sign-off's
extraction is release 3.0's (``reset1_tree_178``, 0.259, 311 mV). The GDS files of runs 46
and 47 and of release 3.0 rebuilt on this machine differ in their time stamps only: a
layout comparison in KLayout found them identical. The lines of both sign-offs are in
``runs/signoff_report.txt``.

Not run
-------

- The two-lane build is neither laid out nor signed off, and the mutants check cannot
  build it, so no mutant was drawn in the guard. The guard was judged by the twelve
  testbench runs with two lanes, the two assertions and the search above.
- Mutant draws with other seeds were not made again. The rows of the testbench README's
  mutant table that name lines of the packer and the FIFO were renumbered to the lines
  that the guard moved.
