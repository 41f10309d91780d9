# Marimba-RLM

Marimba-RLM is the radio-link-monitoring block of a low-power 5G NR modem. At each DRX wake-up it
captures the serving cell's SSB burst from two antennas, finds the PSS by time-domain correlation
at three frequency hypotheses, transforms the four SSB symbols and turns PSS, SSS and PBCH DMRS
quality into an SINR, a hypothetical PDCCH BLER and a filtered in-sync or out-of-sync decision.
It is one flat block in ASAP7 at 1.125 GHz with nine SRAMs (four `fakeram_256x128` ring banks,
one `fakeram7_256x32` tap store and four `fakeregfile_64x64` FFT banks), seven regional clock
gates and ten scan chains.

<img src="runs/layout.png" width="640" alt="final layout, cells coloured by unit">

The picture is release 1.1's database (run 013). Release 1.2 differs from it by 11 cells added
and 9 removed, below the picture's resolution; run 015's record lists them with their places.

Release 1.2 (tag `release-1.2`, commit a6a8356) is release 1.1's routed database with one functional ECO:
every `core_rst_n` pulse, whatever its length, is now taken alike by the core and the fab and
sample sides (Marimba-RLM interface, section Short core reset pulse). The ECO is a script on the
routed database (`make eco-reset`), and its own sign-off configuration,
`signoff/marimba_rlm_reset_eco.toml`, ends SIGNOFF PASS (run 015). `make signoff` still rebuilds
release 1.1's database from the frozen RTL (commit 3e5bca4) and signs it off with
`signoff/marimba_rlm.toml`. The RTL and bench changes of the ECO stand as patches in `eco/`.

## What changed in release 1.2

- The patched `clock_control` lets the core alone decide on a `core_rst_n` pulse: `rst` holds
  for at least 8 cycles once entered, a new flop `core_open` reopens the fab and sample ports
  only after the core's decision, the fab side drops and flushes only on a synchronized `rst`,
  and the sample side's plain synchronizer of the pin is gone. Five new bench runs
  (`reset_pulse_*`) fail on the frozen RTL and pass on the patched copy (run 015).
- `eco/reset.tcl` writes the change on release 1.1's routed database gate by gate: 11 cells
  added in fill sites, 9 removed, none moved or resized, 44 nets routed again (30 whose pins
  changed and 14 neighbours). Pins, outline, power grid and clock tree are kept, and sign-off's
  `[frozen]` check holds them to release 1.1's database. `equiv` proves the ECO netlist equal to
  the patched RTL's synthesis (`make eco-synth`).
- Chain 8 has 541 stages instead of 543. `core_rst_n` times against `core_clk` only in the
  hand-off views, now in `views/reset_eco/`; the LEF is unchanged (integration notes, sections
  Resets, Scan and Hand-off views).
- The sign-off settings that both configurations share are in `signoff/marimba_rlm.common.toml`.

## What changed in release 1.1

- The pins follow a fixed map, set and fixed at the floorplan, with every bus contiguous and in
  index order (integration notes, section Pins). Release 1.0 had its buses in the string order of
  the pin names and placed the pins again after a first global placement. The LEF abstract and
  the Liberty views in `views/` are new for that reason.
- `make signoff` builds the hand-off views before it runs the command. From a clean clone of
  release 1.0, `make signoff` ended SIGNOFF FAIL on `rebuilt` alone, because nothing built the
  views that it compares (run 012). Release 1.0's own release run had passed on views built by
  hand in the same checkout.
- CI runs the flow through global placement only, with the function checks beside it.
- The flow runs at 8 threads whatever `THREADS` is given, and a check or report at another
  thread count no longer marks a stage stale.
- One proc places the buffers of the `scan_en` tree, the clock tree's leaf-span cut and the
  ECO's slew step.

Every figure of the table below differs from release 1.0's because the placement changed with
the pins. Run 013's record compares them with run 011 and says where each difference comes from.

## Targets and results

Release 1.2's figures come from its ECO database and the ECO's sign-off in run 015 (section
Release run of its record, commit a057778); the others name their run. Release 1.1's figures are
in run 013's record and, where they differ, beside release 1.2's here.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk at SS, 5% OCV, 25 ps uncertainty | 888.9 ps | setup WNS +7.1 ps (func), +358.4 ps (shift at 10 ns; release 1.1 +259.3 ps on a path that the ECO removed), sign-off | run 015, a057778 |
| hold at SS and FF, both modes | no violation | WNS +6.9 ps (FF, func and shift), sign-off | run 015, a057778 |
| core_clk insertion at SS | 350 ps or less | 319.1 ps to the latest leaf, `make eco-checks`; sign-off's clock latency 273.3 ps | run 015, a057778 |
| core_clk skew at SS | 80 ps or less | 42.0 ps over every flop and SRAM clock pin, `make eco-checks`; sign-off's 38.5 ps | run 015, a057778 |
| core flops behind a regional gate | 85% or more | 95.4% (8,395 of 8,800) | run 015, a057778 |
| SLVT cells | 25% or less | 0.9% (778 of 88,498 cells), `make eco-checks` | run 015, a057778 |
| outline (frozen at the RTL freeze) | die 34,880 to 34,950 um2, core aspect 1.49 to 1.51 | 227.664 x 153.36 um, 34,915 um2; core 223.344 x 149.04 um, aspect 1.499 | run 015, a057778 |
| pins | a fixed map, each bus in index order | 225 signal pins where the map puts them, fixed, `make check-floorplan` on the ECO database | run 015, a057778 |
| signal layers | M1 to M7 | M2 to M7 used, sign-off routing passes | run 015, a057778 |
| static IR drop, each rail | 3% or less | 1.70% (11.9 mV) in the search window, 2.57% (18.0 mV) in the symbol window, sign-off (against 0.7 V) | run 015, a057778 |
| power at 888.9 ps | (no limit) | 51.8 mW in the search window, 40.0 mW in the symbol window | run 015, a057778 |
| DRC beyond a stock block's / router violations | none | 0 / 0 | run 015, a057778 |
| ECO: cells added / removed / moved / resized, nets routed again | goals 11 / 9 / 0 / 0 / 60 at most, set from the patch | 11 / 9 / 0 / 0 / 44 | run 015, a057778 |
| lanes L | 12 to 16 | 12 | bench run workload, run 015 |
| lag cycles x L | 1,536 or less | 128 x 12 = 1,536 | bench run workload, run 015 |
| coverage | 90% of lines and branches | 97.4% of lines, 96.4% of branches (patched copy) | run 015, a057778 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) by the released runs, 90.0% (27 of 30) with the pulse runs; 85% (17 of 20) in control (patched copy) | run 015, a057778 |
| cells | about 82,000 at 12 lanes (the plan's 50,000 corrected at the first synthesis) | 81,955 at the patched RTL's synthesis (release 1.1: 82,277) | run 015, a057778 |
| CI | about 20 minutes | 14 min 16 s from a clean clone with an empty HOME, alone on the machine | ba4fef1 |

The plan first estimated 50,000 cells. The first synthesis at 12 lanes gave about 82,000 (runs/001),
because the lanes, post processor, tap rotator and FFT butterfly each came out larger than their
budgets, and the plan's size was corrected to that figure. Sign-off's own size ceiling is met.

IR drop is given as sign-off reports it, against the TT supply of 0.7 V. Against the
specification's 0.63 V at SS the symbol window's 18.0 mV is 2.86%, within the 18.9 mV
that 3% allows.

## What is closed and what is open

- Release 1.2's sign-off (run 015, `make eco-signoff` on the ECO database):
  SIGNOFF PASS with 30 checks passed: lock, rebuilt, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals. Antenna, levels and faults had nothing to judge (no antenna rules in the kit, no hardened block, no project fault), and record wrote the configuration's rows of `runs/signoff.csv`. The symbol window's power and IR
  pass on the ECO database passes too (40.0 mW, 2.57%). `signoff run signoff/marimba_rlm_reset_eco.toml --release`:
  SIGNOFF PASS with 31 checks passed, record among them (run 015, at 34f3e96).
- Release 1.1's rebuild in run 015 (`make signoff` from a clean clone at 57a9b5f, the
  release's start database; run 015's record says how the checkout moved on during it):
  SIGNOFF PASS with 29 checks passed, and its own checks (floorplan and pin map with the self test, clock report, scan shift simulation, four-state simulation) pass.
- Run 016 rebuilt release 1.2 from a clean clone of a6a8356 on a new machine, under `signoff
  1.6d`: `make signoff` ended SIGNOFF PASS with 29 checks and the same figures as run 015, its
  own checks passed and its pictures and clock report came out equal to the committed ones;
  `make eco-reset` gave the same patch; the ECO's hand-off views came out byte for byte equal to
  `views/reset_eco/`, whose timing check passed (largest difference 4.1 ps); and `signoff run
  signoff/marimba_rlm_reset_eco.toml --release` ended SIGNOFF PASS with 31 checks, the same
  figures and `record` among them. The tags `release-1.0`, `release-1.1` and `release-1.2`,
  lost with the old machine, were made again at b26f99c, 913fbdc and a6a8356.
- `[frozen]` holds ports, pins, pin order, outline, clock tree and placement to release 1.1's
  routed database. Its exceptions are named in the configuration: `core_open_reg` joins the
  clock tree, and the sample side's two synchronizer flops and seven gates and buffers that only
  served the removed logic leave the placement. Fill cells under the new cells give way and are
  not counted.
- `equiv` proves every output, register, clock, reset and macro input of the ECO netlist equal
  to the patched RTL's synthesis, with `scan_en` at 0 (no point left to random cycles). `rtl`
  against the patched RTL leaves 45 of 31,247 points to 20,000 random cycles, as release 1.1 did
  51.
- The crossing from `core_rst_n` into `core_open_reg` is listed with the scheme `other`, which
  sign-off takes on its reason alone and prints as not verified (see Known weak points).
- The bench's twelve runs pass on the ECO netlist in sign-off's `gatesim`, from three random
  starts and from all ones (run 015). The five pulse runs, which the full configuration runs on
  the patched RTL (`[[extra_bench]]`, since the bench holds twelve runs at most), pass sign-off's
  `gatesim` on the patched synthesis and on the ECO netlist, from the same four starts, in the
  configuration's variant `runs=pulse` (`make eco-gatesim-pulse`, run 016 at c0bdb75, SIGNOFF
  PARTIAL with design, bench and gatesim passed, since `--only` leaves the rest out).
- `make eco-core-open` proves on the ECO netlist that `core_open_reg`'s D input is 1 whenever
  `scan_en` is 1 (design review C10) and 0 whenever `scan_en` is 0 and the core's reset
  synchronizer holds the reset (the reason of the `core_rst_n` crossing into the flop), whatever
  the flops hold; its self test fails a copy for each property with one input of the patch's
  AO21 tied (run 016).
- The project's own checks on the ECO database (`make eco-checks`): the outline and pin map,
  the clock report and SLVT share, and the scan shift simulation through all ten chains pass;
  the four-state simulation passes on the patched RTL. `make eco-handoff-check` passes at 10 ps
  on every port (largest difference 4.1 ps) and its self test fails the spoiled view.
- `signoff/pending` is empty.

## Hand-off views

`make handoff` builds the views for chip integration from the ECO stage's database of release
1.1 into `build/handoff/`, and `make eco-handoff` builds release 1.2's from the ECO database into
`build/eco_reset/handoff/`, with the same scripts. The LEF abstract and the Liberty timing
abstracts are committed, release 1.1's in `views/` (`make handoff-views`) and release 1.2's in
`views/reset_eco/` (`make eco-handoff-views`), and each configuration's `[[rebuilt]]` holds its
copies equal to the rebuilt ones. Release 1.2's LEF equals release 1.1's. How to use them is in
the integration notes (Marimba-RLM integration notes, section Hand-off views). For release 1.2
read `build/eco_reset/handoff/` and `views/reset_eco/` below.

| view | file | committed |
|---|---|---|
| GDS (the one sign-off reads) | `build/handoff/marimba_rlm.gds` | no |
| Verilog netlist, without and with taps, fill and decaps | `marimba_rlm.v`, `marimba_rlm_physical.v` | no |
| DEF | `marimba_rlm.def` | no |
| SPEF (one extraction serves SS, TT and FF: the kit's rules hold one RC corner) | `marimba_rlm.spef` | no |
| LEF abstract (pins on the north, east and south edges, M9 power pins, M1 to M7 obstructions) | `views/marimba_rlm.lef` | yes |
| Liberty timing abstracts, one a mode and corner, each written in its own session | `views/marimba_rlm_{func_ss,func_tt,func_ff,shift_ss,shift_ff}.lib` | yes |
| SDC for both modes at the modem top, plain numbers | `marimba_rlm_{func,shift}_{ss,tt,ff}.sdc` | no |

`make handoff-check` instantiates each Liberty view in an empty top under the block's port
constraints, with the block's instance not derated again, and compares every port's setup and
hold slack with the flat block's at SS and FF, with a tolerance of 10 ps. The views in `views/`
pass it (run 014's scripts on run 013's database), and so do those in `views/reset_eco/`
(`make eco-handoff-check`, run 015, largest difference 4.1 ps). Its self test moves the clock-to-output arcs
of `fab_out_valid` by 15 ps in a copy of the SS view, and the check fails on that port, as it
must. The views' tables span input slews of 5 to 240 ps and output loads of 0.5 to 20 fF
(integration notes, section Hand-off views).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the integration notes (`integration.rst`), the review table |
| `rtl/` | SystemVerilog, one module per file; the top is `marimba_rlm` |
| `model/` | the Python reference model, its tests and the vector generator |
| `tb/` | the self-checking testbench and the project's own macro and clock-gate models |
| `tests/` | generated vectors in `tests/cases/`, unit tests of the two engines in `tests/unit/`, the scan shift simulation in `tests/scan/` and the four-state simulation in `tests/xsim/` |
| `constraints/` | SDC for the functional and shift modes, and the flow's own additions |
| `flow/` | Yosys and OpenROAD scripts, one a stage, the ECO stage, the hand-off, pictures and clock report, and the stage rules |
| `scripts/` | the floorplan check, the final clock and cell-mix check, the slack table by mode, the OCV table, the timing-abstract check and the bump feed points |
| `signoff/` | sign-off configurations (release 1.1's, release 1.2's ECO and their shared part), the specification's limits and the pending list |
| `eco/` | release 1.2's ECO: the RTL, bench and model patches, the script on the routed database, the endpoint slack report and their make rules |
| `views/` | the committed LEF and Liberty abstracts, generated by `make handoff-views`; release 1.2's in `views/reset_eco/`, by `make eco-handoff-views` |
| `runs/` | the run table, run records, `signoff.csv`, the clock report and the two layout pictures |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, together with Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is `bash .ci/run`. It installs what is missing and runs `make ci`, which runs
two parts side by side. The function part runs the model tests, the unit tests of the search and
symbol engines, the four-state simulation and its self test, and `signoff run --only
lock,design,bench,coverage,mutants`. The flow part runs synthesis, scan insertion, the floorplan,
the power grid and global placement, then on the globally placed database the endpoint,
constraint, macro and supply checks, the floorplan check with its self test, `signoff run
--early`, and the scan shift simulation through all ten chains, which are stitched by then.
Timing repair, legalization, the clock tree and routing are left to `make signoff`. From a clean
clone with an empty HOME, alone on the machine, CI passed in 14 min 16 s at ba4fef1. Before
release 1.1 it ran the flow through the whole placement stage and took 26 min 38 s at 70beea2.

`make signoff` rebuilds everything to GDS (synthesis, scan, floorplan, power grid, global
placement, placement, clock tree, route, ECO, stream), builds the hand-off views, runs the whole
sign-off with `--record`, the symbol-window power and IR pass, the project's own checks, the
slack table by mode (`make mode-slack`), the layout pictures (`make pictures`) and the clock
report (`make clock-report`). `make handoff-check` then compares the timing views with the flat
block. Other targets: `make synth`, `make global-place`, `make place`, `make route`, `make eco`,
`make gds`, `make handoff`, `make lanes-N` (synthesis with N lanes), `make bench`, `make unit`,
`make model-test`. A stage reruns when the content of its inputs changes. The flow runs at 8
threads whatever `THREADS` is given on the command line, so that its results repeat, and the
thread count of a check or report never marks a stage stale.

Release 1.2's ECO is built after `make signoff` (which makes release 1.1's routed database, the
ECO's start) by `make eco-signoff`: `make eco-sources` applies the patches in `eco/` to copies of
the RTL, bench and model, `make eco-synth` synthesises the patched RTL, `make eco-reset` runs
`eco/reset.tcl` on the routed database and streams its GDS into `build/eco_reset/`, `make
eco-handoff` builds its hand-off files, and then come `signoff run
signoff/marimba_rlm_reset_eco.toml --record`, its symbol-window power and IR pass, `make
eco-checks` (pin map, clock report, scan shift simulation, the proofs on `core_open` with
their self test, four-state simulation of the patched RTL), `make eco-gatesim-pulse` (the pulse
runs on both netlists) and `make eco-paths` (slack at the patch's endpoints before and after). `make
eco-handoff-check` compares the ECO's timing views with the flat block. `make eco-bench` runs the
bench with the pulse runs on the patched RTL, and `make eco-bench-frozen` checks that every
pulse run fails on the released RTL. CI runs release 1.1's checks only.

## Known weak points

- Releases up to 1.1 jam the input link on a `core_rst_n` pulse shorter than the core's
  15-cycle reset delay in mid-packet, and drop a waiting report; there a short pulse is allowed
  only while the block is idle. Release 1.2 fixes it (Marimba-RLM interface, section Short core
  reset pulse).
- In release 1.2, the crossing from `core_rst_n` into `core_open_reg` is listed with the scheme
  `other`, which sign-off takes on its reason and prints as not verified. The reason's condition
  on the flop's input is proved on the ECO netlist (`make eco-core-open`, run 016); that the
  core's reset synchronizer holds for two edges after the release comes from its RTL, and no
  simulation models metastability.
- Review C10's `scan_en` term is proved at `core_open_reg`'s input (run 016), but no simulation
  watches `fab_in_ready` or `smp_rf_on` during shift, and equivalence compares with `scan_en`
  at 0 only.
- The four-state simulation runs on the patched RTL, not on the ECO netlist.
- The sample side's rewire (design review C9) cannot be seen at the ports, and the pair of
  pulses of review C12 is held to one outcome on both sides, not to a reset. No run places a
  report edge within the windows of review C11.
- Four mutant survivors (1, 21, 22 and 29) change nothing that a test can see at the ports
  (run 009). On the patched copy the pulse runs catch survivor 1. Sign-off's `patience` setting did not lengthen the 20 s CPU limits of the mutants
  proof and analysis.
- The Liberty views after the tag tell their late and early clock-to-output arcs apart by
  `sdf_cond` labels, because OpenSTA keeps only one of two timing groups that differ in their
  tables alone. Only OpenROAD, `sta` and sign-off's `rebuilt` and `corners` checks have read them.
  Their clock pins are not swept over input slew, and the TT view is not compared with flat.
- The modem must not derate the block's instance again when it reads the views, because their
  arcs already carry the block's derates (integration notes, section Hand-off views).
- The comparison with the RTL is not a full proof: 51 of 31,250 compare points rest on 20,000
  random cycles in run 013, and 45 of 31,247 in run 015; both compare only with `scan_en` at 0.
- The ECO's repairs on the extracted wires (sizing one stage a path, copying a slow buffer,
  hold buffers) are the project's own rules. Their effect is judged only after extraction.
- Immediate assertions in `fft_unit.sv` and `link_quality.sv` are guarded only by `rst`, so they
  can fire at time 0 when flops start from random values before the first reset. RTL bench runs
  start from zeros, and netlists carry no assertions.
- The four-state simulation runs with assertions off, because Icarus 13 miscounts `$countones`
  of a concatenation and the ring buffer's assertion then fires falsely.
- The project's model of `fakeregfile_64x64` takes a set `wmask_in` bit as a write; the kit does
  not state the polarity.
- The PBCH DMRS sequence of the model is checked against a second implementation only, not
  against a published test vector.
- The model's check that `tests/cases/` is up to date needs NumPy to give identical
  floating-point results; the files were made with NumPy 2.4.6.
- The scan shift simulation has no delays; hold on the shift paths is left to sign-off's shift
  mode.
