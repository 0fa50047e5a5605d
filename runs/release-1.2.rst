Release 1.2 run
===============

1. Run
------

Release 1.2 is commit 01963c6. A clean clone of that commit, with an empty
build folder and an empty HOME, runs::

   make signoff SYNTH_THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release
   make handoff-check

A second clean clone of the same commit rebuilds the stages of ``make signoff``
up to the hand-off views with the default thread counts (four for synthesis and
layout), so that its synthesized netlist, routed and ECO layouts and views can
be compared with those of the eight-thread build.

The release cannot pass the release bar, since five items stand in
signoff/pending (the workload power goal, the standby leakage at both grades and
the always-on clock skews at both grades). The run gives the remaining figures
of the README's table.

2. Result
---------

Both runs started at 07:48 UTC. Their results had not come in when this record
was first written.
