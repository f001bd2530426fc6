===============================================
Run 002: first placement of the synthesized RTL
===============================================

The flow was run through placement on the first netlist of the full RTL
(``build/synth/spr.v``: 44,148 cells, 4,457 flip-flops, 599,738 um2 of cells),
at flow commit 0ab4f66. The register port and settings RTL were in the working
tree and not yet committed. The outline came out at 1,843.68 x 1,152.90 um of
core (1.60:1) and 53.0% utilisation with scan flip-flops counted, and the logic
band between the macro rows is 770 um tall. All 4,457 flip-flops were swapped
and stitched into eight chains (seven of 630 or 631 on ``pclk``, one of 45 on
``cfg_clk``). ``make check-floorplan`` passes 16 of 16 checks and fails the
mirrored-macro copy as it should.

1. Timing at placement
======================

Timing is at the slow corner with ideal clocks, placement parasitics, scan
flip-flops, clock gates and the 5% derates of ``constraints/spr_func.sdc``.
The worst setup slack by group is listed below.

========== ========== ========================================================
Group      Slack (ns) Worst path
========== ========== ========================================================
all         0.213     u_regport.access_address[5] to u_regport.read_data_held[2]
pclk        0.967     u_window.sharp_weight_row[57] to u_sharpen.row_sum_1[2][20]
sram_read   1.153     u_line0_red macro A_DOUT[6] to its read register
inputs      4.112     in_sof to u_stream.input_sof
outputs     3.535     u_output.out_data[11] to out_data[11]
decode      1.056     u_stream.period[1] to u_degamma.step_1[12]
filters     0.985     u_window.area_weight_row[29] to u_resample.row_sum_1[1][20]
blend       0.967     u_window.sharp_weight_row[57] to u_sharpen.row_sum_1[2][20]
encode      1.268     u_window.green_delay_4[10] to u_green_encode.step_1[10]
========== ========== ========================================================

The target for this phase was a worst setup slack no worse than -0.43 ns, and
every group meets timing. What limits the block is the register read path. The
held address from ``cfg_clk`` is decoded and selects one of about 1,300 setting
bits within the 8 ns bound of the crossing::

    Startpoint: u_regport.access_address[5]$_DFF_P_ (clocked by cfg_clk)
    Endpoint: u_regport.read_data_held[2]$_DFF_P_ (clocked by pclk)
         7.379   data arrival time
         8.000   max_delay
         0.213   slack (MET)

Sixteen cells deep, it will lose its margin once the clock tree and routed
wires are in. The RTL can register the held address in ``pclk`` when the
synchronised request arrives and take the read data a cycle later, which takes
the decode out of the crossing. On ``pclk`` the sharpening row sums bind,
fed from the window's weight registers.

2. Sign-off reading of the DEF
==============================

The first ``signoff run --early`` on the placed DEF stopped before any check.
The flow had read the kit's technology LEF, whose via rules are named
``viaTop1Array`` and ``viaTop2Array``, while sign-off reads the platform's,
which names them differently::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow now reads the platform's technology and cell LEFs, which also carry
the TopMetal1 pitch of 2.28 um that the tracks use. The figures are shown
before and after the change.

=================== ==================== ====================
signoff --early     Kit LEF              Platform LEF
=================== ==================== ====================
lock                pass                 pass
sdc                 not read             21 of 23 items
constrained         not read             pass, 19 items
exceptions          not read             pass, 3 items
=================== ==================== ====================

3. Open items
=============

The two ``sdc`` items that fail are the function-mode delays on ``scan_in``
and ``scan_out``, for which the limits give no port budget. Hold is not judged
here, because clocks are ideal until the tree is built (-0.552 ns). Global
placement ended at an overflow of 0.099, and detailed placement moved one cell
by 184.8 um. Routing, antennas and IR drop were not run, and the grid was only
checked for connection (``check_power_grid`` on ``VDD`` and ``VSS``).
