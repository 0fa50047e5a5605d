make signoff at both grades, failing on a planted fault
=======================================================

1. Run
------

`make signoff` now ends with `make signoff-grades`, which runs `signoff run` on
signoff/antshrike_so.toml and then on signoff/antshrike_so_1000.toml, runs the
own checks, and only then fails if either run ended in FAIL or ERROR. That part
was run alone on the build of release 1.0's layout, in a scratch copy of commit
17385fe made with `git archive` and with build/ linked to the same build
folder. One fault was planted in the copy and not committed: the 1000 MHz
configuration's [vars] gave the 937.5 MHz period::

   core_period_ps = "1066.65"      (committed: "1000")

The sign-off runs were limited to the extraction and the constraint check, so
that the whole target took 49 min 49 s::

   make signoff-grades SIGNOFF_FLAGS="--only parasitics,sdc"

The design file rule wrote the copy's 1000 MHz design file again from the
faulty period (`--core-period-ns 1.06665`) before the first run.

2. Results
----------

The 937.5 MHz run ended PARTIAL with exit 0, which the target takes as no
failure. The 1000 MHz run failed on the clock periods::

   FAIL  sdc          28 of 30 items passed, 1423 s
         fail period/func: clk: 1.06665 ns (at most 1, [[timing.clock]] period_ns);
              clk_axi: 2.1333 ns (at most 2, [[timing.clock]] period_ns)
         fail period/so_off: clk: 1.06665 ns (at most 1, [[timing.clock]] period_ns);
              clk_axi: 2.1333 ns (at most 2, [[timing.clock]] period_ns)
   SIGNOFF FAIL antshrike_so_1000 (not signed off): 1 passed; failed: sdc; ...

The own checks then ran in full, the clock-tree and flat-timing checks once for
each grade with that grade's sign-off parasitics, and the target failed after
them::

   check-clock-tree: antshrike_so_1000 at 1066.65 ps, slow corner with
                     build/signoff/antshrike_so_1000/parasitics/SS.spef
   own checks: 9 passed, 0 failed
   signoff: FAIL antshrike_so_1000: exit 1
   make: *** [Makefile:260: signoff-grades] Error 1

The verdicts and what make made of them are given in the following table.

===========================  ===============  ====  ==============================
Run                          Verdict          Exit  Target
===========================  ===============  ====  ==============================
antshrike_so (937.5 MHz)     SIGNOFF PARTIAL  0     continues
antshrike_so_1000 (fault)    SIGNOFF FAIL     1     continues, failure noted
own checks                   9 of 9 passed    0     fails, naming the 1000 MHz run
===========================  ===============  ====  ==============================

Before this change the last `signoff run` line started with a dash, so make
ignored its exit status, and the target ended in success once the own checks
had passed, whatever the verdict. The own checks cannot see this fault, since
the clock-tree check takes the same faulty period from the configuration. Only
sign-off's constraint check holds the period to the locked limit.

3. Not run or open
------------------

The build stages of `make signoff` and the whole sign-off of either grade were
not run, and no ERROR or OPEN verdict was seen. The build folder predates the
flow change of commit 2eb7829, so check-floorplan rebuilt the floorplan,
pins, grid and placement stages in it at the 1000 MHz flow period before it
passed. The ECO layout that sign-off and the other own checks judged was not
rebuilt.
