# Marimba-RLM

Marimba-RLM is the radio-link-monitoring block of a low-power 5G NR modem. At each DRX wake-up it
captures the serving cell's SSB burst from two antennas, finds the PSS by time-domain correlation
at three frequency hypotheses, transforms the four SSB symbols and turns PSS, SSS and PBCH DMRS
quality into an SINR, a hypothetical PDCCH BLER and a filtered in-sync or out-of-sync decision.
It is one flat block in ASAP7 at 1.125 GHz with nine SRAMs (four `fakeram_256x128` ring banks,
one `fakeram7_256x32` tap store and four `fakeregfile_64x64` FFT banks), seven regional clock
gates, ten scan chains and 42 groups of spare cells.

<img src="runs/layout.png" width="640" alt="final layout, cells coloured by unit, spare groups framed">

The picture is release 1.5's routed database (run 021). Each black frame marks a group of spare
cells, and release 1.5 uses none of them.

## Releases

Each release is rebuilt from its own commit by the make targets named here, from a clean checkout
with an empty `build/`. The table is the record of the releases; tags are only a convenience.

| release | commit | configuration | run | rebuilt by |
|---|---|---|---|---|
| 1.0 | b26f99c | `signoff/marimba_rlm.toml` | 011 | `make signoff` (release 1.0's own release run passed on views built by hand; `make signoff` from a clean clone fails `rebuilt` alone, run 012) |
| 1.1 | 913fbdc | `signoff/marimba_rlm.toml` | 013, again in 016 | `make signoff`, then `make handoff-check` |
| 1.2 | a6a8356 | `signoff/marimba_rlm_reset_eco.toml` | 015, again in 016 | `make signoff`, then `make eco-signoff` and `make eco-handoff-check` |
| 1.3 | 640b706 | `signoff/marimba_rlm.toml` | 017 | `make signoff`, then `make handoff-check` |
| 1.4 | 43e5ef6 | `signoff/marimba_rlm_rejects_eco.toml` | 018 | `make signoff`, then `make eco-signoff` and `make eco-handoff-check` |
| 1.5 | a536a24 | `signoff/marimba_rlm.toml` | 021 | `make signoff`, then `make handoff-check` |

Run 021 built release 1.5 in a clean clone made at 707f063, which took c331d41 and 78b2b3e
(views and the pending list, read by no stage) while its route stage ran. Commit a536a24 adds only
the run's `runs/signoff.csv`, and the release run passed there.

Run 018 rebuilt release 1.3 at c63a6dc and ran the ECO at 3a64911 and 66331d2 in the same clone;
commit 43e5ef6 adds only the run's `runs/signoff.csv`, and the release run passed there. No input
of any stage or ECO step differs between those commits.

Run 017 built release 1.3's database at b1cbb76. Commit 640b706 adds the hand-off views that the
run wrote, the `[[rebuilt]]` entries that compare them and the run's `runs/signoff.csv`, and the
release run passed there. No input of any stage differs between the two commits.

## What changed in release 1.5

Release 1.5 is a new base build, from synthesis up, with the same outline, pin map, macro
places, power grid, clock plan and targets as release 1.3. Its RTL is frozen at ec47b0b
(82,396 cells at synthesis). The change is a new build rather than an ECO, because it touches
seven units and two clock domains' crossings, far beyond what the spares allow.

- Release 1.4's per-report rejected count is in the RTL, and `rtl/`, `tb/` and `model/` hold
  release 1.4's ECO patches.
- Seven faults of wake-up aborts, sample accounting and reset crossings are mended in the RTL
  (design review rows A1 to A7 for the two reviews of the mends):
  - filter restart takes effect when the start packet is decoded, also for an aborted wake-up;
  - an aborted report has miss and retriggered 0;
  - the report waits for link quality, so no wake-up reports the SINR of the one before;
  - a start at the end of a short sample reset runs on its own samples or ends at once aborted,
    because the sample FIFO's read side leaves reset only after the write side's pointer reset,
    and an abort also stops the capture;
  - a sample 0 that meets a sample reset is counted as dropped;
  - a core reset closes the input and sample ports through synchronizers (`close_sync`), so the
    handshake and the FIFO pointers behind it change at one clock edge, and the core enters
    reset only once both ports have closed;
  - the capture ends on an echo of the request and `smp_rf_on`, which falls after the last
    sample's pointer has crossed.
- The ports change where the interface note says: `fab_in_ready` and `smp_rf_on` fall after the
  third edge of their own clock after `core_rst_n` falls, and the reset bounds move (Marimba-RLM
  interface, sections Resets and Short core reset pulse).
- Thirteen bench runs cover the faults and the review findings. Each fails on the RTL before its
  mend and passes now. The two crossing hazards have their own bench with forced late edges
  (`make hazard`), whose hazard runs all fail on release 1.4's RTL (`make hazard-old`).
- The clock tree stage takes two new steps and the ECO stage one (runs 019 to 021):
  - a flop that the tree builder left on a buffer that also drives buffers moves to the nearest
    leaf buffer of its region, which took the ring's two `read_pending` flops off second-level
    buffers, the cause of release 1.3's 71.0 ps skew;
  - a gated region whose top branches arrive more than 20 ps apart gets its root, gate and
    enable flop at the middle of those branches, which moved `cg_corr`'s root 20 um west among
    its 16 branches;
  - the ECO stage moves a leaf clock buffer that stands more than 10 um outside the box of its
    sinks to the middle of that box, which moved one `cg_lq` leaf 26.4 um to its 18 flops and
    brought the worst flop clock edge at TT from 60.5 ps to 43.8 ps.
- The views in `views/` are release 1.5's. The LEF abstract is unchanged from release 1.3, and
  the Liberty views differ from release 1.4's in every figure that rests on placement and
  routing.
- `eco/` and `signoff/marimba_rlm_rejects_eco.toml` are release 1.4's ECO. Main's make no longer
  includes them, because main's RTL holds the change, and they run at 43e5ef6.

## What changed in release 1.4

Release 1.4 is a metal-only ECO on release 1.3's routed database. Each report header's
rejected-packet count (bits 23:16) now gives the packets rejected since the previous report, the
first report after a core reset counting from that reset, and still saturates at 255
(Marimba-RLM interface, section Report packet). Releases up to 1.3 counted from the last core
reset.

- The RTL change is one term in `packet_decoder`'s clear (`rst || report_done`) and the wire that
  brings the encoder's `report_done` to it, with an assertion that no header is taken in that
  cycle (`eco/rtl.diff`). `rtl/`, `tb/`, `model/` and every stage script and setting stay as
  release 1.3 has them, so `make signoff` still rebuilds release 1.3's database. The RTL, bench
  and model changes are patches in `eco/` that make applies to copies in `build/eco_rtl`,
  `build/eco_tb` and `build/eco_model`. The review of the change before its RTL was written is
  rows E1 to E11 of the design review.
- `make eco-rejects` runs the ECO on release 1.3's routed database. It takes an `AND2x2` and an
  `INVx1` from spare group 37, found by query as the nearest group with both unused, and moves
  the eight gate pins where the synchronous reset enters the count onto them. No cell is added,
  removed, moved or resized. Only the seven nets whose pins change are routed again, every other
  wire is held, and those nets keep their old wires apart from eleven V1 vias on the pins that
  they left. The masks that change are M1, V1, M2, V2 and M3, and every other mask is release
  1.3's. Pins, outline and the LEF abstract are unchanged. The views written again from the ECO's
  database equal release 1.3's committed views in `views/`, which the ECO configuration's
  `rebuilt` check compares them with.
- Three new runs (`rejects_saturate`, `rejects_resets`, `rejects_report_write`) fail on release
  1.3's RTL and pass on the patched copy. They stand with the five pulse runs as the ECO
  configuration's `[[extra_bench]]`, and `make eco-gatesim-runs` runs all eight on both
  netlists. `back_to_back` reads new case files, because its second report now counts 0.
- `make check-floorplan` keeps its group rules for the groups as placed and, with spares in use,
  holds every site within 40 um of an unused spare of each kind and lists the spares in use and
  the control quarter that lost its own full group (plan, section Spare cells).
- CI also runs the ECO configuration's `lock`, `design` and `bench` checks and its extra runs on
  the patched copy (`make ci-eco`).
- The control mutant survivors 92, 98 and 104 of run 017 are analysed (`tests/mutants/`). None
  can be seen at the ports with the testbench's models, and 98 and 104 are proved so.

## What changed in release 1.3

Release 1.3 is a new base build, from the floorplan up, with the same outline, pin map, macro
places, power grid, clock plan and targets as release 1.1.

- The RTL carries release 1.2's fix for short `core_rst_n` pulses (Marimba-RLM interface,
  section Short core reset pulse), frozen at 9a42a6c. The reason for the change after the
  freeze is that the five `reset_pulse_*` runs fail on the RTL frozen at 3e5bca4 (run 015). The
  five runs stand in the configuration as `[[extra_bench]]`, because the bench holds twelve runs
  at most, and `make gatesim-pulse` runs them on both netlists. `make core-open` proves the
  conditions on `core_open_reg`'s input on the final netlist, with a self test. The four-state
  simulation has a phase with two short pulses. Release 1.2's `eco/` files, its configuration
  and its views are not kept on main, since the release table rebuilds it from a6a8356.
- A spare stage (`flow/spares.tcl`) after global placement places 42 groups of 23 spare cells
  (Marimba-RLM design plan, section Spare cells), fixed, tied and `dont_touch`, named
  `spare_*`. `make check-floorplan` holds them to the plan with a self test that removes a
  group, and the layout picture frames them. The review of the plan before the build is rows
  S1 to S7 of the design review.
- `make check-lef-pins` holds the new LEF abstract's pin shapes to release 1.1's.
- The hand-off's stamps hold content hashes, not file dates.
- CI runs the spare stage, and the checks after placement run side by side.

## Targets and results

Every figure is release 1.5's, from run 021 (`make signoff` from a clean clone with an empty
`build/` and HOME, and the release run at a536a24), unless another run is named. Release 1.4's
figure stands beside it, from run 018 (43e5ef6).

| target | specification | release 1.5, run 021 | release 1.4, run 018 |
|---|---|---|---|
| core_clk at SS, 5% OCV, 25 ps uncertainty | 888.9 ps | setup WNS +9.7 ps (func), +452.2 ps (shift at 10 ns), sign-off | +16.7 ps, +359.2 ps |
| hold at SS and FF, both modes | no violation | WNS +6.0 ps (FF, func and shift), +32.1 ps at SS, sign-off | +8.7 ps, +33.2 ps |
| core_clk insertion at SS | 350 ps or less | 333.6 ps to the latest leaf (`make check-final`); sign-off's clock latency 282.4 ps | 333.3 ps; 277.2 ps |
| core_clk skew at SS | 80 ps or less | 44.5 ps over every flop and SRAM clock pin (`make check-final`); sign-off's 31.7 ps | 71.0 ps; 65.3 ps |
| core flops behind a regional gate | 85% or more | 95.5% (8,395 of 8,793) | 95.4% (8,395 of 8,800) |
| SLVT cells | 25% or less | 0.9% (817 of 89,112 cells, spares apart) | 0.8% (739 of 88,696) |
| outline (frozen at the RTL freeze) | die 34,880 to 34,950 um2, core aspect 1.49 to 1.51 | 227.664 x 153.36 um, 34,915 um2; core 223.344 x 149.04 um, aspect 1.499 | the same |
| pins | a fixed map, each bus in index order | 225 signal pins where the map puts them (`make check-floorplan`); LEF pin shapes equal release 1.1's (`make check-lef-pins`) | the same |
| frozen (ECO) | no cell added, removed, moved or resized | (base build) | 0, 0, 0, 0; 7 nets rerouted; every mask but M1, V1, M2, V2 and M3 unchanged |
| signal layers | M1 to M7 | M2 to M7 used, sign-off routing passes | the same |
| static IR drop, each rail | 3% or less | 1.59% (11.1 mV) in the search window, 2.57% (18.0 mV) in the symbol window, sign-off (against 0.7 V) | 1.67%, 2.57% |
| power at 888.9 ps | (no limit) | 52.0 mW in the search window, 40.1 mW in the symbol window | 51.7 mW, 40.0 mW |
| DRC beyond a stock block's / router violations | none | 0 / 0 | 0 / 0 |
| lanes L | 12 to 16 | 12 (bench run workload) | 12 |
| lag cycles x L | 1,536 or less | 128 x 12 = 1,536 | the same |
| coverage | 90% of lines and branches | 98.2% of lines, 97.4% of branches with the extra runs; 97.1%, 96.5% by the twelve runs | 97.5%, 96.5% (patched copy) |
| mutants | 85% of 30, 70% of 20 in control | 90.0% (27 of 30) with the extra runs, 86.7% by the twelve; 85% (17 of 20) in control | the same (patched copy) |
| cells | about 82,000 at 12 lanes (the plan's 50,000 corrected at the first synthesis) | 82,396 at synthesis; 89,112 placed, spares apart | 82,094 at the patched synthesis; 88,696 |
| cell area and utilization | (no limit) | 11,838.4 um2 with 99.8 um2 of spares; 56.7% of the core with the macros | 11,812.1 um2; 56.6% |
| spare cells | the plan's groups, mix and distances | 42 groups, 966 cells, none in use; every site within 38.5 um of a group, control quarters within 18.6 um (`make check-floorplan`) | 2 in use (group 37) |
| CI | about 20 minutes | 29 min 5 s at ac18148 from a clean clone with an empty HOME, its first 14 minutes beside run 021's last checks; 28 min 7 s alone at 5ba8f9f (see Known weak points) | 37 min 56 s at 21fd3fc, beside the release run |

The plan first estimated 50,000 cells. The first synthesis at 12 lanes gave about 82,000 (runs/001),
because the lanes, post processor, tap rotator and FFT butterfly each came out larger than their
budgets, and the plan's size was corrected to that figure. Sign-off's own size ceiling is met.

IR drop is given as sign-off reports it, against the TT supply of 0.7 V. Against the
specification's 0.63 V at SS the symbol window's 18.0 mV is 2.86%, within the 18.9 mV
that 3% allows.

Setup ends 7 ps below release 1.4's, within the range of earlier base builds, and hold 2.7 ps
below, after the leaf move (run record 021). The skew falls by 26.5 ps with the clock tree
stage's two new steps. The cells and area grow with the mends (`close_sync`, the echo flop, the
wider wait for link quality).

## What is closed and what is open

- Release 1.5's sign-off (run 021, `make signoff` from a clean clone with an empty `build/` and
  HOME): SIGNOFF PASS with 29 checks passed: lock, rebuilt, design, bench, coverage, mutants,
  gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir,
  drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals.
  Frozen, antenna, levels and faults had nothing to judge (a base build freezes nothing, no
  antenna rules in the kit, no hardened block, no project fault), and `--record` wrote
  `runs/signoff.csv`. The symbol window's power and IR pass passes (40.1 mW, 2.57%).
- The project's own checks in the same run: floorplan, pin map and spares with both self tests,
  the clock and cell-mix check, scan shift through all ten chains, the four-state simulation
  with its pulse phase, both proofs on `core_open` with their self test, the 21 extra runs on
  both netlists (`make gatesim-pulse`), the LEF pin check with its self test, the slack table by
  mode, the slack near the spares, the layout pictures and the clock report, all passing.
- `make handoff-check` passes at 10 ps on every port (largest difference 3.2 ps, `smp_data[62]`
  hold in `func_ff`), and its self test fails the spoiled view. `signoff run
  signoff/marimba_rlm.toml --release` at a536a24: SIGNOFF PASS with 30 checks passed, `rebuilt`
  and `record` (23 figures within 2% of `runs/signoff.csv`) among them.
- `equiv` proves the final netlist equal to the RTL's synthesis, with `scan_en` at 0.
- The crossing from `core_rst_n` into `core_open_reg` is listed with the scheme `other`, which
  sign-off takes on its reason alone and prints as not verified (see Known weak points).
- CI passes (29 min 5 s at ac18148, not alone).
- `signoff/pending` is empty.

## Hand-off views

`make handoff` builds the views for chip integration from the ECO stage's database into
`build/handoff/`. The LEF abstract and the Liberty timing abstracts are committed in `views/`
(`make handoff-views`), and the configuration's `[[rebuilt]]` holds the committed copies equal
to the rebuilt ones. How to use them is in the integration notes (Marimba-RLM integration notes,
section Hand-off views).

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
hold slack with the flat block's at SS and FF, with a tolerance of 10 ps. Release 1.5's views
pass it on run 021's database with a largest difference of 3.2 ps (`smp_data[62]` hold in
`func_ff`). Its self test moves the clock-to-output arcs of `fab_out_valid` by 15 ps in a copy of
the SS view, and the check fails on that port, as it must. The views' tables span input slews of
5 to 240 ps and output loads of 0.5 to 20 fF (integration notes, section Hand-off views).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the integration notes (`integration.rst`), the review table |
| `rtl/` | SystemVerilog, one module per file; the top is `marimba_rlm` |
| `model/` | the Python reference model, its tests and the vector generator |
| `tb/` | the self-checking testbench and the project's own macro and clock-gate models |
| `tests/` | generated vectors and release 1.1's pin shapes in `tests/cases/`, unit tests of the two engines in `tests/unit/`, the scan shift simulation in `tests/scan/`, the four-state simulation in `tests/xsim/`, the crossing hazard bench in `tests/hazard/` and the analysis of the mutant survivors in `tests/mutants/` |
| `eco/` | release 1.4's metal ECO on release 1.3's database: the RTL, bench and model patches, the scripts that rewire the spares and route the changed nets, and its make targets. They run at 43e5ef6 and are outside the build and CI on main, whose RTL already holds the change |
| `constraints/` | SDC for the functional and shift modes, and the flow's own additions |
| `flow/` | Yosys and OpenROAD scripts, one a stage, the hand-off, pictures and clock report, and the stage rules |
| `scripts/` | the floorplan and spare check, the final clock and cell-mix check, the proofs on `core_open`, the LEF pin check, the spare cost report, the slack table by mode, the OCV table, the timing-abstract check and the bump feed points |
| `signoff/` | the sign-off configuration of the base build with its shared part and bench variants, release 1.4's ECO configuration (run at 43e5ef6), the specification's limits and the pending list |
| `views/` | release 1.5's LEF and Liberty abstracts, generated by `make handoff-views` (release 1.4's views are at 43e5ef6) |
| `runs/` | the run table, run records, `signoff.csv`, the clock report and the layout pictures |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, together with Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is `bash .ci/run`. It installs what is missing and runs `make ci`, which runs
two parts side by side. The function part runs `signoff run --only
lock,design,bench,coverage,mutants` (the 21 runs of the three `[[extra_bench]]` tables count in
coverage and mutants), the design and bench checks of the variants `runs=pulse`, `runs=aborts`
and `runs=pairs`, whose bench lists are those tables, the model tests, the unit tests of the
search and symbol engines, the four-state simulation with its self test, and the crossing hazard
runs (`make hazard`). The flow part runs synthesis,
scan insertion, the floorplan, the power grid, global placement and the spare stage, then side by
side the endpoint, constraint, macro and supply checks of the globally placed database, and on
the spare stage's database the floorplan and spare check with its self test, `signoff run
--early`, and the scan shift simulation through all ten chains. Timing repair, legalization, the
clock tree and routing are left to `make signoff`. From a clean clone of 5ba8f9f with an empty
HOME, alone on the machine, CI passed in 28 min 7 s. At ac18148 it passed in 29 min 5 s, its
first 14 minutes beside the last checks of run 021, and the landing's own CI run at 707f063 in
29 min 49 s. From a clean clone with an empty HOME, alone on the machine, CI passed in 27 min
33 s at 1ca5d76, before the new runs, variants and hazard runs (synthesis to the power grid 4 min
43 s, global placement 17 min 41 s, the spare stage 25 s, the checks after it about 4 min 45 s
side by side; the function part runs beside the flow's chain and ends well before it).

`make signoff` rebuilds everything to GDS (synthesis, scan, floorplan, power grid, global
placement, spares, placement, clock tree, route, ECO, stream), builds the hand-off views, runs the
whole sign-off with `--record`, the symbol-window power and IR pass, and the project's own
checks: the floorplan and spare check with its self tests, the clock and cell-mix check, the scan
shift simulation, the four-state simulation, the proofs on `core_open` with their self test, the
extra runs on both netlists (`make gatesim-pulse`), the LEF pin check with its self test, then
the slack table by mode (`make mode-slack`), the slack near the spares (`make spare-cost`), the
layout pictures (`make pictures`) and the clock report (`make clock-report`). `make
handoff-check` then compares the timing views with the flat block. Other targets: `make synth`,
`make global-place`, `make spares`, `make place`, `make route`, `make eco`, `make gds`, `make
handoff`, `make lanes-N` (synthesis with N lanes), `make bench` (the twelve runs and the 21
extra runs), `make hazard` and `make hazard-old` (the crossing hazard runs on `rtl/`, and on
release 1.4's RTL, where every hazard run must fail), `make unit`, `make model-test`. A stage
reruns when the content of its inputs changes.

`eco/` and `signoff/marimba_rlm_rejects_eco.toml` are release 1.4's ECO, which main's make no
longer includes, because main's RTL holds the change. They run at 43e5ef6, where `make
eco-signoff` builds release 1.4 on the database that `make signoff` built: the ECO
(`make eco-rejects`, whose steps are `eco/rejects.tcl`, `eco/trim_nets.py`, `eco/route_nets.py`,
`eco/copy_nets.py` and `eco/finish.tcl`, each keeping its own database), the patched RTL's
synthesis, the ECO's hand-off views, the sign-off of `signoff/marimba_rlm_rejects_eco.toml` with
`--record`, its symbol-window power and IR pass, and the project's own checks on the ECO
database (`make eco-checks`: floorplan, pin map and spares, clock report, scan shift, the
four-state simulation of the patched RTL, the proofs on `core_open`), the slack at the patch
(`make eco-paths`) and the eight extra runs on both netlists (`make eco-gatesim-runs`). `make
eco-handoff-check` compares the ECO's timing views with its flat block and checks the LEF pins
against release 1.1's. `make eco-bench` runs all twenty runs on the patched copy, `make
eco-bench-frozen` shows that the three new runs fail on release 1.3's RTL, and `make
eco-function` runs the ECO configuration's function checks. The flow runs at 8 threads whatever `THREADS` is given on the command line, so that its
results repeat, and the thread count of a check or report never marks a stage stale.

## Known weak points

- Releases up to 1.1 jam the input link on a `core_rst_n` pulse shorter than the core's
  15-cycle reset delay in mid-packet, and drop a waiting report; there a short pulse is allowed
  only while the block is idle. Release 1.2 fixes it by an ECO and release 1.3 in the RTL
  (Marimba-RLM interface, section Short core reset pulse).
- The crossing from `core_rst_n` into `core_open_reg` is listed with the scheme `other`, which
  sign-off takes on its reason and prints as not verified. The reason's condition on the flop's
  input is proved on the final netlist (`make core-open`, run 017); that the core's reset
  synchronizer holds for two edges after the release comes from its RTL, and no simulation
  models metastability. Tying the AO21's `gate_force` input either way fails neither proof, so
  that term is covered by the pulse runs alone.
- The 21 runs of the three `[[extra_bench]]` tables (core reset pulses, rejected count, aborts and
  pulse pairs) count for coverage and mutants but not at a release. The figures that
  `--release` judges are the twelve runs' own.
- Review C10's `scan_en` term is proved at `core_open_reg`'s input, but no simulation watches
  `fab_in_ready` or `smp_rf_on` during shift, and equivalence compares with `scan_en` at 0 only.
- The sample side's rewire (design review C9) cannot be seen at the ports, and the pair of
  pulses of review C12 is held to one outcome on both sides, not to a reset. No run places a
  report edge within the windows of review C11.
- The mutant draw of the RTL at 0cf376c leaves six survivors, none visible at the ports
  (`tests/mutants/README.rst`). 20 and 22 are proved on their modules, and 99 and 107 (release
  1.4's 98 and 104) keep their proofs. 29 and 92 rest on an argument from the RTL and lockstep
  runs with sweeps of core and fabric resets. Mutant 99 stays invisible only because the
  project's model of `fakeregfile_64x64` holds its read data between reads, which the kit does
  not state. CI at eba3430 (RTL ec47b0b) draws the same six survivors; the analysis ran on the
  RTL at 0cf376c, whose survivors' modules are unchanged since.
- A report that is being written when `fab_rst_n` is asserted can be committed one core edge
  before the synchronized reset empties the report FIFO, and is then lost with its count
  (`rejects_report_write`, run 018). The interface note allows either outcome, as release 1.3's
  note already lost reports not yet sent, but a modem that resets its fabric side loses the
  rejects that such a report held.
- The spares' cost of a fix (about 60 ps inside a quarter, 100 ps at 40 um) rests on three fixes
  worked by hand on release 1.1's routed database (design review S1 to S4) and on release 1.4's
  one real change (run 018).
- The floorplan check gives a control quarter its own group from 50 control cells, the spare
  stage from 40, so that legalization cannot move a quarter across the threshold. A quarter with
  40 to 49 is not held to the 20 um rule.
- CI is over the 20 minutes aimed at. With the new runs, variants and hazard runs it passed
  alone from a clean clone of 5ba8f9f in 28 min 7 s, and at ac18148, partly beside other runs, in
  29 min 5 s. Before them it was timed alone at 27 min 33 s (1ca5d76), and took 14 min 16 s at ba4fef1 on the machine before this one. The flow part
  is the critical path, and global placement is 17 min 41 s of it: its first timing-driven pass
  rebuffers all 79,849 driver pins on one thread (562 s of a 933 s placement in a timed run at
  efe96ab). Synthesis and scan insertion, also on one thread, take about 2.5 times run 011's
  minute, so most of the growth is this machine's single-thread speed. Making placement faster
  changes the database, so it waits for a later base build.
- Release 1.5 is a base build, but it takes only the mends of aborts and reset crossings and
  the clock tree and ECO-stage steps that its layout needed. Two changes still wait for a later base
  build: a faster global placement for CI, and the control-logic pattern in one place in
  `flow/settings.tcl`, where it is written three times (`flow/spares.tcl`,
  `scripts/check_floorplan.tcl`, `scripts/remove_spare_group.tcl`).
- The clock tree stage's span cut still leaves the run of sinks nearest a leaf buffer on that
  buffer without moving it, and the ECO stage moves such a buffer afterwards, on the routed
  database (one `cg_lq` leaf, 26.4 um, and 11 nets routed again in release 1.5). The cut itself
  should place the buffer at its run, which changes the tree and so waits for a later base
  build. The ECO stage's step also repeats the sink-box code of `box_middle` in
  `flow/cts.tcl`, because sharing it would change the clock tree stage's inputs.
- Nothing in the flow keeps a hold buffer near its load. In a build with the earlier clock tree
  stage (run 020, build A) an `HB4xp67` drove a scan input 39 um away at 324.8 ps against the
  320 ps limit, which sign-off's `electrical` check failed. The release build has no such net,
  and its ECO stage reports no slew miss, but the ECO stage's slew step mends only buffers with
  32 loads or more.
- The Liberty views tell their late and early clock-to-output arcs apart by `sdf_cond` labels,
  because OpenSTA keeps only one of two timing groups that differ in their tables alone. Only
  OpenROAD, `sta` and sign-off's `rebuilt` and `corners` checks have read them. Their clock pins
  are not swept over input slew, and the TT view is not compared with flat.
- The modem must not derate the block's instance again when it reads the views, because their
  arcs already carry the block's derates (integration notes, section Hand-off views).
- The comparison with the RTL is not a full proof: 43 of 31,247 compare points rest on 20,000 random
  cycles in run 017, and it compares only with `scan_en` at 0.
- The ECO stage's repairs on the extracted wires (sizing one stage a path, copying a slow buffer,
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
- The crossing hazard runs (`tests/hazard/`) force one tear pattern a run, see only changes in the
  setup side of an edge, and work on the RTL alone. A clear that is late only in the netlist is
  not seen there, and sign-off's crossing check judges the structure only.
- A `smp_rst_n` that falls within the setup time of an `smp_clk` edge can leave the sample FIFO's
  pointers apart until the pointer reset two edges later repairs them. Whether that edge's sample
  counts as taken is then undefined, at the pin and in the report's counts.
- After `fab_rst_n` the packet FIFO's read side leaves reset about two `core_clk` cycles after
  the pin, and its write pointer is cleared within three `fab_clk` edges of the assertion. The
  order holds because a reset lasts at least 40 ns, not by a handshake as on the sample FIFO.
- The report header can follow the fall of `smp_rf_on` by up to 203,000 `core_clk` cycles
  (180.4 us), when two widest windows are still being searched as the capture stops (Marimba-RLM
  interface, section Sequence). The bound was measured on the testbench at its worst setting and
  derived from the RTL, not proved.
- The core enters reset only once the sample port has closed, so a `core_rst_n` pulse needs
  `smp_clk` to run until `fab_in_ready` rises again. With `smp_clk` stopped the reset waits.
- `reset_pair` fails 13 of its 24 pairs on the RTL before the fix of design review A4. Some
  faulty timings of that RTL (second pulses 11 to 16 ns after the edge) cannot be seen at the
  ports and are covered only by the review's sweeps with internal checks.

