.. ===========================================================================
.. 023-release-check.rst: release bars on the final tree of release 1.3
.. ===========================================================================

==========================================================
Run 023: the release bars on the tree after release 1.3
==========================================================

After the release run 021 of commit 052ac5d, later commits changed documents
and records, added the separate equivalence-checker target ``make metal-equivalence``,
and put one row of the project's own into ``signoff/pending`` (the spare
check's free-spare reach, key ``spr-project:``). Run 023 checks that the
release bars still pass on that tree. It was made from a clean clone of
3894cb2 with::

    make signoff SIGNOFF_FLAGS="-j 8 --release"

Sign-off printed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 250 s
    PASS  drc          3 of 3 items passed, 810 s
          note: the kit's extra rules were not run: this is a release of over
          10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
          note: nets_rerouted = 30, with no bound
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS spr_metal: 31 passed; not applicable: rebuilt, levels, faults

The row of the project's own is not a sign-off item, and the release bars
took it without complaint. All 21 recorded figures matched run 020, and the
1.3 DEF (sha256 7c1a8a5d...), netlist, abstract and timing views equal those
of runs 020 and 021; the 1.2 DEF is that of run 018. The project checks ended
with ``18 passed, 1 failed``, the spare check failing the same five items as
in runs 020 and 021, and the command exited with 2 after 44 minutes.
