# GIENAH-BRX

GIENAH-BRX is the return-link TDMA burst equalizer of a satellite gateway's channel unit. It takes
the samples of 2,048 GMSK and pi/4-QPSK carriers from the channelizer, derotates and resamples each
burst with the user's delay and Doppler record, equalizes it in one of four 16-state MLSE channels,
and returns 4-bit soft values with the burst's tag, while a tracking loop updates every user's
record from its bursts. It is built in IHP SG13G2 as the top `brx`, which holds four copies of the
hardened partition `eq_channel` and 16 SRAM macros, with clk_core at 120 MHz.

![brx routed](runs/images/brx_final.png)

The picture shows the routed top of run S13: the four partitions along the north edge and the top's
own logic and the four user-state SRAMs in the south strip.

## Status

The partition `eq_channel` is **signed off**: run S12 (commit `560628c`, `signoff run --record`)
says SIGNOFF PASS with every check, and so does run S14, the same database on the top's commit
`7af2ae7`. Its own checks (scan shift, floorplan and scan targets, utilization) pass on that
database. The top `brx` was rebuilt on that partition, and run S13 (commit `7af2ae7`, `signoff run
--record`) says SIGNOFF PASS with every check, so **both levels are signed off on one commit**.
On S13's final databases the project's own checks pass: clk_core skew 0.510 ns (limit 0.6), flat
timing across the hierarchy in both modes at both corners, scan shift through all 24 chains, the
four-state reset run, idle power and the top's Liberty model against its port budgets.
`signoff/pending` is empty. The runs are recorded in `runs/` (`runs/index.rst` is the table of
runs, `runs/s11_s13_closure.rst` the closure of both levels by violation class).

Not done yet: the release run (`signoff run --release` at both levels on one commit, or `make
signoff RELEASE=1`) and release 1.0. Known deviations, each written in the documents named: the
clock trunk runs on Metal2 and Metal3 where the plan puts it on Metal5 and TopMetal1
(`doc/physical.rst`); the Liberty views leave out the 5 % derates, and their mean clock arrival
files read up to 0.1 ns below sign-off's (`doc/integration.rst`); the partition's database of S12
was made by the ECO script of commit `1953ad6`, which differs from the committed one only in a cap
on detailed-routing passes that its round did not reach (`runs/s11_s13_closure.rst`).

The RTL was frozen at commit `2ba858c` (`runs/rtl_freeze.rst`). After the freeze, the registers
that synthesis merged with an equal register were written once (commit `a1b16cc`), with the formal
comparison's reports as the reason (`runs/rtl_closure.rst`, `runs/rtl_closure_brx.rst`).

Surviving mutants, within sign-off's bars: in `eq_channel` (S12) the estimator's lag-tap enable
stuck at 1 and the traceback's `survivor_read` left unreset; in `brx` (S13) bit 4 of the
estimator's `op_count` stuck at 1 in its correlation phase, the output merge's `last_served` left
unreset and an ingress word gate's clock inverted. `doc/verification.rst` gives for each why no
run catches it (four are equivalent in function, the last a timing fault that zero-delay
simulation cannot show).

| item | state |
|---|---|
| specification, interface, reference model | written; the model is bit-exact to the RTL on every bench case |
| RTL, both levels | complete; frozen at `2ba858c`, registers merged by synthesis written once at `a1b16cc` |
| testbench (12 runs), coverage, mutants | pass at both levels |
| constraints, `func` and `shift` | written; `signoff --early` passes at both levels |
| floorplan, power grid, scan, placement | both levels placed; floorplan and scan check passes |
| clock trees | the partition's by the stock builder, with the pin channel fed from its open end; the top's clk_core trunk and H by script, its regions trimmed to the partitions' leaves on extracted wires, scan_clk balanced over the domains in shift |
| routing, GDS, views | both levels routed; an ECO on extracted wires at both levels, the trunk held out of its reach; views per corner, each in a session of its own, committed under `views/` |
| sign-off, `eq_channel` | run S12: SIGNOFF PASS |
| sign-off, `brx` | run S13: SIGNOFF PASS (31 checks, DRC and LVS among them) |
| own checks | scan shift, four-state reset, clock report, flat timing, idle power and utilization pass on S12 and S13 |

## Targets and results

Figures are from the runs in `runs/`, named by run: S12 (partition, commit `560628c`) and S13 (top,
commit `7af2ae7`), both made with `signoff run --record`. Sign-off slack is at the slow corner for
setup and the fast corner for hold, in mode `func` unless stated.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (`bench_msym_per_s`) | at least 47.5 Msym/s | 48.003 | S12, S13 |
| mutants caught, `brx` | 85 % of 30, 70 % of 20 | 27 of 30 (90 %), 20 of 20 | S13 |
| mutants caught, `eq_channel` | 85 % of 30, 70 % of 20 | 30 of 30, 18 of 20 (90 %) | S12 |
| line and branch coverage | 90 % | 99.6 %, 99.2 % (`eq_channel`); 99.4 %, 99.1 % (`brx`) | S12, S13 |
| power at the typical corner, sustained workload | | 43.50 mW a partition; 218.7 mW for `brx` | S12, S13 |
| setup, `eq_channel` | no negative slack | +0.459 ns | S12 |
| hold, `eq_channel` | no negative slack | +0.062 ns | S12 |
| setup and hold, `brx`, mode `func` | no negative slack | setup +0.030 ns, hold +0.045 ns | S13 |
| setup and hold, `brx`, mode `shift` | no negative slack | setup +9.999 ns, hold +0.016 ns | S13 |
| flat timing, `func` and `shift` | no negative slack | setup +0.029 ns (slow, `func`), hold +0.045 ns (fast, both modes) | S13, `make flat-timing` |
| clk_core latency, skew | 5.1 ns, 0.6 ns | 3.899 ns, 0.510 ns (0.281 ns without the derates) | S13, `make clock-report` |
| gate arrivals, spread over the partition gates | 2.2 ns, 0.15 ns | 1.584 to 1.696 ns, 0.040 ns | S13 |
| gate enable setup | positive | +2.580 ns at `u_gate_dispatch`, the least | S13 |
| clk_chn latency and skew | 2.7 ns, 0.5 ns | 1.767 ns, 0.195 ns | S13 |
| clk_cfg latency and skew | 2.7 ns, 0.5 ns | 1.324 ns, 0.125 ns | S13 |
| partition utilization | 52 % at the final database | 52.1 % | S12, `make utilization` |
| die area | 1.90 to 1.95 mm2 (`eq_channel`), at most 11.9 mm2 (`brx`) | 1.9385 mm2, 11.852 mm2 | S12, S13 |
| static IR drop | 1.5 % a level | 0.024 % (`eq_channel`), 0.037 % (`brx`), with ideal supplies at the pins | S12, S13 |
| idle power against full-load cell power | at most 15 % | 4.2 % (11.098 mW against 264.699 mW) | S13, `make idle-power` |
| DRC and LVS, `eq_channel` | clean | clean | S12 |
| DRC and LVS, `brx` | clean | clean | S13 |
| scan shift, every chain | every chain shifts at its length | 24 of 24 at the top, 4 of 4 in the partition | S13, S12 |
| four-state reset | no control output unknown | none (0 of 23 control outputs unknown) | S13 |

## Size

The block synthesizes to about 211,500 cells (41,036 a partition and 47,362 at the top, commit
`a1b16cc`), about 2.5 times the first estimate of 84,000, although the logic area is only about
1.2 times that estimate's in the partition. The planned size was corrected to the counts of the
first synthesis with `BRANCH_UNITS = 8`, the value that gives the total nearest 84,000, and the
locked `cells` limits (82,000 for `eq_channel`, 95,000 for `brx`) are about twice the corrected
counts. The counts and the reasons are in `runs/cells.rst`.

## Building and testing

The test command of continuous integration is

    make ci

which runs the reference model's tests, the unit testbenches, the testbench with the lock, design,
coverage and mutant checks of `signoff` at both levels, the flow of `eq_channel` through placement
and its abstract, the top's synthesis, `signoff run --early` on both levels (the top's with the
partition's placement views, since CI does not route), the floorplan and scan check with the test
that it fails on a turned macro, the scan shift check on the placed partition with its spoiled
copy, and the four-state reset check on the synthesized netlists with its spoiled stimulus.

The layout targets are `make gds-brx` (which builds the partition to its final views first),
`make gds-eq_channel views-eq_channel`, and the stages `synth-`, `floorplan-`, `grid-`,
`global_place-`, `place-`, `cts-`, `route-`, `final-` for either level. At both levels the final
stage first runs the ECO (`flow/scripts/eco.tcl`, settings in `flow/LEVEL/eco.mk`), which repairs
the routed database on its extracted wires and routes again only the nets that it touched. The
project's own checks on the final netlists and databases are `make scan-shift-eq_channel
scan-shift-brx`, `make reset-four-state RESET_STAGE=final`, `make clock-report`, `make
flat-timing`, `make idle-power`, `make utilization` and `make liberty-budgets`, each with a `-bad`
target that passes only when the check fails on a spoiled input. `make handoff-LEVEL` writes a
level's views with a manifest into `build/views/LEVEL/`. Sign-off is `signoff run
signoff/LEVEL.toml`, the partition first; `make signoff` (with `RECORD=1` or `RELEASE=1`) builds
both levels from the committed files and runs sign-off and every own check. It takes hours, so
continuous integration does not run it.

Tools the project needs, all installed on the build machine: the `signoff` command (the project's
sign-off; only SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `brx_pkg.sv` holds the shared arithmetic |
| `tb/` | the testbench `brx_tb.sv`, the unit testbenches in `tb/unit/`, and the scan shift, four-state reset and power benches in `tb/scan/`, `tb/reset/`, `tb/power/` |
| `model/`, `tests/cases/` | the reference model and the cases that it generates |
| `flow/` | constraints by level and mode, ORFS settings and the project's Tcl stages |
| `signoff/`, `designs/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, physical design, verification plan and design review |
| `runs/` | the table of runs, run records, layout pictures and report excerpts |
| `views/` | the committed text views of each level (abstract LEF, Liberty by corner, SDC by mode), which sign-off holds to the ones that it builds |
