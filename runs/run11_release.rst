Run 11: release 1.0
===================

Commit 4caea15 was cloned into an empty folder beside the project's own, and
``make signoff SIGNOFF_FLAGS=--release`` ran there with no build folder. The target built
the flow to GDS, ran the whole sign-off with the release bars, the own checks and their
planted faults, the integration figures, and the hand-off views with their checks and
planted faults. It took 16 minutes on eight cores and exited 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 711 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kampala_fwc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: 7 passed, 0 failed
    own-checks-bad: 6 failed as they should, 0 did not
    pin_skew cfg_clk_late 0.114 cfg_clk_early 0.146
    check: views of slow pass

``signoff/pending`` is empty, the lock passed and every figure lay within its band of
``runs/signoff.csv``. The RTL is that of commit 1b75d89.

With the release bars, sign-off ran the DRC decks without the kit's extra rules. Run 10
ran them on the same layout and found nothing: its DEF is the same file byte for byte,
and KLayout's layout comparison finds the two GDS files identical.

Exit criteria
-------------

The gate-level workload run of this sign-off on the final netlist
(``gatesim/final/run.test=workload.ones.log``) printed::

    FIGURE fit_latency 18
    FIGURE fit_cycles 2642
    FIGURE dropped_shots 0

The fit latency is within its 20 cycles, the worst six-window shot within its 2,900 fit
cycles, and no shot was dropped. The parameter copies and the valid registers of the fit
pipe are compared in ``cloning.rst`` on this RTL. ``make views`` wrote the GDS, the LEF,
the final netlist, the Liberty models and SPEF at the slow, typical and fast corners and
the SDC of both modes, and its checks passed at all three corners. ``make views-bad``
found its five planted faults.

Figures
-------

==================================  ==========  ==========
Sign-off figure                     Run 10      Run 11
==================================  ==========  ==========
Setup slack, func, slow (ns)        +0.440      +0.440
Setup slack, func, typical (ns)     +2.167      +2.167
Setup slack, func, fast (ns)        +2.598      +2.598
Setup slack, shift, slow (ns)       +29.32      +29.32
Hold slack, slow (ns)               +0.221      +0.221
Hold slack, typical (ns)            +0.122      +0.122
Hold slack, fast (ns)               +0.067      +0.067
Static drop, VDD, VSS               0.30%,      0.30%,
                                    0.17%       0.17%
Power on the workload (mW)          39.9        39.9
DRC markers                         0           0
LVS opens, shorts, port faults      0           0
Lines, branches covered             98.9%,      98.9%,
                                    98.0%       98.0%
Mutants killed, all and control     96.7%, 90%  96.7%, 90%
==================================  ==========  ==========

Both runs built the same layout from the same RTL and scripts, so every figure repeats.
Hold is the same in both modes at each corner. The die is 2062.56 by 1288.98 um
(1.6001:1) and the core 2030.88 by 1266.30 um. LVS compared 151,626 instances, 67,105
nets and 491 ports.

The integration figures, on sign-off's extraction with one corner a session, give the
flip-flops' clock latency and skew:

==========  ============================  ============================
Corner      ``clk`` (ns)                  ``cfg_clk`` (ns)
==========  ============================  ============================
slow        1.461 to 1.827, mean 1.622    1.602 to 1.656, mean 1.643
typical     0.927 to 1.160, mean 1.028    1.010 to 1.052, mean 1.042
fast        0.612 to 0.779, mean 0.686    0.681 to 0.710, mean 0.703
==========  ============================  ============================

The crossings allow ``cfg_clk`` to reach its pin up to 0.114 ns after or 0.146 ns before
the matching ``clk`` edge, set by hold at the fast corner. Leakage is 59.5, 13.3 and
30.3 uW at the slow, typical and fast corners.

Not checked
-----------

- The kit's extra DRC rules in this run (run 10 ran them on the same layout), metal
  density, and the inside of the SRAMs in DRC and LVS.
- The two-lane build in sign-off, whose stream run is a listed miss of the unit tests.
- 605 of 22,460 compare points of the rtl check rest on random simulation.
