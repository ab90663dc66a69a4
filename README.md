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

Both levels are signed off, and every one of the project's own checks
passes at both. **Release 1.0 is declared at commit 34840ea.** From that
commit, `make signoff` on an empty build folder (run 023) built both levels
and read SIGNOFF PASS with the release bars (`signoff run --release`) on the
lane (29 checks) and the top (30 checks), and `make handoff` then wrote every
hand-off view. The layouts are byte for byte those of the lane's run 019 and
the top's run 021, so the figures below, which name those runs, are run 023's
too.

![routed top](runs/img/d2c_top_routed.png)

The routed top (run 021): six lanes in one column, the input skids in the
west strip, packing, FIFOs and merge in the east strip, and the ring node in
the north strip.

## Targets and results

Each figure names its run; the runs table (`runs/README.rst`) gives the
commit of each run.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, no negative slack at sign-off | lane +3.6 ps, top +9.5 ps; flat timing +11.3 ps | 019, 021 |
| hold, 8 ps uncertainty | no negative slack | lane +7.8 ps, top +6.7 ps (lanes' earliest arcs); flat timing +31.3 ps at SS and +6.7 ps at FF | 019, 021 |
| row time (`row_cycles`) | at most 1,440 cycles | 1,360 | bench `workload` |
| z-test loop (`ztest_loop_cycles`) | at most 4 cycles | 4 | bench |
| SLVT share | at most 28% of cells | lane 7.1%, top 7.4% | 019, 021 |
| lane outline | about 1.4:1, die at most 25,690 um2 | 188.78 x 136.08 um (25,690 um2, 1.39:1), 58.4% finished | 019 |
| top channels | at most 12 um | 10.03 um | 006 |
| routing layers | lane M1 to M6, top M1 to M7 | lane M2 to M6, top M2 to M7, no violation at sign-off | 019, 021 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.38% VDD, 0.44% VSS; top 1.41% VDD, 2.49% VSS | 019, 021 |
| lanes' clock arrival | within 30 ps of the top's mean | every lane within 5.1 ps at SS and 13.3 ps at FF; every ring hop within its window, least margin 16.7 ps | 021 |
| withdrawn `fakeram_256x128` | none in any netlist | none | CI, checks |
| scan | nine chains a level, full scan | lane 8,121 scan flops; top 9 chains through lanes 0 to 5 and then its own segment, 53,501 registers; every chain shifted, and no chain ends on a synchronizer | 019, 021 |
| lane size | `STRIP_ROWS` 8 to 12 nearest the plan | 53,133 cells at `STRIP_ROWS` = 8 | 012 |
| mutants | 26 of 30 and 14 of 20 | lane 30 and 19, top 30 and 19 | 019, 021 |
| coverage | 90% of lines and branches | lane 100% and 100%, top 99.8% and 98.5% | a0b5e4f |

## Closed and open

Closed in the last runs:

- Release 1.0 (run 023, commit 34840ea): `make signoff` from an empty build folder gave SIGNOFF PASS with the release bars at both levels and every own check passing, on layouts byte for byte those of runs 019 and 021. `make handoff` then wrote both levels' 28 views.
- CI: clean-clone trials with an empty HOME at commits 92d8cf6, e10882e and f317e4d each printed "ci: 16 passed, 0 failed" in 720 to 754 s, under the 20-minute aim, on the machine of run 023. The trials at ae3afee, whose flow is release 1.0's, and at 04b4469 printed the same in 783 and 731 s.
- An own check now probes the top's 1,388 clock gates, the lanes' included, through two idle windows (`make check-top-clock-gates`). It was run after run 023 on the same RTL.
- Chain 8's two long scan links at the top (1,045.8 and 870.1 um, 23 buffers and inverters) are noted in the specification.

Tried after release 1.0 and taken back out, so the flow still builds the release's layouts:

- The lane's hold budget in its constraints, with `test_mode` held at 0 in its flow SDC (run 025, commit a3d30c0): the lane failed sign-off on IR drop (0.71% against 0.5%, five clock buffers stacked on row ends beside the SRAM strip) and setup (-1.0 ps on the `m_color_tready` path that the budget filled with hold buffers). Reverted in 6e601be.
- A model of the top's trunk with its coupling (0.10 fF/um, fitted to run 023's extraction; run 026, commit 6e601be on run 023's build folder): the lanes landed within 8.4 ps of the top's mean with no trim, and both levels read SIGNOFF PASS with the release bars, but the project's flat timing check failed hold at FF by 0.3 ps on `g_output[3].u_pack.s_tready` into `u_lane3`'s output skid. Reverted in ae3afee.

Open:

- The `m_color_tready` path between the top's packing and the lanes' output skids binds both changes above: the top launches it 108 ps before its mean and the lane captures it late. It needs hold margin before the lanes can be put on time or the budget into the lane's constraints.
- The lanes' Liberty views carry no on-chip variation: `write_timing_model` drops the SDC's 5% derates, so the top's sign-off through the views reads the lane boundary up to about 14 ps better than the lane's own timing (record 026). The project's flat timing check keeps the derates and passes on the release (+6.7 ps hold at FF).
- The top's tree times its trunk as a lone wire, and the ECO trims what that leaves (the cause and its fit are in record 025).
- The lane's tree builds one gated branch about 50 ps early and picks chain tails by position, and its flow SDC leaves `test_mode` free.

Every known weakness is listed in the integration notes (`doc/integration.rst`), and the run records give the history.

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff run --release` and the project's own checks at the lane beside the top's flow, and at the top after it; with `SIGNOFF_RECORD=1`, after a change that moves the figures, each level's record (`runs/signoff.csv`) is first written by a `--record` run of its own |
| `make checks-lane`, `make checks-top` | the project's own checks on each level's final results |
| `make lane-chain-links`, `make top-chain-links` | a report of every scan link's buffers, wire length and distance on a level's final database |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty a corner, netlist, sign-off SPEF a corner, mode SDCs and `MANIFEST.csv` for each level, under `build/handoff` |

`build/` is made by the flow and is not committed; link it to a cache folder to
keep long results.
