===============================================
Run T12 (trial): a repair round on the routed top
===============================================

T12 copied run T11's routed top to a trial folder and ran the partition's
routed-database repair stage (``eco_extract.tcl``, ``eco.tcl``, round 1)
on it, five threads on CPUs 0 to 4, with the partition's tree-stage views
as in T11. Its lines::

    eco.tcl: routed, setup -3.077 ns, hold -0.043 ns
    17 clock nets split (9 to 32 sinks behind one buffer; u_fetch, u_drain, u_setup, u_cmd)
    eco.tcl: 298 drivers isolated or made stronger
    repair_design: nothing repaired (EST-0027: no estimated parasitics on the changed nets)
    repair_timing: WNS -2.275 -> -0.364 ns, TNS (endpoints) -411.4 -> -1.5 ns, 519 resized, 210 pin swaps
    hold repair: -0.047 -> +0.050 ns, 222 buffers
    eco.tcl: 6941 nets to reroute

The incremental global route of the 6,941 nets then ran for about three
hours without a further line, and the run was stopped before it
finished. Nothing of T12 was signed off.

Findings kept:

- The repair reading the extracted routed nets can take the top close to
  its setup target by resizing alone (-0.364 ns at its own reading), so the
  misses of T11 are mostly drivers too weak for the wires they got.
- Rerouting thousands of nets of the top in one incremental step is not
  practical on this machine: the top's flow now repairs slew and
  capacitance 20% inside the limits and splits the tree's wide clock
  buffers right after the tree, so that fewer nets need a repair after
  routing (run T13).
