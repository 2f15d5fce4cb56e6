# Nolana-ULRX

Nolana-ULRX is the NB-IoT NTN single-tone uplink receiver of one beam of a
LEO satellite's regenerative base station. It takes four 180 kHz carriers as
interleaved 12-bit I/Q samples, demodulates up to 32 single-tone users on
each carrier at 3.75 kHz spacing, tracks every user's residual Doppler with a
second-order loop, combines the repetitions of each resource unit and hands
soft bits to the decoder. It is built in IHP SG13G2 at a core clock of
115.2 MHz as the top level `nolana_ulrx`, which holds four hardened copies of
the carrier partition `carrier_rx` with four SRAMs each, its own logic in a
centre column and two soft-bit SRAMs, 18 SRAMs in all.

![Release 1.5: release 1.4's top and partitions with the partition's clock buffers resized again](doc/images/nolana_ulrx-compact-eco4_final.png)

The routed top of release 1.5 with each partition's layout (run record 019).

## Status

This is **release 1.5**, at commit 5f73413, release 1.4 with ECO 4. It
resizes 131 more buffers of the partition's `core_clk` tree under split port
windows (the registers on data ports within 20 ps of release 1.3's clock
arrival, those that the reset alone reaches within 150 ps), with no cell
added, removed or moved, and moves REVISION to 0x0000_0105 in metal alone.
The clean `make signoff SIGNOFF_ARGS=--record` at 620d6f8 (run record 019)
gave **SIGNOFF PASS** at `carrier_rx-compact-eco4` and
`nolana_ulrx-compact-eco4`, and every own check passed, so release 1.5 is
**signed off** and is the release to integrate. The release runs at
5f73413 gave SIGNOFF PASS at both levels too, with every recorded figure
equal. The partition draws 20.44 mW at the workload
against its goal of 20.8 mW, and the block 85.78 mW against 87.8 mW.
Release 1.4 (e422573, run record 018) is not signed off. The
[Nolana-ULRX release notes](doc/release_notes.rst) give every release.

Closed in release 1.5: every target of the specification below at both
levels, every sign-off item, the power goals of the clock power recovery,
REVISION 0x0105 in metal, and the two port windows.

Open items that the sign-off command lists stand in `tb/pending`, one line an
item with its figure and cause; an own check or target that misses is listed
there under a key without a colon. It holds the two power goals of release
1.4, met in release 1.5, and two rows of release 1.0 alone (the top's
utilization and its flat hold miss). The [Nolana-ULRX test plan](doc/test_plan.rst), section Mutants,
lists two stalls that probes found at sample rates past the specification's
and the mutants that survive without a test, and its section Not covered
what no run checks. The release notes, section Sign-off of every release,
give what the sign-off leaves to random cycles or to other runs.

## Targets

The limits are the specification's. The release notes, section Targets and
measured figures, give the figures of every release.

| target | limit | release 1.5 (run record 019, 620d6f8) | source |
|---|---|---|---|
| setup, partition (slow corner) | no negative slack | +0.373 ns | sign-off, whole run |
| hold, partition | no negative slack | +0.060 ns | sign-off, whole run |
| setup, top (partitions by their views) | no negative slack | +0.676 ns | sign-off, whole run |
| hold, top | no negative slack | +0.074 ns | sign-off, whole run |
| flat timing across the hierarchy | no negative slack | setup +0.324 ns, hold +0.062 ns | own check, `make flat-timing` |
| hold buffers | under 10% of standard-cell area at each level | partition 0.58%, top 0.88% | own check |
| idle power | at most 15% of full load | 8.7% (3.79 of 43.78 mW) | own check, typical corner |
| power at the workload | (figure) | partition 20.44 mW, top 85.78 mW | sign-off |
| core_clk skew | 0.6 ns in a partition, 0.8 ns across the block | 0.554 ns, 0.623 ns | own check, slow corner |
| core_clk insertion delay | 2.7 ns in a partition, 5.1 ns from the pin | 1.678 to 2.232 ns, 2.500 to 3.123 ns | own check, slow corner |
| scan chains | six per partition, six at the top | six and six, all 28,739 flops shifted, 175 spare flops off the chains | own check |
| lane throughput | at most 1,000 cycles per 1,000 user-samples | 1,000 (partition), 998 (top). LANE_CYCLES equals LANE_SAMPLES in every cycle. The top bench reads LANE_CYCLES and then LANE_SAMPLES while passes run, so its quotient is low by the user-samples taken between the two reads. | sign-off, bench figures |
| static IR drop | 1.5% per level | partition 0.034%, top 0.098% (VDD) | sign-off |
| outline | partition at most 2,040,000 um2, top at most 9,910,000 um2 | 2,034,554 and 9,375,803 um2 | sign-off, goals |
| starting utilization | 53% | as release 1.1 (layout kept) | outline scripts |
| whole-block utilization | (figure) | 62.4% of the top's core of 9,111,634 um2 | sign-off areas |
| cell count (estimate) | partition about 17,000, top about 14,000 | 27,701 (ECO 1's netlist) and 12,348 at synthesis. The layout keeps release 1.4's cells, 131 of the partition's clock buffers resized again. | sign-off, synth_cells |
| ECO 4 power (own goals) | partition at most 20.8 mW, block at most 87.8 mW | 20.44 mW and 85.78 mW | sign-off, goals |
| ECO 4 cells (own goals) | partition at most 141 resized (the stage's estimate), none added, removed or moved; top at most 1 added and 1 removed (the tie cells that gain and lose a net), none resized or moved | partition 131 resized, 0 added, 0 removed, 0 moved; top 1 added, 1 removed, 0 resized, 0 moved | sign-off, frozen and goals |
| port-register windows | against release 1.3's arrival, slow and fast: data-port registers within 20 ps, those on the reset alone within 150 ps | data -11.5 and -6.7 ps worst, reset +133.5 and +45.9 ps, none over | own check, `make carrier-port-window` |

## Building and checking

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3 with numpy and pytest,
the tools listed in [`tools/README.rst`](tools/README.rst), and the installed
`signoff` command, which is the project's sign-off. Link `build/` to a scratch
folder before the first build if the checkout should stay small.

Test command: ``make ci``

`make ci` runs the model's tests, both levels' function checks and early
sign-off, the flow of both outlines through placement, the own checks and the
benches of releases 1.2 to 1.5 in five lanes, and closes with a line
`N passed, N failed`. At 3fab91b it took 12.9 minutes from a clean checkout
with an empty HOME (`24 passed, 0 failed`).

The make variable `RELEASE` selects the release, and `make signoff` with no
variable builds the latest one, release 1.5:

| release | make variables | build folders | sign-off configurations |
|---|---|---|---|
| 1.5 | none, or `RELEASE=1.5` | release 1.4's, then `build/carrier_rx-compact-eco4`, `build/nolana_ulrx-compact-eco4` and `build/eco4` | `signoff/carrier_rx-eco4.toml`, `signoff/nolana_ulrx-eco4.toml` |
| 1.4 | `RELEASE=1.4` | release 1.3's, then `build/carrier_rx-compact-eco3`, `build/nolana_ulrx-compact-eco3` and `build/eco3` | `signoff/carrier_rx-eco3.toml`, `signoff/nolana_ulrx-eco3.toml` |
| 1.3 | `RELEASE=1.3` | release 1.2's, then `build/carrier_rx-compact-eco2`, `build/nolana_ulrx-compact-eco2` and `build/eco2` | `signoff/carrier_rx-eco2.toml`, `signoff/nolana_ulrx-eco2.toml` |
| 1.2 | `RELEASE=1.2` | release 1.1's, then `build/carrier_rx-compact-eco1`, `build/nolana_ulrx-compact-eco1` and `build/eco1` | `signoff/carrier_rx-eco1.toml`, `signoff/nolana_ulrx-eco1.toml` |
| 1.1 | `OUTLINE=compact` or `RELEASE=1.1` | `build/carrier_rx-compact`, `build/nolana_ulrx-compact` | `signoff/NAME.toml -D outline=-compact` (and for the top `-D partition_views=build/carrier_rx-compact/final_abstract`) |
| 1.0 | `OUTLINE=base` or `RELEASE=1.0` | `build/carrier_rx`, `build/nolana_ulrx` | `signoff/NAME.toml` |

| target | what it does |
|---|---|
| `make signoff` | Rebuilds both levels of the release from the checkout to GDS with its ECOs, runs the partition's whole sign-off as soon as its layout is done, builds the top and runs the own checks beside it, then the top's whole sign-off (only SIGNOFF PASS counts) and hold by class, and closes with a pass and fail count. `SIGNOFF_ARGS=--record` records the figures. From a clean checkout it takes about an hour and a quarter (84 minutes for release 1.5, run record 019). |
| `make handoff` | Builds the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF and SDC by mode and corner) from the final layouts, with `MANIFEST.rst` naming each file's command, run and commit (`HANDOFF_RUN`). |
| `make pin-order` | Writes [Pin order, compact outline](doc/pin_order_compact.rst) (releases 1.1 to 1.5) or [Pin order](doc/pin_order.rst) (`OUTLINE=base`) from the final layouts. |
| `make checks` | Runs the own checks that the sign-off command does not make, which the test plan lists in its section Own checks. |
| `make flat-timing` | Times the top's netlist and the four partition copies' netlists together on the final layouts, with each level's parasitics, setup at the slow corner and hold at the slow and fast corners in `func` and `shift`. It fails on negative slack and wherever it cannot judge. `FLAT_TRIAL=1` takes the top before routing and never passes, and `make flat-timing-self-test` passes only when the check finds one partition copy's parasitics missing. Both need the routed partition, so they stay out of the landing checks. |
| `make hold-classes` | Breaks each level's hold down by class of path (SRAM inputs by kind, shift paths, ports, the `core_clk` and `axi_clk` crossing, gated against free-running sinks) on the sign-off runs' layouts, and fails where the classes do not add up to the hold-buffer figure or differ from the sign-off's worst slack. |
| `make run-pictures RUN_PICTURES=DIR` | Draws the routed partition and both levels' congestion from the final databases. |
| `make carrier-power-breakdown` | Prints the partition's power at the workload by group and clock-tree level from the release's sign-off run, figures only. |

The top's sign-off takes the kit's main DRC rules only (`[decks] extra_rules
= false`), because the extra rules take over an hour over its core. The
partition's keeps them.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | [Nolana-ULRX specification](doc/specification.rst), [Nolana-ULRX interface specification](doc/interface.rst), [Nolana-ULRX design review](doc/design_review.rst), [Nolana-ULRX test plan](doc/test_plan.rst), [Nolana-ULRX integration notes](doc/integration.rst), the pin orders and the [Nolana-ULRX release notes](doc/release_notes.rst) |
| `rtl/` | SystemVerilog: `lib/` wrappers, `carrier/` the partition, `top/` the top level |
| `model/` | Python reference model, bit-exact at `sym_*` and `dec_*`, with its unit tests |
| `tb/`, `tests/` | testbenches of both levels, open items, the case generator and its cases |
| `constraints/` | SDC of both levels by mode, and for the flow |
| `flow/` | floorplan, pin, macro, power grid, scan, placement, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/`, `designs/` | sign-off configurations and design descriptions of every release |
| `eco/` | the RTL patches of ECO 1 to ECO 4, applied by make in order to a copy of `rtl/` |
| `runs/` | the [Runs](runs/runs.rst) table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each one runs ([Tools](tools/README.rst)) |
