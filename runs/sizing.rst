Sizing: number of fit lanes
===========================

The full RTL was synthesized at the slow corner with one and with two fit lanes, using the
project's synthesis script and the functional constraints. The two-lane netlist came from
a copy of the RTL whose ``FIT_LANES`` default was set to 2. Cells include buffers and tie
cells, area includes the six SRAMs (469,761 um2).

================  ========  ====================  =======  ==============
``FIT_LANES``     Cells     Cells without buffers  Flops    Area (um2)
================  ========  ====================  =======  ==============
1                 45,209    44,310                6,942    1,195,151
2                 80,732    79,106                10,776   1,695,422
================  ========  ====================  =======  ==============

One lane comes nearest the planned 31,000 cells, so ``FIT_LANES`` stays at 1. One lane
fits a shot of six windows in 2,642 cycles against the bound of 2,900 (testbench run
``workload``), so the second lane is not needed for the 35 kHz rate. Its only gain would be
a shorter hold of each bank when the sink stalls, at 35,500 more cells.

Even with one lane the block is 46% over the planned size. The cause is the fit lane,
which synthesized alone to about 33,900 cells: about 19,900 in the sample pipe and 13,000
in the solver. The pipe holds fifteen 16 x 16 multipliers (five in the model and Jacobian
chain and the ten products that enter the accumulators at 32 bits) with their pipeline
registers and ten 38-bit accumulators, and the kit has no full-adder cell, so each
multiplier maps to about 1,000 to 1,300 gates. The products must stay at 32 bits, because
narrowing them loses weak echoes. Nothing was padded or cut to reach the planned size.
The outline in ``doc/floorplan.rst`` follows the real count.

Not run: layout of the two-lane netlist. The testbench passes with both values
(``LANES=2 tests/bench/run_bench.sh``, 12 of 12), and the workload run gives 1,326 fit cycles with two lanes.
