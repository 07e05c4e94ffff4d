# GIENAH-BRX

GIENAH-BRX is the return-link TDMA burst equalizer of a satellite gateway's channel unit. It takes
the samples of 2,048 GMSK and pi/4-QPSK carriers from the channelizer, derotates and resamples each
burst with the user's delay and Doppler record, equalizes it in one of four 16-state MLSE channels,
and returns 4-bit soft values with the burst's tag, while a tracking loop updates every user's
record from its bursts. It is built in IHP SG13G2 as the top `brx`, which holds four copies of the
hardened partition `eq_channel` and 16 SRAM macros, with clk_core at 120 MHz.

![brx routed](runs/images/brx_final.png)

The picture shows the routed top of run S9 (run S10 changes only its ECO's cells and wires): the
four partitions along the north edge and the top's own logic and the four user-state SRAMs in the
south strip.

## Status

The design is **not signed off**. Both levels have been taken from RTL to GDS at full size and
120 MHz and `signoff` has been run in full on each (the top's last run, S10, without its DRC). The
partition `eq_channel` (run S8) passes every check but `rtl`, the formal comparison of its netlist
with the RTL, which is open. The top `brx` (run S10) meets functional setup and hold at every corner
after an ECO on its extracted wires, but that ECO's routing left one of the six clock trunk nets
open at the input of the buffer that it feeds, which fails routing, parasitics and LVS; shift-mode
hold, six capacitance limits and `rtl` are open too. Its DRC was not run on S10; on S9's layout it
found ten minimum-area violations on the trunk nets and nothing else (S7's layout was clean). What
fails is listed with its figure in `signoff/pending`, and the runs are recorded in `runs/`
(`runs/index.rst` is the table of runs).

Surviving mutants, within sign-off's bars but each still wanting a better test (not written
yet): in `eq_channel` (S8) a constant bit in a branch-metric energy sum, a bit of the saturation
bound in `brx_pkg`, a branch-metric sign register stuck at 1, the estimator's lag-tap enable stuck
at 1 and the traceback's `survivor_read` left unreset; in `brx` (S10) a bit of the tap table's
partial sum, a bit of a branch unit's received sample, the output merge's `last_served` left
unreset and an ingress word gate's clock inverted.

The RTL is **frozen** at commit `2ba858c` (`runs/rtl_freeze.rst`): a later change needs a reason from
a report, a review finding or a failing test. Coverage runs in continuous integration.

| item | state |
|---|---|
| specification, interface, reference model | written; the model is bit-exact to the RTL on every bench case |
| RTL, both levels | complete; frozen at `2ba858c` |
| testbench (11 runs), coverage, mutants | pass at both levels |
| constraints, `func` and `shift` | written; `signoff --early` passes at both levels |
| floorplan, power grid, scan, placement | both levels placed; floorplan and scan check passes |
| clock trees | the partition's by the stock builder, with the pin channel fed from its open end; the top's clk_core trunk and H by script, its taps balanced to the partitions' leaves, scan_clk balanced over the domains in shift |
| routing, GDS, partition views | both levels routed; views per corner, each in a session of its own; the top's ECO on extracted wires |
| sign-off, `eq_channel` | run S8: 27 checks pass (slack, electrical, clocks, DRC, LVS, gatesim, power, IR among them); `rtl` open |
| sign-off, `brx` | run S10 without DRC: functional slack, clocks, gatesim, equiv, crossings, power, IR, macros, antenna, coverage, mutants and 11 more pass; routing, parasitics, LVS (one trunk net open after the ECO), electrical (6 capacitance), shift-mode slack, `rtl` and levels open |
| own checks | scan shift, four-state reset, idle power and utilization pass; clk_core skew and flat timing (shift mode, trunk parasitics) open |

## Targets and results

Figures are from the runs in `runs/`, named by run. Runs S8 (partition, commit `d37abba`) and S10
(top: S9's routed database, commit `4c5b7c9`, with the ECO and final stages of commit `b51dbdf`) are
the latest; `runs/s4_s5_signoff.rst` records them with S6, S7 and S9.
Sign-off slack is at the slow corner for setup and the fast corner for hold, in mode `func`
unless stated.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput (`bench_msym_per_s`) | at least 47.5 Msym/s | 48.003 | S8, S10 |
| mutants caught, `brx` | 85 % of 30, 70 % of 20 | 26 of 30 (86.7 %), 20 of 20 | S10 |
| mutants caught, `eq_channel` | 85 % of 30, 70 % of 20 | 27 of 30, 18 of 20 (90 %) | S8 |
| line and branch coverage | 90 % | 99.6 %, 99.2 % (`eq_channel`); 99.3 %, 99.0 % (`brx`) | S8, S10 |
| power at the typical corner, sustained workload | | 43.63 mW a partition; 219.4 mW for `brx` | S8, S10 |
| setup, `eq_channel` | no negative slack | +0.381 ns | S8 |
| hold, `eq_channel` | no negative slack | +0.061 ns | S8 |
| setup and hold, `brx`, mode `func` | no negative slack | setup +0.151 ns, hold +0.017 ns | S10 |
| hold and removal, `brx`, mode `shift` | no negative slack | hold -0.435 ns (12 endpoints into clk_chn's registers), removal -0.080 ns at `u_sync_chn` | S10 |
| flat timing, `func` | no negative slack | setup +0.170 ns (slow), hold +0.017 ns (fast) | S10, `make flat-timing` |
| clk_core latency, skew | 5.1 ns, 0.6 ns | 3.884 ns, 0.701 ns | S10, `make clock-report` |
| gate arrivals, spread over the partition gates | 2.2 ns, 0.15 ns | 1.483 to 1.685 ns, 0.143 ns | S10 |
| clk_chn latency and skew | 2.7 ns, 0.5 ns | 1.817 ns, 0.198 ns | S10 |
| clk_cfg latency and skew | 2.7 ns, 0.5 ns | 1.303 ns, 0.116 ns | S10 |
| partition utilization | 52 % at the final database | 51.7 % | S8, `make utilization` |
| static IR drop | 1.5 % a level | 0.030 % (`eq_channel`), 0.036 % (`brx`), with ideal supplies at the pins | S8, S10 |
| idle power against full-load cell power | at most 15 % | 4.2 % (11.10 mW against 265.48 mW) | S9, `make idle-power` |
| DRC and LVS, `eq_channel` | clean | clean | S8 |
| DRC and LVS, `brx` | clean | DRC: 10 minimum-area violations on the trunk nets (S9; S7 clean; S10 not run); LVS: one trunk net open (S10) | S7, S9, S10 |
| scan shift, every chain | every chain shifts at its length | 24 of 24 at the top, 4 of 4 in the partition | S10, S8 |
| four-state reset | no control output unknown | none | S10 |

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
`global_place-`, `place-`, `cts-`, `route-`, `final-` for either level. At the top, the final stage first runs the ECO
(`flow/scripts/eco.tcl`, settings in `flow/brx/eco.mk`), which repairs the routed database on its
extracted wires and routes again the nets that it touched. The project's own checks on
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
