Runs 18 and 19: release 1.2
===========================

Release 1.2 is the base of run 16 and ECO 1 of run 17, rebuilt from clean clones placed
beside the project's folder, so the lock was compared.

- Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 6a23d9e.
  It took 58 minutes (3,504 s) on eight cores and ended in ``SIGNOFF PASS`` for both
  levels: 29 checks for the base and 30 for ECO 1, DRC with the kit's extra rules clean
  on both. It wrote ``signoff.csv``, with rows of its own for ``kampala_fwc_eco1``
  (commit 4290f26).
- Run 19 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
  4290f26, the release. It took 28 minutes (1,660 s) and exited 0::

      PASS  lock         3 of 3 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS kampala_fwc: 30 passed; not applicable: frozen, rebuilt, levels, faults
      own-checks: 7 passed, 0 failed
      own-checks-bad: 6 failed as they should, 0 did not
      pin_skew cfg_clk_late 0.150 cfg_clk_early 0.092
      check: views of slow pass
      PASS cell_classes: Final 53304 cells, 900851 um2 without fill, decap and SRAMs
      PASS  frozen       6 of 6 items passed, 149 s
      PASS  goals        10 of 10 items passed, 0 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS kampala_fwc_eco1: 31 passed; not applicable: rebuilt, levels, faults
      own-checks: 7 passed, 0 failed
      own-checks-bad: 6 failed as they should, 0 did not
      equivalence: EQUIVALENT (exit 0)
      equivalence: NOT-EQUIVALENT (exit 1)
      eco1-views: the LEF has the base's pins and obstructions; 0 antenna lines differ
      masks changed: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
      PASS mask_diff: the same kit cells in the same places; only routing layers differ
      eco1-checks-bad: the moved cell and the missing pin were found

  The two equivalence lines (shortened from the check's log) are the ECO's netlist against the patched RTL and the planted
  fault, which must be found unequal. The extra rules of the kit's DRC were left out, as
  for every release of over 10,000 cells, and density was not checked.

The final DEF of the base is run 16's byte for byte in both runs, and the ECO's final DEF
run 17's, so the figures of ``run16_spares.rst`` and ``run17_eco1.rst`` hold for the
release. Run 18's sign-off figures equal runs 16 and 17's in everything but the
simulator's run time. ``signoff_report.txt`` holds the verdict lines of run 19.

Run 19's ``make signoff`` also ran ``make eco1-checks-bad``, which run 18's commit did
not have yet. Both runs wrote the integration figures, the hand-off views of both levels,
the cell classes and the paths through the change. We compared run 19's integration
figures, mask comparison and paths through the change with those quoted in the records of
runs 16 and 17, and they are the same (the paths script then listed its register inputs in
an order of its own, which it now sorts by name).

CI (``.ci/run``) passed from a clean clone of commit 93fa1c1 with an empty HOME in 858 s,
``make eco1-test`` included (281 s in an earlier CI run of 144b266).
