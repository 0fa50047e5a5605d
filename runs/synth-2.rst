Reorder depth 80 and the second RTL freeze
==========================================

1. Runs
-------

The RTL was synthesized at reorder depths 32, 64 and 80 after the metadata was
banked by the tag's low bit (synth-2, branch commit 887341d, the depth changed
in the size package for each run and only 80 kept). The committed offsets and
the open-line age bound followed, and then the free list of the line pool was
rebuilt as one flag a line (synth-3, commit e146221). Each run used the
synthesis script of the flow at the slow corner with four threads.

2. Results
----------

The figures are given below. Slack is the synthesis estimate of the placed
design at the 1066.65 ps clock.

========== ===== ======== ========= ========== ======= ==================================
Run        Depth Cells    Registers Area (um2) Slack   Change
========== ===== ======== ========= ========== ======= ==================================
synth-2    32    34,030   7,612     7,510.8    +2 ps   banked metadata
synth-2    64    34,944   7,750     7,620.7    +18 ps  banked metadata
synth-2    80    35,224   7,824     7,667.3    +2 ps   banked metadata
(interim)  80    37,986   8,700     8,116.6    +4 ps   committed offsets and age bound
synth-3    80    34,820   7,917     7,668.0    +2 ps   free list as flags
========== ===== ======== ========= ========== ======= ==================================

The reorder buffer alone, synthesized as its own module, took 1,097, 1,902 and
2,311 cells at the three depths, about 25 cells a tag. Depth 80 comes nearest
50,000 cells and is kept.

3. Floorplan utilization
------------------------

The outline is now fixed at 120.204 x 144.18 um. With the committed offsets the
floorplan stage stopped::

   floorplan.py: the switched logic needs 61.6% density, over the 60% allowed

and the cells after scan took 6,090.1 um2, 55.3% utilization, outside the
51 to 54% that the floorplan check allows. The commit queue holds 16 entries of
33 bits and the open lines, COMMITTED and the age counters add about 400 flops
more, about 450 um2 in all. The line pool's free list was a FIFO of 128 line
numbers in 896 flops with a 128-way read multiplexer. Kept as 128 flags with a
priority encoder that refills the head register, the pool fell from 1,091.9 to
613.0 um2, and the floorplan came to 5,584.5 um2 of cells after scan and 52.1%
utilization::

   outline     120.204 x 144.18 um, cells 5584.5 um2 after scan, macros 2715.3 um2, utilization 52.1%
   switched    logic at 54.3%: west 12.11 um, channel 13.99 um, east 46.244 um (54.4%)

All twelve bench runs passed at each step. The rtl check of sign-off then
passed on the placed netlist with no [[retimed]] entry (6 of 6 items).
