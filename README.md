# GIENAH-BRX

GIENAH-BRX is the return-link TDMA burst equalizer of a satellite gateway's channel unit. It takes
the samples of 2,048 GMSK and pi/4-QPSK carriers from the channelizer, derotates and resamples each
burst with the user's delay and Doppler record, equalizes it in one of four 16-state MLSE channels,
and returns 4-bit soft values with the burst's tag, while a tracking loop updates every user's
record from its bursts. It is built in IHP SG13G2 as the top `brx`, which holds four copies of the
hardened partition `eq_channel` and 16 SRAM macros, with clk_core at 120 MHz.

![brx routed](runs/images/brx_s24.png)

The picture shows the routed top of run S24 (the release run of release 1.1): the four partitions
along the north edge and the top's own logic and the four user-state SRAMs in the south strip.

## Status

**Release 1.2, the channel mask: the ECO top of run M11 signs off; the one-pass release run of
release 1.2 has not been made.** It adds the register `CHANNEL_MASK` (0x0005), with which the host
takes equalizer channels out of service, as an ECO on release 1.1's routed top
(`doc/specification.rst`, Channel mask; review rows ECO-1 to ECO-9 in `doc/design_review.rst`). The
committed `rtl/`, `model/` and `tb/` stay release 1.1's; the change is in `eco/rtl.patch`,
`eco/model.patch` and `eco/tb.patch`, which `make mask-sources` applies to a copy, and `make
gds-brx_mask` builds the ECO top from `build/brx/final.odb` (`flow/scripts/mask_eco.tcl`, then
repair, antenna, hold patch and final). A masked channel's readies (`soft_ready`, `meas_ready`)
are held at 0 as well as its outputs, so that it completes no hand-over in the cycle in which it
is still clocked after its mask takes effect (ECO-9); the bench's return steps in `mask_writes` and
`mask_stuck` fail without that and pass with it.

The ECO top of run M11 (design commit `5ebd92a`, `runs/m10_m11_mask_readies.rst`, picture
`runs/images/brx_mask_m11.png`) was built in one session from an empty build folder, in which
release 1.1's partition and top came out byte-identical to S23 and S24. It gives **SIGNOFF PASS** with `signoff run signoff/brx_mask.toml --release` (33 checks, `frozen` and the goals among them: 114 cells added against 200, no start cell moved or resized; setup +0.300 ns, hold +0.040 ns, 218.79 mW), run after M11's record run, in the working checkout at `fa44927`. Release
1.1's bench passes on the patched RTL and through gate simulation on the ECO netlist. Every own
check passes on M11: scan shift (chains 19 and 20 at 604), four-state reset, floorplan and scan
targets, Liberty budgets, view SDC, clock report (clk_core latency 3.910 ns, skew 0.474 ns, gates
1.691 to 1.713 ns), flat timing (+0.300 ns, +0.040 ns), idle power (4.2 %), summed IR drop (VDD 0.0571 %, VSS 0.0595 %), the strict antenna deck and the forced bench on the
ECO netlist. With channel 3 masked the block's standard-cell power falls from 264.801 mW to 219.379 mW and the partition's from 47.042 mW to 0.156 mW (`make mask-power`). Open: the one-pass release run of release 1.2
(`make signoff RELEASE=1` on a clean checkout with an empty build folder), which has not been made
on this ECO; until it is made, the figures below are release 1.1's.

**Release 1.1** is the design of commit `cb973e9` as built by the release run `make signoff
RELEASE=1` from an empty build folder: run S23 (`eq_channel`) and run S24 (`brx`), each `signoff
run --release`, both **SIGNOFF PASS**, and every own check passes on the same databases
(`runs/s23_s24_release.rst`; the idle-power check, stopped in the release run, was run alone in the same checkout). Its record, the view manifests of S23 and S24 and the
layout pictures were added in the commits after `cb973e9`; nothing that builds a view changed. Since
release 1.0 the antenna stage and the top's hold patch find their objects in the database they
work on, the ECO reads its parasitics before its constraints, the SDC views are plain SDC that
`make view-sdc-check` reads alone in OpenSTA, and `make port-slack` compares the Liberty model's
port slack with the netlist's. The clk_core trunk stays on Metal2 and Metal3: held alone to Metal5
and TopMetal1 (run T3, `runs/t3_trunk_upper_layers.rst`) it routed globally only without its
non-default rule, and on the fitted wire values it reached the partition gates 0.22 to 0.28 ns
later, within 0.022 ns of their 2.2 ns limit. The top's DRC with the kit's 862 rules, extra rules included, ran to its end on the release layout (run D1: no marker in any group, 2 h 7 min, at most 5.2 GB in one process), and so did the partition's (D2, no marker). `doc/release.rst` holds the
release notes and the SHA-256 of each layout, and `doc/integration.rst` what a chip team needs to
place the block.

**Release 1.0** is commit `12004dc`, which signs off the design of commit `8ebabbb` (runs S19 and
S20, `runs/s15_s20_release.rst`); its figures are kept in `doc/release.rst`.

`signoff/pending` holds three rows, all marked as faults of the sign-off command (`tool:`) and
all notes to `signoff`: its antenna check credits a driver that only a higher metal joins and
leaves out the wiring inside an SRAM that the SRAM's LEF states, so it passes nets that the kit's
antenna rule fails. The rows are `eq_channel:antenna`, `brx:antenna` and `brx_mask:antenna`. The
antenna stage puts a diode on every pin within 10 % of the kit's limit, as the router's ratio plus
an SRAM pin's own reads it, and `make antenna-strict-eq_channel antenna-strict-brx` and `make
mask-check-antenna-strict` (the kit's deck made strict to the rule) stand in for the check; they
find no violation on the release 1.1 layouts or on M11's. Tried again with `signoff` 1.6d in the
session that built M11, on each level's database from before its diodes, the command's antenna
check still finds no net; on the partition's, the strict deck finds the two SRAM address nets at
ratios of 275.3 and 264.0 against 200.

Known deviations, each written in the documents named: the clock trunk runs on Metal2 and Metal3
where the plan puts it on Metal5 and TopMetal1 (`doc/physical.rst`, `runs/t3_trunk_upper_layers.rst`);
the Liberty views leave out the 5 % derates, and their mean clock arrival files read up to 0.271 ns
below sign-off's, for clk_cfg (`doc/integration.rst`); at a release, sign-off's DRC runs the kit's main rules
without its extra rules and does not check density (run without `--release` on the release layouts, all 862 rules found no violation at either level, runs D1 and D2, `doc/release.rst`); the
layouts carry no metal fill.

The RTL was frozen at commit `2ba858c` (`runs/rtl_freeze.rst`). After the freeze, the registers
that synthesis merged with an equal register were written once (commit `a1b16cc`), with the formal
comparison's reports as the reason (`runs/rtl_closure.rst`, `runs/rtl_closure_brx.rst`).

Surviving mutants, within sign-off's bars: in `eq_channel` the estimator's lag-tap enable stuck at
1 and the traceback's `survivor_read` left unreset; in `brx` bit 4 of the estimator's `op_count`
stuck at 1 in its correlation phase, the output merge's `last_served` left unreset and an ingress
word gate's clock inverted (the same in runs S23 and S24). `doc/verification.rst` gives for
each why no run catches it (four are equivalent in function, the last a timing fault that
zero-delay simulation cannot show).

| item | state |
|---|---|
| specification, interface, reference model | written; the model is bit-exact to the RTL on every bench case |
| RTL, both levels | complete; frozen at `2ba858c`, registers merged by synthesis written once at `a1b16cc` |
| testbench (12 runs), coverage, mutants | pass at both levels |
| constraints, `func` and `shift` | written; `signoff --early` passes at both levels |
| floorplan, power grid, scan, placement | both levels placed; floorplan and scan check passes |
| clock trees | the partition's by the stock builder, with the pin channel fed from its open end; the top's clk_core trunk and H by script, its regions trimmed to the partitions' leaves on extracted wires, scan_clk balanced over the domains in shift |
| routing, GDS, views | both levels routed; an ECO on extracted wires at both levels, the trunk held out of its reach; antenna diodes at every pin within 10 % of the kit's limit by the router's ratio plus an SRAM pin's own, and a hold patch at every top endpoint left under 0.03 ns of hold in shift (none in S24); views per corner, each in a session of its own, committed under `views/` and identical to those that the release run built |
| sign-off, `eq_channel` | release run S23: SIGNOFF PASS (31 checks) |
| sign-off, `brx` | release run S24: SIGNOFF PASS (32 checks, DRC and LVS among them) |
| sign-off, `brx_mask` (release 1.2's ECO top) | run M11: SIGNOFF PASS with `--release` (33 checks), outside a one-pass release run |
| own checks | scan shift, four-state reset, clock report, flat timing, idle power, utilization, floorplan and scan targets, Liberty budgets, summed IR drop, the strict antenna deck and the view SDC check pass on S23 and S24, each with its test on a spoiled input |
| release | 1.1: the design of `cb973e9`, release run S23 and S24; 1.0: commit `12004dc`, signing off the design of `8ebabbb` |

## Targets and results

Figures are from the release run of release 1.1 on commit `cb973e9` (`make signoff RELEASE=1`): S23
for the partition and S24 for the top, each `signoff run --release`, and the project's own checks
that the same run made on the same databases. Sign-off slack is at the slow corner for setup and
the fast corner for hold, in mode `func` unless stated. The DRC with the kit's extra rules ran on
the layouts of S21 and S22, which are identical to S23's and S24's (D1, D2).

| target | limit | measured | run, check |
|---|---|---|---|
| sustained throughput (`bench_msym_per_s`) | at least 47.5 Msym/s | 48.003 | S23, S24 |
| mutants caught, `brx` | 85 % of 30, 70 % of 20 | 27 of 30 (90 %), 20 of 20 | S24 |
| mutants caught, `eq_channel` | 85 % of 30, 70 % of 20 | 30 of 30, 18 of 20 (90 %) | S23 |
| line and branch coverage | 90 % | 99.6 %, 99.2 % (`eq_channel`); 99.4 %, 99.1 % (`brx`) | S23, S24 |
| power at the typical corner, sustained workload | | 43.50 mW a partition; 218.6 mW for `brx`, partitions included | S23, S24 |
| setup and hold, `eq_channel`, both modes | no negative slack | setup +0.474 ns; hold +0.063 ns (`func` and `shift`) | S23 |
| setup and hold, `brx`, mode `func` | no negative slack | setup +0.240 ns, hold +0.040 ns | S24 |
| setup and hold, `brx`, mode `shift` | no negative slack | setup +11.486 ns, hold +0.026 ns | S24 |
| flat timing across the hierarchy, `func` and `shift` | no negative slack | setup +0.240 ns (slow, `func`), hold +0.026 ns (fast, `shift`; +0.040 ns in `func`) | S24, `make flat-timing` |
| port budgets, `func` and `shift` | met at every port | met in both modes at every corner (sign-off's timing with the budgets as input and output delays); the Liberty model meets the `func` budgets of every port group at every corner, least +0.040 ns (`out_*` hold, fast) | S24, `make liberty-budgets` |
| clk_core latency, skew over top and partitions | 5.1 ns, 0.6 ns | 3.900 ns, 0.471 ns (0.243 ns without the derates) | S24, `make clock-report` |
| gate arrivals, spread over the partition gates | 2.2 ns, 0.15 ns | 1.683 to 1.705 ns (partitions), 1.593 ns (`u_gate_dispatch`), spread 0.052 ns | S24, `make clock-report` |
| regional gate enable setup at the gate's own clock arrival | no negative slack | +3.340 ns at `u_gate_dispatch`, the least; +4.538 ns at the partition gates | S24, `make clock-report` |
| clk_chn latency and skew | 2.7 ns, 0.5 ns | 1.763 ns, 0.219 ns | S24, `make clock-report` |
| clk_cfg latency and skew | 2.7 ns, 0.5 ns | 1.383 ns, 0.110 ns | S24, `make clock-report` |
| partition utilization | 52 % at the final database | 52.1 % (cells and macros over the core; 49.5 % at placement) | S23, `make utilization` |
| plain channels between partitions | at most 60 um | 60.00, 60.00, 60.00 um, no cell in them | S24's placed database, `make check-floorplan-brx` |
| die area | 1.90 to 1.95 mm2 (`eq_channel`), at most 11.9 mm2 (`brx`) | 1.9385 mm2, 11.852 mm2 | S23, S24 |
| static IR drop a level | 1.5 % | `eq_channel` VDD 0.0235 %, VSS 0.0238 %; `brx` VDD 0.0328 %, VSS 0.0356 % (ideal supplies at each level's pins) | S23, S24 |
| static IR drop a rail, summed over both levels | 3 % | VDD 0.0563 %, VSS 0.0594 % | S23 and S24, `make ir-sum` |
| idle power against full-load cell power | at most 15 % | 4.2 % (11.092 mW idle against 264.635 mW at full load) | S24, `make idle-power` |
| DRC and LVS, `eq_channel` | clean | clean (the kit's 590 main rules in S23; all 862 with its extra rules, run without `--release` on the same layout in D2, also clean) | S23; D2 |
| DRC and LVS, `brx` | clean | clean (the kit's 590 main rules in S24; all 862 with its extra rules, run without `--release` on the same layout in D1, also clean: 0 markers in all nine groups, 2 h 7 min, at most 5.2 GB in one process) | S24; D1 |
| antenna ratio by the kit's rule (strict deck) | no marker | no marker at either level (31 rules) | S23 and S24 layouts, `make antenna-strict-eq_channel antenna-strict-brx` |
| scan shift, every chain | every chain shifts at its length | 24 of 24 at the top, 4 of 4 in the partition | S24, S23, `make scan-shift-brx scan-shift-eq_channel` |
| four-state reset | no control output unknown | none (0 of 23 control outputs unknown) | S24, `make reset-four-state` |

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
the routed database on its extracted wires and routes again only the nets that it touched. After
it, the antenna stage (`flow/scripts/antenna_eco.tcl`, margin in `flow/LEVEL/antenna.mk`) puts a
diode at every pin whose antenna ratio, as the router reads it plus a macro pin's own, comes within
10 percent of the limit, and at the top a hold patch (`flow/scripts/hold_patch.tcl`, settings in
`flow/brx/patch.mk`) puts a delay cell ahead of every endpoint left under 0.03 ns of hold in shift
mode. The project's own checks on
the final netlists and databases are `make scan-shift-eq_channel scan-shift-brx`, `make
reset-four-state RESET_STAGE=final`, `make clock-report`, `make flat-timing`, `make idle-power`,
`make utilization`, `make liberty-budgets`, `make check-floorplan-eq_channel check-floorplan-brx`,
`make antenna-strict-eq_channel antenna-strict-brx` (the kit's antenna deck with its diode test
made strict to the kit's rule), `make view-sdc-check` (each view SDC read alone in OpenSTA) and, on the two levels' sign-off reports, `make ir-sum`, each with
a `-bad` target that passes only when the check fails on a spoiled input. `make port-slack` and `make
trunk-wires` are reports: the Liberty model's port slack against the netlist's, and the trunk nets'
layers, length and extracted capacitance. `make handoff-LEVEL` writes a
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
