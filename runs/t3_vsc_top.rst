====================================
Run T3: vsc_top with the current RTL
====================================

The top was taken through detailed placement again on the floorplan of run
T2, after the fixes that run found (``test_mode`` held at 0 in the flow SDC,
boundary registers placed at the partition pin edges) and with the walker and
setup engine of commit 51305ad, whose worst unplaced paths are 7.35 and
7.01 ns. The partition views came from run R3. Four threads, global placement
without timing drive as in T2::

    vsc_top synthesis: 75,713 cells (u_setup 42,902, u_walk 20,632)
    place_checks.tcl: 0 unmatched names, 0 unconstrained endpoints
    worst slack max -10.91 / tns max -30737.67 / worst slack min 0.03
    Endpoint u_walk/mask_maximum[2][31]: from u_walk/scan_pipe[0], arrival 18.77 ns
    Endpoint u_regs.response_data[6]: from u_apb.request_address[2], slack -2.76 ns
    check_floorplan: OPEN longest chain has 5893 registers (listed in signoff/pending)

The table compares it with run T2.

======================  ===================  ===================
Figure                  T2                   T3
======================  ===================  ===================
synthesized cells       70,755               75,713
placed cell area (um2)  1,305,533            1,367,105
setup WNS (ns)          -19.85               -10.91
setup TNS (ns)          -43,926              -30,738
hold WNS, ideal (ns)    +0.09                +0.03
======================  ===================  ===================

The walker's worst path grew from 7.35 ns unplaced to 18.77 ns placed: its
cells are spread over an 812 um spine, because the top is over five times its
planned size, and the one-clock scan step then carries long wires. The path
from the APB bridge's held address to the register file's response (10.90 ns
arrival) has not been analysed yet. Both stay open, with the top's size.

.. image:: t3_vsc_top_place.png
