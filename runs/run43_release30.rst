Runs 43 and 44: release 3.0
===========================

Release 3.0 takes ECO 2 into the RTL and lays the block out afresh at both grades with the
reset trees of run 42. Run 43 is ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean
clone of a28c421 beside the project's folder, and run 44 is ``make -k signoff
SIGNOFF_FLAGS=--release`` from a clean clone of 4be7422, the release commit, which carries
run 43's ``runs/signoff.csv``. Between the two commits only documents, records, the unit
bench of the front end, CI and the report steps at the end of ``make signoff`` changed.

Sources
-------

``rtl/``, the specification, the interface note and the model equal release 2.3's ECO 2
copies (c7e8c6c with its ECO 2 patches applied) byte for byte. The testbench, its package,
the model tests, the back-end unit bench, the vector generator and the testbench README took
ECO 2's testbench patch, and the ``flat`` set is in ``tests/cases``. The top-level
testbench differs from release 2.3's by that patch and the case folder alone: the patch
set ``CASES_DIR`` to the patched copy's folder, and the head keeps ``tests/cases/``.
``git diff c7e8c6c 4be7422 -- tb/`` gives::

    diff --git a/tb/fwc_tb_pkg.sv b/tb/fwc_tb_pkg.sv
    index 84f0582..2801b6a 100644
    --- a/tb/fwc_tb_pkg.sv
    +++ b/tb/fwc_tb_pkg.sv
    @@ -23,7 +23,7 @@ package fwc_tb_pkg;
       localparam logic [11:0] ADDR_MAX_FIT_CYCLES   = 12'h04C;
       localparam logic [11:0] ADDR_MAX_SHOT_CYCLES  = 12'h050;
     
    -  localparam logic [31:0] ID_VALUE = 32'h4657_4302;
    +  localparam logic [31:0] ID_VALUE = 32'h4657_4303;
       localparam logic [1:0]  RESP_OKAY   = 2'd0;
       localparam logic [1:0]  RESP_SLVERR = 2'd2;
     
    @@ -46,17 +46,18 @@ package fwc_tb_pkg;
     
       // VECTOR SETS
       localparam string CASES_DIR   = "tests/cases/";
    -  localparam int NUM_SETS       = 7;
    -  localparam int MIXED_SETS     = 5;   // sets the mixed run draws from
    +  localparam int NUM_SETS       = 8;
    +  localparam int MIXED_SETS     = 6;   // sets the mixed run draws from
       localparam int SET_WORKLOAD   = 0;
       localparam int SET_DEGENERATE = 1;
       localparam int SET_SEGMENTS   = 2;
       localparam int SET_CONFIG     = 3;
       localparam int SET_CLIPPED    = 4;
    -  localparam int SET_FITS       = 5;
    -  localparam int SET_HOLDS      = 6;
    -  localparam string SET_NAME [NUM_SETS] = '{"workload", "degenerate", "segments", "config", "clipped", "fits",
    -                                            "holds"};
    +  localparam int SET_FLAT       = 5;
    +  localparam int SET_FITS       = 6;
    +  localparam int SET_HOLDS      = 7;
    +  localparam string SET_NAME [NUM_SETS] = '{"workload", "degenerate", "segments", "config", "clipped", "flat",
    +                                            "fits", "holds"};
     
       localparam int MAX_SHOTS      = 48;
       localparam int BEATS_PER_SHOT = 256;
    diff --git a/tb/kampala_fwc_tb.sv b/tb/kampala_fwc_tb.sv
    index 4198603..d805705 100644
    --- a/tb/kampala_fwc_tb.sv
    +++ b/tb/kampala_fwc_tb.sv
    @@ -2050,13 +2050,8 @@ module kampala_fwc_tb;
       endtask
     
       // Every shot of a set in order, each with the configuration of its vector
    -  task automatic run_set(int set);
    -    max_cycles = 30000 + shot_count[set] * 4200;
    -    power_up();
    -    tready_mode     = READY_RANDOM;
    -    tready_percent  = 80;
    -    adc_gap_percent = 5;
    -    poll_on         = 1;
    +  task automatic play_set(int set);
    +    int delivered = shots_delivered;
         for (int k = 0; k < shot_count[set]; k++) begin
           wait_bank_free();
           configure(set, k);
    @@ -2064,12 +2059,22 @@ module kampala_fwc_tb;
         end
         wait_quiet();
         read_all_status();
    -    if (shots_delivered != shot_count[set])
    -      fail($sformatf("%0d of %0d %s shots arrived", shots_delivered, shot_count[set], SET_NAME[set]));
    +    if (shots_delivered - delivered != shot_count[set])
    +      fail($sformatf("%0d of %0d %s shots arrived", shots_delivered - delivered, shot_count[set], SET_NAME[set]));
    +  endtask
    +
    +  task automatic run_set(int set);
    +    max_cycles = 30000 + shot_count[set] * 4200;
    +    power_up();
    +    tready_mode     = READY_RANDOM;
    +    tready_percent  = 80;
    +    adc_gap_percent = 5;
    +    poll_on         = 1;
    +    play_set(set);
       endtask
     
       // The degenerate set, then the clipped set shot by shot, each after a counter clear, so that
    -  // SATURATION_SEEN shows whether that shot has a window at full scale
    +  // SATURATION_SEEN shows whether that shot has a window at full scale, then the flat set
       task automatic test_degenerate();
         int count = shot_count[SET_CLIPPED];
         int saturated = 0;
    @@ -2092,6 +2097,10 @@ module kampala_fwc_tb;
           fail($sformatf("%0d of %0d clipped shots arrived", shots_delivered - delivered, count));
         if (saturated == 0) fail("bench: no clipped shot has a window at full scale");
         $display("NOTE %0d of %0d clipped shots have a window at full scale", saturated, count);
    +
    +    // Flat noise heads
    +    max_cycles = cycle + 20000 + shot_count[SET_FLAT] * 4200;
    +    play_set(SET_FLAT);
       endtask
     
       task automatic test_config();

The front-end unit bench was not in ECO 2's patch, and its threshold model had no floor:
its built-in shots with a small MAD failed against the RTL in CI (4 of 20 runs), and its
model now floors the MAD as the specification does.

``make lockstep`` compares the head's RTL with release 2.2's (c7e8c6c's sources with the
ECO 2 patch, written to ``tests/lockstep/release22`` by ``make_release.py``), exactly and
with ``ID``, at every output port in every cycle, on all eight case sets with six seeds
each: 48 of 48 runs passed, and ``make lockstep-bad`` stopped all 48 on a port difference
(Lockstep against release 2.2). In CI on 1cc84c8 the lockstep passed 48 of 48 runs in 112 s and the
planted delay stopped all 48.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz
     - 160 MHz
   * - Sign-off verdict, run 43 / run 44
     - ``SIGNOFF PASS`` / ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` / ``SIGNOFF PASS``
   * - Setup at slow, hold at fast
     - +1.087 ns, +0.075 ns
     - +0.194 ns, +0.075 ns
   * - Power on the workload, typical
     - 26.37 mW (clock 7.03 mW)
     - 30.14 mW (clock 8.04 mW)
   * - Static drop
     - 0.15%
     - 0.17%
   * - ``cfg_clk`` pin window
     - 0.233 ns late, 0.154 ns early
     - the same
   * - Clock roots at slow and fast
     - 23 ps and 16 ps apart
     - the same
   * - Mean ``clk`` latency, flop spread at slow
     - 1.636 ns, 0.192 ns
     - the same
   * - Cells synthesized, placed; utilization
     - 44,176, 53,441; 53.90%
     - the same
   * - Global routing, DRC
     - 10 tracks over on 10 edges, 0 router violations, 0 DRC markers
     - the same
   * - Fit latency, fit cycles of a six-window shot, dropped shots
     - 18 cycles, 2,642, 0 on the RTL (bench) and on the final netlist (gate-level workload
       run from three random starts and all ones)
     - the same
   * - Coverage, mutants
     - 98.96% (2,085 of 2,107) and 98.37%, 96.7% and 90%
     - not run at this level

Every step of ``make signoff`` passed in run 43 (44 minutes): the own checks (scan shift
of 8 chains, unknowns after reset, TopMetal2, 98 of 98 through-bus bits, 127 clock gates
over 88.9% of the flops, no clock-path slew limit) and their six planted faults, the
clock arrivals and integration figures with their planted faults, the fit-solver gate
fault still undecided as listed, the NAND fault found, the pin windows of both grades and
their bad case, the skew paths, the views with their eight planted faults, the abstract
equal to release 1.2's and release 2.2's (outline, 491 pins in order, 529 pin shapes) with
its three planted faults, the cell classes and the power breakdown. The crosstalk flags,
their planted flag and the reset-tree trace were run on run 43's build afterwards, since
they joined ``make signoff`` after a28c421 (Run 42).

Run 44
------

Run 44 ended with exit 0 after 30 minutes, both levels side by side. Each level passed its
30 checks, the record check among them (21 of 21 figures within their bands of run 43's
``runs/signoff.csv``), and every further step of ``make signoff`` passed as in run 43:
own checks 7 of 7 and their faults 6 of 6, clock arrivals and integration figures with
their faults, the fit-solver gate fault undecided as listed, the NAND fault found, the pin
windows (0.233 and 0.154 ns at both grades) and their bad case, the views, both abstract
comparisons and their planted faults, the cell classes, the power breakdown, the crosstalk
flags (none in the four stage logs), their planted flag, and the reset-tree trace, whose
coupling and transition figures equal run 43's. Its final DEF equals run 43's byte for byte
(sha256 95bddf60b23fa22e44b234788bbdb374ec51b49b6050313e81de9ff54198c106). The lines of
both sign-offs are in ``runs/signoff_report.txt``.
