Runs 21 and 22: release 2.0
===========================

Release 2.0 is the layout of run 20 (layout n), rebuilt from clean clones placed beside
the project's folder, so the lock was compared, and signed off at 160 MHz
(``kampala_fwc_160``) and at 140 MHz (``kampala_fwc``) on the one final database.

Run 21
------

Run 21 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 0137eeb. It
took 50 minutes (3,027 s) on eight cores. Both sign-offs passed and wrote their rows of
``signoff.csv`` (commit 1ef22ea)::

    SIGNOFF PASS kampala_fwc_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kampala_fwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: 7 passed, 0 failed
    own-checks-bad: 6 failed as they should, 0 did not
    pin_window 140 cfg_clk_late 0.180 cfg_clk_early 0.062 worst 0.000 (fast late clk cfg_clk hold) passed
    pin_window 160 cfg_clk_late 0.180 cfg_clk_early 0.062 worst 0.000 (fast late clk cfg_clk hold) passed
    pin-window-bad: 2 failed as they should, 0 did not
    FAIL model slow: the model written at grade 140 differs from the delivered one

The record run includes the kit's extra DRC rules, and both grades had 0 markers. The
final DEF is run 20's layout n byte for byte (sha256 771b7c4d...), so the figures of
``run20_grade160.rst`` hold for the release.

The hand-off views stopped ``make signoff`` there. The check that the slow timing model
written at 140 MHz equals the delivered one, written at 160 MHz, compared the two files
byte for byte, and the session that extracts again for the 140 MHz model had rounded one
table value the other way (0.48424 against 0.48425 of about 1.5 MB of tables). The check
now lets each number differ by 1% or 0.5 ps, as sign-off's own comparison of rebuilt views
does, and still fails on the planted value of ``make views-bad`` (commit 85bf064). With
that change the remaining steps (views, their planted faults, the comparison with release
1.2's abstract and its planted faults, and the cell classes) passed in the same clone in
3 minutes::

    check: model slow agrees at grade 140
    lef_compare: build/views/kampala_fwc.lef has the outline, the 491 pins in their order and the 529 pin shapes of the abstract of release 1.2 (make views at commit 4290f26)
    views-lef-compare-bad: the moved, swapped and relisted pins were found
    PASS cell_classes: Final 54472 cells, 918562 um2 without fill, decap and SRAMs

Run 21's commit did not yet run the equivalence check's listed miss (``make
equiv-bad-gate``).

Run 22
------

Run 22 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit edec80e,
the release. It took 31 minutes (1,885 s) and exited 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kampala_fwc_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kampala_fwc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own-checks: 7 passed, 0 failed
    own-checks-bad: 6 failed as they should, 0 did not
    equiv-bad-gate: listed miss, still undecided
    pin_window 140 cfg_clk_late 0.180 cfg_clk_early 0.062 worst 0.000 (fast late clk cfg_clk hold) passed
    pin_window 160 cfg_clk_late 0.180 cfg_clk_early 0.062 worst 0.000 (fast late clk cfg_clk hold) passed
    pin-window-bad: 2 failed as they should, 0 did not
    check: model slow agrees at grade 140
    views-lef-compare-bad: the moved, swapped and relisted pins were found
    PASS cell_classes: Final 54472 cells, 918562 um2 without fill, decap and SRAMs

The abstract again had the outline, the 491 pins in their order and the 529 pin shapes of
release 1.2, and the view checks, their planted faults, the integration figures, the
clock-arrival and integration bad cases and the paths at the ends of the clock spread
all passed. The equivalence check's listed miss ended undecided after 450 s, as listed.
The extra rules of the kit's DRC were left out, as for every release of over 10,000
cells, and density was not checked. The final DEF is run 20's layout n byte for byte
again, and the record check found every main figure of both grades within 2% of
``signoff.csv``. ``signoff_report.txt`` holds the verdict lines of run 22.
