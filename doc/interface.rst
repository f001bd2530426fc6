.. ===========================================================================
.. interface.rst: ports, stream, processing and registers of spr
.. ===========================================================================

=====================================
Pisgah-SPR Interface Specification
=====================================

1 Overview
==========

The subpixel rendering engine ``spr`` takes a gamma-encoded RGB stream of two
pixels per ``pclk`` cycle and produces the subpixel codes of a diamond-PenTile
panel, two sites per cycle. Every output site carries its own green subpixel and
either a red or a blue one, in a checkerboard. Green is converted one to one.
Red and blue are resampled from a 3x3 neighbourhood in linear light, blended
with a sharpened value under the control of a green-gradient detector, and
clamped to the local green range at high-contrast edges. Output row y is
computed while input row y+1 arrives, and every pixel leaves exactly LP + 12
``pclk`` cycles after it was sampled, where LP is the line period.

Settings are written through a register port on its own clock ``cfg_clk`` and
take effect at the next start of frame.

2 Ports
=======

The ports are listed below. Inputs marked ``pclk`` or ``cfg_clk`` are sampled
on the rising edge of that clock, and outputs change only after it.

=================  =====  =====  =========  ====================================================
Port               Dir    Width  Clock      Function
=================  =====  =====  =========  ====================================================
``pclk``           in     1                 pixel clock, 115 MHz, or 140 MHz in release 2.0
``pclk_rst_n``     in     1                 asynchronous reset of the ``pclk`` domain, active low
``cfg_clk``        in     1                 register clock, 20 MHz, asynchronous to ``pclk``
``cfg_rst_n``      in     1                 asynchronous reset of the ``cfg_clk`` domain, active low
``in_valid``       in     1      pclk       a pixel pair is present
``in_sol``         in     1      pclk       first pair of a line (qualified by ``in_valid``)
``in_sof``         in     1      pclk       first pair of a frame (qualified by ``in_valid``)
``in_data``        in     48     pclk       two pixels, see 2.1
``out_valid``      out    1      pclk       an output pair is present
``out_sol``        out    1      pclk       first pair of an output row
``out_eol``        out    1      pclk       last pair of an output row
``out_sof``        out    1      pclk       first pair of an output frame
``out_data``       out    40     pclk       two sites, see 2.1
``reg_req``        in     1      cfg_clk    register request
``reg_write``      in     1      cfg_clk    1 for a write, 0 for a read
``reg_addr``       in     8      cfg_clk    register address
``reg_wdata``      in     16     cfg_clk    write data
``reg_ack``        out    1      cfg_clk    register acknowledge
``reg_rdata``      out    16     cfg_clk    read data
``scan_en``        in     1                 scan shift enable, 0 in functional operation
``scan_mode``      in     1                 scan test mode, 0 in functional operation
``scan_in``        in     8                 scan chain inputs
``scan_out``       out    8                 scan chain outputs
=================  =====  =====  =========  ====================================================

2.1 Data layout
---------------

Pixel pair p of a line holds columns 2p and 2p+1. The bit fields are given
below.

=========================  ======================================
Field                      Content
=========================  ======================================
``in_data[7:0]``           blue of column 2p
``in_data[15:8]``          green of column 2p
``in_data[23:16]``         red of column 2p
``in_data[31:24]``         blue of column 2p+1
``in_data[39:32]``         green of column 2p+1
``in_data[47:40]``         red of column 2p+1
``out_data[9:0]``          green of site 2p
``out_data[19:10]``        red or blue of site 2p
``out_data[29:20]``        green of site 2p+1
``out_data[39:30]``        red or blue of site 2p+1
=========================  ======================================

The site at column x of output row y carries red when (x + y + PHASE) is even
and blue when it is odd, where PHASE is the checkerboard phase setting. Both
sites of a pair therefore carry different colours.

While ``out_valid`` is low, ``out_sol``, ``out_eol`` and ``out_sof`` are low and
``out_data`` holds the value of the last output pair (0 from the assertion of
``pclk_rst_n`` on).

3 Pixel Stream
==============

3.1 Stream contract
-------------------

The input stream must keep the rules below. A frame is a sequence of lines
between one ``in_sof`` and the next.

- A frame starts with a valid pair that carries both ``in_sof`` and ``in_sol``.
- A line starts with a valid pair that carries ``in_sol``. The following pairs
  of the line come at a fixed cadence C, every cycle (C = 1, full rate) or
  every other cycle (C = 2, half rate), with ``in_valid`` low in between. The
  line ends when a pair does not come at the next cadence slot.
- Every line of a frame has the same number of pairs P (2 to 720, so the
  width W = 2P is 4 to 1,440 pixels), the same cadence C and the same line
  period LP, the number of cycles from one ``in_sol`` to the next.
- The horizontal blanking LP - C x P is at least 8 cycles, and LP is at most
  131,065 cycles.
- A frame has at least 2 lines and at most 4,095.
- The next ``in_sof`` comes at least 2 x LP + 12 cycles after the last
  ``in_sol`` of the previous frame, which is one line period plus K = 12 cycles
  after the end of the last row's line period.
- ``in_sol`` and ``in_sof`` are ignored while ``in_valid`` is low.

At full rate with W = 1,440 the shortest line period is 728 cycles, and a
2,560-line frame with the shortest vertical blanking takes
2,561 x 728 + 12 = 1,864,420 cycles, which is 61.7 frames per second at
115 MHz. 60 frames per second needs LP of at most 748 cycles. The 140 MHz
grade of release 2.0 serves a 3,120-line frame of the same width: 3,121 x
728 + 12 = 2,272,100 cycles, which is 61.6 frames per second at 140 MHz.

The minimum horizontal blanking follows from the line-buffer schedule. After the
last pair of a line, one cycle passes before the missing pair shows the end of
the line at full rate (two at half rate), one more writes a partial last word,
and the first word of the next line is then read two cycles ahead of its first
pair. Eight cycles leave three cycles of margin at half rate.

3.2 Contract errors
-------------------

A stream that breaks the contract sets a sticky bit in STATUS (section 5.4).
The block then abandons the frame and ignores the stream until the next valid
pair with ``in_sof``, where it starts a new frame without a reset. The errors
are listed below.

==============  ===========================================================================
Bit             Condition
==============  ===========================================================================
SOL_MISSING     a valid pair inside a frame that is neither at the next cadence slot of its
                line nor carries ``in_sol``, or a pair with ``in_sof`` but not ``in_sol``,
                which sets SOL_MISSING alone, also inside a frame
WIDTH           a line whose pair count differs from the first line of its frame, or is
                below 2 or above 720
CADENCE         a line whose second pair comes 1 or 2 cycles after its first, unlike the
                first line of its frame
PERIOD          an ``in_sol`` whose line period differs from the first one of its frame, a
                horizontal blanking below 8 cycles, or a valid pair without ``in_sof``
                from the edge LP cycles after the last ``in_sol``, where the last row's
                flush starts, to the next ``in_sof`` (a line that came late)
SOF_EARLY       an ``in_sof`` less than 2 x LP + 12 cycles after the previous ``in_sol``,
                inside a frame or during the flush of its last row
FRAME_SHORT     an ``in_sof`` that ends a frame of one line
==============  ===========================================================================

A line's cadence is the gap between its first two pairs. A line whose second
pair comes more than 2 cycles after its first has one pair and breaks WIDTH.
An ``in_sol`` that arrives before the line has ended, that is before a cadence
slot of the line has passed without a pair, sets PERIOD, and WIDTH as well
when the line has fewer pairs than the first line of its frame. In the first
line of a frame, one that follows a single pair sets WIDTH alone. Only the
first error of a frame is flagged, because the frame is abandoned at
once. Two errors found in the same cycle set both bits. An early ``in_sof``
starts the new frame at once, and the last row of the old frame is not output.
A one-line frame never flushes, and the ``in_sof`` that ends it starts the next
frame. The cycles since the last ``in_sol`` are counted up to 262,143 and held
there, so after lines longer than 131,065 cycles the next ``in_sof`` is always
flagged SOF_EARLY. A pair with ``in_sof`` but without ``in_sol`` opens no frame, and still
loads the active settings (section 5.2) and counts in LOAD_COUNT (section 5.3).

A frame of more than 4,095 lines sets FRAME_LONG, STATUS bit 6, which is new in
release 1.3. It is not a contract error, so the frame is not abandoned and a
later error of the same frame is still flagged. The bit is set at the edge after
the one that samples the empty cadence slot at the end of line 4,096, which is
C + 1 edges after the edge that samples the last pair of that line. An access
performed in the cycle that this edge starts reads the bit set, and one
performed in the cycle before reads it clear. Every later line of the frame
sets it again at the same point of that line. A line sets it only if it ends
without a contract error, so a frame of 4,095 lines, or one abandoned before
line 4,096 ends, leaves the bit clear. In releases 1.0 to 1.2 such a frame sets
no bit, and bit 6 reads 0.

The row count stops at 4,095, so the HEIGHT of a frame of more than 4,095 lines
is not specified, and nor are its output rows from 4,096 on. Rows 0 to 4,095
are output as in any frame. This holds for every release.

Output pairs that leave between the error and the twelfth cycle after the next
``in_sof`` are not specified. From then on the output follows the new frame.
Valid pairs without ``in_sof`` that arrive while no frame is open (after reset,
or after an error, before the next ``in_sof``) are ignored and set no bit.

3.3 Latency and output timing
-----------------------------

Output row y is produced while input row y+1 arrives. Input row 0 produces no
output. Output pair p of row y is launched by the rising edge exactly 12 cycles
after the edge that samples input pair p of row y+1, so every pixel has a
latency of LP + 12 cycles from its sampling edge to its launching edge. The
output pairs of a row have the cadence of the input.

The last row H-1 of a frame has no row below it. When no ``in_sol`` is sampled
LP cycles after the last one, the block replays that row's cadence and pair
count from the edge LP cycles after the last ``in_sol``, as if a row H had
arrived, and row H-1 leaves with the same latency. The output strobes mark the
pairs as follows: ``out_sol`` the first pair of each output row, ``out_eol``
the last, and ``out_sof`` the first pair of output row 0.

3.4 Line-buffer writes
----------------------

The line-buffer writes are not seen at the ports, but each one costs power, so
their schedule is given here. Word k of a line holds pairs 2k and 2k+1 of all
three channels. It is written into the buffer of the line once, when pair 2k+1
is stored, or at the end of the line for a last word that holds pair 2k alone.
The words of a complete line are therefore written exactly once each, in order
from word 0. A line that a contract error or an ``in_sof`` cuts short writes no
word beyond its last stored pair. Pairs outside a line, and the flush of the
last row, write nothing. Every write to a macro thus goes either to word 0 or
to the word after that macro's previous write.

4 Processing
============

All arithmetic below is on integers. floor is rounding toward minus infinity,
so floor((v + 2^(n-1)) / 2^n) rounds half up. clamp(v, a, b) is min(max(v, a), b).
The processing uses the active settings of the frame (section 5.2).

4.1 Gamma decode
----------------

Every 8-bit code c of each channel is decoded to a 12-bit linear value by one
piecewise-linear curve with SEGMENTS uniform segments. The block is built with
SEGMENTS = 8, the setting nearest the planned size, and the model and the
tables below also give the 16-segment variant. With F = 8 - log2(SEGMENTS), segment s = floor(c / 2^F) and
fraction f = c mod 2^F::

    lin(c) = clamp(D[s] + floor(((D[s+1] - D[s]) x f + 2^(F-1)) / 2^F), 0, 4095)

The knots D[0] to D[SEGMENTS-1] are 12-bit values and D[SEGMENTS], the value at
code 256, has 13 bits, so that code 255 can reach full scale.

4.2 Window and edges
--------------------

The site at column x of output row y sees the 3x3 neighbourhood of columns
x-1 to x+1 and rows y-1 to y+1 in linear light. Rows and columns outside the
image repeat the nearest one: row -1 is row 0, row H is row H-1, column -1 is
column 0 and column W is column W-1. Window position n = 3 x (row offset + 1)
+ (column offset + 1), so n = 0 is above left, n = 4 the site itself and n = 8
below right. V[n] are the linear values of the site's own colour (red or blue)
and G[n] the linear greens.

4.3 Area filter and sharpening kernel
-------------------------------------

Two weight sets of nine signed 7-bit weights in 1/32 steps (-64 to 63) serve
each filter, and output row y uses set y mod 2. With the area weights A[n]
and the sharpening weights S[n] of the set::

    area  = clamp(floor((sum over n of A[n] x V[n] + 16) / 32), 0, 4095)
    sharp = clamp(floor((sum over n of S[n] x V[n] + 16) / 32), 0, 4095)

4.4 Gradient, blend and fringe clamp
------------------------------------

The green gradient and the blend factor are::

    grad  = max(|G[5] - G[3]|, |G[7] - G[1]|)
    alpha = min(255, floor(max(grad - DETECT_THRESHOLD, 0) x DETECT_GAIN / 16))
    blend = area + floor(((sharp - area) x alpha + 128) / 256)

At a high-contrast edge, where grad > EDGE_THRESHOLD, the result is
clamp(blend, min of G[0..8], max of G[0..8]). Elsewhere it is blend.

4.5 Gamma encode
----------------

The red-or-blue result and the site's own green G[4] are each encoded from 12
bits to 10 by a piecewise-linear curve whose segments follow octaves of the
linear value, so that segments are narrow at the dark end. The segment bounds
B[0] to B[SEGMENTS] and the fraction width w of each segment are given below.

=======  =========  ==========  ====  =========  ==========  ====
Segment  16: start  16: width   w     8: start   8: width    w
=======  =========  ==========  ====  =========  ==========  ====
0        0          2           1     0          32          5
1        2          2           1     32         32          5
2        4          4           2     64         64          6
3        8          8           3     128        128         7
4        16         16          4     256        256         8
5        32         32          5     512        512         9
6        64         64          6     1024       1024        10
7        128        128         7     2048       2048        11
8        256        128         7
9        384        128         7
10       512        256         8
11       768        256         8
12       1024       512         9
13       1536       512         9
14       2048       1024        10
15       3072       1024        10
=======  =========  ==========  ====  =========  ==========  ====

For a linear value v in segment s, with fraction f = v - B[s]::

    code(v) = clamp(E[s] + floor(((E[s+1] - E[s]) x f + 2^(w-1)) / 2^w), 0, 1023)

The knots E[0] to E[SEGMENTS-1] are 10-bit values and E[SEGMENTS], the value at
4,096, has 11 bits.

4.6 Curve accuracy
------------------

With the reset knots, the curves follow the ideal 2.2 power law as stated
below. The figures come from the reference model over every input value.

.. begin of table generated by model/accuracy.py

The decode error is lin(c) - 4095 (c / 255)^2.2 and the encode error is
code(v) - 1023 (v / 4095)^(1 / 2.2). The grey ramp takes every code c through
both curves and compares the 10-bit result with round(1023 c / 255). The
worst error of each, and the first input at which it occurs, are listed
below. The table is generated by ``model/accuracy.py``.

=========  ========  =================  ==========  ===========  ========
Curve      SEGMENTS  Inputs             Unit        Worst error  At
=========  ========  =================  ==========  ===========  ========
decode     16        codes 0 to 255     12-bit LSB  +5.9         code 232
encode     16        linear 0 to 4,095  10-bit LSB  -7.3         linear 1
grey ramp  16        codes 0 to 255     10-bit LSB  +20          code 3
grey ramp  16        codes 16 to 255    10-bit LSB  +6           code 20
decode     8         codes 0 to 255     12-bit LSB  +21.3        code 240
encode     8         linear 0 to 4,095  10-bit LSB  -32.0        linear 8
grey ramp  8         codes 0 to 255     10-bit LSB  +18          code 22
grey ramp  8         codes 16 to 255    10-bit LSB  +18          code 22
=========  ========  =================  ==========  ===========  ========

Below code 16 the ramp error comes mostly from the 12-bit linear value.
Codes 1 to 5 lie below linear 1 on the ideal curve, so exact curves
rounded to a 12-bit linear value still miss code 4 by 16.

Full white (code 255) gives 1,023 at both settings. Codes 240 to 255 give
16 distinct levels at both settings (961 to 1,023 at SEGMENTS = 16).

.. end of table generated by model/accuracy.py

5 Registers
===========

5.1 Register port
-----------------

An access is a four-phase handshake on ``cfg_clk``. The master drives
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds
all four until ``reg_ack`` is high. The block raises ``reg_ack`` once the access
has been performed in the ``pclk`` domain, with ``reg_rdata`` valid for a read,
and holds ``reg_ack`` high until ``reg_req`` is low. The master then lowers
``reg_req``, and the block lowers ``reg_ack`` a few cycles later. The next
request may start only once ``reg_ack`` is low.

The register port needs ``pclk`` at 115 to 140 MHz and ``cfg_clk`` at 20 MHz.
The pixel path does not use ``cfg_clk``, which may stop between accesses.
``reg_ack`` rises within 8 ``cfg_clk`` cycles of the edge that first samples
``reg_req`` high, and falls within 8 cycles of the edge that first samples it
low. The bound also holds for the first request after ``cfg_rst_n``, counted
from edge 3 (section 6.1) at the earliest, and does not apply to a request
that waits for the end of a ``pclk_rst_n``.

``reg_rdata`` changes only at the edge at which ``reg_ack`` rises. For a read it
returns the register's value in the ``pclk`` cycle of the access. For a write it
returns the register's value before the write. It is 0 after ``cfg_rst_n``.
Writes to read-only registers and to unmapped addresses are acknowledged and
have no effect. Reads of unmapped addresses return 0.

5.2 Staged and active settings
------------------------------

Every setting has a staged copy, which writes update and reads return, and an
active copy, which the processing uses. At the edge after the one that samples a
valid pair with ``in_sof``, the active copy takes the whole staged copy, unless
HOLD is set in the cycle before that edge. A write performed in that same
cycle updates the staged copy only, and takes effect at the following
``in_sof``. Software that changes a set of knots or weights over several
writes sets HOLD first and clears it after the last write, so that a frame
uses either the old set or the new one.

5.3 Load count
--------------

The register LOAD_COUNT (address 0x07) counts the loads of the active settings
modulo 65,536, so that software can tell when a set written under HOLD has
become active. It is new in release 1.1. At release 1.0 the address was
unmapped and read as 0.

The edge after the one that samples a valid pair with ``in_sof`` is called the
load edge below, and the cycle before it the load cycle. At a load edge the
active copy takes the staged copy unless HOLD is set in the load cycle
(section 5.2), and the count rises by 1 at exactly the load edges at which it
does. A write of HOLD performed in the load cycle acts only after the load
edge, as any write in that cycle does. Software reads LOAD_COUNT while HOLD is
set, clears HOLD, and reads it again until the count differs. The new set is
active from then on.

The count in each case is given below.

=================================  ====================================================
Case                               LOAD_COUNT
=================================  ====================================================
``in_sof``, HOLD clear             Rises by 1 at the load edge. Pairs with ``in_sof``
                                   on consecutive cycles count once each.
HOLD set in the load cycle         Unchanged, and so are the active settings. Clearing
                                   HOLD loads nothing by itself. The staged copy is
                                   loaded and counted at the first load edge with
                                   HOLD clear in its load cycle.
``in_sof`` without ``in_sol``      Rises by 1 as for a frame start, although the pair
                                   opens no frame and is flagged SOL_MISSING.
``in_sof`` with ``in_valid`` low   Unchanged, because no pair is present.
contract error                     Unchanged by the error itself. An ``in_sof``
                                   flagged SOF_EARLY or FRAME_SHORT starts a frame and
                                   counts, and so does the ``in_sof`` that follows an
                                   abandoned frame.
``pclk_rst_n`` alone               0 from the assertion on. Pairs sampled at the first
                                   two edges after the release are ignored (section
                                   6.1) and not counted.
``cfg_rst_n`` alone                Unchanged. Loads are counted while ``cfg_rst_n`` is
                                   asserted, and the first access after the release
                                   reads the count.
read in the load cycle             Returns the count before the load. A read in the
                                   next cycle returns the count after it.
write to LOAD_COUNT                No effect. The write returns the count, as a read
                                   in the same cycle does (section 5.1).
load at a count of 65,535          The count wraps to 0. No bit records the wrap.
=================================  ====================================================

5.4 Register map
----------------

All registers are 16 bits wide, unused bits read 0, and signed fields are read
sign-extended. The map is given below. Reset values of the knots follow the
ideal 2.2 curve (section 5.5).

=========  ================  ====  ======  ===============================================
Address    Name              Type  Reset   Content
=========  ================  ====  ======  ===============================================
0x00       ID                RO    0x5350  block identifier, 0x5357 in ``spr_wide`` (section 8.3)
0x01       CONTROL           RW    0x0000  bit 0 HOLD, acts at once and is not staged
0x02       PHASE             RW    0x0000  bit 0 PHASE, the checkerboard phase (staged)
0x03       STATUS            W1C   0x0000  sticky contract errors: bit 0 SOL_MISSING,
                                           1 WIDTH, 2 CADENCE, 3 PERIOD, 4 SOF_EARLY,
                                           5 FRAME_SHORT. Bit 6 FRAME_LONG, a frame
                                           of more than 4,095 lines (section 3.2,
                                           new in release 1.3)
0x04       WIDTH             RO    0x0000  pixels W of the last line that ended at an
                                           empty cadence slot or at an ``in_sol``
                                           without ``in_sof``, also one that breaks
                                           WIDTH
0x05       PERIOD            RO    0x0000  line period LP in cycles at the last
                                           ``in_sol`` without ``in_sof`` of a frame
                                           before its flush, also one flagged PERIOD,
                                           saturating at 65,535
0x06       HEIGHT            RO    0x0000  lines H of the last complete frame
0x07       LOAD_COUNT        RO    0x0000  loads of the active settings, modulo 65,536
                                           (section 5.3, new in release 1.1)
0x08       DETECT_THRESHOLD  RW    64      bits 11:0 (staged)
0x09       DETECT_GAIN       RW    16      bits 7:0 (staged)
0x0A       EDGE_THRESHOLD    RW    1024    bits 11:0 (staged)
0x10-0x20  DECODE_KNOT[k]    RW    5.5     D[k] at 0x10 + k, bits 11:0, bits 12:0 for
                                           D[SEGMENTS] (staged)
0x30-0x40  ENCODE_KNOT[k]    RW    5.5     E[k] at 0x30 + k, bits 9:0, bits 10:0 for
                                           E[SEGMENTS] (staged)
0x50-0x58  AREA0[n]          RW    5.5     area weight A[n] of set 0, bits 6:0 signed
0x60-0x68  AREA1[n]          RW    5.5     area weight A[n] of set 1
0x70-0x78  SHARP0[n]         RW    5.5     sharpening weight S[n] of set 0
0x80-0x88  SHARP1[n]         RW    5.5     sharpening weight S[n] of set 1
=========  ================  ====  ======  ===============================================

With SEGMENTS = 8 only knots 0 to 8 exist, and 0x19 to 0x20 and 0x39 to 0x40
are unmapped. A write of 1 to a STATUS bit clears it. A contract error sets
its bit at the second edge after the edge that samples its cause. An access
performed in the cycle before that edge reads the bit clear, and a clear
performed in that cycle does not clear it. FRAME_LONG likewise stays set when
the write that clears it is performed in the cycle before its set edge
(section 3.2), and a write performed in the cycle that the set edge starts
clears it. WIDTH and PERIOD are updated at each line (the gap between frames
is not a line period), HEIGHT when the flush of a frame's last row starts, or
at that edge when it samples a pair with neither ``in_sol`` nor ``in_sof``.
WIDTH, PERIOD and HEIGHT change at the edge after the one that samples the
line end, the ``in_sol`` or the start of the flush, so a read returns one
consistent value.

5.5 Reset values of knots and weights
-------------------------------------

The decode knots are D[k] = round(4095 x (k x 2^F / 255)^2.2) and the encode
knots E[k] = round(1023 x (B[k] / 4095)^(1 / 2.2)), rounded half up, as listed
below.

==========  =========================================================================
Knots       Reset values, k = 0 upwards
==========  =========================================================================
D, 16       0 9 43 104 196 320 477 670 899 1165 1469 1811 2193 2616 3079 3584 4130
D, 8        0 43 196 477 899 1469 2193 3079 4130
E, 16       0 32 44 60 82 113 155 212 290 349 398 478 545 655 747 898 1023
E, 8        0 113 155 212 290 398 545 747 1023
==========  =========================================================================

The weights reset to the sets below, in window order n = 0 to 8. Each sums to
32, so a flat field passes unchanged.

=======  ===============================
Set      Weights
=======  ===============================
AREA0    1 4 1 4 12 4 1 4 1
AREA1    0 4 0 6 12 6 0 4 0
SHARP0   0 -4 0 -4 48 -4 0 -4 0
SHARP1   0 -4 0 -4 48 -4 0 -4 0
=======  ===============================

6 Clocks and Resets
===================

6.1 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchroniser in its own domain. Counting the first rising edge of the clock
after the reset input rises as edge 1, the domain leaves reset after edge 2, and
the first transfer accepted is the one sampled at edge 3. A pair or a request
sampled at edges 1 and 2 is ignored. With ``scan_mode`` at 1 the synchroniser
is bypassed, and the transfer sampled at edge 1 is accepted.

The effect of each reset alone is given below.

===============  ===================================================================
Reset            Effect
===============  ===================================================================
``pclk_rst_n``   Resets the pixel path, the staged and active settings, HOLD,
                 STATUS, the measurements and LOAD_COUNT to their reset values. The
                 open frame is lost and the block waits for the next ``in_sof``.
                 ``out_valid`` is low from the assertion on. A register access is
                 not performed while the reset is asserted. A request that is
                 waiting is performed in the cycle that edge 17 starts. An access
                 whose ``reg_req`` is still high when ``pclk_rst_n`` is asserted,
                 acknowledged or not, may be performed again after the release.
                 The delay keeps a repeated read from changing the read data while
                 ``cfg_clk`` loads it. ``reg_ack`` never rises for an access that
                 the reset interrupted without performing it.
``cfg_rst_n``    Resets the register port: ``reg_ack`` and ``reg_rdata`` go to 0.
                 Settings, status, LOAD_COUNT and the pixel path are unchanged. An
                 access in progress is either performed once, whole, or not at all.
                 After the release, the port accepts a request at edge 3 or later,
                 and only once the acknowledge of an interrupted access has returned
                 low in the ``pclk`` domain.
===============  ===================================================================

6.2 Held words
--------------

The address, data and write flag of a request are held in the ``cfg_clk``
domain in registers without reset, which change only while no access is in
progress. The read data is held in the ``pclk`` domain likewise. A reset of
either domain in the middle of an access therefore never changes the address,
data or read data that the other domain is using.

7 Power Modes
=============

The block has no power modes of its own. When no valid pair arrives, every
pipeline stage's clock is gated off within 13 cycles, and only the input
qualifiers, the valid pipeline, the counters, the synchronisers and the register
port keep running.

8 Wide-Line Derivative
======================

The derivative ``spr_wide`` is the block of release 1.3 for source lines of up
to 2,560 pixels, as a 2,560 x 1,600 panel needs. It is a cell of its own with
the top module ``spr_wide``, its ``pclk`` runs at 130 MHz, and its two line
buffers are built from 1024x32 macros. Sections 1 to 7 apply to it except
where this section differs. The ports and data layout, the stream contract
other than the pair count, the contract errors, the latency of LP + 12, the
frame gap of 2 x LP + 12, the register map, the settings, LOAD_COUNT,
FRAME_LONG, the resets and the clock gating are those of release 1.3.

8.1 Differences
---------------

The items in which ``spr_wide`` differs from ``spr`` are listed below.

============================  =====================  =====================
Item                          ``spr``                ``spr_wide``
============================  =====================  =====================
Top module and cell name      ``spr``                ``spr_wide``
``pclk``                      115 or 140 MHz         130 MHz
Pairs P per line              2 to 720               2 to 1,280
Width W per line              4 to 1,440 pixels      4 to 2,560 pixels
WIDTH error                   P above 720            P above 1,280
Line-buffer macro             512x32                 1024x32
Words written per line        up to 360 of 512       up to 640 of 1,024
Line-buffer address           9 bits                 10 bits
ID register                   0x5350                 0x5357
WIDTH register                bits 10:0              bits 11:0
============================  =====================  =====================

8.2 Line period and frame rate
------------------------------

The line buffers keep the schedule of section 3.1 at every width. While a line
arrives, word k of the two stored lines is read at its pair 2k - 2, and word 0
in the blanking before it, so the read address runs one word ahead of the
input column. The last even pair of a line reads the word after the line,
whose data is never used. At P = 1,280 the line takes words 0 to 639, and the
highest address read is 640. None of the steps between the last pair of a line and the first
read of the next one depends on the width, so the minimum horizontal blanking
stays 8 cycles and the shortest line period for W pixels at cadence C is::

    LP_min = C x W / 2 + 8

The shortest line periods are given below for the widest lines of each part.

=========  =======  ==========
W          C        LP_min
=========  =======  ==========
1,440      1        728
1,440      2        1,448
2,560      1        1,288
2,560      2        2,568
=========  =======  ==========

A 2,560 x 1,600 frame at full rate with the shortest horizontal and vertical
blanking takes 1,601 x 1,288 + 12 = 2,062,100 cycles, which is 63.0 frames per
second at 130 MHz. 60 frames per second needs LP of at most 1,353 cycles, a
horizontal blanking of at most 73 cycles at full rate.

8.3 Registers
-------------

ID reads 0x5357 in ``spr_wide``, so that software can tell the two parts
apart, and 0x5350 in ``spr`` of every release. WIDTH holds W of up to 2,560 in
bits 11:0, and bits 15:12 read 0. PERIOD keeps 16 bits, saturating at 65,535,
and HEIGHT keeps bits 11:0. A line of 1,280 pairs is measured as 2,560 and
sets no bit. A line of 1,281 pairs breaks the contract and sets WIDTH in
STATUS (section 3.2).

8.4 Line buffers
----------------

Each line buffer is three ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` macros, one
per channel, with word k of a line at address k. The write schedule of section
3.4 holds at every width, so every write to a macro goes to word 0 or to the
word after that macro's previous write, up to word 639. Addresses 640 to 1,023
are never written. As in ``spr``, the macros' read data is registered at
their pins, ``A_DLY`` is tied to 1, every bit is written (``A_BM`` all ones),
and the BIST inputs are tied inactive.
