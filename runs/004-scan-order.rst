=============================================
Run 004: global placement from stitched sites
=============================================

After run 003 the scan links were measured as the sum of the distances from
each flip-flop to the next one in its chain. Stitching left them at 82 mm, but
the timing-driven global placement that followed started again from nothing,
and the chains it was given had been ordered for other sites. The links came
out at 159 mm, about 7% of the wire of the whole block.

Global placement now starts from the sites of the stitching placement
(``-skip_initial_place``), and the chains are ordered in an even number of
columns about 30 um wide up and down each strip, so that every chain ends at
the south edge where its ports are. Both orders were run both ways on the
netlist of run 003, at the slow corner with ideal clocks. The first column
repeats run 003.

=============================== ======= ======= ======= =======
Order                           Bands   Columns Bands   Columns
Global placement                fresh   fresh   kept    kept
=============================== ======= ======= ======= =======
Scan links at stitching (mm)     81.6    86.1    81.6    86.1
Scan links when placed (mm)     159.3   168.9   111.4   107.5
Placed HPWL (m)                   2.36    2.35    2.21    2.21
Worst setup slack (ns)            0.931   0.209   0.867   0.925
=============================== ======= ======= ======= =======

Keeping the stitched sites saves a third of the scan wire and 6% of all wire.
The two orders end within 4% of each other, and the columns are kept because
they bring each chain back to its ports. A fresh placement moved the worst
slack by 0.7 ns between two orders of the same chains, so slack at this stage
differs by that much from run to run of any small change. ``make
check-floorplan`` passes 16 of 16 checks, and the flush of every chain on the
placed netlist shifts 64 bits unchanged. Routing was not run, so the effect on
congestion is not measured.
