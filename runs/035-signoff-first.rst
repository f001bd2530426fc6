.. ===========================================================================
.. 035-signoff-first.rst: first clean-clone sign-off of release 3.0
.. ===========================================================================

=========================================================
Run 035: first clean-clone sign-off of release 3.0
=========================================================

Run 035 was made from a clean clone of 2b62837, with ``build/`` an empty
folder, by ``make signoff SIGNOFF_FLAGS="-j 8 --record"``. It took 36
minutes. Sign-off passed and one project check failed, so its recorded
figures were not kept and the run was made again as run 036 after the fix.

1 Sign-off
==========

Sign-off printed SIGNOFF PASS with 28 checks passed, every goal met (die area
1,617,294 um2, power 65.191 mW against at most 65.905 mW) and DRC with the
kit's main and extra rules clean (930 s)::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spr_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not applicable because the clone had no lock folder beside it;
``signoff lock`` passes in the working tree.

2 Project checks
================

Twenty of the 21 project checks passed, the five earlier DEFs rebuilt byte
for byte among them. The hand-off check failed on one item::

    netlist spr.spef     960 drivers without parasitics, 64 of them on a net
                         (first spare_00_tiehi0/L_HI), 0 partly without   FAIL

With the spare flip-flops unclocked (run 034), the tie-high cell of each
island had no reset left to hold, but the spare stage still gave it a net.
A net with a driver and no load gets no parasitics, and the check allows that
only for outputs that are on no net. The fix (commit 78a0d0c) leaves the
output of a tie cell with nothing to hold open, as release 1.2 did; the tie
cell stays in the island as a spare. The release layout changed only by
those 64 nets (new DEF sha256 e3e05cb6...), the trials were made again with
it (runs 030 to 033), and the hand-off check on the new views passed 138
items against a sign-off slack and clock run of the same layout.
