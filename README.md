# Marimba-RLM

Marimba-RLM is the radio-link-monitoring block of a low-power 5G NR modem. At each DRX wake-up it
captures the serving cell's SSB burst from two antennas, finds the PSS by time-domain correlation
at three frequency hypotheses, transforms the four SSB symbols and turns PSS, SSS and PBCH DMRS
quality into an SINR, a hypothetical PDCCH BLER and a filtered in-sync or out-of-sync decision.
It is one flat block in ASAP7 at 1.125 GHz with nine SRAMs (four `fakeram_256x128` ring banks,
one `fakeram7_256x32` tap store and four `fakeregfile_64x64` FFT banks), seven regional clock
gates and ten scan chains.

<img src="runs/layout.png" width="450" alt="routed layout">

The block is **not signed off**. The whole sign-off run on the final database (runs/008) ends
SIGNOFF OPEN: every check passes except mutants, which stays open in `signoff/pending` at 25
of 30 (26 needed). The cell count is far above the plan's 50,000.

The RTL is frozen at commit 3e5bca4. Every later RTL change must give its reason.

## Targets and results

Figures marked sign-off come from `signoff run signoff/marimba_rlm.toml` on the final database
of runs/008 (commit ad6e143); the others name their run.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk at SS, 5% OCV, 25 ps uncertainty | 888.9 ps | setup WNS +13.1 ps (func), +266.5 ps (shift at 10 ns), sign-off | runs/008, ad6e143 |
| hold at SS and FF, both modes | no violation | WNS +1.8 ps (FF), sign-off | runs/008, ad6e143 |
| core_clk insertion at SS | 350 ps or less | 317.2 ps to the latest leaf, `make check-final`; sign-off's clock latency 275.1 ps | runs/008, ad6e143 |
| core_clk skew at SS | 80 ps or less | 40.0 ps over every flop and SRAM clock pin, `make check-final`; sign-off's 36.5 ps | runs/008, ad6e143 |
| core flops behind a regional gate | 85% or more | 95.4% (8395 of 8799) | runs/008, ad6e143 |
| SLVT cells | 25% or less | 1.1% (929 of 85691 cells) | runs/008, ad6e143 |
| outline | 1.5:1 at 54% | 223.34 x 149.04 um, 53.8% (`make check-floorplan`) | runs/002, 5e2b013 |
| signal layers | M1 to M7 | M2 to M7 used, sign-off routing passes | runs/008, ad6e143 |
| static IR drop, each rail | 3% or less | 1.52% (10.6 mV) in the search window, 2.56% (17.9 mV) in the symbol window | runs/008, ad6e143 |
| power at 888.9 ps | (no limit) | 51.2 mW in the search window, 39.7 mW in the symbol window | runs/008, ad6e143 |
| DRC beyond a stock block's / router violations | none | 0 / 0 | runs/008, ad6e143 |
| lanes L | 12 to 16 | 12 | bench run workload in runs/008, ad6e143 |
| lag cycles x L | 1,536 or less | 128 x 12 = 1,536 | bench run workload in runs/008, ad6e143 |
| coverage | 90% of lines and branches | 97.4% of lines, 96.4% of branches | runs/008, ad6e143 |
| mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), not met; 85% (17 of 20) in control, met | runs/008, ad6e143 |
| cells | about 50,000 | 82,277 at synthesis, 85,691 placed | runs/008, ad6e143 |

The cell count is well above the plan's 50,000 at every lane count that the requirements accept
(runs/001). The lanes, post processor, tap rotator and FFT butterfly each came out larger than
their budgets, and no unit has been reworked for area before the freeze. Sign-off's own size
ceiling (twice the plan) is met.

## What passes and what is open

- Sign-off (runs/008): SIGNOFF OPEN with 27 checks passed: lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals. Mutants is open. Frozen, antenna, rebuilt, levels, faults and record had nothing to judge (no [frozen] table, no antenna rules in the kit, no rebuilt view, no hardened block, no project fault, and record was written by this run).
- Open: mutants, 25 of 30 over all modules (26 needed) and 17 of 20 in control logic. The five
  survivors change nothing at the ports; `signoff/pending` gives the reason for each.
- The symbol window (FFT load and transform, link quality) runs as a second power and IR pass,
  `signoff run --only power,ir -D window=symbols`, because the configuration names one window.
- The project's own checks on the final database pass: the clock report and SLVT share
  (`make check-final`), the outline (`make check-floorplan`), the scan shift simulation through
  all ten chains (`make scan-sim`) and the four-state simulation after each reset
  (`make xsim`). Each has a self test that must see it fail on a spoiled input
  (`check-final-selftest`, `scan-sim-selftest`, `xsim-selftest`), and each was seen to fail.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table |
| `rtl/` | SystemVerilog, one module per file; the top is `marimba_rlm` |
| `model/` | the Python reference model, its tests and the vector generator |
| `tb/` | the self-checking testbench and the project's own macro and clock-gate models |
| `tests/` | generated vectors in `tests/cases/`, unit tests of the two engines in `tests/unit/`, the scan shift simulation in `tests/scan/` and the four-state simulation in `tests/xsim/` |
| `constraints/` | SDC for the functional and shift modes, and the flow's own additions |
| `flow/` | Yosys and OpenROAD scripts, one a stage, the ECO stage and the stage rules |
| `scripts/` | the floorplan check, the final clock and cell-mix check, and the bump feed points |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table, run records, `signoff.csv` and the layout picture |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, together with Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is `bash .ci/run`. It installs what is missing and runs `make ci`: the model
tests, the unit tests of the search and symbol engines, the four-state simulation and its self
test, `signoff run --only lock,design,bench,mutants`, the flow through placement with its
endpoint, macro and supply checks, `signoff run --early` on the placed database, the floorplan
check, and the scan shift simulation on the placed netlist.

`make signoff` rebuilds everything to GDS (synthesis, scan, floorplan, power grid, placement,
clock tree, route, ECO, stream), runs the whole sign-off with `--record`, the symbol-window
power and IR pass, and the project's own checks. It takes about two and a half hours at 4
threads. Other targets: `make synth`, `make place`, `make route`, `make eco`, `make gds`,
`make lanes-N` (synthesis with N lanes), `make bench`, `make unit`, `make model-test`,
`make layout-picture`. A stage reruns when the content of its inputs changes. The thread count
is pinned at 4 so that runs repeat.

## Known weak points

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
- Hold at FF has only a few picoseconds of margin at sign-off, and the trunk, tie cells and one
  leaf clock net are mended by the ECO stage rather than drawn right by the earlier stages.
