# GIENAH-BRX

GIENAH-BRX is the return-link TDMA burst equalizer of a satellite gateway's channel unit. It takes
the samples of 2,048 GMSK and pi/4-QPSK carriers from the channelizer, derotates and resamples each
burst with the user's delay and Doppler record, equalizes it in one of four 16-state MLSE channels,
and returns 4-bit soft values with the burst's tag, while a tracking loop updates every user's
record from its bursts. It is built in IHP SG13G2 as the top `brx`, which holds four copies of the
hardened partition `eq_channel` and 16 SRAM macros, with clk_core at 120 MHz.

![brx routed](runs/images/brx_final.png)

The picture shows the routed top of run S3: the four partitions along the north edge and the top's
own logic and the four user-state SRAMs in the south strip.

## Status

The design is **not signed off**. Both levels have been taken from RTL to GDS once at full size and
120 MHz, and `signoff` has been run on each: in full on `eq_channel` (run S2) and on `brx` without
its DRC (run S3). The partition's layout is DRC and LVS clean. What fails is listed with its figure
in `signoff/pending`, and the runs are recorded in `runs/`. The RTL is **not frozen**: one change is
still called for (the dispatcher's assertion fires from one of sign-off's random starts, before the
core reset has acted) and the formal comparison of the partition's RTL with its netlist has a
mismatch that is not traced.

| item | state |
|---|---|
| specification, interface, reference model | written; the model is bit-exact to the RTL on every bench case |
| RTL, both levels | complete; not frozen |
| testbench (11 runs), coverage, mutants | pass at both levels |
| constraints, `func` and `shift` | written; `signoff --early` passes at both levels |
| floorplan, power grid, scan, placement | both levels placed; floorplan and scan check passes |
| clock trees | the partition's by the stock builder; the top's clk_core trunk and H by script, its taps balanced to the partitions' leaves |
| routing, GDS, partition views | both levels routed with no router violation; views per corner from the routed partition |
| sign-off, `eq_channel` | run S2: DRC, LVS, routing, antenna, power, IR, crossings pass; slack, electrical, clock slew, gatesim (one start), rtl open |
| sign-off, `brx` | run S3 without DRC: bench, coverage, mutants, gatesim, equiv, crossings, power, IR, placement, grid pass; slack, electrical, clocks, antenna (4 nets), routing (2 supply shorts at partition edges), macros, rtl open |
| own checks | scan shift, four-state reset, idle power and utilization pass; clock skew and flat timing open |

## Targets and results

Figures are from the runs in `runs/`, named by run. Runs S2 and S3 were made on the flow of commit
`2ba858c` (S3 with the layout merge of the commit that records it). Sign-off slack is at the slow
corner for setup and the fast corner for hold, in mode `func` unless stated.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (`bench_msym_per_s`) | at least 47.5 Msym/s | 48.003 | S2, S3 |
| mutants caught, `brx` | 85 % of 30, 70 % of 20 | 26 of 30, 20 of 20 | S3 |
| mutants caught, `eq_channel` | 85 % of 30, 70 % of 20 | 27 of 30, 18 of 20 (90 %) | S2 |
| line and branch coverage | | 99.6 %, 99.2 % (`eq_channel`); 99.3 %, 99.0 % (`brx`) | S2, S3 |
| power at the typical corner, sustained workload | | 43.9 mW a partition; 220.1 mW for `brx` | S2, S3 |
| setup, `eq_channel` | no negative slack | -0.962 ns at one endpoint (estimator, behind 20 repair buffers) | S2 |
| hold, `eq_channel` | no negative slack | -0.002 ns at one SRAM enable | S2 |
| setup, `brx` (partition by its views) | no negative slack | -0.631 ns, 14 endpoints, partition soft_tag into the output merge | S3 |
| hold, `brx`, mode `shift` | no negative slack | -2.421 ns, 160 endpoints between domains | S3 |
| flat timing, `func` slow | no negative slack | setup -0.732 ns (6 endpoints); across the boundary -0.209 ns | S3, `make flat-timing` |
| clk_core latency, skew | 5.1 ns, 0.6 ns | 4.135 ns, 1.042 ns | S3, `make clock-report` |
| gate arrivals, spread over the partition gates | 2.2 ns, 0.15 ns | 1.574 to 1.692 ns, 0.083 ns | S3 |
| clk_chn latency and skew | 2.7 ns, 0.5 ns | 1.615 ns, 0.530 ns | S3 |
| clk_cfg latency and skew | 2.7 ns, 0.5 ns | 1.259 ns, 0.109 ns | S3 |
| partition utilization | 52 % at the final database | 51.8 % | S2, `make utilization` |
| idle power against full-load cell power | at most 15 % | 4.0 % (10.6 mW against 266.6 mW) | S3, `make idle-power` |
| static IR drop | 1.5 % a level | 0.035 % (`eq_channel`), 0.042 % (`brx`), with ideal supplies at the pins | S2, S3 |
| DRC and LVS, `eq_channel` | clean | clean | S2 |
| DRC and LVS, `brx` | clean | LVS: the top's own items pass, the partition counts as clean only once its sign-off passes; DRC not run | S3 |
| scan shift, every chain | every chain shifts at its length | 24 of 24 at the top, 4 of 4 in the partition | S3 |
| four-state reset | no control output unknown | none | S3 |

## Size

The block synthesizes to about 210,900 cells (40,848 a partition and 47,513 at the top, commit
`2471032`), about 2.5 times the plan's 84,000, although the logic area is only about 1.2 times the
plan's in the partition. This miss is open. `BRANCH_UNITS` is 8, the value that gives the total
nearest 84,000. The counts and the reasons are in `runs/cells.rst`.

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
`global_place-`, `place-`, `cts-`, `route-`, `final-` for either level. The project's own checks on
the final netlists and databases are `make scan-shift-eq_channel scan-shift-brx`,
`make reset-four-state RESET_STAGE=final`, `make clock-report`, `make flat-timing`,
`make idle-power` and `make utilization`, each with a `-bad` target that passes only when the check
fails on a spoiled input. Sign-off is `signoff run signoff/LEVEL.toml`, the partition first.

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
