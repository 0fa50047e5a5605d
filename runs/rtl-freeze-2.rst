Second RTL freeze
=================

The RTL was frozen at commit 6796be4 after signoff-4 and is frozen again at
commit 9eca1e6. Every change between the two is listed below with its reason.
The bench runs of design.json passed after each change.

=========  =================================================  ============================================
Commit     Change                                             Reason
=========  =================================================  ============================================
e6da154    Reorder buffer of 80 tags, tags modulo 80, the     The plan held the depth at 64 on a wrong
           metadata of each tag whole in the macro that its   macro limit. Depth 80 comes nearest 50,000
           low bit selects, 7-bit emit_tag and cmp_tag        cells (runs synth-2)
887341d    Record registers loaded in every cycle, with the   Keeps the range-end adders at the completion
           ends of the two ranges added at the port           port off an enable multiplexer
8534bf9    Writer arrays and address registers declared       Synthesis names array bits by their declared
           from bit 0                                         range, so the rtl check could not pair them
                                                              and needed a [[retimed]] entry
32ac7ce    Open-line age bound of 64 credit cycles, aged      Second review, case 4, and change review
           lines ahead of the merge, none in a cycle in       CR-5 and CR-6: an open line waited without
           which their stream merges                          bound
ad2f1f9    COMMITTED register for each stream, moved by the   Second review, case 4, and change review
           credit return of a primitive's last request        CR-1 and CR-2: software could not tell when
                                                              data were in memory
4de437b    A WRITE_OFFSET write cancels the pending commits   A review of the specification's new rules
           of its stream instead of toggling an epoch bit     showed that a second write revived old
                                                              commits, which software cannot prevent
9eca1e6    Free list of the line pool as one flag a line      The committed offsets took the frozen outline
                                                              to 55.3% utilization at the floorplan, over
                                                              the 54% that its check allows. It is now 52.1%
=========  =================================================  ============================================

The cases of the second review that were already handled (rst_n while VDD_SO
is off, rst_axi_n alone near a clk_axi edge, one record covering several
primitives at an empty head) and the batched reservations of large waves,
which are a rule of the front end, changed no RTL.
