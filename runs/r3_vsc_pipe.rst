========================================
Run R3: vsc_pipe with the current RTL
========================================

The partition was taken again through detailed placement, with the same
floorplan and scripts as run P2, after ``FETCH_DEPTH`` was set to 8, the
polygon queue deepened to 12 and the cache's part-select rewritten (RTL of
commit aa8a6dc). Four threads, both corners, flow estimates with ideal
clocks::

    vsc_pipe synthesis: 42,337 cells
    Design area 1334080 um^2 53% utilization.
    worst slack max 0.07 / tns max 0.00 / worst slack min -0.60
    unmatched constraint names 0, unconstrained endpoints 0
    check_floorplan: FAIL longest chain has 1756 registers, at most 1200

The table compares it with run P2.

======================  ===================  ===================
Figure                  P2                   R3
======================  ===================  ===================
synthesized cells       41,715               42,337
utilization             52.9%                53%
setup WNS (ns)          +0.11                +0.07
hold WNS, ideal (ns)    -0.57                -0.60
longest chain           1,729                1,756
======================  ===================  ===================

.. image:: r3_vsc_pipe_place.png

The chain length stays open and is listed in signoff/pending. Hold, the
clock tree and routing were not run.
