# Pisgah-SPR

Pisgah-SPR (`spr`) is the subpixel rendering engine of a mobile OLED display
driver. It takes a gamma-encoded RGB stream of two pixels per cycle and drives
the source-driver latches of a diamond-PenTile WQHD panel with two sites of
green and red-or-blue per cycle. Red and blue are resampled in linear light by
a 3x3 area filter, blended with a sharpening kernel under a green-gradient
detector, and clamped to the local green range at edges. The block is hardened
flat on IHP SG13G2 at 115 MHz with six 512x32 single-port SRAMs as line
buffers, and is handed to chip integration as a hard macro.

<img src="runs/012-final.png" alt="routed layout of spr" width="480">

## Release 1.0

Release 1.0 is commit 09325e1. The release run 013, made from a clean clone of
that commit with `make signoff SIGNOFF_FLAGS="-j 8 --release"` and then
`make handoff`, gave SIGNOFF PASS with every recorded figure matching run 012,
and every project check passed, the hand-off check among them
([runs/013-release.rst](runs/013-release.rst)). The hand-off views are built
by `make handoff` into `build/handoff/` (GDS, LEF, slow and fast Liberty,
scan-inserted netlist, SPEF, and stand-alone SDC of each mode and corner), and
[doc/integration.rst](doc/integration.rst) gives the top level what it needs
to place, feed, clock and time the macro. Commits after 09325e1 change records
and documents only.

## Status

The block is **signed off**: the whole sign-off run 012 gave SIGNOFF PASS on
the layout of commit 7598284, built from a clean clone by `make signoff`, and
every project check passed on the same layout, the hand-off check among them
([runs/012-signoff.rst](runs/012-signoff.rst)). The outline is a goal of the
locked limits and was met. The RTL has been frozen since commit 00ea1f4 and
the outline since commit e552a35. The release run 013 rebuilt the same
layout. The figures below come from run 012.

The block is flat, so flat timing across a hierarchy does not apply to it.

## Targets and results

The table lists the targets of the specification against run 012 (slow
corner at 1.08 V and 125 C with 5% OCV for setup, every corner for hold).

| Target | Limit | Measured | Source |
|---|---|---|---|
| `pclk` and `cfg_clk` setup, func | 115 MHz (8.695 ns) and 20 MHz, uncertainty 0.26 and 1.5 ns | +0.962 ns worst slack (the 8 ns bound of the register read crossing), +1.291 ns on `pclk` register paths, TNS 0 | sign-off `slack` |
| Hold, every mode and corner | 0.05 ns uncertainty | +0.061 ns worst slack (fast corner) | sign-off `slack` |
| Scan shift mode | 20 MHz, 20 ns port budgets | +0.962 ns setup, +0.061 ns hold | sign-off `slack` |
| Pixel input and output budgets | 3.5 ns in, 4.3 ns out | met, port skew 0.101 ns (limit 0.5) | sign-off `slack`, `clocks` |
| Register port budgets | 22 ns in and out | met | sign-off `slack` |
| Crossings | bounded at 8.0 ns | pass | sign-off `crossings`, `exceptions` |
| Throughput | 2 pixels a cycle, 60 Hz at 1440x2560 | 2.0, 61.68 Hz | bench `workload` |
| Latency | fixed, at most LP + 14 | LP + 12 (740 cycles at LP 728) | bench, `make latency` |
| Idle cell power | at most 15% of full load | 6.7% (2.417 of 35.910 mW) | `make power-loads` |
| Half-rate cell power | at most 60% of full load | 56.8% (20.391 of 35.910 mW) | `make power-loads` |
| Clock gating | at least 90% of flip-flops | 96.6% of 4,128 | `make gating-coverage` |
| Static IR drop | 3% per rail, of which the block takes 1.0% | 0.065% (0.775 mV), fed only at the chip grid's TopMetal2 crossings | sign-off `ir`, `make ir-chip-grid` |
| Size | about 34,000 cells (estimate) | 40,639 cells at SEGMENTS = 8 | sign-off `size`, [runs/synth-sizing.rst](runs/synth-sizing.rst) |
| Outline | 1.6:1 at 53%, frozen | die 1,823.52 x 1,149.12 um (2,095,443 um2, goal at most 2,095,444), core 53.0% | sign-off `goals`, `make utilisation` |
| Layers | Metal1 to TopMetal1 | met | sign-off `routing` |
| DRC, LVS, antennas | no marker | 0, pass, 0 | sign-off `drc`, `lvs`, `antenna` |
| Coverage | 90% of lines and branches | 100%, 99.1% | sign-off `coverage` |
| Mutants | per sign-off | 30 of 30, control 18 of 20 (2 proved equivalent) | sign-off `mutants` |
| Hand-off views | pins, sides, layers and port timing as signed off | 58 of 58 items within 0.08 ns | `make handoff-check` |

Full-load power is 51.49 mW: 35.91 mW of standard cells and 15.58 mW of SRAM
by the count of reads and writes (typical corner, zero-delay activity of the
`workload` run). The sign-off power engine gives 44.83 mW, because it
underrates the SRAMs ([doc/integration.rst](doc/integration.rst) section 5).

## Closed and open

Closed: every sign-off check with the outline goal, the power ratios, clock
gating, scan shift through all eight chains, the four-state reset check,
utilisation, latency, the block's share of the IR-drop limit under the chip
grid, the hand-off views against the sign-off figures, and each finding of
the design review ([doc/design_review.rst](doc/design_review.rst)). Nothing
stands in `signoff/pending`.

Open or not checked:

- The cell count is 40,639 against the planned 34,000. SEGMENTS = 8 is the
  smallest setting the specification allows, and the planned size in
  [doc/plan.rst](doc/plan.rst) was corrected to 41,000. The price is accuracy:
  the grey ramp misses the ideal 2.2 curve by up to 18 codes, against 6 at
  SEGMENTS = 16 ([doc/interface.rst](doc/interface.rst) section 4.6).
- Hold margin at the fast corner is thin (+0.061 ns into the SRAM write data).
- Density rules were not run, because the block carries no metal fill, so the
  top's fill and density check must cover it. The SRAMs are checked as the
  kit's black boxes. IR drop is static and taken at the power engine's
  figure, which underrates the SRAMs by 6.7 mW. Power leaves out glitches.
- Sign-off reads the flow platform's copy of the cell Liberty (revision
  0.1.3), while the flow and the hand-off views read the kit's (0.1.4). The
  difference moves port timing by up to 0.045 ns, which the hand-off check's
  tolerance of 0.08 ns allows for.
- The timing views hold `func` only, so `shift` at the top rests on the
  block's own sign-off. There is no typical-corner view.
- Two branches stay uncovered: PERIOD saturation and the saturation of the
  count since `in_sol`, both reachable only with over 65,535 cycles between
  line starts, which no bench run of the time budget reaches.
- No ECO stage exists, because no violation was left on the routed database.
- The release run leaves out the kit's extra DRC rules at this size. They
  passed in run 012 on the same layout.

## Documents

| Document | Content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, stream contract, processing, registers, resets: what is verified |
| [doc/plan.rst](doc/plan.rst) | pipeline, line-buffer schedule, budgets, floorplan, power grid, clocking, scan |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for the DDI top level and the hand-off views |
| [runs/](runs/) | run table (`runs.csv`), run records and layout pictures |
| [tools/README.rst](tools/README.rst) | which tool runs each step, with versions |

## Building

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow
scripts' IHP platform under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3
with pytest, the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`, which
is the project's sign-off. `build/` holds every result and is never committed.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants through sign-off, layout to placement, equivalence, early sign-off, floorplan and scan checks |
| `make synth` | synthesized netlist and count by unit (`build/synth/`) |
| `make final` | layout from floorplan to GDS (`build/spr/final.def`, `final.gds`) |
| `make handoff` | GDS, LEF, slow and fast Liberty, netlist, SPEF and stand-alone SDC of each mode and corner (`build/handoff/`) |
| `make handoff-check` | the hand-off views against the sign-off run of the same layout (`scripts/handoff_check.py`) |
| `make signoff` | the whole sign-off run and the project's own checks |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. The
sign-off command is installed with the other tools. The project configures it
in `signoff/` and adds its own scripts only for what it does not measure
(`signoff/scripts.mk`). Only a run that prints SIGNOFF PASS counts as signed
off. `make signoff SIGNOFF_FLAGS="-j 8 --release"` applies the release bars.
