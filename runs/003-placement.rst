===============================================
Run 003: placement of the revised register port
===============================================

The register port was revised after run 002, so that the read data is taken
into ``read_data_held`` on a clock gated by ``access_valid``. The RTL of the
working tree at commit 271eb8b (register port and settings not yet committed)
was copied aside, synthesized (43,972 cells, 4,457 flip-flops) and placed with
the unchanged flow. The equivalence target of the Makefile, given the placed
netlist with ``EQUIV_SCAN=1``, proved it equal to that copy of the RTL with
``scan_en`` and ``scan_mode`` held at 0. This covers the flow's own netlist
edits: buffer removal, the swap to scan flip-flops, the stitching of the eight
chains with the tie cells of ``scan_out`` taken off, and the repair buffers.

An earlier attempt against the RTL of the working tree failed at ``reg_ack``,
because ``rtl/spr_regport.sv`` had changed after ``build/synth/spr.v`` was
written. Netlist and RTL must come from one copy.

The register read crossing is no longer the worst path. The results of both
runs are shown below (slow corner, ideal clocks, slack in ns).

========== ======= =======
Group      Run 002 Run 003
========== ======= =======
all         0.213   0.931
pclk        0.967   0.931
sram_read   1.153   1.137
decode      1.056   1.154
filters     0.985   1.053
blend       0.967   0.931
encode      1.268   1.105
inputs      4.112   3.974
outputs     3.535   3.504
========== ======= =======

The worst path now runs from ``u_window.green_window[14]`` into the gradient
detector of ``u_sharpen`` (``gradient_1[2]``). ``make check-floorplan`` passes 16
of 16 checks. Hold, routing and IR drop were not run.
