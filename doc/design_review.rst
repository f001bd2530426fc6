.. ===========================================================================
.. design_review.rst: review findings and the tests that cover them
.. ===========================================================================

==========================
Pisgah-SPR Design Review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, in three passes (ordinary operation, limits and mode
changes, budgets). A second reading of the plan later added cases R-1 and R-2.
Each finding below gives the failing case, its severity, the fix, and the
testbench run (``+test=NAME`` of ``tb/spr_tb.sv``) or flow run that covers it.
The status column says whether that test or run has been made on the current
design, and with what result.

1.1 First review
----------------

The findings of the first review are listed below.

=====  ========  ==================================================  =====================================================  ===========================================  ==========
ID     Severity  Failing case                                        Fix                                                    Test or run                                  Status
=====  ========  ==================================================  =====================================================  ===========================================  ==========
DR-1   high      Uniform encoder segments put linear 0 to 255 in     Encoder segments follow octaves of the linear value,   Model grey ramp against the ideal curve      open
                 one segment, so code 32 encodes to 49 instead of    with the upper octaves split (interface 4.5). The      (``tests/test_model.py``), ``+test=edges``
                 128 and dark greys miss by up to 80 codes.          accuracy of both curves is stated (interface 4.6).     (all 256 grey levels, RTL against model)
DR-2   high      A settings copy started by a freeze handshake at    All registers live in the ``pclk`` domain, and the     ``+test=settings`` (W = 4, minimum LP, new   open
                 ``in_sof`` lands 16 to 40 ``pclk`` cycles late,      copy is one ``pclk`` cycle after ``in_sof``. A          curve just before ``in_sof``, ``cfg_clk``
                 so rows 0 to 2 of a small frame use old settings,   ``cfg_rst_n`` alone leaves the settings unchanged.      stopped across it), ``+test=resets``
                 and a ``cfg_rst_n`` near the copy tears it.
DR-3   high      A curve written across ``in_sof`` takes effect in   HOLD bit: while it is set the active copy is not       ``+test=settings`` (``in_sof`` after the     open
                 part, so a frame can run on a non-monotonic curve   updated.                                               eighth knot write and inside a weight set,
                 or weights that no longer sum to 32.                                                                       with and without HOLD)
DR-4   medium    Measurements read through per-bit synchronisers     Measurements are read in the ``pclk`` domain and        ``+test=regport`` (polling across a rate     open
                 near a change of LP can return a value that was     returned as held read data, a qualified crossing.      change), sign-off ``crossings``
                 never measured.
DR-5   medium    A read schedule that needs the line's cadence at    Reads are issued from the registered input pair        ``+test=workload``, ``+test=half_rate``,     open
                 its first edge reads the wrong columns at one of    (even pair reads the next word, odd pair writes the    ``+test=widths`` (W = 4, 6, 1,440, cadence
                 the two cadences.                                   word), so the schedule needs no cadence. Word 0 is     change between frames at minimum vertical
                                                                     prefetched in the blanking. No read in row 0.          blanking)
DR-6   medium    At half rate the window selection, edge             A window register at cycle 5, so K = 12 and the        Timing report grouped on the filters' first  open
                 replication and colour select fall in the filter's  latency is LP + 12.                                    stage, ``+test=half_rate`` (first and last
                 first stage and cost about 1 ns.                                                                           pair of every line)
DR-7   medium    Code 255 never reaches the last knot, so white      The last decode knot is the value at code 256, with    ``+test=edges`` (flat white gives 1,023 on   open
                 encodes to 1,019.                                   13 bits, and the result saturates at 4,095.            every subpixel), model test of codes 240
                                                                                                                            to 255
DR-8   medium    A throughput figure of pixels per cycle cannot      Minimum blanking is specified (8 cycles horizontal,    ``+test=workload`` prints                    open
                 fail and does not show 60 Hz.                       2 x LP + 12 vertical), and the workload prints the     ``FIGURE pixels_per_cycle`` and
                                                                     frame rate of 1440x2560 at the blanking it ran.        ``FIGURE frame_hz``
DR-9   high      A count by unit gives 37,000 to 40,000 cells, not   Budget and outline raised, SEGMENTS chosen by trial    ``runs/synth-sizing.rst``, sign-off ``size``  open
                 34,000.                                             synthesis, planned size corrected if still off.
DR-10  medium    Metal5 straps run parallel to the Metal1 rails and  TopMetal1 straps reach the rails through stacked       ``signoff run --early`` on the placed DEF,   open
                 feed almost none of them.                           vias. Metal5 serves only the macro grid.               ``grid`` and ``ir`` on the routed layout
DR-11  medium    Three macros with 30 um gaps do not fit the row,    40 um channels, row span 1,330 um, clock pins over     ``scripts/check_floorplan.py`` in CI,        open
                 and the gaps inside two halos hold no buffer.       the channel nearest the centre, root buffer in the     clock tree report of the first full pass
                                                                     middle of the band.
DR-12  medium    Macro input hold of 0.70 to 0.85 ns at the slow     About 0.2 ns of hold buffering budgeted on each        Hold slack at the macros' input pins at      open
                 corner against an early macro clock.                macro input, hold margin in the flow.                  both corners, first full pass
DR-13  low       A pair in the first cycles after ``pclk_rst_n``     The first accepted cycle after each reset is           ``+test=resets`` (``in_sof`` and a register  open
                 rises meets a reset still held in the               specified (edge 3), and earlier transfers are          access in each of the first four cycles
                 synchroniser, and a frame is lost without notice.   ignored.                                               after each reset)
=====  ========  ==================================================  =====================================================  ===========================================  ==========

1.2 Second reading
------------------

The cases of the second reading are listed below.

=====  ========  ==================================================  =====================================================  ===========================================  ==========
ID     Severity  Failing case                                        Fix                                                    Test or run                                  Status
=====  ========  ==================================================  =====================================================  ===========================================  ==========
R-1    high      A reset of one domain in the middle of an access    Held address, data, write flag and read data are       ``+test=resets`` (each reset at several      open
                 clears the held address, data and write flag at     registers without reset, changed only while the        offsets across a write and a read)
                 different times, so another register is written,   handshake is idle. After ``cfg_rst_n`` no access
                 or clears the held read data, so zero is            starts until the old acknowledge reads low.
                 acknowledged as read data.
R-2    medium    The end of an access is not defined, so a master    Four-phase handshake specified (interface 5.1):        ``+test=regport`` (back-to-back writes)      open
                 that holds ``reg_req`` for back-to-back writes      request held until ``reg_ack``, ``reg_ack`` held
                 loses the second one.                               until ``reg_req`` is low.
=====  ========  ==================================================  =====================================================  ===========================================  ==========
