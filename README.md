# Terrazzo-D2C

Terrazzo-D2C is the depth-to-color registration warper of a six-camera RGB-D
SoC. Each camera pair has one lane (`d2c_lane`), hardened once and placed six
times in the top (`d2c_top`). A lane turns each depth pixel into a 3-D point
through a per-camera ray grid, projects it into the color camera with lens
distortion, splats a 2x2 footprint into a z-buffered strip of color rows and
streams finished rows out with hole fill. The top registers the six depth
inputs, merges the six color outputs onto one 128-bit AXI4-Stream and drives
the register ring through the lanes. The block is built on ASAP7 at 1.0 GHz
with `fakeram_256x64` memories only, nine a lane and 54 in all.

The lane is signed off: run 019 reads SIGNOFF PASS with 28 checks passed.
The top is not signed off, and release 1.0 is not declared. The top's run 018
met timing, slew and clock slew at sign-off but failed equivalence, because
the scan regrouping had moved a buffer that also fed logic. That cause is
fixed, and run 020 rebuilds the top on the lane of run 019. No `make signoff`
has yet run in one go from an empty build folder.

![routed top](runs/img/d2c_top_routed.png)

The routed top (run 017): six lanes in one column, the input skids in the
west strip, packing, FIFOs and merge in the east strip, and the ring node in
the north strip.

## Targets and results

Each figure names its run; the runs table (`runs/README.rst`) gives the
commit of each run.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, no negative slack at sign-off | lane +3.6 ps; top +22.8 ps (run 017), flat timing +13.8 ps (run 017) | 019, 017 |
| hold, 8 ps uncertainty | no negative slack | lane +7.8 ps; top met at SS and FF in run 018 (figure not recorded, the run was stopped), -1.7 ps in run 017; flat timing -1.1 ps at FF (run 017) | 019, 018, 017 |
| row time (`row_cycles`) | at most 1,440 cycles | 1,360 | bench `workload` |
| z-test loop (`ztest_loop_cycles`) | at most 4 cycles | 4 | bench |
| SLVT share | at most 28% of cells | lane 7.1%, top 7.3% | 019, 017 |
| lane outline | about 1.4:1, die at most 25,690 um2 | 188.78 x 136.08 um (25,690 um2, 1.39:1), 58.4% finished | 019 |
| top channels | at most 12 um | 10.03 um | 006 |
| routing layers | lane M1 to M6, top M1 to M7 | lane M2 to M6, top M2 to M7, no violation at sign-off | 019, 017 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.38% VDD, 0.44% VSS; top 1.41% VDD, 2.49% VSS | 019, 017 |
| lanes' clock arrival | within 30 ps of the top's mean | within 17.0 ps; every ring hop within its window, least margin 13.9 ps | 017 |
| withdrawn `fakeram_256x128` | none in any netlist | none | CI, checks |
| scan | nine chains a level, full scan | lane 8,121 scan flops, shifted through every chain; top 9 chains through lanes 0 to 5 and then its own segment, 53,501 registers, shifted through every chain | 019, 017 |
| lane size | `STRIP_ROWS` 8 to 12 nearest the plan | 53,133 cells at `STRIP_ROWS` = 8 | 012 |
| mutants | 26 of 30 and 14 of 20 | lane 30 and 19, top 30 and 19 | 019, 017 |
| coverage | 90% of lines and branches | lane 100% and 100%, top 99.8% and 98.5% | a0b5e4f |

## Closed and open

Closed in the last runs:

- The lane's port skew: the ECO moves the leaf clock buffer of an early port register to a slower Vt flavour, which keeps every wire. The end of scan chain 1 went from -51.7 to -41.7 ps of the mean, and the lane reads SIGNOFF PASS (run 019).
- The top's `test_mode` net is buffered in placement again, the clones of clock taps stand among their loads, and the top's ECO reroutes its hold and slew edits (25.6 minutes, 0 violations). Run 018 met slack, electrical and clock checks at sign-off.
- The scan regrouping no longer moves a buffer that also feeds logic, which had failed run 018's equivalence.
- An own check now fails a scan chain that ends on a synchronizer's first stage (review finding DR-18).
- The lanes' Liberty views carry an earliest clock-to-output arc beside the latest, and flat timing joins both levels' parasitics at every lane pin.
- The top's tree aims the lanes with the RC of the lone strip wires, and the ring clock is held per hop to windows derived from the ring's own timing.

Open:

- The top is not signed off. Run 020 rebuilds it with the fixes above on the lane of run 019.
- Flat timing read -1.1 ps of hold at FF on run 017, and has not run on a later top.
- The lane's tree still leaves one gated branch about 50 ps early and picks its chain tails by position. The ECO's Vt move covers it, with 5.6 ps to spare on the late side.
- The lane's hold budget at its ports is in the specification but not in its constraints, which would fail the lane as built at FF.
- CI takes about 24 minutes on an idle machine, against an aim of 20.

Longer notes on every known weakness are in the integration notes (`doc/integration.rst`) and the run records.

## RTL freeze

The RTL is frozen at commit 9b3e134, on which the lane's outline was fixed
(run 008). One change has been made since, with its reason recorded: the
output skids' sideband bits leave reset at 0 (record 011).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/`, `model/`, `tests/` | testbenches, the bit-exact Python model, and the generated cases |
| `flow/` | constraints by level and mode, ORFS configurations and hook scripts |
| `scripts/` | the project's own checks, the hand-off manifest and the CI driver |
| `signoff/` | sign-off configurations, locked limits and open items (`pending`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | runs table, run records and layout pictures |

## Tools

The design needs the tools installed on the `chip` machine: OpenROAD and
OpenROAD-flow-scripts (in `/opt/orfs`), Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenSTA, Python 3 with pytest, GNU make, and the `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off.

## Commands

| command | does |
|---|---|
| `make ci` | the test command: model tests, case and memory-list checks, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane through global placement with its checks, and `signoff run --early` on both levels |
| `make lane-STAGE`, `make top-STAGE` | one level's flow up to a stage (`synth`, `floorplan`, `place`, `detail`, `cts`, `grt`, `route`, `eco`, `final`) |
| `make top-lane-views LANE_VIEW_STAGE=final` | the lane's LEF and its Liberty at each corner, one session a corner, from its final database |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at the lane and then the top, and the project's own checks |
| `make checks-lane`, `make checks-top` | the project's own checks on each level's final results |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty a corner, netlist, sign-off SPEF a corner, mode SDCs and `MANIFEST.csv` for each level, under `build/handoff` |

`build/` is made by the flow and is not committed; link it to a cache folder to
keep long results.
