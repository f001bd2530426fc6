.. ===========================================================================
.. 010-release.rst: release run of the signed-off layout
.. ===========================================================================

=============================================
Run 010: release run of the signed-off layout
=============================================

A release run compares its figures with the record of an earlier run, so it
followed run 009, whose figures stand in ``runs/signoff.csv``. It was made
from a clean clone of commit a034006 with
``make signoff SIGNOFF_FLAGS="-j 8 --release"``, which rebuilt the design from
synthesis to GDS and then ran the command with the release bars and every
project check. The verdict was::

    SIGNOFF PASS spr: 29 passed; not applicable: lock, frozen, rebuilt,
    levels, faults

The layout came out the same as in run 009, and each of the 21 recorded
figures matched the record (``PASS record 21 of 21 items passed``): setup
slack 1.2935 ns, hold slack 0.071733 ns, 40,639 synthesized cells, cell area
659,723 um2 and 44.817 mW. The project checks ended with ``6 passed, 0
failed``, with idle at 6.7% and half rate at 56.8% of full-load cell power.

At a release of over 10,000 cells the command leaves out the kit's extra DRC
rules, so DRC took 15 minutes here. Those rules ran in run 009 on the same
layout and found nothing. As in run 009, the lock was not applicable in the
clone, and density rules were not run.
