===============================================
Run T10: vsc_top placed with the edge-row fix
===============================================

Run T10 takes the top through synthesis, floorplan and placement with one
RTL change after run T8, on the flow of that run, to judge the change at
placement. It ran in a build folder of its own (``FLOW_BUILD=build/flow_t10``)
on three threads, with the partition's views after its clock tree (run R6,
the folder form of ``PIPE_VIEWS_FROM``), while run T9 routed the T8
database in the canonical folder.

1 Diagnosis (run T8)
====================

T8's placement ended at a worst setup slack of -0.839 ns, 4 endpoints
below 0, worst ``u_setup/edge_row_held[29]``. The register took the sum of
the texture-origin corner and the multiplier's product. Its adder sat beside
the multiplier, and the register beside the six next-brick rows that it
feeds, about 900 um further up the spine; the wire from the adder's last
``sg13g2_xor2_1`` added 1.8 ns (``runs/t8_vsc_top.rst``).

2 Fix
=====

``rtl/top/vsc_setup.sv`` now registers the corner and the product apart
(``edge_corner_held``, ``edge_product_held``) and sums them after the
register, in front of the six rows. The rows take the same sum in the same
clock as before, so the cycle behaviour is unchanged: the top's bench passed
16 of 16 runs on the new RTL, with the workload at 12,097 clocks and 1.184
samples per clock as before. The fix adds 32 registers.

3 Result
========

The tool's lines (``3_5_place_dp.log`` and a report on ``3_place.odb`` with
placement parasitics, slow corner)::

    worst slack max -8.285                      (before the placement repair)
    repair_timing ... final WNS +0.004, 175 buffers inserted, 444 resized
    worst slack max -0.164                      (after legalization)
    tns max -1.160
    violating endpoints (setup, placement parasitics): 22
    u_setup/stage_c_y0[3]$_DFFE_PP_/D   -0.16   (a nand2b_1 driving 0.197 pF)
    u_setup/held_x0[3]$_DFFE_PP_/D      -0.16

========================  ===========  ===========
Figure                    T8           T10
========================  ===========  ===========
placed setup WNS (ns)     -0.839       -0.164
placed setup TNS (ns)     -4.2         -1.16
endpoints below 0         4            22
endpoints below -0.43     4            0
top logic cells           49,019       48,732
========================  ===========  ===========

The logic cells are those of ``synth_stat.txt`` without buffers, ties and
the four partitions (58,245 cells, 9,509 ABC buffers and ties). The
worst remaining endpoints are slope registers of the setup engine, behind a
small gate driving a long net that the legalizer moved after the repair.

The placed top meets the bar of -0.43 ns. It is pictured in
``t10_vsc_top_place.png``. T10 went no further than placement; the routed
top of this session (run T9) still has the RTL of T8.
