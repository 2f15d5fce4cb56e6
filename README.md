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

![Release 1.6: the receive-path mends laid out afresh on the compact outline](doc/images/nolana_ulrx-release1.6_final.png)

The routed top of release 1.6 with each partition's layout (run record 020).

## Status

This is **release 1.6**, release 1.5's RTL with three mends at its ports
(a granted packet is read whole, the DMRS reference runs on over the whole
transmission, and a timer load or carrier disable inside a symbol body no
longer leaves the partition waiting) and the mend of a race on the
partition's shared read port, laid out afresh on the compact outline. The
clean `make signoff SIGNOFF_ARGS=--record` at ad690ee (run record 020) gave
**SIGNOFF PASS** at `carrier_rx-compact` and `nolana_ulrx-compact`, and every
own check passed, so release 1.6 is **signed off** and is the release to
integrate. Its release runs (`signoff run --release`) were not made.

Release 1.6 draws more power than release 1.5: 22.16 mW in the partition and
92.88 mW for the block at the workload, against 20.44 and 85.78 mW, because
the clock power recovery of releases 1.4 and 1.5 was made by ECO stages on
their own layouts and its partition's clock tree is the flow's own. It has no
spare cells, and its unused revision tie cells are not beside their partners.
Releases 1.0 to 1.5, their ECO stages, sign-off configurations and runs stay
in the tree outside the build and CI and run at commit 04bbb17, where release
1.5 (run record 019) was signed off. The
[Nolana-ULRX release notes](doc/release_notes.rst) give every release.

Closed in release 1.6: the three faults and the read-port race, with a run
of the testbench for each that fails on release 1.5, every target of the
specification below at both levels and every sign-off item.

Open items that the sign-off command lists stand in `tb/pending`, one line an
item with its figure and cause; an own check or target that misses is listed
there under a key without a colon. It holds none for release 1.6. The
[Nolana-ULRX test plan](doc/test_plan.rst), section Mutants, lists two stalls
that probes found at sample rates past the specification's and the mutants
that survive without a test, and its section Not covered what no run checks.
The release notes, section Sign-off of every release, give what the
sign-off leaves to random cycles or to other runs.

## Targets

The limits are the specification's. The release notes, section Targets and
measured figures, give the figures of every release.

| target | limit | release 1.6 (run record 020, ad690ee) | source |
|---|---|---|---|
| setup, partition (slow corner) | no negative slack | +0.430 ns | sign-off, whole run |
| hold, partition | no negative slack | +0.071 ns | sign-off, whole run |
| setup, top (partitions by their views) | no negative slack | +0.496 ns | sign-off, whole run |
| hold, top | no negative slack | +0.022 ns | sign-off, whole run |
| flat timing across the hierarchy | no negative slack | setup +0.385 ns, hold +0.075 ns | own check, `make flat-timing` |
| hold buffers | under 10% of standard-cell area at each level | partition 0.54%, top 1.32% | own check |
| idle power | at most 15% of full load | 8.4% (4.15 of 49.50 mW) | own check, typical corner |
| power at the workload | (figure) | partition 22.16 mW, block 92.88 mW | sign-off |
| core_clk skew | 0.6 ns in a partition, 0.8 ns across the block | 0.255 ns, 0.475 ns | own check, slow corner |
| core_clk insertion delay | 2.7 ns in a partition, 5.1 ns from the pin | 1.812 to 2.067 ns, 2.737 to 3.213 ns | own check, slow corner |
| scan chains | six per partition, six at the top | six and six, all 28,739 flops shifted | own check |
| lane throughput | at most 1,000 cycles per 1,000 user-samples | 1,000 (partition), 998 (top). LANE_CYCLES equals LANE_SAMPLES in every cycle. The top bench reads LANE_CYCLES and then LANE_SAMPLES while passes run, so its quotient is low by the user-samples taken between the two reads. | sign-off, bench figures |
| static IR drop | 1.5% per level | partition 0.037%, top 0.087% (VDD) | sign-off |
| outline | partition at most 2,040,000 um2, top at most 9,910,000 um2 | 2,034,554 and 9,375,803 um2 | sign-off, goals |
| starting utilization | 53% | partition 53.3% on release 1.1's outline, top 53.6% | outline scripts |
| whole-block utilization | (figure) | 63.4% of the top's core of 9,111,634 um2 | sign-off areas |
| cell count (estimate) | partition about 17,000, top about 14,000 | 28,349 and 12,010 at synthesis | sign-off, synth_cells |

## Building and checking

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3 with numpy and pytest,
the tools listed in [`tools/README.rst`](tools/README.rst), and the installed
`signoff` command, which is the project's sign-off. Link `build/` to a scratch
folder before the first build if the checkout should stay small.

Test command: ``make ci``

`make ci` runs the model's tests, both levels' function checks and early
sign-off, the flow of both outlines through placement and the own checks in
four lanes, and closes with a line `N passed, N failed`. At 739e053 it took
11.9 minutes from a clean checkout with an empty HOME (`12 passed, 0
failed`); the runs table, section Landing checks, lists each such run.

`make signoff` builds release 1.6 in `build/carrier_rx-compact` and
`build/nolana_ulrx-compact` and signs it off under `signoff/carrier_rx.toml`
and `signoff/nolana_ulrx.toml`. Releases 1.0 to 1.5 build at commit 04bbb17
with the make variable `RELEASE`.

| target | what it does |
|---|---|
| `make signoff` | Rebuilds both levels of the release from the checkout to GDS, runs the partition's whole sign-off as soon as its layout is done, builds the top and runs the own checks beside it, then the top's whole sign-off (only SIGNOFF PASS counts) and hold by class, and closes with a pass and fail count. `SIGNOFF_ARGS=--record` records the figures. From a clean checkout it takes about an hour (54 minutes for release 1.6, run record 020). |
| `make handoff` | Builds the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF and SDC by mode and corner) from the final layouts, with `MANIFEST.rst` naming each file's command, run and commit (`HANDOFF_RUN`). |
| `make pin-order` | Writes [Pin order, compact outline](doc/pin_order_compact.rst) from the final layouts of release 1.6. [Pin order](doc/pin_order.rst) is release 1.0's. |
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
| `flow/` | floorplan, pin, macro, power grid, scan, placement, clock tree, routing and ECO scripts (those of releases 1.2 to 1.5 run at commit 04bbb17) |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/`, `designs/` | sign-off configurations and design descriptions, `NAME.toml` and `NAME.json` of release 1.6, the others of releases 1.2 to 1.5 |
| `eco/` | the RTL patches of ECO 1 to ECO 5, which make applies to a copy of `rtl/` at commit 04bbb17 for releases 1.2 to 1.5; all five are in release 1.6's `rtl/` |
| `runs/` | the [Runs](runs/runs.rst) table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each one runs ([Tools](tools/README.rst)) |
