# Marimba-RLM

Marimba-RLM is the radio-link-monitoring block of a low-power 5G NR modem. At each DRX wake-up it
captures the serving cell's SSB burst from two antennas, finds the PSS by time-domain correlation
at three frequency hypotheses, transforms the four SSB symbols and turns PSS, SSS and PBCH DMRS
quality into an SINR, a hypothetical PDCCH BLER and a filtered in-sync or out-of-sync decision.
It is one flat block in ASAP7 at 1.125 GHz with nine SRAMs (four `fakeram_256x128` ring banks,
one `fakeram7_256x32` tap store and four `fakeregfile_64x64` FFT banks), seven regional clock
gates and ten scan chains.

<img src="runs/layout.png" width="640" alt="final layout, cells coloured by unit">

The block passes sign-off. The whole sign-off of the final database, rebuilt by `make signoff`
from a clean checkout (run 011, commit 8db7877), ends SIGNOFF PASS with 27 checks passed, and
the project's own checks of the block (clock report, outline, scan shift, four-state simulation)
pass. One own check of the hand-off timing views, `make handoff-check`, fails on two inputs and
stands in `signoff/pending`, so the Liberty views go out with a stated margin rather than as
exact. Release 1.0 is commit b26f99c, which adds the hand-off views to that database's
commit: `signoff run signoff/marimba_rlm.toml --release` there ended SIGNOFF PASS with 29 checks
passed (rebuilt and record among them) and nothing open, and `make handoff` was run from the
same checkout. The hand-off check's row was added to `signoff/pending` after that run. The figures below come from run 011.

The RTL is frozen at commit 3e5bca4. No RTL has changed since.

## Targets and results

Figures marked sign-off come from `signoff run signoff/marimba_rlm.toml` on the final database
of run 011 (commit 8db7877); the others name their run.

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk at SS, 5% OCV, 25 ps uncertainty | 888.9 ps | setup WNS +14.6 ps (func), +260.1 ps (shift at 10 ns), sign-off | run 011, 8db7877 |
| hold at SS and FF, both modes | no violation | WNS +8.4 ps (FF, func and shift), sign-off | run 011, 8db7877 |
| core_clk insertion at SS | 350 ps or less | 319.4 ps to the latest leaf, `make check-final`; sign-off's clock latency 274.5 ps | run 011, 8db7877 |
| core_clk skew at SS | 80 ps or less | 44.2 ps over every flop and SRAM clock pin, `make check-final`; sign-off's 38.3 ps | run 011, 8db7877 |
| core flops behind a regional gate | 85% or more | 95.4% (8,395 of 8,799) | run 011, 8db7877 |
| SLVT cells | 25% or less | 1.0% (928 of 88,701 cells), `make check-final` | run 011, 8db7877 |
| outline (frozen at the RTL freeze) | die 34,880 to 34,950 um2, core aspect 1.49 to 1.51 | 227.664 x 153.36 um, 34,915 um2; core 223.344 x 149.04 um, aspect 1.499; 56.3% used after routing | run 011, 8db7877 |
| signal layers | M1 to M7 | M2 to M7 used, sign-off routing passes | run 011, 8db7877 |
| static IR drop, each rail | 3% or less | 1.55% (10.8 mV) in the search window, 2.56% (17.9 mV) in the symbol window, sign-off (against 0.7 V) | run 011, 8db7877 |
| power at 888.9 ps | (no limit) | 51.8 mW in the search window, 40.1 mW in the symbol window | run 011, 8db7877 |
| DRC beyond a stock block's / router violations | none | 0 / 0 | run 011, 8db7877 |
| lanes L | 12 to 16 | 12 | bench run workload, run 011 |
| lag cycles x L | 1,536 or less | 128 x 12 = 1,536 | bench run workload, run 011 |
| coverage | 90% of lines and branches | 97.4% of lines, 96.4% of branches | run 011, 8db7877 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 85% (17 of 20) in control | run 011, 8db7877 |
| cells | about 82,000 at 12 lanes (the plan's 50,000 corrected at the first synthesis) | 82,277 at synthesis, 88,701 placed after routing and ECO | run 011, 8db7877 |

The plan first estimated 50,000 cells. The first synthesis at 12 lanes gave about 82,000 (runs/001),
because the lanes, post processor, tap rotator and FFT butterfly each came out larger than their
budgets, and the plan's size was corrected to that figure. Sign-off's own size ceiling is met.

IR drop is given as sign-off reports it, against the TT supply of 0.7 V. Against the
specification's 0.63 V at SS the symbol window's 17.9 mV is 2.85%, within the 18.9 mV
that 3% allows.

## What is closed and what is open

- Sign-off (run 011): SIGNOFF PASS with 27 checks passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals. Lock, frozen, antenna, rebuilt, levels, faults and record had nothing to judge: the clean checkout has no locked copy of the limits (`signoff lock` in the working checkout passes), no `[frozen]` table, no antenna rules in the kit, the views were not yet committed at that run, no hardened block, no project fault, and record was written by this run. `signoff/pending` lists only the hand-off view check below.
- The `[[rebuilt]]` check of the committed views: at the release run (b26f99c) the committed LEF equals the rebuilt one and
  no entry of the five Liberty views differs.
- The symbol window (FFT load and transform, link quality) runs as a second power and IR pass,
  `signoff run --only power,ir -D window=symbols`, because the configuration names one window:
  power and ir pass (run 011: 40.1 mW, 2.56%).
- The project's own checks on the final database: the clock report and SLVT share (`make check-final`: insertion
  319.4 ps, skew 44.2 ps, gated 95.4%, SLVT 1.0%), the outline (`make check-floorplan`), the scan
  shift simulation through all ten chains (`make scan-sim`) and the four-state simulation after
  each reset (`make xsim`) all pass. `make handoff-check` fails on two inputs (below). Each has a self test that
  must see it fail on a spoiled input (`check-final-selftest`, `scan-sim-selftest`,
  `xsim-selftest`, `handoff-check-selftest`), and each was seen to fail.
- Listed miss, in `signoff/pending`: `make handoff-check` fails on two inputs. `fab_in_valid` and `smp_valid` read
  38.8 and 36.3 ps better on the SS views than flat (tolerance 30 ps), because
  `write_timing_model` sets the 5% derates aside and their paths inside the block are over
  600 ps long. Both have over 350 ps of slack. The integration notes say what margin to add.
- The closure by class (setup, hold, clock gating, slew, capacitance, fanout, router, DRC,
  antenna, LVS, IR, equivalence, mutants), with figures before and after, is in the record of
  run 011. The clock report at SS and FF is in `runs/` (insertion
  319.4 ps and skew 44.2 ps at SS, 222.3 ps and 36.1 ps at FF), and the
  clock trunk with its seven regional gates is drawn in `runs/clock_trunk.png`.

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
constraints and compares every port's setup and hold slack with the flat block's at SS and FF,
with a tolerance of 30 ps. On run 011's views it fails on two inputs, a listed miss (see above); every other
port agrees within 30 ps. Its self test moves the clock-to-output arcs of `fab_out_valid` by
40 ps in a copy of the SS view, and the check fails on that port, as it must.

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

The test command is `bash .ci/run`. It installs what is missing and runs `make ci`: the model
tests, the unit tests of the search and symbol engines, the four-state simulation and its self
test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with
its endpoint, macro and supply checks, `signoff run --early` on the placed database, the floorplan
check, and the scan shift simulation on the placed netlist. From a clean clone with an empty HOME it passed in 26 min 38 s at commit 70beea2, with
nothing else running, which is above the 20 minutes aimed at. The placement stage takes 13.5 min
of it, against 9 min before the `scan_en` tree, the tie cells and the region-ordered chains moved
into it, and the checks before it about 6 min. Earlier passes took 19 min 13 s (a80dd63) and
23 min 10 s (056996a), each beside other runs on the same machine, so those times are not
comparable. Coverage joined CI at a80dd63.

`make signoff` rebuilds everything to GDS (synthesis, scan, floorplan, power grid, placement,
clock tree, route, ECO, stream), runs the whole sign-off with `--record`, the symbol-window
power and IR pass, the project's own checks, the slack table by mode (`make mode-slack`), the
layout pictures (`make pictures`) and the clock report (`make clock-report`). From an empty
`build/` it takes about two and a quarter hours at 8 threads (run 011). `make handoff` then writes the views.
Other targets: `make synth`, `make place`, `make route`, `make eco`, `make gds`,
`make lanes-N` (synthesis with N lanes), `make bench`, `make unit`, `make model-test`. A stage
reruns when the content of its inputs changes. The thread count is pinned at 8 so that runs
repeat.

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
- The Liberty abstracts hold their setup and hold figures at the slew of the block's own
  `BUFx2_ASAP7_75t_R` driver only, leave out the 5% derates, and carry late clock-to-output
  arcs only, so output hold reads up to 25 ps better on a view than flat.
- The ECO's repairs on the extracted wires (sizing one stage a path, copying a slow buffer,
  hold buffers) are the project's own rules. Their effect is judged only after extraction.
- Equivalence is not a full proof: 52 of 31,250 compare points rest on 20,000 random cycles,
  and it compares only with `scan_en` at 0.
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
- The thread count is part of every stage's stamp, and the stamps are written whenever the
  Makefile is read. Any `make` with another `THREADS`, even of a target outside the flow such as
  `make handoff-check THREADS=1`, marks every stage stale, and the next `make` at 8 threads
  rebuilds from the floorplan.
