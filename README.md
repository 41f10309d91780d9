# Marimba-RLM

Marimba-RLM is the radio-link-monitoring block of a low-power 5G NR modem. At each DRX wake-up it
captures the serving cell's SSB burst from two antennas, finds the PSS by time-domain correlation
at three frequency hypotheses, transforms the four SSB symbols and turns PSS, SSS and PBCH DMRS
quality into an SINR, a hypothetical PDCCH BLER and a filtered in-sync or out-of-sync decision.
It is one flat block in ASAP7 at 1.125 GHz with nine SRAMs (four `fakeram_256x128` ring banks,
one `fakeram7_256x32` tap store and four `fakeregfile_64x64` FFT banks), seven regional clock
gates and ten scan chains.

<img src="runs/layout.png" width="640" alt="final layout, cells coloured by unit">

Release 1.1 (tag `release-1.1`, commit 913fbdc) passes sign-off. `make signoff` from a clean
checkout at that commit (run 013) rebuilds the block from the frozen RTL, builds the hand-off
views and ends SIGNOFF PASS, and the project's own checks of the block pass. One own check of the
hand-off timing views, `make handoff-check`, is a listed miss (see below). The RTL is frozen at
commit 3e5bca4 and has not changed since release 1.0.

## What changed since release 1.0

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

Figures marked sign-off come from `make signoff` at commit 913fbdc (run 013); the others name
their run.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk at SS, 5% OCV, 25 ps uncertainty | 888.9 ps | setup WNS +7.1 ps (func), +259.3 ps (shift at 10 ns), sign-off | run 013, 913fbdc |
| hold at SS and FF, both modes | no violation | WNS +6.9 ps (FF, func and shift), sign-off | run 013, 913fbdc |
| core_clk insertion at SS | 350 ps or less | 319.1 ps to the latest leaf, `make check-final`; sign-off's clock latency 273.3 ps | run 013, 913fbdc |
| core_clk skew at SS | 80 ps or less | 42.0 ps over every flop and SRAM clock pin, `make check-final`; sign-off's 38.5 ps | run 013, 913fbdc |
| core flops behind a regional gate | 85% or more | 95.4% (8,395 of 8,799) | run 013, 913fbdc |
| SLVT cells | 25% or less | 0.9% (778 of 88,496 cells), `make check-final` | run 013, 913fbdc |
| outline (frozen at the RTL freeze) | die 34,880 to 34,950 um2, core aspect 1.49 to 1.51 | 227.664 x 153.36 um, 34,915 um2; core 223.344 x 149.04 um, aspect 1.499 | run 013, 913fbdc |
| pins | a fixed map, each bus in index order | 225 signal pins where the map puts them, fixed, `make check-floorplan` | run 013, 913fbdc |
| signal layers | M1 to M7 | M2 to M7 used, sign-off routing passes | run 013, 913fbdc |
| static IR drop, each rail | 3% or less | 1.70% (11.9 mV) in the search window, 2.57% (18.0 mV) in the symbol window, sign-off (against 0.7 V) | run 013, 913fbdc |
| power at 888.9 ps | (no limit) | 51.8 mW in the search window, 40.0 mW in the symbol window | run 013, 913fbdc |
| DRC beyond a stock block's / router violations | none | 0 / 0 | run 013, 913fbdc |
| lanes L | 12 to 16 | 12 | bench run workload, run 013 |
| lag cycles x L | 1,536 or less | 128 x 12 = 1,536 | bench run workload, run 013 |
| coverage | 90% of lines and branches | 97.4% of lines, 96.4% of branches | run 013, 913fbdc |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 85% (17 of 20) in control | run 013, 913fbdc |
| cells | about 82,000 at 12 lanes (the plan's 50,000 corrected at the first synthesis) | 82,277 at synthesis | run 013, 913fbdc |
| CI | about 20 minutes | 14 min 16 s from a clean clone with an empty HOME, alone on the machine | ba4fef1 |

The plan first estimated 50,000 cells. The first synthesis at 12 lanes gave about 82,000 (runs/001),
because the lanes, post processor, tap rotator and FFT butterfly each came out larger than their
budgets, and the plan's size was corrected to that figure. Sign-off's own size ceiling is met.

IR drop is given as sign-off reports it, against the TT supply of 0.7 V. Against the
specification's 0.63 V at SS the symbol window's 18.0 mV is 2.86%, within the 18.9 mV
that 3% allows.

## What is closed and what is open

- Sign-off (run 013, `make signoff` from a clean checkout at 913fbdc): SIGNOFF PASS with 29 checks passed: lock, rebuilt, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals. Frozen, antenna, levels, faults and record had nothing to judge: no `[frozen]` table, no antenna rules in the kit, no hardened block, no project fault, and record was written by this run (`runs/signoff.csv`).
- The `[[rebuilt]]` check compares the committed LEF and Liberty views with those that the same
  run built. The flow repeats exactly at 8 threads: the database of that run has the same DEF
  and netlist, byte for byte, as the one from which the committed views were made.
- The symbol window (FFT load and transform, link quality) runs as a second power and IR pass,
  `signoff run --only power,ir -D window=symbols`, because the configuration names one window:
  power and ir pass (run 013: 40.0 mW, 2.57%).
- The project's own checks on the final database: the clock report and SLVT share (`make
  check-final`), the outline and pin map (`make check-floorplan`), the scan shift simulation
  through all ten chains (`make scan-sim`) and the four-state simulation after each reset
  (`make xsim`) all pass in run 013. Each has a self test that must see it fail on a spoiled
  input (`check-final-selftest`, `check-floorplan-selftest`, `scan-sim-selftest`,
  `xsim-selftest`, `handoff-check-selftest`), and each was seen to fail.
- The tag release-1.1 carries Liberty views written by `write_timing_model`, as release 1.0 did.
  They leave out the 5% derates and the SRAMs' own derates and hold late clock-to-output arcs
  only, and `make handoff-check` fails them at 30 ps on three inputs (`smp_valid`,
  `fab_in_valid` and `fab_out_ready` read 40.3, 39.6 and 30.2 ps better on the SS view than
  flat), a miss that the tag's `signoff/pending` lists. After the tag the views are written
  from the block's own timing under sign-off's derates, with early and late arcs and tables over
  input slew and output load. On run 013's database they pass `make handoff-check` at 10 ps on
  every port of the four SS and FF views (largest difference 4.1 ps), and `signoff run --only
  rebuilt,corners` passes on them. They were made from the same database, not by a new clean
  `make signoff`, so they go out with the next release. `signoff/pending` is empty.
- The pin map's cost, judged at global placement and after the clock tree, is in run 013's
  record: the fab inputs lose 30 ps of their setup slack (360 ps remain) and the port nets grow
  by about 5 um each, with no overflow near either edge.

## Hand-off views

`make handoff` builds the views for chip integration from the ECO stage's database into
`build/handoff/`. The LEF abstract and the Liberty timing abstracts are also committed in
`views/` (copied by `make handoff-views`), and sign-off holds them equal to the rebuilt ones
(`[[rebuilt]]`). How to use them is in the integration notes (Marimba-RLM integration notes, section Hand-off views).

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
pass it (run 014's scripts on run 013's database). Its self test moves the clock-to-output arcs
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
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `views/` | the committed LEF and Liberty abstracts, generated by `make handoff-views` |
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

## Known weak points

- A `core_rst_n` pulse shorter than the core's 15-cycle reset delay, given in mid-packet, jams
  the input link, and one given while a report waits drops that report. The released RTL is
  frozen, so there a short pulse is allowed only while the block is idle. The functional ECO in
  `eco/` fixes it as patches on copies of the RTL, testbench and model (`make eco-sources`,
  `make eco-bench`, `make eco-signoff`); it is not yet in the routed database (Marimba-RLM
  interface, section Short core reset pulse).
- Four mutant survivors (1, 21, 22 and 29) change nothing that a test can see at the ports
  (run 009). Sign-off's `patience` setting did not lengthen the 20 s CPU limits of the mutants
  proof and analysis.
- The Liberty views after the tag tell their late and early clock-to-output arcs apart by
  `sdf_cond` labels, because OpenSTA keeps only one of two timing groups that differ in their
  tables alone. Only OpenROAD, `sta` and sign-off's `rebuilt` and `corners` checks have read them.
  Their clock pins are not swept over input slew, and the TT view is not compared with flat.
- The modem must not derate the block's instance again when it reads the views, because their
  arcs already carry the block's derates (integration notes, section Hand-off views).
- Equivalence is not a full proof: 51 of 31,250 compare points rest on 20,000 random cycles
  in run 013, and it compares only with `scan_en` at 0.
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
