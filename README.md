# GIENAH-BRX

GIENAH-BRX is the return-link TDMA burst equalizer of a satellite gateway's channel unit. It takes
the samples of 2,048 GMSK and pi/4-QPSK carriers from the channelizer, derotates and resamples each
burst with the user's delay and Doppler record, equalizes it in one of four 16-state MLSE channels,
and returns 4-bit soft values with the burst's tag, while a tracking loop updates every user's
record from its bursts. It is built in IHP SG13G2 as the top `brx`, which holds four copies of the
hardened partition `eq_channel` and 16 SRAM macros, with clk_core at 120 MHz.

![brx after placement](runs/images/brx_place.png)

The picture shows the top after placement (run P4): the four partitions along the north edge, the
top's cells coloured by unit in the south strip, and the four user-state SRAMs on the south edge.

## Status

The design is **not signed off**. The RTL of both levels is complete at full size and passes the
testbench at both levels, and both levels are placed at 120 MHz. Clock trees, routing, GDS and the
full sign-off run have not been done yet, so every layout, timing and deck check of `signoff` is
open and listed in `signoff/pending`.

| item | state |
|---|---|
| specification, interface, reference model | written; the model is bit-exact to the RTL on every bench case |
| RTL, both levels | complete; not frozen |
| testbench (11 runs) | passes at both levels, with the lock, design and mutant checks (sign-off `--only`) |
| constraints, `func` and `shift` | written; `signoff --early` passes at both levels |
| floorplan, power grid, scan, placement | both levels placed with timing met; floorplan and scan check passes |
| clock trees, routing, GDS, views, full sign-off | not started |

## Targets and results

Figures are from the runs in `runs/`, named by run and commit. Figures from placement use
estimated wires and ideal clocks, so they are not sign-off figures.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained throughput (`bench_msym_per_s`) | at least 47.5 Msym/s | 48.003 | bench run `workload`, `6609d84` |
| clk_core setup slack after placement, `eq_channel` | -0.42 ns or better (trial target) | +0.039 ns, TNS 0 | P3, `ab61205` |
| clk_core, clk_chn, clk_cfg setup slack after placement, `brx` | -0.42 ns or better (trial target) | +0.039, +3.321, +8.291 ns, TNS 0 | P4, `ab61205` |
| partition utilization | 52 % at the final database | 49.3 % at placement (the plan allows 15 % for tree and repair) | P3, `ab61205` |
| mutants caught, `brx` | 85 % of 30, 70 % of 20 | 26 of 30, 20 of 20 | sign-off `mutants`, `6609d84` |
| mutants caught, `eq_channel` | 85 % of 30, 70 % of 20 | 27 of 30, 18 of 20 | sign-off `mutants`, `6609d84` |
| setup and hold at sign-off, both modes and corners | no negative slack | not run | |
| clk_core insertion, skew, gate arrivals | 5.1 ns, 0.6 ns, 2.2 ns (spread 0.15 ns) | not run (no clock tree yet) | |
| clk_chn and clk_cfg insertion and skew | 2.7 ns, 0.5 ns | not run | |
| idle power against full-load cell power | at most 15 % | not run | |
| static IR drop | 1.5 % a level (3 % in all) | not run | |
| DRC and LVS | clean | not run | |

## Size

The block synthesizes to about 210,900 cells (40,848 a partition and 47,513 at the top, commit
`2471032`), about 2.5 times the plan's 84,000, although the logic area is only about 1.2 times the
plan's in the partition. This miss is open. `BRANCH_UNITS` is 8, the value that gives the total
nearest 84,000. The counts and the reasons are in `runs/cells.rst`.

## Building and testing

The test command of continuous integration is

    make ci

which runs the reference model's tests, the unit testbenches, the testbench with the lock, design
and mutant checks of `signoff` at both levels, the flow of `eq_channel` through placement and its
abstract, the top's synthesis, `signoff run --early` on both levels, and the floorplan and scan
check with the test that it fails on a turned macro. Other targets: `make place-eq_channel`,
`make place-brx` (and `synth-`, `floorplan-`, `grid-`, `global_place-` for either level),
`make congestion-LEVEL`, `make check-floorplan-LEVEL`, `make -f tb/unit/unit.mk unit`.

Tools the project needs, all installed on the build machine: the `signoff` command (the project's
sign-off; only SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, KLayout, Python 3 with NumPy, and the IHP
SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `brx_pkg.sv` holds the shared arithmetic |
| `tb/` | the testbench `brx_tb.sv` and the unit testbenches in `tb/unit/` |
| `model/`, `tests/cases/` | the reference model and the cases that it generates |
| `flow/` | constraints by level and mode, ORFS settings and the project's Tcl stages |
| `signoff/`, `designs/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, physical design, verification plan and design review |
| `runs/` | the table of runs, run records, layout pictures and report excerpts |
