r27: release 1.3's layout judged with the patched copy's extended runs
======================================================================

After release 1.3 (commit 9143a33, run r26), commit 53ed627 changed only the generator in ``eco/saturation.patch``: ``windows``, ``shots`` and ``reset_cfg`` of the patched copy end with a frame in which each bank loses counts in one zone, so that with ``forwarding``, ``masks`` and ``reset_core`` every zone's saturation flag is set in some run. They were written for mutant 32 of release 1.3's draw, which inverts the frame-open clear of zone 1's flag and survived r25 and r26, since no run made zone 1 lose a count. The first form, three runs of their own (commit ad74d59), failed sign-off's design check in CI (``bench/runs: 15 runs (at most 12)``) and was replaced.

Run
---

- The RTL of the patched copy is unchanged, so the layout is r26's. In the release run's clone, with the new patch copied in, ``make eco-copy`` wrote the new cases, and ``make sat NUM_CORES=6`` then ran no flow stage: synthesis reported nothing to do, and the final database's SHA-1 stayed r26's.
- ``signoff run signoff/narwhal_hst_sat.toml -j 8 --out build/signoff/r27`` on that output, from 18:30 to 19:10 UTC.
- CI (``.ci/run``) on a fresh clone of 53ed627 with an empty HOME passed all ten steps in 11.5 minutes (6 threads, beside the sign-off run).

Verdict
-------

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 34 s
           pass run/test=windows,cases=: BENCH PASS
           pass run/test=shots,cases=: BENCH PASS
           pass run/test=reset_cfg,cases=: BENCH PASS
   PASS  coverage     3 of 3 items passed, 279 s
           pass lines: 99.788 % (at least 90), 940 of 942 covered
           pass branches: 98.857 % (at least 90), 346 of 350 covered
   PASS  mutants      2 of 2 items passed, 1193 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2356 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... rtl_simulation_s=18.366 ... placed_cells=65984 cell_area_um2=1.0888e+06 power_mw=86.795
            setup_slack_ns=0.004913 hold_slack_ns=0.059797 ...
   SIGNOFF PASS narwhal_hst-sat: 31 passed; not applicable: lock, levels, faults

The draw is the same as r26's: mutant 32 is now caught by ``windows`` (``SATURATED`` read 0x1C where 0x1E is expected), and the survivors are mutants 11 and 17 (all) and 90 and 96 (control), release 1.2's four survivors, which the verification notes explain. The run time of the RTL bench rose from 9.3 to 18.4 s. Every layout figure equals r26's.

Not run
-------

- No new ``make signoff`` from a clean checkout: the layout is r26's, and release 1.3 stays commit 9143a33, whose bench lacked the three frames.
- The own checks were not run again, since nothing that they read changed.
- The extended runs were not run on release 1.2's RTL.
