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

Both levels were built again for run 030, since the ring node now clears
its STATUS copy while its core is in reset. Both were built in a fresh clone
that started from an empty build folder. The lane's ECO ran last at commit
a9224db (the same bytes as at bcf9b2c) and the top's at a7975da, whose ECO
change acts only at the top.
Both read SIGNOFF PASS with the release bars (`signoff run --release`): the
lane with 29 checks and the top with 30, and every own check passes at both
levels. The top's first release run had failed only the record check, since
`runs/signoff.csv` still held run 021's top figures (synthesized cells +2.6%,
wire length +4.7%). A `--record` run renewed them before the second.
`make handoff` then wrote every hand-off view from run 030 (manifest PASS,
28 files).
Release 1.1 (commit
6de07e8, run 029) answered STATUS reads during a core reset with the copy
from before the reset.

![routed top](runs/img/d2c_top_routed.png)

The routed top (run 030): six lanes in one column, the input skids in the
west strip, packing, FIFOs and merge in the east strip, and the ring node in
the north strip.

## Targets and results

Each figure names its run; the runs table (`runs/README.rst`) gives the
commit of each run.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, no negative slack at sign-off | lane +14.1 ps, top +14.9 ps; flat timing +15.2 ps | 030 |
| hold, 8 ps uncertainty | no negative slack | lane +6.5 ps, top +17.7 ps at SS and +4.2 ps at FF; flat timing +19.2 ps at SS and +4.2 ps at FF, lane inputs +27.5 ps at FF | 030 |
| row time (`row_cycles`) | at most 1,440 cycles | 1,360 | bench `workload` |
| z-test loop (`ztest_loop_cycles`) | at most 4 cycles | 4 | bench |
| SLVT share | at most 28% of cells | lane 8.1%, top 9.2% | 030 |
| lane outline | about 1.4:1, die at most 25,690 um2 | 188.78 x 136.08 um (25,690 um2, 1.39:1) | 030 |
| top channels | at most 12 um | 10.03 um | 006 |
| routing layers | lane M1 to M6, top M1 to M7 | lane M2 to M6, top M2 to M7, no violation at sign-off | 030 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.38% VDD, 0.38% VSS; top 1.41% VDD, 2.50% VSS (2.4956%) | 030 |
| clock slew | at most 60 ps at every corner | top 55.6 ps at TT | 030 |
| lanes' clock arrival | within 30 ps of the top's mean | every lane within 5.5 ps at SS and 13.0 ps at FF, by the tree alone; every ring hop within its window, least margin 18.4 ps | 030 |
| withdrawn `fakeram_256x128` | none in any netlist | none | CI, checks |
| scan | nine chains a level, full scan | lane 8,121 scan flops; top 9 chains through lanes 0 to 5 and then its own segment, 53,501 registers; every chain shifted, and no chain ends on a synchronizer | 030 |
| lane size | `STRIP_ROWS` 8 to 12 nearest the plan | 52,997 cells at `STRIP_ROWS` = 8 | 030 |
| mutants | 26 of 30 and 14 of 20 | lane 30 and 19, top 30 and 19 | 030 |
| coverage | 90% of lines and branches | lane 100% and 100%, top 99.8% and 98.5% | 030 |

## Closed and open

Closed in the last runs:

- STATUS during a core reset (commit 7cc84ea). The core half of the status handshake sat in reset with `rst_n`, so the ring node kept answering STATUS with its copy from before the reset: `busy`, `commit_pending` and the drop count of each lane, and `beats` at the top. The node now holds the copy at the core's reset values while it sees the core in reset. The benches read STATUS from 2.2 us into a long `rst_n` pulse at both levels (`core_reset+status_in_reset` at the lane, `status_in_reset` at the top), and both runs fail on the old ring node.
- Both levels built again for it (run 030, record 030). The lane's first build failed sign-off on IR drop (0.70% VSS, 0.54% VDD): BUFx12 tree buffers sat on rails that no strap via feeds nearby, one along the halo edge of two abutting SRAMs. Its ECO now moves such buffers onto a via pair (19 on the lane), which gave 0.38% on both rails. The top's first build failed sign-off's 60 ps clock slew at TT on 12 pins behind two BUFx12 leaves, which no limit of the flow stated. Its ECO now repairs clock pins over 60 ps at SS through their tree buffers.
- The documents now give the minimum `rst_n` low time (50 ns), the outcome of a truncated ring frame at the addressed node, a lane whose source stops inside a frame, the reset latency at the ports, the start of a frame at the top, the bound on the STATUS copy's age, ring writes that meet a core reset, unused register bits, acceptance bounds outside a frame, the output buffer's depth and the RETIRE_LAG that sets VBLANK_MIN.
- CI: a clean-clone trial with an empty HOME at a9224db printed "ci: 16 passed, 0 failed" in 898 s, beside the lane's ECO. The later flow change (a7975da) is in the ECO stage, which CI does not run.

Open:

- The lane's hold budget is derived in the specification but not in the lane's constraints. Runs 025 and 028 built it and were taken back out (setup misses of -1.0 and -5.4 ps).
- The lanes' Liberty views carry no on-chip variation in their input checks: `write_timing_model` drops the SDC's 5% derates, so the top's sign-off through the views reads the lane inputs up to about 14 ps better at FF than the lane's own timing. The project's flat timing check keeps the derates (+19.2 ps at SS and +4.2 ps at FF, lane inputs +27.5 ps at FF). A change of `views.tcl` for it is on branch `views-ocv` (commit 4f236cb), not judged on a valid top build.
- The lane's tree builds one gated branch about 50 ps early and picks chain tails by position, and its flow SDC leaves `test_mode` free.
- The ECO's clock slew step works at SS and judges the top's TT slew only through sign-off, since the flow loads no typical corner.
- Thin margins of the top (run 030): VSS drop 2.4956% against 2.5%, data slew 319.2 ps against 320 ps at SS, port skew 46.2 ps against 50 ps, and hold +4.2 ps at FF on a scan link into `u_core_reset_sync`.

Every known weakness is listed in the integration notes (`doc/integration.rst`), and the run records give the history.

## RTL freeze

The RTL is frozen at commit 9b3e134, on which the lane's outline was fixed
(run 008). Two changes have been made since, each with its reason recorded:
the output skids' sideband bits leave reset at 0 (record 011), and the ring
node clears its STATUS copy while its core is in reset (record 030).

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff run --release` and the project's own checks at the lane beside the top's flow, and at the top after it; with `SIGNOFF_RECORD=1`, after a change that moves the figures, each level's record (`runs/signoff.csv`) is first written by a `--record` run of its own |
| `make checks-lane`, `make checks-top` | the project's own checks on each level's final results |
| `make lane-chain-links`, `make top-chain-links` | a report of every scan link's buffers, wire length and distance on a level's final database |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty a corner, netlist, sign-off SPEF a corner, mode SDCs and `MANIFEST.csv` for each level, under `build/handoff` |

`build/` is made by the flow and is not committed; link it to a cache folder to
keep long results.
