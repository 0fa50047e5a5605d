Workload power and always-on leakage of release 1.1
===================================================

1. Runs
-------

No layout or sign-off was rerun for this record. It reads the sign-off runs of
release-1.1 (the clean clone at commit 7723936, runs/release-1.1.rst) at 937.5
and 1000 MHz: each report's power figures, the power check's table of instance
power at TT, the activity of the full-rate workload on every pin, and the
netlist that sign-off judged. The always-on leakage was computed at SS on the
ECO layouts of release 1.0 (run standby-1) and release 1.1 (run standby-2),
and on the layout of run leakage-1, one session each. Cells on VDD_AO are
found as the standby script finds them, by the supply net that the layout
connects to the cell's power pin, and their leakage sums to the standby
report's 32.49 and 53.68 uW.

Every table below was printed by tests/power/power_breakdown.py, through
`make power-breakdown` with POWER_LAYOUTS naming the three layouts and their
synthesized netlists. The three leakage sessions ran side by side.

2. Power check by group
-----------------------

Sign-off's power check gives the workload power by group at TT, in the
configurations of 937.5 MHz (antshrike_so) and 1000 MHz (antshrike_so_1000).
Each group holds its own leakage, which is also given alone.

================  ============  =================
Group (mW)        antshrike_so  antshrike_so_1000
================  ============  =================
Clock             3.779         4.030
Sequential        7.057         7.527
Combinational     5.124         5.464
Macro             18.804        20.063
Total             34.764        37.085
of which leakage  0.0325        0.0325
================  ============  =================

The macro group is the ten register files, whose views carry the
specification's power.
The clock group is the clock-tree cells alone (buffers and clock gates), whose
instance power adds up to it exactly. The clock pins of the registers are part
of the sequential group.

3. Clock power by module
------------------------

At an idle data input a flop's internal power is its clock-pin power, so each
flop's clock-pin power is taken as its clock-pin toggles times the internal
power per toggle of idle flops of the same cell, those whose data input and
output never toggle in the workload. The median of these is 0.605 fJ a toggle
for SDFHx1 RVT, or 1.135 uW at 937.5 MHz, and the least flop of a cell stands
in where none is idle. A flop's figure is capped at its own internal power.
Each clock-tree cell's power is shared out by count among the register and
register-file clock pins below it. The table gives both at 937.5 MHz, with the
flops' whole internal power beside them.

===================  =====  =======  =======  ========  ===========
Module               Flops  Pins mW  Tree mW  Clock mW  Internal mW
===================  =====  =======  =======  ========  ===========
u_core.u_writer      3859   1.813    1.531    3.344     2.360
u_core.u_pool        1040   1.180    0.544    1.723     1.184
u_ao.u_counters      641    0.719    0.352    1.071     0.725
u_core.u_rob         395    0.444    0.328    0.772     0.458
u_ao.u_stream_regs   764    0.499    0.257    0.756     0.499
u_core.u_packer      409    0.464    0.216    0.680     0.631
u_core.u_emit        559    0.319    0.232    0.551     0.526
u_core.u_staging     0      0.000    0.216    0.216     0.000
u_core.u_alloc       60     0.073    0.033    0.106     0.075
u_core.u_mbist       45     0.051    0.026    0.077     0.051
u_ao.u_axi           100    0.041    0.031    0.072     0.042
u_ao.u_power         15     0.017    0.010    0.027     0.017
u_ao                 2      0.002    0.001    0.003     0.002
u_ao.u_rst_sync      2      0.002    0.001    0.003     0.002
u_ao.u_rst_axi_sync  2      0.001    0.001    0.002     0.001
u_core               1      0.001    0.000    0.002     0.001
===================  =====  =======  =======  ========  ===========

The registers' clock pins draw 5.63 mW and the tree 3.78 mW, 9.41 mW of the
34.76 mW, or 27%. At 1000 MHz the clock group grows with the clock to
4.03 mW. The pins were not tabled at that grade.

4. Register banks
-----------------

A bank is one register of the RTL with its indices removed. The table ranks
the 30 banks with the most clock power at 937.5 MHz. Its columns are these:

- Clock: the root clock, and "gated" where the bank sits behind a clock gate
  of its own. The SO domain's gate, which has other gates below it, does not
  count as the bank's.
- Idle: flops whose output never changes in the workload.
- Changes: the output changes per cycle of the bank's clock, the mean over its
  flops. The enable is true at least this often.
- Enable: for a gated bank, the share of cycles with its gate open, read from
  its flops' clock-pin activity, and the number of gates. For a bank without
  a gate, the enable is traced where a flop's data input is one AND-OR cell
  whose only term through the flop's own output holds one other input. The
  share of cycles in which that input is low is the flop's load rate. The
  mean over the traced flops is given, then the number of distinct enable
  nets and of traced flops. Enables of other forms are not traced, and the
  column is empty for them.

==========================  ==================  =========  =====  =======  =======  ========  ===========  ====  =======  ======================
Bank                        Module              Clock      Flops  Pins mW  Tree mW  Clock mW  Internal mW  Idle  Changes  Enable
==========================  ==================  =========  =====  =======  =======  ========  ===========  ====  =======  ======================
link_next                   u_core.u_pool       clk        896    1.016    0.463    1.479     1.016        896   0.00%    load 0.00%, 128 of 808
open_data                   u_core.u_writer     clk gated  2048   0.581    0.645    1.226     0.934        768   7.03%    gate 25.0%, 36
request_data                u_core.u_writer     clk        512    0.581    0.317    0.898     0.693        0     24.97%
output_beat                 u_core.u_emit       clk gated  278    0.315    0.209    0.525     0.460        13    47.36%   gate 100.0%, 5
written                     u_ao.u_counters     clk        256    0.288    0.139    0.427     0.289        208   1.17%    load 2.91%, 12 of 242
needed                      u_ao.u_counters     clk        256    0.288    0.138    0.426     0.289        208   1.17%    load 3.17%, 12 of 237
write_data                  u_core.u_packer     clk        256    0.291    0.132    0.422     0.428        0     50.07%
free_flags                  u_core.u_pool       clk        128    0.145    0.072    0.217     0.148        106   1.56%    load 3.28%, 72 of 72
register files              u_core.u_staging    clk        0      0.000    0.216    0.216     0.000        0
write_offset                u_ao.u_counters     clk        120    0.134    0.070    0.204     0.135        76    1.67%    load 25.00%, 4 of 120
committed                   u_ao.u_stream_regs  clk        120    0.133    0.065    0.198     0.133        80    0.83%    load 12.50%, 4 of 120
open_end_offset             u_core.u_writer     clk        120    0.133    0.064    0.197     0.134        76    1.67%    load 25.00%, 4 of 116
head_select                 u_core.u_rob        clk gated  80     0.091    0.092    0.183     0.094        0     2.50%    gate 100.0%, 2
cfg_base                    u_ao.u_stream_regs  clk_axi    168    0.095    0.050    0.145     0.095        168   0.00%    load 0.00%, 4 of 8
has_data                    u_core.u_rob        clk        80     0.091    0.040    0.131     0.091        80    0.00%    load 1.25%, 50 of 50
complete                    u_core.u_rob        clk        80     0.090    0.041    0.130     0.090        0     2.50%    load 1.25%, 18 of 18
meta_valid                  u_core.u_rob        clk        80     0.088    0.041    0.129     0.088        0     2.50%    load 1.25%, 18 of 18
open_address                u_core.u_writer     clk gated  168    0.047    0.065    0.112     0.051        128   0.59%    gate 25.0%, 4
g_stream[*].written_shadow  u_ao.u_stream_regs  clk_axi    128    0.073    0.038    0.111     0.073        128   0.00%    load 0.00%, 4 of 121
g_stream[*].needed_shadow   u_ao.u_stream_regs  clk_axi    128    0.073    0.038    0.111     0.073        128   0.00%    load 0.00%, 4 of 126
cfg_read_offset             u_ao.u_stream_regs  clk_axi    120    0.068    0.036    0.104     0.068        120   0.00%
stg_waddr                   u_core.u_packer     clk        56     0.064    0.032    0.095     0.079        16    27.27%
merge_address               u_core.u_writer     clk gated  42     0.048    0.046    0.095     0.050        30    4.17%    gate 100.0%, 2
walk_address                u_core.u_writer     clk gated  42     0.047    0.040    0.087     0.049        30    4.17%    gate 100.0%, 2
cfg_size                    u_ao.u_stream_regs  clk_axi    100    0.057    0.030    0.087     0.057        100   0.00%
merge_base_line             u_core.u_writer     clk gated  42     0.048    0.038    0.085     0.050        40    3.57%    gate 100.0%, 1
walk_base_line              u_core.u_writer     clk gated  42     0.048    0.038    0.085     0.050        40    3.57%    gate 100.0%, 1
queue_end_offset            u_core.u_writer     clk gated  480    0.017    0.068    0.085     0.032        352   0.21%    gate 3.1%, 16
last_entry                  u_core.u_rob        clk gated  28     0.032    0.026    0.058     0.035        21    12.17%   gate 100.0%, 1
register files              u_core.u_rob        clk        0      0.000    0.054    0.054     0.000        0
142 other banks                                            1040   0.646    0.436    1.082     0.788        829
==========================  ==================  =========  =====  =======  =======  ========  ===========  ====  =======  ======================

The line link table (link_next, 896 flops in u_core.u_pool) leads with
1.48 mW, and its 128 per-line enables were never true in the workload, so a
gate in front of it saves nearly all of that. The free flags of the line pool
follow at 0.22 mW. Each traced flag has an enable of its own at 3.3%, and
the 72 traced flags alone load 2.4 times a cycle together. The reorder buffer's per-entry flags
(has_data, complete and meta_valid, 80 flops each, 0.13 mW each) load at
1.25% an entry, once every 80 cycles, which is once a cycle over the 80
entries. One gate over a whole flag bank would therefore stay open, and
only a gate over each group of entries gains. Per-stream writer state
(open_end_offset, 4 enables at 25%) and the always-on offsets and counters
(write_offset 25%, committed 12.5%, written and needed near 3% over 12
enables) load in a quarter of the cycles or less. The always-on configuration
registers and counter shadows on clk_axi (cfg_base, cfg_size, cfg_read_offset
and the shadows, 644 flops, 0.56 mW with their tree share) never changed. The staging data path
(request_data, write_data, output_beat) changes in a quarter to a half of the
cycles and is not a gating candidate. open_data already sits behind 36
inferred gates, open a quarter of the time on average, and its tree share of
0.65 mW is the largest left to it.

5. Always-on leakage at SS
--------------------------

The leakage of the always-on cells rose from 32.49 uW in release 1.0 to
53.68 uW in release 1.1, with 170 cells fewer. The first table gives it by
threshold voltage, the second by cell type, the largest twelve types, and the
third by where each cell came from. A cell of the synthesized netlist is
"kept" when its master is unchanged, "threshold changed" when only the
flavour differs and "resized" otherwise. Cells added in layout are told apart
by their names.

=========  =========  ======  =========  ======  =============  ==========
Threshold  1.0 cells  1.0 uW  1.1 cells  1.1 uW  1.1-rvt cells  1.1-rvt uW
=========  =========  ======  =========  ======  =============  ==========
SL         431        14.04   651        30.45   146            6.11
R          10297      13.44   9349       11.66   10355          13.20
L          388        5.02    946        11.56   445            5.13
Total      11116      32.49   10946      53.68   10946          24.44
=========  =========  ======  =========  ======  =============  ==========

===========  =========  ======  =========  ======  =============  ==========
Cell type    1.0 cells  1.0 uW  1.1 cells  1.1 uW  1.1-rvt cells  1.1-rvt uW
===========  =========  ======  =========  ======  =============  ==========
BUF          1071       5.71    884        19.23   884            5.82
INV          2207       4.92    2303       11.05   2303           2.50
SDFH         1513       6.95    1520       6.17    1520           5.93
OR2          122        2.02    225        4.98    225            1.10
AND2         938        3.37    931        3.04    931            1.78
AO332        698        1.01    947        1.79    947            1.25
AND3         118        1.77    77         0.78    77             0.65
HB1          1254       0.45    1245       1.68    1245           1.16
AO32         1305       1.38    1173       1.37    1173           1.16
OR3          80         0.92    65         1.19    65             1.16
NOR2         150        0.66    57         0.22    57             0.18
AO21         365        0.34    374        0.56    374            0.41
other types  1295       2.98    1145       1.62    1145           1.33
Total        11116      32.49   10946      53.68   10946          24.44
===========  =========  ======  =========  ======  =============  ==========

============================  =========  ======  =========  ======  =============  ==========
Origin                        1.0 cells  1.0 uW  1.1 cells  1.1 uW  1.1-rvt cells  1.1-rvt uW
============================  =========  ======  =========  ======  =============  ==========
setup repair buffers          819        2.75    829        18.93   829            3.90
synthesis, kept               5182       11.88   4881       6.47    5144           5.81
synthesis, threshold changed  370        3.30    629        10.27   366            2.77
synthesis, resized            2599       9.88    2668       9.12    2668           7.20
port buffers                  757        1.52    757        6.06    757            1.92
clock tree                    87         2.28    78         2.45    78             2.45
hold buffers                  1301       0.80    1104       0.39    1104           0.39
other added cells             1          0.09    0          0.00    0              0.00
Total                         11116      32.49   10946      53.68   10946          24.44
============================  =========  ======  =========  ======  =============  ==========

The rise comes from the setup repair of the layout, not from synthesis. The
repair buffers added 16.2 uW, almost all in 199 SLVT buffers (16.33 uW, 15
cells in release 1.0), and synthesized cells that the repair moved to LVT or
SLVT added 7.0 uW. The port buffers added 4.5 uW, 395 of them now LVT, nearly
all on the l2_req_data and l2_req_be outputs behind their clamps. The cells that synthesis
placed and the layout kept fell by 5.4 uW, because synthesis at 1000 MHz gave
the always-on block fewer SLVT cells (219 against 378). Release 1.1 closed at 1000 MHz with a setup
margin of 25 ps in every repair (run speed-2), and its worst paths are the
always-on counters and write offsets that the allocator feeds across the
domain boundary. A one-off trace, not committed, followed each LVT and SLVT
always-on cell of release 1.1 outside the clock tree forward to its first
register or port. Of the 39.6 uW that these cells leak, 23.7 uW lies in front
of u_ao.u_counters (written, needed and write_offset), and 6.4 uW in front of
the ``l2_`` outputs.
The third layout is that of run leakage-1, which put 1,006 of these cells
back to RVT.

6. Failing inputs
-----------------

The script was run twice on a bad copy of the 937.5 MHz sign-off folder. With
the instance table cut short, and with the clk_axi port taken out of the
activity, it stopped with::

   power-breakdown: FAIL, 47236 instances of the netlist have no power figures, _1178_ first
   power-breakdown: FAIL, no activity or power figure for 'clk_axi'

It also stops when the clock-tree cells' power differs from the report's clock
group by more than 10 uW, or when a clock reaches a pin that is neither a tree
cell nor a register or register-file clock.

7. Not checked
--------------

The activity is that of the locked bench's full-rate workload only. Enables
of any other form than one AND-OR term were not traced, so the enable of
request_data, write_data and the configuration registers is given by its
output changes alone. The split of a flop's internal power into clock pin and
data rests on idle flops of the same cell, and the share of a tree cell by
sink count ignores where in the tree a sink hangs. The power check's figures
rest on the typical register-file model, so the macro group is an estimate.
The leakage is that of SS at 100 C only, as in the standby report.
