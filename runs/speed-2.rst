The third RTL freeze at 1000 MHz, and the setup margin of repair
================================================================

1. Runs
-------

Both runs rebuilt synthesis and the layout at 1000 MHz with eight threads, took
sign-off's parasitics of the routed layout into the ECO as `make signoff` does,
and timed the ECO layout with `signoff run ... --only slack,electrical` at
1000 MHz and `--only slack` at 937.5 MHz.

speed-2a built the RTL of the third freeze (runs/rtl-freeze-3.rst) at commit
485316f with the released layout settings. speed-2b added a setup margin of
25 ps to the repair after the clock tree, after global routing and in the ECO
(commit 881f6ec).

2. Results
----------

The flow's own figures at each stage and sign-off's on the ECO layout are given
below, with speed-1 (released RTL, margin 0) for comparison.

==================================  ==========  ==========  ==========
Figure                              speed-1     speed-2a    speed-2b
==================================  ==========  ==========  ==========
Clock tree and repair, setup        +6.1 ps     +18.9 ps    +15.8 ps
Global route, before repair         -25.2 ps    -20.2 ps    +0.8 ps
Global route and repair             +3.4 ps     +12.9 ps    +25.1 ps
Finished, flow's extraction         +13.7 ps    +14.6 ps    +36.1 ps
ECO, sign-off at 1000 MHz, setup    +20.1 ps    +23.2 ps    +41.4 ps
ECO, sign-off at 937.5 MHz, setup   +86.7 ps    +89.9 ps    --
ECO, sign-off, hold                 +24.9 ps    +25.0 ps    +25.0 ps
ECO cells, cell area                47,108      47,081      47,226
                                    6,452.9     6,454.8     6,457.1 um2
==================================  ==========  ==========  ==========

The RTL of the third freeze gained 12.8 ps after the clock tree and 3.1 ps at
sign-off, since repair to a margin of zero stops once every path meets, and
the shorter paths mostly came out as smaller cells. A margin of 25 ps made
repair work on until every path had it, for 2.3 um2 of cells, and sign-off
then read +41.4 ps at 1000 MHz.

The worst paths of speed-2b at 1000 MHz, func, SS, are no longer those of the
released layout::

   u_ao.u_counters.needed  <- u_ao.u_counters.needed        +41.4 ps
   u_ao.u_counters.written <- u_ao.u_counters.written       +46.6 ps
   u_core.u_writer.merge_address <- u_ao.u_counters.write_offset   +52.2 ps
   u_core.u_writer.request_data  <- u_core.u_staging.g_macro       +54.2 ps

The completion inputs, the writer's walk and the offset loop, the classes of
speed-1, all have more than 50 ps. The clamp enable reaches the worst ``l2_``
output (l2_req_data[497] from iso_en_east) with +103.1 ps of slack inside its
420 ps.

3. Outcome
----------

The margin of speed-2b is kept for the release layout. Only slack and
electrical were judged on these layouts; the whole sign-off follows on the
layout of the release commit (runs/signoff-7.rst).
