.. ===========================================================================
.. 027-release-140.rst: release run of release 2.0
.. ===========================================================================

=================================
Run 027: release run of 2.0
=================================

Run 027 applies the release bars to commit f964bc3 (release 2.0), which adds
the figures of run 026 to ``runs/signoff.csv``. It was made from a clean
clone, with ``build/`` an empty folder, by::

    make signoff SIGNOFF_FLAGS="-j 8 --release"

It took 38 minutes and exited with 0. Sign-off printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 344 s
    PASS  drc          3 of 3 items passed, 661 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS spr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure matched run 026: setup +0.332 ns, hold +0.069 ns,
61.616 Hz at 1440 x 3120 and 140 MHz, 65.90 mW, 41,588 synthesised cells.
The 2.0 DEF (sha256 3784dc64...), netlist, abstract, the nine Liberty views,
the SPEF and the stand-alone constraints are byte for byte those of run 026,
and the GDS differs only in its date stamps. The release bars leave out the
kit's extra DRC rules at this size; run 026 ran them on the same layout and
they passed.

The grade's project checks ended with ``17 passed, 0 failed``, with the
figures of run 026: eight chains shift, gating 94.9%, power 46.228 mW at full
load (half rate 57.8%, idle 9.0%), utilisation 53.6% at the floorplan and
57.1% final, LP + 12, IR drop 0.089%, 138 hand-off items, the spare check
with each of the 77 islands removed, the pin check with 162 of 162 pins
equal, 11 of 11 mutants of the FRAME_LONG logic, and the four 115 MHz DEFs
rebuilt byte for byte.
